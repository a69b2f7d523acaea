// Kit clock gate for synthesis, in place of the behavioural wrapper
module dru_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clock
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clock)
  );

endmodule
