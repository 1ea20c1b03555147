# flatbill-vdec

`vdec` is an AVTP compressed-video listener and line decoder for sky130. It
takes one camera stream of IEEE 1722 frames from a 32-bit AXI4-Stream, rebuilds
each line's slice in SRAM, decodes it into wavelet coefficients and sends one
1920-pixel RAW12 line, two pixels a cycle, at each release of a media clock
locked to gPTP time. It runs at 75 MHz on sky130_fd_sc_hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, and at 90 MHz in the speed grade of
release 1.3. Release 1.4 adds spare cells to the 75 MHz product, so that a
fix after tape-out can be made in the metal layers alone. It is the
second-source port of a block first built for IHP SG13G2, whose pixel output
it matches cycle for cycle.

![Routed layout of vdec, release 1.4 (layout run sp-base-4), with standard cells colored by unit and each spare group marked](doc/images/layout.png)

## Targets and results of release 1.4

Release 1.4 is signed off. On commit 8669208 the release run
(sp-release-1) ended in `SIGNOFF PASS vdec_sp: 31 passed` with nothing open,
and one `make signoff` in a clean clone of 4281297 (sp-signoff-3) passed the
sign-off and every project check of the release.

The table gives each target against the figure of release 1.4, with the run
(see `runs/table.rst`) and the commit that the run was made on.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, OCV | 13.333 ns, setup WNS >= 0, within 0.05 ns of 1.2 | +0.888 ns (1.2: +0.896 ns), at `u_listener.arrival[36]` | sp-signoff-2 | cb67999 |
| Hold, ff | >= 0, within 0.05 ns of 1.2 | +0.132 ns (1.2: +0.132 ns) | sp-signoff-2 | cb67999 |
| SRAM half-cycle read slack, ss | >= 3 ns, within 0.05 ns of 1.2 | +4.606 ns (1.2: +4.606 ns) | sp-signoff-2 (layout figures) | cb67999 |
| Port slack, ss | >= 0 at each interface | stream in +1.370, stream out +4.726, gPTP +3.916, `pix_ready` +2.713, pixel out +3.730, AHB-Lite in +3.284 and out +5.610 ns | sp-signoff-2 (routed checks) | cb67999 |
| Port skew, ss | at most 0.5 and 0.6 ns | 0.103 ns core_clk (mean 5.087 ns), 0.215 ns fabric_clk (mean 3.060 ns) | sp-signoff-2 | cb67999 |
| Spare reach | every register within 150 um of a group | 58 groups, worst 147.7 um; register block and control units within 120 um (worst 117.6 um) | sp-base-4 | cb67999 |
| Change of the base | no 1.2 cell moved, resized or removed | 1,010 spare cells added (952 counted without diodes), 0 moved, resized or removed; 58 tie nets and 385 neighbours rerouted, two clock leaves among them | sp-signoff-2 (frozen) | cb67999 |
| Outline, pins, clock tree | those of release 1.2 | frozen outline, pins, pin order, ports, placement and clock tree unchanged, macro places equal to 1.2's, abstract equal to 1.2's | sp-signoff-2 | cb67999 |
| Scan | four balanced chains, spares outside | 1,465, 1,465, 1,466 and 1,466 flops, 116 spare flops left out, shift through each | sp-signoff-2 (routed checks) | cb67999 |
| Power, tt, workload | at most 82 mW | 76.25 mW (1.2: 76.24 mW) | sp-signoff-2 | cb67999 |
| IR drop per rail | <= 3% | 0.273% VPWR, 0.252% VGND (estimate) | sp-signoff-2 | cb67999 |
| DRC, LVS, antennas, layers | no marker, met1 to met4 | 0 DRC markers, LVS clean, no antenna violation | sp-signoff-2 | cb67999 |
| Equivalence | proved | final netlist against the 1.2 synthesis proved by the sign-off and by the project's check; against the RTL, 170 of 18,130 compare points rest on random cycles | sp-signoff-2 | cb67999 |
| 1.2 bench on the routed netlist | passes | all 12 runs pass on the synthesized and the routed 1.4 netlist, each from four start states | sp-signoff-2 (gatesim) | cb67999 |
| IHP against sky130 pixel trace | cycle-identical | identical on workload, lost-slice and restart runs, routed 1.4 netlist against the 1.1 IHP reference | sp-signoff-2 (trace) | cb67999 |
| Trial change | SIGNOFF PASS, scan shift, floorplan and scan check, hold at ff in both modes | `SIGNOFF PASS vdec_sp_trial: 30 passed`, base layers unchanged, 17 nets rerouted and no cell added, moved or resized; setup +0.884 ns, hold at ff +0.086 ns in both modes; scan shift through chains of 1,465, 1,466, 1,466 and 1,466 flops, floorplan and scan check, gate check and proof against the 1.2 synthesis passed | sp-trial-signoff-1 | c7dc1f9 |

## Releases

Release 1.4 is the newest signed-off release, and release 1.5 is being made
on its database. The releases are listed below, each with the commit of its
build files, its tag where tags are carried, the run that signed it off and
the make target that rebuilds and signs it off.

| Release | Commit and tag | Verdict | Sign-off configuration | Make target | Change |
|---|---|---|---|---|---|
| 1.0 | 83b0021, `v1.0` on acb16f9 | signed off (release-1) | `signoff/vdec.toml` | `make signoff-1.0` | first layout, the sky130 port of the IHP SG13G2 block at 75 MHz |
| 1.1 | ef7bbef, `v1.1` | signed off (eco-release-1) | `signoff/vdec_eco.toml` | `make signoff-1.1` | stream restart (`CTRL.RESTART`), a functional ECO on 1.0 |
| 1.2 | c8ff8a4, `v1.2` | signed off (lp-release-1) | `signoff/vdec_lp.toml` | `make signoff-1.2` | SRAM clock gating, a power ECO on 1.1 (76.2 mW against 104.7 mW) |
| 1.3 | ac00bd8, `v1.3` | signed off (f90-release-1) | `signoff/vdec_f90.toml` | `make signoff-1.3` | 90 MHz speed grade, laid out afresh in the 1.0 outline |
| 1.4 | 4281297, `v1.4` | signed off (sp-release-1) | `signoff/vdec_sp.toml` | `make sp-signoff` | 58 spare groups in the 1.2 layout, and a metal-only ECO stage |
| 1.5 | none yet | in progress | `signoff/vdec_irq.toml` | `make signoff` | no event bit from the first snapshot after a reset, metal-only on 1.4 |

The known limits of each release are listed with its sign-off runs, its
change against the release before and its make targets in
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
clone. The main targets are listed below, and the targets of each release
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
| `make signoff` | the 1.0, 1.1 and 1.2 databases and the 1.1 IHP reference, then the sign-off of release 1.4 and its project checks (`make sp-signoff`) |
| `make signoff-1.0` to `signoff-1.3` | the sign-off of that release and its project checks |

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
- `doc/spare_cells.csv`: the spare cells of release 1.4 and their places.
- `runs/`: the runs that decided something, and their table.
- `tools/README.rst`: the tools, their versions and the step that each runs.
- `model/README.rst`: the reference model and the test case generator.
- `tb/README.rst`: the runs of the top-level testbench.
- `tests/cases/README.rst`, `tests/unit/README.rst`: test cases and unit testbenches.
- `flow/README.rst`: the layout stages.
- `scripts/README.rst`: the scan shift and four-state checks.
