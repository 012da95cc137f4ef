# Layout picture and congestion map from the placed DEF

source [file join [file dirname [info script]] settings.tcl]
set build_dir [file normalize [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]]
set_thread_count $threads

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $build_dir/place/downy_vqm.def

save_image -resolution 0.25 $build_dir/layout.png
