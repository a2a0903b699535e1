# ============================================================================
# stage_trial.tcl    A flow stage with trial options on its repairs
# ============================================================================

# The stage script runs unchanged. Its setup and hold repairs take the
# options of TRIAL_SETUP_OPTIONS and TRIAL_HOLD_OPTIONS, and TRIAL_EDIT, a
# Tcl file, runs on the design right after it is read.
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args && [info exists ::env(TRIAL_SETUP_OPTIONS)]} {
    lappend args {*}$::env(TRIAL_SETUP_OPTIONS)
  }
  if {"-hold" in $args && [info exists ::env(TRIAL_HOLD_OPTIONS)]} {
    lappend args {*}$::env(TRIAL_HOLD_OPTIONS)
  }
  puts "trial: repair_timing $args"
  flow_repair_timing {*}$args
}

rename read_db flow_read_db
proc read_db {args} {
  flow_read_db {*}$args
  if {[info exists ::env(TRIAL_EDIT)] && $::env(TRIAL_EDIT) ne ""} {
    puts "trial: $::env(TRIAL_EDIT)"
    uplevel #0 [list source $::env(TRIAL_EDIT)]
  }
}

source $::env(TRIAL_STAGE)
