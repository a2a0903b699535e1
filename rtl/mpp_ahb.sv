// ============================================================================
// mpp_ahb.sv    AHB-Lite slave front end
// ============================================================================

module mpp_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_enable,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Handshake with the core
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE_DATA,
    SEND,
    WAIT_ACK
  } state_t;

  state_t     state;
  logic       ack_sync;
  logic [1:0] settle;
  logic       take;
  logic       launch;
  logic       raise;
  logic       done;
  logic [9:0] phase_addr;
  logic       phase_write;
  logic [31:0] phase_wdata;
  logic       unit_clk;
  logic       hold_clk;
  logic       read_clk;

  assign hresp = 1'b0;

  mpp_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  // Word writes and reads of any size go to the core. Other writes end
  // at once with OKAY.
  assign take = state == IDLE && hsel && htrans[1] && hready && (!hwrite || hsize == 3'd2);

  // An ack that the core raised just before a reset can still be in the
  // synchronizer when the reset ends, so no request is raised in the first
  // two cycles
  assign launch = settle[1] && !ack_sync;
  assign done   = state == WAIT_ACK && ack_sync;

  // Edge on which req rises
  assign raise = launch && ((state == IDLE && take && !hwrite) || state == WRITE_DATA || state == SEND);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= IDLE;
      req       <= 1'b0;
      hreadyout <= 1'b1;
      settle    <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
      case (state)
        IDLE: begin
          if (take) begin
            hreadyout <= 1'b0;
            if (hwrite) begin
              state <= WRITE_DATA;
            end else if (launch) begin
              req   <= 1'b1;
              state <= WAIT_ACK;
            end else begin
              state <= SEND;
            end
          end
        end
        WRITE_DATA,
        SEND: begin
          if (launch) begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end else begin
            state <= SEND;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            req       <= 1'b0;
            hreadyout <= 1'b1;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Held transfer and read data
  // ==========================================================================

  mpp_clock_gate u_unit_gate (
    .clk         (hclk),
    .enable      (!hresetn || take || state != IDLE),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  mpp_clock_gate u_hold_gate (
    .clk         (unit_clk),
    .enable      (take || state == WRITE_DATA || state == SEND),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  // Address and data phases
  always_ff @(posedge hold_clk) begin
    if (take) begin
      phase_addr  <= haddr[11:2];
      phase_write <= hwrite;
    end
    if (state == WRITE_DATA) begin
      phase_wdata <= hwdata;
    end
  end

  // The held transfer changes only on the edge that raises req, which
  // waits for the core's ack to be low. A transfer taken right after
  // hresetn therefore never changes what the core of an interrupted
  // request may still sample. Not reset, for the same reason.
  always_ff @(posedge hold_clk) begin
    if (raise) begin
      req_addr  <= (state == IDLE) ? haddr[11:2] : phase_addr;
      req_write <= (state == IDLE) ? hwrite : phase_write;
      req_wdata <= (state == WRITE_DATA) ? hwdata : phase_wdata;
    end
  end

  mpp_clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (!hresetn || (done && !req_write)),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else begin
      hrdata <= ack_rdata;
    end
  end

endmodule
