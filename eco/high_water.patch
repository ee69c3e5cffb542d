diff --git a/rtl/dpc_top_regs.sv b/rtl/dpc_top_regs.sv
index 37fea5b..80b07b0 100644
--- a/rtl/dpc_top_regs.sv
+++ b/rtl/dpc_top_regs.sv
@@ -272,6 +272,34 @@ module dpc_top_regs (
     end
   end
 
+  // Queue high-water mark
+  // A clear loads the count of its commit cycle, so a rise in that cycle is kept,
+  // and a read sees the larger of the mark and the count of its own cycle.
+  logic [7:0] queue_high_water;
+  logic [7:0] queue_high_water_now;
+  logic       queue_rise;
+  logic       high_water_clear;
+  logic       clk_high_water;
+
+  assign queue_rise = status_queued > queue_high_water;
+  assign queue_high_water_now = queue_rise ? status_queued : queue_high_water;
+  assign high_water_clear = write_commit & sel_status & hold_strb[2];
+
+  dpc_clock_gate u_high_water_gate (
+    .clk         (clk),
+    .enable      (queue_rise | high_water_clear | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_high_water)
+  );
+
+  always_ff @(posedge clk_high_water or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_high_water <= 8'd0;
+    end else begin
+      queue_high_water <= status_queued;
+    end
+  end
+
   // Read data, one-hot selected
   logic [31:0] read_value;
 
@@ -283,7 +311,7 @@ module dpc_top_regs (
     read_value |= sel_init_shift ? {6'd0, init_y, 6'd0, init_x} : 32'd0;
     read_value |= sel_loop_gain ? {16'd0, gain_y, gain_x} : 32'd0;
     read_value |= sel_shift ? {6'd0, shift_y, 6'd0, shift_x} : 32'd0;
-    read_value |= sel_status ? {16'd0, status_queued, 4'd0, status_busy_slots} : 32'd0;
+    read_value |= sel_status ? {8'd0, queue_high_water_now, status_queued, 4'd0, status_busy_slots} : 32'd0;
     read_value |= sel_threshold ? {24'd0, cfg_rdata} : 32'd0;
     for (int i = 0; i < COUNTERS; i++) begin
       read_value |= sel_counter[i] ? counter[i] : 32'd0;
diff --git a/design.json b/design.json
index 5be0670..202a287 100644
--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
    "+test=resets",
    "+test=init",
    "+test=cutter",
-   "+test=review"
+   "+test=review",
+   "+test=high_water"
   ]
  },
  "spec": "doc/specification.rst",
diff --git a/model/README b/model/README
index 539449f..00ff515 100644
--- a/model/README
+++ b/model/README
@@ -1 +1 @@
-dpc_model_pkg.sv is the reference model of the difference, alignment and patch paths that tb/dpc_top_tb.sv checks dpc_top against.
+dpc_model_pkg.sv is the reference model of the difference, alignment and patch paths, and of the STATUS reads, that tb/dpc_top_tb.sv checks dpc_top against.
diff --git a/model/dpc_model_pkg.sv b/model/dpc_model_pkg.sv
index e6ea7c1..5d64b33 100644
--- a/model/dpc_model_pkg.sv
+++ b/model/dpc_model_pkg.sv
@@ -1,4 +1,4 @@
-// Reference model of the difference, alignment and patch paths
+// Reference model of the difference, alignment and patch paths, and of STATUS reads
 package dpc_model_pkg;
 
   import dpc_pkg::*;
@@ -371,4 +371,61 @@ package dpc_model_pkg;
     end
   endfunction
 
+  // STATUS as a read returns it. The high-water mark holds the largest queue count since the
+  // last clear or core reset, and a read counts the queue of its own commit cycle as well.
+  // Under traffic whose short peaks the bench cannot see, the mark is known only from below.
+  class dpc_status;
+    int high_water;
+    bit exact;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      high_water = 0;
+      exact = 1;
+    endfunction
+
+    // A clear restarts the mark from the count of its commit cycle
+    function void clear(int queued);
+      high_water = queued;
+      exact = 1;
+    endfunction
+
+    // A count that the queue is known to have reached
+    function void reached(int queued);
+      if (queued > high_water)
+        high_water = queued;
+    endfunction
+
+    function void traffic();
+      exact = 0;
+    endfunction
+
+    function bit [31:0] word(int busy, int queued);
+      int mark = queued > high_water ? queued : high_water;
+      return {8'd0, 8'(mark), 8'(queued), 8'(busy)};
+    endfunction
+
+    // Empty when a read agrees with the prediction, which the read then raises
+    function string compare(bit [31:0] seen);
+      int queued = int'(seen[15:8]);
+      int mark = int'(seen[23:16]);
+      int want = int'(word(0, queued) >> 16);
+      string bound = exact ? "" : "at least ";
+      string reason = "";
+      if (seen[31:24] != 0)
+        reason = "bits 31:24 set";
+      else if (queued > 128)
+        reason = "more than 128 descriptors queued";
+      else if (mark < queued)
+        reason = "high-water mark below the queued count";
+      else if (exact ? mark != want : mark < want)
+        reason = $sformatf("high-water mark %0d, expected %s%0d", mark, bound, want);
+      reached(mark);
+      return reason;
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/dpc_tb_patch_sink.sv b/tb/dpc_tb_patch_sink.sv
index dcbeca3..6760e9a 100644
--- a/tb/dpc_tb_patch_sink.sv
+++ b/tb/dpc_tb_patch_sink.sv
@@ -10,8 +10,10 @@ module dpc_tb_patch_sink (
   output logic        patch_ready
 );
 
-  // 0 always ready, 1 never, 2 random at ready_percent, 3 long stretches high with short stalls
+  // 0 always ready, 1 never, 2 random at ready_percent, 3 long stretches high with short stalls,
+  // 4 ready only in the cycle that edge pulse_at samples
   int ready_mode = 0;
+  longint pulse_at = -1;
   int ready_percent = 50;
   int stretch = 0;
 
@@ -69,6 +71,7 @@ module dpc_tb_patch_sink (
       0: patch_ready <= 1'b1;
       1: patch_ready <= 1'b0;
       2: patch_ready <= $urandom_range(0, 99) < ready_percent;
+      4: patch_ready <= cycle + 1 == pulse_at;
       default: begin
         if (stretch == 0) begin
           patch_ready <= !patch_ready;
diff --git a/tb/dpc_top_tb.sv b/tb/dpc_top_tb.sv
index 6e37be2..81ab351 100644
--- a/tb/dpc_top_tb.sv
+++ b/tb/dpc_top_tb.sv
@@ -256,6 +256,9 @@ module dpc_top_tb;
   longint counter_expected [COUNTER_COUNT];
   bit counter_unknown [COUNTER_COUNT];
 
+  // STATUS as the bench expects it
+  dpc_status status_expected = new();
+
   string test_name;
   int seed;
   longint watchdog_cycles = 400000;
@@ -425,6 +428,7 @@ module dpc_top_tb;
       counter_expected[k] = 0;
       counter_unknown[k] = 0;
     end
+    status_expected.reset();
   endfunction
 
   // First clk_core edge that sees the reset, and first clk_cfg edge after it ends
@@ -1157,7 +1161,6 @@ module dpc_top_tb;
     int sy = -50;
     dpc_settings next = flat_settings(40, sx, sy, 0, 0);
     dpc_swath s;
-    logic [31:0] status;
     longint start;
     dpc_window windows [$];
     int drops [4];
@@ -1165,6 +1168,7 @@ module dpc_top_tb;
 
     apply_settings(next);
     set_count_enable(1);
+    status_expected.traffic();
 
     // records out while other lanes stage, two defects on the same lines, a wide defect, a fifth window
     scene(s, 64, sx, sy);
@@ -1206,13 +1210,9 @@ module dpc_top_tb;
     start = cycle + 20;
     start_swath(s, start, 128);
     wait_edge(start + 40 * 128);
-    read_reg(STATUS, status);
     // the output holds the first record outside the queue
-    if (status[7:0] != STAGING_SLOTS || status[15:8] != 15)
-      fail("patch STATUS with patch_ready low", $sformatf("busy slots %0d, queued descriptors %0d, expected 8 and 15",
-           status[7:0], status[15:8]));
-    else
-      pass("patch STATUS with patch_ready low");
+    expect_status("patch STATUS with patch_ready low", STAGING_SLOTS, 15);
+    pass("patch STATUS with patch_ready low");
     u_patch.ready_mode = 2;
     u_patch.ready_percent = 50;
     wait_edge(start + 60 * 128);
@@ -1220,7 +1220,7 @@ module dpc_top_tb;
     drain_segment();
     check_segment("patch bursts with patch_ready low", 0);
     clear_segment();
-    expect_reg("patch STATUS after the bursts", STATUS, 32'h0);
+    expect_status("patch STATUS after the bursts", 0, 0);
 
     // the full queue below leaves WINDOW_DROPS open, so the table-full drops of R1 are read here
     check_counters("patch counters before the full queue");
@@ -1233,12 +1233,8 @@ module dpc_top_tb;
     start = cycle + 20;
     start_swath(s, start, 128);
     wait_edge(start + 124 * 128);
-    read_reg(STATUS, status);
-    if (status[7:0] != STAGING_SLOTS || status[15:8] != 128)
-      fail("patch STATUS with a full queue", $sformatf("busy slots %0d, queued descriptors %0d, expected 8 and 128",
-           status[7:0], status[15:8]));
-    else
-      pass("patch STATUS with a full queue");
+    expect_status("patch STATUS with a full queue", STAGING_SLOTS, 128);
+    pass("patch STATUS with a full queue");
     u_patch.ready_mode = 2;
     u_patch.ready_percent = 3;
     wait_edge(start + 190 * 128);
@@ -1310,7 +1306,7 @@ module dpc_top_tb;
     expect_reg("register read-only ID", ID, ID_VALUE);
     write_reg(SHIFT, 32'hFFFF_FFFF);
     expect_reg("register read-only SHIFT", SHIFT, 32'h0);
-    write_reg(STATUS, 32'hFFFF_FFFF);
+    write_reg(STATUS, 32'hFFFF_FFFF, 4'b1011);
     expect_reg("register read-only STATUS", STATUS, 32'h0);
     pass("register read-only writes");
 
@@ -2327,6 +2323,552 @@ module dpc_top_tb;
     check_counters("review counters");
   endtask
 
+  // Queue high-water mark, STATUS[23:16]
+  localparam logic [3:0] MARK_CLEAR = 4'b0100;
+
+  // Windows of the peak checks all sit at this lane column. An odd line period moves each
+  // line's start against clk_cfg by one cycle, so reads and clears land on both phases.
+  localparam int PEAK_COLUMN = 100;
+  localparam int PEAK_PERIOD = 129;
+
+  // From the sweep of single records: the first beat's delay after its line's difference
+  // output, and the response cycles, from that first beat, of the reads that count the record
+  int record_delay;
+  int count_first;
+  int count_last;
+
+  // A check passes only when nothing failed since the last verdict
+  int verdict_failures = 0;
+
+  function automatic void verdict(string check);
+    if (failures == verdict_failures)
+      pass(check);
+    verdict_failures = failures;
+  endfunction
+
+  task automatic read_status(input string check, output logic [31:0] value);
+    string reason;
+    read_reg(STATUS, value, OKAY, check);
+    reason = status_expected.compare(value);
+    if (reason != "")
+      fail(check, $sformatf("STATUS 0x%08h: %s", value, reason));
+  endtask
+
+  task automatic expect_status(string check, int busy, int queued);
+    logic [31:0] value;
+    read_status(check, value);
+    if (value[7:0] != busy || value[15:8] != queued)
+      fail(check, $sformatf("STATUS 0x%08h: busy slots %0d, queued descriptors %0d, expected %0d and %0d",
+           value, value[7:0], value[15:8], busy, queued));
+  endtask
+
+  // The caller gives the count of the clear's commit cycle
+  task automatic clear_mark(string check, int queued);
+    write_reg(STATUS, 32'h0, MARK_CLEAR, OKAY, check);
+    status_expected.clear(queued);
+  endtask
+
+  // One record at a time through an empty queue holds the count at 1 for a few cycles. Reads
+  // swept across it find those cycles, then a clear at each offset must restart the mark from
+  // the count that a read answered in the same cycle returns. Reads and writes are answered
+  // the same number of cycles after their commit, which is what lets the two be compared.
+  task automatic high_water_peaks();
+    localparam int OFFSETS = 18;
+    localparam int EARLIEST = -4;
+    string check = "high-water clear against a one-record peak";
+    dpc_swath s;
+    logic [31:0] value;
+    int read_offset [$];
+    bit read_count [$];
+    bit read_mark [$];
+    int clear_offset [$];
+    int lowest = 1000;
+    int highest = -1000;
+
+    set_line_period(PEAK_PERIOD);
+    apply_settings(flat_settings(40, 0, 0, 0, 0));
+    scene(s, 8 + 3 * (2 * OFFSETS + 1) + 2, 0, 0);
+    for (int k = 0; k <= 2 * OFFSETS; k++)
+      add_defect(s, 8 + 3 * k, LANE_PIXELS * (k % 4) + PEAK_COLUMN, 1, 1, 90);
+    start_swath(s, cycle + 20, PEAK_PERIOD);
+
+    wait_edge(line_out(s, 8));
+    while (u_patch.beat_cycle.size() == 0)
+      @(posedge clk_core);
+    record_delay = int'(u_patch.beat_cycle[0] - line_out(s, 8));
+
+    // reads first, then clears, each window one cycle later than the one before
+    for (int k = 1; k <= 2 * OFFSETS; k++) begin
+      bit is_read = k <= OFFSETS;
+      string kind = is_read ? "read" : "clear";
+      longint first_beat = line_out(s, 8 + 3 * k) + record_delay;
+      int offset;
+      wait_edge(first_beat - 150);
+      clear_mark(check, 0);
+      wait_edge(first_beat + EARLIEST + (k - 1) % OFFSETS - 15);
+      if (is_read) begin
+        read_reg(STATUS, value, OKAY, check);
+        offset = int'(cycle - first_beat);
+        if (value[31:24] != 0 || value[15:8] > 1 || value[23:16] > 1 || value[23:16] < value[15:8])
+          fail(check, $sformatf("STATUS 0x%08h beside one record", value));
+        read_offset.push_back(offset);
+        read_count.push_back(value[15:8] == 1);
+        read_mark.push_back(value[23:16] == 1);
+        lowest = offset < lowest ? offset : lowest;
+        highest = offset > highest ? offset : highest;
+        status_expected.reached(1);
+      end else begin
+        int counted;
+        write_reg(STATUS, 32'h0, MARK_CLEAR, OKAY, check);
+        offset = int'(cycle - first_beat);
+        counted = offset >= count_first && offset <= count_last;
+        status_expected.clear(counted);
+        if (offset < count_first)
+          status_expected.reached(1);
+        clear_offset.push_back(offset);
+      end
+      wait_edge(first_beat + 40);
+      read_status($sformatf("%s (%s answered %0d cycles from the first beat)", check, kind, offset), value);
+
+      // the reads give the cycles that count the record
+      if (k == OFFSETS) begin
+        count_first = 1000;
+        count_last = -1000;
+        foreach (read_offset[r])
+          if (read_count[r]) begin
+            count_first = read_offset[r] < count_first ? read_offset[r] : count_first;
+            count_last = read_offset[r] > count_last ? read_offset[r] : count_last;
+          end
+        foreach (read_offset[r]) begin
+          if (read_count[r] != (read_offset[r] >= count_first && read_offset[r] <= count_last))
+            fail(check, $sformatf("the read answered %0d cycles from the first beat breaks the run of counted reads", read_offset[r]));
+          if (read_mark[r] != (read_offset[r] >= count_first))
+            fail(check, $sformatf("the read answered %0d cycles from the first beat gives the mark %0d", read_offset[r], read_mark[r]));
+        end
+        if (count_first - 1 < lowest || count_last + 1 > highest)
+          fail({check, " stimulus"}, $sformatf("reads from %0d to %0d cycles do not enclose the counted run %0d to %0d",
+               lowest, highest, count_first, count_last));
+        $display("note: %s: reads answered %0d to %0d cycles from the first beat count the record, whose first beat is %0d cycles after its line",
+                 check, count_first, count_last, record_delay);
+      end
+    end
+    for (int offset = count_first - 1; offset <= count_last + 1; offset++)
+      if (!(offset inside {clear_offset}))
+        fail({check, " stimulus"}, $sformatf("no clear answered %0d cycles from the first beat", offset));
+    drain_segment();
+    clear_segment();
+    verdict($sformatf("%s, a clear with the record's rise (%0d cycles) and with its last counted cycle (%0d)",
+         check, count_first, count_last));
+  endtask
+
+  // Queue count at cycle at, for one descriptor added at rise and one taken at fall
+  function automatic int peak_count(longint at, int base, longint rise, longint fall);
+    return base + (at >= rise) - (at >= fall);
+  endfunction
+
+  // A single cycle one above the mark. Bare records keep staging writes out of the timing:
+  // eight windows of lanes 0 and 1 hold every staging slot, so windows after them get bare
+  // descriptors, and those of lanes 2 and 3 are queued ahead of the holders' patch
+  // descriptors, which wait for their windows to be staged. With patch_ready low, one ready
+  // cycle sends the bare record at the head, and presenting the next record takes one from
+  // the count. A ready cycle timed against a new window's descriptor, which adds one, leaves
+  // the count one higher for exactly one cycle. Each swath has five bare records to send
+  // before a patch record reaches the head, so the calibration and the rounds run over
+  // several swaths.
+  int rise_delay;
+  int present_delay;
+  int fall_delay;
+  int fall_low;
+  int fall_high;
+  bit todo_read [$];
+  int todo_offset [$];
+  int singles;
+
+  task automatic single_cycle_swath(int swath);
+    localparam int HOLDERS = 8;
+    localparam int BARES = 6;
+    localparam int FIRST_NEW = 19;
+    localparam int WINDOWS = 24;
+    string check = "high-water single-cycle peak";
+    int queued = HOLDERS + BARES - 1;
+    int pops = BARES - 1;
+    int phase;
+    int base = 0;
+    longint low = -1000;
+    longint high = -1000;
+    logic [31:0] value;
+    dpc_swath s;
+
+    // holders on line 8, bare descriptors on line 9, then one new window a line once the
+    // lanes' window tables have room again
+    apply_settings(flat_settings(40, 0, 0, 0, 0));
+    scene(s, FIRST_NEW + WINDOWS + 2, 0, 0);
+    for (int k = 0; k < HOLDERS; k++)
+      add_defect(s, 8, LANE_PIXELS * (k % 2) + 194 + 16 * (k / 2), 1, 1, 90);
+    for (int k = 0; k < BARES; k++)
+      add_defect(s, 9, LANE_PIXELS * (2 + k % 2) + 2 + 64 * (k / 2), 1, 1, 90);
+    for (int k = 0; k < WINDOWS; k++)
+      add_defect(s, FIRST_NEW + k, LANE_PIXELS * (k % 4) + PEAK_COLUMN + 40 * ((k / 4) % 3), 1, 1, 90);
+    u_patch.ready_mode = 4;
+    start_swath(s, cycle + 20, PEAK_PERIOD);
+
+    // a bare record presented, with the other bare and the eight patch descriptors behind it
+    status_expected.traffic();
+    wait_edge(line_out(s, FIRST_NEW) - 20);
+    expect_status({check, " stimulus"}, STAGING_SLOTS, queued);
+    if (patch_valid !== 1'b1 || patch_data[31] !== 1'b0)
+      fail({check, " stimulus"}, "no bare record at the head of the queue");
+    phase = int'(cycle % 2);
+
+    for (int k = 0; k < WINDOWS; k++) begin
+      longint detected = line_out(s, FIRST_NEW + k) + (PEAK_COLUMN + 40 * ((k / 4) % 3)) / 2;
+      longint rise = detected + rise_delay;
+      logic [63:0] head = patch_data;
+      longint sent;
+      longint presented;
+      longint answered;
+      int item = -1;
+
+      // back-to-back reads bracket the rise of the count after a new window's detection, then
+      // one read a window finds the first to count the new descriptor
+      if (rise_delay < -999 && low < -999) begin
+        wait_edge(detected - 30);
+        while (cycle < detected + 100) begin
+          read_reg(STATUS, value, OKAY, check);
+          if (value[15:8] == queued)
+            low = cycle - detected;
+          else if (value[15:8] == queued + 1 && high < -999)
+            high = cycle - detected;
+        end
+        if (high < -999 || low < -999 || low > high)
+          fail({check, " stimulus"}, "no rise of the count after a new window");
+        base = int'(low) - k;
+        queued++;
+        continue;
+      end
+      if (rise_delay < -999) begin
+        wait_edge(detected + base + k - 15);
+        read_reg(STATUS, value, OKAY, check);
+        if (value[15:8] != queued && value[15:8] != queued + 1)
+          fail(check, $sformatf("%0d descriptors queued, expected %0d or %0d", value[15:8], queued, queued + 1));
+        if (value[15:8] == queued + 1) begin
+          rise_delay = int'(cycle - detected);
+          if (cycle - 1 - detected != low)
+            fail({check, " stimulus"}, $sformatf("the rise lies between %0d and %0d cycles", low, cycle - detected));
+        end else
+          low = cycle - detected;
+        queued++;
+        continue;
+      end
+      if (pops == 0) begin
+        queued++;
+        continue;
+      end
+
+      // ready cycles in the gap after the rise give the delay to the next presentation, then
+      // a read one cycle nearer or further each time finds the first to see the count fall
+      if (present_delay < -999 || fall_delay < -999) begin
+        int offset = fall_high < 1000 ? fall_high - 1 : fall_low > -1000 ? fall_low + 1 : count_last + 1;
+        bit timed = present_delay > -1000;
+        sent = rise + 30;
+        if (timed && (sent + present_delay + offset - phase) % 2 != 0)
+          sent++;
+        u_patch.pulse_at = sent;
+        fork
+          if (timed) begin
+            wait_edge(sent + present_delay + offset - 15);
+            read_reg(STATUS, value, OKAY, check);
+            answered = cycle;
+          end
+          begin
+            while (patch_data === head)
+              @(posedge clk_core);
+            presented = cycle;
+          end
+        join
+        pops--;
+        if (!timed) begin
+          present_delay = int'(presented - sent);
+          continue;
+        end
+        offset = int'(answered - presented);
+        if (value[15:8] == queued + 1)
+          fall_low = offset;
+        else if (value[15:8] == queued)
+          fall_high = offset;
+        else
+          fail(check, $sformatf("%0d descriptors queued around a ready cycle, expected %0d or %0d", value[15:8], queued, queued + 1));
+        if (fall_high == fall_low + 1) begin
+          fall_delay = fall_high;
+          $display("note: %s: a read answered %0d cycles after a window's detection is the first to count its bare descriptor, and one answered %0d cycles after the next record is presented, %0d cycle after a ready cycle, the first to see the count fall",
+                   check, rise_delay, fall_delay, present_delay);
+        end
+        continue;
+      end
+
+      // a round: the probe that this window's phase allows
+      foreach (todo_offset[i])
+        if ((rise + todo_offset[i] - phase) % 2 == 0) begin
+          item = i;
+          break;
+        end
+      if (item < 0) begin
+        wait_edge(rise + 20);
+        queued++;
+        continue;
+      end
+
+      begin
+        bit is_read = todo_read[item];
+        int offset = todo_offset[item];
+        string kind = is_read ? "read" : "clear";
+        longint fall;
+        int top = queued;
+        string where;
+
+        wait_edge(rise - 60);
+        clear_mark(check, queued);
+        head = patch_data;
+        u_patch.pulse_at = rise + 1 - fall_delay - present_delay;
+        fork
+          begin
+            wait_edge(rise + offset - 15);
+            if (is_read)
+              read_reg(STATUS, value, OKAY, check);
+            else
+              write_reg(STATUS, 32'h0, MARK_CLEAR, OKAY, check);
+            answered = cycle;
+          end
+          begin
+            while (patch_data === head)
+              @(posedge clk_core);
+            presented = cycle;
+          end
+        join
+        pops--;
+        fall = presented + fall_delay;
+        where = $sformatf("%s answered %0d cycles from a peak of %0d cycles", kind, answered - rise, fall - rise);
+        if (answered - rise != offset)
+          fail({check, " stimulus"}, $sformatf("%s, planned %0d", where, offset));
+
+        // the count from the clear before the round to the read after it
+        for (longint at = rise - 40; at <= rise + 40; at++)
+          if (peak_count(at, queued, rise, fall) > top && (is_read || at >= answered))
+            top = peak_count(at, queued, rise, fall);
+        if (is_read) begin
+          int mark = queued;
+          for (longint at = rise - 40; at <= answered; at++)
+            if (peak_count(at, queued, rise, fall) > mark)
+              mark = peak_count(at, queued, rise, fall);
+          if (value[15:8] != peak_count(answered, queued, rise, fall) || value[23:16] != mark)
+            fail(check, $sformatf("%s: STATUS 0x%08h, expected %0d queued and the mark at %0d",
+                 where, value, peak_count(answered, queued, rise, fall), mark));
+        end else
+          status_expected.clear(peak_count(answered, queued, rise, fall));
+        status_expected.reached(top);
+        wait_edge(rise + 40);
+        read_status({check, ": ", where}, value);
+        $display("note: %s: %s", check, where);
+
+        if (fall - rise == 1) begin
+          singles++;
+          todo_read.delete(item);
+          todo_offset.delete(item);
+        end
+      end
+    end
+    u_patch.ready_mode = 0;
+    drain_segment();
+    clear_segment();
+  endtask
+
+  task automatic high_water_single_cycle();
+    todo_read = '{1, 0, 1, 1, 0, 0};
+    todo_offset = '{0, 0, -1, 1, 1, -1};
+    rise_delay = -1000;
+    present_delay = -1000;
+    fall_delay = -1000;
+    fall_low = -1000;
+    fall_high = 1000;
+    singles = 0;
+    for (int swath = 0; swath < 5 && todo_offset.size() != 0; swath++)
+      single_cycle_swath(swath);
+    if (todo_offset.size() != 0)
+      fail("high-water single-cycle peak stimulus", $sformatf("%0d probes never met a single-cycle peak", todo_offset.size()));
+    verdict($sformatf("high-water single-cycle peak (%0d rounds with one cycle above the mark)", singles));
+  endtask
+
+  // Once the first record is presented with patch_ready low, nothing leaves the queue, so the
+  // count only rises. Every read must then find the mark equal to the count, up to 128.
+  task automatic high_water_fill();
+    string check = "high-water mark while the queue fills";
+    dpc_swath s;
+    longint start;
+    logic [31:0] value;
+    int reads = 0;
+    int values = 0;
+    int last = -1;
+
+    set_line_period(128);
+    apply_settings(flat_settings(40, 100, -500, 0, 0));
+    u_patch.ready_mode = 1;
+    random_scene(s, 90);
+    start = cycle + 20;
+    start_swath(s, start, 128);
+    while (patch_valid !== 1'b1)
+      @(posedge clk_core);
+    wait_cycles(20);
+
+    // the count at the clear is at most any later one
+    clear_mark(check, 0);
+    value = 0;
+    while (value[15:8] != 128 && cycle < start + 106 * 128) begin
+      read_status(check, value);
+      reads++;
+      if (value[15:8] != last)
+        values++;
+      last = value[15:8];
+    end
+    if (value[15:8] != 128)
+      fail(check, $sformatf("the queue holds %0d descriptors at the end of the swath", value[15:8]));
+    else
+      verdict($sformatf("%s (%0d reads, %0d counts from 0 to 128)", check, reads, values));
+
+    // the other fields stay read-only
+    write_reg(STATUS, 32'h0, 4'b1011, OKAY, check);
+    expect_status(check, STAGING_SLOTS, 128);
+
+    // the count of the clear's cycle is 128
+    clear_mark("high-water clear with a full queue", 128);
+    expect_status("high-water clear with a full queue", STAGING_SLOTS, 128);
+    verdict("high-water clear with a full queue");
+
+    u_patch.ready_mode = 0;
+    drain_segment();
+    clear_segment();
+    expect_status("high-water mark after the queue drains", 0, 0);
+    expect_status("high-water mark after the queue drains", 0, 0);
+    verdict("high-water mark after the queue drains");
+  endtask
+
+  // Only a STATUS write with wstrb[2] clears; other writes and reads leave the mark
+  task automatic high_water_writes();
+    string check = "high-water writes without wstrb[2]";
+    logic [3:0] strobes [4] = '{4'b1011, 4'b0011, 4'b1000, 4'b0000};
+    logic [31:0] value;
+    logic [1:0] write_resp;
+    logic [1:0] read_resp;
+    bit write_done;
+    bit read_done;
+
+    foreach (strobes[k])
+      write_reg(STATUS, 32'hFFFF_FFFF, strobes[k], OKAY, check);
+    write_reg(ID, 32'hFFFF_FFFF, 4'hF, OKAY, check);
+    write_reg(SHIFT, 32'hFFFF_FFFF, 4'hF, OKAY, check);
+    write_reg(CTRL, {31'b0, count_enable}, 4'hF, OKAY, check);
+    write_reg(LINE_PERIOD, 32'(line_period), 4'hF, OKAY, check);
+    write_reg(INIT_SHIFT, shift_word(cfg.init_x, cfg.init_y), 4'hF, OKAY, check);
+    write_reg(LOOP_GAIN, {16'b0, 8'(cfg.gain_y), 8'(cfg.gain_x)}, 4'hF, OKAY, check);
+    write_reg(THRESHOLD + 12'(4 * 5), 32'(cfg.threshold[5]), 4'hF, OKAY, check);
+    write_reg(COUNTERS + 12'(4 * PATCH_RECORDS), 32'h0, 4'hF, OKAY, check);
+    counter_expected[PATCH_RECORDS] = 0;
+    write_reg(12'h01C, 32'hFFFF_FFFF, 4'hF, SLVERR, check);
+    expect_status(check, 0, 0);
+    verdict(check);
+
+    // the clk_cfg reset alone leaves the mark
+    reset_pulse(0, 1, RESET_CYCLES);
+    expect_status("high-water mark through a cfg reset", 0, 0);
+    verdict("high-water mark through a cfg reset");
+
+    // a read taken with the clear is served after it
+    fork
+      u_axi.write(STATUS, 32'hFFFF_FFFF, 4'hF, write_resp, write_done);
+      u_axi.read(STATUS, value, read_resp, read_done);
+    join
+    status_expected.clear(0);
+    if (u_axi.aw_edge != u_axi.ar_edge || u_axi.w_edge != u_axi.ar_edge)
+      fail("high-water read in the cycle of a clear stimulus", "write and read taken apart");
+    else if (!write_done || !read_done || write_resp !== OKAY || read_resp !== OKAY || value !== 32'h0)
+      fail("high-water read in the cycle of a clear", $sformatf("write %0d, read %0d with 0x%08h", write_resp, read_resp, value));
+    else
+      verdict("high-water read in the cycle of a clear");
+    expect_status("high-water read in the cycle of a clear", 0, 0);
+  endtask
+
+  // Windows on lines 8 to 30 with patch_ready low, 8 with slots and 4 with bare descriptors
+  function automatic dpc_swath queue_windows(dpc_swath s);
+    for (int k = 0; k < 12; k++)
+      add_defect(s, 8 + 2 * k, LANE_PIXELS * (k % 4) + 40 + 60 * (k / 4), 1, 1, 90);
+    return s;
+  endfunction
+
+  // The mark goes on counting through a cfg reset, then a clear taken before a core reset
+  // answers SLVERR and the reset leaves the mark at 0, from which it counts again
+  task automatic high_water_resets();
+    string check = "high-water mark counting through a cfg reset";
+    dpc_swath s;
+    longint start;
+    longint taken;
+    logic [1:0] resp;
+    bit done;
+
+    apply_settings(flat_settings(40, 0, 0, 0, 0));
+    u_patch.ready_mode = 1;
+    scene(s, 34, 0, 0);
+    s = queue_windows(s);
+    start = cycle + 20;
+    start_swath(s, start, 128);
+    wait_edge(line_out(s, 18));
+    reset_pulse(0, 1, RESET_CYCLES);
+    wait_edge(line_out(s, 30) + 300);
+    expect_status(check, STAGING_SLOTS, 11);
+    verdict(check);
+
+    // clear held between its handshake and its answer by a core reset
+    check = "high-water clear taken before a core reset";
+    taken = u_axi.aw_edge;
+    fork
+      u_axi.write(STATUS, 32'h0, MARK_CLEAR, resp, done);
+      begin
+        wait (u_axi.aw_edge != taken);
+        @(posedge clk_cfg);
+        reset_pulse(1, 0, RESET_CYCLES);
+      end
+    join
+    if (!done || resp !== SLVERR || u_axi.b_edge < release_cfg_edge)
+      fail(check, $sformatf("done %0d, response %0d", done, resp));
+    u_patch.ready_mode = 0;
+    wait_edge(start + 52 * 128);
+    clear_segment();
+    expect_status(check, 0, 0);
+    verdict(check);
+
+    // the mark counts again from 0
+    check = "high-water mark counting after a core reset";
+    apply_settings(flat_settings(40, 0, 0, 0, 0));
+    u_patch.ready_mode = 1;
+    scene(s, 34, 0, 0);
+    s = queue_windows(s);
+    start_swath(s, cycle + 20, 128);
+    wait_edge(line_out(s, 30) + 300);
+    expect_status(check, STAGING_SLOTS, 11);
+    u_patch.ready_mode = 0;
+    drain_segment();
+    clear_segment();
+    expect_status(check, 0, 0);
+    verdict(check);
+  endtask
+
+  task automatic test_high_water();
+    expect_status("high-water reset value", 0, 0);
+    high_water_peaks();
+    high_water_single_cycle();
+    high_water_fill();
+    high_water_writes();
+    high_water_resets();
+  endtask
+
   // Each test in its own process, which keeps every generated routine small
   bit running = 0;
 
@@ -2395,7 +2937,15 @@ module dpc_top_tb;
 
   initial begin
     wait (running);
-    if (!(test_name inside {"workload", "latency", "estimator", "edges", "patch", "axi", "resets", "init", "cutter", "review"})) begin
+    if (test_name == "high_water") begin
+      test_high_water();
+      running = 0;
+    end
+  end
+
+  initial begin
+    wait (running);
+    if (!(test_name inside {"workload", "latency", "estimator", "edges", "patch", "axi", "resets", "init", "cutter", "review", "high_water"})) begin
       fail("plusargs", {"no test named ", test_name});
       running = 0;
     end
