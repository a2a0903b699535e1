# ============================================================================
# marinera.toml    Sign-off configuration of the marinera block
# ============================================================================

include = ["signoff/marinera.limits.toml", "signoff/marinera.base.toml"]
design  = "design.json"

# The layout folder; -D layout=FOLDER judges a saved copy of a run
[vars]
layout = "build/marinera"

[files]
synth = "$layout/synth/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ============================================================================
# Bench runs beyond the twelve of design.json
# ============================================================================

# The runs where requests meet on one resource, on the same bench
[[extra_bench]]
top       = "marinera_tb"
files     = ["tb/marinera_tb_pkg.sv", "tb/marinera_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=meet_open", "+test=meet_traffic", "+test=meet_stop", "+test=meet_lane",
             "+test=reload_limits", "+test=reload_edge", "+test=reload_reset", "+test=reload_rate",
             "+test=reload_excess", "+test=reload_hash", "+test=error_flag", "+test=tag_fill"]
