// ============================================================================
// ope_load_split.sv : operand load stream split into tile lanes
// ============================================================================

module ope_load_split #(
  parameter int LANE_DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_pin,
  input  logic             load_valid,
  output logic             load_ready,
  input  logic [255:0]     load_data,
  output logic [3:0]       lane_valid,
  input  logic [3:0]       lane_ready,
  output logic [3:0][63:0] lane_data
);

  localparam int LevelWidth = $clog2(LANE_DEPTH + 1);

  localparam logic [LevelWidth-1:0] StallLimit = LevelWidth'(LANE_DEPTH);
  localparam logic [LevelWidth-1:0] ReadyLimit = LevelWidth'(LANE_DEPTH - 1);

  logic                       load_ready_q;
  logic                       accept;
  logic                       input_valid;
  logic [255:0]               input_data;
  logic [3:0]                 fifo_valid;
  logic [3:0]                 fifo_ready;
  logic [3:0][63:0]           fifo_data;
  logic [3:0]                 fifo_pop;
  logic [3:0]                 unused_fifo_space;
  logic [3:0][LevelWidth-1:0] level;
  logic [3:0][LevelWidth-1:0] level_next;
  logic [3:0]                 lane_has_space;

  assign accept     = load_valid && load_ready_q;
  assign load_ready = load_ready_q;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // The pins reach these two registers and nothing else, because the 450 ps
  // input budget leaves no time for the lane levels. The data register loads
  // every cycle, since a beat in it always moves into the lane FIFOs at the
  // next edge.
  always_ff @(posedge clk) begin
    input_data <= load_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane FIFOs
  // ---------------------------------------------------------------------------

  // A lane level counts the beats in its FIFO. The ready register keeps the
  // FIFO able to take the input register on every edge, so its in_ready is
  // not needed. Three entries carry one beat a cycle, because with lane_ready
  // high a lane holds one beat after each edge, and the other two are kept
  // for the beat that may be taken now and for the one after it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ope_fifo #(
      .WIDTH (64),
      .DEPTH (LANE_DEPTH)
    ) u_lane_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (input_valid),
      .in_ready  (unused_fifo_space[lane]),
      .in_data   (input_data[64*lane+:64]),
      .out_valid (fifo_valid[lane]),
      .out_ready (fifo_ready[lane]),
      .out_data  (fifo_data[lane])
    );

    assign fifo_pop[lane]       = fifo_valid[lane] && fifo_ready[lane];
    assign level_next[lane]     = level[lane] + LevelWidth'(input_valid) - LevelWidth'(fifo_pop[lane]);
    assign lane_has_space[lane] = load_ready_q ? (level_next[lane] < ReadyLimit) : (level_next[lane] < StallLimit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= level_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready register
  // ---------------------------------------------------------------------------

  // The register cannot see whether the beat at the port is taken, so while
  // it is high it keeps an entry for that beat as well as for the next one.
  // It is cleared from the reset pin, one cycle ahead of rst_n, so that
  // load_ready is low in every cycle in which the registered reset is
  // asserted.
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      load_ready_q <= 1'b0;
    end else begin
      load_ready_q <= (lane_has_space == 4'b1111);
    end
  end

  // ---------------------------------------------------------------------------
  // Lower lanes
  // ---------------------------------------------------------------------------

  assign lane_valid[1:0] = fifo_valid[1:0];
  assign lane_data[0]    = fifo_data[0];
  assign lane_data[1]    = fifo_data[1];
  assign fifo_ready[1:0] = lane_ready[1:0];

  // ---------------------------------------------------------------------------
  // Stages to the upper lanes
  // ---------------------------------------------------------------------------

  // Two entries carry one beat a cycle, because a FIFO's in_ready follows its
  // count alone. The long lane_ready wires from the upper tiles then end in
  // this stage and not in the lane levels.
  for (genvar lane = 2; lane < 4; lane++) begin : g_upper
    ope_fifo #(
      .WIDTH (64),
      .DEPTH (2)
    ) u_lane_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (fifo_valid[lane]),
      .in_ready  (fifo_ready[lane]),
      .in_data   (fifo_data[lane]),
      .out_valid (lane_valid[lane]),
      .out_ready (lane_ready[lane]),
      .out_data  (lane_data[lane])
    );
  end

endmodule
