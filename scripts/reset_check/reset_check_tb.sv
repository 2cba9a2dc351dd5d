// ============================================================================
// reset_check_tb.sv : unknown control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module reset_check_tb;

  localparam int CoreResetCycles = 8;
  localparam int AxiResetCycles  = 4;
  localparam int Outputs         = 22;

  int check_cycles = 300;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // Both edges are made by blocking assignments in one process, so flops on
  // either clock sample the values from before their common rising edge.
  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;

  initial begin
    forever begin
      #0.5;
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #0.5;
      core_clk = 1'b0;
    end
  end

  logic core_rst_n = 1'b0;
  logic axi_rst_n  = 1'b0;
  int   core_edges = 0;
  int   axi_edges  = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge axi_clk) begin
    axi_edges <= axi_edges + 1;
  end

  // Each reset is released half a core cycle after the last edge that must
  // sample it low, so it lasts exactly its minimum length.
  always @(negedge core_clk) begin
    if (core_edges >= CoreResetCycles) begin
      core_rst_n <= 1'b1;
    end
    if (axi_edges >= AxiResetCycles) begin
      axi_rst_n <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster
  // ---------------------------------------------------------------------------

  logic         west_out_valid0;
  logic [255:0] west_out_data0;
  logic         west_out_valid1;
  logic [255:0] west_out_data1;
  logic         east_out_valid0;
  logic [255:0] east_out_data0;
  logic         east_out_valid1;
  logic [255:0] east_out_data1;
  logic         load_ready;
  logic         result_valid;
  logic [255:0] result_data;
  logic         result_last;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [19:0]  scan_out;

  ope_cluster u_cluster (
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .west_in_valid0  (1'b0),
    .west_in_data0   (256'd0),
    .west_in_valid1  (1'b0),
    .west_in_data1   (256'd0),
    .west_out_valid0 (west_out_valid0),
    .west_out_data0  (west_out_data0),
    .west_out_valid1 (west_out_valid1),
    .west_out_data1  (west_out_data1),
    .east_in_valid0  (1'b0),
    .east_in_data0   (256'd0),
    .east_in_valid1  (1'b0),
    .east_in_data1   (256'd0),
    .east_out_valid0 (east_out_valid0),
    .east_out_data0  (east_out_data0),
    .east_out_valid1 (east_out_valid1),
    .east_out_data1  (east_out_data1),
    .load_valid      (1'b0),
    .load_data       (256'd0),
    .load_ready      (load_ready),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_last     (result_last),
    .result_ready    (1'b1),
    .s_axi_awvalid   (1'b0),
    .s_axi_awaddr    (12'd0),
    .s_axi_awprot    (3'd0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wvalid    (1'b0),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bready    (1'b1),
    .s_axi_arvalid   (1'b0),
    .s_axi_araddr    (12'd0),
    .s_axi_arprot    (3'd0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rready    (1'b1),
    .irq             (irq),
    .scan_en         (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Tile alone
  // ---------------------------------------------------------------------------

  logic         tile_inner_out_valid;
  logic [255:0] tile_inner_out_data;
  logic         tile_outer_out_valid;
  logic [255:0] tile_outer_out_data;
  logic         tile_cmd_ready;
  logic         tile_load_ready;
  logic         tile_result_valid;
  logic [127:0] tile_result_data;
  logic [1:0]   tile_stat_corrected;
  logic [1:0]   tile_stat_uncorrected;
  logic [3:0]   tile_scan_out;

  ope_tile u_tile (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (tile_scan_out),
    .outer_in_valid    (1'b0),
    .outer_in_data     (256'd0),
    .inner_out_valid   (tile_inner_out_valid),
    .inner_out_data    (tile_inner_out_data),
    .inner_in_valid    (1'b0),
    .inner_in_data     (256'd0),
    .outer_out_valid   (tile_outer_out_valid),
    .outer_out_data    (tile_outer_out_data),
    .cmd_valid         (1'b0),
    .cmd_ready         (tile_cmd_ready),
    .cmd_data          (11'd0),
    .load_valid        (1'b0),
    .load_ready        (tile_load_ready),
    .load_data         (64'd0),
    .result_valid      (tile_result_valid),
    .result_ready      (1'b1),
    .result_data       (tile_result_data),
    .stat_corrected    (tile_stat_corrected),
    .stat_uncorrected  (tile_stat_uncorrected),
    .cfg_inject_arm    (1'b0),
    .cfg_inject_pos0   (6'd0),
    .cfg_inject_pos1   (6'd0),
    .cfg_inject_double (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------

  string names         [Outputs];
  int    unknown_count [Outputs];
  int    first_unknown [Outputs];

  task automatic sample(input int index, input string name, input logic is_unknown, input int cycle);
    names[index] = name;
    if (is_unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_count[index] = unknown_count[index] + 1;
    end
  endtask

  // Outputs are sampled at the falling edge, away from both rising edges.
  // Cycle 0 follows the first rising edge that samples both resets high.
  int  cycle    = 0;
  logic checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      sample(0,  "ope_cluster.load_ready",      $isunknown(load_ready),      cycle);
      sample(1,  "ope_cluster.result_valid",    $isunknown(result_valid),    cycle);
      sample(2,  "ope_cluster.result_last",     $isunknown(result_last),     cycle);
      sample(3,  "ope_cluster.west_out_valid0", $isunknown(west_out_valid0), cycle);
      sample(4,  "ope_cluster.west_out_valid1", $isunknown(west_out_valid1), cycle);
      sample(5,  "ope_cluster.east_out_valid0", $isunknown(east_out_valid0), cycle);
      sample(6,  "ope_cluster.east_out_valid1", $isunknown(east_out_valid1), cycle);
      sample(7,  "ope_cluster.s_axi_awready",   $isunknown(s_axi_awready),   cycle);
      sample(8,  "ope_cluster.s_axi_wready",    $isunknown(s_axi_wready),    cycle);
      sample(9,  "ope_cluster.s_axi_bvalid",    $isunknown(s_axi_bvalid),    cycle);
      sample(10, "ope_cluster.s_axi_arready",   $isunknown(s_axi_arready),   cycle);
      sample(11, "ope_cluster.s_axi_rvalid",    $isunknown(s_axi_rvalid),    cycle);
      sample(12, "ope_cluster.irq",             $isunknown(irq),             cycle);
      sample(13, "ope_cluster.scan_out",        $isunknown(scan_out),        cycle);
      sample(14, "ope_tile.inner_out_valid",    $isunknown(tile_inner_out_valid),  cycle);
      sample(15, "ope_tile.outer_out_valid",    $isunknown(tile_outer_out_valid),  cycle);
      sample(16, "ope_tile.cmd_ready",          $isunknown(tile_cmd_ready),        cycle);
      sample(17, "ope_tile.load_ready",         $isunknown(tile_load_ready),       cycle);
      sample(18, "ope_tile.result_valid",       $isunknown(tile_result_valid),     cycle);
      sample(19, "ope_tile.stat_corrected",     $isunknown(tile_stat_corrected),   cycle);
      sample(20, "ope_tile.stat_uncorrected",   $isunknown(tile_stat_uncorrected), cycle);
      sample(21, "ope_tile.scan_out",           $isunknown(tile_scan_out),         cycle);
      cycle = cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Run and verdict
  // ---------------------------------------------------------------------------

  int failures;
  int unknown_at_start;

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    for (int index = 0; index < Outputs; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end

    // Every register must start unknown, or the check proves nothing.
    #0.25;
    unknown_at_start = $isunknown(load_ready) + $isunknown(result_valid) + $isunknown(s_axi_bvalid)
                     + $isunknown(west_out_valid0) + $isunknown(tile_cmd_ready) + $isunknown(tile_result_valid);
    $display("reset check: %0d of 6 sampled outputs unknown before the first clock edge", unknown_at_start);

    wait (core_rst_n && axi_rst_n);
    $display("reset check: core reset %0d core cycles, AXI reset %0d AXI cycles, released at %0.1f ns",
             CoreResetCycles, AxiResetCycles, $realtime);
    checking = 1'b1;
    wait (cycle == check_cycles);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index < Outputs; index++) begin
      if (unknown_count[index] != 0) begin
        $display("reset check: %-28s unknown in %0d of %0d cycles, first at cycle %0d",
                 names[index], unknown_count[index], check_cycles, first_unknown[index]);
        failures++;
      end else begin
        $display("reset check: %-28s known in all %0d cycles", names[index], check_cycles);
      end
    end
    $display("reset check: %0d outputs over %0d cycles after reset", Outputs, check_cycles);
    if (unknown_at_start == 0) begin
      $display("reset check: the simulation did not start from unknown state");
      failures++;
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL %0d", failures);
    end
    $finish;
  end

endmodule
