// Reset synchroniser giving a fully synchronous reset and an early output gate.
module ocu_reset_sync #(
  parameter int HOLD = 0             // clk cycles that rst_sync_n and rst_gate_n release after rst_first_n
) (
  input  logic clk,
  input  logic arst_n,               // raw reset pin
  input  logic test_mode,
  output logic rst_first_n,          // asserts and releases two clk edges after the pin
  output logic rst_sync_n,           // asserts with rst_first_n, releases HOLD cycles after it
  output logic rst_gate_n            // asserts at once, releases with rst_sync_n
);

  localparam int STAGES = 2 + HOLD;

  logic [STAGES-1:0] sync_stages;
  logic [STAGES-1:0] gate_stages;

  // SYNCHRONOUS ASSERTION AND RELEASE
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[STAGES-2:0], arst_n};
  end

  // IMMEDIATE ASSERTION
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      gate_stages <= '0;
    end else begin
      gate_stages <= {gate_stages[STAGES-2:0], 1'b1};
    end
  end

  // Scan takes the resets straight from the pin.
  assign rst_first_n = test_mode ? arst_n : sync_stages[1];
  assign rst_sync_n = test_mode ? arst_n : &sync_stages[STAGES-1:1];
  assign rst_gate_n = test_mode ? arst_n : gate_stages[STAGES-1];

endmodule
