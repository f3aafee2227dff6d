// One slice of the write-coalescing engine: appends sectors to a 32-slot
// log, links their versions per unit in the chain index, merges the oldest
// unit into one PROGRAM, and serves host reads from the log. Every port is
// registered in the unit that owns it.
module wce_slice
  import wce_pkg::*;
#(
  parameter int CHAIN_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // ingress from the gearbox
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_hdr,
  output logic        in_linked,

  // read request and return
  input  logic        rq_valid,
  output logic        rq_ready,
  input  logic [31:0] rq_unit,
  input  logic [2:0]  rq_offset,
  input  logic [7:0]  rq_tag,
  output logic        rr_valid,
  input  logic        rr_ready,
  output logic [63:0] rr_data,
  output logic [7:0]  rr_tag,
  output logic        rr_hit,
  output logic        rr_last,

  // configuration and status
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_watermark,
  input  logic [15:0] cfg_fill_timeout,
  input  logic        cfg_flush,
  input  logic        cfg_err_retry,
  input  logic        cfg_err_skip,
  output logic [5:0]  sts_occupancy,
  output logic        sts_merge_busy,
  output logic        sts_fill_error,
  output logic        sts_flush_pending,
  output logic        sts_append_event,
  output logic        sts_merge_event,
  output logic        sts_stray_event,
  output logic        sts_fill_error_event,

  // program stream to the channel
  output logic        prog_valid,
  input  logic        prog_ready,
  output logic [63:0] prog_data,
  output logic        prog_cmd,
  output logic        prog_last,
  input  logic        prog_read_taken,
  input  logic        prog_program_taken,

  // decoded fill stream from the channel
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,
  input  logic        fill_last,
  input  logic        fill_err,
  input  logic [7:0]  fill_tag,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int ENTRY_BITS = $clog2(CHAIN_ENTRIES);

  // head slot and link
  logic [SLOT_BITS-1:0]  head;
  logic                  head_occupied;
  logic                  alloc_valid;
  logic [2:0]            alloc_offset;
  logic [31:0]           lk_unit;
  logic                  lk_valid;
  logic [SLOT_BITS-1:0]  lk_slot;
  logic                  lk_fire;
  logic                  lk_free_found;
  logic [ENTRY_BITS-1:0] lk_entry;
  logic                  lk_previous_valid;
  logic [SLOT_BITS-1:0]  lk_previous;
  logic                  append_open;
  logic                  wait_slot;
  logic                  wait_entry;

  // log store requests
  logic                  aw_valid;
  logic [SLOT_BITS-1:0]  aw_slot;
  logic [WORD_BITS-1:0]  aw_word;
  logic [63:0]           aw_data;
  logic                  mr_valid;
  logic [SLOT_BITS-1:0]  mr_slot;
  logic [WORD_BITS-1:0]  mr_word;
  logic                  mr_grant;
  logic                  mr_rvalid;
  logic [63:0]           mr_rdata;
  logic                  hr_valid;
  logic [SLOT_BITS-1:0]  hr_slot;
  logic [WORD_BITS-1:0]  hr_word;
  logic                  hr_grant;
  logic                  hr_rvalid;
  logic [63:0]           hr_rdata;

  // read lookup and walk
  logic [31:0]              rd_unit;
  logic                     rd_young_hit;
  logic [ENTRY_BITS-1:0]    rd_young_entry;
  logic [SLOT_BITS-1:0]     rd_young_newest;
  logic                     rd_old_hit;
  logic [ENTRY_BITS-1:0]    rd_old_entry;
  logic [SLOT_BITS-1:0]     rd_old_newest;
  logic [CHAIN_ENTRIES-1:0] rd_valid;
  logic [SLOT_BITS-1:0]     rd_slot;
  logic [2:0]               rd_offset;
  logic                     rd_previous_valid;
  logic [SLOT_BITS-1:0]     rd_previous;
  logic                     pin_young_valid;
  logic [ENTRY_BITS-1:0]    pin_young_entry;
  logic                     pin_old_valid;
  logic [ENTRY_BITS-1:0]    pin_old_entry;

  // merge walk and free
  logic                  tail_occupied;
  logic                  tail_linked;
  logic [ENTRY_BITS-1:0] tail_entry;
  logic [5:0]            occupancy;
  logic                  mk_valid;
  logic [CHAIN_ENTRIES-1:0] mk_select;
  logic                  mk_joinable;
  logic [SLOT_BITS-1:0]  mk_newest;
  logic [31:0]           mk_unit;
  logic [SLOT_BITS-1:0]  mw_slot;
  logic [2:0]            mw_offset;
  logic                  mw_previous_valid;
  logic [SLOT_BITS-1:0]  mw_previous;
  logic                  free_valid;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  merge_busy;

  // assembly
  logic                                mg_start;
  logic [31:0]                         mg_unit;
  logic [SECTORS_PER_UNIT-1:0]         mg_present;
  logic [SLOT_BITS*SECTORS_PER_UNIT-1:0] mg_slot;
  logic                                mg_skip;
  logic                                mg_busy;
  logic                                mg_done;
  logic                                mg_fail;
  logic                                fill_stray;

  // control
  logic        merge_level;
  logic        merge_allowed;
  logic        skip_request;
  logic [15:0] fill_timeout;

  wce_ingr u_ingr (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_hdr        (in_hdr),
    .in_linked     (in_linked),
    .head          (head),
    .head_occupied (head_occupied),
    .alloc_valid   (alloc_valid),
    .alloc_offset  (alloc_offset),
    .lk_unit       (lk_unit),
    .lk_valid      (lk_valid),
    .lk_slot       (lk_slot),
    .lk_fire       (lk_fire),
    .lk_free_found (lk_free_found),
    .append_open   (append_open),
    .aw_valid      (aw_valid),
    .aw_slot       (aw_slot),
    .aw_word       (aw_word),
    .aw_data       (aw_data),
    .wait_slot     (wait_slot),
    .wait_entry    (wait_entry)
  );

  wce_cidx #(
    .CHAIN_ENTRIES (CHAIN_ENTRIES)
  ) u_cidx (
    .clk               (clk),
    .rst_n             (rst_n),
    .rd_unit           (rd_unit),
    .rd_young_hit      (rd_young_hit),
    .rd_young_entry    (rd_young_entry),
    .rd_young_newest   (rd_young_newest),
    .rd_old_hit        (rd_old_hit),
    .rd_old_entry      (rd_old_entry),
    .rd_old_newest     (rd_old_newest),
    .rd_valid          (rd_valid),
    .lk_unit           (lk_unit),
    .lk_valid          (lk_valid),
    .lk_slot           (lk_slot),
    .lk_fire           (lk_fire),
    .lk_free_found     (lk_free_found),
    .lk_entry          (lk_entry),
    .lk_previous_valid (lk_previous_valid),
    .lk_previous       (lk_previous),
    .mk_valid          (mk_valid),
    .mk_select         (mk_select),
    .mk_joinable       (mk_joinable),
    .mk_newest         (mk_newest),
    .mk_unit           (mk_unit),
    .fr_valid          (free_valid),
    .fr_entry          (free_entry)
  );

  wce_smeta #(
    .CHAIN_ENTRIES (CHAIN_ENTRIES)
  ) u_smeta (
    .clk                 (clk),
    .rst_n               (rst_n),
    .alloc_valid         (alloc_valid),
    .alloc_offset        (alloc_offset),
    .head                (head),
    .head_occupied       (head_occupied),
    .link_pending        (lk_valid),
    .link_valid          (lk_fire),
    .link_slot           (lk_slot),
    .link_entry          (lk_entry),
    .link_previous_valid (lk_previous_valid),
    .link_previous       (lk_previous),
    .free_valid          (free_valid),
    .free_entry          (free_entry),
    .rd_slot             (rd_slot),
    .rd_offset           (rd_offset),
    .rd_previous_valid   (rd_previous_valid),
    .rd_previous         (rd_previous),
    .mw_slot             (mw_slot),
    .mw_offset           (mw_offset),
    .mw_previous_valid   (mw_previous_valid),
    .mw_previous         (mw_previous),
    .tail_occupied       (tail_occupied),
    .tail_linked         (tail_linked),
    .tail_entry          (tail_entry),
    .occupancy           (occupancy)
  );

  wce_mwalk #(
    .CHAIN_ENTRIES (CHAIN_ENTRIES)
  ) u_mwalk (
    .clk               (clk),
    .rst_n             (rst_n),
    .merge_level       (merge_level),
    .merge_allowed     (merge_allowed),
    .wait_slot         (wait_slot),
    .wait_entry        (wait_entry),
    .skip_request      (skip_request),
    .alloc_valid       (alloc_valid),
    .append_open       (append_open),
    .tail_occupied     (tail_occupied),
    .tail_linked       (tail_linked),
    .tail_entry        (tail_entry),
    .mk_valid          (mk_valid),
    .mk_select         (mk_select),
    .mk_joinable       (mk_joinable),
    .mk_newest         (mk_newest),
    .mk_unit           (mk_unit),
    .lk_valid          (lk_valid),
    .mw_slot           (mw_slot),
    .mw_offset         (mw_offset),
    .mw_previous_valid (mw_previous_valid),
    .mw_previous       (mw_previous),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .pin_young_valid   (pin_young_valid),
    .pin_young_entry   (pin_young_entry),
    .pin_old_valid     (pin_old_valid),
    .pin_old_entry     (pin_old_entry),
    .mg_start          (mg_start),
    .mg_unit           (mg_unit),
    .mg_present        (mg_present),
    .mg_slot           (mg_slot),
    .mg_skip           (mg_skip),
    .mg_busy           (mg_busy),
    .mg_done           (mg_done),
    .mg_fail           (mg_fail),
    .merge_busy        (merge_busy)
  );

  wce_rdp #(
    .CHAIN_ENTRIES (CHAIN_ENTRIES)
  ) u_rdp (
    .clk               (clk),
    .rst_n             (rst_n),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_unit           (rq_unit),
    .rq_offset         (rq_offset),
    .rq_tag            (rq_tag),
    .rr_valid          (rr_valid),
    .rr_ready          (rr_ready),
    .rr_data           (rr_data),
    .rr_tag            (rr_tag),
    .rr_hit            (rr_hit),
    .rr_last           (rr_last),
    .rd_unit           (rd_unit),
    .rd_young_hit      (rd_young_hit),
    .rd_young_entry    (rd_young_entry),
    .rd_young_newest   (rd_young_newest),
    .rd_old_hit        (rd_old_hit),
    .rd_old_entry      (rd_old_entry),
    .rd_old_newest     (rd_old_newest),
    .rd_valid          (rd_valid),
    .rd_slot           (rd_slot),
    .rd_offset         (rd_offset),
    .rd_previous_valid (rd_previous_valid),
    .rd_previous       (rd_previous),
    .hr_valid          (hr_valid),
    .hr_slot           (hr_slot),
    .hr_word           (hr_word),
    .hr_grant          (hr_grant),
    .hr_rvalid         (hr_rvalid),
    .hr_rdata          (hr_rdata),
    .pin_young_valid   (pin_young_valid),
    .pin_young_entry   (pin_young_entry),
    .pin_old_valid     (pin_old_valid),
    .pin_old_entry     (pin_old_entry)
  );

  wce_logst u_logst (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .aw_valid  (aw_valid),
    .aw_slot   (aw_slot),
    .aw_word   (aw_word),
    .aw_data   (aw_data),
    .mr_valid  (mr_valid),
    .mr_slot   (mr_slot),
    .mr_word   (mr_word),
    .mr_grant  (mr_grant),
    .mr_rvalid (mr_rvalid),
    .mr_rdata  (mr_rdata),
    .hr_valid  (hr_valid),
    .hr_slot   (hr_slot),
    .hr_word   (hr_word),
    .hr_grant  (hr_grant),
    .hr_rvalid (hr_rvalid),
    .hr_rdata  (hr_rdata)
  );

  wce_asm u_asm (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .mg_start         (mg_start),
    .mg_unit          (mg_unit),
    .mg_present       (mg_present),
    .mg_slot          (mg_slot),
    .mg_skip          (mg_skip),
    .mg_busy          (mg_busy),
    .mg_done          (mg_done),
    .mg_fail          (mg_fail),
    .mr_valid         (mr_valid),
    .mr_slot          (mr_slot),
    .mr_word          (mr_word),
    .mr_grant         (mr_grant),
    .mr_rvalid        (mr_rvalid),
    .mr_rdata         (mr_rdata),
    .cfg_fill_timeout (fill_timeout),
    .fill_stray       (fill_stray),
    .prog_valid       (prog_valid),
    .prog_ready       (prog_ready),
    .prog_data        (prog_data),
    .prog_cmd         (prog_cmd),
    .prog_last        (prog_last),
    .prog_read_taken  (prog_read_taken),
    .prog_program_taken (prog_program_taken),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_last        (fill_last),
    .fill_err         (fill_err),
    .fill_tag         (fill_tag)
  );

  wce_csr u_csr (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_watermark     (cfg_watermark),
    .cfg_fill_timeout  (cfg_fill_timeout),
    .cfg_flush         (cfg_flush),
    .cfg_err_retry     (cfg_err_retry),
    .cfg_err_skip      (cfg_err_skip),
    .sts_occupancy     (sts_occupancy),
    .sts_merge_busy    (sts_merge_busy),
    .sts_fill_error    (sts_fill_error),
    .sts_flush_pending (sts_flush_pending),
    .sts_append_event     (sts_append_event),
    .sts_merge_event      (sts_merge_event),
    .sts_stray_event      (sts_stray_event),
    .sts_fill_error_event (sts_fill_error_event),
    .occupancy         (occupancy),
    .merge_busy        (merge_busy),
    .linked            (in_linked),
    .mg_start          (mg_start),
    .mg_done           (mg_done),
    .mg_fail           (mg_fail),
    .fill_stray        (fill_stray),
    .merge_level       (merge_level),
    .merge_allowed     (merge_allowed),
    .skip_request      (skip_request),
    .fill_timeout      (fill_timeout)
  );

  // scan
  // Scan insertion stitches the chains and drives scan_out; the RTL ties
  // it low, and test_mode and scan_in have no load before insertion.
  assign scan_out = '0;

endmodule
