.. ----------------------------------------------------------------------------
.. design_review.rst : review findings against the plan and their state
.. ----------------------------------------------------------------------------

======================
Design review record
======================

1 Scope
=======

The plan was reviewed against the requirements before design work, and a second
set of cases was raised later by reading the plan and requirements. Each finding
below gives the failing case, its severity, the change made, and the bench run
or layout run that covers it. Bench runs are named by their plusargs in the
top-level testbench. A finding is closed when its covering run passes on the
current design; every bench run named here passed at commit a48bdc0.

2 First review
==============

The table below lists the findings of the first review.

====  ===========================================  ========  ==========================================  ============================  ========
No.   Failing case                                 Severity  Change                                      Covered by                    State
====  ===========================================  ========  ==========================================  ============================  ========
1     Vertical blanking brings no timestamps, so   high      Active-lines register, line numbers wrap    ``+test=frames``              closed
      predicted repeats fill it and line 0 is                at the frame, prediction stops at the last
      dropped as stale                                       line, line 0 waits for its own time
2     Past workload timestamps release line 0      high      Release at the later of presentation time   ``+test=workload``            closed
      before any payload arrives                             and end of the previous line
3     One lost fragment leaves slice k held, so    high      A fragment one line after the newer held    ``+test=lost``                closed
      k+2, k+4 and on are lost until the blanking            slice makes an incomplete older slice lost
                                                             at once
4     Fabric reset in mid-commit makes the core    high      Level request and acknowledge, copy on the  ``+test=fabric_reset``        closed
      copy cleared shadows                                   rising edge only, never while the fabric
                                                             is seen in reset
5     A registered ``ahb_hreadyout`` cannot tell   medium    Response from the address phase, one wait   ``+test=regs``,               closed
      a read from IDLE                                       state on reads, ``pix_ready`` drives only   ``+test=backpressure``
                                                             the output register enable
6     First AHB access after a fabric reset is     medium    ``fabric_rst_n`` drives the fabric domain   ``+test=fabric_reset``        closed
      lost behind a reset synchronizer                       directly and is timed as an input
7     A far-future timestamp holds its bank for    medium    Lead-limit and window registers, the        ``+test=timestamps``          closed
      about 67,500 line periods                              prediction replaces such a timestamp
8     Two lanes and a worst-case slice overrun     medium    Bank freed at the release decision, four    ``+test=workload``,           closed
      the decoder's window                                   lanes, sustained slice size from the link,  ``+test=maxslice``, lanes
                                                             other lane counts refused at elaboration    check of release 1.7
9     A bit-granular pointer loop needs about      medium    Nibble pointer, 33-to-1 nibble select,      placed timing at ss, runs/    closed
      10.6 ns against 9 ns                                   sixteen parallel sums selected by b
10    Taps left out of the outline put             medium    Utilization counts cells, taps and macros   floorplan check on the first  closed
      utilization at 45.9%                                                                               placement
====  ===========================================  ========  ==========================================  ============================  ========

3 Second review
===============

The cases below were raised later. The specification settles each, and the
table gives the outcome.

====  ===========================================  ========  ==========================================  ============================  ========
No.   Failing case                                 Severity  Change                                      Covered by                    State
====  ===========================================  ========  ==========================================  ============================  ========
S1    Line 0 lost whole, or its timestamp beyond   high      Line 0 takes its time from a later held     ``+test=frames``,             closed
      the lead limit, so no line is ever                     line's timestamp less the line distance     ``+test=timestamps``
      released again                                         times the period (specification 5.2)
S2    Both slots complete and the next line's      medium    The fragment waits with ``s_axis_tready``   ``+test=stall``               closed
      fragment arrives: drop or stall undefined              low, counted from the newer held line; the
                                                             wait is bounded (specification 4.3)
S3    A wrong starting period with a narrow        high      Period seeded from the first two            ``+test=timestamps``          closed
      window locks the pacer to it                           consecutive timestamps, reacquired after
                                                             four agreeing rejections (specification
                                                             5.2)
S4    The core copies shadow registers that        high      A commit bank loaded once the handshake is  ``+test=regs``,               closed
      software is changing                                   idle; the core copies only the bank, and    ``+test=core_reset``
                                                             a repeat sends it unchanged
S5    A commit takes effect in mid-slice or        medium    Gains taken by the dequantizer at a slice   ``+test=reconfig``            closed
      mid-frame                                              start; stream ID and line count applied
                                                             while the next line is 0
S6    A fabric reset during a commit leaves a      high      The commit bank is not cleared by the       ``+test=fabric_reset``        closed
      mixed configuration in the core                        fabric reset, and the core sees that reset
                                                             through a two-stage synchronizer, so a
                                                             copy is whole or not made
====  ===========================================  ========  ==========================================  ============================  ========

4 Review of the specification
=============================

The specification's changes to the plan (slot rules, presentation time,
decode scheduling, configuration crossing) were reviewed again against the
requirements and the plan, with nothing run. The findings and their outcome
are listed below.

====  ===========================================  ========  ==========================================  ============================  ========
No.   Failing case                                 Severity  Change                                      Covered by                    State
====  ===========================================  ========  ==========================================  ============================  ========
R1    Every timestamp beyond the lead limit (no    high      A timestamp beyond the lead limit is        ``+test=timestamps``          closed
      gPTP lock yet) leaves line 0 without a                 clamped to the lead limit and used when
      time, and the block stops for good                     nothing better exists; every slice must
                                                             carry a timestamp
R2    A pacer that runs ahead of the stream        high      After four lost lines in a row the          ``+test=timestamps``          closed
      turns every fragment stale and never                   prediction is dropped, so the pacer waits
      reacquires                                             for the stream's own times
R3    A duplicate fragment for a decoded line      high      Every release frees any slot that still     pacer unit bench              closed
      reopens a slot that then leaks                         holds its line (specification 5.1)
R4    The period is updated across the vertical    high      Lines A-1 and 0 never form a pair           ``+test=frames``              closed
      blanking
R5    A new stream ID flushes no held slot,        medium    The interface states what a change keeps    ``+test=regs``, pacer unit    closed
      timestamp or period                                    and the sequence that starts a new stream   bench
                                                             cleanly (interface 5.3)
R6    Reset corner cases of the crossing (repeat   medium    The repeat needs a loaded bank; the first   ``+test=core_reset``,         closed
      before any commit, the first snapshot                  snapshot after a reset may set interrupt    ``+test=fabric_reset``
      after a reset)                                         bits, which software clears
R7    Release and latency are not observable at    medium    Release defined at the ports, fill at most  ``+test=workload``            closed
      the ports                                              48 cycles and fixed (specification 5.1)
R8    A frame cut by a core reset                  medium    The next beat after reset starts a frame    ``+test=core_reset``          closed
R9    A repeat frees the bank it is read from      low       A repeat keeps its bank                     ``+test=lost``                closed
R10   A slice whose first fragment trails the      low       The first fragment of a line must come      ``+test=reorder``, listener   closed
      next line's loses its line                             before any of a later line, or the line is  unit bench
                                                             lost (interface 5.1)
R11   Frames of 4 to 7 lines never back-pressure   low       The talker sends no fragment of line L      listener unit bench,          closed
                                                             before line L - A/2 is released, or the     ``+test=frames``,
                                                             line is lost (interface 5.2)                ``+test=regs``
R12   The FIFO figure did not follow from its      low       The wait is given as max(0, d - 2,550)      none, a document change       closed
      condition                                              cycles (specification 4.3)
====  ===========================================  ========  ==========================================  ============================  ========

5 Release 1.1 review
====================

The stream restart of release 1.1 was read against the requirements and the
plan before its RTL was written, and once more in an independent read that
had only the requirements, the plan and the change as specified. Both reads
hunted faults in ordinary operation, at the limits and mode changes, and
against the budgets. The findings and their outcome are listed
below. Findings 11 to 14 came from the first read and were folded into the
plan. Findings 15 to 19 came from the second read.

====  ===========================================  ========  ==========================================  ============================  ========
No.   Failing case                                 Severity  Change                                      Covered by                    State
====  ===========================================  ========  ==========================================  ============================  ========
11    A restart in mid-line under ``pix_ready``    high      The bank of a line released before the      ``+test=restart``, mid-line   closed
      backpressure gives the line's bank to the              restart stays with the inverse transform    and backpressure steps
      decoder, so the rest of the line carries               until its last pair is taken
      new coefficients
12    A new talker at line 300 of 1,080 opens a    medium    Until line 0 opens a slot, fragments of     ``+test=restart``, model      closed
      slot, so lines 0 to 299 go out as zeros and            other lines are dropped as stale            case and mid-frame join
      the stream waits about 292,000 cycles
13    The line before the restart and the new      medium    The line before a restart is never paired   ``+test=restart``, model      closed
      line 0 seed the period, so lines 1 to 3 are            with line 0                                 case and longer period
      replaced and sent late
14    A restart in the cycle after an old line 0   low       The restart clears both slots whatever      ``+test=restart``, slot       closed
      opens a slot is ignored by the rule for a              opens in its cycle or the cycle before      sweep
      free meeting an open
15    A restart cuts line 0's first fragment, a    medium    Only a fragment of line 0 at offset 0 with  model tests,                  closed
      later fragment of line 0 opens a slot that             its timestamp ends the wait, so the stream  ``+test=restart``, stopped
      never completes, line 0 goes out as zeros              starts at the next frame                    talker
      and about 11 lines go out late
16    The ECO method has no mapping from new       medium    The patch keeps every 1.0 cell whose        sign-off ``frozen`` and       closed
      cells to old ones, so unchanged cells and              function is unchanged, replaces only the    ``goals``
      the size of the change are undefined                   cones of changed registers, and the frozen
                                                             table lists the cells it removed
17    New flops get no clock tree or lockup        low       New flops join a leaf of their own clock    sign-off ``clocks`` and       closed
      latch, so skew, hold and chain domains are             that clocks flip-flops and follow a flop    ``slack``, scan shift run
      left to chance                                         of that clock in its chain
18    In frames of 8 lines a restart empties both  low       The interface's lead rule counts the        none, a document change       closed
      banks, so the talker's lead rule stated for            restart with the core reset
      the core reset alone misleads
19    A timestamp of the old stream in flight at   low       Timestamps passed from cycle R - 2 on are   ``+test=restart``, mid-frame  closed
      the restart, and ``PERIOD`` read just after            discarded, and ``PERIOD`` reads 0 from the  join
      ``RESTART_BUSY`` falls, are not defined                second snapshot after the fall
====  ===========================================  ========  ==========================================  ============================  ========

In the bench of release 1.1 the frames case runs inside ``+test=fabric_reset``
with every check of ``+test=frames``, which gave its place to
``+test=restart``, so the findings that name ``+test=frames`` are covered
there in release 1.1.

With the restart, finding R5 of section 4 is closed at its cause: a commit
with ``CTRL.RESTART`` flushes the old stream, and a commit without it behaves
as in release 1.0 (``+test=restart``, plain commit).

6 Release 1.2 review
====================

The SRAM clock gating of release 1.2 was read once against the requirements,
the plan, the memory wrappers of both kits, the macro's model and view, the
memory owners, the constraints and the sign-off's power and clock checks. The
read hunted faults in ordinary operation, at resets and mode changes, and
against the budgets. The findings and their outcome are listed below.

====  ===========================================  ========  ==========================================  ============================  ============
No.   Failing case                                 Severity  Change                                      Covered by                    State
====  ===========================================  ========  ==========================================  ============================  ============
20    The first draft's goal of 55 mW counts all   high      Estimate of 72 + 16.6 d mW (75 to 82 mW),   ``power_mw`` goal of run      closed
      73.3 mW of the SRAMs as clock-pin energy.              goal of 82 mW, which holding port 1's       lp-signoff-1 (76.2 mW), d of
      The sign-off adds the specification's 5 mW             clock low alone does not meet               each macro in the 1.2 ECO
      to each macro, so 40 mW is fixed and a                                                             record
      clock pin is 2.07 mW. With every SRAM clock
      stopped the workload still draws about
      71.5 mW, so the goal can't be met
21    The wrapper has no ``scan_en``, so a gate    low       The RTL ties the test enable low, and the   scan shift through the 1.2    closed
      on ``scan_en`` needs new ports through both            ECO stage joins it to the ``scan_en`` tree  netlist, each gate's test-
      kits' wrappers and their owners and the IHP            as the main flow's scan step does           enable net in the 1.2 ECO
      reference leaves the common tree, while a                                                          record
      test enable left tied low breaks the rule
      for every gate
22    The 1.1 patch script stops at any new cell   low       The ECO stage adds the gates and ties by    ``frozen`` check and size     closed
      that is not a flip-flop, and ``clk0`` needs            its own commands, and the size goals come   goals of run lp-signoff-1
      the new gate as its driver, so no size goal            from the stage's counts
      can be derived from the patch
====  ===========================================  ========  ==========================================  ============================  ============

The same read found the gate's enable sound against the macro's sampling
edge, with a request in cycle k clocking the macro at the edge that starts
cycle k+2 and its data captured at the edge after it. It left two points
unconfirmed. Hold at the macro pins at ff had no per-pin figure. The ECO
stage now records it for each macro, +0.154 ns at the worst with no delay
cell (run gating-2), and the hold check of run lp-signoff-1 passed. The
macro's state with a stopped clock is not defined by its view or model, so it
stays unconfirmed, and *flatbill-vdec integration notes*, section 8, lists it
as an assumption.

7 Release 1.3 review
====================

The 90 MHz grade of release 1.3 was read once against the requirements, the
plan, the constraints, the floorplan and tree stages, the bench's clock and
gPTP generation, and the records of the first placement, the tree depth
study and the 1.2 ECO. The read hunted faults in ordinary operation, at mode
changes and against the budgets at 11.111 ns. The findings and their outcome
are listed below, with the runs of *90 MHz grade of release 1.3*.

====  ===========================================  ========  ==========================================  ============================  ============
No.   Failing case                                 Severity  Change                                      Covered by                    State
====  ===========================================  ========  ==========================================  ============================  ============
23    The floorplan stage sizes the core from the  high      The floorplan, pin and power stages take    ``frozen`` check and          closed
      netlist's cell area, so a few percent more             the die, rows, macro places and pins from   ``die_area_um2`` goal of run
      area at 90 MHz moves the core by a row step            the 1.0 final layout                        f90-signoff-3, macro places
      (a die of about 6.09 mm2) and places the                                                           against 1.2's, abstract
      pins afresh                                                                                        against 1.2's
24    ``pix_ready`` is not registered and took     high      Closed physically: output stage at the      placed bars of run f90-1      closed
      about 4.2 ns inside the block in 1.0, 0.2              east pins, no inferred clock gate on        (+1.912 and +2.099 ns), the
      ns more than the 4.0 ns left at 11.111 ns;             ``pix_ready``, placed slack a go or no-go   enable-cone check, setup of
      ``s_axis_tvalid`` feeds the listener's                 figure                                      run f90-signoff-3
      gate enable, whose check closes early
25    The pointer loop's endpoint takes about 1.7  medium    Budget restated, placed slack at least      placed bar of run f90-1       closed
      ns, so the loop must arrive within about               +0.4 ns before the tree                     (+1.438 ns), setup of run
      9.4 ns, which the first placement missed                                                           f90-signoff-3
      by 0.3 ns
26    Timing shift alone leaves the ``scan_en``    medium    The shift mode stays as in 1.0, capture     shift-mode timing of run      closed
      tree and the reset bypass timed in no mode             timed in phase; hold buffers counted        f90-signoff-3, hold-buffer
      and saves few of 2,065 hold buffers                                                                count in the grade's record
27    The chip is said to swap the grades without  low       The abstract is the same, the timing views  clock figures of run          closed
      change, but it balances its interface                  and mean port-register arrival are the      f90-signoff-3 in the
      registers to the block's mean arrival,                 grade's own                                 integration notes, section
      which a fresh tree moves                                                                           10
====  ===========================================  ========  ==========================================  ============================  ============

The same read left three points unconfirmed. Whether synthesis at 90 MHz
closes the near-critical 1.0 paths is settled by the placed groups of run
f90-1, the worst at +0.788 ns in the pacer. The gating slack from
``s_axis_tvalid`` is +1.809 ns on the routed design (run f90-4). The trace
script's period is now passed and checked in every run's log.

8 Release 1.4 review
====================

The spare cells and the metal-only ECO stage of release 1.4 were read once
against the requirements, the plan, the 1.1 and 1.2 ECO stages and their
records, the finish stage, the 1.2 sign-off configuration, the scan checks
and the constraints. The read hunted faults in ordinary operation, at limits
and mode changes, and against the budgets, with delays from the kit's ff
Liberty at light load. The findings and their outcome are listed below,
with the runs of *Spare cells and the metal-only ECO stage of release 1.4*.

====  ===========================================  ========  ==========================================  ============================  ============
No.   Failing case                                 Severity  Change                                      Covered by                    State
====  ===========================================  ========  ==========================================  ============================  ============
28    A new ``fabric_clk`` bit (0.6 ns of hold     high      Delay cells in every group, three in a      hold at ff in both modes of   closed
      uncertainty) needs about 0.35 ns of added              group that serves fabric registers; hold    run sp-trial-signoff-1, two
      delay at ff on each new hop, which a group             on new hops is met with them                delay cells on the clone's
      of one buf_4 and two inverters cannot give                                                         scan hop in the trial record
29    A used flop on the nearest leaf loads only   high      A clkbuf_4 in each group, fed from the net  the trial's clone behind its  closed
      when that leaf's gate opens, and the extra             that feeds the leaf buffer of the chosen    bit's own gate, the stage's
      load raises the leaf's slew and moves its              gate, whose enable covers the load; the     gate check (seen to fail on
      other sinks                                            stage checks each used flop's gate          a clone fed from another
                                                                                                         gate), the equivalence and
                                                                                                         clock slew of run
                                                                                                         sp-trial-signoff-1
30    The floorplan check counts every flop with   medium    Spares left out by their prefix and         floorplan and scan shift      closed
      an SCD pin, so spare flops fail the base,              counted once chained; a stitch that leaves  checks of runs sp-signoff-2
      and a fabric stitch leaves chain 3 two                 the chains two apart moves boundary flops   and sp-trial-signoff-1
      flops longer than chains 0 and 1                       between neighbouring chains, with the
                                                             chain list written again
31    The router moves neighbours and clock        medium    Untouched nets held as special wiring in a  the trial's record of nets    closed
      trunks too, which a metal-only change                  scratch session, the changed nets routed    and layers, the stage's
      cannot repair, and every layer would change            and spliced in, and the stage fails on any  comparison seen to fail on a
      for a two-net fix                                      change to an untouched net                  base with one point moved
32    A trial on a core register with an inverter  medium    The trial clones a fabric bit under its     run sp-trial-signoff-1, scan  closed
      pair passes every sign-off item while the              own gate, needs hold delay on a new hop     shift through all four
      first real register-block change would                 and stitches the clone into chain 3 with    chains, floorplan and scan
      meet findings 28 to 30                                 the moves                                   check, hold at ff
====  ===========================================  ========  ==========================================  ============================  ============

The same read left four points unconfirmed. The 150 um rule alone needs 49
groups on the real layout, and the 120 um rule in the register block and
the control units raises that to 58 (run sp-base-4). Both equivalence checks
accept the unmatched spare registers: the sign-off's comparison with the RTL
and the project's proof against the 1.2 synthesis pass on the base. The
register block's hold padding sits on the scan and commit-copy branch of
each shadow bit, behind one delay cell, while the read-mux load hangs on the
flop's output directly. The router's antenna check and the sign-off's found
no violation on the trial's new nets.

9 Release 1.5 review
====================

The plan of release 1.5 (*flatbill-vdec specification*, section 12) was read
once against the requirements, the plan, the register block's RTL, the
interface's status rules, the metal-only stage and its gate check, the trial
change, the 1.4 sign-off configurations and the 1.4 final netlist and DEF.
The read hunted faults in ordinary operation, at resets and mode changes,
and against the budgets, with delays from the kit's ff Liberty at light
load. The findings and their outcome are listed below, with the runs of
*Metal-only change of release 1.5* and *Surviving mutants and their tests*.

====  ===========================================  ========  ==========================================  ============================  ============
No.   Failing case                                 Severity  Change                                      Covered by                    State
====  ===========================================  ========  ==========================================  ============================  ============
33    ``counts_valid`` built from an o21ai or      medium    The RTL patch and the change build          the stage's gate check on     closed
      a21oi on an ungated branch fails the                   ``counts_valid`` with the group's mux,      run irq-1 (seen to fail with
      stage's gate check, which wants a mux                  holding on its own (delayed) output, the    the clock buffer fed from a
      holding the flop's state, and the change's             select from a nor2 of ``snapshot_copy``     leaf), the routed netlist
      ``flop`` line must name a register of the              and the inverted ``core_running``;          proved against the patched
      base netlist                                           ``snapshot_copied`` keeps a nand2 and an    synthesis in run
                                                             inverter; the ``flop`` line names           irq-signoff-1
                                                             ``snapshot_copied``, on the ungated leaf
34    With a commit bank loaded and                low       ``COMMIT_DONE`` keeps its rule, since the   ``+test=reset_events`` and    closed
      ``IRQ_ENABLE`` bit 3 set, a core reset                 repeat is a real commit; the plan, the      the register unit bench: a
      alone repeats the commit and sets                      specification and the interface say so,     core reset alone with
      ``COMMIT_DONE``, so ``irq`` rises with no              and the clear-after-reset rule stays for    ``COMMITTED`` set leaves
      software action                                        that bit                                    ``IRQ_STATUS`` at exactly 8
====  ===========================================  ========  ==========================================  ============================  ============

The same read left four points unconfirmed. The router routes a branch
alone onto a net's kept wiring once that wiring is FIXED and the branch has
a guide (run branch-4). Hold at ff with the spare clock buffer's earlier
clock is met with one delay cell on every hop, at +0.287 ns or more in the
stage's timing. The abstract against release 1.4's, and the mask list with
li1 and mcon, are given with the sign-off of release 1.5.

10 Release 1.6 review
=====================

The plan of release 1.6 (*flatbill-vdec specification*, section 13) was read
once against the requirements, the plan, the locked ``vdec_pwr`` limits, the
released specification and integration notes, the clock-tree, gating and
90 MHz records, the tree stage and its settings, and the register block's
RTL, with gate delays from the kit's ss Liberty. The findings and their
outcome on layout pwr-4 are listed below, with the runs of *Core trunk of
release 1.6* and *Clock gating of release 1.6*. Clock figures are those of
``scripts/clock_figures.tcl`` with the sign-off's parasitics.

====  ===========================================  ========  ==========================================  ============================  ============
No.   Failing case                                 Severity  Change                                      Covered by                    State
====  ===========================================  ========  ==========================================  ============================  ============
35    A bank gate under each unit gate and a       high      No synthesis gate stands behind a unit      the tree record against the   open: skew
      tighter tree put the deepest paths near                gate; the builder builds below every gate   routed figures at ss: core    0.791 ns
      3.9 to 4.5 ns and the gated banks 0.4 to               from the planned trunk; early branches      insertion 3.200 to 3.990 ns,  against 0.55
      0.6 ns after their neighbours                          are padded; targets 4.0 ns and 0.55 ns      skew 0.791 ns (pwr-4)
36    The core tree at 3.0 ns against the          medium    A fixed delay at the fabric root puts the   core minus fabric mean        open: 1,905
      fabric tree's 2.9 to 3.6 ns brings 190 to              core mean after the fabric mean; hold       +0.784 ns at ss, +0.287 ns    hold cells
      380 hold cells back on core-to-fabric                  cells counted by class, 1,800 or fewer      at ff; 47 hold cells core to  against 1,800
      paths in shift mode                                                                                fabric, 1,905 in all
37    The goal rests on the leaf nets and the      low       Saving estimated bank by bank from load     the gating record's           see sign-off
      shallower tree, since the gross saving is              duty; the event counters get an increment   estimate (4.07 mW) against
      4.6 mW against 4.26 mW                                 enable by RTL patch                         the sign-off's power
38    With an RTL patch the IHP reference has      low       The IHP reference is synthesized again      ``make pwr-ihp-timing``       closed
      gates that were traced but never timed at              from the patched tree, timed and traced     (+1.582 ns at slow, 1.08 V,
      slow, 1.08 V, 125 C                                                                                125 C) and the traces of
                                                                                                         ``make pwr-trace``
====  ===========================================  ========  ==========================================  ============================  ============
