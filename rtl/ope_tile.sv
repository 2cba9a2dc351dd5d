// ============================================================================
// ope_tile.sv : outer-product tile top
// ============================================================================

// Two MACs give 29,652 cells at synthesis against 35,904 for four, nearer the
// planned 28,000, so the default is two and throughput halves with it.
module ope_tile #(
  parameter int MAC_COUNT = 2
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         outer_in_valid,
  input  logic [255:0] outer_in_data,
  output logic         inner_out_valid,
  output logic [255:0] inner_out_data,
  input  logic         inner_in_valid,
  input  logic [255:0] inner_in_data,
  output logic         outer_out_valid,
  output logic [255:0] outer_out_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [10:0]  cmd_data,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [63:0]  load_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,

  output logic [1:0]   stat_corrected,
  output logic [1:0]   stat_uncorrected,
  input  logic         cfg_inject_arm,
  input  logic [5:0]   cfg_inject_pos0,
  input  logic [5:0]   cfg_inject_pos1,
  input  logic         cfg_inject_double
);

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Feedthroughs
  // ---------------------------------------------------------------------------

  ope_link_stage #(
    .WIDTH (256)
  ) u_link_inward (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (outer_in_valid),
    .in_data   (outer_in_data),
    .out_valid (inner_out_valid),
    .out_data  (inner_out_data)
  );

  ope_link_stage #(
    .WIDTH (256)
  ) u_link_outward (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (inner_in_valid),
    .in_data   (inner_in_data),
    .out_valid (outer_out_valid),
    .out_data  (outer_out_data)
  );

  // ---------------------------------------------------------------------------
  // Command queue
  // ---------------------------------------------------------------------------

  logic [7:0]      slot_valid;
  logic [7:0]      slot_loaded;
  logic [7:0]      slot_pair;
  logic [7:0][1:0] slot_m_code;
  logic [7:0][1:0] slot_n_code;
  logic [7:0][2:0] slot_k_last;
  logic [2:0]      head_slot;
  logic [1:0]      head_m_code;
  logic [1:0]      head_n_code;
  logic [3:0]      head_shift;
  logic            allocate_product;
  logic [6:0]      allocate_words;
  logic            loaded_valid;
  logic [2:0]      loaded_slot;
  logic            issued_valid;
  logic [2:0]      issued_slot;
  logic            retire;

  ope_cmd_queue u_cmd_queue (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .slot_valid     (slot_valid),
    .slot_loaded    (slot_loaded),
    .slot_pair      (slot_pair),
    .slot_m_code    (slot_m_code),
    .slot_n_code    (slot_n_code),
    .slot_k_last    (slot_k_last),
    .head_slot      (head_slot),
    .head_m_code    (head_m_code),
    .head_n_code    (head_n_code),
    .head_shift     (head_shift),
    .allocate       (allocate_product),
    .allocate_words (allocate_words),
    .loaded_valid   (loaded_valid),
    .loaded_slot    (loaded_slot),
    .issued_valid   (issued_valid),
    .issued_slot    (issued_slot),
    .retire         (retire)
  );

  // ---------------------------------------------------------------------------
  // Load unit
  // ---------------------------------------------------------------------------

  logic        write_pending;
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic        write_grant;
  logic [54:0] write_data;

  ope_load_unit u_load_unit (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data[47:0]),
    .inject_arm     (cfg_inject_arm),
    .inject_pos0    (cfg_inject_pos0),
    .inject_pos1    (cfg_inject_pos1),
    .inject_double  (cfg_inject_double),
    .allocate       (allocate_product),
    .allocate_words (allocate_words),
    .slot_pair      (slot_pair),
    .slot_m_code    (slot_m_code),
    .slot_n_code    (slot_n_code),
    .slot_k_last    (slot_k_last),
    .write_pending  (write_pending),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_grant    (write_grant),
    .write_data     (write_data),
    .loaded_valid   (loaded_valid),
    .loaded_slot    (loaded_slot)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  logic [3:0]      acc_busy;
  logic [3:0]      acc_complete;
  logic [3:0][2:0] acc_owner;
  logic [3:0][3:0] acc_block;
  logic            allocate_block_slot;
  logic [1:0]      allocate_slot;
  logic [2:0]      allocate_owner;
  logic [3:0]      allocate_block;
  logic [3:0]      bank_read;
  logic [3:0]      bank_write;
  logic [3:0][7:0] bank_address;
  logic            step_valid;
  logic            step_pair;
  logic [1:0]      step_slot;
  logic            step_first;
  logic            step_last;

  ope_bank_sched #(
    .STEP_CYCLES (MAC_COUNT == 2 ? 2 : 1)
  ) u_sched (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .slot_valid     (slot_valid),
    .slot_loaded    (slot_loaded),
    .slot_pair      (slot_pair),
    .slot_m_code    (slot_m_code),
    .slot_n_code    (slot_n_code),
    .slot_k_last    (slot_k_last),
    .head_slot      (head_slot),
    .acc_busy       (acc_busy),
    .acc_owner      (acc_owner),
    .allocate       (allocate_block_slot),
    .allocate_slot  (allocate_slot),
    .allocate_owner (allocate_owner),
    .allocate_block (allocate_block),
    .write_pending  (write_pending),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_grant    (write_grant),
    .bank_read      (bank_read),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .step_valid     (step_valid),
    .step_pair      (step_pair),
    .step_slot      (step_slot),
    .step_first     (step_first),
    .step_last      (step_last),
    .issued_valid   (issued_valid),
    .issued_slot    (issued_slot)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [3:0][54:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ope_bank u_bank (
      .clk        (core_clk),
      .rst_n      (reset_n),
      .read       (bank_read[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Step tag pipeline
  // ---------------------------------------------------------------------------

  // Stage n of the tag travels with the step's data through stage Sn, and the
  // accumulator file takes it at stage 4. The bank pair is needed only for the
  // bank select in S1.
  logic [4:1]      tag_valid;
  logic            tag_pair;
  logic [4:1][1:0] tag_slot;
  logic [4:1]      tag_first;
  logic [4:1]      tag_last;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:1], step_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_pair  <= step_pair;
    tag_slot  <= {tag_slot[3:1], step_slot};
    tag_first <= {tag_first[3:1], step_first};
    tag_last  <= {tag_last[3:1], step_last};
  end

  // ---------------------------------------------------------------------------
  // Operand read
  // ---------------------------------------------------------------------------

  logic [47:0] column_word;
  logic [47:0] row_word;

  ope_operand_read u_operand_read (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .select_valid  (tag_valid[1]),
    .select_pair   (tag_pair),
    .bank_data     (bank_data),
    .column_word   (column_word),
    .row_word      (row_word),
    .corrected     (stat_corrected),
    .uncorrectable (stat_uncorrected)
  );

  // ---------------------------------------------------------------------------
  // Outer-product array
  // ---------------------------------------------------------------------------

  logic [3:0][24:0] product_real;
  logic [3:0][24:0] product_imag;
  logic             acc_valid;
  logic [1:0]       acc_slot;
  logic             acc_first;
  logic             acc_last;
  logic [1:0]       acc_columns;

  if (MAC_COUNT != 2) begin : g_full_array
    for (genvar position = 0; position < 4; position++) begin : g_mac
      localparam int Row    = position / 2;
      localparam int Column = position % 2;

      ope_cmac u_cmac (
        .clk          (core_clk),
        .a_real       (column_word[24*Row +: 12]),
        .a_imag       (column_word[24*Row+12 +: 12]),
        .b_real       (row_word[24*Column +: 12]),
        .b_imag       (row_word[24*Column+12 +: 12]),
        .product_real (product_real[position]),
        .product_imag (product_imag[position])
      );
    end

    assign acc_valid   = tag_valid[4];
    assign acc_slot    = tag_slot[4];
    assign acc_first   = tag_first[4];
    assign acc_last    = tag_last[4];
    assign acc_columns = 2'b11;
  end else begin : g_half_array
    // Two MACs take row element 0 in the step's first cycle and row element 1
    // in the second, while the operand registers hold. The second cycle's tag
    // repeats the first one a cycle later.
    logic             second_column;
    logic [1:0][23:0] row_element;
    logic             repeat_valid;
    logic [1:0]       repeat_slot;
    logic             repeat_first;
    logic             repeat_last;

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        second_column <= 1'b0;
        repeat_valid  <= 1'b0;
      end else begin
        second_column <= tag_valid[3];
        repeat_valid  <= tag_valid[4];
      end
    end

    always_ff @(posedge core_clk) begin
      repeat_slot  <= tag_slot[4];
      repeat_first <= tag_first[4];
      repeat_last  <= tag_last[4];
    end

    assign row_element = row_word;

    for (genvar row = 0; row < 2; row++) begin : g_mac
      logic [23:0] element;
      logic [24:0] half_real;
      logic [24:0] half_imag;

      assign element = row_element[second_column];

      ope_cmac u_cmac (
        .clk          (core_clk),
        .a_real       (column_word[24*row +: 12]),
        .a_imag       (column_word[24*row+12 +: 12]),
        .b_real       (element[11:0]),
        .b_imag       (element[23:12]),
        .product_real (half_real),
        .product_imag (half_imag)
      );

      assign product_real[2*row]   = half_real;
      assign product_real[2*row+1] = half_real;
      assign product_imag[2*row]   = half_imag;
      assign product_imag[2*row+1] = half_imag;
    end

    assign acc_valid   = tag_valid[4] || repeat_valid;
    assign acc_slot    = repeat_valid ? repeat_slot : tag_slot[4];
    assign acc_first   = repeat_valid ? repeat_first : tag_first[4];
    assign acc_last    = repeat_valid && repeat_last;
    assign acc_columns = repeat_valid ? 2'b10 : 2'b01;
  end

  // ---------------------------------------------------------------------------
  // Accumulator file
  // ---------------------------------------------------------------------------

  logic             take;
  logic [1:0]       take_slot;
  logic [3:0][27:0] block_real;
  logic [3:0][27:0] block_imag;

  ope_acc_rf u_acc_rf (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .allocate       (allocate_block_slot),
    .allocate_slot  (allocate_slot),
    .allocate_owner (allocate_owner),
    .allocate_block (allocate_block),
    .step_valid     (acc_valid),
    .step_slot      (acc_slot),
    .step_first     (acc_first),
    .step_last      (acc_last),
    .step_columns   (acc_columns),
    .product_real   (product_real),
    .product_imag   (product_imag),
    .slot_busy      (acc_busy),
    .slot_complete  (acc_complete),
    .slot_owner     (acc_owner),
    .slot_block     (acc_block),
    .take           (take),
    .take_slot      (take_slot),
    .block_real     (block_real),
    .block_imag     (block_imag)
  );

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  ope_readout u_readout (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .head_slot    (head_slot),
    .head_m_code  (head_m_code),
    .head_n_code  (head_n_code),
    .head_shift   (head_shift),
    .acc_complete (acc_complete),
    .acc_owner    (acc_owner),
    .acc_block    (acc_block),
    .take         (take),
    .take_slot    (take_slot),
    .block_real   (block_real),
    .block_imag   (block_imag),
    .retire       (retire),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after synthesis, which drives scan_out.
  assign scan_out = 4'd0;

  logic unused_inputs;

  assign unused_inputs = ^{scan_in, load_data[63:48]};

endmodule
