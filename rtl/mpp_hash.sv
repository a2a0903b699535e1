// ============================================================================
// mpp_hash.sv    Channel select of one granule
// ============================================================================

module mpp_hash (
  input  logic [41:0] granule_addr,
  input  logic        linear,
  input  logic [2:0]  group_log2,
  output logic [1:0]  channel
);

  logic [39:0] stripe;
  logic [39:0] group;
  logic [1:0]  fold;

  assign stripe = granule_addr[41:2];
  assign group  = stripe >> group_log2;

  // XOR of all 2-bit fields of the group number
  always_comb begin
    fold = '0;
    for (int i = 0; i < 20; i++) begin
      fold = fold ^ group[2 * i +: 2];
    end
  end

  assign channel = linear ? granule_addr[1:0] : granule_addr[1:0] ^ fold;

endmodule
