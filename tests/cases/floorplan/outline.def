VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 960000 600001 ) ;

ROW row_south CoreSite 0 3780 N DO 2000 BY 1 STEP 480 0 ;
ROW row_north CoreSite 0 588660 N DO 2000 BY 1 STEP 480 0 ;

COMPONENTS 5 ;
    - u_domain0 floorplan_partition + FIXED ( 40000 20000 ) N ;
    - u_domain1 floorplan_partition + FIXED ( 250000 20000 ) N ;
    - u_domain2 floorplan_partition + FIXED ( 460000 20000 ) N ;
    - u_domain3 floorplan_partition + FIXED ( 670000 20000 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 480000 300000 ) N ;
END COMPONENTS

PINS 6 ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 100000 0 ) N ;
    - test_scan_in[0] + NET test_scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 400000 600001 ) S ;
    - test_scan_out[0] + NET test_scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 420000 600001 ) S ;
    - test_scan_en + NET test_scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 440000 600001 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + LAYER TopMetal2 ( -5000 0 ) ( 5000 10000 ) + PLACED ( 900000 590000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + LAYER TopMetal2 ( -5000 0 ) ( 5000 10000 ) + PLACED ( 930000 590000 ) N ;
END PINS

BLOCKAGES 1 ;
    - PLACEMENT RECT ( 35200 20000 ) ( 874800 123780 ) ;
END BLOCKAGES

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS

NETS 4 ;
    - req0_valid ( PIN req0_valid ) ;
    - test_scan_in[0] ( PIN test_scan_in[0] ) ( u_flop SCD ) ;
    - test_scan_out[0] ( PIN test_scan_out[0] ) ( u_flop Q ) ;
    - test_scan_en ( PIN test_scan_en ) ( u_flop SCE ) ;
END NETS

END DESIGN
