# Known-bad slice abstract for scripts/check_abstract.py: one good pin on the east edge, and pins on the north
# edge, inside the outline, on a layer along the edge and at the south-east corner. The check must fail on each.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO qrl_slice
  FOREIGN qrl_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 20.0 BY 10.0 ;
  PIN arr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.8 8.04 20.0 8.064 ;
    END
  END arr_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.0 9.8 10.024 10.0 ;
    END
  END rst_n
  PIN time_tick
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.0 5.004 12.2 5.028 ;
    END
  END time_tick
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.976 3.0 20.0 3.2 ;
    END
  END scan_en
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.8 0.0 20.0 0.024 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.0 1.0 2.12 9.0 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  1.08 0.229 20.0 9.771 ;
  END
END qrl_slice

END LIBRARY
