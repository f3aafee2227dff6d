// Self-checking testbench of the top against the reference model.
`timescale 1ns / 1ps

module wce_top_tb;
  import wce_model_pkg::*;

  // clocks and reset
  real  period_ns;
  int   axil_phase;
  logic clk;
  logic axil_clk;
  logic rst_n;

  // host ports
  logic         host_wr_valid;
  logic         host_wr_ready;
  logic [127:0] host_wr_data;
  logic         host_rreq_valid;
  logic         host_rreq_ready;
  logic [31:0]  host_rreq_unit;
  logic [2:0]   host_rreq_offset;
  logic [7:0]   host_rreq_tag;
  logic         host_rd_valid;
  logic         host_rd_ready;
  logic [127:0] host_rd_data;
  logic [7:0]   host_rd_tag;
  logic         host_rd_hit;
  logic         host_rd_last;

  // channels
  logic        prog_valid [8];
  logic        prog_ready [8];
  logic [63:0] prog_data  [8];
  logic        prog_cmd   [8];
  logic        prog_last  [8];
  logic        fill_valid [8];
  logic        fill_ready [8];
  logic [63:0] fill_data  [8];
  logic        fill_last  [8];
  logic        fill_err   [8];
  logic [7:0]  fill_tag   [8];

  // control
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_irq;

  // scan
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  wce_top dut (
    .clk              (clk),
    .axil_clk         (axil_clk),
    .rst_n            (rst_n),
    .host_wr_valid    (host_wr_valid),
    .host_wr_ready    (host_wr_ready),
    .host_wr_data     (host_wr_data),
    .host_rreq_valid  (host_rreq_valid),
    .host_rreq_ready  (host_rreq_ready),
    .host_rreq_unit   (host_rreq_unit),
    .host_rreq_offset (host_rreq_offset),
    .host_rreq_tag    (host_rreq_tag),
    .host_rd_valid    (host_rd_valid),
    .host_rd_ready    (host_rd_ready),
    .host_rd_data     (host_rd_data),
    .host_rd_tag      (host_rd_tag),
    .host_rd_hit      (host_rd_hit),
    .host_rd_last     (host_rd_last),
    .prog0_valid    (prog_valid[0]),
    .prog0_ready    (prog_ready[0]),
    .prog0_data     (prog_data[0]),
    .prog0_cmd      (prog_cmd[0]),
    .prog0_last     (prog_last[0]),
    .fill0_valid    (fill_valid[0]),
    .fill0_ready    (fill_ready[0]),
    .fill0_data     (fill_data[0]),
    .fill0_last     (fill_last[0]),
    .fill0_err      (fill_err[0]),
    .fill0_tag      (fill_tag[0]),
    .prog1_valid    (prog_valid[1]),
    .prog1_ready    (prog_ready[1]),
    .prog1_data     (prog_data[1]),
    .prog1_cmd      (prog_cmd[1]),
    .prog1_last     (prog_last[1]),
    .fill1_valid    (fill_valid[1]),
    .fill1_ready    (fill_ready[1]),
    .fill1_data     (fill_data[1]),
    .fill1_last     (fill_last[1]),
    .fill1_err      (fill_err[1]),
    .fill1_tag      (fill_tag[1]),
    .prog2_valid    (prog_valid[2]),
    .prog2_ready    (prog_ready[2]),
    .prog2_data     (prog_data[2]),
    .prog2_cmd      (prog_cmd[2]),
    .prog2_last     (prog_last[2]),
    .fill2_valid    (fill_valid[2]),
    .fill2_ready    (fill_ready[2]),
    .fill2_data     (fill_data[2]),
    .fill2_last     (fill_last[2]),
    .fill2_err      (fill_err[2]),
    .fill2_tag      (fill_tag[2]),
    .prog3_valid    (prog_valid[3]),
    .prog3_ready    (prog_ready[3]),
    .prog3_data     (prog_data[3]),
    .prog3_cmd      (prog_cmd[3]),
    .prog3_last     (prog_last[3]),
    .fill3_valid    (fill_valid[3]),
    .fill3_ready    (fill_ready[3]),
    .fill3_data     (fill_data[3]),
    .fill3_last     (fill_last[3]),
    .fill3_err      (fill_err[3]),
    .fill3_tag      (fill_tag[3]),
    .prog4_valid    (prog_valid[4]),
    .prog4_ready    (prog_ready[4]),
    .prog4_data     (prog_data[4]),
    .prog4_cmd      (prog_cmd[4]),
    .prog4_last     (prog_last[4]),
    .fill4_valid    (fill_valid[4]),
    .fill4_ready    (fill_ready[4]),
    .fill4_data     (fill_data[4]),
    .fill4_last     (fill_last[4]),
    .fill4_err      (fill_err[4]),
    .fill4_tag      (fill_tag[4]),
    .prog5_valid    (prog_valid[5]),
    .prog5_ready    (prog_ready[5]),
    .prog5_data     (prog_data[5]),
    .prog5_cmd      (prog_cmd[5]),
    .prog5_last     (prog_last[5]),
    .fill5_valid    (fill_valid[5]),
    .fill5_ready    (fill_ready[5]),
    .fill5_data     (fill_data[5]),
    .fill5_last     (fill_last[5]),
    .fill5_err      (fill_err[5]),
    .fill5_tag      (fill_tag[5]),
    .prog6_valid    (prog_valid[6]),
    .prog6_ready    (prog_ready[6]),
    .prog6_data     (prog_data[6]),
    .prog6_cmd      (prog_cmd[6]),
    .prog6_last     (prog_last[6]),
    .fill6_valid    (fill_valid[6]),
    .fill6_ready    (fill_ready[6]),
    .fill6_data     (fill_data[6]),
    .fill6_last     (fill_last[6]),
    .fill6_err      (fill_err[6]),
    .fill6_tag      (fill_tag[6]),
    .prog7_valid    (prog_valid[7]),
    .prog7_ready    (prog_ready[7]),
    .prog7_data     (prog_data[7]),
    .prog7_cmd      (prog_cmd[7]),
    .prog7_last     (prog_last[7]),
    .fill7_valid    (fill_valid[7]),
    .fill7_ready    (fill_ready[7]),
    .fill7_data     (fill_data[7]),
    .fill7_last     (fill_last[7]),
    .fill7_err      (fill_err[7]),
    .fill7_tag      (fill_tag[7]),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_irq       (s_axil_irq),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_WATERMARK    = 12'h008;
  localparam logic [11:0] REG_FILL_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_FLUSH        = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h018;
  localparam logic [11:0] REG_ERR_ACTION   = 12'h01C;
  localparam logic [31:0] ID_VALUE         = 32'h57CE_0100;

  function automatic logic [11:0] slice_register(int n, int word);
    return 12'(12'h100 + 12'h20 * n + 4 * word);
  endfunction

  typedef struct {
    logic [31:0] unit;
    int          offset;
    int          gap;
  } job_t;

  typedef struct {
    bit          write;
    bit          read;
    logic [11:0] write_address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [11:0] read_address;
  } axil_job_t;

  // run control
  string        test;
  int           seed;
  bit           verbose;
  bit           failed;
  longint       cycle;
  longint       cycle_limit;
  event         sampled;
  wce_top_model model;
  wce_flash     flash;
  bit           started;
  bit           resetting;
  longint       reset_fall_edge;
  longint       reset_rise_edge;

  // host write agent
  job_t       write_jobs[$];
  job_t       write_job;
  bit         write_active;
  int         write_beat;
  wce_version write_version;
  int unsigned write_content;
  int          sectors_written;
  logic [92:0] write_reserved;
  longint     write_header_edge;
  longint     write_last_edge;
  int         write_refused_cycles;

  // host read agent
  job_t       read_jobs[$];
  job_t       read_job;
  bit         read_active;
  logic [7:0] read_tag;
  bit         tag_busy [256];
  longint     tag_accept_edge [256];
  int         tag_skipped [256];
  bit         response_open;
  int         rd_ready_percent;
  bit         measure_latency;
  int         latency_excess_max;

  // channels
  int     prog_ready_percent;
  longint prog_hold_until [8];  // prog<n>_ready stays low before this edge
  bit     prog_hold_armed [8];  // hold once only the program stage's last beats are left
  longint prog_hold_edge  [8];  // edge at which the armed hold began
  int     prog_hold_beat  [8];  // prog<n>_ready stays low once the port has taken this many PROGRAM data beats, or -1

  // One read timed against the last PROGRAM beat of one slice (test=merge)
  int          end_slice;         // slice whose PROGRAM end is timed, or -1
  int          end_early;         // planned edges from the read's acceptance to the last beat
  logic [31:0] end_unit;
  int          end_offset;
  longint      end_release_edge;  // first edge with prog_ready high after the hold, or -1
  longint      end_read_edge;     // edge at which the read is offered, or -1
  longint      end_accept_edge;   // edge at which the read was accepted, or -1
  logic [7:0]  end_tag;
  int          end_outcome;       // host_rd_hit of the response, or -1 before it
  bit          end_queued;        // a hit of the unit goes ahead of the timed read
  longint      end_rd_hold_until; // host_rd_ready stays low before this edge

  // The host's flash read after a miss. The channel controller orders it
  // after a PROGRAM of the unit whose command beat it accepted (Integration,
  // Channel controller), so it is served once that PROGRAM's last beat has
  // crossed the port, and at once with no such PROGRAM in flight.
  typedef struct {
    int          slice;
    logic [31:0] unit;
    int          offset;
    logic [7:0]  tag;
    longint      miss_edge;
    int          floor_index;   // newest version in the sector's history written before the read, or -1
    int unsigned after_merges;  // served once the slice has finished this many merges
    bit          held;          // the miss came while the PROGRAM that takes its version was in flight
  } flash_read_t;

  flash_read_t flash_reads[$];
  int          held_misses;         // misses while the PROGRAM that takes the read's version was in flight at the port
  int          flash_reads_served;
  int          flash_reads_held;    // of them, the flash reads after a held miss

  // control agent
  axil_job_t  axil_job;
  bit         axil_busy;
  bit         axil_owned;
  bit         aw_done;
  bit         w_done;
  bit         ar_done;
  bit         b_done;
  bit         r_done;
  logic [31:0] axil_read_data;
  longint     axil_write_edge;
  int         axil_ready_percent;
  bit         axil_outside_reset;  // the master is not reset by rst_n and keeps its access through it
  bit [2:0]   axil_readies_before; // awready, wready and arready as last sampled

  // register shadows
  bit         ctrl_enable;
  int         watermark_value;
  int         timeout_value;
  logic [7:0] irq_enable;

  // figures
  int  merge_cycles_max;
  real power_from_ns;
  real power_to_ns;

  // clocks: axil_clk rises with every second rising edge of clk
  initial begin
    int rising;
    clk      = 1'b0;
    axil_clk = 1'b0;
    rising   = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    if (!$value$plusargs("axil_phase=%d", axil_phase)) begin
      axil_phase = 0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        rising++;
        axil_clk = (rising % 2 == axil_phase);
      end
    end
  end

  // reporting
  function void fail(string text);
    if (!failed) begin
      $display("BENCH FAIL test %s cycle %0d: %s", test, cycle, text);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function void check(string error);
    if (error != "") begin
      fail(error);
    end
  endfunction

  function bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Inputs change at the falling edge of clk and are sampled a quarter
  // period later. AXI4-Lite inputs change at the falling edge after a rising
  // axil_clk edge and are sampled at the falling edge before the next one.
  initial begin : cycle_loop
    cycle = 0;
    forever begin
      @(negedge clk);
      cycle++;
      drive();
      #(period_ns / 4.0);
      sample();
      ->sampled;
    end
  end

  // stimulus
  function void drive_host_write();
    host_wr_valid = 1'b0;
    host_wr_data  = 128'd0;
    if (!write_active && write_jobs.size() != 0) begin
      write_job      = write_jobs.pop_front();
      write_active   = 1'b1;
      write_beat     = 0;
      write_reserved = {$urandom, $urandom, $urandom};
    end
    if (!write_active) begin
      return;
    end
    if (write_beat == 0 && write_job.gap > 0) begin
      write_job.gap--;
      return;
    end
    host_wr_valid = 1'b1;
    if (write_beat == 0) begin
      host_wr_data = {write_reserved, 3'(write_job.offset), write_job.unit};
    end else begin
      host_wr_data = {content_word(write_content, 2 * write_beat - 1),
                      content_word(write_content, 2 * write_beat - 2)};
    end
  endfunction

  function void drive_host_read();
    host_rreq_valid  = 1'b0;
    host_rreq_unit   = 32'd0;
    host_rreq_offset = 3'd0;
    host_rreq_tag    = 8'd0;
    if (!read_active && read_jobs.size() != 0) begin
      read_job    = read_jobs.pop_front();
      read_active = 1'b1;
      while (tag_busy[read_tag]) begin
        read_tag++;
      end
    end
    if (!read_active) begin
      return;
    end
    if (read_job.gap > 0) begin
      read_job.gap--;
      return;
    end
    host_rreq_valid  = 1'b1;
    host_rreq_unit   = read_job.unit;
    host_rreq_offset = 3'(read_job.offset);
    host_rreq_tag    = read_tag;
  endfunction

  // Reads timed against the last PROGRAM beat (test=merge): the port holds
  // the PROGRAM END_HOLD_BEATS beats before its end for END_HOLD_CYCLES,
  // so that every buffer on the way is full, and then takes a beat every
  // cycle. The last beat is then accepted END_HOLD_BEATS - 1 edges after
  // the release, and a read lands from END_EARLY_MAX edges before it to
  // END_LATE_MAX edges after it.
  // A queued read is accepted END_QUEUED_EARLY edges before the last beat,
  // behind a hit accepted as the hold begins, whose beats wait for
  // host_rd_ready until END_QUEUED_HOLD edges after the last beat.
  localparam int END_HOLD_BEATS   = 8;
  localparam int END_HOLD_CYCLES  = 4;
  localparam int END_EARLY_MAX    = 4;
  localparam int END_LATE_MAX     = 2;
  localparam int END_QUEUED_EARLY = 6;
  localparam int END_QUEUED_HOLD  = 2;

  // Lengths of the held PROGRAM of Design review S13 (test=merge).
  localparam int HELD_COMMAND_CYCLES = 640;  // command beat waits at the port: more than a PROGRAM
  localparam int HELD_LAST_BEATS     = 2;    // beats a program stage can hold
  localparam int HELD_LAST_CYCLES    = 300;  // last beats wait in the program stage
  localparam int HELD_READ_GAP       = 12;   // cycles between the polled reads of the unit

  // The port of slice n has taken every beat of the PROGRAM in flight but
  // the last ones that a program stage can hold.
  function automatic bit last_beats_left(int n);
    if (!model.slices[n].merge_in(MERGE_PROGRAMMING)) begin
      return 1'b0;
    end
    return model.slices[n].merge_beat() >= UNIT_WORDS - HELD_LAST_BEATS;
  endfunction

  // Holds the timed slice's port once END_HOLD_BEATS beats are left, and
  // offers the timed read so that the port's last beat follows its
  // acceptance by end_early edges. host_rreq_ready is high, since any read
  // ahead has left the top's read buffer, so the read is accepted at the
  // edge offered. A queued read follows a hit offered as the hold begins.
  function void drive_program_end();
    int n;
    if (end_slice < 0) begin
      return;
    end
    n = end_slice;
    if (end_release_edge < 0 && model.slices[n].merge_in(MERGE_PROGRAMMING)
        && model.slices[n].merge_beat() == UNIT_WORDS - END_HOLD_BEATS) begin
      end_release_edge   = cycle + END_HOLD_CYCLES;
      end_read_edge      = end_release_edge + END_HOLD_BEATS - 1 - end_early;
      prog_hold_until[n] = end_release_edge;
      if (end_queued) begin
        read_sector(end_unit, (end_offset + 1) % SECTORS);
        end_rd_hold_until = end_release_edge + END_HOLD_BEATS - 1 + END_QUEUED_HOLD;
      end
    end
    if (cycle == end_read_edge) begin
      read_sector(end_unit, end_offset);
    end
  endfunction

  function void drive_channels();
    fill_beat_t beat;
    for (int n = 0; n < 8; n++) begin
      prog_ready[n] = chance(prog_ready_percent);
      if (prog_hold_armed[n] && last_beats_left(n)) begin
        prog_hold_armed[n] = 1'b0;
        prog_hold_edge[n]  = cycle;
        prog_hold_until[n] = cycle + HELD_LAST_CYCLES;
      end
      if (cycle < prog_hold_until[n]) begin
        prog_ready[n] = 1'b0;
      end
      if (prog_hold_beat[n] >= 0 && model.slices[n].merge_in(MERGE_PROGRAMMING)
          && model.slices[n].merge_beat() >= prog_hold_beat[n]) begin
        prog_ready[n] = 1'b0;
      end
      fill_valid[n] = 1'b0;
      fill_data[n]  = 64'd0;
      fill_last[n]  = 1'b0;
      fill_err[n]   = 1'b0;
      fill_tag[n]   = 8'd0;
      if (model.slices[n].channel.offer(beat)) begin
        fill_valid[n] = 1'b1;
        fill_data[n]  = beat.data;
        fill_last[n]  = beat.last;
        fill_err[n]   = beat.err;
        fill_tag[n]   = beat.tag;
      end
    end
  endfunction

  function void drive_axil();
    s_axil_awvalid = axil_busy && axil_job.write && !aw_done;
    s_axil_awaddr  = axil_job.write_address;
    s_axil_wvalid  = axil_busy && axil_job.write && !w_done;
    s_axil_wdata   = axil_job.data;
    s_axil_wstrb   = axil_job.strobe;
    s_axil_arvalid = axil_busy && axil_job.read && !ar_done;
    s_axil_araddr  = axil_job.read_address;
    s_axil_bready  = chance(axil_ready_percent);
    s_axil_rready  = chance(axil_ready_percent);
  endfunction

  function void drive_idle();
    host_wr_valid   = 1'b0;
    host_wr_data    = 128'd0;
    host_rreq_valid = 1'b0;
    host_rd_ready   = 1'b0;
    for (int n = 0; n < 8; n++) begin
      prog_ready[n] = 1'b0;
      fill_valid[n] = 1'b0;
    end
    if (axil_outside_reset) begin
      return;
    end
    s_axil_awvalid  = 1'b0;
    s_axil_wvalid   = 1'b0;
    s_axil_arvalid  = 1'b0;
    s_axil_bready   = 1'b0;
    s_axil_rready   = 1'b0;
  endfunction

  function void drive();
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 8'd0;
    if (resetting) begin
      drive_idle();
      if (axil_outside_reset && axil_clk) begin
        drive_axil();
      end
      return;
    end
    drive_host_write();
    drive_program_end();
    drive_host_read();
    drive_channels();
    host_rd_ready = chance(rd_ready_percent);
    if (cycle < end_rd_hold_until) begin
      host_rd_ready = 1'b0;
    end
    if (axil_clk) begin
      drive_axil();
    end
  endfunction

  // observation
  function void host_write_accepted();
    if (write_beat == 0) begin
      write_version     = model.host_header(write_job.unit, write_job.offset, cycle);
      write_content     = write_version.content;
      write_header_edge = cycle;
      write_beat        = 1;
      return;
    end
    write_beat++;
    if (write_beat == 33) begin
      sectors_written++;
      model.host_last(cycle);
      write_last_edge = cycle;
      write_active    = 1'b0;
    end
  endfunction

  // versions of the unit that a read walks past before its own
  function int versions_skipped(logic [31:0] unit, int offset);
    wce_slice_model slice;
    int             count;
    slice = model.slices[unit_hash(unit)];
    count = 0;
    for (int i = slice.live.size() - 1; i >= 0; i--) begin
      if (slice.live[i].unit == unit) begin
        if (slice.live[i].offset == offset) begin
          return count;
        end
        count++;
      end
    end
    return count;
  endfunction

  function void host_read_accepted();
    if (end_slice >= 0 && host_rreq_unit == end_unit && host_rreq_offset == 3'(end_offset)) begin
      end_accept_edge = cycle;
      end_tag         = host_rreq_tag;
    end
    model.read_accept(host_rreq_unit, host_rreq_offset, host_rreq_tag, cycle);
    tag_busy[host_rreq_tag]        = 1'b1;
    tag_accept_edge[host_rreq_tag] = cycle;
    tag_skipped[host_rreq_tag]     = versions_skipped(host_rreq_unit, host_rreq_offset);
    read_active                    = 1'b0;
    read_tag++;
  endfunction

  // Read latency counts rising edges from the accepting edge to the edge
  // at which the host samples the first beat.
  function void host_read_beat();
    int latency;
    if (!response_open) begin
      latency = int'(cycle - tag_accept_edge[host_rd_tag]);
      if (measure_latency) begin
        $display("read tag %0d: first beat after %0d cycles, %0d versions skipped", host_rd_tag, latency, tag_skipped[host_rd_tag]);
        if (latency > 11 + tag_skipped[host_rd_tag]) begin
          fail($sformatf("read tag %0d: first beat after %0d cycles, over 11 plus %0d skipped",
                         host_rd_tag, latency, tag_skipped[host_rd_tag]));
        end
        if (latency - tag_skipped[host_rd_tag] > latency_excess_max) begin
          latency_excess_max = latency - tag_skipped[host_rd_tag];
        end
      end
    end
    if (!response_open && end_accept_edge >= 0 && end_outcome < 0 && host_rd_tag == end_tag) begin
      end_outcome = int'(host_rd_hit);
    end
    if (!response_open && !host_rd_hit) begin
      miss_received();
    end
    check(model.read_beat(cycle, host_rd_data, host_rd_tag, host_rd_hit, host_rd_last));
    response_open = !host_rd_last;
    if (host_rd_last) begin
      tag_busy[host_rd_tag] = 1'b0;
    end
  endfunction

  // slice whose oldest outstanding read carries this tag, or -1
  function automatic int responding_slice(logic [7:0] tag);
    for (int n = 0; n < 8; n++) begin
      if (model.slices[n].reads.size() != 0 && model.slices[n].reads[0].tag == tag) begin
        return n;
      end
    end
    return -1;
  endfunction

  // newest version of the sector written before this edge, as an index into its history, or -1
  function automatic int newest_written_before(int n, logic [31:0] unit, int offset, longint edge_limit);
    longint unsigned key;
    int              index;
    wce_history      sector;
    key   = sector_key(unit, offset);
    index = -1;
    if (!model.slices[n].history.exists(key)) begin
      return -1;
    end
    sector = model.slices[n].history[key];
    for (int i = 0; i < sector.versions.size(); i++) begin
      if (sector.versions[i].accept_edge >= 0 && sector.versions[i].accept_edge < edge_limit) begin
        index = i;
      end
    end
    return index;
  endfunction

  // Design review S13: a miss of unit U from slice n reaches the host only
  // after the command beat of the PROGRAM that takes U's versions crossed
  // port n. A miss while the log still holds U's version shows that the
  // slice ended that merge; unless the port has that PROGRAM's command, the
  // beat still waits inside the top, and the host's flash read could pass
  // the PROGRAM. Every miss also queues the host's flash read of the sector.
  function automatic void miss_received();
    int             n;
    wce_slice_model slice;
    wce_read        read;
    bit             program_in_flight;
    bit             live;
    flash_read_t    flash_read;

    n = responding_slice(host_rd_tag);
    if (n < 0) begin
      return;
    end
    slice = model.slices[n];
    read  = slice.reads[0];

    program_in_flight = 1'b0;
    if (slice.merge_in(MERGE_PROGRAMMING)) begin
      program_in_flight = (slice.merge.unit == read.unit);
    end
    live = 1'b0;
    if (read.required != null) begin
      live = (read.required.gone_edge < 0);
    end
    if (live && program_in_flight) begin
      held_misses++;
    end
    if (live && !program_in_flight) begin
      fail($sformatf("S13: slice %0d: read tag %0d of unit %08h offset %0d misses while the log holds content %0d, and port %0d has accepted no PROGRAM command beat of that unit%s",
                     n, read.tag, read.unit, read.offset, read.required.content, n,
                     (prog_valid[n] && prog_cmd[n]) ? " (a command beat waits at the port)" : ""));
    end

    flash_read.slice          = n;
    flash_read.unit           = read.unit;
    flash_read.offset         = read.offset;
    flash_read.tag            = read.tag;
    flash_read.miss_edge      = cycle;
    flash_read.floor_index    = newest_written_before(n, read.unit, read.offset, read.accept_edge);
    flash_read.after_merges   = slice.merges + (program_in_flight ? 1 : 0);
    flash_read.held           = live && program_in_flight;
    flash_reads.push_back(flash_read);
  endfunction

  // The flash read returns what the channel model's flash holds once the
  // PROGRAM ahead of it is done: the newest version written before the read,
  // or a newer one. A sector programmed as unreadable returns no version.
  function automatic void serve_flash_read(flash_read_t flash_read);
    longint unsigned key;
    int unsigned     content;
    bit              found;
    wce_history      sector;

    flash_reads_served++;
    if (flash_read.held) begin
      flash_reads_held++;
    end
    key = sector_key(flash_read.unit, flash_read.offset);
    if (flash_read.floor_index < 0 || flash.lost.exists(key)) begin
      return;
    end
    content = flash.read(flash_read.unit, flash_read.offset);
    sector  = model.slices[flash_read.slice].history[key];
    found   = 1'b0;
    for (int i = flash_read.floor_index; i < sector.versions.size(); i++) begin
      if (sector.versions[i].content == content) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("slice %0d: the host's flash read of unit %08h offset %0d after the miss of tag %0d (edge %0d) returns content %0d, not the merged content %0d or newer",
                     flash_read.slice, flash_read.unit, flash_read.offset, flash_read.tag,
                     flash_read.miss_edge, content, sector.versions[flash_read.floor_index].content));
    end
  endfunction

  // Serves each flash read whose PROGRAM ahead has ended at the port.
  function automatic void serve_flash_reads();
    flash_read_t pending[$];
    for (int i = 0; i < flash_reads.size(); i++) begin
      if (model.slices[flash_reads[i].slice].merges < flash_reads[i].after_merges) begin
        pending.push_back(flash_reads[i]);
      end else begin
        serve_flash_read(flash_reads[i]);
      end
    end
    flash_reads = pending;
  endfunction

  // register side effects at the edge where the write is taken
  function void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      REG_CTRL: begin
        if (strobe[0]) begin
          ctrl_enable = data[0];
        end
      end
      REG_WATERMARK: begin
        if (strobe[0]) begin
          watermark_value = int'(data[5:0]);
        end
      end
      REG_FILL_TIMEOUT: begin
        if (strobe[0]) begin
          timeout_value[7:0] = data[7:0];
        end
        if (strobe[1]) begin
          timeout_value[15:8] = data[15:8];
        end
      end
      REG_FLUSH: begin
        for (int n = 0; n < 8; n++) begin
          if (strobe[0] && data[n]) begin
            model.slices[n].flush(cycle);
          end
        end
      end
      REG_IRQ_ENABLE: begin
        if (strobe[0]) begin
          irq_enable = data[7:0];
        end
      end
      REG_ERR_ACTION: begin
        for (int n = 0; n < 8; n++) begin
          if (strobe[0] && data[n]) begin
            model.slices[n].err_action(cycle, 1'b0);
          end
          if (strobe[1] && data[8 + n]) begin
            model.slices[n].err_action(cycle, 1'b1);
          end
        end
      end
      default: begin
      end
    endcase
    for (int n = 0; n < 8; n++) begin
      model.slices[n].set_config(ctrl_enable, watermark_value, timeout_value, cycle);
    end
  endfunction

  function void sample_axil();
    if (s_axil_bvalid && (!axil_busy || !axil_job.write || !aw_done || !w_done || b_done)) begin
      fail("write response with no write taken");
    end
    if (s_axil_rvalid && (!axil_busy || !axil_job.read || !ar_done || r_done)) begin
      fail("read response with no read taken");
    end
    if (!axil_busy) begin
      return;
    end
    if (s_axil_awvalid && s_axil_awready) begin
      aw_done = 1'b1;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_done = 1'b1;
    end
    if (axil_job.write && aw_done && w_done && axil_write_edge < 0) begin
      axil_write_edge = cycle;
      register_written(axil_job.write_address, axil_job.data, axil_job.strobe);
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_done = 1'b1;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      b_done = 1'b1;
      if (s_axil_bresp != 2'b00) begin
        fail($sformatf("write of %03h answered %0d", axil_job.write_address, s_axil_bresp));
      end
    end
    if (s_axil_rvalid && s_axil_rready) begin
      r_done         = 1'b1;
      axil_read_data = s_axil_rdata;
      if (s_axil_rresp != 2'b00) begin
        fail($sformatf("read of %03h answered %0d", axil_job.read_address, s_axil_rresp));
      end
    end
    if ((!axil_job.write || b_done) && (!axil_job.read || r_done)) begin
      axil_busy = 1'b0;
    end
  endfunction

  // While in reset every ready and valid output is low. The domains leave
  // reset on the second edge of their clocks after rst_n rises, and the
  // slices one clk cycle later.
  function void check_reset_outputs();
    bit       core_quiet;
    bit       axil_quiet;
    bit [2:0] axil_readies;
    string    ready_name;
    core_quiet = !host_wr_ready && !host_rreq_ready && !host_rd_valid;
    for (int n = 0; n < 8; n++) begin
      core_quiet = core_quiet && !prog_valid[n] && !fill_ready[n];
    end
    axil_quiet = !s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid;
    if (resetting && cycle > reset_fall_edge + 6 && !(core_quiet && axil_quiet)) begin
      fail("a port is ready or valid in reset");
    end
    // The register file resets at the second clk edge after the first one with rst_n low, and
    // the slave may start no access from then on, though its own domain resets later. A ready
    // raised before that edge belongs to an access in its handshake, which the reset drops.
    axil_readies = {s_axil_awready, s_axil_wready, s_axil_arready};
    if (resetting && cycle > reset_fall_edge + 2 && (axil_readies & ~axil_readies_before) != 3'b000) begin
      ready_name = s_axil_arready ? "arready" : "awready and wready";
      fail($sformatf("AXI4-Lite %s rose at edge %0d, %0d edges after the first edge with rst_n low, with the register file in reset",
                     ready_name, cycle - 1, cycle - 1 - reset_fall_edge));
    end
    axil_readies_before = axil_readies;
    if (!resetting && cycle <= reset_rise_edge + 2 && !core_quiet) begin
      fail($sformatf("a core port is ready or valid %0d cycles after rst_n rose", cycle - reset_rise_edge));
    end
    if (!resetting && cycle <= reset_rise_edge + 1 && !axil_quiet) begin
      fail("the AXI4-Lite port is ready before its domain left reset");
    end
  endfunction

  function void sample_channels();
    fill_beat_t beat;
    for (int n = 0; n < 8; n++) begin
      if (prog_valid[n] && prog_ready[n]) begin
        check(model.slices[n].prog_beat(cycle, prog_data[n], prog_cmd[n], prog_last[n]));
        if (verbose && prog_cmd[n]) begin
          $display("%0d: slice %0d command %016h", cycle, n, prog_data[n]);
        end
      end
      if (fill_valid[n] && fill_ready[n]) begin
        beat = model.slices[n].channel.accepted();
        check(model.slices[n].fill_beat(cycle, beat));
      end
      if (!fill_ready[n] && cycle > reset_rise_edge + 4) begin
        fail($sformatf("fill%0d_ready low outside reset", n));
      end
    end
  endfunction

  function void tick_models();
    bit refused;
    int busy_slice;
    refused              = host_wr_valid && !host_wr_ready;
    write_refused_cycles = refused ? write_refused_cycles + 1 : 0;
    busy_slice           = -1;
    if (refused) begin
      busy_slice = unit_hash(write_job.unit);
    end
    for (int n = 0; n < 8; n++) begin
      // the gearboxes absorb short back-pressure, so only a long refusal
      // counts as an ingress stall of the slice
      check(model.slices[n].tick(cycle, n == busy_slice,
                                 (n == busy_slice && write_refused_cycles > 64) ? write_refused_cycles : 0,
                                 prog_ready[n]));
    end
  endfunction

  function void sample();
    check_reset_outputs();
    if (resetting && started && axil_outside_reset && !axil_clk) begin
      sample_axil();
    end
    if (resetting || !started) begin
      return;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
    end
    sample_channels();
    if (host_wr_valid && host_wr_ready) begin
      host_write_accepted();
    end
    if (host_rd_valid && host_rd_ready) begin
      host_read_beat();
    end
    serve_flash_reads();
    if (host_rreq_valid && host_rreq_ready) begin
      host_read_accepted();
    end
    if (!axil_clk) begin
      sample_axil();
    end
    tick_models();
  endfunction

  // scenario helpers
  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  function void write_sector(logic [31:0] unit, int offset, int gap = 0);
    job_t job;
    job.unit   = unit;
    job.offset = offset;
    job.gap    = gap;
    write_jobs.push_back(job);
  endfunction

  function void write_unit(logic [31:0] unit);
    for (int k = 0; k < SECTORS; k++) begin
      write_sector(unit, k);
    end
  endfunction

  function void read_sector(logic [31:0] unit, int offset, int gap = 0);
    job_t job;
    job.unit   = unit;
    job.offset = offset;
    job.gap    = gap;
    read_jobs.push_back(job);
  endfunction

  // a unit of slice n: the hash of {base, low bits} is chosen by the low bits
  function automatic logic [31:0] unit_in_slice(logic [31:0] base, int n);
    logic [31:0] unit;
    unit = {base[31:3], 3'd0};
    return {unit[31:3], 3'(n) ^ unit_hash(unit)};
  endfunction

  // the header of a sector of this unit was taken
  function bit header_taken(logic [31:0] unit);
    if (write_version == null) begin
      return 1'b0;
    end
    return write_version.unit == unit && write_beat > 0;
  endfunction

  function bit writes_idle();
    return write_jobs.size() == 0 && !write_active;
  endfunction

  function bit reads_idle();
    return read_jobs.size() == 0 && !read_active && model.reads_idle();
  endfunction

  function int merges_done();
    int count;
    count = 0;
    for (int n = 0; n < 8; n++) begin
      count += model.slices[n].merges;
    end
    return count;
  endfunction

  task automatic wait_writes_idle(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!writes_idle()) begin
      if (cycle > deadline) begin
        fail($sformatf("host writes not taken within %0d cycles", limit));
      end
      @(sampled);
    end
  endtask

  task automatic wait_reads_idle(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!reads_idle()) begin
      if (cycle > deadline) begin
        fail($sformatf("reads not answered within %0d cycles", limit));
      end
      @(sampled);
    end
  endtask

  task automatic wait_merges(int count, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (merges_done() < count) begin
      if (cycle > deadline) begin
        fail($sformatf("merge %0d not done within %0d cycles", count, limit));
      end
      @(sampled);
    end
  endtask

  // register access, one at a time
  function void axil_start(axil_job_t job);
    axil_owned      = 1'b1;
    axil_job        = job;
    aw_done         = 1'b0;
    w_done          = 1'b0;
    ar_done         = 1'b0;
    b_done          = 1'b0;
    r_done          = 1'b0;
    axil_write_edge = -1;
    axil_busy       = 1'b1;
  endfunction

  task automatic axil_access(axil_job_t job);
    while (axil_owned) begin
      @(sampled);
    end
    axil_start(job);
    while (axil_busy) begin
      @(sampled);
    end
    axil_owned = 1'b0;
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axil_job_t job;
    job.write         = 1'b1;
    job.read          = 1'b0;
    job.write_address = address;
    job.data          = data;
    job.strobe        = strobe;
    job.read_address  = 12'd0;
    axil_access(job);
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    axil_job_t job;
    job.write         = 1'b0;
    job.read          = 1'b1;
    job.write_address = 12'd0;
    job.data          = 32'd0;
    job.strobe        = 4'h0;
    job.read_address  = address;
    axil_access(job);
    data = axil_read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  // Software reads IRQ_STATUS and hands the bits to the slice models.
  task automatic poll_errors(output logic [7:0] status);
    axil_read(REG_IRQ_STATUS, status);
    for (int n = 0; n < 8; n++) begin
      check(model.slices[n].check_fill_error(cycle, status[n]));
    end
  endtask

  task automatic wait_fill_error(int n, int limit);
    logic [7:0] status;
    longint     deadline;
    deadline = cycle + limit;
    status   = 8'h00;
    while (!status[n]) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: fill error not in IRQ_STATUS within %0d cycles", n, limit));
      end
      wait_cycles(16);
      poll_errors(status);
    end
  endtask

  // software: answer fill errors seen in IRQ_STATUS, retry or skip
  task automatic answer_errors();
    logic [7:0] status;
    forever begin
      wait_cycles(64);
      poll_errors(status);
      for (int n = 0; n < 8; n++) begin
        if (status[n] && model.slices[n].fault_state == FAULT_REPORTED) begin
          if (chance(30)) begin
            axil_write(REG_ERR_ACTION, 32'h100 << n);
          end else begin
            axil_write(REG_ERR_ACTION, 32'h1 << n);
          end
        end
      end
    end
  endtask

  function bit all_drained();
    return model.drained() && writes_idle() && reads_idle();
  endfunction

  // Ends every run: flush every slice, answer every fault, then compare
  // the status registers, the counters and flash with the model.
  task automatic drain_and_finish();
    logic [7:0] status;
    longint     deadline;
    wait_writes_idle(200000);
    wait_reads_idle(20000);
    rd_ready_percent   = 100;
    prog_ready_percent = 100;
    for (int n = 0; n < 8; n++) begin
      model.slices[n].channel.fault_percent = 0;
      model.slices[n].channel.plan.delete();
      model.slices[n].channel.plan_sector.delete();
    end
    axil_write(REG_CTRL, 32'h1);
    axil_write(REG_FLUSH, 32'hFF);
    deadline = cycle + 200000;
    while (!all_drained()) begin
      if (cycle > deadline) begin
        fail("the logs do not drain");
      end
      wait_cycles(32);
      poll_errors(status);
      for (int n = 0; n < 8; n++) begin
        if (status[n] && model.slices[n].fault_state == FAULT_REPORTED) begin
          axil_write(REG_ERR_ACTION, 32'h1 << n);
        end
      end
    end
    wait_cycles(SLOT_FREE_CYCLES + SETTLE_CYCLES);
    expect_register(REG_IRQ_STATUS, 32'hFF, 32'h0, "after the drain");
    expect_register(REG_FLUSH, 32'hFF, 32'h0, "after the drain");
    for (int n = 0; n < 8; n++) begin
      expect_register(slice_register(n, 0), 32'h0000_073F, 32'h0, $sformatf("STATUS%0d after the drain", n));
      expect_register(slice_register(n, 1), 32'hFFFF, model.slices[n].appends, $sformatf("APPENDS%0d", n));
      expect_register(slice_register(n, 2), 32'hFFFF, model.slices[n].merges, $sformatf("MERGES%0d", n));
      expect_register(slice_register(n, 3), 32'hFFFF, model.slices[n].strays, $sformatf("STRAYS%0d", n));
      expect_register(slice_register(n, 4), 32'hFFFF, model.slices[n].fill_errors, $sformatf("FILL_ERRORS%0d", n));
    end
    if (s_axil_irq) begin
      fail("interrupt high after the drain");
    end
    check(flash.final_check());
    if (flash_reads.size() != 0) begin
      fail($sformatf("%0d host flash reads after a miss still wait for a PROGRAM", flash_reads.size()));
    end
    $display("misses: %0d while the PROGRAM that takes the read's version was in flight at its port; %0d host flash reads served, %0d of them after such a miss",
             held_misses, flash_reads_served, flash_reads_held);
    if (failed) begin
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Asynchronous reset at a point between clock edges.
  task automatic assert_reset(int cycles);
    #(period_ns * 0.37);
    rst_n           = 1'b0;
    resetting       = 1'b1;
    reset_fall_edge = cycle + 1;
    model.reset(cycle);
    write_active         = 1'b0;
    read_active          = 1'b0;
    response_open        = 1'b0;
    write_refused_cycles = 0;
    if (!axil_outside_reset) begin
      axil_busy = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
    end
    // the host re-issues what a reset lost
    flash_reads.delete();
    ctrl_enable     = 1'b1;
    watermark_value = 24;
    timeout_value   = 4096;
    irq_enable      = 8'h00;
    for (int n = 0; n < 8; n++) begin
      model.slices[n].set_config(ctrl_enable, watermark_value, timeout_value, cycle);
    end
    wait_cycles(cycles);
    #(period_ns * 0.21);
    rst_n           = 1'b1;
    resetting       = 1'b0;
    reset_rise_edge = cycle + 1;
  endtask

  // Full units over all slices at the host port's rate; the power window
  // opens at the first header, with every log empty.
  task automatic test_workload();
    logic [31:0] units[16];
    axil_write(REG_WATERMARK, 8);
    for (int u = 0; u < 16; u++) begin
      units[u] = unit_in_slice(32'h0010_0000 + 32'h40 * u, u % 8);
    end
    for (int k = 0; k < SECTORS; k++) begin
      for (int u = 0; u < 16; u++) begin
        write_sector(units[u], k);
      end
    end
    while (write_header_edge < 0) begin
      @(sampled);
    end
    power_from_ns = $realtime;
    wait_merges(16, 40000);
    power_to_ns = $realtime;
    $display("power window: 16 merges in %0d cycles", $rtoi((power_to_ns - power_from_ns) / period_ns));
    $display("FIGURE power_from_ns %0d", $rtoi(power_from_ns));
    $display("FIGURE power_to_ns %0d", $rtoi(power_to_ns));
    drain_and_finish();
  endtask

  // Sequential, strided and scattered units land in the slice of their
  // hash; the model of each slice sees every command and read of it. Then
  // every slice holds a long log and many chain entries.
  task automatic test_steer();
    logic [31:0] units[$];
    for (int i = 0; i < 16; i++) begin
      units.push_back(32'h0020_0000 + i);
    end
    for (int i = 0; i < 32; i++) begin
      units.push_back(32'h1 << i);
    end
    for (int i = 0; i < 8; i++) begin
      units.push_back(32'h0030_0000 + 32'h8 * i);
      units.push_back({$urandom} | 32'h8000_0000);
    end
    foreach (units[i]) begin
      write_sector(units[i], i % 8);
    end
    wait_writes_idle(20000);
    foreach (units[i]) begin
      read_sector(units[i], i % 8);
      read_sector(units[i], (i + 1) % 8);
    end
    wait_reads_idle(20000);
    flush_and_wait(40000);
    test_quiet_log();
    flush_and_wait(40000);
    test_many_entries();
    flush_and_wait(40000);
    full_logs();
    bus_stall(3, 4);
    bus_stall(6, 1);
    drain_and_finish();
  endtask

  // Every slice in turn. Four full units back to back at a watermark of 8:
  // merges copy from the log while appends of the next units write it at
  // one word a cycle and win its banks, so the copy falls behind the
  // stream. Then five full units at a watermark of 32: the log fills, a
  // header waits for a merge to free the head slot, and the slice's
  // back-pressure fills its gearbox and stops host_wr_ready.
  task automatic full_logs();
    int refused_max;
    for (int n = 0; n < 8; n++) begin
      axil_write(REG_WATERMARK, 8);
      for (int u = 0; u < 4; u++) begin
        write_unit(unit_in_slice(32'h0023_0000 + 32'h100 * u + 32'h10 * n, n));
      end
      wait_writes_idle(20000);
      axil_write(REG_WATERMARK, 32);
      for (int u = 0; u < 5; u++) begin
        write_unit(unit_in_slice(32'h0024_0000 + 32'h100 * u + 32'h10 * n, n));
      end
      refused_max = 0;
      while (!writes_idle()) begin
        if (write_refused_cycles > refused_max) begin
          refused_max = write_refused_cycles;
        end
        @(sampled);
      end
      // a log that never fills would leave the back-pressure untested
      if (refused_max < 100) begin
        fail($sformatf("slice %0d: host writes waited at most %0d cycles, so its log never filled", n, refused_max));
      end
    end
    flush_and_wait(100000);
  endtask

  // Slice n stalls on the shared write bus while sectors to other slices
  // wait. Its log fills at a watermark of 32, so its next header waits for
  // the merge to free the head slot, and its next word holds the bus. The
  // sector just ahead of that header goes to slice m, and a read of it is
  // made during the stall. One sector to every other slice follows the
  // stalled one. Each lands once the stall clears and is read back, and the
  // model checks every word, so a word lost, repeated or moved fails.
  task automatic bus_stall(int n, int m);
    logic [31:0] ahead_unit;
    logic [31:0] stalled_unit;
    logic [31:0] behind_units[8];
    logic [7:0]  ahead_tag;
    int          expected[8];
    longint      deadline;
    int          stall_cycles;
    bit          stalled;
    bit          answered_in_stall;

    axil_write(REG_WATERMARK, 32);
    for (int u = 0; u < 4; u++) begin
      write_unit(unit_in_slice(32'h0025_0000 + 32'h100 * u + 32'h10 * n, n));
    end
    ahead_unit   = unit_in_slice(32'h0026_0000 + 32'h10 * n, m);
    stalled_unit = unit_in_slice(32'h0025_0400 + 32'h10 * n, n);
    write_sector(ahead_unit, 4);
    write_sector(stalled_unit, 0);
    for (int k = 0; k < 8; k++) begin
      behind_units[k] = unit_in_slice(32'h0027_0000 + 32'h10 * n, k);
      expected[k]     = (k == m) ? 2 : 1;
      if (k != n) begin
        write_sector(behind_units[k], k);
      end
    end

    // the stalled header is taken and the host waits behind it
    deadline = cycle + 20000;
    while (!(header_taken(stalled_unit) && write_refused_cycles > 100)) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: its header never held the host port for 100 cycles", n));
      end
      @(sampled);
    end

    // read the sector ahead, and follow the stall to its end
    read_sector(ahead_unit, 4);
    stalled           = 1'b1;
    stall_cycles      = 0;
    answered_in_stall = 1'b0;
    while (stalled || read_active || read_jobs.size() != 0 || tag_busy[read_tag - 8'd1]) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: the stall or the read of the sector ahead did not end", n));
      end
      if (stalled && write_refused_cycles == 0) begin
        stalled = 1'b0;
      end
      if (stalled) begin
        stall_cycles = write_refused_cycles;
      end
      if (stalled && !read_active && read_jobs.size() == 0 && !tag_busy[read_tag - 8'd1]) begin
        answered_in_stall = 1'b1;
      end
      @(sampled);
    end
    ahead_tag = read_tag - 8'd1;

    // a short stall would leave the held bus untested
    if (stall_cycles < 300) begin
      fail($sformatf("slice %0d: the host waited only %0d cycles, so the bus was not held", n, stall_cycles));
    end
    $display("bus stall of slice %0d: host refused for %0d cycles; read tag %0d of slice %0d answered %s the stall",
             n, stall_cycles, ahead_tag, m, answered_in_stall ? "during" : "after");

    // every sector behind the stall lands in its own slice
    wait_writes_idle(20000);
    for (int k = 0; k < 8; k++) begin
      if (k != n) begin
        read_sector(behind_units[k], k);
      end
    end
    wait_reads_idle(20000);
    for (int k = 0; k < 8; k++) begin
      if (k != n) begin
        expect_register(slice_register(k, 0), 32'h0000_073F, expected[k],
                        $sformatf("STATUS%0d after the stall of slice %0d", k, n));
      end
    end
    flush_and_wait(40000);
  endtask

  // Flush every slice and wait until every log is empty.
  task automatic flush_and_wait(int limit);
    longint deadline;
    wait_writes_idle(limit);
    wait_reads_idle(limit);
    axil_write(REG_FLUSH, 32'hFF);
    deadline = cycle + limit;
    while (!all_drained()) begin
      if (cycle > deadline) begin
        fail($sformatf("the logs do not drain within %0d cycles", limit));
      end
      @(sampled);
    end
    wait_cycles(SLOT_FREE_CYCLES + SETTLE_CYCLES);
  endtask

  // Three full units in every slice stay below the watermark, the head
  // slot and the chain index, so no append waits and no merge starts.
  // The 24 sectors run the head at least 16 slots past the tail, wherever
  // the tail stands.
  task automatic test_quiet_log();
    int merges_before;
    axil_write(REG_WATERMARK, 32);
    merges_before = merges_done();
    for (int u = 0; u < 3; u++) begin
      for (int n = 0; n < 8; n++) begin
        write_unit(unit_in_slice(32'h0021_0000 + 32'h100 * u, n));
      end
    end
    wait_writes_idle(40000);
    wait_cycles(200);
    if (merges_done() != merges_before || any_merge_open()) begin
      fail("a merge started below the watermark with no append waiting");
    end
    for (int n = 0; n < 8; n++) begin
      expect_register(slice_register(n, 0), 32'h0000_073F, 24, $sformatf("STATUS%0d with 24 sectors and no merge", n));
    end
  endtask

  // Mutant 26 of the top's draw, the free-entry pointer of a chain index with bit 4 set where
  // entry 17 is valid (u_cidx.free_entry), changes no output of its slice, so no test can catch
  // it. The pointer then differs only while all 32 entries are valid, and free_found is low in
  // exactly those cycles. Every use of the pointer but lk_entry waits for free_found, and
  // lk_entry writes only the entry field of the slot that waits for its link, which the link
  // cycle writes again; every read of an entry field waits for the slot's linked bit.
  // tests/equiv/run_proof.sh proves this on the slice with m26_shadow.patch, which keeps the
  // mutant's pointer and entry fields beside the true ones and asserts that they agree wherever
  // they are read.
  //
  // Twenty single-sector units in every slice hold more than half of the
  // planned chain index; each is read back, and a missing offset misses.
  task automatic test_many_entries();
    logic [31:0] unit;
    axil_write(REG_WATERMARK, 32);
    for (int u = 0; u < 20; u++) begin
      for (int n = 0; n < 8; n++) begin
        write_sector(unit_in_slice(32'h0022_0000 + 32'h100 * u, n), u % 8);
      end
    end
    wait_writes_idle(40000);
    for (int u = 0; u < 20; u++) begin
      for (int n = 0; n < 8; n++) begin
        unit = unit_in_slice(32'h0022_0000 + 32'h100 * u, n);
        read_sector(unit, u % 8);
        if (u % 5 == 0) begin
          read_sector(unit, (u + 1) % 8);
        end
      end
    end
    wait_reads_idle(40000);
  endtask

  // A read accepted one cycle after a write's last beat returns that write,
  // with and without an older version in the log.
  task automatic test_read_after_write();
    logic [31:0] unit;
    int          written;
    axil_write(REG_WATERMARK, 32);
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 8; n++) begin
        unit = unit_in_slice(32'h0040_0000 + 32'h100 * pass, n);
        if (pass == 1) begin
          write_sector(unit, 2);
          wait_writes_idle(2000);
          wait_cycles(40);
        end
        written = sectors_written;
        write_sector(unit, 2);
        while (sectors_written == written) begin
          @(sampled);
        end
        read_sector(unit, 2);
        while (read_active || read_jobs.size() != 0) begin
          @(sampled);
        end
        // back-pressure here would leave the case untested
        if (tag_accept_edge[read_tag - 8'd1] != write_last_edge + 1) begin
          fail($sformatf("read accepted %0d cycles after the write's last beat, so the case is not exercised",
                         tag_accept_edge[read_tag - 8'd1] - write_last_edge));
        end
      end
    end
    wait_reads_idle(5000);
    drain_and_finish();
  endtask

  // Read latency with no other traffic, in every slice: newest version at
  // the chain head, then versions skipped, then misses.
  task automatic test_latency();
    logic [31:0] unit_a;
    logic [31:0] unit_b;
    axil_write(REG_CTRL, 0);
    for (int n = 0; n < 8; n++) begin
      unit_a = unit_in_slice(32'h0050_0000 + 32'h1000 * n, n);
      unit_b = unit_in_slice(32'h0050_0100 + 32'h1000 * n, n);
      for (int k = 0; k < 4; k++) begin
        write_sector(unit_a, k);
      end
      write_sector(unit_b, 5);
      write_sector(unit_b, 1);
      write_sector(unit_b, 5);
    end
    wait_writes_idle(5000);
    wait_cycles(100);
    measure_latency = 1'b1;
    for (int n = 0; n < 8; n++) begin
      unit_a = unit_in_slice(32'h0050_0000 + 32'h1000 * n, n);
      unit_b = unit_in_slice(32'h0050_0100 + 32'h1000 * n, n);
      read_one(unit_a, 3);
      read_one(unit_a, 2);
      read_one(unit_a, 0);
      read_one(unit_a, 6);
      read_one(unit_b, 5);
      read_one(unit_b, 1);
      read_one(unit_in_slice(32'h0050_0200 + 32'h1000 * n, n), 0);
    end
    measure_latency = 1'b0;
    $display("FIGURE read_latency_cycles %0d", latency_excess_max);
    drain_and_finish();
  endtask

  task automatic read_one(logic [31:0] unit, int offset);
    read_sector(unit, offset);
    wait_reads_idle(500);
    wait_cycles(20);
  endtask

  // Design review R8: hits and misses mixed across slices, with back-pressure; then misses
  // queued in each slice in turn leave at one beat every two cycles.
  task automatic test_r8();
    logic [31:0] unit;
    axil_write(REG_WATERMARK, 32);
    for (int n = 0; n < 8; n++) begin
      write_sector(unit_in_slice(32'h0060_0000, n), 0);
      write_sector(unit_in_slice(32'h0060_0100, n), 1);
    end
    wait_writes_idle(5000);
    for (int pass = 0; pass < 2; pass++) begin
      rd_ready_percent = (pass == 0) ? 100 : 40;
      for (int i = 0; i < 48; i++) begin
        unit = unit_in_slice(32'h0060_0000 + 32'h100 * $urandom_range(2), $urandom_range(7));
        read_sector(unit, $urandom_range(1));
      end
      wait_reads_idle(20000);
    end
    for (int n = 0; n < 8; n++) begin
      queued_misses(n);
    end
    for (int n = 0; n < 8; n++) begin
      stalled_responses(n);
    end
    flush_and_wait(20000);
    for (int n = 0; n < 8; n++) begin
      reads_beside_copy(n);
    end
    drain_and_finish();
  endtask

  // Design review R8, long responses under heavy back-pressure: STALLED_READS reads of slice n
  // follow each other, hits of 64 words and one-word misses in a fixed mix, while host_rd_ready
  // rises in only STALLED_READY_PERCENT of cycles. The host drains about a third of a word a
  // cycle and the slice can issue one, so every buffer between the log and the host stays full:
  // the words pass the slice's return FIFO one by one, and each response's last word and the
  // next response's first words meet in it. The model checks every beat, so a response that
  // ends early, runs on past its 32nd beat or merges with the next one fails, and so does a
  // miss beat without rr_last. A 64-word response moves the FIFO's pointers by 64 entries and a
  // miss by one, so the response ends fall on different FIFO entries (sign-off of 2026-12-24
  // 03:28, mutants survivor 0: a last flag of the FIFO entry 0 of slice 6 written on the other
  // entries' pushes instead of its own).
  localparam int STALLED_READY_PERCENT = 15;
  localparam int STALLED_READS         = 12;

  task automatic stalled_responses(int n);
    logic [31:0] hit_units[2];
    bit          hit_pattern[STALLED_READS] = '{1, 1, 0, 1, 1, 1, 0, 0, 1, 1, 0, 1};
    int          hits;
    int          beats;
    int          held_cycles;
    longint      deadline;

    // the two sectors that test_r8 wrote into slice n are still in its log
    hit_units[0] = unit_in_slice(32'h0060_0000, n);
    hit_units[1] = unit_in_slice(32'h0060_0100, n);
    hits         = 0;
    for (int i = 0; i < STALLED_READS; i++) begin
      if (hit_pattern[i]) begin
        read_sector(hit_units[hits % 2], hits % 2);
        hits++;
      end else begin
        read_sector(unit_in_slice(32'h0062_0000 + 32'h100 * i, n), i % SECTORS);
      end
    end

    // count the beats and the cycles in which the host held a beat back
    rd_ready_percent = STALLED_READY_PERCENT;
    beats            = 0;
    held_cycles      = 0;
    deadline         = cycle + STALLED_READS * 100 * SECTOR_WORDS / STALLED_READY_PERCENT;
    while (!reads_idle()) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: %0d stalled responses not answered by edge %0d", n, STALLED_READS, deadline));
      end
      @(sampled);
      if (host_rd_valid && host_rd_ready) begin
        beats++;
      end
      if (host_rd_valid && !host_rd_ready) begin
        held_cycles++;
      end
    end
    rd_ready_percent = 100;
    $display("stalled responses of slice %0d: %0d reads, %0d beats, %0d cycles with a beat held back",
             n, STALLED_READS, beats, held_cycles);

    // At two words a beat the slice's one word a cycle fills the buffers once the host holds
    // each beat back for two cycles or more on average; less would leave the FIFO untested.
    if (held_cycles < 2 * beats) begin
      fail($sformatf("slice %0d: the host held %0d beats back for only %0d cycles, so the return FIFO was not kept full",
                     n, beats, held_cycles));
    end
  endtask

  // Reads beside a merge copy: each bank of the log store serves one request a cycle, and a copy
  // read takes it before a host read. In slice n a full unit is flushed while the host reads two
  // sectors of another unit of the log back to back. The copy sweeps the banks at one word a
  // cycle, and the host, with host_rd_ready in COPY_READY_PERCENT of cycles, at about half that,
  // so the two sweeps keep meeting on a bank. A host read granted beside the copy would return a
  // word of the copied sector, and the model checks every word. The copy ends about when the port
  // has taken half the PROGRAM, and fewer than COPY_BEATS_MIN host beats before that leave the
  // case untested.
  localparam int COPY_READY_PERCENT = 25;
  localparam int COPY_BEATS_MIN     = 48;

  task automatic reads_beside_copy(int n);
    logic [31:0] copied_unit;
    logic [31:0] read_unit;
    int          merges_before;
    int          reads;
    int          beats;
    bit          copy_over;
    longint      deadline;

    axil_write(REG_WATERMARK, 32);
    copied_unit = unit_in_slice(32'h0063_0000 + 32'h1000 * n, n);
    read_unit   = unit_in_slice(32'h0063_0100 + 32'h1000 * n, n);
    write_unit(copied_unit);
    write_sector(read_unit, 2);
    write_sector(read_unit, 5);
    wait_writes_idle(5000);

    // the flush merges the copied unit first, as the oldest entry
    merges_before    = model.slices[n].merges;
    rd_ready_percent = COPY_READY_PERCENT;
    reads            = 0;
    beats            = 0;
    copy_over        = 1'b0;
    axil_write(REG_FLUSH, 32'h1 << n);
    deadline = cycle + 4000;
    while (model.slices[n].merges == merges_before) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: the flushed unit not merged by edge %0d", n, deadline));
      end
      if (!read_active && read_jobs.size() == 0) begin
        read_sector(read_unit, (reads % 2 == 0) ? 2 : 5);
        reads++;
      end
      @(sampled);
      if (host_rd_valid && host_rd_ready && !copy_over) begin
        beats++;
      end
      if (model.slices[n].merge_in(MERGE_PROGRAMMING) && model.slices[n].merge_beat() >= UNIT_WORDS / 2) begin
        copy_over = 1'b1;
      end
    end
    wait_reads_idle(5000);
    rd_ready_percent = 100;
    $display("slice %0d: %0d reads beside the merge copy, %0d host beats before the port took half the PROGRAM",
             n, reads, beats);
    if (beats < COPY_BEATS_MIN) begin
      fail($sformatf("slice %0d: only %0d host beats while the merge copied, so the case is not exercised", n, beats));
    end
    flush_and_wait(10000);
  endtask

  // Design review R8, misses queued in one slice: with host_rd_ready low, QUEUED_MISSES one-word
  // misses of slice n fill the top's output and skid registers, the slice's buffer at the top and
  // the slice's return path. Once host_rd_ready rises they leave at one beat every two cycles at
  // most. Each lone word leaves the buffer while the next one waits at the slice pins, so the
  // buffer must raise rr_ready with that pop and take the waiting word in the next cycle; a
  // rr_ready that rises one cycle late shows as a gap of three cycles.
  localparam int QUEUED_MISSES  = 8;
  localparam int QUEUED_SETTLE  = 32;
  localparam int QUEUED_GAP_MAX = 2;

  task automatic queued_misses(int n);
    longint deadline;
    longint previous_edge;
    int     beats;

    rd_ready_percent = 0;
    for (int i = 0; i < QUEUED_MISSES; i++) begin
      read_sector(unit_in_slice(32'h0061_0000 + 32'h100 * i, n), 0);
    end

    // every request is taken while the return waits, and each miss reaches the return path
    deadline = cycle + 200;
    while (read_active || read_jobs.size() != 0) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: %0d misses not all taken while host_rd_ready was low, so the case is not exercised",
                       n, QUEUED_MISSES));
      end
      @(sampled);
    end
    wait_cycles(QUEUED_SETTLE);

    // release: measure the cycles between consecutive host beats
    rd_ready_percent = 100;
    beats            = 0;
    previous_edge    = cycle;
    deadline         = cycle + QUEUED_GAP_MAX * QUEUED_MISSES + 4;
    while (beats < QUEUED_MISSES) begin
      @(sampled);
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: %0d of %0d queued misses left within %0d cycles of host_rd_ready rising",
                       n, beats, QUEUED_MISSES, QUEUED_GAP_MAX * QUEUED_MISSES + 4));
      end
      if (host_rd_valid && host_rd_ready) begin
        if (cycle - previous_edge > QUEUED_GAP_MAX) begin
          fail($sformatf("slice %0d: queued miss %0d left %0d cycles after the one before, over %0d",
                         n, beats, cycle - previous_edge, QUEUED_GAP_MAX));
        end
        previous_edge = cycle;
        beats++;
      end
    end
    wait_reads_idle(1000);
  endtask

  // AXI4-Lite registers, interrupt and ERR_ACTION.
  task automatic test_registers();
    logic [31:0] unit;
    logic [7:0]  status;
    axil_job_t   job;
    int          n;

    // reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_ID | 12'h3, 32'hFFFF_FFFF, ID_VALUE, "ID with address bits 1:0 set");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL at reset");
    expect_register(REG_WATERMARK, 32'h3F, 24, "WATERMARK at reset");
    expect_register(REG_FILL_TIMEOUT, 32'hFFFF, 4096, "FILL_TIMEOUT at reset");
    expect_register(REG_FLUSH, 32'hFF, 0, "FLUSH at reset");
    expect_register(REG_IRQ_STATUS, 32'hFF, 0, "IRQ_STATUS at reset");
    expect_register(REG_IRQ_ENABLE, 32'hFF, 0, "IRQ_ENABLE at reset");
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < 5; w++) begin
        expect_register(slice_register(s, w), 32'hFFFF_FFFF, 0, "slice register at reset");
      end
    end

    // read and write, byte strobes, unmapped addresses
    axil_write(REG_WATERMARK, 32'h15);
    expect_register(REG_WATERMARK, 32'h3F, 32'h15, "WATERMARK");
    axil_write(REG_WATERMARK, 32'h3F, 4'h0);
    expect_register(REG_WATERMARK, 32'h3F, 32'h15, "WATERMARK after a write with no strobe");
    axil_write(REG_FILL_TIMEOUT, 32'h0000_1234, 4'h1);
    expect_register(REG_FILL_TIMEOUT, 32'hFFFF, 32'h1034, "FILL_TIMEOUT after a low-byte write");
    axil_write(REG_FILL_TIMEOUT, 32'h0000_2300, 4'h2);
    expect_register(REG_FILL_TIMEOUT, 32'hFFFF, 32'h2334, "FILL_TIMEOUT after a high-byte write");
    axil_write(REG_FILL_TIMEOUT, 4096);
    axil_write(REG_IRQ_ENABLE, 32'hA5);
    expect_register(REG_IRQ_ENABLE, 32'hFF, 32'hA5, "IRQ_ENABLE");
    axil_write(REG_IRQ_ENABLE, 32'h00);
    axil_write(12'h020, 32'hFFFF_FFFF);
    axil_write(12'h0FC, 32'hFFFF_FFFF);
    axil_write(12'h200, 32'hFFFF_FFFF);
    expect_register(12'h020, 32'hFFFF_FFFF, 0, "unmapped 020");
    expect_register(12'h200, 32'hFFFF_FFFF, 0, "unmapped 200");
    expect_register(12'hFFC, 32'hFFFF_FFFF, 0, "unmapped FFC");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after unmapped writes");
    expect_register(REG_WATERMARK, 32'h3F, 32'h15, "WATERMARK after unmapped writes");

    // a write and a read presented together: the write is served first
    job.write         = 1'b1;
    job.read          = 1'b1;
    job.write_address = REG_WATERMARK;
    job.data          = 32'h0000_0011;
    job.strobe        = 4'hF;
    job.read_address  = REG_WATERMARK;
    axil_access(job);
    if (axil_read_data[5:0] != 6'h11) begin
      fail($sformatf("a read presented with a write returned %08h, not the written 11", axil_read_data));
    end

    // watermark 0 and above 32 are taken as 32
    n    = 2;
    unit = unit_in_slice(32'h0070_0000, n);
    axil_write(REG_WATERMARK, 0);
    write_unit(unit);
    wait_writes_idle(2000);
    wait_cycles(1500);
    axil_write(REG_WATERMARK, 40);
    wait_cycles(1500);
    expect_register(slice_register(n, 0), 32'h13F, 8, "STATUS with 8 sectors and no merge");
    expect_register(slice_register(n, 1), 32'hFFFF, 8, "APPENDS");

    // no merge while merges are disabled; then the watermark starts one
    axil_write(REG_CTRL, 0);
    axil_write(REG_WATERMARK, 8);
    wait_cycles(1500);
    axil_write(REG_CTRL, 1);
    wait_merges(1, 3000);
    expect_register(slice_register(n, 2), 32'hFFFF, 1, "MERGES");

    // interrupt from a fill error, then retry
    axil_write(REG_WATERMARK, 32);
    axil_write(REG_IRQ_ENABLE, 32'h1 << n);
    model.slices[n].channel.plan_fault(FILL_ERR, 0);
    write_sector(unit, 4);
    wait_writes_idle(2000);
    axil_write(REG_FLUSH, 32'h1 << n);
    expect_register(REG_FLUSH, 32'hFF, 32'h1 << n, "FLUSH while the slice flushes");
    wait_irq(1'b1, 4000);
    poll_errors(status);
    if (status != (8'h1 << n)) begin
      fail($sformatf("IRQ_STATUS %02h with a fill error in slice %0d", status, n));
    end
    expect_register(slice_register(n, 0), 32'h200, 32'h200, "STATUS fill error bit");
    expect_register(slice_register(n, 4), 32'hFFFF, 1, "FILL_ERRORS");
    axil_write(REG_ERR_ACTION, 32'h1 << ((n + 1) % 8));
    axil_write(REG_ERR_ACTION, 32'h100 << ((n + 1) % 8));
    poll_errors(status);
    axil_write(REG_ERR_ACTION, 32'h1 << n);
    wait_irq(1'b0, 200);
    wait_merges(2, 4000);

    // a fill error with the interrupt masked, then skip
    axil_write(REG_IRQ_ENABLE, 32'h0);
    model.slices[n].channel.plan_fault(FILL_SHORT, 0);
    write_sector(unit, 6);
    wait_writes_idle(2000);
    axil_write(REG_FLUSH, 32'h1 << n);
    wait_fill_error(n, 4000);
    if (s_axil_irq) begin
      fail("interrupt high while its enable bit is clear");
    end
    axil_write(REG_IRQ_ENABLE, 32'hFF);
    wait_irq(1'b1, 200);
    axil_write(REG_ERR_ACTION, 32'h100 << n);
    wait_irq(1'b0, 200);
    wait_merges(3, 4000);
    axil_write(REG_IRQ_ENABLE, 32'h0);
    for (int pass = 0; pass < 2; pass++) begin
      fault_with_younger_entry(pass == 1);
    end
    stage_flush_slices();
    stage_fill_slices();
    drain_and_finish();
  endtask

  // A fill error in every slice while the unit gets a younger entry, with
  // reads of offsets in the younger entry, in the merging one only, in
  // both and in neither. ERR_ACTION then retries or skips every slice.
  task automatic fault_with_younger_entry(bit skip);
    logic [31:0] units[8];
    axil_write(REG_WATERMARK, 32);
    for (int n = 0; n < 8; n++) begin
      units[n] = unit_in_slice(32'h0071_0000 + 32'h100 * skip, n);
      model.slices[n].channel.plan_fault(FILL_ERR, 0);
      write_sector(units[n], 0);
      write_sector(units[n], 2);
    end
    wait_writes_idle(5000);
    wait_cycles(100);
    axil_write(REG_FLUSH, 32'hFF);
    for (int n = 0; n < 8; n++) begin
      wait_fill_error(n, 8000);
    end
    for (int n = 0; n < 8; n++) begin
      write_sector(units[n], 2);
      write_sector(units[n], 2);
      write_sector(units[n], 5);
    end
    wait_writes_idle(10000);
    for (int n = 0; n < 8; n++) begin
      read_sector(units[n], 2);
      read_sector(units[n], 0);
      read_sector(units[n], 5);
      read_sector(units[n], 6);
    end
    wait_reads_idle(10000);
    axil_write(REG_ERR_ACTION, skip ? 32'hFF00 : 32'h00FF);
    flush_and_wait(40000);
    for (int n = 0; n < 8; n++) begin
      read_sector(units[n], 2);
    end
    wait_reads_idle(5000);
  endtask

  task automatic wait_irq(bit level, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (s_axil_irq != level) begin
      if (cycle > deadline) begin
        fail($sformatf("s_axil_irq not %0b within %0d cycles", level, limit));
      end
      @(sampled);
    end
  endtask

  // merges of units with all eight sectors in the log, measured from the
  // FLUSH write at the port, or from the header of the append that brings
  // occupancy to the watermark; then merges that wait for an append in
  // flight, and long runs of merges for the counters
  task automatic test_merge();
    logic [31:0] unit;
    longint      event_edge;
    int          n;
    axil_write(REG_WATERMARK, 32);
    for (int pass = 0; pass < 3; pass++) begin
      n    = (3 * pass + 1) % 8;
      unit = unit_in_slice(32'h0080_0000 + 32'h100 * pass, n);
      write_unit(unit);
      wait_writes_idle(2000);
      wait_cycles(100);
      axil_write(REG_FLUSH, 32'h1 << n);
      event_edge = axil_write_edge;
      wait_merges(pass + 1, 3000);
      report_merge_cycles(model.slices[n].last_end_edge - event_edge, "a flushed unit");
    end

    n    = 5;
    unit = unit_in_slice(32'h0080_1000, n);
    write_unit(unit);
    wait_writes_idle(2000);
    wait_cycles(100);
    axil_write(REG_WATERMARK, 9);
    write_sector(unit_in_slice(32'h0080_2000, n), 0);
    while (!header_taken(unit_in_slice(32'h0080_2000, n))) begin
      @(sampled);
    end
    event_edge = write_header_edge;
    wait_merges(4, 3000);
    report_merge_cycles(model.slices[n].last_end_edge - event_edge, "a unit at the watermark");
    $display("FIGURE merge_cycles %0d", merge_cycles_max);

    flush_and_wait(20000);
    for (int slice = 0; slice < 8; slice++) begin
      merge_waits_for_append(slice);
    end
    links_into_freed_entries();
    merges_past_counter_bits();
    held_program(6);
    held_program(7);
    for (int slice = 0; slice < 8; slice++) begin
      reads_at_program_end(slice);
    end
    drain_and_finish();
  endtask

  // Interface, Ordering rules: a read of a unit under merge is served from
  // the log if its lookup in the slice comes before the merge ends, and is
  // order free (hit or miss) if it comes after: for a read accepted one
  // cycle before the last PROGRAM beat at the port, or queued behind another
  // read. A read accepted at that beat or one cycle after it is order free
  // too, and one accepted two cycles after it must miss.
  //
  // In slice n, full units are flushed one by one, each with a read of one
  // of its sectors. Seven reads are accepted from END_EARLY_MAX edges before
  // the PROGRAM's last beat at the port to END_LATE_MAX edges after it, with
  // no other read outstanding. An eighth is accepted END_QUEUED_EARLY edges
  // before it, behind a hit of the unit whose beats wait for host_rd_ready,
  // so that its lookup comes after the merge ends. The reference model
  // judges each response. A read that lands on another edge, a hit of the
  // read accepted one cycle before the beat, or a queued read that hits,
  // leaves the case untested.
  task automatic reads_at_program_end(int n);
    string outcomes;
    int    outcome;
    int    window_misses;

    axil_write(REG_WATERMARK, 32);
    outcomes      = "";
    window_misses = 0;
    for (int early = END_EARLY_MAX; early >= -END_LATE_MAX; early--) begin
      timed_read(n, early, 1'b0, outcome);
      outcomes = {outcomes, $sformatf(" %0d %s", early, response_kind(outcome))};
      if (early == 1 && outcome == 0) begin
        window_misses++;
      end
    end
    $display("slice %0d: reads accepted N edges before the last PROGRAM beat (negative: after it):%s", n, outcomes);
    if (window_misses == 0) begin
      fail($sformatf("slice %0d: the read accepted one cycle before the last PROGRAM beat hit, so the window is not exercised", n));
    end

    timed_read(n, END_QUEUED_EARLY, 1'b1, outcome);
    $display("slice %0d: a read queued behind a hit and accepted %0d edges before the last PROGRAM beat: %s",
             n, END_QUEUED_EARLY, response_kind(outcome));
    if (outcome != 0) begin
      fail($sformatf("slice %0d: the queued read hit, so its lookup came before the merge ended and the case is not exercised", n));
    end
    flush_and_wait(5000);
  endtask

  function automatic string response_kind(int outcome);
    if (outcome == 1) begin
      return "hit";
    end
    return "miss";
  endfunction

  // One flushed unit of slice n and one read of it accepted `early` edges
  // before the PROGRAM's last beat; `queued` puts a hit of the unit ahead of
  // it. Returns host_rd_hit of the timed read's response.
  task automatic timed_read(int n, int early, bit queued, output int outcome);
    int     merges_before;
    longint deadline;

    end_unit   = unit_in_slice(32'h0086_0000 + 32'h100 * (early + END_LATE_MAX), n);
    end_offset = (early + SECTORS) % SECTORS;
    write_unit(end_unit);
    wait_writes_idle(2000);
    wait_reads_idle(1000);
    wait_cycles(100);

    end_early        = early;
    end_queued       = queued;
    end_release_edge = -1;
    end_read_edge    = -1;
    end_accept_edge  = -1;
    end_outcome      = -1;
    merges_before    = model.slices[n].merges;
    end_slice        = n;
    axil_write(REG_FLUSH, 32'h1 << n);
    deadline = cycle + MERGE_START_CYCLES + 4 * UNIT_WORDS;
    while (model.slices[n].merges == merges_before || end_accept_edge < 0 || !reads_idle()) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: the timed PROGRAM or its reads did not end", n));
      end
      @(sampled);
    end
    end_slice = -1;

    if (end_accept_edge < 0 || model.slices[n].last_end_edge - end_accept_edge != early) begin
      fail($sformatf("slice %0d: the read planned %0d edges before the last PROGRAM beat (edge %0d) was accepted at edge %0d, so the case is not exercised",
                     n, early, model.slices[n].last_end_edge, end_accept_edge));
    end
    outcome = end_outcome;
  endtask

  // Design review S13, a PROGRAM held at the port of slice 6 or 7. One unit
  // of ten sectors (offsets 2 and 5 twice) is flushed with prog<n>_ready
  // low. The PROGRAM's command beat waits at the port for
  // HELD_COMMAND_CYCLES, longer than the PROGRAM takes to stream, so a stage
  // that could hold it all would let the merge end before the command beat
  // crossed. Then the port takes every beat but the stage's last two, and
  // prog<n>_ready stays low for HELD_LAST_CYCLES more, so those beats wait
  // in the stage and the merge may not end. Reads of the unit, one every
  // HELD_READ_GAP cycles from the flush on, hit through the hold and may
  // miss only once the entry is freed; each miss must follow the command
  // beat at the port, and the host's flash read after it must return the
  // merged sector.
  int          poll_offset;
  longint      poll_next_edge;

  function automatic void poll_unit(logic [31:0] unit, int n);
    if (cycle < poll_next_edge || read_active || read_jobs.size() != 0 || model.slices[n].reads.size() != 0) begin
      return;
    end
    read_sector(unit, poll_offset % SECTORS);
    poll_offset++;
    poll_next_edge = cycle + HELD_READ_GAP;
  endfunction

  task automatic held_program(int n);
    logic [31:0] unit;
    longint      deadline;
    longint      command_edge;
    int          misses_before;
    int          held_before;
    int          reads_before;
    int          hold_reads;

    axil_write(REG_WATERMARK, 32);
    unit = unit_in_slice(32'h0084_0000, n);
    write_unit(unit);
    write_sector(unit, 2);
    write_sector(unit, 5);
    wait_writes_idle(4000);
    wait_cycles(100);
    misses_before      = held_misses;
    held_before        = flash_reads_held;
    reads_before       = poll_offset;
    poll_next_edge     = cycle;
    prog_hold_until[n] = cycle_limit;  // until the command beat has waited, below
    axil_write(REG_FLUSH, 32'h1 << n);

    // the PROGRAM's command beat waits at the port
    deadline = cycle + MERGE_START_CYCLES + 200;
    while (!(prog_valid[n] && prog_cmd[n])) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: no command beat at the port within %0d cycles of the flush", n, MERGE_START_CYCLES + 200));
      end
      poll_unit(unit, n);
      @(sampled);
    end
    command_edge = cycle;
    while (cycle < command_edge + HELD_COMMAND_CYCLES) begin
      poll_unit(unit, n);
      @(sampled);
    end

    // the port takes all but the last beats, which then wait in the stage
    prog_hold_armed[n] = 1'b1;
    prog_hold_until[n] = 0;
    deadline           = cycle + 2 * UNIT_WORDS + HELD_LAST_CYCLES;
    hold_reads = -1;
    while (prog_hold_armed[n] || cycle < prog_hold_until[n]) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: the port did not reach the PROGRAM's last beats", n));
      end
      if (!prog_hold_armed[n] && hold_reads < 0) begin
        hold_reads = poll_offset;
      end
      poll_unit(unit, n);
      @(sampled);
    end
    hold_reads = poll_offset - hold_reads;
    if (!(last_beats_left(n) && prog_valid[n])) begin
      fail($sformatf("slice %0d: the PROGRAM's last beats did not wait at the port through the hold", n));
    end

    // the PROGRAM ends at the port, and the flash reads behind it are served
    deadline = cycle + 2000;
    while (model.slices[n].merge_open() || read_active || read_jobs.size() != 0 || flash_reads.size() != 0) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: the held PROGRAM or the reads behind it did not end", n));
      end
      @(sampled);
    end
    wait_reads_idle(1000);
    $display("held PROGRAM of slice %0d: command beat held %0d cycles at the port, last %0d beats held %0d cycles from edge %0d",
             n, HELD_COMMAND_CYCLES, HELD_LAST_BEATS, HELD_LAST_CYCLES, prog_hold_edge[n]);
    $display("held PROGRAM of slice %0d: %0d reads of the unit, %0d through the hold, %0d misses with the PROGRAM in flight, %0d flash reads served after them",
             n, poll_offset - reads_before, hold_reads, held_misses - misses_before, flash_reads_held - held_before);
    // The slice keeps the unit until the channel has taken the last beat, so every read of the
    // hold is served from the log.
    if (held_misses != misses_before) begin
      fail($sformatf("slice %0d: %0d reads of unit %08h missed while its PROGRAM's last beats waited at prog%0d_*",
                     n, held_misses - misses_before, unit, n));
    end
    if (hold_reads < 1) begin
      fail($sformatf("slice %0d: no read of unit %08h while its PROGRAM's last beats waited, so the case is not exercised",
                     n, unit));
    end
    flush_and_wait(5000);
  endtask

  // Integration, Software: FLUSH[n] reads 0 only once every unit of slice n is in flash. A full
  // unit is flushed, and prog<n>_ready falls once the port has taken the command beat and all
  // data beats but the last STAGE_HELD_BEATS, which then wait in the program stage of slices 6
  // and 7 or at the port of the others. Through the hold FLUSH[n], STATUS<n> and MERGES<n> must
  // read as for a merge that still runs, and FLUSH[n] may clear only after the port has taken
  // the last beat.
  localparam int STAGE_HELD_BEATS  = 2;
  localparam int STAGE_READ_DELAY  = 40;
  localparam int STAGE_HOLD_CYCLES = 300;

  task automatic flush_with_last_beats_held(int n);
    logic [31:0] unit;
    logic [31:0] data;
    int          merges_before;
    longint      hold_edge;
    longint      deadline;
    string       what;

    flush_and_wait(20000);
    axil_write(REG_WATERMARK, 32);
    unit = unit_in_slice(32'h00D0_0000, n);
    write_unit(unit);
    wait_writes_idle(4000);
    wait_cycles(100);
    merges_before     = model.slices[n].merges;
    prog_hold_beat[n] = UNIT_WORDS - STAGE_HELD_BEATS;
    axil_write(REG_FLUSH, 32'h1 << n);

    // the port takes all but the last beats
    deadline = cycle + MERGE_START_CYCLES + 2 * UNIT_WORDS;
    while (!(model.slices[n].merge_in(MERGE_PROGRAMMING) && model.slices[n].merge_beat() == prog_hold_beat[n])) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: the port did not take %0d PROGRAM data beats", n, prog_hold_beat[n]));
      end
      @(sampled);
    end
    hold_edge = cycle;
    wait_cycles(STAGE_READ_DELAY);
    if (!prog_valid[n] || prog_cmd[n] || prog_last[n]) begin
      fail($sformatf("slice %0d: PROGRAM beat %0d does not wait at the port, so the case is not exercised", n, prog_hold_beat[n] + 1));
    end

    // registers while the last beats wait
    what = $sformatf("slice %0d with the PROGRAM's last %0d beats not taken at prog%0d_*", n, STAGE_HELD_BEATS, n);
    expect_register(slice_register(n, 2), 32'hFFFF, merges_before, {"MERGES of ", what});
    expect_register(slice_register(n, 0), 32'h0000_073F, 32'h0000_0508,
                    {"STATUS (8 sectors, merge busy, flush pending) of ", what});
    while (cycle < hold_edge + STAGE_HOLD_CYCLES) begin
      expect_register(REG_FLUSH, 32'h1 << n, 32'h1 << n, {"FLUSH of ", what});
    end

    // FLUSH[n] clears only after the port took the last beat
    prog_hold_beat[n] = -1;
    deadline          = cycle + 2000;
    data              = 32'h1 << n;
    while (data[n]) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: FLUSH[%0d] still set 2000 cycles after prog%0d_ready rose", n, n, n));
      end
      axil_read(REG_FLUSH, data);
      if (!data[n] && model.slices[n].merges == merges_before) begin
        fail($sformatf("slice %0d: FLUSH[%0d] read 0 before the PROGRAM's last beat was taken at prog%0d_*", n, n, n));
      end
    end
    wait_cycles(SLOT_FREE_CYCLES + SETTLE_CYCLES);
    expect_register(slice_register(n, 0), 32'h0000_073F, 32'h0, $sformatf("STATUS%0d after the PROGRAM ended at the port", n));
    expect_register(slice_register(n, 2), 32'hFFFF, model.slices[n].merges, $sformatf("MERGES%0d after the PROGRAM ended at the port", n));
  endtask

  // slice 2 first, whose port has no program stage
  task automatic stage_flush_slices();
    flush_with_last_beats_held(2);
    flush_with_last_beats_held(6);
    flush_with_last_beats_held(7);
  endtask

  // Interface, Fill stream: the fill time-out counts from the edge at which the channel takes the
  // FILL_READ at prog<n>_*. One sector of a unit of slice n is flushed with prog<n>_ready low,
  // so the FILL_READ waits at the port, for slices 6 and 7 behind their program stage, for far
  // longer than FILL_TIMEOUT. No fill error may follow, and once the port takes the command the
  // decoder answers and the unit is programmed.
  localparam int STAGE_FILL_TIMEOUT = 50;
  localparam int STAGE_FILL_WAIT    = 300;

  task automatic fill_read_waits_at_port(int n);
    logic [31:0] unit;
    int          merges_before;
    int          timeout_before;
    logic [7:0]  irq_before;
    longint      deadline;
    string       what;

    flush_and_wait(20000);
    timeout_before = timeout_value;
    irq_before     = irq_enable;
    axil_write(REG_WATERMARK, 32);
    axil_write(REG_FILL_TIMEOUT, STAGE_FILL_TIMEOUT);
    axil_write(REG_IRQ_ENABLE, 32'hFF);
    unit = unit_in_slice(32'h00D1_0000, n);
    write_sector(unit, 0);
    wait_writes_idle(2000);
    wait_cycles(100);
    merges_before      = model.slices[n].merges;
    prog_hold_until[n] = cycle_limit;
    axil_write(REG_FLUSH, 32'h1 << n);

    // the FILL_READ waits at the port
    deadline = cycle + MERGE_START_CYCLES + 200;
    while (!(prog_valid[n] && prog_cmd[n] && prog_last[n])) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: no FILL_READ at the port within %0d cycles of the flush", n, MERGE_START_CYCLES + 200));
      end
      @(sampled);
    end
    wait_cycles(STAGE_FILL_WAIT);
    what = $sformatf("slice %0d with FILL_TIMEOUT %0d and its FILL_READ held %0d cycles at prog%0d_*",
                     n, STAGE_FILL_TIMEOUT, STAGE_FILL_WAIT, n);
    expect_register(REG_IRQ_STATUS, 32'h1 << n, 32'h0, {"IRQ_STATUS of ", what});
    if (s_axil_irq) begin
      fail({"interrupt high for ", what});
    end
    expect_register(slice_register(n, 4), 32'hFFFF, model.slices[n].fill_errors, {"FILL_ERRORS of ", what});

    // the channel takes the FILL_READ, and the unit is programmed
    prog_hold_until[n] = 0;
    deadline           = cycle + MERGE_START_CYCLES + 4 * UNIT_WORDS;
    while (model.slices[n].merges == merges_before) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: the unit was not programmed after its FILL_READ left the port", n));
      end
      @(sampled);
    end
    wait_cycles(SETTLE_CYCLES);
    expect_register(REG_IRQ_STATUS, 32'h1 << n, 32'h0, {"IRQ_STATUS after the fill of ", what});
    axil_write(REG_FILL_TIMEOUT, timeout_before);
    axil_write(REG_IRQ_ENABLE, irq_before);
  endtask

  // FILL_TIMEOUT 1 with prog<n>_ready high, and the decoder answers from the edge after the port
  // took the FILL_READ, one beat an edge. Each beat comes exactly FILL_TIMEOUT edges after the
  // event before it, so every one is in time.
  task automatic fill_answered_every_edge(int n);
    logic [31:0] unit;
    int          merges_before;
    int          timeout_before;
    int          latency_before;
    int          gap_before;
    int          beats;
    longint      read_edge;
    longint      first_edge;
    longint      last_edge;
    longint      deadline;
    string       what;

    flush_and_wait(20000);
    timeout_before = timeout_value;
    latency_before = model.slices[n].channel.latency_max;
    gap_before     = model.slices[n].channel.gap_max;
    model.slices[n].channel.latency_max = 0;
    model.slices[n].channel.gap_max     = 0;
    axil_write(REG_WATERMARK, 32);
    axil_write(REG_FILL_TIMEOUT, 1);
    unit = unit_in_slice(32'h00D2_0000, n);
    write_sector(unit, 0);
    wait_writes_idle(2000);
    wait_cycles(100);
    merges_before = model.slices[n].merges;
    axil_write(REG_FLUSH, 32'h1 << n);

    // the FILL_READ and the seven sectors of its answer
    read_edge  = -1;
    first_edge = -1;
    last_edge  = -1;
    beats      = 0;
    deadline   = cycle + MERGE_START_CYCLES + 2 * UNIT_WORDS;
    while (beats < 7 * SECTOR_WORDS) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: %0d fill beats of %0d within %0d cycles of the flush", n, beats, 7 * SECTOR_WORDS,
                       MERGE_START_CYCLES + 2 * UNIT_WORDS));
      end
      @(sampled);
      if (prog_valid[n] && prog_ready[n] && prog_cmd[n] && prog_last[n]) begin
        read_edge = cycle;
      end
      if (fill_valid[n] && fill_ready[n]) begin
        if (beats == 0) begin
          first_edge = cycle;
        end
        last_edge = cycle;
        beats++;
      end
    end
    // an answer that starts late or pauses leaves the case untested
    if (read_edge < 0 || first_edge != read_edge + 1 || last_edge != first_edge + beats - 1) begin
      fail($sformatf("slice %0d: FILL_READ taken at edge %0d, fill beats from edge %0d to %0d, so the case is not exercised",
                     n, read_edge, first_edge, last_edge));
    end
    wait_cycles(FAIL_REPORT_CYCLES);
    what = $sformatf("slice %0d with FILL_TIMEOUT 1 and its %0d fill beats on every edge from the edge after prog%0d_* took the FILL_READ",
                     n, beats, n);
    expect_register(REG_IRQ_STATUS, 32'h1 << n, 32'h0, {"IRQ_STATUS of ", what});
    expect_register(slice_register(n, 4), 32'hFFFF, model.slices[n].fill_errors, {"FILL_ERRORS of ", what});

    deadline = cycle + MERGE_START_CYCLES + 2 * UNIT_WORDS;
    while (model.slices[n].merges == merges_before) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: the unit was not programmed after its fill", n));
      end
      @(sampled);
    end
    axil_write(REG_FILL_TIMEOUT, timeout_before);
    model.slices[n].channel.latency_max = latency_before;
    model.slices[n].channel.gap_max     = gap_before;
  endtask

  // slice 3 first, whose port has no program stage
  task automatic stage_fill_slices();
    fill_read_waits_at_port(3);
    fill_read_waits_at_port(7);
    fill_read_waits_at_port(6);
    fill_answered_every_edge(3);
    fill_answered_every_edge(6);
    fill_answered_every_edge(7);
  endtask

  // A flush reaches slice n while a rewrite of its only unit is in flight.
  // The merge waits for that append, so the unit leaves in one PROGRAM.
  task automatic merge_waits_for_append(int n);
    logic [31:0] unit;
    int          merges_before;
    longint      edge_before;
    longint      flush_edge;
    longint      deadline;

    axil_write(REG_WATERMARK, 32);
    unit = unit_in_slice(32'h0083_0000, n);
    write_unit(unit);
    wait_writes_idle(2000);
    wait_cycles(100);
    merges_before = model.slices[n].merges;
    edge_before   = cycle;
    write_sector(unit, 3);
    while (write_header_edge <= edge_before) begin
      @(sampled);
    end
    wait_cycles(8);
    axil_write(REG_FLUSH, 32'h1 << n);
    flush_edge = axil_write_edge;
    wait_writes_idle(2000);

    // a late flush would leave the case untested
    if (write_last_edge < flush_edge + 16) begin
      fail($sformatf("slice %0d: the flush came %0d cycles before the append's last beat, so the case is not exercised",
                     n, write_last_edge - flush_edge));
    end
    deadline = cycle + 5000;
    while (!model.slices[n].drained()) begin
      if (cycle > deadline) begin
        fail($sformatf("slice %0d: the log does not drain", n));
      end
      @(sampled);
    end
    if (model.slices[n].merges != merges_before + 1) begin
      fail($sformatf("slice %0d: the unit left in %0d merges, not one; the merge did not wait for the append in flight",
                     n, model.slices[n].merges - merges_before));
    end
  endtask

  // Not reachable from the top's ports: a free one cycle after the cycle of mg_done (sign-off
  // of 2026-12-24 03:28, mutants survivor 8, u_slice4.u_mwalk.merge_end). The entry then leaves
  // the chain index at the second edge after the last PROGRAM beat instead of the first, and no
  // port shows that edge. A read that must miss (Interface, Ordering rules) is accepted two or
  // more cycles after the beat, and its lookup in the slice comes three edges after its
  // acceptance, when either free is done; a read accepted one or two cycles before the beat is
  // order free. A header accepted after the beat passes four registers before the slice
  // allocates its slot, so FLUSH and a waiting append see the log empty either way. STATUS and
  // FLUSH are read over AXI4-Lite, whose timing fixes no edge. At the slice the late free shows
  // where a header meets it in the same cycle and keeps FLUSH set.
  //
  // Thirty-three rounds in every slice: one single-sector unit is written
  // into an empty log, read back once linked, then flushed. Each sector
  // links into the entry that the previous merge freed, and the head
  // passes every slot, so a slot freed with that entry's old chain would
  // drop the sector from the flush.
  task automatic links_into_freed_entries();
    axil_write(REG_WATERMARK, 32);
    for (int i = 0; i < 33; i++) begin
      for (int n = 0; n < 8; n++) begin
        write_sector(unit_in_slice(32'h00B0_0000 + 32'h100 * i, n), (i + 3) % 8);
      end
      wait_writes_idle(2000);
      for (int n = 0; n < 8; n++) begin
        read_sector(unit_in_slice(32'h00B0_0000 + 32'h100 * i, n), (i + 3) % 8);
      end
      flush_and_wait(5000);
    end
  endtask

  // Mutant 92 of the top's draw, the assembly unit's merge_active cleared one cycle after each
  // start (u_asm.merge_active), changes no output of the top, so no test can catch it. The
  // flag reaches only merge_start and mg_busy. Both flags, true and mutated, stand only while
  // the walker is in RUN and never in the cycle of mg_start, and the walker reads mg_busy only
  // in IDLE, so both give the same merge_start and the same walker start. That rests on the
  // assembly unit's beats, fill, the channel's reports of the taken FILL_READ and last PROGRAM
  // beat, and the done or fail pulses lying within its merge_active window. The reports are
  // slice inputs, and left free they could pulse with no PROGRAM sent and part the two flags, so
  // the proof takes them as the top drives them for slices 0 to 5, a register of the handshake
  // at prog<n>_*. tests/equiv/run_proof.sh proves all of it on the slice with m92_shadow.patch.
  // A merge flag that stays up would stop these merges.
  //
  // Single-sector units at a watermark of 1 merge one by one until every
  // slice has counted more than 64 appends and merges, and then 70 stray
  // fill beats, so the register reads at the end see the counters' upper
  // bits. The stray beats after the first come in consecutive cycles, so
  // the register file must count every cycle of a pulse that stays high. Each round waits for the previous round's merges, so every
  // sector is the only one in its log: the trigger holds while its slot is
  // still unlinked, and it links into the entry that the last merge freed.
  // The head passes every slot of every slice this way.
  // Clears the idle cycle before each of the last count beats queued for
  // slice n, so that they reach the slice in consecutive cycles.
  function void strays_back_to_back(int n, int count);
    int last;
    last = model.slices[n].channel.beats.size() - 1;
    for (int i = last - count + 1; i <= last; i++) begin
      model.slices[n].channel.beats[i].gap = 0;
    end
  endfunction

  task automatic merges_past_counter_bits();
    int merges_before;
    axil_write(REG_WATERMARK, 1);
    for (int i = 0; i < 72; i++) begin
      merges_before = merges_done();
      for (int n = 0; n < 8; n++) begin
        write_sector(unit_in_slice(32'h00C0_0000 + 32'h100 * i, n), i % 8);
      end
      wait_merges(merges_before + 8, 5000);
    end
    flush_and_wait(200000);
    for (int n = 0; n < 8; n++) begin
      model.slices[n].channel.inject_strays(70, model.slices[n].last_tag ^ 8'h80);
      strays_back_to_back(n, 69);
    end
    while (!model.drained()) begin
      @(sampled);
    end
    wait_cycles(SETTLE_CYCLES);
    axil_write(REG_WATERMARK, 32);
  endtask

  task automatic report_merge_cycles(longint cycles, string what);
    $display("merge of %s: %0d cycles from the event to the last PROGRAM beat", what, cycles);
    if (cycles > 900) begin
      fail($sformatf("merge of %s took %0d cycles, over the 900-cycle bound", what, cycles));
    end
    if (cycles > merge_cycles_max) begin
      merge_cycles_max = int'(cycles);
    end
  endtask

  // random host traffic over a pool of units in every slice
  task automatic random_traffic(int sectors, logic [31:0] base, int pool);
    for (int i = 0; i < sectors; i++) begin
      while (write_jobs.size() > 3 || read_jobs.size() > 3) begin
        @(sampled);
      end
      write_sector(base + $urandom_range(pool - 1), $urandom_range(7), chance(20) ? $urandom_range(30) : 0);
      if (chance(40)) begin
        read_sector(base + $urandom_range(pool + 3), $urandom_range(7), $urandom_range(8));
      end
      if (chance(3) && !axil_owned) begin
        fork
          axil_write(REG_FLUSH, $urandom_range(255));
        join_none
      end
      if (chance(3)) begin
        rd_ready_percent   = $urandom_range(100, 30);
        prog_ready_percent = $urandom_range(100, 30);
      end
    end
  endtask

  function bit any_merge_open();
    for (int n = 0; n < 8; n++) begin
      if (model.slices[n].merge_open()) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Reset in mid-traffic; host and register accesses wait through it and
  // are offered in the first cycle after.
  task automatic test_reset();
    logic [31:0] data;
    axil_reset_entry();
    for (int n = 0; n < 8; n++) begin
      model.slices[n].channel.latency_max = 6;
    end
    axil_write(REG_WATERMARK, 8);
    for (int round = 0; round < 2; round++) begin
      random_traffic(40, 32'h0090_0000, 24);
      axil_write(REG_FLUSH, 32'hFF);
      while (!any_merge_open()) begin
        @(sampled);
      end
      wait_cycles($urandom_range(300));
      write_jobs.delete();
      read_jobs.delete();
      assert_reset(5 + round);
      write_sector(32'h0090_0001, 3);
      read_sector(32'h0090_0001, 3);
      read_sector(32'h0090_0002, 3);
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read in the first cycle after reset");
      expect_register(REG_WATERMARK, 32'h3F, 24, "WATERMARK after reset");
      for (int n = 0; n < 8; n++) begin
        expect_register(slice_register(n, 1), 32'hFFFF, model.slices[n].appends, "APPENDS after reset");
      end
      axil_write(REG_WATERMARK, 8);
      wait_cycles(300);
    end
    drain_and_finish();
  endtask

  // Interface, Clocks and reset: AXI4-Lite accesses at reset entry. The master is not reset by
  // rst_n, keeps its request presented until the handshake, and takes every response at once.
  // With F the first clk edge with rst_n low, the register file resets at F+2 and the slave's
  // own domain two or three edges later. check_reset_outputs fails a ready that rises from F+2
  // on; a read taken just before must go unanswered, or be answered with its register's value.
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int AXIL_DROP_CYCLES  = 20;

  // F between axil_clk edges, and a read of ID taken at F+1, after a read of WATERMARK has left
  // its value in the slave's read data.
  task automatic read_taken_before_reset();
    logic [31:0] data;
    axil_job_t   job;
    longint      taken_edge;

    axil_read(REG_WATERMARK, data);
    wait_cycles(4);
    job.write         = 1'b0;
    job.read          = 1'b1;
    job.write_address = 12'd0;
    job.data          = 32'd0;
    job.strobe        = 4'h0;
    job.read_address  = REG_ID;

    // The next edge is an axil_clk edge X, arready rises at X+2 and the read is taken at X+4.
    // rst_n falls just after X+2, so F is X+3.
    while (axil_clk) begin
      @(sampled);
    end
    axil_start(job);
    wait_cycles(2);
    fork
      assert_reset(AXIL_RESET_CYCLES);
    join_none

    taken_edge = -1;
    do begin
      @(sampled);
      if (ar_done && taken_edge < 0) begin
        taken_edge = cycle;
      end
    end while (axil_busy && (resetting || cycle < reset_rise_edge + AXIL_DROP_CYCLES));

    if (taken_edge != reset_fall_edge + 1) begin
      fail($sformatf("the read of ID was taken at edge %0d, not at edge %0d just after the first edge with rst_n low, so the case is not exercised",
                     taken_edge, reset_fall_edge + 1));
    end
    if (!axil_busy && axil_read_data != ID_VALUE) begin
      fail($sformatf("a read of ID taken at edge %0d, one edge after the first edge with rst_n low, was answered %08h (WATERMARK read before it: %08h)",
                     taken_edge, axil_read_data, data));
    end

    // the master gives up the read that the reset dropped
    axil_busy  = 1'b0;
    axil_owned = 1'b0;
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a read dropped by the reset");
  endtask

  // F on an axil_clk edge, and a read of ID or a write of WATERMARK presented just after it. The
  // slave may take it only once both domains are out of reset, and then serves it.
  task automatic access_presented_at_reset(bit write);
    axil_job_t job;
    longint    deadline;

    job.write         = write;
    job.read          = !write;
    job.write_address = REG_WATERMARK;
    job.data          = 32'h0000_0011;
    job.strobe        = 4'hF;
    job.read_address  = REG_ID;

    // the edge after next is an axil_clk edge, and rst_n falls just before it
    @(sampled);
    while (!axil_clk) begin
      @(sampled);
    end
    fork
      assert_reset(AXIL_RESET_CYCLES);
    join_none
    axil_start(job);
    wait_cycles(2);
    if (cycle != reset_fall_edge + 1 || !axil_clk || !(write ? (s_axil_awvalid && s_axil_wvalid) : s_axil_arvalid)) begin
      fail($sformatf("the %s is not presented just after the first edge with rst_n low (edge %0d), so the case is not exercised",
                     write ? "write" : "read", reset_fall_edge));
    end

    deadline = cycle + AXIL_RESET_CYCLES + 200;
    while (axil_busy) begin
      if (cycle > deadline) begin
        fail($sformatf("the %s presented at reset entry was not served after the reset", write ? "write" : "read"));
      end
      @(sampled);
    end
    axil_owned = 1'b0;
    if (!write && axil_read_data != ID_VALUE) begin
      fail($sformatf("the read of ID presented at reset entry was answered %08h", axil_read_data));
    end
    if (write) begin
      expect_register(REG_WATERMARK, 32'h3F, 32'h11, "WATERMARK after a write presented at reset entry");
    end
  endtask

  task automatic axil_reset_entry();
    int ready_percent;
    ready_percent      = axil_ready_percent;
    axil_ready_percent = 100;
    axil_outside_reset = 1'b1;
    read_taken_before_reset();
    access_presented_at_reset(1'b0);
    access_presented_at_reset(1'b1);
    axil_outside_reset = 1'b0;
    axil_ready_percent = ready_percent;
  endtask

  // seeded random mix of writes, reads, flushes, faults and back-pressure
  task automatic test_random();
    axil_write(REG_IRQ_ENABLE, 32'hFF);
    axil_write(REG_WATERMARK, $urandom_range(32, 6));
    for (int n = 0; n < 8; n++) begin
      model.slices[n].channel.latency_max   = 20;
      model.slices[n].channel.gap_max       = 1;
      model.slices[n].channel.fault_percent = 8;
    end
    fork
      answer_errors();
    join_none
    random_traffic(300, 32'h00A0_0000, 40);
    drain_and_finish();
  endtask

  task automatic test_stage_flush();
    stage_flush_slices();
    drain_and_finish();
  endtask

  task automatic test_stage_fill();
    stage_fill_slices();
    drain_and_finish();
  endtask

  task automatic test_axil_reset();
    axil_reset_entry();
    drain_and_finish();
  endtask

  // What each run checks, printed at its start so that a log says what passed.
  function automatic string run_purpose(string name);
    case (name)
      "workload":  return {"16 full units over all slices at the host port's rate, watermark 8; every host, ",
                           "channel and register value matches the reference model; the power window spans ",
                           "the 16 merges"};
      "steer":     return {"sequential, strided, single-bit and random units reach the slice of their hash; ",
                           "24 sectors a slice below the watermark start no merge; 20 single-sector units a ",
                           "slice read back, and missing offsets miss; in each slice merges under full-rate ",
                           "appends, then a full log whose back-pressure stops host_wr_ready; a full log ",
                           "holds the shared write bus while sectors to other slices wait, and each lands ",
                           "and reads back once the stall clears"};
      "raw":       return {"read after write (raw hold): a read accepted one cycle after a write's last beat ",
                           "returns that write in every slice, with and without an older version in the log"};
      "latency":   return {"read latency: with no other traffic the first beat of a hit or a miss reaches the ",
                           "host within 11 cycles of the accepting edge, plus one per version skipped"};
      "r8":        return {"design review R8: 96 reads mix hits and one-beat misses over all slices with ",
                           "host_rd_ready at 100% and 40%; each grant ends at rr_last and read return never stops; ",
                           "in every slice 8 misses queued behind host_rd_ready low leave at one beat every ",
                           "two cycles at most once it rises; in every slice 8 hits and 4 misses back to back ",
                           "with host_rd_ready at 15% end each response at its last beat, with every buffer ",
                           "of the read return full; in every slice a flushed full unit is copied while the host ",
                           "reads two sectors of another unit at host_rd_ready 25%, and every word read beside ",
                           "the copy is that sector's own"};
      "registers": return {"AXI4-Lite map: reset values, strobes, unmapped addresses, write beside read, ",
                           "watermark 0 and 40, CTRL enable, fill-error interrupt with retry and skip ",
                           "(ERR_ACTION skip mask), failed merges with a younger entry in every slice; ",
                           "then the runs stage_flush and stage_fill"};
      "merge":     return {"merge latency from the FLUSH write or the watermark header: at most 900 cycles; ",
                           "a merge waits for an append of its unit in flight (design review R2); 33 ",
                           "sectors link into the entry just freed, one a slot; 72 single-sector merges one ",
                           "by one in every slice, so counters pass bit 6; 70 stray fill beats, 69 of them in ",
                           "consecutive cycles, each counted by the register file; in slices 6 and 7 a PROGRAM ",
                           "whose command beat waits 640 cycles at the port and whose last 2 beats wait 300 ",
                           "cycles in the program stage, with reads of the unit that miss only after the ",
                           "command beat crossed and whose flash read returns the merged data (design review S13); ",
                           "in every slice reads accepted from 4 cycles before the last PROGRAM beat to 2 after it, and one ",
                           "queued behind a hit and accepted 6 cycles before it, hit where the lookup precedes the ",
                           "merge end, are order free after it and miss from 2 cycles after the beat (Interface, Ordering rules)"};
      "reset":     return {"the run axil_reset; then asynchronous reset in mid-traffic: outputs quiet in reset, ",
                           "domains leave reset in order, host and register accesses in the first cycle after are served"};
      "random":    return {"seeded random host writes, reads, flushes, fill faults, interrupts and ",
                           "back-pressure against the reference model"};
      "stage_flush": return {"in slices 2, 6 and 7 a flushed full unit whose last 2 PROGRAM beats wait 300 cycles ",
                             "at the port, behind the program stage in slices 6 and 7: 40 cycles in, MERGES<n> is ",
                             "unchanged and STATUS<n> shows 8 sectors, merge busy and flush pending, FLUSH[n] reads ",
                             "1 through the hold and 0 only after the port took the last beat (Integration, Software)"};
      "stage_fill":  return {"fill time-out from the port's FILL_READ handshake (Interface, Fill stream), in ",
                             "slices 3, 6 and 7: with FILL_TIMEOUT 50 a FILL_READ held 300 cycles at the port sets ",
                             "no fill error and the unit is programmed once it leaves; with FILL_TIMEOUT 1 a ",
                             "7-sector answer on every edge from the edge after the port took the FILL_READ is in time"};
      "axil_reset":  return {"AXI4-Lite at reset entry, with a master that rst_n does not reset (Interface, Clocks ",
                             "and reset): no ready rises from the register file's reset on; a read of ID taken one ",
                             "edge after rst_n's first edge is dropped or answered with ID; a read or a write presented ",
                             "just after that edge is served after the reset"};
      default:     return "";
    endcase
  endfunction

  // main
  initial begin : scenario
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    model = new();
    flash = model.flash;
    failed               = 1'b0;
    started              = 1'b0;
    resetting            = 1'b1;
    reset_fall_edge      = 0;
    reset_rise_edge      = 0;
    cycle_limit          = 400000;
    rst_n                = 1'b0;
    write_active         = 1'b0;
    write_beat           = 0;
    write_version        = null;
    write_content        = 0;
    sectors_written      = 0;
    write_header_edge    = -1;
    write_last_edge      = -1;
    write_refused_cycles = 0;
    read_active          = 1'b0;
    read_tag             = 8'd0;
    response_open        = 1'b0;
    rd_ready_percent     = 100;
    measure_latency      = 1'b0;
    latency_excess_max   = 0;
    prog_ready_percent   = 100;
    end_slice            = -1;
    end_early            = 0;
    end_unit             = 32'd0;
    end_offset           = 0;
    end_release_edge     = -1;
    end_read_edge        = -1;
    end_accept_edge      = -1;
    end_tag              = 8'd0;
    end_outcome          = -1;
    end_queued           = 1'b0;
    end_rd_hold_until    = 0;
    held_misses          = 0;
    flash_reads_served   = 0;
    flash_reads_held     = 0;
    for (int n = 0; n < 8; n++) begin
      prog_hold_until[n] = 0;
      prog_hold_armed[n] = 1'b0;
      prog_hold_edge[n]  = -1;
      prog_hold_beat[n]  = -1;
    end
    axil_busy            = 1'b0;
    axil_owned           = 1'b0;
    axil_ready_percent   = 70;
    axil_outside_reset   = 1'b0;
    axil_readies_before  = 3'b000;
    axil_write_edge      = -1;
    ctrl_enable          = 1'b1;
    watermark_value      = 24;
    timeout_value        = 4096;
    irq_enable           = 8'h00;
    merge_cycles_max     = 0;
    poll_offset          = 0;
    poll_next_edge       = 0;
    power_from_ns        = 0.0;
    power_to_ns          = 0.0;
    s_axil_awvalid       = 1'b0;
    s_axil_awaddr        = 12'd0;
    s_axil_wvalid        = 1'b0;
    s_axil_wdata         = 32'd0;
    s_axil_wstrb         = 4'd0;
    s_axil_bready        = 1'b0;
    s_axil_arvalid       = 1'b0;
    s_axil_araddr        = 12'd0;
    s_axil_rready        = 1'b0;
    for (int t = 0; t < 256; t++) begin
      tag_busy[t]        = 1'b0;
      tag_accept_edge[t] = 0;
      tag_skipped[t]     = 0;
    end

    if (run_purpose(test) != "") begin
      $display("CHECKS %s: %s", test, run_purpose(test));
    end

    // power-on reset
    wait_cycles(10);
    #(period_ns * 0.21);
    rst_n           = 1'b1;
    resetting       = 1'b0;
    reset_rise_edge = cycle + 1;
    started         = 1'b1;
    wait_cycles(6);

    case (test)
      "workload":  test_workload();
      "steer":     test_steer();
      "raw":       test_read_after_write();
      "latency":   test_latency();
      "r8":        test_r8();
      "registers": test_registers();
      "merge":     test_merge();
      "reset":     test_reset();
      "random":    test_random();
      "stage_flush": test_stage_flush();
      "stage_fill":  test_stage_fill();
      "axil_reset":  test_axil_reset();
      default:     fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
