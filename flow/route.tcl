# Routing: global route with repair, then detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set step $::env(FLOW_ROUTE_STEP)
set ::clock_tree_built 1
set report_dir $build_dir/route
file mkdir $report_dir

if {$step eq "global"} {
  load_corners $build_dir/cts/downy_vqm.odb
  set_route_layers
  apply_route_hook

  # Global route
  # The router fails only where a gcell edge has no free track left. Overflow
  # of the derated capacity is counted from the congestion report after the
  # last incremental route, and above groute_overflow_limit the run stops
  # before detailed routing.
  file delete $report_dir/congestion.rpt
  if {[catch {global_route -guide_file $report_dir/downy_vqm.guide \
      -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
    puts "route: global route fails, no detailed route: $message"
    exit 1
  }
  estimate_parasitics -global_routing
  report_stage_timing $report_dir/timing_global_before_repair.rpt "global route, before repair"

  # Repair on global-route parasitics
  # A second, smaller round takes up what the new routes of the first changed.
  set_dont_use $repair_dont_use
  foreach round {1 2} {
    global_route -start_incremental
    if {$round == 1} {
      # The functional constraints hold scan_en at 0, which hides the slew of
      # its tree from repair (run S3: 13 pins over the limit at sign-off).
      unset_case_analysis [get_ports $scan_enable_port]
      repair_design
      set_case_analysis 0 [get_ports $scan_enable_port]
    }
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
    if {$round == 1} {
      # Shift mode times scan_en to every scan flop and clock gate, and its
      # short branches missed hold at FF by 1 ps there (trial T5). Hold is the
      # same in both modes, so it is repaired here with scan_en free and its
      # setup, a shift-mode path, left out.
      unset_case_analysis [get_ports $scan_enable_port]
      set_false_path -setup -from [get_ports $scan_enable_port]
      repair_timing -hold -hold_margin 5 -max_buffer_percent 10
      unset_path_exceptions -setup -from [get_ports $scan_enable_port]
      set_case_analysis 0 [get_ports $scan_enable_port]
    }
    apply_padding
    detailed_placement
    global_connect
    if {[catch {global_route -end_incremental} message]} {
      puts "route: incremental global route fails, no detailed route: $message"
      exit 1
    }
    estimate_parasitics -global_routing
  }
  check_placement -verbose

  set overflow [congestion_overflow $report_dir/congestion.rpt]
  set report [open $report_dir/overflow.rpt w]
  puts $report "overflow_tracks [lindex $overflow 0]"
  puts $report "overflow_gcells [lindex $overflow 1]"
  close $report
  puts "route: global route ends [lindex $overflow 0] tracks over the derated capacity in [lindex $overflow 1] gcells"
  if {[lindex $overflow 0] > $groute_overflow_limit} {
    puts "route: overflow over the limit of $groute_overflow_limit tracks, no detailed route"
    exit 1
  }

  # Antennas
  # The platform's technology LEF carries no antenna rules, so the check is
  # expected to find nothing. Any finding is repaired before detailed routing.
  set antenna_count [check_antennas -report_file $report_dir/antenna_global.rpt]
  if {$antenna_count > 0} {
    repair_antennas -ratio_margin 20
    set antenna_count [check_antennas -report_file $report_dir/antenna_global.rpt]
  }
  puts "route: $antenna_count antenna violations after global route"

  report_stage_timing $report_dir/timing_global.rpt "global route, after repair"
  report_clock_tree $report_dir/clock_global.rpt
  report_cell_mix $report_dir/cells_global.rpt
  report_trunk_layers $report_dir/trunk_global.rpt

  write_db $report_dir/downy_vqm_global.odb
  exit 0
}

# Detailed route
# The database from the global step holds the guides and the trunk rules.
load_corners $report_dir/downy_vqm_global.odb
set_route_layers
apply_route_hook
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

set drc_file [open $report_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "route: $violations router violations left"
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "route: $antenna_count antenna violations after detailed route"

report_trunk_layers $report_dir/trunk.rpt
report_reserved_tracks $report_dir/reserved_tracks.rpt
save_stage route
