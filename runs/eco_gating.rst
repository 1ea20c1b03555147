.. ----------------------------------------------------------------------------
.. eco_gating.rst : the SRAM clock-gating ECO on the release 1.1 layout
.. ----------------------------------------------------------------------------

====================================
SRAM clock-gating ECO of release 1.2
====================================

1 Method
========

Release 1.2 changes only the sky130 memory wrapper (``eco/gating_rtl.patch``,
applied after both patches of release 1.1). Port 0's clock of each macro
passes through a ``clock_gate`` enabled by the registered request, and port
1's clock is tied low. The 1.1 patch script brings in new flip-flops only, so
the stage ``flow/eco_gating.tcl`` makes the change by its own commands on the
routed 1.1 database (layout restart-14):

1. Each macro's ``clk0`` leaf buffer is taken out, and an
   sky130_fd_sc_hd__sdlclkp_4 named as in the RTL
   (``u_..._ramN.u_clock_gate.u_gate``) is put at its place, on the buffer's
   input net. Its ``GATE`` takes the request register's Q, found from ``csb0``
   back through one inverter, and its ``SCE`` the leaf net of the
   ``scan_en`` tree whose driver is nearest.
2. A ``conb_1`` is put at the place of each ``clk1`` leaf buffer and its
   ``LO`` output drives ``clk1``.
3. Cells left without a load are removed wave by wave. Only the eight
   ``clk1`` leaf buffers went, since every branch above them still drives
   other leaves.
4. Every 1.1 cell is locked, the new cells are legalized, the touched nets
   are routed incrementally and extracted, and one repair round on extracted
   parasitics runs with the 1.1 cells held unchanged.

The stage records each macro's clock arrival, the worst hold at its inputs
and the half-cycle read slack before and after, and stops on a DRC or
antenna marker, on an arrival that moves more than 0.15 ns at ss, or on a
read slack under 3 ns. Two runs of the stage gave the same final DEF and
netlist byte for byte.

2 Runs
======

Each run is listed below with the stage's own figures after its last
extraction. Setup is at ss in functional mode and hold at ff.

===========  ==========  ==========  ========  ==========  ===============================================
Run          Setup (ns)  Hold (ns)   Added     Resized     Failure
===========  ==========  ==========  ========  ==========  ===============================================
gating-1     +0.505      +0.151      17        22          22 cells of release 1.1 resized (frozen check)
gating-2     +0.504      +0.151      17        0           none
===========  ==========  ==========  ========  ==========  ===============================================

Gating-1 opened the start database through the scenes' common open, which
moves every ``and2_0`` to ``and2_1`` against rule npc.2. The release 1.0
layout has none, but the 1.1 patch placed 22, and these passed the 1.1
sign-off's DRC where they stand. The frozen check then counted them as
resized::

  fail cells_resized: 22 (at most 0)

The stage now opens the database without that swap, and repair keeps
``and2_0`` among the cells it may not use. Gating-2 left every 1.1 cell as
it was.

3 The gates
===========

The gates and their nets are listed below, from the stage's query of the
routed database (``gates.txt``, run gating-2). Each test enable is a leaf
net of the ``scan_en`` tree, so scan shift clocks every macro.

====================================  ==============================  ==================
Gate                                  Enable                          Test enable
====================================  ==============================  ==================
``u_coef_bank.u_coef_ram0``           ``u_coef_bank.u_coef_ram0.      ``scan_en_0_199``
                                      req_q``
``u_coef_bank.u_coef_ram1``           ``...u_coef_ram1.req_q``        ``scan_en_0_131``
``u_coef_bank.u_coef_ram2``           ``...u_coef_ram2.req_q``        ``scan_en_0_223``
``u_coef_bank.u_coef_ram3``           ``...u_coef_ram3.req_q``        ``scan_en_0_168``
``u_slice_buffer.u_slice_ram0``       ``...u_slice_ram0.req_q``       ``scan_en_0_18``
``u_slice_buffer.u_slice_ram1``       ``...u_slice_ram1.req_q``       ``scan_en_0_0``
``u_slice_buffer.u_slice_ram2``       ``...u_slice_ram2.req_q``       ``scan_en_0_23``
``u_slice_buffer.u_slice_ram3``       ``...u_slice_ram3.req_q``       ``scan_en_0_4``
====================================  ==============================  ==================

The gate is wider than the buffer it replaces, so the legalizer moved each
gate 8.2 um from the buffer's origin (13.7 um for coefficient RAM 1) to the
nearest free sites. The clock arrival at each ``clk0`` pin is listed below,
late at ss and ff from the capture side of the pin's worst hold check, with
the worst hold slack at the macro's inputs at ff.

====================================  =================  =================  =================
Macro                                 Arrival ss (ns)    Arrival ff (ns)    Hold at pins, ff
                                      1.1, 1.2           1.1, 1.2           1.1, 1.2 (ns)
====================================  =================  =================  =================
``u_coef_bank.u_coef_ram0``           5.399, 5.313       1.896, 1.846       +0.234, +0.259
``u_coef_bank.u_coef_ram1``           5.359, 5.433       1.871, 1.880       +0.229, +0.220
``u_coef_bank.u_coef_ram2``           5.322, 5.390       1.859, 1.865       +0.188, +0.182
``u_coef_bank.u_coef_ram3``           5.394, 5.463       1.887, 1.893       +0.161, +0.155
``u_slice_buffer.u_slice_ram0``       5.246, 5.310       1.823, 1.828       +0.238, +0.233
``u_slice_buffer.u_slice_ram1``       5.334, 5.420       1.848, 1.861       +0.238, +0.226
``u_slice_buffer.u_slice_ram2``       5.391, 5.457       1.868, 1.874       +0.210, +0.198
``u_slice_buffer.u_slice_ram3``       5.290, 5.373       1.831, 1.842       +0.165, +0.154
====================================  =================  =================  =================

The largest move is 0.086 ns at ss (coefficient RAM 0, earlier, and slice
RAM 1, later), within the 0.15 ns budget. Hold at the macro pins is met at
ff with no delay cell. The repair round added one buffer (``load_slew7531``,
a ``buf_1`` for a slew limit) and no delay cell.

4 Power
=======

The sign-off's power check (run lp-signoff-1) gives the figures below at
tt_025C_1v80 on the workload, against release 1.1 (run eco-signoff-7).

==========================  ===============  ===============
Figure (estimate)           1.1 (mW)         1.2 (mW)
==========================  ===============  ===============
Total                       104.67           76.24
SRAM macros                 73.29            45.00
Internal                    53.81            25.49
Switching                   10.71            10.61
Leakage                     0.14             0.14
Clock network               10.28            10.15
==========================  ===============  ===============

The share of cycles with a request (d) is the duty of each request
register's output in the sign-off's activity, and the macro's internal power
follows it at 2.07 mW for d = 1.

=================================  ======  ===================
Macro                              d       Internal power (mW)
=================================  ======  ===================
coefficient RAMs 0 and 1           0.420   0.870
coefficient RAMs 2 and 3           0.420   0.870
slice RAM 0                        0.165   0.342
slice RAM 1                        0.165   0.342
slice RAM 2                        0.164   0.340
slice RAM 3                        0.164   0.340
=================================  ======  ===================

The mean d is 0.292, so the estimate of 72 + 16.6 d is 76.9 mW against the
76.24 mW measured. The goal of 82 mW is met with 5.8 mW in hand. The eight
gates draw 0.03 mW between them.

5 Before and after
==================

The release 1.1 figures come from run eco-signoff-7 and its layout figures,
the release 1.2 figures from run lp-signoff-1 and the project's checks on
its parasitics.

===============================  ===================  ===================
Figure                           1.1                  1.2
===============================  ===================  ===================
Power, tt, workload              104.7 mW             76.2 mW
Setup, ss, core_clk              +0.896 ns            +0.896 ns
Setup, ss, fabric_clk            +3.284 ns            +3.284 ns
Hold, ff                         +0.132 ns            +0.132 ns
SRAM half-cycle read, ss         +4.803 ns            +4.606 ns
SRAM half-cycle read, ff         +5.513 ns            +5.453 ns
SRAM clk0 transition, ss         0.097 ns             0.121 ns
Hold at the SRAM pins, ff        +0.161 ns            +0.154 ns
clk0 arrival, ss                 5.246 to 5.399 ns    5.310 to 5.463 ns
Port skew, ss                    0.102, 0.202 ns      0.104, 0.214 ns
Placed cells                     26,936               26,937
===============================  ===================  ===================

The worst setup path is the same in both releases and is not touched by the
change::

  slack setup/func/ss_100C_1v60 pass 0.89586 ns (at least 0),
    u_listener.arrival[66]$_DFF_P_/Q to u_listener.arrival[36]$_DFF_P_/D

The worst read stays in coefficient RAM 3. Its falling clock edge now leaves
the gate 0.07 ns later than it left the leaf buffer (11.888 ns against
11.815 ns at the pin), and the worst path moved from ``rdata[4]`` to
``rdata[31]``, whose capture register's clock comes 0.13 ns earlier, so the
read slack fell by 0.20 ns to +4.606 ns.

The fabric port skew rose by 12 ps (0.202 to 0.214 ns at ss), because the
clock of ``u_regs.restart_pending``, a register that the change did not
touch, arrives 13 ps later (3.261 to 3.274 ns). The ss parasitics that the
sign-off extracted from the 1.1 and 1.2 final layouts show the cause. On the
register's clock path, the fabric trunk net ``clknet_5_0_0_fabric_clk`` has
the same wiring in both DEFs, but its capacitance rose from 87.9 to 92.5 fF.
It has 10.3 fF of new coupling to ``clknet_12_22__f_core_clk``, partly in
place of 4.4 fF to ground. That core-clock branch fed
``clkbuf_leaf_101_core_clk``, one of the removed ``clk1`` leaf buffers. Its
wires were destroyed with the lost sink and rerouted beside the fabric trunk,
and its own capacitance fell from 62.7 to 49.1 fF. The mean arrival of the
fabric port registers moved by 1 ps, and the skew stays within its limit of
0.6 ns. The figures come from ``scripts/spef_coupling.py``, run on the two
parasitic files for each of the two nets::

  net clknet_5_0_0_fabric_clk
  total (pF)     0.087935  0.092547
  ground (pF)    0.057699  0.053331
  coupling (pF)  before    after     neighbour
                 0.000000  0.010345  clknet_12_22__f_core_clk

6 Sign-off of release 1.2
=========================

Run lp-signoff-1 (``signoff run signoff/vdec_lp.toml``) on layout gating-2
passed every check but the record, which had no row yet::

  PASS  power        4 of 4 items passed, 318 s
  PASS  frozen       6 of 6 items passed, 389 s
  PASS  goals        9 of 9 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for vdec_lp: run once with --record, and commit it
  SIGNOFF FAIL vdec_lp (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Run lp-signoff-2 (``signoff run signoff/vdec_lp.toml --record``) on the
same layout wrote the release's rows of ``runs/signoff.csv`` and gave the
same figures line::

  SIGNOFF PASS vdec_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Its comparison of the final netlist with the RTL left 58 compare points to
random cycles, against 170 in lp-signoff-1.

The change against release 1.1 is listed below, from the frozen check.

==================  ===========  ========
Figure              Goal         Measured
==================  ===========  ========
Cells added         at most 20   17
Cells removed       at most 16   16
Cells resized       0            0
Cells moved         0            0
Nets rerouted       at most 245  158
==================  ===========  ========

The project's checks on the same layout passed: the frozen table equals the
run's (``make lp-frozen-check``), the final netlist is proved equal to the
1.2 RTL (``make lp-equiv-routed``) and the synthesized netlist too
(``make lp-equiv``), the chains keep 1,465, 1,465, 1,466 and 1,466 flops and
shift through (``make lp-routed-checks``), the unit testbench of the wrapper
passes, the 1.2 tree equals the 1.1 tree outside ``rtl/sky130``, and the
routed netlist's pixel trace equals the 1.1 IHP reference's, cycle for cycle,
on the workload, lost-slice and restart runs (run trace-5). The hand-off
views of release 1.2 were written from the ECO database by ``make
lp-handoff``, read back and compared with the routed block at ss and ff, and
passed (run handoff-3, largest model difference 0.0072 ns at ss)::

  workload        38400      38400     40     2746    42666       0
  lost            11520      11520     12     3686    17845       0
  restart        108480     108480    113     3686   285976       0
  compare_traces: PASS, pixel traces are cycle-identical

7 Release run and clean clone
=============================

Run lp-release-1 (``signoff run signoff/vdec_lp.toml --release``, commit
80b4fd9, layout gating-2) ran with nothing open and no pending file, and
compared the record, in 50 minutes::

  PASS  power        4 of 4 items passed, 329 s
  PASS  frozen       6 of 6 items passed, 386 s
  PASS  drc          3 of 3 items passed, 2653 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vdec_lp: 31 passed; not applicable: rebuilt, levels, faults

The first ``make signoff`` in a clean clone (commit 80b4fd9, empty home
folder, run lp-signoff-3) built releases 1.0, 1.1 and 1.2 to GDS, with every
final DEF byte for byte equal to the working tree's, but its sign-off failed
in 56 minutes::

  ERROR size         0 of 1 items passed, 0 s
  ERROR equiv        0 of 1 items passed, 22 s
  ERROR gatesim      12 of 13 items passed, 203 s
          error synth/build: files.synth: there is no file build/lp/synth/vdec.v
  SIGNOFF FAIL vdec_lp (not signed off): 27 passed; failed: gatesim, size, equiv, record

The ECO stage takes nothing from the 1.2 synthesis, so nothing in the
clone had built it, and ``make lp-equiv-routed``, which reads it too, failed
for the same cause. Every other project check of that run passed (frozen
table, floorplan, scan shift, unit testbench, IHP tree, trace, hand-off
views). Commit c8ff8a4 makes ``lp-signoff`` and ``lp-equiv-routed`` build the
synthesis first. A second clean clone of that commit (lp-signoff-4) had
passed every check up to the RTL comparison when the session that ran it
ended, which stopped it, so it decided nothing. ``.ci/run`` in a separate
clean clone of commit c8ff8a4 with an empty home folder passed, 21 passed and
0 failed in 31 minutes, the new release 1.2 steps included.

Run lp-signoff-5 is one ``make signoff`` in a clean clone of commit 92516dd,
whose files that make reads are those of c8ff8a4, with an empty home folder.
It built release 1.0 from the RTL to GDS and the 1.1 ECO on it, then the 1.2
copy, its synthesis and the gating stage, signed release 1.2 off and ran its
project checks, and ended with status 0 in 57 minutes (3,390 s)::

  PASS  power        4 of 4 items passed, 285 s
  PASS  frozen       6 of 6 items passed, 406 s
  PASS  lvs          10 of 10 items passed, 1579 s
  PASS  drc          3 of 3 items passed, 2734 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vdec_lp: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of lp-signoff-1 (power 76.244 mW, setup +0.896 ns,
hold +0.132 ns, 18,878 synthesized cells). The final DEFs of the three
releases came out byte for byte equal to the working tree's (SHA-256
``0f85b09dfe6e...`` for 1.0, ``a433bf247204...`` for 1.1 and
``37a83f36366d...`` for 1.2), and the frozen table equal to the committed one.
Every project check of release 1.2 passed: the floorplan check, scan shift
through all four chains (1,465, 1,465, 1,466 and 1,466 flops), the proof of
the routed netlist against the 1.2 synthesis, the IHP tree check, the unit
testbench of the gated wrapper, the pixel trace against the 1.1 IHP
reference (cycle-identical on the workload, lost-slice and restart runs) and
the hand-off views, read back and compared::

  equiv: build/lp/flow/eco_gating/vdec.odb exit 0 after 9 s
  lp-ihp-tree: the 1.2 tree equals the 1.1 tree outside rtl/sky130
  sram_gating: passed, 0.1 s, log build/unit/sram_gating/sim.log
  compare_traces: PASS, pixel traces are cycle-identical
  check_handoff: pass, vdec.pg.v with vdec_shift.sdc
  make signoff exit 0 after 3390 s

``.ci/run`` in a clean clone of commit b9beff0, which adds a parasitics
script that no target runs, passed with an empty home folder: 21 passed and
0 failed in 1,683 s.

8 Not checked here
==================

The macro's view and model define no state for a stopped clock, so that a
port rests between requests as between the edges of a running clock is an
assumption (*flatbill-vdec integration notes*, section 8). Power is an
estimate on the macro's typical view. The sign-off's comparison of the final
netlist with the RTL rests on random cycles for 170 of 18,130 compare points
in the dequantizer's products, as in release 1.1. The mutants of the 1.2 RTL
are the 1.1 survivors, and none of the sampled mutants falls in the gate's
enable, which the unit testbench covers instead (``runs/mutants.rst``,
section 8).
