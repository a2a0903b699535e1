# ============================================================================
# shift.sdc    Scan shift mode constraints, ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The tester drives every clock port at 100 MHz
set core_period 10000
set lane_period 10000
set ahb_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk     -period $ahb_period  [get_ports hclk]
foreach n {0 1 2 3} {
  create_clock -name rx_clk$n -period $lane_period [get_ports rx_clk$n]
}

set_clock_uncertainty -setup 25 [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# ============================================================================
# Test mode pins
# ============================================================================

# Shift is on: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# The raw reset pin bypasses the reset synchronizers in test mode.
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_max_fanout 32 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their own delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# ============================================================================
# core_clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Crossbar request and response
set xbar_inputs  [get_ports {xreq_valid xreq_addr[*] xreq_len[*] xreq_src[*] xrsp_ready}]
set xbar_outputs [get_ports {xreq_ready xrsp_valid xrsp_data[*] xrsp_src[*] xrsp_last}]
set_input_delay  {*}$core_outside -max 400 $xbar_inputs
set_input_delay  {*}$core_outside -min 0   $xbar_inputs
set_output_delay {*}$core_outside -max 400 $xbar_outputs
set_output_delay {*}$core_outside -min 0   $xbar_outputs

# Channel request lanes
set creq_inputs  [get_ports {creq0_credit creq1_credit creq2_credit creq3_credit}]
set creq_outputs [get_ports {creq*_valid creq*_addr[*] creq*_id[*]}]
set_input_delay  {*}$core_outside -max 490 $creq_inputs
set_input_delay  {*}$core_outside -min 0   $creq_inputs
set_output_delay {*}$core_outside -max 490 $creq_outputs
set_output_delay {*}$core_outside -min 0   $creq_outputs

# ============================================================================
# rx_clk0 to rx_clk3 interfaces
# ============================================================================

# The tester drives data and sideband in shift, so the functional window
# counts from the mean arrival at the capture flops
foreach n {0 1 2 3} {
  set lane_outside [at_mean_arrival rx_clk$n]
  set lane_inputs  [get_ports "rx_data$n\[*\] rx_side$n\[*\]"]
  set_input_delay {*}$lane_outside -max 589 $lane_inputs
  set_input_delay {*}$lane_outside -min 300 $lane_inputs
}

# ============================================================================
# hclk interface
# ============================================================================

set ahb_outside [at_mean_arrival hclk]

# hresetn is released on an hclk edge and resets the front end synchronously
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$ahb_outside -max 1250 $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0    $ahb_inputs
set_output_delay {*}$ahb_outside -max 1250 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0    $ahb_outputs

# ============================================================================
# Scan chains
# ============================================================================

# Chains 0 to 10 are core_clk, 11 to 14 the lanes in order, 15 hclk
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk
                  core_clk core_clk core_clk core_clk core_clk
                  rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
for {set chain 0} {$chain < 16} {incr chain} {
  set chain_outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay  {*}$chain_outside -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_outside -min 0    [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0    [get_ports "scan_out\[$chain\]"]
}

# ============================================================================
# Clock domain crossings
# ============================================================================

# Chains never leave their domain, so the bounds below cover functional
# paths only, each at one shift period.

# The lanes pass the Gray write pointer and overflow count through two-flop
# synchronizers, and the sideband words are read only under the synchronized
# pointer, so one core period bounds each path and hold has no meaning.
foreach n {0 1 2 3} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk$n] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$n] -to [get_clocks core_clk]
}

# The drain returns its Gray read pointer to each lane through a two-flop
# synchronizer, bounded by one lane period.
foreach n {0 1 2 3} {
  set_max_delay -ignore_clock_latency $lane_period -from [get_clocks core_clk] -to [get_clocks rx_clk$n]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$n]
}

# The AHB request level, its held address and data, and hresetn reach the
# core through the four-phase handshake and its synchronizers, bounded by
# one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# hresetn already spends its AHB budget outside the block, so its path into
# the core-side reset synchronizer is bounded by that budget and one core
# period.
set_max_delay -ignore_clock_latency [expr {1250 + $core_period}] -from [get_ports hresetn] -to [get_clocks core_clk]

# The acknowledge level and the read data held under it return to the front
# end through a synchronizer, bounded by one hclk period.
set_max_delay -ignore_clock_latency $ahb_period -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# core_rst_n is held by the tester during shift and reaches every domain
# through the synchronizer bypass, bounded by one period.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
