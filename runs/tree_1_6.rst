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
=======  =======  ==========  =========  ===========  =============  ===========  ===========

Pwr-3 is the first layout of the gated synthesis (216 inferred gates, 4,088
bits) with the spare groups placed again (56 groups, 976 cells). Its cell
area includes the spares. The skew round resized no tree cell on it: each of
its changes moved the early and the late sinks alike.

4 Against the targets
=====================

The tree targets of release 1.6 are not met by any try so far. The best
figures and what limits them are listed below.

===================================  ===========  ======================  ==========================================================
Target                               Bound        Best so far             Limit
===================================  ===========  ======================  ==========================================================
Core insertion, ss, routed           4.0 ns       3.946 ns (pwr-2)        met on the 1.5 synthesis, 4.062 ns on the gated one
Core skew, ss, routed                0.55 ns      0.889 ns (pwr-2)        gated leaves stand 0.4 to 1.1 ns apart from ungated leaves
Core minus fabric mean, ss           about 0.6    +0.661 ns (tree-7)      tree-7 misses the insertion bound
Hold cells                           1,800        1,697 (pwr-2)           2,207 on the gated synthesis (pwr-3)
===================================  ===========  ======================  ==========================================================

The 90 MHz grade's tree stage, run on the same 1.5 synthesis at 75 MHz,
reached 3.359 to 3.902 ns and 0.543 ns at its routed stage, so the stock
builder with clock gate copies meets both tree targets where the planned
trunk does not yet. The next try should put the gated leaves one level
higher than the ungated ones in the builder's balance, or delay the
ungated leaf buffers, and take the fabric delay from the routed figures.

Marking the inferred gates as leaves (tree-6) also fails the sign-off's clock
edge (section 5): a gate's registers lie far apart, so a gate that drives 18
to 30 of them alone gives edges near 1 ns at ss. Sizing each leaf gate to
sdlclkp_2 or sdlclkp_4 by its load (tree-8) left the worst edge at 1.02 ns
and 3,869 register clock pins over 0.25 ns at ss, against 1.03 ns and 3,814
in tree-6. The tree stage therefore lets the builder build below every gate
unless ``TRUNK_LEAF_GATES`` is set, as in tree-7, which has not been routed
yet.

5 Sign-off of pwr-3
===================

Run pwr-signoff-1 (``signoff run signoff/vdec_pwr.toml`` on layout pwr-3,
commit b21b512) is listed below as far as it came before this record was
written.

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
counter) stuck at 0, because no run counts that event 8,192 times. It is an
open weakness of the bench, and the test it needs is not written yet.

The clock edge fails at every gated leaf that the builder left without a
buffer (section 4). The frozen outline, pins, pin order and ports of the 1.4
layout hold, and setup and hold pass in both modes at every corner.

6 Not checked here
===================

- The tree figures are on placement parasitics with clock wires estimated as
  met1 and met2, which puts the trunk about 0.2 ns later than its routed
  wiring on met3 and met4.
- The power of the layouts is read by the sign-off run alone.
