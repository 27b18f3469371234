// Reset synchronizer
module iso_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;

  if (ASYNC_ASSERT) begin : g_port_copy
    // Assert at once, release on the second edge. Only a port gate takes
    // this copy, because its fall is not timed against the clock.
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        first_stage <= 1'b0;
        rst_n_out <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        rst_n_out <= first_stage;
      end
    end
  end else begin : g_domain
    // Pass both edges through two flops, so every synchronous reset behind
    // this one changes on a clock edge that timing checks
    always_ff @(posedge clk) begin
      first_stage <= rst_n_in;
      rst_n_out <= first_stage;
    end
  end

endmodule
