# ----------------------------------------------------------------------------
# pin_added_moved.def: rd_match added, and rd_hold moved by one track
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102924 63720 ) ;
PINS 5 ;
    - rd_hold + NET rd_hold + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 50292 63570 ) N ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 49482 63570 ) N ;
    - op_valid + NET op_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 102774 31860 ) N ;
    - op_data[0] + NET op_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 102774 32076 ) N ;
    - rd_match + NET rd_match + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 50562 63570 ) N ;
END PINS
END DESIGN
