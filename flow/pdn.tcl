# Power grid: M1/M2 rails, M5 straps, M8/M9 mesh with the supply pins on M9

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Stack track
# The middle free track between two reserved ones, on M6 and M7 alike, as
# floorplan.tcl lays the tracks out
set track_pitch [expr {double([[[ord::get_db_tech] findLayer M6] getPitch]) / [$block getDbUnitsPerMicron]}]
set reserved_pitch [expr {$reserved_period * $track_pitch}]
set stack_track [expr {$track_pitch / 4.0 + (($reserved_index + 2) % $reserved_period) * $track_pitch}]

# Offset from an edge at origin, rounded up so that the strap centre lies on a stack track
proc stack_offset {origin nominal} {
  global stack_track reserved_pitch
  set centre [expr {$origin + $nominal}]
  set steps [expr {ceil(($centre - $stack_track) / $reserved_pitch - 1e-6)}]
  return [expr {$stack_track + $steps * $reserved_pitch - $origin}]
}

set core_box [$block getCoreArea]
set core_x [expr {[$core_box xMin] / double([$block getDbUnitsPerMicron])}]
set core_y [expr {[$core_box yMin] / double([$block getDbUnitsPerMicron])}]

# M6 and M7 hold only the stacks, with one cut on each of them and pads of
# minimum width on the stack tracks.
set stack_options [list -cut_pitch $cut_pitch_m5_m8 -ongrid {M6 M7} -min_width_layers {M6 M7} -max_columns 1]

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap strap_width strap_pitch strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset [stack_offset $core_x $strap_offset]
lassign $m8_strap strap_width strap_pitch strap_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -offset [stack_offset $core_y $strap_offset]
lassign $m9_strap strap_width strap_pitch strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} {*}$stack_options
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macros: M5 straps across their M4 supply bars
# One grid per macro, since each macro's offset puts its straps on the stack tracks.
lassign $macro_m5_strap strap_width strap_pitch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  set grid macro_[$inst getId]
  set macro_x [expr {[lindex [$inst getLocation] 0] / double([$block getDbUnitsPerMicron])}]
  set pattern "^[regsub -all {[^A-Za-z0-9_]} [$inst getName] {\\&}]\$"
  define_pdn_grid -macro -instances [list $pattern] -name $grid -voltage_domains CORE \
    -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
  add_pdn_stripe -grid $grid -layer M5 -width $strap_width -pitch $strap_pitch \
    -offset [stack_offset $macro_x $reserved_pitch]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} {*}$stack_options
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
