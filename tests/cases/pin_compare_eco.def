# ----------------------------------------------------------------------------
# pin_compare_eco.def: revision B pins, one moved by an ECO
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kunzite_moc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 5 ;
    - split_valid + NET split_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 40014 49850 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 20016 ) N ;
    - lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 99850 20016 ) N ;
    - lk_ready + NET lk_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 99850 30024 ) N ;
    - rn_valid + NET rn_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 50076 150 ) N ;
END PINS
END DESIGN
