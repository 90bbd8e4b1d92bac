// Unit testbench of one window bank and its SRAM model.
`timescale 1ns/1ps

module tb_bank;

  logic         clk = 1'b0;
  logic         rst_sync_n;
  logic         read_enable;
  logic [7:0]   read_address;
  logic         write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic [127:0] read_data;
  int           errors;

  always #0.5 clk = ~clk;

  // Inputs change 0.1 ns after an edge, away from the sampling edge.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  window_bank u_bank (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .read_enable  (read_enable),
    .read_address (read_address),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  task automatic write_word(input logic [7:0] address, input logic [127:0] data);
    write_enable = 1'b1;
    write_address = address;
    write_data = data;
    step();
    write_enable = 1'b0;
  endtask

  // The word is in read_data two edges after the read is presented.
  task automatic read_word(input logic [7:0] address, input logic [127:0] want, input string what);
    read_enable = 1'b1;
    read_address = address;
    step();
    read_enable = 1'b0;
    step();
    if (read_data !== want) begin
      $error("%s: read %h, expected %h", what, read_data, want);
      errors++;
    end
  endtask

  initial begin
    logic [127:0] first;
    logic [127:0] second;
    errors = 0;
    first = {4{32'hA5A5_0F0F}};
    second = {4{32'h5A5A_F0F0}};
    rst_sync_n = 1'b0;
    read_enable = 1'b0;
    write_enable = 1'b0;
    read_address = '0;
    write_address = '0;
    write_data = '0;
    repeat (3) step();
    rst_sync_n = 1'b1;
    step();

    // overwrite, not OR
    write_word(8'd17, first);
    write_word(8'd17, second);
    read_word(8'd17, second, "second write");

    // read data holds through writes and idle cycles
    write_word(8'd17, first);
    repeat (5) step();
    if (read_data !== second) begin
      $error("read data changed without a read");
      errors++;
    end
    read_word(8'd17, first, "third write");

    // a read and a write in one cycle: the read wins and the write is lost
    write_word(8'd40, first);
    read_enable = 1'b1;
    read_address = 8'd40;
    write_enable = 1'b1;
    write_address = 8'd40;
    write_data = second;
    step();
    read_enable = 1'b0;
    write_enable = 1'b0;
    step();
    if (read_data !== first) begin
      $error("read beside a write returned %h", read_data);
      errors++;
    end
    read_word(8'd40, first, "write that lost to a read");

    // back-to-back reads of two addresses
    write_word(8'd1, first);
    write_word(8'd2, second);
    read_enable = 1'b1;
    read_address = 8'd1;
    step();
    read_address = 8'd2;
    step();
    read_enable = 1'b0;
    if (read_data !== first) begin
      $error("first of two reads returned %h", read_data);
      errors++;
    end
    step();
    if (read_data !== second) begin
      $error("second of two reads returned %h", read_data);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
