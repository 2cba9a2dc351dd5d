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
  logic        skid_valid;

  // A pop waits only for a free skid entry, never for result_ready, so the
  // port drives the output stage alone and not the pop logic behind it.
  assign pair_available = upper_pair ? (fifo_valid[2] && fifo_valid[3]) : (fifo_valid[0] && fifo_valid[1]);
  assign load_beat      = pair_available && !skid_valid;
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
  // Output register and skid entry
  // ---------------------------------------------------------------------------

  logic [255:0] beat_data;
  logic [255:0] skid_data;
  logic [7:0]   skid_tag;
  logic         skid_last;
  logic         result_valid_q;
  logic         result_last_q;
  logic [7:0]   result_tag;
  logic         output_free;

  assign beat_data   = upper_pair ? {fifo_data[3], fifo_data[2]} : {fifo_data[1], fifo_data[0]};
  assign output_free = !result_valid_q || result_ready;

  always_ff @(posedge clk) begin
    if (load_beat && !output_free) begin
      skid_data <= beat_data;
      skid_tag  <= head_tag;
      skid_last <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        result_data <= skid_data;
        result_tag  <= skid_tag;
      end else if (load_beat) begin
        result_data <= beat_data;
        result_tag  <= head_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_last_q <= 1'b0;
    end else if (output_free && skid_valid) begin
      result_last_q <= skid_last;
    end else if (output_free && load_beat) begin
      result_last_q <= last_beat;
    end
  end

  // Both valid bits are cleared from the reset pin, one cycle ahead of
  // rst_n, so that result_valid is low in every cycle in which the
  // registered reset is asserted.
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      result_valid_q <= 1'b0;
      skid_valid     <= 1'b0;
    end else if (output_free) begin
      result_valid_q <= skid_valid || load_beat;
      skid_valid     <= 1'b0;
    end else if (load_beat) begin
      skid_valid     <= 1'b1;
    end
  end

  assign result_valid = result_valid_q;
  assign result_last  = result_last_q;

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
      done_event <= result_valid_q && result_ready && result_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid_q && result_last_q) begin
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

  assign busy = head_valid || result_valid_q || skid_valid || done_event;

endmodule
