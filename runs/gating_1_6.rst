.. ----------------------------------------------------------------------------
.. gating_1_6.rst : bank clock gating of release 1.6 before layout
.. ----------------------------------------------------------------------------

==================================
Bank clock gating of release 1.6
==================================

1 Method
========

Every try synthesized the 1.5 tree (or the tree with ``eco/pwr_rtl.patch``)
with ``tools/synth_pwr.tcl`` and a changed gating setting, four lanes, in the
released functional constraints. Each netlist was counted with
``scripts/register_banks.py``. The synthesis lines of every try are kept in
``tools/logs/gating_1_6.txt``. Single banks were then gated alone, and a small
test design of four 16-bit banks found the cause that the settings could not
reach. The final setting is that of ``tools/synth_pwr.tcl`` at commit
dd21f73, whose netlist is counted in section 5.

2 Cause
=======

Of the 5,183 core registers, 2,027 have no gate above them in 1.5, and
synthesis did not count most of them among its candidates at all. A load
enable is refused when it comes from a register whose asynchronous clear is
neither timed nor a plain reset. Every core unit is cleared by the output of
the core reset synchronizer, which ``scan_mode`` bypasses to the
``core_rst_n`` pin, and that pin carries the one-period bound of the
constraints (an exception) while ``scan_mode`` has only its case value in
functional mode. In the test design a bank behind such a clear was gated only
once both the pin and ``scan_mode`` had an input delay and the bound was
gone. Naming the resets, timing the clear arcs, shutting gates in reset and
giving the counters an enable changed nothing. The fabric banks are cleared
by ``fabric_rst_n`` directly and were gated in 1.5 already.

3 Tries
=======

The first tries are listed below (area includes the 2,276,308 um2 of the
SRAMs).

======  ==========================================  ======  ======  ==========  =====  ==========
Try     Setting                                     Cells   Gates   Gated bits  Late   Area (um2)
======  ==========================================  ======  ======  ==========  =====  ==========
1.5     8 bits or more a gate                       18,784  34      287         761    2,527,436
t1      30 bits at most a gate, shut in reset       18,864  29      250         761    2,527,918
t3      resets named                                n/a     30      250         761    n/a
t6      clear arcs timed                            19,682  34      287         761    2,531,372
f1      t1 on the patched tree (committed)          18,893  29      250         761    2,527,307
t8      f1 with the reset bound replaced (scratch)  18,957  216     4,088       187    2,496,055
======  ==========================================  ======  ======  ==========  =====  ==========

With 30 bits at most a gate the 37-bit input bank of the listener falls
into small sets. In f1 the core still has 2,027 ungated bits, and in t8 678.

4 Final setting
===============

The setting was changed twice after t8. Commit 7ad8903 put the t8 change into
the synthesis script: ``core_rst_n`` and ``scan_mode`` are timed as core
inputs for synthesis alone, while the layout and the sign-off keep the reset
bound of the functional constraints. It gave the t8 figures.

Two faults of that netlist led to commit dd21f73, which tells synthesis to
put no gate on a register whose clock is already gated in its own module, and
none on the pixel output (``u_idwt.pix_*``) and stream input
(``u_listener.in_*``) registers.

- Synthesis put bank gates on registers already behind a unit's own gate, so
  part of the core tree passed two gates. That made the core tree 0.8 ns
  deeper, against the rule that a new gate takes the place of its bank's leaf
  buffer.
- ``pix_ready`` and ``s_axis_tvalid`` reached inferred gates on the pixel
  output and stream input registers. The project's gate enable check forbids
  both, because ``pix_ready`` must reach no gate and ``s_axis_tvalid`` only the
  listener's own gate.

With both, the registers behind a unit gate keep that gate alone, so the
pixel output and stream input registers stay on their unit's gate as in 1.5.
The gates that synthesis reports for each setting are listed below.

==========  ======  ==========  ======================  =====  ===================
Setting     Gates   Gated bits  Sets under 8 bits       Late   Ungated core bits
==========  ======  ==========  ======================  =====  ===================
f1          29      250         44                      761    2,027
7ad8903     216     4,088       138                     187    678
dd21f73     66      1,391       55                      0      646
==========  ======  ==========  ======================  =====  ===================

In the final netlist none of the 66 gates keeps a multiplexer and no enable is
late or untimed. One gate serves 10 fabric bits of the AHB-Lite address phase,
and the other 65 serve 1,381 core bits. The netlist has 18,871 cells (5,863
registers) and 2,515,708.6 um2 of area with the SRAMs.

5 Register banks
================

``scripts/register_banks.py`` on the final netlist gives the count below.

============  ======  ======  ======  ========
Clock         Banks   Bits    Gated   Ungated
============  ======  ======  ======  ========
core_clk      353     5,183   4,537   646
fabric_clk    42      680     656     24
============  ======  ======  ======  ========

Every ungated bank of both clocks is listed with its reason in
``doc/ungated_banks.csv``, and the script passes against that list. The core
bits by reason are listed below.

====  ============================================================================
Bits  Reason
====  ============================================================================
240   loads every cycle (pacer time and difference pipeline)
184   snapshot bank under its crossing bound into the fabric
75    ``cfg_stream_id`` and ``cfg_active_lines``, whose enable takes the commit
      bank's restart bit through the crossing bound
37    loads every cycle (control state or event pulse)
36    loads every cycle (SRAM request and read pipeline)
32    accepted and foreign fragment counters, among the enable sets under 8 bits
23    fewer than 8 bits share the enable
10    loads every cycle (event inputs of the counters)
8     synchronizer stages
1     ``s_axis_tready``, a port register that keeps the ungated clock
====  ============================================================================

Synthesis keeps the multiplexer of an enable that lies on a path with a
timing exception, which explains the 75 configuration bits. The 55 bits that
synthesis reports in sets under 8 bits are the 23 small pacer bits and two of
the ten event counters. The patch gives every counter its own 16-bit enable,
and the other eight counters got one gate each. Why the accepted and foreign
counters fell among the small sets was not found. The routed netlist of
7ad8903 left four counters ungated (64 bits). The pixel output and stream input registers
are not in the list, since they sit behind their units' own gates.

6 RTL patch
===========

The ten event counters of the register block add a zero in most cycles, so no
enable exists to gate (160 bits, 0.566 mW of register internal power in the
1.5 report). ``eco/pwr_rtl.patch`` writes each counter under its own event
bit, with the same registers, names and values. The patched tree passed the
testbench runs workload, lost, restart, reset_events, core_reset and regs,
and the register unit testbench. Four hand mutants of the new enable were
each killed by both.

=================  =====================  ==================================
Mutant             Unit testbench         Testbench (workload, lost)
=================  =====================  ==================================
enable inverted    fails                  fails, FRAG_COUNT read back wrong
enable stuck 1     fails                  fails, FRAG_COUNT read back wrong
enable stuck 0     fails                  fails, FRAG_COUNT reads 0
neighbour's event  fails                  fails, FRAG_COUNT reads 0
=================  =====================  ==================================

The sign-off's mutant check of the patched RTL then left
``u_regs.event_count[157]`` stuck at 0 (bit 13 of the tenth counter) as a
survivor, because no run of the testbench counts one event 8,192 times. The
register unit testbench of 1.5 does fail on it, since its second count pass
sets bit 13 of every counter, but it counts all ten counters in the same
cycles and reads no value next to a carry.
``tests/unit/regs_counters_tb.sv`` is the test for it. It counts all ten
counters to 0x1FFF and 0x2000, then by a different random pattern for each
counter for 6,000 cycles, then to 0x7FFF, 0x8000, 0xE000, 0xFFFF and across
the wrap, and reads the five count words after each step (45 reads).
``make pwr-unit-counters`` runs it on the patched register block, and it also
passes on the 1.0 and 1.5 register blocks.

Each mutant below is a one-line change to a copy of the patched
``vdec_regs.sv``, run with ``make -f tools/unit.mk regs_counters
REGS_RTL=COPY`` and with the 1.5 register unit testbench.

==============================  ===============================================  ====================
Mutant                          ``regs_counters_tb``                             ``regs_tb`` (1.5)
==============================  ===============================================  ====================
none (patched RTL)              passes, 45 count words                           passes
``event_count[9][13]`` at 0     fails 6 of 45, first at 0x2000: word 0x050 read  fails, 0x050 read
                                0x00002000 for 0x20002000                        0x15685566
counter 9 on counter 8's event  fails 1 of 45 after the random pattern: 0x050    fails, 0x050 read
                                read 0x31723172 for 0x33b23172                   0x00110011
increment of 13 bits only       fails 30 of 45, first after the random pattern   fails
==============================  ===============================================  ====================

7 Estimate
==========

``scripts/gating_estimate.py`` takes each newly gated bank's register
internal power from the 1.5 power report, its load duty from the static
probability of its enable pins in the workload activity (the counters from
their event bits, the configuration from the commit pulses), and a low-duty
1.5 gate as the cost of each gate. A bank that is only partly gated now
counts its gated registers alone, which the script takes from the new
netlist (``--netlist``), and it fails without one. On the final netlist it
was run as below, with the enables of t8.

.. code-block:: sh

   python3 scripts/register_banks.py build/pwr/synth/vdec.v --csv build/pwr/measure/banks_synth.csv
   python3 scripts/gating_estimate.py \
     --power build/signoff/vdec_irq/power/instances.tsv \
     --activity build/signoff/vdec_irq/activity/activity.tcl \
     --banks build/pwr/measure/banks_synth.csv --netlist build/pwr/synth/vdec.v \
     --enable 'u_regs.event_count=u_regs.events?[2-9]?$_DFF_PP0_.Q' \
     --enable 'u_regs.cfg_*=u_regs.commit_ack$_DFF_PP0_.Q:pulses'

It gives 4.07 mW over 60 banks (1,381 bits) against the 4.26 mW that 72 mW
needs. The saving by unit is listed below. The script charges one gate for
every 30 bits of a bank, 94 in all, where synthesis shares 65 among these
banks, so the cost side is about 0.05 mW high.

===============================  =====  =====  ======  ============
Unit                             Banks  Bits   Gates   Saving (mW)
===============================  =====  =====  ======  ============
Pacer                            21     426    30      1.078
Slice buffers                    16     308    24      1.016
Coefficient banks                16     308    24      0.804
Register block, configuration    6      211    11      0.728
Register block, event counters   1      128    5       0.443
Total                            60     1,381  94      4.069
===============================  =====  =====  ======  ============

The largest are the timestamp store (0.695 mW), the event counters
(0.443 mW) and the pending stream ID (0.231 mW). t8 gave 4.18 mW, and the
same run with all ten counters taken as gated gives 4.18 mW again, so the
0.11 mW between them is the two fragment counters that the final netlist
leaves ungated. Leaf nets and a shallower tree are not in the estimate, so the
72 mW goal still rests on them.

8 Checks and open points
========================

The equivalence check proved f1 and t8 against the patched RTL, exit 0.
``register_banks.py`` was seen to fail on a missing netlist, on a clock pin
cut from its driver and on a reason list without ``u_pacer.ptp_now``. Its
list now holds the ungated fabric banks too, and it was seen to fail on the
final list without ``u_regs.irq`` and on the final list against the routed
netlist of the 7ad8903 synthesis, where ``u_regs.event_count`` has 64
ungated bits. That routed netlist, with its gate copies named ``*_tapN``,
is read without fault. The estimate was seen to fail on an unparsed activity
line and on a partly gated bank without ``--netlist``.

Not done: the count of the routed netlist of the final synthesis, which does
not exist yet, the cause of the ungated fragment counters, timing of each
gate's enable against its own clock arrival at ss, and the IHP reference of
the patched tree. The sign-off's mutant check runs the top-level testbench
alone, so the new unit test does not remove the survivor from its count.
