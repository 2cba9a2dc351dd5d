// ============================================================================
// ope_dispatch.sv : batch descriptor to tile command issue
// ============================================================================

module ope_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [26:0]      desc_data,
  output logic [3:0]       cmd_valid,
  input  logic [3:0]       cmd_ready,
  output logic [3:0][10:0] cmd_data,
  output logic             record_valid,
  input  logic             record_ready,
  output logic [20:0]      record_data,
  output logic             busy
);

  logic        active;
  logic        record_pending;
  logic [10:0] shape;
  logic [7:0]  tag;
  logic [7:0]  groups_left;
  logic [3:0]  issue_valid;
  logic [3:0]  issue_ready;
  logic [10:0] issue_shape;
  logic [3:0]  stage_valid;
  logic        issue;

  assign desc_ready = !active;
  assign issue      = active && !record_pending && (issue_valid == 4'b0000);

  // ---------------------------------------------------------------------------
  // Current batch
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (desc_valid && !active) begin
      shape <= desc_data[10:0];
      tag   <= desc_data[18:11];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      record_pending <= 1'b0;
      groups_left    <= '0;
    end else begin
      if (desc_valid && !active) begin
        active         <= 1'b1;
        record_pending <= 1'b1;
        groups_left    <= desc_data[26:19];
      end else begin
        if (record_valid && record_ready) begin
          record_pending <= 1'b0;
        end

        if (issue) begin
          groups_left <= groups_left - 1'b1;
          active      <= (groups_left != 8'd0);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Batch record
  // ---------------------------------------------------------------------------

  // The record holds the index of the batch's last result beat, two beats
  // per block: 2 * G * (M/2) * (N/2) - 1. The block total is kept to 12 bits
  // because its largest value, 4096, wraps to zero and still gives the right
  // last block after the subtraction.
  logic [4:0]  block_rows;
  logic [4:0]  block_columns;
  logic [4:0]  blocks;
  logic [11:0] group_count;
  logic [11:0] block_total;
  logic [11:0] last_block;

  assign block_rows    = {3'b000, shape[1:0]} + 5'd1;
  assign block_columns = {3'b000, shape[3:2]} + 5'd1;
  assign blocks        = block_rows * block_columns;
  assign group_count   = {4'b0000, groups_left} + 12'd1;
  assign block_total   = {7'b0000000, blocks} * group_count;
  assign last_block    = block_total - 12'd1;

  assign record_valid = record_pending;
  assign record_data  = {tag, last_block, 1'b1};

  // ---------------------------------------------------------------------------
  // Command issue
  // ---------------------------------------------------------------------------

  // Every tile keeps its own valid until it takes the command, and the next
  // group issues only when all four have taken the current one.
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_shape <= shape;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 4'b0000;
    end else if (issue) begin
      issue_valid <= 4'b1111;
    end else begin
      issue_valid <= issue_valid & ~issue_ready;
    end
  end

  assign cmd_valid[1:0]   = issue_valid[1:0];
  assign cmd_data[0]      = issue_shape;
  assign cmd_data[1]      = issue_shape;
  assign issue_ready[1:0] = cmd_ready[1:0];
  assign stage_valid[1:0] = 2'b00;

  // ---------------------------------------------------------------------------
  // Stages to the upper tiles
  // ---------------------------------------------------------------------------

  for (genvar tile = 2; tile < 4; tile++) begin : g_upper
    ope_fifo #(
      .WIDTH (11),
      .DEPTH (2)
    ) u_cmd_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (issue_valid[tile]),
      .in_ready  (issue_ready[tile]),
      .in_data   (issue_shape),
      .out_valid (stage_valid[tile]),
      .out_ready (cmd_ready[tile]),
      .out_data  (cmd_data[tile])
    );

    assign cmd_valid[tile] = stage_valid[tile];
  end

  assign busy = active || (issue_valid != 4'b0000) || (stage_valid != 4'b0000);

endmodule
