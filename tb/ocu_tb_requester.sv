module ocu_tb_requester #(
  parameter int PORT = 0
) (
  input  logic clk,
  output logic req_valid,
  input  logic req_ready,
  output logic [79:0] req_data,
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic [39:0] rsp_data
);
  import ocu_pkg::*;
  import ocu_tb_pkg::*;

  bit held_valid;
  logic [39:0] held_data;
  logic [79:0] head;
  bit offer;

  initial begin
    req_valid = 0;
    req_data = '0;
    rsp_ready = 0;
    held_valid = 0;
    held_data = '0;
  end

  always @(posedge clk) begin
    // HANDSHAKES
    if (req_valid && req_ready) begin
      sb_accept(PORT, req_data);
      void'(port_queue[PORT].pop_front());
    end
    if (req_valid && !req_ready) begin
      stalled_offers[PORT]++;
    end
    // A netlist's random start can show a response before the first reset
    // has acted, which is not judged.
    if (rsp_valid && rsp_ready && hub_reset_released) begin
      sb_response(PORT, rsp_data);
    end

    // A stalled response must stay as it is until it is taken.
    if (held_valid && (!rsp_valid || rsp_data != held_data)) begin
      fail($sformatf("port %0d: response %h changed or was withdrawn while rsp_ready was low", PORT, held_data));
    end
    held_valid = rsp_valid && !rsp_ready && !hub_in_reset;
    held_data = rsp_data;

    // NEXT REQUEST
    if (!(req_valid && !req_ready)) begin
      offer = 0;
      if (port_queue[PORT].size() > 0 && !chance(gap_percent[PORT])) begin
        head = port_queue[PORT][0];
        offer = !fixed_tags || tag_state[PORT][head[TAG_LSB +: TAG_W]] != 2;
      end
      req_valid <= offer;
      if (offer) begin
        req_data <= head;
      end
    end
    rsp_ready <= !hold_responses[PORT] && !chance(stall_percent[PORT]);
  end

endmodule
