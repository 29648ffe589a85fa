module shimla_refbuf #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_west_n,
  input  logic                      scan_en,

  input  logic [LANES-1:0]          read_enable,
  input  logic [LANES-1:0][7:0]     read_base,
  input  logic [LANES-1:0]          write_enable,
  input  logic                      access_half,
  input  logic [LANES-1:0][7:0]     write_base,
  input  logic [LANES-1:0][127:0]   write_pixel,

  output logic [LANES-1:0][63:0]    bank_rdata
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_west_n;
  end

  for (genvar b = 0; b < LANES; b++) begin : g_bank
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] bank_write_data;
    logic        address_clock;
    logic        data_clock;

    // port registers at the memory pins

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_enable <= 1'b0;
        bank_write <= 1'b0;
      end else begin
        bank_enable <= read_enable[b] || write_enable[b];
        bank_write <= write_enable[b];
      end
    end

    shimla_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (read_enable[b] || write_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (address_clock)
    );

    always_ff @(posedge address_clock) begin
      bank_address <= {write_enable[b] ? write_base[b][7:1] : read_base[b][7:1], access_half};
    end

    shimla_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (write_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    // the half select toggles every cycle along the whole strip, so it reaches the 64 multiplexers
    // only in a write, the one cycle in which the register takes their output
    logic write_high;

    assign write_high = write_enable[b] && access_half;

    always_ff @(posedge data_clock) begin
      bank_write_data <= write_high ? write_pixel[b][127:64] : write_pixel[b][63:0];
    end

    shimla_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_rdata[b])
    );

    // the sampled reset keeps out the edge at which a one-cycle reset acts, when the inputs are still unknown
    one_access: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      reset_n === 1'b1 |-> !(read_enable[b] && write_enable[b]));
  end

endmodule
