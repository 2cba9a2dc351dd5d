// ============================================================================
// ope_link_stage.sv : one registered feedthrough direction
// ============================================================================

module ope_link_stage #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // Neither register is reset. The link keeps running through a reset and
  // flushes from its input within one cycle.
  logic data_clk;

  ope_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
