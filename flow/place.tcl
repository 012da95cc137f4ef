# Placement: regions by data flow, timing-driven global placement, repair, legalization

source [file join [file dirname [info script]] common.tcl]

load_stage scan
set block [ord::get_db_block]
apply_padding

create_regions

# scan_en reaches every flop, so the fanout limit makes repair_design build its tree.
set_max_fanout $place_max_fanout [current_design]

# The regions steer global placement only. Cells that the repairs add join no
# group and would be legalized outside every region, far from their nets, so the
# placer keeps no buffers of its own and the regions go before repair.
# The pins are fixed at the floorplan: -skip_io would turn the timing weights off.
set routability [expr {$place_routability_driven ? {-routability_driven} : {}}]
global_placement -timing_driven {*}$routability -density $place_density -keep_resize_below_overflow 0
remove_regions

# Port buffers, so no port meets logic directly
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring

# Legal cells and macros, and every supply pin on its net
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set report_dir $build_dir/place
file mkdir $report_dir
estimate_parasitics -placement
set report [open $report_dir/timing.rpt w]
puts $report "func mode, SS corner, ideal clocks, placement parasitics"
puts $report [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count $report_paths -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing.rpt
report_design_area

set scan_enable [$block findNet $scan_enable_port]
puts "place: $scan_enable_port drives [llength [$scan_enable getITerms]] pins after repair"

write_verilog $build_dir/place/downy_vqm.v
save_stage place
