--- a/rtl/iso_part_buffer.sv
+++ b/rtl/iso_part_buffer.sv
@@ -4,6 +4,7 @@
 (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          scan_en,
 
   input  logic                          write_enable,
   input  logic                          write_bank,
@@ -14,6 +15,7 @@
   input  logic                          read_first,
   input  logic                          read_bank,
   input  logic [2:0]                    read_address,
+  input  logic [CLASSES*PT_BITS-1:0]    read_pt_min,
 
   output logic                          beat_valid,
   output logic                          beat_first,
@@ -29,6 +31,8 @@
   logic sram_valid;
   logic sram_first;
   logic sram_bank;
+  logic [CLASSES*PT_BITS-1:0] region_pt_min;
+  logic [WORD_BITS-1:0] bank_word [QUARTERS];
 
   // Bank control
   for (genvar b = 0; b < 2; b++) begin : g_bank_control
@@ -129,10 +133,41 @@
     sram_bank <= read_bank;
   end
 
-  // Read register after the bank mux
+  // Hold the region's least pT from its first read, one gate a class
+  for (genvar c = 0; c < CLASSES; c++) begin : g_class
+    logic region_class_clk;
+
+    iso_clock_gate u_region_gate (
+      .clk       (clk),
+      .enable    (read_enable & read_first),
+      .scan_en   (scan_en),
+      .gated_clk (region_class_clk)
+    );
+
+    always_ff @(posedge region_class_clk) begin
+      region_pt_min[c*PT_BITS +: PT_BITS] <= read_pt_min[c*PT_BITS +: PT_BITS];
+    end
+  end
+
+  // Read register after the bank mux. A particle below its class's least pT
+  // is cleared to an empty slot.
   for (genvar q = 0; q < QUARTERS; q++) begin : g_read
-    always_ff @(posedge clk) begin
-      beat_data[q*WORD_BITS +: WORD_BITS] <= sram_bank ? read_word[1][q] : read_word[0][q];
+    assign bank_word[q] = sram_bank ? read_word[1][q] : read_word[0][q];
+
+    for (genvar p = 0; p < 4; p++) begin : g_particle
+      localparam int BASE = p * PARTICLE_BITS;
+      logic [TYPE_BITS-1:0] particle_type;
+      logic [PT_BITS-1:0] particle_pt;
+      logic keep;
+
+      assign particle_type = bank_word[q][BASE + TYPE_LSB +: TYPE_BITS];
+      assign particle_pt = bank_word[q][BASE + PT_LSB +: PT_BITS];
+      assign keep = (particle_pt >= region_pt_min[particle_type*PT_BITS +: PT_BITS]);
+
+      always_ff @(posedge clk) begin
+        beat_data[q*WORD_BITS + BASE +: PARTICLE_BITS] <= {bank_word[q][BASE + PRESENT_BIT] & keep,
+                                                           bank_word[q][BASE +: PRESENT_BIT]};
+      end
     end
   end
 
--- a/rtl/iso_regs.sv
+++ b/rtl/iso_regs.sv
@@ -4,6 +4,7 @@
 (
   input  logic                               clk,
   input  logic                               clk_reg_rst_n,
+  input  logic                               scan_en,
   input  logic                               access_valid,
   input  logic                               access_write,
   input  logic [11:0]                        access_address,
@@ -15,7 +16,8 @@
   input  logic [2:0]                         status,
   input  logic [31:0]                        frame_errors,
   input  logic [31:0]                        regions,
-  output logic [CLASSES*THRESHOLD_BITS-1:0]  thresholds
+  output logic [CLASSES*THRESHOLD_BITS-1:0]  thresholds,
+  output logic [CLASSES*PT_BITS-1:0]         pt_min
 );
 
   // Register map
@@ -24,16 +26,20 @@
   localparam logic [11:0] FRAME_ERRORS_ADDRESS = 12'h002;
   localparam logic [11:0] REGIONS_ADDRESS = 12'h003;
   localparam logic [8:0] THRESHOLD_BLOCK = 9'h002;
-  localparam logic [31:0] ID_VALUE = 32'h4953_4F01;
+  localparam logic [8:0] PT_MIN_BLOCK = 9'h003;
+  localparam logic [31:0] ID_VALUE = 32'h4953_4F02;
   localparam logic [DR2_BITS-1:0] INNER_RESET = 15'd0;
   localparam logic [DR2_BITS-1:0] OUTER_RESET = 15'd4761;
 
   logic [THRESHOLD_BITS-1:0] threshold_registers [CLASSES];
   logic threshold_selected;
   logic [2:0] threshold_index;
+  logic [PT_BITS-1:0] pt_min_registers [CLASSES];
+  logic pt_min_selected;
 
-  // Decode the threshold block
+  // Decode the threshold and least pT blocks
   assign threshold_selected = (access_address[11:3] == THRESHOLD_BLOCK);
+  assign pt_min_selected = (access_address[11:3] == PT_MIN_BLOCK);
   assign threshold_index = access_address[2:0];
 
   // Threshold writes
@@ -47,12 +53,39 @@
     end
   end
 
+  // Least pT writes, one clock gate a class. The gates keep the new
+  // registers off the clock tree's leaves, whose other registers would
+  // otherwise take their clock later.
+  for (genvar c = 0; c < CLASSES; c++) begin : g_pt_min
+    logic pt_min_clk;
+    logic [PT_BITS-1:0] class_pt_min;
+
+    iso_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (!clk_reg_rst_n || (access_valid && access_write && pt_min_selected && threshold_index == c)),
+      .scan_en   (scan_en),
+      .gated_clk (pt_min_clk)
+    );
+
+    always_ff @(posedge pt_min_clk) begin
+      if (!clk_reg_rst_n) begin
+        class_pt_min <= '0;
+      end else begin
+        class_pt_min <= access_write_data[PT_BITS-1:0];
+      end
+    end
+
+    assign pt_min_registers[c] = class_pt_min;
+  end
+
   // Reads
   always_comb begin
     access_read_data = 32'd0;
     if (threshold_selected) begin
       access_read_data[30:16] = threshold_registers[threshold_index][29:15];
       access_read_data[14:0] = threshold_registers[threshold_index][14:0];
+    end else if (pt_min_selected) begin
+      access_read_data[PT_BITS-1:0] = pt_min_registers[threshold_index];
     end else begin
       case (access_address)
         ID_ADDRESS: access_read_data = ID_VALUE;
@@ -68,6 +101,7 @@
   always_comb begin
     for (int c = 0; c < CLASSES; c++) begin
       thresholds[c*THRESHOLD_BITS +: THRESHOLD_BITS] = threshold_registers[c];
+      pt_min[c*PT_BITS +: PT_BITS] = pt_min_registers[c];
     end
   end
 
--- a/rtl/iso_threshold_sender.sv
+++ b/rtl/iso_threshold_sender.sv
@@ -7,15 +7,18 @@
   input  logic                                scan_en,
 
   input  logic [CLASSES*THRESHOLD_BITS-1:0]   thresholds,
+  input  logic [CLASSES*PT_BITS-1:0]          pt_min,
 
   output logic                                threshold_valid,
   output logic [2:0]                          threshold_class,
-  output logic [THRESHOLD_BITS-1:0]           threshold_data
+  output logic [THRESHOLD_BITS-1:0]           threshold_data,
+  output logic [CLASSES*PT_BITS-1:0]          read_pt_min
 );
 
   logic [2:0] slot;
   logic snapshot_clk;
   logic [CLASSES*THRESHOLD_BITS-1:0] snapshot;
+  logic [CLASSES*PT_BITS-1:0] pt_min_snapshot;
 
   // Take all eight classes at one instant, so a tile never sees a mixture
   iso_clock_gate u_snapshot_gate (
@@ -29,6 +32,38 @@
     snapshot <= thresholds;
   end
 
+  // Least pT of each class, taken at the same instant as the thresholds, then
+  // copied five cycles later. A region whose first memory read is taken at or
+  // after that copy reaches the tiles' window test with this snapshot's
+  // thresholds, so the particle buffer tests it against this copy. One gate a
+  // class keeps each gated clock small enough to need no tree of its own.
+  for (genvar c = 0; c < CLASSES; c++) begin : g_class
+    logic snapshot_class_clk;
+    logic read_class_clk;
+
+    iso_clock_gate u_snapshot_gate (
+      .clk       (clk),
+      .enable    (slot == 3'd7),
+      .scan_en   (scan_en),
+      .gated_clk (snapshot_class_clk)
+    );
+
+    always_ff @(posedge snapshot_class_clk) begin
+      pt_min_snapshot[c*PT_BITS +: PT_BITS] <= pt_min[c*PT_BITS +: PT_BITS];
+    end
+
+    iso_clock_gate u_read_gate (
+      .clk       (clk),
+      .enable    (slot == 3'd4),
+      .scan_en   (scan_en),
+      .gated_clk (read_class_clk)
+    );
+
+    always_ff @(posedge read_class_clk) begin
+      read_pt_min[c*PT_BITS +: PT_BITS] <= pt_min_snapshot[c*PT_BITS +: PT_BITS];
+    end
+  end
+
   // Send one class a cycle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/iso_top.sv
+++ b/rtl/iso_top.sv
@@ -78,6 +78,8 @@
   logic [2:0] threshold_class;
   logic [THRESHOLD_BITS-1:0] threshold_data;
   logic [CLASSES*THRESHOLD_BITS-1:0] thresholds;
+  logic [CLASSES*PT_BITS-1:0] pt_min;
+  logic [CLASSES*PT_BITS-1:0] read_pt_min;
 
   logic [QUARTERS-1:0] tile_part_valid;
   logic [QUARTERS-1:0] tile_part_first;
@@ -162,6 +164,7 @@
   iso_part_buffer u_part_buffer (
     .clk           (clk),
     .rst_n         (compute_rst_n),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_bank    (write_bank),
     .write_address (write_address),
@@ -170,6 +173,7 @@
     .read_first    (read_first),
     .read_bank     (read_bank),
     .read_address  (read_address),
+    .read_pt_min   (read_pt_min),
     .beat_valid    (beat_valid),
     .beat_first    (beat_first),
     .beat_data     (beat_data)
@@ -218,9 +222,11 @@
     .rst_n           (compute_rst_n),
     .scan_en         (scan_en),
     .thresholds      (thresholds),
+    .pt_min          (pt_min),
     .threshold_valid (threshold_valid),
     .threshold_class (threshold_class),
-    .threshold_data  (threshold_data)
+    .threshold_data  (threshold_data),
+    .read_pt_min     (read_pt_min)
   );
 
   // Feeders, one per column
@@ -473,6 +479,7 @@
   iso_regs u_regs (
     .clk               (clk),
     .clk_reg_rst_n     (register_clk_rst_n),
+    .scan_en           (scan_en),
     .access_valid      (access_valid),
     .access_write      (access_write),
     .access_address    (access_address),
@@ -481,7 +488,8 @@
     .status            (status),
     .frame_errors      ({cand_frame_errors, part_frame_errors}),
     .regions           (regions),
-    .thresholds        (thresholds)
+    .thresholds        (thresholds),
+    .pt_min            (pt_min)
   );
 
   // Chains are stitched in layout
