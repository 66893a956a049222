Release 1.2 of the customer's card, testbench: ENC_CTRL[3] INDEX_FALLING and the top ID 0x48594D03.

Every run expects the new ID, and the registers run writes ENC_CTRL with bit 3 and the reserved bits set and reads
back bits 3:0 only, in place of the base's check that bit 3 reads 0. The 1.1 index tasks take the pin's resting
level (index_idle), so that with the bit set their pulses fall to make the index and rise to end it. Three directed
tests are chained into existing runs: mixed_lengths:encoder_falling (with INDEX_FALLING = 1, the index on an A
edge, on a B edge and between edges in both directions, with clear on index on and off, ENC_CTRL[1] and the filter
on and off, only the falling edge counting, a quadrature error at an index, the encoder interrupt, turns of a
1,024-line encoder read after each turn, and writes of the bit with encoder_index held high and held low),
host_stall:encoder_falling_write (a pin edge of either direction swept across writes of the bit to 1 and to 0, with
the filter on and off, each edge judged with the setting of the cycle after its filtered level changes) and
reset_ts:encoder_falling_reset (falling indexes during traffic, a core reset there with ENC_CTRL read in the first
accepted cycle after it, 0x4, and rising indexes again after it). Apply with patch -p1 at the project's root, after
the release 1.2 RTL patch.

diff -ruN a/designs/hymettus.json b/designs/hymettus.json
--- a/designs/hymettus.json	2026-12-27 04:28:56.744090694 +0000
+++ b/designs/hymettus.json	2026-12-27 04:43:46.710820200 +0000
@@ -53,15 +53,15 @@
     "plusargs": [
       "+test=workload",
       "+test=latency",
-      "+test=host_stall +seed=3",
+      "+test=host_stall:encoder_falling_write +seed=3",
       "+test=ring_wrap +seed=5",
-      "+test=mixed_lengths +seed=7",
+      "+test=mixed_lengths:encoder_falling +seed=7",
       "+test=time_wrap:final_windows +seed=11",
       "+test=header_errors",
       "+test=axi_errors:encoder_index +seed=13",
       "+test=registers",
       "+test=reset_core:encoder_index_reset +seed=17",
-      "+test=reset_ts +seed=19",
+      "+test=reset_ts:encoder_falling_reset +seed=19",
       "+test=reset_both:final_window_write +seed=23"
     ]
   },
diff -ruN a/tb/hymettus_tb.sv b/tb/hymettus_tb.sv
--- a/tb/hymettus_tb.sv	2026-12-27 04:28:56.744630189 +0000
+++ b/tb/hymettus_tb.sv	2026-12-27 04:35:46.763844572 +0000
@@ -1626,12 +1626,13 @@
   // between them. final_windows and final_window_write stand for their parts. Each part has its
   // own process, which keeps the simulator's build short, and its call sits inside an if because
   // the simulator can lose the join of a fork in a long statement list.
-  localparam int TESTS = 22;
+  localparam int TESTS = 25;
   localparam string TEST_NAMES [TESTS] = '{"workload", "latency", "host_stall", "ring_wrap", "mixed_lengths", "time_wrap",
                                            "header_errors", "axi_errors", "registers", "reset_core", "reset_ts", "reset_both",
                                            "window_write_race", "final_window_cases", "final_window_errors", "final_window_lines",
                                            "final_window_latency", "final_window_throughput", "final_window_race",
-                                           "final_window_moves", "encoder_index", "encoder_index_reset"};
+                                           "final_window_moves", "encoder_index", "encoder_index_reset", "encoder_falling",
+                                           "encoder_falling_write", "encoder_falling_reset"};
   int running = -1;
   bit test_over = 1'b0;
 
@@ -1664,6 +1665,9 @@
   initial begin wait (running == 19); if (running == 19) test_final_window_moves(); test_over = 1'b1; end
   initial begin wait (running == 20); if (running == 20) test_encoder_index(); test_over = 1'b1; end
   initial begin wait (running == 21); if (running == 21) test_encoder_index_reset(); test_over = 1'b1; end
+  initial begin wait (running == 22); if (running == 22) test_encoder_falling(); test_over = 1'b1; end
+  initial begin wait (running == 23); if (running == 23) test_encoder_falling_write(); test_over = 1'b1; end
+  initial begin wait (running == 24); if (running == 24) test_encoder_falling_reset(); test_over = 1'b1; end
 
   initial begin
     real period;
diff -ruN a/tb/hymettus_tb_pkg.sv b/tb/hymettus_tb_pkg.sv
--- a/tb/hymettus_tb_pkg.sv	2026-12-27 04:28:56.745259321 +0000
+++ b/tb/hymettus_tb_pkg.sv	2026-12-27 04:33:26.041539682 +0000
@@ -62,7 +62,7 @@
   localparam int RING_DONE = 5;
   localparam int RING_LINES_WRITTEN = 6;
 
-  localparam logic [31:0] TOP_ID_VALUE = 32'h48594D02;
+  localparam logic [31:0] TOP_ID_VALUE = 32'h48594D03;
   localparam logic [31:0] CAMERA_ID_VALUE = 32'h43414D02;
   localparam logic [31:0] MERGE_ID_VALUE = 32'h4D524702;
 
diff -ruN a/tb/hymettus_tb_tests.svh b/tb/hymettus_tb_tests.svh
--- a/tb/hymettus_tb_tests.svh	2026-12-27 04:28:56.745596751 +0000
+++ b/tb/hymettus_tb_tests.svh	2026-12-27 04:55:45.660668010 +0000
@@ -841,14 +841,7 @@
     expect_register(TOP_TIME_CTRL, 32'h2, 32'h3);
     check_read_only(TOP_EPOCH, 32'h0, 32'hF);
     check_read_only(TOP_ENC_COUNT, 32'h0);
-    expect_register(TOP_ENC_CTRL, 32'h4, 32'hFFFF_FFFF);
-    // ENC_CTRL bit 3 is reserved on both cards
-    write_register(TOP_ENC_CTRL, 32'hFFFF_FEFF);
-    expect_register(TOP_ENC_CTRL, 32'h7);
-    write_register(TOP_ENC_CTRL, 32'h8);
-    expect_register(TOP_ENC_CTRL, 32'h0);
-    write_register(TOP_ENC_CTRL, 32'h4);
-    expect_register(TOP_ENC_CTRL, 32'h4);
+    check_encoder_control_bits();
     expect_register(TOP_ENC_STATUS, 32'h0);
     check_read_write(TOP_ENC_IRQ_ENABLE, 32'h0, 32'h3);
     check_read_only(TOP_ENC_INDEX_COUNT, 32'h0);
@@ -1749,6 +1742,8 @@
   bit model_clear_on_index = 1'b0;
   bit model_reverse = 1'b0;
   bit model_filter = 1'b1;
+  bit model_falling = 1'b0;
+  bit index_idle = 1'b0;             // level of encoder_index between index pulses
 
   function automatic void reset_index_model();
     model_count = '0;
@@ -1757,6 +1752,7 @@
     model_clear_on_index = 1'b0;
     model_reverse = 1'b0;
     model_filter = 1'b1;
+    model_falling = 1'b0;
   endfunction
 
   // One decoder cycle. forward: A leads B, before ENC_CTRL[1]. clear: an ENC_CTRL[8] command.
@@ -1772,7 +1768,7 @@
   endfunction
 
   function automatic logic [31:0] encoder_control();
-    return {29'b0, model_filter, model_reverse, model_clear_on_index};
+    return {28'b0, model_falling, model_filter, model_reverse, model_clear_on_index};
   endfunction
 
   task automatic set_encoder_control(bit clear_on_index, bit reverse, bit filter);
@@ -1831,7 +1827,7 @@
       begin
         if (step && offset > 0) wait_cycles(offset);
         #(DRIVE_DELAY);
-        encoder_index = 1'b1;
+        encoder_index = !index_idle;
       end
     join
     if (!step) model_cycle(1'b0, forward, 1'b1);
@@ -1846,7 +1842,7 @@
     end
     wait_cycles(INDEX_HIGH);
     #(DRIVE_DELAY);
-    encoder_index = 1'b0;
+    encoder_index = index_idle;
     wait_cycles(INDEX_SETTLE);
   endtask
 
@@ -1857,11 +1853,11 @@
     encoder_state = (encoder_state + 2) % 4;
     encoder_a = (encoder_state == 1 || encoder_state == 2);
     encoder_b = (encoder_state == 2 || encoder_state == 3);
-    encoder_index = index;
+    encoder_index = index ^ index_idle;
     model_cycle(1'b0, 1'b1, index, 1'b1);
     wait_cycles(INDEX_HIGH);
     #(DRIVE_DELAY);
-    encoder_index = 1'b0;
+    encoder_index = index_idle;
     wait_cycles(INDEX_SETTLE);
   endtask
 
@@ -1951,7 +1947,7 @@
           encoder_edge(forward);
           begin
             #(DRIVE_DELAY);
-            encoder_index = 1'b1;
+            encoder_index = !index_idle;
           end
         join
         model_cycle(1'b1, forward, 1'b1);
@@ -1959,7 +1955,7 @@
         encoder_edge(forward);
         model_cycle(1'b1, forward, 1'b0);
         #(DRIVE_DELAY);
-        encoder_index = 1'b1;
+        encoder_index = !index_idle;
         @(posedge core_clk);
         model_cycle(1'b0, forward, 1'b1);
       end
@@ -1971,7 +1967,7 @@
           for (int e = 1; e < 4 * LINES_PER_TURN; e++) begin
             if (e == 4) begin
               #(DRIVE_DELAY);
-              encoder_index = 1'b0;
+              encoder_index = index_idle;
             end
             encoder_edge(forward);
             model_cycle(1'b1, forward, 1'b0);
@@ -1990,7 +1986,7 @@
       join
     end
     #(DRIVE_DELAY);
-    encoder_index = 1'b0;
+    encoder_index = index_idle;
     wait_cycles(INDEX_SETTLE);
   endtask
 
@@ -2164,11 +2160,11 @@
   task automatic index_pulse_in_motion(output int pin_cycle);
     @(posedge core_clk);
     #(DRIVE_DELAY);
-    encoder_index = 1'b1;
+    encoder_index = !index_idle;
     pin_cycle = cycle;
     wait_cycles(INDEX_HIGH);
     #(DRIVE_DELAY);
-    encoder_index = 1'b0;
+    encoder_index = index_idle;
     wait_cycles(INDEX_SETTLE);
   endtask
 
@@ -2262,3 +2258,329 @@
     drain(20000);
     check_quiet();
   endtask
+
+  // FALLING INDEX EDGE
+  // With ENC_CTRL[3] set the pin rests high between index pulses (index_idle), so the placements
+  // and turns above make their index on the falling edge and return on a rising one.
+  task automatic set_index_falling(bit falling);
+    model_falling = falling;
+    write_register(TOP_ENC_CTRL, encoder_control());
+  endtask
+
+  task automatic index_pin_to(bit level);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    encoder_index = level;
+    wait_cycles(INDEX_SETTLE);
+  endtask
+
+  task automatic expect_clean(logic [15:0] address, logic [31:0] value, string what);
+    logic [31:0] data;
+    read_register(address, data);
+    if ($isunknown(data) || data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
+  endtask
+
+  task automatic expect_encoder_control(string what);
+    expect_clean(TOP_ENC_CTRL, encoder_control(), what);
+  endtask
+
+  // Bits 3:0 read back, bit 8 and the rest read 0
+  task automatic check_encoder_control_bits();
+    logic [31:0] values [5] = '{32'hFFFF_FFFF, 32'h5A5A_A5AD, 32'hFFFF_FEF7, 32'h0000_0008, 32'hA5A5_5A52};
+    expect_clean(TOP_ENC_CTRL, 32'h4, "ENC_CTRL after reset");
+    foreach (values[i]) begin
+      write_register(TOP_ENC_CTRL, values[i]);
+      expect_clean(TOP_ENC_CTRL, values[i] & 32'hF, $sformatf("ENC_CTRL written %h", values[i]));
+    end
+    write_register(TOP_ENC_CTRL, 32'h4);
+    expect_clean(TOP_ENC_CTRL, 32'h4, "ENC_CTRL written back");
+  endtask
+
+  // A falling edge and then a rising one, the encoder stepping between them
+  task automatic falling_then_rising(bit forward, string what);
+    index_edges(forward, 2);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    encoder_index = 1'b0;
+    model_cycle(1'b0, forward, 1'b1);
+    wait_cycles(INDEX_SETTLE);
+    expect_index_registers($sformatf("%s, falling edge", what));
+    clear_encoder_status();
+    index_edges(forward, 3);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    encoder_index = 1'b1;
+    wait_cycles(INDEX_SETTLE);
+    expect_index_registers($sformatf("%s, rising edge", what));
+  endtask
+
+  // ENC_CTRL[3] written at a steady pin, the encoder stepping meanwhile
+  task automatic writes_at_level(bit level, string what);
+    for (int w = 0; w < 4; w++) begin
+      fork
+        set_index_falling(!model_falling);
+        index_edges(1'b1, 4, 3);
+      join
+      wait_cycles(INDEX_SETTLE);
+      expect_index_registers($sformatf("%s, pin %b, ENC_CTRL %h", what, level, encoder_control()));
+    end
+  endtask
+
+  task automatic test_encoder_falling();
+    start();
+    encoder_moving = 1'b0;
+    reset_index_model();
+
+    // Into falling mode with the pin low, then the pin up to rest: neither is an index
+    index_edges(1'b1, 5);
+    set_encoder_control(1'b1, 1'b0, 1'b1);
+    set_index_falling(1'b1);
+    expect_encoder_control("ENC_CTRL[3] set");
+    wait_cycles(INDEX_SETTLE);
+    expect_index_registers("ENC_CTRL[3] set with the pin low");
+    index_pin_to(1'b1);
+    index_idle = 1'b1;
+    expect_index_registers("rising edge with ENC_CTRL[3] set");
+
+    // Placement against the edges, both directions, ENC_CTRL[1], clear on index and the filter
+    for (int setting = 0; setting < 6; setting++) begin
+      set_encoder_control(setting[0], setting[1], setting < 4);
+      index_placements(1'b1, $sformatf("forward, ENC_CTRL %h", encoder_control()));
+      index_placements(1'b0, $sformatf("backward, ENC_CTRL %h", encoder_control()));
+    end
+
+    // Only the falling edge counts
+    for (int setting = 0; setting < 4; setting++) begin
+      set_encoder_control(setting[0], 1'b0, !setting[1]);
+      clear_encoder_status();
+      falling_then_rising(1'b1, $sformatf("forward, ENC_CTRL %h", encoder_control()));
+      falling_then_rising(1'b0, $sformatf("backward, ENC_CTRL %h", encoder_control()));
+    end
+
+    // Quadrature error at a falling index
+    for (int setting = 0; setting < 2; setting++) begin
+      set_encoder_control(setting[0], 1'b0, 1'b1);
+      clear_encoder_status();
+      index_edges(1'b1, 5);
+      quadrature_error(1'b1);
+      expect_index_registers($sformatf("quadrature error at an index, ENC_CTRL %h", encoder_control()));
+      index_edges(1'b1, 2);
+    end
+
+    // The encoder interrupt on the falling edge only
+    set_encoder_control(1'b0, 1'b0, 1'b1);
+    clear_encoder_status();
+    write_register(TOP_ENC_IRQ_ENABLE, 32'h1);
+    write_register(TOP_IRQ_ENABLE, 32'h20);
+    check_irq_pin(1'b0, "pin high, ENC_CTRL[3] set");
+    index_pin_to(1'b0);
+    model_cycle(1'b0, 1'b1, 1'b1);
+    check_irq_pin(1'b1, "falling index");
+    clear_encoder_status();
+    check_irq_pin(1'b0, "falling index cleared");
+    index_pin_to(1'b1);
+    check_irq_pin(1'b0, "rising edge with ENC_CTRL[3] set");
+    expect_index_registers("after the interrupt");
+
+    // Turns of a 1,024-line encoder, index on an A edge, on a B edge and between edges
+    set_encoder_control(1'b1, 1'b0, 1'b0);
+    encoder_turns(1'b1, 0, 1);
+    encoder_turns(1'b0, 1, 1);
+    set_encoder_control(1'b1, 1'b1, 1'b0);
+    encoder_turns(1'b1, 2, 1);
+    expect_index_registers("after the turns");
+
+    // Writes of ENC_CTRL[3] with the pin held high and held low, an index clearing the count
+    for (int filter = 1; filter >= 0; filter--) begin
+      set_encoder_control(1'b1, 1'b0, filter[0]);
+      clear_encoder_status();
+      index_edges(1'b1, 6);
+      writes_at_level(1'b1, "pin held high");
+      if (model_falling) set_index_falling(1'b0);
+      index_pin_to(1'b0);
+      writes_at_level(1'b0, "pin held low");
+      if (!model_falling) set_index_falling(1'b1);
+      index_pin_to(1'b1);
+      expect_index_registers("after the writes");
+    end
+    check_irq_pin(1'b0, "writes of ENC_CTRL[3]");
+
+    // Back to rising edges with the pin low
+    set_index_falling(1'b0);
+    index_pin_to(1'b0);
+    index_idle = 1'b0;
+    expect_index_registers("back to rising edges");
+    write_register(TOP_IRQ_ENABLE, 32'h0);
+    write_register(TOP_ENC_IRQ_ENABLE, 32'h0);
+    write_register(TOP_ENC_CTRL, 32'h104);
+    encoder_position = 0;
+  endtask
+
+  // ENC_CTRL[3] AGAINST THE PIN
+  // The write starts WRITE_LEAD core cycles after a cfg edge and the pin moves to 'level' 'delay'
+  // cycles after it. The bit loads at the cfg edge that raises s_axil_bvalid. The first
+  // synchronizer flop takes the pin at the next core edge, and the filtered level follows two
+  // edges later with the filter off and five with it on. An edge whose filtered level changes at
+  // the loading edge or later is judged with the new value. Returns whether it made an index.
+  task automatic edge_against_write(int delay, bit falling, bit level, output bit index);
+    logic [31:0] data;
+    int load_cycle;
+    int pin_cycle;
+    int level_cycle;
+    bit expected;
+    if (encoder_index !== !level) begin
+      set_index_falling(!level);
+      index_pin_to(!level);
+    end
+    if (model_falling != !falling) set_index_falling(!falling);
+    index_edges(1'b1, 1);
+    expect_index_registers($sformatf("pin at %b before a write of ENC_CTRL[3] = %b", !level, falling));
+    @(posedge cfg_clk);
+    #(DRIVE_DELAY);
+    fork
+      begin
+        wait_cycles(WRITE_LEAD);
+        #(DRIVE_DELAY);
+        set_index_falling(falling);
+        load_cycle = lite_b_rise;
+      end
+      begin
+        wait_cycles(delay);
+        #(DRIVE_DELAY);
+        encoder_index = level;
+        pin_cycle = cycle;
+      end
+    join
+    wait_cycles(INDEX_SETTLE);
+    read_register(TOP_ENC_STATUS, data);
+    index = data[0];
+    level_cycle = pin_cycle + 1 + (model_filter ? 5 : 2);
+    expected = (level_cycle >= load_cycle) ? (level != falling) : (level == falling);
+    if (index !== expected)
+      fail($sformatf("pin to %b at cycle %0d, filtered level at %0d, ENC_CTRL[3] = %b loaded at %0d: index %b, expected %b",
+                     level, pin_cycle, level_cycle, falling, load_cycle, index, expected));
+    if (index) model_cycle(1'b0, 1'b1, 1'b1);
+    expect_index_registers($sformatf("pin to %b %0d cycles into an ENC_CTRL[3] write of %b", level, delay, falling));
+    clear_encoder_status();
+  endtask
+
+  // The first delay whose edge follows the new setting, -1 if none. Delays 2 to 15 put the edge
+  // far ahead of the write and are left out to keep the run short.
+  localparam int SWEEP_FROM = 16;
+
+  task automatic sweep_edge_against_write(bit falling, bit level, output int boundary);
+    bit old_verdict = (level == falling);   // the old value's verdict on this edge
+    bit index;
+    boundary = -1;
+    for (int delay = 1; delay <= 64 && (boundary < 0 || delay <= boundary + 3); delay = (delay == 1) ? SWEEP_FROM : delay + 1) begin
+      edge_against_write(delay, falling, level, index);
+      if (verbose) $display("pin to %b, %0d cycles into a write of ENC_CTRL[3] = %b: index %b", level, delay, falling, index);
+      if (index != old_verdict) begin
+        if (delay == 1) fail($sformatf("pin to %b 1 cycle into a write of ENC_CTRL[3] = %b already follows the new value", level, falling));
+        if (boundary < 0) boundary = delay;
+      end else if (boundary >= 0) begin
+        fail($sformatf("pin to %b %0d cycles into a write of ENC_CTRL[3] = %b follows the old value after %0d followed the new",
+                       level, delay, falling, boundary));
+      end
+    end
+    if (boundary < 0) fail($sformatf("no edge to %b followed a write of ENC_CTRL[3] = %b", level, falling));
+  endtask
+
+  task automatic test_encoder_falling_write();
+    int boundaries [4];
+    start();
+    encoder_moving = 1'b0;
+    reset_index_model();
+    index_edges(1'b1, 5);
+    for (int filter = 1; filter >= 0; filter--) begin
+      set_encoder_control(1'b0, 1'b0, filter[0]);
+      for (int sweep = 0; sweep < 4; sweep++) sweep_edge_against_write(sweep[1], sweep[0], boundaries[sweep]);
+      if (verbose) $display("filter %0d: edge meets an ENC_CTRL[3] write at delays %p", filter, boundaries);
+      foreach (boundaries[s])
+        if (boundaries[s] != boundaries[0])
+          fail($sformatf("filter %0d: edges follow a write of ENC_CTRL[3] from delays %p, not from one", filter, boundaries));
+    end
+    set_index_falling(1'b0);
+    index_pin_to(1'b0);
+    expect_index_registers("after the writes against the pin");
+    write_register(TOP_ENC_CTRL, 32'h104);
+    encoder_position = 0;
+  endtask
+
+  // FALLING INDEX ACROSS CORE RESETS
+  task automatic test_encoder_falling_reset();
+    logic [31:0] data;
+    int ready_cycles;
+    int pin_cycle;
+    start();
+    encoder_moving = 1'b0;
+    reset_index_model();
+
+    // Falling edges during traffic, the encoder moving
+    set_index_falling(1'b1);
+    index_pin_to(1'b1);
+    index_idle = 1'b1;
+    expect_index_registers("pin up with ENC_CTRL[3] set");
+    configure(4096, 4096, 4096, 4096);
+    drops_allowed = 1'b1;
+    encoder_moving = 1'b1;
+    for (int k = 0; k < 4; k++) set_traffic(k, 16, 1200, 50, 0, 80);
+    for (int n = 0; n < 3; n++) begin
+      wait_cycles(random_range(300, 600));
+      index_pulse_in_motion(pin_cycle);
+      check_index_in_motion(pin_cycle);
+    end
+    expect_encoder_control("ENC_CTRL in traffic");
+
+    // Core reset during traffic, ENC_CTRL read in the first accepted cycle after it
+    fork
+      begin
+        wait_cycles(random_range(0, 40));
+        stop_traffic();
+        core_reset(16);
+      end
+      read_first_after_reset(TOP_ENC_CTRL, data, ready_cycles);
+    join
+    if ($isunknown(data) || data !== 32'h4) fail($sformatf("first read after the core reset: ENC_CTRL reads %h", data));
+    reset_index_model();
+    index_idle = 1'b0;
+    expect_clean(TOP_ENC_CTRL, 32'h4, "ENC_CTRL after the reset");
+    expect_clean(TOP_ENC_STATUS, 32'h0, "ENC_STATUS after the reset, pin high");
+    expect_clean(TOP_ENC_INDEX_COUNT, 32'h0, "ENC_INDEX_COUNT after the reset, pin high");
+    check_encoder_register();
+    send_skipped_lines();
+    wait_links_empty();
+    wait_cycles(40);
+    expect_counters_zero();
+
+    // Rising edges again: the pin's fall is none, its rise is one
+    encoder_moving = 1'b0;
+    wait_cycles(800);
+    read_register(TOP_ENC_COUNT, model_count);
+    index_pin_to(1'b0);
+    expect_index_registers("falling edge after the reset");
+    index_edges(1'b1, 3);
+    @(posedge core_clk);
+    index_at(1'b1, 1'b1, 0);
+    expect_index_registers("rising edge after the reset");
+
+    // Falling edges and traffic again
+    clear_encoder_status();
+    set_index_falling(1'b1);
+    index_pin_to(1'b1);
+    index_idle = 1'b1;
+    configure(4096, 4096, 4096, 4096);
+    drops_allowed = 1'b0;
+    encoder_moving = 1'b1;
+    for (int k = 0; k < 4; k++) set_traffic(k, 16, 1200, 50, 20, 150);
+    wait_cycles(800);
+    index_pulse_in_motion(pin_cycle);
+    check_index_in_motion(pin_cycle);
+    stop_traffic();
+    drain(20000);
+    check_quiet();
+    encoder_moving = 1'b0;
+    set_index_falling(1'b0);
+    index_pin_to(1'b0);
+    index_idle = 1'b0;
+  endtask
