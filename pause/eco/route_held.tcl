# Scratch session: route the changed nets on M2 to M5 around held wiring
#
# Every other net comes in as special wiring (scripts/def_hold.py), so the
# router takes it as fixed metal and routes only the regular nets left.

source flow/common.tcl

set work_dir $::env(HOLD_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $work_dir/held.def

# Only the changed nets are regular nets
set block [ord::get_db_block]
set regular [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : [$net getName]}}]
puts "route_held: [llength $regular] regular nets to route"

set_routing_layers -signal M2-M5
global_route -guide_file $work_dir/held.guide -verbose
detailed_route -output_drc $work_dir/held_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
write_def $work_dir/routed.def
