// Unit testbench of the window writer, the eight banks and the warp sampler.
`timescale 1ns/1ps

module tb_window;
  import emei_rpt_pkg::*;

  logic clk = 1'b0;
  logic rst_sync_n;

  always #0.5 clk = ~clk;

  // SETTINGS
  string case_dir;
  int    seed;
  int    stall;                                      // 1: random gaps and long cur_ stalls
  int    check_rate;                                 // 1: check cycles per kpixel at W >= 256
  int    timeout;
  int    ahead;                                      // passes the writer may run ahead of the sampler
  int    lag;                                        // cycles cur_ waits before each pass
  int    cur_delay;                                  // cycles cur_pass stays invalid after a pass

  // VECTORS
  int          pass_count;
  int          pass_width [];
  int          pass_height [];
  int          pass_last [];
  logic [63:0] pass_coef [][8];
  int          pass_error [];
  int          pass_short [];
  int          pass_check_w [];
  int          image_base [];
  logic [63:0] image_word [$];
  logic [65:0] cur_beat [$];                         // eol, eop, data
  logic [63:0] fe_item [$][9];
  logic [63:0] expect_item [$][11];

  task automatic read_vectors();
    int fd;
    int code;
    logic [63:0] value;
    int base;

    fd = $fopen({case_dir, "/passes.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/passes.txt", case_dir);
    code = $fscanf(fd, "%h", pass_count);
    pass_width = new[pass_count];
    pass_height = new[pass_count];
    pass_last = new[pass_count];
    pass_coef = new[pass_count];
    pass_error = new[pass_count];
    pass_short = new[pass_count];
    pass_check_w = new[pass_count];
    image_base = new[pass_count];
    base = 0;
    for (int index = 0; index < pass_count; index++) begin
      code = $fscanf(fd, "%h %h %h", pass_width[index], pass_height[index], pass_last[index]);
      for (int k = 0; k < 8; k++) begin
        code = $fscanf(fd, "%h", pass_coef[index][k]);
      end
      code = $fscanf(fd, "%h %h %h", pass_error[index], pass_short[index], pass_check_w[index]);
      image_base[index] = base;
      base += pass_width[index] / 8 * pass_height[index];
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/image.txt"}, "r");
    while ($fscanf(fd, "%h", value) == 1) image_word.push_back(value);
    $fclose(fd);

    fd = $fopen({case_dir, "/cur.txt"}, "r");
    forever begin
      logic eol;
      logic eop;
      if ($fscanf(fd, "%h %h %h", eol, eop, value) != 3) break;
      cur_beat.push_back({eol, eop, value});
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/fe.txt"}, "r");
    forever begin
      logic [63:0] fields [9];
      if ($fscanf(fd, "%h %h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                  fields[5], fields[6], fields[7], fields[8]) != 9) break;
      fe_item.push_back(fields);
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/expect.txt"}, "r");
    forever begin
      logic [63:0] fields [11];
      if ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3],
                  fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10]) != 11) break;
      expect_item.push_back(fields);
    end
    $fclose(fd);
  endtask

  // DEVICE UNDER TEST
  logic                    cur_valid;
  logic                    cur_ready;
  logic [63:0]             cur_data;
  logic                    cur_eol;
  logic                    cur_eop;
  pass_t                   cur_pass;
  pass_t                   pipe_pass;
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
  logic                    pass_go;
  logic [63:0]             coef [8];
  logic                    fe_valid;
  logic                    fe_ready;
  logic [63:0]             fe_fields [9];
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

  win_writer u_writer (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .cur_valid         (cur_valid),
    .cur_ready         (cur_ready),
    .cur_data          (cur_data),
    .cur_eol           (cur_eol),
    .cur_eop           (cur_eop),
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

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    window_bank u_bank (
      .clk          (clk),
      .rst_sync_n   (rst_sync_n),
      .read_enable  (bank_read_enable[bank]),
      .read_address (bank_read_address[bank]),
      .write_enable (bank_write_enable[bank]),
      .write_address(bank_write_address),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  warp_sampler u_sampler (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .pipe_pass        (pipe_pass),
    .pass_go          (pass_go),
    .coef_k0          (coef[0][47:0]),
    .coef_k1          (coef[1][39:0]),
    .coef_k2          (coef[2][39:0]),
    .coef_k3          (coef[3][47:0]),
    .coef_k4          (coef[4][39:0]),
    .coef_k5          (coef[5][39:0]),
    .coef_k6          (coef[6][31:0]),
    .coef_k7          (coef[7][31:0]),
    .fe_valid         (fe_valid),
    .fe_ready         (fe_ready),
    .fe_end           (fe_fields[0][0]),
    .fe_abort         (fe_fields[1][0]),
    .fe_x             (fe_fields[2][9:0]),
    .fe_y             (fe_fields[3][7:0]),
    .fe_t             (fe_fields[4][7:0]),
    .fe_gx            (fe_fields[5][8:0]),
    .fe_gy            (fe_fields[6][8:0]),
    .fe_strip         (fe_fields[7][STRIP_BITS-1:0]),
    .fe_row_first     (fe_fields[8][0]),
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

  function automatic pass_t descriptor(int index);
    pass_t value;
    value = '0;
    if (index < pass_count) begin
      value.width16_m1 = 6'(pass_width[index] / 16 - 1);
      value.height_m1 = 8'(pass_height[index] - 1);
    end
    return value;
  endfunction

  // PASS SEQUENCER STAND-IN
  int cur_index;
  int pipe_index;
  int frame_open;
  int pipe_wait;
  int pipe_phase;                                    // 0 solver, 1 running, 2 end seen
  int cur_wait;
  int errors;
  int cycle;
  int last_progress;

  always_comb begin
    cur_pass = descriptor(cur_index);
    cur_pass.valid = (frame_open != 0) & (cur_index < pass_count) & (cur_index <= pipe_index + ahead)
                     & (cur_wait == 0);
    pipe_pass = descriptor(pipe_index);
    for (int k = 0; k < 8; k++) begin
      coef[k] = (pipe_index < pass_count) ? pass_coef[pipe_index][k] : 64'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      cur_index <= 0;
      pipe_index <= 0;
      frame_open <= 0;
      cur_wait <= 0;
      pass_go <= 1'b0;
      pipe_phase <= 0;
      pipe_wait <= 10;
    end else begin
      if (wr_frame_request & (frame_open == 0)) begin
        frame_open <= 1;
      end
      if (wr_pass_done) begin
        if ((wr_pass_error != 1'(pass_error[cur_index])) || (wr_pass_short != 1'(pass_short[cur_index]))) begin
          $error("pass %0d: writer error %0d short %0d, expected %0d %0d", cur_index, wr_pass_error,
                 wr_pass_short, pass_error[cur_index], pass_short[cur_index]);
          errors++;
        end
        if (pass_last[cur_index] != 0) begin
          frame_open <= 0;
        end
        cur_index <= cur_index + 1;
        cur_wait <= cur_delay;
      end else if (cur_wait > 0) begin
        cur_wait <= cur_wait - 1;
      end
      case (pipe_phase)
        0: begin
          if (pipe_index < pass_count) begin
            if (pipe_wait > 0) begin
              pipe_wait <= pipe_wait - 1;
            end else begin
              pass_go <= 1'b1;
              pipe_phase <= 1;
            end
          end
        end
        1: begin
          if (ws_valid & ws_end) begin
            pipe_phase <= 2;
          end
        end
        default: begin
          // the pass ends once both streams are done with it
          if (cur_index > pipe_index) begin
            pass_go <= 1'b0;
            pipe_index <= pipe_index + 1;
            pipe_phase <= 0;
            pipe_wait <= (stall != 0) ? 5 + $urandom_range(0, 60) : 5;
          end
        end
      endcase
    end
  end

  // CURRENT-LEVEL STREAM
  int cur_position;
  int cur_hold;

  assign cur_eol = cur_beat[cur_position][65];
  assign cur_eop = cur_beat[cur_position][64];
  assign cur_data = cur_beat[cur_position][63:0];

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      cur_position <= 0;
      cur_valid <= 1'b0;
      cur_hold <= 0;
    end else begin
      int next;
      int hold;
      logic present;
      next = cur_position;
      hold = cur_hold;
      if (cur_valid & cur_ready) begin
        next = cur_position + 1;
        if ((stall != 0) && cur_eol && ($urandom_range(0, 9) == 0)) begin
          hold = $urandom_range(20, 400);
        end
        if (cur_eop) begin
          hold = lag;
        end
      end
      if (cur_valid & ~cur_ready) begin
        present = 1'b1;
      end else if (hold > 0) begin
        hold--;
        present = 1'b0;
      end else begin
        present = (stall == 0) || ($urandom_range(0, 3) != 0);
      end
      cur_position <= next;
      cur_hold <= hold;
      cur_valid <= present & (next < cur_beat.size());
    end
  end

  // FRONT END ITEMS
  int fe_position;

  always_comb begin
    for (int field = 0; field < 9; field++) begin
      fe_fields[field] = (fe_position < fe_item.size()) ? fe_item[fe_position][field] : 64'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      fe_position <= 0;
      fe_valid <= 1'b0;
    end else begin
      int next;
      logic present;
      next = fe_position;
      if (fe_valid & fe_ready) begin
        next = fe_position + 1;
      end
      if (fe_valid & ~fe_ready) begin
        present = 1'b1;
      end else begin
        present = (stall == 0) || ($urandom_range(0, 4) != 0);
      end
      fe_position <= next;
      fe_valid <= present & (next < fe_item.size());
    end
  end

  // OUTPUT CHECK
  int expect_position;
  int monitor_pass;
  int items_in_pass;
  int first_cycle;
  int last_cycle;
  int stall_cycles;
  int go_cycle;
  int fill_cycles [$];
  int conflicts;
  int window_reads;
  int held_writes;
  int early_releases;
  int live_aborts;
  int two_ahead;
  int window_aborts;

  always @(posedge clk) begin
    if (rst_sync_n) begin
      if (pass_go & (go_cycle < 0)) begin
        go_cycle <= cycle;
      end
      if (ws_input_stall & (items_in_pass > 0)) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (|(bank_write_enable & bank_read_enable)) begin
        conflicts <= conflicts + 1;
      end
      if (u_writer.hold_valid & ~$past(u_writer.hold_valid)) held_writes <= held_writes + 1;
      if (ws_release_pass & (u_writer.record_count == 2'd0)) early_releases <= early_releases + 1;
      if (ws_release_pass & (u_writer.record_count == 2'd1) & u_writer.live) live_aborts <= live_aborts + 1;
      if (u_writer.record_count == 2'd2) two_ahead <= two_ahead + 1;
      if (u_sampler.window_short & (u_sampler.state == 2'd2)) window_aborts <= window_aborts + 1;
      if (ws_valid) begin
        logic [63:0] want [11];
        last_progress <= cycle;
        if (expect_position >= expect_item.size()) begin
          $error("unexpected item after the last expected one");
          errors++;
        end else begin
          want = expect_item[expect_position];
          if (want[0] == 64'd1) begin
            if (!ws_end || (ws_abort != want[9][0]) || (ws_pass_abort != want[9][0])
                || (ws_dropped != want[10][19:0])) begin
              $error("pass %0d end: end %0d abort %0d/%0d dropped %0d, expected abort %0d dropped %0d",
                     monitor_pass, ws_end, ws_abort, ws_pass_abort, ws_dropped, want[9], want[10]);
              errors++;
            end
            if (items_in_pass > 0) begin
              int rate;
              rate = (last_cycle - first_cycle + 1 - stall_cycles) * 1000 / items_in_pass;
              $display("pass %0d: %0dx%0d, %0d items, fill %0d cycles, %0d input-stall cycles, %0d cycles per kpixel",
                       monitor_pass, pass_width[monitor_pass], pass_height[monitor_pass], items_in_pass,
                       fill_cycles[monitor_pass], stall_cycles, rate);
              if ((check_rate != 0) && (pass_width[monitor_pass] >= 256) && (rate > 1020)) begin
                $error("pass %0d: %0d cycles per kpixel, above 1020", monitor_pass, rate);
                errors++;
              end
            end
            monitor_pass <= monitor_pass + 1;
            items_in_pass <= 0;
            stall_cycles <= 0;
            go_cycle <= -1;
          end else begin
            if (items_in_pass == 0) begin
              first_cycle <= cycle;
              fill_cycles.push_back(cycle - go_cycle);
            end
            last_cycle <= cycle;
            items_in_pass <= items_in_pass + 1;
            if (ws_end || (ws_accumulate != want[1][0]) || (ws_x != want[2][9:0]) || (ws_y != want[3][7:0])
                || (ws_t != want[5][7:0]) || (ws_gx != want[6][8:0]) || (ws_gy != want[7][8:0])
                || (ws_strip != want[8][STRIP_BITS-1:0])
                || (ws_accumulate && (pass_check_w[monitor_pass] != 0) && (ws_w != want[4][15:0]))) begin
              $error("pass %0d item %0d: (%0d,%0d) acc %0d w %0d t %0d, expected (%0d,%0d) acc %0d w %0d t %0d",
                     monitor_pass, expect_position, ws_x, ws_y, ws_accumulate, ws_w, ws_t, want[2], want[3],
                     want[1], want[4], want[5]);
              errors++;
            end
          end
        end
        expect_position <= expect_position + 1;
      end
    end
  end

  // WINDOW READ CHECK
  // Every word the sampler takes must be the line and word it asked for in the
  // pass it is on. A write that lands in a slot before the old line's last read
  // shows up here as a wrong word.
  always @(posedge clk) begin
    if (rst_sync_n) begin
      for (int group = 0; group < 2; group++) begin
        if (u_sampler.read_valid_c[group]) begin
          int entry;
          int line;
          int word;
          logic [127:0] want;
          entry = int'(u_sampler.read_entry_c[group]);
          line = int'(u_sampler.tag_line[group][entry]);
          word = int'(u_sampler.tag_word[group][entry]);
          want = {image_word[image_base[pipe_index] + line * pass_width[pipe_index] / 8 + 2 * word + 1],
                  image_word[image_base[pipe_index] + line * pass_width[pipe_index] / 8 + 2 * word]};
          window_reads <= window_reads + 1;
          if ((pass_check_w[pipe_index] != 0) && (u_sampler.group_data[group] !== want)) begin
            $error("pass %0d: window read of line %0d word %0d returned another line's data", pipe_index,
                   line, word);
            errors++;
          end
        end
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("rate=%d", check_rate)) check_rate = 0;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 20000;
    if (!$value$plusargs("ahead=%d", ahead)) ahead = 1;
    if (!$value$plusargs("lag=%d", lag)) lag = 0;
    if (!$value$plusargs("curdelay=%d", cur_delay)) cur_delay = 0;
    void'($urandom(seed));
    read_vectors();
    errors = 0;
    cycle = 0;
    last_progress = 0;
    expect_position = 0;
    monitor_pass = 0;
    items_in_pass = 0;
    stall_cycles = 0;
    go_cycle = -1;
    conflicts = 0;
    window_reads = 0;
    held_writes = 0;
    early_releases = 0;
    live_aborts = 0;
    two_ahead = 0;
    window_aborts = 0;
    rst_sync_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_sync_n = 1'b1;
    while ((expect_position < expect_item.size()) && (cycle - last_progress < timeout)) begin
      @(posedge clk);
      cycle++;
      if (cur_valid & cur_ready) last_progress = cycle;
    end
    repeat (10) @(posedge clk);
    if (expect_position < expect_item.size()) begin
      $error("hang: %0d of %0d items after %0d cycles (writer pass %0d, sampler pass %0d)", expect_position,
             expect_item.size(), cycle, cur_index, pipe_index);
      errors++;
    end
    if (cur_position != cur_beat.size()) begin
      $error("cur_ stream: %0d of %0d beats taken", cur_position, cur_beat.size());
      errors++;
    end
    $display("%s seed %0d stall %0d: %0d items, %0d cycles, %0d window reads, %0d bank conflicts",
             case_dir, seed, stall, expect_position, cycle, window_reads, conflicts);
    $display("held writes %0d, pass released before the writer began it %0d, writer stopped in its pass %0d, cycles with two records %0d, window aborts %0d",
             held_writes, early_releases, live_aborts, two_ahead, window_aborts);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
