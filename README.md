# flatbill-vdec

`vdec` is an AVTP compressed-video listener and line decoder for sky130. It
takes one camera stream of IEEE 1722 frames from a 32-bit AXI4-Stream, rebuilds
each line's slice in SRAM, decodes it into wavelet coefficients and sends one
1920-pixel RAW12 line, two pixels a cycle, at each release of a media clock
locked to gPTP time. It runs at 75 MHz on sky130_fd_sc_hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, and is the second-source port of a
block first built for IHP SG13G2, whose pixel output it matches cycle for cycle.

![Routed layout of vdec, run eco-6r, with standard cells colored by unit](doc/images/layout.png)

**Status: signed off.** The routed design (layout run eco-6r, eco-6 rebuilt
from synthesis) passed the whole sign-off run in both modes at ss, tt and ff, and
the run with `--record` ended in SIGNOFF PASS (runs signoff-1 and signoff-2 in
`runs/table.rst`, records in `runs/signoff_whole.rst`). `make signoff` in a
clean clone rebuilt the design to GDS and passed again with the same figures
(signoff-3). `signoff/pending` is empty and has been removed. The RTL is frozen at commit e8eeb5f.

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

Utilization is 45.3% at the floorplan, 46.2% placed and 46.9% routed. Review
findings R5, R10 and R11 stay open as known limits (`doc/design_review.rst`).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run (see `runs/table.rst`) and the commit that made
it. Sign-off figures come from run signoff-1 on layout run eco-6r, rebuilt at
commit f122f6e with the figures of eco-6.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, OCV | 13.333 ns, setup WNS >= 0 | +2.161 ns | signoff-1 | f122f6e |
| Fabric clock | 20 ns | +1.890 ns recovery from `fabric_rst_n`, the worst of the run; +7.47 ns register to register (flow extraction) | signoff-1, eco-6r | f122f6e |
| Scan shift, both clocks | 50 ns | +20.78 ns setup, +0.125 ns hold | signoff-1 | f122f6e |
| Hold, ss, tt and ff | >= 0 | +0.125 ns (ff), +0.229 ns (tt), +0.468 ns (ss) | signoff-1 | f122f6e |
| Line time, sustained | <= 1,024 cycles | 999 cycles | signoff-1 (bench) | f122f6e |
| Release to first pixel pair | <= 64 cycles | 26 cycles | signoff-1 (bench) | f122f6e |
| SRAM half-cycle read slack | >= 3 ns (plan) | +4.946 ns at ss, +5.579 ns at ff, typical SRAM view (estimate) | signoff-1 (layout figures) | f122f6e |
| Nibble-pointer loop logic | 9 ns (plan) | 8.3 ns placed | place-2 | 9e3e668 |
| Size | about 36,000 placed cells | 18,907 synthesized, 26,369 placed | signoff-1 | f122f6e |
| Outline | about 2:1, 45% | core 3378.24 x 1689.12 um, 46.86% routed | signoff-1 | f122f6e |
| Scan | four balanced chains | 1,464, 1,464, 1,463, 1,463 flops | signoff-1 (scan shift) | f122f6e |
| Clock trees, ss | skew at port registers | core_clk 4.28 to 5.02 ns, fabric_clk 2.92 to 3.39 ns; port skew 0.114 and 0.090 ns | signoff-1 | f122f6e |
| IR drop per rail | <= 3% | 0.394% VPWR, 0.370% VGND (estimate, typical SRAM view) | signoff-1 | f122f6e |
| Power, tt, workload | none | 103.6 mW, 73.3 mW of it in the SRAMs (estimate) | signoff-1 | f122f6e |
| Signal layers, DRC, LVS | met1 to met4, no marker | 0 nets above met4, 0 DRC markers, LVS clean | signoff-1 | f122f6e |
| IHP reference, slow 1.08 V 125 C | meets 75 MHz before layout | +2.104 ns | ihp-3 | f122f6e |
| IHP against sky130 pixel trace | cycle-identical | identical on workload and lost-slice runs | trace | f122f6e |
| Equivalence, final netlist | proved | 5,854 of 5,854 registers against synthesis | signoff-1 | f122f6e |
| Coverage | 90% of lines and branches | 99.61% lines, 99.24% branches | signoff-1 | f122f6e |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-1 | f122f6e |

Power, IR drop and the paths through the SRAMs are estimates, because the
macro has a typical Liberty view only. The comparison of the final netlist
with the RTL rests on random cycles for 59 of 18,098 compare points. DRC did
not check density. Mutants 23 and 93 (bit 13 of an event counter) survive the
top-level bench and are caught by the register unit testbench
(`runs/mutants.rst`).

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
| `make function` | sign-off of the bench, coverage and mutants |
| `make early` | sign-off of constraints and taps on the placed design |
| `make cases` | test cases regenerated from the reference model |
| `make unit` | the unit testbenches |
| `make signoff` | the whole sign-off run, then the project's checks of the routed design |
| `make routed-checks` | figures at ss and ff, floorplan targets and scan shift on the final views |
| `make handoff` | GDS, LEF, Liberty at ss and ff, netlists, SPEF and SDC in `build/handoff/`, read back and compared with the routed design |

`build/` may be a link to a cache folder; everything in it is rebuilt from
the committed files.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`. Every file that names those tools or holds
their commands is in `tools/`. Verilator, OpenROAD and KLayout, and the
sky130 and IHP SG13G2 kits under `$PDK_ROOT`, are also needed. Python 3 with
the standard library runs the reference model.

## Port from IHP SG13G2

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

## Documents

- `doc/spec.rst`: the specification, with the code stream, frame format, line
  timing, clocks, floorplan and budgets.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/integration.rst`: integration notes and the hand-off views.
- `doc/design_review.rst`: review findings and their state.
- `runs/`: the runs that decided something, and their table.
- `tests/cases/README.rst`, `tb/README.rst`, `flow/README.rst`: test cases,
  testbench and layout stages.
