// Self-checking testbench of one slice against the reference model.
`timescale 1ns / 1ps

module wce_slice_tb;
  import wce_model_pkg::*;

  // clock and reset
  real  period_ns;
  logic clk;
  logic rst_n;

  // slice ports
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_hdr;
  logic        in_linked;
  logic        rq_valid;
  logic        rq_ready;
  logic [31:0] rq_unit;
  logic [2:0]  rq_offset;
  logic [7:0]  rq_tag;
  logic        rr_valid;
  logic        rr_ready;
  logic [63:0] rr_data;
  logic [7:0]  rr_tag;
  logic        rr_hit;
  logic        rr_last;
  logic        cfg_enable;
  logic [5:0]  cfg_watermark;
  logic [15:0] cfg_fill_timeout;
  logic        cfg_flush;
  logic        cfg_err_retry;
  logic        cfg_err_skip;
  logic [5:0]  sts_occupancy;
  logic        sts_merge_busy;
  logic        sts_fill_error;
  logic        sts_flush_pending;
  logic        sts_append_event;
  logic        sts_merge_event;
  logic        sts_stray_event;
  logic        sts_fill_error_event;
  logic        prog_valid;
  logic        prog_ready;
  logic [63:0] prog_data;
  logic        prog_cmd;
  logic        prog_last;
  logic        prog_read_taken;
  logic        prog_program_taken;
  logic        fill_valid;
  logic        fill_ready;
  logic [63:0] fill_data;
  logic        fill_last;
  logic        fill_err;
  logic [7:0]  fill_tag;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  wce_slice dut (.*);

  // program port at the channel, behind the stage with +stage
  logic        channel_valid;
  logic        channel_ready;
  logic [63:0] channel_data;
  logic        channel_cmd;
  logic        channel_last;

  // Program stage of slices 6 and 7 (+stage): up to two beats wait between the slice and the
  // channel, and the slice's ready is a register of the stage's count, as in the top.
  typedef struct packed {
    logic [63:0] data;
    logic        cmd;
    logic        last;
  } stage_beat_t;

  bit          through_stage;
  stage_beat_t stage_beats[$];
  logic        stage_valid;
  logic        stage_ready;
  stage_beat_t stage_head;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_beats.delete();
    end else begin
      if (stage_valid && channel_ready) begin
        void'(stage_beats.pop_front());
      end
      if (prog_valid && stage_ready) begin
        stage_beats.push_back('{prog_data, prog_cmd, prog_last});
      end
    end
    stage_valid <= stage_beats.size() != 0;
    stage_ready <= rst_n && stage_beats.size() < 2;
    stage_head  <= (stage_beats.size() != 0) ? stage_beats[0] : '0;
  end

  assign prog_ready    = through_stage ? stage_ready : channel_ready;
  assign channel_valid = through_stage ? stage_valid : prog_valid;
  assign channel_data  = through_stage ? stage_head.data : prog_data;
  assign channel_cmd   = through_stage ? stage_head.cmd : prog_cmd;
  assign channel_last  = through_stage ? stage_head.last : prog_last;

  // beats taken by the channel, a cycle later, as the top reports them
  always @(posedge clk) begin
    if (!rst_n) begin
      prog_read_taken    <= 1'b0;
      prog_program_taken <= 1'b0;
    end else begin
      prog_read_taken    <= channel_valid && channel_ready && channel_cmd && channel_last;
      prog_program_taken <= channel_valid && channel_ready && !channel_cmd && channel_last;
    end
  end

  typedef struct {
    logic [31:0] unit;
    int          offset;
    int          gap;
  } job_t;

  // run control
  string          test;
  bit             verbose;
  int             seed;
  longint         cycle;
  longint         cycle_limit;
  event           sampled;
  wce_flash       flash;
  wce_slice_model model;
  bit             started;
  int             reset_cycles;
  int             reset_edges;
  longint         release_edge;

  // ingress agent
  job_t       sector_jobs[$];
  job_t       sector_job;
  bit         sector_active;
  bit         ingress_waiting;
  bit         in_ready_seen;
  bit [1:0]   ready_history;
  int         sector_word;
  wce_version sector_version;
  int unsigned sector_content;
  longint     sector_header_edge;
  longint     sector_last_edge;
  int         refused_cycles;

  // read agent
  job_t       read_jobs[$];
  job_t       read_job;
  bit         read_active;
  logic [7:0] read_tag;
  int         rr_ready_percent;
  bit         rr_hold;

  // program sink and settings
  int  prog_ready_percent;
  bit  prog_hold;
  bit  enable_setting;
  int  watermark_setting;
  int  timeout_setting;
  bit  flush_request;
  bit  retry_request;
  bit  skip_request;
  longint flush_seen_edge;

  // event counts: the bench counts the slice's event pulses as the top's
  // register file does, 16 bits wide and wrapping, cleared by the reset
  logic [15:0] appends_counted;
  logic [15:0] merges_counted;
  logic [15:0] strays_counted;
  logic [15:0] fill_errors_counted;

  // merges that the channel had finished by the previous edge and the one before
  int          merges_previous;
  int          merges_settled;

  // figures
  bit     count_stalls;
  longint stall_cycles;
  int     merge_cycles_max;
  real    power_from_ns;
  real    power_to_ns;

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // reporting
  bit failed;

  function void fail(string text);
    if (!failed) begin
      $display("BENCH FAIL test %s cycle %0d: %s", test, cycle, text);
      $display("  model: %s", model.describe());
    end
    failed = 1'b1;
    $finish;
  endfunction

  function void check(string error);
    if (error != "") begin
      fail(error);
    end
  endfunction

  // Inputs change at the falling edge and are sampled a quarter period
  // later, once ready outputs that follow valid have settled; the rising
  // edge then sees the same values.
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
  function void drive_ingress();
    in_valid        = 1'b0;
    in_hdr          = 1'b0;
    in_data         = 64'd0;
    ingress_waiting = 1'b0;
    ready_history   = {ready_history[0], in_ready_seen};
    if (!sector_active && sector_jobs.size() != 0) begin
      sector_job    = sector_jobs.pop_front();
      sector_active = 1'b1;
      sector_word   = -1;
    end
    if (!sector_active) begin
      return;
    end
    if (sector_word < 0 && sector_job.gap > 0) begin
      sector_job.gap--;
      return;
    end

    // The top sends on its registered copy of in_ready, behind its bus
    // register, so a beat may go only where in_ready was high two cycles
    // before; the slice then takes every beat sent.
    ingress_waiting = 1'b1;
    if (!ready_history[1]) begin
      return;
    end
    in_valid = 1'b1;
    in_hdr   = (sector_word < 0);
    if (in_hdr) begin
      in_data = {29'd0, 3'(sector_job.offset), sector_job.unit};
    end else begin
      in_data = content_word(sector_content, sector_word);
    end
  endfunction

  function void drive_reads();
    rq_valid  = 1'b0;
    rq_unit   = 32'd0;
    rq_offset = 3'd0;
    rq_tag    = 8'd0;
    if (!read_active && read_jobs.size() != 0) begin
      read_job    = read_jobs.pop_front();
      read_active = 1'b1;
    end
    if (!read_active) begin
      return;
    end
    if (read_job.gap > 0) begin
      read_job.gap--;
      return;
    end
    rq_valid  = 1'b1;
    rq_unit   = read_job.unit;
    rq_offset = 3'(read_job.offset);
    rq_tag    = read_tag;
  endfunction

  function void drive_fill();
    fill_beat_t beat;
    fill_valid = 1'b0;
    fill_data  = 64'd0;
    fill_last  = 1'b0;
    fill_err   = 1'b0;
    fill_tag   = 8'd0;
    if (model.channel.offer(beat)) begin
      fill_valid = 1'b1;
      fill_data  = beat.data;
      fill_last  = beat.last;
      fill_err   = beat.err;
      fill_tag   = beat.tag;
    end
  endfunction

  function bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function void drive();
    rst_n = (reset_cycles == 0);
    if (reset_cycles > 0) begin
      reset_cycles--;
    end

    cfg_enable       = enable_setting;
    cfg_watermark    = 6'(watermark_setting);
    cfg_fill_timeout = 16'(timeout_setting);
    cfg_flush        = flush_request;
    cfg_err_retry    = retry_request;
    cfg_err_skip     = skip_request;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = 4'd0;

    if (!rst_n) begin
      in_valid      = 1'b0;
      in_hdr        = 1'b0;
      in_data       = 64'd0;
      rq_valid      = 1'b0;
      rq_unit       = 32'd0;
      rq_offset     = 3'd0;
      rq_tag        = 8'd0;
      rr_ready      = 1'b0;
      channel_ready = 1'b0;
      fill_valid    = 1'b0;
      fill_data     = 64'd0;
      fill_last     = 1'b0;
      fill_err      = 1'b0;
      fill_tag      = 8'd0;
      return;
    end
    drive_ingress();
    drive_reads();
    drive_fill();
    rr_ready      = !rr_hold && chance(rr_ready_percent);
    channel_ready = !prog_hold && chance(prog_ready_percent);
  endfunction

  // observation
  function void sample_reset();
    reset_edges++;
    if (reset_edges == 1) begin
      model.reset(cycle);
      clear_event_counts();
      flash.forget_host();
      sector_active  = 1'b0;
      read_active    = 1'b0;
      refused_cycles = 0;
      flush_request  = 1'b0;
      retry_request  = 1'b0;
      skip_request   = 1'b0;
      return;
    end
    if (started && (in_ready || rq_ready || rr_valid || prog_valid || fill_ready || in_linked)) begin
      fail($sformatf("a port is ready or valid in reset (in_ready %0b rq_ready %0b rr_valid %0b prog_valid %0b fill_ready %0b in_linked %0b)",
                     in_ready, rq_ready, rr_valid, prog_valid, fill_ready, in_linked));
    end
    // a pulse in reset would count at the top, which clears its counters with this reset
    if (started && (sts_append_event || sts_merge_event || sts_stray_event || sts_fill_error_event)) begin
      fail($sformatf("an event pulse in reset (append %0b merge %0b stray %0b fill error %0b)",
                     sts_append_event, sts_merge_event, sts_stray_event, sts_fill_error_event));
    end
  endfunction

  function void clear_event_counts();
    appends_counted     = '0;
    merges_counted      = '0;
    strays_counted      = '0;
    fill_errors_counted = '0;
    merges_previous     = 0;
    merges_settled      = 0;
  endfunction

  // One count per cycle with the pulse high. A pulse follows its event by one
  // cycle, as the slice's counter register did, so the model's settle
  // windows hold unchanged.
  function void count_events();
    appends_counted     += 16'(sts_append_event);
    merges_counted      += 16'(sts_merge_event);
    strays_counted      += 16'(sts_stray_event);
    fill_errors_counted += 16'(sts_fill_error_event);
  endfunction

  function void ingress_accepted();
    if (in_hdr) begin
      sector_version     = model.open_version(sector_job.unit, sector_job.offset, cycle);
      sector_content     = sector_version.content;
      sector_header_edge = cycle;
      sector_word        = 0;
      return;
    end
    sector_word++;
    if (sector_word == SECTOR_WORDS) begin
      model.close_version(cycle);
      sector_last_edge = cycle;
      sector_active    = 1'b0;
    end
  endfunction

  function slice_status_t status();
    slice_status_t value;
    value.occupancy     = sts_occupancy;
    value.merge_busy    = sts_merge_busy;
    value.fill_error    = sts_fill_error;
    value.flush_pending = sts_flush_pending;
    value.appends       = appends_counted;
    value.merges        = merges_counted;
    value.strays        = strays_counted;
    value.fill_errors   = fill_errors_counted;
    return value;
  endfunction

  // Cycles in which a beat waits although the head slot and an entry are
  // free and a merge runs or may run; the figure must be 0.
  function void count_stall(bit refused);
    bit merge_runs;
    bit room;
    int slot;
    if (!count_stalls || !refused) begin
      return;
    end
    merge_runs = sts_merge_busy || model.trigger_seen || (model.merge_open() && !model.merge_in(MERGE_FAILED));
    slot       = model.versions.size();
    if (!in_hdr) begin
      slot = sector_version.index;
    end
    room = model.slot_free(slot, cycle) && model.entry_free();
    if (merge_runs && room) begin
      stall_cycles++;
      if (verbose) begin
        $display("%0d: append stall, header %0b, occupancy %0d, %0d entries at most",
                 cycle, in_hdr, sts_occupancy, model.entries_upper());
      end
    end
  endfunction

  // +verbose: one line for each command beat, link, read and status change
  slice_status_t traced;

  function void trace();
    slice_status_t now_status;
    now_status = status();
    if (channel_valid && channel_ready && channel_cmd) begin
      $display("%0d: command %016h", cycle, channel_data);
    end
    if (in_linked) begin
      $display("%0d: linked", cycle);
    end
    if (fill_valid && fill_ready && fill_last) begin
      $display("%0d: fill last beat tag %0d err %0b", cycle, fill_tag, fill_err);
    end
    if (in_valid && in_hdr) begin
      $display("%0d: header %016h", cycle, in_data);
    end
    if (rq_valid && rq_ready) begin
      $display("%0d: read %08h offset %0d tag %0d", cycle, rq_unit, rq_offset, rq_tag);
    end
    if (rr_valid && rr_ready && (rr_last || !rr_hit)) begin
      $display("%0d: read end tag %0d hit %0b", cycle, rr_tag, rr_hit);
    end
    if (now_status != traced) begin
      $display("%0d: status occupancy %0d busy %0b error %0b flush %0b appends %0d merges %0d strays %0d errors %0d",
               cycle, now_status.occupancy, now_status.merge_busy, now_status.fill_error, now_status.flush_pending,
               now_status.appends, now_status.merges, now_status.strays, now_status.fill_errors);
    end
    traced = now_status;
  endfunction

  function void sample();
    fill_beat_t         beat;
    bit                 refused;
    logic signed [15:0] merges_ahead;

    if (!rst_n) begin
      sample_reset();
      return;
    end
    if (reset_edges != 0) begin
      reset_edges  = 0;
      release_edge = cycle;
      started      = 1'b1;
    end
    if (!started) begin
      return;
    end
    count_events();

    // The merge pulse comes a cycle after the merge end, which follows the channel's edge of the
    // last PROGRAM beat, so it never runs ahead of the merges finished two edges back.
    merges_settled  = merges_previous;
    merges_previous = model.merges;
    merges_ahead    = 16'(merges_settled) - merges_counted;
    if (merges_ahead < 0) begin
      fail($sformatf("merge pulse %0d before the channel took the last PROGRAM beat (%0d merges two edges back)",
                     merges_counted, merges_settled));
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles; %s", cycle_limit, model.describe()));
    end

    if (verbose) begin
      trace();
    end
    if (channel_valid && channel_ready) begin
      check(model.prog_beat(cycle, channel_data, channel_cmd, channel_last));
    end
    if (fill_valid && fill_ready) begin
      beat = model.channel.accepted();
      check(model.fill_beat(cycle, beat));
    end
    if (in_linked) begin
      check(model.link(cycle));
    end
    if (in_valid) begin
      ingress_accepted();
    end
    if (rr_valid && rr_ready) begin
      check(model.read_beat(cycle, {64'd0, rr_data}, rr_tag, rr_hit, rr_last));
    end
    if (rq_valid && rq_ready) begin
      model.read_accept(rq_unit, rq_offset, rq_tag, cycle);
      read_active = 1'b0;
      read_tag++;
    end

    if (cfg_flush) begin
      model.flush(cycle);
      flush_seen_edge = cycle;
      flush_request   = 1'b0;
    end
    if (cfg_err_retry) begin
      model.err_action(cycle, 1'b0);
      retry_request = 1'b0;
    end
    if (cfg_err_skip) begin
      model.err_action(cycle, 1'b1);
      skip_request = 1'b0;
    end
    model.set_config(cfg_enable, cfg_watermark, cfg_fill_timeout, cycle);

    refused        = ingress_waiting && !in_valid;
    in_ready_seen  = in_ready;
    refused_cycles = refused ? refused_cycles + 1 : 0;
    count_stall(refused);
    check(model.tick(cycle, refused, refused_cycles, channel_ready));
    check(model.check_status(cycle, status()));

    // the slice takes fill beats at any time outside reset
    if (!fill_ready && cycle > release_edge + 2) begin
      fail("fill_ready low outside reset");
    end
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
    sector_jobs.push_back(job);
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

  function bit ingress_idle();
    return sector_jobs.size() == 0 && !sector_active;
  endfunction

  function bit reads_idle();
    return read_jobs.size() == 0 && !read_active && model.reads.size() == 0;
  endfunction

  task automatic wait_ingress_idle(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!ingress_idle() || model.link_queue.size() != 0) begin
      if (cycle > deadline) begin
        fail($sformatf("ingress not idle within %0d cycles; %s", limit, model.describe()));
      end
      @(sampled);
    end
  endtask

  task automatic wait_reads_idle(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!reads_idle()) begin
      if (cycle > deadline) begin
        fail($sformatf("reads not answered within %0d cycles; %s", limit, model.describe()));
      end
      @(sampled);
    end
  endtask

  task automatic wait_merges(int count, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (model.merges < count) begin
      if (cycle > deadline) begin
        fail($sformatf("merge %0d not done within %0d cycles; %s", count, limit, model.describe()));
      end
      @(sampled);
    end
  endtask

  task automatic wait_fill_error(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (model.fault_state != FAULT_REPORTED) begin
      if (cycle > deadline) begin
        fail($sformatf("fill error not reported within %0d cycles; %s", limit, model.describe()));
      end
      @(sampled);
    end
  endtask

  task automatic wait_quiet(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!ingress_idle() || !reads_idle() || model.merge_open() || !model.quiescent(cycle)) begin
      if (cycle > deadline) begin
        fail($sformatf("slice not quiet within %0d cycles; %s", limit, model.describe()));
      end
      @(sampled);
    end
  endtask

  task automatic wait_log_empty(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!model.drained() || !ingress_idle()) begin
      if (cycle > deadline) begin
        fail($sformatf("log not empty within %0d cycles; %s", limit, model.describe()));
      end
      @(sampled);
    end
  endtask

  task automatic pulse_flush();
    flush_request = 1'b1;
    while (flush_request) begin
      @(sampled);
    end
  endtask

  task automatic pulse_action(bit skip);
    if (skip) begin
      skip_request = 1'b1;
    end else begin
      retry_request = 1'b1;
    end
    while (retry_request || skip_request) begin
      @(sampled);
    end
  endtask

  // Ends every run: flush, answer every fill, and compare the counters
  // and flash with the model.
  task automatic drain_and_finish();
    wait_ingress_idle(100000);
    wait_reads_idle(20000);
    rr_hold                     = 1'b0;
    prog_hold                   = 1'b0;
    rr_ready_percent            = 100;
    prog_ready_percent          = 100;
    enable_setting              = 1'b1;
    model.channel.fault_percent = 0;
    model.channel.plan.delete();
    model.channel.plan_sector.delete();
    pulse_flush();
    while (!model.drained()) begin
      if (model.fault_state == FAULT_REPORTED) begin
        pulse_action(1'b0);
      end
      @(sampled);
    end
    wait_quiet(20000);
    wait_cycles(2 * SETTLE_CYCLES);
    if (sts_occupancy != 0 || sts_flush_pending || sts_fill_error) begin
      fail($sformatf("after the drain: occupancy %0d, flush pending %0b, fill error %0b",
                     sts_occupancy, sts_flush_pending, sts_fill_error));
    end
    if (appends_counted != 16'(model.appends) || merges_counted != 16'(model.merges)
        || strays_counted != 16'(model.strays) || fill_errors_counted != 16'(model.fill_errors)) begin
      fail($sformatf("pulses counted: appends %0d merges %0d strays %0d fill errors %0d, expected %0d %0d %0d %0d",
                     appends_counted, merges_counted, strays_counted, fill_errors_counted,
                     model.appends, model.merges, model.strays, model.fill_errors));
    end
    check(flash.final_check());
    if (failed) begin
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic report_merge_cycles(longint event_edge, string what);
    int cycles;
    cycles = int'(model.last_end_edge - event_edge);
    $display("merge of %s: %0d cycles from the event to the last PROGRAM beat", what, cycles);
    if (cycles <= 0) begin
      fail($sformatf("merge of %s ended before its event, so the case is not exercised", what));
    end
    if (cycles > 900) begin
      fail($sformatf("merge of %s took %0d cycles, over the 900-cycle bound", what, cycles));
    end
    if (cycles > merge_cycles_max) begin
      merge_cycles_max = cycles;
    end
  endtask

  // Design review R4: a beat may wait only for a head slot or a chain
  // entry, so the figure's bar is 0 cycles and the run fails above it.
  function void report_stalls();
    $display("FIGURE append_stall_cycles %0d", stall_cycles);
    if (stall_cycles != 0) begin
      fail($sformatf("%0d append stall cycles with the head slot and a chain entry free", stall_cycles));
    end
  endfunction

  // Merges of units with all eight sectors in the log, with no host reads,
  // the program port ready and no other merge pending.
  task automatic test_merge();
    logic [31:0] unit;
    longint      event_edge;

    // flush of a unit written in order
    watermark_setting = 32;
    write_unit(32'h0000_1000);
    wait_quiet(5000);
    pulse_flush();
    event_edge = flush_seen_edge;
    wait_merges(1, 5000);
    report_merge_cycles(event_edge, "a unit written in order");

    // The flush clears once the log is empty, which comes after the last
    // PROGRAM beat, so the next unit waits for it to be taken as its own.
    wait_quiet(5000);

    // flush of a unit with rewrites, so the walk is longer
    unit = 32'h0000_2000;
    write_unit(unit);
    write_sector(unit, 2);
    write_sector(unit, 5);
    write_sector(unit, 7);
    write_sector(unit, 2);
    wait_quiet(5000);
    pulse_flush();
    event_edge = flush_seen_edge;
    wait_merges(2, 5000);
    report_merge_cycles(event_edge, "a unit with rewrites");
    wait_quiet(5000);

    // The append of another unit brings occupancy to the watermark. Its
    // header is taken as the event, the earliest point of the append.
    unit = 32'h0000_3000;
    for (int k = SECTORS - 1; k >= 0; k--) begin
      write_sector(unit, k);
    end
    wait_quiet(5000);
    watermark_setting = 9;
    write_sector(32'h0000_3100, 0);
    while (sector_word < 0 || sector_version.unit != 32'h0000_3100) begin
      @(sampled);
    end
    event_edge = sector_header_edge;
    wait_merges(3, 5000);
    report_merge_cycles(event_edge, "a unit at the watermark");
    watermark_setting = 32;
    pulse_flush();
    wait_log_empty(5000);
    wait_quiet(5000);

    // flush while appends to other units run at one beat per cycle
    watermark_setting = 32;
    write_unit(32'h0000_4000);
    wait_quiet(5000);
    pulse_flush();
    event_edge = flush_seen_edge;
    for (int u = 0; u < 3; u++) begin
      write_unit(32'h0000_5000 + u);
    end
    wait_merges(5, 5000);
    report_merge_cycles(event_edge, "a unit under appends");

    $display("FIGURE merge_cycles %0d", merge_cycles_max);
    drain_and_finish();
  endtask

  // Appends at one beat per cycle while merges run back to back; the power
  // window opens when occupancy reaches the watermark of a quarter log.
  task automatic test_workload();
    int window_merges;
    watermark_setting = 8;
    count_stalls      = 1'b1;
    for (int u = 0; u < 12; u++) begin
      write_unit(32'h0001_0000 + 32'h40 * u);
    end
    while (model.occupancy_lower(cycle) < 8) begin
      @(sampled);
    end
    power_from_ns = $realtime;
    window_merges = 4;
    wait_merges(window_merges, 10000);
    power_to_ns = $realtime;
    $display("power window: %0d merges in %0d cycles", window_merges, $rtoi((power_to_ns - power_from_ns) / period_ns));
    $display("FIGURE power_from_ns %0d", $rtoi(power_from_ns));
    $display("FIGURE power_to_ns %0d", $rtoi(power_to_ns));
    report_stalls();
    drain_and_finish();
  endtask

  // Merges of full, partial and rewritten units overlap appends that stay
  // below the log's capacity.
  task automatic test_stall();
    logic [31:0] unit;
    watermark_setting         = 12;
    count_stalls              = 1'b1;
    model.channel.latency_max = 12;
    model.channel.gap_max     = 1;
    for (int u = 0; u < 16; u++) begin
      while (model.live.size() > 18 || sector_jobs.size() > 4) begin
        @(sampled);
      end
      unit = 32'h0002_0000 + 32'h100 * u;
      case (u % 4)
        0: write_unit(unit);
        1: begin
          write_sector(unit, 1);
          write_sector(unit, 6);
        end
        2: begin
          write_unit(unit);
          write_sector(unit, 3);
          write_sector(unit, 3);
        end
        default: begin
          for (int k = 0; k < 5; k++) begin
            write_sector(unit, k);
          end
        end
      endcase
    end
    wait_ingress_idle(20000);
    report_stalls();
    drain_and_finish();
  endtask

  // Design review R1: a stall for a chain entry or the head slot starts a
  // merge, below the watermark.
  task automatic test_r1();
    logic [31:0] unit_a;
    int          ahead;
    int          at_stall;

    // single-sector units fill the chain index and then the log
    watermark_setting = 32;
    for (int u = 0; u < 34; u++) begin
      write_sector(32'h0003_0000 + u, u % 8);
    end
    wait_ingress_idle(60000);
    wait_below_full_then_flush();

    // Freed slots behind the head: unit A holds slots 0, 4, 8 and 12 and is
    // merged alone, then the head reaches the tail at occupancy 29. The
    // 14th sector is of another unit, so no append of A is in flight.
    watermark_setting = 14;
    unit_a = 32'h0003_1000;
    write_sector(unit_a, 0);
    for (int i = 1; i < 14; i++) begin
      if (i % 4 == 0) begin
        write_sector(unit_a, i / 4);
      end else begin
        write_sector(32'h0003_2000 + i, 0);
      end
    end
    wait_merges(model.merges + 1, 5000);
    wait_quiet(5000);

    // The order of a merge start and the free of the previous merge is
    // not fixed, so the slots left are counted rather than assumed.
    ahead    = model.free_slots_ahead();
    at_stall = model.live.size() + ahead;
    if (at_stall >= SLOTS) begin
      fail($sformatf("no freed slot behind the head (%0d sectors, %0d free ahead)", model.live.size(), ahead));
    end
    $display("head reaches the tail at occupancy %0d, watermark %0d", at_stall, at_stall + 1);
    watermark_setting = at_stall + 1;
    for (int i = 0; i < ahead + 3; i++) begin
      write_sector(32'h0003_3000 + i, 4);
    end
    wait_ingress_idle(30000);
    drain_and_finish();
  endtask

  // Merges on the stall and the watermark alone bring the log below full;
  // a flush then empties it.
  task automatic wait_below_full_then_flush();
    longint deadline;
    deadline = cycle + 60000;
    while (model.live.size() > 31) begin
      if (cycle > deadline) begin
        fail($sformatf("log does not drain below full; %s", model.describe()));
      end
      @(sampled);
    end
    wait_quiet(10000);
    pulse_flush();
    wait_log_empty(60000);
    wait_quiet(5000);
  endtask

  // Design review R2: a merge starts at each cycle offset around an append
  // of the tail unit. A version whose header the slice took before the
  // flush joins this merge; a later one lands in this merge or the next,
  // and the model checks that it is programmed once.
  task automatic test_r2();
    logic [31:0] unit;
    longint      last_edge;
    int          offsets[$];
    int          unlinked_words[$];

    watermark_setting = 32;
    unlinked_words    = '{8, 20, 62};
    offsets.push_back(-70);
    offsets.push_back(-64);
    for (int d = -8; d <= 8; d++) begin
      offsets.push_back(d);
    end
    foreach (offsets[i]) begin
      unit = 32'h0004_0000 + i;
      write_unit(unit);
      wait_quiet(5000);
      if (offsets[i] < -64) begin
        pulse_flush();
        write_sector(unit, 3);
        read_sector(unit, 3);
      end else begin
        write_sector(unit, 3);
        while (!sector_active || sector_word < 0 || sector_version.unit != unit) begin
          @(sampled);
        end
        last_edge = sector_header_edge + SECTOR_WORDS;
        while (cycle < last_edge + offsets[i] - 1) begin
          @(sampled);
        end
        flush_request = 1'b1;
        read_sector(unit, 3);
        while (!ingress_idle()) begin
          @(sampled);
        end
        if (sector_last_edge != last_edge) begin
          $display("note: offset %0d ran with a stalled append (last beat at %0d, planned %0d)",
                   offsets[i], sector_last_edge, last_edge);
        end
      end
      wait_cycles(3);
      read_sector(unit, 3);
      wait_log_empty(8000);
      read_sector(unit, 3);
      wait_quiet(5000);
    end

    // The only sector in an empty log is still being appended when the
    // flush comes, so the tail slot is not linked yet: the merge starts
    // only once it is, and never on the slot's stale chain fields. The
    // flush comes from word 8 on, once the slot counts in occupancy; an
    // earlier one meets an empty count and ends at once, as specified.
    foreach (unlinked_words[i]) begin
      unit = 32'h0004_0200 + i;
      write_sector(unit, 6);
      while (!sector_active || sector_word < unlinked_words[i]) begin
        @(sampled);
      end
      pulse_flush();
      wait_log_empty(8000);
      read_sector(unit, 6);
      wait_quiet(5000);
    end

    // A stream of sectors of the tail unit runs across the merge start.
    // The merge waits for one link at most, so the stream cannot hold it
    // back past the model's bound on a merge start.
    unit = 32'h0004_0100;
    write_sector(unit, 0);
    wait_quiet(5000);
    for (int i = 1; i <= 16; i++) begin
      write_sector(unit, i % SECTORS);
    end
    while (!sector_active || sector_word < 0) begin
      @(sampled);
    end
    pulse_flush();
    wait_log_empty(20000);
    wait_quiet(5000);
    drain_and_finish();
  endtask

  // Design review R3: read return is held across a merge end while an
  // append waits for the slot that the merge frees. In the third pass four
  // older single-sector units take the first chain entries, so the unit
  // under merge holds an entry other than the first one, and the pin on it
  // must name that entry.
  task automatic test_r3();
    logic [31:0] unit;
    int          merges_before;

    for (int pass = 0; pass < 3; pass++) begin
      watermark_setting = 32;
      unit              = 32'h0005_0000 + 32'h100 * pass;
      merges_before     = model.merges;
      if (pass == 2) begin
        for (int u = 0; u < 4; u++) begin
          write_sector(unit + 32'h10 + u, 0);
        end
        merges_before += 4;
      end
      write_unit(unit);
      for (int u = 1; u < 4; u++) begin
        write_unit(unit + u);
      end
      write_sector(unit + 8, 0);

      // hold the read once the PROGRAM of the unit is well under way
      while (!programming(unit, 400)) begin
        @(sampled);
      end
      read_sector(unit, 0);
      if (pass != 1) begin
        while (model.reads.size() == 0 || model.reads[0].beat < 10) begin
          @(sampled);
        end
        rr_hold = 1'b1;
        for (int k = 1; k < SECTORS; k++) begin
          read_sector(unit, k);
        end
      end else begin
        rr_ready_percent = 20;
        for (int k = 1; k < SECTORS; k++) begin
          read_sector(unit, k);
        end
      end
      wait_merges(merges_before + 1, 5000);
      wait_cycles(100);
      rr_hold          = 1'b0;
      rr_ready_percent = 100;
      wait_reads_idle(5000);
      read_sector(unit, 0);
      read_sector(unit + 8, 0);
      wait_reads_idle(5000);
      pulse_flush();
      wait_log_empty(30000);
      wait_quiet(5000);
    end
    read_at_merge_end(0);
    read_at_merge_end(1);
    drain_and_finish();
  endtask

  // Design review R3, second stage: a read is accepted at the edge of the
  // last PROGRAM beat, which must hit, or one edge later, order free. The
  // merge end follows that beat by a register or two, so one of the two
  // reads looks up the entry just before it is freed and before any pin
  // holds it. The waiting append then takes the oldest slot, which holds the
  // offset read; only the check stage's re-read of the valid bits keeps the
  // read off that slot.
  task automatic read_at_merge_end(int delay);
    logic [31:0] unit;
    watermark_setting = 32;
    unit              = 32'h0005_1000 + 32'h100 * delay;
    write_unit(unit);
    for (int u = 1; u < 4; u++) begin
      write_unit(unit + u);
    end
    write_sector(unit + 8, 0);

    // hold the last PROGRAM beat of the unit at the port
    while (!programming(unit, 8 * SECTOR_WORDS - 1)) begin
      @(sampled);
    end
    prog_hold = 1'b1;
    while (!(channel_valid && !channel_cmd && channel_last)) begin
      @(sampled);
    end
    wait_cycles(4);

    // release it, and present the read in that cycle or the next
    prog_hold = 1'b0;
    repeat (delay) begin
      @(sampled);
    end
    read_sector(unit, 0);
    @(sampled);
    if (model.merge_open() || model.reads.size() == 0 || model.reads[$].accept_edge != cycle
        || model.last_end_edge != cycle - delay) begin
      fail($sformatf("the read was not accepted %0d edges after the last PROGRAM beat, so the case is not exercised",
                     delay));
    end
    wait_reads_idle(5000);
    pulse_flush();
    wait_log_empty(30000);
    wait_quiet(5000);
  endtask

  // the PROGRAM of this unit has passed the given beat
  function bit programming(logic [31:0] unit, int beat);
    if (!model.merge_in(MERGE_PROGRAMMING)) begin
      return 1'b0;
    end
    if (model.merge.unit != unit) begin
      return 1'b0;
    end
    return model.merge_beat() >= beat;
  endfunction

  // merge one unit with a planned fill fault; returns once it is reported
  task automatic fault_merge(logic [31:0] unit, int offsets[$], fill_kind_e kind, int sector);
    // A sector written as the previous merge ends may still meet that flush and merge before the
    // fault is planned, since the flush clears only once the log is empty.
    wait_quiet(5000);
    foreach (offsets[i]) begin
      write_sector(unit, offsets[i]);
    end
    wait_quiet(5000);
    model.channel.plan_fault(kind, sector);
    pulse_flush();
    wait_fill_error(timeout_setting + 3000);
  endtask

  // no merge leaves while a fill error is pending
  task automatic hold_error(int count);
    int merges_before;
    merges_before = model.merges;
    wait_cycles(count);
    if (model.merges != merges_before || !model.merge_in(MERGE_FAILED)) begin
      fail("the slice moved on while its fill error is pending");
    end
  endtask

  // Design review R5: every kind of fill fault, then retry and skip.
  task automatic test_r5();
    int offsets[$];

    watermark_setting = 32;

    // err on the third missing sector, then retry
    offsets = '{0, 1, 3};
    fault_merge(32'h0006_0000, offsets, FILL_ERR, 2);
    read_sector(32'h0006_0000, 1);
    hold_error(300);
    wait_reads_idle(2000);
    pulse_action(1'b0);
    wait_log_empty(5000);

    // last early in a sector, then skip
    offsets = '{2};
    fault_merge(32'h0006_0100, offsets, FILL_SHORT, 0);
    hold_error(100);
    pulse_action(1'b1);
    wait_log_empty(5000);

    // a 64th beat without last, then retry
    offsets = '{0, 1, 2, 3};
    fault_merge(32'h0006_0200, offsets, FILL_LONG, 0);
    hold_error(100);
    pulse_action(1'b0);
    wait_log_empty(5000);

    // no answer within a short time-out, then skip
    timeout_setting = 300;
    offsets = '{5};
    fault_merge(32'h0006_0300, offsets, FILL_TIMEOUT, 0);
    pulse_action(1'b1);
    wait_log_empty(5000);

    // beats just inside the time-out pass
    offsets = '{1, 4};
    model.channel.plan_fault(FILL_SLOW, 0);
    foreach (offsets[i]) begin
      write_sector(32'h0006_0400, offsets[i]);
    end
    wait_quiet(5000);
    pulse_flush();
    wait_log_empty(8000);
    timeout_setting = 4096;

    // ERR_ACTION with no fill error does nothing
    pulse_action(1'b0);
    pulse_action(1'b1);
    wait_cycles(20);
    offsets = '{0, 7};
    foreach (offsets[i]) begin
      write_sector(32'h0006_0500, offsets[i]);
    end
    wait_quiet(5000);
    pulse_flush();

    // a beat of the current tag after its fill is complete
    while (!model.merge_in(MERGE_PROGRAMMING)) begin
      @(sampled);
    end
    model.channel.inject_strays(1, model.last_tag);
    wait_log_empty(5000);

    // beats with no FILL_READ outstanding
    model.channel.inject_strays(5, model.last_tag ^ 8'h80);
    wait_quiet(2000);
    wait_cycles(2 * SETTLE_CYCLES);
    drain_and_finish();
  endtask

  // A FILL_READ times out and its answer arrives during the retry,
  // interleaved with the answer to the new tag.
  task automatic test_stale();
    int offsets[$];
    watermark_setting = 32;
    timeout_setting   = 200;
    offsets           = '{0};
    fault_merge(32'h0007_0000, offsets, FILL_STALE, 0);
    timeout_setting = 4096;
    wait_cycles(SETTLE_CYCLES);
    pulse_action(1'b0);
    wait_log_empty(5000);

    // a stale answer after a skip arrives with the next unit's FILL_READ
    timeout_setting = 200;
    offsets         = '{3, 4};
    fault_merge(32'h0007_0100, offsets, FILL_STALE, 0);
    timeout_setting = 4096;
    pulse_action(1'b1);
    wait_log_empty(5000);
    offsets = '{6};
    foreach (offsets[i]) begin
      write_sector(32'h0007_0200, offsets[i]);
    end
    wait_quiet(2000);
    pulse_flush();
    wait_log_empty(5000);
    drain_and_finish();
  endtask

  // A merge fails while the unit gets a younger entry with two writes to
  // one offset; the newest version reaches flash last.
  task automatic test_younger();
    logic [31:0] unit;
    int          offsets[$];

    watermark_setting = 32;
    for (int pass = 0; pass < 2; pass++) begin
      unit    = 32'h0008_0000 + 32'h100 * pass;
      offsets = '{0, 2};
      fault_merge(unit, offsets, FILL_ERR, 0);
      write_sector(unit, 2);
      write_sector(unit, 2);
      write_sector(unit, 5);
      wait_ingress_idle(2000);
      read_sector(unit, 2);
      read_sector(unit, 0);
      read_sector(unit, 5);
      read_sector(unit, 6);
      wait_reads_idle(2000);
      pulse_action(pass == 1);
      wait_log_empty(10000);
      read_sector(unit, 2);
      wait_quiet(2000);
    end
    drain_and_finish();
  endtask

  // random traffic over a small pool of units
  task automatic random_traffic(int sectors, logic [31:0] base, int pool);
    for (int i = 0; i < sectors; i++) begin
      while (sector_jobs.size() > 3 || read_jobs.size() > 3) begin
        @(sampled);
      end
      write_sector(base + $urandom_range(pool - 1), $urandom_range(7), chance(25) ? $urandom_range(20) : 0);
      if (chance(40)) begin
        read_sector(base + $urandom_range(pool + 1), $urandom_range(7), $urandom_range(10));
      end
      if (chance(4)) begin
        flush_request = 1'b1;
      end
      if (chance(3)) begin
        watermark_setting = $urandom_range(32, 4);
      end
      if (chance(3)) begin
        rr_ready_percent   = $urandom_range(100, 30);
        prog_ready_percent = $urandom_range(100, 30);
      end
    end
  endtask

  // software: answer each fill error after a while
  task automatic answer_errors();
    forever begin
      @(sampled);
      if (model.fault_state == FAULT_REPORTED) begin
        wait_cycles($urandom_range(40));
        if (model.fault_state == FAULT_REPORTED) begin
          pulse_action(chance(30));
        end
      end
    end
  endtask

  // Reset alone in mid-traffic, with accesses in the first cycle after:
  // during a PROGRAM, during a fill, during a read response, and for one
  // cycle just after an uncorrectable fill sector.
  task automatic test_reset();
    model.channel.latency_max = 8;
    model.channel.gap_max     = 1;
    fork
      answer_errors();
    join_none
    for (int round = 0; round < 4; round++) begin
      random_traffic(24, 32'h0009_0000, 6);
      case (round)
        0: begin
          write_unit(32'h0009_0100);
          flush_request = 1'b1;
          while (!model.merge_in(MERGE_PROGRAMMING)) begin
            @(sampled);
          end
        end
        1: begin
          write_sector(32'h0009_0200, 3);
          flush_request = 1'b1;
          while (!model.merge_in(MERGE_FILLING)) begin
            @(sampled);
          end
        end
        2: begin
          pulse_flush();
          wait_log_empty(40000);
          watermark_setting = 32;
          write_sector(32'h0009_0300, 5);
          write_sector(32'h0009_0001, 5);
          wait_ingress_idle(2000);
          rr_ready_percent = 30;
          read_sector(32'h0009_0300, 5);
          while (model.reads.size() == 0 || model.reads[0].beat < 5) begin
            @(sampled);
          end
          write_sector(32'h0009_0002, 2);
        end
        default: begin
          // An uncorrectable fill sector ends in the cycle before a reset
          // of one cycle, which must leave no fill error behind.
          write_sector(32'h0009_0400, 6);
          model.channel.plan_fault(FILL_ERR, 0);
          flush_request = 1'b1;
          while (model.fault_state != FAULT_AWAITED) begin
            @(sampled);
          end
        end
      endcase
      sector_jobs.delete();
      read_jobs.delete();

      // the accesses wait through the reset and are offered as it ends
      reset_cycles = (round == 3) ? 1 : 4 + round;
      @(sampled);
      write_sector(32'h0009_0000, 1);
      read_sector(32'h0009_0000, 1);
      read_sector(32'h0009_0001, 5);
      model.channel.inject_strays(1, 8'h00);
      while (!rst_n) begin
        @(sampled);
      end
      rr_ready_percent = 100;
      wait_cycles(200);
    end
    drain_and_finish();
  endtask

  // The channel holds the last PROGRAM beats in the stage. For the channel the merge has not
  // ended, so the slice keeps its flush, busy and occupancy status and sends no merge pulse.
  task automatic hold_last_beats(logic [31:0] unit, int waiting, int cycles);
    logic [15:0] merges_held;

    while (!programming(unit, UNIT_WORDS - waiting)) begin
      @(sampled);
    end
    prog_hold = 1'b1;
    while (stage_beats.size() != waiting || !stage_beats[waiting - 1].last) begin
      @(sampled);
    end
    merges_held = merges_counted;
    repeat (cycles) begin
      @(sampled);
      if (!channel_valid || !sts_flush_pending || !sts_merge_busy || sts_occupancy != model.live.size()
          || sts_merge_event || merges_counted != merges_held) begin
        fail({$sformatf("%0d last beats wait in the stage, but flush pending %0b, merge busy %0b, ",
                        waiting, sts_flush_pending, sts_merge_busy),
              $sformatf("occupancy %0d of %0d, merge pulse %0b, %0d merges counted (%0d before)",
                        sts_occupancy, model.live.size(), sts_merge_event, merges_counted, merges_held)});
      end
    end
    prog_hold = 1'b0;
  endtask

  // Program stage of slices 6 and 7 (+stage): the channel takes each beat later than the slice
  // hands it over, and the fill time-out and the merge end follow the channel.
  task automatic test_stage();
    logic [31:0] unit;
    int          offsets[$];

    // last PROGRAM beats held in the stage, two and then one
    watermark_setting = 32;
    for (int waiting = 2; waiting > 0; waiting--) begin
      unit = 32'h000B_0000 + 32'h100 * waiting;
      write_unit(unit);
      wait_quiet(5000);
      pulse_flush();
      hold_last_beats(unit, waiting, 40);
      wait_log_empty(5000);
      wait_quiet(5000);
    end

    // FILL_READ held in the stage for six time-outs, then answered at the time-out exactly
    timeout_setting = 50;
    write_sector(32'h000B_1000, 0);
    wait_quiet(5000);
    prog_hold = 1'b1;
    model.channel.plan_fault(FILL_EXACT, 0);
    pulse_flush();
    while (!(stage_valid && stage_head.cmd)) begin
      @(sampled);
    end
    wait_cycles(6 * timeout_setting);
    if (sts_fill_error || fill_errors_counted != 16'(model.fill_errors)) begin
      fail("the fill timed out while its FILL_READ waited in the stage");
    end
    prog_hold = 1'b0;
    wait_log_empty(5000);
    wait_quiet(5000);

    // a time-out of one cycle, with a fill beat at every edge after the command
    timeout_setting = 1;
    write_sector(32'h000B_1100, 3);
    wait_quiet(5000);
    model.channel.plan_fault(FILL_EXACT, 0);
    pulse_flush();
    wait_log_empty(5000);
    wait_quiet(5000);

    // the first beat one edge after the time-out, so the fill fails and the answer is stray
    timeout_setting = 20;
    offsets         = '{0, 1, 2, 4, 5, 6, 7};
    fault_merge(32'h000B_1200, offsets, FILL_LATE, 0);
    timeout_setting = 4096;
    while (!model.channel.idle()) begin
      @(sampled);
    end
    pulse_action(1'b0);
    wait_log_empty(5000);

    read_at_merge_end(0);
    read_at_merge_end(1);
    test_random();
  endtask

  // seeded random mix of appends, reads, flushes, faults and back-pressure
  task automatic test_random();
    model.channel.latency_max   = 20;
    model.channel.gap_max       = 2;
    model.channel.fault_percent = 10;
    fork
      answer_errors();
    join_none
    random_traffic(160, 32'h000A_0000, 10);

    // no merge starts while merges are disabled
    enable_setting = 1'b0;
    for (int i = 0; i < 6; i++) begin
      write_sector(32'h000A_0000 + i, i);
    end
    wait_cycles(300);
    enable_setting = 1'b1;
    random_traffic(80, 32'h000A_0100, 40);
    drain_and_finish();
  endtask

  // What each run checks, printed at its start so that a log says what passed.
  function automatic string run_purpose(string name);
    case (name)
      "workload": return {"appends at one beat per cycle to 12 full units overlap back-to-back merges from a ",
                          "watermark of 8 (a quarter log); every beat matches the reference model; ",
                          "append_stall_cycles is 0 (design review R4)"};
      "merge":    return {"merge latency: a unit written in order, one with rewrites, one at the watermark and ",
                          "one under appends each sends its last PROGRAM beat within 900 cycles of the event"};
      "stall":    return {"design review R4: merges of full, partial and rewritten units overlap appends below ",
                          "the log's capacity; no beat waits while the head slot and a chain entry are free"};
      "r1":       return {"design review R1: a full chain index (34 single-sector units), then a full log with ",
                          "freed slots behind the head (occupancy 29), each start a merge below the watermark ",
                          "and the stall ends"};
      "r2":       return {"design review R2: a flush starts a merge at each offset from -70 to +8 cycles around ",
                          "an append of the tail unit, on a tail slot not yet linked, and during a stream of ",
                          "the unit's sectors; every sector written is programmed or read back exactly once"};
      "r3":       return {"design review R3: read return is held across a merge end while an append waits for ",
                          "the freed slot, also with the merged unit in another chain entry, and reads are ",
                          "accepted at the last PROGRAM beat and one cycle after it; every returned word ",
                          "matches the model"};
      "r5":       return {"design review R5: fill err, early last, no last at beat 64 and time-out each end ",
                          "the merge with no PROGRAM and hold merges until ERR_ACTION; retry refetches, skip ",
                          "programs the missing offsets flagged in the mask; stray beats are dropped and counted"};
      "stale":    return {"late fill response (tag): the answer to a timed-out FILL_READ arrives during the ",
                          "retry and after a skip; beats of the old tag are strays and only the current ",
                          "tag's beats are written"};
      "younger":  return {"younger entry: after a failed fill the unit's entry stays merging while the unit ",
                          "gets a younger entry with two writes to one offset; reads return the newest ",
                          "version, and after retry or skip the newest version reaches flash last"};
      "reset":    return {"reset in mid-PROGRAM, mid-fill, mid-read and one cycle after an uncorrectable fill ",
                          "sector: outputs quiet in reset, no fill error left, accesses in the first cycle ",
                          "after are served"};
      "random":   return {"seeded random appends, reads, flushes, watermarks, fill faults and back-pressure ",
                          "against the reference model, with merges disabled for 300 cycles"};
      "stage":    return {"program stage of slices 6 and 7 between the port and the channel: last PROGRAM ",
                          "beats held in the stage keep flush pending, merge busy and occupancy and give no ",
                          "merge pulse; a FILL_READ held for six time-outs does not time out; fill beats ",
                          "exactly FILL_TIMEOUT edges after the channel took the command are in time and one ",
                          "edge later fail; then the reads at the last beat and the seeded random run"};
      default:    return "";
    endcase
  endfunction

  // main
  initial begin : scenario
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    through_stage = $test$plusargs("stage") || (test == "stage");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    flash  = new();
    model  = new("slice", flash, 1'b1, 2, 1);
    failed             = 1'b0;
    started            = 1'b0;
    reset_cycles       = 6;
    reset_edges        = 0;
    release_edge       = 0;
    cycle_limit        = 400000;
    sector_active      = 1'b0;
    sector_word        = -1;
    sector_version     = null;
    sector_content     = 0;
    sector_header_edge = 0;
    sector_last_edge   = 0;
    refused_cycles     = 0;
    read_active        = 1'b0;
    read_tag           = 8'd0;
    rr_ready_percent   = 100;
    rr_hold            = 1'b0;
    prog_ready_percent = 100;
    prog_hold          = 1'b0;
    enable_setting     = 1'b1;
    watermark_setting  = 24;
    timeout_setting    = 4096;
    flush_request      = 1'b0;
    retry_request      = 1'b0;
    skip_request       = 1'b0;
    flush_seen_edge    = 0;
    count_stalls       = 1'b0;
    stall_cycles       = 0;
    merge_cycles_max   = 0;
    power_from_ns      = 0.0;
    power_to_ns        = 0.0;

    if (run_purpose(test) != "") begin
      $display("CHECKS %s: %s", test, run_purpose(test));
    end
    wait (started);
    wait_cycles(4);
    case (test)
      "workload": test_workload();
      "merge":    test_merge();
      "stall":    test_stall();
      "r1":       test_r1();
      "r2":       test_r2();
      "r3":       test_r3();
      "r5":       test_r5();
      "stale":    test_stale();
      "younger":  test_younger();
      "reset":    test_reset();
      "random":   test_random();
      "stage":    test_stage();
      default:    fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
