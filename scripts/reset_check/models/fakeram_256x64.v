// ============================================================================
// fakeram_256x64.v : behavioural 256x64 SRAM for four-state simulation
// ============================================================================
`timescale 1ns/1ps

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];

  integer word;

  // A write that may happen at an unknown address spoils the whole array, as
  // in the kit's own model, so an unknown bank request is never hidden by a
  // later clean read.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {64{1'bx}};
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {64{1'bx}};
        end
      end
    end
  end

endmodule
