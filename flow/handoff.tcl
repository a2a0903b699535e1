# ============================================================================
# handoff.tcl    Timing model, parasitics and abstract of the block
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set corner $::env(CORNER)
set dir    $::env(HANDOFF_DIR)

read_db $::env(INPUT_DB)
read_timing_views $corner
set_wire_values
set ::clock_tree_built 1

# The model's constraints leave out the driving cell of the inputs, which
# the timing model would otherwise add into every arc from an input
read_constraints $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Each corner runs in a session of its own, since with several corners
# loaded a fast model takes slow clock-to-output times
write_timing_model -library_name marinera_$corner $dir/marinera_$corner.lib

# One set of RC rules serves every corner, so the parasitics and the
# abstract are written once
if {$corner eq "SS"} {
  write_spef $dir/marinera.spef
  write_abstract_lef -bloat_occupied_layers $dir/marinera.lef
}
