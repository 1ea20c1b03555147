# flatbill-vdec

`vdec` is an AVTP compressed-video listener and line decoder for sky130. It
takes one camera stream of IEEE 1722 frames from a 32-bit AXI4-Stream, rebuilds
each line's slice in SRAM, decodes it into wavelet coefficients and sends one
1920-pixel RAW12 line, two pixels a cycle, at each release of a media clock
locked to gPTP time. It runs at 75 MHz on sky130_fd_sc_hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, and at 90 MHz in the speed grade of
release 1.3. Release 1.4 adds spare cells to the 75 MHz product, so that a
fix after tape-out can be made in the metal layers alone. It is the
second-source port of a block first built for IHP
SG13G2, whose pixel output it matches cycle for cycle.

![Routed layout of vdec, release 1.4 (layout run sp-base-4), with standard cells colored by unit and each spare group marked](doc/images/layout.png)

## Release 1.4

Release 1.4 is the 75 MHz product of release 1.2 with 58 groups of spare
cells in its free sites, and the project gains a metal-only ECO stage, shown
on a trial change (*flatbill-vdec specification*, section 11). The function,
RTL, bench, constraints and synthesis are those of release 1.2, and the 1.1
IHP reference stays the reference. Each group holds two scan flops with
reset, a mux, two each of nand2, nor2 and inverters, an xor2, an a21oi, an
o21ai, a buf_4, a clkbuf_4, three delay cells (one outside the groups that
serve fabric registers), a diode and the tie cell that holds every input
low. Every spare's name starts with `spare_`, and `doc/spare_cells.csv`,
written by `scripts/spare_list.py`, lists each with its place.

`scripts/spare_plan.py` plans the groups on sites of the 1.2 final layout
that no cell holds and no clock net crosses in met1, so that every register
has a group within 150 um, and within 120 um in the register block and the
control units. That takes 58 groups, against 49 for the 150 um rule alone.
`flow/sp_base.tcl` starts from the 1.2 final database, clears fill and decap
only where a spare goes, places the groups with every 1.2 cell locked, ties
and routes them, fills again and writes the final views. The metal-only
stage (`flow/metal_patch.tcl`, `flow/metal_route.tcl`,
`flow/metal_finish.tcl`) applies a change written as pin moves to a base's
final layout, holds every other net in its own shapes while it routes the
changed nets in a scratch session, splices their wiring in with
`scripts/def_wiring.py` and fails on any change to an untouched net. The
sign-off configuration is `signoff/vdec_sp.toml`, with the locked `vdec_lp`
limits, the power file and a frozen table against the 1.2 final layout, and
the trial has its own, `signoff/vdec_sp_trial.toml`. The runs are recorded
in `runs/spare_cells.rst`.

Release 1.4 is signed off. Its layout is sp-base-4, and its build files are
those of commit 4281297; the commits after it change only documents and run
records, and the tag `v1.4` marks the last of them where tags are carried.
One `make signoff` in a clean clone of 4281297 with an empty home folder (run
sp-signoff-3) built releases 1.0, 1.1 and 1.2 and the 1.1 IHP reference,
placed the spares, ended in `SIGNOFF PASS vdec_sp: 30 passed` with the record
compared, and passed every project check of release 1.4, with status 0 in 77
minutes. The final DEFs of 1.0, 1.1 and 1.2 came out byte for byte equal to
the working tree's (0f85b09d, a433bf24 and 37a83f36 by SHA-256), and that of
1.4 is 89b41d69. `make f90-route` in the same clone then laid release 1.3
out again to a final DEF equal to its recorded 872f5793. On commit 8669208, `signoff run
signoff/vdec_sp.toml --release` ended in `SIGNOFF PASS vdec_sp: 31 passed`
with nothing open and the record compared (run sp-release-1). Run
sp-signoff-2 (`--record`, commit cb67999) wrote the release's rows of
`runs/signoff.csv`, and the trial's sign-off, run sp-trial-signoff-1
(`--record`, commit c7dc1f9), ended in `SIGNOFF PASS vdec_sp_trial: 30
passed`. `.ci/run` passed in a clean clone of 4281297 (29 passed, 0 failed,
3,048 s). Every project check of release 1.4 passed on its layout: the
routed and scan checks, the reach of every register, the spare list, the
proof against the 1.2 synthesis, the IHP trace, the gated wrapper's unit
bench and the hand-off views, whose abstract equals 1.2's.

### Targets and results of release 1.4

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

### Change against release 1.2

| Figure | 1.2 | 1.4 | Why |
|---|---|---|---|
| Placed cells | 26,937 | 27,947 | 1,010 spare cells |
| Setup at ss | +0.896 ns | +0.888 ns | rerouted neighbours of the tie nets |
| Hold at ff | +0.132 ns | +0.132 ns | no hold path changed |
| Half-cycle read at ss | +4.606 ns | +4.606 ns | no SRAM net changed |
| Power at tt | 76.24 mW | 76.25 mW | spare leakage |
| Nets rerouted | none | 443 | 58 tie nets and their neighbours |
| Fill and decap | | 1,109 fewer under the spares | cleared at the groups' sites only |

### Known limits of release 1.4

- The base stage routes the tie nets with the router's own incremental
  route, which moved 385 neighbours, two clock leaves among them. Holding
  every other net, as the metal-only stage does, left 232 spare pins with no
  access point, and releasing the 584 signal nets that cross the spares left
  314 DRC violations (`runs/spare_cells.rst`, section 3).
- The metal-only stage routes each changed net whole. In the trial the gate
  net `_00528_`, which gained one clock buffer's input, came back four times
  longer, and the 11 flops behind its leaf buffer see their clock 0.108 ns
  later at ss, with their scan hold at ff down from about +0.15 to +0.086 ns
  at sign-off.
- A metal-only change also alters li1 and mcon, since every new pin is
  reached through the kit's li1-to-met1 via.
- The stage fails on an antenna violation and leaves the remedy (a change
  of layer or the group's diode) to the change file. The trial had none, so
  neither remedy has been run.
- The trial's proof against the 1.2 synthesis holds both resets at its
  start, since the clone equals its bit only from reset.
- Against the RTL, 170 of 18,130 compare points rest on random cycles, as
  in release 1.2. Power and every SRAM path rest on the macro's typical view,
  and the sign-off's DRC did not check density.

## Release 1.3

Release 1.3 is a second speed grade of the same block, with `core_clk` at
11.111 ns (90 MHz) and every other target of the specification unchanged
(*flatbill-vdec specification*, section 10). The function is that of
release 1.2 cycle for cycle: make copies the 1.2 tree (the locked RTL with
the two 1.1 patches and the gating patch) to `build/f90/src`, and the
bench is the 1.2 bench, whose twelve runs take the period by its own
plusarg. The constraints are written from the 1.2 tree's by
`scripts/grade_constraints.py`, with the core period and the five
one-period bounds at 11.111 ns, so the 75 MHz files are not edited.

The grade is synthesized afresh at 11.111 ns and laid out by the main flow in
`build/f90/flow`. Its floorplan and pin stages read the die, rows, tracks,
macro places and pins of the 1.0 final layout instead of sizing the core from
the netlist, and its hand-off abstract has the outline, pins and supply
straps of release 1.2. Its tree stage builds a shallower core tree, with the
SRAM clock gates beside their `clk0` pins, copies of the clock gates and
clkbuf_16 in the trunk, and a scripted skew round on the routed design
resizes tree cells to bring the skew within 0.6 ns. No RTL change was
needed. Its sign-off configuration is `signoff/vdec_f90.toml`, with the
locked `vdec_f90` limits, the power file and a frozen table of the 1.0
layout's outline, pins, pin order and ports. The runs are recorded in
`runs/grade_90mhz.rst`.

Release 1.3 is signed off. Its layout is f90-4, and its build files are
those of commit ac00bd8; the commits after it change only documents and run
records, and the tag `v1.3` marks the last of them where tags are carried.
One `make signoff` in a clean clone of ac00bd8 with an empty home folder
(run f90-signoff-4) built releases 1.0, 1.1 and 1.2 and the 1.1 IHP
reference, laid the grade out from its RTL, ended in `SIGNOFF PASS vdec_f90:
31 passed` with the record compared, and passed every project check of the
grade, with status 0 in 61 minutes. The final DEFs of all four releases came
out byte for byte equal to the working tree's (0f85b09d, a433bf24, 37a83f36
and 872f5793 by SHA-256). On commit 0f4378c, `signoff run
signoff/vdec_f90.toml --release` ended in `SIGNOFF PASS vdec_f90: 31
passed` with nothing open and the record compared (run f90-release-1), and
run f90-signoff-3 (`--record`, commit bbad193) wrote the grade's rows of
`runs/signoff.csv`. `.ci/run` passed in a clean clone of f49fdf3 (25
passed, 0 failed, 2,016 s). Since release 1.4, `make signoff-1.3` signs release 1.3 off with
its own checks.

### Targets and results of release 1.3

The table gives each target against the figure of release 1.3, with the run
(see `runs/table.rst`) and the commit that the run was made on.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, OCV | 11.111 ns, setup WNS >= 0 | +1.278 ns, at `pix_ready` to `u_idwt.line_done` | f90-signoff-3 | bbad193 |
| Flow's setup against sign-off's | within 50 ps | +1.278 ns on the open extractor's parasitics, +1.255 ns on the router's | f90-4 | bbad193 |
| Fabric clock | 20 ns | +1.867 ns setup, +3.248 ns recovery from `fabric_rst_n` | f90-signoff-3 (clock slack) | bbad193 |
| Scan shift, both clocks | 50 ns | +20.51 ns setup, +0.138 ns hold | f90-signoff-3 | bbad193 |
| Hold, ss, tt and ff | >= 0 | +0.138 ns (ff), +0.250 ns (tt), +0.447 ns (ss) | f90-signoff-3 | bbad193 |
| Nibble-pointer loop, placed, ss | at least +0.4 ns before the tree | +1.438 ns, arrival 8.598 ns, start flop `sdfrtp_1` at 1.103 ns | f90-1 (placed) | 5c5ffd3 |
| `pix_ready` and `s_axis_tvalid`, placed, ss | met, gate checks included | +1.912 and +2.099 ns, no clock gate on `pix_ready` | f90-1 (placed) | 5c5ffd3 |
| Port slack, ss | >= 0 at each interface | stream in +1.809, stream out +3.293, gPTP +1.898, `pix_ready` +1.278, pixel out +1.601, AHB-Lite in +1.867 and out +5.802 ns | f90-signoff-3 (routed checks) | bbad193 |
| SRAM half-cycle read slack | >= 3 ns | +3.673 ns at ss, +4.398 ns at ff (estimate) | f90-signoff-3 (layout figures) | bbad193 |
| Core clock tree, ss | skew at most 0.6 ns, insertion at most 5.532 ns | 3.368 to 3.912 ns, skew 0.544 ns over every register and SRAM clock pin | f90-signoff-3 (layout figures) | bbad193 |
| Mean port-register arrival | given | core_clk 3.629 ns ss, 1.334 ns ff; fabric_clk 2.203 ns ss, 0.799 ns ff | f90-signoff-3 | bbad193 |
| Port skew | at most 0.5 and 0.6 ns | 0.082 ns core_clk, 0.086 ns fabric_clk at ss; clock slew 106 ps | f90-signoff-3 | bbad193 |
| Hold buffers | counted against 1.2's | 2,014 (1,293 of them delay cells) and 6 synchronizer delay cells, against 2,617 and 6 | f90-4 | bbad193 |
| Line time, sustained | <= 1,024 cycles | 999 cycles | f90-signoff-3 (bench) | bbad193 |
| Release to first pixel pair | <= 64 cycles | 26 cycles | f90-signoff-3 (bench) | bbad193 |
| Size | at most 38,000 cells | 19,172 synthesized, 26,763 placed | f90-signoff-3 | bbad193 |
| Outline, pins | those of release 1.0 | die 5,997,802 um2, frozen outline, pins, pin order and ports unchanged, macro places equal to 1.2's, abstract equal to 1.2's | f90-signoff-3 | bbad193 |
| Scan | four balanced chains | 1,466, 1,466, 1,465, 1,465 flops, shift through each, every clock gate's test enable on `scan_en` | f90-signoff-3 (routed checks) | bbad193 |
| Power, tt, workload | no goal | 82.84 mW, 45.97 mW of it in the SRAMs (estimate); about 84 mW planned | f90-signoff-3 | bbad193 |
| IR drop per rail | <= 3% | 0.287% VPWR, 0.268% VGND (estimate) | f90-signoff-3 | bbad193 |
| DRC, LVS, antennas, layers | no marker, met1 to met4 | 0 DRC markers, LVS clean, no antenna violation | f90-signoff-3 | bbad193 |
| Equivalence | proved | final netlist against synthesis proved; against the RTL, 61 of 18,130 compare points rest on random cycles | f90-signoff-3 | bbad193 |
| Coverage | 90% of lines and branches | 99.82% lines, 99.52% branches | f90-signoff-3 | bbad193 |
| Mutants | 26 of 30, 14 of 20 in control | 93.3% and 85% | f90-signoff-3 | bbad193 |
| IHP against sky130 pixel trace | cycle-identical at 11.111 ns | identical on workload, lost-slice and restart runs, routed 1.3 netlist against the 1.1 IHP reference | f90-signoff-3 (trace) | bbad193 |

The worst setup path is the one that the plan named as a go or no-go figure
of the grade: `pix_ready`, which is not registered, through the skid state to
`u_idwt.line_done`. The flow's setup figure sat 0.19 to 0.39 ns below
sign-off's in releases 1.0 and 1.1, and 0.17 ns on the grade's first
layouts. The cause is the extraction: the router's own gives the median net
16% more capacitance than the open extractor that sign-off runs, with the
same rules, while corners, derates and clock reconvergence gave no
difference. The grade's skew round and final timing therefore read the open
extractor's parasitics (`runs/grade_90mhz.rst`, section 5).

### Change against release 1.2

The grade differs from release 1.2 in the figures below, all for the reason
given.

| Figure | 1.2 | 1.3 | Why |
|---|---|---|---|
| Core clock | 13.333 ns | 11.111 ns | the grade |
| One-period bounds | 13.333 ns | 11.111 ns | the grade's constraints |
| Core tree insertion at ss | 4.636 to 5.532 ns | 3.368 to 3.912 ns | gate copies, clkbuf_16 and wider leaves |
| Core port-register mean at ss | 5.086 ns | 3.629 ns | the new tree; the chip balances to it |
| SRAM read slack at ss | +4.606 ns | +3.673 ns | 1.11 ns less half period |
| Hold buffers | 2,617 | 2,014 | core and fabric trees closer in shift |
| Power at tt | 76.24 mW | 82.84 mW | the same cycles at 1.2 times the rate |
| Layout | ECO on 1.1 | afresh in the same outline | a new synthesis at 11.111 ns |

## Release 1.2

Release 1.2 gates the SRAM clocks. In release 1.1 both clock pins of every
macro toggle in every cycle, though port 1 is never used and port 0 is used
only in request cycles, and the macro's view counts 13.81 pJ on each edge of
each clock pin. Port 1's clock is now tied low, and port 0's clock passes
through a clock gate beside the macro, enabled by the wrapper's registered
request, so it rises in exactly the cycles in which the macro samples an
active chip select (*flatbill-vdec specification*, sections 2.1 and 8.1).
The function is unchanged cycle for cycle, and read data is still valid three
cycles after the request in both kits.

The change is a power ECO on the signed-off 1.1 database. Only the sky130
memory wrapper changes, by `eco/gating_rtl.patch`, which make applies after
the two 1.1 patches to a copy in `build/lp/src`. The IHP wrapper and every
other module are those of release 1.1, so the 1.1 IHP reference stays the
reference. The stage `flow/eco_gating.tcl` starts from the 1.1 final
database, puts a gate in place of each `clk0` leaf buffer and a tie at each
`clk1` leaf buffer, removes what then drives nothing, places only the new
cells and routes and repairs incrementally, with every 1.1 cell fixed
(`runs/eco_gating.rst`). Its sign-off configuration is
`signoff/vdec_lp.toml`, with the locked limits of release 1.2 (those of
`vdec` and a goal of 82 mW on `power_mw`) and a frozen table against the 1.1
layout.

Release 1.2 is signed off. Its layout is gating-2, and its RTL, patches,
constraints and scripts are those of commit c8ff8a4. The commits after it
change only documents, run records and two analysis scripts that no target
runs, and the tag `v1.2` marks the last of them where tags are carried. One
`make signoff` in a clean clone of commit 92516dd, whose build files equal
c8ff8a4's, with an empty home folder (run lp-signoff-5) built releases 1.0
and 1.1 from the RTL, built the 1.2 ECO on them, ended in `SIGNOFF PASS
vdec_lp: 31 passed` with the power goal and the record compared, and passed
every project check of release 1.2, with status 0 in 57 minutes. The final
DEFs of all three releases came out byte for byte equal to the working
tree's. On commit 80b4fd9, whose Makefile differs only in the order in which
make builds the 1.2 synthesis, `signoff run signoff/vdec_lp.toml --release`
ended in SIGNOFF PASS with nothing open and the record compared (run
lp-release-1), and run lp-signoff-2 (`--record`) wrote the release's rows of
`runs/signoff.csv`. The first clean clone (lp-signoff-3, commit 80b4fd9)
failed because nothing built the 1.2 synthesis that the sign-off reads,
which c8ff8a4 mends. The runs are recorded in `runs/eco_gating.rst`. Since
release 1.3, `make signoff-1.2` signs release 1.2 off with its own checks,
and `make signoff` builds its database before the grade's sign-off.

### Targets and results of release 1.2

The table gives each target against the figure of release 1.2, with the run
(see `runs/table.rst`) and the commit that the run was made on.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Power, tt, workload | at most 82 mW (release 1.2 goal) | 76.2 mW, 45.0 mW of it in the SRAMs (estimate); 104.7 mW in 1.1 | lp-signoff-1 | e572c48 |
| Share of cycles with an SRAM request | 72 + 16.6 d mW (plan) | d 0.420 for each coefficient RAM, 0.164 to 0.165 for each slice RAM, estimate 76.9 mW | lp-signoff-1 (activity) | e572c48 |
| Core clock, ss 1.60 V 100 C, OCV | 13.333 ns, setup WNS >= 0 | +0.896 ns | lp-signoff-1 | e572c48 |
| Fabric clock | 20 ns | +3.284 ns setup, +3.756 ns recovery from `fabric_rst_n` | lp-signoff-1 (clock slack) | e572c48 |
| Scan shift, both clocks | 50 ns | +20.37 ns setup, +0.132 ns hold | lp-signoff-1 | e572c48 |
| Hold, ss, tt and ff | >= 0 | +0.132 ns (ff), +0.207 ns (tt), +0.385 ns (ss) | lp-signoff-1 | e572c48 |
| SRAM half-cycle read slack | >= 3 ns | +4.606 ns at ss, +5.453 ns at ff (estimate) | lp-signoff-1 (layout figures) | e572c48 |
| SRAM input transition | 0.5 ns, the macro's default | 0.345 ns at ss, 0.145 ns at ff; clk0 0.121 ns at ss | lp-signoff-1 (layout figures) | e572c48 |
| SRAM clock arrival, ss | within 0.15 ns of 1.1 | 5.310 to 5.463 ns, largest move 0.086 ns | gating-2 | a401db5 |
| Hold at the SRAM pins, ff | met, delay cells recorded | +0.154 ns, no delay cell | gating-2 | a401db5 |
| Line time, sustained | <= 1,024 cycles | 999 cycles | lp-signoff-1 (bench) | e572c48 |
| Release to first pixel pair | <= 64 cycles | 26 cycles | lp-signoff-1 (bench) | e572c48 |
| Size | about 27,000 placed cells | 18,878 synthesized, 26,937 placed | lp-signoff-1 | e572c48 |
| Outline | frozen at release 1.0 | die 5,997,802 um2 unchanged, 46.96% | lp-signoff-1 | e572c48 |
| Scan | four balanced chains | 1,465, 1,465, 1,466, 1,466 flops, shift through each | lp-signoff-1 (routed checks) | e572c48 |
| Clock trees | skew at port registers | port skew 0.104 ns core_clk, 0.214 ns fabric_clk; clock slew 107 ps | lp-signoff-1 | e572c48 |
| IR drop per rail | <= 3% | 0.273% VPWR, 0.252% VGND (estimate) | lp-signoff-1 | e572c48 |
| DRC, LVS, antennas, layers | no marker, met1 to met4 | 0 DRC markers, LVS clean, no antenna violation | lp-signoff-1 | e572c48 |
| Equivalence | proved | final netlist against synthesis proved; against the RTL, 170 of 18,130 compare points rest on 20,000 random cycles (58 in lp-signoff-2) | lp-signoff-1 | e572c48 |
| Coverage | 90% of lines and branches | 99.82% lines, 99.52% branches | lp-signoff-1 | e572c48 |
| Mutants | 26 of 30, 14 of 20 in control | 93.3% and 85% | lp-signoff-1 | e572c48 |
| Gated clock edges | one edge for each request, none otherwise | 2,454 edges for 2,454 registered requests, fails on a gate left enabled | unit testbench (`make lp-unit`) | e572c48 |
| IHP against sky130 pixel trace | cycle-identical | identical on workload, lost-slice and restart runs, routed 1.2 netlist against the 1.1 IHP reference | trace-5 | e572c48 |

The worst setup path is that of release 1.1, `u_listener.arrival[66]` to
`u_listener.arrival[36]`, which the change does not touch. The half-cycle
read slack fell by 0.20 ns, because the gated clock's falling edge leaves the
gate later than it left the leaf buffer and the worst read moved to another
bit of coefficient RAM 3 (`runs/eco_gating.rst`, section 5).

### Change against release 1.1

The change to the layout is listed below, from the frozen check of the
sign-off run.

| Figure | Goal | Measured |
|---|---|---|
| Cells added | at most 20 | 17 (8 gates, 8 ties, 1 buffer) |
| Cells removed | at most 16 | 16 (8 clk0 and 8 clk1 leaf buffers) |
| Cells resized or moved | 0 | 0 and 0 |
| Nets rerouted | at most 245 | 158 |
| Outline, pins, pin order, ports | unchanged | unchanged |

## Release 1.1

Release 1.1 adds a restart of the stream (*flatbill-vdec specification*,
section 6.5). A commit written with `CTRL.RESTART` applies every field at
once, lets a line already released finish, flushes the old stream's slices,
decoded lines and timestamps, and returns the pacer to line 0, so that a
camera can be replaced in mid-frame and the 1.0 case of a talker stopped in
mid-frame no longer needs a core reset. A commit without the bit behaves as
in release 1.0. Review finding R5 is closed at its cause
(`doc/design_review.rst`, section 5).

The change is a functional ECO on the signed-off 1.0 database. The released
RTL, constraints, testbench and flow are kept, and `make` still rebuilds the
1.0 database. The RTL and constraint change is `eco/restart_rtl.patch` and
the testbench change `eco/restart_tb.patch`, which make applies to a copy in
`build/eco/src`. The patched RTL is synthesized, and `scripts/eco_patch.py`
brings only the registers whose inputs changed into the 1.0 layout, each
rewired pin proved with an SMT solver, with every other cell locked in place
(`flow/eco_restart.tcl`, `runs/eco_restart.rst`). The ECO has its own
sign-off configuration, `signoff/vdec_eco.toml`, with the same locked limits
and a frozen table against the 1.0 layout.

Release 1.1 is signed off. Its layout is restart-14, and its RTL, patch,
constraints and scripts are those of commit ef7bbef; the commits after it
change only documents and run records, and the tag `v1.1` marks the last of
them where tags are carried. On commit ef7bbef, `signoff run signoff/vdec_eco.toml --release` ended
in SIGNOFF PASS with nothing open and the record compared (run
eco-release-1), and one `make signoff` in a clean clone built release 1.0
from the RTL to GDS, signed it off, built the ECO on it, signed that off,
and passed every project check of both releases, with status 0 in 1 hour 54
minutes (runs signoff-7 and eco-signoff-8). The clone's 1.0 and 1.1 final
DEF came out byte for byte equal to the working tree's. The figures below
come from run eco-signoff-7 (`signoff run --record`, at commit ff964d5 on
the same layout), which wrote the ECO's rows of `runs/signoff.csv`; the
three later runs gave the same figures line. The runs are recorded in
`runs/eco_restart.rst`, section 6.

### Targets and results of release 1.1

The table gives each target against the figure of release 1.1, with the run
(see `runs/table.rst`) and the commit that the run was made on.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, OCV | 13.333 ns, setup WNS >= 0 | +0.896 ns | eco-signoff-7 | ff964d5 |
| Fabric clock | 20 ns | +3.284 ns setup, +3.756 ns recovery from `fabric_rst_n` | eco-signoff-7 (clock slack) | baf2baf |
| Scan shift, both clocks | 50 ns | +20.21 ns setup, +0.132 ns hold | eco-signoff-7 | ff964d5 |
| Hold, ss, tt and ff | >= 0 | +0.132 ns (ff), +0.207 ns (tt), +0.385 ns (ss) | eco-signoff-7 | ff964d5 |
| Line time, sustained | <= 1,024 cycles | 999 cycles | eco-signoff-7 (bench) | ff964d5 |
| Release to first pixel pair | <= 64 cycles | 26 cycles | eco-signoff-7 (bench) | ff964d5 |
| SRAM half-cycle read slack | >= 3 ns (plan) | +4.803 ns at ss, +5.513 ns at ff (estimate, typical SRAM view) | eco-signoff-7 (layout figures) | ff964d5 |
| SRAM input transition | 0.5 ns, the macro's default | 0.345 ns at ss, 0.145 ns at ff, worst of all inputs | eco-signoff-7 (layout figures) | ff964d5 |
| Size | about 27,000 placed cells | 19,008 synthesized, 26,936 placed | eco-signoff-7 | ff964d5 |
| Outline | frozen at release 1.0 | die 5,997,802 um2 unchanged, 46.95% | eco-signoff-7 | ff964d5 |
| Scan | four balanced chains | 1,465, 1,465, 1,466, 1,466 flops | restart-14 | fa3cb8f |
| Clock trees, ss | skew at port registers | port skew 0.102 ns core_clk, 0.202 ns fabric_clk; clock slew 107 ps | eco-signoff-7 | ff964d5 |
| IR drop per rail | <= 3% | 0.397% (estimate, typical SRAM view) | eco-signoff-7 | ff964d5 |
| Power, tt, workload | none | 104.7 mW, 73.3 mW of it in the SRAMs (estimate) | eco-signoff-7 | ff964d5 |
| DRC, LVS, antennas, layers | no marker, met1 to met4 | 0 DRC markers, LVS clean, no antenna violation | eco-signoff-7 | ff964d5 |
| Equivalence | proved | final netlist against synthesis proved; against the RTL, 58 of 18,122 compare points rest on 20,000 random cycles (170 in eco-release-1) | eco-signoff-7 | ff964d5 |
| Coverage | 90% of lines and branches | 99.82% lines, 99.52% branches | eco-signoff-7 | ff964d5 |
| Mutants | 26 of 30, 14 of 20 in control | 93.3% and 85% | eco-signoff-7 | ff964d5 |
| IHP reference, slow 1.08 V 125 C | meets 75 MHz before layout | +2.007 ns, 31,546 cells | ihp-6 (clean clone) | ef7bbef |
| IHP against sky130 pixel trace | cycle-identical | identical on workload, lost-slice and restart runs, routed ECO netlist | trace-4 (clean clone) | ef7bbef |

The fabric clock's figures come from `scripts/clock_slack.tcl` on the final
database with the sign-off run's parasitics, and the SRAM rows from
`scripts/layout_figures.tcl` on the same parasitics, as for release 1.0.
The fabric port skew rose from 0.079 ns in 1.0 at the new register
`u_regs.restart_pending`.

The worst setup path of release 1.1 is `u_listener.arrival[66]` to
`u_listener.arrival[36]` at +0.896 ns. In release 1.0 the same endpoint had
+3.252 ns, and the worst path was +2.059 ns elsewhere. The restart changed
the load enable of slot 0's arrival map and slice length (`open_slot[0]`,
which gained the restart and frame-cut terms), and no net of the 1.0 layout
carried the new function, so the patch copied its gates from the new netlist
and hung all 88 loads on one `inv_8`. The ECO's repair works only on paths
short of the margin and keeps the 1.0 cells as they are, and it stopped with
the path at +0.5 ns on its own extraction, so the enable tree was not
rebuffered. From the slot's AND tree to the D pin the path takes 6.90 ns in
1.1 against 4.64 ns in 1.0. 119 core endpoints, 95 of them arrival bits, lie
below 1.0's worst slack.

### Change against release 1.0

The change to the layout is listed below, from the frozen check of the
sign-off run.

| Figure | Goal | Measured |
|---|---|---|
| Cells added | at most 1,244 | 1,170 |
| Cells removed | at most 888 | 805 |
| Cells resized or moved | 0 | 0 and 0 |
| Nets rerouted | at most 6,393 | 5,275 |
| Outline, pins, pin order, ports | unchanged | unchanged |

## Release 1.0

Release 1.0 is commit acb16f9, tagged `v1.0` where tags are carried. Its RTL, constraints, scripts and
layout are those of commit 83b0021, and the commits from there to the tag
change only documents and run records. Later commits keep its RTL,
constraints, testbench and flow for the layout, and `make` (`make
signoff-1.0`) still builds the same final DEF byte for byte (run signoff-7);
they changed the scripts of the hand-off views, whose Liberty models now
carry the derate in every arc (see the known limits). On commit 83b0021 the release run of the sign-off
command ended in SIGNOFF PASS with nothing open (run release-1), and `make
signoff` in a clean clone rebuilt the design to GDS, passed the whole sign-off
with the record compared, and passed every check of the project (run
signoff-6). The figures below come from run signoff-5 on the same layout
(eco-8, built at commit 2dcb442), which renewed `runs/signoff.csv`.
`signoff/pending` does not exist. The records are `runs/signoff_closure.rst`
and `runs/table.rst`.

### Targets and results

The table gives each target of the specification against the measured
figure, with the run (see `runs/table.rst`) and the commit that made it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, OCV | 13.333 ns, setup WNS >= 0 | +2.059 ns | signoff-5 | 2dcb442 |
| Fabric clock | 20 ns | +3.487 ns setup, +3.803 ns recovery from `fabric_rst_n` | signoff-7 (clock slack) | baf2baf |
| Scan shift, both clocks | 50 ns | +20.20 ns setup, +0.134 ns hold | signoff-5 | 2dcb442 |
| Hold, ss, tt and ff | >= 0 | +0.134 ns (ff), +0.239 ns (tt), +0.495 ns (ss) | signoff-5 | 2dcb442 |
| Line time, sustained | <= 1,024 cycles | 999 cycles | signoff-5 (bench) | 2dcb442 |
| Release to first pixel pair | <= 64 cycles | 26 cycles | signoff-5 (bench) | 2dcb442 |
| SRAM half-cycle read slack | >= 3 ns (plan) | +4.803 ns at ss, +5.513 ns at ff (estimate, typical SRAM view) | signoff-5 (layout figures) | 2dcb442 |
| SRAM input transition | 0.5 ns, the macro's default | 0.345 ns at ss, 0.145 ns at ff, worst of all inputs | signoff-5 (layout figures) | 2dcb442 |
| Nibble-pointer loop logic | 9 ns (plan) | 8.3 ns placed | place-2 | 9e3e668 |
| Size | about 27,000 placed cells (36,000 before the first synthesis) | 18,907 synthesized, 26,547 placed | signoff-5 | 2dcb442 |
| Outline | about 2:1, 45%, die at most 5,997,803 um2 | core 3378.24 x 1689.12 um, die 5,997,802 um2, 46.91% routed | signoff-5 | 2dcb442 |
| Scan | four balanced chains | 1,464, 1,464, 1,463, 1,463 flops | signoff-5 (scan shift) | 2dcb442 |
| Clock trees, ss | skew at port registers | core_clk 4.71 to 5.53 ns, fabric_clk 2.82 to 3.28 ns; port skew 0.097 and 0.079 ns | signoff-5 | 2dcb442 |
| IR drop per rail | <= 3% | 0.396% VPWR, 0.372% VGND (estimate, typical SRAM view) | signoff-5 | 2dcb442 |
| Power, tt, workload | none | 104.6 mW, 73.3 mW of it in the SRAMs (estimate) | signoff-5 | 2dcb442 |
| Signal layers, DRC, LVS, antennas | met1 to met4, no marker | 0 nets above met4, 0 DRC markers, LVS clean, no antenna violation | signoff-5 | 2dcb442 |
| IHP reference, slow 1.08 V 125 C | meets 75 MHz before layout | +2.104 ns, 31,400 cells | ihp-4 | 2dcb442 |
| IHP against sky130 pixel trace | cycle-identical | identical on workload and lost-slice runs, synthesized and routed netlists | trace-2 | 2dcb442 |
| Equivalence, final netlist | proved | 5,854 of 5,854 registers against synthesis | signoff-5 | 2dcb442 |
| Coverage | 90% of lines and branches | 99.61% lines, 99.24% branches | signoff-5 | 2dcb442 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-5 | 2dcb442 |

The fabric clock's figures are the project's own report on the final
database with the sign-off run's parasitics (`scripts/clock_slack.tcl`). The
earlier figure of +3.46 ns setup was made with the constraints read before
the parasitics, which put the port budgets' reference clock arrival 27 ps
off. Read in the sign-off's order, the same layout gives +3.487 ns, and the
recovery from `fabric_rst_n` matches the sign-off's 3.8036 ns.

### Remap from IHP SG13G2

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

### Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/`
from the final database, reads each back and compares the timing models with
the routed design (`runs/handoff_views.rst`). `make signoff` runs it after the
layout. The views and their use are described in `doc/integration.rst`.

| View | File |
|---|---|
| GDS, merged with the kit's cells and the SRAM layout | `vdec.gds` |
| LEF abstract, supply straps on met5 as pins | `vdec.lef` |
| Liberty, functional mode | `vdec_ss_100C_1v60.lib`, `vdec_ff_n40C_1v95.lib` |
| Netlist without and with supply pins | `vdec.v`, `vdec.pg.v` |
| SPEF, slow and fast | `vdec_ss_100C_1v60.spef`, `vdec_ff_n40C_1v95.spef` |
| SDC after the clock tree | `vdec_func.sdc`, `vdec_shift.sdc` |

### Known limits

- Power, IR drop and every path through an SRAM, setup and hold at its pins
  included, are estimates, because the macro has a typical Liberty view only
  and its tables stop at 0.04 ns of input transition.
- DRC did not check density, and the SRAMs are black boxes in DRC and LVS.
- The comparison of the final netlist with the RTL rests on random cycles for
  some compare points in the dequantizer's product registers, and their
  number moves from run to run on the same netlists: 59 to 177 of 18,098 in
  release 1.0 (runs signoff-5 and signoff-7), 58 to 170 of 18,122 in release
  1.1 (runs eco-signoff-7 and eco-release-1). The final netlist's
  equivalence with synthesis is a full proof.
- Mutants 23 and 93 (bit 13 of an event counter) survive the top-level bench
  and are caught by the register unit testbench (`runs/mutants.rst`).
- In release 1.1, mutants 95 and 104 (the pacer's guard against a timestamp
  of the old stream in flight at a restart) survive: the guard repeats what
  the slot opening already does, so no port shows them (`runs/mutants.rst`,
  section 7). The patch's solver left 56 pins of the dequantizer's products
  undecided; they are proved only by the sign-off equivalence check of the
  final netlist against synthesis.
- A fabric reset clears `RESTART_BUSY`, so after one, software cannot tell
  from `STATUS` whether a restart applied (*flatbill-vdec interface*,
  section 3.1).
- The statement's bound on the longest `s_axis_tready` stall after a restart
  has no figure of release 1.0 to compare with; the bench checks that a
  restart adds no wait to the stream port.
- The router's antenna check and the sign-off's differ on a net that returns
  through met3 to a met4 pin. Only the SRAM clock nets were seen to break the
  rule that way, and only they are mended (`runs/signoff_closure.rst`).
- The Liberty models of release 1.0 carried the block's 5% OCV derate on their
  setup and hold arcs but not on their clock-to-output arcs. The hand-off flow
  now carries it in every arc, for the views of both releases, so the chip
  keeps its own derate off the block's cell (`doc/integration.rst`,
  section 9).
- In release 1.2 the macro's view and model define no state for a stopped
  clock. That a port whose clock is held low (port 1 always, port 0 between
  requests) rests as between the edges of a running clock is an assumption,
  which no run can confirm (*flatbill-vdec integration notes*, section 8).
  The power saving rests on the clock-pin energy of the typical view.
- In release 1.2 none of the mutants that the sign-off draws falls in the
  memory wrapper's gate, and a gate left enabled changes power only. The
  wrapper's unit testbench counts the gated clock's edges against the
  requests and fails on such a gate (`runs/mutants.rst`, section 8). The
  comparison of the final netlist with the RTL leaves 58 to 170 of 18,130
  compare points to random cycles (runs lp-signoff-2 and lp-signoff-1).
- The fabric clock's port skew rose by 12 ps from release 1.1 to 1.2, at
  `u_regs.restart_pending`, a register that the change did not touch. The
  wiring of the fabric trunk net above it is unchanged, but the core-clock
  branch that fed a removed `clk1` leaf buffer was rerouted beside it and adds
  10.3 fF of coupling at ss (`runs/eco_gating.rst`, section 5). The skew
  stays within its limit of 0.6 ns, and no fabric path was repaired for it.
- In release 1.3 the core skew of 0.544 ns has 56 ps in hand against its
  0.6 ns budget. It counts the early derate at the earliest pin and the late
  one at the latest, so 0.35 ns of it is OCV, and it moved by up to 0.07 ns
  between layouts that differed only before the tree (`runs/grade_90mhz.rst`,
  section 9). The router's own extraction stays 16% high on capacitance, and
  the stages repair on it.
- In release 1.3 repair put inverter pairs into the scan chains and the
  `scan_en` tree. The scan checks pass them and fail on an odd count.
- Review findings R10 and R11 are settled by rules that the talker and
  software keep, not by a change of the design (`doc/interface.rst`,
  section 5). R5 is closed at its cause by the restart of release 1.1.

## RTL freeze

The RTL is frozen at commit e8eeb5f, the last commit that changed `rtl/` or
`design.json`. After freeze an RTL change needs a reason from a report, a
review finding or a failing test, given in its commit message. The frozen
outline is given below, with utilization counted as cells, taps and macros
over the core area (*flatbill-vdec specification*, section 7).

| Figure | Width (um) | Height (um) | Area (mm2) |
|---|---|---|---|
| Die | 3418.72 | 1754.40 | 5.998 |
| Core | 3378.24 | 1689.12 | 5.706 |

Utilization is 45.3% at the floorplan, 46.2% placed and 46.9% routed.

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run` on a clean
clone. Other targets are listed below.

| Target | Result |
|---|---|
| `make synth` | sky130 netlist in `build/synth/` |
| `make synth-ihp ihp-timing` | IHP reference netlist and its pre-layout timing |
| `make place` | floorplan to legal placement with scan, in `build/flow/` |
| `make placed-timing` | placed timing in both modes at ss and ff |
| `make equiv-placed` | proof of the placed netlist against the RTL |
| `make trace` | pixel traces of both kits' netlists compared |
| `make trace-final` | pixel trace of the routed sky130 netlist compared with the IHP reference |
| `make function` | sign-off of the bench, coverage and mutants |
| `make early` | sign-off of constraints and taps on the placed design |
| `make cases` | test cases regenerated from the reference model |
| `make unit` | the unit testbenches |
| `make signoff-1.0` | the whole sign-off run of release 1.0, then the project's checks of its routed design |
| `make signoff-1.1` | the same for release 1.1 (`make eco-signoff`) |
| `make routed-checks` | figures at ss and ff, clock slack, floorplan targets and scan shift on the final views |
| `make handoff` | GDS, LEF, Liberty at ss and ff, netlists, SPEF and SDC in `build/handoff/`, read back and compared with the routed design |
| `make signoff` | the 1.0, 1.1 and 1.2 databases and the 1.1 IHP reference, then the sign-off of release 1.4 and its project checks (`make sp-signoff`) |
| `make signoff-1.3` | the sign-off of release 1.3 and its project checks (`make f90-signoff`) |
| `make signoff-1.2` | the sign-off of release 1.2 and its project checks (`make lp-signoff`) |
| `make eco` | release 1.1: the patched copy, its synthesis, the patch and the ECO layout in `build/eco/` |
| `make eco-function`, `eco-early`, `eco-equiv` | sign-off of the patched bench, early checks and proof of the ECO's synthesized netlist |
| `make eco-signoff` | the sign-off of release 1.1, then the project's checks of the ECO layout |
| `make eco-trace`, `eco-ihp-timing` | IHP reference of the patched RTL, its timing and its pixel trace against the ECO layout |
| `make eco-handoff` | the hand-off views of release 1.1 in `build/eco/handoff/` |
| `make eco-frozen` | the frozen table of the ECO sign-off, from the start and final DEF |
| `make lp-eco` | release 1.2: the patched copy, its synthesis and the gating ECO layout in `build/lp/` |
| `make lp-function`, `lp-early`, `lp-equiv` | sign-off of the 1.2 bench, early checks of the ECO layout and proof of its synthesized netlist |
| `make lp-unit`, `lp-ihp-tree` | the gated wrapper's unit testbench, and the check that the 1.2 tree differs from 1.1's only in `rtl/sky130` |
| `make lp-signoff` | the sign-off of release 1.2, then the frozen-table, routed, equivalence, unit, IHP tree, trace and hand-off checks |
| `make lp-trace`, `lp-handoff`, `lp-picture` | the 1.2 routed netlist's pixel trace against the 1.1 IHP reference, the 1.2 hand-off views in `build/lp/handoff/`, and the README picture |
| `make lp-frozen` | the frozen table of the 1.2 sign-off |
| `make f90-route` | release 1.3: the 1.2 tree with the grade's constraints, its synthesis at 11.111 ns and its layout in `build/f90/`, to the skew round |
| `make f90-function`, `f90-early`, `f90-placed-timing` | sign-off of the bench at 11.111 ns, early checks of the placed grade, and its placed timing by path group against the go or no-go bars |
| `make f90-signoff` | the sign-off of release 1.3, then its routed, flow-timing, equivalence, tree, enable-cone, unit, trace and hand-off checks |
| `make f90-routed-checks`, `f90-flow-timing` | figures, interface slack, macro places against 1.2's and scan shift with sign-off's parasitics, and the flow's own timing on the open extractor's |
| `make sp-base` | release 1.4: the spare plan and the base stage on the 1.2 database, in `build/sp/` |
| `make sp-signoff` | the sign-off of release 1.4, then its routed, reach, spare-list, moved-net, equivalence, IHP tree, unit, trace and hand-off checks |
| `make sp-reach`, `sp-list`, `sp-moved-nets` | the reach of every register to a group, the spare list of the hand-off notes written again, and the nets whose wiring the base stage moved |
| `make sp-scan-checks`, `sp-early`, `sp-handoff`, `sp-picture` | floorplan and scan checks of the base, its early sign-off checks, the 1.4 hand-off views with the abstract compared with 1.2's, and the README picture |
| `make sp-trial`, `sp-trial-checks` | the metal-only stage on the trial change in `build/sp_trial/`, and its gate, wiring, floorplan and scan shift checks |
| `make sp-trial-signoff` | the sign-off of the trial, then its checks and its proof against the 1.2 synthesis |
| `make f90-trace`, `f90-handoff`, `f90-picture` | the routed 1.3 netlist's pixel trace against the 1.1 IHP reference at 11.111 ns, the 1.3 hand-off views with the abstract compared with 1.2's, and the README picture |

`build/` may be a link to a cache folder; everything in it is rebuilt from
the committed files.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`. Every file that names those tools or holds
their commands is in `tools/`. Verilator, OpenROAD and KLayout, and the
sky130 and IHP SG13G2 kits under `$PDK_ROOT`, are also needed. Python 3 with
the standard library runs the reference model, and the ECO patch proves its
nets with the Z3 solver (`z3` on the path).

## Documents

- `doc/spec.rst`: the specification, with the code stream, frame format, line
  timing, clocks, floorplan and budgets.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/integration.rst`: integration notes and the hand-off views.
- `doc/design_review.rst`: review findings and their state.
- `runs/`: the runs that decided something, and their table.
- `tests/cases/README.rst`, `tb/README.rst`, `flow/README.rst`: test cases,
  testbench and layout stages.
