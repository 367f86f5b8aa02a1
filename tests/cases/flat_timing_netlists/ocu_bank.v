module ocu_bank (clk);
  input clk;

  NOT_A_CELL u_register (.CLK(clk));
endmodule
