// ============================================================================
// ope_axi_regs.sv : AXI4-Lite register block and error counters
// ============================================================================

module ope_axi_regs (
  input  logic                axi_clk,
  input  logic                axi_rst_n,
  input  logic                axi_rst_n_pin,
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:2]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  // Write data bits outside the mapped fields are never stored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]         s_axi_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:2]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                irq,
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic [4:0]          queue_count,
  input  logic                queue_full,
  input  logic                pipeline_busy,
  input  logic [7:0]          done_tag,
  input  logic [15:0]         done_count,
  output logic                desc_push,
  output logic [26:0]         desc_data,
  input  logic [3:0][1:0]     stat_corrected,
  input  logic [3:0][1:0]     stat_uncorrected,
  output logic [3:0]          inject_arm,
  output logic [3:0][5:0]     inject_pos0,
  output logic [3:0][5:0]     inject_pos1,
  output logic [3:0]          inject_double
);

  // ---------------------------------------------------------------------------
  // Register map, word addresses
  // ---------------------------------------------------------------------------

  localparam logic [9:0] AddrId         = 10'h000;
  localparam logic [9:0] AddrStatus     = 10'h001;
  localparam logic [9:0] AddrIrqEnable  = 10'h002;
  localparam logic [9:0] AddrErrSticky  = 10'h003;
  localparam logic [9:0] AddrErrClear   = 10'h004;
  localparam logic [9:0] AddrInject     = 10'h005;
  localparam logic [9:0] AddrDescShape  = 10'h008;
  localparam logic [9:0] AddrDescBatch  = 10'h009;
  localparam logic [9:0] AddrDescPush   = 10'h00A;
  localparam logic [9:0] AddrDone       = 10'h00C;
  localparam logic [9:0] AddrErrCorr    = 10'h010;
  localparam logic [9:0] AddrErrUncorr  = 10'h014;

  localparam logic [31:0] IdValue = 32'h4F50_4531;

  localparam logic [1:0] KindPush   = 2'd0;
  localparam logic [1:0] KindClear  = 2'd1;
  localparam logic [1:0] KindInject = 2'd2;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Signals shared by both sides
  // ---------------------------------------------------------------------------

  logic              request;
  logic              acknowledge;
  logic              pending;
  logic [1:0]        hold_kind;
  logic [26:0]       hold_data;
  logic [3:0]        sticky;
  logic [3:0][15:0]  corrected_count;
  logic [3:0][15:0]  uncorrected_count;

  assign pending = (request != acknowledge);

  // ---------------------------------------------------------------------------
  // Write channel buffers
  // ---------------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_addr;
  logic [16:0] w_data;
  logic [1:0]  w_tile;
  logic        aw_accept;
  logic        w_accept;
  logic        aw_held_next;
  logic        w_held_next;
  logic        core_can_take;

  assign aw_accept     = s_axi_awvalid && awready_q;
  assign w_accept      = s_axi_wvalid && wready_q;
  assign core_can_take = core_rst_n && !queue_full && !pending;

  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      aw_addr <= s_axi_awaddr;
    end

    if (w_accept) begin
      w_data <= s_axi_wdata[16:0];
      w_tile <= s_axi_wdata[21:20];
    end
  end

  // ---------------------------------------------------------------------------
  // Write perform
  // ---------------------------------------------------------------------------

  // A write to a core-domain register waits in its buffers while a core
  // reset is seen, an earlier core write is pending or, for DESC_PUSH, the
  // queue is full. Its B response waits with it.
  logic        write_clear;
  logic        write_inject;
  logic        write_push;
  logic        write_to_core;
  logic        core_write_allowed;
  logic        perform;
  logic [3:0]  irq_enable;
  logic [10:0] desc_shape;
  logic [15:0] desc_batch;
  logic [14:0] inject_copy;
  logic [14:0] inject_fields;

  assign write_clear        = (aw_addr == AddrErrClear);
  assign write_inject       = (aw_addr == AddrInject);
  assign write_push         = (aw_addr == AddrDescPush);
  assign write_to_core      = write_clear || write_inject || write_push;
  assign core_write_allowed = core_rst_n && !pending && !(write_push && queue_full);
  assign perform            = aw_held && w_held && !bvalid_q && (!write_to_core || core_write_allowed);
  assign inject_fields      = {w_tile, w_data[16], w_data[13:8], w_data[5:0]};

  assign aw_held_next = (aw_held && !perform) || aw_accept;
  assign w_held_next  = (w_held && !perform) || w_accept;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      irq_enable  <= '0;
      desc_shape  <= '0;
      desc_batch  <= '0;
      inject_copy <= '0;
      hold_kind   <= KindPush;
      hold_data   <= '0;
      request     <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;

      if (perform) begin
        case (aw_addr)
          AddrIrqEnable: irq_enable  <= w_data[3:0];
          AddrDescShape: desc_shape  <= {w_data[11:8], w_data[6:4], w_data[3:2], w_data[1:0]};
          AddrDescBatch: desc_batch  <= w_data[15:0];
          AddrInject:    inject_copy <= inject_fields;
          default:       ;
        endcase
      end

      if (perform && write_to_core) begin
        request <= !request;

        if (write_push) begin
          hold_kind <= KindPush;
          hold_data <= {desc_batch, desc_shape};
        end else if (write_clear) begin
          hold_kind <= KindClear;
          hold_data <= {23'd0, w_data[3:0]};
        end else begin
          hold_kind <= KindInject;
          hold_data <= {12'd0, inject_fields};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake registers
  // ---------------------------------------------------------------------------

  // These registers are cleared from the reset pin, one cycle ahead of
  // axi_rst_n, so that no channel handshakes while the registered reset is
  // asserted. Their next values at the release edge are those of the reset
  // state.
  logic        arready_q;
  logic        rvalid_q;
  logic        ar_held;
  logic [9:0]  ar_addr;
  logic        rvalid_next;
  logic        irq_q;
  logic [31:0] read_value;
  logic [3:0]  sticky_visible;

  assign rvalid_next = ar_held || (rvalid_q && !s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n_pin) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      irq_q     <= 1'b0;
    end else begin
      awready_q <= !aw_held_next && core_can_take;
      wready_q  <= !w_held_next && core_can_take;
      bvalid_q  <= perform || (bvalid_q && !s_axi_bready);
      arready_q <= !(s_axi_arvalid && arready_q) && !rvalid_next;
      rvalid_q  <= rvalid_next;
      irq_q     <= ((sticky_visible & irq_enable) != 4'b0000);
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign irq           = irq_q;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= s_axi_arvalid && arready_q;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && arready_q) begin
      ar_addr <= s_axi_araddr;
    end

    if (ar_held) begin
      s_axi_rdata <= read_value;
    end
  end

  // Core-domain values read as their reset values while a core reset is
  // seen, including the first cycle before the core registers have cleared.
  logic [4:0]  count_visible;
  logic        full_visible;
  logic        busy_visible;
  logic [7:0]  done_tag_visible;
  logic [15:0] done_count_visible;
  logic [15:0] corrected_visible;
  logic [15:0] uncorrected_visible;

  assign count_visible       = core_rst_n ? queue_count : 5'd0;
  assign full_visible        = core_rst_n && queue_full;
  assign busy_visible        = core_rst_n && (pipeline_busy || (queue_count != 5'd0));
  assign sticky_visible      = core_rst_n ? sticky : 4'b0000;
  assign done_tag_visible    = core_rst_n ? done_tag : 8'd0;
  assign done_count_visible  = core_rst_n ? done_count : 16'd0;
  assign corrected_visible   = core_rst_n ? corrected_count[ar_addr[1:0]] : 16'd0;
  assign uncorrected_visible = core_rst_n ? uncorrected_count[ar_addr[1:0]] : 16'd0;

  logic [9:0]  counter_group;
  logic [31:0] status_read;
  logic [31:0] inject_read;
  logic [31:0] shape_read;
  logic [31:0] done_read;

  assign counter_group = {ar_addr[9:2], 2'b00};
  assign status_read   = {19'd0, busy_visible, 1'b0, pending, !core_rst_n, full_visible, 3'd0, count_visible};
  assign inject_read   = {10'd0, inject_copy[14:13], 3'd0, inject_copy[12], 2'd0, inject_copy[11:6], 2'd0, inject_copy[5:0]};
  assign shape_read    = {20'd0, desc_shape[10:7], 1'b0, desc_shape[6:0]};
  assign done_read     = {done_count_visible, 8'd0, done_tag_visible};

  always_comb begin
    read_value = 32'd0;

    case (counter_group)
      AddrErrCorr:   read_value = {16'd0, corrected_visible};
      AddrErrUncorr: read_value = {16'd0, uncorrected_visible};
      default:       ;
    endcase

    case (ar_addr)
      AddrId:        read_value = IdValue;
      AddrStatus:    read_value = status_read;
      AddrIrqEnable: read_value = {28'd0, irq_enable};
      AddrErrSticky: read_value = {28'd0, sticky_visible};
      AddrInject:    read_value = inject_read;
      AddrDescShape: read_value = shape_read;
      AddrDescBatch: read_value = {16'd0, desc_batch};
      AddrDone:      read_value = done_read;
      default:       ;
    endcase
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Request acknowledge
  // ---------------------------------------------------------------------------

  // The acknowledge toggle copies the request in every cycle. A request is
  // taken only while neither registered reset is asserted, so a reset of
  // either side drops a pending request and never creates or repeats one.
  logic take;
  logic take_clear;
  logic take_inject;

  always_ff @(posedge core_clk) begin
    acknowledge <= request;
  end

  assign take        = pending && core_rst_n && axi_rst_n;
  assign take_clear  = take && (hold_kind == KindClear);
  assign take_inject = take && (hold_kind == KindInject);
  assign desc_push   = take && (hold_kind == KindPush);
  assign desc_data   = hold_data;

  // ---------------------------------------------------------------------------
  // Error counters and sticky bits
  // ---------------------------------------------------------------------------

  logic [3:0][1:0] corrected_event;
  logic [3:0][1:0] uncorrected_event;

  always_ff @(posedge core_clk) begin
    corrected_event   <= stat_corrected;
    uncorrected_event <= stat_uncorrected;
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_counter
    logic        clear;
    logic [1:0]  corrected_add;
    logic [1:0]  uncorrected_add;
    logic [16:0] corrected_sum;
    logic [16:0] uncorrected_sum;

    assign clear           = take_clear && hold_data[tile];
    assign corrected_add   = {1'b0, corrected_event[tile][0]} + {1'b0, corrected_event[tile][1]};
    assign uncorrected_add = {1'b0, uncorrected_event[tile][0]} + {1'b0, uncorrected_event[tile][1]};
    assign corrected_sum   = {1'b0, corrected_count[tile]} + {15'd0, corrected_add};
    assign uncorrected_sum = {1'b0, uncorrected_count[tile]} + {15'd0, uncorrected_add};

    // A clear in a cycle with events keeps that cycle's events.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        corrected_count[tile]   <= '0;
        uncorrected_count[tile] <= '0;
        sticky[tile]            <= 1'b0;
      end else begin
        if (clear) begin
          corrected_count[tile]   <= {14'd0, corrected_add};
          uncorrected_count[tile] <= {14'd0, uncorrected_add};
        end else begin
          corrected_count[tile]   <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
          uncorrected_count[tile] <= uncorrected_sum[16] ? 16'hFFFF : uncorrected_sum[15:0];
        end

        sticky[tile] <= (sticky[tile] && !clear) || (uncorrected_event[tile] != 2'b00);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Injection control
  // ---------------------------------------------------------------------------

  // The upper tiles get the arm pulse and the positions one cycle later
  // through their own stage.
  logic [5:0] lower_pos0;
  logic [5:0] lower_pos1;
  logic       lower_double;
  logic [3:0] arm;
  logic [5:0] upper_pos0;
  logic [5:0] upper_pos1;
  logic       upper_double;
  logic [1:0] upper_arm;

  always_ff @(posedge core_clk) begin
    if (take_inject) begin
      lower_pos0   <= hold_data[5:0];
      lower_pos1   <= hold_data[11:6];
      lower_double <= hold_data[12];
    end

    upper_pos0   <= lower_pos0;
    upper_pos1   <= lower_pos1;
    upper_double <= lower_double;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arm       <= 4'b0000;
      upper_arm <= 2'b00;
    end else begin
      arm       <= take_inject ? (4'b0001 << hold_data[14:13]) : 4'b0000;
      upper_arm <= arm[3:2];
    end
  end

  assign inject_arm     = {upper_arm, arm[1:0]};
  assign inject_pos0    = {upper_pos0, upper_pos0, lower_pos0, lower_pos0};
  assign inject_pos1    = {upper_pos1, upper_pos1, lower_pos1, lower_pos1};
  assign inject_double  = {upper_double, upper_double, lower_double, lower_double};

endmodule
