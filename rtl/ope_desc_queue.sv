// ============================================================================
// ope_desc_queue.sv : 16-entry batch descriptor queue
// ============================================================================

module ope_desc_queue #(
  parameter int WIDTH = 27
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [4:0]       count,
  output logic             full
);

  logic [WIDTH-1:0] storage [16];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count_q;
  logic             not_empty;
  logic             pop;

  // The AXI side performs a push only while full is low, so push is not
  // gated here.
  assign pop       = out_ready && not_empty;
  assign out_valid = not_empty;
  assign out_data  = storage[read_pointer];
  assign count     = count_q;
  assign full      = count_q[4];

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count_q       <= '0;
      not_empty     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      if (push && !pop) begin
        count_q   <= count_q + 1'b1;
        not_empty <= 1'b1;
      end else if (pop && !push) begin
        count_q   <= count_q - 1'b1;
        not_empty <= (count_q != 5'd1);
      end
    end
  end

endmodule
