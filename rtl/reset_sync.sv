// Reset synchronizer: asynchronous assertion, release on the clock.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,         // raw reset pin, active low
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage_n;
  logic second_stage_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // Shift mode drives the reset straight from the pin, so scan controls it.
  assign reset_out_n = scan_mode ? reset_in_n : second_stage_n;

endmodule
