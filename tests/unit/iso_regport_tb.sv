// Register port unit bench
`timescale 1ps / 1ps

// Stale request watch
// The clk side leaves reset before the first reg_clk edge that can start a new access, so a
// strobe in between can only come from a request left over from before the reset.
module iso_regport_stale_watch #(
  parameter string NAME = "bench"
) (
  input logic reg_clk,
  input logic clk,
  input logic port_rst_n,
  input logic reg_rst_n,
  input logic clk_reg_rst_n,
  input logic access_valid,
  input logic [11:0] access_address,
  input logic reg_req
);

  bit release_pending = 1'b0;
  bit release_seen = 1'b0;
  bit window = 1'b0;
  int windows = 0;
  int stale_strobes = 0;

  always @(negedge port_rst_n) begin
    release_pending = 1'b0;
    release_seen = 1'b0;
  end

  always @(posedge reg_rst_n) begin
    release_pending = 1'b1;
  end

  // Close the window at the first reg_clk edge after the reg_clk side's release
  always @(posedge reg_clk) begin
    if (release_pending && reg_rst_n) begin
      release_pending = 1'b0;
      release_seen = 1'b1;
      window = 1'b0;
    end
  end

  always @(posedge clk_reg_rst_n) begin
    if (!release_seen) begin
      window = 1'b1;
      windows++;
    end
  end

  always @(posedge clk) begin
    if (access_valid && window && !reg_req) begin
      stale_strobes++;
      $display("  FAIL at %0t ps: %s: stale access to %03h strobed after the clk side left reset",
               $time, NAME, access_address);
    end
  end

endmodule

module iso_regport_tb;

  localparam int REG_HALF_PERIOD = 5000;
  localparam int REG_PERIOD = 2 * REG_HALF_PERIOD;
  localparam int CLK_HIGH = 445;
  localparam int CLK_LOW = 446;
  localparam int CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam int RESET_HOLD = 2 * REG_PERIOD;
  localparam int ACCESS_MIN_CYCLES = 3;
  localparam int ACCESS_MAX_CYCLES = 6;
  localparam int ACCESS_LIMIT = 200;
  localparam logic [31:0] ID_VALUE = 32'h4953_4F02;
  localparam int INNER_RESET = 0;
  localparam int OUTER_RESET = 4761;
  localparam int PT_MIN_RESET = 0;

  logic reg_clk = 1'b0;
  logic clk = 1'b0;
  logic register_reset_n = 1'b0;
  logic reg_copy_hold_n = 1'b1;
  logic ack_copy_hold_n = 1'b1;
  logic clk_copy_hold_n = 1'b1;

  logic reg_rst_n;
  logic ack_rst_n;
  logic clk_assert_n;
  logic clk_released;
  logic clk_reg_rst_n;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic access_valid;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  logic [2:0] status = 3'd0;
  logic [31:0] frame_errors = 32'd0;
  logic [31:0] regions = 32'd0;
  logic [8*30-1:0] thresholds;
  logic [8*14-1:0] pt_min;

  int passed = 0;
  int failed = 0;
  int strobes = 0;
  time first_strobe = 0;
  bit reset_in_access = 1'b0;
  int reg_edges = 0;
  time call_time = 0;
  int seen_edge = -1;
  int ack_edge = -1;
  int access_cycles = 0;
  int expected_inner [8];
  int expected_outer [8];
  int expected_pt_min [8];

  // Clocks with a drifting phase
  always #REG_HALF_PERIOD reg_clk = ~reg_clk;

  initial begin
    #137;
    forever begin
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
    end
  end

  // Reset synchronizers as at the top
  // Every copy can be held back to release a cycle late, as a metastable first flop would.
  iso_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(register_reset_n && reg_copy_hold_n),
    .rst_n_out(reg_rst_n)
  );

  iso_reset_sync #(.ASYNC_ASSERT(1'b1)) u_ack_reset_sync (
    .clk(reg_clk),
    .rst_n_in(register_reset_n && ack_copy_hold_n),
    .rst_n_out(ack_rst_n)
  );

  iso_reset_sync u_reg_clk_reset_sync (
    .clk(clk),
    .rst_n_in(register_reset_n && clk_copy_hold_n),
    .rst_n_out(clk_assert_n)
  );

  iso_sync u_reg_release_sync (
    .clk(clk),
    .rst_n(clk_assert_n),
    .data_in(reg_rst_n),
    .data_out(clk_released)
  );

  assign clk_reg_rst_n = clk_assert_n & clk_released;

  iso_reg_bridge u_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ack_rst_n(ack_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .clk_reg_rst_n(clk_reg_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  iso_regs u_regs (
    .clk(clk),
    .clk_reg_rst_n(clk_reg_rst_n),
    .scan_en(1'b0),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .status(status),
    .frame_errors(frame_errors),
    .regions(regions),
    .thresholds(thresholds),
    .pt_min(pt_min)
  );

  // Engine on the same register port, for its own reset nets
  logic engine_reset_n = 1'b0;
  logic part_ready;
  logic cand_ready;
  logic top_res_valid;
  logic [iso_pkg::INDEX_BITS-1:0] top_res_index [2];
  logic [iso_pkg::CONE_SUM_BITS-1:0] top_res_sum [2];
  logic [iso_pkg::RATIO_BITS-1:0] top_res_ratio [2];
  logic top_reg_ack;
  logic [31:0] top_reg_rdata;
  logic [iso_pkg::TOP_CHAINS-1:0] top_scan_out;

  iso_top u_top (
    .clk(clk),
    .rst_n(engine_reset_n),
    .reg_clk(reg_clk),
    .reg_rst_n(register_reset_n),
    .part_valid(1'b0),
    .part_data('0),
    .part_ready(part_ready),
    .cand_valid(1'b0),
    .cand_data('0),
    .cand_ready(cand_ready),
    .res_valid(top_res_valid),
    .res_index_0(top_res_index[0]),
    .res_sum_0(top_res_sum[0]),
    .res_ratio_0(top_res_ratio[0]),
    .res_index_1(top_res_index[1]),
    .res_sum_1(top_res_sum[1]),
    .res_ratio_1(top_res_ratio[1]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(top_reg_ack),
    .reg_rdata(top_reg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(top_scan_out)
  );

  // Checks
  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL at %0t ps: %s", $time, message);
    end
  endfunction

  // Reference values
  function automatic void reset_model();
    for (int c = 0; c < 8; c++) begin
      expected_inner[c] = INNER_RESET;
      expected_outer[c] = OUTER_RESET;
      expected_pt_min[c] = PT_MIN_RESET;
    end
  endfunction

  function automatic bit is_threshold(input logic [11:0] address);
    return address >= 12'h010 && address <= 12'h017;
  endfunction

  function automatic bit is_pt_min(input logic [11:0] address);
    return address >= 12'h018 && address <= 12'h01f;
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    int c;
    if (is_threshold(address)) begin
      c = int'(address) - 16;
      return (32'(expected_outer[c]) << 16) | 32'(expected_inner[c]);
    end
    if (is_pt_min(address)) begin
      return 32'(expected_pt_min[int'(address) - 24]);
    end
    case (address)
      12'h000: return ID_VALUE;
      12'h001: return {29'd0, status};
      12'h002: return frame_errors;
      12'h003: return regions;
      default: return 32'd0;
    endcase
  endfunction

  function automatic void update_model(input logic write, input logic [11:0] address, input logic [31:0] data);
    int c;
    if (write && is_threshold(address)) begin
      c = int'(address) - 16;
      expected_inner[c] = int'(data[14:0]);
      expected_outer[c] = int'(data[30:16]);
    end
    if (write && is_pt_min(address)) begin
      expected_pt_min[int'(address) - 24] = int'(data[13:0]);
    end
  endfunction

  function automatic void check_thresholds(input string when);
    int mismatches;
    mismatches = 0;
    for (int c = 0; c < 8; c++) begin
      if (thresholds[30*c +: 15] != 15'(expected_inner[c])) begin
        mismatches++;
      end
      if (thresholds[30*c+15 +: 15] != 15'(expected_outer[c])) begin
        mismatches++;
      end
      if (pt_min[14*c +: 14] !== 14'(expected_pt_min[c])) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("threshold and least pT buses %s: %0d fields differ", when, mismatches));
  endfunction

  // Run one access and leave the request up when asked
  // Sample at the falling edge and change the request on the next rising edge, as a requester
  // registered on reg_clk would, so the bench has no race at the rising edge.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input bit keep_request, output logic [31:0] read_value);
    int cycles;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    strobes = 0;
    reset_in_access = 1'b0;
    call_time = $time;
    seen_edge = -1;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < ACCESS_LIMIT);
    check(cycles < ACCESS_LIMIT, $sformatf("access to %03h acknowledged", address));
    if (seen_edge > 0) begin
      access_cycles = ack_edge - seen_edge;
      check(access_cycles >= ACCESS_MIN_CYCLES && access_cycles <= ACCESS_MAX_CYCLES,
            $sformatf("access to %03h took %0d cycles from the edge that first saw the request",
                      address, access_cycles));
    end else begin
      access_cycles = -1;
      check(1'b0, $sformatf("access to %03h acknowledged before an edge saw the request", address));
    end
    read_value = reg_rdata;
    update_model(write, address, data);
    if (!reset_in_access) begin
      check(strobes == 1, $sformatf("access to %03h gave %0d strobes", address, strobes));
    end
    @(posedge reg_clk);
    if (!keep_request) begin
      reg_req <= 1'b0;
    end
  endtask

  task automatic read_check(input logic [11:0] address);
    logic [31:0] value;
    access(1'b0, address, 32'd0, 1'b0, value);
    check(value == expected_read(address),
          $sformatf("read %03h gave %08h, expected %08h", address, value, expected_read(address)));
  endtask

  task automatic write_access(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, 1'b0, value);
  endtask

  task automatic read_all();
    for (int address = 0; address < 4; address++) begin
      read_check(12'(address));
    end
    for (int address = 16; address < 32; address++) begin
      read_check(12'(address));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // Pulse the register reset, asynchronous to both clocks
  task automatic pulse_reset(input int length);
    check(length >= RESET_HOLD, $sformatf("reset pulse of %0d ps is at least two reg_clk cycles", length));
    register_reset_n = 1'b0;
    reset_model();
    #length;
    register_reset_n = 1'b1;
  endtask

  // Monitors
  // Count reg_clk edges and note the one that first sees the request. The request and the
  // copies change after the edge, so this process reads the values the edge samples.
  always @(posedge reg_clk) begin
    reg_edges++;
    if (seen_edge < 0 && $time > call_time && reg_req && register_reset_n) begin
      seen_edge = reg_edges;
    end
  end

  always @(negedge register_reset_n) begin
    seen_edge = -1;
  end

  always @(posedge reg_ack) begin
    ack_edge = reg_edges;
  end

  always @(posedge clk) begin
    if (access_valid) begin
      if (strobes == 0) begin
        first_strobe = $time;
      end
      strobes++;
    end
  end

  always @(negedge reg_rst_n or negedge ack_rst_n or negedge clk_reg_rst_n) begin
    reset_in_access = 1'b1;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n || !ack_rst_n) begin
      reset_in_access = 1'b1;
    end
  end

  logic ack_before = 1'b0;
  always @(negedge reg_clk) begin
    if (reg_ack) begin
      check(!ack_before, "acknowledge lasts one cycle");
      check(reg_req, "acknowledge only for a pending request");
    end
    ack_before <= reg_ack;
  end

  int ack_in_reset = 0;
  always @(reg_ack or reg_rst_n or ack_rst_n) begin
    #1;
    if (reg_ack && (!reg_rst_n || !ack_rst_n)) begin
      ack_in_reset++;
      check(1'b0, "acknowledge while a reset copy is low");
    end
  end

  // Count accesses taken after a release while the acknowledge copy is still low
  int taken_with_ack_low = 0;
  always @(posedge reg_clk) begin
    if (u_bridge.start && !ack_rst_n && register_reset_n) begin
      taken_with_ack_low++;
    end
  end

  iso_regport_stale_watch #(.NAME("bench")) u_stale_watch (
    .reg_clk(reg_clk),
    .clk(clk),
    .port_rst_n(register_reset_n),
    .reg_rst_n(reg_rst_n),
    .clk_reg_rst_n(clk_reg_rst_n),
    .access_valid(access_valid),
    .access_address(access_address),
    .reg_req(reg_req)
  );

  iso_regport_stale_watch #(.NAME("top")) u_top_stale_watch (
    .reg_clk(reg_clk),
    .clk(clk),
    .port_rst_n(register_reset_n),
    .reg_rst_n(u_top.register_rst_n),
    .clk_reg_rst_n(u_top.register_clk_rst_n),
    .access_valid(u_top.access_valid),
    .access_address(u_top.access_address),
    .reg_req(reg_req)
  );

  // Top reset nets against the bench's copies
  // Compare only once every hold-back input has been high for three reg_clk edges, because a
  // held copy releases later than the top's own.
  int hold_settle = 3;
  int reset_net_compares = 0;
  int reset_net_mismatches = 0;

  always @(posedge reg_clk) begin
    if (!reg_copy_hold_n || !ack_copy_hold_n || !clk_copy_hold_n) begin
      hold_settle = 3;
    end else if (hold_settle > 0) begin
      hold_settle--;
    end
  end

  always @(posedge clk or posedge reg_clk) begin
    if (hold_settle == 0) begin
      reset_net_compares++;
      if ({u_top.register_rst_n, u_top.ack_rst_n, u_top.register_clk_rst_n}
          !== {reg_rst_n, ack_rst_n, clk_reg_rst_n}) begin
        reset_net_mismatches++;
        if (reset_net_mismatches <= 10) begin
          $display("  FAIL at %0t ps: top register resets %b%b%b, bench copies %b%b%b", $time,
                   u_top.register_rst_n, u_top.ack_rst_n, u_top.register_clk_rst_n,
                   reg_rst_n, ack_rst_n, clk_reg_rst_n);
        end
      end
    end
  end

  // Watchdog
  initial begin
    #1_000_000_000;
    $display("  FAIL: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Stimulus
  logic [31:0] value;
  time release_time;
  logic [11:0] address_choices [24] = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h010, 12'h011,
                                        12'h012, 12'h013, 12'h014, 12'h015, 12'h016, 12'h017,
                                        12'h018, 12'h019, 12'h01c, 12'h01f, 12'h004, 12'h00f,
                                        12'h020, 12'h027, 12'h810, 12'h818, 12'h118, 12'hfff};

  initial begin
    reset_model();

    $display("regport: access in the first cycle after reset");
    #23_000;
    register_reset_n = 1'b1;
    engine_reset_n = 1'b1;
    wait (reg_rst_n && ack_rst_n);
    release_time = $time;
    read_check(12'h000);
    check(first_strobe - release_time < 2 * REG_PERIOD, "first access taken at once");
    check_thresholds("after reset");

    $display("regport: reset values");
    read_all();

    $display("regport: read-only writes ignored");
    status = 3'b101;
    frame_errors = 32'h0012_0034;
    regions = 32'hdead_beef;
    for (int address = 0; address < 4; address++) begin
      write_access(12'(address), 32'hffff_ffff);
    end
    read_all();
    check_thresholds("after read-only writes");

    $display("regport: threshold writes");
    for (int c = 0; c < 8; c++) begin
      write_access(12'h010 + 12'(c), 32'hffff_ffff);
      check_thresholds($sformatf("after all-ones write to class %0d", c));
    end
    read_all();
    for (int c = 0; c < 8; c++) begin
      write_access(12'h010 + 12'(c), $urandom());
      check_thresholds($sformatf("after write to class %0d", c));
    end
    read_all();

    $display("regport: least pT writes, bits 31 to 14 ignored");
    for (int c = 0; c < 8; c++) begin
      write_access(12'h018 + 12'(c), 32'hffff_ffff);
      check_thresholds($sformatf("after all-ones write to least pT %0d", c));
    end
    read_all();
    for (int c = 0; c < 8; c++) begin
      write_access(12'h018 + 12'(c), 32'hffff_c000);
      check_thresholds($sformatf("after write of bits 31 to 14 to least pT %0d", c));
    end
    read_all();
    for (int c = 0; c < 8; c++) begin
      write_access(12'h018 + 12'(c), $urandom());
      check_thresholds($sformatf("after write to least pT %0d", c));
    end
    read_all();

    $display("regport: unmapped neighbours of the register blocks");
    for (int address = 4; address < 16; address++) begin
      write_access(12'(address), $urandom());
      read_check(12'(address));
    end
    for (int address = 32; address < 48; address++) begin
      write_access(12'(address), $urandom());
      read_check(12'(address));
    end
    check_thresholds("after writes to the neighbours");
    read_all();

    $display("regport: compute status values");
    for (int i = 0; i < 6; i++) begin
      status = 3'($urandom());
      frame_errors = $urandom();
      regions = $urandom();
      read_check(12'h001);
      read_check(12'h002);
      read_check(12'h003);
    end

    $display("regport: unmapped addresses");
    for (int i = 0; i < 40; i++) begin
      logic [11:0] address;
      address = 12'($urandom());
      if (address > 12'h003 && !is_threshold(address) && !is_pt_min(address)) begin
        write_access(address, $urandom());
        read_check(address);
      end
    end
    foreach (address_choices[i]) begin
      read_check(address_choices[i]);
    end
    check_thresholds("after unmapped writes");

    $display("regport: back-to-back accesses");
    for (int i = 0; i < 96; i++) begin
      logic [11:0] address;
      logic write;
      logic [31:0] data;
      logic [31:0] expected;
      address = address_choices[$urandom_range(0, 23)];
      write = 1'($urandom());
      data = $urandom();
      expected = expected_read(address);
      access(write, address, data, i != 95, value);
      if (!write) begin
        check(value == expected, $sformatf("back-to-back read %03h gave %08h, expected %08h",
                                           address, value, expected));
      end
    end
    check_thresholds("after back-to-back accesses");
    read_all();

    $display("regport: reset in the middle of an access");
    for (int i = 0; i < 24; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      int offset;
      int length;
      address = 12'h010 + 12'(i % 16);
      data = $urandom();
      offset = 300 + i * 1750;
      length = (i % 3 == 0) ? RESET_HOLD : RESET_HOLD + 300 + i * 1100;
      fork
        access(i % 4 != 3, address, data, 1'b0, value);
        begin
          #offset;
          pulse_reset(length);
        end
      join
      if (i % 4 == 3) begin
        check(value == expected_read(address),
              $sformatf("repeated read %03h gave %08h, expected %08h", address, value, expected_read(address)));
      end
      check(reset_in_access, $sformatf("reset %0d landed inside the access", i));
      idle(4);
      check_thresholds($sformatf("after interrupted access %0d", i));
      read_check(address);
    end

    $display("regport: reset during the acknowledge");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = 12'h013 + 12'(4 * i);
      data = $urandom();
      fork
        access(1'b1, address, data, 1'b0, value);
        begin
          @(posedge reg_ack);
          #(1000 + i * 1100);
          pulse_reset(RESET_HOLD + i * 2300);
        end
      join
      idle(4);
      check_thresholds($sformatf("after reset during acknowledge %0d", i));
      read_all();
    end

    $display("regport: request held through a reset");
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 12'h000;
    pulse_reset(RESET_HOLD + 7_300);
    read_check(12'h000);

    $display("regport: access right after reset release");
    for (int i = 0; i < 6; i++) begin
      idle(3);
      #(300 + i * 1700);
      pulse_reset(RESET_HOLD + i * 900);
      wait (reg_rst_n && ack_rst_n);
      release_time = $time;
      write_access(12'h010 + 12'(3 * i), $urandom());
      check(first_strobe - release_time < 2 * REG_PERIOD, $sformatf("access %0d taken at once", i));
      read_all();
      check_thresholds($sformatf("after release access %0d", i));
    end

    $display("regport: request withdrawn with a reset");
    for (int i = 0; i < 12; i++) begin
      logic [11:0] address;
      int acks_before;
      address = 12'h010 + 12'(i % 8);
      acks_before = ack_in_reset;
      idle(2);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= address;
      reg_wdata <= $urandom();
      #(REG_PERIOD + 300 + i * 1100);

      // Drop the request with the reset, as a requester in the same reset would
      reg_req <= 1'b0;
      pulse_reset(RESET_HOLD + (i % 3) * 1700);
      wait (reg_rst_n && ack_rst_n);
      idle(4);
      check(ack_in_reset == acks_before, $sformatf("withdrawn request %0d: no acknowledge while a copy is low", i));
      check_thresholds($sformatf("after withdrawn request %0d", i));
      read_check(address);
    end

    $display("regport: reset copies released on different edges");
    for (int i = 0; i < 10; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      bit reg_late;
      bit ack_late;
      bit clk_late;
      int acks_before;
      time domain_release;
      address = 12'h010 + 12'(i % 16);
      data = $urandom();
      reg_late = (i % 5 == 0) || (i % 5 == 3);
      ack_late = (i % 5 == 1) || (i % 5 == 4);
      clk_late = (i % 5 >= 2);
      acks_before = ack_in_reset;
      idle(2);
      #(300 + i * 1300);
      reg_copy_hold_n = !reg_late;
      ack_copy_hold_n = !ack_late;
      clk_copy_hold_n = !clk_late;
      register_reset_n = 1'b0;
      reset_model();
      #2000;
      fork
        access(1'b1, address, data, 1'b0, value);
        begin
          #(RESET_HOLD - 2000 + i * 700);
          register_reset_n = 1'b1;
          fork
            #CLK_PERIOD clk_copy_hold_n = 1'b1;
            #REG_PERIOD begin
              reg_copy_hold_n = 1'b1;
              ack_copy_hold_n = 1'b1;
            end
          join
        end
        begin
          wait (!reg_rst_n);
          wait (reg_rst_n);
          domain_release = $time;
          wait (reg_rst_n && ack_rst_n);
          release_time = $time;
        end
      join
      check(ack_in_reset == acks_before, $sformatf("skewed release %0d: no acknowledge while either copy is low", i));
      check(first_strobe > domain_release, $sformatf("skewed release %0d: no access before the domain copy is high", i));
      check(access_cycles >= ACCESS_MIN_CYCLES && access_cycles <= ACCESS_MAX_CYCLES,
            $sformatf("skewed release %0d: access took %0d cycles", i, access_cycles));
      check(first_strobe - release_time < 2 * REG_PERIOD, $sformatf("skewed release %0d: access taken at once", i));
      idle(4);
      check_thresholds($sformatf("after skewed release %0d", i));
      read_all();
    end
    check(taken_with_ack_low > 0, "an access was taken while the acknowledge copy was low");

    idle(4);
    check(ack_in_reset == 0, "no acknowledge while a reset copy is low");
    $display("regport: %0d accesses taken after a release while the acknowledge copy was low", taken_with_ack_low);
    $display("regport: %0d and %0d clk side releases watched for stale requests, %0d reset net comparisons",
             u_stale_watch.windows, u_top_stale_watch.windows, reset_net_compares);
    check(u_stale_watch.windows > 0 && u_top_stale_watch.windows > 0,
          "the clk side left reset before the reg_clk side could take a request");
    check(u_stale_watch.stale_strobes == 0, "no stale access strobed after a reset");
    check(u_top_stale_watch.stale_strobes == 0, "no stale access strobed after a reset in the top");
    check(reset_net_compares > 0 && reset_net_mismatches == 0,
          $sformatf("top register resets match the bench's copies (%0d mismatches)", reset_net_mismatches));
    $display("regport: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
