// Integrated clock gate with test enable and reset held open.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,              // synchronized reset of the domain, active high
  output logic gclk
);

  // Every flop behind the gate must see edges during reset, so the reset opens it.
  logic enable_or_reset;

  assign enable_or_reset = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable_or_reset),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
