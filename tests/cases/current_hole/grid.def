VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 10000 ) ( 200000 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 30000 ) ( 200000 30000 ) ;
END SPECIALNETS
END DESIGN
