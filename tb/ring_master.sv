module ring_master
  import emei_rpt_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       checking,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);

  // Re-opening after a reset is accepted for bytes this many cycles after release, because the synchronizer depth is internal.
  localparam int OPEN_EARLIEST = RING_IDLE_AFTER_RESET + 1;
  localparam int OPEN_LATEST = RING_IDLE_AFTER_RESET + 5;

  int errors = 0;
  int forwarded_bytes = 0;

  // SEND SIDE
  logic [7:0] send_queue[$];
  bit send_mark[$];
  bit mark_driven = 0;
  event mark_sampled;

  initial ring_in = RING_IDLE;

  always @(posedge ring_clk) begin
    if (mark_driven) begin
      ->mark_sampled;
      mark_driven = 0;
    end
    if (send_queue.size() > 0) begin
      ring_in <= send_queue.pop_front();
      mark_driven = send_mark.pop_front();
    end else begin
      ring_in <= RING_IDLE;
    end
  end

  function automatic void send_byte(logic [7:0] value, bit mark = 0);
    send_queue.push_back(value);
    send_mark.push_back(mark);
  endfunction

  function automatic void send_packet(bit write, logic [5:0] address, logic [31:0] data,
                                      logic [6:0] station = RING_STATION, bit mark = 0);
    send_byte(RING_FRAME);
    send_byte({1'b0, station});
    send_byte({1'b0, write, address});
    send_byte({1'b0, data[6:0]});
    send_byte({1'b0, data[13:7]});
    send_byte({1'b0, data[20:14]});
    send_byte({1'b0, data[27:21]});
    send_byte({4'b0, data[31:28]}, mark);
  endfunction

  function automatic void flush();
    send_queue.delete();
    send_mark.delete();
  endfunction

  task automatic wait_sent();
    while (send_queue.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // A read whose answer nobody waits for.
  function automatic void read_register_start(logic [5:0] address);
    send_packet(1'b0, address, 32'h0);
  endfunction

  task automatic write_register(logic [5:0] address, logic [31:0] data);
    send_packet(1'b1, address, data);
  endtask

  // The design samples the last byte at the edge that fires mark_sampled.
  task automatic write_register_marked(logic [5:0] address, logic [31:0] data);
    send_packet(1'b1, address, data, RING_STATION, 1'b1);
    @(mark_sampled);
  endtask

  // RECEIVE SIDE
  logic [5:0] response_address[$];
  logic [31:0] response_data[$];
  logic [7:0] out_packet[8];
  int out_position = 0;

  always @(posedge ring_clk) begin
    if (ring_out == RING_FRAME) begin
      out_packet[0] = ring_out;
      out_position = 1;
    end else if (ring_out[7]) begin
      out_position = 0;
    end else if (out_position > 0) begin
      out_packet[out_position] = ring_out;
      out_position = out_position + 1;
      if (out_position == 8) begin
        out_position = 0;
        if (out_packet[1][6:0] == RING_STATION && !out_packet[2][6]) begin
          response_address.push_back(out_packet[2][5:0]);
          response_data.push_back({out_packet[7][3:0], out_packet[6][6:0], out_packet[5][6:0],
                                   out_packet[4][6:0], out_packet[3][6:0]});
          if (checking && out_packet[7][6:4] != 0) begin
            errors++;
            $display("ERROR ring: read of 0x%02h returned D4 = 0x%02h with bits 6..4 set", out_packet[2][5:0], out_packet[7]);
          end
        end
      end
    end
  end

  // READ SERVER
  // Reads are queued and carried out by one process, so that callers stay small after inlining.
  logic [5:0] read_queue[$];
  int reads_posted = 0;
  int reads_done = 0;
  logic [31:0] read_value [int];
  bit read_answered [int];

  function automatic int post_read(logic [5:0] address);
    read_queue.push_back(address);
    reads_posted++;
    return reads_posted - 1;
  endfunction

  initial begin
    forever begin
      logic [5:0] address;
      logic [31:0] value;
      bit answered;
      int limit;
      wait (read_queue.size() > 0);
      address = read_queue.pop_front();
      response_address.delete();
      response_data.delete();
      send_packet(1'b0, address, 32'h0);
      limit = send_queue.size() + 16;
      answered = 0;
      value = 0;
      for (int i = 0; i < limit && !answered; i++) begin
        @(posedge ring_clk);
        while (response_address.size() > 0 && !answered) begin
          if (response_address.pop_front() == address) begin
            value = response_data.pop_front();
            answered = 1;
          end else begin
            void'(response_data.pop_front());
          end
        end
      end
      read_value[reads_done] = value;
      read_answered[reads_done] = answered;
      reads_done++;
    end
  end

  // FORWARDING CHECK
  // Each byte sampled at edge e must leave on ring_out at edge e+1, apart from the data of a
  // read addressed here and the reset rules.
  logic [7:0] last_in = RING_IDLE;
  bit last_in_exempt = 0;
  bit last_in_reset = 1;
  int last_in_since = 0;
  bit blocked = 1;
  int since_release = 0;
  int in_position = 0;
  logic [6:0] in_station = 0;
  bit in_read = 0;

  always @(posedge ring_clk) begin
    bit exempt;
    if (checking) begin
      if (last_in_reset || (blocked && last_in_since < OPEN_EARLIEST)) begin
        if (ring_out != RING_IDLE) begin
          errors++;
          $display("ERROR ring: ring_out = 0x%02h at %0t, expected the idle code during or just after ring reset", ring_out, $realtime);
        end
      end else if (blocked) begin
        if (ring_out == RING_FRAME && last_in == RING_FRAME) begin
          blocked = 0;
        end else if (ring_out != RING_IDLE) begin
          errors++;
          $display("ERROR ring: ring_out = 0x%02h at %0t before the first frame byte after reset", ring_out, $realtime);
        end else if (last_in == RING_FRAME && last_in_since >= OPEN_LATEST) begin
          errors++;
          $display("ERROR ring: frame byte at %0t not forwarded %0d cycles after ring reset", $realtime, last_in_since);
        end
      end else if (last_in_exempt) begin
        if (ring_out[7] && !(!ring_rst_n && ring_out == RING_IDLE)) begin
          errors++;
          $display("ERROR ring: read data byte 0x%02h at %0t has bit 7 set", ring_out, $realtime);
        end
      end else if (ring_out != last_in && !(!ring_rst_n && ring_out == RING_IDLE)) begin
        errors++;
        $display("ERROR ring: ring_out = 0x%02h at %0t, forwarded byte was 0x%02h", ring_out, $realtime, last_in);
      end else begin
        forwarded_bytes++;
      end
    end

    // station state for the byte sampled now
    if (!ring_rst_n) begin
      blocked = 1;
      since_release = 0;
      in_position = 0;
    end else if (since_release < 1000) begin
      since_release++;
    end
    exempt = 0;
    if (ring_in == RING_FRAME) begin
      in_position = 1;
    end else if (ring_in[7]) begin
      in_position = 0;
    end else if (in_position == 1) begin
      in_station = ring_in[6:0];
      in_position = 2;
    end else if (in_position == 2) begin
      in_read = !ring_in[6];
      in_position = 3;
    end else if (in_position >= 3) begin
      exempt = in_read && in_station == RING_STATION;
      in_position = (in_position == 7) ? 0 : in_position + 1;
    end
    last_in = ring_in;
    last_in_exempt = exempt && !blocked;
    last_in_reset = !ring_rst_n;
    last_in_since = since_release - 1;
  end

endmodule
