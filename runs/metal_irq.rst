.. ----------------------------------------------------------------------------
.. metal_irq.rst : metal-only change of release 1.5
.. ----------------------------------------------------------------------------

==========================================
Metal-only change of release 1.5
==========================================

1 Method
========

Release 1.5 adds the register ``counts_valid`` to the register block
(*flatbill-vdec specification*, section 12) and builds it from the spares of
the 1.4 final layout (layout sp-base-4, final DEF 89b41d69).
``eco/irq.change`` moves 32 pins. ``flow/metal_patch.tcl`` applies it and
sorts the 21 touched nets into 12 that keep their driver and 9 that are
routed afresh (8 new nets and the group's tie net). ``scripts/def_wiring.py
trim`` cuts the kept nets back from the pins that left them and writes their
wiring as FIXED. ``flow/metal_route.tcl`` holds every other net as special
wiring, routes the new nets whole and each kept net's branch inside a guide
from the new pin to the nearest kept wire, and the splice, finish and
comparison follow as in release 1.4.

2 Routing a branch
==================

The 1.4 stage routed every touched net whole. In 1.5 the spare clock buffer
taps the trunk ``clknet_9_4__f_fabric_clk``, which drives the ungated leaf of
``snapshot_copied``, so a whole reroute would move every leaf below it. Four
ways of routing the branch alone were tried on the trunk, with the 1.4 final
DEF and every other net held.

=========  =====================================================  ==========================================
Run        Trunk wiring in the scratch session                    Result
=========  =====================================================  ==========================================
branch-1   kept as the net's ROUTED wiring                        the router rerouted part of the net: 64 of
                                                                  74 base shapes kept, 189 um of new wire
                                                                  including a new path to
                                                                  ``eco_clock_buffer_5``
branch-2   special wiring of the same net, old loads taken off    12 violations at the end, shorts between
           except the nearest                                     the held wiring and the loads taken off
branch-3   FIXED wiring                                           74 of 74 base shapes kept, but a branch of
                                                                  135 um that ends on another sink, because
                                                                  the global route gives the net no guide
branch-4   FIXED wiring and a guide over a box from the new pin   74 of 74 base shapes kept, branch of
           to the kept wire                                       61 um, no violation
=========  =====================================================  ==========================================

The stage uses the fourth way for every kept net that gains a pin, with a
guide from each new pin to the nearest kept wire and 15 um of margin. Two more
rules came from the 1.5 change itself:

- A group's tie net runs across the pins of its spares in a chain of vias and
  over the flop's met1 reset pin, so cutting out a used pin would cut the net
  apart. It is routed afresh, which moves wiring inside the group only.
- ``net1889`` (``snapshot_copy``) passed through a junction on the met1 above
  the D pin of ``snapshot_copied``, which leaves that net. With only the pin's
  mcon cut, the router found no access point to the pin for its new net
  (DRT-0073). The trim now also cuts the net's wiring on the layer above a
  leaving pin, and where that parts the net, the router joins the two pieces
  again inside a guide over the cut (8.9 um of met1 here).

3 Spare group
=============

The plan named group 13, about 20 um from ``snapshot_copied``. Its flop row
lies under dense held wiring, and no assignment of its cells routed clean.

=============  =============================================  ==========
Run            Cells of group 13                               Violations
=============  =============================================  ==========
irq-g13-1      dff0, nand0 (guide margin 7 um)                29
irq-g13-2      dff0, nand0 (guide margin 15 um)               33
irq-g13-3      dff1, nand0                                    22
irq-g13-4      dff0, nand1                                    13
irq-g13-5      dff1, nand1                                    3
irq-g13-6      dff1, nand1, inverters swapped                 5
irq-g13-7      dff0, nand0, every net routed whole as in 1.4  29
=============  =============================================  ==========

Three other draws of the router's seed on irq-g13-5 left 3 to 7 violations,
guide margins of 8 and 25 um left 5 and 3, and a second detailed route on the
result left 3, all among the changed nets beside the flop and the clock
buffer. Group 12, the next fabric group and
about 120 um from ``snapshot_copied``, routed with no violation after 41
iterations (run irq-1, commit 569c3e0), with the plan's cells: dff0, mux0,
nor0, nand0, inv0, inv1, clkbuf0 and dly0.

4 The change
============

The stage's figures of run irq-1 are listed below.

==============================  ==========================================
Figure                          irq-1
==============================  ==========================================
Pins moved                      32
Nets made                       8
Nets routed afresh              9 (8 new, the tie net ``spare_g12_low``)
Kept nets, branch routed        12
Base elements trimmed           242, in 9 kept nets
Untouched nets equal            27,914, and both special nets
Layers with changed shapes      li1, mcon, met1, met2, met3, met4, via,
                                via2, via3
DRC and antenna (stage)         0 and 0
Hold at ff through changed      +0.232 ns (``irq_counts_next``)
nets, stage
==============================  ==========================================

The longest branches are those of the scan nets of the chain rebalance,
whose loads moved about 300 um (as in the trial of release 1.4), and the
branches to group 12: 111 um on the trunk, 95 um on the fabric reset net
``net1727``, 124 um on the scan enable leaf ``scan_en_0_71`` and 165 to
174 um on ``net1889``.

The wiring comparison was seen to fail on a base with one point of one held
net moved (``_00001_``) and on a final layout with one point of the trunk's
kept wiring moved (``def_wiring: FAIL, kept net clknet_9_4__f_fabric_clk lost
1 elements of its remaining base wiring``). The gate check was seen to fail
with the clock buffer fed from the leaf ``clknet_leaf_6_fabric_clk``.

5 Hold on the new hops
======================

Every hop from the new flop passes ``spare_g12_dly0``, one dlygate4sd3_1 on
its output. ``make irq-hops`` gives the hold slack at ff of every hop, from
the final DEF and the ff parasitics of the stage.

====================================================  ===================================  ========  ========
Hop                                                   Delay cells and gates                func_ff   shift_ff
====================================================  ===================================  ========  ========
``spare_g12_dff0`` to ``snapshot_copied`` SCD         dly0                                 +0.287    +0.287
``spare_g12_dff0`` to its own D                       dly0, mux0                           +0.300    +0.300
``spare_g12_dff0`` to ``snapshot_copied`` D           dly0, nand0, inv1                    +0.435    +0.435
``u_core_reset_fabric.stage2`` to ``spare_g12_dff0``  inv0, mux0                           +0.328    n/a
``core_rst_n`` to ``spare_g12_dff0`` D                inv0, mux0                           n/a       +0.435
``write_phase`` to ``spare_g12_dff0`` SCD             the hold buffer of the 1.4 chain     +0.449    +0.449
``u_snapshot_request_sync.q`` to ``spare_g12_dff0``   nor0, mux0                           +0.709    +0.709
``snapshot_ack`` to ``spare_g12_dff0`` D              nor0, mux0                           +1.003    +1.003
====================================================  ===================================  ========  ========

6 Clock below the trunk
=======================

``make irq-clock`` gives the clock arrival at the 15 pins below the trunk
(four clock buffers and the 11 register clocks under them) in 1.4 and 1.5,
with propagated clocks and the parasitics of each final layout (run
irq-routed-1). The 111 um branch to the spare clock buffer moves them by
+0.091 to +0.126 ns at ss (latest arrival, the most on
``u_regs.restart_pending``) and +0.029 to +0.038 ns at ff (earliest
arrival). The delay of the trunk's driver ``clkbuf_9_4__f_fabric_clk`` rises
by 0.048 ns at ss with the load, and the slower slew adds about 0.03 ns in
the buffers below. A first version of the script timed the clocks as ideal
and gave 0.029 and 0.009 ns, which were wrong.

7 Sign-off
==========

Run irq-signoff-1 (``--record``, commit 20c0972) signed the change off. Its
last lines and the project's checks after it read as follows, with the
equivalence check's verdict given in the project's words.

.. code-block:: text

  PASS  frozen       5 of 5 items passed, 514 s
  PASS  lvs          10 of 10 items passed, 1986 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS vdec_irq: 30 passed; not applicable: rebuilt, levels, faults, record
  check_floorplan: pass (build/irq/flow/final/vdec.def)
  scan_shift: PASS, 4 chains
  equivalence: routed netlist proved equal to the patched synthesis (exit 0)
  compare_traces: PASS, pixel traces are cycle-identical
  compare_registers: PASS, reset_events: 212093 cycles identical
  compare_abstract: PASS

The figures of release 1.5 are compared below with those of release 1.4
(run sp-signoff-2). The routed figures are those of run irq-routed-1
(``make irq-routed-checks``, with the parasitics of irq-signoff-1).

==========================  ==============  ====================================
Figure                      1.4             1.5
==========================  ==============  ====================================
Setup at ss, both modes     +0.888 ns       +0.884 ns
Hold at ff, both modes      +0.132 ns       +0.102 ns, ``ahb_hwdata[1]`` to
                                            ``u_regs.irq_status[1]``
Hold on the new hops, ff    n/a             +0.287 ns at least (section 5)
Half-cycle read at ss       +4.606 ns       +4.606 ns
Port skew at ss             0.103, 0.215    0.107, 0.304 ns (core, fabric)
                            ns
Nets rerouted               n/a             21
Layers with changed shapes  n/a             li1, mcon, met1 to met4, via to via3
Power at tt                 76.25 mW        76.26 mW
Cells added, removed,       n/a             0, 0, 0, 0
resized, moved
==========================  ==============  ====================================

The hold of 1.5 and the fabric port skew move with the clock below the
tapped trunk (section 6), both within their bounds and within 0.05 ns of
1.4 for hold.

The release run irq-release-1 (``--release``, commit df7719d) ended in
``SIGNOFF PASS vdec_irq: 31 passed; not applicable: rebuilt, levels,
faults``, with ``PASS record 17 of 17 items passed``. In a clean clone of
df7719d, ``make signoff`` (run irq-signoff-2) rebuilt releases 1.0 to 1.4 and
this change and ended as below. The 1.5 DEF equals that of run irq-1.

.. code-block:: text

  SIGNOFF PASS vdec_irq: 30 passed; not applicable: lock, rebuilt, levels, faults
  0f85b09d...  build/flow/final/vdec.def
  a433bf24...  build/eco/flow/final/vdec.def
  37a83f36...  build/lp/flow/final/vdec.def
  89b41d69...  build/sp/flow/final/vdec.def
  1f87d65c...  build/irq/flow/final/vdec.def
  make signoff exit 0 after 5010 s

8 Not done
==========

The branch guide is a box. A branch that must leave it to find room, or a
cut that the router cannot join inside its guide, fails the stage. The
stage's own timing (sections 4 and 5) uses the project's extraction, and the
sign-off's figures are those of section 7. Group 13 was not tried with cells
taken from both it and group 12.
