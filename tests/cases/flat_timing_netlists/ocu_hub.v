module ocu_hub (clk);
  input clk;

  ocu_bank u_bank0 (.clk(clk));
  ocu_fetch u_fetch (.clk(clk));
endmodule
