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
reach.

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

The exception is not changed here. The decision rests with the lead, and the
try in section 3 shows what it is worth. The snapshot bank stays ungated even
then, because its paths into the fabric carry the crossing bound.

3 Tries
=======

The tries are listed below (area includes the 2,276,308 um2 of the SRAMs).

======  ==========================================  ======  ======  ==========  =====  ==========
Try     Setting                                     Cells   Gates   Gated bits  Late   Area (um2)
======  ==========================================  ======  ======  ==========  =====  ==========
1.5     ``-min_bits 8``                             18,784  34      287         761    2,527,436
t1      ``-max_bits 30 -shut_in_reset``             18,864  29      250         761    2,527,918
t3      resets named                                n/a     30      250         761    n/a
t6      clear arcs timed                            19,682  34      287         761    2,531,372
f1      t1 on the patched tree (committed)          18,893  29      250         761    2,527,307
t8      f1 with the reset bound replaced (scratch)  18,957  216     4,088       187    2,496,055
======  ==========================================  ======  ======  ==========  =====  ==========

With ``-max_bits 30`` the 37-bit input bank of the listener falls into small
sets. In f1 the core still has 2,027 ungated bits, and in t8 678.

4 RTL patch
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

5 Estimate
==========

``scripts/gating_estimate.py`` takes each newly gated bank's register
internal power from the 1.5 power report, its load duty from the static
probability of its enable pins in the workload activity (the counters from
their event bits, the configuration from the commit pulses), and a low-duty
1.5 gate as the cost of each gate. On t8 it gives 4.18 mW over 60 banks
against the 4.26 mW that 72 mW needs, led by the timestamp store (0.70 mW),
the event counters (0.55 mW) and the pending stream ID (0.23 mW). Leaf nets
and a shallower tree are not in it. On f1 it fails, since no bank is newly
gated.

6 Checks and open points
========================

The equivalence check proved f1 and t8 against the patched RTL, exit 0.
``register_banks.py`` was seen to fail on a missing netlist, on a clock pin
cut from its driver and on a reason list without ``u_pacer.ptp_now``. The
estimate was seen to fail on an unparsed activity line. Not done: a try
between t1 and t8 without ``-max_bits``, timing of each gate's enable against
its own clock arrival at ss, the IHP reference of the patched tree, and any
layout.
