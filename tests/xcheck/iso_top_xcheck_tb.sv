// Engine top unknown-value bench
`timescale 1ns/1ps
module iso_top_xcheck_tb;

  localparam realtime PERIOD = 0.891ns;
  localparam realtime REG_HALF = 5ns;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int REGIONS = 3;
  localparam int DRAIN_WAIT_CYCLES = 60;
  localparam int ACCESS_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 3000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;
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

  bit checks_on = 1'b0;
  bit reg_checks_on = 1'b0;
  int clk_samples = 0;
  int reg_samples = 0;
  int idle_samples = 0;
  int result_beats = 0;
  int acks = 0;
  int errors = 0;
  int cycle = 0;
  logic [31:0] random_state = 32'h2545_F491;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #3.37ns;
    forever begin
      reg_clk = ~reg_clk;
      #(REG_HALF);
    end
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic report_unknown(string name, logic [63:0] value);
    errors++;
    if (errors <= 20) $display("ERROR: cycle %0d at %0.3f ns: %s is unknown (%b)", cycle, $realtime / 1ns, name, value);
  endtask

  // Control outputs of the compute clock, and result data while res_valid is low
  always @(negedge clk) begin
    cycle++;
    if (checks_on) begin
      clk_samples++;
      if ($isunknown(part_ready)) report_unknown("part_ready", 64'(part_ready));
      if ($isunknown(cand_ready)) report_unknown("cand_ready", 64'(cand_ready));
      if ($isunknown(res_valid)) report_unknown("res_valid", 64'(res_valid));
      if (res_valid === 1'b1) result_beats++;
      if (res_valid === 1'b0) begin
        idle_samples++;
        if ($isunknown(res_index_0)) report_unknown("res_index_0", 64'(res_index_0));
        if ($isunknown(res_sum_0)) report_unknown("res_sum_0", 64'(res_sum_0));
        if ($isunknown(res_ratio_0)) report_unknown("res_ratio_0", 64'(res_ratio_0));
        if ($isunknown(res_index_1)) report_unknown("res_index_1", 64'(res_index_1));
        if ($isunknown(res_sum_1)) report_unknown("res_sum_1", 64'(res_sum_1));
        if ($isunknown(res_ratio_1)) report_unknown("res_ratio_1", 64'(res_ratio_1));
      end
    end
  end

  // Control output of the register clock
  always @(negedge reg_clk) begin
    if (reg_checks_on) begin
      reg_samples++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", 64'(reg_ack));
      if (reg_ack === 1'b1) acks++;
    end
  end

  // Watchdog
  initial begin
    #(PERIOD * WATCHDOG_CYCLES);
    $display("ERROR: watchdog: the run did not finish");
    $display("XCHECK FAIL");
    $finish;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Particle region: 8 beats of 16 words, first flag on beat 0
  task automatic send_particles();
    logic [1023:0] beat_data;
    int beat = 0;
    while (beat < 8) begin
      @(negedge clk);
      for (int i = 0; i < 16; i++) begin
        beat_data[64*i +: 64] = {1'b0, 25'd0, 1'b1, 3'(next_random()), 10'(next_random()), 10'(next_random()),
                                 14'(next_random())};
      end
      beat_data[63] = (beat == 0);
      part_valid = 1'b1;
      part_data = beat_data;
      @(posedge clk);
      if (part_ready === 1'b1) beat++;
    end
    @(negedge clk);
    part_valid = 1'b0;
  endtask

  // Candidate region: 8 beats of 2 words, first flag on beat 0
  task automatic send_candidates();
    int beat = 0;
    while (beat < 8) begin
      @(negedge clk);
      cand_valid = 1'b1;
      cand_data = {1'b0, 29'd0, 10'(next_random()), 10'(next_random()), 14'(next_random()),
                   beat == 0, 29'd0, 10'(next_random()), 10'(next_random()), 14'(next_random())};
      @(posedge clk);
      if (cand_ready === 1'b1) beat++;
    end
    @(negedge clk);
    cand_valid = 1'b0;
  endtask

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("ERROR: no acknowledge for the access to 0x%03h", address);
    end
    else if (!write) $display("register 0x%03h reads 0x%08h", address, reg_rdata);
    reg_req = 1'b0;
  endtask

  initial begin
    // Assert both resets by an edge, as the synchronizers expect
    #0.1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("both resets asserted at 0.1 ns, every input known");
    wait_cycles(SETTLE_CYCLES);
    checks_on = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_checks_on = 1'b1;
    $display("checks on after %0d clk cycles in reset", SETTLE_CYCLES);

    // Release both resets
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    $display("resets released at cycle %0d", cycle);

    // Registers and regions
    register_access(1'b0, 12'h000, '0);
    register_access(1'b1, 12'h012, 32'h0800_0010);
    register_access(1'b0, 12'h012, '0);
    for (int region = 0; region < REGIONS; region++) begin
      $display("region %0d sent from cycle %0d", region, cycle);
      fork
        send_particles();
        send_candidates();
      join
    end
    wait_cycles(DRAIN_WAIT_CYCLES);
    register_access(1'b0, 12'h003, '0);

    // Compute reset while a region drains, then idle
    $display("compute reset with a region in flight");
    fork
      send_particles();
      send_candidates();
    join
    wait_cycles(20);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(DRAIN_WAIT_CYCLES);

    // Verdict
    $display("%0d clk samples (%0d with res_valid low), %0d result beats, %0d reg_clk samples, %0d acknowledges",
             clk_samples, idle_samples, result_beats, reg_samples, acks);
    if (result_beats == 0) begin
      errors++;
      $display("ERROR: no result beat left the engine, so the result path was not exercised");
    end
    if (acks == 0) begin
      errors++;
      $display("ERROR: no register access was acknowledged");
    end
    $display("%0d errors", errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
