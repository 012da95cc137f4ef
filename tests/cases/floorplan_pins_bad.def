# Pins off their edges on the L: stat_valid on the notch's west edge, enq_valid
# on the upper leg's north edge and deq_valid on the east half of the south edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN downy_vqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 266000 0 ) ( 266000 66500 ) ( 133000 66500 ) ( 133000 133000 ) ( 0 133000 ) ;
TRACKS Y 16 DO 519 STEP 256 LAYER M6 ;
TRACKS Y 80 DO 519 STEP 256 LAYER M6 ;
TRACKS Y 144 DO 519 STEP 256 LAYER M6 ;
TRACKS X 16 DO 1039 STEP 256 LAYER M7 ;
TRACKS X 80 DO 1039 STEP 256 LAYER M7 ;
TRACKS X 144 DO 1039 STEP 256 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 42 100000 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 50000 42 ) N ;
    - stat_ready + NET stat_ready + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 265958 30000 ) N ;
    - stat_valid + NET stat_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 133042 100000 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 50000 132958 ) N ;
    - deq_valid + NET deq_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 200000 42 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
