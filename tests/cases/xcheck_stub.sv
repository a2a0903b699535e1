// ============================================================================
// xcheck_stub.sv    Top with one unreset output, for the reset check
// ============================================================================

module marinera #(
  parameter int TAGS        = 124,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Crossbar request
  input  logic                   xreq_valid,
  output logic                   xreq_ready,
  input  logic [47:0]            xreq_addr,
  input  logic [1:0]             xreq_len,
  input  logic [9:0]             xreq_src,

  // Crossbar response
  output logic                   xrsp_valid,
  input  logic                   xrsp_ready,
  output logic [255:0]           xrsp_data,
  output logic [9:0]             xrsp_src,
  output logic                   xrsp_last,

  // Channel request lanes
  output logic                   creq0_valid,
  output logic [41:0]            creq0_addr,
  output logic [4:0]             creq0_id,
  input  logic                   creq0_credit,
  output logic                   creq1_valid,
  output logic [41:0]            creq1_addr,
  output logic [4:0]             creq1_id,
  input  logic                   creq1_credit,
  output logic                   creq2_valid,
  output logic [41:0]            creq2_addr,
  output logic [4:0]             creq2_id,
  input  logic                   creq2_credit,
  output logic                   creq3_valid,
  output logic [41:0]            creq3_addr,
  output logic [4:0]             creq3_id,
  input  logic                   creq3_credit,

  // Response lanes
  input  logic                   rx_clk0,
  input  logic [63:0]            rx_data0,
  input  logic [8:0]             rx_side0,
  input  logic                   rx_clk1,
  input  logic [63:0]            rx_data1,
  input  logic [8:0]             rx_side1,
  input  logic                   rx_clk2,
  input  logic [63:0]            rx_data2,
  input  logic [8:0]             rx_side2,
  input  logic                   rx_clk3,
  input  logic [63:0]            rx_data3,
  input  logic [8:0]             rx_side3,

  // AHB-Lite
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  // Scan, stitched after placement
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // No reset reaches this flop, so xreq_ready stays unknown
  logic ready_flop;

  always_ff @(posedge core_clk) begin
    ready_flop <= ready_flop | xreq_valid;
  end

  assign xreq_ready = ready_flop;

  // Other outputs tied
  assign xrsp_valid  = 1'b0;
  assign xrsp_data   = '0;
  assign xrsp_src    = '0;
  assign xrsp_last   = 1'b0;
  assign creq0_valid = 1'b0;
  assign creq0_addr  = '0;
  assign creq0_id    = '0;
  assign creq1_valid = 1'b0;
  assign creq1_addr  = '0;
  assign creq1_id    = '0;
  assign creq2_valid = 1'b0;
  assign creq2_addr  = '0;
  assign creq2_id    = '0;
  assign creq3_valid = 1'b0;
  assign creq3_addr  = '0;
  assign creq3_id    = '0;
  assign hrdata      = '0;
  assign hreadyout   = 1'b1;
  assign hresp       = 1'b0;
  assign scan_out    = '0;

endmodule
