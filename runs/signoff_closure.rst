.. ----------------------------------------------------------------------------
.. signoff_closure.rst : SRAM pin limits, antenna view and the record run
.. ----------------------------------------------------------------------------

==========================================
SRAM pin limits, antennas and the record
==========================================

1 SRAM input transition
=======================

The run-time copy of the SRAM's Liberty view dropped the 0.04 ns transition
limit of the address and mask pins, and the constraints' 1.5 ns bound then
held at every macro input. The timer applies no library default to a macro
pin, so the macro's own 0.5 ns default held nowhere. On layout eco-6r four
classes of input were above 0.5 ns at ss.

The copy now writes 0.5 ns on every input in place of the 0.04 ns (commit
b7b2a58), and the ``[[timing.macro_pin]]`` entry, which excused only those
pins, was removed. Repair at the detail stage inserted 908 buffers for the new
limit. The worst transition at each class of port-0 input, over the eight
macros, is listed below in ns, from the project's layout figures with the
sign-off run's parasitics.

======  ===========  ===========  ===========  ===========
Class   eco-6r, ss   eco-8, ss    eco-6r, ff   eco-8, ff
======  ===========  ===========  ===========  ===========
clk0    0.230        0.097        0.097        0.042
csb0    0.386        0.298        0.143        0.128
web0    0.623        0.329        0.278        0.127
wmask0  1.159        0.338        0.482        0.140
addr0   1.164        0.329        0.485        0.133
din0    1.223        0.345        0.509        0.145
======  ===========  ===========  ===========  ===========

The macro's timing tables stop at 0.04 ns, so setup and hold at these pins are
extrapolated and are estimates, as the specification states.

2 Antenna view of the SRAM
==========================

The run-time LEF gave every SRAM input 0.06 um2 of gate with no source. It
now sums the transistor gates on each pin's net in the kit's SPICE netlist of
the macro. Address, data, mask, chip select and write enable each drive the D
input of one of the macro's own registers, an nfet of 1 x 0.15 um and a pfet
of 3 x 0.15 um (0.60 um2), and the clock pin drives 0.222 um2. The check was
seen to fail on a copy of the netlist with the address register's input cut
(``input pin addr0[0] drives no gate in the SPICE netlist``).

The next whole sign-off run (signoff-4, on layout eco-7) failed its antenna
check on one net.

::

  FAIL  antenna      0 of 1 items passed, 100 s
          fail nets: 1 nets break an antenna rule: clknet_leaf_280_core_clk on met4 at
          u_coef_bank.u_coef_ram0.u_macro/clk1 (ratio 854.02, at most 400.00)

The leaf buffer of that pin stood 117 um south of it. Its net climbed to met4
and came back through met3 to the pin, which is on met4 at the macro's north
edge. The router's own check gave the net a ratio of 862 against 2918, because
it credits the buffer's diffusion, while sign-off's check on the same DEF
allowed only 400. OpenROAD's ``check_antennas`` with the sign-off run's LEFs,
on the DEF of a second layout built with other changes, gave the same pin
again at 546. Each SRAM clock pin has a leaf buffer of its own, so the
clock tree stage now moves each of the 16 buffers beside its pin before
legalization (commit 13ebab2). The net then runs 40 um on met3, and sign-off's
antenna check passed on the next layout.

3 Scan outputs and dead cells
=============================

The final-netlist pixel trace, new with this round, failed at once because the
testbench found ``scan_out[1]`` unknown after reset from an all-X start.

::

  BENCH FAIL unknown core control output: tready 0 valid 0 sol 0 eol 0 sof 0 scan_out 00x0 (at 267000)

Chain 1 ended on ``u_unpacker.window[226]``, which has no reset. The stitch now
moves the nearest flop of the same clock with a reset to the end of any chain
that lacks one (chain 1, one place), and the testbench passes on the routed
netlist from all X (commit 9eb5041). The picture coloured by unit also showed
four ``buf_1`` cells, fed by tie cells, with no load. Synthesis had driven each
``scan_out`` port through them, and the stitch left them behind. They and their
tie cells are now removed (commit b23e002).

4 Runs
======

The layout runs and whole sign-off runs of this round are listed below.
Setup is the worst of functional mode at ss and hold the worst at ff, from the
sign-off report.

===========  ========  ==================  =========  =========  ============  ===============
Run          Commit    Layout              Setup      Hold       Placed cells  Result
===========  ========  ==================  =========  =========  ============  ===============
signoff-1    f122f6e   eco-6r              +1.890     +0.125     26,369        PASS
signoff-4    b7b2a58   eco-7               +1.928     +0.119     26,844        FAIL, antenna
signoff-5    2dcb442   eco-8               +2.059     +0.134     26,547        PASS   
===========  ========  ==================  =========  =========  ============  ===============

Run signoff-4 passed every other item, DRC and LVS included, and its figures
lay within 2% of the record. Run signoff-5 was made with ``--record`` on the
rebuilt layout and wrote ``runs/signoff.csv`` again. It took 22 minutes, and
its worst paths were setup from ``u_regs.cfg_lead_limit[28]`` to
``u_pacer.ts_time[62]`` (+2.0585 ns) and hold from ``u_regs.status_counts[49]``
to ``u_regs.ahb_hrdata[17]`` at ff (+0.13431 ns). Port skew was 0.097 ns on
core_clk and 0.079 ns on fabric_clk at ss, clock slew 106.6 ps, IR drop 0.396%
on VPWR and 0.372% on VGND, power 104.6 mW at tt, DRC 0 markers from 236 rules
and LVS 318,691 instances, 27,606 nets and 235 ports with no fault. Its
closing lines are given below.

::

    PASS  antenna      1 of 1 items passed, 86 s
    PASS  slack        48 of 48 items passed, 97 s
    PASS  electrical   19 of 19 items passed, 94 s
    PASS  lvs          10 of 10 items passed, 702 s
    PASS  drc          3 of 3 items passed, 1267 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

5 Release run and clean clone
=============================

The release run of the sign-off command, in which nothing may be open, was
made on the same layout at commit 83b0021 (run release-1, 19 minutes) with::

    signoff run signoff/vdec.toml --release --out build/signoff/release

Its closing lines are given below.

::

    PASS  lvs          10 of 10 items passed, 652 s
    PASS  drc          3 of 3 items passed, 1116 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` was then run in a fresh clone of commit 83b0021 with a build
folder of its own (run signoff-6). It rebuilt synthesis, the layout and the
GDS, whose final DEF equals that of the main build byte for byte, ran the
whole sign-off with the record compared, and then every project check,
the routed netlist's trace and the hand-off views included. It exited 0 after
21 minutes.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vdec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check compares the project's limits with their locked copy, which a
clone of the repository does not carry. In the clone it found no locked copy
and compared nothing, so it was counted as not applicable and not as passed.
It passed in the release run, with the limits compared.

6 Project checks
================

The project's checks of layout eco-8 passed: the floorplan and scan targets on
the placed and final DEF (utilization 46.2% placed and 46.9% routed, chains of
1,464, 1,464, 1,463 and 1,463 flops), the scan shift through every chain of the
final netlist, the four-state check, the placed netlist's proof against the
RTL, the IHP reference timing and the hand-off views. The IHP reference was
synthesized again, because the constraints' comments had changed, and gave
31,400 cells and +2.104 ns at slow_1p08V_125C (run ihp-4), as before. The pixel
traces of both the synthesized and the routed sky130 netlist equal the IHP
reference's on the workload and lost-slice runs, as listed below.

=====================  ==========  ==========  =====  ======  ======
Netlist, run           Transfers   Lines       First  Last    Differ
=====================  ==========  ==========  =====  ======  ======
synthesized, workload  38,400      40          2746   42666   0
synthesized, lost      11,520      12          3686   17845   0
routed, workload       38,400      40          2746   42666   0
routed, lost           11,520      12          3686   17845   0
=====================  ==========  ==========  =====  ======  ======

The figures of the routed design at ss and ff are listed below.

===============================  ===================  ===================
Figure                           ss_100C_1v60         ff_n40C_1v95
===============================  ===================  ===================
utilization, plan's count        46.9%                46.9%
core_clk insertion, skew         4.707-5.525, 0.818   1.642-1.946, 0.305
fabric_clk insertion, skew       2.823-3.282, 0.459   0.975-1.145, 0.171
SRAM half-cycle read slack       +4.803 ns            +5.513 ns
highest signal layer             met4
===============================  ===================  ===================

7 Not checked
=============

The router's antenna check and sign-off's still differ on nets that return
through a lower layer to a met4 pin. Only the SRAM clock nets were seen to
break the rule that way, and only they were mended, so a later layout can show
another such net. The SRAMs remain black boxes in DRC and LVS, and power, IR
drop and paths through the SRAMs remain estimates.
