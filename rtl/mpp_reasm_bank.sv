// ============================================================================
// mpp_reasm_bank.sv    One 256-bit reassembly bank with read register
// ============================================================================

module mpp_reasm_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // ==========================================================================
  // SRAM pair
  // ==========================================================================

  logic [255:0] sram_rdata;

  mpp_sram_256x128 u_sram_low (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:0]),
    .rdata (sram_rdata[127:0])
  );

  mpp_sram_256x128 u_sram_high (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[255:128]),
    .rdata (sram_rdata[255:128])
  );

  // ==========================================================================
  // Read register
  // ==========================================================================

  logic read_done;

  // Read in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ce && !we;
    end
  end

  // Data slices
  for (genvar s = 0; s < 4; s++) begin : g_slice

    logic        slice_clk;
    logic [63:0] slice_data;

    mpp_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= sram_rdata[64*s +: 64];
    end

    assign rdata[64*s +: 64] = slice_data;

  end

endmodule
