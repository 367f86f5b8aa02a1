// APB slave that hands each access to the register file by a four-phase handshake.
module ocu_hub_apb_slave (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,             // held until the acknowledge is seen
  output logic [9:0]  address,             // word address, held with the request
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge_async,
  input  logic [31:0] read_data_async,     // held while the acknowledge is high
  input  logic        error_async,
  input  logic        alive_async
);

  logic        acknowledge_sync;
  logic        alive_sync;
  logic [1:0]  settle_q;
  logic        request_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic [31:0] write_data_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        start;
  logic        done;
  logic [1:0]  byte_offset_unused;  // the registers are whole words

  // SYNCHRONISERS FROM THE HUB
  ocu_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .in_async (acknowledge_async),
    .out_sync (acknowledge_sync)
  );

  ocu_sync u_alive_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .in_async (alive_async),
    .out_sync (alive_sync)
  );

  // The synchronisers restart from zero after presetn, so no access is decided until their
  // second stage holds a sampled value.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // A new request waits for the previous acknowledge to fall.
  assign start = apb_psel & settle_q[1] & ~request_q & ~pready_q & ~acknowledge_sync;
  assign done = request_q & acknowledge_sync;

  // HANDSHAKE AND COMPLETION
  // A raised request always waits for its acknowledge. Alive is sampled at the same pclk edge as
  // the acknowledge, and it is then low only if the hub answered without serving the request or
  // was reset after serving it, so the access completes with pslverr.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (start && !alive_sync) begin
      pready_q <= 1'b1;
      pslverr_q <= 1'b1;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (done) begin
      request_q <= 1'b0;
      pready_q <= 1'b1;
      pslverr_q <= error_async | ~alive_sync;
    end else if (apb_penable) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end
  end

  // HELD ACCESS
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      address_q <= 10'd0;
      write_q <= 1'b0;
      write_data_q <= 32'd0;
    end else if (start) begin
      address_q <= apb_paddr[11:2];
      write_q <= apb_pwrite;
      write_data_q <= apb_pwdata;
    end
  end

  assign byte_offset_unused = apb_paddr[1:0];

  // READ DATA
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      prdata_q <= 32'd0;
    end else if (done) begin
      prdata_q <= read_data_async;
    end
  end

  assign request = request_q;
  assign address = address_q;
  assign write = write_q;
  assign write_data = write_data_q;
  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule
