# Clock trees for core_clk and fab_clk, then timing repair on the propagated clocks

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_corners $build_dir/place/downy_vqm.odb
set block [ord::get_db_block]
set report_dir $build_dir/cts
file mkdir $report_dir

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked them well
# before the registers. Their clock pins are taken off the clock nets here and
# hung on the register tree once it is built. Where a macro pin is gated (release
# 1.3), its gate's clock input is taken off instead, and the gate stays with
# the pin.
set clock_ports {core_clk fab_clk}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set found 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    set entry $iterm
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [tree_cell_kind [$driver getInst]] eq "gate"} {
      set entry ""
      foreach gate_pin [[$driver getInst] getITerms] {
        if {[$gate_pin isInputSignal] && [[$gate_pin getMTerm] getName] eq "CLK"} { set entry $gate_pin }
      }
      if {$entry eq ""} { error "cts: gate [[$driver getInst] getName] of [$inst getName] has no CLK pin" }
      set net [$entry getNet]
    }
    if {$net ne "NULL" && [$net getName] in $clock_ports} {
      dict lappend sram_clock_pins [list $inst [$net getName]] $entry
      $entry disconnect
      incr found
    }
  }
  if {$found == 0} {
    error "cts: macro [$inst getName] has no pin on a clock port net or behind a gate on one"
  }
}
puts "cts: [dict size $sram_clock_pins] macros taken off the clock nets"

# Tree
# LVT buffers keep the insertion delay short. The skew bound leaves room for
# routing under the 80 ps that each domain is allowed at every corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -max_skew 25 -max_sink_slew 55 -apply_ndr none

# SRAM clock pins onto the register tree
# Each macro gets a strong buffer of its own beside its two clock pins (50 fF).
# Its input goes on one of the ungated tree nets nearest the macro, so the
# macro clock runs free of every clock gate. Of the nearest few, the net that
# brings the macro closest to the registers' mean latency at SS is kept.
set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
estimate_parasitics -placement
foreach clock $clock_ports {
  set tree [clock_tree_nets $clock]
  set feeds($clock) {}
  foreach net [concat [dict get $tree trunk] [dict get $tree leaf]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $net ni [dict get $tree gated] && [tree_cell_kind [$driver getInst]] eq "buffer"} {
      lappend feeds($clock) $net
    }
  }
  foreach corner {ss ff} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set latency [clock_pin_latency $pin $clock $corner]
      if {$latency ne ""} { lappend latencies $latency }
    }
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  }
  set target($clock) $mean($clock,ss)
  puts [format "cts: %s registers' mean latency at SS %.1f ps" $clock $target($clock)]
}

# The macro's own clock pins, whether the entries are those pins or their gates' inputs
proc macro_pins_of {macro entries} {
  set pins {}
  foreach entry $entries {
    if {[$entry getInst] eq $macro} {
      lappend pins $entry
    } else {
      foreach iterm [[[tree_cell_output [$entry getInst]] getNet] getITerms] {
        if {[$iterm getInst] eq $macro} { lappend pins $iterm }
      }
    }
  }
  return $pins
}

# A gate that drives a macro pin takes the strongest LVT gate: an ICGx1
# drove the pin's 25 fF with a 382 ps edge, 168 ps after its input, at SS.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

set sram_buffer_index 0
dict for {key iterms} $sram_clock_pins {
  lassign $key macro clock
  foreach entry $iterms {
    set gate [$entry getInst]
    if {$gate ne $macro} {
      $gate swapMaster $sram_gate_master
    }
  }
  lassign [[lindex [macro_pins_of $macro $iterms] 0] getAvgXY] -> pin_x pin_y
  set ranked {}
  foreach net $feeds($clock) {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set candidates [lrange [lsort -integer -index 0 $ranked] 0 [expr {$sram_clock_candidates - 1}]]

  set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_buffer_$sram_buffer_index"]
  set net [odb::dbNet_create $block "sram_clock_$sram_buffer_index"]
  $net setSigType CLOCK
  [tree_cell_output $buffer] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set first_pin [lindex [macro_pins_of $macro $iterms] 0]
  set probe [get_pins "[get_full_name [get_cells [[$first_pin getInst] getName]]]/[[$first_pin getMTerm] getName]"]
  # Beside the pins, outside the macro, so that the 50 fF hang on a short wire
  set macro_box [$macro getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - [dbu 3.0]}]
  } else {
    set x [expr {[$macro_box xMax] + [dbu 1.0]}]
  }
  $buffer setLocation $x [expr {$pin_y - [dbu 1.0]}]
  $buffer setPlacementStatus PLACED

  set best ""
  foreach candidate $candidates {
    lassign $candidate distance feed
    [tree_cell_input $buffer] connect $feed
    estimate_parasitics -placement
    set latency [clock_pin_latency $probe $clock ss]
    if {$latency ne "" && ($best eq "" || abs($latency - $target($clock)) < abs([lindex $best 0] - $target($clock)))} {
      set best [list $latency $feed $distance]
    }
  }
  if {$best eq ""} {
    error "cts: no clock arrival at [$macro getName] from any tree net"
  }
  lassign $best latency feed distance
  [tree_cell_input $buffer] connect $feed
  # Repairs must not resize it, or the macro's gates, away from the latency that was chosen.
  set_dont_touch [list [get_cells [$buffer getName]] [get_nets [$net getName]]]
  foreach entry $iterms {
    if {[$entry getInst] ne $macro} { set_dont_touch [get_cells [[$entry getInst] getName]] }
  }
  puts [format "cts: %s %s on %s from %s (%.1f um), %.1f ps at SS against %.1f" [$macro getName] $clock \
    [$buffer getName] [$feed getName] [um $distance] $latency $target($clock)]
  # A macro far off the registers' mean eats into the skew bound, the read
  # into the bank registers and the macro's hold.
  estimate_parasitics -placement
  puts [format "cts: %s at FF %.1f ps against %.1f" [$macro getName] [clock_pin_latency $probe $clock ff] $mean($clock,ff)]
  if {abs($latency - $target($clock)) > 20.0} {
    error "cts: [$macro getName] arrives [format %.1f [expr {$latency - $target($clock)}]] ps off the registers' mean at SS"
  }
  incr sram_buffer_index
}

# Trunk rule
# The distribution nets of the trunk, from the root down to the nets that
# feed the clock gates, get double spacing on M6 and M7 against coupling.
# Nets into or out of a clock gate keep the default rule: among the packed
# gates the router left M6 on such nets with double spacing (trials T1, T3
# and run S5), and with the default rule it did not (trial T13).
create_ndr -name clock_trunk -spacing {M1:M5 *1 M6:M7 *2 M8:M9 *1} -width *1
foreach clock $clock_ports {
  set tree [clock_tree_nets $clock]
  foreach net [dict get $tree trunk] {
    $net setSigType CLOCK
    set into_gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [tree_cell_kind [$iterm getInst]] eq "gate"} { set into_gate 1 }
    }
    if {$net ni [dict get $tree gated] && !$into_gate} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  foreach net [dict get $tree leaf] {
    $net setSigType CLOCK
  }
  puts "cts: $clock has [llength [dict get $tree trunk]] trunk nets and [llength [dict get $tree leaf]] leaf nets"
}

apply_padding
detailed_placement
global_connect

# Constraints on the built tree
# Port delays in the SDC count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage_timing $report_dir/timing_before_repair.rpt "after the tree, before repair"

# Timing repair
# Setup at SS, hold at SS and FF. Hold cells may take at most a tenth of the cells.
set_dont_use $repair_dont_use
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

apply_padding
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_cell_mix $report_dir/cells.rpt
report_stage_timing $report_dir/timing.rpt "after the tree and repair"
report_clock_tree $report_dir/clock.rpt
report_cts -out_file $report_dir/cts.rpt

save_stage cts
