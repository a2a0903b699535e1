# ============================================================================
# synth.tcl    Synthesis of marinera to ASAP7 cells
# ============================================================================

lassign $argv out_dir file_list sdc_file
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set sdc_dir   $::env(SIGNOFF_SDC_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# RVT comes first and sets the units. SLVT is left to timing repair in
# layout, which keeps its share of cells small.
foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, and the scan swap needs every flop to be DFFHQN
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Spare cell studies name the only logic cells allowed in SYNTH_ONLY_CELLS.
# Registers, clock gates, tie cells and macros stay free.
if {[info exists ::env(SYNTH_ONLY_CELLS)] && [string trim $::env(SYNTH_ONLY_CELLS)] ne ""} {
  set allowed $::env(SYNTH_ONLY_CELLS)
  set missing $allowed
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $allowed $name] >= 0} {
      set missing [lsearch -all -inline -not -exact $missing $name]
      continue
    }
    if {![string match {DFF*} $name] && ![string match {ICG*} $name]
        && ![string match {TIE*} $name] && ![string match {fake*} $name]} {
      lappend barred $name
    }
  }
  if {[llength $missing] > 0} {
    error "SYNTH_ONLY_CELLS names cells that no library holds: $missing"
  }
  puts "only cells: $allowed"
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their RTL names and polarity, so that the register check
# and equivalence pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_file

# Assertions build no logic. Their pass actions write variables of their
# own, which synthesis refuses unless assertions are dropped.
read_rtl -top marinera -ignore_assertions {*}$sources
link_design marinera
read_sdc -read_dir $sdc_dir $sdc_file

# A clock gate whose enable synthesis finds constant would else be removed
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] == 0} {
  error "no instantiated clock gate found"
}
set_dont_touch $clock_gates

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results              > $out_dir/synth_results.txt
report_cell_usage           > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_memories             > $out_dir/synth_memories.txt
