module ocu_hub_tb;
  import ocu_pkg::*;
  import ocu_tb_pkg::*;

  localparam int WATCHDOG_CYCLES = 400000;
  localparam int HIT_LIMIT = 9;
  localparam int PEND_DEPTH = 33;

  // RUNS
  localparam int RUN_RANDOM = 1;
  localparam int RUN_WORKLOAD = 2;
  localparam int RUN_DRAIN = 3;
  localparam int RUN_RACES = 4;
  localparam int RUN_CAPACITY = 5;
  localparam int RUN_CHANGES = 6;
  localparam int RUN_ERRORS = 7;
  localparam int RUN_RESET_HUB = 8;
  localparam int RUN_RESET_APB = 9;
  localparam int RUN_CONFIG = 10;
  localparam int RUN_VECTORS = 11;
  localparam int RUN_RESET_MIN = 12;
  localparam int RUN_RESET_APB_MIN = 13;
  localparam int RUN_WAITERS = 14;

  int selected = 0;

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real period_ns;
  real clk_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 0;
    #(0.2);
    forever begin
      clk = 1;
      #(clk_high_ns);
      clk = 0;
      #(period_ns - clk_high_ns);
    end
  end

  // The APB clock runs at 10 ns with its own phase, so its edges sweep across clk.
  // A run may stretch one low phase between accesses to move that phase at once.
  real pclk_stretch_ns = 0.0;
  real clk_edge_ns = 0.0;

  initial begin
    pclk = 0;
    #(0.73);
    forever begin
      pclk = 1;
      #(5.0);
      pclk = 0;
      #(5.0 + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
    end
  end

  always @(posedge clk) begin
    clk_edge_ns = $realtime;
  end

  // DUT PORTS
  logic test_mode;
  logic [HUB_CHAINS-1:0] scan_in;
  logic [HUB_CHAINS-1:0] scan_out;
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [79:0] req_data [4];
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  logic [39:0] rsp_data [4];

  logic axi_awvalid;
  logic axi_awready;
  logic [5:0] axi_awid;
  logic [51:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awlock;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic [3:0] axi_awqos;
  logic [3:0] axi_awregion;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [5:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [5:0] axi_arid;
  logic [51:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arlock;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic [3:0] axi_arqos;
  logic [3:0] axi_arregion;
  logic axi_rvalid;
  logic axi_rready;
  logic [5:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic sec_cmd_valid;
  logic sec_cmd_ready;
  logic [95:0] sec_cmd_data;
  logic sec_ack_valid;
  logic sec_ack_ready;
  logic [15:0] sec_ack_data;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  assign scan_in = '0;

  ocu_hub dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .l2s0_req_valid(req_valid[0]),
    .l2s0_req_ready(req_ready[0]),
    .l2s0_req_data(req_data[0]),
    .l2s0_rsp_valid(rsp_valid[0]),
    .l2s0_rsp_ready(rsp_ready[0]),
    .l2s0_rsp_data(rsp_data[0]),
    .l2s1_req_valid(req_valid[1]),
    .l2s1_req_ready(req_ready[1]),
    .l2s1_req_data(req_data[1]),
    .l2s1_rsp_valid(rsp_valid[1]),
    .l2s1_rsp_ready(rsp_ready[1]),
    .l2s1_rsp_data(rsp_data[1]),
    .l2s2_req_valid(req_valid[2]),
    .l2s2_req_ready(req_ready[2]),
    .l2s2_req_data(req_data[2]),
    .l2s2_rsp_valid(rsp_valid[2]),
    .l2s2_rsp_ready(rsp_ready[2]),
    .l2s2_rsp_data(rsp_data[2]),
    .l2s3_req_valid(req_valid[3]),
    .l2s3_req_ready(req_ready[3]),
    .l2s3_req_data(req_data[3]),
    .l2s3_rsp_valid(rsp_valid[3]),
    .l2s3_rsp_ready(rsp_ready[3]),
    .l2s3_rsp_data(rsp_data[3]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_awregion(axi_awregion),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_arregion(axi_arregion),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .sec_cmd_valid(sec_cmd_valid),
    .sec_cmd_ready(sec_cmd_ready),
    .sec_cmd_data(sec_cmd_data),
    .sec_ack_valid(sec_ack_valid),
    .sec_ack_ready(sec_ack_ready),
    .sec_ack_data(sec_ack_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // AGENTS
  ocu_tb_requester #(.PORT(0)) u_req0 (
    .clk(clk), .req_valid(req_valid[0]), .req_ready(req_ready[0]), .req_data(req_data[0]),
    .rsp_valid(rsp_valid[0]), .rsp_ready(rsp_ready[0]), .rsp_data(rsp_data[0]));
  ocu_tb_requester #(.PORT(1)) u_req1 (
    .clk(clk), .req_valid(req_valid[1]), .req_ready(req_ready[1]), .req_data(req_data[1]),
    .rsp_valid(rsp_valid[1]), .rsp_ready(rsp_ready[1]), .rsp_data(rsp_data[1]));
  ocu_tb_requester #(.PORT(2)) u_req2 (
    .clk(clk), .req_valid(req_valid[2]), .req_ready(req_ready[2]), .req_data(req_data[2]),
    .rsp_valid(rsp_valid[2]), .rsp_ready(rsp_ready[2]), .rsp_data(rsp_data[2]));
  ocu_tb_requester #(.PORT(3)) u_req3 (
    .clk(clk), .req_valid(req_valid[3]), .req_ready(req_ready[3]), .req_data(req_data[3]),
    .rsp_valid(rsp_valid[3]), .rsp_ready(rsp_ready[3]), .rsp_data(rsp_data[3]));

  ocu_tb_memory u_memory (
    .clk(clk), .rst_n(rst_n),
    .arvalid(axi_arvalid), .arready(axi_arready), .arid(axi_arid), .araddr(axi_araddr), .arlen(axi_arlen),
    .arsize(axi_arsize), .arburst(axi_arburst), .arlock(axi_arlock), .arcache(axi_arcache), .arprot(axi_arprot),
    .arqos(axi_arqos), .arregion(axi_arregion),
    .rvalid(axi_rvalid), .rready(axi_rready), .rid(axi_rid), .rdata(axi_rdata), .rresp(axi_rresp), .rlast(axi_rlast),
    .awvalid(axi_awvalid), .awready(axi_awready), .awid(axi_awid), .awaddr(axi_awaddr), .awlen(axi_awlen),
    .awsize(axi_awsize), .awburst(axi_awburst), .awlock(axi_awlock), .awcache(axi_awcache), .awprot(axi_awprot),
    .awqos(axi_awqos), .awregion(axi_awregion),
    .wvalid(axi_wvalid), .wready(axi_wready), .wdata(axi_wdata), .wstrb(axi_wstrb), .wlast(axi_wlast),
    .bvalid(axi_bvalid), .bready(axi_bready), .bid(axi_bid), .bresp(axi_bresp));

  ocu_tb_security u_security (
    .clk(clk), .rst_n(rst_n),
    .cmd_valid(sec_cmd_valid), .cmd_ready(sec_cmd_ready), .cmd_out(sec_cmd_data),
    .ack_valid(sec_ack_valid), .ack_ready(sec_ack_ready), .ack_data(sec_ack_data));

  ocu_tb_apb u_apb (
    .pclk(pclk), .presetn(presetn),
    .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite), .paddr(apb_paddr), .pwdata(apb_pwdata),
    .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr));

  // PORT RULES AND CYCLE COUNT
  int rst_released_at;
  int rst_asserted_at;
  int ctrl_writes;
  int disabled_at;

  // Port rules in reset are judged from the second reset on, because a random start of a
  // netlist may leave the early gate open until the first reset edge has acted.
  always @(posedge clk) begin
    if (rst_n || rst_released_at == 0) begin
      rst_asserted_at = NEVER;
    end else if (rst_asserted_at == NEVER) begin
      rst_asserted_at = cycle;
    end
    if (!rst_n && cycle - rst_asserted_at >= 3 && rsp_valid != 0) begin
      fail($sformatf("rsp_valid %b three edges into the hub reset", rsp_valid));
    end
    if (!rst_n && cycle - rst_asserted_at >= 5 && sec_ack_valid) begin
      fail("sec_ack_valid five edges into the hub reset");
    end
    if (!rst_n && rst_released_at > 0) begin
      if (req_ready != 0 || sec_cmd_ready) begin
        fail($sformatf("ready while rst_n is low (req_ready %b, sec_cmd_ready %b)", req_ready, sec_cmd_ready));
      end
      if (axi_arvalid || axi_awvalid || axi_wvalid) begin
        fail("AXI valid while rst_n is low");
      end
    end else if (rst_n && cycle - rst_released_at > 8 && (!axi_rready || !axi_bready)) begin
      fail("RREADY or BREADY low out of reset");
    end
    if (rst_n && !enabled && ctrl_writes == 0 && cycle - disabled_at > 4) begin
      if ((req_valid & req_ready) != 0) begin
        fail($sformatf("request accepted while the hub is disabled (ports %b)", req_valid & req_ready));
      end
      if (sec_cmd_valid && sec_cmd_ready) begin
        fail("security command accepted while the hub is disabled");
      end
    end
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    cycle <= cycle + 1;
  end

  // BASIC STEPS
  task automatic finish_run();
    $display("note: %0d checks answered, %0d commands acknowledged, %0d table reads (%0d with errors), %0d table writes (%0d with errors)",
             answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3], acks, reads_issued, errored_reads,
             writes_issued, errored_writes);
    $display("note: %0d responses carried an entry that a change was replacing", old_answers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Every APB access is made by one process. A task's body is built again at each place
  // that calls it, and a single copy of the access keeps the bench quick to compile.
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_requested = 0;
  int apb_served = 0;
  logic [31:0] apb_read_data;
  bit apb_error;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata, output bit error);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.data = data;
    if (write && addr[11:2] == REG_CTRL[11:2]) begin
      ctrl_writes++;
    end
    apb_requests.push_back(request);
    apb_requested++;
    ticket = apb_requested;
    while (apb_served < ticket) begin
      @(apb_served);
    end
    rdata = apb_read_data;
    error = apb_error;
  endtask

  initial begin
    apb_request_t request;
    logic [31:0] rdata;
    bit error;
    forever begin
      while (apb_requested == apb_served) begin
        @(apb_requested);
      end
      request = apb_requests.pop_front();
      u_apb.access(request.write, request.addr, request.data, rdata, error);
      if (request.write && !error) begin
        case ({request.addr[11:2], 2'b00})
          REG_CTRL: begin
            if (request.data[0] && !enabled) begin
              close_all(cycle);
            end
            if (!request.data[0] && enabled) begin
              disabled_at = cycle;
            end
            enabled = request.data[0];
          end
          REG_BASE_LO: table_base[31:6] = request.data[31:6];
          REG_BASE_HI: table_base[51:32] = request.data[19:0];
          REG_LIMIT_LO: table_limit[31:0] = request.data;
          REG_LIMIT_HI: table_limit[39:32] = request.data[7:0];
          default: begin
          end
        endcase
      end
      if (request.write && request.addr[11:2] == REG_CTRL[11:2]) begin
        ctrl_writes--;
      end
      apb_read_data = rdata;
      apb_error = error;
      apb_served++;
    end
  end

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    apb_access(1, addr, data, unused, error);
    if (error != expect_error) begin
      fail($sformatf("APB write %h to %h: pslverr %0d, expected %0d", data, addr, error, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_access(0, addr, 0, data, error);
    if (error) begin
      fail($sformatf("APB read of %h: pslverr", addr));
    end
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    apb_read(addr, data);
    if (data != expected) begin
      fail($sformatf("APB read of %h gave %h, expected %h", addr, data, expected));
    end
  endtask

  task automatic wait_alive();
    logic [31:0] data;
    bit error;
    for (int i = 0; i < 100; i++) begin
      apb_access(0, REG_ID, 0, data, error);
      if (!error) begin
        if (data != ID_VALUE) begin
          fail($sformatf("ID reads %h", data));
        end
        return;
      end
    end
    fail("APB accesses still end in pslverr 100 accesses after reset");
  endtask

  task automatic wait_walk();
    logic [31:0] status;
    bit error;
    for (int i = 0; i < 200; i++) begin
      apb_access(0, REG_STATUS, 0, status, error);
      if (!error && !status[2]) begin
        if (status[0] != enabled) begin
          fail($sformatf("STATUS reads %h with CTRL.enable %0d", status, enabled));
        end
        return;
      end
    end
    fail("clearing walk (STATUS bit 2) did not end");
  endtask

  // Enabling is refused until the hub has been idle for eight cycles, so it is retried.
  task automatic enable_hub();
    logic [31:0] unused;
    bit error;
    error = 1;
    for (int i = 0; i < 20 && error; i++) begin
      apb_access(1, REG_CTRL, 1, unused, error);
      if (error) begin
        cycles(40);
      end
    end
    if (error) begin
      fail("CTRL.enable refused 20 times");
    end
    wait_walk();
  endtask

  task automatic configure(logic [51:0] base, logic [39:0] limit);
    apb_write(REG_CTRL, 0);
    apb_write(REG_BASE_LO, base[31:0]);
    apb_write(REG_BASE_HI, {12'd0, base[51:32]});
    apb_write(REG_LIMIT_LO, limit[31:0]);
    apb_write(REG_LIMIT_HI, {24'd0, limit[39:32]});
    apb_expect(REG_BASE_LO, {base[31:6], 6'd0});
    apb_expect(REG_BASE_HI, {12'd0, base[51:32]});
    apb_expect(REG_LIMIT_LO, limit[31:0]);
    apb_expect(REG_LIMIT_HI, {24'd0, limit[39:32]});
  endtask

  task automatic bring_up(logic [51:0] base, logic [39:0] limit);
    wait_alive();
    wait_walk();
    apb_expect(REG_CTRL, 0);
    configure(base, limit);
    enable_hub();
  endtask

  function automatic void clear_shadow();
    table_base = '0;
    table_limit = '0;
    enabled = 0;
    errored_reads = 0;
    errored_writes = 0;
    parity_answers = 0;
    foreach (table_checks[b]) begin
      table_checks[b] = 0;
      all_checks[b] = 0;
    end
  endfunction

  // Both domains in reset together, released at points that do not line up with either clock.
  task automatic reset_both();
    #(0.29);
    rst_n = 0;
    presetn = 0;
    hub_in_reset = 1;
    cycles(4);
    sb_reset();
    clear_shadow();
    cycles(30);
    #(0.31);
    presetn = 1;
    cycles(3);
    #(0.17);
    rst_n = 1;
    hub_in_reset = 0;
    hub_reset_released = 1;
    rst_released_at = cycle;
  endtask

  function automatic bit busy();
    bit any;
    any = outstanding_count() > 0 || command_queue.size() > 0 || cmd_active;
    for (int p = 0; p < 4; p++) begin
      any |= port_queue[p].size() > 0;
    end
    return any;
  endfunction

  task automatic wait_quiet(string where, int limit = 20000);
    int start;
    start = cycle;
    while (busy() && cycle - start < limit) begin
      @(posedge clk);
    end
    if (busy()) begin
      fail($sformatf("%s: not quiet after %0d cycles (%0d checks outstanding, %0d commands queued, command in flight %0d)",
                     where, limit, outstanding_count(), command_queue.size(), cmd_active));
      report_outstanding(where);
    end
  endtask

  // REQUESTS AND COMMANDS
  task automatic send(int port, logic [79:0] req, output int tag);
    tag = free_tag(port);
    while (tag < 0) begin
      @(posedge clk);
      tag = free_tag(port);
    end
    tag_state[port][tag] = 1;
    req[TAG_LSB +: TAG_W] = 9'(tag);
    port_queue[port].push_back(req);
  endtask

  // A request that stays inside its granule.
  function automatic logic [79:0] request_in(logic [39:0] gn, logic [1:0] kind, logic [11:0] ctx);
    int sectors;
    int skew;
    int first;
    sectors = int'(urange(1, 8));
    skew = chance(25) ? int'(urange(1, 31)) : 0;
    first = int'(urange(0, 128 - sectors - (skew > 0 ? 1 : 0)));
    return make_request(gn, kind, ctx, 12'(32 * first + skew), 5'(sectors - 1));
  endfunction

  task automatic wait_tag(int port, int tag, int limit = 20000);
    int start;
    start = cycle;
    while (tag_state[port][tag] != 0 && cycle - start < limit) begin
      @(posedge clk);
    end
    if (tag_state[port][tag] != 0) begin
      fail($sformatf("port %0d tag %0d: no response within %0d cycles", port, tag, limit));
    end
  endtask

  task automatic probe(int port, logic [79:0] req, output logic [39:0] rsp);
    int tag;
    send(port, req, tag);
    wait_tag(port, tag);
    rsp = last_response[key_of(port, tag)];
  endtask

  task automatic expect_probe(int port, logic [79:0] req, logic [20:0] expected, string what);
    logic [39:0] rsp;
    probe(port, req, rsp);
    if (rsp[29:9] != expected) begin
      fail($sformatf("%s: response %h, expected fields %h", what, rsp[29:9], expected));
    end
  endtask

  // A lone check that hits is answered within the specification's nine cycles. A miss waits
  // for a table read and takes 28 cycles or more, even when the memory answers at once.
  task automatic expect_hit(int port, logic [79:0] req, string what);
    int tag;
    int key;
    int latency;
    send(port, req, tag);
    wait_tag(port, tag);
    key = key_of(port, tag);
    latency = last_response_cycle[key] - last_accept_cycle[key] - 1;
    if (latency > HIT_LIMIT) begin
      fail($sformatf("%s: granule %h answered after %0d cycles on port %0d, a miss where a hit is due", what, req[51:12],
                     latency, port));
    end
  endtask

  task automatic bank_counts(int bank, output logic [31:0] hits, output logic [31:0] misses);
    apb_read(12'(REG_HITS0 + 8 * bank), hits);
    apb_read(12'(REG_MISSES0 + 8 * bank), misses);
  endtask

  task automatic expect_bank_counts(int bank, logic [31:0] hits_before, logic [31:0] misses_before, int hits, int misses,
                                    string what);
    logic [31:0] hits_now;
    logic [31:0] misses_now;
    bank_counts(bank, hits_now, misses_now);
    if (hits_now - hits_before != 32'(hits) || misses_now - misses_before != 32'(misses)) begin
      fail($sformatf("%s: bank %0d counted %0d hits and %0d misses, expected %0d and %0d", what, bank,
                     hits_now - hits_before, misses_now - misses_before, hits, misses));
    end
  endtask

  byte command_id;

  task automatic command(logic [1:0] op, logic [39:0] gn, logic [11:0] owner, logic [2:0] state, bit backdoor);
    command_t item;
    item.cmd = '0;
    item.cmd[15:10] = 6'(rand32());
    item.cmd[95:71] = 25'(rand32());
    item.cmd[7:0] = command_id;
    item.cmd[CMD_OP_LSB +: 2] = op;
    item.cmd[CMD_GN_LSB +: 40] = gn;
    item.cmd[CMD_OWNER_LSB +: 12] = owner;
    item.cmd[CMD_STATE_LSB +: 3] = state;
    item.backdoor = backdoor;
    command_id++;
    command_queue.push_back(item);
  endtask

  task automatic wait_ack(string what, int limit = 20000);
    int start;
    start = cycle;
    while ((command_queue.size() > 0 || cmd_active) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (command_queue.size() > 0 || cmd_active) begin
      fail($sformatf("%s: no sec_ack within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_accepted_command(int limit = 5000);
    int start;
    start = cycle;
    while (!cmd_active && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!cmd_active) begin
      fail($sformatf("command not taken within %0d cycles", limit));
    end
  endtask

  function automatic void set_traffic(int gap, int stall, int read_low, int read_high, int ready);
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = gap;
      stall_percent[p] = stall;
    end
    read_min = read_low;
    read_max = read_high;
    ar_ready_percent = ready;
    aw_ready_percent = ready;
    w_ready_percent = ready;
    b_min = read_low;
    b_max = read_high;
    ack_stall_percent = stall;
  endfunction

  // COUNTERS
  task automatic check_error_counters();
    logic [31:0] value;
    apb_expect(REG_READ_ERRORS, errored_reads);
    apb_expect(REG_WRITE_ERRORS, errored_writes);
    apb_read(REG_PARITY_ERRORS, value);
    if (parity_answers == 0 ? value != 0 : (value == 0 || value > parity_answers)) begin
      fail($sformatf("PARITY_ERRORS reads %0d after %0d parity faults were answered", value, parity_answers));
    end
  endtask

  task automatic check_bank_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    for (int b = 0; b < 4; b++) begin
      apb_read(12'(REG_HITS0 + 8 * b), hits);
      apb_read(12'(REG_MISSES0 + 8 * b), misses);
      if (hits + misses != table_checks[b]) begin
        fail($sformatf("bank %0d counts %0d hits and %0d misses for %0d checks that reach its cache", b, hits, misses,
                       table_checks[b]));
      end
    end
  endtask

  // RANDOM TRAFFIC
  logic [39:0] pool [$];
  bit commands_on;

  function automatic void make_pool(int count, int sets, int tags);
    pool.delete();
    for (int i = 0; i < count; i++) begin
      pool.push_back(granule(int'(urange(0, 3)), int'(urange(0, sets - 1)), int'(urange(0, tags - 1))));
    end
  endfunction

  function automatic logic [79:0] random_request();
    logic [39:0] gn;
    logic [1:0] kind;
    logic [79:0] req;
    if (chance(92)) begin
      gn = pool[rand32() % pool.size()];
    end else begin
      gn = {8'd0, rand32()} % (table_limit + 40'd64);
    end
    kind = chance(3) ? KIND_RESERVED : 2'(urange(0, 2));
    req = request_in(gn, kind, 12'(chance(90) ? urange(0, 3) : urange(0, 4095)));
    if (chance(4)) begin
      req[11:0] = 12'(urange(3072, 4095));
      req[LEN_LSB +: LEN_W] = 5'(urange(8, 31));
    end
    return req;
  endfunction

  task automatic port_traffic(int port, int stop);
    int tag;
    while (cycle < stop) begin
      if (port_queue[port].size() < 6) begin
        send(port, random_request(), tag);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic command_traffic(int stop);
    logic [39:0] gn;
    int pick;
    while (cycle < stop) begin
      cycles(int'(urange(20, 200)));
      if (!commands_on || cycle >= stop) begin
        continue;
      end
      gn = pool[rand32() % pool.size()];
      pick = int'(urange(0, 99));
      if (pick < 40) begin
        command(OP_WRITE_COMMIT, gn, 12'(urange(0, 3)), 3'(urange(0, 6)), 0);
      end else if (pick < 65) begin
        command(OP_COMMIT_ONLY, gn, 12'(urange(0, 3)), 3'(urange(0, 5)), 1);
      end else if (pick < 80) begin
        command(OP_INVALIDATE, gn, 12'(urange(0, 3)), 3'(urange(0, 5)), 1);
      end else if (pick < 90) begin
        command(OP_INVALIDATE, gn, 0, 0, 0);
      end else if (pick < 95) begin
        command(2'd3, gn, 0, 0, 0);
      end else begin
        command(OP_WRITE_COMMIT, table_limit + 40'(urange(0, 100)), 1, 1, 0);
      end
      wait_ack("random command", 40000);
    end
  endtask

  // Now and then one port holds rsp_ready low for a long stretch while the others go on.
  task automatic response_holds(int stop);
    int port;
    while (cycle < stop) begin
      cycles(int'(urange(500, 1500)));
      if (cycle >= stop) begin
        break;
      end
      port = int'(urange(0, 3));
      hold_responses[port] = 1;
      cycles(int'(urange(50, 300)));
      hold_responses[port] = 0;
    end
  endtask

  // Random traffic also runs in one process of its own.
  int traffic_stop;
  int traffic_requested = 0;
  int traffic_served = 0;

  task automatic traffic(int length);
    int ticket;
    traffic_stop = cycle + length;
    traffic_requested++;
    ticket = traffic_requested;
    while (traffic_served < ticket) begin
      @(traffic_served);
    end
  endtask

  initial begin
    forever begin
      while (traffic_requested == traffic_served) begin
        @(traffic_requested);
      end
      fork
        port_traffic(0, traffic_stop);
        port_traffic(1, traffic_stop);
        port_traffic(2, traffic_stop);
        port_traffic(3, traffic_stop);
        command_traffic(traffic_stop);
        response_holds(traffic_stop);
      join
      traffic_served++;
    end
  end

  function automatic logic [51:0] random_base();
    return {4'd0, 16'(rand32()), 26'(rand32()), 6'd0};
  endfunction

  task automatic test_random(int length, int stall);
    logic [51:0] base;
    base = random_base();
    make_pool(48, 3, 10);
    set_traffic(30, stall, 0, 40, 70);
    bring_up(base, 40'd12288);
    set_line_error(pool[0], 1, 0);
    set_line_error(pool[1], 0, 1);
    commands_on = 1;
    traffic(length);
    wait_quiet("random traffic", 40000);
    check_error_counters();
    check_bank_counters();
    apb_expect(REG_STATUS, 32'h3);
    apb_write(REG_READ_ERRORS, 32'hFFFF_FFFF);
    apb_expect(REG_READ_ERRORS, 0);
  endtask

  // WARM GRANULES, ONE PER SET OF EACH BANK
  logic [39:0] warm [4][$];

  task automatic warm_up(int per_bank, int ctag);
    int tag;
    for (int p = 0; p < 4; p++) begin
      warm[p].delete();
      for (int i = 0; i < per_bank; i++) begin
        warm[p].push_back(granule(p, i, ctag));
        mem_preset(word_of(warm[p][i]), make_entry(12'(i % 4), 3'(i % 6)));
        send(p, request_in(warm[p][i], KIND_READ, 12'(p)), tag);
      end
    end
    wait_quiet("warm-up");
  endtask

  // SUSTAINED HIT WORKLOAD
  task automatic hit_stream(int port, int stop);
    int tag;
    int index;
    index = 0;
    while (cycle < stop) begin
      if (port_queue[port].size() < 4) begin
        send(port, request_in(warm[port][index], 2'(index % 3), 12'(index % 4)), tag);
        index = (index + 1) % warm[port].size();
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic test_workload();
    int start;
    int answered_before;
    int answered_after;
    logic [31:0] misses_before [4];
    logic [31:0] misses_after [4];
    real rate;
    set_traffic(0, 0, 2, 8, 100);
    bring_up(random_base(), 40'h10_0000_0000);
    warm_up(64, 5);
    for (int b = 0; b < 4; b++) begin
      apb_read(12'(REG_MISSES0 + 8 * b), misses_before[b]);
    end
    start = cycle + 300;
    fork
      hit_stream(0, start + 10000 + 100);
      hit_stream(1, start + 10000 + 100);
      hit_stream(2, start + 10000 + 100);
      hit_stream(3, start + 10000 + 100);
      begin
        while (cycle < start) begin
          @(posedge clk);
        end
        answered_before = answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3];
        measure_latency = 1;
        max_latency = 0;
        while (cycle < start + 10000) begin
          @(posedge clk);
        end
        answered_after = answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3];
        measure_latency = 0;
      end
    join
    wait_quiet("workload");
    rate = real'(answered_after - answered_before) * 100.0 / 10000.0;
    $display("FIGURE hit_checks_per_100_cycles %0.2f", rate);
    $display("FIGURE hit_latency_cycles %0d", max_latency);
    for (int b = 0; b < 4; b++) begin
      apb_read(12'(REG_MISSES0 + 8 * b), misses_after[b]);
      if (misses_after[b] != misses_before[b]) begin
        fail($sformatf("bank %0d missed %0d times in the hit workload", b, misses_after[b] - misses_before[b]));
      end
    end
    if (rate < 396.0) begin
      $display("note: hit throughput %0.2f is below the specification's 396", rate);
    end
    if (max_latency > 9) begin
      $display("note: hit latency %0d is above the specification's 9", max_latency);
    end
  endtask

  // R3: DRAIN UNDER THE HIT WORKLOAD
  task automatic drain_stream(int port, int stop, logic [39:0] cold);
    int tag;
    int index;
    index = 0;
    while (cycle < stop) begin
      if (port_queue[port].size() < 4) begin
        if (index % 4 == 3) begin
          send(port, request_in(cold, KIND_READ, 12'(port)), tag);
        end else begin
          send(port, request_in(warm[port][index % 64], KIND_READ, 12'(port)), tag);
        end
        index++;
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic test_drain();
    logic [39:0] cold [4];
    int release_at;
    int left;
    set_traffic(0, 0, 2, 8, 100);
    bring_up(random_base(), 40'h10_0000_0000);
    warm_up(64, 9);
    for (int p = 0; p < 4; p++) begin
      cold[p] = granule(p, 200, 77);
    end
    held_lines[line_of(cold[0])] = 1;
    release_at = cycle + 500;
    fork
      drain_stream(0, release_at + 1500, cold[0]);
      drain_stream(1, release_at + 1500, cold[1]);
      drain_stream(2, release_at + 1500, cold[2]);
      drain_stream(3, release_at + 1500, cold[3]);
      begin
        while (cycle < release_at) begin
          @(posedge clk);
        end
        held_lines.delete();
        while (cycle < release_at + 1200) begin
          @(posedge clk);
        end
        // The hit streams are still running here.
        left = 0;
        foreach (outstanding[key]) begin
          if (outstanding[key].accepted < release_at && outstanding[key].req[51:12] == cold[key / 512]) begin
            left++;
          end
        end
        if (left > 0) begin
          fail($sformatf("%0d waiters of the cold granules are still unanswered 1,200 cycles after their fetch returned", left));
        end
      end
    join
    wait_quiet("drain");
    check_error_counters();
    check_bank_counters();
  endtask


  // CONTINUOUS CHECKS OF ONE GRANULE
  task automatic stream(int port, logic [39:0] gn, logic [11:0] ctx, int stop);
    int tag;
    while (cycle < stop) begin
      if (port_queue[port].size() < 4) begin
        send(port, request_in(gn, 2'(urange(0, 2)), ctx), tag);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  function automatic int total_accepted();
    return accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3];
  endfunction

  // VICTIM CHOICE
  // An invalidate of the second of four ways frees way 1, which the next fill must take. Of
  // five more fills of the full set, the last four must all be cached.
  task automatic victim_sequence(int bank, int set, int first_tag);
    logic [39:0] way_gn [10];
    logic [39:0] rsp;
    logic [31:0] hits;
    logic [31:0] misses;
    for (int i = 0; i < 10; i++) begin
      way_gn[i] = granule(bank, set, first_tag + i + (i % 2 == 1 ? 1 << 21 : 0));
      mem_preset(word_of(way_gn[i]), make_entry(12'(i), 3'(1 + i % 5)));
    end
    bank_counts(bank, hits, misses);
    for (int i = 0; i < 4; i++) begin
      probe(bank, request_in(way_gn[i], KIND_READ, 0), rsp);
    end
    for (int i = 0; i < 4; i++) begin
      expect_hit((bank + i) % 4, request_in(way_gn[i], KIND_READ, 0), "four ways of a set");
    end
    command(OP_INVALIDATE, way_gn[1], 0, 0, 0);
    wait_ack("invalidate of the second way");
    probe(bank, request_in(way_gn[4], KIND_READ, 0), rsp);
    for (int i = 0; i < 5; i++) begin
      if (i != 1) begin
        expect_hit((bank + i) % 4, request_in(way_gn[i], KIND_WRITE, 1), "fill into the invalid way");
      end
    end
    for (int i = 5; i < 10; i++) begin
      probe(bank, request_in(way_gn[i], KIND_READ, 0), rsp);
    end
    for (int i = 6; i < 10; i++) begin
      expect_hit((bank + i) % 4, request_in(way_gn[i], KIND_ATOMIC, 2), "round-robin victims");
    end
    expect_bank_counts(bank, hits, misses, 12, 10, "victim sequence");
  endtask

  // The fill of G may wait in B0 behind a change of H in its set, and must still cache G
  // under its own tag. The table answers at once, and the held line is let go from eight
  // cycles before the command to 19 after it, so that the fill reaches the bank in every
  // cycle around the block and the install or release of H. After an invalidate H must be
  // read from the table again.
  task automatic fill_against_change(int bank, int delay, bit invalidate);
    logic [39:0] g;
    logic [39:0] h;
    logic [39:0] rsp;
    int port;
    int tag;
    int reads;
    int offset;
    port = (bank + delay) % 4;
    offset = invalidate ? 100 : 0;
    g = granule(bank, 160 + delay, 2400 + offset + delay);
    h = granule(bank, 160 + delay, 2500 + offset + delay + (1 << 21));
    mem_preset(word_of(g), make_entry(12'(delay % 4), 3'(1 + delay % 5)));
    mem_preset(word_of(h), make_entry(1, STATE_SHARED));
    probe(port, request_in(h, KIND_READ, 1), rsp);
    held_lines[line_of(g)] = 1;
    send(port, request_in(g, KIND_READ, 0), tag);
    cycles(12);
    if (delay < 8) begin
      held_lines.delete(line_of(g));
      cycles(8 - delay);
      command(invalidate ? OP_INVALIDATE : OP_COMMIT_ONLY, h, 12'(delay), STATE_PRIVATE, 1);
    end else begin
      command(invalidate ? OP_INVALIDATE : OP_COMMIT_ONLY, h, 12'(delay), STATE_PRIVATE, 1);
      wait_accepted_command();
      cycles(delay - 8);
      held_lines.delete(line_of(g));
    end
    wait_ack("fill against a change of its set");
    wait_tag(port, tag);
    expect_hit((port + 1) % 4, request_in(g, KIND_READ, 1), $sformatf("granule filled %0d cycles after a change of its set", delay));
    if (invalidate) begin
      reads = line_reads[line_of(h)];
      expect_probe((port + 2) % 4, request_in(h, KIND_WRITE, 12'(delay)),
                   outcome(make_entry(12'(delay), STATE_PRIVATE), KIND_WRITE, 12'(delay)), "granule after its invalidate");
      if (line_reads[line_of(h)] == reads) begin
        fail($sformatf("granule %h was answered from the cache after its invalidate, with a fill %0d cycles behind", h, delay));
      end
    end else begin
      expect_hit((port + 2) % 4, request_in(h, KIND_WRITE, 12'(delay)), "granule after its commit-only");
    end
  endtask

  // A check of G from a stalled port enters a chosen number of cycles after a commit-only of G.
  // An old allow may not be taken after the acknowledgment.
  task automatic check_around_block(int bank, int offset);
    logic [39:0] g;
    logic [39:0] rsp;
    int port;
    int other;
    int tag;
    port = (bank + offset) % 4;
    other = (port + 1) % 4;
    g = granule(bank, 200 + offset, 2600 + offset);
    mem_preset(word_of(g), make_entry(1, STATE_PRIVATE));
    probe(other, request_in(g, KIND_READ, 1), rsp);
    hold_responses[port] = 1;
    command(OP_COMMIT_ONLY, g, 2, STATE_PRIVATE, 1);
    wait_accepted_command();
    cycles(offset);
    send(port, request_in(g, KIND_WRITE, 1), tag);
    cycles(80);
    hold_responses[port] = 0;
    wait_tag(port, tag);
    wait_ack("check around a block of its granule");
    expect_probe(other, request_in(g, KIND_WRITE, 1), outcome(make_entry(2, STATE_PRIVATE), KIND_WRITE, 1),
                 "after a change met by a check");
  endtask

  // R1, R5, S3: READ-MODIFY-WRITES AGAINST CHECKS
  task automatic test_races();
    logic [39:0] g;
    logic [39:0] h;
    logic [39:0] target;
    logic [39:0] fills [$];
    logic [39:0] rsp;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int tag;
    int bank;
    int stop;
    set_traffic(0, 0, 0, 0, 100);
    bring_up(random_base(), 40'h10_0000_0000);

    // fill racing checks to the same granule and set
    for (int k = 0; k < 12; k++) begin
      bank = k % 4;
      g = granule(bank, 10 + k, 100 + k);
      h = granule(bank, 10 + k, 200 + k);
      mem_preset(word_of(g), make_entry(12'(k % 4), 3'(k % 6)));
      mem_preset(word_of(h), make_entry(12'(k % 4), 3'((k + 1) % 6)));
      probe(0, request_in(h, KIND_READ, 0), rsp);
      read_min = 10 + 5 * k;
      read_max = read_min;
      for (int i = 0; i < 12; i++) begin
        for (int p = 0; p < 4; p++) begin
          send(p, request_in(i % 3 == 2 ? h : g, 2'(i % 3), 12'(p)), tag);
        end
      end
      wait_quiet("fill racing checks");
      apb_read(12'(REG_MISSES0 + 8 * bank), count_before);
      probe(1, request_in(g, KIND_READ, 1), rsp);
      apb_read(12'(REG_MISSES0 + 8 * bank), count_after);
      if (count_after != count_before) begin
        fail($sformatf("granule %h missed again after its fill had answered every waiter", g));
      end
    end

    // block and fill of one set in adjacent cycles
    read_min = 0;
    read_max = 0;
    for (int k = 0; k < 20; k++) begin
      bank = k % 4;
      g = granule(bank, 40 + k, 300 + k);
      h = granule(bank, 40 + k, 400 + k);
      mem_preset(word_of(g), make_entry(12'(k % 4), 3'(k % 6)));
      mem_preset(word_of(h), make_entry(12'(k % 4), 3'((k + 2) % 6)));
      probe(1, request_in(h, KIND_READ, 1), rsp);
      held_lines[line_of(g)] = 1;
      send(0, request_in(g, KIND_WRITE, 0), tag);
      cycles(20);
      command(OP_WRITE_COMMIT, h, 12'(urange(0, 3)), 3'(urange(1, 5)), 0);
      wait_accepted_command();
      cycles(2 * k);
      held_lines.delete();
      for (int i = 0; i < 6; i++) begin
        send(2, request_in(h, 2'(i % 3), 12'(i % 4)), tag);
      end
      wait_ack("block and fill of one set");
      for (int p = 0; p < 4; p++) begin
        send(p, request_in(h, 2'(p % 3), 12'(p)), tag);
      end
      wait_quiet("block and fill of one set");
      expect_hit(3, request_in(g, KIND_READ, 3), "granule filled beside a block of its set");
    end

    // write-back of one set against a hit in another set with the same tag
    target = granule(2, 77, 500);
    mem_preset(word_of(target), make_entry(1, STATE_PRIVATE));
    for (int k = 0; k < 32; k++) begin
      fills.push_back(granule(2, 78 + k, 500));
      mem_preset(word_of(fills[k]), make_entry(2, STATE_SHARED));
    end
    probe(0, request_in(target, KIND_READ, 1), rsp);
    read_min = 4;
    read_max = 30;
    stop = cycle + 32 * 24;
    fork
      stream(0, target, 1, stop);
      stream(1, target, 1, stop);
      stream(2, target, 2, stop);
      begin
        for (int k = 0; k < 32; k++) begin
          send(3, request_in(fills[k], KIND_READ, 2), tag);
          if (k % 4 == 3) begin
            command(OP_WRITE_COMMIT, fills[k - 1], 12'(k), STATE_PRIVATE, 0);
          end
          cycles(20);
        end
      end
    join
    wait_quiet("write-back against a hit in another set");

    // victim choice, twice in each bank so that the pointer starts at two places
    read_min = 20;
    read_max = 20;
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 4; b++) begin
        victim_sequence(b, 220 + round, 3000 + 100 * round + 16 * b);
      end
    end

    // a fill against a change of another granule of its set, at every delay
    read_min = 0;
    read_max = 0;
    for (int b = 0; b < 4; b++) begin
      for (int delay = 0; delay < 28; delay++) begin
        fill_against_change(b, delay, 0);
        fill_against_change(b, delay, 1);
      end
    end

    // checks entering next to a block of their granule
    for (int b = 0; b < 4; b++) begin
      for (int offset = 0; offset < 12; offset++) begin
        check_around_block(b, offset);
      end
    end
    wait_quiet("races");
    check_error_counters();
    check_bank_counters();
  endtask

  // R2: CAPACITY
  task automatic wait_admission_stall(output int count);
    int last;
    int still;
    int start;
    start = total_accepted();
    last = start;
    still = 0;
    while (still < 300) begin
      @(posedge clk);
      if (total_accepted() != last) begin
        last = total_accepted();
        still = 0;
      end else begin
        still++;
      end
    end
    count = last - start;
  endtask

  task automatic test_capacity();
    logic [39:0] g;
    logic [39:0] h;
    logic [31:0] hits_before [4];
    logic [31:0] misses_before [4];
    int tag;
    int count;
    int reads;
    set_traffic(0, 0, 150, 300, 100);
    bring_up(random_base(), 40'h10_0000_0000);

    // miss storm over more granules than the pending table holds
    for (int i = 0; i < 48; i++) begin
      for (int b = 0; b < 4; b++) begin
        send((i + b) % 4, request_in(granule(b, i, 700 + i), KIND_READ, 0), tag);
      end
    end
    wait_quiet("miss storm");
    $display("note: miss storm stalled the ports for %0d cycles, %0d table reads outstanding at most",
             stalled_offers[0] + stalled_offers[1] + stalled_offers[2] + stalled_offers[3], max_reads_outstanding);

    // 512 waiters on one granule
    read_min = 0;
    read_max = 5;
    g = granule(1, 33, 600);
    held_lines[line_of(g)] = 1;
    for (int i = 0; i < 150; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, request_in(g, 2'(i % 3), 12'(p)), tag);
      end
    end
    wait_admission_stall(count);
    $display("note: %0d checks of one granule accepted while its fetch was held", count);
    if (count < 480) begin
      fail($sformatf("only %0d checks of one granule were accepted before admission stopped", count));
    end
    held_lines.delete();
    wait_quiet("512 waiters");

    // full tracker and every pending entry of every bank, each granule on a line of its own
    max_reads_outstanding = 0;
    reads = reads_issued;
    for (int b = 0; b < 4; b++) begin
      bank_counts(b, hits_before[b], misses_before[b]);
    end
    hold_all = 1;
    for (int i = 0; i < PEND_DEPTH + 8; i++) begin
      for (int b = 0; b < 4; b++) begin
        send(b, request_in(granule(b, 100 + i, 800 + 64 * b + i), KIND_READ, 0), tag);
      end
    end
    wait_admission_stall(count);
    if (reads_outstanding != 64) begin
      fail($sformatf("%0d table reads outstanding with every miss held, expected the 64 of a full tracker", reads_outstanding));
    end
    for (int b = 0; b < 4; b++) begin
      expect_bank_counts(b, hits_before[b], misses_before[b], 0, PEND_DEPTH, "every pending entry in use");
    end
    hold_all = 0;
    wait_quiet("full tracker");
    for (int b = 0; b < 4; b++) begin
      expect_bank_counts(b, hits_before[b], misses_before[b], 0, PEND_DEPTH + 8, "after the full tracker");
    end
    if (reads_issued - reads != 4 * (PEND_DEPTH + 8)) begin
      fail($sformatf("%0d table reads for %0d granules that missed once each", reads_issued - reads, 4 * (PEND_DEPTH + 8)));
    end
    for (int i = 0; i < PEND_DEPTH + 8; i++) begin
      for (int b = 0; b < 4; b++) begin
        if (line_reads[line_of(granule(b, 100 + i, 800 + 64 * b + i))] != 1) begin
          fail($sformatf("granule %h was read %0d times for one miss", granule(b, 100 + i, 800 + 64 * b + i),
                         line_reads[line_of(granule(b, 100 + i, 800 + 64 * b + i))]));
        end
      end
    end

    // drain of one list while another list of the same bank grows
    g = granule(3, 150, 900);
    h = granule(3, 151, 901);
    held_lines[line_of(g)] = 1;
    held_lines[line_of(h)] = 1;
    for (int i = 0; i < 75; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, request_in(g, 2'(i % 3), 12'(p)), tag);
        if (i % 2 == 0) begin
          send(p, request_in(h, 2'(i % 3), 12'(p)), tag);
        end
      end
    end
    wait_admission_stall(count);
    held_lines.delete(line_of(g));
    for (int i = 0; i < 15; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, request_in(h, 2'(i % 3), 12'(p)), tag);
      end
    end
    cycles(300);
    held_lines.delete();
    wait_quiet("drain beside a growing list");
    check_error_counters();
    check_bank_counters();
  endtask

  // S1 FOR EVERY BANK AND PORT
  // An allow of the old owner, from a hit or a drain, waits at a stalled port while its granule
  // changes owner.
  task automatic fence_pair(int bank, int port, bit drained);
    logic [39:0] g;
    logic [39:0] rsp;
    int tag;
    int acked;
    int delivered;
    g = granule(bank, 100 + 4 * bank + port, 1700 + 4 * bank + port);
    mem_preset(word_of(g), make_entry(5, STATE_PRIVATE));
    if (!drained) begin
      probe((port + 1) % 4, request_in(g, KIND_READ, 5), rsp);
    end
    hold_responses[port] = 1;
    send(port, request_in(g, KIND_WRITE, 5), tag);
    cycles(drained ? 60 : 20);
    acked = acks;
    command(OP_COMMIT_ONLY, g, 6, STATE_PRIVATE, 1);
    cycles(150);
    if (acks != acked) begin
      fail($sformatf("sec_ack came while an allow of bank %0d waited at port %0d", bank, port));
    end
    hold_responses[port] = 0;
    wait_tag(port, tag);
    delivered = last_response_cycle[key_of(port, tag)];
    wait_ack("change behind a stalled port");
    if (last_ack_cycle <= delivered) begin
      fail($sformatf("sec_ack for bank %0d came before port %0d took the held allow", bank, port));
    end
    expect_probe((port + 2) % 4, request_in(g, KIND_WRITE, 5), outcome(make_entry(6, STATE_PRIVATE), KIND_WRITE, 5),
                 "new owner after a stalled port");
  endtask

  // A fill that meets the block of its granule answers its waiter with the old entry, which
  // must be taken before the acknowledgment. Joins after the block get the new entry.
  task automatic fill_after_block(int bank);
    logic [39:0] g;
    logic [39:0] rsp;
    int port;
    int tag;
    int acked;
    int delivered;
    int joins [3];
    port = (bank + 2) % 4;
    g = granule(bank, 120 + bank, 1800 + bank);
    mem_preset(word_of(g), make_entry(7, STATE_PRIVATE));
    held_lines[line_of(g)] = 1;
    hold_responses[port] = 1;
    send(port, request_in(g, KIND_READ, 7), tag);
    cycles(30);
    acked = acks;
    command(OP_COMMIT_ONLY, g, 8, STATE_PRIVATE, 1);
    wait_accepted_command();
    cycles(30);
    if (acks != acked) begin
      fail($sformatf("sec_ack for bank %0d came while a fetch of its granule was held", bank));
    end
    for (int i = 0; i < 3; i++) begin
      send((port + 1 + i) % 4, request_in(g, KIND_READ, 8), joins[i]);
    end
    cycles(20);
    held_lines.delete(line_of(g));
    cycles(150);
    if (acks != acked) begin
      fail($sformatf("sec_ack for bank %0d came while the fill's answer waited at port %0d", bank, port));
    end
    hold_responses[port] = 0;
    wait_tag(port, tag);
    delivered = last_response_cycle[key_of(port, tag)];
    wait_ack("fill after a block");
    if (last_ack_cycle <= delivered) begin
      fail($sformatf("sec_ack for bank %0d came before the fill's answer was taken", bank));
    end
    for (int i = 0; i < 3; i++) begin
      wait_tag((port + 1 + i) % 4, joins[i]);
      rsp = last_response[key_of((port + 1 + i) % 4, joins[i])];
      if (rsp[29:9] != outcome(make_entry(8, STATE_PRIVATE), KIND_READ, 8)) begin
        fail($sformatf("bank %0d: a join between a block and the fill got %h, not the installed entry", bank, rsp[29:9]));
      end
    end
    expect_probe(bank, request_in(g, KIND_READ, 8), outcome(make_entry(8, STATE_PRIVATE), KIND_READ, 8),
                 "after a fill met a block");
  endtask

  // The fill of the blocked G frees its only waiter, and a join to G then most likely reuses
  // the index. The install must answer that join exactly once.
  task automatic join_after_blocked_fill(int bank);
    logic [39:0] g;
    logic [39:0] rsp;
    int port;
    int other;
    int first;
    int second;
    int writes;
    port = bank;
    other = (bank + 1) % 4;
    g = granule(bank, 124 + bank, 1900 + bank);
    mem_preset(word_of(g), make_entry(3, STATE_SHARED));
    held_lines[line_of(g)] = 1;
    send(port, request_in(g, KIND_READ, 3), first);
    cycles(20);
    b_min = 300;
    b_max = 300;
    writes = writes_issued;
    command(OP_WRITE_COMMIT, g, 4, STATE_PRIVATE_RO, 0);
    wait_accepted_command();
    cycles(20);
    held_lines.delete(line_of(g));
    wait_tag(port, first);
    while (writes_issued == writes && cmd_active) begin
      @(posedge clk);
    end
    send(other, request_in(g, KIND_READ, 4), second);
    wait_tag(other, second);
    rsp = last_response[key_of(other, second)];
    if (rsp[29:9] != outcome(make_entry(4, STATE_PRIVATE_RO), KIND_READ, 4)) begin
      fail($sformatf("bank %0d: a join after the blocked fill got %h, not the installed entry", bank, rsp[29:9]));
    end
    if (!cmd_b_seen) begin
      fail($sformatf("bank %0d: a join to a blocked granule was answered before the table write ended", bank));
    end
    wait_ack("join after a blocked fill");
    b_min = 2;
    b_max = 10;
  endtask

  // The read that a release with joins queues is held, and a commit-only of G that follows may
  // not be acknowledged before that read has answered the joins.
  task automatic release_with_joins(int bank);
    logic [39:0] g;
    logic [39:0] rsp;
    logic [15:0] fresh;
    int port;
    int held;
    int reads;
    int acked;
    int tags [6];
    port = (bank + 3) % 4;
    g = granule(bank, 128 + bank, 2000 + bank);
    fresh = make_entry(9, STATE_SHARED_RO);
    mem_preset(word_of(g), make_entry(8, STATE_SHARED));
    probe(bank, request_in(g, KIND_READ, 8), rsp);
    hold_responses[port] = 1;
    send(port, request_in(g, KIND_READ, 8), held);
    cycles(20);
    command(OP_INVALIDATE, g, 9, STATE_SHARED_RO, 1);
    wait_accepted_command();
    cycles(30);
    reads = line_reads[line_of(g)];
    for (int i = 0; i < 6; i++) begin
      send((port + 1 + i % 3) % 4, request_in(g, KIND_WRITE, 9), tags[i]);
    end
    cycles(30);
    held_lines[line_of(g)] = 1;
    hold_responses[port] = 0;
    wait_ack("invalidate with joins");
    cycles(30);
    if (line_reads[line_of(g)] != reads + 1) begin
      fail($sformatf("bank %0d: %0d table reads after a release with joins, expected one", bank,
                     line_reads[line_of(g)] - reads));
    end
    acked = acks;
    command(OP_COMMIT_ONLY, g, 10, STATE_PRIVATE, 1);
    wait_accepted_command();
    cycles(100);
    if (acks != acked) begin
      fail($sformatf("bank %0d: sec_ack came while the fetch queued by a release was held", bank));
    end
    held_lines.delete(line_of(g));
    for (int i = 0; i < 6; i++) begin
      wait_tag((port + 1 + i % 3) % 4, tags[i]);
      rsp = last_response[key_of((port + 1 + i % 3) % 4, tags[i])];
      if (rsp[29:9] != outcome(fresh, KIND_WRITE, 9)) begin
        fail($sformatf("bank %0d: a join to an invalidated granule got %h, not the entry of a fresh read", bank, rsp[29:9]));
      end
    end
    wait_tag(port, held);
    wait_ack("commit-only after a release");
    if (line_reads[line_of(g)] != reads + 1) begin
      fail($sformatf("bank %0d: %0d table reads answered the joins of a release, expected one", bank,
                     line_reads[line_of(g)] - reads));
    end
    expect_probe(bank, request_in(g, KIND_WRITE, 10), outcome(make_entry(10, STATE_PRIVATE), KIND_WRITE, 10),
                 "after a commit-only that followed a release");
  endtask

  // A commit-only of G reaches the bank while the fill of G is still answering its many
  // waiters. Those answers carry the old entry, so each must be taken before sec_ack.
  task automatic change_during_fill_drain(int bank);
    logic [39:0] g;
    int tags [4][40];
    int answered;
    int start;
    int late;
    int accepted;
    g = granule(bank, 132 + bank, 2200 + bank);
    mem_preset(word_of(g), make_entry(1, STATE_PRIVATE));
    held_lines[line_of(g)] = 1;
    accepted = total_accepted();
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, request_in(g, KIND_WRITE, 1), tags[p][i]);
      end
    end
    start = cycle;
    while (total_accepted() < accepted + 160 && cycle - start < 2000) begin
      @(posedge clk);
    end
    cycles(20);
    answered = answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3];
    held_lines.delete(line_of(g));
    start = cycle;
    while (answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3] == answered && cycle - start < 2000) begin
      @(posedge clk);
    end
    command(OP_COMMIT_ONLY, g, 2, STATE_PRIVATE, 1);
    wait_ack("change during the drain of its granule");
    late = 0;
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < 4; p++) begin
        wait_tag(p, tags[p][i]);
        if (last_response_cycle[key_of(p, tags[p][i])] >= last_ack_cycle) begin
          late++;
        end
      end
    end
    if (late > 0) begin
      fail($sformatf("bank %0d: %0d waiters of a drain running at the block were answered after sec_ack", bank, late));
    end
    expect_probe((bank + 1) % 4, request_in(g, KIND_WRITE, 1), outcome(make_entry(2, STATE_PRIVATE), KIND_WRITE, 1),
                 "after a change during the drain of its granule");
  endtask

  // After an enable the bank takes pending entries in index order, so misses of `place`
  // other granules ahead of G put G's entry at that index. A commit-only of G meets its
  // fetch, and misses of other granules are fetched while the fill of the blocked entry
  // drains. The change must still be acknowledged, after every waiter of the fetch.
  task automatic block_at_entry(int place);
    logic [39:0] g;
    logic [39:0] others [PEND_DEPTH];
    int other_tags [PEND_DEPTH];
    int joins [4][16];
    int bank;
    int tag;
    int start;
    int late;
    bank = place % 4;
    apb_write(REG_CTRL, 0);
    enable_hub();

    // G behind the other misses
    g = granule(bank, 140, 2400);
    mem_preset(word_of(g), make_entry(3, STATE_SHARED));
    held_lines[line_of(g)] = 1;
    for (int i = 0; i < place; i++) begin
      others[i] = granule(bank, 141, 2500 + i);
      held_lines[line_of(others[i])] = 1;
      send(bank, request_in(others[i], KIND_READ, 0), other_tags[i]);
    end
    send(bank, request_in(g, KIND_READ, 3), tag);
    start = cycle;
    while (tag_state[bank][tag] != 2 && cycle - start < 2000) begin
      @(posedge clk);
    end
    cycles(20);

    // other fills, then joins to G
    for (int i = 0; i < place; i++) begin
      held_lines.delete(line_of(others[i]));
    end
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, request_in(g, 2'(i % 3), 12'(3)), joins[p][i]);
      end
    end
    for (int i = 0; i < place; i++) begin
      wait_tag(bank, other_tags[i]);
    end
    start = cycle;
    while (outstanding_count() < 1 + 4 * 16 && cycle - start < 2000) begin
      @(posedge clk);
    end
    cycles(20);

    // block, fill and other misses
    command(OP_COMMIT_ONLY, g, 4, STATE_PRIVATE, 1);
    wait_accepted_command();
    cycles(30);
    held_lines.delete(line_of(g));
    for (int i = 0; i < 12; i++) begin
      send((bank + 1 + i) % 4, request_in(granule(bank, 142, 2600 + i), KIND_READ, 1), tag);
      cycles(4);
    end
    wait_ack($sformatf("commit-only of a granule at pending entry %0d", place), 4000);

    // A change that is never acknowledged closes the security port for good, so the run
    // ends here.
    if (cmd_active) begin
      finish_run();
      return;
    end
    late = 0;
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < 4; p++) begin
        wait_tag(p, joins[p][i]);
        if (last_response_cycle[key_of(p, joins[p][i])] >= last_ack_cycle) begin
          late++;
        end
      end
    end
    if (late > 0) begin
      fail($sformatf("pending entry %0d: %0d waiters of the blocked fetch were answered after sec_ack", place, late));
    end
    wait_quiet("block at a pending entry");
    expect_probe(bank, request_in(g, KIND_WRITE, 4), outcome(make_entry(4, STATE_PRIVATE), KIND_WRITE, 4),
                 $sformatf("after the block at pending entry %0d", place));
  endtask

  // R4, S1, S2, S5: OWNERSHIP CHANGES
  task automatic test_changes();
    logic [39:0] g;
    logic [39:0] rsp;
    int tag;
    int writes;
    int reads;
    int acked;
    int delivered;
    set_traffic(0, 0, 2, 10, 100);
    bring_up(random_base(), 40'h10_0000_0000);

    // write-and-commit meeting a fetch of its own granule
    g = granule(0, 60, 1000);
    mem_preset(word_of(g), make_entry(1, STATE_PRIVATE));
    held_lines[line_of(g)] = 1;
    for (int p = 0; p < 4; p++) begin
      send(p, request_in(g, KIND_READ, 1), tag);
    end
    cycles(30);
    writes = writes_issued;
    command(OP_WRITE_COMMIT, g, 2, STATE_PRIVATE, 0);
    wait_accepted_command();
    cycles(200);
    if (!cmd_active || writes_issued != writes) begin
      fail("write-and-commit went ahead while a fetch of its granule was outstanding");
    end
    for (int p = 0; p < 4; p++) begin
      send(p, request_in(g, KIND_READ, 2), tag);
    end
    held_lines.delete();
    wait_ack("write-and-commit against a fetch");
    expect_probe(0, request_in(g, KIND_READ, 2), outcome(make_entry(2, STATE_PRIVATE), KIND_READ, 2), "after write-and-commit");
    wait_quiet("write-and-commit against a fetch");

    // joins after the drain list was answered reuse its waiters and wait for the install
    g = granule(3, 60, 1001);
    mem_preset(word_of(g), make_entry(1, STATE_SHARED));
    held_lines[line_of(g)] = 1;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        send(p, request_in(g, 2'(i % 3), 12'(p)), tag);
      end
    end
    cycles(60);
    b_min = 400;
    b_max = 400;
    command(OP_WRITE_COMMIT, g, 3, STATE_PRIVATE_RO, 0);
    wait_accepted_command();
    cycles(40);
    held_lines.delete();
    writes = writes_issued;
    while (writes_issued == writes && cmd_active) begin
      @(posedge clk);
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        send(p, request_in(g, 2'(i % 3), 12'(3)), tag);
      end
    end
    wait_ack("joins after the drain list");
    b_min = 2;
    b_max = 10;
    wait_quiet("joins after the drain list");

    // commit-only, against a fetch and against a cached entry
    g = granule(1, 61, 1100);
    mem_preset(word_of(g), make_entry(3, STATE_SHARED_RO));
    held_lines[line_of(g)] = 1;
    send(1, request_in(g, KIND_WRITE, 3), tag);
    cycles(30);
    command(OP_COMMIT_ONLY, g, 3, STATE_PRIVATE, 1);
    cycles(100);
    held_lines.delete();
    wait_ack("commit-only against a fetch");
    expect_probe(2, request_in(g, KIND_WRITE, 3), outcome(make_entry(3, STATE_PRIVATE), KIND_WRITE, 3), "after commit-only");
    command(OP_COMMIT_ONLY, g, 0, STATE_LOCKED, 1);
    wait_ack("commit-only of a cached entry");
    expect_probe(3, request_in(g, KIND_READ, 0), outcome(make_entry(0, STATE_LOCKED), KIND_READ, 0), "after second commit-only");

    // invalidate after the table changed underneath
    reads = line_reads.exists(line_of(g)) ? line_reads[line_of(g)] : 0;
    command(OP_INVALIDATE, g, 1, STATE_SHARED, 1);
    wait_ack("invalidate");
    expect_probe(0, request_in(g, KIND_WRITE, 1), outcome(make_entry(1, STATE_SHARED), KIND_WRITE, 1), "after invalidate");
    if (line_reads[line_of(g)] == reads) begin
      fail("a check after an invalidate was answered without a table read");
    end

    // an allow held behind rsp_ready while its granule changes owner
    g = granule(2, 62, 1200);
    mem_preset(word_of(g), make_entry(5, STATE_PRIVATE));
    probe(1, request_in(g, KIND_READ, 5), rsp);
    hold_responses[0] = 1;
    send(0, request_in(g, KIND_WRITE, 5), tag);
    cycles(40);
    acked = acks;
    command(OP_WRITE_COMMIT, g, 6, STATE_PRIVATE, 0);
    cycles(400);
    if (acks != acked) begin
      fail("sec_ack arrived while an allow of the old owner waited behind rsp_ready");
    end
    hold_responses[0] = 0;
    wait_tag(0, tag);
    delivered = last_response_cycle[key_of(0, tag)];
    wait_ack("change behind rsp_ready");
    if (last_ack_cycle <= delivered) begin
      fail("sec_ack was not after the held allow was delivered");
    end
    expect_probe(1, request_in(g, KIND_WRITE, 5), outcome(make_entry(6, STATE_PRIVATE), KIND_WRITE, 5), "new owner");

    // bad commands
    command(2'd3, g, 0, 0, 0);
    wait_ack("reserved operation");
    command(OP_WRITE_COMMIT, table_limit, 1, 1, 0);
    wait_ack("command beyond the limit");
    command(OP_COMMIT_ONLY, table_limit + 40'd7, 1, 1, 0);
    wait_ack("commit-only beyond the limit");
    expect_probe(3, request_in(g, KIND_WRITE, 0), outcome(make_entry(6, STATE_PRIVATE), KIND_WRITE, 0), "after bad commands");
    wait_quiet("bad commands");

    // every bank and port, with the held allow from a hit or from a drain
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        fence_pair(b, p, (b + p) % 2 == 1);
      end
    end

    // a change meeting the drain of its own granule
    for (int b = 0; b < 4; b++) begin
      change_during_fill_drain(b);
    end

    // the scenarios of the protocol models, in every bank
    for (int b = 0; b < 4; b++) begin
      fill_after_block(b);
      join_after_blocked_fill(b);
      release_with_joins(b);
    end

    // a block of a fetching granule at every pending entry
    for (int place = 0; place < PEND_DEPTH; place++) begin
      block_at_entry(place);
    end
    wait_quiet("changes");
    check_error_counters();
    check_bank_counters();
  endtask

  // A check after a failed fetch is answered by the same fetch or by a new one. Once the drain
  // has stopped at a stalled port, only a new fetch may answer it.
  task automatic second_check_after_bad_fetch(int bank, bit parity, int offset, bit stall);
    logic [39:0] g;
    logic [39:0] rsp;
    logic [15:0] good;
    logic [20:0] bad_answer;
    int port;
    int other;
    int reads;
    int second;
    int tags [12];
    port = bank;
    other = (bank + 1) % 4;
    g = granule(bank, 66 + offset, 2100 + 64 * parity + 2 * offset + stall);
    good = make_entry(2, STATE_SHARED);
    if (parity) begin
      mem_preset(word_of(g), good ^ 16'h8000);
      bad_answer = outcome(good ^ 16'h8000, KIND_READ, 2);
    end else begin
      mem_preset(word_of(g), good);
      set_line_error(g, 1, 0);
      bad_answer = fault_only(CAUSE_READ_ERROR);
    end
    reads = line_reads.exists(line_of(g)) ? line_reads[line_of(g)] : 0;
    held_lines[line_of(g)] = 1;
    hold_responses[port] = stall;
    for (int i = 0; i < 12; i++) begin
      send(port, request_in(g, KIND_READ, 2), tags[i]);
    end
    cycles(40);
    held_lines.delete(line_of(g));
    if (parity) begin
      mem_write(word_of(g), good);
    end else begin
      set_line_error(g, 0, 0);
    end
    cycles(offset);
    send(other, request_in(g, KIND_READ, 2), second);
    cycles(40);
    hold_responses[port] = 0;
    wait_tag(other, second);
    rsp = last_response[key_of(other, second)];
    if (rsp[29:9] == outcome(good, KIND_READ, 2)) begin
      if (line_reads[line_of(g)] != reads + 2) begin
        fail($sformatf("bank %0d: a check after a failed fetch got the good entry after %0d table reads, expected two",
                       bank, line_reads[line_of(g)] - reads));
      end
    end else if (rsp[29:9] != bad_answer) begin
      fail($sformatf("bank %0d: a check after a failed fetch got %h", bank, rsp[29:9]));
    end else if (stall) begin
      fail($sformatf("bank %0d: a check taken after the failed fill reached the drain got its answer %h", bank, rsp[29:9]));
    end
    for (int i = 0; i < 12; i++) begin
      wait_tag(port, tags[i]);
      rsp = last_response[key_of(port, tags[i])];
      if (rsp[29:9] != bad_answer) begin
        fail($sformatf("bank %0d: a waiter of a failed fetch got %h, expected %h", bank, rsp[29:9], bad_answer));
      end
    end
  endtask

  // While G's drain is stopped at a stalled port, the install of H in the same full set may
  // evict G. A later check of G must still be answered, from the cache or from a new fetch.
  task automatic install_during_drain(int bank, int set);
    logic [39:0] others [3];
    logic [39:0] g;
    logic [39:0] h;
    logic [39:0] rsp;
    int port;
    int other;
    int writes;
    int second;
    int tags [12];
    port = bank;
    other = (bank + 1) % 4;
    for (int i = 0; i < 3; i++) begin
      others[i] = granule(bank, set, 2300 + 8 * set + i);
      mem_preset(word_of(others[i]), make_entry(12'(i), STATE_SHARED));
    end
    g = granule(bank, set, 2300 + 8 * set + 3);
    h = granule(bank, set, 2300 + 8 * set + 4);
    mem_preset(word_of(g), make_entry(4, STATE_PRIVATE));
    mem_preset(word_of(h), make_entry(5, STATE_PRIVATE));
    for (int i = 0; i < 3; i++) begin
      probe(other, request_in(others[i], KIND_READ, 0), rsp);
    end
    probe(other, request_in(h, KIND_READ, 5), rsp);
    held_lines[line_of(g)] = 1;
    for (int i = 0; i < 12; i++) begin
      send(port, request_in(g, KIND_READ, 4), tags[i]);
    end
    cycles(20);
    b_min = 80;
    b_max = 80;
    writes = writes_issued;
    command(OP_WRITE_COMMIT, h, 6, STATE_PRIVATE, 0);
    wait_accepted_command();
    hold_responses[port] = 1;
    while (writes_issued == writes && cmd_active) begin
      @(posedge clk);
    end
    held_lines.delete(line_of(g));
    wait_ack("install during a drain");
    send(other, request_in(g, KIND_WRITE, 4), second);
    cycles(30);
    hold_responses[port] = 0;
    wait_tag(other, second);
    rsp = last_response[key_of(other, second)];
    if (rsp[29:9] != outcome(make_entry(4, STATE_PRIVATE), KIND_WRITE, 4)) begin
      fail($sformatf("bank %0d: a check after an install beside a drain got %h", bank, rsp[29:9]));
    end
    wait_quiet("install during a drain");
    b_min = 2;
    b_max = 10;
  endtask

  // A write to one counter clears that counter and leaves every other register as it was.
  task automatic check_counter_clears();
    logic [11:0] counters [11];
    logic [31:0] values [11];
    logic [39:0] g;
    logic [39:0] rsp;
    counters[0] = REG_READ_ERRORS;
    counters[1] = REG_PARITY_ERRORS;
    for (int b = 0; b < 4; b++) begin
      counters[2 + 2 * b] = 12'(REG_HITS0 + 8 * b);
      counters[3 + 2 * b] = 12'(REG_MISSES0 + 8 * b);
    end
    counters[10] = REG_WRITE_ERRORS;
    for (int b = 0; b < 4; b++) begin
      g = granule(b, 250, 2900);
      mem_preset(word_of(g), make_entry(1, STATE_SHARED));
      probe(b, request_in(g, KIND_READ, 1), rsp);
      expect_hit(b, request_in(g, KIND_READ, 1), "granule before the counter test");
    end
    for (int i = 0; i < 11; i++) begin
      apb_read(counters[i], values[i]);
      if (values[i] == 0) begin
        fail($sformatf("counter %h reads 0 before the clearing test", counters[i]));
      end
    end
    apb_write(REG_CTRL, 1);
    for (int i = 0; i < 11; i++) begin
      apb_expect(counters[i], values[i]);
    end
    for (int i = 0; i < 11; i++) begin
      apb_write(counters[i], i % 2 == 0 ? 32'h0 : 32'hFFFF_FFFF);
      apb_expect(counters[i], 0);
      for (int j = i + 1; j < 11; j++) begin
        apb_expect(counters[j], values[j]);
      end
    end
  endtask

  // R7: ERROR RESPONSES, PARITY AND EARLY FAULTS
  task automatic test_errors();
    logic [39:0] g;
    logic [39:0] rsp;
    int tag;
    int reads;
    set_traffic(0, 0, 2, 10, 100);
    bring_up(random_base(), 40'h10_0000_0000);

    // faults decided without a fetch
    g = granule(0, 1, 1);
    expect_probe(0, make_request(g, KIND_RESERVED, 0, 12'd4064, 5'd3), fault_only(CAUSE_KIND), "reserved kind");
    expect_probe(1, make_request(g, KIND_READ, 0, 12'd4064, 5'd1), fault_only(CAUSE_CROSSING), "crossing");
    expect_probe(2, make_request(g, KIND_READ, 0, 12'd4065, 5'd0), fault_only(CAUSE_CROSSING), "crossing by one byte");
    expect_probe(3, make_request(table_limit, KIND_WRITE, 0, 12'd4064, 5'd1), fault_only(CAUSE_CROSSING), "crossing beyond the limit");
    expect_probe(0, make_request(table_limit, KIND_WRITE, 0, 12'd0, 5'd31), fault_only(CAUSE_LIMIT), "limit");
    expect_probe(1, make_request(g, KIND_ATOMIC, 2, 12'd4064, 5'd0),
                 outcome(mem_word(word_of(g)), KIND_ATOMIC, 2), "last sector of a granule");

    // read error faults every waiter and caches nothing
    g = granule(3, 63, 1300);
    set_line_error(g, 1, 0);
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 4; p++) begin
        expect_probe(p, request_in(g, 2'(i), 12'(p)), fault_only(CAUSE_READ_ERROR), "read error");
      end
    end
    set_line_error(g, 0, 0);
    reads = line_reads[line_of(g)];
    expect_probe(0, request_in(g, KIND_READ, 0), outcome(mem_word(word_of(g)), KIND_READ, 0), "after read error");
    if (line_reads[line_of(g)] == reads) begin
      fail("a check after a read error was answered without a table read");
    end

    // parity and bad state from the table
    g = granule(0, 64, 1400);
    mem_preset(word_of(g), make_entry(3, STATE_PRIVATE) ^ 16'h8000);
    expect_probe(0, request_in(g, KIND_READ, 3), outcome(make_entry(3, STATE_PRIVATE) ^ 16'h8000, KIND_READ, 3), "parity");
    reads = line_reads[line_of(g)];
    expect_probe(1, request_in(g, KIND_READ, 3), outcome(make_entry(3, STATE_PRIVATE) ^ 16'h8000, KIND_READ, 3), "parity again");
    if (line_reads[line_of(g)] == reads) begin
      fail("an entry with a parity error was cached");
    end
    g = granule(1, 64, 1401);
    mem_preset(word_of(g), make_entry(2, 3'd6));
    expect_probe(2, request_in(g, KIND_READ, 2), outcome(make_entry(2, 3'd6), KIND_READ, 2), "bad state");

    // write error, waiters answered from a fresh read
    g = granule(2, 65, 1500);
    mem_preset(word_of(g), make_entry(1, STATE_SHARED));
    probe(0, request_in(g, KIND_READ, 1), rsp);
    set_line_error(g, 0, 1);
    read_min = 40;
    read_max = 80;
    command(OP_WRITE_COMMIT, g, 3, STATE_PRIVATE, 0);
    wait_accepted_command();
    for (int i = 0; i < 5; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, request_in(g, 2'(i % 3), 12'(p)), tag);
      end
      cycles(3);
    end
    wait_ack("write error");
    if (last_ack[9:8] != STATUS_WRITE_ERROR) begin
      fail("write-and-commit on an erroring line did not report a write error");
    end
    wait_quiet("write error");
    set_line_error(g, 0, 0);
    read_min = 2;
    read_max = 10;
    expect_probe(3, request_in(g, KIND_WRITE, 0), outcome(make_entry(1, STATE_SHARED), KIND_WRITE, 0), "after write error");

    // a second check after a failed fetch, with the drain running or stopped
    for (int b = 0; b < 4; b++) begin
      for (int parity = 0; parity < 2; parity++) begin
        second_check_after_bad_fetch(b, parity[0], 40, 1);
        for (int offset = 2; offset < 26; offset += 4) begin
          second_check_after_bad_fetch(b, parity[0], offset, 0);
        end
      end
    end

    // installs of another granule of a full set while the drain is stopped
    for (int i = 0; i < 4; i++) begin
      install_during_drain(2, 100 + i);
      install_during_drain(1, 100 + i);
    end

    wait_quiet("errors");
    check_error_counters();
    check_bank_counters();
    check_counter_clears();
  endtask

  // R6, S6: EACH RESET ALONE
  task automatic hub_reset_pulse();
    logic [31:0] data;
    bit error;
    #(0.29);
    rst_n = 0;
    hub_in_reset = 1;
    if (trace) begin
      $display("trace %0d: rst_n asserted", cycle);
    end
    cycles(10);
    sb_reset();
    clear_shadow();
    apb_access(0, REG_ID, 0, data, error);
    if (!error) begin
      fail("APB access completed without pslverr while the hub was in reset");
    end
    cycles(60);
    #(0.41);
    rst_n = 1;
    hub_in_reset = 0;
    rst_released_at = cycle;
    // An APB access straight after the release may still see the hub in reset.
    apb_access(0, REG_ID, 0, data, error);
    if (!error && data != ID_VALUE) begin
      fail($sformatf("ID reads %h in the first access after the hub reset", data));
    end
  endtask

  // A hub reset while an install drain is stopped at stalled ports.
  task automatic reset_in_install_drain(int bank, int joins, logic [51:0] base);
    logic [39:0] g;
    logic [39:0] rsp;
    int writes;
    int tag;
    g = granule(bank, 130 + joins % 8, 11);
    mem_preset(word_of(g), make_entry(1, STATE_SHARED));
    probe(bank, request_in(g, KIND_READ, 1), rsp);
    b_min = 80;
    b_max = 80;
    writes = writes_issued;
    command(OP_WRITE_COMMIT, g, 2, STATE_PRIVATE, 0);
    wait_accepted_command();
    while (writes_issued == writes && cmd_active) begin
      @(posedge clk);
    end
    for (int i = 0; i < joins; i++) begin
      send(i % 4, request_in(g, 2'(i % 3), 12'(2)), tag);
    end
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      hold_responses[p] = 1;
    end
    while (!cmd_b_seen && cmd_active) begin
      @(posedge clk);
    end
    cycles(12);
    hub_reset_pulse();
    for (int p = 0; p < 4; p++) begin
      hold_responses[p] = 0;
    end
    b_min = 20;
    b_max = 200;
    bring_up(base, 40'd12288);
    for (int i = 0; i < 16; i++) begin
      send(i % 4, request_in(g, 2'(i % 3), 12'(2)), tag);
    end
    wait_quiet("after a reset in an install drain");
    expect_probe(bank, request_in(g, KIND_WRITE, 2), outcome(make_entry(2, STATE_PRIVATE), KIND_WRITE, 2),
                 "after a reset in an install drain");
  endtask

  // A hub reset at a chosen point around the end of an install drain.
  task automatic reset_at_drain_end(int offset, logic [51:0] base);
    logic [39:0] g;
    logic [39:0] rsp;
    int writes;
    int tag;
    g = granule(0, 150 + offset, 11);
    mem_preset(word_of(g), make_entry(5, STATE_SHARED));
    probe(0, request_in(g, KIND_READ, 5), rsp);
    b_min = 40;
    b_max = 40;
    writes = writes_issued;
    command(OP_WRITE_COMMIT, g, 6, STATE_SHARED_RO, 0);
    wait_accepted_command();
    while (writes_issued == writes && cmd_active) begin
      @(posedge clk);
    end
    for (int i = 0; i < 6; i++) begin
      send(i % 4, request_in(g, KIND_READ, 6), tag);
    end
    while (!cmd_b_seen && cmd_active) begin
      @(posedge clk);
    end
    cycles(offset);
    hub_reset_pulse();
    b_min = 20;
    b_max = 200;
    bring_up(base, 40'd12288);
    for (int i = 0; i < 8; i++) begin
      send(i % 4, request_in(g, KIND_WRITE, 6), tag);
    end
    wait_quiet("after a reset at the end of a drain");
    expect_probe(1, request_in(g, KIND_READ, 6), outcome(make_entry(6, STATE_SHARED_RO), KIND_READ, 6),
                 "after a reset at the end of a drain");
  endtask

  // A hub reset while the read queued by a release with joins is held.
  task automatic reset_in_release(int bank, logic [51:0] base);
    logic [39:0] g;
    logic [39:0] rsp;
    int port;
    int tag;
    port = (bank + 1) % 4;
    g = granule(bank, 141, 10);
    mem_preset(word_of(g), make_entry(3, STATE_SHARED));
    probe(bank, request_in(g, KIND_READ, 3), rsp);
    hold_responses[port] = 1;
    send(port, request_in(g, KIND_READ, 3), tag);
    cycles(20);
    command(OP_INVALIDATE, g, 4, STATE_SHARED_RO, 1);
    wait_accepted_command();
    cycles(30);
    held_lines[line_of(g)] = 1;
    for (int i = 0; i < 8; i++) begin
      send((port + 1 + i % 3) % 4, request_in(g, KIND_READ, 4), tag);
    end
    cycles(30);
    hold_responses[port] = 0;
    wait_ack("invalidate before a reset");
    cycles(20);
    hub_reset_pulse();
    held_lines.delete();
    bring_up(base, 40'd12288);
    for (int i = 0; i < 16; i++) begin
      send(i % 4, request_in(g, 2'(i % 3), 12'(4)), tag);
    end
    wait_quiet("after a reset in a release");
    expect_probe(bank, request_in(g, KIND_WRITE, 4), outcome(make_entry(4, STATE_SHARED_RO), KIND_WRITE, 4),
                 "after a reset in a release");
  endtask

  // A hub reset that meets an APB access, asserted a chosen time after the access's setup
  // cycle began. One sent with the hub already in reset must end with pslverr, a read that ends
  // without it must return its register, and a write to ID must always end with it. A write that
  // the hub served after its reset would leave TABLE_LIMIT_LO set.
  int refused_in_reset = 0;

  task automatic reset_under_access(real delay_ns, int kind);
    logic [31:0] data;
    bit error;
    bit done;
    bit done_first;
    string access;
    string outcome_text;
    done = 0;
    fork
      begin
        case (kind)
          0: apb_access(0, REG_ID, 0, data, error);
          1: apb_access(1, REG_LIMIT_LO, 32'h0000_5a5a, data, error);
          default: apb_access(1, REG_ID, 32'h0000_5a5a, data, error);
        endcase
        done = 1;
      end
    join_none
    @(posedge apb_psel);
    #(delay_ns - APB_DRIVE_NS);
    done_first = done;
    rst_n = 0;
    hub_in_reset = 1;
    cycles(10);
    sb_reset();
    while (!done) begin
      @(posedge clk);
    end
    clear_shadow();
    case (kind)
      0: access = "read of ID";
      1: access = "write of TABLE_LIMIT_LO";
      default: access = "write of ID";
    endcase
    if (done_first) begin
      outcome_text = "completed before the reset";
    end else begin
      outcome_text = "met the reset";
    end
    if (trace) begin
      $display("trace %0d: APB %s with rst_n %.1f ns after its setup %s: pslverr %0d, data %h", cycle, access, delay_ns,
               outcome_text, error, data);
    end
    refused_in_reset += error;
    if (delay_ns <= 5.0 && !error) begin
      fail($sformatf("APB %s sent %.1f ns into a hub reset completed without pslverr", access, 10.0 - delay_ns));
    end
    if (kind == 0 && done_first && error) begin
      fail("APB read of ID completed with pslverr before the hub reset");
    end
    if (kind == 2 && !error) begin
      fail($sformatf("APB write of ID completed without pslverr in an access that %s, rst_n %.1f ns after its setup",
                     outcome_text, delay_ns));
    end
    if (kind == 0 && !error && data != ID_VALUE) begin
      fail($sformatf("ID reads %h without pslverr in an access that %s, rst_n %.1f ns after its setup", data,
                     outcome_text, delay_ns));
    end
    cycles(40);
    #(0.37);
    rst_n = 1;
    hub_in_reset = 0;
    rst_released_at = cycle;
    wait_alive();
    apb_expect(REG_LIMIT_LO, 32'd0);
  endtask

  task automatic test_reset_hub();
    logic [51:0] base;
    base = random_base();
    make_pool(32, 6, 12);
    set_traffic(20, 10, 20, 200, 70);
    bring_up(base, 40'd12288);
    set_line_error(pool[0], 1, 0);
    commands_on = 1;
    fork
      traffic(5000);
      begin
        cycles(int'(urange(1500, 2500)));
        hub_reset_pulse();
        bring_up(base, 40'd12288);
      end
    join
    wait_quiet("hub reset", 40000);
    check_error_counters();
    apb_expect(REG_STATUS, 32'h3);

    // resets in the middle of an install drain and of a release with joins
    commands_on = 0;
    set_traffic(0, 0, 20, 200, 100);
    reset_in_install_drain(0, 9, base);
    reset_in_install_drain(0, 24, base);
    reset_in_install_drain(2, 40, base);
    reset_in_release(1, base);
    reset_in_release(3, base);
    for (int offset = 0; offset < 18; offset += 2) begin
      reset_at_drain_end(offset, base);
    end
    check_error_counters();

    // resets that meet an APB access
    wait_quiet("before resets under an APB access");
    apb_write(REG_CTRL, 0);
    for (int step = 0; step < 25; step++) begin
      reset_under_access(0.5 + 2.5 * step, step % 3);
    end
    $display("note: %0d of 25 APB accesses around a hub reset ended with pslverr", refused_in_reset);
    bring_up(base, 40'd12288);
    for (int b = 0; b < 4; b++) begin
      logic [39:0] g;
      g = granule(b, 31, 11);
      mem_preset(word_of(g), make_entry(12'(b + 1), STATE_PRIVATE_RO));
      expect_probe(b, request_in(g, KIND_READ, 12'(b + 1)), outcome(make_entry(12'(b + 1), STATE_PRIVATE_RO), KIND_READ,
                   12'(b + 1)), "check after resets under an APB access");
    end
    check_error_counters();
  endtask

  // With test_mode set, both resets come straight from their pins.
  task automatic test_mode_resets(logic [51:0] base);
    logic [39:0] g;
    logic [39:0] rsp;
    wait_quiet("before test mode");
    test_mode = 1;
    hub_reset_pulse();
    bring_up(base, 40'd12288);
    reset_both();
    bring_up(base, 40'd12288);
    for (int b = 0; b < 4; b++) begin
      g = granule(b, 30, 11);
      mem_preset(word_of(g), make_entry(12'(b), STATE_PRIVATE));
      expect_probe(b, request_in(g, KIND_READ, 12'(b)), outcome(make_entry(12'(b), STATE_PRIVATE), KIND_READ, 12'(b)),
                   "check in test mode");
    end
    command(OP_COMMIT_ONLY, g, 1, STATE_SHARED, 1);
    wait_ack("command in test mode");
    expect_probe(0, request_in(g, KIND_WRITE, 2), outcome(make_entry(1, STATE_SHARED), KIND_WRITE, 2), "change in test mode");
    apb_expect(REG_STATUS, 32'h3);

    // Back to functional mode, so the scenarios after the next reset see the synchronisers.
    test_mode = 0;
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    int accepted_before;
    make_pool(32, 6, 12);
    set_traffic(20, 10, 5, 60, 80);
    bring_up(random_base(), 40'd12288);
    commands_on = 1;
    fork
      traffic(5000);
      begin
        for (int round = 0; round < 2; round++) begin
          cycles(1200);
          accepted_before = total_accepted();
          fork
            if (round == 0) begin
              apb_access(0, REG_READ_ERRORS, 0, data, error);
            end else begin
              apb_access(1, REG_CTRL, 1, data, error);
            end
          join_none
          repeat (2) @(posedge pclk);
          #(1.3);
          presetn = 0;
          repeat (6) @(posedge pclk);
          #(2.1);
          presetn = 1;
          // first pclk cycle after the release
          apb_access(0, REG_CTRL, 0, data, error);
          if (error || data != 1) begin
            fail($sformatf("first access after an APB reset alone: CTRL reads %h, pslverr %0d", data, error));
          end
          apb_expect(REG_BASE_LO, {table_base[31:6], 6'd0});
          apb_expect(REG_BASE_HI, {12'd0, table_base[51:32]});
          apb_expect(REG_LIMIT_LO, table_limit[31:0]);
          if (total_accepted() == accepted_before) begin
            fail("checks stopped during an APB reset alone");
          end
        end
      end
    join
    wait_quiet("APB reset");
    check_error_counters();
    check_bank_counters();
    commands_on = 0;
    test_mode_resets(table_base);
  endtask

  // R8, S4: RECONFIGURATION
  task automatic test_config();
    logic [51:0] base_b;
    logic [39:0] rsp;
    logic [31:0] data;
    logic [15:0] fresh;
    bit error;
    int tag;
    base_b = random_base();
    make_pool(48, 8, 20);
    set_traffic(10, 0, 2, 20, 90);
    bring_up(random_base(), 40'h4000);

    // register map
    apb_write(12'h024, 0, 1);
    apb_access(0, 12'h030, 0, data, error);
    if (!error) begin
      fail("read of an unlisted address completed without pslverr");
    end
    apb_write(REG_STATUS, 0, 1);
    apb_write(REG_ID, 0, 1);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(12'h0FF, ID_VALUE);
    apb_expect(12'h001, 1);
    apb_write(12'h003, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 1);

    // table registers refused while enabled
    commands_on = 0;
    fork
      traffic(1500);
      begin
        cycles(200);
        apb_write(REG_BASE_LO, base_b[31:0], 1);
        apb_write(REG_BASE_HI, {12'd0, base_b[51:32]}, 1);
        apb_write(REG_LIMIT_LO, 32'h3000, 1);
        apb_write(REG_LIMIT_HI, 32'h1, 1);
      end
    join
    apb_expect(REG_BASE_LO, {table_base[31:6], 6'd0});
    apb_expect(REG_BASE_HI, {12'd0, table_base[51:32]});
    apb_expect(REG_LIMIT_LO, table_limit[31:0]);
    apb_expect(REG_LIMIT_HI, {24'd0, table_limit[39:32]});
    wait_quiet("traffic before reconfiguration");

    // disabled with fetches outstanding
    read_min = 1500;
    read_max = 1600;
    for (int i = 0; i < 8; i++) begin
      send(i % 4, request_in(granule(i % 4, 200 + i, 10), KIND_READ, 0), tag);
    end
    cycles(100);
    apb_write(REG_CTRL, 0);
    send(0, request_in(pool[0], KIND_READ, 0), tag);
    command(OP_INVALIDATE, pool[1], 0, 0, 0);
    apb_write(REG_BASE_LO, base_b[31:0], 1);
    apb_write(REG_LIMIT_LO, 32'h3000, 1);
    apb_write(REG_CTRL, 1, 1);
    apb_read(REG_STATUS, data);
    if (data[1:0] != 2'b00) begin
      fail($sformatf("STATUS reads %h while disabled with table reads outstanding", data));
    end
    error = 1;
    for (int i = 0; i < 400 && error; i++) begin
      apb_read(REG_STATUS, data);
      error = !data[1];
    end
    if (error) begin
      fail("hub not idle after its table reads returned");
    end
    if (tag_state[0][tag] != 1 || cmd_active) begin
      fail("a check or command was taken while the hub was disabled");
    end

    // unlisted bits read 0
    apb_write(REG_BASE_LO, 32'hFFFF_FFFF);
    apb_write(REG_BASE_HI, 32'hFFFF_FFFF);
    apb_write(REG_LIMIT_HI, 32'hFFFF_FFFF);
    apb_expect(REG_BASE_LO, 32'hFFFF_FFC0);
    apb_expect(REG_BASE_HI, 32'h000F_FFFF);
    apb_expect(REG_LIMIT_HI, 32'h0000_00FF);

    // new table and limit
    configure(base_b, 40'h3000);
    read_min = 2;
    read_max = 20;
    enable_hub();
    wait_quiet("held work after enable");
    traffic(1500);
    wait_quiet("traffic on the new table");

    // enabling clears the cache
    for (int i = 0; i < 16; i++) begin
      probe(i % 4, request_in(pool[i], KIND_READ, 1), rsp);
    end
    apb_write(REG_CTRL, 0);
    for (int i = 0; i < 16; i++) begin
      fresh = make_entry(12'(i % 4), 3'(1 + i % 5));
      mem_write(word_of(pool[i]), fresh);
    end
    enable_hub();
    for (int i = 0; i < 16; i++) begin
      probe(i % 4, request_in(pool[i], KIND_READ, 1), rsp);
    end
    apb_write(REG_CTRL, 1);
    apb_expect(REG_STATUS, 32'h3);
    wait_quiet("reconfiguration");
    for (int b = 0; b < 4; b++) begin
      apb_write(12'(REG_HITS0 + 8 * b), 32'h1234);
      apb_expect(12'(REG_HITS0 + 8 * b), 0);
      apb_write(12'(REG_MISSES0 + 8 * b), 32'h0);
      apb_expect(12'(REG_MISSES0 + 8 * b), 0);
    end
    check_error_counters();
  endtask

  // R6: HUB RESET AT ITS TWO-CYCLE MINIMUM
  // rst_n falls just after a clk edge and stays low for a chosen number of rising edges. From
  // the release until software enables the hub again no ready or valid may be high, except
  // that the interface lets rsp_valid stand until the third edge of the reset and
  // sec_ack_valid until the fifth.
  // The walk of 256 cycles and eight idle cycles, the reset pipeline and one STATUS poll of
  // about 40 cycles.
  localparam int WALK_LIMIT = 400;

  bit reset_watch = 0;
  int reset_assert_cycle;
  int reset_release_cycle;
  bit [4:0] reset_faults_seen;
  bit dropped_keys [int];

  function automatic void reset_fault(int kind, string message);
    if (!reset_faults_seen[kind]) begin
      reset_faults_seen[kind] = 1;
      fail($sformatf("%s, %0d edges after the release of a %0d-cycle hub reset", message, cycle - reset_release_cycle + 1,
                     reset_release_cycle - reset_assert_cycle));
    end
  endfunction

  always @(posedge clk) begin
    int edge_count;
    int key;
    if (reset_watch && rst_n) begin
      edge_count = cycle - reset_assert_cycle + 1;
      if (req_ready != 0) begin
        reset_fault(0, $sformatf("req_ready %b with CTRL.enable 0", req_ready));
      end
      if (sec_cmd_ready) begin
        reset_fault(1, "sec_cmd_ready high with CTRL.enable 0");
      end
      if (axi_arvalid || axi_awvalid || axi_wvalid) begin
        reset_fault(2, $sformatf("AXI valid (AR %b, AW %b, W %b) for work that the reset dropped", axi_arvalid, axi_awvalid,
                                 axi_wvalid));
      end
      if (edge_count >= 4) begin
        for (int p = 0; p < 4; p++) begin
          key = key_of(p, int'(rsp_data[p][8:0]));
          if (rsp_valid[p] && dropped_keys.exists(key)) begin
            reset_fault(3, $sformatf("port %0d: response %h with the tag of a check taken before the reset", p, rsp_data[p]));
          end else if (rsp_valid[p]) begin
            reset_fault(3, $sformatf("port %0d: rsp_valid with response %h", p, rsp_data[p]));
          end
        end
      end
      if (edge_count >= 6 && sec_ack_valid) begin
        reset_fault(4, $sformatf("sec_ack_valid with acknowledgment %h", sec_ack_data));
      end
    end
  end

  task automatic short_reset(int edges);
    @(posedge clk);
    #(0.1);
    // The five edges that sec_ack_valid may take to fall outlast a two-cycle reset, and the
    // controller, reset with the hub, must not take an acknowledgment in them.
    ack_stall_percent = 100;
    rst_n = 0;
    hub_in_reset = 1;
    reset_assert_cycle = cycle;
    clear_shadow();
    #(edges * period_ns + 0.028);
    rst_n = 1;
    hub_in_reset = 0;
    rst_released_at = cycle;
    reset_release_cycle = cycle;
    reset_faults_seen = '0;
    reset_watch = 1;
    if (trace) begin
      $display("trace %0d: rst_n low for %0d edges", cycle, edges);
    end

    // responses taken up to the third edge of the reset answer their checks
    while (cycle < reset_assert_cycle + 3) begin
      @(posedge clk);
    end
    #(0.1);
    dropped_keys.delete();
    foreach (outstanding[key]) begin
      dropped_keys[key] = 1;
    end
    sb_reset();
  endtask

  task automatic command_burst(int stop);
    logic [39:0] gn;
    int pick;
    while (cycle < stop) begin
      if (!cmd_active && command_queue.size() == 0) begin
        gn = pool[rand32() % pool.size()];
        pick = int'(urange(0, 99));
        if (pick < 50) begin
          command(OP_WRITE_COMMIT, gn, 12'(urange(0, 3)), 3'(urange(1, 5)), 0);
        end else if (pick < 80) begin
          command(OP_COMMIT_ONLY, gn, 12'(urange(0, 3)), 3'(urange(1, 5)), 1);
        end else begin
          command(OP_INVALIDATE, gn, 12'(urange(0, 3)), 3'(urange(1, 5)), 1);
        end
      end
      cycles(int'(urange(1, 60)));
    end
  endtask

  task automatic reset_round(int round, int edges, bit commands, logic [51:0] base, logic [39:0] limit);
    logic [31:0] status;
    logic [31:0] data;
    logic [39:0] g;
    bit error;
    int stop;
    int idle_after;

    // traffic on every port, and commands or an idle security port
    stop = cycle + int'(urange(150, 900));
    fork
      port_traffic(0, stop);
      port_traffic(1, stop);
      port_traffic(2, stop);
      port_traffic(3, stop);
      if (commands) begin
        command_burst(stop);
      end
    join_none
    while (cycle < stop) begin
      @(posedge clk);
    end
    $display("note: round %0d: %0d-cycle hub reset with %0d checks and %0d table reads outstanding, command in flight %0d",
             round, edges, outstanding_count(), reads_outstanding, cmd_active);
    short_reset(edges);

    // clearing walk
    idle_after = -1;
    status = '0;
    while (idle_after < 0 && cycle - reset_release_cycle < 3 * WALK_LIMIT) begin
      apb_access(0, REG_STATUS, 0, data, error);
      if (!error) begin
        status = data;
        if (data == 32'h2) begin
          idle_after = cycle - reset_release_cycle;
        end
      end
    end
    if (idle_after < 0) begin
      fail($sformatf("round %0d: STATUS reads %h %0d cycles after the release of a %0d-cycle hub reset, not idle (2)", round,
                     status, cycle - reset_release_cycle, edges));
    end else if (idle_after > WALK_LIMIT) begin
      fail($sformatf("round %0d: STATUS read idle %0d cycles after the release of a %0d-cycle hub reset, limit %0d", round,
                     idle_after, edges, WALK_LIMIT));
    end else begin
      $display("note: round %0d: STATUS read idle %0d cycles after the release", round, idle_after);
    end

    // enable
    if (idle_after >= 0) begin
      configure(base, limit);
    end
    reset_watch = 0;
    ack_stall_percent = 0;
    apb_access(1, REG_CTRL, 1, data, error);
    if (error) begin
      fail($sformatf("round %0d: CTRL.enable = 1 completed with pslverr after a %0d-cycle hub reset", round, edges));
      // A long reset brings the hub back for the next round.
      hub_reset_pulse();
      bring_up(base, limit);
    end else begin
      wait_walk();
    end

    // held and fresh work
    wait_quiet($sformatf("round %0d: checks held over a %0d-cycle hub reset", round, edges));
    for (int b = 0; b < 4; b++) begin
      g = granule(b, 200 + round, 11);
      mem_preset(word_of(g), make_entry(12'(b), STATE_PRIVATE));
      expect_probe((b + round) % 4, request_in(g, KIND_WRITE, 12'(b)), outcome(make_entry(12'(b), STATE_PRIVATE), KIND_WRITE,
                   12'(b)), $sformatf("round %0d: fresh check after a %0d-cycle hub reset", round, edges));
    end
    command(OP_COMMIT_ONLY, g, 5, STATE_SHARED, 1);
    wait_ack($sformatf("round %0d: command after a %0d-cycle hub reset", round, edges));
    expect_probe(round % 4, request_in(g, KIND_READ, 1), outcome(make_entry(5, STATE_SHARED), KIND_READ, 1),
                 $sformatf("round %0d: change after a %0d-cycle hub reset", round, edges));
  endtask

  task automatic test_reset_min();
    logic [51:0] base;
    base = random_base();
    make_pool(24, 4, 8);
    set_traffic(10, 0, 10, 80, 80);
    bring_up(base, 40'd12288);
    reset_round(0, 4, 1, base, 40'd12288);
    for (int round = 1; round < 11; round++) begin
      reset_round(round, 2, round % 2 == 1, base, 40'd12288);
    end
    wait_quiet("resets at the minimum");
    check_bank_counters();
    apb_expect(REG_STATUS, 32'h3);
  endtask

  // R6, S6: APB ACCESS ACROSS A SHORT HUB RESET
  // The setup edge of an APB access falls a chosen time before or after the end of a hub reset of
  // a chosen number of clk edges. A write that completes with pslverr must leave the register at
  // its reset value, one that completes without it must have written it, and a read that
  // completes without pslverr must return the value after the reset.
  // From 2 ns after the release to 1 ns before it, the hub sees the request while in reset or not
  // yet alive and refuses it. From 4 to 7 ns after, it sees the request once alive and serves it,
  // and at 3 ns the phase of pclk decides. Every group of one reset length and one phase must
  // show both outcomes.
  real psel_rise_ns;
  int apb_min_writes [3];  // completed, refused, wrong register value after
  int apb_min_reads [3];   // completed, refused, wrong data or register value

  always @(posedge apb_psel) begin
    psel_rise_ns = $realtime;
  end

  task automatic apb_across_reset(bit write, logic [11:0] addr, logic [31:0] value, real lead_ns, int edges);
    logic [31:0] data;
    logic [31:0] now;
    logic [31:0] expected;
    logic [31:0] mask;
    bit error;
    bit done;
    real setup_ns;
    real release_ns;
    real phase;
    string access;
    string side;
    string ending;
    mask = addr == REG_BASE_LO ? 32'hFFFF_FFC0 : 32'hFFFF_FFFF;
    access = "read of";
    if (write) begin
      access = "write to";
    end
    side = $sformatf("%.1f ns before", lead_ns);
    if (lead_ns < 0.0) begin
      side = $sformatf("%.1f ns after", -lead_ns);
    end
    access = $sformatf("%s %h (setup edge %s the end of a %0d-cycle hub reset)", access, addr, side, edges);
    if (!write) begin
      apb_write(addr, value);
    end

    // The access process takes the next pclk edge, so psel is first sampled one period later.
    // The access is queued a period later still, so that a reset ending after the setup edge
    // can begin after this point.
    repeat (2) @(posedge pclk);
    setup_ns = $realtime + 30.0;
    #(0.5);
    done = 0;
    fork
      begin
        @(posedge pclk);
        #(0.5);
        apb_access(write, addr, value, data, error);
        done = 1;
      end
    join_none

    // rst_n low for exactly `edges` rising edges of clk, released lead_ns after the setup edge
    release_ns = setup_ns + lead_ns;
    phase = release_ns - clk_edge_ns - $floor((release_ns - clk_edge_ns) / period_ns) * period_ns;
    if (phase < 0.01 || phase > period_ns - 0.01) begin
      release_ns += 0.02;
      phase = release_ns - clk_edge_ns - $floor((release_ns - clk_edge_ns) / period_ns) * period_ns;
    end
    #(release_ns - phase - edges * period_ns + 0.1 - $realtime);
    rst_n = 0;
    hub_in_reset = 1;
    #(release_ns - $realtime);
    rst_n = 1;
    hub_in_reset = 0;
    rst_released_at = cycle;
    while (!done) begin
      @(posedge pclk);
    end
    clear_shadow();
    if (psel_rise_ns < setup_ns - 10.01 + APB_DRIVE_NS || psel_rise_ns > setup_ns - 9.99 + APB_DRIVE_NS) begin
      fail($sformatf("bench: psel rose at %.3f ns, planned %.3f ns", psel_rise_ns, setup_ns - 10.0 + APB_DRIVE_NS));
    end
    if (trace) begin
      $display("trace %0d: APB %s: pslverr %0d, data %h", cycle, access, error, data);
    end

    // register after the reset
    wait_alive();
    apb_read(addr, now);
    expected = write && !error ? value & mask : 32'h0;
    if (write) begin
      apb_min_writes[0]++;
      apb_min_writes[1] += error;
      apb_min_writes[2] += now != expected;
    end else begin
      apb_min_reads[0]++;
      apb_min_reads[1] += error;
      apb_min_reads[2] += (!error && data != 32'h0) || now != expected;
    end
    if (!write && !error && data != 32'h0) begin
      fail($sformatf("APB %s completed without pslverr and returned %h, not the value 0 after the reset", access, data));
    end
    ending = "without pslverr";
    if (error) begin
      ending = "with pslverr";
    end
    if (now != expected) begin
      fail($sformatf("APB %s of %h completed %s, then the register reads %h, expected %h", access, value, ending, now,
                     expected));
    end
  endtask

  task automatic test_reset_apb_min();
    int lengths [4];
    real lead;
    int writes_before [2];
    int reads_before [2];
    int refused_writes;
    int served_writes;
    int refused_reads;
    int served_reads;
    lengths = '{2, 3, 5, 12};
    for (int i = 0; i < 3; i++) begin
      apb_min_writes[i] = 0;
      apb_min_reads[i] = 0;
    end
    wait_alive();
    wait_walk();
    apb_expect(REG_CTRL, 0);
    for (int shift = 0; shift < 3; shift++) begin
      if (shift > 0) begin
        // pclk moved by a third of a clk period, between accesses
        @(posedge pclk);
        pclk_stretch_ns = 0.37;
        repeat (2) @(posedge pclk);
      end
      foreach (lengths[i]) begin
        writes_before = '{apb_min_writes[0], apb_min_writes[1]};
        reads_before = '{apb_min_reads[0], apb_min_reads[1]};
        for (int step = 0; step <= 8; step++) begin
          lead = -7.0 + 1.0 * step;
          apb_across_reset(1, REG_BASE_LO, rand32() | 32'h4000_0040, lead, lengths[i]);
          apb_across_reset(1, REG_LIMIT_LO, rand32() | 32'h0000_0001, lead, lengths[i]);
          apb_across_reset(0, REG_BASE_LO, rand32() | 32'h4000_0040, lead, lengths[i]);
        end

        // both outcomes in every group
        refused_writes = apb_min_writes[1] - writes_before[1];
        served_writes = apb_min_writes[0] - writes_before[0] - refused_writes;
        refused_reads = apb_min_reads[1] - reads_before[1];
        served_reads = apb_min_reads[0] - reads_before[0] - refused_reads;
        if (refused_writes == 0 || served_writes == 0 || refused_reads == 0 || served_reads == 0) begin
          fail($sformatf("APB sweep across %0d-cycle hub resets (phase step %0d): %0d writes refused, %0d served, %0d reads refused, %0d served; each must be above 0",
                         lengths[i], shift, refused_writes, served_writes, refused_reads, served_reads));
        end
      end
    end
    $display("note: writes across a short hub reset: %0d, %0d refused with pslverr, %0d served, %0d with a wrong register value after",
             apb_min_writes[0], apb_min_writes[1], apb_min_writes[0] - apb_min_writes[1], apb_min_writes[2]);
    $display("note: reads across a short hub reset: %0d, %0d refused with pslverr, %0d served, %0d with wrong data", apb_min_reads[0],
             apb_min_reads[1], apb_min_reads[0] - apb_min_reads[1], apb_min_reads[2]);
    wait_walk();
    apb_expect(REG_STATUS, 32'h2);
  endtask

  // R2: EVERY WAITER OF A BANK ON ONE GRANULE
  // With the granule's table read held, a bank takes its 512 waiters and fills the CHK_CREDITS
  // places of its input buffer, and each requester port fills its two-entry buffer.
  localparam int BANK_WAITERS = 512;
  localparam int PORT_PLACES = 2;

  int flood_stop;

  task automatic flood(int port, logic [39:0] gn);
    int tag;
    while (cycle < flood_stop) begin
      if (port_queue[port].size() < 4) begin
        send(port, request_in(gn, 2'(urange(0, 2)), 12'(port)), tag);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic test_waiters_512();
    logic [39:0] g;
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    logic [31:0] hits_held;
    logic [31:0] misses_held;
    int bank;
    int taken;
    int expected;
    int answered_before;
    int accepted_before;
    set_traffic(0, 0, 2, 8, 100);
    bring_up(random_base(), 40'h10_0000_0000);
    bank = int'(urange(0, 3));
    g = granule(bank, 77, 4321);
    mem_preset(word_of(g), make_entry(12'(bank), STATE_PRIVATE));
    bank_counts(bank, hits_before, misses_before);
    answered_before = answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3];
    accepted_before = total_accepted();

    // flood with the read held
    held_lines[line_of(g)] = 1;
    flood_stop = NEVER;
    fork
      flood(0, g);
      flood(1, g);
      flood(2, g);
      flood(3, g);
    join_none
    wait_admission_stall(taken);
    flood_stop = cycle;
    expected = BANK_WAITERS + CHK_CREDITS + 4 * PORT_PLACES;
    $display("note: %0d checks of one granule of bank %0d taken with its table read held", taken, bank);
    if (taken != expected) begin
      fail($sformatf("%0d checks of one granule taken with its table read held, expected %0d (%0d waiters, %0d in the bank's input buffer, %0d in each port buffer)",
                     taken, expected, BANK_WAITERS, CHK_CREDITS, PORT_PLACES));
    end
    bank_counts(bank, hits_held, misses_held);
    if (misses_held - misses_before != BANK_WAITERS || hits_held != hits_before) begin
      fail($sformatf("bank %0d counted %0d misses and %0d hits with the read held, expected %0d misses, one for each waiter",
                     bank, misses_held - misses_before, hits_held - hits_before, BANK_WAITERS));
    end
    if (line_reads[line_of(g)] != 1) begin
      fail($sformatf("granule %h was read %0d times for one list of waiters", g, line_reads[line_of(g)]));
    end

    // release and answer every check once
    held_lines.delete();
    wait_quiet("waiters of one granule");
    if (answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3] - answered_before
        != total_accepted() - accepted_before) begin
      fail($sformatf("%0d responses for %0d checks of one granule", answered_count[0] + answered_count[1] + answered_count[2]
                     + answered_count[3] - answered_before, total_accepted() - accepted_before));
    end
    if (line_reads[line_of(g)] != 1) begin
      fail($sformatf("granule %h was read %0d times for one list of waiters", g, line_reads[line_of(g)]));
    end
    check_bank_counters();
    check_error_counters();
  endtask

  // VECTORS FROM THE REFERENCE MODEL
  typedef struct {
    int index;
    logic [39:0] rsp;
  } expected_t;

  logic [127:0] vectors [0:4095];
  expected_t expected_rsp [int][$];
  int expected_ack_index [$];
  logic [15:0] expected_ack [$];
  string vector_file;

  task automatic vector_quiet(int index);
    int start;
    int key;
    expected_t item;
    start = cycle;
    while ((busy() || ack_log.size() < expected_ack.size()) && cycle - start < 40000) begin
      @(posedge clk);
    end
    if (busy()) begin
      fail($sformatf("%s vector %0d: not quiet after 40000 cycles", vector_file, index));
      report_outstanding(vector_file);
    end
    foreach (received[i]) begin
      key = key_of(int'(received[i][41:40]), int'(received[i][8:0]));
      if (expected_rsp.exists(key) && expected_rsp[key].size() > 0) begin
        item = expected_rsp[key].pop_front();
        if (item.rsp != received[i][39:0]) begin
          fail($sformatf("%s vector %0d: port %0d response %h, expected %h", vector_file, item.index,
                         received[i][41:40], received[i][39:0], item.rsp));
        end
      end else begin
        fail($sformatf("%s before vector %0d: extra response %h on port %0d", vector_file, index, received[i][39:0],
                       received[i][41:40]));
      end
    end
    foreach (expected_rsp[k]) begin
      foreach (expected_rsp[k][i]) begin
        fail($sformatf("%s vector %0d: no response on port %0d for tag %0d", vector_file, expected_rsp[k][i].index,
                       k / 512, k % 512));
      end
    end
    foreach (expected_ack[i]) begin
      if (i >= ack_log.size()) begin
        fail($sformatf("%s vector %0d: no acknowledgment", vector_file, expected_ack_index[i]));
      end else if (ack_log[i] != expected_ack[i]) begin
        fail($sformatf("%s vector %0d: acknowledgment %h, expected %h", vector_file, expected_ack_index[i], ack_log[i],
                       expected_ack[i]));
      end
    end
    if (ack_log.size() > expected_ack.size()) begin
      fail($sformatf("%s before vector %0d: %0d extra acknowledgments", vector_file, index, ack_log.size() - expected_ack.size()));
    end
    received.delete();
    expected_rsp.delete();
    ack_log.delete();
    expected_ack.delete();
    expected_ack_index.delete();
  endtask

  task automatic run_vector_file(string name);
    logic [127:0] v;
    logic [31:0] data;
    bit error;
    int port;
    int tag;
    expected_t item;
    command_t item_cmd;
    vector_file = name;
    foreach (vectors[i]) begin
      vectors[i] = '0;
    end
    $readmemh(name, vectors);
    mem_clear();
    vectors_mode = 1;
    fixed_tags = 1;
    reset_both();
    wait_alive();
    wait_walk();
    for (int i = 0; i < 4096; i++) begin
      v = vectors[i];
      case (v[127:124])
        4'd0: begin
          vector_quiet(i);
          break;
        end
        4'd1: mem_write(word_of(v[39:0]), v[55:40]);
        4'd2: set_line_error(v[39:0], v[40], v[41]);
        4'd3: begin
          port = int'(v[81:80]);
          tag = int'(v[TAG_LSB +: TAG_W]);
          if (tag_state[port][tag] == 0) begin
            tag_state[port][tag] = 1;
          end
          port_queue[port].push_back(v[79:0]);
        end
        4'd4: begin
          item_cmd.cmd = v[95:0];
          item_cmd.backdoor = 0;
          command_queue.push_back(item_cmd);
        end
        4'd5: vector_quiet(i);
        4'd6: begin
          item.index = i;
          item.rsp = v[39:0];
          expected_rsp[key_of(int'(v[41:40]), int'(v[8:0]))].push_back(item);
        end
        4'd7: begin
          expected_ack.push_back(v[15:0]);
          expected_ack_index.push_back(i);
        end
        4'd8: begin
          apb_access(1, v[43:32], v[31:0], data, error);
          if (error != v[44]) begin
            fail($sformatf("%s vector %0d: APB write to %h ended with pslverr %0d", name, i, v[43:32], error));
          end
        end
        4'd9: begin
          apb_access(0, v[43:32], 0, data, error);
          if (error != v[44] || (!error && data != v[31:0])) begin
            fail($sformatf("%s vector %0d: APB read of %h gave %h, pslverr %0d", name, i, v[43:32], data, error));
          end
        end
        default: fail($sformatf("%s vector %0d: unknown operation %0d", name, i, v[127:124]));
      endcase
    end
    vectors_mode = 0;
    fixed_tags = 0;
  endtask

  task automatic test_vectors();
    string list;
    string line;
    string names [$];
    int fd;
    int length;
    if (!$value$plusargs("cases=%s", list)) begin
      list = "tests/cases/index.txt";
    end
    // Without a list file the bench runs the files that the generator writes today.
    fd = $fopen(list, "r");
    if (fd == 0) begin
      names = '{"tests/cases/permissions.hex", "tests/cases/faults.hex", "tests/cases/commands.hex", "tests/cases/cache.hex"};
    end
    while (fd != 0 && $fgets(line, fd) > 0) begin
      length = line.len();
      while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r" || line[length - 1] == " ")) begin
        length--;
      end
      line = line.substr(0, length - 1);
      if (length > 0 && line[0] != "#") begin
        names.push_back({"tests/cases/", line});
      end
    end
    if (fd != 0) begin
      $fclose(fd);
    end
    foreach (names[i]) begin
      fd = $fopen(names[i], "r");
      if (fd == 0) begin
        fail($sformatf("vector file %s cannot be opened", names[i]));
      end else begin
        $fclose(fd);
      end
    end
    if (names.size() == 0) begin
      fail($sformatf("no vector files listed in %s", list));
    end
    set_traffic(10, 10, 0, 30, 80);
    foreach (names[i]) begin
      run_vector_file(names[i]);
    end
    $display("note: %0d vector files executed", names.size());
  endtask

  initial begin
    string test;
    int seed;
    rst_n = 0;
    presetn = 0;
    test_mode = 0;
    cycle = 0;
    errors = 0;
    hub_in_reset = 1;
    rst_released_at = 0;
    rst_asserted_at = NEVER;
    ctrl_writes = 0;
    disabled_at = 0;
    command_id = 8'h10;
    measure_latency = 0;
    max_latency = 0;
    fixed_tags = 0;
    vectors_mode = 0;
    cmd_active = 0;
    hold_all = 0;
    commands_on = 0;
    old_answers = 0;
    reads_issued = 0;
    reads_outstanding = 0;
    max_reads_outstanding = 0;
    writes_issued = 0;
    acks = 0;
    last_ack = '0;
    last_ack_cycle = 0;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 512; t++) begin
        tag_state[p][t] = 0;
      end
      gap_percent[p] = 0;
      stall_percent[p] = 0;
      hold_responses[p] = 0;
      next_tag[p] = 0;
      stalled_offers[p] = 0;
      accepted_count[p] = 0;
      answered_count[p] = 0;
    end
    clear_shadow();
    set_traffic(0, 0, 0, 0, 100);
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    seed_random(seed);
    reset_both();
    case (test)
      "random": selected = RUN_RANDOM;
      "workload": selected = RUN_WORKLOAD;
      "drain": selected = RUN_DRAIN;
      "races": selected = RUN_RACES;
      "capacity": selected = RUN_CAPACITY;
      "changes": selected = RUN_CHANGES;
      "errors": selected = RUN_ERRORS;
      "reset_hub": selected = RUN_RESET_HUB;
      "reset_apb": selected = RUN_RESET_APB;
      "config": selected = RUN_CONFIG;
      "vectors": selected = RUN_VECTORS;
      "reset_min": selected = RUN_RESET_MIN;
      "reset_apb_min": selected = RUN_RESET_APB_MIN;
      "waiters_512": selected = RUN_WAITERS;
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

  // Each run has a process of its own, which keeps each compiled function a moderate size. The
  // run sits inside a case item because the simulator may cut a long process into pieces, and
  // a fork must not be cut from its join.
  initial begin
    int stall;
    wait (selected == RUN_RANDOM);
    case (selected)
      RUN_RANDOM: begin
        if (!$value$plusargs("stall=%d", stall)) begin
          stall = 20;
        end
        test_random(12000, stall);
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_WORKLOAD);
    case (selected)
      RUN_WORKLOAD: begin
        test_workload();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_DRAIN);
    case (selected)
      RUN_DRAIN: begin
        test_drain();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_RACES);
    case (selected)
      RUN_RACES: begin
        test_races();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_CAPACITY);
    case (selected)
      RUN_CAPACITY: begin
        test_capacity();
        reset_both();
        test_waiters_512();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_CHANGES);
    case (selected)
      RUN_CHANGES: begin
        test_changes();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_ERRORS);
    case (selected)
      RUN_ERRORS: begin
        test_errors();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_RESET_HUB);
    case (selected)
      RUN_RESET_HUB: begin
        test_reset_hub();
        reset_both();
        test_reset_min();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_RESET_APB);
    case (selected)
      RUN_RESET_APB: begin
        test_reset_apb();
        reset_both();
        test_reset_apb_min();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_CONFIG);
    case (selected)
      RUN_CONFIG: begin
        test_config();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_VECTORS);
    case (selected)
      RUN_VECTORS: begin
        test_vectors();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_RESET_MIN);
    case (selected)
      RUN_RESET_MIN: begin
        test_reset_min();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_RESET_APB_MIN);
    case (selected)
      RUN_RESET_APB_MIN: begin
        test_reset_apb_min();
        finish_run();
      end
      default: begin
      end
    endcase
  end

  initial begin
    wait (selected == RUN_WAITERS);
    case (selected)
      RUN_WAITERS: begin
        test_waiters_512();
        finish_run();
      end
      default: begin
      end
    endcase
  end

endmodule
