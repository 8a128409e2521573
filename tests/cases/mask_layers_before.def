VERSION 5.8 ;
DESIGN mask_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 1 ;
    - VIA89_case + RECT M8 ( -400 -400 ) ( 400 400 ) + RECT M9 ( -400 -400 ) ( 400 400 ) + RECT V8 ( -200 -200 ) ( 200 200 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 6400 + SHAPE STRIPE ( 10000 0 ) ( 10000 40000 )
      NEW M9 6400 + SHAPE STRIPE ( 0 10000 ) ( 40000 10000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 10000 ) VIA89_case ;
END SPECIALNETS
NETS 1 ;
    - sig ( u1 Y ) ( u2 A )
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) VIA23
      NEW M3 ( 5000 1000 ) ( * 8000 ) ;
END NETS
END DESIGN
