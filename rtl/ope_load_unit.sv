// ============================================================================
// ope_load_unit.sv : operand load buffer, encoder and write addressing
// ============================================================================

module ope_load_unit (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            load_valid,
  output logic            load_ready,
  input  logic [47:0]     load_data,

  input  logic            inject_arm,
  input  logic [5:0]      inject_pos0,
  input  logic [5:0]      inject_pos1,
  input  logic            inject_double,

  input  logic            allocate,
  input  logic [6:0]      allocate_words,
  input  logic [7:0]      slot_pair,
  input  logic [7:0][1:0] slot_m_code,
  input  logic [7:0][1:0] slot_n_code,
  input  logic [7:0][2:0] slot_k_last,

  output logic            write_pending,
  output logic [1:0]      write_bank,
  output logic [7:0]      write_address,
  input  logic            write_grant,
  output logic [54:0]     write_data,

  output logic            loaded_valid,
  output logic [2:0]      loaded_slot
);

  // ---------------------------------------------------------------------------
  // Port and words owed
  // ---------------------------------------------------------------------------

  // Words are only taken for products that have been accepted, so the port
  // counts the words still owed by the queued commands.
  logic       buffer_ready;
  logic       open_q;
  logic       accept;
  logic [9:0] owed;
  logic [9:0] owed_next;

  assign load_ready = rst_n && open_q && buffer_ready;
  assign accept     = load_valid && load_ready;
  assign owed_next  = owed + (allocate ? 10'(allocate_words) : 10'd0) - 10'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= 10'd0;
      open_q <= 1'b0;
    end else begin
      owed   <= owed_next;
      open_q <= (owed_next != 10'd0);
    end
  end

  logic        buffer_valid;
  logic        fetch;
  logic [47:0] buffer_data;

  ope_fifo #(
    .WIDTH (48),
    .DEPTH (4)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (accept),
    .in_ready  (buffer_ready),
    .in_data   (load_data),
    .out_valid (buffer_valid),
    .out_ready (fetch),
    .out_data  (buffer_data)
  );

  // ---------------------------------------------------------------------------
  // Injection
  // ---------------------------------------------------------------------------

  logic        armed;
  logic [54:0] inject_mask;
  logic [54:0] first_flip;
  logic [54:0] second_flip;

  assign first_flip  = 55'(64'd1 << inject_pos0);
  assign second_flip = inject_double ? 55'(64'd1 << inject_pos1) : 55'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (inject_arm) begin
      armed <= 1'b1;
    end else if (fetch) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      inject_mask <= first_flip ^ second_flip;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill position
  // ---------------------------------------------------------------------------

  logic [2:0] fill_slot;
  logic       fill_row;
  logic [4:0] fill_offset;
  logic [4:0] column_last;
  logic [4:0] row_last;
  logic       fill_end;

  assign column_last = 5'(({2'd0, slot_k_last[fill_slot]} + 5'd1) * ({3'd0, slot_m_code[fill_slot]} + 5'd1) - 5'd1);
  assign row_last    = 5'(({2'd0, slot_k_last[fill_slot]} + 5'd1) * ({3'd0, slot_n_code[fill_slot]} + 5'd1) - 5'd1);
  assign fill_end    = (fill_offset == (fill_row ? row_last : column_last));
  assign fetch       = buffer_valid && (!write_pending || write_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot   <= 3'd0;
      fill_row    <= 1'b0;
      fill_offset <= 5'd0;
    end else if (fetch) begin
      if (!fill_end) begin
        fill_offset <= fill_offset + 5'd1;
      end else begin
        fill_offset <= 5'd0;
        fill_row    <= !fill_row;
        if (fill_row) begin
          fill_slot <= fill_slot + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write request
  // ---------------------------------------------------------------------------

  logic [6:0]  check;
  logic [54:0] encoded;
  logic [54:0] request_word;
  logic        request_last;
  logic [2:0]  request_slot;

  ope_secded_enc u_encoder (
    .data  (buffer_data),
    .check (check)
  );

  assign encoded = {check, buffer_data} ^ (armed ? inject_mask : 55'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (fetch) begin
      write_pending <= 1'b1;
    end else if (write_grant) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      write_bank    <= {slot_pair[fill_slot], fill_row};
      write_address <= {fill_slot, fill_offset};
      request_word  <= encoded;
      request_last  <= fill_row && fill_end;
      request_slot  <= fill_slot;
    end
  end

  // The write data register feeds all four banks, and only the bank whose
  // request register holds a write uses it.
  always_ff @(posedge clk) begin
    if (write_grant) begin
      write_data <= request_word;
    end
  end

  assign loaded_valid = write_grant && request_last;
  assign loaded_slot  = request_slot;

endmodule
