# ----------------------------------------------------------------------------
# floorplan_bank_bad.def: bank layout off the floorplan in every respect
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150012 50220 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 49950 FS DO 1112 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_slot0/u_ram fakeram7_128x64 + FIXED ( 1080 540 ) N ;
    - u_slot1/u_ram fakeram7_128x64 + FIXED ( 32800 540 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 18360 270 ) FS ;
END COMPONENTS
PINS 4 ;
    - op_data[0] + NET op_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 30024 50070 ) N ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 25110 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 40014 50070 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 40986 50070 ) N ;
END PINS
NETS 4 ;
    - op_data[0] ( PIN op_data[0] ) + USE SIGNAL ;
    - rd_valid ( PIN rd_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
