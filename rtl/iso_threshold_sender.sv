// Class threshold snapshot and round robin
module iso_threshold_sender
  import iso_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [CLASSES*THRESHOLD_BITS-1:0]   thresholds,

  output logic                                threshold_valid,
  output logic [2:0]                          threshold_class,
  output logic [THRESHOLD_BITS-1:0]           threshold_data
);

  logic [2:0] slot;
  logic snapshot_clk;
  logic [CLASSES*THRESHOLD_BITS-1:0] snapshot;

  // Take all eight classes at one instant, so a tile never sees a mixture
  iso_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (slot == 3'd7),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= thresholds;
  end

  // Send one class a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd7;
      threshold_valid <= 1'b0;
    end else begin
      slot <= slot + 3'd1;
      threshold_valid <= (slot != 3'd7) || threshold_valid;
    end
  end

  always_ff @(posedge clk) begin
    threshold_class <= slot;
    threshold_data <= snapshot[slot*THRESHOLD_BITS +: THRESHOLD_BITS];
  end

endmodule
