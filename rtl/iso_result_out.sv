// Result buffer and output port
module iso_result_out
  import iso_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      port_rst_n,

  input  logic                                      results_due,
  input  logic [CANDIDATES-1:0]                     ratio_done,
  input  logic [CANDIDATES-1:0][CONE_SUM_BITS-1:0]  sums,
  input  logic [CANDIDATES-1:0][RATIO_BITS-1:0]     ratios,

  output logic                                      res_valid,
  output logic [INDEX_BITS-1:0]                     res_index_0,
  output logic [CONE_SUM_BITS-1:0]                  res_sum_0,
  output logic [RATIO_BITS-1:0]                     res_ratio_0,
  output logic [INDEX_BITS-1:0]                     res_index_1,
  output logic [CONE_SUM_BITS-1:0]                  res_sum_1,
  output logic [RATIO_BITS-1:0]                     res_ratio_1
);

  localparam int RESULT_BITS = CONE_SUM_BITS + RATIO_BITS;
  localparam int LANE_BITS = INDEX_BITS + RESULT_BITS;

  logic load;
  logic [2:0] remaining;
  logic [2:0] beat;
  logic [CANDIDATES-1:0][RESULT_BITS-1:0] results;
  logic [BEATS-2:0][2*RESULT_BITS-1:0] queued;
  logic result_valid;
  logic [LANE_BITS-1:0] lane_0;
  logic [LANE_BITS-1:0] lane_1;

  assign load = results_due & (&ratio_done);

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_result
    assign results[c] = {sums[c], ratios[c]};
  end

  // Beats 1 to 7 wait in a shift register
  always_ff @(posedge clk) begin
    if (load) begin
      for (int k = 1; k < BEATS; k++) begin
        queued[k-1] <= {results[2*k+1], results[2*k]};
      end
    end else begin
      for (int k = 0; k < BEATS - 2; k++) begin
        queued[k] <= queued[k+1];
      end
    end
  end

  // Output register, zero between regions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 3'd0;
      beat <= 3'd0;
      result_valid <= 1'b0;
      lane_0 <= '0;
      lane_1 <= '0;
    end else if (load) begin
      remaining <= 3'd7;
      beat <= 3'd1;
      result_valid <= 1'b1;
      lane_0 <= {4'd0, results[0]};
      lane_1 <= {4'd1, results[1]};
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
      beat <= beat + 3'd1;
      result_valid <= 1'b1;
      lane_0 <= {beat, 1'b0, queued[0][RESULT_BITS-1:0]};
      lane_1 <= {beat, 1'b1, queued[0][2*RESULT_BITS-1:RESULT_BITS]};
    end else begin
      result_valid <= 1'b0;
      lane_0 <= '0;
      lane_1 <= '0;
    end
  end

  // Clear the port as the reset falls. The output register takes the
  // timed reset only some edges later, and the port must not carry a beat
  // in between.
  assign res_valid = result_valid & port_rst_n;
  assign {res_index_0, res_sum_0, res_ratio_0} = lane_0 & {LANE_BITS{port_rst_n}};
  assign {res_index_1, res_sum_1, res_ratio_1} = lane_1 & {LANE_BITS{port_rst_n}};

endmodule
