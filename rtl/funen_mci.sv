// Funen-MCI motion-compensated temporal interpolator.
module funen_mci (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fill_prev_valid,
  output logic         fill_prev_ready,
  input  logic [255:0] fill_prev_data,
  input  logic         fill_next_valid,
  output logic         fill_next_ready,
  input  logic [255:0] fill_next_data,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [127:0] cand_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [79:0]  out_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,         // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  assign scan_out = 16'b0;

  // RESETS
  logic pix_rst_early_n;
  logic pix_rst_sync_n;
  logic fab_rst_sync_n;

  mci_reset_sync pix_reset (
    .clk         (pix_clk),
    .scan_mode   (scan_mode),
    .rst_pin_n   (pix_rst_n),
    .rst_early_n (pix_rst_early_n),
    .rst_n       (pix_rst_sync_n)
  );

  // The fabric domain has no early ready to clear.
  /* verilator lint_off PINCONNECTEMPTY */
  mci_reset_sync fab_reset (
    .clk         (fab_clk),
    .scan_mode   (scan_mode),
    .rst_pin_n   (fab_rst_n),
    .rst_early_n (),
    .rst_n       (fab_rst_sync_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // REGISTERS AND CONFIGURATION
  logic        commit;
  logic [82:0] shadow;
  logic        pending;
  logic        pixel_in_reset;
  logic [15:0] status_pictures;
  logic [23:0] status_errors;
  logic        cfg_have;
  logic        cfg_offer;
  logic        cfg_take;
  logic [82:0] cfg;
  logic [15:0] pictures;
  logic [7:0]  prev_mismatches;
  logic [7:0]  next_mismatches;
  logic [7:0]  cand_mismatches;

  mci_regs regs (
    .clk             (fab_clk),
    .rst_n           (fab_rst_sync_n),
    .test_enable     (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .commit          (commit),
    .shadow          (shadow),
    .pending         (pending),
    .pixel_in_reset  (pixel_in_reset),
    .status_pictures (status_pictures),
    .status_errors   (status_errors)
  );

  mci_config_sync config_sync (
    .test_enable     (scan_en),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_sync_n),
    .commit          (commit),
    .shadow          (shadow),
    .pending         (pending),
    .pixel_in_reset  (pixel_in_reset),
    .status_pictures (status_pictures),
    .status_errors   (status_errors),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_sync_n),
    .cfg_have        (cfg_have),
    .cfg_offer       (cfg_offer),
    .cfg_take        (cfg_take),
    .cfg             (cfg),
    .pix_pictures    (pictures),
    .pix_errors      ({cand_mismatches, next_mismatches, prev_mismatches})
  );

  logic [6:0]  stripes;
  logic [3:0]  groups;
  logic [11:0] rows;
  logic [5:0]  phase;
  logic [13:0] threshold;
  logic [39:0] penalty;

  assign stripes   = cfg[6:0];
  assign groups    = cfg[10:7];
  assign rows      = cfg[22:11];
  assign phase     = cfg[28:23];
  assign threshold = cfg[42:29];
  assign penalty   = cfg[82:43];

  // FILL PORTS
  logic         prev_head_valid;
  logic         prev_head_opens;
  logic         prev_head_closes;
  logic         prev_grant;
  logic [1:0]   prev_write_bank;
  logic [5:0]   prev_write_address;
  logic [239:0] prev_write_word;
  logic         next_head_valid;
  logic         next_head_opens;
  logic         next_head_closes;
  logic         next_grant;
  logic [1:0]   next_write_bank;
  logic [5:0]   next_write_address;
  logic [239:0] next_write_word;
  logic         prev_held;
  logic         prev_blocked;
  logic         prev_starved;
  logic [3:0]   prev_picture;
  logic         next_held;
  logic         next_blocked;
  logic         next_starved;
  logic [3:0]   next_picture;
  logic         restart_waiting;
  logic         restart_take;
  logic         prev_drop;
  logic         next_drop;
  logic         picture_start;

  mci_fill_port fill_prev (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .rst_early_n   (pix_rst_early_n),
    .test_enable   (scan_en),
    .in_valid      (fill_prev_valid),
    .in_ready      (fill_prev_ready),
    .in_data       (fill_prev_data),
    .stripes       (stripes),
    .row_pairs     (rows[11:1]),
    .picture_start (picture_start),
    .head_valid    (prev_head_valid),
    .head_opens    (prev_head_opens),
    .head_closes   (prev_head_closes),
    .write_grant   (prev_grant),
    .write_bank    (prev_write_bank),
    .write_address (prev_write_address),
    .write_word    (prev_write_word),
    .held          (prev_held),
    .blocked       (prev_blocked),
    .starved       (prev_starved),
    .picture       (prev_picture),
    .restart_take  (restart_take),
    .restart_drop  (prev_drop),
    .restart_waiting (restart_waiting),
    .mismatches    (prev_mismatches)
  );

  mci_fill_port fill_next (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .rst_early_n   (pix_rst_early_n),
    .test_enable   (scan_en),
    .in_valid      (fill_next_valid),
    .in_ready      (fill_next_ready),
    .in_data       (fill_next_data),
    .stripes       (stripes),
    .row_pairs     (rows[11:1]),
    .picture_start (picture_start),
    .head_valid    (next_head_valid),
    .head_opens    (next_head_opens),
    .head_closes   (next_head_closes),
    .write_grant   (next_grant),
    .write_bank    (next_write_bank),
    .write_address (next_write_address),
    .write_word    (next_write_word),
    .held          (next_held),
    .blocked       (next_blocked),
    .starved       (next_starved),
    .picture       (next_picture),
    .restart_take  (restart_take),
    .restart_drop  (next_drop),
    .restart_waiting (restart_waiting),
    .mismatches    (next_mismatches)
  );

  // CANDIDATES
  logic [1:0]  entry;
  logic        release_table;
  logic        picture_tag;
  logic        picture_waiting;
  logic [89:0] offsets;
  logic        offsets_valid;
  logic        table_written;
  logic        cand_held;
  logic        cand_full;
  logic        cand_starved;
  logic [3:0]  cand_picture;
  logic        cand_drop;

  mci_cand_queue cand_queue (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .rst_early_n     (pix_rst_early_n),
    .test_enable     (scan_en),
    .in_valid        (cand_valid),
    .in_ready        (cand_ready),
    .in_data         (cand_data),
    .stripes         (stripes),
    .groups          (groups),
    .rows            (rows),
    .phase           (phase),
    .picture_tag     (picture_tag),
    .picture_waiting (picture_waiting),
    .read_entry      (entry),
    .read_release    (release_table),
    .read_offsets    (offsets),
    .read_valid      (offsets_valid),
    .current_written (table_written),
    .held            (cand_held),
    .full            (cand_full),
    .starved         (cand_starved),
    .picture         (cand_picture),
    .restart_take    (restart_take),
    .restart_drop    (cand_drop),
    .restart_waiting (restart_waiting),
    .mismatches      (cand_mismatches)
  );

  // RESTART
  assign restart_waiting = prev_held || next_held || cand_held;

  // SEQUENCER
  logic       address_ready;
  logic       change;
  logic [3:0] group;
  logic       row_odd;
  logic [3:0] first_slot;
  logic [1:0] candidate;
  logic       issue;
  logic       read;
  logic [3:0] out_free;
  logic       out_write;

  mci_sequencer sequencer (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .stripes          (stripes),
    .groups           (groups),
    .rows             (rows),
    .cfg_have         (cfg_have),
    .cfg_offer        (cfg_offer),
    .cfg_take         (cfg_take),
    .prev_head_valid  (prev_head_valid),
    .prev_head_opens  (prev_head_opens),
    .prev_head_closes (prev_head_closes),
    .next_head_valid  (next_head_valid),
    .next_head_opens  (next_head_opens),
    .next_head_closes (next_head_closes),
    .prev_grant       (prev_grant),
    .next_grant       (next_grant),
    .address_ready    (address_ready),
    .table_written    (table_written),
    .change           (change),
    .group            (group),
    .row_odd          (row_odd),
    .first_slot       (first_slot),
    .entry            (entry),
    .release_table    (release_table),
    .picture_tag      (picture_tag),
    .picture_start    (picture_start),
    .picture_waiting  (picture_waiting),
    .candidate        (candidate),
    .issue            (issue),
    .read             (read),
    .out_free         (out_free),
    .out_write        (out_write),
    .pictures         (pictures),
    .prev_held        (prev_held),
    .prev_blocked     (prev_blocked),
    .prev_starved     (prev_starved),
    .prev_picture     (prev_picture),
    .next_held        (next_held),
    .next_blocked     (next_blocked),
    .next_starved     (next_starved),
    .next_picture     (next_picture),
    .cand_held        (cand_held),
    .cand_full        (cand_full),
    .cand_starved     (cand_starved),
    .cand_picture     (cand_picture),
    .restart_take     (restart_take),
    .prev_drop        (prev_drop),
    .next_drop        (next_drop),
    .cand_drop        (cand_drop)
  );

  // ADDRESSES
  logic [23:0] prev_read_address;
  logic [23:0] next_read_address;
  logic        prev_row_odd;
  logic        prev_col_odd;
  logic        prev_half;
  logic [2:0]  prev_shift;
  logic [1:0]  prev_fx;
  logic [1:0]  prev_fy;
  logic        prev_odd;
  logic        next_row_odd;
  logic        next_col_odd;
  logic        next_half;
  logic [2:0]  next_shift;
  logic [1:0]  next_fx;
  logic [1:0]  next_fy;
  logic        next_odd;

  mci_address address (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .test_enable   (scan_en),
    .group         (group),
    .row_odd       (row_odd),
    .first_slot    (first_slot),
    .offsets       (offsets),
    .offsets_valid (offsets_valid),
    .change        (change),
    .candidate     (candidate),
    .ready         (address_ready),
    .prev_address  (prev_read_address),
    .next_address  (next_read_address),
    .prev_row_odd  (prev_row_odd),
    .prev_col_odd  (prev_col_odd),
    .prev_half     (prev_half),
    .prev_shift    (prev_shift),
    .prev_fx       (prev_fx),
    .prev_fy       (prev_fy),
    .prev_odd      (prev_odd),
    .next_row_odd  (next_row_odd),
    .next_col_odd  (next_col_odd),
    .next_half     (next_half),
    .next_shift    (next_shift),
    .next_fx       (next_fx),
    .next_fy       (next_fy),
    .next_odd      (next_odd)
  );

  // CACHES
  logic [959:0] prev_read_data;
  logic [959:0] next_read_data;

  mci_cache cache_prev (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .test_enable   (scan_en),
    .read          (read),
    .read_address  (prev_read_address),
    .write         (prev_grant),
    .write_bank    (prev_write_bank),
    .write_address (prev_write_address),
    .write_word    (prev_write_word),
    .read_data     (prev_read_data)
  );

  mci_cache cache_next (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .test_enable   (scan_en),
    .read          (read),
    .read_address  (next_read_address),
    .write         (next_grant),
    .write_bank    (next_write_bank),
    .write_address (next_write_address),
    .write_word    (next_write_word),
    .read_data     (next_read_data)
  );

  // STAGE ENABLES
  logic       en_capture;
  logic       en_a1;
  logic       en_a2;
  logic       en_d;
  logic       en_s;
  logic       en_c;
  logic [1:0] cand_s;
  logic [1:0] cand_c;
  logic       en_i1;
  logic       en_i2;
  logic       en_i3;
  logic       en_i4;

  mci_gating gating (
    .clk        (pix_clk),
    .rst_n      (pix_rst_sync_n),
    .issue      (issue),
    .en_capture (en_capture),
    .en_a1      (en_a1),
    .en_a2      (en_a2),
    .en_d       (en_d),
    .en_s       (en_s),
    .en_c       (en_c),
    .cand_s     (cand_s),
    .cand_c     (cand_c),
    .en_i1      (en_i1),
    .en_i2      (en_i2),
    .en_i3      (en_i3),
    .en_i4      (en_i4),
    .out_write  (out_write)
  );

  // ALIGNMENT
  logic [959:0] prev_patch;
  logic [959:0] next_patch;
  logic [1:0]   prev_patch_fx;
  logic [1:0]   prev_patch_fy;
  logic         prev_patch_odd;
  logic [1:0]   next_patch_fx;
  logic [1:0]   next_patch_fy;
  logic         next_patch_odd;

  mci_align align_prev (
    .clk         (pix_clk),
    .test_enable (scan_en),
    .en_capture  (en_capture),
    .en_a1       (en_a1),
    .en_a2       (en_a2),
    .r_data      (prev_read_data),
    .r_row_odd   (prev_row_odd),
    .r_col_odd   (prev_col_odd),
    .r_half      (prev_half),
    .r_shift     (prev_shift),
    .r_fx        (prev_fx),
    .r_fy        (prev_fy),
    .r_odd       (prev_odd),
    .d_patch     (prev_patch),
    .d_fx        (prev_patch_fx),
    .d_fy        (prev_patch_fy),
    .d_odd       (prev_patch_odd)
  );

  mci_align align_next (
    .clk         (pix_clk),
    .test_enable (scan_en),
    .en_capture  (en_capture),
    .en_a1       (en_a1),
    .en_a2       (en_a2),
    .r_data      (next_read_data),
    .r_row_odd   (next_row_odd),
    .r_col_odd   (next_col_odd),
    .r_half      (next_half),
    .r_shift     (next_shift),
    .r_fx        (next_fx),
    .r_fy        (next_fy),
    .r_odd       (next_odd),
    .d_patch     (next_patch),
    .d_fx        (next_patch_fx),
    .d_fy        (next_patch_fy),
    .d_odd       (next_patch_odd)
  );

  // LANES AND INTERPOLATORS
  logic [79:0] group_pixels;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic [157:0] winner;

    mci_lane matching (
      .clk          (pix_clk),
      .test_enable  (scan_en),
      .en_d         (en_d),
      .en_s         (en_s),
      .en_c         (en_c),
      .cand_s       (cand_s),
      .cand_c       (cand_c),
      .penalty      (penalty),
      .d_patch_prev (prev_patch[240*lane +: 240]),
      .d_patch_next (next_patch[240*lane +: 240]),
      .d_fx_prev    (prev_patch_fx),
      .d_fy_prev    (prev_patch_fy),
      .d_odd_prev   (prev_patch_odd),
      .d_fx_next    (next_patch_fx),
      .d_fy_next    (next_patch_fy),
      .d_odd_next   (next_patch_odd),
      .winner       (winner)
    );

    mci_interp interpolation (
      .clk         (pix_clk),
      .test_enable (scan_en),
      .en_i1       (en_i1),
      .en_i2       (en_i2),
      .en_i3       (en_i3),
      .en_i4       (en_i4),
      .phase       (phase),
      .threshold   (threshold),
      .winner      (winner),
      .pixel       (group_pixels[20*lane +: 20])
    );
  end

  // OUTPUT
  mci_out_fifo out_fifo (
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .rst_early_n (pix_rst_early_n),
    .test_enable (scan_en),
    .write       (out_write),
    .write_data  (group_pixels),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .free        (out_free)
  );

endmodule
