// ============================================================================
// meet_runs.svh    Bench runs where requests meet on one resource
// ============================================================================

  // ==========================================================================
  // Meeting state
  // ==========================================================================

  // A defect named by +meet_defect= turns one expectation wrong, so that
  // each check below is seen to refuse
  string       meet_defect;
  longint      meet_edge;
  int          meet_either;
  int          meet_took_new;

  // Credit to sub-request
  bit          meet_latency_on;
  longint      meet_credit_edges [$];
  int          meet_latency_samples;
  bit          meet_first_send;

  // Acceptance edge of each source, for the HASH window
  realtime     meet_accept_time [SOURCES];
  bit          meet_hash_on;
  realtime     meet_window_from [$];
  realtime     meet_window_to   [$];
  realtime     meet_model_time  [$];
  logic [31:0] meet_hash_old    [$];
  logic [31:0] meet_hash_new    [$];

  // Response beats taken, by source
  int          meet_beats_by_src [int];
  int          meet_last_by_src  [int];

  // Two requests of one source
  int          meet_reuse_source = -1;
  logic [41:0] meet_reuse_granule [2];
  int          meet_reuse_answers [2];
  int          meet_reuse_done;
  int          meet_reuse_first;

  // Entries on each lane and the granule they last carried
  logic [41:0] meet_entry_granule [LANES][ENTRIES];
  bit          meet_entry_used    [LANES][ENTRIES];
  int          meet_sends         [LANES];

  initial begin
    if (!$value$plusargs("meet_defect=%s", meet_defect))
      meet_defect = "";
  end

  function automatic bit defect(string name);
    return meet_defect == name;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Loop counts pass through meet_count, so that Verilator keeps the loops
  // rolled rather than copy their bodies
  int meet_zero = 0;

  function automatic int meet_count(int count);
    return count + meet_zero;
  endfunction

  // One process serves every register access, drain, opening and core
  // reset of these runs. Verilator inlines a task at each call, and the
  // bench's tasks inlined at every call site here made the bench's C++
  // take minutes longer to compile.
  typedef enum int {
    MEET_WRITE,
    MEET_READ,
    MEET_DRAIN,
    MEET_WAIT_OPEN,
    MEET_CORE_RESET
  } meet_step_t;

  meet_step_t  meet_step;
  logic [11:0] meet_ahb_addr;
  logic [31:0] meet_ahb_data;
  int          meet_asked;
  int          meet_served;

  initial forever begin : meet_server
    wait (meet_asked != meet_served);
    case (meet_step)
      MEET_WRITE:      reg_write(meet_ahb_addr, meet_ahb_data);
      MEET_READ:       reg_read(meet_ahb_addr, meet_ahb_data);
      MEET_DRAIN:      drain();
      MEET_WAIT_OPEN:  wait_open();
      MEET_CORE_RESET: pulse_core_reset(int'(meet_ahb_data), 1'b0);
    endcase
    meet_served++;
  end

  task automatic meet_serve(meet_step_t step);
    meet_step = step;
    meet_asked++;
    wait (meet_served == meet_asked);
  endtask

  task automatic meet_write(logic [11:0] addr, logic [31:0] data);
    meet_ahb_addr = addr;
    meet_ahb_data = data;
    meet_serve(MEET_WRITE);
  endtask

  task automatic meet_read(logic [11:0] addr, output logic [31:0] data);
    meet_ahb_addr = addr;
    meet_serve(MEET_READ);
    data = meet_ahb_data;
  endtask

  task automatic meet_drain();
    meet_serve(MEET_DRAIN);
  endtask

  task automatic meet_wait_open();
    meet_serve(MEET_WAIT_OPEN);
  endtask

  task automatic meet_core_reset(int hold_cycles);
    meet_ahb_data = 32'(hold_cycles);
    meet_serve(MEET_CORE_RESET);
  endtask

  task automatic meet_check(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    meet_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, value, expected));
  endtask

  task automatic meet_status(bit ready, bit open, bit idle, string when);
    logic [31:0] value;
    longint      from;
    from = core_cycle;
    meet_read(REG_STATUS, value);
    compare_status(value, from, core_cycle, ready, open, idle, when);
  endtask

  task automatic meet_open_port(logic [31:0] hash, int limit0, int limit1, int limit2, int limit3);
    int limits [4];
    limits = '{limit0, limit1, limit2, limit3};
    meet_write(REG_HASH, hash);
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), 32'(limits[lane]));
    meet_write(REG_CTRL, 32'd1);
    meet_wait_open();
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // Credits as sampled, sub-requests as launched, requests as accepted
  always @(posedge core_clk) begin : meet_sample
    meet_edge++;
    if (meet_latency_on && creq_credit[0] === 1'b1)
      meet_credit_edges.push_back(meet_edge);
    if (reset_done && xreq_valid === 1'b1 && xreq_ready === 1'b1)
      meet_accept_time[int'(xreq_src)] = $realtime;
    if (reset_done && xrsp_valid === 1'b1 && xrsp_ready === 1'b1) begin
      if (meet_beats_by_src.exists(int'(xrsp_src)))
        meet_beats_by_src[int'(xrsp_src)]++;
      else
        meet_beats_by_src[int'(xrsp_src)] = 1;
      if (xrsp_last === 1'b1)
        meet_last_by_src[int'(xrsp_src)] = 1;
    end

    // The bench closed the source at the first response's last beat, and
    // the second response of that source follows
    if (reset_done && meet_reuse_source >= 0 && xrsp_valid === 1'b1 && xrsp_ready === 1'b1 && xrsp_last === 1'b1
        && int'(xrsp_src) == meet_reuse_source) begin
      meet_reuse_done++;
      if (meet_reuse_done == 1) begin
        src_live[meet_reuse_source]  = 1'b1;
        src_beats[meet_reuse_source] = 0;
      end
    end
  end

  always @(posedge core_clk) begin : meet_launch
    #0.1;
    for (int lane = 0; lane < LANES; lane++)
      if (reset_done && creq_valid[lane] === 1'b1) begin
        meet_entry_used[lane][creq_id[lane]]    = 1'b1;
        meet_entry_granule[lane][creq_id[lane]] = creq_addr[lane];
        meet_sends[lane]++;
        if (meet_hash_on)
          meet_hash_arrival(lane, creq_addr[lane]);
      end
    if (meet_latency_on && creq_valid[0] === 1'b1)
      meet_credit_latency();
    if (meet_reuse_source >= 0 && xrsp_valid === 1'b1 && int'(xrsp_src) == meet_reuse_source
        && src_beats[meet_reuse_source] == 0)
      meet_reuse_pick();
  end

  // The first beat of a response tells which of the two requests it answers
  function automatic void meet_reuse_pick();
    for (int index = 0; index < 2; index++)
      if (xrsp_data === row_data(meet_reuse_granule[index], 0)) begin
        if (src_granule[meet_reuse_source] !== meet_reuse_granule[index]
            || meet_reuse_answers[0] + meet_reuse_answers[1] == meet_reuse_done) begin
          meet_reuse_answers[index]++;
          if (meet_reuse_done == 0)
            meet_reuse_first = index;
        end
        src_granule[meet_reuse_source] = meet_reuse_granule[defect("reuse_data") ? 1 - index : index];
      end
  endfunction

  // A credit sampled at edge E allows a sub-request launched at edge E + 2
  function automatic void meet_credit_latency();
    longint sampled;
    int     expected;
    expected = defect("credit_latency") ? 3 : 2;
    if (meet_first_send) begin
      meet_first_send = 1'b0;
      return;
    end
    if (meet_credit_edges.size() == 0) begin
      fail("creq0_valid rose with no credit returned since the last sub-request");
      return;
    end
    sampled = meet_credit_edges.pop_front();
    meet_latency_samples++;
    if (meet_edge - sampled != longint'(expected))
      fail($sformatf("creq0_valid rose %0d edges after the credit was sampled, expected %0d", meet_edge - sampled,
                     expected));
  endfunction

  // ==========================================================================
  // HASH written with traffic in flight
  // ==========================================================================

  function automatic logic [1:0] meet_channel(logic [41:0] granule, logic [31:0] hash);
    return hash_channel(granule, hash[0], hash[6:4]);
  endfunction

  // A request accepted inside the window of a HASH write may take either
  // setting. The bench predicts a channel on the falling edge before the
  // acceptance, so one accepted after the write finished but predicted
  // before the model was updated takes the new one. Gives 2 for the new
  // setting, 1 for the old one and 0 for neither.
  function automatic int meet_allowed(int source, logic [41:0] granule, int lane);
    realtime accepted;
    bit      to_new;
    bit      to_old;
    accepted = meet_accept_time[source];
    foreach (meet_window_from[write]) begin
      to_new = meet_channel(granule, meet_hash_new[write]) == 2'(lane);
      to_old = meet_channel(granule, meet_hash_old[write]) == 2'(lane);
      if (accepted >= meet_window_from[write] && accepted <= meet_window_to[write] && (to_new || to_old))
        return to_new ? 2 : 1;
      if (accepted > meet_window_to[write] && accepted - core_period / 2.0 <= meet_model_time[write] && to_new)
        return 2;
    end
    return 0;
  endfunction

  // Moves the expectation of a granule that took the other setting to the
  // head of the lane it went to. Every request ahead of it there must be
  // one that may still leave on another lane.
  function automatic void meet_hash_arrival(int lane, logic [41:0] granule);
    int found_lane;
    int found_index;
    int source;
    int taken;
    if (expect_granule[lane].size() > 0 && expect_granule[lane][0] === granule)
      return;
    found_lane = -1;
    for (int other = 0; other < LANES && found_lane < 0; other++)
      for (int index = 0; index < expect_granule[other].size() && found_lane < 0; index++)
        if (expect_granule[other][index] === granule) begin
          found_lane  = other;
          found_index = index;
        end
    if (found_lane < 0)
      return;
    source = expect_src[found_lane][found_index];
    taken  = meet_allowed(source, granule, lane);
    if (found_lane != lane && taken == 0)
      return;
    for (int index = 0; index < expect_src[lane].size(); index++)
      if (meet_accept_time[expect_src[lane][index]] < meet_accept_time[source]
          && meet_allowed(expect_src[lane][index], expect_granule[lane][index], (lane + 1) % LANES) == 0
          && meet_allowed(expect_src[lane][index], expect_granule[lane][index], (lane + 2) % LANES) == 0
          && meet_allowed(expect_src[lane][index], expect_granule[lane][index], (lane + 3) % LANES) == 0)
        return;
    expect_granule[found_lane].delete(found_index);
    expect_src[found_lane].delete(found_index);
    expect_granule[lane].push_front(granule);
    expect_src[lane].push_front(source);
    if (found_lane != lane) begin
      meet_either++;
      if (taken == 2)
        meet_took_new++;
    end
  endfunction

  // One-granule requests, one a cycle, at random addresses
  function automatic void meet_offer_random(int count);
    request_t request;
    for (int index = 0; index < count; index++) begin
      request.addr = {random_address(STREAM_REQUEST)};
      request.addr[5:0] = '0;
      request.len  = 2'd0;
      offer_queue.push_back(request);
    end
  endfunction

  task automatic meet_hash_write(logic [31:0] hash);
    realtime started;
    int      write;
    started = $realtime;
    write   = meet_window_from.size();

    // A request can wait in the input register while the stage holds, so
    // the window opens well before the write
    meet_window_from.push_back(started - 24.0 * core_period);
    meet_window_to.push_back(1.0e12);
    meet_model_time.push_back(1.0e12);
    meet_hash_old.push_back({25'd0, cfg_group_log2, 3'd0, cfg_linear});
    meet_hash_new.push_back(hash);
    meet_write(REG_HASH, hash);
    meet_window_to[write]  = defect("hash_window") ? started - 30.0 * core_period : ahb_finish_time;
    meet_model_time[write] = defect("hash_window") ? started : $realtime;
  endtask

  // ==========================================================================
  // meet_open: beats and credits around the opening, CREDITn written as
  // the port opens
  // ==========================================================================

  function automatic logic [72:0] meet_beat(int entry, int beat, logic [41:0] granule);
    return {1'b1, 5'(entry), 3'(beat), beat_data(granule, beat)};
  endfunction

  function automatic void meet_push_granule(ref logic [72:0] beats [$], input int entry, input logic [41:0] granule);
    for (int beat = 0; beat < meet_count(8); beat++)
      beats.push_back(meet_beat(entry, beat, granule));
  endfunction

  function automatic void meet_send(int lane, logic [72:0] beats [$]);
    foreach (beats[index])
      raw_beats[lane].push_back(beats[index]);
  endfunction

  task automatic meet_wait_ready();
    logic [31:0] value;
    value = '0;
    while (!value[STATUS_READY])
      meet_read(REG_STATUS, value);
  endtask

  // The bench's opening check counts the quiet window from the last beat,
  // but a beat after READY starts no new window, so the last beat time is
  // held while beats arrive after READY
  bit      meet_hold_beat_time;
  realtime meet_held_beat_time;

  always @(last_beat_time)
    if (meet_hold_beat_time && last_beat_time != meet_held_beat_time)
      last_beat_time = meet_held_beat_time;

  // Stray granules on lane 1 and excess credits on lane 0 run from after
  // READY through the opening cycle
  task automatic meet_stream_at_open();
    localparam int GRANULES = 14;
    localparam int CREDITS  = 80;
    int          stray_expected;
    logic [72:0] stream [$];

    set_lanes(200.0, 200.0, 1'b0, 0, 1'b0);
    meet_wait_ready();
    meet_held_beat_time = last_beat_time;
    meet_hold_beat_time = 1'b1;
    meet_write(REG_HASH, 32'h40);
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), 32'd8);

    for (int granule = 0; granule < meet_count(GRANULES); granule++)
      meet_push_granule(stream, 17, 42'h0AB_0000_0000 + 42'(granule));
    meet_send(1, stream);
    excess_pending[0] = CREDITS;
    stray_expected = defect("open_stray") ? 8 * GRANULES - 1 : 8 * GRANULES;
    expected_errors[1] += 32'(stray_expected) << ERR_STRAY;
    expected_errors[0] += 32'(CREDITS) << ERR_EXCESS;

    // Still ready and closed with beats arriving
    wait_core(4);
    meet_status(1'b1, defect("open_ready"), 1'b1, "with stray beats after READY");
    meet_write(REG_CTRL, 32'd1);
    meet_wait_open();

    // Both streams still running, so the opening cycle saw a beat and a credit
    if (raw_beats[1].size() < 8 || excess_pending[0] < 4 || defect("open_cover"))
      fail($sformatf("stream over by the opening cycle: %0d beats and %0d credits left", raw_beats[1].size(),
                     excess_pending[0]));
    note($sformatf("port open with %0d stray beats and %0d credits still to come", raw_beats[1].size(),
                   excess_pending[0]));

    meet_drain();
    meet_hold_beat_time = 1'b0;
    meet_status(1'b1, 1'b1, 1'b1, "after the streams");
    for (int lane = 0; lane < LANES; lane++)
      meet_check(REG_ERR + 12'(4 * lane), expected_errors[lane], $sformatf("ERR%0d after the streams", lane));

    // Counters hold exactly LIMIT
    if (defect("open_limit"))
      lane_limit[0]++;
    clear_lane_peaks();
    column_base  = 48'h0031_0000_0000;
    column_index = 0;
    start_traffic(PATTERN_COLUMN, 48);
    wait_core(160);
    check_credit_peaks("after credits at the opening");
    meet_drain();
  endtask

  // One core reset and opening. With WRITE set, CREDIT0 is rewritten from
  // the old to the new limit LEAD cycles before the opening that the first
  // pass measured. Gives the limit that the counter took and
  // where the write fell: 1 before the load, 2 after it, 3 across it.
  localparam int MEET_OLD_LIMIT = 6;
  localparam int MEET_NEW_LIMIT = 12;
  realtime meet_open_after;

  task automatic meet_open_once(bit write, int lead, output int loaded, output int band);
    realtime write_at;
    realtime write_from;
    realtime write_to;
    realtime load_edge;

    meet_core_reset(8);
    set_lanes(150.0, 150.0, 1'b0, 0, 1'b0);
    meet_write(REG_HASH, 32'h01);
    for (int lane = 0; lane < meet_count(LANES); lane++)
      meet_write(REG_CREDIT + 12'(4 * lane), lane == 0 ? 32'(MEET_OLD_LIMIT) : 32'd16);
    meet_write(REG_CTRL, 32'd1);

    write_from = 0.0;
    write_to   = 0.0;
    if (write) begin
      write_at = reset_release_time + meet_open_after - real'(lead) * core_period;
      if ($realtime > write_at)
        fail($sformatf("CREDIT0 write planned at %0.1f ns, already %0.1f ns", write_at, $realtime));
      else
        #(write_at - $realtime);
      write_from = $realtime;
      meet_write(REG_CREDIT, 32'(MEET_NEW_LIMIT));
      write_to = ahb_finish_time;
    end
    meet_wait_open();
    load_edge = open_time - core_period / 2.0;
    if (!write)
      meet_open_after = open_time - reset_release_time;

    // The limit shows as the most sub-requests held before any return
    lane_limit[0] = MEET_NEW_LIMIT;
    clear_lane_peaks();
    for (int index = 0; index < meet_count(20); index++)
      offer_on_channel(48'h0032_0000_0000 + 48'(meet_edge % 64) * 48'h10_0000, index, 0);
    wait_core(120);
    loaded = lane_peak[0];

    band = 0;
    if (write && write_to < load_edge)
      band = 1;
    else if (write && write_from + hclk_period / 2.0 > load_edge)
      band = 2;
    else if (write)
      band = 3;
    note($sformatf("CREDIT0 write from %0.1f to %0.1f ns, counters loaded at %0.1f ns, limit %0d", write_from,
                   write_to, load_edge, loaded));
    meet_drain();
  endtask

  // A write done before the load must be loaded, one started after it must
  // not, and one across it may be either
  task automatic meet_credit_sweep();
    int loaded;
    int band;
    int counts [4] = '{0, 0, 0, 0};
    int took_new;
    int lead [$] = '{11, 10, 9, 8, -2};
    int must_new;

    meet_open_once(1'b0, 0, loaded, band);
    if (loaded != MEET_OLD_LIMIT)
      fail($sformatf("CREDIT0 limit %0d loaded, %0d written", loaded, MEET_OLD_LIMIT));

    took_new = 0;
    foreach (lead[index]) begin
      meet_open_once(1'b1, lead[index], loaded, band);
      counts[band]++;
      must_new = defect("open_write") ? (band == 2) : (band == 1);
      if (must_new && loaded != MEET_NEW_LIMIT)
        fail($sformatf("CREDIT0 written before the load, limit %0d loaded", loaded));
      else if (band == 2 && !defect("open_write") && loaded != MEET_OLD_LIMIT)
        fail($sformatf("CREDIT0 written after the load, limit %0d loaded", loaded));
      else if (loaded != MEET_OLD_LIMIT && loaded != MEET_NEW_LIMIT)
        fail($sformatf("CREDIT0 written across the load, limit %0d loaded", loaded));
      if (band == 3 && loaded == MEET_NEW_LIMIT)
        took_new++;
    end
    note($sformatf("CREDIT0 writes: %0d before the load, %0d after, %0d across it (%0d of them loaded)", counts[1],
                   counts[2], counts[3], took_new));
    if (counts[3] == 0 || defect("open_across"))
      fail("no CREDIT0 write fell across the load");
    $display("FIGURE credit_writes_across_load %0d", counts[3]);
  endtask


  // ==========================================================================
  // meet_traffic: credit to sub-request, ENABLE cleared and HASH written in
  // traffic, counters cleared and read as they count
  // ==========================================================================

  // CREDIT0 of 1, so every sub-request after the first waits for a credit
  task automatic meet_credit_to_send();
    set_lanes(20.0, 20.0, 1'b0, 0, 1'b0);
    meet_open_port(32'h01, 1, 16, 16, 16);
    meet_credit_edges.delete();
    meet_first_send = 1'b1;
    meet_latency_on = 1'b1;
    for (int index = 0; index < meet_count(12); index++)
      offer_on_channel(48'h0041_0000_0000, index, 0);
    meet_drain();
    meet_latency_on = 1'b0;
    note($sformatf("credit to sub-request checked on %0d returns", meet_latency_samples));
    if (meet_latency_samples != (defect("credit_samples") ? 12 : 11))
      fail($sformatf("credit to sub-request checked on %0d returns, expected %0d", meet_latency_samples,
                     defect("credit_samples") ? 12 : 11));
  endtask

  // ENABLE cleared with requests offered back to back. xreq_ready is last
  // high before the write completes and stays low, and the request offered
  // in the cycle after waits for the next opening.
  task automatic meet_enable_clear();
    realtime last_high;
    bit      waiting;
    bit      writing;
    int      accepted_before;

    set_lanes(30.0, 60.0, 1'b1, 0, 1'b0);
    for (int round = 0; round < meet_count(3); round++) begin
      meet_offer_random(40);
      wait_core(10 + 3 * round);

      last_high = 0.0;
      waiting   = 1'b0;
      writing   = 1'b1;
      fork
        begin
          meet_write(REG_CTRL, 32'd0);
          writing = 1'b0;
        end
        while (writing) begin
          @(negedge core_clk);
          if (xreq_ready === 1'b1)
            last_high = $realtime;
          else if (last_high > 0.0 && $realtime - last_high < 1.5 * core_period) begin
            #0.01;
            waiting = offer_active;
          end
        end
      join
      accepted_before = accepted_count;
      if (last_high == 0.0 || last_high > ahb_finish_time || defect("enable_fall"))
        fail($sformatf("xreq_ready last high at %0.1f ns, the ENABLE clear completed at %0.1f ns", last_high,
                       ahb_finish_time));
      if (waiting == defect("enable_offer"))
        fail("no request offered in the cycle after xreq_ready fell");

      // Closed while the accepted work finishes
      closed_check = 1'b1;
      wait_accepted_done();
      if (accepted_count != accepted_before || (defect("enable_hold") && round == 0))
        fail($sformatf("%0d requests taken with ENABLE clear", accepted_count - accepted_before));
      closed_check = 1'b0;
      meet_write(REG_CTRL, 32'd1);
      wait_core(20);
      if (accepted_count == accepted_before)
        fail("waiting request not taken after ENABLE was set again");
      meet_drain();
    end
  endtask

  // HASH flipped between two settings with a request offered at every
  // edge, so that requests move into the hash stage around each write
  task automatic meet_hash_in_flight();
    logic [31:0] settings [2] = '{32'h01, 32'h00};

    set_lanes(30.0, 60.0, 1'b1, 0, 1'b0);
    meet_either   = 0;
    meet_took_new = 0;
    meet_hash_on  = 1'b1;
    for (int round = 0; round < meet_count(8); round++) begin
      meet_offer_random(40);
      wait_core(8 + round);
      meet_hash_write(settings[(round + 1) % 2]);
    end
    meet_drain();
    meet_hash_on = 1'b0;
    note($sformatf("%0d requests hashed as HASH changed took the other setting, %0d of them the new one",
                   meet_either, meet_took_new));
    $display("FIGURE hash_either_requests %0d", meet_either);
  endtask

  // One event at a set offset from a clearing write. An event sampled two
  // cycles before the address phase is counted before the clear, one
  // sampled after the write completed is counted after it, and one in
  // between may be either, so the field reads 0 or 1.
  task automatic meet_clear_events();
    realtime     address_edge;
    realtime     event_edge;
    logic [31:0] value;
    int          counts [2] = '{0, 0};
    int          field;
    int          low;
    int          high;

    set_lanes(30.0, 30.0, 1'b0, 0, 1'b0);
    for (int offset = 4; offset < meet_count(23); offset++) begin
      for (int kind = 0; kind < meet_count(2); kind++) begin
        fork
          begin
            wait_core(6);
            fork
              if (kind == 0)
                meet_write(REG_ERR + 12'h8, 32'd0);
              else
                meet_write(REG_REQ_COUNT, 32'd0);
              begin
                @(negedge hclk);
                address_edge = $realtime + hclk_period / 2.0;
              end
            join
          end
          begin
            // Set mid-cycle, driven at the next falling edge, sampled one
            // period from now
            wait_core(1 + offset);
            @(posedge core_clk);
            if (kind == 0) begin
              excess_pending[2] = 1;
              error_event();
            end
            else
              offer_on_channel(48'h0043_0000_0000, offset, 1);
            event_edge = $realtime + core_period;
          end
        join
        wait_core(8);

        if (kind == 0)
          meet_read(REG_ERR + 12'h8, value);
        else
          meet_read(REG_REQ_COUNT, value);
        field = (kind == 0) ? int'(value[31:24]) : int'(value);
        low   = 0;
        high  = 1;
        if (event_edge + 2.0 * core_period < address_edge)
          high = 0;
        else if (event_edge > ahb_finish_time)
          low = 1;
        if (defect("clear_event") && low == 0 && high == 1)
          low = 2;
        if (field < low || field > high || (kind == 0 && value[23:0] != '0))
          fail($sformatf("%s reads %h after an event %0.1f ns from a clear that ran from %0.1f to %0.1f ns",
                         kind == 0 ? "ERR2" : "REQ_COUNT", value, event_edge - address_edge, address_edge,
                         ahb_finish_time));
        else if (low == 0 && high == 1)
          counts[field]++;
        if (kind == 0)
          expected_errors[2] = value;
        else
          req_count_model = int'(value);
      end
    end
    note($sformatf("events across a clear: %0d lost, %0d counted", counts[0], counts[1]));
    if (counts[0] + counts[1] == 0 || defect("clear_across"))
      fail("no event fell across a clearing write");
    $display("FIGURE clear_events_across %0d", counts[0] + counts[1]);
    meet_drain();
  endtask

  // A counter read as it counts gives a value between the counts at the
  // address phase and at the end of the read. The register may trail the
  // acceptance by a pipeline stage, which the two cycles of slack allow.
  task automatic meet_read_counting();
    logic [31:0] value;
    int          first;
    int          last;

    set_lanes(30.0, 60.0, 1'b1, 0, 1'b0);
    for (int round = 0; round < meet_count(6); round++) begin
      meet_offer_random(30);
      wait_core(5 + round);
      @(negedge hclk);
      first = req_count_model - 2;
      meet_read(REG_REQ_COUNT, value);
      last = defect("read_counting") ? first - 1 : req_count_model;
      if (int'(value) < first || int'(value) > last)
        fail($sformatf("REQ_COUNT read as it counted gives %0d, outside %0d to %0d", value, first, last));
      note($sformatf("REQ_COUNT read as it counted gives %0d, within %0d to %0d", value, first, last));
      meet_drain();
    end
  endtask


  // ==========================================================================
  // meet_stop: LIMIT of 0, a response cut by a core reset, both resets
  // ==========================================================================

  // Channel 0 gets no credit. Its queue fills, the stage holds the next
  // request for it, xreq_ready falls for every channel, and the core reset
  // brings back the reset limit.
  task automatic meet_limit_zero();
    set_lanes(40.0, 40.0, 1'b0, 0, 1'b0);
    meet_open_port(32'h01, 0, 16, 16, 16);
    meet_sends[0] = 0;
    for (int index = 0; index < 4; index++)
      offer_on_channel(48'h0051_0000_0000, index, 1);
    for (int index = 0; index < 6; index++)
      offer_on_channel(48'h0051_0000_0000, 4 + index, 0);
    for (int index = 0; index < 4; index++)
      offer_on_channel(48'h0051_0000_0000, 10 + index, 2);
    wait_core(400);

    if (meet_sends[0] != int'(defect("limit_sends")))
      fail($sformatf("channel 0 sent %0d sub-requests with a LIMIT of 0", meet_sends[0]));
    if (xreq_ready !== 1'b0 || !offer_active || defect("limit_ready"))
      fail($sformatf("xreq_ready %b with channel 0 stopped and a request waiting", xreq_ready));
    if (completed_count != (defect("limit_answered") ? 5 : 4))
      fail($sformatf("%0d requests answered with channel 0 stopped, expected the 4 of channel 1", completed_count));
    meet_status(1'b1, 1'b1, 1'b0, "with channel 0 stopped");
    for (int lane = 0; lane < LANES; lane++)
      meet_check(REG_ERR + 12'(4 * lane), 32'd0, $sformatf("ERR%0d with channel 0 stopped", lane));
    note($sformatf("channel 0 stopped with %0d requests accepted and %0d waiting", accepted_count,
                   offer_queue.size() + int'(offer_active)));

    // The reset loses the held requests, the waiting ones go through
    meet_core_reset(10);
    set_lanes(200.0, 200.0, 1'b0, 0, 1'b0);
    meet_write(REG_HASH, 32'h01);
    meet_write(REG_CTRL, 32'd1);
    meet_wait_open();
    clear_lane_peaks();
    for (int index = 0; index < meet_count(24); index++)
      offer_on_channel(48'h0051_8000_0000, index, 0);
    wait_core(150);
    if (lane_peak[0] != int'(CREDIT_RESET) || defect("limit_reset"))
      fail($sformatf("channel 0 held %0d sub-requests after the core reset, expected the reset limit %0d",
                     lane_peak[0], CREDIT_RESET));
    meet_drain();
  endtask

  // A response of eight beats taken slowly, and a core reset after its
  // first beat: no further beat and no xrsp_last for it
  task automatic meet_cut_response();
    request_t request;
    int       source;

    set_lanes(40.0, 40.0, 1'b0, 0, 1'b0);
    ready_percent = 12;
    request.addr  = 48'h0052_0000_0000;
    request.len   = 2'd3;
    offer_queue.push_back(request);
    meet_beats_by_src.delete();
    meet_last_by_src.delete();
    while (open_response < 0)
      @(negedge core_clk);
    source = open_response;

    fork
      meet_core_reset(10);
      begin
        // The reset acts within three edges, and from then on the port is quiet
        @(negedge core_rst_n);
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        while (in_core_reset) begin
          if (xrsp_valid !== defect("cut_valid"))
            fail($sformatf("xrsp_valid is %b with the core in reset", xrsp_valid));
          @(negedge core_clk);
        end
      end
    join
    meet_write(REG_HASH, 32'h40);
    meet_write(REG_CTRL, 32'd1);
    meet_wait_open();
    ready_percent = 100;

    note($sformatf("response of source %0d cut after %0d of 8 beats", source, meet_beats_by_src[source]));
    if (meet_beats_by_src[source] >= 8 || meet_last_by_src.exists(source) || defect("cut_last"))
      fail($sformatf("response of source %0d ran to %0d beats, %0d with xrsp_last, across the core reset", source,
                     meet_beats_by_src[source], meet_last_by_src.exists(source) ? meet_last_by_src[source] : 0));
    meet_drain();
  endtask

  // Both resets at once, with traffic and a CREDIT2 write in its data
  // phase. Every register takes its reset value, CREDIT2 that or the
  // written one, and the port opens and works after the quiet window.
  task automatic meet_both_resets(int reset_at);
    logic [31:0] value;
    logic [5:0]  written;
    longint      from;

    set_lanes(100.0, 100.0, 1'b0, 0, 1'b0);
    meet_open_port(32'h40, 20, 20, 20, 20);
    column_base = 48'h0053_0000_0000;
    start_traffic(PATTERN_COLUMN, -1);
    wait_core(300);

    written = 6'(random_range(STREAM_TEST, 1, 15)) + 6'd32;
    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = REG_CREDIT + 12'h8;
    hwrite = 1'b1;
    hsize  = 3'd2;
    for (int edge_count = 0; edge_count < reset_at; edge_count++) begin
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = 32'(written);
    end

    hresetn       = 1'b0;
    core_rst_n    = 1'b0;
    in_core_reset = 1'b1;
    note($sformatf("both resets asserted %0d hclk edges into a CREDIT2 write", reset_at));
    wait_core(6);
    forget_core_state();
    traffic_on = 1'b0;
    wait_core(8);
    @(negedge hclk);
    hresetn            = 1'b1;
    core_rst_n         = 1'b1;
    in_core_reset      = 1'b0;
    reset_release_time = $realtime;

    // Reset values, CREDIT2 either
    meet_read(REG_CREDIT + 12'h8, value);
    if (value !== 32'(CREDIT_RESET) && value !== 32'(written) || defect("both_credit"))
      fail($sformatf("CREDIT2 reads %h after both resets met its write, expected %h or %h", value, CREDIT_RESET,
                     written));
    cfg_credit[2] = value[5:0];
    check_config("after both resets");
    meet_check(REG_REQ_COUNT, 32'd0, "REQ_COUNT after both resets");
    meet_check(REG_RSP_COUNT, 32'd0, "RSP_COUNT after both resets");
    for (int lane = 0; lane < LANES; lane++)
      meet_check(REG_ERR + 12'(4 * lane), 32'd0, $sformatf("ERR%0d after both resets", lane));
    from = core_cycle;
    meet_read(REG_STATUS, value);
    if (!status_agrees(value, defect("both_status") ? 5'hD : 5'hC, from))
      fail($sformatf("STATUS after both resets (%h) reads %h, expected %h", REG_STATUS, value,
                     status_expected(defect("both_status") ? 5'hD : 5'hC, from)));
    note($sformatf("CREDIT2 reads %h after both resets", value));

    meet_write(REG_HASH, 32'h40);
    meet_write(REG_CTRL, 32'd1);
    meet_wait_open();
    start_traffic(PATTERN_COLUMN, 60);
    meet_drain();
  endtask


  // ==========================================================================
  // meet_lane: a lost beat 7 and a duplicate return
  // ==========================================================================

  localparam int MEET_FAST_LANE = 3;

  // Beats back to back on the fast lane, starting at a fixed phase of
  // core_clk, then idle cycles until the buffer is empty
  task automatic meet_burst(logic [72:0] beats [$]);
    @(negedge core_clk);
    #0.01;
    foreach (beats[index])
      raw_beats[MEET_FAST_LANE].push_back(beats[index]);
    for (int index = 0; index < meet_count(240); index++)
      raw_beats[MEET_FAST_LANE].push_back('0);
    while (raw_beats[MEET_FAST_LANE].size() > 0)
      @(negedge core_clk);
    wait_core(20);
  endtask

  // Beats lost to a burst of COUNT lone beats, with ERRn cleared after
  function automatic logic [72:0] meet_lone_beat(int index);
    return {1'b1, 5'(index), 3'd3, beat_data(42'h0CC_0000_0000, index)};
  endfunction

  task automatic meet_burst_loss(int count, output int lost);
    logic [72:0] beats [$];
    logic [31:0] value;
    for (int index = 0; index < count; index++)
      beats.push_back(meet_lone_beat(index));
    error_event();
    meet_burst(beats);
    meet_read(REG_ERR + 12'(4 * MEET_FAST_LANE), value);
    lost = int'(value[23:16]);
    meet_write(REG_ERR + 12'(4 * MEET_FAST_LANE), 32'd0);
  endtask

  // The lane at twice the core_clk rate fills its buffer at one beat a
  // cycle. The longest burst without a loss is found first, and then a
  // burst one longer whose last beat is beat 7 of an outstanding granule.
  // The next granule's beat 0 then meets a granule that expects beat 7, so
  // both are abandoned and every beat of the next one counts ORDER.
  task automatic meet_lost_beat_seven();
    logic [72:0] beats [$];
    int          low;
    int          high;
    int          middle;
    int          lost;
    int          fits;
    int          stray_entry;
    int          entry [2];
    int          source [2];
    int          lone;
    int          granules;

    set_lanes(60.0, 60.0, 1'b0, 0, 1'b0);
    meet_open_port(32'h01, 16, 16, 16, 16);
    rx_period[MEET_FAST_LANE] = core_period / 2.0;
    wait_core(20);

    // Longest burst that the buffer takes
    low  = 64;
    high = 256;
    meet_burst_loss(high, lost);
    if (lost == 0)
      fail($sformatf("a burst of %0d beats at twice the rate lost none", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      meet_burst_loss(middle, lost);
      if (lost == 0)
        low = middle;
      else
        high = middle;
    end
    fits = low;
    meet_burst_loss(fits, lost);
    if (lost != 0 || defect("burst_repeat"))
      fail($sformatf("a burst of %0d beats lost %0d once and none before", fits, lost));
    note($sformatf("the fast lane takes bursts of %0d beats without a loss", fits));
    $display("FIGURE lane_burst_beats %0d", fits);

    // Two outstanding granules on the lane, held by the controller
    lanes_held = 1'b1;
    for (int index = 0; index < 2; index++)
      offer_on_channel(48'h0061_0000_0000, index, MEET_FAST_LANE);
    while (sub_order[MEET_FAST_LANE].size() < 2)
      @(negedge core_clk);
    for (int index = 0; index < 2; index++) begin
      entry[index]  = sub_order[MEET_FAST_LANE][index];
      source[index] = sub_src[MEET_FAST_LANE][entry[index]];
    end
    stray_entry = 0;
    while (stray_entry == entry[0] || stray_entry == entry[1])
      stray_entry++;

    // Lone beats and stray granules ahead, so the first granule's beat 7
    // is the first beat lost
    granules = (fits - 7) / 8;
    lone     = (fits - 7) % 8;
    for (int index = 0; index < lone; index++)
      beats.push_back(meet_lone_beat(index));
    for (int granule = 0; granule < granules; granule++)
      meet_push_granule(beats, stray_entry, 42'h0DD_0000_0000 + 42'(granule));
    meet_push_granule(beats, entry[0], sub_granule[MEET_FAST_LANE][entry[0]]);
    meet_burst(beats);
    beats.delete();
    meet_push_granule(beats, entry[1], sub_granule[MEET_FAST_LANE][entry[1]]);
    meet_burst(beats);

    // Both granules gone from the controller, their requests never answered
    for (int index = 0; index < 2; index++) begin
      sub_order[MEET_FAST_LANE].delete(0);
      sub_busy[MEET_FAST_LANE][entry[index]] = 1'b0;
      lane_busy[MEET_FAST_LANE]--;
      credit_pending[MEET_FAST_LANE]++;
      src_lost[source[index]] = 1'b1;
      lost_count++;
    end
    lanes_held = 1'b0;
    expected_errors[MEET_FAST_LANE] = (32'd1 << ERR_OVERFLOW)
                                    + (32'(lone + (defect("lost_order") ? 7 : 8)) << ERR_ORDER)
                                    + (32'(8 * granules) << ERR_STRAY);
    meet_check(REG_ERR + 12'(4 * MEET_FAST_LANE), expected_errors[MEET_FAST_LANE],
              "ERR3 after beat 7 was lost");
    rx_period[MEET_FAST_LANE] = core_period;
    wait_core(40);

    // Both entries stay busy and both tags in use, the rest of the port works
    column_base = 48'h0063_0000_0000;
    start_traffic(PATTERN_RANDOM, 80);
    meet_drain();
    meet_status(1'b1, 1'b1, defect("lost_idle"), "with two granules abandoned");
  endtask

  // A second return of a finished sub-request. With its entry free it is
  // stray, and once the entry is given to a new sub-request it is taken as
  // that one's data, whose own return then finds the entry free.
  task automatic meet_duplicate_return();
    localparam int LANE = 2;
    logic [72:0] beats [$];
    logic [41:0] first_granule;
    int          first_entry;
    int          entry;
    int          source;
    bit          reused;
    logic [41:0] history [ENTRIES];
    bit          used    [ENTRIES];

    set_lanes(30.0, 30.0, 1'b0, 0, 1'b0);
    offer_on_channel(48'h0062_0000_0000, 0, LANE);
    meet_drain();
    first_entry   = -1;
    for (int index = 0; index < ENTRIES; index++)
      if (meet_entry_used[LANE][index] && first_entry < 0)
        first_entry = index;
    if (first_entry < 0) begin
      fail("no entry of lane 2 has been used");
      return;
    end
    first_granule = meet_entry_granule[LANE][first_entry];

    // Entry free: eight stray beats
    meet_push_granule(beats, first_entry, first_granule);
    meet_send(LANE, beats);
    expected_errors[LANE] += 32'(defect("duplicate_stray") ? 7 : 8) << ERR_STRAY;
    meet_drain();
    meet_check(REG_ERR + 12'(4 * LANE), expected_errors[LANE], "ERR2 after a duplicate return to a free entry");

    // Entry given again: the duplicate of its last granule answers the
    // new request
    set_lanes(300.0, 300.0, 1'b0, 0, 1'b0);
    history = meet_entry_granule[LANE];
    used    = meet_entry_used[LANE];
    reused  = 1'b0;
    for (int index = 1; index < meet_count(6) && !reused; index++) begin
      offer_on_channel(48'h0062_0000_0000, index, LANE);
      while (expect_granule[LANE].size() != 0 || sub_order[LANE].size() < index)
        @(negedge core_clk);
      entry = sub_order[LANE][sub_order[LANE].size() - 1];
      if (used[entry]) begin
        reused = 1'b1;
        source = sub_src[LANE][entry];
        src_granule[source] = defect("duplicate_data") ? sub_granule[LANE][entry] : history[entry];
        beats.delete();
        meet_push_granule(beats, entry, history[entry]);
        meet_send(LANE, beats);
        expected_errors[LANE] += 32'd8 << ERR_STRAY;
        note($sformatf("entry %0d given again to source %0d, duplicate of granule %h returned", entry, source,
                       history[entry]));
      end
    end
    if (!reused || defect("duplicate_reuse"))
      fail("no entry of lane 2 given again within five sub-requests");
    meet_drain();
  endtask

  // A master offers a second request of a source whose first is still out.
  // The bench flags the offer, and both requests are answered with that
  // source, in either order, each with its own data.
  task automatic meet_source_reuse();
    request_t request;
    int       flags_before;
    int       orders [2] = '{0, 0};

    set_lanes(30.0, 200.0, 1'b1, 0, 1'b0);
    for (int round = 0; round < meet_count(4); round++) begin
      while (offer_active || offer_queue.size() > 0)
        @(negedge core_clk);
      meet_reuse_granule[0] = 42'h01_9000_0000 + 42'(8 * round);
      meet_reuse_granule[1] = meet_reuse_granule[0] + 42'd1;
      meet_reuse_answers    = '{0, 0};
      meet_reuse_done       = 0;
      request.addr = {meet_reuse_granule[0], 6'd0};
      request.len  = 2'd0;
      offer_queue.push_back(request);
      while (offer_active || offer_queue.size() > 0)
        @(negedge core_clk);
      meet_reuse_source = int'(xreq_src);

      // Offered between edges, so the driver takes it as its own
      flags_before = error_count;
      @(posedge core_clk);
      #0.1;
      xreq_valid   = 1'b1;
      xreq_addr    = {meet_reuse_granule[1], 6'd0};
      xreq_len     = 2'd0;
      xreq_src     = 10'(meet_reuse_source);
      offer_active = 1'b1;
      while (offer_active)
        @(negedge core_clk);
      if (error_count != flags_before + (defect("reuse_flag") ? 2 : 1))
        fail($sformatf("source %0d offered twice, the bench flagged it %0d times", meet_reuse_source,
                       error_count - flags_before));
      else begin
        error_count = flags_before;
        note($sformatf("source %0d offered with its first request out, flagged as the rule expects",
                       meet_reuse_source));
      end

      while (meet_reuse_done < 2 && in_flight > lost_count)
        @(negedge core_clk);
      wait_core(4);
      if (meet_reuse_answers[0] != 1 || meet_reuse_answers[1] != 1 || meet_reuse_done != 2 || defect("reuse_answers"))
        fail($sformatf("source %0d answered %0d and %0d times for its two requests, %0d with xrsp_last",
                       meet_reuse_source, meet_reuse_answers[0], meet_reuse_answers[1], meet_reuse_done));
      else
        orders[meet_reuse_first]++;
      meet_reuse_source = -1;
    end
    note($sformatf("first request answered first %0d times, second first %0d times", orders[0], orders[1]));
  endtask

  // ==========================================================================
  // The four runs, with one set of end checks
  // ==========================================================================

  task automatic test_meet();
    case (test_name)
      "meet_open": begin
        meet_stream_at_open();
        meet_credit_sweep();
      end
      "meet_traffic": begin
        set_lanes(30.0, 60.0, 1'b1, 0, 1'b0);
        meet_open_port(32'h01, 32, 32, 32, 32);
        meet_enable_clear();
        meet_hash_in_flight();
        meet_clear_events();
        meet_read_counting();

        // The limit of 1 needs a new opening
        meet_core_reset(8);
        meet_credit_to_send();
      end
      "meet_stop": begin
        meet_limit_zero();
        meet_cut_response();
        for (int reset_at = 1; reset_at <= meet_count(2); reset_at++)
          meet_both_resets(reset_at);
      end
      default: begin
        meet_lost_beat_seven();
        meet_duplicate_return();
        meet_source_reuse();
      end
    endcase
    final_checks();
  endtask
