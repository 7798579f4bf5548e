VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO svot_cluster
  FOREIGN svot_cluster 0 0 ;
  CLASS BLOCK ;
  SIZE 542.052 BY 262.44 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.408 0.084 6.432 ;
    END
  END clk
  PIN ivl_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  541.968 131.208 542.052 131.232 ;
    END
  END ivl_valid
  PIN nld_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 70.688 0.069 70.72 ;
    END
  END nld_valid
  OBS
    LAYER M1 ;
     RECT  0 0 542.052 262.44 ;
  END
END svot_cluster

END LIBRARY
