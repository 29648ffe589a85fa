module shimla_product #(
  parameter int               WIDTH  = 16,
  parameter logic [WIDTH-1:0] OFFSET = '0
) (
  input  logic [7:0]       multiplier,
  input  logic [7:0]       multiplicand,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // each row has its sign terms inverted, so it is its signed partial product plus a
  // non-negative constant; the eight rows exceed the product by 2^15 - 2^8 in all.
  // OFFSET may only set bits above 7, which row 0 leaves free
  typedef struct packed {
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
  } pair_t;

  // the carry out of the top bit is dropped, as every sum is taken modulo 2^WIDTH
  function automatic pair_t compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    compress.sum = a ^ b ^ c;
    compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [WIDTH-1:0] rows [8];
  pair_t level1_a;
  pair_t level1_b;
  pair_t level2_a;
  pair_t level2_b;
  pair_t level3;
  pair_t level4;

  // AND rows
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic [7:0] partial;
      partial = {8{multiplier[bit_index]}} & multiplicand;
      if (bit_index == 7) begin
        partial = partial ^ 8'h7f;
      end else begin
        partial = partial ^ 8'h80;
      end
      rows[bit_index] = WIDTH'(partial) << bit_index;
    end
    rows[0] = rows[0] | OFFSET;
  end

  // eight rows to two
  assign level1_a = compress(rows[0], rows[1], rows[2]);
  assign level1_b = compress(rows[3], rows[4], rows[5]);
  assign level2_a = compress(level1_a.sum, level1_a.carry, level1_b.sum);
  assign level2_b = compress(level1_b.carry, rows[6], rows[7]);
  assign level3 = compress(level2_a.sum, level2_a.carry, level2_b.sum);
  assign level4 = compress(level3.sum, level3.carry, level2_b.carry);

  assign sum = level4.sum;
  assign carry = level4.carry;

endmodule
