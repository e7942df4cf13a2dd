VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lpm_top
  FOREIGN lpm_top 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN req0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.0 0 10.2 0.72 ;
    END
  END req0_valid
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 40.0 0.72 40.2 ;
    END
  END apb_psel
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT  50.0 49.28 50.2 50 ;
    END
  END clk_core
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  20 30 40 50 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 30 80 50 ;
      LAYER Metal1 ;
        RECT  99.84 10 100 10.44 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
  END
END lpm_top
END LIBRARY
