.. ----------------------------------------------------------------------------
.. power_1_6.rst : power, hold cells and clocks of release 1.6 against 1.5
.. ----------------------------------------------------------------------------

============================================
Power and clocks of release 1.6 against 1.5
============================================

1 Method
========

The figures come from the project's measurement scripts on each release's
sign-off run: on run irq-signoff-1 (layout irq-1) for release 1.5, as its
baseline record gives them (``make irq-measure`` repeats them), and on run
pwr-signoff-2 (layout pwr-4, commit bc96b73) by ``make pwr-measure``.
``scripts/power_groups.py`` sorts the power report's rows by cell group and
unit and reconciles its sum with the run's total, ``scripts/hold_classes.py``
classes every hold cell by the clocks of its path, and
``scripts/clock_figures.tcl`` times each tree with the run's parasitics, one
corner a session. The 1.5 baseline is given in *Release 1.5 baseline for
power recovery*.

2 Power
=======

Power at tt on the sustained workload is listed below by group.

===============================  =========  ========  =========  ========
Group                            1.5 cells  1.5 mW    1.6 cells  1.6 mW
===============================  =========  ========  =========  ========
Registers                        5,863      16.592    5,864      12.195
Clock gates                      44         0.058     85         0.274
Clock buffers and inverters      1,106      10.106    787        7.856
Port buffers                     138        0.067     137        0.106
Slew, cap, fanout, rebuffer      2,985      2.739     2,879      2.458
Antenna diodes and buffers       606        0.064     637        0.072
Hold cells                       2,623      0.069     1,911      0.038
Other logic                      13,301     1.568     13,014     1.618
SRAM macros, Liberty             8          4.997     8          4.996
SRAM macros, fixed               8          40.000    8          40.000
Total                                       76.264               69.614
===============================  =========  ========  =========  ========

The registers save 4.40 mW, about the 4.07 mW that the gating estimate gave
for the newly gated banks (*Clock gating of release 1.6*), and the clock
buffers 2.25 mW, from a tree of 787 cells in place of 1,106. The units are
listed below.

===================  ========  ========
Unit                 1.5 mW    1.6 mW
===================  ========  ========
``u_idwt``           10.471    10.287
SRAM wrappers        5.901     2.861
``u_regs``           3.744     2.321
``u_pacer``          3.455     2.357
``u_unpacker``       2.316     2.190
Clock tree           2.577     1.876
``u_listener``       1.457     1.359
``u_dequant``        1.130     1.104
===================  ========  ========

3 Hold cells
============

The hold cells are listed below by class. A cell whose path has more than
one launching or capturing clock is classed by the script's fixed ranking.

=========================  ======  ======
Class                      1.5     1.6
=========================  ======  ======
Fabric to fabric           784     619
Fabric to core             716     426
Core to fabric             0       47
Core to core               172     158
Input port to register     213     323
Register to output port    68      55
Scan hop                   671     283
Total                      2,624   1,911
=========================  ======  ======

The totals include the 6 synchronizer delay cells of each release, and in
1.5 also the spare delay cell that its change uses. Fabric-to-core and scan-hop cells fall
with the later core tree, and the fabric paths keep most of theirs, since
the fabric clock's 0.6 ns hold uncertainty holds in both modes.

4 Clocks
========

The clock figures at ss are listed below. Insertion runs from the earliest
early to the latest late arrival at the registers and macro clock pins.

===================================  =================  =================
Figure                               1.5                1.6
===================================  =================  =================
Core insertion                       4.635 to 5.542 ns  3.200 to 3.990 ns
Core skew                            0.907 ns           0.791 ns
Fabric insertion                     2.865 to 3.558 ns  2.686 to 3.047 ns
Port skew, core and fabric           0.106, 0.304 ns    0.119, 0.052 ns
Core minus fabric mean, ss           +2.105 ns          +0.784 ns
Core minus fabric mean, ff           +0.749 ns          +0.287 ns
Core buffers, gates                  879, 13            730, 83
Fabric buffers, gates                227, 31            57, 2
===================================  =================  =================

The figures at tt and ff are given in the integration notes (*flatbill-vdec
integration notes*, section 13.1).

5 Not checked here
==================

- The IR drop of 1.6 passed the sign-off's check, and its figure was not
  read into this record.
- The hold classes of cells with several clocks in their paths were not
  checked against the paths that repair fixed.
