Release 1.1 of the customer's card, testbench: ENC_INDEX_COUNT and the top ID 0x48594D02.

The registers run expects the new ID, reads ENC_INDEX_COUNT at reset, after a write and after its index, and no
longer counts byte 0x0040 as a hole. The base's check that ENC_CTRL bit 3 reads 0 and ignores writes holds on this
card too, and only its comment changes. Two directed tests are chained into existing runs: axi_errors:encoder_index
(index on an A edge, on a B edge and between edges in both directions, with ENC_CTRL[0] and ENC_CTRL[1], the index
at a read's sample point, an ENC_CTRL[8] clear in the cycle of an index, a quadrature error at an index, what
leaves the register alone, and turns of a 1,024-line encoder) and reset_core:encoder_index_reset (index held high
through the reset with a read in the first accepted cycle, and a core reset during traffic). Apply with patch -p1
at the project's root, after the release 1.1 RTL patch.

diff -ruN a/designs/hymettus.json b/designs/hymettus.json
--- a/designs/hymettus.json	2026-12-26 18:14:21.169742508 +0000
+++ b/designs/hymettus.json	2026-12-26 18:33:24.363637008 +0000
@@ -58,9 +58,9 @@
       "+test=mixed_lengths +seed=7",
       "+test=time_wrap:final_windows +seed=11",
       "+test=header_errors",
-      "+test=axi_errors +seed=13",
+      "+test=axi_errors:encoder_index +seed=13",
       "+test=registers",
-      "+test=reset_core +seed=17",
+      "+test=reset_core:encoder_index_reset +seed=17",
       "+test=reset_ts +seed=19",
       "+test=reset_both:final_window_write +seed=23"
     ]
diff -ruN a/tb/hymettus_tb.sv b/tb/hymettus_tb.sv
--- a/tb/hymettus_tb.sv	2026-12-26 18:14:21.170386813 +0000
+++ b/tb/hymettus_tb.sv	2026-12-26 18:20:42.029884643 +0000
@@ -1626,12 +1626,12 @@
   // between them. final_windows and final_window_write stand for their parts. Each part has its
   // own process, which keeps the simulator's build short, and its call sits inside an if because
   // the simulator can lose the join of a fork in a long statement list.
-  localparam int TESTS = 20;
+  localparam int TESTS = 22;
   localparam string TEST_NAMES [TESTS] = '{"workload", "latency", "host_stall", "ring_wrap", "mixed_lengths", "time_wrap",
                                            "header_errors", "axi_errors", "registers", "reset_core", "reset_ts", "reset_both",
                                            "window_write_race", "final_window_cases", "final_window_errors", "final_window_lines",
                                            "final_window_latency", "final_window_throughput", "final_window_race",
-                                           "final_window_moves"};
+                                           "final_window_moves", "encoder_index", "encoder_index_reset"};
   int running = -1;
   bit test_over = 1'b0;
 
@@ -1662,6 +1662,8 @@
   initial begin wait (running == 17); if (running == 17) test_final_window_throughput(); test_over = 1'b1; end
   initial begin wait (running == 18); if (running == 18) test_final_window_race(); test_over = 1'b1; end
   initial begin wait (running == 19); if (running == 19) test_final_window_moves(); test_over = 1'b1; end
+  initial begin wait (running == 20); if (running == 20) test_encoder_index(); test_over = 1'b1; end
+  initial begin wait (running == 21); if (running == 21) test_encoder_index_reset(); test_over = 1'b1; end
 
   initial begin
     real period;
diff -ruN a/tb/hymettus_tb_pkg.sv b/tb/hymettus_tb_pkg.sv
--- a/tb/hymettus_tb_pkg.sv	2026-12-26 18:14:21.170924580 +0000
+++ b/tb/hymettus_tb_pkg.sv	2026-12-26 18:20:42.029127737 +0000
@@ -26,6 +26,7 @@
   localparam logic [15:0] TOP_ENC_CTRL = 16'h0034;
   localparam logic [15:0] TOP_ENC_STATUS = 16'h0038;
   localparam logic [15:0] TOP_ENC_IRQ_ENABLE = 16'h003C;
+  localparam logic [15:0] TOP_ENC_INDEX_COUNT = 16'h0040;
 
   localparam int CAMERA_CTRL = 'h000;
   localparam int CAMERA_STATUS = 'h001;
@@ -61,7 +62,7 @@
   localparam int RING_DONE = 5;
   localparam int RING_LINES_WRITTEN = 6;
 
-  localparam logic [31:0] TOP_ID_VALUE = 32'h48594D01;
+  localparam logic [31:0] TOP_ID_VALUE = 32'h48594D02;
   localparam logic [31:0] CAMERA_ID_VALUE = 32'h43414D02;
   localparam logic [31:0] MERGE_ID_VALUE = 32'h4D524702;
 
diff -ruN a/tb/hymettus_tb_tests.svh b/tb/hymettus_tb_tests.svh
--- a/tb/hymettus_tb_tests.svh	2026-12-26 18:14:21.171133861 +0000
+++ b/tb/hymettus_tb_tests.svh	2026-12-26 18:48:55.828898047 +0000
@@ -824,7 +824,7 @@
   endtask
 
   task automatic test_registers();
-    logic [15:0] top_holes [6] = '{16'h0004, 16'h001C, 16'h002C, 16'h0040, 16'h0400, 16'h0FFC};
+    logic [15:0] top_holes [6] = '{16'h0004, 16'h001C, 16'h002C, 16'h0044, 16'h0400, 16'h0FFC};
     int camera_holes [6] = '{'h009, 'h00F, 'h018, 'h01F, 'h021, 'h3FF};
     int merge_holes [8] = '{'h006, 'h01F, 'h021, 'h03F, 'h047, 'h07F, 'h080, 'h3FF};
     logic [15:0] decode_holes [4] = '{16'h6000, 16'h7FFC, 16'hA000, 16'hFFFC};
@@ -842,7 +842,7 @@
     check_read_only(TOP_EPOCH, 32'h0, 32'hF);
     check_read_only(TOP_ENC_COUNT, 32'h0);
     expect_register(TOP_ENC_CTRL, 32'h4, 32'hFFFF_FFFF);
-    // ENC_CTRL bit 3 is reserved on the standard card
+    // ENC_CTRL bit 3 is reserved on both cards
     write_register(TOP_ENC_CTRL, 32'hFFFF_FEFF);
     expect_register(TOP_ENC_CTRL, 32'h7);
     write_register(TOP_ENC_CTRL, 32'h8);
@@ -851,6 +851,7 @@
     expect_register(TOP_ENC_CTRL, 32'h4);
     expect_register(TOP_ENC_STATUS, 32'h0);
     check_read_write(TOP_ENC_IRQ_ENABLE, 32'h0, 32'h3);
+    check_read_only(TOP_ENC_INDEX_COUNT, 32'h0);
     foreach (top_holes[i]) check_unmapped(top_holes[i]);
     expect_register(TOP_TIME_NOW_HI, 32'h0);
     check_time_register("TIME_NOW after reset");
@@ -1000,6 +1001,7 @@
     wait_cycles(60);
     expect_register(TOP_ENC_COUNT, 32'd0);
     expect_register(TOP_ENC_STATUS, 32'h1, 32'h3);
+    expect_register(TOP_ENC_INDEX_COUNT, 32'd4);
     write_register(TOP_ENC_STATUS, 32'h1);
     expect_register(TOP_ENC_STATUS, 32'h0, 32'h3);
     write_register(TOP_ENC_CTRL, 32'h4);
@@ -1732,3 +1734,531 @@
     move_windows(3, right, left, 1'b0);
     check_quiet();
   endtask
+
+  // ENCODER INDEX CAPTURE
+  // The three encoder pins pass the same synchronizer and filter, so pins changed in one cycle
+  // reach the decoder's registered flags in one cycle. The reference below takes the flags in
+  // the order in which the bench drives the pins.
+  localparam int INDEX_HIGH = 8;     // core cycles, longer than the filter's four samples
+  localparam int INDEX_SETTLE = 24;
+  localparam int LINES_PER_TURN = 1024;
+
+  logic [31:0] model_count = '0;
+  logic [31:0] model_index_count = '0;
+  logic [1:0]  model_status = '0;
+  bit model_clear_on_index = 1'b0;
+  bit model_reverse = 1'b0;
+  bit model_filter = 1'b1;
+
+  function automatic void reset_index_model();
+    model_count = '0;
+    model_index_count = '0;
+    model_status = '0;
+    model_clear_on_index = 1'b0;
+    model_reverse = 1'b0;
+    model_filter = 1'b1;
+  endfunction
+
+  // One decoder cycle. forward: A leads B, before ENC_CTRL[1]. clear: an ENC_CTRL[8] command.
+  function automatic void model_cycle(bit step, bit forward, bit index, bit error = 1'b0, bit clear = 1'b0);
+    logic [31:0] stepped = model_count;
+    if (step) stepped = model_count + ((forward != model_reverse) ? 32'd1 : 32'hFFFF_FFFF);
+    if (index) begin
+      model_index_count = stepped;
+      model_status[0] = 1'b1;
+    end
+    if (error) model_status[1] = 1'b1;
+    model_count = (clear || (index && model_clear_on_index)) ? 32'h0 : stepped;
+  endfunction
+
+  function automatic logic [31:0] encoder_control();
+    return {29'b0, model_filter, model_reverse, model_clear_on_index};
+  endfunction
+
+  task automatic set_encoder_control(bit clear_on_index, bit reverse, bit filter);
+    model_clear_on_index = clear_on_index;
+    model_reverse = reverse;
+    model_filter = filter;
+    encoder_reverse = reverse;
+    write_register(TOP_ENC_CTRL, encoder_control());
+  endtask
+
+  task automatic clear_encoder_status();
+    write_register(TOP_ENC_STATUS, 32'h3);
+    model_status = '0;
+  endtask
+
+  task automatic expect_index_registers(string what);
+    logic [31:0] data;
+    read_register(TOP_ENC_INDEX_COUNT, data);
+    if (data !== model_index_count)
+      fail($sformatf("%s: ENC_INDEX_COUNT reads %0d, expected %0d", what, $signed(data), $signed(model_index_count)));
+    read_register(TOP_ENC_COUNT, data);
+    if (data !== model_count) fail($sformatf("%s: ENC_COUNT reads %0d, expected %0d", what, $signed(data), $signed(model_count)));
+    read_register(TOP_ENC_STATUS, data);
+    if (data[1:0] !== model_status) fail($sformatf("%s: ENC_STATUS reads %b, expected %b", what, data[1:0], model_status));
+  endtask
+
+  // Whether the next edge in the given direction moves A (states 0 to 3 are AB = 00, 10, 11, 01)
+  function automatic bit next_edge_on_a(bit forward);
+    return forward ? (encoder_state % 2 == 0) : (encoder_state % 2 == 1);
+  endfunction
+
+  // Edges far apart, each taken by the reference
+  task automatic index_edges(bit forward, int count, int spacing = 12);
+    @(posedge core_clk);
+    for (int e = 0; e < count; e++) begin
+      encoder_edge(forward);
+      model_cycle(1'b1, forward, 1'b0);
+      wait_cycles(spacing - 1);
+    end
+  endtask
+
+  task automatic next_edge_onto(bit forward, bit on_a);
+    if (next_edge_on_a(forward) != on_a) index_edges(forward, 1);
+  endtask
+
+  // Starts at a core edge. The index rises 'offset' cycles after the pins of an edge change,
+  // before them when negative, or alone when step is 0.
+  task automatic index_at(bit step, bit forward, int offset);
+    fork
+      begin
+        if (step) begin
+          if (offset < 0) wait_cycles(-offset);
+          encoder_edge(forward);
+        end
+      end
+      begin
+        if (step && offset > 0) wait_cycles(offset);
+        #(DRIVE_DELAY);
+        encoder_index = 1'b1;
+      end
+    join
+    if (!step) model_cycle(1'b0, forward, 1'b1);
+    else if (offset < 0) begin
+      model_cycle(1'b0, forward, 1'b1);
+      model_cycle(1'b1, forward, 1'b0);
+    end else if (offset == 0) begin
+      model_cycle(1'b1, forward, 1'b1);
+    end else begin
+      model_cycle(1'b1, forward, 1'b0);
+      model_cycle(1'b0, forward, 1'b1);
+    end
+    wait_cycles(INDEX_HIGH);
+    #(DRIVE_DELAY);
+    encoder_index = 1'b0;
+    wait_cycles(INDEX_SETTLE);
+  endtask
+
+  // Both pins change in one sample, with or without the index
+  task automatic quadrature_error(bit index);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    encoder_state = (encoder_state + 2) % 4;
+    encoder_a = (encoder_state == 1 || encoder_state == 2);
+    encoder_b = (encoder_state == 2 || encoder_state == 3);
+    encoder_index = index;
+    model_cycle(1'b0, 1'b1, index, 1'b1);
+    wait_cycles(INDEX_HIGH);
+    #(DRIVE_DELAY);
+    encoder_index = 1'b0;
+    wait_cycles(INDEX_SETTLE);
+  endtask
+
+  // An index on an A edge, on a B edge and between edges, from one cycle before the edge to one after
+  task automatic index_placements(bit forward, string what);
+    string places [3] = '{"on an A edge", "on a B edge", "between edges"};
+    for (int placement = 0; placement < 3; placement++) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        if (placement == 2 && offset != 0) continue;
+        index_edges(forward, 3);
+        if (placement < 2) next_edge_onto(forward, placement == 0);
+        @(posedge core_clk);
+        if (placement == 2) begin
+          index_at(1'b1, forward, 10);
+        end else begin
+          index_at(1'b1, forward, offset);
+        end
+        expect_index_registers($sformatf("%s, index %s, offset %0d", what, places[placement], offset));
+        clear_encoder_status();
+      end
+    end
+  endtask
+
+  // Read of a register while an index with a step reaches the decoder 'delay' cycles after the
+  // start. Returns the value read and the register's value before and after the index.
+  localparam int READ_LEAD = 24;
+
+  task automatic index_against_read(logic [15:0] address, int delay, output logic [31:0] data, output logic [31:0] old_value,
+                                    output logic [31:0] new_value);
+    @(posedge cfg_clk);
+    #(DRIVE_DELAY);
+    old_value = (address == TOP_ENC_COUNT) ? model_count : (address == TOP_ENC_STATUS) ? {30'b0, model_status} : model_index_count;
+    fork
+      begin
+        wait_cycles(READ_LEAD);
+        #(DRIVE_DELAY);
+        read_register(address, data);
+      end
+      begin
+        wait_cycles(delay);
+        index_at(1'b1, 1'b1, 0);
+      end
+    join
+    new_value = (address == TOP_ENC_COUNT) ? model_count : (address == TOP_ENC_STATUS) ? {30'b0, model_status} : model_index_count;
+    if (address == TOP_ENC_STATUS) data = data & 32'h3;
+  endtask
+
+  // ENC_CTRL[8] written while the pins change 'delay' cycles after the start: an edge, an index
+  // on an edge, or an index alone. A lone edge is left to the caller's reference, and for an
+  // index, order places the clear before (1), with (0) or after (-1) the pins.
+  localparam int WRITE_LEAD = 24;
+
+  task automatic pins_against_clear(int delay, bit step, bit index, int order = 0);
+    @(posedge cfg_clk);
+    #(DRIVE_DELAY);
+    if (index && order > 0) model_cycle(1'b0, 1'b1, 1'b0, 1'b0, 1'b1);
+    fork
+      begin
+        wait_cycles(WRITE_LEAD);
+        #(DRIVE_DELAY);
+        write_register(TOP_ENC_CTRL, encoder_control() | 32'h100);
+      end
+      begin
+        wait_cycles(delay);
+        if (index) begin
+          index_at(step, 1'b1, 0);
+        end else begin
+          encoder_edge(1'b1);
+          wait_cycles(INDEX_SETTLE);
+        end
+      end
+    join
+    if (index && order <= 0) model_count = '0;
+    wait_cycles(INDEX_SETTLE);
+  endtask
+
+  // Whole turns of a 1,024-line encoder with clear on index, one edge per core cycle and the filter
+  // off. placement 0 puts the index on an A edge, 1 on a B edge, 2 in a cycle without an edge
+  // after the A edge. The first index of a group comes from wherever the encoder stands.
+  task automatic encoder_turns(bit forward, int placement, int turns);
+    next_edge_onto(forward, placement != 1);
+    @(posedge core_clk);
+    for (int turn = 0; turn <= turns; turn++) begin
+      logic [31:0] captured;
+      if (placement < 2) begin
+        fork
+          encoder_edge(forward);
+          begin
+            #(DRIVE_DELAY);
+            encoder_index = 1'b1;
+          end
+        join
+        model_cycle(1'b1, forward, 1'b1);
+      end else begin
+        encoder_edge(forward);
+        model_cycle(1'b1, forward, 1'b0);
+        #(DRIVE_DELAY);
+        encoder_index = 1'b1;
+        @(posedge core_clk);
+        model_cycle(1'b0, forward, 1'b1);
+      end
+      captured = model_index_count;
+      if (turn > 0 && captured !== (forward != model_reverse ? 32'd4096 : -32'sd4096))
+        fail($sformatf("reference gives %0d for a whole turn", $signed(captured)));
+      fork
+        if (turn < turns) begin
+          for (int e = 1; e < 4 * LINES_PER_TURN; e++) begin
+            if (e == 4) begin
+              #(DRIVE_DELAY);
+              encoder_index = 1'b0;
+            end
+            encoder_edge(forward);
+            model_cycle(1'b1, forward, 1'b0);
+          end
+        end
+        begin
+          logic [31:0] data;
+          wait_cycles(40);
+          read_register(TOP_ENC_INDEX_COUNT, data);
+          if (data !== captured) fail($sformatf("turn %0d of %s: ENC_INDEX_COUNT reads %0d, expected %0d", turn,
+                                                forward ? "forward" : "backward", $signed(data), $signed(captured)));
+          read_register(TOP_ENC_COUNT, data);
+          if (turn == turns && data !== model_count)
+            fail($sformatf("after the turns: ENC_COUNT reads %0d, expected %0d", $signed(data), $signed(model_count)));
+        end
+      join
+    end
+    #(DRIVE_DELAY);
+    encoder_index = 1'b0;
+    wait_cycles(INDEX_SETTLE);
+  endtask
+
+  task automatic test_encoder_index();
+    logic [15:0] neighbours [2] = '{TOP_ENC_COUNT, TOP_ENC_STATUS};
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    int flip;
+    int clear_delay;
+    start();
+    encoder_moving = 1'b0;
+    reset_index_model();
+    check_read_only(TOP_ENC_INDEX_COUNT, 32'h0);
+
+    // Placement against the edges, both directions, ENC_CTRL[1] and clear on index
+    for (int setting = 0; setting < 4; setting++) begin
+      set_encoder_control(setting[0], setting[1], 1'b1);
+      index_placements(1'b1, $sformatf("forward, ENC_CTRL %h", encoder_control()));
+      index_placements(1'b0, $sformatf("backward, ENC_CTRL %h", encoder_control()));
+    end
+    set_encoder_control(1'b1, 1'b0, 1'b0);
+    index_placements(1'b1, "forward, filter off");
+
+    // Index with a step at a read's sample point. The index reaches the register later with
+    // each delay. The first delay that reads the old value lands at the edge that raises
+    // s_axil_rvalid, and ENC_COUNT and ENC_STATUS must turn at the same delay.
+    set_encoder_control(1'b0, 1'b0, 1'b1);
+    clear_encoder_status();
+    flip = -1;
+    for (int delay = 1; delay <= 40 && (flip < 0 || delay <= flip + 2); delay++) begin
+      index_against_read(TOP_ENC_INDEX_COUNT, delay, data, old_value, new_value);
+      if (verbose) $display("read against index, delay %0d: %0d (before %0d, after %0d)", delay, data, old_value, new_value);
+      if (data === old_value) begin
+        if (flip < 0) flip = delay;
+      end else if (data !== new_value || flip >= 0) begin
+        fail($sformatf("index %0d cycles into a read: ENC_INDEX_COUNT reads %0d, before %0d, after %0d%s", delay,
+                       $signed(data), $signed(old_value), $signed(new_value), flip >= 0 ? ", after an earlier read gave the old value" : ""));
+      end
+    end
+    if (flip <= 1) begin
+      fail($sformatf("no read returned the new ENC_INDEX_COUNT before the old one (first old at delay %0d)", flip));
+    end else begin
+      index_against_read(TOP_ENC_INDEX_COUNT, flip, data, old_value, new_value);
+      if (data !== old_value) fail($sformatf("ENC_INDEX_COUNT at the sample point reads %0d, expected the old %0d", data, old_value));
+      read_register(TOP_ENC_INDEX_COUNT, data);
+      if (data !== new_value) fail($sformatf("ENC_INDEX_COUNT after the sample point reads %0d, expected %0d", data, new_value));
+      foreach (neighbours[w]) begin
+        for (int delay = flip - 1; delay <= flip; delay++) begin
+          clear_encoder_status();
+          index_against_read(neighbours[w], delay, data, old_value, new_value);
+          if (data !== (delay == flip ? old_value : new_value))
+            fail($sformatf("register %h with an index %0d cycles into the read: reads %h, expected %h", neighbours[w], delay,
+                           data, delay == flip ? old_value : new_value));
+        end
+      end
+    end
+    expect_index_registers("after the reads");
+
+    // ENC_CTRL[8] against the pins. An edge at the last delay that still reads 0 meets the
+    // clear in its cycle, because the clear wins over a step.
+    clear_delay = -1;
+    for (int delay = 1; delay <= 40 && clear_delay < 0; delay++) begin
+      index_edges(1'b1, 2);
+      old_value = model_count;
+      pins_against_clear(delay, 1'b1, 1'b0);
+      read_register(TOP_ENC_COUNT, data);
+      if (data === 32'd1) begin
+        clear_delay = delay - 1;
+        model_cycle(1'b0, 1'b1, 1'b0, 1'b0, 1'b1);
+        model_cycle(1'b1, 1'b1, 1'b0);
+      end else if (data !== 32'd0) begin
+        fail($sformatf("edge %0d cycles into an ENC_CTRL[8] write: ENC_COUNT reads %0d from %0d", delay, $signed(data), old_value));
+      end else begin
+        model_count = '0;
+      end
+    end
+    if (verbose) $display("edge meets the ENC_CTRL[8] clear at delay %0d", clear_delay);
+    if (clear_delay < 1) begin
+      fail($sformatf("no edge met the ENC_CTRL[8] clear (first late edge at delay %0d)", clear_delay + 1));
+    end else begin
+      for (int delay = clear_delay - 1; delay <= clear_delay + 1; delay++) begin
+        index_edges(1'b1, 3);
+        pins_against_clear(delay, 1'b1, 1'b1, delay - clear_delay);
+        expect_index_registers($sformatf("index on an edge %0d cycles from an ENC_CTRL[8] clear", delay - clear_delay));
+        clear_encoder_status();
+      end
+      index_edges(1'b1, 3);
+      pins_against_clear(clear_delay, 1'b0, 1'b1);
+      expect_index_registers("index alone in the cycle of an ENC_CTRL[8] clear");
+    end
+
+    // Quadrature error at an index, with clear on index off and on
+    for (int setting = 0; setting < 2; setting++) begin
+      set_encoder_control(setting[0], 1'b0, 1'b1);
+      clear_encoder_status();
+      index_edges(1'b1, 5);
+      quadrature_error(1'b1);
+      expect_index_registers($sformatf("quadrature error at an index, ENC_CTRL %h", encoder_control()));
+      index_edges(1'b1, 2);
+    end
+
+    // What leaves the register as it is
+    set_encoder_control(1'b0, 1'b0, 1'b1);
+    clear_encoder_status();
+    index_edges(1'b0, 6);
+    @(posedge core_clk);
+    index_at(1'b1, 1'b0, 0);
+    expect_index_registers("capture before the holds");
+    set_encoder_control(1'b0, 1'b1, 1'b1);
+    expect_index_registers("ENC_CTRL[1] set");
+    index_edges(1'b1, 3);
+    set_encoder_control(1'b0, 1'b0, 1'b1);
+    expect_index_registers("ENC_CTRL[1] cleared");
+    write_register(TOP_ENC_CTRL, encoder_control() | 32'h100);
+    model_count = '0;
+    expect_index_registers("ENC_CTRL[8] clear");
+    quadrature_error(1'b0);
+    expect_index_registers("quadrature error without an index");
+    index_edges(1'b1, 5);
+    write_register(TOP_ENC_STATUS, 32'h3);
+    model_status = '0;
+    expect_index_registers("steps and a status clear");
+
+    // Turns of a 1,024-line encoder, index on an A edge, on a B edge and between edges
+    set_encoder_control(1'b1, 1'b0, 1'b0);
+    encoder_turns(1'b1, 0, 2);
+    encoder_turns(1'b1, 1, 1);
+    set_encoder_control(1'b1, 1'b1, 1'b0);
+    encoder_turns(1'b0, 2, 1);
+    expect_index_registers("after the turns");
+    set_encoder_control(1'b0, 1'b0, 1'b1);
+    write_register(TOP_ENC_CTRL, 32'h104);
+    encoder_position = 0;
+  endtask
+
+  // ENCODER INDEX ACROSS CORE RESETS
+  // A read presented from the first cfg edge after core_rst_n rises, taken in the first cycle
+  // that s_axil_arready allows.
+  task automatic read_first_after_reset(logic [15:0] address, output logic [31:0] data, output int ready_cycles);
+    int waited = 0;
+    bit taken = 1'b0;
+    bit answered = 1'b0;
+    axil_lock();
+    wait (core_rst_n === 1'b0);
+    wait (core_rst_n === 1'b1);
+    @(posedge cfg_clk);
+    #(DRIVE_DELAY);
+    s_axil_araddr = address;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b1;
+    ready_cycles = 0;
+    while (!answered && waited < 200) begin
+      @(posedge cfg_clk);
+      if (s_axil_rvalid && taken) begin
+        data = s_axil_rdata;
+        answered = 1'b1;
+      end
+      if (s_axil_arvalid && s_axil_arready) taken = 1'b1;
+      if (!taken) ready_cycles++;
+      #(DRIVE_DELAY);
+      if (taken) s_axil_arvalid = 1'b0;
+      waited++;
+    end
+    s_axil_arvalid = 1'b0;
+    s_axil_rready = 1'b0;
+    axil_busy = 1'b0;
+    if (!answered) fail($sformatf("first read of %h after the core reset not answered", address));
+  endtask
+
+  task automatic index_pulse_in_motion(output int pin_cycle);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    encoder_index = 1'b1;
+    pin_cycle = cycle;
+    wait_cycles(INDEX_HIGH);
+    #(DRIVE_DELAY);
+    encoder_index = 1'b0;
+    wait_cycles(INDEX_SETTLE);
+  endtask
+
+  // ENC_INDEX_COUNT against the encoder's path near the index, as for a header's count
+  task automatic check_index_in_motion(int pin_cycle);
+    logic [31:0] data;
+    bit found = 1'b0;
+    read_register(TOP_ENC_INDEX_COUNT, data);
+    for (int c = pin_cycle - 4; c <= pin_cycle + 16; c++) if (c >= 0 && encoder_history[c] == int'(data)) found = 1'b1;
+    if (!found) fail($sformatf("ENC_INDEX_COUNT reads %0d, the encoder was at %0d at the index", $signed(data), encoder_history[pin_cycle]));
+  endtask
+
+  task automatic test_encoder_index_reset();
+    logic [31:0] data;
+    int ready_cycles;
+    int pin_cycle;
+    start();
+    encoder_moving = 1'b0;
+    reset_index_model();
+
+    // Index held high through the reset, read in the first accepted cycle after it
+    index_edges(1'b1, 6);
+    @(posedge core_clk);
+    index_at(1'b1, 1'b1, 0);
+    expect_index_registers("capture before the reset");
+    while (encoder_state != 0) index_edges(1'b1, 1);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    encoder_index = 1'b1;
+    wait_cycles(INDEX_SETTLE);
+    fork
+      core_reset(16);
+      read_first_after_reset(TOP_ENC_INDEX_COUNT, data, ready_cycles);
+    join
+    if (data !== 32'h0) fail($sformatf("first read after the core reset, index held high: ENC_INDEX_COUNT reads %h", data));
+    if (verbose) $display("first read after the reset taken after %0d cfg cycles", ready_cycles);
+    reset_index_model();
+    encoder_position = 0;
+    wait_cycles(40);
+    expect_index_registers("index held high after the reset");
+    #(DRIVE_DELAY);
+    encoder_index = 1'b0;
+    wait_cycles(INDEX_SETTLE);
+    expect_index_registers("index low after the reset");
+    index_edges(1'b1, 3);
+    @(posedge core_clk);
+    index_at(1'b0, 1'b1, 0);
+    expect_index_registers("first index after the reset");
+    while (encoder_state != 0) index_edges(1'b1, 1);
+
+    // Reset asserted during traffic, with the encoder moving and indexes coming
+    configure(4096, 4096, 4096, 4096);
+    drops_allowed = 1'b1;
+    encoder_moving = 1'b1;
+    for (int k = 0; k < 4; k++) set_traffic(k, 16, 1200, 50, 0, 80);
+    for (int n = 0; n < 3; n++) begin
+      wait_cycles(random_range(300, 600));
+      index_pulse_in_motion(pin_cycle);
+      check_index_in_motion(pin_cycle);
+    end
+    read_register(TOP_ENC_INDEX_COUNT, data);
+    if (data === 32'h0) fail("ENC_INDEX_COUNT still 0 before the reset in traffic");
+    fork
+      begin
+        wait (core_rst_n === 1'b0);
+        wait_cycles(2);
+        index_pulse_in_motion(pin_cycle);
+      end
+      begin
+        wait_cycles(random_range(0, 40));
+        stop_traffic();
+        core_reset(16);
+      end
+    join
+    expect_register(TOP_ENC_INDEX_COUNT, 32'h0);
+    expect_register(TOP_ENC_STATUS, 32'h0, 32'h3);
+    check_encoder_register();
+    send_skipped_lines();
+    wait_links_empty();
+    wait_cycles(40);
+    expect_counters_zero();
+
+    // Traffic and indexes again
+    configure(4096, 4096, 4096, 4096);
+    drops_allowed = 1'b0;
+    for (int k = 0; k < 4; k++) set_traffic(k, 16, 1200, 50, 20, 150);
+    wait_cycles(800);
+    index_pulse_in_motion(pin_cycle);
+    check_index_in_motion(pin_cycle);
+    stop_traffic();
+    drain(20000);
+    check_quiet();
+  endtask
