// ============================================================================
// tag_runs.svh    Bench run that fills every tag
// ============================================================================

  // ==========================================================================
  // Tag fill state
  // ==========================================================================

  localparam logic [47:0] TAG_FILL_BASE   = 48'h0090_0000_0000;
  localparam int          TAG_FILL_TRIALS = 5;
  localparam int          TAG_FILL_HOLD   = 3000;
  localparam int          TAG_FILL_WAIT   = 64;
  localparam int          TAG_FILL_GAPS   = 10;

  // Idle cycles before the request that takes the last tag, one a trial
  localparam int TAG_FILL_LAST [TAG_FILL_TRIALS] = '{1, 2, 0, 9, 5};

  int          tag_fill_trial;
  bit          tag_fill_on;
  int          tag_fill_taken;
  bit          tag_fill_offered;
  int          tag_fill_idle;
  int          tag_fill_last_gap;
  int          tag_fill_low_cycles;
  int          tag_fill_high_cycles;
  int          tag_fill_gaps [TAG_FILL_GAPS];

  // Idle cycles after acceptance INDEX - 1, before request INDEX
  function automatic int tag_fill_gap(int trial, int index);
    if (index == TAGS - 1)
      return TAG_FILL_LAST[trial];
    case (trial)
      0:       return 1;
      1:       return 2;
      2:       return 1 + index % 9;
      3:       return 9 - index % 9;
      default: return random_range(STREAM_TEST, 1, 9);
    endcase
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Sampled at the edge, before the port's flops move. No tag retires
  // while the monitor is on, so the tags in use are the requests taken.
  always @(posedge core_clk) begin : tag_fill_monitor
    if (tag_fill_on) begin
      if (xreq_valid === 1'b1 && !tag_fill_offered) begin
        tag_fill_offered = 1'b1;
        if (tag_fill_taken > 0)
          tag_fill_gaps[tag_fill_idle < TAG_FILL_GAPS ? tag_fill_idle : TAG_FILL_GAPS - 1]++;
        if (tag_fill_taken == TAGS - 1)
          tag_fill_last_gap = tag_fill_idle;
      end
      if (xreq_valid !== 1'b1)
        tag_fill_idle++;

      // Ready exactly while a tag is free
      if (port_opened && tag_fill_taken < TAGS && xreq_ready !== 1'b1) begin
        if (tag_fill_low_cycles == 0)
          fail($sformatf("trial %0d: xreq_ready low with %0d of %0d tags in use and the port open", tag_fill_trial,
                         tag_fill_taken, TAGS));
        tag_fill_low_cycles++;
      end
      if (tag_fill_taken >= TAGS && xreq_ready !== 1'b0) begin
        if (tag_fill_high_cycles == 0)
          fail($sformatf("trial %0d: xreq_ready high with all %0d tags in use", tag_fill_trial, TAGS));
        tag_fill_high_cycles++;
      end

      if (xreq_valid === 1'b1 && xreq_ready === 1'b1) begin
        tag_fill_taken++;
        tag_fill_offered = 1'b0;
        tag_fill_idle    = 0;
      end
    end
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  // A quarter cycle after the falling edge, once the driver has offered
  // and judged the acceptance at the next rising edge
  task automatic tag_fill_edge();
    @(negedge core_clk);
    #(core_period / 4.0);
  endtask

  // The driver offers a queued request at the next falling edge, so one
  // queued now follows the acceptance with no idle cycle
  task automatic tag_fill_offer(logic [47:0] base, int index, int gap);
    for (int cycle = 0; cycle < gap; cycle++)
      tag_fill_edge();
    offer_granule(base + 48'(index) * 48'h40);
  endtask

  // With HASH = 0x01 (linear) request INDEX goes to channel INDEX mod 4,
  // so a channel gets at most 32 sub-requests, exactly 32 at 128 tags. An
  // entry is held until its data return, which never comes here, and a
  // 33rd sub-request would wait for an entry and stop the port before the
  // tags run out. Credits come back a few cycles after each sub-request.
  task automatic tag_fill(int trial);
    logic [47:0] base;
    int          first_taken;
    int          waited;
    int          index;
    bit          stuck;

    base        = TAG_FILL_BASE + 48'(trial) * 48'h10_0000;
    first_taken = accepted_count;
    stuck       = 1'b0;

    tag_fill_trial       = trial;
    tag_fill_taken       = 0;
    tag_fill_offered     = 1'b0;
    tag_fill_idle        = 0;
    tag_fill_last_gap    = -1;
    tag_fill_low_cycles  = 0;
    tag_fill_high_cycles = 0;
    tag_fill_on          = 1'b1;

    // One request after each acceptance, and one more to hold offered
    for (index = 0; index <= TAGS && !stuck; index++) begin
      tag_fill_offer(base, index, index == 0 ? 0 : tag_fill_gap(trial, index));
      if (index < TAGS) begin
        waited = 0;
        while (accepted_count == first_taken + index && waited < TAG_FILL_WAIT) begin
          tag_fill_edge();
          waited++;
        end
        stuck = accepted_count == first_taken + index;
      end
    end
    wait_core(TAG_FILL_HOLD);
    tag_fill_on = 1'b0;

    // Tags alone bind
    if (tag_fill_taken != TAGS)
      fail($sformatf("trial %0d: %0d requests accepted with no tag retired, expected %0d", trial, tag_fill_taken,
                     TAGS));
    if (!stuck && tag_fill_last_gap != TAG_FILL_LAST[trial])
      fail($sformatf("trial %0d: request %0d offered %0d idle cycles after the acceptance before it, planned %0d",
                     trial, TAGS, tag_fill_last_gap, TAG_FILL_LAST[trial]));
    for (int lane = 0; lane < LANES; lane++)
      if (expect_granule[lane].size() != 0)
        fail($sformatf("trial %0d: lane %0d still waits for %0d sub-requests of accepted requests", trial, lane,
                       expect_granule[lane].size()));
    note($sformatf("trial %0d: %0d accepted, xreq_ready low in %0d cycles with a tag free, high in %0d with none",
                   trial, tag_fill_taken, tag_fill_low_cycles, tag_fill_high_cycles));

    // Data back, the waiting request taken
    lanes_held = 1'b0;
    drain();
    lanes_held = 1'b1;
  endtask

  task automatic test_tag_fill();
    logic [31:0] value;

    set_lanes(20.0, 60.0, 1'b0, 0, 1'b0);
    credit_delay_max = 4;
    for (int lane = 0; lane < LANES; lane++)
      early_credit[lane] = 1'b1;
    lanes_held = 1'b1;

    for (int trial = 0; trial < TAG_FILL_TRIALS; trial++) begin
      if (trial > 0)
        pulse_core_reset(20, 1'b0);
      open_port(32'h01, 63, 63, 63, 63);
      if (trial == 0) begin
        reg_read(REG_PARAM, value);
        if (value !== 32'(TAGS))
          fail($sformatf("PARAM reads %h, the bench is built for %0d tags", value, TAGS));
      end
      tag_fill(trial);
    end

    note($sformatf("idle cycles before an offer, 0 to 9: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", tag_fill_gaps[0],
                   tag_fill_gaps[1], tag_fill_gaps[2], tag_fill_gaps[3], tag_fill_gaps[4], tag_fill_gaps[5],
                   tag_fill_gaps[6], tag_fill_gaps[7], tag_fill_gaps[8], tag_fill_gaps[9]));
    lanes_held = 1'b0;
    final_checks();
  endtask
