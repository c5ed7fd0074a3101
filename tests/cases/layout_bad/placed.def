VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN segmenter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1540320 1663200 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3167 BY 1 STEP 480 0 ;
ROW ROW_433 CoreSite 10080 1648080 FS DO 3167 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
- u_site0\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 220320 11340 ) W ;
- u_site1\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 220320 867380 ) W ;
- u_site2\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 419260 11340 ) E ;
- u_site3\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 419260 867380 ) N ;
- u_site4\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 542840 11340 ) W ;
- u_site5\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 542840 867380 ) W ;
- u_site6\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 741780 11340 ) E ;
- u_site7\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 741780 867380 ) E ;
- u_accum\.u_acc0\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 865360 11340 ) W ;
- u_accum\.u_acc1\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 865360 867380 ) W ;
- u_accum\.u_acc2\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1390700 11340 ) E ;
- u_labeler\.u_rec\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1390700 867380 ) E ;
- u_labeler\.u_par\.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1068960 1533080 ) N ;
- flop_a sg13g2_sdfrbpq_1 + PLACED ( 100320 400680 ) N ;
- flop_b sg13g2_sdfrbpq_1 + PLACED ( 341280 400680 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 0 831180 ) N ;
- pix_tdata[0] + NET pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 500160 1663200 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 60000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 59520 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 61440 0 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( flop_a SCE ) ( flop_b SCE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
- chain_0 ( flop_a Q ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( flop_b Q ) + USE SIGNAL ;
- pix_tdata[0] ( PIN pix_tdata[0] ) ( flop_b D ) ( flop_a D ) + USE SIGNAL ;
END NETS
END DESIGN
