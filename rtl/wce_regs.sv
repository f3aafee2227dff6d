// AXI4-Lite slave on axil_clk in front of the register file on core_clk. axil_clk is a synchronous
// divide-by-two of clk, so the two sides exchange held registers and toggles with no synchroniser:
// the slave holds the request and flips a toggle, and the register file serves it once, in the
// cycle after it sees the toggle change, then flips its own toggle back as the acknowledge.
// Slice status is registered at the top before it is combined, so a read takes one more cycle.
// The four event counters of each slice stand here and count the slices' one-cycle event pulses.
module wce_regs #(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    axil_clk,
  input  logic                    axil_rst_n,

  // AXI4-Lite slave; address bits 1:0 and data bits 31:16 map to nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [11:0]             s_axil_awaddr,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  output logic [1:0]              s_axil_bresp,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  input  logic [11:0]             s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    s_axil_irq,

  // configuration to the slices
  output logic                    cfg_enable,
  output logic [5:0]              cfg_watermark,
  output logic [15:0]             cfg_fill_timeout,
  output logic [SLICES-1:0]       cfg_flush,
  output logic [SLICES-1:0]       cfg_err_retry,
  output logic [SLICES-1:0]       cfg_err_skip,

  // status from the slices
  input  logic [SLICES-1:0][5:0]  sts_occupancy,
  input  logic [SLICES-1:0]       sts_merge_busy,
  input  logic [SLICES-1:0]       sts_fill_error,
  input  logic [SLICES-1:0]       sts_flush_pending,
  input  logic [SLICES-1:0]       sts_append_event,
  input  logic [SLICES-1:0]       sts_merge_event,
  input  logic [SLICES-1:0]       sts_stray_event,
  input  logic [SLICES-1:0]       sts_fill_error_event
);

  // word addresses (byte address bits 11:2)
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_WATERMARK    = 10'h002;
  localparam logic [9:0] ADDR_FILL_TIMEOUT = 10'h003;
  localparam logic [9:0] ADDR_FLUSH        = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h006;
  localparam logic [9:0] ADDR_ERR_ACTION   = 10'h007;
  localparam logic [3:0] SLICE_REGION      = 4'h1;

  // per-slice register in bits 2:0 of the word address
  localparam logic [2:0] FIELD_STATUS      = 3'd0;
  localparam logic [2:0] FIELD_APPENDS     = 3'd1;
  localparam logic [2:0] FIELD_MERGES      = 3'd2;
  localparam logic [2:0] FIELD_STRAYS      = 3'd3;
  localparam logic [2:0] FIELD_FILL_ERRORS = 3'd4;

  localparam logic [5:0]  WATERMARK_RESET    = 6'd24;
  localparam logic [15:0] FILL_TIMEOUT_RESET = 16'd4096;
  localparam logic [5:0]  WATERMARK_FULL     = 6'd32;

  typedef enum logic [2:0] {
    AXIL_IDLE,
    AXIL_WRITE_ACCEPT,
    AXIL_READ_ACCEPT,
    AXIL_WAIT,
    AXIL_WRITE_RESPONSE,
    AXIL_READ_RESPONSE
  } axil_state_t;

  // ------------------------------------------------------------------
  // AXI4-Lite side (axil_clk)
  // ------------------------------------------------------------------

  axil_state_t axil_state;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [15:0] request_data;
  logic [1:0]  request_strb;

  logic        core_alive;
  logic        acknowledge_toggle;
  logic [31:0] read_data;
  logic        irq_level;

  logic        core_ready;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // The slave reads the core reset itself as well: core_alive and the acknowledge clear only a
  // cycle after it asserts, and this side resets one or two cycles later still, so neither may
  // start an access or answer one once the register file is in reset.
  assign core_ready = core_rst_n && core_alive;

  // A write that is presented waits for its data and goes ahead of a read presented with it.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      axil_state     <= AXIL_IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      request_toggle <= 1'b0;
      request_write  <= 1'b0;
      request_strb   <= '0;
    end else begin
      case (axil_state)
        AXIL_IDLE: begin
          if (core_ready && s_axil_awvalid && s_axil_wvalid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
            axil_state     <= AXIL_WRITE_ACCEPT;
          end else if (core_ready && !s_axil_awvalid && s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
            axil_state     <= AXIL_READ_ACCEPT;
          end
        end

        AXIL_WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          request_write  <= 1'b1;
          request_strb   <= s_axil_wstrb[1:0];
          request_toggle <= !request_toggle;
          axil_state     <= AXIL_WAIT;
        end

        AXIL_READ_ACCEPT: begin
          s_axil_arready <= 1'b0;
          request_write  <= 1'b0;
          request_strb   <= '0;
          request_toggle <= !request_toggle;
          axil_state     <= AXIL_WAIT;
        end

        AXIL_WAIT: begin
          if (core_ready && (acknowledge_toggle == request_toggle)) begin
            if (request_write) begin
              s_axil_bvalid <= 1'b1;
              axil_state    <= AXIL_WRITE_RESPONSE;
            end else begin
              s_axil_rvalid <= 1'b1;
              axil_state    <= AXIL_READ_RESPONSE;
            end
          end
        end

        AXIL_WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            axil_state    <= AXIL_IDLE;
          end
        end

        AXIL_READ_RESPONSE: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            axil_state    <= AXIL_IDLE;
          end
        end

        default: begin
          axil_state <= AXIL_IDLE;
        end
      endcase
    end
  end

  // request payload, taken on the handshake
  always_ff @(posedge axil_clk) begin
    if (axil_state == AXIL_WRITE_ACCEPT) begin
      request_addr <= s_axil_awaddr[11:2];
      request_data <= s_axil_wdata[15:0];
    end else if (axil_state == AXIL_READ_ACCEPT) begin
      request_addr <= s_axil_araddr[11:2];
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_state == AXIL_WAIT) begin
      s_axil_rdata <= read_data;
    end
  end

  // interrupt
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_irq <= 1'b0;
    end else begin
      s_axil_irq <= irq_level;
    end
  end

  // ------------------------------------------------------------------
  // Register file side (core_clk)
  // ------------------------------------------------------------------

  logic              request_seen;
  logic              request_new;
  logic              write_fire;
  logic [SLICES-1:0] irq_enable;
  logic [5:0]        watermark;
  logic [1:0]        byte_enable;

  // The toggle differs from its seen copy for exactly one clk cycle per request, so every access
  // acts once. A request left by a reset of the slave alone is a read or a write with no strobes.
  logic              read_stage;
  logic [SLICES-1:0] fill_error;
  logic [SLICES-1:0] flush_pending;

  assign request_new = (request_toggle != request_seen);
  assign write_fire  = request_new & request_write;
  assign byte_enable = request_strb & {2{write_fire}};

  // Writes act in the request_new cycle, and the read data is taken one cycle later, from the
  // registered slice status; the acknowledge follows the read data.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_alive         <= 1'b0;
      request_seen       <= 1'b0;
      read_stage         <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      core_alive         <= 1'b1;
      request_seen       <= request_toggle;
      read_stage         <= request_new;
      if (read_stage) begin
        acknowledge_toggle <= request_toggle;
      end
    end
  end

  // ------------------------------------------------------------------
  // Slice status registers (core_clk)
  // ------------------------------------------------------------------

  // The status lines cross the die, so each slice's lines are registered before any logic that
  // combines slices. The counters and STATUS fields are reduced first to the 16 bits of the
  // field that the held request addresses, within each slice.
  logic [2:0]                field;
  logic [SLICES-1:0][15:0]   slice_field;

  assign field = request_addr[2:0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_error    <= '0;
      flush_pending <= '0;
    end else begin
      fill_error    <= sts_fill_error;
      flush_pending <= sts_flush_pending;
    end
  end

  // ------------------------------------------------------------------
  // Slice event counters (core_clk)
  // ------------------------------------------------------------------

  // Each pulse is one event. The counters clear with the core reset, which holds every slice in
  // reset one cycle longer, and wrap at 16 bits, as the slice's own counters did. The pulse only
  // enables its counter, so the wire from the slice meets no adder in its cycle.
  logic [SLICES-1:0][15:0] appends;
  logic [SLICES-1:0][15:0] merges;
  logic [SLICES-1:0][15:0] strays;
  logic [SLICES-1:0][15:0] fill_errors;

  for (genvar n = 0; n < SLICES; n++) begin : gen_counters
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        appends[n]     <= '0;
        merges[n]      <= '0;
        strays[n]      <= '0;
        fill_errors[n] <= '0;
      end else begin
        if (sts_append_event[n]) begin
          appends[n] <= appends[n] + 16'd1;
        end
        if (sts_merge_event[n]) begin
          merges[n] <= merges[n] + 16'd1;
        end
        if (sts_stray_event[n]) begin
          strays[n] <= strays[n] + 16'd1;
        end
        if (sts_fill_error_event[n]) begin
          fill_errors[n] <= fill_errors[n] + 16'd1;
        end
      end
    end
  end

  for (genvar n = 0; n < SLICES; n++) begin : gen_status
    always_ff @(posedge clk) begin
      case (field)
        FIELD_STATUS: begin
          slice_field[n] <= {5'b0,
                             sts_flush_pending[n],
                             sts_fill_error[n],
                             sts_merge_busy[n],
                             2'b0,
                             sts_occupancy[n]};
        end
        FIELD_APPENDS:     slice_field[n] <= appends[n];
        FIELD_MERGES:      slice_field[n] <= merges[n];
        FIELD_STRAYS:      slice_field[n] <= strays[n];
        FIELD_FILL_ERRORS: slice_field[n] <= fill_errors[n];
        default:           slice_field[n] <= '0;
      endcase
    end
  end

  // interrupt level, registered on core_clk and again on axil_clk
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(fill_error & irq_enable);
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_enable       <= 1'b1;
      watermark        <= WATERMARK_RESET;
      cfg_fill_timeout <= FILL_TIMEOUT_RESET;
      irq_enable       <= '0;
    end else begin
      if (request_addr == ADDR_CTRL && byte_enable[0]) begin
        cfg_enable <= request_data[0];
      end
      if (request_addr == ADDR_WATERMARK && byte_enable[0]) begin
        watermark <= request_data[5:0];
      end
      if (request_addr == ADDR_FILL_TIMEOUT && byte_enable[0]) begin
        cfg_fill_timeout[7:0] <= request_data[7:0];
      end
      if (request_addr == ADDR_FILL_TIMEOUT && byte_enable[1]) begin
        cfg_fill_timeout[15:8] <= request_data[15:8];
      end
      if (request_addr == ADDR_IRQ_ENABLE && byte_enable[0]) begin
        irq_enable <= request_data[SLICES-1:0];
      end
    end
  end

  // 0 and values above 32 are taken as 32
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_watermark <= WATERMARK_RESET;
    end else if (watermark == 6'd0 || watermark > WATERMARK_FULL) begin
      cfg_watermark <= WATERMARK_FULL;
    end else begin
      cfg_watermark <= watermark;
    end
  end

  // Action pulses. ERR_ACTION reaches only a slice with a fill error, and a write of both bits of
  // one slice retries: the retry keeps the unit's data, where the flagged program would not.
  logic write_flush;
  logic write_retry;
  logic write_skip;

  assign write_flush = (request_addr == ADDR_FLUSH) & byte_enable[0];
  assign write_retry = (request_addr == ADDR_ERR_ACTION) & byte_enable[0];
  assign write_skip  = (request_addr == ADDR_ERR_ACTION) & byte_enable[1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_flush     <= '0;
      cfg_err_retry <= '0;
      cfg_err_skip  <= '0;
    end else begin
      cfg_flush     <= request_data[SLICES-1:0] & {SLICES{write_flush}};
      cfg_err_retry <= request_data[SLICES-1:0] & fill_error & {SLICES{write_retry}};
      cfg_err_skip  <= request_data[8 +: SLICES] & ~(request_data[SLICES-1:0] & {SLICES{write_retry}})
                       & fill_error & {SLICES{write_skip}};
    end
  end

  // ------------------------------------------------------------------
  // Read data (core_clk)
  // ------------------------------------------------------------------

  logic [2:0]  slice_index;
  logic        global_region;
  logic        slice_region;
  logic [31:0] global_value;
  logic [31:0] slice_value;

  assign slice_index   = request_addr[5:3];
  assign global_region = (request_addr[9:3] == 7'd0);
  assign slice_region  = (request_addr[9:6] == SLICE_REGION);
  assign slice_value   = {16'b0, slice_field[slice_index]};

  always_comb begin
    case (field)
      ADDR_ID[2:0]:           global_value = wce_pkg::ID_VALUE;
      ADDR_CTRL[2:0]:         global_value = {31'b0, cfg_enable};
      ADDR_WATERMARK[2:0]:    global_value = {26'b0, watermark};
      ADDR_FILL_TIMEOUT[2:0]: global_value = {16'b0, cfg_fill_timeout};
      ADDR_FLUSH[2:0]:        global_value = {24'b0, flush_pending};
      ADDR_IRQ_STATUS[2:0]:   global_value = {24'b0, fill_error};
      ADDR_IRQ_ENABLE[2:0]:   global_value = {24'b0, irq_enable};
      default:                global_value = '0;
    endcase
  end

  // ERR_ACTION reads 0, as does every unmapped address
  always_ff @(posedge clk) begin
    if (read_stage) begin
      if (global_region) begin
        read_data <= global_value;
      end else if (slice_region) begin
        read_data <= slice_value;
      end else begin
        read_data <= '0;
      end
    end
  end

endmodule
