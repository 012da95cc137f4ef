VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN downy_vqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 266000 133000 ) ;
TRACKS Y 16 DO 2078 STEP 64 LAYER M6 ;
TRACKS X 16 DO 4156 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - g_bank\[0\].u_bank.u_sram_0.u_macro fakeregfile_128x64 + FIRM ( 150000 90000 ) E ;
    - g_bank\[0\].u_bank.stage1_reg SDFHx1_ASAP7_75t_R + PLACED ( 200000 100000 ) N ;
    - u_crossbar.enq_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - stat_valid + NET stat_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 100000 132958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 42 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M9 ( -24 -24 ) ( 24 24 ) + PLACED ( 42 6000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_crossbar.enq_reg SI ) ;
    - chain_0 ( u_crossbar.enq_reg QN ) ( g_bank\[0\].u_bank.stage1_reg SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( g_bank\[0\].u_bank.stage1_reg QN ) ;
END NETS
END DESIGN
