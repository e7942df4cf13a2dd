VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 90000 ) ;

ROW row_south CoreSite 0 3780 N DO 250 BY 1 STEP 480 0 ;
ROW row_north CoreSite 0 82440 N DO 250 BY 1 STEP 480 0 ;

COMPONENTS 19 ;
    - u_level1 floorplan_column + FIXED ( 10000 40000 ) W ;
    - u_level2 floorplan_column + FIXED ( 42000 40000 ) E ;
    - u_level3 floorplan_flat_column + FIXED ( 56880 40000 ) W ;
    - u_root floorplan_root + FIXED ( 10000 20000 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 80000 7560 ) N ;
    - u_load0 sg13g2_buf_16 + PLACED ( 80000 22680 ) N ;
    - u_load1 sg13g2_buf_16 + PLACED ( 80000 26460 ) N ;
    - u_load2 sg13g2_buf_16 + PLACED ( 80000 30240 ) N ;
    - u_load3 sg13g2_buf_16 + PLACED ( 80000 34020 ) N ;
    - u_load4 sg13g2_buf_16 + PLACED ( 80000 37800 ) N ;
    - u_load5 sg13g2_buf_16 + PLACED ( 80000 41580 ) N ;
    - u_load6 sg13g2_buf_16 + PLACED ( 80000 45360 ) N ;
    - u_load7 sg13g2_buf_16 + PLACED ( 100000 22680 ) N ;
    - u_load8 sg13g2_buf_16 + PLACED ( 100000 26460 ) N ;
    - u_load9 sg13g2_buf_16 + PLACED ( 100000 30240 ) N ;
    - u_load10 sg13g2_buf_16 + PLACED ( 100000 34020 ) N ;
    - u_load11 sg13g2_buf_16 + PLACED ( 100000 37800 ) N ;
    - u_load12 sg13g2_buf_16 + PLACED ( 100000 41580 ) N ;
    - u_load13 sg13g2_buf_16 + PLACED ( 100000 45360 ) N ;
END COMPONENTS

PINS 6 ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 20000 0 ) N ;
    - test_scan_in[0] + NET test_scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 60000 90000 ) S ;
    - test_scan_out[0] + NET test_scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 62000 90000 ) S ;
    - test_scan_en + NET test_scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 64000 90000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + LAYER TopMetal1 ( -2000 0 ) ( 2000 4000 ) + PLACED ( 100000 86000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + LAYER TopMetal1 ( -2000 0 ) ( 2000 4000 ) + PLACED ( 110000 86000 ) N ;
END PINS

BLOCKAGES 4 ;
    - PLACEMENT RECT ( 8560 36220 ) ( 27760 83780 ) ;
    - PLACEMENT RECT ( 36240 36220 ) ( 55440 83780 ) ;
    - PLACEMENT RECT ( 55440 36220 ) ( 74640 83780 ) ;
    - PLACEMENT RECT ( 6220 14240 ) ( 53780 31440 ) ;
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
