# ============================================================================
# func.sdc    Functional mode constraints, ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period 888
set lane_period 888
set ahb_period  2500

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

# Scan shift is off in this mode: the scan flops take D and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Reset synchronizers drive their domains, not the raw reset pin.
set_case_analysis 0 [get_ports scan_mode]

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

# Data and sideband are centre aligned at the pins, valid from 300 ps before
# to 300 ps after each forwarded edge, so both delays count from the pin.
foreach n {0 1 2 3} {
  set lane_inputs [get_ports "rx_data$n\[*\] rx_side$n\[*\]"]
  set_input_delay -clock rx_clk$n -max 589 $lane_inputs
  set_input_delay -clock rx_clk$n -min 300 $lane_inputs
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

# Chains 0 to 10 are core_clk, 11 to 14 the lanes in order, 15 hclk. The
# scan pins carry no traffic in this mode but keep a budget on their clock.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk
                  core_clk core_clk core_clk core_clk core_clk
                  rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
for {set chain 0} {$chain < 16} {incr chain} {
  set chain_outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay  {*}$chain_outside -max 400 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_outside -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max 400 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0   [get_ports "scan_out\[$chain\]"]
}

# ============================================================================
# Clock domain crossings
# ============================================================================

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

# core_rst_n is asynchronous and enters the reset synchronizers of the core
# and of each lane, which run at 888 ps.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
