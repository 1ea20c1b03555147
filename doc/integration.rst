.. ----------------------------------------------------------------------------
.. integration.rst : integration notes for the vdec block
.. ----------------------------------------------------------------------------

===============================
flatbill-vdec integration notes
===============================

1 Design
========

The ``vdec`` block is one flat hard macro for sky130. It takes a compressed
camera stream from the MAC's receive FIFO and drives two RAW12 pixels a cycle
to the CSI-2 transmitter (*flatbill-vdec specification*, section 1). The die
is 3,418.72 x 1,754.40 um and holds eight SRAM macros. Signals use met1 to
met4, and met5 carries the supply straps only. Ports and registers are
specified in *flatbill-vdec interface*. Measured figures come from run
signoff-5 on layout run eco-8, or from the bench and trace runs of the same
RTL, as each table states.

2 Pins and supply
=================

2.1 Pins
--------

The signal pins sit on three edges, as the floorplan plans them. The table
gives their layers, spans and sizes from the final DEF of layout run eco-8.

=====  =====  ====  ==============================  ========================  ============
Edge   Layer  Pins  Interfaces                      Span (um)                 Pin (um)
=====  =====  ====  ==============================  ========================  ============
West   met3   39    stream (``s_axis_*``)           y = 540.94 to 578.34      0.8 x 0.3
East   met3   29    pixel (``pix_*``)               y = 752.42 to 811.58      0.8 x 0.3
South  met2   165   registers, gPTP time, clocks,   x = 1,624.03 to 1,794.69  0.14 x 0.485
                    resets, test
=====  =====  ====  ==============================  ========================  ============

Bits are not in index order along an edge, so the chip routes to the
positions of the LEF abstract.

2.2 Supply
----------

``VPWR`` and ``VGND`` are pins on met5 only. Each is a set of horizontal
straps that run the whole die width, and the two nets alternate. The straps
of the final DEF of layout run eco-8 are listed below.

=========  ======  ==========  ==========  ============  ============
Net        Straps  Width (um)  Pitch (um)  First y (um)  Last y (um)
=========  ======  ==========  ==========  ============  ============
``VGND``   62      1.6         27.2        46.24         1,705.44
``VPWR``   62      1.6         27.2        59.84         1,719.04
=========  ======  ==========  ==========  ============  ============

The chip's met5 straps must land on both ends of every strap, at the west
edge (x = 0) and the east edge (x = 3,418.72 um). The IR-drop analysis took
each strap end as an ideal source, so a chip that feeds fewer ends must have
it repeated. The chip's drop up to the strap ends adds to the block's drop,
and the sum must stay within the chip's limit.

The supply figures of run signoff-5 are listed below. They are estimates,
because the SRAM has a typical view only.

==================================  =========================================
Figure                              Value (estimate)
==================================  =========================================
Power, tt_025C_1v80, workload       104.6 mW, of which 73.3 mW in the SRAMs
Current in each net at 1.80 V       58.1 mA
Mean current at each strap end      0.47 mA
Static IR drop, ``VPWR``            0.396% (7.14 mV), at coefficient RAM 1
Static IR drop, ``VGND``            0.372% (6.70 mV), at slice RAM 3
==================================  =========================================

The currents are the power divided by the supply and by the strap ends.
Power at ss or ff and the peak current were not measured.

Release 1.2 holds port 1's clock of every SRAM low and clocks port 0 only in
request cycles (*flatbill-vdec specification*, section 2.1). Its supply figures
are those of run lp-signoff-1 (layout gating-2), listed below, and they are
estimates on the same grounds.

==================================  =========================================
Figure                              Value (estimate)
==================================  =========================================
Power, tt_025C_1v80, workload       76.2 mW, of which 45.0 mW in the SRAMs
Current in each net at 1.80 V       42.4 mA
Static IR drop, ``VPWR``            0.273% (4.92 mV), at coefficient RAM 1
Static IR drop, ``VGND``            0.252% (4.53 mV), at coefficient RAM 1
==================================  =========================================

The goal of release 1.2 is 82 mW, against 104.7 mW in release 1.1
(*flatbill-vdec specification*, section 8.1). On the workload the share of
cycles with an SRAM request (d), taken over the eight macros, is 0.292 (0.420
for each coefficient RAM, 0.164 to 0.165 for each slice RAM). The IR drop still
takes each SRAM at 5 mW.

3 Clocks
========

3.1 Clock trees
---------------

The clock figures of run signoff-5 (layout run eco-8) are listed below.
Insertion and skew cover all register and SRAM clock pins. The port
registers are those that drive or take a port, and their skew is the largest
distance of one of them from their mean arrival.

==========  ======  ==============  =========  ===============  =========
Clock       Corner  Insertion (ns)  Skew (ns)  Port registers,  Port skew
                                               mean (ns)        (ns)
==========  ======  ==============  =========  ===============  =========
core_clk    ss      4.707 to 5.525  0.818      5.073            0.097
core_clk    ff      1.642 to 1.946  0.305      1.785            0.055
fabric_clk  ss      2.823 to 3.282  0.459      3.045            0.079
fabric_clk  ff      0.975 to 1.145  0.171      1.065            0.039
==========  ======  ==============  =========  ===============  =========

Release 1.1 adds eight flops on six new leaf buffers, and its clock
figures are those of run eco-signoff-8 (layout restart-14), listed below. A
chip that takes the 1.1 views balances its tree to these.

==========  ======  ==============  =========  ===============  =========
Clock       Corner  Insertion (ns)  Skew (ns)  Port registers,  Port skew
                                               mean (ns)        (ns)
==========  ======  ==============  =========  ===============  =========
core_clk    ss      4.722 to 5.542  0.820      5.089            0.102
core_clk    ff      1.638 to 1.947  0.309      1.789            0.049
fabric_clk  ss      2.844 to 3.425  0.581      3.059            0.202
fabric_clk  ff      0.981 to 1.204  0.223      1.069            0.078
==========  ======  ==============  =========  ===============  =========

In release 1.2 the port-0 clock of each SRAM passes through a clock gate in
place of its ``clk0`` leaf buffer, and ``clk1`` is tied low with its leaf
buffer removed (*flatbill-vdec specification*, section 8). The arrival of
``core_clk`` at the eight ``clk0`` pins is listed below for release 1.1 and
for run lp-signoff-1 (layout gating-2). The change must stay
within 0.15 ns at ss.

======  =====================  =====================  =====================
Corner  Release 1.1 (ns)       Release 1.2 (ns)       Largest change (ns)
======  =====================  =====================  =====================
ss      5.246 to 5.399         5.310 to 5.463         0.086
ff      1.823 to 1.896         1.828 to 1.893         0.050
======  =====================  =====================  =====================

Hold at the SRAM inputs is met at ff with no delay cell added by the ECO's
repair. The worst hold slack at the macro pins is +0.154 ns, against +0.161 ns
in release 1.1. The arrivals are the stage's own figures, late arrival from
the capture side of each pin's worst hold check (*SRAM clock-gating ECO of
release 1.2*, section 3).

3.2 Port budgets
----------------

The budgets are taken from the clock edge as it reaches the block's port
registers, that is the mean arrival above, and not from the clock pin. The
block was closed to the budgets below at ss and ff, with 5% OCV.

================  ==========  ================  ================  ===============
Interface         Clock       Input delay (ns)  Output delay      Uncertainty
                              max / min         (ns) max / min    (ns) setup / hold
================  ==========  ================  ================  ===============
Stream            core_clk    5.3 / 0           5.3 / 0           0.4 / 0.05
gPTP time         core_clk    6.0 / 0                             0.4 / 0.05
Pixel             core_clk    6.7 / 0           6.7 / 0           0.4 / 0.05
Registers         fabric_clk  10 / 0            10 / 0            0.6 / 0.6
``fabric_rst_n``  fabric_clk  10 / 0                              0.6 / 0.6
================  ==========  ================  ================  ===============

Inputs were driven by a sky130_fd_sc_hd__buf_4 and outputs loaded with 10 fF.
``core_rst_n`` is asynchronous and only its delay to the synchronizers is
bounded (13.333 ns). In scan shift both clocks run at 50 ns and all ports
have 10 ns.

The chip must meet the following:

- ``core_clk`` at 13.333 ns and ``fabric_clk`` at 20 ns, with the jitter at
  the block's pins inside the uncertainties above.
- The chip's registers on each interface are clocked at the block's mean
  port-register arrival within their skew, so the chip balances its tree
  to the block's clock pins with the insertion of section 3.1.
- No input changes before that edge, and each input settles within its
  budget after it. The chip's registers that take an output need no hold
  time past the edge and may use the whole output budget.
- ``fabric_rst_n`` is released synchronously to ``fabric_clk`` within its
  10 ns budget.

4 Resets
========

Each clock domain has a reset, and a reset of one leaves the other running
(*flatbill-vdec specification*, section 6.2). The ports show the following
during and after each reset alone.

==================  ========================================  ========================================
Reset               During                                    After release
==================  ========================================  ========================================
``core_rst_n``      ``s_axis_tready``, ``pix_valid`` and its  The core leaves reset on the second
                    flags fall at once, and a line in         ``core_clk`` edge. The fabric repeats
                    progress ends without ``pix_eol``.        the last commit when
                    Registers stay accessible, with           ``STATUS.COMMITTED`` is 1, and
                    ``STATUS.CORE_RESET`` at 1 and the last   ``s_axis_tready`` rises once it applies,
                    snapshot held.                            at least three cycles after release. The
                                                              next beat starts a frame, and the
                                                              counters and the pacer start again.
``fabric_rst_n``    ``ahb_hreadyout`` is high,                A transfer in the first cycle is taken.
                    ``ahb_hrdata`` 0 and ``irq`` low. The     The registers are at their reset values,
                    core goes on with its active              ``STATUS.COMMITTED`` is 0, and the status
                    configuration, and a commit in flight is  registers fill from the next snapshot.
                    copied whole or not at all.
==================  ========================================  ========================================

The time from the release of ``core_rst_n`` to the rise of
``s_axis_tready`` depends on both clocks and the commit handshake, and it was
not measured.

At power-up both resets are held low until both clocks run. They can then be
released in either order, because a commit made while the core is in reset
waits until it leaves reset. Software then writes the shadow registers and
sets ``CTRL.COMMIT``, and the stream is taken once the configuration applies.

5 Scan
======

The block has four full-scan chains, stitched after placement. The stitch
orders the flops of each domain along a serpentine, the core domain first, and
cuts the order into four, so only chain 3 changes clock. The chains of
layout run eco-8 are listed below.

=====  ================  =================  ======  ==========  ==========  =============
Chain  Input             Output             Flops   Starts in   Ends in     Lockup latch
=====  ================  =================  ======  ==========  ==========  =============
0      ``scan_in[0]``    ``scan_out[0]``    1,464   core_clk    core_clk    none
1      ``scan_in[1]``    ``scan_out[1]``    1,464   core_clk    core_clk    none
2      ``scan_in[2]``    ``scan_out[2]``    1,463   core_clk    core_clk    none
3      ``scan_in[3]``    ``scan_out[3]``    1,463   core_clk    fabric_clk  after flop 787
=====  ================  =================  ======  ==========  ==========  =============

The lockup latch (``scan_lockup_3``, a sky130_fd_sc_hd__dlxtn_1) follows the
last ``core_clk`` flop of chain 3. It is open while that flop's clock is low,
so the first ``fabric_clk`` flop takes the bit half a cycle later whatever the
skew between the trees. ``scan_out[0]`` to ``scan_out[2]`` are timed on
``core_clk`` and ``scan_out[3]`` on ``fabric_clk``.

The test inputs are driven as listed below in each mode.

==========  =============  ===========  ==================================  ===================
Mode        ``scan_mode``  ``scan_en``  Clocks                              Resets
==========  =============  ===========  ==================================  ===================
Functional  0              0            13.333 ns and 20 ns, asynchronous   as section 4
Shift       1              1            both 50 ns, in phase                both held high
Capture     1              0            both 50 ns, in phase                from the pins
==========  =============  ===========  ==================================  ===================

``scan_en`` is the test enable of all clock gates, so shift clocks all
flops. In release 1.2 this includes the SRAM clock gates, whose test enable
the ECO joins to ``scan_en``, so shift clocks the macros as in release 1.1.
``scan_mode`` bypasses the core reset synchronizer, so ``core_rst_n``
acts directly in both scan modes and is timed there as a 10 ns input. Capture
is timed at 50 ns only. The SRAM input registers are in the chains, so shift
can write the macros, and the macros themselves are not tested. Outside scan,
``scan_out[i]`` follows the last flop of chain i, which has an asynchronous
reset, so the port is known from reset on. The shift of each chain was
simulated on the final netlist in the routed checks of run signoff-5. No test
patterns were generated, so the fault coverage is not known.

6 Stream and pixel ports
========================

6.1 Stream
----------

``s_axis_tready`` is low during a core reset, until a configuration is
applied after power-up or a core reset, and while a fragment waits for a slot
(*flatbill-vdec specification*, section 4.3). Only the last occurs in normal
operation. A talker that sends each slice d cycles ahead of its release makes
the stream wait about max(0, d - 2,550) cycles a line, and one wait lasts at
most until the older held slice is decoded. At 1 Gb/s the link brings 1.67
bytes a core cycle, so the MAC's receive FIFO must hold about
1.67 x (d - 2,550) bytes beyond its own needs.

6.2 Pixel port
--------------

A pair is taken when ``pix_valid`` and ``pix_ready`` are both high, and the
outputs hold while ``pix_ready`` is low (*flatbill-vdec interface*, section
1.4). ``pix_ready`` may fall in any cycle and for any length. ``pix_sol``,
``pix_eol``, ``pix_sof`` and ``pix_data`` count only with ``pix_valid`` high,
because ``pix_sol`` (and ``pix_sof`` before a frame) can be high with
``pix_valid`` low while a line is awaited.

A line is released at the later of its presentation time and the end of the
previous line (*flatbill-vdec specification*, section 5.1), so each cycle of
``pix_ready`` stall delays the next release by one cycle. Back to back, the
1,024-cycle target less the line time below is the stall that a line can
take. Longer stalls make later lines late against their presentation times,
and once both slots are full the stream waits.

The stream and pixel figures are listed below with their runs.

========================================  ===================  ==================
Figure                                    Value                Run
========================================  ===================  ==================
Release to first pair, no backpressure    26 cycles            signoff-5, bench
Pairs of a line                           960 in consecutive   trace-2, workload
                                          cycles
Line time, back to back                   986 cycles           the two rows above
Idle cycles between lines, back to back   26                   the two rows above
Timestamp spacing of the workload         999 cycles           signoff-5, bench
Longest wait for a slot, stall run        846 cycles           signoff-5, bench
========================================  ===================  ==================

The release-to-pair delay is the same for all lines sent from coefficients,
within the specification's 48 cycles, and a line of zeros comes no later. The
stall run's wait follows from how far ahead that case sends its slices, and
it is not a bound.

7 Software
==========

The chip's driver keeps the rules of *flatbill-vdec interface* listed below.

- Write the shadow registers, then set ``CTRL.COMMIT`` (Register map, and
  *flatbill-vdec specification*, section 6.3).
- Expect a new stream ID or line count to apply at the next frame, and new
  gains at the next slice (Ordering rules), unless the commit restarts the
  stream.
- Change the stream with a restart (release 1.1): write the new values, write
  ``CTRL`` with ``COMMIT`` and ``RESTART`` set, and wait for
  ``STATUS.RESTART_BUSY`` to fall (Changing the stream).
- Clear ``IRQ_STATUS`` after either reset, and commit again after a fabric
  reset so that a core reset has a bank to repeat (Status bits).
- Keep ``ACTIVE_LINES`` between 4 and 2047 (Register map).

The system must also carry a timestamp in the first fragment of every slice,
keep ``ptp_time`` from going backwards, and keep presentation times
within 2^47 ns of it (*flatbill-vdec specification*, section 5.2).

Three review findings were settled by rules rather than by a change of the
design (*flatbill-vdec design review*, section 4). The talker and the driver
must keep the rules of *flatbill-vdec interface*, section 5 (Stream rules),
which also gives what is seen when they are broken.

- R5: a new stream ID committed without a restart flushes no held slot,
  timestamp or period. Release 1.1 settles it at its cause with the restart of
  section 7.1.
- R10: the first fragment of every line must arrive before any fragment of a
  later line, or the line is lost.
- R11: the talker sends no fragment of line L before line L - A/2 has been
  released, which binds only in frames of fewer than 8 lines.

7.1 Stream restart
------------------

Release 1.1 adds ``CTRL.RESTART`` (bit 1), which acts only in a write that
also sets ``CTRL.COMMIT``, and ``STATUS.RESTART_BUSY`` (bit 4). A restart
applies every field of its commit at once and flushes the old stream
(*flatbill-vdec specification*, section 6.5). What the chip sees at the ports
is listed below.

=====================  ==================================================================
Port or register       Seen at a restart
=====================  ==================================================================
Pixel port             a line released before the restart is sent to its last pair, with
                       ``pix_ready`` honoured as ever. Nothing more of the old stream
                       follows. The first line of the new stream carries ``pix_sof``,
                       and until it has been sent a lost line goes out as zeros
Stream port            beats are taken throughout. The frame in progress is dropped to
                       its last beat and counted as foreign. A fragment waiting for a
                       slot is dropped and ``s_axis_tready`` rises again. The restart
                       adds no wait of its own
``DROP_COUNT``         every fragment before the first fragment of a line 0 counts as
                       stale, so a talker already in mid-frame is seen there
``PERIOD``             0 from the second snapshot after ``RESTART_BUSY`` falls, until
                       the new stream's lines 0 and 1 seed it again
Other counters         keep counting across the restart
``RESTART_BUSY``       high from the ``CTRL`` write until the restart has been applied
=====================  ==================================================================

A core reset after a restart commit repeats that commit, restart bit
included, so the listener again waits for a line 0. The restart adds no port
and no crossing, since its bit travels in the commit bank.

8 Estimates and unchecked items
===============================

The SRAM macro has a typical Liberty view only, so power, current, IR drop
and the timing paths through an SRAM are estimates. The SRAM paths were
timed with a 10% derate on the macro, and the half-cycle read path kept the
slack below in run signoff-5. In release 1.2 the read path starts at the gated
clock, and its slack is that of run lp-signoff-1.

=======================================  ===================  ===================
Figure (estimate)                        ss (ns)              ff (ns)
=======================================  ===================  ===================
SRAM half-cycle read slack               +4.803               +5.513
SRAM half-cycle read slack, release 1.2  +4.606    +5.453
=======================================  ===================  ===================

Release 1.2 assumes that an SRAM port whose clock is held low (port 1
always, port 0 between requests) rests as it does between the edges of a
running clock. The macro's view and model define no state for a stopped
clock, so neither the sign-off nor the testbench can confirm it. The power
saving of release 1.2 also rests on the clock-pin energy of the typical view.

The following were not checked:

- DRC did not check density, which the chip's check must cover.
- The SRAMs were black boxes in DRC and LVS.
- Power left out glitches, because its activity had no cell delays. The IR
  drop is static only.
- The final netlist was proved equal to the RTL except for a few compare
  points in the dequantizer, which rest on random cycles. Equivalence was
  checked with ``scan_en`` at 0 and did not compare ``scan_out``.
- The LEF abstract, the Liberty views and the SDC of section 9 are derived
  from the layout and were not checked by the sign-off run. ``make handoff``
  reads each back and compares the models, timed without a derate of their
  own, with the derated routed design at ss and ff. It compared neither shift
  mode nor the models' minimum period and pulse width checks.

9 Hand-off views
================

``make handoff`` writes the views below into ``build/handoff/``. The GDS, the
netlists and the SPEF are those of the signed-off layout. The Liberty views
hold functional mode only, so scan shift at chip level is timed from the
netlist, the SPEF and the shift SDC.

=====================  =================================================================
View                   Contents
=====================  =================================================================
GDS                    the routed block
LEF abstract           outline, signal pins on met2 and met3, ``VPWR`` and ``VGND`` as
                       met5 strap pins
Liberty                ss_100C_1v60 and ff_n40C_1v95, functional mode, with the block's
                       OCV derate
Netlist                with supply pins and without them
SPEF                   slow (ss_100C_1v60, max RC) and fast (ff_n40C_1v95, min RC)
SDC                    functional and shift modes, with the clock tree propagated
=====================  =================================================================

Every arc of the Liberty views carries the 5% OCV derate with which the block
was signed off. The setup and hold arcs take it from the block's derated
timing as the view is written.
The clock-to-output and clock tree delay tables are scaled by 1.05 in their
late arcs and by 0.95 in their early arcs, and their transition tables are
not scaled. The chip must therefore keep its own derate off the block's cell,
or the block is derated twice. For the slow view this is done with the
commands below, and the fast view takes the same with its own library name.
The chip's own cells and wires are derated as usual.

::

    set_timing_derate -cell_delay -late  1.0 [get_lib_cells vdec_ss_100C_1v60/vdec]
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells vdec_ss_100C_1v60/vdec]

10 The 90 MHz grade
===================

Release 1.3 runs ``core_clk`` at 11.111 ns (90 MHz), with the function of
release 1.2 cycle for cycle (*flatbill-vdec specification*, section 10). Its
LEF abstract has the outline, pins and supply straps of release 1.2, so the
chip's floorplan takes either grade. Its timing views, its clock tree and so
its mean port-register arrival are its own, and a chip that takes the grade
must balance its interface registers to the figures below. ``make
f90-handoff`` writes its views into ``build/f90/handoff/`` and reads them
back, as section 9 describes.

10.1 Clocks
-----------

The clock figures of run f90-signoff-3 (layout f90-4) are listed below, in
the form of section 3.1. The core tree is 1.6 ns shallower at ss than that
of release 1.2, so the mean port-register arrival of ``core_clk`` moves from
5.086 to 3.629 ns at ss.

==========  ======  ==============  =========  ===============  =========
Clock       Corner  Insertion (ns)  Skew (ns)  Port registers,  Port skew
                                               mean (ns)        (ns)
==========  ======  ==============  =========  ===============  =========
core_clk    ss      3.368 to 3.912  0.544      3.629            0.082
core_clk    ff      1.230 to 1.451  0.222      1.334            0.036
fabric_clk  ss      2.047 to 2.404  0.357      2.203            0.086
fabric_clk  ff      0.733 to 0.873  0.141      0.799            0.033
==========  ======  ==============  =========  ===============  =========

Each SRAM's clock gate drives its ``clk0`` pin from beside the macro, and
``clk1`` is tied low, as in release 1.2. The worst half-cycle read keeps
+3.673 ns at ss.

10.2 Port budgets
-----------------

The port budgets in nanoseconds, the uncertainties, drivers and loads are
those of section 3.2, taken from the mean arrival above. ``core_rst_n`` is
bounded to 11.111 ns. The worst setup slack at each interface on the routed
grade at ss, with the sign-off run's parasitics, is listed below.

=================  ==========  ============================================
Interface          Slack (ns)  Worst path
=================  ==========  ============================================
``pix_ready``      +1.278      to ``u_idwt.line_done``
Pixel outputs      +1.601      ``u_idwt.pix_data[16]`` to ``pix_data[16]``
Stream inputs      +1.809      ``s_axis_tvalid`` to the listener's clock
                               gate enable
AHB-Lite inputs    +1.867      ``ahb_hwdata[3]`` to ``u_regs.commit_gain[3]``
gPTP time          +1.898      ``ptp_time[15]`` to ``u_pacer.ptp_now[15]``
``s_axis_tready``  +3.293      from ``u_listener.s_axis_tready``
AHB-Lite outputs   +5.802      ``u_regs.ahb_hrdata[22]`` to ``ahb_hrdata[22]``
=================  ==========  ============================================

The chip must meet the rules of section 3.2 with ``core_clk`` at 11.111 ns.

10.3 Power
----------

The grade draws 82.84 mW at tt on the sustained workload at 11.111 ns
(estimate, run f90-signoff-3), against 76.24 mW for release 1.2 at
13.333 ns. The workload is the same in cycles, so its line rate is 1.2
times that of release 1.2 in real time. The parts are listed below.

==================================  ==============  ==============
Part (estimate)                     1.2 (mW)        1.3 (mW)
==================================  ==============  ==============
Total                               76.24           82.84
SRAM macros, 40 mW of it fixed      45.00           45.97
Standard cells, internal            20.64           24.41
Standard cells, switching           10.60           12.47
Clock tree within the cells         10.12           11.53
==================================  ==============  ==============

The plan's 84 mW took all of release 1.2's power but the fixed 40 mW to
scale with frequency. The measured rise is 6.6 mW against 7.2 mW so scaled,
since the grade's tree has 286 fewer clock buffers and its cells 603 fewer
hold buffers.

11 Spare cells of release 1.4
=============================

Release 1.4 is release 1.2 with 58 groups of spare cells in its free sites
(*flatbill-vdec specification*, section 11). Its LEF abstract equals that of
release 1.2, and its clock figures, port budgets and timing views move by
no more than the figures below, so a chip built for release 1.2 takes it
without change. ``make sp-handoff`` writes its views into
``build/sp/handoff/`` and reads them back, as section 9 describes.

11.1 Clocks and power
---------------------

The clock figures of run sp-signoff-2 (layout sp-base-4) are listed below,
in the form of section 3.1. The spare flops' clocks are tied low, so they are
no sinks of either tree.

==========  ======  ==============  =========  ===============  =========
Clock       Corner  Insertion (ns)  Skew (ns)  Port registers,  Port skew
                                               mean (ns)        (ns)
==========  ======  ==============  =========  ===============  =========
core_clk    ss      4.635 to 5.540  0.905      5.087            0.103
core_clk    ff      1.636 to 1.944  0.309      1.789            0.046
fabric_clk  ss      2.844 to 3.439  0.595      3.060            0.215
fabric_clk  ff      0.981 to 1.209  0.228      1.069            0.083
==========  ======  ==============  =========  ===============  =========

The block draws 76.25 mW at tt on the sustained workload (estimate), against
76.24 mW for release 1.2. The spares add leakage alone.

11.2 Spare list
---------------

``doc/spare_cells.csv`` lists every spare cell with its master, the lower
left corner of its cell in um, its orientation and its group. It is written
from the final DEF by ``scripts/spare_list.py`` (``make sp-list``), and
``make sp-list-check`` fails when it differs from the layout. The groups are
numbered from the south-west corner in bands of 300 um.

11.3 Metal-only changes
-----------------------

A fix after tape-out is written as a change file of pin moves, in the form
of the specification's section 11.3, and applied to the release 1.4 final
layout by the metal-only stage, as ``make sp-trial`` does for the trial
change ``eco/sp_trial.change``. The stage changes only metal, via, li1 and
mcon shapes of the nets that the change touches, so the masks of the
diffusion, well, poly and implant layers stay those of release 1.4. Each
change is signed off in its own configuration, like
``signoff/vdec_sp_trial.toml``, whose frozen table keeps the base layers,
outline, pins, pin order and ports of the 1.4 final DEF. A change that uses a
spare flop must also pass the stage's gate check, scan shift through all four
chains with the chain list that the change writes, and the floorplan check.

12 Metal-only revision of release 1.5
=====================================

Release 1.5 is a metal-only revision of release 1.4 (*flatbill-vdec
specification*, section 12). The cells, fill, decap, outline, pins, pin
order and ports are those of release 1.4, and its LEF abstract equals 1.4's,
so a chip built for release 1.4 takes it with new masks of the layers below
and no other change. Software need no longer clear ``LINE_LOST``,
``TS_REPLACED`` and ``FRAG_DROPPED`` after a reset, and still clears
``COMMIT_DONE`` after a core reset (*flatbill-vdec interface*, section 3.1).
``make irq-handoff`` writes its views into ``build/irq/handoff/`` and reads
them back, as section 9 describes.

12.1 Mask list
--------------

The layers whose shapes changed against the 1.4 final layout are listed
below, from the stage's comparison of run irq-1. Every other layer, the
diffusion, well, poly, implant, met5 and via4 among them, keeps its 1.4
mask.

=================  ============================================================
Layer              Why it changed
=================  ============================================================
li1, mcon          the kit's li1-to-met1 via at every pin that joins a new net
met1 to met4       the 8 new nets, the tie net of group 12 and the branches of
                   the 12 nets that keep their wiring
via, via2, via3    the same nets
=================  ============================================================

12.2 Clocks
-----------

The clock figures of run irq-signoff-1 are listed below, in the form of
section 3.1. The new flop hangs on the fabric trunk
``clknet_9_4__f_fabric_clk`` through the spare clock buffer of group 12, and
the branch's load delays the 15 pins below that trunk by 0.09 to 0.13 ns at ss.

==========  ======  ==============  ===============  =========
Clock       Corner  Insertion (ns)  Port registers,  Port skew
                                    mean (ns)        (ns)
==========  ======  ==============  ===============  =========
core_clk    ss      4.635 to 5.542  5.089            0.107
core_clk    ff      1.636 to 1.944  1.789            0.046
fabric_clk  ss      2.865 to 3.558  3.084            0.304
fabric_clk  ff      0.986 to 1.248  1.076            0.113
==========  ======  ==============  ===============  =========

The block draws 76.26 mW at tt on the sustained workload (estimate), against
76.25 mW for release 1.4. ``doc/spare_cells_1_5.csv`` lists the spares with
the eight that release 1.5 uses marked.

13 Full-layer revision of release 1.6
=====================================

Release 1.6 is the function of release 1.5 laid out afresh (*flatbill-vdec
specification*, section 13). Every layer changes, so it is a new full mask
set. The outline, pins, pin order and ports are those of release 1.4, and its
LEF abstract equals 1.4's, so a chip built for release 1.4 or 1.5 takes it
with no change of floorplan or wiring. Software sees no change: the pixel
output, ``irq`` and the AHB-Lite read data are those of release 1.5 cycle for
cycle. ``make pwr-handoff`` writes its views into ``build/pwr/handoff/`` and
reads them back, as section 9 describes.

13.1 Clocks
-----------

The clock trees are new, and the chip's clock balancing must take the new
insertion. The figures of layout pwr-4 with the sign-off's parasitics are
listed below, in the form of section 3.1, at each corner of the sign-off.

==========  ======  ==============  ===============  =========
Clock       Corner  Insertion (ns)  Port registers,  Port skew
                                    mean (ns)        (ns)
==========  ======  ==============  ===============  =========
core_clk    ss      3.200 to 3.990  3.627            0.119
core_clk    tt      1.770 to 2.184  1.997            0.058
core_clk    ff      1.164 to 1.434  1.310            0.035
fabric_clk  ss      2.686 to 3.047  2.880            0.052
fabric_clk  tt      1.457 to 1.663  1.571            0.037
fabric_clk  ff      0.964 to 1.096  1.037            0.021
==========  ======  ==============  ===============  =========

The core tree is 1.4 to 1.6 ns shallower than that of release 1.5 at ss and
the fabric tree 0.2 to 0.5 ns, and the fabric port skew falls from 0.304 to
0.052 ns. The block draws 69.61 mW at tt on the sustained workload
(estimate), against 76.26 mW for release 1.5.

14 Full-layer revision of release 1.7
=====================================

Release 1.7 mends six faults of the function (*flatbill-vdec
specification*, section 14) and is laid out afresh by the flow of release
1.6, so it is a new full mask set. The outline, pins, pin order and ports
are those of release 1.4, and its LEF abstract equals 1.4's, so a chip built
for release 1.4 or 1.5 takes it with no change of floorplan or wiring.
``make fix-handoff`` writes its views into ``build/fix/handoff/`` and reads
them back, as section 9 describes.

14.1 Software and resets
------------------------

The pixel output of the workload, lost-slice and restart runs equals that of
release 1.5 cycle for cycle. Software sees these differences:

- ``STATUS.CORE_RESET`` follows the core reset two ``fabric_clk`` cycles
  later, and the repeat of a commit after a core reset comes two cycles
  later. A commit loaded in the first two cycles of a core reset is repeated
  when the core leaves it (*flatbill-vdec interface*, section 4).
- ``core_rst_n`` is held low for at least three ``fabric_clk`` cycles, as
  the reset rules require (*flatbill-vdec specification*, section 6.2;
  *flatbill-vdec interface*, section 4). A shorter pulse can let the core
  copy a commit still in flight before the fabric's repeat of it arrives, so
  the same commit is applied twice, and a restart commit restarts twice.
- A block with ``UNPACK_LANES`` other than 4 does not elaborate.

14.2 Clocks
-----------

The clock trees are new, and the chip's clock balancing must take the new
insertion. The figures of layout fix-1 with the sign-off's parasitics (run
fix-signoff-1) are listed below, in the form of section 3.1, at each corner
of the sign-off.

==========  ======  ==============  ===============  =========
Clock       Corner  Insertion (ns)  Port registers,  Port skew
                                    mean (ns)        (ns)
==========  ======  ==============  ===============  =========
core_clk    ss      3.226 to 4.038  3.597            0.214
core_clk    tt      1.776 to 2.225  1.984            0.110
core_clk    ff      1.155 to 1.456  1.302            0.063
fabric_clk  ss      3.104 to 3.236  2.990            0.091
fabric_clk  tt      1.683 to 1.768  1.624            0.059
fabric_clk  ff      1.114 to 1.165  1.073            0.036
==========  ======  ==============  ===============  =========

The block draws 68.41 mW at tt on the sustained workload (estimate),
against 76.26 mW for release 1.5.
