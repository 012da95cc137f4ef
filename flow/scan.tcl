# Scan: swap flops to their scan twins, place once, stitch chains by location

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]

# Swap to scan twins
# The twins have SE and SI besides D, CLK and QN, which odb's swapMaster refuses,
# so each flop is rebuilt under its own name with its nets moved over.
set twin_of {}
foreach {flop twin} $scan_twins {
  foreach vt $vt_tags {
    dict set twin_of ${flop}_ASAP7_75t_$vt ${twin}_ASAP7_75t_$vt
  }
}
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[dict exists $twin_of $master_name]} {
    set twin [$db findMaster [dict get $twin_of $master_name]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
  } elseif {[string match {DFF*} $master_name]} {
    lappend unswapped "[$inst getName] ($master_name)"
  }
}
puts "scan: $swapped flops swapped to scan twins"
puts "scan: [llength $unswapped] sequential cells without a scan twin"
foreach item $unswapped {
  puts "scan: no twin for $item"
}
global_connect

# First placement, for the stitch order
apply_padding

# Under the same regions as the real placement, so chain neighbours stay close
create_regions
global_placement -density $place_density -skip_io

# Spare clusters of release 1.3.1, fixed inside the regions before the flops
# are gathered, so that their flops join the chains
set spare_flops 0
if {[llength $spare_grid] > 0} {
  source [file join [file dirname [info script]] spares.tcl]
  set spare_flops [insert_spares]
}
remove_regions

# Flops of each domain
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}
proc domain_flops {clock_name} {
  set flops {}
  foreach cell [all_registers -clock $clock_name -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[$inst findITerm SI] ne "NULL"} { lappend flops $inst }
  }
  return $flops
}
set core_flops [domain_flops core_clk]
set fabric_flops [domain_flops fab_clk]
set clocked [llength [concat $core_flops $fabric_flops]]
puts "scan: [llength $core_flops] core flops, [llength $fabric_flops] fabric flops"
if {$clocked != $swapped + $spare_flops} {
  puts "scan: warning, [expr {$swapped + $spare_flops - $clocked}] scan flops are in neither clock domain"
}

# Order along a serpentine of horizontal bands, then cut into equal chains
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc stitch_chain {index flops} {
  global scan_sync_pattern scan_enable
  set block [ord::get_db_block]
  # A chain must not end on a synchronizer's first stage, so such a flop moves back.
  set last [lindex $flops end]
  if {[string match $scan_sync_pattern [$last getName]]} {
    for {set k [expr {[llength $flops] - 2}]} {$k >= 0} {incr k -1} {
      if {![string match $scan_sync_pattern [[lindex $flops $k] getName]]} {
        set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
        break
      }
    }
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # scan_out comes tied low from synthesis: drop the tie path and take the last flop's output.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port connect $previous
  if {$old_net ne "NULL"} {
    set drivers [lmap iterm [$old_net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $old_net
    foreach driver $drivers {
      set loads 0
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
          incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
      }
      if {$loads == 0} {
        foreach iterm [$driver getITerms] {
          set net [$iterm getNet]
          $iterm disconnect
          if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $driver
      }
    }
  }
  return [llength $flops]
}

set band [dbu 5.4]
set chain 0
set lengths {}
foreach {flops count} [list $core_flops $scan_chains_core $fabric_flops $scan_chains_fabric] {
  set ordered [serpentine $flops $band]
  set total [llength $ordered]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {($total * $k) / $count}]
    set next [expr {($total * ($k + 1)) / $count}]
    lappend lengths [stitch_chain $chain [lrange $ordered $first [expr {$next - 1}]]]
    incr chain
  }
}
puts "scan: $chain chains, lengths [join $lengths { }]"

save_stage scan
