// ============================================================================
// xcheck_tb.sv    Unknown control outputs after the shortest resets
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  LANES        = 4;
  localparam int  CHAINS       = 16;
  localparam int  CORE_HOLD    = 4;
  localparam int  AHB_HOLD     = 2;
  localparam int  WATCH_CYCLES = 1200;
  localparam real CORE_PERIOD  = 0.888;
  localparam real AHB_PERIOD   = 2.5;

  // Lane phases, fraction of a period
  localparam real RX_PHASE [LANES] = '{0.13, 0.38, 0.61, 0.86};

  // ==========================================================================
  // Clocks from time zero
  // ==========================================================================

  logic             core_clk   = 1'b0;
  logic             hclk       = 1'b0;
  logic [LANES-1:0] rx_clk     = '0;
  logic             core_rst_n = 1'b0;
  logic             hresetn    = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(0.3);
    forever #(AHB_PERIOD / 2.0) hclk = ~hclk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(RX_PHASE[lane] * CORE_PERIOD);
      forever #(CORE_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // ==========================================================================
  // Device under test, inputs idle
  // ==========================================================================

  wire               xreq_ready;
  wire               xrsp_valid;
  wire  [255:0]      xrsp_data;
  wire  [9:0]        xrsp_src;
  wire               xrsp_last;
  wire  [LANES-1:0]  creq_valid;
  wire  [41:0]       creq_addr [LANES];
  wire  [4:0]        creq_id   [LANES];
  wire  [31:0]       hrdata;
  wire               hreadyout;
  wire               hresp;
  wire  [CHAINS-1:0] scan_out;

  marinera dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .xreq_valid   (1'b0),
    .xreq_ready   (xreq_ready),
    .xreq_addr    (48'd0),
    .xreq_len     (2'd0),
    .xreq_src     (10'd0),
    .xrsp_valid   (xrsp_valid),
    .xrsp_ready   (1'b1),
    .xrsp_data    (xrsp_data),
    .xrsp_src     (xrsp_src),
    .xrsp_last    (xrsp_last),
    .creq0_valid  (creq_valid[0]),
    .creq0_addr   (creq_addr[0]),
    .creq0_id     (creq_id[0]),
    .creq0_credit (1'b0),
    .creq1_valid  (creq_valid[1]),
    .creq1_addr   (creq_addr[1]),
    .creq1_id     (creq_id[1]),
    .creq1_credit (1'b0),
    .creq2_valid  (creq_valid[2]),
    .creq2_addr   (creq_addr[2]),
    .creq2_id     (creq_id[2]),
    .creq2_credit (1'b0),
    .creq3_valid  (creq_valid[3]),
    .creq3_addr   (creq_addr[3]),
    .creq3_id     (creq_id[3]),
    .creq3_credit (1'b0),
    .rx_clk0      (rx_clk[0]),
    .rx_data0     (64'd0),
    .rx_side0     (9'd0),
    .rx_clk1      (rx_clk[1]),
    .rx_data1     (64'd0),
    .rx_side1     (9'd0),
    .rx_clk2      (rx_clk[2]),
    .rx_data2     (64'd0),
    .rx_side2     (9'd0),
    .rx_clk3      (rx_clk[3]),
    .rx_data3     (64'd0),
    .rx_side3     (9'd0),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Shortest resets
  // ==========================================================================

  bit watching;
  bit core_released;
  bit ahb_released;

  // The core reset ends once core_clk and every lane clock have had four
  // rising edges with it low
  initial begin
    fork
      repeat (CORE_HOLD) @(posedge core_clk);
      repeat (CORE_HOLD) @(posedge rx_clk[0]);
      repeat (CORE_HOLD) @(posedge rx_clk[1]);
      repeat (CORE_HOLD) @(posedge rx_clk[2]);
      repeat (CORE_HOLD) @(posedge rx_clk[3]);
    join
    @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (AHB_HOLD) @(posedge hclk);
    @(negedge hclk);
    hresetn      = 1'b1;
    ahb_released = 1'b1;
  end

  // ==========================================================================
  // Watch
  // ==========================================================================

  localparam int OUTPUTS = 9;

  string  names    [OUTPUTS + 1] = '{"xreq_ready", "xrsp_valid", "xrsp_last", "creq0_valid", "creq1_valid",
                                     "creq2_valid", "creq3_valid", "hreadyout", "hresp", "scan_out"};
  int     samples  [OUTPUTS + 1];
  int     unknown  [OUTPUTS + 1];
  bit     watch_scan_out;

  function automatic logic [CHAINS-1:0] control_value(int index);
    case (index)
      0:       return CHAINS'(xreq_ready);
      1:       return CHAINS'(xrsp_valid);
      2:       return CHAINS'(xrsp_last);
      3:       return CHAINS'(creq_valid[0]);
      4:       return CHAINS'(creq_valid[1]);
      5:       return CHAINS'(creq_valid[2]);
      6:       return CHAINS'(creq_valid[3]);
      7:       return CHAINS'(hreadyout);
      8:       return CHAINS'(hresp);
      default: return scan_out;
    endcase
  endfunction

  // One bit for the scalars, every chain for scan_out
  function automatic string shown(int index, logic [CHAINS-1:0] value);
    return (index < OUTPUTS) ? $sformatf("%b", value[0]) : $sformatf("%b", value);
  endfunction

  task automatic sample(string clock);
    for (int index = 0; index <= OUTPUTS; index++) begin
      logic [CHAINS-1:0] value;
      if (index == OUTPUTS && !watch_scan_out)
        continue;
      value = control_value(index);
      samples[index]++;
      if ($isunknown(value)) begin
        if (unknown[index] == 0)
          $display("XCHECK UNKNOWN %s %s at %0.3f ns, %s edge", names[index], shown(index, value), $realtime, clock);
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk)
    if (watching)
      sample("core_clk");

  always @(negedge hclk)
    if (watching)
      sample("hclk");

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic int unknown_bits(logic [255:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

  initial begin
    watch_scan_out = !$test$plusargs("skip_scan_out");

    wait (core_released && ahb_released);
    $display("XCHECK RELEASED at %0.3f ns", $realtime);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    watching = 1'b0;

    for (int index = 0; index <= OUTPUTS; index++)
      if (index < OUTPUTS || watch_scan_out)
        $display("XCHECK OUTPUT %s samples %0d unknown %0d last %s", names[index], samples[index], unknown[index],
                 shown(index, control_value(index)));

    // Data outputs are reported, not judged
    $display("XCHECK DATA xrsp_data unknown_bits %0d", unknown_bits(256'(xrsp_data)));
    $display("XCHECK DATA xrsp_src unknown_bits %0d", unknown_bits(256'(xrsp_src)));
    $display("XCHECK DATA hrdata unknown_bits %0d", unknown_bits(256'(hrdata)));
    for (int lane = 0; lane < LANES; lane++) begin
      $display("XCHECK DATA creq%0d_addr unknown_bits %0d", lane, unknown_bits(256'(creq_addr[lane])));
      $display("XCHECK DATA creq%0d_id unknown_bits %0d", lane, unknown_bits(256'(creq_id[lane])));
    end
    $display("XCHECK DONE %0d core cycles watched", WATCH_CYCLES);
    $finish;
  end

endmodule
