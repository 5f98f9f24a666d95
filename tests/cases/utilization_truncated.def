VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cld_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2740000 2740000 ) ;
COMPONENTS 3 ;
    - u_core.u_data_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1542640 1926640 ) N ;
    - _40806_ sg13g2_o21ai_1 + PLACED ( 383520 933660 ) FS ;
    - _40807_ sg13g2_o21ai_1 + PLA
