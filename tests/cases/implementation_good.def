# Small L layout within every target: one SLVT cell of eight, one small hold buffer.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN downy_vqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 5000 ) ( 10000 5000 ) ( 10000 10000 ) ( 0 10000 ) ;
COMPONENTS 10 ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
    - u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 1620 1890 ) N ;
    - u_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 1620 2160 ) N ;
    - u_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 1620 2430 ) N ;
    - u_flop6 SDFHx1_ASAP7_75t_SL + PLACED ( 1620 2700 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
