# Functional mode: core_clk and fab_clk are asynchronous to each other

source [file join [file dirname [info script]] grade.sdc]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Scan enable is held low in functional operation, which opens the clock gates
# to their enables and keeps the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Core clock ports
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 400 [get_ports {enq_valid enq_voq* enq_len* enq_cfg enq_op* enq_data*}]
set_input_delay {*}$core -min 0 [get_ports {enq_valid enq_voq* enq_len* enq_cfg enq_op* enq_data*}]
set_output_delay {*}$core -max 600 [get_ports enq_ready]
set_output_delay {*}$core -min 0 [get_ports enq_ready]

set_input_delay {*}$core -max 500 [get_ports {deq_valid deq_voq* deq_len*}]
set_input_delay {*}$core -min 0 [get_ports {deq_valid deq_voq* deq_len*}]
set_output_delay {*}$core -max 600 [get_ports deq_ready]
set_output_delay {*}$core -min 0 [get_ports deq_ready]

set_input_delay {*}$core -max 400 [get_ports stat_ready]
set_input_delay {*}$core -min 0 [get_ports stat_ready]
set_output_delay {*}$core -max 600 [get_ports {stat_valid stat_kind* stat_voq* stat_on stat_data*}]
set_output_delay {*}$core -min 0 [get_ports {stat_valid stat_kind* stat_voq* stat_on stat_data*}]

set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 600 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Fabric clock ports
set fab [at_mean_arrival fab_clk]
set_input_delay {*}$fab -max 550 [get_ports {grant_valid grant_voq* grant_credits*}]
set_input_delay {*}$fab -min 0 [get_ports {grant_valid grant_voq* grant_credits*}]
set_output_delay {*}$fab -max 600 [get_ports grant_ready]
set_output_delay {*}$fab -min 0 [get_ports grant_ready]

set_input_delay {*}$fab -max 550 [get_ports req_ready]
set_input_delay {*}$fab -min 0 [get_ports req_ready]
set_output_delay {*}$fab -max 600 [get_ports {req_valid req_voq*}]
set_output_delay {*}$fab -min 0 [get_ports {req_valid req_voq*}]

set_input_delay {*}$fab -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab -max 600 [get_ports {scan_out[15]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[15]}]
