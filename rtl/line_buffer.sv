// One template line of up to 1,024 pixels in a 128x64 register file.
module line_buffer (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,          // held until the next read
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_regfile (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

  // The macro leaves a read of the word written in the same cycle undefined.
  always_ff @(posedge clk) begin
    read_write_apart: assert (!(read_enable && write_enable && read_address == write_address));
  end

endmodule
