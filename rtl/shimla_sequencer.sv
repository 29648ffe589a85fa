module shimla_sequencer
  import shimla_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_west_n,
  input  logic                  scan_en,

  input  logic [1:0]            queue_count,
  input  logic [1:0][4:0]       queue_x,
  input  logic [1:0][3:0]       queue_slot,
  input  logic [1:0][2:0]       queue_phase,
  input  logic [1:0]            queue_row_first,
  input  logic [1:0]            queue_flush,
  output logic                  queue_pop,

  input  logic [LANES-1:0]      hold_valid,
  input  logic [LANES-1:0][1:0] hold_older,
  input  logic [LANES-1:0][3:0] hold_slot,
  input  logic [LANES-1:0][5:0] hold_group_end,
  output logic [LANES-1:0]      hold_release,

  output logic [LANES-1:0]      read_enable,
  output logic [LANES-1:0][7:0] read_base,
  output logic [LANES-1:0]      write_enable,
  output logic                  access_half,

  output logic [LANES-1:0]      lane_read,
  output logic                  read_half,
  output logic                  pixel_load,

  output logic                  group_valid,
  output logic [4:0]            group_index,
  output logic [2:0]            group_phase,
  output logic [LANES-1:0]      group_mask,
  output logic                  group_first,
  output logic                  group_last,
  output logic [4:0]            vector_x,
  output logic                  vector_row_first,
  output logic                  vector_flush,

  input  logic                  layer1_busy,
  input  logic                  layer2_busy,
  input  logic                  out_taken,
  output logic                  drained
);

  localparam int GROUPS = groups_per_vector(LANES);
  localparam int WORDS_PER_SLOT = words_per_slot(LANES);

  localparam int CLASS_BITS = $clog2(LANES);

  function automatic logic [CLASS_BITS-1:0] lane_class(input logic [2:0] lane, input logic [2:0] phase);
    logic [3:0] difference;
    difference = 4'(lane) + 4'(LANES) - 4'(phase);
    return (difference >= 4'(LANES)) ? CLASS_BITS'(difference - 4'(LANES)) : CLASS_BITS'(difference);
  endfunction

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_west_n;
  end

  // group schedule

  // the tables are filled out to the width of their indexes, so that no read can pass their end
  localparam int CLASS_SLOTS = 2 ** CLASS_BITS;
  localparam int GROUP_SLOTS = 32;

  logic [8:0]             schedule [CLASS_SLOTS][GROUP_SLOTS];
  logic [4:0]             class_length [LANES];
  logic [CLASS_SLOTS-1:0] short_class;

  for (genvar cls = 0; cls < CLASS_SLOTS; cls++) begin : g_class
    for (genvar g = 0; g < GROUP_SLOTS; g++) begin : g_group
      localparam int D = (cls < LANES && g < GROUPS) ? class_member(cls, g, LANES) : -1;
      assign schedule[cls][g] = (D < 0) ? 9'd0 : {1'b1, 4'(D / 9), 4'(D % 9)};
    end
    assign short_class[cls] = cls < LANES && class_size(cls, LANES) < GROUPS;
  end

  for (genvar cls = 0; cls < LANES; cls++) begin : g_length
    assign class_length[cls] = 5'(class_size(cls, LANES));
  end

  // slot timing: a slot is one group of two cycles, decided in phase 0

  logic slot_phase;
  logic decide;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  assign decide = reset_n && !slot_phase;

  // candidate: the oldest queue entry not yet started

  logic       active;
  logic       active_flush;
  logic [4:0] active_group;
  logic [2:0] active_phase;
  logic [4:0] active_x;
  logic [3:0] active_slot;
  logic       active_row_first;
  logic [1:0] started;
  logic [2:0] outstanding;
  logic [4:0] flush_gap;
  logic [LANES-1:0] scheduled;

  logic       candidate_index;
  logic       candidate_valid;
  logic [4:0] candidate_x;
  logic [3:0] candidate_slot;
  logic [2:0] candidate_phase;
  logic       candidate_row_first;
  logic       candidate_flush;

  assign candidate_index = started[0];
  assign candidate_valid = started != 2'd2 && queue_count > started;
  assign candidate_x = queue_x[candidate_index];
  assign candidate_slot = queue_slot[candidate_index];
  assign candidate_phase = queue_phase[candidate_index];
  assign candidate_row_first = queue_row_first[candidate_index];
  assign candidate_flush = queue_flush[candidate_index];

  // slot hazards and credits, for both entries ahead of the choice of candidate

  logic [1:0][LANES-1:0] reads;
  logic [LANES-1:0]      pending;
  logic [LANES-1:0]      blocked;
  logic [1:0]            entry_hazard;
  logic [1:0][1:0]       entry_need;
  logic [1:0]            entry_credit;
  logic [1:0]            need;
  logic                  hazard;
  logic                  credit_ok;

  assign pending = hold_valid & ~scheduled;

  for (genvar j = 0; j < 2; j++) begin : g_entry
    logic [3:0] skip_slot;

    assign skip_slot = (queue_slot[j] == 4'd0) ? 4'(SLOTS - 1) : queue_slot[j] - 4'd1;

    for (genvar h = 0; h < LANES; h++) begin : g_hold
      logic [6:0] distance;

      // the pixel's group of N columns shares one word, so the whole group is compared
      assign distance = {1'b0, hold_group_end[h]} - {2'b00, queue_x[j]};
      assign reads[j][h] = hold_slot[h] != skip_slot && !distance[6] && distance[5:0] <= 6'(LANES + 7);
    end

    // outputs the vector completes: none in row 0 or column 0, two at column 31
    assign entry_need[j] = (queue_row_first[j] || queue_x[j] == 5'd0) ? 2'd0 : (queue_x[j] == 5'd31) ? 2'd2 : 2'd1;
    assign entry_credit[j] = outstanding + 3'(entry_need[j]) <= 3'(OUT_DEPTH);
  end

  always_comb begin
    entry_hazard = '0;
    for (int h = 0; h < LANES; h++) begin
      blocked[h] = 1'b0;
      for (int j = 0; j < 2; j++) begin
        entry_hazard[j] = entry_hazard[j] || (pending[h] && hold_older[h] <= 2'(j) && reads[j][h]);
        blocked[h] = blocked[h] || (2'(j) >= started && 2'(j) < queue_count && !queue_flush[j] && 2'(j) < hold_older[h] && reads[j][h]);
      end
    end
  end

  assign hazard = entry_hazard[candidate_index];
  assign credit_ok = entry_credit[candidate_index];
  assign need = entry_need[candidate_index];

  // decision

  logic             group_slot;
  logic             last_group;
  logic             flush_step;
  logic             last_step;
  logic             start_vector;
  logic             start_flush;
  logic [LANES-1:0] idle_lanes;
  logic [LANES-1:0] free_banks;
  logic [LANES-1:0] write;

  assign group_slot = active && !active_flush;
  assign last_group = group_slot && active_group == 5'(GROUPS - 1);
  assign flush_step = active && active_flush && flush_gap >= 5'(L2_CYCLES) && outstanding < 3'(OUT_DEPTH);
  assign last_step = flush_step && active_group == 5'(CUR_COLUMNS - 1);
  assign start_vector = !active && candidate_valid && !candidate_flush && !hazard && credit_ok;
  assign start_flush = !active && candidate_valid && candidate_flush;

  for (genvar i = 0; i < LANES; i++) begin : g_idle
    assign idle_lanes[i] = short_class[lane_class(3'(i), active_phase)];
  end

  // banks take writes only in the idle group at the end of a vector, or in a slot without one
  always_comb begin
    if (group_slot) begin
      free_banks = last_group ? idle_lanes : '0;
    end else if (start_vector) begin
      free_banks = '0;
    end else begin
      free_banks = '1;
    end
  end

  assign write = free_banks & pending & ~blocked;

  // decision state

  logic active_clock;

  shimla_clock_gate u_active_gate (
    .clk       (clk),
    .enable    ((decide && (start_vector || start_flush || group_slot || flush_step)) || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!reset_n) begin
      active <= 1'b0;
      active_flush <= 1'b0;
      active_group <= 5'd0;
      active_phase <= 3'd0;
      active_x <= 5'd0;
      active_slot <= 4'd0;
      active_row_first <= 1'b0;
    end else if (start_vector) begin
      active <= 1'b1;
      active_flush <= 1'b0;
      active_group <= 5'd1;
      active_phase <= candidate_phase;
      active_x <= candidate_x;
      active_slot <= candidate_slot;
      active_row_first <= candidate_row_first;
    end else if (start_flush) begin
      active <= 1'b1;
      active_flush <= 1'b1;
      active_group <= 5'd0;
    end else begin
      active <= !(last_group || last_step);
      active_group <= active_group + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 2'd0;
      outstanding <= 3'd0;
      flush_gap <= 5'(L2_CYCLES);
      scheduled <= '0;
    end else begin
      started <= started + 2'(decide && (start_vector || start_flush)) - 2'(queue_pop);
      outstanding <= outstanding + ((decide && start_vector) ? 3'(need) : 3'd0) + 3'(decide && flush_step) - 3'(out_taken);
      if (decide && flush_step) begin
        flush_gap <= 5'd1;
      end else if (flush_gap != 5'(L2_CYCLES)) begin
        flush_gap <= flush_gap + 5'd1;
      end
      scheduled <= (scheduled | (decide ? write : '0)) & ~hold_release;
    end
  end

  // slot pipeline: decision, schedule lookup, column and slot, word address

  logic             decision_valid;
  logic             decision_flush;
  logic [4:0]       decision_group;
  logic [2:0]       decision_phase;
  logic [4:0]       decision_x;
  logic [3:0]       decision_slot;
  logic             decision_row_first;
  logic             decision_first;
  logic             decision_last;
  logic             decision_pop;
  logic [LANES-1:0] decision_write;
  logic             decision_clock;

  shimla_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (!slot_phase || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      decision_flush <= 1'b0;
      decision_group <= 5'd0;
      decision_phase <= 3'd0;
      decision_x <= 5'd0;
      decision_slot <= 4'd0;
      decision_row_first <= 1'b0;
      decision_first <= 1'b0;
      decision_last <= 1'b0;
      decision_pop <= 1'b0;
      decision_write <= '0;
    end else begin
      decision_valid <= group_slot || start_vector || flush_step;
      decision_flush <= flush_step;
      decision_group <= group_slot ? active_group : 5'd0;
      decision_phase <= active ? active_phase : candidate_phase;
      decision_x <= active ? (active_flush ? active_group : active_x) : candidate_x;
      decision_slot <= active ? active_slot : candidate_slot;
      decision_row_first <= active ? (active_row_first && !active_flush) : candidate_row_first;
      decision_first <= start_vector || flush_step;
      decision_last <= last_group || flush_step;
      decision_pop <= last_group || last_step;
      decision_write <= write;
    end
  end

  typedef struct packed {
    logic             valid;
    logic             flush;
    logic [4:0]       group;
    logic [2:0]       phase;
    logic [4:0]       x;
    logic             row_first;
    logic             first;
    logic             last;
    logic             pop;
    logic [LANES-1:0] write;
  } slot_t;

  slot_t      lookup_slot;
  slot_t      column_slot;
  slot_t      word_slot;
  logic [3:0] lookup_row_slot;
  logic       lookup_clock;
  logic       column_clock;
  logic       word_clock;

  shimla_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (slot_phase || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (lookup_clock)
  );

  shimla_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (!slot_phase || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (column_clock)
  );

  shimla_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (slot_phase || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge lookup_clock) begin
    if (!reset_n) begin
      lookup_slot <= '0;
      lookup_row_slot <= 4'd0;
    end else begin
      lookup_slot <= {decision_valid, decision_flush, decision_group, decision_phase, decision_x,
                      decision_row_first, decision_first, decision_last, decision_pop, decision_write};
      lookup_row_slot <= decision_slot;
    end
  end

  always_ff @(posedge column_clock) begin
    if (!reset_n) begin
      column_slot <= '0;
    end else begin
      column_slot <= lookup_slot;
    end
  end

  always_ff @(posedge word_clock) begin
    if (!reset_n) begin
      word_slot <= '0;
    end else begin
      word_slot <= column_slot;
    end
  end

  logic [LANES-1:0]      word_mask;
  logic [LANES-1:0][7:0] word_base;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [8:0] entry;
    logic [3:0] column_offset;
    logic [3:0] row_offset;
    logic       lookup_mask;
    logic [5:0] column;
    logic [4:0] row_sum;
    logic [3:0] slot;
    logic       column_mask;

    logic [CLASS_BITS-1:0] decision_class;

    always_ff @(posedge decision_clock) begin
      if (!reset_n) begin
        decision_class <= '0;
      end else begin
        decision_class <= lane_class(3'(i), active ? active_phase : candidate_phase);
      end
    end

    always_ff @(posedge lookup_clock) begin
      if (!reset_n) begin
        entry <= 9'd0;
      end else begin
        entry <= schedule[decision_class][decision_group];
      end
    end

    assign lookup_mask = entry[8];
    assign row_offset = entry[7:4];
    assign column_offset = entry[3:0];
    assign row_sum = 5'(lookup_row_slot) + 5'(row_offset);

    always_ff @(posedge column_clock) begin
      if (!reset_n) begin
        column <= 6'd0;
        slot <= 4'd0;
        column_mask <= 1'b0;
      end else begin
        column <= 6'(lookup_slot.x) + 6'(column_offset);
        slot <= (row_sum >= 5'(SLOTS)) ? 4'(row_sum - 5'(SLOTS)) : 4'(row_sum);
        column_mask <= lookup_mask;
      end
    end

    logic [5:0] column_word;
    logic [7:0] base;
    logic       mask;

    assign column_word = column / 6'(LANES);

    always_ff @(posedge word_clock) begin
      if (!reset_n) begin
        base <= 8'd0;
        mask <= 1'b0;
      end else begin
        base <= 8'(slot * WORDS_PER_SLOT) + {1'b0, column_word, 1'b0};
        mask <= column_mask;
      end
    end

    assign word_base[i] = base;
    assign word_mask[i] = mask;
  end

  // issue: the word slot drives the bank ports for half 0, then half 1

  logic [LANES-1:0] issue_read;

  assign issue_read = (word_slot.valid && !word_slot.flush) ? word_mask : '0;
  assign read_enable = issue_read;
  assign read_base = word_base;
  assign write_enable = word_slot.write;
  assign access_half = slot_phase;
  assign queue_pop = slot_phase && word_slot.valid && word_slot.pop;
  assign hold_release = slot_phase ? word_slot.write : '0;

  // lane and layer-1 control, in the cycle the bank pins see the address

  logic output_clock;
  logic group_previous;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_read <= '0;
      read_half <= 1'b0;
      pixel_load <= 1'b0;
      group_valid <= 1'b0;
      group_previous <= 1'b0;
    end else begin
      lane_read <= issue_read;
      read_half <= slot_phase;
      pixel_load <= !slot_phase && word_slot.valid && !word_slot.flush && word_slot.first;
      group_valid <= !slot_phase && word_slot.valid;
      group_previous <= group_valid;
    end
  end

  shimla_clock_gate u_output_gate (
    .clk       (clk),
    .enable    ((!slot_phase && word_slot.valid) || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!reset_n) begin
      group_index <= 5'd0;
      group_phase <= 3'd0;
      group_mask <= '0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      vector_x <= 5'd0;
      vector_row_first <= 1'b0;
      vector_flush <= 1'b0;
    end else begin
      group_index <= word_slot.group;
      group_phase <= word_slot.phase;
      group_mask <= issue_read;
      group_first <= word_slot.first;
      group_last <= word_slot.last;
      vector_x <= word_slot.x;
      vector_row_first <= word_slot.row_first;
      vector_flush <= word_slot.flush;
    end
  end

  // a configuration beat waits until nothing of an earlier beat is in flight;
  // the two group_valid terms cover the cycles before layer 1 raises its busy flag
  assign drained = queue_count == 2'd0 && !group_valid && !group_previous && !layer1_busy && !layer2_busy;

  // checks

  // disable iff reads the current reset, which a one-cycle reset has already raised again at the edge
  // where it acts, while the registers sampled at that edge are still unknown. every check therefore
  // also needs the sampled reset high.
  for (genvar i = 0; i < LANES; i++) begin : g_check
    masked_when_exhausted: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      reset_n === 1'b1 && word_slot.valid && !word_slot.flush |-> (word_mask[i] == (word_slot.group < class_length[lane_class(3'(i), word_slot.phase)])));

    read_or_write: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      reset_n === 1'b1 |-> !(issue_read[i] && word_slot.write[i]));
  end

  credits_bounded: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    reset_n === 1'b1 |-> outstanding <= 3'(OUT_DEPTH));

  credit_returned_once: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    reset_n === 1'b1 && out_taken |-> outstanding != 3'd0);

endmodule
