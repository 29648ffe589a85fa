module shimla_layer1
  import shimla_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_west_n,
  input  logic                  scan_en,
  input  logic                  group_valid,
  input  logic [4:0]            group_index,
  input  logic [2:0]            group_phase,
  input  logic [LANES-1:0]      group_mask,
  input  logic                  group_first,
  input  logic                  group_last,
  input  logic [4:0]            vector_x,
  input  logic                  vector_row_first,
  input  logic                  vector_flush,
  input  logic [LANES-1:0][7:0] cost,
  input  logic [LANES-1:0]      cost_valid,
  input  logic                  cfg_write,
  input  logic [3:0]            cfg_target,
  input  logic [7:0]            cfg_address,
  input  logic [63:0]           cfg_data,
  input  logic [4:0]            shift,
  output logic                  l1_valid,
  output logic [63:0]           l1_data,
  output logic [4:0]            l1_x,
  output logic                  l1_row_first,
  output logic                  l1_flush,
  output logic                  layer1_busy
);

  localparam int MEMORIES = weight_memories(LANES);
  localparam int CHANNELS = 8;
  localparam int BIAS_W = 22;
  localparam int ACC_W = 24;

  // the rows of a product exceed it by 2^15 - 2^8 and are never negative, so the rows of
  // a cycle's products add to less than 2^18 and reduce to two vectors of 18 bits that
  // are kept apart; every vector has the same number of multiply cycles, so the bias
  // register holds the bias less the excess of a whole vector
  localparam int PAIR_W = 18;
  localparam int PRODUCT_EXCESS = 32768 - 256;
  localparam int VECTOR_EXCESS = 2 * groups_per_vector(LANES) * MEMORIES * PRODUCT_EXCESS;

  // cycles after the group's A0 cycle: costs at the lane outputs, and the
  // result at the outputs of this unit
  localparam int CAPTURE = CORR_LATENCY + 1;
  localparam int ITEM_FIRST = CAPTURE + 1;
  localparam int OUTPUT = CAPTURE + 6;

  typedef struct packed {
    logic             flush;
    logic             first;
    logic             last;
    logic [4:0]       index;
    logic [2:0]       phase;
    logic [LANES-1:0] classes;
    logic [4:0]       x;
    logic             row_first;
  } control_t;

  typedef struct packed {
    logic       flush;
    logic [4:0] x;
    logic       row_first;
  } item_t;

  typedef struct packed {
    logic [PAIR_W-1:0] sum;
    logic [PAIR_W-1:0] carry;
  } pair_t;

  // the vectors never add to 2^18 or more, so the carry dropped at the top is always zero
  function automatic pair_t compress(
    input logic [PAIR_W-1:0] a,
    input logic [PAIR_W-1:0] b,
    input logic [PAIR_W-1:0] c
  );
    compress.sum = a ^ b ^ c;
    compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic reset;

  control_t issued;
  control_t control_line [1:CAPTURE];
  logic [CAPTURE:1] control_valid;
  control_t captured;
  logic capture;
  logic vector_open;

  item_t item_line [ITEM_FIRST:OUTPUT];
  logic [OUTPUT:ITEM_FIRST] item_valid;

  logic [MEMORIES-1:0] weight_write;
  logic [MEMORIES-1:0] weight_read;
  logic [MEMORIES-1:0] weight_read_q;
  logic [6:0] write_word;
  logic [MEMORIES-1:0][63:0] weight_rdata;
  logic [MEMORIES-1:0][63:0] weights;

  logic [ACC_W-1:0] bias [CHANNELS];

  logic [LANES-1:0][7:0] class_cost;
  logic [MEMORIES-1:0][7:0] first_slot;
  logic [MEMORIES-1:0][7:0] second_slot;
  logic [MEMORIES-1:0][7:0] second_cost;
  logic [MEMORIES-1:0][7:0] multiply_cost;
  logic multiply_first;
  logic multiply_second;
  logic multiply_restart;

  logic [PAIR_W-2:0] product_sums [CHANNELS];
  logic [PAIR_W-3:0] product_carries [CHANNELS];
  logic product_valid;
  logic product_restart;

  logic signed [ACC_W-1:0] accumulators [CHANNELS];
  logic requant_enable;

  logic slot_clk;
  logic second_clk;
  logic product_clk;
  logic accumulate_clk;
  logic requant_clk;

  always_ff @(posedge clk) begin
    reset <= !rst_west_n;
  end

  // control word, with the mask rotated into class order
  always_comb begin
    issued.flush = vector_flush;
    issued.first = group_first;
    issued.last = group_last;
    issued.index = group_index;
    issued.phase = group_phase;
    issued.x = vector_x;
    issued.row_first = vector_row_first;
    issued.classes = '0;
    for (int class_number = 0; class_number < LANES; class_number++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (group_phase == 3'((lane - class_number + LANES) % LANES)) begin
          issued.classes[class_number] = group_mask[lane];
        end
      end
    end
  end

  // control line up to the cost capture
  always_ff @(posedge clk) begin
    if (reset) begin
      control_valid <= '0;
    end else begin
      control_valid <= {control_valid[CAPTURE-1:1], group_valid};
    end
  end

  for (genvar stage = 1; stage <= CAPTURE; stage++) begin : g_control
    logic stage_clk;
    logic load;
    control_t source;

    if (stage == 1) begin : g_head
      assign load = group_valid;
      assign source = issued;
    end else begin : g_body
      assign load = control_valid[stage-1];
      assign source = control_line[stage-1];
    end

    shimla_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    control_t stage_q;

    always_ff @(posedge stage_clk) begin
      stage_q <= source;
    end

    assign control_line[stage] = stage_q;
  end

  assign captured = control_line[CAPTURE];
  assign capture = control_valid[CAPTURE] & !captured.flush;

  // open vector, for the busy flag across a pause between groups
  always_ff @(posedge clk) begin
    if (reset) begin
      vector_open <= 1'b0;
    end else if (group_valid && !vector_flush) begin
      vector_open <= !group_last;
    end
  end

  // result and flush line
  always_ff @(posedge clk) begin
    if (reset) begin
      item_valid <= '0;
    end else begin
      item_valid <= {item_valid[OUTPUT-1:ITEM_FIRST], control_valid[CAPTURE] & (captured.flush | captured.last)};
    end
  end

  for (genvar stage = ITEM_FIRST; stage <= OUTPUT; stage++) begin : g_item
    logic stage_clk;
    logic load;
    item_t source;

    if (stage == ITEM_FIRST) begin : g_head
      assign load = control_valid[CAPTURE] & (captured.flush | captured.last);
      assign source = '{flush: captured.flush, x: captured.x, row_first: captured.row_first};
    end else begin : g_body
      assign load = item_valid[stage-1];
      assign source = item_line[stage-1];
    end

    if (stage == OUTPUT) begin : g_output
      shimla_clock_gate u_gate (
        .clk       (clk),
        .enable    (load | reset),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      item_t stage_q;

      always_ff @(posedge stage_clk) begin
        if (reset) begin
          stage_q <= '0;
        end else begin
          stage_q <= source;
        end
      end

      assign item_line[stage] = stage_q;
    end else begin : g_inner
      shimla_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      item_t stage_q;

      always_ff @(posedge stage_clk) begin
        stage_q <= source;
      end

      assign item_line[stage] = stage_q;
    end
  end

  assign l1_valid = item_valid[OUTPUT];
  assign l1_flush = item_line[OUTPUT].flush;
  assign l1_x = item_line[OUTPUT].x;
  assign l1_row_first = item_line[OUTPUT].row_first;

  assign layer1_busy = group_valid | vector_open | (|control_valid) | (|item_valid);

  // weight write decode
  logic [DISPLACEMENTS-1:0][MEMORIES-1:0] memory_hits;
  logic [DISPLACEMENTS-1:0][6:0] word_hits;

  for (genvar displacement = 0; displacement < DISPLACEMENTS; displacement++) begin : g_weight_map
    localparam int MEMORY = weight_memory_of(displacement, LANES);
    localparam int WORD = weight_address_of(displacement, LANES);
    logic hit;

    assign hit = cfg_address == 8'(displacement);
    assign memory_hits[displacement] = hit ? MEMORIES'(1) << MEMORY : '0;
    assign word_hits[displacement] = hit ? 7'(WORD) : '0;
  end

  always_comb begin
    weight_write = '0;
    write_word = '0;
    for (int displacement = 0; displacement < DISPLACEMENTS; displacement++) begin
      weight_write = weight_write | memory_hits[displacement];
      write_word = write_word | word_hits[displacement];
    end
    if (!cfg_write || cfg_target != 4'd2) begin
      weight_write = '0;
    end
  end

  // weight memories, read one cycle ahead of the multiply
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    logic first_read;
    logic second_read;
    logic [6:0] address;
    logic weight_clk;

    assign first_read = control_valid[CAPTURE-1]
                      & !control_line[CAPTURE-1].flush
                      & control_line[CAPTURE-1].classes[memory];

    if (memory + MEMORIES < LANES) begin : g_second
      assign second_read = control_valid[CAPTURE] & !captured.flush & captured.classes[memory+MEMORIES];
    end else begin : g_none
      assign second_read = 1'b0;
    end

    assign weight_read[memory] = first_read | second_read;

    always_comb begin
      if (weight_write[memory]) begin
        address = write_word;
      end else if (second_read) begin
        address = {2'b10, captured.index};
      end else begin
        address = {2'b00, control_line[CAPTURE-1].index};
      end
    end

    shimla_sram_128x64 u_weights (
      .clk        (clk),
      .enable     (weight_read[memory] | weight_write[memory]),
      .write      (weight_write[memory]),
      .address    (address),
      .write_data (cfg_data),
      .read_data  (weight_rdata[memory])
    );

    shimla_clock_gate u_gate (
      .clk       (clk),
      .enable    (weight_read_q[memory]),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    logic [63:0] weight_q;

    always_ff @(posedge weight_clk) begin
      weight_q <= weight_rdata[memory];
    end

    assign weights[memory] = weight_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_read_q <= '0;
    end else begin
      weight_read_q <= weight_read;
    end
  end

  // bias registers
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_bias
    logic bias_write;
    logic bias_clk;

    assign bias_write = cfg_write && cfg_target == 4'd1 && cfg_address == 8'(channel);

    shimla_clock_gate u_gate (
      .clk       (clk),
      .enable    (bias_write | reset),
      .scan_en   (scan_en),
      .gated_clk (bias_clk)
    );

    logic [ACC_W-1:0] bias_q;

    always_ff @(posedge bias_clk) begin
      if (reset) begin
        bias_q <= ACC_W'(-VECTOR_EXCESS);
      end else begin
        bias_q <= ACC_W'(signed'(cfg_data[BIAS_W-1:0])) - ACC_W'(VECTOR_EXCESS);
      end
    end

    assign bias[channel] = bias_q;
  end

  // costs rotated into class order, masked lanes as zero
  always_comb begin
    class_cost = '0;
    for (int class_number = 0; class_number < LANES; class_number++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (captured.phase == 3'((lane - class_number + LANES) % LANES) && cost_valid[lane]) begin
          class_cost[class_number] = cost[lane];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < MEMORIES; slot++) begin
      first_slot[slot] = class_cost[slot];
      if (slot + MEMORIES < LANES) begin
        second_slot[slot] = class_cost[slot+MEMORIES];
      end else begin
        second_slot[slot] = '0;
      end
    end
  end

  // multiply operands: classes 0 to W-1, then W to N-1
  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_first <= 1'b0;
      multiply_second <= 1'b0;
      multiply_restart <= 1'b0;
    end else begin
      multiply_first <= capture;
      multiply_second <= multiply_first;
      multiply_restart <= capture & captured.first;
    end
  end

  shimla_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (capture | multiply_first),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  shimla_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge slot_clk) begin
    multiply_cost <= capture ? first_slot : second_cost;
  end

  always_ff @(posedge second_clk) begin
    second_cost <= second_slot;
  end

  // products
  shimla_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (multiply_first | multiply_second),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  // written out as AND rows and a carry-save tree, because synthesis builds a plain
  // multiply from radix-4 digits, which the comparison of the netlist with the RTL can't prove
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [PAIR_W-1:0] partial_sums [MEMORIES];
    logic [PAIR_W-1:0] partial_carries [MEMORIES];
    pair_t total;

    for (genvar slot = 0; slot < MEMORIES; slot++) begin : g_slot
      shimla_product #(
        .WIDTH (PAIR_W)
      ) u_product (
        .multiplier   (multiply_cost[slot]),
        .multiplicand (weights[slot][8*channel +: 8]),
        .sum          (partial_sums[slot]),
        .carry        (partial_carries[slot])
      );
    end

    // the products' vectors to two
    if (MEMORIES == 2) begin : g_two
      pair_t level1;

      assign level1 = compress(partial_sums[0], partial_carries[0], partial_sums[1]);
      assign total = compress(level1.sum, level1.carry, partial_carries[1]);
    end else begin : g_three
      pair_t level1_a;
      pair_t level1_b;
      pair_t level2;

      assign level1_a = compress(partial_sums[0], partial_carries[0], partial_sums[1]);
      assign level1_b = compress(partial_carries[1], partial_sums[2], partial_carries[2]);
      assign level2 = compress(level1_a.sum, level1_a.carry, level1_b.sum);
      assign total = compress(level2.sum, level2.carry, level1_b.carry);
    end

    // the sum vector never reaches bit 17 and the carry vector's bits 0 and 1 are always
    // zero, so those are not stored, and the stored carry bits are numbered from 0
    always_ff @(posedge product_clk) begin
      product_sums[channel] <= total.sum[PAIR_W-2:0];
      product_carries[channel] <= total.carry[PAIR_W-1:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_restart <= 1'b0;
    end else begin
      product_valid <= multiply_first | multiply_second;
      product_restart <= multiply_restart;
    end
  end

  // accumulate; the bias is the restart value, so the loop stays one carry-save row, one add and one mux
  shimla_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      accumulators[channel] <= (product_restart ? bias[channel] : accumulators[channel])
                             + ACC_W'(product_sums[channel])
                             + ACC_W'({product_carries[channel], 2'b00});
    end
  end

  // costs arrive in the capture cycle of their group, from the lanes it names
  logic [LANES-1:0] expected_valid;

  always_comb begin
    expected_valid = '0;
    for (int class_number = 0; class_number < LANES; class_number++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (captured.phase == 3'((lane - class_number + LANES) % LANES)) begin
          expected_valid[lane] = captured.classes[class_number];
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) capture |-> cost_valid == expected_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !capture |-> cost_valid == '0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) group_valid && !vector_flush |=> !(group_valid && !vector_flush));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(|(weight_write & weight_read)));

  // the bias register's excess holds only if every vector captures its groups 0 to G - 1, one
  // every two cycles, with nothing in between
  assert property (@(posedge clk) disable iff (reset !== 1'b0) capture |-> captured.first == (captured.index == 5'd0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   capture |-> captured.last == (captured.index == 5'(groups_per_vector(LANES) - 1)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   capture && !captured.first && !$past(reset, 1) && !$past(reset, 2)
                   |-> $past(capture, 2) && captured.index == $past(captured.index, 2) + 5'd1);
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   $past(capture && !captured.last, 2) && !$past(reset, 1) && !$past(reset, 2)
                   |-> capture && !captured.first);

  // requantize at the end of the vector
  assign requant_enable = (item_valid[OUTPUT-2] & !item_line[OUTPUT-2].flush)
                        | (item_valid[OUTPUT-1] & !item_line[OUTPUT-1].flush);

  shimla_clock_gate u_requant_gate (
    .clk       (clk),
    .enable    (requant_enable),
    .scan_en   (scan_en),
    .gated_clk (requant_clk)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_requant
    shimla_requant #(
      .IN_W  (ACC_W),
      .OUT_W (8)
    ) u_requant (
      .clk    (requant_clk),
      .value  (accumulators[channel]),
      .shift  (shift),
      .result (l1_data[8*channel +: 8])
    );
  end

endmodule
