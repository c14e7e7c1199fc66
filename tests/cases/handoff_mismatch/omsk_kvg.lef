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
        RECT  2 0 2.544 12.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  2.864 0 3.408 12.5 ;
    END
  END VSS
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.228 0.084 6.252 ;
    END
  END core_clk
  PIN cmd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.028 0.084 2.052 ;
    END
  END cmd_data[0]
  PIN cmd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.428 0.084 2.452 ;
    END
  END cmd_data[1]
  PIN cmd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.828 0.084 2.852 ;
    END
  END cmd_data[2]
  PIN cmd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.228 0.084 3.252 ;
    END
  END cmd_data[3]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 0 10.008 0.084 ;
    END
  END out_valid
  OBS
    LAYER M1 ;
     RECT  0 0 20 12.5 ;
    LAYER M2 ;
     RECT  0 0 20 12.5 ;
  END
END omsk_kvg

END LIBRARY
