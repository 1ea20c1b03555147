diff -ruN a/constraints/vdec_func.sdc b/constraints/vdec_func.sdc
--- a/constraints/vdec_func.sdc
+++ b/constraints/vdec_func.sdc
@@ -127,6 +127,7 @@
   u_regs.commit_lead_limit*
   u_regs.commit_window*
   u_regs.commit_gain*
+  u_regs.commit_restart*
 }]
 set_max_delay 13.333 -ignore_clock_latency -from $commit_bank -to [get_clocks core_clk]
 set_false_path -hold -from $commit_bank -to [get_clocks core_clk]
diff -ruN a/rtl/vdec.sv b/rtl/vdec.sv
--- a/rtl/vdec.sv
+++ b/rtl/vdec.sv
@@ -77,6 +77,7 @@
   logic [31:0]      cfg_lead_limit;
   logic [23:0]      cfg_window;
   logic [5:0][7:0]  cfg_gain;
+  logic             stream_restart;
 
   // slots
   logic [1:0]       slot_valid;
@@ -162,6 +163,7 @@
     .cfg_valid        (cfg_valid),
     .cfg_stream_id    (cfg_stream_id),
     .cfg_active_lines (cfg_active_lines),
+    .restart          (stream_restart),
     .next_line        (next_line),
     .slot_free        (slot_free),
     .slot_valid       (slot_valid),
@@ -302,6 +304,7 @@
     .cfg_pres_offset  (cfg_pres_offset),
     .cfg_lead_limit   (cfg_lead_limit),
     .cfg_window       (cfg_window),
+    .restart          (stream_restart),
     .slot_valid       (slot_valid),
     .slot_line        (slot_line),
     .slot_complete    (slot_complete),
@@ -360,6 +363,7 @@
     .cfg_lead_limit   (cfg_lead_limit),
     .cfg_window       (cfg_window),
     .cfg_gain         (cfg_gain),
+    .stream_restart   (stream_restart),
     .ev_accepted      (ev_accepted),
     .ev_foreign       (ev_foreign),
     .ev_stale         (ev_stale),
diff -ruN a/rtl/vdec_listener.sv b/rtl/vdec_listener.sv
--- a/rtl/vdec_listener.sv
+++ b/rtl/vdec_listener.sv
@@ -18,6 +18,7 @@
   input  logic             cfg_valid,
   input  logic [63:0]      cfg_stream_id,
   input  logic [10:0]      cfg_active_lines,
+  input  logic             restart,
 
   // slots
   input  logic [10:0]      next_line,
@@ -71,7 +72,7 @@
   logic finishing;
   logic waiting;
 
-  assign unit_enable = s_axis_tvalid | in_valid | finishing | waiting;
+  assign unit_enable = s_axis_tvalid | in_valid | finishing | waiting | restart;
 
   clock_gate u_clock_gate (
     .clk         (clk),
@@ -131,6 +132,7 @@
   logic       identified;
   logic       decided;
   logic       first_beat;
+  logic       frame_cut;
 
   assign first_beat = consume & (beat == 4'd0);
   assign tag_seen   = (beat == BEAT_ETHERTYPE) & ~vlan_tagged & (field_lo == 16'h8100);
@@ -181,6 +183,19 @@
     end
   end
 
+  // A restart drops the frame in progress, including one whose first beat
+  // is taken in the restart cycle. It is counted as foreign at its end,
+  // unless its header was counted already.
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_cut <= 1'b0;
+    end else if (restart) begin
+      frame_cut <= ((beat != 4'd0) & (~decided | fragment_write)) | ((beat == 4'd0) & (in_valid | beat_taken));
+    end else if (first_beat) begin
+      frame_cut <= 1'b0;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Header fields
   // --------------------------------------------------------------------------
@@ -308,8 +323,14 @@
   logic       write_now;
   logic       open_now;
   logic       target;
+  logic       line_zero_wait;
+  logic       line_zero_first;
+
+  // Only the first fragment of line 0, at offset 0 with its timestamp, ends
+  // the wait after a restart, so a line 0 cut by the restart is not opened.
+  assign line_zero_first = (line == 11'd0) & timestamp_valid & (unit_first == 6'd0);
 
-  assign decide    = (consume & (beat == BEAT_DECIDE) & ~mismatch) | waiting;
+  assign decide    = ((consume & (beat == BEAT_DECIDE) & ~mismatch) | waiting) & ~restart & ~frame_cut;
   assign hit       = slot_valid & equal_slot;
   assign older     = slot_valid[1] & (~slot_valid[0] | ~newer);
   assign free_slot = slot_valid[0];
@@ -330,7 +351,7 @@
     end else if (|hit) begin
       write_now = 1'b1;
       target    = hit[1];
-    end else if (behind_next | (|slot_valid & behind_slot[older])) begin
+    end else if (behind_next | (|slot_valid & behind_slot[older]) | (line_zero_wait & ~line_zero_first)) begin
       stale_now = 1'b1;
     end else if (~&slot_valid) begin
       write_now = 1'b1;
@@ -379,6 +400,20 @@
       if (decide & open_now) begin
         newer <= target;
       end
+      if (restart) begin
+        fragment_write <= 1'b0;
+      end
+    end
+  end
+
+  // after a restart, only line 0 may open a slot
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_zero_wait <= 1'b0;
+    end else if (restart) begin
+      line_zero_wait <= 1'b1;
+    end else if (decide & open_now) begin
+      line_zero_wait <= 1'b0;
     end
   end
 
@@ -456,7 +491,7 @@
   logic stale_end;
   logic malformed_end;
 
-  assign foreign_end    = mismatch | ~identified;
+  assign foreign_end    = mismatch | ~identified | frame_cut;
   assign fragment_whole = data_done | (write_word & word_done);
   assign slot_lost      = ~slot_valid[fragment_slot] | slot_free[fragment_slot];
   assign accepted_end   = fragment_write & fragment_whole & ~slot_lost;
@@ -492,11 +527,12 @@
   assign open_slot[1]  = decide & open_now & target;
   assign merge_slot[0] = finishing & accepted_end & ~fragment_slot;
   assign merge_slot[1] = finishing & accepted_end & fragment_slot;
-  assign ts_pass       = finishing & accepted_end & timestamp_valid & ~ts_sent[fragment_slot];
+  assign ts_pass       = finishing & accepted_end & timestamp_valid & ~ts_sent[fragment_slot] & ~restart;
 
   // A free that arrives in the cycle of an open or in the next one was decided
-  // for the line the slot held before, so it is ignored and the open wins.
-  assign slot_clear = slot_free & ~slot_open;
+  // for the line the slot held before, so it is ignored and the open wins. A
+  // restart clears both slots whatever opens.
+  assign slot_clear = (slot_free & ~slot_open) | {2{restart}};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/vdec_pacer.sv b/rtl/vdec_pacer.sv
--- a/rtl/vdec_pacer.sv
+++ b/rtl/vdec_pacer.sv
@@ -16,6 +16,7 @@
   input  logic [31:0]      cfg_pres_offset,
   input  logic [31:0]      cfg_lead_limit,
   input  logic [23:0]      cfg_window,
+  input  logic             restart,
 
   // slots
   input  logic [1:0]       slot_valid,
@@ -72,7 +73,7 @@
   logic recover_load;
   logic recover_step;
 
-  assign loop_enable = release_now | predict_step | recover_load | recover_step;
+  assign loop_enable = release_now | predict_step | recover_load | recover_step | restart;
 
   clock_gate u_clock_gate (
     .clk         (clk),
@@ -82,6 +83,25 @@
   );
 
   // --------------------------------------------------------------------------
+  // Restart
+  // --------------------------------------------------------------------------
+
+  // A release decided for the restart cycle is cancelled. A timestamp of the
+  // old stream still in the extension stage is not stored.
+  logic release_go;
+  logic restart_delayed;
+
+  assign release_go = release_now & ~restart;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restart_delayed <= 1'b0;
+    end else begin
+      restart_delayed <= restart;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // gPTP time register
   // --------------------------------------------------------------------------
 
@@ -144,12 +164,15 @@
     if (!rst_n) begin
       ts_usable  <= 4'b0000;
       ts_clamped <= 4'b0000;
+    end else if (restart) begin
+      ts_usable  <= 4'b0000;
+      ts_clamped <= 4'b0000;
     end else begin
       for (int slot = 0; slot < 2; slot++) begin
         if (slot_open[slot]) begin
           ts_usable[slot]  <= 1'b0;
           ts_clamped[slot] <= 1'b0;
-        end else if (ts1_valid & (ts1_slot == slot[0])) begin
+        end else if (ts1_valid & ~restart_delayed & (ts1_slot == slot[0])) begin
           ts_usable[slot]  <= ts1_usable;
           ts_clamped[slot] <= ~ts1_usable;
         end
@@ -313,7 +336,7 @@
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       recover_armed <= 1'b0;
-    end else if (release_now) begin
+    end else if (release_now | restart) begin
       recover_armed <= 1'b0;
     end else if (recover_load) begin
       recover_armed <= 1'b1;
@@ -481,7 +504,7 @@
 
   // The release waits until the gPTP time reaches the candidate time.
   assign time_to_go     = candidate_time - ptp_now;
-  assign release_ready  = candidate_valid & line_ended & cfg_valid & (settle == 3'd0) & ~release_now
+  assign release_ready  = candidate_valid & line_ended & cfg_valid & (settle == 3'd0) & ~release_now & ~restart
                         & (time_to_go[TIME_BITS-1] | (time_to_go == '0));
   assign candidate_hold = release_ready;
   assign predict_step   = settle == SETTLE_CYCLES;
@@ -494,13 +517,13 @@
     end else begin
       release_now <= release_ready;
 
-      if (release_now) begin
+      if (release_now | restart) begin
         settle <= SETTLE_CYCLES;
       end else if (settle != 3'd0) begin
         settle <= settle - 3'd1;
       end
 
-      if (release_now) begin
+      if (release_go) begin
         line_ended <= 1'b0;
       end else if (line_done) begin
         line_ended <= 1'b1;
@@ -523,6 +546,7 @@
   logic             start_now;
   logic             last_line;
   logic [1:0]       free_now;
+  logic             output_retire;
 
   always_comb begin
     for (int bank = 0; bank < 2; bank++) begin
@@ -532,17 +556,17 @@
   end
 
   assign decoded    = |bank_hit;
-  assign abort_now  = decoding & ((release_now & (decode_line == next_line))
-                                | (decode_line >= cfg_active_lines));
+  assign abort_now  = decoding & ((release_go & (decode_line == next_line))
+                                | (decode_line >= cfg_active_lines) | restart);
   assign done_taken = dec_done & decoding & ~abort_now;
-  assign start_now  = cfg_valid & ~decoding & ~release_now & (|slot_held)
+  assign start_now  = cfg_valid & ~decoding & ~release_now & ~restart & (|slot_held)
                     & slot_complete[older_slot] & (|bank_free);
   assign last_line  = next_line == cfg_active_lines - 11'd1;
 
   // slots emptied by a decode, a release or a line count change
   always_comb begin
     for (int slot = 0; slot < 2; slot++) begin
-      free_now[slot] = (release_now & slot_held[slot] & slot_is_next[slot])
+      free_now[slot] = (release_go & slot_held[slot] & slot_is_next[slot])
                      | (done_taken & (dec_slot == slot[0]))
                      | slot_stale[slot];
     end
@@ -550,19 +574,20 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bank_valid   <= 2'b00;
-      output_valid <= 1'b0;
-      last_bank    <= 1'b0;
-      decoding     <= 1'b0;
-      slot_freed   <= 2'b00;
-      slot_free    <= 2'b00;
-      dec_start    <= 1'b0;
-      dec_slot     <= 1'b0;
-      dec_bank     <= 1'b0;
-      dec_abort    <= 1'b0;
+      bank_valid    <= 2'b00;
+      output_valid  <= 1'b0;
+      output_retire <= 1'b0;
+      last_bank     <= 1'b0;
+      decoding      <= 1'b0;
+      slot_freed    <= 2'b00;
+      slot_free     <= 2'b00;
+      dec_start     <= 1'b0;
+      dec_slot      <= 1'b0;
+      dec_bank      <= 1'b0;
+      dec_abort     <= 1'b0;
     end else begin
       for (int bank = 0; bank < 2; bank++) begin
-        if (release_now & bank_hit[bank]) begin
+        if (restart | (release_now & bank_hit[bank])) begin
           bank_valid[bank] <= 1'b0;
         end else if (done_taken & (dec_bank == bank[0])) begin
           bank_valid[bank] <= 1'b1;
@@ -571,9 +596,17 @@
         end
       end
 
-      if (release_now & decoded) begin
-        output_valid <= 1'b1;
-        last_bank    <= bank_hit[1];
+      // The bank of a line in output at a restart stays with the transform
+      // until its last pair is taken, and is never repeated after it.
+      if (restart) begin
+        output_valid  <= output_valid & ~line_ended & ~line_done;
+        output_retire <= ~line_ended & ~line_done;
+      end else if (output_retire & line_done) begin
+        output_valid  <= 1'b0;
+        output_retire <= 1'b0;
+      end else if (release_now & decoded) begin
+        output_valid  <= 1'b1;
+        last_bank     <= bank_hit[1];
       end
 
       if (start_now) begin
@@ -627,12 +660,15 @@
       ev_line_lost   <= 1'b0;
       ev_ts_window   <= 1'b0;
     end else begin
-      line_start   <= release_now;
-      ev_line_out  <= release_now;
-      ev_line_lost <= release_now & ~decoded;
-      ev_ts_window <= release_now & candidate_replace;
-
-      if (release_now) begin
+      line_start   <= release_go;
+      ev_line_out  <= release_go;
+      ev_line_lost <= release_go & ~decoded;
+      ev_ts_window <= release_go & candidate_replace;
+
+      if (restart) begin
+        next_line      <= 11'd0;
+        frame_boundary <= 1'b1;
+      end else if (release_now) begin
         next_line      <= last_line ? 11'd0 : next_line + 11'd1;
         frame_boundary <= last_line;
         line_bank      <= decoded ? bank_hit[1] : last_bank;
@@ -664,6 +700,13 @@
       replace_count <= 2'd0;
       lost_run      <= 3'd0;
       predict_valid <= 1'b0;
+    end else if (restart) begin
+      period_valid  <= 1'b0;
+      period        <= 24'd0;
+      previous_own  <= 1'b0;
+      replace_count <= 2'd0;
+      lost_run      <= 3'd0;
+      predict_valid <= 1'b0;
     end else if (release_now) begin
       if (candidate_accept) begin
         period_valid <= 1'b1;
@@ -702,7 +745,7 @@
   // The prediction register takes the time used, and the period is added a
   // cycle later, so it holds the previous line's time while P is invalid.
   always_ff @(posedge gated_clk) begin
-    if (release_now) begin
+    if (release_go) begin
       predict_time <= candidate_time;
       if (candidate_replace) begin
         replace_time <= ts_time[candidate_source];
diff -ruN a/rtl/vdec_regs.sv b/rtl/vdec_regs.sv
--- a/rtl/vdec_regs.sv
+++ b/rtl/vdec_regs.sv
@@ -33,6 +33,7 @@
   output logic [31:0]     cfg_lead_limit,
   output logic [23:0]     cfg_window,
   output logic [5:0][7:0] cfg_gain,
+  output logic            stream_restart,
 
   // events and status
   input  logic            ev_accepted,
@@ -242,6 +243,11 @@
   logic [31:0]     commit_lead_limit;
   logic [23:0]     commit_window;
   logic [5:0][7:0] commit_gain;
+  logic            commit_restart;
+  logic            restart_write;
+  logic            restart_pending;
+
+  assign restart_write = write_ctrl & ahb_hwdata[0] & ahb_hwdata[1];
 
   // The bank has no reset, because a fabric reset must not change data that
   // the core may be copying.
@@ -253,6 +259,7 @@
       commit_lead_limit   <= shadow_written[4];
       commit_window       <= shadow_written[5][23:0];
       commit_gain         <= {shadow_written[7][15:0], shadow_written[6]};
+      commit_restart      <= restart_pending | restart_write;
     end
   end
 
@@ -267,6 +274,7 @@
   logic commit_idle;
   logic commit_raise;
   logic commit_done;
+  logic restart_flight;
 
   assign commit_idle  = !commit_request & !commit_ack_fabric & core_running;
   assign commit_load  = commit_idle & commit_pending;
@@ -287,6 +295,17 @@
     end
   end
 
+  // restart status, from the write until its commit is acknowledged
+  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
+    if (!fabric_rst_n) begin
+      restart_pending <= 1'b0;
+      restart_flight  <= 1'b0;
+    end else begin
+      restart_pending <= (restart_pending | restart_write) & !commit_load;
+      restart_flight  <= (restart_flight & !commit_done) | (commit_load & (restart_pending | restart_write));
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Snapshot capture
   // --------------------------------------------------------------------------
@@ -364,16 +383,17 @@
   // --------------------------------------------------------------------------
 
   logic [31:0] read_value;
-  logic [3:0]  status_bits;
+  logic [4:0]  status_bits;
 
-  assign status_bits = {committed, !core_running, commit_pending, commit_request | commit_ack_fabric};
+  assign status_bits = {restart_pending | restart_flight, committed, !core_running, commit_pending,
+                        commit_request | commit_ack_fabric};
 
   always_comb begin
     read_value = 32'd0;
     if (address_mapped) begin
       casez (address_word)
         ADDR_ID:         read_value = BLOCK_ID;
-        ADDR_STATUS:     read_value = {28'd0, status_bits};
+        ADDR_STATUS:     read_value = {27'd0, status_bits};
         ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
         ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
         5'b01???:        read_value = shadow_view[address_word[2:0]];
@@ -449,23 +469,29 @@
   // --------------------------------------------------------------------------
 
   logic        commit_copy;
+  logic        restart_copy;
   logic        identity_pending;
   logic        identity_apply;
   logic [63:0] pending_stream_id;
   logic [10:0] pending_active_lines;
 
   assign commit_copy    = commit_request_core & !commit_ack & fabric_running;
+  assign restart_copy   = commit_copy & commit_restart;
   assign identity_apply = identity_pending & (frame_boundary | !cfg_valid);
 
+  // A restart applies the stream ID and line count with the copy and
+  // replaces any that still wait for a frame boundary.
   always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
     if (!core_rst_n_sync) begin
       commit_ack       <= 1'b0;
       identity_pending <= 1'b0;
       cfg_valid        <= 1'b0;
+      stream_restart   <= 1'b0;
     end else begin
       commit_ack       <= commit_request_core;
-      identity_pending <= commit_copy | (identity_pending & !identity_apply);
-      cfg_valid        <= cfg_valid | identity_apply;
+      identity_pending <= (commit_copy & !commit_restart) | (identity_pending & !identity_apply & !restart_copy);
+      cfg_valid        <= cfg_valid | identity_apply | restart_copy;
+      stream_restart   <= restart_copy;
     end
   end
 
@@ -491,11 +517,14 @@
     end
   end
 
-  // stream ID and line count wait for a frame boundary
+  // stream ID and line count wait for a frame boundary, or a restart
   always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
     if (!core_rst_n_sync) begin
       cfg_stream_id    <= 64'd0;
       cfg_active_lines <= 11'd1080;
+    end else if (restart_copy) begin
+      cfg_stream_id    <= commit_stream_id;
+      cfg_active_lines <= commit_active_lines;
     end else if (identity_apply) begin
       cfg_stream_id    <= pending_stream_id;
       cfg_active_lines <= pending_active_lines;
