// ============================================================================
// mpp_regs.sv    Control registers, counters and quiet window
// ============================================================================

module mpp_regs #(
  parameter int TAGS = 128
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            scan_mode,
  input  logic            hresetn,

  // Handshake with the AHB front end
  input  logic            ahb_req,
  input  logic            ahb_write,
  input  logic [9:0]      ahb_addr,
  input  logic [31:0]     ahb_wdata,
  output logic            ahb_ack,
  output logic [31:0]     ahb_rdata,

  // Configuration and port state
  output logic            cfg_linear,
  output logic [2:0]      cfg_group_log2,
  output logic [3:0][5:0] cfg_credit_limit,
  output logic            port_open,
  output logic            lanes_quiet,
  output logic            credit_load,

  // Events
  input  logic [3:0]      lane_beat,
  input  logic            req_accepted,
  input  logic            rsp_done,
  input  logic [3:0]      stray_beat,
  input  logic [3:0]      order_error,
  input  logic [3:0]      overflow_beat,
  input  logic [3:0]      excess_credit,
  input  logic [3:0]      credits_back,
  input  logic            port_idle
);

  // Word offsets
  localparam logic [9:0] CTRL_WORD      = 10'h000;
  localparam logic [9:0] HASH_WORD      = 10'h001;
  localparam logic [9:0] STATUS_WORD    = 10'h002;
  localparam logic [9:0] PARAM_WORD     = 10'h003;
  localparam logic [9:0] CREDIT_WORD    = 10'h004;
  localparam logic [9:0] REQ_COUNT_WORD = 10'h008;
  localparam logic [9:0] RSP_COUNT_WORD = 10'h009;
  localparam logic [9:0] ERR_WORD       = 10'h00C;

  localparam logic [5:0] CREDIT_RESET = 6'h10;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic       ahb_rst_n;
  logic       handshake_rst_n;
  logic       req_sync;
  logic [3:0] handshake_wait;
  logic       access;
  logic       write_access;
  logic       read_access;

  mpp_reset_sync u_ahb_reset_sync (
    .clk       (clk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (ahb_rst_n)
  );

  mpp_sync u_req_sync (
    .clk (clk),
    .d   (ahb_req),
    .q   (req_sync)
  );

  assign handshake_rst_n = rst_n && ahb_rst_n;

  // Handshake and quiet window gate
  logic window_clk;
  logic lanes_ready;
  logic credits_loaded;
  logic port_was_open;
  logic port_drained;

  mpp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (!handshake_rst_n || handshake_wait != '1 || req_sync || ahb_ack
                  || !lanes_ready || !(port_open && port_was_open)),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  // After either reset the handshake waits 15 cycles before it serves a
  // request. A request that the front end withdrew around the reset has then
  // left the synchronizer, so it is never served a second time.
  always_ff @(posedge window_clk) begin
    if (!handshake_rst_n) begin
      handshake_wait <= '0;
      ahb_ack        <= 1'b0;
    end else begin
      if (handshake_wait != '1) begin
        handshake_wait <= handshake_wait + 1'b1;
      end
      if (access) begin
        ahb_ack <= 1'b1;
      end else if (!req_sync) begin
        ahb_ack <= 1'b0;
      end
    end
  end

  // Address, data and direction are held by the front end while req is high
  assign access       = handshake_wait == '1 && req_sync && !ahb_ack;
  assign write_access = access && ahb_write;
  assign read_access  = access && !ahb_write;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       write_ctrl;
  logic       write_hash;
  logic [3:0] write_credit;
  logic       clear_req_count;
  logic       clear_rsp_count;
  logic [3:0] clear_err;

  assign write_ctrl      = write_access && ahb_addr == CTRL_WORD;
  assign write_hash      = write_access && ahb_addr == HASH_WORD;
  assign clear_req_count = write_access && ahb_addr == REQ_COUNT_WORD;
  assign clear_rsp_count = write_access && ahb_addr == RSP_COUNT_WORD;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      write_credit[n] = write_access && ahb_addr == CREDIT_WORD + 10'(n);
      clear_err[n]    = write_access && ahb_addr == ERR_WORD + 10'(n);
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic            unit_clk;
  logic            config_clk;
  logic            ctrl_enable;
  logic [31:0]     req_count;
  logic [31:0]     rsp_count;
  logic [3:0][7:0] stray_count;
  logic [3:0][7:0] order_count;
  logic [3:0][7:0] overflow_count;
  logic [3:0][7:0] excess_count;
  logic [3:0]      lane_event;

  assign lane_event = stray_beat | order_error | overflow_beat | excess_credit;

  // Unit gate
  mpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || access || req_accepted || rsp_done || lane_event != '0),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Configuration
  mpp_clock_gate u_config_gate (
    .clk         (unit_clk),
    .enable      (!rst_n || write_ctrl || write_hash || write_credit != '0),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      ctrl_enable      <= 1'b0;
      cfg_linear       <= 1'b0;
      cfg_group_log2   <= '0;
      cfg_credit_limit <= {4{CREDIT_RESET}};
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= ahb_wdata[0];
      end
      if (write_hash) begin
        cfg_linear     <= ahb_wdata[0];
        cfg_group_log2 <= ahb_wdata[6:4];
      end
      for (int n = 0; n < 4; n++) begin
        if (write_credit[n]) begin
          cfg_credit_limit[n] <= ahb_wdata[5:0];
        end
      end
    end
  end

  // Request count
  logic req_count_clk;

  mpp_clock_gate u_req_count_gate (
    .clk         (unit_clk),
    .enable      (!rst_n || req_accepted || clear_req_count),
    .test_enable (test_enable),
    .gated_clk   (req_count_clk)
  );

  // An event in the cycle of a clearing write is kept
  always_ff @(posedge req_count_clk) begin
    if (!rst_n) begin
      req_count <= '0;
    end else if (clear_req_count) begin
      req_count <= 32'(req_accepted);
    end else begin
      req_count <= req_count + 1'b1;
    end
  end

  // Response count
  logic rsp_count_clk;

  mpp_clock_gate u_rsp_count_gate (
    .clk         (unit_clk),
    .enable      (!rst_n || rsp_done || clear_rsp_count),
    .test_enable (test_enable),
    .gated_clk   (rsp_count_clk)
  );

  always_ff @(posedge rsp_count_clk) begin
    if (!rst_n) begin
      rsp_count <= '0;
    end else if (clear_rsp_count) begin
      rsp_count <= 32'(rsp_done);
    end else begin
      rsp_count <= rsp_count + 1'b1;
    end
  end

  // Error counts, one group a lane
  for (genvar n = 0; n < 4; n++) begin : g_err
    logic err_clk;

    mpp_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (!rst_n || lane_event[n] || clear_err[n]),
      .test_enable (test_enable),
      .gated_clk   (err_clk)
    );

    always_ff @(posedge err_clk) begin
      if (!rst_n) begin
        stray_count[n]    <= '0;
        order_count[n]    <= '0;
        overflow_count[n] <= '0;
        excess_count[n]   <= '0;
      end else if (clear_err[n]) begin
        stray_count[n]    <= 8'(stray_beat[n]);
        order_count[n]    <= 8'(order_error[n]);
        overflow_count[n] <= 8'(overflow_beat[n]);
        excess_count[n]   <= 8'(excess_credit[n]);
      end else begin
        if (stray_beat[n] && stray_count[n] != '1) begin
          stray_count[n] <= stray_count[n] + 1'b1;
        end
        if (order_error[n] && order_count[n] != '1) begin
          order_count[n] <= order_count[n] + 1'b1;
        end
        if (overflow_beat[n] && overflow_count[n] != '1) begin
          overflow_count[n] <= overflow_count[n] + 1'b1;
        end
        if (excess_credit[n] && excess_count[n] != '1) begin
          excess_count[n] <= excess_count[n] + 1'b1;
        end
      end
    end
  end

  // Error summary: STATUS.ERROR is set by every event that an ERRn field
  // counts, saturated or not, and cleared by a word write to STATUS with
  // bit 5 at 1. An event in the cycle of the clearing write keeps it set.
  // The unit clock runs in every cycle with an access or a lane event.
  logic clear_error;
  logic error_flag;

  assign clear_error = write_access && ahb_addr == STATUS_WORD && ahb_wdata[5];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (lane_event != '0) begin
      error_flag <= 1'b1;
    end else if (clear_error) begin
      error_flag <= 1'b0;
    end
  end

  // ==========================================================================
  // Quiet window and port state
  // ==========================================================================

  logic [8:0] idle_count;

  logic drained;
  logic port_opening;

  // READY rises after 512 consecutive cycles without a lane beat and stays
  // up until the next core reset. The window clock runs whenever the port is
  // closed and in the cycle in which it opens.
  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      idle_count     <= '0;
      lanes_ready    <= 1'b0;
      credits_loaded <= 1'b0;
      port_was_open  <= 1'b0;
      port_drained   <= 1'b0;
    end else begin
      if (!lanes_ready) begin
        if (lane_beat != '0) begin
          idle_count <= '0;
        end else begin
          idle_count  <= idle_count + 1'b1;
          lanes_ready <= idle_count == '1;
        end
      end
      if (write_credit != '0) begin
        credits_loaded <= 1'b0;
      end else if (port_opening) begin
        credits_loaded <= port_drained;
      end
      port_was_open <= port_open;
      port_drained  <= drained;
    end
  end

  // Drained: no tag in use, the splitter empty and every credit back. From
  // the cycle after the port closes nothing new enters, so a drained port
  // stays drained and the registered copy is exact in the opening cycle.
  assign drained      = port_idle && credits_back == '1;
  assign lanes_quiet  = !lanes_ready;
  assign port_open    = ctrl_enable && lanes_ready;
  assign port_opening = port_open && !port_was_open;
  assign credit_load  = port_opening && port_drained;

  // ==========================================================================
  // Read data
  // ==========================================================================

  // STATUS.ERROR joins the read data behind the multiplexer of release 1.4,
  // which is kept so that the change can be made in the metal layers alone
  (* keep *) logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    case (ahb_addr)
      CTRL_WORD:           read_value[0]   = ctrl_enable;
      HASH_WORD:           read_value[6:0] = {cfg_group_log2, 3'b000, cfg_linear};
      STATUS_WORD:         read_value[4:0] = {credits_loaded, drained, port_idle, port_open, lanes_ready};
      PARAM_WORD:          read_value[7:0] = 8'(TAGS);
      CREDIT_WORD:         read_value[5:0] = cfg_credit_limit[0];
      CREDIT_WORD + 10'd1: read_value[5:0] = cfg_credit_limit[1];
      CREDIT_WORD + 10'd2: read_value[5:0] = cfg_credit_limit[2];
      CREDIT_WORD + 10'd3: read_value[5:0] = cfg_credit_limit[3];
      REQ_COUNT_WORD:      read_value      = req_count;
      RSP_COUNT_WORD:      read_value      = rsp_count;
      ERR_WORD:            read_value      = {excess_count[0], overflow_count[0], order_count[0], stray_count[0]};
      ERR_WORD + 10'd1:    read_value      = {excess_count[1], overflow_count[1], order_count[1], stray_count[1]};
      ERR_WORD + 10'd2:    read_value      = {excess_count[2], overflow_count[2], order_count[2], stray_count[2]};
      ERR_WORD + 10'd3:    read_value      = {excess_count[3], overflow_count[3], order_count[3], stray_count[3]};
      default:             read_value      = '0;
    endcase
  end

  assign read_data = read_value | {26'd0, ahb_addr == STATUS_WORD && error_flag, 5'd0};

  // Held while ack is high, not reset
  mpp_clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (read_access),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_rdata <= read_data;
  end

endmodule
