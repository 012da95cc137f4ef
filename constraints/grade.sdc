# Core clock by speed grade, read by every mode's constraints
# VQM_GRADE in the environment names the grade: 900 (releases 1.0.1 and 1.1,
# the default) or 1100 (release 1.2). Times are in ps. The crossing and reset
# bound in common.sdc is one core period in both grades.
set vqm_grade [expr {[info exists ::env(VQM_GRADE)] ? $::env(VQM_GRADE) : 900}]
if {$vqm_grade == 900} {
  set core_period 1111
  set core_setup_uncertainty 33.4
} elseif {$vqm_grade == 1100} {
  set core_period 909
  set core_setup_uncertainty 27.3
} else {
  error "grade.sdc: VQM_GRADE is $vqm_grade, not 900 or 1100"
}
