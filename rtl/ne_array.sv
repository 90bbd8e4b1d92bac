// Normal-equation array: 28 products per sample, accumulated per road strip.
module ne_array
  import emei_rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,

  input  logic ll_valid,
  input  logic ll_accumulate,
  input  logic ll_end,
  input  logic [6:0][8:0] ll_v,                  // J1..J6, r
  input  logic [STRIP_BITS-1:0] ll_strip,

  input  logic ne_clear,                          // pass start: clear every strip

  input  logic [STRIP_BITS-1:0] acc_rd_strip,
  input  logic [4:0] acc_rd_index,                // 0..27 terms, 28 sample count
  output logic [ACC_BITS-1:0] acc_rd_data,

  output logic ne_pass_end,
  output logic ne_idle
);

  // TERM PAIRS
  // Term k multiplies v[TERM_FIRST[k]] by v[TERM_SECOND[k]], upper triangle in row order.
  localparam logic [TERMS-1:0][2:0] TERM_FIRST = {3'd6, 3'd5, 3'd5, 3'd4, 3'd4, 3'd4, 3'd3, 3'd3, 3'd3, 3'd3, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};
  localparam logic [TERMS-1:0][2:0] TERM_SECOND = {3'd6, 3'd6, 3'd5, 3'd6, 3'd5, 3'd4, 3'd6, 3'd5, 3'd4, 3'd3, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  // STAGE 1: PARTIAL PRODUCTS
  // Each 9x9 product is split on the second operand (4 signed high bits, 5 unsigned low
  // bits), so a stage holds half a multiply.
  logic partial_valid;
  logic partial_accumulate;
  logic partial_end;
  logic [STRIP_BITS-1:0] partial_strip;
  logic signed [TERMS-1:0][12:0] partial_high;
  logic signed [TERMS-1:0][14:0] partial_low;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      partial_valid <= 1'b0;
      partial_accumulate <= 1'b0;
      partial_end <= 1'b0;
    end else begin
      partial_valid <= ll_valid;
      partial_accumulate <= ll_valid & ll_accumulate & ~ll_end;
      partial_end <= ll_valid & ll_end;
    end
  end

  always_ff @(posedge clk) begin
    if (ll_valid) begin
      partial_strip <= ll_strip;
      for (int term = 0; term < TERMS; term++) begin
        partial_high[term] <= $signed(ll_v[TERM_FIRST[term]]) * $signed(ll_v[TERM_SECOND[term]][8:5]);
        partial_low[term] <= $signed(ll_v[TERM_FIRST[term]]) * $signed({1'b0, ll_v[TERM_SECOND[term]][4:0]});
      end
    end
  end

  // STAGE 2: PRODUCTS
  logic product_valid;
  logic product_accumulate;
  logic product_end;
  logic [STRIP_BITS-1:0] product_strip;
  logic signed [TERMS-1:0][PRODUCT_BITS-1:0] product;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      product_valid <= 1'b0;
      product_accumulate <= 1'b0;
      product_end <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_accumulate <= partial_accumulate;
      product_end <= partial_end;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_strip <= partial_strip;
      for (int term = 0; term < TERMS; term++) begin
        product[term] <= PRODUCT_BITS'((48'(signed'(partial_high[term])) <<< 5) + 48'(signed'(partial_low[term])));
      end
    end
  end

  // STRIPS
  // Each strip's accumulators sit behind their own gate, opened only for a sample of that
  // strip or a clear, so idle strips see no clock edges.
  logic reset;
  logic [STRIPS-1:0] strip_clk;
  logic signed [STRIPS-1:0][TERMS-1:0][ACC_BITS-1:0] accumulator;
  logic [STRIPS-1:0][COUNT_BITS-1:0] count;

  assign reset = ~rst_sync_n;

  for (genvar strip = 0; strip < STRIPS; strip++) begin : g_strip
    logic strip_enable;
    logic [COUNT_BITS-1:0] strip_count;
    logic [TERMS-1:0][ACC_BITS-1:0] strip_accumulator;

    assign strip_enable = ne_clear | (product_accumulate & (product_strip == STRIP_BITS'(strip)));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (strip_enable),
      .test_enable(scan_en),
      .reset      (reset),
      .gclk       (strip_clk[strip])
    );

    always_ff @(posedge strip_clk[strip]) begin
      if (reset | ne_clear) begin
        strip_count <= '0;
      end else begin
        strip_count <= strip_count + 1'b1;
      end
    end

    assign count[strip] = strip_count;
    assign accumulator[strip] = strip_accumulator;

    for (genvar term = 0; term < TERMS; term++) begin : g_term
      always_ff @(posedge strip_clk[strip]) begin
        if (reset | ne_clear) begin
          strip_accumulator[term] <= '0;
        end else begin
          strip_accumulator[term] <= strip_accumulator[term] + {{(ACC_BITS - PRODUCT_BITS){product[term][PRODUCT_BITS-1]}}, product[term]};
        end
      end
    end
  end

  // PASS END
  logic end_seen;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      end_seen <= 1'b0;
      ne_pass_end <= 1'b0;
    end else begin
      end_seen <= product_end;
      ne_pass_end <= end_seen;
    end
  end

  assign ne_idle = ~(ll_valid | partial_valid | product_valid | end_seen);

  // READ PORT
  always_ff @(posedge clk) begin
    if (acc_rd_index == 5'd28) begin
      acc_rd_data <= ACC_BITS'(count[acc_rd_strip]);
    end else begin
      acc_rd_data <= accumulator[acc_rd_strip][acc_rd_index];
    end
  end

endmodule
