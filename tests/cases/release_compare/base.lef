# Base side of the release comparison bad case, holds no fault
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rc_tile
  CLASS BLOCK ;
  FOREIGN rc_tile 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12 BY 8 ;
  SYMMETRY X Y ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 0 2.012 0.24 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 0 4.012 0.24 ;
    END
  END b
  PIN c
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.988 0 6.012 0.24 ;
    END
  END c
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.988 0 8.012 0.24 ;
    END
  END d
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.988 0 10.012 0.24 ;
    END
  END clk
  PIN e
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.988 0.24 3.012 ;
    END
  END e
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.76 3.988 12 4.012 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.5 0 3.3 8 ;
        RECT 8.5 0 9.3 8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 5.5 0 6.3 8 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 12 8 ;
    LAYER M2 ;
      RECT 0 0 12 8 ;
    LAYER M3 ;
      RECT 0 0 12 8 ;
    LAYER M4 ;
      RECT 0.3 0 11.7 8 ;
    LAYER M5 ;
      RECT 0 0.3 12 8 ;
  END
END rc_tile

END LIBRARY
