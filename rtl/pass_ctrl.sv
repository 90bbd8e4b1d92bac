// Pass sequencer: frame start, pass descriptors, solver jobs, record header and clock enables.
module pass_ctrl
  import emei_rpt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // COMMITTED REGISTER SET
  input  cfg_t cfg_compute,
  input  logic cfg_stale,
  input  logic cfg_update,

  // WINDOW WRITER
  input  logic wr_frame_request,
  input  logic wr_pass_done,
  input  logic wr_pass_error,
  input  logic wr_pass_short,
  output pass_t cur_pass,

  // TEMPLATE FRONT END
  input  logic fe_pass_done,
  input  logic fe_pass_error,
  input  logic fe_pass_short,
  output pass_t tpl_pass,
  input  logic tpl_port_eop,            // an eop beat taken at the tpl_ port this cycle
  output logic tpl_port_open_next,      // the tpl_ port's opening in the next cycle

  // PIXEL PIPELINE
  input  logic fe_valid,                // sampler input, to see the end item taken
  input  logic fe_ready,
  input  logic fe_end,
  output logic ne_clear,
  output logic pass_go,
  input  logic ne_pass_end,
  input  logic ws_pass_abort,
  input  logic [19:0] ws_dropped,
  output pass_t pipe_pass,

  // SOLVER
  output cfg_t cfg_pipe,
  output pass_t next_pass,
  output logic job_start,
  output logic job_kind,                // 0 frame start, 1 pass end
  output logic pass_marker_error,
  input  logic job_done,
  input  logic no_update,
  input  logic strips_failed,
  input  logic pivot_low,

  // RESULT RECORD
  output logic rec_commit,
  output logic [63:0] rec_header,
  output logic [63:0] rec_tail,

  // STATUS
  input  logic clear_sticky,
  input  logic res_done_irq,
  input  logic [15:0] overrun_count,
  output status_t status,

  // CLOCK ENABLES
  input  logic cur_beat_waiting,
  output logic busy_units,
  output logic busy_window,
  output logic compute_wake
);

  localparam logic [1:0] FIRST_LEVEL = 2'(LEVELS - 1);
  localparam int BUSY_TAIL = 15;        // cycles the units stay clocked after a frame
  localparam logic [27:0] STRIP_RECIPROCAL = 28'(((1 << 16) + STRIPS - 1) / STRIPS);

  typedef logic [LEVELS-1:0][STRIPS-1:0][7:0] strip_table_t;

  typedef struct packed {
    logic active;
    logic next_frame;                   // on the frame after the pipe's
    logic [1:0] level;
    logic [1:0] iteration;
    logic [1:0] ahead;                  // passes ahead of the pipe pointer
  } stream_pointer_t;

  // Inactive, on the first pass of a frame, level with the pipe.
  localparam stream_pointer_t POINTER_START = {1'b0, 1'b0, FIRST_LEVEL, 2'd0, 2'd0};

  typedef enum logic [2:0] {
    PIPE_IDLE,
    PIPE_FRAME_START,
    PIPE_FRAME_JOB,
    PIPE_CLEAR,
    PIPE_RUN,
    PIPE_DRAIN,
    PIPE_PASS_JOB,
    PIPE_COMMIT
  } pipe_state_t;

  // HELPERS
  function automatic level_cfg_t level_of(input cfg_t set, input logic [1:0] level);
    case (level)
      2'd0: return set.level[0];
      2'd1: return set.level[1];
      default: return set.level[2];
    endcase
  endfunction

  function automatic logic [STRIPS-1:0][7:0] strips_of(input strip_table_t strips, input logic [1:0] level);
    case (level)
      2'd0: return strips[0];
      2'd1: return strips[1];
      default: return strips[2];
    endcase
  endfunction

  function automatic logic level_done(input cfg_t set, input logic [1:0] level, input logic [1:0] iteration);
    level_cfg_t geometry;
    geometry = level_of(set, level);
    return iteration == geometry.iterations;
  endfunction

  function automatic pass_t describe(
    input logic valid,
    input cfg_t set,
    input strip_table_t strips,
    input logic [1:0] level,
    input logic [1:0] iteration
  );
    pass_t pass;
    level_cfg_t geometry;
    geometry = level_of(set, level);
    pass.valid = valid;
    pass.frame_first = level == FIRST_LEVEL && iteration == 2'd0;
    pass.frame_last = level == 2'd0 && iteration == geometry.iterations;
    pass.level = level;
    pass.width16_m1 = geometry.width16_m1;
    pass.height_m1 = geometry.height_m1;
    pass.focal = geometry.focal;
    pass.jshift = geometry.jshift;
    pass.rshift = geometry.rshift;
    pass.clip = set.clip;
    pass.strip_start = strips_of(strips, level);
    return pass;
  endfunction

  // A stream that finishes its frame's last pass waits on the next frame's first pass.
  function automatic stream_pointer_t finish_pass(
    input stream_pointer_t pointer,
    input cfg_t set,
    input logic next_started
  );
    stream_pointer_t result;
    result = pointer;
    result.ahead = pointer.ahead + 2'd1;
    if (!level_done(set, pointer.level, pointer.iteration)) begin
      result.iteration = pointer.iteration + 2'd1;
    end else if (pointer.level != 2'd0) begin
      result.level = pointer.level - 2'd1;
      result.iteration = 2'd0;
    end else begin
      result.level = FIRST_LEVEL;
      result.iteration = 2'd0;
      result.next_frame = 1'b1;
      result.active = next_started;
    end
    return result;
  endfunction

  // ===================================================================
  // STRIP BOUNDARIES
  // ===================================================================

  // floor(s * H / STRIPS) is a multiply by a 16-bit reciprocal, exact for s * H below 2^11, in two stages.
  logic [10:0] strip_product [LEVELS][STRIPS];
  strip_table_t strip_live;
  logic strip_stage;
  logic strip_busy;

  for (genvar level = 0; level < LEVELS; level++) begin : g_strip_level
    for (genvar s = 0; s < STRIPS; s++) begin : g_strip
      always_ff @(posedge clk) begin
        if (cfg_update) begin
          strip_product[level][s] <= 11'(s) * ({3'b000, cfg_compute.level[level].height_m1} + 11'd1);
        end
        if (strip_stage) begin
          strip_live[level][s] <= 8'((28'(strip_product[level][s]) * STRIP_RECIPROCAL) >> 16);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      strip_stage <= 1'b0;
    end else begin
      strip_stage <= cfg_update;
    end
  end

  assign strip_busy = cfg_update || strip_stage;

  // ===================================================================
  // FRAME SETS AND POINTERS
  // ===================================================================

  cfg_t pipe_set;
  cfg_t next_set;
  strip_table_t pipe_strips;
  strip_table_t next_strips;
  logic next_valid;                     // the writer has started the frame after the pipe's

  logic pipe_active;
  logic [1:0] pipe_level;
  logic [1:0] pipe_iteration;
  logic pipe_last;

  stream_pointer_t cur_pointer;
  stream_pointer_t tpl_pointer;

  pipe_state_t pipe_state;

  assign pipe_last = pipe_level == 2'd0 && level_done(pipe_set, 2'd0, pipe_iteration);

  // PIPE STEPS
  logic pipe_step;                      // the pipe pointer moves on by one pass
  logic pipe_frame_step;                // and leaves its frame

  assign pipe_step = (pipe_state == PIPE_PASS_JOB && job_done && !pipe_last)
                  || pipe_state == PIPE_COMMIT;
  assign pipe_frame_step = pipe_state == PIPE_COMMIT;

  // FRAME START
  logic grant;

  assign grant = wr_frame_request
              && !cur_pointer.active
              && cur_pointer.ahead <= 2'd1
              && cfg_compute.enable
              && !cfg_stale
              && !strip_busy
              && !(pipe_active && next_valid)
              && pipe_state != PIPE_COMMIT;

  always_ff @(posedge clk) begin
    if (grant && !pipe_active) begin
      pipe_set <= cfg_compute;
      pipe_strips <= strip_live;
    end else if (pipe_frame_step && next_valid) begin
      pipe_set <= next_set;
      pipe_strips <= next_strips;
    end
    if (grant && pipe_active) begin
      next_set <= cfg_compute;
      next_strips <= strip_live;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (grant && pipe_active) begin
      next_valid <= 1'b1;
    end else if (pipe_frame_step) begin
      next_valid <= 1'b0;
    end
  end

  // PIPE POINTER
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_active <= 1'b0;
      pipe_level <= FIRST_LEVEL;
      pipe_iteration <= 2'd0;
    end else if (grant && !pipe_active) begin
      pipe_active <= 1'b1;
    end else if (pipe_frame_step) begin
      pipe_active <= next_valid;
      pipe_level <= FIRST_LEVEL;
      pipe_iteration <= 2'd0;
    end else if (pipe_step) begin
      if (!level_done(pipe_set, pipe_level, pipe_iteration)) begin
        pipe_iteration <= pipe_iteration + 2'd1;
      end else begin
        pipe_level <= pipe_level - 2'd1;
        pipe_iteration <= 2'd0;
      end
    end
  end

  // STREAM POINTERS
  // Each pointer takes its own pass end first, then a frame start, then a step of the pipe.
  stream_pointer_t cur_finished;
  stream_pointer_t tpl_finished;
  stream_pointer_t cur_next;
  stream_pointer_t tpl_next;

  always_comb begin
    cur_finished = finish_pass(cur_pointer, cur_pointer.next_frame ? next_set : pipe_set, next_valid);
    tpl_finished = finish_pass(tpl_pointer, tpl_pointer.next_frame ? next_set : pipe_set, next_valid);

    cur_next = wr_pass_done ? cur_finished : cur_pointer;
    tpl_next = fe_pass_done ? tpl_finished : tpl_pointer;

    if (grant) begin
      cur_next.active = 1'b1;
      tpl_next.active = 1'b1;
    end

    if (pipe_step) begin
      cur_next.ahead = cur_next.ahead - 2'd1;
      tpl_next.ahead = tpl_next.ahead - 2'd1;
    end
    if (pipe_frame_step) begin
      cur_next.next_frame = 1'b0;
      tpl_next.next_frame = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cur_pointer <= POINTER_START;
      tpl_pointer <= POINTER_START;
    end else begin
      cur_pointer <= cur_next;
      tpl_pointer <= tpl_next;
    end
  end

  // TEMPLATE PORT
  // tpl_ready must stay low between frames, so the port keeps its own pointer, moved by the eop
  // beats it takes. It closes in the cycle after the frame's last eop and opens in the cycle after
  // the next frame start. The port's skid buffer registers the next state into its ready flop.
  stream_pointer_t port_pointer;
  stream_pointer_t port_next;

  always_comb begin
    port_next = tpl_port_eop ? finish_pass(port_pointer, port_pointer.next_frame ? next_set : pipe_set, next_valid)
                             : port_pointer;
    if (grant) begin
      port_next.active = 1'b1;
    end
    if (pipe_frame_step) begin
      port_next.next_frame = 1'b0;
    end
    port_next.ahead = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_pointer <= POINTER_START;
    end else begin
      port_pointer <= port_next;
    end
  end

  assign tpl_port_open_next = port_next.active;

  // DESCRIPTORS
  // A pass end drops the unit's valid at once, and the next descriptor follows one cycle later.
  logic [1:0] next_level;
  logic [1:0] next_iteration;

  always_comb begin
    if (!level_done(pipe_set, pipe_level, pipe_iteration)) begin
      next_level = pipe_level;
      next_iteration = pipe_iteration + 2'd1;
    end else begin
      next_level = pipe_level - 2'd1;
      next_iteration = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cur_pass.valid <= 1'b0;
      tpl_pass.valid <= 1'b0;
      pipe_pass.valid <= 1'b0;
      next_pass.valid <= 1'b0;
    end else begin
      cur_pass <= describe(cur_pointer.active && cur_pointer.ahead <= 2'd1 && !wr_pass_done,
                           cur_pointer.next_frame ? next_set : pipe_set,
                           cur_pointer.next_frame ? next_strips : pipe_strips,
                           cur_pointer.level, cur_pointer.iteration);
      tpl_pass <= describe(tpl_pointer.active && tpl_pointer.ahead <= 2'd1 && !fe_pass_done,
                           tpl_pointer.next_frame ? next_set : pipe_set,
                           tpl_pointer.next_frame ? next_strips : pipe_strips,
                           tpl_pointer.level, tpl_pointer.iteration);
      pipe_pass <= describe(pipe_active && !pipe_step, pipe_set, pipe_strips, pipe_level, pipe_iteration);
      next_pass <= describe(pipe_active && !pipe_last && !pipe_step, pipe_set, pipe_strips, next_level, next_iteration);
    end
  end

  assign cfg_pipe = pipe_set;

  // ===================================================================
  // PIPE SEQUENCE
  // ===================================================================

  // MARKER ERRORS
  // Each stream's errors are kept for the pipe's pass and for the one after it.
  logic cur_error_now;
  logic cur_error_next;
  logic tpl_error_now;
  logic tpl_error_next;
  logic cur_pass_bad;
  logic tpl_pass_bad;

  assign cur_pass_bad = wr_pass_done && (wr_pass_error || wr_pass_short);
  assign tpl_pass_bad = fe_pass_done && (fe_pass_error || fe_pass_short);

  always_ff @(posedge clk) begin
    if (reset) begin
      cur_error_now <= 1'b0;
      cur_error_next <= 1'b0;
      tpl_error_now <= 1'b0;
      tpl_error_next <= 1'b0;
    end else if (pipe_step) begin
      cur_error_now <= cur_error_next || (cur_pass_bad && cur_pointer.ahead != 2'd0);
      cur_error_next <= 1'b0;
      tpl_error_now <= tpl_error_next || (tpl_pass_bad && tpl_pointer.ahead != 2'd0);
      tpl_error_next <= 1'b0;
    end else begin
      if (cur_pass_bad && cur_pointer.ahead == 2'd0) begin
        cur_error_now <= 1'b1;
      end
      if (cur_pass_bad && cur_pointer.ahead != 2'd0) begin
        cur_error_next <= 1'b1;
      end
      if (tpl_pass_bad && tpl_pointer.ahead == 2'd0) begin
        tpl_error_now <= 1'b1;
      end
      if (tpl_pass_bad && tpl_pointer.ahead != 2'd0) begin
        tpl_error_next <= 1'b1;
      end
    end
  end

  // PASS END RESULTS FROM THE PIPELINE
  logic end_seen;
  logic pass_abort;
  logic [19:0] pass_dropped;
  logic streams_done;

  always_ff @(posedge clk) begin
    if (reset || pipe_state == PIPE_CLEAR) begin
      end_seen <= 1'b0;
    end else if (ne_pass_end) begin
      end_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ne_pass_end) begin
      pass_abort <= ws_pass_abort;
      pass_dropped <= ws_dropped;
    end
  end

  assign streams_done = cur_pointer.ahead != 2'd0 && tpl_pointer.ahead != 2'd0;

  // STATE MACHINE
  logic end_item_taken;

  assign end_item_taken = fe_valid && fe_ready && fe_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_state <= PIPE_IDLE;
      job_start <= 1'b0;
      job_kind <= 1'b0;
      pass_marker_error <= 1'b0;
      ne_clear <= 1'b0;
      pass_go <= 1'b0;
      rec_commit <= 1'b0;
    end else begin
      job_start <= 1'b0;
      ne_clear <= 1'b0;
      rec_commit <= 1'b0;
      case (pipe_state)
        PIPE_IDLE: begin
          if (grant) begin
            pipe_state <= PIPE_FRAME_START;
          end
        end
        PIPE_FRAME_START: begin
          job_start <= 1'b1;
          job_kind <= 1'b0;
          pass_marker_error <= 1'b0;
          pipe_state <= PIPE_FRAME_JOB;
        end
        PIPE_FRAME_JOB: begin
          if (job_done) begin
            ne_clear <= 1'b1;
            pipe_state <= PIPE_CLEAR;
          end
        end
        PIPE_CLEAR: begin
          pass_go <= 1'b1;
          pipe_state <= PIPE_RUN;
        end
        PIPE_RUN: begin
          if (end_item_taken) begin
            pass_go <= 1'b0;
            pipe_state <= PIPE_DRAIN;
          end
        end
        PIPE_DRAIN: begin
          if (end_seen && streams_done) begin
            job_start <= 1'b1;
            job_kind <= 1'b1;
            pass_marker_error <= cur_error_now || tpl_error_now || pass_abort;
            pipe_state <= PIPE_PASS_JOB;
          end
        end
        PIPE_PASS_JOB: begin
          if (job_done && pipe_last) begin
            rec_commit <= 1'b1;
            pipe_state <= PIPE_COMMIT;
          end else if (job_done) begin
            ne_clear <= 1'b1;
            pipe_state <= PIPE_CLEAR;
          end
        end
        default: begin
          if (next_valid) begin
            pipe_state <= PIPE_FRAME_START;
          end else begin
            pipe_state <= PIPE_IDLE;
          end
        end
      endcase
    end
  end

  // ===================================================================
  // FRAME RECORD AND STATUS
  // ===================================================================

  // PASS FLAGS
  logic pass_done;
  logic pass_no_update;

  assign pass_done = pipe_state == PIPE_PASS_JOB && job_done;
  assign pass_no_update = no_update || pass_marker_error;

  // FRAME FLAGS
  logic frame_no_update;
  logic frame_marker_error;
  logic frame_strips_failed;
  logic frame_pivot_low;
  logic [7:0] frame_passes_updated;
  logic [19:0] frame_dropped;
  logic [20:0] dropped_sum;
  logic [15:0] frame_number;

  assign dropped_sum = {1'b0, frame_dropped} + {1'b0, pass_dropped};

  always_ff @(posedge clk) begin
    if (reset || pipe_state == PIPE_COMMIT) begin
      frame_no_update <= 1'b0;
      frame_marker_error <= 1'b0;
      frame_strips_failed <= 1'b0;
      frame_pivot_low <= 1'b0;
      frame_passes_updated <= '0;
      frame_dropped <= '0;
    end else if (pass_done) begin
      frame_no_update <= frame_no_update || pass_no_update;
      frame_marker_error <= frame_marker_error || pass_marker_error;
      frame_strips_failed <= frame_strips_failed || strips_failed;
      frame_pivot_low <= frame_pivot_low || pivot_low;
      if (!pass_no_update) begin
        frame_passes_updated <= frame_passes_updated + 8'd1;
      end
      if (!pass_marker_error) begin
        frame_dropped <= dropped_sum[20] ? '1 : dropped_sum[19:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_number <= '0;
    end else if (pipe_state == PIPE_COMMIT) begin
      frame_number <= frame_number + 16'd1;
    end
  end

  assign rec_header = {16'hE7A5, frame_number, 16'h0000, frame_passes_updated, 4'h0,
                       frame_pivot_low, frame_strips_failed, frame_marker_error, frame_no_update};
  assign rec_tail = {44'h0, frame_dropped};

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
      status.reset_seen <= 1'b1;
    end else begin
      if (clear_sticky) begin
        status.reset_seen <= 1'b0;
        status.tpl_marker_error <= 1'b0;
        status.cur_marker_error <= 1'b0;
      end
      if (tpl_pass_bad) begin
        status.tpl_marker_error <= 1'b1;
      end
      if (cur_pass_bad) begin
        status.cur_marker_error <= 1'b1;
      end
      if (pass_done) begin
        status.last_no_update <= pass_no_update;
        status.last_strips_failed <= strips_failed;
        status.last_pivot_low <= pivot_low;
        status.last_marker_error <= pass_marker_error;
        status.last_dropped <= pass_dropped;
      end
      status.busy <= pipe_active;
      status.irq <= res_done_irq;
      status.frame_count <= frame_number;
      status.overrun_count <= overrun_count;
    end
  end

  // ===================================================================
  // CLOCK ENABLES
  // ===================================================================

  // The units stay clocked for a few cycles after a frame, so that their last transfers complete.
  logic [3:0] busy_tail;
  logic frame_busy;
  logic busy_window_next;

  assign frame_busy = pipe_active || grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_tail <= '0;
      busy_units <= 1'b0;
      busy_window <= 1'b0;
    end else begin
      if (frame_busy) begin
        busy_tail <= 4'(BUSY_TAIL);
      end else if (busy_tail != '0) begin
        busy_tail <= busy_tail - 4'd1;
      end
      busy_units <= frame_busy || busy_tail != '0;
      busy_window <= busy_window_next;
    end
  end

  // The compute clock gate at the top must be open in every cycle in which one of the
  // sequencer's registered unit controls (tpl_pass.valid, busy_window, job_start, ne_clear)
  // is high. Each of them is high only after a cycle with this wake term high: the template
  // pass needs an active template pointer, job_start and ne_clear a pipe state other than idle.
  assign busy_window_next = frame_busy || busy_tail != '0
                         || (cur_beat_waiting && cfg_compute.enable && !cfg_stale);
  assign compute_wake = busy_window_next || tpl_pointer.active || pipe_state != PIPE_IDLE;

endmodule
