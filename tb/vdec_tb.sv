// ----------------------------------------------------------------------------
// vdec_tb.sv : self-checking top-level testbench of vdec
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module vdec_tb;

  import vdec_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period  = 13.333;
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;
  bit   core_started = 0;

  // Both resets are asserted only after the reset synchronizers have
  // settled high. Flops whose clock is gated off in reset then still see a
  // falling reset edge, which is all that a simulator acts on.
  // Scan mode is held until the middle of the first reset so that the
  // synchronizer bypass is exercised, which changes nothing while the reset
  // pin is low.
  logic scan_mode = 1'b1;

  initial begin
    #60.0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #60.0;
    scan_mode    = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts 3.1 ns late so that its edges drift across the
  // core clock's.
  initial begin
    #3.1;
    forever #10.0 fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [31:0] s_axis_tdata  = '0;
  logic [3:0]  s_axis_tkeep  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tready;
  logic [63:0] ptp_time;
  logic [23:0] pix_data;
  logic        pix_valid;
  logic        pix_sol;
  logic        pix_eol;
  logic        pix_sof;
  logic        pix_ready     = 1'b1;
  logic        ahb_hsel      = 1'b0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'd2;
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [3:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  vdec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .ptp_time      (ptp_time),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_sol       (pix_sol),
    .pix_eol       (pix_eol),
    .pix_sof       (pix_sof),
    .pix_ready     (pix_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Protocol monitor
  // ==========================================================================

  int commits_written = 0;

  vdec_tb_monitor u_monitor (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .config_written (commits_written > 0),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_sol        (pix_sol),
    .pix_eol        (pix_eol),
    .pix_sof        (pix_sof),
    .pix_ready      (pix_ready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure and run state
  // ==========================================================================

  string  test_name     = "";
  string  case_name     = "";
  longint cycle         = 0;
  longint watchdog_cycle = 200000;

  bit   failed = 0;
  event halt;

  // The failing process stops here, because the simulation only ends at the
  // end of the time step.
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    end
    failed = 1;
    $finish;
    @(halt);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_CONFIG = 256;
  localparam int MAX_BEATS  = 1 << 17;
  localparam int MAX_FRAMES = 1 << 13;
  localparam int MAX_LINES  = 1 << 10;
  localparam int MAX_PAIRS  = 1 << 19;

  logic [43:0]  config_words  [MAX_CONFIG];
  logic [36:0]  beats         [MAX_BEATS];
  logic [63:0]  frames        [MAX_FRAMES];
  logic [127:0] lines         [MAX_LINES];
  logic [23:0]  pixels        [MAX_PAIRS];
  logic [23:0]  decoded       [MAX_PAIRS];
  logic [31:0]  counts        [8];

  int config_count  = 0;
  int beat_count    = 0;
  int frame_count   = 0;
  int line_count    = 0;
  int pixel_count   = 0;
  int decoded_count = 0;
  int counts_count  = 0;
  int active_lines  = 1080;

  logic [63:0] decoded_hash [MAX_PAIRS / PAIRS];
  int          decoded_lines = 0;

  function automatic string case_file(input string name);
    return {"tests/cases/", case_name, "/", name};
  endfunction

  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(descriptor);
  endtask

  // Every file ends with a word of all ones, and entries past it are left
  // unknown, so the count stops at the first all-ones word.
  task automatic load_case();
    string path;

    path = case_file("config.hex");
    require_file(path);
    $readmemh(path, config_words);
    config_count = MAX_CONFIG;
    for (int i = 0; i < MAX_CONFIG; i++) begin
      if (config_words[i] === '1) begin
        config_count = i;
        break;
      end
    end

    path = case_file("beats.hex");
    require_file(path);
    $readmemh(path, beats);
    beat_count = MAX_BEATS;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (beats[i] === '1) begin
        beat_count = i;
        break;
      end
    end

    path = case_file("frames.hex");
    require_file(path);
    $readmemh(path, frames);
    frame_count = MAX_FRAMES;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      if (frames[i] === '1) begin
        frame_count = i;
        break;
      end
    end

    path = case_file("lines.hex");
    require_file(path);
    $readmemh(path, lines);
    line_count = MAX_LINES;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (lines[i] === '1) begin
        line_count = i;
        break;
      end
    end

    path = case_file("pixels.hex");
    require_file(path);
    $readmemh(path, pixels);
    pixel_count = MAX_PAIRS;
    for (int i = 0; i < MAX_PAIRS; i++) begin
      if (pixels[i] === '1) begin
        pixel_count = i;
        break;
      end
    end

    path = case_file("decoded.hex");
    require_file(path);
    $readmemh(path, decoded);
    decoded_count = MAX_PAIRS;
    for (int i = 0; i < MAX_PAIRS; i++) begin
      if (decoded[i] === '1) begin
        decoded_count = i;
        break;
      end
    end

    path = case_file("counts.hex");
    require_file(path);
    $readmemh(path, counts);
    counts_count = 8;
    for (int i = 0; i < 8; i++) begin
      if (counts[i] === '1) begin
        counts_count = i;
        break;
      end
    end

    // consistency
    if (config_count == MAX_CONFIG || beat_count == MAX_BEATS || frame_count == MAX_FRAMES ||
        line_count == MAX_LINES || pixel_count == MAX_PAIRS || decoded_count == MAX_PAIRS ||
        counts_count == 8) begin
      fail($sformatf("case %s has a file without terminator or larger than the testbench holds", case_name));
    end
    if (config_count == 0 || config_words[config_count - 1][43:32] != REG_CTRL) begin
      fail($sformatf("config.hex of %s does not end with a commit", case_name));
    end
    if (pixel_count != line_count * PAIRS) begin
      fail($sformatf("pixels.hex of %s holds %0d pairs for %0d lines", case_name, pixel_count, line_count));
    end
    if (decoded_count % PAIRS != 0) begin
      fail($sformatf("decoded.hex of %s holds %0d pairs, not whole lines", case_name, decoded_count));
    end
    if (counts_count != 5) begin
      fail($sformatf("counts.hex of %s holds %0d words", case_name, counts_count));
    end

    for (int i = 0; i < config_count; i++) begin
      if (config_words[i][43:32] == REG_ACTIVE_LINES) begin
        active_lines = int'(config_words[i][10:0]);
      end
    end

    // line signatures for comparison by content
    decoded_lines = decoded_count / PAIRS;
    for (int line = 0; line < decoded_lines; line++) begin
      logic [63:0] hash;
      hash = HASH_SEED;
      for (int pair = 0; pair < PAIRS; pair++) begin
        hash = hash_step(hash, decoded[line * PAIRS + pair]);
      end
      decoded_hash[line] = hash;
    end

    $display("case %s: %0d frames, %0d beats, %0d lines out, %0d decoded lines, %0d active lines",
             case_name, frame_count, beat_count, line_count, decoded_lines, active_lines);
  endtask

  // ==========================================================================
  // gPTP time and stream source
  // ==========================================================================

  bit     stream_enable  = 0;
  bit     stream_taken   = 0;
  bit     offer_now      = 0;
  bit     frame_active   = 0;
  int     frame_index    = 0;
  int     beat_index     = 0;
  bit     stream_started = 0;
  longint stall_cycles   = 0;
  longint stall_longest  = 0;

  assign ptp_time = ptp_of_cycle(cycle);

  always @(posedge core_clk) begin
    if (core_started) begin
      cycle <= cycle + 1;
    end
  end

  bit          stream_gaps = 0;
  logic [31:0] gap_lfsr    = 32'h0BAD_CAFE;

  // A frame that a core reset cuts goes on with its next beat, which the
  // listener must take as the first beat of a frame. When no frame is
  // active, the next one is offered at once instead.
  // With stream_gaps set, about one cycle in four offers no beat, and a beat
  // once offered stays until it is taken.
  always @(posedge core_clk) begin : stream_source
    longint next_cycle;
    bit     gap;
    next_cycle = core_started ? cycle + 1 : 0;

    gap_lfsr = {gap_lfsr[30:0], gap_lfsr[31] ^ gap_lfsr[21] ^ gap_lfsr[1] ^ gap_lfsr[0]};
    gap      = stream_gaps && !(s_axis_tvalid && !stream_taken) && gap_lfsr[9:8] == 2'b00;

    if (stream_taken) begin
      if (beats[beat_index][36]) begin
        frame_active = 0;
        frame_index++;
      end else begin
        beat_index++;
      end
    end
    stream_taken = 0;

    if (!frame_active && stream_enable && frame_index < frame_count &&
        (offer_now || next_cycle >= longint'(frames[frame_index][63:32]))) begin
      frame_active = 1;
      offer_now    = 0;
      beat_index   = int'(frames[frame_index][31:0]);
    end

    s_axis_tvalid <= frame_active && !gap;
    if (frame_active && !gap) begin
      {s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= beats[beat_index];
    end else begin
      {s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= '0;
    end
  end

  always @(negedge core_clk) begin
    stream_taken = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);

    // longest wait of an offered beat once the stream has started
    stream_started = stream_started || stream_taken;
    if (stream_started && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0 && core_rst_n === 1'b1) begin
      stall_cycles++;
      if (stall_cycles > stall_longest) begin
        stall_longest = stall_cycles;
      end
    end else begin
      stall_cycles = 0;
    end
  end

  // A net rather than a function, because Verilator cannot split a wait on
  // a function call across its generated files.
  logic stream_done;
  assign stream_done = frame_index >= frame_count && !frame_active;

  function automatic logic [7:0] frame_byte(input int frame, input int offset);
    logic [36:0] beat;
    beat = beats[int'(frames[frame][31:0]) + offset / 4];
    return beat[8 * (offset % 4) +: 8];
  endfunction

  // line number in the payload header, behind an optional 802.1Q tag
  function automatic int frame_line(input int frame);
    int tag;
    tag = {frame_byte(frame, 12), frame_byte(frame, 13)} == 16'h8100 ? 4 : 0;
    return int'({frame_byte(frame, 38 + tag), frame_byte(frame, 39 + tag)});
  endfunction

  // first stream frame of the last video frame
  function automatic int last_video_frame();
    for (int frame = frame_count - 1; frame > 0; frame--) begin
      if (frame_line(frame) < frame_line(frame - 1)) begin
        return frame;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Bench-built frames
  // ==========================================================================

  localparam logic [63:0] BENCH_STREAM_ID = 64'h0011_2233_4455_0001;

  task automatic add_frame(input byte unsigned frame_bytes[$]);
    int length;
    length = frame_bytes.size();
    frames[frame_count] = {32'd0, 32'(beat_count)};
    for (int offset = 0; offset < length; offset += 4) begin
      logic [31:0] data;
      logic [3:0]  keep;
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (offset + lane < length) begin
          data[8 * lane +: 8] = frame_bytes[offset + lane];
          keep[lane]          = 1'b1;
        end
      end
      beats[beat_count] = {offset + 4 >= length, keep, data};
      beat_count++;
    end
    frame_count++;
  endtask

  // One fragment of a slice whose groups all have a bitplane count of zero,
  // so the line decodes to mid-grey with any gains.
  task automatic add_fragment(input logic [63:0] stream_id, input int line, input int offset,
                              input int slice_length, input int data_length, input bit tv,
                              input logic [31:0] timestamp, input int stream_data_length);
    byte unsigned frame_bytes[$];

    // Ethernet header
    for (int i = 0; i < 6; i++) frame_bytes.push_back(8'h01);
    for (int i = 0; i < 6; i++) frame_bytes.push_back(8'h02);
    frame_bytes.push_back(8'h22);
    frame_bytes.push_back(8'hF0);

    // AVTP header
    frame_bytes.push_back(8'h03);
    frame_bytes.push_back({7'b1000000, tv});
    frame_bytes.push_back(8'h00);
    frame_bytes.push_back(8'h00);
    for (int i = 7; i >= 0; i--) frame_bytes.push_back(stream_id[8 * i +: 8]);
    for (int i = 3; i >= 0; i--) frame_bytes.push_back(timestamp[8 * i +: 8]);
    for (int i = 0; i < 4; i++) frame_bytes.push_back(8'h00);
    frame_bytes.push_back(8'(stream_data_length >> 8));
    frame_bytes.push_back(8'(stream_data_length));
    frame_bytes.push_back(8'h00);
    frame_bytes.push_back(8'h00);

    // payload header
    frame_bytes.push_back(8'(line >> 8));
    frame_bytes.push_back(8'(line));
    frame_bytes.push_back(8'(offset >> 8));
    frame_bytes.push_back(8'(offset));
    frame_bytes.push_back(8'(slice_length >> 8));
    frame_bytes.push_back(8'(slice_length));
    frame_bytes.push_back(8'h00);
    frame_bytes.push_back(8'(offset + data_length >= slice_length));

    // slice data and padding
    for (int i = 0; i < data_length; i++) frame_bytes.push_back(8'h00);
    while (frame_bytes.size() < 60) frame_bytes.push_back(8'h00);

    add_frame(frame_bytes);
  endtask

  // ==========================================================================
  // Pixel sink
  // ==========================================================================

  bit         backpressure = 0;
  logic [31:0] ready_lfsr  = 32'h1234_5678;
  int         ready_burst  = 0;

  // Random readiness of about 70%, with an occasional stall of 40 cycles.
  always @(posedge core_clk) begin
    if (backpressure) begin
      ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
      if (ready_burst > 0) begin
        ready_burst--;
        pix_ready <= 1'b0;
      end else if (ready_lfsr[15:6] == 10'd0) begin
        ready_burst = 40;
        pix_ready <= 1'b0;
      end else begin
        pix_ready <= ready_lfsr[7:0] < 8'd180;
      end
    end else begin
      pix_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Pixel checker
  // ==========================================================================

  // Lines are checked in the order of lines.hex, or by content against
  // decoded.hex once a core reset has made the order depend on timing.
  bit     check_content    = 0;
  bit     allow_new_gains  = 0;
  longint gains_done_cycle = -1;
  bit     new_gain_seen    = 0;

  int     order_index      = 0;
  int     pair_index       = 0;
  bit     reset_in_line    = 0;
  longint first_cycle      [MAX_LINES];
  longint last_cycle       [MAX_LINES];
  bit     old_match        = 0;
  bit     new_match        = 0;

  bit     first_valid_seen = 0;
  longint first_valid      = 0;
  longint latency_max      = -1;
  longint latency_lines    = -1;
  longint latency_zeros    = -1;
  longint line_gap_max     = -1;

  int          content_lines = 0;
  logic [63:0] content_hash  = '0;
  logic [63:0] content_hashes [MAX_LINES];
  logic [23:0] line_buffer   [PAIRS];
  int          zero_lines    = 0;

  // Every line sent from coefficients, its own or a repeat, has the same
  // latency from release to its first valid pair, and a line of zeros no
  // more.
  task automatic check_latency(input longint latency, input bit zeros);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency > 48) begin
      fail($sformatf("line %0d: first pair valid %0d cycles after its release", order_index, latency));
    end
    if (zeros) begin
      if (latency > latency_zeros) begin
        latency_zeros = latency;
      end
    end else if (latency_lines < 0) begin
      latency_lines = latency;
    end else if (latency != latency_lines) begin
      fail($sformatf("line %0d: first pair valid %0d cycles after its release, earlier lines %0d",
                     order_index, latency, latency_lines));
    end
    if (latency_lines >= 0 && latency_zeros > latency_lines) begin
      fail($sformatf("a line of zeros took %0d cycles from its release, lines from coefficients %0d",
                     latency_zeros, latency_lines));
    end
  endtask

  task automatic start_ordered_line();
    longint due;
    longint release_cycle;
    logic [31:0] flags;

    if (order_index >= line_count) begin
      fail($sformatf("extra line on the pixel port after the %0d lines expected", line_count));
    end
    flags = lines[order_index][63:32];
    first_cycle[order_index] = cycle;

    // release and latency
    due = cycle_of_ptp(lines[order_index][127:64]);
    if (cycle < due) begin
      fail($sformatf("line %0d (source line %0d) started at cycle %0d, before its presentation time at cycle %0d",
                     order_index, lines[order_index][31:0], cycle, due));
    end
    release_cycle = due;
    if (order_index > 0 && last_cycle[order_index - 1] + 1 > release_cycle) begin
      release_cycle = last_cycle[order_index - 1] + 1;
    end
    check_latency(first_valid - release_cycle, flags[1]);

    // line time within a frame
    if (order_index > 0 && !flags[2] && cycle - first_cycle[order_index - 1] > line_gap_max) begin
      line_gap_max = cycle - first_cycle[order_index - 1];
    end

    old_match = 1;
    new_match = 1;
  endtask

  task automatic check_ordered_pair();
    logic [23:0] expected;
    expected = pixels[order_index * PAIRS + pair_index];
    if (pix_sof !== (pair_index == 0 && lines[order_index][34])) begin
      fail($sformatf("line %0d pair %0d: pix_sof %b", order_index, pair_index, pix_sof));
    end
    if (allow_new_gains) begin
      old_match = old_match && pix_data === expected;
      new_match = new_match && pix_data === PAIR_BLACK;
    end else if (pix_data !== expected) begin
      fail($sformatf("line %0d (source line %0d, flags %0h) pair %0d: pix_data %h, expected %h",
                     order_index, lines[order_index][31:0], lines[order_index][63:32], pair_index,
                     pix_data, expected));
    end
  endtask

  // Slices decoded after the gains commit came back must carry the new gains,
  // and a line never mixes them. Line i decodes only after line i-1 is
  // released, which is after line i-2 ended.
  task automatic end_ordered_line();
    last_cycle[order_index] = cycle;
    if (allow_new_gains) begin
      if (!old_match && !new_match) begin
        fail($sformatf("line %0d matches neither the old-gain nor the new-gain decode", order_index));
      end
      if (new_match) begin
        if (!new_gain_seen) begin
          $display("line %0d is the first with the new gains", order_index);
        end
        new_gain_seen = 1;
      end else if (new_gain_seen) begin
        fail($sformatf("line %0d carries the old gains after a line with the new gains", order_index));
      end else if (gains_done_cycle >= 0 && order_index >= 2 &&
                   last_cycle[order_index - 2] > gains_done_cycle) begin
        fail($sformatf("line %0d decoded after the gains commit (cycle %0d) carries the old gains",
                       order_index, gains_done_cycle));
      end
    end
    order_index++;
  endtask

  task automatic end_content_line();
    bit found;
    found = 0;
    if (content_hash == zero_hash()) begin
      found = 1;
      for (int pair = 0; pair < PAIRS; pair++) begin
        found = found && line_buffer[pair] === PAIR_ZERO;
      end
      if (found) begin
        zero_lines++;
      end
    end
    for (int line = 0; line < decoded_lines && !found; line++) begin
      if (decoded_hash[line] == content_hash) begin
        found = 1;
        for (int pair = 0; pair < PAIRS; pair++) begin
          found = found && line_buffer[pair] === decoded[line * PAIRS + pair];
        end
      end
    end
    if (!found) begin
      fail($sformatf("line %0d after the core reset equals no decoded line of the case", content_lines));
    end
    if (content_lines >= MAX_LINES) begin
      fail("too many lines after the core reset");
    end
    content_hashes[content_lines] = content_hash;
    content_lines++;
  endtask

  function automatic logic [63:0] zero_hash();
    logic [63:0] hash;
    hash = HASH_SEED;
    for (int pair = 0; pair < PAIRS; pair++) begin
      hash = hash_step(hash, PAIR_ZERO);
    end
    return hash;
  endfunction

  always @(negedge core_clk) begin : pixel_checker
    if (!core_started) begin
      pair_index       = 0;
      first_valid_seen = 0;
    end else if (core_rst_n === 1'b1 && pix_valid === 1'b1 && pair_index == 0 && !first_valid_seen) begin
      first_valid_seen = 1;
      first_valid      = cycle;
    end
    if (core_rst_n !== 1'b1 || !core_started) begin
      pair_index       = 0;
      first_valid_seen = 0;
    end else if (pix_valid === 1'b1 && pix_ready === 1'b1 && !$isunknown({pix_sol, pix_eol, pix_sof})) begin
      if (pix_sol !== (pair_index == 0) || pix_eol !== (pair_index == PAIRS - 1)) begin
        fail($sformatf("pair %0d of a line: pix_sol %b pix_eol %b", pair_index, pix_sol, pix_eol));
      end

      if (check_content) begin
        if (pix_sof && !pix_sol) begin
          fail("pix_sof without pix_sol");
        end
        if (pair_index == 0) begin
          content_hash = HASH_SEED;
        end
        line_buffer[pair_index] = pix_data;
        content_hash = hash_step(content_hash, pix_data);
        if (pair_index == PAIRS - 1) begin
          end_content_line();
        end
      end else begin
        if (pair_index == 0) begin
          start_ordered_line();
        end
        check_ordered_pair();
        if (pair_index == PAIRS - 1) begin
          end_ordered_line();
        end
      end

      first_valid_seen = 0;
      pair_index       = pair_index == PAIRS - 1 ? 0 : pair_index + 1;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  ahb_op_t     ahb_queue[$];
  int          ahb_ops_queued = 0;
  int          ahb_ops_done   = 0;
  logic [31:0] ahb_read_value = '0;
  logic        hready_sample  = 1'b1;
  logic [31:0] hrdata_sample  = '0;
  longint      commit_cycle   = -1;

  always @(negedge fabric_clk) begin
    hready_sample = ahb_hreadyout;
    hrdata_sample = ahb_hrdata;
  end

  task automatic ahb_complete(input ahb_op_t op, input int wait_states);
    if (op.kind == OP_READ) begin
      if (wait_states != 1) begin
        fail($sformatf("read of 0x%03h took %0d wait states", op.addr, wait_states));
      end
      if ($isunknown(hrdata_sample)) begin
        fail($sformatf("read of 0x%03h returned %h", op.addr, hrdata_sample));
      end
      ahb_read_value = hrdata_sample;
      if (op.check && (hrdata_sample & op.expect_mask) !== (op.expect_value & op.expect_mask)) begin
        fail($sformatf("read of 0x%03h returned %h, expected %h under mask %h",
                       op.addr, hrdata_sample, op.expect_value, op.expect_mask));
      end
    end else if (op.addr == REG_CTRL && op.data[0]) begin
      commits_written++;
      commit_cycle = cycle;
    end
    ahb_ops_done++;
  endtask

  // Transfers run back to back from the queue. The bus is driven on the
  // falling edge, which is the interface's 10 ns input budget, because some
  // simulators let a flop see what a process wrote on the same edge. A reset
  // entry waits for the bus to drain, asserts fabric_rst_n between edges,
  // and releases it together with the next queued address phase.
  initial begin : ahb_master
    ahb_op_t address_op;
    ahb_op_t data_op;
    ahb_op_t next_op;
    bit      address_valid;
    bit      data_valid;
    bit      idle_selected;
    bit      release_reset;
    bit      pick;
    int      wait_states;

    address_valid = 0;
    data_valid    = 0;
    release_reset = 0;
    wait_states   = 0;
    address_op    = '0;
    data_op       = '0;

    // nothing is judged before the first fabric reset
    wait (fabric_rst_n === 1'b0);
    @(negedge fabric_clk);

    forever begin
      @(posedge fabric_clk);

      // wait state
      if (data_valid && hready_sample !== 1'b1) begin
        if (data_op.kind == OP_WRITE) begin
          fail($sformatf("write of 0x%03h got a wait state", data_op.addr));
        end
        wait_states++;
        if (wait_states > 1) begin
          fail($sformatf("read of 0x%03h took more than one wait state", data_op.addr));
        end
        continue;
      end
      if (!data_valid && hready_sample !== 1'b1) begin
        fail("ahb_hreadyout low with no transfer in its data phase");
      end

      if (data_valid) begin
        ahb_complete(data_op, wait_states);
      end
      data_valid    = address_valid;
      data_op       = address_op;
      wait_states   = 0;
      address_valid = 0;
      idle_selected = 0;

      // next address phase
      pick = 1;
      while (pick && ahb_queue.size() > 0) begin
        pick    = 0;
        next_op = ahb_queue[0];
        case (next_op.kind)
          OP_READ, OP_WRITE: begin
            void'(ahb_queue.pop_front());
            address_valid = 1;
            address_op    = next_op;
          end
          OP_IDLE, OP_SELECTED_IDLE: begin
            void'(ahb_queue.pop_front());
            idle_selected = next_op.kind == OP_SELECTED_IDLE;
            ahb_ops_done++;
          end
          OP_RESET: begin
            if (!data_valid) begin
              void'(ahb_queue.pop_front());
              #2.0;
              fabric_rst_n = 1'b0;
              ahb_hsel     = 1'b0;
              ahb_htrans   = 2'b00;
              ahb_hwrite   = 1'b0;
              repeat (int'(next_op.data)) @(posedge fabric_clk);
              release_reset = 1;
              ahb_ops_done++;
              pick = 1;
            end
          end
          default: begin
            fail("unknown bus operation");
          end
        endcase
      end

      @(negedge fabric_clk);
      if (release_reset) begin
        fabric_rst_n  = 1'b1;
        release_reset = 0;
      end
      ahb_hsel   = address_valid || idle_selected;
      ahb_htrans = address_valid ? 2'b10 : 2'b00;
      ahb_haddr  = address_valid ? address_op.addr : 12'h000;
      ahb_hwrite = address_valid && address_op.kind == OP_WRITE;
      ahb_hsize  = address_valid ? address_op.size : 3'd2;
      ahb_hwdata = (data_valid && data_op.kind == OP_WRITE) ? data_op.data : 32'h0;
    end
  end

  task automatic ahb_push(input ahb_kind_t kind, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] data, input logic [31:0] expect_value,
                          input logic [31:0] expect_mask, input bit check);
    ahb_op_t op;
    op.kind         = kind;
    op.addr         = addr;
    op.size         = size;
    op.data         = data;
    op.expect_value = expect_value;
    op.expect_mask  = expect_mask;
    op.check        = check;
    ahb_queue.push_back(op);
    ahb_ops_queued++;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_push(OP_WRITE, addr, 3'd2, data, '0, '0, 0);
  endtask

  // data sits in the byte lanes that the address selects
  task automatic ahb_write_byte(input logic [11:0] addr, input logic [7:0] data);
    ahb_push(OP_WRITE, addr, 3'd0, {4{data}}, '0, '0, 0);
  endtask

  task automatic ahb_write_half(input logic [11:0] addr, input logic [15:0] data);
    ahb_push(OP_WRITE, addr, 3'd1, {2{data}}, '0, '0, 0);
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    ahb_push(OP_READ, addr, 3'd2, '0, value, mask, 1);
  endtask

  task automatic ahb_idle(input int count, input bit selected = 0);
    for (int i = 0; i < count; i++) begin
      ahb_push(selected ? OP_SELECTED_IDLE : OP_IDLE, '0, 3'd2, '0, '0, '0, 0);
    end
  endtask

  task automatic ahb_fabric_reset(input int cycles);
    ahb_push(OP_RESET, '0, 3'd2, 32'(cycles), '0, '0, 0);
  endtask

  task automatic ahb_wait();
    wait (ahb_ops_done == ahb_ops_queued);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    ahb_push(OP_READ, addr, 3'd2, '0, '0, '0, 0);
    ahb_wait();
    value = ahb_read_value;
  endtask

  // poll until the bits under mask equal value
  task automatic ahb_poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                          input int tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      ahb_read(addr, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("%s: register 0x%03h still reads %h", what, addr, data));
  endtask

  task automatic ahb_commit_wait();
    ahb_poll(REG_STATUS, 32'h3, 32'h0, 200, "commit never completed");
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic release_resets();
    wait (scan_mode === 1'b0);
    ahb_fabric_reset(4);
    ahb_wait();
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    core_started = 1;
    @(posedge core_clk);
  endtask

  task automatic write_config(input bit with_commit);
    for (int i = 0; i < config_count; i++) begin
      if (with_commit || config_words[i][43:32] != REG_CTRL) begin
        ahb_write(config_words[i][43:32], config_words[i][31:0]);
      end
    end
    ahb_wait();
  endtask

  task automatic set_watchdog(input int lines_allowed_cycles);
    longint last_due;
    last_due = 0;
    for (int i = 0; i < line_count; i++) begin
      if (cycle_of_ptp(lines[i][127:64]) > last_due) begin
        last_due = cycle_of_ptp(lines[i][127:64]);
      end
    end
    if (frame_count > 0 && longint'(frames[frame_count - 1][63:32]) > last_due) begin
      last_due = longint'(frames[frame_count - 1][63:32]);
    end
    watchdog_cycle = last_due + 20000 + longint'(lines_allowed_cycles) * line_count;
  endtask

  task automatic wait_lines_and_stream();
    wait (order_index >= line_count && stream_done);
    repeat (3000) @(posedge core_clk);
  endtask

  task automatic check_counts();
    string names[5] = '{"FRAG_COUNT", "DROP_COUNT", "FAULT_COUNT", "LINE_COUNT", "TS_COUNT"};
    logic [31:0] value;
    for (int i = 0; i < 5; i++) begin
      ahb_read(REG_FRAG_COUNT + 12'(4 * i), value);
      if (value !== counts[i]) begin
        fail($sformatf("%s reads %h, expected %h", names[i], value, counts[i]));
      end
    end
  endtask

  task automatic require_no_lost_line();
    logic [31:0] value;
    for (int i = 0; i < line_count; i++) begin
      if (lines[i][33:32] != 2'b00) begin
        fail($sformatf("case %s sends line %0d as a repeat or zeros", case_name, i));
      end
    end
    ahb_read(REG_LINE_COUNT, value);
    if (value[31:16] != 0) begin
      fail($sformatf("%0d lines lost", value[31:16]));
    end
  endtask

  task automatic print_latency();
    if (latency_max < 0) begin
      fail("no line was output to measure the release latency");
    end
    $display("FIGURE release_latency_cycles %0d", latency_max);
  endtask

  task automatic pass();
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // workload, lost, frames, reorder, timestamps, maxslice, stall
  task automatic run_case();
    set_watchdog(0);
    release_resets();
    write_config(1);
    stream_enable = 1;
    wait_lines_and_stream();
    check_counts();
    if (test_name == "workload") begin
      require_no_lost_line();
      if (line_gap_max < 0) begin
        fail("no two lines of one frame to measure the line time");
      end
      $display("FIGURE line_cycles %0d", line_gap_max);
    end
    if (test_name == "stall") begin
      require_no_lost_line();
      if (stall_longest < 32) begin
        fail($sformatf("the stream never waited for a slot (longest wait %0d cycles)", stall_longest));
      end
      $display("stream waited at most %0d cycles for a slot", stall_longest);
    end
    print_latency();
    pass();
  endtask

  task automatic run_backpressure();
    backpressure = 1;
    stream_gaps  = 1;
    set_watchdog(2500);
    release_resets();
    write_config(1);
    stream_enable = 1;
    wait_lines_and_stream();
    check_counts();
    pass();
  endtask

  // Up to six core resets in mid-traffic, each a few cycles later after a
  // snapshot has just brought a new count, so that the resets sweep the
  // phase of the snapshot handshake. They stop before the stream reaches the
  // last video frame. A read during each must return the last snapshot, and
  // a commit during the second stays pending until the core is back. The
  // fabric must repeat the last commit for the stream to be taken again, and
  // the last frame must then decode whole.
  task automatic run_core_reset();
    logic [31:0] count_before;
    logic [31:0] value;
    int last_start;
    int resets;
    int last_sof;

    set_watchdog(0);
    last_start = last_video_frame();
    release_resets();
    write_config(1);
    stream_enable = 1;
    wait (order_index >= 1);
    repeat (300) @(posedge core_clk);

    resets = 0;
    while (resets < 6) begin

      // The first reset cuts a frame eight beats in. Each later one follows
      // a new snapshot with fragments counted since the reset before.
      if (resets == 0) begin
        wait (frame_active && beat_index >= int'(frames[frame_index][31:0]) + 8);
        ahb_read(REG_FRAG_COUNT, count_before);
      end else begin
        ahb_read(REG_FRAG_COUNT, count_before);
        value = count_before;
        while ((value == count_before || value[15:0] == 0) && frame_index + 2 < last_start) begin
          ahb_read(REG_FRAG_COUNT, value);
        end
        if (value == count_before || value[15:0] == 0) begin
          break;
        end
        count_before = value;
      end

      // reset
      repeat (3 * resets) @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n    = 1'b0;
      offer_now     = 1;
      check_content = 1;
      resets++;
      $display("core reset at cycle %0d after %0d lines, FRAG_COUNT %h, %0s",
               cycle, order_index, count_before, frame_active ? "frame cut" : "between frames");

      // registers during the reset
      repeat (2) @(posedge fabric_clk);
      ahb_expect(REG_STATUS, 32'h4, 32'h4);
      ahb_expect(REG_ID, ID_VALUE);
      for (int i = 0; i < 3; i++) begin
        ahb_read(REG_FRAG_COUNT, value);
        if (value[15:0] < count_before[15:0]) begin
          fail($sformatf("FRAG_COUNT reads %h during the core reset, after %h before it", value, count_before));
        end
      end
      ahb_expect(REG_STATUS, 32'h4, 32'h4);

      // a commit during the second reset waits for the core
      if (resets == 2) begin
        ahb_write(REG_CTRL, 32'h1);
        ahb_idle(4);
        ahb_expect(REG_STATUS, 32'h6, 32'h7);
      end
      ahb_wait();

      @(negedge core_clk);
      core_rst_n = 1'b1;
      ahb_poll(REG_STATUS, 32'h4, 32'h0, 50, "CORE_RESET stays set after the core reset");
      ahb_commit_wait();
    end
    if (resets < 2) begin
      fail($sformatf("only %0d core resets fit before the last video frame", resets));
    end

    // every line of the last frame that lines.hex decodes
    last_sof = 0;
    for (int i = 0; i < line_count; i++) begin
      if (lines[i][34]) begin
        last_sof = i;
      end
    end
    wait (stream_done && cycle > watchdog_cycle - 15000);
    for (int i = last_sof; i < line_count; i++) begin
      logic [63:0] hash;
      bit          seen;
      hash = HASH_SEED;
      for (int pair = 0; pair < PAIRS; pair++) begin
        hash = hash_step(hash, pixels[i * PAIRS + pair]);
      end
      seen = 0;
      for (int line = 0; line < content_lines; line++) begin
        seen = seen || content_hashes[line] == hash;
      end
      if (lines[i][33:32] == 2'b00 && !seen) begin
        fail($sformatf("source line %0d of the last frame was not output after the core reset",
                       lines[i][31:0]));
      end
    end
    $display("%0d lines after the core reset, %0d of them zeros", content_lines, zero_lines);
    print_latency();
    pass();
  endtask

  // Two fabric resets in mid-traffic: one with a commit in flight, one after
  // three more commits. Decoding must not change, and the bus must take a
  // transfer in the first cycle after each release.
  task automatic run_fabric_reset();
    set_watchdog(0);
    release_resets();
    write_config(1);
    stream_enable = 1;

    wait (order_index >= 1);
    ahb_write(REG_CTRL, 32'h1);
    ahb_idle(1);
    ahb_fabric_reset(5);
    ahb_write(REG_IRQ_ENABLE, 32'h5);
    ahb_expect(REG_IRQ_ENABLE, 32'h5);
    ahb_expect(REG_STATUS, 32'h0, 32'hA);
    ahb_expect(REG_STREAM_ID_LO, 32'h0);
    ahb_wait();
    $display("fabric reset with a commit in flight at cycle %0d", cycle);

    // three commits of the case's configuration
    write_config(0);
    for (int i = 0; i < 3; i++) begin
      ahb_write(REG_CTRL, 32'h1);
      ahb_wait();
      ahb_commit_wait();
    end
    ahb_expect(REG_STATUS, 32'h8, 32'hB);
    ahb_idle(8);
    ahb_fabric_reset(5);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_write(REG_IRQ_ENABLE, 32'hA);
    ahb_expect(REG_IRQ_ENABLE, 32'hA);
    ahb_expect(REG_STATUS, 32'h0, 32'hB);
    ahb_wait();
    $display("fabric reset after three commits at cycle %0d", cycle);

    wait_lines_and_stream();
    check_counts();
    print_latency();
    pass();
  endtask

  // Gains of zero and a larger line count committed in mid-frame. Every
  // line is the old decode or mid-grey, and the frame keeps its length.
  task automatic run_reconfig();
    logic [31:0] value;
    set_watchdog(0);
    release_resets();
    write_config(1);
    stream_enable   = 1;
    allow_new_gains = 1;

    wait (order_index >= line_count / 4);
    ahb_write(REG_IRQ_STATUS, 32'hF);
    ahb_write(REG_GAIN_0, 32'h0);
    ahb_write(REG_GAIN_1, 32'h0);
    ahb_write(REG_ACTIVE_LINES, 32'(active_lines + 8));
    ahb_write(REG_CTRL, 32'h1);
    ahb_wait();
    ahb_poll(REG_IRQ_STATUS, 32'h8, 32'h8, 200, "COMMIT_DONE never set");
    gains_done_cycle = cycle;
    $display("gains commit acknowledged at cycle %0d during line %0d", cycle, order_index);

    wait_lines_and_stream();
    if (!new_gain_seen) begin
      fail("no line carries the new gains");
    end
    check_counts();
    print_latency();
    pass();
  endtask

  // --------------------------------------------------------------------------
  // Stream changes in the regs run
  // --------------------------------------------------------------------------

  // one expected line of bench-built slices, with flags repeat, zeros and sof
  task automatic expect_grey_line(input logic [63:0] due, input logic [2:0] flags, input int line);
    lines[line_count] = {due, 29'd0, flags, 32'(line)};
    for (int i = 0; i < PAIRS; i++) begin
      pixels[line_count * PAIRS + i] = PAIR_BLACK;
    end
    line_count++;
  endtask

  // one fragment carrying the first data_length bytes of a 240-byte slice
  task automatic send_slice(input logic [63:0] stream_id, input int line, input logic [63:0] time_ns,
                            input int data_length = 240);
    add_fragment(stream_id, line, 0, 240, data_length, 1, time_ns[31:0], data_length + 8);
  endtask

  task automatic commit_and_wait(input string what);
    ahb_write(REG_IRQ_STATUS, 32'h8);
    ahb_write(REG_CTRL, 32'h1);
    ahb_wait();
    ahb_poll(REG_IRQ_STATUS, 32'h8, 32'h8, 200, what);
  endtask

  // software's view of the releases
  task automatic wait_lines_sent(input int count, input string what);
    logic [31:0] value;
    for (int i = 0; i < 20000; i++) begin
      ahb_read(REG_LINE_COUNT, value);
      if (int'(value[15:0]) >= count) begin
        return;
      end
    end
    fail($sformatf("%s: LINE_COUNT still reads %h", what, value));
  endtask

  // One slice a line. Line L is sent only once line L - ahead has been
  // released, with ahead the active lines / 2, rounded down.
  task automatic send_frame(input logic [63:0] stream_id, input logic [63:0] base, input int spacing,
                            input int count, input int ahead, input int sent_before);
    for (int line = 0; line < count; line++) begin
      if (line >= ahead) begin
        wait_lines_sent(sent_before + line - ahead + 1, "talker held back by the line limit");
      end
      expect_grey_line(base + line * spacing, line == 0 ? 3'b100 : 3'b000, line);
      send_slice(stream_id, line, base + line * spacing);
    end
  endtask

  // P after a pair of consecutive lines with their own timestamps
  function automatic int period_update(input int period, input int spacing);
    return period + (spacing - period) / 8;
  endfunction

  // Continues the regs run from line 0 of a frame of four lines, with P at
  // 30 us. Every line is mid-grey, so the release times tell the slices
  // apart.
  task automatic stream_changes();
    localparam logic [63:0] SECOND_ID = BENCH_STREAM_ID + 64'd1;
    localparam logic [63:0] THIRD_ID  = BENCH_STREAM_ID + 64'd2;
    localparam logic [63:0] FOURTH_ID = BENCH_STREAM_ID + 64'd3;
    localparam int          OLD_NS    = 30000;
    localparam int          NEW_NS    = 34000;
    localparam int          RESET_NS  = 36000;
    logic [63:0] base;
    logic [63:0] predicted;
    int          period;
    int          sent;

    // Unclean change. The old talker has sent line 0 of its next frame, which
    // is decoded, and part of line 1 when software commits a new stream ID
    // at line 0. Line 0 goes out from the old slice at its old time. The new
    // line 0 is stale behind the held line 1, the new line 1 completes the
    // old slice, which keeps the old timestamp, and the old stream's next
    // frame is foreign.
    $display("stream change with slices of the old stream held, cycle %0d", cycle);
    watchdog_cycle = cycle + 30000;
    base = ptp_of_cycle(cycle) + 64'd60000;
    send_slice(BENCH_STREAM_ID, 0, base);
    send_slice(BENCH_STREAM_ID, 1, base + OLD_NS, 192);
    wait (stream_done);

    // old line 0 decoded meanwhile
    repeat (1500) @(posedge core_clk);
    ahb_write(REG_STREAM_ID_HI, SECOND_ID[63:32]);
    ahb_write(REG_STREAM_ID_LO, SECOND_ID[31:0]);
    commit_and_wait("commit of the second stream ID");
    expect_grey_line(base, 3'b100, 0);
    expect_grey_line(base + OLD_NS, 3'b000, 1);
    expect_grey_line(base + 2 * OLD_NS + 1500, 3'b000, 2);
    expect_grey_line(base + 3 * OLD_NS + 1500, 3'b000, 3);
    send_slice(BENCH_STREAM_ID, 2, base + 2 * OLD_NS);
    send_slice(SECOND_ID, 0, base + 1500);
    send_slice(SECOND_ID, 1, base + OLD_NS + 1500);
    wait_lines_sent(5, "line 0 of the second frame never went out");
    send_slice(SECOND_ID, 2, base + 2 * OLD_NS + 1500);
    wait_lines_sent(6, "line 1 of the second frame never went out");
    send_slice(SECOND_ID, 3, base + 3 * OLD_NS + 1500);
    period = period_update(OLD_NS, OLD_NS);
    period = period_update(period, OLD_NS + 1500);
    period = period_update(period, OLD_NS);
    wait_lines_sent(8, "second stream never reached its line 3");
    ahb_expect(REG_FRAG_COUNT, 32'h0002_0008);
    ahb_expect(REG_DROP_COUNT, 32'h0000_0001);
    ahb_expect(REG_FAULT_COUNT, 32'h0001_0001);
    ahb_expect(REG_LINE_COUNT, 32'h0002_0008);
    ahb_expect(REG_TS_COUNT, 32'h0000_0001);
    ahb_expect(REG_PERIOD, 32'(period));
    ahb_wait();

    // Clean change. The second stream ended with line 3, whose release
    // LINE_COUNT has shown. The commit brings eight lines and, for a camera
    // at 34 us against P near 30 us, a window of 6 us, so every line goes out
    // at its own time. Once PERIOD is within 2 us of 34 us a commit restores
    // the window, and the next frame still runs on its own times.
    $display("clean stream change at line 0, cycle %0d", cycle);
    ahb_write(REG_STREAM_ID_LO, THIRD_ID[31:0]);
    ahb_write(REG_ACTIVE_LINES, 32'd8);
    ahb_write(REG_WINDOW, 32'd6000);
    commit_and_wait("commit of the third stream ID");
    sent = 8;
    for (int frame = 0; frame < 2; frame++) begin
      watchdog_cycle = cycle + 40000;
      base = ptp_of_cycle(cycle) + 64'd60000;
      send_frame(THIRD_ID, base, NEW_NS, 8, 4, sent);
      for (int line = 1; line < 8; line++) begin
        period = period_update(period, NEW_NS);
      end
      sent += 8;
      wait_lines_sent(sent, "third stream never reached its line 7");
      ahb_expect(REG_PERIOD, 32'(period));
      ahb_expect(REG_TS_COUNT, 32'h0000_0001);
      ahb_wait();
      if (frame == 0) begin
        if (NEW_NS - period > 2000) begin
          fail($sformatf("P of %0d ns is not within 2 us of the camera after one frame", period));
        end
        ahb_write(REG_WINDOW, 32'd2000);
        commit_and_wait("commit restoring the window");
      end
    end
    ahb_expect(REG_FRAG_COUNT, 32'h0002_0018);
    ahb_expect(REG_LINE_COUNT, 32'h0002_0018);

    // The third stream stops after line 1. Lines 2 to 5 go out as repeats at
    // their predicted times, then line 6 waits for a time of its own, so
    // line 0 never comes and the fourth stream ID committed meanwhile is not
    // applied. The commit still reports done, and the fourth stream is
    // foreign.
    $display("stream stopped in mid-frame, cycle %0d", cycle);
    watchdog_cycle = cycle + 60000;
    base = ptp_of_cycle(cycle) + 64'd60000;
    expect_grey_line(base, 3'b100, 0);
    expect_grey_line(base + NEW_NS, 3'b000, 1);
    send_slice(THIRD_ID, 0, base);
    send_slice(THIRD_ID, 1, base + NEW_NS);
    period    = period_update(period, NEW_NS);
    predicted = base + NEW_NS;
    for (int line = 2; line < 6; line++) begin
      predicted += 64'(period);
      expect_grey_line(predicted, 3'b001, line);
    end
    wait_lines_sent(sent + 2, "third stream never reached its line 1");
    ahb_write(REG_STREAM_ID_LO, FOURTH_ID[31:0]);
    commit_and_wait("commit of the fourth stream ID in mid-frame");
    ahb_expect(REG_STATUS, 32'h8, 32'hB);
    send_slice(FOURTH_ID, 0, predicted + 64'd200000);
    wait_lines_sent(sent + 6, "predicted lines 2 to 5 never went out");

    // four line times with no release
    repeat (4 * 2550) @(posedge core_clk);
    ahb_expect(REG_LINE_COUNT, 32'h0006_001E);
    ahb_expect(REG_FRAG_COUNT, 32'h0003_001A);
    ahb_expect(REG_PERIOD, 32'(period));
    ahb_wait();

    // A core reset clears P, and the fabric repeats the commit, which applies
    // at once. The fourth stream then seeds P from its lines 0 and 1.
    $display("core reset to apply the fourth stream ID, cycle %0d", cycle);
    wait (stream_done);
    ahb_write(REG_IRQ_STATUS, 32'h8);
    ahb_wait();
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ahb_poll(REG_STATUS, 32'h4, 32'h0, 50, "CORE_RESET stays set after the core reset");
    ahb_poll(REG_IRQ_STATUS, 32'h8, 32'h8, 200, "commit not repeated after the core reset");
    watchdog_cycle = cycle + 40000;
    base = ptp_of_cycle(cycle) + 64'd60000;
    send_frame(FOURTH_ID, base, RESET_NS, 8, 4, 0);
    wait_lines_sent(8, "fourth stream never reached its line 7");
    ahb_expect(REG_FRAG_COUNT, 32'h0000_0008);
    ahb_expect(REG_DROP_COUNT, 32'h0);
    ahb_expect(REG_FAULT_COUNT, 32'h0);
    ahb_expect(REG_LINE_COUNT, 32'h0000_0008);
    ahb_expect(REG_TS_COUNT, 32'h0);
    ahb_expect(REG_PERIOD, 32'(RESET_NS));
    ahb_wait();
    wait (order_index >= line_count);
    repeat (3000) @(posedge core_clk);
  endtask

  // Register reset values and access types, then commits and interrupts
  // with a few frames built here, and the stream changes above.
  task automatic run_regs();
    logic [31:0] value;
    logic [63:0] now;
    logic [63:0] time_line0;
    localparam logic [63:0] PERIOD_NS = 64'd30000;

    watchdog_cycle = 60000;
    release_resets();
    repeat (8) @(posedge fabric_clk);

    // reset values, back to back
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CTRL, 32'h0);
    ahb_expect(REG_STATUS, 32'h0);
    ahb_expect(REG_IRQ_STATUS, 32'h0);
    ahb_expect(REG_IRQ_ENABLE, 32'h0);
    ahb_expect(REG_STREAM_ID_HI, 32'h0);
    ahb_expect(REG_STREAM_ID_LO, 32'h0);
    ahb_expect(REG_ACTIVE_LINES, 32'd1080);
    ahb_expect(REG_PRES_OFFSET, 32'h0);
    ahb_expect(REG_LEAD_LIMIT, 32'd1000000);
    ahb_expect(REG_WINDOW, 32'd2000);
    ahb_expect(REG_GAIN_0, 32'h1010_1010);
    ahb_expect(REG_GAIN_1, 32'h0000_1010);
    for (int i = 0; i < 6; i++) begin
      ahb_expect(REG_FRAG_COUNT + 12'(4 * i), 32'h0);
    end
    ahb_expect(12'h014, 32'h0);
    ahb_expect(12'h01C, 32'h0);
    ahb_expect(12'h058, 32'h0);
    ahb_expect(12'hFFC, 32'h0);

    // read and write registers, read right after write
    ahb_write(REG_STREAM_ID_HI, 32'hFFFF_FFFF);
    ahb_expect(REG_STREAM_ID_HI, 32'hFFFF_FFFF);
    ahb_write(REG_STREAM_ID_LO, 32'hA5A5_5A5A);
    ahb_idle(1);
    ahb_expect(REG_STREAM_ID_LO, 32'hA5A5_5A5A);
    ahb_write(REG_ACTIVE_LINES, 32'hFFFF_FFFF);
    ahb_idle(2, 1);
    ahb_expect(REG_ACTIVE_LINES, 32'h0000_07FF);
    ahb_write(REG_PRES_OFFSET, 32'hFFFF_FFFF);
    ahb_write(REG_LEAD_LIMIT, 32'hFFFF_FFFF);
    ahb_write(REG_WINDOW, 32'hFFFF_FFFF);
    ahb_write(REG_GAIN_0, 32'hFFFF_FFFF);
    ahb_write(REG_GAIN_1, 32'hFFFF_FFFF);
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_expect(REG_PRES_OFFSET, 32'hFFFF_FFFF);
    ahb_expect(REG_LEAD_LIMIT, 32'hFFFF_FFFF);
    ahb_expect(REG_WINDOW, 32'h00FF_FFFF);
    ahb_expect(REG_GAIN_0, 32'hFFFF_FFFF);
    ahb_expect(REG_GAIN_1, 32'h0000_FFFF);
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_000F);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(REG_STREAM_ID_HI, 32'h0123_4567);
    ahb_write(REG_STREAM_ID_LO, 32'h89AB_CDEF);
    ahb_expect(REG_STREAM_ID_HI, 32'h0123_4567);
    ahb_expect(REG_STREAM_ID_LO, 32'h89AB_CDEF);
    ahb_expect(REG_IRQ_ENABLE, 32'h0);

    // read-only, write-only and unlisted addresses
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_CTRL, 32'hFFFF_FFFE);
    for (int i = 0; i < 6; i++) begin
      ahb_write(REG_FRAG_COUNT + 12'(4 * i), 32'hFFFF_FFFF);
    end
    ahb_write(12'h014, 32'hFFFF_FFFF);
    ahb_write(12'h058, 32'hFFFF_FFFF);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_STATUS, 32'h0);
    ahb_expect(REG_IRQ_STATUS, 32'h0);
    ahb_expect(REG_CTRL, 32'h0);
    for (int i = 0; i < 6; i++) begin
      ahb_expect(REG_FRAG_COUNT + 12'(4 * i), 32'h0);
    end
    ahb_expect(12'h014, 32'h0);
    ahb_expect(12'h058, 32'h0);

    // byte and halfword writes
    ahb_write(REG_PRES_OFFSET, 32'h0);
    ahb_write_byte(REG_PRES_OFFSET + 12'd0, 8'h11);
    ahb_write_byte(REG_PRES_OFFSET + 12'd1, 8'h22);
    ahb_write_half(REG_PRES_OFFSET + 12'd2, 16'h4433);
    ahb_expect(REG_PRES_OFFSET, 32'h4433_2211);
    ahb_write_byte(REG_PRES_OFFSET + 12'd3, 8'h99);
    ahb_expect(REG_PRES_OFFSET, 32'h9933_2211);
    ahb_write_half(REG_LEAD_LIMIT + 12'd0, 16'hBEEF);
    ahb_idle(1, 1);
    ahb_expect(REG_LEAD_LIMIT, 32'hFFFF_BEEF);
    ahb_write_byte(REG_GAIN_1 + 12'd2, 8'h77);
    ahb_expect(REG_GAIN_1, 32'h0000_FFFF);
    ahb_write_byte(REG_GAIN_1 + 12'd1, 8'h20);
    ahb_expect(REG_GAIN_1, 32'h0000_20FF);
    ahb_wait();

    // configuration for the traffic below
    ahb_write(REG_STREAM_ID_HI, BENCH_STREAM_ID[63:32]);
    ahb_write(REG_ACTIVE_LINES, 32'd4);
    ahb_write(REG_PRES_OFFSET, 32'h0);
    ahb_write(REG_LEAD_LIMIT, 32'd1000000);
    ahb_write(REG_WINDOW, 32'd2000);
    ahb_write(REG_GAIN_0, 32'h1010_1010);
    ahb_write(REG_GAIN_1, 32'h0000_1010);

    // A second commit while the handshake of the first is busy is pending,
    // and it loads the stream ID written after it. The first carries a wrong
    // stream ID, so the traffic below is taken only if the second lands.
    ahb_write(REG_STREAM_ID_LO, ~BENCH_STREAM_ID[31:0]);
    ahb_write(REG_CTRL, 32'h1);
    ahb_idle(1);
    ahb_write(REG_CTRL, 32'h1);
    ahb_expect(REG_STATUS, 32'h3, 32'h3);
    ahb_write(REG_STREAM_ID_LO, BENCH_STREAM_ID[31:0]);
    ahb_wait();
    ahb_commit_wait();
    ahb_expect(REG_STATUS, 32'h8, 32'hF);
    ahb_expect(REG_IRQ_STATUS, 32'h8);

    // a shadow write after the load waits for the next commit
    ahb_write(REG_STREAM_ID_LO, 32'h0BAD_0BAD);
    ahb_expect(REG_STREAM_ID_LO, 32'h0BAD_0BAD);

    // interrupt enable and write-one-to-clear
    ahb_wait();
    repeat (3) @(posedge fabric_clk);
    if (irq !== 1'b0) fail("irq high with every interrupt disabled");
    ahb_write(REG_IRQ_ENABLE, 32'h8);
    ahb_wait();
    repeat (3) @(posedge fabric_clk);
    if (irq !== 1'b1) fail("irq low with COMMIT_DONE set and enabled");
    ahb_write(REG_IRQ_STATUS, 32'h7);
    ahb_expect(REG_IRQ_STATUS, 32'h8);
    ahb_wait();
    repeat (3) @(posedge fabric_clk);
    if (irq !== 1'b1) fail("irq fell after clearing other bits");
    ahb_write(REG_IRQ_STATUS, 32'h8);
    ahb_expect(REG_IRQ_STATUS, 32'h0);
    ahb_wait();
    repeat (3) @(posedge fabric_clk);
    if (irq !== 1'b0) fail("irq high after COMMIT_DONE was cleared");
    ahb_write(REG_IRQ_ENABLE, 32'hF);
    ahb_wait();

    // Line 0 arrives incomplete and is sent as zeros, line 1 is mid-grey,
    // line 2 has a timestamp beyond the lead limit and goes out at its
    // predicted time, and the missing line 3 repeats line 2.
    now        = ptp_of_cycle(cycle);
    time_line0 = now + 64'd30000;
    line_count = 4;
    lines[0]   = {time_line0, 32'h6, 32'd0};
    lines[1]   = {time_line0 + PERIOD_NS, 32'h0, 32'd1};
    lines[2]   = {time_line0 + 2 * PERIOD_NS, 32'h0, 32'd2};
    lines[3]   = {time_line0 + 3 * PERIOD_NS, 32'h1, 32'd2};
    for (int i = 0; i < PAIRS; i++) begin
      pixels[i]             = PAIR_ZERO;
      pixels[PAIRS + i]     = PAIR_BLACK;
      pixels[2 * PAIRS + i] = PAIR_BLACK;
      pixels[3 * PAIRS + i] = PAIR_BLACK;
    end

    add_fragment(BENCH_STREAM_ID ^ 64'h1, 1, 0, 240, 240, 1, time_line0[31:0], 248);
    add_fragment(BENCH_STREAM_ID, 1, 0, 240, 0, 0, 32'h0, 8);
    add_fragment(BENCH_STREAM_ID, 0, 0, 240, 192, 1, time_line0[31:0], 200);
    add_fragment(BENCH_STREAM_ID, 1, 0, 240, 240, 1, 32'(time_line0 + PERIOD_NS), 248);
    add_fragment(BENCH_STREAM_ID, 1, 0, 240, 240, 1, 32'(time_line0 + PERIOD_NS), 248);
    stream_enable = 1;

    wait (order_index >= 1);
    add_fragment(BENCH_STREAM_ID, 2, 0, 240, 240, 1, 32'(ptp_of_cycle(cycle) + 64'd2000000), 248);
    wait (order_index >= 4 && stream_done);
    repeat (3000) @(posedge core_clk);

    // counters and interrupts
    ahb_expect(REG_FRAG_COUNT, 32'h0001_0003);
    ahb_expect(REG_DROP_COUNT, 32'h0);
    ahb_expect(REG_FAULT_COUNT, 32'h0001_0001);
    ahb_expect(REG_LINE_COUNT, 32'h0002_0004);
    ahb_expect(REG_TS_COUNT, 32'h0000_0001);
    ahb_expect(REG_IRQ_STATUS, 32'h7);
    ahb_read(REG_PERIOD, value);
    if (value[23:0] != PERIOD_NS[23:0]) begin
      fail($sformatf("PERIOD reads %0d ns, expected %0d", value, PERIOD_NS));
    end
    ahb_wait();
    if (irq !== 1'b1) fail("irq low with line, timestamp and fragment events enabled");
    ahb_write(REG_IRQ_STATUS, 32'hF);
    ahb_expect(REG_IRQ_STATUS, 32'h0);
    ahb_wait();
    repeat (3) @(posedge fabric_clk);
    if (irq !== 1'b0) fail("irq high after every status bit was cleared");

    stream_changes();
    print_latency();
    pass();
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload", "backpressure", "reconfig": case_name = "workload";
      "core_reset", "fabric_reset":           case_name = "frames";
      "regs":                                 case_name = "";
      default:                                case_name = test_name;
    endcase
    if (case_name != "") begin
      load_case();
    end
    $display("run %s, core clock %0.3f ns", test_name, core_period);

    case (test_name)
      "workload", "lost", "frames", "reorder", "timestamps", "maxslice", "stall": run_case();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "regs":         run_regs();
      "reconfig":     run_reconfig();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
  end

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: %0d of %0d lines after %0d cycles, stream at frame %0d of %0d",
                     order_index, line_count, cycle, frame_index, frame_count));
    end
  end

endmodule
