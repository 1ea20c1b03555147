.. ----------------------------------------------------------------------------
.. spec.rst : flatbill-vdec specification
.. ----------------------------------------------------------------------------

=============================
flatbill-vdec specification
=============================

1 Design
========

The ``vdec`` block receives one compressed camera stream as IEEE 1722 frames on
a 32-bit AXI4-Stream, rebuilds each line's slice in SRAM, decodes the slice into
wavelet coefficients and synthesizes one 1920-pixel RAW12 line for every release
of the media clock. It is the sky130 port of a block first built for IHP
SG13G2, and its pixel port must match the IHP netlist cycle for cycle.

The sky130 design is one flat level, laid out on sky130_fd_sc_hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros at 75 MHz. The IHP reference is
synthesized from the same tree with its own memory and clock-gate wrappers and
is not laid out. Ports and registers are specified in the interface document
(*flatbill-vdec interface*).

2 Units and pipeline
====================

A line passes through five stages. Each SRAM pair is owned by exactly one stage
at a time, so only port 0 of each sky130 macro is used and port 1 is tied
inactive. The units are listed in the table below.

=====================  ==============================  ==========================================
Unit                   Module                          Function
=====================  ==============================  ==========================================
Listener               ``vdec_listener``               frame parse, stream filter, fragment
                                                       placement, two slots with arrival maps
Slice buffers          ``vdec_slice_buffer``           slice RAMs 0 to 3, two banks of 1024 words
Entropy decoder        ``vdec_unpacker``,              bit window, group parse, ``UNPACK_LANES``
                       ``vdec_dequant``                coefficients per cycle, per-band gain
Coefficient banks      ``vdec_coef_bank``              coefficient RAMs 0 to 3, two line banks
Inverse transform      ``vdec_idwt``, ``vdec_lift53``  five 5/3 lifting levels, pixel port
Pacer                  ``vdec_pacer``                  line sequence, timestamps, release, bank
                                                       ownership
Registers              ``vdec_regs``                   AHB-Lite slave, commit and snapshot
                                                       crossings, counters, interrupt
Wrappers               ``sram_512x32``,                memory and clock gate for each kit,
                       ``clock_gate``, ``sync_2ff``,   synchronizers
                       ``reset_sync``
=====================  ==============================  ==========================================

2.1 Memories
------------

Every memory sits behind ``sram_512x32``. The wrapper registers its inputs
beside the macro and captures read data in a register beside the macro, so read
data is valid exactly three cycles after the request cycle in both kits. The
sky130 macro drives read data after the falling edge, which leaves the capture
register half a cycle.

The memories are mapped as listed below.

========================  ==================  =====================================
Memory                    Instances           Contents
========================  ==================  =====================================
Slice bank 0              slice RAMs 0 and 1  slice words 2k in RAM 0, 2k+1 in RAM 1
Slice bank 1              slice RAMs 2 and 3  the same for the second slot
Coefficient bank 0        coef RAMs 0 and 1   group g at address g, coefficients 0
                                              and 1 in RAM 0, 2 and 3 in RAM 1
Coefficient bank 1        coef RAMs 2 and 3   the same for the second line
========================  ==================  =====================================

A slice word holds slice bytes 4w to 4w+3 with byte 4w in bits 7:0. A 64-bit
slice read at address k returns slice words 2k (bits 31:0) and 2k+1 (bits
63:32). A coefficient read at address g returns the four coefficients of group
g, coefficient i in bits 16i+15:16i.

Release 1.2 clocks the sky130 macros only where they are used. Port 1's clock
(``clk1``) is held low by a tie cell, and ``csb1`` stays inactive with its
address tied, as in release 1.1. Port 0's clock (``clk0``) passes through a
``clock_gate`` (sky130_fd_sc_hd__sdlclkp, the _4 size in the layout) beside the
macro. The gate is enabled by the wrapper's registered request (``req_q``), so
the gated clock rises in the cycles in which the macro samples an active
``csb0`` and in no others. A request in cycle k is held in ``req_q`` in cycle
k+1, the gated clock rises at the edge that starts cycle k+2 and falls to drive
read data, and the capture register takes that data at the edge that ends cycle
k+2. The input registers and the capture register stay on the ungated clock, so
read data is still valid three cycles after the request cycle in both kits. The
IHP wrapper is unchanged.

The macro's view and model define no state for a stopped clock. A port whose
clock is held low is taken to rest as it does between the edges of a running
clock (*flatbill-vdec integration notes*, section 8).

2.2 Internal interfaces
-----------------------

The units talk through the signals below. All are in the core clock domain.
Pulses last one cycle.

=====================  =========  ==========  =================================================
Signal                 From       To          Meaning
=====================  =========  ==========  =================================================
``slot_valid[i]``      listener   pacer       slot i (slice bank i) holds a line
``slot_line[i]``       listener   pacer       its line number
``slot_complete[i]``   listener   pacer       every 64-byte unit below the slice length arrived
``slot_open[i]``       listener   pacer       pulse, slot i was opened for a new line
``ts_valid``,          listener   pacer       pulse, the raw AVTP timestamp of slot ``ts_slot``
``ts_slot``,
``ts_value``
``next_line``          pacer      listener    the next line to be released
``slot_free[i]``       pacer      listener    pulse, slot i is emptied (decoded or lost)
``dec_start``,         pacer      decoder     pulse, decode slot ``dec_slot`` into coefficient
``dec_slot``,                                 bank ``dec_bank`` (held until the next start)
``dec_bank``
``dec_abort``          pacer      decoder     pulse, stop the running decode, nothing is written
                                              from the next cycle on
``dec_done``           dequant    pacer       pulse, the last group of the slice was written
``coef_*``             unpacker   dequant     one beat of ``UNPACK_LANES`` magnitudes and signs
``line_start``,        pacer      idwt        pulse, output one line from bank ``line_bank``, or
``line_bank``,                                zeros when ``line_zero``, with ``pix_sof`` when
``line_zero``,                                ``line_sof``
``line_sof``
``line_done``          idwt       pacer       pulse, the last pixel pair of the line was taken
``frame_boundary``     pacer      registers   the next line is line 0 of a frame
``ev_*``               units      registers   pulses counted by the status counters
=====================  =========  ==========  =================================================

3 Code stream
=============

3.1 Slice
---------

A slice carries one line of 1920 coefficients in band order LL5 (60), H5 (60),
H4 (120), H3 (240), H2 (480) and H1 (960), which is 480 groups of four. Groups
0 to 14 are LL5, 15 to 29 H5, 30 to 59 H4, 60 to 119 H3, 120 to 239 H2 and 240
to 479 H1. Coefficient 4g+i of a band's run is coefficient i of group g.

The slice is a bit string read from the most significant bit of slice byte 0
onwards. Every field is written most significant bit first. Every group length
is a multiple of four bits, so nibble n of the slice is the high nibble of byte
n/2 when n is even and its low nibble when n is odd.

3.2 Group
---------

A group starts with a 4-bit bitplane count b. Four b-bit magnitudes m0 to m3
follow, then four sign bits s0 to s3 (1 for negative) when b is not zero. A
group is 4 bits long when b is 0 and 8 + 4b bits otherwise, so the longest
group (b = 15) is 68 bits and the longest slice is 32,640 bits (4,080 bytes).
A group with b = 0 gives four zero coefficients.

The slice length in bytes is at least the number of bytes that the 480 groups
take. Data after the last group may be read ahead into the window but never
reaches a coefficient. A group with b = 0 gives its coefficients a plus sign.

3.3 Dequantization
------------------

Each band has an 8-bit gain g, with 16 as unity. A coefficient is

    c = sat16(s ? -((m * g) >> 4) : ((m * g) >> 4))

where sat16 clamps to -32768 to 32767.

3.4 Inverse transform
---------------------

The line is rebuilt by five levels of the reversible integer 5/3 lifting. At
level k (5 down to 1) the low-pass samples s (LL5 at level 5, else the output
of level k+1) and the high-pass samples d (band Hk) each have n = 960 / 2^(k-1)
entries and give 2n samples x:

    x[2j]   = sat16(s[j] - floor((d[j-1] + d[j] + 2) / 4))
    x[2j+1] = sat16(d[j] + floor((x[2j] + x[2j+2]) / 2))

with symmetric extension at both ends, d[-1] = d[0] and x[2n] = x[2n-2]. Every
level's output is clamped to 16 bits as shown. The level 1 output is the line,
and pixel p is clamp(x[p] + 2048, 0, 4095).

The pixel port carries pixels 2j (bits 11:0) and 2j+1 (bits 23:12) in pair j,
960 pairs a line.

4 Frames and fragments
======================

4.1 Frame
---------

The stream carries whole Ethernet frames without the FCS, one frame a packet.
Byte 0 of the frame is in ``s_axis_tdata[7:0]`` of the first beat. Every beat
but the last has all four bytes. The last beat has ``s_axis_tlast`` set and its
valid bytes in the low lanes of ``s_axis_tkeep`` (1, 3, 7 or F).

The frame holds the fields below, all multi-byte fields most significant byte
first. An optional 802.1Q tag (0x8100 and 2 bytes of tag control) stands before
the EtherType and moves every later field by 4 bytes.

==============  =======  ========================================================
Offset          Length   Field
==============  =======  ========================================================
0               6        destination address (not checked)
6               6        source address (not checked)
12              2        EtherType, 0x22F0 (0x8100 when tagged)
14              24       AVTP header (below)
38              8        payload header (below)
46              n        slice data, n = stream_data_length - 8
==============  =======  ========================================================

The AVTP header (IEEE 1722 compressed video format) is checked as listed below.
Other fields are not checked.

==============  =======  ========================================================
Header offset   Length   Field and check
==============  =======  ========================================================
0               1        subtype, must be 0x03
1               1        bit 7 sv, must be 1; bits 6:4 version, must be 0; bit 0 tv
4               8        stream_id, must equal the active stream ID
12              4        avtp_timestamp, taken when tv is 1
20              2        stream_data_length, payload header and slice data bytes
==============  =======  ========================================================

The payload header follows the AVTP header.

==============  =======  ========================================================
Header offset   Length   Field
==============  =======  ========================================================
0               2        line number within the frame
2               2        byte offset of the fragment in the slice, a multiple of 64
4               2        slice length in bytes, 1 to 4080
6               2        flags, bit 0 last fragment (not read by the block)
==============  =======  ========================================================

Slice data starts at frame byte 46, or 50 when tagged. Both are 2 bytes off a
word boundary, so the listener realigns the data by two bytes before each write.
Bytes after the slice data (Ethernet padding) are ignored.

4.2 Filter and checks
---------------------

A frame whose EtherType, subtype, sv, version or stream ID does not match is
dropped and counted as foreign. A frame that ends before the last byte of its
stream ID is counted as foreign. A matching frame is a fragment. A fragment is
malformed, dropped and counted as such when any of these hold:

- the frame ends before the end of its payload header or of its slice data
- stream_data_length is under 9
- the line number is not below the active-lines count
- the byte offset is not a multiple of 64, or offset + data length exceeds the
  slice length
- the slice length is 0 or over 4080, or differs from the held slice's length
- the data length is not a multiple of 64 and the fragment does not end at the
  slice length

Slice data is written to the slice bank as it arrives, and the fragment's
arrival bits are set only when its last beat has arrived with no fault. A
fragment found short at its end has written data but set no arrival bits.

4.3 Slots
---------

The listener holds at most two slices, one in each slot (slice bank). Each slot
keeps its line number, slice length and a 64-bit arrival map with one bit for
each 64-byte unit. A slot is complete when every unit below
ceil(length / 64) has arrived.

The checks of section 4.2 that the header shows, including a frame that ends
in the beat that completes the payload header, come first, so a fragment that
fails one is counted as malformed whatever its line. Line numbers wrap at the
active-lines count A, which is at least 4. The distance of line L ahead of the
pacer's next line N is (L - N) mod A. L is behind when that distance is A/2 or
more (rounded down), and one line is older than another when it is nearer
ahead of N. A fragment is decided against the next line as it stands after
every release decided before it, so a fragment of a line that a release has
passed is dropped and counted as stale. For a fragment of line L the listener
decides in this order:

1. L is held in a complete slot: dropped and counted as duplicate.
2. L is held in an incomplete slot: written, and its arrival bits are merged.
   A unit that arrives twice is written twice.
3. L is behind N, or behind the older held line: dropped and counted as stale.
4. A slot is free: the slot is opened for L, and the fragment is written.
5. Both slots are held and L is the line after the newer held line W:

   - if the older held slice is incomplete, it is lost at once, and its slot is
     cleared and opened for L (its timestamp is cleared with the slot, so the
     line goes out as a repeat at its predicted or derived time);
   - if the older held slice is complete, the listener holds
     ``s_axis_tready`` low until a slot is freed, then decides again.

6. Otherwise: dropped and counted as ahead.

A fragment waiting for a slot is decided again by this section alone. The
wait in case 5 lasts until the older held slice has been decoded, which is
at most its decode time after the release of the line before it. Back to back,
the slot of line L-2 is freed about 2,550 cycles before the release of line L,
so a talker that sends each slice d cycles ahead of its release makes the
stream wait about max(0, d - 2,550) cycles a line. The MAC's receive FIFO is
sized for the talker's lead.

After a core reset the listener takes the next beat as the first beat of a
frame, so a frame cut by the reset is dropped as foreign or malformed.

A timestamp is passed to the pacer from the first accepted fragment of the slot
that has its tv bit set. When the pacer frees a slot while one of its fragments
is still arriving, the rest of the fragment is written, no arrival bit is set,
and the fragment is counted as stale. A free that meets the opening of the same
slot, in that cycle or the next, was decided for the line the slot held before
and is ignored. The pacer frees a held slot and a decoded line at or above a
new active-lines count. The listener accepts data only while a configuration
has been applied since the core reset (section 6.3), and holds
``s_axis_tready`` low otherwise.

5 Line timing
=============

5.1 Release
-----------

The output stage sets the line time. At two pixels per cycle a line takes 960
cycles, so the release-to-first-pixel fill and the gap between lines share the
remaining 64 cycles of the 1,024-cycle budget. The design holds the fill to 48
cycles.

The pacer keeps the next line N, starting at 0 after reset. Line N is released
at the later of its presentation time (section 5.2) and the end of the previous
line's output (its last pixel pair taken). At release it is output from its
coefficient bank if it is decoded. Otherwise it is lost: a running decode of N
is aborted, a slot holding N is freed, and the last output line is sent again.
A lost line before any line has been output since reset is sent with every
pixel 0. ``pix_sof`` marks the first pair of the line sent in line 0's place,
whether it is line 0 or a repeat.

The last output line keeps its coefficient bank until the next release
decision, so it is always there to repeat. At a release from a line's own data
the bank of the line output before it becomes free. A repeat keeps its bank.

At the ports, a line's release is the later of the first cycle in which
``ptp_time`` is at or past its presentation time and the cycle after the
previous line's last pair was taken. The first pair of the line is valid at the
pixel port at most 48 cycles after its release, and the same number of cycles
after it for every line sent from coefficients, its own or a repeat. A line
sent as zeros needs no reads and comes earlier.

5.2 Presentation time
---------------------

The 32-bit AVTP timestamp is extended against the 64-bit gPTP time t to the
nearest value: T = t + sext32(ts - t[31:0]). The presentation time is T plus
the signed presentation offset register. The offset is added when a timestamp
arrives, so a new offset applies to the timestamps that arrive after it. A
timestamp is usable when T lies no more than the lead-limit register ahead of
t on arrival. Otherwise it is counted, and T is clamped to t plus the lead
limit.

Every line's slice must carry a timestamp (tv set) in its first fragment. A
line for which no time of any kind can be found waits. The pacer keeps times
modulo 2^48 ns and compares them as signed differences, so bits 63:48 of the
gPTP time are not read and every time must lie within 2^47 ns (39 hours) of
the gPTP time.

The pacer keeps a line-period estimate P and a prediction for the next line,
both invalid after reset:

- The presentation time of line N is its own usable timestamp when it has one
  and either no prediction is valid or the timestamp lies within the window
  register of the prediction. Otherwise it is the prediction, and a timestamp
  outside the window is counted as replaced. A clamped timestamp is used only
  when the line has neither a prediction nor a derived time (below).
- After each decision the prediction for the next line is the time used plus P,
  when P is valid. After the last active line the prediction becomes invalid,
  so nothing is released in the vertical blanking and line 0 waits for a time
  of its own. After four lines in a row have been lost, the prediction also
  becomes invalid, so the next line waits for a time of its own. This brings
  the pacer back to the stream when it has run ahead of it.
- When line N has no usable timestamp and no valid prediction, its time is
  derived from the nearest later line L of the frame that is held in a slot or
  decoded and waiting for release and has a usable timestamp T_L. Line N's
  time is then T_L - (L - N) * P, or T_L while P is invalid. This covers a
  lost line 0.
  The time so derived is ready at most 13 cycles after line N becomes the next
  line, and is kept until line N is decided.
- P is seeded from the first two usable timestamps of consecutive lines of one
  frame. Each later pair of consecutive lines of one frame whose times are both
  their own timestamps updates it, P += (T_N - T_(N-1) - P) / 8, rounded toward
  zero. Lines A-1 and 0 are never a pair. A spacing that is negative or 2^24 ns
  or more is not used.
- Replaced timestamps of successive lines form a run. The second starts it, and
  each later one extends it when its spacing from the one before agrees with the
  previous spacing within the window, and otherwise restarts it from the last
  two. Any line whose time is not a replaced timestamp ends the run. The
  timestamp that brings a run to four is accepted as its line's time and is not
  counted as replaced, and P is seeded again from its spacing.

5.3 Decode scheduling
---------------------

The decoder takes the older held slice once it is complete and a coefficient
bank is free, which is a bank that holds neither the last output line nor a
decoded line waiting for release. A complete newer slice waits while the older
held one is incomplete. The slot is freed when its last group has been written.
The decoder's window for a line runs from the release decision of the line
before it to its own release, about 986 cycles back to back. It takes about
520 cycles at four lanes. The block is built with four lanes
(``UNPACK_LANES`` = 4), and elaboration refuses any other value, because the
two-lane decoder does not decode the longest slice within a 1,024-cycle line.

A line that is decoded and waiting for release can open a slot again with
fragments that arrive after its decode has freed the slot, and that slot can
be decoded as well while a bank is free. Which decoded copy of such a line is
output is free, and the line takes the timestamp of the copy output. A second
decode still running at the line's release is aborted.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The block has two clocks and two modes.

======  =============================  =============================  =====================
Mode    core_clk                       fabric_clk                     Case analysis
======  =============================  =============================  =====================
func    13.333 ns, setup uncertainty   20.0 ns, uncertainty 0.6 ns,   scan_en = 0,
        0.4 ns, hold 0.05 ns           asynchronous to core_clk       scan_mode = 0
shift   50 ns                          50 ns, timed with core_clk     scan_mode = 1
======  =============================  =============================  =====================

Each unit has a ``clock_gate`` on its idle enable, and synthesis infers further
gates for enabled register banks. The test enable of every gate is ``scan_en``.
Scan is full scan in four balanced chains, stitched after placement, with a
lockup latch where a chain passes between clocks. No chain ends on a
synchronizer's first stage.

In release 1.2 each sky130 memory wrapper has one more ``clock_gate``, on port
0's clock (section 2.1). The wrapper has no ``scan_en``, so its RTL ties the
gate's test enable low, as synthesis does for the gates that it infers. The
ECO stage of the layout joins that test enable to the ``scan_en`` tree, as the
scan step of the main flow does for every gate, so scan shift clocks the
macros as in release 1.1.

6.2 Resets
----------

``core_rst_n`` is asserted asynchronously and released through ``reset_sync``
in the core domain, which ``scan_mode`` bypasses. ``fabric_rst_n`` is the
AHB-Lite HRESETn, released synchronously to ``fabric_clk`` by the system, so it
drives the fabric domain directly. An AHB access in the first cycle after its
release is taken.

A reset of one domain leaves the other running.

- During a core reset ``s_axis_tready`` and ``pix_valid`` are low, and the
  fabric reports the core as in reset. The fabric sees the core reset through a
  ``reset_sync`` of its own, which asserts at once, and its logic reads that
  only through a ``sync_2ff``, so it sees both edges of the core reset two
  ``fabric_clk`` cycles later, synchronously. The core's snapshot hold bank
  keeps its value through a core reset, because the fabric may still copy it
  in those two cycles.
- ``core_rst_n`` is held low for at least three ``fabric_clk`` cycles.
- When the core leaves reset, the fabric repeats the last commit. The listener
  accepts data only after a configuration has been applied.
- During a fabric reset the core keeps its active configuration and keeps
  decoding. The core sees the fabric reset through a ``sync_2ff``, so both of
  its edges are synchronous to ``core_clk``.

6.3 Configuration crossing
--------------------------

Software writes the shadow registers and then sets ``CTRL.COMMIT``. The fabric
loads the commit bank from the shadow registers once the handshake is idle
(request and acknowledge both low) and the core is out of reset, then raises the
request. A commit made earlier waits, and ``STATUS.COMMIT_PENDING`` shows it.
The commit bank is not cleared by the fabric reset, and changes only while the
request is low and acknowledged.

The request is a level that stays high until the acknowledge returns through a
``sync_2ff``. The core copies the commit bank on the synchronized request's
rising edge only, and never while it sees the fabric in reset, so a copy is
whole or not made. A fabric reset clears the request, so a commit in flight is
either copied whole or not at all.

The copy goes to the core's pending configuration, which is applied as follows:

- The presentation offset, lead limit and window apply at once.
- Gains apply at once, and the dequantizer takes them at the start of each
  slice, so a slice never mixes gains.
- The stream ID and active-lines count apply at a frame boundary, which is while
  the pacer's next line is 0. The first configuration after a core reset
  applies at once. The pacer then frees a held slot and a decoded line at or
  above a new active-lines count.

``cfg_valid`` rises with the first applied stream ID after a core reset.

6.4 Status crossing
-------------------

The core loads a snapshot of its counters and period estimate whenever the
snapshot handshake is idle and raises its request. The fabric copies the
snapshot into the status registers on the request's rising edge and
acknowledges. The fabric sets interrupt status bits when a copied counter
differs from the one before.

From release 1.5 the fabric holds a register, ``counts_valid``, that is set
while the status registers hold a snapshot taken since the last reset of
either domain. The fabric reset clears it, and every copy, or a cycle in which
the fabric sees the core in reset, loads it with the fabric's synchronized view
of the core being out of reset. The set
terms of ``LINE_LOST``, ``TS_REPLACED`` and ``FRAG_DROPPED`` act only on a copy
made while it is set, so the first copy after either reset loads the status
registers and sets no event bit (section 12).

6.5 Stream restart
------------------

Release 1.1 adds a restart of the stream. A commit written with
``CTRL.RESTART`` set carries a restart bit in its commit bank, so the restart
crosses with the commit and no crossing is added. A commit without the bit
behaves exactly as in release 1.0. The core applies a restart in the cycle
after it copies the commit bank, called cycle R below. In that cycle the
state listed in the table below changes at once.

=====================  ====================================================================
Unit or state          Action in cycle R
=====================  ====================================================================
Configuration          every field of the commit applies, the stream ID and the
                       active-lines count included, whatever line the pacer waits for.
                       A stream ID or line count still waiting for a frame boundary
                       from an earlier commit is replaced
Slots                  both slots are cleared with their arrival maps, also a slot that
                       opened in cycle R - 1. No slot opens in cycle R
Frame in progress      a frame with a beat taken before or in cycle R and not yet ended
                       is dropped to its last beat. Nothing of it is written after
                       cycle R, it opens and merges nothing, passes no timestamp, and
                       it is counted as foreign at its end, unless it was counted at
                       its header already. A fragment waiting for a slot is dropped the
                       same way and the stream no longer waits
Line filter            until a fragment of line 0 at offset 0 with its timestamp (tv
                       set) opens a slot, every other fragment that passes the checks
                       of section 4.2 is dropped and counted as stale. A line 0 whose
                       first fragment was cut is therefore not opened, and the stream
                       starts at the next frame
Decoder                a running decode is aborted, and a decode that ends or starts in
                       cycle R is discarded. Both coefficient banks are emptied of
                       decoded lines
Pacer                  the next line is 0, and the period estimate, the prediction, the
                       derived time, the run of replaced timestamps, the run of lost
                       lines and every held timestamp are invalid, as after a core
                       reset. The line before the restart is never paired with line 0
Release                a release decided for cycle R is cancelled and not counted. No
                       line is released in cycles R to R + 5
Line in output         a line released before cycle R is sent to its last pair from the
                       bank it is read from, and that bank stays with the inverse
                       transform until the pair is taken. Nothing more of the old
                       stream is sent after it
Repeat                 once the line in output has ended, or in cycle R when none is,
                       no line can be repeated. Until a line of the new stream has been
                       output, a lost line is sent as zeros
Timestamps in flight   a timestamp passed to the pacer from cycle R - 2 on is discarded
Counters, registers    keep their values. ``PERIOD`` reads 0 from the second snapshot
                       copied after ``RESTART_BUSY`` falls
=====================  ====================================================================

The first line released after a restart is sent in line 0's place and
carries ``pix_sof``. The new stream's line 0 waits for its own timestamp, and
its lines 0 and 1 seed the period as after a core reset. A talker that keeps
the stream rules (*flatbill-vdec interface*, section 5) therefore loses no line
and has no timestamp replaced in its first frame, and the release latency of
48 cycles and the line time of 1,024 cycles hold. The restart adds no wait of
``s_axis_tready``.

A restart meets other events as listed below.

===============================================  ==============================================
Event                                            Outcome
===============================================  ==============================================
slot opened in cycle R - 1                       cleared in cycle R
fragment ending in cycle R - 1 (merge in R)      merged and counted as accepted, then cleared
                                                 with its slot, and its timestamp discarded
release decided for cycle R                      cancelled, not sent and not counted
decode start or end in cycle R                   the decode is aborted, nothing is kept
line output in progress                          sent to its last pair, then no repeat of it
restart with a commit already pending            one commit, which restarts
two restart commits in a row                     each applies in its own cycle R
fabric reset with a restart in flight            the core copies the whole commit, restart
                                                 included, or nothing
core reset after a restart commit                the fabric repeats the commit bank with its
                                                 restart bit, so after the reset the listener
                                                 also waits for line 0
===============================================  ==============================================

7 Floorplan
===========

The macros take most of the outline, and the data flow runs west to east along a
central channel. The outline follows from the first synthesis as

    core area = (standard-cell area + tap area + macro area) / 0.45

with width = 2 x height. Four macros sit flush with the north core edge in
orientation R0 and four flush with the south edge in MX, so every macro's
port-0 edge faces the channel. Slice RAMs take the two western columns and
coefficient RAMs the two eastern columns. The listener's input registers sit
at the west end of the channel next to the stream pins, and the placer puts its
logic further east over slice RAM 3, between the slice RAMs that it writes and
the pacer.
The decoder sits between the slice and coefficient columns, and the inverse
transform at the east end next to the pixel pins. The pacer and registers sit
at the middle of the south side, where a wider gap between south macros
carries the south pins into the channel.

Signals route on met1 to met4 and met5 carries power only. The grid has met1
rails, met4 straps and met5 straps, with met5 straps across every macro. The
chip joins the block's met5 straps at the west and east edges, which are the
feed points for the IR-drop analysis.

8 Timing budgets
================

The core clock is held at ss_100C_1v60 with 5% OCV and a 10% derate on the
SRAMs, which have a typical view only. The SRAM read data path has half a cycle
(6.67 ns) less 0.4 ns of uncertainty and the macro's delay, and the design keeps
at least 3 ns of slack on it. Every SRAM input and output is registered next to
its macro, so the long runs along the channel are register to register.

In release 1.2 the port-0 clock reaches each macro through its clock gate,
which takes the place of the ``clk0`` leaf buffer beside the pin. Where that
place can't be used, the gate goes to the nearest place that keeps the clock
arrival at the pin within 0.15 ns of its release 1.1 arrival at ss. The
half-cycle read path keeps at least 3 ns of slack at ss, and hold at the
macro's inputs is met at ff with few delay cells, whose count is given in
*flatbill-vdec integration notes*, section 3.1. The ``clk1`` leaf buffers and
any clock branch that then drives nothing are removed.

The unpacker's bit-pointer update is a loop fixed at one cycle. The pointer
counts nibbles, b is selected by a 33-to-1 nibble multiplexer, and all sixteen
sums of pointer and group length are formed in parallel and selected by b.

The SRAM's view limits the transition at its address and mask pins to 0.04 ns,
and its timing tables stop at 0.04 ns, which no standard cell can drive over
the wire to the macro. Every macro input (clock, chip select, write enable,
mask, address and data) is therefore held to 0.5 ns, the view's own default
limit, in repair and in sign-off. Setup and hold at those pins are read from
the tables extrapolated past 0.04 ns, so they are estimates, as is every figure
that rests on the macro's typical-only view.

Each SRAM input is given, for the antenna rule, the gate area that it drives
inside the macro. The figures are summed over the transistor gates on the
pin's net in the kit's SPICE netlist of the macro. Every address, data, mask,
chip select and write enable pin drives one register input of 0.60 um2 (an
nfet of 1 x 0.15 um and a pfet of 3 x 0.15 um), and the clock pin drives
0.222 um2.

8.1 Power
---------

Release 1.1 draws 104.7 mW on the sustained workload at tt, and 73.3 mW of it
is counted in the eight SRAMs. Of that, 40.0 mW is the fixed 5 mW that the
sign-off takes for each SRAM. The rest is the clock-pin energy of the macro's
typical view, 13.81 pJ on each edge of each clock pin whether its chip select
is active or not, which is 2.07 mW a pin at 75 MHz and 16.6 mW for each port
over the eight macros.

Release 1.2 saves 16.6 mW by holding port 1's clock low, and a further
16.6 x (1 - d) mW by clocking port 0 only in request cycles, where d is the
share of cycles with a request, taken over the eight macros. Its estimate is
therefore

    power = 72 + 16.6 d mW

which gives 75 to 82 mW for d between 0.2 and 0.6 on the sustained workload.
The goal of the release 1.2 sign-off configuration ``vdec_lp`` is 82 mW on
``power_mw``, which port 1's clock alone (about 88 mW) does not meet. The
IR-drop analysis still takes each SRAM at 5 mW.

9 RTL freeze
============

The RTL is frozen at commit e8eeb5f, the last commit that changed ``rtl/`` or
``design.json``. The routed design built from it passed every item of the
whole sign-off run in both modes at ss, tt and ff (run signoff-1 in the
project's run table). From this point an RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message.

The frozen outline is listed below. Utilization counts standard cells, taps
and macros against the core area, as section 7 defines it.

=====================  ===============  ===============  =============
Figure                 Width (um)       Height (um)      Area (mm2)
=====================  ===============  ===============  =============
Die                    3418.72          1754.40          5.998
Core                   3378.24          1689.12          5.706
=====================  ===============  ===============  =============

Utilization is 45.3% at the floorplan, 46.2% after placement and 46.9% after
routing (26,369 placed cells, 0.343 mm2 of cells and 2.276 mm2 of macros).

The planned size was about 36,000 placed cells at ``UNPACK_LANES`` = 4. The
first synthesis counted 18,460 cells (18,907 in the signed-off netlist), and
the routed design holds 26,547 placed cells (layout eco-8), so the planned size
is corrected to about 27,000 placed cells, and the specification's cell limit
is twice the corrected 19,000 synthesized cells. The IHP reference of the same
RTL synthesizes to about 31,400 cells, near the first estimate, because its
library has no flip-flop with a load enable and no full adder, so each
enabled register's multiplexer and each adder bit is built from gates. Nothing
was added to the design to reach a size.

Three review findings were open at freeze: a new stream ID flushes no held
slot (R5), a slice whose first fragment trails the next line's loses its line
(R10), and frames of 4 to 7 lines never exert back-pressure (R11). The design
was kept, and *flatbill-vdec interface*, section 5, states what is seen at the
ports in each case and the rules that the talker and software must keep. They
are recorded in *flatbill-vdec design review*.

Release 1.1 changes the RTL after freeze, for the stream restart of section
6.5, which review finding R5 and the stopped-talker case called for. The
change is a functional ECO. The released RTL stays as it is, the change
stands as a patch that is applied to a copy, and the routed 1.0 design is
patched in place with its outline, pins and every unchanged cell kept.

Release 1.2 changes only the sky130 memory wrapper, to gate the SRAM clocks
of section 2.1. In release 1.1 both clock pins of every macro toggle in every
cycle, whether a request is made or not, which falls short of clock gating
throughout. The change is a power ECO on the signed-off 1.1 database. The two
patches of release 1.1 stay as released, and the gating change is a further
patch that is applied after them to a copy. The ECO stage adds the eight gates
and the ties by its own commands, removes the ``clk1`` leaf buffers and any
clock branch that then drives nothing, and places only the new cells, with
every other cell fixed. It then routes incrementally and repairs setup, hold,
slew and antennas. The scan chains and their lengths, the outline, the pins
and the ports are unchanged. The IHP wrapper and every other module stay as in
release 1.1, so the IHP reference of release 1.1 stays the reference. Release
1.2 is signed off in its own configuration, ``vdec_lp``, with the same limits,
the power goal of section 8.1 and a frozen table against the 1.1 final
database.

10 Speed grade of release 1.3
=============================

Release 1.3 is a second speed grade of the same block, with ``core_clk`` at
11.111 ns (90 MHz). The function is that of release 1.2 cycle for cycle, and
the RTL and testbench are those of release 1.2. No constant of the design
depends on the core period, because the pacer works in gPTP nanoseconds and
every other budget is in cycles, so the line time of 1,024 cycles, the
release latency of 64 cycles and the one-cycle pointer loop hold unchanged.
A line then takes at most 11.4 us. ``fabric_clk`` stays at 20 ns and scan
shift at 50 ns, with capture timed with both clocks in phase as in release
1.0.

10.1 Budgets
------------

The uncertainties, derates, drivers, loads and port budgets in nanoseconds
are those of section 8, and every bound of one core period (the synchronizer
first stages, the commit and snapshot banks, ``core_rst_n`` and the lockup
crossing) becomes 11.111 ns. The budgets left inside the block at 11.111 ns
are listed below, from the mean clock arrival at the port registers.

=======================  ===========  ================  =====================
Interface                Budget (ns)  Inside the block  Registered in the
                                      (ns)              block
=======================  ===========  ================  =====================
Stream inputs            5.3          5.4               yes, but
                                                        ``s_axis_tvalid``
                                                        feeds a gate enable
gPTP time                6.0          4.7               yes
Pixel outputs            6.7          4.0               yes
``pix_ready``            6.7          4.0               no
=======================  ===========  ================  =====================

``pix_ready`` enables the pixel output register and the skid state, and a
register on it would change the port in a cycle, so these paths are closed by
placement. The output stage and its gates stand at the east pins, and
``pix_ready`` drives no clock gate. The half-cycle SRAM read keeps at least 3
ns of slack at ss, with each SRAM's clock gate driving its ``clk0`` pin from
beside the macro and ``clk1`` tied low.

The pointer loop's endpoint takes about 1.7 ns for uncertainty, setup and
derate, so at 11.111 ns the loop must arrive within about 9.4 ns, its start
register's clock-to-output included. Its placed slack at ss, before the clock
tree, must be at least +0.4 ns.

The core tree is built for the shorter period. Over every register and SRAM
clock pin at ss its skew, from the earliest early to the latest late arrival,
must be at most 0.6 ns, and its insertion no larger than that of release 1.2
(5.532 ns). Every clock gate, the eight SRAM gates included, takes
``scan_en`` as its test enable.

10.2 Floorplan
--------------

The grade keeps the released floorplan of section 9: the die, the core, the
rows, the macro places and orientations, the pins, the pin order and the
power grid of releases 1.0 to 1.2. Its floorplan and pin stages take them
from the 1.0 final layout rather than from the netlist's area, so the hand-off
abstract has the same outline, pins and supply straps as that of release 1.2,
and the chip's floorplan takes either grade. The timing views and the mean
port-register arrival are the grade's own (*flatbill-vdec integration notes*,
section 10).

10.3 Size and power
-------------------

The grade is synthesized afresh at 11.111 ns within the cell limit of 38,000.
An RTL change is allowed only for a path that the layout cannot close, after
its report has been read and physical fixes tried, and none was needed.
Power has no goal in the grade. With 40 mW of fixed SRAM power and the rest of
release 1.2's 76.2 mW scaling with frequency, about 84 mW is expected at tt on
the sustained workload, whose line rate is 1.2 times that of release 1.2 in
real time for the same lines in cycles.

11 Spare cells and metal-only changes of release 1.4
====================================================

Release 1.4 is the 75 MHz product of release 1.2 with groups of spare cells
in its free sites, so that a later fix can be made in the metal and via
layers alone. The function, the RTL, the testbench, the constraints, the
outline and the timing are those of release 1.2. The spare cells are not in
the RTL. Each has every input tied and drives nothing, so the routed netlist
keeps the function of the synthesized one. Release 1.3 holds no spares.

11.1 Spare groups
-----------------

A late change most often adds a register bit with its decode, read path and
interrupt term, or changes a decode, and most of those lie in the register
block on ``fabric_clk``. Each group therefore holds the cells below, within
about 24 um.

=================  ======  ======================================================
Cell               Count   Use
=================  ======  ======================================================
``sdfrtp_1``       2       register bit, the scan flop with reset of the design
``mux2_1``         1       load enable of a bit on an ungated clock
``nand2_1``        2       decode
``nor2_1``         2       decode
``inv_1``          2       decode, polarity
``xor2_1``         1       compare, parity
``a21oi_1``        1       read-mux and interrupt terms
``o21ai_1``        1       read-mux and interrupt terms
``buf_4``          1       a long new net, or loads split off a driver
``clkbuf_4``       1       the clock of a used flop
``dlygate4sd3_1``  3 or 1  hold on a new flop-to-flop hop, three in a group that
                           serves fabric registers
``diode_2``        1       antenna repair of a new net
``conb_1``         1       ties every input of the group low
=================  ======  ======================================================

A spare flop has its clock tied low and its reset held active, so it draws no
clock power and its output is 0. Every spare's instance name is
``spare_g<NN>_<role>``, where NN numbers the group and the role is one of
``dff0``, ``dff1``, ``mux0``, ``nand0``, ``nand1``, ``nor0``, ``nor1``,
``inv0``, ``inv1``, ``xor0``, ``aoi0``, ``oai0``, ``buf0``, ``clkbuf0``,
``dly0`` to ``dly2``, ``diode0`` and ``tie0``. The tie net of group NN is
``spare_g<NN>_low``.

The groups are spread over the logic so that the centre of a group lies
within 150 um of every register of the design, and within 120 um of every
register of the register block, the listener, the pacer and the unpacker,
where late changes are most likely. A fabric group is one with a
``fabric_clk`` register in reach. The groups stand in sites that were free
in release 1.2 and that no clock net crosses in met1, so that the router need
not move the clock tree to reach them. The hand-off notes list every spare
cell with its place.

11.2 Scan
---------

The spare flops are outside the scan chains, which keep the lengths of
release 1.2 (1,465, 1,465, 1,466 and 1,466). The project's scan checks leave
a flop out by its ``spare_`` prefix while its clock is on a tie, and count it
once it is chained. A used spare flop that is in no chain fails them.

A flop that a change puts to use joins a chain of its own clock in the same
change. Only chain 3 holds ``fabric_clk`` flops, so a fabric stitch can leave
the chains two flops apart. The change then moves the first flop of the
longer chain into the chain before it, where the two chains meet, ahead of
that chain's last flop, and repeats at the next meeting while two chains
differ by two. Every chain keeps a flop with a reset at its end. The chain
list that the scan shift check reads is written again with the change.

11.3 Metal-only changes
-----------------------

A change after tape-out alters the metal and via layers alone. No cell is
added, removed, moved or resized, and fill and decap cells stay. A change is
written as connections, one statement to a line, as below.

==============================================  ==================================================
Statement                                       Meaning
==============================================  ==================================================
``join PIN pin OTHER``                          the pin leaves its net and joins the net that the
                                                other pin is on in the base
``join PIN net NET``                            the pin joins an existing net
``join PIN new NET``                            the pin joins a net that the change makes
``flop FLOP gate_of REGISTER``                  the used flop must be clocked behind the gate of
                                                that register
``chain insert CHAIN FLOP after OTHER``         the flop follows the other in the chain list
``chain move FROM TO``                          the first flop of chain FROM goes ahead of the last
                                                flop of chain TO
==============================================  ==================================================

Only a spare pin may leave its tie, and only a load pin of the release may
move. Every net that the change touches must have one driver afterwards. The
change must follow these rules:

- Hold on a new flop-to-flop hop is met with the group's delay cells. A new
  ``fabric_clk`` hop needs about 0.35 ns of delay at ff, which two delay
  cells give.
- An antenna violation on a changed net is mended by a change of layer or
  with the group's diode, never with a new diode.
- A used flop takes its clock through its group's ``clkbuf_4``, driven from
  the net that feeds the leaf buffer of the registers that it works with, so
  that no existing leaf gains load or slew. The leaf is chosen by its clock
  gate, whose enable must cover the new flop's load condition. A flop that
  needs no gate takes an ungated branch, with the group's mux holding its
  state as the load enable.
- A used flop's reset joins the reset of its domain, and its scan enable the
  nearest leaf of the ``scan_en`` tree.

The stage applies a change to a base's final layout and routes only the
nets that it touches. Every other net is held in its own shapes as special
wiring in a scratch session, the changed nets are routed around them, and
their wiring is written into the changed layout. The stage fails on any
difference in an untouched net's wiring, in the cells, pins, rows or supply
wiring from the base, on a DRC or antenna fault, and on a hold violation at
ff through a changed net in either mode. It repairs nothing.

12 Release 1.5: no event bit from the first snapshot after a reset
==================================================================

Release 1.5 is the first fix made on the spares of release 1.4. It is a change
of function in the metal and via layers alone, on the 1.4 final layout. The
cells, fill, clock tree cells, outline and pins are those of release 1.4, and
the pixel output is that of release 1.2 cycle for cycle.

12.1 Function
-------------

In releases 1.0 to 1.4 the first snapshot after a fabric reset is compared
with cleared status registers, and the first after a core reset with counts
from before the reset. Either can set ``LINE_LOST``, ``TS_REPLACED`` or
``FRAG_DROPPED`` when no line was lost and no fragment dropped, and an enabled
``irq`` then rises for an event that did not happen.

From release 1.5 the first snapshot copied after either reset loads the
status registers and sets no event bit. Every later snapshot sets the bits as
before. Events that fall between the last snapshot before a reset and the
first after it are not reported as events, although the counters still count
them. ``COMMIT_DONE`` is unchanged. After a core reset alone with a commit bank
loaded, the repeat of the commit still sets it, because the repeat is a real
commit. No other register, port or cycle changes.

12.2 RTL
--------

The change touches ``vdec_regs`` alone and is written in the form that the
spares build, so that the routed netlist can be proved against it.

=====================  ==============================================================
Signal                 Function
=====================  ==============================================================
``counts_load``        ``snapshot_copy`` or not ``core_running``
``counts_valid``       fabric register on the ungated ``fabric_clk``, cleared by the
                       fabric reset, loads ``core_running`` when ``counts_load`` is
                       high and holds its value otherwise
``snapshot_copied``    ``snapshot_copy`` and ``counts_valid``, one cycle later
=====================  ==============================================================

``snapshot_copied`` is read only by the set terms of the three event bits and
by the scan chain, so the status registers, counters and ``COMMIT_DONE`` keep
their function. A copy made in the first cycle after the fabric reset ends, or
a snapshot in flight at either reset, is a first copy and sets nothing.

12.3 Metal-only change
----------------------

The change uses the spares of group 12, a fabric group about 120 um from
``snapshot_copied``. Group 13, nearer, stands under wiring too dense for the
new nets to route clean. The cells and their connections are listed below.

===================  ==================================================================
Spare                Use
===================  ==================================================================
``dff0``             ``counts_valid``, with the reset and the ``scan_en`` leaf of
                     ``snapshot_copied``
``clkbuf0``          its clock, fed from ``clknet_9_4__f_fabric_clk``, the ungated
                     trunk that drives the leaf buffer of ``snapshot_copied``
``nor0``             ``snapshot_copy`` nor the inverted ``core_running``, the mux select
``inv0``             ``core_running`` from its inverted net
``mux0``             holds ``counts_valid`` (select high) or loads ``core_running``
``dly0``             hold delay on the output of ``counts_valid``
``nand0``, ``inv1``  ``snapshot_copy`` and ``counts_valid``, to the D of
                     ``snapshot_copied``
===================  ==================================================================

The mux's select is the nor2 output, high while neither a copy is made nor
the core is seen in reset, so it holds on A1 and loads ``core_running`` on A0.
This is the RTL's function with the select inverted. Every hop from the new
flop passes ``dly0``, which gives the hold margin of a ``fabric_clk`` hop at ff
in both modes. The flop joins chain 3 ahead of ``snapshot_copied``, behind the
hold buffer that already follows ``write_phase``. The rebalance of section
11.2 then moves one flop from chain 3 into chain 2 and one from chain 2 into
chain 1, so the chains hold 1,465, 1,466, 1,466 and 1,466 flops.

A net that keeps its driver keeps its base wiring. The stage cuts back only
the wiring that reached a pin leaving the net, and the net's own wiring on
the layer above that pin, which would shut the pin's new net out of it. Where
that cut parts the net, the router joins the pieces again inside a guide over
the cut. The kept wiring is FIXED while the router adds the branch to each new
pin, inside a guide from the pin to the nearest kept wire. A group's tie net
runs across the pins of its spares, so it is routed afresh. The stage fails
when the remaining base wiring of a kept net differs from the base, and the
record gives the clock arrival at every sink below the tapped trunk against
release 1.4.

13 Release 1.6: power recovery on a full-layer revision
========================================================

Release 1.6 is the function of release 1.5, cycle for cycle, synthesized
and laid out afresh in the released outline with the released macro places,
pins and power grid. It is built to draw less power: every register bank
whose load enable synthesis can see is clock-gated, which leaves 314 core
bits with a load enable ungated (section 14.1), and the core clock tree is
planned. The
pixel trace, ``irq`` and the AHB-Lite read data equal those of release 1.5.

13.1 Clock gating
-----------------

Synthesis gates a bank whose load enable it can see, with sdlclkp gates of at
most 30 bits each, whose test enable the scan stage ties to ``scan_en``. The
enables of most core banks come from registers cleared through
``reset_sync``, whose scan bypass reaches the ``core_rst_n`` pin, and the
functional constraints bound that pin by a delay alone. Synthesis takes no
enable behind such an untimed clear, so it times ``core_rst_n`` and
``scan_mode`` as core inputs for itself alone. Layout and sign-off keep the
bound. The register block's event counters were written every cycle with a
zero increment, and an RTL patch on the 1.5 tree gives each an increment
enable, since the 1.5 power report shows 160 counter bits loading every
cycle.

Two kinds of register get no synthesis gate. A register already behind a
unit gate gets none, so that no gate stands behind another in the core tree.
The pixel output and stream input registers keep their unit's clock, since
their enables come from ``pix_ready`` and ``s_axis_tvalid``, which reach no
other gate (finding 24). The bank count of the final synthesis is listed
below, and every ungated bank is listed with its reason in
``doc/ungated_banks.csv``.

==============  =====  =======  ========  ===============================================
Clock           Bits   Gated    Ungated   Reasons of the ungated bits
==============  =====  =======  ========  ===============================================
``core_clk``    5,183  4,537    646       loading every cycle (pacer time and difference
                                          pipeline, control state, SRAM request and read
                                          pipeline), the snapshot bank under its
                                          crossing bound, sets of fewer than 8 bits,
                                          synchronizers
``fabric_clk``  680    656      24        sets of fewer than 8 bits, synchronizers
==============  =====  =======  ========  ===============================================

Before layout, the saving was estimated bank by bank from each bank's load
duty in the workload's activity of release 1.5 and each register's clock-pin
power in its power report (finding 37). The newly gated banks save about
4.07 mW of register power against the 4.26 mW that 72 mW needs from 76.26
mW, so the goal also rests on the leaf nets below the new gates and on the
shallower tree. The record is *Clock gating of release 1.6*.

13.2 Core trunk
---------------

``core_clk`` enters at the south edge in the middle macro gap. The trunk is
three stages of clkbuf_16:

=========  ===========================  ======================================================
Stage      Place                        Drives
=========  ===========================  ======================================================
root       at the pin, (1650, 60) um    816 um north through the gap to three hubs
hubs       in the channel at y 876 um   west (x 1600) and east (x 1800): 1,080 to 1,100 um to
                                        two taps each; middle (x 1700): 60 um to one tap
taps       at y 876 um                  the tree builder's leaves of their stretch of the channel
=========  ===========================  ======================================================

The five taps stand over the four SRAM columns (x 520, 1262, 2156 and 2899
um) and the middle of the channel (x 1700 um), near the unit gates. About
3,100 um of trunk wire reaches them. Every core sink goes to the nearest tap
along the channel, and a unit gate with 16 or more registers at another
tap's stretch gets a copy there. The trunk is fixed, and the builder builds
below the taps and below every gate. A gate that drives its registers alone
in the place of a leaf buffer left edges of up to 1 ns, because a bank's
registers lie far apart, so the builder puts its buffers below every gate
(*Core trunk of release 1.6*, section 2). After the tree, the highest branch
whose registers all arrive more than 0.12 ns before the latest takes a
clkbuf_2 in front of it, in two rounds.

At ss on the routed design (layout pwr-4, with the parasitics of run
pwr-signoff-2) the trunk reaches the hub inputs at 0.68 ns and
the tap outputs at 1.48 to 1.78 ns, and the tree below them takes about 2.1
ns more. The fabric tree is held back by a clkdlybuf4s25_2 and a clkbuf_2 at
its root, so that the core tree's mean arrival lands after the fabric
tree's, as shift mode needs (finding 36).

14 Release 1.7: fault mends on the 1.6 layout flow
==================================================

Release 1.7 is the function of release 1.5 with six faults mended, laid out
afresh in the released outline by the flow of release 1.6. Its function is
the one that sections 4 to 6 give, and it differs from release 1.5 in the
cases below.

=============================================  ==========================================  ========
Case                                           Release 1.7                                 Section
=============================================  ==========================================  ========
fragment decided in the cycles of its own      dropped and counted as stale                4.3
line's release
derived time                                   ready at most 13 cycles after the line      5.2
                                               becomes the next line
later line that gives a derived time           held in a slot, or decoded and waiting      5.2
                                               for release
spacing that is negative or 2^24 ns or more    neither seeds nor updates P                 5.2
core reset seen by the fabric                  through a ``sync_2ff``, two ``fabric_clk``  6.2
                                               cycles after each edge of its own
                                               ``reset_sync``
``UNPACK_LANES`` other than 4                  refused at elaboration                      5.3
=============================================  ==========================================  ========

14.1 Clock gating
-----------------

Every register bank with a load enable of 8 bits or more is clock-gated.
Synthesis gates the banks whose enable it can see, as in section 13.1, and
for itself alone also moves the snapshot bank's crossing bound onto the
fabric registers that it feeds, since a bound that starts from a bank keeps
the bank's load multiplexer. Two kinds of bank take gates in the RTL,
because synthesis gates no enable that reads another clock's register and
folds an event into a counter's increment where that is smaller: the stream
ID and active-lines count, under three gates that open on every copy of the
commit bank, and each event counter, under a gate on its own event. Bits on
an enable shared by fewer than 8 registers stay ungated, since a gate would
save less than 8 uW each at tt. The synthesis gates 4,864 of the 5,245 core
bits and 656 of the 682 fabric bits, and every ungated bank is listed with
its reason in ``doc/ungated_banks_1_7.csv``.

14.2 Clock tree
---------------

The core trunk is that of section 13.2, and no unit gate is copied to
another tap, because the copies left the proof of the routed netlist
undecided.
