// Scan shift bench
`timescale 1ns/1ps
module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif
  localparam int EXTRA_SHIFTS = 256;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  // Other inputs float: with the scan enable high no flop reads them
`ifdef SCAN_TOP
  iso_top dut (
    .clk(clk),
    .reg_clk(clk),
    .rst_n(1'b0),
    .reg_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  iso_tile dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length[CHAINS];
  int invert[CHAINS];
  int first_known[CHAINS];
  int checked[CHAINS];
  int wrong[CHAINS];
  int unknown[CHAINS];
  logic [31:0] pattern[CHAINS];
  logic [CHAINS-1:0] sent[$];
  int shifts;
  bit failed;

  always #(PERIOD / 2) clk = ~clk;

  // Watchdog
  initial begin
    #(PERIOD * 40000);
    $display("ERROR: watchdog: the shift did not finish");
    $display("SCAN FAIL");
    $finish;
  end

  initial begin
    failed = 1'b0;
    shifts = 0;

    // Read each chain's length and polarity
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", c), invert[c]) || length[c] < 1) begin
        $display("ERROR: chain %0d has no length or polarity", c);
        failed = 1'b1;
        length[c] = 1;
      end
      if (length[c] + EXTRA_SHIFTS > shifts) shifts = length[c] + EXTRA_SHIFTS;
      first_known[c] = -1;
      checked[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
      pattern[c] = 32'h1234_5679 * (c + 1);
    end
    $display("shifting %0d times through %0d chains", shifts, CHAINS);

    // Shift, one new bit a chain on each falling edge
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c] = {pattern[c][30:0], pattern[c][31] ^ pattern[c][21] ^ pattern[c][1] ^ pattern[c][0]};
        scan_in[c] = pattern[c][0];
      end
      sent.push_back(scan_in);
      @(posedge clk);
      #(PERIOD / 4);

      // Compare with the bit shifted in a chain length ago
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = shift;
        if (shift >= length[c]) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) unknown[c]++;
          else if (scan_out[c] !== (sent[shift - length[c]][c] ^ invert[c][0])) wrong[c]++;
        end
      end
      if (shift % 1000 == 0) $display("%0d shifts", shift);
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, invert %0d, first known after %0d shifts, %0d bits checked, %0d wrong, %0d unknown",
               c, length[c], invert[c], first_known[c], checked[c], wrong[c], unknown[c]);
      if (first_known[c] != length[c] || wrong[c] != 0 || unknown[c] != 0 || checked[c] == 0) failed = 1'b1;
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
