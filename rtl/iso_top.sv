// Isolation engine top
module iso_top
  import iso_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,

  input  logic                      part_valid,
  input  logic [1023:0]             part_data,
  output logic                      part_ready,

  input  logic                      cand_valid,
  input  logic [127:0]              cand_data,
  output logic                      cand_ready,

  output logic                      res_valid,
  output logic [INDEX_BITS-1:0]     res_index_0,
  output logic [CONE_SUM_BITS-1:0]  res_sum_0,
  output logic [RATIO_BITS-1:0]     res_ratio_0,
  output logic [INDEX_BITS-1:0]     res_index_1,
  output logic [CONE_SUM_BITS-1:0]  res_sum_1,
  output logic [RATIO_BITS-1:0]     res_ratio_1,

  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [11:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  input  logic                      scan_en,
  input  logic [TOP_CHAINS-1:0]     scan_in,
  output logic [TOP_CHAINS-1:0]     scan_out
);

  localparam int TILES = HALVES * QUARTERS;
  localparam int WORD_BITS = COLUMNS * PARTICLE_BITS;

  logic compute_rst_n;
  logic part_ready_rst_n;
  logic cand_ready_rst_n;
  logic register_rst_n;
  logic ack_rst_n;
  logic register_clk_assert_n;
  logic register_released;
  logic register_clk_rst_n;
  logic result_rst_n;

  logic [1:0] bank_full;
  logic [1:0] bank_release;
  logic part_frame_error_seen;
  logic cand_frame_error_seen;
  logic [15:0] part_frame_errors;
  logic [15:0] cand_frame_errors;
  logic write_enable;
  logic write_bank;
  logic [2:0] write_address;
  logic [QUARTERS*WORD_BITS-1:0] write_data;

  logic drain_go;
  logic read_enable;
  logic read_first;
  logic read_bank;
  logic [2:0] read_address;
  logic beat_valid;
  logic beat_first;
  logic [QUARTERS*WORD_BITS-1:0] beat_data;
  logic results_due;
  logic [2:0] status;
  logic [31:0] regions;

  logic candidates_waiting;
  logic sums_valid;
  logic [CANDIDATES*PT_BITS-1:0] divisors;
  logic [HALVES-1:0] load_valid;
  logic [HALVES-1:0][1:0] load_slot;
  logic [HALVES-1:0][PAIR_BITS-1:0] load_data;
  logic threshold_valid;
  logic [2:0] threshold_class;
  logic [THRESHOLD_BITS-1:0] threshold_data;
  logic [CLASSES*THRESHOLD_BITS-1:0] thresholds;
  logic [CLASSES*PT_BITS-1:0] pt_min;
  logic [CLASSES*PT_BITS-1:0] read_pt_min;

  logic [QUARTERS-1:0] tile_part_valid;
  logic [QUARTERS-1:0] tile_part_first;
  logic [QUARTERS-1:0][WORD_BITS-1:0] tile_part_data;
  logic [QUARTERS-1:0][HALVES-1:0] tile_cand_load;
  logic [QUARTERS-1:0][HALVES-1:0][1:0] tile_cand_slot;
  logic [QUARTERS-1:0][HALVES-1:0][PAIR_BITS-1:0] tile_cand_data;
  logic [QUARTERS-1:0] tile_thr_load;
  logic [QUARTERS-1:0][2:0] tile_thr_class;
  logic [QUARTERS-1:0][THRESHOLD_BITS-1:0] tile_thr_data;
  logic [TILES-1:0] row_valid;
  logic [TILES-1:0] row_first;
  logic [TILES-1:0][ROWS*ROW_SUM_BITS-1:0] row_sum;

  logic [CANDIDATES-1:0][CONE_SUM_BITS-1:0] cone_sums;
  logic [CANDIDATES-1:0] ratio_done;
  logic [CANDIDATES-1:0][CONE_SUM_BITS-1:0] held_sums;
  logic [CANDIDATES-1:0][RATIO_BITS-1:0] ratios;

  logic access_valid;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  // Compute reset, with a copy beside each ready output and the result port
  iso_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (compute_rst_n)
  );

  iso_reset_sync #(.ASYNC_ASSERT(1'b1)) u_part_ready_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (part_ready_rst_n)
  );

  iso_reset_sync #(.ASYNC_ASSERT(1'b1)) u_cand_ready_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (cand_ready_rst_n)
  );

  iso_reset_sync #(.ASYNC_ASSERT(1'b1)) u_result_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (result_rst_n)
  );

  // Register reset in both domains, with a copy beside the acknowledge
  iso_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (register_rst_n)
  );

  iso_reset_sync #(.ASYNC_ASSERT(1'b1)) u_ack_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (ack_rst_n)
  );

  iso_reset_sync u_reg_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (register_clk_assert_n)
  );

  // Hold the clk side in reset until the reg_clk side has left it. The
  // reg_clk side clears its request two reg_clk edges after the fall, and a
  // clk side released first could still take that request and apply it.
  iso_sync u_reg_release_sync (
    .clk      (clk),
    .rst_n    (register_clk_assert_n),
    .data_in  (register_rst_n),
    .data_out (register_released)
  );

  assign register_clk_rst_n = register_clk_assert_n & register_released;

  // Particle path
  iso_part_ingest u_part_ingest (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .ready_rst_n      (part_ready_rst_n),
    .part_valid       (part_valid),
    .part_data        (part_data),
    .part_ready       (part_ready),
    .bank_release     (bank_release),
    .bank_full        (bank_full),
    .frame_error_seen (part_frame_error_seen),
    .frame_errors     (part_frame_errors),
    .write_enable     (write_enable),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  iso_part_buffer u_part_buffer (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .check_rst_n   (result_rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_first    (read_first),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_pt_min   (read_pt_min),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data)
  );

  iso_drain_ctrl u_drain_ctrl (
    .clk                   (clk),
    .rst_n                 (compute_rst_n),
    .bank_full             (bank_full),
    .candidates_waiting    (candidates_waiting),
    .part_frame_error_seen (part_frame_error_seen),
    .cand_frame_error_seen (cand_frame_error_seen),
    .drain_go              (drain_go),
    .bank_release          (bank_release),
    .read_enable           (read_enable),
    .read_first            (read_first),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .results_due           (results_due),
    .status                (status),
    .regions               (regions)
  );

  // Candidate path and thresholds
  iso_cand_buffer u_cand_buffer (
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .ready_rst_n        (cand_ready_rst_n),
    .scan_en            (scan_en),
    .cand_valid         (cand_valid),
    .cand_data          (cand_data),
    .cand_ready         (cand_ready),
    .drain_go           (drain_go),
    .candidates_waiting (candidates_waiting),
    .divider_take       (sums_valid),
    .divisors           (divisors),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_data          (load_data),
    .frame_error_seen   (cand_frame_error_seen),
    .frame_errors       (cand_frame_errors)
  );

  iso_threshold_sender u_threshold_sender (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .thresholds      (thresholds),
    .pt_min          (pt_min),
    .threshold_valid (threshold_valid),
    .threshold_class (threshold_class),
    .threshold_data  (threshold_data),
    .read_pt_min     (read_pt_min)
  );

  // Feeders, one per column
  for (genvar q = 0; q < QUARTERS; q++) begin : g_column
    iso_feeder u_feeder (
      .clk             (clk),
      .rst_n           (compute_rst_n),
      .beat_valid      (beat_valid),
      .beat_first      (beat_first),
      .beat_data       (beat_data[q*WORD_BITS +: WORD_BITS]),
      .load_valid      (load_valid),
      .load_slot       (load_slot),
      .load_data       (load_data),
      .threshold_valid (threshold_valid),
      .threshold_class (threshold_class),
      .threshold_data  (threshold_data),
      .part_valid      (tile_part_valid[q]),
      .part_first      (tile_part_first[q]),
      .part_data       (tile_part_data[q]),
      .cand_load       (tile_cand_load[q]),
      .cand_slot       (tile_cand_slot[q]),
      .cand_data       (tile_cand_data[q]),
      .thr_load        (tile_thr_load[q]),
      .thr_class       (tile_thr_class[q]),
      .thr_data        (tile_thr_data[q])
    );
  end

  // Comparator tiles: half 0 north, half 1 south
  iso_tile u_tile_0_0 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .part_valid (tile_part_valid[0]),
    .part_first (tile_part_first[0]),
    .part_data  (tile_part_data[0]),
    .cand_load  (tile_cand_load[0][0]),
    .cand_slot  (tile_cand_slot[0][0]),
    .cand_data  (tile_cand_data[0][0]),
    .thr_load   (tile_thr_load[0]),
    .thr_class  (tile_thr_class[0]),
    .thr_data   (tile_thr_data[0]),
    .row_valid  (row_valid[0]),
    .row_first  (row_first[0]),
    .row_sum    (row_sum[0]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  iso_tile u_tile_0_1 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .part_valid (tile_part_valid[1]),
    .part_first (tile_part_first[1]),
    .part_data  (tile_part_data[1]),
    .cand_load  (tile_cand_load[1][0]),
    .cand_slot  (tile_cand_slot[1][0]),
    .cand_data  (tile_cand_data[1][0]),
    .thr_load   (tile_thr_load[1]),
    .thr_class  (tile_thr_class[1]),
    .thr_data   (tile_thr_data[1]),
    .row_valid  (row_valid[1]),
    .row_first  (row_first[1]),
    .row_sum    (row_sum[1]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  iso_tile u_tile_0_2 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .part_valid (tile_part_valid[2]),
    .part_first (tile_part_first[2]),
    .part_data  (tile_part_data[2]),
    .cand_load  (tile_cand_load[2][0]),
    .cand_slot  (tile_cand_slot[2][0]),
    .cand_data  (tile_cand_data[2][0]),
    .thr_load   (tile_thr_load[2]),
    .thr_class  (tile_thr_class[2]),
    .thr_data   (tile_thr_data[2]),
    .row_valid  (row_valid[2]),
    .row_first  (row_first[2]),
    .row_sum    (row_sum[2]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  iso_tile u_tile_0_3 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .part_valid (tile_part_valid[3]),
    .part_first (tile_part_first[3]),
    .part_data  (tile_part_data[3]),
    .cand_load  (tile_cand_load[3][0]),
    .cand_slot  (tile_cand_slot[3][0]),
    .cand_data  (tile_cand_data[3][0]),
    .thr_load   (tile_thr_load[3]),
    .thr_class  (tile_thr_class[3]),
    .thr_data   (tile_thr_data[3]),
    .row_valid  (row_valid[3]),
    .row_first  (row_first[3]),
    .row_sum    (row_sum[3]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  iso_tile u_tile_1_0 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .part_valid (tile_part_valid[0]),
    .part_first (tile_part_first[0]),
    .part_data  (tile_part_data[0]),
    .cand_load  (tile_cand_load[0][1]),
    .cand_slot  (tile_cand_slot[0][1]),
    .cand_data  (tile_cand_data[0][1]),
    .thr_load   (tile_thr_load[0]),
    .thr_class  (tile_thr_class[0]),
    .thr_data   (tile_thr_data[0]),
    .row_valid  (row_valid[4]),
    .row_first  (row_first[4]),
    .row_sum    (row_sum[4]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  iso_tile u_tile_1_1 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .part_valid (tile_part_valid[1]),
    .part_first (tile_part_first[1]),
    .part_data  (tile_part_data[1]),
    .cand_load  (tile_cand_load[1][1]),
    .cand_slot  (tile_cand_slot[1][1]),
    .cand_data  (tile_cand_data[1][1]),
    .thr_load   (tile_thr_load[1]),
    .thr_class  (tile_thr_class[1]),
    .thr_data   (tile_thr_data[1]),
    .row_valid  (row_valid[5]),
    .row_first  (row_first[5]),
    .row_sum    (row_sum[5]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  iso_tile u_tile_1_2 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .part_valid (tile_part_valid[2]),
    .part_first (tile_part_first[2]),
    .part_data  (tile_part_data[2]),
    .cand_load  (tile_cand_load[2][1]),
    .cand_slot  (tile_cand_slot[2][1]),
    .cand_data  (tile_cand_data[2][1]),
    .thr_load   (tile_thr_load[2]),
    .thr_class  (tile_thr_class[2]),
    .thr_data   (tile_thr_data[2]),
    .row_valid  (row_valid[6]),
    .row_first  (row_first[6]),
    .row_sum    (row_sum[6]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  iso_tile u_tile_1_3 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .part_valid (tile_part_valid[3]),
    .part_first (tile_part_first[3]),
    .part_data  (tile_part_data[3]),
    .cand_load  (tile_cand_load[3][1]),
    .cand_slot  (tile_cand_slot[3][1]),
    .cand_data  (tile_cand_data[3][1]),
    .thr_load   (tile_thr_load[3]),
    .thr_class  (tile_thr_class[3]),
    .thr_data   (tile_thr_data[3]),
    .row_valid  (row_valid[7]),
    .row_first  (row_first[7]),
    .row_sum    (row_sum[7]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  // Reduction and dividers
  iso_reduce u_reduce (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_sum    (row_sum),
    .sums_valid (sums_valid),
    .cone_sums  (cone_sums)
  );

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    iso_divider u_divider (
      .clk         (clk),
      .rst_n       (compute_rst_n),
      .check_rst_n (result_rst_n),
      .start       (sums_valid),
      .sum         (cone_sums[c]),
      .pt          (divisors[c*PT_BITS +: PT_BITS]),
      .done        (ratio_done[c]),
      .sum_out     (held_sums[c]),
      .ratio       (ratios[c])
    );
  end

  iso_result_out u_result_out (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .port_rst_n  (result_rst_n),
    .results_due (results_due),
    .ratio_done  (ratio_done),
    .sums        (held_sums),
    .ratios      (ratios),
    .res_valid   (res_valid),
    .res_index_0 (res_index_0),
    .res_sum_0   (res_sum_0),
    .res_ratio_0 (res_ratio_0),
    .res_index_1 (res_index_1),
    .res_sum_1   (res_sum_1),
    .res_ratio_1 (res_ratio_1)
  );

  // Register port
  iso_reg_bridge u_reg_bridge (
    .reg_clk           (reg_clk),
    .reg_rst_n         (register_rst_n),
    .ack_rst_n         (ack_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .clk_reg_rst_n     (register_clk_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  iso_regs u_regs (
    .clk               (clk),
    .clk_reg_rst_n     (register_clk_rst_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .status            (status),
    .frame_errors      ({cand_frame_errors, part_frame_errors}),
    .regions           (regions),
    .thresholds        (thresholds),
    .pt_min            (pt_min)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
