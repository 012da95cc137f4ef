# Fill, final database and DEF, netlist, and timing on extracted parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners $build_dir/eco/downy_vqm.odb
set final_dir $build_dir/final
file mkdir $final_dir

# Fill
# Every gap in the rows takes filler, the padding sites beside the large cells too.
# The filler of each threshold voltage fills beside cells of that flavour.
filler_placement [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# Final database and DEF
# They are written before extraction, which drops the router's patches.
save_stage final

# Extracted parasitics, one set of rules for every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/downy_vqm.spef
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $final_dir/downy_vqm.spef
}

report_stage_timing $final_dir/timing.rpt "final, extracted"
report_clock_tree $final_dir/clock.rpt
report_cell_mix $final_dir/cells.rpt
report_trunk_layers $final_dir/trunk.rpt
report_reserved_tracks $final_dir/reserved_tracks.rpt

# Netlist
# Filler and taps have no Liberty view, so write_verilog -remove_cells cannot
# name them. They leave this session's copy of the database last, after every
# report, and the database is not written again.
remove_physical_cells
write_verilog $final_dir/downy_vqm.v
