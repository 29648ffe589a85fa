module shimla_lane (
  input  logic        clk,
  input  logic        rst_west_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        read_half,
  input  logic [127:0] current,
  input  logic [63:0] bank_rdata,
  input  logic [4:0]  shift,
  output logic [7:0]  cost,
  output logic        cost_valid
);

  localparam int CHANNELS = 8;
  localparam int PAIRS = CHANNELS / 2;
  localparam int PAIR_W = 17;
  localparam int TREE_W = 19;
  localparam int SUM_W = 20;

  // each product is four radix-4 digit rows with their sign bits inverted, so every row is
  // its value plus 2^9 and needs no sign extension; the rows of a product exceed it by
  // 2^9 (1 + 4 + 16 + 64), and the 16 excesses of a group are taken off once, with half 0
  localparam int PRODUCT_EXCESS = 512 * 85;
  localparam logic [SUM_W-1:0] GROUP_OFFSET = SUM_W'(-2 * CHANNELS * PRODUCT_EXCESS);

  typedef struct packed {
    logic [PAIR_W-1:0] sum;
    logic [PAIR_W-1:0] carry;
  } pair_rows_t;

  typedef struct packed {
    logic [TREE_W-1:0] sum;
    logic [TREE_W-1:0] carry;
  } tree_rows_t;

  // the rows are non-negative and their total fits the width, so the carry
  // dropped at the top is always zero
  function automatic pair_rows_t pair_compress(
    input logic [PAIR_W-1:0] a,
    input logic [PAIR_W-1:0] b,
    input logic [PAIR_W-1:0] c
  );
    pair_compress.sum = a ^ b ^ c;
    pair_compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic tree_rows_t tree_compress(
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

  logic operand_clk;
  logic product_clk;
  logic tree_clk;
  logic sum_clk;
  logic requant_clk;

  logic [63:0] reference_operand;
  logic [63:0] current_half;
  logic [PAIR_W-1:0] pair_sums [PAIRS];
  logic [PAIR_W-4:0] pair_carries [PAIRS];
  logic [TREE_W-1:0] tree_sum;
  logic [TREE_W-3:0] tree_carry;
  logic signed [SUM_W-1:0] group_sum;
  logic [4:0] shift_local;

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
      cost_valid <= 1'b0;
    end else begin
      read_q <= read;
      read_half_q <= read_half;
      operand_valid <= read_q;
      operand_half <= read_q ? read_half_q : operand_half;
      product_valid <= operand_valid;
      product_half <= operand_half;
      tree_valid <= product_valid;
      tree_half <= product_half;
      sum_valid <= tree_valid & tree_half;
      cost_valid <= sum_valid;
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
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (requant_clk)
  );

  // reference operand, and the current pixel's half of the same read from the lane pair's register
  always_ff @(posedge operand_clk) begin
    reference_operand <= bank_rdata;
  end

  // the half flag holds between reads, so that the rows stay still while the lane is idle
  assign current_half = operand_half ? current[127:64] : current[63:0];

  // two products per channel pair, each as four radix-4 digit rows of the reference byte, and
  // the nine rows of the pair reduced to two; the digits come from the lane's own reference
  // register, so the shared current register, which has the longer wire, drives only the selects
  // through the half multiplexer
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [PAIR_W-1:0] rows [9];
    logic [1:0] last_negative;
    pair_rows_t level1 [3];
    pair_rows_t level2_a;
    pair_rows_t level2_b;
    pair_rows_t level3;
    pair_rows_t level4;

    for (genvar side = 0; side < 2; side++) begin : g_product
      localparam int CHANNEL = 2 * pair + side;
      logic [7:0] reference_byte;
      logic [7:0] current_byte;
      logic [PAIR_W-1:0] digit_rows [4];
      logic [3:0] negative;

      assign reference_byte = reference_operand[8*CHANNEL +: 8];
      assign current_byte = current_half[8*CHANNEL +: 8];

      // a digit takes 0, 1 or 2 times the current byte, inverted when negative; the +1 of a
      // negative digit goes into a free low bit of the next row
      always_comb begin
        for (int digit = 0; digit < 4; digit++) begin
          logic high;
          logic middle;
          logic low;
          logic [9:0] multiple;
          high = reference_byte[2*digit+1];
          middle = reference_byte[2*digit];
          low = (digit == 0) ? 1'b0 : reference_byte[2*digit-1];
          if (middle ^ low) begin
            multiple = {{2{current_byte[7]}}, current_byte};
          end else if ((high & !middle & !low) | (!high & middle & low)) begin
            multiple = {current_byte[7], current_byte, 1'b0};
          end else begin
            multiple = '0;
          end
          multiple = multiple ^ {10{high}};
          multiple[9] = !multiple[9];
          negative[digit] = high;
          digit_rows[digit] = PAIR_W'(multiple) << (2 * digit);
          if (digit > 0) begin
            digit_rows[digit][2*digit-2] = negative[digit-1];
          end
        end
      end

      for (genvar digit = 0; digit < 4; digit++) begin : g_row
        assign rows[4*side+digit] = digit_rows[digit];
      end
      assign last_negative[side] = negative[3];
    end

    // the +1 of each product's last digit, both at bit 6
    assign rows[8] = PAIR_W'({last_negative[0] & last_negative[1], last_negative[0] ^ last_negative[1]}) << 6;

    assign level1[0] = pair_compress(rows[0], rows[1], rows[2]);
    assign level1[1] = pair_compress(rows[3], rows[4], rows[5]);
    assign level1[2] = pair_compress(rows[6], rows[7], rows[8]);
    assign level2_a = pair_compress(level1[0].sum, level1[0].carry, level1[1].sum);
    assign level2_b = pair_compress(level1[1].carry, level1[2].sum, level1[2].carry);
    assign level3 = pair_compress(level2_a.sum, level2_a.carry, level2_b.sum);
    assign level4 = pair_compress(level3.sum, level3.carry, level2_b.carry);

    // the three low bits of the carry row are always zero and are not stored; the carry row is
    // stored shifted down by three
    always_ff @(posedge product_clk) begin
      pair_sums[pair] <= level4.sum;
      pair_carries[pair] <= level4.carry[PAIR_W-1:3];
    end
  end

  // four pairs, eight rows to two
  logic [TREE_W-1:0] rows [8];
  tree_rows_t level1 [2];
  tree_rows_t level2 [2];
  tree_rows_t level3;
  tree_rows_t level4;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      rows[2*pair] = TREE_W'(pair_sums[pair]);
      rows[2*pair+1] = TREE_W'({pair_carries[pair], 3'b000});
    end
  end

  assign level1[0] = tree_compress(rows[0], rows[1], rows[2]);
  assign level1[1] = tree_compress(rows[3], rows[4], rows[5]);
  assign level2[0] = tree_compress(level1[0].sum, level1[0].carry, level1[1].sum);
  assign level2[1] = tree_compress(level1[1].carry, rows[6], rows[7]);
  assign level3 = tree_compress(level2[0].sum, level2[0].carry, level2[1].sum);
  assign level4 = tree_compress(level3.sum, level3.carry, level2[1].carry);

  always_ff @(posedge tree_clk) begin
    tree_sum <= level4.sum;
    tree_carry <= level4.carry[TREE_W-1:2];
  end

  // final add and half sum
  always_ff @(posedge sum_clk) begin
    group_sum <= (tree_half ? group_sum : GROUP_OFFSET) + SUM_W'(tree_sum) + SUM_W'({tree_carry, 2'b00});
  end

  // the shift is static, but its wire runs along the strip from the ingress, so each lane keeps a
  // copy; it is loaded every cycle, because a configuration beat may change it between two groups
  always_ff @(posedge clk) begin
    shift_local <= shift;
  end

  // requantize, with the rounding add in the same stage as the shift
  shimla_requant #(
    .IN_W   (SUM_W),
    .OUT_W  (8),
    .STAGES (1)
  ) u_requant (
    .clk    (requant_clk),
    .value  (group_sum),
    .shift  (shift_local),
    .result (cost)
  );

endmodule
