.. ----------------------------------------------------------------------------
.. trace_compare.rst : IHP against sky130 pixel trace comparison
.. ----------------------------------------------------------------------------

==========================================
IHP against sky130 pixel trace comparison
==========================================

1 Run
=====

The synthesized sky130 netlist and the synthesized IHP reference each ran the
top-level testbench on the workload run (``+test=workload``) and the lost-slice
run (``+test=lost``). The four runs go side by side:

    make -f tools/sim.mk -j 4 trace

The sky130 cells run as the kit's zero-delay functional models, with the
project's model of the sky130 SRAM. The IHP cells run as the kit's models with
the SRAM's behavioural core. Timing checks are off in both.

The testbench writes no files, so ``scripts/pixel_recorder.sv`` runs beside it
as a second top. It counts core clock edges from time zero and samples the
pixel port at each falling edge. Every cycle in which ``pix_valid``,
``pix_sol``, ``pix_eol`` or ``pix_sof`` is set or unknown is written with its
cycle number, ``pix_ready`` and ``pix_data``. ``scripts/compare_traces.py``
then compares the two kits row by row. It fails on any difference, on a run
whose testbench did not print ``BENCH PASS``, on a simulator exit other than
0, or on a run without a transfer.

2 Results
=========

Both netlists came from the RTL of commit 1fbf423 with the listener and slice
buffer then landing. The results are listed below.

===========  ==========  ==========  =====  ============  ==========  ==========
Run          Transfers   Transfers   Lines  First and     Rows that   Testbench
             sky130      IHP                last cycle    differ
===========  ==========  ==========  =====  ============  ==========  ==========
workload     38,400      38,400      40     2,746 to      0           pass, both
                                            42,666
lost         11,520      11,520      12     3,686 to      0           pass, both
                                            17,845
===========  ==========  ==========  =====  ============  ==========  ==========

The traces are cycle-identical, so acceptance check 1 holds for these
netlists. Both kits print the same figures, ``line_cycles`` 999 on the
workload and ``release_latency_cycles`` 26 on both runs. Each simulation took
3 to 5 s (the IHP workload 5 s, about 43,000 core cycles over 31,000 cells),
and the whole target 6 s.

The first four rows of each trace are unknown, until the core reset reaches
the pixel registers. The 20 rows before the first pixel pair have
``pix_sol`` and ``pix_sof`` set with ``pix_valid`` low and ``pix_data``
unknown. Both kits show the same rows, and they are compared as written.

3 Checks of the check
=====================

The comparison was run on doctored copies to see that it fails. The results
are listed below.

==========================================  =============================
Change                                      Result
==========================================  =============================
One pixel pair of the IHP lost run zeroed   fail, row 498 at cycle 4,160
IHP log with ``BENCH FAIL``                 fail, testbench did not pass
Runs missing                                fail, no exit status, no
                                            verdict, no transfer
==========================================  =============================

An earlier IHP netlist, synthesized before the inverse transform and pacer
had settled, failed the lost-slice run on its own (``LINE_COUNT`` 0x2000a
against 0x2000c) while the simulator still exited 0. Note that the verdict
line, not the exit status, decides whether a run passed.

4 Routed netlist
================

The netlist that is handed over is the routed one, ``build/flow/final/vdec.v``,
with scan stitched and ``scan_en`` and ``scan_mode`` held low by the testbench.
``make trace-final`` runs the same comparison on it against the IHP reference,
and ``make signoff`` runs it after the sign-off command.

Its first run, on layout eco-6r, failed before any pixel, because the testbench
found a control output unknown after reset.

::

  BENCH FAIL unknown core control output: tready 0 valid 0 sol 0 eol 0 sof 0 scan_out 00x0 (at 267000)

In functional mode ``scan_out[1]`` showed the last flop of its chain, an
unpacker window register without a reset. The stitch now ends every chain on
a flop with a reset. On layout eco-8 (run trace-2, commit 2dcb442, IHP netlist
of the same RTL) both runs passed with the figures below, the same as those of
the synthesized netlists of section 2.

===========  ==========  ==========  =====  ============  ==========  ==========
Run          Transfers   Transfers   Lines  First and     Rows that   Testbench
             sky130      IHP                last cycle    differ
===========  ==========  ==========  =====  ============  ==========  ==========
workload     38,400      38,400      40     2,746 to      0           pass, both
                                            42,666
lost         11,520      11,520      12     3,686 to      0           pass, both
                                            17,845
===========  ==========  ==========  =====  ============  ==========  ==========

The routed netlist took 3 to 4 s a run, as the synthesized one did. The
synthesized netlists of commit 2dcb442 gave the same table (``make trace``).

5 Not checked
=============

No delays were annotated in any run, so the traces compare the netlists'
logic cycle by cycle, not their timing. The comparison covers only the two
runs named in the requirements.
