(* techmap_celltype = "$sdffe" *)
module sdffe_to_sdffce (CLK, SRST, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter SRST_POLARITY = 1'b1;
  parameter SRST_VALUE = 0;
  parameter EN_POLARITY = 1'b1;

  input CLK;
  input SRST;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire reset_active = (SRST == SRST_POLARITY);
  wire enable_active = (EN == EN_POLARITY);

  \$sdffce #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .SRST_POLARITY(1'b1),
    .SRST_VALUE(SRST_VALUE),
    .EN_POLARITY(1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .SRST(reset_active),
    .EN(enable_active | reset_active),
    .D(D),
    .Q(Q)
  );
endmodule
