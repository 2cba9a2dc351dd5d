// ============================================================================
// ope_cluster.sv : matrix engine cluster top with spine logic
// ============================================================================

module ope_cluster (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         west_in_valid0,
  input  logic [255:0] west_in_data0,
  input  logic         west_in_valid1,
  input  logic [255:0] west_in_data1,
  output logic         west_out_valid0,
  output logic [255:0] west_out_data0,
  output logic         west_out_valid1,
  output logic [255:0] west_out_data1,

  input  logic         east_in_valid0,
  input  logic [255:0] east_in_data0,
  input  logic         east_in_valid1,
  input  logic [255:0] east_in_data1,
  output logic         east_out_valid0,
  output logic [255:0] east_out_data0,
  output logic         east_out_valid1,
  output logic [255:0] east_out_data1,

  input  logic         load_valid,
  input  logic [255:0] load_data,
  output logic         load_ready,

  output logic         result_valid,
  output logic [255:0] result_data,
  output logic         result_last,
  input  logic         result_ready,

  // Address bits 1:0, protection and strobes are ignored, so every write
  // writes all 32 bits of its register.
  input  logic         s_axi_awvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axi_awready,
  input  logic         s_axi_wvalid,
  input  logic [31:0]  s_axi_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axi_wready,
  output logic         s_axi_bvalid,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axi_arready,
  output logic         s_axi_rvalid,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rready,
  output logic         irq,

  input  logic         scan_en,
  // Spine chains 16 to 19 are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Reset registers
  // ---------------------------------------------------------------------------

  logic core_rst_n_q;
  logic axi_rst_n_q;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_n_q <= axi_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Tile signals
  // ---------------------------------------------------------------------------

  logic [3:0]        inner_out_valid;
  logic [3:0][255:0] inner_out_data;
  logic [3:0]        inner_in_valid;
  logic [3:0][255:0] inner_in_data;
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_ready;
  logic [3:0][10:0]  cmd_data;
  logic [3:0]        lane_valid;
  logic [3:0]        lane_ready;
  logic [3:0][63:0]  lane_data;
  logic [3:0]        tile_result_valid;
  logic [3:0]        tile_result_ready;
  logic [3:0][127:0] tile_result_data;
  logic [3:0][1:0]   stat_corrected;
  logic [3:0][1:0]   stat_uncorrected;
  logic [3:0]        inject_arm;
  logic [3:0][5:0]   inject_pos0;
  logic [3:0][5:0]   inject_pos1;
  logic [3:0]        inject_double;
  logic [3:0][3:0]   tile_scan_out;

  // ---------------------------------------------------------------------------
  // Lower row, link 0
  // ---------------------------------------------------------------------------

  ope_tile u_tile0 (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (tile_scan_out[0]),
    .outer_in_valid    (west_in_valid0),
    .outer_in_data     (west_in_data0),
    .inner_out_valid   (inner_out_valid[0]),
    .inner_out_data    (inner_out_data[0]),
    .inner_in_valid    (inner_in_valid[0]),
    .inner_in_data     (inner_in_data[0]),
    .outer_out_valid   (west_out_valid0),
    .outer_out_data    (west_out_data0),
    .cmd_valid         (cmd_valid[0]),
    .cmd_ready         (cmd_ready[0]),
    .cmd_data          (cmd_data[0]),
    .load_valid        (lane_valid[0]),
    .load_ready        (lane_ready[0]),
    .load_data         (lane_data[0]),
    .result_valid      (tile_result_valid[0]),
    .result_ready      (tile_result_ready[0]),
    .result_data       (tile_result_data[0]),
    .stat_corrected    (stat_corrected[0]),
    .stat_uncorrected  (stat_uncorrected[0]),
    .cfg_inject_arm    (inject_arm[0]),
    .cfg_inject_pos0   (inject_pos0[0]),
    .cfg_inject_pos1   (inject_pos1[0]),
    .cfg_inject_double (inject_double[0])
  );

  ope_tile u_tile1 (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (tile_scan_out[1]),
    .outer_in_valid    (east_in_valid0),
    .outer_in_data     (east_in_data0),
    .inner_out_valid   (inner_out_valid[1]),
    .inner_out_data    (inner_out_data[1]),
    .inner_in_valid    (inner_in_valid[1]),
    .inner_in_data     (inner_in_data[1]),
    .outer_out_valid   (east_out_valid0),
    .outer_out_data    (east_out_data0),
    .cmd_valid         (cmd_valid[1]),
    .cmd_ready         (cmd_ready[1]),
    .cmd_data          (cmd_data[1]),
    .load_valid        (lane_valid[1]),
    .load_ready        (lane_ready[1]),
    .load_data         (lane_data[1]),
    .result_valid      (tile_result_valid[1]),
    .result_ready      (tile_result_ready[1]),
    .result_data       (tile_result_data[1]),
    .stat_corrected    (stat_corrected[1]),
    .stat_uncorrected  (stat_uncorrected[1]),
    .cfg_inject_arm    (inject_arm[1]),
    .cfg_inject_pos0   (inject_pos0[1]),
    .cfg_inject_pos1   (inject_pos1[1]),
    .cfg_inject_double (inject_double[1])
  );

  ope_link_stage u_link0_east (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (inner_out_valid[0]),
    .in_data   (inner_out_data[0]),
    .out_valid (inner_in_valid[1]),
    .out_data  (inner_in_data[1])
  );

  ope_link_stage u_link0_west (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (inner_out_valid[1]),
    .in_data   (inner_out_data[1]),
    .out_valid (inner_in_valid[0]),
    .out_data  (inner_in_data[0])
  );

  // ---------------------------------------------------------------------------
  // Upper row, link 1
  // ---------------------------------------------------------------------------

  ope_tile u_tile2 (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (tile_scan_out[2]),
    .outer_in_valid    (west_in_valid1),
    .outer_in_data     (west_in_data1),
    .inner_out_valid   (inner_out_valid[2]),
    .inner_out_data    (inner_out_data[2]),
    .inner_in_valid    (inner_in_valid[2]),
    .inner_in_data     (inner_in_data[2]),
    .outer_out_valid   (west_out_valid1),
    .outer_out_data    (west_out_data1),
    .cmd_valid         (cmd_valid[2]),
    .cmd_ready         (cmd_ready[2]),
    .cmd_data          (cmd_data[2]),
    .load_valid        (lane_valid[2]),
    .load_ready        (lane_ready[2]),
    .load_data         (lane_data[2]),
    .result_valid      (tile_result_valid[2]),
    .result_ready      (tile_result_ready[2]),
    .result_data       (tile_result_data[2]),
    .stat_corrected    (stat_corrected[2]),
    .stat_uncorrected  (stat_uncorrected[2]),
    .cfg_inject_arm    (inject_arm[2]),
    .cfg_inject_pos0   (inject_pos0[2]),
    .cfg_inject_pos1   (inject_pos1[2]),
    .cfg_inject_double (inject_double[2])
  );

  ope_tile u_tile3 (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (tile_scan_out[3]),
    .outer_in_valid    (east_in_valid1),
    .outer_in_data     (east_in_data1),
    .inner_out_valid   (inner_out_valid[3]),
    .inner_out_data    (inner_out_data[3]),
    .inner_in_valid    (inner_in_valid[3]),
    .inner_in_data     (inner_in_data[3]),
    .outer_out_valid   (east_out_valid1),
    .outer_out_data    (east_out_data1),
    .cmd_valid         (cmd_valid[3]),
    .cmd_ready         (cmd_ready[3]),
    .cmd_data          (cmd_data[3]),
    .load_valid        (lane_valid[3]),
    .load_ready        (lane_ready[3]),
    .load_data         (lane_data[3]),
    .result_valid      (tile_result_valid[3]),
    .result_ready      (tile_result_ready[3]),
    .result_data       (tile_result_data[3]),
    .stat_corrected    (stat_corrected[3]),
    .stat_uncorrected  (stat_uncorrected[3]),
    .cfg_inject_arm    (inject_arm[3]),
    .cfg_inject_pos0   (inject_pos0[3]),
    .cfg_inject_pos1   (inject_pos1[3]),
    .cfg_inject_double (inject_double[3])
  );

  ope_link_stage u_link1_east (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (inner_out_valid[2]),
    .in_data   (inner_out_data[2]),
    .out_valid (inner_in_valid[3]),
    .out_data  (inner_in_data[3])
  );

  ope_link_stage u_link1_west (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (inner_out_valid[3]),
    .in_data   (inner_out_data[3]),
    .out_valid (inner_in_valid[2]),
    .out_data  (inner_in_data[2])
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  assign scan_out = {4'b0000, tile_scan_out[3], tile_scan_out[2], tile_scan_out[1], tile_scan_out[0]};

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------

  logic [4:0]  queue_count;
  logic        queue_full;
  logic        desc_push;
  logic [26:0] desc_push_data;
  logic        dispatch_busy;
  logic        merge_busy;
  logic [7:0]  done_tag;
  logic [15:0] done_count;

  ope_axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n_q),
    .axi_rst_n_pin    (axi_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr[11:2]),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr[11:2]),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .irq              (irq),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_q),
    .queue_count      (queue_count),
    .queue_full       (queue_full),
    .pipeline_busy    (dispatch_busy || merge_busy),
    .done_tag         (done_tag),
    .done_count       (done_count),
    .desc_push        (desc_push),
    .desc_data        (desc_push_data),
    .stat_corrected   (stat_corrected),
    .stat_uncorrected (stat_uncorrected),
    .inject_arm       (inject_arm),
    .inject_pos0      (inject_pos0),
    .inject_pos1      (inject_pos1),
    .inject_double    (inject_double)
  );

  // ---------------------------------------------------------------------------
  // Descriptor queue and dispatch
  // ---------------------------------------------------------------------------

  logic        desc_valid;
  logic        desc_ready;
  logic [26:0] desc_data;
  logic        record_valid;
  logic        record_ready;
  logic [20:0] record_data;

  ope_desc_queue u_desc_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n_q),
    .push      (desc_push),
    .push_data (desc_push_data),
    .out_valid (desc_valid),
    .out_ready (desc_ready),
    .out_data  (desc_data),
    .count     (queue_count),
    .full      (queue_full)
  );

  ope_dispatch u_dispatch (
    .clk          (core_clk),
    .rst_n        (core_rst_n_q),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .busy         (dispatch_busy)
  );

  // ---------------------------------------------------------------------------
  // Load and result streams
  // ---------------------------------------------------------------------------

  ope_load_split u_load_split (
    .clk        (core_clk),
    .rst_n      (core_rst_n_q),
    .rst_n_pin  (core_rst_n),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_data  (load_data),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_data  (lane_data)
  );

  ope_result_merge u_result_merge (
    .clk          (core_clk),
    .rst_n        (core_rst_n_q),
    .rst_n_pin    (core_rst_n),
    .tile_valid   (tile_result_valid),
    .tile_ready   (tile_result_ready),
    .tile_data    (tile_result_data),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .done_tag     (done_tag),
    .done_count   (done_count),
    .busy         (merge_busy)
  );

endmodule
