Final revision of the camera: a second window and 2:1 binning in the write-packing path.

The register unit adds WINDOW1_FIRST, WINDOW1_LAST and WINDOW_CTRL[2:1], sorts the enabled windows by first
column and loads the line settings one edge after the window registers. The parser takes the stored count and
errors from the line settings, the unpacker keeps lanes by four column distances, averages pairs with a
previous-pixel register and compacts kept lanes with gaps, and the ID reads 0x43414D02. The specification's
final revision section describes it. Apply with patch -p1 at the project's root.

diff -ruN a/rtl/camera/camera.sv b/rtl/camera/camera.sv
--- a/rtl/camera/camera.sv	2026-12-26 07:09:52.186480285 +0000
+++ b/rtl/camera/camera.sv	2026-12-26 07:09:52.191318437 +0000
@@ -112,8 +112,12 @@
   logic [31:0]         beat_data;
   logic                line_accepted;
   logic                line_mono12;
-  logic [13:0]         keep_first;
-  logic [13:0]         keep_last;
+  logic                line_binned;
+  logic                bounds_load;
+  logic [13:0]         bound_left_first;
+  logic [13:0]         bound_left_last;
+  logic [13:0]         bound_right_first;
+  logic [13:0]         bound_right_last;
   logic                tag_allocate;
   logic                tag_release;
   logic [TAG_BITS-1:0] tag_fields;
@@ -126,9 +130,16 @@
   logic                event_window;
   logic                event_no_space;
   logic                enable;
-  logic                window_enable;
-  logic [13:0]         window_first;
-  logic [13:0]         window_last;
+  logic [13:0]         settings_left_first;
+  logic [13:0]         settings_left_last;
+  logic [13:0]         settings_right_first;
+  logic [13:0]         settings_right_last;
+  logic [13:0]         settings_skipped;
+  logic [13:0]         settings_end_count;
+  logic                settings_error;
+  logic                settings_binned;
+  logic                settings_two_windows;
+  logic                settings_windowed;
   logic                tag_pop;
 
   camera_parser u_parser (
@@ -143,10 +154,17 @@
     .time_valid     (time_valid_q),
     .time_epoch     (time_epoch_q),
     .encoder_count  (encoder_count_q),
-    .enable         (enable),
-    .window_enable  (window_enable),
-    .window_first   (window_first),
-    .window_last    (window_last),
+    .enable               (enable),
+    .settings_left_first  (settings_left_first),
+    .settings_left_last   (settings_left_last),
+    .settings_right_first (settings_right_first),
+    .settings_right_last  (settings_right_last),
+    .settings_skipped     (settings_skipped),
+    .settings_end_count   (settings_end_count),
+    .settings_error       (settings_error),
+    .settings_binned      (settings_binned),
+    .settings_two_windows (settings_two_windows),
+    .settings_windowed    (settings_windowed),
     .row_read       (row_grant_q),
     .tag_pop        (tag_pop),
     .beat_valid     (beat_valid),
@@ -156,8 +174,12 @@
     .beat_data      (beat_data),
     .line_accepted  (line_accepted),
     .line_mono12    (line_mono12),
-    .keep_first     (keep_first),
-    .keep_last      (keep_last),
+    .line_binned    (line_binned),
+    .bounds_load       (bounds_load),
+    .bound_left_first  (bound_left_first),
+    .bound_left_last   (bound_left_last),
+    .bound_right_first (bound_right_first),
+    .bound_right_last  (bound_right_last),
     .tag_allocate   (tag_allocate),
     .tag_release    (tag_release),
     .tag_fields     (tag_fields),
@@ -187,8 +209,12 @@
     .beat_data     (beat_data),
     .line_accepted (line_accepted),
     .line_mono12   (line_mono12),
-    .keep_first    (keep_first),
-    .keep_last     (keep_last),
+    .line_binned   (line_binned),
+    .bounds_load       (bounds_load),
+    .bound_left_first  (bound_left_first),
+    .bound_left_last   (bound_left_last),
+    .bound_right_first (bound_right_first),
+    .bound_right_last  (bound_right_last),
     .pixel_end     (pixel_end),
     .pixel_drop    (pixel_drop),
     .pixel_count   (pixel_count),
@@ -196,6 +222,9 @@
   );
 
   // PACKER AND WRITE BUFFER
+  // The end of the reserved rows follows from the read pointer and the free rows, for the check that
+  // every line writes exactly the rows it reserved.
+  logic [10:0] reserved_end;
   logic        write_valid;
   logic [9:0]  write_row;
   logic [95:0] write_data;
@@ -211,6 +240,7 @@
     .pixel_drop    (pixel_drop),
     .pixel_count   (pixel_count),
     .pixel_data    (pixel_data),
+    .reserved_end  (reserved_end),
     .write_valid   (write_valid),
     .write_row     (write_row),
     .write_data    (write_data),
@@ -222,6 +252,8 @@
   // LINE BUFFER
   logic [10:0] read_pointer;
 
+  assign reserved_end = read_pointer + 11'(BUFFER_ROWS) - free_rows;
+
   camera_line_buffer u_line_buffer (
     .clk          (core_clk),
     .reset_n      (reset_n),
@@ -276,10 +308,17 @@
     .event_window    (event_window),
     .tags_queued     (tags_queued),
     .free_rows       (free_rows),
-    .enable          (enable),
-    .window_enable   (window_enable),
-    .window_first    (window_first),
-    .window_last     (window_last)
+    .enable               (enable),
+    .settings_left_first  (settings_left_first),
+    .settings_left_last   (settings_left_last),
+    .settings_right_first (settings_right_first),
+    .settings_right_last  (settings_right_last),
+    .settings_skipped     (settings_skipped),
+    .settings_end_count   (settings_end_count),
+    .settings_error       (settings_error),
+    .settings_binned      (settings_binned),
+    .settings_two_windows (settings_two_windows),
+    .settings_windowed    (settings_windowed)
   );
 
   // READ ORDER CHECK
diff -ruN a/rtl/camera/camera_packer.sv b/rtl/camera/camera_packer.sv
--- a/rtl/camera/camera_packer.sv	2026-12-26 07:09:52.186663718 +0000
+++ b/rtl/camera/camera_packer.sv	2026-12-26 07:09:52.191475822 +0000
@@ -8,6 +8,7 @@
   input  logic        pixel_drop,
   input  logic [2:0]  pixel_count,
   input  logic [47:0] pixel_data,
+  input  logic [10:0] reserved_end,    // row after the newest reserved line, for the row count check
 
   output logic        write_valid,
   output logic [9:0]  write_row,
@@ -201,6 +202,15 @@
     end
   end
 
+  // A line reaches the packer before the next line's reservation is applied, so at its end the
+  // rows written must meet the reserved end: ceil(n / 8) rows for n stored pixels.
+  always_ff @(posedge clk) begin
+    if (checks_on && reset_n && pixel_end && !pixel_drop) begin
+      assert (pack_row_next == reserved_end)
+        else $error("line ends at row %0d, its reservation at row %0d", pack_row_next, reserved_end);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       committed_end <= 11'd0;
diff -ruN a/rtl/camera/camera_parser.sv b/rtl/camera/camera_parser.sv
--- a/rtl/camera/camera_parser.sv	2026-12-26 07:09:52.186739510 +0000
+++ b/rtl/camera/camera_parser.sv	2026-12-26 07:09:52.191551293 +0000
@@ -16,9 +16,16 @@
   input  logic [31:0]           encoder_count,
 
   input  logic                  enable,
-  input  logic                  window_enable,
-  input  logic [13:0]           window_first,
-  input  logic [13:0]           window_last,
+  input  logic [13:0]           settings_left_first,
+  input  logic [13:0]           settings_left_last,
+  input  logic [13:0]           settings_right_first,
+  input  logic [13:0]           settings_right_last,
+  input  logic [13:0]           settings_skipped,
+  input  logic [13:0]           settings_end_count,
+  input  logic                  settings_error,
+  input  logic                  settings_binned,
+  input  logic                  settings_two_windows,
+  input  logic                  settings_windowed,
 
   input  logic                  row_read,
   input  logic                  tag_pop,
@@ -30,8 +37,12 @@
   output logic [31:0]           beat_data,
   output logic                  line_accepted,   // admission result of the newest line
   output logic                  line_mono12,
-  output logic [13:0]           keep_first,
-  output logic [13:0]           keep_last,
+  output logic                  line_binned,
+  output logic                  bounds_load,     // header edge: distances take the bounds below
+  output logic [13:0]           bound_left_first,
+  output logic [13:0]           bound_left_last,
+  output logic [13:0]           bound_right_first,
+  output logic [13:0]           bound_right_last,
 
   output logic                  tag_allocate,
   output logic                  tag_release,
@@ -93,47 +104,43 @@
   assign header_valid = header_beat && enable && sync_ok && format_ok && width_ok;
 
   // LINE GEOMETRY
+  // The stored count is X - K, or floor(X / 2) - K - c when binned, with X the right window's end
+  // clipped to the width and c set when X is even and the right window starts on an odd column.
+  // Both ends of X are worked out in parallel and the clip picks one. The pick is an AND-OR, so
+  // that synthesis does not share one adder behind the clip compare.
   logic        window_clipped;
+  logic        window_outside;
   logic        window_error;
-  logic [13:0] width_minus_first;
-  logic [13:0] window_span;
+  logic [13:0] clipped_last;
+  logic [13:0] width_count;
+  logic        width_borrow;
+  logic        window_borrow;
+  logic [13:0] width_pixels;
+  logic [13:0] window_pixels;
   logic [13:0] stored_pixels;
-  logic [13:0] stored_first;
-  logic [13:0] stored_last;
   logic [10:0] mono10_beats;
   logic [10:0] mono12_beats;
   logic [10:0] expected_beats;
 
-  // The span and the order of the window bounds depend on registers only, so they are
-  // precomputed one cycle ahead. The bounds and the enable are registered with them, and a
-  // header uses only this set, so that a window write never meets a header half applied.
-  logic        window_reversed;
-  logic        window_enable_q;
-  logic [13:0] window_first_q;
-  logic [13:0] window_last_q;
-
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      window_span <= 14'd1;
-      window_reversed <= 1'b0;
-      window_enable_q <= 1'b0;
-      window_first_q <= 14'd0;
-      window_last_q <= 14'd0;
-    end else begin
-      window_span <= window_last - window_first + 14'd1;
-      window_reversed <= window_first > window_last;
-      window_enable_q <= window_enable;
-      window_first_q <= window_first;
-      window_last_q <= window_last;
-    end
-  end
-
-  assign window_clipped = window_last_q >= width;
-  assign window_error = window_enable_q && (window_reversed || window_first_q >= width);
-  assign width_minus_first = width - window_first_q;
-  assign stored_pixels = !window_enable_q ? width : window_clipped ? width_minus_first : window_span;
-  assign stored_first = window_enable_q ? window_first_q : 14'd0;
-  assign stored_last = (window_enable_q && !window_clipped) ? window_last_q : width - 14'd1;
+  assign window_clipped = settings_right_last >= width;
+  assign window_outside = settings_right_first >= width;
+  assign window_error = settings_error || window_outside;
+  assign clipped_last = window_clipped ? width - 14'd1 : settings_right_last;
+
+  assign width_count = settings_binned ? {1'b0, width[13:1]} : width;
+  assign width_borrow = settings_binned && !width[0] && settings_right_first[0];
+  assign window_borrow = settings_binned && settings_right_last[0] && settings_right_first[0];
+  assign width_pixels = width_count + ~settings_skipped + {13'd0, !width_borrow};
+  assign window_pixels = settings_end_count + ~settings_skipped + {13'd0, !window_borrow};
+  assign stored_pixels = ({14{window_clipped}} & width_pixels) | ({14{!window_clipped}} & window_pixels);
+
+  // Column bounds for the unpacker. Only a lone window can reach past the line, so the left
+  // pair takes the clipped last column unless two windows apply.
+  assign bounds_load = header_valid;
+  assign bound_left_first = settings_left_first;
+  assign bound_left_last = settings_two_windows ? settings_left_last : clipped_last;
+  assign bound_right_first = settings_right_first;
+  assign bound_right_last = clipped_last;
 
   // Beats are ceil(width * 10 / 32) or ceil(width * 12 / 32), reduced to 5/16 and 3/8.
   assign mono10_beats = 11'(({width, 2'b00} + {2'b00, width} + 16'd15) >> 4);
@@ -141,6 +148,8 @@
   assign expected_beats = header_mono12 ? mono12_beats : mono10_beats;
 
   // ADMISSION
+  // A line that keeps no pixel, which binning alone can cause, is a window error.
+  logic context_empty;
   logic space_ok;
   logic tag_space_ok;
   logic admit_reject_window;
@@ -151,10 +160,13 @@
 
   assign space_ok = context_pixels <= {free_rows, 3'b000};
   assign tag_space_ok = tags_used < 5'(TAG_ENTRIES);
-  assign admit_reject_window = admission_pending && context_window_error;
-  assign admit_reject_space = admission_pending && !context_window_error && !(space_ok && tag_space_ok);
+  assign context_empty = context_pixels == 14'd0;
+  assign admit_reject_window = admission_pending && (context_window_error || context_empty);
+  assign admit_reject_space = admission_pending && !context_window_error && !context_empty
+    && !(space_ok && tag_space_ok);
   assign admit_reject = admit_reject_window || admit_reject_space;
-  assign admit_pass = admission_pending && !context_window_error && space_ok && tag_space_ok && !admission_short;
+  assign admit_pass = admission_pending && !context_window_error && !context_empty && space_ok && tag_space_ok
+    && !admission_short;
   // A header beat with tlast opens no line and reserves nothing. It still goes through
   // admission, so that a window or space drop counts ahead of the short line.
   assign admit_short = admission_short && !admit_reject;
@@ -284,12 +296,11 @@
     context_encoder <= encoder_count;
     context_epoch <= time_epoch;
     context_time_invalid <= !time_valid;
-    context_windowed <= window_enable_q;
+    context_windowed <= settings_windowed;
     context_window_error <= window_error;
     context_pixels <= stored_pixels;
     line_mono12 <= header_mono12;
-    keep_first <= stored_first;
-    keep_last <= stored_last;
+    line_binned <= settings_binned;
   end
 
   always_comb begin
@@ -301,6 +312,7 @@
     tag_fields[TAG_STATUS_LSB + STATUS_TIME_INVALID] = context_time_invalid;
     tag_fields[TAG_STATUS_LSB + STATUS_MONO12] = line_mono12;
     tag_fields[TAG_STATUS_LSB + STATUS_WINDOWED] = context_windowed;
+    tag_fields[TAG_STATUS_LSB + STATUS_BINNED] = line_binned;
   end
 
   // BEAT AND EVENT REGISTERS
diff -ruN a/rtl/camera/camera_registers.sv b/rtl/camera/camera_registers.sv
--- a/rtl/camera/camera_registers.sv	2026-12-26 07:09:52.186816594 +0000
+++ b/rtl/camera/camera_registers.sv	2026-12-26 07:09:52.191691155 +0000
@@ -1,4 +1,4 @@
-// Camera register file, error counters and interrupt.
+// Camera register file, line settings, error counters and interrupt.
 module camera_registers (
   input  logic        clk,
   input  logic        reset_n,
@@ -24,9 +24,16 @@
   input  logic [10:0] free_rows,
 
   output logic        enable,
-  output logic        window_enable,
-  output logic [13:0] window_first,
-  output logic [13:0] window_last
+  output logic [13:0] settings_left_first,
+  output logic [13:0] settings_left_last,
+  output logic [13:0] settings_right_first,
+  output logic [13:0] settings_right_last,
+  output logic [13:0] settings_skipped,     // K of the stored count
+  output logic [13:0] settings_end_count,   // right last + 1, halved when binned
+  output logic        settings_error,
+  output logic        settings_binned,
+  output logic        settings_two_windows,
+  output logic        settings_windowed
 );
 
   localparam logic [9:0] ADDRESS_CTRL = 10'h000;
@@ -36,9 +43,12 @@
   localparam logic [9:0] ADDRESS_WINDOW0_FIRST = 10'h004;
   localparam logic [9:0] ADDRESS_WINDOW0_LAST = 10'h005;
   localparam logic [9:0] ADDRESS_WINDOW_CTRL = 10'h006;
+  localparam logic [9:0] ADDRESS_WINDOW1_FIRST = 10'h007;
+  localparam logic [9:0] ADDRESS_WINDOW1_LAST = 10'h008;
   localparam logic [9:0] ADDRESS_COUNTERS = 10'h010;
   localparam logic [9:0] ADDRESS_ID = 10'h020;
-  localparam logic [31:0] CAMERA_ID = 32'h43414D01;
+  localparam logic [31:0] CAMERA_ID = 32'h43414D02;
+  localparam logic [13:0] LAST_COLUMN = 14'h3FFF;
   localparam int COUNTERS = 8;
 
   logic write;
@@ -48,13 +58,23 @@
   assign read = request_valid && !request_write;
 
   // CONFIGURATION
-  logic config_write;
-  logic config_clock;
-  logic [3:0] irq_enable;
-
-  assign config_write = write && (request_address == ADDRESS_CTRL || request_address == ADDRESS_IRQ_ENABLE
-    || request_address == ADDRESS_WINDOW0_FIRST || request_address == ADDRESS_WINDOW0_LAST
-    || request_address == ADDRESS_WINDOW_CTRL);
+  logic        config_write;
+  logic        window_write;
+  logic        config_clock;
+  logic [3:0]  irq_enable;
+  logic [13:0] window_first;            // window 0
+  logic [13:0] window_last;
+  logic        window_enable;
+  logic [13:0] window1_first;
+  logic [13:0] window1_last;
+  logic        window1_enable;
+  logic        binning_enable;
+
+  assign window_write = write && (request_address == ADDRESS_WINDOW0_FIRST
+    || request_address == ADDRESS_WINDOW0_LAST || request_address == ADDRESS_WINDOW_CTRL
+    || request_address == ADDRESS_WINDOW1_FIRST || request_address == ADDRESS_WINDOW1_LAST);
+  assign config_write = window_write || (write && (request_address == ADDRESS_CTRL
+    || request_address == ADDRESS_IRQ_ENABLE));
 
   clock_gate u_config_gate (
     .clk         (clk),
@@ -70,18 +90,192 @@
       window_first <= 14'd0;
       window_last <= 14'd0;
       window_enable <= 1'b0;
+      window1_first <= 14'd0;
+      window1_last <= 14'd0;
+      window1_enable <= 1'b0;
+      binning_enable <= 1'b0;
     end else begin
       case (request_address)
         ADDRESS_CTRL:          enable <= request_data[0];
         ADDRESS_IRQ_ENABLE:    irq_enable <= request_data[3:0];
         ADDRESS_WINDOW0_FIRST: window_first <= request_data[13:0];
         ADDRESS_WINDOW0_LAST:  window_last <= request_data[13:0];
-        ADDRESS_WINDOW_CTRL:   window_enable <= request_data[0];
+        ADDRESS_WINDOW_CTRL: begin
+          window_enable <= request_data[0];
+          window1_enable <= request_data[1];
+          binning_enable <= request_data[2];
+        end
+        ADDRESS_WINDOW1_FIRST: window1_first <= request_data[13:0];
+        ADDRESS_WINDOW1_LAST:  window1_last <= request_data[13:0];
         default:               ;
       endcase
     end
   end
 
+  // LINE SETTINGS
+  // Headers read only these registers, which follow the window registers one cycle later, so a
+  // header never sees part of a window write. The enabled windows are sorted by first column.
+  // With one window both pairs are that window, and with none both cover every column.
+  logic        two_windows;
+  logic        window1_left;
+  logic        window0_reaches;            // window 0's last at or past window 1's first
+  logic        window1_reaches;
+  logic        windows_overlap;
+  logic [13:0] left_first;
+  logic [13:0] left_last;
+  logic [13:0] right_first;
+  logic [13:0] right_last;
+  logic [14:0] right_end;
+  logic [13:0] end_count;
+  logic [13:0] single_first;
+  logic [13:0] single_skipped;
+  logic [13:0] window0_left_plain;
+  logic [13:0] window0_left_halved;
+  logic [13:0] window0_left_skipped;
+  logic [13:0] window1_left_plain;
+  logic [13:0] window1_left_halved;
+  logic [13:0] window1_left_skipped;
+  logic [13:0] skipped;
+  logic        error;
+
+  assign two_windows = window_enable && window1_enable;
+  assign window1_left = window1_first < window_first;
+  assign window0_reaches = window_last >= window1_first;
+  assign window1_reaches = window1_last >= window_first;
+  assign windows_overlap = (window1_left && window1_reaches) || (!window1_left && window0_reaches);
+
+  always_comb begin
+    if (two_windows && window1_left) begin
+      left_first = window1_first;
+      left_last = window1_last;
+      right_first = window_first;
+      right_last = window_last;
+    end else if (two_windows) begin
+      left_first = window_first;
+      left_last = window_last;
+      right_first = window1_first;
+      right_last = window1_last;
+    end else if (window_enable) begin
+      left_first = window_first;
+      left_last = window_last;
+      right_first = window_first;
+      right_last = window_last;
+    end else if (window1_enable) begin
+      left_first = window1_first;
+      left_last = window1_last;
+      right_first = window1_first;
+      right_last = window1_last;
+    end else begin
+      left_first = 14'd0;
+      left_last = LAST_COLUMN;
+      right_first = 14'd0;
+      right_last = LAST_COLUMN;
+    end
+  end
+
+  // The right window's end as a pixel count, for headers whose line it does not reach.
+  assign right_end = {1'b0, right_last} + 15'd1;
+  assign end_count = binning_enable ? right_end[14:1] : right_end[13:0];
+
+  // K = f - p with p pixels from the left window, or floor(f / 2) - floor(p / 2) when binned. It is
+  // formed for both orders of two windows and with and without binning, so that the sort compare
+  // and the binning bit only select. The selects are AND-OR, which keeps synthesis from sharing one
+  // adder behind them.
+  function automatic logic [13:0] two_window_skipped(logic [13:0] first, logic [13:0] before_first,
+                                                     logic [13:0] before_last, logic binned);
+    logic [13:0] base;
+    logic [13:0] offset;
+    logic [13:0] limit;
+    logic        carry;
+    // f + first + ~last, or the same with halves and a carry unless last is odd and first even
+    base = binned ? {1'b0, first[13:1]} : first;
+    offset = binned ? {1'b0, before_first[13:1]} : before_first;
+    limit = binned ? {1'b1, ~before_last[13:1]} : ~before_last;
+    carry = binned && !(before_last[0] && !before_first[0]);
+    return base + offset + limit + {13'd0, carry};
+  endfunction
+
+  assign window0_left_plain = two_window_skipped(window1_first, window_first, window_last, 1'b0);
+  assign window0_left_halved = two_window_skipped(window1_first, window_first, window_last, 1'b1);
+  assign window1_left_plain = two_window_skipped(window_first, window1_first, window1_last, 1'b0);
+  assign window1_left_halved = two_window_skipped(window_first, window1_first, window1_last, 1'b1);
+  assign window0_left_skipped = ({14{!binning_enable}} & window0_left_plain)
+    | ({14{binning_enable}} & window0_left_halved);
+  assign window1_left_skipped = ({14{!binning_enable}} & window1_left_plain)
+    | ({14{binning_enable}} & window1_left_halved);
+  assign single_first = window_enable ? window_first : window1_enable ? window1_first : 14'd0;
+  assign single_skipped = binning_enable ? {1'b0, single_first[13:1]} : single_first;
+  assign skipped = ({14{!two_windows}} & single_skipped)
+    | ({14{two_windows && window1_left}} & window1_left_skipped)
+    | ({14{two_windows && !window1_left}} & window0_left_skipped);
+
+  assign error = (window_enable && window_last < window_first) || (window1_enable && window1_last < window1_first)
+    || (two_windows && windows_overlap);
+
+  logic window_written;
+  logic settings_clock;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      window_written <= 1'b0;
+    end else begin
+      window_written <= window_write;
+    end
+  end
+
+  clock_gate u_settings_gate (
+    .clk         (clk),
+    .enable      (window_written || !reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (settings_clock)
+  );
+
+  always_ff @(posedge settings_clock) begin
+    if (!reset_n) begin
+      settings_left_first <= 14'd0;
+      settings_left_last <= LAST_COLUMN;
+      settings_right_first <= 14'd0;
+      settings_right_last <= LAST_COLUMN;
+      settings_skipped <= 14'd0;
+      settings_end_count <= 14'd0;
+      settings_error <= 1'b0;
+      settings_binned <= 1'b0;
+      settings_two_windows <= 1'b0;
+      settings_windowed <= 1'b0;
+    end else begin
+      settings_left_first <= left_first;
+      settings_left_last <= left_last;
+      settings_right_first <= right_first;
+      settings_right_last <= right_last;
+      settings_skipped <= skipped;
+      settings_end_count <= end_count;
+      settings_error <= error;
+      settings_binned <= binning_enable;
+      settings_two_windows <= two_windows;
+      settings_windowed <= window_enable || window1_enable;
+    end
+  end
+
+  // SETTINGS CHECK
+  logic checks_on;
+
+  assertion_enable u_assertion_enable (
+    .clock     (clk),
+    .reset_n   (reset_n),
+    .checks_on (checks_on)
+  );
+
+  property settings_follow_windows;
+    @(posedge clk) disable iff (!reset_n || !checks_on)
+      {settings_left_first, settings_left_last, settings_right_first, settings_right_last, settings_skipped,
+       settings_end_count, settings_error, settings_binned, settings_two_windows, settings_windowed}
+      == $past({left_first, left_last, right_first, right_last, skipped, end_count, error, binning_enable,
+                two_windows, window_enable || window1_enable});
+  endproperty
+
+  assert property (settings_follow_windows)
+    else $error("line settings differ from the window registers of the cycle before");
+
   // INTERRUPT STATUS
   // A new event wins over a clear of the same bit in the same cycle.
   logic [3:0] irq_status;
@@ -157,7 +351,9 @@
       ADDRESS_IRQ_ENABLE:    read_data[3:0] = irq_enable;
       ADDRESS_WINDOW0_FIRST: read_data[13:0] = window_first;
       ADDRESS_WINDOW0_LAST:  read_data[13:0] = window_last;
-      ADDRESS_WINDOW_CTRL:   read_data[0] = window_enable;
+      ADDRESS_WINDOW_CTRL:   read_data[2:0] = {binning_enable, window1_enable, window_enable};
+      ADDRESS_WINDOW1_FIRST: read_data[13:0] = window1_first;
+      ADDRESS_WINDOW1_LAST:  read_data[13:0] = window1_last;
       ADDRESS_ID:            read_data = CAMERA_ID;
       default: begin
         if (request_address[9:3] == ADDRESS_COUNTERS[9:3]) begin
diff -ruN a/rtl/camera/camera_unpacker.sv b/rtl/camera/camera_unpacker.sv
--- a/rtl/camera/camera_unpacker.sv	2026-12-26 07:09:52.187240718 +0000
+++ b/rtl/camera/camera_unpacker.sv	2026-12-26 07:09:52.191839633 +0000
@@ -1,4 +1,4 @@
-// Mono10p and Mono12p unpacking to pixels, column window and lane compaction.
+// Mono10p and Mono12p unpacking to pixels, column windows, pair averages and lane compaction.
 module camera_unpacker (
   input  logic        clk,
   input  logic        reset_n,
@@ -10,8 +10,12 @@
   input  logic [31:0] beat_data,
   input  logic        line_accepted,
   input  logic        line_mono12,
-  input  logic [13:0] keep_first,
-  input  logic [13:0] keep_last,
+  input  logic        line_binned,
+  input  logic        bounds_load,
+  input  logic [13:0] bound_left_first,
+  input  logic [13:0] bound_left_last,
+  input  logic [13:0] bound_right_first,
+  input  logic [13:0] bound_right_last,
 
   output logic        pixel_end,
   output logic        pixel_drop,
@@ -22,7 +26,6 @@
   // UNPACK STAGE
   logic [2:0]  carry_code;              // carried bits = 2 x code
   logic [7:0]  carry_bits;
-  logic [13:0] lane_index [4];          // line pixel index of each lane
   logic        take_beat;
   logic [39:0] stream;
   logic [11:0] unpacked [4];
@@ -63,11 +66,97 @@
     end
   end
 
-  // Window 0 only. A second window adds its own compare pair here.
+  // COLUMN DISTANCES
+  // Signed distances from lane 0's column to the four bounds, in place of a column per lane. The
+  // header's load wins over the last decrement of the line before.
+  logic [13:0] distance_left_first;
+  logic [13:0] distance_left_last;
+  logic [13:0] distance_right_first;
+  logic [13:0] distance_right_last;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      distance_left_first <= 14'd0;
+      distance_left_last <= 14'd0;
+      distance_right_first <= 14'd0;
+      distance_right_last <= 14'd0;
+    end else if (bounds_load) begin
+      distance_left_first <= bound_left_first;
+      distance_left_last <= bound_left_last;
+      distance_right_first <= bound_right_first;
+      distance_right_last <= bound_right_last;
+    end else if (take_beat) begin
+      distance_left_first <= distance_left_first - 14'(unpacked_count);
+      distance_left_last <= distance_left_last - 14'(unpacked_count);
+      distance_right_first <= distance_right_first - 14'(unpacked_count);
+      distance_right_last <= distance_right_last - 14'(unpacked_count);
+    end
+  end
+
+  // First bound at or left of the lane: negative, or a small distance no larger than the lane.
+  function automatic logic from_bound(logic [13:0] distance, logic [1:0] lane);
+    return distance[13] || (distance[12:2] == 11'd0 && distance[1:0] <= lane);
+  endfunction
+
+  // Last bound at or right of the lane.
+  function automatic logic to_bound(logic [13:0] distance, logic [1:0] lane);
+    return !distance[13] && (distance[12:2] != 11'd0 || distance[1:0] >= lane);
+  endfunction
+
+  // WINDOW AND PAIR SELECT
+  // Each lane takes the pair parity of the one window that holds it. Binned, only the second pixel
+  // of a pair is kept, and it carries the pair's average, so an unpaired last pixel drops itself.
+  logic [3:0] in_left;
+  logic [3:0] in_right;
+  logic [3:0] second_left;
+  logic [3:0] second_right;
+
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
-      lane_keep[lane] = 3'(lane) < unpacked_count && lane_index[lane] >= keep_first
-        && lane_index[lane] <= keep_last;
+      in_left[lane] = from_bound(distance_left_first, 2'(lane)) && to_bound(distance_left_last, 2'(lane));
+      in_right[lane] = from_bound(distance_right_first, 2'(lane)) && to_bound(distance_right_last, 2'(lane));
+      second_left[lane] = 1'(lane) != distance_left_first[0];
+      second_right[lane] = 1'(lane) != distance_right_first[0];
+      if (line_binned) begin
+        lane_keep[lane] = 3'(lane) < unpacked_count
+          && ((in_left[lane] && second_left[lane]) || (in_right[lane] && second_right[lane]));
+      end else begin
+        lane_keep[lane] = 3'(lane) < unpacked_count && (in_left[lane] || in_right[lane]);
+      end
+    end
+  end
+
+  // PAIR AVERAGES
+  // Lane 0 pairs with the last pixel of the previous beat taken, held across idle cycles. Lane 0 of
+  // a line's first beat is never a second pixel, so the value left by the line before is not used.
+  logic [11:0] previous_pixel;
+  logic [11:0] last_pixel;
+  logic [11:0] pair_first [4];
+  logic [12:0] pair_sum [4];
+  logic [11:0] lane_pixel [4];
+
+  always_comb begin
+    case (unpacked_count)
+      3'd4:    last_pixel = unpacked[3];
+      3'd3:    last_pixel = unpacked[2];
+      default: last_pixel = unpacked[1];
+    endcase
+  end
+
+  always_comb begin
+    pair_first[0] = previous_pixel;
+    for (int lane = 1; lane < 4; lane++) begin
+      pair_first[lane] = unpacked[lane - 1];
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      pair_sum[lane] = {1'b0, pair_first[lane]} + {1'b0, unpacked[lane]} + 13'd1;
+      lane_pixel[lane] = line_binned ? pair_sum[lane][12:1] : unpacked[lane];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (take_beat) begin
+      previous_pixel <= last_pixel;
     end
   end
 
@@ -81,9 +170,6 @@
     if (!reset_n) begin
       carry_code <= 3'd0;
       carry_bits <= 8'd0;
-      for (int lane = 0; lane < 4; lane++) begin
-        lane_index[lane] <= 14'(lane);
-      end
       unpack_valid <= 1'b0;
       unpack_end <= 1'b0;
       unpack_drop <= 1'b0;
@@ -91,15 +177,9 @@
     end else begin
       if (beat_start) begin
         carry_code <= 3'd0;
-        for (int lane = 0; lane < 4; lane++) begin
-          lane_index[lane] <= 14'(lane);
-        end
       end else if (take_beat) begin
         carry_code <= carry_code_next;
         carry_bits <= beat_data[31:24];
-        for (int lane = 0; lane < 4; lane++) begin
-          lane_index[lane] <= lane_index[lane] + 14'(unpacked_count);
-        end
       end
       unpack_valid <= take_beat;
       unpack_end <= beat_end && line_accepted;
@@ -109,26 +189,26 @@
   end
 
   always_ff @(posedge clk) begin
-    unpack_pixels <= unpacked;
+    unpack_pixels <= lane_pixel;
   end
 
   // COMPACTION STAGE
-  logic [1:0]  first_lane;
+  // Kept lanes can have gaps where two windows meet or pairs are binned. Each goes to the lane
+  // given by the number of kept lanes below it.
+  logic [1:0]  rank [4];
   logic [2:0]  kept_count;
   logic [11:0] compact [4];
 
   always_comb begin
-    casez (unpack_keep)
-      4'b???1: first_lane = 2'd0;
-      4'b??10: first_lane = 2'd1;
-      4'b?100: first_lane = 2'd2;
-      default: first_lane = 2'd3;
-    endcase
-    kept_count = 3'(unpack_keep[0]) + 3'(unpack_keep[1]) + 3'(unpack_keep[2]) + 3'(unpack_keep[3]);
+    rank[0] = 2'd0;
+    for (int lane = 1; lane < 4; lane++) begin
+      rank[lane] = rank[lane - 1] + 2'(unpack_keep[lane - 1]);
+    end
+    kept_count = 3'(rank[3]) + 3'(unpack_keep[3]);
     for (int lane = 0; lane < 4; lane++) begin
       compact[lane] = 12'd0;
       for (int source = 0; source < 4; source++) begin
-        if (source - lane == int'(first_lane)) begin
+        if (unpack_keep[source] && rank[source] == 2'(lane)) begin
           compact[lane] = unpack_pixels[source];
         end
       end
