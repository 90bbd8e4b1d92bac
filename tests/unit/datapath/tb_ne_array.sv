// Unit testbench of ne_array against sums from the reference model.
`timescale 1ns/1ps
module tb_ne_array;
  import emei_rpt_pkg::*;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic ll_valid = 1'b0;
  logic ll_accumulate = 1'b0;
  logic ll_end = 1'b0;
  logic [6:0][8:0] ll_v = '0;
  logic [STRIP_BITS-1:0] ll_strip = '0;
  logic ne_clear = 1'b0;
  logic ne_pass_end;
  logic ne_idle;
  logic [STRIP_BITS-1:0] acc_rd_strip = '0;
  logic [4:0] acc_rd_index = '0;
  logic [ACC_BITS-1:0] acc_rd_data;

  always #5 clk = ~clk;

  ne_array dut (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (1'b0),
    .ll_valid     (ll_valid),
    .ll_accumulate(ll_accumulate),
    .ll_end       (ll_end),
    .ll_v         (ll_v),
    .ll_strip     (ll_strip),
    .ne_clear     (ne_clear),
    .ne_pass_end  (ne_pass_end),
    .ne_idle      (ne_idle),
    .acc_rd_strip (acc_rd_strip),
    .acc_rd_index (acc_rd_index),
    .acc_rd_data  (acc_rd_data)
  );

  // Inputs change just after the edge, as they would from flops.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  int errors = 0;
  int pass_ends = 0;

  always @(posedge clk) begin
    if (ne_pass_end) pass_ends++;
  end

  task automatic check_read(input int strip, input int index, input logic [ACC_BITS-1:0] expected);
    acc_rd_strip = STRIP_BITS'(strip);
    acc_rd_index = 5'(index);
    step();
    if (acc_rd_data !== expected) begin
      if (errors < 30) begin
        $display("ERROR strip %0d index %0d: %010x, expected %010x", strip, index, acc_rd_data, expected);
      end
      errors++;
    end
  endtask

  initial begin
    string path;
    int file;
    int passes;
    int seed;
    int bubbles;
    if (!$value$plusargs("vectors=%s", path)) path = "ne.hex";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bubbles=%d", bubbles)) bubbles = 1;
    void'($urandom(seed));
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(file, "%h", passes));

    repeat (5) step();
    rst_sync_n = 1'b1;
    step();

    for (int n = 0; n < passes; n++) begin
      int items;
      int ends_before;

      // Clear, then a sample in the first cycle after it.
      ne_clear = 1'b1;
      step();
      ne_clear = 1'b0;

      void'($fscanf(file, "%h", items));
      for (int i = 0; i < items; i++) begin
        int strip, accumulate;
        int v [7];
        void'($fscanf(file, "%h %h %h %h %h %h %h %h %h", strip, accumulate, v[0], v[1], v[2], v[3],
                      v[4], v[5], v[6]));
        ll_valid = 1'b1;
        ll_accumulate = 1'(accumulate);
        ll_strip = STRIP_BITS'(strip);
        for (int k = 0; k < 7; k++) ll_v[k] = 9'(v[k]);
        step();
        ll_valid = 1'b0;
        ll_accumulate = 1'($urandom);
        ll_v = {$urandom, $urandom};
        ll_strip = STRIP_BITS'($urandom);
        if (bubbles != 0 && $urandom % 5 == 0) begin
          repeat ($urandom % 3 + 1) step();
        end
      end

      ends_before = pass_ends;
      ll_valid = 1'b1;
      ll_end = 1'b1;
      ll_accumulate = 1'b0;
      step();
      ll_valid = 1'b0;
      ll_end = 1'b0;
      for (int wait_cycles = 0; pass_ends == ends_before && wait_cycles < 20; wait_cycles++) step();
      if (pass_ends != ends_before + 1) begin
        $display("ERROR pass %0d: ne_pass_end not seen once", n);
        errors++;
      end

      for (int s = 0; s < STRIPS; s++) begin
        longint values [29];
        for (int k = 0; k < 29; k++) void'($fscanf(file, "%h", values[k]));
        for (int k = 0; k < 29; k++) check_read(s, k, ACC_BITS'(values[k]));
        check_read(s, 29 + $urandom % 3, '0);
      end
      if (!ne_idle) begin
        $display("ERROR pass %0d: not idle after the pass", n);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS ne_array: %0d passes", passes);
    end else begin
      $display("FAIL ne_array: %0d errors", errors);
    end
    $finish;
  end

endmodule
