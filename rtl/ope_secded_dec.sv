// ============================================================================
// ope_secded_dec.sv : (55,48) Hsiao SEC-DED correction
// ============================================================================

module ope_secded_dec (
  input  logic [54:0] word,
  output logic [47:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Columns of the data bits, seven bits each: the 35 weight-3 vectors in
  // ascending order, then the 13 smallest weight-5 vectors.
  function automatic logic [335:0] hsiao_columns();
    logic [335:0] columns;
    int           found;
    columns = '0;
    found   = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 128; value++) begin
        int ones;
        ones = 0;
        for (int position = 0; position < 7; position++) begin
          ones += int'(value[position]);
        end
        if ((ones == weight) && (found < 48)) begin
          columns[7*found +: 7] = 7'(value);
          found++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [335:0] Columns = hsiao_columns();

  // ---------------------------------------------------------------------------
  // Syndrome
  // ---------------------------------------------------------------------------

  logic [6:0] recomputed;
  logic [6:0] syndrome;

  ope_secded_enc u_check (
    .data  (word[47:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ word[54:48];

  // ---------------------------------------------------------------------------
  // Correction and events
  // ---------------------------------------------------------------------------

  // A syndrome of weight one points at a check bit, so the data is already
  // right. Any other syndrome that matches no column is uncorrectable, and the
  // data then passes exactly as read.
  logic [47:0] flip;
  logic        check_bit_error;

  for (genvar index = 0; index < 48; index++) begin : g_flip
    assign flip[index] = (syndrome == Columns[7*index +: 7]);
  end

  assign check_bit_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign data            = word[47:0] ^ flip;
  assign corrected       = (flip != 48'd0) || check_bit_error;
  assign uncorrectable   = (syndrome != 7'd0) && !corrected;

endmodule
