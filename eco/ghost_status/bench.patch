--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -29,6 +29,15 @@
   localparam int RESET_SHOWS = 5;
   localparam int RELEASE_SHOWS = 3;
 
+  // Stall after the first clamped pixel, well beyond the 43 ns status lag, and
+  // core resets shorter and longer than three clk plus two pclk periods
+  localparam int CLAMP_STALL = 600;
+  localparam int SHORT_RESET_CLOCKS = 5;
+  localparam int LONG_RESET_CLOCKS = 40;
+
+  // Expected GHOST_SATURATED of a read whose timing allows either value
+  localparam int EITHER = 2;
+
   // Register offsets
   localparam logic [11:0] CONTROL = 12'h000;
   localparam logic [11:0] FRAME_HEIGHT = 12'h004;
@@ -116,7 +125,7 @@
   localparam int RAW_WORDS = MAX_BLOCK_ROWS * PIXELS_PER_BLOCK_ROW;
   localparam int MV_WORDS = 256;
   localparam int QUAD_WORDS = MAX_BLOCK_ROWS * QUADS_PER_BLOCK_ROW;
-  localparam int BANKS = 7;
+  localparam int BANKS = 10;
 
   logic [12:0] raw_mem [0:RAW_WORDS - 1];
   logic [8:0]  mv_mem [0:MV_WORDS - 1];
@@ -124,6 +133,7 @@
   logic [48:0] expected_mem [0:QUAD_WORDS - 1];
   logic [32:0] bank_mem [0:64 * BANKS - 1];
   logic [32:0] manifest [0:63];
+  logic [32:0] clamp_mem [0:MAX_FRAMES];
 
   string test_name;
   int    seed;
@@ -132,6 +142,7 @@
   int    frame_bank [MAX_FRAMES];
   int    start_of [3][MAX_FRAMES + 1];
   int    out_start [MAX_FRAMES + 1];
+  int    first_clamp [MAX_FRAMES];
 
   // Source state, indexed by RAW, MV and HIST
   int  position [3];
@@ -196,6 +207,22 @@
   int     apb_reset_clocks;
   bit     apb_waits_allowed;
   int     apb_waits_seen;
+  realtime apb_access_time;
+
+  // Expected GHOST_SATURATED: a read whose access cycle starts after ghost_may
+  // can return 1, and one that starts at or after ghost_due must. Reads up to
+  // the second pclk edge after a core reset acts keep the old pair.
+  realtime ghost_may;
+  realtime ghost_event;
+  realtime ghost_due;
+  realtime clamp_transfer;
+  int      ghost_epoch;
+  int      deadline_edges;
+  int      stall_after;
+  bit      core_reset_seen;
+  realtime old_may;
+  realtime old_due;
+  realtime reset_edge [1:4];
 
   // Finish the run
 
@@ -291,6 +318,21 @@
     for (int s = 0; s < 3; s++)
       limit[s] = start_of[s][frame_count];
     cycle_limit = 2 * start_of[RAW][frame_count] + 40000;
+
+    // Load the first top clamp of each frame
+    for (int i = 0; i <= MAX_FRAMES; i++)
+      clamp_mem[i] = {1'b1, 32'h0};
+    $readmemh($sformatf("tests/cases/ghost_%s.hex", name), clamp_mem);
+    if (!loaded(49'(clamp_mem[0]), 32) || clamp_mem[0] != frame_count)
+      fail($sformatf("no clamp list for the %0d frames of test %s", frame_count, name));
+    for (int f = 0; f < frame_count; f++) begin
+      if (!loaded(49'(clamp_mem[f + 1]), 32))
+        fail($sformatf("clamp list of test %s is short", name));
+      first_clamp[f] = clamp_mem[f + 1][31:0] == 32'hFFFF_FFFF ? -1 : int'(clamp_mem[f + 1][31:0]);
+      if (first_clamp[f] >= out_start[f + 1] - out_start[f])
+        fail($sformatf("clamp pixel %0d lies beyond frame %0d", first_clamp[f], f));
+      $display("case frame %0d: first top clamp at pixel %0d", f, first_clamp[f]);
+    end
   endtask
 
   // Clocks
@@ -422,6 +464,9 @@
       end
       if (position[RAW] % 1024 == 0)
         raw_quad_row_cycle[position[RAW] / 1024] = cycle;
+      if (ghost_may < 0 && first_clamp[source_frame[RAW]] >= 0
+          && position[RAW] - start_of[RAW][source_frame[RAW]] == clamp_raw_pixel(source_frame[RAW]))
+        ghost_may = $realtime;
       raw_last_cycle = cycle;
       raw_taken = 1'b1;
     end
@@ -462,6 +507,18 @@
     end
 
     out_position++;
+
+    // Note the transfer before which the first clamped update has landed, and
+    // stall the sink right after the clamped pixel where a run asks for it
+    if (ghost_event < 0 && first_clamp[out_frame] >= 0) begin
+      if (pixel == first_clamp[out_frame])
+        clamp_transfer = $realtime;
+      if (pixel == min_int(first_clamp[out_frame] + 2, out_start[out_frame + 1] - out_start[out_frame] - 1))
+        start_deadline();
+    end
+    if (out_position - 1 == stall_after)
+      sink_burst += CLAMP_STALL;
+
     if (out_position == out_start[out_frame + 1]) begin
       frames_done++;
       $display("frame %0d delivered at cycle %0d, %0d mismatches so far", out_frame, cycle, mismatches);
@@ -581,6 +638,7 @@
     apb_addr = address;
     apb_wdata = wdata;
     @(posedge pclk);
+    apb_access_time = $realtime;
     #1.0;
     apb_enable = 1'b1;
     waits = 0;
@@ -781,6 +839,7 @@
   task automatic core_reset(input int clocks, input int junk);
     sync_clk();
     rst_n = 1'b0;
+    ghost_reset();
     for (int s = 0; s < 3; s++) begin
       running[s] = 1'b0;
       abandon[s] = 1'b1;
@@ -814,13 +873,19 @@
     out_frame = frame;
   endtask
 
-  task automatic check_status(input logic [31:0] expected, input string when);
+  // Compare the wait bits with expected and GHOST_SATURATED with its tracked
+  // value. A settled read must fall where no timing leaves that value open.
+  task automatic check_status(input logic [31:0] expected, input string when,
+                              input bit settled = 1'b0);
     logic [31:0] data;
 
     apb_read_word(STATUS, data);
     $display("STATUS %0d %s", data, when);
-    if (data !== expected)
-      fail($sformatf("STATUS is %0d %s, expected %0d", data, when, expected));
+    if (settled && ghost_expect(apb_access_time) == EITHER)
+      fail($sformatf("bench: GHOST_SATURATED is not settled when STATUS is read %s", when));
+    if (data[31:3] !== '0 || data[1:0] !== expected[1:0])
+      fail($sformatf("STATUS is %0d %s, expected wait bits %0d", data, when, expected[1:0]));
+    check_ghost(data, when);
   endtask
 
   // Read STATUS and require that a bit once set stays set
@@ -828,12 +893,179 @@
     logic [31:0] data;
 
     apb_read_word(STATUS, data);
-    if ((data & ~32'd3) != 0 || (status_seen & ~data) != 0)
+    if ((data & ~32'd7) != 0 || (status_seen & ~data) != 0)
       fail($sformatf("STATUS reads %0d at cycle %0d after bits %0d were seen", data, cycle,
                      status_seen));
+    check_ghost(data, $sformatf("at cycle %0d", cycle));
     status_seen |= data;
   endtask
 
+  // Ghost saturation status
+
+  function automatic int min_int(input int a, input int b);
+    return a < b ? a : b;
+  endfunction
+
+  // Last raw pixel of the quad below and right of the clamped pixel's quad. A
+  // quad is issued only once its neighbours are in the block, so the clamped
+  // update cannot land before this pixel has been taken.
+  function automatic int clamp_raw_pixel(input int frame);
+    int quad;
+    int row;
+    int column;
+
+    quad = first_clamp[frame] / 4;
+    row = min_int(quad / 256 + 1, 8 * frame_height[frame] - 1);
+    column = min_int(quad % 256 + 1, 255);
+    return (2 * row + 1) * 512 + 2 * column + 1;
+  endfunction
+
+  // Count the deadline from the event: the fourth rising pclk edge after the
+  // third rising clk edge after it
+  task automatic start_deadline();
+    int epoch;
+
+    epoch = ghost_epoch;
+    ghost_event = $realtime;
+    fork
+      begin
+        repeat (3) @(posedge clk);
+        if (epoch == ghost_epoch)
+          deadline_edges = 0;
+        repeat (4) begin
+          @(posedge pclk);
+          if (epoch == ghost_epoch)
+            deadline_edges++;
+        end
+        if (epoch == ghost_epoch)
+          ghost_due = $realtime;
+      end
+    join_none
+  endtask
+
+  // Clear the status at a core reset and note the pclk edges e1 to e4 after
+  // C, the third rising clk edge after rst_n falls. An update still in flight
+  // can land before C, which the old pair allows for up to e2.
+  task automatic ghost_reset();
+    int epoch;
+
+    old_may = ghost_may;
+    old_due = ghost_due;
+    ghost_may = -1;
+    ghost_event = -1;
+    ghost_due = -1;
+    deadline_edges = -1;
+    core_reset_seen = 1'b1;
+    for (int e = 1; e <= 4; e++)
+      reset_edge[e] = -1;
+    ghost_epoch++;
+    epoch = ghost_epoch;
+    fork
+      begin
+        repeat (3) @(posedge clk);
+        for (int e = 1; e <= 4; e++) begin
+          @(posedge pclk);
+          if (epoch == ghost_epoch)
+            reset_edge[e] = $realtime;
+        end
+      end
+    join_none
+  endtask
+
+  function automatic int ghost_state(input realtime access, input realtime may, input realtime due);
+    if (due >= 0 && access >= due)
+      return 1;
+    if (may >= 0 && access > may)
+      return EITHER;
+    return 0;
+  endfunction
+
+  // GHOST_SATURATED for a read whose access cycle starts at access. An edge
+  // still unknown lies after the read.
+  function automatic int ghost_expect(input realtime access);
+    if (core_reset_seen && (reset_edge[2] < 0 || access <= reset_edge[2]))
+      return ghost_state(access, old_may, old_due);
+    if (core_reset_seen && (reset_edge[3] < 0 || access <= reset_edge[3]))
+      return EITHER;
+    return ghost_state(access, ghost_may, ghost_due);
+  endfunction
+
+  task automatic check_ghost(input logic [31:0] data, input string when);
+    int expected;
+
+    expected = ghost_expect(apb_access_time);
+    if (expected != EITHER && data[2] !== expected[0])
+      fail($sformatf("GHOST_SATURATED reads %0b %s (access at %0.3f ns), expected %0d", data[2],
+                     when, apb_access_time, expected));
+  endtask
+
+  // Require GHOST_SATURATED at value where no timing leaves it open
+  task automatic settled_ghost(input logic [31:0] data, input int value, input string when);
+    if (ghost_expect(apb_access_time) != value)
+      fail($sformatf("bench: GHOST_SATURATED is not fixed at %0d %s", value, when));
+    if ((data & ~32'd7) != 0 || data[2] !== value[0])
+      fail($sformatf("STATUS reads %0d %s, expected GHOST_SATURATED %0d", data, when, value));
+    $display("GHOST_SATURATED %0b %s, access at %0.3f ns", data[2], when, apb_access_time);
+  endtask
+
+  task automatic expect_ghost(input int value, input string when);
+    logic [31:0] data;
+
+    apb_read_word(STATUS, data);
+    settled_ghost(data, value, when);
+  endtask
+
+  task automatic poll_status(output logic [31:0] data);
+    bit error;
+
+    apb_access(1'b0, STATUS, 32'h0, 1'b1, data, error);
+    if (error || (data & ~32'd7) != 0)
+      fail($sformatf("STATUS reads %0d (apb_slverr %0b) at cycle %0d", data, error, cycle));
+    check_ghost(data, $sformatf("at cycle %0d", cycle));
+  endtask
+
+  // Read STATUS back to back until the first clamped update must show. The
+  // last read's access cycle starts on the deadline edge.
+  task automatic watch_clamp();
+    logic [31:0] data;
+    realtime first_one;
+    realtime last_zero;
+    bit at_deadline;
+
+    first_one = -1;
+    last_zero = -1;
+    @(posedge pclk);
+    #1.0;
+    forever begin
+      // A read now would end on the deadline edge, so wait a cycle
+      if (deadline_edges == 2) begin
+        @(posedge pclk);
+        #1.0;
+        continue;
+      end
+      at_deadline = deadline_edges == 3;
+      poll_status(data);
+      if (data[2] && first_one < 0)
+        first_one = apb_access_time;
+      if (!data[2])
+        last_zero = apb_access_time;
+      if (at_deadline)
+        break;
+    end
+    if (apb_access_time != ghost_due)
+      fail($sformatf("bench: read at %0.3f ns missed the deadline edge at %0.3f ns", apb_access_time,
+                     ghost_due));
+    if (ghost_event - clamp_transfer <= 43.0)
+      fail("bench: the stall after the clamped pixel is too short to tell it from the event");
+    $display("clamped pixel taken at %0.3f ns, event %0.3f ns later", clamp_transfer,
+             ghost_event - clamp_transfer);
+    $display("GHOST_SATURATED last read as 0 with the access at %0.3f ns, %0.3f ns after the clamped pixel",
+             last_zero, last_zero - clamp_transfer);
+    $display("GHOST_SATURATED first read as 1 with the access at %0.3f ns, %0.3f ns after the clamped pixel and %0.3f ns after the event",
+             first_one, first_one - clamp_transfer, first_one - ghost_event);
+    settled_ghost(data, 1, $sformatf("on the deadline edge, %0.3f ns after the event", ghost_due - ghost_event));
+  endtask
+
   task automatic check_frame_count(input int expected);
     logic [31:0] data;
 
@@ -996,14 +1228,7 @@
     request_commit();
     apb_expect(COMMIT, 32'd1);
 
-    // Hold presetn for a few pclk cycles
-    @(posedge pclk);
-    #1.0;
-    presetn = 1'b0;
-    $display("APB reset asserted at cycle %0d, output pixel %0d", cycle, out_position);
-    repeat (6) @(posedge pclk);
-    #1.0;
-    presetn = 1'b1;
+    apb_reset_pulse();
 
     // Read in the first pclk cycle after the reset, waiting out the shadow clear
     apb_waits_allowed = 1'b1;
@@ -1014,14 +1239,35 @@
       fail($sformatf("FRAME_HEIGHT reads %08x (apb_slverr %0b) after the APB reset", data, error));
     expect_defaults();
     $display("shadow bank back at its defaults");
+    check_status(32'd0, "after the APB reset", 1'b1);
 
     // The core keeps its active bank, then takes a fresh commit
     wait_output(1, 1000);
     commit_bank(6);
+
+    // Reset the APB side alone again and read STATUS at once
+    apb_reset_pulse();
+    apb_waits_allowed = 1'b1;
+    apb_access(1'b0, STATUS, 32'h0, 1'b1, data, error);
+    apb_waits_allowed = 1'b0;
+    if (error)
+      fail("STATUS read after the second APB reset returns apb_slverr");
+    settled_ghost(data, 1, "in the first pclk cycle after an APB reset");
     wait_done();
     end_status = 0;
   endtask
 
+  // Hold presetn for six pclk cycles, and return at the release
+  task automatic apb_reset_pulse();
+    @(posedge pclk);
+    #1.0;
+    presetn = 1'b0;
+    $display("APB reset asserted at cycle %0d, output pixel %0d", cycle, out_position);
+    repeat (6) @(posedge pclk);
+    #1.0;
+    presetn = 1'b1;
+  endtask
+
   task automatic run_commit();
     // covers DR-5: FRAME_HEIGHT, HIST_ENABLE and weights rewritten in mid-frame
     commit_bank(1);
@@ -1146,8 +1392,15 @@
       sync_clk();
     $display("reset point: raw pixel %0d, vector %0d, history quad %0d", position[RAW],
              position[MV], position[HIST]);
-    core_reset(10, 2);
+    expect_ghost(1, "before the short core reset");
+
+    // Start the reset just after a pclk edge, so that no pclk edge falls between
+    // C and the release and the first read must return the old value
+    @(posedge pclk);
+    core_reset(SHORT_RESET_CLOCKS, 2);
     switch_output(1);
+    expect_ghost(1, "in the first pclk cycle after the short core reset");
+    expect_ghost(0, "in the next read");
 
     // Commit the kept shadow bank again before the sources restart
     wait_junk_taken(2);
@@ -1159,13 +1412,54 @@
     end_status = 0;
   endtask
 
-  task automatic run_first_commit();
+  task automatic run_saturation();
+    logic [31:0] data;
+
     // covers SR-3: settings committed before the streams start
-    program_bank(3);
+    program_bank(frame_bank[0]);
     request_commit();
     wait_commit_done(200);
     apb_expect(FRAME_HEIGHT, 32'd2);
+
+    // Frame 0 lands on 65535 and never above. Frame 1 waits on the raw port
+    // until frame 0 has been checked, so that no clamped update can land.
+    limit[RAW] = start_of[RAW][1];
     start_streams(3);
+    program_bank(frame_bank[1]);
+
+    // Request the commit once frame 0 is under way, or the idle core takes it at once
+    wait_output(0, 16);
+    request_commit();
+    @(posedge pclk);
+    #1.0;
+    while (out_position < out_start[1])
+      poll_status(data);
+    wait_clocks(3);
+    repeat (4) @(posedge pclk);
+    check_status(32'd0, "after a frame that lands on 65535", 1'b1);
+
+    // Frame 1 puts the same update above 65535. Stall the sink right after it.
+    wait_commit_done();
+    stall_after = out_start[1] + first_clamp[1];
+    limit[RAW] = start_of[RAW][2];
+    watch_clamp();
+
+    // A long core reset in mid-frame clears the bit before the first read
+    wait_output(1, 4000);
+    core_reset(LONG_RESET_CLOCKS, 3);
+    switch_output(2);
+    expect_ghost(0, "in the first pclk cycle after the long core reset");
+
+    // Frame 2 clamps first at one of its last two pixels, whose event is the
+    // last transfer. Stall the sink right after the clamped pixel again.
+    wait_junk_taken(3);
+    program_bank(frame_bank[2]);
+    request_commit();
+    wait_commit_done(200);
+    stall_after = out_start[2] + first_clamp[2];
+    sync_clk();
+    restart_at(2);
+    watch_clamp();
     wait_done();
     end_status = 0;
   endtask
@@ -1201,7 +1495,7 @@
       apb_expect(unmapped[i], 32'd0, 1'b1);
       apb_write_word(unmapped[i], 32'h5A5A_5A5A, 1'b1);
     end
-    apb_write_word(STATUS, 32'd3, 1'b1);
+    apb_write_word(STATUS, 32'd7, 1'b1);
     apb_write_word(FRAME_COUNT, 32'd7, 1'b1);
     apb_write_word(FRAME_HEIGHT, 32'd0, 1'b1);
     apb_expect(FRAME_HEIGHT, 32'd2);
@@ -1273,6 +1567,15 @@
     mismatches = 0;
     frames_done = 0;
     end_status = -1;
+    apb_access_time = -1;
+    ghost_may = -1;
+    ghost_event = -1;
+    ghost_due = -1;
+    clamp_transfer = -1;
+    ghost_epoch = 0;
+    deadline_edges = -1;
+    stall_after = -1;
+    core_reset_seen = 1'b0;
     status_seen = 0;
     sink_hold = 1'b0;
     sink_burst = 0;
@@ -1342,8 +1645,8 @@
       run_history_paced();
     else if (test_name == "reset_frame_end")
       run_reset_frame_end();
-    else if (test_name == "first_commit")
-      run_first_commit();
+    else if (test_name == "saturation")
+      run_saturation();
     else if (test_name == "registers")
       run_registers();
     else
@@ -1352,7 +1655,7 @@
     // Registers after the run
     check_frame_count(frames_done);
     if (end_status >= 0)
-      check_status(32'(end_status), "at the end of the run");
+      check_status(32'(end_status), "at the end of the run", 1'b1);
 
     $display("%s: %0d frames, %0d pixels checked, %0d mismatches, %0d cycles", test_name,
              frame_count, out_start[frame_count], mismatches, cycle);
