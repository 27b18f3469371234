// Candidate and particle pair
module iso_pair
  import iso_pkg::*;
(
  input  logic                  clk,
  input  logic [ANGLE_BITS-1:0] particle_eta,
  input  logic [ANGLE_BITS-1:0] particle_phi,
  input  logic [ANGLE_BITS-1:0] candidate_eta,
  input  logic [ANGLE_BITS-1:0] candidate_phi,
  input  logic [DR2_BITS-1:0]   inner,
  input  logic [DR2_BITS-1:0]   outer,
  input  logic [PT_BITS-1:0]    pt,
  input  logic                  present,
  output logic [PT_BITS-1:0]    masked_pt
);

  localparam logic signed [DELTA_BITS-1:0] CLAMP_LIMIT = (1 << CLAMP_BITS) - 1;

  logic signed [DELTA_BITS-1:0]   delta_eta;
  logic signed [DELTA_BITS-1:0]   delta_phi;
  logic [CLAMP_BITS-1:0]          eta_clamped;
  logic [CLAMP_BITS-1:0]          phi_clamped;
  logic [2*CLAMP_BITS-1:0]        eta_square;
  logic [2*CLAMP_BITS-1:0]        phi_square;
  logic [DR2_BITS-1:0]            distance;
  logic                           in_window;

  // Register the differences
  always_ff @(posedge clk) begin
    delta_eta <= {particle_eta[ANGLE_BITS-1], particle_eta} - {candidate_eta[ANGLE_BITS-1], candidate_eta};
    delta_phi <= {particle_phi[ANGLE_BITS-1], particle_phi} - {candidate_phi[ANGLE_BITS-1], candidate_phi};
  end

  // Clamp the magnitudes to 127
  always_comb begin
    if (delta_eta > CLAMP_LIMIT || delta_eta < -CLAMP_LIMIT) begin
      eta_clamped = '1;
    end else if (delta_eta[DELTA_BITS-1]) begin
      eta_clamped = CLAMP_BITS'(-delta_eta);
    end else begin
      eta_clamped = delta_eta[CLAMP_BITS-1:0];
    end

    if (delta_phi > CLAMP_LIMIT || delta_phi < -CLAMP_LIMIT) begin
      phi_clamped = '1;
    end else if (delta_phi[DELTA_BITS-1]) begin
      phi_clamped = CLAMP_BITS'(-delta_phi);
    end else begin
      phi_clamped = delta_phi[CLAMP_BITS-1:0];
    end
  end

  // Square and sum
  assign eta_square = eta_clamped * eta_clamped;
  assign phi_square = phi_clamped * phi_clamped;

  always_ff @(posedge clk) begin
    distance <= DR2_BITS'(eta_square) + DR2_BITS'(phi_square);
  end

  // Test the window and mask pT
  assign in_window = distance > inner && distance <= outer;

  always_ff @(posedge clk) begin
    masked_pt <= present && in_window ? pt : '0;
  end

endmodule
