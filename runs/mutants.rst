.. ----------------------------------------------------------------------------
.. mutants.rst : surviving mutants and the tests added for them
.. ----------------------------------------------------------------------------

==================================
Surviving mutants and their tests
==================================

1 Run
=====

The mutant check was run on the RTL and testbench of commit 1ad4185 with::

    signoff run signoff/vdec.toml --only mutants --out build/mutants_m0

It passed its bars with 27 of 30 mutants caught over all modules and 16 of 20
in control logic, and one control mutant was proved equivalent and replaced.
Seven survived, as the report lists::

    note: survivor 11 (all): rtl/sync_2ff.sv:17: u_regs.u_fabric_reset_core.q stuck at 1
    note: survivor 23 (all): rtl/vdec_regs.sv:511: bit 13 of 'event_count[index] + 16'(events[index])' stuck at 0
    note: survivor 28 (all): rtl/vdec_listener.sv:487: bit 4 of a constant inverted in 'unit < unit_end'
    note: survivor 91 (control): rtl/vdec_pacer.sv:159: bit 1 of a constant inverted as the condition of
          'ts_clamped[{1'b1, dec_bank}] <= ts_clamped[{1'b0, dec_slot}]'
    note: survivor 93 (control): rtl/vdec_regs.sv:503: u_regs.event_count[157] stuck at 0
    note: survivor 105 (control): rtl/vdec_listener.sv:390: u_listener.word_addr[0] stuck at 1
    note: survivor 106 (control): rtl/vdec_pacer.sv:456: u_pacer.candidate_hold stuck at 1 (the register
          candidate_agrees)

The mutants are simulated from all ones, so a register without reset starts
at 1.

2 Causes and tests
==================

Four survivors change the port behaviour only under a condition that no run
produced. Each got a test, listed below with the behaviour that it shows.

=========  ==========================================  =============================================
Mutant     Behaviour at the ports                      Test added
=========  ==========================================  =============================================
28         The loop constant 25 becomes 9, so every    ``lost``: line 3 is a 26-unit slice whose
           merged fragment that ends at units 10 to    last fragment holds only unit 25 and never
           25 also marks unit 25 as arrived. A slice   arrives. The mutant decodes line 3 instead of
           missing only unit 25 is then complete and   repeating line 2.
           decoded instead of lost.
91         A decode that ends from slot 0 copies       ``timestamps``: line 0 of frame 2 has a
           slot 0's clamped flag over slot 1's, so a   clamped timestamp and opens slot 1 while
           line in slot 1 loses its clamped time and   line 9 still waits in slot 0 for a bank.
           waits for a later line's timestamp.         The mutant releases it about 180 cycles late.
105        In a cycle with no decision and no write    ``backpressure``: the stream source leaves
           the slice write address is forced odd, so   about one cycle in four without a beat. The
           an idle cycle inside a fragment shifts      mutant fails on the first pair of line 0.
           its words by one. The source never left
           one.
106        ``candidate_agrees`` never loads and keeps  ``timestamps``: lines 4 to 8 of frame 2 run
           its start value. At 1, a replaced run       late with spacings of 16,000, 19,000, 17,500
           whose third spacing disagrees still         and 16,500 ns. The mutant takes line 7 at
           counts to three and takes the fourth        its own time, about 940 cycles late.
           timestamp. At 0, no run reaches four.
=========  ==========================================  =============================================

The second polarity of 106 is already caught by the reacquire run of frame 0
in ``timestamps``. For 91 the generator now checks the slot of the named
fragments at all five latency settings, because the slot that a line takes
depends on whether the line before it has finished decoding. The ``lost`` case
now has 23 frames and counts 22 fragments accepted, and ``timestamps`` counts
eight replaced timestamps.

3 Run after
===========

The check was repeated on the new cases and testbench (``--out
build/mutants_M``), and ``signoff run signoff/vdec.toml --only
lock,design,bench,coverage --out build/bench_M`` passed with line coverage
of 99.6% and branch coverage of 99.2%. The twelve runs take 4.5 s in the
simulator. The results are listed below.

===============================  ==========  ==========
Figure                           Before      After
===============================  ==========  ==========
Caught over all modules          27 of 30    28 of 30
Caught in control logic          16 of 20    19 of 20
Survivors                        7           3
New survivors                                none
===============================  ==========  ==========

Mutant 28 is now caught by ``lost``, 91 and 106 by ``timestamps``, and 105 by
``backpressure``.

4 Survivors that stay
=====================

Mutants 23 and 93 hold bit 13 of the replaced-timestamp count in
``TS_COUNT`` (bits 31:16) at 0. The count moves once for each released line,
and a line takes at least 960 cycles of output, so bit 13 needs 8,192 lines
and over 7.8 million cycles. That is about 90 s in the simulator for one run,
which the 40-s limit on all runs together does not allow.

Mutant 11 holds the core's synchronized view of the fabric reset high, which
only removes the fabric-reset term from the commit copy. The fabric reset
clears the commit request asynchronously, and the request and the reset reach
the core through synchronizers of equal depth on the same clock. Whenever the
core's request stage samples 1, the reset was high at that edge and the reset
stage samples 1 too. Without metastability the core never sees the request
rise while it sees the fabric in reset, so no input sequence shows the mutant.
Where the synchronizers resolve differently in silicon, the mutant copies the
commit bank, which has no reset and holds still during the fabric reset. The
outcome is then a whole copy, which the ordering rule for a fabric reset with a
commit in flight allows (*flatbill-vdec interface*, section 4). The
equivalence proof for it did not finish in its time limit.

5 Gate level and what was not run
=================================

The new cases and testbench were also run on the existing synthesized and
final netlists with ``signoff run signoff/vdec.toml --only gatesim --out
build/gatesim_M``, which passed all 24 items in 84 s::

    PASS  gatesim      24 of 24 items passed, 84 s

Those netlists were not rebuilt for this run. No other check of the sign-off
was run here.

6 Unit test of the event counters
=================================

Mutants 23 and 93 are now caught by a unit test. The RTL has moved since
section 1, and they now sit at lines 522 and 514 of ``rtl/vdec_regs.sv``. The
register testbench (``tests/unit/regs_tb.sv``) reads every bit of each of the
ten 16-bit counters once as 1 and once as 0 through the snapshot registers, at
the small counts plus 16'h5555 and then at their complements. That takes about
44,000 core cycles in the unit, where the top level needs 8,192 released lines.

Each mutant was applied by hand to a copy of ``rtl/vdec_regs.sv`` under
``build/unit/mutant/``. For 23 the sum at line 522 is masked with
``16'hDFFF`` for every counter, and for 93 the line ``event_count[9][13] <=
1'b0`` follows the loop, so that the bit is held at 0. The testbench was run
against each copy and against the real file, as committed in 1a679cf and as
changed here, with::

    git show 1a679cf:tests/unit/regs_tb.sv > build/unit/mutant/regs_tb_old.sv
    make -f tools/unit.mk UNIT_DIR=build/unit/mutant/new_23 REGS_RTL=build/unit/mutant/vdec_regs_23.sv regs
    make -f tools/unit.mk UNIT_DIR=build/unit/mutant/new_93 REGS_RTL=build/unit/mutant/vdec_regs_93.sv regs
    make -f tools/unit.mk UNIT_DIR=build/unit/mutant/new_real regs
    make -f tools/unit.mk UNIT_DIR=build/unit/mutant/old_23 REGS_TB=build/unit/mutant/regs_tb_old.sv \
      REGS_RTL=build/unit/mutant/vdec_regs_23.sv regs

and the same for ``old_93`` and ``old_real``. The new testbench fails both
mutants at the first read near 16'h5555::

    FAIL 1194800.0 ns: read 0x040 gave 0x15581556, expected 0x55585556 under mask 0xffffffff
    regs_tb: 11 checks failed
    FAIL 1194960.0 ns: read 0x050 gave 0x15685566, expected 0x55685566 under mask 0xffffffff
    regs_tb: 2 checks failed

Mutant 23 fails every count word, and 93 only the word that holds counter 9
(``TS_COUNT``). The results are listed below.

=====================  ====================  ==========================
RTL                    Testbench 1a679cf     Testbench after
=====================  ====================  ==========================
``rtl/vdec_regs.sv``   pass                  pass
Mutant 23              pass                  FAIL, 11 checks
Mutant 93              pass                  FAIL, 2 checks
Simulated time         913 us                1,497 us
=====================  ====================  ==========================

Each run takes 0.2 s or less in the simulator, and ``make unit`` runs all six
unit testbench builds in about 1 s. The sign-off mutant check was not run again.
It runs only the top-level testbench and extra benches of the same top, so it
will still list 23 and 93 as survivors. Its bars allow for survivors in long
counters.

7 Release 1.1
=============

The sign-off mutant check of the ECO configuration draws over the patched
RTL and runs the patched testbench with its restart run (run eco-signoff-7).
Three survivors are of the kinds that section 4 explains (the fabric reset
synchronizer stuck at 1 as mutant 11, and bit 13 of an event counter as
mutants 24 and 92). Two are new and sit in the pacer's guard against a
timestamp of the old stream that is still in flight at a restart.

==========  ===============================================  ===============================================
Mutant      Change                                           Why no run sees it
==========  ===============================================  ===============================================
95          ``~restart_delayed`` stuck at 1 in the           A timestamp that reaches the store in cycle
            timestamp store                                  R + 1 lands in a slot entry that the restart
                                                             has left without a line. The entry is cleared
                                                             again when the slot is next opened, so no
                                                             release ever reads it
104         ``restart_delayed`` loses its reset              The register only matters in the cycle after a
                                                             restart, and a core reset leaves no timestamp
                                                             in flight
==========  ===============================================  ===============================================

Both show that the guard repeats what the slot opening already does, so it
can change no output. No test can catch them, and the design was left as it
is. The bars are met with them (sign-off run of the ECO, ``mutants``).

8 Release 1.2
=============

The sign-off mutant check of the ``vdec_lp`` configuration draws over the
RTL with the gating patch and runs the 1.1 testbench unchanged (runs
lp-function-1 and lp-signoff-1). It gave the same 28 of 30 and 17 of 20 as
release 1.1, with the same five survivors (11, 24, 92, 95 and 104, explained
in sections 4 and 7). None of the drawn mutants falls in the memory
wrapper's gate.

A gate left enabled, or enabled by the request of the wrong cycle, changes
power only, so no port of ``vdec`` can show it. The unit testbench
``tests/unit/sram_gating_tb.sv`` counts the rising edges of each macro's
``clk0`` against the registered requests and was run on copies of the
wrapper with one line changed. Each copy failed, and the 1.2 wrapper passed
(``make lp-unit``, 2,458 requests, 2,454 edges, 0.1 s).

==========================================  ===================================================
Copy of the wrapper                         First failure
==========================================  ===================================================
gate enable tied to 1                       ``1 clk0 rising edges, expected 0 (no registered
                                            request of cycle 2)``, 4,233 edges against 2,454
gate enable on ``req`` in place of          ``1 clk0 rising edges, expected 0``, then a read of
``req_q``                                   the last request of a burst returns the old word
release 1.1 wrapper, both clocks running    ``clk1 rose`` and the edge count of the first case
capture one cycle early                     ``read of cycle 1047 at word 511 gave 244f5d88,
                                            expected 1401111a``
byte mask tied to 4'hf                      ``read of cycle 1237 at word 456 gave a919f440,
                                            expected bf55a3bd``
``req_q`` reset made synchronous            an edge in the cycle after a core reset
==========================================  ===================================================

9 Release 1.5
=============

The sign-off mutant check of the ``vdec_irq`` configuration draws over the
RTL with the register patch and runs the patched testbench (``make
irq-function``, commit 9a6d5a6). It passed with the same 28 of 30 and 17 of
20 as releases 1.1 and 1.2 and the same five survivors (11, 24, 92, 95 and
104, explained in sections 4 and 7)::

    PASS  bench        16 of 16 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 216 s

None of the 50 drawn mutants lies in the new logic (``counts_valid``,
``counts_load`` and the new term of ``snapshot_copied``). The nearest, 97,
inverts ``snapshot_ack`` in the same process and is caught by ``reorder``.
The bench list holds twelve runs at most, so ``reset_events``, which makes the
steps of ``regs`` first, takes the place of ``regs`` in it. The twelve runs
take 16.8 s in the simulator, 5.4 s of it in ``reset_events``.

The new logic was therefore mutated by hand, one line at a time in a copy of
the patched ``vdec_regs.sv`` under ``build/mutants15/``. Each copy was run in
``reset_events`` and in the register unit testbench of the patched tree. The
mutants and the first failure of each are listed below.

===  =============================================  ==================================  ==================================
No.  Change                                         ``reset_events``                    ``regs_tb``
===  =============================================  ==================================  ==================================
1    ``snapshot_copied`` takes ``snapshot_copy``    first core reset: ``IRQ_STATUS``    first fabric reset: ``irq`` high
     alone, as in release 1.4                       reads ``f``, expected ``8``         before any second copy
2    ``counts_load`` without ``!core_running``,     first core reset, as 1              first core reset: ``IRQ_STATUS``
     so a core reset never clears ``counts_valid``                                      reads ``f``, expected ``8``
3    ``counts_valid`` loads 1 in place of           first core reset, as 1              first core reset, as 2
     ``core_running``
4    ``counts_valid`` loads ``core_running`` in     first core reset, as 1              first fabric reset, as 1
     every cycle and holds nothing
5    the fabric reset sets ``counts_valid``         first fabric reset: ``irq`` high    first fabric reset, as 1
                                                    under bits 0 and 1
6    ``counts_valid`` has no fabric reset (starts   first fabric reset, as 5            first fabric reset, as 1
     at 1, as the sign-off's mutants do)
7    ``snapshot_copied`` takes ``!counts_valid``    first events of ``regs``:           first counter events:
                                                    ``IRQ_STATUS`` reads 0, expected 7  ``IRQ_STATUS`` reads 8, expected 7
8    ``counts_load`` takes ``core_running``, not    first core reset, as 1              first fabric reset, as 1
     its inverse
9    ``counts_valid`` loads 0 in place of           first events of ``regs``, as 7      first counter events, as 7
     ``core_running``
===  =============================================  ==================================  ==================================

Every mutant is killed by both benches, so no test was added for them.
Mutants 7 and 9 set no event bit once the first snapshot after the power-on
reset has been copied, and fail the earlier interrupt checks of both benches. The others fail at the first reset
of the new steps: the core resets come first in ``reset_events``, the fabric
resets in ``regs_tb``. The release 1.4 register block (the tree without the
register patch) fails both in the same places as mutant 1::

    BENCH FAIL reset_events: read of 0x00c returned 0000000f, expected 00000008 under mask ffffffff (cycle 131166)
    FAIL 1498220.0 ns: irq high with only a first snapshot since the reset
    regs_tb: 168 checks failed

The runs were made with the commands below, for ``M`` from 1 to 9, then with
``REGS_RTL`` set to the patched file, which passed both, and to the 1.4 file,
which failed both::

    make irq-src
    mkdir -p build/mutants15/tree14 && cp -r build/irq/src/rtl build/mutants15/tree14/
    patch -R -p1 -d build/mutants15/tree14 < eco/irq_rtl.patch
    S=build/irq/src
    FILES="$S/rtl/sync_2ff.sv $S/rtl/reset_sync.sv $S/rtl/sky130/clock_gate.sv $S/rtl/sky130/sram_512x32.sv \
      $S/rtl/vdec_listener.sv $S/rtl/vdec_slice_buffer.sv $S/rtl/vdec_unpacker.sv $S/rtl/vdec_dequant.sv \
      $S/rtl/vdec_coef_bank.sv $S/rtl/vdec_lift53.sv $S/rtl/vdec_idwt.sv $S/rtl/vdec_pacer.sv \$(REGS_RTL) \
      $S/rtl/vdec.sv -v tb/models/sky130_fd_sc_hd__sdlclkp_1.v -v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
      $S/tb/vdec_tb_pkg.sv $S/tb/vdec_tb_monitor.sv $S/tb/vdec_tb.sv"
    make -f tools/unit.mk UNITS=reset_events reset_events UNIT_DIR=build/mutants15/mM \
      REGS_RTL=build/mutants15/vdec_regs_mM.sv reset_events_ARGS="--top vdec_tb +test=reset_events" \
      reset_events_FILES="$FILES" reset_events_PASS='^BENCH PASS$$'
    make -f tools/unit.mk regs REGS_TB=$S/tests/unit/regs_tb.sv REGS_RTL=build/mutants15/vdec_regs_mM.sv \
      UNIT_DIR=build/mutants15/mM

Each top-level run takes 2 to 4 s in the simulator with its build, and each
unit run 0.4 s. The patched block passes ``reset_events`` in 3.8 s, and
``make irq-unit`` in 0.4 s.

The point in the snapshot handshake at which each reset falls is not seen at
the ports, so it was read once from the register block's handshake and counts
by a probe that was compiled beside the testbench and is not kept. The resets
of ``reset_events`` met the handshake as listed below.

===============================================  =========  ===========
Reset                                            Core (16)  Fabric (16)
===============================================  =========  ===========
snapshot in flight (request up, no acknowledge)  3          7
dropped fragment counted and not yet copied      9          7
snapshot in flight that carries the fragment     3          4
===============================================  =========  ===========

The unit testbench counts the same cases itself and fails without them. It
gave 12 fabric resets with a snapshot in flight, 27 with the fragment not yet
copied and 4 whose first copy still came before the fragment, which the copy
after it then reported, and 6 and 15 of the core resets. The case in which the
snapshot in flight at a fabric reset predates the fragment did not occur in
``reset_events`` in this build, which checks it by reading ``FAULT_COUNT``.
In both testbenches the first copy after a fabric reset was made at the third
fabric edge after the release at the earliest, because the request passes a
two-stage synchronizer that the fabric reset clears, so no copy in the first
cycle after the fabric reset was seen. The reference model keeps no status
registers or snapshots and was not changed. No layout or gate-level run was
made here.
