// ----------------------------------------------------------------------------
// regs_tb.sv : unit testbench of the registers and crossings
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module regs_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and the unit
  // --------------------------------------------------------------------------

  logic fabric_clk   = 1'b0;
  logic core_clk     = 1'b0;
  logic fabric_rst_n = 1'b1;
  logic core_rst_n   = 1'b1;
  logic core_rst_n_sync;

  // unrelated periods of 20 ns and 13.333 ns
  always #10.0 fabric_clk = !fabric_clk;
  always #6.6665 core_clk = !core_clk;

  logic            ahb_hsel   = 1'b0;
  logic [11:0]     ahb_haddr  = '0;
  logic [1:0]      ahb_htrans = '0;
  logic            ahb_hwrite = 1'b0;
  logic [2:0]      ahb_hsize  = 3'd2;
  logic [31:0]     ahb_hwdata = '0;
  logic            ahb_hready;
  logic [31:0]     ahb_hrdata;
  logic            ahb_hreadyout;
  logic            ahb_hresp;
  logic            irq;
  logic            frame_boundary = 1'b1;
  logic            cfg_valid;
  logic [63:0]     cfg_stream_id;
  logic [10:0]     cfg_active_lines;
  logic [31:0]     cfg_pres_offset;
  logic [31:0]     cfg_lead_limit;
  logic [23:0]     cfg_window;
  logic [5:0][7:0] cfg_gain;
  logic [9:0]      events = '0;
  logic [23:0]     period_estimate = 24'd0;

  assign ahb_hready = ahb_hreadyout;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  vdec_regs dut (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_n_sync  (core_rst_n_sync),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .frame_boundary   (frame_boundary),
    .cfg_valid        (cfg_valid),
    .cfg_stream_id    (cfg_stream_id),
    .cfg_active_lines (cfg_active_lines),
    .cfg_pres_offset  (cfg_pres_offset),
    .cfg_lead_limit   (cfg_lead_limit),
    .cfg_window       (cfg_window),
    .cfg_gain         (cfg_gain),
    .ev_accepted      (events[0]),
    .ev_foreign       (events[1]),
    .ev_stale         (events[2]),
    .ev_ahead         (events[3]),
    .ev_duplicate     (events[4]),
    .ev_malformed     (events[5]),
    .ev_line_out      (events[6]),
    .ev_line_lost     (events[7]),
    .ev_ts_lead       (events[8]),
    .ev_ts_window     (events[9]),
    .period_estimate  (period_estimate)
  );

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] STREAM_ID_HI = 12'h020;
  localparam logic [11:0] PRES_OFFSET  = 12'h02C;
  localparam logic [11:0] FRAG_COUNT   = 12'h040;
  localparam logic [11:0] PERIOD       = 12'h054;

  localparam logic [31:0] BUSY      = 32'h1;
  localparam logic [31:0] PENDING   = 32'h2;
  localparam logic [31:0] IN_RESET  = 32'h4;
  localparam logic [31:0] COMMITTED = 32'h8;

  int errors;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  typedef enum {IDLE, WRITE, READ, UNSELECTED} kind_t;

  typedef struct {
    kind_t       kind;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] mask;
  } transfer_t;

  transfer_t   queue[$];
  logic [31:0] last_read;

  function automatic transfer_t write_of(input logic [11:0] address, input logic [31:0] data,
                                         input logic [2:0] size = 3'd2);
    return '{WRITE, address, size, data, '0};
  endfunction

  // mask selects the bits that must match
  function automatic transfer_t read_of(input logic [11:0] address, input logic [31:0] data = '0,
                                        input logic [31:0] mask = '0);
    return '{READ, address, 3'd2, data, mask};
  endfunction

  function automatic transfer_t idle_of(input kind_t kind = IDLE);
    return '{kind, 12'h00C, 3'd2, '0, '0};
  endfunction

  // Drives the queue back to back, from a falling edge of fabric_clk.
  task automatic run_bus(input bit aligned = 1'b0);
    transfer_t address_item;
    transfer_t data_item;
    bit        has_address = 1'b0;
    bit        has_data    = 1'b0;
    bit        ready       = 1'b1;

    if (!aligned) @(negedge fabric_clk);
    forever begin
      if (ready) begin
        has_data  = has_address && (address_item.kind inside {WRITE, READ});
        data_item = address_item;
        has_address = queue.size() > 0;
        if (has_address) address_item = queue.pop_front();
      end
      if (!has_address && !has_data) break;

      ahb_hsel   = has_address && address_item.kind != UNSELECTED;
      ahb_htrans = has_address && address_item.kind inside {WRITE, READ, UNSELECTED} ? 2'b10 : 2'b00;
      ahb_hwrite = address_item.kind == WRITE;
      ahb_haddr  = address_item.address;
      ahb_hsize  = address_item.size;
      ahb_hwdata = has_data && data_item.kind == WRITE ? data_item.data : $urandom();

      ready = ahb_hreadyout;
      check(!ahb_hresp, "hresp is not OKAY");
      if (ready && has_data && data_item.kind == READ) begin
        last_read = ahb_hrdata;
        check(((ahb_hrdata ^ data_item.data) & data_item.mask) == 0,
              $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                        data_item.address, ahb_hrdata, data_item.data, data_item.mask));
      end
      @(negedge fabric_clk);
    end

    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    queue.push_back(write_of(address, data));
    run_bus();
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    queue.push_back(read_of(address));
    run_bus();
    value = last_read;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] mask = '1);
    queue.push_back(read_of(address, data, mask));
    run_bus();
  endtask

  // --------------------------------------------------------------------------
  // Configurations by tag
  // --------------------------------------------------------------------------

  // Every field follows from one tag, and tag 0 gives the reset values, so a
  // torn copy shows as fields of different tags.
  function automatic logic [7:0][31:0] config_of(input int tag);
    logic [7:0][31:0] words;
    words[0] = 32'(tag);
    words[1] = 32'(tag * 7);
    words[2] = 32'(1080 + tag);
    words[3] = 32'(tag) * 32'h0101_0001;
    words[4] = 32'(1_000_000 + tag);
    words[5] = 32'(2000 + tag);
    words[6] = {4{8'(16 + tag)}};
    words[7] = {16'd0, {2{8'(16 + tag)}}};
    return words;
  endfunction

  task automatic queue_config(input int tag);
    logic [7:0][31:0] words;
    words = config_of(tag);
    for (int index = 0; index < 8; index++) begin
      queue.push_back(write_of(STREAM_ID_HI + 12'(4 * index), words[index]));
    end
  endtask

  // Two idle reads in a row, because a repeat raises its request only after
  // the core is seen out of reset.
  task automatic wait_commit_idle();
    logic [31:0] status;
    int          idle_reads;
    idle_reads = 0;
    for (int poll = 0; poll < 100 && idle_reads < 2; poll++) begin
      read_reg(STATUS, status);
      idle_reads = (status & (BUSY | PENDING | IN_RESET)) == 0 ? idle_reads + 1 : 0;
    end
    check(idle_reads == 2, "commit never finished");
  endtask

  // --------------------------------------------------------------------------
  // Core-side monitor
  // --------------------------------------------------------------------------

  int timing_tag;
  int identity_tag;
  int copies;

  always @(negedge core_clk) begin
    automatic int tag = int'(cfg_lead_limit) - 1_000_000;
    automatic int id  = int'(cfg_stream_id[63:32]);

    check(cfg_pres_offset == 32'(tag) * 32'h0101_0001 && cfg_window == 24'(2000 + tag) &&
          cfg_gain == {6{8'(16 + tag)}}, $sformatf("torn timing configuration, tag %0d", tag));
    check(cfg_stream_id[31:0] == 32'(id * 7) && cfg_active_lines == 11'(1080 + id),
          $sformatf("torn identity configuration, tag %0d", id));
    if (dut.commit_copy) copies++;
    timing_tag   = tag;
    identity_tag = id;
  end

  int clear_meets_event;

  always @(posedge fabric_clk) begin
    if (dut.irq_set[0] && dut.irq_clear[0]) clear_meets_event++;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  // counts that the snapshot must show
  logic [9:0][15:0] expected_count = '0;

  // one event a cycle for count cycles
  task automatic pulse(input int index, input int count);
    @(negedge core_clk);
    events[index] = 1'b1;
    core_cycles(count);
    events[index] = 1'b0;
    expected_count[index] += 16'(count);
  endtask

  // every counter at once, each for its own number of cycles
  task automatic pulse_all(input int counts[10]);
    int longest;
    longest = 0;
    foreach (counts[index]) begin
      if (counts[index] > longest) longest = counts[index];
    end
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < 10; index++) begin
        events[index] = cycle < counts[index];
      end
    end
    @(negedge core_clk);
    events = '0;
    foreach (counts[index]) begin
      expected_count[index] += 16'(counts[index]);
    end
  endtask

  task automatic expect_counts();
    for (int index = 0; index < 5; index++) begin
      queue.push_back(read_of(FRAG_COUNT + 12'(4 * index),
                              {expected_count[2 * index + 1], expected_count[2 * index]}, '1));
    end
    run_bus();
  endtask

  // enough for two whole snapshot handshakes
  task automatic wait_snapshot();
    core_cycles(50);
  endtask

  // asserted after steps of 7 ns, released on a falling edge
  task automatic fabric_reset(input int steps = 0);
    repeat (steps) #7.0;
    fabric_rst_n = 1'b0;
    fabric_cycles(3);
    fabric_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  int               previous;
  int               outcomes[2];
  logic [7:0][31:0] reset_words;
  int               counts[10];
  logic [15:0]      step;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    errors = 0;
    #1;
    fabric_rst_n = 1'b0;
    core_rst_n   = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    core_cycles(4);

    // access in the first cycle after the fabric reset
    fabric_cycles(2);
    queue.push_back(write_of(PRES_OFFSET, 32'h1234_5678));
    queue.push_back(read_of(PRES_OFFSET, 32'h1234_5678, '1));
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    run_bus(1'b1);

    // reset values, back-to-back reads, writes, idles and unmapped words
    queue.push_back(read_of(ID, 32'h5644_4543, '1));
    queue.push_back(read_of(CTRL, 32'h0, '1));
    queue.push_back(idle_of());
    queue.push_back(read_of(STATUS, 32'h0, '1));
    queue.push_back(read_of(IRQ_STATUS, 32'h0, '1));
    queue.push_back(read_of(IRQ_ENABLE, 32'h0, '1));
    reset_words    = config_of(0);
    reset_words[3] = 32'h1234_5678;
    for (int index = 0; index < 8; index++) begin
      queue.push_back(read_of(STREAM_ID_HI + 12'(4 * index), reset_words[index], '1));
    end
    for (int index = 0; index < 6; index++) begin
      queue.push_back(read_of(FRAG_COUNT + 12'(4 * index), 32'h0, '1));
    end
    queue.push_back(write_of(12'h014, 32'hFFFF_FFFF));
    queue.push_back(write_of(12'h80C, 32'hFFFF_FFFF));
    queue.push_back(write_of(ID, 32'hFFFF_FFFF));
    queue.push_back(idle_of(UNSELECTED));
    queue.push_back(write_of(IRQ_ENABLE, 32'hF));
    queue.push_back(read_of(12'h014, 32'h0, '1));
    queue.push_back(read_of(12'h058, 32'h0, '1));
    queue.push_back(read_of(12'h828, 32'h0, '1));
    queue.push_back(read_of(ID, 32'h5644_4543, '1));
    queue.push_back(read_of(IRQ_ENABLE, 32'hF, '1));
    run_bus();

    // byte and halfword writes, each read straight after
    queue.push_back(write_of(PRES_OFFSET + 12'd0, 32'h0000_00AA, 3'd0));
    queue.push_back(read_of(PRES_OFFSET, 32'h1234_56AA, '1));
    queue.push_back(write_of(PRES_OFFSET + 12'd1, 32'h0000_BB00, 3'd0));
    queue.push_back(write_of(PRES_OFFSET + 12'd2, 32'h00CC_0000, 3'd0));
    queue.push_back(write_of(PRES_OFFSET + 12'd3, 32'hDD00_0000, 3'd0));
    queue.push_back(read_of(PRES_OFFSET, 32'hDDCC_BBAA, '1));
    queue.push_back(write_of(PRES_OFFSET + 12'd2, 32'h9988_0000, 3'd1));
    queue.push_back(read_of(PRES_OFFSET, 32'h9988_BBAA, '1));
    queue.push_back(write_of(PRES_OFFSET + 12'd0, 32'h0000_7766, 3'd1));
    queue.push_back(read_of(PRES_OFFSET, 32'h9988_7766, '1));
    queue.push_back(write_of(12'h02A, 32'hFFFF_0000, 3'd1));
    queue.push_back(read_of(12'h028, 32'h0000_0438, '1));
    run_bus();

    // first commit, interrupt on its acknowledge
    check(!cfg_valid && copies == 0, "configuration applied before any commit");
    queue_config(1);
    queue.push_back(write_of(CTRL, 32'h1));
    queue.push_back(read_of(STATUS, PENDING, '1));
    run_bus();
    wait_commit_idle();
    core_cycles(2);
    check(copies == 1 && cfg_valid && timing_tag == 1 && identity_tag == 1, "first commit not applied");
    expect_reg(IRQ_STATUS, 32'h8, 32'h8);
    check(irq, "irq low with COMMIT_DONE enabled");
    queue.push_back(write_of(IRQ_ENABLE, 32'h7));
    queue.push_back(write_of(IRQ_STATUS, 32'h8));
    queue.push_back(read_of(IRQ_STATUS, 32'h0, 32'h8));
    run_bus();
    fabric_cycles(2);
    check(!irq, "irq high with COMMIT_DONE clear");

    // commit while pending, then shadow writes during the commit
    previous = copies;
    queue_config(2);
    queue.push_back(write_of(CTRL, 32'h1));
    queue.push_back(write_of(CTRL, 32'h1));
    queue.push_back(read_of(STATUS, BUSY | COMMITTED, '1));
    queue_config(3);
    run_bus();
    wait_commit_idle();
    core_cycles(2);
    check(copies == previous + 1 && timing_tag == 2 && identity_tag == 2, "commits not merged or shadow writes leaked");
    queue.push_back(write_of(CTRL, 32'h1));
    run_bus();
    wait_commit_idle();
    core_cycles(2);
    check(copies == previous + 2 && timing_tag == 3 && identity_tag == 3, "later commit not applied");

    // commit while the handshake is busy
    queue.push_back(write_of(CTRL, 32'h1));
    queue.push_back(read_of(STATUS, PENDING | COMMITTED, '1));
    queue.push_back(write_of(CTRL, 32'h1));
    queue.push_back(read_of(STATUS, BUSY | PENDING | COMMITTED, '1));
    run_bus();
    wait_commit_idle();
    core_cycles(2);
    check(copies == previous + 4, "commit made while busy lost");

    // stream ID and line count wait for the frame boundary
    frame_boundary = 1'b0;
    queue_config(4);
    queue.push_back(write_of(CTRL, 32'h1));
    run_bus();
    wait_commit_idle();
    core_cycles(8);
    check(timing_tag == 4 && identity_tag == 3, "identity applied before the frame boundary");
    frame_boundary = 1'b1;
    core_cycles(2);
    check(identity_tag == 4, "identity not applied at the frame boundary");

    // commit during a core reset, shadows written after it still included
    core_rst_n = 1'b0;
    core_cycles(2);
    check(timing_tag == 0 && identity_tag == 0 && !cfg_valid, "core reset values wrong");
    queue.push_back(read_of(STATUS, IN_RESET | COMMITTED, '1));
    queue.push_back(write_of(CTRL, 32'h1));
    run_bus();
    queue_config(5);
    queue.push_back(read_of(STATUS, IN_RESET | COMMITTED | PENDING, '1));
    run_bus();
    fabric_cycles(5);
    expect_reg(STATUS, IN_RESET | COMMITTED | PENDING, '1);
    core_rst_n = 1'b1;
    wait_commit_idle();
    core_cycles(2);
    check(cfg_valid && timing_tag == 5 && identity_tag == 5, "commit made in core reset lost");

    // the repeat after a core reset, applied at once without a frame boundary
    queue_config(6);
    run_bus();
    frame_boundary = 1'b0;
    core_rst_n = 1'b0;
    core_cycles(3);
    core_rst_n = 1'b1;
    core_cycles(2);
    check(!cfg_valid && timing_tag == 0, "configuration kept through core reset");
    wait_commit_idle();
    core_cycles(2);
    check(cfg_valid && timing_tag == 5 && identity_tag == 5, "commit not repeated after core reset");
    frame_boundary = 1'b1;

    // core reset at every point of a commit: the commit is never lost, and
    // a long reset drops the request
    for (int delay = 0; delay < 12; delay++) begin
      queue_config(7 + delay);
      queue.push_back(write_of(CTRL, 32'h1));
      run_bus();
      fabric_cycles(delay);
      core_rst_n = 1'b0;
      if (delay % 2 == 0) begin
        core_cycles(1 + delay % 3);
      end else begin
        fabric_cycles(4);
        expect_reg(STATUS, IN_RESET, IN_RESET | BUSY);
      end
      core_rst_n = 1'b1;
      wait_commit_idle();
      core_cycles(2);
      check(cfg_valid && timing_tag == 7 + delay && identity_tag == 7 + delay,
            $sformatf("commit lost to a core reset %0d cycles after it", delay));
    end

    // fabric reset at every point of a commit: whole copy or none
    outcomes = '{0, 0};
    for (int delay = 0; delay < 12; delay++) begin
      previous = timing_tag;
      queue_config(20 + delay);
      queue.push_back(write_of(CTRL, 32'h1));
      run_bus();
      fabric_reset(delay);
      core_cycles(20);
      check(timing_tag == previous || timing_tag == 20 + delay, "fabric reset changed the configuration");
      outcomes[timing_tag == previous ? 0 : 1]++;
      check(identity_tag == timing_tag, "identity and timing of different commits");
      expect_reg(STATUS, 32'h0, '1);
      expect_reg(PRES_OFFSET, 32'h0, '1);
    end
    check(outcomes[0] > 0 && outcomes[1] > 0, "fabric reset never met a commit in flight");

    // fabric reset after an odd number of commits, then a new commit
    for (int tag = 32; tag < 35; tag++) begin
      queue_config(tag);
      queue.push_back(write_of(CTRL, 32'h1));
      run_bus();
      wait_commit_idle();
    end
    core_cycles(2);
    check(timing_tag == 34, "third commit not applied");
    fabric_reset();
    core_cycles(30);
    check(timing_tag == 34 && identity_tag == 34 && cfg_valid, "core lost its configuration to a fabric reset");
    queue_config(35);
    queue.push_back(write_of(CTRL, 32'h1));
    run_bus();
    wait_commit_idle();
    core_cycles(2);
    check(timing_tag == 35 && identity_tag == 35, "commit after a fabric reset not applied");

    // counters through the snapshot, with one 16-bit wrap
    period_estimate = 24'h0ABCDE;
    write_reg(IRQ_ENABLE, 32'h7);
    for (int index = 0; index < 10; index++) begin
      pulse(index, 2 * index + 1);
    end
    pulse(6, 65536);
    wait_snapshot();
    for (int index = 0; index < 5; index++) begin
      queue.push_back(read_of(FRAG_COUNT + 12'(4 * index), {16'(4 * index + 3), 16'(4 * index + 1)}, '1));
    end
    queue.push_back(read_of(PERIOD, 32'h000A_BCDE, '1));
    queue.push_back(read_of(IRQ_STATUS, 32'h7, 32'h7));
    run_bus();
    check(irq, "irq low with count interrupts enabled");

    // Every bit of every counter is read once as 1 and once as 0, at the
    // small counts plus 16'h5555 and then at their complement. No top-level
    // run counts far enough to set the upper bits.
    for (int index = 0; index < 10; index++) begin
      counts[index] = 'h5555;
    end
    pulse_all(counts);
    wait_snapshot();
    expect_counts();
    for (int index = 0; index < 10; index++) begin
      step          = ~expected_count[index] - expected_count[index];
      counts[index] = int'(step);
    end
    pulse_all(counts);
    wait_snapshot();
    expect_counts();

    // each interrupt from its own counts only
    write_reg(IRQ_STATUS, 32'hF);
    pulse(0, 3);
    pulse(1, 3);
    pulse(6, 3);
    wait_snapshot();
    expect_reg(IRQ_STATUS, 32'h0, '1);
    check(!irq, "irq high with no interrupt status");
    for (int index = 2; index < 10; index++) begin
      if (index == 6) continue;
      write_reg(IRQ_STATUS, 32'hF);
      pulse(index, 1);
      wait_snapshot();
      expect_reg(IRQ_STATUS, index == 7 ? 32'h1 : index >= 8 ? 32'h2 : 32'h4, '1);
    end

    // a clear and a new event in the same cycle leave the bit set
    write_reg(IRQ_STATUS, 32'hF);
    wait_snapshot();
    expect_reg(IRQ_STATUS, 32'h0, '1);
    pulse(7, 1);
    @(negedge fabric_clk);
    while (!(dut.snapshot_copy && dut.snapshot_counts[3][31:16] != dut.status_counts[3][31:16])) begin
      @(negedge fabric_clk);
    end
    queue.push_back(write_of(IRQ_STATUS, 32'h1));
    run_bus(1'b1);
    check(clear_meets_event == 1, "clear did not meet the event");
    expect_reg(IRQ_STATUS, 32'h1, '1);
    write_reg(IRQ_STATUS, 32'h1);
    expect_reg(IRQ_STATUS, 32'h0, '1);

    // core reset: last snapshot kept while in reset, then counters cleared
    core_rst_n = 1'b0;
    core_cycles(10);
    queue.push_back(read_of(STATUS, IN_RESET, IN_RESET));
    queue.push_back(read_of(FRAG_COUNT, {expected_count[1], expected_count[0]}, '1));
    run_bus();
    core_rst_n = 1'b1;
    expected_count = '0;
    wait_snapshot();
    wait_commit_idle();
    expect_counts();

    // fabric reset clears the status copy, which the next snapshot refills
    pulse(0, 2);
    fabric_rst_n = 1'b0;
    fabric_cycles(1);
    check(dut.status_counts == '0 && dut.irq_enable == 4'd0, "fabric reset left status");
    fabric_cycles(2);
    fabric_rst_n = 1'b1;
    wait_snapshot();
    expect_reg(FRAG_COUNT, 32'h0000_0002, '1);

    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $display("regs_tb: %0d checks failed", errors);
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
