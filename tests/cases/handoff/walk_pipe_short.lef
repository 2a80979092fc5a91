# ============================================================================
# walk_pipe_short.lef : partition abstract that lacks most of its pins
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO walk_pipe
  FOREIGN walk_pipe 0 0 ;
  CLASS BLOCK ;
  SIZE 815.52 BY 294.84 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  400 294.54 400.2 294.84 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  401.92 294.54 402.12 294.84 ;
    END
  END rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  12 0 16 294.84 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  37.2 0 41.2 294.84 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 815.52 294.84 ;
  END
END walk_pipe
END LIBRARY
