module shimla_me
  import shimla_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [127:0] feat_tdata,
  input  logic [3:0]   feat_tuser,
  input  logic         feat_tlast,
  input  logic         feat_tvalid,
  output logic         feat_tready,

  output logic [31:0]  flow_tdata,
  output logic         flow_tuser,
  output logic         flow_tlast,
  output logic         flow_tvalid,
  input  logic         flow_tready
);

  // west-edge reset register, registered again in every unit
  logic rst_west_n;

  always_ff @(posedge clk) begin
    rst_west_n <= rst_n;
  end

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ingress to sequencer

  logic [1:0]              queue_count;
  logic [1:0][4:0]         queue_x;
  logic [1:0][3:0]         queue_slot;
  logic [1:0][2:0]         queue_phase;
  logic [1:0]              queue_row_first;
  logic [1:0]              queue_flush;
  logic [127:0]            queue_pixel;
  logic                    queue_pop;
  logic [LANES-1:0]        hold_valid;
  logic [LANES-1:0][1:0]   hold_older;
  logic [LANES-1:0][3:0]   hold_slot;
  logic [LANES-1:0][5:0]   hold_group_end;
  logic [LANES-1:0][7:0]   hold_base;
  logic [LANES-1:0][127:0] hold_pixel;
  logic [LANES-1:0]        hold_release;
  logic                    drained;

  // configuration

  logic        cfg_write;
  logic [3:0]  cfg_target;
  logic [7:0]  cfg_address;
  logic [63:0] cfg_data;
  logic [4:0]  cfg_shift_corr;
  logic [4:0]  cfg_shift_l1;
  logic [4:0]  cfg_shift_l2;

  // reference window buffer

  logic [LANES-1:0]        read_enable;
  logic [LANES-1:0][7:0]   read_base;
  logic [LANES-1:0]        write_enable;
  logic                    access_half;
  logic [LANES-1:0][63:0]  bank_rdata;

  // lanes and layers

  logic [LANES-1:0]        lane_read;
  logic                    read_half;
  logic                    pixel_load;
  logic [LANES-1:0][7:0]   cost;
  logic [LANES-1:0]        cost_valid;
  logic                    group_valid;
  logic [4:0]              group_index;
  logic [2:0]              group_phase;
  logic [LANES-1:0]        group_mask;
  logic                    group_first;
  logic                    group_last;
  logic [4:0]              vector_x;
  logic                    vector_row_first;
  logic                    vector_flush;
  logic                    l1_valid;
  logic [63:0]             l1_data;
  logic [4:0]              l1_x;
  logic                    l1_row_first;
  logic                    l1_flush;
  logic                    layer1_busy;
  logic                    out_valid;
  logic [31:0]             out_data;
  logic                    out_first;
  logic                    out_last;
  logic                    layer2_busy;
  logic                    out_taken;

  shimla_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk             (clk),
    .rst_west_n      (rst_west_n),
    .scan_en         (scan_en),
    .feat_tdata      (feat_tdata),
    .feat_tuser      (feat_tuser),
    .feat_tlast      (feat_tlast),
    .feat_tvalid     (feat_tvalid),
    .feat_tready     (feat_tready),
    .queue_count     (queue_count),
    .queue_x         (queue_x),
    .queue_slot      (queue_slot),
    .queue_phase     (queue_phase),
    .queue_row_first (queue_row_first),
    .queue_flush     (queue_flush),
    .queue_pixel     (queue_pixel),
    .queue_pop       (queue_pop),
    .hold_valid      (hold_valid),
    .hold_older      (hold_older),
    .hold_slot       (hold_slot),
    .hold_group_end  (hold_group_end),
    .hold_base       (hold_base),
    .hold_pixel      (hold_pixel),
    .hold_release    (hold_release),
    .drained         (drained),
    .cfg_write       (cfg_write),
    .cfg_target      (cfg_target),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .cfg_shift_corr  (cfg_shift_corr),
    .cfg_shift_l1    (cfg_shift_l1),
    .cfg_shift_l2    (cfg_shift_l2)
  );

  shimla_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_west_n       (rst_west_n),
    .scan_en          (scan_en),
    .queue_count      (queue_count),
    .queue_x          (queue_x),
    .queue_slot       (queue_slot),
    .queue_phase      (queue_phase),
    .queue_row_first  (queue_row_first),
    .queue_flush      (queue_flush),
    .queue_pop        (queue_pop),
    .hold_valid       (hold_valid),
    .hold_older       (hold_older),
    .hold_slot        (hold_slot),
    .hold_group_end   (hold_group_end),
    .hold_release     (hold_release),
    .read_enable      (read_enable),
    .read_base        (read_base),
    .write_enable     (write_enable),
    .access_half      (access_half),
    .lane_read        (lane_read),
    .read_half        (read_half),
    .pixel_load       (pixel_load),
    .group_valid      (group_valid),
    .group_index      (group_index),
    .group_phase      (group_phase),
    .group_mask       (group_mask),
    .group_first      (group_first),
    .group_last       (group_last),
    .vector_x         (vector_x),
    .vector_row_first (vector_row_first),
    .vector_flush     (vector_flush),
    .layer1_busy      (layer1_busy),
    .layer2_busy      (layer2_busy),
    .out_taken        (out_taken),
    .drained          (drained)
  );

  shimla_refbuf #(
    .LANES (LANES)
  ) u_refbuf (
    .clk          (clk),
    .rst_west_n   (rst_west_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_base    (read_base),
    .write_enable (write_enable),
    .access_half  (access_half),
    .write_base   (hold_base),
    .write_pixel  (hold_pixel),
    .bank_rdata   (bank_rdata)
  );

  shimla_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk        (clk),
    .rst_west_n (rst_west_n),
    .scan_en    (scan_en),
    .lane_read  (lane_read),
    .read_half  (read_half),
    .pixel_load (pixel_load),
    .pixel      (queue_pixel),
    .bank_rdata (bank_rdata),
    .shift      (cfg_shift_corr),
    .cost       (cost),
    .cost_valid (cost_valid)
  );

  shimla_layer1 #(
    .LANES (LANES)
  ) u_layer1 (
    .clk              (clk),
    .rst_west_n       (rst_west_n),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_index      (group_index),
    .group_phase      (group_phase),
    .group_mask       (group_mask),
    .group_first      (group_first),
    .group_last       (group_last),
    .vector_x         (vector_x),
    .vector_row_first (vector_row_first),
    .vector_flush     (vector_flush),
    .cost             (cost),
    .cost_valid       (cost_valid),
    .cfg_write        (cfg_write),
    .cfg_target       (cfg_target),
    .cfg_address      (cfg_address),
    .cfg_data         (cfg_data),
    .shift            (cfg_shift_l1),
    .l1_valid         (l1_valid),
    .l1_data          (l1_data),
    .l1_x             (l1_x),
    .l1_row_first     (l1_row_first),
    .l1_flush         (l1_flush),
    .layer1_busy      (layer1_busy)
  );

  shimla_layer2 u_layer2 (
    .clk          (clk),
    .rst_west_n   (rst_west_n),
    .scan_en      (scan_en),
    .l1_valid     (l1_valid),
    .l1_data      (l1_data),
    .l1_x         (l1_x),
    .l1_row_first (l1_row_first),
    .l1_flush     (l1_flush),
    .cfg_write    (cfg_write),
    .cfg_target   (cfg_target),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data),
    .shift        (cfg_shift_l2),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_first    (out_first),
    .out_last     (out_last),
    .layer2_busy  (layer2_busy)
  );

  shimla_egress u_egress (
    .clk         (clk),
    .rst_west_n  (rst_west_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_last    (out_last),
    .flow_tdata  (flow_tdata),
    .flow_tuser  (flow_tuser),
    .flow_tlast  (flow_tlast),
    .flow_tvalid (flow_tvalid),
    .flow_tready (flow_tready),
    .out_taken   (out_taken)
  );

  // the lane pairs take the current pixel two cycles after a vector's first read, so the
  // queue's head must hold it from that read on
  assert property (@(posedge clk) disable iff (rst_west_n !== 1'b1)
                   $past(rst_west_n, 1) && $past(rst_west_n, 2) && (pixel_load || $past(pixel_load))
                   |-> $stable(queue_pixel));

endmodule
