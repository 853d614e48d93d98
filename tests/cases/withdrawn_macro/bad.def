VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN table_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 300000 ) ;
COMPONENTS 2 ;
    - u_bank.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 10000 10000 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 850000 250000 ) N ;
END COMPONENTS
END DESIGN
