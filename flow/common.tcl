# Shared set-up for every stage script

source [file join [file dirname [info script]] settings.tcl]

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set_thread_count $threads

proc read_platform {} {
  global platform_dir macro_master vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  read_libraries
}

proc read_libraries {} {
  global lib_dir vt_tags macro_master
  foreach vt $vt_tags {
    set corner_vt [dict get {R RVT L LVT SL SLVT} $vt]
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${corner_vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/$macro_master.lib
}

proc load_stage {stage} {
  global build_dir platform_dir
  read_db $build_dir/$stage/downy_vqm.odb
  read_libraries
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/downy_vqm.odb
  write_def $build_dir/$stage/downy_vqm.def
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Die and core of the L from the die height, as lists of vertices in microns
proc l_outline {height margin} {
  set width [expr {2.0 * $height}]
  set half [expr {$height / 2.0}]
  set die [list 0 0 $width 0 $width $half [expr {$width / 2.0}] $half [expr {$width / 2.0}] $height 0 $height]
  set core [list $margin $margin [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$half - $margin}] \
    [expr {$width / 2.0 - $margin}] [expr {$half - $margin}] \
    [expr {$width / 2.0 - $margin}] [expr {$height - $margin}] \
    $margin [expr {$height - $margin}]]
  return [list $die $core]
}

# One site of padding on each side of every cell with five or more signal pins
proc apply_padding {} {
  global padding_min_pins padding_sites
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { continue }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
      }
      if {$signal_pins >= $padding_min_pins} { lappend masters [$master getName] }
    }
  }
  set_placement_padding -masters $masters -left $padding_sites -right $padding_sites
  puts "padding: [llength $masters] masters with $padding_min_pins or more signal pins"

  global gate_padding_pattern gate_padding_sites
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $gate_padding_pattern [string map {\\ ""} [$inst getName]]]} { lappend gates $inst }
  }
  if {[llength $gates] > 0} {
    set_placement_padding -instances $gates -left $gate_padding_sites -right $gate_padding_sites
  }
  puts "padding: [llength $gates] clock gates with $gate_padding_sites sites"
}

# Regions by data flow
# Each bank takes the channel between its two macros and a band on the side away
# from the edge, which is below the macros in both groups. The profile copies
# and, in group L, the status merge sit in a band under the banks, the status
# merge at the east end beside the stat_ pins. The hub fills the west half of
# the lower leg above a band for the fabric domain along the south pins.
proc create_regions {} {
  if {[llength $::floor_rectangle] == 2} {
    create_rect_regions
    return
  }
  global core_margin region_gap macro_master macro_row_halo bank_beside_depth
  global fabric_band status_width region_net_pins region_rounds reply_merge_strip
  set block [ord::get_db_block]

  # Die and macros
  set die [$block getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set half [expr {$height / 2.0}]
  set m $core_margin
  set gap $region_gap

  set macro_boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} { continue }
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set box [$inst getBBox]
    dict lappend macro_boxes $bank [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  set regions [dict create]
  dict for {bank boxes} $macro_boxes {
    lassign [lsort -real -index 0 $boxes] west east
    lassign $west west_left macro_bottom west_right macro_top
    lassign $east east_left - east_right
    set band [list [expr {$west_left + $gap}] [expr {$macro_bottom - $bank_beside_depth}] [expr {$east_right - $gap}] [expr {$macro_bottom - $gap}]]
    # The upper group's merge cells of several banks take a strip along the
    # foot of the last bank's band, so that the merge runs under the macros
    # rather than over them on M6.
    if {$reply_merge_strip > 0 && $bank > 0 && $bank < [dict size $macro_boxes] / 2} {
      lassign $band x0 y0 x1 y1
      dict set regions merge_$bank [list {} [list [list $x0 $y0 $x1 [expr {$y0 + $reply_merge_strip}]]]]
      set band [list $x0 [expr {$y0 + $reply_merge_strip + $gap}] $x1 $y1]
    }
    dict set regions bank_$bank [list "g_bank\[$bank\]." [list \
      [list [expr {$west_right + $macro_row_halo}] $macro_bottom [expr {$east_left - $macro_row_halo}] $macro_top] \
      $band]]
    dict set band_top [expr {$bank < 4 ? "upper" : "lower"}] [expr {$macro_bottom - $bank_beside_depth - $gap}]
  }

  dict set regions profiles_u [list u_profiles_u. [list \
    [list [expr {$m + $gap}] [expr {$half + $gap}] [expr {$width / 2 - $gap}] [dict get $band_top upper]]]]
  set status_left [expr {$width - $m - $status_width}]
  dict set regions status [list u_status. [list \
    [list $status_left $m [expr {$width - $m}] [dict get $band_top lower]]]]
  dict set regions profiles_l [list u_profiles_l. [list \
    [list [expr {$width / 2 + $gap}] $m [expr {$status_left - $gap}] [dict get $band_top lower]]]]
  dict set regions hub [list {u_request. u_crossbar. u_config.} [list \
    [list $m [expr {$m + $fabric_band + $gap}] [expr {$width / 2 - $gap}] [expr {$half - $gap}]]]]
  dict set regions fabric [list {u_fabric. u_grant_fifo. u_req_fifo.} [list \
    [list [expr {$m + $gap}] $m [expr {$width / 2 - $gap}] [expr {$m + $fabric_band}]]]]

  make_regions $regions [label_regions $regions [expr {[dict size $macro_boxes] / 2}]]
}

# Regions of the rectangle
# The hub takes the west column above a band for the fabric domain along the
# south pins. Group U's macros stand against the north edge and group L's
# against the south edge, each bank with its channel and a band towards the
# middle of the die. The profile copies share the middle, and the status
# merge takes its east end beside the stat_ pins. Every size comes from the
# cells that the region takes, at one density over the die.
proc rect_region_names {} {
  global reply_merge_strip
  set regions [dict create]
  for {set bank 0} {$bank < 8} {incr bank} {
    if {$reply_merge_strip > 0 && $bank > 0 && $bank < 4} {
      dict set regions merge_$bank [list {} {}]
    }
    dict set regions bank_$bank [list "g_bank\[$bank\]." {}]
  }
  dict set regions profiles_u [list u_profiles_u. {}]
  dict set regions status [list u_status. {}]
  dict set regions profiles_l [list u_profiles_l. {}]
  dict set regions hub [list {u_request. u_crossbar. u_config.} {}]
  dict set regions fabric [list {u_fabric. u_grant_fifo. u_req_fifo.} {}]
  return $regions
}

# Area of a cell with its scan twin in place of a plain flop
proc twin_area {inst} {
  global scan_twins vt_tags
  set master [$inst getMaster]
  foreach {flop twin} $scan_twins {
    foreach vt $vt_tags {
      if {[$master getName] eq "${flop}_ASAP7_75t_$vt"} {
        set master [[ord::get_db] findMaster ${twin}_ASAP7_75t_$vt]
      }
    }
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Cell area by region, with the merge strips counted in their banks
proc rect_region_areas {label} {
  set block [ord::get_db_block]
  set areas [dict create]
  foreach name {hub fabric profiles_u profiles_l status bank_0 bank_1 bank_2 bank_3 bank_4 bank_5 bank_6 bank_7} {
    dict set areas $name 0.0
  }
  dict for {id region_name} $label {
    regsub {^merge_} $region_name bank_ region_name
    dict set areas $region_name [expr {[dict get $areas $region_name] + [twin_area [odb::dbInst_getInst $block $id]]}]
  }
  return $areas
}

# Boxes of the rectangle's regions for macro boxes by bank. The hub column
# takes its cells at its own density. The east side's density is found so
# that the banks, the profile copies and the status merge fill it, each at
# that density times its weight in region_weight. Returns the regions, the
# east side's density and the hub's.
proc rect_geometry {regions areas macro_boxes} {
  global core_margin region_gap macro_row_halo floor_rectangle region_weight
  lassign $floor_rectangle width height
  set m $core_margin
  set gap $region_gap

  # Hub column and fabric band
  set group_left [tcl::mathfunc::min {*}[lmap box [concat {*}[dict values $macro_boxes]] {lindex $box 0}]]
  set hub_right [expr {$group_left - $macro_row_halo - $gap}]
  set hub_width [expr {$hub_right - $m}]
  set hub_density [expr {([dict get $areas hub] + [dict get $areas fabric]) / ($hub_width * ($height - 2 * $m - $gap))}]
  set fabric_top [expr {$m + [dict get $areas fabric] / ($hub_density * $hub_width)}]
  dict set regions fabric [list [lindex [dict get $regions fabric] 0] [list [list $m $m $hub_right $fabric_top]]]
  dict set regions hub [list [lindex [dict get $regions hub] 0] [list [list $m [expr {$fabric_top + $gap}] $hub_right [expr {$height - $m}]]]]

  set low 0.05
  set high 0.95
  for {set step 0} {$step < 40} {incr step} {
    set density [expr {($low + $high) / 2}]

    # Banks: the channel between the pair and a band towards the middle
    set middle_bottom $m
    set middle_top [expr {$height - $m}]
    dict for {bank boxes} $macro_boxes {
      lassign [lsort -real -index 0 $boxes] west east
      lassign $west west_left macro_bottom west_right macro_top
      lassign $east east_left - east_right
      set channel [list [expr {$west_right + $macro_row_halo}] $macro_bottom [expr {$east_left - $macro_row_halo}] $macro_top]
      set channel_area [expr {([lindex $channel 2] - [lindex $channel 0]) * ($macro_top - $macro_bottom)}]
      set x0 [expr {$west_left + $gap}]
      set x1 [expr {$east_right - $gap}]
      set bank_density [expr {$density * [dict get $region_weight bank]}]
      set depth [expr {max(2 * $gap, ([dict get $areas bank_$bank] / $bank_density - $channel_area) / ($x1 - $x0))}]
      if {$bank < 4} {
        set band [list $x0 [expr {$macro_bottom - $gap - $depth}] $x1 [expr {$macro_bottom - $gap}]]
        set middle_top [expr {min($middle_top, [lindex $band 1] - $gap)}]
      } else {
        set band [list $x0 [expr {$macro_top + $gap}] $x1 [expr {$macro_top + $gap + $depth}]]
        set middle_bottom [expr {max($middle_bottom, [lindex $band 3] + $gap)}]
      }
      # The upper group's merge cells of several banks take a strip along
      # the foot of the last bank's band, as in the L.
      if {[dict exists $regions merge_$bank]} {
        global reply_merge_strip
        lassign $band x0 y0 x1 y1
        dict set regions merge_$bank [list {} [list [list $x0 $y0 $x1 [expr {$y0 + $reply_merge_strip}]]]]
        set band [list $x0 [expr {$y0 + $reply_merge_strip + $gap}] $x1 $y1]
      }
      dict set regions bank_$bank [list "g_bank\[$bank\]." [list $channel $band]]
    }

    # Middle: the status merge at the east end, the profile copies west of
    # it, group U's copy above group L's
    set middle_height [expr {$middle_top - $middle_bottom}]
    if {$middle_height <= 2 * $gap} {
      set low $density
      continue
    }
    set status_left [expr {$width - $m - [dict get $areas status] / ($density * [dict get $region_weight status] * $middle_height)}]
    set profiles_left [expr {$group_left + $gap}]
    set profiles_right [expr {$status_left - $gap}]
    set profiles [expr {[dict get $areas profiles_u] + [dict get $areas profiles_l]}]
    if {$profiles_right <= $profiles_left
        || $profiles / (($profiles_right - $profiles_left) * ($middle_height - $gap)) > $density * [dict get $region_weight profiles]} {
      set low $density
    } else {
      set high $density
    }
  }
  dict set regions status [list u_status. [list [list $status_left $middle_bottom [expr {$width - $m}] $middle_top]]]
  set split [expr {$middle_top - [dict get $areas profiles_u] / $profiles * $middle_height}]
  dict set regions profiles_u [list u_profiles_u. [list [list $profiles_left [expr {$split + $gap / 2}] $profiles_right $middle_top]]]
  dict set regions profiles_l [list u_profiles_l. [list [list $profiles_left $middle_bottom $profiles_right [expr {$split - $gap / 2}]]]]
  return [list $regions $density $hub_density]
}

proc create_rect_regions {} {
  global macro_master
  set block [ord::get_db_block]
  set macro_boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} { continue }
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set box [$inst getBBox]
    dict lappend macro_boxes $bank [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  set label [label_regions [rect_region_names] 4]
  set areas [rect_region_areas $label]
  lassign [rect_geometry [rect_region_names] $areas $macro_boxes] regions density hub_density
  puts [format "regions: %.0f um2 of cells, east side at %.1f%%, hub column at %.1f%%" \
    [tcl::mathop::+ {*}[dict values $areas]] [expr {100 * $density}] [expr {100 * $hub_density}]]

  # Region table: cell area over box area, a bank with its merge strip
  set box_areas [dict create]
  dict for {region_name spec} $regions {
    regsub {^merge_} $region_name bank_ name
    foreach box [lindex $spec 1] {
      lassign $box x0 y0 x1 y1
      dict set box_areas $name [expr {[expr {[dict exists $box_areas $name] ? [dict get $box_areas $name] : 0.0}] + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  dict for {name box_area} $box_areas {
    puts [format "regions: table %-10s box %7.0f um2, cells %6.0f um2, density %.1f%%" $name $box_area \
      [dict get $areas $name] [expr {100 * [dict get $areas $name] / $box_area}]]
  }
  dict for {region_name spec} $regions {
    foreach box [lindex $spec 1] {
      puts [format "regions: box %-10s %7.2f %7.2f %7.2f %7.2f" $region_name {*}$box]
    }
  }
  make_regions $regions $label

  # Padding in the middle regions
  global region_padding
  foreach {region_name sites} $region_padding {
    set group [$block findGroup $region_name]
    set_placement_padding -instances [$group getInsts] -left $sites -right $sites
    puts "regions: $region_name cells padded by $sites sites"
  }
}

# Region of every cell, by name and then by its neighbours
# Registers and clock gates keep their module path, so they join by name. The
# placer keeps every other cell out of a region, so the logic joins too: each
# round, a cell takes the region that most of its neighbours on small nets have.
proc label_regions {regions group_banks} {
  global region_net_pins region_rounds
  set block [ord::get_db_block]
  set label [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set name [string map {\\ ""} [$inst getName]]
    dict for {region_name spec} $regions {
      foreach prefix [lindex $spec 0] {
        if {[string first $prefix $name] == 0} {
          dict set label [$inst getId] $region_name
          break
        }
      }
      if {[dict exists $label [$inst getId]]} { break }
    }
  }

  # Logic that fans a narrow bus out joins its sinks, and logic that merges a
  # wide one joins its sources, so that the narrow side crosses the cut (trial
  # T2). The bitmap writes of the request manager are decoded in the hub.
  foreach id [exclusive_cone {^u_request\.g_bank\[\d+\]\.g_word\[}] {
    if {![dict exists $label $id]} { dict set label $id hub }
  }
  # A merge cell of one bank stays with its bank. One of several banks of the
  # upper group joins the last of them, nearest the cut, so that the group's
  # merged reply crosses once. Any other merge cell joins the status merge.
  set reply_cone [exclusive_cone {^u_status\.reply_data_q\[}]
  foreach id $reply_cone {
    set banks [source_banks $id]
    if {[dict exists $label $id] || "other" in $banks || [llength $banks] == 0} { continue }
    set last [tcl::mathfunc::max {*}$banks]
    if {[llength $banks] == 1} {
      dict set label $id bank_$banks
    } elseif {$last < $group_banks} {
      dict set label $id [expr {[dict exists $regions merge_$last] ? "merge_$last" : "bank_$last"}]
    } else {
      dict set label $id status
    }
  }
  puts "regions: [llength $reply_cone] cells merge the bank replies"

  array set neighbours {}
  array set inst_of {}
  foreach inst [$block getInsts] {
    set inst_of([$inst getId]) $inst
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] > $region_net_pins} { continue }
    set ids [lsort -unique [lmap iterm $iterms {[$iterm getInst] getId}]]
    foreach id $ids {
      lappend neighbours($id) {*}$ids
    }
  }
  set movable {}
  foreach id [array names neighbours] {
    set inst $inst_of($id)
    if {![dict exists $label $id] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
      lappend movable $id
    }
  }
  for {set round 0} {$round < $region_rounds} {incr round} {
    set found [dict create]
    foreach id $movable {
      if {[dict exists $label $id]} { continue }
      set votes [dict create]
      foreach other $neighbours($id) {
        if {[dict exists $label $other]} { dict incr votes [dict get $label $other] }
      }
      if {[dict size $votes] == 0} { continue }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set found $id $best
    }
    if {[dict size $found] == 0} { break }
    set label [dict merge $label $found]
  }

  return $label
}

# Regions and their groups from the boxes and the labels
proc make_regions {regions label} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set inst_of([$inst getId]) $inst
  }
  set members [dict create]
  dict for {id region_name} $label {
    dict lappend members $region_name $inst_of($id)
  }

  dict for {region_name spec} $regions {
    if {![dict exists $members $region_name] && [string match merge_* $region_name]} { continue }
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    set area 0.0
    foreach box [lindex $spec 1] {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $region_name]
    set cell_area 0.0
    foreach inst [dict get $members $region_name] {
      $group addInst $inst
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts [format "regions: %s, %d cells of %.0f um2 in %.0f um2" \
      $region_name [llength [dict get $members $region_name]] $cell_area $area]
  }
}

# Combinational cells whose every load lies, through other such cells, on the
# data and enable pins of the registers and clock gates whose names match pattern
proc exclusive_cone {pattern} {
  set block [ord::get_db_block]
  set cone [dict create]
  set targets [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      dict set targets [$inst getId] 1
    }
  }
  if {[dict size $targets] == 0} {
    error "regions: no register matches $pattern"
  }
  set frontier [dict keys $targets]
  while {[llength $frontier] > 0} {
    set next {}
    foreach id $frontier {
      set inst [odb::dbInst_getInst $block $id]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} { continue }
          set cell [$driver getInst]
          set cell_id [$cell getId]
          if {[dict exists $cone $cell_id] || [dict exists $targets $cell_id]} { continue }
          set master [$cell getMaster]
          if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} { continue }
          set inside 1
          foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
            foreach load [[$output getNet] getITerms] {
              if {![$load isInputSignal]} { continue }
              set load_id [[$load getInst] getId]
              if {![dict exists $cone $load_id] && ![dict exists $targets $load_id]} { set inside 0 }
            }
            if {[llength [[$output getNet] getBTerms]] > 0} { set inside 0 }
          }
          if {$inside} {
            dict set cone $cell_id 1
            lappend next $cell_id
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $cone]
}

# Banks of the registers behind a combinational cell, with "other" for any
# source outside the banks
proc source_banks {id} {
  global source_bank_memo
  if {[info exists source_bank_memo($id)]} { return $source_bank_memo($id) }
  set block [ord::get_db_block]
  set inst [odb::dbInst_getInst $block $id]
  set banks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[llength [$net getBTerms]] > 0} { lappend banks other }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
        if {[regexp {^g_bank\\?\[(\d+)\\?\]} [$cell getName] -> bank]} {
          lappend banks $bank
        } else {
          lappend banks other
        }
      } else {
        lappend banks {*}[source_banks [$cell getId]]
      }
    }
  }
  set source_bank_memo($id) [lsort -unique $banks]
  return $source_bank_memo($id)
}

proc remove_regions {} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
