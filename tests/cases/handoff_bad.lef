# Abstract of handoff_case with y off the edge, VDD as a signal, no VSS, no t
# and no obstruction on M9; the layout read-back must fail on it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_case
  FOREIGN handoff_case 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.176 0.084 1.2 ;
    END
  END clk
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.136 0.084 2.16 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  5 3.096 5.084 3.12 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M9 ;
        RECT  2 0.5 3.6 9.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 10 10 ;
    LAYER M2 ;
     RECT  0 0 10 10 ;
    LAYER M3 ;
     RECT  0 0 10 10 ;
    LAYER M4 ;
     RECT  0 0 10 10 ;
    LAYER M5 ;
     RECT  0 0 10 10 ;
    LAYER M6 ;
     RECT  0 0 10 10 ;
    LAYER M7 ;
     RECT  0 0 10 10 ;
    LAYER M8 ;
     RECT  0 0 10 10 ;
  END
END handoff_case

END LIBRARY
