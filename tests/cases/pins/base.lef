# Abstract of the base case, in the form that the router writes
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gsch_top
  FOREIGN gsch_top 0 0 ;
  CLASS BLOCK ;
  SIZE 285.66 BY 187.2 ;
  PIN VDD
    USE POWER ;
    DIRECTION INOUT ;
    PORT
      LAYER M9 ;
        RECT  264.68 18.891 266.28 186.039 ;
    END
  END VDD
  PIN arr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.36 0.084 105.384 ;
    END
  END arr_valid
  PIN arr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 100.992 0.07 101.024 ;
    END
  END arr_data[3]
  PIN gnt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  285.576 105.36 285.66 105.384 ;
    END
  END gnt_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.976 187.13 143.008 187.2 ;
    END
  END clk
  PIN s_axil_aclk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.088 187.116 143.112 187.2 ;
    END
  END s_axil_aclk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.696 187.116 147.72 187.2 ;
    END
  END scan_en
  OBS
    LAYER M1 ;
     RECT  0 0 285.66 187.2 ;
  END
END gsch_top

END LIBRARY
