// ============================================================================
// ope_bank_sched.sv : compute step and load write arbitration
// ============================================================================

module ope_bank_sched #(
  parameter int STEP_CYCLES = 1
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      slot_valid,
  input  logic [7:0]      slot_loaded,
  input  logic [7:0]      slot_pair,
  input  logic [7:0][1:0] slot_m_code,
  input  logic [7:0][1:0] slot_n_code,
  input  logic [7:0][2:0] slot_k_last,
  input  logic [2:0]      head_slot,

  input  logic [3:0]      acc_busy,
  input  logic [3:0][2:0] acc_owner,
  output logic            allocate,
  output logic [1:0]      allocate_slot,
  output logic [2:0]      allocate_owner,
  output logic [3:0]      allocate_block,

  input  logic            write_pending,
  input  logic [1:0]      write_bank,
  input  logic [7:0]      write_address,
  output logic            write_grant,

  output logic [3:0]      bank_read,
  output logic [3:0]      bank_write,
  output logic [3:0][7:0] bank_address,

  output logic            step_valid,
  output logic            step_pair,
  output logic [1:0]      step_slot,
  output logic            step_first,
  output logic            step_last,
  output logic            issued_valid,
  output logic [2:0]      issued_slot
);

  // Returns the first request in age order, which starts at the head slot and
  // wraps. Requests at or above the head are placed below the others.
  function automatic logic [7:0] oldest_first(input logic [7:0] request, input logic [7:0] from_head);
    logic [15:0] ordered;
    logic [15:0] earlier;
    logic [15:0] first;
    ordered    = {request, request & from_head};
    earlier[0] = 1'b0;
    for (int index = 1; index < 16; index++) begin
      earlier[index] = earlier[index-1] | ordered[index-1];
    end
    first = ordered & ~earlier;
    return first[7:0] | first[15:8];
  endfunction

  // ---------------------------------------------------------------------------
  // Per-product step state
  // ---------------------------------------------------------------------------

  logic [7:0][1:0] block_row;
  logic [7:0][1:0] block_column;
  logic [7:0][2:0] depth;
  logic [7:0][3:0] block_index;
  logic [7:0][4:0] column_offset;
  logic [7:0][4:0] row_offset;
  logic [7:0][1:0] held_slot;
  logic [7:0]      issued_all;

  logic [7:0]      depth_start;
  logic [7:0]      depth_end;
  logic [7:0]      product_end;

  for (genvar slot = 0; slot < 8; slot++) begin : g_flags
    assign depth_start[slot] = (depth[slot] == 3'd0);
    assign depth_end[slot]   = (depth[slot] == slot_k_last[slot]);
    assign product_end[slot] = depth_end[slot] && (block_column[slot] == slot_n_code[slot]) && (block_row[slot] == slot_m_code[slot]);
  end

  // ---------------------------------------------------------------------------
  // Accumulator slot availability
  // ---------------------------------------------------------------------------

  // The oldest resident product may take any free block slot. Younger
  // products together hold at most two, so two stay reserved for the oldest.
  logic [3:0] younger_busy;
  logic       younger_room;
  logic       free_any;
  logic [1:0] free_slot;

  for (genvar slot = 0; slot < 4; slot++) begin : g_younger
    assign younger_busy[slot] = acc_busy[slot] && (acc_owner[slot] != head_slot);
  end

  assign younger_room = ((younger_busy & (younger_busy - 4'd1)) == 4'd0);
  assign free_any     = !(&acc_busy);

  always_comb begin
    free_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!acc_busy[slot]) begin
        free_slot = 2'(slot);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Half-array hold
  // ---------------------------------------------------------------------------

  // With a half array each step keeps the MACs for two cycles, so no step
  // issues in the cycle after one did. The banks are then free for loads.
  logic issue;
  logic hold;

  if (STEP_CYCLES == 2) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= 1'b0;
      end else begin
        hold <= issue;
      end
    end
  end else begin : g_no_hold
    assign hold = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  logic [7:0] from_head;
  logic [7:0] candidate;

  assign from_head = ~((8'd1 << head_slot) - 8'd1);

  for (genvar slot = 0; slot < 8; slot++) begin : g_candidate
    logic may_allocate;

    assign may_allocate    = free_any && ((3'(slot) == head_slot) || younger_room);
    assign candidate[slot] = !hold && slot_valid[slot] && slot_loaded[slot] && !issued_all[slot] && (!depth_start[slot] || may_allocate);
  end

  // ---------------------------------------------------------------------------
  // Oldest candidate of each pair
  // ---------------------------------------------------------------------------

  // Both pairs are searched in parallel, and each lane gathers its product's
  // addresses and flags before the final choice, which then only selects.
  logic [1:0][7:0] pick;
  logic [1:0]      found;
  logic [1:0][2:0] lane_index;
  logic [1:0][7:0] lane_column_address;
  logic [1:0][7:0] lane_row_address;
  logic [1:0][1:0] lane_held;
  logic [1:0][3:0] lane_block;
  logic [1:0]      lane_first;
  logic [1:0]      lane_last;
  logic [1:0]      lane_product_end;

  assign pick[0] = oldest_first(candidate & ~slot_pair, from_head);
  assign pick[1] = oldest_first(candidate & slot_pair, from_head);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign found[lane]            = (pick[lane] != 8'd0);
    assign lane_first[lane]       = |(pick[lane] & depth_start);
    assign lane_last[lane]        = |(pick[lane] & depth_end);
    assign lane_product_end[lane] = |(pick[lane] & product_end);

    always_comb begin
      lane_index[lane]          = 3'd0;
      lane_held[lane]           = 2'd0;
      lane_block[lane]          = 4'd0;
      lane_column_address[lane] = 8'd0;
      lane_row_address[lane]    = 8'd0;
      for (int slot = 0; slot < 8; slot++) begin
        if (pick[lane][slot]) begin
          lane_index[lane]          = lane_index[lane] | 3'(slot);
          lane_held[lane]           = lane_held[lane] | held_slot[slot];
          lane_block[lane]          = lane_block[lane] | block_index[slot];
          lane_column_address[lane] = lane_column_address[lane] | {3'(slot), column_offset[slot]};
          lane_row_address[lane]    = lane_row_address[lane] | {3'(slot), row_offset[slot]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Choice between the oldest product and a load
  // ---------------------------------------------------------------------------

  // A waiting load word that falls in the oldest product's pair lets the
  // oldest ready product of the other pair issue instead, so the load writes.
  logic [7:0] pick_any;
  logic       oldest_pair;
  logic       conflict;
  logic [1:0] issue_lane;
  logic [7:0] chosen;

  assign pick_any    = oldest_first(candidate, from_head);
  assign oldest_pair = |(pick_any & slot_pair);
  assign conflict    = write_pending && (write_bank[1] == oldest_pair);

  always_comb begin
    if (found == 2'b00) begin
      issue_lane  = 2'b00;
      write_grant = write_pending;
    end else if (conflict && found[!oldest_pair]) begin
      issue_lane  = oldest_pair ? 2'b01 : 2'b10;
      write_grant = 1'b1;
    end else begin
      issue_lane  = oldest_pair ? 2'b10 : 2'b01;
      write_grant = write_pending && !conflict;
    end
  end

  assign chosen = (pick[0] & {8{issue_lane[0]}}) | (pick[1] & {8{issue_lane[1]}});

  // ---------------------------------------------------------------------------
  // Chosen step
  // ---------------------------------------------------------------------------

  logic       chosen_pair;
  logic       chosen_first;
  logic       chosen_last;
  logic       chosen_product_end;
  logic [2:0] chosen_index;
  logic [1:0] chosen_held;
  logic [3:0] chosen_block;

  assign issue              = (issue_lane != 2'b00);
  assign chosen_pair        = issue_lane[1];
  assign chosen_first       = |(issue_lane & lane_first);
  assign chosen_last        = |(issue_lane & lane_last);
  assign chosen_product_end = |(issue_lane & lane_product_end);
  assign chosen_index       = issue_lane[1] ? lane_index[1] : lane_index[0];
  assign chosen_held        = issue_lane[1] ? lane_held[1] : lane_held[0];
  assign chosen_block       = issue_lane[1] ? lane_block[1] : lane_block[0];

  assign allocate       = issue && chosen_first;
  assign allocate_slot  = free_slot;
  assign allocate_owner = chosen_index;
  assign allocate_block = chosen_block;

  // ---------------------------------------------------------------------------
  // Bank requests
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int Lane = bank / 2;

    assign bank_write[bank]   = write_grant && (write_bank == 2'(bank));
    assign bank_read[bank]    = issue_lane[Lane];
    assign bank_address[bank] = bank_write[bank] ? write_address : ((bank % 2) == 1 ? lane_row_address[Lane] : lane_column_address[Lane]);
  end

  // ---------------------------------------------------------------------------
  // Step state update
  // ---------------------------------------------------------------------------

  // A slot's state is cleared while the slot is empty, which also covers
  // reset because the command queue clears every slot.
  for (genvar slot = 0; slot < 8; slot++) begin : g_state
    logic       column_end;
    logic       row_end;
    logic [2:0] m_half;
    logic [2:0] n_half;

    assign column_end = (block_column[slot] == slot_n_code[slot]);
    assign row_end    = (block_row[slot] == slot_m_code[slot]);
    assign m_half     = {1'b0, slot_m_code[slot]} + 3'd1;
    assign n_half     = {1'b0, slot_n_code[slot]} + 3'd1;

    always_ff @(posedge clk) begin
      if (!slot_valid[slot]) begin
        block_row[slot]     <= 2'd0;
        block_column[slot]  <= 2'd0;
        depth[slot]         <= 3'd0;
        block_index[slot]   <= 4'd0;
        column_offset[slot] <= 5'd0;
        row_offset[slot]    <= 5'd0;
        issued_all[slot]    <= 1'b0;
      end else if (chosen[slot]) begin
        if (!depth_end[slot]) begin
          depth[slot]         <= depth[slot] + 3'd1;
          column_offset[slot] <= column_offset[slot] + 5'(m_half);
          row_offset[slot]    <= row_offset[slot] + 5'(n_half);
        end else if (!column_end) begin
          depth[slot]         <= 3'd0;
          block_column[slot]  <= block_column[slot] + 2'd1;
          block_index[slot]   <= block_index[slot] + 4'd1;
          column_offset[slot] <= 5'(block_row[slot]);
          row_offset[slot]    <= 5'(block_column[slot]) + 5'd1;
        end else if (!row_end) begin
          depth[slot]         <= 3'd0;
          block_column[slot]  <= 2'd0;
          block_row[slot]     <= block_row[slot] + 2'd1;
          block_index[slot]   <= block_index[slot] + 4'd1;
          column_offset[slot] <= 5'(block_row[slot]) + 5'd1;
          row_offset[slot]    <= 5'd0;
        end else begin
          depth[slot]         <= 3'd0;
          block_column[slot]  <= 2'd0;
          block_row[slot]     <= 2'd0;
          block_index[slot]   <= 4'd0;
          column_offset[slot] <= 5'd0;
          row_offset[slot]    <= 5'd0;
          issued_all[slot]    <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (chosen[slot] && depth_start[slot]) begin
        held_slot[slot] <= free_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issued step register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid   <= 1'b0;
      issued_valid <= 1'b0;
    end else begin
      step_valid   <= issue;
      issued_valid <= issue && chosen_product_end;
    end
  end

  always_ff @(posedge clk) begin
    step_pair   <= chosen_pair;
    step_slot   <= chosen_first ? free_slot : chosen_held;
    step_first  <= chosen_first;
    step_last   <= chosen_last;
    issued_slot <= chosen_index;
  end

endmodule
