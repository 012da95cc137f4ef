# Worst path of each budget group on a final layout at SS, with its cells by Vt

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners $::env(BUDGET_ODB) ss
read_spef $::env(BUDGET_SPEF)

# Budget groups: name, start points, end points
proc bank_registers {pattern} {
  return [get_cells -hierarchical g_bank*.u_bank.$pattern]
}
proc bank_of {bank} {
  return [get_cells -hierarchical "g_bank\\\[$bank\\\].u_bank.*" -filter is_sequential]
}
set groups [list \
  forward_c       [bank_registers c_word*]        [bank_registers c_word*] \
  read_r_to_d     [get_cells -hierarchical *u_sram.u_macro] [bank_registers d_*] \
  xoff_w          [bank_registers w_code*]        [bank_registers w_code*] \
  enq_len_depth   [bank_registers a_enq_len*]     [bank_registers r_depth_delta*] \
  far_word_c      [bank_registers d_far_word*]    [bank_registers c_word*] \
  deq_voq_ready   [get_ports deq_voq*]            [get_cells u_crossbar.deq_ready_q*] \
  credits_balance [bank_registers a_credits*]     [bank_registers r_balance_delta*] \
  c_word_w        [bank_registers c_word*]        [bank_registers w_code*] \
  enq_inputs      [get_ports {enq_* stat_ready}]  [all_registers] \
  deq_inputs      [get_ports deq_*]               [all_registers] \
  core_outputs    [all_registers]                 [get_ports {stat_* enq_ready deq_ready}] \
  profiles_bank37 [get_cells -hierarchical {u_profiles_u.* u_profiles_l.*} -filter is_sequential] [concat [bank_of 3] [bank_of 7]] \
  crossbar_bank37 [get_cells -hierarchical u_crossbar.* -filter is_sequential] [concat [bank_of 3] [bank_of 7]] \
  bank04_status   [concat [bank_of 0] [bank_of 4]] [get_cells -hierarchical u_status.* -filter is_sequential] \
]

set out [open $::env(BUDGET_REPORT) w]
puts $out [join {group slack_ps arrival_ps required_ps capture_clock_ps levels rvt lvt slvt start end} "\t"]
foreach {name from to} $groups {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} { error "budget paths: no path for $name" }
  set end [lindex $ends 0]
  set pins [[$end path] pins]

  # Pins run from the end point back to the clock source: the data path ends
  # at the launching register's clock pin or at an input port.
  set cells {}
  set start ""
  foreach pin [lrange $pins 1 end] {
    set port [get_ports -quiet [get_full_name $pin]]
    if {$port ne ""} { set start [get_full_name $pin]; break }
    if {[get_property $pin is_clock]} { set start [get_full_name $pin]; break }
    if {[get_property $pin direction] eq "output"} { lappend cells [get_cells -of_objects $pin] }
  }
  set vt [dict create R 0 L 0 SL 0]
  foreach cell [lrange $cells 0 end-1] {
    regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour
    dict incr vt $flavour
  }
  puts $out [join [list $name [format %.1f [expr {[$end slack] * 1e12}]] [format %.1f [expr {[$end data_arrival_time] * 1e12}]] \
    [format %.1f [expr {[$end data_required_time] * 1e12}]] [format %.1f [expr {[$end target_clk_delay] * 1e12}]] \
    [expr {[llength $cells] - 1}] [dict get $vt R] [dict get $vt L] [dict get $vt SL] \
    $start [get_full_name [lindex $pins 0]]] "\t"]
}
close $out
