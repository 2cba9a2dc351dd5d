// ============================================================================
// ope_fifo.sv : generic synchronous FIFO
// ============================================================================

module ope_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PointerWidth = $clog2(DEPTH);
  localparam int CountWidth   = $clog2(DEPTH + 1);

  localparam logic [PointerWidth-1:0] LastEntry  = PointerWidth'(DEPTH - 1);
  localparam logic [CountWidth-1:0]   AlmostFull = CountWidth'(DEPTH - 1);
  localparam logic [CountWidth-1:0]   OneEntry   = CountWidth'(1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [CountWidth-1:0]   count;
  logic                    not_full;
  logic                    not_empty;
  logic                    push;
  logic                    pop;

  assign push      = in_valid && not_full;
  assign pop       = out_ready && not_empty;
  assign in_ready  = not_full;
  assign out_valid = not_empty;
  assign out_data  = storage[read_pointer];

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      not_full      <= 1'b1;
      not_empty     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LastEntry) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == LastEntry) ? '0 : read_pointer + 1'b1;
      end

      if (push && !pop) begin
        count     <= count + 1'b1;
        not_full  <= (count != AlmostFull);
        not_empty <= 1'b1;
      end else if (pop && !push) begin
        count     <= count - 1'b1;
        not_full  <= 1'b1;
        not_empty <= (count != OneEntry);
      end
    end
  end

endmodule
