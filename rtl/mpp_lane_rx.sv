// ============================================================================
// mpp_lane_rx.sv    Response lane capture and buffer write
// ============================================================================

module mpp_lane_rx (
  input  logic        rx_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        test_enable,
  input  logic [63:0] rx_data,
  input  logic [8:0]  rx_side,
  output logic [6:0]  wptr_gray,
  input  logic [6:0]  rptr_gray,
  output logic [3:0]  overflow_gray,
  input  logic [5:0]  side_index,
  output logic [7:0]  side_word,
  input  logic        core_clk,
  input  logic        buf_ren,
  input  logic [5:0]  buf_raddr,
  output logic [63:0] buf_rdata
);

  localparam int GROUP_ENTRIES = 4;
  localparam int GROUPS        = 64 / GROUP_ENTRIES;

  // ==========================================================================
  // Lane reset
  // ==========================================================================

  logic rst_n;

  mpp_reset_sync u_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // ==========================================================================
  // Capture flops
  // ==========================================================================

  logic [63:0] capture_data;
  logic [8:0]  capture_side;

  // No reset or enable here, so that all 73 flops see the same input path
  always_ff @(posedge rx_clk) begin
    capture_data <= rx_data;
    capture_side <= rx_side;
  end

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  logic [6:0] rptr_sync;
  logic [6:0] write_ptr;
  logic [6:0] write_next;
  logic       buffer_full;
  logic       beat_write;
  logic       beat_lost;

  mpp_sync #(
    .WIDTH (7)
  ) u_rptr_sync (
    .clk (rx_clk),
    .d   (rptr_gray),
    .q   (rptr_sync)
  );

  // Full and write tests
  assign buffer_full = (wptr_gray == {~rptr_sync[6:5], rptr_sync[4:0]});
  assign beat_write  = rst_n && capture_side[8] && !buffer_full;
  assign beat_lost   = rst_n && capture_side[8] && buffer_full;
  assign write_next  = write_ptr + 7'd1;

  // Unit gate
  logic unit_clk;

  // Opens on the captured valid bit alone, which is a flop, so the full
  // test stays off the enable path
  mpp_clock_gate u_unit_gate (
    .clk         (rx_clk),
    .enable      (!rst_n || capture_side[8]),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // The Gray pointer moves on the edge that writes the buffer and the
  // sideband store, never earlier, so the drain cannot read ahead of them
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      wptr_gray <= '0;
    end else if (beat_write) begin
      write_ptr <= write_next;
      wptr_gray <= write_next ^ (write_next >> 1);
    end
  end

  // ==========================================================================
  // Lost beat count
  // ==========================================================================

  logic [3:0] lost_count;
  logic [3:0] lost_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lost_count[i] = ^(overflow_gray >> i);
    end
  end

  // Gray increment
  assign lost_next = lost_count + 4'd1;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      overflow_gray <= '0;
    end else if (beat_lost) begin
      overflow_gray <= lost_next ^ (lost_next >> 1);
    end
  end

  // ==========================================================================
  // Sideband store
  // ==========================================================================

  // The group gates sit on the lane clock itself, one level deep like the
  // unit gate, which keeps the lane's insertion delay within its budget
  logic [GROUPS-1:0][GROUP_ENTRIES-1:0][7:0] side_store;

  // Entry groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_side_group

    logic                          group_clk;
    logic [GROUP_ENTRIES-1:0][7:0] group_entry;

    mpp_clock_gate u_group_gate (
      .clk         (rx_clk),
      .enable      (beat_write && write_ptr[5:2] == 4'(g)),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int k = 0; k < GROUP_ENTRIES; k++) begin
        if (write_ptr[1:0] == 2'(k)) begin
          group_entry[k] <= capture_side[7:0];
        end
      end
    end

    assign side_store[g] = group_entry;

  end

  // Core side read
  assign side_word = side_store[side_index[5:2]][side_index[1:0]];

  // ==========================================================================
  // Lane buffer
  // ==========================================================================

  mpp_lane_buffer u_buffer (
    .wclk  (rx_clk),
    .wen   (beat_write),
    .waddr (write_ptr[5:0]),
    .wdata (capture_data),
    .rclk  (core_clk),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata)
  );

endmodule
