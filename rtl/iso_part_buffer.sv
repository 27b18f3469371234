// Particle buffer with two banks
module iso_part_buffer
  import iso_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_rst_n,
  input  logic                          scan_en,

  input  logic                          write_enable,
  input  logic                          write_bank,
  input  logic [2:0]                    write_address,
  input  logic [QUARTERS*4*PARTICLE_BITS-1:0] write_data,

  input  logic                          read_enable,
  input  logic                          read_first,
  input  logic                          read_bank,
  input  logic [2:0]                    read_address,
  input  logic [CLASSES*PT_BITS-1:0]    read_pt_min,

  output logic                          beat_valid,
  output logic                          beat_first,
  output logic [QUARTERS*4*PARTICLE_BITS-1:0] beat_data
);

  localparam int WORD_BITS = 4 * PARTICLE_BITS;

  logic [1:0] bank_write;
  logic [1:0] bank_enable;
  logic [5:0] bank_address [2];
  logic [WORD_BITS-1:0] read_word [2][QUARTERS];
  logic sram_valid;
  logic sram_first;
  logic sram_bank;
  logic [CLASSES*PT_BITS-1:0] region_pt_min;
  logic [WORD_BITS-1:0] bank_word [QUARTERS];

  // Bank control
  for (genvar b = 0; b < 2; b++) begin : g_bank_control
    assign bank_write[b] = write_enable & (write_bank == b[0]);
    assign bank_enable[b] = bank_write[b] | (read_enable & (read_bank == b[0]));
    assign bank_address[b] = {3'b000, bank_write[b] ? write_address : read_address};
  end

  // Macros: bank a holds even regions, bank b odd ones
  iso_sram u_sram_a0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[0*WORD_BITS +: WORD_BITS]),
    .read_data  (read_word[0][0])
  );

  iso_sram u_sram_a1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[1*WORD_BITS +: WORD_BITS]),
    .read_data  (read_word[0][1])
  );

  iso_sram u_sram_a2 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[2*WORD_BITS +: WORD_BITS]),
    .read_data  (read_word[0][2])
  );

  iso_sram u_sram_a3 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[3*WORD_BITS +: WORD_BITS]),
    .read_data  (read_word[0][3])
  );

  iso_sram u_sram_b0 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[0*WORD_BITS +: WORD_BITS]),
    .read_data  (read_word[1][0])
  );

  iso_sram u_sram_b1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[1*WORD_BITS +: WORD_BITS]),
    .read_data  (read_word[1][1])
  );

  iso_sram u_sram_b2 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[2*WORD_BITS +: WORD_BITS]),
    .read_data  (read_word[1][2])
  );

  iso_sram u_sram_b3 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[3*WORD_BITS +: WORD_BITS]),
    .read_data  (read_word[1][3])
  );

  // Tags beside the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_first <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      sram_valid <= read_enable;
      sram_first <= read_enable & read_first;
      beat_valid <= sram_valid;
      beat_first <= sram_first;
    end
  end

  always_ff @(posedge clk) begin
    sram_bank <= read_bank;
  end

  // Hold the region's least pT from its first read, one gate a class
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic region_class_clk;

    iso_clock_gate u_region_gate (
      .clk       (clk),
      .enable    (read_enable & read_first),
      .scan_en   (scan_en),
      .gated_clk (region_class_clk)
    );

    always_ff @(posedge region_class_clk) begin
      region_pt_min[c*PT_BITS +: PT_BITS] <= read_pt_min[c*PT_BITS +: PT_BITS];
    end
  end

  // Read register after the bank mux. A particle below its class's least pT
  // is cleared to an empty slot.
  for (genvar q = 0; q < QUARTERS; q++) begin : g_read
    assign bank_word[q] = sram_bank ? read_word[1][q] : read_word[0][q];

    for (genvar p = 0; p < 4; p++) begin : g_particle
      localparam int BASE = p * PARTICLE_BITS;
      logic [TYPE_BITS-1:0] particle_type;
      logic [PT_BITS-1:0] particle_pt;
      logic keep;

      assign particle_type = bank_word[q][BASE + TYPE_LSB +: TYPE_BITS];
      assign particle_pt = bank_word[q][BASE + PT_LSB +: PT_BITS];
      assign keep = (particle_pt >= region_pt_min[particle_type*PT_BITS +: PT_BITS]);

      always_ff @(posedge clk) begin
        beat_data[q*WORD_BITS + BASE +: PARTICLE_BITS] <= {bank_word[q][BASE + PRESENT_BIT] & keep,
                                                           bank_word[q][BASE +: PRESENT_BIT]};
      end
    end
  end

  // One port per macro, once a reset has acted
  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      assert (!(write_enable && read_enable && (write_bank == read_bank)));
    end
  end

endmodule
