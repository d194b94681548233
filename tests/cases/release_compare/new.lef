# New side of the bad case: pin c moved, a and b swapped, M3 obstruction cut, numbers rewritten
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rc_tile
  CLASS BLOCK ;
  FOREIGN rc_tile 0.000 0.000 ;
  ORIGIN 0.000 0.000 ;
  SIZE 12.000 BY 8.000 ;
  SYMMETRY Y X ;
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 0.000 2.012 0.240 ;
    END
  END b
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 0.000 4.012 0.240 ;
    END
  END a
  PIN c
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.468 0.000 6.492 0.240 ;
    END
  END c
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.012 0.240 7.988 0.000 ;
    END
  END d
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.988 0.000 10.012 0.240 ;
    END
  END clk
  PIN e
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.988 0.240 3.012 ;
    END
  END e
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.760 3.988 12.000 4.012 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 8.500 0.000 9.300 8.000 ;
        RECT 2.500 0.000 3.300 8.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 5.500 0.000 6.300 8.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 8.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 8.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 7.500 ;
    LAYER M4 ;
      RECT 0.300 0.000 11.700 8.000 ;
    LAYER M5 ;
      RECT 0.000 0.300 12.000 8.000 ;
  END
END rc_tile

END LIBRARY
