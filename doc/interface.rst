.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and ordering rules of vdec
.. ----------------------------------------------------------------------------

============================
flatbill-vdec interface
============================

1 Ports
=======

Every output is driven by a register next to its pin. The ports are listed
below by interface.

1.1 Clocks, resets and test
---------------------------

==================  ====  =====  ==========================================================
Port                Dir   Width  Function
==================  ====  =====  ==========================================================
``core_clk``        in    1      core clock, 75 MHz
``core_rst_n``      in    1      core reset, asserted low asynchronously, released through a
                                 synchronizer
``fabric_clk``      in    1      register clock, 50 MHz, asynchronous to ``core_clk``
``fabric_rst_n``    in    1      AHB-Lite HRESETn, released synchronously to ``fabric_clk``
``scan_en``         in    1      scan shift enable, test enable of every clock gate
``scan_mode``       in    1      scan mode, bypasses the core reset synchronizer
``scan_in[3:0]``    in    4      scan chain inputs
``scan_out[3:0]``   out   4      scan chain outputs. Outside scan mode each follows the last
                                 flop of its chain, which has a reset
==================  ====  =====  ==========================================================

1.2 Stream (core_clk, west edge)
--------------------------------

The stream is an AXI4-Stream slave carrying whole Ethernet frames without FCS,
as described in section 4 of the specification. A beat is taken when
``s_axis_tvalid`` and ``s_axis_tready`` are both high.

======================  ====  =====  ====================================================
Port                    Dir   Width  Function
======================  ====  =====  ====================================================
``s_axis_tdata[31:0]``  in    32     frame bytes, first byte in bits 7:0
``s_axis_tkeep[3:0]``   in    4      valid bytes of the last beat (1, 3, 7 or F)
``s_axis_tvalid``       in    1      beat valid
``s_axis_tlast``        in    1      last beat of the frame
``s_axis_tready``       out   1      beat taken; low in core reset, before the first
                                     configuration is applied, and while a fragment waits
                                     for a slot
======================  ====  =====  ====================================================

1.3 gPTP time (core_clk, south edge)
------------------------------------

``ptp_time[63:0]`` is the gPTP time in nanoseconds, synchronous to
``core_clk``. The block takes it as a plain count and assumes it never goes
backwards.

1.4 Pixels (core_clk, east edge)
--------------------------------

The pixel port is an AXI4-Stream-like master. A pair is taken when
``pix_valid`` and ``pix_ready`` are both high. While ``pix_valid`` is high and
``pix_ready`` is low, every pixel output holds its value.

===================  ====  =====  ========================================================
Port                 Dir   Width  Function
===================  ====  =====  ========================================================
``pix_data[23:0]``   out   24     pixel 2j in bits 11:0, pixel 2j+1 in bits 23:12
``pix_valid``        out   1      pair valid
``pix_sol``          out   1      first pair of a line
``pix_eol``          out   1      last pair of a line (pair 959)
``pix_sof``          out   1      first pair of the line sent in line 0's place
``pix_ready``        in    1      pair taken
===================  ====  =====  ========================================================

1.5 Registers (fabric_clk, south edge)
--------------------------------------

=======================  ====  =====  ====================================================
Port                     Dir   Width  Function
=======================  ====  =====  ====================================================
``ahb_hsel``             in    1      slave selected
``ahb_haddr[11:0]``      in    12     byte address
``ahb_htrans[1:0]``      in    2      transfer type, NONSEQ or SEQ starts a transfer
``ahb_hwrite``           in    1      write
``ahb_hsize[2:0]``       in    3      size, byte, halfword or word
``ahb_hwdata[31:0]``     in    32     write data, in the data phase
``ahb_hready``           in    1      previous transfer complete
``ahb_hrdata[31:0]``     out   32     read data
``ahb_hreadyout``        out   1      transfer complete
``ahb_hresp``            out   1      always low (OKAY)
``irq``                  out   1      interrupt, high while any enabled status bit is set
=======================  ====  =====  ====================================================

2 AHB-Lite transfers
====================

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Writes complete with no wait state, and the data of
the data phase is written on the edge that ends it. The written byte lanes
follow ``ahb_hsize`` and ``ahb_haddr[1:0]``. Reads take one wait state
(``ahb_hreadyout`` low for one cycle), and the data returned is the register's
value after every earlier write has landed. Every response is OKAY. An address
that the map does not list reads as zero and ignores writes.

3 Register map
==============

All registers are 32 bits wide at word addresses. Bits not listed read zero.
Access types are RW (read and write), RO (read only), W1C (write one to clear)
and WO (write only, reads zero). The shadow registers below 0x040 are held in
the fabric domain and reach the core only through a commit.

=======  ================  ======  ===========  =============================================
Offset   Name              Access  Reset        Function
=======  ================  ======  ===========  =============================================
0x000    ``ID``            RO      0x56444543   block identifier
0x004    ``CTRL``          WO      0            bit 0 ``COMMIT``, bit 1 ``RESTART``
0x008    ``STATUS``        RO      0            bit 0 ``COMMIT_BUSY``, bit 1
                                                ``COMMIT_PENDING``, bit 2 ``CORE_RESET``,
                                                bit 3 ``COMMITTED``, bit 4
                                                ``RESTART_BUSY``
0x00C    ``IRQ_STATUS``    W1C     0            bit 0 ``LINE_LOST``, bit 1 ``TS_REPLACED``,
                                                bit 2 ``FRAG_DROPPED``, bit 3
                                                ``COMMIT_DONE``
0x010    ``IRQ_ENABLE``    RW      0            bits 3:0, one for each ``IRQ_STATUS`` bit
0x020    ``STREAM_ID_HI``  RW      0            stream ID bits 63:32
0x024    ``STREAM_ID_LO``  RW      0            stream ID bits 31:0
0x028    ``ACTIVE_LINES``  RW      1080         bits 10:0, lines in a frame (4 to 2047)
0x02C    ``PRES_OFFSET``   RW      0            presentation offset in ns, signed
0x030    ``LEAD_LIMIT``    RW      1000000      largest usable lead of a timestamp, ns
0x034    ``WINDOW``        RW      2000         bits 23:0, largest timestamp error from the
                                                prediction, ns
0x038    ``GAIN_0``        RW      0x10101010   gains of LL5 (7:0), H5 (15:8), H4 (23:16),
                                                H3 (31:24)
0x03C    ``GAIN_1``        RW      0x00001010   gains of H2 (7:0), H1 (15:8)
0x040    ``FRAG_COUNT``    RO      0            fragments accepted (15:0), frames foreign
                                                (31:16)
0x044    ``DROP_COUNT``    RO      0            fragments stale (15:0), ahead (31:16)
0x048    ``FAULT_COUNT``   RO      0            fragments duplicate (15:0), malformed (31:16)
0x04C    ``LINE_COUNT``    RO      0            lines sent (15:0), of which lost (31:16)
0x050    ``TS_COUNT``      RO      0            timestamps unusable on lead (15:0), replaced
                                                outside the window (31:16)
0x054    ``PERIOD``        RO      0            bits 23:0, line period estimate in ns, 0
                                                until seeded
=======  ================  ======  ===========  =============================================

3.1 Status bits
---------------

``COMMIT_BUSY`` is high while the commit request or its acknowledge is high.
``COMMIT_PENDING`` is high from a commit until the commit bank is loaded.
``CORE_RESET`` is high while the fabric sees the core in reset. The fabric
sees the fall of ``core_rst_n`` within two ``fabric_clk`` cycles and its rise
within four. ``COMMITTED`` is high once a commit bank has been
loaded since the fabric reset.

``CTRL.RESTART`` (release 1.1) acts only in a write that also sets
``CTRL.COMMIT``, and makes that commit restart the stream (*flatbill-vdec
specification*, section 6.5). Written alone it is ignored. ``RESTART_BUSY`` is
high from such a write until the acknowledge of the commit that carries the
restart returns. The core has then applied the restart, so the falling edge of
``RESTART_BUSY`` tells software that the restart has taken effect. The fabric
reset clears it.

``LINE_LOST``, ``TS_REPLACED`` and ``FRAG_DROPPED`` are set when a snapshot
brings a lines-lost count, a timestamp count, or a stale, ahead, duplicate or
malformed count that differs from the one before. From release 1.5 the first
snapshot copied after either reset only loads the status registers and sets
none of these bits, and every later snapshot sets them as before. Software
therefore need not clear these three bits after a reset. An event that falls
between the last snapshot before a reset and the first after it is not
reported as an event, although the counters hold it. In releases 1.0 to 1.4
the first snapshot after a reset is compared with cleared or older counts and
may set these bits, so software clears ``IRQ_STATUS`` after a reset.

``COMMIT_DONE`` is set when the acknowledge of a commit returns. The repeat
of a commit after a core reset needs a commit bank loaded since the fabric
reset (``COMMITTED``), and shows in ``COMMIT_DONE`` but not in
``COMMIT_PENDING``. The repeat is a real commit, so in every release it sets
``COMMIT_DONE`` after a core reset alone with ``COMMITTED`` set, and software
clears that bit after a core reset.

3.2 Counters
------------

The counters count in the core, wrap at 16 bits and are cleared by the core
reset. A line is counted as sent once at its release decision, whether it is
sent from its own data, as a repeat or as zeros, and a repeat or zero line is
also counted as lost. A fragment written into a slot and found short at its
end is counted as malformed, and not as accepted. A fragment dropped at its
header is counted there as duplicate, stale or ahead, also when its frame then
ends short. A frame that ends in the beat that completes its payload header is
counted as malformed at the header. The status registers hold the last
snapshot and are cleared by the fabric reset. A snapshot is taken about every
16 core cycles.

4 Ordering rules
================

Where two requests meet on one address or resource the outcome is as listed
below.

==============================================  =============================================
Case                                            Outcome
==============================================  =============================================
``COMMIT`` while a commit is pending            one commit, which loads the shadow registers
                                                as they are when the bank is loaded
``COMMIT`` while the handshake is busy          the commit is pending until the handshake is
                                                idle
shadow write after ``COMMIT``, before the load  included in that commit
shadow write after the load                     not in that commit, only in the next
``COMMIT`` during a core reset                  pending until the core leaves reset; a
                                                commit loaded in the first two
                                                ``fabric_clk`` cycles of the reset is
                                                repeated when the core leaves it
fabric reset with a commit in flight            the core copies the whole commit or nothing
core reset                                      the fabric repeats the last loaded commit
                                                bank when the core leaves reset
                                                (``core_rst_n`` low for at least three
                                                ``fabric_clk`` cycles)
read after write to the same address            returns the written value
W1C write and a new event in the same cycle     the bit stays set
status read while the core is in reset          the last snapshot, ``CORE_RESET`` set
fragment for a held incomplete slice, twice     both are written, the arrival bits merged
fragment for a held complete slice              dropped, counted as duplicate
fragment one line after the newer held slice    the older slice is lost at once if
                                                incomplete, else the stream waits
release while the line is still decoding        the decode is aborted and the last output
                                                line is sent again
new stream ID or line count during a frame      applied when the pacer's next line is 0,
                                                or at once by a restart
new gains during a slice                        applied from the next slice
``RESTART`` with a commit pending               one commit, which restarts
``COMMIT`` alone while a restart is pending     one commit, which restarts
``RESTART`` written without ``COMMIT``          ignored
restart after a line's release                  the line is sent to its last pair, then
                                                nothing more of the old stream
restart with a slot opened in the cycle before  the slot is cleared
core reset after a restart commit               the repeated commit restarts again
first snapshot after either reset (1.5)         loads the status registers and sets no event
                                                bit
snapshot in flight at either reset (1.5)        a copy made before the reset reaches the
                                                fabric sets bits as usual, a copy after it is
                                                the first snapshot
==============================================  =============================================

5 Stream rules
==============

The talker and the software that controls the block must keep the rules
below. Each follows from the slot rules and the presentation time of the
specification (sections 4.3 and 5.2), and each subsection gives what is seen at
the ports when the rule is not kept. A is the active-lines count, and N is the
next line to be released.

5.1 Fragment order
------------------

A line's slot is opened by the first of its fragments to arrive, so the first
fragment of every line must arrive before any fragment of a later line. Once a
line is open, its other fragments may arrive in any order and between the
fragments of the next line.

A fragment of a line L that is not held, while a later line is held, is
dropped. It is counted as ahead when L lies between the two held lines, and as
stale otherwise. Line L then gets no data and is lost at its release. The
outcome at the ports is listed below.

==================  ==============================================================
Port or register    Outcome
==================  ==============================================================
``DROP_COUNT``      each dropped fragment, as stale or as ahead
``IRQ_STATUS``      ``FRAG_DROPPED`` and ``LINE_LOST`` set
Pixel port          line L sent as a repeat of the last output line, or as zeros
                    before any output, at its predicted time or at the time derived
                    from the nearest later line that is held in a slot or decoded
                    and waiting for release
``LINE_COUNT``      line L counted as sent and as lost
==================  ==============================================================

5.2 Lead of the talker
----------------------

A fragment of line L is dropped as stale, and never waits for a slot, when L is
A/2 (rounded down) or more lines ahead of N. The talker must therefore send no
fragment of line L before line L - A/2 has been released. While the pixel port
keeps up, a line is released at its presentation time. A fragment sent too
early is counted in ``DROP_COUNT`` as stale, and its line is lost at its
release as in section 5.1.

The wait for a slot keeps a talker that sends its lines in order within this
limit in long frames. The two slots and the one coefficient bank that can hold
a decoded line waiting for release leave a waiting fragment at most three lines
ahead of N. Until the first line decoded after a core reset has been released,
both banks can hold waiting lines, and the fragment can be four lines ahead.
The same holds after a restart until the first line of the new stream has been
released. The limit therefore binds the talker only in frames of fewer than 8
lines, or of fewer than 10 lines until that first release. In frames of 4 or 5
lines the stream never waits, because line N + 2 is already stale.

5.3 Changing the stream
-----------------------

A commit without ``CTRL.RESTART`` changes the stream ID and line count while
the pacer waits for line 0 and flushes nothing, as in release 1.0. Slices and
decoded lines of the old stream are then kept and sent as lines of the next
frame. A commit without ``CTRL.RESTART`` may raise the line count. Lower it
with a restart. A commit with ``CTRL.RESTART`` applies every field at once and
flushes the old stream (*flatbill-vdec specification*, section 6.5), so it
serves in mid-frame too, also when the old talker has stopped with lines of
its frame unsent. The sequence below starts a new stream in this way.

====  ========  ==================================================================
Step  By        Action
====  ========  ==================================================================
1     software  Write ``STREAM_ID_HI``, ``STREAM_ID_LO`` and any other new value,
                then write ``CTRL`` with ``COMMIT`` and ``RESTART`` set.
2     software  Wait until ``STATUS.RESTART_BUSY`` is low. The restart has then
                taken effect, and frames of the old stream are counted as
                foreign.
3     talker    Start the new stream at any point. Fragments are dropped as stale
                until a fragment of a line 0 at offset 0 with its timestamp
                arrives, so a talker may start in mid-frame. When that fragment
                was cut by the restart, the stream starts at the next frame.
====  ========  ==================================================================

The state that the restart leaves is listed below.

=====================  ============================================================
State                  Outcome
=====================  ============================================================
Slices and decoded     cleared. A line released before the restart is sent to its
lines of the old       last pair. No other line of the old stream is sent, and no
stream                 line carries data of both streams
Timestamps             every held timestamp is invalid. Line 0 waits for a time of
                       its own
Period estimate        invalid, and seeded again from the new stream's lines 0 and
(``PERIOD``)           1. The new line period needs no change of ``WINDOW``
Lost lines             sent as zeros until a line of the new stream has been output
Counters               kept
=====================  ============================================================

In release 1.0 a commit made in mid-frame waited for line 0, which the pacer
reached only by releasing every line of the frame. When the old stream ended
with more than four lines of its frame unsent, the pacer waited in mid-frame,
the new stream ID was never applied, and only a core reset recovered. A
restart removes that case.
