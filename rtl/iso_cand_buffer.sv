// Candidate ingest, region queue and tile loading
module iso_cand_buffer
  import iso_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ready_rst_n,
  input  logic                              scan_en,

  input  logic                              cand_valid,
  input  logic [127:0]                      cand_data,
  output logic                              cand_ready,

  input  logic                              drain_go,
  output logic                              candidates_waiting,
  input  logic                              divider_take,
  output logic [CANDIDATES*PT_BITS-1:0]     divisors,

  output logic [HALVES-1:0]                 load_valid,
  output logic [HALVES-1:0][1:0]            load_slot,
  output logic [HALVES-1:0][PAIR_BITS-1:0]  load_data,

  output logic                              frame_error_seen,
  output logic [15:0]                       frame_errors
);

  localparam int ENTRIES = 5;
  localparam int PAIR_PT_BITS = 2 * PT_BITS;

  typedef enum logic [1:0] {
    SEEK_FIRST,
    IN_REGION,
    EXPECT_FIRST
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;
  logic [2:0] beat;
  logic [2:0] beat_next;
  logic [2:0] write_entry;
  logic [2:0] load_entry;
  logic [2:0] divide_entry;
  logic [2:0] allocated;
  logic [2:0] allocated_next;
  logic [2:0] waiting;
  logic ready_q;
  logic accept;
  logic first_flag;
  logic beat_held;
  logic [2*(PT_BITS+COORD_BITS):0] held_data;
  logic in_region_after;
  logic [2:0] allocated_after;
  logic store;
  logic allocate;
  logic region_done;
  logic frame_error;
  logic [2:0] store_beat;
  logic load_hold;
  logic [HALVES-1:0][2:0] pairs_loaded;
  logic [HALVES-1:0] load_now;
  logic [ENTRIES-1:0][BEATS-1:0][PAIR_BITS-1:0] coords;
  logic [ENTRIES-1:0][BEATS-1:0][PAIR_PT_BITS-1:0] pts;
  logic [PAIR_BITS-1:0] beat_coords;
  logic [PAIR_PT_BITS-1:0] beat_pts;

  function automatic logic [2:0] next_entry(input logic [2:0] entry);
    return (entry == 3'(ENTRIES - 1)) ? 3'd0 : entry + 3'd1;
  endfunction

  // Transfer uses the gated ready seen at the port
  assign cand_ready = ready_q & ready_rst_n;

  // Register each beat at the port, so that the storage clock gates are
  // enabled from a register and never from the port's late inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_held <= 1'b0;
    end else begin
      beat_held <= cand_valid & cand_ready;
    end
  end

  always_ff @(posedge clk) begin
    held_data <= {cand_data[FIRST_BIT],
                  cand_data[64+PHI_LSB +: ANGLE_BITS], cand_data[64+ETA_LSB +: ANGLE_BITS],
                  cand_data[PHI_LSB +: ANGLE_BITS], cand_data[ETA_LSB +: ANGLE_BITS],
                  cand_data[64+PT_LSB +: PT_BITS], cand_data[PT_LSB +: PT_BITS]};
  end

  assign accept = beat_held;
  assign first_flag = held_data[2*(PT_BITS+COORD_BITS)];

  // Framing
  always_comb begin
    state_next = state;
    beat_next = beat;
    store = 1'b0;
    allocate = 1'b0;
    frame_error = 1'b0;
    if (accept) begin
      case (state)
        SEEK_FIRST: begin
          if (first_flag) begin
            store = 1'b1;
            allocate = 1'b1;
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
            allocate = 1'b1;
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
  assign store_beat = first_flag ? 3'd0 : beat;

  // Queue occupancy, from the first beat until the dividers take the pT
  always_comb begin
    allocated_next = allocated;
    if (allocate && !divider_take) begin
      allocated_next = allocated + 3'd1;
    end
    if (!allocate && divider_take) begin
      allocated_next = allocated - 3'd1;
    end
  end

  // Ready counts the beat that the port takes at this edge, which the framing
  // logic sees one cycle later. A first beat is counted as a new entry even
  // where it turns out to restart the region, so ready errs on the safe side.
  always_comb begin
    in_region_after = (state_next == IN_REGION);
    allocated_after = allocated_next;
    if (cand_valid && cand_ready) begin
      if (cand_data[FIRST_BIT]) begin
        in_region_after = 1'b1;
        allocated_after = allocated_next + 3'd1;
      end else begin
        in_region_after = (state_next == IN_REGION) && (beat_next != 3'd7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEEK_FIRST;
      beat <= 3'd0;
      write_entry <= 3'd0;
      divide_entry <= 3'd0;
      allocated <= 3'd0;
      waiting <= 3'd0;
      ready_q <= 1'b0;
      frame_error_seen <= 1'b0;
      frame_errors <= 16'd0;
    end else begin
      state <= state_next;
      beat <= beat_next;
      allocated <= allocated_next;
      ready_q <= in_region_after || (allocated_after < 3'(ENTRIES));
      if (region_done) begin
        write_entry <= next_entry(write_entry);
      end
      if (divider_take) begin
        divide_entry <= next_entry(divide_entry);
      end
      if (region_done && !drain_go) begin
        waiting <= waiting + 3'd1;
      end
      if (!region_done && drain_go) begin
        waiting <= waiting - 3'd1;
      end
      if (frame_error) begin
        frame_error_seen <= 1'b1;
        if (frame_errors != 16'hFFFF) begin
          frame_errors <= frame_errors + 16'd1;
        end
      end
    end
  end

  assign candidates_waiting = (waiting != 3'd0);

  // Beat storage, one clock gate per entry and beat
  assign beat_coords = held_data[2*PT_BITS +: PAIR_BITS];
  assign beat_pts = held_data[0 +: PAIR_PT_BITS];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic gated_clk;

      iso_clock_gate u_gate (
        .clk       (clk),
        .enable    (store && (write_entry == 3'(e)) && (store_beat == 3'(b))),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      logic [PAIR_BITS-1:0] stored_coords;
      logic [PAIR_PT_BITS-1:0] stored_pts;

      always_ff @(posedge gated_clk) begin
        stored_coords <= beat_coords;
        stored_pts <= beat_pts;
      end

      assign coords[e][b] = stored_coords;
      assign pts[e][b] = stored_pts;
    end
  end

  // Divisors of the next region to divide
  always_comb begin
    divisors = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (divide_entry == 3'(e)) begin
        for (int b = 0; b < BEATS; b++) begin
          divisors[b*PAIR_PT_BITS +: PAIR_PT_BITS] = pts[e][b];
        end
      end
    end
  end

  // Tile loading: a pair per half and cycle, once the shadows are free
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic [2:0] pair_beat;
    logic pair_stored;
    logic [PAIR_BITS-1:0] pair_coords;

    assign pair_beat = 3'(4 * h) + pairs_loaded[h];
    assign pair_stored = (waiting != 3'd0) || ((state == IN_REGION) && (write_entry == load_entry) && (beat > pair_beat));
    assign load_now[h] = !load_hold && (pairs_loaded[h] != 3'd4) && pair_stored;

    always_comb begin
      pair_coords = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (load_entry == 3'(e)) begin
          pair_coords = coords[e][pair_beat];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pairs_loaded[h] <= 3'd0;
        load_valid[h] <= 1'b0;
      end else begin
        load_valid[h] <= load_now[h];
        if (drain_go) begin
          pairs_loaded[h] <= 3'd0;
        end else if (load_now[h]) begin
          pairs_loaded[h] <= pairs_loaded[h] + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      load_slot[h] <= pairs_loaded[h][1:0];
      load_data[h] <= pair_coords;
    end

    // Every pair of a region is on its bus by the edge that starts its drain,
    // once the ready's reset copy shows that a reset has acted
    always_ff @(posedge clk) begin
      if (rst_n && ready_rst_n && drain_go) begin
        assert ((pairs_loaded[h] == 3'd4) || ((pairs_loaded[h] == 3'd3) && load_now[h]));
      end
    end
  end

  // The shadows are busy until the previous region's first beat has moved them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_entry <= 3'd0;
      load_hold <= 1'b0;
    end else begin
      load_hold <= drain_go;
      if (drain_go) begin
        load_entry <= next_entry(load_entry);
      end
    end
  end

endmodule
