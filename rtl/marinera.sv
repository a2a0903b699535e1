// ============================================================================
// marinera.sv    Memory port top level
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

  localparam int TAG_BITS = $clog2(TAGS);

  // ==========================================================================
  // Lane pins as arrays
  // ==========================================================================

  logic [3:0]        rx_clk;
  logic [3:0][63:0]  rx_data;
  logic [3:0][8:0]   rx_side;
  logic [3:0]        creq_valid;
  logic [3:0][41:0]  creq_addr;
  logic [3:0][4:0]   creq_id;
  logic [3:0]        creq_credit;

  assign rx_clk      = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_data     = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_side     = {rx_side3, rx_side2, rx_side1, rx_side0};
  assign creq_credit = {creq3_credit, creq2_credit, creq1_credit, creq0_credit};

  assign creq0_valid = creq_valid[0];
  assign creq0_addr  = creq_addr[0];
  assign creq0_id    = creq_id[0];
  assign creq1_valid = creq_valid[1];
  assign creq1_addr  = creq_addr[1];
  assign creq1_id    = creq_id[1];
  assign creq2_valid = creq_valid[2];
  assign creq2_addr  = creq_addr[2];
  assign creq2_id    = creq_id[2];
  assign creq3_valid = creq_valid[3];
  assign creq3_addr  = creq_addr[3];
  assign creq3_id    = creq_id[3];

  // The chains are stitched into the netlist by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_sync_n;

  mpp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // ==========================================================================
  // AHB front end and registers
  // ==========================================================================

  logic                 ahb_req;
  logic                 ahb_write;
  logic [9:0]           ahb_addr;
  logic [31:0]          ahb_wdata;
  logic                 ahb_ack;
  logic [31:0]          ahb_rdata;

  logic                 cfg_linear;
  logic [2:0]           cfg_group_log2;
  logic [3:0][5:0]      cfg_credit_limit;
  logic                 port_open;
  logic                 lanes_quiet;
  logic                 credit_load;

  logic                 req_accepted;
  logic                 rsp_done;
  logic [3:0]           lane_beat;
  logic [3:0]           stray_beat;
  logic [3:0]           order_error;
  logic [3:0]           overflow_beat;
  logic [3:0]           excess_credit;
  logic [3:0]           credits_back;
  logic                 port_idle;

  mpp_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .test_enable (scan_en),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .req       (ahb_req),
    .req_write (ahb_write),
    .req_addr  (ahb_addr),
    .req_wdata (ahb_wdata),
    .ack       (ahb_ack),
    .ack_rdata (ahb_rdata)
  );

  mpp_regs #(
    .TAGS (TAGS)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .scan_mode        (scan_mode),
    .hresetn          (hresetn),
    .ahb_req          (ahb_req),
    .ahb_write        (ahb_write),
    .ahb_addr         (ahb_addr),
    .ahb_wdata        (ahb_wdata),
    .ahb_ack          (ahb_ack),
    .ahb_rdata        (ahb_rdata),
    .cfg_linear       (cfg_linear),
    .cfg_group_log2   (cfg_group_log2),
    .cfg_credit_limit (cfg_credit_limit),
    .port_open        (port_open),
    .lanes_quiet      (lanes_quiet),
    .credit_load      (credit_load),
    .lane_beat        (lane_beat),
    .req_accepted     (req_accepted),
    .rsp_done         (rsp_done),
    .stray_beat       (stray_beat),
    .order_error      (order_error),
    .overflow_beat    (overflow_beat),
    .excess_credit    (excess_credit),
    .credits_back     (credits_back),
    .port_idle        (port_idle)
  );

  // ==========================================================================
  // Request side
  // ==========================================================================

  logic                     tag_free_valid;
  logic [TAG_BITS-1:0]      tag_free;
  logic                     tag_alloc;
  logic [9:0]               alloc_src;
  logic [1:0]               alloc_len;

  logic [3:0]               queue_valid;
  logic [3:0][41:0]         queue_addr;
  logic [3:0][TAG_BITS-1:0] queue_tag;
  logic [3:0][1:0]          queue_granule;
  logic [3:0]               queue_pop;
  logic                     splitter_idle;

  mpp_splitter #(
    .TAGS (TAGS)
  ) u_splitter (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .xreq_valid     (xreq_valid),
    .xreq_ready     (xreq_ready),
    .xreq_addr      (xreq_addr),
    .xreq_len       (xreq_len),
    .xreq_src       (xreq_src),
    .port_open      (port_open),
    .cfg_linear     (cfg_linear),
    .cfg_group_log2 (cfg_group_log2),
    .tag_free_valid (tag_free_valid),
    .tag_free       (tag_free),
    .tag_alloc      (tag_alloc),
    .alloc_src      (alloc_src),
    .alloc_len      (alloc_len),
    .queue_valid    (queue_valid),
    .queue_addr     (queue_addr),
    .queue_tag      (queue_tag),
    .queue_granule  (queue_granule),
    .queue_pop      (queue_pop),
    .splitter_idle  (splitter_idle),
    .req_accepted   (req_accepted)
  );

  logic [3:0]               arrive_valid;
  logic [3:0][TAG_BITS-1:0] arrive_tag;
  logic [3:0][1:0]          arrive_granule;
  logic [3:0]               complete_valid;
  logic [3:0][TAG_BITS-1:0] complete_tag;
  logic [TAG_BITS-1:0]      info_tag;
  logic [9:0]               info_src;
  logic [1:0]               info_len;
  logic                     retire_valid;
  logic [TAG_BITS-1:0]      retire_tag;
  logic                     tags_idle;

  mpp_tag_table #(
    .TAGS (TAGS)
  ) u_tag_table (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .tag_free_valid (tag_free_valid),
    .tag_free       (tag_free),
    .tag_alloc      (tag_alloc),
    .alloc_src      (alloc_src),
    .alloc_len      (alloc_len),
    .arrive_valid   (arrive_valid),
    .arrive_tag     (arrive_tag),
    .arrive_granule (arrive_granule),
    .complete_valid (complete_valid),
    .complete_tag   (complete_tag),
    .info_tag       (info_tag),
    .info_src       (info_src),
    .info_len       (info_len),
    .retire_valid   (retire_valid),
    .retire_tag     (retire_tag),
    .tags_idle      (tags_idle)
  );

  assign port_idle = tags_idle & splitter_idle;

  // ==========================================================================
  // Channels: scoreboard, request lane, response lane
  // ==========================================================================

  logic [3:0]               sb_free_valid;
  logic [3:0][4:0]          sb_free_id;
  logic [3:0]               sb_alloc;
  logic [3:0][4:0]          sb_alloc_id;
  logic [3:0][TAG_BITS-1:0] sb_alloc_tag;
  logic [3:0][1:0]          sb_alloc_granule;
  logic [3:0][4:0]          sb_lookup_id;
  logic [3:0]               sb_lookup_busy;
  logic [3:0][TAG_BITS-1:0] sb_lookup_tag;
  logic [3:0][1:0]          sb_lookup_granule;
  logic [3:0]               sb_release_valid;
  logic [3:0][4:0]          sb_release_id;

  logic [3:0][6:0]          wptr_gray;
  logic [3:0][6:0]          rptr_gray;
  logic [3:0][3:0]          overflow_gray;
  logic [3:0][5:0]          side_index;
  logic [3:0][7:0]          side_word;
  logic [3:0]               buf_ren;
  logic [3:0][5:0]          buf_raddr;
  logic [3:0][63:0]         buf_rdata;

  logic [3:0]               wr_valid;
  logic [3:0][1:0]          wr_bank;
  logic [3:0][7:0]          wr_addr;
  logic [3:0][255:0]        wr_data;
  logic [3:0][1:0]          wr_slack;
  logic [3:0]               wr_grant;

  for (genvar n = 0; n < 4; n++) begin : g_channel

    mpp_scoreboard #(
      .TAGS (TAGS)
    ) u_scoreboard (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .test_enable    (scan_en),
      .free_valid     (sb_free_valid[n]),
      .free_id        (sb_free_id[n]),
      .alloc          (sb_alloc[n]),
      .alloc_id       (sb_alloc_id[n]),
      .alloc_tag      (sb_alloc_tag[n]),
      .alloc_granule  (sb_alloc_granule[n]),
      .lookup_id      (sb_lookup_id[n]),
      .lookup_busy    (sb_lookup_busy[n]),
      .lookup_tag     (sb_lookup_tag[n]),
      .lookup_granule (sb_lookup_granule[n]),
      .release_valid  (sb_release_valid[n]),
      .release_id     (sb_release_id[n])
    );

    mpp_chreq #(
      .TAGS (TAGS)
    ) u_chreq (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .test_enable      (scan_en),
      .queue_valid      (queue_valid[n]),
      .queue_addr       (queue_addr[n]),
      .queue_tag        (queue_tag[n]),
      .queue_granule    (queue_granule[n]),
      .queue_pop        (queue_pop[n]),
      .sb_free_valid    (sb_free_valid[n]),
      .sb_free_id       (sb_free_id[n]),
      .sb_alloc         (sb_alloc[n]),
      .sb_alloc_id      (sb_alloc_id[n]),
      .sb_alloc_tag     (sb_alloc_tag[n]),
      .sb_alloc_granule (sb_alloc_granule[n]),
      .lanes_quiet      (lanes_quiet),
      .credit_load      (credit_load),
      .credit_limit     (cfg_credit_limit[n]),
      .creq_valid       (creq_valid[n]),
      .creq_addr        (creq_addr[n]),
      .creq_id          (creq_id[n]),
      .creq_credit      (creq_credit[n]),
      .excess_credit    (excess_credit[n]),
      .credits_back     (credits_back[n])
    );

    mpp_lane_rx u_lane_rx (
      .rx_clk        (rx_clk[n]),
      .core_rst_n    (core_rst_n),
      .scan_mode     (scan_mode),
      .test_enable   (scan_en),
      .rx_data       (rx_data[n]),
      .rx_side       (rx_side[n]),
      .wptr_gray     (wptr_gray[n]),
      .rptr_gray     (rptr_gray[n]),
      .overflow_gray (overflow_gray[n]),
      .side_index    (side_index[n]),
      .side_word     (side_word[n]),
      .core_clk      (core_clk),
      .buf_ren       (buf_ren[n]),
      .buf_raddr     (buf_raddr[n]),
      .buf_rdata     (buf_rdata[n])
    );

    mpp_lane_drain #(
      .TAGS (TAGS)
    ) u_lane_drain (
      .clk               (core_clk),
      .rst_n             (core_rst_sync_n),
      .test_enable       (scan_en),
      .wptr_gray         (wptr_gray[n]),
      .rptr_gray         (rptr_gray[n]),
      .overflow_gray     (overflow_gray[n]),
      .side_index        (side_index[n]),
      .side_word         (side_word[n]),
      .buf_ren           (buf_ren[n]),
      .buf_raddr         (buf_raddr[n]),
      .buf_rdata         (buf_rdata[n]),
      .lanes_quiet       (lanes_quiet),
      .sb_lookup_id      (sb_lookup_id[n]),
      .sb_lookup_busy    (sb_lookup_busy[n]),
      .sb_lookup_tag     (sb_lookup_tag[n]),
      .sb_lookup_granule (sb_lookup_granule[n]),
      .sb_release_valid  (sb_release_valid[n]),
      .sb_release_id     (sb_release_id[n]),
      .wr_valid          (wr_valid[n]),
      .wr_bank           (wr_bank[n]),
      .wr_addr           (wr_addr[n]),
      .wr_data           (wr_data[n]),
      .wr_slack          (wr_slack[n]),
      .wr_grant          (wr_grant[n]),
      .arrive_valid      (arrive_valid[n]),
      .arrive_tag        (arrive_tag[n]),
      .arrive_granule    (arrive_granule[n]),
      .beat_seen         (lane_beat[n]),
      .stray_beat        (stray_beat[n]),
      .order_error       (order_error[n]),
      .overflow_beat     (overflow_beat[n])
    );

  end

  // ==========================================================================
  // Reassembly store and response
  // ==========================================================================

  logic                 rd_valid;
  logic [1:0]           rd_bank;
  logic [7:0]           rd_addr;
  logic                 rd_grant;
  logic                 rd_data_valid;
  logic [255:0]         rd_data;

  logic [3:0]           bank_ce;
  logic [3:0]           bank_we;
  logic [3:0][7:0]      bank_addr;
  logic [3:0][255:0]    bank_wdata;
  logic [3:0][255:0]    bank_rdata;

  mpp_bank_ctrl u_bank_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_slack      (wr_slack),
    .wr_grant      (wr_grant),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_grant      (rd_grant),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank

    mpp_reasm_bank u_bank (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .test_enable (scan_en),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       (bank_wdata[b]),
      .rdata       (bank_rdata[b])
    );

  end

  mpp_response #(
    .TAGS (TAGS)
  ) u_response (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .complete_valid (complete_valid),
    .complete_tag   (complete_tag),
    .info_tag       (info_tag),
    .info_src       (info_src),
    .info_len       (info_len),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_grant       (rd_grant),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .retire_valid   (retire_valid),
    .retire_tag     (retire_tag),
    .xrsp_valid     (xrsp_valid),
    .xrsp_ready     (xrsp_ready),
    .xrsp_data      (xrsp_data),
    .xrsp_src       (xrsp_src),
    .xrsp_last      (xrsp_last),
    .rsp_done       (rsp_done)
  );

endmodule
