# Release 1.1: VOQ read and clear (opcode 5) on release 1.0.1's final database
#
# The patch of eco/rtl.patch is built here by hand from a few gates. Every
# register keeps its name and function, so the objects are found by their
# register names: the crossbar's and configuration unit's opcode registers,
# and each bank's W word, reply_show and rec_kind. Registers are scan flops
# with only QN, so every net named after a register below carries its
# complement. The finish stage puts the fill back.

source flow/common.tcl
source flow/backend.tcl

set ::clock_tree_built 1
set route_dir $build_dir/route
file delete -force $route_dir
file mkdir $route_dir
set report [open $route_dir/opcode5.rpt w]
set block [ord::get_db_block]

proc note {text} {
  global report
  puts "opcode5: $text"
  puts $report $text
  flush $report
}

proc fail {text} {
  global report
  note "ECO stops: $text"
  close $report
  exit 1
}

load_corners $::env(ECO_START)
set block [ord::get_db_block]
set_route_layers
apply_route_hook

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set fill_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
remove_fillers
note "start: [dict size $start_places] instances, $fill_before of them fill, removed for the finish stage to place again"

global_route -start_incremental

# Netlist edits
set added {}
set touched {}

proc touch {net} {
  global touched
  if {$net ni $touched} { lappend touched $net }
}

proc register_qn {name} {
  global block
  set inst [$block findInst "$name\$_DFF_P_"]
  if {$inst eq "NULL"} { fail "no register $name" }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { fail "register $name has no QN net" }
  return $net
}

# One new gate near the cells that it joins, its output on a new net
proc gate {kind name inputs} {
  global block added
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
  if {$master eq "NULL"} { fail "no cell $kind" }
  set inst [odb::dbInst_create $block $master eco5_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $block eco5_net_$name]
  [$inst findITerm Y] connect $output
  touch $output
  lappend added $inst
  return $output
}

proc is_state {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  expr {[$master isBlock] || [string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name] || [string match DLL* $name]}
}

# Register, macro and port pins that a load pin reaches through logic
proc load_ends {start} {
  set ends {}
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set inst [$iterm getInst]
    if {[is_state $inst]} {
      lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if {[dict exists $seen [$inst getName]]} { continue }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { lappend queue $load }
      }
      foreach port [[$output getNet] getBTerms] { lappend ends "port:[$port getName]" }
    }
  }
  return [lsort -unique $ends]
}

# Names from the flattened hierarchy keep DEF's escapes before brackets
proc matches {end patterns} {
  set end [string map {\\ {}} $end]
  foreach pattern $patterns {
    if {[regexp -- $pattern $end]} { return 1 }
  }
  return 0
}

# Moves each load of net to changed where every end it reaches matches move,
# and leaves it where every end matches keep. A buffer, delay cell or inverter that
# reaches both is copied onto changed for the moved ends.
set copies 0
proc split_loads {net changed keep move} {
  global added copies block
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {$inst in $added} { continue }
    set kept 0
    set moved 0
    foreach end [load_ends $iterm] {
      if {[matches $end $keep]} {
        incr kept
      } elseif {[matches $end $move]} {
        incr moved
      } else {
        fail "[$net getName]: [$inst getName] reaches $end, which the patch does not name"
      }
    }
    if {$moved == 0} { continue }
    if {$kept == 0} {
      $iterm disconnect
      $iterm connect $changed
      touch $net
      touch $changed
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(INV|BUF|HB)} [$master getName]]} {
      fail "[$net getName]: [$inst getName] ([$master getName]) reaches kept and changed ends"
    }
    incr copies
    set copy [odb::dbInst_create $block $master eco5_copy$copies]
    set output [odb::dbNet_create $block eco5_net_copy$copies]
    [$copy findITerm A] connect $changed
    [$copy findITerm Y] connect $output
    $copy setLocation {*}[$inst getLocation]
    lappend added $copy
    touch $changed
    touch $output
    split_loads [[$inst findITerm Y] getNet] $output $keep $move
  }
}

# Opcode decode
# The crossbar and the configuration unit see opcode 5 as a VOQ read, except
# the configuration unit's opcode register, which stores 5.
set op_n [lmap bit {0 1 2} {register_qn u_crossbar.enq_op_q\[$bit\]}]
set op_low [gate NOR2x1 op_select_low [list A [lindex $op_n 0] B [lindex $op_n 2]]]
set op_five [gate AND2x2 op_select [list A $op_low B [lindex $op_n 1]]]
set op_keep [list {^u_config\.op_q\[[0-9]\]\$_DFF_P_/D$} {/SI$} {^port:scan_out}]
foreach bit {0 2} {
  set decoded [gate OR2x2 op_decode$bit [list A [lindex $op_n $bit] B $op_five]]
  split_loads [lindex $op_n $bit] $decoded $op_keep {.}
}

# The held opcode, for the banks
set held_n [lmap bit {0 1 2} {register_qn u_config.op_q\[$bit\]}]
set held_bit1 [gate INVx2 held_bit1 [list A [lindex $held_n 1]]]
set held_not_five [gate OR3x1 held_not_five [list A [lindex $held_n 0] B $held_bit1 C [lindex $held_n 2]]]

# Read and clear in each bank's W stage
# Data bit i sits at Hamming position 59 + (i - 52). Check bit 57 then covers
# flags 52, 54 and 56, bit 58 covers 52, 55 and 56, bit 59 covers 53 to 56,
# bits 60 to 62 cover all five and the overall parity 63 covers 53 and 56.
set flag_keep [list {^u_status\.reply_data_q\[5[2-6]\]\$_DFF_P_/D$} {/SI$} {^port:scan_out}]
foreach bank {0 1 2 3 4 5 6 7} {
  set unit "g_bank\[$bank\].u_bank"
  set show_n [register_qn $unit.reply_show]
  set shown [gate NOR2x1 b${bank}_clear_shown [list A $show_n B $held_not_five]]

  # No error record: rec_kind is not KIND_ECC_ERROR (2)
  set kind_n [lmap bit {0 1} {register_qn $unit.rec_kind\[$bit\]}]
  set kind_bit1 [gate INVx2 b${bank}_kind_bit1 [list A [lindex $kind_n 1]]]
  set no_error [gate NAND2x1 b${bank}_no_error [list A $kind_bit1 B [lindex $kind_n 0]]]
  set clear [gate AND2x2 b${bank}_clear [list A $shown B $no_error]]
  set clear_n [gate NAND2x1 b${bank}_clear_n [list A $shown B $no_error]]

  # Flags as forwarded to C, D and H1 and as written
  set unit_pattern "^g_bank\\\[$bank\\\]\\.u_bank\\."
  set flag_move [list "${unit_pattern}(c_word|d_far_word|h1_word)\\\[5\[2-6\]\\\]\\\$_DFF_P_/D\$" \
    "${unit_pattern}g_macro\\\[\[0-9\]\\\]\\.u_sram\\.u_macro/wdata_in\\\[5\[2-6\]\\\]\$"]
  set flag_n [dict create]
  foreach bit {52 53 54 55 56} {
    set word_n [register_qn $unit.w_code\[$bit\]]
    dict set flag_n $bit $word_n
    set masked [gate OR2x2 b${bank}_flag$bit [list A $word_n B $clear]]
    split_loads $word_n $masked $flag_keep $flag_move
  }

  # Flags of the C register as the op one behind takes them
  set c_cfg_n [register_qn $unit.c_cfg]
  set c_raw_n [register_qn $unit.c_cfg_raw]
  set c_double_n [register_qn $unit.c_ecc_double]
  set c_five [gate NOR2x1 b${bank}_c_clear_five [list A $c_cfg_n B $held_not_five]]
  set c_read [gate AND2x2 b${bank}_c_clear_read [list A $c_raw_n B $c_double_n]]
  set c_clear [gate AND2x2 b${bank}_c_clear [list A $c_five B $c_read]]
  set c_keep [list "${unit_pattern}w_code\\\[\[0-9\]+\\\]\\\$_DFF_P_/D\$" {/SI$} {^port:scan_out}]
  set c_move [list "${unit_pattern}c_word\\\[5\[2-6\]\\\]\\\$_DFF_P_/D\$"]
  foreach bit {52 53 54 55 56} {
    set word_n [register_qn $unit.c_word\[$bit\]]
    set masked [gate OR2x2 b${bank}_c_flag$bit [list A $word_n B $c_clear]]
    split_loads $word_n $masked $c_keep $c_move
  }

  # Change of each check bit
  # The parities are taken from the flags' complements, ahead of the clear,
  # so that the late clear passes one gate before the written bit. A parity
  # of an odd number of complements is itself a complement.
  lassign [lmap bit {52 53 54 55 56} {dict get $flag_n $bit}] n52 n53 n54 n55 n56
  set ends [gate XOR2x2 b${bank}_parity_ends [list A $n52 B $n56]]
  set low [gate XOR2x2 b${bank}_parity_low [list A $n53 B $n54]]
  set high [gate XOR2x2 b${bank}_parity_high [list A $n55 B $n56]]
  set odd57 [gate XOR2x2 b${bank}_parity57 [list A $ends B $n54]]
  set odd58 [gate XOR2x2 b${bank}_parity58 [list A $ends B $n55]]
  set even59 [gate XOR2x2 b${bank}_parity59 [list A $low B $high]]
  set odd60 [gate XOR2x2 b${bank}_parity60 [list A $even59 B $n52]]
  set even63 [gate XOR2x2 b${bank}_parity63 [list A $n53 B $n56]]
  set change [dict create]
  dict set change 57 [gate NOR2x1 b${bank}_change57 [list A $odd57 B $clear_n]]
  dict set change 58 [gate NOR2x1 b${bank}_change58 [list A $odd58 B $clear_n]]
  dict set change 59 [gate AND2x2 b${bank}_change59 [list A $even59 B $clear]]
  set all [gate NOR2x1 b${bank}_change60 [list A $odd60 B $clear_n]]
  foreach bit {60 61 62} { dict set change $bit $all }
  dict set change 63 [gate AND2x2 b${bank}_change63 [list A $even63 B $clear]]

  set check_keep [list {/SI$} {^port:scan_out}]
  foreach bit {57 58 59 60 61 62 63} {
    set word_n [register_qn $unit.w_code\[$bit\]]
    set written [gate XOR2x2 b${bank}_check$bit [list A $word_n B [dict get $change $bit]]]
    split_loads $word_n $written $check_keep \
      [list "${unit_pattern}g_macro\\\[\[0-9\]\\\]\\.u_sram\\.u_macro/wdata_in\\\[$bit\\\]\$"]
  }
}
note "netlist: [llength $added] cells added ($copies copies of buffers and inverters), [llength $touched] nets with changed pins"

# Placement
# Each new cell starts at the mean of the cells that it joins, the start
# cells first and then new cells already set, and only the new cells are
# legalized, with the DFM padding. A copy starts on the cell it copies.
set waiting {}
foreach inst $added {
  if {[string match eco5_copy* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  } else {
    lappend waiting $inst
  }
}
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || $cell in $waiting} { continue }
        set box [$cell getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      lappend next $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $next] == [llength $waiting]} { fail "[llength $next] new cells join no placed cell" }
  set waiting $next
}

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
apply_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] &&
      [dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} { fail "$moved start cells moved or changed" }
note "placement: [llength $added] cells placed, no start cell moved"

# Incremental routing of the changed nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[catch {global_route -end_incremental} message]} { fail "incremental global route: $message" }
detailed_route -output_drc $route_dir/drc.rpt -verbose 1
set drc_file [open $route_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
note "routing: [llength $touched] nets routed again, $violations router violations"
if {$violations > 0} { fail "$violations router violations" }

# Gates by kind
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {kind count} $kinds { note "  $kind: $count" }

save_stage route
close $report
