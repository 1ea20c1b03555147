.. ----------------------------------------------------------------------------
.. spare_cells.rst : spare base and metal-only trial of release 1.4
.. ----------------------------------------------------------------------------

=======================================================
Spare cells and the metal-only ECO stage of release 1.4
=======================================================

1 Method
========

Release 1.4 starts from the routed 1.2 database (layout gating-2, final DEF
37a83f36). ``scripts/spare_plan.py`` reads the 1.2 final DEF, takes the sites
that no cell, tap, tie padding or placement blockage holds, and covers every
register with groups of spare cells (*flatbill-vdec specification*,
section 11.1). ``flow/sp_base.tcl`` clears fill and decap only where a spare
goes, creates the groups on their planned sites, ties every input to the
group's ``conb_1``, legalizes with every 1.2 cell locked and checks that no
spare moved, routes the tie nets incrementally, fills again and writes the
final views. The configuration ``vdec_sp`` holds the locked ``vdec_lp``
limits, the power file and a frozen table against the 1.2 final DEF.

The metal-only stage takes a change written as pin moves
(``eco/sp_trial.change``) and a base's final DEF. ``flow/metal_patch.tcl``
moves the pins, checks that every touched net has one driver and that no cell
changed, and removes the touched nets' wiring. ``flow/metal_route.tcl`` reads
that DEF in a scratch session, makes every other net special in its own
shapes and routes the touched nets. ``scripts/def_wiring.py`` splices their
wiring into the patched DEF and compares every other net with the base, and
``flow/metal_finish.tcl`` checks and times the result and writes its views.
The trial has its own configuration, ``vdec_sp_trial``, whose frozen table
keeps the base layers, outline, pins, pin order and ports of the 1.4 final
DEF.

2 Spare groups
==============

The first plan took every free site and covered the registers at 150 um, and
120 um in the register block, listener, pacer and unpacker. It gave 57
groups, 14 of them with three delay cells (run sp-base-1). The 150 um rule
alone needs 49 groups, and a 100 um rule in those units 67. The plan keeps
120 um there, which adds nine groups for the units where late changes are
most likely, at about 170 cells.

On sp-base-1 the router moved 381 nets besides the 57 tie nets, 16 of them
clock nets, among them a core trunk (``clknet_14_8__f_core_clk``) and a
fabric trunk (``clknet_9_1__f_fabric_clk``). A spare placed under a clock
net's met1 shuts its own pins in until the router moves that net, so the plan
now leaves out every site that a clock net crosses in met1. It gives 58
groups, 12 of them fabric groups, with 1,010 cells (run sp-base-4). The spread
is listed below, from ``make sp-reach``.

================  ==========
Distance (um)     Registers
================  ==========
0 to 25           589
25 to 50          1,168
50 to 75          1,574
75 to 100         1,614
100 to 125        714
125 to 150        204
over 150          0
================  ==========

The worst register is 147.7 um from its group, and the worst of the register
block and the control units 117.6 um. With group 50 taken out, 15 registers
of slice RAM 2's read path fall out of reach, and the check fails, as it must.

3 Base stage
============

Holding every other net, as the metal-only stage does, was tried for the base
too, so that only the tie nets would be new. With all 27,285 other nets held
(run sp-base-2), 232 spare pins had no access point (``DRT-0073``), shut in by
held met1 and vias. With the 584 signal nets that cross a spare in met1
released for rerouting and 39 clock nets held (run sp-base-3), the scratch
route ended with 314 violations, cut shorts among them. The base therefore
routes its tie nets incrementally, as the 1.2 stage did, with every 1.2 cell
locked.

On sp-base-4 the route left no overflow, no DRC marker and no antenna
violation, no 1.2 cell moved, changed or went, and the nets whose wiring moved
are listed in ``runs/sp_base_moved_nets.txt``, the output of ``make
sp-moved-nets`` on this layout. The
router wired the 58 tie nets, moved 385 neighbours and wrote 2 more in another
order. Two clock leaves moved, ``clknet_leaf_122_core_clk`` (0.34 um more
met1 and met2) and ``clknet_leaf_28__00515_`` (one via and 0.68 um of met1),
against 16 clock nets on sp-base-1. The flow's figures before and after the
stage, on its own extraction, are listed below.

================================  ===============  ===============
Figure (flow)                     1.2 start        sp-base-4
================================  ===============  ===============
Setup, func ss                    +0.504 ns        +0.500 ns
Hold, ff                          +0.151 ns        +0.151 ns
Half-cycle SRAM read, ss          +4.623 ns        +4.622 ns
Core insertion, ss                4.630 to 5.463   4.630 to 5.463
Fabric insertion, ss              2.854 to 3.421   2.854 to 3.421
Placed cells                      26,937           27,947
================================  ===============  ===============

4 Trial change
==============

The trial clones bit 0 of the ``GAIN`` shadow register
(``u_regs.shadow_gain[0]``, an ``sdfrtp_1`` on ``fabric_clk``) onto the
spare flop ``spare_g11_dff0``, 9 um away. The bit's gate is
``clockgate$_10``, which drives its leaf buffer ``clkbuf_0__00528_`` through
net ``_00528_``. The clone takes the bit's D, reset and scan enable nets, and
its clock from ``spare_g11_clkbuf0``, fed from ``_00528_``. The read-mux load
``_26769_/B2`` moves from the bit to the clone. The function is unchanged.

In chain 3 the clone follows the bit, behind the bit's existing hold delay
``hold5221``, and drives the next flop, ``u_regs.shadow_gain[33]``, through
``spare_g11_dly0`` and ``spare_g11_dly1``. Chain 3 then holds 1,467 flops
against 1,465 in chains 0 and 1, so the change moves
``u_idwt.g_level[4].u_lift.even_prev[4]`` from the start of chain 3 to the end
of chain 2, ahead of ``u_idwt.cb_rd_en``, and ``u_listener.line_back[11]``
from the start of chain 2 to the end of chain 1, ahead of
``u_listener.ev_accepted``. The chains hold 1,465, 1,466, 1,466 and 1,466
flops, each ending on a flop with a reset. The change moves 20 pins, makes 4
nets and routes 17.

The scratch session held 27,914 nets in 680,159 shapes and routed the 17
nets in 9 s with no violation. The worst slack through each changed net is
listed below in ns, from ``build/sp_trial/flow/metal_eco/changed_paths.txt``.

===============================  =======  ========  =======  ========
Net                              func ss  shift ss  func ff  shift ff
===============================  =======  ========  =======  ========
``net106``, D of bit and clone   +4.399   +34.399   +0.224   +0.224
``net1726``, fabric reset        +3.596   +33.596   +0.754   +0.754
``scan_en_0_76``                          +33.085            +0.684
``eco_trial_gain0``, clone Q     +14.093  +44.093   +0.488   +0.488
``u_regs.shadow_gain[0]``        +15.361  +45.361   +0.101   +0.101
``eco_trial_scan1``, clone scan  +14.921  +44.921   +0.560   +0.560
``net3279``, chain 2 in          +10.803  +47.470   +0.371   +0.371
``net6221``, chain 2 end         +10.055  +46.722   +0.603   +0.603
``antnet6224``, chain 3 start             +36.764            +0.386
``u_unpacker.window[226]``       +9.568   +46.235   +0.401   +0.401
``u_listener.line_back[11]``     +10.326  +46.993   +0.339   +0.339
===============================  =======  ========  =======  ========

The change uses ``spare_g11_dff0``, ``spare_g11_clkbuf0``,
``spare_g11_dly0`` and ``spare_g11_dly1``, and the delay cells on each new
hop are listed below, with the worst hold slack through the hop's net.

========================================  ============================  ===============
Hop                                       Delay cells                   Hold at ff (ns)
========================================  ============================  ===============
bit 0 to the clone's SCD                  ``hold5221`` of the base      +0.101
clone to ``u_regs.shadow_gain[33]`` SCD   ``spare_g11_dly0``, ``dly1``  +0.560
clone to the read mux                     none                          +0.488
chain 2's last but one to the moved flop  none (core clock)             +0.371
moved flop to ``u_idwt.cb_rd_en``         none (core clock)             +0.603
``scan_in[3]`` to chain 3's new start     none                          +0.386
chain 1's last but one to the moved flop  none (core clock)             +0.401
moved flop to ``u_listener.ev_accepted``  none (core clock)             +0.339
========================================  ============================  ===============

The 17 nets that the change routes are ``spare_g11_low``, ``net106``,
``net1726``, ``scan_en_0_76``, ``_00528_``, ``u_regs.shadow_gain[0]``,
``net5155``, ``antnet6224``, ``net3279``, ``net6221``, ``antnet7195``,
``u_unpacker.window[226]`` and ``u_listener.line_back[11]``, and the new
``eco_trial_clk``, ``eco_trial_gain0``, ``eco_trial_scan0`` and
``eco_trial_scan1``. The wiring of every other net equals the base's. The shapes that changed lie
on li1, mcon, met1 to met4 and via to via3, since every new pin is reached
through the kit's li1-to-met1 via. No cell, fill or decap changed.

5 Sign-off
==========

Run sp-signoff-2 (``--record``, commit cb67999) signed the base off, and run
sp-trial-signoff-1 (``--record``, commit c7dc1f9) the trial. Their last
lines read as below.

::

  PASS  frozen       7 of 7 items passed, 466 s
          note: clock_tree: frozen.except allows 116 changes
  PASS  drc          3 of 3 items passed, 3528 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS vdec_sp: 30 passed; not applicable: rebuilt, levels, faults, record

  PASS  frozen       5 of 5 items passed
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS vdec_sp_trial: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off figures against release 1.2 (run lp-signoff-1) are listed
below.

=============================  ==============  ==============  ==============
Figure                         1.2             1.4 base        1.4 trial
=============================  ==============  ==============  ==============
Setup, func ss                 +0.896 ns       +0.888 ns       +0.884 ns
Hold, ff, both modes           +0.132 ns       +0.132 ns       +0.086 ns
Half-cycle SRAM read, ss       +4.606 ns       +4.606 ns       +4.606 ns
Placed cells                   26,937          27,947          27,947
Cells added to the start       n/a             952             0
Nets rerouted                  n/a             443             17
Power, tt, workload            76.24 mW        76.25 mW        76.25 mW
Fabric port skew, ss           n/a             0.215 ns        0.271 ns
=============================  ==============  ==============  ==============

One ``make signoff`` in a clean clone of commit 4281297 with an empty home
folder (run sp-signoff-3) built releases 1.0 to 1.2, the 1.1 IHP reference
and the base, ended in ``SIGNOFF PASS vdec_sp: 30 passed`` with the record
compared and every project check passed, with status 0 in 4,602 s. Its final
DEFs of 1.0 to 1.2 equal the recorded digests (0f85b09d, a433bf24,
37a83f36), and that of the base equals the working tree's (89b41d69). ``make
f90-route`` in the same clone laid release 1.3 out again to its recorded
872f5793. On
commit 8669208, ``--release`` ended in ``SIGNOFF PASS vdec_sp: 31 passed``
with nothing open (run sp-release-1).

The base keeps the figures of release 1.2 within 0.01 ns. The trial's hold
figure is that of ``u_regs.shadow_window[21]`` into the scan input of
``u_regs.shadow_gain[2]``, one of the 11 flops behind the gate whose net the
change rerouted (section 6).

6 Failures and weaknesses
=========================

The first sign-off of the base (run sp-signoff-1, on sp-base-1) found the
1.2 synthesis missing, since ``make lp-eco`` does not build it, and its size,
equivalence and gate-level items could not run. ``make sp-signoff`` now
builds it first. The run was stopped in its DRC check when the plan changed.

The stage routes each changed net whole. The gate's net ``_00528_``, which
gained only the clock buffer's input, came back 44 um long against 11 um,
through met3 and met4, so the 11 flops behind ``clkbuf_0__00528_`` see their
clock 0.108 ns later at ss (``fabric_clk`` insertion up to 3.529 ns against
3.421 ns), and the hold of their scan inputs fell from about +0.15 to
+0.097 ns at ff in the flow and to +0.086 ns at sign-off, the trial's worst
hold. The fabric port skew rose from 0.215 to 0.271 ns, at
``u_regs.shadow_gain[7]``, within its 0.6 ns. The leaf itself gained no load. A stage that routed only the new
branch of such a net would keep its sinks where they were.

``spare_reach.py`` also reports the reach of the register block and the
control units, which the plan sets to 120 um, and enforces it in ``make
sp-reach``. The trial's proof against the 1.2 synthesis holds both resets at
its start, since the clone equals its bit only from reset.
