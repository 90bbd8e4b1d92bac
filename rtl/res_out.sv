// Result record buffers, record sending and the done interrupt.
module res_out (
  input  logic clk,                     // result clock, gated by busy
  input  logic reset,

  // RECORD WORDS
  input  logic rec_we,
  input  logic [2:0] rec_index,         // words 1 to 5
  input  logic [63:0] rec_data,
  input  logic rec_commit,
  input  logic [63:0] rec_header,       // word 0
  input  logic [63:0] rec_tail,         // word 6

  // TO THE OUTPUT SKID BUFFER
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic out_last,

  // RESULT PORT
  input  logic port_valid,
  input  logic port_ready,
  input  logic port_last,

  // INTERRUPT AND STATUS
  input  logic clear_irq,
  output logic res_done_irq,
  output logic [15:0] overrun_count,
  output logic busy
);

  localparam logic [15:0] HEADER_MARK = 16'hE7A5;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILL,
    BUFFER_WAIT,
    BUFFER_SEND
  } buffer_state_t;

  // RECORD STORE
  // Only the variable fields of words 0 and 6 are stored.
  buffer_state_t state [2];
  logic [63:0] word [2][1:5];
  logic [15:0] frame_number [2];
  logic [7:0] passes_updated [2];
  logic [3:0] frame_flags [2];
  logic [19:0] dropped [2];

  // SENDING
  logic sender;                         // buffer being sent
  logic [2:0] word_index;
  logic word_taken;
  logic record_sent;

  assign out_valid = (state[sender] == BUFFER_SEND);
  assign out_last = (word_index == 3'd6);
  assign word_taken = out_valid && out_ready;
  assign record_sent = word_taken && out_last;

  always_comb begin
    case (word_index)
      3'd0: out_data = {HEADER_MARK, frame_number[sender], 16'h0000, passes_updated[sender], 4'h0, frame_flags[sender]};
      3'd1: out_data = word[sender][1];
      3'd2: out_data = word[sender][2];
      3'd3: out_data = word[sender][3];
      3'd4: out_data = word[sender][4];
      3'd5: out_data = word[sender][5];
      default: out_data = {44'h0, dropped[sender]};
    endcase
  end

  // TARGET BUFFER
  // A new record goes to the buffer being filled, else a free one, else the waiting one, which it replaces.
  logic [1:0] free_now;
  logic record_event;
  logic target;
  logic target_replaces;

  assign free_now[0] = state[0] == BUFFER_FREE || (record_sent && !sender);
  assign free_now[1] = state[1] == BUFFER_FREE || (record_sent && sender);
  assign record_event = rec_we || rec_commit;

  always_comb begin
    if (state[0] == BUFFER_FILL) begin
      target = 1'b0;
    end else if (state[1] == BUFFER_FILL) begin
      target = 1'b1;
    end else if (free_now[0]) begin
      target = 1'b0;
    end else if (free_now[1]) begin
      target = 1'b1;
    end else begin
      target = (state[1] == BUFFER_WAIT);
    end
  end

  assign target_replaces = record_event && state[target] == BUFFER_WAIT;

  // NEXT RECORD TO SEND
  logic start_send;
  logic next_sender;

  assign next_sender = (state[1] == BUFFER_WAIT);
  assign start_send = (state[sender] != BUFFER_SEND || record_sent)
                   && (state[0] == BUFFER_WAIT || state[1] == BUFFER_WAIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      sender <= 1'b0;
      word_index <= '0;
    end else if (start_send) begin
      sender <= next_sender;
      word_index <= '0;
    end else if (word_taken) begin
      word_index <= out_last ? 3'd0 : word_index + 3'd1;
    end
  end

  // BUFFER STATES
  always_ff @(posedge clk) begin
    if (reset) begin
      state[0] <= BUFFER_FREE;
      state[1] <= BUFFER_FREE;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (record_event && target == 1'(b) && rec_commit) begin
          state[b] <= BUFFER_WAIT;
        end else if (record_event && target == 1'(b)) begin
          state[b] <= BUFFER_FILL;
        end else if (start_send && next_sender == 1'(b)) begin
          state[b] <= BUFFER_SEND;
        end else if (record_sent && sender == 1'(b)) begin
          state[b] <= BUFFER_FREE;
        end
      end
    end
  end

  // BUFFER CONTENTS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rec_we && target == 1'(b)) begin
        for (int i = 1; i <= 5; i++) begin
          if (rec_index == 3'(i)) begin
            word[b][i] <= rec_data;
          end
        end
      end
      if (rec_commit && target == 1'(b)) begin
        frame_number[b] <= rec_header[47:32];
        passes_updated[b] <= rec_header[15:8];
        frame_flags[b] <= rec_header[3:0];
        dropped[b] <= rec_tail[19:0];
      end
    end
  end

  // OVERRUNS
  always_ff @(posedge clk) begin
    if (reset) begin
      overrun_count <= '0;
    end else if (target_replaces) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // DONE INTERRUPT
  // The accepted last word is registered first, so res_ready reaches a flop through one gate.
  logic last_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_accepted <= 1'b0;
      res_done_irq <= 1'b0;
    end else begin
      last_accepted <= port_valid && port_ready && port_last;
      if (last_accepted) begin
        res_done_irq <= 1'b1;
      end else if (clear_irq) begin
        res_done_irq <= 1'b0;
      end
    end
  end

  // CLOCK ENABLE
  assign busy = state[0] != BUFFER_FREE
             || state[1] != BUFFER_FREE
             || port_valid
             || last_accepted
             || res_done_irq
             || clear_irq;

endmodule
