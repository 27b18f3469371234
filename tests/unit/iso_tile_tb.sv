// Comparator tile bench
module iso_tile_tb;
  import iso_pkg::*;

  localparam int REGIONS = 400;
  localparam int SLOTS = ROWS / 2;
  localparam int MAX_REGIONS = REGIONS + 1;
  localparam int MAX_DR2 = 32767;
  localparam int LATENCY = 4;
  localparam int WATCHDOG_CYCLES = 20 * REGIONS + 200;

  typedef struct {
    int out_cycle;
    bit first;
    int region;
    logic [PARTICLE_BITS*COLUMNS-1:0] data;
  } beat_t;

  logic                             clk = 1'b0;
  logic                             rst_n = 1'b0;
  logic                             part_valid = 1'b0;
  logic                             part_first = 1'b0;
  logic [PARTICLE_BITS*COLUMNS-1:0] part_data = '0;
  logic                             cand_load = 1'b0;
  logic [$clog2(SLOTS)-1:0]         cand_slot = '0;
  logic [PAIR_BITS-1:0]             cand_data = '0;
  logic                             thr_load = 1'b0;
  logic [TYPE_BITS-1:0]             thr_class = '0;
  logic [THRESHOLD_BITS-1:0]        thr_data = '0;
  logic                             row_valid;
  logic                             row_first;
  logic [ROW_SUM_BITS*ROWS-1:0]     row_sum;
  logic                             scan_en = 1'b0;
  logic [TILE_CHAINS-1:0]           scan_in = '0;
  logic [TILE_CHAINS-1:0]           scan_out;

  iso_tile u_tile (.*);

  // Reference state
  int cand_eta_model [ROWS];
  int cand_phi_model [ROWS];
  int region_eta [MAX_REGIONS][ROWS];
  int region_phi [MAX_REGIONS][ROWS];
  int shadow_inner_model [CLASSES];
  int shadow_outer_model [CLASSES];
  int complete_inner_model [CLASSES];
  int complete_outer_model [CLASSES];
  int region_inner [MAX_REGIONS][CLASSES];
  int region_outer [MAX_REGIONS][CLASSES];
  int version_inner [CLASSES];
  int version_outer [CLASSES];
  beat_t expected [$];
  int threshold_due_cycle [$];
  int threshold_due_region [$];
  logic [PAIR_BITS-1:0] pending_data [$];
  int pending_slot [$];

  // Scheduler and counters
  int cycle = 0;
  int regions_started = 0;
  int beats_left = 0;
  int gap_left = 0;
  int round_robin = 0;
  int errors = 0;
  int beats_checked = 0;
  int rows_nonzero = 0;
  int pairs_passing = 0;
  int pairs_clamped_passing = 0;
  int pairs_on_inner = 0;
  int pairs_on_outer = 0;
  int pairs_absent_passing = 0;
  int rows_at_maximum = 0;
  int same_edge_loads = 0;
  int idle_threshold_cycles = 0;
  int candidate_mode = 0;
  int particle_mode = 0;

  // Clock at the period given by +period_ns, else 10 ns
  realtime half_period = 5.0;
  realtime settle = 1.0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
      settle = period_ns / 10.0;
    end
    forever #(half_period) clk = ~clk;
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $fatal(1);
  end

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < 32'(percent);
  endfunction

  function automatic int to_signed_angle(int value);
    return value > 511 ? value - 1024 : value;
  endfunction

  function automatic int clamp_angle(int value);
    if (value > 511) begin
      return 511;
    end
    if (value < -512) begin
      return -512;
    end
    return value;
  endfunction

  function automatic int distance(int particle_eta, int particle_phi, int candidate_eta, int candidate_phi);
    int delta_eta = particle_eta - candidate_eta;
    int delta_phi = particle_phi - candidate_phi;
    delta_eta = delta_eta < 0 ? -delta_eta : delta_eta;
    delta_phi = delta_phi < 0 ? -delta_phi : delta_phi;
    delta_eta = delta_eta > 127 ? 127 : delta_eta;
    delta_phi = delta_phi > 127 ? 127 : delta_phi;
    return delta_eta * delta_eta + delta_phi * delta_phi;
  endfunction

  function automatic int boundary_value();
    int values [14] = '{0, 1, 9, 16, 25, 32, 41, 50, 16129, 16130, 16138, 16154, 32258, 32767};
    return values[$urandom_range(13)];
  endfunction

  // Make one threshold set
  task automatic new_version();
    for (int k = 0; k < CLASSES; k++) begin
      case ($urandom_range(9))
        0, 1, 2: begin
          version_inner[k] = boundary_value();
          version_outer[k] = boundary_value();
        end
        3, 4: begin
          version_inner[k] = pick(0, 16000);
          version_outer[k] = clamp_threshold(version_inner[k] + pick(0, 17000));
        end
        5: begin
          version_inner[k] = 0;
          version_outer[k] = chance(50) ? 16129 : MAX_DR2;
        end
        6: begin
          version_inner[k] = pick(0, MAX_DR2);
          version_outer[k] = pick(0, version_inner[k]);
        end
        7: begin
          version_inner[k] = chance(50) ? 16128 : 16129;
          version_outer[k] = MAX_DR2;
        end
        default: begin
          version_inner[k] = pick(0, 40);
          version_outer[k] = pick(0, 3000);
        end
      endcase
    end

    // Open every class now and then so that full rows occur
    if (chance(10)) begin
      for (int k = 0; k < CLASSES; k++) begin
        version_inner[k] = 0;
        version_outer[k] = MAX_DR2;
      end
    end
  endtask

  function automatic int clamp_threshold(int value);
    return value > MAX_DR2 ? MAX_DR2 : value;
  endfunction

  // Queue the next region's candidate loads
  task automatic queue_candidates();
    int base_eta = pick(-400, 400);
    int base_phi = pick(-400, 400);
    int eta [ROWS];
    int phi [ROWS];
    int order [SLOTS];

    candidate_mode = $urandom_range(3);
    for (int r = 0; r < ROWS; r++) begin
      case (candidate_mode)
        0: begin
          eta[r] = clamp_angle(base_eta + pick(-40, 40));
          phi[r] = clamp_angle(base_phi + pick(-40, 40));
        end
        1: begin
          eta[r] = base_eta;
          phi[r] = base_phi;
        end
        2: begin
          eta[r] = chance(50) ? -512 : 511;
          phi[r] = chance(50) ? -512 : 511;
        end
        default: begin
          eta[r] = pick(-512, 511);
          phi[r] = pick(-512, 511);
        end
      endcase
    end

    for (int s = 0; s < SLOTS; s++) begin
      order[s] = s;
    end
    order.shuffle();

    // Load a stale pair first now and then; the later load must win
    if (chance(25)) begin
      pending_slot.push_back(order[SLOTS-1]);
      pending_data.push_back(PAIR_BITS'($urandom));
    end

    foreach (order[i]) begin
      int s = order[i];
      pending_slot.push_back(s);
      pending_data.push_back({ANGLE_BITS'(phi[2*s+1]), ANGLE_BITS'(eta[2*s+1]), ANGLE_BITS'(phi[2*s]), ANGLE_BITS'(eta[2*s])});
    end
  endtask

  // Make one particle beat
  function automatic logic [PARTICLE_BITS*COLUMNS-1:0] new_beat(int region);
    logic [PARTICLE_BITS*COLUMNS-1:0] beat;
    int near_eta = region_eta[region][0];
    int near_phi = region_phi[region][0];
    bit heavy = chance(5);

    for (int c = 0; c < COLUMNS; c++) begin
      int eta;
      int phi;
      int pt;
      int offsets [10] = '{0, 1, -1, 3, -4, 5, 127, -128, 300, -300};

      case (particle_mode)
        0: begin
          eta = clamp_angle(near_eta + pick(-160, 160));
          phi = clamp_angle(near_phi + pick(-160, 160));
        end
        1: begin
          eta = clamp_angle(near_eta + offsets[$urandom_range(9)]);
          phi = clamp_angle(near_phi + offsets[$urandom_range(9)]);
        end
        2: begin
          eta = chance(50) ? -512 : 511;
          phi = chance(50) ? -512 : 511;
        end
        default: begin
          eta = pick(-512, 511);
          phi = pick(-512, 511);
        end
      endcase

      case ($urandom_range(3))
        0: pt = 0;
        1: pt = 16383;
        default: pt = pick(0, 16383);
      endcase

      pt = heavy ? 16383 : pt;
      beat[PARTICLE_BITS*c +: PARTICLE_BITS] = {heavy || chance(85) ? 1'b1 : 1'b0, TYPE_BITS'($urandom), ANGLE_BITS'(phi), ANGLE_BITS'(eta), PT_BITS'(pt)};
    end
    return beat;
  endfunction

  // Send the next class of the round robin, changing sets between rounds
  task automatic send_threshold();
    if (round_robin == 0 && chance(50)) begin
      new_version();
    end
    thr_load = 1'b1;
    thr_class = TYPE_BITS'(round_robin);
    thr_data = {DR2_BITS'(version_outer[round_robin]), DR2_BITS'(version_inner[round_robin])};
    shadow_inner_model[round_robin] = version_inner[round_robin];
    shadow_outer_model[round_robin] = version_outer[round_robin];
    if (round_robin == CLASSES - 1) begin
      complete_inner_model = shadow_inner_model;
      complete_outer_model = shadow_outer_model;
    end
    round_robin = (round_robin + 1) % CLASSES;
  endtask

  // Drive one cycle's inputs and update the reference
  task automatic drive();
    part_valid = 1'b0;
    part_first = chance(20) ? 1'b1 : 1'b0;
    for (int i = 0; i < PARTICLE_BITS * COLUMNS; i++) begin
      part_data[i] = $urandom_range(1) == 1;
    end
    cand_load = 1'b0;
    cand_slot = $clog2(SLOTS)'($urandom);
    cand_data = {$urandom, $urandom};
    scan_in = TILE_CHAINS'($urandom);

    // Start, continue or pause a region
    if (beats_left == 0 && gap_left > 0) begin
      gap_left--;
    end else if (beats_left == 0 && regions_started < REGIONS && pending_slot.size() == 0 && cycle >= 12) begin
      region_eta[regions_started] = cand_eta_model;
      region_phi[regions_started] = cand_phi_model;
      threshold_due_cycle.push_back(cycle + 1);
      threshold_due_region.push_back(regions_started);
      particle_mode = $urandom_range(3);
      part_valid = 1'b1;
      part_first = 1'b1;
      part_data = new_beat(regions_started);
      expected.push_back('{cycle + LATENCY, 1'b1, regions_started, part_data});
      beats_left = BEATS - 1;
      regions_started++;
      gap_left = chance(60) ? 0 : pick(1, 6);
      if (regions_started < REGIONS) begin
        queue_candidates();
      end
      if (regions_started % 100 == 0) begin
        $display("cycle %0d: region %0d of %0d started", cycle, regions_started, REGIONS);
      end
    end else if (beats_left > 0 && !chance(5)) begin
      part_valid = 1'b1;
      part_first = 1'b0;
      part_data = new_beat(regions_started - 1);
      expected.push_back('{cycle + LATENCY, 1'b0, regions_started - 1, part_data});
      beats_left--;
    end

    // Load candidates for the next region, also on a first beat
    if (pending_slot.size() > 0 && (chance(60) || part_first && part_valid)) begin
      if (part_first && part_valid) begin
        same_edge_loads++;
      end
      cand_load = 1'b1;
      cand_slot = $clog2(SLOTS)'(pending_slot.pop_front());
      cand_data = pending_data.pop_front();
      cand_eta_model[2*cand_slot] = to_signed_angle(int'(cand_data[0 +: ANGLE_BITS]));
      cand_phi_model[2*cand_slot] = to_signed_angle(int'(cand_data[ANGLE_BITS +: ANGLE_BITS]));
      cand_eta_model[2*cand_slot+1] = to_signed_angle(int'(cand_data[COORD_BITS +: ANGLE_BITS]));
      cand_phi_model[2*cand_slot+1] = to_signed_angle(int'(cand_data[COORD_BITS+ANGLE_BITS +: ANGLE_BITS]));
    end

    // Leave the threshold bus idle now and then, with a random class and value
    // that the tile must ignore
    if (chance(15)) begin
      thr_load = 1'b0;
      thr_class = TYPE_BITS'($urandom);
      thr_data = THRESHOLD_BITS'($urandom);
      idle_threshold_cycles++;
    end else begin
      send_threshold();
    end

    // Fix the set each region will be tested against
    if (threshold_due_cycle.size() > 0 && threshold_due_cycle[0] == cycle) begin
      void'(threshold_due_cycle.pop_front());
      region_inner[threshold_due_region[0]] = complete_inner_model;
      region_outer[threshold_due_region[0]] = complete_outer_model;
      void'(threshold_due_region.pop_front());
    end
  endtask

  // Compare the outputs with the reference
  task automatic check();
    if (scan_out !== '0) begin
      $display("cycle %0d: scan_out %h is not zero", cycle, scan_out);
      errors++;
    end

    if (expected.size() > 0 && expected[0].out_cycle == cycle) begin
      beat_t beat = expected.pop_front();
      if (row_valid !== 1'b1 || row_first !== beat.first) begin
        $display("cycle %0d: row_valid %b row_first %b, expected 1 %b", cycle, row_valid, row_first, beat.first);
        errors++;
      end
      for (int r = 0; r < ROWS; r++) begin
        int total = 0;
        for (int c = 0; c < COLUMNS; c++) begin
          logic [PARTICLE_BITS-1:0] particle = beat.data[PARTICLE_BITS*c +: PARTICLE_BITS];
          int eta = to_signed_angle(int'(particle[ETA_LSB +: ANGLE_BITS]));
          int phi = to_signed_angle(int'(particle[PHI_LSB +: ANGLE_BITS]));
          int kind = int'(particle[TYPE_LSB +: TYPE_BITS]);
          int d = distance(eta, phi, region_eta[beat.region][r], region_phi[beat.region][r]);
          bit passing = d > region_inner[beat.region][kind] && d <= region_outer[beat.region][kind];
          pairs_on_inner += int'(d == region_inner[beat.region][kind]);
          pairs_on_outer += int'(d == region_outer[beat.region][kind]);
          if (passing && particle[PRESENT_BIT]) begin
            total += int'(particle[PT_LSB +: PT_BITS]);
            pairs_passing++;
            pairs_clamped_passing += int'(d >= 16129);
          end
          pairs_absent_passing += int'(passing && !particle[PRESENT_BIT]);
        end
        rows_nonzero += int'(total != 0);
        rows_at_maximum += int'(total == COLUMNS * 16383);
        if (row_sum[ROW_SUM_BITS*r +: ROW_SUM_BITS] !== ROW_SUM_BITS'(total)) begin
          if (errors < 20) begin
            $display("cycle %0d: region %0d row %0d sum %0d, expected %0d", cycle, beat.region, r, row_sum[ROW_SUM_BITS*r +: ROW_SUM_BITS], total);
          end
          errors++;
        end
      end
      beats_checked++;
    end else if (row_valid !== 1'b0) begin
      $display("cycle %0d: row_valid %b with no beat due", cycle, row_valid);
      errors++;
    end
  endtask

  // Run the regions
  initial begin
    $display("iso_tile bench: %0d columns, %0d regions", COLUMNS, REGIONS);
    new_version();
    queue_candidates();

    repeat (3) @(posedge clk);
    #(settle);
    rst_n = 1'b1;

    while (regions_started < REGIONS || beats_left > 0 || expected.size() > 0) begin
      drive();
      @(posedge clk);
      #(settle);
      check();
      cycle++;
    end

    repeat (LATENCY + 2) begin
      drive();
      @(posedge clk);
      #(settle);
      check();
      cycle++;
    end

    $display("beats %0d, nonzero rows %0d, full rows %0d, passing pairs %0d (%0d beyond the clamp, %0d absent)", beats_checked, rows_nonzero, rows_at_maximum, pairs_passing, pairs_clamped_passing, pairs_absent_passing);
    $display("pairs on inner %0d, on outer %0d, candidate loads on a first beat %0d, idle threshold cycles %0d", pairs_on_inner, pairs_on_outer, same_edge_loads, idle_threshold_cycles);

    // Insist that the corner cases were reached
    if (pairs_clamped_passing == 0 || pairs_on_inner == 0 || pairs_on_outer == 0 || pairs_absent_passing == 0 || rows_at_maximum == 0 || same_edge_loads == 0 || idle_threshold_cycles == 0) begin
      $display("a corner case was not reached");
      errors++;
    end

    if (errors == 0 && beats_checked == REGIONS * BEATS) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d of %0d beats checked", errors, beats_checked, REGIONS * BEATS);
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
