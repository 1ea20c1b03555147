.. ----------------------------------------------------------------------------
.. ci_split.rst : CI split from the checks on routed databases
.. ----------------------------------------------------------------------------

=============================
CI and the release checks
=============================

1 Checks
========

CI runs ``make ci`` (``scripts/check_all.sh``) through ``.ci/run`` on a clean
clone at every landing, with eight threads, and aims at 20 minutes. It holds
the base design to the function checks with coverage and mutants, the flow
through placement with its proof against the RTL, the early sign-off checks and
the floorplan and scan check, and runs the project's own checks that need no
routed database. ``make release-checks`` (``scripts/release_checks.sh``) runs
before each release and holds every check that needs a routed or ECO database
of a release. It builds those databases itself, from synthesis of release 1.0
on. Both scripts count passed and failed steps, go on after a failed step and
exit with 1 if any step failed.

2 Cause
=======

``.ci/run`` took 3,048 s in a clean clone of release 1.4 (commit 4281297, 29
passed). Every landing routed release 1.0 again, laid out the 1.1 and 1.2 ECOs
on it, placed the spare base of 1.4 and ran the metal-only trial on that, and
placed the 90 MHz grade again, in order to run early, scan, spare and trial
checks on those databases. These eight steps took 1,848 s. The function checks
of the three released patches took another 590 s with coverage and mutants,
although their RTL, patches and benches are frozen.

3 Split
=======

Every step that needs a routed or ECO database of a release moved to
``make release-checks``. The grade's placement and placed timing moved with
them, although they stop before the clock tree, because the grade's floorplan
is read from the 1.0 final DEF. In a clean clone they would route release 1.0
first, which the 1.1 ECO step of the release checks shows at 789 s with its
ECO and early checks.

The patches of releases 1.1, 1.2 and 1.3 run their bench in CI with
``--only lock,design,bench`` (``RELEASED_FUNCTION=lock,design,bench``), and
their coverage and mutants run in the release checks. Their RTL, patches and
benches are released and frozen, and a later change of the bench is made as a
patch in ``eco/`` on a copy, so their coverage and mutant results change only
with a file that they share with later releases (the models in
``tb/models``, the SRAM views) or with the sign-off command. A landing that
breaks such a file fails their bench in CI, and one that only weakens the
bench is caught by the release checks. Coverage and mutants add about 110 to 135 s to each
patch's step (151 to 183 s in the release checks against 43 to 51 s for the
bench alone in CI), so keeping them would have brought CI to about 1,340 s.
Release 1.5, which is still open, keeps coverage and mutants in CI.

The 1.1 IHP reference timing stays in CI. It needs no routed database, the
1.1 IHP netlist is the reference of every later release, and it took 72 s.
The function checks, register unit testbench and synthesis proof of release
1.5 (``make irq-function irq-unit irq-equiv``) are new in CI. The release
checks run them again as their last group, release 1.5, where the checks of
the 1.5 metal-only stage will be added.

4 CI
====

``.ci/run`` passed in a clean clone of commit 7f3fb99 with an empty home
folder and the build folder a link to an empty cache, with status 0 in 991 s.

::

  24 passed, 0 failed
  .ci/run exit 0 after 991 s

The steps are listed below with their times, against the run on 4281297. A
step's time holds whatever it built first, so the early steps of the earlier
run look short where a later step rebuilt what they share.

===============================================  ===========  ===========
Step                                             4281297 (s)  7f3fb99 (s)
===============================================  ===========  ===========
reference model tests                            4            5
test cases up to date                            4            4
unit testbenches                                 1            2
sign-off function checks                         97           111
flow through placement                           52           45
equivalence to RTL                               14           12
sign-off early checks                            158          203
floorplan and scan targets                       1            1
scan shift through every chain                   3            4
four-state outputs after reset                   1            1
IHP reference timing                             57           66
IHP and sky130 pixel traces                      6            8
restart patch, function checks                   155          43
restart patch, equivalence to RTL                73           66
restart patch, ECO layout and early checks       840          moved
restart patch, IHP reference timing              92           72
gating patch, function checks                    254          51
gating patch, unit testbench                     1            0
gating patch, IHP tree unchanged                 0            0
gating patch, equivalence to RTL                 46           37
gating patch, ECO layout and early checks        345          moved
90 MHz grade, function checks                    181          47
90 MHz grade, RTL and bench of 1.2               0            0
90 MHz grade, placement and early checks         239          moved
90 MHz grade, placed timing by group             5            moved
spare cells, base layout and early checks        308          moved
spare cells, reach and hand-off list             16           moved
spare cells, floorplan and scan shift            9            moved
metal-only trial, stage and its checks           86           moved
snapshot patch, sign-off function checks         none         173
snapshot patch, register unit testbench          none         1
snapshot patch, equivalence to RTL               none         39
Total                                            3,048        991
===============================================  ===========  ===========

The function checks of the three released patches ran lock, design and bench
alone on 7f3fb99, and coverage and mutants as well on 4281297.

5 Release checks
================

``make release-checks`` passed in the working tree at commit 94d2840 with
``THREADS=4`` and the build folder a link to an empty cache, with status 0 in
2,521 s. The Makefile and ``scripts/release_checks.sh`` are unchanged from
that commit to 7f3fb99.

::

  14 passed, 0 failed
  make release-checks exit 0 after 2521 s

The steps are listed below with their times and results. The first ECO step
holds the synthesis, placement and routing of release 1.0.

===============================================  ========  ======
Step                                             Time (s)  Result
===============================================  ========  ======
restart patch, coverage and mutants              151       pass
restart patch, ECO layout and early checks       789       pass
gating patch, coverage and mutants               160       pass
gating patch, ECO layout and early checks        300       pass
90 MHz grade, coverage and mutants               183       pass
90 MHz grade, placement and early checks         272       pass
90 MHz grade, placed timing by group             4         pass
spare cells, base layout and early checks        332       pass
spare cells, reach and hand-off list             13        pass
spare cells, floorplan and scan shift            8         pass
metal-only trial, stage and its checks           73        pass
snapshot patch, sign-off function checks         160       pass
snapshot patch, register unit testbench          1         pass
snapshot patch, equivalence to RTL               75        pass
Total                                            2,521
===============================================  ========  ======

The bad inputs of the spare and trial steps failed as they must: the reach
with group 50 taken out, the floorplan check on the inverted chain 0, the gate
check on the clone's clock buffer fed from ``_00519_`` and the wiring
comparison on the base with one point of ``_00001_`` moved.

::

  spare_reach: FAIL, 15 registers farther than 150 um from every group, ...
  check_floorplan: FAIL chain 0 is inverted after scan_in[0]
  metal_change: FAIL, spare_g11_dff0 is clocked behind clockgate$_1, not behind clockgate$_10, ...
  def_wiring: FAIL, 1 untouched nets differ, first ['_00001_'], ...

``scripts/release_checks.sh`` exited with 1 and named the step when the
command of one step was made to fail.

After the merge of release 1.5, CI ran again in a clean clone of ea04b39 with
an empty home (run ci-split-2): 24 steps passed, none failed, in 956 s. The
release checks then gained the 1.5 stage checks and the 1.5 IHP timing, and
``make release-checks`` ran again in the working tree at d6dedd4 with the
databases already built (run release-checks-2): 14 steps passed, none
failed, in about 35 minutes (restart patch 171 and 264 s, gating patch 167
and 255 s, 90 MHz grade 161, 240 and 4 s, spare cells 224, 15 and 10 s,
trial 76 s, 1.5 function checks 174 s, IHP timing 3 s, metal-only stage
checks 45 s).

6 Not run
=========

- The release checks ran in the working tree, not in a clean clone, and with
  four threads. Their times are not comparable with CI's.
- Neither run signs off a release, and neither runs the routed checks with
  sign-off parasitics, the traces of routed netlists, the proofs of routed
  netlists or the hand-off views. These stay in ``make signoff`` and each
  release's own sign-off target.
- Run release-checks-2 ran in the working tree on databases that were
  already built, so it rebuilt none of them.
- The lock check of the sign-off command found no lock folder to compare with
  and was not applicable in either run.
