// Reset synchronisers of both clock domains and the reset registers towards the partitions.
module ocu_hub_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       rst_sync_n,
  output logic       rst_gate_n,
  output logic       prst_sync_n,
  output logic [3:0] bank_rst_n,
  output logic       fetch_rst_n
);

  logic       partition_rst_n;
  logic       apb_first_unused;  // equal to prst_sync_n
  logic       apb_gate_unused;   // the APB outputs need no early gate
  logic [3:0] bank_rst_q;
  logic       fetch_rst_q;

  // SYNCHRONISERS
  // The partitions take the hub reset two registers later than it leaves the synchroniser,
  // one here and one at their pins. The top's registers and the output gate are held that much
  // longer, so that the top is in reset for every edge at which a partition is, and no ready or
  // valid of a partition passes the gate before its register has been reset.
  ocu_reset_sync #(
    .HOLD (2)
  ) u_hub_sync (
    .clk         (clk),
    .arst_n      (rst_n),
    .test_mode   (test_mode),
    .rst_first_n (partition_rst_n),
    .rst_sync_n  (rst_sync_n),
    .rst_gate_n  (rst_gate_n)
  );

  ocu_reset_sync u_apb_sync (
    .clk         (pclk),
    .arst_n      (presetn),
    .test_mode   (test_mode),
    .rst_first_n (apb_first_unused),
    .rst_sync_n  (prst_sync_n),
    .rst_gate_n  (apb_gate_unused)
  );

  // ONE REGISTER PER PARTITION
  // Each partition gets its own copy, placed towards it, and registers it again at its pin.
  always_ff @(posedge clk) begin
    bank_rst_q <= {4{partition_rst_n}};
    fetch_rst_q <= partition_rst_n;
  end

  assign bank_rst_n = bank_rst_q;
  assign fetch_rst_n = fetch_rst_q;

endmodule
