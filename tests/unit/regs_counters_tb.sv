// ----------------------------------------------------------------------------
// regs_counters_tb.sv : event counters counted through their upper bits
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module regs_counters_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and the unit
  // --------------------------------------------------------------------------

  logic fabric_clk   = 1'b0;
  logic core_clk     = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_rst_n   = 1'b0;
  logic core_rst_n_sync;

  always #10.0 fabric_clk = !fabric_clk;
  always #6.6665 core_clk = !core_clk;

  logic            ahb_hsel   = 1'b0;
  logic [11:0]     ahb_haddr  = '0;
  logic [1:0]      ahb_htrans = '0;
  logic [31:0]     ahb_hrdata;
  logic            ahb_hreadyout;
  logic            ahb_hresp;
  logic            irq;
  logic            cfg_valid;
  logic [63:0]     cfg_stream_id;
  logic [10:0]     cfg_active_lines;
  logic [31:0]     cfg_pres_offset;
  logic [31:0]     cfg_lead_limit;
  logic [23:0]     cfg_window;
  logic [5:0][7:0] cfg_gain;
  logic [9:0]      events = '0;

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
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .frame_boundary   (1'b1),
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
    .period_estimate  (24'd0)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  localparam logic [11:0] FRAG_COUNT = 12'h040;

  int               errors = 0;
  int               reads  = 0;
  logic [9:0][15:0] expected_count = '0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // one read with its wait state
  task automatic read_word(input logic [11:0] address, output logic [31:0] value);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) @(negedge fabric_clk);
    check(!ahb_hresp, "hresp is not OKAY");
    value = ahb_hrdata;
  endtask

  // Waits for two whole snapshot handshakes, then reads all five count words.
  task automatic expect_counts(input string stage);
    logic [31:0] value;
    logic [31:0] expected;
    repeat (50) @(negedge core_clk);
    for (int word = 0; word < 5; word++) begin
      expected = {expected_count[2 * word + 1], expected_count[2 * word]};
      read_word(FRAG_COUNT + 12'(4 * word), value);
      reads++;
      check(value == expected, $sformatf("%s: count word 0x%03h read 0x%08h, expected 0x%08h",
                                         stage, FRAG_COUNT + 12'(4 * word), value, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // every counter at once, each for its own number of cycles
  task automatic count_each(input int counts[10]);
    int longest = 0;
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

  // every counter brought to one value
  task automatic count_to(input logic [15:0] value);
    int counts[10];
    foreach (counts[index]) begin
      counts[index] = int'(16'(value - expected_count[index]));
    end
    count_each(counts);
  endtask

  // Counter k takes an event in about (k + 1) of 12 cycles, from a fixed
  // xorshift sequence, so that no two counters see the same pattern.
  task automatic count_mixed(input int cycles);
    logic [31:0] state = 32'h2545_F491;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < 10; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        events[index] = state % 12 <= index;
        if (events[index]) expected_count[index] += 16'd1;
      end
    end
    @(negedge core_clk);
    events = '0;
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    expect_counts("after reset");

    // carry into bit 13
    count_to(16'h1FFF);
    expect_counts("at 0x1FFF");
    count_to(16'h2000);
    expect_counts("at 0x2000");

    // counters apart, so that no event reaches a neighbour's counter unseen
    count_mixed(6000);
    expect_counts("after mixed events");
    for (int index = 1; index < 10; index++) begin
      check(expected_count[index] != expected_count[index - 1], "mixed events left two counters equal");
    end

    // carry into bit 15, upper bits set, and the 16-bit wrap
    count_to(16'h7FFF);
    expect_counts("at 0x7FFF");
    count_to(16'h8000);
    expect_counts("at 0x8000");
    count_to(16'hE000);
    expect_counts("at 0xE000");
    count_to(16'hFFFF);
    expect_counts("at 0xFFFF");
    count_to(16'h0000);
    expect_counts("after the wrap");

    if (errors == 0) begin
      $display("PASS regs_counters_tb, %0d count words checked", reads);
    end else begin
      $display("FAIL regs_counters_tb, %0d of %0d checks failed", errors, reads);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL regs_counters_tb watchdog");
    $finish;
  end

endmodule
