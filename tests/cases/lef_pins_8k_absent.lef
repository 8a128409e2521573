# ----------------------------------------------------------------------------
# lef_pins_8k_absent.lef: the small abstract without rd_match
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_pins_8k
  FOREIGN lef_pins_8k 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.008 9.7 4.032 10 ;
    END
  END clk
  PIN op_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.7 4.008 20 4.032 ;
    END
  END op_valid
  PIN rd_hold
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.008 9.7 8.032 10 ;
    END
  END rd_hold
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 1 20 1.5 ;
    END
  END VDD
END lef_pins_8k

END LIBRARY
