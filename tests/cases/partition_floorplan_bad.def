VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svot_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 131760 131760 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 129330 FS DO 2360 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank fakeram_256x64 + FIXED ( 35856 60480 ) N ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 53000 70000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 65892 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 70000 131664 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -96 ) ( 16 96 )
        + PLACED ( 71000 96 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
