// Shared write-data bus from the eight gearboxes to the slices. One register holds one 64-bit word
// and its header flag for the slices of one channel, and a one-hot valid names the slice that owns
// it. Each channel that slice pins face has its own copy of the word register, loaded in the same
// cycle, so the copy can stand at the head of its channel. Each
// slice's in_ready is registered here first, and a word goes to a slice only while that copy is
// high. The slice takes every word sent and keeps in_ready high only while it has room for the
// words already on their way, so no slice signal reaches this block's logic in the cycle it
// arrives, and the bus never waits.
module wce_wbus #(
  parameter int                               SLICES         = 8,
  parameter int                               CHANNELS       = 1,
  // slices served by each channel's copy, one bit a slice
  parameter logic [CHANNELS-1:0][SLICES-1:0]  CHANNEL_SLICES = '1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // gearbox words
  input  logic [SLICES-1:0]       gbx_valid,
  output logic [SLICES-1:0]       gbx_ready,
  input  logic [SLICES-1:0][63:0] gbx_data,
  input  logic [SLICES-1:0]       gbx_hdr,

  // slice ingress
  output logic [SLICES-1:0]       bus_valid,
  input  logic [SLICES-1:0]       in_ready,
  output logic [CHANNELS-1:0][63:0] bus_data,
  output logic [CHANNELS-1:0]       bus_hdr
);

  localparam int INDEX_BITS = $clog2(SLICES);

  typedef logic [INDEX_BITS-1:0] index_t;

  // first requester after the last grant, one-hot
  function automatic logic [SLICES-1:0] round_robin(input logic [SLICES-1:0] request,
                                                     input index_t last);
    logic [SLICES-1:0] pick;
    logic              found;
    index_t            gearbox;
    pick  = '0;
    found = 1'b0;
    for (int step = 1; step <= SLICES; step++) begin
      gearbox = index_t'((int'(last) + step) % SLICES);
      if (request[gearbox] && !found) begin
        pick[gearbox] = 1'b1;
        found         = 1'b1;
      end
    end
    return pick;
  endfunction

  // index of a one-hot vector
  function automatic index_t encode(input logic [SLICES-1:0] onehot);
    index_t index;
    index = '0;
    for (int n = 0; n < SLICES; n++) begin
      if (onehot[n]) begin
        index = index | index_t'(n);
      end
    end
    return index;
  endfunction

  // grant
  // The gearbox valids, the readies seen and the pointer are registers, so the grant and the word
  // it selects settle early in the cycle.
  logic [SLICES-1:0] ready_seen;
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] grant;
  index_t            grant_last;

  assign request   = gbx_valid & ready_seen;
  assign grant     = round_robin(request, grant_last);
  assign gbx_ready = grant;

  // word of the granted gearbox
  logic [63:0] grant_data;
  logic        grant_hdr;

  always_comb begin
    grant_data = '0;
    grant_hdr  = 1'b0;
    for (int n = 0; n < SLICES; n++) begin
      if (grant[n]) begin
        grant_data = grant_data | gbx_data[n];
        grant_hdr  = grant_hdr | gbx_hdr[n];
      end
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      bus_valid  <= '0;
      grant_last <= index_t'(SLICES - 1);
    end else begin
      ready_seen <= in_ready;
      bus_valid  <= grant;
      if (grant != '0) begin
        grant_last <= encode(grant);
      end
    end
  end

  // A copy only loads with a grant to one of its slices, so an idle channel keeps its last word and
  // its wires quiet.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    always_ff @(posedge clk) begin
      if ((grant & CHANNEL_SLICES[channel]) != '0) begin
        bus_data[channel] <= grant_data;
        bus_hdr[channel]  <= grant_hdr;
      end
    end
  end

  // every slice on exactly one copy
  function automatic int owners(input int slice);
    int count;
    count = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      count += int'(CHANNEL_SLICES[channel][slice]);
    end
    return count;
  endfunction

  for (genvar n = 0; n < SLICES; n++) begin : gen_owner
    if (owners(n) != 1) begin : gen_bad_map
      $error("wce_wbus: slice %0d is served by %0d channel copies", n, owners(n));
    end
  end

  // checks
  // One slice at a time owns the word, and a word goes only to a slice whose in_ready was high two
  // cycles before the word reaches it. Immediate assertions, so that every simulator reads them.
  logic [SLICES-1:0] ready_seen_last;

  always_ff @(posedge clk) begin
    ready_seen_last <= ready_seen;
    if (rst_n) begin
      assert ((bus_valid & (bus_valid - SLICES'(1))) == '0)
        else $error("wce_wbus: more than one slice owns the bus word");
      assert ((bus_valid & ~ready_seen_last) == '0)
        else $error("wce_wbus: a word went to a slice whose in_ready was low");
    end
  end

endmodule
