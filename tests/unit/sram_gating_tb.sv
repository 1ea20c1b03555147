// ----------------------------------------------------------------------------
// sram_gating_tb.sv : unit testbench of the gated sky130 SRAM wrapper
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_gating_tb;

  localparam int      WORDS      = 512;
  localparam realtime HALF       = 5.0;
  localparam int      MAX_ERRORS = 20;

  // --------------------------------------------------------------------------
  // Clock, reset and the wrapper
  // --------------------------------------------------------------------------

  logic        clk   = 1'b0;
  logic        rst_n = 1'b1;
  logic        req   = 1'b0;
  logic        we    = 1'b0;
  logic [3:0]  wmask = '0;
  logic [8:0]  addr  = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;

  // The cycle count and the edge times are set before clk moves, so that the
  // checks on the macro clock never race the clock process.
  int      cycle;
  realtime rise_time = -1.0;
  realtime fall_time = -1.0;

  initial forever begin
    #HALF;
    cycle++;
    rise_time = $realtime;
    clk       = 1'b1;
    #HALF;
    fall_time = $realtime;
    clk       = 1'b0;
  end

  sram_512x32 u_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (req),
    .we    (we),
    .wmask (wmask),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int errors;
  bit checking;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [3:0]  mask;
    logic [8:0]  address;
    logic [31:0] data;
  } request_t;

  logic [31:0] memory [WORDS];

  request_t    registered;
  int          registered_cycle;
  bit          reading;
  logic [31:0] read_word;
  int          read_cycle;
  logic [8:0]  read_address;
  bit          check_due;
  logic [31:0] check_word;
  int          check_cycle;
  logic [8:0]  check_address;
  bit          edge_due;
  int          requests;
  int          reads_checked;
  int          edges_expected;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] mask);
    logic [31:0] word = old;
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) word[8*b +: 8] = data[8*b +: 8];
    end
    return word;
  endfunction

  // A request of cycle k is registered at the edge that ends k, the macro
  // is clocked at the edge that ends k+1, and rdata is captured at the edge
  // that ends k+2.
  always @(posedge clk) begin
    check_due     = reading;
    check_word    = read_word;
    check_cycle   = read_cycle;
    check_address = read_address;

    edge_due = registered.valid;
    reading  = 1'b0;
    if (registered.valid) begin
      edges_expected++;
      if (registered.write) begin
        memory[registered.address] = merge(memory[registered.address], registered.data,
                                           registered.mask);
      end else begin
        reading      = 1'b1;
        read_word    = memory[registered.address];
        read_address = registered.address;
        read_cycle   = registered_cycle;
      end
    end

    registered       = '0;
    registered_cycle = cycle - 1;
    if (rst_n && req) begin
      registered = '{valid: 1'b1, write: we, mask: wmask, address: addr, data: wdata};
      requests++;
    end
  end

  // The core reset is asserted asynchronously, so it drops the registered
  // request and a read waiting for capture at once. Whether it also clears
  // rdata is not specified, so rdata is not checked in a cycle that saw it.
  bit reset_seen;

  always @(negedge rst_n) begin
    registered = '0;
    reading    = 1'b0;
    reset_seen = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Macro clock edges
  // --------------------------------------------------------------------------

  int clk0_rises;
  int clk0_rises_sampled;
  int clk1_rises;

  always @(posedge u_sram.u_macro.clk0) begin
    clk0_rises++;
    if (checking && $realtime != rise_time) begin
      fail("clk0 rose away from a rising edge of clk");
    end
  end

  always @(negedge u_sram.u_macro.clk0) begin
    if (checking && $realtime != fall_time) begin
      fail("clk0 fell away from a falling edge of clk");
    end
  end

  always @(posedge u_sram.u_macro.clk1) begin
    clk1_rises++;
    if (checking) begin
      fail("clk1 rose");
    end
  end

  // --------------------------------------------------------------------------
  // Checks in the middle of each cycle
  // --------------------------------------------------------------------------

  // Edges are counted from one falling edge of clk to the next, so each
  // window holds exactly the rising edge that starts its cycle.
  logic [31:0] rdata_held;
  bit          hold_known;
  int          edges_seen;

  always @(negedge clk) begin
    edges_seen         = clk0_rises - clk0_rises_sampled;
    clk0_rises_sampled = clk0_rises;

    if (checking) begin
      if ($isunknown(u_sram.u_macro.clk0) || $isunknown(u_sram.u_macro.clk1)) begin
        fail("unknown macro clock");
      end

      // edge count against the registered request
      if (edges_seen != int'(edge_due)) begin
        fail($sformatf("%0d clk0 rising edges, expected %0d (%0s of cycle %0d)",
                       edges_seen, int'(edge_due),
                       edge_due ? "registered request" : "no registered request", cycle - 2));
      end

      // read data three cycles after the request
      if (reset_seen || !rst_n) begin
        hold_known = 1'b0;
      end else if (check_due) begin
        reads_checked++;
        if (rdata !== check_word) begin
          fail($sformatf("read of cycle %0d at word %0d gave %h, expected %h",
                         check_cycle, check_address, rdata, check_word));
        end
      end else if (hold_known && rdata !== rdata_held) begin
        fail($sformatf("rdata changed to %h with no read due", rdata));
      end
    end

    rdata_held = rdata;
    hold_known = rst_n && !reset_seen;
    reset_seen = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Every input moves on the falling edge of clk, which gives a request its
  // whole cycle around the rising edge that samples it.
  task automatic idle(input int cycles, input bit noise = 1'b1);
    repeat (cycles) begin
      @(negedge clk);
      req = 1'b0;
      if (noise) begin
        we    = 1'($urandom);
        wmask = 4'($urandom);
        addr  = 9'($urandom);
        wdata = $urandom;
      end
    end
  endtask

  task automatic issue_write(input int address, input logic [31:0] data,
                             input logic [3:0] mask = 4'hf);
    @(negedge clk);
    req   = 1'b1;
    we    = 1'b1;
    wmask = mask;
    addr  = 9'(address);
    wdata = data;
  endtask

  // The mask and data of a read are random, since the macro must ignore them.
  task automatic issue_read(input int address);
    @(negedge clk);
    req   = 1'b1;
    we    = 1'b0;
    wmask = 4'($urandom);
    addr  = 9'(address);
    wdata = $urandom;
  endtask

  task automatic random_request(input int address_range);
    if (1'($urandom)) begin
      issue_write($urandom_range(address_range - 1), $urandom, 4'($urandom));
    end else begin
      issue_read($urandom_range(address_range - 1));
    end
  endtask

  // A request in cycle k meets a core reset asserted 2 ns after the clock
  // edge that is phase half cycles past the falling edge of k. Requests are
  // held during the reset, and the first cycle after its release reads the
  // word and writes it again.
  task automatic reset_during(input bit write_first, input int address, input int phase);
    logic [31:0] data = $urandom;

    if (write_first) issue_write(address, data, 4'($urandom_range(1, 15)));
    else issue_read(address);
    fork
      begin
        repeat (phase) @(clk);
        #2;
        rst_n = 1'b0;
      end
      idle(1);
    join

    repeat (3) begin
      @(negedge clk);
      req   = 1'b1;
      we    = 1'($urandom);
      wmask = 4'($urandom);
      addr  = 9'($urandom);
      wdata = $urandom;
    end

    // release just after a rising edge, as the reset synchronizer does
    @(posedge clk);
    #1;
    rst_n = 1'b1;

    issue_read(address);
    issue_write(address, ~data, 4'($urandom));
    issue_read(address);
    idle(4);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // the reset falls after time 0 so that every flop sees its edge
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    #1;
    checking = 1'b1;

    // idle after reset, with the other inputs moving
    idle(20);

    // back-to-back writes of every word, then back-to-back reads
    for (int w = 0; w < WORDS; w++) issue_write(w, $urandom);
    for (int w = 0; w < WORDS; w++) issue_read(w);
    idle(8);

    // isolated reads and writes
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0) issue_read($urandom_range(WORDS - 1));
      else issue_write($urandom_range(WORDS - 1), $urandom, 4'($urandom));
      idle($urandom_range(1, 6));
    end

    // write then read of one word, every mask, with gaps of 0 to 3 cycles
    for (int mask = 0; mask < 16; mask++) begin
      for (int gap = 0; gap < 4; gap++) begin
        int w;
        w = $urandom_range(WORDS - 1);
        issue_write(w, $urandom);
        issue_write(w, $urandom, 4'(mask));
        idle(gap, 1'b0);
        issue_read(w);
        idle(3);
      end
    end

    // alternating reads and writes back to back
    for (int i = 0; i < 64; i++) begin
      if (i % 2 == 0) issue_write(i % 8, $urandom, 4'($urandom));
      else issue_read((i + 3) % 8);
    end
    idle(5);

    // long idle stretch
    idle(200);

    // Core reset at each point of a read and of a write: in the request
    // cycle k, then in the high and low phases of k+1 (request registered),
    // k+2 (macro clocked) and k+3 (read data due).
    for (int phase = 0; phase < 7; phase++) begin
      reset_during(1'b0, 100 + phase, phase);
      reset_during(1'b1, 200 + phase, phase);
    end

    // random traffic on eight words at several loads, then a reset in it
    for (int load = 10; load <= 100; load += 30) begin
      for (int i = 0; i < 400; i++) begin
        if ($urandom_range(99) < load) random_request(8);
        else idle(1);
      end
      idle(3);
    end
    reset_during(1'b1, 3, 3);
    for (int i = 0; i < 400; i++) begin
      if (1'($urandom)) random_request(8);
      else idle(1);
    end

    idle(50);
    checking = 1'b0;

    $display("%0d requests, %0d reads checked, %0d clk0 rising edges (%0d expected), %0d clk1",
             requests, reads_checked, clk0_rises, edges_expected, clk1_rises);
    if (errors != 0) begin
      $fatal(1, "FAIL sram_gating_tb, %0d errors", errors);
    end
    $display("PASS sram_gating_tb, %0d requests, %0d clk0 edges", requests, clk0_rises);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL sram_gating_tb, time-out");
  end

endmodule
