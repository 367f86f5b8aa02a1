module ocu_tb_apb (
  input  logic pclk,
  input  logic presetn,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic pready,
  input  logic pslverr
);
  import ocu_tb_pkg::*;

  localparam int WAIT_LIMIT = 200;

  bit aborted;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    aborted = 0;
  end

  // The master shares presetn, so an access in progress is dropped with it.
  always @(negedge presetn) begin
    psel <= 0;
    penable <= 0;
  end

  // The master drives its outputs and reads the slave's a short time after each rising edge of
  // pclk. Outputs driven at the edge itself reached the slave at that same edge in one form of
  // the design and at the next edge in another, which moved every access by a pclk cycle.
  task automatic next_edge();
    @(posedge pclk);
    #(APB_DRIVE_NS);
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    int waits;
    aborted = 0;
    rdata = '0;
    error = 0;
    next_edge();
    while (!presetn) begin
      next_edge();
    end
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    next_edge();
    penable = presetn;

    // the slave's outputs as the next edge takes them
    waits = 0;
    forever begin
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        next_edge();
        aborted = !presetn;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB access to %h took more than %0d wait states", addr, WAIT_LIMIT));
        break;
      end
      next_edge();
    end
    error = error || aborted || waits > WAIT_LIMIT;
    psel = 0;
    penable = 0;
  endtask

endmodule
