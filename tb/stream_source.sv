module stream_source
  import emei_rpt_tb_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] cycle,
  input  logic        ready,
  output logic        valid,
  output logic [63:0] data,
  output logic        eol,
  output logic        eop
);

  beat_t beats[$];
  longint accepted_cycle[$];
  realtime accepted_time[$];
  int next_beat = 0;                  // the beat on offer, or the next one to offer
  int hold_at = 32'h7FFF_FFFF;        // beats from this index wait for release

  // STALL SETTINGS
  int stall_percent = 0;
  int line_stall = 0;
  int pass_stall = 0;
  logic [31:0] random_state = 32'h0BAD_5EED;

  int gap = 0;
  bit gap_set = 0;
  bit drop_offer = 0;
  bit stalling = 0;                   // a beat was due and the source held it back
  longint stall_cycles = 0;

  initial begin
    valid = 0;
    data = 0;
    eol = 0;
    eop = 0;
  end

  always @(posedge clk) begin
    if (valid && ready && !drop_offer) begin
      accepted_cycle.push_back(cycle);
      accepted_time.push_back($realtime);
      next_beat++;
      gap_set = 0;
    end

    stalling = 0;
    if (drop_offer || !(valid && !ready)) begin
      if (next_beat < beats.size()) begin
        if (!gap_set) begin
          gap = (beats[next_beat].line_first ? line_stall : 0) + (beats[next_beat].pass_first ? pass_stall : 0);
          gap_set = 1;
        end
        if (next_beat >= hold_at) begin
          stalling = 1;
        end else if (gap > 0) begin
          gap--;
          stalling = 1;
        end else if (stall_percent > 0 && next_random(random_state) % 100 < stall_percent) begin
          stalling = 1;
        end
      end
      if (next_beat < beats.size() && !stalling) begin
        valid <= 1'b1;
        data <= beats[next_beat].data;
        eol <= beats[next_beat].eol;
        eop <= beats[next_beat].eop;
      end else begin
        valid <= 1'b0;
      end
    end
    drop_offer = 0;
    if (stalling)
      stall_cycles++;
  end

  // Called between clock edges, while the design is held in reset.
  function automatic void restart();
    beats.delete();
    accepted_cycle.delete();
    accepted_time.delete();
    next_beat = 0;
    hold_at = 32'h7FFF_FFFF;
    gap_set = 0;
    drop_offer = 1;
  endfunction

  function automatic void push(beat_t beat);
    beats.push_back(beat);
  endfunction

  function automatic bit finished();
    return next_beat >= beats.size();
  endfunction

endmodule
