# ----------------------------------------------------------------------------
# cell_share_bad.def: cells with too large an SLVT share
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - plain_0 BUFx2_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
