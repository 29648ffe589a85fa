package shimla_pkg;

  // window and stripe
  localparam int DISPLACEMENTS = 81;
  localparam int SEARCH = 4;
  localparam int REF_COLUMNS = 40;
  localparam int CUR_COLUMNS = 32;
  localparam int SLOTS = 10;
  localparam int OUT_DEPTH = 4;

  // cycles from the half-1 address cycle of a group to its costs at the lane outputs
  localparam int CORR_LATENCY = 6;

  // layer-2 cycles for one output (2 outputs x 9 taps)
  localparam int L2_CYCLES = 18;

  function automatic int ceil_div(input int value, input int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  function automatic int groups_per_vector(input int lanes);
    return ceil_div(DISPLACEMENTS, lanes);
  endfunction

  function automatic int cycles_per_vector(input int lanes);
    return 2 * groups_per_vector(lanes);
  endfunction

  function automatic int row_skew(input int lanes);
    return (lanes == 6) ? 3 : 1;
  endfunction

  function automatic int words_per_slot(input int lanes);
    return 2 * ceil_div(REF_COLUMNS, lanes);
  endfunction

  function automatic int weight_memories(input int lanes);
    return ceil_div(lanes, 2);
  endfunction

  // class of displacement d: its bank less the phase p, modulo the lane count
  function automatic int class_of(input int d, input int lanes);
    int column_offset;
    int row_offset;
    int raw;
    column_offset = (d % 9) - SEARCH;
    row_offset = (d / 9) - SEARCH;
    raw = column_offset + row_skew(lanes) * row_offset;
    return ((raw % lanes) + lanes) % lanes;
  endfunction

  // position of d among the displacements of its class, in increasing d
  function automatic int class_index(input int d, input int lanes);
    int count;
    count = 0;
    for (int other = 0; other < d; other++) begin
      if (class_of(other, lanes) == class_of(d, lanes)) begin
        count++;
      end
    end
    return count;
  endfunction

  // displacement handled by class cls in group g, or -1 where the class is exhausted
  function automatic int class_member(input int cls, input int g, input int lanes);
    int count;
    count = 0;
    for (int d = 0; d < DISPLACEMENTS; d++) begin
      if (class_of(d, lanes) == cls) begin
        if (count == g) begin
          return d;
        end
        count++;
      end
    end
    return -1;
  endfunction

  // number of displacements in class cls
  function automatic int class_size(input int cls, input int lanes);
    int count;
    count = 0;
    for (int d = 0; d < DISPLACEMENTS; d++) begin
      if (class_of(d, lanes) == cls) begin
        count++;
      end
    end
    return count;
  endfunction

  // weight memory and word of displacement d
  function automatic int weight_memory_of(input int d, input int lanes);
    return class_of(d, lanes) % weight_memories(lanes);
  endfunction

  function automatic int weight_address_of(input int d, input int lanes);
    int base;
    base = (class_of(d, lanes) >= weight_memories(lanes)) ? 64 : 0;
    return base + class_index(d, lanes);
  endfunction

endpackage
