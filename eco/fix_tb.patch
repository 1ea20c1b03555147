diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -43,53 +43,70 @@
 
 Every run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the reason. A
 watchdog ends a run 20,000 cycles after the last frame or presentation time of
-its case, and each step of the traffic that ``regs`` and ``restart`` build sets
-a limit of its own.
+its case, and each step of the traffic that the bench builds sets a limit of
+its own.
 
 2 Runs
 ======
 
 The runs are listed below with the case that each reads.
 
-==================  ============  ============================================================
-Run                 Case          Checks
-==================  ============  ============================================================
-``workload``        workload      40 lines back to back, none lost, line time and latency
-``lost``            lost          a dropped last fragment of one unit, a missing slice and a
-                                  short frame
-``reorder``         reorder       fragments out of order and repeated, foreign frames, tags
-``backpressure``    workload      random ``pix_ready`` at about 70% with 40-cycle stalls, and
-                                  about one stream cycle in four left without a beat
-``core_reset``      frames        up to six core resets in mid-traffic, each with a beat
-                                  offered in its first cycle after and register reads during
-                                  it, the commit repeated and the last frame decoded whole
-``fabric_reset``    frames        three frames with vertical blanking, lost first and last
-                                  lines, through a fabric reset with a commit in flight and one
-                                  after three commits, each followed by a transfer in the first
-                                  cycle
-``regs``            built here    reset values, access types, byte writes, read after write,
-                                  a commit while the handshake is busy, interrupts, counters
-                                  and the period estimate on five frames built by the bench,
-                                  then four changes of the stream ID
-``timestamps``      timestamps    timestamps beyond the lead limit and outside the window, a
-                                  reacquire run and a run restarted by a disagreeing spacing,
-                                  recovery after four lost lines, a clamped line 0 in slot 1
-``maxslice``        maxslice      one slice of 32,640 bits decoded bit for bit
-``stall``           stall         the stream waits at least 32 cycles for a slot, none lost
-``reconfig``        workload      gains of zero and a larger line count committed in mid-frame
-``restart``         restart       a talker stopped in mid-frame and a restart to a new stream,
-                                  then restarts of streams built here (section 2.1)
-``reset_events``    built here    the steps of ``regs``, then the event bits across 16 core
-                                  resets and 16 fabric resets, each alone in mid-traffic after
-                                  a dropped fragment, with ``IRQ_STATUS`` read in the first
-                                  cycle after it (section 2.2)
-==================  ============  ============================================================
+====================  ============  ============================================================
+Run                   Case          Checks
+====================  ============  ============================================================
+``workload``          workload      40 lines back to back, none lost, line time and latency
+``lost``              lost          a dropped last fragment of one unit, a missing slice and a
+                                    short frame
+``reorder``           reorder       fragments out of order and repeated, foreign frames, tags
+``backpressure``      workload      random ``pix_ready`` at about 70% with 40-cycle stalls, and
+                                    about one stream cycle in four left without a beat
+``core_reset``        frames        up to six core resets in mid-traffic, each with a beat
+                                    offered in its first cycle after and register reads during
+                                    it, the commit repeated and the last frame decoded whole
+``fabric_reset``      frames        three frames with vertical blanking, lost first and last
+                                    lines, through a fabric reset with a commit in flight and one
+                                    after three commits, each followed by a transfer in the first
+                                    cycle
+``regs``              built here    reset values, access types, byte writes, read after write,
+                                    a commit while the handshake is busy, interrupts, counters
+                                    and the period estimate on five frames built by the bench,
+                                    then four changes of the stream ID
+``timestamps``        timestamps    timestamps beyond the lead limit and outside the window, a
+                                    reacquire run and a run restarted by a disagreeing spacing,
+                                    recovery after four lost lines, a clamped line 0 in slot 1
+``maxslice``          maxslice      one slice of 32,640 bits decoded bit for bit
+``stall``             stall         the stream waits at least 32 cycles for a slot, none lost
+``reconfig``          workload      gains of zero and a larger line count committed in mid-frame
+``restart``           restart       a talker stopped in mid-frame and a restart to a new stream,
+                                    then restarts of streams built here (section 2.1)
+``reset_events``      built here    the steps of ``regs``, then the event bits across 16 core
+                                    resets and 16 fabric resets, each alone in mid-traffic after
+                                    a dropped fragment, with ``IRQ_STATUS`` read in the first
+                                    cycle after it (section 2.2)
+``late_fragment``     built here    a slice of line 2 taken 0 to 3 cycles after its release,
+                                    which must be stale, with no other line lost (section 2.3)
+``late_duplicate``    built here    the same slice again after line 2 was decoded from it, which
+                                    must be stale, with no line lost (section 2.3)
+``derived_far``       built here    ten lines without data before line 1,015 of 2,047, each
+                                    released in the cycle after the line before it (section 2.3)
+``derived_decoded``   built here    a decoded line 3 to 6 alone gives its time to the lines
+                                    before it and goes out at that time (section 2.3)
+``negative_spacing``  built here    a timestamp 1 ms before the line before's leaves ``PERIOD``
+                                    unchanged (section 2.3)
+``spacing_limit``     built here    a spacing of 2^24 ns leaves ``PERIOD`` unchanged and one of
+                                    2^24 - 1 ns updates it (section 2.3)
+``restart_lead``      built here    a timestamp beyond the lead limit just before a restart is
+                                    not kept for the new stream's line 0 (section 2.3)
+``faults``            restart       the steps of ``restart``, then those of the seven runs above,
+                                    each from a core reset and its own commit (section 2.4)
+====================  ============  ============================================================
 
 The frames case has no run of its own. ``fabric_reset`` runs it to its end
 with every check of a plain run, ordered lines, latency and counters, so
 ``+test=frames`` is left out of the sign-off list, which holds twelve runs. The
 list holds twelve at most, so from release 1.5 ``reset_events`` stands in it in
-place of ``regs``, whose steps it makes first.
+place of ``regs``, whose steps it makes first, and from release 1.7 ``faults``
+stands in place of ``restart`` in the same way.
 
 In ``core_reset`` the first reset cuts a frame, whose remaining beats are
 then offered as they come. Each later reset follows a snapshot that has just
@@ -291,6 +308,112 @@
 On releases 1.0 to 1.4 the run fails at its first reset, whose first snapshot
 sets the three bits.
 
+2.3 Release timing runs
+-----------------------
+
+These runs build flat slices as ``restart`` does, with a content of their own
+in every frame, and compare every pair in order. Each line is therefore
+checked for its content, for a release at the later of its time and the cycle
+after the line before it ends, and for its first pair within 48 cycles of
+that release. The expected counters are kept through each run and read at
+the end of each step, and a step that stalls fails at its own limit.
+
+``late_fragment`` and ``late_duplicate`` restart to a stream of eight lines
+20 us apart, each slice offered 40 us ahead of its time, so P is seeded at
+20 us. Each frame holds one case. A slice of line 2 (one 320-byte fragment
+with its timestamp) is offered so that beat 11, which holds frame bytes 44 to
+47, is taken k cycles after the first cycle in which ``ptp_time`` reaches
+line 2's time, with k from 0 in frame 0 to 3 in frame 3. This spans the cycle
+of line 2's release and the three after it. No fragment of a later line comes
+before it. In ``late_fragment`` it is the only slice of line 2, which goes out
+as a repeat of line 1. In ``late_duplicate`` the same slice came 40 us ahead
+and was decoded, and line 2 goes out from it. In both runs the fragment must
+be counted as stale, which ``DROP_COUNT`` must show once its last beat has
+been taken, and lines 3 to 7 and the next frame's lines must go out from
+their own slices at their own times. A slice kept for the next frame shows
+there as a line of the wrong content.
+
+``derived_far`` commits 2,047 active lines, and each of its two steps follows
+a core reset, after which the fabric repeats the commit and P is invalid. In
+the first step line 1,015 arrives alone, 30 us ahead, with one fragment of
+its slice, so it stays in its slot. In the second a talker starts at line
+1,015 with lines 15 us apart, each sent 30 us ahead of its time, so that
+lines 1,015 and 1,016 can be decoded before line 0 goes out. In both steps
+lines 0 to 9 have no data and take line 1,015's time, which is past from
+line 1 on. Each must go out as zeros in the cycle after the line before it
+ends, with its first pair within 48 cycles, and ``LINE_COUNT`` must count
+each as lost.
+
+``derived_decoded`` commits 32 active lines. After each core reset one
+complete slice of line L arrives alone with its timestamp 30 us ahead, for L
+from 3 to 6. Lines 0 to L - 1 must go out as zeros at times derived from
+line L's, and line L from its slice at its own time. Line L + 1 then has no
+time, so no line may start in the next 3,000 cycles. The step fails when the
+L + 1 lines are not out (L + 1) x 1,100 + 500 cycles after line L's time.
+
+``negative_spacing`` commits 32 active lines, a window of 16 ms and a lead
+limit of 20 ms, and sends lines 15 us apart with their own timestamps, so P
+is seeded at 15 us. Line 10's timestamp lies 1 ms before line 9's and is its
+time, line 11 is not sent, and lines 12 to 15 come on time. ``PERIOD`` must
+read 15,000 after line 10 and again during line 15. Line 11 must go out as a
+repeat of line 10 right after it, and lines 12 to 15 at their own times.
+
+``spacing_limit`` tests both sides of the limit of 2^24 ns on a spacing. It
+commits six active lines and a window of 16,777,215 ns, the largest, so that
+a timestamp almost 2^24 ns from its prediction is still its line's own. Lines
+0 and 1 are 15,004 ns apart and seed P. Line 2's timestamp lies 2^24 ns
+before line 3's and line 4's 2^24 - 1 ns before line 5's, with lines 3 and 5
+at 3 P and 5 P after line 0, so lines 2 and 4 are past and go out right after
+the line before them. Every line goes out from its own slice at its own
+time. ``PERIOD`` must read 15,004 after line 3, whose spacing is not used,
+and 2,110,280 (15,004 + 16,762,211 / 8) after line 5, whose spacing is. With
+P at 15,004 the error against the prediction at line 3 has bit 2 set, so the
+test of the limit is made on a sum in which that bit counts.
+
+``restart_lead`` commits a lead limit of 20 us and makes four restarts,
+placed against a fragment as in the slot sweep of section 2.1.1. The
+fragment is line 1 of the old stream in slot 0, with a timestamp 200 us
+ahead, beyond the lead limit, and its last beat comes 1 to 4 cycles before
+the restart cycle, one step each. The restart comes 3 cycles after the last
+cycle of the timed write, as the sweep measures. The timestamp belongs to a
+cleared slot and must not be kept, also not as clamped. Once its clamped
+time has passed, line 0 of the new stream arrives with its own timestamp
+16 us ahead and must go out at that time, whole and with ``pix_sof``.
+
+2.4 Runs of release 1.7
+-----------------------
+
+Release 1.7 adds the seven runs of section 2.3 and the run ``faults``, which
+takes the place of ``restart`` in the sign-off's list of twelve runs and makes
+every step of ``restart`` first, with the same checks. It then makes the steps
+of ``late_fragment``, ``late_duplicate``, ``derived_far``, ``derived_decoded``,
+``negative_spacing``, ``spacing_limit`` and ``restart_lead`` in that order,
+each as a part of its own. A part
+starts with a core reset of 20 cycles, which cuts the line in output and stops
+the talker. The fabric repeats the last commit, and the part then commits its
+own configuration as its run does. The expected lines, frames and counters
+start again from zero, so every check of a part is the one that its run makes,
+and a failure names the part. The seven runs stay in the bench so that a part
+can be repeated alone. On the RTL of release 1.6, ``faults`` fails in
+``late_fragment`` at the first late slice, which is not counted as stale.
+
+The runs of release 1.7 take the lengths below.
+
+====================  =============  ================================================
+Run                   Core cycles    Steps
+====================  =============  ================================================
+``late_fragment``     about 57,000   four frames with one case each, then three lines
+``late_duplicate``    about 57,000   the same
+``derived_far``       about 24,000   two steps of ten lines
+``derived_decoded``   about 43,000   four steps of 4 to 7 lines
+``negative_spacing``  about 20,000   16 lines
+``spacing_limit``     about 9,000    6 lines
+``restart_lead``      about 24,000   a line 0, then four restarts, each with a line 0
+``faults``            about 520,000  the steps of ``restart`` (about 286,000 cycles),
+                                     then the seven runs above, each after a core
+                                     reset
+====================  =============  ================================================
+
 3 Figures
 =========
 
diff -ruN a/tb/vdec_tb.sv b/tb/vdec_tb.sv
--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -145,6 +145,7 @@
 
   string  test_name     = "";
   string  case_name     = "";
+  string  part_name     = "";
   longint cycle         = 0;
   longint watchdog_cycle = 200000;
 
@@ -152,9 +153,12 @@
   event halt;
 
   // The failing process stops here, because the simulation only ends at the
-  // end of the time step.
+  // end of the time step. A run made of parts names the part.
   task automatic fail(input string message);
     if (!failed) begin
+      if (part_name != "") begin
+        message = {part_name, ": ", message};
+      end
       $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
     end
     failed = 1;
@@ -1801,12 +1805,14 @@
   endfunction
 
   // One fragment of stream s's flat slice for a line, offered from at_cycle.
+  // A content stream other than s gives the line the content of that stream.
   task automatic send_flat(input int stream, input int line, input logic [63:0] time_ns,
                            input longint at_cycle, input int offset = 0,
-                           input int data_length = FLAT_LENGTH, input int slice_length = FLAT_LENGTH);
+                           input int data_length = FLAT_LENGTH, input int slice_length = FLAT_LENGTH,
+                           input int content_stream = -1);
     byte unsigned slice[$];
     byte unsigned frame_bytes[$];
-    flat_slice(8 * stream + line, slice_length, slice);
+    flat_slice(8 * (content_stream < 0 ? stream : content_stream) + line, slice_length, slice);
     fragment_header(restart_stream_id(stream), line, offset, slice_length, data_length, offset == 0,
                     time_ns[31:0], data_length + 8, frame_bytes);
     for (int i = 0; i < data_length; i++) frame_bytes.push_back(slice[offset + i]);
@@ -2537,7 +2543,7 @@
   endtask
 
   // The model's case, then the directed restarts on flat lines built here.
-  task automatic run_restart();
+  task automatic restart_steps();
     set_watchdog(0);
     load_restart_writes();
     release_resets();
@@ -2562,8 +2568,6 @@
     $display("case restart done at cycle %0d", cycle);
 
     restart_directed();
-    print_latency();
-    pass();
   endtask
 
   // ==========================================================================
@@ -2914,6 +2918,482 @@
   endtask
 
   // ==========================================================================
+  // Late fragments, derived times and the period estimate
+  // ==========================================================================
+
+  localparam int LATE_STREAM     = 50;
+  localparam int LATE_PERIOD     = 20000;
+  localparam int LATE_LEAD       = 3000;
+  localparam int LATE_BEAT       = 11;
+  localparam int LATE_CASES      = 4;
+  localparam int FAR_STREAM      = 60;
+  localparam int FAR_LINES       = 2047;
+  localparam int FAR_FIRST       = 1015;
+  localparam int FAR_PERIOD      = 15000;
+  localparam int FAR_LEAD        = 2250;
+  localparam int FAR_SENT        = 12;
+  localparam int FAR_RELEASES    = 10;
+  localparam int DECODED_STREAM  = 61;
+  localparam int DECODED_LINES   = 32;
+  localparam int SPACING_STREAM  = 62;
+  localparam int SPACING_LINES   = 32;
+  localparam int SPACING_PERIOD  = 15000;
+  localparam int SPACING_BACK    = 1000000;
+  localparam int LIMIT_STREAM    = 63;
+  localparam int LIMIT_LINES     = 6;
+  localparam int LIMIT_PERIOD    = 15004;
+  localparam int LIMIT_WINDOW    = 16777215;
+  localparam int LEAD_STREAM     = 64;
+  localparam int LEAD_SHORT      = 20000;
+  localparam int LEAD_RESTART    = 3;
+
+  // The fabric repeats the last commit after the reset.
+  task automatic core_reset_repeat(input string what);
+    ahb_write(REG_IRQ_STATUS, 32'h8);
+    ahb_wait();
+    @(posedge core_clk);
+    #(core_period / 4.0);
+    core_rst_n = 1'b0;
+    clear_counts();
+
+    // the line in output and those after it are no longer expected
+    @(negedge core_clk);
+    line_count = order_index;
+
+    repeat (20) @(posedge core_clk);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    ahb_poll(REG_STATUS, 32'h4, 32'h0, 50, $sformatf("%0s: CORE_RESET stays set", what));
+    ahb_poll(REG_IRQ_STATUS, 32'h8, 32'h8, 200, $sformatf("%0s: commit not repeated", what));
+    ahb_commit_wait();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Late fragment runs
+  // --------------------------------------------------------------------------
+
+  // Lines first to last of frame f, each offered LATE_LEAD cycles (40 us)
+  // before its time and holding content of its own frame.
+  task automatic late_lines(input int frame, input logic [63:0] base, input int first, input int last);
+    for (int line = first; line <= last; line++) begin
+      logic [63:0] due;
+      due = base + 64'(line * LATE_PERIOD);
+      send_flat(LATE_STREAM, line, due, cycle_of_ptp(due) - LATE_LEAD, 0, FLAT_LENGTH, FLAT_LENGTH,
+                LATE_STREAM + frame);
+      expect_flat(due, line == 0 ? FLAG_SOF : 3'b000, LATE_STREAM + frame, line);
+      count_accepted++;
+    end
+  endtask
+
+  // Frame f holds one case. A slice of line 2 comes with its beat 11 (frame
+  // bytes 44 to 47) taken f cycles after the first cycle in which ptp_time
+  // reaches line 2's time, either as the only slice of line 2 or after its
+  // own slice has been decoded. Lines 0 and 1 of frame f are queued with
+  // frame f - 1, and no fragment of a later line comes before the slice. It
+  // must be stale, and every line but a late line 2 must go out from its
+  // own slice at its own time.
+  task automatic late_case(input int frame, input logic [63:0] base, input bit duplicate);
+    int          late_frame;
+    int          beats_per_frame;
+    longint      beat_cycle;
+    logic [63:0] due;
+    logic [31:0] value;
+    string       where;
+
+    beats_per_frame = (46 + FLAT_LENGTH + 3) / 4;
+    due             = base + 64'(2 * LATE_PERIOD);
+    beat_cycle      = cycle_of_ptp(due) + frame;
+    where           = $sformatf("%0s slice of line 2 at %0d cycles", duplicate ? "repeated" : "late", frame);
+    $display("frame %0d: %0s, cycle %0d", frame, where, cycle);
+    watchdog_cycle = cycle_of_ptp(base) + 20000;
+
+    if (duplicate) begin
+      send_flat(LATE_STREAM, 2, due, cycle_of_ptp(due) - LATE_LEAD, 0, FLAT_LENGTH, FLAT_LENGTH,
+                LATE_STREAM + frame);
+      expect_flat(due, 3'b000, LATE_STREAM + frame, 2);
+      count_accepted++;
+    end else begin
+      expect_flat(due, FLAG_REPEAT, LATE_STREAM + frame, 2, 1);
+      count_lost++;
+    end
+    send_flat(LATE_STREAM, 2, due, beat_cycle - LATE_BEAT, 0, FLAT_LENGTH, FLAT_LENGTH, LATE_STREAM + frame);
+    late_frame = frame_count - 1;
+    count_stale++;
+    late_lines(frame, base, 3, 7);
+    late_lines(frame + 1, base + 64'(8 * LATE_PERIOD), 0, 1);
+
+    // the fragment, beat by beat, then its count
+    wait (frame_index > late_frame);
+    if (frame_first_cycle[late_frame] != beat_cycle - LATE_BEAT ||
+        frame_last_cycle[late_frame] != frame_first_cycle[late_frame] + beats_per_frame - 1) begin
+      fail($sformatf("%s: fragment taken in cycles %0d to %0d, beat 11 planned for cycle %0d",
+                     where, frame_first_cycle[late_frame], frame_last_cycle[late_frame], beat_cycle));
+    end
+    settle();
+    ahb_read(REG_DROP_COUNT, value);
+    if (value !== {16'(count_ahead), 16'(count_stale)}) begin
+      fail($sformatf("%s: DROP_COUNT reads %h, expected %h, so the fragment was not dropped as stale",
+                     where, value, {16'(count_ahead), 16'(count_stale)}));
+    end
+
+    // line 7 in output, with lines 0 and 1 of the next frame taken
+    wait (order_index > 8 * frame + 7 || (order_index == 8 * frame + 7 && pair_index >= 600));
+    count_sent += 8;
+    expect_counts($sformatf("end of the frame with the %0s", where));
+  endtask
+
+  // A restart commit, then one case a frame of eight lines 20 us apart, and
+  // lines 0 to 2 of a last frame.
+  task automatic late_fragment_steps(input bit duplicate);
+    logic [63:0] base;
+
+    restart_to(LATE_STREAM, 16, "restart commit");
+    stream_enable = 1;
+    base = now_ns() + 64'd60000;
+    late_lines(0, base, 0, 1);
+    for (int frame = 0; frame < LATE_CASES; frame++) begin
+      late_case(frame, base, duplicate);
+      base += 64'(8 * LATE_PERIOD);
+    end
+
+    watchdog_cycle = cycle_of_ptp(base) + 20000;
+    late_lines(LATE_CASES, base, 2, 2);
+    wait (order_index > 8 * LATE_CASES + 2 || (order_index == 8 * LATE_CASES + 2 && pair_index >= 600));
+    count_sent += 3;
+    expect_counts("line 2 of the last frame");
+    expect_period(LATE_PERIOD, "at the end");
+    wait (order_index >= line_count);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Derived time runs
+  // --------------------------------------------------------------------------
+
+  // Ten releases after a core reset, with line 1,015 of 2,047 and no line
+  // before it held or decoded, and P invalid. Lines 0 to 1,014 therefore go
+  // out as zeros at line 1,015's time, which is past from line 1 on, so each
+  // must be released in the cycle after the line before it ends, and the
+  // ordered checks hold its first pair to 48 cycles from that release.
+  task automatic far_releases(input bit talker, input string what);
+    logic [63:0] base;
+    logic [31:0] value;
+    int          first;
+
+    core_reset_repeat($sformatf("core reset before %0s", what));
+    $display("line 1,015 %0s, cycle %0d", what, cycle);
+    base = now_ns() + 64'(2 * FAR_PERIOD);
+    watchdog_cycle = cycle_of_ptp(base) + 20000;
+    if (talker) begin
+      for (int index = 0; index < FAR_SENT; index++) begin
+        logic [63:0] due;
+        due = base + 64'(index * FAR_PERIOD);
+        send_flat(FAR_STREAM, FAR_FIRST + index, due, cycle_of_ptp(due) - FAR_LEAD);
+      end
+    end else begin
+      send_flat(FAR_STREAM, FAR_FIRST, base, 0, 0, FLAT_LENGTH - 64);
+    end
+    first = line_count;
+    for (int line = 0; line < FAR_RELEASES + 2; line++) begin
+      expect_flat(base, line == 0 ? FLAG_SOF | FLAG_ZERO : FLAG_ZERO, FAR_STREAM, line);
+    end
+
+    wait (order_index >= first + FAR_RELEASES);
+    ahb_read(REG_LINE_COUNT, value);
+    if (value[15:0] < 16'(FAR_RELEASES) || value[31:16] != value[15:0]) begin
+      fail($sformatf("line 1,015 %0s: LINE_COUNT reads %h after %0d lines without data",
+                     what, value, FAR_RELEASES));
+    end
+  endtask
+
+  // Line 1,015 first stays in its slot with one fragment of its slice, so
+  // the times come from a held slot. Then a talker starts at line 1,015 with
+  // lines 15 us apart, each sent 30 us ahead, so lines 1,015 and 1,016 can
+  // be decoded before line 0 goes out.
+  task automatic derived_far_steps();
+    write_shadows(FAR_STREAM, 16);
+    ahb_write(REG_ACTIVE_LINES, 32'(FAR_LINES));
+    commit_and_wait("commit of 2,047 lines");
+    stream_enable = 1;
+    far_releases(0, "held incomplete");
+    far_releases(1, "and a talker");
+  endtask
+
+  // After each core reset, one complete slice of line L (3 to 6) of 32 lines
+  // with its timestamp 30 us ahead, and nothing more. Lines 0 to L - 1 go
+  // out as zeros at times derived from line L's, and line L from its own
+  // slice at its own time. Line L + 1 then has no time and waits.
+  task automatic derived_decoded_steps();
+    logic [63:0] due;
+    longint      deadline;
+    int          first;
+
+    write_shadows(DECODED_STREAM, 16);
+    ahb_write(REG_ACTIVE_LINES, 32'(DECODED_LINES));
+    commit_and_wait("commit of 32 lines");
+    stream_enable = 1;
+
+    for (int decoded_line = 3; decoded_line <= 6; decoded_line++) begin
+      core_reset_repeat($sformatf("core reset before line %0d alone", decoded_line));
+      due   = now_ns() + 64'd30000;
+      first = line_count;
+      $display("slice of line %0d alone, cycle %0d", decoded_line, cycle);
+      send_flat(DECODED_STREAM, decoded_line, due, 0);
+      for (int line = 0; line < decoded_line; line++) begin
+        expect_flat(due, line == 0 ? FLAG_SOF | FLAG_ZERO : FLAG_ZERO, DECODED_STREAM, line);
+      end
+      expect_flat(due, 3'b000, DECODED_STREAM, decoded_line);
+      count_accepted = 1;
+      count_sent     = decoded_line + 1;
+      count_lost     = decoded_line;
+
+      deadline       = cycle_of_ptp(due) + longint'(decoded_line + 1) * 1100 + 500;
+      watchdog_cycle = deadline + 20000;
+      while (order_index < line_count && cycle < deadline) begin
+        @(posedge core_clk);
+      end
+      if (order_index < line_count) begin
+        fail($sformatf("slice of line %0d alone: %0d of %0d lines out %0d cycles after its time",
+                       decoded_line, order_index - first, decoded_line + 1, cycle - cycle_of_ptp(due)));
+      end
+
+      // line L + 1 must wait
+      repeat (3000) @(posedge core_clk);
+      expect_counts($sformatf("slice of line %0d alone", decoded_line));
+      expect_period(0, $sformatf("slice of line %0d alone", decoded_line));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Period estimate run
+  // --------------------------------------------------------------------------
+
+  // Lines of 32 are 15 us apart with their own timestamps, with a window of
+  // 16 ms and a lead limit of 20 ms. Line 10's timestamp lies 1 ms before
+  // line 9's and is its time, line 11 is not sent, and lines 12 to 15 come
+  // on time. The negative spacing must leave P at 15 us, so line 11 goes
+  // out as a predicted repeat right after line 10 and lines 12 to 15 at
+  // their own times.
+  task automatic negative_spacing_steps();
+    logic [63:0] base;
+    logic [63:0] due;
+    logic [63:0] time_used;
+
+    write_shadows(SPACING_STREAM, 16);
+    ahb_write(REG_ACTIVE_LINES, 32'(SPACING_LINES));
+    ahb_write(REG_WINDOW, 32'd16000000);
+    ahb_write(REG_LEAD_LIMIT, 32'd20000000);
+    commit_and_wait("commit of a 16 ms window");
+    stream_enable = 1;
+
+    base = now_ns() + 64'd30000;
+    watchdog_cycle = cycle_of_ptp(base) + 16 * 1200 + 20000;
+    time_used = base;
+    for (int line = 0; line < 16; line++) begin
+      due = base + 64'(line * SPACING_PERIOD);
+      if (line == 11) begin
+        expect_flat(time_used + 64'(SPACING_PERIOD), FLAG_REPEAT, SPACING_STREAM, line, 10);
+        count_lost++;
+      end else begin
+        time_used = line == 10 ? time_used - 64'(SPACING_BACK) : due;
+        send_flat(SPACING_STREAM, line, time_used, cycle_of_ptp(due) - SEND_LEAD);
+        expect_flat(time_used, line == 0 ? FLAG_SOF : 3'b000, SPACING_STREAM, line);
+        count_accepted++;
+      end
+      count_sent++;
+    end
+
+    wait (order_index >= 11);
+    expect_period(SPACING_PERIOD, "after line 10, 1 ms before line 9");
+    wait (order_index > 15 || (order_index == 15 && pair_index >= 300));
+    expect_counts("line 15 in output");
+    expect_period(SPACING_PERIOD, "line 15 in output");
+    wait (order_index >= line_count);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Spacing limit run
+  // --------------------------------------------------------------------------
+
+  // Lines of 6 with their own timestamps and a window of 2^24 - 1 ns, so P
+  // is seeded at 15,004 ns. Lines 2 and 4 lie almost 2^24 ns before the
+  // line before them and go out right after it. Line 3 then lies exactly
+  // 2^24 ns after line 2, which must leave P alone, and line 5 2^24 - 1 ns
+  // after line 4, which must update it. Every time is its line's own. P is
+  // 15,004 rather than 15,000 so that the error against the prediction at
+  // line 3 has bit 2 set, and the test of the limit depends on that bit.
+  task automatic spacing_limit_steps();
+    logic [63:0] base;
+    logic [63:0] time_used[LIMIT_LINES];
+    longint      offered;
+
+    write_shadows(LIMIT_STREAM, 16);
+    ahb_write(REG_ACTIVE_LINES, 32'(LIMIT_LINES));
+    ahb_write(REG_WINDOW, 32'(LIMIT_WINDOW));
+    commit_and_wait("commit of a window of 2^24 - 1 ns");
+    stream_enable = 1;
+
+    base = now_ns() + 64'd30000;
+    watchdog_cycle = cycle_of_ptp(base) + LIMIT_LINES * 1200 + 20000;
+    time_used[0] = base;
+    time_used[1] = base + 64'(LIMIT_PERIOD);
+    time_used[3] = base + 64'(3 * LIMIT_PERIOD);
+    time_used[2] = time_used[3] - 64'h100_0000;
+    time_used[5] = base + 64'(5 * LIMIT_PERIOD);
+    time_used[4] = time_used[5] - 64'hFF_FFFF;
+
+    // lines 2 and 4 come with the line before, since they go out right after it
+    for (int line = 0; line < LIMIT_LINES; line++) begin
+      offered = cycle_of_ptp(base + 64'((line - (line == 2 || line == 4)) * LIMIT_PERIOD)) - SEND_LEAD;
+      send_flat(LIMIT_STREAM, line, time_used[line], offered);
+      expect_flat(time_used[line], line == 0 ? FLAG_SOF : 3'b000, LIMIT_STREAM, line);
+      count_accepted++;
+      count_sent++;
+    end
+
+    wait (order_index >= 4);
+    expect_period(LIMIT_PERIOD, "after line 3, 2^24 ns after line 2");
+    wait (order_index >= LIMIT_LINES);
+    expect_period(LIMIT_PERIOD + (LIMIT_WINDOW - LIMIT_PERIOD) / 8, "after line 5, 2^24 - 1 ns after line 4");
+    expect_counts("end of the frame");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Restart lead limit run
+  // --------------------------------------------------------------------------
+
+  // The restart is placed as in the slot sweep, with a fragment of line 1 of
+  // the old stream whose timestamp lies 200 us ahead, beyond a lead limit of
+  // 20 us, ending 1 to 4 cycles before it. Its timestamp must not be stored
+  // as clamped for the cleared slot, so once the clamped time has passed,
+  // line 0 of the new stream must still go out at its own time.
+  task automatic restart_lead_steps();
+    int          stream;
+    int          beats_per_frame;
+    realtime     landing;
+    longint      landing_cycle;
+    logic [63:0] due;
+
+    stream = LEAD_STREAM;
+    write_shadows(stream, 16);
+    ahb_write(REG_LEAD_LIMIT, 32'(LEAD_SHORT));
+    commit_and_wait("commit of a 20 us lead limit");
+    stream_enable = 1;
+    due = now_ns() + 64'd16000;
+    watchdog_cycle = cycle + 20000;
+    send_flat(stream, 0, due, 0);
+    expect_flat(due, FLAG_SOF, stream, 0);
+    wait (order_index >= line_count);
+
+    // The restart comes LEAD_RESTART cycles after the write's last cycle,
+    // which the slot sweep measures.
+    beats_per_frame = (46 + 64 + 3) / 4;
+    for (int gap = 1; gap <= 4; gap++) begin
+      longint start;
+      $display("old fragment ending %0d cycles before the restart, cycle %0d", gap, cycle);
+      watchdog_cycle = cycle + 20000;
+      write_shadows(stream + 1, 16);
+      ahb_write(REG_LEAD_LIMIT, 32'(LEAD_SHORT));
+      ahb_wait();
+      ahb_commit_wait();
+      plan_landing(cycle + 80, landing, landing_cycle);
+      start = landing_cycle + LEAD_RESTART - gap - (beats_per_frame - 1);
+      send_flat(stream, 1, now_ns() + 64'd200000, start, 0, 64, SWEEP_LENGTH);
+      timed_write(REG_CTRL, CTRL_COMMIT | CTRL_RESTART, landing, landing_cycle);
+      wait_restart("restart after a timestamp beyond the lead limit");
+      stream++;
+
+      // past the clamped time, then line 0 of the new stream
+      repeat (2000) @(posedge core_clk);
+      due = now_ns() + 64'd16000;
+      send_flat(stream, 0, due, 0);
+      expect_flat(due, FLAG_SOF, stream, 0);
+      wait (order_index >= line_count);
+    end
+  endtask
+
+  // ==========================================================================
+  // Faults run
+  // ==========================================================================
+
+  // Each part after the restart steps starts with a core reset, held for 20
+  // cycles, which cuts the line in output. The talker stops, and the lists
+  // of frames and expected lines and the expected counters start again from
+  // zero, as in the part's own run. Nothing can be released once the core
+  // is back, because no line has a time.
+  task automatic fault_part(input string name);
+    part_name      = name;
+    watchdog_cycle = cycle + 20000;
+    ahb_write(REG_IRQ_STATUS, 32'h8);
+    ahb_wait();
+    @(posedge core_clk);
+    #(core_period / 4.0);
+    core_rst_n = 1'b0;
+    $display("%0s from a core reset, cycle %0d", name, cycle);
+
+    @(negedge core_clk);
+    #1.0;
+    frame_active = 0;
+    frame_index  = 0;
+    frame_count  = 0;
+    beat_count   = 0;
+    order_index  = 0;
+    line_count   = 0;
+    ll5_gain     = 16;
+    clear_counts();
+
+    repeat (20) @(posedge core_clk);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    ahb_poll(REG_STATUS, 32'h4, 32'h0, 50, "CORE_RESET stays set after the core reset");
+    ahb_poll(REG_IRQ_STATUS, 32'h8, 32'h8, 200, "commit not repeated after the core reset");
+    ahb_commit_wait();
+  endtask
+
+  // The restart run and the five runs above make their own steps alone. The
+  // faults run makes the steps of restart, then those of the five runs, each
+  // part from its own core reset and configuration. Every steps task has its
+  // one call here, because the compiled bench holds a copy of a task for
+  // every call.
+  task automatic run_parts();
+    string parts[$];
+    bit    faults;
+
+    faults = test_name == "faults";
+    if (faults) begin
+      parts     = '{"restart", "late_fragment", "late_duplicate", "derived_far", "derived_decoded",
+                    "negative_spacing", "spacing_limit", "restart_lead"};
+      part_name = "restart";
+    end else begin
+      parts = '{test_name};
+    end
+
+    foreach (parts[i]) begin
+      if (faults && i > 0) begin
+        fault_part(parts[i]);
+      end else if (parts[i] != "restart") begin
+        watchdog_cycle = 20000;
+        release_resets();
+      end
+      case (parts[i])
+        "restart":                         restart_steps();
+        "late_fragment", "late_duplicate": late_fragment_steps(parts[i] == "late_duplicate");
+        "derived_far":                     derived_far_steps();
+        "derived_decoded":                 derived_decoded_steps();
+        "negative_spacing":                negative_spacing_steps();
+        "spacing_limit":                   spacing_limit_steps();
+        default:                           restart_lead_steps();
+      endcase
+    end
+
+    part_name = "";
+    if (faults) begin
+      $display("every part done, cycle %0d", cycle);
+    end
+    print_latency();
+    pass();
+  endtask
+
+  // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
 
@@ -2924,7 +3404,9 @@
     case (test_name)
       "workload", "backpressure", "reconfig": case_name = "workload";
       "core_reset", "fabric_reset":           case_name = "frames";
-      "regs", "reset_events":                 case_name = "";
+      "faults":                               case_name = "restart";
+      "regs", "reset_events", "late_fragment", "late_duplicate", "derived_far",
+      "derived_decoded", "negative_spacing", "spacing_limit", "restart_lead": case_name = "";
       default:                                case_name = test_name;
     endcase
     if (case_name != "") begin
@@ -2939,7 +3421,8 @@
       "fabric_reset": run_fabric_reset();
       "regs", "reset_events": run_regs();
       "reconfig":     run_reconfig();
-      "restart":      run_restart();
+      "restart", "faults", "late_fragment", "late_duplicate", "derived_far", "derived_decoded",
+      "negative_spacing", "spacing_limit", "restart_lead": run_parts();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
   end
diff -ruN a/tests/unit/README.rst b/tests/unit/README.rst
--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -54,7 +54,7 @@
 - ``pacer_tb.sv`` runs ``vdec_pacer`` against models of the listener's slots,
   the decoder (``dec_start`` to ``dec_done`` after a set time), the inverse
   transform (``line_done`` 990 cycles after ``line_start``) and a gPTP counter
-  whose low 32 bits wrap during the run. Over eleven frames it covers
+  whose low 32 bits wrap during the run. Over twelve frames it covers
   back-to-back and predicted lines, lost and repeated lines, a line sent as
   zeros, a decode aborted at release (with its done in the same cycle), a later
   line decoded ahead of a lost one, the vertical blanking, a lost line 0 timed
@@ -63,7 +63,10 @@
   line to time it from, and one timed from a later line instead, reacquisition
   of a new camera period, a stream that falls behind its predicted lines (four
   lost, then the next line at its own time, once also after a fifth lost line
-  timed from a later one), line count changes and a reset. Every release is
+  timed from a later one), line count changes and a reset. In the last frame a
+  slot is opened for line 2 after its release and is complete in the next
+  cycle, with the decoder idle and a bank free. The pacer must free it within
+  four cycles and never decode it, and line 2 goes out as a repeat. Every release is
   checked for its line, bank, zero and ``pix_sof`` flags and its exact cycle,
   three cycles after the later of the presentation time and the previous
   ``line_done``, and the counters of lines sent, lost and timestamps are
@@ -95,7 +98,9 @@
   fragment trails a later line's is dropped as ahead and then as stale. At 4, 6
   and 8 active lines a fragment A/2 or more lines ahead of the next line is
   stale without a wait, and the fragments that are stale at 6 and 8 lines wait
-  for their slot at 8 and 10 lines. Build it with
+  for their slot at 8 and 10 lines. While ``release_pending`` is high, a
+  fragment of the next line must be stale and one of the line after it must
+  open a slot. Build it with
   ``-Wno-LATCH --top-module listener_tb tests/unit/listener_tb.sv
   rtl/vdec_listener.sv rtl/vdec_slice_buffer.sv rtl/sky130/sram_512x32.sv
   rtl/sky130/clock_gate.sv tb/models/*.v``.
diff -ruN a/tests/unit/listener_tb.sv b/tests/unit/listener_tb.sv
--- a/tests/unit/listener_tb.sv
+++ b/tests/unit/listener_tb.sv
@@ -23,6 +23,7 @@
   logic             cfg_valid = 1'b0;
   logic [10:0]      active_lines = 11'(LINES);
   logic [10:0]      next_line = '0;
+  logic             release_pending = 1'b0;
   logic [1:0]       slot_free = '0;
   logic [1:0]       slot_valid;
   logic [1:0][10:0] slot_line;
@@ -57,7 +58,9 @@
     .cfg_valid        (cfg_valid),
     .cfg_stream_id    (STREAM_ID),
     .cfg_active_lines (active_lines),
+    .restart          (1'b0),
     .next_line        (next_line),
+    .release_pending  (release_pending),
     .slot_free        (slot_free),
     .slot_valid       (slot_valid),
     .slot_line        (slot_line),
@@ -659,6 +662,28 @@
     expect_events('{1, 0, 0, 0, 0, 0}, "ten lines");
   endtask
 
+  // While the release of N is pending, N is decided as a line that the
+  // release has passed, and the line after it opens a slot as usual.
+  task automatic test_release_pending();
+    free_slot(0);
+    free_slot(1);
+    active_lines = 11'd16;
+    next_line    = 11'd5;
+    open_count   = '{0, 0};
+    @(negedge clk);
+    release_pending = 1'b1;
+    fragment(5, 0, 64, 64, -1);
+    expect_slot(0, 1'b0, 5, 1'b0);
+    expect_slot(1, 1'b0, 5, 1'b0);
+    expect_events('{0, 0, 1, 0, 0, 0}, "line 5 while its release is pending");
+    fragment(6, 0, 64, 64, 0);
+    expect_slot(0, 1'b1, 6, 1'b1);
+    expect_events('{1, 0, 0, 0, 0, 0}, "line 6 while the release of line 5 is pending");
+    expect_opens(1, 0, "release pending");
+    release_pending = 1'b0;
+    next_line       = 11'd6;
+  endtask
+
   initial begin
     #1ms;
     $display("FAIL listener_tb, timeout");
@@ -685,6 +710,7 @@
     test_odd_lines();
     test_fragment_order();
     test_short_frames();
+    test_release_pending();
     if (errors == 0) begin
       $display("PASS listener_tb");
     end else begin
diff -ruN a/tests/unit/pacer_tb.sv b/tests/unit/pacer_tb.sv
--- a/tests/unit/pacer_tb.sv
+++ b/tests/unit/pacer_tb.sv
@@ -24,6 +24,7 @@
     longint   ts_time;
     int       complete_after;
     int       decode_cycles;
+    bit       passed;
   } slice_t;
 
   // one release as expected
@@ -74,6 +75,7 @@
     .scan_en          (1'b0),
     .ptp_time         (ptp_time),
     .cfg_valid        (cfg_valid),
+    .restart          (1'b0),
     .cfg_active_lines (cfg_active_lines),
     .cfg_pres_offset  (OFFSET),
     .cfg_lead_limit   (LEAD_LIMIT),
@@ -129,7 +131,8 @@
   endfunction
 
   function automatic void add_slice(int frame, int line, int open_at, ts_kind_t ts_kind,
-                                    longint ts_time, int complete_after, int decode_cycles);
+                                    longint ts_time, int complete_after, int decode_cycles,
+                                    bit passed = 1'b0);
     slice_t slice;
     slice.frame          = frame;
     slice.line           = line;
@@ -138,6 +141,7 @@
     slice.ts_time        = ts_time;
     slice.complete_after = complete_after;
     slice.decode_cycles  = decode_cycles;
+    slice.passed         = passed;
     slices.push_back(slice);
   endfunction
 
@@ -242,6 +246,19 @@
     expect_release(10, 5, 1, 0, 3015000);
     expect_release(10, 6, 0, 0, 3030000);
     expect_release(10, 7, 0, 0, 3045000);
+
+    // frame 11: a slot opened for line 2 after its release, complete in the
+    // next cycle with the decoder idle and a bank free, must be freed at
+    // once and never decoded, and line 2 goes out as a repeat
+    add_slice(11, 0, 240000, TS_TIME, 3300000, 300, 500);
+    add_slice(11, 1, 240000, TS_TIME, 3315000, 300, 500);
+    add_slice(11, 2, cycle_of(3330000) + 10, TS_NONE, 0, 1, 500, 1'b1);
+    for (int line = 3; line < 8; line++) begin
+      add_slice(11, line, cycle_of(3330000) + 10, TS_TIME, 3300000 + line * 15000, 300, 500);
+    end
+    for (int line = 0; line < 8; line++) begin
+      expect_release(11, line, line == 2, 0, 3300000 + line * 15000);
+    end
   end
 
   // line count changes, each while the next line is 0
@@ -282,7 +299,18 @@
   // Listener model
   // --------------------------------------------------------------------------
 
+  // A line A/2 or more ahead of the next line is behind it, except line N.
+  function automatic bit behind_next(int line);
+    automatic int lines    = int'(cfg_active_lines);
+    automatic int distance = (line - int'(next_line) + lines) % lines;
+    return distance != 0 && distance >= lines / 2;
+  endfunction
+
   int slice_next = 0;
+  int passed_slot = -1;
+  int passed_open;
+  int passed_freed = 0;
+  bit slot_passed[2];
   int slot_frame[2];
   int slot_decode[2];
   int slot_complete_at[2];
@@ -306,9 +334,11 @@
     end
 
     // the listener opens a free slot for the next slice in order, at most one
-    // every four cycles
+    // every four cycles, and only once its line is no longer behind the next
+    // line
     if (cfg_valid && slice_next < slices.size() && slices[slice_next].open_at <= cycle + 1
-        && open_last + 4 <= cycle + 1) begin
+        && open_last + 4 <= cycle + 1
+        && (slices[slice_next].passed || !behind_next(slices[slice_next].line))) begin
       if (!slot_valid[0] && !slot_free[0]) begin
         open = 0;
       end else if (!slot_valid[1] && !slot_free[1]) begin
@@ -323,6 +353,11 @@
       slot_decode[open]      = slices[slice_next].decode_cycles;
       slot_complete_at[open] = slices[slice_next].complete_after == 0 ? -1
                              : cycle + 1 + slices[slice_next].complete_after;
+      slot_passed[open] = slices[slice_next].passed;
+      if (slices[slice_next].passed) begin
+        passed_slot = open;
+        passed_open = cycle + 1;
+      end
       if (slices[slice_next].ts_kind != TS_NONE) begin
         ts_at           = cycle + 3;
         ts_pending      = slices[slice_next];
@@ -344,6 +379,25 @@
     end
   end
 
+  // the slot of a passed line is freed within four cycles and never decoded
+  always @(posedge clk) begin
+    if (dec_start && slot_passed[dec_slot]) begin
+      $display("ERROR cycle %0d: decode of slot %0d, opened for line %0d after its release", cycle,
+               dec_slot, slot_line[dec_slot]);
+      errors++;
+    end
+    if (passed_slot >= 0) begin
+      if (slot_free[passed_slot]) begin
+        passed_slot = -1;
+        passed_freed++;
+      end else if (cycle > passed_open + 4) begin
+        $display("ERROR cycle %0d: slot %0d of a passed line not freed", cycle, passed_slot);
+        errors++;
+        passed_slot = -1;
+      end
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Decoder model
   // --------------------------------------------------------------------------
@@ -466,11 +520,12 @@
     expect_period(3, 5, 15000);
     wait (checked == releases.size());
     repeat (LINE_CYCLES + 20) @(posedge clk);
-    expect_count("lines out", lines_out, 58);
-    expect_count("lines lost", lines_lost, 15);
+    expect_count("lines out", lines_out, 66);
+    expect_count("lines lost", lines_lost, 16);
     expect_count("timestamps over the lead limit", ts_lead, 3);
     expect_count("timestamps replaced", ts_window, 4);
     expect_count("decodes aborted", aborts, 2);
+    expect_count("slots of passed lines freed", passed_freed, 1);
 
     // reset in mid-run clears the loop
     @(negedge clk);
