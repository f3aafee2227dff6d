// Program stage between a slice's program stream and its port on the south edge. A slice in the
// upper rows stands 186 um or more above its port, further than its output register and the
// port's 470 ps budget allow, so the stream passes two registered entries of the top that stand
// halfway down (Design review S10). Both readies are registers: prog_ready from the
// channel moves only this stage's read select, count and valid, and the slice sees a ready that
// this stage formed from its own count.
module wce_pstage (
  input  logic        clk,
  input  logic        rst_n,

  // from the slice
  input  logic        slice_valid,
  output logic        slice_ready,
  input  logic [63:0] slice_data,
  input  logic        slice_cmd,
  input  logic        slice_last,

  // program port
  output logic        prog_valid,
  input  logic        prog_ready,
  output logic [63:0] prog_data,
  output logic        prog_cmd,
  output logic        prog_last,

  // beats taken by the channel, a cycle later
  output logic        read_taken,
  output logic        program_taken
);

  logic [63:0] entry_data [2];
  logic [1:0]  entry_cmd;
  logic [1:0]  entry_last;
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic        accept;
  logic        drain;

  assign accept = slice_valid && slice_ready;
  assign drain  = prog_valid && prog_ready;

  // The free entry at the write index takes the slice's word in every cycle, so slice_valid, which
  // crosses the die, moves only the index and the count.
  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      entry_data[write_index] <= slice_data;
    end
  end

  // The command and last flags are one-bit outputs, known from reset on like every control output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_cmd  <= '0;
      entry_last <= '0;
    end else if (count != 2'd2) begin
      entry_cmd[write_index]  <= slice_cmd;
      entry_last[write_index] <= slice_last;
    end
  end

  // count, indices and both readies
  // Each next value is formed from registers for every outcome, and the two handshakes only select.
  logic [1:0] count_accepted;
  logic [1:0] count_kept;

  assign count_accepted = drain ? count : count + 2'd1;
  assign count_kept     = drain ? count - 2'd1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index  <= 1'b0;
      count       <= '0;
      slice_ready <= 1'b0;
      prog_valid  <= 1'b0;
    end else begin
      if (accept) begin
        write_index <= !write_index;
      end
      if (drain) begin
        read_index <= !read_index;
      end
      if (accept) begin
        count       <= count_accepted;
        slice_ready <= (count_accepted != 2'd2);
        prog_valid  <= 1'b1;
      end else begin
        count       <= count_kept;
        slice_ready <= (count_kept != 2'd2);
        prog_valid  <= (count_kept != 2'd0);
      end
    end
  end

  // The slice counts its fill time-out and frees its entry from these, not from its own handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken    <= 1'b0;
      program_taken <= 1'b0;
    end else begin
      read_taken    <= drain && prog_cmd && prog_last;
      program_taken <= drain && !prog_cmd && prog_last;
    end
  end

  assign prog_data = entry_data[read_index];
  assign prog_cmd  = entry_cmd[read_index];
  assign prog_last = entry_last[read_index];

endmodule
