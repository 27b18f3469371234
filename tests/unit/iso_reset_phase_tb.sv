// Reset phase bench
`timescale 1ps / 1ps

module iso_reset_phase_tb;
  import iso_pkg::*;

  localparam int CLK_START = 137;
  localparam int CLK_HIGH = 445;
  localparam int CLK_LOW = 446;
  localparam int CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam int REG_HALF_PERIOD = 5000;
  localparam int REG_PERIOD = 2 * REG_HALF_PERIOD;
  localparam int PHASE_STEP = 17;
  localparam int PHASE_START = 8;
  localparam int COMPUTE_ROUNDS = (CLK_PERIOD - PHASE_START) / PHASE_STEP;
  localparam int REG_PHASE_START = 101;
  localparam int REG_PHASE_STEP = 313;
  localparam int REGISTER_ROUNDS = 32;
  localparam int READ_SLOTS = 20;
  localparam int ACK_TIMEOUT = 30;
  localparam int PRINT_LIMIT = 200;
  localparam int ROUND_PRINT_LIMIT = 4;
  localparam longint WATCHDOG_PS = 200_000_000;
  localparam logic [31:0] ID_VALUE = 32'h4953_4F02;
  localparam logic [THRESHOLD_BITS-1:0] THRESHOLD_RESET = {15'd4761, 15'd0};

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    #CLK_START;
    forever begin
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
    end
  end

  always #REG_HALF_PERIOD reg_clk = ~reg_clk;

  // Engine
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic part_valid = 1'b0;
  logic [1023:0] part_data = '0;
  logic part_ready;
  logic cand_valid = 1'b0;
  logic [127:0] cand_data = '0;
  logic cand_ready;
  logic res_valid;
  logic [INDEX_BITS-1:0] res_index_0;
  logic [CONE_SUM_BITS-1:0] res_sum_0;
  logic [RATIO_BITS-1:0] res_ratio_0;
  logic [INDEX_BITS-1:0] res_index_1;
  logic [CONE_SUM_BITS-1:0] res_sum_1;
  logic [RATIO_BITS-1:0] res_ratio_1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [TOP_CHAINS-1:0] scan_out;

  iso_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .part_valid  (part_valid),
    .part_data   (part_data),
    .part_ready  (part_ready),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_ready  (cand_ready),
    .res_valid   (res_valid),
    .res_index_0 (res_index_0),
    .res_sum_0   (res_sum_0),
    .res_ratio_0 (res_ratio_0),
    .res_index_1 (res_index_1),
    .res_sum_1   (res_sum_1),
    .res_ratio_1 (res_ratio_1),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Failure log
  int failures = 0;
  int round_failures = 0;
  string round_name = "start";

  function automatic void fail(input string domain, input longint cycle, input string reason);
    failures++;
    round_failures++;
    if (failures <= PRINT_LIMIT && round_failures <= ROUND_PRINT_LIMIT) begin
      $display("BENCH FAIL %s cycle %0d at %0t ps (%s): %s", domain, cycle, $time, round_name, reason);
    end
  endfunction

  // Edge counters
  longint clk_cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  function automatic bit at_clk_rise(input longint now);
    return now >= CLK_START && (now - CLK_START) % CLK_PERIOD == 0;
  endfunction

  function automatic bit at_reg_clk_rise(input longint now);
    return now >= REG_HALF_PERIOD && (now - REG_HALF_PERIOD) % REG_PERIOD == 0;
  endfunction

  // Rising edges up to and including a time
  function automatic longint clk_rises_by(input longint now);
    return (now < CLK_START) ? 0 : (now - CLK_START) / CLK_PERIOD + 1;
  endfunction

  function automatic longint reg_clk_rises_by(input longint now);
    return (now < REG_HALF_PERIOD) ? 0 : (now - REG_HALF_PERIOD) / REG_PERIOD + 1;
  endfunction

  // Times of the last port reset changes, none of them on a rising edge
  longint rst_n_changed = 0;
  longint reg_rst_n_changed = 0;
  longint register_reset_rose = -1;

  // Check each internal reset changes only at a rising edge of its own clock
  bit net_checks = 1'b0;
  int compute_reset_changes = 0;
  int register_clk_reset_changes = 0;
  int register_reset_changes = 0;

  always @(dut.compute_rst_n) begin
    if (net_checks) begin
      compute_reset_changes++;
      if (!at_clk_rise($time)) begin
        fail("clk", clk_cycle, $sformatf("compute_rst_n changed to %b %0d ps after a clk rise",
                                         dut.compute_rst_n, ($time - CLK_START) % CLK_PERIOD));
      end else if (clk_rises_by($time) - clk_rises_by(rst_n_changed) != 2) begin
        fail("clk", clk_cycle, $sformatf("compute_rst_n changed to %b at the clk edge %0d after rst_n, not the second",
                                         dut.compute_rst_n, clk_rises_by($time) - clk_rises_by(rst_n_changed)));
      end
    end
  end

  always @(dut.register_clk_rst_n) begin
    if (net_checks) begin
      register_clk_reset_changes++;
      if (!at_clk_rise($time)) begin
        fail("clk", clk_cycle, $sformatf("register_clk_rst_n changed to %b %0d ps after a clk rise",
                                         dut.register_clk_rst_n, ($time - CLK_START) % CLK_PERIOD));
      end else if (!dut.register_clk_rst_n && clk_rises_by($time) - clk_rises_by(reg_rst_n_changed) != 2) begin
        fail("clk", clk_cycle, $sformatf("register_clk_rst_n fell at the clk edge %0d after reg_rst_n, not the second",
                                         clk_rises_by($time) - clk_rises_by(reg_rst_n_changed)));
      end

      // Release the clk side only after the reg_clk side
      if (dut.register_clk_rst_n && (register_reset_rose < reg_rst_n_changed || register_reset_rose >= $time)) begin
        fail("clk", clk_cycle, "register_clk_rst_n rose before register_rst_n");
      end
    end
  end

  always @(dut.register_rst_n) begin
    if (net_checks) begin
      register_reset_changes++;
      if (!at_reg_clk_rise($time)) begin
        fail("reg_clk", reg_cycle, $sformatf("register_rst_n changed to %b %0d ps after a reg_clk rise",
                                             dut.register_rst_n, ($time - REG_HALF_PERIOD) % REG_PERIOD));
      end else if (reg_clk_rises_by($time) - reg_clk_rises_by(reg_rst_n_changed) != 2) begin
        fail("reg_clk", reg_cycle, $sformatf("register_rst_n changed to %b at the reg_clk edge %0d after reg_rst_n, not the second",
                                             dut.register_rst_n, reg_clk_rises_by($time) - reg_clk_rises_by(reg_rst_n_changed)));
      end
      if (dut.register_rst_n) begin
        register_reset_rose = $time;
      end
    end
  end

  // Beat contents
  function automatic logic [1023:0] particle_beat(input bit first);
    logic [1023:0] beat;
    for (int word = 0; word < 32; word++) begin
      beat[32*word +: 32] = $urandom();
    end
    beat[FIRST_BIT] = first;
    return beat;
  endfunction

  function automatic logic [127:0] candidate_beat(input bit first);
    logic [127:0] beat;
    for (int word = 0; word < 4; word++) begin
      beat[32*word +: 32] = $urandom();
    end
    // Give some candidates pT 0, whose ratio saturates
    if ($urandom_range(15) == 0) begin
      beat[PT_LSB +: PT_BITS] = '0;
    end
    beat[FIRST_BIT] = first;
    return beat;
  endfunction

  function automatic logic [RATIO_BITS-1:0] expected_ratio(input logic [CONE_SUM_BITS-1:0] sum,
                                                           input logic [PT_BITS-1:0] pt);
    longint quotient;
    if (pt == 0 || longint'(sum) >= 2 * longint'(pt)) begin
      return 8'd255;
    end
    quotient = (128 * longint'(sum)) / longint'(pt);
    return RATIO_BITS'(quotient);
  endfunction

  // Sources, always valid, restarted on a region boundary by each compute reset
  int part_beats = 0;
  int cand_beats = 0;
  int part_regions = 0;
  int cand_regions = 0;
  logic [CANDIDATES-1:0][PT_BITS-1:0] cand_pts;
  logic [CANDIDATES-1:0][PT_BITS-1:0] paired_pts [$];

  int part_shown = 0;
  int cand_shown = 0;

  task automatic restart_sources();
    part_beats = 0;
    cand_beats = 0;
    part_shown = 0;
    cand_shown = 0;
    part_data = particle_beat(1'b1);
    cand_data = candidate_beat(1'b1);
    paired_pts.delete();
  endtask

  // Result receiver state
  bit in_region = 1'b0;
  int result_beat = 0;
  int result_regions = 0;
  int result_regions_cut = 0;
  logic [CANDIDATES-1:0][PT_BITS-1:0] result_pts;
  bit reset_since_region = 1'b0;
  int quiet_edges = 0;

  function automatic bit result_ports_clear();
    return res_valid === 1'b0 && res_index_0 === '0 && res_sum_0 === '0 && res_ratio_0 === '0 &&
           res_index_1 === '0 && res_sum_1 === '0 && res_ratio_1 === '0;
  endfunction

  function automatic string beat_text();
    return $sformatf("res_valid %b, index %0d/%0d, sum %0d/%0d, ratio %0d/%0d", res_valid, res_index_0,
                     res_index_1, res_sum_0, res_sum_1, res_ratio_0, res_ratio_1);
  endfunction

  // Take each edge's transfers and result beat as a receiver would
  always @(posedge clk) begin
    bit part_transfer;
    bit cand_transfer;
    part_transfer = part_valid && part_ready === 1'b1;
    cand_transfer = cand_valid && cand_ready === 1'b1;

    // Check the ports from the second edge, as they are unknown until the first
    if (clk_cycle > 0) begin
      // Check no ready while the compute reset is low
      if (!rst_n && (part_ready !== 1'b0 || cand_ready !== 1'b0)) begin
        fail("clk", clk_cycle, $sformatf("ready high while rst_n is low (part_ready %b, cand_ready %b)",
                                         part_ready, cand_ready));
      end

      // Check the result port is idle from the reset's fall until the second edge after its rise
      if (!rst_n || quiet_edges > 0) begin
        if (!result_ports_clear()) begin
          fail("clk", clk_cycle, $sformatf("result port not idle around a compute reset: %s", beat_text()));
        end
      end
      if (rst_n && quiet_edges > 0) begin
        quiet_edges--;
      end

      // Check every beat is whole or empty
      if (res_valid !== 1'b1) begin
        if (!result_ports_clear()) begin
          fail("clk", clk_cycle, $sformatf("partly cleared beat: %s", beat_text()));
        end
        if (in_region && !reset_since_region) begin
          fail("clk", clk_cycle, $sformatf("result region ended after %0d beats", result_beat));
        end
        if (in_region) begin
          result_regions_cut++;
        end
        in_region = 1'b0;
      end else begin
        if (!in_region) begin
          result_beat = 0;
          reset_since_region = 1'b0;
          if (paired_pts.size() == 0) begin
            fail("clk", clk_cycle, $sformatf("result beat with no candidate region taken: %s", beat_text()));
            result_pts = '0;
          end else begin
            result_pts = paired_pts.pop_front();
          end
          in_region = 1'b1;
        end
        if (res_index_0 !== INDEX_BITS'(2 * result_beat) || res_index_1 !== INDEX_BITS'(2 * result_beat + 1)) begin
          fail("clk", clk_cycle, $sformatf("beat %0d of a region carries %s", result_beat, beat_text()));
        end else if (res_ratio_0 !== expected_ratio(res_sum_0, result_pts[2*result_beat]) ||
                     res_ratio_1 !== expected_ratio(res_sum_1, result_pts[2*result_beat+1])) begin
          fail("clk", clk_cycle, $sformatf("beat %0d ratios disagree with its sums and candidate pT %0d/%0d: %s",
                                           result_beat, result_pts[2*result_beat], result_pts[2*result_beat+1],
                                           beat_text()));
        end
        result_beat++;
        if (result_beat == BEATS) begin
          in_region = 1'b0;
          result_regions++;
        end
      end
    end

    // Advance the sources
    if (part_transfer) begin
      part_beats++;
      if (part_beats % BEATS == 0) begin
        part_regions++;
      end
    end
    if (cand_transfer) begin
      cand_pts[2*(cand_beats%BEATS)] = cand_data[PT_LSB +: PT_BITS];
      cand_pts[2*(cand_beats%BEATS)+1] = cand_data[64+PT_LSB +: PT_BITS];
      cand_beats++;
      if (cand_beats % BEATS == 0) begin
        paired_pts.push_back(cand_pts);
        cand_regions++;
      end
    end
  end

  // Present the next beats after each transfer
  always @(negedge clk) begin
    if (part_valid && part_beats != part_shown) begin
      part_data = particle_beat(part_beats % BEATS == 0);
      part_shown = part_beats;
    end
    if (cand_valid && cand_beats != cand_shown) begin
      cand_data = candidate_beat(cand_beats % BEATS == 0);
      cand_shown = cand_beats;
    end
  end

  // Register values, written set and reset set
  logic [THRESHOLD_BITS-1:0] old_thresholds [CLASSES];
  logic [PT_BITS-1:0] old_pt_min [CLASSES];
  bit written = 1'b0;

  function automatic logic [31:0] threshold_word(input logic [THRESHOLD_BITS-1:0] value);
    return {1'b0, value[29:15], 1'b0, value[14:0]};
  endfunction

  // Register requester: queued writes first, otherwise reads in rotation
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  access_t write_queue [$];
  int writes_pending = 0;
  int reads_done = 0;
  int writes_done = 0;
  int read_slot = 0;
  logic [11:0] read_addresses [READ_SLOTS] = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h010, 12'h011, 12'h012, 12'h013,
                                      12'h014, 12'h015, 12'h016, 12'h017, 12'h018, 12'h019, 12'h01a, 12'h01b,
                                      12'h01c, 12'h01d, 12'h01e, 12'h01f};

  task automatic check_read(input logic [11:0] address, input logic [31:0] data);
    int c;
    c = address[2:0];
    case (address)
      12'h000: if (data !== ID_VALUE) fail("reg_clk", reg_cycle, $sformatf("ID read %08h", data));
      12'h001: if (data !== 32'd0) fail("reg_clk", reg_cycle, $sformatf("STATUS read %08h with framed traffic", data));
      12'h002: if (data !== 32'd0) fail("reg_clk", reg_cycle, $sformatf("FRAME_ERRORS read %08h with framed traffic", data));
      // REGIONS has a bench of its own
      12'h003: ;
      default: begin
        if (address[11:3] == 9'h002) begin
          if (data !== threshold_word(THRESHOLD_RESET) && !(written && data === threshold_word(old_thresholds[c]))) begin
            fail("reg_clk", reg_cycle, $sformatf("THRESHOLD_%0d read %08h", c, data));
          end
        end else if (data !== 32'd0 && !(written && data === {18'd0, old_pt_min[c]})) begin
          fail("reg_clk", reg_cycle, $sformatf("PT_MIN_%0d read %08h", c, data));
        end
      end
    endcase
  endtask

  initial begin
    access_t access;
    int waited;
    @(posedge reg_rst_n);
    forever begin
      // Present the next access in the cycle after the last acknowledge
      @(negedge reg_clk);
      if (write_queue.size() > 0) begin
        access = write_queue.pop_front();
      end else begin
        access.write = 1'b0;
        access.address = read_addresses[read_slot];
        access.data = $urandom();
        read_slot = (read_slot + 1) % READ_SLOTS;
      end
      reg_req = 1'b1;
      reg_write = access.write;
      reg_addr = access.address;
      reg_wdata = access.data;

      // Hold it through any register reset until acknowledged
      waited = 0;
      forever begin
        @(posedge reg_clk);
        #1;
        if (!reg_rst_n) begin
          waited = 0;
        end else if (reg_ack === 1'b1) begin
          break;
        end else begin
          waited++;
          if (waited == ACK_TIMEOUT) begin
            fail("reg_clk", reg_cycle, $sformatf("no acknowledge %0d cycles after %s of %03h", ACK_TIMEOUT,
                                                 access.write ? "write" : "read", access.address));
          end
        end
      end
      if (access.write) begin
        writes_done++;
        writes_pending--;
      end else begin
        reads_done++;
        check_read(access.address, reg_rdata);
      end
    end
  end

  // Check no acknowledge while the register reset is low
  always @(posedge reg_clk) begin
    #1;
    if (!reg_rst_n && reg_ack !== 1'b0) begin
      fail("reg_clk", reg_cycle, "reg_ack high while reg_rst_n is low");
    end
  end

  // Snapshot check: the sixteen values are all old or all reset at every edge
  bit snapshot_checks = 1'b0;
  bit snapshot_reset = 1'b0;
  longint snapshot_reset_edge = -1;

  always @(posedge clk) begin
    int old_count;
    int reset_count;
    string classes;
    if (snapshot_checks) begin
      old_count = 0;
      reset_count = 0;
      classes = "";
      for (int c = 0; c < CLASSES; c++) begin
        logic [THRESHOLD_BITS-1:0] threshold;
        logic [PT_BITS-1:0] least_pt;
        threshold = dut.u_regs.thresholds[c*THRESHOLD_BITS +: THRESHOLD_BITS];
        least_pt = dut.u_regs.pt_min[c*PT_BITS +: PT_BITS];
        if (threshold === old_thresholds[c]) begin
          old_count++;
          classes = {classes, "o"};
        end else if (threshold === THRESHOLD_RESET) begin
          reset_count++;
          classes = {classes, "r"};
        end else begin
          classes = {classes, "x"};
        end
        if (least_pt === old_pt_min[c]) begin
          old_count++;
          classes = {classes, "o"};
        end else if (least_pt === '0) begin
          reset_count++;
          classes = {classes, "r"};
        end else begin
          classes = {classes, "x"};
        end
      end
      if (reset_count == 2 * CLASSES) begin
        if (!snapshot_reset) begin
          snapshot_reset = 1'b1;
          snapshot_reset_edge = clk_cycle;
        end
      end else if (old_count == 2 * CLASSES) begin
        if (snapshot_reset) begin
          fail("clk", clk_cycle, "threshold and least pT values returned to the written set after the reset set");
        end
      end else begin
        fail("clk", clk_cycle, $sformatf("threshold and least pT values mix the written and reset sets (class 0 to 7, threshold then least pT: %s)",
                                         classes));
      end
    end
  end

  // Write all sixteen registers with values that differ from their reset values
  task automatic write_all();
    access_t access;
    for (int c = 0; c < CLASSES; c++) begin
      do begin
        old_thresholds[c] = {15'($urandom()), 15'($urandom())};
      end while (old_thresholds[c] == THRESHOLD_RESET);
      do begin
        old_pt_min[c] = PT_BITS'($urandom());
      end while (old_pt_min[c] == '0);
    end
    written = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      access.write = 1'b1;
      access.address = 12'h010 + 12'(c);
      access.data = threshold_word(old_thresholds[c]);
      write_queue.push_back(access);
      access.address = 12'h018 + 12'(c);
      access.data = {18'($urandom()), old_pt_min[c]};
      write_queue.push_back(access);
      writes_pending += 2;
    end
    wait (writes_pending == 0);
    written = 1'b1;
  endtask

  // Watchdog
  initial begin
    #WATCHDOG_PS;
    $display("BENCH FAIL clk cycle %0d: watchdog expired in %s", clk_cycle, round_name);
    $finish;
  end

  // Stimulus
  initial begin
    int phase;
    int hold;
    int run_cycles;
    int reg_phase;
    int clk_phase;
    longint fall_time;
    int compute_changes;
    longint fall_edges;
    int regions_before;

    // Start both resets low, then release them with traffic waiting
    $display("reset_phase: starting with both resets low");
    restart_sources();
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_rst_n_changed = $time;
    @(negedge clk);
    rst_n = 1'b1;
    rst_n_changed = $time;
    part_valid = 1'b1;
    cand_valid = 1'b1;
    net_checks = 1'b1;
    repeat (60) @(posedge clk);

    // Compute resets across the clk period, cutting the result stream at various points
    $display("reset_phase: %0d compute resets, phases %0d to %0d ps in %0d ps steps", COMPUTE_ROUNDS,
             PHASE_START, PHASE_START + (COMPUTE_ROUNDS - 1) * PHASE_STEP, PHASE_STEP);
    for (int round = 0; round < COMPUTE_ROUNDS; round++) begin
      phase = PHASE_START + round * PHASE_STEP;
      hold = 2 + round % 11;
      run_cycles = 40 + (round * 13) % 60;
      round_name = $sformatf("compute round %0d, fall %0d ps after a clk rise, held %0d cycles", round, phase, hold);
      round_failures = 0;
      repeat (run_cycles) @(posedge clk);
      regions_before = result_regions;
      compute_changes = compute_reset_changes;

      // Drop rst_n at the phase
      #phase;
      rst_n = 1'b0;
      rst_n_changed = $time;
      reset_since_region = 1'b1;
      fall_time = $time;
      restart_sources();
      #1;
      if (part_ready !== 1'b0 || cand_ready !== 1'b0) begin
        fail("clk", clk_cycle, $sformatf("ready still high after rst_n fell (part_ready %b, cand_ready %b)",
                                         part_ready, cand_ready));
      end
      if (!result_ports_clear()) begin
        fail("clk", clk_cycle, $sformatf("result port not cleared as rst_n fell: %s", beat_text()));
      end

      // Release on a falling clk edge after the hold
      repeat (hold) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      rst_n_changed = $time;
      quiet_edges = 2;
      repeat (8) @(posedge clk);
      if (compute_reset_changes - compute_changes != 2) begin
        fail("clk", clk_cycle, $sformatf("compute_rst_n changed %0d times for one reset",
                                         compute_reset_changes - compute_changes));
      end
      $display("reset_phase: %s: %0d result regions before it, %0d failures", round_name,
               regions_before, round_failures);
    end

    // Register resets across both clocks, each after a write of all sixteen registers
    $display("reset_phase: %0d register resets, phases in %0d ps steps of the reg_clk period", REGISTER_ROUNDS,
             REG_PHASE_STEP);
    for (int round = 0; round < REGISTER_ROUNDS; round++) begin
      int clk_reset_changes;
      int reg_reset_changes;
      reg_phase = (REG_PHASE_START + round * REG_PHASE_STEP) % REG_PERIOD;
      hold = 2 + round % 11;
      round_name = $sformatf("register round %0d, fall %0d ps after a reg_clk rise, held %0d reg_clk cycles",
                             round, reg_phase, hold);
      round_failures = 0;
      write_all();
      snapshot_reset = 1'b0;
      snapshot_reset_edge = -1;
      repeat (2) @(posedge clk);
      snapshot_checks = 1'b1;
      clk_reset_changes = register_clk_reset_changes;
      reg_reset_changes = register_reset_changes;

      // Drop reg_rst_n at the phase, with a read in flight, moved off any clk rise
      @(posedge reg_clk);
      clk_phase = int'(($time + reg_phase - CLK_START) % CLK_PERIOD);
      if (clk_phase == 0 || clk_phase == CLK_PERIOD - 1) begin
        reg_phase += 2;
      end
      #reg_phase;
      reg_rst_n = 1'b0;
      reg_rst_n_changed = $time;
      fall_time = $time;
      fall_edges = clk_cycle;
      clk_phase = int'((fall_time - CLK_START) % CLK_PERIOD);
      #1;
      if (reg_ack !== 1'b0) begin
        fail("reg_clk", reg_cycle, "reg_ack still high after reg_rst_n fell");
      end

      // Release on a falling reg_clk edge after the hold
      repeat (hold) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      reg_rst_n_changed = $time;
      repeat (6) @(posedge reg_clk);
      snapshot_checks = 1'b0;
      if (!snapshot_reset) begin
        fail("clk", clk_cycle, "threshold and least pT values never took the reset set");
      end
      if (register_clk_reset_changes - clk_reset_changes != 2 || register_reset_changes - reg_reset_changes != 2) begin
        fail("clk", clk_cycle, $sformatf("register_clk_rst_n changed %0d times and register_rst_n %0d times for one reset",
                                         register_clk_reset_changes - clk_reset_changes,
                                         register_reset_changes - reg_reset_changes));
      end
      $display("reset_phase: %s (%0d ps after a clk rise): reset set held at clk edge %0d after the fall, %0d failures",
               round_name, clk_phase, snapshot_reset_edge - fall_edges + 1, round_failures);
    end

    round_name = "end";
    repeat (8) @(posedge reg_clk);
    $display("reset_phase: %0d result regions (%0d cut by a reset), %0d particle and %0d candidate regions, %0d reads, %0d writes",
             result_regions, result_regions_cut, part_regions, cand_regions, reads_done, writes_done);
    if (result_regions < COMPUTE_ROUNDS) begin
      fail("clk", clk_cycle, $sformatf("only %0d whole result regions left the engine", result_regions));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL clk cycle %0d reg_clk cycle %0d: %0d checks failed", clk_cycle, reg_cycle, failures);
    end
    $finish;
  end

endmodule
