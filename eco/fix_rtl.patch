diff -ruN a/rtl/vdec.sv b/rtl/vdec.sv
--- a/rtl/vdec.sv
+++ b/rtl/vdec.sv
@@ -50,6 +50,21 @@
 );
 
   // --------------------------------------------------------------------------
+  // Unpacker width
+  // --------------------------------------------------------------------------
+
+  // Fewer lanes leave the longest sustained slices undecoded at their release,
+  // so elaboration stops at any width but four.
+  function automatic int checked_lanes(input int lanes);
+    if (lanes != 4) begin
+      $fatal(1, "vdec: UNPACK_LANES is %0d, and the block is built with four lanes", lanes);
+    end
+    return lanes;
+  endfunction
+
+  localparam int LANES = checked_lanes(UNPACK_LANES);
+
+  // --------------------------------------------------------------------------
   // Core reset
   // --------------------------------------------------------------------------
 
@@ -86,6 +101,7 @@
   logic [1:0]       slot_open;
   logic [1:0]       slot_free;
   logic [10:0]      next_line;
+  logic             release_pending;
   logic             ts_valid;
   logic             ts_slot;
   logic [31:0]      ts_value;
@@ -111,8 +127,8 @@
   logic             coef_valid;
   logic [8:0]       coef_group;
   logic             coef_half;
-  logic [UNPACK_LANES-1:0][14:0] coef_mag;
-  logic [UNPACK_LANES-1:0]       coef_sign;
+  logic [LANES-1:0][14:0]  coef_mag;
+  logic [LANES-1:0]        coef_sign;
 
   // coefficient banks
   logic             cb_wr_en_lo;
@@ -165,6 +181,7 @@
     .cfg_active_lines (cfg_active_lines),
     .restart          (stream_restart),
     .next_line        (next_line),
+    .release_pending  (release_pending),
     .slot_free        (slot_free),
     .slot_valid       (slot_valid),
     .slot_line        (slot_line),
@@ -206,7 +223,7 @@
   // --------------------------------------------------------------------------
 
   vdec_unpacker #(
-    .UNPACK_LANES (UNPACK_LANES)
+    .UNPACK_LANES (LANES)
   ) u_unpacker (
     .clk         (core_clk),
     .rst_n       (core_rst_n_sync),
@@ -227,7 +244,7 @@
   );
 
   vdec_dequant #(
-    .UNPACK_LANES (UNPACK_LANES)
+    .UNPACK_LANES (LANES)
   ) u_dequant (
     .clk           (core_clk),
     .rst_n         (core_rst_n_sync),
@@ -313,6 +330,7 @@
     .ts_slot          (ts_slot),
     .ts_value         (ts_value),
     .next_line        (next_line),
+    .release_pending  (release_pending),
     .slot_free        (slot_free),
     .dec_start        (dec_start),
     .dec_slot         (dec_slot),
diff -ruN a/rtl/vdec_listener.sv b/rtl/vdec_listener.sv
--- a/rtl/vdec_listener.sv
+++ b/rtl/vdec_listener.sv
@@ -22,6 +22,7 @@
 
   // slots
   input  logic [10:0]      next_line,
+  input  logic             release_pending,
   input  logic [1:0]       slot_free,
   output logic [1:0]       slot_valid,
   output logic [1:0][10:0] slot_line,
@@ -290,14 +291,25 @@
   endfunction
 
   // Recomputed every enabled cycle, so a waiting fragment sees the pacer's
-  // next line and the slots as they change, both one cycle late.
-  logic       behind_next;
-  logic [1:0] behind_slot;
-  logic [1:0] follows_slot;
-  logic [1:0] equal_slot;
+  // next line and the slots as they change, both one cycle late. While a
+  // release decided in this cycle or one of the two before is not yet in
+  // that copy of N, the test is made against the line after N, so that no
+  // slot is opened for a line being released.
+  logic [10:0] next_after;
+  logic        behind_next;
+  logic        behind_after;
+  logic        next_moving;
+  logic        behind_now;
+  logic [1:0]  behind_slot;
+  logic [1:0]  follows_slot;
+  logic [1:0]  equal_slot;
+
+  assign next_after = (next_line == cfg_active_lines - 11'd1) ? 11'd0 : next_line + 11'd1;
 
   always_ff @(posedge gated_clk) begin
     behind_next     <= behind(next_line, line, line_back, line_ahead);
+    behind_after    <= behind(next_after, line, line_back, line_ahead);
+    next_moving     <= release_pending;
     behind_slot[0]  <= behind(slot_line[0], line, line_back, line_ahead);
     behind_slot[1]  <= behind(slot_line[1], line, line_back, line_ahead);
     follows_slot[0] <= slot_line[0] == line_before;
@@ -306,6 +318,8 @@
     equal_slot[1]   <= slot_line[1] == line;
   end
 
+  assign behind_now = (release_pending | next_moving) ? behind_after : behind_next;
+
   // --------------------------------------------------------------------------
   // Slot decision
   // --------------------------------------------------------------------------
@@ -317,6 +331,13 @@
   logic       free_slot;
   logic       malformed_now;
   logic       duplicate_now;
+  logic       stale_found;
+  logic       ahead_found;
+  logic       wait_found;
+  logic       write_found;
+  logic       open_found;
+  logic       line_test;
+  logic       line_behind;
   logic       stale_now;
   logic       ahead_now;
   logic       wait_now;
@@ -338,36 +359,49 @@
   always_comb begin
     malformed_now = 1'b0;
     duplicate_now = 1'b0;
-    stale_now     = 1'b0;
-    ahead_now     = 1'b0;
-    wait_now      = 1'b0;
-    write_now     = 1'b0;
-    open_now      = 1'b0;
+    stale_found   = 1'b0;
+    ahead_found   = 1'b0;
+    wait_found    = 1'b0;
+    write_found   = 1'b0;
+    open_found    = 1'b0;
+    line_test     = 1'b0;
     target        = older;
     if (field_fault | line_fault | (consume & in_last) | |(hit & ~length_match)) begin
       malformed_now = 1'b1;
     end else if (|(hit & slot_complete)) begin
       duplicate_now = 1'b1;
     end else if (|hit) begin
-      write_now = 1'b1;
-      target    = hit[1];
-    end else if (behind_next | (|slot_valid & behind_slot[older]) | (line_zero_wait & ~line_zero_first)) begin
-      stale_now = 1'b1;
-    end else if (~&slot_valid) begin
-      write_now = 1'b1;
-      open_now  = 1'b1;
-      target    = free_slot;
-    end else if (follows_slot[newer] & slot_complete[older]) begin
-      wait_now = 1'b1;
-    end else if (follows_slot[newer]) begin
-      // older slice lost at once, its slot reopened
-      write_now = 1'b1;
-      open_now  = 1'b1;
+      write_found = 1'b1;
+      target      = hit[1];
+    end else if ((|slot_valid & behind_slot[older]) | (line_zero_wait & ~line_zero_first)) begin
+      stale_found = 1'b1;
     end else begin
-      ahead_now = 1'b1;
+      line_test = 1'b1;
+      if (~&slot_valid) begin
+        write_found = 1'b1;
+        open_found  = 1'b1;
+        target      = free_slot;
+      end else if (follows_slot[newer] & slot_complete[older]) begin
+        wait_found = 1'b1;
+      end else if (follows_slot[newer]) begin
+        // older slice lost at once, its slot reopened
+        write_found = 1'b1;
+        open_found  = 1'b1;
+      end else begin
+        ahead_found = 1'b1;
+      end
     end
   end
 
+  // A release decided in this cycle selects the test against the next line
+  // late, so that test is applied to the decision last.
+  assign line_behind = line_test & behind_now;
+  assign stale_now   = stale_found | line_behind;
+  assign ahead_now   = ahead_found & ~line_behind;
+  assign wait_now    = wait_found & ~line_behind;
+  assign write_now   = write_found & ~line_behind;
+  assign open_now    = open_found & ~line_behind;
+
   // --------------------------------------------------------------------------
   // Fragment state
   // --------------------------------------------------------------------------
diff -ruN a/rtl/vdec_pacer.sv b/rtl/vdec_pacer.sv
--- a/rtl/vdec_pacer.sv
+++ b/rtl/vdec_pacer.sv
@@ -27,6 +27,7 @@
   input  logic             ts_slot,
   input  logic [31:0]      ts_value,
   output logic [10:0]      next_line,
+  output logic             release_pending,
   output logic [1:0]       slot_free,
 
   // decoder
@@ -199,11 +200,21 @@
   // Slot view
   // --------------------------------------------------------------------------
 
+  // A line L is behind the next line N when (L - N) mod A >= A/2, which is
+  // L >= N + A/2, or L < N and L >= N - A + A/2. The bounds are registered
+  // with N (below), so that each slot and bank needs only comparators. Line N
+  // itself is never behind, also at a line count of 1.
+  logic [11:0] next_half;
+  logic [11:0] next_back;
+
   // A freed slot is ignored until it is opened again, because the listener
-  // clears its valid bit a cycle after the free.
+  // clears its valid bit a cycle after the free. A slot of a line behind N,
+  // which only a change of the line count can leave, is freed as stale and
+  // never decoded.
   logic [1:0] slot_freed;
   logic [1:0] slot_present;
   logic [1:0] slot_in_frame;
+  logic [1:0] slot_passed;
   logic [1:0] slot_held;
   logic [1:0] slot_stale;
   logic [1:0] slot_is_next;
@@ -216,15 +227,18 @@
     for (int slot = 0; slot < 2; slot++) begin
       slot_present[slot]    = slot_valid[slot] & ~slot_freed[slot];
       slot_in_frame[slot]   = slot_line[slot] < cfg_active_lines;
-      slot_held[slot]       = slot_present[slot] & slot_in_frame[slot];
-      slot_stale[slot]      = slot_present[slot] & ~slot_in_frame[slot];
       slot_is_next[slot]    = slot_line[slot] == next_line;
       slot_after_next[slot] = slot_line[slot] > next_line;
       slot_ahead[slot]      = slot_is_next[slot] | slot_after_next[slot];
+      slot_passed[slot]     = slot_after_next[slot] ? ({1'b0, slot_line[slot]} >= next_half)
+                            : ~slot_is_next[slot] & (next_back[11] | ({1'b0, slot_line[slot]} >= next_back));
+      slot_held[slot]       = slot_present[slot] & slot_in_frame[slot] & ~slot_passed[slot];
+      slot_stale[slot]      = slot_present[slot] & (~slot_in_frame[slot] | slot_passed[slot]);
     end
   end
 
-  // older held slot, nearer ahead of the next line
+  // Older held slot, nearer ahead of the next line. Every held line lies less
+  // than A/2 ahead, so a line at or after N comes first.
   assign slot1_lower = slot_line[1] < slot_line[0];
 
   always_comb begin
@@ -241,32 +255,52 @@
   // Candidate stage 1: timestamp lookup
   // --------------------------------------------------------------------------
 
-  // The next line's own timestamp moves to a bank when the line is decoded. A
-  // later line's timestamp is taken only from a held slot.
+  // A line's timestamp moves to a bank when the line is decoded, so both the
+  // own and the later timestamp are looked up in the slots and the banks. A
+  // later line is one of the same frame, after N and less than A/2 ahead.
   logic [1:0]       bank_valid;
   logic [1:0][10:0] bank_line;
+  logic [1:0]       bank_in_frame;
   logic [1:0]       bank_hit;
   logic [1:0]       bank_own;
   logic [1:0]       bank_clamped;
+  logic [1:0]       bank_later;
+  logic             bank1_lower;
+  logic [1:0][1:0]  bank_before_slot;
+  logic [1:0][10:0] bank_distance;
   logic [1:0]       slot_hit;
   logic [1:0]       slot_own;
   logic [1:0]       slot_clamped;
   logic [1:0]       slot_later;
+  logic [1:0][10:0] slot_distance;
   logic [1:0]       own_source;
   logic             later_slot;
+  logic             later_bank;
+  logic             later_in_bank;
+  logic [1:0]       later_source;
   logic             select_own;
   logic             select_clamped;
   logic [1:0]       select_own_source;
   logic             select_later;
   logic             select_derive;
-  logic             select_later_slot;
+  logic [1:0]       select_later_source;
   logic [10:0]      select_distance;
 
   always_comb begin
     for (int bank = 0; bank < 2; bank++) begin
-      bank_hit[bank]     = bank_valid[bank] & (bank_line[bank] == next_line);
-      bank_own[bank]     = bank_hit[bank] & ts_usable[2 + bank];
-      bank_clamped[bank] = bank_hit[bank] & ts_clamped[2 + bank];
+      bank_in_frame[bank] = bank_line[bank] < cfg_active_lines;
+      bank_hit[bank]      = bank_valid[bank] & (bank_line[bank] == next_line);
+      bank_own[bank]      = bank_hit[bank] & ts_usable[2 + bank];
+      bank_clamped[bank]  = bank_hit[bank] & ts_clamped[2 + bank];
+      bank_later[bank]    = bank_valid[bank] & bank_in_frame[bank] & (bank_line[bank] > next_line)
+                          & ({1'b0, bank_line[bank]} < next_half) & ts_usable[2 + bank];
+      bank_distance[bank] = bank_line[bank] - next_line;
+      for (int slot = 0; slot < 2; slot++) begin
+        bank_before_slot[bank][slot] = bank_line[bank] < slot_line[slot];
+      end
+    end
+    for (int slot = 0; slot < 2; slot++) begin
+      slot_distance[slot] = slot_line[slot] - next_line;
     end
   end
 
@@ -274,7 +308,13 @@
   assign slot_own     = slot_hit & ts_usable[1:0];
   assign slot_clamped = slot_hit & ts_clamped[1:0];
   assign slot_later   = slot_held & slot_after_next & ts_usable[1:0];
-  assign later_slot   = slot_later[1] & (~slot_later[0] | slot1_lower);
+
+  // nearest later line, slot or bank
+  assign bank1_lower   = bank_line[1] < bank_line[0];
+  assign later_slot    = slot_later[1] & (~slot_later[0] | slot1_lower);
+  assign later_bank    = bank_later[1] & (~bank_later[0] | bank1_lower);
+  assign later_in_bank = |bank_later & (~|slot_later | bank_before_slot[later_bank][later_slot]);
+  assign later_source  = later_in_bank ? {1'b1, later_bank} : {1'b0, later_slot};
 
   // own entry, bank first
   always_comb begin
@@ -294,44 +334,50 @@
     end else begin
       select_own     <= |{bank_own, slot_own};
       select_clamped <= |{bank_clamped, slot_clamped};
-      select_later   <= |slot_later;
-      select_derive  <= ~|{bank_own, slot_own} & |slot_later;
+      select_later   <= |{bank_later, slot_later};
+      select_derive  <= ~|{bank_own, slot_own} & |{bank_later, slot_later};
     end
   end
 
   always_ff @(posedge clk) begin
-    select_own_source <= own_source;
-    select_later_slot <= later_slot;
-    select_distance   <= slot_line[later_slot] - next_line;
+    select_own_source   <= own_source;
+    select_later_source <= later_source;
+    if (later_in_bank) begin
+      select_distance <= bank_distance[later_bank];
+    end else begin
+      select_distance <= slot_distance[later_slot];
+    end
   end
 
   // later line's timestamp when no usable own one
   logic [1:0]           source;
   logic [TIME_BITS-1:0] source_time;
 
-  assign source      = select_derive ? {1'b0, select_later_slot} : select_own_source;
+  assign source      = select_derive ? select_later_source : select_own_source;
   assign source_time = ts_time[source];
 
   // --------------------------------------------------------------------------
   // Derived time
   // --------------------------------------------------------------------------
 
-  // T_L - (L - N) * P by repeated subtraction, one period a cycle. It is formed
+  // T_L - (L - N) * P by shift and subtract, one distance bit a cycle from
+  // the lowest, so it takes at most 11 cycles after the load. It is formed
   // once for each line and kept until the release, also after the later slot
-  // is freed. The prediction step takes no load, because the lookup then still
-  // shows the line just released.
+  // is freed. The prediction step takes no load, because the lookup then
+  // still shows the line just released.
   logic                 predict_valid;
   logic                 recover_wanted;
   logic                 recover_armed;
   logic                 recover_done;
-  logic [10:0]          recover_count;
+  logic [10:0]          recover_distance;
+  logic [33:0]          recover_multiple;
   logic [TIME_BITS-1:0] recover_time;
   logic [23:0]          period;
 
   assign recover_wanted = select_derive & ~predict_valid;
   assign recover_load   = recover_wanted & ~recover_armed & ~predict_step;
-  assign recover_step   = recover_armed & (recover_count != 11'd0);
-  assign recover_done   = recover_armed & (recover_count == 11'd0);
+  assign recover_step   = recover_armed & (recover_distance != 11'd0);
+  assign recover_done   = recover_armed & (recover_distance == 11'd0);
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -343,13 +389,20 @@
     end
   end
 
+  // remaining distance bits and the period at their weight
   always_ff @(posedge gated_clk) begin
     if (recover_load) begin
-      recover_count <= select_distance;
-      recover_time  <= source_time;
+      recover_distance <= select_distance;
+      recover_multiple <= {10'd0, period};
     end else if (recover_step) begin
-      recover_count <= recover_count - 11'd1;
-      recover_time  <= recover_time - {{(TIME_BITS - 24){1'b0}}, period};
+      recover_distance <= recover_distance >> 1;
+      recover_multiple <= recover_multiple << 1;
+    end
+
+    if (recover_load) begin
+      recover_time <= source_time;
+    end else if (recover_step & recover_distance[0]) begin
+      recover_time <= recover_time - {{(TIME_BITS - 34){1'b0}}, recover_multiple};
     end
   end
 
@@ -393,7 +446,8 @@
   logic        check_clamped;
   logic [1:0]  check_source;
   logic        check_in_window;
-  logic        check_seed_fits;
+  logic [25:0] pair_spacing;
+  logic        check_pair_fits;
   logic        check_spacing_fits;
   logic [24:0] check_error;
   logic [23:0] check_spacing;
@@ -404,6 +458,11 @@
   assign window_low  = -window_high;
   assign error_small = diff_error[TIME_BITS-1:24] == {(TIME_BITS - 24){diff_error[24]}};
 
+  // Spacing from the line before, which is P plus the error, or the error
+  // alone while P is invalid and zero. It seeds or updates P only below 2^24,
+  // and a negative one reads as 2^25 or more.
+  assign pair_spacing = {2'b00, period} + {diff_error[24], diff_error[24:0]};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       check_own     <= 1'b0;
@@ -419,7 +478,7 @@
     check_in_window    <= error_small
                         & ($signed(diff_error[24:0]) <= $signed(window_high))
                         & ($signed(diff_error[24:0]) >= $signed(window_low));
-    check_seed_fits    <= diff_error[TIME_BITS-1:24] == '0;
+    check_pair_fits    <= error_small & (pair_spacing < 26'h100_0000);
     check_spacing_fits <= diff_spacing[TIME_BITS-1:24] == '0;
     check_error        <= diff_error[24:0];
     check_spacing      <= diff_spacing[23:0];
@@ -443,7 +502,7 @@
   logic                 candidate_replace;
   logic                 candidate_accept;
   logic                 candidate_agrees;
-  logic                 candidate_seed_fits;
+  logic                 candidate_pair_fits;
   logic                 candidate_spacing_fits;
   logic [1:0]           candidate_source;
   logic [24:0]          candidate_error;
@@ -478,7 +537,7 @@
   always_ff @(posedge clk) begin
     if (!candidate_hold) begin
       candidate_agrees       <= spacing_agrees;
-      candidate_seed_fits    <= check_seed_fits;
+      candidate_pair_fits    <= check_pair_fits;
       candidate_spacing_fits <= check_spacing_fits;
       candidate_source       <= check_source;
       candidate_error        <= check_error;
@@ -509,6 +568,9 @@
   assign candidate_hold = release_ready;
   assign predict_step   = settle == SETTLE_CYCLES;
 
+  // a release decided that next_line does not show yet
+  assign release_pending = release_ready | release_now;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       release_now <= 1'b0;
@@ -550,7 +612,7 @@
 
   always_comb begin
     for (int bank = 0; bank < 2; bank++) begin
-      bank_stale[bank] = bank_valid[bank] & (bank_line[bank] >= cfg_active_lines);
+      bank_stale[bank] = bank_valid[bank] & ~bank_in_frame[bank];
       bank_free[bank]  = ~bank_valid[bank] & ~(output_valid & (last_bank == bank[0]));
     end
   end
@@ -648,6 +710,26 @@
   // Line sequence and output
   // --------------------------------------------------------------------------
 
+  // Bounds of the lines behind the next line, loaded with it. A release adds
+  // its step as a carry, and the last-line compare only selects, so that no
+  // adder follows it. A change of the line count reaches the bounds a cycle
+  // late, which can only delay a stale free.
+  logic [10:0] half_lines;
+  logic [11:0] next_step;
+
+  assign half_lines = cfg_active_lines >> 1;
+  assign next_step  = {11'd0, release_now};
+
+  always_ff @(posedge clk) begin
+    if (restart | (release_now & last_line)) begin
+      next_half <= {1'b0, half_lines};
+      next_back <= {1'b0, half_lines} - {1'b0, cfg_active_lines};
+    end else begin
+      next_half <= {1'b0, next_line} + {1'b0, half_lines} + next_step;
+      next_back <= {1'b0, next_line} + {1'b0, half_lines} - {1'b0, cfg_active_lines} + next_step;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       next_line      <= 11'd0;
@@ -711,9 +793,9 @@
       if (candidate_accept) begin
         period_valid <= 1'b1;
         period       <= candidate_spacing;
-      end else if (own_pair & period_valid) begin
+      end else if (own_pair & candidate_pair_fits & period_valid) begin
         period <= period + period_step;
-      end else if (own_pair & candidate_seed_fits) begin
+      end else if (own_pair & candidate_pair_fits) begin
         period_valid <= 1'b1;
         period       <= candidate_error[23:0];
       end
diff -ruN a/rtl/vdec_regs.sv b/rtl/vdec_regs.sv
--- a/rtl/vdec_regs.sv
+++ b/rtl/vdec_regs.sv
@@ -68,6 +68,7 @@
   // --------------------------------------------------------------------------
 
   logic core_running;
+  logic core_running_fabric;
   logic commit_ack_fabric;
   logic snapshot_request_fabric;
 
@@ -79,6 +80,18 @@
     .rst_n_out (core_running)
   );
 
+  // core_running falls asynchronously, so the fabric logic reads only this
+  // copy, both of whose edges are synchronous to fabric_clk. Reset high so
+  // that a fabric reset alone does not show the core as in reset.
+  sync_2ff #(
+    .RESET_VALUE (1'b1)
+  ) u_core_running_sync (
+    .clk   (fabric_clk),
+    .rst_n (fabric_rst_n),
+    .d     (core_running),
+    .q     (core_running_fabric)
+  );
+
   logic commit_ack;
 
   sync_2ff u_commit_ack_sync (
@@ -276,7 +289,7 @@
   logic commit_done;
   logic restart_flight;
 
-  assign commit_idle  = !commit_request & !commit_ack_fabric & core_running;
+  assign commit_idle  = !commit_request & !commit_ack_fabric & core_running_fabric;
   assign commit_load  = commit_idle & commit_pending;
   assign commit_raise = commit_idle & (commit_pending | commit_repeat);
   assign commit_done  = commit_request & commit_ack_fabric;
@@ -288,9 +301,9 @@
       commit_repeat  <= 1'b0;
       committed      <= 1'b0;
     end else begin
-      commit_request <= core_running & (commit_raise | (commit_request & !commit_ack_fabric));
+      commit_request <= core_running_fabric & (commit_raise | (commit_request & !commit_ack_fabric));
       commit_pending <= (commit_pending | (write_ctrl & ahb_hwdata[0])) & !commit_load;
-      commit_repeat  <= (!core_running & committed) | (commit_repeat & !commit_raise);
+      commit_repeat  <= (!core_running_fabric & committed) | (commit_repeat & !commit_raise);
       committed      <= committed | commit_load;
     end
   end
@@ -320,15 +333,14 @@
   logic             counts_valid;
   logic             counts_load;
 
-  // A core reset clears the hold bank under a request still crossing, so no
-  // copy is made while the core is seen in reset.
-  assign snapshot_copy = snapshot_request_fabric & !snapshot_ack & core_running;
+  // no copy while the core is seen in reset
+  assign snapshot_copy = snapshot_request_fabric & !snapshot_ack & core_running_fabric;
 
   // The first copy after either reset is compared with cleared or older
   // counts, so it loads the status registers but sets no event bit.
   // counts_valid holds through a mux on the ungated clock, the form that the
   // spare cells of release 1.4 build.
-  assign counts_load = snapshot_copy | !core_running;
+  assign counts_load = snapshot_copy | !core_running_fabric;
 
   always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
     if (!fabric_rst_n) begin
@@ -338,7 +350,7 @@
     end else begin
       snapshot_ack    <= snapshot_request_fabric;
       snapshot_copied <= snapshot_copy & counts_valid;
-      counts_valid    <= counts_load ? core_running : counts_valid;
+      counts_valid    <= counts_load ? core_running_fabric : counts_valid;
     end
   end
 
@@ -395,7 +407,7 @@
   logic [31:0] read_value;
   logic [4:0]  status_bits;
 
-  assign status_bits = {restart_pending | restart_flight, committed, !core_running, commit_pending,
+  assign status_bits = {restart_pending | restart_flight, committed, !core_running_fabric, commit_pending,
                         commit_request | commit_ack_fabric};
 
   always_comb begin
@@ -467,7 +479,11 @@
     .q     (commit_request_core)
   );
 
-  sync_2ff u_snapshot_ack_sync (
+  // Reset high so that the hold bank is not loaded again before the fabric
+  // is seen to have finished with it.
+  sync_2ff #(
+    .RESET_VALUE (1'b1)
+  ) u_snapshot_ack_sync (
     .clk   (core_clk),
     .rst_n (core_rst_n_sync),
     .d     (snapshot_ack),
@@ -527,17 +543,55 @@
     end
   end
 
-  // stream ID and line count wait for a frame boundary, or a restart
-  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
+  // Stream ID and line count wait for a frame boundary, or a restart. Their
+  // load reads the fabric's restart bit, and synthesis gates no enable that
+  // reads another clock, so they take gates of their own that open on every
+  // copy and leave the restart bit to choose behind them. Each gate drives
+  // one leaf of at most 30 registers.
+  logic       identity_load;
+  logic [2:0] identity_clk;
+
+  assign identity_load = commit_copy | identity_apply;
+
+  for (genvar part = 0; part < 3; part++) begin : g_identity_gate
+    clock_gate u_clock_gate (
+      .clk         (core_clk),
+      .enable      (identity_load),
+      .test_enable (scan_en),
+      .gated_clk   (identity_clk[part])
+    );
+  end
+
+  always_ff @(posedge identity_clk[0] or negedge core_rst_n_sync) begin
     if (!core_rst_n_sync) begin
-      cfg_stream_id    <= 64'd0;
-      cfg_active_lines <= 11'd1080;
+      cfg_stream_id[63:40] <= 24'd0;
     end else if (restart_copy) begin
-      cfg_stream_id    <= commit_stream_id;
-      cfg_active_lines <= commit_active_lines;
+      cfg_stream_id[63:40] <= commit_stream_id[63:40];
     end else if (identity_apply) begin
-      cfg_stream_id    <= pending_stream_id;
-      cfg_active_lines <= pending_active_lines;
+      cfg_stream_id[63:40] <= pending_stream_id[63:40];
+    end
+  end
+
+  always_ff @(posedge identity_clk[1] or negedge core_rst_n_sync) begin
+    if (!core_rst_n_sync) begin
+      cfg_stream_id[39:16] <= 24'd0;
+    end else if (restart_copy) begin
+      cfg_stream_id[39:16] <= commit_stream_id[39:16];
+    end else if (identity_apply) begin
+      cfg_stream_id[39:16] <= pending_stream_id[39:16];
+    end
+  end
+
+  always_ff @(posedge identity_clk[2] or negedge core_rst_n_sync) begin
+    if (!core_rst_n_sync) begin
+      cfg_stream_id[15:0] <= 16'd0;
+      cfg_active_lines    <= 11'd1080;
+    end else if (restart_copy) begin
+      cfg_stream_id[15:0] <= commit_stream_id[15:0];
+      cfg_active_lines    <= commit_active_lines;
+    end else if (identity_apply) begin
+      cfg_stream_id[15:0] <= pending_stream_id[15:0];
+      cfg_active_lines    <= pending_active_lines;
     end
   end
 
@@ -559,16 +613,24 @@
     end
   end
 
-  // Each counter loads only on its own event, which gives synthesis an
-  // enable to gate the counter's clock with.
-  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
-    if (!core_rst_n_sync) begin
-      event_count <= '0;
-    end else begin
-      for (int index = 0; index < 10; index++) begin
-        if (events[index]) begin
-          event_count[index] <= event_count[index] + 16'd1;
-        end
+  // Each counter loads only on its own event, under a clock gate of its
+  // own. Synthesis folds an event bit into the increment as a carry where
+  // that is smaller than a multiplexer, which leaves it no enable to gate.
+  for (genvar index = 0; index < 10; index++) begin : g_counter
+    logic count_clk;
+
+    clock_gate u_clock_gate (
+      .clk         (core_clk),
+      .enable      (events[index]),
+      .test_enable (scan_en),
+      .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge count_clk or negedge core_rst_n_sync) begin
+      if (!core_rst_n_sync) begin
+        event_count[index] <= 16'd0;
+      end else begin
+        event_count[index] <= event_count[index] + 16'd1;
       end
     end
   end
@@ -578,14 +640,21 @@
   // --------------------------------------------------------------------------
 
   logic snapshot_load;
+  logic snapshot_hold;
 
-  assign snapshot_load = !snapshot_request & !snapshot_ack_core;
+  // The fabric sees a core reset two cycles late and may still copy the hold
+  // bank under a request that the reset has cleared. snapshot_hold follows
+  // the request but is set by the reset, so the bank keeps its value through
+  // the reset without a glitch on its load.
+  assign snapshot_load = !snapshot_hold & !snapshot_ack_core;
 
   always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
     if (!core_rst_n_sync) begin
       snapshot_request <= 1'b0;
+      snapshot_hold    <= 1'b1;
     end else begin
       snapshot_request <= !snapshot_ack_core;
+      snapshot_hold    <= !snapshot_ack_core;
     end
   end
 
