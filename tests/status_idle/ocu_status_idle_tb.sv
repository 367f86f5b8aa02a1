module ocu_status_idle_tb;
  import ocu_pkg::*;
  import ocu_tb_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int SAMPLE_PCLKS = 8;         // pclk edges from a trial's anchor to its STATUS read
  localparam int MISS_LATENCY = 6;         // table read latency in the miss sweep
  localparam int SHOW_LAG = 1;             // cycles that STATUS may take to show an accepted check

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real phase_ns;

  initial begin
    clk = 0;
    #(0.2);
    forever begin
      clk = 1;
      #(0.555);
      clk = 0;
      #(0.556);
    end
  end

  // pclk is locked to exactly nine clk periods, so every read of a sweep samples the hub at the
  // same distance from its anchor. The phase is a plusarg and must not put pclk edges on clk edges.
  initial begin
    if (!$value$plusargs("phase_ns=%f", phase_ns)) begin
      phase_ns = 0.35;
    end
    pclk = 0;
    #(phase_ns);
    forever begin
      pclk = 1;
      #(4.999);
      pclk = 0;
      #(5.0);
    end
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
  assign test_mode = 1'b0;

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


  // CYCLE COUNT
  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    cycle <= cycle + 1;
  end

  // SCENARIOS
  localparam int HIT = 0;
  localparam int MISS = 1;
  localparam int BANKS = 2;

  int sample_delay;                        // clk edges from a trial's anchor to the STATUS capture
  int fault_cycle = NEVER;                 // first cycle after acceptance that read idle in flight
  int first_error_cycle = NEVER;
  logic [39:0] resident [4];               // granule cached in each bank

  function automatic void problem(string message);
    if (first_error_cycle == NEVER) begin
      first_error_cycle = cycle;
    end
    fail(message);
  endfunction

  task automatic finish_run();
    if (fault_cycle != NEVER) begin
      $display("STATUS IDLE FAIL %0d", fault_cycle);
      $fatal(1, "STATUS[1] read idle while a check was in flight");
    end else if (errors != 0) begin
      $display("STATUS IDLE FAIL %0d", first_error_cycle == NEVER ? cycle : first_error_cycle);
      $fatal(1, "%0d errors", errors);
    end
    $display("STATUS IDLE PASS");
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // REGISTER ACCESS
  task automatic apb_write(logic [11:0] addr, logic [31:0] data, output bit error);
    logic [31:0] unused;
    u_apb.access(1, addr, data, unused, error);
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    u_apb.access(0, REG_STATUS, 0, status, error);
    if (error) begin
      problem("APB read of STATUS: pslverr");
    end
  endtask

  task automatic wait_alive();
    logic [31:0] data;
    bit error;
    error = 1;
    for (int i = 0; i < 100 && error; i++) begin
      u_apb.access(0, REG_ID, 0, data, error);
    end
    if (error || data != ID_VALUE) begin
      problem($sformatf("ID not readable after reset (last read %h, pslverr %0d)", data, error));
    end
  endtask

  task automatic wait_walk();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_status(status);
      if (!status[2]) begin
        return;
      end
    end
    problem("clearing walk (STATUS bit 2) did not end");
  endtask

  // Enabling is refused until the hub has been idle for eight cycles, so it is retried.
  task automatic enable_hub();
    bit error;
    error = 1;
    for (int i = 0; i < 20 && error; i++) begin
      apb_write(REG_CTRL, 1, error);
      if (error) begin
        cycles(40);
      end
    end
    if (error) begin
      problem("CTRL.enable refused 20 times");
    end
    enabled = 1;
    close_all(cycle);
    wait_walk();
  endtask

  task automatic bring_up(logic [51:0] base, logic [39:0] limit);
    bit error;
    bit refused;
    wait_alive();
    wait_walk();
    refused = 0;
    apb_write(REG_BASE_LO, base[31:0], error);
    refused |= error;
    apb_write(REG_BASE_HI, {12'd0, base[51:32]}, error);
    refused |= error;
    apb_write(REG_LIMIT_LO, limit[31:0], error);
    refused |= error;
    apb_write(REG_LIMIT_HI, {24'd0, limit[39:32]}, error);
    refused |= error;
    if (refused) begin
      problem("a table register write was refused after reset");
    end
    table_base = base;
    table_limit = limit;
    enable_hub();
  endtask

  // CHECKS
  task automatic send(int port, logic [39:0] gn, output int tag);
    logic [79:0] req;
    tag = free_tag(port);
    tag_state[port][tag] = 1;
    req = make_request(gn, KIND_READ, 12'd0, 12'd0, 5'd0);
    req[TAG_LSB +: TAG_W] = 9'(tag);
    port_queue[port].push_back(req);
  endtask

  task automatic wait_quiet();
    int start;
    start = cycle;
    while ((outstanding_count() != 0 || port_queue[0].size() + port_queue[1].size() + port_queue[2].size()
            + port_queue[3].size() != 0) && cycle - start < 5000) begin
      @(posedge clk);
    end
    if (outstanding_count() != 0) begin
      problem($sformatf("%0d checks without a response after 5000 cycles", outstanding_count()));
    end
    cycles(24);
  endtask

  task automatic launch(int scenario, int trial_index, output int tags [4], output bit used [4]);
    for (int p = 0; p < 4; p++) begin
      used[p] = 0;
      tags[p] = 0;
    end
    case (scenario)
      HIT: begin
        send(0, resident[0], tags[0]);
        used[0] = 1;
      end
      MISS: begin
        mem_preset(word_of(granule(1, trial_index % 256, 2000 + trial_index)), entry_of(12'd0, STATE_SHARED));
        send(1, granule(1, trial_index % 256, 2000 + trial_index), tags[1]);
        used[1] = 1;
      end
      default: begin
        for (int p = 0; p < 4; p++) begin
          send(p, resident[p], tags[p]);
          used[p] = 1;
        end
      end
    endcase
  endtask

  // CALIBRATION
  // A write of CTRL.enable to 0 takes effect at the edge at which a read issued at the same
  // point would capture STATUS. req_ready comes from a register, so it is seen low one edge later.
  task automatic calibrate();
    int anchor;
    int fall;
    bit error;
    wait_quiet();
    @(posedge pclk);
    anchor = cycle;
    fall = NEVER;
    fork
      begin
        repeat (SAMPLE_PCLKS - 1) @(posedge pclk);
        apb_write(REG_CTRL, 0, error);
      end
      begin
        while (fall == NEVER && cycle - anchor < 400) begin
          @(negedge clk);
          if (!req_ready[0]) begin
            fall = cycle - 1;
          end
        end
      end
    join
    enabled = 0;
    if (error || fall == NEVER) begin
      problem($sformatf("CTRL write of 0 not seen at l2s0_req_ready (pslverr %0d)", error));
      sample_delay = 9 * SAMPLE_PCLKS;
    end else begin
      sample_delay = fall - 1 - anchor;
    end
    $display("note: phase %0.3f ns, STATUS is captured %0d clk edges after the anchor", phase_ns, sample_delay);
    enable_hub();
  endtask

  // TRIAL
  // The check is launched offset clk edges after the first clk edge that follows a pclk edge, and
  // STATUS is read from the same pclk edge.
  task automatic trial(int scenario, int offset, output int after, output bit idle, output int window);
    int anchor;
    int tags [4];
    bit used [4];
    int accepted;
    int answered;
    int start;
    logic [31:0] status;
    wait_quiet();
    @(posedge pclk);
    anchor = cycle;
    fork
      begin
        repeat (SAMPLE_PCLKS - 1) @(posedge pclk);
        read_status(status);
      end
      begin
        repeat (offset + 1) @(posedge clk);
        @(negedge clk);
        launch(scenario, offset, tags, used);
      end
    join
    start = cycle;
    for (int p = 0; p < 4; p++) begin
      while (used[p] && tag_state[p][tags[p]] != 0 && cycle - start < 5000) begin
        @(posedge clk);
      end
    end
    accepted = NEVER;
    answered = 0;
    for (int p = 0; p < 4; p++) begin
      if (used[p]) begin
        if (tag_state[p][tags[p]] != 0) begin
          problem($sformatf("port %0d tag %0d: no response", p, tags[p]));
        end else begin
          accepted = last_accept_cycle[key_of(p, tags[p])] < accepted ? last_accept_cycle[key_of(p, tags[p])] : accepted;
          answered = last_response_cycle[key_of(p, tags[p])] > answered ? last_response_cycle[key_of(p, tags[p])] : answered;
        end
      end
    end
    if (status[0] != 1 || status[2] != 0) begin
      problem($sformatf("STATUS reads %h during a sweep", status));
    end
    after = anchor + sample_delay - accepted;
    window = answered - accepted;
    idle = status[1];
  endtask

  // SWEEP
  // Each trial moves the check one cycle earlier against the read, so the reads cover every
  // cycle from before acceptance to well after the response, once each.
  task automatic sweep(int scenario, string name);
    bit idle_at [int];
    int window_at [int];
    int after;
    bit idle;
    int window;
    int shortest;
    int longest;
    int busy_first;
    int busy_last;
    string gaps;
    shortest = NEVER;
    longest = 0;
    for (int offset = 0; offset <= sample_delay + 4; offset++) begin
      trial(scenario, offset, after, idle, window);
      if (idle_at.exists(after)) begin
        problem($sformatf("%s: two trials captured STATUS %0d cycles after acceptance", name, after));
      end
      idle_at[after] = idle;
      window_at[after] = window;
      shortest = window < shortest ? window : shortest;
      longest = window > longest ? window : longest;
    end

    busy_first = NEVER;
    busy_last = -NEVER;
    foreach (idle_at[r]) begin
      if (!idle_at[r]) begin
        busy_first = r < busy_first ? r : busy_first;
        busy_last = r > busy_last ? r : busy_last;
      end
    end
    for (int r = -2; r <= longest + 4; r++) begin
      if (!idle_at.exists(r)) begin
        problem($sformatf("%s: no read captured STATUS %0d cycles after acceptance", name, r));
      end
    end

    // JUDGEMENT
    gaps = "";
    foreach (idle_at[r]) begin
      if (idle_at[r] && ((r > SHOW_LAG && r <= window_at[r]) || (r > busy_first && r < busy_last))) begin
        gaps = {gaps, $sformatf(" %0d", r)};
        fault_cycle = r < fault_cycle ? r : fault_cycle;
      end
      if (!idle_at[r] && r <= 0) begin
        problem($sformatf("%s: STATUS busy %0d cycles before the check was accepted", name, -r));
      end
      if (!idle_at[r] && r > window_at[r] + 16) begin
        problem($sformatf("%s: STATUS still busy %0d cycles after acceptance, %0d after the response", name, r,
                          r - window_at[r]));
      end
    end
    $display("note: %s, phase %0.3f ns: %0d reads, response %0d to %0d cycles after acceptance, STATUS busy from %0d to %0d, idle in flight at:%s",
             name, phase_ns, idle_at.num(), shortest, longest, busy_first, busy_last, gaps == "" ? " none" : gaps);
  endtask

  // RUN
  initial begin
    int tag;
    rst_n = 0;
    presetn = 0;
    hub_in_reset = 1;
    hub_reset_released = 0;
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 0;
      stall_percent[p] = 0;
      hold_responses[p] = 0;
      resident[p] = granule(p, 7, 1);
    end
    read_min = MISS_LATENCY;
    read_max = MISS_LATENCY;
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_min = 1;
    b_max = 1;
    ack_stall_percent = 0;
    seed_random(1);

    cycles(30);
    #(0.31);
    presetn = 1;
    cycles(3);
    #(0.17);
    rst_n = 1;
    hub_in_reset = 0;
    hub_reset_released = 1;

    bring_up(52'h0_0012_3456_7840, 40'h100_0000);
    calibrate();
    for (int p = 0; p < 4; p++) begin
      mem_preset(word_of(resident[p]), entry_of(12'd0, STATE_SHARED));
      send(p, resident[p], tag);
    end
    wait_quiet();

    sweep(HIT, "hit");
    sweep(MISS, "miss");
    sweep(BANKS, "four banks");
    finish_run();
  end

endmodule
