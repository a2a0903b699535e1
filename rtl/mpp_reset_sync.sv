// ============================================================================
// mpp_reset_sync.sv    Reset synchronizer with test bypass
// ============================================================================

module mpp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_out;

  // Assertion and release both take two edges, since every register of the
  // design resets synchronously
  always_ff @(posedge clk) begin
    sync_meta <= rst_n_in;
    sync_out  <= sync_meta;
  end

  // The reset pin drives the domain directly in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : sync_out;

endmodule
