# Synthesis of downy_vqm at the slow corner, with settings from tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units (ps, fF), so the macro's view, in ns and pF, comes last.
read_liberty $::env(SYNTH_LIBS)

# Cells barred from the netlist
# DFFHQx4 and the asynchronous, negative-edge and latch cells have no scan twin,
# so every register must land on DFFHQN for the swap to SDFH. Scan flops and
# clock gates come only from the flow and the RTL. The x1p and xp sizes are
# barred as in the platform.
# SYNTH_DONT_USE adds cells to bar for one build (the 1,100 MHz grade bars the
# full and half adders, whose carry chains were its slowest placed paths).
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
if {[info exists ::env(SYNTH_DONT_USE)]} {
  lappend dont_use {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# Register names and polarity
# Equivalence and sign-off's RTL check pair registers by name, so none is
# dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Design
set params {}
foreach word $::env(SYNTH_PARAMS) {
  lappend params -parameter $word
}
read_rtl -top $top {*}$params {*}$::env(SYNTH_FILES)
link_design

# Instantiated clock gates stay, also any whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Wire margin
# The estimate met the clock with nothing to spare and placement then missed it
# on wires across the L, so the build aims at 90% of the period, unless
# SYNTH_AIM gives another share.
set aim [expr {[info exists ::env(SYNTH_AIM)] ? $::env(SYNTH_AIM) : 0.9}]
set_layout_estimate -figures [list aim $aim]

# Build
synthesize -effort high -stages $out/stages

# Reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_checks -path_count 10 -format end > $out/reports/endpoints.txt
report_checks -path_count 10 > $out/reports/paths.txt
report_wns > $out/reports/wns.txt
report_tns > $out/reports/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt
report_memories > $out/reports/memories.txt
report_self_check > $out/reports/self_check.txt

write_netlist $out/$top.v
