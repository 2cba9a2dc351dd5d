// ============================================================================
// ope_cluster_tb.sv : self-checking testbench of the cluster
// ============================================================================

module ope_cluster_tb;

  import ope_ref_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_ERR_STICKY = 12'h00C;
  localparam logic [11:0] ADDR_ERR_CLEAR  = 12'h010;
  localparam logic [11:0] ADDR_INJECT     = 12'h014;
  localparam logic [11:0] ADDR_DESC_SHAPE = 12'h020;
  localparam logic [11:0] ADDR_DESC_BATCH = 12'h024;
  localparam logic [11:0] ADDR_DESC_PUSH  = 12'h028;
  localparam logic [11:0] ADDR_DONE       = 12'h030;
  localparam logic [11:0] ADDR_ERR_CORR   = 12'h040;
  localparam logic [11:0] ADDR_ERR_UNCORR = 12'h050;

  localparam logic [31:0] ID_VALUE        = 32'h4F50_4531;
  localparam logic [31:0] STATUS_MASK     = 32'h0000_171F;
  localparam logic [31:0] DONE_MASK       = 32'hFFFF_00FF;
  localparam logic [31:0] INJECT_MASK     = 32'h0031_3F3F;
  localparam logic [31:0] SHAPE_MASK      = 32'h0000_0F7F;
  localparam logic [31:0] BATCH_MASK      = 32'h0000_FFFF;

  // The specification requires 80% of the peak, 6.4 MACs per cycle with the
  // default MAC_COUNT of 2. Four MACs need 12.8, so the bound is then weak.
  localparam real REQUIRED_MACS_PER_CYCLE = 6.4;

  localparam int STATUS_FULL    = 8;
  localparam int STATUS_RESET   = 9;
  localparam int STATUS_BUSY    = 12;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_clk        = 1'b0;
  logic         axi_clk         = 1'b0;
  logic         core_rst_n      = 1'b0;
  logic         axi_rst_n       = 1'b0;

  logic         west_in_valid0  = 1'b0;
  logic [255:0] west_in_data0   = '0;
  logic         west_in_valid1  = 1'b0;
  logic [255:0] west_in_data1   = '0;
  logic         west_out_valid0;
  logic [255:0] west_out_data0;
  logic         west_out_valid1;
  logic [255:0] west_out_data1;
  logic         east_in_valid0  = 1'b0;
  logic [255:0] east_in_data0   = '0;
  logic         east_in_valid1  = 1'b0;
  logic [255:0] east_in_data1   = '0;
  logic         east_out_valid0;
  logic [255:0] east_out_data0;
  logic         east_out_valid1;
  logic [255:0] east_out_data1;

  logic         load_valid      = 1'b0;
  logic [255:0] load_data       = '0;
  logic         load_ready;
  logic         result_valid;
  logic [255:0] result_data;
  logic         result_last;
  logic         result_ready    = 1'b0;

  logic         s_axi_awvalid   = 1'b0;
  logic [11:0]  s_axi_awaddr    = '0;
  logic [2:0]   s_axi_awprot    = '0;
  logic         s_axi_awready;
  logic         s_axi_wvalid    = 1'b0;
  logic [31:0]  s_axi_wdata     = '0;
  logic [3:0]   s_axi_wstrb     = '0;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bready    = 1'b0;
  logic         s_axi_arvalid   = 1'b0;
  logic [11:0]  s_axi_araddr    = '0;
  logic [2:0]   s_axi_arprot    = '0;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rready    = 1'b0;
  logic         irq;

  logic         scan_en         = 1'b0;
  logic [19:0]  scan_in         = '0;
  logic [19:0]  scan_out;

  ope_cluster dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 1.0;
  real drive_offset_ns = 0.125;

  // axi_clk toggles on every core_clk rising edge and therefore rises with
  // every second one.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_offset_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  longint core_cycle = 0;
  longint axi_cycle  = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
  end

  // Test threads act at core falling edges. An AXI step point is the falling
  // edge that follows an axi_clk rising edge.
  task automatic core_step();
    @(negedge core_clk);
  endtask

  task automatic core_steps(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_align();
    if (axi_clk !== 1'b1 || core_clk !== 1'b0) begin
      @(negedge core_clk);
      if (axi_clk !== 1'b1) begin
        @(negedge core_clk);
      end
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name     = "shapes";
  int     seed          = 1;
  int     errors        = 0;
  longint cycle_limit   = 50000;
  int     progress_limit = 3000;
  bit     progress_hold = 1'b0;
  bit     checking      = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR core cycle %0d: %s", core_cycle, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [255:0] random_256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // ==========================================================================
  // Reset state seen by the bench
  // ==========================================================================

  bit     core_reset_active = 1'b0;
  bit     axi_reset_active  = 1'b0;
  int     core_reset_age    = 0;
  int     axi_reset_age     = 0;
  longint core_release_cycle = 0;
  longint axi_assert_cycle   = 0;

  // ==========================================================================
  // Expected state
  // ==========================================================================

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [7:0]   tag;
  } result_beat_t;

  typedef struct packed {
    int rows;
    int columns;
    int depth;
    int shift;
    int tag;
    int groups;
    int mode;
    bit make;
    bit push;
    bit stage;
  } batch_spec_t;

  logic [255:0] load_queue[$];
  logic [255:0] staged_beats[$];
  result_beat_t result_queue[$];
  batch_spec_t  batch_specs[$];

  logic [47:0]  product_words [4][64];
  logic [47:0]  decoded_words [4][64];
  logic [63:0]  inject_mask   [4][64];

  int           expect_corrected   [4];
  int           expect_uncorrected [4];
  logic [3:0]   expect_sticky      = '0;
  int           events_corrected   = 0;
  int           events_uncorrected = 0;
  logic [3:0]   irq_enable_shadow  = '0;
  logic [31:0]  inject_shadow      = '0;
  logic [31:0]  shape_shadow       = '0;
  logic [31:0]  batch_shadow       = '0;
  bit           descriptor_shadow_valid = 1'b0;

  int           next_tag           = 1;
  longint       batches_done       = 0;
  logic [7:0]   last_done_tag      = '0;
  longint       results_seen       = 0;
  longint       loads_accepted     = 0;
  longint       total_macs         = 0;
  longint       total_products     = 0;
  longint       first_load_cycle   = -1;
  longint       last_result_cycle  = -1;

  // ==========================================================================
  // Reference products
  // ==========================================================================

  function automatic logic [47:0] random_word(int mode);
    logic [47:0] word;
    int          value;
    for (int part = 0; part < 4; part++) begin
      case (mode)
        1: begin
          case ($urandom % 6)
            0: value = -2048;
            1: value = 2047;
            2: value = -2047;
            3: value = -1;
            4: value = 1;
            default: value = int'($urandom % 4096) - 2048;
          endcase
        end
        2: value = int'($urandom % 17) - 8;
        default: value = int'($urandom % 4096) - 2048;
      endcase
      word[12*part +: 12] = 12'(value);
    end
    return word;
  endfunction

  function automatic logic [127:0] compute_block(int tile, int rows, int columns, int depth,
                                                 int shift, int block_row, int block_column);
    logic [127:0] block;
    logic [47:0]  column_word;
    logic [47:0]  row_word;
    longint       sum_i;
    longint       sum_q;
    longint       a_i;
    longint       a_q;
    longint       b_i;
    longint       b_q;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < depth; k++) begin
          column_word = decoded_words[tile][k * (rows / 2) + block_row];
          row_word    = decoded_words[tile][depth * rows / 2 + k * (columns / 2) + block_column];
          a_i = element_i(column_word, r);
          a_q = element_q(column_word, r);
          b_i = element_i(row_word, c);
          b_q = element_q(row_word, c);
          sum_i += a_i * b_i - a_q * b_q;
          sum_q += a_i * b_q + a_q * b_i;
        end
        block[32 * (2 * r + c) +: 32] = {readout(sum_q, shift), readout(sum_i, shift)};
      end
    end
    return block;
  endfunction

  // Builds the load beats and the expected result beats of one batch. An
  // injection plan in inject_mask applies to the first group only.
  task automatic make_batch(batch_spec_t spec);
    int           words;
    int           column_words;
    int           reads;
    logic [63:0]  stored;
    logic [255:0] beat;
    logic [127:0] blocks [4];
    result_beat_t expected;
    event_kind_t  kind;

    words        = spec.depth * (spec.rows + spec.columns) / 2;
    column_words = spec.depth * spec.rows / 2;

    for (int group = 0; group < spec.groups; group++) begin

      // operand words
      for (int tile = 0; tile < 4; tile++) begin
        for (int w = 0; w < words; w++) begin
          product_words[tile][w] = random_word(spec.mode);
          stored = secded_store(product_words[tile][w]);
          if (group == 0) begin
            stored = stored ^ inject_mask[tile][w];
          end
          kind = secded_decode(stored, decoded_words[tile][w]);
          reads = (w < column_words) ? spec.columns / 2 : spec.rows / 2;
          if (kind == EVENT_CORRECTED) begin
            expect_corrected[tile] += reads;
            events_corrected       += reads;
          end
          if (kind == EVENT_UNCORR) begin
            expect_uncorrected[tile] += reads;
            events_uncorrected       += reads;
            expect_sticky[tile] = 1'b1;
          end
        end
      end

      // load beats, with junk in the ignored lane bits
      for (int w = 0; w < words; w++) begin
        for (int tile = 0; tile < 4; tile++) begin
          beat[64 * tile +: 64] = {16'($urandom), product_words[tile][w]};
        end
        if (spec.stage) begin
          staged_beats.push_back(beat);
        end else begin
          load_queue.push_back(beat);
        end
      end

      // result beats
      for (int block_row = 0; block_row < spec.rows / 2; block_row++) begin
        for (int block_column = 0; block_column < spec.columns / 2; block_column++) begin
          for (int tile = 0; tile < 4; tile++) begin
            blocks[tile] = compute_block(tile, spec.rows, spec.columns, spec.depth, spec.shift,
                                         block_row, block_column);
          end
          expected.tag  = 8'(spec.tag);
          expected.data = {blocks[1], blocks[0]};
          expected.last = 1'b0;
          result_queue.push_back(expected);
          expected.data = {blocks[3], blocks[2]};
          expected.last = (group == spec.groups - 1) &&
                          (block_row == spec.rows / 2 - 1) &&
                          (block_column == spec.columns / 2 - 1);
          result_queue.push_back(expected);
        end
      end

      total_macs     += longint'(4 * spec.rows * spec.columns * spec.depth);
      total_products += 4;
    end

    for (int tile = 0; tile < 4; tile++) begin
      for (int w = 0; w < 64; w++) begin
        inject_mask[tile][w] = '0;
      end
    end
  endtask

  function automatic batch_spec_t new_spec(int rows, int columns, int depth, int shift,
                                           int groups, int mode);
    batch_spec_t spec;
    spec.rows    = rows;
    spec.columns = columns;
    spec.depth   = depth;
    spec.shift   = shift;
    spec.groups  = groups;
    spec.mode    = mode;
    spec.tag     = next_tag;
    spec.make    = 1'b1;
    spec.push    = 1'b1;
    spec.stage   = 1'b0;
    next_tag     = (next_tag + 1) % 256;
    return spec;
  endfunction

  function automatic batch_spec_t random_spec(int max_groups);
    return new_spec(2 * random_range(1, 4), 2 * random_range(1, 4), random_range(1, 8),
                    random_range(0, 15), random_range(1, max_groups), random_range(0, 2));
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // One engine per direction serves a request queue, so the channel logic
  // exists once. Engines act a little after each AXI step point, which lets
  // a request posted at a step point go out in that same AXI cycle. A request
  // still waiting when an AXI reset starts is dropped.

  typedef struct packed {
    int          ticket;
    logic [11:0] address;
    logic [31:0] data;
  } axi_request_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  int           write_posted     = 0;
  int           write_completed  = 0;
  int           read_posted      = 0;
  int           read_completed   = 0;
  bit           write_results [64];
  bit           read_results  [64];
  logic [31:0]  read_values   [64];

  bit     axi_random_delay  = 1'b0;
  longint aw_accept_cycle   = 0;
  longint w_accept_cycle    = 0;
  longint ar_accept_cycle   = 0;
  longint bvalid_axi_cycle  = -1;
  longint bvalid_core_cycle = -1;

  task automatic axi_tick();
    @(posedge axi_clk);
    @(negedge core_clk);
    #(drive_offset_ns / 2.0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit done);
    bit aw_sent;
    bit w_sent;
    bit fire_aw;
    bit fire_w;
    bit fire_b;
    int aw_wait;
    int w_wait;
    int b_wait;

    done     = 1'b0;
    aw_sent  = 1'b0;
    w_sent   = 1'b0;
    aw_wait  = axi_random_delay ? random_range(0, 3) : 0;
    w_wait   = axi_random_delay ? random_range(0, 3) : 0;
    b_wait   = axi_random_delay ? random_range(0, 3) : 0;
    bvalid_axi_cycle  = -1;
    bvalid_core_cycle = -1;

    forever begin
      if (s_axi_bvalid === 1'b1 && bvalid_axi_cycle < 0) begin
        bvalid_axi_cycle  = axi_cycle;
        bvalid_core_cycle = core_cycle;
      end
      if (axi_reset_active) begin
        break;
      end

      s_axi_awvalid = !aw_sent && aw_wait <= 0;
      s_axi_awaddr  = address;
      s_axi_wvalid  = !w_sent && w_wait <= 0;
      s_axi_wdata   = data;
      s_axi_wstrb   = axi_random_delay ? 4'($urandom) : 4'hF;
      s_axi_bready  = aw_sent && w_sent && b_wait <= 0;
      fire_aw = s_axi_awvalid && s_axi_awready === 1'b1;
      fire_w  = s_axi_wvalid && s_axi_wready === 1'b1;
      fire_b  = s_axi_bready && s_axi_bvalid === 1'b1;
      if (fire_aw) begin
        aw_accept_cycle = axi_cycle + 1;
      end
      if (fire_w) begin
        w_accept_cycle = axi_cycle + 1;
      end
      if (checking && s_axi_bvalid === 1'b1 && !(aw_sent && w_sent)) begin
        fail($sformatf("BVALID before the write to 0x%03h was accepted", address));
      end

      // one-entry buffers
      if (checking && aw_sent && !w_sent && s_axi_awready !== 1'b0) begin
        fail($sformatf("AWREADY high while the address 0x%03h waits for its data", address));
      end
      if (checking && w_sent && !aw_sent && s_axi_wready !== 1'b0) begin
        fail($sformatf("WREADY high while data for 0x%03h waits for its address", address));
      end

      axi_tick();

      if (fire_aw) begin
        aw_sent = 1'b1;
      end
      if (fire_w) begin
        w_sent = 1'b1;
      end
      if (fire_b) begin
        if (s_axi_bresp !== 2'b00) begin
          fail($sformatf("BRESP %0d on write to 0x%03h", s_axi_bresp, address));
        end
        done = 1'b1;
        break;
      end
      aw_wait--;
      w_wait--;
      if (aw_sent && w_sent) begin
        b_wait--;
      end
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    bit ar_sent;
    bit fire_ar;
    bit fire_r;
    int ar_wait;
    int r_wait;

    done    = 1'b0;
    data    = '0;
    ar_sent = 1'b0;
    ar_wait = axi_random_delay ? random_range(0, 3) : 0;
    r_wait  = axi_random_delay ? random_range(0, 3) : 0;

    forever begin
      if (axi_reset_active) begin
        break;
      end

      s_axi_arvalid = !ar_sent && ar_wait <= 0;
      s_axi_araddr  = address;
      s_axi_rready  = ar_sent && r_wait <= 0;
      fire_ar = s_axi_arvalid && s_axi_arready === 1'b1;
      fire_r  = s_axi_rready && s_axi_rvalid === 1'b1;
      if (fire_ar) begin
        ar_accept_cycle = axi_cycle + 1;
      end
      if (checking && s_axi_rvalid === 1'b1 && !ar_sent) begin
        fail($sformatf("RVALID before the read of 0x%03h was accepted", address));
      end
      if (checking && ar_sent && s_axi_arready !== 1'b0) begin
        fail($sformatf("ARREADY high while the read of 0x%03h is outstanding", address));
      end
      if (fire_r) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) begin
          fail($sformatf("RRESP %0d on read of 0x%03h", s_axi_rresp, address));
        end
      end

      axi_tick();

      if (fire_ar) begin
        ar_sent = 1'b1;
      end
      if (fire_r) begin
        done = 1'b1;
        break;
      end
      ar_wait--;
      if (ar_sent) begin
        r_wait--;
      end
    end

    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  initial begin : axi_write_engine
    axi_request_t request;
    bit           done;
    axi_tick();
    forever begin
      if (write_requests.size() > 0) begin
        request = write_requests.pop_front();
        done = 1'b0;
        if (!axi_reset_active) begin
          axi_write(request.address, request.data, done);
        end
        write_results[request.ticket % 64] = done;
        write_completed = request.ticket;
      end else begin
        axi_tick();
      end
    end
  end

  initial begin : axi_read_engine
    axi_request_t request;
    bit           done;
    logic [31:0]  value;
    axi_tick();
    forever begin
      if (read_requests.size() > 0) begin
        request = read_requests.pop_front();
        done  = 1'b0;
        value = '0;
        if (!axi_reset_active) begin
          axi_read(request.address, value, done);
        end
        read_values[request.ticket % 64]  = value;
        read_results[request.ticket % 64] = done;
        read_completed = request.ticket;
      end else begin
        axi_tick();
      end
    end
  end

  task automatic post_write(input logic [11:0] address, input logic [31:0] data,
                            output int ticket);
    axi_request_t request;
    write_posted++;
    ticket          = write_posted;
    request.ticket  = ticket;
    request.address = address;
    request.data    = data;
    write_requests.push_back(request);
  endtask

  task automatic wait_write(input int ticket, output bit done);
    while (write_completed < ticket) begin
      core_step();
    end
    done = write_results[ticket % 64];
  endtask

  task automatic post_read(input logic [11:0] address, output int ticket);
    axi_request_t request;
    read_posted++;
    ticket          = read_posted;
    request.ticket  = ticket;
    request.address = address;
    request.data    = '0;
    read_requests.push_back(request);
  endtask

  task automatic wait_read(input int ticket, output logic [31:0] data, output bit done);
    while (read_completed < ticket) begin
      core_step();
    end
    data = read_values[ticket % 64];
    done = read_results[ticket % 64];
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int ticket;
    bit done;
    post_write(address, data, ticket);
    wait_write(ticket, done);
    if (!done) begin
      fail($sformatf("write to 0x%03h did not complete", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int ticket;
    bit done;
    post_read(address, ticket);
    wait_read(ticket, data, done);
    if (!done) begin
      fail($sformatf("read of 0x%03h did not complete", address));
    end
  endtask

  // Register checks also go through one process, to keep the bench small.
  typedef struct packed {
    int          ticket;
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
  } check_request_t;

  check_request_t check_requests[$];
  string          check_names[$];
  int             check_posted    = 0;
  int             check_completed = 0;

  initial begin : register_checker
    check_request_t request;
    string          name;
    logic [31:0]    value;
    forever begin
      if (check_requests.size() > 0) begin
        request = check_requests.pop_front();
        name    = check_names.pop_front();
        reg_read(request.address, value);
        if ((value & request.mask) !== (request.expected & request.mask)) begin
          fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h (mask 0x%08h)",
                         name, request.address, value, request.expected, request.mask));
        end
        check_completed = request.ticket;
      end else begin
        core_step();
      end
    end
  end

  task automatic check_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                           string name);
    check_request_t request;
    check_posted++;
    request.ticket   = check_posted;
    request.address  = address;
    request.expected = expected;
    request.mask     = mask;
    check_requests.push_back(request);
    check_names.push_back(name);
    while (check_completed < request.ticket) begin
      core_step();
    end
  endtask

  task automatic push_descriptor(batch_spec_t spec);
    logic [31:0] shape;
    logic [31:0] batch;
    shape = desc_shape(spec.rows, spec.columns, spec.depth, spec.shift);
    batch = desc_batch(spec.tag, spec.groups);
    if (!descriptor_shadow_valid || shape != shape_shadow) begin
      reg_write(ADDR_DESC_SHAPE, shape);
      shape_shadow = shape;
    end
    if (!descriptor_shadow_valid || batch != batch_shadow) begin
      reg_write(ADDR_DESC_BATCH, batch);
      batch_shadow = batch;
    end
    descriptor_shadow_valid = 1'b1;
    reg_write(ADDR_DESC_PUSH, 32'h1);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_core_reset();
    core_rst_n        = 1'b0;
    core_reset_active = 1'b1;
  endtask

  task automatic release_core_reset();
    core_rst_n         = 1'b1;
    core_reset_active  = 1'b0;
    core_release_cycle = core_cycle;
  endtask

  task automatic assert_axi_reset();
    axi_rst_n        = 1'b0;
    axi_reset_active = 1'b1;
    axi_assert_cycle = axi_cycle;
    s_axi_awvalid    = 1'b0;
    s_axi_wvalid     = 1'b0;
    s_axi_bready     = 1'b0;
    s_axi_arvalid    = 1'b0;
    s_axi_rready     = 1'b0;
  endtask

  task automatic release_axi_reset();
    axi_rst_n        = 1'b1;
    axi_reset_active = 1'b0;
    irq_enable_shadow       = '0;
    inject_shadow           = '0;
    shape_shadow            = '0;
    batch_shadow            = '0;
    descriptor_shadow_valid = 1'b0;
  endtask

  // core reset of the given length, from a falling edge
  task automatic core_reset_pulse(int length);
    assert_core_reset();
    core_steps(length);
    release_core_reset();
  endtask

  task automatic axi_reset_pulse(int length);
    axi_align();
    assert_axi_reset();
    repeat (length) begin
      axi_step();
    end
    release_axi_reset();
  endtask

  // Everything the core held is gone. Beats still on the stream at the first
  // two edges of the reset are legal, so the result queue is cleared later.
  task automatic forget_core_state();
    batches_done  = 0;
    last_done_tag = '0;
    expect_sticky = '0;
    for (int tile = 0; tile < 4; tile++) begin
      expect_corrected[tile]   = 0;
      expect_uncorrected[tile] = 0;
    end
    staged_beats.delete();
  endtask

  // ==========================================================================
  // Load stream driver
  // ==========================================================================

  int load_gap_percent = 0;
  bit load_enable      = 1'b1;
  bit load_fire        = 1'b0;

  // Beats still queued when a core reset starts are dropped. Beats queued
  // during the reset wait for its end and go out in its first cycle.
  initial begin : load_driver
    bit in_reset;
    in_reset = 1'b0;
    forever begin
      @(negedge core_clk);
      #(drive_offset_ns);

      if (load_fire) begin
        void'(load_queue.pop_front());
        loads_accepted++;
        load_valid = 1'b0;
        if (first_load_cycle < 0) begin
          first_load_cycle = core_cycle;
        end
      end

      if (core_reset_active) begin
        if (!in_reset) begin
          load_queue.delete();
        end
        load_valid = 1'b0;
      end else if (!load_valid && load_enable && load_queue.size() > 0 &&
                   !chance(load_gap_percent)) begin
        load_valid = 1'b1;
        load_data  = load_queue[0];
      end
      in_reset = core_reset_active;

      load_fire = load_valid && (load_ready === 1'b1);
    end
  end

  // ==========================================================================
  // Result stream checker
  // ==========================================================================

  int     result_ready_percent = 100;
  int     result_stall_percent = 0;
  int     result_stall_left    = 0;
  bit     result_hold          = 1'b0;
  int     idle_cycles          = 0;
  bit     result_flush_done    = 1'b0;

  initial begin : result_checker
    result_beat_t expected;
    bit           offered;
    logic [255:0] offered_data;
    logic         offered_last;
    offered = 1'b0;
    forever begin
      @(negedge core_clk);
      #(drive_offset_ns);

      // a beat offered and not taken stays, unchanged, until taken
      if (checking && offered && (result_valid !== 1'b1 || result_data !== offered_data ||
                                  result_last !== offered_last)) begin
        fail($sformatf("result beat withdrawn or changed before it was taken: valid %b last %b data 0x%064h",
                       result_valid, result_last, result_data));
      end

      // ready for the coming edge
      if (result_hold) begin
        result_ready = 1'b0;
      end else if (result_stall_left > 0) begin
        result_stall_left--;
        result_ready = 1'b0;
      end else if (chance(result_stall_percent)) begin
        result_stall_left = random_range(50, 250);
        result_ready = 1'b0;
      end else begin
        result_ready = chance(result_ready_percent);
      end

      // core reset window
      if (!core_rst_n) begin
        core_reset_age++;
      end else begin
        core_reset_age = 0;
      end
      if (core_reset_age == 3) begin
        result_queue.delete();
      end
      if (checking && core_reset_age >= 3) begin
        if (result_valid !== 1'b0) begin
          fail("result_valid is not 0 during core reset");
        end
        if (load_ready !== 1'b0) begin
          fail("load_ready is not 0 during core reset");
        end
      end

      // beat taken at the coming edge
      if (checking && result_valid === 1'b1 && result_ready) begin
        results_seen++;
        last_result_cycle = core_cycle;
        idle_cycles = 0;
        if (result_queue.size() == 0) begin
          fail($sformatf("unexpected result beat 0x%064h last %0d", result_data, result_last));
        end else begin
          expected = result_queue.pop_front();
          if (result_data !== expected.data || result_last !== expected.last) begin
            fail($sformatf("result beat %0d of tag %0d: seen 0x%064h last %0d, expected 0x%064h last %0d",
                           results_seen, expected.tag, result_data, result_last,
                           expected.data, expected.last));
          end
          if (expected.last) begin
            batches_done++;
            last_done_tag = expected.tag;
          end
        end
      end else if (checking && result_valid !== 1'b0 && result_valid !== 1'b1) begin
        fail("result_valid is unknown");
      end

      // A core reset may withdraw the beat at the edge that samples it.
      offered      = result_valid === 1'b1 && !result_ready && core_rst_n === 1'b1;
      offered_data = result_data;
      offered_last = result_last;

      // progress watchdog
      if (load_fire) begin
        idle_cycles = 0;
      end else if (result_queue.size() > 0 && !progress_hold && core_rst_n) begin
        idle_cycles++;
        if (idle_cycles > progress_limit) begin
          fail($sformatf("no progress for %0d cycles with %0d result beats and %0d load beats outstanding",
                         progress_limit, result_queue.size(), load_queue.size()));
          finish_run();
        end
      end else begin
        idle_cycles = 0;
      end
    end
  end

  // ==========================================================================
  // AXI monitor
  // ==========================================================================

  initial begin : axi_monitor
    forever begin
      axi_step();
      #(drive_offset_ns);

      if (!axi_rst_n) begin
        axi_reset_age++;
      end else begin
        axi_reset_age = 0;
      end
      if (checking && axi_reset_age >= 3) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          fail("an AXI ready is not 0 during AXI reset");
        end
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail("BVALID or RVALID is not 0 during AXI reset");
        end
        if (irq !== 1'b0) begin
          fail("irq is not 0 during AXI reset");
        end
      end

      // AWREADY follows the core reset a few core cycles late
      if (checking && core_reset_age >= 6) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
          fail("AWREADY or WREADY is not 0 during core reset");
        end
      end
    end
  end

  // ==========================================================================
  // Link drivers and checkers
  // ==========================================================================

  int           link_valid_percent = 50;
  bit           link_force_valid   = 1'b0;
  longint       link_step          = 0;
  longint       link_words         = 0;
  logic [256:0] link_history [4][4];
  logic [255:0] link_last    [4];
  bit           link_held    [4];
  logic [256:0] link_sent;
  logic [256:0] link_seen;
  logic [256:0] link_expected;
  string        link_names [4] = '{"link 0 west to east", "link 0 east to west",
                                   "link 1 west to east", "link 1 east to west"};

  // A word set before edge t is sampled at t and must leave the far side
  // after edge t+2. The output seen now is the input set three steps ago.
  initial begin : link_driver
    for (int direction = 0; direction < 4; direction++) begin
      link_last[direction] = '0;
      link_held[direction] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        link_history[direction][slot] = '0;
      end
    end
    forever begin
      @(negedge core_clk);
      #(drive_offset_ns);

      for (int direction = 0; direction < 4; direction++) begin
        case (direction)
          0: link_seen = {east_out_valid0, east_out_data0};
          1: link_seen = {west_out_valid0, west_out_data0};
          2: link_seen = {east_out_valid1, east_out_data1};
          default: link_seen = {west_out_valid1, west_out_data1};
        endcase
        link_expected = link_history[direction][(link_step + 1) % 4];
        if (checking && link_step >= 4) begin
          if (link_seen[256] !== link_expected[256]) begin
            fail($sformatf("%s: valid %b, expected %b", link_names[direction],
                           link_seen[256], link_expected[256]));
          end else if (link_expected[256] && link_seen[255:0] !== link_expected[255:0]) begin
            fail($sformatf("%s: data 0x%064h, expected 0x%064h", link_names[direction],
                           link_seen[255:0], link_expected[255:0]));
          end else if (!link_expected[256] && link_held[direction] &&
                       link_seen[255:0] !== link_last[direction]) begin
            fail($sformatf("%s: data 0x%064h with valid 0, expected the last word 0x%064h",
                           link_names[direction], link_seen[255:0], link_last[direction]));
          end else if (link_expected[256]) begin
            link_words++;
          end
        end

        // Each stage loads only with valid and otherwise holds its word.
        if (link_step >= 4 && link_expected[256]) begin
          link_last[direction] = link_expected[255:0];
          link_held[direction] = 1'b1;
        end

        link_sent = {link_force_valid || chance(link_valid_percent), random_256()};
        link_history[direction][link_step % 4] = link_sent;
        case (direction)
          0: {west_in_valid0, west_in_data0} = link_sent;
          1: {east_in_valid0, east_in_data0} = link_sent;
          2: {west_in_valid1, west_in_data1} = link_sent;
          default: {east_in_valid1, east_in_data1} = link_sent;
        endcase
      end
      link_step++;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    forever begin
      core_step();
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: test %s ran past %0d core cycles", test_name, cycle_limit));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Batch pusher
  // ==========================================================================

  // Every batch is built and pushed here. A push waits for the end of a core
  // reset, because expectations built before it would be cleared.
  bit pusher_busy   = 1'b0;
  int specs_posted  = 0;
  int specs_handled = 0;

  initial begin : pusher
    batch_spec_t spec;
    forever begin
      if (batch_specs.size() > 0 && !axi_reset_active &&
          !(core_reset_active && batch_specs[0].push)) begin
        pusher_busy = 1'b1;
        spec = batch_specs.pop_front();
        if (spec.make) begin
          make_batch(spec);
        end
        if (spec.push) begin
          push_descriptor(spec);
        end
        pusher_busy = 1'b0;
        specs_handled++;
      end else begin
        core_step();
      end
    end
  end

  task automatic queue_spec(batch_spec_t spec);
    batch_specs.push_back(spec);
    specs_posted++;
  endtask

  task automatic submit(batch_spec_t spec);
    int ticket;
    queue_spec(spec);
    ticket = specs_posted;
    while (specs_handled < ticket) begin
      core_step();
    end
  endtask

  // ==========================================================================
  // Common checks
  // ==========================================================================

  function automatic bit drained();
    return batch_specs.size() == 0 && !pusher_busy && load_queue.size() == 0 &&
           !load_valid && result_queue.size() == 0;
  endfunction

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (!drained()) begin
      core_step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d specs, %0d load beats, %0d result beats",
                       limit, batch_specs.size(), load_queue.size(), result_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_loads_taken();
    while (load_queue.size() > 0 || load_valid) begin
      core_step();
    end
  endtask

  task automatic wait_pusher_idle();
    while (batch_specs.size() > 0 || pusher_busy) begin
      core_step();
    end
  endtask

  task automatic release_beats(int count);
    for (int i = 0; i < count && staged_beats.size() > 0; i++) begin
      load_queue.push_back(staged_beats.pop_front());
    end
  endtask

  task automatic check_done();
    logic [31:0] expected;
    expected = {16'(batches_done), 8'h00, last_done_tag};
    check_reg(ADDR_DONE, expected, DONE_MASK, "DONE");
  endtask

  task automatic check_idle();
    core_steps(20);
    check_reg(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS when idle");
    check_done();
  endtask

  task automatic check_error_counters();
    for (int tile = 0; tile < 4; tile++) begin
      check_reg(ADDR_ERR_CORR + 12'(4 * tile), 32'(expect_corrected[tile]), 32'hFFFF,
                $sformatf("ERR_CORR_%0d", tile));
      check_reg(ADDR_ERR_UNCORR + 12'(4 * tile), 32'(expect_uncorrected[tile]), 32'hFFFF,
                $sformatf("ERR_UNCORR_%0d", tile));
    end
    check_reg(ADDR_ERR_STICKY, 32'(expect_sticky), 32'hF, "ERR_STICKY");
  endtask

  task automatic check_irq(string where);
    logic expected;
    repeat (8) begin
      axi_step();
    end
    expected = |(expect_sticky & irq_enable_shadow);
    if (irq !== expected) begin
      fail($sformatf("irq %b, expected %b (%s, sticky %b, enable %b)", irq, expected, where,
                     expect_sticky, irq_enable_shadow));
    end
  endtask

  task automatic set_irq_enable(logic [3:0] enable);
    reg_write(ADDR_IRQ_ENABLE, 32'(enable));
    irq_enable_shadow = enable;
  endtask

  task automatic clear_errors(logic [3:0] tiles);
    reg_write(ADDR_ERR_CLEAR, 32'(tiles));
    for (int tile = 0; tile < 4; tile++) begin
      if (tiles[tile]) begin
        expect_corrected[tile]   = 0;
        expect_uncorrected[tile] = 0;
        expect_sticky[tile]      = 1'b0;
      end
    end
    core_steps(10);
  endtask

  // arms an injection that changes nothing, in every tile
  task automatic disarm_injection();
    for (int tile = 0; tile < 4; tile++) begin
      inject_shadow = 32'h3F | (32'(tile) << 20);
      reg_write(ADDR_INJECT, inject_shadow);
    end
  endtask

  function automatic logic [63:0] flip_mask(int pos0, int pos1, bit double_flip);
    logic [63:0] mask;
    mask = 64'b1 << pos0;
    if (double_flip) begin
      mask = mask ^ (64'b1 << pos1);
    end
    return mask;
  endfunction

  function automatic logic [31:0] inject_value(int tile, int pos0, int pos1, bit double_flip);
    logic [31:0] value;
    value        = '0;
    value[5:0]   = 6'(pos0);
    value[13:8]  = 6'(pos1);
    value[16]    = double_flip;
    value[21:20] = 2'(tile);
    return value;
  endfunction

  // descriptor written straight from the test, without the pusher
  task automatic post_descriptor(batch_spec_t spec, output int ticket);
    int shape_ticket;
    int batch_ticket;
    shape_shadow = desc_shape(spec.rows, spec.columns, spec.depth, spec.shift);
    batch_shadow = desc_batch(spec.tag, spec.groups);
    descriptor_shadow_valid = 1'b1;
    post_write(ADDR_DESC_SHAPE, shape_shadow, shape_ticket);
    post_write(ADDR_DESC_BATCH, batch_shadow, batch_ticket);
    post_write(ADDR_DESC_PUSH, 32'h1, ticket);
  endtask

  // ==========================================================================
  // Test: shapes
  // ==========================================================================

  task automatic test_shapes();
    batch_spec_t list[$];
    for (int rows = 2; rows <= 8; rows += 2) begin
      for (int columns = 2; columns <= 8; columns += 2) begin
        for (int depth = 1; depth <= 8; depth++) begin
          list.push_back(new_spec(rows, columns, depth, random_range(0, 15), random_range(1, 2),
                                  random_range(0, 2)));
        end
      end
    end
    list.shuffle();
    foreach (list[i]) begin
      queue_spec(list[i]);
    end
    wait_drained(200000);
    check_idle();
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    longint results_before;
    int     stopped;
    int     waited;
    for (int phase = 0; phase < 6; phase++) begin
      load_gap_percent     = random_range(0, 70);
      result_ready_percent = random_range(20, 90);
      result_stall_percent = (phase % 2 == 1) ? 1 : 0;
      for (int i = 0; i < 8; i++) begin
        queue_spec(random_spec(3));
      end
      wait_drained(200000);
    end
    load_gap_percent     = 0;
    result_ready_percent = 100;
    result_stall_percent = 0;
    check_idle();

    // The result stream is held until the load port stops, which happens only
    // once every tile's result FIFO is full and its slots have filled behind it.
    result_hold    = 1'b1;
    progress_hold  = 1'b1;
    results_before = results_seen;
    for (int i = 0; i < 4; i++) begin
      queue_spec(new_spec(2 * random_range(2, 4), 2 * random_range(2, 4), random_range(1, 3),
                          random_range(0, 15), 4, random_range(0, 2)));
    end
    wait_pusher_idle();
    stopped = 0;
    waited  = 0;
    while (stopped < 300) begin
      core_step();
      waited++;
      stopped = (load_fire || load_queue.size() == 0) ? 0 : stopped + 1;
      if (waited > 20000) begin
        fail("the load port kept taking beats while results were held");
        break;
      end
    end
    if (results_seen != results_before) begin
      fail("result beats were taken while result_ready was held at 0");
    end
    core_steps(200);
    result_hold   = 1'b0;
    progress_hold = 1'b0;
    wait_drained(200000);
    check_idle();
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  localparam int CLEAR_SWEEP_START = 2;
  localparam int CLEAR_SWEEP       = 14;

  typedef struct packed {
    int tile;
    int word;
    int pos0;
    int pos1;
    bit double_flip;
  } injection_t;

  // Runs one batch with injections in its first group. The loads stop before
  // each injected word until the earlier words are written, and only then
  // does INJECT arm the tile. The injected word is the next one it encodes.
  task automatic run_injected(batch_spec_t spec, injection_t injections[$], int parity,
                              int clear_after = -1, logic [3:0] clear_tiles = '0);
    int         released;
    injection_t swap;

    for (int i = 1; i < injections.size(); i++) begin
      for (int j = i; j > 0 && injections[j - 1].word > injections[j].word; j--) begin
        swap              = injections[j];
        injections[j]     = injections[j - 1];
        injections[j - 1] = swap;
      end
    end
    foreach (injections[i]) begin
      inject_mask[injections[i].tile][injections[i].word] ^=
        flip_mask(injections[i].pos0, injections[i].pos1, injections[i].double_flip);
    end
    spec.stage = 1'b1;
    submit(spec);
    core_steps(30);

    // Injections at one word in several tiles share one wait.
    released = 0;
    foreach (injections[i]) begin
      if (i == 0 || injections[i].word != injections[i - 1].word) begin
        release_beats(injections[i].word - released);
        released = injections[i].word;
        wait_loads_taken();
        core_steps(40);
      end
      inject_shadow = inject_value(injections[i].tile, injections[i].pos0, injections[i].pos1,
                                   injections[i].double_flip);
      reg_write(ADDR_INJECT, inject_shadow);
      if (i == injections.size() - 1 || injections[i + 1].word != injections[i].word) begin
        core_steps(20);
      end
    end

    axi_align();
    core_steps(parity);
    release_beats(staged_beats.size());
    if (clear_after >= 0) begin
      repeat (clear_after) begin
        axi_step();
      end
      reg_write(ADDR_ERR_CLEAR, 32'(clear_tiles));
    end
    wait_drained(20000);
    core_steps(20);
  endtask

  function automatic injection_t random_injection(batch_spec_t spec, int kind);
    injection_t item;
    int         words;
    words            = spec.depth * (spec.rows + spec.columns) / 2;
    item.tile        = random_range(0, 3);
    item.word        = random_range(0, words - 1);
    item.double_flip = 1'b0;
    item.pos1        = random_range(0, 63);
    case (kind)
      0: item.pos0 = random_range(0, 47);
      1: item.pos0 = random_range(48, 54);
      2: item.pos0 = random_range(55, 63);
      3: begin
        item.pos0        = random_range(0, 54);
        item.pos1        = (item.pos0 + random_range(1, 54)) % 55;
        item.double_flip = 1'b1;
      end
      4: begin
        item.pos0        = random_range(0, 54);
        item.pos1        = random_range(55, 63);
        item.double_flip = 1'b1;
      end
      default: begin
        item.pos0        = random_range(0, 63);
        item.pos1        = item.pos0;
        item.double_flip = 1'b1;
      end
    endcase
    return item;
  endfunction

  task automatic test_errors();
    batch_spec_t spec;
    injection_t  injections[$];
    injection_t  item;
    int          words;
    logic [31:0] uncorrected;
    logic [31:0] corrected;
    logic [31:0] sticky;
    int          clears_inside;

    clears_inside = 0;
    disarm_injection();
    set_irq_enable(4'b1011);
    check_error_counters();
    check_irq("before any injection");

    // one kind at a time
    for (int round = 0; round < 18; round++) begin
      spec = random_spec(1);
      spec.depth = random_range(1, 4);
      injections.delete();
      injections.push_back(random_injection(spec, round % 6));
      run_injected(spec, injections, round % 2);
      check_error_counters();
      check_irq($sformatf("round %0d", round));
      if (round % 5 == 4) begin
        clear_errors(4'($urandom));
        check_error_counters();
        check_irq("after ERR_CLEAR");
      end
      if (round == 9) begin
        set_irq_enable(4'b0110);
        check_irq("after IRQ_ENABLE change");
      end
    end

    // column and row word of one step
    for (int round = 0; round < 6; round++) begin
      spec = random_spec(1);
      spec.depth = random_range(1, 3);
      words = spec.depth * spec.rows / 2;
      injections.delete();
      item = random_injection(spec, (round % 2 == 0) ? 0 : 3);
      item.word = 0;
      injections.push_back(item);
      item = random_injection(spec, (round % 3 == 0) ? 1 : 3);
      item.tile = injections[0].tile;
      item.word = words;
      injections.push_back(item);
      if (round >= 3) begin
        item = random_injection(spec, 0);
        item.tile = (injections[0].tile + 1) % 4;
        item.word = random_range(1, words);
        injections.push_back(item);
      end
      run_injected(spec, injections, round % 2);
      check_error_counters();
      check_irq($sformatf("paired round %0d", round));
    end

    // The same uncorrectable word is loaded twice, one core cycle apart. One
    // of the two events then falls between axi_clk edges.
    set_irq_enable(4'b0001);
    for (int parity = 0; parity < 2; parity++) begin
      clear_errors(4'hF);
      check_irq("cleared before the parity case");
      spec = new_spec(2, 2, 1, 0, 1, 0);
      injections.delete();
      item.tile        = 0;
      item.word        = 0;
      item.pos0        = 3;
      item.pos1        = 50;
      item.double_flip = 1'b1;
      injections.push_back(item);
      run_injected(spec, injections, parity);
      check_error_counters();
      check_irq($sformatf("uncorrectable event, parity %0d", parity));
    end
    clear_errors(4'h1);
    check_irq("after clearing tile 0");

    // ERR_CLEAR swept over the events of one product. A clear in a cycle with
    // events keeps that cycle's events, and the count and the sticky bit must
    // agree at every offset.
    set_irq_enable(4'b0010);
    for (int offset = 0; offset < 2 * CLEAR_SWEEP; offset++) begin
      clear_errors(4'hF);
      spec = new_spec(8, 8, 1, random_range(0, 15), 1, 0);
      injections.delete();
      item.tile        = 1;
      item.word        = 0;
      item.pos0        = random_range(0, 54);
      item.pos1        = (item.pos0 + random_range(1, 54)) % 55;
      item.double_flip = 1'b1;
      injections.push_back(item);
      item.word        = 4;
      item.pos0        = random_range(0, 54);
      item.double_flip = 1'b0;
      injections.push_back(item);
      run_injected(spec, injections, offset % 2, CLEAR_SWEEP_START + offset / 2, 4'b0010);
      reg_read(ADDR_ERR_UNCORR + 12'h4, uncorrected);
      reg_read(ADDR_ERR_CORR + 12'h4, corrected);
      reg_read(ADDR_ERR_STICKY, sticky);
      if (uncorrected > 4 || corrected > 4 || sticky[1] != (uncorrected != 0)) begin
        fail($sformatf("ERR_CLEAR at offset %0d: ERR_UNCORR_1 %0d, ERR_CORR_1 %0d, ERR_STICKY %b",
                       offset, uncorrected, corrected, sticky[3:0]));
      end
      if (uncorrected > 0 && uncorrected < 4) begin
        clears_inside++;
      end
      expect_uncorrected[1] = int'(uncorrected);
      expect_corrected[1]   = int'(corrected);
      expect_sticky[1]      = sticky[1];
      check_irq($sformatf("ERR_CLEAR sweep, offset %0d", offset));
    end
    check_error_counters();
    if (clears_inside == 0) begin
      fail("no ERR_CLEAR of the sweep fell among the events of its product");
    end

    // Every stored bit, check bits included, is inverted once in a column word
    // and once in a row word of every tile, so both decoders of every tile
    // see all 55 single-error syndromes. Each word of an 8x8x8 product is read
    // four times.
    clear_errors(4'hF);
    for (int round = 0; round < 2; round++) begin
      spec = new_spec(8, 8, 8, random_range(0, 15), 1, random_range(0, 2));
      injections.delete();
      for (int word = 0; word < 32; word++) begin
        for (int tile = 0; tile < 4; tile++) begin
          item.tile        = tile;
          item.double_flip = 1'b0;
          item.pos1        = 0;
          item.word        = word;
          item.pos0        = (32 * round + word + 7 * tile) % 55;
          injections.push_back(item);
          item.word        = 32 + word;
          item.pos0        = (32 * round + word + 7 * tile + 20) % 55;
          injections.push_back(item);
        end
      end
      run_injected(spec, injections, round);
      check_error_counters();
      check_irq($sformatf("single-error sweep, round %0d", round));
    end
    for (int tile = 0; tile < 4; tile++) begin
      if (expect_corrected[tile] != 2 * 64 * 4 || expect_uncorrected[tile] != 0) begin
        fail($sformatf("single-error sweep of tile %0d predicted %0d corrected and %0d uncorrectable events",
                       tile, expect_corrected[tile], expect_uncorrected[tile]));
      end
    end

    // a multi-group batch, injected in its first group only
    clear_errors(4'hF);
    set_irq_enable(4'hF);
    spec = new_spec(8, 8, 8, 7, 3, 0);
    injections.delete();
    injections.push_back(random_injection(spec, 3));
    run_injected(spec, injections, 0);
    check_error_counters();
    check_irq("multi-group batch");

    disarm_injection();
    check_idle();
    $display("error test: %0d corrected and %0d uncorrectable events predicted, %0d clears among events",
             events_corrected, events_uncorrected, clears_inside);
  endtask

  // ==========================================================================
  // Test: links
  // ==========================================================================

  task automatic test_links();
    int percents [6] = '{100, 0, 50, 10, 90, 30};
    foreach (percents[i]) begin
      link_valid_percent = percents[i];
      queue_spec(random_spec(2));
      core_steps(300);
    end

    // links keep running through either reset
    link_valid_percent = 70;
    queue_spec(random_spec(4));
    wait_pusher_idle();
    core_steps(random_range(20, 100));
    core_reset_pulse(8);
    forget_core_state();
    core_steps(200);
    axi_reset_pulse(4);
    core_steps(200);
    core_reset_pulse(12);
    link_force_valid = 1'b1;
    core_step();
    link_force_valid = 1'b0;
    forget_core_state();
    core_steps(50);

    link_valid_percent = 50;
    queue_spec(random_spec(2));
    wait_drained(50000);
    check_idle();
    if (link_words < 2000) begin
      fail($sformatf("only %0d link words were checked", link_words));
    end
  endtask

  // ==========================================================================
  // Test: axi
  // ==========================================================================

  task automatic check_reset_values(string where);
    check_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID ", where});
    check_reg(ADDR_STATUS, 32'h0, STATUS_MASK, {"STATUS ", where});
    check_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {"IRQ_ENABLE ", where});
    check_reg(ADDR_ERR_STICKY, 32'h0, 32'hFFFF_FFFF, {"ERR_STICKY ", where});
    check_reg(ADDR_INJECT, 32'h0, 32'hFFFF_FFFF, {"INJECT ", where});
    check_reg(ADDR_DESC_SHAPE, 32'h0, 32'hFFFF_FFFF, {"DESC_SHAPE ", where});
    check_reg(ADDR_DESC_BATCH, 32'h0, 32'hFFFF_FFFF, {"DESC_BATCH ", where});
    check_reg(ADDR_DONE, 32'h0, 32'hFFFF_FFFF, {"DONE ", where});
    for (int tile = 0; tile < 4; tile++) begin
      check_reg(ADDR_ERR_CORR + 12'(4 * tile), 32'h0, 32'hFFFF_FFFF, {"ERR_CORR ", where});
      check_reg(ADDR_ERR_UNCORR + 12'(4 * tile), 32'h0, 32'hFFFF_FFFF, {"ERR_UNCORR ", where});
    end
  endtask

  task automatic check_axi_registers(string where);
    check_reg(ADDR_IRQ_ENABLE, 32'(irq_enable_shadow), 32'hFFFF_FFFF, {"IRQ_ENABLE ", where});
    check_reg(ADDR_INJECT, inject_shadow, 32'hFFFF_FFFF, {"INJECT ", where});
    check_reg(ADDR_DESC_SHAPE, shape_shadow, 32'hFFFF_FFFF, {"DESC_SHAPE ", where});
    check_reg(ADDR_DESC_BATCH, batch_shadow, 32'hFFFF_FFFF, {"DESC_BATCH ", where});
  endtask

  // A read and a write of one register accepted on the same edge: the read
  // returns the value from before the write.
  task automatic same_edge_access(logic [11:0] address, logic [31:0] old_value,
                                  logic [31:0] new_value, logic [31:0] mask);
    logic [31:0] value;
    int          write_ticket;
    int          read_ticket;
    bit          write_done;
    bit          read_done;
    axi_align();
    post_write(address, new_value, write_ticket);
    post_read(address, read_ticket);
    wait_write(write_ticket, write_done);
    wait_read(read_ticket, value, read_done);
    if (!write_done || !read_done) begin
      fail($sformatf("same-edge access to 0x%03h did not complete", address));
    end else if (aw_accept_cycle != ar_accept_cycle || w_accept_cycle != ar_accept_cycle) begin
      fail($sformatf("same-edge access to 0x%03h: AW, W and AR taken at AXI cycles %0d, %0d, %0d",
                     address, aw_accept_cycle, w_accept_cycle, ar_accept_cycle));
    end else if (value !== (old_value & mask)) begin
      fail($sformatf("same-edge read of 0x%03h returned 0x%08h, expected the old value 0x%08h",
                     address, value, old_value & mask));
    end
    check_reg(address, new_value & mask, 32'hFFFF_FFFF, "register after same-edge write");
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] unmapped [$];
    int          pushes;
    int          last_count;
    bit          blocked;
    batch_spec_t spec;

    axi_random_delay = 1'b1;
    check_reset_values("after reset");

    // read and write of every register
    for (int round = 0; round < 4; round++) begin
      value = $urandom;
      set_irq_enable(4'(value));
      check_reg(ADDR_IRQ_ENABLE, value & 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE");
      value = $urandom;
      reg_write(ADDR_DESC_SHAPE, value);
      shape_shadow = value & SHAPE_MASK;
      check_reg(ADDR_DESC_SHAPE, shape_shadow, 32'hFFFF_FFFF, "DESC_SHAPE");
      value = $urandom;
      reg_write(ADDR_DESC_BATCH, value);
      batch_shadow = value & BATCH_MASK;
      check_reg(ADDR_DESC_BATCH, batch_shadow, 32'hFFFF_FFFF, "DESC_BATCH");
      value = $urandom;
      reg_write(ADDR_INJECT, value);
      inject_shadow = value & INJECT_MASK;
      check_reg(ADDR_INJECT, inject_shadow, 32'hFFFF_FFFF, "INJECT");
      reg_write(ADDR_ERR_CLEAR, $urandom);
    end
    descriptor_shadow_valid = 1'b0;

    // read-only registers ignore writes
    reg_write(ADDR_ID, $urandom);
    reg_write(ADDR_STATUS, $urandom);
    reg_write(ADDR_ERR_STICKY, $urandom);
    reg_write(ADDR_DONE, $urandom);
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(ADDR_ERR_CORR + 12'(4 * tile), $urandom);
      reg_write(ADDR_ERR_UNCORR + 12'(4 * tile), $urandom);
    end
    check_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    check_reg(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS after write");
    check_reg(ADDR_ERR_STICKY, 32'h0, 32'hFFFF_FFFF, "ERR_STICKY after write");
    check_reg(ADDR_DONE, 32'h0, 32'hFFFF_FFFF, "DONE after write");
    for (int tile = 0; tile < 4; tile++) begin
      check_reg(ADDR_ERR_CORR + 12'(4 * tile), 32'h0, 32'hFFFF_FFFF, "ERR_CORR after write");
      check_reg(ADDR_ERR_UNCORR + 12'(4 * tile), 32'h0, 32'hFFFF_FFFF, "ERR_UNCORR after write");
    end

    // low address bits and WSTRB are ignored
    reg_write(ADDR_IRQ_ENABLE | 12'h3, 32'h5);
    irq_enable_shadow = 4'h5;
    check_reg(ADDR_IRQ_ENABLE | 12'h1, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE at offset 0x009");

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h07C,
                 12'h100, 12'h400, 12'h800, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      unmapped.push_back(12'h060 + 12'(4 * random_range(0, 999)));
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      check_reg(unmapped[i], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    check_axi_registers("after unmapped writes");
    check_reg(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS after unmapped writes");

    // read and write on the same edge
    axi_random_delay = 1'b0;
    value = $urandom;
    same_edge_access(ADDR_IRQ_ENABLE, 32'(irq_enable_shadow), value, 32'hF);
    irq_enable_shadow = 4'(value);
    value = $urandom;
    same_edge_access(ADDR_DESC_SHAPE, shape_shadow, value, SHAPE_MASK);
    shape_shadow = value & SHAPE_MASK;
    value = $urandom;
    same_edge_access(ADDR_DESC_BATCH, batch_shadow, value, BATCH_MASK);
    batch_shadow = value & BATCH_MASK;
    value = $urandom;
    same_edge_access(ADDR_INJECT, inject_shadow, value, INJECT_MASK);
    inject_shadow = value & INJECT_MASK;
    axi_random_delay = 1'b1;

    // STATUS and core-domain reads during a core reset
    disarm_injection();
    set_irq_enable(4'h0);
    fork
      core_reset_pulse(40);
      begin
        core_steps(6);
        check_reg(ADDR_STATUS, 32'b1 << STATUS_RESET, STATUS_MASK, "STATUS during core reset");
        check_reg(ADDR_DONE, 32'h0, 32'hFFFF_FFFF, "DONE during core reset");
        check_reg(ADDR_ERR_STICKY, 32'h0, 32'hFFFF_FFFF, "ERR_STICKY during core reset");
        check_reg(ADDR_ERR_CORR, 32'h0, 32'hFFFF_FFFF, "ERR_CORR_0 during core reset");
      end
    join
    forget_core_state();
    check_axi_registers("after core reset");

    // Fill every tile slot with a batch whose loads are held back, then fill
    // the descriptor queue behind it.
    progress_hold = 1'b1;
    spec = new_spec(2, 2, 1, 3, 8, 0);
    spec.stage = 1'b1;
    submit(spec);
    core_steps(40);
    check_reg(ADDR_STATUS, 32'b1 << STATUS_BUSY, 32'b1 << STATUS_BUSY, "STATUS busy with one batch");
    pushes = 0;
    last_count = 0;
    status = '0;
    while (!status[STATUS_FULL] && pushes < 24) begin
      spec = new_spec(2 * random_range(1, 2), 2, 1, random_range(0, 15), 1, 0);
      spec.stage = 1'b1;
      submit(spec);
      pushes++;
      core_steps(20);
      reg_read(ADDR_STATUS, status);
      if (int'(status[4:0]) < last_count || int'(status[4:0]) > 16) begin
        fail($sformatf("STATUS queue count %0d after %0d pushes", status[4:0], pushes));
      end
      if (status[STATUS_FULL] != (status[4:0] == 5'd16)) begin
        fail($sformatf("STATUS full bit %b with count %0d", status[STATUS_FULL], status[4:0]));
      end
      if (!status[STATUS_BUSY]) begin
        fail("STATUS busy is 0 with batches queued");
      end
      last_count = int'(status[4:0]);
    end
    if (!status[STATUS_FULL]) begin
      fail($sformatf("queue not full after %0d pushes (count %0d)", pushes, status[4:0]));
    end

    // push into the full queue
    spec = new_spec(4, 4, 2, 5, 1, 1);
    spec.stage = 1'b1;
    blocked = 1'b1;
    fork
      submit(spec);
      begin
        repeat (40) begin
          axi_step();
          if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
            blocked = 1'b0;
          end
        end
        if (!blocked) begin
          fail("AWREADY or WREADY rose while the descriptor queue was full");
        end
        reg_read(ADDR_STATUS, status);
        if (status[4:0] != 5'd16 || !status[STATUS_FULL]) begin
          fail($sformatf("STATUS 0x%08h while a push waits on a full queue", status));
        end
        progress_hold = 1'b0;
        release_beats(staged_beats.size());
      end
    join
    release_beats(staged_beats.size());
    wait_drained(100000);
    check_idle();
    check_axi_registers("at the end");
    axi_random_delay = 1'b0;
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic traffic(int batches, int max_groups);
    for (int i = 0; i < batches; i++) begin
      submit(random_spec(max_groups));
    end
  endtask

  // one more push after a reset, with exact results
  task automatic push_after_reset(string where);
    longint done_before;
    done_before = batches_done;
    submit(random_spec(2));
    wait_drained(60000);
    check_idle();
    if (batches_done != done_before + 1) begin
      fail($sformatf("%0d batches completed %s, expected 1", batches_done - done_before, where));
    end
  endtask

  task automatic overlapping_resets(int core_start, int core_end, int axi_start, int axi_end);
    bit core_on;
    bit axi_on;
    core_on = 1'b0;
    axi_on  = 1'b0;
    for (int step = 0; step <= 60; step++) begin
      if (step == core_start) begin
        assert_core_reset();
        core_on = 1'b1;
      end
      if (step >= core_end && core_on) begin
        release_core_reset();
        core_on = 1'b0;
      end
      if (axi_clk === 1'b1) begin
        if (step >= axi_start && step < axi_end && !axi_on && !axi_reset_active) begin
          assert_axi_reset();
          axi_on = 1'b1;
        end else if (step >= axi_end && axi_on) begin
          release_axi_reset();
          axi_on = 1'b0;
        end
      end
      if (!core_on && !axi_on && step > core_end && step > axi_end) begin
        break;
      end
      core_step();
    end
    forget_core_state();
  endtask

  task automatic test_resets();
    logic [31:0] status;
    batch_spec_t spec;
    bit          done;
    bit          predicted;
    int          ticket;
    int          read_ticket;
    int          schedules [4][4];
    int          pushes_kept;
    int          pushes_dropped;

    axi_random_delay   = 1'b1;
    link_valid_percent = 60;
    pushes_kept        = 0;
    pushes_dropped     = 0;

    // each reset alone in mid-traffic, after one and after two pushes
    axi_reset_pulse(4);
    for (int pushes = 1; pushes <= 2; pushes++) begin
      traffic(pushes, 3);
      core_steps(random_range(20, 120));
      core_reset_pulse(8);
      forget_core_state();
      check_idle();
      check_axi_registers("after a core reset in traffic");
      push_after_reset($sformatf("after a core reset following %0d pushes", pushes));
    end
    for (int pushes = 1; pushes <= 2; pushes++) begin
      traffic(pushes, 3);
      core_steps(random_range(20, 120));
      post_read(ADDR_STATUS, read_ticket);
      axi_reset_pulse(4);
      check_axi_registers("after an AXI reset in traffic");
      wait_drained(60000);
      check_idle();
      push_after_reset($sformatf("after an AXI reset following %0d pushes", pushes));
    end

    // a load beat, an AXI write and a link word in the first cycle after a
    // core reset ends
    traffic(1, 2);
    core_steps(random_range(10, 60));
    spec = random_spec(2);
    fork
      core_reset_pulse(8);
      begin
        core_steps(4);
        forget_core_state();
        core_steps(1);
        spec.push = 1'b0;
        submit(spec);
      end
    join
    link_force_valid = 1'b1;
    post_descriptor(spec, ticket);
    core_steps(2);
    link_force_valid = 1'b0;
    wait_write(ticket, done);
    wait_drained(60000);
    check_idle();
    if (batches_done != 1) begin
      fail($sformatf("%0d batches done after the first-cycle accesses, expected 1", batches_done));
    end

    // an AXI write in the first cycle after an AXI reset ends
    traffic(1, 2);
    core_steps(random_range(10, 60));
    spec = random_spec(1);
    spec.push = 1'b0;
    submit(spec);
    axi_reset_pulse(4);
    post_descriptor(spec, ticket);
    wait_write(ticket, done);
    wait_drained(60000);
    check_idle();

    // both resets overlapping, in every order, from a random state
    schedules = '{'{0, 10, 2, 14}, '{0, 24, 2, 12}, '{3, 13, 0, 22}, '{3, 13, 0, 10}};
    for (int order = 0; order < 4; order++) begin
      traffic(2, 3);
      core_steps(random_range(10, 150));
      post_write(ADDR_DESC_PUSH, 32'h1, ticket);
      core_steps(random_range(0, 3));
      overlapping_resets(schedules[order][0], schedules[order][1],
                         schedules[order][2], schedules[order][3]);
      wait_write(ticket, done);
      core_steps(30);
      check_reset_values($sformatf("after overlapping resets, order %0d", order));
      push_after_reset($sformatf("after overlapping resets, order %0d", order));
    end

    // A core reset starting in each core cycle of a push. The push survives
    // only when its write is performed after the reset, and then its B comes
    // after the release.
    axi_random_delay = 1'b0;
    for (int offset = -3; offset < 14; offset++) begin
      spec = new_spec(2 * random_range(1, 4), 2 * random_range(1, 4), random_range(1, 3),
                      random_range(0, 15), 1, 0);
      spec.push = 1'b0;
      reg_write(ADDR_DESC_SHAPE, desc_shape(spec.rows, spec.columns, spec.depth, spec.shift));
      reg_write(ADDR_DESC_BATCH, desc_batch(spec.tag, spec.groups));
      shape_shadow = desc_shape(spec.rows, spec.columns, spec.depth, spec.shift);
      batch_shadow = desc_batch(spec.tag, spec.groups);
      core_steps(6);
      axi_align();
      for (int step = -3; step < offset + 8; step++) begin
        if (step == 0) begin
          post_write(ADDR_DESC_PUSH, 32'h1, ticket);
        end
        if (step == offset) begin
          assert_core_reset();
        end
        core_step();
      end
      release_core_reset();
      wait_write(ticket, done);
      forget_core_state();
      predicted = done && bvalid_core_cycle > core_release_cycle;
      if (predicted) begin
        pushes_kept++;
      end else begin
        pushes_dropped++;
      end
      core_steps(20);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_BUSY] != predicted) begin
        fail($sformatf("core reset %0d cycles into a push: STATUS 0x%08h, push expected %b (B at %0d, release at %0d)",
                       offset, status, predicted, bvalid_core_cycle, core_release_cycle));
      end
      if (predicted) begin
        submit(spec);
        wait_drained(20000);
      end
      check_idle();
    end

    // An AXI reset starting in each AXI cycle of a push. The push survives
    // only when B was raised before the edge that first samples the reset.
    for (int offset = 0; offset < 7; offset++) begin
      spec = new_spec(2 * random_range(1, 4), 2 * random_range(1, 4), random_range(1, 3),
                      random_range(0, 15), 1, 0);
      spec.push = 1'b0;
      reg_write(ADDR_DESC_SHAPE, desc_shape(spec.rows, spec.columns, spec.depth, spec.shift));
      reg_write(ADDR_DESC_BATCH, desc_batch(spec.tag, spec.groups));
      core_steps(6);
      axi_align();
      bvalid_axi_cycle = -1;
      post_write(ADDR_DESC_PUSH, 32'h1, ticket);
      axi_step();
      repeat (offset) begin
        axi_step();
      end
      axi_reset_pulse(4);
      wait_write(ticket, done);
      predicted = bvalid_axi_cycle >= 0 && bvalid_axi_cycle <= axi_assert_cycle;
      if (predicted) begin
        pushes_kept++;
      end else begin
        pushes_dropped++;
      end
      core_steps(20);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_BUSY] != predicted) begin
        fail($sformatf("AXI reset %0d cycles into a push: STATUS 0x%08h, push expected %b (B at %0d, reset at %0d)",
                       offset, status, predicted, bvalid_axi_cycle, axi_assert_cycle));
      end
      if (predicted) begin
        submit(spec);
        wait_drained(20000);
      end
      check_idle();
    end

    push_after_reset("at the end of the reset test");
    axi_random_delay = 1'b0;
    $display("reset sweeps: %0d pushes kept, %0d dropped", pushes_kept, pushes_dropped);
    if (pushes_kept == 0 || pushes_dropped == 0) begin
      fail("the reset sweeps did not reach both outcomes of a push");
    end
  endtask

  // ==========================================================================
  // Test: interleave
  // ==========================================================================

  task automatic test_interleave();
    batch_spec_t list[$];
    real         macs_per_cycle;
    longint      cycles;
    progress_limit = 1500;
    for (int i = 0; i < 36; i++) begin
      if (chance(50)) begin
        queue_spec(new_spec(8, 8, 8, random_range(0, 15), random_range(1, 4), random_range(0, 2)));
      end else begin
        queue_spec(random_spec(4));
      end
    end
    result_ready_percent = 95;
    wait_drained(200000);

    // shallow products turn the accumulator slots over every few cycles
    for (int i = 0; i < 24; i++) begin
      if (chance(60)) begin
        queue_spec(new_spec(2 * random_range(3, 4), 2 * random_range(3, 4), random_range(1, 2),
                            random_range(0, 15), random_range(1, 4), random_range(0, 2)));
      end else begin
        queue_spec(new_spec(8, 8, 8, random_range(0, 15), 1, random_range(0, 2)));
      end
    end
    wait_drained(200000);
    result_ready_percent = 100;
    check_idle();

    // A 2x2 product loads a word for every compute cycle, so the next
    // product's load must go to the other bank pair. Placed in the same pair
    // it writes only in the idle half of each step, which the cycle model puts
    // near 5.3 MACs per cycle. Mixed depths and six groups make the pair sums
    // of slots 4 to 7 differ from those of slots 0 to 3.
    list.delete();
    for (int i = 0; i < 16; i++) begin
      list.push_back(new_spec(2, 2, random_range(2, 8), random_range(0, 15), 6, random_range(0, 2)));
    end
    measure_stream(list, 8, macs_per_cycle, cycles);
    $display("pair stream: %0.3f MACs per cycle", macs_per_cycle);
    check_rate("2x2 products", macs_per_cycle, REQUIRED_MACS_PER_CYCLE);

    // An 8x8x1 block holds its accumulator slot for several cycles after its
    // one step, so the stream needs all four slots in turn. The bounds table
    // of the specification allows the peak for this shape.
    list.delete();
    for (int i = 0; i < 6; i++) begin
      list.push_back(new_spec(8, 8, 1, random_range(0, 15), 8, random_range(0, 2)));
    end
    measure_stream(list, 4, macs_per_cycle, cycles);
    $display("short blocks: %0.3f MACs per cycle", macs_per_cycle);
    check_rate("8x8x1 products", macs_per_cycle, REQUIRED_MACS_PER_CYCLE);
    check_idle();
  endtask

  // ==========================================================================
  // Test: workload and alternating
  // ==========================================================================

  // Runs a list of batches at full speed and returns MACs per cycle, from the
  // first accepted load beat to the last result beat. Loads start once the
  // first descriptors are queued, to start the count at real work.
  task automatic measure_stream(input batch_spec_t list[$], input int lead,
                                output real macs_per_cycle, output longint cycles);
    longint macs_before;
    longint products_before;
    int     ticket;
    macs_before     = total_macs;
    products_before = total_products;
    load_enable   = 1'b0;
    progress_hold = 1'b1;
    foreach (list[i]) begin
      queue_spec(list[i]);
    end
    ticket = specs_posted - list.size() + lead;
    while (specs_handled < ticket) begin
      core_step();
    end
    first_load_cycle = -1;
    load_enable      = 1'b1;
    progress_hold    = 1'b0;
    wait_drained(200000);

    cycles = last_result_cycle - first_load_cycle + 1;
    macs_per_cycle = real'(total_macs - macs_before) / real'(cycles);
    $display("%0d products, %0d complex MACs in %0d cycles", total_products - products_before,
             total_macs - macs_before, cycles);
  endtask

  task automatic check_rate(string name, real macs_per_cycle, real floor);
    if (macs_per_cycle < floor) begin
      fail($sformatf("%s: %0.3f MACs per cycle, below %0.1f", name, macs_per_cycle, floor));
    end
  endtask

  task automatic measure(string figure, int batches, int groups);
    batch_spec_t list[$];
    real         macs_per_cycle;
    longint      cycles;
    for (int i = 0; i < batches; i++) begin
      if (i % 2 == 0) begin
        list.push_back(new_spec(4, 4, 4, random_range(4, 10), groups, 0));
      end else begin
        list.push_back(new_spec(8, 8, 8, random_range(4, 10), groups, 0));
      end
    end
    measure_stream(list, 2, macs_per_cycle, cycles);
    $display("FIGURE %s %0.3f", figure, macs_per_cycle);
    if (figure == "macs_per_cycle") begin
      $display("FIGURE cycles %0d", cycles);
    end
    check_rate(figure, macs_per_cycle, REQUIRED_MACS_PER_CYCLE);
    check_idle();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int tile = 0; tile < 4; tile++) begin
      expect_corrected[tile]   = 0;
      expect_uncorrected[tile] = 0;
      for (int w = 0; w < 64; w++) begin
        inject_mask[tile][w] = '0;
      end
    end
    $display("test %s, seed %0d", test_name, seed);

    // power-on reset of both domains
    core_rst_n        = 1'b0;
    axi_rst_n         = 1'b0;
    core_reset_active = 1'b1;
    axi_reset_active  = 1'b1;
    core_steps(16);
    release_axi_reset();
    core_steps(3);
    release_core_reset();
    core_steps(4);
    checking = 1'b1;
    core_steps(20);

    case (test_name)
      "shapes":       test_shapes();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "links":        test_links();
      "axi":          test_axi();
      "resets":       test_resets();
      "interleave":   test_interleave();
      "workload":     measure("macs_per_cycle", 16, 4);
      "alternating":  measure("alternating_macs_per_cycle", 32, 1);
      default:        fail({"unknown test ", test_name});
    endcase

    core_steps(20);
    if (load_queue.size() != 0 || result_queue.size() != 0 || staged_beats.size() != 0) begin
      fail($sformatf("left over: %0d load beats, %0d staged beats, %0d result beats",
                     load_queue.size(), staged_beats.size(), result_queue.size()));
    end
    $display("%0d result beats, %0d load beats, %0d link words checked",
             results_seen, loads_accepted, link_words);
    finish_run();
  end

endmodule
