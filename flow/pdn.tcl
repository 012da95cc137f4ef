# Power grid: M1/M2 rails, M5 straps, M8/M9 mesh with the supply pins on M9

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M6 and M7 carry only the via stacks between M5 and M8, to leave them to signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap strap_width strap_pitch strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
lassign $m8_strap strap_width strap_pitch strap_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -offset $strap_offset
lassign $m9_strap strap_width strap_pitch strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macros: M5 straps across their M4 supply bars
# Each macro draws its 3 mW through the via stacks where these straps cross
# M8, so they are as wide as the M6 and M7 pads of those stacks may be.
define_pdn_grid -macro -cells $macro_master -name macros -voltage_domains CORE \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_strap_width -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
