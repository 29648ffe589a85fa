module shimla_ingress
  import shimla_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_west_n,
  input  logic                    scan_en,

  input  logic [127:0]            feat_tdata,
  input  logic [3:0]              feat_tuser,
  input  logic                    feat_tlast,
  input  logic                    feat_tvalid,
  output logic                    feat_tready,

  output logic [1:0]              queue_count,
  output logic [1:0][4:0]         queue_x,
  output logic [1:0][3:0]         queue_slot,
  output logic [1:0][2:0]         queue_phase,
  output logic [1:0]              queue_row_first,
  output logic [1:0]              queue_flush,
  output logic [127:0]            queue_pixel,
  input  logic                    queue_pop,

  output logic [LANES-1:0]        hold_valid,
  output logic [LANES-1:0][1:0]   hold_older,
  output logic [LANES-1:0][3:0]   hold_slot,
  output logic [LANES-1:0][5:0]   hold_group_end,
  output logic [LANES-1:0][7:0]   hold_base,
  output logic [LANES-1:0][127:0] hold_pixel,
  input  logic [LANES-1:0]        hold_release,

  input  logic                    drained,
  output logic                    cfg_write,
  output logic [3:0]              cfg_target,
  output logic [7:0]              cfg_address,
  output logic [63:0]             cfg_data,
  output logic [4:0]              cfg_shift_corr,
  output logic [4:0]              cfg_shift_l1,
  output logic [4:0]              cfg_shift_l2
);

  localparam int SKEW = row_skew(LANES);
  localparam int WORDS_PER_SLOT = words_per_slot(LANES);
  localparam logic [2:0] START_PHASE = 3'((SEARCH + SKEW * SEARCH) % LANES);
  localparam logic [5:0] FIRST_GROUP_END = 6'(LANES - 1);

  function automatic logic [2:0] phase_plus(input logic [2:0] phase, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(phase) + 4'(step);
    return (sum >= 4'(LANES)) ? 3'(sum - 4'(LANES)) : 3'(sum);
  endfunction

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_west_n;
  end

  // skid buffer: the input entry loads whenever feat_tready is high, so the
  // ports see only its enable, and the spare entry keeps a beat the head could not take

  logic [132:0] input_beat;
  logic         input_valid;
  logic         input_valid_next;
  logic [132:0] spare_beat;
  logic         spare_valid;
  logic         spare_valid_next;
  logic         head_pop;
  logic         input_pop;
  logic         spare_pop;
  logic         move;

  assign spare_pop = head_pop && spare_valid;
  assign input_pop = head_pop && !spare_valid;
  assign move = input_valid && !input_pop && (!spare_valid || spare_pop);
  assign input_valid_next = feat_tready ? feat_tvalid : (input_valid && !input_pop && !move);
  assign spare_valid_next = move || (spare_valid && !spare_pop);

  always_ff @(posedge clk) begin
    if (feat_tready) begin
      input_beat <= {feat_tuser, feat_tlast, feat_tdata};
    end
  end

  // only the input entry faces the ports, so the spare entry can be gated
  logic spare_clock;

  shimla_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_beat <= input_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // feat_tready is cleared one edge ahead of the reset stage, because a beat
  // taken at the edge that clears the input entry would be lost
  always_ff @(posedge clk) begin
    if (!rst_west_n || !reset_n) begin
      feat_tready <= 1'b0;
    end else begin
      feat_tready <= !(input_valid_next && spare_valid_next);
    end
  end

  // head beat

  logic [132:0] head;
  logic         head_valid;
  logic         head_start;
  logic         head_end;
  logic         head_last;
  logic [127:0] head_pixel;
  logic         is_current;
  logic         is_reference;
  logic         is_config;

  assign head = spare_valid ? spare_beat : input_beat;
  assign head_valid = spare_valid || input_valid;
  assign head_end = head[132];
  assign head_start = head[131];
  assign head_last = head[128];
  assign head_pixel = head[127:0];
  assign is_current = head[130:129] == 2'd0;
  assign is_reference = head[130:129] == 2'd1;
  assign is_config = head[130:129] == 2'd2;

  // stripe counters

  logic [5:0] current_x;
  logic [2:0] current_phase;
  logic [2:0] current_row_phase;
  logic [3:0] current_slot;
  logic       rows_done;

  logic [5:0] reference_column;
  logic [2:0] reference_column_phase;
  logic [2:0] reference_bank;
  logic [2:0] reference_row_bank;
  logic [3:0] reference_slot;
  logic [7:0] reference_slot_base;
  logic [7:0] reference_word;
  logic [5:0] reference_group_end;

  logic current_in_row;
  logic reference_in_row;
  logic [LANES-1:0] reference_select;
  logic pristine;
  logic queue_room;

  assign current_in_row = !current_x[5];
  assign reference_in_row = reference_column < 6'(REF_COLUMNS);
  assign queue_room = queue_count != 2'd2;

  for (genvar b = 0; b < LANES; b++) begin : g_select
    assign reference_select[b] = reference_bank == 3'(b);
  end

  // beat decode

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PAD,
    STATE_FLUSH
  } state_t;

  state_t state;
  state_t state_next;
  logic   pad_then_flush;
  logic   pad_then_flush_next;

  logic enqueue;
  logic enqueue_flush;
  logic current_step;
  logic row_complete;
  logic counters_clear;
  logic reference_step;
  logic reference_row_end;
  logic hold_load;
  logic config_accept;

  always_comb begin
    state_next = state;
    pad_then_flush_next = pad_then_flush;
    head_pop = 1'b0;
    enqueue = 1'b0;
    enqueue_flush = 1'b0;
    current_step = 1'b0;
    row_complete = 1'b0;
    counters_clear = 1'b0;
    reference_step = 1'b0;
    reference_row_end = 1'b0;
    hold_load = 1'b0;
    config_accept = 1'b0;

    case (state)
      STATE_PAD: begin
        if (!current_in_row) begin
          row_complete = 1'b1;
          state_next = pad_then_flush ? STATE_FLUSH : STATE_IDLE;
        end else if (queue_room) begin
          enqueue = 1'b1;
          current_step = 1'b1;
          if (current_x == 6'd31) begin
            row_complete = 1'b1;
            state_next = pad_then_flush ? STATE_FLUSH : STATE_IDLE;
          end
        end
      end

      STATE_FLUSH: begin
        if (queue_room) begin
          enqueue = 1'b1;
          enqueue_flush = 1'b1;
          counters_clear = 1'b1;
          state_next = STATE_IDLE;
        end
      end

      default: begin
        if (head_valid) begin
          if (is_config) begin
            config_accept = drained;
            head_pop = drained;
          end else if (!is_current && !is_reference) begin
            head_pop = 1'b1;
          end else if (head_start && !pristine) begin
            // the beat stays at the head until the old stripe is closed
            if (current_x != 6'd0) begin
              state_next = STATE_PAD;
              pad_then_flush_next = 1'b1;
            end else if (rows_done) begin
              state_next = STATE_FLUSH;
            end else begin
              counters_clear = 1'b1;
            end
          end else if (is_current) begin
            if (!current_in_row || queue_room) begin
              head_pop = 1'b1;
              enqueue = current_in_row;
              current_step = current_in_row;
              if (head_last) begin
                if (current_in_row && current_x != 6'd31) begin
                  state_next = STATE_PAD;
                  pad_then_flush_next = head_end;
                end else begin
                  row_complete = 1'b1;
                  if (head_end) begin
                    state_next = STATE_FLUSH;
                  end
                end
              end
            end
          end else begin
            if (!reference_in_row || (hold_valid & reference_select) == '0) begin
              head_pop = 1'b1;
              hold_load = reference_in_row;
              reference_step = reference_in_row && !head_last;
              reference_row_end = head_last;
            end
          end
        end
      end
    endcase
  end

  // a stripe counter has moved since the last clear
  logic touched;

  assign pristine = !touched;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      pad_then_flush <= 1'b0;
      touched <= 1'b0;
    end else begin
      state <= state_next;
      pad_then_flush <= pad_then_flush_next;
      touched <= !counters_clear && (touched || current_step || row_complete || reference_step || reference_row_end);
    end
  end

  // current counters

  logic current_clock;

  shimla_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_step || row_complete || counters_clear || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (current_clock)
  );

  always_ff @(posedge current_clock) begin
    if (!reset_n || counters_clear) begin
      current_x <= 6'd0;
      current_phase <= START_PHASE;
      current_row_phase <= START_PHASE;
      current_slot <= 4'd0;
      rows_done <= 1'b0;
    end else if (row_complete) begin
      current_x <= 6'd0;
      current_phase <= phase_plus(current_row_phase, 3'(SKEW));
      current_row_phase <= phase_plus(current_row_phase, 3'(SKEW));
      current_slot <= (current_slot == 4'(SLOTS - 1)) ? 4'd0 : current_slot + 4'd1;
      rows_done <= 1'b1;
    end else begin
      current_x <= current_x + 6'd1;
      current_phase <= phase_plus(current_phase, 3'd1);
    end
  end

  // reference counters

  logic reference_clock;

  shimla_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (reference_step || reference_row_end || counters_clear || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    if (!reset_n || counters_clear) begin
      reference_column <= 6'd0;
      reference_column_phase <= 3'd0;
      reference_bank <= 3'd0;
      reference_row_bank <= 3'd0;
      reference_slot <= 4'd0;
      reference_slot_base <= 8'd0;
      reference_word <= 8'd0;
      reference_group_end <= FIRST_GROUP_END;
    end else if (reference_row_end) begin
      reference_column <= 6'd0;
      reference_column_phase <= 3'd0;
      reference_bank <= phase_plus(reference_row_bank, 3'(SKEW));
      reference_row_bank <= phase_plus(reference_row_bank, 3'(SKEW));
      reference_group_end <= FIRST_GROUP_END;
      if (reference_slot == 4'(SLOTS - 1)) begin
        reference_slot <= 4'd0;
        reference_slot_base <= 8'd0;
        reference_word <= 8'd0;
      end else begin
        reference_slot <= reference_slot + 4'd1;
        reference_slot_base <= reference_slot_base + 8'(WORDS_PER_SLOT);
        reference_word <= reference_slot_base + 8'(WORDS_PER_SLOT);
      end
    end else begin
      reference_column <= reference_column + 6'd1;
      reference_bank <= phase_plus(reference_bank, 3'd1);
      if (reference_column_phase == 3'(LANES - 1)) begin
        reference_column_phase <= 3'd0;
        reference_word <= reference_word + 8'd2;
        reference_group_end <= reference_group_end + 6'(LANES);
      end else begin
        reference_column_phase <= reference_column_phase + 3'd1;
      end
    end
  end

  // current pixel queue

  logic [1:0] queue_after_pop;
  logic       load_first;
  logic       load_second;
  logic       shift_first;
  logic [13:0] new_fields;
  logic [127:0] new_pixel;
  logic [13:0] first_fields;
  logic [13:0] second_fields;
  logic [127:0] second_pixel;

  assign queue_after_pop = queue_count - 2'(queue_pop);
  assign shift_first = queue_pop && queue_count == 2'd2;
  assign load_first = shift_first || (enqueue && queue_after_pop == 2'd0);
  assign load_second = enqueue && queue_after_pop == 2'd1;
  assign new_fields = {enqueue_flush, !rows_done, current_phase, current_slot, current_x[4:0]};
  assign new_pixel = (state == STATE_IDLE) ? head_pixel : 128'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_after_pop + 2'(enqueue);
    end
  end

  logic first_clock;
  logic second_clock;

  shimla_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (load_first || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  shimla_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge first_clock) begin
    if (!reset_n) begin
      first_fields <= '0;
    end else begin
      first_fields <= shift_first ? second_fields : new_fields;
    end
  end

  always_ff @(posedge first_clock) begin
    queue_pixel <= shift_first ? second_pixel : new_pixel;
  end

  always_ff @(posedge second_clock) begin
    if (!reset_n) begin
      second_fields <= '0;
    end else begin
      second_fields <= new_fields;
    end
  end

  always_ff @(posedge second_clock) begin
    second_pixel <= new_pixel;
  end

  assign queue_x = {second_fields[4:0], first_fields[4:0]};
  assign queue_slot = {second_fields[8:5], first_fields[8:5]};
  assign queue_phase = {second_fields[11:9], first_fields[11:9]};
  assign queue_row_first = {second_fields[12], first_fields[12]};
  assign queue_flush = {second_fields[13], first_fields[13]};

  // reference holding registers, one per bank

  for (genvar b = 0; b < LANES; b++) begin : g_hold
    logic         load;
    logic         age;
    logic         data_clock;
    logic         state_clock;
    logic [127:0] pixel;
    logic [3:0]   slot;
    logic [5:0]   group_end;
    logic [7:0]   base;
    logic         valid;
    logic [1:0]   older;

    assign load = hold_load && reference_select[b];
    assign age = queue_pop && older != 2'd0;

    shimla_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      pixel <= head_pixel;
      slot <= reference_slot;
      group_end <= reference_group_end;
      base <= reference_word;
    end

    shimla_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (load || age || hold_release[b] || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (state_clock)
    );

    // the count of older queue entries falls as the queue drains, so a
    // pixel never waits on a vector that came after it
    always_ff @(posedge state_clock) begin
      if (!reset_n) begin
        valid <= 1'b0;
        older <= 2'd0;
      end else if (load) begin
        valid <= 1'b1;
        older <= queue_after_pop;
      end else begin
        valid <= valid && !hold_release[b];
        older <= age ? older - 2'd1 : older;
      end
    end

    assign hold_pixel[b] = pixel;
    assign hold_slot[b] = slot;
    assign hold_group_end[b] = group_end;
    assign hold_base[b] = base;
    assign hold_valid[b] = valid;
    assign hold_older[b] = older;
  end

  // configuration

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= config_accept;
    end
  end

  logic config_clock;
  logic shift_clock;

  shimla_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_accept || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!reset_n) begin
      cfg_target <= 4'd0;
      cfg_address <= 8'd0;
    end else begin
      cfg_target <= head_pixel[75:72];
      cfg_address <= head_pixel[71:64];
    end
  end

  always_ff @(posedge config_clock) begin
    cfg_data <= head_pixel[63:0];
  end

  shimla_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    ((config_accept && head_pixel[75:72] == 4'd0) || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    if (!reset_n) begin
      cfg_shift_corr <= 5'd0;
      cfg_shift_l1 <= 5'd0;
      cfg_shift_l2 <= 5'd0;
    end else begin
      cfg_shift_corr <= head_pixel[4:0];
      cfg_shift_l1 <= head_pixel[12:8];
      cfg_shift_l2 <= head_pixel[20:16];
    end
  end

endmodule
