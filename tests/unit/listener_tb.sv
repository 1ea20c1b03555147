// ----------------------------------------------------------------------------
// listener_tb.sv : unit testbench of the listener and slice buffer
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module listener_tb;

  localparam logic [63:0] STREAM_ID = 64'h0011_2233_4455_6600;
  localparam int          LINES     = 16;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [31:0]      tdata = '0;
  logic [3:0]       tkeep = '0;
  logic             tvalid = 1'b0;
  logic             tlast = 1'b0;
  logic             tready;
  logic             cfg_valid = 1'b0;
  logic [10:0]      active_lines = 11'(LINES);
  logic [10:0]      next_line = '0;
  logic [1:0]       slot_free = '0;
  logic [1:0]       slot_valid;
  logic [1:0][10:0] slot_line;
  logic [1:0]       slot_complete;
  logic [1:0]       slot_open;
  logic             ts_valid;
  logic             ts_slot;
  logic [31:0]      ts_value;
  logic             wr_en;
  logic             wr_bank;
  logic [9:0]       wr_addr;
  logic [31:0]      wr_data;
  logic [3:0]       wr_mask;
  logic             rd_en = 1'b0;
  logic             rd_bank = 1'b0;
  logic [8:0]       rd_addr = '0;
  logic [63:0]      rd_data;
  logic             rd_valid;
  logic [5:0]       events;

  always #5 clk = ~clk;

  vdec_listener u_listener (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .s_axis_tdata     (tdata),
    .s_axis_tkeep     (tkeep),
    .s_axis_tvalid    (tvalid),
    .s_axis_tlast     (tlast),
    .s_axis_tready    (tready),
    .cfg_valid        (cfg_valid),
    .cfg_stream_id    (STREAM_ID),
    .cfg_active_lines (active_lines),
    .next_line        (next_line),
    .slot_free        (slot_free),
    .slot_valid       (slot_valid),
    .slot_line        (slot_line),
    .slot_complete    (slot_complete),
    .slot_open        (slot_open),
    .ts_valid         (ts_valid),
    .ts_slot          (ts_slot),
    .ts_value         (ts_value),
    .sb_wr_en         (wr_en),
    .sb_wr_bank       (wr_bank),
    .sb_wr_addr       (wr_addr),
    .sb_wr_data       (wr_data),
    .sb_wr_mask       (wr_mask),
    .ev_accepted      (events[0]),
    .ev_foreign       (events[1]),
    .ev_stale         (events[2]),
    .ev_ahead         (events[3]),
    .ev_duplicate     (events[4]),
    .ev_malformed     (events[5])
  );

  vdec_slice_buffer u_slice_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_en    (wr_en),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .wr_mask  (wr_mask),
    .rd_en    (rd_en),
    .rd_bank  (rd_bank),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data),
    .rd_valid (rd_valid)
  );

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic logic [7:0] content(input int line, input int index);
    return 8'((line * 37) + (index * 13) + (index >> 5));
  endfunction

  // expected writes of the fragment in flight
  int expect_bank = -1;
  int expect_line;
  int expect_first;
  int expect_end;
  int written;

  always @(posedge clk) begin
    if (wr_en) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wr_mask[lane]) begin
          automatic int index = int'(wr_addr) * 4 + lane;
          written++;
          check(expect_bank == int'(wr_bank), $sformatf("write to bank %0d", wr_bank));
          check(index >= expect_first && index < expect_end, $sformatf("byte %0d written", index));
          check(wr_data[lane*8 +: 8] == content(expect_line, index), $sformatf("byte %0d data", index));
        end
      end
    end
  end

  // event, open and timestamp counts
  int event_count[6];
  int open_count[2];
  logic [32:0] timestamps[$];

  always @(posedge clk) begin
    for (int kind = 0; kind < 6; kind++) begin
      event_count[kind] += int'(events[kind]);
    end
    for (int slot = 0; slot < 2; slot++) begin
      open_count[slot] += int'(slot_open[slot]);
    end
    if (ts_valid) begin
      timestamps.push_back({ts_slot, ts_value});
    end
  end

  // counts in order: accepted, foreign, stale, ahead, duplicate, malformed
  task automatic expect_events(input int expected[6], input string step);
    for (int kind = 0; kind < 6; kind++) begin
      check(event_count[kind] == expected[kind],
            $sformatf("%s: event %0d counted %0d, expected %0d", step, kind, event_count[kind], expected[kind]));
      event_count[kind] = 0;
    end
  endtask

  task automatic expect_opens(input int open0, input int open1, input string step);
    check(open_count[0] == open0 && open_count[1] == open1,
          $sformatf("%s: opens %0d %0d", step, open_count[0], open_count[1]));
    open_count = '{0, 0};
  endtask

  task automatic expect_slot(input int slot, input bit valid, input int line, input bit complete);
    check(slot_valid[slot] == valid, $sformatf("slot %0d valid %0b", slot, slot_valid[slot]));
    if (valid) begin
      check(int'(slot_line[slot]) == line, $sformatf("slot %0d line %0d", slot, slot_line[slot]));
      check(slot_complete[slot] == complete, $sformatf("slot %0d complete %0b", slot, slot_complete[slot]));
    end
  endtask

  task automatic expect_timestamp(input int slot, input logic [31:0] value);
    check(timestamps.size() == 1, $sformatf("%0d timestamps passed", timestamps.size()));
    if (timestamps.size() == 1) begin
      check(timestamps[0] == {1'(slot), value}, $sformatf("timestamp %h", timestamps[0]));
    end
    timestamps.delete();
  endtask

  // slice bytes [first, last) of a line, read back through the slice buffer
  task automatic expect_memory(input int bank, input int line, input int first, input int last);
    for (int word = first / 8; word <= (last - 1) / 8; word++) begin
      @(negedge clk);
      rd_en   = 1'b1;
      rd_bank = 1'(bank);
      rd_addr = 9'(word);
      @(negedge clk);
      rd_en = 1'b0;
      repeat (2) @(negedge clk);
      check(rd_valid, "read valid");
      for (int lane = 0; lane < 8; lane++) begin
        int index = word * 8 + lane;
        if (index >= first && index < last) begin
          check(rd_data[lane*8 +: 8] == content(line, index), $sformatf("bank %0d byte %0d read", bank, index));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Pacer model
  // --------------------------------------------------------------------------

  task automatic free_slot(input int slot);
    @(negedge clk);
    slot_free[slot] = 1'b1;
    @(negedge clk);
    slot_free = 2'b00;
  endtask

  // frees the slot holding the next line, decoded or lost, and moves on
  task automatic release_line();
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_valid[slot] && slot_line[slot] == next_line) begin
        free_slot(slot);
      end
    end
    next_line = 11'((int'(next_line) + 1) % int'(active_lines));
  endtask

  // pacer actions in parallel with a frame
  event wait_started;
  event loss_started;
  event reopen_started;
  event reset_started;
  int   low_cycles;

  always @(wait_started) begin
    low_cycles = 0;
    while (tready) @(negedge clk);
    repeat (40) begin
      @(negedge clk);
      low_cycles += int'(!tready);
    end
    check(low_cycles == 40, "ready held low while waiting");
    check(written == 0, "nothing written while waiting");
    release_line();
  end

  // frees the slot of hold_line once the stream has waited 40 cycles
  event hold_started;
  int   hold_line;

  always @(hold_started) begin
    low_cycles = 0;
    while (tready) @(negedge clk);
    repeat (40) begin
      @(negedge clk);
      low_cycles += int'(!tready);
    end
    check(low_cycles == 40, $sformatf("ready held low while line %0d waits", hold_line));
    check(written == 0, "nothing written while waiting");
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_valid[slot] && int'(slot_line[slot]) == hold_line) begin
        free_slot(slot);
      end
    end
  end

  // cycles in which an offered beat is not taken
  int stall_cycles = 0;

  always @(posedge clk) begin
    stall_cycles += int'(tvalid && !tready);
  end

  always @(loss_started) begin
    repeat (20) @(negedge clk);
    release_line();
  end

  always @(reopen_started) begin
    @(negedge clk);
    while (!(u_listener.decide && u_listener.open_now)) @(negedge clk);
    slot_free[0] = 1'b1;
    repeat (2) @(negedge clk);
    slot_free = 2'b00;
  end

  always @(reset_started) begin
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!tready, "ready in reset");
    check(slot_valid == 2'b00, "slots cleared by reset");
    rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  logic [7:0] frame[$];

  task automatic build(input int line, input int offset, input int slice_length, input int length,
                       input bit tag = 1'b0, input logic [31:0] timestamp = '0, input bit tv = 1'b0,
                       input logic [63:0] stream_id = STREAM_ID, input logic [15:0] ethertype = 16'h22F0,
                       input logic [7:0] subtype = 8'h03, input logic [7:0] version = 8'h80,
                       input int stream_length = -1);
    int data_length = (stream_length < 0) ? length + 8 : stream_length;
    frame.delete();
    repeat (6) frame.push_back(8'h01);
    repeat (6) frame.push_back(8'h02);
    if (tag) begin
      frame.push_back(8'h81);
      frame.push_back(8'h00);
      frame.push_back(8'h20);
      frame.push_back(8'h05);
    end
    frame.push_back(ethertype[15:8]);
    frame.push_back(ethertype[7:0]);
    frame.push_back(subtype);
    frame.push_back(version | 8'(tv));
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    for (int i = 7; i >= 0; i--) frame.push_back(stream_id[i*8 +: 8]);
    for (int i = 3; i >= 0; i--) frame.push_back(timestamp[i*8 +: 8]);
    repeat (4) frame.push_back(8'h00);
    frame.push_back(8'(data_length >> 8));
    frame.push_back(8'(data_length));
    repeat (2) frame.push_back(8'h00);
    frame.push_back(8'(line >> 8));
    frame.push_back(8'(line));
    frame.push_back(8'(offset >> 8));
    frame.push_back(8'(offset));
    frame.push_back(8'(slice_length >> 8));
    frame.push_back(8'(slice_length));
    frame.push_back(8'h00);
    frame.push_back(8'h01);
    for (int i = 0; i < length; i++) frame.push_back(content(line, offset + i));
    while (frame.size() < 60) frame.push_back(8'h00);
  endtask

  // offers the frame, cut to size bytes when size is given
  task automatic send(input int size = -1);
    int total = (size < 0) ? frame.size() : size;
    int beats = (total + 3) / 4;
    for (int beat = 0; beat < beats; beat++) begin
      tdata = '0;
      tkeep = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (beat * 4 + lane < total) begin
          tdata[lane*8 +: 8] = frame[beat * 4 + lane];
          tkeep[lane]        = 1'b1;
        end
      end
      tlast  = beat == beats - 1;
      tvalid = 1'b1;
      while (!tready) @(negedge clk);
      @(negedge clk);
    end
    tvalid = 1'b0;
    tlast  = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // one fragment, with the bank it must be written to (-1 for none)
  task automatic fragment(input int line, input int offset, input int slice_length, input int length,
                          input int bank, input bit tag = 1'b0, input logic [31:0] timestamp = '0,
                          input bit tv = 1'b0, input int size = -1);
    int header = tag ? 50 : 46;
    int bytes = length;
    build(line, offset, slice_length, length, tag, timestamp, tv);
    expect_bank  = bank;
    expect_line  = line;
    expect_first = offset;
    expect_end   = offset + length;
    written      = 0;
    send(size);
    if (size >= 0) bytes = (size - header < length) ? size - header : length;
    if (bytes < 0 || bank < 0) bytes = 0;
    check(written == bytes, $sformatf("line %0d offset %0d: %0d bytes written, expected %0d",
                                      line, offset, written, bytes));
    expect_bank = -1;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // no beat is taken before a configuration
  task automatic test_startup();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    tvalid = 1'b1;
    repeat (8) @(negedge clk);
    check(!tready, "ready before configuration");
    tvalid = 1'b0;
    cfg_valid = 1'b1;
    repeat (2) @(negedge clk);
    check(tready, "ready after configuration");
  endtask

  // two fragments, the second tagged and ending mid-word
  task automatic test_two_fragments();
    fragment(0, 0, 201, 128, 0, 1'b0, 32'hA0A0_0001, 1'b1);
    expect_slot(0, 1'b1, 0, 1'b0);
    fragment(0, 128, 201, 73, 0, 1'b1, 32'hB0B0_0002, 1'b1);
    expect_slot(0, 1'b1, 0, 1'b1);
    expect_events('{2, 0, 0, 0, 0, 0}, "line 0");
    expect_opens(1, 0, "line 0");
    expect_timestamp(0, 32'hA0A0_0001);
    expect_memory(0, 0, 0, 201);
  endtask

  // duplicate of a complete slice
  task automatic test_duplicate();
    fragment(0, 0, 201, 128, -1);
    expect_events('{0, 0, 0, 0, 1, 0}, "duplicate");
  endtask

  // foreign frames
  task automatic test_foreign();
    build(1, 0, 128, 64, 1'b1, '0, 1'b0, STREAM_ID ^ 64'h1);
    send();
    build(1, 0, 128, 64, 1'b0, '0, 1'b0, STREAM_ID ^ 64'h0100_0000_0000_0000);
    send();
    build(1, 0, 128, 64, 1'b0, '0, 1'b0, STREAM_ID ^ 64'h0000_0000_0100_0000);
    send();
    build(1, 0, 128, 64, 1'b0, '0, 1'b0, STREAM_ID, 16'h0800);
    send();
    build(1, 0, 128, 64, 1'b0, '0, 1'b0, STREAM_ID, 16'h22F0, 8'h02);
    send();
    build(1, 0, 128, 64, 1'b0, '0, 1'b0, STREAM_ID, 16'h22F0, 8'h03, 8'h00);
    send();
    build(1, 0, 128, 64, 1'b0, '0, 1'b0, STREAM_ID, 16'h22F0, 8'h03, 8'h90);
    send();
    build(1, 0, 128, 64);
    send(25);
    expect_events('{0, 8, 0, 0, 0, 0}, "foreign");
  endtask

  // out of order, the first fragment tiny and padded
  task automatic test_out_of_order();
    fragment(1, 128, 130, 2, 1);
    expect_slot(1, 1'b1, 1, 1'b0);
    fragment(1, 0, 130, 128, 1, 1'b1, 32'hC0C0_0003, 1'b1);
    expect_slot(1, 1'b1, 1, 1'b1);
    expect_events('{2, 0, 0, 0, 0, 0}, "line 1");
    expect_opens(0, 1, "line 1");
    expect_timestamp(1, 32'hC0C0_0003);
    expect_memory(1, 1, 0, 130);
  endtask

  // malformed fragments write nothing
  task automatic test_malformed();
    fragment(2, 32, 256, 64, -1);
    build(2, 0, 256, 0, 1'b0, '0, 1'b0, STREAM_ID, 16'h22F0, 8'h03, 8'h80, 8);
    send();
    fragment(16, 0, 256, 64, -1);
    fragment(2, 0, 4081, 64, -1);
    fragment(2, 0, 0, 64, -1);
    fragment(2, 192, 256, 128, -1);
    fragment(2, 0, 256, 100, -1);
    fragment(0, 0, 300, 64, -1);
    fragment(2, 0, 256, 64, -1, 1'b0, '0, 1'b0, 40);
    fragment(2, 0, 256, 64, -1, 1'b0, '0, 1'b0, 46);
    fragment(2, 0, 256, 64, -1, 1'b0, '0, 1'b0, 30);
    expect_events('{0, 0, 0, 0, 0, 11}, "malformed");
  endtask

  // two lines ahead of the newer held line
  task automatic test_ahead();
    fragment(3, 0, 64, 64, -1);
    expect_events('{0, 0, 0, 1, 0, 0}, "ahead");
  endtask

  // the next line waits with ready low until the older slot is freed
  task automatic test_wait_for_slot();
    -> wait_started;
    fragment(2, 0, 256, 128, 0, 1'b0, 32'hD0D0_0004, 1'b1);
    expect_slot(0, 1'b1, 2, 1'b0);
    expect_events('{1, 0, 0, 0, 0, 0}, "wait");
    expect_opens(1, 0, "wait");
    expect_timestamp(0, 32'hD0D0_0004);
    expect_memory(0, 2, 0, 128);
  endtask

  // older incomplete slice lost at once
  task automatic test_lost_at_once();
    release_line();
    fragment(3, 0, 64, 64, 1);
    expect_slot(1, 1'b1, 3, 1'b1);
    fragment(4, 0, 128, 64, 0);
    expect_slot(0, 1'b1, 4, 1'b0);
    expect_events('{2, 0, 0, 0, 0, 0}, "lost at once");
    expect_opens(1, 1, "lost at once");
  endtask

  // behind the next line, far ahead of it, and behind the older held line
  task automatic test_stale();
    fragment(1, 0, 130, 128, -1);
    fragment(2, 0, 256, 128, -1);
    fragment(12, 0, 64, 64, -1);
    expect_events('{0, 0, 3, 0, 0, 0}, "stale");
  endtask

  // a unit that arrives twice is written twice
  task automatic test_merge();
    fragment(4, 0, 128, 64, 0);
    expect_slot(0, 1'b1, 4, 1'b0);
    fragment(4, 64, 128, 64, 0);
    expect_slot(0, 1'b1, 4, 1'b1);
    expect_events('{2, 0, 0, 0, 0, 0}, "merge");
    expect_memory(0, 4, 0, 128);
  endtask

  // a short frame writes its bytes but sets no arrival bits
  task automatic test_short_frame();
    release_line();
    release_line();
    fragment(5, 0, 256, 128, 1, 1'b0, 32'hE0E0_0005, 1'b1, 97);
    fragment(5, 0, 256, 128, 1, 1'b0, 32'hE0E0_0005, 1'b1, 96);
    fragment(5, 128, 256, 128, 1, 1'b1, 32'hF0F0_0006, 1'b1);
    expect_slot(1, 1'b1, 5, 1'b0);
    fragment(5, 0, 256, 128, 1);
    expect_slot(1, 1'b1, 5, 1'b1);
    expect_events('{2, 0, 0, 0, 0, 2}, "short");
    expect_timestamp(1, 32'hF0F0_0006);
    expect_memory(1, 5, 0, 256);
  endtask

  // slot lost while its fragment arrives
  task automatic test_lost_during_fragment();
    release_line();
    release_line();
    fragment(6, 0, 256, 64, 0);
    -> loss_started;
    fragment(6, 64, 256, 128, 0);
    expect_slot(0, 1'b0, 6, 1'b0);
    expect_events('{1, 0, 1, 0, 0, 0}, "lost during fragment");
  endtask

  // frees in the cycle that the slot is reopened and the next
  task automatic test_free_and_open();
    fragment(7, 0, 128, 64, 0);
    fragment(8, 0, 64, 64, 1);
    -> reopen_started;
    fragment(9, 0, 64, 64, 0);
    expect_slot(0, 1'b1, 9, 1'b1);
    expect_events('{3, 0, 0, 0, 0, 0}, "free and open");
    expect_opens(3, 2, "free and open");
  endtask

  // line numbers wrap at the frame
  task automatic test_wrap();
    free_slot(0);
    free_slot(1);
    next_line = 11'd14;
    fragment(15, 0, 128, 64, 0);
    fragment(0, 0, 128, 64, 1);
    fragment(1, 0, 64, 64, 0);
    expect_slot(0, 1'b1, 1, 1'b1);
    fragment(2, 0, 64, 64, 1);
    expect_slot(1, 1'b1, 2, 1'b1);
    fragment(6, 0, 64, 64, -1);
    fragment(5, 0, 64, 64, -1);
    expect_events('{4, 0, 1, 1, 0, 0}, "wrap");
  endtask

  // core reset in mid-frame
  task automatic test_core_reset();
    build(2, 0, 256, 128);
    -> reset_started;
    send();
    next_line = 11'd0;
    fragment(0, 0, 64, 64, 0);
    expect_slot(0, 1'b1, 0, 1'b1);
    expect_events('{1, 1, 0, 0, 0, 0}, "reset");
  endtask

  // odd line count, where the back half is the larger
  task automatic test_odd_lines();
    free_slot(0);
    active_lines = 11'd15;
    next_line    = 11'd8;
    fragment(0, 0, 64, 64, -1);
    fragment(14, 0, 64, 64, 0);
    expect_slot(0, 1'b1, 14, 1'b1);
    expect_events('{1, 0, 1, 0, 0, 0}, "odd line count");
  endtask

  // The first fragment of line 3 trails line 4's. It is dropped as ahead
  // while line 2 is held, and as stale once only line 4 is, so line 3 gets
  // nothing. Line 2's second fragment after line 4's first is merged.
  task automatic test_fragment_order();
    free_slot(0);
    open_count   = '{0, 0};
    active_lines = 11'd16;
    next_line    = 11'd2;
    fragment(2, 0, 128, 64, 0);
    fragment(4, 0, 128, 64, 1);
    fragment(2, 64, 128, 64, 0);
    expect_slot(0, 1'b1, 2, 1'b1);
    fragment(3, 0, 128, 64, -1);
    expect_events('{3, 0, 0, 1, 0, 0}, "line 3 between held lines 2 and 4");
    release_line();
    fragment(3, 64, 128, 64, -1);
    expect_events('{0, 0, 1, 0, 0, 0}, "line 3 behind held line 4");
    fragment(4, 64, 128, 64, 1);
    expect_slot(1, 1'b1, 4, 1'b1);
    expect_events('{1, 0, 0, 0, 0, 0}, "line 4 completed");
    expect_opens(1, 1, "fragment order");
  endtask

  // A fragment A/2 (rounded down) or more lines ahead of the next line is
  // stale and never waits. Each case is shown at the smallest line count
  // where it still waits for a slot.
  task automatic test_short_frames();
    // four lines: N and N + 1 held, N + 2 stale
    free_slot(0);
    free_slot(1);
    active_lines = 11'd4;
    next_line    = 11'd0;
    fragment(0, 0, 64, 64, 0);
    fragment(1, 0, 64, 64, 1);
    stall_cycles = 0;
    fragment(2, 0, 64, 64, -1);
    check(stall_cycles == 0, $sformatf("four lines: line 2 waited %0d cycles", stall_cycles));
    expect_events('{2, 0, 1, 0, 0, 0}, "four lines");

    // N decoded, N + 1 and N + 2 held: N + 3 stale at six lines, waits at eight
    free_slot(0);
    free_slot(1);
    active_lines = 11'd6;
    next_line    = 11'd1;
    fragment(2, 0, 64, 64, 0);
    fragment(3, 0, 64, 64, 1);
    stall_cycles = 0;
    fragment(4, 0, 64, 64, -1);
    check(stall_cycles == 0, $sformatf("six lines: line 4 waited %0d cycles", stall_cycles));
    expect_events('{2, 0, 1, 0, 0, 0}, "six lines");
    active_lines = 11'd8;
    hold_line    = 2;
    -> hold_started;
    fragment(4, 0, 64, 64, 0);
    expect_slot(0, 1'b1, 4, 1'b1);
    expect_events('{1, 0, 0, 0, 0, 0}, "eight lines, N decoded");

    // before any output, N and N + 1 decoded and N + 2 and N + 3 held:
    // N + 4 stale at eight lines, waits at ten
    free_slot(0);
    free_slot(1);
    next_line = 11'd0;
    fragment(2, 0, 64, 64, 0);
    fragment(3, 0, 64, 64, 1);
    stall_cycles = 0;
    fragment(4, 0, 64, 64, -1);
    check(stall_cycles == 0, $sformatf("eight lines: line 4 waited %0d cycles", stall_cycles));
    expect_events('{2, 0, 1, 0, 0, 0}, "eight lines, N and N + 1 decoded");
    active_lines = 11'd10;
    hold_line    = 2;
    -> hold_started;
    fragment(4, 0, 64, 64, 0);
    expect_slot(0, 1'b1, 4, 1'b1);
    expect_events('{1, 0, 0, 0, 0, 0}, "ten lines");
  endtask

  initial begin
    #1ms;
    $display("FAIL listener_tb, timeout");
    $finish;
  end

  initial begin
    test_startup();
    test_two_fragments();
    test_duplicate();
    test_foreign();
    test_out_of_order();
    test_malformed();
    test_ahead();
    test_wait_for_slot();
    test_lost_at_once();
    test_stale();
    test_merge();
    test_short_frame();
    test_lost_during_fragment();
    test_free_and_open();
    test_wrap();
    test_core_reset();
    test_odd_lines();
    test_fragment_order();
    test_short_frames();
    if (errors == 0) begin
      $display("PASS listener_tb");
    end else begin
      $display("FAIL listener_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
