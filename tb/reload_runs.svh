// ============================================================================
// reload_runs.svh    Bench runs of the credit reload at an opening
// ============================================================================

  // ==========================================================================
  // Reload state
  // ==========================================================================

  localparam logic [47:0] RELOAD_BASE = 48'h0070_0000_0000;
  localparam int          RELOAD_OLD  = 6;
  localparam int          RELOAD_NEW  = 10;

  // +part=NAME runs one part of a reload run alone
  string       reload_part_name;
  int          reload_index;

  initial begin
    if (!$value$plusargs("part=%s", reload_part_name))
      reload_part_name = "";
  end

  function automatic bit reload_part(string name);
    return reload_part_name == "" || reload_part_name == name;
  endfunction

  // Text chosen between strings, which Verilator would otherwise pad to one
  // width in a message
  function automatic string reload_text(bit choice, string chosen, string other);
    return choice ? chosen : other;
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  // One process serves the longer steps, so that Verilator copies each of
  // them once rather than into every call, as for the meeting runs
  typedef enum int {
    RELOAD_STATUS,
    RELOAD_WAIT_DRAINED,
    RELOAD_CHANGE,
    RELOAD_FILL,
    RELOAD_CONFIG
  } reload_step_t;

  reload_step_t     reload_step;
  logic [4:0]       reload_bits;
  int               reload_set [LANES];
  logic [31:0]      reload_hash;
  logic [LANES-1:0] reload_mask;
  string            reload_when;
  int               reload_idle_reads;
  int               reload_asked;
  int               reload_served;

  initial forever begin : reload_server
    wait (reload_asked != reload_served);
    case (reload_step)
      RELOAD_STATUS:       reload_check_status(reload_bits, reload_when);
      RELOAD_WAIT_DRAINED: reload_poll_drained(reload_when);
      RELOAD_CHANGE:       reload_make_change(reload_when);
      RELOAD_FILL:         reload_hold_and_fill(reload_mask, reload_when);
      RELOAD_CONFIG:       reload_check_config(reload_when);
    endcase
    reload_served++;
  end

  task automatic reload_serve(reload_step_t step, string when);
    reload_step = step;
    reload_when = when;
    reload_asked++;
    wait (reload_served == reload_asked);
  endtask

  // The value a case states, held against the bench's own knowledge of
  // DRAINED and LOADED as well as against the port. BITS is LOADED,
  // DRAINED, IDLE, OPEN and READY, and ERROR is the bench's own.
  task automatic reload_check_status(logic [4:0] bits, string when);
    logic [31:0] value;
    longint      from;
    int          known;

    from = core_cycle;
    meet_read(REG_STATUS, value);
    known = drained_during(from, core_cycle);
    if (known != 2 && known != int'(bits[STATUS_DRAINED]))
      fail($sformatf("bench traffic gives DRAINED %0d %s, the case states %0d", known, when, bits[STATUS_DRAINED]));
    if (loaded_known && status_loaded != bits[STATUS_LOADED])
      fail($sformatf("bench model gives LOADED %0d %s, the case states %0d", status_loaded, when,
                     bits[STATUS_LOADED]));
    if (!status_agrees(value, bits, from))
      fail($sformatf("STATUS %s reads %h, expected %h", when, value, status_expected(bits, from)));
  endtask

  // Step 2 of a limit change, after a CTRL clear that completed. Each read
  // is held against the bench's knowledge, with one report a wait.
  task automatic reload_poll_drained(string when);
    logic [31:0] value;
    longint      from;
    int          known;
    int          reads;
    bit          wrong;
    bit          flagged;

    value   = 32'h2;
    flagged = 1'b0;
    for (reads = 0; reads < 200 && (value[STATUS_OPEN] || !value[STATUS_DRAINED]); reads++) begin
      from = core_cycle;
      meet_read(REG_STATUS, value);
      known = drained_during(from, core_cycle);
      wrong = (known != 2 && int'(value[STATUS_DRAINED]) != known) || (value[STATUS_DRAINED] && !value[STATUS_IDLE])
              || value[STATUS_OPEN] || !status_agrees(value, value[4:0], from);
      if (wrong && !flagged)
        fail($sformatf("STATUS reads %h %s with ENABLE clear, where the bench gives DRAINED %0d and ERROR %0d", value,
                       when, known, error_expected(from)));
      flagged = flagged || wrong;
      if (value[STATUS_IDLE] && !value[STATUS_DRAINED])
        reload_idle_reads++;
    end
    if (value[STATUS_OPEN] || !value[STATUS_DRAINED])
      fail($sformatf("STATUS reads %h after %0d reads %s, not closed and drained", value, reads, when));
  endtask

  // A limit change as software makes it. After a core reset the port opens
  // only when READY rises.
  task automatic reload_make_change(string when);
    meet_write(REG_CTRL, 32'd0);
    reload_poll_drained(when);
    meet_write(REG_HASH, reload_hash);
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), 32'(reload_set[lane]));
    meet_write(REG_CTRL, 32'd1);
    if (!port_opened)
      meet_wait_open();
    reload_check_status(5'b11111, when);
    reload_check_config(when);
  endtask

  // The controllers keep every credit, so each lane of LANE_MASK sends as
  // many sub-requests as its credit counter allows, and two more wait in its
  // queue. Data still return, so tags and entries never run out.
  task automatic reload_hold_and_fill(logic [LANES-1:0] lane_mask, string when);
    int rounds;
    int cycles;
    bit settled;

    meet_drain();
    for (int lane = 0; lane < LANES; lane++)
      credit_hold[lane] = 1'b1;
    clear_lane_peaks();

    rounds = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_mask[lane] && lane_limit[lane] + 2 > rounds)
        rounds = lane_limit[lane] + 2;
    for (int round = 0; round < rounds; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (lane_mask[lane] && round < lane_limit[lane] + 2)
          offer_on_channel(RELOAD_BASE, reload_index, lane);
      reload_index++;
    end

    settled = 1'b0;
    for (cycles = 0; cycles < 800 && !settled; cycles++) begin
      @(negedge core_clk);
      settled = offer_queue.size() == 0 && !offer_active;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_mask[lane] && expect_granule[lane].size() > 2)
          settled = 1'b0;
    end
    wait_core(40);

    for (int lane = 0; lane < LANES; lane++)
      if (lane_mask[lane] && (lane_peak[lane] != lane_limit[lane] || expect_granule[lane].size() != 2))
        fail($sformatf("lane %0d held at most %0d sub-requests %s with %0d more waiting, credit limit %0d", lane,
                       lane_peak[lane], when, expect_granule[lane].size(), lane_limit[lane]));
  endtask

  task automatic reload_check_config(string when);
    meet_check(REG_CTRL, model_read(REG_CTRL), {"CTRL ", when});
    meet_check(REG_HASH, model_read(REG_HASH), {"HASH ", when});
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_check(REG_CREDIT + 12'(4 * lane), model_read(REG_CREDIT + 12'(4 * lane)),
                 $sformatf("CREDIT%0d %s", lane, when));
  endtask

  // Calls of the steps
  task automatic reload_status(bit ready, bit open, bit idle, bit drained, bit loaded, string when);
    reload_bits = {loaded, drained, idle, open, ready};
    reload_serve(RELOAD_STATUS, when);
  endtask

  task automatic reload_wait_drained(string when);
    reload_serve(RELOAD_WAIT_DRAINED, when);
  endtask

  task automatic reload_change(int limits [LANES], logic [31:0] hash, string when);
    reload_set  = limits;
    reload_hash = hash;
    reload_serve(RELOAD_CHANGE, when);
  endtask

  task automatic reload_fill(logic [LANES-1:0] lane_mask, string when);
    reload_mask = lane_mask;
    reload_serve(RELOAD_FILL, when);
  endtask

  task automatic reload_config(string when);
    reload_serve(RELOAD_CONFIG, when);
  endtask

  task automatic reload_release();
    for (int lane = 0; lane < LANES; lane++)
      credit_hold[lane] = 1'b0;
    meet_drain();
  endtask

  task automatic reload_measure(logic [LANES-1:0] lane_mask, string when);
    reload_fill(lane_mask, when);
    reload_release();
  endtask

  // Random traffic for a while, then the generator stopped with every
  // offer taken, so work is still in flight
  task automatic reload_traffic(int cycles);
    start_traffic(PATTERN_RANDOM, -1);
    wait_core(cycles);
    traffic_remaining = 0;
    wait_traffic_sent();
  endtask

  task automatic reload_wait_answered(string when);
    int cycles;
    for (cycles = 0; cycles < 20000 && (offer_queue.size() > 0 || offer_active || in_flight > lost_count); cycles++)
      @(negedge core_clk);
    if (offer_queue.size() > 0 || offer_active || in_flight > lost_count)
      fail($sformatf("%0d requests still unanswered %s", offer_queue.size() + in_flight - lost_count, when));
  endtask

  // A write whose data phase meets hresetn RESET_AT hclk falling edges after
  // its address phase
  task automatic reload_cut_write(logic [11:0] addr, logic [31:0] data, int reset_at);
    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    for (int edge_count = 1; edge_count < reset_at; edge_count++)
      @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(2);
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // reload_limits: openings in flight, drained openings, a LIMIT of 0
  // ==========================================================================

  // Every lane at its limit with requests waiting, ENABLE cleared and set
  // again with a larger and then a smaller CREDITn. Neither is loaded and
  // the old limit keeps governing, and the stored value is loaded by the
  // next drained opening.
  task automatic reload_busy();
    int limits  [LANES] = '{12, 12, 12, 12};
    int written [2]     = '{20, 4};

    set_lanes(40.0, 40.0, 1'b0, 0, 1'b0);
    reload_change(limits, 32'h01, "before openings in flight");

    for (int step = 0; step < meet_count(2); step++) begin
      reload_fill(4'b1111, "before an opening in flight");
      reload_status(1'b1, 1'b1, 1'b0, 1'b0, step == 0, "with every lane at its limit");
      meet_write(REG_CTRL, 32'd0);
      reload_status(1'b1, 1'b0, 1'b0, 1'b0, step == 0, "closed with every lane at its limit");
      for (int lane = 0; lane < meet_count(LANES); lane++)
        meet_write(REG_CREDIT + 12'(4 * lane), 32'(written[step]));
      meet_write(REG_CTRL, 32'd1);
      reload_status(1'b1, 1'b1, 1'b0, 1'b0, defect("reload_busy"),
                    $sformatf("after an opening in flight with CREDITn %0d", written[step]));

      // Still no credit back, so no lane may send
      wait_core(100);
      reload_release();
      reload_measure(4'b1111, $sformatf("after an opening in flight with CREDITn %0d", written[step]));
    end

    meet_write(REG_CTRL, 32'd0);
    reload_wait_drained("before a drained opening with CREDITn 4 stored");
    meet_write(REG_CTRL, 32'd1);
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "after a drained opening with CREDITn 4 stored");
    reload_config("after a drained opening with CREDITn 4 stored");
    reload_measure(4'b1111, "after the stored CREDITn 4 was loaded");
  endtask

  // Drained openings with larger and with smaller limits, reached through
  // traffic and a late credit
  task automatic reload_idle();
    int first   [LANES] = '{8, 8, 8, 8};
    int larger  [LANES] = '{20, 24, 30, 31};
    int smaller [LANES] = '{3, 2, 5, 1};

    set_lanes(40.0, 120.0, 1'b1, 0, 1'b0);
    column_base = RELOAD_BASE + 48'h1_0000_0000;
    reload_change(first, 32'h01, "before drained openings");

    // Data back and the credits not yet: IDLE without DRAINED
    for (int lane = 0; lane < LANES; lane++)
      credit_hold[lane] = 1'b1;
    for (int round = 0; round < meet_count(5); round++) begin
      for (int lane = 0; lane < LANES; lane++)
        offer_on_channel(RELOAD_BASE, reload_index, lane);
      reload_index++;
    end
    reload_wait_answered("with the credits held");
    wait_core(20);
    reload_status(1'b1, 1'b1, 1'b1, defect("reload_late"), 1'b1, "with the data back and the credits held");
    for (int lane = 0; lane < LANES; lane++)
      credit_hold[lane] = 1'b0;
    meet_drain();
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "with every credit back");

    // ENABLE cleared in traffic with credits up to 150 cycles after the
    // data, so that DRAINED trails IDLE while software waits
    for (int lane = 0; lane < LANES; lane++)
      late_credit[lane] = 1'b1;
    credit_late_max = 150;
    start_traffic(PATTERN_RANDOM, 150);
    wait_traffic_sent();
    reload_idle_reads = 0;
    reload_change(larger, 32'h01, "after a drained opening with larger limits");
    for (int lane = 0; lane < LANES; lane++)
      late_credit[lane] = 1'b0;
    if (reload_idle_reads == 0 || defect("reload_trail"))
      fail("no STATUS read saw IDLE without DRAINED while the late credits came back");
    note($sformatf("%0d STATUS reads saw IDLE without DRAINED", reload_idle_reads));
    reload_measure(4'b1111, "after a drained opening with larger limits");

    // CREDITn written while open clears LOADED and loads nothing
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), 32'(smaller[lane]));
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b0, "after CREDITn writes with the port open");
    reload_measure(4'b1111, "after CREDITn writes with the port open");

    start_traffic(PATTERN_RANDOM, 150);
    wait_traffic_sent();
    reload_change(smaller, 32'h01, "after a drained opening with smaller limits");
    reload_measure(4'b1111, "after a drained opening with smaller limits");
  endtask

  // A LIMIT of 0 raised on a drained port, and raised with a request
  // waiting for that channel, which keeps the port from draining until a
  // core reset
  task automatic reload_zero();
    int stopped [LANES] = '{0, 10, 10, 10};
    int raised  [LANES] = '{7, 10, 10, 10};
    int sends;
    int answered;

    set_lanes(40.0, 40.0, 1'b0, 0, 1'b0);
    reload_change(stopped, 32'h01, "with LIMIT 0 on channel 0");
    reload_measure(4'b1110, "with LIMIT 0 on channel 0");
    reload_change(raised, 32'h01, "after LIMIT 0 was raised on a drained port");
    reload_measure(4'b1111, "after LIMIT 0 was raised on a drained port");

    // One request for channel 0 waits in the splitter
    reload_change(stopped, 32'h01, "with LIMIT 0 on channel 0 again");
    sends = meet_sends[0];
    offer_on_channel(RELOAD_BASE, reload_index++, 0);
    wait_core(100);
    reload_status(1'b1, 1'b1, 1'b0, 1'b0, 1'b1, "with a request waiting for channel 0 at LIMIT 0");
    meet_write(REG_CTRL, 32'd0);
    for (int reads = 0; reads < meet_count(6); reads++) begin
      wait_core(60);
      reload_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b1, "closed with a request waiting for channel 0");
    end
    meet_write(REG_CREDIT, 32'd7);
    meet_write(REG_CTRL, 32'd1);
    reload_status(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, "after LIMIT 0 was raised with a request waiting");
    reload_config("after LIMIT 0 was raised with a request waiting");

    // The other channels still serve
    answered = completed_count;
    for (int lane = 1; lane < meet_count(LANES); lane++)
      offer_on_channel(RELOAD_BASE, reload_index++, lane);
    for (int cycles = 0; cycles < meet_count(400) && completed_count < answered + 3; cycles++)
      @(negedge core_clk);
    wait_core(100);
    if (completed_count != answered + 3)
      fail($sformatf("%0d of 3 requests to channels 1 to 3 answered with channel 0 stopped",
                     completed_count - answered));
    if (meet_sends[0] != sends + int'(defect("reload_sends")))
      fail($sformatf("channel 0 sent %0d sub-requests after LIMIT 0 was raised without a load",
                     meet_sends[0] - sends));

    // A core reset loses the waiting request and loads the reset limit
    meet_core_reset(10);
    reload_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b0, "after a core reset with channel 0 stopped");
    meet_write(REG_HASH, 32'h01);
    meet_write(REG_CTRL, 32'd1);
    meet_wait_open();
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "after the opening that followed the core reset");
    reload_measure(4'b1111, "after a core reset with channel 0 stopped");
  endtask

  // ==========================================================================
  // reload_edge: a credit counted around the opening cycle
  // ==========================================================================

  // Counters at the old limit and the new one stored, then a reopening with
  // a credit on lane 0 driven DELAY core_clk falling edges after the CTRL
  // write starts. With OWED set it is the one credit the port waits for,
  // otherwise one that nothing owes. Gives the rising edges from the
  // credit's sampling edge to the rise of xreq_ready, which follows the
  // opening cycle.
  task automatic reload_edge_trial(bit owed, int delay, output int offset);
    int    limits [LANES] = '{RELOAD_OLD, RELOAD_OLD, RELOAD_OLD, RELOAD_OLD};
    bit    loaded;
    int    cycles;
    string when;

    reload_change(limits, 32'h01, "before an opening around a credit");
    if (owed) begin
      credit_hold[0] = 1'b1;
      offer_on_channel(RELOAD_BASE, reload_index++, 0);
      while (in_flight != 0 || credit_pending[0] == 0)
        @(negedge core_clk);
      reload_status(1'b1, 1'b1, 1'b1, 1'b0, 1'b1, "with the data back and one credit held");
    end
    meet_write(REG_CTRL, 32'd0);
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), 32'(RELOAD_NEW));

    credit_edge[0]   = 0;
    ready_rise_cycle = 0;
    fork
      meet_write(REG_CTRL, 32'd1);
      begin
        @(negedge hclk);
        repeat (delay)
          @(negedge core_clk);
        #0.1;
        if (owed)
          credit_hold[0] = 1'b0;
        else begin
          excess_pending[0]++;
          expected_errors[0] += 32'd1 << ERR_EXCESS;
        end
      end
    join
    for (cycles = 0; cycles < 200 && (ready_rise_cycle == 0 || credit_edge[0] == 0); cycles++)
      @(negedge core_clk);
    if (ready_rise_cycle == 0 || credit_edge[0] == 0)
      fail($sformatf("no xreq_ready rise or no credit %0d cycles after the CTRL write", cycles));

    // Loaded if the owed credit was counted two cycles or more before the
    // opening cycle
    offset = int'(ready_rise_cycle - credit_edge[0]);
    loaded = !owed || offset >= (defect("reload_threshold") ? 2 : 3);
    when   = $sformatf("after %s credit sampled %0d edges ahead of the xreq_ready rise",
                       reload_text(owed, "an owed", "an unowed"), offset);
    if (loaded_known && status_loaded != loaded)
      fail($sformatf("bench model gives LOADED %0d %s, the credit's cycle %0d", status_loaded, when, loaded));
    status_loaded = loaded;
    loaded_known  = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lane_limit[lane] = loaded ? RELOAD_NEW : RELOAD_OLD;
    note($sformatf("opening %s, counters %s", when, reload_text(loaded, "loaded", "kept")));

    wait_core(4);
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, loaded, when);
    if (!owed)
      meet_check(REG_ERR, expected_errors[0], {"ERR0 ", when});
    reload_measure(4'b0001, when);
  endtask

  // A first trial finds how far the opening lies from the write, and the
  // credit then moves across it an edge at a time
  task automatic reload_edge();
    int offset;
    int base;
    int owed_at [4] = '{0, 0, 0, 0};
    int unowed_at_open;

    set_lanes(40.0, 40.0, 1'b0, 0, 1'b0);
    reload_edge_trial(1'b0, 0, base);
    unowed_at_open = 0;

    for (int step = 0; step < meet_count(8); step++) begin
      reload_edge_trial(1'b1, (base - 5 + step > 0) ? base - 5 + step : 0, offset);
      owed_at[offset >= 3 ? 3 : (offset <= 0 ? 0 : offset)]++;
    end
    for (int step = 0; step < meet_count(4); step++) begin
      reload_edge_trial(1'b0, (base - 3 + step > 0) ? base - 3 + step : 0, offset);
      if (offset == 1)
        unowed_at_open++;
    end

    note($sformatf("owed credits: %0d counted after the opening, %0d in it, %0d in the cycle before, %0d earlier",
                   owed_at[0], owed_at[1], owed_at[2], owed_at[3]));
    if (owed_at[2] == 0 || defect("reload_cover"))
      fail("no owed credit was counted in the cycle before the opening");
    if (owed_at[1] == 0)
      fail("no owed credit was counted in the opening cycle");
    if (owed_at[3] == 0 || owed_at[0] == 0)
      fail("owed credits did not reach both sides of the opening");
    if (unowed_at_open == 0)
      fail("no unowed credit was counted in the opening cycle");
  endtask

  // ==========================================================================
  // reload_reset: core and AHB resets around a limit change, ENABLE set
  // before READY
  // ==========================================================================

  task automatic reload_core_resets();
    int first  [LANES] = '{6, 9, 3, 12};
    int second [LANES] = '{14, 5, 20, 8};

    set_lanes(60.0, 60.0, 1'b0, 0, 1'b0);
    column_base = RELOAD_BASE + 48'h2_0000_0000;
    reload_change(first, 32'h01, "before the core resets");

    // Before the change
    reload_traffic(300);
    meet_core_reset(10);
    reload_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b0, "after a core reset in traffic");
    meet_wait_ready();
    reload_change(second, 32'h01, "after a core reset before the change");
    reload_measure(4'b1111, "after a core reset before the change");

    // Between the CTRL clear and set
    reload_traffic(300);
    meet_write(REG_CTRL, 32'd0);
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), 32'(first[lane]));
    meet_core_reset(10);
    reload_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b0, "after a core reset between the CTRL clear and set");
    reload_config("after a core reset between the CTRL clear and set");
    meet_wait_ready();
    meet_write(REG_HASH, 32'h01);
    meet_write(REG_CTRL, 32'd1);
    meet_wait_open();
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "after the opening that followed");
    reload_measure(4'b1111, "after a core reset between the CTRL clear and set");

    // Right after the set
    reload_change(first, 32'h01, "before a core reset right after the set");
    meet_core_reset(10);
    reload_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b0, "after a core reset right after the set");
    reload_config("after a core reset right after the set");
    meet_wait_ready();
    reload_change(second, 32'h01, "after a core reset right after the set");
    reload_measure(4'b1111, "after a core reset right after the set");

    // During the set, which then waits for the core and takes effect after
    // the reset, so the port opens at READY with the reset values
    meet_write(REG_CTRL, 32'd0);
    reload_wait_drained("before a core reset during the set");
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), 32'(first[lane]));
    fork
      meet_write(REG_CTRL, 32'd1);
      pulse_core_reset(10, 1'b0);
    join
    if (ahb_finish_time < reset_release_time)
      fail("CTRL write met by a core reset finished before the reset ended");
    reload_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b0, "after a core reset during the set");
    reload_config("after a core reset during the set");
    meet_wait_open();
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "after the opening with the reset values");
    reload_config("after the opening with the reset values");

    // CREDITn at the reset value shows the reset, and the port is set up again
    reload_change(first, 32'h01, "after a core reset during the set");
    reload_measure(4'b1111, "after a core reset during the set");
  endtask

  task automatic reload_ahb_resets();
    int          first  [LANES] = '{6, 9, 3, 12};
    int          second [LANES] = '{14, 5, 20, 8};
    int          target [LANES];
    logic [31:0] value;
    logic [31:0] control;
    longint      from;

    set_lanes(60.0, 60.0, 1'b0, 0, 1'b0);
    column_base = RELOAD_BASE + 48'h3_0000_0000;
    reload_change(second, 32'h01, "before the AHB resets");

    // Before the change, in traffic
    start_traffic(PATTERN_RANDOM, -1);
    wait_core(150);
    hresetn = 1'b0;
    wait_hclk(3);
    hresetn = 1'b1;
    wait_core(150);
    traffic_remaining = 0;
    wait_traffic_sent();
    reload_change(first, 32'h01, "after an AHB reset before the change");
    reload_measure(4'b1111, "after an AHB reset before the change");

    // Between the CTRL clear and set, a CREDIT0 write cut at each phase
    for (int reset_at = 1; reset_at <= meet_count(3); reset_at++) begin
      for (int lane = 0; lane < LANES; lane++)
        target[lane] = (reset_at % 2 == 1) ? second[lane] : first[lane];
      meet_write(REG_CTRL, 32'd0);
      reload_wait_drained("before a CREDIT0 write cut by hresetn");
      for (int lane = 1; lane < meet_count(LANES); lane++)
        meet_write(REG_CREDIT + 12'(4 * lane), 32'(target[lane]));
      reload_cut_write(REG_CREDIT, 32'(target[0]), reset_at);
      meet_read(REG_CREDIT, value);
      if (value !== 32'(cfg_credit[0]) && value !== 32'(target[0]))
        fail($sformatf("CREDIT0 reads %h after a write cut by hresetn at edge %0d, expected %h or %h", value,
                       reset_at, cfg_credit[0], target[0]));
      note($sformatf("CREDIT0 write cut at edge %0d %s", reset_at,
                     reload_text(value == 32'(target[0]), "took effect", "was lost")));
      cfg_credit[0] = value[5:0];
      meet_write(REG_CTRL, 32'd1);
      reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, $sformatf("after a CREDIT0 write cut at edge %0d", reset_at));
      reload_measure(4'b1111, $sformatf("after a CREDIT0 write cut at edge %0d", reset_at));
    end

    // Step 1 cut at each phase. OPEN stays 1 if the clear was lost, and
    // software repeats it.
    for (int reset_at = 1; reset_at <= meet_count(3); reset_at++) begin
      reload_cut_write(REG_CTRL, 32'd0, reset_at);
      meet_read(REG_STATUS, value);
      meet_read(REG_CTRL, control);
      note($sformatf("CTRL clear cut at edge %0d %s", reset_at,
                     reload_text(control[0], "was lost", "took effect")));
      if (value[STATUS_OPEN] !== control[0] || control[31:1] !== '0)
        fail($sformatf("STATUS reads %h and CTRL %h after a CTRL clear cut by hresetn at edge %0d", value, control,
                       reset_at));
      if (control[0])
        meet_write(REG_CTRL, 32'd0);
      else
        model_write(REG_CTRL, 32'd0, 3'd2);
      reload_wait_drained($sformatf("after a CTRL clear cut at edge %0d", reset_at));
      meet_write(REG_CTRL, 32'd1);
      reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, $sformatf("after a CTRL clear cut at edge %0d", reset_at));
    end

    // Right after the set
    meet_write(REG_CTRL, 32'd0);
    reload_wait_drained("before an AHB reset right after the set");
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), 32'(second[lane]));
    meet_write(REG_CTRL, 32'd1);
    hresetn = 1'b0;
    wait_hclk(2);
    hresetn = 1'b1;
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "after an AHB reset right after the set");
    reload_measure(4'b1111, "after an AHB reset right after the set");

    // The set itself cut at each phase
    for (int reset_at = 1; reset_at <= meet_count(3); reset_at++) begin
      for (int lane = 0; lane < LANES; lane++)
        target[lane] = (reset_at % 2 == 1) ? first[lane] : second[lane];
      meet_write(REG_CTRL, 32'd0);
      reload_wait_drained("before a CTRL write cut by hresetn");
      for (int lane = 0; lane < meet_count(LANES); lane++)
        meet_write(REG_CREDIT + 12'(4 * lane), 32'(target[lane]));
      from             = core_cycle;
      ready_rise_cycle = 0;
      reload_cut_write(REG_CTRL, 32'd1, reset_at);
      meet_read(REG_CTRL, value);
      note($sformatf("CTRL write cut at edge %0d %s", reset_at,
                     reload_text(value[0], "took effect", "was lost")));
      if (value[0]) begin
        model_write(REG_CTRL, 32'd1, 3'd2);
        model_reopen(from, core_cycle);
      end
      else
        meet_write(REG_CTRL, 32'd1);
      reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, $sformatf("after a CTRL write cut at edge %0d", reset_at));
      reload_measure(4'b1111, $sformatf("after a CTRL write cut at edge %0d", reset_at));
    end
  endtask

  // ENABLE and new limits written in the quiet window, while the old work
  // still comes back from the controllers
  task automatic reload_ready();
    int first  [LANES] = '{6, 9, 3, 12};
    int second [LANES] = '{14, 5, 20, 8};

    set_lanes(300.0, 300.0, 1'b0, 0, 1'b0);
    column_base = RELOAD_BASE + 48'h4_0000_0000;
    reload_change(first, 32'h01, "before ENABLE set in the quiet window");
    reload_traffic(400);
    meet_core_reset(10);
    reload_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b0, "in the quiet window with old work in the controllers");
    meet_write(REG_HASH, 32'h01);
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), 32'(second[lane]));
    meet_write(REG_CTRL, 32'd1);
    reload_status(1'b0, 1'b0, 1'b1, 1'b1, 1'b0, "with ENABLE set before READY");
    reload_config("with ENABLE set before READY");
    meet_wait_open();
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "after READY rose with ENABLE set");
    reload_measure(4'b1111, "after READY rose with ENABLE set");
  endtask

  // ==========================================================================
  // reload_rate: the column walk after a reload to the reset limit
  // ==========================================================================

  // The controllers return a credit 60 to 100 cycles after the sub-request,
  // a loop the reset limit covers and a limit of 4 does not
  task automatic reload_rate();
    int  narrow [LANES] = '{4, 4, 4, 4};
    int  normal [LANES] = '{16, 16, 16, 16};
    real bytes_per_cycle;

    set_lanes(200.0, 200.0, 1'b0, 0, 1'b0);
    column_base  = RELOAD_BASE + 48'h5_0000_0000;
    column_index = 0;
    reload_change(narrow, 32'h40, "at a limit of 4");
    start_traffic(PATTERN_COLUMN, 200);
    wait_traffic_sent();
    meet_drain();

    for (int lane = 0; lane < LANES; lane++)
      early_credit[lane] = 1'b1;
    credit_delay_min = 60;
    credit_delay_max = 100;
    reload_change(normal, 32'h40, "after a reload at the reset limit");

    clear_lane_peaks();
    window_beats  = 0;
    window_cycles = 0;
    start_traffic(PATTERN_COLUMN, 3200);
    wait_completed(completed_count + 256);
    measure_on = 1'b1;
    wait_traffic_sent();
    measure_on = 1'b0;
    meet_drain();

    bytes_per_cycle = 32.0 * real'(window_beats) / real'(window_cycles);
    note($sformatf("steady window of %0d cycles after the reload, %0d response beats, lane peaks %0d %0d %0d %0d",
                   window_cycles, window_beats, lane_peak[0], lane_peak[1], lane_peak[2], lane_peak[3]));
    $display("FIGURE reload_bytes_per_cycle %0.2f", bytes_per_cycle);
    if (bytes_per_cycle < 30.0)
      fail($sformatf("column walk after a reload to the reset limit gives %0.2f bytes per cycle, below 30",
                     bytes_per_cycle));
  endtask

  // ==========================================================================
  // registers: a limit change and an opening in flight
  // ==========================================================================

  // Called by the registers run, so that the twelve runs reopen the port
  // with and without a load
  task automatic reload_registers();
    int first  [LANES] = '{5, 3, 9, 2};
    int second [LANES] = '{11, 7, 4, 13};

    set_lanes(40.0, 40.0, 1'b0, 0, 1'b0);
    meet_drain();
    reload_change(first, 32'h01, "at a limit change in the registers run");
    reload_measure(4'b1111, "after a limit change in the registers run");

    // Every lane at its limit, new limits written while closed
    reload_fill(4'b1111, "before an opening in flight in the registers run");
    meet_write(REG_CTRL, 32'd0);
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), 32'(second[lane]));
    reload_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "closed in flight after CREDITn writes");

    // The opening keeps the counters, so no lane sends with its credits held
    meet_write(REG_CTRL, 32'd1);
    reload_status(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, "after an opening in flight in the registers run");
    reload_config("after an opening in flight in the registers run");
    wait_core(100);
    reload_release();
    reload_measure(4'b1111, "with the limits kept by an opening in flight");

    // The next drained opening loads the stored limits
    meet_write(REG_CTRL, 32'd0);
    reload_wait_drained("before the stored limits are loaded");
    meet_write(REG_CTRL, 32'd1);
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "after the stored limits were loaded");
    reload_measure(4'b1111, "after the stored limits were loaded");
  endtask

  // ==========================================================================
  // reload_excess: an extra credit while others are owed (review E-5)
  // ==========================================================================

  // Credit control from a falling edge of core_clk, after the lane models
  // have driven it
  task automatic reload_credit_edge();
    @(negedge core_clk);
    #0.1;
  endtask

  // One credit on LANE that its controller does not owe, while the owed
  // ones stay held. The port takes it in place of an owed credit, so the
  // bench counts one credit fewer owed and one more free.
  task automatic reload_extra_credit(int lane);
    int held;
    reload_credit_edge();
    held                 = credit_pending[lane];
    credit_pending[lane] = 0;
    excess_pending[lane] = 1;
    credit_hold[lane]    = 1'b0;
    while (excess_pending[lane] != 0)
      @(negedge core_clk);
    #0.1;
    credit_hold[lane]    = 1'b1;
    credit_pending[lane] = held;
    if (!defect("excess_owed"))
      owed_credits[lane]--;
    lane_occupancy[lane]--;
  endtask

  // COUNT of the credits that LANE holds back go, the rest stay held
  task automatic reload_return_credits(int lane, int count);
    int held;
    reload_credit_edge();
    held                 = credit_pending[lane] - count;
    credit_pending[lane] = count;
    credit_hold[lane]    = 1'b0;
    while (credit_pending[lane] != 0)
      @(negedge core_clk);
    #0.1;
    credit_hold[lane]    = 1'b1;
    credit_pending[lane] = held;
  endtask

  // Three sub-requests on lane 0, their data back and their credits held
  task automatic reload_three_owed(string when);
    credit_hold[0] = 1'b1;
    for (int index = 0; index < meet_count(3); index++)
      offer_on_channel(RELOAD_BASE, reload_index++, 0);
    reload_wait_answered(when);
    wait_core(20);
    reload_status(1'b1, 1'b1, 1'b1, 1'b0, 1'b1, when);
  endtask

  task automatic reload_excess();
    int limits  [LANES] = '{4, 4, 4, 4};
    int changed [LANES] = '{6, 4, 4, 4};
    int sends;
    int expected;
    int cycles;

    set_lanes(40.0, 40.0, 1'b0, 0, 1'b0);
    reload_change(limits, 32'h01, "before an extra credit");

    // The extra credit counts as an owed one, so nothing is counted yet
    reload_three_owed("with three credits owed");
    reload_extra_credit(0);
    wait_core(20);
    if (defect("excess_early"))
      expected_errors[0] += 32'd1 << ERR_EXCESS;
    reload_status(1'b1, 1'b1, 1'b1, 1'b0, 1'b1, "after an extra credit with three owed");
    meet_check(REG_ERR, expected_errors[0], "ERR0 after an extra credit with three owed");

    // The counter holds one credit more than the controller has room for
    sends = meet_sends[0];
    for (int index = 0; index < meet_count(4); index++)
      offer_on_channel(RELOAD_BASE, reload_index++, 0);
    for (cycles = 0; cycles < 400 && (offer_queue.size() > 0 || offer_active || meet_sends[0] < sends + 2); cycles++)
      @(negedge core_clk);
    wait_core(40);
    expected = defect("excess_sends") ? 1 : 2;
    if (meet_sends[0] - sends != expected || expect_granule[0].size() != 4 - expected)
      fail($sformatf("lane 0 sent %0d of 4 sub-requests after an extra credit with three owed at limit 4, expected %0d",
                     meet_sends[0] - sends, expected));

    // The last of the returns finds nothing outstanding
    error_event();
    reload_release();
    lane_occupancy[0]++;
    expected_errors[0] += 32'd1 << ERR_EXCESS;
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "after every credit came back");
    meet_check(REG_ERR, expected_errors[0], "ERR0 after every credit came back");
    reload_measure(4'b0001, "after an extra credit");

    // All but one owed credit back: DRAINED one credit early
    reload_three_owed("with three credits owed again");
    reload_extra_credit(0);
    reload_return_credits(0, 2);
    wait_core(20);
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "with one credit owed after an extra one");
    meet_check(REG_ERR, expected_errors[0], "ERR0 with one credit owed after an extra one");

    // A limit change then loads, and the owed credit comes back after the
    // load with nothing outstanding
    reload_change(changed, 32'h01, "at a DRAINED that rose one credit early");
    error_event();
    reload_return_credits(0, 1);
    lane_occupancy[0]++;
    expected_errors[0] += 32'd1 << ERR_EXCESS;
    wait_core(20);
    reload_status(1'b1, 1'b1, 1'b1, 1'b1, 1'b1, "after the owed credit came back after the load");
    meet_check(REG_ERR, expected_errors[0], "ERR0 after the owed credit came back after the load");
    if (defect("excess_limit"))
      lane_limit[0]++;
    reload_measure(4'b0001, "after the owed credit came back after the load");
  endtask

  // ==========================================================================
  // reload_hash: a HASH write cut by hresetn during a limit change
  // ==========================================================================

  // Trial T cuts the data phase at hclk edge 1 + T mod 3 after a wait of
  // T / 3 hclk cycles, so that the cuts meet the core clock at other
  // phases. Even trials write CREDITn as well, which clears LOADED, and odd
  // trials cut the write before the port has drained.
  task automatic reload_hash_cut();
    int          limits  [LANES] = '{10, 10, 10, 10};
    int          changed [LANES] = '{7, 12, 9, 14};
    logic [31:0] hashes  [4]     = '{32'h01, 32'h60, 32'h11, 32'h20};
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    bit          credits;
    int          reset_at;
    int          taken;
    int          lost;
    string       when;

    set_lanes(40.0, 120.0, 1'b1, 0, 1'b0);
    column_base = RELOAD_BASE + 48'h6_0000_0000;
    reload_change(limits, 32'h40, "before the HASH writes cut by hresetn");
    taken = 0;
    lost  = 0;

    for (int trial = 0; trial < meet_count(12); trial++) begin
      credits  = trial % 2 == 0;
      reset_at = 1 + trial % 3;
      previous = model_read(REG_HASH);
      written  = hashes[trial % 4] ^ ((previous == hashes[trial % 4]) ? 32'h40 : 32'h0);
      when     = $sformatf("after a HASH write cut at edge %0d in trial %0d", reset_at, trial);
      reload_traffic(100);
      meet_write(REG_CTRL, 32'd0);
      if (credits) begin
        reload_wait_drained($sformatf("before a HASH write cut at edge %0d in trial %0d", reset_at, trial));
        for (int lane = 0; lane < meet_count(LANES); lane++)
          meet_write(REG_CREDIT + 12'(4 * lane), 32'(trial % 4 == 0 ? changed[lane] : limits[lane]));
      end

      // Old or new value, no other register touched
      wait_hclk(trial / 3);
      reload_cut_write(REG_HASH, written, reset_at);
      meet_read(REG_HASH, value);
      if (value !== previous && value !== written)
        fail($sformatf("HASH reads %h %s, expected %h or %h", value, when, previous, written));
      if (value === written)
        taken++;
      else
        lost++;
      note($sformatf("HASH write cut at edge %0d in trial %0d %s", reset_at, trial,
                     reload_text(value === written, "took effect", "was lost")));
      model_write(REG_HASH, defect("hash_other") ? previous ^ written ^ value : value, 3'd2);
      reload_config(when);
      if (!credits)
        reload_wait_drained(when);
      reload_status(1'b1, 1'b0, 1'b1, 1'b1, !credits, {"closed and drained ", when});

      // Every granule after the opening takes the HASH read back
      meet_write(REG_CTRL, 32'd1);
      reload_status(1'b1, 1'b1, 1'b1, 1'b1, !defect("hash_loaded"), {"at the opening ", when});
      start_traffic(PATTERN_RANDOM, 60);
      wait_traffic_sent();
      meet_drain();
    end

    note($sformatf("cut HASH writes: %0d took effect, %0d were lost", taken, lost));
    if (taken == 0 || lost == 0 || defect("hash_cover"))
      fail($sformatf("cut HASH writes did not reach both outcomes: %0d took effect, %0d were lost", taken, lost));
  endtask

  // ==========================================================================
  // The reload runs
  // ==========================================================================

  task automatic test_reload();
    case (test_name)
      "reload_limits": begin
        if (reload_part("busy"))
          reload_busy();
        if (reload_part("idle"))
          reload_idle();
        if (reload_part("zero"))
          reload_zero();
      end
      "reload_edge":
        reload_edge();
      "reload_excess":
        reload_excess();
      "reload_hash":
        reload_hash_cut();
      "reload_reset": begin
        if (reload_part("core"))
          reload_core_resets();
        if (reload_part("ahb"))
          reload_ahb_resets();
        if (reload_part("ready"))
          reload_ready();
      end
      default:
        reload_rate();
    endcase
    final_checks();
  endtask
