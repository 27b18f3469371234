// Region drain scheduling
module iso_drain_ctrl
  import iso_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  bank_full,
  input  logic        candidates_waiting,
  input  logic        part_frame_error_seen,
  input  logic        cand_frame_error_seen,

  output logic        drain_go,
  output logic [1:0]  bank_release,
  output logic        read_enable,
  output logic        read_first,
  output logic        read_bank,
  output logic [2:0]  read_address,

  output logic        results_due,
  output logic [2:0]  status,
  output logic [31:0] regions
);

  localparam int RESULT_DELAY = 27;

  logic next_bank;
  logic stopped;
  logic [RESULT_DELAY-1:0] emit;

  assign stopped = part_frame_error_seen | cand_frame_error_seen;
  assign status = {stopped, cand_frame_error_seen, part_frame_error_seen};

  // Start a drain when the last read of the previous one is issued
  assign drain_go = (!read_enable || read_address == 3'd7) && bank_full[next_bank] && candidates_waiting;

  for (genvar b = 0; b < 2; b++) begin : g_release
    assign bank_release[b] = read_enable && (read_address == 3'd6) && (read_bank == b[0]);
  end

  // Read sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_first <= 1'b0;
      read_bank <= 1'b0;
      read_address <= 3'd0;
      next_bank <= 1'b0;
    end else if (drain_go) begin
      read_enable <= 1'b1;
      read_first <= 1'b1;
      read_bank <= next_bank;
      read_address <= 3'd0;
      next_bank <= ~next_bank;
    end else begin
      read_first <= 1'b0;
      if (read_address == 3'd7) begin
        read_enable <= 1'b0;
      end
      if (read_enable) begin
        read_address <= read_address + 3'd1;
      end
    end
  end

  // Count a region at its first read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regions <= 32'd0;
    end else if (read_first) begin
      regions <= regions + 32'd1;
    end
  end

  // Result window, 26 cycles after the first read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit <= '0;
    end else begin
      emit <= {emit[RESULT_DELAY-2:0], drain_go & ~stopped};
    end
  end

  assign results_due = emit[RESULT_DELAY-1];

endmodule
