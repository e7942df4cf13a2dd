VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO floorplan_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200 BY 100 ;
END floorplan_partition

END LIBRARY
