// Register port unit bench
`timescale 1ps / 1ps

module iso_regport_tb;

  localparam int REG_HALF_PERIOD = 5000;
  localparam int REG_PERIOD = 2 * REG_HALF_PERIOD;
  localparam int CLK_HIGH = 445;
  localparam int CLK_LOW = 446;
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

  logic reg_rst_n;
  logic ack_rst_n;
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
  // Either reg_clk copy can be held back to release a cycle late, as a metastable first flop would.
  iso_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(register_reset_n && reg_copy_hold_n),
    .rst_n_out(reg_rst_n)
  );

  iso_reset_sync u_ack_reset_sync (
    .clk(reg_clk),
    .rst_n_in(register_reset_n && ack_copy_hold_n),
    .rst_n_out(ack_rst_n)
  );

  iso_reset_sync u_clk_reset_sync (
    .clk(clk),
    .rst_n_in(register_reset_n),
    .rst_n_out(clk_reg_rst_n)
  );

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
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < ACCESS_LIMIT);
    check(cycles < ACCESS_LIMIT, $sformatf("access to %03h acknowledged", address));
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
    register_reset_n = 1'b0;
    reset_model();
    #length;
    register_reset_n = 1'b1;
  endtask

  // Monitors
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
      length = (i % 3 == 0) ? 250 : 4000 + i * 1100;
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
          pulse_reset(3000);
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
    pulse_reset(17_000);
    read_check(12'h000);

    $display("regport: access right after reset release");
    for (int i = 0; i < 6; i++) begin
      idle(3);
      #(i * 1700);
      pulse_reset(2000 + i * 900);
      wait (reg_rst_n && ack_rst_n);
      release_time = $time;
      write_access(12'h010 + 12'(3 * i), $urandom());
      check(first_strobe - release_time < 2 * REG_PERIOD, $sformatf("access %0d taken at once", i));
      read_all();
      check_thresholds($sformatf("after release access %0d", i));
    end

    $display("regport: reset copies released on different edges");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = 12'h010 + 12'(2 * i);
      data = $urandom();
      idle(2);
      #(300 + i * 1300);
      reg_copy_hold_n = 1'(i % 2);
      ack_copy_hold_n = 1'(1 - i % 2);
      register_reset_n = 1'b0;
      reset_model();
      #2000;
      fork
        access(1'b1, address, data, 1'b0, value);
        begin
          #(1000 + i * 700);
          register_reset_n = 1'b1;
          #(2 * REG_PERIOD + 4000);
          reg_copy_hold_n = 1'b1;
          ack_copy_hold_n = 1'b1;
          wait (reg_rst_n && ack_rst_n);
          release_time = $time;
        end
      join
      check(first_strobe > release_time, $sformatf("skewed release %0d: no access before both copies are high", i));
      check(first_strobe - release_time < 2 * REG_PERIOD, $sformatf("skewed release %0d: access taken at once", i));
      idle(4);
      check_thresholds($sformatf("after skewed release %0d", i));
      read_all();
    end

    idle(4);
    check(ack_in_reset == 0, "no acknowledge while a reset copy is low");
    $display("regport: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
