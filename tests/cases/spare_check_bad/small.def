VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14040 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2430 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2700 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2970 N DO 200 BY 1 STEP 54 0 ;
GCELLGRID X 0 DO 25 STEP 570 ;
GCELLGRID Y 0 DO 10 STEP 570 ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 12852 2430 ) N ;
    - FILLER_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 7560 2430 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 6480 2700 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 7020 2430 ) N ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 7020 2970 ) N ;
    - spare_a0_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 2916 2430 ) N ;
    - spare_a0_inv_0 INVx1_ASAP7_75t_R + FIXED ( 3078 2430 ) N ;
    - spare_a0_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 4374 2430 ) N ;
    - spare_a0_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 4536 2430 ) N ;
    - spare_a0_tie_2 TIELOx1_ASAP7_75t_R + FIXED ( 2916 2970 ) N ;
    - spare_a0_clk_flop_0 DFFHQNx1_ASAP7_75t_R + FIXED ( 3078 2970 ) N ;
    - spare_b1_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 9126 2430 ) N ;
    - spare_b1_inv_0 INVx1_ASAP7_75t_R + FIXED ( 9288 2430 ) N ;
    - spare_b1_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 9126 2970 ) N ;
    - spare_b1_clk_flop_0 DFFHQNx1_ASAP7_75t_R + FIXED ( 9288 2970 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + PLACED ( 6000 96 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( u_reg CLK ) ( spare_a0_clk_flop_0 CLK ) ( spare_b1_clk_flop_0 CLK ) + USE CLOCK ;
    - n1 ( u_buf Y ) ( u_reg D ) + USE SIGNAL ;
    - spare_a0_tie_0 ( spare_a0_tie_0 L ) ( spare_a0_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 3051 2547 ) ( 3105 * )
      NEW M1 ( 3051 2547 ) VIA12
      NEW M1 ( 3105 2547 ) VIA12 ;
    - spare_a0_tie_1 ( spare_a0_tie_1 L ) ( spare_a0_nand2_0 A ) ( spare_a0_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 4509 2547 ) ( 4671 * )
      NEW M1 ( 4509 2547 ) VIA12
      NEW M1 ( 4563 2547 ) VIA12
      NEW M1 ( 4671 2547 ) VIA12 ;
    - spare_a0_tie_2 ( spare_a0_tie_2 L ) ( spare_a0_clk_flop_0 D ) + USE SIGNAL
      + ROUTED M2 ( 3051 3087 ) ( 3321 * )
      NEW M1 ( 3051 3087 ) VIA12
      NEW M1 ( 3321 3087 ) VIA12 ;
    - spare_b1_tie_0 ( spare_b1_tie_0 L ) ( spare_b1_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 9261 2547 ) ( 9315 * )
      NEW M1 ( 9261 2547 ) VIA12
      NEW M1 ( 9315 2547 ) VIA12 ;
    - spare_b1_tie_1 ( spare_b1_tie_1 L ) ( spare_b1_clk_flop_0 D ) + USE SIGNAL
      + ROUTED M2 ( 9261 3087 ) ( 9531 * )
      NEW M1 ( 9261 3087 ) VIA12
      NEW M1 ( 9531 3087 ) VIA12 ;
END NETS
END DESIGN
