// Window writer: packs current-level beats into window words and keeps the slot accounts.
module win_writer
  import emei_rpt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync_n,

  // CURRENT-LEVEL STREAM
  input  logic             cur_valid,
  output logic             cur_ready,
  input  logic [63:0]      cur_data,
  input  logic             cur_eol,
  input  logic             cur_eop,

  // PASS SEQUENCER
  input  pass_t            cur_pass,
  output logic             wr_frame_request,
  output logic             wr_pass_done,
  output logic             wr_pass_error,
  output logic             wr_pass_short,

  // WINDOW BANKS
  output logic [BANKS-1:0] bank_write_enable,
  output logic [7:0]       bank_write_address,
  output logic [127:0]     bank_write_data,
  input  logic [BANKS-1:0] bank_read_enable,   // sampler reads this cycle

  // SAMPLER
  output logic             win_valid,          // a record exists for the sampler's pass
  output logic [4:0]       win_base,           // slot of the pass's line 0
  output logic [8:0]       win_lines,          // lines of the pass resident so far
  output logic             win_closed,         // the pass's eop has been written
  input  logic             ws_release_line,
  input  logic             ws_release_pass,

  output logic             wr_busy
);

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    DRAIN,
    GAP
  } state_t;

  state_t state;

  // PASS GEOMETRY AND MARKERS
  logic [7:0] width_beats;
  logic [8:0] height;
  logic [7:0] beat_index;
  logic [8:0] line_index;
  logic       pass_error;
  logic       pass_short;
  logic       discard;                          // no writes for the rest of the pass
  logic       discard_next;                     // sampler already finished the next pass

  // SLOT ACCOUNTS
  logic [5:0] next_line;                        // running count of lines started
  logic [5:0] release_line;                     // running count of lines released
  logic [4:0] line_slot;

  // PASS RECORDS
  // Record 0 belongs to the sampler's pass and record 1, when present, to the
  // pass the writer has started ahead of it.
  logic [1:0]      record_count;
  logic [1:0][5:0] record_base;
  logic [1:0][8:0] record_lines;
  logic [1:0]      record_closed;
  logic            live;                        // the newest record is being written

  // WORD AND HOLDING REGISTERS
  logic [63:0]  pack_data;
  logic         word_valid;
  logic         word_write;
  logic         word_line_end;
  logic         word_pass_end;
  logic [2:0]   word_bank;
  logic [7:0]   word_address;
  logic [127:0] word_data;
  logic         hold_valid;
  logic         hold_line_end;
  logic         hold_pass_end;
  logic [2:0]   hold_bank;
  logic [7:0]   hold_address;
  logic [127:0] hold_data;

  // BEAT DECODE
  logic       line_start;
  logic       line_end;
  logic       within_width;
  logic       within_height;
  logic       store_line;
  logic       store_beat;
  logic       slot_free;
  logic       needs_slot;
  logic       accept;
  logic [4:0] beat_slot;
  logic [5:0] occupied;
  logic       pass_start;

  assign line_start = beat_index == 8'd0;
  assign line_end = cur_eol | cur_eop;
  assign within_width = beat_index < width_beats;
  assign within_height = line_index < height;
  assign store_line = within_height & ~discard;
  assign store_beat = store_line & within_width;
  assign occupied = next_line - release_line;
  assign slot_free = ~occupied[5];
  assign needs_slot = line_start & store_line;
  assign beat_slot = line_start ? next_line[4:0] : line_slot;

  assign cur_ready = (state == STREAM) & ~hold_valid & (~needs_slot | slot_free);
  assign accept = cur_valid & cur_ready;

  assign wr_frame_request = (state == IDLE) & cur_valid & ~cur_pass.valid;
  assign pass_start = (state == IDLE) & cur_pass.valid & (discard_next | (record_count != 2'd2));

  // NEW WORD
  logic         new_valid;
  logic         new_write;
  logic         new_line_end;
  logic [127:0] new_data;

  assign new_write = store_beat & (beat_index[0] | line_end);
  assign new_line_end = line_end & store_line;
  assign new_valid = accept & (new_write | new_line_end | cur_eop);
  assign new_data = beat_index[0] ? {cur_data, pack_data} : {64'd0, cur_data};

  // WRITE PORT
  // The holding register goes first, so words and markers of a line land in order.
  logic       out_valid;
  logic       out_write;
  logic [2:0] out_bank;
  logic       out_line_end;
  logic       out_pass_end;
  logic       landed;

  assign out_valid = hold_valid | word_valid;
  assign out_write = hold_valid | word_write;
  assign out_bank = hold_valid ? hold_bank : word_bank;
  assign out_line_end = hold_valid ? hold_line_end : word_line_end;
  assign out_pass_end = hold_valid ? hold_pass_end : word_pass_end;
  assign landed = out_valid & (~out_write | ~bank_read_enable[out_bank]);

  assign bank_write_address = hold_valid ? hold_address : word_address;
  assign bank_write_data = hold_valid ? hold_data : word_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write_enable[bank] = out_valid & out_write & (out_bank == 3'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      word_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (hold_valid) begin
        if (landed) begin
          hold_valid <= 1'b0;
        end
      end else begin
        if (word_valid & ~landed) begin
          hold_valid <= 1'b1;
        end
        word_valid <= new_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~hold_valid & word_valid & ~landed) begin
      hold_line_end <= word_line_end;
      hold_pass_end <= word_pass_end;
      hold_bank <= word_bank;
      hold_address <= word_address;
      hold_data <= word_data;
    end
    if (~hold_valid) begin
      word_write <= new_write;
      word_line_end <= new_line_end;
      word_pass_end <= cur_eop;
      word_bank <= beat_slot[2:0];
      word_address <= {beat_slot[4:3], beat_index[6:1]};
      word_data <= new_data;
    end
    if (accept & store_beat & ~beat_index[0]) begin
      pack_data <= cur_data;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      wr_pass_done <= 1'b0;
      wr_pass_error <= 1'b0;
      wr_pass_short <= 1'b0;
      width_beats <= 8'd0;
      height <= 9'd0;
      beat_index <= 8'd0;
      line_index <= 9'd0;
      pass_error <= 1'b0;
      pass_short <= 1'b0;
      line_slot <= 5'd0;
    end else begin
      wr_pass_done <= 1'b0;
      case (state)
        IDLE: begin
          if (pass_start) begin
            state <= STREAM;
            width_beats <= {7'(cur_pass.width16_m1) + 7'd1, 1'b0};
            height <= {1'b0, cur_pass.height_m1} + 9'd1;
            beat_index <= 8'd0;
            line_index <= 9'd0;
            pass_error <= 1'b0;
            pass_short <= 1'b0;
          end
        end
        STREAM: begin
          if (accept) begin
            if (needs_slot) begin
              line_slot <= next_line[4:0];
            end
            if (line_end) begin
              beat_index <= 8'd0;
              if (line_index != 9'h1FF) begin
                line_index <= line_index + 9'd1;
              end
              if (beat_index + 8'd1 != width_beats) begin
                pass_error <= 1'b1;
              end
            end else if (beat_index != 8'hFF) begin
              beat_index <= beat_index + 8'd1;
            end
            if (~within_height) begin
              pass_error <= 1'b1;
            end
            if (cur_eop) begin
              state <= DRAIN;
              if (line_index + 9'd1 < height) begin
                pass_short <= 1'b1;
                pass_error <= 1'b1;
              end
            end
          end
        end
        DRAIN: begin
          if (landed & out_pass_end) begin
            state <= GAP;
            wr_pass_done <= 1'b1;
            wr_pass_error <= pass_error;
            wr_pass_short <= pass_short;
          end
        end
        default: begin
          // pass_ctrl moves cur_pass on the edge that ends this cycle
          state <= IDLE;
        end
      endcase
    end
  end

  // RECORDS AND RELEASES
  logic [5:0] next_line_next;

  assign next_line_next = (accept & needs_slot) ? next_line + 6'd1 : next_line;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      next_line <= 6'd0;
      release_line <= 6'd0;
      record_count <= 2'd0;
      live <= 1'b0;
      discard <= 1'b0;
      discard_next <= 1'b0;
      record_base <= '0;
      record_lines <= '0;
      record_closed <= '0;
    end else begin
      logic [1:0] count;
      logic [1:0][5:0] base;
      logic [1:0][8:0] lines;
      logic [1:0]      closed;
      logic       still_live;
      logic       live_index;

      count = record_count;
      base = record_base;
      lines = record_lines;
      closed = record_closed;
      still_live = live;
      live_index = record_count == 2'd2;

      // landed markers of the line and pass being written
      if (live & (count != 2'd0) & landed & out_line_end) begin
        lines[live_index] = lines[live_index] + 9'd1;
      end
      if (live & (count != 2'd0) & landed & out_pass_end) begin
        closed[live_index] = 1'b1;
      end
      if (landed & out_pass_end) begin
        still_live = 1'b0;
      end

      // sampler releases
      if (ws_release_pass) begin
        if (count == 2'd0) begin
          discard_next <= 1'b1;
        end else begin
          if ((count == 2'd1) & still_live) begin
            still_live = 1'b0;
            discard <= 1'b1;
          end
          release_line <= (count == 2'd2) ? base[1] : next_line_next;
          base[0] = base[1];
          lines[0] = lines[1];
          closed[0] = closed[1];
          count = count - 2'd1;
        end
      end else if (ws_release_line) begin
        release_line <= release_line + 6'd1;
      end

      // pass start
      if (pass_start) begin
        if (discard_next) begin
          discard_next <= 1'b0;
          discard <= 1'b1;
        end else begin
          base[count[0]] = next_line;
          lines[count[0]] = 9'd0;
          closed[count[0]] = 1'b0;
          count = count + 2'd1;
          still_live = 1'b1;
          discard <= 1'b0;
        end
      end

      record_count <= count;
      record_base <= base;
      record_lines <= lines;
      record_closed <= closed;
      live <= still_live;
      next_line <= next_line_next;
    end
  end

  assign win_valid = record_count != 2'd0;
  assign win_base = record_base[0][4:0];
  assign win_lines = record_lines[0];
  assign win_closed = record_closed[0];

  assign wr_busy = (state != IDLE) | word_valid | hold_valid;

`ifndef SYNTHESIS
  // CHECKS
  always @(posedge clk) begin
    if (rst_sync_n) begin
      assert (occupied <= 6'd32)
        else $error("win_writer: %0d lines resident, more than the window holds", occupied);
      assert (!(accept & needs_slot & ~slot_free))
        else $error("win_writer: line started in a slot that is not released");
    end
  end
`endif

endmodule
