VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN via_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
VIAS 1 ;
    - via5_6_sample + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 470 420  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 10000 ) ( 200000 10000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 100000 0 ) ( 100000 40000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 10000 ) via5_6_sample ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 30000 ) ( 200000 30000 ) ;
END SPECIALNETS
END DESIGN
