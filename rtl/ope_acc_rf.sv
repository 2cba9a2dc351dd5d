// ============================================================================
// ope_acc_rf.sv : 16-entry complex accumulator file and block slots
// ============================================================================

module ope_acc_rf (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             allocate,
  input  logic [1:0]       allocate_slot,
  input  logic [2:0]       allocate_owner,
  input  logic [3:0]       allocate_block,

  input  logic             step_valid,
  input  logic [1:0]       step_slot,
  input  logic             step_first,
  input  logic             step_last,
  input  logic [1:0]       step_columns,
  input  logic [3:0][24:0] product_real,
  input  logic [3:0][24:0] product_imag,

  output logic [3:0]       slot_busy,
  output logic [3:0]       slot_complete,
  output logic [3:0][2:0]  slot_owner,
  output logic [3:0][3:0]  slot_block,

  input  logic             take,
  input  logic [1:0]       take_slot,
  output logic [3:0][27:0] block_real,
  output logic [3:0][27:0] block_imag
);

  logic [27:0] entry_real [16];
  logic [27:0] entry_imag [16];

  // ---------------------------------------------------------------------------
  // Step selects
  // ---------------------------------------------------------------------------

  // The step tag arrives one cycle ahead of its products and is decoded into
  // one-hot block slot selects here, which keeps the decode out of the loop.
  logic [3:0] write_select;
  logic [3:0] read_select;
  logic [1:0] column_select;
  logic       last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 4'd0;
      read_select  <= 4'd0;
    end else begin
      write_select <= {4{step_valid}} & (4'd1 << step_slot);
      read_select  <= {4{step_valid && !step_first}} & (4'd1 << step_slot);
    end
  end

  always_ff @(posedge clk) begin
    column_select <= step_columns;
    last_q        <= step_last;
  end

  // ---------------------------------------------------------------------------
  // S5 accumulate
  // ---------------------------------------------------------------------------

  // MAC position p of block slot b owns entry 4b + p. The first step of a block
  // reads nothing and writes its product, so a slot needs no clearing.
  logic [3:0][27:0] sum_real;
  logic [3:0][27:0] sum_imag;

  for (genvar position = 0; position < 4; position++) begin : g_position
    logic [27:0] base_real;
    logic [27:0] base_imag;

    always_comb begin
      base_real = '0;
      base_imag = '0;
      for (int slot = 0; slot < 4; slot++) begin
        base_real = base_real | (entry_real[4*slot+position] & {28{read_select[slot]}});
        base_imag = base_imag | (entry_imag[4*slot+position] & {28{read_select[slot]}});
      end
    end

    assign sum_real[position] = base_real + 28'(signed'(product_real[position]));
    assign sum_imag[position] = base_imag + 28'(signed'(product_imag[position]));
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_select[entry/4] && column_select[entry%2]) begin
        entry_real[entry] <= sum_real[entry % 4];
        entry_imag[entry] <= sum_imag[entry % 4];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readout port
  // ---------------------------------------------------------------------------

  for (genvar position = 0; position < 4; position++) begin : g_read
    assign block_real[position] = entry_real[{take_slot, 2'(position)}];
    assign block_imag[position] = entry_imag[{take_slot, 2'(position)}];
  end

  // ---------------------------------------------------------------------------
  // Block slot state
  // ---------------------------------------------------------------------------

  // Allocation only picks a slot that is not busy and readout only takes a
  // complete one, so these updates never meet on one slot. A free slot is
  // never complete, so allocation leaves that flag alone.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[slot] <= 1'b0;
      end else if (allocate && (allocate_slot == 2'(slot))) begin
        slot_busy[slot] <= 1'b1;
      end else if (take && (take_slot == 2'(slot))) begin
        slot_busy[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_complete[slot] <= 1'b0;
      end else if (take && (take_slot == 2'(slot))) begin
        slot_complete[slot] <= 1'b0;
      end else if (write_select[slot] && last_q) begin
        slot_complete[slot] <= 1'b1;
      end
    end

    // Owner and block are only read while the slot is busy, so a free slot
    // loads them every cycle and keeps the ones of the allocating step.
    always_ff @(posedge clk) begin
      if (!slot_busy[slot]) begin
        slot_owner[slot] <= allocate_owner;
        slot_block[slot] <= allocate_block;
      end
    end
  end

endmodule
