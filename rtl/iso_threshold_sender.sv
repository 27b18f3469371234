// Class threshold snapshot and round robin
module iso_threshold_sender
  import iso_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [CLASSES*THRESHOLD_BITS-1:0]   thresholds,
  input  logic [CLASSES*PT_BITS-1:0]          pt_min,

  output logic                                threshold_valid,
  output logic [2:0]                          threshold_class,
  output logic [THRESHOLD_BITS-1:0]           threshold_data,
  output logic [CLASSES*PT_BITS-1:0]          read_pt_min
);

  logic [2:0] slot;
  logic snapshot_clk;
  logic [CLASSES*THRESHOLD_BITS-1:0] snapshot;
  logic [CLASSES*PT_BITS-1:0] pt_min_snapshot;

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

  // Least pT of each class, taken at the same instant as the thresholds, then
  // copied five cycles later. A region whose first memory read is taken at or
  // after that copy reaches the tiles' window test with this snapshot's
  // thresholds, so the particle buffer tests it against this copy. One gate a
  // class keeps each gated clock small enough to need no tree of its own.
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic snapshot_class_clk;
    logic read_class_clk;

    iso_clock_gate u_snapshot_gate (
      .clk       (clk),
      .enable    (slot == 3'd7),
      .scan_en   (scan_en),
      .gated_clk (snapshot_class_clk)
    );

    always_ff @(posedge snapshot_class_clk) begin
      pt_min_snapshot[c*PT_BITS +: PT_BITS] <= pt_min[c*PT_BITS +: PT_BITS];
    end

    iso_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (slot == 3'd4),
      .scan_en   (scan_en),
      .gated_clk (read_class_clk)
    );

    always_ff @(posedge read_class_clk) begin
      read_pt_min[c*PT_BITS +: PT_BITS] <= pt_min_snapshot[c*PT_BITS +: PT_BITS];
    end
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
