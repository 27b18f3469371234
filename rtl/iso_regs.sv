// Register file
module iso_regs
  import iso_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_reg_rst_n,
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
  output logic [CLASSES*THRESHOLD_BITS-1:0]  thresholds
);

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h001;
  localparam logic [11:0] FRAME_ERRORS_ADDRESS = 12'h002;
  localparam logic [11:0] REGIONS_ADDRESS = 12'h003;
  localparam logic [8:0] THRESHOLD_BLOCK = 9'h002;
  localparam logic [31:0] ID_VALUE = 32'h4953_4F01;
  localparam logic [DR2_BITS-1:0] INNER_RESET = 15'd0;
  localparam logic [DR2_BITS-1:0] OUTER_RESET = 15'd4761;

  logic [THRESHOLD_BITS-1:0] threshold_registers [CLASSES];
  logic threshold_selected;
  logic [2:0] threshold_index;

  // Decode the threshold block
  assign threshold_selected = (access_address[11:3] == THRESHOLD_BLOCK);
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

  // Reads
  always_comb begin
    access_read_data = 32'd0;
    if (threshold_selected) begin
      access_read_data[30:16] = threshold_registers[threshold_index][29:15];
      access_read_data[14:0] = threshold_registers[threshold_index][14:0];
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
    end
  end

endmodule
