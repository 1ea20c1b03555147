.. ----------------------------------------------------------------------------
.. eco_restart.rst : the restart ECO on the release 1.0 layout
.. ----------------------------------------------------------------------------

==========================
Restart ECO of release 1.1
==========================

1 Method
========

Release 1.1 changes the listener, the pacer and the registers, and the
change is brought into the routed release 1.0 database rather than laid out
again. The patched copy of the RTL is synthesized with the operator choices
of the released netlist (``synthesize -like``), which the released RTL
rebuilds byte for byte. The two netlists still differ in most of their gates,
because synthesis maps the whole flat design afresh, so no structural
comparison can find the change, and ``scripts/eco_patch.py`` compares
functions instead.

The script evaluates the new netlist and the routed 1.0 netlist on 8,192
shared random words, drawn at several densities, with every register, clock
gate, memory output and input port as a free variable. Every register pin
that the words find unchanged is then proved unchanged with an SMT solver,
and a register counts as changed when a pin's words differ or its proof
fails. For each changed pin the patch takes a net of the routed netlist that
the solver proves to carry the new function, or its complement through one
inverter, and copies gates from the new netlist only where no such net
exists. Each proof gets a fixed amount of the solver's work, so the patch
repeats exactly (two runs gave the same commands byte for byte), and a proof
that runs out counts as failed. The sign-off equivalence check then proves
the patched layout against the new netlist.

The patch of the run that stands (restart-14) is listed below.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Registers and clock gates compared     5,906
Changed (any input pin)                728
Registers added                        8
Pins rewired                           792
Kept pins proved                       15,988 of 16,063 (19 differ, 56 undecided)
Matches proved                         3,918 of 4,043
Gates copied                           876
Inverters added                        105
Clock buffers added                    6
Start cells left without a load        807
Scan chain lengths                     1,465, 1,465, 1,466, 1,466
=====================================  ===========================

Most changed registers are not changed in their data. Their load enable now
holds off in the restart cycle (the slot and arrival registers that a
fragment's decision loads, the candidate and prediction registers of the
pacer, and the banks' timestamps), so their next state differs while the
data gates stay. The proofs added the registers whose pins differ only
where random words almost never tell them apart. The 56 pins whose proofs
ran out of work, all in the dequantizer's products, keep their nets and are
left to the sign-off equivalence check. The eight new flops
are scan flops of the twin that the release uses. Each follows the nearest
flop of its own clock in the shortest chain that holds such a flop, so no
lockup latch is added and the chains stay within one flop of each other. The
three fabric flops join chain 3, the only chain with fabric flops. Each new
flop hangs on a new clock buffer, a copy of the nearest leaf buffer of its
clock on that buffer's input, so it sits at the depth of the leaves around it
and loads no existing leaf. Flops whose nearest leaf is the same share one
copy, so the eight flops hang on six new buffers.

The stage ``flow/eco_restart.tcl`` starts from the 1.0 database, applies the
patch, removes the gates left without a load, and reads the constraints
again. It legalizes the new cells, routes and extracts the patch, then
repairs on extracted parasitics in rounds, each routed, finished and
extracted, until setup and hold have 20 ps in hand. Every start cell is
locked from the patch to the end of the stage and is never resized, so only
new cells are placed.

2 Runs
======

Each run below but the last failed in a way that changed the patch or the
stage. Setup is at ss in functional mode and hold at ff, after the last
extraction of each run. Changed counts the cells that the stage reports new,
resized or moved, and Frozen the start cells that the frozen check sees
removed or moved.

===========  ==========  ==========  ========  ==========  ===============================================
Run          Setup (ns)  Hold (ns)   Changed   Frozen      Failure
===========  ==========  ==========  ========  ==========  ===============================================
restart-1    n/a         n/a         10,186    n/a         repair on placement estimates of a routed
                                                           design, stopped before detailed routing
restart-2    -22.584     -13.457     n/a       n/a         clock pins rewired to equal nets, core_clk
                                                           skew 16.5 ns, stopped
restart-3    -0.447      +0.151      1,211     n/a         crossing from ``commit_restart`` timed as a
                                                           plain path, with 2.4 ns of hold cells on it
restart-4    -0.020      +0.151      1,209     770         slack judged before the route's finish, 20
                                                           start cells moved and 13 resized
restart-5    +0.799      +0.151      1,219     19          start cells moved by the route and its finish,
                                                           fabric_clk skew 1.2 ns
restart-6    +0.000      +0.151      1,229     24          the same moves, loop ended at 0 ps
restart-7    +0.035      +0.151      1,206     751         gate-level bench runs fail on the layout
                                                           (sign-off run eco-signoff-1)
restart-8    +0.139      +0.146      1,290     n/a         new flops on leaves up to 900 um away
restart-9    +0.472      +0.151      1,151     773         20 registers not equal to the new netlist,
                                                           clock slew 200 ps (eco-signoff-2)
restart-10   n/a         n/a         n/a       n/a         a full adder copied twice, stopped at the patch
restart-11   +0.341      +0.151      1,543     906         12 registers not equal to the new netlist
                                                           (eco-signoff-3)
restart-12   +0.325      +0.151      n/a       923         56 product registers copied whole into a mix
                                                           that the solver could not close
restart-13   +0.505      +0.151      1,182     805         one net over its slew and load limits at ss
                                                           (eco-signoff-5)
restart-14   +0.504      +0.151      1,187     805         none
===========  ==========  ==========  ========  ==========  ===============================================

3 Causes and fixes
==================

Restart-1 repaired the patched design on parasitics estimated from
placement. On the routed design these estimates put 880 endpoints over
their setup limit, and repair resized 7,000 cells and added 4,060 hold
buffers. The stage now routes the patch first, extracts it, and repairs on
the extracted parasitics.

Restart-2 reconnected every pin of a changed register whose net differed
from the new netlist's, and took any net of equal function. Clock pins then
moved to other nets of the same clock, the tree root among them::

  core_clk   func_ss   insertion 3.547 to 20.092 ns, skew 16.546 ns

A pin is now rewired only when its function changes.

Restart-3 left its worst setup path from the new commit bank bit into the
core, a bounded crossing that the timer saw as a plain path between the two
clocks, so hold repair had also put two delay cells on it::

  u_regs.commit_restart$_DFFE_PP_/Q  ->  u_regs.cfg_stream_id[36]$_DFFE_PP0P_/D   -0.447 (VIOLATED)

The patch adds ``u_regs.commit_restart*`` to the commit bank of the
functional constraints, and the stage reads the constraints again once the
patch has created the flop (``instance 'u_regs.commit_restart*' not found``
at the first read).

Restart-4 ended its repair at +0.086 ns, and the route's finish then left a
listener path at -0.020 ns. The frozen check counted 750 removed cells, 20
moved cells and 13 resized ones. Repair rounds are now judged after the
finish, and start cells are held from resizing during repair. Restart-5 and
restart-6 still moved 19 and 24 start cells by a site or two during routing
and its finish, in the crowded area of the new register logic, so start
cells are now locked from the patch to the end of the stage.

Restart-7 met timing with nothing moved, but every gate-level run of the
bench failed on its netlist (``line 0: first pair valid 1006 cycles after
its release``). A register-by-register comparison of simulation dumps found
``u_listener.data_done`` first. The patch had fed it from its own output,
which the random words had found equal to the new netlist's
``data_done | (write_word & word_done)``, since the second term needs a
small remaining count and almost never comes true on random words. The
solver now proves every match before it is used. It refused 102 of 4,017
matches, and the patched netlist then passed the bench. Restart-8 also hung
new flops on leaves up to 900 um away, because the DEF reader missed every
component marked as placed by timing repair or the clock tree, so those
buffers seemed to stand at the origin.

Restart-9 passed the gate-level runs, but the sign-off equivalence check
found 20 registers that differ from the new netlist (``u_listener.waiting``,
``u_pacer.decode_line``, ``u_pacer.dec_start`` and others). Their pins had
been kept because the random words found them unchanged. The solver now
proves every kept pin too, and 75 of 16,063 are not proved (19 differ, and
the rest ran out of work). New flops had been hung on an existing leaf, whose
slew then reached 200 ps at the typical corner against 150 ps. They now hang
on new copies of the nearest leaf buffer, one copy for each leaf chosen.
Restart-10 stopped when the patch
created a full adder a second time for its second output.

Restart-11 met setup (+0.341 ns) and hold (+0.151 ns) in one repair round,
with no DRC marker and no antenna violation, and no start cell moved, and its
netlist passed the bench in the four-state simulator and traced
cycle-identical to the IHP reference on the workload, lost-slice and restart
runs. The sign-off equivalence check still found 12 registers
(``u_pacer.decode_line`` and ``u_pacer.candidate_time[0]``) that differ.
Their load enable had changed while their next state, folded with the
enable, looked the same on the words, so no pin was rewired. A register now
counts as changed when any input pin differs or fails its proof.

A proof of every pin of restart-12 against the new netlist left 56 pins
undecided, all in the dequantizer's products, whose cones the patch had
copied because their own proofs had run out of work. The copies joined
proved nets of the layout into multipliers of mixed structure. A pin whose
proof runs out now keeps its net and is left to the sign-off equivalence
check, which proves these registers as it did in release 1.0, and a pin that
the solver finds different (19 of them) is changed.

Restart-13 passed the equivalence check, and the sign-off run then found
one net over its slew limit at ss (``max_cap7396/X``, 1.646 ns against
1.5 ns, and 89.6 fF against 81.5 fF). Its driver is a start cell, which
repair may not resize, and the repair rounds ended on slack alone. The
rounds now go on while any slew or load limit is broken, and new loads of a
start driver that breaks one can be moved behind a buffer of their own.
Restart-14 cleared the net in a second round by buffering alone.

4 Before and after
==================

The layout figures of release 1.0 (layout eco-8) and of restart-14 are
compared below, from the stage reports.

======================================  ==============  ===============
Figure                                  eco-8 (1.0)     restart-14 (1.1)
======================================  ==============  ===============
Setup, func, ss (ns)                    +1.868          +0.504
Hold, func, ff (ns)                     +0.151          +0.151
SRAM half-cycle read slack, ss (ns)     +4.796          +4.797
Placed cells                            26,547          26,936
Cell area (um2)                         346,081         348,667
Utilization (cells, taps, macros)       46.9%           47.0%
core_clk insertion, ss (ns)             4.699 to 5.473  4.710 to 5.484
fabric_clk insertion, ss (ns)           2.836 to 3.298  2.854 to 3.408
======================================  ==============  ===============

5 Not checked here
==================

The solver proves each kept pin and each match with the registers as free
variables, so the proof is of the next-state functions, not of the states
that the design can reach. The sign-off equivalence and RTL checks judge the
whole layout.

6 Sign-off of release 1.1
=========================

Four sign-off runs were made on layout restart-14. Each ended in SIGNOFF PASS
with the same figures line (setup +0.896 ns, hold +0.132 ns, 19,008
synthesized cells, 104.67 mW). Times are wall clock.

=============  ========  ============================================  =======================  =======
Run            Commit    Command                                       Verdict                  Time
=============  ========  ============================================  =======================  =======
eco-signoff-7  ff964d5   ``signoff run signoff/vdec_eco.toml           PASS, 30 passed, record  48 min
                         --record``                                    written
eco-release-1  ef7bbef   ``signoff run signoff/vdec_eco.toml           PASS, 31 passed, record  54 min
                         --release``                                   17 of 17 compared
signoff-7      ef7bbef   ``make signoff`` in a clean clone, release    PASS, 30 passed, record  1 h 54
                         1.0 part                                      17 of 17 compared        min for
eco-signoff-8  ef7bbef   the same ``make signoff``, release 1.1 part   PASS, 31 passed, record  both
                                                                       17 of 17 compared
=============  ========  ============================================  =======================  =======

Eco-release-1 ran with nothing open and no pending file. It ran beside the
clean clone's build, which is why it took longer than eco-signoff-7. Its
closing lines::

    PASS  frozen       6 of 6 items passed, 502 s
    PASS  rtl          7 of 7 items passed, 862 s
    PASS  lvs          10 of 10 items passed, 1779 s
    PASS  drc          3 of 3 items passed, 3240 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vdec_eco: 31 passed; not applicable: rebuilt, levels, faults

The clean clone of commit ef7bbef was built by one ``make signoff`` with an
empty home folder. It built release 1.0 from the RTL to GDS, signed it off
(signoff-7, ``SIGNOFF PASS vdec: 30 passed; not applicable: frozen, rebuilt,
levels, faults``) and ran the project's checks of release 1.0, then applied the
patch, synthesized it, ran the ECO stage, signed release 1.1 off
(eco-signoff-8) and ran the project's checks of the ECO layout. ``make``
ended with status 0. The 1.0 final DEF, the 1.1 final DEF and netlist, the
patched synthesis and the frozen table came out byte-identical to those of
the working tree. The project's checks of release 1.1 gave the following,
with the IHP synthesis of the patched copy (31,546 cells) as run ihp-6 and
its trace comparison as run trace-4::

    check_floorplan: chain 0 has 1465 flops, ends at scan_out[0]
    check_floorplan: chain 3 has 1466 flops, ends at scan_out[3]
    check_floorplan: pass (build/eco/flow/final/vdec.def)
    scan_shift: PASS, 4 chains after 2 s
    equiv: build/eco/flow/eco_restart/vdec.odb exit 0 after 9 s
    ihp timing: PASS, worst setup slack 2.007 ns at slow_1p08V_125C
    run         transfers  transfers  lines    first     last  differ
    workload        38400      38400     40     2746    42666       0
    lost            11520      11520     12     3686    17845       0
    restart        108480     108480    113     3686   285976       0
    compare_traces: PASS, pixel traces are cycle-identical
    check_handoff: pass, model at ss_100C_1v60
    check_handoff: pass, model at ff_n40C_1v95

The frozen-table check (``cmp`` of the regenerated table with
``signoff/vdec_eco.frozen.toml``) passed too. Those of release 1.0 (layout
figures, floorplan, scan shift, gate-level cross check, placed equivalence,
IHP timing at +2.104 ns, both trace comparisons and the hand-off views)
passed as well.

The sign-off's comparison of the final netlist with the RTL is not a full
proof in any of these runs. The number of compare points left to 20,000
random cycles, all in the dequantizer's products, changed from run to run
on the same netlists: 58 of 18,122 in eco-signoff-7, 170 in eco-release-1
and eco-signoff-8, and for release 1.0, 177 of 18,098 in signoff-7 against
59 in signoff-5. The equivalence of the final netlist with synthesis is a
full proof in each.
