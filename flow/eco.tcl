# Timing ECO on the final database: repair, legalize the changed cells, reroute
# their nets and fill again

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners $build_dir/final/downy_vqm.odb
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir
set_route_layers
apply_route_hook

# Parasitics
# FLOW_ECO_SPEF names a folder with downy_vqm_CORNER.spef for each corner, such
# as a sign-off run's extraction; else the final stage's SPEF serves every corner.
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  if {[info exists ::env(FLOW_ECO_SPEF)] && $::env(FLOW_ECO_SPEF) ne ""} {
    read_spef -corner $corner $::env(FLOW_ECO_SPEF)/downy_vqm_$corner.spef
  } else {
    read_spef -corner $corner $build_dir/final/downy_vqm.spef
  }
}
report_stage_timing $eco_dir/timing_before.rpt "ECO, before"

# Repair
remove_fillers
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set_dont_use $repair_dont_use
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

# Only new and resized cells move
# Cells that kept their master and place are locked while the new ones are
# legalized, so the wiring around them stays sound.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
apply_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] &&
      [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells added, [dict size $touched] nets to route again"
global_connect
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco: $antenna_count antenna violations"

# Fill and save
filler_placement [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
save_stage eco
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $eco_dir/downy_vqm.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/downy_vqm.spef
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $eco_dir/downy_vqm.spef
}
report_stage_timing $eco_dir/timing.rpt "ECO, extracted"
report_clock_tree $eco_dir/clock.rpt
report_cell_mix $eco_dir/cells.rpt
