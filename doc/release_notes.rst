.. ----------------------------------------------------------------------------
.. release_notes.rst : releases of vdec and their results
.. ----------------------------------------------------------------------------

===============================
flatbill-vdec release notes
===============================

1 Design
========

The ``vdec`` block is an AVTP compressed-video listener and line decoder for
sky130. It takes one camera stream of IEEE 1722 frames from a 32-bit
AXI4-Stream, rebuilds each line's slice in SRAM, decodes it into wavelet
coefficients and sends one 1920-pixel RAW12 line, two pixels a cycle, at each
release of a media clock locked to gPTP time. It runs at 75 MHz on
sky130_fd_sc_hd with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is the
second-source port of a block first built for IHP SG13G2, whose pixel output
it matches cycle for cycle.

Release 1.0 is the first layout. Releases 1.1 and 1.2 are ECOs on the
signed-off database of the release before, release 1.3 is a 90 MHz speed grade
laid out afresh in the same outline, and release 1.4 adds spare cells to the
75 MHz product of release 1.2, and release 1.5 is a metal-only fix on the
1.4 layout. Release 1.6, a power revision of the 1.5 function laid out
afresh, is not signed off, and release 1.7 mends six faults of the function
and is laid out afresh by its flow. Every release keeps its own sign-off
configuration and make target. Each figure is given with its run, listed in
*Runs of vdec*, and with the commit that the run was made on.

2 Release 1.7
=============

2.1 Change
----------

Release 1.7 is the function of release 1.5 with six faults mended
(*flatbill-vdec specification*, section 14): a fragment decided in the
cycles of its own line's release is dropped as stale, a derived time is
ready within 13 cycles, a decoded later line gives lines before it their
time, a spacing that is negative or 2^24 ns or more leaves the period
estimate alone, the fabric reads the core reset only through a
synchronizer, and elaboration refuses any lane count but four. The RTL patch
``eco/fix_rtl.patch`` and the bench patch ``eco/fix_tb.patch`` apply on the
1.6 tree. The same RTL patch gates the stream ID, line count and event
counters, and the 1.7 synthesis script gates the snapshot bank, so every
bank on an enable of 8 bits or more is clock-gated. The tree is laid out
afresh in the released outline by the flow of release 1.6, with no unit gate
copied to another tap, and the spare groups of the 1.4 plan are placed
again. Every layer changes, and the abstract equals 1.4's. The record is
*Fault mends and clock gating of release 1.7*.

2.2 Sign-off
------------

Run fix-signoff-1 (``--record``, layout fix-1, commit 119d25e) ended in
``SIGNOFF PASS vdec_fix: 30 passed; not applicable: rebuilt, levels,
faults, record``, and the project's checks passed on it: routed figures and
clock slack, the floorplan and scan check, scan shift through all four
chains, spare reach and the spare list, the routed netlist proved against
the RTL (EQUIVALENT), the tree check, the register, pacer, listener and
counter unit benches, the core-reset and lane checks with their bad inputs,
the IHP timing (+2.114 ns), the pixel traces against the 1.7 and 1.5
references, ``irq`` and AHB-Lite read data against the 1.7 reference and
its bad input, the gate enables, the bank list and the hand-off views, whose
abstract equals 1.4's. The comparison of ``irq`` and read data against the
1.5 reference differs from cycle 292 of ``reset_events`` (10,451 of 212,153
cycles), because the fabric now sees a core reset two cycles later; it is
not a check of 1.7. The bench patch then gained two parts of ``faults`` and
two unit tests for survivors of the sign-off's mutant draw, and run
fix-function-2 (commit dc10116) passed the function checks with it.

The release run fix-release-1 (``--release``, commit dc10116) ended in
``SIGNOFF PASS vdec_fix: 31 passed`` with the record compared and nothing
open. One ``make signoff`` in a clean clone of dc10116 with an empty home
(run fix-signoff-2) ended with status 0 in 2,719 s: ``SIGNOFF PASS vdec_fix: 30 passed`` with the record compared (the
lock check has no lock beside a clean clone), every project check passed,
the final DEFs of releases 1.0 to 1.5 equal their digests (0f85b09d,
a433bf24, 37a83f36, 89b41d69, 1f87d65c), and the 1.7 final DEF came out as
in layout fix-1 (03004594).

Commit c341b48 then cut ``make signoff`` down to what release 1.7 needs: the
1.0 layout, whose outline, pins and abstract 1.7 keeps, and the 1.5 tree's
synthesis and IHP reference. The ``[frozen]`` table now starts from the 1.0
final DEF, whose pins equal 1.4's byte for byte, and the abstract is compared
with 1.0's. The release run fix-release-2 (commit c341b48) ended in ``SIGNOFF PASS
vdec_fix: 31 passed`` with the record compared and nothing open. One ``make
signoff`` in a clean clone of c341b48 with an empty home (run fix-signoff-3)
ended with status 0 in 2,982 s, ``SIGNOFF PASS vdec_fix: 30 passed`` with
the record compared and every project check passed, with the 1.0 final DEF
equal to its digest (0f85b09d) and the 1.7 final DEF to fix-1's (03004594).
Tag ``v1.7`` marks the commit that records these runs.

2.3 Against releases 1.5 and 1.6
--------------------------------

The figures of release 1.7 are listed below against those of releases 1.5
and 1.6 (runs irq-signoff-1, pwr-signoff-2 and fix-signoff-1, with the
project's measurement scripts on each sign-off run's parasitics and power
report).

===================================  =================  =================  =================
Figure                               1.5                1.6 (pwr-4)        1.7 (fix-1)
===================================  =================  =================  =================
Setup, func ss                       +0.884 ns          +1.789 ns          +1.183 ns
Hold, ff                             +0.102 ns          +0.115 ns          +0.137 ns
Half-cycle SRAM read, ss             +4.606 ns          +5.160 ns          +4.810 ns
Core insertion, ss                   4.635 to 5.542 ns  3.200 to 3.990 ns  3.226 to 4.038 ns
Core skew, ss                        0.907 ns           0.791 ns           0.812 ns
Fabric insertion, ss                 2.865 to 3.558 ns  2.686 to 3.047 ns  3.104 to 3.236 ns
Port skew, core and fabric, ss       0.107, 0.304 ns    0.119, 0.052 ns    0.214, 0.091 ns
Clock buffers and inverters          1,106              787                914
Clock gates                          44                 85                 92
Hold cells                           2,617              1,905              2,082
Ungated core register bits           2,027              646                381
Cell area                            357,492 um2        336,384 um2        345,695 um2
Power, tt, workload                  76.26 mW           69.61 mW           68.41 mW
===================================  =================  =================  =================

Registers draw 11.25 mW and clock buffers and inverters 7.53 mW of the 1.7
power (``make fix-measure``).

2.4 Known limits
----------------

The limits of release 1.7 are listed below.

- Four mutants of the sign-off's draw survive the top-level testbench. Two,
  in the two halves of the release-race mend (the listener's test against
  the line after N, and the pacer's free of a slot behind N), cover for each
  other at the ports and are killed by the listener and pacer unit benches.
  The other two cannot be observed: ``u_fabric_reset_core.q`` stuck at 1
  changes ``commit_copy`` only when two synchronizers resolve differently,
  and ``restart_delayed`` is loaded with 0 twice before the pacer leaves
  reset.
- ``core_rst_n`` is held low for at least three ``fabric_clk`` cycles
  (*flatbill-vdec specification*, section 6.2). A shorter pulse can
  let the core copy a commit still in flight before the fabric's repeat of
  it arrives, so the same commit bank is applied twice, and a restart commit
  restarts twice.
- 23 core bits on enables of one to three registers have no clock gate.
- The core tree's skew (0.812 ns at ss) and the hold cell count (2,082) are
  above the targets of release 1.6, which are not targets of 1.7.
- Against the RTL, 58 of 18,325 compare points rest on random cycles. Power
  and every SRAM path rest on the macro's typical view, and the sign-off's
  DRC did not check density.

2.5 Make targets
----------------

``make signoff`` (or ``make signoff-1.7``) builds the 1.0 layout and the 1.5
tree's synthesis and IHP reference, and signs off release 1.7 with its
project checks (``make fix-signoff``). The ECO and metal-only stages of
releases 1.1 to 1.5 are not part of it. Every
``pwr-`` target of release 1.6 has a ``fix-`` twin that builds or checks
release 1.7 in ``build/fix/``: ``make fix-route`` builds the layout, ``make
fix-measure`` gives the power by group, hold cells by class and clock
figures of the sign-off run, ``make fix-reset-uses``, ``fix-reset-uses-bad``
and ``fix-lanes`` run the checks of the core-reset and lane mends, and
``make gating-figures`` counts the ungated core bits of every release.

3 Release 1.6, not signed off
=============================

3.1 Change
----------

Release 1.6 is the function of release 1.5, synthesized and laid out afresh
in the released outline with the released macro places, pins and grid, to
draw less power (*flatbill-vdec specification*, section 13). Synthesis gates
every bank whose load enable it can see, and an RTL patch
(``eco/pwr_rtl.patch``) gives the register block's event counters an
increment enable. The core tree starts from a planned trunk of clkbuf_16
cells from the core_clk pin to five taps in the channel. The spare groups of
the 1.4 plan are placed again. Every layer changes, and the abstract equals
1.4's.

3.2 Sign-off and checks
-----------------------

Run pwr-signoff-2 (layout pwr-4, commit bc96b73) ended in ``SIGNOFF PASS
vdec_pwr: 30 passed`` with the record written. The project's checks passed
on pwr-4 except the proof of the routed netlist, which ends undecided. Two
targets of the release are missed, so release 1.6 is not signed off and
carries no tag (*Core trunk of release 1.6*, sections 4 and 5).

3.3 Against release 1.5
-----------------------

The figures of release 1.6 are listed below against those of release 1.5
(runs irq-signoff-1 and pwr-signoff-2, with the project's measurement
scripts on each sign-off run's parasitics and power report).

===================================  =================  =================
Figure                               1.5                1.6 (pwr-4)
===================================  =================  =================
Setup, func ss                       +0.884 ns          +1.789 ns
Hold, ff                             +0.102 ns          +0.115 ns
Half-cycle SRAM read, ss             +4.606 ns          +5.160 ns
Core insertion, ss                   4.635 to 5.542 ns  3.200 to 3.990 ns
Core skew, ss                        0.907 ns           0.791 ns
Fabric insertion, ss                 2.865 to 3.558 ns  2.686 to 3.047 ns
Port skew, core and fabric, ss       0.107, 0.304 ns    0.119, 0.052 ns
Clock buffers and inverters          1,106              787
Clock gates                          44                 85
Hold cells                           2,617              1,905
Ungated core register bits           2,027              646
Cell area                            357,492 um2        336,384 um2
Power, tt, workload                  76.26 mW           69.61 mW
===================================  =================  =================

3.4 Open items
--------------

- Core skew at ss is 0.791 ns against the target of 0.55 ns.
- The design has 1,905 hold cells against the target of 1,800.
- The project's proof of the routed netlist against the RTL ends undecided,
  because of the five unit gate copies that the tree stage makes: with them
  folded back into their gates the proof passes, and a layout without the
  copies (pwr-5, not signed off) is proved. The sign-off's proof and RTL
  check pass on the real netlist.
- One mutant in the patch's new logic survives the top-level testbench and
  is killed only by the counter unit testbench.
- One ``make signoff`` in a clean clone of f41596e (run pwr-signoff-3)
  ended in ``SIGNOFF PASS vdec_pwr: 30 passed`` with the record compared and
  every final DEF of 1.0 to 1.6 equal to its digest, and with status 2,
  because of the undecided routed proof.

3.5 Make targets
----------------

``make signoff-1.6`` builds releases 1.0 to 1.5 and signs off release 1.6
with its project checks (``make pwr-signoff``). ``make pwr-route`` builds the
layout, ``make pwr-tree`` gives the tree figures before repair, ``make
pwr-measure`` the power by group, hold cells by class and clock figures of
the sign-off run, and ``make signoff-1.5`` signs off release 1.5.

4 Release 1.5
=============

4.1 Change
----------

Release 1.5 is the first fix made on the spares of release 1.4, a change of
function in the metal and via layers alone on the 1.4 final layout (layout
sp-base-4, final DEF 89b41d69). From 1.5 the first snapshot copied after
either reset loads the status registers and sets no event bit, so an enabled
``irq`` no longer rises for an event that did not happen (*flatbill-vdec
specification*, section 12, and *flatbill-vdec interface*, section 3.1).
``COMMIT_DONE`` keeps its rule. The RTL patch ``eco/irq_rtl.patch`` adds
``counts_valid`` to ``vdec_regs`` alone, in the mux form that the spares
build, and the bench patch ``eco/irq_tb.patch`` adds the run
``reset_events`` and the patched register unit bench. The reference model
holds no interrupt or snapshot state, so it is unchanged. The IHP reference
of 1.5 is synthesized from the patched tree.

The change file ``eco/irq.change`` moves 32 pins and uses eight spares of
group 12: the flop, the mux, a nor2, a nand2, two inverters, the clock buffer
and one delay cell. The metal-only stage now keeps the base wiring of every
net that keeps its driver, cuts it back from the pins that leave it and
routes only the branch to each new pin (*Metal-only change of release 1.5*).

4.2 Sign-off
------------

Run irq-signoff-1 (``--record``, commit 20c0972) ended in ``SIGNOFF PASS
vdec_irq: 30 passed; not applicable: rebuilt, levels, faults, record``, and
the project's checks passed on it: the stage's gate check and wiring
comparison with their bad inputs, the floorplan and scan check, scan shift
through all four chains, the spare list with the used spares marked, the
routed netlist proved against the patched synthesis (EQUIVALENT), the
patched register unit bench, the IHP timing (+1.945 ns), the pixel traces on
workload, lost-slice and restart runs, the comparison of ``irq`` and AHB-Lite
read data on ``reset_events`` (212,093 cycles identical) and its bad input,
and the hand-off views, whose abstract equals that of release 1.4.

The release run irq-release-1 (``--release``, commit df7719d) ended in
``SIGNOFF PASS vdec_irq: 31 passed`` with the record compared and nothing
open. One ``make signoff`` in a clean clone of df7719d with an empty home
(run irq-signoff-2) ended with status 0 in 5,010 s, ``SIGNOFF PASS vdec_irq:
30 passed`` with the record compared (the lock check has no lock beside a
clean clone), every project check passed, and the final DEFs of releases 1.0
to 1.4 equal their digests (0f85b09d, a433bf24, 37a83f36, 89b41d69). The
1.5 final DEF came out as in run irq-1 (1f87d65c). Tag ``v1.5`` marks the
commit that records these runs.

4.3 Change against release 1.4
------------------------------

The figures of release 1.5 are compared below with those of release 1.4,
each with its reason.

===========================  =========  ======================  ============================================
Figure                       1.4        1.5                     Why
===========================  =========  ======================  ============================================
Setup at ss                  +0.888 ns  +0.884 ns               the clock of the registers below the tapped
                                                                trunk
Hold at ff                   +0.132 ns  +0.102 ns               ``irq_status[1]`` below the trunk, its clock
                                                                0.03 ns later
Hold on the new hops, ff     n/a        +0.287 ns               one delay cell on the new flop's output
Half-cycle read at ss        +4.606 ns  +4.606 ns               no SRAM net changed
Fabric port skew at ss       0.215 ns   0.304 ns                the branch to group 12 loads the trunk
Clock below the trunk, ss    n/a        +0.091 to +0.126 ns     111 um of branch on
                                                                ``clknet_9_4__f_fabric_clk``
Clock below the trunk, ff    n/a        +0.029 to +0.038 ns     the same branch
Nets rerouted                n/a        21                      8 new, the tie net, 12 kept with a branch
Layers with changed shapes   n/a        li1, mcon, met1 to      every new pin is reached through the kit's
                                        met4, via to via3       li1-to-met1 via
Power at tt                  76.25 mW   76.26 mW                one more flop clocked
Placed cells                 27,947     27,947                  none added
===========================  =========  ======================  ============================================

4.4 Known limits
----------------

The limits of release 1.5 are listed below.

- Group 13, about 20 um from ``snapshot_copied``, could not be routed clean
  in seven assignments of its cells (3 to 33 violations), so the change uses
  group 12, about 120 um away. Its clock buffer's branch on the trunk is
  111 um long, and its load moves the clock of the 15 pins below the trunk by
  +0.09 to +0.13 ns at ss and +0.03 to +0.04 ns at ff, which raises the
  fabric port skew from 0.215 to 0.304 ns (limit 0.6 ns) and lowers hold at
  ff from +0.132 to +0.102 ns. The trunk's base wiring is kept.
- The chain rebalance moves flops about 300 um between chains, so its scan
  nets are routed almost whole, as in the trial of release 1.4.
- A group's tie net is routed afresh, because it runs across the pins of its
  spares.
- The stage's branch guide is a box from the new pin to the nearest kept
  wire. A branch that needs room outside it fails the stage.
- Events between the last snapshot before a reset and the first after it
  are not reported as events. The bench never saw a copy in the first cycle
  after a fabric reset ends (the earliest was at the third fabric edge), and
  the top-level run never met a snapshot in flight that predates a dropped
  fragment; the register unit bench covers that case.
- Against the RTL, 175 of 18,133 compare points rest on random cycles. Power
  and every SRAM path rest on the macro's typical view, and the sign-off's
  DRC did not check density.

4.5 Make targets
----------------

The targets of release 1.5 are listed below. ``make signoff`` builds the
databases that the release starts from and then runs ``make irq-signoff``.

+------------------------------------------------+-------------------------------------------------+
| Target                                         | Result                                          |
+================================================+=================================================+
| ``make irq-src``, ``irq-synth``,               | the 1.5 tree, its synthesis and its IHP         |
| ``irq-synth-ihp``                              | reference, in ``build/irq/``                    |
+------------------------------------------------+-------------------------------------------------+
| ``make irq-function``, ``irq-unit``,           | the sign-off's function checks, the patched     |
| ``irq-equiv``                                  | register unit bench and the synthesis proof     |
+------------------------------------------------+-------------------------------------------------+
| ``make irq``                                   | the metal-only stage on the 1.4 final layout    |
+------------------------------------------------+-------------------------------------------------+
| ``make irq-checks``, ``irq-hops``,             | the stage's checks with their bad inputs, hold  |
| ``irq-clock``, ``irq-routed-checks``           | on every new hop, clock arrival below the trunk |
|                                                | against 1.4, and the routed figures             |
+------------------------------------------------+-------------------------------------------------+
| ``make irq-ihp-timing``, ``irq-trace``,        | IHP timing, pixel traces, the register          |
| ``irq-regtrace``, ``irq-regtrace-bad``         | comparison and its bad input                    |
+------------------------------------------------+-------------------------------------------------+
| ``make irq-equiv-routed``, ``irq-handoff``,    | the routed proof, the hand-off views against    |
| ``irq-list``, ``irq-picture``                  | 1.4's abstract, the spare list and the picture  |
+------------------------------------------------+-------------------------------------------------+
| ``make irq-signoff``                           | the sign-off of release 1.5 and its checks      |
+------------------------------------------------+-------------------------------------------------+

4.6 Targets and results
-----------------------

The targets of release 1.5 are listed below with its figures, the run and
the commit that the run was made on.

================================  ========================  ============================================  =================  =======
Target                            Specification             Measured                                      Run                Commit
================================  ========================  ============================================  =================  =======
Core clock, ss 1.60 V 100 C, OCV  13.333 ns, setup WNS >=   +0.884 ns (1.4: +0.888 ns), at                irq-signoff-1      20c0972
                                  0, within 0.05 ns of 1.4  ``u_listener.arrival[36]``
Hold, ff, both modes              >= 0, within 0.05 ns of   +0.102 ns (1.4: +0.132 ns),                   irq-signoff-1      20c0972
                                  1.4                       ``ahb_hwdata[1]`` to
                                                            ``u_regs.irq_status[1]``, whose clock is
                                                            0.03 ns later
Hold on each new hop, ff          >= 0 in both modes        +0.287 to +1.003 ns, every hop from the new   irq-routed-1       df7719d
                                                            flop through one delay cell                   (``make
                                                                                                          irq-hops``)
SRAM half-cycle read slack, ss    >= 3 ns, within 0.05 ns   +4.606 ns (1.4: +4.606 ns)                    irq-routed-1       df7719d
                                  of 1.4
Port slack, ss                    >= 0 at each interface    stream in +1.369, stream out +4.725, gPTP     irq-routed-1       df7719d
                                                            +3.914, ``pix_ready`` +2.711, pixel out
                                                            +3.732, AHB-Lite in +3.279 and out +5.665 ns
Port skew, ss                     at most 0.5 and 0.6 ns    0.107 ns core_clk, 0.304 ns fabric_clk (1.4:  irq-signoff-1      20c0972
                                                            0.215 ns)
Change of the 1.4 layout          metal and via layers      0 cells added, removed, resized or moved,     irq-signoff-1      20c0972
                                  only                      fill and decap kept; 21 nets routed, 12 of    (frozen), irq-1
                                                            them keeping their base wiring with a routed
                                                            branch; 27,914 other nets equal to 1.4's
Mask list                         metal and via layers      li1, mcon, met1 to met4, via, via2 and via3   irq-1              569c3e0
Clock gating                      every bank with a load    2,027 of 5,183 core bits ungated, not         gating-releases-1  dc10116
                                  enable gated, every       listed; missed (*Fault mends and clock
                                  ungated bank listed       gating of release 1.7*, section 3)
Scan                              four balanced chains      1,465, 1,466, 1,466 and 1,466 flops, the new  irq-signoff-1      20c0972
                                                            flop in chain 3, shift through each           (project checks)
Power, tt, workload               at most 82 mW             76.26 mW (1.4: 76.25 mW)                      irq-signoff-1      20c0972
IR drop per rail                  <= 3%                     0.273% (estimate)                             irq-signoff-1      20c0972
DRC, LVS, antennas, layers        no marker, met1 to met4   0 DRC markers, LVS clean, no antenna          irq-signoff-1      20c0972
                                                            violation
Equivalence                       proved                    routed netlist against the patched synthesis  irq-signoff-1      20c0972
                                                            proved by the sign-off and by the project's
                                                            check; against the RTL, 175 of 18,133
                                                            compare points rest on random cycles
Bench                             passes, no new mutant     12 runs with ``reset_events`` on RTL,         irq-signoff-1      20c0972
                                  survives                  synthesized and routed netlists; coverage
                                                            99.82% lines, 99.52% branches; 28 of 30
                                                            mutants, none in the new logic, and nine
                                                            hand mutants of it killed
IHP reference                     75 MHz at slow 1.08 V     +1.945 ns; pixel trace identical on           irq-signoff-1      20c0972
                                  125 C, cycle-identical    workload, lost-slice and restart; ``irq``     (project checks)
                                                            and AHB-Lite read data identical for 212,093
                                                            cycles of ``reset_events``
Abstract                          equal to 1.4's            equal                                         irq-signoff-1      20c0972
                                                                                                          (hand-off)
================================  ========================  ============================================  =================  =======

5 Release 1.4
=============

5.1 Change
----------

Release 1.4 is the 75 MHz product of release 1.2 with 58 groups of spare
cells in its free sites, and the project gains a metal-only ECO stage, shown
on a trial change (*flatbill-vdec specification*, section 11). The function,
RTL, bench, constraints and synthesis are those of release 1.2, and the 1.1
IHP reference stays the reference. Each group holds two scan flops with
reset, a mux, two each of nand2, nor2 and inverters, an xor2, an a21oi, an
o21ai, a buf_4, a clkbuf_4, three delay cells (one outside the groups that
serve fabric registers), a diode and the tie cell that holds every input
low. Every spare's name starts with ``spare_``, and ``doc/spare_cells.csv``,
written by ``scripts/spare_list.py``, lists each with its place.

``scripts/spare_plan.py`` plans the groups on sites of the 1.2 final layout
that no cell holds and no clock net crosses in met1, so that every register
has a group within 150 um, and within 120 um in the register block and the
control units. That takes 58 groups, against 49 for the 150 um rule alone.
``flow/sp_base.tcl`` starts from the 1.2 final database, clears fill and decap
only where a spare goes, places the groups with every 1.2 cell locked, ties
and routes them, fills again and writes the final views.

The metal-only stage (``flow/metal_patch.tcl``, ``flow/metal_route.tcl``,
``flow/metal_finish.tcl``) applies a change written as pin moves to a base's
final layout. It holds every other net in its own shapes while it routes the
changed nets in a scratch session, splices their wiring in with
``scripts/def_wiring.py`` and fails on any change to an untouched net. The
sign-off configuration is ``signoff/vdec_sp.toml``, with the locked
``vdec_lp`` limits, the power file and a frozen table against the 1.2 final
layout, and the trial has its own, ``signoff/vdec_sp_trial.toml``. The runs
are recorded in *Spare cells and the metal-only ECO stage of release 1.4*.

5.2 Sign-off
------------

Release 1.4 is signed off. Its layout is sp-base-4, and its build files are
those of commit 4281297. The commits after it change only documents and run
records, and the tag ``v1.4`` marks the last of them where tags are carried.

One ``make signoff`` in a clean clone of 4281297 with an empty home folder
(run sp-signoff-3) built releases 1.0, 1.1 and 1.2 and the 1.1 IHP reference,
placed the spares, ended in ``SIGNOFF PASS vdec_sp: 30 passed`` with the
record compared, and passed every project check of release 1.4, with status 0
in 77 minutes. The final DEFs of 1.0, 1.1 and 1.2 came out byte for byte equal
to the working tree's (0f85b09d, a433bf24 and 37a83f36 by SHA-256), and that
of 1.4 is 89b41d69. ``make f90-route`` in the same clone then laid release 1.3
out again to a final DEF equal to its recorded 872f5793.

On commit 8669208, ``signoff run signoff/vdec_sp.toml --release`` ended in
``SIGNOFF PASS vdec_sp: 31 passed`` with nothing open and the record compared
(run sp-release-1). Run sp-signoff-2 (``--record``, commit cb67999) wrote the
release's rows of ``runs/signoff.csv``, and the trial's sign-off, run
sp-trial-signoff-1 (``--record``, commit c7dc1f9), ended in ``SIGNOFF PASS
vdec_sp_trial: 30 passed``. ``.ci/run`` passed in a clean clone of 4281297
(29 passed, 0 failed, 3,048 s). Every project check of release 1.4 passed on
its layout: the routed and scan checks, the reach of every register, the spare
list, the proof against the 1.2 synthesis, the IHP trace, the gated wrapper's
unit bench and the hand-off views, whose abstract equals 1.2's.

5.3 Targets and results
-----------------------

The table below gives each target against the figure of release 1.4, with
the run and the commit that the run was made on.

================================  ======================  ===============================  ==================  =======
Target                            Specification           Measured                         Run                 Commit
================================  ======================  ===============================  ==================  =======
Core clock, ss 1.60 V 100 C, OCV  13.333 ns, setup WNS    +0.888 ns (1.2: +0.896 ns), at   sp-signoff-2        cb67999
                                  >= 0, within 0.05 ns    ``u_listener.arrival[36]``
                                  of 1.2
Hold, ff                          >= 0, within 0.05 ns    +0.132 ns (1.2: +0.132 ns)       sp-signoff-2        cb67999
                                  of 1.2
SRAM half-cycle read slack, ss    >= 3 ns, within 0.05    +4.606 ns (1.2: +4.606 ns)       sp-signoff-2        cb67999
                                  ns of 1.2                                                (layout figures)
Port slack, ss                    >= 0 at each interface  stream in +1.370, stream out     sp-signoff-2        cb67999
                                                          +4.726, gPTP +3.916,             (routed checks)
                                                          ``pix_ready`` +2.713, pixel out
                                                          +3.730, AHB-Lite in +3.284 and
                                                          out +5.610 ns
Port skew, ss                     at most 0.5 and 0.6 ns  0.103 ns core_clk (mean 5.087    sp-signoff-2        cb67999
                                                          ns), 0.215 ns fabric_clk (mean
                                                          3.060 ns)
Spare reach                       every register within   58 groups, worst 147.7 um;       sp-base-4           cb67999
                                  150 um of a group       register block and control
                                                          units within 120 um (worst
                                                          117.6 um)
Change of the base                no 1.2 cell moved,      1,010 spare cells added (952     sp-signoff-2        cb67999
                                  resized or removed      counted without diodes), 0       (frozen)
                                                          moved, resized or removed; 58
                                                          tie nets and 385 neighbours
                                                          rerouted, two clock leaves
                                                          among them
Outline, pins, clock tree         those of release 1.2    frozen outline, pins, pin        sp-signoff-2        cb67999
                                                          order, ports, placement and
                                                          clock tree unchanged, macro
                                                          places equal to 1.2's, abstract
                                                          equal to 1.2's
Scan                              four balanced chains,   1,465, 1,465, 1,466 and 1,466    sp-signoff-2        cb67999
                                  spares outside          flops, 116 spare flops left      (routed checks)
                                                          out, shift through each
Power, tt, workload               at most 82 mW           76.25 mW (1.2: 76.24 mW)         sp-signoff-2        cb67999
IR drop per rail                  <= 3%                   0.273% VPWR, 0.252% VGND         sp-signoff-2        cb67999
                                                          (estimate)
DRC, LVS, antennas, layers        no marker, met1 to      0 DRC markers, LVS clean, no     sp-signoff-2        cb67999
                                  met4                    antenna violation
Equivalence                       proved                  final netlist against the 1.2    sp-signoff-2        cb67999
                                                          synthesis proved by the
                                                          sign-off and by the project's
                                                          check; against the RTL, 170 of
                                                          18,130 compare points rest on
                                                          random cycles
1.2 bench on the routed netlist   passes                  all 12 runs pass on the          sp-signoff-2        cb67999
                                                          synthesized and the routed 1.4   (gatesim)
                                                          netlist, each from four start
                                                          states
IHP against sky130 pixel trace    cycle-identical         identical on workload,           sp-signoff-2        cb67999
                                                          lost-slice and restart runs,     (trace)
                                                          routed 1.4 netlist against the
                                                          1.1 IHP reference
Trial change                      SIGNOFF PASS, scan      ``SIGNOFF PASS vdec_sp_trial:    sp-trial-signoff-1  c7dc1f9
                                  shift, floorplan and    30 passed``, base layers
                                  scan check, hold at ff  unchanged, 17 nets rerouted and
                                  in both modes           no cell added, moved or
                                                          resized; setup +0.884 ns, hold
                                                          at ff +0.086 ns in both modes;
                                                          scan shift through chains of
                                                          1,465, 1,466, 1,466 and 1,466
                                                          flops, floorplan and scan
                                                          check, gate check and proof
                                                          against the 1.2 synthesis
                                                          passed
================================  ======================  ===============================  ==================  =======

5.4 Change against release 1.2
------------------------------

The figures of release 1.4 are compared below with those of release 1.2,
each with its reason.

=====================  =========  ============================  ===================================
Figure                 1.2        1.4                           Why
=====================  =========  ============================  ===================================
Placed cells           26,937     27,947                        1,010 spare cells
Setup at ss            +0.896 ns  +0.888 ns                     rerouted neighbours of the tie nets
Hold at ff             +0.132 ns  +0.132 ns                     no hold path changed
Half-cycle read at ss  +4.606 ns  +4.606 ns                     no SRAM net changed
Power at tt            76.24 mW   76.25 mW                      spare leakage
Nets rerouted          none       443                           58 tie nets and their neighbours
Fill and decap                    1,109 fewer under the spares  cleared at the groups' sites only
=====================  =========  ============================  ===================================

5.5 Known limits
----------------

The limits of release 1.4 are listed below.

- The base stage routes the tie nets with the router's own incremental
  route, which moved 385 neighbours, two clock leaves among them. Holding
  every other net, as the metal-only stage does, left 232 spare pins with no
  access point, and releasing the 584 signal nets that cross the spares left
  314 DRC violations (*Spare cells and the metal-only ECO stage of release
  1.4*, section 3).
- The metal-only stage routes each changed net whole. In the trial the gate
  net ``_00528_``, which gained one clock buffer's input, came back four times
  longer, and the 11 flops behind its leaf buffer see their clock 0.108 ns
  later at ss, with their scan hold at ff down from about +0.15 to +0.086 ns
  at sign-off.
- A metal-only change also alters li1 and mcon, since every new pin is
  reached through the kit's li1-to-met1 via.
- The stage fails on an antenna violation and leaves the remedy (a change
  of layer or the group's diode) to the change file. The trial had none, so
  neither remedy has been run.
- The trial's proof against the 1.2 synthesis holds both resets at its
  start, since the clone equals its bit only from reset.
- Against the RTL, 170 of 18,130 compare points rest on random cycles, as
  in release 1.2. Power and every SRAM path rest on the macro's typical view,
  and the sign-off's DRC did not check density.

5.6 Make targets
----------------

The targets of release 1.4 are listed below. ``make signoff-1.4`` runs
``make sp-signoff``, after the databases that the release starts from.

+------------------------------------------------+-------------------------------------------------+
| Target                                         | Result                                          |
+================================================+=================================================+
| ``make sp-base``                               | release 1.4: the spare plan and the base stage  |
|                                                | on the 1.2 database, in ``build/sp/``           |
+------------------------------------------------+-------------------------------------------------+
| ``make sp-signoff``                            | the sign-off of release 1.4, then its routed,   |
|                                                | reach, spare-list, moved-net, equivalence, IHP  |
|                                                | tree, unit, trace and hand-off checks           |
+------------------------------------------------+-------------------------------------------------+
| ``make sp-reach``, ``sp-list``,                | the reach of every register to a group, the     |
| ``sp-moved-nets``                              | spare list of the hand-off notes written again, |
|                                                | and the nets whose wiring the base stage moved  |
+------------------------------------------------+-------------------------------------------------+
| ``make sp-scan-checks``, ``sp-early``,         | floorplan and scan checks of the base, its      |
| ``sp-handoff``, ``sp-picture``                 | early sign-off checks, the 1.4 hand-off views   |
|                                                | with the abstract compared with 1.2's, and the  |
|                                                | README picture                                  |
+------------------------------------------------+-------------------------------------------------+
| ``make sp-trial``, ``sp-trial-checks``         | the metal-only stage on the trial change in     |
|                                                | ``build/sp_trial/``, and its gate, wiring,      |
|                                                | floorplan and scan shift checks                 |
+------------------------------------------------+-------------------------------------------------+
| ``make sp-trial-signoff``                      | the sign-off of the trial, then its checks and  |
|                                                | its proof against the 1.2 synthesis             |
+------------------------------------------------+-------------------------------------------------+

6 Release 1.3
=============

6.1 Change
----------

Release 1.3 is a second speed grade of the same block, with ``core_clk`` at
11.111 ns (90 MHz) and every other target of the specification unchanged
(*flatbill-vdec specification*, section 10). The function is that of release
1.2 cycle for cycle. Make copies the 1.2 tree (the locked RTL with the two 1.1
patches and the gating patch) to ``build/f90/src``, and the bench is the 1.2
bench, whose twelve runs take the period by its own plusarg. The
constraints are written from the 1.2 tree's by
``scripts/grade_constraints.py``, with the core period and the five one-period
bounds at 11.111 ns, so the 75 MHz files are not edited.

The grade is synthesized afresh at 11.111 ns and laid out by the main flow in
``build/f90/flow``. Its floorplan and pin stages read the die, rows, tracks,
macro places and pins of the 1.0 final layout instead of sizing the core from
the netlist, and its hand-off abstract has the outline, pins and supply
straps of release 1.2. Its tree stage builds a shallower core tree, with the
SRAM clock gates beside their ``clk0`` pins, copies of the clock gates and
clkbuf_16 in the trunk, and a scripted skew round on the routed design
resizes tree cells to bring the skew within 0.6 ns. No RTL change was
needed. Its sign-off configuration is ``signoff/vdec_f90.toml``, with the
locked ``vdec_f90`` limits, the power file and a frozen table of the 1.0
layout's outline, pins, pin order and ports. The runs are recorded in
*90 MHz grade of release 1.3*.

6.2 Sign-off
------------

Release 1.3 is signed off. Its layout is f90-4, and its build files are
those of commit ac00bd8. The commits after it change only documents and run
records, and the tag ``v1.3`` marks the last of them where tags are carried.

One ``make signoff`` in a clean clone of ac00bd8 with an empty home folder
(run f90-signoff-4) built releases 1.0, 1.1 and 1.2 and the 1.1 IHP
reference, laid the grade out from its RTL, ended in ``SIGNOFF PASS vdec_f90:
31 passed`` with the record compared, and passed every project check of the
grade, with status 0 in 61 minutes. The final DEFs of all four releases came
out byte for byte equal to the working tree's (0f85b09d, a433bf24, 37a83f36
and 872f5793 by SHA-256).

On commit 0f4378c, ``signoff run signoff/vdec_f90.toml --release`` ended in
``SIGNOFF PASS vdec_f90: 31 passed`` with nothing open and the record compared
(run f90-release-1), and run f90-signoff-3 (``--record``, commit bbad193)
wrote the grade's rows of ``runs/signoff.csv``. ``.ci/run`` passed in a clean
clone of f49fdf3 (25 passed, 0 failed, 2,016 s). Since release 1.4,
``make signoff-1.3`` signs release 1.3 off with its own checks.

6.3 Targets and results
-----------------------

The table below gives each target against the figure of release 1.3, with
the run and the commit that the run was made on.

===============================================  ======================  ====================  ==============  =======
Target                                           Specification           Measured              Run             Commit
===============================================  ======================  ====================  ==============  =======
Core clock, ss 1.60 V 100 C, OCV                 11.111 ns, setup WNS    +1.278 ns, at         f90-signoff-3   bbad193
                                                 >= 0                    ``pix_ready`` to
                                                                         ``u_idwt.line_done``
Flow's setup against sign-off's                  within 50 ps            +1.278 ns on the      f90-4           bbad193
                                                                         open extractor's
                                                                         parasitics, +1.255
                                                                         ns on the router's
Fabric clock                                     20 ns                   +1.867 ns setup,      f90-signoff-3   bbad193
                                                                         +3.248 ns recovery    (clock slack)
                                                                         from
                                                                         ``fabric_rst_n``
Scan shift, both clocks                          50 ns                   +20.51 ns setup,      f90-signoff-3   bbad193
                                                                         +0.138 ns hold
Hold, ss, tt and ff                              >= 0                    +0.138 ns (ff),       f90-signoff-3   bbad193
                                                                         +0.250 ns (tt),
                                                                         +0.447 ns (ss)
Nibble-pointer loop, placed, ss                  at least +0.4 ns        +1.438 ns, arrival    f90-1 (placed)  5c5ffd3
                                                 before the tree         8.598 ns, start flop
                                                                         ``sdfrtp_1`` at
                                                                         1.103 ns
``pix_ready`` and ``s_axis_tvalid``, placed, ss  met, gate checks        +1.912 and +2.099     f90-1 (placed)  5c5ffd3
                                                 included                ns, no clock gate on
                                                                         ``pix_ready``
Port slack, ss                                   >= 0 at each interface  stream in +1.809,     f90-signoff-3   bbad193
                                                                         stream out +3.293,    (routed
                                                                         gPTP +1.898,          checks)
                                                                         ``pix_ready``
                                                                         +1.278, pixel out
                                                                         +1.601, AHB-Lite in
                                                                         +1.867 and out
                                                                         +5.802 ns
SRAM half-cycle read slack                       >= 3 ns                 +3.673 ns at ss,      f90-signoff-3   bbad193
                                                                         +4.398 ns at ff       (layout
                                                                         (estimate)            figures)
Core clock tree, ss                              skew at most 0.6 ns,    3.368 to 3.912 ns,    f90-signoff-3   bbad193
                                                 insertion at most       skew 0.544 ns over    (layout
                                                 5.532 ns                every register and    figures)
                                                                         SRAM clock pin
Mean port-register arrival                       given                   core_clk 3.629 ns     f90-signoff-3   bbad193
                                                                         ss, 1.334 ns ff;
                                                                         fabric_clk 2.203 ns
                                                                         ss, 0.799 ns ff
Port skew                                        at most 0.5 and 0.6 ns  0.082 ns core_clk,    f90-signoff-3   bbad193
                                                                         0.086 ns fabric_clk
                                                                         at ss; clock slew
                                                                         106 ps
Hold buffers                                     counted against 1.2's   2,014 (1,293 of them  f90-4           bbad193
                                                                         delay cells) and 6
                                                                         synchronizer delay
                                                                         cells, against 2,617
                                                                         and 6
Line time, sustained                             <= 1,024 cycles         999 cycles            f90-signoff-3   bbad193
                                                                                               (bench)
Release to first pixel pair                      <= 64 cycles            26 cycles             f90-signoff-3   bbad193
                                                                                               (bench)
Size                                             at most 38,000 cells    19,172 synthesized,   f90-signoff-3   bbad193
                                                                         26,763 placed
Outline, pins                                    those of release 1.0    die 5,997,802 um2,    f90-signoff-3   bbad193
                                                                         frozen outline,
                                                                         pins, pin order and
                                                                         ports unchanged,
                                                                         macro places equal
                                                                         to 1.2's, abstract
                                                                         equal to 1.2's
Scan                                             four balanced chains    1,466, 1,466, 1,465,  f90-signoff-3   bbad193
                                                                         1,465 flops, shift    (routed
                                                                         through each, every   checks)
                                                                         clock gate's test
                                                                         enable on
                                                                         ``scan_en``
Power, tt, workload                              no goal                 82.84 mW, 45.97 mW    f90-signoff-3   bbad193
                                                                         of it in the SRAMs
                                                                         (estimate); about 84
                                                                         mW planned
IR drop per rail                                 <= 3%                   0.287% VPWR, 0.268%   f90-signoff-3   bbad193
                                                                         VGND (estimate)
DRC, LVS, antennas, layers                       no marker, met1 to      0 DRC markers, LVS    f90-signoff-3   bbad193
                                                 met4                    clean, no antenna
                                                                         violation
Equivalence                                      proved                  final netlist         f90-signoff-3   bbad193
                                                                         against synthesis
                                                                         proved; against the
                                                                         RTL, 61 of 18,130
                                                                         compare points rest
                                                                         on random cycles
Coverage                                         90% of lines and        99.82% lines, 99.52%  f90-signoff-3   bbad193
                                                 branches                branches
Mutants                                          26 of 30, 14 of 20 in   93.3% and 85%         f90-signoff-3   bbad193
                                                 control
IHP against sky130 pixel trace                   cycle-identical at      identical on          f90-signoff-3   bbad193
                                                 11.111 ns               workload, lost-slice  (trace)
                                                                         and restart runs,
                                                                         routed 1.3 netlist
                                                                         against the 1.1 IHP
                                                                         reference
===============================================  ======================  ====================  ==============  =======

The worst setup path is the one that the plan named as a go or no-go figure
of the grade, from ``pix_ready``, which is not registered, through the skid
state to ``u_idwt.line_done``. The flow's setup figure sat 0.19 to 0.39 ns
below sign-off's in releases 1.0 and 1.1, and 0.17 ns on the grade's first
layouts. The cause is the extraction. The router's own gives the median net
16% more capacitance than the open extractor that sign-off runs, with the
same rules, while corners, derates and clock reconvergence gave no
difference. The grade's skew round and final timing therefore read the open
extractor's parasitics (*90 MHz grade of release 1.3*, section 5).

6.4 Change against release 1.2
------------------------------

The grade differs from release 1.2 in the figures below, each for the reason
given.

=============================  =================  ==========================  =======================================
Figure                         1.2                1.3                         Why
=============================  =================  ==========================  =======================================
Core clock                     13.333 ns          11.111 ns                   the grade
One-period bounds              13.333 ns          11.111 ns                   the grade's constraints
Core tree insertion at ss      4.636 to 5.532 ns  3.368 to 3.912 ns           gate copies, clkbuf_16 and wider leaves
Core port-register mean at ss  5.086 ns           3.629 ns                    the new tree; the chip balances to it
SRAM read slack at ss          +4.606 ns          +3.673 ns                   1.11 ns less half period
Hold buffers                   2,617              2,014                       core and fabric trees closer in shift
Power at tt                    76.24 mW           82.84 mW                    the same cycles at 1.2 times the rate
Layout                         ECO on 1.1         afresh in the same outline  a new synthesis at 11.111 ns
=============================  =================  ==========================  =======================================

6.5 Known limits
----------------

The limits of release 1.3 are listed below.

- The core skew of 0.544 ns has 56 ps in hand against its 0.6 ns budget. It
  counts the early derate at the earliest pin and the late one at the
  latest, so 0.35 ns of it is OCV, and it moved by up to 0.07 ns between
  layouts that differed only before the tree (*90 MHz grade of release 1.3*,
  section 9). The router's own extraction stays 16% high on capacitance, and
  the stages repair on it.
- Repair put inverter pairs into the scan chains and the ``scan_en`` tree.
  The scan checks pass them and fail on an odd count.

6.6 Make targets
----------------

The targets of release 1.3 are listed below.

+------------------------------------------------+-------------------------------------------------+
| Target                                         | Result                                          |
+================================================+=================================================+
| ``make signoff-1.3``                           | the sign-off of release 1.3 and its project     |
|                                                | checks (``make f90-signoff``)                   |
+------------------------------------------------+-------------------------------------------------+
| ``make f90-route``                             | release 1.3: the 1.2 tree with the grade's      |
|                                                | constraints, its synthesis at 11.111 ns and its |
|                                                | layout in ``build/f90/``, to the skew round     |
+------------------------------------------------+-------------------------------------------------+
| ``make f90-function``, ``f90-early``,          | sign-off of the bench at 11.111 ns, early       |
| ``f90-placed-timing``                          | checks of the placed grade, and its placed      |
|                                                | timing by path group against the go or no-go    |
|                                                | bars                                            |
+------------------------------------------------+-------------------------------------------------+
| ``make f90-signoff``                           | the sign-off of release 1.3, then its routed,   |
|                                                | flow-timing, equivalence, tree, enable-cone,    |
|                                                | unit, trace and hand-off checks                 |
+------------------------------------------------+-------------------------------------------------+
| ``make f90-routed-checks``,                    | figures, interface slack, macro places against  |
| ``f90-flow-timing``                            | 1.2's and scan shift with sign-off's            |
|                                                | parasitics, and the flow's own timing on the    |
|                                                | open extractor's                                |
+------------------------------------------------+-------------------------------------------------+
| ``make f90-trace``, ``f90-handoff``,           | the routed 1.3 netlist's pixel trace against    |
| ``f90-picture``                                | the 1.1 IHP reference at 11.111 ns, the 1.3     |
|                                                | hand-off views with the abstract compared with  |
|                                                | 1.2's, and the README picture                   |
+------------------------------------------------+-------------------------------------------------+

7 Release 1.2
=============

7.1 Change
----------

Release 1.2 gates the SRAM clocks. In release 1.1 both clock pins of every
macro toggle in every cycle, though port 1 is never used and port 0 is used
only in request cycles, and the macro's view counts 13.81 pJ on each edge of
each clock pin. Port 1's clock is now tied low, and port 0's clock passes
through a clock gate beside the macro, enabled by the wrapper's registered
request, so it rises in exactly the cycles in which the macro samples an
active chip select (*flatbill-vdec specification*, sections 2.1 and 8.1).
The function is unchanged cycle for cycle, and read data is still valid three
cycles after the request in both kits.

The change is a power ECO on the signed-off 1.1 database. Only the sky130
memory wrapper changes, by ``eco/gating_rtl.patch``, which make applies after
the two 1.1 patches to a copy in ``build/lp/src``. The IHP wrapper and every
other module are those of release 1.1, so the 1.1 IHP reference stays the
reference. The stage ``flow/eco_gating.tcl`` starts from the 1.1 final
database, puts a gate in place of each ``clk0`` leaf buffer and a tie at each
``clk1`` leaf buffer, removes what then drives nothing, places only the new
cells and routes and repairs incrementally, with every 1.1 cell fixed
(*SRAM clock-gating ECO of release 1.2*). Its sign-off configuration is
``signoff/vdec_lp.toml``, with the locked limits of release 1.2 (those of
``vdec`` and a goal of 82 mW on ``power_mw``) and a frozen table against the
1.1 layout.

7.2 Sign-off
------------

Release 1.2 is signed off. Its layout is gating-2, and its RTL, patches,
constraints and scripts are those of commit c8ff8a4. The commits after it
change only documents, run records and two analysis scripts that no target
runs, and the tag ``v1.2`` marks the last of them where tags are carried.

One ``make signoff`` in a clean clone of commit 92516dd, whose build files
equal c8ff8a4's, with an empty home folder (run lp-signoff-5) built releases
1.0 and 1.1 from the RTL, built the 1.2 ECO on them, ended in ``SIGNOFF PASS
vdec_lp: 31 passed`` with the power goal and the record compared, and passed
every project check of release 1.2, with status 0 in 57 minutes. The final
DEFs of all three releases came out byte for byte equal to the working
tree's.

On commit 80b4fd9, whose Makefile differs only in the order in which make
builds the 1.2 synthesis, ``signoff run signoff/vdec_lp.toml --release``
ended in SIGNOFF PASS with nothing open and the record compared (run
lp-release-1), and run lp-signoff-2 (``--record``) wrote the release's rows
of ``runs/signoff.csv``. The first clean clone (lp-signoff-3, commit 80b4fd9)
failed because nothing built the 1.2 synthesis that the sign-off reads, which
c8ff8a4 mends. The runs are recorded in *SRAM clock-gating ECO of release
1.2*. Since release 1.3, ``make signoff-1.2`` signs release 1.2 off with its
own checks, and ``make signoff`` builds its database before the sign-off of
the newest release.

7.3 Targets and results
-----------------------

The table below gives each target against the figure of release 1.2, with
the run and the commit that the run was made on.

====================================  ======================  ===============================  ==============  =======
Target                                Specification           Measured                         Run             Commit
====================================  ======================  ===============================  ==============  =======
Power, tt, workload                   at most 82 mW (release  76.2 mW, 45.0 mW of it in the    lp-signoff-1    e572c48
                                      1.2 goal)               SRAMs (estimate); 104.7 mW in
                                                              1.1
Share of cycles with an SRAM request  72 + 16.6 d mW (plan)   d 0.420 for each coefficient     lp-signoff-1    e572c48
                                                              RAM, 0.164 to 0.165 for each     (activity)
                                                              slice RAM, estimate 76.9 mW
Core clock, ss 1.60 V 100 C, OCV      13.333 ns, setup WNS    +0.896 ns                        lp-signoff-1    e572c48
                                      >= 0
Fabric clock                          20 ns                   +3.284 ns setup, +3.756 ns       lp-signoff-1    e572c48
                                                              recovery from ``fabric_rst_n``   (clock slack)
Scan shift, both clocks               50 ns                   +20.37 ns setup, +0.132 ns hold  lp-signoff-1    e572c48
Hold, ss, tt and ff                   >= 0                    +0.132 ns (ff), +0.207 ns (tt),  lp-signoff-1    e572c48
                                                              +0.385 ns (ss)
SRAM half-cycle read slack            >= 3 ns                 +4.606 ns at ss, +5.453 ns at    lp-signoff-1    e572c48
                                                              ff (estimate)                    (layout
                                                                                               figures)
SRAM input transition                 0.5 ns, the macro's     0.345 ns at ss, 0.145 ns at ff;  lp-signoff-1    e572c48
                                      default                 clk0 0.121 ns at ss              (layout
                                                                                               figures)
SRAM clock arrival, ss                within 0.15 ns of 1.1   5.310 to 5.463 ns, largest move  gating-2        a401db5
                                                              0.086 ns
Hold at the SRAM pins, ff             met, delay cells        +0.154 ns, no delay cell         gating-2        a401db5
                                      recorded
Line time, sustained                  <= 1,024 cycles         999 cycles                       lp-signoff-1    e572c48
                                                                                               (bench)
Release to first pixel pair           <= 64 cycles            26 cycles                        lp-signoff-1    e572c48
                                                                                               (bench)
Size                                  about 27,000 placed     18,878 synthesized, 26,937       lp-signoff-1    e572c48
                                      cells                   placed
Outline                               frozen at release 1.0   die 5,997,802 um2 unchanged,     lp-signoff-1    e572c48
                                                              46.96%
Scan                                  four balanced chains    1,465, 1,465, 1,466, 1,466       lp-signoff-1    e572c48
                                                              flops, shift through each        (routed
                                                                                               checks)
Clock trees                           skew at port registers  port skew 0.104 ns core_clk,     lp-signoff-1    e572c48
                                                              0.214 ns fabric_clk; clock slew
                                                              107 ps
IR drop per rail                      <= 3%                   0.273% VPWR, 0.252% VGND         lp-signoff-1    e572c48
                                                              (estimate)
DRC, LVS, antennas, layers            no marker, met1 to      0 DRC markers, LVS clean, no     lp-signoff-1    e572c48
                                      met4                    antenna violation
Equivalence                           proved                  final netlist against synthesis  lp-signoff-1    e572c48
                                                              proved; against the RTL, 170 of
                                                              18,130 compare points rest on
                                                              20,000 random cycles (58 in
                                                              lp-signoff-2)
Coverage                              90% of lines and        99.82% lines, 99.52% branches    lp-signoff-1    e572c48
                                      branches
Mutants                               26 of 30, 14 of 20 in   93.3% and 85%                    lp-signoff-1    e572c48
                                      control
Gated clock edges                     one edge for each       2,454 edges for 2,454            unit testbench  e572c48
                                      request, none           registered requests, fails on a  (``make
                                      otherwise               gate left enabled                lp-unit``)
IHP against sky130 pixel trace        cycle-identical         identical on workload,           trace-5         e572c48
                                                              lost-slice and restart runs,
                                                              routed 1.2 netlist against the
                                                              1.1 IHP reference
====================================  ======================  ===============================  ==============  =======

The worst setup path is that of release 1.1, ``u_listener.arrival[66]`` to
``u_listener.arrival[36]``, which the change does not touch. The half-cycle
read slack fell by 0.20 ns, because the gated clock's falling edge leaves the
gate later than it left the leaf buffer and the worst read moved to another
bit of coefficient RAM 3 (*SRAM clock-gating ECO of release 1.2*, section 5).

7.4 Change against release 1.1
------------------------------

The change to the layout is listed below, from the frozen check of the
sign-off run.

===============================  ===========  ===================================
Figure                           Goal         Measured
===============================  ===========  ===================================
Cells added                      at most 20   17 (8 gates, 8 ties, 1 buffer)
Cells removed                    at most 16   16 (8 clk0 and 8 clk1 leaf buffers)
Cells resized or moved           0            0 and 0
Nets rerouted                    at most 245  158
Outline, pins, pin order, ports  unchanged    unchanged
===============================  ===========  ===================================

7.5 Known limits
----------------

The limits of release 1.2 are listed below.

- The macro's view and model define no state for a stopped clock. That a
  port whose clock is held low (port 1 always, port 0 between requests) rests
  as between the edges of a running clock is an assumption, which no run can
  confirm (*flatbill-vdec integration notes*, section 8). The power saving
  rests on the clock-pin energy of the typical view.
- None of the mutants that the sign-off draws falls in the memory wrapper's
  gate, and a gate left enabled changes power only. The wrapper's unit
  testbench counts the gated clock's edges against the requests and fails on
  such a gate (*Surviving mutants and their tests*, section 8).
- The comparison of the final netlist with the RTL leaves 58 to 170 of 18,130
  compare points to random cycles (runs lp-signoff-2 and lp-signoff-1).
- The fabric clock's port skew rose by 12 ps from release 1.1 to 1.2, at
  ``u_regs.restart_pending``, a register that the change did not touch. The
  wiring of the fabric trunk net above it is unchanged, but the core-clock
  branch that fed a removed ``clk1`` leaf buffer was rerouted beside it and
  adds 10.3 fF of coupling at ss (*SRAM clock-gating ECO of release 1.2*,
  section 5). The skew stays within its limit of 0.6 ns, and no fabric path
  was repaired for it.

7.6 Make targets
----------------

The targets of release 1.2 are listed below.

+------------------------------------------------+-------------------------------------------------+
| Target                                         | Result                                          |
+================================================+=================================================+
| ``make signoff-1.2``                           | the sign-off of release 1.2 and its project     |
|                                                | checks (``make lp-signoff``)                    |
+------------------------------------------------+-------------------------------------------------+
| ``make lp-eco``                                | release 1.2: the patched copy, its synthesis    |
|                                                | and the gating ECO layout in ``build/lp/``      |
+------------------------------------------------+-------------------------------------------------+
| ``make lp-function``, ``lp-early``,            | sign-off of the 1.2 bench, early checks of the  |
| ``lp-equiv``                                   | ECO layout and proof of its synthesized netlist |
+------------------------------------------------+-------------------------------------------------+
| ``make lp-unit``, ``lp-ihp-tree``              | the gated wrapper's unit testbench, and the     |
|                                                | check that the 1.2 tree differs from 1.1's only |
|                                                | in ``rtl/sky130``                               |
+------------------------------------------------+-------------------------------------------------+
| ``make lp-signoff``                            | the sign-off of release 1.2, then the           |
|                                                | frozen-table, routed, equivalence, unit, IHP    |
|                                                | tree, trace and hand-off checks                 |
+------------------------------------------------+-------------------------------------------------+
| ``make lp-trace``, ``lp-handoff``,             | the 1.2 routed netlist's pixel trace against    |
| ``lp-picture``                                 | the 1.1 IHP reference, the 1.2 hand-off views   |
|                                                | in ``build/lp/handoff/``, and the README        |
|                                                | picture                                         |
+------------------------------------------------+-------------------------------------------------+
| ``make lp-frozen``                             | the frozen table of the 1.2 sign-off            |
+------------------------------------------------+-------------------------------------------------+

8 Release 1.1
=============

8.1 Change
----------

Release 1.1 adds a restart of the stream (*flatbill-vdec specification*,
section 6.5). A commit written with ``CTRL.RESTART`` applies every field at
once, lets a line already released finish, flushes the old stream's slices,
decoded lines and timestamps, and returns the pacer to line 0, so that a
camera can be replaced in mid-frame and the 1.0 case of a talker stopped in
mid-frame no longer needs a core reset. A commit without the bit behaves as
in release 1.0. Review finding R5 is closed at its cause (*flatbill-vdec
design review*, section 5).

The change is a functional ECO on the signed-off 1.0 database. The released
RTL, constraints, testbench and flow are kept, and ``make`` still rebuilds the
1.0 database. The RTL and constraint change is ``eco/restart_rtl.patch`` and
the testbench change ``eco/restart_tb.patch``, which make applies to a copy in
``build/eco/src``. The patched RTL is synthesized, and ``scripts/eco_patch.py``
brings only the registers whose inputs changed into the 1.0 layout, each
rewired pin proved with an SMT solver, with every other cell locked in place
(``flow/eco_restart.tcl``, *Restart ECO of release 1.1*). The ECO has its own
sign-off configuration, ``signoff/vdec_eco.toml``, with the same locked limits
and a frozen table against the 1.0 layout.

8.2 Sign-off
------------

Release 1.1 is signed off. Its layout is restart-14, and its RTL, patch,
constraints and scripts are those of commit ef7bbef. The commits after it
change only documents and run records, and the tag ``v1.1`` marks the last of
them where tags are carried.

On commit ef7bbef, ``signoff run signoff/vdec_eco.toml --release`` ended in
SIGNOFF PASS with nothing open and the record compared (run eco-release-1).
One ``make signoff`` in a clean clone built release 1.0 from the RTL to GDS,
signed it off, built the ECO on it, signed that off, and passed every project
check of both releases, with status 0 in 1 hour 54 minutes (runs signoff-7
and eco-signoff-8). The clone's 1.0 and 1.1 final DEF came out byte for byte
equal to the working tree's. The figures below come from run eco-signoff-7
(``signoff run --record``, at commit ff964d5 on the same layout), which wrote
the ECO's rows of ``runs/signoff.csv``, and the three later runs gave the same
figures line. The runs are recorded in *Restart ECO of release 1.1*,
section 6.

8.3 Targets and results
-----------------------

The table below gives each target against the figure of release 1.1, with
the run and the commit that the run was made on.

================================  ======================  ===================================  ==============  =======
Target                            Specification           Measured                             Run             Commit
================================  ======================  ===================================  ==============  =======
Core clock, ss 1.60 V 100 C, OCV  13.333 ns, setup WNS    +0.896 ns                            eco-signoff-7   ff964d5
                                  >= 0
Fabric clock                      20 ns                   +3.284 ns setup, +3.756 ns recovery  eco-signoff-7   baf2baf
                                                          from ``fabric_rst_n``                (clock slack)
Scan shift, both clocks           50 ns                   +20.21 ns setup, +0.132 ns hold      eco-signoff-7   ff964d5
Hold, ss, tt and ff               >= 0                    +0.132 ns (ff), +0.207 ns (tt),      eco-signoff-7   ff964d5
                                                          +0.385 ns (ss)
Line time, sustained              <= 1,024 cycles         999 cycles                           eco-signoff-7   ff964d5
                                                                                               (bench)
Release to first pixel pair       <= 64 cycles            26 cycles                            eco-signoff-7   ff964d5
                                                                                               (bench)
SRAM half-cycle read slack        >= 3 ns (plan)          +4.803 ns at ss, +5.513 ns at ff     eco-signoff-7   ff964d5
                                                          (estimate, typical SRAM view)        (layout
                                                                                               figures)
SRAM input transition             0.5 ns, the macro's     0.345 ns at ss, 0.145 ns at ff,      eco-signoff-7   ff964d5
                                  default                 worst of all inputs                  (layout
                                                                                               figures)
Size                              about 27,000 placed     19,008 synthesized, 26,936 placed    eco-signoff-7   ff964d5
                                  cells
Outline                           frozen at release 1.0   die 5,997,802 um2 unchanged, 46.95%  eco-signoff-7   ff964d5
Scan                              four balanced chains    1,465, 1,465, 1,466, 1,466 flops     restart-14      fa3cb8f
Clock trees, ss                   skew at port registers  port skew 0.102 ns core_clk, 0.202   eco-signoff-7   ff964d5
                                                          ns fabric_clk; clock slew 107 ps
IR drop per rail                  <= 3%                   0.397% (estimate, typical SRAM       eco-signoff-7   ff964d5
                                                          view)
Power, tt, workload               none                    104.7 mW, 73.3 mW of it in the       eco-signoff-7   ff964d5
                                                          SRAMs (estimate)
DRC, LVS, antennas, layers        no marker, met1 to      0 DRC markers, LVS clean, no         eco-signoff-7   ff964d5
                                  met4                    antenna violation
Equivalence                       proved                  final netlist against synthesis      eco-signoff-7   ff964d5
                                                          proved; against the RTL, 58 of
                                                          18,122 compare points rest on
                                                          20,000 random cycles (170 in
                                                          eco-release-1)
Coverage                          90% of lines and        99.82% lines, 99.52% branches        eco-signoff-7   ff964d5
                                  branches
Mutants                           26 of 30, 14 of 20 in   93.3% and 85%                        eco-signoff-7   ff964d5
                                  control
IHP reference, slow 1.08 V 125 C  meets 75 MHz before     +2.007 ns, 31,546 cells              ihp-6 (clean    ef7bbef
                                  layout                                                       clone)
IHP against sky130 pixel trace    cycle-identical         identical on workload, lost-slice    trace-4 (clean  ef7bbef
                                                          and restart runs, routed ECO         clone)
                                                          netlist
================================  ======================  ===================================  ==============  =======

The fabric clock's figures come from ``scripts/clock_slack.tcl`` on the final
database with the sign-off run's parasitics, and the SRAM rows from
``scripts/layout_figures.tcl`` on the same parasitics, as for release 1.0.
The fabric port skew rose from 0.079 ns in 1.0 at the new register
``u_regs.restart_pending``.

The worst setup path of release 1.1 is ``u_listener.arrival[66]`` to
``u_listener.arrival[36]`` at +0.896 ns. In release 1.0 the same endpoint had
+3.252 ns, and the worst path was +2.059 ns elsewhere. The restart changed
the load enable of slot 0's arrival map and slice length (``open_slot[0]``,
which gained the restart and frame-cut terms), and no net of the 1.0 layout
carried the new function, so the patch copied its gates from the new netlist
and hung all 88 loads on one ``inv_8``. The ECO's repair works only on paths
short of the margin and keeps the 1.0 cells as they are, and it stopped with
the path at +0.5 ns on its own extraction, so the enable tree was not
rebuffered. From the slot's AND tree to the D pin the path takes 6.90 ns in
1.1 against 4.64 ns in 1.0. 119 core endpoints, 95 of them arrival bits, lie
below 1.0's worst slack.

8.4 Change against release 1.0
------------------------------

The change to the layout is listed below, from the frozen check of the
sign-off run.

===============================  =============  =========
Figure                           Goal           Measured
===============================  =============  =========
Cells added                      at most 1,244  1,170
Cells removed                    at most 888    805
Cells resized or moved           0              0 and 0
Nets rerouted                    at most 6,393  5,275
Outline, pins, pin order, ports  unchanged      unchanged
===============================  =============  =========

8.5 Known limits
----------------

The limits of release 1.1 are listed below.

- Mutants 95 and 104 (the pacer's guard against a timestamp of the old
  stream in flight at a restart) survive. The guard repeats what the slot
  opening already does, so no port shows them (*Surviving mutants and their
  tests*, section 7).
- The patch's solver left 56 pins of the dequantizer's products undecided.
  They are proved only by the sign-off equivalence check of the final netlist
  against synthesis.
- The comparison of the final netlist with the RTL rests on random cycles
  for 58 to 170 of 18,122 compare points (runs eco-signoff-7 and
  eco-release-1), as in release 1.0.
- A fabric reset clears ``RESTART_BUSY``, so after one, software cannot tell
  from ``STATUS`` whether a restart applied (*flatbill-vdec interface*,
  section 3.1).
- The statement's bound on the longest ``s_axis_tready`` stall after a
  restart has no figure of release 1.0 to compare with. The bench checks that
  a restart adds no wait to the stream port.

8.6 Make targets
----------------

The targets of release 1.1 are listed below.

+------------------------------------------------+-------------------------------------------------+
| Target                                         | Result                                          |
+================================================+=================================================+
| ``make signoff-1.1``                           | the same for release 1.1 (``make eco-signoff``) |
+------------------------------------------------+-------------------------------------------------+
| ``make eco``                                   | release 1.1: the patched copy, its synthesis,   |
|                                                | the patch and the ECO layout in ``build/eco/``  |
+------------------------------------------------+-------------------------------------------------+
| ``make eco-function``, ``eco-early``,          | sign-off of the patched bench, early checks and |
| ``eco-equiv``                                  | proof of the ECO's synthesized netlist          |
+------------------------------------------------+-------------------------------------------------+
| ``make eco-signoff``                           | the sign-off of release 1.1, then the project's |
|                                                | checks of the ECO layout                        |
+------------------------------------------------+-------------------------------------------------+
| ``make eco-trace``, ``eco-ihp-timing``         | IHP reference of the patched RTL, its timing    |
|                                                | and its pixel trace against the ECO layout      |
+------------------------------------------------+-------------------------------------------------+
| ``make eco-handoff``                           | the hand-off views of release 1.1 in            |
|                                                | ``build/eco/handoff/``                          |
+------------------------------------------------+-------------------------------------------------+
| ``make eco-frozen``                            | the frozen table of the ECO sign-off, from the  |
|                                                | start and final DEF                             |
+------------------------------------------------+-------------------------------------------------+

9 Release 1.0
=============

9.1 Sign-off
------------

Release 1.0 is commit acb16f9, tagged ``v1.0`` where tags are carried. Its
RTL, constraints, scripts and layout are those of commit 83b0021, and the
commits from there to the tag change only documents and run records. Later
commits keep its RTL, constraints, testbench and flow for the layout, and
``make`` (``make signoff-1.0``) still builds the same final DEF byte for byte
(run signoff-7). They changed the scripts of the hand-off views, whose Liberty
models now carry the derate in every arc (section 7.5).

On commit 83b0021 the release run of the sign-off command ended in SIGNOFF
PASS with nothing open (run release-1), and ``make signoff`` in a clean clone
rebuilt the design to GDS, passed the whole sign-off with the record compared,
and passed every check of the project (run signoff-6). The figures below come
from run signoff-5 on the same layout (eco-8, built at commit 2dcb442), which
renewed ``runs/signoff.csv``. ``signoff/pending`` does not exist. The records
are *SRAM pin limits, antennas and the record* and *Runs of vdec*.

9.2 Targets and results
-----------------------

The table below gives each target of the specification against the measured
figure, with the run and the commit that made it.

=================================  ======================  ==================================  ==============  =======
Target                             Specification           Measured                            Run             Commit
=================================  ======================  ==================================  ==============  =======
Core clock, ss 1.60 V 100 C, OCV   13.333 ns, setup WNS    +2.059 ns                           signoff-5       2dcb442
                                   >= 0
Fabric clock                       20 ns                   +3.487 ns setup, +3.803 ns          signoff-7       baf2baf
                                                           recovery from ``fabric_rst_n``      (clock slack)
Scan shift, both clocks            50 ns                   +20.20 ns setup, +0.134 ns hold     signoff-5       2dcb442
Hold, ss, tt and ff                >= 0                    +0.134 ns (ff), +0.239 ns (tt),     signoff-5       2dcb442
                                                           +0.495 ns (ss)
Line time, sustained               <= 1,024 cycles         999 cycles                          signoff-5       2dcb442
                                                                                               (bench)
Release to first pixel pair        <= 64 cycles            26 cycles                           signoff-5       2dcb442
                                                                                               (bench)
SRAM half-cycle read slack         >= 3 ns (plan)          +4.803 ns at ss, +5.513 ns at ff    signoff-5       2dcb442
                                                           (estimate, typical SRAM view)       (layout
                                                                                               figures)
SRAM input transition              0.5 ns, the macro's     0.345 ns at ss, 0.145 ns at ff,     signoff-5       2dcb442
                                   default                 worst of all inputs                 (layout
                                                                                               figures)
Nibble-pointer loop logic          9 ns (plan)             8.3 ns placed                       place-2         9e3e668
Size                               about 27,000 placed     18,907 synthesized, 26,547 placed   signoff-5       2dcb442
                                   cells (36,000 before
                                   the first synthesis)
Outline                            about 2:1, 45%, die at  core 3378.24 x 1689.12 um, die      signoff-5       2dcb442
                                   most 5,997,803 um2      5,997,802 um2, 46.91% routed
Scan                               four balanced chains    1,464, 1,464, 1,463, 1,463 flops    signoff-5       2dcb442
                                                                                               (scan shift)
Clock trees, ss                    skew at port registers  core_clk 4.71 to 5.53 ns,           signoff-5       2dcb442
                                                           fabric_clk 2.82 to 3.28 ns; port
                                                           skew 0.097 and 0.079 ns
IR drop per rail                   <= 3%                   0.396% VPWR, 0.372% VGND            signoff-5       2dcb442
                                                           (estimate, typical SRAM view)
Power, tt, workload                none                    104.6 mW, 73.3 mW of it in the      signoff-5       2dcb442
                                                           SRAMs (estimate)
Signal layers, DRC, LVS, antennas  met1 to met4, no        0 nets above met4, 0 DRC markers,   signoff-5       2dcb442
                                   marker                  LVS clean, no antenna violation
IHP reference, slow 1.08 V 125 C   meets 75 MHz before     +2.104 ns, 31,400 cells             ihp-4           2dcb442
                                   layout
IHP against sky130 pixel trace     cycle-identical         identical on workload and           trace-2         2dcb442
                                                           lost-slice runs, synthesized and
                                                           routed netlists
Equivalence, final netlist         proved                  5,854 of 5,854 registers against    signoff-5       2dcb442
                                                           synthesis
Coverage                           90% of lines and        99.61% lines, 99.24% branches       signoff-5       2dcb442
                                   branches
Mutants                            26 of 30, 14 of 20 in   29 of 30, 19 of 20                  signoff-5       2dcb442
                                   control
=================================  ======================  ==================================  ==============  =======

The fabric clock's figures are the project's own report on the final
database with the sign-off run's parasitics (``scripts/clock_slack.tcl``). The
earlier figure of +3.46 ns setup was made with the constraints read before
the parasitics, which put the port budgets' reference clock arrival 27 ps
off. Read in the sign-off's order, the same layout gives +3.487 ns, and the
recovery from ``fabric_rst_n`` matches the sign-off's 3.8036 ns.

9.3 RTL freeze
--------------

The RTL is frozen at commit e8eeb5f, the last commit that changed ``rtl/`` or
``design.json``. After freeze an RTL change needs a reason from a report, a
review finding or a failing test, given in its commit message. The frozen
outline is given below, with utilization counted as cells, taps and macros
over the core area (*flatbill-vdec specification*, section 7).

======  ==========  ===========  ==========
Figure  Width (um)  Height (um)  Area (mm2)
======  ==========  ===========  ==========
Die     3418.72     1754.40      5.998
Core    3378.24     1689.12      5.706
======  ==========  ===========  ==========

Utilization is 45.3% at the floorplan, 46.2% placed and 46.9% routed.

9.4 Hand-off views
------------------

``make handoff`` writes the views for chip integration into
``build/handoff/`` from the final database, reads each back and compares the
timing models with the routed design (*Hand-off views of vdec*). ``make
signoff`` runs it after the layout. The views and their use are described in
*flatbill-vdec integration notes*, section 9. Each later release writes its
own views with its own target (sections 3.6 to 6.6).

====================================================  ======================================================
View                                                  File
====================================================  ======================================================
GDS, merged with the kit's cells and the SRAM layout  ``vdec.gds``
LEF abstract, supply straps on met5 as pins           ``vdec.lef``
Liberty, functional mode                              ``vdec_ss_100C_1v60.lib``, ``vdec_ff_n40C_1v95.lib``
Netlist without and with supply pins                  ``vdec.v``, ``vdec.pg.v``
SPEF, slow and fast                                   ``vdec_ss_100C_1v60.spef``, ``vdec_ff_n40C_1v95.spef``
SDC after the clock tree                              ``vdec_func.sdc``, ``vdec_shift.sdc``
====================================================  ======================================================

9.5 Known limits
----------------

The limits of release 1.0 are listed below. The first two hold for every
release.

- Power, IR drop and every path through an SRAM, setup and hold at its pins
  included, are estimates, because the macro has a typical Liberty view only
  and its tables stop at 0.04 ns of input transition.
- DRC did not check density, and the SRAMs are black boxes in DRC and LVS.
- The comparison of the final netlist with the RTL rests on random cycles for
  some compare points in the dequantizer's product registers, and their
  number moves from run to run on the same netlists, 59 to 177 of 18,098 in
  release 1.0 (runs signoff-5 and signoff-7). The final netlist's
  equivalence with synthesis is a full proof.
- Mutants 23 and 93 (bit 13 of an event counter) survive the top-level bench
  and are caught by the register unit testbench (*Surviving mutants and
  their tests*).
- The router's antenna check and the sign-off's differ on a net that returns
  through met3 to a met4 pin. Only the SRAM clock nets were seen to break the
  rule that way, and only they are mended (*SRAM pin limits, antennas and
  the record*).
- The Liberty models of release 1.0 carried the block's 5% OCV derate on their
  setup and hold arcs but not on their clock-to-output arcs. The hand-off flow
  now carries it in every arc, for the views of release 1.0 and of the
  releases after it, so the chip keeps its own derate off the block's cell
  (*flatbill-vdec integration notes*, section 9).
- Review findings R10 and R11 are settled by rules that the talker and
  software keep, not by a change of the design (*flatbill-vdec interface*,
  section 5). R5 is closed at its cause by the restart of release 1.1.

9.6 Make targets
----------------

The targets of release 1.0 are listed below, besides those of the main flow
(``make synth``, ``make place`` and ``make route``).

+------------------------+-------------------------------------------------------------------------+
| Target                 | Result                                                                  |
+========================+=========================================================================+
| ``make signoff-1.0``   | the whole sign-off run of release 1.0, then the project's checks of its |
|                        | routed design                                                           |
+------------------------+-------------------------------------------------------------------------+
| ``make routed-checks`` | figures at ss and ff, clock slack, floorplan targets and scan shift on  |
|                        | the final views                                                         |
+------------------------+-------------------------------------------------------------------------+
| ``make handoff``       | GDS, LEF, Liberty at ss and ff, netlists, SPEF and SDC in               |
|                        | ``build/handoff/``, read back and compared with the routed design       |
+------------------------+-------------------------------------------------------------------------+
