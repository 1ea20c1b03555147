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
comparison can find the change. ``scripts/eco_patch.py`` therefore compares
functions. It evaluates the new netlist and the routed 1.0 netlist on 8,192
shared random words, with every register, clock gate, memory output and
input port as a free variable, and takes a register as changed when its next
state differs. For each changed input pin it takes a net of the routed
netlist that carries the new function, or its complement through one
inverter, and copies gates from the new netlist only where no such net
exists. A pin whose net already carries the new function keeps it. The
sign-off equivalence check then proves the patched layout against the new
netlist.

The patch of the run that stands (restart-7) is listed below.

=====================================  ========
Figure                                 Value
=====================================  ========
Registers and clock gates compared     5,906
Changed (next state or enable)         710
Registers added                        8
Pins rewired                           774
Logic cells copied                     785
Inverters added                        104
Start cells left without a load        751
Scan chain lengths                     1,465, 1,465, 1,466, 1,466
=====================================  ========

Most of the 710 changed registers are not changed in their data. Their load
enable now holds off in the restart cycle (the slot and arrival registers
that a fragment's decision loads, the candidate and prediction registers of
the pacer, and the banks' timestamps), so their next state differs while
the data gates stay. The eight new flops are scan flops of the twin that
the release uses. Each follows the nearest flop of its own clock in the
shortest chain that holds such a flop, so no lockup latch is added and the
chains stay within one flop of each other. The three fabric flops join
chain 3, the only chain with fabric flops. Each new flop is clocked from the
nearest full-strength leaf buffer of its own clock that already clocks
flip-flops.

The stage ``flow/eco_restart.tcl`` starts from the 1.0 database, applies the
patch, removes the gates left without a load, legalizes the new cells, and
routes and extracts the patch. It then repairs on extracted parasitics in
rounds, each routed, finished and extracted, until setup and hold have 20 ps
in hand. Every start cell is locked from the patch to the end of the stage
and is never resized, so only new cells are placed.

2 Runs
======

The first six runs each failed in a way that changed the stage. Figures are
at ss in functional mode for setup and at ff for hold, after the last
extraction of each run.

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
restart-7    +0.035      +0.151      1,206     751         none
===========  ==========  ==========  ========  ==========  ===============================================

In the table, Changed counts the cells that the stage reports as new,
resized or moved (patch and repair), and Frozen the start cells that the
frozen check sees removed or moved.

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

A pin is now rewired only when its function changes, and a new flop's clock
comes from a leaf net that clocks flip-flops.

Restart-3 left the worst setup path from the new commit bank bit into the
core, a bounded crossing that the timer saw as a plain path between the two
clocks, so hold repair had also put two delay cells on it::

  u_regs.commit_restart$_DFFE_PP_/Q  ->  u_regs.cfg_stream_id[36]$_DFFE_PP0P_/D   -0.447 (VIOLATED)

The patch adds ``u_regs.commit_restart*`` to the commit bank of the
functional constraints, and the stage reads the constraints again once the
patch has created the flop (``instance 'u_regs.commit_restart*' not found``
at the first read).

Restart-4 ended its repair at +0.086 ns, and the route's finish then left a
listener path at -0.020 ns. The frozen check counted 750 removed cells, 20
moved cells and 13 resized ones. The moves came from antenna legalization,
which ran the legalizer with every cell free. Repair rounds are now judged
after the finish, and start cells are held from resizing during repair.

Restart-5 and restart-6 still moved 19 and 24 start cells by a site or two,
in the crowded area of the new register logic, during routing and its
finish. Its fabric tree also spread to 1.2 ns, because ``commit_restart``
had been hung on a leaf that feeds clock gates and ``restart_pending`` on a
weak leaf 136 um away. Start cells are now locked from the patch to the end
of the stage, and new flops take the nearest full-strength leaf that clocks
flip-flops.

Restart-7 met setup (+0.035 ns) and hold (+0.151 ns) in one repair round,
with no DRC marker and no antenna violation, and no start cell moved. One
diode, ``ANTENNA_4``, was removed with its net and its name given to a new
diode, so the frozen table lists it with the removed cells.

4 Before and after
==================

The layout figures of release 1.0 (layout eco-8) and of restart-7 are
compared below, from the stage reports.

======================================  ==============  ==============
Figure                                  eco-8 (1.0)     restart-7 (1.1)
======================================  ==============  ==============
Setup, func, ss (ns)                    +1.868          +0.035
Hold, func, ff (ns)                     +0.151          +0.151
SRAM half-cycle read slack, ss (ns)     +4.796          +4.798
Placed cells                            26,547          27,010
Cell area (um2)                         346,081         349,698
Utilization (cells, taps, macros)       46.9%           47.0%
core_clk insertion, ss (ns)             4.699 to 5.473  4.711 to 5.704
fabric_clk insertion, ss (ns)           2.836 to 3.298  2.853 to 3.690
======================================  ==============  ==============

5 Not checked here
==================

The random words can call two different functions equal. The sign-off
equivalence check of the patched layout against the new netlist is the
proof, and the project's equivalence run checks the same against the RTL.
