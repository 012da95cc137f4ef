# Spare cell clusters of release 1.3.1, sourced by the scan stage while the regions stand

# Grid points of every listed region, in um, in the order of spare_grid
proc spare_points {} {
  global spare_grid
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      dict lappend boxes [$region getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set points {}
  foreach {region_name grid} $spare_grid {
    if {![dict exists $boxes $region_name]} {
      error "spares: no region $region_name"
    }
    lassign $grid columns rows
    foreach box [dict get $boxes $region_name] {
      lassign $box x0 y0 x1 y1
      for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
          lappend points [list $region_name \
            [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
            [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
        }
      }
    }
  }
  return $points
}

# Cells of each cluster row, as {function master tie padded}. A cluster has
# one row for each tie cell, which starts it, and the instances of each
# function take the rows in turn. Cells with padding go in the middle, so
# that both ends of a row are cells that need none and any neighbour may
# abut them.
proc spare_rows {} {
  global spare_mix spare_ties spare_vt padding_min_pins
  set db [ord::get_db]
  set row_count [dict size $spare_ties]
  set rows {}
  for {set k 0} {$k < $row_count} {incr k} {
    set tie [lindex [dict keys $spare_ties] $k]
    set cells [list [list $tie [dict get $spare_ties $tie] ""]]
    foreach {function master number tie} $spare_mix {
      for {set n $k} {$n < $number} {incr n $row_count} {
        lappend cells [list ${function}_[expr {$n + 1}] $master $tie]
      }
    }
    set plain {}
    set padded {}
    foreach cell $cells {
      set signal_pins 0
      set master [$db findMaster [lindex $cell 1]_ASAP7_75t_$spare_vt]
      if {$master eq "NULL"} { error "spares: no master [lindex $cell 1]_ASAP7_75t_$spare_vt" }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
      }
      if {$signal_pins >= $padding_min_pins} { lappend padded [concat $cell 1] } else { lappend plain [concat $cell 0] }
    }
    set half [expr {[llength $plain] / 2}]
    lappend rows [concat [lrange $plain 0 [expr {$half - 1}]] $padded [lrange $plain $half end]]
  }
  return $rows
}

proc insert_spares {} {
  global spare_vt
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site_width [[lindex [$block getRows] 0] getSite]
  set site_width [$site_width getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Rows and what is already fixed in them
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken [dict create]
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} { lappend fixed_boxes [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    lappend fixed_boxes [$blockage getBBox]
  }
  foreach box $fixed_boxes {
    dict for {y row_list} $segments {
      if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set cluster_rows [spare_rows]
  # One free site between two cells, and the padding of each padded one
  set widths {}
  foreach cells $cluster_rows {
    set width 0
    set previous ""
    foreach cell $cells {
      set master [$db findMaster [lindex $cell 1]_ASAP7_75t_$spare_vt]
      if {$previous ne ""} { incr width [spare_gap $previous $cell $site_width] }
      incr width [$master getWidth]
      set previous $cell
    }
    lappend widths $width
  }
  set row_ys [lsort -integer [dict keys $segments]]
  set clock_net [[$block findBTerm core_clk] getNet]

  set cluster 0
  set cell_count 0
  set flop_count 0
  foreach point [spare_points] {
    lassign $point region_name x_um y_um
    set x [dbu $x_um]
    set y [dbu $y_um]

    # Rows nearest the point first, then sideways a site at a time, up to 5 um.
    # One site stays free on each side of every cell.
    set ranked {}
    foreach row_y $row_ys {
      lappend ranked [list [expr {abs($row_y + [llength $cluster_rows] * $row_height / 2 - $y)}] $row_y]
    }
    set found ""
    foreach candidate [lsort -integer -index 0 $ranked] {
      set base [lindex $candidate 1]
      if {abs($base - $y) > [dbu 5.0]} { break }
      for {set step 0} {$step < [dbu 5.0] / $site_width && $found eq ""} {incr step} {
        foreach shift [list $step [expr {-$step}]] {
          set spans [spare_fit $segments $taken $base $row_height $x $shift $site_width $widths]
          if {$spans ne ""} {
            set found $spans
            break
          }
        }
      }
      if {$found ne ""} { break }
    }
    if {$found eq ""} {
      error "spares: no room for cluster $cluster of $region_name near ([format %.2f $x_um], [format %.2f $y_um]) um"
    }

    # Tie nets, then the cells
    set nets [dict create]
    foreach cells $cluster_rows {
      foreach cell $cells {
        lassign $cell function master tie
        if {$tie eq ""} {
          set net [odb::dbNet_create $block "spare_${cluster}_${function}_net"]
          dict set nets $function $net
        }
      }
    }
    foreach cells $cluster_rows span $found {
      lassign $span row_y left orient
      set previous ""
      foreach cell $cells {
        lassign $cell function master_name tie
        set master [$db findMaster ${master_name}_ASAP7_75t_$spare_vt]
        if {$previous ne ""} { incr left [spare_gap $previous $cell $site_width] }
        set previous $cell
        set inst [odb::dbInst_create $block $master "spare_${cluster}_$function"]
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $left [expr {$left + [$master getWidth]}]]
        set left [expr {$left + [$master getWidth]}]
        incr cell_count
        if {$tie eq ""} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect [dict get $nets $function] }
          }
          $inst setDoNotTouch 1
        } elseif {[$master isSequential]} {
          [$inst findITerm D] connect [dict get $nets $tie]
          [$inst findITerm CLK] connect $clock_net
          incr flop_count
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [dict get $nets $tie] }
          }
          $inst setDoNotTouch 1
        }
      }
    }
    # Only now, since a dont_touch net takes no new pin
    dict for {function net} $nets {
      $net setDoNotTouch 1
    }
    puts [format "spares: cluster %d in %s at (%.2f, %.2f) um" $cluster $region_name \
      [um [lindex $found 0 1]] [um [lindex $found 0 0]]]
    incr cluster
  }
  global_connect
  puts "spares: $cluster clusters, $cell_count cells, $flop_count of them flops"
  return $flop_count
}

# Left edges of the cluster's rows, centred on x plus shift sites, as
# {row_y left orient} each, or "" where a row runs off its segment or into a
# fixed cell, a blockage or another cluster
proc spare_fit {segments taken base row_height x shift site_width widths} {
  set spans {}
  set row_y $base
  foreach width $widths {
    if {![dict exists $segments $row_y]} { return "" }
    set left [expr {$x - $width / 2 + $shift * $site_width}]
    set segment ""
    foreach candidate [dict get $segments $row_y] {
      lassign $candidate x0 x1 orient
      if {$left >= $x0 && $left + $width <= $x1} { set segment $candidate }
    }
    if {$segment eq ""} { return "" }
    lassign $segment x0 x1 orient
    set left [expr {$x0 + (($left - $x0) / $site_width) * $site_width}]
    if {$left + $width > $x1} { return "" }
    if {[dict exists $taken $row_y]} {
      foreach interval [dict get $taken $row_y] {
        lassign $interval t0 t1
        if {$left - $site_width < $t1 && $left + $width + $site_width > $t0} { return "" }
      }
    }
    lappend spans [list $row_y $left $orient]
    incr row_y $row_height
  }
  return $spans
}

proc spare_gap {left_cell right_cell site_width} {
  return [expr {max(1, [lindex $left_cell 3] + [lindex $right_cell 3]) * $site_width}]
}
