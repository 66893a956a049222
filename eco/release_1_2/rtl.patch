Release 1.2 of the customer's card, RTL: ENC_CTRL[3] INDEX_FALLING and the top ID 0x48594D03.

diff -ru a/rtl/top/hymettus.sv b/rtl/top/hymettus.sv
--- a/rtl/top/hymettus.sv	2026-12-27 04:26:58.680111739 +0000
+++ b/rtl/top/hymettus.sv	2026-12-27 04:28:02.694002029 +0000
@@ -192,7 +192,7 @@
   logic [31:0]         encoder_count;
   logic [31:0]         encoder_index_count;
   logic [1:0]          encoder_status;
-  logic [2:0]          encoder_control;
+  logic [3:0]          encoder_control;
   logic                encoder_command_toggle;
   logic                encoder_clear_count;
   logic [1:0]          encoder_status_clear;
diff -ru a/rtl/top/top_encoder.sv b/rtl/top/top_encoder.sv
--- a/rtl/top/top_encoder.sv	2026-12-27 04:26:58.680457777 +0000
+++ b/rtl/top/top_encoder.sv	2026-12-27 04:28:02.694334528 +0000
@@ -5,7 +5,7 @@
   input  logic        encoder_a,
   input  logic        encoder_b,
   input  logic        encoder_index,
-  input  logic [2:0]  control,               // cfg domain: filter, reverse, clear on index
+  input  logic [3:0]  control,               // cfg domain: index falling, filter, reverse, clear on index
   input  logic        command_toggle,        // cfg domain
   input  logic        command_clear_count,   // cfg domain, held with the toggle
   input  logic [1:0]  command_status_clear,  // cfg domain, held with the toggle
@@ -17,6 +17,7 @@
   localparam int CLEAR_ON_INDEX = 0;
   localparam int REVERSE = 1;
   localparam int FILTER_ENABLE = 2;
+  localparam int INDEX_FALLING = 3;
 
   logic [2:0]  sample;                       // index, b, a
   logic [2:0]  history [0:2];
@@ -30,6 +31,8 @@
   logic        count_up;
   logic        quadrature_error;
   logic        index_rise;
+  logic        index_level;
+  logic        index_last;
   logic [2:0]  settle_count;
   logic        settled;
   logic        command_seen;
@@ -107,6 +110,11 @@
 
   assign settled = &settle_count;
 
+  // INDEX EDGE SELECT
+  // Both levels are inverted together, so a write of the bit alone never looks like an edge.
+  assign index_level = filtered[2] ^ control[INDEX_FALLING];
+  assign index_last = previous[2] ^ control[INDEX_FALLING];
+
   // X4 DECODE
   assign a_changed = filtered[0] ^ previous[0];
   assign b_changed = filtered[1] ^ previous[1];
@@ -121,7 +129,7 @@
       step <= settled & (a_changed ^ b_changed);
       count_up <= filtered[0] ^ previous[1] ^ control[REVERSE];
       quadrature_error <= settled & a_changed & b_changed;
-      index_rise <= settled & filtered[2] & ~previous[2];
+      index_rise <= settled & index_level & ~index_last;
     end
   end
 
diff -ru a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
--- a/rtl/top/top_registers.sv	2026-12-27 04:26:58.680660149 +0000
+++ b/rtl/top/top_registers.sv	2026-12-27 04:28:02.694186499 +0000
@@ -20,7 +20,7 @@
   input  logic [31:0]           encoder_count,         // core domain
   input  logic [31:0]           encoder_index_count,   // core domain
   input  logic [1:0]            encoder_status,        // core domain
-  output logic [2:0]            encoder_control,
+  output logic [3:0]            encoder_control,
   output logic                  encoder_command_toggle,
   output logic                  encoder_clear_count,
   output logic [1:0]            encoder_status_clear,
@@ -43,8 +43,8 @@
   localparam logic [9:0] ENC_IRQ_ENABLE_ADDRESS = 10'h00F;
   localparam logic [9:0] ENC_INDEX_COUNT_ADDRESS = 10'h010;
 
-  localparam logic [31:0] ID_VALUE = 32'h48594D02;
-  localparam logic [2:0] ENC_CTRL_RESET = 3'b100;
+  localparam logic [31:0] ID_VALUE = 32'h48594D03;
+  localparam logic [3:0] ENC_CTRL_RESET = 4'b0100;
 
   logic        write_strobe;
   logic        read_strobe;
@@ -75,7 +75,7 @@
         irq_enable <= access_wdata[5:0];
       end
       if (access_address == ENC_CTRL_ADDRESS) begin
-        encoder_control <= access_wdata[2:0];
+        encoder_control <= access_wdata[3:0];
       end
       if (access_address == ENC_IRQ_ENABLE_ADDRESS) begin
         encoder_irq_enable <= access_wdata[1:0];
@@ -183,7 +183,7 @@
       TIME_NOW_HI_ADDRESS:    read_data = time_now_high;
       EPOCH_ADDRESS:          read_data[EPOCH_BITS-1:0] = time_epoch;
       ENC_COUNT_ADDRESS:      read_data = encoder_count;
-      ENC_CTRL_ADDRESS:       read_data[2:0] = encoder_control;
+      ENC_CTRL_ADDRESS:       read_data[3:0] = encoder_control;
       ENC_STATUS_ADDRESS:     read_data[1:0] = encoder_status;
       ENC_IRQ_ENABLE_ADDRESS: read_data[1:0] = encoder_irq_enable;
       ENC_INDEX_COUNT_ADDRESS: read_data = encoder_index_count;
