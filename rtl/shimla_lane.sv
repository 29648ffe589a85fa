module shimla_lane (
  input  logic        clk,
  input  logic        rst_west_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        read_half,
  input  logic [63:0] current,
  input  logic [63:0] bank_rdata,
  input  logic [4:0]  shift,
  output logic [7:0]  cost,
  output logic        cost_valid
);

  localparam int CHANNELS = 8;
  localparam int PRODUCT_W = 16;
  localparam int TREE_W = 19;
  localparam int SUM_W = 20;

  // each product is a non-negative row sum plus the constant 2^8 - 2^15, with
  // the sign terms inverted, so the carry-save rows need no sign extension.
  // the 16 constants of a group are added once, with half 0
  localparam logic [SUM_W-1:0] GROUP_OFFSET = SUM_W'(2 * CHANNELS * (256 - 32768));

  typedef struct packed {
    logic [PRODUCT_W-1:0] sum;
    logic [PRODUCT_W-1:0] carry;
  } product_pair_t;

  typedef struct packed {
    logic [TREE_W-1:0] sum;
    logic [TREE_W-1:0] carry;
  } tree_pair_t;

  // the rows are non-negative and their total fits the width, so the carry
  // dropped at the top is always zero
  function automatic product_pair_t product_compress(
    input logic [PRODUCT_W-1:0] a,
    input logic [PRODUCT_W-1:0] b,
    input logic [PRODUCT_W-1:0] c
  );
    product_compress.sum = a ^ b ^ c;
    product_compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic tree_pair_t tree_compress(
    input logic [TREE_W-1:0] a,
    input logic [TREE_W-1:0] b,
    input logic [TREE_W-1:0] c
  );
    tree_compress.sum = a ^ b ^ c;
    tree_compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic reset;
  logic read_q;
  logic read_half_q;
  logic operand_valid;
  logic operand_half;
  logic product_valid;
  logic product_half;
  logic tree_valid;
  logic tree_half;
  logic sum_valid;
  logic round_valid;

  logic operand_clk;
  logic product_clk;
  logic tree_clk;
  logic sum_clk;
  logic requant_clk;

  logic [63:0] reference_operand;
  logic [63:0] current_operand;
  logic [PRODUCT_W-1:0] product_sums [CHANNELS];
  logic [PRODUCT_W-2:0] product_carries [CHANNELS];
  logic [TREE_W-1:0] tree_sum;
  logic [TREE_W-2:0] tree_carry;
  logic signed [SUM_W-1:0] group_sum;

  always_ff @(posedge clk) begin
    reset <= !rst_west_n;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      read_half_q <= 1'b0;
      operand_valid <= 1'b0;
      operand_half <= 1'b0;
      product_valid <= 1'b0;
      product_half <= 1'b0;
      tree_valid <= 1'b0;
      tree_half <= 1'b0;
      sum_valid <= 1'b0;
      round_valid <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      read_q <= read;
      read_half_q <= read_half;
      operand_valid <= read_q;
      operand_half <= read_half_q;
      product_valid <= operand_valid;
      product_half <= operand_half;
      tree_valid <= product_valid;
      tree_half <= product_half;
      sum_valid <= tree_valid & tree_half;
      round_valid <= sum_valid;
      cost_valid <= round_valid;
    end
  end

  shimla_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  shimla_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  shimla_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  shimla_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (tree_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  shimla_clock_gate u_requant_gate (
    .clk       (clk),
    .enable    (sum_valid | round_valid),
    .scan_en   (scan_en),
    .gated_clk (requant_clk)
  );

  // operands
  always_ff @(posedge operand_clk) begin
    reference_operand <= bank_rdata;
    current_operand <= current;
  end

  // one product per channel, reduced to a sum and carry row
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_product
    logic [7:0] reference_byte;
    logic [7:0] current_byte;
    logic [PRODUCT_W-1:0] rows [8];
    product_pair_t level1_a;
    product_pair_t level1_b;
    product_pair_t level2_a;
    product_pair_t level2_b;
    product_pair_t level3;
    product_pair_t level4;

    assign reference_byte = reference_operand[8*channel +: 8];
    assign current_byte = current_operand[8*channel +: 8];

    always_comb begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logic [7:0] partial;
        partial = {8{reference_byte[bit_index]}} & current_byte;
        if (bit_index == 7) begin
          partial = partial ^ 8'h7f;
        end else begin
          partial = partial ^ 8'h80;
        end
        rows[bit_index] = PRODUCT_W'(partial) << bit_index;
      end
    end

    assign level1_a = product_compress(rows[0], rows[1], rows[2]);
    assign level1_b = product_compress(rows[3], rows[4], rows[5]);
    assign level2_a = product_compress(level1_a.sum, level1_a.carry, level1_b.sum);
    assign level2_b = product_compress(level1_b.carry, rows[6], rows[7]);
    assign level3 = product_compress(level2_a.sum, level2_a.carry, level2_b.sum);
    assign level4 = product_compress(level3.sum, level3.carry, level2_b.carry);

    // bit 0 of a carry row is always zero and is not stored
    always_ff @(posedge product_clk) begin
      product_sums[channel] <= level4.sum;
      product_carries[channel] <= level4.carry[PRODUCT_W-1:1];
    end
  end

  // eight products, sixteen rows to two
  logic [TREE_W-1:0] rows [16];
  tree_pair_t level1 [5];
  tree_pair_t level2 [3];
  tree_pair_t level3 [2];
  tree_pair_t level4 [2];
  tree_pair_t level5;
  tree_pair_t level6;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rows[2*channel] = TREE_W'(product_sums[channel]);
      rows[2*channel+1] = TREE_W'({product_carries[channel], 1'b0});
    end
  end

  for (genvar index = 0; index < 5; index++) begin : g_level1
    assign level1[index] = tree_compress(rows[3*index], rows[3*index+1], rows[3*index+2]);
  end

  assign level2[0] = tree_compress(level1[0].sum, level1[0].carry, level1[1].sum);
  assign level2[1] = tree_compress(level1[1].carry, level1[2].sum, level1[2].carry);
  assign level2[2] = tree_compress(level1[3].sum, level1[3].carry, level1[4].sum);
  assign level3[0] = tree_compress(level2[0].sum, level2[0].carry, level2[1].sum);
  assign level3[1] = tree_compress(level2[1].carry, level2[2].sum, level2[2].carry);
  assign level4[0] = tree_compress(level3[0].sum, level3[0].carry, level3[1].sum);
  assign level4[1] = tree_compress(level3[1].carry, level1[4].carry, rows[15]);
  assign level5 = tree_compress(level4[0].sum, level4[0].carry, level4[1].sum);
  assign level6 = tree_compress(level5.sum, level5.carry, level4[1].carry);

  always_ff @(posedge tree_clk) begin
    tree_sum <= level6.sum;
    tree_carry <= level6.carry[TREE_W-1:1];
  end

  // final add and half sum
  always_ff @(posedge sum_clk) begin
    group_sum <= (tree_half ? group_sum : GROUP_OFFSET) + SUM_W'(tree_sum) + SUM_W'({tree_carry, 1'b0});
  end

  // requantize
  shimla_requant #(
    .IN_W  (SUM_W),
    .OUT_W (8)
  ) u_requant (
    .clk    (requant_clk),
    .value  (group_sum),
    .shift  (shift),
    .result (cost)
  );

endmodule
