# Shared set-up for every stage script

source [file join [file dirname [info script]] settings.tcl]

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set_thread_count $threads

proc read_platform {} {
  global platform_dir macro_master vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  read_libraries
}

proc read_libraries {} {
  global lib_dir vt_tags macro_master
  foreach vt $vt_tags {
    set corner_vt [dict get {R RVT L LVT SL SLVT} $vt]
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${corner_vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/$macro_master.lib
}

proc load_stage {stage} {
  global build_dir platform_dir
  read_db $build_dir/$stage/downy_vqm.odb
  read_libraries
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/downy_vqm.odb
  write_def $build_dir/$stage/downy_vqm.def
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Die and core of the L from the die height, as lists of vertices in microns
proc l_outline {height margin} {
  set width [expr {2.0 * $height}]
  set half [expr {$height / 2.0}]
  set die [list 0 0 $width 0 $width $half [expr {$width / 2.0}] $half [expr {$width / 2.0}] $height 0 $height]
  set core [list $margin $margin [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$half - $margin}] \
    [expr {$width / 2.0 - $margin}] [expr {$half - $margin}] \
    [expr {$width / 2.0 - $margin}] [expr {$height - $margin}] \
    $margin [expr {$height - $margin}]]
  return [list $die $core]
}

# One site of padding on each side of every cell with five or more signal pins
proc apply_padding {} {
  global padding_min_pins padding_sites
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { continue }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
      }
      if {$signal_pins >= $padding_min_pins} { lappend masters [$master getName] }
    }
  }
  set_placement_padding -masters $masters -left $padding_sites -right $padding_sites
  puts "padding: [llength $masters] masters with $padding_min_pins or more signal pins"
}
