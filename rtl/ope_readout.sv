// ============================================================================
// ope_readout.sv : in-order block readout, rounding and result FIFO
// ============================================================================

module ope_readout (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [2:0]       head_slot,
  input  logic [1:0]       head_m_code,
  input  logic [1:0]       head_n_code,
  input  logic [3:0]       head_shift,

  input  logic [3:0]       acc_complete,
  input  logic [3:0][2:0]  acc_owner,
  input  logic [3:0][3:0]  acc_block,
  output logic             take,
  output logic [1:0]       take_slot,
  input  logic [3:0][27:0] block_real,
  input  logic [3:0][27:0] block_imag,
  output logic             retire,

  output logic             result_valid,
  input  logic             result_ready,
  output logic [127:0]     result_data
);

  localparam int Depth = 4;

  // ---------------------------------------------------------------------------
  // Block order
  // ---------------------------------------------------------------------------

  // Blocks leave in product order and row-major block order, so readout waits
  // for the head product's next block even when a younger one is complete.
  logic [3:0] expected_block;
  logic [3:0] last_block;
  logic [3:0] match;
  logic [2:0] occupancy;
  logic       room;
  logic       result_taken;

  for (genvar slot = 0; slot < 4; slot++) begin : g_match
    assign match[slot] = acc_complete[slot] && (acc_owner[slot] == head_slot) && (acc_block[slot] == expected_block);
  end

  assign last_block = 4'(({3'd0, head_m_code} + 5'd1) * ({3'd0, head_n_code} + 5'd1) - 5'd1);
  assign room       = (occupancy != 3'(Depth));
  assign take       = (match != 4'd0) && room;
  assign retire     = take && (expected_block == last_block);

  always_comb begin
    take_slot = 2'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (match[slot]) begin
        take_slot = 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_block <= 4'd0;
    end else if (retire) begin
      expected_block <= 4'd0;
    end else if (take) begin
      expected_block <= expected_block + 4'd1;
    end
  end

  // Occupancy counts blocks in the two stages below and in the FIFO, so the
  // FIFO never refuses a block.
  assign result_taken = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
    end else begin
      occupancy <= occupancy + 3'(take) - 3'(result_taken);
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Rounding half up after an arithmetic shift by s adds bit s-1 of the
  // unshifted value, which the mask selects (none for s = 0).
  logic             shift_valid;
  logic [27:0]      round_mask;
  logic [7:0][27:0] component;
  logic [7:0][27:0] shifted;
  logic [7:0]       round_bit;

  assign round_mask = 28'(29'd1 << head_shift) >> 1;

  for (genvar position = 0; position < 4; position++) begin : g_component
    assign component[2*position]   = block_real[position];
    assign component[2*position+1] = block_imag[position];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= take;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_shift
    always_ff @(posedge clk) begin
      if (take) begin
        shifted[index]   <= 28'(signed'(component[index]) >>> head_shift);
        round_bit[index] <= |(component[index] & round_mask);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round and saturate
  // ---------------------------------------------------------------------------

  logic             final_valid;
  logic [7:0][15:0] saturated;
  logic [127:0]     final_data;

  for (genvar index = 0; index < 8; index++) begin : g_saturate
    logic signed [27:0] rounded;

    assign rounded = signed'(shifted[index]) + 28'(round_bit[index]);

    always_comb begin
      if (rounded > 28'sd32767) begin
        saturated[index] = 16'h7fff;
      end else if (rounded < -28'sd32768) begin
        saturated[index] = 16'h8000;
      end else begin
        saturated[index] = rounded[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      final_data <= saturated;
    end
  end

  // ---------------------------------------------------------------------------
  // Result FIFO
  // ---------------------------------------------------------------------------

  logic fifo_valid;
  logic unused_fifo_ready;

  ope_fifo #(
    .WIDTH (128),
    .DEPTH (Depth)
  ) u_result_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (final_valid),
    .in_ready  (unused_fifo_ready),
    .in_data   (final_data),
    .out_valid (fifo_valid),
    .out_ready (result_ready && rst_n),
    .out_data  (result_data)
  );

  assign result_valid = fifo_valid && rst_n;

endmodule
