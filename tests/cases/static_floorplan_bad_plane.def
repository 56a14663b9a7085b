VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nif_plane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1139520 842940 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 2354 BY 221 STEP 480 3780 ;
COMPONENTS 6 ;
    - u_cache.u_bank0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 800000 460000 ) N ;
    - u_cache.u_bank1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 800000 40000 ) FS ;
    - u_ctrl.state_q[0] sg13g2_dfrbp_1 + PLACED ( 100320 3780 ) N ;
    - u_ctrl._00001_ sg13g2_nand2_1 + PLACED ( 120000 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 4800 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 8640 3780 ) N ;
END COMPONENTS
END DESIGN
