# ============================================================================
# marinera_release15.toml    Sign-off of the release 1.5 metal-only change
# ============================================================================

include = ["signoff/marinera.limits.toml", "signoff/marinera.base.toml"]
design  = "$eco/design.json"

# The ECO folder holds the patched sources, their synthesis on the spare
# types and the layout; the start is release 1.4's routed database
[vars]
eco   = "build/eco"
start = "build/marinera"

[files]
synth = "$eco/synth/synth.v"
def   = "$eco/marinera/final.def"
gds   = "$eco/marinera/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# A metal-only change: every cell of release 1.4 in its place, fill
# included, and the layers from V4 up unchanged. The spare flop that becomes
# STATUS.ERROR joins the clock tree as a sink of the unit clock.
[frozen]
start  = "$start/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_channel0_1_flop_0"]
reason = "the spare flop bound to the ERROR register takes its clock from the unit clock and joins the clock tree"

# ============================================================================
# Goals of the change
# ============================================================================

# Set from the binding before the layout stage ran (specification, section
# 15.4): no cell is added, removed, moved or resized, and the rerouted nets
# are the new nets and the nets that gain or lose a pin.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 92

# ============================================================================
# Bench runs beyond the twelve of design.json
# ============================================================================

[[extra_bench]]
top       = "marinera_tb"
files     = ["$eco/src/tb/marinera_tb_pkg.sv", "$eco/src/tb/marinera_tb.sv"]
inc       = ["$eco/src/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=meet_open", "+test=meet_traffic", "+test=meet_stop", "+test=meet_lane",
             "+test=reload_limits", "+test=reload_edge", "+test=reload_reset", "+test=reload_rate",
             "+test=reload_excess", "+test=reload_hash",
             "+test=error_flag +error_table=build/eco/src/tests/cases/error_summary.txt"]
