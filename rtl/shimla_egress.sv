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

  // the skid and port registers are the last two of the OUT_DEPTH entries
  localparam int ENTRIES = OUT_DEPTH - 2;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_west_n;
  end

  // queue ahead of the skid and port registers

  logic [33:0]             entry [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    push;
  logic                    pop;
  logic [33:0]             head;
  logic                    skid_valid;

  assign push = out_valid && reset_n;

  // the head leaves whenever the skid register is empty, because one of the skid and port
  // registers can then take it; so flow_tready never reaches the pointers or the count
  assign pop = count != '0 && !skid_valid;

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = entry[i];
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clock;
    logic [33:0] value;

    shimla_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(i)),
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
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // skid register
  // it takes every pop, and is marked full only when the port register was not free for it

  logic [33:0] skid;
  logic        offer;
  logic [33:0] port_source;

  assign offer = skid_valid || count != '0;
  assign port_source = skid_valid ? skid : head;

  always_ff @(posedge clk) begin
    if (pop) begin
      skid <= head;
    end
  end

  // port register, skid flag and credit return
  // both candidates for their next values are formed from registers, and flow_tready only
  // chooses between them; the candidates are kept as nets, so that synthesis does not fold
  // the choice back into an enable that is computed after flow_tready

  typedef struct packed {
    logic        taken;
    logic        skid_valid;
    logic        valid;
    logic [33:0] vector;
  } port_next_t;

  logic [33:0]          port_value;
  (* keep *) port_next_t ready_next;
  (* keep *) port_next_t waiting_next;

  assign port_value = {flow_tuser, flow_tlast, flow_tdata};

  always_comb begin
    ready_next.taken = flow_tvalid;
    ready_next.skid_valid = 1'b0;
    ready_next.valid = offer;
    ready_next.vector = offer ? port_source : port_value;
    waiting_next.taken = 1'b0;
    waiting_next.skid_valid = offer && flow_tvalid;
    waiting_next.valid = offer || flow_tvalid;
    waiting_next.vector = (offer && !flow_tvalid) ? port_source : port_value;

    // the reset acts in the candidates too, so that it adds no gate after flow_tready
    if (!reset_n) begin
      ready_next = {5'b00000, port_value[31:0]};
      waiting_next = {5'b00000, port_value[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    {out_taken, skid_valid, flow_tvalid, flow_tuser, flow_tlast, flow_tdata} <= flow_tready ? ready_next : waiting_next;
  end

  // checks

  // every check also needs the sampled reset high, because disable iff already reads a one-cycle
  // reset high again at the edge where it acts, while the registers are still unknown

  // the sequencer's credits keep every output within the queue, skid and port registers
  queue_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    reset_n === 1'b1 && push && count == COUNT_BITS'(ENTRIES) |-> pop);

  skid_behind_port: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    reset_n === 1'b1 && skid_valid |-> flow_tvalid);

  // the reset sampled with the stall keeps a one-cycle reset, which clears flow_tvalid, out of the check
  port_held: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    reset_n === 1'b1 && flow_tvalid && !flow_tready |=> flow_tvalid && $stable({flow_tdata, flow_tuser, flow_tlast}));

endmodule
