// Engine top bench
module iso_top_tb;

  import iso_memory_trace_pkg::*;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h4953_4F02;
  localparam logic [31:0] THRESHOLD_RESET = 32'h1299_0000;
  localparam logic [31:0] THRESHOLD_MASK = 32'h7FFF_7FFF;
  localparam logic [31:0] PT_MIN_RESET = 32'h0000_0000;
  localparam logic [31:0] PT_MIN_MASK = 32'h0000_3FFF;
  localparam int ADDRESS_ID = 'h000;
  localparam int ADDRESS_STATUS = 'h001;
  localparam int ADDRESS_FRAME_ERRORS = 'h002;
  localparam int ADDRESS_REGIONS = 'h003;
  localparam int ADDRESS_THRESHOLD = 'h010;
  localparam int ADDRESS_PT_MIN = 'h018;

  // THRESHOLD_0 to THRESHOLD_7, then PT_MIN_0 to PT_MIN_7, 32 bits each as they read
  localparam int SETTINGS = 16;
  localparam logic [511:0] SETTINGS_RESET = {{8{PT_MIN_RESET}}, {8{THRESHOLD_RESET}}};

  // Timing of a region, in clk edges from its drain start
  localparam int FIRST_RESULT_EDGE = 26;
  localparam int LAST_RESULT_EDGE = 33;
  localparam int PART_FREE_EDGE = 7;
  localparam int CAND_FREE_EDGE = 18;
  localparam int FREE_SLACK = 3;
  localparam int PART_CAPACITY = 2;
  localparam int CAND_CAPACITY = 5;
  localparam int READY_RISE_CYCLES = 5;

  // Register port timing, in reg_clk cycles
  localparam int ACCESS_MIN_CYCLES = 3;
  localparam int ACCESS_MAX_CYCLES = 6;
  localparam int RESET_RELEASE_CYCLES = 3;

  // Threshold change windows, in clk cycles
  localparam int OLD_WINDOW = 32;
  localparam int NEW_AFTER_ACK = 40;
  localparam int NEW_AFTER_RESET = 44;

  // Case files from the Python model
  localparam int CASE_GROUPS_MAX = 8;
  localparam int CASE_REGIONS_MAX = 48;

  localparam int MAX_ERRORS = 30;
  localparam int WATCHDOG_CYCLES = 60000;

  // Region styles
  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_DENSE = 1;
  localparam int STYLE_ALL_PASS = 2;
  localparam int STYLE_EDGES = 3;
  localparam int STYLE_CLAMP = 4;
  localparam int STYLE_RATIO = 5;
  localparam int STYLE_RATIO_RANDOM = 6;
  localparam int STYLE_ABSENT = 7;
  localparam int STYLE_SHIFT = 8;
  localparam int STYLE_ZERO_PT = 9;
  localparam int STYLE_PT_MIN = 10;

  localparam int EVENT_WRITE = 0;
  localparam int EVENT_RESET = 1;
  localparam int STATUS_OLD = 0;
  localparam int STATUS_EITHER = 1;
  localparam int STATUS_NEW = 2;

  localparam int RESULTS_NONE = 0;
  localparam int RESULTS_REQUIRED = 1;
  localparam int RESULTS_OPTIONAL = 2;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.891;
  realtime period_time = 0.891ns;
  realtime reg_half_time = 5.0ns;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic part_valid = 1'b0;
  logic [1023:0] part_data = '0;
  logic part_ready;
  logic cand_valid = 1'b0;
  logic [127:0] cand_data = '0;
  logic cand_ready;
  logic res_valid;
  logic [3:0] res_index_0;
  logic [20:0] res_sum_0;
  logic [7:0] res_ratio_0;
  logic [3:0] res_index_1;
  logic [20:0] res_sum_1;
  logic [7:0] res_ratio_1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  iso_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .part_valid(part_valid),
    .part_data(part_data),
    .part_ready(part_ready),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .res_valid(res_valid),
    .res_index_0(res_index_0),
    .res_sum_0(res_sum_0),
    .res_ratio_0(res_ratio_0),
    .res_index_1(res_index_1),
    .res_sum_1(res_sum_1),
    .res_ratio_1(res_ratio_1),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Paired region and its expected results
  class Region;
    int number = 0;
    logic [8191:0] particles = '0;
    logic [1023:0] candidates = '0;
    int particle_edge = 0;
    int candidate_edge = 0;
    int drain_edge = 0;
    bit drain_seen = 1'b0;
    bit drain_missed = 1'b0;
    int results_mode = RESULTS_REQUIRED;
    bit has_case = 1'b0;
    logic [463:0] case_results = '0;
    logic [463:0] options[$];
    bit failed = 1'b0;
  endclass

  // Threshold or least pT write, or register reset, as the window rule sees it
  class ThresholdEvent;
    int kind = EVENT_WRITE;
    int index = 0;
    logic [31:0] value = '0;
    realtime request_time = 0.0;
    realtime ack_time = -1.0;
    bit aborted = 1'b0;
  endclass

  // Bench state
  int cycle = 0;
  realtime edge_time = 0.0;
  bit checks_on = 1'b0;
  bit reg_checks_on = 1'b0;
  int error_count = 0;

  logic [1023:0] part_queue[$];
  logic [127:0] cand_queue[$];
  int part_valid_percent = 100;
  int cand_valid_percent = 100;
  bit part_hold = 1'b0;
  bit cand_hold = 1'b0;
  int part_lead_beats = 0;
  int part_sent = 0;
  int cand_sent = 0;
  bit part_fire = 1'b0;
  bit cand_fire = 1'b0;

  bit part_discarding = 1'b1;
  int part_count = 0;
  logic [8191:0] part_partial = '0;
  logic [8191:0] part_complete[$];
  int part_complete_edge[$];
  bit cand_discarding = 1'b1;
  int cand_count = 0;
  logic [1023:0] cand_partial = '0;
  logic [1023:0] cand_complete[$];
  int cand_complete_edge[$];

  Region pending[$];
  int regions_paired = 0;
  int last_drain_edge = -1000;
  bit results_stopped = 1'b0;
  int part_frame_errors = 0;
  int cand_frame_errors = 0;
  realtime part_error_times[$];
  realtime cand_error_times[$];
  realtime drain_times[$];
  realtime compute_reset_time = -1.0;
  int ready_check_from = 1 << 30;
  bit trace_ignore = 1'b1;
  int unsigned trace_seen = 0;
  int last_trace_edge = -1000;

  ThresholdEvent threshold_events[$];
  logic [511:0] threshold_base = SETTINGS_RESET;
  logic [31:0] threshold_shadow[SETTINGS];

  bit access_open = 1'b0;
  bit open_at_edge = 1'b0;
  bit ack_previous = 1'b0;
  realtime reg_edge_time = 0.0;
  realtime reg_free_time = -1.0;
  realtime access_request_time = 0.0;
  realtime access_ack_time = 0.0;
  ThresholdEvent access_event = null;

  logic [463:0] case_queue[$];
  logic [511:0] case_threshold_queue[$];

  int beats_checked = 0;
  int ratios_below_saturation = 0;
  int window_regions = 0;
  int mixture_regions = 0;
  int forbidden_pair_regions = 0;
  int pt_min_regions = 0;
  int part_stalls = 0;
  int cand_stalls = 0;
  int cand_lead_max = 0;
  int cand_held_max = 0;

  // The pair of each class that never stood at one instant while its two registers were written
  bit pair_active[8];
  logic [31:0] pair_forbidden_threshold[8];
  logic [31:0] pair_forbidden_pt_min[8];

  int observed_drain[int];
  int observed_last[int];
  int skip_interval[int];

  // Stimulus generator
  // Keep the generator in a class: Verilator copies a module task into every call site, and the
  // bench then takes minutes to compile. Its own random numbers keep +seed the same in every simulator.
  class RegionMaker;
    longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

    function longint unsigned random64();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'((random64() >> 1) % longint'(limit));
    endfunction

    function int random_between(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit random_chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [1023:0] random_beat();
      logic [1023:0] beat;
      for (int i = 0; i < 16; i++) beat[64*i +: 64] = random64();
      return beat;
    endfunction

    // Particle and candidate words
    function logic [63:0] particle_word(int pt, int eta, int phi, int kind, bit present);
      logic [63:0] word;
      word = '0;
      word[13:0] = pt[13:0];
      word[23:14] = eta[9:0];
      word[33:24] = phi[9:0];
      word[36:34] = kind[2:0];
      word[37] = present;
      return word;
    endfunction

    function logic [63:0] candidate_word(int pt, int eta, int phi);
      logic [63:0] word;
      word = '0;
      word[13:0] = pt[13:0];
      word[23:14] = eta[9:0];
      word[33:24] = phi[9:0];
      return word;
    endfunction

    // Region built as separate fields
    int build_pt[128];
    int build_eta[128];
    int build_phi[128];
    int build_kind[128];
    bit build_present[128];
    int build_cand_pt[16];
    int build_cand_eta[16];
    int build_cand_phi[16];
    bit build_cand_absent[16];
    int shift_parity = 0;

    // Least pT values that STYLE_PT_MIN places particles around, before and after a change
    int least[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int least_next[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

    function int clamp_angle(int value);
      if (value < -512) return -512;
      if (value > 511) return 511;
      return value;
    endfunction

    function int edge_angle();
      int values[14] = '{-512, -511, -385, -128, -127, -1, 0, 1, 126, 127, 128, 384, 510, 511};
      if (random_chance(25)) return random_between(-512, 511);
      return values[random_below(14)];
    endfunction

    function int clamp_offset();
      int values[10] = '{0, 1, 126, 127, 128, 129, 200, 300, 64, 90};
      int value;
      value = values[random_below(10)];
      return random_chance(50) ? -value : value;
    endfunction

    function int candidate_pt_choice();
      case (random_below(6))
        0: return random_between(1, 15);
        1: return random_between(16, 255);
        2: return random_between(256, 4095);
        3: return 16383;
        default: return random_between(1, 16383);
      endcase
    endfunction

    // Split a cone sum over the particles of one candidate
    function void place_sum(int candidate, int cone_sum);
      int remaining;
      remaining = cone_sum;
      for (int k = 0; k < 8; k++) begin
        int i;
        i = 8 * candidate + k;
        build_eta[i] = build_cand_eta[candidate] + ((k % 2 == 0) ? 1 : -k);
        build_phi[i] = build_cand_phi[candidate] + k / 2;
        build_kind[i] = k;
        if (remaining > 0) begin
          build_pt[i] = (remaining > 16383) ? 16383 : remaining;
          build_present[i] = 1'b1;
          remaining = remaining - build_pt[i];
        end else begin
          build_pt[i] = random_chance(50) ? 0 : random_between(1, 16383);
          build_present[i] = (build_pt[i] == 0);
        end
      end
    endfunction

    function void build_region(int style);
      int scale;
      int center_eta;
      int center_phi;
      int ratio_pairs[32] = '{100, 150, 3, 5, 1, 0, 0, 7, 1, 1, 1, 2, 16383, 32765, 16383, 16382,
                              2, 3, 7, 13, 200, 399, 255, 1, 129, 1, 128, 1, 16383, 1, 3, 1};
      scale = 16383;
      case (random_below(4))
        0: scale = 63;
        1: scale = 255;
        2: scale = 4095;
        default: scale = 16383;
      endcase

      // Candidates
      for (int j = 0; j < 16; j++) begin
        build_cand_absent[j] = 1'b0;
        build_cand_pt[j] = candidate_pt_choice();
        build_cand_eta[j] = random_between(-150, 150);
        build_cand_phi[j] = random_between(-150, 150);
        case (style)
          STYLE_DENSE: build_cand_pt[j] = random_between(1500, 16383);
          STYLE_ALL_PASS: begin
            build_cand_eta[j] = 0;
            build_cand_phi[j] = 0;
          end
          STYLE_EDGES: begin
            build_cand_eta[j] = edge_angle();
            build_cand_phi[j] = edge_angle();
          end
          STYLE_CLAMP: begin
            build_cand_eta[j] = random_between(-300, 300);
            build_cand_phi[j] = random_between(-300, 300);
          end
          STYLE_RATIO, STYLE_RATIO_RANDOM: begin
            build_cand_eta[j] = -300 + 200 * (j % 4);
            build_cand_phi[j] = -300 + 200 * (j / 4);
            if (style == STYLE_RATIO) build_cand_pt[j] = ratio_pairs[2*j];
            else build_cand_pt[j] = random_chance(30) ? random_between(1, 300) : random_between(1, 16383);
          end
          STYLE_SHIFT: begin
            build_cand_eta[j] = (shift_parity ? 250 : -250) + random_between(-60, 60);
            build_cand_phi[j] = (shift_parity ? 250 : -250) + random_between(-60, 60);
            build_cand_pt[j] = random_between(500, 16383);
          end
          STYLE_ZERO_PT: build_cand_pt[j] = random_chance(50) ? 16383 : random_between(0, 2);
          STYLE_PT_MIN: begin
            build_cand_eta[j] = -300 + 200 * (j % 4) + random_between(-20, 20);
            build_cand_phi[j] = -300 + 200 * (j / 4) + random_between(-20, 20);
          end
          default: ;
        endcase
        if (style != STYLE_RATIO && style != STYLE_RATIO_RANDOM && style != STYLE_PT_MIN &&
            random_chance(style == STYLE_ABSENT ? 30 : 6)) begin
          build_cand_absent[j] = 1'b1;
          build_cand_pt[j] = 0;
          build_cand_eta[j] = 0;
          build_cand_phi[j] = 0;
        end
      end
      center_eta = random_between(-400, 400);
      center_phi = random_between(-400, 400);
      if (style == STYLE_ALL_PASS) begin
        for (int j = 0; j < 16; j++) begin
          if (!build_cand_absent[j]) begin
            build_cand_eta[j] = center_eta;
            build_cand_phi[j] = center_phi;
          end
        end
      end

      // Particles
      for (int i = 0; i < 128; i++) begin
        int near;
        near = random_below(16);
        build_pt[i] = random_between(0, scale);
        build_kind[i] = random_below(8);
        build_present[i] = random_chance(90);
        if (random_chance(50)) begin
          build_eta[i] = clamp_angle(build_cand_eta[near] + random_between(-80, 80));
          build_phi[i] = clamp_angle(build_cand_phi[near] + random_between(-80, 80));
        end else begin
          build_eta[i] = random_between(-200, 200);
          build_phi[i] = random_between(-200, 200);
        end
        case (style)
          STYLE_DENSE: begin
            build_pt[i] = random_between(0, 127);
            build_eta[i] = clamp_angle(build_cand_eta[near] + random_between(-70, 70));
            build_phi[i] = clamp_angle(build_cand_phi[near] + random_between(-70, 70));
          end
          STYLE_ALL_PASS: begin
            build_pt[i] = 16383;
            build_present[i] = 1'b1;
            build_eta[i] = center_eta + random_between(1, 48) * (random_chance(50) ? 1 : -1);
            build_phi[i] = center_phi + random_between(0, 48) * (random_chance(50) ? 1 : -1);
          end
          STYLE_EDGES: begin
            build_pt[i] = random_chance(20) ? 16383 : random_between(0, 16383);
            build_eta[i] = edge_angle();
            build_phi[i] = edge_angle();
          end
          STYLE_CLAMP: begin
            build_eta[i] = clamp_angle(build_cand_eta[near] + clamp_offset());
            build_phi[i] = clamp_angle(build_cand_phi[near] + clamp_offset());
          end
          STYLE_ABSENT: begin
            build_present[i] = random_chance(50);
            if (random_chance(30)) begin
              build_eta[i] = random_between(-60, 60);
              build_phi[i] = random_between(-60, 60);
            end
          end
          STYLE_SHIFT: begin
            build_pt[i] = random_between(0, 255);
            if (i < 16) begin
              build_eta[i] = build_cand_eta[near] + random_between(-40, 40);
              build_phi[i] = build_cand_phi[near] + random_between(-40, 40);
              build_present[i] = 1'b1;
            end else begin
              build_eta[i] = random_between(-400, 400);
              build_phi[i] = random_between(-400, 400);
            end
          end
          STYLE_ZERO_PT: begin
            build_pt[i] = random_chance(50) ? 0 : 16383;
            build_eta[i] = clamp_angle(build_cand_eta[near] + random_between(-50, 50));
            build_phi[i] = clamp_angle(build_cand_phi[near] + random_between(-50, 50));
          end
          STYLE_PT_MIN: begin
            int value;
            build_kind[i] = random_chance(50) ? i % 8 : random_below(8);
            value = random_chance(50) ? least[build_kind[i]] : least_next[build_kind[i]];
            case (random_below(6))
              0: value = value - 1;
              1: value = value + 1;
              2: value = value + random_between(-300, 300);
              default: ;
            endcase
            if (value < 0) value = 0;
            if (value > 16383) value = 16383;
            build_pt[i] = value;
            build_present[i] = random_chance(85);
            // Empty slots get a pT that would pass
            if (!build_present[i]) build_pt[i] = random_between(least[build_kind[i]], 16383);
            build_eta[i] = clamp_angle(build_cand_eta[i / 8] + random_between(-60, 60));
            build_phi[i] = clamp_angle(build_cand_phi[i / 8] + random_between(-60, 60));
          end
          default: ;
        endcase
      end

      // Crafted cone sums on a grid of disjoint cones
      if (style == STYLE_RATIO || style == STYLE_RATIO_RANDOM) begin
        for (int j = 0; j < 16; j++) begin
          int cone_sum;
          if (style == STYLE_RATIO) cone_sum = ratio_pairs[2*j+1];
          else cone_sum = random_between(0, (2 * build_cand_pt[j] + 3 > 8 * 16383) ? 8 * 16383 : 2 * build_cand_pt[j] + 3);
          place_sum(j, cone_sum);
        end
      end
    endfunction

    // Pack the built region into port beats, with noise in the ignored bits
    function logic [8191:0] pack_particles(bit noise);
      logic [8191:0] region;
      for (int i = 0; i < 128; i++) begin
        logic [63:0] word;
        word = particle_word(build_pt[i], build_eta[i], build_phi[i], build_kind[i], build_present[i]);
        if (noise) word[62:38] = 25'(random64());
        if (i % 16 == 0) word[63] = (i == 0);
        else if (noise) word[63] = random64() & 1;
        region[64*i +: 64] = word;
      end
      return region;
    endfunction

    function logic [1023:0] pack_candidates(bit noise);
      logic [1023:0] region;
      for (int j = 0; j < 16; j++) begin
        logic [63:0] word;
        word = build_cand_absent[j] ? 64'd0 : candidate_word(build_cand_pt[j], build_cand_eta[j], build_cand_phi[j]);
        if (noise && !build_cand_absent[j]) word[62:34] = 29'(random64());
        if (j % 2 == 0) word[63] = (j == 0);
        else if (noise) word[63] = random64() & 1;
        region[64*j +: 64] = word;
      end
      return region;
    endfunction

    function int random_style();
      int styles[6] = '{STYLE_RANDOM, STYLE_DENSE, STYLE_CLAMP, STYLE_ABSENT, STYLE_RATIO_RANDOM, STYLE_RANDOM};
      return styles[random_below(6)];
    endfunction

    function logic [31:0] random_threshold();
      int inner;
      int outer;
      case (random_below(8))
        0: begin inner = 0; outer = random_between(1, 32767); end
        1: begin inner = random_between(0, 16129); outer = inner; end
        2: begin inner = random_between(100, 9000); outer = random_between(0, inner); end
        3: begin inner = random_between(0, 3000); outer = 16129; end
        default: begin inner = random_between(0, 3000); outer = inner + random_between(500, 12000); end
      endcase
      return {1'b0, 15'(outer), 1'b0, 15'(inner)};
    endfunction

    function int random_pt_min();
      case (random_below(6))
        0: return 0;
        1: return random_between(1, 127);
        2: return random_between(128, 4095);
        3: return 16383;
        default: return random_between(0, 16383);
      endcase
    endfunction
  endclass

  RegionMaker maker = new;

  function automatic longint unsigned random64();
    return maker.random64();
  endfunction

  function automatic int random_below(int limit);
    return maker.random_below(limit);
  endfunction

  function automatic int random_between(int low, int high);
    return maker.random_between(low, high);
  endfunction

  function automatic bit random_chance(int percent);
    return maker.random_chance(percent);
  endfunction

  // Report a mismatch
  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= MAX_ERRORS) $display("ERROR: cycle %0d at %0.3f ns: %s", cycle, $realtime / 1ns, message);
    if (error_count == MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Scoreboard: the isolation function of one candidate
  function automatic logic [28:0] candidate_result(logic [8191:0] particles, logic [63:0] candidate,
                                                   logic [511:0] thresholds);
    int candidate_pt;
    int candidate_eta;
    int candidate_phi;
    int cone_sum;
    int ratio;
    candidate_pt = int'(candidate[13:0]);
    candidate_eta = int'($signed(candidate[23:14]));
    candidate_phi = int'($signed(candidate[33:24]));
    cone_sum = 0;
    for (int i = 0; i < 128; i++) begin
      logic [63:0] word;
      int delta_eta;
      int delta_phi;
      int distance;
      int inner;
      int outer;
      int least;
      logic [31:0] threshold;
      word = particles[64*i +: 64];
      least = int'(thresholds[32*(8 + int'(word[36:34])) +: 14]);
      if (word[37] && int'(word[13:0]) >= least) begin
        delta_eta = int'($signed(word[23:14])) - candidate_eta;
        delta_phi = int'($signed(word[33:24])) - candidate_phi;
        if (delta_eta < 0) delta_eta = -delta_eta;
        if (delta_phi < 0) delta_phi = -delta_phi;
        if (delta_eta > 127) delta_eta = 127;
        if (delta_phi > 127) delta_phi = 127;
        distance = delta_eta * delta_eta + delta_phi * delta_phi;
        threshold = thresholds[32*int'(word[36:34]) +: 32];
        inner = int'(threshold[14:0]);
        outer = int'(threshold[30:16]);
        if (inner < distance && distance <= outer) cone_sum = cone_sum + int'(word[13:0]);
      end
    end
    if (candidate_pt == 0 || cone_sum >= 2 * candidate_pt) ratio = 255;
    else ratio = (128 * cone_sum) / candidate_pt;
    return {ratio[7:0], cone_sum[20:0]};
  endfunction

  function automatic logic [463:0] region_results(logic [8191:0] particles, logic [1023:0] candidates,
                                                  logic [511:0] thresholds);
    logic [463:0] results;
    for (int j = 0; j < 16; j++) results[29*j +: 29] = candidate_result(particles, candidates[64*j +: 64], thresholds);
    return results;
  endfunction

  // Put regions into the source queues
  task automatic push_particles(logic [8191:0] region, int first_beat = 0, int last_beat = 7);
    for (int b = first_beat; b <= last_beat; b++) part_queue.push_back(region[1024*b +: 1024]);
  endtask

  task automatic push_candidates(logic [1023:0] region, int first_beat = 0, int last_beat = 7);
    for (int b = first_beat; b <= last_beat; b++) cand_queue.push_back(region[128*b +: 128]);
  endtask

  task automatic queue_region(int style, bit particles = 1'b1, bit candidates = 1'b1);
    maker.build_region(style);
    if (particles) push_particles(maker.pack_particles(1'b1));
    if (candidates) push_candidates(maker.pack_candidates(1'b1));
  endtask


  // Ingest models, by the framing rules
  function automatic void framing_error(bit candidate_port, int transfer_edge);
    if (candidate_port) begin
      if (cand_frame_errors < 65535) cand_frame_errors = cand_frame_errors + 1;
      cand_error_times.push_back(edge_time);
    end else begin
      if (part_frame_errors < 65535) part_frame_errors = part_frame_errors + 1;
      part_error_times.push_back(edge_time);
    end
    if (candidate_port) $display("cycle %0d: framing error on the candidate port", transfer_edge);
    else $display("cycle %0d: framing error on the particle port", transfer_edge);
    if (!results_stopped) begin
      results_stopped = 1'b1;
      foreach (pending[i]) begin
        if (pending[i].drain_edge >= transfer_edge + 3) pending[i].results_mode = RESULTS_NONE;
      end
    end
  endfunction

  function automatic void ingest_particle_beat(logic [1023:0] beat, int transfer_edge);
    bit first;
    first = beat[63];
    if (part_discarding) begin
      if (!first) return;
      part_discarding = 1'b0;
      part_count = 0;
    end else if (part_count == 0 && !first) begin
      framing_error(1'b0, transfer_edge);
      part_discarding = 1'b1;
      return;
    end else if (part_count != 0 && first) begin
      framing_error(1'b0, transfer_edge);
      part_count = 0;
    end
    part_partial[1024*part_count +: 1024] = beat;
    part_count = part_count + 1;
    if (part_count == 8) begin
      part_complete.push_back(part_partial);
      part_complete_edge.push_back(transfer_edge);
      part_count = 0;
    end
  endfunction

  function automatic void ingest_candidate_beat(logic [127:0] beat, int transfer_edge);
    bit first;
    first = beat[63];
    if (cand_discarding) begin
      if (!first) return;
      cand_discarding = 1'b0;
      cand_count = 0;
    end else if (cand_count == 0 && !first) begin
      framing_error(1'b1, transfer_edge);
      cand_discarding = 1'b1;
      return;
    end else if (cand_count != 0 && first) begin
      framing_error(1'b1, transfer_edge);
      cand_count = 0;
    end
    cand_partial[128*cand_count +: 128] = beat;
    cand_count = cand_count + 1;
    if (cand_count == 8) begin
      cand_complete.push_back(cand_partial);
      cand_complete_edge.push_back(transfer_edge);
      cand_count = 0;
    end
  endfunction

  // Pair regions by order and predict their drain start
  function automatic void pair_regions();
    while (part_complete.size() > 0 && cand_complete.size() > 0) begin
      Region region;
      int drain;
      region = new;
      region.number = regions_paired;
      regions_paired = regions_paired + 1;
      region.particles = part_complete.pop_front();
      region.candidates = cand_complete.pop_front();
      region.particle_edge = part_complete_edge.pop_front();
      region.candidate_edge = cand_complete_edge.pop_front();
      drain = region.particle_edge + 2;
      if (region.candidate_edge + 3 > drain) drain = region.candidate_edge + 3;
      if (last_drain_edge + 8 > drain) drain = last_drain_edge + 8;
      region.drain_edge = drain;
      last_drain_edge = drain;
      region.results_mode = results_stopped ? RESULTS_NONE : RESULTS_REQUIRED;
      if (case_queue.size() > 0) begin
        logic [463:0] scoreboard;
        region.has_case = 1'b1;
        region.case_results = case_queue.pop_front();
        scoreboard = region_results(region.particles, region.candidates, case_threshold_queue.pop_front());
        if (scoreboard !== region.case_results)
          fail($sformatf("region %0d: the scoreboard disagrees with the model's case results", region.number));
      end
      pending.push_back(region);
    end
  endfunction

  // Threshold window rule
  function automatic int event_status(ThresholdEvent item, realtime first_time);
    realtime since_request;
    since_request = first_time - item.request_time;
    if (item.kind == EVENT_RESET) begin
      if (since_request < OLD_WINDOW * period_time) return STATUS_OLD;
      if (since_request >= NEW_AFTER_RESET * period_time) return STATUS_NEW;
      return STATUS_EITHER;
    end
    if (since_request < OLD_WINDOW * period_time) return STATUS_OLD;
    if (!item.aborted && item.ack_time >= 0.0 && first_time - item.ack_time >= NEW_AFTER_ACK * period_time)
      return STATUS_NEW;
    return STATUS_EITHER;
  endfunction

  function automatic logic [31:0] setting_mask(int index);
    return index < 8 ? THRESHOLD_MASK : PT_MIN_MASK;
  endfunction

  function automatic logic [511:0] apply_event(logic [511:0] thresholds, ThresholdEvent item);
    logic [511:0] result;
    result = thresholds;
    if (item.kind == EVENT_RESET) result = SETTINGS_RESET;
    else result[32*item.index +: 32] = item.value & setting_mask(item.index);
    return result;
  endfunction

  // Every complete set of thresholds and least pT values that a region may use
  function automatic void threshold_options(realtime first_time, ref logic [511:0] sets[$]);
    int low;
    int high;
    logic [511:0] state;
    while (threshold_events.size() > 0) begin
      if (event_status(threshold_events[0], first_time) == STATUS_NEW) begin
        threshold_base = apply_event(threshold_base, threshold_events[0]);
        void'(threshold_events.pop_front());
      end else if (threshold_events[0].aborted && threshold_events.size() > 1 &&
                   threshold_events[1].kind == EVENT_RESET &&
                   event_status(threshold_events[1], first_time) == STATUS_NEW) begin
        void'(threshold_events.pop_front());
      end else begin
        break;
      end
    end
    low = 0;
    high = threshold_events.size();
    foreach (threshold_events[i]) begin
      int status;
      status = event_status(threshold_events[i], first_time);
      if (status == STATUS_NEW) low = i + 1;
      if (status == STATUS_OLD && high == threshold_events.size()) high = i;
    end
    if (high < low) high = low;
    state = threshold_base;
    for (int i = 0; i < low; i++) state = apply_event(state, threshold_events[i]);
    sets.push_back(state);
    for (int i = low; i < high; i++) begin
      state = apply_event(state, threshold_events[i]);
      if (state !== sets[sets.size()-1]) sets.push_back(state);
    end
  endfunction

  // Compute clock monitors
  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_time = $realtime;
  end

  task automatic observe_transfers();
    if (part_fire) begin
      ingest_particle_beat(part_data, cycle);
      void'(part_queue.pop_front());
      part_sent = part_sent + 1;
    end
    if (cand_fire) begin
      ingest_candidate_beat(cand_data, cycle);
      void'(cand_queue.pop_front());
      cand_sent = cand_sent + 1;
    end
    part_fire = 1'b0;
    cand_fire = 1'b0;
    pair_regions();
  endtask

  task automatic observe_trace();
    if (trace_ignore || !rst_n) begin
      trace_seen = first_reads;
      return;
    end
    if (first_reads != trace_seen) begin
      bit found;
      found = 1'b0;
      trace_seen = first_reads;
      foreach (pending[i]) begin
        if (!pending[i].drain_seen && pending[i].drain_edge == cycle) begin
          pending[i].drain_seen = 1'b1;
          observed_drain[pending[i].number] = cycle;
          drain_times.push_back(edge_time);
          found = 1'b1;
        end
      end
      if (!found && cycle - last_trace_edge >= 8)
        fail($sformatf("particle buffer read at address 0 at edge %0d, but no region is due to drain", cycle));
      if (found) last_trace_edge = cycle;
    end
    foreach (pending[i]) begin
      if (!pending[i].drain_seen && !pending[i].drain_missed && pending[i].drain_edge < cycle) begin
        pending[i].drain_missed = 1'b1;
        fail($sformatf("region %0d did not start to drain at edge %0d (last particle beat %0d, last candidate beat %0d)",
                       pending[i].number, pending[i].drain_edge, pending[i].particle_edge, pending[i].candidate_edge));
      end
    end
  endtask

  function automatic string expected_text(logic [463:0] results, int candidate);
    return $sformatf("sum %0d ratio %0d", results[29*candidate +: 21], results[29*candidate+21 +: 8]);
  endfunction

  // Whether thresholds of one allowed set with least pT values of another give results
  // that no allowed set gives, so that such a mixture would fail the region
  function automatic bit mixture_told_apart(Region region, ref logic [511:0] sets[$]);
    foreach (sets[i]) begin
      foreach (sets[j]) begin
        logic [511:0] mixture;
        logic [463:0] results;
        bit allowed;
        mixture = {sets[j][511:256], sets[i][255:0]};
        allowed = 1'b0;
        foreach (sets[k]) if (sets[k] === mixture) allowed = 1'b1;
        if (allowed) continue;
        results = region_results(region.particles, region.candidates, mixture);
        foreach (region.options[k]) if (region.options[k] === results) allowed = 1'b1;
        if (!allowed) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Whether a region inside the window of a class's pair of writes would fail on the pair
  // of that class that never stood at one instant
  function automatic bit pair_told_apart(Region region, ref logic [511:0] sets[$]);
    for (int c = 0; c < 8; c++) begin
      bit changed;
      logic [511:0] mixture;
      logic [463:0] results;
      bit allowed;
      if (!pair_active[c]) continue;
      changed = 1'b0;
      foreach (sets[k]) begin
        if (sets[k][32*c +: 32] !== sets[0][32*c +: 32] || sets[k][32*(8 + c) +: 32] !== sets[0][32*(8 + c) +: 32])
          changed = 1'b1;
      end
      if (!changed) continue;
      mixture = sets[0];
      mixture[32*c +: 32] = pair_forbidden_threshold[c];
      mixture[32*(8 + c) +: 32] = pair_forbidden_pt_min[c];
      allowed = 1'b0;
      foreach (sets[k]) if (sets[k] === mixture) allowed = 1'b1;
      if (allowed) continue;
      results = region_results(region.particles, region.candidates, mixture);
      foreach (region.options[k]) if (region.options[k] === results) allowed = 1'b1;
      if (!allowed) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_result_beat(Region region, int beat);
    logic [28:0] seen_even;
    logic [28:0] seen_odd;
    logic [463:0] kept[$];
    seen_even = {res_ratio_0, res_sum_0};
    seen_odd = {res_ratio_1, res_sum_1};
    if (res_index_0 !== 4'(2 * beat) || res_index_1 !== 4'(2 * beat + 1))
      fail($sformatf("region %0d beat %0d: indices %0d and %0d, expected %0d and %0d",
                     region.number, beat, res_index_0, res_index_1, 2 * beat, 2 * beat + 1));
    if (beat == 0) begin
      logic [511:0] sets[$];
      threshold_options(edge_time, sets);
      region.options.delete();
      foreach (sets[i]) begin
        logic [463:0] results;
        bit known;
        results = region_results(region.particles, region.candidates, sets[i]);
        known = 1'b0;
        foreach (region.options[k]) if (region.options[k] === results) known = 1'b1;
        if (!known) region.options.push_back(results);
      end
      if (region.options.size() > 1) window_regions = window_regions + 1;
      if (sets[0][511:256] !== '0 &&
          region_results(region.particles, region.candidates, {256'd0, sets[0][255:0]}) !== region.options[0])
        pt_min_regions = pt_min_regions + 1;
      if (mixture_told_apart(region, sets)) mixture_regions = mixture_regions + 1;
      if (pair_told_apart(region, sets)) forbidden_pair_regions = forbidden_pair_regions + 1;
    end
    foreach (region.options[k]) begin
      if (region.options[k][29*(2*beat) +: 29] === seen_even && region.options[k][29*(2*beat+1) +: 29] === seen_odd)
        kept.push_back(region.options[k]);
    end
    if (kept.size() == 0) begin
      if (!region.failed && region.options.size() > 0) begin
        string other;
        other = "";
        if (region.options.size() > 1) other = " (or another complete set of thresholds and least pT values)";
        fail($sformatf("region %0d beat %0d: candidate %0d sum %0d ratio %0d, candidate %0d sum %0d ratio %0d; expected %s and %s%s",
                       region.number, beat, 2 * beat, res_sum_0, res_ratio_0, 2 * beat + 1, res_sum_1, res_ratio_1,
                       expected_text(region.options[0], 2 * beat), expected_text(region.options[0], 2 * beat + 1), other));
      end
      region.failed = 1'b1;
    end else begin
      region.options = kept;
    end
    if (region.has_case && (region.case_results[29*(2*beat) +: 29] !== seen_even ||
                            region.case_results[29*(2*beat+1) +: 29] !== seen_odd))
      fail($sformatf("region %0d beat %0d: results differ from the model's case file (expected %s and %s)",
                     region.number, beat, expected_text(region.case_results, 2 * beat),
                     expected_text(region.case_results, 2 * beat + 1)));
    beats_checked = beats_checked + 1;
    if (res_ratio_0 != 8'd255) ratios_below_saturation = ratios_below_saturation + 1;
    if (res_ratio_1 != 8'd255) ratios_below_saturation = ratios_below_saturation + 1;
    if (beat == 7) observed_last[region.number] = cycle;
  endtask

  task automatic check_results();
    Region due;
    int beat;
    due = null;
    beat = 0;
    foreach (pending[i]) begin
      if (pending[i].results_mode != RESULTS_NONE && cycle >= pending[i].drain_edge + FIRST_RESULT_EDGE &&
          cycle <= pending[i].drain_edge + LAST_RESULT_EDGE) begin
        due = pending[i];
        beat = cycle - pending[i].drain_edge - FIRST_RESULT_EDGE;
      end
    end
    if (res_valid !== 1'b1) begin
      if (res_valid !== 1'b0) fail("res_valid is not 0 or 1");
      if (res_index_0 !== '0 || res_sum_0 !== '0 || res_ratio_0 !== '0 ||
          res_index_1 !== '0 || res_sum_1 !== '0 || res_ratio_1 !== '0)
        fail($sformatf("result ports not 0 while res_valid is low: %0d %0d %0d %0d %0d %0d",
                       res_index_0, res_sum_0, res_ratio_0, res_index_1, res_sum_1, res_ratio_1));
      if (due != null) begin
        if (due.results_mode == RESULTS_OPTIONAL && beat == 0) due.results_mode = RESULTS_NONE;
        else fail($sformatf("region %0d: result beat %0d missing (drain at edge %0d)", due.number, beat, due.drain_edge));
      end
    end else begin
      if (due == null) begin
        fail($sformatf("unexpected result beat: index %0d sum %0d ratio %0d, index %0d sum %0d ratio %0d",
                       res_index_0, res_sum_0, res_ratio_0, res_index_1, res_sum_1, res_ratio_1));
      end else begin
        if (due.results_mode == RESULTS_OPTIONAL) due.results_mode = RESULTS_REQUIRED;
        check_result_beat(due, beat);
      end
    end
  endtask

  // Ready must be high while the port has room for its next beat
  task automatic check_readies();
    int part_held;
    int cand_held;
    if (!rst_n) begin
      if (part_ready !== 1'b0 || cand_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("ready or res_valid high during the compute reset (%b %b %b)", part_ready, cand_ready, res_valid));
      return;
    end
    if (part_ready !== 1'b0 && part_ready !== 1'b1) fail("part_ready is not 0 or 1");
    if (cand_ready !== 1'b0 && cand_ready !== 1'b1) fail("cand_ready is not 0 or 1");
    if (cycle < ready_check_from) return;
    part_held = part_complete.size();
    cand_held = cand_complete.size();
    foreach (pending[i]) begin
      if (cycle < pending[i].drain_edge + PART_FREE_EDGE + FREE_SLACK) part_held = part_held + 1;
      if (cycle < pending[i].drain_edge + CAND_FREE_EDGE + FREE_SLACK) cand_held = cand_held + 1;
    end
    if (cand_held + (cand_count > 0) > cand_held_max) cand_held_max = cand_held + (cand_count > 0);
    if (cand_sent - part_sent > cand_lead_max) cand_lead_max = cand_sent - part_sent;
    if (part_valid && part_ready !== 1'b1) part_stalls = part_stalls + 1;
    if (cand_valid && cand_ready !== 1'b1) cand_stalls = cand_stalls + 1;
    if ((part_count > 0 || part_held < PART_CAPACITY) && part_ready !== 1'b1)
      fail($sformatf("part_ready low with room in the particle buffer (%0d regions held, %0d beats of the next)",
                     part_held, part_count));
    if ((cand_count > 0 || cand_held < CAND_CAPACITY) && cand_ready !== 1'b1)
      fail($sformatf("cand_ready low with room in the candidate queue (%0d regions held, %0d beats of the next)",
                     cand_held, cand_count));
  endtask

  task automatic retire_regions();
    while (pending.size() > 0 && cycle >= pending[0].drain_edge + LAST_RESULT_EDGE) void'(pending.pop_front());
  endtask

  // Drive the sources for the next edge
  task automatic drive_sources();
    bit offer;
    offer = part_queue.size() > 0 && !part_hold && random_chance(part_valid_percent);
    if (part_lead_beats > 0) begin
      if (cand_sent >= part_sent + part_lead_beats) part_lead_beats = 0;
      else offer = 1'b0;
    end
    part_valid = offer;
    part_data = offer ? part_queue[0] : maker.random_beat();
    part_fire = offer && part_ready === 1'b1 && rst_n;
    offer = cand_queue.size() > 0 && !cand_hold && random_chance(cand_valid_percent);
    cand_valid = offer;
    cand_data = offer ? cand_queue[0] : 128'(maker.random_beat());
    cand_fire = offer && cand_ready === 1'b1 && rst_n;
  endtask

  always @(negedge clk) begin
    if (checks_on) begin
      observe_transfers();
      observe_trace();
      check_results();
      check_readies();
      retire_regions();
    end
    drive_sources();
  end

  // Register port monitors
  always @(posedge reg_clk) begin
    open_at_edge = access_open;
    reg_edge_time = $realtime;
  end

  always @(negedge reg_clk) begin
    if (reg_checks_on) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack is not 0 or 1");
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high during the register reset");
      if (reg_ack === 1'b1 && !open_at_edge) fail("reg_ack without a request");
      if (reg_ack === 1'b1 && ack_previous) fail("reg_ack high for more than one cycle");
    end
    ack_previous = (reg_ack === 1'b1);
  end

  // Register access by the request/acknowledge rules
  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int edges;
    int limit;
    bit threshold;
    threshold = write && address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + SETTINGS;
    read_data = '0;
    if ($realtime != reg_free_time) @(negedge reg_clk);
    while (reg_rst_n !== 1'b1) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'(random64());
    access_open = 1'b1;
    limit = ACCESS_MAX_CYCLES;
    @(posedge reg_clk);
    access_request_time = $realtime;
    edges = 0;
    if (threshold) begin
      access_event = new;
      access_event.index = address - ADDRESS_THRESHOLD;
      access_event.value = data & setting_mask(access_event.index);
      access_event.request_time = access_request_time;
      threshold_events.push_back(access_event);
    end
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        // The engine takes the held request again after the reset
        wait (reg_rst_n === 1'b1);
        access_request_time = $realtime;
        edges = 0;
        limit = ACCESS_MAX_CYCLES + RESET_RELEASE_CYCLES;
        if (threshold) begin
          access_event = new;
          access_event.index = address - ADDRESS_THRESHOLD;
          access_event.value = data & setting_mask(access_event.index);
          access_event.request_time = access_request_time;
          threshold_events.push_back(access_event);
        end
        @(posedge reg_clk);
        continue;
      end
      if (reg_ack === 1'b1) break;
      if (edges >= limit) begin
        fail($sformatf("register access to 0x%03h not acknowledged after %0d cycles", address, edges));
        break;
      end
      @(posedge reg_clk);
      edges = edges + 1;
    end
    if (reg_ack === 1'b1 && edges < ACCESS_MIN_CYCLES)
      fail($sformatf("register access to 0x%03h acknowledged after %0d cycles", address, edges));
    read_data = reg_rdata;
    access_ack_time = reg_edge_time;
    if (threshold) begin
      access_event.ack_time = reg_edge_time;
      threshold_shadow[address - ADDRESS_THRESHOLD] = data & setting_mask(address - ADDRESS_THRESHOLD);
    end
    access_event = null;
    access_open = 1'b0;
    reg_req = 1'b0;
    reg_write = random64() & 1;
    reg_addr = 12'(random64());
    reg_wdata = 32'(random64());
    reg_free_time = $realtime;
  endtask

  function automatic int count_before(realtime times[$], realtime limit);
    int count;
    count = 0;
    foreach (times[i]) if (times[i] <= limit) count = count + 1;
    return count;
  endfunction

  function automatic void check_range(string name, int seen, int low, int high);
    if (seen < low || seen > high) fail($sformatf("%s reads %0d, expected %0d to %0d", name, seen, low, high));
  endfunction

  // Check a read value against the model
  function automatic void check_read_value(logic [11:0] address, logic [31:0] value);
    realtime settled;
    settled = access_request_time - 8 * period_time;
    if (address == ADDRESS_ID) begin
      if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
    end else if (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 8) begin
      if (value !== threshold_shadow[address - ADDRESS_THRESHOLD])
        fail($sformatf("THRESHOLD_%0d reads 0x%08h, expected 0x%08h", address - ADDRESS_THRESHOLD, value,
                       threshold_shadow[address - ADDRESS_THRESHOLD]));
    end else if (address >= ADDRESS_PT_MIN && address < ADDRESS_PT_MIN + 8) begin
      if (value !== threshold_shadow[address - ADDRESS_THRESHOLD])
        fail($sformatf("PT_MIN_%0d reads 0x%08h, expected 0x%08h", address - ADDRESS_PT_MIN, value,
                       threshold_shadow[address - ADDRESS_THRESHOLD]));
    end else if (address == ADDRESS_STATUS || address == ADDRESS_FRAME_ERRORS || address == ADDRESS_REGIONS) begin
      if (compute_reset_time >= 0.0 && settled < compute_reset_time) begin
        $display("register 0x%03h read across a compute reset: 0x%08h", address, value);
      end else if (address == ADDRESS_STATUS) begin
        int part_low;
        int cand_low;
        int part_high;
        int cand_high;
        part_low = count_before(part_error_times, settled);
        cand_low = count_before(cand_error_times, settled);
        part_high = count_before(part_error_times, access_ack_time);
        cand_high = count_before(cand_error_times, access_ack_time);
        if (value[31:3] !== '0) fail($sformatf("STATUS reads 0x%08h", value));
        check_range("STATUS[0]", value[0], part_low > 0, part_high > 0);
        check_range("STATUS[1]", value[1], cand_low > 0, cand_high > 0);
        check_range("STATUS[2]", value[2], part_low + cand_low > 0, part_high + cand_high > 0);
      end else if (address == ADDRESS_FRAME_ERRORS) begin
        check_range("FRAME_ERRORS[15:0]", value[15:0], count_before(part_error_times, settled),
                    count_before(part_error_times, access_ack_time));
        check_range("FRAME_ERRORS[31:16]", value[31:16], count_before(cand_error_times, settled),
                    count_before(cand_error_times, access_ack_time));
      end else begin
        check_range("REGIONS", value, count_before(drain_times, access_request_time - 34 * period_time),
                    count_before(drain_times, access_ack_time));
      end
    end else if (value !== '0) begin
      fail($sformatf("unmapped address 0x%03h reads 0x%08h", address, value));
    end
  endfunction

  // Register agent: one process makes every access, in the order asked
  logic [45:0] register_requests[$];
  int requests_made = 0;
  int requests_done = 0;

  initial begin
    logic [45:0] request;
    logic [31:0] value;
    forever begin
      wait (requests_made > requests_done);
      request = register_requests.pop_front();
      register_access(request[44], request[43:32], request[31:0], value);
      if (request[45]) check_read_value(request[43:32], value);
      requests_done = requests_done + 1;
    end
  end

  task automatic register_request(bit check, bit write, logic [11:0] address, logic [31:0] data);
    int ticket;
    register_requests.push_back({check, write, address, data});
    requests_made = requests_made + 1;
    ticket = requests_made;
    wait (requests_done >= ticket);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    register_request(1'b0, 1'b1, address, data);
  endtask

  task automatic check_register(logic [11:0] address);
    register_request(1'b1, 1'b0, address, '0);
  endtask

  task automatic write_threshold(int index, int inner, int outer);
    register_write(12'(ADDRESS_THRESHOLD + index), {1'b0, outer[14:0], 1'b0, inner[14:0]});
  endtask

  task automatic check_thresholds();
    for (int c = 0; c < 8; c++) check_register(12'(ADDRESS_THRESHOLD + c));
  endtask

  task automatic write_pt_min(int index, int value);
    register_write(12'(ADDRESS_PT_MIN + index), 32'(value));
  endtask

  task automatic check_pt_min();
    for (int c = 0; c < 8; c++) check_register(12'(ADDRESS_PT_MIN + c));
  endtask

  // Resets
  task automatic compute_reset_assert();
    rst_n = 1'b0;
    compute_reset_time = $realtime;
    part_fire = 1'b0;
    cand_fire = 1'b0;
    pending.delete();
    part_complete.delete();
    part_complete_edge.delete();
    cand_complete.delete();
    cand_complete_edge.delete();
    part_discarding = 1'b1;
    cand_discarding = 1'b1;
    part_count = 0;
    cand_count = 0;
    results_stopped = 1'b0;
    part_frame_errors = 0;
    cand_frame_errors = 0;
    part_error_times.delete();
    cand_error_times.delete();
    drain_times.delete();
    last_drain_edge = -1000;
    regions_paired = 0;
    trace_ignore = 1'b1;
    #(period_time * 0.05);
    if (checks_on && (part_ready !== 1'b0 || cand_ready !== 1'b0))
      fail($sformatf("ready still high after rst_n fell (%b %b)", part_ready, cand_ready));
    @(posedge clk);
    #(period_time * 0.05);
    if (checks_on && res_valid !== 1'b0)
      fail("res_valid still high after the first clk edge in the compute reset");
    if (checks_on && (res_index_0 !== '0 || res_sum_0 !== '0 || res_ratio_0 !== '0 ||
                      res_index_1 !== '0 || res_sum_1 !== '0 || res_ratio_1 !== '0))
      fail("result ports not 0 after the first clk edge in the compute reset");
  endtask

  task automatic compute_reset_release();
    rst_n = 1'b1;
    ready_check_from = cycle + READY_RISE_CYCLES;
    trace_seen = first_reads;
    trace_ignore = 1'b0;
    last_trace_edge = -1000;
  endtask

  task automatic register_reset_assert();
    ThresholdEvent item;
    reg_rst_n = 1'b0;
    if (access_event != null) access_event.aborted = 1'b1;
    item = new;
    item.kind = EVENT_RESET;
    item.request_time = $realtime;
    threshold_events.push_back(item);
    for (int c = 0; c < 8; c++) threshold_shadow[c] = THRESHOLD_RESET;
    for (int c = 8; c < SETTINGS; c++) threshold_shadow[c] = PT_MIN_RESET;
    #(period_time * 0.05);
    if (reg_checks_on && reg_ack !== 1'b0) fail("reg_ack still high after reg_rst_n fell");
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
    #(period_time * 0.25);
  endtask

  task automatic wait_sources_empty();
    int waited;
    waited = 0;
    while ((part_queue.size() > 0 || cand_queue.size() > 0) && waited < 20000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    if (waited >= 20000) fail("sources did not empty");
  endtask

  task automatic wait_idle();
    int waited;
    wait_sources_empty();
    waited = 0;
    while (pending.size() > 0 && waited < 20000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    wait_cycles(4);
  endtask

  task automatic wait_result_beat(int beat);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
    end while (!(res_valid === 1'b1 && res_index_0 === 4'(2 * beat)) && waited < 2000);
    #(period_time * 0.25);
  endtask

  task automatic set_rates(int part_percent, int cand_percent);
    part_valid_percent = part_percent;
    cand_valid_percent = cand_percent;
  endtask


  task automatic write_random_thresholds();
    for (int c = 0; c < 8; c++) register_write(12'(ADDRESS_THRESHOLD + c), maker.random_threshold());
  endtask

  // Random least pT values, with noise in bits 31 to 14
  task automatic write_random_pt_min();
    for (int c = 0; c < 8; c++) begin
      maker.least[c] = maker.random_pt_min();
      maker.least_next[c] = maker.least[c];
      register_write(12'(ADDRESS_PT_MIN + c), {18'(random64()), 14'(maker.least[c])});
    end
  endtask

  // Runs
  task automatic test_workload();
    int intervals[$];
    int latencies[$];
    int interval_max;
    int latency_min;
    int latency_max;
    // Take the complement for the second half, so that every bit of each class's least pT is seen at 0 and at 1
    $display("least pT of every class");
    for (int c = 0; c < 8; c++) begin
      maker.least[c] = random_between(1, 16382);
      maker.least_next[c] = maker.least[c] ^ 16383;
      write_pt_min(c, maker.least[c]);
    end
    $display("lock step: 12 regions, both ports always valid");
    for (int n = 0; n < 12; n++) queue_region(n % 3 == 2 ? STYLE_PT_MIN : n % 2 ? STYLE_DENSE : STYLE_RANDOM);
    $display("complements of the least pT values written while the regions flow");
    for (int c = 0; c < 8; c++) write_pt_min(c, maker.least_next[c]);
    while (part_queue.size() > 0) wait_cycles(1);
    $display("candidates two regions ahead: 12 regions");
    part_lead_beats = 16;
    skip_interval[12] = 1;
    for (int c = 0; c < 8; c++) begin
      int value;
      value = maker.least[c];
      maker.least[c] = maker.least_next[c];
      maker.least_next[c] = value;
    end
    for (int n = 0; n < 12; n++) queue_region(n % 3 == 1 ? STYLE_PT_MIN : n % 2 ? STYLE_RANDOM : STYLE_DENSE);
    wait_idle();
    $display("%0d regions depended on their least pT values", pt_min_regions);
    if (pt_min_regions < 8) fail($sformatf("only %0d regions depended on their least pT values", pt_min_regions));

    // Figures
    for (int n = 0; n < 24; n++) begin
      if (!observed_drain.exists(n) || !observed_last.exists(n)) begin
        fail($sformatf("region %0d has no drain start or last result", n));
        continue;
      end
      latencies.push_back(observed_last[n] - observed_drain[n]);
      $display("region %0d latency %0d", n, observed_last[n] - observed_drain[n]);
      if (n > 0 && !skip_interval.exists(n) && observed_drain.exists(n - 1))
        intervals.push_back(observed_drain[n] - observed_drain[n - 1]);
    end
    interval_max = 0;
    foreach (intervals[i]) begin
      if (intervals[i] > interval_max) interval_max = intervals[i];
      if (intervals[i] != 8) fail($sformatf("interval of %0d cycles between drain starts", intervals[i]));
    end
    latency_min = latencies.size() > 0 ? latencies[0] : 0;
    latency_max = latency_min;
    foreach (latencies[i]) begin
      if (latencies[i] < latency_min) latency_min = latencies[i];
      if (latencies[i] > latency_max) latency_max = latencies[i];
    end
    if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
    if (latency_max != LAST_RESULT_EDGE) fail($sformatf("latency %0d, expected %0d", latency_max, LAST_RESULT_EDGE));
    $display("FIGURE region_interval_cycles %0d", interval_max);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
  endtask

  task automatic test_gaps();
    $display("random thresholds and least pT values");
    write_random_thresholds();
    write_random_pt_min();
    check_thresholds();
    check_pt_min();
    $display("20 regions with random valid gaps and backpressure");
    for (int n = 0; n < 20; n++) queue_region(maker.random_style());
    for (int phase = 0; part_queue.size() > 0 || cand_queue.size() > 0; phase++) begin
      case (phase < 2 ? phase : random_below(5))
        0: set_rates(100, random_between(5, 30));
        1: set_rates(random_between(5, 30), 100);
        2: set_rates(100, 100);
        default: set_rates(random_between(20, 100), random_between(20, 100));
      endcase
      wait_cycles(random_between(40, 160));
    end
    set_rates(100, 100);
    wait_idle();
    check_register(ADDRESS_REGIONS);
    check_register(ADDRESS_STATUS);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped[26] = '{12'h004, 12'h005, 12'h006, 12'h007, 12'h008, 12'h009, 12'h00A, 12'h00B,
                                  12'h00C, 12'h00D, 12'h00E, 12'h00F, 12'h020, 12'h021, 12'h027, 12'h028,
                                  12'h02F, 12'h030, 12'h03F, 12'h100, 12'h110, 12'h118, 12'h803, 12'h810,
                                  12'h818, 12'hFFF};
    $display("reset values");
    check_register(ADDRESS_ID);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAME_ERRORS);
    check_register(ADDRESS_REGIONS);
    check_thresholds();
    check_pt_min();
    $display("unmapped reads");
    foreach (unmapped[i]) check_register(unmapped[i]);
    $display("thresholds written and read back, bits 15 and 31 read 0");
    register_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
    check_register(ADDRESS_THRESHOLD);
    for (int c = 1; c < 8; c++) register_write(12'(ADDRESS_THRESHOLD + c), 32'(random64()) | 32'h8000_8000);
    check_thresholds();
    for (int c = 0; c < 8; c++) begin
      register_write(12'(ADDRESS_THRESHOLD + c), 32'(random64()));
      check_register(12'(ADDRESS_THRESHOLD + c));
    end
    $display("least pT values written and read back, bits 31 to 14 read 0 and are ignored");
    register_write(ADDRESS_PT_MIN, 32'hFFFF_FFFF);
    check_register(ADDRESS_PT_MIN);
    register_write(ADDRESS_PT_MIN, 32'hFFFF_C000);
    check_register(ADDRESS_PT_MIN);
    for (int c = 1; c < 8; c++) register_write(12'(ADDRESS_PT_MIN + c), 32'(random64()) | 32'hFFFF_C000);
    check_pt_min();
    for (int c = 0; c < 8; c++) begin
      register_write(12'(ADDRESS_PT_MIN + c), 32'(random64()));
      check_register(12'(ADDRESS_PT_MIN + c));
    end
    check_thresholds();
    $display("read-only and unmapped writes ignored");
    for (int a = 0; a < 4; a++) register_write(12'(a), 32'hFFFF_FFFF);
    foreach (unmapped[i]) register_write(unmapped[i], 32'(random64()));
    for (int a = 0; a < 4; a++) check_register(12'(a));
    foreach (unmapped[i]) check_register(unmapped[i]);
    check_thresholds();
    check_pt_min();

    $display("threshold and least pT changes while regions flow");
    for (int c = 0; c < 8; c++) write_threshold(c, 0, 4761);
    for (int c = 0; c < 8; c++) write_pt_min(c, 0);
    for (int n = 0; n < 20; n++) queue_region(n % 3 == 0 ? STYLE_DENSE : STYLE_RANDOM);
    set_rates(90, 90);
    while (part_queue.size() > 0) begin
      int burst;
      wait_cycles(random_between(0, 30));
      burst = random_chance(30) ? 3 : 1;
      for (int k = 0; k < burst; k++) begin
        int index;
        index = random_below(SETTINGS);
        if (index < 8) register_write(12'(ADDRESS_THRESHOLD + index), maker.random_threshold());
        else register_write(12'(ADDRESS_THRESHOLD + index), {18'(random64()), 14'(maker.random_pt_min())});
      end
      if (random_chance(30)) check_register(ADDRESS_REGIONS);
    end
    wait_idle();
    check_thresholds();
    check_pt_min();
    check_register(ADDRESS_REGIONS);
    check_register(ADDRESS_STATUS);
  endtask

  task automatic test_compute_reset();
    $display("non-default thresholds and least pT values");
    write_random_thresholds();
    write_random_pt_min();
    $display("streams offset by one region, reset while results leave");
    for (int n = 0; n < 10; n++) queue_region(maker.random_style());
    part_hold = 1'b1;
    wait_cycles(10);
    part_hold = 1'b0;
    set_rates(80, 100);
    wait_cycles(40);
    wait_result_beat(3);
    compute_reset_assert();
    $display("compute reset asserted");
    part_queue.delete();
    cand_queue.delete();
    for (int n = 0; n < 8; n++) queue_region(maker.random_style());
    set_rates(100, 100);
    fork
      begin
        wait_cycles(60);
      end
      begin
        wait_cycles(10);
        check_register(ADDRESS_STATUS);
        check_register(ADDRESS_FRAME_ERRORS);
        check_register(ADDRESS_REGIONS);
        register_write(ADDRESS_THRESHOLD + 3, maker.random_threshold());
        check_register(ADDRESS_THRESHOLD + 3);
        write_pt_min(5, maker.random_pt_min());
        check_register(ADDRESS_PT_MIN + 5);
      end
    join
    compute_reset_release();
    $display("compute reset released, beats offered at once");
    wait_cycles(30);
    check_thresholds();
    check_pt_min();
    wait_sources_empty();

    $display("second reset mid-region, during a register access");
    for (int n = 0; n < 6; n++) queue_region(maker.random_style());
    wait_cycles(50);
    fork
      check_register(ADDRESS_ID);
      begin
        wait_cycles(2);
        compute_reset_assert();
      end
    join
    wait_cycles(6);
    compute_reset_release();
    wait_idle();
    check_register(ADDRESS_REGIONS);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAME_ERRORS);
    check_thresholds();
    check_pt_min();
  endtask

  task automatic test_register_reset();
    $display("non-default thresholds and least pT values, regions flowing");
    write_random_thresholds();
    write_random_pt_min();
    for (int n = 0; n < 24; n++) queue_region(maker.random_style());
    set_rates(90, 90);
    wait_cycles(40);

    $display("register reset in the middle of a threshold write");
    fork
      write_threshold(5, 0, 9000);
      begin
        repeat (2) @(posedge reg_clk);
        #(1.7ns);
        register_reset_assert();
        repeat (3) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    check_thresholds();
    check_pt_min();
    wait_cycles(30);

    $display("register reset in the middle of a least pT write");
    write_random_pt_min();
    fork
      write_pt_min(6, 16383);
      begin
        repeat (3) @(posedge reg_clk);
        #(2.3ns);
        register_reset_assert();
        repeat (3) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    check_pt_min();
    check_thresholds();
    wait_cycles(30);

    $display("register reset while reg_ack is high");
    fork
      check_register(ADDRESS_THRESHOLD + 2);
      begin
        // Let the access see its acknowledge first
        while (reg_ack !== 1'b1) @(negedge reg_clk);
        #(1.0ns);
        register_reset_assert();
      end
    join
    repeat (2) @(negedge reg_clk);
    $display("access in the first cycle after the register reset ends");
    reg_rst_n = 1'b1;
    reg_free_time = $realtime;
    write_threshold(1, 200, 3000);
    check_thresholds();
    check_pt_min();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_REGIONS);
    wait_sources_empty();
    check_register(ADDRESS_REGIONS);
    check_register(ADDRESS_FRAME_ERRORS);

    $display("both resets together while regions flow");
    write_random_pt_min();
    for (int n = 0; n < 6; n++) queue_region(maker.random_style());
    wait_cycles(30);
    register_reset_assert();
    compute_reset_assert();
    wait_cycles(12);
    compute_reset_release();
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    check_thresholds();
    check_pt_min();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_REGIONS);
    wait_idle();
  endtask

  task automatic test_framing();
    logic [8191:0] particles;
    logic [1023:0] candidates;
    $display("good regions");
    for (int n = 0; n < 3; n++) queue_region(STYLE_RANDOM);
    wait_idle();
    check_register(ADDRESS_STATUS);

    $display("candidate first flag inside a region");
    maker.build_region(STYLE_RANDOM);
    push_candidates(maker.pack_candidates(1'b1), 0, 2);
    for (int n = 0; n < 3; n++) queue_region(STYLE_RANDOM);
    wait_idle();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAME_ERRORS);
    $display("candidate beat without first flag after a region");
    queue_region(STYLE_RANDOM);
    cand_queue.push_back(cand_queue[cand_queue.size()-1]);
    cand_queue.push_back(cand_queue[cand_queue.size()-1]);
    queue_region(STYLE_RANDOM);
    wait_idle();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAME_ERRORS);
    check_register(ADDRESS_REGIONS);

    $display("compute reset lets results flow again");
    wait_cycles(2);
    compute_reset_assert();
    wait_cycles(8);
    compute_reset_release();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAME_ERRORS);
    for (int n = 0; n < 2; n++) queue_region(STYLE_DENSE);
    wait_idle();

    $display("particle beat without first flag, then first flag inside a region");
    queue_region(STYLE_RANDOM);
    part_queue.push_back(part_queue[part_queue.size()-1]);
    queue_region(STYLE_RANDOM);
    maker.build_region(STYLE_RANDOM);
    push_particles(maker.pack_particles(1'b1), 0, 4);
    queue_region(STYLE_RANDOM);
    wait_idle();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAME_ERRORS);
    $display("errors on both ports in one cycle");
    wait_cycles(20);
    maker.build_region(STYLE_RANDOM);
    particles = maker.pack_particles(1'b1);
    candidates = maker.pack_candidates(1'b1);
    push_particles(particles, 7, 7);
    push_candidates(candidates, 7, 7);
    push_particles(particles);
    push_candidates(candidates);
    wait_idle();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAME_ERRORS);

    $display("first flag on the eighth beat of a region, on each port");
    maker.build_region(STYLE_RANDOM);
    push_particles(maker.pack_particles(1'b1), 0, 6);
    queue_region(STYLE_RANDOM);
    maker.build_region(STYLE_RANDOM);
    push_candidates(maker.pack_candidates(1'b1), 0, 6);
    queue_region(STYLE_RANDOM);
    wait_idle();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAME_ERRORS);

    $display("compute reset, results resume");
    compute_reset_assert();
    wait_cycles(8);
    compute_reset_release();
    for (int n = 0; n < 3; n++) queue_region(maker.random_style());
    wait_idle();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAME_ERRORS);
  endtask

  task automatic test_extremes();
    $display("reset thresholds: all particles passing, ratio corners, absent slots, pT 0");
    queue_region(STYLE_ALL_PASS);
    queue_region(STYLE_RATIO);
    queue_region(STYLE_RATIO_RANDOM);
    queue_region(STYLE_ABSENT);
    queue_region(STYLE_ZERO_PT);
    queue_region(STYLE_ALL_PASS);
    wait_idle();

    $display("thresholds at 0, 16,129 and 32,767, and inner >= outer");
    write_threshold(0, 0, 32767);
    write_threshold(1, 0, 16129);
    write_threshold(2, 16129, 32767);
    write_threshold(3, 16128, 16129);
    write_threshold(4, 5000, 5000);
    write_threshold(5, 32767, 0);
    write_threshold(6, 0, 0);
    write_threshold(7, 32767, 32767);
    wait_cycles(10);
    for (int n = 0; n < 3; n++) queue_region(STYLE_EDGES);
    for (int n = 0; n < 3; n++) queue_region(STYLE_CLAMP);
    queue_region(STYLE_ALL_PASS);
    wait_idle();

    $display("clamp boundaries on each axis");
    for (int c = 0; c < 8; c++) write_threshold(c, c < 4 ? 0 : 16128, c % 2 ? 16129 : 16130);
    wait_cycles(10);
    for (int n = 0; n < 4; n++) queue_region(STYLE_CLAMP);
    queue_region(STYLE_EDGES);
    wait_idle();

    $display("random extreme thresholds");
    for (int c = 0; c < 8; c++) write_threshold(c, random_chance(50) ? 0 : random_between(0, 32767),
                                                 random_chance(50) ? 32767 : random_between(0, 32767));
    wait_cycles(10);
    queue_region(STYLE_EDGES);
    queue_region(STYLE_ZERO_PT);
    queue_region(STYLE_ABSENT);
    wait_idle();
  endtask

  task automatic test_ahead();
    $display("candidates two regions ahead, new candidate pT in every region");
    part_lead_beats = 16;
    for (int n = 0; n < 16; n++) queue_region(n % 2 ? STYLE_DENSE : STYLE_RATIO_RANDOM);
    wait_idle();
  endtask

  task automatic test_idle();
    $display("particle region complete, candidates last after idle cycles");
    for (int n = 0; n < 6; n++) begin
      maker.build_region(n % 2 ? STYLE_DENSE : STYLE_RANDOM);
      if (n % 3 != 2) begin
        push_particles(maker.pack_particles(1'b1));
        wait_sources_empty();
        wait_cycles(random_between(0, 30));
        set_rates(100, n % 2 ? 60 : 100);
        push_candidates(maker.pack_candidates(1'b1));
      end else begin
        push_candidates(maker.pack_candidates(1'b1));
        wait_sources_empty();
        wait_cycles(random_between(0, 30));
        push_particles(maker.pack_particles(1'b1));
      end
      wait_idle();
      set_rates(100, 100);
    end

    $display("candidates change between regions, beat 0 inside the new cones");
    for (int n = 0; n < 8; n++) begin
      maker.shift_parity = n % 2;
      queue_region(STYLE_SHIFT);
    end
    wait_idle();
    $display("the same with the candidates last");
    for (int n = 0; n < 6; n++) begin
      maker.shift_parity = n % 2;
      maker.build_region(STYLE_SHIFT);
      push_particles(maker.pack_particles(1'b1));
      while (part_queue.size() > 0) wait_cycles(1);
      wait_cycles(random_between(0, 3));
      push_candidates(maker.pack_candidates(1'b1));
    end
    wait_idle();
  endtask

  task automatic test_least_pt();
    int values[8] = '{0, 1, 63, 256, 1000, 4095, 9000, 16382};
    int reset_regions;
    $display("eight classes against eight different least pT values");
    for (int c = 0; c < 8; c++) begin
      maker.least[c] = values[c];
      maker.least_next[c] = values[c];
      register_write(12'(ADDRESS_PT_MIN + c), {18'(random64()), 14'(values[c])});
    end
    check_pt_min();
    wait_cycles(10);
    for (int n = 0; n < 6; n++) queue_region(STYLE_PT_MIN);
    wait_idle();

    $display("the same values moved one class on");
    for (int c = 0; c < 8; c++) begin
      maker.least[c] = values[(c + 1) % 8];
      maker.least_next[c] = values[c];
      write_pt_min(c, maker.least[c]);
    end
    wait_cycles(10);
    for (int n = 0; n < 4; n++) queue_region(STYLE_PT_MIN);
    wait_idle();

    $display("least pT 0x3FFF in every class");
    for (int c = 0; c < 8; c++) begin
      maker.least[c] = 16383;
      maker.least_next[c] = 16383;
      write_pt_min(c, 16383);
    end
    check_pt_min();
    wait_cycles(10);
    for (int n = 0; n < 3; n++) queue_region(STYLE_PT_MIN);
    queue_region(STYLE_ALL_PASS);
    queue_region(STYLE_ZERO_PT);
    wait_idle();

    $display("writes to bits 31 to 14 alone leave a least pT of 0");
    for (int c = 0; c < 8; c++) begin
      maker.least[c] = 0;
      maker.least_next[c] = 16383;
      register_write(12'(ADDRESS_PT_MIN + c), 32'hFFFF_C000);
    end
    check_pt_min();
    wait_cycles(10);
    for (int n = 0; n < 3; n++) queue_region(STYLE_PT_MIN);
    wait_idle();

    // Write each class's pair in both orders while regions flow at full rate. The window rules
    // let a region see the first write alone, never the second alone.
    $display("threshold and least pT of one class written inside the windows of flowing regions");
    for (int c = 0; c < 8; c++) begin
      maker.least[c] = random_between(0, 3000);
      maker.least_next[c] = random_between(0, 3000);
      write_pt_min(c, maker.least[c]);
      write_threshold(c, random_between(0, 1500), random_between(2000, 6000));
    end
    wait_cycles(10);
    for (int n = 0; n < 100; n++) queue_region(STYLE_PT_MIN);
    for (int c = 0; c < 8; c++) begin
      int inner;
      int outer;
      inner = random_between(0, 1500);
      outer = random_between(2000, 6000);
      wait_cycles(random_between(0, 12));
      pair_active[c] = 1'b1;
      if (c % 2 == 0) begin
        pair_forbidden_threshold[c] = {1'b0, 15'(outer), 1'b0, 15'(inner)};
        pair_forbidden_pt_min[c] = threshold_shadow[8 + c];
        write_pt_min(c, maker.least_next[c]);
        write_threshold(c, inner, outer);
      end else begin
        pair_forbidden_threshold[c] = threshold_shadow[c];
        pair_forbidden_pt_min[c] = 32'(maker.least_next[c]);
        write_threshold(c, inner, outer);
        write_pt_min(c, maker.least_next[c]);
      end
    end
    wait_idle();
    for (int c = 0; c < 8; c++) pair_active[c] = 1'b0;
    $display("%0d regions inside the windows would have failed on a pair that never stood", forbidden_pair_regions);
    if (forbidden_pair_regions == 0) fail("no region inside the windows told a pair that never stood apart");
    check_thresholds();
    check_pt_min();

    // Shift the drain by one cycle each time against the engine's fixed threshold cycle
    $display("register resets with regions in flight, at each of the eight drain phases");
    reset_regions = mixture_regions;
    for (int phase = 0; phase < 8; phase++) begin
      for (int c = 0; c < 8; c++) begin
        maker.least[c] = random_between(1, 3000);
        maker.least_next[c] = 0;
        write_pt_min(c, maker.least[c]);
        write_threshold(c, random_between(0, 1500), random_between(2000, 6000));
      end
      part_hold = 1'b1;
      cand_hold = 1'b1;
      while (cycle % 8 != phase) wait_cycles(1);
      for (int n = 0; n < 10; n++) queue_region(STYLE_PT_MIN);
      part_hold = 1'b0;
      cand_hold = 1'b0;
      wait_cycles(40);
      register_reset_assert();
      repeat (2) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      wait_idle();
    end
    reset_regions = mixture_regions - reset_regions;
    $display("%0d regions inside the reset windows would have failed on old and reset values mixed", reset_regions);
    if (reset_regions < 4) fail($sformatf("only %0d regions inside the reset windows told a mixture apart", reset_regions));
    check_thresholds();
    check_pt_min();
  endtask

  // Case files written by tests/gen_cases.py from the Python model
  logic [31:0] case_layout[2];
  logic [31:0] case_thresholds[CASE_GROUPS_MAX * 8];
  logic [31:0] case_pt_min[CASE_GROUPS_MAX * 8];
  logic [1023:0] case_particles[CASE_REGIONS_MAX * 8];
  logic [127:0] case_candidates[CASE_REGIONS_MAX * 8];
  logic [35:0] case_results[CASE_REGIONS_MAX * 16];

  task automatic test_cases();
    $display("release 1.1 cases, every least pT at its reset value");
    run_case_files("", 1'b0);
    $display("least pT cases");
    run_case_files("pt_min_", 1'b1);
  endtask

  task automatic run_case_files(string prefix, bit with_pt_min);
    int groups;
    int regions;
    string folder;
    // A copy of the sources run from elsewhere names its case folder
    if (!$value$plusargs("case_dir=%s", folder)) folder = "tests/cases";
    case_layout = '{default: '0};
    $readmemh({folder, "/", prefix, "layout.hex"}, case_layout);
    $readmemh({folder, "/", prefix, "thresholds.hex"}, case_thresholds);
    $readmemh({folder, "/", prefix, "particles.hex"}, case_particles);
    $readmemh({folder, "/", prefix, "candidates.hex"}, case_candidates);
    $readmemh({folder, "/", prefix, "results.hex"}, case_results);
    if (with_pt_min) $readmemh({folder, "/", prefix, "values.hex"}, case_pt_min);
    groups = case_layout[0];
    regions = case_layout[1];
    if (groups < 1 || groups > CASE_GROUPS_MAX || groups * regions > CASE_REGIONS_MAX) begin
      fail($sformatf("case files %s* missing or too large", prefix));
      return;
    end
    for (int g = 0; g < groups; g++) begin
      logic [511:0] thresholds;
      $display("case group %0d: %0d regions", g, regions);
      thresholds = SETTINGS_RESET;
      for (int c = 0; c < 8; c++) begin
        thresholds[32*c +: 32] = case_thresholds[8*g + c];
        register_write(12'(ADDRESS_THRESHOLD + c), case_thresholds[8*g + c]);
      end
      // Write the least pT values with noise in bits 31 to 14, which the engine ignores
      for (int c = 0; c < 8 && with_pt_min; c++) begin
        thresholds[32*(8 + c) +: 32] = case_pt_min[8*g + c] & PT_MIN_MASK;
        register_write(12'(ADDRESS_PT_MIN + c), case_pt_min[8*g + c] | {18'(random64()), 14'd0});
      end
      wait_cycles(10);
      set_rates(g % 2 ? 70 : 100, g % 2 ? 100 : 70);
      for (int r = 0; r < regions; r++) begin
        int region;
        logic [463:0] expected;
        region = g * regions + r;
        for (int j = 0; j < 16; j++) begin
          logic [35:0] word;
          word = case_results[16*region + j];
          if (word[32:29] != 4'(j)) fail($sformatf("case region %0d: result %0d out of order", region, j));
          expected[29*j +: 29] = {word[7:0], word[28:8]};
        end
        case_queue.push_back(expected);
        case_threshold_queue.push_back(thresholds);
        for (int b = 0; b < 8; b++) begin
          part_queue.push_back(case_particles[8*region + b]);
          cand_queue.push_back(case_candidates[8*region + b]);
        end
      end
      wait_idle();
    end
    set_rates(100, 100);
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_CYCLES * 0.891ns);
    $display("ERROR: watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_time = period_ns * 1ns;
    maker.random_state = maker.random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (maker.random_state == 0) maker.random_state = 64'h1;
    for (int c = 0; c < 8; c++) threshold_shadow[c] = THRESHOLD_RESET;
    for (int c = 8; c < SETTINGS; c++) threshold_shadow[c] = PT_MIN_RESET;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Assert both resets before the first clock edge, so that the reset
    // synchronizers clear at once from any start state
    #(period_time * 0.1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    compute_reset_time = $realtime;

    // Start the clocks, reg_clk at a phase apart from clk
    fork
      forever begin
        #(period_time * 0.5);
        clk = ~clk;
      end
      begin
        #(3.37ns);
        forever begin
          reg_clk = ~reg_clk;
          #(reg_half_time);
        end
      end
    join_none

    // Reset both domains
    wait_cycles(6);
    checks_on = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_checks_on = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(4);
    compute_reset_release();
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "registers": test_registers();
      "compute_reset": test_compute_reset();
      "register_reset": test_register_reset();
      "framing": test_framing();
      "extremes": test_extremes();
      "ahead": test_ahead();
      "idle": test_idle();
      "cases": test_cases();
      "least_pt": test_least_pt();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_cycles(40);
    if (part_count != 0 || cand_count != 0 || part_complete.size() != 0 || cand_complete.size() != 0)
      $display("note: unpaired beats left at the end (%0d %0d %0d %0d)", part_count, cand_count,
               part_complete.size(), cand_complete.size());
    $display("%0d result beats checked, %0d ratios below 255, %0d regions inside a threshold window",
             beats_checked, ratios_below_saturation, window_regions);
    $display("%0d regions depended on their least pT values, %0d would have failed on a mixture of instants, %0d on a pair that never stood",
             pt_min_regions, mixture_regions, forbidden_pair_regions);
    $display("valid met low ready: %0d particle and %0d candidate cycles; candidates up to %0d beats ahead, %0d regions in the queue",
             part_stalls, cand_stalls, cand_lead_max, cand_held_max);
    $display("%0d regions paired since the last compute reset, %0d errors", regions_paired, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
