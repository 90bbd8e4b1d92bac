// Normal-equation array forming the 28 products of each sample and their sums per road strip.
module ne_array
  import emei_rpt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  // TERMS FROM THE LINEARIZE LANE
  input  logic                  ll_valid,
  input  logic                  ll_accumulate,
  input  logic                  ll_end,
  input  logic [6:0][8:0]       ll_v,
  input  logic [STRIP_BITS-1:0] ll_strip,

  // PASS CONTROL
  input  logic                  ne_clear,
  output logic                  ne_pass_end,
  output logic                  ne_idle,

  // SOLVER READ PORT
  input  logic [STRIP_BITS-1:0] acc_rd_strip,
  input  logic [4:0]            acc_rd_index,   // 0..27 terms, 28 count
  output logic [ACC_BITS-1:0]   acc_rd_data
);

  localparam int LOW_BITS = 20;                // accumulator bits added in the loop
  localparam int HIGH_BITS = ACC_BITS - LOW_BITS;

  typedef logic [PRODUCT_BITS-1:0] product_t;

  // Product of two 9-bit terms as a sum and a carry: radix-4 Booth rows of the second
  // term, the +1 of negative rows in a sixth row, and three levels of 3:2 adders.
  function automatic logic [1:0][PRODUCT_BITS-1:0] product_carry_save(input logic [8:0] a, input logic [8:0] b);
    logic [5:0][PRODUCT_BITS-1:0] rows;
    product_t correction;
    logic [10:0] padded;
    logic [2:0] bits;
    logic [3:0][PRODUCT_BITS-1:0] level1;
    logic [1:0][PRODUCT_BITS-1:0] level2;
    product_t magnitude;
    padded = {b[8], b, 1'b0};
    rows = '0;
    correction = '0;
    for (int j = 0; j < 5; j++) begin
      bits = padded[2*j +: 3];
      magnitude = (bits[1] ^ bits[0]) ? product_t'($signed(a)) :
                  ((bits == 3'b011) | (bits == 3'b100)) ? product_t'($signed(a)) << 1 : '0;
      rows[j] = (bits[2] ? ~magnitude : magnitude) << (2 * j);
      correction[2*j] = bits[2];
    end
    rows[5] = correction;
    level1[0] = rows[0] ^ rows[1] ^ rows[2];
    level1[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    level1[2] = rows[3] ^ rows[4] ^ rows[5];
    level1[3] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
    product_carry_save[0] = level2[0] ^ level2[1] ^ level1[3];
    product_carry_save[1] = ((level2[0] & level2[1]) | (level2[0] & level1[3]) | (level2[1] & level1[3])) << 1;
  endfunction

  // BUSY GATE
  logic gclk;
  logic product_valid;
  logic product_accumulate;
  logic product_end;
  logic sum_valid;
  logic sum_accumulate;
  logic sum_end;
  logic [STRIP_BITS-1:0] product_strip;
  logic [STRIP_BITS-1:0] sum_strip;

  assign ne_idle = !(product_valid | sum_valid | ne_pass_end);

  clock_gate u_busy_gate (
    .clk        (clk),
    .enable     (ll_valid | !ne_idle),
    .test_enable(scan_en),
    .reset      (!rst_sync_n),
    .gclk       (gclk)
  );

  // CONTROL
  always_ff @(posedge gclk) begin
    if (!rst_sync_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      ne_pass_end <= 1'b0;
    end else begin
      product_valid <= ll_valid;
      sum_valid <= product_valid;
      ne_pass_end <= sum_valid & sum_end;
    end
    product_accumulate <= ll_valid & ll_accumulate;
    product_end <= ll_end;
    product_strip <= ll_strip;
    sum_accumulate <= product_accumulate;
    sum_end <= product_end;
    sum_strip <= product_strip;
  end

  // PRODUCTS
  // A sample that is not accumulated enters as zeros, so its products are zero. The end
  // item's zero products fold the pending carries of every strip.
  logic [6:0][8:0] terms;
  logic [TERMS-1:0][1:0][PRODUCT_BITS-1:0] carry_save;
  logic [TERMS-1:0][1:0][PRODUCT_BITS-1:0] partial;
  logic [TERMS-1:0][PRODUCT_BITS-1:0] product;

  assign terms = (ll_valid & ll_accumulate) ? ll_v : '0;

  // Term k is the pair (i, j), i <= j, of (J1..J6, r) in row-major order.
  for (genvar i = 0; i < 7; i++) begin : g_first
    for (genvar j = i; j < 7; j++) begin : g_second
      localparam int K = 7 * i - (i * (i - 1)) / 2 + (j - i);
      assign carry_save[K] = product_carry_save(terms[i], terms[j]);
    end
  end

  always_ff @(posedge gclk) begin
    partial <= carry_save;
  end

  for (genvar k = 0; k < TERMS; k++) begin : g_product
    always_ff @(posedge gclk) begin
      product[k] <= partial[k][0] + partial[k][1];
    end
  end

  // STRIPS
  // Each strip is clocked only while a product is added to it, at the end item and on a
  // clear. The low 20 bits of an accumulator take the sign-extended product in one cycle;
  // their carry (-1, 0 or +1) is registered and added to the high 20 bits at the strip's
  // next clocked edge, which the end item guarantees before the solver reads.
  logic [ACC_BITS-1:0] accumulator [STRIPS][TERMS];
  logic [COUNT_BITS-1:0] count [STRIPS];
  logic clear;

  assign clear = ne_clear | !rst_sync_n;

  for (genvar s = 0; s < STRIPS; s++) begin : g_strip
    logic strip_clk;
    logic strip_enable;
    logic [TERMS-1:0][LOW_BITS-1:0] low;
    logic [TERMS-1:0][HIGH_BITS-1:0] high;
    logic [TERMS-1:0][1:0] carry;
    logic [COUNT_BITS-1:0] strip_count;

    assign strip_enable = (sum_valid & ((sum_accumulate & sum_strip == s) | sum_end)) | ne_clear;

    clock_gate u_strip_gate (
      .clk        (clk),
      .enable     (strip_enable),
      .test_enable(scan_en),
      .reset      (!rst_sync_n),
      .gclk       (strip_clk)
    );

    for (genvar k = 0; k < TERMS; k++) begin : g_term
      logic [LOW_BITS+1:0] low_sum;

      assign low_sum = {2'b00, low[k]} + (LOW_BITS + 2)'($signed(product[k]));

      always_ff @(posedge strip_clk) begin
        if (clear) begin
          low[k] <= '0;
          carry[k] <= '0;
          high[k] <= '0;
        end else begin
          low[k] <= low_sum[LOW_BITS-1:0];
          carry[k] <= low_sum[LOW_BITS+1:LOW_BITS];
          high[k] <= high[k] + HIGH_BITS'($signed(carry[k]));
        end
      end

      assign accumulator[s][k] = {high[k], low[k]};
    end

    always_ff @(posedge strip_clk) begin
      if (clear) begin
        strip_count <= '0;
      end else begin
        strip_count <= strip_count + COUNT_BITS'(sum_accumulate & sum_valid);
      end
    end

    assign count[s] = strip_count;
  end

  // READ PORT
  // The solver reads only after ne_pass_end, when every carry has been folded.
  logic [ACC_BITS-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int s = 0; s < STRIPS; s++) begin
      if (acc_rd_strip == s) begin
        for (int k = 0; k < TERMS; k++) begin
          if (acc_rd_index == k) begin
            read_word = accumulator[s][k];
          end
        end
        if (acc_rd_index == TERMS) begin
          read_word = ACC_BITS'(count[s]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    acc_rd_data <= read_word;
  end

endmodule
