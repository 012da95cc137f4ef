# Metal-only change: the routed result as the flow's ECO stage database
#
# The finish stage then runs as for every layout; its fill finds no gap,
# since every cell keeps its place.

source flow/common.tcl

set work_dir $::env(ECO_DIR)
read_platform
read_def $work_dir/spliced.def
check_wiring
drt::check_drc -output_file $work_dir/drc.rpt
save_stage eco
