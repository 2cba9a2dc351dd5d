// ============================================================================
// ope_ref_pkg.sv : reference arithmetic for the cluster testbench
// ============================================================================

package ope_ref_pkg;

  // --------------------------------------------------------------------------
  // (55,48) Hsiao code
  // --------------------------------------------------------------------------

  // Data bit i takes the i-th weight-3 column, then the smallest weight-5 ones.
  function automatic logic [47:0][6:0] build_columns();
    logic [47:0][6:0] columns;
    int               count;
    count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 128; value++) begin
        if ($countones(value) == weight && count < 48) begin
          columns[count] = value[6:0];
          count++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [47:0][6:0] HSIAO_COLUMNS = build_columns();

  function automatic logic [6:0] secded_check(logic [47:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 48; i++) begin
      if (data[i]) begin
        check = check ^ HSIAO_COLUMNS[i];
      end
    end
    return check;
  endfunction

  // stored bank word: zeros above the check bits
  function automatic logic [63:0] secded_store(logic [47:0] data);
    return {9'b0, secded_check(data), data};
  endfunction

  typedef enum int {
    EVENT_NONE      = 0,
    EVENT_CORRECTED = 1,
    EVENT_UNCORR    = 2
  } event_kind_t;

  // Uncorrectable words leave the decoder exactly as read.
  function automatic event_kind_t secded_decode(input logic [63:0] stored, output logic [47:0] data);
    logic [6:0] syndrome;
    data     = stored[47:0];
    syndrome = secded_check(stored[47:0]) ^ stored[54:48];
    if (syndrome == 7'd0) begin
      return EVENT_NONE;
    end
    for (int i = 0; i < 48; i++) begin
      if (syndrome == HSIAO_COLUMNS[i]) begin
        data[i] = ~data[i];
        return EVENT_CORRECTED;
      end
    end
    if ($countones(syndrome) == 1) begin
      return EVENT_CORRECTED;
    end
    return EVENT_UNCORR;
  endfunction

  // --------------------------------------------------------------------------
  // Elements and readout
  // --------------------------------------------------------------------------

  function automatic longint element_i(logic [47:0] word, int index);
    logic signed [11:0] value;
    value = word[24*index +: 12];
    return longint'(value);
  endfunction

  function automatic longint element_q(logic [47:0] word, int index);
    logic signed [11:0] value;
    value = word[24*index+12 +: 12];
    return longint'(value);
  endfunction

  // round half up, then saturate to 16 bits
  function automatic logic [15:0] readout(longint value, int shift);
    longint rounded;
    if (shift == 0) begin
      rounded = value;
    end else begin
      rounded = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    end
    if (rounded > 32767) begin
      rounded = 32767;
    end
    if (rounded < -32768) begin
      rounded = -32768;
    end
    return rounded[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------

  function automatic logic [31:0] desc_shape(int rows, int columns, int depth, int shift);
    logic [31:0] value;
    value        = '0;
    value[1:0]   = 2'(rows / 2 - 1);
    value[3:2]   = 2'(columns / 2 - 1);
    value[6:4]   = 3'(depth - 1);
    value[11:8]  = 4'(shift);
    return value;
  endfunction

  function automatic logic [31:0] desc_batch(int tag, int groups);
    logic [31:0] value;
    value        = '0;
    value[7:0]   = 8'(tag);
    value[15:8]  = 8'(groups - 1);
    return value;
  endfunction

endpackage
