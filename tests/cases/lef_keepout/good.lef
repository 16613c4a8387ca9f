# Test case for scripts/check_lef_keepout.py, written by hand. Obstructions cut around the keep-out (x 0 to 20 um, y 42 to 62 um); the check passes.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_block
  FOREIGN case_block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99 30.2 100 30.4 ;
    END
  END clk
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.1 79 10.3 80 ;
    END
  END rx_data[0]
  PIN rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  50.1 79 50.3 80 ;
    END
  END rx_data[1]
  PIN tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30.1 0 30.3 1 ;
    END
  END tx_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  20 0 26 4 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  20 76 26 80 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  30 0 36 4 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  30 76 36 80 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 42 ;
     RECT  0 62 100 80 ;
     RECT  20 42 100 62 ;
    LAYER Metal2 ;
     RECT  0 0 100 42 ;
     RECT  0 62 100 80 ;
     RECT  20 42 100 62 ;
    LAYER Metal3 ;
     RECT  0 0 100 42 ;
     RECT  0 62 100 80 ;
     RECT  20 42 100 62 ;
    LAYER Metal4 ;
     RECT  0 0 100 42 ;
     RECT  0 62 100 80 ;
     RECT  20 42 100 62 ;
    LAYER Metal5 ;
     RECT  0 0 100 42 ;
     RECT  0 62 100 80 ;
     RECT  20 42 100 62 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 42 ;
     RECT  0 62 100 80 ;
     RECT  20 42 100 62 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 42 ;
     RECT  0 62 100 80 ;
     RECT  20 42 100 62 ;
  END
END case_block
END LIBRARY
