// Ownership check hub: requester ports, crossbars, register file, four check banks and fetch-and-commit.
module ocu_hub
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [HUB_CHAINS-1:0] scan_in,
  output logic [HUB_CHAINS-1:0] scan_out,

  // REQUESTER PORTS
  input  logic                  l2s0_req_valid,
  output logic                  l2s0_req_ready,
  input  logic [REQ_W-1:0]      l2s0_req_data,
  output logic                  l2s0_rsp_valid,
  input  logic                  l2s0_rsp_ready,
  output logic [RSP_W-1:0]      l2s0_rsp_data,
  input  logic                  l2s1_req_valid,
  output logic                  l2s1_req_ready,
  input  logic [REQ_W-1:0]      l2s1_req_data,
  output logic                  l2s1_rsp_valid,
  input  logic                  l2s1_rsp_ready,
  output logic [RSP_W-1:0]      l2s1_rsp_data,
  input  logic                  l2s2_req_valid,
  output logic                  l2s2_req_ready,
  input  logic [REQ_W-1:0]      l2s2_req_data,
  output logic                  l2s2_rsp_valid,
  input  logic                  l2s2_rsp_ready,
  output logic [RSP_W-1:0]      l2s2_rsp_data,
  input  logic                  l2s3_req_valid,
  output logic                  l2s3_req_ready,
  input  logic [REQ_W-1:0]      l2s3_req_data,
  output logic                  l2s3_rsp_valid,
  input  logic                  l2s3_rsp_ready,
  output logic [RSP_W-1:0]      l2s3_rsp_data,

  // TABLE PORT
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [5:0]            axi_awid,
  output logic [51:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_awlock,
  output logic [3:0]            axi_awcache,
  output logic [2:0]            axi_awprot,
  output logic [3:0]            axi_awqos,
  output logic [3:0]            axi_awregion,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [255:0]          axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [5:0]            axi_bid,
  input  logic [1:0]            axi_bresp,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [5:0]            axi_arid,
  output logic [51:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arlock,
  output logic [3:0]            axi_arcache,
  output logic [2:0]            axi_arprot,
  output logic [3:0]            axi_arqos,
  output logic [3:0]            axi_arregion,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [5:0]            axi_rid,
  input  logic [255:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  // SECURITY PORT
  input  logic                  sec_cmd_valid,
  output logic                  sec_cmd_ready,
  input  logic [CMD_W-1:0]      sec_cmd_data,
  output logic                  sec_ack_valid,
  input  logic                  sec_ack_ready,
  output logic [ACK_W-1:0]      sec_ack_data,

  // REGISTER PORT
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr
);

  // RESETS
  logic                        rst_sync_n;
  logic                        rst_gate_n;
  logic                        prst_sync_n;
  logic [3:0]                  bank_rst_n;
  logic                        fetch_rst_n;

  // CONFIGURATION AND IDLE
  logic                        enable;
  logic                        ports_open;
  logic [PA_W-7:0]             table_base;
  logic [GN_W-1:0]             table_limit;
  logic [3:0]                  bank_idle;
  logic                        fetch_idle;
  logic                        top_empty;
  logic [3:0]                  cnt_hit;
  logic [3:0]                  cnt_miss;
  logic [3:0]                  cnt_parity;
  logic                        cnt_read_err;
  logic                        cnt_write_err;

  // REGISTER HANDSHAKE
  logic                        register_request;
  logic [9:0]                  register_address;
  logic                        register_write;
  logic [31:0]                 register_write_data;
  logic                        register_acknowledge;
  logic [31:0]                 register_read_data;
  logic                        register_error;
  logic                        hub_alive;

  // REQUEST SIDE
  logic [3:0]                  req_valid;
  logic [3:0]                  req_ready;
  logic [3:0][REQ_W-1:0]       req_data;
  logic [3:0][3:0]             req_head_target;
  logic [3:0][REQ_W-1:0]       req_head_data;
  logic [3:0]                  req_pop;
  logic [3:0]                  req_empty;
  logic                        xbar_empty;
  logic [3:0]                  chk_valid;
  logic [3:0][CHK_W-1:0]       chk_data;
  logic [3:0]                  chk_credit;

  // RESPONSE SIDE
  logic [3:0]                  bank_rsp_valid;
  logic [3:0][1:0]             bank_rsp_port;
  logic [3:0][RSP_USED_W-1:0]  bank_rsp_data;
  logic [3:0][RSP_W-RSP_USED_W-1:0] bank_rsp_reserved_unused;  // driven low by the banks
  logic [3:0][3:0]             bank_rsp_ack;       // [bank][port]
  logic [3:0]                  buffer_head_valid;
  logic [3:0][1:0]             buffer_head_port;
  logic [3:0][RSP_USED_W-1:0]  buffer_head_data;
  logic [3:0]                  buffer_pop;
  logic [3:0]                  buffer_empty;
  logic [3:0]                  port_space;
  logic [3:0]                  port_in_valid;
  logic [3:0][1:0]             port_in_bank;
  logic [3:0][RSP_USED_W-1:0]  port_in_data;
  logic [3:0]                  rsp_valid;
  logic [3:0]                  rsp_ready;
  logic [3:0][RSP_W-1:0]       rsp_data;
  logic [3:0][3:0]             port_ack;           // [port][bank]
  logic [3:0]                  port_empty;

  // BETWEEN BANKS AND FETCH-AND-COMMIT
  logic [3:0]                  miss_valid;
  logic [4*PEND_IDX_W-1:0]     miss_pend;
  logic [4*GN_W-1:0]           miss_gn;
  logic [3:0]                  miss_credit;
  logic [3:0]                  fill_valid;
  logic [4*PEND_IDX_W-1:0]     fill_pend;
  logic [4*ENTRY_W-1:0]        fill_entry;
  logic [3:0]                  fill_error;
  logic [3:0]                  fill_done;
  logic [3:0]                  chg_valid;
  logic [7:0]                  chg_op;
  logic [4*GN_W-1:0]           chg_gn;
  logic [4*ENTRY_W-1:0]        chg_entry;
  logic [3:0]                  chg_ack;

  // FETCH-AND-COMMIT OUTPUTS GATED BY THE RESET
  logic                        fetch_axi_awvalid;
  logic                        fetch_axi_wvalid;
  logic                        fetch_axi_bready;
  logic                        fetch_axi_arvalid;
  logic                        fetch_axi_rready;
  logic                        fetch_sec_cmd_ready;
  logic                        fetch_sec_ack_valid;

  // The top's own chains are joined at scan insertion.
  logic [TOP_CHAINS-1:0]       top_scan_in_unused;

  // RESETS
  ocu_hub_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n),
    .rst_gate_n  (rst_gate_n),
    .prst_sync_n (prst_sync_n),
    .bank_rst_n  (bank_rst_n),
    .fetch_rst_n (fetch_rst_n)
  );

  // REGISTER PORT
  ocu_hub_apb_slave u_apb_slave (
    .pclk              (pclk),
    .prst_n            (prst_sync_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (register_request),
    .address           (register_address),
    .write             (register_write),
    .write_data        (register_write_data),
    .acknowledge_async (register_acknowledge),
    .read_data_async   (register_read_data),
    .error_async       (register_error),
    .alive_async       (hub_alive)
  );

  ocu_hub_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .request_async    (register_request),
    .address_async    (register_address),
    .write_async      (register_write),
    .write_data_async (register_write_data),
    .acknowledge      (register_acknowledge),
    .read_data        (register_read_data),
    .error            (register_error),
    .alive            (hub_alive),
    .enable           (enable),
    .ports_open       (ports_open),
    .table_base       (table_base),
    .table_limit      (table_limit),
    .bank_idle        (bank_idle),
    .fetch_idle       (fetch_idle),
    .top_empty        (top_empty),
    .cnt_hit          (cnt_hit),
    .cnt_miss         (cnt_miss),
    .cnt_parity       (cnt_parity),
    .cnt_read_err     (cnt_read_err),
    .cnt_write_err    (cnt_write_err)
  );

  assign top_empty = (&req_empty) & xbar_empty & (&buffer_empty) & (&port_empty);

  // REQUESTER PINS
  assign req_valid = {l2s3_req_valid, l2s2_req_valid, l2s1_req_valid, l2s0_req_valid};
  assign req_data[0] = l2s0_req_data;
  assign req_data[1] = l2s1_req_data;
  assign req_data[2] = l2s2_req_data;
  assign req_data[3] = l2s3_req_data;
  assign rsp_ready = {l2s3_rsp_ready, l2s2_rsp_ready, l2s1_rsp_ready, l2s0_rsp_ready};

  assign l2s0_req_ready = req_ready[0] & rst_gate_n;
  assign l2s1_req_ready = req_ready[1] & rst_gate_n;
  assign l2s2_req_ready = req_ready[2] & rst_gate_n;
  assign l2s3_req_ready = req_ready[3] & rst_gate_n;
  assign l2s0_rsp_valid = rsp_valid[0];
  assign l2s1_rsp_valid = rsp_valid[1];
  assign l2s2_rsp_valid = rsp_valid[2];
  assign l2s3_rsp_valid = rsp_valid[3];
  assign l2s0_rsp_data = rsp_data[0];
  assign l2s1_rsp_data = rsp_data[1];
  assign l2s2_rsp_data = rsp_data[2];
  assign l2s3_rsp_data = rsp_data[3];

  // REQUEST PATH
  for (genvar p = 0; p < 4; p++) begin : g_req

    ocu_hub_req_port u_port (
      .clk         (clk),
      .rst_n       (rst_sync_n),
      .open        (ports_open),
      .req_valid   (req_valid[p]),
      .req_ready   (req_ready[p]),
      .req_data    (req_data[p]),
      .head_target (req_head_target[p]),
      .head_data   (req_head_data[p]),
      .pop         (req_pop[p]),
      .empty       (req_empty[p])
    );

  end

  ocu_hub_req_xbar u_req_xbar (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .head_target (req_head_target),
    .head_data   (req_head_data),
    .pop         (req_pop),
    .chk_valid   (chk_valid),
    .chk_data    (chk_data),
    .chk_credit  (chk_credit),
    .empty       (xbar_empty)
  );

  // RESPONSE PATH
  for (genvar b = 0; b < 4; b++) begin : g_rsp

    ocu_hub_rsp_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .rsp_valid  (bank_rsp_valid[b]),
      .rsp_port   (bank_rsp_port[b]),
      .rsp_data   (bank_rsp_data[b]),
      .head_valid (buffer_head_valid[b]),
      .head_port  (buffer_head_port[b]),
      .head_data  (buffer_head_data[b]),
      .pop        (buffer_pop[b]),
      .empty      (buffer_empty[b])
    );

  end

  ocu_hub_rsp_xbar u_rsp_xbar (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .head_valid (buffer_head_valid),
    .head_port  (buffer_head_port),
    .head_data  (buffer_head_data),
    .pop        (buffer_pop),
    .space      (port_space),
    .out_valid  (port_in_valid),
    .out_bank   (port_in_bank),
    .out_data   (port_in_data)
  );

  for (genvar p = 0; p < 4; p++) begin : g_out

    ocu_hub_rsp_port u_port (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .in_valid  (port_in_valid[p]),
      .in_bank   (port_in_bank[p]),
      .in_data   (port_in_data[p]),
      .space     (port_space[p]),
      .rsp_valid (rsp_valid[p]),
      .rsp_ready (rsp_ready[p]),
      .rsp_data  (rsp_data[p]),
      .rsp_ack   (port_ack[p]),
      .empty     (port_empty[p])
    );

    for (genvar b = 0; b < 4; b++) begin : g_ack
      assign bank_rsp_ack[b][p] = port_ack[p][b];
    end

  end

  // CHECK BANKS
  ocu_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:0]),
    .scan_out    (scan_out[5:0]),
    .enable      (enable),
    .table_limit (table_limit),
    .chk_valid   (chk_valid[0]),
    .chk_data    (chk_data[0]),
    .chk_credit  (chk_credit[0]),
    .rsp_valid   (bank_rsp_valid[0]),
    .rsp_port    (bank_rsp_port[0]),
    .rsp_data    ({bank_rsp_reserved_unused[0], bank_rsp_data[0]}),
    .rsp_ack     (bank_rsp_ack[0]),
    .miss_valid  (miss_valid[0]),
    .miss_pend   (miss_pend[5:0]),
    .miss_gn     (miss_gn[39:0]),
    .miss_credit (miss_credit[0]),
    .fill_valid  (fill_valid[0]),
    .fill_pend   (fill_pend[5:0]),
    .fill_entry  (fill_entry[15:0]),
    .fill_error  (fill_error[0]),
    .fill_done   (fill_done[0]),
    .chg_valid   (chg_valid[0]),
    .chg_op      (chg_op[1:0]),
    .chg_gn      (chg_gn[39:0]),
    .chg_entry   (chg_entry[15:0]),
    .chg_ack     (chg_ack[0]),
    .idle        (bank_idle[0]),
    .cnt_hit     (cnt_hit[0]),
    .cnt_miss    (cnt_miss[0]),
    .cnt_parity  (cnt_parity[0])
  );

  ocu_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:6]),
    .scan_out    (scan_out[11:6]),
    .enable      (enable),
    .table_limit (table_limit),
    .chk_valid   (chk_valid[1]),
    .chk_data    (chk_data[1]),
    .chk_credit  (chk_credit[1]),
    .rsp_valid   (bank_rsp_valid[1]),
    .rsp_port    (bank_rsp_port[1]),
    .rsp_data    ({bank_rsp_reserved_unused[1], bank_rsp_data[1]}),
    .rsp_ack     (bank_rsp_ack[1]),
    .miss_valid  (miss_valid[1]),
    .miss_pend   (miss_pend[11:6]),
    .miss_gn     (miss_gn[79:40]),
    .miss_credit (miss_credit[1]),
    .fill_valid  (fill_valid[1]),
    .fill_pend   (fill_pend[11:6]),
    .fill_entry  (fill_entry[31:16]),
    .fill_error  (fill_error[1]),
    .fill_done   (fill_done[1]),
    .chg_valid   (chg_valid[1]),
    .chg_op      (chg_op[3:2]),
    .chg_gn      (chg_gn[79:40]),
    .chg_entry   (chg_entry[31:16]),
    .chg_ack     (chg_ack[1]),
    .idle        (bank_idle[1]),
    .cnt_hit     (cnt_hit[1]),
    .cnt_miss    (cnt_miss[1]),
    .cnt_parity  (cnt_parity[1])
  );

  ocu_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[17:12]),
    .scan_out    (scan_out[17:12]),
    .enable      (enable),
    .table_limit (table_limit),
    .chk_valid   (chk_valid[2]),
    .chk_data    (chk_data[2]),
    .chk_credit  (chk_credit[2]),
    .rsp_valid   (bank_rsp_valid[2]),
    .rsp_port    (bank_rsp_port[2]),
    .rsp_data    ({bank_rsp_reserved_unused[2], bank_rsp_data[2]}),
    .rsp_ack     (bank_rsp_ack[2]),
    .miss_valid  (miss_valid[2]),
    .miss_pend   (miss_pend[17:12]),
    .miss_gn     (miss_gn[119:80]),
    .miss_credit (miss_credit[2]),
    .fill_valid  (fill_valid[2]),
    .fill_pend   (fill_pend[17:12]),
    .fill_entry  (fill_entry[47:32]),
    .fill_error  (fill_error[2]),
    .fill_done   (fill_done[2]),
    .chg_valid   (chg_valid[2]),
    .chg_op      (chg_op[5:4]),
    .chg_gn      (chg_gn[119:80]),
    .chg_entry   (chg_entry[47:32]),
    .chg_ack     (chg_ack[2]),
    .idle        (bank_idle[2]),
    .cnt_hit     (cnt_hit[2]),
    .cnt_miss    (cnt_miss[2]),
    .cnt_parity  (cnt_parity[2])
  );

  ocu_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:18]),
    .scan_out    (scan_out[23:18]),
    .enable      (enable),
    .table_limit (table_limit),
    .chk_valid   (chk_valid[3]),
    .chk_data    (chk_data[3]),
    .chk_credit  (chk_credit[3]),
    .rsp_valid   (bank_rsp_valid[3]),
    .rsp_port    (bank_rsp_port[3]),
    .rsp_data    ({bank_rsp_reserved_unused[3], bank_rsp_data[3]}),
    .rsp_ack     (bank_rsp_ack[3]),
    .miss_valid  (miss_valid[3]),
    .miss_pend   (miss_pend[23:18]),
    .miss_gn     (miss_gn[159:120]),
    .miss_credit (miss_credit[3]),
    .fill_valid  (fill_valid[3]),
    .fill_pend   (fill_pend[23:18]),
    .fill_entry  (fill_entry[63:48]),
    .fill_error  (fill_error[3]),
    .fill_done   (fill_done[3]),
    .chg_valid   (chg_valid[3]),
    .chg_op      (chg_op[7:6]),
    .chg_gn      (chg_gn[159:120]),
    .chg_entry   (chg_entry[63:48]),
    .chg_ack     (chg_ack[3]),
    .idle        (bank_idle[3]),
    .cnt_hit     (cnt_hit[3]),
    .cnt_miss    (cnt_miss[3]),
    .cnt_parity  (cnt_parity[3])
  );

  // FETCH-AND-COMMIT
  ocu_fetch u_fetch (
    .clk           (clk),
    .rst_n         (fetch_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .enable        (enable),
    .table_base    (table_base),
    .table_limit   (table_limit),
    .miss_valid    (miss_valid),
    .miss_pend     (miss_pend),
    .miss_gn       (miss_gn),
    .miss_credit   (miss_credit),
    .fill_valid    (fill_valid),
    .fill_pend     (fill_pend),
    .fill_entry    (fill_entry),
    .fill_error    (fill_error),
    .fill_done     (fill_done),
    .chg_valid     (chg_valid),
    .chg_op        (chg_op),
    .chg_gn        (chg_gn),
    .chg_entry     (chg_entry),
    .chg_ack       (chg_ack),
    .axi_awvalid   (fetch_axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awlock    (axi_awlock),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awqos     (axi_awqos),
    .axi_awregion  (axi_awregion),
    .axi_wvalid    (fetch_axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (fetch_axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (fetch_axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arlock    (axi_arlock),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_arqos     (axi_arqos),
    .axi_arregion  (axi_arregion),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (fetch_axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .sec_cmd_valid (sec_cmd_valid),
    .sec_cmd_ready (fetch_sec_cmd_ready),
    .sec_cmd_data  (sec_cmd_data),
    .sec_ack_valid (fetch_sec_ack_valid),
    .sec_ack_ready (sec_ack_ready),
    .sec_ack_data  (sec_ack_data),
    .idle          (fetch_idle),
    .cnt_read_err  (cnt_read_err),
    .cnt_write_err (cnt_write_err)
  );

  // RESET GATING AT THE OUTPUTS
  assign axi_awvalid = fetch_axi_awvalid & rst_gate_n;
  assign axi_wvalid = fetch_axi_wvalid & rst_gate_n;
  assign axi_bready = fetch_axi_bready & rst_gate_n;
  assign axi_arvalid = fetch_axi_arvalid & rst_gate_n;
  assign axi_rready = fetch_axi_rready & rst_gate_n;
  assign sec_cmd_ready = fetch_sec_cmd_ready & rst_gate_n;
  assign sec_ack_valid = fetch_sec_ack_valid & rst_gate_n;

  // TOP SCAN CHAINS
  assign top_scan_in_unused = scan_in[HUB_CHAINS-1:4*BANK_CHAINS+FETCH_CHAINS];
  assign scan_out[HUB_CHAINS-1:4*BANK_CHAINS+FETCH_CHAINS] = '0;

endmodule
