# Scan shift mode: both clocks at 100 MHz, chains never mix clocks

source [file join [file dirname [info script]] grade.sdc]

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Scan enable is left free and timed as a core-clock input with the shift
# budget, so that its tree to every scan flop and clock gate is checked.

source [file join [file dirname [info script]] common.sdc]

# Core clock ports
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {enq_valid enq_voq* enq_len* enq_cfg enq_op* enq_data*
  deq_valid deq_voq* deq_len* stat_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {enq_ready deq_ready stat_valid stat_kind* stat_voq* stat_on
  stat_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
  scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric clock ports
set fab [at_mean_arrival fab_clk]
set fab_inputs [get_ports {grant_valid grant_voq* grant_credits* req_ready scan_in[15]}]
set fab_outputs [get_ports {grant_ready req_valid req_voq* scan_out[15]}]
set_input_delay {*}$fab -max 4000 $fab_inputs
set_input_delay {*}$fab -min 0 $fab_inputs
set_output_delay {*}$fab -max 4000 $fab_outputs
set_output_delay {*}$fab -min 0 $fab_outputs
