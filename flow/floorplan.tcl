# Floorplan: L outline, rows, tracks, macros, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_platform
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Area with scan twins
set twin_of {}
foreach {flop twin} $scan_twins {
  foreach vt $vt_tags {
    dict set twin_of ${flop}_ASAP7_75t_$vt ${twin}_ASAP7_75t_$vt
  }
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twin_of [$master getName]]} {
    set master [$db findMaster [dict get $twin_of [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap [$db findMaster $tap_master]
set tap_share [expr {double([$tap getWidth]) / $unit / $tap_distance}]
set core_area [expr {($cell_area + $macro_area) / ($floor_utilization - $tap_share)}]

# The L core is 1.5 H^2 - 6 m H + 4 m^2 for die height H and margin m. The
# rectangle is the slot's.
set m $core_margin
set step [expr {2 * $row_height}]
if {[llength $floor_rectangle] == 2} {
  lassign $floor_rectangle width height
  set core_area [expr {($width - 2 * $m) * ($height - 2 * $m)}]
  puts [format "floorplan: cells %.0f um2 with scan twins, macros %.0f um2, rectangle core %.0f um2, %.1f%% with taps" \
    $cell_area $macro_area $core_area [expr {100 * (($cell_area + $macro_area) / $core_area + $tap_share)}]]
  puts [format "floorplan: die %.3f x %.3f um" $width $height]
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]] -site $site_name
} else {
  if {$floor_height eq ""} {
    set height [expr {(6.0 * $m + sqrt(12.0 * $m * $m + 6.0 * $core_area)) / 3.0}]
  } else {
    set height $floor_height
  }
  set height [expr {ceil($height / $step - 1e-6) * $step}]
  set width [expr {2.0 * $height}]
  set half [expr {$height / 2.0}]
  puts [format "floorplan: cells %.0f um2 with scan twins, macros %.0f um2, L core %.0f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {100 * $floor_utilization}]]
  puts [format "floorplan: die %.3f x %.3f um, notch x >= %.3f, y >= %.3f" $width $height [expr {$width / 2}] $half]

  lassign [l_outline $height $m] die_polygon core_polygon
  initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
}

# Tracks, with one in four left out on M6 and M7
source $platform_dir/openRoad/make_tracks.tcl
foreach layer_name $reserved_layers {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  set pitch [expr {double([$layer getPitch]) / $unit}]
  set offset [expr {$pitch / 4.0}]
  set period [expr {$reserved_period * $pitch}]
  set die_span [expr {[$layer getDirection] eq "HORIZONTAL" ? $height : $width}]
  set grid ""
  for {set k 0} {$k < $reserved_period} {incr k} {
    if {$k == $reserved_index} { continue }
    set first [expr {$offset + $k * $pitch}]
    set count [expr {int(floor(($die_span - $first) / $period)) + 1}]
    if {$grid eq ""} {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        make_tracks $layer_name -x_pitch $pitch -x_offset $offset -y_pitch $period -y_offset $first
      } else {
        make_tracks $layer_name -x_pitch $period -x_offset $first -y_pitch $pitch -y_offset $offset
      }
      set grid [$block findTrackGrid $layer]
    } elseif {[$layer getDirection] eq "HORIZONTAL"} {
      $grid addGridPatternY [dbu $first] $count [dbu $period]
    } else {
      $grid addGridPatternX [dbu $first] $count [dbu $period]
    }
  }
}

# Notch keep-out on every layer
if {[llength $floor_rectangle] != 2} {
  set notch [list [dbu [expr {$width / 2}]] [dbu $half] [dbu $width] [dbu $height]]
  odb::dbBlockage_create $block {*}$notch
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      odb::dbObstruction_create $block $layer {*}$notch
    }
  }
}

# Macros by bank group
set macro_width 0.0
set macro_height 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $macro_master} { continue }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "macro [$inst getName] is under no g_bank"
  }
  dict lappend banks $bank $inst
  set macro_width [expr {double([$master getWidth]) / $unit}]
  set macro_height [expr {double([$master getHeight]) / $unit}]
}
if {[dict size $banks] != 8} {
  error "expected 8 banks of macros, found [dict size $banks]"
}

set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $unit}]
proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# Channel width of a group of four banks between left and right, and the x of
# each macro, west and east of each bank in turn
proc group_columns {left right} {
  global macro_bank_gap macro_width m site_width
  set channel [expr {($right - $left - 3 * $macro_bank_gap) / 4.0 - 2 * $macro_width}]
  set columns {}
  for {set i 0} {$i < 4} {incr i} {
    set x0 [expr {$left + $i * ($channel + 2 * $macro_width + $macro_bank_gap)}]
    set x1 [expr {$x0 + $macro_width + $channel}]
    lappend columns [pin_aligned [snap_down $x0 $m $site_width] MY] [pin_aligned [snap_down $x1 $m $site_width] R0]
  }
  return [list $channel $columns]
}

# The site at or west of x, of the next eight, that puts the macro's pin
# column nearest the offset from a track that macro_pin_track gives; x itself
# when that is unset. The pins lie along the west edge in R0 and along the
# east edge in MY.
proc pin_aligned {x orient} {
  global macro_pin_track macro_pin_offset macro_width site_width
  if {$macro_pin_track eq ""} { return $x }
  lassign $macro_pin_track layer_name target
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin - pitch
  set origin [um $origin]
  set pitch [um $pitch]
  set pin [expr {$orient eq "R0" ? $macro_pin_offset : $macro_width - $macro_pin_offset}]
  set best ""
  for {set k 0} {$k < 8} {incr k} {
    set candidate [expr {$x - $k * $site_width}]
    set centre [expr {$candidate + $pin - $origin}]
    set miss [expr {abs(abs($centre - round($centre / $pitch) * $pitch) - $target)}]
    if {$best eq "" || $miss < [lindex $best 1] - 1e-6} { set best [list $candidate $miss] }
  }
  return [lindex $best 0]
}

# Each bank's two macros face each other across a channel that holds its pipeline.
# The left one is mirrored (MY) so that its pins, on the west side in R0, face east.
# Group U hangs from the north edge of the upper leg, group L from the notch's south edge.
# In the rectangle, group U stands against the north edge and group L against
# the south edge, both east of a hub column as wide as its cells and the
# fabric domain's need at the die's density.
if {[llength $floor_rectangle] == 2} {
  set regions [rect_region_names]
  set areas [rect_region_areas [label_regions $regions 4]]
  set top_y [snap_down [expr {$height - $m - $macro_height - $macro_top_clearance}] 0.0 $macro_y_grid]
  set bottom_y [expr {ceil($m / $macro_y_grid - 1e-6) * $macro_y_grid}]
  set low 20.0
  set high [expr {$width / 2}]
  for {set step 0} {$step < 30} {incr step} {
    set hub_width [expr {($low + $high) / 2}]
    set left [snap_down [expr {$m + $hub_width + $region_gap + $macro_row_halo}] $m $site_width]
    set macro_boxes [dict create]
    foreach {first y} [list 0 $top_y 4 $bottom_y] {
      lassign [group_columns $left [expr {$width - $m}]] channel columns
      foreach {x0 x1} $columns bank [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] {
        foreach x [list $x0 $x1] {
          dict lappend macro_boxes $bank [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
        }
      }
    }
    lassign [rect_geometry $regions $areas $macro_boxes] - density hub_density
    if {$hub_density > $density} { set low $hub_width } else { set high $hub_width }
  }
  puts [format "floorplan: regions hold %.0f um2, hub column %.2f um wide at %.1f%%, east side at %.1f%%" \
    [tcl::mathop::+ {*}[dict values $areas]] $hub_width [expr {100 * $hub_density}] [expr {100 * $density}]]
  set group_u [list $left [expr {$width - $m}] $top_y]
  set group_l [list $left [expr {$width - $m}] $bottom_y]
} else {
  set group_u [list $m [expr {$width / 2 - $m}] [snap_down [expr {$height - $m - $macro_height}] 0.0 $macro_y_grid]]
  set group_l [list [expr {$width / 2}] [expr {$width - $m}] [snap_down [expr {$half - $m - $macro_height}] 0.0 $macro_y_grid]]
}
foreach {first group} [list 0 $group_u 4 $group_l] {
  lassign $group left right y
  lassign [group_columns $left $right] channel columns
  if {$channel < $macro_channel_min} {
    error [format "bank channel %.2f um is below %.2f um" $channel $macro_channel_min]
  }
  puts [format "floorplan: banks %d-%d, channel %.2f um, macros at y %.3f" $first [expr {$first + 3}] $channel $y]
  for {set i 0} {$i < 4} {incr i} {
    set bank [expr {$first + $i}]
    set pair [lsort [dict get $banks $bank]]
    if {[llength $pair] != 2} {
      error "bank $bank has [llength $pair] macros"
    }
    lassign [lrange $columns [expr {2 * $i}] [expr {2 * $i + 1}]] x0 x1
    foreach inst $pair x [list $x0 $x1] orient {MY R0} {
      $inst setOrient $orient
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus FIRM
      puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
    }
  }
}

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Pins
# A speed grade keeps release 1.0.1's pins exactly: FLOW_PIN_REFERENCE names
# that release's floorplan DEF, whose pin shapes are copied. The placer would
# otherwise place them again by the grade's own netlist.
set pin_reference [expr {[info exists ::env(FLOW_PIN_REFERENCE)] ? $::env(FLOW_PIN_REFERENCE) : ""}]
if {$pin_reference ne ""} {
  set stream [open $pin_reference r]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    error "floorplan: no PINS section in $pin_reference"
  }
  set tech [[ord::get_db] getTech]
  set copied 0
  foreach {- name layer_name x1 y1 x2 y2 status x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $pin_text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: $pin_reference has pin $name, which the netlist lacks" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus $status
    incr copied
  }
  set ports [llength [$block getBTerms]]
  if {$copied != $ports} { error "floorplan: $copied pins copied from $pin_reference for $ports ports" }
  puts "floorplan: $copied pins copied from $pin_reference"
} elseif {[info exists ::env(FLOW_PIN_ORDER)] && $::env(FLOW_PIN_ORDER) ne ""} {
  # Pins in the reference's order along each edge, evenly spread over the
  # edge's span: the west edge whole, the south edge along the hub's foot and
  # the east edge between the two macro rows
  set stream [open $::env(FLOW_PIN_ORDER) r]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    error "floorplan: no PINS section in $::env(FLOW_PIN_ORDER)"
  }
  set reference [dict create]
  foreach {- name x y} [regexp -all -inline -- {- (\S+) \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $pin_text] {
    dict set reference $name [list $x $y]
  }
  set macro_tops {}
  set macro_bottoms {}
  set group_left $width
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} { continue }
    set box [$inst getBBox]
    set group_left [expr {min($group_left, [um [$box xMin]])}]
    if {[um [$box yMin]] < $height / 2} { lappend macro_tops [um [$box yMax]] } else { lappend macro_bottoms [um [$box yMin]] }
  }
  set spans [dict create \
    left [list $m [expr {$height - $m}]] \
    bottom [list $m [expr {$group_left - $macro_row_halo - $region_gap}]] \
    right [list [expr {[tcl::mathfunc::max {*}$macro_tops] + $macro_row_halo}] [expr {[tcl::mathfunc::min {*}$macro_bottoms] - $macro_row_halo}]]]
  set placed 0
  dict for {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {![dict exists $reference $name]} { error "floorplan: $::env(FLOW_PIN_ORDER) has no pin $name" }
        lappend names [list $name {*}[dict get $reference $name]]
      }
    }
    set along [expr {$side eq "bottom" ? 1 : 2}]
    set names [lsort -integer -index $along $names]
    lassign [dict get $spans $side] first last
    set pitch [expr {($last - $first) / [llength $names]}]
    set layer [expr {$side eq "bottom" ? $pin_layer_vertical : $pin_layer_horizontal}]
    set size [expr {$side eq "bottom" ? {0.024 0.084} : {0.084 0.024}}]
    set k 0
    foreach entry $names {
      set offset [expr {$first + ($k + 0.5) * $pitch}]
      set location [dict get [dict create left [list 0 $offset] bottom [list $offset 0] right [list $width $offset]] $side]
      place_pin -pin_name [lindex $entry 0] -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr k
      incr placed
    }
    puts [format "floorplan: %d pins on the %s side from %.3f to %.3f um, pitch %.3f um on %s" \
      [llength $names] $side $first $last $pitch $layer]
  }
  set ports [llength [$block getBTerms]]
  if {$placed != $ports} { error "floorplan: $placed pins placed for $ports ports" }
} else {
  set pin_regions [dict create \
    left   "left:*" \
    bottom [format "bottom:%.3f-%.3f" 1.0 [expr {$width / 2 - 1.0}]] \
    right  [format "right:%.3f-%.3f" 1.0 [expr {$half - 1.0}]]]
  dict for {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region [dict get $pin_regions $side]
    puts "floorplan: [llength $names] pins on the $side side"
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude top:* -exclude [format "right:%.3f-%.3f" $half $height]
}

save_stage floorplan
