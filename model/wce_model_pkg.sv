// Transaction-level reference of the write-coalescing engine and of the flash
// channel behind each slice. Benches report every transfer at the ports with
// the number of its rising clock edge, and the model answers with an empty
// string or the reason why the transfer is wrong. Where the interface leaves
// an outcome free, the model keeps every allowed outcome and narrows them as
// data arrives.
package wce_model_pkg;

  // geometry
  localparam int SLOTS        = 32;
  localparam int SECTORS      = 8;
  localparam int SECTOR_WORDS = 64;
  localparam int UNIT_WORDS   = 512;

  // The bench cannot read CHAIN_ENTRIES, so an entry counts as free only
  // while fewer are live than the smallest accepted size.
  localparam int CHAIN_ENTRIES_MIN = 16;

  // The specification gives no cycle count from the last PROGRAM beat to the
  // free of the chain's slots. A slot counts as free this long after it; a
  // free that walks the chain one slot a cycle fits.
  localparam int SLOT_FREE_CYCLES = 40;

  // Status and counter ports are registered, so a value is judged once no
  // event has moved it for this many cycles.
  localparam int SETTLE_CYCLES = 8;

  // A fill failure shows in the status within this many cycles.
  localparam int FAIL_REPORT_CYCLES = 16;

  // Slow and silent answers keep this margin from the time-out's exact edge:
  // a gap this much shorter must pass, and a silence this much longer must
  // fail. The exact and late answers test the edge itself.
  localparam int TIMEOUT_MARGIN = 8;

  // A merge shows its first command beat within this many cycles of its
  // trigger holding: free 40, walk 32, copy of bank A 256, with margin.
  localparam int MERGE_START_CYCLES = 600;

  // kinds of fill answer
  typedef enum int {
    FILL_GOOD,
    FILL_ERR,
    FILL_SHORT,
    FILL_LONG,
    FILL_TIMEOUT,
    FILL_STALE,
    FILL_SLOW,
    FILL_EXACT,
    FILL_LATE
  } fill_kind_e;

  // merge progress as seen at the ports
  typedef enum int {
    MERGE_FILLING,
    MERGE_FILLED,
    MERGE_FAILED,
    MERGE_PROGRAMMING
  } merge_state_e;

  typedef enum int {
    ACTION_NONE,
    ACTION_RETRY,
    ACTION_SKIP
  } action_e;

  // fill-error status as the model expects it
  typedef enum int {
    FAULT_NONE,
    FAULT_AWAITED,
    FAULT_REPORTED,
    FAULT_CLEARING
  } fault_state_e;

  // one fill beat as the channel offers it
  typedef struct {
    logic [63:0] data;
    logic        last;
    logic        err;
    logic [7:0]  tag;
    int          gap;
    bit          stray;
    bit          fault;
  } fill_beat_t;

  // slice status ports
  typedef struct {
    int unsigned occupancy;
    bit          merge_busy;
    bit          fill_error;
    bit          flush_pending;
    int unsigned appends;
    int unsigned merges;
    int unsigned strays;
    int unsigned fill_errors;
  } slice_status_t;

  // slice of a unit, as the interface specification writes it
  function automatic logic [2:0] unit_hash(logic [31:0] a);
    return a[2:0] ^ a[5:3] ^ a[8:6] ^ a[11:9] ^ a[14:12] ^ a[17:15]
         ^ a[20:18] ^ a[23:21] ^ a[26:24] ^ a[29:27] ^ {1'b0, a[31:30]};
  endfunction

  // Word w of a sector content. Every content has its own number, and the
  // mix makes the words of two contents differ in about half their bits.
  function automatic logic [63:0] content_word(int unsigned content, int word);
    logic [63:0] z;
    z = {content, 26'd0, 6'(word)} + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned sector_key(logic [31:0] unit, int offset);
    return {29'd0, unit, 3'(offset)};
  endfunction

  function automatic int popcount8(logic [7:0] mask);
    int count;
    count = 0;
    for (int k = 0; k < SECTORS; k++) begin
      count += int'(mask[k]);
    end
    return count;
  endfunction

  // One sector written by the host.
  class wce_version;
    int unsigned content;
    logic [31:0] unit;
    int          offset;
    int          index;
    longint      header_edge;
    longint      accept_edge;
    longint      link_edge;
    longint      gone_edge;

    function new(logic [31:0] unit, int offset, int index, int unsigned content);
      this.unit        = unit;
      this.offset      = offset;
      this.index       = index;
      this.content     = content;
      this.header_edge = -1;
      this.accept_edge = -1;
      this.link_edge   = -1;
      this.gone_edge   = -1;
    endfunction
  endclass

  // The versions of one unit that no merge has taken yet, oldest first.
  class wce_chain;
    wce_version versions[$];
  endclass

  // Every version of one sector since reset, oldest first.
  class wce_history;
    wce_version versions[$];
  endclass

  // One way a merge may have cut its unit's chain: the oldest `length`
  // versions, with the newest content of each offset among them.
  class wce_prefix;
    int          length;
    logic [7:0]  present;
    int unsigned newest[SECTORS];

    function new(wce_version chain[$], int length);
      this.length  = length;
      this.present = 8'h00;
      for (int i = 0; i < length; i++) begin
        present[chain[i].offset] = 1'b1;
        newest[chain[i].offset]  = chain[i].content;
      end
    endfunction
  endclass

  class wce_merge;
    logic [31:0]  unit;
    wce_version   chain[$];
    wce_prefix    candidates[$];
    merge_state_e state;
    action_e      action;
    logic [7:0]   fill_mask;
    logic [7:0]   program_mask;
    int unsigned  fill_content[SECTORS];
    int           fill_beats;
    int           beat;
  endclass

  class wce_read;
    logic [31:0] unit;
    int          offset;
    logic [7:0]  tag;
    longint      accept_edge;
    wce_version  required;
    wce_version  options[$];
    bit          queued;
    bit          started;
    bit          hit;
    int          beat;
  endclass

  // Flash behind all channels: the content of every sector, and what the
  // host wrote last, for the check after the final drain.
  class wce_flash;
    int unsigned next_content;
    int unsigned cells[longint unsigned];
    bit          lost[longint unsigned];
    int unsigned newest_written[longint unsigned];

    function new();
      next_content = 32'h0000_1000;
    endfunction

    function int unsigned new_content();
      next_content++;
      return next_content;
    endfunction

    function int unsigned read(logic [31:0] unit, int offset);
      longint unsigned key;
      key = sector_key(unit, offset);
      if (!cells.exists(key)) begin
        cells[key] = new_content();
      end
      return cells[key];
    endfunction

    function void store(logic [31:0] unit, int offset, int unsigned content);
      longint unsigned key;
      key = sector_key(unit, offset);
      cells[key] = content;
      lost.delete(key);
    endfunction

    // A sector programmed as unreadable holds no content the host wrote.
    function void lose(logic [31:0] unit, int offset);
      longint unsigned key;
      key = sector_key(unit, offset);
      cells[key] = new_content();
      lost[key] = 1'b1;
    endfunction

    function void host_wrote(logic [31:0] unit, int offset, int unsigned content);
      newest_written[sector_key(unit, offset)] = content;
    endfunction

    // A reset drops what the log held; the host writes it again.
    function void forget_host();
      newest_written.delete();
    endfunction

    function string final_check();
      foreach (newest_written[key]) begin
        if (lost.exists(key)) begin
          continue;
        end
        if (!cells.exists(key) || cells[key] != newest_written[key]) begin
          return $sformatf("flash unit %08h offset %0d does not hold the newest version written (content %0d)",
                           key[34:3], key[2:0], newest_written[key]);
        end
      end
      return "";
    endfunction
  endclass

  // Flash channel behind one slice: answers FILL_READ with the sectors from
  // flash, or with the fault that the scenario plans for that request.
  class wce_channel;
    wce_flash   flash;
    fill_beat_t beats[$];
    fill_beat_t stale[$];
    fill_kind_e plan[$];
    int         plan_sector[$];
    int         latency_max;
    int         gap_max;
    int         fault_percent;

    function new(wce_flash flash);
      this.flash         = flash;
      this.latency_max   = 4;
      this.gap_max       = 0;
      this.fault_percent = 0;
    endfunction

    function void clear();
      beats.delete();
      stale.delete();
    endfunction

    // a held late answer waits for the next request and keeps nothing busy
    function bit idle();
      return beats.size() == 0;
    endfunction

    function void plan_fault(fill_kind_e kind, int sector);
      plan.push_back(kind);
      plan_sector.push_back(sector);
    endfunction

    // Beats that belong to no outstanding request.
    function void inject_strays(int count, logic [7:0] tag);
      fill_beat_t beat;
      for (int i = 0; i < count; i++) begin
        beat.data  = content_word(flash.new_content(), i);
        beat.last  = (i == count - 1);
        beat.err   = 1'b0;
        beat.tag   = tag;
        beat.gap   = 1;
        beat.stray = 1'b1;
        beat.fault = 1'b0;
        beats.push_back(beat);
      end
    endfunction

    function fill_kind_e pick_kind(output int sector, input int sector_count);
      fill_kind_e kind;
      kind   = FILL_GOOD;
      sector = sector_count - 1;
      if (plan.size() != 0) begin
        kind   = plan.pop_front();
        sector = plan_sector.pop_front();
      end else if (fault_percent != 0 && $urandom_range(99) < fault_percent) begin
        kind   = fill_kind_e'($urandom_range(int'(FILL_LONG), int'(FILL_ERR)));
        sector = $urandom_range(sector_count - 1);
      end
      if (sector >= sector_count) begin
        sector = sector_count - 1;
      end
      return kind;
    endfunction

    // Build the answer to one FILL_READ and return its kind.
    function fill_kind_e request(logic [31:0] unit, logic [7:0] mask, logic [7:0] tag, int timeout);
      fill_kind_e kind;
      int         fault_index;
      int         offsets[$];
      fill_beat_t answer[$];
      fill_beat_t beat;
      int unsigned content;
      bit         stop;

      for (int k = 0; k < SECTORS; k++) begin
        if (mask[k]) begin
          offsets.push_back(k);
        end
      end
      kind = pick_kind(fault_index, offsets.size());

      stop = 1'b0;
      foreach (offsets[i]) begin
        // only a good, slow or exact answer carries the flash contents
        if (kind == FILL_GOOD || kind == FILL_SLOW || kind == FILL_EXACT) begin
          content = flash.read(unit, offsets[i]);
        end else begin
          content = flash.new_content();
        end
        for (int w = 0; w < SECTOR_WORDS && !stop; w++) begin
          beat.data  = content_word(content, w);
          beat.last  = (w == SECTOR_WORDS - 1);
          beat.err   = 1'b0;
          beat.tag   = tag;
          beat.stray = (kind == FILL_STALE) || (kind == FILL_LATE);
          beat.fault = 1'b0;
          beat.gap   = (gap_max == 0) ? 0 : $urandom_range(gap_max);
          if (i == 0 && w == 0) begin
            beat.gap = $urandom_range(latency_max);
          end
          if (kind == FILL_SLOW && w == 0) begin
            beat.gap = timeout - TIMEOUT_MARGIN;
          end

          // Exact answers count from the edge of the command beat or of the previous beat: each
          // sector's first beat comes FILL_TIMEOUT edges later (in time), or one edge after that.
          if (kind == FILL_EXACT && w == 0) begin
            beat.gap = (timeout > 0) ? timeout - 1 : 0;
          end
          if (kind == FILL_LATE && i == 0 && w == 0) begin
            beat.gap = timeout;
          end
          if (i == fault_index && kind == FILL_ERR && w == SECTOR_WORDS - 1) begin
            beat.err   = 1'b1;
            beat.fault = 1'b1;
            stop       = 1'b1;
          end
          if (i == fault_index && kind == FILL_SHORT && w == 40) begin
            beat.last  = 1'b1;
            beat.fault = 1'b1;
            stop       = 1'b1;
          end
          if (i == fault_index && kind == FILL_LONG && w == SECTOR_WORDS - 1) begin
            beat.last  = 1'b0;
            beat.fault = 1'b1;
            stop       = 1'b1;
          end
          answer.push_back(beat);
        end
      end

      // The 65th beat of a long sector arrives after the failure, so it is
      // a stray. The gap keeps that order clear of the slice's latency.
      if (kind == FILL_LONG) begin
        beat.data  = content_word(flash.new_content(), SECTOR_WORDS);
        beat.last  = 1'b1;
        beat.err   = 1'b0;
        beat.stray = 1'b1;
        beat.fault = 1'b0;
        beat.gap   = FAIL_REPORT_CYCLES;
        answer.push_back(beat);
      end

      if (kind == FILL_TIMEOUT) begin
        answer.delete();
      end
      if (kind == FILL_STALE) begin
        stale = answer;
        answer.delete();
        return kind;
      end

      // a late answer to an earlier request interleaves with this one
      while (stale.size() != 0 || answer.size() != 0) begin
        if (stale.size() != 0) begin
          beats.push_back(stale.pop_front());
        end
        if (answer.size() != 0) begin
          beats.push_back(answer.pop_front());
        end
      end
      return kind;
    endfunction

    // Called once a cycle: counts down the gap ahead of the next beat.
    function bit offer(output fill_beat_t beat);
      if (beats.size() == 0) begin
        return 1'b0;
      end
      if (beats[0].gap > 0) begin
        beats[0].gap--;
        return 1'b0;
      end
      beat = beats[0];
      return 1'b1;
    endfunction

    function fill_beat_t accepted();
      return beats.pop_front();
    endfunction
  endclass

  // Reference of one slice, observed at the slice ports or through the top.
  class wce_slice_model;
    string      name;
    wce_flash   flash;
    wce_channel channel;

    // Benches at the slice see in_linked; through the top a write is
    // visible once its last beat is accepted, since the top holds reads.
    bit link_pulse;

    // Reads accepted up to this many cycles after the last PROGRAM beat may
    // still hit: 2 at the slice, 1 through the top (Interface, Ordering
    // rules and the slice's read window).
    int free_grace;

    // Through the top the fill-error status is read over AXI4-Lite, which
    // adds this many cycles to every status deadline.
    int report_slack;
    int words_per_beat;
    int response_beats;

    // Edges from a read's acceptance to its acceptance at rq_*: 2 through
    // the top (its read buffer and request register), 0 at the slice. A
    // read that reaches rq_* at or before the edge of the last PROGRAM beat
    // is served from the log, and one that reaches it later may miss
    // (Interface, Ordering rules).
    int request_edges;

    // settings as driven
    bit     enable;
    int     watermark;
    int     fill_timeout;
    longint config_edge;

    // log
    wce_version versions[$];
    wce_version live[$];
    wce_version recent_gone[$];
    wce_version link_queue[$];
    wce_version in_flight;
    wce_chain   chains[logic [31:0]];
    wce_history history[longint unsigned];

    // merges
    wce_merge merge;
    longint   previous_end_edge;
    longint   last_end_edge;
    bit       trigger_seen;
    longint   trigger_edge;
    bit       flush_possible;
    bit       flush_definite;
    longint   flush_edge;
    longint   flush_clear_edge;
    int       due_cycles;
    bit       tag_known;
    logic [7:0] last_tag;

    // fill-error status
    fault_state_e fault_state;
    longint       fault_earliest;
    longint       fault_deadline;

    // reads
    wce_read reads[$];
    longint  last_read_edge;

    // counters and the edges of their last events
    int unsigned appends;
    int unsigned merges;
    int unsigned strays;
    int unsigned fill_errors;
    longint      append_event_edge;
    longint      merge_event_edge;
    longint      stray_event_edge;
    longint      fill_error_event_edge;

    function new(string name, wce_flash flash, bit link_pulse, int free_grace, int words_per_beat);
      this.name           = name;
      this.flash          = flash;
      this.channel        = new(flash);
      this.link_pulse     = link_pulse;
      this.free_grace     = free_grace;
      this.report_slack   = 0;
      this.request_edges  = 0;
      this.words_per_beat = words_per_beat;
      this.response_beats = SECTOR_WORDS / words_per_beat;
      this.enable         = 1'b1;
      this.watermark      = 24;
      this.fill_timeout   = 4096;
      reset(0);
    endfunction

    // A reset clears the log, the counters and every transfer in flight.
    function void reset(longint now);
      versions.delete();
      live.delete();
      recent_gone.delete();
      link_queue.delete();
      chains.delete();
      history.delete();
      reads.delete();
      channel.clear();
      in_flight             = null;
      merge                 = null;
      previous_end_edge     = now;
      last_end_edge         = -1;
      trigger_seen          = 1'b0;
      trigger_edge          = now;
      flush_possible        = 1'b0;
      flush_definite        = 1'b0;
      flush_edge            = -1;
      flush_clear_edge      = now;
      due_cycles            = 0;
      tag_known             = 1'b0;
      last_tag              = 8'h00;
      fault_state           = FAULT_NONE;
      fault_earliest        = 0;
      fault_deadline        = 0;
      last_read_edge        = now;
      appends               = 0;
      merges                = 0;
      strays                = 0;
      fill_errors           = 0;
      append_event_edge     = now;
      merge_event_edge      = now;
      stray_event_edge      = now;
      fill_error_event_edge = now;
      config_edge           = now;
    endfunction

    function string fail(string text);
      return $sformatf("%s: %s", name, text);
    endfunction

    // settings
    function void set_config(bit enable, int watermark, int fill_timeout, longint now);
      if (watermark == 0 || watermark > SLOTS) begin
        watermark = SLOTS;
      end
      if (enable != this.enable || watermark != this.watermark || fill_timeout != this.fill_timeout) begin
        config_edge = now;
      end
      this.enable       = enable;
      this.watermark    = watermark;
      this.fill_timeout = fill_timeout;
    endfunction

    function void flush(longint now);
      flush_possible = 1'b1;
      flush_definite = 1'b1;
      flush_edge     = now;
    endfunction

    // append
    function wce_version open_version(logic [31:0] unit, int offset, longint now);
      wce_version      version;
      longint unsigned key;
      version             = new(unit, offset, versions.size(), flash.new_content());
      version.header_edge = now;
      in_flight           = version;
      versions.push_back(version);
      live.push_back(version);
      if (!chains.exists(unit)) begin
        chains[unit] = new();
      end
      chains[unit].versions.push_back(version);
      key = sector_key(unit, offset);
      if (!history.exists(key)) begin
        history[key] = new();
      end
      history[key].versions.push_back(version);
      append_event_edge = now;
      return version;
    endfunction

    function void close_version(longint now);
      in_flight.accept_edge = now;
      link_queue.push_back(in_flight);
      flash.host_wrote(in_flight.unit, in_flight.offset, in_flight.content);
      in_flight         = null;
      appends++;
      append_event_edge = now;
    endfunction

    // A slice links sectors in arrival order.
    function string link(longint now);
      if (link_queue.size() == 0) begin
        return fail("in_linked with no sector waiting for its link");
      end
      link_queue[0].link_edge = now;
      void'(link_queue.pop_front());
      append_event_edge = now;
      return "";
    endfunction

    function bit visible_before(wce_version version, longint now);
      if (link_pulse) begin
        return version.link_edge >= 0 && version.link_edge < now;
      end
      return version.accept_edge >= 0 && version.accept_edge < now;
    endfunction

    // A read accepted now reaches rq_* after the last PROGRAM beat that
    // takes this version, so it may miss the version, and after the grace it
    // must: order free in between.
    function bit leaving_at(wce_version version, longint now);
      return version.gone_edge >= 0 && now + request_edges > version.gone_edge;
    endfunction

    function bit gone_at(wce_version version, longint now);
      return version.gone_edge >= 0 && now > version.gone_edge + free_grace;
    endfunction

    // occupancy bounds
    function bit unit_read_outstanding(logic [31:0] unit);
      foreach (reads[i]) begin
        if (reads[i].unit == unit) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void prune_gone(longint now);
      wce_version kept[$];
      foreach (recent_gone[i]) begin
        if (now - recent_gone[i].gone_edge <= SLOT_FREE_CYCLES || unit_read_outstanding(recent_gone[i].unit)) begin
          kept.push_back(recent_gone[i]);
        end
      end
      recent_gone = kept;
    endfunction

    function int occupancy_upper();
      return live.size() + recent_gone.size();
    endfunction

    function int occupancy_lower(longint now);
      int count;
      count = 0;
      foreach (live[i]) begin
        if (link_pulse && live[i].link_edge >= 0) begin
          count++;
        end
        if (!link_pulse && live[i].accept_edge >= 0 && now - live[i].accept_edge > SECTOR_WORDS) begin
          count++;
        end
      end
      return count;
    endfunction

    // live entries, counting a possible younger entry of the unit under merge
    function int entries_upper();
      bit units[logic [31:0]];
      foreach (live[i]) begin
        units[live[i].unit] = 1'b1;
      end
      foreach (recent_gone[i]) begin
        units[recent_gone[i].unit] = 1'b1;
      end
      return units.num() + 1;
    endfunction

    function bit entry_free();
      return entries_upper() < CHAIN_ENTRIES_MIN;
    endfunction

    // Slot of allocation `index`: its last occupant is the version
    // allocated one lap of the log earlier. The next header takes the slot
    // of index versions.size(), and a sector in flight keeps its own.
    function bit slot_free(int index, longint now);
      wce_version previous;
      if (index < SLOTS) begin
        return 1'b1;
      end
      previous = versions[index - SLOTS];
      if (previous.gone_edge < 0 || now - previous.gone_edge <= SLOT_FREE_CYCLES) begin
        return 1'b0;
      end
      return !unit_read_outstanding(previous.unit);
    endfunction

    // Every handle test stands in a statement of its own, since Verilator
    // 5.046 gets a null comparison wrong inside a longer logical expression.
    function bit merge_open();
      if (merge == null) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit merge_in(merge_state_e state);
      if (merge == null) begin
        return 1'b0;
      end
      return merge.state == state;
    endfunction

    function int merge_beat();
      if (merge == null) begin
        return 0;
      end
      return merge.beat;
    endfunction

    function bit sector_in_flight();
      if (in_flight == null) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Free slots from the head onwards; slot s last held the newest
    // version whose allocation index is s modulo 32.
    function int free_slots_ahead();
      int         count;
      int         index;
      wce_version previous;
      count = 0;
      for (int step = 0; step < SLOTS; step++) begin
        index = versions.size() + step - SLOTS;
        if (index >= 0) begin
          previous = versions[index];
          if (previous.gone_edge < 0) begin
            return count;
          end
        end
        count++;
      end
      return count;
    endfunction

    // A fault holds merges until software acts; the clear of the status may
    // be seen later than the action through the top.
    function bit error_pending();
      if (fault_state == FAULT_AWAITED || fault_state == FAULT_REPORTED) begin
        return 1'b1;
      end
      if (!merge_in(MERGE_FAILED)) begin
        return 1'b0;
      end
      return merge.action == ACTION_NONE;
    endfunction

    // merge start
    function string start_merge(longint now, logic [31:0] unit);
      wce_prefix prefix;
      longint    start_lower;
      int        shortest;
      int        longest;

      if (!trigger_seen) begin
        return fail($sformatf("merge of unit %08h started with no trigger since edge %0d", unit, previous_end_edge));
      end
      if (live.size() == 0) begin
        return fail($sformatf("merge of unit %08h with an empty log", unit));
      end
      if (live[0].unit != unit) begin
        return fail($sformatf("merge of unit %08h, but the tail slot holds unit %08h", unit, live[0].unit));
      end

      merge            = new();
      merge.unit       = unit;
      merge.chain      = chains[unit].versions;
      merge.action     = ACTION_NONE;
      merge.fill_beats = 0;
      merge.beat       = 0;

      // A merge takes the versions linked before it started, and the start
      // lies after the previous merge's end and after its trigger could hold.
      // A fresh merge also waits for an append of its unit whose header the
      // slice took before the start, so that version joins it too.
      start_lower = (trigger_edge > previous_end_edge) ? trigger_edge : previous_end_edge;
      shortest    = 1;
      longest     = 0;
      foreach (merge.chain[i]) begin
        if (merge.chain[i].link_edge >= 0 && merge.chain[i].link_edge <= start_lower) begin
          shortest = i + 1;
        end
        if (link_pulse && merge.chain[i].header_edge >= 0 && merge.chain[i].header_edge < start_lower) begin
          shortest = i + 1;
        end
        if (visible_before(merge.chain[i], now) && longest == i) begin
          longest = i + 1;
        end
      end
      for (int length = shortest; length <= longest; length++) begin
        prefix = new(merge.chain, length);
        merge.candidates.push_back(prefix);
      end
      if (longest == 0) begin
        return fail($sformatf("merge of unit %08h before its tail version was linked", unit));
      end
      if (merge.candidates.size() == 0) begin
        return fail($sformatf("merge of unit %08h leaves out %0d versions linked or in flight before its start",
                              unit, shortest - longest));
      end
      return "";
    endfunction

    function void keep_present(logic [7:0] present);
      wce_prefix kept[$];
      foreach (merge.candidates[i]) begin
        if (merge.candidates[i].present == present) begin
          kept.push_back(merge.candidates[i]);
        end
      end
      merge.candidates = kept;
    endfunction

    function string describe_chain();
      string text;
      text = "";
      foreach (merge.chain[i]) begin
        text = {text, $sformatf(" %0d:%0d", merge.chain[i].offset, merge.chain[i].content)};
      end
      return text;
    endfunction

    function string check_tag(logic [7:0] tag);
      if (tag_known && tag != last_tag + 8'd1) begin
        return fail($sformatf("FILL_READ tag %0d follows tag %0d", tag, last_tag));
      end
      tag_known = 1'b1;
      last_tag  = tag;
      return "";
    endfunction

    function string fill_read(longint now, logic [31:0] unit, logic [7:0] mask, logic [7:0] tag);
      fill_kind_e kind;
      string      error;
      if (mask == 8'h00) begin
        return fail($sformatf("FILL_READ of unit %08h with an empty mask", unit));
      end
      error = check_tag(tag);
      if (error != "") begin
        return error;
      end
      merge.fill_mask  = mask;
      merge.fill_beats = 0;
      merge.state      = MERGE_FILLING;
      for (int k = 0; k < SECTORS; k++) begin
        if (mask[k]) begin
          merge.fill_content[k] = flash.read(unit, k);
        end
      end
      kind = channel.request(unit, mask, tag, fill_timeout);
      if (kind == FILL_TIMEOUT || kind == FILL_STALE) begin
        expect_failure(now + fill_timeout - TIMEOUT_MARGIN, now + fill_timeout + FAIL_REPORT_CYCLES);
      end

      // The late beat's edge ends the fill, and the whole answer comes as strays.
      if (kind == FILL_LATE) begin
        expect_failure(now + fill_timeout + 1, now + fill_timeout + FAIL_REPORT_CYCLES);
      end
      return "";
    endfunction

    function void begin_program(logic [7:0] mask);
      merge.state        = MERGE_PROGRAMMING;
      merge.program_mask = mask;
      merge.beat         = 0;
    endfunction

    // command beats
    function string command_beat(longint now, logic [63:0] data, bit last);
      logic [31:0] unit;
      logic [7:0]  mask;
      logic [7:0]  tag;
      bit          is_program;
      string       error;

      unit    = data[31:0];
      mask    = data[39:32];
      tag     = data[47:40];
      is_program = data[48];
      if (data[63:49] != 0) begin
        return fail($sformatf("command beat %016h has reserved bits set", data));
      end
      if (is_program && (last || tag != 8'h00)) begin
        return fail($sformatf("PROGRAM command beat %016h with last or a tag", data));
      end
      if (!is_program && !last) begin
        return fail("FILL_READ command beat without last");
      end

      if (merge == null) begin
        if (fault_state == FAULT_AWAITED || fault_state == FAULT_REPORTED) begin
          return fail("merge started while the fill error is pending");
        end
        error = start_merge(now, unit);
        if (error != "") begin
          return error;
        end
        if (is_program) begin
          if (mask != 8'h00) begin
            return fail($sformatf("PROGRAM of unit %08h with mask %02h and no failed fill", unit, mask));
          end
          keep_present(8'hFF);
          if (merge.candidates.size() == 0) begin
            return fail($sformatf("PROGRAM of unit %08h without FILL_READ, but its chain%s lacks sectors", unit, describe_chain()));
          end
          begin_program(8'h00);
          return "";
        end
        keep_present(~mask);
        if (merge.candidates.size() == 0) begin
          return fail($sformatf("FILL_READ of unit %08h mask %02h fits no cut of its chain%s", unit, mask, describe_chain()));
        end
        return fill_read(now, unit, mask, tag);
      end

      if (unit != merge.unit) begin
        return fail($sformatf("command for unit %08h while unit %08h is merging", unit, merge.unit));
      end
      case (merge.state)
        MERGE_PROGRAMMING: begin
          return fail("command beat inside a PROGRAM");
        end
        MERGE_FILLING: begin
          return fail($sformatf("command beat before the fill of unit %08h arrived (%0d beats)", unit, merge.fill_beats));
        end
        MERGE_FILLED: begin
          if (!is_program || mask != 8'h00) begin
            return fail($sformatf("after its fill, unit %08h needs PROGRAM with mask 0, not %016h", unit, data));
          end
          begin_program(8'h00);
          return "";
        end
        default: begin
          if (merge.action == ACTION_NONE) begin
            return fail($sformatf("command for unit %08h while its fill error is pending", unit));
          end
          if (merge.action == ACTION_RETRY) begin
            if (is_program || mask != merge.fill_mask) begin
              return fail($sformatf("retry of unit %08h needs FILL_READ mask %02h, not %016h", unit, merge.fill_mask, data));
            end
            merge.action = ACTION_NONE;
            return fill_read(now, unit, mask, tag);
          end
          if (!is_program || mask != merge.fill_mask) begin
            return fail($sformatf("skip of unit %08h needs PROGRAM mask %02h, not %016h", unit, merge.fill_mask, data));
          end
          merge.action = ACTION_NONE;
          begin_program(mask);
          return "";
        end
      endcase
    endfunction

    function int unsigned expected_content(wce_prefix prefix, int offset);
      if (prefix.present[offset]) begin
        return prefix.newest[offset];
      end
      return merge.fill_content[offset];
    endfunction

    function string program_data(longint now, logic [63:0] data, bit last);
      int        offset;
      int        word;
      wce_prefix kept[$];
      wce_prefix first;

      offset = merge.beat / SECTOR_WORDS;
      word   = merge.beat % SECTOR_WORDS;
      if (!merge.program_mask[offset]) begin
        first = merge.candidates[0];
        foreach (merge.candidates[i]) begin
          if (data == content_word(expected_content(merge.candidates[i], offset), word)) begin
            kept.push_back(merge.candidates[i]);
          end
        end
        if (kept.size() == 0) begin
          return fail($sformatf("PROGRAM unit %08h offset %0d word %0d is %016h, expected %016h (content %0d; chain%s)",
                                merge.unit, offset, word, data,
                                content_word(expected_content(first, offset), word),
                                expected_content(first, offset), describe_chain()));
        end
        merge.candidates = kept;
      end
      if (last != (merge.beat == UNIT_WORDS - 1)) begin
        return fail($sformatf("PROGRAM unit %08h beat %0d has last = %0b", merge.unit, merge.beat, last));
      end
      merge.beat++;
      if (merge.beat == UNIT_WORDS) begin
        finish_merge(now);
      end
      return "";
    endfunction

    // The last PROGRAM beat: the cut of the chain leaves the log, and flash
    // holds the unit.
    function void finish_merge(longint now);
      wce_prefix  prefix;
      wce_version kept[$];
      prefix = merge.candidates[0];
      for (int i = 0; i < prefix.length; i++) begin
        merge.chain[i].gone_edge = now;
        recent_gone.push_back(merge.chain[i]);
        void'(chains[merge.unit].versions.pop_front());
      end
      if (chains[merge.unit].versions.size() == 0) begin
        chains.delete(merge.unit);
      end
      foreach (live[i]) begin
        if (live[i].gone_edge < 0) begin
          kept.push_back(live[i]);
        end
      end
      live = kept;
      // a filled sector goes back to flash as it was read, lost or not
      for (int k = 0; k < SECTORS; k++) begin
        if (merge.program_mask[k]) begin
          flash.lose(merge.unit, k);
        end else if (prefix.present[k]) begin
          flash.store(merge.unit, k, prefix.newest[k]);
        end
      end
      merges++;
      merge_event_edge  = now;
      previous_end_edge = now;
      last_end_edge     = now;
      trigger_seen      = 1'b0;
      merge             = null;
    endfunction

    function string prog_beat(longint now, logic [63:0] data, bit cmd, bit last);
      if (cmd) begin
        return command_beat(now, data, last);
      end
      if (!merge_in(MERGE_PROGRAMMING)) begin
        return fail($sformatf("program data beat %016h with no PROGRAM command", data));
      end
      return program_data(now, data, last);
    endfunction

    // fill stream
    function void expect_failure(longint earliest, longint deadline);
      merge.state    = MERGE_FAILED;
      merge.action   = ACTION_NONE;
      fault_state    = FAULT_AWAITED;
      fault_earliest = earliest;
      fault_deadline = deadline + report_slack;
    endfunction

    function string fill_beat(longint now, fill_beat_t beat);
      if (beat.stray) begin
        strays++;
        stray_event_edge = now;
        return "";
      end
      if (!merge_in(MERGE_FILLING)) begin
        return fail("fill beat accepted with no fill outstanding in the model");
      end
      merge.fill_beats++;
      if (beat.fault) begin
        expect_failure(now, now + FAIL_REPORT_CYCLES);
        return "";
      end
      if (merge.fill_beats == SECTOR_WORDS * popcount8(merge.fill_mask)) begin
        merge.state = MERGE_FILLED;
      end
      return "";
    endfunction

    // ERR_ACTION; with no fill error it does nothing
    function void err_action(longint now, bit skip);
      if (fault_state != FAULT_REPORTED) begin
        return;
      end
      fault_state    = FAULT_CLEARING;
      fault_deadline = now + SETTLE_CYCLES + report_slack;
      merge.action   = skip ? ACTION_SKIP : ACTION_RETRY;
    endfunction

    // reads
    // A queued read was accepted while an earlier read was outstanding, so
    // its lookup in the slice may come later than request_edges.
    function void read_accept(logic [31:0] unit, int offset, logic [7:0] tag, longint now, bit queued = 1'b0);
      wce_read         read;
      wce_history      sector;
      longint unsigned key;
      read             = new();
      read.unit        = unit;
      read.offset      = offset;
      read.tag         = tag;
      read.accept_edge = now;
      read.required    = null;
      read.queued      = queued;
      read.started     = 1'b0;
      read.beat        = 0;
      key              = sector_key(unit, offset);
      if (history.exists(key)) begin
        sector = history[key];
        foreach (sector.versions[i]) begin
          if (visible_before(sector.versions[i], now) && !leaving_at(sector.versions[i], now)) begin
            read.required = sector.versions[i];
          end
        end
      end
      reads.push_back(read);
    endfunction

    // A read returns the newest version visible at its acceptance, or a
    // newer one written before its first beat (order free), from the log.
    function void read_options(wce_read read, longint now);
      longint unsigned key;
      bit              reached;
      wce_history      sector;
      wce_version      version;
      key     = sector_key(read.unit, read.offset);
      reached = (read.required == null);
      if (!history.exists(key)) begin
        return;
      end
      sector = history[key];
      foreach (sector.versions[i]) begin
        version = sector.versions[i];
        if (version == read.required) begin
          reached = 1'b1;
        end
        if (reached && !gone_at(version, read.accept_edge) && version.accept_edge >= 0 && version.accept_edge < now) begin
          read.options.push_back(version);
        end
      end
    endfunction

    // A read that the log holds a version for may miss once it reaches rq_*
    // after the last PROGRAM beat that takes that version, request_edges
    // after its acceptance: through the top a read accepted one cycle
    // before that beat, at the slice one accepted a cycle after it. A queued
    // read looks up after the earlier reads, and before its own first beat.
    // A miss of a read that reached rq_* at or before that beat fails
    // (Interface, Ordering rules).
    function bit miss_allowed(wce_read read, longint now);
      longint ended;
      ended = read.required.gone_edge;
      if (ended < 0) begin
        return 1'b0;
      end
      if (read.queued) begin
        return ended < now;
      end
      return read.accept_edge + request_edges > ended;
    endfunction

    function string describe_read(wce_read read);
      return $sformatf("read unit %08h offset %0d tag %0d accepted at edge %0d", read.unit, read.offset, read.tag, read.accept_edge);
    endfunction

    function string read_beat(longint now, logic [127:0] data, logic [7:0] tag, bit hit, bit last);
      wce_read    read;
      wce_version kept[$];
      logic [63:0] word;
      int          index;

      if (reads.size() == 0) begin
        return fail("read data with no read outstanding");
      end
      read = reads[0];
      if (tag != read.tag) begin
        return fail($sformatf("%s: response carries tag %0d", describe_read(read), tag));
      end
      if (!read.started) begin
        read.started = 1'b1;
        read.hit     = hit;
        read_options(read, now);
      end
      if (hit != read.hit) begin
        return fail($sformatf("%s: hit changes within the response", describe_read(read)));
      end

      if (!hit) begin
        if (read.required != null) begin
          if (!miss_allowed(read, now)) begin
            return fail($sformatf("%s: miss, but the log holds content %0d", describe_read(read), read.required.content));
          end
        end
        if (data != 0 || !last) begin
          return fail($sformatf("%s: miss beat with data %032h last %0b", describe_read(read), data, last));
        end
        void'(reads.pop_front());
        last_read_edge = now;
        return "";
      end

      for (int i = 0; i < words_per_beat; i++) begin
        index = read.beat * words_per_beat + i;
        word  = data[64 * i +: 64];
        kept.delete();
        foreach (read.options[j]) begin
          if (word == content_word(read.options[j].content, index)) begin
            kept.push_back(read.options[j]);
          end
        end
        if (kept.size() == 0) begin
          if (read.required != null) begin
            return fail($sformatf("%s: word %0d is %016h, expected %016h (content %0d) or newer",
                                  describe_read(read), index, word,
                                  content_word(read.required.content, index), read.required.content));
          end
          return fail($sformatf("%s: word %0d is %016h and matches no version the log may hold (%0d allowed)",
                                describe_read(read), index, word, read.options.size()));
        end
        read.options = kept;
      end
      read.beat++;
      if (last != (read.beat == response_beats)) begin
        return fail($sformatf("%s: beat %0d has last = %0b", describe_read(read), read.beat - 1, last));
      end
      if (last) begin
        void'(reads.pop_front());
        last_read_edge = now;
      end
      return "";
    endfunction

    // trigger and liveness, once a cycle
    function string tick(longint now, bit ingress_refused, int refused_cycles, bit prog_ready);
      bit settled;
      bit possible;
      bit definite;
      bit idle;
      int upper;
      int lower;

      prune_gone(now);
      upper   = occupancy_upper();
      lower   = occupancy_lower(now);
      settled = now - config_edge > SETTLE_CYCLES;

      if (flush_possible && upper == 0) begin
        flush_possible   = 1'b0;
        flush_clear_edge = now;
      end
      if (flush_definite && lower == 0) begin
        flush_definite = 1'b0;
      end

      // Any cycle in which a merge could start by the specification's rule.
      possible = (enable || !settled) && !error_pending()
               && (upper >= watermark || flush_possible || upper >= SLOTS || !entry_free()
                   || ingress_refused || !settled);

      // At the slice a merge starts only on a linked tail slot, so a
      // trigger that outlives the previous merge in an empty log starts none.
      if (link_pulse && lower == 0) begin
        possible = 1'b0;
      end
      if (possible && !trigger_seen) begin
        trigger_seen = 1'b1;
        trigger_edge = now;
      end

      // Cycles in which a merge must be under way.
      idle     = !merge_open() && reads.size() == 0;
      definite = enable && settled && !error_pending() && idle
               && (lower >= watermark || (flush_definite && now > flush_edge + SETTLE_CYCLES && lower > 0)
                   || refused_cycles > SETTLE_CYCLES);
      if (!definite) begin
        due_cycles = 0;
      end else if (prog_ready) begin
        due_cycles++;
      end
      if (due_cycles > MERGE_START_CYCLES) begin
        return fail($sformatf("no merge started for %0d cycles (occupancy at least %0d, watermark %0d, flush %0b, ingress refused %0d cycles)",
                              due_cycles, lower, watermark, flush_definite, refused_cycles));
      end
      return "";
    endfunction

    function bit quiescent(longint now);
      return !sector_in_flight() && link_queue.size() == 0 && recent_gone.size() == 0 && reads.size() == 0
          && now - append_event_edge > SETTLE_CYCLES && now - last_read_edge > SETTLE_CYCLES
          && (last_end_edge < 0 || now - last_end_edge > SLOT_FREE_CYCLES);
    endfunction

    // The fill-error status follows the faults that the channel injected.
    function string check_fill_error(longint now, bit fill_error);
      case (fault_state)
        FAULT_NONE: begin
          if (fill_error) begin
            return fail("fill error set with no fill fault");
          end
        end
        FAULT_AWAITED: begin
          if (fill_error) begin
            if (now < fault_earliest) begin
              return fail($sformatf("fill error at edge %0d, before the time-out could expire at %0d", now, fault_earliest));
            end
            fault_state           = FAULT_REPORTED;
            fill_errors++;
            fill_error_event_edge = now;
          end else if (now > fault_deadline) begin
            return fail($sformatf("fill fault not reported by edge %0d", fault_deadline));
          end
        end
        FAULT_REPORTED: begin
          if (!fill_error) begin
            return fail("fill error cleared with no ERR_ACTION");
          end
        end
        default: begin
          if (!fill_error) begin
            fault_state = FAULT_NONE;
          end else if (now > fault_deadline) begin
            return fail("fill error not cleared by ERR_ACTION");
          end
        end
      endcase
      return "";
    endfunction

    function string check_status(longint now, slice_status_t status);
      string error;
      error = check_fill_error(now, status.fill_error);
      if (error != "") begin
        return error;
      end

      // flush pending
      if (flush_definite && now > flush_edge + SETTLE_CYCLES && !status.flush_pending) begin
        return fail("flush pending dropped while the log holds sectors");
      end
      if (!flush_possible && now - flush_clear_edge > SETTLE_CYCLES && status.flush_pending
          && (flush_edge < 0 || now - flush_edge > SETTLE_CYCLES)) begin
        return fail("flush pending with an empty log");
      end

      // merge busy while a PROGRAM streams
      if (merge_in(MERGE_PROGRAMMING) && merge_beat() > SETTLE_CYCLES
          && merge_beat() < UNIT_WORDS - SETTLE_CYCLES && !status.merge_busy) begin
        return fail("merge busy low during a PROGRAM");
      end

      // counters
      if (now - append_event_edge > SETTLE_CYCLES && !sector_in_flight() && link_queue.size() == 0
          && status.appends != appends % 65536) begin
        return fail($sformatf("appends counter %0d, expected %0d", status.appends, appends % 65536));
      end
      if (now - merge_event_edge > SETTLE_CYCLES && status.merges != merges % 65536) begin
        return fail($sformatf("merges counter %0d, expected %0d", status.merges, merges % 65536));
      end
      if (now - stray_event_edge > SETTLE_CYCLES && status.strays != strays % 65536) begin
        return fail($sformatf("strays counter %0d, expected %0d", status.strays, strays % 65536));
      end
      if (fault_state != FAULT_AWAITED && now - fill_error_event_edge > SETTLE_CYCLES
          && status.fill_errors != fill_errors % 65536) begin
        return fail($sformatf("fill errors counter %0d, expected %0d", status.fill_errors, fill_errors % 65536));
      end

      // occupancy and idle status once nothing moves
      if (quiescent(now)) begin
        if (status.occupancy != live.size()) begin
          return fail($sformatf("occupancy %0d, expected %0d", status.occupancy, live.size()));
        end
        if (live.size() == 0 && !merge_open() && status.merge_busy) begin
          return fail("merge busy with an empty log");
        end
      end
      return "";
    endfunction

    function bit drained();
      return live.size() == 0 && !merge_open() && !sector_in_flight() && reads.size() == 0 && channel.idle();
    endfunction

    function string describe();
      return $sformatf("%s: %0d live versions, merge %s, %0d reads outstanding, fault state %0d",
                       name, live.size(), (merge == null) ? "none" : $sformatf("unit %08h state %0d", merge.unit, merge.state),
                       reads.size(), fault_state);
    endfunction
  endclass

  // Reference of the top: eight slices behind the hash, one flash.
  class wce_top_model;
    wce_flash       flash;
    wce_slice_model slices[8];
    int             host_slice;
    int             response_slice;

    function new();
      flash = new();
      for (int n = 0; n < 8; n++) begin
        slices[n]              = new($sformatf("slice %0d", n), flash, 1'b0, 1, 2);
        slices[n].report_slack = 200;
        slices[n].request_edges = 2;
      end
      host_slice     = -1;
      response_slice = -1;
    endfunction

    function void reset(longint now);
      for (int n = 0; n < 8; n++) begin
        slices[n].reset(now);
      end
      flash.forget_host();
      host_slice     = -1;
      response_slice = -1;
    endfunction

    function wce_version host_header(logic [31:0] unit, int offset, longint now);
      host_slice = unit_hash(unit);
      return slices[host_slice].open_version(unit, offset, now);
    endfunction

    function void host_last(longint now);
      slices[host_slice].close_version(now);
      host_slice = -1;
    endfunction

    // A read accepted while another is outstanding may wait behind it in
    // the top's read buffer and request register, or in its slice.
    function void read_accept(logic [31:0] unit, int offset, logic [7:0] tag, longint now);
      slices[unit_hash(unit)].read_accept(unit, offset, tag, now, !reads_idle());
    endfunction

    // The host matches responses by tag; one slice answers in request order.
    function string read_beat(longint now, logic [127:0] data, logic [7:0] tag, bit hit, bit last);
      string error;
      if (response_slice < 0) begin
        for (int n = 0; n < 8; n++) begin
          if (slices[n].reads.size() != 0 && slices[n].reads[0].tag == tag) begin
            response_slice = n;
          end
        end
      end
      if (response_slice < 0) begin
        for (int n = 0; n < 8; n++) begin
          foreach (slices[n].reads[i]) begin
            if (slices[n].reads[i].tag == tag) begin
              return $sformatf("slice %0d: response tag %0d overtakes %0d earlier reads of its slice", n, tag, i);
            end
          end
        end
        return $sformatf("response with tag %0d that no outstanding read carries", tag);
      end
      error = slices[response_slice].read_beat(now, data, tag, hit, last);
      if (last) begin
        response_slice = -1;
      end
      return error;
    endfunction

    function bit reads_idle();
      for (int n = 0; n < 8; n++) begin
        if (slices[n].reads.size() != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit drained();
      for (int n = 0; n < 8; n++) begin
        if (!slices[n].drained()) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

endpackage
