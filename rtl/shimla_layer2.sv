module shimla_layer2 (
  input  logic        clk,
  input  logic        rst_west_n,
  input  logic        scan_en,
  input  logic        l1_valid,
  input  logic [63:0] l1_data,
  input  logic [4:0]  l1_x,
  input  logic        l1_row_first,
  input  logic        l1_flush,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_target,
  input  logic [7:0]  cfg_address,
  input  logic [63:0] cfg_data,
  input  logic [4:0]  shift,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic        layer2_busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PRODUCT_W = 16;
  localparam int SUM_W = 19;
  localparam int ACC_W = 25;

  // row 0 fills only bits 0 to 7, so it also carries the constant 2^8 - 2^15
  // (bits 8 and 15 modulo 2^16) that the inverted sign terms of the rows leave out
  localparam logic [PRODUCT_W-1:0] PRODUCT_OFFSET = 16'h8100;

  typedef enum logic [2:0] {
    PREP_IDLE,
    PREP_TOP,
    PREP_MID,
    PREP_CAPTURE,
    PREP_WRITE,
    PREP_READY
  } prep_state_t;

  typedef struct packed {
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] carry;
  } total_pair_t;

  // the carry out of the top bit is dropped, as every sum is taken modulo 2^width
  function automatic total_pair_t total_compress(
    input logic [SUM_W-1:0] a,
    input logic [SUM_W-1:0] b,
    input logic [SUM_W-1:0] c
  );
    total_compress.sum = a ^ b ^ c;
    total_compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic        reset_n;
  prep_state_t prep_state;

  always_ff @(posedge clk) begin
    reset_n <= rst_west_n;
  end

  // weights and biases

  logic [63:0]        weight [2][9];
  logic [17:0]        weight_write;
  logic [17:0]        weight_loaded;
  logic signed [23:0] bias [2];
  logic [1:0]         bias_write;
  logic [1:0]         bias_loaded;

  for (genvar o = 0; o < 2; o++) begin : g_weight_output
    for (genvar t = 0; t < 9; t++) begin : g_weight_tap
      logic        word_clock;
      logic [63:0] word;

      assign weight_write[9 * o + t] = cfg_write && cfg_target == 4'd3 && cfg_address == 8'(9 * o + t);

      shimla_clock_gate u_gate (
        .clk       (clk),
        .enable    (weight_write[9 * o + t]),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word <= cfg_data;
      end

      assign weight[o][t] = word;
    end
  end

  for (genvar o = 0; o < 2; o++) begin : g_bias
    logic               bias_clock;
    logic signed [23:0] value;

    assign bias_write[o] = cfg_write && cfg_target == 4'd4 && cfg_address == 8'(o);

    shimla_clock_gate u_gate (
      .clk       (clk),
      .enable    (bias_write[o]),
      .scan_en   (scan_en),
      .gated_clk (bias_clock)
    );

    always_ff @(posedge bias_clock) begin
      value <= cfg_data[23:0];
    end

    assign bias[o] = value;
  end

  // the weight and bias flops take no reset, so a word reads as zero until it is written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_loaded <= '0;
      bias_loaded <= '0;
    end else begin
      weight_loaded <= weight_loaded | weight_write;
      bias_loaded <= bias_loaded | bias_write;
    end
  end

  // input queue

  logic [70:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [63:0] head_data;
  logic [4:0]  head_x;
  logic        head_row_first;
  logic        head_flush;

  assign queue_push = l1_valid && reset_n;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clock;
    logic [70:0] entry;

    shimla_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push && queue_write_pointer == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {l1_flush, l1_row_first, l1_x, l1_data};
    end

    assign queue_entry[i] = entry;
  end

  assign {head_flush, head_row_first, head_x, head_data} = queue_entry[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  queue_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    reset_n === 1'b1 && queue_push && queue_count == 3'(QUEUE_DEPTH) |-> queue_pop);

  // row slots of the line buffer
  // row y sits in slot y mod 3, so the write of a new row never lands on a row that is still to be read

  logic [1:0] slot_current;
  logic [1:0] slot_previous;
  logic [1:0] slot_before;
  logic       current_row_first;
  logic       above_row_first;
  logic       new_row;

  assign new_row = prep_state == PREP_IDLE && queue_count != 3'd0 && !head_flush && head_x == 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_current <= '0;
      slot_previous <= '0;
      slot_before <= '0;
      current_row_first <= 1'b0;
      above_row_first <= 1'b0;
    end else if (new_row) begin
      if (head_row_first) begin
        slot_current <= '0;
        slot_previous <= '0;
        slot_before <= '0;
        current_row_first <= 1'b1;
        above_row_first <= 1'b0;
      end else begin
        slot_current <= (slot_current == 2'd2) ? 2'd0 : slot_current + 2'd1;
        slot_previous <= slot_current;
        slot_before <= slot_previous;
        current_row_first <= 1'b0;
        above_row_first <= current_row_first;
      end
    end
  end

  // step preparation

  logic        prep_second;
  logic        head_has_second;
  logic        step_fill;
  logic        step_compute;
  logic        step_output_first;
  logic        step_output_last;
  logic        step_last;
  logic        take;
  logic [4:0]  read_column;
  logic [1:0]  read_top_slot;
  logic [1:0]  read_mid_slot;

  assign head_has_second = head_flush ? (head_x == 5'd0) : (head_x == 5'd31 && !head_row_first);

  assign step_fill = !prep_second && head_x == 5'd0;
  assign step_compute = prep_second || head_x != 5'd0;
  assign step_output_first = head_flush ? (head_x == 5'd0 && current_row_first) : (head_x == 5'd1 && above_row_first);
  assign step_output_last = head_x == 5'd31 && (head_flush || prep_second);
  assign step_last = prep_second || !head_has_second;

  // a flush token reads one column ahead of its output, and token 0 also fills the window with column 0
  always_comb begin
    if (!head_flush) begin
      read_column = head_x;
    end else if (prep_second) begin
      read_column = 5'd1;
    end else if (head_x == 5'd0) begin
      read_column = 5'd0;
    end else begin
      read_column = head_x + 5'd1;
    end
  end

  assign read_top_slot = head_flush ? slot_previous : slot_before;
  assign read_mid_slot = head_flush ? slot_current : slot_previous;

  assign queue_pop = prep_state == PREP_WRITE || (take && step_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prep_state <= PREP_IDLE;
      prep_second <= 1'b0;
    end else begin
      case (prep_state)
        PREP_IDLE: begin
          if (queue_count != 3'd0) begin
            if (!head_flush && head_row_first) begin
              prep_state <= PREP_WRITE;
            end else if (head_flush && head_x == 5'd31) begin
              prep_state <= PREP_READY;
            end else begin
              prep_state <= PREP_TOP;
            end
          end
        end
        PREP_TOP: begin
          prep_state <= PREP_MID;
        end
        PREP_MID: begin
          prep_state <= PREP_CAPTURE;
        end
        PREP_CAPTURE: begin
          prep_state <= PREP_READY;
        end
        PREP_WRITE: begin
          prep_state <= PREP_IDLE;
        end
        PREP_READY: begin
          if (take) begin
            if (step_last) begin
              prep_second <= 1'b0;
              prep_state <= PREP_IDLE;
            end else begin
              prep_second <= 1'b1;
              prep_state <= head_flush ? PREP_TOP : PREP_READY;
            end
          end
        end
        default: begin
          prep_state <= PREP_IDLE;
        end
      endcase
    end
  end

  // line buffer
  // a data item is written in its capture cycle, which follows its two reads

  logic        line_enable;
  logic        line_write;
  logic [7:0]  line_address;
  logic [63:0] line_read_data;

  assign line_write = prep_state == PREP_WRITE || (prep_state == PREP_CAPTURE && !head_flush);
  assign line_enable = line_write || prep_state == PREP_TOP || prep_state == PREP_MID;

  always_comb begin
    case (prep_state)
      PREP_TOP: line_address = {1'b0, read_top_slot, read_column};
      PREP_MID: line_address = {1'b0, read_mid_slot, read_column};
      default:  line_address = {1'b0, slot_current, head_x};
    endcase
  end

  shimla_sram_256x64 u_line (
    .clk        (clk),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data (head_data),
    .read_data  (line_read_data)
  );

  // staged column

  logic        stage_top_clock;
  logic        stage_mid_clock;
  logic [63:0] stage_top;
  logic [63:0] stage_mid;

  shimla_clock_gate u_stage_top_gate (
    .clk       (clk),
    .enable    (prep_state == PREP_MID),
    .scan_en   (scan_en),
    .gated_clk (stage_top_clock)
  );

  always_ff @(posedge stage_top_clock) begin
    stage_top <= line_read_data;
  end

  shimla_clock_gate u_stage_mid_gate (
    .clk       (clk),
    .enable    (prep_state == PREP_CAPTURE),
    .scan_en   (scan_en),
    .gated_clk (stage_mid_clock)
  );

  always_ff @(posedge stage_mid_clock) begin
    stage_mid <= line_read_data;
  end

  // tap counter

  logic       computing;
  logic       compute_vertical;
  logic [3:0] compute_tap;
  logic       compute_output_first;
  logic       compute_output_last;
  logic       engine_free;

  assign engine_free = !computing || (compute_vertical && compute_tap == 4'd8);
  assign take = prep_state == PREP_READY && engine_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      computing <= 1'b0;
      compute_vertical <= 1'b0;
      compute_tap <= '0;
      compute_output_first <= 1'b0;
      compute_output_last <= 1'b0;
    end else if (take) begin
      computing <= step_compute;
      compute_vertical <= 1'b0;
      compute_tap <= '0;
      compute_output_first <= step_output_first;
      compute_output_last <= step_output_last;
    end else if (computing) begin
      if (compute_tap == 4'd8) begin
        computing <= !compute_vertical;
        compute_vertical <= 1'b1;
        compute_tap <= '0;
      end else begin
        compute_tap <= compute_tap + 4'd1;
      end
    end
  end

  // window
  // a step that repeats column 31 reads nothing, and the stage registers still hold column 31,
  // so the right column always loads from them

  logic        window_clock;
  logic [63:0] window_left [3];
  logic [63:0] window_center [3];
  logic [63:0] window_right [3];
  logic [63:0] column_new [3];

  assign column_new[0] = stage_top;
  assign column_new[1] = stage_mid;
  assign column_new[2] = head_flush ? stage_mid : head_data;

  shimla_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int row = 0; row < 3; row++) begin
      window_left[row] <= step_fill ? column_new[row] : window_center[row];
      window_center[row] <= step_fill ? column_new[row] : window_right[row];
      window_right[row] <= column_new[row];
    end
  end

  // tap select

  logic        select_clock;
  logic        select_valid;
  logic        select_first_tap;
  logic        select_last_tap;
  logic        select_vertical;
  logic        select_output_first;
  logic        select_output_last;
  logic [63:0] select_activation;
  logic [63:0] select_weight;
  logic [63:0] tap_activation;

  always_comb begin
    case (compute_tap)
      4'd0:    tap_activation = window_left[0];
      4'd1:    tap_activation = window_center[0];
      4'd2:    tap_activation = window_right[0];
      4'd3:    tap_activation = window_left[1];
      4'd4:    tap_activation = window_center[1];
      4'd5:    tap_activation = window_right[1];
      4'd6:    tap_activation = window_left[2];
      4'd7:    tap_activation = window_center[2];
      default: tap_activation = window_right[2];
    endcase
  end

  shimla_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (computing),
    .scan_en   (scan_en),
    .gated_clk (select_clock)
  );

  // weights as selected, zero where unloaded; filled out to 16 taps so that no read can pass the end
  logic [63:0] tap_weight [2][16];

  for (genvar o = 0; o < 2; o++) begin : g_tap_output
    for (genvar t = 0; t < 16; t++) begin : g_tap
      if (t < 9) begin : g_used
        assign tap_weight[o][t] = weight_loaded[9 * o + t] ? weight[o][t] : '0;
      end else begin : g_unused
        assign tap_weight[o][t] = '0;
      end
    end
  end

  always_ff @(posedge select_clock) begin
    select_activation <= tap_activation;
    select_weight <= tap_weight[compute_vertical][compute_tap];
    select_first_tap <= compute_tap == 4'd0;
    select_last_tap <= compute_tap == 4'd8;
    select_vertical <= compute_vertical;
    select_output_first <= compute_output_first;
    select_output_last <= compute_output_last;
  end

  // multiply

  logic               product_clock;
  logic               product_valid;
  logic               product_first_tap;
  logic               product_last_tap;
  logic               product_vertical;
  logic               product_output_first;
  logic               product_output_last;
  logic signed [15:0] product [8];
  logic [15:0]        product_next [8];

  // written out as AND rows and a carry-save tree, because synthesis builds a plain
  // multiply from radix-4 digits, which the comparison of the netlist with the RTL can't prove
  for (genvar ch = 0; ch < 8; ch++) begin : g_product
    logic [PRODUCT_W-1:0] partial_sum;
    logic [PRODUCT_W-1:0] partial_carry;

    shimla_product #(
      .WIDTH  (PRODUCT_W),
      .OFFSET (PRODUCT_OFFSET)
    ) u_product (
      .multiplier   (select_activation[8 * ch +: 8]),
      .multiplicand (select_weight[8 * ch +: 8]),
      .sum          (partial_sum),
      .carry        (partial_carry)
    );

    assign product_next[ch] = partial_sum + partial_carry;
  end

  shimla_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int ch = 0; ch < 8; ch++) begin
      product[ch] <= product_next[ch];
    end
    product_first_tap <= select_first_tap;
    product_last_tap <= select_last_tap;
    product_vertical <= select_vertical;
    product_output_first <= select_output_first;
    product_output_last <= select_output_last;
  end

  // channel sum

  logic               sum_clock;
  logic               sum_valid;
  logic               sum_first_tap;
  logic               sum_last_tap;
  logic               sum_vertical;
  logic               sum_output_first;
  logic               sum_output_last;
  logic signed [18:0] sum;
  logic signed [23:0] sum_bias;
  logic signed [18:0] product_total;

  // eight rows to two, as for the products, with a single carry add at the end
  logic [SUM_W-1:0] total_rows [8];
  total_pair_t      total_level1_a;
  total_pair_t      total_level1_b;
  total_pair_t      total_level2_a;
  total_pair_t      total_level2_b;
  total_pair_t      total_level3;
  total_pair_t      total_level4;

  always_comb begin
    for (int ch = 0; ch < 8; ch++) begin
      total_rows[ch] = SUM_W'(product[ch]);
    end
  end

  assign total_level1_a = total_compress(total_rows[0], total_rows[1], total_rows[2]);
  assign total_level1_b = total_compress(total_rows[3], total_rows[4], total_rows[5]);
  assign total_level2_a = total_compress(total_level1_a.sum, total_level1_a.carry, total_level1_b.sum);
  assign total_level2_b = total_compress(total_level1_b.carry, total_rows[6], total_rows[7]);
  assign total_level3 = total_compress(total_level2_a.sum, total_level2_a.carry, total_level2_b.sum);
  assign total_level4 = total_compress(total_level3.sum, total_level3.carry, total_level2_b.carry);

  assign product_total = total_level4.sum + total_level4.carry;

  shimla_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clock)
  );

  // the bias is chosen here to keep its multiplexer out of the accumulate loop
  always_ff @(posedge sum_clock) begin
    sum <= product_total;
    sum_bias <= bias_loaded[product_vertical] ? bias[product_vertical] : '0;
    sum_first_tap <= product_first_tap;
    sum_last_tap <= product_last_tap;
    sum_vertical <= product_vertical;
    sum_output_first <= product_output_first;
    sum_output_last <= product_output_last;
  end

  // accumulate, starting from the bias

  logic                    acc_clock;
  logic                    acc_done;
  logic                    acc_vertical;
  logic                    acc_output_first;
  logic                    acc_output_last;
  logic signed [ACC_W-1:0] acc;
  logic signed [ACC_W-1:0] acc_base;

  assign acc_base = sum_first_tap ? ACC_W'(sum_bias) : acc;

  shimla_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (acc_clock)
  );

  always_ff @(posedge acc_clock) begin
    acc <= acc_base + ACC_W'(sum);
    acc_vertical <= sum_vertical;
    acc_output_first <= sum_output_first;
    acc_output_last <= sum_output_last;
  end

  // requantize, horizontal first

  logic [4:0]         shift_local;
  logic               round_valid;
  logic               round_vertical;
  logic               round_output_first;
  logic               round_output_last;
  logic               result_horizontal;
  logic               horizontal_clock;
  logic signed [15:0] result;
  logic signed [15:0] horizontal;

  // the shift register sits in the ingress, across the strip, and changes only while
  // layer 2 is idle, so it is registered here before the rounding add
  always_ff @(posedge clk) begin
    shift_local <= shift;
  end

  // the requantizer's stages load only for a finished sum, and hold in between
  logic requant_clock;

  shimla_clock_gate u_requant_gate (
    .clk       (clk),
    .enable    (acc_done | round_valid),
    .scan_en   (scan_en),
    .gated_clk (requant_clock)
  );

  shimla_requant #(
    .IN_W  (ACC_W),
    .OUT_W (16)
  ) u_requant (
    .clk    (requant_clock),
    .value  (acc),
    .shift  (shift_local),
    .result (result)
  );

  always_ff @(posedge requant_clock) begin
    round_vertical <= acc_vertical;
    round_output_first <= acc_output_first;
    round_output_last <= acc_output_last;
  end

  shimla_clock_gate u_horizontal_gate (
    .clk       (clk),
    .enable    (result_horizontal),
    .scan_en   (scan_en),
    .gated_clk (horizontal_clock)
  );

  always_ff @(posedge horizontal_clock) begin
    horizontal <= result;
  end

  // pipeline valids

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      acc_done <= 1'b0;
      round_valid <= 1'b0;
      result_horizontal <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      select_valid <= computing;
      product_valid <= select_valid;
      sum_valid <= product_valid;
      acc_done <= sum_valid && sum_last_tap;
      round_valid <= acc_done;
      result_horizontal <= round_valid && !round_vertical;
      out_valid <= round_valid && round_vertical;
      out_first <= round_valid && round_vertical && round_output_first;
      out_last <= round_valid && round_vertical && round_output_last;
    end
  end

  assign out_data = {result, horizontal};

  assign layer2_busy = queue_count != 3'd0 || computing || select_valid || product_valid || sum_valid || acc_done || round_valid || result_horizontal || out_valid;

endmodule
