# ----------------------------------------------------------------------------
# marinera.limits.toml    Sign-off limits of the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the planned 50,000 placed cells, because synthesis settings alone
# move the count by half
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR drop and power at the slow corner, with the SRAM budgets
[power]
corner                     = "SS"
macro_mw.fakeram_256x128   = 3.0
macro_mw.fakeregfile_64x64 = 1.5

# ============================================================================
# Clocks
# ============================================================================

# Functional mode
[[timing.clock]]
name           = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes          = ["func"]
period_ns      = 0.888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift at 100 MHz
[[timing.clock]]
name           = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# ============================================================================
# Port budgets, functional mode
# ============================================================================

# Crossbar request and response
[[timing.port]]
name      = ["xreq_*", "xrsp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Channel request lanes. The credit return crosses the same distance from the
# controller, so it takes the lane's budget too.
[[timing.port]]
name      = ["creq*"]
modes     = ["func"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]

# Response lanes, center-aligned to the forwarded clock at the pins. Data is
# valid from 300 ps before to 300 ps after each rising edge, so it arrives at
# most 589 ps (888.9 ps less 300 ps) after the previous edge and changes no
# earlier than 300 ps after it.
[[timing.port]]
name     = ["rx_data*", "rx_side*"]
modes    = ["func"]
input_ns = [0.300, 0.589]
against  = "pin"

# AHB-Lite
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]

# ============================================================================
# Goals
# ============================================================================

# Column walk at a 4 KB pitch, from the workload run
[[goal]]
figure = "bench_bytes_per_cycle"
min    = 30.0

# Last beat at the lane pins to the first response beat, without contention
[[goal]]
figure = "bench_reassembly_latency_cycles"
max    = 18

# Outline at the specified 54% utilization of the routed block, derived again
# once clock and hold recovery had taken 5,400 cells out: cells and macros of
# about 22,060 um2 in a 1.3:1 core of 41,282 um2 and its 1.08 um ring
[[goal]]
figure = "die_area_um2"
max    = 42300
