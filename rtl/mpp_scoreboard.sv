// ============================================================================
// mpp_scoreboard.sv    Sub-request entries of one channel
// ============================================================================

module mpp_scoreboard #(
  parameter  int TAGS     = 128,
  localparam int TAG_BITS = $clog2(TAGS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // Allocation by the request lane
  output logic                free_valid,
  output logic [4:0]          free_id,
  input  logic                alloc,
  input  logic [4:0]          alloc_id,
  input  logic [TAG_BITS-1:0] alloc_tag,
  input  logic [1:0]          alloc_granule,

  // Lookup and release by the lane drain
  input  logic [4:0]          lookup_id,
  output logic                lookup_busy,
  output logic [TAG_BITS-1:0] lookup_tag,
  output logic [1:0]          lookup_granule,
  input  logic                release_valid,
  input  logic [4:0]          release_id
);

  localparam int ENTRIES       = 32;
  localparam int GROUP_ENTRIES = 4;
  localparam int GROUPS        = ENTRIES / GROUP_ENTRIES;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic                             unit_clk;
  logic [ENTRIES-1:0]               busy;
  logic [ENTRIES-1:0][TAG_BITS-1:0] tag;
  logic [ENTRIES-1:0][1:0]          granule;

  // Stays open while every entry is taken, so that the search runs again
  // on the edge after a release
  mpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || alloc || release_valid || !free_valid),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // A release and an allocation never meet on one entry
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc && alloc_id == 5'(e)) begin
          busy[e] <= 1'b1;
        end else if (release_valid && release_id == 5'(e)) begin
          busy[e] <= 1'b0;
        end
      end
    end
  end

  // Tag and granule, four entries a group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clk;

    mpp_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (alloc && alloc_id[4:2] == 3'(group)),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    for (genvar k = 0; k < GROUP_ENTRIES; k++) begin : g_entry
      localparam int E = group * GROUP_ENTRIES + k;

      logic [TAG_BITS-1:0] entry_tag;
      logic [1:0]          entry_granule;

      always_ff @(posedge group_clk) begin
        if (alloc_id[1:0] == 2'(k)) begin
          entry_tag     <= alloc_tag;
          entry_granule <= alloc_granule;
        end
      end

      assign tag[E]     = entry_tag;
      assign granule[E] = entry_granule;
    end
  end

  assign lookup_busy    = busy[lookup_id];
  assign lookup_tag     = tag[lookup_id];
  assign lookup_granule = granule[lookup_id];

  // ==========================================================================
  // Free entry
  // ==========================================================================

  logic [ENTRIES-1:0]   taken;
  logic [2*ENTRIES-1:1] node_valid;
  logic [4:0]           node_index [2*ENTRIES];

  // The offered entry counts as taken, so an allocation finds the next one
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      taken[e] = busy[e] || (free_valid && free_id == 5'(e));
    end
  end

  // Lowest untaken entry, binary tree
  always_comb begin
    node_valid    = '0;
    node_index[0] = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      node_valid[ENTRIES + i] = !taken[i];
      node_index[ENTRIES + i] = 5'(i);
    end
    for (int i = ENTRIES - 1; i >= 1; i--) begin
      node_valid[i] = node_valid[2 * i] || node_valid[2 * i + 1];
      node_index[i] = node_valid[2 * i] ? node_index[2 * i] : node_index[2 * i + 1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      free_valid <= 1'b1;
      free_id    <= '0;
    end else if (alloc || !free_valid) begin
      free_valid <= node_valid[1];
      free_id    <= node_index[1];
    end
  end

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
      if (alloc) begin
        assert (free_valid && alloc_id == free_id && !busy[alloc_id])
          else $error("scoreboard: entry %0d allocated while busy", alloc_id);
      end
      if (release_valid) begin
        assert (busy[release_id])
          else $error("scoreboard: free entry %0d released", release_id);
      end
    end
  end

endmodule
