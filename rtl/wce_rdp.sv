// Read path: serves host reads one at a time, in request order. A request
// is looked up in the chain index and its chains are walked newest-first,
// one slot a cycle, the young entry before the merging one. The 64 words of
// the slot found, or a single zero beat for a miss, pass a fixed-latency tag
// pipeline into a small return FIFO, and a word is issued only when the FIFO
// has room for it, so rr_ready may stop the return at any beat.
module wce_rdp
  import wce_pkg::*;
#(
  parameter int CHAIN_ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(CHAIN_ENTRIES)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // read request
  input  logic                     rq_valid,
  output logic                     rq_ready,
  input  logic [31:0]              rq_unit,
  input  logic [2:0]               rq_offset,
  input  logic [7:0]               rq_tag,

  // read return
  output logic                     rr_valid,
  input  logic                     rr_ready,
  output logic [63:0]              rr_data,
  output logic [7:0]               rr_tag,
  output logic                     rr_hit,
  output logic                     rr_last,

  // chain index lookup
  output logic [31:0]              rd_unit,
  input  logic                     rd_young_hit,
  input  logic [ENTRY_BITS-1:0]    rd_young_entry,
  input  logic [SLOT_BITS-1:0]     rd_young_newest,
  input  logic                     rd_old_hit,
  input  logic [ENTRY_BITS-1:0]    rd_old_entry,
  input  logic [SLOT_BITS-1:0]     rd_old_newest,
  input  logic [CHAIN_ENTRIES-1:0] rd_valid,

  // slot walk
  output logic [SLOT_BITS-1:0]     rd_slot,
  input  logic [2:0]               rd_offset,
  input  logic                     rd_previous_valid,
  input  logic [SLOT_BITS-1:0]     rd_previous,

  // log store host read
  output logic                     hr_valid,
  output logic [SLOT_BITS-1:0]     hr_slot,
  output logic [WORD_BITS-1:0]     hr_word,
  input  logic                     hr_grant,
  input  logic                     hr_rvalid,
  input  logic [63:0]              hr_rdata,

  // pins
  output logic                     pin_young_valid,
  output logic [ENTRY_BITS-1:0]    pin_young_entry,
  output logic                     pin_old_valid,
  output logic [ENTRY_BITS-1:0]    pin_old_entry
);

  // Words reserved from issue to return: the issue register, the tag
  // pipeline, the FIFO and the output buffer. A credit comes back in the
  // cycle after its word's drain, and seven cover that six-cycle round trip,
  // so reads run at one word a cycle. The output buffer holds two of them.
  localparam int RETURN_CREDITS = LOG_READ_LATENCY + 4;
  localparam int FIFO_DEPTH     = RETURN_CREDITS - 2;
  localparam int FIFO_BITS      = $clog2(FIFO_DEPTH);
  localparam int CREDIT_BITS    = $clog2(RETURN_CREDITS + 1);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    CHECK,
    WALK,
    STREAM
  } read_state_t;

  read_state_t state;

  // request register
  logic [31:0] request_unit;
  logic [2:0]  request_offset;
  logic [7:0]  request_tag;
  logic        accept;

  assign accept  = rq_valid && rq_ready;
  assign rd_unit = request_unit;

  always_ff @(posedge clk) begin
    if (accept) begin
      request_unit   <= rq_unit;
      request_offset <= rq_offset;
      request_tag    <= rq_tag;
    end
  end

  // lookup result
  logic                  young_hit;
  logic [ENTRY_BITS-1:0] young_entry;
  logic                  old_hit;
  logic [ENTRY_BITS-1:0] old_entry;
  logic [SLOT_BITS-1:0]  old_newest;
  logic                  old_live;
  logic                  on_old;
  logic [ENTRY_BITS-1:0] cursor_entry;
  logic [SLOT_BITS-1:0]  cursor;

  // step decision
  // A merge end may free an entry at the edge that registers the lookup,
  // so the check cycle reads the valid bits of the entries found again.
  // A unit field changes only when its entry opens, which takes a cycle
  // with valid low, so a valid bit still high here also proves the unit.
  // From the lookup edge on, the pins keep both entries.
  logic checking;
  logic first_live;
  logic old_usable;
  logic cursor_live;
  logic found;
  logic go_previous;
  logic go_old;
  logic missed;

  assign rd_slot     = cursor;
  assign checking    = (state == CHECK);
  assign first_live  = (young_hit || old_hit) && rd_valid[cursor_entry];
  assign old_usable  = checking ? (old_hit && rd_valid[old_entry]) : old_live;
  assign cursor_live = checking ? first_live : 1'b1;
  assign found       = cursor_live && (rd_offset == request_offset);
  assign go_previous = cursor_live && !found && rd_previous_valid;
  assign go_old      = !found && !go_previous && !on_old && old_usable;
  assign missed      = !found && !go_previous && !go_old;

  // issue register
  logic                   issue_valid;
  logic                   issue_miss;
  logic                   issue_last;
  logic                   issue_advance;
  logic                   issue_open;
  logic [CREDIT_BITS-1:0] credits_used;
  logic                   can_issue;
  logic                   stepping;
  logic                   issue_first;
  logic                   issue_miss_now;
  logic [WORD_BITS-1:0]   next_word;
  logic                   stream_miss;
  logic                   stream_done;
  logic                   issue_stream;
  logic                   issue_load;

  assign hr_valid      = issue_valid && !issue_miss;
  assign issue_advance = issue_valid && (issue_miss || hr_grant);
  assign issue_open    = !issue_valid || issue_advance;
  assign can_issue     = issue_open && (credits_used < CREDIT_BITS'(RETURN_CREDITS));

  assign stepping       = (state == CHECK) || (state == WALK);
  assign issue_first    = stepping && found && can_issue;
  assign issue_miss_now = stepping && missed && can_issue;
  assign issue_stream   = (state == STREAM) && !stream_done && can_issue;
  assign issue_load     = issue_first || issue_miss_now || issue_stream;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      rq_ready    <= 1'b0;
      next_word   <= '0;
      stream_miss <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          rq_ready <= !accept;
          if (accept) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= CHECK;
        end
        CHECK, WALK: begin
          if (found || missed) begin
            state       <= STREAM;
            stream_miss <= missed;
            stream_done <= issue_miss_now;
            next_word   <= issue_first ? WORD_BITS'(1) : '0;
          end else begin
            state <= WALK;
          end
        end
        STREAM: begin
          if (issue_stream) begin
            next_word   <= next_word + 1'b1;
            stream_done <= stream_miss || (next_word == WORD_BITS'(WORDS_PER_SECTOR - 1));
          end
          if (issue_advance && issue_last) begin
            state    <= IDLE;
            rq_ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // lookup registers and walk cursor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      young_hit    <= 1'b0;
      young_entry  <= '0;
      old_hit      <= 1'b0;
      old_entry    <= '0;
      old_newest   <= '0;
      old_live     <= 1'b0;
      on_old       <= 1'b0;
      cursor_entry <= '0;
      cursor       <= '0;
    end else begin
      if (state == LOOKUP) begin
        young_hit    <= rd_young_hit;
        young_entry  <= rd_young_entry;
        old_hit      <= rd_old_hit;
        old_entry    <= rd_old_entry;
        old_newest   <= rd_old_newest;
        on_old       <= !rd_young_hit;
        cursor_entry <= rd_young_hit ? rd_young_entry : rd_old_entry;
        cursor       <= rd_young_hit ? rd_young_newest : rd_old_newest;
      end
      if (checking) begin
        old_live <= old_usable;
      end
      if (stepping && go_previous) begin
        cursor <= rd_previous;
      end
      if (stepping && go_old) begin
        cursor       <= old_newest;
        cursor_entry <= old_entry;
        on_old       <= 1'b1;
      end
    end
  end

  // pins
  logic pinning;

  assign pinning         = stepping || (state == STREAM);
  assign pin_young_valid = pinning && young_hit;
  assign pin_young_entry = young_entry;
  assign pin_old_valid   = pinning && old_hit;
  assign pin_old_entry   = old_entry;

  // issue register load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_miss  <= 1'b0;
      issue_last  <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= 1'b1;
      issue_miss  <= issue_miss_now || (issue_stream && stream_miss);
      issue_last  <= issue_miss_now || (issue_stream && stream_miss)
                  || (issue_stream && (next_word == WORD_BITS'(WORDS_PER_SECTOR - 1)));
    end else if (issue_advance) begin
      issue_valid <= 1'b0;
    end
  end

  // The cursor stays on the slot found for the whole stream, and the
  // issue register is empty while the walk moves it, so the slot follows
  // the cursor in every cycle.
  always_ff @(posedge clk) begin
    hr_slot <= cursor;
    if (issue_load) begin
      hr_word <= issue_first ? '0 : next_word;
    end
  end

  // tag pipeline
  // It runs in step with the log store's read latency, so each word meets
  // its tag, hit and last flags at hr_rvalid. A miss rides the same
  // pipeline and keeps its place in the response order.
  logic       token_valid [LOG_READ_LATENCY];
  logic       token_hit   [LOG_READ_LATENCY];
  logic       token_last  [LOG_READ_LATENCY];
  logic [7:0] token_tag   [LOG_READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LOG_READ_LATENCY; i++) begin
        token_valid[i] <= 1'b0;
        token_hit[i]   <= 1'b0;
        token_last[i]  <= 1'b0;
        token_tag[i]   <= '0;
      end
    end else begin
      token_valid[0] <= issue_advance;
      token_hit[0]   <= !issue_miss;
      token_last[0]  <= issue_last;
      token_tag[0]   <= request_tag;
      for (int i = 1; i < LOG_READ_LATENCY; i++) begin
        token_valid[i] <= token_valid[i-1];
        token_hit[i]   <= token_hit[i-1];
        token_last[i]  <= token_last[i-1];
        token_tag[i]   <= token_tag[i-1];
      end
    end
  end

  // returned beat
  localparam int TAIL = LOG_READ_LATENCY - 1;

  logic        push;
  logic [63:0] push_data;

  assign push      = token_valid[TAIL] && (!token_hit[TAIL] || hr_rvalid);
  assign push_data = token_hit[TAIL] ? hr_rdata : '0;

  // return FIFO
  logic [63:0]           fifo_data [FIFO_DEPTH];
  logic [7:0]            fifo_tag  [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_hit;
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [FIFO_BITS-1:0]  fifo_write;
  logic [FIFO_BITS-1:0]  fifo_read;
  logic [FIFO_BITS:0]    fifo_count;
  logic                  drain;
  logic                  fifo_empty;
  logic                  pop;
  logic                  bypass;
  logic                  fifo_push;

  // An entry leaves the FIFO, or a beat passes it, only into a free entry
  // of the output buffer, judged from the buffer's registered count.
  logic [1:0] out_count;
  logic       out_room;

  assign out_room    = (out_count != 2'd2);
  assign drain       = rr_valid && rr_ready;
  assign fifo_empty  = (fifo_count == '0);
  assign pop         = out_room && !fifo_empty;
  assign bypass      = out_room && fifo_empty && push;
  assign fifo_push   = push && !bypass;

  function automatic logic [FIFO_BITS-1:0] fifo_next(input logic [FIFO_BITS-1:0] pointer);
    if (pointer == FIFO_BITS'(FIFO_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      fifo_hit   <= '0;
      fifo_last  <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write            <= fifo_next(fifo_write);
        fifo_hit[fifo_write]  <= token_hit[TAIL];
        fifo_last[fifo_write] <= token_last[TAIL];
      end
      if (pop) begin
        fifo_read <= fifo_next(fifo_read);
      end
      fifo_count <= fifo_count + (FIFO_BITS + 1)'(fifo_push) - (FIFO_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= push_data;
      fifo_tag[fifo_write]  <= token_tag[TAIL];
    end
  end

  // output buffer
  // Two entries at the read-return pins. rr_ready comes from the top's
  // arbiter across the die, so it moves only the read pointer, the count
  // and rr_valid, and no clock gate or data enable waits for it.
  logic [63:0] out_data [2];
  logic [7:0]  out_tag  [2];
  logic [1:0]  out_hit;
  logic [1:0]  out_last;
  logic        out_write;
  logic        out_fill;
  logic [1:0]  out_count_next;

  // The next count is formed from registers for both outcomes, and
  // rr_ready only selects between them.
  logic [1:0] out_count_filled;

  assign out_fill         = pop || bypass;
  assign out_count_filled = out_count + 2'(out_fill);
  assign out_count_next   = drain ? out_count_filled - 2'd1 : out_count_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_count <= '0;
      out_hit   <= '0;
      out_last  <= '0;
      rr_valid  <= 1'b0;
    end else begin
      if (out_fill) begin
        out_write           <= !out_write;
        out_hit[out_write]  <= pop ? fifo_hit[fifo_read] : token_hit[TAIL];
        out_last[out_write] <= pop ? fifo_last[fifo_read] : token_last[TAIL];
      end
      out_count <= out_count_next;
      rr_valid  <= drain ? (out_count_filled > 2'd1) : (out_count_filled != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (out_fill) begin
      out_data[out_write] <= pop ? fifo_data[fifo_read] : push_data;
      out_tag[out_write]  <= pop ? fifo_tag[fifo_read] : token_tag[TAIL];
    end
  end

  // Read pointer copies, one for each 16 data bits and one for the rest.
  // The port budget leaves about 310 ps from the clock to the pins, and one
  // pointer driving all 74 output selects missed it by 69 ps at placement
  // (2026-12-23). keep stops synthesis from merging the equal registers.
  localparam int READ_COPIES = 5;

  (* keep *) logic [READ_COPIES-1:0] out_read_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_read_copy <= '0;
    end else if (drain) begin
      out_read_copy <= ~out_read_copy;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : gen_read_select
    assign rr_data[16*part +: 16] = out_data[out_read_copy[part]][16*part +: 16];
  end

  assign rr_tag  = out_tag[out_read_copy[4]];
  assign rr_hit  = out_hit[out_read_copy[4]];
  assign rr_last = out_last[out_read_copy[4]];

  // return credits
  // rr_ready crosses the die from the top's arbiter, so the drain is
  // registered before it returns its credit.
  logic drain_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_seen   <= 1'b0;
      credits_used <= '0;
    end else begin
      drain_seen   <= drain;
      credits_used <= credits_used + CREDIT_BITS'(issue_load) - CREDIT_BITS'(drain_seen);
    end
  end

endmodule
