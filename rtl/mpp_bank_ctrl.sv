// ============================================================================
// mpp_bank_ctrl.sv    Reassembly bank arbitration and port registers
// ============================================================================

module mpp_bank_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic [3:0]        wr_valid,
  input  logic [3:0][1:0]   wr_bank,
  input  logic [3:0][7:0]   wr_addr,
  input  logic [3:0][255:0] wr_data,
  input  logic [3:0][1:0]   wr_slack,
  output logic [3:0]        wr_grant,
  input  logic              rd_valid,
  input  logic [1:0]        rd_bank,
  input  logic [7:0]        rd_addr,
  output logic              rd_grant,
  output logic [3:0]        bank_ce,
  output logic [3:0]        bank_we,
  output logic [3:0][7:0]   bank_addr,
  output logic [3:0][255:0] bank_wdata,
  input  logic [3:0][255:0] bank_rdata,
  output logic              rd_data_valid,
  output logic [255:0]      rd_data
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic [3:0][3:0]      ahead;
  logic [3:0][3:0]      request;
  logic [3:0][3:0][3:0] due;
  logic [3:0][3:0]      winner;
  logic [3:0]           urgent;
  logic [3:0]           read_take;
  logic [3:0]           write_take;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Lane order by slack
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 4; j++) begin
        ahead[l][j] = (wr_slack[j] < wr_slack[l]) || (wr_slack[j] == wr_slack[l] && j < l);
      end
    end
  end

  // Requests per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        request[b][l] = wr_valid[l] && wr_bank[l] == 2'(b);
        for (int k = 0; k < 4; k++) begin
          due[b][k][l] = request[b][l] && wr_slack[l] <= 2'(k);
        end
      end
    end
  end

  // The read keeps its bank unless, for some k, more than k writes have
  // slack k or less. Serving a write then keeps every deadline.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      urgent[b] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        urgent[b] = urgent[b] || (count_ones(due[b][k]) > 3'(k));
      end
    end
  end

  // Bank winners
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        winner[b][l] = request[b][l] && !(|(request[b] & ahead[l]));
      end
      read_take[b]  = rd_valid && rd_bank == 2'(b) && !urgent[b];
      write_take[b] = |request[b] && !read_take[b];
    end
  end

  // Grants
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      wr_grant[l] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        wr_grant[l] = wr_grant[l] || (winner[b][l] && write_take[b]);
      end
    end
  end

  assign rd_grant = rd_valid && !urgent[rd_bank];

  // ==========================================================================
  // Write selection
  // ==========================================================================

  logic [3:0][7:0]   write_addr;
  logic [3:0][255:0] write_data;

  always_comb begin
    write_addr = '0;
    write_data = '0;
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        if (winner[b][l]) begin
          write_addr[b] = write_addr[b] | wr_addr[l];
          write_data[b] = write_data[b] | wr_data[l];
        end
      end
    end
  end

  // ==========================================================================
  // Bank port registers
  // ==========================================================================

  logic       unit_clk;
  logic       address_clk;
  logic       request_any;
  logic [3:0] read_in_sram;
  logic [3:0] read_in_register;

  assign request_any = rd_valid || |wr_valid;

  // Unit gate, held open until the port and read tracking flops are clear
  mpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || request_any || |bank_ce || |read_in_sram || |read_in_register),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_take | write_take;
      bank_we <= write_take;
    end
  end

  // Addresses, on any request since the grants come too late for an enable
  mpp_clock_gate u_address_gate (
    .clk         (unit_clk),
    .enable      (request_any),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] <= read_take[b] ? rd_addr : write_addr[b];
    end
  end

  // The slice gates hang on the unit clock and open on a granted write,
  // so that no write data flop is more than two gate levels deep

  // Write data registers
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar s = 0; s < 4; s++) begin : g_slice

      logic        slice_clk;
      logic [63:0] slice_data;

      mpp_clock_gate u_slice_gate (
        .clk         (unit_clk),
        .enable      (|wr_valid && write_take[b]),
        .test_enable (test_enable),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_data <= write_data[b][64*s +: 64];
      end

      assign bank_wdata[b][64*s +: 64] = slice_data;

    end
  end

  // ==========================================================================
  // Read tracking
  // ==========================================================================

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_in_sram     <= '0;
      read_in_register <= '0;
    end else begin
      read_in_sram     <= bank_ce & ~bank_we;
      read_in_register <= read_in_sram;
    end
  end

  // Read data select
  assign rd_data_valid = |read_in_register;

  always_comb begin
    rd_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (read_in_register[b]) begin
        rd_data = rd_data | bank_rdata[b];
      end
    end
  end

endmodule
