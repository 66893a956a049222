Final revision of the camera's flow settings: a hold margin of 15 ps in place of 5.

The final revision's camera, built in the frozen outline with the base's settings, missed hold at the fast corner by
2.4 ps on nine scan inputs of the tag queue in its first whole sign-off run (scan_in[3] into
u_tag_queue.g_entry[10].value[51]/SI). The base keeps its margin of 5 ps, so that its databases are rebuilt unchanged.
Apply with patch -p1 at the project's root.

--- a/flow/camera/setup.tcl	2026-12-26 10:00:55.458360125 +0000
+++ b/flow/camera/setup.tcl	2026-12-26 10:00:55.628946633 +0000
@@ -11,8 +11,9 @@
 
 # TIMING REPAIR
 # Setup and hold are repaired at the slow and fast corners together; the margin covers the difference between the
-# estimated and the extracted wires.
-set hold_margin 5
+# estimated and the extracted wires. The final revision's camera adds logic to the write-packing path, and its first
+# whole run at a margin of 5 ps missed hold at FF by 2.4 ps on scan inputs of the tag queue; it repairs with 15.
+set hold_margin 15
 set slew_margin 10
 
 # SCAN
