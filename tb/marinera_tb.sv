// ============================================================================
// marinera_tb.sv    Self-checking testbench of the memory port
// ============================================================================

module marinera_tb #(
  parameter int TAGS = 124
);

  timeunit 1ns;
  timeprecision 1ps;

  import marinera_tb_pkg::*;

  localparam int LANES        = 4;
  localparam int ENTRIES      = 32;
  localparam int SOURCES      = 1024;
  localparam int QUIET_CYCLES = 512;
  localparam int QUIET_LATEST = 520;
  localparam int AHB_TIMEOUT  = 4000;
  localparam int STALL_LIMIT  = 6000;
  localparam int MAX_REPORTS  = 40;

  // A row is valid on the port at the earliest three cycles after the grant
  // of its read, and the tag retires with the grant of its last row read
  localparam int READ_TO_PORT = 3;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real core_period = 0.888;
  real hclk_period = 2.5;

  // Lane phases, fraction of a period
  real rx_phase  [LANES] = '{0.13, 0.38, 0.61, 0.86};
  real rx_period [LANES];

  bit   clocks_on  = 1'b0;
  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic rx_clk0    = 1'b0;
  logic rx_clk1    = 1'b0;
  logic rx_clk2    = 1'b0;
  logic rx_clk3    = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;
  logic scan_mode  = 1'b0;

  wire [LANES-1:0] rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};

  initial begin
    wait (clocks_on);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #(0.3);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial begin
    wait (clocks_on);
    #(rx_phase[0] * core_period);
    forever #(rx_period[0] / 2.0) rx_clk0 = ~rx_clk0;
  end

  initial begin
    wait (clocks_on);
    #(rx_phase[1] * core_period);
    forever #(rx_period[1] / 2.0) rx_clk1 = ~rx_clk1;
  end

  initial begin
    wait (clocks_on);
    #(rx_phase[2] * core_period);
    forever #(rx_period[2] / 2.0) rx_clk2 = ~rx_clk2;
  end

  initial begin
    wait (clocks_on);
    #(rx_phase[3] * core_period);
    forever #(rx_period[3] / 2.0) rx_clk3 = ~rx_clk3;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         xreq_valid = 1'b0;
  wire          xreq_ready;
  logic [47:0]  xreq_addr  = '0;
  logic [1:0]   xreq_len   = '0;
  logic [9:0]   xreq_src   = '0;

  wire          xrsp_valid;
  logic         xrsp_ready = 1'b0;
  wire  [255:0] xrsp_data;
  wire  [9:0]   xrsp_src;
  wire          xrsp_last;

  wire          creq_valid  [LANES];
  wire  [41:0]  creq_addr   [LANES];
  wire  [4:0]   creq_id     [LANES];
  logic         creq_credit [LANES];
  logic [63:0]  rx_data     [LANES];
  logic [8:0]   rx_side     [LANES];

  logic         hsel   = 1'b0;
  logic [11:0]  haddr  = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize  = 3'd2;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;

  // The port is the only slave on its bus
  assign hready = hreadyout;

  // A netlist has no parameters, so TAGS reaches the design only in a sized
  // build, which sets the bench's TAGS and defines SIZED_BUILD
`ifdef SIZED_BUILD
  `define DUT_PARAMETERS #(.TAGS (TAGS))
`else
  `define DUT_PARAMETERS
`endif

  marinera `DUT_PARAMETERS dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .xreq_valid   (xreq_valid),
    .xreq_ready   (xreq_ready),
    .xreq_addr    (xreq_addr),
    .xreq_len     (xreq_len),
    .xreq_src     (xreq_src),
    .xrsp_valid   (xrsp_valid),
    .xrsp_ready   (xrsp_ready),
    .xrsp_data    (xrsp_data),
    .xrsp_src     (xrsp_src),
    .xrsp_last    (xrsp_last),
    .creq0_valid  (creq_valid[0]),
    .creq0_addr   (creq_addr[0]),
    .creq0_id     (creq_id[0]),
    .creq0_credit (creq_credit[0]),
    .creq1_valid  (creq_valid[1]),
    .creq1_addr   (creq_addr[1]),
    .creq1_id     (creq_id[1]),
    .creq1_credit (creq_credit[1]),
    .creq2_valid  (creq_valid[2]),
    .creq2_addr   (creq_addr[2]),
    .creq2_id     (creq_id[2]),
    .creq2_credit (creq_credit[2]),
    .creq3_valid  (creq_valid[3]),
    .creq3_addr   (creq_addr[3]),
    .creq3_id     (creq_id[3]),
    .creq3_credit (creq_credit[3]),
    .rx_clk0      (rx_clk0),
    .rx_data0     (rx_data[0]),
    .rx_side0     (rx_side[0]),
    .rx_clk1      (rx_clk1),
    .rx_data1     (rx_data[1]),
    .rx_side1     (rx_side[1]),
    .rx_clk2      (rx_clk2),
    .rx_data2     (rx_data[2]),
    .rx_side2     (rx_side[2]),
    .rx_clk3      (rx_clk3),
    .rx_data3     (rx_data[3]),
    .rx_side3     (rx_side[3]),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      ('0),
    .scan_out     ()
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Run control
  string       test_name;
  int          seed;
  int          error_count;
  bit          test_done;
  bit          reset_done;
  longint      core_cycle;
  realtime     core_rise_time;
  realtime     hclk_rise_time;
  logic [63:0] rng_state [8];

  // Random streams
  localparam int STREAM_REQUEST  = 0;
  localparam int STREAM_RESPONSE = 1;
  localparam int STREAM_LANE     = 2;
  localparam int STREAM_TEST     = 6;
  localparam int STREAM_JUNK     = 7;

  // Configuration model
  bit          cfg_enable;
  bit          enable_pending;
  bit          cfg_linear;
  logic [2:0]  cfg_group_log2;
  logic [5:0]  cfg_credit [LANES];

  // Drained state and credit load as the port sees them. A core reset
  // forgets the credits owed, though the controllers still return them.
  localparam int DRAIN_LOG  = 4096;
  localparam int DRAIN_OWED = 0;
  localparam int DRAIN_WORK = 1;
  localparam int DRAIN_HELD = 2;

  int          owed_credits [LANES];
  logic [2:0]  drain_log    [DRAIN_LOG];
  longint      drain_logged;
  bit          status_loaded;
  bit          loaded_known;
  int          open_count;
  longint      ready_rise_cycle;
  bit          ready_seen;

  // STATUS.ERROR as the bench expects it: 0, 1, or 2 where a clearing write
  // met an event still on its way and either value can stand
  localparam int ERROR_SETTLE      = 24;
  localparam int ERROR_SETTLE_FAST = 80;

  int          error_state;
  bit          error_rising;
  longint      error_change_cycle;
  int          error_idle_cycles;
  longint      error_fast_cycle;
  logic [31:0] error_seen [LANES];
  int          error_held;
  int          error_left_out;

  // Core reset and quiet window
  bit          in_core_reset;
  bit          quiet_check;
  bit          closed_check;
  bit          port_opened;
  bit          first_after_open;
  longint      open_cycle;
  realtime     reset_release_time;
  realtime     last_beat_time;
  realtime     enable_time;
  realtime     open_time;

  // Requests by source ID
  bit          src_live     [SOURCES];
  bit          src_reserved [SOURCES];
  bit          src_lost     [SOURCES];
  logic [41:0] src_granule  [SOURCES];
  logic [1:0]  src_len      [SOURCES];
  int          src_beats    [SOURCES];
  int          src_tag      [SOURCES];
  realtime     src_capture  [SOURCES];
  int          src_latency  [SOURCES];
  int          src_run      [SOURCES];
  int          next_src;

  typedef struct packed {
    logic [47:0] addr;
    logic [1:0]  len;
  } request_t;

  request_t    offer_queue [$];
  bit          offer_active;
  int          request_gap_percent;
  bit          request_junk;

  int          accepted_count;
  int          reset_accepts;
  int          completed_count;
  int          in_flight;
  int          peak_in_flight;
  int          lost_count;
  int          req_count_model;
  int          rsp_count_model;
  int          stall_cycles;

  // Tags in use, from acceptance to the grant of the last row read
  longint      tag_taken   [$];
  longint      tag_retired [$];
  bit          retire_at_last_beat;
  bit          scan_mode_tied_low;

  // Traffic generator
  typedef enum int {
    PATTERN_COLUMN,
    PATTERN_RANDOM,
    PATTERN_STRIPES,
    PATTERN_SINGLE,
    PATTERN_LOCKSTEP,
    PATTERN_BANK_CLASS
  } pattern_t;

  pattern_t    traffic_pattern;
  bit          traffic_on;
  int          traffic_remaining;
  logic [47:0] column_base;
  int          column_index;
  logic [47:0] recent_addr [8];
  int          class_count [4];

  // Channel controller models
  bit          sub_busy        [LANES][ENTRIES];
  logic [41:0] sub_granule     [LANES][ENTRIES];
  int          sub_src         [LANES][ENTRIES];
  realtime     sub_due         [LANES][ENTRIES];
  bit          sub_corrupt     [LANES][ENTRIES];
  int          sub_order       [LANES][$];
  logic [41:0] expect_granule  [LANES][$];
  int          expect_src      [LANES][$];
  logic [72:0] raw_beats       [LANES][$];
  realtime     credit_due      [LANES][$];
  int          send_id         [LANES];
  int          send_beat       [LANES];
  int          lane_busy       [LANES];
  int          lane_peak_busy  [LANES];
  int          lane_occupancy  [LANES];
  int          lane_limit      [LANES];
  int          lane_peak       [LANES];
  int          credit_pending  [LANES];
  int          excess_pending  [LANES];
  int          corrupt_next    [LANES];
  int          lane_granules   [LANES];
  longint      lane_beats      [LANES];
  longint      lane_cycles     [LANES];
  int          lane_run        [LANES];
  logic [31:0] expected_errors [LANES];
  bit          early_credit    [LANES];
  bit          credit_hold     [LANES];
  longint      credit_edge     [LANES];
  bit          lanes_held;
  bit          lane_held       [LANES];
  int          lane_release    [LANES];
  bit          class_order;

  real         latency_min_ns;
  real         latency_max_ns;
  bit          lane_reorder;
  int          beat_gap_percent;
  bit          lane_junk;
  int          credit_delay_min;
  int          credit_delay_max;
  bit          late_credit     [LANES];
  int          credit_late_max;
  int          late_returns;
  int          early_returns;
  realtime     entry_freed     [LANES][ENTRIES];
  real         reuse_best      [LANES];
  realtime     src_first_last  [SOURCES];
  int          same_edge_count;

  // Response port
  int          ready_percent;
  bit          ready_hold;
  int          open_response;
  bit          held_beat;
  logic [255:0] held_data;
  logic [9:0]  held_src;
  logic        held_last;
  longint      response_beats;
  bit          measure_on;
  longint      window_beats;
  longint      window_cycles;
  int          latency_worst;
  int          latency_best;
  int          latency_samples;
  longint      latency_total;

  // AHB master
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
  } ahb_command_t;

  ahb_command_t ahb_commands [$];
  logic [31:0]  ahb_results  [$];
  realtime      ahb_finish_time;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("%12.3f ns  ERROR  %s", $realtime, message);
    if (error_count == MAX_REPORTS)
      $display("%12.3f ns  further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(string message);
    $display("%12.3f ns  %s", $realtime, message);
  endfunction

  // Own generator, so every simulator sees the same stimulus
  function automatic int unsigned random_value(int stream);
    logic [63:0] state;
    logic [63:0] product;
    state = rng_state[stream];
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    rng_state[stream] = state;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_value(stream) % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int stream, int percent);
    return int'(random_value(stream) % 100) < percent;
  endfunction

  function automatic logic [47:0] random_address(int stream);
    return {random_value(stream), random_value(stream)};
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // ==========================================================================
  // Request driver
  // ==========================================================================

  function automatic int free_source();
    for (int tries = 0; tries < SOURCES; tries++) begin
      next_src = (next_src + 1) % SOURCES;
      if (!src_live[next_src] && !src_reserved[next_src])
        return next_src;
    end
    return -1;
  endfunction

  function automatic void start_offer();
    request_t request;
    int       source;
    source = free_source();
    if (source < 0)
      return;
    request = offer_queue.pop_front();
    if ($isunknown(request))
      fail($sformatf("bench offered an unknown request %h", request));
    src_reserved[source] = 1'b1;
    xreq_valid   = 1'b1;
    xreq_addr    = request.addr;
    xreq_len     = request.len;
    xreq_src     = 10'(source);
    offer_active = 1'b1;
  endfunction

  function automatic void accept_request();
    int          source;
    logic [41:0] granule;
    logic [1:0]  channel;

    source = int'(xreq_src);

    // Source ID rule
    assert (!src_live[source])
      else fail($sformatf("xreq_src %0d offered while its earlier request is outstanding", source));

    src_reserved[source] = 1'b0;
    src_live[source]     = 1'b1;
    src_lost[source]     = 1'b0;
    src_granule[source]  = xreq_addr[47:6];
    src_len[source]      = xreq_len;
    src_beats[source]    = 0;
    src_capture[source]  = 0.0;
    src_latency[source]  = -1;
    src_run[source]      = 0;
    src_first_last[source] = 0.0;
    src_tag[source]      = (reset_accepts < TAGS) ? reset_accepts : -1;

    for (int index = 0; index <= int'(xreq_len); index++) begin
      granule = xreq_addr[47:6] + 42'(index);
      channel = hash_channel(granule, cfg_linear, cfg_group_log2);
      expect_granule[channel].push_back(granule);
      expect_src[channel].push_back(source);
    end

    if (port_opened && !first_after_open) begin
      first_after_open = 1'b1;
      if (core_cycle != open_cycle)
        fail($sformatf("first request after the port opened was taken %0d cycles late", core_cycle - open_cycle));
    end

    accepted_count++;
    reset_accepts++;
    req_count_model++;
    tag_taken.push_back(core_cycle);
    in_flight++;
    if (in_flight > peak_in_flight)
      peak_in_flight = in_flight;
    offer_active = 1'b0;
    stall_cycles = 0;
  endfunction

  function automatic void port_open_event();
    realtime window_start;
    real     quiet;

    port_opened = 1'b1;
    open_count++;
    quiet_check = 1'b0;
    open_time   = $realtime;
    open_cycle  = core_cycle;
    first_after_open = !xreq_valid;

    if (!cfg_enable && !enable_pending)
      fail("xreq_ready rose while CTRL.ENABLE is clear");

    // Quiet window length
    window_start = (last_beat_time > reset_release_time) ? last_beat_time : reset_release_time;
    quiet = (open_time - window_start) / core_period;
    if (quiet < real'(QUIET_CYCLES))
      fail($sformatf("port opened %0.1f cycles after the last beat or reset release, before the quiet window", quiet));
    if (cfg_enable && enable_time + 16.0 * core_period < window_start + QUIET_CYCLES * core_period
        && quiet > real'(QUIET_LATEST + 3))
      fail($sformatf("port opened %0.1f cycles after the lanes went quiet, with ENABLE already set", quiet));
    note($sformatf("port open, %0.1f cycles after the lanes went quiet", quiet));

    // Credit load, old work gone
    status_loaded = 1'b1;
    loaded_known  = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_busy[lane] != 0 || lane_occupancy[lane] != 0 || credit_pending[lane] != 0)
        fail($sformatf("lane %0d still owes beats or credits of old sub-requests when the port opens", lane));
      lane_limit[lane] = int'(cfg_credit[lane]);
      lane_peak[lane]  = 0;
    end
  endfunction

  always @(negedge core_clk) begin : request_driver
    if (!offer_active) begin
      xreq_valid = 1'b0;
      if (request_junk) begin
        xreq_addr = random_address(STREAM_JUNK);
        xreq_len  = 2'(random_value(STREAM_JUNK));
        xreq_src  = 10'(random_value(STREAM_JUNK));
      end
      if (reset_done && offer_queue.size() > 0 && !random_percent(STREAM_REQUEST, request_gap_percent))
        start_offer();
    end

    if (reset_done && $isunknown(xreq_ready))
      fail("xreq_ready is unknown");

    // First rise since the bench cleared the record
    if (xreq_ready === 1'b1 && !ready_seen && ready_rise_cycle == 0)
      ready_rise_cycle = core_cycle;
    ready_seen = xreq_ready === 1'b1;

    if (reset_done && !port_opened && !in_core_reset && xreq_ready === 1'b1)
      port_open_event();

    if ((quiet_check || closed_check) && xreq_ready === 1'b1)
      fail("xreq_ready is high while the port must be closed");

    if (xreq_valid && xreq_ready === 1'b1)
      accept_request();
  end

  // ==========================================================================
  // Traffic generator
  // ==========================================================================

  function automatic request_t make_request();
    request_t    request;
    logic [47:0] addr;
    logic [1:0]  channel;
    logic [1:0]  lane_pick;
    int          choice;
    int          tag_class;

    case (traffic_pattern)
      PATTERN_COLUMN: begin
        addr = column_base + 48'(column_index) * 48'h1000;
        request.len = 2'd0;
        column_index++;
      end

      PATTERN_STRIPES: begin
        if (random_percent(STREAM_REQUEST, 75)) begin
          addr = column_base + 48'(column_index) * 48'h100;
          request.len = 2'd3;
          column_index++;
        end
        else begin
          addr = random_address(STREAM_REQUEST);
          request.len = 2'd0;
        end
      end

      PATTERN_SINGLE: begin
        addr = column_base + 48'(random_range(STREAM_REQUEST, 0, 65535)) * 48'h40;
        request.len = 2'd0;
      end

      // Blocks of 16 requests, four a channel in channel order. With tags
      // taken in order, granule k of every channel has a tag of k mod 4.
      PATTERN_LOCKSTEP: begin
        addr = column_base + 48'(column_index) * 48'h1000;
        channel = hash_channel(addr[47:6], cfg_linear, cfg_group_log2);
        addr[7:6] = channel ^ 2'(column_index / 4);
        request.len = 2'd0;
        column_index++;
      end

      // Tags of each class (tag mod 4) spread evenly over the channels. The
      // reset fills the free list with 0 to TAGS-1, so the first TAGS
      // requests after it take their own index as tag.
      PATTERN_BANK_CLASS: begin
        tag_class = column_index % 4;
        lane_pick = 2'(class_count[tag_class]);
        class_count[tag_class]++;
        addr = column_base + 48'(column_index) * 48'h1000;
        channel = hash_channel(addr[47:6], cfg_linear, cfg_group_log2);
        addr[7:6] = channel ^ lane_pick;
        request.len = 2'd0;
        column_index++;
      end

      default: begin
        choice = random_range(STREAM_REQUEST, 0, 99);
        if (choice < 10)
          addr = recent_addr[random_range(STREAM_REQUEST, 0, 7)];
        else if (choice < 30)
          addr = {column_base[47:20], 12'(random_value(STREAM_REQUEST)), 2'b11, 6'd0};
        else if (choice < 45)
          addr = random_address(STREAM_REQUEST);
        else if (choice < 48)
          addr = {40'hFF_FFFF_FFFF, 2'(random_value(STREAM_REQUEST)), 6'd0};
        else
          addr = column_base + 48'(random_range(STREAM_REQUEST, 0, 1023)) * 48'h40;
        request.len = 2'(random_value(STREAM_REQUEST));
        recent_addr[random_range(STREAM_REQUEST, 0, 7)] = addr;
      end
    endcase

    // Ignored offset bits
    request.addr = {addr[47:6], 6'(random_value(STREAM_REQUEST))};
    return request;
  endfunction

  always @(negedge core_clk) begin : traffic_generator
    if (traffic_on && traffic_remaining != 0 && offer_queue.size() < 4) begin
      offer_queue.push_back(make_request());
      if (traffic_remaining > 0)
        traffic_remaining--;
    end
  end

  // ==========================================================================
  // Response monitor
  // ==========================================================================

  function automatic void complete_request(int source);
    src_live[source] = 1'b0;
    in_flight--;
    completed_count++;
    rsp_count_model++;
  endfunction

  function automatic void take_response_beat();
    int           source;
    int           row;
    int           last_row;
    logic [255:0] expected;

    source = int'(xrsp_src);
    response_beats++;
    stall_cycles = 0;

    if (!src_live[source]) begin
      fail($sformatf("response beat for source %0d, which has no request outstanding", source));
      return;
    end
    if (src_lost[source])
      fail($sformatf("response for source %0d, whose granule was abandoned at the lane", source));

    // No interleaved responses
    if (open_response >= 0 && open_response != source)
      fail($sformatf("beat of source %0d inside the response of source %0d", source, open_response));

    row      = src_beats[source];
    last_row = 2 * int'(src_len[source]) + 1;
    open_response = source;
    expected = row_data(src_granule[source], row);

    if (xrsp_data !== expected)
      fail($sformatf("source %0d row %0d of %0d: data %h, expected %h", source, row, last_row + 1,
                     xrsp_data, expected));
    if (xrsp_last !== (row == last_row))
      fail($sformatf("source %0d row %0d of %0d: xrsp_last is %b", source, row, last_row + 1, xrsp_last));

    src_beats[source]++;
    if ((row == last_row || xrsp_last === 1'b1) && src_len[source] != 2'd0 && src_first_last[source] == src_capture[source])
      same_edge_count++;
    if (row == last_row || xrsp_last === 1'b1) begin
      complete_request(source);
      open_response = -1;
    end
  endfunction

  function automatic void record_latency(int source);
    realtime launch;
    int      cycles;
    if (src_capture[source] == 0.0)
      return;
    launch = $realtime - core_period / 2.0;
    cycles = int'($ceil((launch - src_capture[source]) / core_period - 0.001));
    src_latency[source] = cycles;
    latency_samples++;
    latency_total += cycles;
    if (cycles > latency_worst)
      latency_worst = cycles;
    if (cycles < latency_best)
      latency_best = cycles;
  endfunction

  always @(negedge core_clk) begin : response_monitor
    bit presented;
    bit taken;

    xrsp_ready = !ready_hold && random_percent(STREAM_RESPONSE, ready_percent);

    if (reset_done && $isunknown(xrsp_valid))
      fail("xrsp_valid is unknown");

    // Held beat stays stable
    if (held_beat && !in_core_reset && !quiet_check)
      if (xrsp_valid !== 1'b1 || xrsp_data !== held_data || xrsp_src !== held_src || xrsp_last !== held_last)
        fail("response beat changed or was withdrawn while xrsp_ready was low");

    // Outputs are judged only once the reset has acted, since a netlist can
    // start from any state
    presented = reset_done && xrsp_valid === 1'b1 && !held_beat;
    if (presented && src_live[int'(xrsp_src)] && src_beats[int'(xrsp_src)] == 0)
      record_latency(int'(xrsp_src));
    if (presented && xrsp_last === 1'b1 && !retire_at_last_beat)
      tag_retired.push_back(core_cycle - READ_TO_PORT);

    if (quiet_check && xrsp_valid === 1'b1)
      fail("xrsp_valid is high during core reset or the quiet window");

    taken = reset_done && xrsp_valid === 1'b1 && xrsp_ready;
    if (taken && xrsp_last === 1'b1 && retire_at_last_beat)
      tag_retired.push_back(core_cycle);
    if (taken)
      take_response_beat();

    held_beat = reset_done && xrsp_valid === 1'b1 && !xrsp_ready;
    held_data = xrsp_data;
    held_src  = xrsp_src;
    held_last = xrsp_last;

    if (measure_on) begin
      window_cycles++;
      if (taken)
        window_beats++;
    end
  end

  always @(negedge core_clk) begin : progress_watchdog
    if (offer_active || in_flight > lost_count)
      stall_cycles++;
    else
      stall_cycles = 0;
    if (stall_cycles == STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles with %0d requests outstanding", STALL_LIMIT, in_flight - lost_count));
      finish_bench();
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    core_rise_time = $realtime;
  end

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  // Flop outputs move on rising edges only
  function automatic bit at_rising_edge(logic clock, realtime rise, real period);
    real since;
    since = $realtime - rise;
    return clock === 1'b1 && (since < 0.001 || (since > period - 0.001 && since < period + 0.001));
  endfunction

  always @(xreq_ready, xrsp_valid, xrsp_data, xrsp_src, xrsp_last)
    if (reset_done && !at_rising_edge(core_clk, core_rise_time, core_period))
      fail("crossbar port output changed away from a core_clk rising edge");

  always @(hreadyout, hrdata)
    if (reset_done && !at_rising_edge(hclk, hclk_rise_time, hclk_period))
      fail("AHB output changed away from an hclk rising edge");

  // ==========================================================================
  // Channel controller models
  // ==========================================================================

  function automatic void receive_sub_request(int lane, logic [41:0] granule, logic [4:0] id);
    int          source;
    logic [41:0] expected;
    realtime     arrival;

    arrival = $realtime + core_period / 2.0;
    source  = -1;
    stall_cycles = 0;

    // Hashed channel and order
    if (expect_granule[lane].size() == 0)
      fail($sformatf("lane %0d: sub-request for granule %h with no granule expected on this channel", lane, granule));
    else begin
      expected = expect_granule[lane].pop_front();
      source   = expect_src[lane].pop_front();
      if (granule !== expected)
        fail($sformatf("lane %0d: sub-request for granule %h, expected %h (source %0d)", lane, granule, expected, source));
    end

    if (sub_busy[lane][id])
      fail($sformatf("lane %0d: entry %0d sent again before its beats were returned", lane, id));
    else begin
      lane_busy[lane]++;
      if (lane_busy[lane] > lane_peak_busy[lane])
        lane_peak_busy[lane] = lane_busy[lane];
    end

    if (lane_occupancy[lane] >= lane_limit[lane])
      fail($sformatf("lane %0d: sub-request with no credit (%0d held, limit %0d)", lane, lane_occupancy[lane], lane_limit[lane]));
    lane_occupancy[lane]++;
    owed_credits[lane]++;
    if (lane_occupancy[lane] > lane_peak[lane])
      lane_peak[lane] = lane_occupancy[lane];

    if (entry_freed[lane][id] > 0.0 && (arrival - entry_freed[lane][id]) / core_period < reuse_best[lane])
      reuse_best[lane] = (arrival - entry_freed[lane][id]) / core_period;

    sub_busy[lane][id]    = 1'b1;
    sub_granule[lane][id] = granule;
    sub_src[lane][id]     = source;
    sub_due[lane][id]     = arrival + latency_min_ns
                          + (latency_max_ns - latency_min_ns) * real'(random_range(STREAM_LANE + lane, 0, 1000)) / 1000.0;
    sub_corrupt[lane][id] = 1'b0;
    sub_order[lane].push_back(int'(id));

    // Beat 4 of this granule is skipped: ORDER counts beats 5, 6 and 7, and the tag never completes
    if (corrupt_next[lane] > 0) begin
      corrupt_next[lane]--;
      sub_corrupt[lane][id] = 1'b1;
      expected_errors[lane] += 32'(3) << ERR_ORDER;
      if (source >= 0 && !src_lost[source]) begin
        src_lost[source] = 1'b1;
        lost_count++;
      end
    end

    if (early_credit[lane])
      credit_due[lane].push_back(arrival + core_period * real'(random_range(STREAM_LANE + lane, credit_delay_min,
                                                                            credit_delay_max)));
  endfunction

  function automatic void drive_credit(int lane);
    for (int index = credit_due[lane].size() - 1; index >= 0; index--)
      if (credit_due[lane][index] <= $realtime) begin
        credit_due[lane].delete(index);
        credit_pending[lane]++;
      end

    // credit_edge is the edge that samples the credit
    if (credit_hold[lane])
      creq_credit[lane] = 1'b0;
    else if (credit_pending[lane] > 0) begin
      creq_credit[lane] = 1'b1;
      credit_pending[lane]--;
      lane_occupancy[lane]--;
      if (owed_credits[lane] > 0)
        owed_credits[lane]--;
      credit_edge[lane] = core_cycle + 1;
    end
    else if (excess_pending[lane] > 0) begin
      creq_credit[lane] = 1'b1;
      excess_pending[lane]--;
      credit_edge[lane] = core_cycle + 1;
    end
    else
      creq_credit[lane] = 1'b0;
  endfunction

  function automatic int return_class(int lane, int id);
    int source;
    source = sub_src[lane][id];
    return (source >= 0 && src_tag[source] >= 0) ? src_tag[source] % 4 : 4;
  endfunction

  function automatic void start_next_granule(int lane);
    int choice;
    int ready_count;
    int pick;

    choice = -1;
    if (class_order) begin
      for (int index = 0; index < sub_order[lane].size(); index++)
        if (sub_due[lane][sub_order[lane][index]] <= $realtime
            && (choice < 0 || return_class(lane, sub_order[lane][index]) < return_class(lane, sub_order[lane][choice])))
          choice = index;
    end
    else if (!lane_reorder) begin
      if (sub_order[lane].size() > 0 && sub_due[lane][sub_order[lane][0]] <= $realtime)
        choice = 0;
    end
    else begin
      ready_count = 0;
      for (int index = 0; index < sub_order[lane].size(); index++)
        if (sub_due[lane][sub_order[lane][index]] <= $realtime)
          ready_count++;
      if (ready_count > 0) begin
        pick = random_range(STREAM_LANE + lane, 0, ready_count - 1);
        for (int index = 0; index < sub_order[lane].size() && choice < 0; index++)
          if (sub_due[lane][sub_order[lane][index]] <= $realtime) begin
            if (pick == 0)
              choice = index;
            pick--;
          end
      end
    end

    if (choice >= 0) begin
      send_id[lane]   = sub_order[lane][choice];
      send_beat[lane] = 0;
      sub_order[lane].delete(choice);
    end
  endfunction

  function automatic void drive_idle(int lane);
    rx_side[lane][8] = 1'b0;
    if (lane_junk) begin
      rx_side[lane][7:0] = 8'(random_value(STREAM_JUNK));
      rx_data[lane]      = random_address(STREAM_JUNK) * 64'h1_0001;
    end
  endfunction

  // Beats change on the falling edge, centred on the capture edge
  function automatic void drive_lane(int lane);
    logic [72:0] raw;
    int          id;
    int          beat;
    realtime     capture;

    capture = $realtime + rx_period[lane] / 2.0;
    lane_cycles[lane]++;

    if (send_id[lane] < 0 && raw_beats[lane].size() > 0) begin
      raw = raw_beats[lane].pop_front();
      rx_side[lane] = raw[72:64];
      rx_data[lane] = raw[63:0];
      if (raw[72]) begin
        last_beat_time = capture;
        lane_beats[lane]++;
        lane_run[lane]++;
      end
      else
        lane_run[lane] = 0;
      return;
    end

    // A held lane starts only the granules released to it
    if (send_id[lane] < 0 && ((!lanes_held && !lane_held[lane]) || lane_release[lane] > 0)) begin
      start_next_granule(lane);
      if (send_id[lane] >= 0 && lane_release[lane] > 0)
        lane_release[lane]--;
    end

    if (send_id[lane] < 0 || (send_beat[lane] > 0 && random_percent(STREAM_LANE + lane, beat_gap_percent))) begin
      drive_idle(lane);
      lane_run[lane] = 0;
      return;
    end

    id   = send_id[lane];
    beat = send_beat[lane];
    if (sub_corrupt[lane][id] && beat == 4)
      beat = 5;

    rx_side[lane]  = {1'b1, 5'(id), 3'(beat)};
    rx_data[lane]  = beat_data(sub_granule[lane][id], beat);
    last_beat_time = capture;
    lane_beats[lane]++;
    lane_run[lane]++;
    stall_cycles = 0;

    if (beat < 7) begin
      send_beat[lane] = beat + 1;
      return;
    end

    // Sub-request leaves the controller
    if (sub_src[lane][id] >= 0 && src_capture[sub_src[lane][id]] < capture)
      src_capture[sub_src[lane][id]] = capture;
    if (sub_src[lane][id] >= 0)
      src_run[sub_src[lane][id]] = lane_run[lane];
    if (sub_src[lane][id] >= 0 && (src_first_last[sub_src[lane][id]] == 0.0
                                   || src_first_last[sub_src[lane][id]] > capture))
      src_first_last[sub_src[lane][id]] = capture;
    sub_busy[lane][id] = 1'b0;
    entry_freed[lane][id] = capture;
    lane_busy[lane]--;
    lane_granules[lane]++;
    send_id[lane] = -1;
    if (late_credit[lane]) begin
      credit_due[lane].push_back(capture + core_period * real'(random_range(STREAM_LANE + lane, 1, credit_late_max)));
      late_returns++;
    end
    else if (!early_credit[lane])
      credit_pending[lane]++;
    else
      early_returns++;
  endfunction

  for (genvar n = 0; n < LANES; n++) begin : g_lane

    always @(creq_valid[n], creq_addr[n], creq_id[n])
      if (reset_done && !at_rising_edge(core_clk, core_rise_time, core_period))
        fail($sformatf("channel %0d request output changed away from a core_clk rising edge", n));

    always @(negedge core_clk) begin
      if (reset_done && $isunknown(creq_valid[n]))
        fail($sformatf("creq%0d_valid is unknown", n));
      if (reset_done && creq_valid[n] === 1'b1) begin
        if (quiet_check)
          fail($sformatf("creq%0d_valid is high during core reset or the quiet window", n));
        receive_sub_request(n, creq_addr[n], creq_id[n]);
      end
      drive_credit(n);
    end

    always @(negedge rx_clk[n])
      drive_lane(n);

  end

  // ==========================================================================
  // Drained state
  // ==========================================================================

  function automatic bit credits_owed();
    for (int lane = 0; lane < LANES; lane++)
      if (owed_credits[lane] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Granules not yet sent, not yet returned, or abandoned. After a core
  // reset the old work in the controllers is not the port's, and in_flight
  // stays 0 until the port opens again.
  function automatic bit work_in_port();
    if (in_flight == 0)
      return 1'b0;
    if (lost_count > 0)
      return 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (expect_granule[lane].size() != 0 || lane_busy[lane] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Logged after the bench's falling-edge work of cycle C, which includes a
  // request the port will take at edge C + 1 and the credits it will
  // sample there
  always @(negedge core_clk) begin : drained_monitor
    logic [2:0] state;
    #0.05;
    state[DRAIN_OWED] = credits_owed();
    state[DRAIN_WORK] = work_in_port();
    state[DRAIN_HELD] = in_flight != 0;
    drain_log[core_cycle % DRAIN_LOG] = state;
    drain_logged = core_cycle;
  end

  // DRAINED in every cycle from FIRST to LAST as the bench knows it: 1 if
  // surely drained in each, 0 if surely not, 2 otherwise. A credit driven
  // in cycle C - 2 is counted in cycle C - 1, so the port is drained in
  // cycle C if nothing was owed or held then and no request came in at C.
  function automatic int drained_between(longint first, longint last);
    bit         drained;
    bit         busy;
    logic [2:0] older;
    logic [2:0] previous;
    if (last > drain_logged + 1)
      last = drain_logged + 1;
    if (first < 3 || last < first || last - first > DRAIN_LOG - 4)
      return 2;
    drained = 1'b1;
    busy    = 1'b1;
    for (longint cycle = first; cycle <= last; cycle++) begin
      older    = drain_log[(cycle - 2) % DRAIN_LOG];
      previous = drain_log[(cycle - 1) % DRAIN_LOG];
      if (older !== 3'd0 || previous !== 3'd0)
        drained = 1'b0;
      if (older[DRAIN_OWED] !== 1'b1 && previous[DRAIN_WORK] !== 1'b1)
        busy = 1'b0;
    end
    return drained ? 1 : (busy ? 0 : 2);
  endfunction

  // An access started in cycle FROM reaches the core two cycles later at
  // the earliest, and the core has served it by the cycle TO in which it
  // completes
  function automatic int drained_during(longint from, longint to);
    return drained_between(from + 2, to);
  endfunction

  // A reopening loads the counters if the port was drained in the cycle
  // before it opened. xreq_ready rises in the cycle after the opening, so
  // its first rise during the write gives that cycle. Otherwise the write's
  // window bounds it.
  function automatic void model_reopen(longint from, longint to);
    int state;
    if (ready_rise_cycle > from && ready_rise_cycle <= to + 2)
      state = drained_between(ready_rise_cycle - 2, ready_rise_cycle - 2);
    else
      state = drained_during(from, to);
    loaded_known  = state != 2;
    status_loaded = state == 1;
    for (int lane = 0; lane < LANES; lane++)
      if (state == 1 || (state == 2 && int'(cfg_credit[lane]) > lane_limit[lane]))
        lane_limit[lane] = int'(cfg_credit[lane]);
  endfunction

  // ==========================================================================
  // Error summary
  // ==========================================================================

  // Next state of STATUS.ERROR over one core cycle, held against the
  // reference model's table by the error_flag run
  function automatic bit error_rule(bit error, bit counted, bit write, logic [11:0] addr, logic [2:0] size,
                                    logic [31:0] data, bit core_reset);
    if (core_reset)
      return 1'b0;
    if (counted)
      return 1'b1;
    if (write && size == 3'd2 && addr[11:2] == REG_STATUS[11:2] && data[STATUS_ERROR])
      return 1'b0;
    return error;
  endfunction

  function automatic void error_event();
    if (error_state != 1 || error_rising) begin
      error_state        = 1;
      error_rising       = 1'b1;
      error_change_cycle = core_cycle;
    end
    error_idle_cycles = 0;
  endfunction

  // A clearing write that the core has performed, with an event that may
  // have been counted on either side of it if one was still on its way
  function automatic void error_clear();
    error_state        = error_rising ? 2 : 0;
    error_rising       = 1'b0;
    error_change_cycle = core_cycle;
  endfunction

  function automatic void error_adopt(bit value);
    error_state        = int'(value);
    error_rising       = 1'b0;
    error_change_cycle = core_cycle;
  endfunction

  // ERROR for a read that started in cycle FROM, 2 where the bench cannot
  // tell it
  function automatic int error_expected(longint from);
    return (error_rising || error_change_cycle > from) ? 2 : error_state;
  endfunction

  function automatic void error_count_check(longint from);
    if (error_expected(from) == 2)
      error_left_out++;
    else
      error_held++;
  endfunction

  function automatic logic [31:0] status_expected(logic [4:0] bits, longint from);
    return {26'd0, error_expected(from) == 1, bits};
  endfunction

  function automatic bit status_agrees(logic [31:0] value, logic [4:0] bits, longint from);
    logic [31:0] mask;
    mask = '1;
    if (error_expected(from) == 2)
      mask[STATUS_ERROR] = 1'b0;
    error_count_check(from);
    return (value & mask) === (status_expected(bits, from) & mask);
  endfunction

  // Every rise of an ERRn field that the bench expects is an event. The
  // port counts it, and sets ERROR, when the stimulus has crossed the lane,
  // which the bench knows only to within the transit of the lane buffer and
  // the crossing behind it. ERROR is therefore left out of STATUS checks
  // from the event until the lanes have been idle for ERROR_SETTLE cycles,
  // enough for the 8 beats that the buffer holds at most at the core rate,
  // or ERROR_SETTLE_FAST cycles, enough for a full buffer of 64, after a
  // lane ran faster. An event on a saturated field, or one whose count a
  // run reads back rather than books, leaves the expected count as it is,
  // and the run calls error_event itself.
  always @(negedge core_clk) begin : error_monitor
    int settle;
    #0.05;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < 32; field += 8)
        if (expected_errors[lane][field +: 8] > error_seen[lane][field +: 8])
          error_event();
      error_seen[lane] = expected_errors[lane];
      if (rx_period[lane] < core_period)
        error_fast_cycle = core_cycle;
    end
    if (!lanes_idle())
      error_idle_cycles = 0;
    else if (error_idle_cycles < ERROR_SETTLE_FAST)
      error_idle_cycles++;
    settle = (core_cycle - error_fast_cycle < ERROR_SETTLE_FAST) ? ERROR_SETTLE_FAST : ERROR_SETTLE;
    if (error_rising && error_idle_cycles >= settle) begin
      error_rising       = 1'b0;
      error_change_cycle = core_cycle;
    end
  end

  // One process runs the reopening model for every reg_write, since a
  // function is copied by Verilator into each of its calls
  longint      reopen_from;
  longint      reopen_to;
  int          reopen_asked;
  int          reopen_served;

  initial forever begin : reopen_server
    wait (reopen_asked != reopen_served);
    model_reopen(reopen_from, reopen_to);
    reopen_served++;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  always @(negedge hclk) begin : ahb_monitor
    if (hresetn === 1'b1 && reset_done) begin
      if ($isunknown(hreadyout) || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  function automatic ahb_command_t ahb_command(logic write, logic [11:0] addr, logic [31:0] data, logic [2:0] size);
    ahb_command_t command;
    command.write = write;
    command.addr  = addr;
    command.data  = data;
    command.size  = size;
    return command;
  endfunction

  // Queued transfers, back to back. With aligned set, the first address
  // phase goes out on the current falling edge.
  task automatic ahb_execute(bit aligned);
    int address_index;
    int data_index;
    int count;
    int waits;

    count         = ahb_commands.size();
    address_index = 0;
    data_index    = -1;
    waits         = 0;
    ahb_results.delete();
    if (!aligned)
      @(negedge hclk);

    while (address_index < count || data_index >= 0) begin
      if (address_index < count) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = ahb_commands[address_index].addr;
        hwrite = ahb_commands[address_index].write;
        hsize  = ahb_commands[address_index].size;
      end
      else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        haddr  = 12'(random_value(STREAM_JUNK));
        hwrite = 1'(random_value(STREAM_JUNK));
      end

      if (data_index >= 0 && ahb_commands[data_index].write)
        hwdata = ahb_commands[data_index].data;
      else
        hwdata = random_value(STREAM_JUNK);

      if (hreadyout === 1'b1) begin
        if (data_index >= 0)
          ahb_results.push_back(ahb_commands[data_index].write ? 32'd0 : hrdata);
        data_index = (address_index < count) ? address_index : -1;
        if (address_index < count)
          address_index++;
        waits = 0;
      end
      else if (++waits > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer to %h not finished after %0d cycles", haddr, AHB_TIMEOUT));
        hsel   = 1'b0;
        htrans = 2'b00;
        return;
      end

      @(negedge hclk);
    end

    hsel   = 1'b0;
    htrans = 2'b00;
    ahb_finish_time = $realtime - hclk_period / 2.0;
  endtask

  function automatic void model_write(logic [11:0] byte_addr, logic [31:0] data, logic [2:0] size);
    logic [11:0] addr;
    addr = {byte_addr[11:2], 2'b00};
    if (size != 3'd2)
      return;
    case (addr)
      REG_CTRL: begin
        cfg_enable = data[0];
        if (data[0])
          enable_time = $realtime;
      end
      REG_HASH: begin
        cfg_linear     = data[0];
        cfg_group_log2 = data[6:4];
      end
      REG_STATUS:
        if (!error_rule(1'b1, 1'b0, 1'b1, addr, size, data, 1'b0))
          error_clear();
      REG_REQ_COUNT:
        req_count_model = 0;
      REG_RSP_COUNT:
        rsp_count_model = 0;
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (addr == REG_CREDIT + 12'(4 * lane)) begin
            cfg_credit[lane] = data[5:0];
            status_loaded    = 1'b0;
            loaded_known     = 1'b1;
          end
          if (addr == REG_ERR + 12'(4 * lane))
            expected_errors[lane] = '0;
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] byte_addr);
    logic [11:0] addr;
    addr = {byte_addr[11:2], 2'b00};
    case (addr)
      REG_CTRL:      return {31'd0, cfg_enable};
      REG_HASH:      return {25'd0, cfg_group_log2, 3'd0, cfg_linear};
      REG_PARAM:     return 32'(TAGS);
      REG_REQ_COUNT: return 32'(req_count_model);
      REG_RSP_COUNT: return 32'(rsp_count_model);
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (addr == REG_CREDIT + 12'(4 * lane))
            return {26'd0, cfg_credit[lane]};
          if (addr == REG_ERR + 12'(4 * lane))
            return expected_errors[lane];
        end
        return '0;
      end
    endcase
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    bit     reopen;
    longint from;
    int     openings;
    reopen   = addr[11:2] == REG_CTRL[11:2] && size == 3'd2 && data[0] && !cfg_enable && port_opened;
    from     = core_cycle;
    openings = open_count;
    if (reopen)
      ready_rise_cycle = 0;
    if (addr[11:2] == REG_CTRL[11:2] && size == 3'd2 && data[0])
      enable_pending = 1'b1;
    ahb_commands.delete();
    ahb_commands.push_back(ahb_command(1'b1, addr, data, size));
    ahb_execute(1'b0);
    model_write(addr, data, size);

    // A CREDITn write clears LOADED, and an opening sets it, in either order
    if (addr[11:2] >= REG_CREDIT[11:2] && addr[11:2] < REG_CREDIT[11:2] + 4 && size == 3'd2
        && open_count != openings)
      loaded_known = 1'b0;

    // A core reset during the write leaves the next opening to READY
    if (reopen && port_opened) begin
      reopen_from = from;
      reopen_to   = core_cycle;
      reopen_asked++;
      wait (reopen_served == reopen_asked);
    end
    enable_pending = 1'b0;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_commands.delete();
    ahb_commands.push_back(ahb_command(1'b0, addr, '0, 3'd2));
    ahb_execute(1'b0);
    data = (ahb_results.size() > 0) ? ahb_results[0] : 'x;
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, value, expected));
  endtask

  task automatic check_config(string when);
    reg_check(REG_CTRL, model_read(REG_CTRL), {"CTRL ", when});
    reg_check(REG_HASH, model_read(REG_HASH), {"HASH ", when});
    for (int lane = 0; lane < LANES; lane++)
      reg_check(REG_CREDIT + 12'(4 * lane), model_read(REG_CREDIT + 12'(4 * lane)), $sformatf("CREDIT%0d %s", lane, when));
  endtask

  // DRAINED, LOADED and ERROR are left out where the bench cannot tell them
  function automatic void compare_status(logic [31:0] value, longint from, longint to, bit ready, bit open, bit idle,
                                         string when);
    logic [31:0] expected;
    logic [31:0] mask;
    int          drained;
    int          error;
    drained  = drained_during(from, to);
    error    = error_expected(from);
    expected = {26'd0, error == 1, status_loaded, drained == 1, idle, open, ready};
    mask     = 32'hFFFF_FFFF;
    if (drained == 2)
      mask[STATUS_DRAINED] = 1'b0;
    if (!loaded_known)
      mask[STATUS_LOADED] = 1'b0;
    if (error == 2)
      mask[STATUS_ERROR] = 1'b0;
    error_count_check(from);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("STATUS %s (%h) reads %h, expected %h%s", when, REG_STATUS, value, expected,
                     mask == 32'hFFFF_FFFF ? "" : $sformatf(" in the bits of %h", mask)));
    else if (value[STATUS_DRAINED] && !value[STATUS_IDLE])
      fail($sformatf("STATUS %s reads %h, DRAINED without IDLE", when, value));
  endfunction

  task automatic check_status(bit ready, bit open, bit idle, string when);
    logic [31:0] value;
    longint      from;
    from = core_cycle;
    reg_read(REG_STATUS, value);
    compare_status(value, from, core_cycle, ready, open, idle, when);
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  function automatic void set_lanes(real latency_min, real latency_max, bit reorder, int gap_percent, bit junk);
    latency_min_ns   = latency_min;
    latency_max_ns   = latency_max;
    lane_reorder     = reorder;
    beat_gap_percent = gap_percent;
    lane_junk        = junk;
  endfunction

  task automatic write_credits(int limit0, int limit1, int limit2, int limit3);
    reg_write(REG_CREDIT + 12'h0, 32'(limit0));
    reg_write(REG_CREDIT + 12'h4, 32'(limit1));
    reg_write(REG_CREDIT + 12'h8, 32'(limit2));
    reg_write(REG_CREDIT + 12'hC, 32'(limit3));
  endtask

  task automatic wait_open();
    int cycles;
    cycles = 0;
    while (!port_opened && cycles < 4000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!port_opened)
      fail("port did not open");
  endtask

  task automatic open_port(logic [31:0] hash, int limit0, int limit1, int limit2, int limit3);
    reg_write(REG_HASH, hash);
    write_credits(limit0, limit1, limit2, limit3);
    reg_write(REG_CTRL, 32'd1);
    wait_open();
  endtask

  task automatic start_traffic(pattern_t pattern, int count);
    traffic_pattern   = pattern;
    traffic_remaining = count;
    traffic_on        = 1'b1;
  endtask

  task automatic wait_traffic_sent();
    while (traffic_remaining != 0 || offer_queue.size() > 0 || offer_active)
      @(negedge core_clk);
    traffic_on = 1'b0;
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_busy[lane] != 0 || credit_pending[lane] != 0 || credit_due[lane].size() != 0
          || excess_pending[lane] != 0 || raw_beats[lane].size() != 0 || send_id[lane] >= 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(int timeout = 60000);
    int cycles;
    cycles = 0;
    while ((traffic_on && traffic_remaining != 0) || offer_queue.size() > 0 || offer_active
           || in_flight > lost_count || !lanes_idle()) begin
      @(negedge core_clk);
      if (++cycles == timeout) begin
        fail($sformatf("traffic did not drain: %0d requests outstanding", in_flight - lost_count));
        return;
      end
    end
    traffic_on = 1'b0;
    wait_core(16);
  endtask

  task automatic wait_completed(int count);
    while (completed_count < count)
      @(negedge core_clk);
  endtask

  // End-of-run register checks
  task automatic final_checks();
    drain();
    check_config("at the end");
    reg_check(REG_REQ_COUNT, 32'(req_count_model), "REQ_COUNT");
    reg_check(REG_RSP_COUNT, 32'(rsp_count_model), "RSP_COUNT");
    for (int lane = 0; lane < LANES; lane++)
      reg_check(REG_ERR + 12'(4 * lane), expected_errors[lane], $sformatf("ERR%0d", lane));
    check_status(1'b1, cfg_enable, lost_count == 0, "at the end");
    for (int lane = 0; lane < LANES; lane++)
      if (expect_granule[lane].size() != 0)
        fail($sformatf("lane %0d: %0d expected sub-requests never sent", lane, expect_granule[lane].size()));
    test_done = 1'b1;
  endtask

  // Largest number of tags in use at once. A tag retires before the
  // acceptance that takes it again, so retirements go first in a cycle.
  function automatic int peak_tags_in_use();
    int taken;
    int retired;
    int in_use;
    int peak;
    tag_taken.sort();
    tag_retired.sort();
    taken   = 0;
    retired = 0;
    in_use  = 0;
    peak    = 0;
    while (taken < tag_taken.size()) begin
      if (retired < tag_retired.size() && tag_retired[retired] <= tag_taken[taken]) begin
        retired++;
        in_use--;
      end
      else begin
        taken++;
        in_use++;
        if (in_use > peak)
          peak = in_use;
      end
    end
    return peak;
  endfunction

  function automatic void clear_lane_peaks();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_peak[lane]      = lane_occupancy[lane];
      lane_peak_busy[lane] = lane_busy[lane];
    end
  endfunction

  function automatic void check_credit_peaks(string when);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_peak[lane] != lane_limit[lane])
        fail($sformatf("lane %0d held at most %0d sub-requests %s, credit limit %0d", lane, lane_peak[lane], when,
                       lane_limit[lane]));
  endfunction

  // Core reset at a random phase
  // Work, counters and settings that a core reset clears
  function automatic void forget_core_state();
    reset_accepts = 0;
    quiet_check = 1'b1;
    port_opened = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      src_live[source] = 1'b0;
      src_lost[source] = 1'b0;
    end
    in_flight       = 0;
    lost_count      = 0;
    open_response   = -1;
    tag_taken.delete();
    tag_retired.delete();
    req_count_model = 0;
    rsp_count_model = 0;
    status_loaded   = 1'b0;
    loaded_known    = 1'b1;
    error_adopt(1'b0);
    cfg_enable      = 1'b0;
    cfg_linear      = 1'b0;
    cfg_group_log2  = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_credit[lane]      = CREDIT_RESET;
      owed_credits[lane]    = 0;
      expected_errors[lane] = '0;
      expect_granule[lane].delete();
      expect_src[lane].delete();
    end
  endfunction

  task automatic pulse_core_reset(int hold_cycles, bit first_cycle);
    #(real'(random_range(STREAM_TEST, 0, 887)) / 1000.0 * core_period);
    core_rst_n    = 1'b0;
    in_core_reset = 1'b1;
    note("core reset asserted");

    // Lost work dropped after the synchronizers
    wait_core(6);
    forget_core_state();

    wait_core(hold_cycles);
    if (first_cycle)
      @(negedge hclk);
    else
      #(real'(random_range(STREAM_TEST, 0, 887)) / 1000.0 * core_period);
    core_rst_n         = 1'b1;
    in_core_reset      = 1'b0;
    reset_release_time = $realtime;
    note("core reset released");

    // Busy first cycle, nothing counted
    if (first_cycle) begin
      excess_pending[0] += 2;
      for (int beat = 0; beat < 8; beat++)
        raw_beats[1].push_back({1'b1, 5'd17, 3'(beat), beat_data(42'h155_5555_5555, beat)});
      enable_pending = 1'b1;
      ahb_commands.delete();
      ahb_commands.push_back(ahb_command(1'b1, REG_CTRL, 32'd1, 3'd2));
      ahb_execute(1'b1);
      model_write(REG_CTRL, 32'd1, 3'd2);
      enable_pending = 1'b0;
    end
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    wait_core(20);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n         = 1'b1;
    reset_release_time = $realtime;
    quiet_check        = 1'b1;
    reset_done         = 1'b1;
  endtask

  // ==========================================================================
  // workload: column walk at a 4 KB pitch (DR-1, DR-4)
  // ==========================================================================

  task automatic test_workload();
    real bytes_per_cycle;
    int  peak_tags;
    real from_ns;
    real to_ns;

    set_lanes(200.0, 200.0, 1'b0, 0, 1'b0);
    open_port(32'h40, 32, 32, 32, 32);

    column_base = 48'h0005_3C00_0000;
    start_traffic(PATTERN_COLUMN, 3200);

    // Steady window
    wait_completed(256);
    measure_on = 1'b1;
    from_ns    = $realtime;
    wait_traffic_sent();
    measure_on = 1'b0;
    to_ns      = $realtime;

    final_checks();

    bytes_per_cycle = 32.0 * real'(window_beats) / real'(window_cycles);
    peak_tags       = peak_tags_in_use();
    note($sformatf("steady window of %0d cycles, %0d response beats", window_cycles, window_beats));
    if (peak_tags > TAGS)
      fail($sformatf("%0d tags in use at once, more than the %0d built", peak_tags, TAGS));
    $display("FIGURE bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE peak_tags %0d", peak_tags);
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", to_ns);
  endtask

  // ==========================================================================
  // latency: one request at a time, no contention
  // ==========================================================================

  task automatic test_latency();
    set_lanes(30.0, 90.0, 1'b0, 0, 1'b0);
    open_port(32'h40, 16, 16, 16, 16);

    column_base = 48'h0000_7A00_0000;
    traffic_pattern = PATTERN_SINGLE;
    latency_worst   = 0;
    latency_best    = 1000000;
    latency_samples = 0;
    latency_total   = 0;

    for (int index = 0; index < 48; index++) begin
      offer_queue.push_back(make_request());
      wait_completed(index + 1);
      wait_core(random_range(STREAM_TEST, 1, 9));
    end

    final_checks();

    if (latency_samples != 48)
      fail($sformatf("latency measured on %0d of 48 responses", latency_samples));
    note($sformatf("reassembly latency %0d to %0d cycles, mean %0.1f", latency_best, latency_worst,
                   real'(latency_total) / real'(latency_samples)));
    $display("FIGURE reassembly_latency_cycles %0d", latency_worst);
  endtask

  // ==========================================================================
  // random: mixed lengths, collisions, reordering, full scoreboards (DR-6)
  // ==========================================================================

  task automatic response_stalls(int cycles);
    for (int elapsed = 0; elapsed < cycles; elapsed += 100) begin
      ready_hold = random_percent(STREAM_TEST, 30);
      wait_core(random_range(STREAM_TEST, 10, 100));
      ready_hold = 1'b0;
      wait_core(100);
    end
  endtask

  task automatic test_random();
    logic [31:0] hashes [4] = '{32'h00, 32'h30, 32'h60, 32'h20};
    int          full_peak [LANES] = '{0, 0, 0, 0};

    set_lanes(20.0, 400.0, 1'b1, 10, 1'b1);
    early_credit[1]     = 1'b1;
    early_credit[3]     = 1'b1;
    credit_delay_max    = 60;
    request_gap_percent = 15;
    request_junk        = 1'b1;
    ready_percent       = 75;
    column_base         = 48'h0000_0012_0000;

    write_credits(32, 63, 20, 63);

    for (int phase = 0; phase < 4; phase++) begin
      reg_write(REG_HASH, hashes[phase]);
      reg_write(REG_CTRL, 32'd1);
      wait_open();
      clear_lane_peaks();

      start_traffic(PATTERN_RANDOM, 450);
      fork
        wait_traffic_sent();
        response_stalls(2000);
      join

      // Hash changes only when closed and idle
      reg_write(REG_CTRL, 32'd0);
      drain();
      note($sformatf("phase %0d: scoreboard peaks %0d %0d %0d %0d", phase, lane_peak_busy[0], lane_peak_busy[1],
                     lane_peak_busy[2], lane_peak_busy[3]));
      for (int lane = 1; lane < LANES; lane += 2)
        if (lane_peak_busy[lane] > full_peak[lane])
          full_peak[lane] = lane_peak_busy[lane];
    end

    // Scoreboards kept full
    if (full_peak[1] < 30 || full_peak[3] < 30)
      fail($sformatf("scoreboards of lanes 1 and 3 peaked at %0d and %0d entries, not kept full", full_peak[1],
                     full_peak[3]));

    reg_write(REG_CTRL, 32'd1);
    final_checks();
  endtask

  // ==========================================================================
  // linear: linear interleave and every GROUP_LOG2, ENABLE cleared in traffic
  // ==========================================================================

  // Accepted work only; queued offers wait
  task automatic wait_accepted_done();
    int cycles;
    cycles = 0;
    while (in_flight > lost_count || !lanes_idle()) begin
      @(negedge core_clk);
      if (++cycles == 40000) begin
        fail($sformatf("accepted work did not finish: %0d requests outstanding", in_flight - lost_count));
        return;
      end
    end
  endtask

  task automatic close_port();
    reg_write(REG_CTRL, 32'd0);
    wait_core(3);
    closed_check = 1'b1;
    traffic_on   = 1'b0;
    wait_accepted_done();
  endtask

  task automatic reopen_port(logic [31:0] hash);
    reg_write(REG_HASH, hash);
    closed_check = 1'b0;
    reg_write(REG_CTRL, 32'd1);
  endtask

  task automatic test_linear();
    set_lanes(40.0, 160.0, 1'b1, 0, 1'b0);
    column_base = 48'h00A0_0000_0000;

    // Reset credits, linear mode
    reg_write(REG_HASH, 32'h51);
    reg_write(REG_CTRL, 32'd1);
    wait_open();
    clear_lane_peaks();
    start_traffic(PATTERN_RANDOM, -1);
    wait_core(300);

    // ENABLE cleared in traffic
    close_port();
    wait_core(50);
    check_status(1'b1, 1'b0, 1'b1, "with ENABLE clear");
    check_credit_peaks("in linear mode");

    // Drained, so the next opening loads the new limits
    write_credits(4, 4, 4, 4);
    clear_lane_peaks();
    for (int group_log2 = 0; group_log2 < 8; group_log2++) begin
      reopen_port(32'(group_log2) << 4);
      start_traffic(PATTERN_RANDOM, 60);
      wait_traffic_sent();
      close_port();
    end
    check_credit_peaks("after reopening");

    reopen_port(32'h01);
    start_traffic(PATTERN_RANDOM, 200);
    final_checks();
  endtask

  // ==========================================================================
  // backpressure: long xrsp_ready low periods, every tag in use
  // ==========================================================================

  localparam logic [47:0] HELD_TAGS_BASE   = 48'h0001_8000_0000;
  localparam logic [47:0] HELD_TAGS_REFILL = 48'h0001_C000_0000;
  localparam int          HELD_TAGS_HOLD   = 300;
  localparam int          HELD_TAGS_WAIT   = 2000;
  localparam int          HELD_TAGS_REUSE  = 200;

  bit held_tags_on;
  bit held_tags_judged;
  int held_tags_taken;
  int held_tags_freed;
  int held_tags_low_cycles;
  int held_tags_high_cycles;

  // Sampled at the edge, before the port's flops move. Judged only while
  // every tag freed has shown its last beat at the port and the lanes hold
  // the rest, so the tags in use are known exactly.
  always @(posedge core_clk) begin : held_tags_monitor
    int in_use;
    if (held_tags_on) begin
      in_use = held_tags_taken - held_tags_freed;
      if (held_tags_judged && port_opened && in_use < TAGS && xreq_ready !== 1'b1) begin
        if (held_tags_low_cycles == 0)
          fail($sformatf("xreq_ready low with %0d of %0d tags in use and the lanes held", in_use, TAGS));
        held_tags_low_cycles++;
      end
      if (held_tags_judged && in_use >= TAGS && xreq_ready !== 1'b0) begin
        if (held_tags_high_cycles == 0)
          fail($sformatf("xreq_ready high with all %0d tags in use and the lanes held", TAGS));
        held_tags_high_cycles++;
      end
      if (xreq_valid === 1'b1 && xreq_ready === 1'b1)
        held_tags_taken++;
    end
  end

  // Every tag taken with the lanes holding all data, then each request
  // returned alone, so that every tag in turn is the only one free. Freed
  // tags can wait unseen in the output queue behind a stalled beat, so the
  // port takes responses while a tag is returned. One granule a request,
  // the channels in turn, keeps every channel within its credits and
  // scoreboard, so the input register never waits and xreq_ready follows
  // the free tags alone.
  task automatic hold_every_tag();
    int waited;
    int in_use;
    int accepted;
    int completed;
    int index;

    drain();
    ready_hold            = 1'b1;
    lanes_held            = 1'b1;
    request_gap_percent   = 30;
    held_tags_taken       = 0;
    held_tags_freed       = 0;
    held_tags_low_cycles  = 0;
    held_tags_high_cycles = 0;
    held_tags_judged      = 1'b1;
    held_tags_on          = 1'b1;

    // One request more than the tags
    for (index = 0; index <= TAGS; index++)
      offer_granule(address_on_channel(HELD_TAGS_BASE, index, index % LANES));
    waited = 0;
    while (held_tags_taken < TAGS && waited < HELD_TAGS_WAIT) begin
      @(negedge core_clk);
      waited++;
    end
    wait_core(HELD_TAGS_HOLD);

    in_use = tag_taken.size() - tag_retired.size();
    if (held_tags_taken != TAGS || in_use != TAGS)
      fail($sformatf("%0d requests taken and %0d tags in use with no data back, expected %0d", held_tags_taken, in_use,
                     TAGS));

    // Each tag freed alone and taken again
    ready_hold    = 1'b0;
    ready_percent = 100;
    for (index = 0; index < TAGS && held_tags_taken == TAGS + index; index++) begin
      held_tags_judged = 1'b0;
      accepted  = accepted_count;
      completed = completed_count;
      lane_release[index % LANES]++;
      waited = 0;
      while ((completed_count == completed || accepted_count == accepted) && waited < HELD_TAGS_REUSE) begin
        @(negedge core_clk);
        waited++;
      end
      if (completed_count == completed)
        fail($sformatf("request %0d of %0d not answered within %0d cycles of its data", index, TAGS, HELD_TAGS_REUSE));
      else if (accepted_count == accepted)
        fail($sformatf("request %0d of %0d answered, its tag not taken again within %0d cycles with %0d of %0d in use",
                       index, TAGS, HELD_TAGS_REUSE, held_tags_taken - held_tags_freed - 1, TAGS));
      else begin
        held_tags_freed++;
        held_tags_judged = 1'b1;
        offer_granule(address_on_channel(HELD_TAGS_REFILL, index, index % LANES));
      end
    end
    held_tags_on = 1'b0;
    note($sformatf("%0d tags freed alone and taken again, xreq_ready low in %0d cycles with a tag free, high in %0d with none",
                   held_tags_freed, held_tags_low_cycles, held_tags_high_cycles));

    // The output queue holds two one-granule responses, so a tag frees and
    // the waiting request is taken with the port stalled
    ready_hold = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lane_release[lane] = 0;
    lanes_held = 1'b0;
    waited = 0;
    while ((offer_active || offer_queue.size() > 0) && waited < HELD_TAGS_WAIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (offer_active || offer_queue.size() > 0)
      fail($sformatf("request waiting for a tag not taken within %0d cycles of the data returning, response port stalled",
                     HELD_TAGS_WAIT));

    ready_hold          = 1'b0;
    request_gap_percent = 0;
    drain();
  endtask

  task automatic test_backpressure();
    set_lanes(100.0, 100.0, 1'b0, 0, 1'b0);
    open_port(32'h40, 32, 32, 32, 32);
    column_base = 48'h0001_0000_0000;

    ready_hold = 1'b1;
    start_traffic(PATTERN_RANDOM, 1100);
    wait_core(1200);
    if (peak_in_flight < TAGS)
      fail($sformatf("only %0d requests held with the response port stalled, expected at least %0d", peak_in_flight, TAGS));
    if (xreq_ready !== 1'b0)
      fail("xreq_ready is high with every tag in use");
    ready_hold = 1'b0;

    ready_percent = 50;
    for (int burst = 0; burst < 3; burst++) begin
      wait_core(500);
      ready_hold = 1'b1;
      wait_core(600);
      ready_hold = 1'b0;
    end

    wait_traffic_sent();
    hold_every_tag();
    final_checks();
    note($sformatf("peak requests held %0d", peak_in_flight));
  endtask

  // ==========================================================================
  // core_reset: core reset alone in mid-traffic (DR-2, L-3)
  // ==========================================================================

  task automatic test_core_reset();
    logic [31:0] value;
    realtime     read_done;
    longint      from;

    set_lanes(200.0, 200.0, 1'b0, 0, 1'b0);
    open_port(32'h40, 20, 20, 20, 20);
    column_base = 48'h0003_0000_0000;
    start_traffic(PATTERN_COLUMN, -1);
    wait_core(900);
    check_credit_peaks("before the first core reset");

    // First reset, AHB read waiting
    fork
      pulse_core_reset(40, 1'b0);
      begin
        wait_core(10);
        reg_read(REG_PARAM, value);
        read_done = ahb_finish_time;
      end
    join
    if (value !== 32'(TAGS))
      fail($sformatf("PARAM read across the core reset gave %h", value));
    if (read_done < reset_release_time)
      fail("AHB read finished while the core was in reset");

    // Reset values, port shut
    check_config("after core reset");
    reg_check(REG_REQ_COUNT, 32'd0, "REQ_COUNT after core reset");
    reg_check(REG_RSP_COUNT, 32'd0, "RSP_COUNT after core reset");
    from = core_cycle;
    reg_read(REG_STATUS, value);
    if (!status_agrees(value, 5'hC, from))
      fail($sformatf("STATUS in the quiet window (%h) reads %h, expected %h", REG_STATUS, value,
                     status_expected(5'hC, from)));
    value = '0;
    while (!value[STATUS_READY]) begin
      from = core_cycle;
      reg_read(REG_STATUS, value);
    end
    if (!status_agrees(value, 5'hD, from))
      fail($sformatf("STATUS reads %h when the lanes are quiet, expected %h", value, status_expected(5'hD, from)));
    closed_check = 1'b1;
    wait_core(200);
    for (int lane = 0; lane < LANES; lane++)
      reg_check(REG_ERR + 12'(4 * lane), 32'd0, $sformatf("ERR%0d after beats in the quiet window", lane));
    closed_check = 1'b0;

    // New settings, then ENABLE
    reg_write(REG_HASH, 32'h30);
    write_credits(24, 24, 24, 24);
    reg_write(REG_CTRL, 32'd1);
    wait_open();
    wait_core(900);
    check_credit_peaks("after the first core reset");

    // Second reset, busy first cycle
    pulse_core_reset(8, 1'b1);
    if (ahb_finish_time < reset_release_time)
      fail("AHB write in the first cycle after the core reset finished early");

    // Restart with reset settings
    wait_open();
    wait_core(900);
    check_credit_peaks("after the second core reset");
    traffic_on = 1'b0;
    drain();

    scan_mode_reset();
    open_port(32'h40, 16, 16, 16, 16);
    start_traffic(PATTERN_COLUMN, 200);
    final_checks();
  endtask

  // In scan mode the reset pin acts on the core at the next core_clk edge,
  // where the synchronizer of the functional mode takes two more. The port
  // is open and idle, so xreq_ready is 1 until the reset acts.
  task automatic scan_mode_reset();
    wait_core(20);
    if (xreq_ready !== 1'b1)
      fail("xreq_ready is low on an idle, open port before the scan mode reset");
    scan_mode = !scan_mode_tied_low;
    wait_core(4);

    core_rst_n    = 1'b0;
    in_core_reset = 1'b1;
    note("core reset asserted with scan_mode set");
    @(negedge core_clk);
    if (xreq_ready !== 1'b0)
      fail("xreq_ready is still high one core_clk edge after core_rst_n fell with scan_mode set");

    wait_core(6);
    forget_core_state();
    wait_core(10);
    core_rst_n         = 1'b1;
    in_core_reset      = 1'b0;
    reset_release_time = $realtime;
    note("core reset released with scan_mode set");

    // Functional mode again, the synchronizers hold the released pin by now
    wait_core(20);
    scan_mode = 1'b0;
  endtask

  // ==========================================================================
  // ahb_reset: AHB reset alone during a write (DR-3, L-4)
  // ==========================================================================

  task automatic interrupted_transfer(bit write, int reset_at, int hold, int target);
    int          scratch;
    int          edge_count;
    bit          completed;
    logic [5:0]  old_value;
    logic [5:0]  new_value;
    logic [5:0]  scratch_value;
    logic [31:0] value;

    scratch       = (target + 1) % LANES;
    old_value     = cfg_credit[target];
    new_value     = old_value ^ 6'(random_range(STREAM_TEST, 1, 63));
    scratch_value = cfg_credit[scratch] ^ 6'(random_range(STREAM_TEST, 1, 63));
    completed     = 1'b0;
    edge_count    = 0;

    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = REG_CREDIT + 12'(4 * target);
    hwrite = write;
    hsize  = 3'd2;

    while (edge_count < reset_at) begin
      if (edge_count >= 1 && hreadyout === 1'b1)
        completed = 1'b1;
      @(negedge hclk);
      edge_count++;
      if (edge_count == 1) begin
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = 32'(new_value);
      end
      else if (completed)
        hwdata = random_value(STREAM_JUNK);
    end

    // Reset, with transfers to ignore
    hresetn = 1'b0;
    for (int cycle = 0; cycle < hold; cycle++) begin
      if (cycle > 0 || reset_at > 0) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        haddr  = REG_CREDIT + 12'(4 * random_range(STREAM_JUNK, 0, 3));
        hwdata = random_value(STREAM_JUNK);
      end
      @(negedge hclk);
      if (hreadyout !== 1'b1)
        fail("hreadyout is low during the AHB reset");
    end

    // Write and read back at once
    hresetn = 1'b1;
    ahb_commands.delete();
    ahb_commands.push_back(ahb_command(1'b1, REG_CREDIT + 12'(4 * scratch), 32'(scratch_value), 3'd2));
    ahb_commands.push_back(ahb_command(1'b0, REG_CREDIT + 12'(4 * scratch), '0, 3'd2));
    ahb_execute(1'b1);
    cfg_credit[scratch] = scratch_value;
    status_loaded       = 1'b0;
    if (ahb_results.size() != 2 || ahb_results[1] !== {26'd0, scratch_value})
      fail($sformatf("CREDIT%0d write in the first cycle after the AHB reset reads back %h, expected %h", scratch,
                     ahb_results.size() == 2 ? ahb_results[1] : 'x, scratch_value));

    // Interrupted write whole or absent
    reg_read(REG_CREDIT + 12'(4 * target), value);
    if (write && value !== {26'd0, old_value} && value !== {26'd0, new_value})
      fail($sformatf("CREDIT%0d reads %h after a write cut by the AHB reset at cycle %0d, expected %h or %h", target,
                     value, reset_at, old_value, new_value));
    if (!write && value !== {26'd0, old_value})
      fail($sformatf("CREDIT%0d reads %h after a read cut by the AHB reset, expected %h", target, value, old_value));
    cfg_credit[target] = value[5:0];
    check_config($sformatf("after the AHB reset at cycle %0d", reset_at));
  endtask

  task automatic test_ahb_reset();
    set_lanes(100.0, 200.0, 1'b1, 5, 1'b0);
    open_port(32'h40, 32, 32, 32, 32);
    column_base = 48'h0002_4000_0000;
    start_traffic(PATTERN_RANDOM, -1);
    wait_core(400);

    for (int step = 0; step < 16; step++) begin
      interrupted_transfer(step < 12, step < 12 ? step : 2 * (step - 12) + 1, 2 + step % 3, step % LANES);
      wait_hclk(random_range(STREAM_TEST, 0, 5));
    end

    traffic_on = 1'b0;
    final_checks();
  endtask

  // ==========================================================================
  // registers: map, masks, status, counters, unmapped addresses, hsize
  // ==========================================================================

  task automatic check_all_registers(string when);
    check_config(when);
    reg_check(REG_PARAM, 32'(TAGS), {"PARAM ", when});
    reg_check(REG_REQ_COUNT, 32'(req_count_model), {"REQ_COUNT ", when});
    reg_check(REG_RSP_COUNT, 32'(rsp_count_model), {"RSP_COUNT ", when});
    for (int lane = 0; lane < LANES; lane++)
      reg_check(REG_ERR + 12'(4 * lane), expected_errors[lane], $sformatf("ERR%0d %s", lane, when));
  endtask

  // Address phase that is no transfer
  task automatic ahb_non_transfer(logic select, logic [1:0] trans, logic [11:0] addr, logic [31:0] data);
    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    hsel   = select;
    htrans = trans;
    haddr  = addr;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    wait_hclk(4);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h040, 12'h07C, 12'h100, 12'h404, 12'h800, 12'hFFC};
    realtime     started;

    // Reset values
    check_status(1'b0, 1'b0, 1'b1, "after reset");
    check_all_registers("after reset");

    // READY after the quiet window
    value = '0;
    while (!value[STATUS_READY]) begin
      started = $realtime;
      reg_read(REG_STATUS, value);
      if (value[STATUS_READY] && ahb_finish_time < reset_release_time + QUIET_CYCLES * core_period)
        fail("STATUS.READY set before the quiet window ended");
      if (!value[STATUS_READY] && started > reset_release_time + (QUIET_LATEST + 4) * core_period)
        fail("STATUS.READY still clear long after the quiet window");
    end
    check_status(1'b1, 1'b0, 1'b1, "when quiet");

    // Read and write masks
    reg_write(REG_HASH, 32'hFFFF_FFFF);
    reg_check(REG_HASH, MASK_HASH, "HASH written with ones");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_CTRL, 32'd0, "CTRL written with ones except ENABLE");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(REG_CREDIT + 12'(4 * lane), 32'hFFFF_FFFF);
      reg_check(REG_CREDIT + 12'(4 * lane), MASK_CREDIT, $sformatf("CREDIT%0d written with ones", lane));
    end
    reg_write(REG_HASH, 32'h0000_0010);
    reg_check(REG_HASH, 32'h0000_0010, "HASH");

    // Error summary, then the read-only registers
    error_registers();
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_PARAM, 32'hFFFF_FFFF);
    check_status(1'b1, 1'b0, 1'b1, "after a write");
    reg_check(REG_PARAM, 32'(TAGS), "PARAM after a write");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_check(unmapped[index], 32'd0, "unmapped address");
    end
    check_all_registers("after unmapped writes");

    // Writes other than words
    for (int size = 0; size < 4; size++)
      if (size != 2) begin
        reg_write(REG_CREDIT + 12'h4, 32'h0000_0005, 3'(size));
        reg_write(REG_HASH, 32'h0000_0001, 3'(size));
      end
    check_all_registers("after writes other than words");

    // No hsel, IDLE, BUSY
    ahb_non_transfer(1'b0, 2'b10, REG_CREDIT, 32'h0000_0007);
    ahb_non_transfer(1'b1, 2'b00, REG_CREDIT, 32'h0000_0007);
    ahb_non_transfer(1'b1, 2'b01, REG_CREDIT, 32'h0000_0007);
    check_all_registers("after bus cycles with no transfer");

    // Back-to-back transfers
    ahb_commands.delete();
    ahb_commands.push_back(ahb_command(1'b1, REG_CREDIT + 12'h0, 32'h0000_0004, 3'd2));
    ahb_commands.push_back(ahb_command(1'b1, REG_CREDIT + 12'h4, 32'h0000_0009, 3'd2));
    ahb_commands.push_back(ahb_command(1'b0, REG_CREDIT + 12'h0, '0, 3'd2));
    ahb_commands.push_back(ahb_command(1'b1, REG_CREDIT + 12'h8, 32'h0000_0002, 3'd2));
    ahb_commands.push_back(ahb_command(1'b0, REG_CREDIT + 12'h4, '0, 3'd2));
    ahb_commands.push_back(ahb_command(1'b1, REG_CREDIT + 12'hC, 32'h0000_0007, 3'd2));
    ahb_commands.push_back(ahb_command(1'b0, REG_CREDIT + 12'h8, '0, 3'd2));
    ahb_commands.push_back(ahb_command(1'b0, REG_CREDIT + 12'hC, '0, 3'd2));
    ahb_commands.push_back(ahb_command(1'b0, REG_PARAM, '0, 3'd2));
    ahb_execute(1'b0);
    foreach (ahb_commands[index])
      if (ahb_commands[index].write)
        model_write(ahb_commands[index].addr, ahb_commands[index].data, ahb_commands[index].size);
    if (ahb_results.size() != 9 || ahb_results[2] !== 32'h4 || ahb_results[4] !== 32'h9 || ahb_results[6] !== 32'h2
        || ahb_results[7] !== 32'h7 || ahb_results[8] !== 32'(TAGS))
      fail($sformatf("back-to-back transfers read %p", ahb_results));

    // Byte offsets and read sizes
    reg_write(REG_CREDIT + 12'h3, 32'h0000_002A);
    reg_check(REG_CREDIT, 32'h0000_002A, "CREDIT0 written at byte offset 3");
    reg_write(REG_CREDIT + 12'h1, 32'h0000_0004);
    reg_check(REG_CREDIT + 12'h2, 32'h0000_0004, "CREDIT0 read at byte offset 2");
    ahb_commands.delete();
    ahb_commands.push_back(ahb_command(1'b0, REG_PARAM, '0, 3'd0));
    ahb_commands.push_back(ahb_command(1'b0, REG_CREDIT + 12'h4, '0, 3'd1));
    ahb_commands.push_back(ahb_command(1'b0, REG_CREDIT + 12'hC, '0, 3'd3));
    ahb_execute(1'b0);
    if (ahb_results.size() != 3 || ahb_results[0] !== 32'(TAGS) || ahb_results[1] !== 32'h9 || ahb_results[2] !== 32'h7)
      fail($sformatf("reads of byte, halfword and doubleword size gave %p", ahb_results));

    // Small credit limits
    set_lanes(60.0, 60.0, 1'b0, 0, 1'b0);
    column_base = 48'h0000_4400_0000;
    reg_write(REG_CTRL, 32'd1);
    wait_open();
    check_status(1'b1, 1'b1, 1'b1, "when open");
    start_traffic(PATTERN_SINGLE, 96);
    drain();
    check_credit_peaks("with small limits");
    reg_check(REG_REQ_COUNT, 32'd96, "REQ_COUNT");
    reg_check(REG_RSP_COUNT, 32'd96, "RSP_COUNT");

    // Counters clear on any write
    reg_write(REG_REQ_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_RSP_COUNT, 32'h1234_5678);
    reg_check(REG_REQ_COUNT, 32'd0, "REQ_COUNT after a write");
    reg_check(REG_RSP_COUNT, 32'd0, "RSP_COUNT after a write");

    // STATUS with a request out
    set_lanes(400.0, 400.0, 1'b0, 0, 1'b0);
    start_traffic(PATTERN_SINGLE, 1);
    while (in_flight == 0)
      @(negedge core_clk);
    check_status(1'b1, 1'b1, 1'b0, "with a request out");
    drain();
    check_status(1'b1, 1'b1, 1'b1, "after the request");

    // ENABLE clear
    set_lanes(50.0, 50.0, 1'b0, 0, 1'b0);
    reg_write(REG_CTRL, 32'd0);
    wait_core(3);
    closed_check = 1'b1;
    check_status(1'b1, 1'b0, 1'b1, "with ENABLE clear");
    start_traffic(PATTERN_SINGLE, 5);
    wait_core(100);
    if (accepted_count != 97)
      fail("request taken with ENABLE clear");
    closed_check = 1'b0;
    reg_write(REG_CTRL, 32'd1);

    // Credit reload
    reload_registers();
    final_checks();
  endtask

  // ==========================================================================
  // errors: stray beats, bad beat order, excess credits, saturation
  // ==========================================================================

  function automatic logic [72:0] lane_beat(int entry, int beat);
    return {1'b1, 5'(entry), 3'(beat), beat_data(42'h3AB_CDEF_0123, beat)};
  endfunction

  task automatic test_errors();
    logic [31:0] value;

    set_lanes(60.0, 60.0, 1'b0, 0, 1'b0);
    open_port(32'h40, 16, 16, 16, 16);
    column_base = 48'h0006_0000_0000;
    start_traffic(PATTERN_RANDOM, 100);
    drain();

    // Lane 0: stray granule
    for (int beat = 0; beat < 8; beat++)
      raw_beats[0].push_back(lane_beat(5, beat));
    expected_errors[0] += 32'd8 << ERR_STRAY;

    // Lane 1: lone and cut beats
    raw_beats[1].push_back(lane_beat(2, 3));
    raw_beats[1].push_back(lane_beat(7, 0));
    raw_beats[1].push_back(lane_beat(7, 1));
    raw_beats[1].push_back(lane_beat(8, 2));
    raw_beats[1].push_back(lane_beat(7, 2));
    expected_errors[1] += (32'd2 << ERR_STRAY) + (32'd3 << ERR_ORDER);

    // Excess credits on every lane
    for (int lane = 0; lane < LANES; lane++) begin
      excess_pending[lane] = 3;
      expected_errors[lane] += 32'd3 << ERR_EXCESS;
    end
    drain();
    check_all_registers("after stray beats and excess credits");

    // Lane 2: granule without beat 4
    corrupt_next[2] = 1;
    set_lanes(300.0, 300.0, 1'b0, 0, 1'b0);
    clear_lane_peaks();
    start_traffic(PATTERN_COLUMN, 400);
    drain();
    if (lost_count != 1)
      fail("no granule was abandoned on lane 2");
    check_credit_peaks("after excess credits");
    check_all_registers("after a broken granule");

    // Error fields clear on a write
    for (int lane = 0; lane < LANES; lane++)
      reg_write(REG_ERR + 12'(4 * lane), 32'd0);
    check_all_registers("after clearing");

    // Each field saturates at 255
    for (int granule = 0; granule < 33; granule++)
      for (int beat = 0; beat < 8; beat++)
        raw_beats[0].push_back(lane_beat(9, beat));
    for (int beat = 0; beat < 264; beat++)
      raw_beats[1].push_back(lane_beat(beat % 32, 1 + beat % 7));
    excess_pending[3] = 264;
    expected_errors[0] = 32'd255 << ERR_STRAY;
    expected_errors[1] = 32'd255 << ERR_ORDER;
    expected_errors[3] = 32'd255 << ERR_EXCESS;
    drain();
    check_all_registers("after saturation");

    for (int lane = 0; lane < LANES; lane++)
      reg_write(REG_ERR + 12'(4 * lane), 32'd0);

    // Every lane five percent fast fills its buffer
    for (int lane = 0; lane < LANES; lane++) begin
      rx_period[lane] = core_period / 1.05;
      for (int beat = 0; beat < 2400; beat++)
        raw_beats[lane].push_back(lane_beat(11, beat % 8));
    end
    error_event();
    drain();
    for (int lane = 0; lane < LANES; lane++)
      rx_period[lane] = core_period;
    wait_core(200);

    // Each lost beat breaks its granule, so ORDER counts at least as many
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(REG_ERR + 12'(4 * lane), value);
      note($sformatf("fast lane %0d: STRAY %0d ORDER %0d OVERFLOW %0d", lane, value[7:0], value[15:8], value[23:16]));
      if (value[23:16] == 8'd0 || value[31:24] != 8'd0 || value[7:0] != 8'd255
          || (value[15:8] < value[23:16] && value[15:8] != 8'd255))
        fail($sformatf("ERR%0d reads %h after the fast lane, expected STRAY 255, some OVERFLOW and at least as many ORDER",
                       lane, value));
      reg_write(REG_ERR + 12'(4 * lane), 32'd0);
    end

    // Good traffic afterwards
    set_lanes(40.0, 120.0, 1'b1, 10, 1'b1);
    start_traffic(PATTERN_RANDOM, 300);
    final_checks();
  endtask

  // ==========================================================================
  // saturate: every lane at full rate, bank conflicts, no loss (L-1)
  // ==========================================================================

  // Row r of tag t lies in bank (t + r) mod 4, so rows of tags of one class
  // (t mod 4) use two banks, and the read stream of such tags alternates
  // between the same two. Every lane holds a quarter of each class and,
  // once all sub-requests are out, returns them a class at a time at full
  // rate. Four lanes and the read stream then meet on two banks for about
  // 64 cycles a class. A write served after its deadline stops its drain,
  // the stops add up within the burst, and the lane buffer overflows.
  // LEAD names a lane that starts its returns one lane cycle ahead of the
  // others, -1 for none
  task automatic bank_class_burst(logic [47:0] base, int lead = -1);
    set_lanes(20.0, 20.0, 1'b0, 0, 1'b0);
    class_order  = 1'b1;
    lanes_held   = 1'b1;
    class_count  = '{0, 0, 0, 0};
    column_base  = base;
    column_index = 0;
    start_traffic(PATTERN_BANK_CLASS, TAGS);
    wait_traffic_sent();
    for (int lane = 0; lane < LANES; lane++)
      while (expect_granule[lane].size() != 0)
        @(negedge core_clk);
    wait_core(40);
    for (int lane = 0; lane < LANES; lane++)
      lane_held[lane] = lead >= 0 && lane != lead;
    lanes_held = 1'b0;
    if (lead >= 0) begin
      #(rx_period[lead]);
      for (int lane = 0; lane < LANES; lane++)
        lane_held[lane] = 1'b0;
    end
    drain();
    class_order = 1'b0;
    set_lanes(100.0, 100.0, 1'b0, 0, 1'b0);
  endtask

  // One granule in stripe INDEX, moved onto CHANNEL
  function automatic logic [47:0] address_on_channel(logic [47:0] base, int index, int channel);
    logic [47:0] addr;
    addr = base + 48'(index) * 48'h1000;
    addr[7:6] = hash_channel(addr[47:6], cfg_linear, cfg_group_log2) ^ 2'(channel);
    return addr;
  endfunction

  function automatic void offer_granule(logic [47:0] addr);
    request_t request;
    request.addr = addr;
    request.len  = 2'd0;
    offer_queue.push_back(request);
  endfunction

  function automatic int source_of(logic [47:0] addr);
    for (int source = 0; source < SOURCES; source++)
      if (src_live[source] && src_granule[source] == addr[47:6])
        return source;
    return -1;
  endfunction

  task automatic wait_sub_requests_sent();
    wait_traffic_sent();
    for (int lane = 0; lane < LANES; lane++)
      while (expect_granule[lane].size() != 0)
        @(negedge core_clk);
  endtask

  // Tags are taken from 0 in order on an idle port. Tags 12, 16 and 20 put
  // row 0 into bank 0 from lanes 0 to 2 at once, and the response, held
  // back until READY_DELAY cycles after they start, reads tag 7's row 1 and
  // tag 8's row 0 from bank 0 back to back. Every other tag is on lane 3 and
  // returned first. Lane 2 then sends stray granules with no gap into tag
  // 21, which must see the latency of a lone granule on the same lane.
  task automatic bank_zero_trial(logic [47:0] base, int ready_delay);
    localparam int STRAYS = 20;

    int          lane_of_tag [22];
    logic [47:0] probe_addr;
    logic [47:0] alone_addr;
    int          probe_source;
    int          alone_source;
    int          stray_entry;
    int          stray_count;

    foreach (lane_of_tag[tag])
      lane_of_tag[tag] = 3;
    lane_of_tag[12] = 0;
    lane_of_tag[16] = 1;
    lane_of_tag[20] = 2;
    lane_of_tag[21] = 2;
    probe_addr = address_on_channel(base, 21, 2);
    alone_addr = address_on_channel(base, 22, 2);

    // Requests, with every lane held
    set_lanes(20.0, 20.0, 1'b0, 0, 1'b0);
    lanes_held = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lane_held[lane] = lane != 3;
    foreach (lane_of_tag[tag])
      offer_granule(address_on_channel(base, tag, lane_of_tag[tag]));
    wait_sub_requests_sent();
    probe_source = source_of(probe_addr);
    wait_core(30);

    // Lane 3 first, its responses held
    ready_hold = 1'b1;
    lanes_held = 1'b0;
    while (lane_busy[3] != 0 || send_id[3] >= 0)
      @(negedge core_clk);
    wait_core(30);

    // Conflict rows, then the read stream
    for (int lane = 0; lane < 3; lane++)
      lane_held[lane] = 1'b0;
    fork
      begin
        wait_core(ready_delay);
        ready_hold = 1'b0;
      end
    join_none

    // Strays queued behind tag 20
    while (send_id[2] < 0)
      @(negedge core_clk);
    stray_entry = 0;
    while (stray_entry == send_id[2] || stray_entry == sub_order[2][0])
      stray_entry++;
    for (int beat = 0; beat < 8 * STRAYS; beat++)
      raw_beats[2].push_back(lane_beat(stray_entry, beat % 8));
    stray_count = int'(expected_errors[2][ERR_STRAY +: 8]) + 8 * STRAYS;
    expected_errors[2][ERR_STRAY +: 8] = 8'(stray_count > 255 ? 255 : stray_count);

    // Every other response out before tag 21 starts
    while (raw_beats[2].size() != 0)
      @(negedge core_clk);
    if (in_flight != 1)
      fail($sformatf("bank 0 trial, read delay %0d: %0d responses still open after the strays", ready_delay,
                     in_flight - 1));
    drain();

    // The same lane alone
    offer_granule(alone_addr);
    wait_sub_requests_sent();
    alone_source = source_of(alone_addr);
    drain();

    if (probe_source < 0 || alone_source < 0)
      fail($sformatf("bank 0 trial, read delay %0d: a request was not found by its address", ready_delay));
    else if (src_run[probe_source] < 8 * (STRAYS + 2))
      fail($sformatf("bank 0 trial, read delay %0d: lane 2 ran %0d beats without a gap, expected %0d", ready_delay,
                     src_run[probe_source], 8 * (STRAYS + 2)));
    else if (src_latency[probe_source] < 0 || src_latency[probe_source] != src_latency[alone_source])
      fail($sformatf("bank 0 trial, read delay %0d: lane 2 granule after a full-rate stretch took %0d cycles, alone %0d",
                     ready_delay, src_latency[probe_source], src_latency[alone_source]));
    else
      note($sformatf("bank 0 trial, read delay %0d: %0d cycles", ready_delay, src_latency[probe_source]));
  endtask

  task automatic test_saturate();
    longint beats;
    longint cycles;

    set_lanes(100.0, 100.0, 1'b0, 0, 1'b0);
    open_port(32'h40, 32, 32, 32, 32);

    // Rows of one tag class at a time, with the tags of the reset
    bank_class_burst(48'h000C_0000_0000);

    // Four row writes on one bank
    // The lanes hold their returns until every sub-request is out and then
    // start together, so four rows and the read stream meet on one bank.
    lanes_held  = 1'b1;
    column_base = 48'h000B_0000_0000;
    start_traffic(PATTERN_LOCKSTEP, TAGS);
    wait_traffic_sent();
    for (int lane = 0; lane < LANES; lane++)
      while (expect_granule[lane].size() != 0)
        @(negedge core_clk);
    wait_core(20);
    lanes_held = 1'b0;
    drain();

    // Tag classes again with lane 1 one lane cycle ahead, so that lane 0
    // waits on bank 0 among three writes with slack 2
    bank_class_burst(48'h000D_0000_0000, 1);

    // Stripes at full rate
    column_base  = 48'h0009_0000_0000;
    column_index = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_beats[lane]  = 0;
      lane_cycles[lane] = 0;
    end

    start_traffic(PATTERN_STRIPES, 600);
    wait_traffic_sent();

    beats  = 0;
    cycles = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      beats  += lane_beats[lane];
      cycles += lane_cycles[lane];
    end
    note($sformatf("lanes carried a beat in %0.1f%% of cycles", 100.0 * real'(beats) / real'(cycles)));
    drain();

    for (int delay = 0; delay < 16; delay++)
      bank_zero_trial(48'h000E_0000_0000 + 48'(delay) * 48'h10_0000, delay);
    final_checks();
  endtask

  // ==========================================================================
  // idle: port open, clocks running, no traffic
  // ==========================================================================

  task automatic test_idle();
    real from_ns;

    set_lanes(200.0, 200.0, 1'b0, 0, 1'b0);
    open_port(32'h40, 32, 32, 32, 32);
    column_base = 48'h0004_0000_0000;
    start_traffic(PATTERN_COLUMN, 16);
    drain();
    wait_core(100);

    from_ns = $realtime;
    wait_core(2500);
    if (xreq_ready !== 1'b1)
      fail("xreq_ready is low on an idle, open port");
    $display("FIGURE idle_from_ns %0.1f", from_ns);
    $display("FIGURE idle_to_ns %0.1f", $realtime);

    final_checks();
  endtask

  // ==========================================================================
  // case: directed runs of the Murphi counterexamples (tests/cases)
  // ==========================================================================

  string case_path;
  string case_values [string];
  bit    case_used   [string];

  // One setting a line, a key and its values, '#' starts a comment
  function automatic void read_case();
    int    file;
    string line;
    string key;
    int    split;

    file = $fopen(case_path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be read", case_path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      for (int index = 0; index < line.len(); index++)
        if (line[index] == "#") begin
          line = line.substr(0, index - 1);
          break;
        end
      while (line.len() > 0 && (line[line.len() - 1] inside {" ", "\t", "\n", "\r"}))
        line = line.substr(0, line.len() - 2);
      while (line.len() > 0 && (line[0] inside {" ", "\t"}))
        line = line.substr(1, line.len() - 1);
      if (line.len() == 0)
        continue;
      split = 0;
      while (split < line.len() && !(line[split] inside {" ", "\t"}))
        split++;
      key = line.substr(0, split - 1);
      while (split < line.len() && (line[split] inside {" ", "\t"}))
        split++;
      if (case_values.exists(key))
        fail($sformatf("case file %s sets %s twice", case_path, key));
      case_values[key] = (split < line.len()) ? line.substr(split, line.len() - 1) : "";
    end
    $fclose(file);
  endfunction

  function automatic string case_text(string key);
    if (!case_values.exists(key)) begin
      fail($sformatf("case file %s has no %s", case_path, key));
      return "";
    end
    case_used[key] = 1'b1;
    return case_values[key];
  endfunction

  function automatic int case_int(string key);
    int value;
    if ($sscanf(case_text(key), "%d", value) != 1)
      fail($sformatf("case file %s: %s is not a number", case_path, key));
    return value;
  endfunction

  function automatic real case_real(string key);
    real value;
    if ($sscanf(case_text(key), "%f", value) != 1)
      fail($sformatf("case file %s: %s is not a number", case_path, key));
    return value;
  endfunction

  // Numbers separated by blanks
  function automatic void case_list(string key, ref int values [$]);
    string text;
    int    value;
    int    start;
    values.delete();
    text  = {case_text(key), " "};
    start = -1;
    for (int index = 0; index < text.len(); index++) begin
      if (!(text[index] inside {" ", "\t"}) && start < 0)
        start = index;
      else if ((text[index] inside {" ", "\t"}) && start >= 0) begin
        if ($sscanf(text.substr(start, index - 1), "%d", value) == 1)
          values.push_back(value);
        else
          fail($sformatf("case file %s: %s holds %s", case_path, key, text.substr(start, index - 1)));
        start = -1;
      end
    end
    if (values.size() == 0)
      fail($sformatf("case file %s: %s is empty", case_path, key));
  endfunction

  function automatic void check_case_keys();
    foreach (case_values[key])
      if (!case_used.exists(key))
        fail($sformatf("case file %s: unknown key %s", case_path, key));
  endfunction

  // One-granule request on a channel, linear mode
  function automatic void offer_on_channel(logic [47:0] base, int index, int channel, logic [1:0] len = 2'd0);
    request_t request;
    request.addr = base + 48'(index) * 48'h400 + 48'(channel) * 48'h40;
    request.len  = len;
    offer_queue.push_back(request);
  endfunction

  // --------------------------------------------------------------------------
  // early_release: every entry of one channel busy, granules returned back
  // to back, bank writes held back by the other lanes
  // --------------------------------------------------------------------------

  task automatic case_scoreboard_reuse();
    int channel;
    int requests;
    int reuse_within;

    channel      = case_int("channel");
    requests     = case_int("requests");
    reuse_within = case_int("reuse_within");
    set_lanes(case_real("latency_ns"), case_real("latency_ns"), 1'b0, 0, 1'b0);
    open_port(32'h01, 63, 63, 63, 63);
    clear_lane_peaks();

    // Three requests in four on the channel
    for (int index = 0; index < requests; index++)
      offer_on_channel(48'h0021_0000_0000, index, (index % 4 == 3) ? (channel + 1 + index / 4 % 3) % 4 : channel);
    drain();

    // The port frees an entry at the tag table arrival, a few cycles after
    // the last beat, so the controller holds at most all but those
    note($sformatf("channel %0d: %0d sub-requests held at most, an entry sent again %0.1f cycles after its last beat",
                   channel, lane_peak_busy[channel], reuse_best[channel]));
    if (lane_peak_busy[channel] < ENTRIES - 2)
      fail($sformatf("channel %0d held at most %0d sub-requests, fewer than %0d", channel, lane_peak_busy[channel],
                     ENTRIES - 2));
    if (reuse_best[channel] > real'(reuse_within))
      fail($sformatf("no entry of channel %0d was sent again within %0d cycles of its last beat", channel, reuse_within));
    $display("FIGURE entry_reuse_cycles %0.1f", reuse_best[channel]);
  endtask

  // --------------------------------------------------------------------------
  // no_bypass: the granules of one request end on one lane clock edge
  // --------------------------------------------------------------------------

  task automatic case_same_cycle_arrival();
    int requests;
    int same_edge_min;
    int channel;

    requests      = case_int("requests");
    same_edge_min = case_int("same_edge_min");
    void'(case_text("phases"));
    set_lanes(case_real("latency_ns"), case_real("latency_ns"), 1'b0, 0, 1'b0);
    open_port(32'h01, 32, 32, 32, 32);

    // Two granules on channels 0 and 1, or 2 and 3, then four granules
    for (int index = 0; index < requests; index++) begin
      channel = (index % 3 == 2) ? 0 : 2 * (index % 3);
      offer_on_channel(48'h0022_0000_0000, index, channel, (index % 3 == 2) ? 2'd3 : 2'd1);
    end
    drain();

    note($sformatf("%0d of %0d requests ended every granule on one lane clock edge", same_edge_count, requests));
    if (same_edge_count < same_edge_min)
      fail($sformatf("%0d requests ended their granules on one edge, fewer than %0d", same_edge_count, same_edge_min));
  endtask

  // --------------------------------------------------------------------------
  // short_window: credits of sub-requests from before a core reset return
  // after the port has opened
  // --------------------------------------------------------------------------

  task automatic case_core_reset_late_credit();
    int lane;
    int limit;
    int late;

    lane  = case_int("lane");
    limit = case_int("limit");
    late  = case_int("late_credits");
    set_lanes(100.0, 100.0, 1'b0, 0, 1'b0);
    open_port(32'h40, limit, limit, limit, limit);
    column_base = 48'h0023_0000_0000;
    start_traffic(PATTERN_COLUMN, -1);
    wait_core(400);
    traffic_remaining = 0;
    wait_traffic_sent();

    // Old sub-requests in the controllers across the reset
    pulse_core_reset(20, 1'b0);
    drain();
    open_port(32'h40, limit, limit, limit, limit);

    // Late credits, counters full at the limit
    wait_core(10);
    excess_pending[lane] = late;
    expected_errors[lane] += 32'(late) << ERR_EXCESS;
    wait_core(10);

    clear_lane_peaks();
    column_index = 0;
    start_traffic(PATTERN_COLUMN, 200);
    drain();
    check_credit_peaks("after the late credits");
  endtask

  // --------------------------------------------------------------------------
  // held_at_address, held_reset: a CREDITn write cut by hresetn, a HASH
  // write in the first cycle after the release
  // --------------------------------------------------------------------------

  task automatic cut_write_then_hash(int target, int reset_at, int hold);
    int          edge_count;
    logic [5:0]  old_value;
    logic [5:0]  new_value;
    logic [31:0] hash;
    logic [31:0] value;

    old_value  = cfg_credit[target];
    new_value  = old_value ^ 6'(random_range(STREAM_TEST, 1, 63));
    hash       = {25'd0, 3'(random_range(STREAM_TEST, 0, 6)), 4'd0};
    edge_count = 0;

    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = REG_CREDIT + 12'(4 * target);
    hwrite = 1'b1;
    hsize  = 3'd2;
    while (edge_count < reset_at) begin
      @(negedge hclk);
      edge_count++;
      if (edge_count == 1) begin
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = 32'(new_value);
      end
    end

    hresetn = 1'b0;
    wait_hclk(hold);
    hresetn = 1'b1;
    ahb_commands.delete();
    ahb_commands.push_back(ahb_command(1'b1, REG_HASH, hash, 3'd2));
    ahb_execute(1'b1);
    model_write(REG_HASH, hash, 3'd2);

    reg_check(REG_CTRL, 32'd1, $sformatf("CTRL after a CREDIT%0d write cut at cycle %0d", target, reset_at));
    reg_check(REG_HASH, hash, $sformatf("HASH written in the first cycle after a cut at cycle %0d", reset_at));
    reg_read(REG_CREDIT + 12'(4 * target), value);
    if (value !== {26'd0, old_value} && value !== {26'd0, new_value})
      fail($sformatf("CREDIT%0d reads %h after a write cut at cycle %0d, expected %h or %h", target, value, reset_at,
                     old_value, new_value));
    if (value[5:0] != old_value)
      status_loaded = 1'b0;
    cfg_credit[target] = value[5:0];
    check_config($sformatf("after a write cut at cycle %0d", reset_at));
  endtask

  task automatic case_ahb_reset_mid_write();
    int reset_at [$];
    int target;
    int hold;

    target = case_int("target");
    hold   = case_int("hold");
    case_list("reset_at", reset_at);
    open_port(32'h40, 16, 16, 16, 16);
    foreach (reset_at[index]) begin
      cut_write_then_hash(target, reset_at[index], hold);
      wait_hclk(random_range(STREAM_TEST, 0, 5));
    end
  endtask

  // --------------------------------------------------------------------------
  // no_wait_low: a REQ_COUNT clear acknowledged, hresetn at once, requests
  // taken just after
  // --------------------------------------------------------------------------

  task automatic case_ahb_reset_after_ack();
    int rounds;
    int requests;

    rounds   = case_int("rounds");
    requests = case_int("requests");
    set_lanes(40.0, 40.0, 1'b0, 0, 1'b0);
    open_port(32'h40, 16, 16, 16, 16);
    column_base = 48'h0024_0000_0000;
    start_traffic(PATTERN_COLUMN, 20);
    drain();

    for (int round = 0; round < rounds; round++) begin
      reg_write(REG_REQ_COUNT, 32'd0);
      hresetn = 1'b0;
      wait_hclk(2);
      hresetn = 1'b1;
      start_traffic(PATTERN_COLUMN, requests);
      drain();
      reg_check(REG_REQ_COUNT, 32'(requests), $sformatf("REQ_COUNT after a clear, an AHB reset and %0d requests",
                                                         requests));
    end
  endtask

  // --------------------------------------------------------------------------
  // First version of the handshake: an access in the first cycle after an
  // AHB reset with no transfer in flight
  // --------------------------------------------------------------------------

  task automatic case_ahb_access_after_reset();
    int          hold [$];
    int          target;
    logic [31:0] value;

    case_list("hold", hold);
    open_port(32'h40, 16, 16, 16, 16);
    foreach (hold[index]) begin
      target = index % LANES;
      value  = 32'(random_range(STREAM_TEST, 1, 63));
      wait_hclk(20);
      hresetn = 1'b0;
      wait_hclk(hold[index]);
      hresetn = 1'b1;
      ahb_commands.delete();
      ahb_commands.push_back(ahb_command(1'b1, REG_CREDIT + 12'(4 * target), value, 3'd2));
      ahb_commands.push_back(ahb_command(1'b0, REG_CREDIT + 12'(4 * target), '0, 3'd2));
      ahb_execute(1'b1);
      cfg_credit[target] = value[5:0];
      status_loaded      = 1'b0;
      if (ahb_results.size() != 2 || ahb_results[1] !== value)
        fail($sformatf("access in the first cycle after an AHB reset of %0d cycles read back %p, expected %h",
                       hold[index], ahb_results, value));
    end
  endtask

  // --------------------------------------------------------------------------
  // First version of the credits: credits before the data and long after it
  // --------------------------------------------------------------------------

  task automatic case_credit_early_late();
    int early [$];
    int returns_min;

    case_list("early_lanes", early);
    credit_delay_max = case_int("early_max");
    credit_late_max  = case_int("late_max");
    returns_min      = case_int("returns_min");
    for (int lane = 0; lane < LANES; lane++)
      late_credit[lane] = 1'b1;
    foreach (early[index]) begin
      early_credit[early[index]] = 1'b1;
      late_credit[early[index]]  = 1'b0;
    end
    set_lanes(20.0, 200.0, 1'b1, 10, 1'b0);
    open_port(32'h40, 8, 8, 8, 8);
    column_base = 48'h0025_0000_0000;
    start_traffic(PATTERN_RANDOM, case_int("requests"));
    drain();

    note($sformatf("%0d credits returned before the data, %0d after it", early_returns, late_returns));
    if (early_returns < returns_min || late_returns < returns_min)
      fail($sformatf("%0d early and %0d late credits, fewer than %0d of each", early_returns, late_returns, returns_min));
  endtask

  task automatic test_case();
    string scenario;
    scenario = case_text("scenario");
    note($sformatf("case %s, scenario %s", case_path, scenario));
    case (scenario)
      "scoreboard_reuse":       case_scoreboard_reuse();
      "same_cycle_arrival":     case_same_cycle_arrival();
      "core_reset_late_credit": case_core_reset_late_credit();
      "ahb_reset_mid_write":    case_ahb_reset_mid_write();
      "ahb_reset_after_ack":    case_ahb_reset_after_ack();
      "ahb_access_after_reset": case_ahb_access_after_reset();
      "credit_early_late":      case_credit_early_late();
      default:                  fail($sformatf("case file %s: unknown scenario %s", case_path, scenario));
    endcase
    check_case_keys();
    final_checks();
  endtask

  `include "meet_runs.svh"
  `include "reload_runs.svh"
  `include "error_runs.svh"
  `include "tag_runs.svh"
  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic void finish_bench();
    note($sformatf("test %s: %0d requests, %0d responses, %0d response beats, %0d abandoned", test_name,
                   accepted_count, completed_count, response_beats, lost_count));
    note($sformatf("granules per lane %0d %0d %0d %0d, peak requests held %0d", lane_granules[0], lane_granules[1],
                   lane_granules[2], lane_granules[3], peak_in_flight));
    note($sformatf("STATUS.ERROR held in %0d STATUS checks, left out of %0d", error_held, error_left_out));
    $display("FIGURE cycles %0d", core_cycle);
    if (!test_done)
      fail("test did not finish");
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic real time_limit_us();
    case (test_name)
      "workload", "random", "reload_limits", "reload_edge", "reload_reset", "reload_rate", "reload_excess",
      "reload_hash":
        return 40.0;
      "error_flag":
        return 60.0;
      default:
        return 25.0;
    endcase
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.888;
    retire_at_last_beat = $test$plusargs("retire_at_last_beat");
    scan_mode_tied_low  = $test$plusargs("scan_mode_tied_low");

    // A directed case sets its lane phases before the clocks start
    if ($value$plusargs("case=%s", case_path)) begin
      test_name = "case";
      read_case();
      if (case_values.exists("phases")
          && $sscanf(case_text("phases"), "%f %f %f %f", rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3]) != 4)
        fail($sformatf("case file %s: phases needs four values", case_path));
    end

    for (int stream = 0; stream < 8; stream++)
      rng_state[stream] = 64'h9E37_79B9_7F4A_7C15 * 64'(seed * 8 + stream + 1);

    next_src       = 0;
    open_response  = -1;
    foreach (recent_addr[index])
      recent_addr[index] = 48'(index) << 12;
    ready_percent  = 100;
    latency_best   = 1000000;
    cfg_group_log2 = 3'd0;
    loaded_known   = 1'b1;
    error_change_cycle = -1;
    error_fast_cycle   = -ERROR_SETTLE_FAST;
    foreach (drain_log[cycle])
      drain_log[cycle] = 3'b111;
    credit_delay_min = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_credit[lane]  = CREDIT_RESET;
      rx_period[lane]   = core_period;
      lane_limit[lane]  = int'(CREDIT_RESET);
      send_id[lane]     = -1;
      creq_credit[lane] = 1'b0;
      rx_side[lane]     = '0;
      rx_data[lane]     = '0;
      expected_errors[lane] = '0;
      error_seen[lane]      = '0;
      reuse_best[lane]      = 1.0e9;
    end

    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    clocks_on = 1'b1;

    fork
      begin
        #(time_limit_us() * 1000.0);
        fail($sformatf("run exceeded %0.0f us", time_limit_us()));
        finish_bench();
      end
    join_none

    power_on_reset();

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "random":       test_random();
      "linear":       test_linear();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "ahb_reset":    test_ahb_reset();
      "registers":    test_registers();
      "errors":       test_errors();
      "saturate":     test_saturate();
      "idle":         test_idle();
      "case":         test_case();
      "meet_open", "meet_traffic", "meet_stop", "meet_lane": test_meet();
      "reload_limits", "reload_edge", "reload_reset", "reload_rate", "reload_excess", "reload_hash":
        test_reload();
      "error_flag":   test_error_flag();
      "tag_fill":     test_tag_fill();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

endmodule
