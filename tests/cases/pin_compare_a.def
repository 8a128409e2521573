# ----------------------------------------------------------------------------
# pin_compare_a.def: revision A pins, three of them moved
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kunzite_moc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 50000 ) ;
PINS 5 ;
    - split_valid + NET split_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 40014 49850 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 20232 ) N ;
    - lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 109850 20016 ) N ;
    - lk_ready + NET lk_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 109850 30240 ) N ;
    - rn_valid + NET rn_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 50022 150 ) N ;
END PINS
END DESIGN
