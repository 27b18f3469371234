// Particle buffer memory
module iso_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [151:0] write_data,
  output logic [151:0] read_data
);

  logic [255:0] macro_write_data;
  // Upper macro bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Tie off the unused upper bits
  assign macro_write_data = {104'd0, write_data};

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(macro_write_data),
    .rd_out(macro_read_data)
  );

  assign read_data = macro_read_data[151:0];

endmodule
