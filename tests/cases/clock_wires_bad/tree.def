VERSION 5.8 ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
NETS 2 ;
- clk ( PIN clk ) ( clock_trunk_0 A )
  + ROUTED M6 ( 0 2160 ) ( 4000 * ) ;
- clock_trunk_0_out ( clock_trunk_0 Y ) ( clock_trunk_1 A )
  + ROUTED M6 ( 4000 2160 ) ( 54000 * ) via6_7 ( * 52160 ) ;
END NETS
END DESIGN
