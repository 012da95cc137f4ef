# Hand-off views for the top level: abstract, netlist, parasitics, SDC and pin
# order in one session, and a timing view in a session of its own per corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set view $::env(FLOW_VIEW)
set final_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

# One corner only
# With several corners loaded, every view gets the slow corner's clock-to-output.
set corner [expr {$view eq "abstract" ? "ss" : $view}]
foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $final_dir/downy_vqm.odb

# Constraints without the neighbour's driving cell
# A timing view would otherwise count the clock port's driver into every arc,
# which makes hold at the top look better than it is.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_wire_values
read_spef $final_dir/downy_vqm.spef

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

if {$view ne "abstract"} {
  write_timing_model -library_name downy_vqm_$corner -cell_name downy_vqm $views_dir/downy_vqm_$corner.lib

  # Clock edge at every pin of both trees, for the typical-corner slew limit of 60 ps
  set report [open $views_dir/clock_slew_$corner.rpt w]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach clock {core_clk fab_clk} {
    set tree [clock_tree_nets $clock]
    foreach net [concat [dict get $tree trunk] [dict get $tree leaf]] {
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set slew [get_property $pin slew_max]
        incr count
        if {$slew > 60.0} { incr over }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  puts $report [format "corner %s" $corner]
  puts $report [format "clock_pins %d" $count]
  puts $report [format "max_slew_ps %.1f" $worst]
  puts $report [format "pins_over_60ps %d" $over]
  puts $report "slowest $worst_pin"
  close $report
  puts [format "views: %s clock slew at most %.1f ps over %d clock pins (%s), %d over 60 ps" \
    $corner $worst $count $worst_pin $over]
  exit 0
}

# Netlist, parasitics and constraints as the layout has them
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $views_dir/downy_vqm.v
file copy -force $final_dir/downy_vqm.spef $views_dir/downy_vqm.spef
write_sdc $views_dir/downy_vqm.sdc

# Pin order
# One line per pin, by edge and then along it, in microns from the die origin.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == 0} {
        set side west
        set along $y
      } elseif {[$box yMin] == 0} {
        set side south
        set along $x
      } elseif {[$box xMax] == $width} {
        set side east
        set along $y
      } else {
        set side other
        set along [expr {$x + $y}]
      }
      lappend rows [list $side $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [um $x] [um $y]]
    }
  }
}
set pin_file [open $views_dir/downy_vqm_pins.txt w]
puts $pin_file [format "%-6s %-20s %-7s %-5s %10s %10s" side pin dir layer x_um y_um]
foreach row [lsort -integer -index 1 [lsort -index 0 $rows]] {
  lassign $row side along name direction layer x y
  puts $pin_file [format "%-6s %-20s %-7s %-5s %10.3f %10.3f" $side $name $direction $layer $x $y]
}
close $pin_file
set stray [llength [lsearch -all -index 0 $rows other]]
puts "views: [llength $rows] pin shapes in the pin order, $stray off the west, south and east edges"

# Abstract
# The footprint is the L, given as an OVERLAP obstruction, and every routing
# layer below M9 is blocked over the L alone, so the notch stays free for the
# block next door. On the pin layers the blockage stops 0.1 um inside the edge,
# where the pins are. M9 holds only the supply straps, which are all pins. Note
# that the kit's technology LEF leaves its OVERLAP layer commented out, so a
# reader needs a technology LEF that defines it.
lassign [l_outline [um $height] 0.0] die_polygon
set half_width [expr {[um $width] / 2.0}]
set half_height [expr {[um $height] / 2.0}]
set pin_layers {}
foreach row $rows {
  if {[lindex $row 4] ni $pin_layers} { lappend pin_layers [lindex $row 4] }
}

proc lef_rect {box} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" {*}$box]
}

set lef [open $views_dir/downy_vqm.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $unit ;\nEND UNITS\n"
puts $lef "MACRO downy_vqm"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN downy_vqm 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [um $width] [um $height]]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} [$bterm getSigType]]
  if {$name in {core_clk fab_clk}} { set use CLOCK }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [lef_rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}
puts $lef "  OBS"
puts $lef "    LAYER OVERLAP ;"
puts $lef "      POLYGON [join [lmap value $die_polygon {format %.3f $value}] { }] ;"
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8} {
  set inset [expr {$layer_name in $pin_layers ? 0.1 : 0.0}]
  set lower [list $inset $inset [expr {[um $width] - $inset}] [expr {$half_height - $inset}]]
  set upper [list $inset [expr {$half_height - $inset}] [expr {$half_width - $inset}] [expr {[um $height] - $inset}]]
  puts $lef "    LAYER $layer_name ;"
  puts $lef "      [lef_rect $lower]"
  puts $lef "      [lef_rect $upper]"
}
puts $lef "  END"
puts $lef "END downy_vqm\n"
puts $lef "END LIBRARY"
close $lef
puts "views: abstract with pins on [join $pin_layers {, }]"
