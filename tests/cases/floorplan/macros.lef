VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO floorplan_column
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 12 ;
  SYMMETRY X Y R90 ;
END floorplan_column

MACRO floorplan_root
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 10 ;
  SYMMETRY X Y R90 ;
END floorplan_root

MACRO floorplan_flat_column
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 12 ;
  SYMMETRY X Y ;
END floorplan_flat_column

END LIBRARY
