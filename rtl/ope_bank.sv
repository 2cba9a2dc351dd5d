// ============================================================================
// ope_bank.sv : one 256x64 operand bank with request registers
// ============================================================================

module ope_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [54:0] write_data,
  output logic [54:0] read_data
);

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  // The macro pins are driven only by these registers, so the macro samples a
  // request one cycle after the scheduler made it. write_data comes from the
  // load unit's own register, which loads on the same edge as these.
  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= read || write;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (read || write) begin
      address_q <= address;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [63:0] ram_out;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   ({9'd0, write_data}),
    .rd_out  (ram_out)
  );

  // Bits 63:55 are written as zero and never read.
  assign read_data = ram_out[54:0];

  logic unused_ram_bits;

  assign unused_ram_bits = ^ram_out[63:55];

endmodule
