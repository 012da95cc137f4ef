# Shared procedures of the clock tree, routing, finishing, view and ECO stages

# Layout stages keep the settings' thread count, which common.tcl sets. A
# timing-only session of the checks may take its own.
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}

# Repairs after the tree add no sequential cells, and no SRAM-Vt or x1p cells.
set repair_dont_use {*x1p*_ASAP7* *_SRAM SDF* DFF* ICG* DHL* DLL*}

# Corners
# SS times setup, SS and FF time hold. Each corner's Liberty list comes from the
# make fragment as FLOW_LIBS_SS, FLOW_LIBS_FF or FLOW_LIBS_TT.
# Stages after the tree set ::clock_tree_built before they load, so that the
# SDC propagates the clocks and measures port budgets from the tree.
proc load_corners {database {corners {ss ff}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  read_sdc $::env(FLOW_SDC)
  set_wire_values
}

# Wire values
# The platform's clock wire estimate is far above M5's, which is where the tree
# is estimated. M8 and M9 take the extraction rules' values, since the platform
# leaves them without resistance.
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Clock tree structure
# A tree cell is a buffer or inverter, which passes the clock, or a clock gate,
# which gates it; anything else on a clock net is a sink.
proc tree_cell_kind {inst} {
  global tree_master_kind
  set name [[$inst getMaster] getName]
  if {![info exists tree_master_kind($name)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind ""
    if {$lib_cell ne ""} {
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set kind buffer
      } elseif {[get_property $lib_cell is_clock_gate]} {
        set kind gate
      }
    }
    set tree_master_kind($name) $kind
  }
  return $tree_master_kind($name)
}

proc is_tree_cell {inst} {
  return [expr {[tree_cell_kind $inst] ne ""}]
}

proc tree_cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "no input on [$inst getName]"
}

proc tree_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "no output on [$inst getName]"
}

# Nets of one clock's tree, from its port down through buffers and clock gates.
# A net that reaches a register or macro clock pin is a leaf, every other net
# is trunk. Nets behind a clock gate are also listed as gated.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set trunk {}
  set leaf {}
  set gated {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net behind_gate
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set kind [tree_cell_kind $inst]
      if {$kind eq ""} {
        incr sinks
        continue
      }
      set next [[tree_cell_output $inst] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$behind_gate || $kind eq "gate"}]]
      }
    }
    if {$sinks} {
      lappend leaf $net
    } else {
      lappend trunk $net
    }
    if {$behind_gate} {
      lappend gated $net
    }
  }
  return [dict create trunk $trunk leaf $leaf gated $gated]
}

# Hold buffers by the name that repair_timing gives them, SLVT share by master
proc report_cell_mix {file} {
  set cells 0
  set slvt 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match {FILLER*} $name] || [string match {TAPCELL*} $name]} {
      continue
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match {*_SL} $name]} { incr slvt }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set report [open $file w]
  puts $report [format "cells %d" $cells]
  puts $report [format "cell_area_um2 %.2f" $area]
  puts $report [format "slvt_cells %d" $slvt]
  puts $report [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
  puts $report [format "hold_cells %d" $hold_cells]
  puts $report [format "hold_area_um2 %.2f" $hold_area]
  puts $report [format "hold_area_pct %.2f" [expr {100.0 * $hold_area / $area}]]
  close $report
  puts [format "cells: %d, SLVT %.1f%%, hold buffers %d with %.1f%% of the cell area" \
    $cells [expr {100.0 * $slvt / $cells}] $hold_cells [expr {100.0 * $hold_area / $area}]]
}

# Timing summary
# Worst slack and TNS of each corner, from the endpoint report.
proc corner_slack {corner side} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -format end -digits 2
  }
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[\d.]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
  }
  if {$worst eq ""} {
    error "corner_slack: no endpoint parsed for $corner $side"
  }
  return [list $worst $total $count]
}

proc report_stage_timing {file title} {
  set report [open $file w]
  puts $report "# $title"
  puts $report [format "%-6s %-6s %10s %12s %8s" corner check wns_ps tns_ps failing]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach side {max min} check {setup hold} {
      lassign [corner_slack $corner $side] worst total count
      puts $report [format "%-6s %-6s %10.1f %12.1f %8d" $corner $check $worst $total $count]
      puts [format "timing %s: %s %s wns %.1f ps tns %.1f ps, %d failing" $title $corner $check $worst $total $count]
    }
  }
  puts $report "\nWorst slack within each clock (crossings left out)"
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach clock {core_clk fab_clk} {
      foreach side {max min} check {setup hold} {
        with_output_to_variable text {
          report_checks -path_delay $side -scenes $corner -from [get_clocks $clock] \
            -to [get_clocks $clock] -group_path_count 1 -format end -digits 1
        }
        set worst "-"
        regexp {\s(-?[\d.]+)\s+\((?:VIOLATED|MET)\)} $text -> worst
        puts $report [format "%-6s %-9s %-6s %10s" $corner $clock $check $worst]
        puts "timing $title: $corner $clock to $clock $check wns $worst ps"
      }
    }
  }
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Clock arrival at every register and macro clock pin
# The latency of a pin is midway between its early and late arrival, as for
# the port budgets. Skew is the spread over all pins of a domain, and the port
# registers are measured from the mean of all of them.
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers at the ports, reached from each port through buffers and inverters only.
# Clocks, the asynchronous resets and scan_en, which is held by case analysis in
# every mode, have no port budget and are left out.
set unbudgeted_ports {core_clk fab_clk core_rst_n fab_rst_n scan_en}

proc port_register_pins {clock} {
  global unbudgeted_ports
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $unbudgeted_ports || [$bterm getNet] eq "NULL"} { continue }
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} { continue }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_tree_cell $inst]} {
            lappend queue [[tree_cell_output $inst] getNet]
          } else {
            dict set registers [$inst getName] 1
          }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_tree_cell $inst]} {
            lappend queue [[tree_cell_input $inst] getNet]
          } else {
            dict set registers [$inst getName] 1
          }
        }
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [dict exists $registers [$inst getName]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Clock pins of the SRAMs, which the timer does not list as registers
proc macro_clock_pins {clock} {
  set pins {}
  foreach net [dict get [clock_tree_nets $clock] leaf] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc report_clock_tree {file} {
  set unread_total 0
  set report [open $file w]
  puts $report [format "%-8s %-6s %6s %10s %10s %10s %10s %10s %14s %12s %8s" \
    clock corner pins min_ps max_ps mean_ps skew_ps macro_ps port_dev_ps max_slew_ps unread]
  foreach clock {core_clk fab_clk} {
    set macro_pins [macro_clock_pins $clock]
    set macro_names [lmap pin $macro_pins {get_full_name $pin}]
    set pins $macro_pins
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_full_name $pin] ni $macro_names} { lappend pins $pin }
    }
    set port_pins [port_register_pins $clock]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      set latencies {}
      set macro_latencies {}
      set unread 0
      set max_slew 0.0
      foreach pin $pins {
        set latency [clock_pin_latency $pin $clock $corner]
        if {$latency eq ""} {
          incr unread
          incr unread_total
          continue
        }
        set name [get_full_name $pin]
        dict set latencies $name $latency
        if {$name in $macro_names} {
          lappend macro_latencies $latency
        }
        set slew [get_property $pin slew_max]
        if {$slew > $max_slew} {
          set max_slew $slew
          set max_slew_pin $name
        }
      }
      set values [dict values $latencies]
      if {![llength $values]} {
        puts $report "$clock $corner: no clock arrival read"
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set port_deviation 0.0
      foreach pin $port_pins {
        if {[dict exists $latencies $pin]} {
          set deviation [expr {abs([dict get $latencies $pin] - $mean)}]
          if {$deviation > $port_deviation} { set port_deviation $deviation }
        }
      }
      set macro_text [expr {[llength $macro_latencies] ?
        [format "%.1f-%.1f" [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]] : "-"}]
      puts $report [format "%-8s %-6s %6d %10.1f %10.1f %10.1f %10.1f %10s %14.1f %12.1f %8d" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}] $macro_text \
        $port_deviation $max_slew $unread]
      puts [format "clock %s %s: %d pins, latency %.1f to %.1f ps, mean %.1f, skew %.1f, port registers within %.1f of the mean, %d unread" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}] $port_deviation $unread]
      set ranked [lsort -real -stride 2 -index 1 $latencies]
      foreach {name latency} [concat [lrange $ranked 0 1] [lrange $ranked end-5 end]] {
        puts $report [format "    %8.1f ps  %s" $latency $name]
      }
      puts $report [format "    slowest clock edge %.1f ps at %s" $max_slew $max_slew_pin]
    }
  }
  puts $report "mean_ps is over registers and macros, max_slew_ps the worst over the session's corners."
  close $report
  if {$unread_total > 0} {
    error "clock report: $unread_total clock pins without a clock arrival"
  }
}

# Wire of the clock trunks by layer, from the routed wires or else the route guides
# (guide length beyond one gcell)
proc report_trunk_layers {file} {
  set block [ord::get_db_block]
  set report [open $file w]
  foreach clock {core_clk fab_clk} {
    set lengths [dict create]
    set nets [dict get [clock_tree_nets $clock] trunk]
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set shapes [odb::new_dbWireShapeItr]
        set shape [odb::new_dbShape]
        odb::dbWireShapeItr_begin $shapes $wire
        while {[odb::dbWireShapeItr_next $shapes $shape]} {
          if {[odb::dbShape_isVia $shape]} { continue }
          set layer [[odb::dbShape_getTechLayer $shape] getName]
          dict incr lengths $layer [odb::dbShape_getLength $shape]
        }
      } else {
        # A guide box one gcell square is a via stack to a pin, not a run.
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          set length [expr {abs([$box dx] - [$box dy])}]
          dict incr lengths [[$guide getLayer] getName] $length
        }
      }
    }
    set total 0
    dict for {layer length} $lengths { incr total $length }
    puts $report "$clock: [llength $nets] trunk nets"
    foreach layer [lsort [dict keys $lengths]] {
      set length [dict get $lengths $layer]
      puts $report [format "  %-4s %10.1f um %6.1f%%" $layer [um $length] \
        [expr {$total ? 100.0 * $length / $total : 0}]]
    }
  }
  close $report
}

# Signal and clock wires on the reserved tracks of M6 and M7
# The floorplan left one track in four out of the grid. The missing track is
# found from the grid's own patterns, and every routed segment on that layer
# whose centre line falls on it is counted.
proc reserved_track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  set origins {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin lines step
    lappend origins $origin
  }
  set pitch [$layer getPitch]
  set period [expr {$step}]
  set first [tcl::mathfunc::min {*}$origins]
  for {set k 0} {$k * $pitch < $period} {incr k} {
    set candidate [expr {$first + $k * $pitch}]
    set taken 0
    foreach origin $origins {
      if {($origin - $candidate) % $period == 0} { set taken 1 }
    }
    if {!$taken} {
      return [list $horizontal $candidate $period]
    }
  }
  return ""
}

proc report_reserved_tracks {file} {
  global reserved_layers
  set block [ord::get_db_block]
  set report [open $file w]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach layer_name $reserved_layers {
    set reserved [reserved_track_grid $layer_name]
    if {$reserved eq ""} {
      puts $report "$layer_name: no reserved track found in the grid"
      puts "route: $layer_name has no reserved track in its grid"
      continue
    }
    lassign $reserved horizontal origin period
    set hits 0
    set nets {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} { continue }
      odb::dbWireShapeItr_begin $shapes $wire
      while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape]} { continue }
        if {[[odb::dbShape_getTechLayer $shape] getName] ne $layer_name} { continue }
        set centre [expr {$horizontal ?
          ([odb::dbShape_yMin $shape] + [odb::dbShape_yMax $shape]) / 2 :
          ([odb::dbShape_xMin $shape] + [odb::dbShape_xMax $shape]) / 2}]
        if {($centre - $origin) % $period == 0} {
          incr hits
          dict set nets [$net getName] 1
        }
      }
    }
    puts $report [format "%s: reserved track at %.3f um every %.3f um, %d segments on it, %d nets" \
      $layer_name [um $origin] [um $period] $hits [dict size $nets]]
    foreach name [lrange [dict keys $nets] 0 19] {
      puts $report "  $name"
    }
    puts "route: $layer_name reserved track holds $hits segments of [dict size $nets] nets"
  }
  close $report
}

# Routing layers
# Signals use M2 to M7, M8 and M9 are left to the grid. The router gives its
# clock range to clock nets that reach no register or macro clock pin, which
# holds the trunk above the clock gates to M6 and M7. M6 and M7 keep the tracks
# that the floorplan left, so one in four stays free.
proc set_route_layers {} {
  global signal_layers groute_adjust
  lassign $signal_layers bottom_layer top_layer
  set_routing_layers -signal M2-$top_layer -clock M6-M7
  foreach {layer adjustment} $groute_adjust {
    if {$layer ne $bottom_layer} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}

# Trunk nets into clock gates
# The router counts a clock gate's clock pin as a register clock pin, so its
# clock range misses the trunk nets that feed clock gates. The tool settings can
# name a hook in FLOW_ROUTE_HOOK that gives trunk_nets the router's own per-net
# layer range.
proc apply_route_hook {} {
  global trunk_nets
  set trunk_nets {}
  foreach clock {core_clk fab_clk} {
    lappend trunk_nets {*}[dict get [clock_tree_nets $clock] trunk]
  }
  if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
    uplevel #0 [list source $::env(FLOW_ROUTE_HOOK)]
  } else {
    puts "route: no route hook, so trunk nets into clock gates keep the signal layers"
  }
}


# Tracks and gcells over the derated capacity, from the router's congestion report
proc congestion_overflow {file} {
  if {![file exists $file]} {
    error "route: no congestion report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set tracks 0
  set gcells 0
  foreach {- count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr tracks $count
    incr gcells
  }
  if {$gcells != [regexp -all {violation type:} $text]} {
    error "route: unreadable congestion report $file"
  }
  return [list $tracks $gcells]
}

# Filler and tap cells out of the session's database, for a netlist
proc remove_physical_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {FILLER*} $master] || [string match {TAPCELL*} $master]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}
