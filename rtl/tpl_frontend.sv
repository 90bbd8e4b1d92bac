// Template front end with line buffering, central-difference gradients and the item stream.
module tpl_frontend
  import emei_rpt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  // PASS DESCRIPTOR AND STATUS
  input  pass_t                 tpl_pass,
  output logic                  fe_pass_done,
  output logic                  fe_pass_error,
  output logic                  fe_pass_short,

  // TEMPLATE STREAM FROM THE SKID BUFFER
  input  logic                  tpl_valid,
  input  logic [63:0]           tpl_data,
  input  logic                  tpl_eol,
  input  logic                  tpl_eop,
  output logic                  tpl_ready,

  // ITEMS TO THE WARP SAMPLER
  output logic                  fe_valid,
  input  logic                  fe_ready,
  output logic                  fe_end,
  output logic                  fe_abort,
  output logic [9:0]            fe_x,
  output logic [7:0]            fe_y,
  output logic [7:0]            fe_t,
  output logic [8:0]            fe_gx,
  output logic [8:0]            fe_gy,
  output logic [STRIP_BITS-1:0] fe_strip,
  output logic                  fe_row_first,

  // CLOCK
  output logic                  clock_busy     // the busy gate's enable, for the compute clock gate
);

  localparam int ITEM_BITS = 47 + STRIP_BITS;

  // BUSY GATE
  // The line buffer clocks sit behind this gate too, so the macros see no edges between passes.
  logic gclk;
  logic busy;
  logic active;
  logic wait_for_drop;

  assign busy = tpl_pass.valid | active | wait_for_drop | fe_valid | fe_pass_done;
  assign clock_busy = busy;

  clock_gate u_busy_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(scan_en),
    .reset      (!rst_sync_n),
    .gclk       (gclk)
  );

  // PASS GEOMETRY
  logic [6:0] beats_m1;                   // beats in a line minus one
  logic [7:0] last_line;
  logic [STRIPS-1:0][7:0] strip_start;

  // BEAT STATE
  logic beat_full;
  logic [63:0] beat_data;                 // line y+1, the line streaming in
  logic [6:0] beat_index;
  logic [7:0] line_index;
  logic [2:0] item_index;
  logic [1:0] phase;                      // cycles since the beat was loaded, saturating at 2
  logic items_done;
  logic line_ended;
  logic pass_ended;
  logic discard_line;                     // dropping beats past the width until eol
  logic discard_pass;                     // dropping lines past the height until eop
  logic end_pending;
  logic pass_error;
  logic pass_short;

  // LINE WORDS
  logic [63:0] center_word;               // line y, word of the beat
  logic [63:0] center_next_word;          // line y, next word
  logic [63:0] above_word;                // line y-1, word of the beat
  logic [7:0] left_pixel;                 // line y, last pixel of the previous word

  // LINE BUFFERS
  logic [1:0] read_enable;
  logic [1:0][6:0] read_address;
  logic [1:0][63:0] read_data;
  logic [1:0] write_enable;

  for (genvar b = 0; b < 2; b++) begin : g_line
    line_buffer u_line_buffer (
      .clk          (gclk),
      .read_enable  (read_enable[b]),
      .read_address (read_address[b]),
      .read_data    (read_data[b]),
      .write_enable (write_enable[b]),
      .write_address(beat_index),
      .write_data   (beat_data)
    );
  end

  // BEAT CONTROL
  // Line L is written into buffer L mod 2, so for row y = L-1 that buffer holds line y-1
  // and the other one line y.
  logic write_buffer;
  logic last_beat;
  logic row_line;
  logic [2:0] item_first;
  logic [2:0] item_last;
  logic [1:0] need_phase;
  logic item_available;
  logic item_ready;
  logic item_push;
  logic items_finish;
  logic beat_leave;

  assign write_buffer = line_index[0];
  assign last_beat = beat_index == beats_m1;
  assign row_line = line_index >= 8'd2;
  assign item_first = (beat_index == 7'd0) ? 3'd1 : 3'd0;
  assign item_last = last_beat ? 3'd6 : 3'd7;
  assign need_phase = last_beat ? 2'd2 : {1'b0, row_line};

  assign item_available = beat_full & row_line & !items_done;
  assign item_push = item_available & item_ready;
  assign items_finish = !row_line | items_done | (item_push & item_index == item_last);
  assign beat_leave = beat_full & items_finish & (phase >= need_phase);

  // NEXT BEAT
  typedef enum logic [2:0] {
    NEXT_REAL,
    NEXT_VIRTUAL,
    NEXT_DISCARD_LINE,
    NEXT_DISCARD_PASS,
    NEXT_END
  } next_kind_t;

  next_kind_t next_kind;
  logic [6:0] next_beat;
  logic [7:0] next_line;

  always_comb begin
    if (last_beat) begin
      next_beat = 7'd0;
      next_line = line_index + 8'd1;
      if (pass_ended) begin
        next_kind = NEXT_END;
      end else if (line_index == last_line) begin
        next_kind = NEXT_DISCARD_PASS;
      end else if (!line_ended) begin
        next_kind = NEXT_DISCARD_LINE;
      end else begin
        next_kind = NEXT_REAL;
      end
    end else begin
      next_beat = beat_index + 7'd1;
      next_line = line_index;
      if (line_ended) begin
        next_kind = NEXT_VIRTUAL;
      end else begin
        next_kind = NEXT_REAL;
      end
    end
  end

  // STREAM HANDSHAKE
  logic waiting;
  logic take_beat;
  logic beat_accept;
  logic drop_accept;
  logic [6:0] accept_beat;
  logic [7:0] accept_line;
  logic eol_here;
  logic beat_error;
  logic eop_consumed;
  logic eop_short;

  assign waiting = active & !beat_full & !discard_line & !discard_pass & !end_pending;
  assign take_beat = waiting | (beat_leave & next_kind == NEXT_REAL);
  assign tpl_ready = take_beat | (active & (discard_line | discard_pass));
  assign beat_accept = take_beat & tpl_valid;
  assign drop_accept = active & (discard_line | discard_pass) & tpl_valid;

  assign accept_beat = beat_leave ? next_beat : beat_index;
  assign accept_line = beat_leave ? next_line : line_index;
  assign eol_here = tpl_eol | tpl_eop;
  assign beat_error = (eol_here & accept_beat != beats_m1) | (tpl_eop & accept_line != last_line);

  assign eop_consumed = (beat_accept | drop_accept) & tpl_eop;
  assign eop_short = beat_accept ? (accept_line != last_line) : (discard_line & line_index != last_line);

  // PASS AND BEAT SEQUENCE
  logic start_pass;
  logic end_push;

  assign start_pass = !active & !wait_for_drop & tpl_pass.valid;
  assign end_push = end_pending & item_ready;

  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      active <= 1'b0;
      wait_for_drop <= 1'b0;
      beat_full <= 1'b0;
      discard_line <= 1'b0;
      discard_pass <= 1'b0;
      end_pending <= 1'b0;
      fe_pass_done <= 1'b0;
    end else begin
      fe_pass_done <= eop_consumed;

      // A pass end drops the descriptor's valid for at least one cycle before the next
      // pass is described, so a new pass waits for that drop.
      if (eop_consumed) begin
        wait_for_drop <= 1'b1;
      end else if (!tpl_pass.valid) begin
        wait_for_drop <= 1'b0;
      end

      if (start_pass) begin
        active <= 1'b1;
        beat_full <= 1'b0;
        discard_line <= 1'b0;
        discard_pass <= 1'b0;
        end_pending <= 1'b0;
      end else begin
        if (end_push) begin
          active <= 1'b0;
          end_pending <= 1'b0;
        end

        if (beat_leave) begin
          case (next_kind)
            NEXT_END: begin
              beat_full <= 1'b0;
              end_pending <= 1'b1;
            end
            NEXT_DISCARD_PASS: begin
              beat_full <= 1'b0;
              discard_pass <= 1'b1;
            end
            NEXT_DISCARD_LINE: begin
              beat_full <= 1'b0;
              discard_line <= 1'b1;
            end
            NEXT_VIRTUAL: begin
              beat_full <= 1'b1;
            end
            default: begin
              beat_full <= tpl_valid;
            end
          endcase
        end else if (beat_accept) begin
          beat_full <= 1'b1;
        end

        if (drop_accept) begin
          if (tpl_eop) begin
            discard_line <= 1'b0;
            discard_pass <= 1'b0;
            end_pending <= 1'b1;
          end else if (tpl_eol && discard_line) begin
            discard_line <= 1'b0;
          end
        end
      end
    end
  end

  // POSITION, PHASE AND MARKERS
  logic beat_load;

  assign beat_load = beat_accept | (beat_leave & next_kind == NEXT_VIRTUAL);

  always_ff @(posedge gclk) begin
    if (start_pass) begin
      beats_m1 <= {tpl_pass.width16_m1, 1'b1};
      last_line <= tpl_pass.height_m1;
      strip_start <= tpl_pass.strip_start;
      beat_index <= 7'd0;
      line_index <= 8'd0;
      pass_error <= 1'b0;
      pass_short <= 1'b0;
      line_ended <= 1'b0;
      pass_ended <= 1'b0;
    end else begin
      if (beat_leave && (next_kind == NEXT_REAL || next_kind == NEXT_VIRTUAL)) begin
        beat_index <= next_beat;
        line_index <= next_line;
      end else if (drop_accept && discard_line && tpl_eol && !tpl_eop) begin
        beat_index <= 7'd0;
        line_index <= line_index + 8'd1;
      end

      if (beat_accept) begin
        line_ended <= eol_here;
        pass_ended <= tpl_eop;
        beat_data <= tpl_data;
      end

      if ((beat_accept && beat_error) || drop_accept) begin
        pass_error <= 1'b1;
      end
      if (eop_consumed) begin
        pass_short <= eop_short;
      end
    end

    if (beat_load) begin
      phase <= 2'd0;
      item_index <= beat_leave ? ((next_beat == 7'd0) ? 3'd1 : 3'd0) : item_first;
      items_done <= 1'b0;
    end else begin
      if (beat_full && phase != 2'd2) begin
        phase <= phase + 2'd1;
      end
      if (item_push) begin
        item_index <= item_index + 3'd1;
        if (item_index == item_last) begin
          items_done <= 1'b1;
        end
      end
    end

    if (eop_consumed) begin
      fe_pass_error <= pass_error | !beat_accept | beat_error;
      fe_pass_short <= eop_short;
    end
  end

  // LINE BUFFER ACCESS
  // In the first cycle of a beat the beat is written and the next words are read. The last
  // beat of a line reads ahead for the next row instead: word 0 of both lines now, and
  // word 1 of the new line one cycle after its last word is written, so no word is read
  // in the cycle that writes it.
  logic first_cycle;
  logic second_cycle;

  assign first_cycle = beat_full & phase == 2'd0;
  assign second_cycle = beat_full & phase == 2'd1 & last_beat;

  always_comb begin
    read_enable = 2'b00;
    read_address = '0;
    write_enable = 2'b00;

    if (first_cycle) begin
      write_enable[write_buffer] = 1'b1;
      if (last_beat) begin
        read_enable = 2'b11;
      end else if (row_line) begin
        read_enable[write_buffer] = 1'b1;
        read_address[write_buffer] = beat_index + 7'd1;
        read_enable[!write_buffer] = beat_index + 7'd1 != beats_m1;
        read_address[!write_buffer] = beat_index + 7'd2;
      end
    end

    if (second_cycle) begin
      read_enable[write_buffer] = 1'b1;
      read_address[write_buffer] = 7'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (second_cycle) begin
      center_next_word <= read_data[write_buffer];
    end

    if (beat_leave) begin
      left_pixel <= center_word[63:56];
      center_word <= center_next_word;
      if (last_beat) begin
        center_next_word <= read_data[write_buffer];
        above_word <= read_data[!write_buffer];
      end else begin
        center_next_word <= read_data[!write_buffer];
        above_word <= read_data[write_buffer];
      end
    end
  end

  // ITEM
  logic [7:0] pixel_center;
  logic [7:0] pixel_left;
  logic [7:0] pixel_right;
  logic [7:0] pixel_above;
  logic [7:0] pixel_below;
  logic [7:0] row;
  logic [STRIP_BITS-1:0] row_strip;
  logic [ITEM_BITS-1:0] item_in;
  logic [ITEM_BITS-1:0] item_out;
  logic item_valid;

  always_comb begin
    pixel_center = center_word[8*item_index +: 8];
    pixel_left = (item_index == 3'd0) ? left_pixel : center_word[8*(item_index-3'd1) +: 8];
    pixel_right = (item_index == 3'd7) ? center_next_word[7:0] : center_word[8*(item_index+3'd1) +: 8];
    pixel_above = above_word[8*item_index +: 8];
    pixel_below = beat_data[8*item_index +: 8];
    row = line_index - 8'd1;

    row_strip = '0;
    for (int s = 1; s < STRIPS; s++) begin
      if (strip_start[s] <= row) begin
        row_strip = STRIP_BITS'(s);
      end
    end

    item_in = {
      end_pending,
      end_pending & pass_short,
      beat_index == 7'd0 && item_index == 3'd1,
      row_strip,
      beat_index,
      item_index,
      row,
      pixel_center,
      {1'b0, pixel_right} - {1'b0, pixel_left},
      {1'b0, pixel_below} - {1'b0, pixel_above}
    };
  end

  assign item_valid = item_available | end_pending;

  skid_buffer #(
    .WIDTH         (ITEM_BITS),
    .PORT_ON_OUTPUT(1'b1)
  ) u_item_buffer (
    .clk       (gclk),
    .rst_sync_n(rst_sync_n),
    .pin_rst_n (1'b1),
    .in_valid  (item_valid),
    .in_data   (item_in),
    .in_open_next(1'b1),
    .in_ready  (item_ready),
    .out_valid (fe_valid),
    .out_data  (item_out),
    .out_ready (fe_ready)
  );

  assign {fe_end, fe_abort, fe_row_first, fe_strip, fe_x, fe_y, fe_t, fe_gx, fe_gy} = item_out;

endmodule
