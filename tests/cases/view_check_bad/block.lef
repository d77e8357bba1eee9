# Abstract of block.def from write_abstract_lef -bloat_occupied_layers
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO view_case
  FOREIGN view_case 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 8.64 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.148 0.24 2.172 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.468 0.24 6.492 ;
    END
  END b
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.004 8.4 5.028 8.64 ;
    END
  END y
  PIN z
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.004 0 8.028 0.24 ;
    END
  END z
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1.14 0.42 1.26 8.22 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  9.54 0.42 9.66 8.22 ;
    END
  END VSS
  OBS
    LAYER RVTN ;
     RECT  0 0 10.8 8.64 ;
    LAYER RVTP ;
     RECT  0 0 10.8 8.64 ;
    LAYER M1 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M2 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M3 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M4 ;
     RECT  0 0 10.8 8.64 ;
  END
END view_case
END LIBRARY
