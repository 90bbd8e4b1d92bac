// Road-plane and ego-motion tracker, top level.
module emei_rpt
  import emei_rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tpl_valid,
  input  logic [63:0] tpl_data,
  input  logic tpl_eol,
  input  logic tpl_eop,
  output logic tpl_ready,
  input  logic cur_valid,
  input  logic [63:0] cur_data,
  input  logic cur_eol,
  input  logic cur_eop,
  output logic cur_ready,
  output logic res_valid,
  output logic [63:0] res_data,
  output logic res_last,
  input  logic res_ready,
  output logic res_done_irq,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // RESETS
  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic reset;
  logic ring_reset;

  reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(rst_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(ring_rst_sync_n)
  );

  assign reset = !rst_sync_n;
  assign ring_reset = !ring_rst_sync_n;

  // SCAN
  // The chains are stitched by the flow, which rewires these outputs.
  assign scan_out = '0;

  // ===================================================================
  // INPUT STREAMS
  // ===================================================================

  // The gate is always open. It puts the port registers at the same clock depth as the
  // flops behind the unit gates, so that they arrive near the mean clock arrival.
  logic stream_clk;

  clock_gate u_gate_streams (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .reset      (reset),
    .gclk       (stream_clk)
  );

  // The template port takes no beat between frames, so it is closed by the sequencer after the
  // frame's last eop and opened again at the next frame start. The sequencer's next state goes
  // into the buffer's ready flop, so that only the reset gate follows that flop.
  logic tpl_beat_valid;
  logic tpl_beat_ready;
  logic [63:0] tpl_beat_data;
  logic tpl_beat_eol;
  logic tpl_beat_eop;
  logic tpl_port_open_next;
  logic tpl_port_eop;

  // The eop is counted from the buffer's own acceptance, which leaves out the
  // raw reset pin: while rst_n is low the whole compute domain is held in reset.
  logic tpl_port_taken;
  assign tpl_port_eop = tpl_port_taken && tpl_eop;

  skid_buffer #(.WIDTH(66), .PORT_ON_OUTPUT(1'b0)) u_skid_tpl (
    .clk       (stream_clk),
    .rst_sync_n(rst_sync_n),
    .pin_rst_n (rst_n),
    .in_valid  (tpl_valid),
    .in_data   ({tpl_eop, tpl_eol, tpl_data}),
    .in_open_next(tpl_port_open_next),
    .in_ready  (tpl_ready),
    .in_taken  (tpl_port_taken),
    .out_pending(),
    .out_valid (tpl_beat_valid),
    .out_data  ({tpl_beat_eop, tpl_beat_eol, tpl_beat_data}),
    .out_ready (tpl_beat_ready)
  );

  logic cur_beat_valid;
  logic cur_beat_ready;
  logic [63:0] cur_beat_data;
  logic cur_beat_eol;
  logic cur_beat_eop;

  skid_buffer #(.WIDTH(66), .PORT_ON_OUTPUT(1'b0)) u_skid_cur (
    .clk       (stream_clk),
    .rst_sync_n(rst_sync_n),
    .pin_rst_n (rst_n),
    .in_valid  (cur_valid),
    .in_data   ({cur_eop, cur_eol, cur_data}),
    .in_open_next(1'b1),
    .in_ready  (cur_ready),
    .in_taken  (),
    .out_pending(),
    .out_valid (cur_beat_valid),
    .out_data  ({cur_beat_eop, cur_beat_eol, cur_beat_data}),
    .out_ready (cur_beat_ready)
  );

  // ===================================================================
  // REGISTER RING AND SEQUENCER
  // ===================================================================

  cfg_t cfg_compute;
  logic cfg_stale;
  logic cfg_update;
  status_t status;
  logic clear_irq;
  logic clear_sticky;

  ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_reset  (ring_reset),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .clk         (clk),
    .reset       (reset),
    .cfg_compute (cfg_compute),
    .cfg_stale   (cfg_stale),
    .cfg_update  (cfg_update),
    .status      (status),
    .clear_irq   (clear_irq),
    .clear_sticky(clear_sticky)
  );

  // PASS SEQUENCER SIGNALS
  pass_t cur_pass;
  pass_t tpl_pass;
  pass_t pipe_pass;
  pass_t next_pass;
  cfg_t cfg_pipe;
  logic wr_frame_request;
  logic wr_pass_done;
  logic wr_pass_error;
  logic wr_pass_short;
  logic fe_pass_done;
  logic fe_pass_error;
  logic fe_pass_short;
  logic ne_clear;
  logic pass_go;
  logic ne_pass_end;
  logic ws_pass_abort;
  logic [19:0] ws_dropped;
  logic job_start;
  logic job_kind;
  logic pass_marker_error;
  logic job_done;
  logic no_update;
  logic strips_failed;
  logic pivot_low;
  logic rec_commit;
  logic [63:0] rec_header;
  logic [63:0] rec_tail;
  logic [15:0] overrun_count;
  logic busy_units;
  logic busy_window;
  logic compute_wake;

  // FRONT END ITEMS
  logic fe_valid;
  logic fe_ready;
  logic fe_end;
  logic fe_abort;
  logic [9:0] fe_x;
  logic [7:0] fe_y;
  logic [7:0] fe_t;
  logic [8:0] fe_gx;
  logic [8:0] fe_gy;
  logic [STRIP_BITS-1:0] fe_strip;
  logic fe_row_first;

  pass_ctrl u_pass_ctrl (
    .clk              (clk),
    .reset            (reset),
    .cfg_compute      (cfg_compute),
    .cfg_stale        (cfg_stale),
    .cfg_update       (cfg_update),
    .wr_frame_request (wr_frame_request),
    .wr_pass_done     (wr_pass_done),
    .wr_pass_error    (wr_pass_error),
    .wr_pass_short    (wr_pass_short),
    .cur_pass         (cur_pass),
    .fe_pass_done     (fe_pass_done),
    .fe_pass_error    (fe_pass_error),
    .fe_pass_short    (fe_pass_short),
    .tpl_pass         (tpl_pass),
    .tpl_port_eop     (tpl_port_eop),
    .tpl_port_open_next(tpl_port_open_next),
    .fe_valid         (fe_valid),
    .fe_ready         (fe_ready),
    .fe_end           (fe_end),
    .ne_clear         (ne_clear),
    .pass_go          (pass_go),
    .ne_pass_end      (ne_pass_end),
    .ws_pass_abort    (ws_pass_abort),
    .ws_dropped       (ws_dropped),
    .pipe_pass        (pipe_pass),
    .cfg_pipe         (cfg_pipe),
    .next_pass        (next_pass),
    .job_start        (job_start),
    .job_kind         (job_kind),
    .pass_marker_error(pass_marker_error),
    .job_done         (job_done),
    .no_update        (no_update),
    .strips_failed    (strips_failed),
    .pivot_low        (pivot_low),
    .rec_commit       (rec_commit),
    .rec_header       (rec_header),
    .rec_tail         (rec_tail),
    .clear_sticky     (clear_sticky),
    .res_done_irq     (res_done_irq),
    .overrun_count    (overrun_count),
    .status           (status),
    .cur_beat_waiting (cur_beat_valid),
    .busy_units       (busy_units),
    .busy_window      (busy_window),
    .compute_wake     (compute_wake)
  );

  // ===================================================================
  // COMPUTE CLOCK
  // ===================================================================

  // Every unit that computes (front end, window, linearize lane, normal equations, solver)
  // is clocked through one gate at the clock entry, so that in idle only the always-on
  // logic's clock toggles: the input streams' skid buffers, the register ring's clk side,
  // the sequencer, the result stream and the reset synchronizer. The gate's enable is a
  // register, so the gate can stand at the clock entry ahead of the compute trunk.
  //
  // compute_on is high in cycle t whenever a clock gate of those units is open in t. Each
  // such enable is a function of the units' own registers, which change only after a cycle
  // with their gate open, and of the sequencer's registered controls, which rise only after
  // a cycle with compute_wake high. So the OR of all enables and of compute_wake in cycle
  // t-1 covers cycle t. The check below asserts it in simulation.
  logic compute_clk;
  logic compute_on;
  logic fe_clock_busy;
  logic ll_clock_busy;
  logic ne_clock_busy;
  logic solver_clock_busy;
  logic window_clock_busy;
  logic compute_busy;

  assign compute_busy = fe_clock_busy | window_clock_busy | ll_clock_busy | ne_clock_busy
                      | solver_clock_busy;

  always_ff @(posedge clk) begin
    compute_on <= reset | compute_wake | compute_busy;
  end

  clock_gate u_gate_compute (
    .clk        (clk),
    .enable     (compute_on),
    .test_enable(scan_en),
    .reset      (reset),
    .gclk       (compute_clk)
  );

  // ===================================================================
  // TEMPLATE FRONT END
  // ===================================================================

  tpl_frontend u_tpl_frontend (
    .clk          (compute_clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .tpl_pass     (tpl_pass),
    .fe_pass_done (fe_pass_done),
    .fe_pass_error(fe_pass_error),
    .fe_pass_short(fe_pass_short),
    .tpl_valid    (tpl_beat_valid),
    .tpl_data     (tpl_beat_data),
    .tpl_eol      (tpl_beat_eol),
    .tpl_eop      (tpl_beat_eop),
    .tpl_ready    (tpl_beat_ready),
    .fe_valid     (fe_valid),
    .fe_ready     (fe_ready),
    .fe_end       (fe_end),
    .fe_abort     (fe_abort),
    .fe_x         (fe_x),
    .fe_y         (fe_y),
    .fe_t         (fe_t),
    .fe_gx        (fe_gx),
    .fe_gy        (fe_gy),
    .fe_strip     (fe_strip),
    .fe_row_first (fe_row_first),
    .clock_busy   (fe_clock_busy)
  );

  // ===================================================================
  // WINDOW
  // ===================================================================

  // The writer, the banks and the sampler share one busy gate, which also stops the SRAM clocks.
  logic window_clk;
  logic wr_busy;
  logic ws_busy;

  assign window_clock_busy = busy_window || wr_busy || ws_busy;

  clock_gate u_gate_window (
    .clk        (compute_clk),
    .enable     (window_clock_busy),
    .test_enable(scan_en),
    .reset      (reset),
    .gclk       (window_clk)
  );

  logic [BANKS-1:0] bank_write_enable;
  logic [7:0] bank_write_address;
  logic [127:0] bank_write_data;
  logic [BANKS-1:0] bank_read_enable;
  logic [BANKS-1:0][7:0] bank_read_address;
  logic [BANKS-1:0][127:0] bank_read_data;
  logic win_valid;
  logic [4:0] win_base;
  logic [8:0] win_lines;
  logic win_closed;
  logic ws_release_line;
  logic ws_release_pass;

  win_writer u_win_writer (
    .clk               (window_clk),
    .rst_sync_n        (rst_sync_n),
    .cur_valid         (cur_beat_valid),
    .cur_ready         (cur_beat_ready),
    .cur_data          (cur_beat_data),
    .cur_eol           (cur_beat_eol),
    .cur_eop           (cur_beat_eop),
    .cur_pass          (cur_pass),
    .wr_frame_request  (wr_frame_request),
    .wr_pass_done      (wr_pass_done),
    .wr_pass_error     (wr_pass_error),
    .wr_pass_short     (wr_pass_short),
    .bank_write_enable (bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .bank_read_enable  (bank_read_enable),
    .win_valid         (win_valid),
    .win_base          (win_base),
    .win_lines         (win_lines),
    .win_closed        (win_closed),
    .ws_release_line   (ws_release_line),
    .ws_release_pass   (ws_release_pass),
    .wr_busy           (wr_busy)
  );

  // BANKS
  window_bank u_bank_0 (
    .clk          (window_clk),
    .rst_sync_n   (rst_sync_n),
    .read_enable  (bank_read_enable[0]),
    .read_address (bank_read_address[0]),
    .write_enable (bank_write_enable[0]),
    .write_address(bank_write_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  window_bank u_bank_1 (
    .clk          (window_clk),
    .rst_sync_n   (rst_sync_n),
    .read_enable  (bank_read_enable[1]),
    .read_address (bank_read_address[1]),
    .write_enable (bank_write_enable[1]),
    .write_address(bank_write_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  window_bank u_bank_2 (
    .clk          (window_clk),
    .rst_sync_n   (rst_sync_n),
    .read_enable  (bank_read_enable[2]),
    .read_address (bank_read_address[2]),
    .write_enable (bank_write_enable[2]),
    .write_address(bank_write_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2])
  );

  window_bank u_bank_3 (
    .clk          (window_clk),
    .rst_sync_n   (rst_sync_n),
    .read_enable  (bank_read_enable[3]),
    .read_address (bank_read_address[3]),
    .write_enable (bank_write_enable[3]),
    .write_address(bank_write_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3])
  );

  window_bank u_bank_4 (
    .clk          (window_clk),
    .rst_sync_n   (rst_sync_n),
    .read_enable  (bank_read_enable[4]),
    .read_address (bank_read_address[4]),
    .write_enable (bank_write_enable[4]),
    .write_address(bank_write_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[4])
  );

  window_bank u_bank_5 (
    .clk          (window_clk),
    .rst_sync_n   (rst_sync_n),
    .read_enable  (bank_read_enable[5]),
    .read_address (bank_read_address[5]),
    .write_enable (bank_write_enable[5]),
    .write_address(bank_write_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[5])
  );

  window_bank u_bank_6 (
    .clk          (window_clk),
    .rst_sync_n   (rst_sync_n),
    .read_enable  (bank_read_enable[6]),
    .read_address (bank_read_address[6]),
    .write_enable (bank_write_enable[6]),
    .write_address(bank_write_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[6])
  );

  window_bank u_bank_7 (
    .clk          (window_clk),
    .rst_sync_n   (rst_sync_n),
    .read_enable  (bank_read_enable[7]),
    .read_address (bank_read_address[7]),
    .write_enable (bank_write_enable[7]),
    .write_address(bank_write_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[7])
  );

  // SAMPLER
  logic [47:0] coef_k0;
  logic [39:0] coef_k1;
  logic [39:0] coef_k2;
  logic [47:0] coef_k3;
  logic [39:0] coef_k4;
  logic [39:0] coef_k5;
  logic [31:0] coef_k6;
  logic [31:0] coef_k7;
  logic ws_valid;
  logic ws_accumulate;
  logic ws_end;
  logic ws_abort;
  logic [9:0] ws_x;
  logic [7:0] ws_y;
  logic [8:0] ws_gx;
  logic [8:0] ws_gy;
  logic [7:0] ws_t;
  logic [15:0] ws_w;
  logic [STRIP_BITS-1:0] ws_strip;
  logic ws_input_stall;

  warp_sampler u_warp_sampler (
    .clk              (window_clk),
    .rst_sync_n       (rst_sync_n),
    .pipe_pass        (pipe_pass),
    .pass_go          (pass_go),
    .coef_k0          (coef_k0),
    .coef_k1          (coef_k1),
    .coef_k2          (coef_k2),
    .coef_k3          (coef_k3),
    .coef_k4          (coef_k4),
    .coef_k5          (coef_k5),
    .coef_k6          (coef_k6),
    .coef_k7          (coef_k7),
    .fe_valid         (fe_valid),
    .fe_ready         (fe_ready),
    .fe_end           (fe_end),
    .fe_abort         (fe_abort),
    .fe_x             (fe_x),
    .fe_y             (fe_y),
    .fe_t             (fe_t),
    .fe_gx            (fe_gx),
    .fe_gy            (fe_gy),
    .fe_strip         (fe_strip),
    .fe_row_first     (fe_row_first),
    .win_valid        (win_valid),
    .win_base         (win_base),
    .win_lines        (win_lines),
    .win_closed       (win_closed),
    .ws_release_line  (ws_release_line),
    .ws_release_pass  (ws_release_pass),
    .bank_read_enable (bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data   (bank_read_data),
    .ws_valid         (ws_valid),
    .ws_accumulate    (ws_accumulate),
    .ws_end           (ws_end),
    .ws_abort         (ws_abort),
    .ws_x             (ws_x),
    .ws_y             (ws_y),
    .ws_gx            (ws_gx),
    .ws_gy            (ws_gy),
    .ws_t             (ws_t),
    .ws_w             (ws_w),
    .ws_strip         (ws_strip),
    .ws_pass_abort    (ws_pass_abort),
    .ws_dropped       (ws_dropped),
    .ws_input_stall   (ws_input_stall),
    .ws_busy          (ws_busy)
  );

  // ===================================================================
  // LINEARIZE LANE AND NORMAL EQUATIONS
  // ===================================================================

  logic [15:0] lin_tz;
  logic [15:0] lin_pi;
  logic [15:0] lin_ro;
  logic ll_valid;
  logic ll_accumulate;
  logic ll_end;
  logic [6:0][8:0] ll_v;
  logic [STRIP_BITS-1:0] ll_strip;

  lin_lane u_lin_lane (
    .clk          (compute_clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .pipe_pass    (pipe_pass),
    .lin_tz       (lin_tz),
    .lin_pi       (lin_pi),
    .lin_ro       (lin_ro),
    .ws_valid     (ws_valid),
    .ws_accumulate(ws_accumulate),
    .ws_end       (ws_end),
    .ws_x         (ws_x),
    .ws_y         (ws_y),
    .ws_gx        (ws_gx),
    .ws_gy        (ws_gy),
    .ws_t         (ws_t),
    .ws_w         (ws_w),
    .ws_strip     (ws_strip),
    .ll_valid     (ll_valid),
    .ll_accumulate(ll_accumulate),
    .ll_end       (ll_end),
    .ll_v         (ll_v),
    .ll_strip     (ll_strip),
    .clock_busy   (ll_clock_busy)
  );

  logic [STRIP_BITS-1:0] acc_rd_strip;
  logic [4:0] acc_rd_index;
  logic [ACC_BITS-1:0] acc_rd_data;
  logic ne_idle;

  // The array's busy gate takes ll_valid | !ne_idle, and each strip gate a subset of
  // ne_idle's terms or ne_clear.
  assign ne_clock_busy = ll_valid | !ne_idle | ne_clear;

  ne_array u_ne_array (
    .clk          (compute_clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .ll_valid     (ll_valid),
    .ll_accumulate(ll_accumulate),
    .ll_end       (ll_end),
    .ll_v         (ll_v),
    .ll_strip     (ll_strip),
    .ne_clear     (ne_clear),
    .acc_rd_strip (acc_rd_strip),
    .acc_rd_index (acc_rd_index),
    .acc_rd_data  (acc_rd_data),
    .ne_pass_end  (ne_pass_end),
    .ne_idle      (ne_idle)
  );

  // ===================================================================
  // SOLVER
  // ===================================================================

  logic rec_we;
  logic [2:0] rec_index;
  logic [63:0] rec_data;

  solver u_solver (
    .clk              (compute_clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .job_kind         (job_kind),
    .job_done         (job_done),
    .no_update        (no_update),
    .strips_failed    (strips_failed),
    .pivot_low        (pivot_low),
    .cfg_pipe         (cfg_pipe),
    .pipe_pass        (pipe_pass),
    .next_pass        (next_pass),
    .pass_marker_error(pass_marker_error),
    .acc_rd_strip     (acc_rd_strip),
    .acc_rd_index     (acc_rd_index),
    .acc_rd_data      (acc_rd_data),
    .coef_k0          (coef_k0),
    .coef_k1          (coef_k1),
    .coef_k2          (coef_k2),
    .coef_k3          (coef_k3),
    .coef_k4          (coef_k4),
    .coef_k5          (coef_k5),
    .coef_k6          (coef_k6),
    .coef_k7          (coef_k7),
    .lin_tz           (lin_tz),
    .lin_pi           (lin_pi),
    .lin_ro           (lin_ro),
    .rec_we           (rec_we),
    .rec_index        (rec_index),
    .rec_data         (rec_data),
    .clock_busy       (solver_clock_busy)
  );

  // ===================================================================
  // RESULT STREAM
  // ===================================================================

  // Records arrive while the sequencer is busy, and res_out keeps its gate open while one is pending.
  logic result_clk;
  logic result_busy;

  clock_gate u_gate_result (
    .clk        (clk),
    .enable     (result_busy || busy_units),
    .test_enable(scan_en),
    .reset      (reset),
    .gclk       (result_clk)
  );

  logic record_valid;
  logic record_ready;
  logic [63:0] record_data;
  logic record_last;

  logic res_pending;

  res_out u_res_out (
    .clk          (result_clk),
    .reset        (reset),
    .rec_we       (rec_we),
    .rec_index    (rec_index),
    .rec_data     (rec_data),
    .rec_commit   (rec_commit),
    .rec_header   (rec_header),
    .rec_tail     (rec_tail),
    .out_valid    (record_valid),
    .out_ready    (record_ready),
    .out_data     (record_data),
    .out_last     (record_last),
    .port_valid   (res_pending),
    .port_ready   (res_ready),
    .port_last    (res_last),
    .clear_irq    (clear_irq),
    .res_done_irq (res_done_irq),
    .overrun_count(overrun_count),
    .busy         (result_busy)
  );

  skid_buffer #(.WIDTH(65), .PORT_ON_OUTPUT(1'b1)) u_skid_res (
    .clk       (result_clk),
    .rst_sync_n(rst_sync_n),
    .pin_rst_n (rst_n),
    .in_valid  (record_valid),
    .in_data   ({record_last, record_data}),
    .in_open_next(1'b1),
    .in_ready  (record_ready),
    .in_taken  (),
    .out_pending(res_pending),
    .out_valid (res_valid),
    .out_data  ({res_last, res_data}),
    .out_ready (res_ready)
  );

`ifndef SYNTHESIS
  // CHECKS
  // The compute gate must pass every edge that a gate below it would pass. The array's
  // acc_rd_data register sits directly on the compute clock: it must not miss a change
  // of the word that it samples.
  always @(posedge clk) begin
    if (!reset && !scan_en && !compute_on) begin
      assert (!compute_busy)
        else $error("emei_rpt: compute gate closed while a unit gate is open (fe %b, window %b, lane %b, array %b, solver %b)",
                    fe_clock_busy, window_clock_busy, ll_clock_busy, ne_clock_busy, solver_clock_busy);
      assert (u_ne_array.read_word === acc_rd_data)
        else $error("emei_rpt: compute gate closed while acc_rd_data is stale");
    end
  end
`endif

endmodule
