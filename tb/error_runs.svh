// ============================================================================
// error_runs.svh    Bench runs of STATUS.ERROR, the error summary
// ============================================================================

  // ==========================================================================
  // Error run state
  // ==========================================================================

  localparam logic [47:0] ERROR_BASE = 48'h0080_0000_0000;
  localparam int          ERROR_KINDS = 4;

  // Sweep of case c, in core cycles from the start of a trial
  localparam int ERROR_SWEEP_FROM = 0;
  localparam int ERROR_SWEEP_TO   = 11;

  string       error_table_path;
  logic [31:0] error_status;

  initial begin
    if (!$value$plusargs("error_table=%s", error_table_path))
      error_table_path = "tests/cases/error_summary.txt";
  end

  // Kinds in the order of the ERRn fields
  function automatic string error_kind_text(int kind);
    case (kind)
      0:       return "a stray beat";
      1:       return "a beat out of order";
      2:       return "a beat lost to a full lane buffer";
      default: return "an excess credit";
    endcase
  endfunction

  // ==========================================================================
  // Reference model table
  // ==========================================================================

  // Each line of the model's table against the bench's own rule
  function automatic void error_table_check();
    int          file;
    int          rows;
    int          fields;
    int          line_number;
    string       line;
    int          error;
    int          counted;
    int          write;
    logic [11:0] addr;
    int          size;
    logic [31:0] data;
    int          core_reset;
    int          next;

    file = $fopen(error_table_path, "r");
    if (file == 0) begin
      fail($sformatf("error table %s cannot be read", error_table_path));
      return;
    end
    rows        = 0;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      fields = $sscanf(line, "%d %d %d %h %d %h %d %d", error, counted, write, addr, size, data, core_reset, next);
      if (fields != 8) begin
        fail($sformatf("error table %s line %0d cannot be read: %s", error_table_path, line_number, line));
        continue;
      end
      rows++;
      if (int'(error_rule(1'(error), 1'(counted), 1'(write), addr, 3'(size), data, 1'(core_reset))) != next)
        fail($sformatf("error table %s line %0d: the bench's rule gives %0d, the model %0d", error_table_path,
                       line_number, 1 - next, next));
    end
    $fclose(file);
    if (rows == 0)
      fail($sformatf("error table %s holds no row", error_table_path));
    note($sformatf("bench rule of STATUS.ERROR agrees with %0d rows of the model's table", rows));
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Until the bench knows ERROR again, at most ERROR_SETTLE_FAST cycles
  // after the lanes fall idle. The error monitor looks at least once first.
  task automatic error_settle();
    int cycles;
    @(negedge core_clk);
    #0.1;
    for (cycles = 0; cycles < 4000 && error_expected(core_cycle) == 2; cycles++)
      @(negedge core_clk);
    if (error_expected(core_cycle) == 2)
      fail($sformatf("STATUS.ERROR still unknown to the bench after %0d cycles", cycles));
  endtask

  // The check of case NAME: ERROR as the case states it, which the bench's
  // own record must give as well
  task automatic error_case(string name, bit expected);
    longint from;
    from = core_cycle;
    meet_read(REG_STATUS, error_status);
    if (error_expected(from) != int'(expected))
      fail($sformatf("case %s: the bench's record gives ERROR %0d, the case states %0d", name, error_expected(from),
                     expected));
    if (error_status[STATUS_ERROR] !== expected)
      fail($sformatf("case %s: STATUS reads %h, ERROR not %0d", name, error_status, expected));
  endtask

  // A write of case NAME with ERROR at 1, which leaves bits 4:0 as they
  // were (case i)
  task automatic error_write_case(string name, logic [11:0] addr, logic [31:0] data, logic [2:0] size, bit expected);
    logic [31:0] previous;
    meet_read(REG_STATUS, previous);
    if (previous[STATUS_ERROR] !== 1'b1)
      fail($sformatf("case %s, before the write: STATUS reads %h, ERROR not 1", name, previous));
    reg_write(addr, data, size);
    error_case(name, expected);
    if (error_status[4:0] !== previous[4:0])
      fail($sformatf("case i, %s: STATUS bits 4:0 read %h before the write and %h after it", name, previous[4:0],
                     error_status[4:0]));
  endtask

  task automatic error_clear_write(string name);
    error_settle();
    meet_write(REG_STATUS, 32'h0000_0020);
    error_case({name, ", before the event"}, 1'b0);
  endtask

  // One event of KIND on LANE at the lane rate, booked in ERRn
  task automatic error_inject(int kind, int lane);
    case (kind)
      0: begin
        for (int beat = 0; beat < meet_count(8); beat++)
          raw_beats[lane].push_back(lane_beat(9, beat));
        expected_errors[lane] += 32'd8 << ERR_STRAY;
      end
      1: begin
        raw_beats[lane].push_back(lane_beat(3, 5));
        expected_errors[lane] += 32'd1 << ERR_ORDER;
      end
      default: begin
        excess_pending[lane]++;
        expected_errors[lane] += 32'd1 << ERR_EXCESS;
      end
    endcase
    error_settle();
  endtask

  // ==========================================================================
  // A beat lost to a full lane buffer, alone
  // ==========================================================================

  // Beats back to back on LANE from a fixed phase of core_clk, then idle
  // cycles until its buffer is empty
  task automatic error_burst(int lane, logic [72:0] beats [$]);
    @(negedge core_clk);
    #0.01;
    foreach (beats[index])
      raw_beats[lane].push_back(beats[index]);
    for (int index = 0; index < meet_count(240); index++)
      raw_beats[lane].push_back('0);
    while (raw_beats[lane].size() > 0)
      @(negedge core_clk);
    wait_core(20);
  endtask

  function automatic logic [72:0] error_lone_beat(int index);
    return {1'b1, 5'(index), 3'd3, beat_data(42'h0EE_0000_0000, index)};
  endfunction

  // COUNT lone beats with GAP idle lane cycles after the eighth, and the
  // beats lost to the full buffer
  task automatic error_burst_loss(int lane, int count, int gap, output int lost);
    logic [72:0] beats [$];
    logic [31:0] value;
    for (int index = 0; index < count; index++) begin
      if (index == 8)
        for (int idle = 0; idle < gap; idle++)
          beats.push_back('0);
      beats.push_back(error_lone_beat(index));
    end
    error_event();
    error_burst(lane, beats);
    meet_read(REG_ERR + 12'(4 * lane), value);
    lost = int'(value[23:16]);
    meet_write(REG_ERR + 12'(4 * lane), 32'd0);
  endtask

  // With the lane at twice the core rate the buffer gains a beat every two
  // lane cycles, and every idle lane cycle in the burst lets it take one
  // beat more. The longest burst without a loss is found with lone beats,
  // then the gap that makes the loss fall on the last beat of a whole
  // number of granules. Sent as good granules, that burst loses its last
  // beat, beat 7, and no later beat counts ORDER.
  task automatic error_lone_overflow(int lane, string name);
    logic [72:0] beats [$];
    int          low;
    int          high;
    int          middle;
    int          lost;
    int          fits;
    int          granules;
    int          gap;
    int          tries;
    bit          found;
    int          entry;
    int          source;

    rx_period[lane] = core_period / 2.0;
    wait_core(20);

    low  = 64;
    high = 256;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      error_burst_loss(lane, middle, 0, lost);
      if (lost == 0)
        low = middle;
      else
        high = middle;
    end
    fits     = low;
    granules = (fits + 8) / 8;
    gap      = 8 * granules - 1 - fits;

    // The gap, checked on lone beats: one beat fewer is taken whole, and the
    // full burst loses its last beat alone
    found = 1'b0;
    for (tries = 0; tries < meet_count(6) && !found; tries++) begin
      error_burst_loss(lane, 8 * granules - 1, gap, lost);
      if (lost != 0) begin
        gap++;
        continue;
      end
      error_burst_loss(lane, 8 * granules, gap, lost);
      if (lost == 1)
        found = 1'b1;
      else if (lost == 0 && gap > 0)
        gap--;
      else
        break;
    end
    note($sformatf("lane %0d takes %0d beats at twice the rate, %0d granules with a gap of %0d lose the last", lane,
                   fits, granules, gap));
    if (!found) begin
      fail($sformatf("case %s: no gap found that makes the burst lose its last beat alone", name));
      rx_period[lane] = core_period;
      return;
    end
    error_clear_write(name);

    // Granules held by the controller, then sent in the burst
    lane_held[lane] = 1'b1;
    for (int index = 0; index < granules; index++)
      offer_on_channel(ERROR_BASE + 48'(lane) * 48'h10_0000, index, lane);
    while (expect_granule[lane].size() != 0 || sub_order[lane].size() < granules)
      @(negedge core_clk);
    wait_core(20);
    for (int index = 0; index < granules; index++) begin
      entry = sub_order[lane][index];
      if (index == 1)
        for (int idle = 0; idle < gap; idle++)
          beats.push_back('0);
      for (int beat = 0; beat < 8; beat++)
        beats.push_back({1'b1, 5'(entry), 3'(beat), beat_data(sub_granule[lane][entry], beat)});
    end
    expected_errors[lane] += 32'd1 << ERR_OVERFLOW;
    error_burst(lane, beats);

    // Every granule back at the controller, the last one abandoned
    for (int index = 0; index < granules; index++) begin
      entry = sub_order[lane][0];
      sub_order[lane].delete(0);
      sub_busy[lane][entry] = 1'b0;
      lane_busy[lane]--;
      credit_pending[lane]++;
      if (index == granules - 1) begin
        source = sub_src[lane][entry];
        src_lost[source] = 1'b1;
        lost_count++;
      end
    end
    lane_held[lane] = 1'b0;
    rx_period[lane] = core_period;

    error_settle();
    meet_check(REG_ERR + 12'(4 * lane), expected_errors[lane], $sformatf("case %s: ERR%0d", name, lane));
    error_case(name, 1'b1);
  endtask

  // ==========================================================================
  // Case c: an event in the core cycle of the clearing write
  // ==========================================================================

  // Both clocks return to one phase every PERIOD ns, and a trial that starts
  // there has its writes performed in the same core cycle whatever their
  // address, since the handshake does not depend on it
  function automatic realtime error_common_period();
    longint core_ps;
    longint hclk_ps;
    longint a;
    longint b;
    longint rest;
    core_ps = 2 * longint'(core_period * 500.0);
    hclk_ps = 2 * longint'(hclk_period * 500.0);
    a = core_ps;
    b = hclk_ps;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return real'(core_ps / a * hclk_ps) / 1000.0;
  endfunction

  // A clearing write to ADDR from the next start of the common phase, with
  // an excess credit on lane 2 driven at the falling edge OFFSET + 1 after
  // that start
  task automatic error_timed_clear(logic [11:0] addr, int offset, realtime period);
    realtime start;
    start = $ceil(($realtime + 20.0) / period) * period + 0.1;
    #(start - $realtime);
    fork
      meet_write(addr, addr == REG_STATUS ? 32'h0000_0020 : 32'd0);
      begin
        repeat (offset)
          @(negedge core_clk);
        #0.1;
        excess_pending[2]++;
        expected_errors[2] += 32'd1 << ERR_EXCESS;
        error_event();
      end
    join
    wait_core(10);
  endtask

  // Each offset is tried with a STATUS clear and with an ERR2 clear at the
  // same phase. An event in the core cycle of an ERR2 clear is counted
  // (section 9 of the interface specification), one a cycle earlier is
  // cleared, so the first offset at which ERR2 keeps the event is the
  // cycle of the write. ERROR must follow ERR2 at every offset, and at that
  // one it shows the event in the cycle of the clearing write.
  task automatic error_same_cycle();
    string       name;
    realtime     period;
    logic [31:0] value;
    int          kept_status [ERROR_SWEEP_TO + 1];
    int          kept_count  [ERROR_SWEEP_TO + 1];
    int          same;
    string       outcome;

    name   = "c, an event in the core cycle of the clearing write";
    period = error_common_period();
    note($sformatf("case c trials start every %0.1f ns", period));
    excess_pending[2]++;
    expected_errors[2] += 32'd1 << ERR_EXCESS;
    error_settle();

    for (int offset = ERROR_SWEEP_FROM; offset <= meet_count(ERROR_SWEEP_TO); offset++) begin
      error_timed_clear(REG_STATUS, offset, period);
      meet_read(REG_STATUS, value);
      kept_status[offset] = int'(value[STATUS_ERROR]);
      error_adopt(value[STATUS_ERROR]);

      error_timed_clear(REG_ERR + 12'h8, offset, period);
      meet_read(REG_ERR + 12'h8, value);
      kept_count[offset]  = int'(value[31:24]);
      expected_errors[2] = value;
      if (value[23:0] != '0 || value[31:24] > 8'd1)
        fail($sformatf("case %s: ERR2 reads %h after a clear met by one excess credit", name, value));
      error_settle();
    end

    same    = -1;
    outcome = "";
    for (int offset = ERROR_SWEEP_FROM; offset <= meet_count(ERROR_SWEEP_TO); offset++)
      outcome = {outcome, $sformatf(" %0d:%0d%0d", offset, kept_count[offset], kept_status[offset])};
    note($sformatf("offset, ERR2 count and STATUS.ERROR after the clears:%s", outcome));
    for (int offset = ERROR_SWEEP_FROM; offset <= meet_count(ERROR_SWEEP_TO); offset++) begin
      if (same < 0 && kept_count[offset] == 1)
        same = offset;
      if (kept_status[offset] != kept_count[offset])
        fail($sformatf("case %s: ERROR reads %0d after an event %0d cycles into the trial, ERR2 kept %0d", name,
                       kept_status[offset], offset, kept_count[offset]));
      if (offset > ERROR_SWEEP_FROM && kept_count[offset] < kept_count[offset - 1])
        fail($sformatf("case %s: ERR2 kept an event at offset %0d and not at %0d", name, offset - 1, offset));
    end
    if (same <= ERROR_SWEEP_FROM)
      fail($sformatf("case %s: the sweep from offset %0d to %0d does not contain the cycle of the write", name,
                     ERROR_SWEEP_FROM, ERROR_SWEEP_TO));
    else if (kept_status[same] != 1)
      fail($sformatf("case %s: STATUS.ERROR reads 0 after an event in the cycle of the write (offset %0d)", name,
                     same));
    else
      note($sformatf("event at offset %0d counted in the cycle of the clearing write, STATUS.ERROR kept", same));
  endtask

  // ==========================================================================
  // Case h: resets
  // ==========================================================================

  // A write of 0x20 to STATUS cut by hresetn at each phase leaves ERROR at
  // 0 or 1 and every other bit and register as it was
  task automatic error_cut_clears();
    string       name;
    logic [31:0] previous;
    logic [31:0] value;
    int          cleared;

    cleared = 0;
    for (int reset_at = 1; reset_at <= meet_count(4); reset_at++) begin
      name = $sformatf("h, an AHB reset at edge %0d of a clearing write", reset_at);
      excess_pending[3]++;
      expected_errors[3] += 32'd1 << ERR_EXCESS;
      error_settle();
      meet_read(REG_STATUS, previous);
      reload_cut_write(REG_STATUS, 32'h0000_0020, reset_at);
      meet_read(REG_STATUS, value);
      if ($isunknown(value) || {value[31:6], value[4:0]} !== {previous[31:6], previous[4:0]})
        fail($sformatf("case %s: STATUS reads %h, %h before the write", name, value, previous));
      wait_core(100);
      meet_read(REG_STATUS, error_status);
      if (error_status !== value)
        fail($sformatf("case %s: STATUS reads %h, and %h in the read before", name, error_status, value));
      error_adopt(value[STATUS_ERROR]);
      cleared += int'(!value[STATUS_ERROR]);
      reload_config($sformatf("after case %s", name));
      meet_check(REG_REQ_COUNT, 32'(req_count_model), $sformatf("REQ_COUNT after case %s", name));
      meet_check(REG_RSP_COUNT, 32'(rsp_count_model), $sformatf("RSP_COUNT after case %s", name));
      for (int lane = 0; lane < meet_count(LANES); lane++)
        meet_check(REG_ERR + 12'(4 * lane), expected_errors[lane], $sformatf("ERR%0d after case %s", lane, name));
    end
    note($sformatf("clearing writes cut by hresetn: %0d cleared ERROR, %0d left it", cleared, 4 - cleared));
  endtask

  // ==========================================================================
  // registers: ERROR set, kept and cleared
  // ==========================================================================

  // Part of the registers run, with the port closed, from READY on. Credits
  // make the events, since a beat would restart the bench's quiet window.
  task automatic error_registers_steps();
    logic [31:0] value;
    logic [31:0] previous;
    longint      from;

    // Excess credit on lane 0
    excess_pending[0]++;
    expected_errors[0] += 32'd1 << ERR_EXCESS;
    error_settle();
    from = core_cycle;
    meet_read(REG_STATUS, previous);
    compare_status(previous, from, core_cycle, 1'b1, 1'b0, 1'b1, "after an excess credit");
    if (previous[STATUS_ERROR] !== 1'b1)
      fail($sformatf("STATUS reads %h after an excess credit, ERROR not set", previous));

    // Writes that keep it
    meet_write(REG_STATUS, 32'hFFFF_FFDF);
    meet_write(REG_ERR, 32'd0);
    reg_write(REG_STATUS, 32'h0000_0020, 3'd1);
    meet_check(REG_ERR, 32'd0, "ERR0 after a write");
    from = core_cycle;
    meet_read(REG_STATUS, value);
    compare_status(value, from, core_cycle, 1'b1, 1'b0, 1'b1, "after writes with ERROR at 1 that keep it");

    // Cleared, bits 4:0 kept
    meet_write(REG_STATUS, 32'h0000_0020);
    meet_read(REG_STATUS, value);
    if (value !== {26'd0, 1'b0, previous[4:0]})
      fail($sformatf("STATUS reads %h after a write of 0x20, expected %h", value, {26'd0, 1'b0, previous[4:0]}));

    // Excess credit on lane 3, cleared by the run's write of all ones
    excess_pending[3]++;
    expected_errors[3] += 32'd1 << ERR_EXCESS;
    error_settle();
    from = core_cycle;
    meet_read(REG_STATUS, value);
    compare_status(value, from, core_cycle, 1'b1, 1'b0, 1'b1, "after an excess credit on lane 3");
  endtask

  // ==========================================================================
  // error_flag: the cases of section 6.6 of the interface specification
  // ==========================================================================

  // The writes of cases b, d, e and f
  logic [11:0] error_write_addr [10] = '{REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS,
                                         REG_ERR, REG_ERR + 12'h4, REG_ERR + 12'h8, REG_ERR + 12'hC};
  logic [31:0] error_write_data [10] = '{32'h0000_0020, 32'h0000_0000, 32'hFFFF_FFDF, 32'h0000_0020, 32'h0000_0020,
                                         32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  logic [2:0]  error_write_size [10] = '{3'd2, 3'd2, 3'd2, 3'd1, 3'd0, 3'd3, 3'd2, 3'd2, 3'd2, 3'd2};

  function automatic string error_write_text(int index);
    case (index)
      0:       return "b, a word write of 0x20 to STATUS";
      1:       return "d, a word write of 0 to STATUS";
      2:       return "d, a word write of 0xFFFF_FFDF to STATUS";
      3:       return "e, a halfword write of 0x20 to STATUS";
      4:       return "e, a byte write of 0x20 to STATUS";
      5:       return "e, a write of hsize 3 with bit 5 at 1 to STATUS";
      default: return $sformatf("f, a write to ERR%0d", index - 6);
    endcase
  endfunction

  task automatic error_flag_run();
    string name;
    int    lane;
    int    kind;

    error_table_check();
    set_lanes(40.0, 40.0, 1'b0, 0, 1'b0);
    meet_open_port(32'h01, 32, 32, 32, 32);
    error_case("after the port opened", 1'b0);

    // Case a, each kind at the lane rate on each lane
    for (int index = 0; index < meet_count(LANES * (ERROR_KINDS - 1)); index++) begin
      lane = index % LANES;
      kind = (index / LANES == 2) ? 3 : index / LANES;
      name = $sformatf("a, %s on lane %0d", error_kind_text(kind), lane);
      error_case({name, ", before the event"}, 1'b0);
      error_inject(kind, lane);
      meet_check(REG_ERR + 12'(4 * lane), expected_errors[lane], $sformatf("case %s: ERR%0d", name, lane));
      error_case(name, 1'b1);
      meet_write(REG_STATUS, 32'h0000_0020);
    end

    // Cases b, d, e and f, each write with ERROR at 1 before it
    for (int index = 0; index < meet_count(10); index++) begin
      if (error_expected(core_cycle) != 1)
        error_inject(3, index % LANES);
      name = error_write_text(index);
      error_write_case(name, error_write_addr[index], error_write_data[index], error_write_size[index], index != 0);
      if (index >= 6)
        meet_check(error_write_addr[index], 32'd0, $sformatf("case %s: ERR%0d", name, index - 6));
    end

    // Case g, EXCESS_CREDIT of lane 1 at 255
    name = "g, an event on a saturated field";
    excess_pending[1] = 260;
    expected_errors[1][ERR_EXCESS +: 8] = 8'd255;
    meet_drain();
    error_settle();
    meet_check(REG_ERR + 12'h4, expected_errors[1], $sformatf("case %s: ERR1 before the event", name));
    error_clear_write(name);
    excess_pending[1] = 1;
    error_event();
    error_settle();
    meet_check(REG_ERR + 12'h4, expected_errors[1], $sformatf("case %s: ERR1", name));
    error_case(name, 1'b1);

    error_same_cycle();

    // Case h
    name = "h, an AHB reset";
    error_inject(3, 0);
    hresetn = 1'b0;
    wait_hclk(3);
    hresetn = 1'b1;
    error_case(name, 1'b1);
    error_cut_clears();

    // Case a, a lone overflow on each lane, and case h, a core reset after it
    for (lane = 0; lane < meet_count(LANES); lane++) begin
      error_lone_overflow(lane, $sformatf("a, %s on lane %0d", error_kind_text(2), lane));
      meet_drain();
      name = "h, a core reset";
      meet_core_reset(10);
      error_case(name, 1'b0);
      if (error_status !== 32'h0000_000C)
        fail($sformatf("case %s: STATUS reads %h, expected 0000000c", name, error_status));
      meet_open_port(32'h01, 32, 32, 32, 32);
    end

    final_checks();
  endtask

  // ==========================================================================
  // Calls
  // ==========================================================================

  // One process runs both, so that Verilator builds them once rather than
  // into the run sequence, as for the meeting runs
  bit error_whole_run;
  int error_asked;
  int error_served;

  initial forever begin : error_server
    wait (error_asked != error_served);
    if (error_whole_run)
      error_flag_run();
    else
      error_registers_steps();
    error_served++;
  end

  task automatic test_error_flag();
    error_whole_run = 1'b1;
    error_asked++;
    wait (error_served == error_asked);
  endtask

  task automatic error_registers();
    error_whole_run = 1'b0;
    error_asked++;
    wait (error_served == error_asked);
  endtask
