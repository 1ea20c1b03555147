.. ----------------------------------------------------------------------------
.. tree_1_6.rst : core trunk and clock tree tries of release 1.6
.. ----------------------------------------------------------------------------

======================================
Core trunk of release 1.6
======================================

1 Method
========

Release 1.6 lays the 1.5 tree out afresh in the released outline (make
``pwr-route``, stages in ``build/pwr/flow``). The floorplan, pin and power
stages are those of the 90 MHz grade, which keep the released die, rows,
tracks, macro places and pins. The tree stage ``flow/8_cts_trunk.tcl`` places
the core trunk of ``flow/trunk.tcl`` before the tree builder runs:

- a clkbuf_16 root at the core_clk pin in the middle macro gap (1650, 60 um),
- hubs in the channel that drive its west, middle and east runs,
- five taps at one depth over the four SRAM columns (x 520, 1262, 2156 and
  2899 um) and the middle of the channel (x 1700 um), at the channel's
  centre line (y 876 um).

Every core sink moves to the tap nearest along the channel. A unit gate whose
registers reach another tap's stretch with 16 or more registers gets a copy
there. The trunk cells are fixed, and one clkdlybuf4s25_2 at the fabric_clk
pin holds the fabric tree back, so that the core tree's mean arrival lands
about 0.6 ns after the fabric tree's (finding 36). The skew round of the
90 MHz grade follows routing, and the spare groups of the 1.4 plan are placed
again last.

Each try is judged on ``build/pwr/flow/8_tree``, the database after the tree
and before repair, with ``scripts/tree_figures.tcl`` (make ``pwr-tree``):
arrival at every register and macro clock pin with placement parasitics,
one corner a session, and hold endpoints below 0 ns by launch and capture
clock at ff. The figures of this record are late arrivals at ss unless a
column says otherwise.

2 Tries
=======

The tries are listed below in order. Hold cells are those that the tree
stage's repair inserted, before routing.

=======  ========================================================  =================  =========  ==================  ===========  ===========
Try      Tree                                                      Core (ns)          Core mean  Fabric (ns)         Core-fabric  Hold cells
=======  ========================================================  =================  =========  ==================  ===========  ===========
tree-1   four stages to the taps, trees built net by net below     2.990-3.997        3.688      1.506-3.607         +0.245       not counted
         the taps and gates
tree-2   the whole of both clocks given to the builder, gates on   3.298-3.811        3.680      2.344-2.456         +1.294       1,540
         the trunk above their tap
tree-3   tree-2 with two delay cells at the fabric root            3.299-3.813        3.681      3.345-3.502         +0.282       1,522
tree-4   three hubs, gates on the trunk                            2.621-3.206        3.072      3.079-3.185         -0.038       1,685
tree-5   three hubs, gates at their taps                           3.059-3.623        3.410      2.934-3.141         +0.399       1,452
tree-6   tree-5 on the gated synthesis (225 gates as leaves)       2.949-4.064        3.606      3.290-3.453         +0.249       1,873
tree-7   tree-6 without the leaf marking of the gates              3.471-4.230        3.950      3.267-3.330         +0.661       1,774
tree-8   tree-6 with each leaf gate sized for its load             2.700-4.059        3.624      3.292-3.435         +0.275       1,819
=======  ========================================================  =================  =========  ==================  ===========  ===========

Tree-1 to tree-5 ran on the 1.5 synthesis, tree-6 to tree-8 on the first
gated synthesis (216 gates, many of them behind a unit gate), and the tries
of section 2.1 on the final one, which puts no synthesis gate behind a unit
gate. In tree-1 each tap and gate net was a
tree of its own. The builder balances no two nets that it is given
separately, so the subtrees of the taps and the unit gates ended 1.0 ns
apart. Given the whole of both clocks, the builder keeps the fixed trunk,
builds below the taps and balanced the leaves to 0.51 ns (tree-2). The
trunk of tree-1 to tree-3 took 2.0 to 2.3 ns to reach the taps at ss on
placement parasitics, since the hub drove 1,600 um of wire with a 0.49 ns
edge. Three hubs (tree-4 and tree-5) brought the taps 0.4 to 0.6 ns earlier.

2.1 Tries on the final synthesis
--------------------------------

The tries on the final synthesis are listed below. The OCV skew runs from
the earliest early arrival to the latest late one, as the targets count it,
and the 5% derates alone make up about 0.32 ns of it at 3.6 ns of insertion.

=======  ===========================================================  ===========  =========  ===========  ===========  ==========
Try      Tree                                                         Core (ns)    OCV skew   Fabric (ns)  Core-fabric  Hold cells
=======  ===========================================================  ===========  =========  ===========  ===========  ==========
tree-9   tree-5's trunk, builder below every gate                     3.234-3.801  0.875      2.992-3.022  +0.604       1,537
tree-10  tree-9, a clkbuf_2 before each early leaf (721 in 3 rounds)  3.719-3.957  0.592      2.991-3.016  +0.848       1,665
tree-11  tree-9, a clkbuf_2 before each early branch (156, 3 rounds)  3.668-3.958  0.640      2.995-3.023  +0.825       1,604
tree-12  tree-11, a 0.12 ns gap, fabric root delay +clkbuf_2          3.678-4.008  0.680      3.156-3.192  +0.747       1,565
tree-13  tree-12 with the hubs as taps (no tap cells)                 3.790-4.030  0.601      3.149-3.185  +0.765       1,520
tree-14  tree-12 in one round                                         3.410-3.852  0.767      3.155-3.187  +0.573       1,518
tree-15  tree-12 without pads, every gate sized to sdlclkp_4          3.236-3.781  0.853      3.155-3.185  +0.448       1,537
tree-16  tree-15 with the clock port nets kept from the builder       3.052-3.597  0.835      2.936-2.967  +0.488       1,529
tree-17  tree-16 with branch pads in two rounds (taken)               3.389-3.748  0.682      2.938-2.970  +0.681       1,590
grade    the 90 MHz grade's tree stage, no trunk                      3.884-4.145  0.632      2.401-2.569  +1.579       2,102
=======  ===========================================================  ===========  =========  ===========  ===========  ==========

Tree-9 follows the synthesis change of ``runs/gating_1_6.rst``: with gates
behind the unit gates, two gates stood in series on most gated paths and
the core tree reached 4.06 to 4.23 ns. The builder sized the gates itself
whatever size they came with (tree-15). The latest sink of tree-15 lay six
cells below its tap, and a clkbuf_16 that the builder put between each clock
pin and the trunk root took 0.29 ns. Kept from the builder, the port nets
brought the whole core tree 0.18 ns earlier (tree-16). Padding the early
branches closes the late arrivals up to 0.36 ns, but each round also moves
the latest arrival 0.05 to 0.08 ns later, so two rounds were taken.

Hold endpoints of tree-3 at ff, before repair, fall mostly on the fabric
clock, whose 0.6 ns hold uncertainty holds in both modes:

=========================  ==========  ==========
Launch to capture          func, ff    shift, ff
=========================  ==========  ==========
Input port to fabric       544         547
Fabric to fabric           1,082       999
Core to fabric             0           84
Input port to core         23          25
Fabric to output port      34          35
Core to core               1           1
=========================  ==========  ==========

Fabric-to-core paths need no hold cell once the fabric root delay is in, so
the hold count rests on the fabric clock's own paths.

3 Routed layouts
================

The routed layouts are listed below with the stage's own figures on the
router's extraction, and the skew round's on the open extractor's. Tree-3'
is tree-3 with one delay cell at the fabric root in place of two, since two
put the fabric tree too late (0.28 ns between the means at ss and 0.10 ns
at ff). Its own tree figures were not taken before routing.

=======  =======  ==========  =========  ===========  =============  ===========  ===========
Layout   Tree     Setup (ns)  Hold (ns)  Cell area    Core late, ss  Hold cells   Clock bufs
=======  =======  ==========  =========  ===========  =============  ===========  ===========
pwr-1    tree-2   +1.938      +0.151     338,729      3.014-3.955    2,089        484
pwr-2    tree-3'  +1.840      +0.151     337,281      3.380-3.946    1,697        485
pwr-3    tree-6   +1.427      +0.141     311,726      3.022-4.062    2,207        460
pwr-4    tree-17  +1.577      +0.134     336,384      3.507-3.959    1,905        787
=======  =======  ==========  =========  ===========  =============  ===========  ===========

Pwr-3 is the first layout of the gated synthesis (216 inferred gates, 4,088
bits) with the spare groups placed again (56 groups, 976 cells). Pwr-4 is
the layout of the final synthesis (66 inferred gates, no gate behind a unit
gate) with tree-17 and 57 spare groups (991 cells), and the one signed off
in section 5. Its cell
area includes the spares. The skew round resized no tree cell on it: each of
its changes moved the early and the late sinks alike.

4 Against the targets
=====================

The tree and hold targets of pwr-4, measured by ``scripts/clock_figures.tcl``
with the sign-off's parasitics (``make pwr-measure``), are listed below.

===================================  ===========  ======================  ==========================================================
Target                               Bound        pwr-4                   Limit
===================================  ===========  ======================  ==========================================================
Core insertion, ss, routed           4.0 ns       3.200 to 3.990 ns       met, 10 ps in hand
Core skew, ss, routed (OCV)          0.55 ns      0.791 ns, missed        0.454 ns between late arrivals, and about 0.34 ns from
                                                                          the 5% derates at 3.6 to 4.0 ns of insertion
Fabric insertion, ss                 3.558 ns     2.686 to 3.047 ns       met
Port skew, core and fabric, ss       0.5, 0.6 ns  0.119, 0.052 ns         met
Core minus fabric mean               about 0.6    +0.784 ns ss, +0.447    the fabric root delay scales less than the trunk from ss
                                                  tt, +0.287 ns ff        to ff
Hold cells                           1,800        1,905, missed           fabric to fabric 619, input port to register 323, fabric
                                                                          to core 426; the route stages add 275 after the tree
===================================  ===========  ======================  ==========================================================

The skew target is missed after the tries of section 2: trees built net by
net below the taps (tree-1), the whole clocks given to the builder with the
gates on the trunk or at their taps (tree-2 to tree-5), gates marked as
leaves (tree-6, tree-8), the early leaves or branches padded (tree-10 to
tree-14, tree-17) and the port nets kept (tree-16). The padding closes the
late arrivals but moves the latest later with each round, and the derates
alone take about 0.34 ns of the 0.55 ns at this insertion, so a tree that
meets the target must be both shallower and closer than 0.2 ns at ss. The
90 MHz grade's stock tree on the same synthesis (row grade) is no better
(3.884 to 4.145 ns, 0.632 ns). The hold count is missed by 105 cells: most
hold cells pad fabric paths against the fabric clock's 0.6 ns hold
uncertainty, which no tree removes, and the 1.5 count was 2,617.

Marking the inferred gates as leaves (tree-6) also fails the sign-off's clock
edge (section 5): a gate's registers lie far apart, so a gate that drives 18
to 30 of them alone gives edges near 1 ns at ss. Sizing each leaf gate to
sdlclkp_2 or sdlclkp_4 by its load (tree-8) left the worst edge at 1.02 ns
and 3,869 register clock pins over 0.25 ns at ss, against 1.03 ns and 3,814
in tree-6. The tree stage therefore lets the builder build below every gate
unless ``TRUNK_LEAF_GATES`` is set.

5 Sign-off
==========

Run pwr-signoff-1 (``signoff run signoff/vdec_pwr.toml`` on layout pwr-3,
commit b21b512) was stopped in its DRC check, once pwr-4 was on its way, and
decided nothing more. Its lines up to then are listed below.

.. code-block:: text

  PASS  lock         3 of 3 items passed, 3 s
  PASS  bench        16 of 16 items passed, 66 s
  PASS  equiv        6 of 6 items passed, 104 s
  PASS  crossings    9 of 9 items passed, 122 s
  PASS  power        4 of 4 items passed, 495 s
  PASS  mutants      2 of 2 items passed, 484 s
  PASS  electrical   19 of 19 items passed, 318 s
  PASS  slack        48 of 48 items passed, 334 s
  FAIL  clocks       14 of 16 items passed, 518 s
          fail slew/func/tt_025C_1v80: 636.31 ps (at most 150), u_listener.in_data[22]$_DFFE_PP_/CLK; 3725 of 5864 pins over
  PASS  frozen       4 of 4 items passed, 542 s

The power check passed at 62.3 mW (the 22.3 mW of the power report's rows,
macro clock pins among them, and 40 mW fixed for the SRAMs), against the
72 mW goal and the 76.26 mW of release 1.5. The figure is that of a tree whose
gated leaves have no buffer, and the tree that the stage now builds will
draw more. The mutant check passed, but one survivor lies in the new logic
of the gating patch: ``u_regs.event_count[157]`` (bit 13 of the tenth event
counter) stuck at 0, because no run of the top-level testbench counts that
event 8,192 times. The counter unit testbench (``make pwr-unit-counters``)
kills it, as the gating record shows, but the sign-off's draw counts the
top-level testbench alone, and the survivor stays in its notes.

The clock edge fails at every gated leaf that the builder left without a
buffer (section 4). The frozen outline, pins, pin order and ports of the 1.4
layout hold, and setup and hold pass in both modes at every corner.

Run pwr-signoff-2 (``signoff run signoff/vdec_pwr.toml --record`` on layout
pwr-4, commit bc96b73, 3,730 s) ended as below and wrote the rows of
``runs/signoff.csv``.

.. code-block:: text

  PASS  equiv        6 of 6 items passed, 159 s
  PASS  slack        48 of 48 items passed, 253 s
  PASS  clocks       16 of 16 items passed, 434 s
  PASS  power        4 of 4 items passed, 502 s
  PASS  frozen       4 of 4 items passed, 500 s
  PASS  rtl          7 of 7 items passed, 906 s
  PASS  lvs          10 of 10 items passed, 1973 s
  PASS  drc          3 of 3 items passed, 3712 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS vdec_pwr: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +1.789 ns at ss, hold +0.115 ns at ff, the power 69.61 mW and the
cell area 336,384 um2. The project's checks on pwr-4 passed, except one:
the routed figures (half-cycle read +5.160 ns at ss), the floorplan and
scan check and scan shift through four chains, the spare reach (57 groups,
worst register 147.2 um from a group) and spare list, the gate-enable check,
the bank count against ``doc/ungated_banks.csv``, the IHP reference (+1.582
ns at slow, 1.08 V, 125 C), the pixel and register traces against the 1.6
and the 1.5 IHP references, the hand-off views with the abstract equal to
1.4's, and the proof of the synthesis against the RTL. The project's proof
of the routed netlist against the RTL ends undecided (exit 2): without a
reset it finds no relation between the registers in 290 s, with the resets
held it spends its budget in 861 s, with the clock gate copies allowed in
204 s, and with both in 1,428 s. Its diagnosis lists the 71 clock gates of the routed
netlist without a partner. The cause is the five unit gate copies of the
tree stage: with each copy folded back into its gate in a copy of the
routed netlist (its loads moved to the gate's own output net), the same job
proves the netlist equal to the RTL (exit 0, 13 s of search). The job with the
registers paired refuses the copies, and the job in the settled mode finds
no relation either. The sign-off's own proof against the synthesis and its
RTL check pass on the real netlist, but the project's check stays open and
is not counted as passed. The next layout should leave the copies to the
tree builder, which copies a gate only where the proof can follow, or make
none.

Run pwr-signoff-3 was one ``make signoff`` in a clean clone of f41596e with
an empty home. It built releases 1.0 to 1.5 and laid 1.6 out again, and
ended in ``SIGNOFF PASS vdec_pwr: 30 passed`` with the record compared (17
of 17 figures). The final DEFs of 1.0 to 1.5 equal their digests (0f85b09d,
a433bf24, 37a83f36, 89b41d69, 1f87d65c), and the 1.6 DEF equals pwr-4's
(a64d2c79). Every project check passed but the routed proof, which ended
undecided as above (exit 2 after 180 s), so ``make signoff`` ended with
status 2 after 5,528 s.

6 Layout without gate copies
============================

Layout pwr-5 is pwr-4's flow with no unit gate copied to another tap (the
plan's ``gate_copy_least`` raised to 100,000, through ``TRUNK_PLAN`` on
commit c57cc92), run after the sign-off of pwr-4 and not signed off. It is
compared with pwr-4 below, on the stage figures and the skew round's
estimate.

=============================  ==================  ==================
Figure                         pwr-4               pwr-5
=============================  ==================  ==================
Setup, ss (router's RC)        +1.577 ns           +2.111 ns
Hold, ff (router's RC)         +0.134 ns           +0.126 ns
Core late arrivals, ss         3.507 to 3.959 ns   3.646 to 4.034 ns
Skew round, before and after   0.787, 0.754 ns     0.736, 0.651 ns
Hold cells                     1,905               1,852
Clock buffers and inverters    787                 852
Cell area                      336,384 um2         336,398 um2
Routed proof against the RTL   undecided           proved (17 s)
=============================  ==================  ==================

Without the copies the project's proof of the routed netlist passes, and
skew and hold cells fall, but the latest arrival moves over the 4.0 ns
bound before the skew round and both targets stay missed. It is the start
of the next try.

7 Not checked here
==================

- The tree figures are on placement parasitics with clock wires estimated as
  met1 and met2, which puts the trunk about 0.2 ns later than its routed
  wiring on met3 and met4.
- The power of the layouts is read by the sign-off run alone.
