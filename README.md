# flatbill-vdec

`vdec` is an AVTP compressed-video listener and line decoder for sky130. It
takes one camera stream of IEEE 1722 frames from a 32-bit AXI4-Stream, rebuilds
each line's slice in SRAM, decodes it into wavelet coefficients and sends one
1920-pixel RAW12 line, two pixels a cycle, at each release of a media clock
locked to gPTP time. It runs at 75 MHz on sky130_fd_sc_hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, and at 90 MHz in the speed grade of
release 1.3. Release 1.4 added spare cells to the 75 MHz product, and
release 1.5 is the first fix made on them, in the metal and via layers
alone: the first snapshot after either reset no longer sets an event bit. It
is the second-source port of a block first built for IHP SG13G2, whose pixel
output it matches cycle for cycle. Release 1.6, a full-layer revision of the
75 MHz product built to draw less power, is in work and not signed off.

![Routed layout of vdec, release 1.5 (run irq-1), with standard cells colored by unit, each spare group marked and the group in use in orange](doc/images/layout.png)

## Targets and results of release 1.5

Release 1.5 is signed off. The sign-off run irq-signoff-1 (commit 20c0972)
ended in `SIGNOFF PASS vdec_irq: 30 passed` at every corner in both modes,
the release run irq-release-1 (commit df7719d) in `SIGNOFF PASS vdec_irq:
31 passed` with nothing open, and one `make signoff` in a clean clone of
df7719d (irq-signoff-2) passed the sign-off and every project check of the
release, with the final DEFs of releases 1.0 to 1.4 equal to their recorded
digests. The table gives each target
against the figure of release 1.5, with the run (see `runs/table.rst`) and
the commit that the run was made on.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, OCV | 13.333 ns, setup WNS >= 0, within 0.05 ns of 1.4 | +0.884 ns (1.4: +0.888 ns), at `u_listener.arrival[36]` | irq-signoff-1 | 20c0972 |
| Hold, ff, both modes | >= 0, within 0.05 ns of 1.4 | +0.102 ns (1.4: +0.132 ns), `ahb_hwdata[1]` to `u_regs.irq_status[1]`, whose clock is 0.03 ns later | irq-signoff-1 | 20c0972 |
| Hold on each new hop, ff | >= 0 in both modes | +0.287 to +1.003 ns, every hop from the new flop through one delay cell | irq-routed-1 (`make irq-hops`) | df7719d |
| SRAM half-cycle read slack, ss | >= 3 ns, within 0.05 ns of 1.4 | +4.606 ns (1.4: +4.606 ns) | irq-routed-1 | df7719d |
| Port slack, ss | >= 0 at each interface | stream in +1.369, stream out +4.725, gPTP +3.914, `pix_ready` +2.711, pixel out +3.732, AHB-Lite in +3.279 and out +5.665 ns | irq-routed-1 | df7719d |
| Port skew, ss | at most 0.5 and 0.6 ns | 0.107 ns core_clk, 0.304 ns fabric_clk (1.4: 0.215 ns) | irq-signoff-1 | 20c0972 |
| Change of the 1.4 layout | metal and via layers only | 0 cells added, removed, resized or moved, fill and decap kept; 21 nets routed, 12 of them keeping their base wiring with a routed branch; 27,914 other nets equal to 1.4's | irq-signoff-1 (frozen), irq-1 | 20c0972 |
| Mask list | metal and via layers | li1, mcon, met1 to met4, via, via2 and via3 | irq-1 | 569c3e0 |
| Scan | four balanced chains | 1,465, 1,466, 1,466 and 1,466 flops, the new flop in chain 3, shift through each | irq-signoff-1 (project checks) | 20c0972 |
| Power, tt, workload | at most 82 mW | 76.26 mW (1.4: 76.25 mW) | irq-signoff-1 | 20c0972 |
| IR drop per rail | <= 3% | 0.273% (estimate) | irq-signoff-1 | 20c0972 |
| DRC, LVS, antennas, layers | no marker, met1 to met4 | 0 DRC markers, LVS clean, no antenna violation | irq-signoff-1 | 20c0972 |
| Equivalence | proved | routed netlist against the patched synthesis proved by the sign-off and by the project's check; against the RTL, 175 of 18,133 compare points rest on random cycles | irq-signoff-1 | 20c0972 |
| Bench | passes, no new mutant survives | 12 runs with `reset_events` on RTL, synthesized and routed netlists; coverage 99.82% lines, 99.52% branches; 28 of 30 mutants, none in the new logic, and nine hand mutants of it killed | irq-signoff-1 | 20c0972 |
| IHP reference | 75 MHz at slow 1.08 V 125 C, cycle-identical | +1.945 ns; pixel trace identical on workload, lost-slice and restart; `irq` and AHB-Lite read data identical for 212,093 cycles of `reset_events` | irq-signoff-1 (project checks) | 20c0972 |
| Abstract | equal to 1.4's | equal | irq-signoff-1 (hand-off) | 20c0972 |

## Release 1.6, not signed off

Release 1.6 lays the 1.5 function out afresh with clock gating throughout
and a planned core trunk (`runs/gating_1_6.rst`, `runs/tree_1_6.rst`). Its
sign-off run pwr-signoff-2 (layout pwr-4, commit bc96b73) ended in `SIGNOFF
PASS vdec_pwr: 30 passed` at every corner in both modes, but two of the
release's own targets are missed after the tries of the tree record, and
the project's proof of the routed netlist is not decided, so release 1.6 is
not signed off. One `make signoff` in a clean clone of f41596e
(pwr-signoff-3) passed the sign-off again with the record compared and the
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
| Gating | every bank with a load enable | 4,537 of 5,183 core bits gated, every ungated bank listed with its reason | layout pwr-4 |
| IHP reference | 75 MHz at slow 1.08 V 125 C, cycle-identical | +1.582 ns; pixel traces identical on workload, lost-slice and restart, `irq` and read data for 212,093 cycles of `reset_events`, against the 1.6 and the 1.5 reference | project checks |
| Equivalence | proved | the sign-off's proof against the synthesis and its RTL check pass; the project's proof of the synthesis against the RTL passes, that of the routed netlist ends undecided (open) | pwr-signoff-2, `make pwr-equiv-routed` |

## Releases

The releases are listed below, each with the commit of its build files, its
tag where tags are carried, the run that signed it off and the make target
that rebuilds and signs it off. `make signoff` builds what the newest release
starts from and signs it off.

| Release | Commit and tag | Verdict | Sign-off configuration | Make target | Change |
|---|---|---|---|---|---|
| 1.0 | 83b0021, `v1.0` on acb16f9 | signed off (release-1) | `signoff/vdec.toml` | `make signoff-1.0` | first layout, the sky130 port of the IHP SG13G2 block at 75 MHz |
| 1.1 | ef7bbef, `v1.1` | signed off (eco-release-1) | `signoff/vdec_eco.toml` | `make signoff-1.1` | stream restart (`CTRL.RESTART`), a functional ECO on 1.0 |
| 1.2 | c8ff8a4, `v1.2` | signed off (lp-release-1) | `signoff/vdec_lp.toml` | `make signoff-1.2` | SRAM clock gating, a power ECO on 1.1 (76.2 mW against 104.7 mW) |
| 1.3 | ac00bd8, `v1.3` | signed off (f90-release-1) | `signoff/vdec_f90.toml` | `make signoff-1.3` | 90 MHz speed grade, laid out afresh in the 1.0 outline |
| 1.4 | 4281297, `v1.4` | signed off (sp-release-1) | `signoff/vdec_sp.toml` | `make signoff-1.4` | 58 spare groups in the 1.2 layout, and a metal-only ECO stage |
| 1.5 | df7719d, `v1.5` | signed off (irq-release-1) | `signoff/vdec_irq.toml` | `make signoff-1.5` | no event bit from the first snapshot after a reset, made in metal and via layers alone on 1.4 |
| 1.6 | not released | not signed off: sign-off passes (pwr-signoff-2), core skew, hold cell count and the routed proof open | `signoff/vdec_pwr.toml` | `make signoff` | power recovery: the 1.5 function laid out afresh with clock gating throughout and a planned core trunk (`runs/tree_1_6.rst`) |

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
checks and synthesis proof. For the newest product, release 1.6, it runs the
function checks with coverage and mutants, its flow through placement, the
early sign-off checks, the floorplan and scan check, scan shift, the proof of
its synthesis and its IHP reference timing (`runs/ci_split.rst`). Every check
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
| `make signoff` | the 1.0, 1.1 and 1.2 databases, the 1.4 base, the 1.5 layout and the IHP references, then the layout and sign-off of release 1.6 and its project checks (`make pwr-signoff`) |
| `make signoff-1.0` to `signoff-1.5` | the sign-off of that release and its project checks |
| `make pwr-route` | the release 1.6 layout in `build/pwr/flow/`, from its own synthesis to the spare groups |
| `make pwr-tree` | clock tree figures and hold endpoints by class of release 1.6, before repair |
| `make irq-measure`, `make pwr-measure` | power by group and unit, hold cells by class and clock figures of a release's sign-off run |

`build/` may be a link to a cache folder, and everything in it is rebuilt
from the committed files.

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
- `doc/spare_cells.csv`, `doc/spare_cells_1_5.csv`: the spare cells and their places, in 1.5 with the used ones marked.
- `runs/`: the runs that decided something, and their table.
- `tools/README.rst`: the tools, their versions and the step that each runs.
- `model/README.rst`: the reference model and the test case generator.
- `tb/README.rst`: the runs of the top-level testbench.
- `tests/cases/README.rst`, `tests/unit/README.rst`: test cases and unit testbenches.
- `flow/README.rst`: the layout stages.
- `scripts/README.rst`: the scan shift and four-state checks.
