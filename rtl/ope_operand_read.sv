// ============================================================================
// ope_operand_read.sv : bank select, SEC-DED correction, operand registers
// ============================================================================

module ope_operand_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             select_valid,
  input  logic             select_pair,
  input  logic [3:0][54:0] bank_data,
  output logic [47:0]      column_word,
  output logic [47:0]      row_word,
  output logic [1:0]       corrected,
  output logic [1:0]       uncorrectable
);

  // ---------------------------------------------------------------------------
  // S1 bank select
  // ---------------------------------------------------------------------------

  logic        raw_valid;
  logic [54:0] raw_column;
  logic [54:0] raw_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      raw_column <= select_pair ? bank_data[2] : bank_data[0];
      raw_row    <= select_pair ? bank_data[3] : bank_data[1];
    end
  end

  // ---------------------------------------------------------------------------
  // S2 correction
  // ---------------------------------------------------------------------------

  logic [47:0] column_fixed;
  logic [47:0] row_fixed;
  logic        column_corrected;
  logic        column_uncorrectable;
  logic        row_corrected;
  logic        row_uncorrectable;

  ope_secded_dec u_column_decoder (
    .word          (raw_column),
    .data          (column_fixed),
    .corrected     (column_corrected),
    .uncorrectable (column_uncorrectable)
  );

  ope_secded_dec u_row_decoder (
    .word          (raw_row),
    .data          (row_fixed),
    .corrected     (row_corrected),
    .uncorrectable (row_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected     <= 2'b00;
      uncorrectable <= 2'b00;
    end else begin
      corrected     <= {row_corrected, column_corrected} & {2{raw_valid}};
      uncorrectable <= {row_uncorrectable, column_uncorrectable} & {2{raw_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      column_word <= column_fixed;
      row_word    <= row_fixed;
    end
  end

endmodule
