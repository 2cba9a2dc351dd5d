// ============================================================================
// scan_check_tb.sv : scan shift through every chain of a netlist
// ============================================================================
`timescale 1ns/1ps

module scan_check_tb;

  localparam int Chains = `SCAN_CHAINS;

  int cycles = 2048;

  // ---------------------------------------------------------------------------
  // Clock and shift pattern
  // ---------------------------------------------------------------------------

  // Shift runs at the specification's 100 MHz on both clocks, with their
  // edges made in one process so that neither clock trails the other.
  logic core_clk = 1'b0;

`ifdef SCAN_CLUSTER
  logic axi_clk = 1'b0;

  always #5 begin
    core_clk = ~core_clk;
    axi_clk  = ~axi_clk;
  end
`else
  always #5 core_clk = ~core_clk;
`endif

  // Each chain gets its own 16-bit LFSR sequence, so a chain's delay is
  // unique within the window and two chains swapped are told apart.
  logic [15:0]       lfsr [Chains];
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

`ifdef SCAN_CLUSTER
  ope_cluster u_design (
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .core_rst_n      (1'b1),
    .axi_rst_n       (1'b1),
    .west_in_valid0  (1'b0),
    .west_in_data0   (256'd0),
    .west_in_valid1  (1'b0),
    .west_in_data1   (256'd0),
    .west_out_valid0 (),
    .west_out_data0  (),
    .west_out_valid1 (),
    .west_out_data1  (),
    .east_in_valid0  (1'b0),
    .east_in_data0   (256'd0),
    .east_in_valid1  (1'b0),
    .east_in_data1   (256'd0),
    .east_out_valid0 (),
    .east_out_data0  (),
    .east_out_valid1 (),
    .east_out_data1  (),
    .load_valid      (1'b0),
    .load_data       (256'd0),
    .load_ready      (),
    .result_valid    (),
    .result_data     (),
    .result_last     (),
    .result_ready    (1'b1),
    .s_axi_awvalid   (1'b0),
    .s_axi_awaddr    (12'd0),
    .s_axi_awprot    (3'd0),
    .s_axi_awready   (),
    .s_axi_wvalid    (1'b0),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_wready    (),
    .s_axi_bvalid    (),
    .s_axi_bresp     (),
    .s_axi_bready    (1'b1),
    .s_axi_arvalid   (1'b0),
    .s_axi_araddr    (12'd0),
    .s_axi_arprot    (3'd0),
    .s_axi_arready   (),
    .s_axi_rvalid    (),
    .s_axi_rdata     (),
    .s_axi_rresp     (),
    .s_axi_rready    (1'b1),
    .irq             (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

`else
  ope_tile u_design (
    .core_clk          (core_clk),
    .rst_n             (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .outer_in_valid    (1'b0),
    .outer_in_data     (256'd0),
    .inner_out_valid   (),
    .inner_out_data    (),
    .inner_in_valid    (1'b0),
    .inner_in_data     (256'd0),
    .outer_out_valid   (),
    .outer_out_data    (),
    .cmd_valid         (1'b0),
    .cmd_ready         (),
    .cmd_data          (11'd0),
    .load_valid        (1'b0),
    .load_ready        (),
    .load_data         (64'd0),
    .result_valid      (),
    .result_ready      (1'b1),
    .result_data       (),
    .stat_corrected    (),
    .stat_uncorrected  (),
    .cfg_inject_arm    (1'b0),
    .cfg_inject_pos0   (6'd0),
    .cfg_inject_pos1   (6'd0),
    .cfg_inject_double (1'b0)
  );
`endif

  // ---------------------------------------------------------------------------
  // Shift and record
  // ---------------------------------------------------------------------------

  // Each line holds the bits applied at falling edge t and the outputs seen
  // just before them, so a bit applied at edge t leaves an L-flop chain at
  // edge t + L.
  int                trace;
  logic [Chains-1:0] observed;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    trace = $fopen("scan_trace.txt", "w");
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      observed = scan_out;
      for (int chain = 0; chain < Chains; chain++) begin
        lfsr[chain]    = lfsr_next(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
      end
      $fwrite(trace, "%0d %b %b\n", cycle, scan_in, observed);
    end
    $fclose(trace);
    $display("scan check: shifted %0d cycles into %0d chains", cycles, Chains);
    $finish;
  end

endmodule
