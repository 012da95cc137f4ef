# Hand-off views of the routed block for the top level

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set view $::env(FLOW_VIEW)
set final_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

# Constraints of one mode
# The top level gets the constraints as sign-off reads them, driving cells and
# loads included. Both flow corners are loaded, so that the port budgets refer
# to the register nearest the mean clock arrival at SS and at FF, and the
# parasitics come first, since they move that choice.
if {$view eq "constraints"} {
  set mode $::env(FLOW_VIEW_MODE)
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $final_dir/downy_vqm.odb
  foreach corner {ss ff} {
    read_spef -corner $corner $views_dir/downy_vqm.spef
  }
  read_sdc $::env(FLOW_SDC)

  # With several corners loaded, write_sdc names the SS library of the driving
  # cell, which a session at another corner cannot find. The name is dropped,
  # and the macro's derates, written once for each corner, are kept once.
  set sdc $views_dir/downy_vqm_$mode.sdc
  write_sdc $sdc.tmp
  set source [open $sdc.tmp r]
  set target [open $sdc w]
  puts $target "# downy_vqm $mode mode, written from $::env(FLOW_SDC) on the final layout"
  puts $target "# Times in ps and capacitances in fF, the units of the ASAP7 cell libraries."
  puts $target "set_units -time ps -capacitance fF"
  set derates {}
  while {[gets $source line] >= 0} {
    regsub { -library \S+} $line {} line
    if {[string match {set_timing_derate *} $line]} {
      if {$line in $derates} { continue }
      lappend derates $line
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $sdc.tmp
  puts "views: $mode constraints in $sdc"
  exit 0
}

# Timing model of one corner
# One corner a session: with several loaded, every corner's model gets the slow
# clock-to-output. The driving cell is left out because the model would count
# the clock port's driver into every arc, which makes hold at the top look
# better than it is.
if {$view eq "timing"} {
  set corner $::env(FLOW_VIEW_CORNER)
  set mode $::env(FLOW_VIEW_MODE)
  foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
  read_db $final_dir/downy_vqm.odb
  read_spef $views_dir/downy_vqm.spef

  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_sdc $views_dir/downy_vqm_$mode.sdc
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell

  set lib $views_dir/downy_vqm_$corner.lib
  write_timing_model -library_name downy_vqm_$corner -cell_name downy_vqm $lib.tmp
  set source [open $lib.tmp r]
  set target [open $lib w]
  puts $target [format "/* downy_vqm %s model, %s mode, no input driving cell. The SRAM %s has a typical-only view, so its timing at %s is an estimate. */" \
    [string toupper $corner] $mode $macro_master [string toupper $corner]]
  fcopy $source $target
  close $source
  close $target
  file delete $lib.tmp
  puts "views: $corner timing model in $lib"
  exit 0
}

if {$view ne "layout"} {
  error "views: no view named $view"
}
read_db $final_dir/downy_vqm.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

# Netlist
# Filler and taps have no Liberty view, so write_verilog -remove_cells cannot
# name them. They are removed from this session's copy of the database instead,
# which is never written back.
set physical [remove_physical_cells]
write_verilog $views_dir/downy_vqm.v
puts "views: netlist without $physical filler and tap cells"

# Parasitics
# The extraction rules hold one RC corner, which sign-off uses at SS, TT and FF
# alike, so one file serves every corner.
set spef [open $views_dir/downy_vqm.spef w]
puts $spef "// downy_vqm parasitics for every corner (SS, TT, FF): the extraction rules' only RC corner"
set extracted [open $final_dir/downy_vqm.spef r]
fcopy $extracted $spef
close $extracted
close $spef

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
set generated "Generated by make views (flow/views.tcl) from the final layout. Do not edit."
set pin_file [open $views_dir/downy_vqm_pins.txt w]
puts $pin_file "# $generated"
puts $pin_file [format "%-6s %-20s %-7s %-5s %10s %10s" side pin dir layer x_um y_um]
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row side along name direction layer x y
  puts $pin_file [format "%-6s %-20s %-7s %-5s %10.3f %10.3f" $side $name $direction $layer $x $y]
}
close $pin_file
set stray [llength [lsearch -all -index 0 $rows other]]
puts "views: [llength $rows] pin shapes in the pin order, $stray off the west, south and east edges"

# Abstract
# The footprint is the outline, given as an OVERLAP obstruction, and every
# routing layer below M9 is blocked over the whole outline, so the L's notch
# stays free for the block next door. M9 holds only the supply straps, which
# are all pins. The L is blocked leg by leg, the rectangle in one box.
set pin_layers {}
foreach row $rows {
  if {[lindex $row 4] ni $pin_layers} { lappend pin_layers [lindex $row 4] }
}
if {[llength $floor_rectangle] == 2} {
  set die_polygon [list 0 0 [um $width] 0 [um $width] [um $height] 0 [um $height]]
  set legs [list [list 0 0 $width $height]]
  set leg_width [expr {min($width, $height)}]
} else {
  lassign [l_outline [um $height] 0.0] die_polygon
  set legs [list [list 0 0 $width [expr {$height / 2}]] [list 0 [expr {$height / 2}] [expr {$width / 2}] $height]]
  set leg_width [expr {$height / 2}]
}

proc lef_rect {box} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {um $value}]]
}

# Boxes less holes
# Disjoint rectangles in bands between the y of every corner, with each band
# joined to the one below where their x spans match.
proc subtract_boxes {boxes holes} {
  set ys {}
  foreach box [concat $boxes $holes] {
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  set below [dict create]
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 low x1 high
      if {$low <= $y0 && $high >= $y1} { lappend spans [list $x0 $x1] }
    }
    foreach hole $holes {
      lassign $hole cut0 low cut1 high
      if {$low > $y0 || $high < $y1} { continue }
      set kept {}
      foreach span $spans {
        lassign $span x0 x1
        if {$cut1 <= $x0 || $cut0 >= $x1} {
          lappend kept $span
          continue
        }
        if {$cut0 > $x0} { lappend kept [list $x0 $cut0] }
        if {$cut1 < $x1} { lappend kept [list $cut1 $x1] }
      }
      set spans $kept
    }
    set here [dict create]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {[dict exists $below $span]} {
        set index [dict get $below $span]
        lset rects $index 3 $y1
      } else {
        set index [llength $rects]
        lappend rects [list $x0 $y0 $x1 $y1]
      }
      dict set here $span $index
    }
    set below $here
  }
  return $rects
}

# Cut-outs at the pins
# Each pin's hole is the pin grown by the spacing that the layer's table asks
# between the wide blockage and a wire (0.072 um on M4 and M5), clipped at the
# pin's own edge. A top-level wire can then cover the whole pin.
set pin_clearance [dict create]
foreach layer_name $pin_layers {
  set layer [$tech findLayer $layer_name]
  dict set pin_clearance $layer_name [$layer getSpacing $leg_width $leg_width]
}
set pin_holes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni $pin_layers} { continue }
      set clearance [dict get $pin_clearance $layer_name]
      dict lappend pin_holes $layer_name [list \
        [expr {max(0, [$box xMin] - $clearance)}] [expr {max(0, [$box yMin] - $clearance)}] \
        [expr {min($width, [$box xMax] + $clearance)}] [expr {min($height, [$box yMax] + $clearance)}]]
    }
  }
}

# Strips of one leg between the openings on a reserved layer
# Each opening is centred on a reserved track and as wide as a minimum wire
# with minimum spacing on both sides. An opening that reaches into the leg
# from a track just outside it is cut as well, which leaves the top a legal
# wire on that track along the block's edge.
proc reserved_strips {leg horizontal origin period half} {
  lassign $leg x0 y0 x1 y1
  lassign [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}] low high
  set strips {}
  set cursor $low
  set k [expr {-((-($low - $half - $origin)) / $period)}]
  for {set centre [expr {$origin + $k * $period}]} {$centre - $half < $high} {incr centre $period} {
    if {$centre + $half <= $low} { continue }
    if {$centre - $half > $cursor} {
      lappend strips [list $cursor [expr {$centre - $half}]]
    }
    set cursor [expr {$centre + $half}]
  }
  if {$cursor < $high} {
    lappend strips [list $cursor $high]
  }
  return [lmap strip $strips {
    lassign $strip from to
    expr {$horizontal ? [list $x0 $from $x1 $to] : [list $from $y0 $to $y1]}
  }]
}

set lef [open $views_dir/downy_vqm.lef w]
puts $lef "# $generated"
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
      puts $lef "        [lef_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}
puts $lef "  OBS"

# The strips on M6 and M7 are 0.16 um wide, for which the spacing table asks
# 0.072 um, so at their true width they would close every opening. They carry
# DESIGNRULEWIDTH of a minimum wire, which holds the top's router to the
# minimum spacing that the openings are cut for.
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer_name in $reserved_layers} {
    if {$layer_name in $pin_layers} {
      error "views: pins on the reserved layer $layer_name"
    }
    set reserved [reserved_track_grid $layer_name]
    if {$reserved eq ""} {
      error "views: no reserved track in the $layer_name grid"
    }
    lassign $reserved horizontal origin period
    set layer [$tech findLayer $layer_name]
    set wire [$layer getWidth]
    set half [expr {$wire / 2 + [$layer getSpacing]}]
    set strips {}
    foreach leg $legs {
      lappend strips {*}[reserved_strips $leg $horizontal $origin $period $half]
    }
    puts $lef [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer_name [um $wire]]
    foreach strip $strips {
      puts $lef "      [lef_rect $strip]"
    }
    puts [format "views: %s blocked in %d strips, openings %.3f um wide on the reserved tracks at %.3f um every %.3f um" \
      $layer_name [llength $strips] [um [expr {2 * $half}]] [um $origin] [um $period]]
  } elseif {[dict exists $pin_holes $layer_name]} {
    set holes [dict get $pin_holes $layer_name]
    set rects [subtract_boxes $legs $holes]
    puts $lef "    LAYER $layer_name ;"
    foreach rect $rects {
      puts $lef "      [lef_rect $rect]"
    }
    puts [format "views: %s blocked in %d rectangles, cut back %.3f um around %d pins" \
      $layer_name [llength $rects] [um [dict get $pin_clearance $layer_name]] [llength $holes]]
  } else {
    puts $lef "    LAYER $layer_name ;"
    foreach leg $legs {
      puts $lef "      [lef_rect $leg]"
    }
  }
}

# OpenROAD drops every obstruction of the block when the OBS opens with
# OVERLAP and the technology LEF has no such layer, as the kit's has not. The
# footprint goes last, so that such a reader loses only the footprint.
puts $lef "    LAYER OVERLAP ;"
puts $lef "      POLYGON [join [lmap value $die_polygon {format %.3f $value}] { }] ;"
puts $lef "  END"
puts $lef "END downy_vqm\n"
puts $lef "END LIBRARY"
close $lef
puts "views: abstract with pins on [join $pin_layers {, }]"
