// Register file in the hub clock domain: configuration, status and event counters.
module ocu_hub_regs
  import ocu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // HANDSHAKE WITH THE APB SLAVE
  input  logic              request_async,
  input  logic [9:0]        address_async,     // held while the request is high
  input  logic              write_async,
  input  logic [31:0]       write_data_async,
  output logic              acknowledge,
  output logic [31:0]       read_data,
  output logic              error,
  output logic              alive,

  // CONFIGURATION
  output logic              enable,
  output logic              ports_open,        // enabled, with no clearing walk running
  output logic [PA_W-7:0]   table_base,        // TABLE_BASE[51:6]
  output logic [GN_W-1:0]   table_limit,

  // IDLE AND EVENTS
  input  logic [3:0]        bank_idle,
  input  logic              fetch_idle,
  input  logic              top_empty,
  input  logic [3:0]        cnt_hit,
  input  logic [3:0]        cnt_miss,
  input  logic [3:0]        cnt_parity,
  input  logic              cnt_read_err,
  input  logic              cnt_write_err
);

  // REGISTER WORDS
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_BASE_LO = 10'h002;
  localparam logic [9:0] ADDR_BASE_HI = 10'h003;
  localparam logic [9:0] ADDR_LIMIT_LO = 10'h004;
  localparam logic [9:0] ADDR_LIMIT_HI = 10'h005;
  localparam logic [9:0] ADDR_READ_ERRORS = 10'h006;
  localparam logic [9:0] ADDR_WRITE_ERRORS = 10'h007;
  localparam logic [9:0] ADDR_PARITY_ERRORS = 10'h008;
  localparam logic [6:0] ADDR_BANK_GROUP = 7'h02;      // words 0x10 to 0x17
  localparam logic [9:0] ADDR_ID = 10'h03f;
  localparam logic [31:0] ID_VALUE = 32'h0c40_0100;

  logic                 request_sync;
  logic                 alive_q;
  logic                 busy_q;
  logic                 acknowledge_q;
  logic [9:0]           address_q;
  logic                 write_q;
  logic [31:0]          write_data_q;
  logic [31:0]          read_data_q;
  logic                 error_q;
  logic                 start;
  logic                 decline;

  logic                 enable_q;
  logic                 walk_q;
  logic [PA_W-7:0]      base_q;
  logic [GN_W-1:0]      limit_q;
  logic                 hub_idle_q;
  logic                 top_empty_q;
  logic [3:0]           idle_count_q;
  logic                 idle_long;
  logic [2:0]           parity_sum_q;

  logic [31:0]          read_value;
  logic                 refused;
  logic                 bank_group;
  logic [1:0]           bank_index;
  logic                 commit;
  logic                 enable_rise;
  logic                 table_locked;
  logic [31:0]          read_errors;
  logic [31:0]          write_errors;
  logic [31:0]          parity_errors;
  logic [3:0][31:0]     bank_hits;
  logic [3:0][31:0]     bank_misses;

  // HANDSHAKE
  // The request synchroniser and the acknowledge are outside the hub reset, so the four phases
  // keep their order through it and a request that meets the reset is still answered.
  ocu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .in_async (request_async),
    .out_sync (request_sync)
  );

  // Alive falls with a hub reset and rises once the request is seen low with no acknowledge
  // outstanding, so a request raised before the reset is never served. Until then each request
  // is acknowledged unserved, and the APB side, which samples alive low with that acknowledge,
  // completes it with pslverr.
  assign start = alive_q & request_sync & ~busy_q & ~acknowledge_q;
  assign decline = ~alive_q & request_sync & ~acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      alive_q <= alive_q | (~request_sync & ~acknowledge_q);
      busy_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    acknowledge_q <= busy_q | decline | (acknowledge_q & request_sync);
  end

  // HELD ACCESS, CAPTURED IN THIS DOMAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_q <= 10'd0;
      write_q <= 1'b0;
      write_data_q <= 32'd0;
    end else if (start) begin
      address_q <= address_async;
      write_q <= write_async;
      write_data_q <= write_data_async;
    end
  end

  // DECODE
  assign bank_group = (address_q[9:3] == ADDR_BANK_GROUP);
  assign bank_index = address_q[2:1];
  assign table_locked = enable_q | ~fetch_idle;

  always_comb begin
    read_value = 32'd0;
    refused = 1'b0;
    case (address_q)
      ADDR_CTRL: begin
        read_value = {31'd0, enable_q};
        refused = write_q & write_data_q[0] & ~enable_q & ~idle_long;
      end
      ADDR_STATUS: begin
        read_value = {29'd0, walk_q, hub_idle_q, enable_q};
        refused = write_q;
      end
      ADDR_BASE_LO: begin
        read_value = {base_q[25:0], 6'd0};
        refused = write_q & table_locked;
      end
      ADDR_BASE_HI: begin
        read_value = {12'd0, base_q[45:26]};
        refused = write_q & table_locked;
      end
      ADDR_LIMIT_LO: begin
        read_value = limit_q[31:0];
        refused = write_q & table_locked;
      end
      ADDR_LIMIT_HI: begin
        read_value = {24'd0, limit_q[39:32]};
        refused = write_q & table_locked;
      end
      ADDR_READ_ERRORS: begin
        read_value = read_errors;
      end
      ADDR_WRITE_ERRORS: begin
        read_value = write_errors;
      end
      ADDR_PARITY_ERRORS: begin
        read_value = parity_errors;
      end
      ADDR_ID: begin
        read_value = ID_VALUE;
        refused = write_q;
      end
      default: begin
        if (bank_group) begin
          read_value = address_q[0] ? bank_misses[bank_index] : bank_hits[bank_index];
        end else begin
          refused = 1'b1;
        end
      end
    endcase
  end

  // A write changes state only in its access cycle and only when it is not refused.
  assign commit = busy_q & write_q & ~refused;
  assign enable_rise = commit & (address_q == ADDR_CTRL) & write_data_q[0] & ~enable_q;

  // ACCESS RESULT
  // Not reset, because the APB side may still take it on an acknowledge raised before a hub
  // reset. It changes only when the next request is served.
  always_ff @(posedge clk) begin
    if (busy_q) begin
      read_data_q <= read_value;
      error_q <= refused;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      base_q <= '0;
      limit_q <= '0;
    end else if (commit) begin
      case (address_q)
        ADDR_CTRL: begin
          enable_q <= write_data_q[0];
        end
        ADDR_BASE_LO: begin
          base_q[25:0] <= write_data_q[31:6];
        end
        ADDR_BASE_HI: begin
          base_q[45:26] <= write_data_q[19:0];
        end
        ADDR_LIMIT_LO: begin
          limit_q[31:0] <= write_data_q;
        end
        ADDR_LIMIT_HI: begin
          limit_q[39:32] <= write_data_q[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // IDLE AND CLEARING WALK
  // The walk counts as running from reset or an accepted enable until the hub has been idle for
  // eight cycles. A bank holds idle low for its whole walk, and the eight cycles cover the delay
  // of enable and reset into the banks. The requester ports stay closed until then, so that
  // STATUS shows the walk and not the traffic after it.
  // The banks register their idle flags, so a check that has just left the crossbar for a bank's
  // input buffer shows in neither flag for one cycle. The top's empty flag is therefore also
  // taken from the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_idle_q <= 1'b0;
      top_empty_q <= 1'b0;
      idle_count_q <= 4'd0;
      walk_q <= 1'b1;
    end else begin
      hub_idle_q <= (&bank_idle) & fetch_idle & top_empty & top_empty_q;
      top_empty_q <= top_empty;
      if (!hub_idle_q || enable_rise) begin
        idle_count_q <= 4'd0;
      end else if (!idle_long) begin
        idle_count_q <= idle_count_q + 4'd1;
      end
      walk_q <= enable_rise | (walk_q & ~idle_long);
    end
  end

  assign idle_long = idle_count_q[3];

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_sum_q <= 3'd0;
    end else begin
      parity_sum_q <= 3'(cnt_parity[0]) + 3'(cnt_parity[1]) + 3'(cnt_parity[2]) + 3'(cnt_parity[3]);
    end
  end

  ocu_hub_counter u_read_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (commit & (address_q == ADDR_READ_ERRORS)),
    .step  (cnt_read_err),
    .value (read_errors)
  );

  ocu_hub_counter u_write_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (commit & (address_q == ADDR_WRITE_ERRORS)),
    .step  (cnt_write_err),
    .value (write_errors)
  );

  ocu_hub_counter #(
    .STEP_W (3)
  ) u_parity_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (commit & (address_q == ADDR_PARITY_ERRORS)),
    .step  (parity_sum_q),
    .value (parity_errors)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank

    ocu_hub_counter u_hits (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (commit & bank_group & (bank_index == 2'(b)) & ~address_q[0]),
      .step  (cnt_hit[b]),
      .value (bank_hits[b])
    );

    ocu_hub_counter u_misses (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (commit & bank_group & (bank_index == 2'(b)) & address_q[0]),
      .step  (cnt_miss[b]),
      .value (bank_misses[b])
    );

  end

  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;
  assign error = error_q;
  assign alive = alive_q;
  assign enable = enable_q;
  assign ports_open = enable_q & ~walk_q;
  assign table_base = base_q;
  assign table_limit = limit_q;

endmodule
