VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _2_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - _3_ BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - _4_ XOR2xp5_ASAP7_75t_SL + PLACED ( 2160 2160 ) FS ;
    - \q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
END COMPONENTS
END DESIGN
