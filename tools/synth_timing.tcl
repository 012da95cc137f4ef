# Ideal-clock timing of the synthesized netlist at the slow corner, run by tools.mk
# with the router's timer. Wires are not estimated, so figures are for cells alone.

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)

set out $::env(TIMING_OUT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/endpoints.txt
report_wns -digits 1 > $out/wns.txt
report_tns -digits 1 > $out/tns.txt
foreach clock {core_clk fab_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -format end -group_path_count 5 > $out/endpoints_$clock.txt
}
