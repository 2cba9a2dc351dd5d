// ============================================================================
// ope_cmd_queue.sv : eight product slots and bank pair choice
// ============================================================================

module ope_cmd_queue (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cmd_valid,
  output logic            cmd_ready,
  input  logic [10:0]     cmd_data,

  output logic [7:0]      slot_valid,
  output logic [7:0]      slot_loaded,
  output logic [7:0]      slot_pair,
  output logic [7:0][1:0] slot_m_code,
  output logic [7:0][1:0] slot_n_code,
  output logic [7:0][2:0] slot_k_last,

  output logic [2:0]      head_slot,
  output logic [1:0]      head_m_code,
  output logic [1:0]      head_n_code,
  output logic [3:0]      head_shift,

  output logic            allocate,
  output logic [6:0]      allocate_words,

  input  logic            loaded_valid,
  input  logic [2:0]      loaded_slot,
  input  logic            issued_valid,
  input  logic [2:0]      issued_slot,
  input  logic            retire
);

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------

  // A command waits here for one cycle before it takes a slot, so the pair
  // choice starts from a register. The count already includes it.
  logic        pending_valid;
  logic [10:0] pending_data;
  logic        ready_q;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        accept;

  assign cmd_ready  = rst_n && ready_q;
  assign accept     = cmd_valid && cmd_ready;
  assign count_next = count + 4'(accept) - 4'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      count         <= 4'd0;
      ready_q       <= 1'b0;
    end else begin
      pending_valid <= accept;
      count         <= count_next;
      ready_q       <= (count_next != 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_data <= cmd_data;
    end
  end

  logic [1:0] pending_m_code;
  logic [1:0] pending_n_code;
  logic [2:0] pending_k_last;
  logic [3:0] pending_shift;

  assign pending_m_code = pending_data[1:0];
  assign pending_n_code = pending_data[3:2];
  assign pending_k_last = pending_data[6:4];
  assign pending_shift  = pending_data[10:7];

  // ---------------------------------------------------------------------------
  // Product sizes
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] step_count(input logic [1:0] m_code, input logic [1:0] n_code, input logic [2:0] k_last);
    logic [4:0] blocks;
    blocks = ({3'd0, m_code} + 5'd1) * ({3'd0, n_code} + 5'd1);
    return {3'd0, blocks} * ({5'd0, k_last} + 8'd1);
  endfunction

  logic [7:0] pending_steps;

  assign pending_steps  = step_count(pending_m_code, pending_n_code, pending_k_last);
  assign allocate       = pending_valid;
  assign allocate_words = ({4'd0, pending_k_last} + 7'd1) * ({5'd0, pending_m_code} + {5'd0, pending_n_code} + 7'd2);

  // A product leaves its pair sum one cycle after its last step issued, which
  // keeps the slot lookup and the size product out of the sum update.
  logic       leaving_valid;
  logic       leaving_pair;
  logic [7:0] leaving_steps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaving_valid <= 1'b0;
    end else begin
      leaving_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    leaving_pair  <= slot_pair[issued_slot];
    leaving_steps <= step_count(slot_m_code[issued_slot], slot_n_code[issued_slot], slot_k_last[issued_slot]);
  end

  // ---------------------------------------------------------------------------
  // Bank pair choice
  // ---------------------------------------------------------------------------

  // Each pair sums MNK/4 over its resident products, which run from
  // acceptance until their last compute step has issued.
  logic [1:0][10:0] pair_sum;
  logic             previous_pair;
  logic             chosen_pair;

  always_comb begin
    if (pair_sum[0] < pair_sum[1]) begin
      chosen_pair = 1'b0;
    end else if (pair_sum[1] < pair_sum[0]) begin
      chosen_pair = 1'b1;
    end else begin
      chosen_pair = !previous_pair;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair_sum
    logic [10:0] added;
    logic [10:0] removed;

    assign added   = (pending_valid && (chosen_pair == 1'(pair))) ? 11'(pending_steps) : 11'd0;
    assign removed = (leaving_valid && (leaving_pair == 1'(pair))) ? 11'(leaving_steps) : 11'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_sum[pair] <= 11'd0;
      end else begin
        pair_sum[pair] <= pair_sum[pair] + added - removed;
      end
    end
  end

  // The first product after reset takes pair 0 on the tie.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_pair <= 1'b1;
    end else if (pending_valid) begin
      previous_pair <= chosen_pair;
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  logic [2:0]      tail_slot;
  logic [7:0][3:0] slot_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= 3'd0;
      tail_slot <= 3'd0;
    end else begin
      if (pending_valid) begin
        tail_slot <= tail_slot + 3'd1;
      end
      if (retire) begin
        head_slot <= head_slot + 3'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic fill;
    logic leave;

    assign fill  = pending_valid && (tail_slot == 3'(slot));
    assign leave = retire && (head_slot == 3'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot]  <= 1'b0;
        slot_loaded[slot] <= 1'b0;
      end else if (fill) begin
        slot_valid[slot]  <= 1'b1;
        slot_loaded[slot] <= 1'b0;
      end else if (leave) begin
        slot_valid[slot]  <= 1'b0;
        slot_loaded[slot] <= 1'b0;
      end else if (loaded_valid && (loaded_slot == 3'(slot))) begin
        slot_loaded[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fill) begin
        slot_pair[slot]   <= chosen_pair;
        slot_m_code[slot] <= pending_m_code;
        slot_n_code[slot] <= pending_n_code;
        slot_k_last[slot] <= pending_k_last;
        slot_shift[slot]  <= pending_shift;
      end
    end
  end

  assign head_m_code = slot_m_code[head_slot];
  assign head_n_code = slot_n_code[head_slot];
  assign head_shift  = slot_shift[head_slot];

endmodule
