diff -ruN -x __pycache__ a/tb/bvsp_tb.sv b/tb/bvsp_tb.sv
--- a/tb/bvsp_tb.sv
+++ b/tb/bvsp_tb.sv
@@ -19,9 +19,12 @@
   localparam logic [11:0] LUMA_BASE        = 12'h020;
   localparam logic [11:0] CHROMA_BASE      = 12'h024;
   localparam logic [11:0] DEPTH_BASE       = 12'h028;
+  localparam logic [11:0] TEXTURE_PROBES   = 12'h060;
+  localparam logic [11:0] TEXTURE_MISSES   = 12'h064;
 
-  localparam logic [31:0] CONTROL_INVALIDATE  = 32'h0000_0001;
-  localparam logic [31:0] CONTROL_MBIST_START = 32'h0000_0002;
+  localparam logic [31:0] CONTROL_INVALIDATE       = 32'h0000_0001;
+  localparam logic [31:0] CONTROL_MBIST_START      = 32'h0000_0002;
+  localparam logic [31:0] CONTROL_CLEAR_STATISTICS = 32'h0000_0004;
 
   localparam logic [31:0] STATUS_BUSY           = 32'h0000_0001;
   localparam logic [31:0] STATUS_TABLE_LOADED   = 32'h0000_0002;
@@ -806,6 +809,7 @@
     table_unloaded = 1'b1;
     use_alternate  = 1'b0;
     resets++;
+    mark_statistics();
   endtask
 
   // One edge after the release the synchronizer still holds the unit in
@@ -890,6 +894,225 @@
   endfunction
 
   // ==========================================================================
+  // Texture statistics
+  // ==========================================================================
+
+  // Bursts taken at the AXI port, by ARID, luma and chroma bursts that
+  // carried an error beat, and their counts at the last reset or
+  // CLEAR_STATISTICS. Every miss fills one luma and one chroma tile, so
+  // TEXTURE_MISSES must equal both differences at idle.
+  int          texture_bursts [4] = '{0, 0, 0, 0};
+  int          failed_bursts      = 0;
+  bit          burst_failing [4]  = '{0, 0, 0, 0};
+  int          luma_mark          = 0;
+  int          chroma_mark        = 0;
+  int          failed_mark        = 0;
+  logic [31:0] statistics_file [3];
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      burst_failing = '{0, 0, 0, 0};
+    end else begin
+      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && !$isunknown(m_axi_arid)) begin
+        texture_bursts[m_axi_arid]++;
+      end
+      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && !$isunknown(m_axi_rid)) begin
+        burst_failing[m_axi_rid] |= m_axi_rresp !== 2'b00;
+        if (m_axi_rlast === 1'b1) begin
+          failed_bursts += int'(burst_failing[m_axi_rid] && (m_axi_rid == 2'd1 || m_axi_rid == 2'd2));
+          burst_failing[m_axi_rid] = 1'b0;
+        end
+      end
+    end
+  end
+
+  function automatic void mark_statistics();
+    luma_mark   = texture_bursts[1];
+    chroma_mark = texture_bursts[2];
+    failed_mark = failed_bursts;
+  endfunction
+
+  // Probes, fewest misses and most misses of one part of a case without
+  // error beats, exact where the fewest and most are equal. Lines that begin
+  // with // are comments. A case without a file returns 0.
+  function automatic bit load_statistics(input string name);
+    int          handle;
+    int          words;
+    logic [31:0] word;
+    string       path;
+    string       line;
+    path   = {"tests/cases/", name, "_statistics.hex"};
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      return 1'b0;
+    end
+    words = 0;
+    while ($fgets(line, handle) > 0) begin
+      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
+        continue;
+      end
+      if ($sscanf(line, "%h", word) != 1) begin
+        continue;
+      end
+      if (words < 3) begin
+        statistics_file[words] = word;
+      end
+      words++;
+    end
+    $fclose(handle);
+    if (words != 3 || $isunknown({statistics_file[0], statistics_file[1], statistics_file[2]})
+        || statistics_file[1] > statistics_file[2] || statistics_file[2] > statistics_file[0]) begin
+      finish_fail($sformatf("%s holds %0d words, not probes, fewest misses and most misses in order", path, words));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic read_statistics(output logic [31:0] probes, output logic [31:0] misses);
+    register_read(TEXTURE_PROBES, probes);
+    register_read(TEXTURE_MISSES, misses);
+  endtask
+
+  task automatic expect_statistics(input logic [31:0] probes, input logic [31:0] misses, input string what);
+    expect_register(TEXTURE_PROBES, 32'hFFFF_FFFF, probes, {"TEXTURE_PROBES ", what});
+    expect_register(TEXTURE_MISSES, 32'hFFFF_FFFF, misses, {"TEXTURE_MISSES ", what});
+  endtask
+
+  // Software reads the counts with STATUS.BUSY at 0
+  task automatic wait_unit_idle();
+    logic [31:0] data;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      register_read(STATUS, data);
+      if ((data & STATUS_BUSY) == 0) begin
+        return;
+      end
+      wait_cycles(50);
+    end
+    error($sformatf("STATUS.BUSY still reads 1 with every command finished: %s", state_text()));
+  endtask
+
+  task automatic clear_statistics(input logic [31:0] control = 32'd0, input string what = "");
+    register_write(CONTROL, CONTROL_CLEAR_STATISTICS | control);
+    mark_statistics();
+    expect_statistics(32'd0, 32'd0, {"after CLEAR_STATISTICS", what});
+  endtask
+
+  // The counts at idle after the commands of one part of a case, counted from
+  // the last reset or clear. A part without a statistics file is held to the
+  // fills alone, and one whose file is required fails without it. A failed
+  // fill lets its tile and one more line of its set miss again, so each luma
+  // or chroma burst with an error beat raises the most misses by 2.
+  task automatic check_statistics(input string name, input bit required, output logic [31:0] probes,
+                                  output logic [31:0] misses);
+    int     luma_fills;
+    int     chroma_fills;
+    int     failed;
+    longint most;
+    wait_unit_idle();
+    read_statistics(probes, misses);
+    luma_fills   = texture_bursts[1] - luma_mark;
+    chroma_fills = texture_bursts[2] - chroma_mark;
+    failed       = failed_bursts - failed_mark;
+    $display("texture statistics of %s: %0d probes, %0d misses, %0d luma and %0d chroma fills, %0d of them failed",
+             (name == "") ? "the part" : name, probes, misses, luma_fills, chroma_fills, failed);
+    if (misses !== 32'(luma_fills) || misses !== 32'(chroma_fills)) begin
+      error($sformatf("%s: TEXTURE_MISSES reads %0d, but %0d luma and %0d chroma tiles were fetched", name, misses,
+                      luma_fills, chroma_fills));
+    end
+    if (misses > probes) begin
+      error($sformatf("%s: TEXTURE_MISSES %0d exceeds TEXTURE_PROBES %0d", name, misses, probes));
+    end
+    if (name == "") begin
+      return;
+    end
+    if (!load_statistics(name)) begin
+      if (required) begin
+        finish_fail($sformatf("tests/cases/%s_statistics.hex is missing", name));
+      end else begin
+        $display("%s has no statistics file, so its counts are held to the fills only", name);
+      end
+      return;
+    end
+    if (probes !== statistics_file[0]) begin
+      error($sformatf("%s: TEXTURE_PROBES reads %0d, expected %0d", name, probes, statistics_file[0]));
+    end
+    most = longint'(statistics_file[2]) + 2 * failed;
+    if (misses < statistics_file[1] || longint'(misses) > most) begin
+      error($sformatf("%s: TEXTURE_MISSES reads %0d, expected %0d to %0d with %0d failed fills", name, misses,
+                      statistics_file[1], most, failed));
+    end
+  endtask
+
+  // Writes that must leave both counts as they are: CONTROL with bit 2 clear,
+  // and the read-only counts themselves
+  task automatic write_around_statistics(input logic [31:0] probes, input logic [31:0] misses);
+    register_write(CONTROL, 32'd0);
+    register_write(CONTROL, 32'hFFFF_FFF8);
+    register_write(TEXTURE_PROBES, ~probes);
+    register_write(TEXTURE_MISSES, ~misses);
+    register_write(TEXTURE_PROBES, 32'd0);
+    register_write(TEXTURE_MISSES, 32'd0);
+    expect_statistics(probes, misses, "after CONTROL writes with bit 2 clear and writes to the counts");
+  endtask
+
+  // A count read while commands run must never fall, since no clear or reset
+  // comes in between, and must never pass its value at idle. A read that
+  // mixed bits of two values would show as a fall or an overshoot.
+  bit          traffic_running = 1'b0;
+  logic [31:0] seen_in_flight [2][$];
+
+  task automatic watch_statistics();
+    logic [31:0] value;
+    int          which;
+    seen_in_flight[0].delete();
+    seen_in_flight[1].delete();
+    which = 0;
+    while (traffic_running) begin
+      register_read(which ? TEXTURE_MISSES : TEXTURE_PROBES, value);
+      seen_in_flight[which].push_back(value);
+      which = 1 - which;
+    end
+  endtask
+
+  task automatic drain_watching_statistics();
+    traffic_running = 1'b1;
+    fork
+      begin
+        wait_drained();
+        traffic_running = 1'b0;
+      end
+      watch_statistics();
+    join
+  endtask
+
+  // from: the counts when the commands began, to: at idle after them
+  function automatic void judge_in_flight(input logic [31:0] from [2], input logic [31:0] to [2]);
+    string names [2];
+    int    between;
+    names = '{"TEXTURE_PROBES", "TEXTURE_MISSES"};
+    for (int which = 0; which < 2; which++) begin
+      logic [31:0] previous;
+      previous = from[which];
+      between  = 0;
+      foreach (seen_in_flight[which][i]) begin
+        if ($isunknown(seen_in_flight[which][i]) || seen_in_flight[which][i] < previous
+            || seen_in_flight[which][i] > to[which]) begin
+          error($sformatf("%s read 0x%08x while commands ran, after 0x%08x, counting from 0x%08x to 0x%08x",
+                          names[which], seen_in_flight[which][i], previous, from[which], to[which]));
+          break;
+        end
+        between += int'(seen_in_flight[which][i] > from[which] && seen_in_flight[which][i] < to[which]);
+        previous = seen_in_flight[which][i];
+      end
+      $display("%s read %0d times while commands ran, %0d of them between its first and last value",
+               names[which], seen_in_flight[which].size(), between);
+      if (between == 0) begin
+        error($sformatf("no read of %s fell while it was counting", names[which]));
+      end
+    end
+  endfunction
+
+  // ==========================================================================
   // Test: workload
   // ==========================================================================
 
@@ -903,17 +1126,23 @@
     int     lanes;
     string  source;
     real    rate;
+    logic [31:0] probes;
+    logic [31:0] misses;
+    logic [31:0] pass_probes;
 
     start_unit("scene_a");
+    expect_statistics(32'd0, 32'd0, "after reset and start-up");
     u_memory.configure(20, 60, 0, 0, 0, 1'b1);
     ready_percent       = 100;
     command_gap_percent = 0;
     load_case("workload");
     pass_beats = 4 * case_regions;
 
-    // warm-up pass
+    // warm-up pass, counted from reset
     queue_commands(0, case_commands);
     wait_drained();
+    check_statistics("workload", 1'b1, pass_probes, misses);
+    clear_statistics();
 
     // four passes on hits, timed between the ends of the first and the last
     u_memory.clear_statistics();
@@ -953,9 +1182,19 @@
                       lanes, hit_cycles));
     end
 
-    // one pass from an empty cache at fixed memory latencies
+    // The same commands probe the same tiles in every pass, and on hits none
+    // of them misses.
+    check_statistics("", 1'b0, probes, misses);
+    if (probes !== 4 * pass_probes || misses !== 32'd0) begin
+      error($sformatf("four passes on hits: TEXTURE_PROBES %0d and TEXTURE_MISSES %0d, expected %0d and 0", probes,
+                      misses, 4 * pass_probes));
+    end
+    write_around_statistics(probes, misses);
+
+    // one pass from an empty cache at fixed memory latencies, cleared and
+    // invalidated by one write
     for (int latency = 100; latency <= 200; latency += 100) begin
-      register_write(CONTROL, CONTROL_INVALIDATE);
+      clear_statistics(CONTROL_INVALIDATE, " with INVALIDATE");
       u_memory.configure(latency, latency, 0, 0, 0, 1'b1);
       u_memory.clear_statistics();
       from_cycle = cycle;
@@ -965,6 +1204,7 @@
       $display("workload with misses at latency %0d: %0d regions in %0d cycles, %0d fills", latency, case_regions,
                last_beat_cycle - from_cycle, u_memory.bursts_accepted);
       $display("FIGURE bipred_regions_per_us_miss%0d %0.2f", latency, rate);
+      check_statistics("workload", 1'b1, probes, misses);
     end
     expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after the workload");
   endtask
@@ -978,6 +1218,10 @@
     int          earlier [logic [31:0]];
     longint      since;
     logic [31:0] data;
+    logic [31:0] probes;
+    logic [31:0] misses;
+    logic [31:0] later_probes;
+    logic [31:0] later_misses;
 
     start_unit("scene_a");
     u_memory.configure(5, 40, 20, 20, 0, 1'b1);
@@ -987,6 +1231,10 @@
     queue_commands(0, case_commands);
     wait_drained();
     earlier = u_memory.fetched;
+    check_statistics("mbist", 1'b0, probes, misses);
+    if (probes == 0) begin
+      error("the commands before the memory test probed no tile");
+    end
 
     // started by pin
     wait_cycles(10);
@@ -1004,6 +1252,7 @@
     expect_register(STATUS, STATUS_ALL, STATUS_MBIST_DONE, "status after the memory test");
     expect_register(MBIST_FAIL_MAP, 32'h0001_FFFF, 32'd0, "fail map after a passing test");
     expect_register(MBIST_FIRST_FAIL, 32'h8000_0000, 32'd0, "first fail after a passing test");
+    expect_statistics(probes, misses, "after the memory test started by pin");
 
     // started by register
     register_write(CONTROL, CONTROL_MBIST_START);
@@ -1018,6 +1267,7 @@
       error($sformatf("register-started memory test: %0d cycles, mbist_fail %b", cycles, mbist_fail));
     end
     expect_register(STATUS, STATUS_ALL, STATUS_MBIST_DONE, "status after the second memory test");
+    expect_statistics(probes, misses, "after the memory test started by register");
 
     // commands again, from fresh fills
     load_table();
@@ -1030,6 +1280,24 @@
         error($sformatf("tile 0x%08x was not fetched again after the memory test", address));
       end
     end
+
+    // The test leaves every tag invalid, so the same commands miss again.
+    check_statistics("", 1'b0, later_probes, later_misses);
+    if (later_probes !== 2 * probes || later_misses <= misses) begin
+      error($sformatf("the same commands after the memory test: TEXTURE_PROBES %0d to %0d, TEXTURE_MISSES %0d to %0d",
+                      probes, later_probes, misses, later_misses));
+    end
+
+    // all three CONTROL bits in one write
+    clear_statistics(CONTROL_INVALIDATE | CONTROL_MBIST_START, " with INVALIDATE and MBIST_START");
+    since          = cycle;
+    table_unloaded = 1'b1;
+    wait_mbist_done(since, 4 * MBIST_LIMIT, cycles);
+    if (cycles >= MBIST_LIMIT || mbist_fail !== 1'b0) begin
+      error($sformatf("memory test started with CLEAR_STATISTICS: %0d cycles, mbist_fail %b", cycles, mbist_fail));
+    end
+    expect_register(STATUS, STATUS_ALL, STATUS_MBIST_DONE, "status after the memory test started with CLEAR_STATISTICS");
+    expect_statistics(32'd0, 32'd0, "after the memory test started with CLEAR_STATISTICS");
   endtask
 
   task automatic test_mbist_fault();
@@ -1082,21 +1350,34 @@
   task automatic test_random();
     int          variant;
     logic [31:0] data;
+    logic [31:0] probes;
+    logic [31:0] misses;
 
     variant = (seed % 2 == 1) ? 1 : 2;
     start_unit("scene_a");
+    expect_statistics(32'd0, 32'd0, "after reset and start-up");
     u_memory.configure(1, 80, 25, 25, 15, 1'b1);
     ready_varying       = 1'b1;
     command_gap_percent = 30;
     u_memory.clear_statistics();
     load_case($sformatf("random%0d_a", variant));
     queue_commands(0, case_commands);
-    wait_drained();
-
+    drain_watching_statistics();
+    check_statistics(case_name, 1'b1, probes, misses);
+    judge_in_flight('{32'd0, 32'd0}, '{probes, misses});
+
+    // INVALIDATE, the writes of a new scene and writes without bit 2 of
+    // CONTROL neither count nor clear
+    write_around_statistics(probes, misses);
+    register_write(CONTROL, CONTROL_INVALIDATE);
     switch_scene("scene_b");
+    expect_statistics(probes, misses, "after INVALIDATE and the writes of a new scene");
+
+    clear_statistics();
     load_case($sformatf("random%0d_b", variant));
     queue_commands(0, case_commands);
     wait_drained();
+    check_statistics(case_name, 1'b1, probes, misses);
 
     // sticky status
     wait_cycles(20);
@@ -1118,6 +1399,9 @@
   // ==========================================================================
 
   task automatic test_edges();
+    logic [31:0] probes;
+    logic [31:0] misses;
+
     start_unit("scene_a");
     u_memory.configure(1, 40, 20, 20, 0, 1'b1);
     ready_varying       = 1'b1;
@@ -1129,20 +1413,25 @@
     wait_cycles(10);
     expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED | STATUS_EMPTY_COMMAND, "status after an empty command");
     register_write(STATUS, STATUS_EMPTY_COMMAND);
+    check_statistics("edges_a", 1'b0, probes, misses);
 
     // Regions below the bottom edge give the samples of the last region row,
     // and the memory model rejects any fill of a tile outside the picture.
+    clear_statistics();
     load_case("overrun");
     require_checked_case();
     queue_commands(0, case_commands);
     wait_drained();
+    check_statistics("overrun", 1'b0, probes, misses);
 
     switch_scene("scene_b");
+    clear_statistics();
     load_case("edges_b");
     require_checked_case();
     queue_commands(0, case_commands);
     wait_drained();
     expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after the edges of scene b");
+    check_statistics("edges_b", 1'b0, probes, misses);
   endtask
 
   // ==========================================================================
@@ -1158,6 +1447,8 @@
     int          after;
     int          fills;
     longint      first_write_cycle;
+    logic [31:0] probes;
+    logic [31:0] misses;
 
     reset_unit();
 
@@ -1166,6 +1457,7 @@
     expect_register(CONTROL, 32'hFFFF_FFFF, 32'd0, "control reads zero");
     expect_register(MBIST_FAIL_MAP, 32'hFFFF_FFFF, 32'd0, "fail map after reset");
     expect_register(MBIST_FIRST_FAIL, 32'h8000_0000, 32'd0, "first fail after reset");
+    expect_statistics(32'd0, 32'd0, "after reset");
     unmapped = '{12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h060, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       register_write(unmapped[i], 32'hFFFF_FFFF);
@@ -1339,8 +1631,14 @@
     end
     expect_register(TABLE_DATA_LOW, 32'hFFFF_FFFF, 32'hC3A5_5A3C, "table data low");
     expect_register(CHROMA_BASE + 12'h030, 32'hFFFF_FFFF, 32'h9933_2040, "chroma base 3");
+    read_statistics(probes, misses);
+    if (probes == 0 || misses == 0) begin
+      error($sformatf("TEXTURE_PROBES %0d and TEXTURE_MISSES %0d before the second reset, which then clears nothing",
+                      probes, misses));
+    end
     reset_unit();
     expect_register(STATUS, STATUS_ALL, 32'd0, "status after the second reset");
+    expect_statistics(32'd0, 32'd0, "after the second reset");
     expect_register(PICTURE_SIZE, 32'hFFFF_FFFF, 32'd0, "picture size after reset");
     expect_register(TABLE_INDEX, 32'hFFFF_FFFF, 32'd0, "table index after reset");
     expect_register(TABLE_DATA_LOW, 32'hFFFF_FFFF, 32'd0, "table data low after reset");
@@ -1355,7 +1653,9 @@
   // Test: resets
   // ==========================================================================
 
-  int next_command = 0;
+  int next_command        = 0;
+  bit counts_before_reset = 1'b0;
+  int resets_with_counts  = 0;
 
   task automatic run_batch(input int count);
     queue_commands(next_command, count);
@@ -1375,6 +1675,9 @@
       error($sformatf("status 0x%08x, mbist_done %b, mbist_fail %b right after reset", data, mbist_done, mbist_fail));
     end
     wait_drained(2000);
+    expect_statistics(32'd0, 32'd0, "after a reset");
+    resets_with_counts += int'(counts_before_reset);
+    counts_before_reset = 1'b0;
     program_scene();
     if (whole_table) begin
       load_table();
@@ -1385,6 +1688,8 @@
     register_write(STATUS, STATUS_EMPTY_COMMAND | STATUS_TABLE_UNLOADED);
     expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after recovery");
     run_batch(3);
+    register_read(TEXTURE_PROBES, data);
+    counts_before_reset = data != 0;
   endtask
 
   // The reset comes at the first beat of a bi-predicted PU of four 8x4
@@ -1604,6 +1909,13 @@
     wait_cycles(random_range(1, 3));
     reset_now("twice, second");
     recover(1'b0);
+
+    // Each recovery reads TEXTURE_PROBES at idle, so a reset after a nonzero
+    // read had counts to clear.
+    $display("%0d of %0d resets found texture counts to clear", resets_with_counts, resets);
+    if (resets_with_counts < resets / 2) begin
+      error($sformatf("only %0d of %0d resets found texture counts to clear", resets_with_counts, resets));
+    end
   endtask
 
   // ==========================================================================
@@ -1916,6 +2228,9 @@
     int          total   [logic [31:0]];
     int          spare   [32];
     int          replaced [logic [31:0]];
+    logic [31:0] probes;
+    logic [31:0] misses;
+    logic [31:0] pass_probes;
     bit          failed_lines [logic [31:0]];
     logic [31:0] key;
     int          set;
@@ -1967,8 +2282,10 @@
     end
     expect_register(STATUS, STATUS_AXI_ERROR, STATUS_AXI_ERROR, "AXI_ERROR after the error beats");
     register_write(STATUS, STATUS_AXI_ERROR);
+    check_statistics("resident", 1'b0, pass_probes, misses);
 
     // the failed lines again
+    clear_statistics();
     u_memory.clear_statistics();
     queue_commands(0, case_commands);
     wait_drained();
@@ -2014,7 +2331,14 @@
       end
     end
 
+    check_statistics("", 1'b0, probes, misses);
+    if (probes !== pass_probes || misses == 0) begin
+      error($sformatf("second pass: TEXTURE_PROBES %0d, expected %0d as in the first, and TEXTURE_MISSES %0d",
+                      probes, pass_probes, misses));
+    end
+
     // all resident again
+    clear_statistics();
     u_memory.clear_statistics();
     queue_commands(0, case_commands);
     wait_drained();
@@ -2022,6 +2346,11 @@
       error($sformatf("the last pass made %0d depth, %0d luma and %0d chroma fills", u_memory.id_bursts[0],
                       u_memory.id_bursts[1], u_memory.id_bursts[2]));
     end
+    check_statistics("", 1'b0, probes, misses);
+    if (probes !== pass_probes || misses !== 32'd0) begin
+      error($sformatf("last pass: TEXTURE_PROBES %0d and TEXTURE_MISSES %0d, expected %0d and 0", probes, misses,
+                      pass_probes));
+    end
     expect_register(STATUS, STATUS_ALL, STATUS_TABLE_LOADED, "status after the sweep");
   endtask
 
diff -ruN -x __pycache__ a/tb/units/bvsp_texture_statistics_tb.sv b/tb/units/bvsp_texture_statistics_tb.sv
--- a/tb/units/bvsp_texture_statistics_tb.sv
+++ b/tb/units/bvsp_texture_statistics_tb.sv
@@ -0,0 +1,323 @@
+// ============================================================================
+// bvsp_texture_statistics_tb.sv : unit testbench of the texture-cache counts
+// ============================================================================
+
+`timescale 1ns / 1ps
+
+// The count flops, loaded directly to start a count near its top
+`ifndef STATISTICS_PROBES_FLOPS
+`define STATISTICS_PROBES_FLOPS dut.probes
+`endif
+`ifndef STATISTICS_MISSES_FLOPS
+`define STATISTICS_MISSES_FLOPS dut.misses
+`endif
+
+module bvsp_texture_statistics_tb;
+
+  localparam logic [31:0] TOP = 32'hFFFF_FFFF;
+
+  // ==========================================================================
+  // Clock, options and ports
+  // ==========================================================================
+
+  // Inputs hold their value for an edge from SETTLE before it until HOLD
+  // after it, and carry random values for the rest of the cycle.
+  localparam realtime HOLD   = 0.05ns;
+  localparam realtime SETTLE = 0.30ns;
+
+  logic clk = 1'b0;
+  always #0.5ns clk = ~clk;
+
+  int seed       = 1;
+  int cycles     = 20000;
+  int max_errors = 10;
+
+  logic        reset;
+  logic        clear;
+  logic [1:0]  probe;
+  logic [1:0]  miss;
+  logic [31:0] probes;
+  logic [31:0] misses;
+
+  bvsp_texture_statistics dut (
+    .clk    (clk),
+    .reset  (reset),
+    .clear  (clear),
+    .probe  (probe),
+    .miss   (miss),
+    .probes (probes),
+    .misses (misses)
+  );
+
+  // ==========================================================================
+  // Inputs for the next edge
+  // ==========================================================================
+
+  typedef struct packed {
+    logic       reset;
+    logic       clear;
+    logic [1:0] probe;
+    logic [1:0] miss;
+  } inputs_t;
+
+  inputs_t next;
+
+  task automatic drive_unsettled();
+    reset = 1'($urandom());
+    clear = 1'($urandom());
+    probe = 2'($urandom());
+    miss  = 2'($urandom());
+  endtask
+
+  task automatic drive_settled();
+    reset = next.reset;
+    clear = next.clear;
+    probe = next.probe;
+    miss  = next.miss;
+  endtask
+
+  // ==========================================================================
+  // Model
+  // ==========================================================================
+
+  // Reset clears both counts. A clear acts first and the events of its own
+  // cycle are then counted. Each count stops at 0xFFFFFFFF.
+  function automatic logic [31:0] count_next(input logic [31:0] count, input logic [1:0] events);
+    longint sum;
+    if (next.reset) begin
+      return 32'd0;
+    end
+    sum = next.clear ? 0 : longint'(count);
+    sum += longint'(events[0]) + longint'(events[1]);
+    return (sum > longint'(TOP)) ? TOP : 32'(sum);
+  endfunction
+
+  bit          known;
+  logic [31:0] expected_probes;
+  logic [31:0] expected_misses;
+  string       last_step;
+
+  // Run figures
+  int saturated_by_one;
+  int saturated_by_two;
+  int held_at_top;
+  int clears_by_events [3];
+  int clears_at_top;
+  int resets_with_events;
+  int errors;
+
+  task automatic update_model();
+    logic [31:0] current [2];
+    logic [1:0]  events  [2];
+    logic [31:0] updated [2];
+    current = '{expected_probes, expected_misses};
+    events  = '{next.probe, next.miss};
+    for (int which = 0; which < 2; which++) begin
+      updated[which] = count_next(current[which], events[which]);
+      if (known && !next.reset && !next.clear) begin
+        saturated_by_one += int'(current[which] == TOP - 1 && events[which] != 2'b00);
+        saturated_by_two += int'(current[which] == TOP - 1 && events[which] == 2'b11);
+        held_at_top      += int'(current[which] == TOP && events[which] != 2'b00);
+      end
+      if (known && !next.reset && next.clear) begin
+        clears_by_events[int'(events[which][0]) + int'(events[which][1])]++;
+        clears_at_top += int'(current[which] == TOP);
+      end
+    end
+    resets_with_events += int'(next.reset && (next.probe != 2'b00 || next.miss != 2'b00));
+    expected_probes = updated[0];
+    expected_misses = updated[1];
+    known           = known || next.reset;
+  endtask
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  task automatic check_outputs(input int cycle);
+    if (!known) begin
+      return;
+    end
+    if (probes !== expected_probes || misses !== expected_misses) begin
+      errors++;
+      if (errors <= max_errors) begin
+        $display("ERROR cycle %0d after %s: probes 0x%08x misses 0x%08x, expected 0x%08x and 0x%08x", cycle,
+                 last_step, probes, misses, expected_probes, expected_misses);
+      end
+    end
+  endtask
+
+  // Both count flops take a value between edges, as a scan load would
+  // leave them, and the model takes the same.
+  task automatic load_counts(input logic [31:0] probes_value, input logic [31:0] misses_value);
+    force `STATISTICS_PROBES_FLOPS = probes_value;
+    force `STATISTICS_MISSES_FLOPS = misses_value;
+    #0.01ns;
+    release `STATISTICS_PROBES_FLOPS;
+    release `STATISTICS_MISSES_FLOPS;
+    expected_probes = probes_value;
+    expected_misses = misses_value;
+  endtask
+
+  // ==========================================================================
+  // Stimulus
+  // ==========================================================================
+
+  // Directed steps: the counts to load (or keep) and the inputs of one edge
+  typedef struct {
+    bit          load;
+    logic [31:0] probes;
+    logic [31:0] misses;
+    inputs_t     inputs;
+    string       name;
+  } step_t;
+
+  step_t steps [$];
+
+  function automatic void add_step(input bit load, input logic [31:0] probes_value, input logic [31:0] misses_value,
+                                   input logic reset_value, input logic clear_value, input logic [1:0] probe_value,
+                                   input logic [1:0] miss_value, input string name);
+    step_t step;
+    step.load         = load;
+    step.probes       = probes_value;
+    step.misses       = misses_value;
+    step.inputs.reset = reset_value;
+    step.inputs.clear = clear_value;
+    step.inputs.probe = probe_value;
+    step.inputs.miss  = miss_value;
+    step.name         = name;
+    steps.push_back(step);
+  endfunction
+
+  function automatic void plan_directed();
+    logic [31:0] start;
+
+    // reset, with events in every cycle
+    for (int i = 0; i < 4; i++) begin
+      add_step(0, 0, 0, 1, 0, 2'b11, 2'b11, "reset with events");
+    end
+
+    // 0, 1 and 2 a cycle, each count on its own
+    for (int pattern = 0; pattern < 16; pattern++) begin
+      add_step(0, 0, 0, 0, 0, 2'(pattern), 2'(pattern >> 2), "events from 0");
+    end
+
+    // carries through every bit
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      start = (32'd1 << bit_index) - 1;
+      add_step(1, start, ~start, 0, 0, 2'b01, 2'b10, $sformatf("one event at bit %0d", bit_index));
+      add_step(1, start - 32'd1, ~start - 32'd1, 0, 0, 2'b11, 2'b11, $sformatf("two events at bit %0d", bit_index));
+    end
+
+    // the top
+    add_step(1, TOP - 1, TOP - 1, 0, 0, 2'b11, 2'b11, "0xFFFFFFFE plus 2");
+    add_step(0, 0, 0, 0, 0, 2'b11, 2'b01, "0xFFFFFFFF plus 2 and 1");
+    add_step(0, 0, 0, 0, 0, 2'b10, 2'b11, "0xFFFFFFFF plus 1 and 2");
+    add_step(1, TOP - 1, TOP - 1, 0, 0, 2'b01, 2'b10, "0xFFFFFFFE plus 1");
+    add_step(0, 0, 0, 0, 0, 2'b01, 2'b10, "0xFFFFFFFF plus 1");
+    add_step(0, 0, 0, 0, 0, 2'b00, 2'b00, "0xFFFFFFFF held");
+    add_step(1, TOP - 2, TOP - 3, 0, 0, 2'b11, 2'b11, "0xFFFFFFFD and 0xFFFFFFFC plus 2");
+    add_step(0, 0, 0, 0, 0, 2'b11, 2'b11, "0xFFFFFFFF and 0xFFFFFFFE plus 2");
+    add_step(1, TOP - 1, 32'd0, 0, 0, 2'b10, 2'b00, "0xFFFFFFFE plus 1 and 0 plus 0");
+    add_step(1, TOP, TOP - 1, 0, 0, 2'b00, 2'b00, "0xFFFFFFFF and 0xFFFFFFFE held");
+
+    // clear alone and with the events of its cycle
+    add_step(1, TOP, 32'h1234_5678, 0, 1, 2'b00, 2'b00, "clear alone");
+    add_step(1, TOP, TOP, 0, 1, 2'b11, 2'b01, "clear with 2 and 1 events at the top");
+    add_step(1, 32'h0F0F_0F0F, TOP - 1, 0, 1, 2'b10, 2'b11, "clear with 1 and 2 events");
+    add_step(0, 0, 0, 0, 1, 2'b11, 2'b11, "clear with 2 events each");
+    add_step(0, 0, 0, 0, 1, 2'b00, 2'b10, "clear with 0 and 1 events");
+    add_step(0, 0, 0, 0, 0, 2'b11, 2'b11, "events after a clear");
+
+    // reset over a clear, events and the top
+    add_step(1, TOP, TOP - 1, 1, 1, 2'b11, 2'b11, "reset with clear and events at the top");
+    add_step(0, 0, 0, 0, 0, 2'b01, 2'b00, "first cycle after reset");
+  endfunction
+
+  // Random cycles, with counts loaded near the top from time to time
+  task automatic choose_random(output step_t step);
+    int roll;
+    step.load         = 1'b0;
+    step.name         = "a random cycle";
+    step.inputs.reset = ($urandom() % 100) == 0;
+    step.inputs.clear = ($urandom() % 100) < 3;
+    step.inputs.probe = 2'($urandom());
+    step.inputs.miss  = ($urandom() % 4 == 0) ? 2'($urandom()) : 2'b00;
+    roll = $urandom() % 100;
+    if (roll < 3) begin
+      step.load   = 1'b1;
+      step.probes = TOP - 32'($urandom() % 6);
+      step.misses = TOP - 32'($urandom() % 6);
+      step.name   = "a random cycle near the top";
+    end else if (roll < 5) begin
+      step.load   = 1'b1;
+      step.probes = $urandom();
+      step.misses = $urandom();
+      step.name   = "a random cycle from a random count";
+    end
+  endtask
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  initial begin
+    step_t step;
+    int    directed;
+
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cycles=%d", cycles));
+    void'($value$plusargs("max_errors=%d", max_errors));
+    void'($urandom(seed));
+
+    known           = 1'b0;
+    expected_probes = '0;
+    expected_misses = '0;
+    clears_by_events = '{0, 0, 0};
+    plan_directed();
+    directed  = steps.size();
+    next      = '0;
+    last_step = "the start";
+    drive_unsettled();
+
+    for (int cycle = 0; cycle < directed + cycles; cycle++) begin
+      @(posedge clk);
+      #HOLD;
+      drive_unsettled();
+      #(1.0ns - HOLD - SETTLE);
+
+      check_outputs(cycle);
+      if (cycle < directed) begin
+        step = steps[cycle];
+      end else begin
+        choose_random(step);
+      end
+      if (step.load && known) begin
+        load_counts(step.probes, step.misses);
+      end
+      next      = step.inputs;
+      last_step = step.name;
+      drive_settled();
+      update_model();
+    end
+    @(posedge clk);
+    #HOLD;
+    check_outputs(directed + cycles);
+
+    $display("seed %0d: %0d directed and %0d random cycles, %0d counts that reached the top by 1 and %0d by 2, %0d events at the top, clears with 0, 1 and 2 events %0d, %0d and %0d, %0d clears at the top, %0d reset cycles with events",
+             seed, directed, cycles, saturated_by_one, saturated_by_two, held_at_top, clears_by_events[0],
+             clears_by_events[1], clears_by_events[2], clears_at_top, resets_with_events);
+    if (saturated_by_one < 20 || saturated_by_two < 10 || held_at_top < 20 || clears_by_events[0] < 20
+        || clears_by_events[1] < 20 || clears_by_events[2] < 20 || clears_at_top < 5 || resets_with_events < 20) begin
+      $display("ERROR run too short to judge the counts");
+      errors++;
+    end
+    if (errors == 0) begin
+      $display("UNIT PASS bvsp_texture_statistics seed %0d", seed);
+    end else begin
+      $display("UNIT FAIL bvsp_texture_statistics seed %0d: %0d errors", seed, errors);
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN -x __pycache__ a/tb/units/run.sh b/tb/units/run.sh
--- a/tb/units/run.sh
+++ b/tb/units/run.sh
@@ -4,7 +4,8 @@
 # ==============================================================================
 # Usage: tb/units/run.sh BUILD_DIR [RTL_DIR [TEST ...]]
 # RTL_DIR defaults to rtl/ of this checkout. TEST is output_lanes8,
-# output_lanes16 or luma_filter, and all three run by default.
+# output_lanes16, luma_filter or texture_statistics, and all four run by
+# default.
 
 set -u
 
@@ -19,7 +20,7 @@
 bench_dir=$(cd "$(dirname "$0")" && pwd)
 rtl_dir=$(cd "${2:-$bench_dir/../../rtl}" && pwd) || fail "no RTL folder ${2:-}"
 shift $(( $# >= 2 ? 2 : 1 ))
-tests=${*:-output_lanes8 output_lanes16 luma_filter}
+tests=${*:-output_lanes8 output_lanes16 luma_filter texture_statistics}
 
 seeds="1 2"
 jobs=${UNIT_JOBS:-3}
@@ -49,6 +50,7 @@
         output_lanes8)  top=bvsp_output_tb;      unit=bvsp_output;      options=-GLUMA_LANES=8 ;;
         output_lanes16) top=bvsp_output_tb;      unit=bvsp_output;      options=-GLUMA_LANES=16 ;;
         luma_filter)    top=bvsp_luma_filter_tb; unit=bvsp_luma_filter; options= ;;
+        texture_statistics) top=bvsp_texture_statistics_tb; unit=bvsp_texture_statistics; options= ;;
         *) echo "UNIT FAIL $test: no such test"; failed=$((failed + 1)); continue ;;
     esac
 
