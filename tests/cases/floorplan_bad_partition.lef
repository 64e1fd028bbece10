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
END ferret_upper

END LIBRARY
