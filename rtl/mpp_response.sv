// ============================================================================
// mpp_response.sv    Completion queue, row reads and response port
// ============================================================================

module mpp_response #(
  parameter  int TAGS     = 128,
  localparam int TAG_BITS = $clog2(TAGS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic [3:0]               complete_valid,
  input  logic [3:0][TAG_BITS-1:0] complete_tag,
  output logic [TAG_BITS-1:0]      info_tag,
  input  logic [9:0]               info_src,
  input  logic [1:0]               info_len,
  output logic                     rd_valid,
  output logic [1:0]               rd_bank,
  output logic [7:0]               rd_addr,
  input  logic                     rd_grant,
  input  logic                     rd_data_valid,
  input  logic [255:0]             rd_data,
  output logic                     retire_valid,
  output logic [TAG_BITS-1:0]      retire_tag,
  output logic                     xrsp_valid,
  input  logic                     xrsp_ready,
  output logic [255:0]             xrsp_data,
  output logic [9:0]               xrsp_src,
  output logic                     xrsp_last,
  output logic                     rsp_done
);

  localparam int QUEUE_GROUP  = 8;
  localparam int QUEUE_GROUPS = (TAGS + QUEUE_GROUP - 1) / QUEUE_GROUP;
  localparam int COUNT_BITS   = $clog2(TAGS + 1);
  localparam int READ_LATENCY = 3;
  localparam int SKID_ROWS    = 4;
  localparam int OUTPUT_ROWS  = SKID_ROWS + 1;
  localparam int ROW_BITS     = 1 + 10 + 256;
  localparam int OUT_BITS     = ROW_BITS - 1;
  localparam int SLICE_BITS   = 54;
  localparam int SLICES       = (ROW_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int OUT_SLICES   = (OUT_BITS + SLICE_BITS - 1) / SLICE_BITS;

  function automatic logic [TAG_BITS-1:0] wrap(input logic [TAG_BITS:0] position);
    if (position >= (TAG_BITS+1)'(TAGS)) begin
      wrap = TAG_BITS'(position - (TAG_BITS+1)'(TAGS));
    end else begin
      wrap = TAG_BITS'(position);
    end
  endfunction

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic                unit_clk;
  logic                tag_clk;
  logic                read_clk;
  logic                tag_work;
  logic                read_work;
  logic [2:0]          credit;
  logic                queue_empty;
  logic                current_active;

  // Reads are outstanding until the credit is back to its reset value. The
  // done pulse is the only state that can outlast them by a cycle.
  assign tag_work  = current_active || retire_valid || !queue_empty || |complete_valid;
  assign read_work = current_active || credit != 3'(OUTPUT_ROWS) || rsp_done;

  mpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || tag_work || read_work),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  mpp_clock_gate u_tag_gate (
    .clk         (unit_clk),
    .enable      (!rst_n || tag_work),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  mpp_clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (!rst_n || read_work),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // ==========================================================================
  // Current tag
  // ==========================================================================

  logic [TAG_BITS-1:0] current_tag;
  logic [TAG_BITS-1:0] current_next;
  logic [2:0]          current_row;
  logic [1:0]          current_bank;
  logic [1:0]          current_len;
  logic                current_free;
  logic                last_row;
  logic                issue;
  logic                take;

  // Row read request
  assign info_tag     = current_tag;
  assign last_row     = (current_row != 3'd0) && (current_row == {current_len, 1'b1});
  assign rd_valid     = current_active && credit != 3'd0;
  assign rd_bank      = current_bank;
  assign rd_addr      = {current_tag, current_row[2]};
  assign issue        = rd_valid && rd_grant;
  assign current_free = !current_active || (issue && last_row);
  assign take         = current_free && (!queue_empty || |complete_valid);

  // The next tag is loaded on the edge that grants the last row, so reads
  // of consecutive tags follow without a gap
  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_tag    <= '0;
      current_row    <= '0;
      current_bank   <= '0;
    end else if (current_free) begin
      current_active <= take;
      current_tag    <= current_next;
      current_row    <= '0;
      current_bank   <= current_next[1:0];
    end else if (issue) begin
      current_row  <= current_row + 3'd1;
      current_bank <= current_bank + 2'd1;
    end
  end

  // Row 0 is never the last row, so the length is taken from a register
  // that follows the info lookup a cycle late, off the grant path
  always_ff @(posedge tag_clk) begin
    current_len <= info_len;
  end

  // Retirement
  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= issue && last_row;
    end
  end

  always_ff @(posedge tag_clk) begin
    retire_tag <= current_tag;
  end

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  logic [3:0][TAG_BITS-1:0]      packed_tag;
  logic [3:0]                    packed_valid;
  logic [2:0]                    write_count;
  logic [TAG_BITS-1:0]           queue_head;
  logic [TAG_BITS-1:0]           queue_tail;
  logic [COUNT_BITS-1:0]         queue_count;
  logic [TAGS-1:0]               tail_select;
  logic [TAGS-1:0]               entry_load;
  logic [TAGS-1:0][TAG_BITS-1:0] entry_next;
  logic [TAGS-1:0][TAG_BITS-1:0] queue_entry;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Completed tags packed in lane order
  always_comb begin
    packed_tag = '0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j <= k; j++) begin
        if (complete_valid[k] && count_ones(complete_valid & 4'((1 << k) - 1)) == 3'(j)) begin
          packed_tag[j] = packed_tag[j] | complete_tag[k];
        end
      end
    end
  end

  // Write count
  assign write_count = count_ones(complete_valid);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      packed_valid[j] = (write_count > 3'(j));
    end
  end

  // Entry writes at tail + j
  // Tail decode
  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      tail_select[i] = (queue_tail == TAG_BITS'(i));
    end
  end

  always_comb begin
    entry_load = '0;
    entry_next = '0;
    for (int i = 0; i < TAGS; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (packed_valid[j] && tail_select[(i - j + TAGS) % TAGS]) begin
          entry_load[i] = 1'b1;
          entry_next[i] = entry_next[i] | packed_tag[j];
        end
      end
    end
  end

  // Every completed tag is written at the tail. One that completes into an
  // empty queue is also taken straight to the current tag, and the head
  // steps over its entry, so the writes never wait on the read side.
  assign queue_empty  = (queue_count == '0);
  assign current_next = queue_empty ? packed_tag[0] : queue_entry[queue_head];

  // Queue pointers
  logic [TAG_BITS-1:0]   head_step;
  logic [COUNT_BITS-1:0] count_written;

  assign head_step     = wrap({1'b0, queue_head} + 1'b1);
  assign count_written = queue_count + COUNT_BITS'(write_count);

  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= take ? head_step : queue_head;
      queue_tail  <= wrap({1'b0, queue_tail} + (TAG_BITS+1)'(write_count));
      queue_count <= take ? count_written - 1'b1 : count_written;
    end
  end

  // Queue storage. Each group gate hangs on the unit clock and opens only
  // in a cycle with a completion, so that no queue flop is more than two
  // gate levels deep.
  for (genvar g = 0; g < QUEUE_GROUPS; g++) begin : g_queue_group

    localparam int FIRST   = g * QUEUE_GROUP;
    localparam int ENTRIES = (TAGS - FIRST < QUEUE_GROUP) ? TAGS - FIRST : QUEUE_GROUP;

    logic                             group_clk;
    logic [ENTRIES-1:0][TAG_BITS-1:0] group_entry;

    mpp_clock_gate u_group_gate (
      .clk         (unit_clk),
      .enable      (|complete_valid && |entry_load[FIRST +: ENTRIES]),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (entry_load[FIRST + k]) begin
          group_entry[k] <= entry_next[FIRST + k];
        end
      end
    end

    assign queue_entry[FIRST +: ENTRIES] = group_entry;

  end

  // ==========================================================================
  // Reads in flight
  // ==========================================================================

  logic                               accept;
  logic [READ_LATENCY-1:0][10:0]      flight;
  logic [ROW_BITS-1:0]                incoming;

  // Five output rows cover the five cycles from a read grant to the return
  // of its credit, so the reads can go on at one row a cycle
  assign accept = xrsp_valid && xrsp_ready;

  // Credit
  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      credit <= 3'(OUTPUT_ROWS);
    end else begin
      credit <= credit - 3'(issue) + 3'(accept);
    end
  end

  // Source and last flag follow each read to its data, a fixed three
  // cycles behind the grant
  always_ff @(posedge read_clk) begin
    flight <= {flight[READ_LATENCY-2:0], {last_row, info_src}};
  end

  assign incoming = {flight[READ_LATENCY-1], rd_data};

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [SKID_ROWS-1:0][ROW_BITS-1:0] skid_entry;
  logic [1:0]                         skid_head;
  logic [1:0]                         skid_tail;
  logic [2:0]                         skid_count;
  logic                               skid_empty;
  logic                               skid_push;
  logic                               skid_pop;
  logic                               out_load;
  logic                               out_fill;
  logic [ROW_BITS-1:0]                out_next;
  logic [OUT_BITS-1:0]                out_row;
  logic                               output_active;

  assign out_load   = !xrsp_valid || xrsp_ready;
  assign skid_empty = (skid_count == 3'd0);
  assign out_fill   = out_load && (!skid_empty || rd_data_valid);
  assign skid_pop   = out_load && !skid_empty;
  assign skid_push  = rd_data_valid && !(out_load && skid_empty);
  assign out_next   = skid_empty ? incoming : skid_entry[skid_head];

  assign {xrsp_src, xrsp_data} = out_row;

  // Skid pointers
  logic [2:0] count_loaded;
  logic [2:0] count_held;

  assign count_loaded = skid_empty ? 3'd0 : skid_count - 3'(!rd_data_valid);
  assign count_held   = skid_count + 3'(rd_data_valid);

  // The last flag has a flop of its own with a reset, apart from the data
  // slices, so that every control output is known after reset
  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      xrsp_valid <= 1'b0;
      xrsp_last  <= 1'b0;
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
    end else begin
      xrsp_valid <= out_load ? (!skid_empty || rd_data_valid) : 1'b1;
      if (out_fill) begin
        xrsp_last <= out_next[ROW_BITS-1];
      end
      skid_head  <= skid_head + 2'(skid_pop);
      skid_tail  <= skid_tail + 2'(skid_push);
      skid_count <= out_load ? count_loaded : count_held;
    end
  end

  // Last beat taken
  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      rsp_done <= 1'b0;
    end else begin
      rsp_done <= accept && xrsp_last;
    end
  end

  // The output and skid slice gates hang on the unit clock, two gate
  // levels deep like the rest of the unit
  assign output_active = rd_data_valid || !skid_empty;

  // Output register
  for (genvar s = 0; s < OUT_SLICES; s++) begin : g_out_slice

    localparam int LOW   = s * SLICE_BITS;
    localparam int WIDTH = (OUT_BITS - LOW < SLICE_BITS) ? OUT_BITS - LOW : SLICE_BITS;

    logic             slice_clk;
    logic [WIDTH-1:0] slice_bits;

    mpp_clock_gate u_slice_gate (
      .clk         (unit_clk),
      .enable      (output_active && out_fill),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_bits <= out_next[LOW +: WIDTH];
    end

    assign out_row[LOW +: WIDTH] = slice_bits;

  end

  // Skid entries. The tail entry takes every returned row, even one that
  // goes straight to the output register, so that xrsp_ready stays off
  // these enables.
  for (genvar e = 0; e < SKID_ROWS; e++) begin : g_skid
    for (genvar s = 0; s < SLICES; s++) begin : g_slice

      localparam int LOW   = s * SLICE_BITS;
      localparam int WIDTH = (ROW_BITS - LOW < SLICE_BITS) ? ROW_BITS - LOW : SLICE_BITS;

      logic             slice_clk;
      logic [WIDTH-1:0] slice_bits;

      mpp_clock_gate u_slice_gate (
        .clk         (unit_clk),
        .enable      (output_active && rd_data_valid && skid_tail == 2'(e)),
        .test_enable (test_enable),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_bits <= incoming[LOW +: WIDTH];
      end

      assign skid_entry[e][LOW +: WIDTH] = slice_bits;

    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The pass action marks the first edge in reset. The reset synchronizer
  // can give rst_n high at the first edges, before any register is reset.
  bit reset_seen = 1'b0;

  first_reset : assert property (@(posedge clk) 1'b1)
    if (rst_n !== 1'b1) reset_seen = 1'b1;

  output_queue_bound : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(skid_push && !skid_pop && skid_count == 3'(SKID_ROWS))
  ) else $error("response output queue overflow");

  read_return : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rd_data_valid == $past(issue, READ_LATENCY)
  ) else $error("read data out of step with its grant");

endmodule
