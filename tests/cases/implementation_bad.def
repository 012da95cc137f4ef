# Rectangular die, four SLVT cells of seven, and hold buffers with most of the cell area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN downy_vqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1620 1350 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 1620 1620 ) N ;
    - u_inv3 INVx1_ASAP7_75t_SL + PLACED ( 1620 1890 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - hold3 HB4xp67_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
