// Append unit: takes one ingress beat a cycle into the log. A header
// allocates the head slot, the 64 data words that follow are written to the
// log store, and the slot is linked into the chain index in the cycle after
// the last word. The next header may be taken in that link cycle, so a
// stream of sectors runs without a gap; only an occupied head slot or a link
// that finds no free chain entry stops it.
module wce_ingr
  import wce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // ingress port
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [63:0]          in_data,
  input  logic                 in_hdr,
  output logic                 in_linked,

  // head slot
  input  logic [SLOT_BITS-1:0] head,
  input  logic                 head_occupied,
  output logic                 alloc_valid,
  output logic [2:0]           alloc_offset,

  // link
  output logic [31:0]          lk_unit,
  output logic                 lk_valid,
  output logic [SLOT_BITS-1:0] lk_slot,
  input  logic                 lk_fire,
  input  logic                 lk_free_found,
  output logic                 append_open,

  // log write
  output logic                 aw_valid,
  output logic [SLOT_BITS-1:0] aw_slot,
  output logic [WORD_BITS-1:0] aw_word,
  output logic [63:0]          aw_data,

  // stall reasons
  output logic                 wait_slot,
  output logic                 wait_entry
);

  // boundary buffer
  // The top sends a beat only on its registered copy of in_ready, so a beat
  // can arrive two cycles after in_ready falls. Every beat with in_valid is
  // taken, and in_ready stays high only while the buffer has room for the
  // two beats that may already be on their way and one more.
  localparam int BOUNDARY_DEPTH = 4;
  localparam int BOUNDARY_BITS  = $clog2(BOUNDARY_DEPTH);

  logic [63:0]               entry_data [BOUNDARY_DEPTH];
  logic [BOUNDARY_DEPTH-1:0] entry_hdr;
  logic [BOUNDARY_BITS-1:0]  write_index;
  logic [BOUNDARY_BITS-1:0]  read_index;
  logic [BOUNDARY_BITS:0]    count;
  logic                      ready_last;
  logic                      main_valid;
  logic                      main_hdr;
  logic [63:0]               main_data;
  logic                      take;

  assign main_valid = (count != '0);
  assign main_hdr   = entry_hdr[read_index];
  assign main_data  = entry_data[read_index];

  // Counts and indices are formed from registers for both outcomes, and
  // in_valid, which crosses the die, only selects between them.
  logic [BOUNDARY_BITS:0] count_taken;
  logic [BOUNDARY_BITS:0] promised;

  assign count_taken = count - (BOUNDARY_BITS + 1)'(take);
  assign promised    = count_taken + (BOUNDARY_BITS + 1)'(in_ready) + (BOUNDARY_BITS + 1)'(ready_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      in_ready    <= 1'b0;
      ready_last  <= 1'b0;
    end else begin
      if (take) begin
        read_index <= read_index + 1'b1;
      end
      if (in_valid) begin
        write_index <= write_index + 1'b1;
        count       <= count_taken + 1'b1;
        in_ready    <= (promised < (BOUNDARY_BITS + 1)'(BOUNDARY_DEPTH - 1));
      end else begin
        count       <= count_taken;
        in_ready    <= (promised < (BOUNDARY_BITS + 1)'(BOUNDARY_DEPTH));
      end
      ready_last <= in_ready;
    end
  end

  // The free entry at the write index takes the pins in every cycle, so
  // in_valid, which crosses the die, moves only the index and the count.
  always_ff @(posedge clk) begin
    if (count != (BOUNDARY_BITS + 1)'(BOUNDARY_DEPTH)) begin
      entry_data[write_index] <= in_data;
      entry_hdr[write_index]  <= in_hdr;
    end
  end

  // beat decode
  // A header waits for a free head slot and for the previous sector's link.
  // With a free chain entry the link is sure to be made in this cycle, so
  // the header is taken beside it; with a full index the header follows
  // the link one cycle later, which keeps the join decision off this path.
  logic link_pending;
  logic take_header;
  logic take_data;
  logic header_clear;

  assign header_clear = !head_occupied && (!link_pending || lk_free_found);
  assign take_header  = main_valid && main_hdr && header_clear;
  assign take_data    = main_valid && !main_hdr;
  assign take         = take_header || take_data;

  assign alloc_valid  = take_header;
  assign alloc_offset = main_data[34:32];

  // sector state
  logic                 sector_open;
  logic [WORD_BITS-1:0] word_count;
  logic                 last_word;

  assign last_word = take_data && sector_open && (word_count == WORD_BITS'(WORDS_PER_SECTOR - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_open  <= 1'b0;
      word_count   <= '0;
      link_pending <= 1'b0;
    end else begin
      if (take_header) begin
        sector_open <= 1'b1;
        word_count  <= '0;
      end else if (take_data && sector_open) begin
        word_count <= word_count + 1'b1;
      end
      if (last_word) begin
        sector_open <= 1'b0;
      end

      if (last_word) begin
        link_pending <= 1'b1;
      end else if (lk_fire) begin
        link_pending <= 1'b0;
      end
    end
  end

  // sector unit and slot
  // The link in the cycle of the next header still sees these values,
  // because they change only at the end of that cycle.
  always_ff @(posedge clk) begin
    if (take_header) begin
      lk_unit <= main_data[31:0];
      lk_slot <= head;
    end
  end

  assign lk_valid    = link_pending;
  assign append_open = sector_open || link_pending;

  // log write request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
    end else begin
      aw_valid <= take_data && sector_open;
    end
  end

  always_ff @(posedge clk) begin
    if (take_data) begin
      aw_slot <= lk_slot;
      aw_word <= word_count;
      aw_data <= main_data;
    end
  end

  // link pulse and stall reasons
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_linked  <= 1'b0;
      wait_slot  <= 1'b0;
      wait_entry <= 1'b0;
    end else begin
      in_linked  <= lk_fire;
      wait_slot  <= main_valid && main_hdr && head_occupied;
      wait_entry <= link_pending && !lk_fire;
    end
  end

endmodule
