// Column feeder for two tiles
module iso_feeder
  import iso_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               beat_valid,
  input  logic                               beat_first,
  input  logic [COLUMNS*PARTICLE_BITS-1:0]   beat_data,
  input  logic [HALVES-1:0]                  load_valid,
  input  logic [HALVES-1:0][1:0]             load_slot,
  input  logic [HALVES-1:0][PAIR_BITS-1:0]   load_data,
  input  logic                               threshold_valid,
  input  logic [2:0]                         threshold_class,
  input  logic [THRESHOLD_BITS-1:0]          threshold_data,

  output logic                               part_valid,
  output logic                               part_first,
  output logic [COLUMNS*PARTICLE_BITS-1:0]   part_data,
  output logic [HALVES-1:0]                  cand_load,
  output logic [HALVES-1:0][1:0]             cand_slot,
  output logic [HALVES-1:0][PAIR_BITS-1:0]   cand_data,
  output logic                               thr_load,
  output logic [2:0]                         thr_class,
  output logic [THRESHOLD_BITS-1:0]          thr_data
);

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      cand_load <= '0;
      thr_load <= 1'b0;
    end else begin
      part_valid <= beat_valid;
      part_first <= beat_first;
      cand_load <= load_valid;
      thr_load <= threshold_valid;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    part_data <= beat_data;
    cand_slot <= load_slot;
    cand_data <= load_data;
    thr_class <= threshold_class;
    thr_data <= threshold_data;
  end

endmodule
