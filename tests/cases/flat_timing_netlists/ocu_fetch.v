module ocu_fetch (clk);
  input clk;
endmodule
