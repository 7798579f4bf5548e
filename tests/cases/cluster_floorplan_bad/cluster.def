VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svot_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 539946 260550 ) ;
ROW ROW_0 asap7sc7p5t 0 4320 N DO 300 BY 1 STEP 54 0 ;
TRACKS X 12 DO 11249 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 5428 STEP 48 LAYER M4 ;
COMPONENTS 8 ;
    - u_partition_0 svot_partition + FIXED ( 16224 136200 ) N ;
    - u_partition_1 svot_partition + FIXED ( 148080 136200 ) N ;
    - u_partition_2 svot_partition + FIXED ( 279984 136200 ) N ;
    - u_partition_3 svot_partition + FIXED ( 411840 136200 ) N ;
    - u_partition_4 svot_partition + FIXED ( 16224 4320 ) FS ;
    - u_partition_5 svot_partition + FIXED ( 148080 2160 ) N ;
    - u_partition_6 svot_partition + FIXED ( 279984 2160 ) FS ;
    - u_partition_7 svot_partition + FIXED ( 411840 2160 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 40 130000 ) E ;
    - ray_valid + NET ray_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40 140000 ) E ;
    - ivl_valid + NET ivl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40 120000 ) E ;
    - ivl_ready + NET ivl_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 539906 120000 ) W ;
END PINS
END DESIGN
