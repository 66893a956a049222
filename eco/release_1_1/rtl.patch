diff -ru a/rtl/top/hymettus.sv b/rtl/top/hymettus.sv
--- a/rtl/top/hymettus.sv	2026-12-26 18:11:26.138000422 +0000
+++ b/rtl/top/hymettus.sv	2026-12-26 18:11:27.445615005 +0000
@@ -190,6 +190,7 @@
 
   // ENCODER
   logic [31:0]         encoder_count;
+  logic [31:0]         encoder_index_count;
   logic [1:0]          encoder_status;
   logic [2:0]          encoder_control;
   logic                encoder_command_toggle;
@@ -566,6 +567,7 @@
     .time_load_register     (time_load_register),
     .time_load_write        (time_load_write),
     .encoder_count          (encoder_count),
+    .encoder_index_count    (encoder_index_count),
     .encoder_status         (encoder_status),
     .encoder_control        (encoder_control),
     .encoder_command_toggle (encoder_command_toggle),
@@ -652,6 +654,7 @@
     .command_clear_count  (encoder_clear_count),
     .command_status_clear (encoder_status_clear),
     .count                (encoder_count),
+    .index_count          (encoder_index_count),
     .status               (encoder_status)
   );
 
diff -ru a/rtl/top/top_encoder.sv b/rtl/top/top_encoder.sv
--- a/rtl/top/top_encoder.sv	2026-12-26 18:11:26.137844269 +0000
+++ b/rtl/top/top_encoder.sv	2026-12-26 18:11:26.331121914 +0000
@@ -10,6 +10,7 @@
   input  logic        command_clear_count,   // cfg domain, held with the toggle
   input  logic [1:0]  command_status_clear,  // cfg domain, held with the toggle
   output logic [31:0] count,
+  output logic [31:0] index_count,
   output logic [1:0]  status
 );
 
@@ -174,6 +175,17 @@
     end
   end
 
+  // INDEX CAPTURE
+  // The capture takes this cycle's step and ignores the clear, so an index on an A or B edge reads the same as one
+  // between edges.
+  always_ff @(posedge core_clk) begin
+    if (!reset_n) begin
+      index_count <= '0;
+    end else if (index_rise) begin
+      index_count <= step ? count_next : count;
+    end
+  end
+
   // STATUS
   // An event wins over a clear of the same bit.
   always_ff @(posedge core_clk) begin
diff -ru a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
--- a/rtl/top/top_registers.sv	2026-12-26 18:11:26.137936953 +0000
+++ b/rtl/top/top_registers.sv	2026-12-26 18:11:26.331428347 +0000
@@ -18,6 +18,7 @@
   output logic [63:0]           time_load_register,
   output logic                  time_load_write,
   input  logic [31:0]           encoder_count,         // core domain
+  input  logic [31:0]           encoder_index_count,   // core domain
   input  logic [1:0]            encoder_status,        // core domain
   output logic [2:0]            encoder_control,
   output logic                  encoder_command_toggle,
@@ -40,8 +41,9 @@
   localparam logic [9:0] ENC_CTRL_ADDRESS = 10'h00D;
   localparam logic [9:0] ENC_STATUS_ADDRESS = 10'h00E;
   localparam logic [9:0] ENC_IRQ_ENABLE_ADDRESS = 10'h00F;
+  localparam logic [9:0] ENC_INDEX_COUNT_ADDRESS = 10'h010;
 
-  localparam logic [31:0] ID_VALUE = 32'h48594D01;
+  localparam logic [31:0] ID_VALUE = 32'h48594D02;
   localparam logic [2:0] ENC_CTRL_RESET = 3'b100;
 
   logic        write_strobe;
@@ -184,6 +186,7 @@
       ENC_CTRL_ADDRESS:       read_data[2:0] = encoder_control;
       ENC_STATUS_ADDRESS:     read_data[1:0] = encoder_status;
       ENC_IRQ_ENABLE_ADDRESS: read_data[1:0] = encoder_irq_enable;
+      ENC_INDEX_COUNT_ADDRESS: read_data = encoder_index_count;
       default:                read_data = '0;
     endcase
   end
