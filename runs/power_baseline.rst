.. ----------------------------------------------------------------------------
.. power_baseline.rst : power, hold cells and clocks of release 1.5
.. ----------------------------------------------------------------------------

==========================================
Release 1.5 baseline for power recovery
==========================================

1 Run
=====

Release 1.5 (configuration ``vdec_irq``, run irq-signoff-1) was measured
with three project scripts on its final database: the routed DEF and netlist
of the metal-only stage, and the power rows, parasitics and report of the
sign-off run. ``power_groups.py`` sums the sign-off's power rows by cell group
and by unit. ``hold_classes.py`` classes every hold cell by the clocks of its
path. ``clock_figures.tcl`` times both trees in the router with propagated
clocks, one corner a session. The scripts take every input as an argument or
a setting, so release 1.6 is measured by the same commands with its own
paths.

The commands below were run from the project's root, with ``S`` the sign-off
output ``build/signoff/vdec_irq`` and ``F`` the folder ``build/irq/flow/final``
of the main build. ``LIB`` stands for the two Liberty files
``--liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
--liberty $S/power/macro0.lib``.

::

  python3 scripts/power_groups.py --signoff $S --config signoff/vdec_irq.toml \
    --netlist $F/vdec.v $LIB --out build/baseline/power.txt
  python3 scripts/hold_classes.py --netlist $F/vdec.v $LIB --out build/baseline/hold.txt
  SRAM_VIEWS=build/views SDC_FUNC=build/irq/src/constraints/vdec_func.sdc \
    CLOCK_CORNER=ss CLOCK_LAYOUT=$F/vdec.def CLOCK_SPEF=$S/parasitics/ss_100C_1v60.spef \
    CLOCK_OUT=build/baseline/clock_ss.txt \
    $(LAYOUT) -threads 4 -log build/baseline/clock_ss.log scripts/clock_figures.tcl

The ff run is the same with ``CLOCK_CORNER=ff`` and the parasitics
``ff_n40C_1v95.spef``. ``$(LAYOUT)`` is the router's command of the make include in the tools
folder. Each script ends with a pass line, and took 6 to 10 s.

2 Power
=======

2.1 Reconciliation
------------------

The sign-off writes one row for each leaf instance, fill and decap included,
at tt on the workload. Its total is the ``power_mw`` figure of ``report.json``,
because the power log holds only the count of annotated pins. The rows carry
the macros' own Liberty power, which is the energy of their clock pins
(5.0 mW for the eight), and the sign-off adds the limits' ``macro_mw`` of
5 mW for each SRAM on top (``macro_power_mw`` 44.997 = 40 + 4.997). The
script reads ``macro_mw`` through the configuration's includes and adds it
as its own group. The groups sum to 76.264 mW against 76.264 mW in the
sign-off.

2.2 By group
------------

The groups are listed below. Clock buffers, inverters and gates are the cells
that a trace from ``core_clk`` and ``fabric_clk`` passes through. Repair cells
are known by the names that the router gives them.

============================  =======  ========  =====
Group                         Cells    mW        Share
============================  =======  ========  =====
Registers                     5,863    16.592    21.8%
Clock gates                   44       0.058     0.1%
Clock buffers and inverters   1,106    10.106    13.3%
Port buffers                  138      0.067     0.1%
Slew, cap, fanout, rebuffer   2,985    2.739     3.6%
Antenna diodes and buffers    606      0.064     0.1%
Hold cells                    2,623    0.069     0.1%
Scan enable buffers           272      0.000     0.0%
Spare cells                   1,009    0.004     0.0%
Other logic                   13,301   1.568     2.1%
Fill, decap and tap           291,670  0.001     0.0%
SRAM macros, Liberty          8        4.997     6.6%
SRAM macros, fixed            8        40.000    52.4%
Total                                  76.264
============================  =======  ========  =====

The sign-off's own split agrees: sequential 16.595 mW, clock 10.164 mW
(buffers and gates above, 10.164 mW), combinational 4.508 mW.

2.3 By unit
-----------

A cell named inside a unit belongs to it. Any other cell takes the unit of
the named cells that it drives, through unnamed ones, when they all lie in
one unit, and otherwise goes to ``clock tree`` (tree cells) or ``top``. The
wrapper cells of the slice and coefficient RAMs (request, address, data and
capture registers, gates) form one unit, and the macros another.

==================  ======  =======  =====
Unit                Cells   mW       Share
==================  ======  =======  =====
SRAM macros         8       44.997   59.0%
``u_idwt``          5,602   10.471   13.7%
SRAM wrappers       1,880   5.901    7.7%
``u_regs``          5,940   3.744    4.9%
``u_pacer``         4,792   3.455    4.5%
Clock tree          212     2.577    3.4%
``u_unpacker``      3,018   2.316    3.0%
``u_listener``      2,321   1.457    1.9%
``u_dequant``       2,276   1.130    1.5%
Top                 1,890   0.151    0.2%
``u_coef_bank``     10      0.047    0.1%
``u_slice_buffer``  3       0.011    0.0%
``u_core_reset``    3       0.007    0.0%
==================  ======  =======  =====

3 Hold cells
============

Every hold buffer of repair (``hold*``), the six delay cells between
synchronizer stages and the one spare delay cell put to use by the 1.5
change are classed. A cell's launches are the registers, macros and input
ports in its fan-in, and its captures the register, gate and macro pins and
output ports in its fan-out. The clock of a register is found by tracing its
clock pin through buffers, inverters and gates to a clock port. A cell that
feeds only SCD pins is a scan hop.

The classes are listed below.

=========================  =====
Class                      Cells
=========================  =====
Fabric to fabric           784
Fabric to core             716
Core to fabric             0
Core to core               172
Input port to register     213
Register to output port    68
Scan hop, fabric           437
Scan hop, core             234
Total                      2,6         24
=========================  =====

511 cells have launches or captures on more than one clock or port, and
these take the class of the first pair in the order port, crossing, one clock.
That order is a rule and not a timing result. It puts the 462 cells whose
fan-in holds both core and fabric registers ahead of core registers (the
commit copy, timed in phase in shift) into fabric to core, and the 43 fabric
captures whose fan-in also holds an input port into input port to register. The script lists
these groups in its output.

4 Clocks
========

The sinks are every register and SRAM clock pin below the clock port. The
insertion range runs over the late arrivals, and the OCV skew from the earliest
early arrival to the latest late one, which is how the integration notes and
the estimates for release 1.6 count it. Port skew follows the sign-off's rule,
the largest distance of a port register from the mean of the midpoints of
early and late arrival over the clock's registers.

The figures at both corners are listed below.

================================  ================  ================
Figure                            ss                ff
================================  ================  ================
core_clk sinks                    5,192             5,192
core_clk late insertion (ns)      5.123 to 5.542    1.808 to 1.944
core_clk late mean (ns)           5.344             1.879
core_clk late skew (ns)           0.419             0.136
core_clk earliest early (ns)      4.635             1.636
core_clk OCV skew (ns)            0.907             0.309
core_clk buffers, gates           879, 13           879, 13
core_clk port skew (ns)           0.106             0.046
fabric_clk sinks                  680               680
fabric_clk late insertion (ns)    3.167 to 3.558    1.090 to 1.248
fabric_clk late mean (ns)         3.239             1.129
fabric_clk late skew (ns)         0.392             0.158
fabric_clk earliest early (ns)    2.865             0.986
fabric_clk OCV skew (ns)          0.693             0.261
fabric_clk buffers, gates         227, 31           227, 31
fabric_clk port skew (ns)         0.304             0.113
Core minus fabric mean (ns)       2.105             0.749
================================  ================  ================

The register means (5.089 and 3.085 ns at ss) and both port skews equal the
sign-off's figures to 0.001 ns. The script finds 121 and 680 port registers
where the sign-off counts 119 and 678.

5 Against the estimates
=======================

The estimates made for release 1.6 from the same sign-off run are compared
below with the measured figures.

=========================================  ==================  ==================
Figure                                     Estimate            Measured
=========================================  ==================  ==================
Registers                                  16.6 mW             16.592 mW
Clock buffers and inverters                about 1,400, 10.5   1,106, 10.106 mW
Repair buffers                             3,189, 2.5 mW       3,729, 2.870 mW
Other logic                                1.5 mW              1.568 mW
Hold cells                                 2,617, 0.07 mW      2,623, 0.069 mW
Hold cells on fabric_clk paths             about 1,200         1,221
Hold cells fabric to core                  about 770           716
Core scan hops and short core paths        about 280           406
Core insertion at ss                       4.64 to 5.54 ns     4.635 to 5.542 ns
Core skew at ss                            0.90 ns             0.907 ns (OCV)
Clock buffers                              1,099               1,106
=========================================  ==================  ==================

The clock group counts 1,099 ``clkbuf_*`` cells, six buffers of the 1.1 ECO
and the spare ``clkbuf_4`` that 1.5 put on a fabric trunk. The repair group
here holds the port buffers (138) and the antenna buffers and diodes (606),
which the estimate left partly out, and the hold group adds the six
synchronizer delay cells. The core group of hold cells counts 233 core scan
hops, 172 core-to-core cells and the one scan hop from ``scan_in``.

6 Failure on bad inputs
=======================

Each script was run once on a bad input and failed with exit status 1.

==================  ==================================  =============================================
Script              Bad input                           Failure line
==================  ==================================  =============================================
power_groups.py     ``report.json`` with ``power_mw``   ``power_groups: FAIL, the groups sum to
                    set to 70.0                         76.264 mW against 70.000 mW, more than 0.5%
                                                        apart``
hold_classes.py     netlist with the input of           ``hold_classes: hold3546 reaches undriven``,
                    ``hold3546`` on an undriven net     ``hold_classes: FAIL, 1 hold cells cannot be
                                                        classified``
clock_figures.tcl   ``CLOCK_SPEF`` naming a missing     ``clock_figures: FAIL CLOCK_SPEF '.../
                    file                                ss_100C_1v60.spef.missing' cannot be read``
==================  ==================================  =============================================

7 Not checked
=============

The hold classes rest on structure, so the 511 cells classed by rank were not
checked against the hold paths that repair timed. The clock figures were taken
in the functional mode only, and the tree counts come from a trace through
buffer, inverter and gate masters by name. Registers by bank with the gate
above each are not measured by these scripts.
