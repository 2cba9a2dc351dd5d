// ============================================================================
// ope_cmac.sv : two-stage pipelined complex multiplier
// ============================================================================

module ope_cmac (
  input  logic               clk,
  input  logic signed [11:0] a_real,
  input  logic signed [11:0] a_imag,
  input  logic signed [11:0] b_real,
  input  logic signed [11:0] b_imag,
  output logic signed [24:0] product_real,
  output logic signed [24:0] product_imag
);

  // Every row is taken modulo 2^25. The real and imaginary results lie within
  // plus or minus 2^23, so the final 25-bit sums are exact.
  typedef logic [24:0] row_t;

  // Sign extension of the twelve Booth rows of two products, folded into one
  // constant: -2 * (2^13 + 2^15 + ... + 2^23) modulo 2^25.
  localparam row_t SignConstant = 25'haac000;

  // 3:2 compressor returning {carry, sum}
  function automatic logic [49:0] compress(input row_t first, input row_t second, input row_t third);
    row_t sum;
    row_t carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Radix-4 Booth rows of x * y, or of -(x * y) when negate is set, returned
  // as six 25-bit rows with the top digit's +1 in bit 150. Each row carries an
  // inverted sign bit in place of its sign extension, and the +1 of a negative
  // digit sits in the free low bits of the next row.
  function automatic logic [150:0] booth_rows(input logic [11:0] x, input logic [11:0] y, input logic negate);
    logic [150:0] rows;
    logic [12:0]  y_padded;
    logic [12:0]  x_wide;
    logic         minus_below;

    y_padded    = {y, 1'b0};
    x_wide      = {x[11], x};
    minus_below = 1'b0;
    for (int digit = 0; digit < 6; digit++) begin
      logic [2:0]  bits;
      logic        one;
      logic        two;
      logic        minus;
      logic [12:0] magnitude;
      logic [12:0] signed_row;
      row_t        row;
      bits       = y_padded[2*digit +: 3];
      one        = bits[1] ^ bits[0];
      two        = (bits == 3'b100) || (bits == 3'b011);
      minus      = bits[2] ^ negate;
      magnitude  = one ? x_wide : (two ? {x, 1'b0} : 13'd0);
      signed_row = magnitude ^ {13{minus}};
      row        = 25'({!signed_row[12], signed_row}) << (2 * digit);
      if (digit > 0) begin
        row = row | (25'(minus_below) << (2 * digit - 2));
      end
      rows[25*digit +: 25] = row;
      minus_below          = minus;
    end
    rows[150] = minus_below;
    return rows;
  endfunction

  // Sum of two products reduced to {carry, sum} by a five-level 3:2 tree.
  function automatic logic [49:0] product_pair(input logic [11:0] x1, input logic [11:0] y1, input logic negate1,
                                               input logic [11:0] x2, input logic [11:0] y2, input logic negate2);
    logic [150:0] first_rows;
    logic [150:0] second_rows;
    logic [324:0] rows;
    logic [224:0] level1;
    logic [149:0] level2;
    logic [99:0]  level3;
    logic [74:0]  level4;
    logic         top1;
    logic         top2;

    first_rows  = booth_rows(x1, y1, negate1);
    second_rows = booth_rows(x2, y2, negate2);
    top1        = first_rows[150];
    top2        = second_rows[150];
    rows        = {SignConstant | (25'(top1 ^ top2) << 10) | (25'(top1 & top2) << 11), second_rows[149:0], first_rows[149:0]};

    for (int group = 0; group < 4; group++) begin
      level1[50*group +: 50] = compress(rows[75*group +: 25], rows[75*group+25 +: 25], rows[75*group+50 +: 25]);
    end
    level1[200 +: 25] = rows[300 +: 25];
    for (int group = 0; group < 3; group++) begin
      level2[50*group +: 50] = compress(level1[75*group +: 25], level1[75*group+25 +: 25], level1[75*group+50 +: 25]);
    end
    level3[0 +: 50]  = compress(level2[0 +: 25], level2[25 +: 25], level2[50 +: 25]);
    level3[50 +: 50] = compress(level2[75 +: 25], level2[100 +: 25], level2[125 +: 25]);
    level4[0 +: 50]  = compress(level3[0 +: 25], level3[25 +: 25], level3[50 +: 25]);
    level4[50 +: 25] = level3[75 +: 25];
    return compress(level4[0 +: 25], level4[25 +: 25], level4[50 +: 25]);
  endfunction

  // ---------------------------------------------------------------------------
  // S3 carry-save real and imaginary parts
  // ---------------------------------------------------------------------------

  logic [49:0] real_rows;
  logic [49:0] imag_rows;

  always_ff @(posedge clk) begin
    real_rows <= product_pair(a_real, b_real, 1'b0, a_imag, b_imag, 1'b1);
    imag_rows <= product_pair(a_real, b_imag, 1'b0, a_imag, b_real, 1'b0);
  end

  // ---------------------------------------------------------------------------
  // S4 final additions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    product_real <= signed'(real_rows[24:0] + real_rows[49:25]);
    product_imag <= signed'(imag_rows[24:0] + imag_rows[49:25]);
  end

endmodule
