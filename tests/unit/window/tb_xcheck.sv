// Four-state check that no control output of the window units is unknown after reset.
`timescale 1ns/1ps

module tb_xcheck;
  import emei_rpt_pkg::*;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;

  always #0.5 clk = ~clk;

  logic                    cur_ready;
  logic                    wr_frame_request;
  logic                    wr_pass_done;
  logic                    wr_pass_error;
  logic                    wr_pass_short;
  logic [BANKS-1:0]        bank_write_enable;
  logic [7:0]              bank_write_address;
  logic [127:0]            bank_write_data;
  logic [BANKS-1:0]        bank_read_enable;
  logic [BANKS-1:0][7:0]   bank_read_address;
  logic [BANKS-1:0][127:0] bank_read_data;
  logic                    win_valid;
  logic [4:0]              win_base;
  logic [8:0]              win_lines;
  logic                    win_closed;
  logic                    ws_release_line;
  logic                    ws_release_pass;
  logic                    wr_busy;
  logic                    fe_ready;
  logic                    ws_valid;
  logic                    ws_accumulate;
  logic                    ws_end;
  logic                    ws_abort;
  logic [9:0]              ws_x;
  logic [7:0]              ws_y;
  logic [8:0]              ws_gx;
  logic [8:0]              ws_gy;
  logic [7:0]              ws_t;
  logic [15:0]             ws_w;
  logic [STRIP_BITS-1:0]   ws_strip;
  logic                    ws_pass_abort;
  logic [19:0]             ws_dropped;
  logic                    ws_input_stall;
  logic                    ws_busy;

  // Inputs are held idle, as the neighbours hold them during and after reset.
  win_writer u_writer (
    .clk(clk), .rst_sync_n(rst_sync_n), .cur_valid(1'b0), .cur_ready(cur_ready), .cur_data(64'd0),
    .cur_eol(1'b0), .cur_eop(1'b0), .cur_pass('0), .wr_frame_request(wr_frame_request),
    .wr_pass_done(wr_pass_done), .wr_pass_error(wr_pass_error), .wr_pass_short(wr_pass_short),
    .bank_write_enable(bank_write_enable), .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data), .bank_read_enable(bank_read_enable), .win_valid(win_valid),
    .win_base(win_base), .win_lines(win_lines), .win_closed(win_closed), .ws_release_line(ws_release_line),
    .ws_release_pass(ws_release_pass), .wr_busy(wr_busy)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    window_bank u_bank (
      .clk(clk), .rst_sync_n(rst_sync_n), .read_enable(bank_read_enable[bank]),
      .read_address(bank_read_address[bank]), .write_enable(bank_write_enable[bank]),
      .write_address(bank_write_address), .write_data(bank_write_data), .read_data(bank_read_data[bank])
    );
  end

  warp_sampler u_sampler (
    .clk(clk), .rst_sync_n(rst_sync_n), .pipe_pass('0), .pass_go(1'b0), .coef_k0('0), .coef_k1('0),
    .coef_k2('0), .coef_k3('0), .coef_k4('0), .coef_k5('0), .coef_k6('0), .coef_k7('0),
    .fe_valid(1'b0), .fe_ready(fe_ready), .fe_end(1'b0), .fe_abort(1'b0), .fe_x(10'd0), .fe_y(8'd0),
    .fe_t(8'd0), .fe_gx(9'd0), .fe_gy(9'd0), .fe_strip('0), .fe_row_first(1'b0), .win_valid(win_valid),
    .win_base(win_base), .win_lines(win_lines), .win_closed(win_closed), .ws_release_line(ws_release_line),
    .ws_release_pass(ws_release_pass), .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address), .bank_read_data(bank_read_data), .ws_valid(ws_valid),
    .ws_accumulate(ws_accumulate), .ws_end(ws_end), .ws_abort(ws_abort), .ws_x(ws_x), .ws_y(ws_y),
    .ws_gx(ws_gx), .ws_gy(ws_gy), .ws_t(ws_t), .ws_w(ws_w), .ws_strip(ws_strip),
    .ws_pass_abort(ws_pass_abort), .ws_dropped(ws_dropped), .ws_input_stall(ws_input_stall), .ws_busy(ws_busy)
  );

  initial begin
    logic [63:0] control;
    repeat (3) @(posedge clk);
    #0.1;
    rst_sync_n = 1'b1;
    repeat (5) @(posedge clk);
    #0.1;
    control = {cur_ready, wr_frame_request, wr_pass_done, wr_pass_error, wr_pass_short, bank_write_enable,
               bank_read_enable, win_valid, win_closed, win_lines, win_base, ws_release_line, ws_release_pass,
               wr_busy, fe_ready, ws_valid, ws_pass_abort, ws_dropped, ws_input_stall, ws_busy};
    if ($isunknown(control)) begin
      $display("FAIL: unknown control output after reset: %b", control);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
