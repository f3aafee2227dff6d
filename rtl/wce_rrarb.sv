// Late-select stage of the read-return arbiter. The slice pins rr_valid, rr_last and rr_data arrive
// late, after a long top-level route. The arbiter computes every register's next value from its
// registers for each value the pins can take; this stage only picks among those values with the
// pins. It is a module of its own so that synthesis, which keeps the hierarchy and knows no input
// arrival times, cannot fold the pins back into the deep register-only cones.
module wce_rrarb_late #(
  parameter int SLICES     = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic                    rst_n,

  // slice pins
  input  logic [SLICES-1:0]       rr_valid,
  input  logic [SLICES-1:0]       rr_last,
  input  logic [SLICES-1:0][63:0] rr_data,

  // buffer valid bits and rr_ready: each slice's outcomes, indexed by rr_valid or by
  // {rr_valid, rr_last}
  input  logic [SLICES-1:0][1:0]  first_valid_if,
  input  logic [SLICES-1:0][1:0]  second_valid_if,
  input  logic [SLICES-1:0][3:0]  ready_if,
  output logic [SLICES-1:0]       first_valid_next,
  output logic [SLICES-1:0]       second_valid_next,
  output logic [SLICES-1:0]       ready_next,

  // register-only terms of the beat
  input  logic [SLICES-1:0]       direct_candidate,
  input  logic [SLICES-1:0]       select_direct,
  input  logic [SLICES-1:0]       direct_to_load,
  input  logic                    issue_buffered,
  input  logic                    beat_last_buffered,

  // grant state
  input  logic                    grant_active,
  input  logic [SLICES-1:0]       grant,
  input  logic [INDEX_BITS-1:0]   grant_index,
  input  logic [SLICES-1:0]       held_kept,
  input  logic [INDEX_BITS-1:0]   last_kept,
  output logic                    grant_active_next,
  output logic [SLICES-1:0]       grant_held_next,
  output logic [INDEX_BITS-1:0]   grant_last_next,

  // skid and output register valid bits
  input  logic                    skid_valid,
  input  logic                    host_rd_valid,
  input  logic                    output_free,
  output logic                    skid_valid_next,
  output logic                    host_rd_valid_next,

  // the upper word and last flag that the skid and output registers load
  input  logic [63:0]             load_upper_kept,
  input  logic                    load_last_kept,
  output logic [63:0]             load_upper,
  output logic                    load_last
);

  // Buffer valid bits: the pins select one precomputed outcome.
  for (genvar n = 0; n < SLICES; n++) begin : gen_buffer
    assign first_valid_next[n]  = rst_n & first_valid_if[n][rr_valid[n]];
    assign second_valid_next[n] = rst_n & second_valid_if[n][rr_valid[n]];
    assign ready_next[n]        = rst_n & ready_if[n][{rr_valid[n], rr_last[n]}];
  end

  // A direct beat issues when its one candidate slice presents its odd word.
  logic issue_direct;
  logic issue;
  logic beat_last_direct;

  assign issue_direct     = |(direct_candidate & rr_valid);
  assign issue            = issue_buffered | issue_direct;
  assign beat_last_direct = |(select_direct & rr_last);

  // Grant state: an issue ends the grant on the beat's last flag.
  assign grant_active_next = rst_n & (issue ? !(beat_last_buffered | beat_last_direct) : grant_active);
  assign grant_held_next   = rst_n ? (issue_direct ? grant : held_kept) : '0;
  assign grant_last_next   = rst_n ? (issue_direct ? grant_index : last_kept) : '0;

  // An issued beat goes to a free output register, else it waits in the skid register.
  assign skid_valid_next    = rst_n & !output_free & (skid_valid | issue);
  assign host_rd_valid_next = rst_n & (output_free ? (skid_valid | issue) : host_rd_valid);

  // The direct word and its last flag join the registered fields.
  always_comb begin
    load_upper = load_upper_kept;
    load_last  = load_last_kept;
    for (int n = 0; n < SLICES; n++) begin
      if (direct_to_load[n]) begin
        load_upper = load_upper | rr_data[n];
        load_last  = load_last | rr_last[n];
      end
    end
  end

endmodule

// Read-return arbiter. Every slice word lands first in a two-word buffer of its slice at the top:
// the even word (2k) in the first register and, while the slice waits for the grant, the odd word
// (2k+1) in the second. The grant is chosen from these buffers, so no slice output reaches it, and
// the granted slice's odd word may pass straight from its rr_data register into the host beat,
// which keeps the first beat at the top's output one cycle after word 0 arrives. The host beat
// leaves through an output register and a skid register, so host_rd_ready reaches only their
// load selects.
//
// The slice pins rr_valid, rr_last and rr_data arrive late, after a long top-level route. Every
// register's next value is therefore computed from registers only, for each value the pins can
// take, and the pins enter only the last select before the register: the buffer data loads here,
// every other register's select in wce_rrarb_late.
module wce_rrarb #(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // slice read return
  input  logic [SLICES-1:0]       rr_valid,
  output logic [SLICES-1:0]       rr_ready,
  input  logic [SLICES-1:0][63:0] rr_data,
  input  logic [SLICES-1:0][7:0]  rr_tag,
  input  logic [SLICES-1:0]       rr_hit,
  input  logic [SLICES-1:0]       rr_last,

  // host read data
  output logic                    host_rd_valid,
  input  logic                    host_rd_ready,
  output logic [127:0]            host_rd_data,
  output logic [7:0]              host_rd_tag,
  output logic                    host_rd_hit,
  output logic                    host_rd_last
);

  localparam int INDEX_BITS = $clog2(SLICES);

  typedef logic [INDEX_BITS-1:0] index_t;

  // first requester after the last grant, one-hot
  function automatic logic [SLICES-1:0] round_robin(input logic [SLICES-1:0] request,
                                                     input index_t last);
    logic [SLICES-1:0] pick;
    logic              found;
    index_t            slice;
    pick  = '0;
    found = 1'b0;
    for (int step = 1; step <= SLICES; step++) begin
      slice = index_t'((int'(last) + step) % SLICES);
      if (request[slice] && !found) begin
        pick[slice] = 1'b1;
        found       = 1'b1;
      end
    end
    return pick;
  endfunction

  // index of a grant vector: the highest granted slice, which for a one-hot grant is its only one
  function automatic index_t index_of(input logic [SLICES-1:0] grant);
    index_t index;
    index = '0;
    for (int n = 0; n < SLICES; n++) begin
      if (grant[n]) begin
        index = index_t'(n);
      end
    end
    return index;
  endfunction

  // ------------------------------------------------------------------
  // Per-slice word buffers
  // ------------------------------------------------------------------

  // The first register holds the response's even word, with its tag and status. The second holds
  // only an odd word of the same response: a last word in the first register drops rr_ready, so
  // the next response waits in the slice.
  logic [SLICES-1:0]       first_valid;
  logic [SLICES-1:0][63:0] first_data;
  logic [SLICES-1:0][7:0]  first_tag;
  logic [SLICES-1:0]       first_hit;
  logic [SLICES-1:0]       first_last;
  logic [SLICES-1:0]       second_valid;
  logic [SLICES-1:0][63:0] second_data;
  logic [SLICES-1:0]       second_last;

  // Each register samples the slice every cycle while it is empty, so the slice's valid only sets
  // the valid bits and never reaches a data enable.
  for (genvar n = 0; n < SLICES; n++) begin : gen_buffer_data
    always_ff @(posedge clk) begin
      if (!first_valid[n]) begin
        first_data[n] <= rr_data[n];
        first_tag[n]  <= rr_tag[n];
        first_hit[n]  <= rr_hit[n];
        first_last[n] <= rr_last[n];
      end
    end

    always_ff @(posedge clk) begin
      if (!second_valid[n]) begin
        second_data[n] <= rr_data[n];
        second_last[n] <= rr_last[n];
      end
    end
  end

  // ------------------------------------------------------------------
  // Grant
  // ------------------------------------------------------------------

  // A response keeps its slice from its first beat to its last. Between responses the grant goes
  // round robin over the slices whose first register holds a word, so it is decided from this
  // unit's registers alone.
  logic              grant_active;
  logic [SLICES-1:0] grant_held;
  index_t            grant_last;
  logic [SLICES-1:0] grant;

  always_comb begin
    if (grant_active) begin
      grant = grant_held;
    end else begin
      grant = round_robin(first_valid, grant_last);
    end
  end

  // ------------------------------------------------------------------
  // Beat candidates, from registers only
  // ------------------------------------------------------------------

  // Beat kinds of the granted slice: two buffered words, a lone last word (a miss), or the first
  // word with the odd word that the slice presents now.
  logic [SLICES-1:0] pair_ready;
  logic [SLICES-1:0] lone_ready;
  logic [SLICES-1:0] direct_ready;
  logic              skid_valid;

  assign pair_ready   = first_valid & second_valid;
  assign lone_ready   = first_valid & first_last;
  assign direct_ready = first_valid & ~first_last & ~second_valid;

  // A buffered beat pops without the slice's pins. A direct beat pops when its slice's rr_valid
  // arrives: direct_candidate marks the slices whose valid would pop them now, and is one-hot
  // because the grant is.
  logic [SLICES-1:0] pop_buffered;
  logic [SLICES-1:0] direct_candidate;
  logic              issue_buffered;

  assign pop_buffered     = grant & (pair_ready | lone_ready) & {SLICES{!skid_valid}};
  assign direct_candidate = grant & direct_ready & rr_ready & {SLICES{!skid_valid}};
  assign issue_buffered   = |pop_buffered;

  // Upper word sources, selected from registers only. A lone word's upper half is 0.
  logic [SLICES-1:0] select_direct;
  logic [SLICES-1:0] select_second;

  assign select_direct = grant & direct_ready;
  assign select_second = grant & second_valid;

  // The beat's fields without the slice pins: the first word, its tag and status, and the second
  // word. The direct word joins them at the registers below.
  logic [127:0] beat_data_buffered;
  logic [7:0]   beat_tag;
  logic         beat_hit;
  logic         beat_last_buffered;

  always_comb begin
    beat_data_buffered = '0;
    beat_tag           = '0;
    beat_hit           = 1'b0;
    beat_last_buffered = 1'b0;
    for (int n = 0; n < SLICES; n++) begin
      if (grant[n]) begin
        beat_data_buffered[63:0] = beat_data_buffered[63:0] | first_data[n];
        beat_tag                 = beat_tag | first_tag[n];
        beat_hit                 = beat_hit | first_hit[n];
        beat_last_buffered       = beat_last_buffered | first_last[n];
      end
      if (select_second[n]) begin
        beat_data_buffered[127:64] = beat_data_buffered[127:64] | second_data[n];
        beat_last_buffered         = beat_last_buffered | second_last[n];
      end
    end
  end

  // ------------------------------------------------------------------
  // Buffer valid outcomes, from registers only
  // ------------------------------------------------------------------

  typedef struct packed {
    logic first_valid;
    logic second_valid;
    logic first_last;
    logic ready;
  } buffer_state_t;

  // One slice's buffer state on the next edge, for given values of its rr_valid and rr_last.
  // Every other argument is a register or a register-only term.
  function automatic buffer_state_t buffer_next(input logic first_valid,
                                                input logic second_valid,
                                                input logic first_last,
                                                input logic ready,
                                                input logic pop_buffered,
                                                input logic direct_candidate,
                                                input logic valid,
                                                input logic last);
    buffer_state_t next;
    logic          take;
    logic          pop;
    take = valid & ready;
    pop  = pop_buffered | (direct_candidate & valid);
    // A pop empties the buffer: a pair of buffered words, a lone last word, or a first word sent
    // with the slice's odd word, which the same pop consumes.
    if (first_valid) begin
      next.first_valid  = !pop;
      next.second_valid = (second_valid | take) & !pop;
      next.first_last   = first_last;
    end else begin
      next.first_valid  = take;
      next.second_valid = 1'b0;
      next.first_last   = last;
    end
    // Ready is a register, so it promises room for one more word on the next edge.
    next.ready = !next.first_valid | (!next.second_valid & !next.first_last);
    return next;
  endfunction

  // Outcomes indexed by rr_valid (the valid bits do not depend on rr_last) or by
  // {rr_valid, rr_last} (rr_ready).
  logic [SLICES-1:0][1:0] first_valid_if;
  logic [SLICES-1:0][1:0] second_valid_if;
  logic [SLICES-1:0][3:0] ready_if;

  // Each slice's outcomes are gathered field by field in local vectors first: Icarus 12 aborts
  // on a field or a variable index of an array that a generate index selects (elab_expr.cc).
  for (genvar n = 0; n < SLICES; n++) begin : gen_buffer_outcome
    buffer_state_t outcome;
    logic [3:0]    ready_outcome;
    logic [3:0]    first_outcome;
    logic [3:0]    second_outcome;

    always_comb begin
      for (int pins = 0; pins < 4; pins++) begin
        outcome = buffer_next(first_valid[n], second_valid[n], first_last[n], rr_ready[n],
                              pop_buffered[n], direct_candidate[n],
                              pins[1], pins[0]);
        ready_outcome[pins]  = outcome.ready;
        first_outcome[pins]  = outcome.first_valid;
        second_outcome[pins] = outcome.second_valid;
      end
    end

    assign ready_if[n]        = ready_outcome;
    assign first_valid_if[n]  = {first_outcome[2], first_outcome[0]};
    assign second_valid_if[n] = {second_outcome[2], second_outcome[0]};
  end

  // ------------------------------------------------------------------
  // Grant state and output valid bits, from registers only
  // ------------------------------------------------------------------

  // What a buffered issue or no issue leaves; a direct issue takes the grant instead.
  logic [SLICES-1:0] held_kept;
  index_t            last_kept;
  index_t            grant_index;

  assign grant_index = index_of(grant);
  assign held_kept   = issue_buffered ? grant : grant_held;
  assign last_kept   = issue_buffered ? grant_index : grant_last;

  logic         output_free;
  logic [127:0] skid_data;
  logic [7:0]   skid_tag;
  logic         skid_hit;
  logic         skid_last;

  // The arbiter issues only into an empty skid register. host_rd_ready selects whether the output
  // register loads, and whether an issued beat goes to the output register or waits in the skid.
  assign output_free = !host_rd_valid | host_rd_ready;

  // What the skid register holds next, and what the output register loads when free: the skid's
  // beat while it is full, else the issued beat. Only the direct word's OR comes after it, for the
  // slices whose odd word may pass while the skid register is empty.
  logic [127:0]      load_data_kept;
  logic [7:0]        load_tag;
  logic              load_hit;
  logic              load_last_kept;
  logic [SLICES-1:0] direct_to_load;

  always_comb begin
    if (skid_valid) begin
      load_data_kept = skid_data;
      load_tag       = skid_tag;
      load_hit       = skid_hit;
      load_last_kept = skid_last;
    end else begin
      load_data_kept = beat_data_buffered;
      load_tag       = beat_tag;
      load_hit       = beat_hit;
      load_last_kept = beat_last_buffered;
    end
  end

  assign direct_to_load = select_direct & {SLICES{!skid_valid}};

  // ------------------------------------------------------------------
  // Late select and registers
  // ------------------------------------------------------------------

  logic [SLICES-1:0] first_valid_next;
  logic [SLICES-1:0] second_valid_next;
  logic [SLICES-1:0] ready_next;
  logic              grant_active_next;
  logic [SLICES-1:0] grant_held_next;
  index_t            grant_last_next;
  logic              skid_valid_next;
  logic              host_rd_valid_next;
  logic [63:0]       load_upper;
  logic              load_last;
  logic [127:0]      load_data;

  wce_rrarb_late #(
    .SLICES     (SLICES),
    .INDEX_BITS (INDEX_BITS)
  ) u_late (
    .rst_n              (rst_n),
    .rr_valid           (rr_valid),
    .rr_last            (rr_last),
    .rr_data            (rr_data),
    .first_valid_if     (first_valid_if),
    .second_valid_if    (second_valid_if),
    .ready_if           (ready_if),
    .first_valid_next   (first_valid_next),
    .second_valid_next  (second_valid_next),
    .ready_next         (ready_next),
    .direct_candidate   (direct_candidate),
    .select_direct      (select_direct),
    .direct_to_load     (direct_to_load),
    .issue_buffered     (issue_buffered),
    .beat_last_buffered (beat_last_buffered),
    .grant_active       (grant_active),
    .grant              (grant),
    .grant_index        (grant_index),
    .held_kept          (held_kept),
    .last_kept          (last_kept),
    .grant_active_next  (grant_active_next),
    .grant_held_next    (grant_held_next),
    .grant_last_next    (grant_last_next),
    .skid_valid         (skid_valid),
    .host_rd_valid      (host_rd_valid),
    .output_free        (output_free),
    .skid_valid_next    (skid_valid_next),
    .host_rd_valid_next (host_rd_valid_next),
    .load_upper_kept    (load_data_kept[127:64]),
    .load_last_kept     (load_last_kept),
    .load_upper         (load_upper),
    .load_last          (load_last)
  );

  assign load_data = {load_upper, load_data_kept[63:0]};

  // Reset is applied in the late-select stage, so each register's D is that stage's output.
  always_ff @(posedge clk) begin
    first_valid   <= first_valid_next;
    second_valid  <= second_valid_next;
    rr_ready      <= ready_next;
    grant_active  <= grant_active_next;
    grant_held    <= grant_held_next;
    grant_last    <= grant_last_next;
    skid_valid    <= skid_valid_next;
    host_rd_valid <= host_rd_valid_next;
  end

  always_ff @(posedge clk) begin
    skid_data <= load_data;
    skid_tag  <= load_tag;
    skid_hit  <= load_hit;
    skid_last <= load_last;
  end

  // No reset here, which would put a gate after host_rd_ready: in reset the output register is free
  // and the grant empty, so it loads an all-zero beat on every edge.
  always_ff @(posedge clk) begin
    if (output_free) begin
      host_rd_data <= load_data;
      host_rd_tag  <= load_tag;
      host_rd_hit  <= load_hit;
      host_rd_last <= load_last;
    end
  end

endmodule
