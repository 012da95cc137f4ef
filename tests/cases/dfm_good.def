# Small layout that breaks no DFM rule, the base of the bad cases.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN downy_vqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 5000 ) ( 10000 5000 ) ( 10000 10000 ) ( 0 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 3240 N DO 300 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M6 ;
TRACKS Y 16 DO 39 STEP 256 LAYER M6 ;
TRACKS Y 80 DO 39 STEP 256 LAYER M6 ;
TRACKS Y 144 DO 39 STEP 256 LAYER M6 ;
TRACKS X 16 DO 78 STEP 256 LAYER M7 ;
TRACKS X 80 DO 78 STEP 256 LAYER M7 ;
TRACKS X 144 DO 78 STEP 256 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
COMPONENTS 7 ;
    - clkroot BUFx4_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - fabroot BUFx4_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 5292 2160 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 6750 2160 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2320 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3384 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2880 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M6 64 + SHAPE STRIPE ( 1000 4688 ) ( 9900 4688 )
      NEW M7 32 + SHAPE STRIPE ( 9616 1000 ) ( 9616 9000 )
      NEW M6 0 + SHAPE STRIPE ( 9616 4688 ) VIA67 ;
END SPECIALNETS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( clkroot A ) + USE CLOCK
      + ROUTED M6 ( 42 2320 ) ( 2200 * )
      NEW M4 ( 42 2320 ) VIA45
      NEW M5 ( 42 2320 ) VIA56
      NEW M5 ( 2200 2320 ) VIA56
      NEW M4 ( 2200 2320 ) VIA45
      NEW M3 ( 2200 2320 ) VIA34
      NEW M2 ( 2200 2320 ) VIA23
      NEW M1 ( 2200 2320 ) VIA12 ;
    - clk0 ( clkroot Y ) ( flop0 CLK ) + USE CLOCK
      + ROUTED M2 ( 2400 2300 ) ( 5500 * ) ;
    - fab_clk ( PIN fab_clk ) ( fabroot A ) + USE CLOCK
      + ROUTED M6 ( 42 3384 ) ( 2200 * )
      NEW M4 ( 42 3384 ) VIA45
      NEW M5 ( 42 3384 ) VIA56
      NEW M5 ( 2200 3384 ) VIA56
      NEW M4 ( 2200 3384 ) VIA45
      NEW M3 ( 2200 3384 ) VIA34
      NEW M2 ( 2200 3384 ) VIA23
      NEW M1 ( 2200 3384 ) VIA12 ;
    - clk1 ( fabroot Y ) ( flop1 CLK ) + USE CLOCK
      + ROUTED M2 ( 2400 3380 ) ( 5500 * ) ;
    - din ( PIN din ) ( flop0 D ) ( flop1 D ) + USE SIGNAL
      + ROUTED M4 ( 42 2880 ) ( 5600 * )
      NEW M3 ( 5600 2300 ) ( * 3380 ) ;
    - q0 ( flop0 QN ) ( inv0 A ) + USE SIGNAL
      + ROUTED M2 ( 6600 2250 ) ( 8200 * ) ;
END NETS
END DESIGN
