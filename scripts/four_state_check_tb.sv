module four_state_check_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // every register starts unknown; only the reset may make the control outputs known
  int unknown;
  initial begin
    unknown = 0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    feat_tdata = '0;
    feat_tuser = '0;
    feat_tlast = 1'b0;
    feat_tvalid = 1'b0;
    flow_tready = 1'b1;
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b0;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({feat_tready, flow_tvalid, flow_tlast, flow_tuser})) begin
        if (unknown < 4) begin
          $display("four-state check: cycle %0d after reset, feat_tready %b flow_tvalid %b flow_tlast %b flow_tuser %b",
                   cycle, feat_tready, flow_tvalid, flow_tlast, flow_tuser);
        end
        unknown++;
      end
    end

    $display("four-state check: %0d cycles after reset, %0d with an unknown control output", CHECK_CYCLES, unknown);
    if (unknown != 0) begin
      $error("four-state check: a control output is unknown after reset");
    end
    $finish;
  end

endmodule
