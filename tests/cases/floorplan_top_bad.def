# ----------------------------------------------------------------------------
# floorplan_top_bad.def: top outline 3.3:1 with a wide plain channel
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kunzite_moc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400032 120150 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 7408 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 7408 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_lookup/u_tag0/u_ram fakeram7_128x64 + FIXED ( 1080 540 ) N ;
    - u_lookup/u_tag1/u_ram fakeram7_128x64 + FIXED ( 37800 540 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 200016 120000 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
