// Check bank partition: ownership cache, pending granules, waiters and responses.
module ocu_bank
  import ocu_pkg::*;
#(
  parameter int PEND_DEPTH = 33
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic enable,
  input  logic [GN_W-1:0] table_limit,
  input  logic chk_valid,
  input  logic [CHK_W-1:0] chk_data,
  output logic chk_credit,
  output logic rsp_valid,
  output logic [1:0] rsp_port,
  output logic [RSP_W-1:0] rsp_data,
  input  logic [3:0] rsp_ack,
  output logic miss_valid,
  output logic [PEND_IDX_W-1:0] miss_pend,
  output logic [GN_W-1:0] miss_gn,
  input  logic miss_credit,
  input  logic fill_valid,
  input  logic [PEND_IDX_W-1:0] fill_pend,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic fill_error,
  output logic fill_done,
  input  logic chg_valid,
  input  logic [1:0] chg_op,
  input  logic [GN_W-1:0] chg_gn,
  input  logic [ENTRY_W-1:0] chg_entry,
  output logic chg_ack,
  output logic idle,
  output logic cnt_hit,
  output logic cnt_miss,
  output logic cnt_parity
);

  localparam int PEND_COUNT_W = $clog2(PEND_DEPTH + 1);
  localparam int WAITER_COUNT_W = $clog2(WAITERS / 2 + 1);
  localparam int LIST_COUNT_W = $clog2(WAITERS + 1);
  localparam int CREDIT_W = $clog2(RSP_CREDITS + 1);

  // pin registers
  logic reset_n;
  logic enable_q;
  logic [GN_W-1:0] table_limit_q;
  logic [3:0] rsp_ack_q;
  logic miss_credit_q;
  logic fill_held;
  logic fill_known;                      // the fill's granule has been read
  logic fill_lookup;
  logic [GN_W-1:0] fill_gn;
  logic [PEND_IDX_W-1:0] fill_pend_q;
  logic [ENTRY_W-1:0] fill_entry_q;
  logic fill_error_q;
  logic chg_held;
  logic [1:0] chg_op_q;
  logic [GN_W-1:0] chg_gn_q;
  logic [ENTRY_W-1:0] chg_entry_q;

  // walk and input buffer
  logic walk_start;
  logic walk_active;
  logic [SET_W-1:0] walk_set;
  logic initial_credits;
  logic clear;
  logic head_valid;
  logic [CHK_W-1:0] head_data;
  logic pop;
  logic input_busy;

  // pipeline
  logic fill_take;
  logic chg_take;
  logic b2_miss;
  logic b2_fill;
  logic b2_block;
  logic b2_install;
  logic b2_release;
  logic [GN_W-1:0] b2_gn;
  logic [PEND_IDX_W-1:0] b2_pend;
  logic [ENTRY_W-1:0] b2_entry;
  logic b2_error;
  logic [WAITER_PAYLOAD_W-1:0] b2_payload;
  logic b2_response_valid;
  logic [1:0] b2_response_port;
  logic [RSP_USED_W-1:0] b2_response_data;
  logic hit_event;
  logic parity_event;
  logic pipeline_busy;

  // pending table and miss queue
  logic fill_blocked;
  logic [WAITER_IDX_W-1:0] join_link;
  logic [WAITER_IDX_W-1:0] list_head;
  logic [LIST_COUNT_W-1:0] list_count;
  logic push_valid;
  logic [PEND_IDX_W-1:0] push_pend;
  logic issue;
  logic [PEND_IDX_W-1:0] issue_pend;
  logic [GN_W-1:0] read_gn;
  logic [PEND_COUNT_W-1:0] pend_free;
  logic fetch_wait;
  logic pending_busy;

  // waiters and drain
  logic [WAITER_IDX_W-1:0] new_waiter;
  logic read_want;
  logic read_grant;
  logic [WAITER_IDX_W-1:0] read_index;
  logic [WAITER_IDX_W-1:0] read_link;
  logic [WAITER_PAYLOAD_W-1:0] read_payload;
  logic [WAITER_COUNT_W-1:0] waiter_free_low;
  logic [WAITER_COUNT_W-1:0] waiter_free_high;
  logic drain_response_valid;
  logic [1:0] drain_response_port;
  logic [RSP_USED_W-1:0] drain_response_data;
  logic fill_active;
  logic install_active;
  logic block_drain_active;

  // responses and changes
  logic credit_ready;
  logic [CREDIT_W-1:0] outstanding [4];
  logic response_busy;
  logic change_busy;

  // RESET AND PIN REGISTERS
  // The reset arrives synchronised and is registered once more at the pin.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      rsp_ack_q <= '0;
      miss_credit_q <= 1'b0;
      fill_held <= 1'b0;
      fill_known <= 1'b0;
      chg_held <= 1'b0;
    end else begin
      enable_q <= enable;
      rsp_ack_q <= rsp_ack;
      miss_credit_q <= miss_credit;
      fill_held <= fill_held ? !fill_take : fill_valid;
      fill_known <= fill_held & !fill_take;
      chg_held <= chg_held ? !chg_take : chg_valid;
    end
  end

  // A fill or change operation is held at the pins until it enters B0. The
  // next one comes only after fill_done or chg_ack. A fill reads its granule
  // from the pending table in its first cycle here, and may enter B0 from the
  // second.
  always_ff @(posedge clk) begin
    table_limit_q <= table_limit;
    if (!fill_held) begin
      fill_pend_q <= fill_pend;
      fill_entry_q <= fill_entry;
      fill_error_q <= fill_error;
    end
    if (fill_lookup) begin
      fill_gn <= read_gn;
    end
    if (!chg_held) begin
      chg_op_q <= chg_op;
      chg_gn_q <= chg_gn;
      chg_entry_q <= chg_entry;
    end
  end

  assign fill_lookup = fill_held & !fill_known;
  assign scan_out = '0;

  // CLEARING WALK
  ocu_bank_walk u_walk (
    .clk(clk),
    .reset_n(reset_n),
    .enable(enable_q),
    .start(walk_start),
    .active(walk_active),
    .set(walk_set),
    .initial_credits(initial_credits)
  );

  assign clear = !reset_n | walk_start;

  // INPUT BUFFER
  ocu_bank_input u_input (
    .clk(clk),
    .reset_n(reset_n),
    .chk_valid(chk_valid),
    .chk_data(chk_data),
    .pop(pop),
    .initial_credits(initial_credits),
    .head_valid(head_valid),
    .head_data(head_data),
    .chk_credit(chk_credit),
    .busy(input_busy)
  );

  // STAGES B0 TO B2
  ocu_bank_pipeline #(
    .PEND_DEPTH(PEND_DEPTH)
  ) u_pipeline (
    .clk(clk),
    .reset_n(reset_n),
    .walk_active(walk_active),
    .walk_set(walk_set),
    .table_limit(table_limit_q),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .fill_held(fill_known),
    .fill_pend(fill_pend_q),
    .fill_entry(fill_entry_q),
    .fill_error(fill_error_q),
    .fill_gn(fill_gn),
    .fill_take(fill_take),
    .chg_held(chg_held),
    .chg_op(chg_op_q),
    .chg_gn(chg_gn_q),
    .chg_entry(chg_entry_q),
    .chg_take(chg_take),
    .credit_ready(credit_ready),
    .pend_free(pend_free),
    .waiter_free_low(waiter_free_low),
    .waiter_free_high(waiter_free_high),
    .drain_want(read_want),
    .b2_miss(b2_miss),
    .b2_fill(b2_fill),
    .b2_block(b2_block),
    .b2_install(b2_install),
    .b2_release(b2_release),
    .b2_gn(b2_gn),
    .b2_pend(b2_pend),
    .b2_entry(b2_entry),
    .b2_error(b2_error),
    .b2_payload(b2_payload),
    .fill_blocked(fill_blocked),
    .response_valid(b2_response_valid),
    .response_port(b2_response_port),
    .response_data(b2_response_data),
    .hit_event(hit_event),
    .parity_event(parity_event),
    .busy(pipeline_busy)
  );

  // PENDING GRANULES
  ocu_bank_pending #(
    .PEND_DEPTH(PEND_DEPTH)
  ) u_pending (
    .clk(clk),
    .reset_n(reset_n),
    .clear(clear),
    .b2_miss(b2_miss),
    .b2_fill(b2_fill),
    .b2_block(b2_block),
    .b2_install(b2_install),
    .b2_release(b2_release),
    .b2_gn(b2_gn),
    .b2_pend(b2_pend),
    .new_waiter(new_waiter),
    .join_link(join_link),
    .fill_blocked(fill_blocked),
    .list_head(list_head),
    .list_count(list_count),
    .push_valid(push_valid),
    .push_pend(push_pend),
    .issue(issue),
    .issue_pend(issue_pend),
    .fill_lookup(fill_lookup),
    .fill_read_pend(fill_pend_q),
    .read_gn(read_gn),
    .free_count(pend_free),
    .fetch_wait(fetch_wait),
    .busy(pending_busy)
  );

  ocu_bank_miss #(
    .PEND_DEPTH(PEND_DEPTH)
  ) u_miss (
    .clk(clk),
    .reset_n(reset_n),
    .push_valid(push_valid),
    .push_pend(push_pend),
    .credit(miss_credit_q),
    .read_busy(fill_lookup),
    .issue(issue),
    .issue_pend(issue_pend),
    .issue_gn(read_gn),
    .miss_valid(miss_valid),
    .miss_pend(miss_pend),
    .miss_gn(miss_gn)
  );

  // WAITERS AND DRAIN
  ocu_bank_waiters u_waiters (
    .clk(clk),
    .clear(clear),
    .join_valid(b2_miss),
    .join_link(join_link),
    .join_payload(b2_payload),
    .join_index(new_waiter),
    .read_valid(read_grant),
    .read_index(read_index),
    .read_link(read_link),
    .read_payload(read_payload),
    .free_low(waiter_free_low),
    .free_high(waiter_free_high)
  );

  ocu_bank_drain u_drain (
    .clk(clk),
    .reset_n(reset_n),
    .fill_load(b2_fill),
    .install_load(b2_install),
    .list_head(list_head),
    .list_count(list_count),
    .entry(b2_entry),
    .error(b2_error),
    .blocked(fill_blocked),
    .read_want(read_want),
    .read_grant(read_grant),
    .read_index(read_index),
    .read_link(read_link),
    .read_payload(read_payload),
    .response_valid(drain_response_valid),
    .response_port(drain_response_port),
    .response_data(drain_response_data),
    .fill_active(fill_active),
    .install_active(install_active),
    .block_drain_active(block_drain_active),
    .fill_done(fill_done)
  );

  // RESPONSES
  ocu_bank_response u_response (
    .clk(clk),
    .reset_n(reset_n),
    .admit(pop),
    .refund(b2_miss),
    .drain_want(read_want),
    .drain_grant(read_grant),
    .admit_ready(credit_ready),
    .ack(rsp_ack_q),
    .b2_valid(b2_response_valid),
    .b2_port(b2_response_port),
    .b2_data(b2_response_data),
    .drain_valid(drain_response_valid),
    .drain_port(drain_response_port),
    .drain_data(drain_response_data),
    .rsp_valid(rsp_valid),
    .rsp_port(rsp_port),
    .rsp_data(rsp_data),
    .outstanding(outstanding),
    .busy(response_busy)
  );

  // CHANGE ACKNOWLEDGMENT
  ocu_bank_change u_change (
    .clk(clk),
    .reset_n(reset_n),
    .block_done(b2_block),
    .install_done(b2_install),
    .release_done(b2_release),
    .fetch_wait(fetch_wait),
    .block_drain_active(block_drain_active),
    .fill_active(fill_active),
    .install_active(install_active),
    .outstanding(outstanding),
    .ack(rsp_ack_q),
    .chg_ack(chg_ack),
    .busy(change_busy)
  );

  // STATUS AND COUNTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
      cnt_hit <= 1'b0;
      cnt_miss <= 1'b0;
      cnt_parity <= 1'b0;
    end else begin
      idle <= !(walk_active | input_busy | fill_held | chg_held | pipeline_busy | pending_busy | fill_active | install_active | response_busy | change_busy);
      cnt_hit <= hit_event;
      cnt_miss <= b2_miss;
      cnt_parity <= parity_event;
    end
  end

endmodule
