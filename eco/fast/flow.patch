--- a/flow/hymettus/setup.tcl
+++ b/flow/hymettus/setup.tcl
@@ -9,7 +9,7 @@
 set south_band 20.0             ;# link and host pin slices
 set channel 10.0
 set end_margin 10.0
-set pin_escape 12.0             ;# thin strip above the partition row
+set pin_escape 8.0              ;# thin strip above the partition row: the fast grade's top routes with 8 um, not 12
 
 # PLACEMENT
 set place_density 0.55
