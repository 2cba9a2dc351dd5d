// ============================================================================
// ope_result_merge.sv : tile results merged onto the result stream
// ============================================================================

module ope_result_merge #(
  parameter int RESULT_DEPTH = 2,
  parameter int RECORD_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_pin,
  input  logic [3:0]        tile_valid,
  output logic [3:0]        tile_ready,
  input  logic [3:0][127:0] tile_data,
  input  logic              record_valid,
  output logic              record_ready,
  input  logic [20:0]       record_data,
  output logic              result_valid,
  input  logic              result_ready,
  output logic [255:0]      result_data,
  output logic              result_last,
  output logic [7:0]        done_tag,
  output logic [15:0]       done_count,
  output logic              busy
);

  logic [3:0]        source_valid;
  logic [3:0]        source_ready;
  logic [3:0][127:0] source_data;
  logic [3:0]        fifo_valid;
  logic [3:0]        fifo_ready;
  logic [3:0][127:0] fifo_data;

  // ---------------------------------------------------------------------------
  // Stages from the upper tiles
  // ---------------------------------------------------------------------------

  // A single register stage runs at half rate, which is enough because the
  // pairing takes a block from each tile at most every second cycle.
  logic [3:2]        stage_valid;
  logic [3:2][127:0] stage_data;
  logic [3:2]        stage_load;

  assign source_valid[1:0] = tile_valid[1:0];
  assign source_data[0]    = tile_data[0];
  assign source_data[1]    = tile_data[1];
  assign tile_ready[1:0]   = source_ready[1:0];

  assign stage_load = tile_valid[3:2] & ~stage_valid;

  always_ff @(posedge clk) begin
    for (int tile = 2; tile < 4; tile++) begin
      if (stage_load[tile]) begin
        stage_data[tile] <= tile_data[tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid <= stage_load | (stage_valid & ~source_ready[3:2]);
    end
  end

  assign tile_ready[3:2]   = ~stage_valid;
  assign source_valid[3:2] = stage_valid;
  assign source_data[2]    = stage_data[2];
  assign source_data[3]    = stage_data[3];

  // ---------------------------------------------------------------------------
  // Tile FIFOs
  // ---------------------------------------------------------------------------

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    ope_fifo #(
      .WIDTH (128),
      .DEPTH (RESULT_DEPTH)
    ) u_result_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (source_valid[tile]),
      .in_ready  (source_ready[tile]),
      .in_data   (source_data[tile]),
      .out_valid (fifo_valid[tile]),
      .out_ready (fifo_ready[tile]),
      .out_data  (fifo_data[tile])
    );
  end

  // ---------------------------------------------------------------------------
  // Batch records
  // ---------------------------------------------------------------------------

  // The record FIFO also bounds the batches in flight, since the dispatch
  // waits for a free record before it issues a batch.

  logic        head_valid;
  logic        head_ready;
  logic [20:0] head_record;
  logic [7:0]  head_tag;
  logic [12:0] head_last_beat;

  ope_fifo #(
    .WIDTH (21),
    .DEPTH (RECORD_DEPTH)
  ) u_record_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (record_valid),
    .in_ready  (record_ready),
    .in_data   (record_data),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_record)
  );

  assign head_tag       = head_record[20:13];
  assign head_last_beat = head_record[12:0];

  // ---------------------------------------------------------------------------
  // Pairing
  // ---------------------------------------------------------------------------

  // Beats alternate between {tile1, tile0} and {tile3, tile2}, so a pair is
  // popped only when both of its tiles have the block at their FIFO head.
  // The head record is not checked, because the dispatch pushes a batch's
  // record before it issues the batch's first command.
  logic        upper_pair;
  logic [12:0] beat_index;
  logic        pair_available;
  logic        load_beat;
  logic        last_beat;
  logic        buffer_full;

  // A pop waits only for a free entry of the output buffer, never for
  // result_ready, so the port drives the output buffer's state alone.
  assign pair_available = upper_pair ? (fifo_valid[2] && fifo_valid[3]) : (fifo_valid[0] && fifo_valid[1]);
  assign load_beat      = pair_available && !buffer_full;
  assign last_beat      = (beat_index == head_last_beat);

  assign fifo_ready[0] = load_beat && !upper_pair;
  assign fifo_ready[1] = load_beat && !upper_pair;
  assign fifo_ready[2] = load_beat && upper_pair;
  assign fifo_ready[3] = load_beat && upper_pair;
  assign head_ready    = load_beat && last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_pair <= 1'b0;
      beat_index <= '0;
    end else if (load_beat) begin
      upper_pair <= !upper_pair;
      beat_index <= last_beat ? '0 : beat_index + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  // The two entries load from the pairing alone, so result_ready reaches only
  // the pointer, valid and full registers and the completion event. The port
  // takes result_data and result_last through a 2:1 selection by the
  // registered read pointer, which the output budget leaves room for.
  logic [1:0][255:0] entry_data;
  logic [1:0][7:0]   entry_tag;
  logic [1:0]        entry_last;
  logic              write_pointer;
  logic              read_pointer;
  logic              result_valid_q;
  logic [255:0]      beat_data;
  logic [7:0]        result_tag;

  assign beat_data = upper_pair ? {fifo_data[3], fifo_data[2]} : {fifo_data[1], fifo_data[0]};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (load_beat && write_pointer == 1'(entry)) begin
        entry_data[entry] <= beat_data;
        entry_tag[entry]  <= head_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_last <= 2'b00;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (load_beat && write_pointer == 1'(entry)) begin
          entry_last[entry] <= last_beat;
        end
      end
    end
  end

  // Pointers and flags are cleared from the reset pin, one cycle ahead of
  // rst_n, so that result_valid is low in every cycle in which the registered
  // reset is asserted. A second beat waits behind the presented one only while
  // buffer_full is set.
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      write_pointer  <= 1'b0;
      read_pointer   <= 1'b0;
      result_valid_q <= 1'b0;
      buffer_full    <= 1'b0;
    end else begin
      write_pointer  <= write_pointer ^ load_beat;
      read_pointer   <= result_ready ? (read_pointer ^ result_valid_q) : read_pointer;
      result_valid_q <= load_beat || buffer_full || (result_valid_q && !result_ready);
      buffer_full    <= (buffer_full || (load_beat && result_valid_q)) && !result_ready;
    end
  end

  assign result_valid = result_valid_q;
  assign result_data  = entry_data[read_pointer];
  assign result_last  = entry_last[read_pointer];
  assign result_tag   = entry_tag[read_pointer];

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  // The last beat is counted one cycle after it leaves, so result_ready
  // reaches one register here and not the counter's carry chain.
  logic       done_event;
  logic [7:0] done_event_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_event <= 1'b0;
    end else begin
      done_event <= result_valid_q && result_ready && result_last;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid_q && result_last) begin
      done_event_tag <= result_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_tag   <= '0;
      done_count <= '0;
    end else if (done_event) begin
      done_tag   <= done_event_tag;
      done_count <= done_count + 1'b1;
    end
  end

  assign busy = head_valid || result_valid_q || done_event;

endmodule
