// REGIONS count bench
`timescale 1ps / 1ps

module iso_regions_count_tb;
  import iso_pkg::*;

  localparam int CLK_START = 137;
  localparam int CLK_HIGH = 445;
  localparam int CLK_LOW = 446;
  localparam int CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam int REG_FREE_HALF = 5000;
  localparam int LOCK_CYCLES = 13;
  localparam int LOCK_PERIOD = LOCK_CYCLES * CLK_PERIOD;
  localparam int LOCK_HIGH = LOCK_PERIOD / 2;
  localparam int LOCK_LOW = LOCK_PERIOD - LOCK_HIGH;
  localparam int LOCK_OFFSET = 300;
  localparam int DRAIN_INTERVAL = 8;
  localparam int RESET_WINDOW = 3;
  localparam int FREE_READS = 200;
  localparam int FREE_RESETS = 6;
  localparam int TARGETED_READS = 300;
  localparam int RACES = 16;
  localparam int LATE_RESETS = 12;
  localparam int RACE_REGIONS = 7;
  localparam int GAP_MIN = 2;
  localparam int ACK_TIMEOUT = 30;
  localparam int PHASE_PRINT_LIMIT = 8;
  localparam longint WATCHDOG_PS = 200_000_000;
  localparam logic [11:0] REGIONS_ADDRESS = 12'h003;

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

  // reg_clk runs free at 10 ns, then locked to 13 clk cycles so that a read can be aimed at a chosen clk edge
  int reg_high = REG_FREE_HALF;
  int reg_low = REG_FREE_HALF;
  bit lock_request = 1'b0;
  bit locked = 1'b0;

  initial begin
    #REG_FREE_HALF;
    forever begin
      reg_clk = 1'b1;
      #reg_high;
      reg_clk = 1'b0;
      #reg_low;
      if (lock_request && !locked) begin
        @(posedge clk);
        #LOCK_OFFSET;
        reg_high = LOCK_HIGH;
        reg_low = LOCK_LOW;
        locked = 1'b1;
      end
    end
  end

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
  logic [11:0] reg_addr = REGIONS_ADDRESS;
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
  int phase_failures = 0;
  string phase_name = "start";

  function automatic void fail(input longint edge_number, input string reason);
    failures++;
    phase_failures++;
    if (phase_failures <= PHASE_PRINT_LIMIT) begin
      $display("BENCH FAIL clk edge %0d (%s): %s", edge_number, phase_name, reason);
    end
  endfunction

  function automatic void start_phase(input string name);
    phase_name = name;
    phase_failures = 0;
  endfunction

  // Edges are numbered from 1, the first clk rise
  function automatic longint edges_by(input longint at_time);
    return (at_time < CLK_START) ? 0 : (at_time - CLK_START) / CLK_PERIOD + 1;
  endfunction

  function automatic longint edge_time(input longint edge_number);
    return CLK_START + (edge_number - 1) * CLK_PERIOD;
  endfunction

  // Sources, always valid, restarted on a region boundary by each compute reset
  int part_beats = 0;
  int cand_beats = 0;
  int part_shown = 0;
  int cand_shown = 0;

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
    beat[FIRST_BIT] = first;
    return beat;
  endfunction

  task automatic restart_sources();
    part_beats = 0;
    cand_beats = 0;
    part_shown = 0;
    cand_shown = 0;
    part_data = particle_beat(1'b1);
    cand_data = candidate_beat(1'b1);
  endtask

  // Count transfers at the edge, and present the next beats after it
  always @(posedge clk) begin
    if (part_valid && part_ready === 1'b1) begin
      part_beats++;
    end
    if (cand_valid && cand_ready === 1'b1) begin
      cand_beats++;
    end
  end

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

  // Scoreboard
  // A compute reset that falls after edge fall_edge opens a window of RESET_WINDOW edges in which a read may
  // return the count before the reset or 0. Regions count again from first reads after the window.
  longint fall_edge = -100;
  longint count_from = 0;
  longint counted_edges [$];
  longint window_edges [$];
  bit first_read_at [longint];
  longint last_first_read = -1;
  int first_reads_seen = 0;
  int drain_intervals_off = 0;

  typedef struct {
    longint sample_edge;
    int expected;
    int before_reset;
    bit in_window;
    bit in_reset;
  } strobe_t;

  strobe_t strobes [$];

  function automatic int count_before(ref longint edges [$], input longint sample_edge);
    int count;
    count = 0;
    foreach (edges[i]) begin
      if (edges[i] < sample_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  // Take the read strobe at each edge
  longint edge_count = 0;

  always @(posedge clk) begin
    strobe_t strobe;
    edge_count = edges_by($time);
    if (dut.u_reg_bridge.access_valid === 1'b1) begin
      strobe.sample_edge = edge_count;
      strobe.in_window = (edge_count > fall_edge && edge_count <= fall_edge + RESET_WINDOW);
      strobe.in_reset = !rst_n && !strobe.in_window;
      strobe.before_reset = count_before(window_edges, edge_count);
      strobe.expected = strobe.in_window ? 0 : count_before(counted_edges, edge_count);
      strobes.push_back(strobe);
    end
  end

  // Take the first read of each region from the memory model's trace once the edge has passed
  int trace_seen = 0;

  always @(negedge clk) begin
    longint read_edge;
    if (iso_memory_trace_pkg::first_reads != trace_seen) begin
      trace_seen = iso_memory_trace_pkg::first_reads;
      read_edge = edges_by($time);
      first_read_at[read_edge] = 1'b1;
      first_reads_seen++;
      if (read_edge <= fall_edge + RESET_WINDOW) begin
        window_edges.push_back(read_edge);
      end
      if (read_edge > count_from) begin
        if (counted_edges.size() > 0 && read_edge - last_first_read != DRAIN_INTERVAL) begin
          drain_intervals_off++;
        end
        counted_edges.push_back(read_edge);
      end
      last_first_read = read_edge;
    end
  end

  // Start a new count when rst_n falls
  task automatic drop_reset();
    rst_n = 1'b0;
    fall_edge = edges_by($time);
    count_from = fall_edge + RESET_WINDOW;
    window_edges = counted_edges;
    counted_edges.delete();
    restart_sources();
  endtask

  // Race plan, set by the stimulus and armed by the requester
  bit race_wanted = 1'b0;
  bit race_armed = 1'b0;
  longint race_edge = -1;
  int race_offset = 0;
  int race_lead = 1;
  int race_hits = 0;
  int race_reads = 0;

  // Requester: REGIONS reads, aimed at a drain's edge 0 once reg_clk is locked
  int reads_done = 0;
  int window_reads = 0;
  int reset_reads = 0;
  int targeted = 0;
  int coincident = 0;
  int latency = -1;
  int latency_changes = 0;
  longint predicted_edge = -1;
  int predicted_hits = 0;

  // Choose the idle reg_clk cycles before a read so that it samples at a drain's edge 0, with at least
  // least_regions started before it
  function automatic int choose_gap(output longint aimed_edge, input int least_regions);
    longint seen_time;
    longint sample_edge;
    longint started;
    aimed_edge = -1;
    if (!locked) begin
      return $urandom_range(3);
    end
    if (latency < 0 || counted_edges.size() == 0) begin
      return GAP_MIN;
    end
    for (int gap = GAP_MIN; gap < GAP_MIN + 4 * DRAIN_INTERVAL; gap++) begin
      seen_time = $time + longint'(gap) * LOCK_PERIOD + reg_low;
      sample_edge = edges_by(seen_time) + latency;
      started = counted_edges.size() + (sample_edge - last_first_read) / DRAIN_INTERVAL - 1;
      if ((sample_edge - last_first_read) % DRAIN_INTERVAL == 0 && started >= least_regions) begin
        aimed_edge = sample_edge;
        return gap;
      end
    end
    return GAP_MIN;
  endfunction

  task automatic check_read(input longint seen_edge, input logic [31:0] data, input bit race);
    strobe_t strobe;
    bit at_edge_0;
    if (strobes.size() != 1) begin
      fail(edge_count, $sformatf("REGIONS read acknowledged after %0d strobes", strobes.size()));
      strobes.delete();
      return;
    end
    strobe = strobes.pop_front();
    at_edge_0 = first_read_at.exists(strobe.sample_edge);
    if (at_edge_0) begin
      coincident++;
    end

    // Measure the edges from the reg_clk edge that first saw the request to the sampling edge
    if (locked) begin
      if (latency >= 0 && int'(strobe.sample_edge - seen_edge) != latency) begin
        latency_changes++;
      end
      latency = int'(strobe.sample_edge - seen_edge);
      if (predicted_edge >= 0) begin
        targeted++;
        if (predicted_edge == strobe.sample_edge && at_edge_0) begin
          predicted_hits++;
        end
      end
    end

    // Compare with the scoreboard
    window_reads += strobe.in_window;
    reset_reads += strobe.in_reset;
    if (strobe.in_window) begin
      if (data !== 32'(strobe.before_reset) && data !== 32'd0) begin
        fail(strobe.sample_edge, $sformatf("REGIONS read %0d as a compute reset started (edge %0d after its fall%s), expected %0d or 0",
                                           data, strobe.sample_edge - fall_edge, at_edge_0 ? ", at a drain's edge 0" : "",
                                           strobe.before_reset));
      end
    end else if (data !== 32'(strobe.expected)) begin
      fail(strobe.sample_edge, $sformatf("REGIONS read %0d, expected %0d regions drained before its sampling edge%s",
                                         data, strobe.expected, at_edge_0 ? ", which is a drain's edge 0" : ""));
    end

    // Report each race
    if (race) begin
      race_reads++;
      if (strobe.sample_edge == race_edge && strobe.sample_edge == fall_edge + race_lead && (race_lead > 1 || at_edge_0)) begin
        race_hits++;
        $display("regions_count: race %0d: rst_n fell %0d ps after edge %0d, the read sampled at edge %0d after the fall (%s) returned %0d (%s allowed)",
                 race_reads, race_offset, fall_edge, race_lead,
                 at_edge_0 ? $sformatf("edge 0 of region %0d", strobe.before_reset + 1) : "no drain starts",
                 data, strobe.in_window ? $sformatf("%0d or 0", strobe.before_reset) : "0");
      end else begin
        fail(strobe.sample_edge, $sformatf("race %0d missed: read sampled at edge %0d, aimed at %0d, reset fell after edge %0d, %s",
                                           race_reads, strobe.sample_edge, race_edge, fall_edge,
                                           at_edge_0 ? "a drain's edge 0" : "not a drain's edge 0"));
      end
    end
  endtask

  initial begin
    int gap;
    int waited;
    longint aimed_edge;
    longint seen_edge;
    bit race;
    @(posedge reg_rst_n);
    forever begin
      @(negedge reg_clk);

      // Let reg_clk stop for the lock only between accesses
      if (lock_request && !locked) begin
        reg_req = 1'b0;
        wait (locked);
        @(negedge reg_clk);
      end
      // Before a race, wait for the first drain after the last reset so the read can be aimed early
      if (race_wanted && locked && counted_edges.size() == 0) begin
        reg_req = 1'b0;
        while (counted_edges.size() == 0) begin
          @(negedge reg_clk);
        end
      end
      gap = choose_gap(aimed_edge, race_wanted ? RACE_REGIONS : 0);
      predicted_edge = aimed_edge;

      // Arm a race on the aimed edge
      race = 1'b0;
      if (race_wanted && aimed_edge >= 0) begin
        race_edge = aimed_edge;
        race_wanted = 1'b0;
        race_armed = 1'b1;
        race = 1'b1;
      end

      // Leave the request low for the gap, then read
      if (gap > 0) begin
        reg_req = 1'b0;
        repeat (gap) @(negedge reg_clk);
      end
      reg_req = 1'b1;
      @(posedge reg_clk);
      seen_edge = edges_by($time);
      waited = 0;
      forever begin
        #1;
        if (reg_ack === 1'b1) begin
          break;
        end
        waited++;
        if (waited == ACK_TIMEOUT) begin
          fail(edge_count, $sformatf("no acknowledge %0d reg_clk cycles after a REGIONS read", ACK_TIMEOUT));
        end
        @(posedge reg_clk);
      end
      reads_done++;
      check_read(seen_edge, reg_rdata, race);
    end
  end

  // Watchdog
  initial begin
    #WATCHDOG_PS;
    $display("BENCH FAIL clk edge %0d: watchdog expired in %s", edge_count, phase_name);
    $finish;
  end

  // Drop and release rst_n, the release on a falling clk edge
  task automatic compute_reset(input int hold);
    drop_reset();
    repeat (hold) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Stimulus
  initial begin
    int phase;
    int hold;
    int reads_before;
    int coincident_before;

    // Both ports always valid with framed regions, so regions drain every 8 cycles
    $display("regions_count: starting with both resets low");
    restart_sources();
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    count_from = edges_by($time);
    rst_n = 1'b1;
    part_valid = 1'b1;
    cand_valid = 1'b1;

    // Reads with reg_clk free at 10 ns, through compute resets at spread phases
    start_phase("free reg_clk");
    $display("regions_count: %0d reads with reg_clk at 10 ns and %0d compute resets", FREE_READS, FREE_RESETS);
    for (int reset = 0; reset < FREE_RESETS; reset++) begin
      repeat (1500 + 97 * reset) @(posedge clk);
      phase = 50 + reset * 151;
      hold = 3 + (reset * 5) % 10;
      #phase;
      compute_reset(hold);
      $display("regions_count: compute reset %0d ps after edge %0d, held %0d cycles, %0d reads so far", phase,
               fall_edge, hold, reads_done);
    end
    wait (reads_done >= FREE_READS);
    reads_before = reads_done;
    coincident_before = coincident;
    $display("regions_count: %0d reads, %0d of them sampled at a drain's edge 0, %0d failures", reads_done,
             coincident, failures);

    // Lock reg_clk and aim reads at edge 0
    start_phase("aimed reads");
    lock_request = 1'b1;
    wait (locked);
    wait (reads_done >= reads_before + TARGETED_READS);
    $display("regions_count: %0d reads with reg_clk locked, %0d sampled at a drain's edge 0, %0d of %0d aimed reads as aimed, %0d failures",
             reads_done - reads_before, coincident - coincident_before, predicted_hits, targeted, failures);

    // Race a compute reset against reads sampled at edge 0, first at the edge right after the fall, then
    // at the second to fourth edge after it
    for (int round = 0; round < RACES + LATE_RESETS; round++) begin
      start_phase($sformatf("race %0d", round + 1));
      race_offset = (round % 2 == 0) ? 798 : 40 + (round * 113) % 850;
      race_lead = (round < RACES) ? 1 : 2 + (round - RACES) % (RESET_WINDOW);
      hold = 3 + round % 10;
      race_wanted = 1'b1;
      wait (race_armed);
      race_armed = 1'b0;
      #(edge_time(race_edge - race_lead) + race_offset - $time);
      compute_reset(hold);
      wait (race_reads == round + 1);
    end

    start_phase("end");
    repeat (4) @(posedge reg_clk);
    $display("regions_count: %0d reads, %0d sampled at a drain's edge 0, %0d in the first %0d edges of a compute reset, %0d later in one",
             reads_done, coincident, window_reads, RESET_WINDOW, reset_reads);
    $display("regions_count: %0d first reads, %0d drain starts off the 8-cycle rate, latency from request to sampling edge changed %0d times",
             first_reads_seen, drain_intervals_off, latency_changes);
    if (predicted_hits < targeted / 2 || targeted < TARGETED_READS / 2) begin
      fail(edge_count, $sformatf("only %0d of %0d aimed reads were sampled at the drain's edge 0 aimed at", predicted_hits, targeted));
    end
    if (race_hits != RACES + LATE_RESETS) begin
      fail(edge_count, $sformatf("%0d of %0d races sampled at the aimed edge", race_hits, RACES + LATE_RESETS));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL clk edge %0d: %0d checks failed", edge_count, failures);
    end
    $finish;
  end

endmodule
