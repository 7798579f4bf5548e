VERSION 5.8 ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25000 12000 ) ;
COMPONENTS 4 ;
    - top_cell_0 BUFx2_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - top_cell_1 BUFx2_ASAP7_75t_R + PLACED ( 12000 10800 ) N ;
    - u_block_0 small_block + FIXED ( 0 1000 ) N ;
    - u_block_1 small_block
      + FIXED ( 15000 1000 ) FS ;
END COMPONENTS
END DESIGN
