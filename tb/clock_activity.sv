// ============================================================================
// clock_activity.sv    Gated clock edges of the lane drains
// ============================================================================

module clock_activity;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES        = 4;
  localparam int QUIET_CYCLES = 64;
  localparam int RESET_SETTLE = 4;
  localparam int MAX_REPORTS  = 20;

  int      error_count;
  int      quiet_cycles;
  bit      port_quiet;
  int      reset_cycles;
  int      core_resets;
  realtime core_rise;
  realtime last_rise    [LANES][4];
  longint  header_edges [LANES];
  longint  unit_edges   [LANES];
  longint  read_edges   [LANES];
  longint  check_edges  [LANES];
  longint  stage_edges  [LANES];
  longint  idle_edges   [LANES];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("%12.3f ns  CLOCK ERROR  %s", $realtime, message);
  endfunction

  // Core clock rises at (k + 1/2) periods from the start of the bench
  function automatic bit on_core_edge();
    real phase;
    phase = $realtime / marinera_tb.core_period - 0.5;
    return marinera_tb.core_clk === 1'b1 && (phase - $floor(phase + 0.5)) ** 2 < 1.0e-6;
  endfunction

  // ==========================================================================
  // Port activity
  // ==========================================================================

  always @(negedge marinera_tb.core_clk) begin
    bit active;
    active = marinera_tb.core_rst_n !== 1'b1 || marinera_tb.xreq_valid === 1'b1 || marinera_tb.xrsp_valid !== 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      active |= marinera_tb.creq_valid[lane] !== 1'b0 || marinera_tb.creq_credit[lane] !== 1'b0
                || marinera_tb.rx_side[lane][8] !== 1'b0;
    quiet_cycles = active ? 0 : quiet_cycles + 1;
    port_quiet   = quiet_cycles >= QUIET_CYCLES;
  end

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Every register resets synchronously, so each gate of a group with reset
  // flops must open at every edge of a reset, once the synchronizer has
  // passed it on. The header rows have no reset.
  localparam string RESET_CLOCKS [4] = '{"unit_clk", "read_clk", "check_clk", "stage_clk"};

  always @(posedge marinera_tb.core_clk)
    core_rise = $realtime;

  always @(negedge marinera_tb.core_clk) begin
    reset_cycles = (marinera_tb.core_rst_n === 1'b1) ? 0 : reset_cycles + 1;
    if (reset_cycles == 1 && marinera_tb.reset_done)
      core_resets++;
    if (reset_cycles > RESET_SETTLE)
      for (int lane = 0; lane < LANES; lane++)
        for (int clock = 0; clock < 4; clock++)
          if (last_rise[lane][clock] != core_rise)
            fail($sformatf("lane %0d %s gave no edge in core reset", lane, RESET_CLOCKS[clock]));
  end

  // ==========================================================================
  // Drain clocks
  // ==========================================================================

  // Every gate hangs on core_clk, so an edge away from a core_clk rise is a
  // fault. A unit with no work gives no edge once the port has been quiet
  // for QUIET_CYCLES.
  for (genvar n = 0; n < LANES; n++) begin : g_lane

    task automatic check_edge(string name);
      if (!on_core_edge())
        fail($sformatf("lane %0d %s rose away from a core_clk rising edge", n, name));
      if (port_quiet) begin
        idle_edges[n]++;
        fail($sformatf("lane %0d %s rose after %0d quiet cycles at the port", n, name, quiet_cycles));
      end
    endtask

    always @(posedge marinera_tb.dut.g_channel[n].u_lane_drain.unit_clk) begin
      check_edge("unit_clk");
      last_rise[n][0] = $realtime;
      if (marinera_tb.reset_done)
        unit_edges[n]++;
    end

    always @(posedge marinera_tb.dut.g_channel[n].u_lane_drain.read_clk) begin
      check_edge("read_clk");
      last_rise[n][1] = $realtime;
      if (marinera_tb.reset_done)
        read_edges[n]++;
    end

    always @(posedge marinera_tb.dut.g_channel[n].u_lane_drain.check_clk) begin
      check_edge("check_clk");
      last_rise[n][2] = $realtime;
      if (marinera_tb.reset_done)
        check_edges[n]++;
    end

    always @(posedge marinera_tb.dut.g_channel[n].u_lane_drain.stage_clk) begin
      check_edge("stage_clk");
      last_rise[n][3] = $realtime;
      if (marinera_tb.reset_done)
        stage_edges[n]++;
    end

    // Counted from the release of the first reset, since the gates start
    // unknown
    always @(posedge marinera_tb.dut.g_channel[n].u_lane_drain.g_row[0].header_clk) begin
      check_edge("row 0 header_clk");
      if (marinera_tb.reset_done)
        header_edges[n]++;
    end

    always @(posedge marinera_tb.dut.g_channel[n].u_lane_drain.g_row[1].header_clk) begin
      check_edge("row 1 header_clk");
      if (marinera_tb.reset_done)
        header_edges[n]++;
    end

  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  // A header is written once for each row, and a granule is two rows. A
  // core reset drops granules that the lanes have sent, so runs with one
  // leave the count out.
  final begin
    if (core_resets > 0)
      $display("CLOCK header edges not held to the granules: %0d core resets in the run", core_resets);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("CLOCK lane %0d: %0d granules, edges unit %0d read %0d check %0d stage %0d header %0d, %0d while quiet",
               lane, marinera_tb.lane_granules[lane], unit_edges[lane], read_edges[lane], check_edges[lane],
               stage_edges[lane], header_edges[lane], idle_edges[lane]);
      if (core_resets == 0 && header_edges[lane] != 2 * marinera_tb.lane_granules[lane])
        fail($sformatf("lane %0d: %0d header edges for %0d granules, expected two a granule", lane, header_edges[lane],
                       marinera_tb.lane_granules[lane]));
    end
    if (error_count == 0)
      $display("CLOCK ACTIVITY PASS");
    else
      $display("CLOCK ACTIVITY FAIL, %0d errors", error_count);
  end

endmodule
