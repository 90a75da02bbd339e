diff -ruN a/tb/tnr_tb.sv b/tb/tnr_tb.sv
--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -35,9 +35,16 @@
   localparam int SHORT_RESET_CLOCKS = 5;
   localparam int LONG_RESET_CLOCKS = 40;
 
+  // Rising pclk edge after presetn rises on which a transfer that waited
+  // out an APB reset completes, whatever the length of the reset
+  localparam int APB_RELEASE_EDGE = 6;
+
   // Expected GHOST_SATURATED of a read whose timing allows either value
   localparam int EITHER = 2;
 
+  // Case files, regenerated with the blend weight limited to 63
+  localparam string CASES = "tests/cases/reset_weight";
+
   // Register offsets
   localparam logic [11:0] CONTROL = 12'h000;
   localparam logic [11:0] FRAME_HEIGHT = 12'h004;
@@ -125,7 +132,7 @@
   localparam int RAW_WORDS = MAX_BLOCK_ROWS * PIXELS_PER_BLOCK_ROW;
   localparam int MV_WORDS = 256;
   localparam int QUAD_WORDS = MAX_BLOCK_ROWS * QUADS_PER_BLOCK_ROW;
-  localparam int BANKS = 10;
+  localparam int BANKS = 11;
 
   logic [12:0] raw_mem [0:RAW_WORDS - 1];
   logic [8:0]  mv_mem [0:MV_WORDS - 1];
@@ -208,6 +215,11 @@
   bit     apb_waits_allowed;
   int     apb_waits_seen;
   realtime apb_access_time;
+  longint pclk_edges;
+  longint apb_access_edge;
+  longint apb_done_edge;
+  longint apb_reset_edge;
+  longint apb_release_edge;
 
   // Expected GHOST_SATURATED: a read whose access cycle starts after ghost_may
   // can return 1, and one that starts at or after ghost_due must. Reads up to
@@ -241,7 +253,7 @@
   // Case loading
 
   function automatic string case_file(input string kind, input int number);
-    return $sformatf("tests/cases/%s_%02d.hex", kind, number);
+    return $sformatf("%s/%s_%02d.hex", CASES, kind, number);
   endfunction
 
   // A loaded word has its top bit clear
@@ -254,7 +266,7 @@
 
     for (int i = 0; i < 64; i++)
       manifest[i] = {1'b1, 32'h0};
-    $readmemh($sformatf("tests/cases/run_%s.hex", name), manifest);
+    $readmemh($sformatf("%s/run_%s.hex", CASES, name), manifest);
     if (!loaded(49'(manifest[0]), 32) || manifest[0] == 0 || manifest[0] > MAX_FRAMES)
       fail($sformatf("no case manifest for test %s", name));
     frame_count = manifest[0];
@@ -317,12 +329,12 @@
         fail($sformatf("quad case data of test %s end at the wrong place", name));
     for (int s = 0; s < 3; s++)
       limit[s] = start_of[s][frame_count];
-    cycle_limit = 2 * start_of[RAW][frame_count] + 40000;
+    cycle_limit = cycle + 2 * start_of[RAW][frame_count] + 40000;
 
     // Load the first top clamp of each frame
     for (int i = 0; i <= MAX_FRAMES; i++)
       clamp_mem[i] = {1'b1, 32'h0};
-    $readmemh($sformatf("tests/cases/ghost_%s.hex", name), clamp_mem);
+    $readmemh($sformatf("%s/ghost_%s.hex", CASES, name), clamp_mem);
     if (!loaded(49'(clamp_mem[0]), 32) || clamp_mem[0] != frame_count)
       fail($sformatf("no clamp list for the %0d frames of test %s", frame_count, name));
     for (int f = 0; f < frame_count; f++) begin
@@ -616,6 +628,7 @@
   // APB side
 
   always @(posedge pclk) begin
+    pclk_edges++;
     if (!presetn)
       apb_reset_clocks++;
     else
@@ -640,6 +653,7 @@
     @(posedge pclk);
     apb_access_time = $realtime;
     #1.0;
+    apb_access_edge = pclk_edges;
     apb_enable = 1'b1;
     waits = 0;
     forever begin
@@ -656,6 +670,7 @@
     if (waits > 0 && !apb_waits_allowed)
       fail($sformatf("APB %s of %03x took %0d wait states", write ? "write" : "read", address, waits));
     #1.0;
+    apb_done_edge = pclk_edges;
     apb_sel = 1'b0;
     apb_enable = 1'b0;
     apb_write = 1'b0;
@@ -1268,6 +1283,109 @@
     presetn = 1'b1;
   endtask
 
+  // Pull presetn low just after a pclk edge (X) and release it just after
+  // edge X + edges. With at_once the caller is already in the cycle after X.
+  task automatic apb_reset_across(input int edges, input bit at_once = 1'b0);
+    if (!at_once) begin
+      @(posedge pclk);
+      #1.0;
+    end
+    presetn = 1'b0;
+    apb_reset_edge = pclk_edges;
+    repeat (edges) @(posedge pclk);
+    #1.0;
+    presetn = 1'b1;
+    apb_release_edge = pclk_edges;
+  endtask
+
+  function automatic string edges_text(input int edges);
+    return edges == 1 ? "one pclk edge" : $sformatf("%0d pclk edges", edges);
+  endfunction
+
+  function automatic string reset_edges_text(input int edges);
+    return $sformatf("presetn low across %s, access from X+%0d, completed on X+%0d, edge %0d after presetn rose",
+                     edges_text(edges), apb_access_edge - apb_reset_edge, apb_done_edge - apb_reset_edge,
+                     apb_done_edge - apb_release_edge);
+  endfunction
+
+  task automatic check_release_edge(input string access, input int edges);
+    if (apb_done_edge - apb_release_edge != APB_RELEASE_EDGE)
+      fail($sformatf("%s completed on edge %0d after presetn rose, expected edge %0d (%s)", access,
+                     apb_done_edge - apb_release_edge, APB_RELEASE_EDGE, reset_edges_text(edges)));
+  endtask
+
+  // Read SHIFTS with its access cycle from edge X + start across a short APB
+  // reset. It must wait for the cleared shadow bank and read the default.
+  task automatic stale_read(input int edges, input int start);
+    logic [31:0] data;
+    bit error;
+
+    apb_write_word(SHIFTS, 32'h0000_6837);
+    apb_expect(SHIFTS, 32'h0000_6837);
+    apb_expect(COMMIT, 32'd0);
+    apb_reset_across(edges);
+
+    // Start the setup cycle on edge X + start - 1
+    for (int edge_count = edges + 1; edge_count < start; edge_count++) begin
+      @(posedge pclk);
+      #1.0;
+    end
+    apb_waits_allowed = 1'b1;
+    apb_access(1'b0, SHIFTS, 32'h0, 1'b1, data, error);
+    apb_waits_allowed = 1'b0;
+    $display("SHIFTS reads %08x: %s", data, reset_edges_text(edges));
+    if (apb_access_edge - apb_reset_edge != start)
+      fail($sformatf("bench: SHIFTS access started on X+%0d, not X+%0d", apb_access_edge - apb_reset_edge,
+                     start));
+    if (error || data !== 32'd0)
+      fail($sformatf("SHIFTS reads %08x (apb_slverr %0b) after the APB reset, expected the default 0 (%s)",
+                     data, error, reset_edges_text(edges)));
+    check_release_edge("SHIFTS read", edges);
+
+    // The next access has no wait state
+    apb_expect(SHIFTS, 32'd0);
+  endtask
+
+  // Write COMMIT so that it completes on edge X with the core idle, reset
+  // the APB side in the next cycle, and write GHOST in the first cycle after
+  // the release. The reset withdrew the commit, so the write must be taken.
+  task automatic withdrawn_commit_write(input int edges);
+    logic [31:0] data;
+    bit error;
+
+    apb_expect(GHOST, 32'd0);
+    apb_access(1'b1, COMMIT, 32'd1, 1'b0, data, error);
+    if (error)
+      fail("COMMIT write refused with the core idle");
+    apb_reset_across(edges, 1'b1);
+
+    apb_waits_allowed = 1'b1;
+    apb_access(1'b1, GHOST, 32'h1234_0056, 1'b0, data, error);
+    apb_waits_allowed = 1'b0;
+    $display("GHOST write, apb_slverr %0b: %s", error, reset_edges_text(edges));
+    if (apb_access_edge - apb_reset_edge != edges + 2)
+      fail($sformatf("bench: GHOST access started on X+%0d, not X+%0d", apb_access_edge - apb_reset_edge,
+                     edges + 2));
+    if (error)
+      fail($sformatf("GHOST write refused with apb_slverr after the APB reset withdrew the commit (%s)",
+                     reset_edges_text(edges)));
+    check_release_edge("GHOST write", edges);
+    apb_expect(GHOST, 32'h1234_0056);
+    apb_expect(COMMIT, 32'd0);
+  endtask
+
+  task automatic run_apb_reset_short();
+    // Resets across one pclk edge, then across two
+    for (int edges = 1; edges <= 2; edges++) begin
+      for (int start = edges + 1; start <= edges + 4; start++)
+        stale_read(edges, start);
+      $display("stale reads checked with presetn low across %s", edges_text(edges));
+      withdrawn_commit_write(edges);
+      $display("withdrawn commit checked with presetn low across %s", edges_text(edges));
+    end
+    end_status = 0;
+  endtask
+
   task automatic run_commit();
     // covers DR-5: FRAME_HEIGHT, HIST_ENABLE and weights rewritten in mid-frame
     commit_bank(1);
@@ -1464,6 +1582,18 @@
     end_status = 0;
   endtask
 
+  task automatic run_weight_limit();
+    // Commit B2[4] = 4096 with BLEND_SHIFT 6 before the streams start
+    program_bank(frame_bank[0]);
+    request_commit();
+    wait_commit_done(200);
+    apb_expect(SHIFTS, 32'h0000_0600);
+    apb_expect(B2_BASE + 12'h010, 32'd4096);
+    start_streams(0);
+    wait_done();
+    end_status = 0;
+  endtask
+
   task automatic run_registers();
     logic [11:0] unmapped [12] = '{12'h01C, 12'h020, 12'h0FC, 12'h168, 12'h16C, 12'h17C,
                                    12'h1B4, 12'h1BC, 12'h1C0, 12'h200, 12'h800, 12'hFFC};
@@ -1534,21 +1664,22 @@
     end_status = 0;
   endtask
 
-  // Main sequence
-
-  initial begin
-    int run_seed;
-
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
-    run_seed = seed;
-    void'($urandom(run_seed));
-    $display("test %s, seed %0d", test_name, seed);
+  // A test without streams has no case files
+  task automatic no_cases();
+    frame_count = 0;
+    for (int s = 0; s < 3; s++) begin
+      start_of[s][0] = 0;
+      limit[s] = 0;
+    end
+    out_start[0] = 0;
+    for (int f = 0; f < MAX_FRAMES; f++)
+      first_clamp[f] = -1;
+    cycle_limit = cycle + 40000;
+  endtask
 
+  // Run one test from both resets to the checks after it
+  task automatic run_test(input int index);
     // Idle state
-    cycle = 0;
     quiet_cycles = 0;
     raw_last_cycle = -1;
     raw_stall_clocks = 0;
@@ -1572,7 +1703,7 @@
     ghost_event = -1;
     ghost_due = -1;
     clamp_transfer = -1;
-    ghost_epoch = 0;
+    ghost_epoch++;
     deadline_edges = -1;
     stall_after = -1;
     core_reset_seen = 1'b0;
@@ -1612,7 +1743,19 @@
     for (int row = 0; row < QUAD_ROWS; row++)
       raw_quad_row_cycle[row] = -1;
 
-    load_cases(test_name);
+    if (test_name == "apb_reset_short")
+      no_cases();
+    else
+      load_cases(test_name);
+
+    // Reset both domains again before a later test
+    if (index > 0) begin
+      sync_clk();
+      rst_n = 1'b0;
+      @(posedge pclk);
+      #1.0;
+      presetn = 1'b0;
+    end
 
     // Hold both resets with the clocks running, then let them settle
     repeat (4) @(posedge pclk);
@@ -1649,10 +1792,14 @@
       run_saturation();
     else if (test_name == "registers")
       run_registers();
+    else if (test_name == "apb_reset_short")
+      run_apb_reset_short();
+    else if (test_name == "weight_limit")
+      run_weight_limit();
     else
       fail($sformatf("unknown test %s", test_name));
 
-    // Registers after the run
+    // Registers after the test
     check_frame_count(frames_done);
     if (end_status >= 0)
       check_status(32'(end_status), "at the end of the run", 1'b1);
@@ -1661,6 +1808,38 @@
              frame_count, out_start[frame_count], mismatches, cycle);
     if (mismatches > 0)
       fail($sformatf("%0d fused pixels differ from the model", mismatches));
+  endtask
+
+  // Main sequence
+
+  initial begin
+    string test_list;
+    string tests [$];
+    int    run_seed;
+    int    first;
+
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    run_seed = seed;
+    void'($urandom(run_seed));
+    cycle = 0;
+
+    // Split the test list at commas. Sign-off takes twelve runs at most, so
+    // one run can carry several tests, each from its own resets.
+    first = 0;
+    for (int i = 0; i <= test_list.len(); i++)
+      if (i == test_list.len() || test_list[i] == ",") begin
+        tests.push_back(test_list.substr(first, i - 1));
+        first = i + 1;
+      end
+
+    foreach (tests[index]) begin
+      test_name = tests[index];
+      $display("test %s, seed %0d", test_name, seed);
+      run_test(index);
+    end
     if (!failed)
       $display("BENCH PASS");
     $finish;
