// ============================================================================
// mpp_chreq.sv    Credit counter and request lane of one channel
// ============================================================================

module mpp_chreq #(
  parameter  int TAGS     = 128,
  localparam int TAG_BITS = $clog2(TAGS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // Channel queue head
  input  logic                queue_valid,
  input  logic [41:0]         queue_addr,
  input  logic [TAG_BITS-1:0] queue_tag,
  input  logic [1:0]          queue_granule,
  output logic                queue_pop,

  // Scoreboard
  input  logic                sb_free_valid,
  input  logic [4:0]          sb_free_id,
  output logic                sb_alloc,
  output logic [4:0]          sb_alloc_id,
  output logic [TAG_BITS-1:0] sb_alloc_tag,
  output logic [1:0]          sb_alloc_granule,

  // Control
  input  logic                lanes_quiet,
  input  logic                credit_load,
  input  logic [5:0]          credit_limit,

  // Request lane pins
  output logic                creq_valid,
  output logic [41:0]         creq_addr,
  output logic [4:0]          creq_id,
  input  logic                creq_credit,
  output logic                excess_credit,
  output logic                credits_back
);

  logic       send;
  logic       credit_pin;
  logic       credit_return;
  logic       credit_taken;
  logic [5:0] credits_free;
  logic [5:0] credits_out;
  logic       unit_clk;
  logic       lane_clk;

  // ==========================================================================
  // Send
  // ==========================================================================

  assign send = queue_valid && sb_free_valid && credits_free != '0 && !lanes_quiet;

  assign queue_pop        = send;
  assign sb_alloc         = send;
  assign sb_alloc_id      = sb_free_id;
  assign sb_alloc_tag     = queue_tag;
  assign sb_alloc_granule = queue_granule;

  // Unit gate, opened by a queued granule rather than by send, whose credit
  // and scoreboard terms come later in the cycle
  mpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || queue_valid || creq_valid || credit_pin || credit_load),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      creq_valid <= 1'b0;
    end else begin
      creq_valid <= send;
    end
  end

  mpp_clock_gate u_lane_gate (
    .clk         (unit_clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    creq_addr <= queue_addr;
    creq_id   <= sb_free_id;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= creq_credit;
    end
  end

  // Free and outstanding credits always sum to the loaded limit, so a return
  // with nothing outstanding is the excess one. Both are zero until the load.
  assign credit_return = credit_pin && !lanes_quiet;
  assign credit_taken  = credit_return && credits_out != '0;
  assign excess_credit = credit_return && credits_out == '0;
  assign credits_back  = credits_out == '0;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      credits_free <= '0;
      credits_out  <= '0;
    end else if (credit_load) begin
      credits_free <= credit_limit;
    end else begin
      credits_free <= credits_free - 6'(send) + 6'(credit_taken);
      credits_out  <= credits_out + 6'(send) - 6'(credit_taken);
    end
  end

endmodule
