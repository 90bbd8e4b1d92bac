// One bank of the current-level window, with its read data register.
module window_bank (
  input  logic         clk,                // window clock, behind the window busy gate
  input  logic         rst_sync_n,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_out;
  logic         read_pending;

  // PORT SHARING
  // A read and a write in one cycle go to the read. The writer sees the same
  // read_enable and keeps its word for a later cycle.
  assign ram_enable = read_enable | write_enable;
  assign ram_write = write_enable & ~read_enable;
  assign ram_address = read_enable ? read_address : write_address;

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (ram_enable),
    .we_in  (ram_write),
    .addr_in(ram_address),
    .wd_in  (write_data),
    .rd_out (ram_out)
  );

  // READ DATA REGISTER
  // The macro promises nothing about rd_out after the cycle that follows a read,
  // so the word is always taken then, whether or not the sampler is stalled.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= ram_out;
    end
  end

endmodule
