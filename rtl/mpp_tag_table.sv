// ============================================================================
// mpp_tag_table.sv    Tag table, free tags and completion detect
// ============================================================================

module mpp_tag_table #(
  parameter  int TAGS     = 128,
  localparam int TAG_BITS = $clog2(TAGS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // Allocation
  output logic                     tag_free_valid,
  output logic [TAG_BITS-1:0]      tag_free,
  input  logic                     tag_alloc,
  input  logic [9:0]               alloc_src,
  input  logic [1:0]               alloc_len,

  // Granule arrivals and completions
  input  logic [3:0]               arrive_valid,
  input  logic [3:0][TAG_BITS-1:0] arrive_tag,
  input  logic [3:0][1:0]          arrive_granule,
  output logic [3:0]               complete_valid,
  output logic [3:0][TAG_BITS-1:0] complete_tag,

  // Response side
  input  logic [TAG_BITS-1:0]      info_tag,
  output logic [9:0]               info_src,
  output logic [1:0]               info_len,
  input  logic                     retire_valid,
  input  logic [TAG_BITS-1:0]      retire_tag,
  output logic                     tags_idle
);

  localparam int SPACE  = 2 ** TAG_BITS;
  localparam int GROUPS = (TAGS + 1) / 2;

  // Granules 0..len of a request
  function automatic logic [3:0] granule_mask(input logic [1:0] len);
    granule_mask = {len == 2'd3, len >= 2'd2, len != 2'd0, 1'b1};
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                     alloc_pending;
  logic [TAG_BITS-1:0]      pending_tag;
  logic [9:0]               pending_src;
  logic [1:0]               pending_len;
  logic                     pending_clk;

  logic [3:0]               arrival_valid;
  logic [3:0][TAG_BITS-1:0] arrival_tag;
  logic [3:0][1:0]          arrival_granule;
  logic                     arrival_clk;
  logic                     unit_clk;
  logic                     offer_valid;

  // Unit gate. It stays open while no tag is offered, so that the search
  // picks up a tag retired meanwhile.
  mpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || tag_alloc || alloc_pending || |arrive_valid || |arrival_valid
                  || |complete_valid || retire_valid || !offer_valid),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      alloc_pending <= 1'b0;
      arrival_valid <= '0;
    end else begin
      alloc_pending <= tag_alloc;
      arrival_valid <= arrive_valid;
    end
  end

  // Allocation, written into the entry one cycle later
  mpp_clock_gate u_pending_gate (
    .clk         (unit_clk),
    .enable      (tag_alloc),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_tag <= tag_free;
    pending_src <= alloc_src;
    pending_len <= alloc_len;
  end

  // Arrivals
  mpp_clock_gate u_arrival_gate (
    .clk         (unit_clk),
    .enable      (|arrive_valid),
    .test_enable (test_enable),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_tag     <= arrive_tag;
    arrival_granule <= arrive_granule;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [TAGS-1:0]      busy;
  logic [TAGS-1:0][9:0] src;
  logic [TAGS-1:0][1:0] len;
  logic [TAGS-1:0][3:0] arrived;

  logic [TAGS-1:0]      alloc_hit;
  logic [TAGS-1:0]      retire_hit;
  logic [TAGS-1:0][3:0] arrive_bits;
  logic [TAGS-1:0]      entry_write;

  // Write decode
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      alloc_hit[t]   = alloc_pending && pending_tag == TAG_BITS'(t);
      retire_hit[t]  = retire_valid && retire_tag == TAG_BITS'(t);
      arrive_bits[t] = '0;
      for (int n = 0; n < 4; n++) begin
        if (arrival_valid[n] && arrival_tag[n] == TAG_BITS'(t)) begin
          arrive_bits[t][arrival_granule[n]] = 1'b1;
        end
      end
      entry_write[t] = alloc_hit[t] || retire_hit[t] || |arrive_bits[t];
    end
  end

  // Unit gate
  // Each group gate hangs on the unit clock and opens only in a cycle that
  // writes some entry, so that no entry flop is more than two gate levels
  // deep
  logic entry_active;

  assign entry_active = !rst_n || alloc_pending || |arrival_valid || retire_valid;

  // Two tags a group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = 2 * group;
    localparam int LAST  = (FIRST + 1 < TAGS) ? FIRST + 1 : FIRST;

    logic group_clk;

    mpp_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (entry_active && (!rst_n || |entry_write[LAST:FIRST])),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    for (genvar t = FIRST; t <= LAST; t++) begin : g_tag
      logic       entry_busy;
      logic [9:0] entry_src;
      logic [1:0] entry_len;
      logic [3:0] entry_arrived;

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          entry_busy <= 1'b0;
        end else if (alloc_hit[t]) begin
          entry_busy <= 1'b1;
        end else if (retire_hit[t]) begin
          entry_busy <= 1'b0;
        end
      end

      // An allocation clears the mask and wins over a stray arrival
      always_ff @(posedge group_clk) begin
        if (alloc_hit[t]) begin
          entry_src     <= pending_src;
          entry_len     <= pending_len;
          entry_arrived <= '0;
        end else begin
          entry_arrived <= entry_arrived | arrive_bits[t];
        end
      end

      assign busy[t]    = entry_busy;
      assign src[t]     = entry_src;
      assign len[t]     = entry_len;
      assign arrived[t] = entry_arrived;
    end
  end

  assign info_src = src[info_tag];
  assign info_len = len[info_tag];

  // ==========================================================================
  // Completion detect
  // ==========================================================================

  logic [TAGS-1:0][3:0] needed;
  logic [TAGS-1:0]      tag_completing;
  logic [3:0]           first_of_tag;
  logic [3:0]           completing;
  logic                 complete_clk;

  // A tag completes in the cycle in which its last needed granule arrives,
  // with all arrivals of the cycle merged
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      needed[t]         = granule_mask(len[t]);
      tag_completing[t] = busy[t]
                       && ((arrived[t] | arrive_bits[t]) & needed[t]) == needed[t]
                       && (arrived[t] & needed[t]) != needed[t];
    end
  end

  // Only the lowest port that carries the tag reports it
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      first_of_tag[n] = arrival_valid[n];
      for (int m = 0; m < n; m++) begin
        if (arrival_valid[m] && arrival_tag[m] == arrival_tag[n]) begin
          first_of_tag[n] = 1'b0;
        end
      end
      completing[n] = first_of_tag[n] && tag_completing[arrival_tag[n]];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      complete_valid <= '0;
    end else begin
      complete_valid <= completing;
    end
  end

  mpp_clock_gate u_complete_gate (
    .clk         (unit_clk),
    .enable      (|arrival_valid),
    .test_enable (test_enable),
    .gated_clk   (complete_clk)
  );

  always_ff @(posedge complete_clk) begin
    complete_tag <= arrival_tag;
  end

  // ==========================================================================
  // Free tags
  // ==========================================================================

  logic [TAG_BITS:0]   free_count;
  logic [TAG_BITS:0]   count_kept;
  logic [TAG_BITS:0]   count_taken;
  logic [SPACE-1:0]    taken;
  logic [2*SPACE-1:1]  node_valid;
  logic [TAG_BITS-1:0] node_index [2*SPACE];
  logic                search_valid;
  logic [TAG_BITS-1:0] search_tag;

  // The offered tag and an allocation still pending count as taken. A tag
  // retired this cycle is searched from the next one.
  for (genvar t = 0; t < SPACE; t++) begin : g_taken
    if (t < TAGS) begin : g_tag
      assign taken[t] = busy[t] || alloc_hit[t] || (offer_valid && tag_free == TAG_BITS'(t));
    end else begin : g_none
      assign taken[t] = 1'b1;
    end
  end

  // Lowest untaken tag, binary tree
  always_comb begin
    node_valid    = '0;
    node_index[0] = '0;
    for (int i = 0; i < SPACE; i++) begin
      node_valid[SPACE + i] = !taken[i];
      node_index[SPACE + i] = TAG_BITS'(i);
    end
    for (int i = SPACE - 1; i >= 1; i--) begin
      node_valid[i] = node_valid[2 * i] || node_valid[2 * i + 1];
      node_index[i] = node_valid[2 * i] ? node_index[2 * i] : node_index[2 * i + 1];
    end
  end

  assign search_valid = node_valid[1];
  assign search_tag   = node_index[1];

  // Free count, with the allocation from the pins resolved last
  assign count_kept  = free_count + (TAG_BITS + 1)'(retire_valid);
  assign count_taken = count_kept - 1'b1;

  // xreq_ready is a flop set a cycle ahead, so tag_free_valid is the next
  // value of the offer register: a tag is offered in the next cycle, after
  // this cycle's allocation.
  assign tag_free_valid = (tag_alloc || !offer_valid) ? search_valid : 1'b1;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      free_count  <= (TAG_BITS + 1)'(TAGS);
      offer_valid <= 1'b1;
      tag_free    <= '0;
    end else begin
      free_count <= tag_alloc ? count_taken : count_kept;
      if (tag_alloc || !offer_valid) begin
        offer_valid <= search_valid;
        tag_free    <= search_tag;
      end
    end
  end

  assign tags_idle = free_count == (TAG_BITS + 1)'(TAGS);

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The pass action marks the first edge in reset. The reset synchronizer
  // can give rst_n high at the first edges, before any register is reset.
  bit reset_seen = 1'b0;

  first_reset : assert property (@(posedge clk) 1'b1)
    if (rst_n !== 1'b1) reset_seen = 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (tag_alloc) begin
        assert (offer_valid && !busy[tag_free] && !(alloc_pending && pending_tag == tag_free))
          else $error("tag table: tag %0d allocated while busy", tag_free);
      end
      if (alloc_pending) begin
        assert (!busy[pending_tag])
          else $error("tag table: tag %0d allocated while busy", pending_tag);
      end
      for (int n = 0; n < 4; n++) begin
        if (arrival_valid[n]) begin
          assert (busy[arrival_tag[n]])
            else $error("tag table: arrival on port %0d to free tag %0d", n, arrival_tag[n]);
        end
      end
      if (retire_valid) begin
        assert (busy[retire_tag])
          else $error("tag table: free tag %0d retired", retire_tag);
      end
    end
  end

endmodule
