// ============================================================================
// readout_equiv.sv : equivalence of the readout and a variant of it
// ============================================================================
// The readout (gold) and a renamed copy with one change (variant, written by
// make_variant.py) see the same inputs. Both start from zeros and are reset
// in the first cycle, as the specification requires before use; after that
// every input, reset included, is free. The outputs must agree in every
// cycle, valid or not. The remaining assertions are the invariants that let
// induction close: the readout's occupancy counts the blocks in its two
// stages and in the result FIFO and never passes the FIFO's depth, the
// FIFO's flags follow its count, and the two copies hold the same state but
// for the FIFO's not_full, which in the variant may read 1 only while the
// FIFO is full.

module readout_equiv (
  input logic             clk,
  input logic             rst_n,
  input logic [2:0]       head_slot,
  input logic [1:0]       head_m_code,
  input logic [1:0]       head_n_code,
  input logic [3:0]       head_shift,
  input logic [3:0]       acc_complete,
  input logic [3:0][2:0]  acc_owner,
  input logic [3:0][3:0]  acc_block,
  input logic [3:0][27:0] block_real,
  input logic [3:0][27:0] block_imag,
  input logic             result_ready
);

  logic         gold_take,         variant_take;
  logic [1:0]   gold_take_slot,    variant_take_slot;
  logic         gold_retire,       variant_retire;
  logic         gold_result_valid, variant_result_valid;
  logic [127:0] gold_result_data,  variant_result_data;

  ope_readout gold (
    .clk, .rst_n, .head_slot, .head_m_code, .head_n_code, .head_shift,
    .acc_complete, .acc_owner, .acc_block,
    .take         (gold_take),
    .take_slot    (gold_take_slot),
    .block_real, .block_imag,
    .retire       (gold_retire),
    .result_valid (gold_result_valid),
    .result_ready,
    .result_data  (gold_result_data)
  );

  variant_readout variant (
    .clk, .rst_n, .head_slot, .head_m_code, .head_n_code, .head_shift,
    .acc_complete, .acc_owner, .acc_block,
    .take         (variant_take),
    .take_slot    (variant_take_slot),
    .block_real, .block_imag,
    .retire       (variant_retire),
    .result_valid (variant_result_valid),
    .result_ready,
    .result_data  (variant_result_data)
  );

  // ---------------------------------------------------------------------------
  // Start: zeros, then one reset cycle
  // ---------------------------------------------------------------------------

  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // The claim: the outputs agree in every cycle
  // ---------------------------------------------------------------------------

  always_comb begin
    outputs_agree: assert (gold_take == variant_take && gold_take_slot == variant_take_slot &&
                           gold_retire == variant_retire && gold_result_valid == variant_result_valid &&
                           gold_result_data == variant_result_data);
  end

  // The change is reached: the variant's not_full differs from the readout's
  // while the FIFO is full (the reach task of readout_equiv.sby covers it).
  always_comb begin
    change_reached: cover (started && gold.u_result_fifo.count == 3'd4 &&
                           gold.u_result_fifo.not_full != variant.u_result_fifo.not_full);
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  logic [2:0] gold_count;
  logic [2:0] blocks_held;

  assign gold_count  = gold.u_result_fifo.count;
  assign blocks_held = 3'(gold.shift_valid) + 3'(gold.final_valid) + gold_count;

  always_comb begin
    if (started) begin
      occupancy_bound: assert (gold.occupancy <= 3'd4);
      occupancy_count: assert (gold.occupancy == blocks_held);
      fifo_flags: assert (gold_count <= 3'd4 && gold.u_result_fifo.not_full == (gold_count != 3'd4) &&
                          gold.u_result_fifo.not_empty == (gold_count != 3'd0));
      fifo_pointers: assert (gold.u_result_fifo.write_pointer == 2'(gold.u_result_fifo.read_pointer + gold_count));
      variant_not_full: assert (gold_count == 3'd4 || variant.u_result_fifo.not_full);
      same_state: assert (gold.expected_block == variant.expected_block &&
                          gold.occupancy == variant.occupancy &&
                          gold.shift_valid == variant.shift_valid &&
                          gold.shifted == variant.shifted &&
                          gold.round_bit == variant.round_bit &&
                          gold.final_valid == variant.final_valid &&
                          gold.final_data == variant.final_data &&
                          gold.u_result_fifo.write_pointer == variant.u_result_fifo.write_pointer &&
                          gold.u_result_fifo.read_pointer == variant.u_result_fifo.read_pointer &&
                          gold.u_result_fifo.count == variant.u_result_fifo.count &&
                          gold.u_result_fifo.not_empty == variant.u_result_fifo.not_empty);
      for (int entry = 0; entry < 4; entry++) begin
        assert (gold.u_result_fifo.storage[entry] == variant.u_result_fifo.storage[entry]);
      end
    end
  end

endmodule
