# ----------------------------------------------------------------------------
# d2d_lane_group.lef : partition abstract without its Liberty views
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO d2d_lane_group
  CLASS BLOCK ;
  SIZE 104.976 BY 86.4 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.584 86.316 31.608 86.4 ;
    END
  END core_clk
END d2d_lane_group

END LIBRARY
