# =============================================================================
# floorplan_bad_partition.lef  stand-in abstract of the partition
# =============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ferret_upper
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 100 ;
  PIN cursor_read_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 49.988 0.192 50.012 ;
    END
  END cursor_read_data[0]
  PIN cursor_read_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 59.988 0.192 60.012 ;
    END
  END cursor_read_data[1]
  PIN cursor_read_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 69.988 0.192 70.012 ;
    END
  END cursor_read_data[2]
  PIN cursor_write_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 19.988 0.192 20.012 ;
    END
  END cursor_write_data[0]
  PIN cursor_write_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 29.988 0.192 30.012 ;
    END
  END cursor_write_data[1]
  PIN cursor_write_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 39.988 0.192 40.012 ;
    END
  END cursor_write_data[2]
END ferret_upper

END LIBRARY
