# Settings shared by every mode, sourced by func.sdc and shift.sdc after their clocks and case analysis

# Clock tree
# The flow reads this file again after clock tree synthesis with clock_tree_built set,
# and sign-off reads it so too. Before that the clocks stay ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Neighbouring drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macro has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Clock-domain crossings
# Gray pointers and reset copies enter the other domain only through the first
# stage of a two-flop synchronizer. Their delay is bounded by one core period ($core_period ps, from grade.sdc),
# without the clock trees, and hold is not checked because the clocks are
# asynchronous.
set sync_first_stages [get_pins -hierarchical *stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks fab_clk] -to $sync_first_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $sync_first_stages

# A FIFO entry is written in one domain and read through the read pointer in
# the other, and only once the synchronized write pointer shows it written,
# so at least two read clocks after the write. It gets the same bound.
set grant_store [get_cells u_grant_fifo.store*]
set_max_delay $core_period -ignore_clock_latency -from $grant_store -to [get_clocks core_clk]
set_false_path -hold -from $grant_store -to [get_clocks core_clk]
set request_store [get_cells u_req_fifo.store*]
set_max_delay $core_period -ignore_clock_latency -from $request_store -to [get_clocks fab_clk]
set_false_path -hold -from $request_store -to [get_clocks fab_clk]

# Asynchronous resets
# Both reset pins are asynchronous at the pin and reach only their domain's
# synchronizer, so they get the same bound as a crossing and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
