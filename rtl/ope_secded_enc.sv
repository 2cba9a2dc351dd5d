// ============================================================================
// ope_secded_enc.sv : (55,48) Hsiao SEC-DED check bits
// ============================================================================

module ope_secded_enc (
  input  logic [47:0] data,
  output logic [6:0]  check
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

  for (genvar row = 0; row < 7; row++) begin : g_check
    logic [47:0] mask;

    for (genvar index = 0; index < 48; index++) begin : g_mask
      assign mask[index] = Columns[7*index+row];
    end

    assign check[row] = ^(data & mask);
  end

endmodule
