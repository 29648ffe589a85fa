module shimla_corr #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_west_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_read,
  input  logic                   read_half,
  input  logic                   pixel_load,
  input  logic [127:0]           pixel,
  input  logic [LANES-1:0][63:0] bank_rdata,
  input  logic [4:0]             shift,
  output logic [LANES-1:0][7:0]  cost,
  output logic [LANES-1:0]       cost_valid
);

  localparam int PAIRS = (LANES + 1) / 2;

  logic reset;
  logic pixel_load_q;
  logic [PAIRS-1:0][127:0] pair_current;

  always_ff @(posedge clk) begin
    reset <= !rst_west_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_load_q <= 1'b0;
    end else begin
      pixel_load_q <= pixel_load;
    end
  end

  // the whole current pixel, one register per lane pair, loaded once a vector with the lanes'
  // first reference operands; the pixel queue's head holds it from the vector's first read
  // until its last, so the register needs no stage in between, and each lane picks its half
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic current_clk;

    shimla_clock_gate u_current_gate (
      .clk       (clk),
      .enable    (pixel_load_q),
      .scan_en   (scan_en),
      .gated_clk (current_clk)
    );

    always_ff @(posedge current_clk) begin
      pair_current[pair] <= pixel;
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
