VERSION 5.8 ;
DESIGN svot_partition ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold2 HB1xp67_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- remap3 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
