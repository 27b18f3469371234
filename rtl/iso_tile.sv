// Comparator tile
module iso_tile
  import iso_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              part_valid,
  input  logic                              part_first,
  input  logic [PARTICLE_BITS*COLUMNS-1:0]  part_data,
  input  logic                              cand_load,
  input  logic [$clog2(ROWS/2)-1:0]         cand_slot,
  input  logic [PAIR_BITS-1:0]              cand_data,
  input  logic                              thr_load,
  input  logic [TYPE_BITS-1:0]              thr_class,
  input  logic [THRESHOLD_BITS-1:0]         thr_data,
  output logic                              row_valid,
  output logic                              row_first,
  output logic [ROW_SUM_BITS*ROWS-1:0]      row_sum,
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]            scan_out
);

  localparam int SLOTS = ROWS / 2;

  logic                          input_valid;
  logic                          input_first;
  logic [PARTICLE_BITS-1:0]      input_particle [COLUMNS];
  logic                          input_cand_load;
  logic [$clog2(SLOTS)-1:0]      input_cand_slot;
  logic [PAIR_BITS-1:0]          input_cand_data;
  logic                          input_thr_load;
  logic [TYPE_BITS-1:0]          input_thr_class;
  logic [THRESHOLD_BITS-1:0]     input_thr_data;

  logic                          delta_valid;
  logic                          delta_first;
  logic [PT_BITS-1:0]            delta_pt [COLUMNS];
  logic                          delta_present [COLUMNS];
  logic [TYPE_BITS-1:0]          delta_type [COLUMNS];

  logic                          distance_valid;
  logic                          distance_first;
  logic [PT_BITS-1:0]            distance_pt [COLUMNS];
  logic                          distance_present [COLUMNS];
  logic [TYPE_BITS-1:0]          distance_type [COLUMNS];

  logic                          window_valid;
  logic                          window_first;
  logic [PT_BITS-1:0]            masked_pt [ROWS][COLUMNS];

  logic [ANGLE_BITS-1:0]         shadow_eta [ROWS];
  logic [ANGLE_BITS-1:0]         shadow_phi [ROWS];
  logic [ANGLE_BITS-1:0]         active_eta [ROWS];
  logic [ANGLE_BITS-1:0]         active_phi [ROWS];
  logic [ANGLE_BITS-1:0]         candidate_eta [ROWS];
  logic [ANGLE_BITS-1:0]         candidate_phi [ROWS];
  logic                          move_candidates;
  logic [SLOTS-1:0]              slot_clock;
  logic                          active_candidate_clock;

  logic [THRESHOLD_BITS-1:0]     threshold_shadow [CLASSES-1];
  logic [THRESHOLD_BITS-1:0]     complete_set [CLASSES];
  logic [THRESHOLD_BITS-1:0]     active_set [CLASSES];
  logic [THRESHOLD_BITS-1:0]     window_threshold [COLUMNS];
  logic [CLASSES-2:0]            class_clock;
  logic                          complete_clock;
  logic                          active_set_clock;

  logic [ROW_SUM_BITS-1:0]       row_total [ROWS];

  // Register the inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_cand_load <= 1'b0;
      input_thr_load <= 1'b0;
    end else begin
      input_valid <= part_valid;
      input_first <= part_first;
      input_cand_load <= cand_load;
      input_thr_load <= thr_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      input_particle[c] <= part_data[PARTICLE_BITS*c +: PARTICLE_BITS];
    end
    input_cand_slot <= cand_slot;
    input_cand_data <= cand_data;
    input_thr_class <= thr_class;
    input_thr_data <= thr_data;
  end

  // Write the candidate shadow
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [PAIR_BITS-1:0] shadow_pair;

    iso_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (input_cand_load && input_cand_slot == s),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      shadow_pair <= input_cand_data;
    end

    assign shadow_eta[2*s] = shadow_pair[0 +: ANGLE_BITS];
    assign shadow_phi[2*s] = shadow_pair[ANGLE_BITS +: ANGLE_BITS];
    assign shadow_eta[2*s+1] = shadow_pair[COORD_BITS +: ANGLE_BITS];
    assign shadow_phi[2*s+1] = shadow_pair[COORD_BITS+ANGLE_BITS +: ANGLE_BITS];
  end

  // Move the shadow on a first beat
  assign move_candidates = input_valid && input_first;

  iso_clock_gate u_active_candidate_gate (
    .clk       (clk),
    .enable    (move_candidates),
    .scan_en   (scan_en),
    .gated_clk (active_candidate_clock)
  );

  always_ff @(posedge active_candidate_clock) begin
    active_eta <= shadow_eta;
    active_phi <= shadow_phi;
  end

  // Select each row's candidate
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      candidate_eta[r] = move_candidates ? shadow_eta[r] : active_eta[r];
      candidate_phi[r] = move_candidates ? shadow_phi[r] : active_phi[r];
    end
  end

  // Delay the beat flags and particle fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_first <= 1'b0;
      distance_valid <= 1'b0;
      distance_first <= 1'b0;
      window_valid <= 1'b0;
      window_first <= 1'b0;
      row_valid <= 1'b0;
      row_first <= 1'b0;
    end else begin
      delta_valid <= input_valid;
      delta_first <= move_candidates;
      distance_valid <= delta_valid;
      distance_first <= delta_first;
      window_valid <= distance_valid;
      window_first <= distance_first;
      row_valid <= window_valid;
      row_first <= window_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      delta_pt[c] <= input_particle[c][PT_LSB +: PT_BITS];
      delta_present[c] <= input_particle[c][PRESENT_BIT];
      delta_type[c] <= input_particle[c][TYPE_LSB +: TYPE_BITS];
      distance_pt[c] <= delta_pt[c];
      distance_present[c] <= delta_present[c];
      distance_type[c] <= delta_type[c];
    end
  end

  // Write the threshold shadow
  // The last class has no shadow register: the complete set takes it from the input register.
  for (genvar k = 0; k < CLASSES - 1; k++) begin : g_class
    logic [THRESHOLD_BITS-1:0] class_thresholds;

    iso_clock_gate u_class_gate (
      .clk       (clk),
      .enable    (input_thr_load && input_thr_class == k),
      .scan_en   (scan_en),
      .gated_clk (class_clock[k])
    );

    always_ff @(posedge class_clock[k]) begin
      class_thresholds <= input_thr_data;
    end

    assign threshold_shadow[k] = class_thresholds;
  end

  // Take the complete set with the last class
  iso_clock_gate u_complete_gate (
    .clk       (clk),
    .enable    (input_thr_load && input_thr_class == TYPE_BITS'(CLASSES - 1)),
    .scan_en   (scan_en),
    .gated_clk (complete_clock)
  );

  always_ff @(posedge complete_clock) begin
    for (int k = 0; k < CLASSES - 1; k++) begin
      complete_set[k] <= threshold_shadow[k];
    end
    complete_set[CLASSES-1] <= input_thr_data;
  end

  // Move the complete set on a first beat
  iso_clock_gate u_active_set_gate (
    .clk       (clk),
    .enable    (distance_first),
    .scan_en   (scan_en),
    .gated_clk (active_set_clock)
  );

  always_ff @(posedge active_set_clock) begin
    active_set <= complete_set;
  end

  // Select each column's thresholds by type
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (distance_first) begin
        window_threshold[c] = complete_set[distance_type[c]];
      end else begin
        window_threshold[c] = active_set[distance_type[c]];
      end
    end
  end

  // Pair array
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      iso_pair u_pair (
        .clk           (clk),
        .particle_eta  (input_particle[c][ETA_LSB +: ANGLE_BITS]),
        .particle_phi  (input_particle[c][PHI_LSB +: ANGLE_BITS]),
        .candidate_eta (candidate_eta[r]),
        .candidate_phi (candidate_phi[r]),
        .inner         (window_threshold[c][0 +: DR2_BITS]),
        .outer         (window_threshold[c][DR2_BITS +: DR2_BITS]),
        .pt            (distance_pt[c]),
        .present       (distance_present[c]),
        .masked_pt     (masked_pt[r][c])
      );
    end
  end

  // Sum each row over the columns
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_total[r] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        row_total[r] = row_total[r] + ROW_SUM_BITS'(masked_pt[r][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      row_sum[ROW_SUM_BITS*r +: ROW_SUM_BITS] <= row_total[r];
    end
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
