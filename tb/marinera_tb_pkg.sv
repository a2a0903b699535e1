// ============================================================================
// marinera_tb_pkg.sv    Testbench register map and reference functions
// ============================================================================

package marinera_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL      = 12'h000;
  localparam logic [11:0] REG_HASH      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_PARAM     = 12'h00C;
  localparam logic [11:0] REG_CREDIT    = 12'h010;
  localparam logic [11:0] REG_REQ_COUNT = 12'h020;
  localparam logic [11:0] REG_RSP_COUNT = 12'h024;
  localparam logic [11:0] REG_ERR       = 12'h030;

  localparam logic [31:0] MASK_CTRL     = 32'h0000_0001;
  localparam logic [31:0] MASK_HASH     = 32'h0000_0071;
  localparam logic [31:0] MASK_CREDIT   = 32'h0000_003F;
  localparam logic [5:0]  CREDIT_RESET  = 6'h10;

  localparam int STATUS_READY   = 0;
  localparam int STATUS_OPEN    = 1;
  localparam int STATUS_IDLE    = 2;
  localparam int STATUS_DRAINED = 3;
  localparam int STATUS_LOADED  = 4;
  localparam int STATUS_ERROR   = 5;

  // ERRn field offsets
  localparam int ERR_STRAY    = 0;
  localparam int ERR_ORDER    = 8;
  localparam int ERR_OVERFLOW = 16;
  localparam int ERR_EXCESS   = 24;

  // ==========================================================================
  // Channel model data
  // ==========================================================================

  localparam logic [63:0] BEAT_MULTIPLIER = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] beat_data(logic [41:0] granule, int beat);
    logic [63:0] word;
    word = {19'd0, granule, 3'(beat)};
    return word * BEAT_MULTIPLIER;
  endfunction

  // Row r of a response holds granule r/2, beats 4*(r%2) to 4*(r%2)+3
  function automatic logic [255:0] row_data(logic [41:0] first_granule, int row);
    logic [255:0] data;
    logic [41:0]  granule;
    granule = first_granule + 42'(row / 2);
    for (int word = 0; word < 4; word++)
      data[64*word +: 64] = beat_data(granule, 4 * (row % 2) + word);
    return data;
  endfunction

  // ==========================================================================
  // Channel of a granule
  // ==========================================================================

  function automatic logic [1:0] hash_channel(logic [41:0] granule, bit linear, logic [2:0] group_log2);
    logic [39:0] group;
    logic [1:0]  channel;
    if (linear)
      return granule[1:0];
    group   = granule[41:2] >> group_log2;
    channel = granule[1:0];
    for (int field = 0; field < 20; field++)
      channel ^= group[2*field +: 2];
    return channel;
  endfunction

endpackage
