.. ----------------------------------------------------------------------------
.. ihp_reference_1_5.rst : IHP reference and trace comparison of release 1.5
.. ----------------------------------------------------------------------------

==================================================
IHP reference and trace comparison of release 1.5
==================================================

1 Reference
===========

Release 1.5 changes the register block alone. The first snapshot copied
after either reset loads the status registers and sets no event bit
(*flatbill-vdec specification*, section 12). The patch applies to the common
RTL, so the IHP reference of 1.5 is synthesized from the patched tree
(``build/irq/src``) with the wrappers of ``rtl/ihp/`` and timed before layout
at slow_1p08V_125C by the script of the 1.1 check:

    make irq-synth irq-synth-ihp irq-ihp-timing

The runs were made on commit 3adce1e. The sky130 side of every trace below
is the synthesized 1.5 netlist (``build/irq/synth/vdec.v``, 18,784 cells),
because the routed 1.5 netlist does not exist yet. ``irq-trace`` and
``irq-regtrace`` take it as ``IRQ_TRACE_NETLIST=build/irq/synth/vdec.v`` and
must be run again on the routed netlist, their default, once the metal-only
change has been made.

2 Synthesis and timing
======================

The IHP synthesis took about a minute and its timing 2 s. The 1.1 reference
was built again in the same cache by ``make eco-synth-ihp eco-ihp-timing``
and gave the figures of its record (31,546 cells, +2.007 ns). Both are listed
below.

==============================  ==============  ==============
Figure                          1.1             1.5
==============================  ==============  ==============
Cells, SRAM macros included     31,546          31,657
Registers and latches           5,862           5,863
Clock gates                     43              38
Standard-cell area              523,654 um²     524,480 um²
Buffers planned by the check    337             337
Setup WNS, core_clk             +2.007 ns       +1.945 ns
Setup WNS, fabric_clk           +7.77 ns        +7.83 ns
Setup WNS, asynchronous         +8.39 ns        +8.39 ns
Setup WNS, path delay           +11.26 ns       +11.04 ns
Setup TNS                       0               0
Core clock minimum period       11.33 ns        11.39 ns
==============================  ==============  ==============

The check passes with 1.945 ns in hand. The worst core path is still the
pacer's 48-bit arithmetic, now ending at ``u_pacer.diff_error[47]`` (in 1.1 at
``diff_spacing[47]``, which now has +1.96 ns). The pacer's RTL did not change.
The IHP synthesis takes no operator choices from an earlier run, so those
sums are built afresh and come out 0.06 ns slower. The worst fabric end is
``u_regs.restart_flight``, and the worst bounded crossing ends at
``u_regs.count_changed[2]``, which compares the snapshot bank with the status
registers.

The five clock gates that 1.1 built on ``s_axis_tvalid`` for the listener's
37 input registers (``in_data`` and ``in_keep``) are not inferred in 1.5, and
those registers take a multiplexer enable instead. The function is the same.

The check reads the top-level functional constraints, as the 1.1 check does.
The 1.5 tree's own file adds ``u_regs.commit_restart`` to the commit bank's
13.333 ns bound. A copy of the script pointed at that file gave the same
+1.945 ns. That run is not kept in a target.

3 Pixel trace
=============

``make irq-trace`` runs the top-level testbench of the 1.5 tree on both
netlists and compares the pixel port cycle by cycle with
``scripts/compare_traces.py``. The results are listed below.

===========  ==========  ==========  =====  ============  ==========  ==========
Run          Transfers   Transfers   Lines  First and     Rows that   Testbench
             sky130      IHP                last cycle    differ
===========  ==========  ==========  =====  ============  ==========  ==========
workload     38,400      38,400      40     2,746 to      0           pass, both
                                            42,666
lost         11,520      11,520      12     3,686 to      0           pass, both
                                            17,845
restart      108,480     108,480     113    3,686 to      0           pass, both
                                            285,976
===========  ==========  ==========  =====  ============  ==========  ==========

Both kits print ``line_cycles`` 999 and ``release_latency_cycles`` 26. The
target took 16 s, with six runs of 3 to 11 s, four at a time on one thread
each.

4 Register trace
================

The pixel port does not see the change, so ``make irq-regtrace`` compares the
register side as well. ``scripts/register_recorder.sv`` runs beside the
testbench as a second top, counts ``fabric_clk`` edges from time zero and
writes ``irq``, ``ahb_hreadyout`` and ``ahb_hrdata`` at every falling edge of
``fabric_clk``, the point at which the testbench itself samples the bus.
``scripts/compare_registers.py`` compares the two traces line by line, cycle
numbers included. It fails at the first differing cycle, on a missing or empty
trace, on a line that it cannot parse, on a gap in the cycle count, and on a
run whose simulator exit was not 0 or whose testbench did not print
``BENCH PASS``.

The run named for this comparison is ``reset_events``, which the bench patch
of release 1.5 adds and which is not yet in the tree. Until then
``IRQ_REGS_TESTS`` names the existing runs ``regs``, ``core_reset`` and
``fabric_reset``. The results are listed below.

==============  ==========  ==========  ==========  ============  ==========
Run             Cycles      ``irq``     Wait        Cycles that   Testbench
                compared    high        states      differ
==============  ==========  ==========  ==========  ============  ==========
regs            82,882      81,588      15,955      0             pass, both
core_reset      17,147      0           1,212       0             pass, both
fabric_reset    16,489      0           21          0             pass, both
==============  ==========  ==========  ==========  ============  ==========

A wait state is a cycle with ``ahb_hreadyout`` low. The first two cycles of
every trace are unknown, before the fabric reset acts, and are equal in both
kits. The target took 8 s, with runs of 2 to 8 s.

The 1.1 IHP reference was also run against the 1.5 netlist in the same way.
The ``core_reset`` and ``fabric_reset`` traces were identical, so those runs
do not show the change at the ports. The ``regs`` trace differed in 8 of
82,882 cycles from cycle 64,621 on, where ``ahb_hrdata`` carries 0x5 and then
0xd from the 1.5 netlist against 0x7 and 0xf from 1.1. The values differ only
in bit 1, the place of ``TS_REPLACED`` in ``IRQ_STATUS``, and the testbench
passes on both. The existing runs show the change in that one place only,
which is why the comparison is meant for ``reset_events``.

5 Bad input
===========

``make irq-regtrace-bad`` runs ``irq-regtrace``, flips ``irq`` in cycle 2,000
of the IHP trace of the first run and compares it with the sky130 trace. The
target passes only if the comparison fails and names that cycle::

    compare_registers: FAIL, flipped: first difference at cycle 2000, sky130 irq 1 hreadyout 1 hrdata 00000000, ihp irq 0 hreadyout 1 hrdata 00000000, 1 of 82882 cycles differ

The other failures were tried once by hand on copies of the ``fabric_reset``
traces. Each ended with a FAIL line and exit 1, as listed below.

=====================================  ==========================================
Input                                  Result
=====================================  ==========================================
trace missing                          no trace, not compared
trace empty, or header only            no cycle, not compared
line 500 cut short or replaced         line 500 not parsed, not compared
line 500 deleted                       cycle 500 after cycle 498, not compared
last 10 lines deleted                  first difference at cycle 16,480, trace
                                       ended
one bit of ``ahb_hrdata`` set          first difference at cycle 799
log with ``BENCH FAIL``                testbench did not pass, not compared
exit status 1 or missing               run exit 1 or missing, not compared
=====================================  ==========================================

6 Routed netlist
================

With the bench patch merged and the metal-only stage run, the checks after
sign-off run irq-signoff-1 (commit 20c0972) compared the routed 1.5 netlist
with the IHP 1.5 reference. ``make irq-trace`` found the pixel traces
cycle-identical on the workload, lost-slice and restart runs, and ``make
irq-regtrace`` found ``irq``, ``ahb_hreadyout`` and ``ahb_hrdata`` identical
in all 212,093 fabric cycles of ``reset_events``. ``make irq-regtrace-bad``
failed as it should, at the flipped cycle 2000 (1 of 212,093 cycles).

7 Not checked
=============

- No delays were annotated, so the traces compare logic cycle by cycle, not
  timing.
- As in 1.1, the timing reports hold no path from or to a port, so the
  interface budgets are not part of the figures above. Hold, wire resistance
  and the clock tree are not modeled.
