// Ratio divider unit bench
module iso_divider_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import iso_pkg::*;

  localparam int LATENCY = 8;
  localparam int RANDOM_PAIRS = 220000;
  localparam int SWEEP_REPORT = 4096;
  localparam int RANDOM_REPORT = 55000;
  localparam int REPORT_LIMIT = 10;
  localparam longint CYCLE_LIMIT = 4000000;

  typedef struct {
    logic [CONE_SUM_BITS-1:0] sum;
    logic [RATIO_BITS-1:0] ratio;
    longint due;
  } pending_result;

  logic clk;
  logic rst_n;
  logic start;
  logic [CONE_SUM_BITS-1:0] sum;
  logic [PT_BITS-1:0] pt;
  logic done;
  logic [CONE_SUM_BITS-1:0] sum_out;
  logic [RATIO_BITS-1:0] ratio;

  pending_result pending [$];
  longint cycle;
  int started;
  int checked;
  int failures;
  int results_seen;
  logic [RATIO_BITS-1:0] last_ratio;
  logic done_before;

  iso_divider dut (
    .clk(clk),
    .rst_n(rst_n),
    .check_rst_n(1'b1),
    .start(start),
    .sum(sum),
    .pt(pt),
    .done(done),
    .sum_out(sum_out),
    .ratio(ratio)
  );

  // Clock at 891 ps
  initial begin
    clk = 1'b0;
    forever begin
      #446 clk = 1'b1;
      #445 clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reference ratio
  function automatic logic [RATIO_BITS-1:0] expected_ratio(input logic [CONE_SUM_BITS-1:0] sum_value, input logic [PT_BITS-1:0] pt_value);
    longint unsigned dividend;
    longint unsigned divisor;
    dividend = longint'(sum_value);
    divisor = longint'(pt_value);
    if (divisor == 0 || dividend >= 2 * divisor) begin
      return '1;
    end
    return RATIO_BITS'((128 * dividend) / divisor);
  endfunction

  // Report a failure
  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  // Start one division, then wait out the gap with noise on the inputs
  task automatic divide(input logic [CONE_SUM_BITS-1:0] sum_value, input logic [PT_BITS-1:0] pt_value);
    int gap;
    gap = LATENCY;
    if ($urandom_range(31) == 0) begin
      gap = LATENCY + $urandom_range(16, 1);
    end
    start = 1'b1;
    sum = sum_value;
    pt = pt_value;
    pending.push_back('{sum: sum_value, ratio: expected_ratio(sum_value, pt_value), due: cycle + longint'(LATENCY)});
    started++;
    @(negedge clk);
    start = 1'b0;
    repeat (gap - 1) begin
      sum = CONE_SUM_BITS'($urandom);
      pt = PT_BITS'($urandom);
      @(negedge clk);
    end
  endtask

  // Check a documented example, then run it
  task automatic divide_example(input logic [CONE_SUM_BITS-1:0] sum_value, input logic [PT_BITS-1:0] pt_value, input logic [RATIO_BITS-1:0] ratio_value);
    if (expected_ratio(sum_value, pt_value) != ratio_value) begin
      fail($sformatf("reference gives %0d for sum %0d pt %0d, example says %0d", expected_ratio(sum_value, pt_value), sum_value, pt_value, ratio_value));
    end
    divide(sum_value, pt_value);
  endtask

  // Pick a sum below twice pt
  function automatic logic [CONE_SUM_BITS-1:0] sum_below(input logic [PT_BITS-1:0] pt_value);
    if (pt_value == 0) begin
      return '0;
    end
    return CONE_SUM_BITS'($urandom_range(2 * int'(pt_value) - 1));
  endfunction

  // Compare results at the falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (done && done_before) begin
        fail("done high for two cycles");
      end
      if (done) begin
        if (pending.size() == 0) begin
          fail("done without a start");
        end else begin
          if (cycle != pending[0].due) begin
            fail($sformatf("done at cycle %0d, due at %0d", cycle, pending[0].due));
          end
          if (ratio !== pending[0].ratio) begin
            fail($sformatf("ratio %0d, expected %0d (sum_out %0d)", ratio, pending[0].ratio, pending[0].sum));
          end
          if (sum_out !== pending[0].sum) begin
            fail($sformatf("sum_out %0d, expected %0d", sum_out, pending[0].sum));
          end
          void'(pending.pop_front());
          checked++;
        end
        last_ratio = ratio;
        results_seen++;
      end else if (results_seen > 0 && ratio !== last_ratio) begin
        fail($sformatf("ratio moved from %0d to %0d between results", last_ratio, ratio));
      end
      if (pending.size() > 0 && cycle > pending[0].due) begin
        fail($sformatf("result due at cycle %0d is missing", pending[0].due));
        void'(pending.pop_front());
      end
    end
    done_before = done;
  end

  // Stop a run that hangs
  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("watchdog: no end after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    cycle = 0;
    started = 0;
    checked = 0;
    failures = 0;
    results_seen = 0;
    done_before = 1'b0;
    rst_n = 1'b0;
    start = 1'b0;
    sum = '0;
    pt = '0;

    // Hold reset, with a start that must be ignored
    repeat (3) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (LATENCY + 2) begin
      if (done !== 1'b0) begin
        fail("done not low in reset");
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (LATENCY + 2) begin
      if (done !== 1'b0) begin
        fail("done high after reset with no start");
      end
      @(negedge clk);
    end

    // Run the documented examples and corners
    $display("corners: start");
    divide_example(21'd150, 14'd100, 8'd192);
    divide_example(21'd5, 14'd3, 8'd213);
    divide_example(21'd0, 14'd0, 8'd255);
    divide_example(21'd0, 14'd7, 8'd0);
    divide_example(21'd199, 14'd100, 8'd254);
    divide_example(21'd200, 14'd100, 8'd255);
    divide_example(21'd1, 14'd1, 8'd128);
    divide_example(21'd0, 14'd1, 8'd0);
    divide_example(21'd2, 14'd1, 8'd255);
    divide_example(21'd32765, 14'd16383, 8'd255);
    divide_example(21'd16383, 14'd16383, 8'd128);
    divide_example(21'd1, 14'd16383, 8'd0);
    divide_example(21'd128, 14'd16383, 8'd1);
    divide_example(21'd32766, 14'd16383, 8'd255);
    divide_example(21'h1fffff, 14'd16383, 8'd255);
    divide_example(21'h1fffff, 14'd0, 8'd255);
    divide_example(21'h100000, 14'd8192, 8'd255);
    divide_example(21'd8191, 14'd8192, 8'd127);
    divide_example(21'd16383, 14'd8192, 8'd255);
    $display("corners: %0d started, %0d checked, %0d failures", started, checked, failures);

    // Sweep every pt with fixed and random sums
    $display("sweep: start");
    for (int value = 0; value < 2 ** PT_BITS; value++) begin
      divide(CONE_SUM_BITS'(2 * value), PT_BITS'(value));
      divide('0, PT_BITS'(value));
      divide(CONE_SUM_BITS'(value), PT_BITS'(value));
      if (value > 0) begin
        divide(CONE_SUM_BITS'(2 * value - 1), PT_BITS'(value));
      end
      divide(sum_below(PT_BITS'(value)), PT_BITS'(value));
      divide(CONE_SUM_BITS'($urandom), PT_BITS'(value));
      if ((value + 1) % SWEEP_REPORT == 0) begin
        $display("sweep: pt up to %0d, %0d checked, %0d failures", value, checked, failures);
      end
    end

    // Run random pairs, mostly below saturation
    $display("random: start");
    for (int count = 0; count < RANDOM_PAIRS; count++) begin
      logic [PT_BITS-1:0] pt_value;
      logic [CONE_SUM_BITS-1:0] sum_value;
      int kind;
      pt_value = PT_BITS'($urandom) >> $urandom_range(PT_BITS - 1);
      kind = $urandom_range(9);
      if (kind < 8) begin
        sum_value = sum_below(pt_value);
      end else if (kind == 8) begin
        sum_value = CONE_SUM_BITS'(2 * int'(pt_value) + 3 - int'($urandom_range(6)));
      end else begin
        sum_value = CONE_SUM_BITS'($urandom);
      end
      divide(sum_value, pt_value);
      if ((count + 1) % RANDOM_REPORT == 0) begin
        $display("random: %0d pairs, %0d checked, %0d failures", count + 1, checked, failures);
      end
    end

    // Drain and report
    repeat (2 * LATENCY) @(negedge clk);
    if (pending.size() != 0) begin
      fail($sformatf("%0d results never came", pending.size()));
    end
    $display("total: %0d started, %0d checked, %0d failures, %0d cycles", started, checked, failures, cycle);
    if (failures == 0 && checked == started) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
