// Particle ingest and bank write control
module iso_part_ingest
  import iso_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ready_rst_n,

  input  logic                          part_valid,
  input  logic [1023:0]                 part_data,
  output logic                          part_ready,

  input  logic [1:0]                    bank_release,
  output logic [1:0]                    bank_full,
  output logic                          frame_error_seen,
  output logic [15:0]                   frame_errors,

  output logic                          write_enable,
  output logic                          write_bank,
  output logic [2:0]                    write_address,
  output logic [QUARTERS*4*PARTICLE_BITS-1:0] write_data
);

  typedef enum logic [1:0] {
    SEEK_FIRST,
    IN_REGION,
    EXPECT_FIRST
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;
  logic [2:0] beat;
  logic [2:0] beat_next;
  logic bank;
  logic bank_next;
  logic [1:0] full_next;
  logic ready_q;
  logic accept;
  logic first_flag;
  logic store;
  logic region_done;
  logic frame_error;
  // Count an error one edge late, as the candidate port does, so that both
  // ports stop results from the same drain on
  logic frame_error_held;

  // Transfer uses the gated ready seen at the port
  assign part_ready = ready_q & ready_rst_n;
  assign accept = part_valid & part_ready;
  assign first_flag = part_data[FIRST_BIT];

  // Framing
  always_comb begin
    state_next = state;
    beat_next = beat;
    store = 1'b0;
    frame_error = 1'b0;
    if (accept) begin
      case (state)
        SEEK_FIRST: begin
          if (first_flag) begin
            store = 1'b1;
            beat_next = 3'd1;
            state_next = IN_REGION;
          end
        end
        IN_REGION: begin
          store = 1'b1;
          if (first_flag) begin
            frame_error = 1'b1;
            beat_next = 3'd1;
          end else begin
            beat_next = beat + 3'd1;
            if (beat == 3'd7) begin
              state_next = EXPECT_FIRST;
            end
          end
        end
        default: begin
          if (first_flag) begin
            store = 1'b1;
            beat_next = 3'd1;
            state_next = IN_REGION;
          end else begin
            frame_error = 1'b1;
            state_next = SEEK_FIRST;
          end
        end
      endcase
    end
  end

  assign region_done = store & ~first_flag & (beat == 3'd7);
  assign bank_next = bank ^ region_done;

  // Bank occupancy
  always_comb begin
    full_next = bank_full & ~bank_release;
    if (region_done) begin
      full_next[bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEEK_FIRST;
      beat <= 3'd0;
      bank <= 1'b0;
      bank_full <= 2'b00;
      ready_q <= 1'b0;
      write_enable <= 1'b0;
      frame_error_seen <= 1'b0;
      frame_error_held <= 1'b0;
      frame_errors <= 16'd0;
    end else begin
      state <= state_next;
      beat <= beat_next;
      bank <= bank_next;
      bank_full <= full_next;
      ready_q <= ~full_next[bank_next];
      write_enable <= store;
      frame_error_held <= frame_error;
      if (frame_error_held) begin
        frame_error_seen <= 1'b1;
        if (frame_errors != 16'hFFFF) begin
          frame_errors <= frame_errors + 16'd1;
        end
      end
    end
  end

  // Ingest register
  always_ff @(posedge clk) begin
    write_bank <= bank;
    write_address <= first_flag ? 3'd0 : beat;
  end

  for (genvar lane = 0; lane < QUARTERS * 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      write_data[lane*PARTICLE_BITS +: PARTICLE_BITS] <= part_data[lane*64 +: PARTICLE_BITS];
    end
  end

endmodule
