// Microcoded solver for the strip combine, LDL-transpose solve, parameter update, coefficient setup and Kalman filter.
module solver
  import emei_rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                             // synchronized compute reset
  input  logic scan_en,

  // JOB HANDSHAKE
  input  logic job_start,
  input  logic job_kind,                          // 0 frame start, 1 pass end
  output logic job_done,
  output logic no_update,
  output logic strips_failed,
  output logic pivot_low,
  input  cfg_t cfg_pipe,
  input  pass_t pipe_pass,                        // ending pass, or the first pass at frame start
  input  pass_t next_pass,
  input  logic pass_marker_error,

  // STRIP ACCUMULATORS
  output logic [STRIP_BITS-1:0] acc_rd_strip,
  output logic [4:0] acc_rd_index,
  input  logic [ACC_BITS-1:0] acc_rd_data,

  // MOTION FIELD AND LINEARIZATION
  output logic [47:0] coef_k0,
  output logic [39:0] coef_k1,
  output logic [39:0] coef_k2,
  output logic [47:0] coef_k3,
  output logic [39:0] coef_k4,
  output logic [39:0] coef_k5,
  output logic [31:0] coef_k6,
  output logic [31:0] coef_k7,
  output logic [15:0] lin_tz,
  output logic [15:0] lin_pi,
  output logic [15:0] lin_ro,

  // RESULT RECORD
  output logic rec_we,
  output logic [2:0] rec_index,
  output logic [63:0] rec_data,

  // CLOCK
  output logic clock_busy   // any of the solver's clock gate enables, for the compute clock gate
);

  // MICROWORD
  typedef struct packed {
    logic [1:0] seq;
    logic [1:0] rd_src;
    logic [4:0] rd_addr;
    logic ld_my;
    logic ld_mx;
    logic mx_uns;
    logic [1:0] ld_din;
    logic [2:0] ap_strip;
    logic [4:0] ap_index;
    logic [6:0] s_imm;
    logic [3:0] s_sel;
    logic s_neg;
    logic n_src;
    logic n_mode;
    logic [1:0] n_width;
    logic [2:0] n_cond;
    logic [1:0] a_op;
    logic [1:0] a_b;
    logic [1:0] a_acc;
    logic a_we;
    logic [1:0] w_mode;
    logic [1:0] w_dest;
    logic [4:0] w_idx;
    logic [2:0] w_flag;
    logic [1:0] w_test;
  } word_t;

  localparam logic [1:0] SEQ_SETUP = 2'd1;
  localparam logic [1:0] SEQ_BRANCH = 2'd2;
  localparam logic [1:0] SEQ_END = 2'd3;
  localparam logic [1:0] SRC_RF = 2'd1;
  localparam logic [1:0] SRC_ACC = 2'd2;
  localparam logic [1:0] SRC_IN = 2'd3;
  localparam logic [1:0] DIN_OPERAND = 2'd1;
  localparam logic [1:0] DIN_ACCP = 2'd2;
  localparam logic [1:0] AOP_SUB = 2'd1;
  localparam logic [1:0] AOP_MAG = 2'd2;
  localparam logic [1:0] B_ACC = 2'd1;
  localparam logic [1:0] B_TWO = 2'd2;
  localparam logic [1:0] B_ONE = 2'd3;
  localparam logic [1:0] WMODE_SAT40 = 2'd0;
  localparam logic [1:0] WMODE_SAT32 = 2'd1;
  localparam logic [1:0] WMODE_WIDE = 2'd2;
  localparam logic [1:0] DEST_RF = 2'd1;
  localparam logic [1:0] DEST_SH = 2'd2;
  localparam logic [1:0] DEST_OUT = 2'd3;
  localparam logic [2:0] COND_OK = 3'd1;
  localparam logic [2:0] FLAG_PIVOT = 3'd1;
  localparam int MASK_BASE = 2;

  localparam int RF_SIZE = 32;
  localparam int ACCUMULATORS = 4;
  localparam int SHIFT_REGISTERS = 16;
  localparam int OUTPUTS = 21;
  localparam int OUT_KP_PITCH = 18;
  localparam int OUT_KP_ROLL = 19;
  localparam int OUT_REC_LO = 20;
  localparam int OUT_REC = 20;

  // CLOCK GATING
  logic reset;
  logic running;
  logic executing;
  logic busy;
  logic busy_clk;

  assign reset = !rst_n;
  assign busy = job_start | running | executing | job_done;

  clock_gate u_busy_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(scan_en),
    .reset      (reset),
    .gclk       (busy_clk)
  );

  // SEQUENCER
  // The word for cycle t is fetched in cycle t-1, and the next address follows from the fetched word.
  logic fetching;
  logic [9:0] pc;
  logic [9:0] fetch_addr;
  logic [9:0] next_pc;
  logic [9:0] entry_frame_start;
  logic [9:0] entry_pass_end;
  logic [9:0] entry_setup;
  logic [9:0] entry_frame_end;
  logic [$bits(word_t)-1:0] rom_word;
  word_t fetched;
  word_t word;

  assign fetching = job_start | running;
  assign fetch_addr = !job_start ? pc : job_kind ? entry_pass_end : entry_frame_start;
  assign fetched = word_t'(rom_word);

  solver_ucode_rom u_rom (
    .addr             (fetch_addr),
    .word             (rom_word),
    .entry_frame_start(entry_frame_start),
    .entry_pass_end   (entry_pass_end),
    .entry_setup      (entry_setup),
    .entry_frame_end  (entry_frame_end)
  );

  always_comb begin
    case (fetched.seq)
      SEQ_SETUP: next_pc = entry_setup;
      SEQ_BRANCH: next_pc = pipe_pass.frame_last ? entry_frame_end : entry_setup;
      default: next_pc = fetch_addr + 10'd1;
    endcase
  end

  always_ff @(posedge busy_clk) begin
    if (reset) begin
      running <= 1'b0;
      executing <= 1'b0;
      word <= '0;
      pc <= '0;
      job_done <= 1'b0;
    end else begin
      running <= fetching && fetched.seq != SEQ_END;
      executing <= fetching;
      word <= fetching ? fetched : '0;
      pc <= next_pc;
      job_done <= executing && word.seq == SEQ_END;
    end
  end

  // PASS FLAGS
  logic [STRIPS-1:0] masks;
  logic pivot_ok;
  logic marker_error;
  logic pass_job;
  logic any_strip;
  logic update_ok;
  logic test;

  assign any_strip = |masks;
  assign update_ok = !marker_error && any_strip && pivot_ok;
  assign no_update = !update_ok;
  assign strips_failed = !marker_error && !any_strip;
  assign pivot_low = !marker_error && any_strip && !pivot_ok;

  always_ff @(posedge busy_clk) begin
    if (reset || job_start) begin
      masks <= '1;
      pivot_ok <= 1'b1;
      marker_error <= pass_marker_error;
      pass_job <= job_kind;
    end else begin
      if (word.w_flag == FLAG_PIVOT) begin
        pivot_ok <= pivot_ok & test;
      end
      for (int s = 0; s < STRIPS; s++) begin
        if (word.w_flag == 3'(MASK_BASE + s)) begin
          masks[s] <= masks[s] & test;
        end
      end
    end
  end

  // REGISTER FILES
  // An accumulator holds {high, low, carry}: its value is (high + carry) * 2^24 + low, so an
  // accumulate never waits for a carry across all 48 bits.
  logic [31:0] rf [RF_SIZE];
  logic [48:0] acc [ACCUMULATORS];
  logic [47:0] acc_read;
  logic [7:0] sh [SHIFT_REGISTERS];
  logic [47:0] out_q [OUTPUTS];

  // OPERAND READ
  logic [31:0] rf_read;
  logic [47:0] port_value;
  logic [47:0] operand;
  logic signed [7:0] pass_shift;

  assign rf_read = rf[word.rd_addr];
  assign acc_read = {acc[word.rd_addr[1:0]][48:25] + 24'(acc[word.rd_addr[1:0]][0]), acc[word.rd_addr[1:0]][24:1]};
  assign pass_shift = $signed({3'b0, pipe_pass.rshift}) - $signed({6'b0, pipe_pass.focal});

  always_comb begin
    case (word.rd_addr)
      5'd1: port_value = {16'b0, cfg_pipe.gate};
      5'd2: port_value = {28'b0, cfg_pipe.min_count};
      5'd3: port_value = {{16{cfg_pipe.pivot_floor[31]}}, cfg_pipe.pivot_floor};
      5'd4: port_value = {{16{cfg_pipe.speed[31]}}, cfg_pipe.speed};
      5'd5: port_value = {32'b0, cfg_pipe.noise_q_pitch};
      5'd6: port_value = {32'b0, cfg_pipe.noise_q_roll};
      5'd7: port_value = {32'b0, cfg_pipe.noise_r_pitch};
      5'd8: port_value = {32'b0, cfg_pipe.noise_r_roll};
      5'd9: port_value = {{40{pass_shift[7]}}, pass_shift};
      5'd10: port_value = {46'b0, pass_job ? next_pass.focal : pipe_pass.focal};
      5'd11: port_value = {{16{out_q[10][31]}}, out_q[10][31:0]};
      5'd12: port_value = {{16{out_q[11][31]}}, out_q[11][31:0]};
      5'd13: port_value = {{16{out_q[12][31]}}, out_q[12][31:0]};
      5'd14: port_value = {{16{out_q[13][31]}}, out_q[13][31:0]};
      5'd15: port_value = {{16{out_q[14][31]}}, out_q[14][31:0]};
      5'd16: port_value = {{16{out_q[15][31]}}, out_q[15][31:0]};
      5'd17: port_value = {{16{out_q[16][31]}}, out_q[16][31:0]};
      5'd18: port_value = {{16{out_q[17][31]}}, out_q[17][31:0]};
      5'd19: port_value = {{16{out_q[18][31]}}, out_q[18][31:0]};
      5'd20: port_value = {{16{out_q[19][31]}}, out_q[19][31:0]};
      5'd21: port_value = {43'b0, pipe_pass.jshift[0]};
      5'd22: port_value = {43'b0, pipe_pass.jshift[1]};
      5'd23: port_value = {43'b0, pipe_pass.jshift[2]};
      5'd24: port_value = {43'b0, pipe_pass.jshift[3]};
      5'd25: port_value = {43'b0, pipe_pass.jshift[4]};
      5'd26: port_value = {43'b0, pipe_pass.jshift[5]};
      default: port_value = '0;
    endcase
  end

  always_comb begin
    case (word.rd_src)
      SRC_RF: operand = {{16{rf_read[31]}}, rf_read};
      SRC_ACC: operand = acc_read;
      SRC_IN: operand = port_value;
      default: operand = '0;
    endcase
  end

  assign acc_rd_strip = word.ap_strip[STRIP_BITS-1:0];
  assign acc_rd_index = word.ap_index;

  logic [31:0] mx;
  logic [31:0] my;
  logic mx_unsigned;
  logic [47:0] din;

  always_ff @(posedge busy_clk) begin
    if (word.ld_mx) begin
      mx <= operand[31:0];
      mx_unsigned <= word.mx_uns;
    end
    if (word.ld_my) begin
      my <= operand[31:0];
    end
    if (word.ld_din == DIN_OPERAND) begin
      din <= operand;
    end else if (word.ld_din == DIN_ACCP) begin
      din <= {{8{acc_rd_data[ACC_BITS-1]}}, acc_rd_data};
    end
  end

  // MULTIPLIER
  // Sixteen 9x9 digit products, then at most one carry-propagate add of about 40 bits per stage. The
  // last add is split at bit 40 with its carry resolved a cycle later, so the product of the operands
  // loaded in cycle t is ready in cycle t+7.
  logic signed [8:0] x_digit [4];
  logic signed [8:0] y_digit [4];
  logic signed [17:0] partial [4][4];
  logic signed [25:0] pair_low [4];
  logic signed [25:0] pair_high [4];
  logic signed [41:0] row [4];
  logic signed [49:0] half [2];
  logic [63:0] half_extended;
  logic [39:0] product_low;
  logic product_carry;
  logic [23:0] product_high;
  logic signed [63:0] product;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x_digit[i] = {1'b0, mx[8*i +: 8]};
      y_digit[i] = {1'b0, my[8*i +: 8]};
    end
    x_digit[3][8] = mx[31] & !mx_unsigned;
    y_digit[3][8] = my[31];
  end

  always_ff @(posedge busy_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        partial[i][j] <= x_digit[i] * y_digit[j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      pair_low[i] <= 26'(partial[i][0]) + $signed({partial[i][1], 8'b0});
      pair_high[i] <= 26'(partial[i][2]) + $signed({partial[i][3], 8'b0});
      row[i] <= 42'(pair_low[i]) + $signed({pair_high[i], 16'b0});
    end
    half[0] <= 50'(row[0]) + $signed({row[1], 8'b0});
    half[1] <= 50'(row[2]) + $signed({row[3], 8'b0});
    {product_carry, product_low} <= {1'b0, half_extended[39:0]} + {1'b0, half[1][23:0], 16'b0};
    product_high <= half_extended[63:40] + half[1][47:24];
    product <= {product_high + 24'(product_carry), product_low};
  end

  assign half_extended = 64'(half[0]);

  // SHIFT AMOUNT
  logic signed [7:0] shift_reg_value;
  logic signed [8:0] amount_sum;
  logic signed [6:0] amount_next;
  logic signed [7:0] width_bits;
  logic signed [7:0] limit_next;
  logic n1_src;
  logic n1_clz;
  logic [1:0] n1_width;
  logic signed [6:0] n1_amount;
  logic signed [7:0] n1_limit;

  assign shift_reg_value = (word.s_sel == 4'd0 || 32'(word.s_sel) >= SHIFT_REGISTERS) ? 8'sd0 : $signed(sh[word.s_sel]);
  assign amount_sum = $signed({{2{word.s_imm[6]}}, word.s_imm}) + (word.s_neg ? -9'(shift_reg_value) : 9'(shift_reg_value));

  always_comb begin
    if (amount_sum > 9'sd63) begin
      amount_next = 7'sd63;
    end else if (amount_sum < -9'sd64) begin
      amount_next = -7'sd64;
    end else begin
      amount_next = amount_sum[6:0];
    end
  end

  always_comb begin
    case (word.n_width)
      2'd0: width_bits = 8'sd16;
      2'd1: width_bits = 8'sd32;
      2'd2: width_bits = 8'sd40;
      default: width_bits = 8'sd48;
    endcase
  end

  // The narrowed value overflows when its input has fewer redundant sign bits than this limit.
  assign limit_next = 8'sd65 - width_bits - 8'(amount_next);

  always_ff @(posedge busy_clk) begin
    n1_src <= word.n_src;
    n1_clz <= word.n_mode;
    n1_width <= word.n_width;
    n1_amount <= amount_next;
    n1_limit <= limit_next;
  end

  // NARROW
  // Rounding and saturation are decided here, and the rounding increment is left to the adder's carry.
  function automatic logic [6:0] count_leading_zeros(input logic [63:0] bits);
    logic [31:0] valid1;
    logic [31:0] count1;
    logic [15:0] valid2;
    logic [1:0] count2 [16];
    logic [7:0] valid3;
    logic [2:0] count3 [8];
    logic [3:0] valid4;
    logic [3:0] count4 [4];
    logic [1:0] valid5;
    logic [4:0] count5 [2];
    for (int i = 0; i < 32; i++) begin
      valid1[i] = bits[2*i+1] | bits[2*i];
      count1[i] = !bits[2*i+1];
    end
    for (int i = 0; i < 16; i++) begin
      valid2[i] = valid1[2*i+1] | valid1[2*i];
      count2[i] = valid1[2*i+1] ? {1'b0, count1[2*i+1]} : {1'b1, count1[2*i]};
    end
    for (int i = 0; i < 8; i++) begin
      valid3[i] = valid2[2*i+1] | valid2[2*i];
      count3[i] = valid2[2*i+1] ? {1'b0, count2[2*i+1]} : {1'b1, count2[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      valid4[i] = valid3[2*i+1] | valid3[2*i];
      count4[i] = valid3[2*i+1] ? {1'b0, count3[2*i+1]} : {1'b1, count3[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      valid5[i] = valid4[2*i+1] | valid4[2*i];
      count5[i] = valid4[2*i+1] ? {1'b0, count4[2*i+1]} : {1'b1, count4[2*i]};
    end
    if (valid5[1]) begin
      return {2'b00, count5[1]};
    end else if (valid5[0]) begin
      return {2'b01, count5[0]};
    end
    return 7'd64;
  endfunction

  logic signed [63:0] value;
  logic signed [63:0] shifted_right;
  logic [63:0] below;
  logic guard;
  logic sticky;
  logic at_max;
  logic [47:0] shifted_left;
  logic [6:0] left_amount;
  logic [63:0] magnitude;
  logic [6:0] sign_bits;
  logic overflow;
  logic [63:0] max_value;

  assign value = n1_src ? product : {{16{din[47]}}, din};
  assign shifted_right = value >>> n1_amount[5:0];
  assign below = (64'd1 << n1_amount[5:0]) - 64'd1;
  assign guard = |(value & (below ^ (below >> 1)));
  assign sticky = |(value & (below >> 1));
  assign left_amount = -n1_amount;
  assign shifted_left = value[47:0] << left_amount;
  assign magnitude = value ^ {64{value[63]}};
  assign sign_bits = count_leading_zeros(magnitude);
  assign overflow = value != 64'sd0 && $signed({1'b0, sign_bits}) < n1_limit;

  always_comb begin
    case (n1_width)
      2'd0: max_value = 64'h7fff;
      2'd1: max_value = 64'h7fff_ffff;
      2'd2: max_value = 64'h7f_ffff_ffff;
      default: max_value = 64'h7fff_ffff_ffff;
    endcase
  end

  assign at_max = shifted_right == $signed(max_value);

  logic [47:0] n2_shifted;
  logic n2_overflow;
  logic n2_negative;
  logic n2_round;
  logic n2_clz;
  logic [5:0] n2_zeros;
  logic [1:0] n2_width;

  always_ff @(posedge busy_clk) begin
    n2_shifted <= n1_amount[6] ? shifted_left : shifted_right[47:0];
    n2_overflow <= overflow;
    n2_negative <= value[63];
    n2_round <= !n1_amount[6] && n1_amount != 7'sd0 && guard && (sticky || shifted_right[0]) && !at_max;
    n2_clz <= n1_clz;
    n2_zeros <= 6'(count_leading_zeros({din[46:0], 1'b1, 16'b0}));
    n2_width <= n1_width;
  end

  // CONDITION AND ADDER OPERANDS
  logic enabled;
  logic [47:0] saturated;
  logic [47:0] narrowed;
  logic narrowed_round;
  logic [47:0] addend;
  logic carry;
  logic [48:0] b_operand;
  logic [48:0] b_preset;
  logic b_forward;
  logic a_we;
  logic [1:0] a_acc;
  logic [48:0] result;
  logic [2:0] strip_cond;

  assign strip_cond = word.n_cond - 3'(MASK_BASE);

  always_comb begin
    if (word.n_cond == 3'd0) begin
      enabled = 1'b1;
    end else if (word.n_cond == COND_OK) begin
      enabled = update_ok;
    end else begin
      enabled = (32'(strip_cond) < STRIPS) && masks[strip_cond[STRIP_BITS-1:0]];
    end
  end

  always_comb begin
    case (n2_width)
      2'd0: saturated = n2_negative ? {{33{1'b1}}, 15'd0} : {33'd0, {15{1'b1}}};
      2'd1: saturated = n2_negative ? {{17{1'b1}}, 31'd0} : {17'd0, {31{1'b1}}};
      2'd2: saturated = n2_negative ? {{9{1'b1}}, 39'd0} : {9'd0, {39{1'b1}}};
      default: saturated = n2_negative ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
    endcase
  end

  always_comb begin
    if (!enabled) begin
      narrowed = '0;
    end else if (n2_clz) begin
      narrowed = {42'd0, n2_zeros};
    end else if (n2_overflow) begin
      narrowed = saturated;
    end else begin
      narrowed = n2_shifted;
    end
  end

  assign narrowed_round = enabled && !n2_clz && !n2_overflow && n2_round;

  // An accumulator written by the add in progress is taken from its result, which keeps the
  // accumulate loop to one adder and one multiplexer.
  assign b_forward = word.a_b == B_ACC && a_we && a_acc == word.a_acc;

  always_comb begin
    case (word.a_b)
      B_ACC: b_preset = acc[word.a_acc];
      B_TWO: b_preset = {24'h000080, 24'h000000, 1'b0};
      B_ONE: b_preset = {24'h000040, 24'h000000, 1'b0};
      default: b_preset = '0;
    endcase
  end

  always_ff @(posedge busy_clk) begin
    case (word.a_op)
      AOP_SUB: addend <= ~narrowed;
      AOP_MAG: addend <= narrowed ^ {48{narrowed[47]}};
      default: addend <= narrowed;
    endcase
    case (word.a_op)
      AOP_SUB: carry <= !narrowed_round;
      AOP_MAG: carry <= 1'b0;
      default: carry <= narrowed_round;
    endcase
    b_operand <= b_forward ? result : b_preset;
    a_acc <= word.a_acc;
  end

  always_ff @(posedge busy_clk) begin
    if (reset) begin
      a_we <= 1'b0;
    end else begin
      a_we <= word.a_we;
    end
  end

  // ADD
  logic [25:0] low_sum;
  logic [24:0] high_sum;
  logic [48:0] r;

  assign low_sum = {1'b0, b_operand[24:1], 1'b1} + {1'b0, addend[23:0], carry};
  assign high_sum = {b_operand[48:25], 1'b1} + {addend[47:24], b_operand[0]};
  assign result = {high_sum[24:1], low_sum[24:1], low_sum[25]};

  always_ff @(posedge busy_clk) begin
    r <= result;
  end

  // A superset of the OR of every clock gate enable in the solver, for the compute clock gate:
  // the accumulator gates need a_we, the register-file and output gates a microword that
  // writes there.
  assign clock_busy = busy | a_we | (word.w_dest == DEST_RF) | (word.w_dest == DEST_OUT);

  for (genvar i = 0; i < ACCUMULATORS; i++) begin : g_acc
    logic acc_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (a_we && a_acc == 2'(i)),
      .test_enable(scan_en),
      .reset      (reset),
      .gclk       (acc_clk)
    );

    logic [48:0] entry;

    always_ff @(posedge acc_clk) begin
      entry <= result;
    end

    assign acc[i] = entry;
  end

  // CARRY RESOLUTION
  logic [47:0] r_value;

  always_ff @(posedge busy_clk) begin
    r_value <= {r[48:25] + 24'(r[0]), r[24:1]};
  end

  // WRITE
  logic [9:0] seed;
  logic [47:0] final_value;

  always_comb begin
    case (r_value[45:40])
      6'd0: seed = 10'd508;
      6'd1: seed = 10'd500;
      6'd2: seed = 10'd493;
      6'd3: seed = 10'd485;
      6'd4: seed = 10'd478;
      6'd5: seed = 10'd471;
      6'd6: seed = 10'd465;
      6'd7: seed = 10'd458;
      6'd8: seed = 10'd452;
      6'd9: seed = 10'd446;
      6'd10: seed = 10'd440;
      6'd11: seed = 10'd434;
      6'd12: seed = 10'd428;
      6'd13: seed = 10'd423;
      6'd14: seed = 10'd417;
      6'd15: seed = 10'd412;
      6'd16: seed = 10'd407;
      6'd17: seed = 10'd402;
      6'd18: seed = 10'd397;
      6'd19: seed = 10'd392;
      6'd20: seed = 10'd388;
      6'd21: seed = 10'd383;
      6'd22: seed = 10'd379;
      6'd23: seed = 10'd374;
      6'd24: seed = 10'd370;
      6'd25: seed = 10'd366;
      6'd26: seed = 10'd362;
      6'd27: seed = 10'd358;
      6'd28: seed = 10'd354;
      6'd29: seed = 10'd350;
      6'd30: seed = 10'd347;
      6'd31: seed = 10'd343;
      6'd32: seed = 10'd340;
      6'd33: seed = 10'd336;
      6'd34: seed = 10'd333;
      6'd35: seed = 10'd329;
      6'd36: seed = 10'd326;
      6'd37: seed = 10'd323;
      6'd38: seed = 10'd320;
      6'd39: seed = 10'd317;
      6'd40: seed = 10'd314;
      6'd41: seed = 10'd311;
      6'd42: seed = 10'd308;
      6'd43: seed = 10'd305;
      6'd44: seed = 10'd302;
      6'd45: seed = 10'd299;
      6'd46: seed = 10'd297;
      6'd47: seed = 10'd294;
      6'd48: seed = 10'd291;
      6'd49: seed = 10'd289;
      6'd50: seed = 10'd286;
      6'd51: seed = 10'd284;
      6'd52: seed = 10'd281;
      6'd53: seed = 10'd279;
      6'd54: seed = 10'd277;
      6'd55: seed = 10'd274;
      6'd56: seed = 10'd272;
      6'd57: seed = 10'd270;
      6'd58: seed = 10'd267;
      6'd59: seed = 10'd265;
      6'd60: seed = 10'd263;
      6'd61: seed = 10'd261;
      6'd62: seed = 10'd259;
      6'd63: seed = 10'd257;
      default: seed = 10'd0;
    endcase
  end

  always_comb begin
    case (word.w_mode)
      WMODE_SAT40: final_value = (r_value[47:39] == {9{r_value[47]}}) ? r_value : (r_value[47] ? {{9{1'b1}}, 39'd0} : {9'd0, {39{1'b1}}});
      WMODE_SAT32: final_value = (r_value[47:31] == {17{r_value[47]}}) ? r_value : (r_value[47] ? {{17{1'b1}}, 31'd0} : {17'd0, {31{1'b1}}});
      WMODE_WIDE: final_value = r_value;
      default: final_value = {17'd0, seed, 21'd0};
    endcase
  end

  always_comb begin
    case (word.w_test)
      2'd0: test = !final_value[47] && final_value != '0;
      2'd1: test = !final_value[47];
      2'd2: test = final_value[47] || final_value == '0;
      default: test = final_value[47];
    endcase
  end

  for (genvar i = 0; i < RF_SIZE; i++) begin : g_rf
    logic rf_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (word.w_dest == DEST_RF && word.w_idx == 5'(i)),
      .test_enable(scan_en),
      .reset      (reset),
      .gclk       (rf_clk)
    );

    logic [31:0] entry;

    always_ff @(posedge rf_clk) begin
      entry <= final_value[31:0];
    end

    assign rf[i] = entry;
  end

  always_ff @(posedge busy_clk) begin
    for (int i = 1; i < SHIFT_REGISTERS; i++) begin
      if (word.w_dest == DEST_SH && word.w_idx == 5'(i)) begin
        sh[i] <= final_value[7:0];
      end
    end
  end

  // OUTPUT REGISTERS
  // Theta and the Kalman state are read back as operands, so they sit with the coefficients.
  for (genvar i = 0; i < OUTPUTS; i++) begin : g_out
    logic out_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (word.w_dest == DEST_OUT && word.w_idx == 5'(i)),
      .test_enable(scan_en),
      .reset      (reset),
      .gclk       (out_clk)
    );

    logic [47:0] entry;

    always_ff @(posedge out_clk) begin
      if (reset) begin
        entry <= (i == OUT_KP_PITCH || i == OUT_KP_ROLL) ? 48'h100_0000 : '0;
      end else begin
        entry <= final_value;
      end
    end

    assign out_q[i] = entry;
  end

  assign coef_k0 = out_q[0];
  assign coef_k1 = out_q[1][39:0];
  assign coef_k2 = out_q[2][39:0];
  assign coef_k3 = out_q[3];
  assign coef_k4 = out_q[4][39:0];
  assign coef_k5 = out_q[1][39:0];
  assign coef_k6 = out_q[5][31:0];
  assign coef_k7 = out_q[6][31:0];
  assign lin_tz = out_q[7][15:0];
  assign lin_pi = out_q[8][15:0];
  assign lin_ro = out_q[9][15:0];

  // RESULT RECORD
  logic record_write;

  assign record_write = word.w_dest == DEST_OUT && word.w_idx > 5'(OUT_REC) && word.w_idx <= 5'(OUT_REC + 5);

  always_ff @(posedge busy_clk) begin
    if (reset) begin
      rec_we <= 1'b0;
      rec_index <= '0;
      rec_data <= '0;
    end else begin
      rec_we <= record_write;
      if (record_write) begin
        rec_index <= 3'(word.w_idx - 5'(OUT_REC));
        rec_data <= {final_value[31:0], out_q[OUT_REC_LO][31:0]};
      end
    end
  end

endmodule
