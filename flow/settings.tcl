# DOWNY-VQM layout settings, by stage

# Layout
# VQM_LAYOUT in the environment names the layout: release (releases 1.0.1 and
# 1.1, the default), g1100 (release 1.2, the 1,100 MHz grade, also taken when
# VQM_GRADE is 1100), lp (release 1.3, gated macro clocks), spares (release
# 1.3.1, release 1.3 with spare cells) or rect (release 2.0, the rectangular
# derivative). A setting that differs gives a value for each,
# [layout RELEASE G1100 LP SPARES RECT]; every other setting serves all five.
# VQM_GRADE gives the constraints their core clock.
set vqm_grade [expr {[info exists ::env(VQM_GRADE)] ? $::env(VQM_GRADE) : 900}]
if {$vqm_grade ni {900 1100}} {
  error "settings: VQM_GRADE is $vqm_grade, not 900 or 1100"
}
set vqm_layout [expr {[info exists ::env(VQM_LAYOUT)] ? $::env(VQM_LAYOUT) : ($vqm_grade == 1100 ? "g1100" : "release")}]
if {$vqm_layout ni {release g1100 lp spares rect}} {
  error "settings: VQM_LAYOUT is $vqm_layout, not release, g1100, lp, spares or rect"
}
proc layout {release g1100 lp spares rect} {
  return [set $::vqm_layout]
}

# Platform and libraries
set design_top downy_vqm
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set vt_tags {R L SL}
set site_name asap7sc7p5t
set macro_master fakeregfile_128x64
set tap_master TAPCELL_ASAP7_75t_R
set signal_layers {M1 M7}
# Every layout stage runs on this many threads: placement and routing give
# the same layout again only at the same count.
set threads 6

# Floorplan
# Utilization counts cells with their scan twins, taps and macros over the L core.
set floor_utilization 0.50
# The outline was fixed at RTL freeze (commit 30d1a90): the L's die height
# that 50% utilization gave on the frozen netlist. An empty value derives it
# from the netlist again.
set floor_height 141.48
# Release 2.0 takes the family's rectangular slot, width and height in um;
# the other layouts are the L.
set floor_rectangle [layout {} {} {} {} {246.24 123.12}]
set core_margin 1.08
set row_height 0.27
set tap_distance 25
set macro_row_halo 0.54
set macro_channel_min 12.0

# The macro's M4 pins sit on the M4 tracks only when its origin is a multiple
# of 2.16 um, which is also a multiple of the row height. Without that the
# router finds no access point on 3,150 macro pins.
set macro_y_grid 2.16
set macro_top_clearance [layout 0 0 0 0 2.16]

# In the rectangle each macro's x is also chosen, within eight sites, so that
# its pin column (this far inside its pin edge) lies about 18 nm off the
# nearest M5 track. On a pin column right on a track the router took every
# pin from that one M5 track and left 2,701 end-of-line faults between
# neighbouring pins (run RC5); 18 nm off, the pins are reached on M4. MY
# macros 2 and 4 nm off kept 10 such faults at their corners (run RC6).
set macro_pin_track [layout {} {} {} {} {M5 0.018}]
set macro_pin_offset 0.012

# Neighbouring banks' macros stand this far apart; 10 nm left spacing markers
# between their obstructions on M1 to M3.
set macro_bank_gap 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5
set reserved_layers {M6 M7}
set reserved_period 4
set reserved_index 3
set padding_min_pins 5
set padding_sites 1
# The profiles' 48 clock gates sit packed among their registers. They are
# set apart to give the trunk nets into and out of them room (trial T3).
set gate_padding_pattern {^u_profiles_[ul]\.g_profile\[\d+\]\.g_level\[\d+\]\.u_gate\.u_icg$}
set gate_padding_sites 16

# Pin sides (edge names of the die's bounding box). In the rectangle the
# south pins take the hub's foot and the stat_ pins the east edge between the
# two macro rows; the north edge abuts the chip's next block and has none.
set pin_sides {
  left   {enq_* scan_* core_clk core_rst_n}
  bottom {deq_* grant_* req_* fab_clk fab_rst_n}
  right  {stat_*}
}

# Power grid
# The M5 to M8 via stacks are the only supply shapes on M6 and M7. Each one
# sits on the middle one of the three free tracks between two reserved tracks,
# with single cuts and pads of minimum width, so that a reserved track keeps
# its spacing to every pad (0.072 um to the 54 nm square fill on M6). M5
# straps are centred on that M7 track and M8 straps on that M6 track, and both
# pitches are multiples of two reserved periods, so that VDD and VSS line up.
# Offsets are rounded up to the next such track.
set rail_width 0.018
set m5_strap {0.12 2.56 0.5}
# In the rectangle the upper macros' halo ends 3.66 um below the core's top
# edge, so that an M8 strap of each net fits above it. With the halo 1.5 um
# below that edge, the grid filled the gap with straps of its own off the
# stack tracks, whose 77 M6 pads stood beside reserved tracks (run RC6).
# From an offset of 5.0 um the last two straps lie at 118.864 and
# 121.424 um.
set m8_strap [layout {0.288 5.12 4.0} {0.288 5.12 4.0} {0.288 5.12 4.0} {0.288 5.12 4.0} {0.288 5.12 5.0}]
# M9 holds the supply pins, which feed the grid. With a VDD strap every
# 10.8 um the last one over the upper leg lay at x = 129.3 um, 11 um short of
# its east edge, and bank 3's east macro read 2.41% of drop there (run T10).
# A strap every 5.4 um, VDD and VSS in turn, leaves 1.1 um between them, over
# the 1.0 um that the kit asks of wide M9 shapes.
set m9_strap {1.6 5.4 4.0}
set cut_pitch_m5_m8 {0.34 0.08}
set cut_pitch_m8_m9 {0.114 0.114}

# Macro straps
# A strap every 0.256 um, VDD and VSS in turn, crosses every M4 supply bar of
# the macro, so that the 3 mW of each macro spread over many single-cut stacks.
set macro_m5_strap {0.12 0.512}

# Scan
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_chains_core 15
set scan_chains_fabric 1
set scan_fabric_chain 15
set scan_sync_pattern {*stage1*}
set scan_enable_port scan_en
set scan_enable_fanout 16

# Spare cells
# Releases 1.3.1 and 2.0 only. The scan stage fixes clusters of spare cells at grid
# points of the placement regions after its first placement, so that the real
# placement fills in around them, the spare flops join the chains and the
# clock tree reaches them. Each box of a region listed here is cut into
# columns x rows equal parts, with a cluster at the centre of each part.
set spare_grid [layout {} {} {} {
  hub {4 4} fabric {1 1} profiles_u {2 1} profiles_l {1 1} status {2 1}
  bank_0 {1 1} bank_1 {1 1} bank_2 {1 1} bank_3 {1 1}
  bank_4 {1 1} bank_5 {1 1} bank_6 {1 1} bank_7 {1 1}
} {
  hub {3 4} fabric {2 1} profiles_u {3 1} profiles_l {3 1} status {1 2}
  bank_0 {1 1} bank_1 {1 1} bank_2 {1 1} bank_3 {1 1}
  bank_4 {1 1} bank_5 {1 1} bank_6 {1 1} bank_7 {1 1}
}]
# Cells of one cluster: function, master, count and the tie cell on every
# input. Each input sits at the value at which its cell leaks least at TT,
# except the inverters', which stay low so that no tie drives more than 22
# pins. Every register of the design offers only QN, so a change needs more
# inverters than other gates. The flops' D is tied, their SE, SI and QN go
# into the chain and CLK onto core_clk.
set spare_mix {
  inv   INVx1    4 tielo
  buf   BUFx2    2 tielo
  nand2 NAND2xp5 2 tielo
  nor2  NOR2xp67 2 tiehi
  aoi21 AOI21xp5 2 tiehi
  oai21 OAI21xp5 2 tielo
  aoi22 AOI22xp5 2 tiehi
  xor2  XOR2xp5  2 tiehi
  flop  SDFHx1   2 tielo
}
set spare_ties {tielo TIELOx1 tiehi TIEHIx1}
set spare_vt R
# Every register has a complete cluster within this Manhattan distance, in um
set spare_distance 40.0

# Clock tree
# A macro's clock buffer takes the tree net, of this many nearest ones, that
# brings it closest to the registers' mean latency. In the rectangle, the
# nets nearest bank 0's west macro are all leaves of the hub's tree, 24 ps
# late through the buffer (run RC4), so the search reaches further.
set sram_clock_candidates [layout 16 16 16 16 48]

# Placement
# The grade's netlist is denser in the bank bands and at the status merge, so
# its placement spreads further and inflates cells in crowded bins (runs G3
# to G5: 64 tracks over at global route with the release's values, 31 so).
# Release 1.3 has release 1.1's denser bank logic as well (runs L1 and L2).
set place_density [layout 0.62 0.58 0.58 0.58 0.58]
set place_routability_driven [layout 0 1 0 0 0]
set place_max_fanout 24
set report_paths 10

# Placement regions, in um
set region_gap 1.08
set region_net_pins 16
set region_rounds 12
set bank_beside_depth 17.0
set fabric_band 8.0
set status_width [layout 80.0 90.0 80.0 80.0 {}]
# Release 2.0's regions share one density over the die, times these weights
# on the east side. The middle of the rectangle carries the wiring from the
# hub to every bank and from every bank to the status merge along its length,
# so its regions are sparser and the banks denser (run RC1).
set region_weight {bank 1.2 profiles 0.7 status 0.9}
# The placer still packed the profile copies and the status merge at its
# target density in part of their boxes, where the global router overflowed
# (run RC7), so their cells are padded.
set region_padding [layout {} {} {} {} {profiles_u 1 profiles_l 1 status 1}]
# Release 1.3's merge cells of several upper banks crowded M6 over bank 2's
# macros (run L1). A strip this high along the foot of the last bank's band
# takes them, so that the merge runs under the macros; 0 leaves them in the bank.
set reply_merge_strip [layout 0 0 4.0 4.0 4.0]

# Global route
set groute_adjust {M1 0.5 M2 0.3 M3 0.2 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set groute_cut_layers {M2 M3 M4 M5 M6 M7}
# The route stage stops above this many tracks over the derated capacity. It
# is there to catch a blocked cut like that of run S4 (144 tracks), and lies
# above what every layout has left since that cut was mended (17 to 90
# tracks, trials T2 to T13, E1 and E2).
set groute_overflow_limit 100

# ECO after routing
# Slack in ps below which the ECO stage repairs timing on extracted parasitics
set eco_setup_margin 0
set eco_hold_margin 0
