VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO omsk_kvg
  FOREIGN omsk_kvg 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 12.5 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  3.672 1.071 4.216 11.429 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  2.808 1.071 3.352 11.429 ;
    END
  END VSS
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.24 2.04 ;
    END
  END cmd_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 8.192 0.24 8.224 ;
    END
  END core_clk
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 0 10.008 0.24 ;
    END
  END out_valid
  PIN pass_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.416 0.24 4.44 ;
    END
  END pass_in[0]
  PIN pass_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4.8 0.24 4.832 ;
    END
  END pass_in[1]
  PIN pass_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.76 4.416 20 4.44 ;
    END
  END pass_out[0]
  PIN pass_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.76 4.8 20 4.832 ;
    END
  END pass_out[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.216 0.24 9.24 ;
    END
  END test_mode
  OBS
    LAYER M1 ;
     RECT  0 0 20 12.5 ;
    LAYER M2 ;
     RECT  0 0 20 12.5 ;
    LAYER M3 ;
     RECT  0 0 20 12.5 ;
    LAYER M4 ;
     RECT  0 0 20 12.5 ;
    LAYER M5 ;
     RECT  0 0 20 12.5 ;
    LAYER M6 ;
     RECT  0 0 20 12.5 ;
    LAYER M7 ;
     RECT  0 0 20 12.5 ;
  END
END omsk_kvg
END LIBRARY
