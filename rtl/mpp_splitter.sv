// ============================================================================
// mpp_splitter.sv    Request input, granule hash and channel queues
// ============================================================================

module mpp_splitter #(
  parameter  int TAGS     = 128,
  localparam int TAG_BITS = $clog2(TAGS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // Crossbar request
  input  logic                     xreq_valid,
  output logic                     xreq_ready,
  input  logic [47:0]              xreq_addr,
  input  logic [1:0]               xreq_len,
  input  logic [9:0]               xreq_src,

  // Configuration
  input  logic                     port_open,
  input  logic                     cfg_linear,
  input  logic [2:0]               cfg_group_log2,

  // Tag allocation
  input  logic                     tag_free_valid,
  input  logic [TAG_BITS-1:0]      tag_free,
  output logic                     tag_alloc,
  output logic [9:0]               alloc_src,
  output logic [1:0]               alloc_len,

  // Channel queue heads
  output logic [3:0]               queue_valid,
  output logic [3:0][41:0]         queue_addr,
  output logic [3:0][TAG_BITS-1:0] queue_tag,
  output logic [3:0][1:0]          queue_granule,
  input  logic [3:0]               queue_pop,

  output logic                     splitter_idle,
  output logic                     req_accepted
);

  // Granules 0..len of a request
  function automatic logic [3:0] granule_mask(input logic [1:0] len);
    granule_mask = {len == 2'd3, len >= 2'd2, len != 2'd0, 1'b1};
  endfunction

  logic                     accept;
  logic                     move;
  logic                     unit_clk;

  logic [1:0]               buffer_count;
  logic [1:0]               buffer_count_next;
  logic                     buffer_write_ptr;
  logic                     buffer_read_ptr;
  logic [1:0][41:0]         buffer_addr;
  logic [1:0][1:0]          buffer_len;
  logic [1:0][TAG_BITS-1:0] buffer_tag;

  logic [3:0]               stage_pending;
  logic [3:0]               stage_pushed;
  logic [3:0]               stage_left;
  logic [TAG_BITS-1:0]      stage_tag;
  logic [3:0][41:0]         stage_addr;
  logic [3:0][1:0]          stage_channel;

  logic [3:0]               queue_full;
  logic [3:0]               push;
  logic [3:0][41:0]         push_addr;
  logic [3:0][1:0]          push_granule;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  assign accept    = xreq_valid && xreq_ready;
  assign tag_alloc = accept;
  assign alloc_src = xreq_src;
  assign alloc_len = xreq_len;

  assign buffer_count_next = buffer_count + 2'(accept) - 2'(move);

  // Unit gate
  mpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || accept || !splitter_idle),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // The ready flop looks one cycle ahead, at the buffer count and the tag
  // offer of the next cycle, so the buffer holds two requests:
  // one that may be accepted while the other waits for the stage. It runs
  // on the free clock because the port can open while the unit is stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xreq_ready <= 1'b0;
    end else begin
      xreq_ready <= port_open && tag_free_valid && buffer_count_next != 2'd2;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      req_accepted     <= 1'b0;
      buffer_count     <= '0;
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr  <= 1'b0;
    end else begin
      req_accepted     <= accept;
      buffer_count     <= buffer_count_next;
      buffer_write_ptr <= buffer_write_ptr ^ accept;
      buffer_read_ptr  <= buffer_read_ptr ^ move;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic                entry_clk;
    logic [41:0]         entry_addr;
    logic [1:0]          entry_len;
    logic [TAG_BITS-1:0] entry_tag;

    mpp_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (accept && buffer_write_ptr == 1'(k)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= xreq_addr[47:6];
      entry_len  <= xreq_len;
      entry_tag  <= tag_free;
    end

    assign buffer_addr[k] = entry_addr;
    assign buffer_len[k]  = entry_len;
    assign buffer_tag[k]  = entry_tag;
  end

  // ==========================================================================
  // Hash stage
  // ==========================================================================

  logic [3:0][41:0] granule_addr;
  logic [3:0][1:0]  granule_channel;

  for (genvar g = 0; g < 4; g++) begin : g_hash
    assign granule_addr[g] = buffer_addr[buffer_read_ptr] + 42'(g);

    mpp_hash u_hash (
      .granule_addr (granule_addr[g]),
      .linear       (cfg_linear),
      .group_log2   (cfg_group_log2),
      .channel      (granule_channel[g])
    );
  end

  // Lowest pending granule of each channel, if its queue has room
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      stage_pushed[g] = stage_pending[g] && !queue_full[stage_channel[g]];
      for (int h = 0; h < g; h++) begin
        if (stage_pending[h] && stage_channel[h] == stage_channel[g]) begin
          stage_pushed[g] = 1'b0;
        end
      end
    end
  end

  assign stage_left = stage_pending & ~stage_pushed;
  assign move       = buffer_count != '0 && stage_left == '0;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      stage_pending <= '0;
    end else if (move) begin
      stage_pending <= granule_mask(buffer_len[buffer_read_ptr]);
    end else begin
      stage_pending <= stage_left;
    end
  end

  // One group a granule
  for (genvar g = 0; g < 4; g++) begin : g_stage
    logic        stage_clk;
    logic [41:0] addr_value;
    logic [1:0]  channel_value;

    mpp_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (move),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      addr_value    <= granule_addr[g];
      channel_value <= granule_channel[g];
    end

    assign stage_addr[g]    = addr_value;
    assign stage_channel[g] = channel_value;

    if (g == 0) begin : g_tag
      always_ff @(posedge stage_clk) begin
        stage_tag <= buffer_tag[buffer_read_ptr];
      end
    end
  end

  // ==========================================================================
  // Channel queues
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      push[c]         = 1'b0;
      push_addr[c]    = '0;
      push_granule[c] = '0;
      for (int g = 0; g < 4; g++) begin
        if (stage_pushed[g] && stage_channel[g] == 2'(c)) begin
          push[c]         = 1'b1;
          push_addr[c]    = push_addr[c] | stage_addr[g];
          push_granule[c] = push_granule[c] | 2'(g);
        end
      end
    end
  end

  // The pass action marks the first edge in reset. The reset synchronizer
  // can give rst_n high at the first edges, before any register is reset.
  bit reset_seen = 1'b0;

  first_reset : assert property (@(posedge clk) 1'b1)
    if (rst_n !== 1'b1) reset_seen = 1'b1;

  for (genvar c = 0; c < 4; c++) begin : g_queue
    logic [2:0]                count;
    logic [1:0]                write_ptr;
    logic [1:0]                read_ptr;
    logic [3:0][41:0]          entry_addr;
    logic [3:0][TAG_BITS-1:0]  entry_tag;
    logic [3:0][1:0]           entry_granule;

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        count     <= '0;
        write_ptr <= '0;
        read_ptr  <= '0;
      end else begin
        count     <= count + 3'(push[c]) - 3'(queue_pop[c]);
        write_ptr <= write_ptr + 2'(push[c]);
        read_ptr  <= read_ptr + 2'(queue_pop[c]);
      end
    end

    // A full queue takes no push even when it pops, which keeps the pop out
    // of the stage path and costs nothing at a steady rate
    assign queue_full[c]    = count == 3'd4;
    assign queue_valid[c]   = count != '0;
    assign queue_addr[c]    = entry_addr[read_ptr];
    assign queue_tag[c]     = entry_tag[read_ptr];
    assign queue_granule[c] = entry_granule[read_ptr];

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic                entry_clk;
      logic [41:0]         addr_value;
      logic [TAG_BITS-1:0] tag_value;
      logic [1:0]          granule_value;

      mpp_clock_gate u_gate (
        .clk         (unit_clk),
        .enable      (push[c] && write_ptr == 2'(e)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        addr_value    <= push_addr[c];
        tag_value     <= stage_tag;
        granule_value <= push_granule[c];
      end

      assign entry_addr[e]    = addr_value;
      assign entry_tag[e]     = tag_value;
      assign entry_granule[e] = granule_value;
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && queue_pop[c]) begin
        assert (count != '0)
          else $error("splitter: pop of empty queue %0d", c);
      end
    end
  end

  assign splitter_idle = buffer_count == '0 && stage_pending == '0 && queue_valid == '0;

endmodule
