// Slice configuration and status: boundary registers, merge trigger level,
// sticky fill error, flush pending and event pulses. The event counters stand
// in the top's register file, so each count crosses the die on one wire.
module wce_csr
  import wce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration port
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_watermark,
  input  logic [15:0] cfg_fill_timeout,
  input  logic        cfg_flush,
  input  logic        cfg_err_retry,
  input  logic        cfg_err_skip,

  // status port
  output logic [5:0]  sts_occupancy,
  output logic        sts_merge_busy,
  output logic        sts_fill_error,
  output logic        sts_flush_pending,
  output logic        sts_append_event,
  output logic        sts_merge_event,
  output logic        sts_stray_event,
  output logic        sts_fill_error_event,

  // slice events
  input  logic [5:0]  occupancy,
  input  logic        merge_busy,
  input  logic        linked,
  input  logic        mg_start,
  input  logic        mg_done,
  input  logic        mg_fail,
  input  logic        fill_stray,

  // merge control
  output logic        merge_level,
  output logic        merge_allowed,
  output logic        skip_request,
  output logic [15:0] fill_timeout
);

  // configuration registers
  logic       enable;
  logic [5:0] watermark;
  logic       flush;
  logic       err_retry;
  logic       err_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      watermark    <= 6'd32;
      fill_timeout <= '0;
      flush        <= 1'b0;
      err_retry    <= 1'b0;
      err_skip     <= 1'b0;
    end else begin
      enable       <= cfg_enable;
      fill_timeout <= cfg_fill_timeout;
      flush        <= cfg_flush;
      err_retry    <= cfg_err_retry;
      err_skip     <= cfg_err_skip;
      // 0 and values above the slot count mean a full log
      if ((cfg_watermark == '0) || (cfg_watermark > 6'(SLOTS))) begin
        watermark <= 6'(SLOTS);
      end else begin
        watermark <= cfg_watermark;
      end
    end
  end

  // fill error and its software action
  // An action with no error pending does nothing. When both actions come
  // together the retry is taken, since it keeps the unit's data.
  logic fill_error;
  logic action;

  assign action        = fill_error && (err_retry || err_skip);
  assign merge_allowed = enable && !fill_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_error   <= 1'b0;
      skip_request <= 1'b0;
    end else begin
      if (mg_fail) begin
        fill_error <= 1'b1;
      end else if (action) begin
        fill_error <= 1'b0;
      end

      if (action && err_skip && !err_retry) begin
        skip_request <= 1'b1;
      end else if (mg_start) begin
        skip_request <= 1'b0;
      end
    end
  end

  // flush and trigger level
  logic flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      merge_level   <= 1'b0;
    end else begin
      if (flush) begin
        flush_pending <= 1'b1;
      end else if (occupancy == '0) begin
        flush_pending <= 1'b0;
      end
      merge_level <= (occupancy >= watermark) || flush_pending;
    end
  end

  // event pulses
  // One registered pulse for each event, in the cycle after it, so every
  // slice output stays a register at the boundary. Events in back-to-back
  // cycles give back-to-back pulses, and the top counts one per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_append_event     <= 1'b0;
      sts_merge_event      <= 1'b0;
      sts_stray_event      <= 1'b0;
      sts_fill_error_event <= 1'b0;
    end else begin
      sts_append_event     <= linked;
      sts_merge_event      <= mg_done;
      sts_stray_event      <= fill_stray;
      sts_fill_error_event <= mg_fail;
    end
  end

  // status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_occupancy     <= '0;
      sts_merge_busy    <= 1'b0;
      sts_fill_error    <= 1'b0;
      sts_flush_pending <= 1'b0;
    end else begin
      sts_occupancy     <= occupancy;
      sts_merge_busy    <= merge_busy;
      sts_fill_error    <= fill_error;
      sts_flush_pending <= flush_pending;
    end
  end

endmodule
