.. ----------------------------------------------------------------------------
.. synth_first.rst : first full synthesis, cell count and outline
.. ----------------------------------------------------------------------------

=====================================
First full synthesis and the outline
=====================================

1 Runs
======

The whole RTL was synthesized for sky130 at the slow corner with ``make
synth`` (the synthesis script of ``tools/``), with registers kept as written
and clock gates inferred. The counts are listed below.

==================================  ===========  ===========  ==========
Run                                 Cells        Registers    Commit
==================================  ===========  ===========  ==========
``UNPACK_LANES`` = 4, full period    18,460       5,819        1fbf423
``UNPACK_LANES`` = 2, full period    17,278       5,621        1fbf423
``UNPACK_LANES`` = 4, 85% aim        18,891       5,853        9e3e668
==================================  ===========  ===========  ==========

The plan estimated about 36,000 cells at four lanes. Four lanes comes nearest
to that figure, so ``UNPACK_LANES`` stays at 4, which is also the width the
decoder's window needs (specification, section 5.3). The count is about half
the estimate. The unpacker and dequantizer together take about 4,000 cells
against the 14,000 planned, and the inverse transform about 4,500 against
6,000. No logic was added to reach a size.

The limits first took the plan's 36,000 cells as the planned size. At the
first synthesis that figure was corrected to about 19,000 synthesized cells, or
about 27,000 placed once taps are left out and the tree, repair buffers, scan
and antenna diodes are counted (26,369 placed in the routed design of layout
run eco-6r). The limits now allow twice the corrected 19,000, so 38,000
synthesized cells.

The IHP reference of the same RTL synthesizes to 31,400 cells, which lies
near the first estimate. The counts of both netlists show why. The sky130
library has a flip-flop with a load enable, which takes 3,775 of the 5,854
registers together with their hold multiplexer, and a full adder (547 cells).
IHP's library has neither, so the hold multiplexer of each enabled register
is built from gates (5,787 a22oi against 917 on sky130), and each adder bit
from XOR gates. The IHP netlist also carries 2,365 buffers. Nothing was added to either
netlist to reach a size.

The third run aims synthesis at 85% of the period. At the full period the
synthesis builds the wide sums as ripple chains that only its own estimate
calls met, and the IHP reference then missed 75 MHz before layout (see
``ihp_reference.rst``). The aim costs 2% more cells.

2 Outline
=========

The floorplan stage computes the outline from the netlist as the plan
defines it, core area = (cell area + tap area + macro area) / 0.45 with width
= 2 x height. The figures of the third run are listed below.

========================  ==================
Figure                    Value
========================  ==================
Standard-cell area        250,597 um²
Tap area (estimate)       54,686 um²
Macro area                2,276,308 um²
Core target               5,737,805 um²
Core                      3378.24 x 1689.12 um, 5.706 mm²
Die                       3418.72 x 1754.40 um, 6.00 mm²
Utilization at floorplan  45.2%
Utilization placed        46.2%
========================  ==================

The core is smaller than the plan's 3,520 x 1,760 um because of the smaller
cell count, but the macros hold most of it, so the outline moved by 8%. The
floorplan check (``make floorplan-check``) confirms the utilization, the 2:1
aspect, the macro orientations and rows, the pin sides and the scan chains on
the placed design.
