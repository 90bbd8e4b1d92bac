// Linearize lane forming the six Jacobian terms and the clipped residual of each sample.
module lin_lane
  import emei_rpt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  // PASS CONSTANTS
  input  pass_t                       pipe_pass,
  input  logic signed [15:0]          lin_tz,
  input  logic signed [15:0]          lin_pi,
  input  logic signed [15:0]          lin_ro,

  // SAMPLES FROM THE WARP SAMPLER
  input  logic                        ws_valid,
  input  logic                        ws_accumulate,
  input  logic                        ws_end,
  input  logic [9:0]                  ws_x,
  input  logic [7:0]                  ws_y,
  input  logic [8:0]                  ws_gx,
  input  logic [8:0]                  ws_gy,
  input  logic [7:0]                  ws_t,
  input  logic [15:0]                 ws_w,
  input  logic [STRIP_BITS-1:0]       ws_strip,

  // TERMS TO THE NORMAL-EQUATION ARRAY
  output logic                        ll_valid,
  output logic                        ll_accumulate,
  output logic                        ll_end,
  output logic [6:0][8:0]             ll_v,      // J1..J6, then r
  output logic [STRIP_BITS-1:0]       ll_strip,

  // CLOCK
  output logic                        clock_busy     // the busy gate's enable, for the compute clock gate
);

  localparam int DEPTH = 9;
  localparam int LW = 48;                 // width of the carry-save arithmetic

  typedef logic [LW-1:0] word_t;
  typedef logic [11:0][LW-1:0] rows_t;

  typedef struct packed {
    logic [8:0] window;
    logic increment;
    logic fits;
    logic sign;
  } round_t;

  // ARITHMETIC HELPERS
  function automatic word_t extend(input logic signed [LW-1:0] value);
    return value;
  endfunction

  // Radix-4 Booth digit as {negative, double, single}.
  function automatic logic [2:0] booth_code(input logic [2:0] bits);
    booth_code[2] = bits[2];
    booth_code[1] = (bits == 3'b011) | (bits == 3'b100);
    booth_code[0] = bits[1] ^ bits[0];
  endfunction

  function automatic logic [8:0][2:0] booth_encode(input logic [17:0] value);
    logic [18:0] padded;
    padded = {value, 1'b0};
    for (int j = 0; j < 9; j++) begin
      booth_encode[j] = booth_code(padded[2*j +: 3]);
    end
  endfunction

  // The +1 of a negative row goes into a separate correction row.
  function automatic word_t booth_row(input logic [2:0] code, input word_t multiplicand, input int position);
    word_t magnitude;
    magnitude = code[0] ? multiplicand : (code[1] ? multiplicand << 1 : '0);
    return (code[2] ? ~magnitude : magnitude) << position;
  endfunction

  // Row of the +1s that complete the negative rows of a Booth product.
  function automatic word_t booth_correction(input logic [8:0][2:0] code, input int digits, input logic negate);
    logic [2:0] digit;
    booth_correction = '0;
    for (int j = 0; j < digits; j++) begin
      digit = code[j];
      booth_correction[2*j] = digit[2] ^ negate;
    end
  endfunction

  function automatic logic [1:0][LW-1:0] add_3_2(input word_t a, input word_t b, input word_t c);
    add_3_2[0] = a ^ b ^ c;
    add_3_2[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Twelve rows to a sum and a carry in five levels; unused rows are zero. Bits at and
  // above the result width are cleared, so no logic is spent on them.
  function automatic logic [1:0][LW-1:0] compress(input rows_t rows, input int width);
    logic [7:0][LW-1:0] level1;
    logic [5:0][LW-1:0] level2;
    logic [3:0][LW-1:0] level3;
    logic [2:0][LW-1:0] level4;
    for (int r = 0; r < 12; r++) begin
      rows[r] = rows[r] & ((word_t'(1) << width) - word_t'(1));
    end
    {level1[1], level1[0]} = add_3_2(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = add_3_2(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = add_3_2(rows[6], rows[7], rows[8]);
    {level1[7], level1[6]} = add_3_2(rows[9], rows[10], rows[11]);
    {level2[1], level2[0]} = add_3_2(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = add_3_2(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[1], level3[0]} = add_3_2(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = add_3_2(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = add_3_2(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return add_3_2(level4[0], level4[1], level4[2]);
  endfunction

  // Rounding of a value that already holds half of its last kept bit: a tie shows as
  // zero low bits and is pulled back to even.
  function automatic word_t round_held(input word_t value, input int shift);
    word_t quotient;
    word_t low_mask;
    quotient = word_t'($signed(value) >>> shift);
    low_mask = (word_t'(1) << shift) - word_t'(1);
    if ((value & low_mask) == '0) begin
      quotient[0] = 1'b0;
    end
    return quotient;
  endfunction

  // First half of sat9(rne(value, shift)) for shift -3..43: the nine kept bits, the
  // round-up decision and whether the quotient fits nine bits.
  function automatic round_t round_first(input word_t value, input logic signed [6:0] shift);
    logic [LW+10:0] extended;
    logic [5:0] base;
    word_t sticky_mask;
    word_t upper_mask;
    logic sticky;
    logic round_bit;
    extended = {{8{value[LW-1]}}, value, 3'b000};
    base = 6'(shift + 7'sd3);
    round_first.window = extended[base +: 9];
    round_bit = (base == 6'd0) ? 1'b0 : extended[base - 6'd1];
    for (int j = 0; j < LW; j++) begin
      sticky_mask[j] = j < shift - 1;
      upper_mask[j] = j >= shift + 8;
    end
    sticky = |(value & sticky_mask);
    round_first.increment = round_bit & (sticky | round_first.window[0]);
    round_first.fits = ~|((value ^ {LW{value[LW-1]}}) & upper_mask);
    round_first.sign = value[LW-1];
  endfunction

  function automatic logic [8:0] round_final(input round_t part);
    if (!part.fits) begin
      return part.sign ? 9'h100 : 9'h0FF;
    end else if (part.window == 9'h0FF && part.increment) begin
      return 9'h0FF;
    end else begin
      return part.window + {8'd0, part.increment};
    end
  endfunction

  // BUSY GATE
  logic gclk;
  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1] stage_accumulate;
  logic [DEPTH:1] stage_end;
  logic [DEPTH:1][STRIP_BITS-1:0] stage_strip;

  assign clock_busy = ws_valid | (|stage_valid);

  clock_gate u_busy_gate (
    .clk        (clk),
    .enable     (clock_busy),
    .test_enable(scan_en),
    .reset      (!rst_sync_n),
    .gclk       (gclk)
  );

  // CONTROL PIPELINE
  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      stage_valid <= '0;
      stage_accumulate <= '0;
      stage_end <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], ws_valid};
      stage_accumulate <= {stage_accumulate[DEPTH-1:1], ws_accumulate & ws_valid};
      stage_end <= {stage_end[DEPTH-1:1], ws_end & ws_valid};
    end
    stage_strip <= {stage_strip[DEPTH-1:1], ws_strip};
  end

  assign ll_valid = stage_valid[DEPTH];
  assign ll_accumulate = stage_accumulate[DEPTH];
  assign ll_end = stage_end[DEPTH];
  assign ll_strip = stage_strip[DEPTH];

  // PASS CONSTANTS
  // These are reloaded on every clocked edge. A pass's constants are stable before its
  // first sample, so they are right by the time that sample reaches the stages using them.
  logic [1:0] coord_shift;                // 3 - focal, the scale from p, q to P, Q
  logic signed [14:0] pi_term;            // rne(1024 PI, 12)
  logic signed [15:0] ro;
  logic [7:0][2:0] tz_code;
  logic [15:0] clip;
  word_t half_square;                     // half of the last kept bit of rne(., 10 - 2k)
  word_t half_ro;                         // half of the last kept bit of rne(., 12 - k)
  logic signed [6:0] shift_j1;
  logic signed [6:0] shift_j2;
  logic signed [6:0] shift_j3;
  logic signed [6:0] shift_j4;
  logic signed [6:0] shift_j5;
  logic signed [6:0] shift_j6;
  logic signed [6:0] shift_r;

  logic signed [13:0] pi_quarter;
  logic pi_up;
  logic [8:0][2:0] tz_digits;
  logic signed [6:0] jshift [6];
  logic signed [6:0] scale;

  always_comb begin
    pi_quarter = 14'(lin_pi >>> 2);
    pi_up = lin_pi[1] & (lin_pi[0] | pi_quarter[0]);
    tz_digits = booth_encode({{2{lin_tz[15]}}, lin_tz});
    jshift[0] = {2'b00, pipe_pass.jshift[0]};
    jshift[1] = {2'b00, pipe_pass.jshift[1]};
    jshift[2] = {2'b00, pipe_pass.jshift[2]};
    jshift[3] = {2'b00, pipe_pass.jshift[3]};
    jshift[4] = {2'b00, pipe_pass.jshift[4]};
    jshift[5] = {2'b00, pipe_pass.jshift[5]};
    scale = {5'd0, ~pipe_pass.focal};
  end

  always_ff @(posedge gclk) begin
    coord_shift <= ~pipe_pass.focal;
    pi_term <= 15'(pi_quarter) + 15'(pi_up);
    ro <= lin_ro;
    tz_code <= tz_digits[7:0];
    clip <= pipe_pass.clip;
    half_square <= word_t'(1) << (7'd9 - 7'(2 * scale));
    half_ro <= word_t'(1) << (7'd11 - scale);
    shift_j1 <= jshift[0];
    shift_j2 <= jshift[1];
    shift_j3 <= jshift[2] - scale;
    shift_j4 <= jshift[3] + 7'sd10 - scale;
    shift_j5 <= jshift[4] + 7'sd12 - scale;
    shift_j6 <= jshift[5] + 7'sd12;
    shift_r <= {2'b00, pipe_pass.rshift};
  end

  // STAGE 1 CENTRED COORDINATES AND RAW ERROR
  logic [9:0] half_width;
  logic [7:0] half_height;
  logic signed [9:0] s1_p;
  logic signed [7:0] s1_q;
  logic signed [16:0] s1_error;
  logic signed [8:0] s1_gx;
  logic signed [8:0] s1_gy;

  assign half_width = {pipe_pass.width16_m1 + 7'd1, 3'b000};
  assign half_height = 8'(({1'b0, pipe_pass.height_m1} + 9'd1) >> 1);

  always_ff @(posedge gclk) begin
    s1_p <= $signed(ws_x - half_width);
    s1_q <= $signed(ws_y - half_height);
    s1_error <= $signed({1'b0, ws_w}) - $signed({1'b0, ws_t, 8'd0});
    s1_gx <= ws_gx;
    s1_gy <= ws_gy;
  end

  // STAGE 2 SMALL PRODUCTS IN CARRY-SAVE FORM
  // P P, P Q and Q Q are formed from p and q and rounded by 10 - 2k instead of 10. The
  // rounding halves are added here so that stage 4 only has to truncate.
  logic [8:0][2:0] p_code_s2;
  logic [8:0][2:0] q_code_s2;
  logic [8:0][2:0] gx_code_s2;
  logic [8:0][2:0] gy_code_s2;
  rows_t square_pp_rows;
  rows_t square_pq_rows;
  rows_t square_qq_rows;
  rows_t gradient_rows;
  rows_t j3_rows;
  rows_t ro_rows;
  logic [1:0][LW-1:0] square_pp_cs;
  logic [1:0][LW-1:0] square_pq_cs;
  logic [1:0][LW-1:0] square_qq_cs;
  logic [1:0][LW-1:0] gradient_cs;
  logic [1:0][LW-1:0] j3_cs;
  logic [1:0][LW-1:0] ro_cs;
  logic signed [16:0] clipped;
  logic signed [16:0] clip_signed;
  logic signed [15:0] q_wide;

  always_comb begin
    p_code_s2 = booth_encode(18'(s1_p));
    q_code_s2 = booth_encode(18'(s1_q));
    gx_code_s2 = booth_encode(18'(s1_gx));
    gy_code_s2 = booth_encode(18'(s1_gy));

    square_pp_rows = '0;
    square_pq_rows = '0;
    square_qq_rows = '0;
    gradient_rows = '0;
    j3_rows = '0;
    ro_rows = '0;

    // p p and RO p on the five digits of p
    for (int j = 0; j < 5; j++) begin
      square_pp_rows[j] = booth_row(p_code_s2[j], extend(s1_p), 2 * j);
      ro_rows[j] = booth_row(p_code_s2[j], extend(ro), 2 * j);
    end
    square_pp_rows[5] = booth_correction(p_code_s2, 5, 1'b0);
    square_pp_rows[6] = half_square;
    ro_rows[5] = booth_correction(p_code_s2, 5, 1'b0);
    ro_rows[6] = half_ro;

    // p q and q q on the four digits of q
    for (int j = 0; j < 4; j++) begin
      square_pq_rows[j] = booth_row(q_code_s2[j], extend(s1_p), 2 * j);
      square_qq_rows[j] = booth_row(q_code_s2[j], extend(s1_q), 2 * j);
    end
    square_pq_rows[4] = booth_correction(q_code_s2, 4, 1'b0);
    square_pq_rows[5] = half_square;
    square_qq_rows[4] = booth_correction(q_code_s2, 4, 1'b0);
    square_qq_rows[5] = half_square;

    // gx p + gy q and gx q - gy p on the digits of gx and gy
    for (int j = 0; j < 5; j++) begin
      gradient_rows[j] = booth_row(gx_code_s2[j], extend(s1_p), 2 * j);
      gradient_rows[5+j] = booth_row(gy_code_s2[j], extend(s1_q), 2 * j);
      j3_rows[j] = booth_row(gx_code_s2[j], extend(s1_q), 2 * j);
      j3_rows[5+j] = booth_row(gy_code_s2[j] ^ 3'b100, extend(s1_p), 2 * j);
    end
    gradient_rows[10] = booth_correction(gx_code_s2, 5, 1'b0);
    gradient_rows[11] = booth_correction(gy_code_s2, 5, 1'b0);
    j3_rows[10] = booth_correction(gx_code_s2, 5, 1'b0);
    j3_rows[11] = booth_correction(gy_code_s2, 5, 1'b1);

    square_pp_cs = compress(square_pp_rows, 20);
    square_pq_cs = compress(square_pq_rows, 18);
    square_qq_cs = compress(square_qq_rows, 16);
    gradient_cs = compress(gradient_rows, 19);
    j3_cs = compress(j3_rows, 19);
    ro_cs = compress(ro_rows, 25);

    q_wide = 16'(s1_q);
    clip_signed = $signed({1'b0, clip});
    if (s1_error > clip_signed) begin
      clipped = clip_signed;
    end else if (s1_error < -clip_signed) begin
      clipped = -clip_signed;
    end else begin
      clipped = s1_error;
    end
  end

  logic [1:0][19:0] s2_square_pp;
  logic [1:0][17:0] s2_square_pq;
  logic [1:0][15:0] s2_square_qq;
  logic [1:0][18:0] s2_gradient;
  logic [1:0][18:0] s2_j3;
  logic [1:0][24:0] s2_ro;
  logic signed [16:0] s2_clipped;
  logic signed [15:0] s2_q_pi;            // Q + rne(1024 PI, 12)
  logic signed [9:0] s2_p;
  logic signed [8:0] s2_gx;
  logic signed [8:0] s2_gy;

  always_ff @(posedge gclk) begin
    s2_square_pp <= {square_pp_cs[1][19:0], square_pp_cs[0][19:0]};
    s2_square_pq <= {square_pq_cs[1][17:0], square_pq_cs[0][17:0]};
    s2_square_qq <= {square_qq_cs[1][15:0], square_qq_cs[0][15:0]};
    s2_gradient <= {gradient_cs[1][18:0], gradient_cs[0][18:0]};
    s2_j3 <= {j3_cs[1][18:0], j3_cs[0][18:0]};
    s2_ro <= {ro_cs[1][24:0], ro_cs[0][24:0]};
    s2_clipped <= clipped;
    s2_q_pi <= (q_wide <<< coord_shift) + 16'(pi_term);
    s2_p <= s1_p;
    s2_gx <= s1_gx;
    s2_gy <= s1_gy;
  end

  // STAGE 3 SMALL PRODUCTS RESOLVED
  logic signed [19:0] s3_square_pp;
  logic signed [17:0] s3_square_pq;
  logic signed [15:0] s3_square_qq;
  logic signed [18:0] s3_gradient;       // G / 2^k
  logic signed [18:0] s3_j3;             // J3f / 2^k
  logic signed [24:0] s3_ro;
  round_t s3_r;
  logic signed [15:0] s3_q_pi;
  logic signed [9:0] s3_p;
  logic signed [8:0] s3_gx;
  logic signed [8:0] s3_gy;

  always_ff @(posedge gclk) begin
    s3_square_pp <= s2_square_pp[0] + s2_square_pp[1];
    s3_square_pq <= s2_square_pq[0] + s2_square_pq[1];
    s3_square_qq <= s2_square_qq[0] + s2_square_qq[1];
    s3_gradient <= s2_gradient[0] + s2_gradient[1];
    s3_j3 <= s2_j3[0] + s2_j3[1];
    s3_ro <= s2_ro[0] + s2_ro[1];
    s3_r <= round_first(extend(s2_clipped), shift_r);
    s3_q_pi <= s2_q_pi;
    s3_p <= s2_p;
    s3_gx <= s2_gx;
    s3_gy <= s2_gy;
  end

  // STAGE 4 XX, XY, YY, RHO, TZ G AND p G
  word_t xx_full;
  word_t xy_full;
  word_t yy_full;
  word_t ro_term;
  logic signed [16:0] rho;
  logic [8:0][2:0] p_code_s4;
  rows_t j5_rows;
  rows_t pg_rows;
  logic [1:0][LW-1:0] j5_cs;
  logic [1:0][LW-1:0] pg_cs;

  always_comb begin
    case (coord_shift)
      2'd0: begin
        xx_full = round_held(extend(s3_square_pp), 10);
        xy_full = round_held(extend(s3_square_pq), 10);
        yy_full = round_held(extend(s3_square_qq), 10);
        ro_term = round_held(extend(s3_ro), 12);
      end
      2'd1: begin
        xx_full = round_held(extend(s3_square_pp), 8);
        xy_full = round_held(extend(s3_square_pq), 8);
        yy_full = round_held(extend(s3_square_qq), 8);
        ro_term = round_held(extend(s3_ro), 11);
      end
      2'd2: begin
        xx_full = round_held(extend(s3_square_pp), 6);
        xy_full = round_held(extend(s3_square_pq), 6);
        yy_full = round_held(extend(s3_square_qq), 6);
        ro_term = round_held(extend(s3_ro), 10);
      end
      default: begin
        xx_full = round_held(extend(s3_square_pp), 4);
        xy_full = round_held(extend(s3_square_pq), 4);
        yy_full = round_held(extend(s3_square_qq), 4);
        ro_term = round_held(extend(s3_ro), 9);
      end
    endcase
    rho = $signed(ro_term[16:0]) + 17'(s3_q_pi);

    p_code_s4 = booth_encode(18'(s3_p));
    j5_rows = '0;
    pg_rows = '0;
    for (int j = 0; j < 8; j++) begin
      j5_rows[j] = booth_row(tz_code[j], extend(s3_gradient), 2 * j);
    end
    j5_rows[8] = booth_correction({3'b000, tz_code}, 8, 1'b0);
    for (int j = 0; j < 5; j++) begin
      pg_rows[j] = booth_row(p_code_s4[j], extend(s3_gradient), 2 * j);
    end
    pg_rows[5] = booth_correction(p_code_s4, 5, 1'b0);
    pg_rows[6] = half_square;
    j5_cs = compress(j5_rows, 34);
    pg_cs = compress(pg_rows, 28);
  end

  logic [15:0] s4_xx_offset;              // 1024 + XX
  logic signed [13:0] s4_xy;
  logic [10:0] s4_yy_offset;              // 1024 + YY, and YY < 1024
  logic [8:0][2:0] s4_rho_code;
  logic [1:0][33:0] s4_j5;
  logic [1:0][27:0] s4_pg;
  logic [8:0] s4_r;
  round_t s4_j3;
  logic signed [18:0] s4_gradient;
  logic signed [8:0] s4_gx;
  logic signed [8:0] s4_gy;

  always_ff @(posedge gclk) begin
    s4_xx_offset <= 16'(xx_full) + 16'd1024;
    s4_xy <= 14'(xy_full);
    s4_yy_offset <= {1'b1, yy_full[9:0]};
    s4_rho_code <= booth_encode(18'(rho));
    s4_j5 <= {j5_cs[1][33:0], j5_cs[0][33:0]};
    s4_pg <= {pg_cs[1][27:0], pg_cs[0][27:0]};
    s4_r <= round_final(s3_r);
    s4_j3 <= round_first(extend(s3_j3), shift_j3);
    s4_gradient <= s3_gradient;
    s4_gx <= s3_gx;
    s4_gy <= s3_gy;
  end

  // STAGE 5 J1, J2 AND RHO G
  logic [8:0][2:0] gx_code_s5;
  logic [8:0][2:0] gy_code_s5;
  rows_t j1_rows;
  rows_t j2_rows;
  rows_t j4_rows;
  logic [1:0][LW-1:0] j1_cs;
  logic [1:0][LW-1:0] j2_cs;
  logic [1:0][LW-1:0] j4_cs;

  always_comb begin
    gx_code_s5 = booth_encode(18'(s4_gx));
    gy_code_s5 = booth_encode(18'(s4_gy));
    j1_rows = '0;
    j2_rows = '0;
    j4_rows = '0;
    for (int j = 0; j < 5; j++) begin
      j1_rows[j] = booth_row(gx_code_s5[j], extend(s4_xy), 2 * j);
      j1_rows[5+j] = booth_row(gy_code_s5[j], word_t'(s4_yy_offset), 2 * j);
      j2_rows[j] = booth_row(gx_code_s5[j] ^ 3'b100, word_t'(s4_xx_offset), 2 * j);
      j2_rows[5+j] = booth_row(gy_code_s5[j] ^ 3'b100, extend(s4_xy), 2 * j);
    end
    j1_rows[10] = booth_correction(gx_code_s5, 5, 1'b0);
    j1_rows[11] = booth_correction(gy_code_s5, 5, 1'b0);
    j2_rows[10] = booth_correction(gx_code_s5, 5, 1'b1);
    j2_rows[11] = booth_correction(gy_code_s5, 5, 1'b1);
    for (int j = 0; j < 9; j++) begin
      j4_rows[j] = booth_row(s4_rho_code[j], extend(s4_gradient), 2 * j);
    end
    j4_rows[9] = booth_correction(s4_rho_code, 9, 1'b0);
    j1_cs = compress(j1_rows, 22);
    j2_cs = compress(j2_rows, 24);
    j4_cs = compress(j4_rows, 34);
  end

  logic [1:0][21:0] s5_j1;
  logic [1:0][23:0] s5_j2;
  logic [1:0][33:0] s5_j4;
  logic signed [33:0] s5_j5;              // J5f / 2^k
  logic signed [27:0] s5_pg;
  logic [8:0] s5_j3;
  logic [8:0] s5_r;

  always_ff @(posedge gclk) begin
    s5_j1 <= {j1_cs[1][21:0], j1_cs[0][21:0]};
    s5_j2 <= {j2_cs[1][23:0], j2_cs[0][23:0]};
    s5_j4 <= {j4_cs[1][33:0], j4_cs[0][33:0]};
    s5_j5 <= s4_j5[0] + s4_j5[1];
    s5_pg <= s4_pg[0] + s4_pg[1];
    s5_j3 <= round_final(s4_j3);
    s5_r <= s4_r;
  end

  // STAGE 6 RNE(P G, 10) AND TZ TIMES IT
  word_t pg_rounded;
  rows_t j6_rows;
  logic [1:0][LW-1:0] j6_cs;

  always_comb begin
    case (coord_shift)
      2'd0: pg_rounded = round_held(extend(s5_pg), 10);
      2'd1: pg_rounded = round_held(extend(s5_pg), 8);
      2'd2: pg_rounded = round_held(extend(s5_pg), 6);
      default: pg_rounded = round_held(extend(s5_pg), 4);
    endcase
    j6_rows = '0;
    for (int j = 0; j < 8; j++) begin
      j6_rows[j] = booth_row(tz_code[j], extend($signed(pg_rounded[23:0])), 2 * j);
    end
    j6_rows[8] = booth_correction({3'b000, tz_code}, 8, 1'b0);
    j6_cs = compress(j6_rows, 39);
  end

  logic signed [21:0] s6_j1;
  logic signed [23:0] s6_j2;
  logic signed [33:0] s6_j4;              // J4f / 2^k
  logic [1:0][38:0] s6_j6;
  round_t s6_j5;
  logic [8:0] s6_j3;
  logic [8:0] s6_r;

  always_ff @(posedge gclk) begin
    s6_j1 <= s5_j1[0] + s5_j1[1];
    s6_j2 <= s5_j2[0] + s5_j2[1];
    s6_j4 <= s5_j4[0] + s5_j4[1];
    s6_j6 <= {j6_cs[1][38:0], j6_cs[0][38:0]};
    s6_j5 <= round_first(extend(s5_j5), shift_j5);
    s6_j3 <= s5_j3;
    s6_r <= s5_r;
  end

  // STAGE 7
  logic signed [38:0] s7_j6;
  round_t s7_j1;
  round_t s7_j2;
  round_t s7_j4;
  logic [8:0] s7_j5;
  logic [8:0] s7_j3;
  logic [8:0] s7_r;

  always_ff @(posedge gclk) begin
    s7_j6 <= s6_j6[0] + s6_j6[1];
    s7_j1 <= round_first(extend(s6_j1), shift_j1);
    s7_j2 <= round_first(extend(s6_j2), shift_j2);
    s7_j4 <= round_first(extend(s6_j4), shift_j4);
    s7_j5 <= round_final(s6_j5);
    s7_j3 <= s6_j3;
    s7_r <= s6_r;
  end

  // STAGE 8
  round_t s8_j6;
  logic [5:0][8:0] s8_v;

  always_ff @(posedge gclk) begin
    s8_j6 <= round_first(extend(s7_j6), shift_j6);
    s8_v[0] <= round_final(s7_j1);
    s8_v[1] <= round_final(s7_j2);
    s8_v[2] <= s7_j3;
    s8_v[3] <= round_final(s7_j4);
    s8_v[4] <= s7_j5;
    s8_v[5] <= s7_r;
  end

  // STAGE 9 OUTPUT
  always_ff @(posedge gclk) begin
    ll_v[4:0] <= s8_v[4:0];
    ll_v[5] <= round_final(s8_j6);
    ll_v[6] <= s8_v[5];
  end

endmodule
