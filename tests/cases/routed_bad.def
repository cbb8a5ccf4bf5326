VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanternfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2200000 2200000 ) ;
ROW ROW_0 CoreSite 360000 362880 N DO 3087 BY 1 STEP 480 0 ;
ROW ROW_391 CoreSite 360000 1840860 FS DO 2462 BY 1 STEP 480 0 ;
COMPONENTS 19 ;
    - u_core.u_deskew_0.u_sram_0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 360000 1451520 ) N ;
    - u_core.u_deskew_0.u_sram_1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 360000 1088640 ) FS ;
    - u_core.u_deskew_1.u_sram_0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 360000 725760 ) N ;
    - u_core.u_deskew_1.u_sram_1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 360000 362880 ) FS ;
    - u_core.u_deskew_2.u_sram_0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 840000 1451520 ) N ;
    - u_core.u_deskew_2.u_sram_1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 840000 1088640 ) FS ;
    - u_core.u_deskew_3.u_sram_0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 840000 725760 ) N ;
    - u_core.u_deskew_3.u_sram_1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 840000 362880 ) FS ;
    - u_core.u_regfile.ctrl_reg sg13g2_dfrbpq_1 + PLACED ( 1400160 740880 ) N ;
    - u_core.u_combiner.sum_reg sg13g2_sdfrbpq_1 + PLACED ( 1419360 740880 ) N ;
    - u_core.u_combiner.sum_xor sg13g2_xor2_1 + PLACED ( 1438560 740880 ) N ;
    - u_core.u_out_port.u_clock_delay.u_dly_0 sg13g2_dlygate4sd3_1 + PLACED ( 1457760 740880 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 1476960 740880 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 1496160 740880 ) N ;
    - hold3 sg13g2_buf_1 + PLACED ( 1515360 740880 ) N ;
    - u_core.u_scan_tie.u_tie sg13g2_tielo + PLACED ( 1534560 740880 ) N ;
    - sram_diode_0 sg13g2_antennanp + PLACED ( 1553760 740880 ) N ;
    - FILLER_100_0 sg13g2_fill_8 + PLACED ( 1572960 740880 ) N ;
    - DECAP_100_0 sg13g2_decap_8 + PLACED ( 1592160 740880 ) N ;
END COMPONENTS
END DESIGN
