VERSION 5.8 ;
DESIGN svot_cluster ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- hold3 HB1xp67_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- rebuffer4 BUFx4_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
