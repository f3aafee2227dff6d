// Assembly unit: gathers the eight sectors of a merged unit in bank A
// (offsets 0-3) and bank B (offsets 4-7) and sends them as one PROGRAM.
// Present sectors are copied from the log store; missing ones are asked for
// with one FILL_READ and written as the fill stream returns them. Without a
// fill, A is copied, then streamed while B is copied, then B is streamed.
module wce_asm
  import wce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // merge control
  input  logic        mg_start,
  input  logic [31:0] mg_unit,
  input  logic [7:0]  mg_present,
  input  logic [39:0] mg_slot,
  input  logic        mg_skip,
  output logic        mg_busy,
  output logic        mg_done,
  output logic        mg_fail,

  // copy reads from the log store
  output logic        mr_valid,
  output logic [4:0]  mr_slot,
  output logic [5:0]  mr_word,
  input  logic        mr_grant,
  input  logic        mr_rvalid,
  input  logic [63:0] mr_rdata,

  // configuration and status
  input  logic [15:0] cfg_fill_timeout,
  output logic        fill_stray,

  // program stream
  output logic        prog_valid,
  input  logic        prog_ready,
  output logic [63:0] prog_data,
  output logic        prog_cmd,
  output logic        prog_last,
  input  logic        prog_read_taken,
  input  logic        prog_program_taken,

  // fill stream
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,
  input  logic        fill_last,
  input  logic        fill_err,
  input  logic [7:0]  fill_tag
);

  localparam logic [5:0] LAST_WORD = 6'(WORDS_PER_SECTOR - 1);
  localparam logic [8:0] LAST_BEAT = 9'(8 * WORDS_PER_SECTOR - 1);

  // A copy request stopped by a fill beat frees the bank write slot that the
  // fill beat takes this many stages later.
  localparam int FILL_DELAY = LOG_READ_LATENCY + 1;

  // Beats from issue to the output register: three pipeline stages and two
  // cycles of registered credit return.
  localparam int QUEUE_DEPTH = 5;

  typedef enum logic [2:0] {
    BEAT_FILL_READ,
    BEAT_PROGRAM,
    BEAT_BANK_A,
    BEAT_BANK_B,
    BEAT_ZERO
  } beat_kind_t;

  // Lowest set bit of an offset mask, as a two-level tree. Only bits 6:0 are
  // passed: offset 7 is the answer whenever they are all clear.
  function automatic logic [2:0] lowest_offset(input logic [6:0] mask);
    logic       low_half_empty;
    logic       low_pair_empty;
    logic       pair_low_bit;
    logic [2:0] half;
    low_half_empty = (mask[3:0] == 4'h0);
    half           = low_half_empty ? mask[6:4] : mask[2:0];
    low_pair_empty = (half[1:0] == 2'b00);
    pair_low_bit   = low_pair_empty ? half[2] : half[0];
    return {low_half_empty, low_pair_empty, !pair_low_bit};
  endfunction

  // merge state
  logic        merge_active;
  logic        merge_running;
  logic        merge_start;
  logic        merge_fault;
  logic [31:0] merge_unit;
  logic [7:0]  merge_present;
  logic [4:0]  merge_slot [8];
  logic        merge_skip;
  logic        merge_needs_fill;
  logic [7:0]  program_mask;

  // a merge may start in the cycle of the previous one's done or fail pulse
  assign merge_running = merge_active && !mg_done && !mg_fail;
  assign merge_start   = mg_start && !merge_running;
  assign mg_busy       = mg_start || merge_running;

  assign merge_needs_fill = !mg_skip && (mg_present != 8'hFF);
  assign program_mask     = merge_skip ? ~merge_present : 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_active <= 1'b0;
    end else if (merge_start) begin
      merge_active <= 1'b1;
    end else if (mg_done || mg_fail) begin
      merge_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      merge_unit    <= mg_unit;
      merge_present <= mg_present;
      for (int offset = 0; offset < 8; offset++) begin
        merge_slot[offset] <= mg_slot[5 * offset +: 5];
      end
      merge_skip    <= mg_skip;
    end
  end

  // copy sequencer
  logic       copy_live;
  logic [2:0] copy_offset;
  logic [7:0] copy_remaining;
  logic       copy_granted;
  logic       copy_sector_end;
  logic       copy_load_sector;
  logic       copy_live_next;
  logic [2:0] copy_next_offset;
  logic [7:0] copy_next_bit;
  logic       copy_a_left;
  logic       copy_any_left;
  logic       fill_write;

  assign copy_granted     = mr_valid && mr_grant;
  assign copy_sector_end  = (mr_word == LAST_WORD);
  assign copy_next_offset = lowest_offset(copy_remaining[6:0]);
  assign copy_next_bit    = 8'(1) << copy_next_offset;

  // load the next present sector when idle or after the last word's grant
  assign copy_load_sector = (copy_remaining != 8'h00) && (!copy_live || (copy_granted && copy_sector_end));
  assign copy_live_next   = copy_load_sector || (copy_live && !(copy_granted && copy_sector_end));

  assign copy_a_left   = (copy_remaining[3:0] != 4'h0) || (copy_live && !copy_offset[2]);
  assign copy_any_left = (copy_remaining != 8'h00) || copy_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_live      <= 1'b0;
      copy_offset    <= 3'd0;
      copy_remaining <= 8'h00;
      mr_valid       <= 1'b0;
      mr_word        <= 6'd0;
    end else if (merge_start) begin
      copy_live      <= 1'b0;
      copy_remaining <= mg_present;
      mr_valid       <= 1'b0;
    end else if (merge_fault) begin
      copy_live      <= 1'b0;
      copy_remaining <= 8'h00;
      mr_valid       <= 1'b0;
    end else begin
      copy_live <= copy_live_next;

      // a fill beat takes the bank write slot of the next cycle's request
      mr_valid <= copy_live_next && !fill_write;

      if (copy_load_sector) begin
        copy_offset    <= copy_next_offset;
        copy_remaining <= copy_remaining & ~copy_next_bit;
        mr_word        <= 6'd0;
      end else if (copy_granted) begin
        mr_word <= mr_word + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_load_sector) begin
      mr_slot <= merge_slot[copy_next_offset];
    end
  end

  // copy return tags, aligned with mr_rvalid
  logic [LOG_READ_LATENCY:1] copy_tag_valid;
  logic [8:0]                copy_tag_row [LOG_READ_LATENCY:1];
  logic                      copy_inflight_a;
  logic                      copy_inflight_b;
  logic [8:0]                copy_write_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_tag_valid <= '0;
    end else begin
      copy_tag_valid <= {copy_tag_valid[LOG_READ_LATENCY-1:1], copy_granted};
    end
  end

  always_ff @(posedge clk) begin
    copy_tag_row[1] <= {copy_offset, mr_word};
    for (int stage = 2; stage <= LOG_READ_LATENCY; stage++) begin
      copy_tag_row[stage] <= copy_tag_row[stage-1];
    end
  end

  always_comb begin
    copy_inflight_a = 1'b0;
    copy_inflight_b = 1'b0;
    for (int stage = 1; stage <= LOG_READ_LATENCY; stage++) begin
      copy_inflight_a = copy_inflight_a || (copy_tag_valid[stage] && !copy_tag_row[stage][8]);
      copy_inflight_b = copy_inflight_b || (copy_tag_valid[stage] && copy_tag_row[stage][8]);
    end
  end

  assign copy_write_row = copy_tag_row[LOG_READ_LATENCY];

  // fill input register
  logic        fill_in_valid;
  logic [63:0] fill_in_data;
  logic        fill_in_last;
  logic        fill_in_err;
  logic [7:0]  fill_in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready    <= 1'b0;
      fill_in_valid <= 1'b0;
    end else begin
      fill_ready    <= 1'b1;
      fill_in_valid <= fill_valid && fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      fill_in_data <= fill_data;
      fill_in_last <= fill_last;
      fill_in_err  <= fill_err;
      fill_in_tag  <= fill_tag;
    end
  end

  // fill checks
  logic        fill_read_pending;
  logic        fill_read_accepted;
  logic        fill_outstanding;
  logic        fill_complete;
  logic [7:0]  request_tag;
  logic [7:0]  fill_remaining;
  logic [2:0]  fill_offset;
  logic [7:0]  fill_offset_bit;
  logic [7:0]  fill_left_after;
  logic [5:0]  fill_word;
  logic [15:0] fill_idle_cycles;
  logic        fill_beat_current;
  logic        fill_frame_error;
  logic        fill_sector_error;
  logic        fill_beat_fault;
  logic        fill_sector_done;
  logic        fill_all_done;
  logic        fill_timed_out;

  assign fill_offset_bit = 8'(1) << fill_offset;
  assign fill_left_after = fill_remaining & ~fill_offset_bit;

  assign fill_beat_current = fill_in_valid && fill_outstanding && (fill_in_tag == request_tag);
  assign fill_frame_error  = fill_in_last != (fill_word == LAST_WORD);
  assign fill_sector_error = fill_in_last && fill_in_err;
  assign fill_beat_fault   = fill_beat_current && (fill_frame_error || fill_sector_error);
  assign fill_write        = fill_beat_current && !fill_beat_fault;
  assign fill_sector_done  = fill_write && fill_in_last;
  assign fill_all_done     = fill_sector_done && (fill_left_after == 8'h00);

  assign fill_timed_out = fill_outstanding && !fill_beat_current && (fill_idle_cycles >= cfg_fill_timeout);
  assign merge_fault    = fill_beat_fault || fill_timed_out;

  // Reset to 255 so that the first FILL_READ after reset carries tag 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_tag <= 8'hFF;
    end else if (merge_start && merge_needs_fill) begin
      request_tag <= request_tag + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_outstanding <= 1'b0;
      fill_complete    <= 1'b0;
      fill_remaining   <= 8'h00;
      fill_offset      <= 3'd0;
      fill_word        <= 6'd0;
    end else if (merge_start) begin
      fill_outstanding <= 1'b0;
      fill_complete    <= !merge_needs_fill;
      fill_remaining   <= merge_needs_fill ? ~mg_present : 8'h00;
      fill_offset      <= lowest_offset(~mg_present[6:0]);
      fill_word        <= 6'd0;
    end else if (merge_fault) begin
      fill_outstanding <= 1'b0;
    end else begin
      if (fill_read_accepted) begin
        fill_outstanding <= 1'b1;
      end

      if (fill_all_done) begin
        fill_outstanding <= 1'b0;
        fill_complete    <= 1'b1;
      end

      if (fill_sector_done) begin
        fill_remaining <= fill_left_after;
        fill_offset    <= lowest_offset(fill_left_after[6:0]);
      end

      if (fill_write) begin
        fill_word <= fill_word + 6'd1;
      end
    end
  end

  // time-out: cycles since the FILL_READ was accepted or the last fill beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_idle_cycles <= 16'd0;
    end else if (fill_read_accepted || fill_beat_current) begin
      fill_idle_cycles <= 16'd1;
    end else if (fill_outstanding) begin
      fill_idle_cycles <= fill_idle_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_stray <= 1'b0;
      mg_fail    <= 1'b0;
    end else begin
      fill_stray <= fill_in_valid && !fill_beat_current;
      mg_fail    <= merge_fault;
    end
  end

  // fill write delay
  logic [FILL_DELAY:1] fill_delay_valid;
  logic [8:0]          fill_delay_row [FILL_DELAY:1];
  logic [63:0]         fill_delay_data [FILL_DELAY:1];
  logic                fill_settled;
  logic [8:0]          fill_write_row;
  logic [63:0]         fill_write_data;
  logic                fill_write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_delay_valid <= '0;
    end else begin
      fill_delay_valid <= {fill_delay_valid[FILL_DELAY-1:1], fill_write};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      fill_delay_row[1]  <= {fill_offset, fill_word};
      fill_delay_data[1] <= fill_in_data;
    end
    for (int stage = 2; stage <= FILL_DELAY; stage++) begin
      if (fill_delay_valid[stage-1]) begin
        fill_delay_row[stage]  <= fill_delay_row[stage-1];
        fill_delay_data[stage] <= fill_delay_data[stage-1];
      end
    end
  end

  assign fill_settled     = fill_complete && (fill_delay_valid == '0);
  assign fill_write_valid = fill_delay_valid[FILL_DELAY];
  assign fill_write_row   = fill_delay_row[FILL_DELAY];
  assign fill_write_data  = fill_delay_data[FILL_DELAY];

  // stream issue
  logic       program_pending;
  logic       stream_active;
  logic [8:0] stream_index;
  logic [2:0] beats_in_flight;
  logic       queue_popped;
  logic       credit_free;
  logic       bank_a_quiet;
  logic       bank_b_quiet;
  logic       stream_bank_quiet;
  logic       stream_zero;
  logic       issue_fill_read;
  logic       issue_program;
  logic       issue_data;
  logic       issue_any;
  logic       issue_read;

  assign credit_free = (beats_in_flight < 3'(QUEUE_DEPTH));

  // a bank is quiet once no copy or fill write is left for it
  assign bank_a_quiet = !copy_a_left && !copy_inflight_a && fill_settled;
  assign bank_b_quiet = !copy_any_left && !copy_inflight_b && fill_settled;

  assign stream_bank_quiet = stream_index[8] ? bank_b_quiet : bank_a_quiet;
  assign stream_zero       = program_mask[stream_index[8:6]];

  assign issue_fill_read = credit_free && fill_read_pending;
  assign issue_program   = credit_free && program_pending && bank_a_quiet;
  assign issue_data      = credit_free && stream_active && stream_bank_quiet;
  assign issue_any       = issue_fill_read || issue_program || issue_data;

  // flagged sectors leave as zeros without a bank read
  assign issue_read = issue_data && !stream_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read_pending <= 1'b0;
      program_pending   <= 1'b0;
      stream_active     <= 1'b0;
      stream_index      <= 9'd0;
    end else if (merge_start) begin
      fill_read_pending <= merge_needs_fill;
      program_pending   <= 1'b1;
      stream_active     <= 1'b0;
      stream_index      <= 9'd0;
    end else if (merge_fault) begin
      program_pending <= 1'b0;
    end else begin
      if (issue_fill_read) begin
        fill_read_pending <= 1'b0;
      end

      if (issue_program) begin
        program_pending <= 1'b0;
        stream_active   <= 1'b1;
      end

      if (issue_data) begin
        stream_index <= stream_index + 9'd1;
      end

      if (issue_data && (stream_index == LAST_BEAT)) begin
        stream_active <= 1'b0;
      end
    end
  end

  // credits: beats issued and not yet moved to the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_in_flight <= 3'd0;
    end else if (issue_any && !queue_popped) begin
      beats_in_flight <= beats_in_flight + 3'd1;
    end else if (!issue_any && queue_popped) begin
      beats_in_flight <= beats_in_flight - 3'd1;
    end
  end

  // assembly banks
  logic [63:0] write_data;
  logic [63:0] bank_read_data [2];

  always_ff @(posedge clk) begin
    if (mr_rvalid) begin
      write_data <= mr_rdata;
    end else if (fill_write_valid) begin
      write_data <= fill_write_data;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       copy_here;
    logic       fill_here;
    logic       read_here;
    logic       bank_enable;
    logic       bank_write;
    logic [7:0] bank_row;

    // copy and fill writes never meet, and reads wait for a quiet bank
    assign copy_here = mr_rvalid && (copy_write_row[8] == 1'(bank));
    assign fill_here = fill_write_valid && (fill_write_row[8] == 1'(bank));
    assign read_here = issue_read && (stream_index[8] == 1'(bank));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable <= 1'b0;
      end else begin
        bank_enable <= copy_here || fill_here || read_here;
      end
    end

    always_ff @(posedge clk) begin
      bank_write <= copy_here || fill_here;
    end

    always_ff @(posedge clk) begin
      if (copy_here) begin
        bank_row <= copy_write_row[7:0];
      end else if (fill_here) begin
        bank_row <= fill_write_row[7:0];
      end else if (read_here) begin
        bank_row <= stream_index[7:0];
      end
    end

    wce_sram_256x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_row),
      .write_data (write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // beat pipeline: bank input stage, then macro stage
  logic       input_valid;
  logic       macro_valid;
  beat_kind_t input_kind;
  beat_kind_t macro_kind;
  beat_kind_t issue_kind;
  logic       input_last;
  logic       macro_last;
  logic       issue_last;

  always_comb begin
    if (issue_fill_read) begin
      issue_kind = BEAT_FILL_READ;
    end else if (issue_program) begin
      issue_kind = BEAT_PROGRAM;
    end else if (stream_zero) begin
      issue_kind = BEAT_ZERO;
    end else if (stream_index[8]) begin
      issue_kind = BEAT_BANK_B;
    end else begin
      issue_kind = BEAT_BANK_A;
    end
  end

  assign issue_last = issue_fill_read || (issue_data && (stream_index == LAST_BEAT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      input_valid <= issue_any;
      macro_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      input_kind <= issue_kind;
      input_last <= issue_last;
    end
    if (input_valid) begin
      macro_kind <= input_kind;
      macro_last <= input_last;
    end
  end

  // command words
  logic [63:0] fill_read_word;
  logic [63:0] program_word;
  logic [63:0] beat_word;

  always_comb begin
    fill_read_word = '0;
    fill_read_word[CMD_UNIT_LSB +: 32] = merge_unit;
    fill_read_word[CMD_MASK_LSB +: 8] = ~merge_present;
    fill_read_word[CMD_TAG_LSB +: 8] = request_tag;
    fill_read_word[CMD_OPCODE] = OP_FILL_READ;
  end

  always_comb begin
    program_word = '0;
    program_word[CMD_UNIT_LSB +: 32] = merge_unit;
    program_word[CMD_MASK_LSB +: 8] = program_mask;
    program_word[CMD_OPCODE] = OP_PROGRAM;
  end

  always_comb begin
    case (macro_kind)
      BEAT_FILL_READ: beat_word = fill_read_word;
      BEAT_PROGRAM:   beat_word = program_word;
      BEAT_BANK_A:    beat_word = bank_read_data[0];
      BEAT_BANK_B:    beat_word = bank_read_data[1];
      default:        beat_word = 64'd0;
    endcase
  end

  // output queue; its entries are the first flops after the macros
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [63:0]            queue_data [QUEUE_DEPTH];
  logic                   queue_cmd [QUEUE_DEPTH];
  logic                   queue_last [QUEUE_DEPTH];
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic                   queue_pop;

  // A word leaves the queue only into a free entry of the port buffer,
  // judged from the buffer's registered count.
  logic [1:0] port_count;

  assign queue_pop = (port_count != 2'd2) && queue_valid[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid   <= '0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (macro_valid) begin
        queue_valid[write_pointer] <= 1'b1;
        write_pointer <= (write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end

      if (queue_pop) begin
        queue_valid[read_pointer] <= 1'b0;
        read_pointer <= (read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (macro_valid) begin
      queue_data[write_pointer] <= beat_word;
      queue_cmd[write_pointer]  <= (macro_kind == BEAT_FILL_READ) || (macro_kind == BEAT_PROGRAM);
      queue_last[write_pointer] <= macro_last;
    end
  end

  // program port buffer
  // Two entries at the program pins. prog_ready comes from the channel
  // controller through the top's port, so it moves only the read select,
  // the count and prog_valid, and no clock gate or data enable waits for it.
  logic [63:0] port_data [2];
  logic [1:0]  port_cmd;
  logic [1:0]  port_last;
  logic        port_write;
  logic        port_read;
  logic [1:0]  port_count_filled;
  logic        port_accept;

  assign port_count_filled = port_count + 2'(queue_pop);
  assign port_accept       = prog_valid && prog_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write <= 1'b0;
      port_read  <= 1'b0;
      port_count <= '0;
      port_cmd   <= '0;
      port_last  <= '0;
      prog_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        port_write            <= !port_write;
        port_cmd[port_write]  <= queue_cmd[read_pointer];
        port_last[port_write] <= queue_last[read_pointer];
      end
      if (port_accept) begin
        port_read  <= !port_read;
        port_count <= port_count_filled - 2'd1;
        prog_valid <= (port_count_filled > 2'd1);
      end else begin
        port_count <= port_count_filled;
        prog_valid <= (port_count_filled != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      port_data[port_write] <= queue_data[read_pointer];
    end
  end

  assign prog_data = port_data[port_read];
  assign prog_cmd  = port_cmd[port_read];
  assign prog_last = port_last[port_read];

  // beats taken by the channel
  // The top reports the FILL_READ's command beat and the PROGRAM's last beat one cycle after the
  // channel took them at the program port, which may be behind a program stage of the top. The
  // fill time-out counts from that edge, and the entry stays in the log until the channel has the
  // whole PROGRAM.
  assign fill_read_accepted = prog_read_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_popped <= 1'b0;
      mg_done      <= 1'b0;
    end else begin
      queue_popped <= queue_pop;
      mg_done      <= prog_program_taken;
    end
  end

endmodule
