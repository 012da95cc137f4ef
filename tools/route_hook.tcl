# Route hook: keeps the clock trunk nets, clock-gate inputs included, on M6 and M7.
# The router's clock layer range leaves out nets that reach a clock gate's pin.
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets {$net getName}]]
