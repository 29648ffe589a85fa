module scan_check_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [127:0] feat_tdata;
  logic [3:0]   feat_tuser;
  logic         feat_tlast;
  logic         feat_tvalid;
  logic         feat_tready;
  logic [31:0]  flow_tdata;
  logic         flow_tuser;
  logic         flow_tlast;
  logic         flow_tvalid;
  logic         flow_tready;

  shimla_me dut (.*);

  // a pattern of its own for each chain, from a 16-bit LFSR per chain
  function automatic logic pattern(int chain, int index);
    logic [15:0] state;
    state = 16'hace1 ^ 16'(chain * 16'h1357);
    for (int step = 0; step < index; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  int longest;
  int errors [CHAINS];
  logic expected [CHAINS][$];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    feat_tdata = '0;
    feat_tuser = '0;
    feat_tlast = 1'b0;
    feat_tvalid = 1'b0;
    flow_tready = 1'b0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      for (int index = 0; index < CHAIN_LENGTH[chain] + EXTRA; index++) begin
        expected[chain].push_back(pattern(chain, index));
      end
    end

    // bit n goes in before rising edge n + 1 and leaves a chain of length L after edge n + L
    for (int edge_count = 1; edge_count <= longest + EXTRA; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count - 1 < expected[chain].size() ? expected[chain][edge_count - 1] : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_count - CHAIN_LENGTH[chain];
        if (index >= 0 && index < CHAIN_LENGTH[chain] + EXTRA) begin
          if (scan_out[chain] !== (expected[chain][index] ^ CHAIN_INVERTED[chain])) begin
            if (errors[chain] < 4) begin
              $display("scan check: chain %0d bit %0d came out as %b", chain, index, scan_out[chain]);
            end
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan check: chain %0d, %0d flops, inverted %0d, %0d bits compared, %0d wrong", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], longest + EXTRA - CHAIN_LENGTH[chain] + 1, errors[chain]);
      if (errors[chain] != 0) begin
        $error("scan check: chain %0d fails", chain);
      end
    end
    $finish;
  end

endmodule
