// Register file
module iso_regs
  import iso_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_reg_rst_n,
  input  logic                               scan_en,
  input  logic                               access_valid,
  input  logic                               access_write,
  input  logic [11:0]                        access_address,
  // Bits 15 and 31 have no storage
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                        access_read_data,
  input  logic [2:0]                         status,
  input  logic [31:0]                        frame_errors,
  input  logic [31:0]                        regions,
  output logic [CLASSES*THRESHOLD_BITS-1:0]  thresholds,
  output logic [CLASSES*PT_BITS-1:0]         pt_min
);

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h001;
  localparam logic [11:0] FRAME_ERRORS_ADDRESS = 12'h002;
  localparam logic [11:0] REGIONS_ADDRESS = 12'h003;
  localparam logic [8:0] THRESHOLD_BLOCK = 9'h002;
  localparam logic [8:0] PT_MIN_BLOCK = 9'h003;
  localparam logic [31:0] ID_VALUE = 32'h4953_4F02;
  localparam logic [DR2_BITS-1:0] INNER_RESET = 15'd0;
  localparam logic [DR2_BITS-1:0] OUTER_RESET = 15'd4761;

  logic [THRESHOLD_BITS-1:0] threshold_registers [CLASSES];
  logic threshold_selected;
  logic [2:0] threshold_index;
  logic [PT_BITS-1:0] pt_min_registers [CLASSES];
  logic pt_min_selected;

  // Decode the threshold and least pT blocks
  assign threshold_selected = (access_address[11:3] == THRESHOLD_BLOCK);
  assign pt_min_selected = (access_address[11:3] == PT_MIN_BLOCK);
  assign threshold_index = access_address[2:0];

  // Threshold writes
  always_ff @(posedge clk) begin
    if (!clk_reg_rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        threshold_registers[c] <= {OUTER_RESET, INNER_RESET};
      end
    end else if (access_valid && access_write && threshold_selected) begin
      threshold_registers[threshold_index] <= {access_write_data[30:16], access_write_data[14:0]};
    end
  end

  // Least pT writes, one clock gate a class. The gates keep the new
  // registers off the clock tree's leaves, whose other registers would
  // otherwise take their clock later.
  for (genvar c = 0; c < CLASSES; c++) begin : g_pt_min
    logic pt_min_clk;
    logic [PT_BITS-1:0] class_pt_min;

    iso_clock_gate u_gate (
      .clk       (clk),
      .enable    (!clk_reg_rst_n || (access_valid && access_write && pt_min_selected && threshold_index == c)),
      .scan_en   (scan_en),
      .gated_clk (pt_min_clk)
    );

    always_ff @(posedge pt_min_clk) begin
      if (!clk_reg_rst_n) begin
        class_pt_min <= '0;
      end else begin
        class_pt_min <= access_write_data[PT_BITS-1:0];
      end
    end

    assign pt_min_registers[c] = class_pt_min;
  end

  // Reads
  always_comb begin
    access_read_data = 32'd0;
    if (threshold_selected) begin
      access_read_data[30:16] = threshold_registers[threshold_index][29:15];
      access_read_data[14:0] = threshold_registers[threshold_index][14:0];
    end else if (pt_min_selected) begin
      access_read_data[PT_BITS-1:0] = pt_min_registers[threshold_index];
    end else begin
      case (access_address)
        ID_ADDRESS: access_read_data = ID_VALUE;
        STATUS_ADDRESS: access_read_data[2:0] = status;
        FRAME_ERRORS_ADDRESS: access_read_data = frame_errors;
        REGIONS_ADDRESS: access_read_data = regions;
        default: access_read_data = 32'd0;
      endcase
    end
  end

  // Tile threshold bus
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      thresholds[c*THRESHOLD_BITS +: THRESHOLD_BITS] = threshold_registers[c];
      pt_min[c*PT_BITS +: PT_BITS] = pt_min_registers[c];
    end
  end

endmodule
