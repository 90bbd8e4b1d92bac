// Warp sampler: steps the motion field, fetches the window footprint and interpolates.
module warp_sampler
  import emei_rpt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,

  // PASS
  input  pass_t                       pipe_pass,
  input  logic                        pass_go,
  input  logic signed [47:0]          coef_k0,
  input  logic signed [39:0]          coef_k1,
  input  logic signed [39:0]          coef_k2,
  input  logic signed [47:0]          coef_k3,
  input  logic signed [39:0]          coef_k4,
  input  logic signed [39:0]          coef_k5,
  input  logic signed [31:0]          coef_k6,
  input  logic signed [31:0]          coef_k7,

  // FRONT END ITEMS
  input  logic                        fe_valid,
  output logic                        fe_ready,
  input  logic                        fe_end,
  input  logic                        fe_abort,
  input  logic [9:0]                  fe_x,
  input  logic [7:0]                  fe_y,
  input  logic [7:0]                  fe_t,
  input  logic [8:0]                  fe_gx,
  input  logic [8:0]                  fe_gy,
  input  logic [STRIP_BITS-1:0]       fe_strip,
  input  logic                        fe_row_first,

  // WINDOW
  input  logic                        win_valid,
  input  logic [4:0]                  win_base,
  input  logic [8:0]                  win_lines,
  input  logic                        win_closed,
  output logic                        ws_release_line,
  output logic                        ws_release_pass,
  output logic [BANKS-1:0]            bank_read_enable,
  output logic [BANKS-1:0][7:0]       bank_read_address,
  input  logic [BANKS-1:0][127:0]     bank_read_data,

  // LINEARIZE LANE
  output logic                        ws_valid,
  output logic                        ws_accumulate,
  output logic                        ws_end,
  output logic                        ws_abort,
  output logic [9:0]                  ws_x,
  output logic [7:0]                  ws_y,
  output logic [8:0]                  ws_gx,
  output logic [8:0]                  ws_gy,
  output logic [7:0]                  ws_t,
  output logic [15:0]                 ws_w,
  output logic [STRIP_BITS-1:0]       ws_strip,

  // STATUS
  output logic                        ws_pass_abort,
  output logic [19:0]                 ws_dropped,
  output logic                        ws_input_stall,   // waiting for a window line the DMA has not sent
  output logic                        ws_busy
);

  localparam int ENTRIES = 3;                         // window words held per bank group
  localparam int DEPTH = 6;                           // footprints between fetch and sample

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    DONE
  } state_t;

  state_t state;

  // PASS GEOMETRY
  logic [9:0]         last_x;                         // W-2
  logic [7:0]         last_y;                         // H-2
  logic [7:0]         height_m1;
  logic [14:0]        limit_u;                        // 16 (W-1)
  logic signed [10:0] p_first;                        // 1 - W/2

  logic setup_start;

  assign setup_start = (state == IDLE) & pass_go;

  always_ff @(posedge clk) begin
    if (setup_start) begin
      last_x <= {pipe_pass.width16_m1, 4'hE};
      last_y <= pipe_pass.height_m1 - 8'd1;
      height_m1 <= pipe_pass.height_m1;
      limit_u <= {1'b0, pipe_pass.width16_m1, 4'hF, 4'h0};
      p_first <= 11'sd1 - 11'($unsigned({pipe_pass.width16_m1, 3'b000}) + 11'd8);
    end
  end

  // ROW COEFFICIENTS
  // One multiply-add R = X * Y + Z per cycle, four cycles deep. It sets up the
  // pass constants and then, once per row, the motion field at the row's first
  // pixel and its steps along the row.
  localparam logic [3:0] OP_S = 4'd0;                 // K6 p0 + K1
  localparam logic [3:0] OP_E = 4'd1;                 // K6 p0 + K5
  localparam logic [3:0] OP_RX = 4'd2;                // K7 p0 + K2
  localparam logic [3:0] OP_B1 = 4'd3;                // K4 p0 + K3
  localparam logic [3:0] OP_A = 4'd4;                 // s p0 + K0
  localparam logic [3:0] OP_C1 = 4'd5;                // K6 (2 p0 + 1) + K1
  localparam logic [3:0] OP_T = 4'd6;                 // K7 q + e
  localparam logic [3:0] OP_SY = 4'd7;                // K6 q + K4
  localparam logic [3:0] OP_DX = 4'd8;                // rx q + a
  localparam logic [3:0] OP_SX = 4'd9;                // K7 q + c1
  localparam logic [3:0] OP_DY = 4'd10;               // t q + b1

  logic               op_active;
  logic [3:0]         op_code;
  logic signed [10:0] row_q;

  logic signed [43:0] const_s;
  logic signed [43:0] const_e;
  logic signed [43:0] const_rx;
  logic signed [55:0] const_b1;
  logic signed [55:0] const_a;
  logic signed [44:0] const_c1;
  logic signed [43:0] row_t;
  logic signed [55:0] row_dx;
  logic signed [55:0] row_dy;
  logic signed [44:0] row_sx;
  logic signed [40:0] row_sy;
  logic               row_ready;

  logic row_launch;                                   // from the generator

  // OPERAND SELECT
  logic signed [43:0] select_x;
  logic signed [10:0] select_y;
  logic signed [55:0] select_z;

  always_comb begin
    select_x = 44'(coef_k6);
    select_y = p_first;
    select_z = 56'(coef_k1);
    case (op_code)
      OP_S: begin
        select_x = 44'(coef_k6);
        select_z = 56'(coef_k1);
      end
      OP_E: begin
        select_x = 44'(coef_k6);
        select_z = 56'(coef_k5);
      end
      OP_RX: begin
        select_x = 44'(coef_k7);
        select_z = 56'(coef_k2);
      end
      OP_B1: begin
        select_x = 44'(coef_k4);
        select_z = 56'(coef_k3);
      end
      OP_A: begin
        select_x = const_s;
        select_z = 56'(coef_k0);
      end
      OP_C1: begin
        select_x = 44'(coef_k6);
        select_y = (p_first <<< 1) + 11'sd1;
        select_z = 56'(coef_k1);
      end
      OP_T: begin
        select_x = 44'(coef_k7);
        select_y = row_q;
        select_z = 56'(const_e);
      end
      OP_SY: begin
        select_x = 44'(coef_k6);
        select_y = row_q;
        select_z = 56'(coef_k4);
      end
      OP_DX: begin
        select_x = const_rx;
        select_y = row_q;
        select_z = const_a;
      end
      OP_SX: begin
        select_x = 44'(coef_k7);
        select_y = row_q;
        select_z = 56'(const_c1);
      end
      default: begin
        select_x = row_t;
        select_y = row_q;
        select_z = const_b1;
      end
    endcase
  end

  // OPERAND REGISTERS
  logic               mul_valid;
  logic [3:0]         mul_code;
  logic [43:0]        mul_x;
  logic [11:0]        mul_y;
  logic [55:0]        mul_z;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= op_active;
    end
    if (op_active) begin
      mul_code <= op_code;
      mul_x <= select_x;
      mul_y <= 12'(select_y);
      mul_z <= select_z;
    end
  end

  // BOOTH PARTIAL PRODUCTS AND CARRY-SAVE TREE
  function automatic logic [55:0] booth_row(input logic [43:0] x, input logic [2:0] bits, input int shift);
    logic [55:0] magnitude;
    logic        negative;
    magnitude = '0;
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = 56'(signed'(x));
      3'b011, 3'b100: magnitude = 56'(signed'(x)) << 1;
      default: magnitude = '0;
    endcase
    negative = bits[2] & ~(bits[1] & bits[0]);
    return (negative ? ~magnitude : magnitude) << shift;
  endfunction

  function automatic logic [111:0] compress(input logic [55:0] a, input logic [55:0] b, input logic [55:0] c);
    logic [55:0] sum;
    logic [55:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [55:0] partial [6];
  logic [55:0] negation;
  logic [55:0] tree_sum;
  logic [55:0] tree_carry;

  always_comb begin
    logic [111:0] level_a;
    logic [111:0] level_b;
    logic [111:0] level_c;
    logic [111:0] level_d;
    logic [111:0] level_e;
    logic [111:0] level_f;

    negation = '0;
    for (int digit = 0; digit < 6; digit++) begin
      logic [2:0] bits;
      bits = {mul_y[2 * digit + 1], mul_y[2 * digit], (digit == 0) ? 1'b0 : mul_y[(digit == 0) ? 0 : 2 * digit - 1]};
      partial[digit] = booth_row(mul_x, bits, 2 * digit);
      negation[2 * digit] = bits[2] & ~(bits[1] & bits[0]);
    end

    level_a = compress(partial[0], partial[1], partial[2]);
    level_b = compress(partial[3], partial[4], partial[5]);
    level_c = compress(level_a[55:0], level_a[111:56], level_b[55:0]);
    level_d = compress(level_b[111:56], negation, mul_z);
    level_e = compress(level_c[55:0], level_c[111:56], level_d[55:0]);
    level_f = compress(level_e[55:0], level_e[111:56], level_d[111:56]);
    tree_sum = level_f[55:0];
    tree_carry = level_f[111:56];
  end

  // CARRY-PROPAGATE ADD IN TWO HALVES
  logic        tree_valid;
  logic [3:0]  tree_code;
  logic [55:0] tree_sum_q;
  logic [55:0] tree_carry_q;
  logic        low_valid;
  logic [3:0]  low_code;
  logic [27:0] low_sum;
  logic        low_carry;
  logic [27:0] high_sum_q;
  logic [27:0] high_carry_q;
  logic [55:0] mul_result;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tree_valid <= 1'b0;
      low_valid <= 1'b0;
    end else begin
      tree_valid <= mul_valid;
      low_valid <= tree_valid;
    end
    if (mul_valid) begin
      tree_code <= mul_code;
      tree_sum_q <= tree_sum;
      tree_carry_q <= tree_carry;
    end
    if (tree_valid) begin
      low_code <= tree_code;
      {low_carry, low_sum} <= {1'b0, tree_sum_q[27:0]} + {1'b0, tree_carry_q[27:0]};
      high_sum_q <= tree_sum_q[55:28];
      high_carry_q <= tree_carry_q[55:28];
    end
  end

  assign mul_result = {high_sum_q + high_carry_q + 28'(low_carry), low_sum};

  // RESULTS
  always_ff @(posedge clk) begin
    if (low_valid) begin
      case (low_code)
        OP_S: const_s <= 44'(mul_result);
        OP_E: const_e <= 44'(mul_result);
        OP_RX: const_rx <= 44'(mul_result);
        OP_B1: const_b1 <= mul_result;
        OP_A: const_a <= mul_result;
        OP_C1: const_c1 <= 45'(mul_result);
        OP_T: row_t <= 44'(mul_result);
        OP_SY: row_sy <= 41'(mul_result);
        OP_DX: row_dx <= mul_result;
        OP_SX: row_sx <= 45'(mul_result);
        default: row_dy <= mul_result;
      endcase
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      op_active <= 1'b0;
      op_code <= OP_S;
      row_ready <= 1'b0;
    end else begin
      if (setup_start) begin
        op_active <= 1'b1;
        op_code <= OP_S;
        row_ready <= 1'b0;
      end else if (row_launch) begin
        op_active <= 1'b1;
        op_code <= OP_T;
        row_ready <= 1'b0;
      end else if (op_active) begin
        if (op_code == OP_DY) begin
          op_active <= 1'b0;
        end else begin
          op_code <= op_code + 4'd1;
        end
      end
      if (low_valid & (low_code == OP_DY)) begin
        row_ready <= 1'b1;
      end
    end
    if (setup_start) begin
      row_q <= 11'sd1 - 11'((11'(pipe_pass.height_m1) + 11'd1) >> 1);
    end else if (row_launch) begin
      row_q <= row_q + 11'sd1;
    end
  end

  // FOOTPRINT GENERATOR
  // G1 holds the motion field of one pixel, G2 its rounded position and G3 its
  // footprint. The fields are kept split at bit 28 with the low half's carry
  // added one step late, so the true value is 2^28 (high + carry) + low.
  logic        g1_valid;
  logic [9:0]  g1_x;
  logic [7:0]  g1_y;
  logic [27:0] dx_high;
  logic [27:0] dx_low;
  logic        dx_carry;
  logic [27:0] dy_high;
  logic [27:0] dy_low;
  logic        dy_carry;
  logic [44:0] step_x;
  logic [40:0] step_y;
  logic        generator_started;
  logic        generator_done;
  logic        generator_stopped;
  logic        window_aborted;

  logic        g2_valid;
  logic [9:0]  g2_x;
  logic [7:0]  g2_y;
  logic [29:0] g2_u;
  logic [29:0] g2_v;                                  // rne(dy, 28), without 16 y

  logic        g3_valid;
  logic [9:0]  g3_x;
  logic [7:0]  g3_y;
  logic        g3_accumulate;
  logic [3:0]  g3_fx;
  logic [3:0]  g3_fy;
  logic [5:0]  g3_word;
  logic [3:0]  g3_offset;
  logic        g3_straddle;
  logic        g3_top_group;                          // bank group of line yi
  logic [7:0]  g3_line [2];                           // footprint line held by each group
  logic [4:0]  g3_slot [2];
  logic        g3_release_line;
  logic        g3_pass_last;

  logic        push;
  logic        flush;
  logic        generator_advance;
  logic        controller_active;

  assign controller_active = (state == RUN) & ~flush;
  assign generator_advance = controller_active & (~g3_valid | push);

  // NEXT PIXEL
  logic       at_row_end;
  logic [7:0] next_row;
  logic [8:0] needed_line;
  logic       line_resident;
  logic       load_pixel;
  logic       load_row;
  logic       window_short;

  assign at_row_end = ~generator_started | (g1_x == last_x);
  assign next_row = generator_started ? g1_y + 8'd1 : 8'd1;
  assign needed_line = ({1'b0, next_row} + 9'd15 > {1'b0, height_m1}) ? {1'b0, height_m1} : {1'b0, next_row} + 9'd15;
  assign line_resident = win_valid & (needed_line < win_lines);
  assign load_pixel = generator_advance & ~generator_done & ~generator_stopped & ~at_row_end;
  assign load_row = generator_advance & ~generator_done & ~generator_stopped & at_row_end & row_ready & line_resident;
  assign window_short = ~generator_done & ~generator_stopped & at_row_end & ~line_resident & win_valid & win_closed;
  assign row_launch = load_row & (next_row != last_y);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      g1_valid <= 1'b0;
      generator_started <= 1'b0;
      generator_done <= 1'b0;
      generator_stopped <= 1'b0;
      window_aborted <= 1'b0;
    end else if (setup_start) begin
      g1_valid <= 1'b0;
      generator_started <= 1'b0;
      generator_done <= 1'b0;
      generator_stopped <= 1'b0;
      window_aborted <= 1'b0;
    end else if (flush) begin
      g1_valid <= 1'b0;
      generator_stopped <= 1'b1;
    end else if (state == RUN) begin
      if (generator_advance) begin
        g1_valid <= load_pixel | load_row;
      end
      if (load_row) begin
        generator_started <= 1'b1;
      end
      if (load_pixel & (g1_y == last_y) & (g1_x + 10'd1 == last_x)) begin
        generator_done <= 1'b1;
      end
      if (window_short) begin
        generator_stopped <= 1'b1;
        window_aborted <= 1'b1;
      end
    end
  end

  // STEPPING
  always_ff @(posedge clk) begin
    if (load_row) begin
      g1_x <= 10'd1;
      g1_y <= next_row;
      dx_high <= row_dx[55:28];
      dx_low <= row_dx[27:0];
      dx_carry <= 1'b0;
      dy_high <= row_dy[55:28];
      dy_low <= row_dy[27:0];
      dy_carry <= 1'b0;
      step_x <= row_sx;
      step_y <= row_sy;
    end else if (load_pixel) begin
      g1_x <= g1_x + 10'd1;
      {dx_carry, dx_low} <= {1'b0, dx_low} + {1'b0, step_x[27:0]};
      dx_high <= dx_high + 28'(signed'(step_x[44:28])) + 28'(dx_carry);
      step_x <= step_x + 45'(signed'({coef_k6, 1'b0}));
      {dy_carry, dy_low} <= {1'b0, dy_low} + {1'b0, step_y[27:0]};
      dy_high <= dy_high + 28'(signed'(step_y[40:28])) + 28'(dy_carry);
    end
  end

  // ROUNDING
  // rne(d, 28) is high + carry plus one when the low half is above one half, or
  // exactly one half with an odd quotient.
  logic        dx_round;
  logic        dy_round;
  logic [29:0] u_next;
  logic [29:0] v_next;

  assign dx_round = dx_low[27] & ((|dx_low[26:0]) | (dx_high[0] ^ dx_carry));
  assign dy_round = dy_low[27] & ((|dy_low[26:0]) | (dy_high[0] ^ dy_carry));
  assign u_next = 30'(signed'(dx_high)) + {16'd0, g1_x, 4'(dx_carry) + 4'(dx_round)};
  assign v_next = 30'(signed'(dy_high)) + 30'(dy_carry) + 30'(dy_round);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      g2_valid <= 1'b0;
    end else if (setup_start | flush) begin
      g2_valid <= 1'b0;
    end else if (generator_advance) begin
      g2_valid <= g1_valid;
    end
    if (generator_advance & g1_valid) begin
      g2_x <= g1_x;
      g2_y <= g1_y;
      g2_u <= u_next;
      g2_v <= v_next;
    end
  end

  // FOOTPRINT
  logic              in_columns;
  logic              in_band;
  logic signed [8:0] line_top;
  logic              in_level;
  logic [4:0]        slot_top;
  logic [7:0]        line_bottom;

  assign in_columns = ~g2_u[29] & (g2_u < 30'(limit_u));
  assign in_band = ($signed(g2_v) >= -30'sd240) & ($signed(g2_v) <= 30'sd239);
  assign line_top = $signed({1'b0, g2_y}) + 9'(signed'(g2_v[8:4]));
  assign in_level = ~line_top[8] & (line_top[7:0] <= last_y);
  assign slot_top = win_base + line_top[4:0];
  assign line_bottom = line_top[7:0] + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      g3_valid <= 1'b0;
    end else if (setup_start | flush) begin
      g3_valid <= 1'b0;
    end else if (generator_advance) begin
      g3_valid <= g2_valid;
    end
    if (generator_advance & g2_valid) begin
      g3_x <= g2_x;
      g3_y <= g2_y;
      g3_accumulate <= in_columns & in_band & in_level;
      g3_fx <= g2_u[3:0];
      g3_fy <= g2_v[3:0];
      g3_word <= g2_u[13:8];
      g3_offset <= g2_u[7:4];
      g3_straddle <= g2_u[7:4] == 4'hF;
      g3_top_group <= slot_top[0];
      g3_line[slot_top[0]] <= line_top[7:0];
      g3_line[~slot_top[0]] <= line_bottom;
      g3_slot[slot_top[0]] <= slot_top;
      g3_slot[~slot_top[0]] <= slot_top + 5'd1;
      g3_release_line <= (g2_x == last_x) & (g2_y >= 8'd15) & (g2_y != last_y);
      g3_pass_last <= (g2_x == last_x) & (g2_y == last_y);
    end
  end

  // WORD STORE AND FETCH
  // Each bank group keeps three window words tagged by line and word. A footprint
  // takes its words from here, and a missing word is read ahead of the sample
  // stage, so a change of line or row costs no cycles in steady state.
  logic               tag_valid [2][ENTRIES];
  logic [7:0]         tag_line [2][ENTRIES];
  logic [5:0]         tag_word [2][ENTRIES];
  logic               data_valid [2][ENTRIES];
  logic [2:0]         references [2][ENTRIES];
  logic [127:0]       store [2][ENTRIES];
  logic [ENTRIES-1:0] recent [2];

  logic               read_valid [2];
  logic [1:0]         read_bank [2];
  logic [7:0]         read_address [2];
  logic [1:0]         read_entry [2];
  logic               read_valid_b [2];
  logic [1:0]         read_bank_b [2];
  logic [1:0]         read_entry_b [2];
  logic               read_valid_c [2];
  logic [1:0]         read_bank_c [2];
  logic [1:0]         read_entry_c [2];

  // FIFO OF FOOTPRINTS
  typedef struct packed {
    logic       accumulate;
    logic [3:0] fx;
    logic [3:0] fy;
    logic [3:0] offset;
    logic       straddle;
    logic       top_group;
    logic [1:0] first_even;
    logic [1:0] first_odd;
    logic [1:0] second_even;
    logic [1:0] second_odd;
    logic [9:0] x;
    logic [7:0] y;
  } footprint_t;

  footprint_t queue [DEPTH];
  logic [2:0] queue_count;
  footprint_t head;
  logic       pop;

  assign head = queue[0];

  // LOOKUP
  logic               need_first;
  logic               need_second;
  logic [ENTRIES-1:0] hit_first [2];
  logic [ENTRIES-1:0] hit_second [2];
  logic               miss_first [2];
  logic               miss_second [2];
  logic [ENTRIES-1:0] candidate [2];
  logic [1:0]         victim [2];
  logic               victim_found [2];
  logic               allocate [2];
  logic [5:0]         allocate_word [2];
  logic               resolved [2];
  logic [1:0]         entry_first [2];
  logic [1:0]         entry_second [2];

  assign need_first = g3_valid & g3_accumulate;
  assign need_second = g3_valid & g3_accumulate & g3_straddle;

  function automatic logic [1:0] lowest(input logic [ENTRIES-1:0] mask);
    logic [1:0] index;
    index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (mask[entry]) begin
        index = 2'(entry);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      logic [ENTRIES-1:0] unused;
      logic [ENTRIES-1:0] older;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        hit_first[group][entry] = tag_valid[group][entry] & (tag_line[group][entry] == g3_line[group])
                                  & (tag_word[group][entry] == g3_word);
        hit_second[group][entry] = tag_valid[group][entry] & (tag_line[group][entry] == g3_line[group])
                                   & (tag_word[group][entry] == g3_word + 6'd1);
        candidate[group][entry] = (~tag_valid[group][entry]
                                   | (data_valid[group][entry] & (references[group][entry] == 3'd0)))
                                  & ~(need_first & hit_first[group][entry])
                                  & ~(need_second & hit_second[group][entry]);
        unused[entry] = candidate[group][entry] & ~tag_valid[group][entry];
        older[entry] = candidate[group][entry] & ~recent[group][entry];
      end
      miss_first[group] = need_first & ~(|hit_first[group]);
      miss_second[group] = need_second & ~(|hit_second[group]);
      victim_found[group] = |candidate[group];
      if (|unused) begin
        victim[group] = lowest(unused);
      end else if (|older) begin
        victim[group] = lowest(older);
      end else begin
        victim[group] = lowest(candidate[group]);
      end
      allocate[group] = controller_active & (miss_first[group] | miss_second[group]) & victim_found[group];
      allocate_word[group] = miss_first[group] ? g3_word : g3_word + 6'd1;
      resolved[group] = ~(miss_first[group] & miss_second[group])
                        & (~(miss_first[group] | miss_second[group]) | victim_found[group]);
      entry_first[group] = miss_first[group] ? victim[group] : lowest(hit_first[group]);
      entry_second[group] = miss_second[group] ? victim[group] : lowest(hit_second[group]);
    end
  end

  assign push = controller_active & g3_valid & (queue_count != 3'(DEPTH)) & resolved[0] & resolved[1];

  // REFERENCE COUNTS AND TAGS
  always_ff @(posedge clk) begin
    if (!rst_sync_n | setup_start) begin
      for (int group = 0; group < 2; group++) begin
        recent[group] <= '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          tag_valid[group][entry] <= 1'b0;
          references[group][entry] <= 3'd0;
          data_valid[group][entry] <= 1'b0;
        end
      end
    end else begin
      for (int group = 0; group < 2; group++) begin
        if (push) begin
          recent[group] <= '0;
          if (need_first) begin
            recent[group][entry_first[group]] <= 1'b1;
          end
          if (need_second) begin
            recent[group][entry_second[group]] <= 1'b1;
          end
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
          logic increment;
          logic decrement;
          logic [1:0] first_used;
          logic [1:0] second_used;
          first_used = (group == 0) ? head.first_even : head.first_odd;
          second_used = (group == 0) ? head.second_even : head.second_odd;
          increment = push & ((need_first & (entry_first[group] == 2'(entry)))
                              | (need_second & (entry_second[group] == 2'(entry))));
          decrement = pop & head.accumulate & ((first_used == 2'(entry))
                                               | (head.straddle & (second_used == 2'(entry))));
          if (flush) begin
            references[group][entry] <= 3'd0;
          end else if (increment & ~decrement) begin
            references[group][entry] <= references[group][entry] + 3'd1;
          end else if (decrement & ~increment) begin
            references[group][entry] <= references[group][entry] - 3'd1;
          end
          if (allocate[group] & (victim[group] == 2'(entry))) begin
            tag_valid[group][entry] <= 1'b1;
            tag_line[group][entry] <= g3_line[group];
            tag_word[group][entry] <= allocate_word[group];
            data_valid[group][entry] <= 1'b0;
          end else if (read_valid_c[group] & (read_entry_c[group] == 2'(entry))) begin
            data_valid[group][entry] <= 1'b1;
          end
        end
      end
    end
  end

  // READ REQUESTS
  // A read reaches the macro in the cycle after its request, the bank register
  // takes it one cycle later, and the store takes it from there.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int group = 0; group < 2; group++) begin
        read_valid[group] <= 1'b0;
        read_valid_b[group] <= 1'b0;
        read_valid_c[group] <= 1'b0;
      end
    end else begin
      for (int group = 0; group < 2; group++) begin
        read_valid[group] <= allocate[group];
        read_valid_b[group] <= read_valid[group];
        read_valid_c[group] <= read_valid_b[group];
      end
    end
    for (int group = 0; group < 2; group++) begin
      if (allocate[group]) begin
        read_bank[group] <= g3_slot[group][2:1];
        read_address[group] <= {g3_slot[group][4:3], allocate_word[group]};
        read_entry[group] <= victim[group];
      end
      read_bank_b[group] <= read_bank[group];
      read_entry_b[group] <= read_entry[group];
      read_bank_c[group] <= read_bank_b[group];
      read_entry_c[group] <= read_entry_b[group];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read_enable[bank] = read_valid[bank % 2] & (read_bank[bank % 2] == 2'(bank / 2));
      bank_read_address[bank] = read_address[bank % 2];
    end
  end

  // BANK GROUP MULTIPLEXER
  logic [127:0] group_data [2];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      case (read_bank_c[group])
        2'd0: group_data[group] = bank_read_data[group];
        2'd1: group_data[group] = bank_read_data[group + 2];
        2'd2: group_data[group] = bank_read_data[group + 4];
        default: group_data[group] = bank_read_data[group + 6];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_valid_c[group] & (read_entry_c[group] == 2'(entry))) begin
          store[group][entry] <= group_data[group];
        end
      end
    end
  end

  // QUEUE
  footprint_t incoming;

  always_comb begin
    incoming.accumulate = g3_accumulate;
    incoming.fx = g3_fx;
    incoming.fy = g3_fy;
    incoming.offset = g3_offset;
    incoming.straddle = g3_straddle;
    incoming.top_group = g3_top_group;
    incoming.first_even = entry_first[0];
    incoming.first_odd = entry_first[1];
    incoming.second_even = entry_second[0];
    incoming.second_odd = entry_second[1];
    incoming.x = g3_x;
    incoming.y = g3_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n | setup_start | flush) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
    for (int index = 0; index < DEPTH; index++) begin
      if (push & (3'(index) == queue_count - 3'(pop))) begin
        queue[index] <= incoming;
      end else if (pop & (index < DEPTH - 1)) begin
        queue[index] <= queue[index + 1];
      end
    end
  end

  // RELEASES
  logic release_sent;
  logic footprints_over;

  assign footprints_over = (generator_done | generator_stopped) & ~g1_valid & ~g2_valid & ~g3_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ws_release_line <= 1'b0;
      ws_release_pass <= 1'b0;
      release_sent <= 1'b0;
    end else begin
      ws_release_line <= push & g3_release_line;
      ws_release_pass <= 1'b0;
      if (setup_start) begin
        release_sent <= 1'b0;
      end else if (push & g3_pass_last) begin
        ws_release_pass <= 1'b1;
        release_sent <= 1'b1;
      end else if (((state == RUN) | (state == DONE)) & generator_stopped & footprints_over & ~release_sent) begin
        ws_release_pass <= 1'b1;
        release_sent <= 1'b1;
      end
    end
  end

  // SAMPLE
  logic head_present;
  logic head_ready;
  logic take_end;
  logic take_pixel;

  always_comb begin
    logic [1:0] first_even;
    logic [1:0] first_odd;
    logic [1:0] second_even;
    logic [1:0] second_odd;
    first_even = head.first_even;
    first_odd = head.first_odd;
    second_even = head.second_even;
    second_odd = head.second_odd;
    head_present = queue_count != 3'd0;
    head_ready = head_present
                 & (~head.accumulate
                    | (data_valid[0][first_even] & data_valid[1][first_odd]
                       & (~head.straddle | (data_valid[0][second_even] & data_valid[1][second_odd]))));
  end

  assign fe_ready = (state == RUN) & (fe_end | head_ready | (footprints_over & ~head_present));
  assign take_end = (state == RUN) & fe_valid & fe_end;
  assign take_pixel = (state == RUN) & fe_valid & ~fe_end & head_ready;
  assign pop = take_pixel;
  assign flush = take_end;

  // PIXEL SELECT
  // Plain multiplexers select the word and then the two pixels, because variable
  // part selects on the 128-bit words elaborate as shifters several times larger.
  logic [7:0] pixel_left [2];
  logic [7:0] pixel_right [2];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      logic [127:0] word_first;
      logic [127:0] word_second;
      logic [1:0]   first;
      logic [1:0]   second;
      first = (group == 0) ? head.first_even : head.first_odd;
      second = (group == 0) ? head.second_even : head.second_odd;
      word_first = store[group][0];
      word_second = store[group][0];
      for (int entry = 1; entry < ENTRIES; entry++) begin
        if (first == 2'(entry)) begin
          word_first = store[group][entry];
        end
        if (second == 2'(entry)) begin
          word_second = store[group][entry];
        end
      end
      pixel_left[group] = '0;
      pixel_right[group] = word_second[7:0];
      for (int offset = 0; offset < 16; offset++) begin
        if (head.offset == 4'(offset)) begin
          pixel_left[group] = word_first[8 * offset +: 8];
          if (offset < 15) begin
            pixel_right[group] = word_first[8 * offset + 8 +: 8];
          end
        end
      end
    end
  end

  logic                  s1_valid;
  logic                  s1_end;
  logic                  s1_abort;
  logic                  s1_accumulate;
  logic [7:0]            s1_top_left;
  logic [7:0]            s1_top_right;
  logic [7:0]            s1_bottom_left;
  logic [7:0]            s1_bottom_right;
  logic [3:0]            s1_fx;
  logic [3:0]            s1_fy;
  logic [9:0]            s1_x;
  logic [7:0]            s1_y;
  logic [7:0]            s1_t;
  logic [8:0]            s1_gx;
  logic [8:0]            s1_gy;
  logic [STRIP_BITS-1:0] s1_strip;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take_end | take_pixel;
    end
    if (take_end | take_pixel) begin
      s1_end <= take_end;
      s1_abort <= take_end & (fe_abort | window_aborted | ~footprints_over | head_present);
      s1_accumulate <= take_pixel & head.accumulate;
      s1_top_left <= pixel_left[head.top_group];
      s1_top_right <= pixel_right[head.top_group];
      s1_bottom_left <= pixel_left[~head.top_group];
      s1_bottom_right <= pixel_right[~head.top_group];
      s1_fx <= head.fx;
      s1_fy <= head.fy;
      s1_x <= fe_x;
      s1_y <= fe_y;
      s1_t <= fe_t;
      s1_gx <= fe_gx;
      s1_gy <= fe_gy;
      s1_strip <= fe_strip;
    end
  end

  // HORIZONTAL BLEND
  logic                  s2_valid;
  logic                  s2_end;
  logic                  s2_abort;
  logic                  s2_accumulate;
  logic [12:0]           s2_top;
  logic [12:0]           s2_bottom;
  logic [3:0]            s2_fy;
  logic [9:0]            s2_x;
  logic [7:0]            s2_y;
  logic [7:0]            s2_t;
  logic [8:0]            s2_gx;
  logic [8:0]            s2_gy;
  logic [STRIP_BITS-1:0] s2_strip;

  logic [4:0] weight_left;
  logic [4:0] weight_right;

  function automatic logic [12:0] blend13(input logic [4:0] weight, input logic [7:0] pixel);
    return {8'd0, weight} * {5'd0, pixel};
  endfunction

  assign weight_left = 5'd16 - {1'b0, s1_fx};
  assign weight_right = {1'b0, s1_fx};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    if (s1_valid) begin
      s2_end <= s1_end;
      s2_abort <= s1_abort;
      s2_accumulate <= s1_accumulate;
      s2_top <= blend13(weight_left, s1_top_left) + blend13(weight_right, s1_top_right);
      s2_bottom <= blend13(weight_left, s1_bottom_left) + blend13(weight_right, s1_bottom_right);
      s2_fy <= s1_fy;
      s2_x <= s1_x;
      s2_y <= s1_y;
      s2_t <= s1_t;
      s2_gx <= s1_gx;
      s2_gy <= s1_gy;
      s2_strip <= s1_strip;
    end
  end

  // VERTICAL BLEND
  logic [4:0] weight_top;
  logic [4:0] weight_bottom;

  assign weight_top = 5'd16 - {1'b0, s2_fy};
  assign weight_bottom = {1'b0, s2_fy};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ws_valid <= 1'b0;
    end else begin
      ws_valid <= s2_valid;
    end
    if (s2_valid) begin
      ws_end <= s2_end;
      ws_abort <= s2_abort;
      ws_accumulate <= s2_accumulate;
      ws_w <= ({11'd0, weight_top} * {3'd0, s2_top}) + ({11'd0, weight_bottom} * {3'd0, s2_bottom});
      ws_x <= s2_x;
      ws_y <= s2_y;
      ws_t <= s2_t;
      ws_gx <= s2_gx;
      ws_gy <= s2_gy;
      ws_strip <= s2_strip;
    end
  end

  // PASS STATE AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      ws_dropped <= 20'd0;
      ws_pass_abort <= 1'b0;
      ws_input_stall <= 1'b0;
    end else begin
      ws_input_stall <= (state == RUN) & ~head_present & ~g1_valid & ~g2_valid & ~g3_valid
                        & row_ready & at_row_end & ~line_resident & ~generator_done
                        & ~generator_stopped & ~(win_valid & win_closed);
      case (state)
        IDLE: begin
          if (pass_go) begin
            state <= SETUP;
            ws_dropped <= 20'd0;
            ws_pass_abort <= 1'b0;
          end
        end
        SETUP: begin
          if (row_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (take_pixel & ~head.accumulate) begin
            ws_dropped <= ws_dropped + 20'd1;
          end
          if (take_end) begin
            state <= DONE;
            ws_pass_abort <= fe_abort | window_aborted | ~footprints_over | head_present;
          end
        end
        default: begin
          if (~pass_go & release_sent) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign ws_busy = (state != IDLE) | read_valid[0] | read_valid[1] | read_valid_b[0] | read_valid_b[1]
                   | read_valid_c[0] | read_valid_c[1] | s1_valid | s2_valid | ws_valid;

`ifndef SYNTHESIS
  // CHECKS
  always @(posedge clk) begin
    if (rst_sync_n & take_pixel) begin
      assert ((fe_x == head.x) && (fe_y == head.y))
        else $error("warp_sampler: item (%0d,%0d) met footprint (%0d,%0d)", fe_x, fe_y, head.x, head.y);
      assert (fe_row_first == (fe_x == 10'd1))
        else $error("warp_sampler: row_first on x = %0d", fe_x);
    end
  end
`endif

endmodule
