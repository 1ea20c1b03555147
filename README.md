# flatbill-vdec

`vdec` is an AVTP compressed-video listener and line decoder for sky130. It
takes one camera stream of IEEE 1722 frames from a 32-bit AXI4-Stream, rebuilds
each line's slice in SRAM, decodes it into wavelet coefficients and sends one
1920-pixel RAW12 line, two pixels a cycle, at each release of a media clock
locked to gPTP time. It runs at 75 MHz on sky130_fd_sc_hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, and at 90 MHz in the speed grade of
release 1.3. Release 1.4 added spare cells to the 75 MHz product, and
release 1.5 is the first fix made on them, in the metal and via layers
alone: the first snapshot after either reset no longer sets an event bit.
Release 1.7 mends six faults of the released function and is laid out afresh
in the released outline, with a clock gate on every register bank whose load
enable is shared by 8 bits or more, and a planned core trunk. It is the second-source port of a block first built for IHP SG13G2,
whose pixel output it matches cycle for cycle. Release 1.6, the power
revision of the 1.5 function whose flow release 1.7 takes, is not signed off.

![Routed layout of release 1.7 (layout fix-1), with standard cells colored by unit, the spare groups marked and the core trunk's root, hubs and taps in green](doc/images/layout_1_7.png)

## Targets and results of release 1.7

Release 1.7 is signed off. The sign-off run fix-signoff-1 (`--record`,
layout fix-1, commit 119d25e) ended in `SIGNOFF PASS vdec_fix: 30 passed`
at every corner in both modes, the release run fix-release-2 (commit
c341b48) in `SIGNOFF PASS vdec_fix: 31 passed` with nothing open, and one
`make signoff` in a clean clone of c341b48 (fix-signoff-3) passed the
sign-off and every project check of the release. Before `make signoff` was
cut down to what 1.7 needs, the same runs passed on commit dc10116
(fix-release-1, and fix-signoff-2, which also rebuilt releases 1.0 to 1.5
with their final DEFs equal to the recorded digests). The table gives each target against
the figure of release 1.7, with the run (see `runs/table.rst`) and the
commit that the run was made on. The faults, their tests and the gating
work are recorded in `runs/faults_1_7.rst`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, OCV | 13.333 ns, setup at least +0.5 ns | +1.183 ns (1.5: +0.884 ns), recovery from `fabric_rst_n`; worst data path +1.772 ns | fix-signoff-1 | 119d25e |
| Hold, ff, both modes | at least 0 | +0.137 ns (1.5: +0.102 ns) | fix-signoff-1 | 119d25e |
| SRAM half-cycle read slack, ss | at least 3 ns | +4.810 ns | fix-signoff-1 (project checks) | 119d25e |
| Port skew, ss | at most 0.5 and 0.6 ns | 0.214 ns core_clk, 0.091 ns fabric_clk | fix-signoff-1 | 119d25e |
| Power, tt, workload | at most 72 mW | 68.41 mW (1.5: 76.26 mW) | fix-signoff-1 | 119d25e |
| Cell area | at most 350,000 um2 | 345,695 um2 with 55 spare groups (1.5: 357,492 um2) | fix-signoff-1 | 119d25e |
| IR drop per rail | at most 3% | 0.253% (estimate) | fix-signoff-1 | 119d25e |
| DRC, LVS, antennas, layers | no marker, met1 to met4 | 0 DRC markers, LVS clean, no antenna violation, signals on met1 to met4 | fix-signoff-1 | 119d25e |
| Outline, pins, abstract | those of release 1.4 | frozen outline, pins, pin order and ports; LEF abstract equal to 1.4's | fix-signoff-1 | 119d25e |
| Clock gating | every bank with a load enable gated, every ungated bank listed | 4,864 of 5,245 core bits gated (1.5: 3,156 of 5,183); every bank on an enable of 8 bits or more gated; 23 bits on enables of 1 to 3 bits left ungated, each gate saving under 8 uW; every ungated bank listed in `doc/ungated_banks_1_7.csv` | fix-signoff-1 (project checks) | 119d25e |
| Fault mends | the six cases of the specification, section 14, each with a test that fails on the 1.6 tree | late fragment, derived time, later decoded line, negative spacing and the 2^24 ns bound: the `faults` run fails on the 1.6 tree and passes; core reset as fabric data: none (409 flops and gates in 20 registers in 1.5); lanes: 2 and 3 refused | fix-function-2, fix-signoff-1 (project checks) | dc10116, 119d25e |
| Equivalence | proved | routed netlist proved against the synthesis by the sign-off and against the RTL by the project's check; in the sign-off's RTL check 58 of 18,325 compare points rest on random cycles | fix-signoff-1 | 119d25e |
| Bench | passes, no survivor in new logic without a test | 12 runs with `faults` in place of `restart` on RTL, synthesized and routed netlists; coverage 99.82% lines and 99.77% branches; mutants 28 of 30 and 18 of 20 control; of the four survivors the two in the release-race mend are killed by the pacer and listener unit benches, and two in older logic have no observable effect | fix-function-2 | dc10116 |
| Scan | four balanced chains | 1,482, 1,482, 1,482 and 1,481 flops, shift through each | fix-signoff-1 (project checks) | 119d25e |
| Spares | the 1.4 plan placed again | 55 groups, every register within 145.3 um | fix-signoff-1 (project checks) | 119d25e |
| IHP reference | 75 MHz at slow 1.08 V 125 C, cycle-identical | +2.114 ns; pixel traces identical on workload, lost-slice and restart against the 1.7 and the 1.5 reference; `irq` and AHB-Lite read data identical for 212,153 cycles of `reset_events` against the 1.7 reference | fix-signoff-1 (project checks) | 119d25e |

The clock trees are those of release 1.6 without its unit gate copies: core
insertion 3.226 to 4.038 ns at ss with 0.812 ns of skew, 863 core clock
buffers and 2,082 hold cells (`make fix-measure`). The tree and hold-cell
targets of release 1.6 are not targets of 1.7.

## Release 1.6, not signed off

Release 1.6 lays the 1.5 function out afresh with bank clock gating and a
planned core trunk (`runs/gating_1_6.rst`, `runs/tree_1_6.rst`). Its
sign-off run pwr-signoff-2 (layout pwr-4, commit bc96b73) ended in `SIGNOFF
PASS vdec_pwr: 30 passed` at every corner in both modes, but two of the
release's own targets are missed after the tries of the tree record, and
the project's proof of the routed netlist is not decided, so release 1.6 is
not signed off. One `make signoff` (now `make signoff-1.6`) in a clean
clone of f41596e (pwr-signoff-3) passed the sign-off again with the record compared and the
final DEFs of 1.0 to 1.6 equal to their digests, and ended with status 2 on
the routed proof. The figures of pwr-4 are listed below against the targets.

![Routed layout of release 1.6 (layout pwr-4), with standard cells colored by unit, the spare groups marked and the core trunk's root, hubs and taps in green](doc/images/layout_1_6.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, ss, func | at least +0.5 ns | +1.789 ns (1.5: +0.884 ns) | pwr-signoff-2 |
| Hold, ff, both modes | at least 0 | +0.115 ns | pwr-signoff-2 |
| Power, tt, workload | at most 72 mW | 69.61 mW (1.5: 76.26 mW) | pwr-signoff-2 |
| Cell area | at most 350,000 um2 | 336,384 um2 with 57 spare groups (1.5: 357,492 um2) | pwr-signoff-2 |
| Core insertion, ss, routed | at most 4.0 ns | 3.200 to 3.990 ns (1.5: 4.635 to 5.542 ns) | pwr-signoff-2 parasitics |
| Core skew, ss, routed | at most 0.55 ns | 0.791 ns, missed (1.5: 0.907 ns) | pwr-signoff-2 parasitics |
| Fabric insertion, ss | no larger than 1.5's | 2.686 to 3.047 ns (1.5: 2.865 to 3.558 ns) | pwr-signoff-2 parasitics |
| Port skew, ss | at most 0.5 and 0.6 ns | 0.119 ns core_clk, 0.052 ns fabric_clk | pwr-signoff-2 parasitics |
| Core minus fabric mean | about 0.6 ns at ss | +0.784 ns at ss, +0.287 ns at ff | pwr-signoff-2 parasitics |
| Hold cells | at most 1,800 | 1,905 and 6 synchronizer delay cells, missed (1.5: 2,617) | layout pwr-4 |
| Clock gating | every bank with a load enable gated, every ungated bank listed | 4,537 of 5,183 core bits gated, every ungated bank listed with its reason; 314 of the 646 ungated bits have a load enable (the snapshot bank, stream ID and line count, two counters and small sets), missed | layout pwr-4, gating-releases-1 |
| IHP reference | 75 MHz at slow 1.08 V 125 C, cycle-identical | +1.582 ns; pixel traces identical on workload, lost-slice and restart, `irq` and read data for 212,093 cycles of `reset_events`, against the 1.6 and the 1.5 reference | project checks |
| Equivalence | proved | the sign-off's proof against the synthesis and its RTL check pass; the project's proof of the synthesis against the RTL passes, that of the routed netlist ends undecided (open) | pwr-signoff-2, `make pwr-equiv-routed` |

## Releases

The releases are listed below, each with the commit of its build files, its
tag where tags are carried, the run that signed it off, the make target
that rebuilds and signs it off, and the core register bits that have no
clock gate against the requirement of clock gating throughout (run
gating-releases-1, `make gating-figures`; a list gives each ungated bank's
reason). `make signoff` builds what the newest release starts from and signs
it off.

| Release | Commit and tag | Verdict | Sign-off configuration | Make target | Clock gating (ungated core bits) | Change |
|---|---|---|---|---|---|---|
| 1.0 | 83b0021, `v1.0` on acb16f9 | signed off (release-1) | `signoff/vdec.toml` | `make signoff-1.0` | 2,024 of 5,178, not listed, missed | first layout, the sky130 port of the IHP SG13G2 block at 75 MHz |
| 1.1 | ef7bbef, `v1.1` | signed off (eco-release-1) | `signoff/vdec_eco.toml` | `make signoff-1.1` | 2,027 of 5,183, not listed, missed | stream restart (`CTRL.RESTART`), a functional ECO on 1.0 |
| 1.2 | c8ff8a4, `v1.2` | signed off (lp-release-1) | `signoff/vdec_lp.toml` | `make signoff-1.2` | 2,027 of 5,183, not listed, missed | SRAM clock gating, a power ECO on 1.1 (76.2 mW against 104.7 mW) |
| 1.3 | ac00bd8, `v1.3` | signed off (f90-release-1) | `signoff/vdec_f90.toml` | `make signoff-1.3` | 2,027 of 5,183, not listed, missed | 90 MHz speed grade, laid out afresh in the 1.0 outline |
| 1.4 | 4281297, `v1.4` | signed off (sp-release-1) | `signoff/vdec_sp.toml` | `make signoff-1.4` | 2,027 of 5,183, not listed, missed | 58 spare groups in the 1.2 layout, and a metal-only ECO stage |
| 1.5 | df7719d, `v1.5` | signed off (irq-release-1) | `signoff/vdec_irq.toml` | `make signoff-1.5` | 2,027 of 5,183, not listed, missed | no event bit from the first snapshot after a reset, made in metal and via layers alone on 1.4 |
| 1.6 | not released | not signed off: sign-off passes (pwr-signoff-2), core skew, hold cell count and the routed proof open | `signoff/vdec_pwr.toml` | `make signoff-1.6` | 646 of 5,183, listed; 314 with a load enable, missed | power recovery: the 1.5 function laid out afresh with bank clock gating and a planned core trunk (`runs/tree_1_6.rst`) |
| 1.7 | c341b48, `v1.7` | signed off (fix-release-2) | `signoff/vdec_fix.toml` | `make signoff` or `make signoff-1.7` | 381 of 5,245, listed; every enable of 8 bits or more gated, 23 bits on enables of 1 to 3 bits left ungated | six faults of the function mended (specification, section 14), laid out afresh by the 1.6 flow with no gate copies |

Each release's detail, its known limits among it, is in
`doc/release_notes.rst`.

## Remap from IHP SG13G2

Only the memory and clock-gate wrappers differ between the kits
(`rtl/sky130/`, `rtl/ihp/`). The changes are listed below.

| IHP SG13G2 | sky130 | Reason |
|---|---|---|
| RM_IHPSG13_2P_512x32_c2_bm_bist, port A | sky130_sram_2kbyte_1rw1r_32x512_8, port 0, port 1 idle | the kit's 512x32 macro; each memory has one owner at a time, so one port serves |
| 32-bit write bit mask | 4-bit byte mask | every write of the design is whole bytes |
| read data after the rising edge | read data after the falling edge | a capture register beside each macro gives both wrappers the same three-cycle latency |
| A_DLY and B_DLY tied to 1 | no such pin | the sky130 macro has no delay control |
| sg13g2_slgcp_1 | sky130_fd_sc_hd__sdlclkp_1 | each kit's clock gate with a scan enable |
| port driver sg13g2_buf_4 | port driver sky130_fd_sc_hd__buf_4 | one constraint set picks the driver by kit |
| synthesized only, slow_1p08V_125C | laid out, ss_100C_1v60 with OCV | sky130 is the second fab |

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run` on a clean
clone. CI runs the base design's function checks with coverage and mutants,
the 1.0 placement (whose floorplan the later layouts reuse), the project's
cheap checks, and for each release's patch its bench, unit testbenches, tree
checks and synthesis proof. For the newest product, release 1.7, it runs the
function checks with coverage and mutants, its unit benches, the core-reset
and lane checks, its flow through placement, the early sign-off checks, the
floorplan and scan check, scan shift, the proof of its synthesis and its IHP
reference timing (`runs/ci_split.rst`). Every check
that needs a routed or ECO database of a release, the 1.0 placed checks and
the released patches' coverage and mutants are left to `make release-checks`,
which rebuilds those databases from release 1.0 on and is run before each
release. The main targets are listed below, and the targets of each release
are given in its section of `doc/release_notes.rst`.

| Target | Result |
|---|---|
| `make synth` | sky130 netlist in `build/synth/` |
| `make synth-ihp ihp-timing` | IHP reference netlist and its pre-layout timing |
| `make place` | floorplan to legal placement with scan, in `build/flow/` |
| `make placed-timing` | placed timing in both modes at ss and ff |
| `make equiv-placed` | proof of the placed netlist against the RTL |
| `make function` | sign-off of the bench, coverage and mutants |
| `make early` | sign-off of constraints and taps on the placed design |
| `make cases` | test cases regenerated from the reference model |
| `make unit` | the unit testbenches |
| `make trace` | pixel traces of both kits' netlists compared |
| `make trace-final` | pixel trace of the routed sky130 netlist compared with the IHP reference |
| `make routed-checks` | figures at ss and ff, clock slack, floorplan targets and scan shift on the final views |
| `make handoff` | GDS, LEF, Liberty at ss and ff, netlists, SPEF and SDC in `build/handoff/`, read back and compared with the routed design |
| `make release-checks` | every check that needs a routed or ECO database of a release, run before each release |
| `make signoff` | the 1.0 layout and the 1.5 tree's synthesis and IHP reference, then the layout and sign-off of release 1.7 and its project checks (`make fix-signoff`) |
| `make signoff-1.0` to `signoff-1.7` | the sign-off of that release and its project checks |
| `make pwr-route`, `make fix-route` | the release 1.6 or 1.7 layout in `build/pwr/flow/` or `build/fix/flow/`, from its own synthesis to the spare groups; every `pwr-` target of 1.6 has a `fix-` twin for 1.7 |
| `make pwr-tree` | clock tree figures and hold endpoints by class of release 1.6, before repair |
| `make irq-measure`, `make pwr-measure`, `make fix-measure` | power by group and unit, hold cells by class and clock figures of a release's sign-off run |
| `make gating-figures` | the core register bits without a clock gate in every release |

`build/` may be a link to a cache folder, and everything in it is rebuilt
from the committed files.

Release 1.7 needs none of the ECO and metal-only stages of releases 1.1 to
1.5 (the ECO patch and the restart and gating ECO stages, the spare base of
1.4 and the metal-only stage with its change file). They stay in the tree
for `make signoff-1.1` to `signoff-1.5` and `make release-checks`, outside
`make signoff` and CI. They run at commit dc10116, on which one `make
signoff` in a clean clone (run fix-signoff-2) rebuilt releases 1.0 to 1.5
with their final DEFs equal to the recorded digests.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools. `tools/README.rst` gives
their versions and the tool that runs each step, and every file that names
those tools or holds their commands is in `tools/`. Verilator, OpenROAD and
KLayout, and the sky130 and IHP SG13G2 kits under `$PDK_ROOT`, are also
needed. Python 3 with the standard library runs the reference model, and the
ECO patch proves its nets with the Z3 solver (`z3` on the path).

## Documents

- `doc/spec.rst`: the specification, with code stream, frame format, line timing, clocks, floorplan and budgets.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/integration.rst`: integration notes and the hand-off views.
- `doc/release_notes.rst`: each release's targets and results, sign-off, changes, make targets and known limits.
- `doc/design_review.rst`: review findings and their state.
- `doc/spare_cells.csv`, `doc/spare_cells_1_5.csv`, `doc/spare_cells_1_6.csv`, `doc/spare_cells_1_7.csv`: the spare cells and their places, in 1.5 with the used ones marked.
- `doc/ungated_banks.csv`, `doc/ungated_banks_1_7.csv`: every register bank of releases 1.6 and 1.7 without a clock gate, with its reason.
- `runs/`: the runs that decided something, and their table.
- `tools/README.rst`: the tools, their versions and the step that each runs.
- `model/README.rst`: the reference model and the test case generator.
- `tb/README.rst`: the runs of the top-level testbench.
- `tests/cases/README.rst`, `tests/unit/README.rst`: test cases and unit testbenches.
- `flow/README.rst`: the layout stages.
- `scripts/README.rst`: the scan shift and four-state checks.
