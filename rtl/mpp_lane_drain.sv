// ============================================================================
// mpp_lane_drain.sv    Lane buffer drain, beat checks and row staging
// ============================================================================

module mpp_lane_drain #(
  parameter  int TAGS     = 128,
  localparam int TAG_BITS = $clog2(TAGS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [6:0]          wptr_gray,
  output logic [6:0]          rptr_gray,
  input  logic [3:0]          overflow_gray,
  output logic [5:0]          side_index,
  input  logic [7:0]          side_word,
  output logic                buf_ren,
  output logic [5:0]          buf_raddr,
  input  logic [63:0]         buf_rdata,
  input  logic                lanes_quiet,
  output logic [4:0]          sb_lookup_id,
  input  logic                sb_lookup_busy,
  input  logic [TAG_BITS-1:0] sb_lookup_tag,
  input  logic [1:0]          sb_lookup_granule,
  output logic                sb_release_valid,
  output logic [4:0]          sb_release_id,
  output logic                wr_valid,
  output logic [1:0]          wr_bank,
  output logic [7:0]          wr_addr,
  output logic [255:0]        wr_data,
  output logic [1:0]          wr_slack,
  input  logic                wr_grant,
  output logic                arrive_valid,
  output logic [TAG_BITS-1:0] arrive_tag,
  output logic [1:0]          arrive_granule,
  output logic                beat_seen,
  output logic                stray_beat,
  output logic                order_error,
  output logic                overflow_beat
);

  typedef struct packed {
    logic [1:0]          bank;
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          granule;
    logic                half;
    logic [4:0]          entry;
  } row_header_t;

  // ==========================================================================
  // Pointer synchronization
  // ==========================================================================

  logic [6:0] wptr_sync;
  logic [3:0] overflow_sync;

  mpp_sync #(
    .WIDTH (7)
  ) u_wptr_sync (
    .clk (clk),
    .d   (wptr_gray),
    .q   (wptr_sync)
  );

  mpp_sync #(
    .WIDTH (4)
  ) u_overflow_sync (
    .clk (clk),
    .d   (overflow_gray),
    .q   (overflow_sync)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic       unit_clk;
  logic       read_clk;
  logic       check_clk;
  logic       stage_clk;
  logic       beat_ready;
  logic       beat_valid;
  logic       wr_work;
  logic       check_work;
  logic       overflow_new;

  // Every enable is an OR of flops and short compares. The request and
  // arrival pulses keep their groups open for the edge that clears them.
  assign wr_work    = beat_valid || wr_valid || arrive_valid;
  assign check_work = beat_valid || stray_beat || order_error || overflow_new || overflow_beat;

  mpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || beat_ready || wr_work || check_work),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  mpp_clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (!rst_n || beat_ready || beat_valid),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  mpp_clock_gate u_check_gate (
    .clk         (unit_clk),
    .enable      (!rst_n || check_work),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  mpp_clock_gate u_stage_gate (
    .clk         (unit_clk),
    .enable      (!rst_n || wr_work),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // ==========================================================================
  // Buffer read
  // ==========================================================================

  logic [6:0] read_ptr;
  logic [6:0] read_next;
  logic       read_fire;

  // Read enable and addresses
  assign beat_ready = (wptr_sync != rptr_gray);
  assign read_next  = read_ptr + 7'd1;
  assign buf_ren    = read_fire;
  assign buf_raddr  = read_ptr[5:0];
  assign side_index = read_ptr[5:0];

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      rptr_gray <= '0;
    end else if (read_fire) begin
      read_ptr  <= read_next;
      rptr_gray <= read_next ^ (read_next >> 1);
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic [4:0] beat_entry;
  logic [2:0] beat_number;

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_fire;
    end
  end

  // Sampled on a read only. Between reads side_index can point at the entry
  // that the lane is writing.
  always_ff @(posedge read_clk) begin
    if (read_fire) begin
      {beat_entry, beat_number} <= side_word;
    end
  end

  assign beat_seen = beat_valid;

  // ==========================================================================
  // Beat check
  // ==========================================================================

  logic                granule_active;
  logic                granule_kept;
  logic [4:0]          granule_entry;
  logic [2:0]          granule_expect;
  logic [TAG_BITS-1:0] granule_tag;
  logic [1:0]          granule_index;

  logic                beat_checked;
  logic                beat_start;
  logic                beat_continue;
  logic                row_complete;
  logic                active_next;
  logic                kept_next;
  logic [2:0]          expect_next;

  assign sb_lookup_id  = beat_entry;
  assign beat_checked  = beat_valid && !lanes_quiet;
  assign beat_start    = beat_checked && !granule_active && beat_number == 3'd0;
  assign beat_continue = beat_checked && granule_active && beat_entry == granule_entry
                         && beat_number == granule_expect;
  assign row_complete  = beat_continue && granule_kept && beat_number[1:0] == 2'd3;

  // Granule state
  always_comb begin
    active_next = granule_active;
    kept_next   = granule_kept;
    expect_next = granule_expect;

    if (beat_valid) begin
      active_next = beat_start || (beat_continue && beat_number != 3'd7);
    end

    if (beat_start) begin
      kept_next = sb_lookup_busy;
    end

    if (beat_start || beat_continue) begin
      expect_next = beat_number + 3'd1;
    end
  end

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      granule_active <= 1'b0;
      granule_kept   <= 1'b0;
      granule_expect <= '0;
    end else begin
      granule_active <= active_next;
      granule_kept   <= kept_next;
      granule_expect <= expect_next;
    end
  end

  // Granule context
  always_ff @(posedge check_clk) begin
    if (beat_start) begin
      granule_entry <= beat_entry;
      granule_tag   <= sb_lookup_tag;
      granule_index <= sb_lookup_granule;
    end
  end

  // Error pulses
  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      stray_beat  <= 1'b0;
      order_error <= 1'b0;
    end else begin
      stray_beat  <= (beat_start && !sb_lookup_busy) || (beat_continue && !granule_kept);
      order_error <= beat_checked && !beat_start && !beat_continue;
    end
  end

  // ==========================================================================
  // Staging control
  // ==========================================================================

  logic       fill_row;
  logic       offer_row;
  logic [1:0] row_pending;
  logic [1:0] pending_next;
  logic [1:0] fill_beats;
  logic       target_row;
  logic       target_free;
  logic       row_granted;
  logic       offer_next;

  assign row_granted = wr_valid && wr_grant;
  assign offer_next  = offer_row ^ row_granted;

  // A beat read now lands two edges later, in the other row when the beat in
  // flight completes this one. A grant in this cycle frees its row in time.
  assign target_row  = fill_row ^ row_complete;
  assign target_free = !row_pending[target_row] || (row_granted && offer_row == target_row);
  assign read_fire   = beat_ready && target_free;

  // Pending rows
  always_comb begin
    pending_next = row_pending;

    if (row_complete) begin
      pending_next[fill_row] = 1'b1;
    end

    if (row_granted) begin
      pending_next[offer_row] = 1'b0;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      row_pending <= 2'b00;
      fill_row    <= 1'b0;
      offer_row   <= 1'b0;
    end else begin
      row_pending <= pending_next;
      fill_row    <= fill_row ^ row_complete;
      offer_row   <= offer_next;
    end
  end

  // The offered row can wait one cycle less than the kept beats the fill
  // row still takes, and not at all while both rows wait
  assign fill_beats = (active_next && kept_next) ? expect_next[1:0] : 2'd0;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      wr_slack <= 2'd3;
    end else if (&pending_next) begin
      wr_slack <= 2'd0;
    end else begin
      wr_slack <= 2'd3 - fill_beats;
    end
  end

  // ==========================================================================
  // Staging rows
  // ==========================================================================

  row_header_t       new_header;
  row_header_t [1:0] row_header;
  logic [1:0][255:0] row_data;

  // Header of a completing row
  assign new_header.bank    = granule_tag[1:0] + {granule_index[0], beat_number[2]};
  assign new_header.tag     = granule_tag;
  assign new_header.granule = granule_index;
  assign new_header.half    = beat_number[2];
  assign new_header.entry   = granule_entry;

  for (genvar r = 0; r < 2; r++) begin : g_row

    logic        header_clk;
    row_header_t header;

    mpp_clock_gate u_header_gate (
      .clk         (unit_clk),
      .enable      (row_complete && fill_row == 1'(r)),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header <= new_header;
    end

    assign row_header[r] = header;

    // Every beat lands in the fill row at its slot, kept or not. Only a
    // kept fourth beat makes the row pending.
    for (genvar s = 0; s < 4; s++) begin : g_slot

      logic        slot_clk;
      logic [63:0] slot_data;

      mpp_clock_gate u_slot_gate (
        .clk         (unit_clk),
        .enable      (beat_valid && fill_row == 1'(r) && beat_number[1:0] == 2'(s)),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= buf_rdata;
      end

      assign row_data[r][64*s +: 64] = slot_data;

    end

  end

  // ==========================================================================
  // Bank write request
  // ==========================================================================

  logic offer_is_new;

  // Request registers, loaded with the row offered next
  assign offer_is_new = row_complete && fill_row == offer_next;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= pending_next[offer_next];
    end
  end

  always_ff @(posedge stage_clk) begin
    wr_bank <= offer_is_new ? new_header.bank : row_header[offer_next].bank;
    wr_addr <= offer_is_new ? {new_header.tag, new_header.granule[1]}
                            : {row_header[offer_next].tag, row_header[offer_next].granule[1]};
  end

  // Offered row data
  assign wr_data = row_data[offer_row];

  // ==========================================================================
  // Arrival and release
  // ==========================================================================

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= row_granted && row_header[offer_row].half;
    end
  end

  always_ff @(posedge stage_clk) begin
    arrive_tag     <= row_header[offer_row].tag;
    arrive_granule <= row_header[offer_row].granule;
    sb_release_id  <= row_header[offer_row].entry;
  end

  assign sb_release_valid = arrive_valid;

  // ==========================================================================
  // Lost beats
  // ==========================================================================

  logic [3:0] overflow_count;

  // One pulse per Gray step
  assign overflow_new = (overflow_sync != (overflow_count ^ (overflow_count >> 1)));

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
      overflow_beat  <= 1'b0;
    end else begin
      overflow_count <= overflow_count + 4'(overflow_new);
      overflow_beat  <= overflow_new && !lanes_quiet;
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

  drain_never_stalls : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !beat_ready || target_free
  ) else $error("lane drain stalled with both staging rows full");

endmodule
