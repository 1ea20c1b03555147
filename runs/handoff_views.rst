.. ----------------------------------------------------------------------------
.. handoff_views.rst : hand-off views of the signed-off layout
.. ----------------------------------------------------------------------------

========================
Hand-off views of vdec
========================

1 Run
=====

``make handoff`` wrote the views for chip integration (run handoff-1) from the
final database of layout run eco-6r, the layout that passed sign-off, and read every view
back. It ran on a read-only copy of that build, each run of the router on 4
threads. The five writing runs and the seven reading runs took 7 to 14 s in
all, depending on the load of the machine, and used at most 0.6 GB. The views are listed below.

==================================  ===========================================================
File                                Content
==================================  ===========================================================
``vdec.gds``                        layout merged with the kit's cells and the SRAM layout, as
                                    the finish of stage 11 streamed it
``vdec.lef``                        abstract of 3418.72 x 1754.40 um with 233 signal pins, and
                                    ``VPWR`` and ``VGND`` as 62 met5 straps each
``vdec_ss_100C_1v60.lib``           functional timing model at ss, 1.60 V, 100 C
``vdec_ff_n40C_1v95.lib``           functional timing model at ff, 1.95 V, -40 C
``vdec.v``, ``vdec.pg.v``           final netlist without decap and fill cells (69,817
                                    instances), and with all cells and supplies (318,578)
``vdec_ss_100C_1v60.spef``,         the flow's extraction with the kit's max and min RC rules
``vdec_ff_n40C_1v95.spef``
``vdec_func.sdc``,                  each mode's constraints after the clock tree, with
``vdec_shift.sdc``                  propagated clocks and port budgets on a reference register
==================================  ===========================================================

2 Abstract
==========

The abstract writer gives ``VPWR`` and ``VGND`` as pins on met5, one shape for
every strap over the full die width and one 1.6 um square at each of its ends,
so the chip can join every strap at the west and east edges (*flatbill-vdec
specification*, section 7). The supply pins needed no change. The obstructions
did, because both forms of the writer cover the straps with a met5
obstruction. The stage writes the whole-die form and drops its met5 section.
The forms are compared below.

===========================  ==========================  ========================  ===================
Item                         Default form                Whole-die form            Hand-off
===========================  ==========================  ========================  ===================
Size                         29.5 MB                     126 kB                    126 kB
Obstruction rectangles       627,668                     8                         7
met5 obstruction             one rectangle over all      the whole die             none
                             straps (y 45.44 to
                             1719.84 um)
Supply pins                  62 met5 straps per net      the same                  the same
===========================  ==========================  ========================  ===================

The check loads the abstract beside the routed database and compares it pin
by pin. Every signal pin has the layer and shape of its port
and lies on its planned edge, every met5 strap of the grid is a pin shape that
reaches both edges, and met1 to met4 are obstructed over the whole die.

::

  check_handoff: VPWR pin holds 62 met5 straps in 186 shapes
  check_handoff: VGND pin holds 62 met5 straps in 186 shapes
  check_handoff: signal pins west 39, east 29, south 165, north 0
  check_handoff: whole-die obstructions on li1 met1 met2 met3 met4 nwell pwell

3 Timing models
===============

Each model was written in a run with only its corner's libraries and
parasitics, from a copy of the functional SDC without its ``set_driving_cell``
line. The writer warned that it leaves out path exceptions given with
``-through`` or ``-to``. In functional mode those are the bounds on the
crossings and the lockup latches inside the block and the false path to
``scan_out``, so the model times ``scan_out`` where the SDC does not.

Each model was then linked in a fresh run as the one instance of a top
netlist, through the hand-off LEF and Liberty. The same plain constraints were
put on that top and on the routed database with the hand-off SPEF: both clocks
propagated, every input at 0 ns and every output at 0 ns against its
interface's clock, 10 fF on the outputs and the functional SDC's 5% OCV
derates. Setup and hold are the period less the setup slack and the negative
hold slack, and the clock to output is the latest and earliest arrival. Every
port of the stream, gPTP time, pixel and AHB-Lite interfaces was compared,
with ``irq`` and ``fabric_rst_n`` in the AHB-Lite group. A few ports are
listed below, in ns.

==================  ===============  ========  ========  ========  ========
Port                Figure           ss block  ss model  ff block  ff model
==================  ===============  ========  ========  ========  ========
s_axis_tdata[0]     setup            -2.488    -2.488    -0.965    -0.965
s_axis_tdata[0]     hold             3.210     3.210     1.164     1.164
s_axis_tready       output, late     6.886     6.889     2.315     2.315
ptp_time[0]         setup            -2.323    -2.323    -0.837    -0.837
ptp_time[47]        hold             3.047     3.047     1.114     1.114
pix_ready           setup            -0.845    -0.845    -0.419    -0.419
pix_valid           output, late     5.951     5.954     2.073     2.073
pix_data[0]         output, early    5.375     5.374     1.821     1.820
ahb_hsel            setup            0.977     0.977     0.285     0.285
ahb_hwdata[31]      hold             0.272     0.272     0.131     0.131
ahb_hrdata[0]       output, late     6.311     6.321     2.096     2.097
ahb_hreadyout       output, early    5.553     5.549     1.857     1.856
==================  ===============  ========  ========  ========  ========

Setup is negative and hold large on the core ports because the core clock
reaches its registers 4.2 to 5.0 ns after the pin at ss. The whole comparison
gave the lines below, against an allowed difference of 0.02 ns.

::

  check_handoff: 402 figures compared at ss_100C_1v60, 38 without a path on both sides, largest difference 0.0102 ns (ahb_hrdata[19] late)
  check_handoff: 402 figures compared at ff_n40C_1v95, 38 without a path on both sides, largest difference 0.0021 ns (pix_eol late)

The 38 figures without a path belong to inputs that no register reads
(``ptp_time[63:48]``, ``ahb_hsize[2]``, ``ahb_htrans[0]``) and to
``ahb_hresp``, which is driven from a tie cell.

The model's setup and hold arcs already carry the block's OCV derates, but its
clock-to-output arcs do not. With the derates left off the top, every
setup and hold figure still matched, while all 126 clock-to-output figures
missed by up to 0.333 ns at ss. Until the change of section 7, the chip
therefore had to derate the block's clock-to-output arcs itself.

A fast model was also written twice with both corners loaded, once with a
scene for each corner and once with two delay corners. Both matched the block
at ff within 2 ps, so the mixing of corners that can give a fast view the slow
clock-to-output was not seen with this version of the router. The views are
still written one corner a run.

4 Netlists, parasitics and constraints
======================================

The netlist without supplies was linked against the kit's and the SRAM's LEF
and Liberty with the functional SDC, and the netlist with supplies with the
shift SDC. The first has the abstract's signal pins as ports and the second
all of its pins, and the slow SPEF annotates each with no warning and leaves no
loaded driver without parasitics. Both SPEF files annotate the routed database
in the same way. Both SDC files read with no warning, with two propagated
clocks. In both modes the port budgets refer to the clock pin of
``u_idwt.g_band[0].group[16]`` for ``core_clk`` and of
``u_regs.commit_stream_id[11]`` for ``fabric_clk``, the registers nearest the
mean clock arrival at ss.

5 Bad views
===========

The check was run on damaged copies of the views in the build folder, and it
failed with exit code 1 on each. The damaged views are listed below with the
steps that failed.

========================================  =========================================
Damage                                    Steps that failed
========================================  =========================================
slow Liberty cut after 250,000 bytes      model-ss
abstract without the pin ``ahb_hsel``     abstract, model-ss, netlist-func
slow SPEF of stage 10 in its place        block-ss
slow model in place of the fast one       model-ff
========================================  =========================================

The first line of each failure is given below.

::

  check_handoff: FAIL read_liberty vdec_ss_100C_1v60.lib: STA-0164
  check_handoff: FAIL port ahb_hsel has no pin in the abstract
  check_handoff: FAIL the model has 232 pins for 233 ports of the netlist
  check_handoff: FAIL vdec.v has 233 ports, the abstract 232 pins to match
  check_handoff: FAIL 1214 warnings reading .../vdec_ss_100C_1v60.spef, first: WARNING STA-1647] ...
  check_handoff: FAIL 393 loaded drivers have no parasitics in .../vdec_ss_100C_1v60.spef
  check_handoff: FAIL vdec_ff_n40C_1v95.lib is not at 1.95 V and -40.0 C

The cut Liberty stopped its reader with a syntax error at line 6540, and the
slow model in place of the fast one also missed on 401 of the 402 compared
figures.
With the cut Liberty in the build folder, ``make handoff`` stopped with error 1
on the check target after running every step.

6 Rebuilt layout
================

After the layout was rebuilt with every SRAM input held to 0.5 ns, the scan
chains ending on reset flops and the SRAM clock buffers beside their pins
(layout run eco-8, built at commit 2dcb442), ``make handoff`` wrote and
checked the views again on the real build folder (run handoff-2). Every step passed, with the lines below.

::

  check_handoff: 402 figures compared at ss_100C_1v60, 38 without a path on both sides, largest difference 0.0072 ns (pix_eol late)
  check_handoff: 402 figures compared at ff_n40C_1v95, 38 without a path on both sides, largest difference 0.0018 ns (pix_eol late)
  check_handoff: vdec.v linked, 233 ports, 69995 instances
  check_handoff: vdec.pg.v linked, 235 ports, 318691 instances

7 OCV derate on the timing models
=================================

The sign-off timing derates every cell and wire of the block by 5% (late 1.05,
early 0.95), and the models' setup and hold arcs carried that derate while
their clock-to-output arcs did not. The slow model was written again from the
same database with the SDC's derates removed, with 10% in their place and
with 10% on every instance. In each case every setup and hold table moved with
the derate, and every clock-to-output and clock tree table stayed exactly the
same. A model written for a scene of its own gave the same tables. The model
writer therefore takes the derates into its checks only, and none of the
ways tried carries them into its delay arcs. Its clock tree arcs are the
block's insertion without derate (``core_clk`` rise 4.636 to 4.903 ns at ss,
against 4.405 to 5.148 ns derated). The check of section 3 derated the model's top as well as
the block, which scaled the model's clock-to-output arcs at the top and so hid
the fault. A chip derate does not reach the clock tree arcs at all.

The stage now keeps the model as written in its run folder and scales its
delay tables with ``scripts/derate_model.py``. The late clock-to-output and
the maximum clock tree arcs are multiplied by the SDC's late derate and their
early counterparts, which the writer marks with an ``sdf_cond``, by its early
derate. Transition tables and checks are left alone. The factors are read from
the design-wide ``set_timing_derate`` lines of the SDC, which must give cells
and nets the same value. The SRAM's 10% derate does not enter, because no
port path and no clock path passes through a macro. The script writes its
factors into the library's comment and prints one line, as below.

::

  handoff: functional timing model at ss_100C_1v60 written, 69 late arcs scaled by 1.05 and 69 early arcs by 0.95 (276 tables), 282 check arcs kept

The check now times the model with no derate at all, as a chip that keeps its
own derate off the block sees it, and compares it with the derated block. It
also compares the early and late insertion of each clock edge, which the
model reports through its clock tree arcs. ``make handoff`` was first run on
a copy of the views with the models as written, without the derate. It
stopped with error 1 on the check target after 134 failures at each corner,
every one a clock-to-output or insertion figure, and all 276 setup and hold
figures matched. The smallest clock-to-output figure, 1.71 ns early at ff,
moves by 0.09 ns with the derate, so a model without it cannot pass within the
0.02 ns allowed at either corner.

::

  check_handoff: FAIL s_axis_tready late is 7.547 ns in the block, 7.191 ns in the model
  check_handoff: FAIL core_clk late_rise is 5.148 ns in the block, 4.903 ns in the model
  check_handoff: clock to output, 126 figures, largest difference -0.3561 ns (s_axis_tready late)
  check_handoff: 134 failures in model at ss_100C_1v60
  check_handoff: clock to output, 126 figures, largest difference -0.1219 ns (s_axis_tready late)
  check_handoff: 134 failures in model at ff_n40C_1v95

``make handoff`` then wrote and checked the derated views of the release
layout (run handoff-3, 69,995 instances as in run handoff-2), and every step
passed with the lines below.

::

  check_handoff: 410 figures compared at ss_100C_1v60, 38 without a path on both sides, largest difference 0.0072 ns (pix_eol late)
  check_handoff: setup and hold, 276 figures, largest difference 0.0001 ns (ahb_haddr[10] setup)
  check_handoff: clock to output, 126 figures, largest difference 0.0072 ns (pix_eol late)
  check_handoff: clock insertion, 8 figures, largest difference 0.0000 ns (core_clk late_fall)
  check_handoff: 410 figures compared at ff_n40C_1v95, 38 without a path on both sides, largest difference 0.0018 ns (pix_eol late)

The figures of a few arcs are listed below in ns, for the derated block and
for the model as written and as derated, both timed without a derate.

==================  ==========  ========  ========  ========  ========  ========  ========
Port                Figure      ss block  ss as     ss        ff block  ff as     ff
                                          written   derated             written   derated
==================  ==========  ========  ========  ========  ========  ========  ========
s_axis_tready       late        7.547     7.191     7.551     2.563     2.441     2.563
s_axis_tready       early       6.600     6.946     6.598     2.192     2.307     2.191
pix_valid           late        6.554     6.246     6.558     2.280     2.172     2.281
pix_valid           early       5.846     6.153     5.845     1.996     2.101     1.996
ahb_hrdata[0]       late        6.174     5.883     6.178     2.067     1.970     2.068
ahb_hrdata[0]       early       5.470     5.756     5.468     1.825     1.919     1.824
core_clk            early rise  4.405     4.636     4.405     1.518     1.598     1.518
core_clk            late rise   5.148     4.903     5.148     1.805     1.719     1.805
fabric_clk          late rise   2.943     2.803     2.943     1.027     0.978     1.027
s_axis_tdata[0]     setup       -2.747    -2.747    -2.747    -1.059    -1.059    -1.059
==================  ==========  ========  ========  ========  ========  ========  ========

The slow model as written was also timed at a top derated by 5%, where
``pix_valid`` arrived at 6.558 ns, and with the model's library cell set to a
derate of 1.0 as well, where it arrived at 6.246 ns, as with no derate at all.
A chip can therefore keep its own derate off the block by that cell alone.

The stage and its check now also take the stage from ``HANDOFF_STAGE`` and
the folders from ``FLOW_BUILD``. ``make handoff`` with the build folder set to
a copy of the ECO's routed database as it stood then, ``HANDOFF_STAGE`` set to
``eco_restart`` and the ECO's constraints passed every step, with 70,452
instances in the netlist and the commit bank's restart register in the
functional SDC. ``make eco-handoff`` itself was not run.

8 Not checked
=============

The items below were left out.

- The GDS was copied, not read back. The finish stage's stream step fails on
  any cell without a layout, and the sign-off run reads the final GDS.
- No model was written for shift mode or for the tt corner, and the scan ports,
  the clock ports and ``core_rst_n`` were not compared. Functional timing
  bounds ``core_rst_n`` with a maximum delay, which the model cannot hold.
- The model's clock checks (minimum period and pulse widths) were not
  compared. The writer derates them itself (11.46 ns of minimum period for
  ``core_clk`` at ss in run handoff-3).
- The SPEF handed over is the flow's extraction. The sign-off run extracts its
  own, which was not taken over.
- Figures on paths through the SRAMs rest on its typical view and are
  estimates. No compared port path passes an SRAM.
- Nothing that the sign-off command judges was checked here, and the block's
  own slack was not judged.
