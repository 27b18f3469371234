// Central reduction of row sums into cone sums
module iso_reduce
  import iso_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic [HALVES*QUARTERS-1:0]                   row_valid,
  input  logic [HALVES*QUARTERS-1:0]                   row_first,
  input  logic [HALVES*QUARTERS-1:0][ROWS*ROW_SUM_BITS-1:0] row_sum,

  output logic                                         sums_valid,
  output logic [CANDIDATES-1:0][CONE_SUM_BITS-1:0]     cone_sums
);

  localparam int TILES = HALVES * QUARTERS;
  localparam int PAIR_SUM_BITS = ROW_SUM_BITS + 1;

  logic [TILES-1:0] captured_valid;
  logic [TILES-1:0] captured_first;
  logic [TILES-1:0][ROWS*ROW_SUM_BITS-1:0] captured_sum;
  logic pre_valid;
  logic pre_first;
  logic [CANDIDATES-1:0][PAIR_SUM_BITS-1:0] pre_low;
  logic [CANDIDATES-1:0][PAIR_SUM_BITS-1:0] pre_high;
  logic [2:0] beats_added;

  // Capture every tile's row sums in the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= '0;
      captured_first <= '0;
      pre_valid <= 1'b0;
      pre_first <= 1'b0;
    end else begin
      captured_valid <= row_valid;
      captured_first <= row_first;
      pre_valid <= &captured_valid;
      pre_first <= &captured_first;
    end
  end

  always_ff @(posedge clk) begin
    captured_sum <= row_sum;
  end

  // Pre-add columns 0+1 and 2+3 of each half
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      localparam int C = h * ROWS + r;

      always_ff @(posedge clk) begin
        pre_low[C] <= PAIR_SUM_BITS'(captured_sum[h*QUARTERS+0][r*ROW_SUM_BITS +: ROW_SUM_BITS])
                    + PAIR_SUM_BITS'(captured_sum[h*QUARTERS+1][r*ROW_SUM_BITS +: ROW_SUM_BITS]);
        pre_high[C] <= PAIR_SUM_BITS'(captured_sum[h*QUARTERS+2][r*ROW_SUM_BITS +: ROW_SUM_BITS])
                     + PAIR_SUM_BITS'(captured_sum[h*QUARTERS+3][r*ROW_SUM_BITS +: ROW_SUM_BITS]);
      end
    end
  end

  // Accumulate the region's eight beats
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    always_ff @(posedge clk) begin
      if (pre_valid) begin
        cone_sums[c] <= (pre_first ? '0 : cone_sums[c]) + CONE_SUM_BITS'(pre_low[c]) + CONE_SUM_BITS'(pre_high[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_added <= 3'd0;
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= pre_valid && !pre_first && (beats_added == 3'd7);
      if (pre_valid) begin
        beats_added <= pre_first ? 3'd1 : beats_added + 3'd1;
      end
    end
  end

endmodule
