module shimla_corr #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_west_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_read,
  input  logic                   read_half,
  input  logic [63:0]            cur_half,
  input  logic [LANES-1:0][63:0] bank_rdata,
  input  logic [4:0]             shift,
  output logic [LANES-1:0][7:0]  cost,
  output logic [LANES-1:0]       cost_valid
);

  localparam int PAIRS = (LANES + 1) / 2;

  logic reset;
  logic [LANES-1:0] read_q;
  logic [PAIRS-1:0][63:0] pair_current;

  always_ff @(posedge clk) begin
    reset <= !rst_west_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= '0;
    end else begin
      read_q <= lane_read;
    end
  end

  // current pixel half, one register per lane pair, which is the current operand of both lanes;
  // it loads with the lanes' reference operands, a cycle after the read
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic pair_read;
    logic current_clk;

    if (2 * pair + 1 < LANES) begin : g_both
      assign pair_read = read_q[2*pair] | read_q[2*pair+1];
    end else begin : g_single
      assign pair_read = read_q[2*pair];
    end

    shimla_clock_gate u_current_gate (
      .clk       (clk),
      .enable    (pair_read),
      .scan_en   (scan_en),
      .gated_clk (current_clk)
    );

    always_ff @(posedge current_clk) begin
      pair_current[pair] <= cur_half;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    shimla_lane u_lane (
      .clk        (clk),
      .rst_west_n (rst_west_n),
      .scan_en    (scan_en),
      .read       (lane_read[lane]),
      .read_half  (read_half),
      .current    (pair_current[lane/2]),
      .bank_rdata (bank_rdata[lane]),
      .shift      (shift),
      .cost       (cost[lane]),
      .cost_valid (cost_valid[lane])
    );
  end

endmodule
