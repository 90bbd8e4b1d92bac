`timescale 1ns/1ps

module scan_shift_tb;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [11:0] scan_in = 0;
  logic [11:0] scan_out;

  logic tpl_ready;
  logic cur_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_last;
  logic res_done_irq;
  logic [7:0] ring_out;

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
    .res_ready(1'b0),
    .res_done_irq(res_done_irq),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(8'h80),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "chain_probes.svh"

  logic [12:0] stimulus [0:65535];  // bit 12 asks for a dump of every flop
  string stimulus_file;
  string output_file;
  string probe_file;
  int cycles;
  int samples;
  int probes;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("samples=%s", output_file) || !$value$plusargs("probes=%s", probe_file)) begin
      $display("ERROR missing plusargs");
      $finish;
    end
    if (cycles > 65536) begin
      $display("ERROR more than 65536 cycles");
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    samples = $fopen(output_file, "w");
    probes = $fopen(probe_file, "w");

    // Both clocks rise together at 100 MHz, and scan_in changes while they are low.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle][11:0];
      #5;
      clk = 1;
      ring_clk = 1;
      #4;
      $fwrite(samples, "%b\n", scan_out);
      if (stimulus[cycle][12]) begin
        $fwrite(probes, "cycle %0d\n", cycle);
        dump_chains(probes);
      end
      #1;
      clk = 0;
      ring_clk = 0;
    end

    $fclose(samples);
    $fclose(probes);
    $display("DONE %0d cycles", cycles);
    $finish;
  end

endmodule
