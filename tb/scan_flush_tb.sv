// ============================================================================
// scan_flush_tb.sv    Shift of a pattern through every scan chain
// ============================================================================

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;

  real period_ns = 10.0;
  int  cycles    = 0;

  // ==========================================================================
  // Device under test, in shift mode
  // ==========================================================================

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  marinera dut (
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .xreq_valid   (1'b0),
    .xreq_ready   (),
    .xreq_addr    (48'd0),
    .xreq_len     (2'd0),
    .xreq_src     (10'd0),
    .xrsp_valid   (),
    .xrsp_ready   (1'b0),
    .xrsp_data    (),
    .xrsp_src     (),
    .xrsp_last    (),
    .creq0_valid  (),
    .creq0_addr   (),
    .creq0_id     (),
    .creq0_credit (1'b0),
    .creq1_valid  (),
    .creq1_addr   (),
    .creq1_id     (),
    .creq1_credit (1'b0),
    .creq2_valid  (),
    .creq2_addr   (),
    .creq2_id     (),
    .creq2_credit (1'b0),
    .creq3_valid  (),
    .creq3_addr   (),
    .creq3_id     (),
    .creq3_credit (1'b0),
    .rx_clk0      (shift_clk),
    .rx_data0     (64'd0),
    .rx_side0     (9'd0),
    .rx_clk1      (shift_clk),
    .rx_data1     (64'd0),
    .rx_side1     (9'd0),
    .rx_clk2      (shift_clk),
    .rx_data2     (64'd0),
    .rx_side2     (9'd0),
    .rx_clk3      (shift_clk),
    .rx_data3     (64'd0),
    .rx_side3     (9'd0),
    .hclk         (shift_clk),
    .hresetn      (1'b1),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A marker with the chain number, then 0011 repeated. The marker fixes
  // the alignment, which the period of four alone would leave open by
  // two cycles with an inversion.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [3:0] marker;
    logic [3:0] filler;
    marker = 4'b1101;
    filler = 4'b0011;
    if (cycle < 4)
      return marker[3 - cycle];
    if (cycle < 8)
      return 1'(chain >> (7 - cycle));
    return filler[3 - (cycle - 8) % 4];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  string sent     [CHAINS];
  string received [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 8) begin
      $display("FLUSH ERROR no +cycles=N of at least 8");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain] = {received[chain], $sformatf("%b", scan_out[chain])};
        scan_in[chain]  = pattern_bit(chain, cycle);
        sent[chain]     = {sent[chain], $sformatf("%b", scan_in[chain])};
      end
      #(period_ns / 2.0) shift_clk = 1'b1;
      #(period_ns / 2.0) shift_clk = 1'b0;
    end

    // Streams
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("IN %0d %s", chain, sent[chain]);
      $display("OUT %0d %s", chain, received[chain]);
    end
    $display("FLUSH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
