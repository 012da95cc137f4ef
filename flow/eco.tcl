# ECO on the routed database: clock trunk wires below M6, then timing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
set route_dir $build_dir/route
set eco_dir $build_dir/eco

# The stage log (eco.log) is being written into this folder while the script
# runs, so everything but the log is deleted rather than the folder itself.
file mkdir $eco_dir
foreach path [glob -nocomplain -directory $eco_dir *] {
  if {[file tail $path] ne "eco.log"} {
    file delete -force $path
  }
}

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set report [open $eco_dir/eco.rpt w]

proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
  flush $report
}

# Off-layer trunk shapes, by the DFM check's own rule on a DEF
# Returns a dict from net name to its list of places.
proc trunk_places {def tag} {
  global python eco_dir
  set list_file $eco_dir/trunk_places_$tag.txt
  if {[catch {exec $python scripts/check_dfm.py --def $def --settings flow/settings.tcl \
      --trunk-places $list_file > $eco_dir/trunk_places_$tag.log 2>@1}]} {
    error "eco: the trunk layer check could not read $def, see $eco_dir/trunk_places_$tag.log"
  }
  set places [dict create]
  set source [open $list_file r]
  while {[gets $source line] >= 0} {
    lassign [split $line "\t"] net x y text
    dict lappend places $net [list $x $y $text]
  }
  close $source
  return $places
}

# Timing on extracted parasitics at SS and FF
# Returns the misses as a dict: setup and hold slack in ps, slew and
# capacitance violation counts.
proc extracted_timing {tag title} {
  global platform_dir eco_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/downy_vqm_$tag.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/downy_vqm_$tag.spef
  }
  report_stage_timing $eco_dir/timing_$tag.rpt $title
  set setup [lindex [corner_slack ss max] 0]
  set hold [expr {min([lindex [corner_slack ss min] 0], [lindex [corner_slack ff min] 0])}]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  note [format "%s: setup %.1f ps at SS, hold %.1f ps at SS and FF, %d slew and %d capacitance violations" \
    $title $setup $hold $slew $capacitance]
  return [dict create setup $setup hold $hold slew $slew capacitance $capacitance]
}

# Length and shape count of every net's wiring, to tell which nets the router touched
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $signatures
}

proc timing_met {timing} {
  global eco_setup_margin eco_hold_margin
  expr {[dict get $timing setup] >= $eco_setup_margin && [dict get $timing hold] >= $eco_hold_margin &&
        [dict get $timing slew] == 0 && [dict get $timing capacitance] == 0}
}

# Routed database
load_corners $route_dir/downy_vqm.odb
set_route_layers
apply_route_hook
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routed_wires [wire_signatures]
set rerouted {}
set touched {}
set timing [extracted_timing routed "routed database"]

# Trunk wires below M6
# Between M1 pins and the M6/M7 trunk, the router may run a stretch on M2 to
# M5 anywhere inside the pin's gcell, since the guides there hold every
# layer. Each such net is routed again with its guides below M6 cut down to
# the pins' own cells, so the router has to make the run on M6 and M7.
set reach [dbu 0.27]
set places [trunk_places $route_dir/downy_vqm.def routed]
note "trunk shapes below M6 away from pins: [llength [concat {*}[dict values $places]]] on [dict size $places] nets"
dict for {name list} $places {
  foreach place $list { note "  [lindex $place 2]" }
}

set round 0
while {[dict size $places] > 0} {
  incr round
  if {$round > 3} {
    note "trunk shapes below M6 remain after three rounds"
    close $report
    exit 1
  }
  foreach name [dict keys $places] {
    set net [$block findNet $name]
    set pin_boxes {}
    set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    }
    foreach box $boxes {
      lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set kept 0
    set cut 0
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] >= 6} { incr kept; continue }
      set box [$guide getBox]
      foreach pin_box $pin_boxes {
        lassign $pin_box x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set trimmed [odb::Rect [expr {max([$box xMin], $x0)}] [expr {max([$box yMin], $y0)}] \
            [expr {min([$box xMax], $x1)}] [expr {min([$box yMax], $y1)}]]
          set guide_copy [odb::dbGuide_create $net $layer [$guide getViaLayer] $trimmed [$guide isCongested]]
          $guide_copy setIsConnectedToTerm [$guide isConnectedToTerm]
        }
      }
      odb::dbGuide_destroy $guide
      incr cut
    }
    # A net that leaves M6 and M7 again loses its double spacing, which left
    # the router no M7 jog across a reserved M6 track (run S5, trial E1).
    set rule [$net getNonDefaultRule]
    if {$round > 1 && $rule ne "NULL"} {
      $net setNonDefaultRule NULL
      note "round $round: $name loses its rule [$rule getName]"
    }
    odb::dbWire_destroy [$net getWire]
    note "round $round: $name routed again, $cut guides below M6 cut to its pins, $kept kept"
    if {$name ni $rerouted} { lappend rerouted $name }
  }

  # The last round blocks M2 to M5 for a moment around each place that the
  # router kept, such as a via stack just outside a pin's reach, so that it
  # has to come down elsewhere.
  set blockages {}
  if {$round == 3} {
    set margin [dbu 0.1]
    dict for {name list} $places {
      foreach place $list {
        set x [dbu [lindex $place 0]]
        set y [dbu [lindex $place 1]]
        foreach level {2 3 4 5} {
          lappend blockages [odb::dbObstruction_create $block [$tech findRoutingLayer $level] \
            [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
        }
      }
    }
    note "round $round: [llength $blockages] blockages on M2 to M5 around the places left"
  }
  detailed_route -output_drc $eco_dir/drc_round$round.rpt -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  write_def $eco_dir/downy_vqm_round$round.def
  set places [trunk_places $eco_dir/downy_vqm_round$round.def round$round]
  note "round $round: trunk shapes below M6 away from pins: [dict size $places] nets"
}

# Timing after detailed routing
if {[llength $rerouted] > 0} {
  set timing [extracted_timing trunks "after the trunk rounds"]
}
if {![timing_met $timing]} {
  note "timing repair on extracted parasitics"
  set_dont_use $repair_dont_use
  # The database keeps DEF's FIXED as LOCKED, so only the cells locked here
  # are set free again.
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  apply_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend touched $inst
    }
  }
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_connect
  note "timing repair: [llength $touched] cells new, resized or moved, [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/drc_timing.rpt -verbose 1
  set timing [extracted_timing repaired "after repair"]
  write_def $eco_dir/downy_vqm_repaired.def
  set places [trunk_places $eco_dir/downy_vqm_repaired.def repaired]
  if {[dict size $places] > 0} {
    note "timing repair left trunk shapes below M6 on [dict size $places] nets"
    close $report
    exit 1
  }
}

# Result
if {[llength $rerouted] == 0 && [llength $touched] == 0} {
  note "no trunk shape below M6 and no timing miss: the routed database is kept unchanged"
  close $report
  # A copy keeps its source's date, which make would take for a stale stage.
  foreach file {downy_vqm.odb downy_vqm.def} {
    file copy -force $route_dir/$file $eco_dir/$file
    file mtime $eco_dir/$file [clock seconds]
  }
  exit 0
}

set drc_file [open [lindex [lsort [glob $eco_dir/drc_*.rpt]] end]]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
note "router violations after the ECO: $violations"
if {![timing_met $timing] || $violations > 0} {
  note "the ECO leaves misses"
  close $report
  exit 1
}
report_trunk_layers $eco_dir/trunk.rpt
report_reserved_tracks $eco_dir/reserved_tracks.rpt
set wires_changed 0
dict for {name signature} $routed_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [list [[$net getWire] getLength] [[$net getWire] count]] ne $signature} {
    incr wires_changed
  }
}
note "changed: [llength $rerouted] trunk nets routed again, [llength $touched] cells added or changed, wiring of $wires_changed nets changed by the router"
close $report
save_stage eco
