diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -79,11 +79,17 @@
 ``reconfig``        workload      gains of zero and a larger line count committed in mid-frame
 ``restart``         restart       a talker stopped in mid-frame and a restart to a new stream,
                                   then restarts of streams built here (section 2.1)
+``reset_events``    built here    the steps of ``regs``, then the event bits across 16 core
+                                  resets and 16 fabric resets, each alone in mid-traffic after
+                                  a dropped fragment, with ``IRQ_STATUS`` read in the first
+                                  cycle after it (section 2.2)
 ==================  ============  ============================================================
 
 The frames case has no run of its own. ``fabric_reset`` runs it to its end
 with every check of a plain run, ordered lines, latency and counters, so
-``+test=frames`` is left out of the sign-off list, which holds twelve runs.
+``+test=frames`` is left out of the sign-off list, which holds twelve runs. The
+list holds twelve at most, so from release 1.5 ``reset_events`` stands in it in
+place of ``regs``, whose steps it makes first.
 
 In ``core_reset`` the first reset cuts a frame, whose remaining beats are
 then offered as they come. Each later reset follows a snapshot that has just
@@ -207,6 +213,69 @@
 where a slot left with the old length of 384 bytes would make it malformed,
 and line 0 must open a slot and go out whole with ``pix_sof`` at its own time.
 
+2.2 Reset events run
+--------------------
+
+``reset_events`` checks the interrupt status rule of release 1.5: the first
+snapshot copied after either reset loads the status registers and sets none
+of ``LINE_LOST``, ``TS_REPLACED`` and ``FRAG_DROPPED``, and every later
+snapshot whose counts differ sets them. It makes every step of ``regs``
+first, then a restart commit that writes every shadow register moves it to
+its own stream, and its counters go on from those of ``regs``. The stream
+(stream 40 of the restart run's flat lines) has four active lines 16 us apart
+and a window of 2 us. Each frame brings every event once, and its bit is read
+alone after 64 core cycles and cleared:
+
+- a malformed fragment (``stream_data_length`` of 8) just ahead of line 1,
+  where the resets are made, and another 500 cycles after line 1 is offered,
+  each counted as dropped
+- line 2 with a timestamp 2 ms ahead, beyond the lead limit, which is counted
+  and goes out at its predicted time
+- line 3 with its first 64-byte unit only, which is lost, so line 2 goes out
+  again in its place
+
+Every pair is compared in order, so the latency is measured after the resets
+too, and the counters are read at the end of each frame. After one frame with
+no reset, a core reset and a fabric reset alternate, each 16 times. Each is
+made 0 to 15 core cycles after the last beat of the dropped fragment ahead of
+line 1, while line 0 is half out and line 1 arrives. The core resets take the
+delays from 15 down to 0, so that their phase against the snapshot handshake,
+which the fabric reset before each moves, still changes from one to the next.
+The resets then meet the handshake at every stage, with a snapshot in flight
+and with the dropped fragment counted and not yet copied.
+
+A core reset is held for 20 cycles. The talker stops, the line in output and
+those after it are no longer expected, and the expected counters start from
+zero. While the core is in reset ``STATUS`` must read ``CORE_RESET`` and
+``COMMITTED``, and ``IRQ_STATUS`` is cleared, since a copy that reached the
+fabric before the reset may report the fragment. The core is then released
+one fabric cycle after a read of ``IRQ_STATUS`` is queued, so that its address
+phase falls on the first fabric edge after the release, which the bench
+checks. It must read 0. The first snapshot shows as ``FRAG_COUNT`` reading 0
+and brings counts of zero against the last snapshot's counts of lost lines,
+timestamps and dropped fragments. After the repeat of the commit
+``IRQ_STATUS`` must read exactly 8 (``COMMIT_DONE``). ``IRQ_ENABLE`` is 15 and
+7 by turns: with bit 3 set ``irq`` must then be high, and with it clear
+``irq`` must stay low from the release on. The next frame starts at line 0 and
+must set each bit again.
+
+A fabric reset is held for three fabric cycles. The first transfer after it
+reads ``IRQ_STATUS`` (0), and the second sets ``IRQ_ENABLE`` to 3, under which
+``irq`` must stay low until the first snapshot has been checked, since the
+counts of lost lines and timestamps differ from the cleared status registers.
+``FAULT_COUNT`` is then read until it shows the dropped fragment, at least
+twice in each snapshot period. Where the snapshot in flight at the reset was
+taken before the fragment was counted, ``FAULT_COUNT`` first reads one less,
+the copy after it brings the fragment, and ``FRAG_DROPPED`` must be set.
+Otherwise ``IRQ_STATUS`` must read 0. ``DROP_COUNT``, ``LINE_COUNT`` and
+``TS_COUNT`` must show the frame so far, ``STATUS`` 0, and ``irq`` must follow
+``FRAG_DROPPED`` once ``IRQ_ENABLE`` is 15. The commit is written again, since
+the fabric reset cleared ``COMMITTED``, and the rest of the frame must set each
+bit.
+
+On releases 1.0 to 1.4 the run fails at its first reset, whose first snapshot
+sets the three bits.
+
 3 Figures
 =========
 
diff -ruN a/tb/vdec_tb.sv b/tb/vdec_tb.sv
--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -1713,6 +1713,9 @@
     if (irq !== 1'b0) fail("irq high after every status bit was cleared");
 
     stream_changes();
+    if (test_name == "reset_events") begin
+      reset_events_after_regs();
+    end
     print_latency();
     pass();
   endtask
@@ -2564,6 +2567,353 @@
   endtask
 
   // ==========================================================================
+  // Event bits across resets
+  // ==========================================================================
+
+  localparam int          EVENT_LINES  = 4;
+  localparam int          EVENT_STREAM = 40;
+  localparam int          EVENT_SWEEP  = 16;
+  localparam int          EVENT_LEAD   = 2000000;
+  localparam int          CHECK_GAP    = 500;
+  localparam int          FRAME_GAP    = 4000;
+
+  bit          irq_quiet         = 0;
+  string       irq_quiet_reason  = "";
+  realtime     reset_end_time    = 0.0;
+  bit          first_access_open = 0;
+  realtime     first_access_time = 0.0;
+  logic [11:0] first_access_addr = '0;
+
+  int trigger_frame = 0;
+  int check_frame   = 0;
+  int lead_frame    = 0;
+
+  // counts before the frame, for the registers at its line 1
+  int sent_before      = 0;
+  int lost_before      = 0;
+  int lead_before      = 0;
+  int malformed_before = 0;
+
+  // no enabled bit may be set while only a first snapshot could set one
+  always @(negedge fabric_clk) begin
+    if (irq_quiet && fabric_rst_n === 1'b1 && irq !== 1'b0) begin
+      fail($sformatf("irq high %0s", irq_quiet_reason));
+    end
+  end
+
+  // first address phase after either reset ends
+  always @(posedge core_rst_n or posedge fabric_rst_n) begin
+    reset_end_time    = $realtime;
+    first_access_open = 1;
+  end
+
+  always @(posedge fabric_clk) begin
+    if (first_access_open && fabric_rst_n === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 &&
+        ahb_hready === 1'b1) begin
+      first_access_open = 0;
+      first_access_time = $realtime;
+      first_access_addr = ahb_haddr;
+    end
+  end
+
+  task automatic expect_first_access(input string what);
+    ahb_wait();
+    if (first_access_open || first_access_addr != REG_IRQ_STATUS ||
+        first_access_time - reset_end_time > 20.0) begin
+      fail($sformatf("%s: the first transfer was not a read of IRQ_STATUS in the first cycle (0x%03h, %0.3f ns after the reset ended)",
+                     what, first_access_addr, first_access_time - reset_end_time));
+    end
+  endtask
+
+  task automatic write_event_shadows();
+    write_shadows(EVENT_STREAM, 16);
+    ahb_write(REG_ACTIVE_LINES, 32'(EVENT_LINES));
+  endtask
+
+  task automatic expect_irq(input logic level, input string what);
+    ahb_wait();
+    repeat (3) @(posedge fabric_clk);
+    if (irq !== level) begin
+      fail($sformatf("irq %b %0s", irq, what));
+    end
+  endtask
+
+  // A fragment with a stream_data_length of 8, which is malformed at its
+  // header whatever its line.
+  task automatic send_malformed(input longint at_cycle);
+    add_fragment(restart_stream_id(EVENT_STREAM), 1, 0, FLAT_LENGTH, 0, 0, 32'h0, 8);
+    frames[frame_count - 1][63:32] = 32'(at_cycle);
+    count_malformed++;
+  endtask
+
+  // Lines 0 and 1 are plain. Line 2 has a timestamp beyond the lead limit
+  // and goes out at its predicted time. Line 3 brings its first unit only, so
+  // it is lost and line 2 goes out again. A malformed fragment goes just
+  // ahead of line 1, where the resets are made, and another CHECK_GAP cycles
+  // after line 1 is offered.
+  task automatic send_event_frame(input logic [63:0] base);
+    sent_before      = count_sent;
+    lost_before      = count_lost;
+    lead_before      = count_lead;
+    malformed_before = count_malformed;
+    for (int line = 0; line < EVENT_LINES; line++) begin
+      logic [63:0] due;
+      longint      at_cycle;
+      due      = base + 64'(line * PERIOD_SHORT);
+      at_cycle = cycle_of_ptp(due) - SEND_LEAD;
+      if (line == 1) begin
+        send_malformed(at_cycle);
+        trigger_frame = frame_count - 1;
+      end
+      case (line)
+        2: begin
+          send_flat(EVENT_STREAM, line, due + 64'(EVENT_LEAD), at_cycle);
+          lead_frame = frame_count - 1;
+          count_lead++;
+          expect_flat(due, 3'b000, EVENT_STREAM, line);
+        end
+        3: begin
+          send_flat(EVENT_STREAM, line, due, at_cycle, 0, 64);
+          count_lost++;
+          expect_flat(due, FLAG_REPEAT, EVENT_STREAM, line, 2);
+        end
+        default: begin
+          send_flat(EVENT_STREAM, line, due, at_cycle);
+          expect_flat(due, line == 0 ? FLAG_SOF : 3'b000, EVENT_STREAM, line);
+        end
+      endcase
+      count_accepted++;
+      count_sent++;
+      if (line == 1) begin
+        send_malformed(at_cycle + CHECK_GAP);
+        check_frame = frame_count - 1;
+      end
+    end
+  endtask
+
+  task automatic expect_event_bits(input logic [31:0] bits, input string what);
+    settle();
+    ahb_expect(REG_IRQ_STATUS, bits);
+    expect_irq(1'b1, $sformatf("with %0s and its bit enabled", what));
+    ahb_write(REG_IRQ_STATUS, bits);
+    ahb_expect(REG_IRQ_STATUS, 32'h0);
+    expect_irq(1'b0, $sformatf("after %0s was cleared", what));
+  endtask
+
+  // The rest of a frame after line 1: each event must set its own bit
+  // through the next snapshot.
+  task automatic check_event_frame(input logic [63:0] base, input string where);
+    longint release_cycle;
+    wait (frame_index > check_frame);
+    expect_event_bits(32'h4, $sformatf("FRAG_DROPPED %0s", where));
+    release_cycle = cycle_of_ptp(base + 64'(2 * PERIOD_SHORT));
+    wait (frame_index > lead_frame && cycle > release_cycle);
+    expect_event_bits(32'h2, $sformatf("TS_REPLACED %0s", where));
+    release_cycle = cycle_of_ptp(base + 64'(3 * PERIOD_SHORT));
+    wait (cycle > release_cycle);
+    expect_event_bits(32'h1, $sformatf("LINE_LOST %0s", where));
+    expect_counts($sformatf("end of the frame %0s", where));
+  endtask
+
+  // The read is queued one fabric cycle ahead, so that its address phase
+  // falls on the first fabric edge after core_rst_n rises.
+  task automatic release_core_with_read();
+    ahb_wait();
+    @(negedge fabric_clk);
+    ahb_expect(REG_IRQ_STATUS, 32'h0);
+    @(posedge fabric_clk);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    expect_first_access("core reset");
+  endtask
+
+  // Core reset alone while line 0 is out and line 1 arrives, after the
+  // malformed fragment. The status registers hold counts of lost lines,
+  // timestamps and dropped fragments, which the first snapshot after the
+  // reset brings back to zero. The talker stops, and the events before the
+  // reset are cleared while the core is in reset, since a copy that reached
+  // the fabric first may report them. The repeat of the commit must then set
+  // COMMIT_DONE and nothing else.
+  task automatic event_core_reset(input int delay, input logic [31:0] enable);
+    longint reset_cycle;
+    string  where;
+    where = $sformatf("after the core reset %0d cycles after a dropped fragment", delay);
+    wait (frame_index > trigger_frame);
+    repeat (delay) @(posedge core_clk);
+    #(core_period / 4.0);
+    core_rst_n  = 1'b0;
+    reset_cycle = cycle;
+    $display("core reset %0d cycles after a dropped fragment, cycle %0d, pair %0d of line %0d, IRQ_ENABLE %h",
+             delay, cycle, pair_index, order_index, enable);
+
+    // the talker stops, and nothing after the line in output goes out
+    @(negedge core_clk);
+    #1.0;
+    frame_index  = frame_count;
+    frame_active = 0;
+    line_count   = order_index;
+    clear_counts();
+
+    ahb_poll(REG_STATUS, 32'h4, 32'h4, 20, "CORE_RESET not set in the core reset");
+    ahb_expect(REG_STATUS, 32'hC, 32'hF);
+    ahb_write(REG_IRQ_ENABLE, enable);
+    ahb_write(REG_IRQ_STATUS, 32'hF);
+    ahb_expect(REG_IRQ_STATUS, 32'h0);
+    ahb_wait();
+    irq_quiet        = !enable[3];
+    irq_quiet_reason = where;
+    wait (cycle >= reset_cycle + 20);
+    release_core_with_read();
+
+    // first snapshot, then the repeat of the commit
+    ahb_poll(REG_FRAG_COUNT, 32'hFFFF_FFFF, 32'h0, 100, $sformatf("no snapshot %0s", where));
+    expect_counts($sformatf("first snapshot %0s", where));
+    ahb_poll(REG_IRQ_STATUS, 32'h8, 32'h8, 200, $sformatf("commit not repeated %0s", where));
+    ahb_commit_wait();
+    settle();
+    ahb_expect(REG_IRQ_STATUS, 32'h8);
+    expect_irq(enable[3], $sformatf("with COMMIT_DONE %0s", where));
+    ahb_write(REG_IRQ_STATUS, 32'h8);
+    ahb_expect(REG_IRQ_STATUS, 32'h0);
+    expect_irq(1'b0, $sformatf("with COMMIT_DONE cleared %0s", where));
+    irq_quiet = 0;
+  endtask
+
+  // Fabric reset alone after the malformed fragment, while the core goes on.
+  // The first snapshot after it loads the status registers, which the reset
+  // cleared, and sets no bit, although the counts of lost lines and
+  // timestamps differ from the cleared ones. Where the snapshot in flight at
+  // the reset was taken before the dropped fragment was counted, the copy
+  // after it brings the new count and sets FRAG_DROPPED, so FAULT_COUNT,
+  // read at least twice in each snapshot period, tells which copy brought
+  // it. The commit bank is loaded again afterwards, so that a later core
+  // reset has one to repeat.
+  task automatic event_fabric_reset(input int delay);
+    string       where;
+    logic [31:0] value;
+    logic [31:0] final_value;
+    bit          dropped_later;
+    where       = $sformatf("after the fabric reset %0d cycles after a dropped fragment", delay);
+    final_value = {16'(malformed_before + 1), 16'(count_duplicate)};
+    wait (frame_index > trigger_frame);
+    repeat (delay) @(posedge core_clk);
+    $display("fabric reset %0d cycles after a dropped fragment, cycle %0d, pair %0d of line %0d",
+             delay, cycle, pair_index, order_index);
+    ahb_fabric_reset(3);
+    ahb_expect(REG_IRQ_STATUS, 32'h0);
+    ahb_write(REG_IRQ_ENABLE, 32'h3);
+    wait (fabric_rst_n === 1'b0);
+    irq_quiet        = 1;
+    irq_quiet_reason = where;
+    expect_first_access("fabric reset");
+
+    // first snapshot, and the copy that brought the dropped fragment
+    value         = '0;
+    dropped_later = 0;
+    for (int i = 0; i < 100 && value != final_value; i++) begin
+      ahb_read(REG_FAULT_COUNT, value);
+      if (value == final_value - 32'h0001_0000) begin
+        dropped_later = 1;
+      end else if (value != 0 && value != final_value) begin
+        fail($sformatf("FAULT_COUNT reads %h %0s, expected %h", value, where, final_value));
+      end
+    end
+    if (value != final_value) begin
+      fail($sformatf("no snapshot %0s", where));
+    end
+    ahb_expect(REG_DROP_COUNT, {16'(count_ahead), 16'(count_stale)});
+    ahb_expect(REG_LINE_COUNT, {16'(lost_before), 16'(sent_before + 1)});
+    ahb_expect(REG_TS_COUNT, {16'(count_replaced), 16'(lead_before)});
+    ahb_expect(REG_STATUS, 32'h0);
+    ahb_expect(REG_IRQ_STATUS, dropped_later ? 32'h4 : 32'h0);
+    ahb_wait();
+    irq_quiet = 0;
+    ahb_write(REG_IRQ_ENABLE, 32'hF);
+    expect_irq(dropped_later, $sformatf("%0s with FRAG_DROPPED enabled", where));
+    if (dropped_later) begin
+      $display("the dropped fragment came with the second snapshot after the reset");
+      ahb_write(REG_IRQ_STATUS, 32'h4);
+    end
+
+    write_event_shadows();
+    commit_and_wait($sformatf("commit %0s", where));
+    ahb_write(REG_IRQ_STATUS, 32'h8);
+    ahb_expect(REG_IRQ_STATUS, 32'h0);
+    ahb_wait();
+  endtask
+
+  // One frame of events, then each reset alone at the malformed fragment
+  // ahead of line 1, core and fabric in turn, each EVENT_SWEEP times and one
+  // core cycle apart, which spans more than a snapshot period. A core reset
+  // cuts its frame, and the next frame starts at line 0 and brings every
+  // event again.
+  task automatic reset_events_sweep();
+    logic [63:0] base;
+    int          resets;
+    bit          reset_due;
+    bit          core;
+    int          delay;
+    logic [31:0] enable;
+
+    base      = now_ns() + 64'(SEND_LEAD + 200) * 40 / 3;
+    resets    = 0;
+    reset_due = 0;
+    while (1) begin
+      watchdog_cycle = cycle + 20000;
+      send_event_frame(base);
+      if (reset_due) begin
+        core   = resets % 2 == 0;
+        delay  = core ? EVENT_SWEEP - 1 - resets / 2 : resets / 2;
+        enable = resets % 4 < 2 ? 32'hF : 32'h7;
+        resets++;
+        if (core) begin
+          event_core_reset(delay, enable);
+          base      = now_ns() + 64'(SEND_LEAD + 100) * 40 / 3;
+          reset_due = 0;
+          continue;
+        end
+        event_fabric_reset(delay);
+      end
+      check_event_frame(base, resets == 0 ? "before any reset" :
+                        $sformatf("after %0s reset %0d", core ? "core" : "fabric", resets - 1));
+      if (resets == 2 * EVENT_SWEEP) begin
+        break;
+      end
+      reset_due = 1;
+      base += 64'(EVENT_LINES * PERIOD_SHORT + FRAME_GAP);
+    end
+    wait (order_index >= line_count);
+    $display("%0d resets, each followed by a first snapshot that set no event bit", resets);
+  endtask
+
+  // The reset_events run is the regs run, then a restart to the stream of
+  // the sweep above, whose counters go on from those of the regs run.
+  task automatic reset_events_after_regs();
+    logic [31:0] value[5];
+    $display("restart to the stream of the reset sweep, cycle %0d", cycle);
+    watchdog_cycle = cycle + 20000;
+    write_event_shadows();
+    ahb_write(REG_IRQ_ENABLE, 32'hF);
+    ahb_write(REG_CTRL, CTRL_COMMIT | CTRL_RESTART);
+    wait_restart("restart to the stream of the reset sweep");
+    ahb_commit_wait();
+    ahb_write(REG_IRQ_STATUS, 32'hF);
+    ahb_expect(REG_IRQ_STATUS, 32'h0);
+    read_counts(value);
+    count_accepted  = int'(value[0][15:0]);
+    count_foreign   = int'(value[0][31:16]);
+    count_stale     = int'(value[1][15:0]);
+    count_ahead     = int'(value[1][31:16]);
+    count_duplicate = int'(value[2][15:0]);
+    count_malformed = int'(value[2][31:16]);
+    count_sent      = int'(value[3][15:0]);
+    count_lost      = int'(value[3][31:16]);
+    count_lead      = int'(value[4][15:0]);
+    count_replaced  = int'(value[4][31:16]);
+    reset_events_sweep();
+  endtask
+
+  // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
 
@@ -2574,7 +2924,7 @@
     case (test_name)
       "workload", "backpressure", "reconfig": case_name = "workload";
       "core_reset", "fabric_reset":           case_name = "frames";
-      "regs":                                 case_name = "";
+      "regs", "reset_events":                 case_name = "";
       default:                                case_name = test_name;
     endcase
     if (case_name != "") begin
@@ -2587,7 +2937,7 @@
       "backpressure": run_backpressure();
       "core_reset":   run_core_reset();
       "fabric_reset": run_fabric_reset();
-      "regs":         run_regs();
+      "regs", "reset_events": run_regs();
       "reconfig":     run_reconfig();
       "restart":      run_restart();
       default:        fail($sformatf("unknown run %s", test_name));
diff -ruN a/tests/unit/README.rst b/tests/unit/README.rst
--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -31,7 +31,17 @@
   event) and the counters through the snapshot, with one 16-bit wrap. Every
   bit of each of the ten counters is read once as 1 and once as 0, at small
   counts plus 16'h5555 and then at their complements. A monitor fails any
-  configuration whose fields come from different commits.
+  configuration whose fields come from different commits. In the copy of
+  release 1.5 it also checks that the first snapshot after a reset sets no
+  event bit and the next one that differs does: over 36 fabric resets and 16
+  core resets, each just after a counted dropped fragment and moved across
+  the snapshot handshake, and two overlapping pairs. ``irq`` must stay low
+  under the three event bits until the first snapshot has been checked, and a
+  core reset with ``COMMITTED`` set must leave ``COMMIT_DONE`` alone set. After
+  a fabric reset the bench reads the first copied bank, and where it still
+  holds the count from before the fragment, ``FRAG_DROPPED`` must be set by the
+  copy after it. It fails unless the resets met a snapshot in flight, a count
+  not yet copied and, at a fabric reset, a first copy from before the fragment.
   Build it with ``-Wno-LATCH --top-module regs_tb tests/unit/regs_tb.sv
   rtl/sync_2ff.sv rtl/reset_sync.sv rtl/vdec_regs.sv rtl/sky130/clock_gate.sv
   tb/models/sky130_fd_sc_hd__sdlclkp_1.v``.
diff -ruN a/tests/unit/regs_tb.sv b/tests/unit/regs_tb.sv
--- a/tests/unit/regs_tb.sv
+++ b/tests/unit/regs_tb.sv
@@ -275,6 +275,32 @@
     if (dut.irq_set[0] && dut.irq_clear[0]) clear_meets_event++;
   end
 
+  // no enabled bit may be set while only a first snapshot could set one
+  bit irq_quiet = 1'b0;
+
+  always @(negedge fabric_clk) begin
+    if (irq_quiet && fabric_rst_n && irq) begin
+      check(1'b0, "irq high with only a first snapshot since the reset");
+      irq_quiet = 1'b0;
+    end
+  end
+
+  // the first copy after a fabric reset, and the fabric edge that made it
+  bit          watch_first_copy = 1'b0;
+  bit          first_copy_seen;
+  logic [15:0] first_copy_malformed;
+  int          first_copy_edge;
+
+  always @(posedge fabric_clk) begin
+    if (watch_first_copy && fabric_rst_n && !first_copy_seen) begin
+      first_copy_edge++;
+      if (dut.snapshot_copy) begin
+        first_copy_seen      = 1'b1;
+        first_copy_malformed = dut.snapshot_counts[2][31:16];
+      end
+    end
+  end
+
   task automatic core_cycles(input int count);
     repeat (count) @(negedge core_clk);
   endtask
@@ -345,6 +371,12 @@
   logic [7:0][31:0] reset_words;
   int               counts[10];
   logic [15:0]      step;
+  int               in_flight;
+  int               moved;
+  int               late;
+  int               earliest_copy;
+  bit               late_copy;
+  logic [31:0]      enable;
 
   initial begin
     $timeformat(-9, 1, " ns", 10);
@@ -638,6 +670,160 @@
     wait_snapshot();
     expect_reg(FRAG_COUNT, 32'h0000_0002, '1);
 
+    // Release 1.5: the first snapshot copied after a fabric reset sets no
+    // event bit, although the counts of lost lines and timestamps differ from
+    // the cleared status registers. A dropped fragment is counted just before
+    // each reset, which moves by 5 ns a step over more than a snapshot
+    // period, and the fragment moves against the snapshots by a core cycle a
+    // step. Where the copy after the reset still brings the count from
+    // before the fragment, the copy after it brings the new count and sets
+    // FRAG_DROPPED, as any later snapshot does.
+    write_reg(IRQ_ENABLE, 32'h7);
+    write_reg(IRQ_STATUS, 32'hF);
+    pulse(7, 1);
+    pulse(8, 1);
+    pulse(2, 1);
+    wait_snapshot();
+    expect_reg(IRQ_STATUS, 32'h7, '1);
+    in_flight     = 0;
+    moved         = 0;
+    late          = 0;
+    earliest_copy = 1000;
+    for (int delay = 0; delay < 36; delay++) begin
+      write_reg(IRQ_STATUS, 32'hF);
+      core_cycles(delay % 12);
+      pulse(5, 1);
+      repeat (delay) #5.0;
+      if (dut.snapshot_request && !dut.snapshot_ack) in_flight++;
+      if (dut.status_counts[2][31:16] != expected_count[5]) moved++;
+      fabric_rst_n = 1'b0;
+      fabric_cycles(3);
+      queue.push_back(read_of(IRQ_STATUS, 32'h0, '1));
+      queue.push_back(write_of(IRQ_ENABLE, 32'h3));
+      first_copy_seen  = 1'b0;
+      first_copy_edge  = 0;
+      watch_first_copy = 1'b1;
+      irq_quiet        = 1'b1;
+      fabric_rst_n     = 1'b1;
+      run_bus(1'b1);
+      wait_snapshot();
+      wait_snapshot();
+      check(first_copy_seen, $sformatf("no snapshot after the fabric reset %0d steps after a dropped fragment", delay));
+      late_copy = first_copy_malformed != expected_count[5];
+      if (late_copy) late++;
+      if (first_copy_edge < earliest_copy) earliest_copy = first_copy_edge;
+      expect_counts();
+      expect_reg(IRQ_STATUS, late_copy ? 32'h4 : 32'h0, '1);
+      irq_quiet        = 1'b0;
+      watch_first_copy = 1'b0;
+      write_reg(IRQ_ENABLE, 32'h7);
+      fabric_cycles(2);
+      check(irq == late_copy, $sformatf("irq %b after the fabric reset %0d steps after a dropped fragment", irq, delay));
+    end
+    $display("fabric resets: %0d with a snapshot in flight, %0d with a count not yet copied, %0d whose first copy came before the count, first copy at edge %0d after the release at the earliest",
+             in_flight, moved, late, earliest_copy);
+    check(in_flight > 0 && moved > 0 && late > 0, "the fabric resets missed a snapshot in flight or a count not yet copied");
+
+    // Release 1.5: the first snapshot after a core reset brings counts of
+    // zero against the last snapshot and sets no event bit. A dropped fragment
+    // is counted just before each reset, one core cycle later each step. A
+    // copy that reaches the fabric before the reset may report it, so the bits
+    // are cleared while the core is in reset. With COMMITTED set, the repeat
+    // of the commit sets COMMIT_DONE, which alone may raise irq.
+    queue_config(36);
+    queue.push_back(write_of(CTRL, 32'h1));
+    run_bus();
+    wait_commit_idle();
+    write_reg(IRQ_STATUS, 32'hF);
+    in_flight = 0;
+    moved     = 0;
+    for (int delay = 0; delay < 16; delay++) begin
+      enable = delay % 2 == 0 ? 32'hF : 32'h7;
+      write_reg(IRQ_ENABLE, enable);
+      pulse(7, 1);
+      pulse(8, 1);
+      pulse(2, 1);
+      wait_snapshot();
+      expect_reg(IRQ_STATUS, 32'h7, '1);
+      write_reg(IRQ_STATUS, 32'h7);
+      pulse(5, 1);
+      core_cycles(delay);
+      if (dut.snapshot_request && !dut.snapshot_ack) in_flight++;
+      if (dut.status_counts[2][31:16] != expected_count[5]) moved++;
+      core_rst_n     = 1'b0;
+      expected_count = '0;
+      core_cycles(8);
+      queue.push_back(read_of(STATUS, IN_RESET | COMMITTED, '1));
+      queue.push_back(write_of(IRQ_STATUS, 32'hF));
+      queue.push_back(read_of(IRQ_STATUS, 32'h0, '1));
+      run_bus();
+      irq_quiet = !enable[3];
+
+      // the read's address phase is on the first fabric edge after the release
+      @(posedge fabric_clk);
+      #1.0;
+      core_rst_n = 1'b1;
+      queue.push_back(read_of(IRQ_STATUS, 32'h0, '1));
+      run_bus();
+      wait_commit_idle();
+      wait_snapshot();
+      expect_counts();
+      expect_reg(IRQ_STATUS, 32'h8, '1);
+      check(irq == enable[3], $sformatf("irq %b with COMMIT_DONE after the core reset %0d cycles after a dropped fragment",
+                                        irq, delay));
+      write_reg(IRQ_STATUS, 32'h8);
+      fabric_cycles(2);
+      check(!irq, "irq high with every status bit clear after the core reset");
+      irq_quiet = 1'b0;
+
+      // the next snapshot that differs sets its bit
+      pulse(5, 1);
+      wait_snapshot();
+      expect_reg(IRQ_STATUS, 32'h4, '1);
+      write_reg(IRQ_STATUS, 32'h4);
+    end
+    $display("core resets: %0d with a snapshot in flight, %0d with a count not yet copied", in_flight, moved);
+    check(in_flight > 0 && moved > 0, "the core resets missed a snapshot in flight or a count not yet copied");
+
+    // Both resets overlapping, released in either order. Both clear what the
+    // first snapshot is compared with, so it sets nothing in any release, and
+    // the next snapshot that differs must set every bit.
+    for (int order = 0; order < 2; order++) begin
+      core_rst_n = 1'b0;
+      core_cycles(3);
+      fabric_rst_n = 1'b0;
+      expected_count = '0;
+      core_cycles(10);
+      if (order == 0) begin
+        core_rst_n = 1'b1;
+        core_cycles(10);
+      end
+      queue.push_back(read_of(IRQ_STATUS, 32'h0, '1));
+      queue.push_back(write_of(IRQ_ENABLE, 32'h7));
+      irq_quiet = 1'b1;
+      @(negedge fabric_clk);
+      fabric_rst_n = 1'b1;
+      run_bus(1'b1);
+      if (order == 1) begin
+        fabric_cycles(4);
+        core_rst_n = 1'b1;
+      end
+      wait_snapshot();
+      wait_snapshot();
+      expect_counts();
+      expect_reg(IRQ_STATUS, 32'h0, '1);
+      irq_quiet = 1'b0;
+      for (int index = 0; index < 10; index++) begin
+        counts[index] = index == 2 || index == 7 || index == 8;
+      end
+      pulse_all(counts);
+      wait_snapshot();
+      expect_counts();
+      expect_reg(IRQ_STATUS, 32'h7, '1);
+      check(irq, "irq low with every event bit set after both resets");
+      write_reg(IRQ_STATUS, 32'h7);
+    end
+
     $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
     if (errors != 0) $display("regs_tb: %0d checks failed", errors);
     $finish;
