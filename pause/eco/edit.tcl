# Metal-only change: the netlist edits on release 1.3.1's final database
#
# Each changed net loses its wires here; the router puts back only those.

source flow/common.tcl

set work_dir $::env(ECO_DIR)
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
drt::check_drc -output_file $work_dir/base_drc.rpt

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "edit: no instance $name" }
  return $inst
}

proc pin_of {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "edit: $name has no pin $pin" }
  return $iterm
}

# Spares and their ties are kept from the flow's repairs by dont_touch, which
# also refuses these edits: it is lifted for the edit and set again after it.
set held {}
proc lift {object} {
  global held
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

# Edits
set edits [open $work_dir/edits.txt]
set count 0
while {[gets $edits line] >= 0} {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    create {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} { error "edit: net [lindex $fields 1] exists" }
      odb::dbNet_create $block [lindex $fields 1]
    }
    disconnect {
      set iterm [pin_of [lindex $fields 1] [lindex $fields 2]]
      lift [$iterm getInst]
      lift [$iterm getNet]
      $iterm disconnect
    }
    connect {
      set net [$block findNet [lindex $fields 3]]
      if {$net eq "NULL"} { error "edit: no net [lindex $fields 3]" }
      set iterm [pin_of [lindex $fields 1] [lindex $fields 2]]
      lift [$iterm getInst]
      lift $net
      $iterm connect $net
    }
    default { error "edit: line not understood: $line" }
  }
  incr count
}
close $edits
foreach object $held {
  $object setDoNotTouch 1
}
puts "edit: $count edits, dont_touch lifted and set again on [llength $held] objects"

# Wires of the changed nets
set nets [open $work_dir/nets.txt]
set cleared 0
while {[gets $nets name] >= 0} {
  if {$name eq ""} { continue }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "edit: no net $name to route" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $nets
puts "edit: wires of $cleared nets removed"

if {[llength [$block getInsts]] != $cells_before} { error "edit: the cell count changed" }
write_def $work_dir/edited.def
