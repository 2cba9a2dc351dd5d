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

  localparam logic [LevelWidth-1:0] LevelLimit = LevelWidth'(LANE_DEPTH);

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

  // The data register loads every cycle. A beat in it always moves into the
  // lane FIFOs at the next edge, so only the valid bit needs the handshake.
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

  // A lane level counts the beats accepted at the port and not yet popped
  // from its FIFO, the input register included. With every level at most
  // LANE_DEPTH the FIFO always has room for the input register, so its
  // in_ready is not needed. Three entries keep one beat per cycle flowing
  // across the two-cycle loop from load_ready to the lane pop.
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
    assign level_next[lane]     = level[lane] + LevelWidth'(accept) - LevelWidth'(fifo_pop[lane]);
    assign lane_has_space[lane] = (level_next[lane] < LevelLimit);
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

  // Cleared from the reset pin, one cycle ahead of rst_n, so that load_ready
  // is low in every cycle in which the registered reset is asserted.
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
