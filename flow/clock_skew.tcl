# Clock skew of each domain on the final layout, one mode per session

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set mode [file rootname [file tail $::env(FLOW_SDC)]]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final/downy_vqm.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final/downy_vqm.spef"}]
foreach path [list $database $spef $::env(FLOW_SDC)] {
  if {![file exists $path]} { error "clock skew: missing $path" }
}

set ::clock_tree_built 1
load_corners $database
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $spef
}
puts "skew read $database $spef $::env(FLOW_SDC)"

# Pins of each domain
# Every register clock pin that the timer lists, and the SRAM clock pins,
# which it does not list as registers.
foreach clock {core_clk fab_clk} {
  set pins [macro_clock_pins $clock]
  set macro_count [llength $pins]
  set names [lmap pin $pins {get_full_name $pin}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name $pin] ni $names} { lappend pins $pin }
  }
  set port_pins [port_register_pins $clock]

  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set latencies [dict create]
    set unread 0
    foreach pin $pins {
      set latency [clock_pin_latency $pin $clock $corner]
      if {$latency eq ""} {
        incr unread
        puts "skew unread $mode $corner $clock [get_full_name $pin]"
        continue
      }
      dict set latencies [get_full_name $pin] $latency
    }
    set values [dict values $latencies]
    set count [llength $values]
    if {$count} {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    } else {
      lassign {0 0 0} low high mean
    }

    set port_read 0
    set port_deviation 0.0
    set port_worst -
    foreach pin $port_pins {
      if {![dict exists $latencies $pin]} { continue }
      incr port_read
      set deviation [expr {abs([dict get $latencies $pin] - $mean)}]
      if {$deviation > $port_deviation} {
        set port_deviation $deviation
        set port_worst $pin
      }
    }

    set ranked [lsort -real -stride 2 -index 1 $latencies]
    puts [format "skew result mode %s corner %s clock %s pins %d macros %d unread %d min %.2f max %.2f mean %.2f skew %.2f port_pins %d port_read %d port_dev %.2f" \
      $mode $corner $clock $count $macro_count $unread $low $high $mean [expr {$high - $low}] \
      [llength $port_pins] $port_read $port_deviation]
    puts "skew earliest $mode $corner $clock [lindex $ranked 0] [lindex $ranked 1]"
    puts "skew latest $mode $corner $clock [lindex $ranked end-1] [lindex $ranked end]"
    puts "skew port_worst $mode $corner $clock $port_worst"
  }
}
# Scan enable
# Shift mode leaves scan_en free, so its tree to every scan flop and clock gate
# is timed there. The worst setup and hold path of each corner goes to a report.
if {$mode eq "shift" && [info exists ::env(CHECK_REPORT_DIR)]} {
  set report_file $::env(CHECK_REPORT_DIR)/scan_enable_shift.rpt
  set report [open $report_file w]
  close $report
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} { error "clock skew: no $check path from scan_en at $corner" }
      set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
      puts [format "scan_en %s %s worst slack %.1f ps to %s" $corner $check $slack \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
      report_checks -from [get_ports scan_en] -path_delay $delay -corner $corner -digits 1 >> $report_file
    }
  }
}
puts "skew done $mode"
