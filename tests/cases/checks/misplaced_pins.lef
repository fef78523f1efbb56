VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cisticola_attn
  FOREIGN cisticola_attn 0 0 ;
  CLASS BLOCK ;
  SIZE 193.212 BY 289.818 ;
  PIN tok_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.008 0.24 100.032 ;
    END
  END tok_in_valid
  PIN tok_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  192.972 100.056 193.212 100.08 ;
    END
  END tok_out_valid
  PIN res_in_half
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  0 101.0 0.24 101.024 ;
    END
  END res_in_half
  PIN res_out_half
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  100.0 101.0 100.24 101.024 ;
    END
  END res_out_half
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT  0 200.0 0.24 200.024 ;
    END
  END irq
  PIN debug_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.0 289.578 50.024 289.818 ;
    END
  END debug_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  10.0 0.531 11.6 289.179 ;
    END
  END VDD
END cisticola_attn

END LIBRARY
