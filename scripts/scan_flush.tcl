# ============================================================================
# scan_flush.tcl    Gate netlist of a layout for the simulations
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_views
read_def $::env(NETLIST_DEF)

# Taps and fillers have no function and no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
