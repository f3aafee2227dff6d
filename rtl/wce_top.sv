// huai-wce top: host steering, gearboxes, write bus, read-return arbiter, register file and eight slices.
module wce_top (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,

  // host write ingress
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [127:0] host_wr_data,

  // host read request and data
  input  logic         host_rreq_valid,
  output logic         host_rreq_ready,
  input  logic [31:0]  host_rreq_unit,
  input  logic [2:0]   host_rreq_offset,
  input  logic [7:0]   host_rreq_tag,
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [127:0] host_rd_data,
  output logic [7:0]   host_rd_tag,
  output logic         host_rd_hit,
  output logic         host_rd_last,

  // channel 0
  output logic         prog0_valid,
  input  logic         prog0_ready,
  output logic [63:0]  prog0_data,
  output logic         prog0_cmd,
  output logic         prog0_last,
  input  logic         fill0_valid,
  output logic         fill0_ready,
  input  logic [63:0]  fill0_data,
  input  logic         fill0_last,
  input  logic         fill0_err,
  input  logic [7:0]   fill0_tag,

  // channel 1
  output logic         prog1_valid,
  input  logic         prog1_ready,
  output logic [63:0]  prog1_data,
  output logic         prog1_cmd,
  output logic         prog1_last,
  input  logic         fill1_valid,
  output logic         fill1_ready,
  input  logic [63:0]  fill1_data,
  input  logic         fill1_last,
  input  logic         fill1_err,
  input  logic [7:0]   fill1_tag,

  // channel 2
  output logic         prog2_valid,
  input  logic         prog2_ready,
  output logic [63:0]  prog2_data,
  output logic         prog2_cmd,
  output logic         prog2_last,
  input  logic         fill2_valid,
  output logic         fill2_ready,
  input  logic [63:0]  fill2_data,
  input  logic         fill2_last,
  input  logic         fill2_err,
  input  logic [7:0]   fill2_tag,

  // channel 3
  output logic         prog3_valid,
  input  logic         prog3_ready,
  output logic [63:0]  prog3_data,
  output logic         prog3_cmd,
  output logic         prog3_last,
  input  logic         fill3_valid,
  output logic         fill3_ready,
  input  logic [63:0]  fill3_data,
  input  logic         fill3_last,
  input  logic         fill3_err,
  input  logic [7:0]   fill3_tag,

  // channel 4
  output logic         prog4_valid,
  input  logic         prog4_ready,
  output logic [63:0]  prog4_data,
  output logic         prog4_cmd,
  output logic         prog4_last,
  input  logic         fill4_valid,
  output logic         fill4_ready,
  input  logic [63:0]  fill4_data,
  input  logic         fill4_last,
  input  logic         fill4_err,
  input  logic [7:0]   fill4_tag,

  // channel 5
  output logic         prog5_valid,
  input  logic         prog5_ready,
  output logic [63:0]  prog5_data,
  output logic         prog5_cmd,
  output logic         prog5_last,
  input  logic         fill5_valid,
  output logic         fill5_ready,
  input  logic [63:0]  fill5_data,
  input  logic         fill5_last,
  input  logic         fill5_err,
  input  logic [7:0]   fill5_tag,

  // channel 6
  output logic         prog6_valid,
  input  logic         prog6_ready,
  output logic [63:0]  prog6_data,
  output logic         prog6_cmd,
  output logic         prog6_last,
  input  logic         fill6_valid,
  output logic         fill6_ready,
  input  logic [63:0]  fill6_data,
  input  logic         fill6_last,
  input  logic         fill6_err,
  input  logic [7:0]   fill6_tag,

  // channel 7
  output logic         prog7_valid,
  input  logic         prog7_ready,
  output logic [63:0]  prog7_data,
  output logic         prog7_cmd,
  output logic         prog7_last,
  input  logic         fill7_valid,
  output logic         fill7_ready,
  input  logic [63:0]  fill7_data,
  input  logic         fill7_last,
  input  logic         fill7_err,
  input  logic [7:0]   fill7_tag,

  // control, on axil_clk
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_irq,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SLICES = 8;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic              core_rst_n;
  logic              axil_rst_n;
  logic              host_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  wce_rstsync #(
    .SLICES (SLICES)
  ) u_rstsync (
    .clk         (clk),
    .axil_clk    (axil_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .axil_rst_n  (axil_rst_n),
    .host_rst_n  (host_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // ------------------------------------------------------------------
  // Slice-side signals
  // ------------------------------------------------------------------

  logic [SLICES-1:0]       beat_valid;
  logic [SLICES-1:0]       beat_ready;
  logic [127:0]            beat_data;
  logic                    beat_hdr;

  logic [SLICES-1:0]       gbx_valid;
  logic [SLICES-1:0]       gbx_ready;
  logic [SLICES-1:0][63:0] gbx_data;
  logic [SLICES-1:0]       gbx_hdr;

  logic [SLICES-1:0]       bus_valid;
  logic [SLICES-1:0]       in_ready;
  logic [1:0][63:0]        bus_data;
  logic [1:0]              bus_hdr;
  logic [SLICES-1:0]       in_linked;

  logic [SLICES-1:0]       rq_valid;
  logic [SLICES-1:0]       rq_ready;
  logic [31:0]             rq_unit;
  logic [2:0]              rq_offset;
  logic [7:0]              rq_tag;

  logic [SLICES-1:0]       rr_valid;
  logic [SLICES-1:0]       rr_ready;
  logic [SLICES-1:0][63:0] rr_data;
  logic [SLICES-1:0][7:0]  rr_tag;
  logic [SLICES-1:0]       rr_hit;
  logic [SLICES-1:0]       rr_last;

  logic                    cfg_enable;
  logic [5:0]              cfg_watermark;
  logic [15:0]             cfg_fill_timeout;
  logic [SLICES-1:0]       cfg_flush;
  logic [SLICES-1:0]       cfg_err_retry;
  logic [SLICES-1:0]       cfg_err_skip;

  logic [SLICES-1:0][5:0]  sts_occupancy;
  logic [SLICES-1:0]       sts_merge_busy;
  logic [SLICES-1:0]       sts_fill_error;
  logic [SLICES-1:0]       sts_flush_pending;
  logic [SLICES-1:0]       sts_append_event;
  logic [SLICES-1:0]       sts_merge_event;
  logic [SLICES-1:0]       sts_stray_event;
  logic [SLICES-1:0]       sts_fill_error_event;

  // slices 6 and 7 drive their program streams into the top's program stages
  logic [7:6]              slice_prog_valid;
  logic [7:6]              slice_prog_ready;
  logic [7:6][63:0]        slice_prog_data;
  logic [7:6]              slice_prog_cmd;
  logic [7:6]              slice_prog_last;

  // beats taken by the channel at each program port, a cycle later
  logic [SLICES-1:0]       prog_read_taken;
  logic [SLICES-1:0]       prog_program_taken;
  logic [5:0]              port_read_taken;
  logic [5:0]              port_program_taken;
  logic [7:6]              stage_read_taken;
  logic [7:6]              stage_program_taken;

  assign prog_read_taken    = {stage_read_taken, port_read_taken};
  assign prog_program_taken = {stage_program_taken, port_program_taken};

  logic [SLICES-1:0][3:0]  slice_scan_in;
  logic [SLICES-1:0][3:0]  slice_scan_out;

  // ------------------------------------------------------------------
  // Host ingress
  // ------------------------------------------------------------------

  wce_hsteer #(
    .SLICES (SLICES)
  ) u_hsteer (
    .clk              (clk),
    .rst_n            (host_rst_n),
    .host_wr_valid    (host_wr_valid),
    .host_wr_ready    (host_wr_ready),
    .host_wr_data     (host_wr_data),
    .host_rreq_valid  (host_rreq_valid),
    .host_rreq_ready  (host_rreq_ready),
    .host_rreq_unit   (host_rreq_unit),
    .host_rreq_offset (host_rreq_offset),
    .host_rreq_tag    (host_rreq_tag),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_hdr         (beat_hdr),
    .rq_valid         (rq_valid),
    .rq_ready         (rq_ready),
    .rq_unit          (rq_unit),
    .rq_offset        (rq_offset),
    .rq_tag           (rq_tag),
    .in_linked        (in_linked)
  );

  for (genvar n = 0; n < SLICES; n++) begin : gen_gbx
    wce_gbx u_gbx (
      .clk        (clk),
      .rst_n      (host_rst_n),
      .beat_valid (beat_valid[n]),
      .beat_ready (beat_ready[n]),
      .beat_data  (beat_data),
      .beat_hdr   (beat_hdr),
      .in_valid   (gbx_valid[n]),
      .in_ready   (gbx_ready[n]),
      .in_data    (gbx_data[n]),
      .in_hdr     (gbx_hdr[n])
    );
  end

  // One write-data bus reaches every slice; each slice has its own valid and ready. The word
  // register has a copy for each channel that slice pins face: copy 0 for channel a-b (columns a
  // and b), copy 1 for channel b-c (slices 2 and 5 of column c).
  wce_wbus #(
    .SLICES         (SLICES),
    .CHANNELS       (2),
    .CHANNEL_SLICES ({8'b0010_0100, 8'b1101_1011})
  ) u_wbus (
    .clk       (clk),
    .rst_n     (host_rst_n),
    .gbx_valid (gbx_valid),
    .gbx_ready (gbx_ready),
    .gbx_data  (gbx_data),
    .gbx_hdr   (gbx_hdr),
    .bus_valid (bus_valid),
    .in_ready  (in_ready),
    .bus_data  (bus_data),
    .bus_hdr   (bus_hdr)
  );

  // ------------------------------------------------------------------
  // Read return
  // ------------------------------------------------------------------

  wce_rrarb #(
    .SLICES (SLICES)
  ) u_rrarb (
    .clk           (clk),
    .rst_n         (host_rst_n),
    .rr_valid      (rr_valid),
    .rr_ready      (rr_ready),
    .rr_data       (rr_data),
    .rr_tag        (rr_tag),
    .rr_hit        (rr_hit),
    .rr_last       (rr_last),
    .host_rd_valid (host_rd_valid),
    .host_rd_ready (host_rd_ready),
    .host_rd_data  (host_rd_data),
    .host_rd_tag   (host_rd_tag),
    .host_rd_hit   (host_rd_hit),
    .host_rd_last  (host_rd_last)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  wce_regs #(
    .SLICES (SLICES)
  ) u_regs (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_irq        (s_axil_irq),
    .cfg_enable        (cfg_enable),
    .cfg_watermark     (cfg_watermark),
    .cfg_fill_timeout  (cfg_fill_timeout),
    .cfg_flush         (cfg_flush),
    .cfg_err_retry     (cfg_err_retry),
    .cfg_err_skip      (cfg_err_skip),
    .sts_occupancy     (sts_occupancy),
    .sts_merge_busy    (sts_merge_busy),
    .sts_fill_error    (sts_fill_error),
    .sts_flush_pending (sts_flush_pending),
    .sts_append_event     (sts_append_event),
    .sts_merge_event      (sts_merge_event),
    .sts_stray_event      (sts_stray_event),
    .sts_fill_error_event (sts_fill_error_event)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // Top chain k runs through slice k's four chains in order. Scan insertion adds the top's own
  // segment behind slice k's chain 3.
  for (genvar k = 0; k < SLICES; k++) begin : gen_scan
    assign slice_scan_in[k] = {slice_scan_out[k][2:0], scan_in[k]};
    assign scan_out[k]      = slice_scan_out[k][3];
  end

  // ------------------------------------------------------------------
  // Program stages of slices 6 and 7
  // ------------------------------------------------------------------

  // Slices 6 and 7 stand 186 and 279 um above their program ports on the south edge. Each of their
  // streams passes two registered entries of the top that stand in the row channel halfway down
  // (Design review S10); each stage resets with its slice.

  wce_pstage u_pstage6 (
    .clk         (clk),
    .rst_n       (slice_rst_n[6]),
    .slice_valid (slice_prog_valid[6]),
    .slice_ready (slice_prog_ready[6]),
    .slice_data  (slice_prog_data[6]),
    .slice_cmd   (slice_prog_cmd[6]),
    .slice_last  (slice_prog_last[6]),
    .prog_valid  (prog6_valid),
    .prog_ready  (prog6_ready),
    .prog_data   (prog6_data),
    .prog_cmd    (prog6_cmd),
    .prog_last   (prog6_last),
    .read_taken    (stage_read_taken[6]),
    .program_taken (stage_program_taken[6])
  );

  wce_pstage u_pstage7 (
    .clk         (clk),
    .rst_n       (slice_rst_n[7]),
    .slice_valid (slice_prog_valid[7]),
    .slice_ready (slice_prog_ready[7]),
    .slice_data  (slice_prog_data[7]),
    .slice_cmd   (slice_prog_cmd[7]),
    .slice_last  (slice_prog_last[7]),
    .prog_valid  (prog7_valid),
    .prog_ready  (prog7_ready),
    .prog_data   (prog7_data),
    .prog_cmd    (prog7_cmd),
    .prog_last   (prog7_last),
    .read_taken    (stage_read_taken[7]),
    .program_taken (stage_program_taken[7])
  );

  // ------------------------------------------------------------------
  // Program ports of slices 0 to 5
  // ------------------------------------------------------------------

  logic [5:0] port_prog_valid;
  logic [5:0] port_prog_ready;
  logic [5:0] port_prog_cmd;
  logic [5:0] port_prog_last;

  assign port_prog_valid = {prog5_valid, prog4_valid, prog3_valid, prog2_valid, prog1_valid, prog0_valid};
  assign port_prog_ready = {prog5_ready, prog4_ready, prog3_ready, prog2_ready, prog1_ready, prog0_ready};
  assign port_prog_cmd   = {prog5_cmd, prog4_cmd, prog3_cmd, prog2_cmd, prog1_cmd, prog0_cmd};
  assign port_prog_last  = {prog5_last, prog4_last, prog3_last, prog2_last, prog1_last, prog0_last};

  // taken beats, as the program stages of slices 6 and 7 report them
  for (genvar n = 0; n < 6; n++) begin : gen_prog_taken
    always_ff @(posedge clk) begin
      if (!slice_rst_n[n]) begin
        port_read_taken[n]    <= 1'b0;
        port_program_taken[n] <= 1'b0;
      end else begin
        port_read_taken[n]    <= port_prog_valid[n] && port_prog_ready[n] && port_prog_cmd[n] && port_prog_last[n];
        port_program_taken[n] <= port_prog_valid[n] && port_prog_ready[n] && !port_prog_cmd[n] && port_prog_last[n];
      end
    end
  end

  // ------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------

  wce_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .in_valid          (bus_valid[0]),
    .in_ready          (in_ready[0]),
    .in_data           (bus_data[0]),
    .in_hdr            (bus_hdr[0]),
    .in_linked         (in_linked[0]),
    .rq_valid          (rq_valid[0]),
    .rq_ready          (rq_ready[0]),
    .rq_unit           (rq_unit),
    .rq_offset         (rq_offset),
    .rq_tag            (rq_tag),
    .rr_valid          (rr_valid[0]),
    .rr_ready          (rr_ready[0]),
    .rr_data           (rr_data[0]),
    .rr_tag            (rr_tag[0]),
    .rr_hit            (rr_hit[0]),
    .rr_last           (rr_last[0]),
    .cfg_enable        (cfg_enable),
    .cfg_watermark     (cfg_watermark),
    .cfg_fill_timeout  (cfg_fill_timeout),
    .cfg_flush         (cfg_flush[0]),
    .cfg_err_retry     (cfg_err_retry[0]),
    .cfg_err_skip      (cfg_err_skip[0]),
    .sts_occupancy     (sts_occupancy[0]),
    .sts_merge_busy    (sts_merge_busy[0]),
    .sts_fill_error    (sts_fill_error[0]),
    .sts_flush_pending (sts_flush_pending[0]),
    .sts_append_event     (sts_append_event[0]),
    .sts_merge_event      (sts_merge_event[0]),
    .sts_stray_event      (sts_stray_event[0]),
    .sts_fill_error_event (sts_fill_error_event[0]),
    .prog_valid        (prog0_valid),
    .prog_ready        (prog0_ready),
    .prog_data         (prog0_data),
    .prog_cmd          (prog0_cmd),
    .prog_last         (prog0_last),
    .prog_read_taken   (prog_read_taken[0]),
    .prog_program_taken (prog_program_taken[0]),
    .fill_valid        (fill0_valid),
    .fill_ready        (fill0_ready),
    .fill_data         (fill0_data),
    .fill_last         (fill0_last),
    .fill_err          (fill0_err),
    .fill_tag          (fill0_tag),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[0]),
    .scan_out          (slice_scan_out[0])
  );

  wce_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .in_valid          (bus_valid[1]),
    .in_ready          (in_ready[1]),
    .in_data           (bus_data[0]),
    .in_hdr            (bus_hdr[0]),
    .in_linked         (in_linked[1]),
    .rq_valid          (rq_valid[1]),
    .rq_ready          (rq_ready[1]),
    .rq_unit           (rq_unit),
    .rq_offset         (rq_offset),
    .rq_tag            (rq_tag),
    .rr_valid          (rr_valid[1]),
    .rr_ready          (rr_ready[1]),
    .rr_data           (rr_data[1]),
    .rr_tag            (rr_tag[1]),
    .rr_hit            (rr_hit[1]),
    .rr_last           (rr_last[1]),
    .cfg_enable        (cfg_enable),
    .cfg_watermark     (cfg_watermark),
    .cfg_fill_timeout  (cfg_fill_timeout),
    .cfg_flush         (cfg_flush[1]),
    .cfg_err_retry     (cfg_err_retry[1]),
    .cfg_err_skip      (cfg_err_skip[1]),
    .sts_occupancy     (sts_occupancy[1]),
    .sts_merge_busy    (sts_merge_busy[1]),
    .sts_fill_error    (sts_fill_error[1]),
    .sts_flush_pending (sts_flush_pending[1]),
    .sts_append_event     (sts_append_event[1]),
    .sts_merge_event      (sts_merge_event[1]),
    .sts_stray_event      (sts_stray_event[1]),
    .sts_fill_error_event (sts_fill_error_event[1]),
    .prog_valid        (prog1_valid),
    .prog_ready        (prog1_ready),
    .prog_data         (prog1_data),
    .prog_cmd          (prog1_cmd),
    .prog_last         (prog1_last),
    .prog_read_taken   (prog_read_taken[1]),
    .prog_program_taken (prog_program_taken[1]),
    .fill_valid        (fill1_valid),
    .fill_ready        (fill1_ready),
    .fill_data         (fill1_data),
    .fill_last         (fill1_last),
    .fill_err          (fill1_err),
    .fill_tag          (fill1_tag),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[1]),
    .scan_out          (slice_scan_out[1])
  );

  wce_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .in_valid          (bus_valid[2]),
    .in_ready          (in_ready[2]),
    .in_data           (bus_data[1]),
    .in_hdr            (bus_hdr[1]),
    .in_linked         (in_linked[2]),
    .rq_valid          (rq_valid[2]),
    .rq_ready          (rq_ready[2]),
    .rq_unit           (rq_unit),
    .rq_offset         (rq_offset),
    .rq_tag            (rq_tag),
    .rr_valid          (rr_valid[2]),
    .rr_ready          (rr_ready[2]),
    .rr_data           (rr_data[2]),
    .rr_tag            (rr_tag[2]),
    .rr_hit            (rr_hit[2]),
    .rr_last           (rr_last[2]),
    .cfg_enable        (cfg_enable),
    .cfg_watermark     (cfg_watermark),
    .cfg_fill_timeout  (cfg_fill_timeout),
    .cfg_flush         (cfg_flush[2]),
    .cfg_err_retry     (cfg_err_retry[2]),
    .cfg_err_skip      (cfg_err_skip[2]),
    .sts_occupancy     (sts_occupancy[2]),
    .sts_merge_busy    (sts_merge_busy[2]),
    .sts_fill_error    (sts_fill_error[2]),
    .sts_flush_pending (sts_flush_pending[2]),
    .sts_append_event     (sts_append_event[2]),
    .sts_merge_event      (sts_merge_event[2]),
    .sts_stray_event      (sts_stray_event[2]),
    .sts_fill_error_event (sts_fill_error_event[2]),
    .prog_valid        (prog2_valid),
    .prog_ready        (prog2_ready),
    .prog_data         (prog2_data),
    .prog_cmd          (prog2_cmd),
    .prog_last         (prog2_last),
    .prog_read_taken   (prog_read_taken[2]),
    .prog_program_taken (prog_program_taken[2]),
    .fill_valid        (fill2_valid),
    .fill_ready        (fill2_ready),
    .fill_data         (fill2_data),
    .fill_last         (fill2_last),
    .fill_err          (fill2_err),
    .fill_tag          (fill2_tag),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[2]),
    .scan_out          (slice_scan_out[2])
  );

  wce_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .in_valid          (bus_valid[3]),
    .in_ready          (in_ready[3]),
    .in_data           (bus_data[0]),
    .in_hdr            (bus_hdr[0]),
    .in_linked         (in_linked[3]),
    .rq_valid          (rq_valid[3]),
    .rq_ready          (rq_ready[3]),
    .rq_unit           (rq_unit),
    .rq_offset         (rq_offset),
    .rq_tag            (rq_tag),
    .rr_valid          (rr_valid[3]),
    .rr_ready          (rr_ready[3]),
    .rr_data           (rr_data[3]),
    .rr_tag            (rr_tag[3]),
    .rr_hit            (rr_hit[3]),
    .rr_last           (rr_last[3]),
    .cfg_enable        (cfg_enable),
    .cfg_watermark     (cfg_watermark),
    .cfg_fill_timeout  (cfg_fill_timeout),
    .cfg_flush         (cfg_flush[3]),
    .cfg_err_retry     (cfg_err_retry[3]),
    .cfg_err_skip      (cfg_err_skip[3]),
    .sts_occupancy     (sts_occupancy[3]),
    .sts_merge_busy    (sts_merge_busy[3]),
    .sts_fill_error    (sts_fill_error[3]),
    .sts_flush_pending (sts_flush_pending[3]),
    .sts_append_event     (sts_append_event[3]),
    .sts_merge_event      (sts_merge_event[3]),
    .sts_stray_event      (sts_stray_event[3]),
    .sts_fill_error_event (sts_fill_error_event[3]),
    .prog_valid        (prog3_valid),
    .prog_ready        (prog3_ready),
    .prog_data         (prog3_data),
    .prog_cmd          (prog3_cmd),
    .prog_last         (prog3_last),
    .prog_read_taken   (prog_read_taken[3]),
    .prog_program_taken (prog_program_taken[3]),
    .fill_valid        (fill3_valid),
    .fill_ready        (fill3_ready),
    .fill_data         (fill3_data),
    .fill_last         (fill3_last),
    .fill_err          (fill3_err),
    .fill_tag          (fill3_tag),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[3]),
    .scan_out          (slice_scan_out[3])
  );

  wce_slice u_slice4 (
    .clk               (clk),
    .rst_n             (slice_rst_n[4]),
    .in_valid          (bus_valid[4]),
    .in_ready          (in_ready[4]),
    .in_data           (bus_data[0]),
    .in_hdr            (bus_hdr[0]),
    .in_linked         (in_linked[4]),
    .rq_valid          (rq_valid[4]),
    .rq_ready          (rq_ready[4]),
    .rq_unit           (rq_unit),
    .rq_offset         (rq_offset),
    .rq_tag            (rq_tag),
    .rr_valid          (rr_valid[4]),
    .rr_ready          (rr_ready[4]),
    .rr_data           (rr_data[4]),
    .rr_tag            (rr_tag[4]),
    .rr_hit            (rr_hit[4]),
    .rr_last           (rr_last[4]),
    .cfg_enable        (cfg_enable),
    .cfg_watermark     (cfg_watermark),
    .cfg_fill_timeout  (cfg_fill_timeout),
    .cfg_flush         (cfg_flush[4]),
    .cfg_err_retry     (cfg_err_retry[4]),
    .cfg_err_skip      (cfg_err_skip[4]),
    .sts_occupancy     (sts_occupancy[4]),
    .sts_merge_busy    (sts_merge_busy[4]),
    .sts_fill_error    (sts_fill_error[4]),
    .sts_flush_pending (sts_flush_pending[4]),
    .sts_append_event     (sts_append_event[4]),
    .sts_merge_event      (sts_merge_event[4]),
    .sts_stray_event      (sts_stray_event[4]),
    .sts_fill_error_event (sts_fill_error_event[4]),
    .prog_valid        (prog4_valid),
    .prog_ready        (prog4_ready),
    .prog_data         (prog4_data),
    .prog_cmd          (prog4_cmd),
    .prog_last         (prog4_last),
    .prog_read_taken   (prog_read_taken[4]),
    .prog_program_taken (prog_program_taken[4]),
    .fill_valid        (fill4_valid),
    .fill_ready        (fill4_ready),
    .fill_data         (fill4_data),
    .fill_last         (fill4_last),
    .fill_err          (fill4_err),
    .fill_tag          (fill4_tag),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[4]),
    .scan_out          (slice_scan_out[4])
  );

  wce_slice u_slice5 (
    .clk               (clk),
    .rst_n             (slice_rst_n[5]),
    .in_valid          (bus_valid[5]),
    .in_ready          (in_ready[5]),
    .in_data           (bus_data[1]),
    .in_hdr            (bus_hdr[1]),
    .in_linked         (in_linked[5]),
    .rq_valid          (rq_valid[5]),
    .rq_ready          (rq_ready[5]),
    .rq_unit           (rq_unit),
    .rq_offset         (rq_offset),
    .rq_tag            (rq_tag),
    .rr_valid          (rr_valid[5]),
    .rr_ready          (rr_ready[5]),
    .rr_data           (rr_data[5]),
    .rr_tag            (rr_tag[5]),
    .rr_hit            (rr_hit[5]),
    .rr_last           (rr_last[5]),
    .cfg_enable        (cfg_enable),
    .cfg_watermark     (cfg_watermark),
    .cfg_fill_timeout  (cfg_fill_timeout),
    .cfg_flush         (cfg_flush[5]),
    .cfg_err_retry     (cfg_err_retry[5]),
    .cfg_err_skip      (cfg_err_skip[5]),
    .sts_occupancy     (sts_occupancy[5]),
    .sts_merge_busy    (sts_merge_busy[5]),
    .sts_fill_error    (sts_fill_error[5]),
    .sts_flush_pending (sts_flush_pending[5]),
    .sts_append_event     (sts_append_event[5]),
    .sts_merge_event      (sts_merge_event[5]),
    .sts_stray_event      (sts_stray_event[5]),
    .sts_fill_error_event (sts_fill_error_event[5]),
    .prog_valid        (prog5_valid),
    .prog_ready        (prog5_ready),
    .prog_data         (prog5_data),
    .prog_cmd          (prog5_cmd),
    .prog_last         (prog5_last),
    .prog_read_taken   (prog_read_taken[5]),
    .prog_program_taken (prog_program_taken[5]),
    .fill_valid        (fill5_valid),
    .fill_ready        (fill5_ready),
    .fill_data         (fill5_data),
    .fill_last         (fill5_last),
    .fill_err          (fill5_err),
    .fill_tag          (fill5_tag),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[5]),
    .scan_out          (slice_scan_out[5])
  );

  wce_slice u_slice6 (
    .clk               (clk),
    .rst_n             (slice_rst_n[6]),
    .in_valid          (bus_valid[6]),
    .in_ready          (in_ready[6]),
    .in_data           (bus_data[0]),
    .in_hdr            (bus_hdr[0]),
    .in_linked         (in_linked[6]),
    .rq_valid          (rq_valid[6]),
    .rq_ready          (rq_ready[6]),
    .rq_unit           (rq_unit),
    .rq_offset         (rq_offset),
    .rq_tag            (rq_tag),
    .rr_valid          (rr_valid[6]),
    .rr_ready          (rr_ready[6]),
    .rr_data           (rr_data[6]),
    .rr_tag            (rr_tag[6]),
    .rr_hit            (rr_hit[6]),
    .rr_last           (rr_last[6]),
    .cfg_enable        (cfg_enable),
    .cfg_watermark     (cfg_watermark),
    .cfg_fill_timeout  (cfg_fill_timeout),
    .cfg_flush         (cfg_flush[6]),
    .cfg_err_retry     (cfg_err_retry[6]),
    .cfg_err_skip      (cfg_err_skip[6]),
    .sts_occupancy     (sts_occupancy[6]),
    .sts_merge_busy    (sts_merge_busy[6]),
    .sts_fill_error    (sts_fill_error[6]),
    .sts_flush_pending (sts_flush_pending[6]),
    .sts_append_event     (sts_append_event[6]),
    .sts_merge_event      (sts_merge_event[6]),
    .sts_stray_event      (sts_stray_event[6]),
    .sts_fill_error_event (sts_fill_error_event[6]),
    .prog_valid        (slice_prog_valid[6]),
    .prog_ready        (slice_prog_ready[6]),
    .prog_data         (slice_prog_data[6]),
    .prog_cmd          (slice_prog_cmd[6]),
    .prog_last         (slice_prog_last[6]),
    .prog_read_taken   (prog_read_taken[6]),
    .prog_program_taken (prog_program_taken[6]),
    .fill_valid        (fill6_valid),
    .fill_ready        (fill6_ready),
    .fill_data         (fill6_data),
    .fill_last         (fill6_last),
    .fill_err          (fill6_err),
    .fill_tag          (fill6_tag),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[6]),
    .scan_out          (slice_scan_out[6])
  );

  wce_slice u_slice7 (
    .clk               (clk),
    .rst_n             (slice_rst_n[7]),
    .in_valid          (bus_valid[7]),
    .in_ready          (in_ready[7]),
    .in_data           (bus_data[0]),
    .in_hdr            (bus_hdr[0]),
    .in_linked         (in_linked[7]),
    .rq_valid          (rq_valid[7]),
    .rq_ready          (rq_ready[7]),
    .rq_unit           (rq_unit),
    .rq_offset         (rq_offset),
    .rq_tag            (rq_tag),
    .rr_valid          (rr_valid[7]),
    .rr_ready          (rr_ready[7]),
    .rr_data           (rr_data[7]),
    .rr_tag            (rr_tag[7]),
    .rr_hit            (rr_hit[7]),
    .rr_last           (rr_last[7]),
    .cfg_enable        (cfg_enable),
    .cfg_watermark     (cfg_watermark),
    .cfg_fill_timeout  (cfg_fill_timeout),
    .cfg_flush         (cfg_flush[7]),
    .cfg_err_retry     (cfg_err_retry[7]),
    .cfg_err_skip      (cfg_err_skip[7]),
    .sts_occupancy     (sts_occupancy[7]),
    .sts_merge_busy    (sts_merge_busy[7]),
    .sts_fill_error    (sts_fill_error[7]),
    .sts_flush_pending (sts_flush_pending[7]),
    .sts_append_event     (sts_append_event[7]),
    .sts_merge_event      (sts_merge_event[7]),
    .sts_stray_event      (sts_stray_event[7]),
    .sts_fill_error_event (sts_fill_error_event[7]),
    .prog_valid        (slice_prog_valid[7]),
    .prog_ready        (slice_prog_ready[7]),
    .prog_data         (slice_prog_data[7]),
    .prog_cmd          (slice_prog_cmd[7]),
    .prog_last         (slice_prog_last[7]),
    .prog_read_taken   (prog_read_taken[7]),
    .prog_program_taken (prog_program_taken[7]),
    .fill_valid        (fill7_valid),
    .fill_ready        (fill7_ready),
    .fill_data         (fill7_data),
    .fill_last         (fill7_last),
    .fill_err          (fill7_err),
    .fill_tag          (fill7_tag),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan_in[7]),
    .scan_out          (slice_scan_out[7])
  );

endmodule
