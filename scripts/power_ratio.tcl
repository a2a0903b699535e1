# ============================================================================
# power_ratio.tcl    Power of a layout under one simulated activity
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_views
read_def $::env(POWER_DEF)

# Slow corner, every threshold flavour
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_sdc $::env(SDC_FUNC)
set_wire_values

# Extracted parasitics once routed, placement estimates before
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

read_saif -scope marinera_tb/dut $::env(POWER_SAIF)

# Annotation summary
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set pins        0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "unannotated"} {
      set unannotated $count
    }
  }
}
if {$pins == 0} {
  error "power: no pin count in the annotation report"
}
puts "ANNOTATION pins $pins unannotated $unannotated"

with_output_to_variable table {report_power -digits 6}
puts "POWER_TABLE_BEGIN"
puts $table
puts "POWER_TABLE_END"
