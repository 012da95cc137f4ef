# Power of a final layout at TT over windows of a simulation's VCD

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set_thread_count $::env(POWER_THREADS)

set ::clock_tree_built 1
load_corners $::env(POWER_ODB) tt
read_spef $::env(POWER_SPEF)

set report_dir $::env(POWER_REPORT_DIR)
file mkdir $report_dir

# Pins to watch
# The macros' clock pins carry most of the power, so every one of them must
# take its activity from the dump, as must every register's clock pin.
set macro_clock_pins [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name == $macro_master"] \
  -filter "name == rclk || name == wclk"]
if {[llength $macro_clock_pins] != 32} {
  error "power: [llength $macro_clock_pins] macro clock pins, expected 32"
}
set register_clock_pins [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "is_clock"]

# Windows
# Each line of the windows file reads: name, begin and end in the dump's
# time steps, and cycles. Each window has a dump of its own, cut from the
# simulation's and starting at 0.
set windows {}
set file [open $::env(POWER_WINDOWS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^POWER WINDOW (\S+) (\d+) (\d+) (\d+)$} $line -> name begin end cycles]} {
    lappend windows $name $begin $end
  }
}
close $file
if {[llength $windows] != 9} {
  error "power: [expr {[llength $windows] / 3}] windows in $::env(POWER_WINDOWS), expected run, full and init"
}

foreach {name begin end} $windows {
  puts "power: window $name from $begin to $end ps"
  read_vcd -scope $::env(POWER_SCOPE) [file join $::env(POWER_VCD_DIR) $name.vcd]

  # The list escapes brackets in names and the timer may not, so both sides
  # are compared without backslashes.
  report_activity_annotation -report_unannotated > $report_dir/$name.annotation
  set unannotated [dict create]
  set file [open $report_dir/$name.annotation]
  foreach line [split [read $file] "\n"] {
    dict set unannotated [string map {\\ ""} [string trim $line]] 1
  }
  close $file
  foreach {group pins} [list "macro clock" $macro_clock_pins "register clock" $register_clock_pins] {
    set missing 0
    foreach pin $pins {
      if {[dict exists $unannotated [string map {\\ ""} [get_full_name $pin]]]} { incr missing }
    }
    puts "power: $name, $group pins: [llength $pins], unannotated $missing"
    if {$missing > 0} {
      error "power: $missing $group pins without activity from the dump in window $name"
    }
  }

  report_power -corner tt -digits 6 > $report_dir/$name.power
  report_power -corner tt -digits 6 -format json > $report_dir/$name.json
}
