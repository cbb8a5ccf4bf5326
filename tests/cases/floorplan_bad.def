VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanternfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2650000 2650000 ) ;
ROW ROW_0 CoreSite 372480 374220 N DO 3969 BY 1 STEP 480 0 ;
ROW ROW_503 CoreSite 372480 2275560 FS DO 3344 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_core.u_deskew_0.u_sram_0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 372480 1939140 ) N ;
    - u_core.u_deskew_0.u_sram_1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 372480 1512000 ) FS ;
    - u_core.u_deskew_1.u_sram_0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 372480 1115100 ) N ;
    - u_core.u_deskew_1.u_sram_1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 372480 687960 ) FS ;
    - u_core.u_deskew_2.u_sram_0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1116480 801360 ) N ;
    - u_core.u_deskew_2.u_sram_1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1116480 374220 ) N ;
    - u_core.u_deskew_3.u_sram_0.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1672320 801360 ) N ;
    - u_core.u_deskew_3.u_sram_1.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1672320 374220 ) FS ;
    - u_core.u_regfile.ctrl_reg sg13g2_dfrbpq_1 + PLACED ( 2100000 2173500 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 1977600 1979340 ) ( 2277600 2279340 ) ;
    - LAYER Metal1 RECT ( 1977600 1979340 ) ( 2277600 2279340 ) ;
    - LAYER Metal2 RECT ( 1977600 1979340 ) ( 2277600 2279340 ) ;
    - LAYER Metal3 RECT ( 1977600 1979340 ) ( 2277600 2279340 ) ;
    - LAYER Metal4 RECT ( 1977600 1979340 ) ( 2277600 2279340 ) ;
    - LAYER Metal5 RECT ( 1977600 1979340 ) ( 2277600 2279340 ) ;
END BLOCKAGES
END DESIGN
