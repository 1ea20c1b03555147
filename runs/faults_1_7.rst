.. ----------------------------------------------------------------------------
.. faults_1_7.rst : fault mends and clock gating of release 1.7
.. ----------------------------------------------------------------------------

==============================================
Fault mends and clock gating of release 1.7
==============================================

1 Faults
========

Six faults of the released function were measured against the requirements
and the specification on the 1.5 tree (the 1.0 RTL with the restart, SRAM
gating and event-bit patches). All of them change the RTL, so they are mended
together in ``eco/fix_rtl.patch`` on the 1.6 tree (the 1.5 tree with
``eco/pwr_rtl.patch``), and the tree is laid out once as release 1.7. Each
fault, its cause and its mend are listed below.

====  ==========================================  ==========================================
Item  Cause                                       Mend
====  ==========================================  ==========================================
1     The listener tested "behind N" against a    The pacer gives ``release_pending``
      copy of ``next_line`` that moves only in    (``release_ready`` or ``release_now``);
      the cycle after ``release_now``, so a       while it or its one-cycle copy is high
      fragment decided in the release's cycles    the listener tests against the line after
      opened a slot for the released line. The    N. A held slot behind N is freed as stale
      pacer then ordered slots by an unsigned     and no longer counts as held.
      compare and decoded it for the next frame.
2     ``T_L - (L - N) * P`` was formed by one     Shift and subtract over the distance
      subtraction a cycle, up to A/2 cycles.      bits, ready at most 13 cycles after the
                                                  line becomes the next line.
3     A line without a time took one only from    The nearest later line that is held or
      a held slot, not from a decoded line        decoded and waiting, with a usable
      waiting for release.                        timestamp. The model makes the same
                                                  choice.
4     The update of P by ``period_step`` checked  A spacing that is negative or 2^24 ns or
      no spacing.                                 more neither seeds nor updates P, in the
                                                  RTL and the model.
5     ``core_running``, asserted asynchronously,  The fabric reads it only through
      fed the commit and snapshot logic as        ``u_regs.u_core_running_sync``; the
      fabric data.                                core's snapshot hold bank keeps its value
                                                  through a core reset.
6     Two lanes take 1,034 cycles for a 4,080-    Elaboration refuses any ``UNPACK_LANES``
      byte slice, over a 1,024-cycle line.        other than 4.
====  ==========================================  ==========================================

The model's change of item 3 and 4 alters no committed case: every case was
written again with the changed model and is byte-identical.

2 Tests
=======

``eco/fix_tb.patch`` adds five runs to the bench, each built by the bench
from flat slices, and ``faults``, which makes every step of ``restart`` and
then the five in turn and takes the place of ``restart`` among the sign-off's
twelve runs. Items 5 and 6 are checked in the flow. Each test was run on the
unmended 1.6 tree and on the 1.7 tree, with the results below.

====================  =====================================================  ==========
Test                  Unmended tree                                          1.7 tree
====================  =====================================================  ==========
``late_fragment``     late slice of line 2 at 0 cycles: ``DROP_COUNT``       pass
                      reads 0, expected 1 (also at 1 and 2 cycles; lines 3
                      to 7 and the next frame's 0 and 1 repeat line 2)
``late_duplicate``    the same with the repeated slice                       pass
``derived_far``       line 1's first pair 59 cycles after its release,       pass
                      lines 2 to 9 58 to 51
``derived_decoded``   slice of line 3 alone: 1 of 4 lines out 4,900 cycles   pass
                      after its time
``negative_spacing``  ``PERIOD`` reads 16,665,341, expected 15,000           pass
``faults``            fails at its first fault part (``late_fragment``)      pass
reset data uses       409 flops and gates in 20 fabric registers read        none
                      the synchronizer's output as data (1.5 synthesis)
lanes check           2 lanes elaborate                                      pass
====================  =====================================================  ==========

The bench's offsets of item 1 are one cycle earlier than the issue's count,
so it tries 0 to 3 and the fault shows at 0, 1 and 2. ``derived_far`` first
holds line 1,015 incomplete to show item 2 alone, because the issue's
talker fails first through item 3 on the unmended tree. Every earlier run
passes on the 1.7 tree with logs identical to the 1.6 tree's, except
``regs`` and ``reset_events``, whose self-timed steps come 6 core cycles
earlier because the fabric sees a core reset two cycles later. The twelve
listed runs take 14.2 to 16.2 s in Verilator, against the sign-off's 40 s.

``scripts/reset_data_uses.py`` traces the netlist from the fabric's
core-reset synchronizer through combinational cells to every fabric
register and gate, with scan pins left out since they act only in shift
mode. It failed with status 2 on a missing file, a missing macro Liberty,
a missing source register, a wrong clock port, a cut netlist and an
undeclared net. On the first routed 1.7 netlist it listed
``u_regs.irq_enable``, whose scan input follows the synchronizer in a
chain, which is why scan pins are now left out. ``scripts/lanes_refused.sh``
elaborates with Verilator and Yosys at 2, 3 and 4 lanes.

3 Clock gating
==============

Release 1.5 left 2,027 of its 5,183 core bits without a gate, and its
targets table had no row for clock gating, so the miss was not stated. The
1.6 synthesis left 646, of which 314 had a load enable. Three causes were
found for those, all mended in 1.7.

- The snapshot bank (184 bits): a bound that starts from a bank makes
  synthesis keep the bank's load multiplexer. ``tools/synth_fix.tcl`` puts
  the same bound on the three fabric banks that the snapshot reaches, for
  synthesis alone, and the bank takes 7 gates. A ternary check of the
  netlist found every receiving register's input still known with the far
  bank unknown and the copy off.
- The stream ID and line count (75 bits): synthesis gates no enable that
  reads another clock's register, here the commit bank's restart bit. Removing
  the commit bank's bound changed nothing, and a small test design showed the
  same with equal periods and no exception. The RTL gives them three
  ``clock_gate`` cells that open on every copy.
- The event counters (32 bits of the 160): synthesis folds an event into the
  increment as a carry where that is smaller than a multiplexer, and which
  counters it folded changed with every setting. The RTL gives each counter a
  ``clock_gate`` on its own event.

The 23 bits that remain on enables shared by fewer than 8 registers (one to
three bits each) are not gated: a gate takes 0.039 pJ a cycle at its clock
pin against 0.046 pJ for a register at tt, so it would save at most 7.5 uW
a set. Lowering the minimum to 3 bits gated only the release-line set and
added 822 cells. The counts of the synthesized netlists are listed below.

==============================  ======  ======  ======  ========
Netlist                         Clock   Bits    Gated   Ungated
==============================  ======  ======  ======  ========
1.6 script, 1.6 tree            core    5,183   4,537   646
1.7 script, 1.7 tree            core    5,245   4,864   381
1.7 script, 1.7 tree            fabric  682     656     26
==============================  ======  ======  ======  ========

The 1.7 core bits that stay ungated are 349 that load every cycle (pacer
time and difference pipeline 240, control state and event pulses 39, SRAM
request and read pipeline 36, the pacer's line bounds 24, the counters'
event inputs 10), 8 synchronizer stages, the ``s_axis_tready`` port
register, and the 23 bits above. Synthesis has 92 gates in all (65 it
inferred, 27 in the RTL) against 80 in 1.6.

Run gating-releases-1 (``make gating-figures``, commit dc10116) counts the
core bits without a gate in each release's final netlist (the 1.3
synthesis, since make signoff does not build that layout), as listed below.
No release before 1.6 listed its ungated banks.

=======  ======  ======  ========
Release  Bits    Gated   Ungated
=======  ======  ======  ========
1.0      5,178   3,154   2,024
1.1      5,183   3,156   2,027
1.2      5,183   3,156   2,027
1.3      5,183   3,156   2,027
1.4      5,183   3,156   2,027
1.5      5,183   3,156   2,027
1.6      5,183   4,537   646
1.7      5,245   4,864   381
=======  ======  ======  ========

4 Layout and sign-off
=====================

Layout fix-1 is the 1.6 flow on the 1.7 synthesis (19,728 cells, 5,927
registers, against 18,871 and 5,863 in 1.6) with the trunk plan of 1.6 and
no unit gate copied to another tap (``flow/trunk_1_7.tcl``), as layout pwr-5
was. Its stage figures are listed below (the router's parasitics).

=============  ==========  ==========  ========
Stage          Setup, ss   Hold, ff    Overflow
=============  ==========  ==========  ========
placement      0 (ideal)   n/a         0
clock tree     +0.503 ns   +0.150 ns   n/a
routing        +1.512 ns   -0.098 ns   0
repair round   +1.125 ns   +0.149 ns   0 after detailed route
spares         +1.125 ns   +0.139 ns   0
=============  ==========  ==========  ========

The spare stage placed 55 groups of the 1.4 plan (955 cells), every
register within 145.3 um of one. Run fix-signoff-1 (``--record``, commit
119d25e) ended in ``SIGNOFF PASS vdec_fix: 30 passed``. Its lines of the
sign-off report are listed below.

::

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=3.457e+05 ... power_mw=68.409 period_ns=13.333
            setup_slack_ns=1.1832 hold_slack_ns=0.13675
   SIGNOFF PASS vdec_fix: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks passed on it, except the comparison of ``irq`` and
read data with the 1.5 IHP reference, which differs from cycle 292 of
``reset_events`` in 10,451 of 212,153 cycles: the fabric now sees a core
reset two cycles later, so its interrupt and status reads move with it.
That comparison is no longer a check of 1.7, and the comparison with the
1.7 reference is identical. The routed netlist was proved equal to the RTL
in 7 s, which the gate copies of 1.6 had left undecided.

The clock figures with the sign-off's parasitics (``make fix-measure``) are
core insertion 3.226 to 4.038 ns at ss with 0.812 ns of skew (1.119 ns with
the derates), fabric insertion 3.104 to 3.236 ns, 863 core clock buffers and
inverters, core mean 0.637 ns after the fabric mean, and 2,082 hold cells
(539 fabric to fabric, 462 fabric to core, 232 core to fabric, 260 core to
core, 238 at ports, 351 on scan hops). The RTL gates of the counters and the
stream ID sit on the root clock of the register block, and their registers
are the latest core sinks at ss (4.000 ns).

5 Release runs
==============

The runs that released 1.7 are listed below.

==============  =======  ==========================================================
Run             Commit   Result
==============  =======  ==========================================================
fix-function-2  dc10116  bench, coverage (99.82% lines, 99.77% branches) and
                         mutants (28 of 30, 18 of 20 control) pass with the final
                         bench patch; survivors 12, 24, 103 and 107 as below
fix-release-1   dc10116  ``--release``: ``SIGNOFF PASS vdec_fix: 31 passed``, record
                         compared, nothing open
fix-signoff-2   dc10116  clean clone, empty home, ``make signoff`` status 0 in
                         2,719 s; every project check passed; final DEFs of 1.0 to
                         1.5 equal their digests, 1.7's equals fix-1's (03004594)
ci-fix-1        dc10116  clean clone, ``.ci/run``: 31 passed, 0 failed, 838 s
fix-release-2   c341b48  ``--release``: ``SIGNOFF PASS vdec_fix: 31 passed``, frozen
                         against the 1.0 final DEF, record compared, nothing open
fix-signoff-3   c341b48  clean clone, empty home, ``make signoff`` status 0 in
                         2,982 s, building only the 1.0 layout, the 1.5 tree's
                         synthesis and IHP reference and 1.7; every project check
                         passed; 1.0 and 1.7 final DEFs equal their digests
==============  =======  ==========================================================

Commit c341b48 took the ECO and metal-only stages of releases 1.1 to 1.5
out of ``make signoff``, since release 1.7 needs only the 1.0 layout and the
1.5 tree's synthesis and IHP reference. Its ``[frozen]`` table starts from
the 1.0 final DEF, whose PINS section equals 1.4's byte for byte, and its
abstract is compared with 1.0's. Before the runs above, ``signoff run
--only frozen`` passed on the new start (4 of 4), and the hand-off and
floorplan checks passed against 1.0.

The survivors of the sign-off's mutant draw are answered as follows. The
faults run's parts ``spacing_limit`` and ``restart_lead`` kill the mutants
in the new spacing check and in ``restart_delayed``'s use, each failing on a
hand copy of the mutant. The two halves of the release-race mend cover for
each other at the ports, so each is tested alone in a unit bench: the pacer
bench opens a slot for a line already released and requires it freed and
never decoded, and the listener bench holds ``release_pending`` and requires
a fragment of the next line to be stale. Two survivors have no observable
effect: ``u_fabric_reset_core.q`` stuck at 1 changes ``commit_copy`` only
when two synchronizers resolve a metastable edge differently, which no
zero-delay run shows, and ``restart_delayed``'s reset value is overwritten
twice before the pacer leaves reset.
