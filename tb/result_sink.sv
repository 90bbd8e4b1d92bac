module result_sink
  import emei_rpt_tb_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] cycle,
  input  logic        rst_n,
  input  logic        checking,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  input  logic        res_last,
  output logic        res_ready
);

  record_t received[$];
  longint received_cycle[$];
  int errors = 0;
  int cut_records = 0;
  int accepted_words = 0;
  longint last_word_cycle = -1;

  // STALL SETTINGS
  int ready_percent = 100;
  bit hold = 0;
  logic [31:0] random_state = 32'h00C0_FFEE;

  int words = 0;                      // words of the record in progress
  record_t partial = '0;
  bit was_waiting = 0;
  logic [63:0] waiting_data = '0;
  logic waiting_last = 0;

  initial res_ready = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      // The mailbox drops a record cut by a compute reset and waits for the next header.
      if (words > 0)
        cut_records++;
      words = 0;
      was_waiting = 0;
    end else begin
      if (checking && was_waiting && (!res_valid || res_data != waiting_data || res_last != waiting_last)) begin
        errors++;
        $display("ERROR mailbox: res_ changed while res_ready was low at %0t (valid %0b data %016h last %0b)",
                 $realtime, res_valid, res_data, res_last);
      end
      if (res_valid && res_ready) begin
        accepted_words++;
        if (checking && words == 0 && res_data[63:48] != RECORD_MARK) begin
          errors++;
          $display("ERROR mailbox: record starts without its header mark: %016h at %0t", res_data, $realtime);
        end
        if (checking && res_last != (words == RECORD_WORDS - 1)) begin
          errors++;
          $display("ERROR mailbox: res_last = %0b on word %0d of a record at %0t", res_last, words, $realtime);
        end
        if (words == 0)
          partial = '0;
        partial[words*64 +: 64] = res_data;
        words++;
        if (res_last || words == RECORD_WORDS) begin
          received.push_back(partial);
          received_cycle.push_back(cycle);
          last_word_cycle = cycle;
          words = 0;
        end
      end
      was_waiting = res_valid && !res_ready;
      waiting_data = res_data;
      waiting_last = res_last;
    end
    res_ready <= !hold && (ready_percent >= 100 || next_random(random_state) % 100 < ready_percent);
  end

  function automatic void clear_records();
    received.delete();
    received_cycle.delete();
  endfunction

endmodule
