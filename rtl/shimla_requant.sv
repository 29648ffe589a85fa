module shimla_requant #(
  parameter int IN_W   = 20,
  parameter int OUT_W  = 8,
  parameter int STAGES = 2
) (
  input  logic                    clk,
  input  logic signed [IN_W-1:0]  value,
  input  logic [4:0]              shift,
  output logic signed [OUT_W-1:0] result
);

  localparam int SUM_W = IN_W + 1;
  localparam logic signed [SUM_W-1:0] OUT_MAX = SUM_W'((2 ** (OUT_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] OUT_MIN = -SUM_W'(2 ** (OUT_W - 1));

  // every shift of IN_W or more rounds every input to zero, so the shift is
  // clamped at IN_W and the rounding add never leaves SUM_W bits
  logic [4:0]              shift_clamped;
  logic signed [SUM_W-1:0] rounding;
  logic signed [SUM_W-1:0] rounded;
  logic [4:0]              shift_used;
  logic signed [SUM_W-1:0] shifted;

  assign shift_clamped = (shift > 5'(IN_W)) ? 5'(IN_W) : shift;
  assign rounding = (shift_clamped == 5'd0) ? '0 : (SUM_W'(1) << (shift_clamped - 5'd1));

  // round, in a stage of its own or with the shift
  if (STAGES == 2) begin : g_two_stages
    logic signed [SUM_W-1:0] sum_q;
    logic [4:0]              shift_q;

    always_ff @(posedge clk) begin
      sum_q   <= SUM_W'(value) + rounding;
      shift_q <= shift_clamped;
    end

    assign rounded = sum_q;
    assign shift_used = shift_q;
  end else begin : g_one_stage
    assign rounded = SUM_W'(value) + rounding;
    assign shift_used = shift_clamped;
  end

  // shift and saturate
  assign shifted = rounded >>> shift_used;

  always_ff @(posedge clk) begin
    if (shifted > OUT_MAX) begin
      result <= OUT_MAX[OUT_W-1:0];
    end else if (shifted < OUT_MIN) begin
      result <= OUT_MIN[OUT_W-1:0];
    end else begin
      result <= shifted[OUT_W-1:0];
    end
  end

endmodule
