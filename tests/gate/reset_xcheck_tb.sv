`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int COMPUTE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_CHECK_CYCLES = 300;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic [7:0] ring_in = 8'h00;

  logic tpl_ready;
  logic cur_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_last;
  logic res_done_irq;
  logic [7:0] ring_out;
  logic [11:0] scan_out;

  emei_rpt dut (
    .clk(clk),
    .rst_n(rst_n),
    .tpl_valid(1'b0),
    .tpl_data(64'd0),
    .tpl_eol(1'b0),
    .tpl_eop(1'b0),
    .tpl_ready(tpl_ready),
    .cur_valid(1'b0),
    .cur_data(64'd0),
    .cur_eol(1'b0),
    .cur_eop(1'b0),
    .cur_ready(cur_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .res_ready(1'b1),
    .res_done_irq(res_done_irq),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // clk is 941 ps, split 471/470 at 1 ps resolution. ring_clk is 10 ns with
  // an arbitrary phase, as it is asynchronous to clk.
  always begin
    #0.471 clk = 1;
    #0.470 clk = 0;
  end

  initial begin
    #3.3;
    forever begin
      #5 ring_clk = 1;
      #5 ring_clk = 0;
    end
  end

  // RESETS
  // Both resets are asserted from time zero for exactly their minimum lengths.
  bit compute_checked = 0;
  bit ring_checked = 0;
  bit ring_done = 0;

  initial begin
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    compute_checked = 1;
    $display("rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_checked = 1;
    $display("ring_rst_n released at %0.3f ns", $realtime);
    for (int cycle = 0; cycle < RING_CHECK_CYCLES; cycle++) begin
      @(negedge ring_clk);
      ring_in = ring_byte(cycle);
    end
    ring_done = 1;
  end

  // RING TRAFFIC
  // Payload bytes arrive from the start, which the station must neither decode
  // nor forward before a FRAME byte. Then come reads of STATUS and CTRL and a
  // read for another station, which is passed on unchanged.
  function automatic logic [7:0] ring_byte(input int cycle);
    logic [7:0] packets [0:31];
    packets = '{8'hA5, 8'h2C, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                8'h80, 8'h80, 8'h80, 8'h80,
                8'hA5, 8'h2C, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                8'h80, 8'h80, 8'h80, 8'h80,
                8'hA5, 8'h11, 8'h04, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05};
    if (cycle < 20) begin
      return 8'h00;
    end
    if (cycle < 52) begin
      return packets[cycle - 20];
    end
    return 8'h80;
  endfunction

  // CHECKS
  // Outputs are sampled half a cycle after their own clock's rising edge.
  localparam int OUTPUTS = 18;

  string names [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  longint first_unknown [OUTPUTS];
  logic [16:0] compute_outputs;
  int compute_cycles = 0;
  int ring_cycles = 0;
  int ring_bytes = 0;

  assign compute_outputs = {scan_out, res_done_irq, res_last, res_valid, cur_ready, tpl_ready};

  initial begin
    names[0] = "tpl_ready";
    names[1] = "cur_ready";
    names[2] = "res_valid";
    names[3] = "res_last";
    names[4] = "res_done_irq";
    for (int chain = 0; chain < 12; chain++) begin
      names[5 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    names[17] = "ring_out";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
    end
  end

  task automatic note(input int index, input bit unknown);
    if (unknown) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = $realtime * 1000;
      end
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (compute_checked && !ring_done) begin
      compute_cycles++;
      for (int index = 0; index < 17; index++) begin
        note(index, $isunknown(compute_outputs[index]));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked && !ring_done) begin
      ring_cycles++;
      note(17, $isunknown(ring_out));
      if (ring_out !== 8'h80) begin
        ring_bytes++;
        $display("ring_out %h at %0.3f ns", ring_out, $realtime);
      end
    end
  end

  initial begin
    int failures;
    wait (ring_done && compute_checked);
    $display("checked %0d clk cycles and %0d ring_clk cycles after reset, %0d ring_out bytes other than IDLE",
             compute_cycles, ring_cycles, ring_bytes);
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("UNKNOWN %s in %0d cycles, first at %0d ps", names[index], unknown_cycles[index], first_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
