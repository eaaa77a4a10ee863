# ==============================================================================
# rtsa_top.lef : abstract with an M4 wire left in the PLL keep-out
# ==============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rtsa_top
  FOREIGN rtsa_top 0 0 ;
  CLASS BLOCK ;
  SIZE 384.048 BY 274.32 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.4 0 6 274.32 ;
    END
    PORT
      LAYER M8 ;
        RECT  0 4.4 384.048 6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  26 0 27.6 274.32 ;
    END
    PORT
      LAYER M8 ;
        RECT  0 26 384.048 27.6 ;
    END
  END VSS
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  331.992 274.236 332.016 274.32 ;
    END
  END clk_core
  PIN axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  383.964 51.84 384.048 51.864 ;
    END
  END axis_tvalid
  PIN smp0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.084 60.504 ;
    END
  END smp0_valid
  OBS
    LAYER M1 ;
     RECT  0 0 330 274.32 ;
    LAYER M2 ;
     RECT  0 0 330 274.32 ;
    LAYER M3 ;
     RECT  0 0 330 274.32 ;
    LAYER M4 ;
     RECT  0 0 330 274.32 ;
     RECT  330 250.2 360.5 250.5 ;
    LAYER M5 ;
     RECT  0 0 330 274.32 ;
    LAYER M6 ;
     RECT  0 0 330 274.32 ;
    LAYER M7 ;
     RECT  0 0 330 274.32 ;
  END
END rtsa_top

END LIBRARY
