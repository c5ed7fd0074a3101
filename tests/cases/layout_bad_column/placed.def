VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN segmenter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 2411640 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2458 BY 1 STEP 480 0 ;
ROW ROW_631 CoreSite 10080 2396520 FS DO 2458 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
- u_site0\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 529520 11340 ) W ;
- u_site1\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 529520 800620 ) W ;
- u_site2\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 728460 11340 ) E ;
- u_site3\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 728940 800620 ) E ;
- u_site4\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 852040 11340 ) W ;
- u_site5\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 852040 800620 ) E ;
- u_site6\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1050980 11340 ) E ;
- u_site7\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1050980 800620 ) E ;
- u_labeler\.u_rec\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1070660 1625820 ) E ;
- u_accum\.u_acc0\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10560 1615820 ) W ;
- u_accum\.u_acc1\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 258940 1575820 ) E ;
- u_accum\.u_acc2\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 382520 1615820 ) W ;
- u_labeler\.u_par\.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 813860 2281520 ) N ;
- flop_a sg13g2_sdfrbpq_1 + PLACED ( 100320 400680 ) N ;
- flop_b sg13g2_sdfrbpq_1 + PLACED ( 649440 400680 ) N ;
END COMPONENTS
PINS 12 ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 397440 0 ) N ;
- pix_tvalid + NET pix_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 399360 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 401280 0 ) N ;
- pix_tdata[0] + NET pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 403200 0 ) N ;
- rec_tready + NET rec_tready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 199200 2411640 ) N ;
- rec_tvalid + NET rec_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 197280 2411640 ) N ;
- rec_tdata[0] + NET rec_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 -500 ) ( 150 500 )
    + FIXED ( 195360 2411640 ) N ;
- presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 0 62580 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 0 60060 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 0 65100 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 0 67700 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -150 -500 ) ( 150 500 )
    + FIXED ( 0 1299900 ) N ;
END PINS
BLOCKAGES 47 ;
- PLACEMENT RECT ( 527600 11340 ) ( 529520 797740 ) ;
- PLACEMENT RECT ( 648300 11340 ) ( 653100 797740 ) ;
- PLACEMENT RECT ( 529520 795820 ) ( 648300 797740 ) ;
- PLACEMENT RECT ( 527600 798700 ) ( 529520 1587020 ) ;
- PLACEMENT RECT ( 648300 798700 ) ( 653100 1587020 ) ;
- PLACEMENT RECT ( 529520 798700 ) ( 648300 800620 ) ;
- PLACEMENT RECT ( 529520 1585100 ) ( 648300 1587020 ) ;
- PLACEMENT RECT ( 723660 11340 ) ( 728460 797740 ) ;
- PLACEMENT RECT ( 847240 11340 ) ( 849160 797740 ) ;
- PLACEMENT RECT ( 728460 795820 ) ( 847240 797740 ) ;
- PLACEMENT RECT ( 724140 798700 ) ( 728940 1587020 ) ;
- PLACEMENT RECT ( 847720 798700 ) ( 849640 1587020 ) ;
- PLACEMENT RECT ( 728940 798700 ) ( 847720 800620 ) ;
- PLACEMENT RECT ( 728940 1585100 ) ( 847720 1587020 ) ;
- PLACEMENT RECT ( 850120 11340 ) ( 852040 797740 ) ;
- PLACEMENT RECT ( 970820 11340 ) ( 975620 797740 ) ;
- PLACEMENT RECT ( 852040 795820 ) ( 970820 797740 ) ;
- PLACEMENT RECT ( 850120 798700 ) ( 852040 1587020 ) ;
- PLACEMENT RECT ( 970820 798700 ) ( 975620 1587020 ) ;
- PLACEMENT RECT ( 852040 798700 ) ( 970820 800620 ) ;
- PLACEMENT RECT ( 852040 1585100 ) ( 970820 1587020 ) ;
- PLACEMENT RECT ( 1046180 11340 ) ( 1050980 797740 ) ;
- PLACEMENT RECT ( 1169760 11340 ) ( 1171680 797740 ) ;
- PLACEMENT RECT ( 1050980 795820 ) ( 1169760 797740 ) ;
- PLACEMENT RECT ( 1046180 798700 ) ( 1050980 1587020 ) ;
- PLACEMENT RECT ( 1169760 798700 ) ( 1171680 1587020 ) ;
- PLACEMENT RECT ( 1050980 798700 ) ( 1169760 800620 ) ;
- PLACEMENT RECT ( 1050980 1585100 ) ( 1169760 1587020 ) ;
- PLACEMENT RECT ( 847240 11340 ) ( 852040 1585100 ) ;
- PLACEMENT RECT ( 529520 795820 ) ( 648300 800620 ) ;
- PLACEMENT RECT ( 728460 795820 ) ( 847240 800620 ) ;
- PLACEMENT RECT ( 852040 795820 ) ( 970820 800620 ) ;
- PLACEMENT RECT ( 254140 1573900 ) ( 258940 2362220 ) ;
- PLACEMENT RECT ( 377720 1573900 ) ( 379640 2362220 ) ;
- PLACEMENT RECT ( 258940 1573900 ) ( 377720 1575820 ) ;
- PLACEMENT RECT ( 258940 2360300 ) ( 377720 2362220 ) ;
- PLACEMENT RECT ( 380600 1613900 ) ( 382520 2400300 ) ;
- PLACEMENT RECT ( 501300 1613900 ) ( 506100 2400300 ) ;
- PLACEMENT RECT ( 382520 1613900 ) ( 501300 1615820 ) ;
- PLACEMENT RECT ( 1065860 1623900 ) ( 1070660 2400300 ) ;
- PLACEMENT RECT ( 1189440 1623900 ) ( 1189920 2400300 ) ;
- PLACEMENT RECT ( 1070660 1623900 ) ( 1189440 1625820 ) ;
- PLACEMENT RECT ( 811940 2276720 ) ( 813860 2400300 ) ;
- PLACEMENT RECT ( 1050660 2276720 ) ( 1052580 2400300 ) ;
- PLACEMENT RECT ( 813860 2276720 ) ( 1050660 2281520 ) ;
- PLACEMENT RECT ( 377720 1615820 ) ( 382520 2360300 ) ;
- PLACEMENT + SOFT + COMPONENT u_site6\.u_sram\.u_macro RECT ( 1040980 1340 ) ( 1179760 805820 ) ;
END BLOCKAGES
NETS 6 ;
- clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( flop_a SCE ) ( flop_b SCE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
- chain_0 ( flop_a Q ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( flop_b Q ) + USE SIGNAL ;
- pix_tdata[0] ( PIN pix_tdata[0] ) ( flop_b D ) ( flop_a D ) + USE SIGNAL ;
END NETS
END DESIGN
