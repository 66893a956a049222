--- a/constraints/camera_func.sdc
+++ b/constraints/camera_func.sdc
@@ -1,5 +1,5 @@
 # CORE CLOCK
-set period 943
+set period 869
 create_clock -name core_clk -period $period [get_ports core_clk]
 set_clock_uncertainty -setup 30 [get_clocks core_clk]
 set_clock_uncertainty -hold 8 [get_clocks core_clk]
--- a/constraints/merge_func.sdc
+++ b/constraints/merge_func.sdc
@@ -1,5 +1,5 @@
 # CORE CLOCK
-set period 943
+set period 869
 create_clock -name core_clk -period $period [get_ports core_clk]
 set_clock_uncertainty -setup 30 [get_clocks core_clk]
 set_clock_uncertainty -hold 8 [get_clocks core_clk]
--- a/constraints/hymettus_func.sdc
+++ b/constraints/hymettus_func.sdc
@@ -1,5 +1,5 @@
 # CORE CLOCK
-set core_period 943
+set core_period 869
 create_clock -name core_clk -period $core_period [get_ports core_clk]
 
 # CONFIGURATION CLOCK
--- a/constraints/hymettus_shift.sdc
+++ b/constraints/hymettus_shift.sdc
@@ -25,7 +25,7 @@
 # HOST TIME CROSSING
 # Chains never mix clock domains, so ts_clk stays asynchronous to the other two in shift as well. Paths from the
 # functional crossings keep the bound of functional mode, one core period, and no hold check.
-set core_period 943
+set core_period 869
 set_max_delay -ignore_clock_latency $core_period -from [get_clocks ts_clk] \
   -to [get_clocks {core_clk cfg_clk}]
 set_max_delay -ignore_clock_latency $core_period -from [get_clocks {core_clk cfg_clk}] \
--- a/designs/camera.json
+++ b/designs/camera.json
@@ -9,8 +9,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 0.943,
-      "target_ns": 0.943
+      "period_ns": 0.869,
+      "target_ns": 0.869
     }
   ],
   "reset": {
--- a/designs/merge.json
+++ b/designs/merge.json
@@ -9,8 +9,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 0.943,
-      "target_ns": 0.943
+      "period_ns": 0.869,
+      "target_ns": 0.869
     }
   ],
   "reset": {
--- a/designs/hymettus.json
+++ b/designs/hymettus.json
@@ -11,13 +11,13 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 0.943,
-      "target_ns": 0.943
+      "period_ns": 0.869,
+      "target_ns": 0.869
     },
     {
       "port": "cfg_clk",
-      "period_ns": 1.886,
-      "target_ns": 1.886
+      "period_ns": 1.738,
+      "target_ns": 1.738
     },
     {
       "port": "ts_clk",
