module shimla_egress
  import shimla_pkg::*;
(
  input  logic        clk,
  input  logic        rst_west_n,
  input  logic        scan_en,
  input  logic        out_valid,
  input  logic [31:0] out_data,
  input  logic        out_first,
  input  logic        out_last,
  output logic [31:0] flow_tdata,
  output logic        flow_tuser,
  output logic        flow_tlast,
  output logic        flow_tvalid,
  input  logic        flow_tready,
  output logic        out_taken
);

  // the port register is the last of the OUT_DEPTH entries
  localparam int ENTRIES = OUT_DEPTH - 1;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_west_n;
  end

  // queue ahead of the port register

  logic [33:0] entry [ENTRIES];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_kept;
  logic [2:0]  count_loaded;
  logic        push;
  logic        load;
  logic [33:0] head;

  assign push = out_valid && reset_n;
  assign load = count != 3'd0 && (!flow_tvalid || flow_tready);

  // the pointer never reaches 3, and that read gives zero rather than passing the end of the entries
  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_pointer == 2'(i)) begin
        head = entry[i];
      end
    end
  end

  // flow_tready arrives late in the cycle, so both counts are formed ahead of it
  assign count_kept = count + 3'(push);
  assign count_loaded = count_kept - 3'd1;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clock;
    logic [33:0] value;

    shimla_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {out_first, out_last, out_data};
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (load) begin
        read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= load ? count_loaded : count_kept;
    end
  end

  queue_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    push && count == 3'(ENTRIES) |-> load);

  // port register
  // ungated, so that its clock arrival stays near the mean of the tree

  always_ff @(posedge clk) begin
    if (load) begin
      flow_tdata <= head[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flow_tvalid <= 1'b0;
      flow_tuser <= 1'b0;
      flow_tlast <= 1'b0;
      out_taken <= 1'b0;
    end else begin
      if (load) begin
        flow_tvalid <= 1'b1;
        flow_tuser <= head[33];
        flow_tlast <= head[32];
      end else if (flow_tready) begin
        flow_tvalid <= 1'b0;
      end
      out_taken <= flow_tvalid && flow_tready;
    end
  end

endmodule
