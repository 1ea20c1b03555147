.. ----------------------------------------------------------------------------
.. table.rst : runs of the flow and their figures
.. ----------------------------------------------------------------------------

==============
Runs of vdec
==============

Every run that decided something is listed below, with the record that
explains it. Setup figures are at ss_100C_1v60 in functional mode, hold at
ff_n40C_1v95. Before the clock tree the clocks are ideal and the wires
estimated from placement, so hold is not yet repaired. Areas are the
standard-cell area reported by the stage, macros excluded.

===================  ==========  ============  ========  ========  =========  ========  =====  =========  =======  ================================
Run                  Date        Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Cells      Commit   Record
===================  ==========  ============  ========  ========  =========  ========  =====  =========  =======  ================================
synth-1              2026-12-22  synthesis     n/a       n/a       n/a        n/a       n/a    18,460     3ea7cf3  ``synth_first.rst``
synth-2              2026-12-22  synthesis     n/a       n/a       n/a        n/a       n/a    18,891     9e3e668  ``synth_first.rst``
ihp-1                2026-12-22  synthesis     -0.133    -0.241    n/a        n/a       n/a    31,082     1fbf423  ``ihp_reference.rst``
ihp-2                2026-12-22  synthesis     +1.677    0         n/a        n/a       n/a    31,349     b380482  ``ihp_reference.rst``
place-1              2026-12-22  placement     -2.829    -2.829    -0.624     274       n/a    21,790     3ea7cf3  ``place_first.rst``
place-2              2026-12-22  placement     +0.876    0         -0.554     271       n/a    21,790     9e3e668  ``place_first.rst``
cts-1                2026-12-22  clock tree    -4.751    -7.739    -0.355     n/a       n/a    25,671     none     ``layout_synchronizer_hold.rst``
cts-2                2026-12-22  clock tree    -4.751    -9.266    +0.062     n/a       n/a    26,267     3d09583  ``layout_synchronizer_hold.rst``
route-1              2026-12-22  global route  n/a       n/a       n/a        2,166     n/a    26,267     none     ``layout_global_route.rst``
route-2              2026-12-22  routing       -4.599    -4.599    +0.076     0         0      27,441     3d09583  ``layout_global_route.rst``
finish-1             2026-12-22  finish        -4.608    -4.608    +0.078     0         0      27,441     19348a2  ``layout_global_route.rst``
eco-1                2026-12-22  ECO           -4.592    -4.592    +0.155     0         0      29,739     none     ``layout_eco_round.rst``
eco-2                2026-12-22  ECO           -1.378    -1.378    -1.756     0         0      28,522     f734f2a  ``layout_clock_tree_depth.rst``
eco-3                2026-12-22  ECO           -0.818    -0.818    -0.589     0         0      27,057     612d77c  ``layout_clock_tree_depth.rst``
eco-4                2026-12-22  ECO           -1.311    -1.311    -0.470     0         0      27,308     a629ff7  ``layout_port_buffers.rst``
eco-5                2026-12-22  ECO           -1.208    -1.208    -0.462     0         0      26,873     ed8a188  ``layout_antenna_view.rst``
eco-6                2026-12-22  ECO           +1.806    0         +0.151     0         0      26,369     7f16b46  ``signoff_first.rst``
ihp-3                2026-12-22  synthesis     +2.104    0         n/a        n/a       n/a    31,392     f122f6e  ``signoff_whole.rst``
eco-6r               2026-12-22  ECO           +1.806    0         +0.151     0         0      26,369     f122f6e  ``signoff_whole.rst``
signoff-1            2026-12-22  sign-off      +1.890    0         +0.125     0         0      26,369     f122f6e  ``signoff_whole.rst``
signoff-2            2026-12-22  sign-off      +1.890    0         +0.125     0         0      26,369     1b57f64  ``signoff_whole.rst``
signoff-3            2026-12-22  sign-off      +1.890    0         +0.125     0         0      26,369     13c2398  ``signoff_whole.rst``
eco-7                2026-12-22  ECO           +1.715    0         +0.146     0         0      26,697     b7b2a58  ``signoff_closure.rst``
signoff-4            2026-12-22  sign-off      +1.928    0         +0.119     0         0      26,844     b7b2a58  ``signoff_closure.rst``
eco-8                2026-12-22  ECO           +1.868    0         +0.151     49        0      26,547     2dcb442  ``signoff_closure.rst``
signoff-5            2026-12-22  sign-off      +2.059    0         +0.134     49        0      26,547     2dcb442  ``signoff_closure.rst``
ihp-4                2026-12-22  synthesis     +2.104    0         n/a        n/a       n/a    31,400     2dcb442  ``signoff_closure.rst``
trace-2              2026-12-22  trace         n/a       n/a       n/a        n/a       n/a    26,547     2dcb442  ``trace_compare.rst``
release-1            2026-12-22  sign-off      +2.059    0         +0.134     49        0      26,547     83b0021  ``signoff_closure.rst``
signoff-6            2026-12-22  sign-off      +2.059    0         +0.134     49        0      26,547     83b0021  ``signoff_closure.rst``
handoff-1            2026-12-22  hand-off      n/a       n/a       n/a        n/a       n/a    26,369     ef664c8  ``handoff_views.rst``
handoff-2            2026-12-22  hand-off      n/a       n/a       n/a        n/a       n/a    26,547     2dcb442  ``handoff_views.rst``
synth-eco-1          2026-12-22  synthesis     n/a       n/a       n/a        n/a       n/a    18,996     bcdc6cc  ``eco_restart.rst``
ihp-5                2026-12-22  synthesis     +2.007    0         n/a        n/a       n/a    31,538     bcdc6cc  ``eco_restart.rst``
restart-3            2026-12-22  ECO           -0.447    n/a       +0.151     n/a       0      26,993     none     ``eco_restart.rst``
restart-4            2026-12-22  ECO           -0.020    -0.020    +0.151     11        0      27,004     e29a7f5  ``eco_restart.rst``
restart-5            2026-12-22  ECO           +0.799    0         +0.151     13        0      27,022     bdcfebc  ``eco_restart.rst``
restart-7            2026-12-22  ECO           +0.035    0         +0.151     12        0      27,010     a3612f8  ``eco_restart.rst``
eco-signoff-1        2026-12-22  sign-off      n/a       n/a       n/a        n/a       n/a    27,010     a3612f8  ``eco_restart.rst``
restart-9            2026-12-22  ECO           +0.472    0         +0.151     -3        0      n/a        c743b23  ``eco_restart.rst``
eco-signoff-2        2026-12-22  sign-off      n/a       n/a       n/a        n/a       n/a    n/a        c743b23  ``eco_restart.rst``
restart-11           2026-12-22  ECO           +0.341    0         +0.151     -22       0      27,196     cf05c4f  ``eco_restart.rst``
trace-3              2026-12-22  trace         n/a       n/a       n/a        n/a       n/a    27,196     cf05c4f  ``eco_restart.rst``
eco-signoff-3        2026-12-22  sign-off      n/a       n/a       n/a        n/a       n/a    27,196     cf05c4f  ``eco_restart.rst``
restart-13           2026-12-23  ECO           +0.505    0         +0.151     6         0      26,932     33e6c53  ``eco_restart.rst``
eco-signoff-5        2026-12-23  sign-off      n/a       n/a       n/a        n/a       n/a    26,932     33e6c53  ``eco_restart.rst``
restart-14           2026-12-23  ECO           +0.504    0         +0.151     0         0      26,936     fa3cb8f  ``eco_restart.rst``
eco-signoff-7        2026-12-23  sign-off      +0.896    0         +0.132     n/a       0      26,936     ff964d5  ``eco_restart.rst``
eco-release-1        2026-12-23  sign-off      +0.896    0         +0.132     n/a       0      26,936     ef7bbef  ``eco_restart.rst``
signoff-7            2026-12-23  sign-off      +2.059    0         +0.134     n/a       0      26,547     ef7bbef  ``eco_restart.rst``
eco-signoff-8        2026-12-23  sign-off      +0.896    0         +0.132     n/a       0      26,936     ef7bbef  ``eco_restart.rst``
ihp-6                2026-12-23  synthesis     +2.007    0         n/a        n/a       n/a    31,546     ef7bbef  ``eco_restart.rst``
trace-4              2026-12-23  trace         n/a       n/a       n/a        n/a       n/a    26,936     ef7bbef  ``eco_restart.rst``
gating-1             2026-12-23  ECO           +0.505    0         +0.151     n/a       0      26,937     none     ``eco_gating.rst``
gating-2             2026-12-23  ECO           +0.504    0         +0.151     0         0      26,937     a401db5  ``eco_gating.rst``
lp-function-1        2026-12-23  sign-off      n/a       n/a       n/a        n/a       n/a    n/a        none     ``eco_gating.rst``
lp-signoff-1         2026-12-23  sign-off      +0.896    0         +0.132     n/a       0      26,937     e572c48  ``eco_gating.rst``
trace-5              2026-12-23  trace         n/a       n/a       n/a        n/a       n/a    26,937     e572c48  ``eco_gating.rst``
handoff-3            2026-12-23  hand-off      n/a       n/a       n/a        n/a       n/a    26,937     e572c48  ``eco_gating.rst``
lp-signoff-2         2026-12-23  sign-off      +0.896    0         +0.132     n/a       0      26,937     e572c48  ``eco_gating.rst``
lp-release-1         2026-12-23  sign-off      +0.896    0         +0.132     n/a       0      26,937     80b4fd9  ``eco_gating.rst``
lp-signoff-3         2026-12-23  sign-off      +0.896    0         +0.132     n/a       0      26,937     80b4fd9  ``eco_gating.rst``
lp-signoff-5         2026-12-23  sign-off      +0.896    0         +0.132     n/a       0      26,937     92516dd  ``eco_gating.rst``
synth-f90-1          2026-12-23  synthesis     n/a       n/a       n/a        n/a       n/a    19,180     5c5ffd3  ``grade_90mhz.rst``
f90-1                2026-12-23  ECO           +0.256    0         +0.081     1         0      28,753     none     ``grade_90mhz.rst``
f90-timing-1         2026-12-23  sign-off      +0.453    0         +0.079     n/a       n/a    28,753     none     ``grade_90mhz.rst``
f90-function-1       2026-12-23  sign-off      n/a       n/a       n/a        n/a       n/a    n/a        none     ``grade_90mhz.rst``
f90-2                2026-12-23  ECO           +1.085    0         +0.083     6         0      26,427     5c5ffd3  ``grade_90mhz.rst``
f90-signoff-1        2026-12-23  sign-off      +1.257    0         +0.074     n/a       0      26,427     5c5ffd3  ``grade_90mhz.rst``
f90-3                2026-12-23  skew round    +1.217    0         +0.037     4         0      26,678     72a8d33  ``grade_90mhz.rst``
f90-signoff-2        2026-12-23  sign-off      n/a       n/a       n/a        n/a       n/a    26,678     72a8d33  ``grade_90mhz.rst``
f90-4                2026-12-23  skew round    +1.255    0         +0.149     31        0      26,763     bbad193  ``grade_90mhz.rst``
f90-signoff-3        2026-12-23  sign-off      +1.278    0         +0.138     n/a       0      26,763     bbad193  ``grade_90mhz.rst``
trace-6              2026-12-23  trace         n/a       n/a       n/a        n/a       n/a    26,763     bbad193  ``grade_90mhz.rst``
f90-release-1        2026-12-23  sign-off      +1.278    0         +0.138     n/a       0      26,763     0f4378c  ``grade_90mhz.rst``
f90-signoff-4        2026-12-23  sign-off      +1.278    0         +0.138     n/a       0      26,763     ac00bd8  ``grade_90mhz.rst``
sp-base-1            2026-12-24  spare base    +0.496    0         +0.151     0         0      27,934     none     ``spare_cells.rst``
sp-signoff-1         2026-12-24  sign-off      n/a       n/a       n/a        n/a       n/a    27,934     none     ``spare_cells.rst``
sp-trial-1           2026-12-24  metal-only    +0.488    0         +0.096     n/a       0      27,934     none     ``spare_cells.rst``
sp-base-2            2026-12-24  spare base    n/a       n/a       n/a        n/a       n/a    n/a        none     ``spare_cells.rst``
sp-base-3            2026-12-24  spare base    n/a       n/a       n/a        n/a       314    n/a        none     ``spare_cells.rst``
sp-base-4            2026-12-24  spare base    +0.500    0         +0.151     0         0      27,947     c1fce01  ``spare_cells.rst``
sp-trial-2           2026-12-24  metal-only    +0.487    0         +0.097     n/a       0      27,947     c7dc1f9  ``spare_cells.rst``
sp-signoff-2         2026-12-24  sign-off      +0.888    0         +0.132     n/a       0      27,947     cb67999  ``spare_cells.rst``
sp-trial-signoff-1   2026-12-24  sign-off      +0.884    0         +0.086     n/a       0      27,947     c7dc1f9  ``spare_cells.rst``
sp-release-1         2026-12-24  sign-off      +0.888    0         +0.132     n/a       0      27,947     8669208  ``spare_cells.rst``
sp-signoff-3         2026-12-24  sign-off      +0.888    0         +0.132     n/a       0      27,947     4281297  ``spare_cells.rst``
branch-1             2026-12-24  branch trial  n/a       n/a       n/a        n/a       0      27,947     none     ``metal_irq.rst``
branch-2             2026-12-24  branch trial  n/a       n/a       n/a        n/a       12     27,947     none     ``metal_irq.rst``
branch-3             2026-12-24  branch trial  n/a       n/a       n/a        n/a       0      27,947     none     ``metal_irq.rst``
branch-4             2026-12-24  branch trial  n/a       n/a       n/a        n/a       0      27,947     none     ``metal_irq.rst``
irq-g13-1            2026-12-24  metal-only    n/a       n/a       n/a        n/a       29     27,947     none     ``metal_irq.rst``
irq-g13-2            2026-12-24  metal-only    n/a       n/a       n/a        n/a       33     27,947     none     ``metal_irq.rst``
irq-g13-3            2026-12-24  metal-only    n/a       n/a       n/a        n/a       22     27,947     none     ``metal_irq.rst``
irq-g13-4            2026-12-24  metal-only    n/a       n/a       n/a        n/a       13     27,947     none     ``metal_irq.rst``
irq-g13-5            2026-12-24  metal-only    n/a       n/a       n/a        n/a       3      27,947     none     ``metal_irq.rst``
irq-g13-6            2026-12-24  metal-only    n/a       n/a       n/a        n/a       5      27,947     none     ``metal_irq.rst``
irq-g13-7            2026-12-24  metal-only    n/a       n/a       n/a        n/a       29     27,947     none     ``metal_irq.rst``
irq-1                2026-12-24  metal-only    +0.493    0         +0.129     n/a       0      27,947     569c3e0  ``metal_irq.rst``
irq-function-1       2026-12-24  sign-off      n/a       n/a       n/a        n/a       n/a    n/a        9a6d5a6  ``mutants.rst``
ihp-1-5              2026-12-24  synthesis     +1.945    0         n/a        n/a       n/a    31,657     3adce1e  ``ihp_reference_1_5.rst``
ci-split-1           2026-12-24  CI            n/a       n/a       n/a        n/a       n/a    n/a        7f3fb99  ``ci_split.rst``
release-checks-1     2026-12-24  release chk   n/a       n/a       n/a        n/a       n/a    n/a        94d2840  ``ci_split.rst``
irq-signoff-1        2026-12-24  sign-off      +0.884    0         +0.102     n/a       0      27,947     20c0972  ``metal_irq.rst``
irq-routed-1         2026-12-24  routed chk    +0.882    0         n/a        n/a       n/a    27,947     df7719d  ``metal_irq.rst``
irq-release-1        2026-12-24  sign-off      +0.884    0         +0.102     n/a       0      27,947     df7719d  ``metal_irq.rst``
ci-split-2           2026-12-24  CI            n/a       n/a       n/a        n/a       n/a    n/a        ea04b39  ``ci_split.rst``
irq-signoff-2        2026-12-24  sign-off      +0.884    0         +0.102     n/a       0      27,947     df7719d  ``metal_irq.rst``
release-checks-2     2026-12-24  release chk   n/a       n/a       n/a        n/a       n/a    n/a        d6dedd4  ``ci_split.rst``
pwr-1                2026-12-24  routing       +1.938    0         +0.151     1         0      25,513     none     ``tree_1_6.rst``
pwr-2                2026-12-24  skew round    +1.840    0         +0.151     0         0      25,150     none     ``tree_1_6.rst``
pwr-3                2026-12-24  spares        +1.427    0         +0.141     0         0      26,556     4dbde57  ``tree_1_6.rst``
pwr-signoff-1        2026-12-24  sign-off      n/a       n/a       n/a        n/a       n/a    26,556     b21b512  ``tree_1_6.rst``
pwr-4                2026-12-24  spares        +1.577    0         +0.134     0         0      26,572     c030a90  ``tree_1_6.rst``
pwr-signoff-2        2026-12-24  sign-off      +1.789    0         +0.115     n/a       0      26,572     bc96b73  ``tree_1_6.rst``
pwr-signoff-3        2026-12-25  sign-off      +1.789    0         +0.115     n/a       0      26,572     f41596e  ``tree_1_6.rst``
pwr-5                2026-12-25  spares        +2.111    0         +0.126     0         0      26,880     c57cc92  ``tree_1_6.rst``
fix-1                2026-12-25  spares        +1.125    0         +0.139     0         0      28,197     119d25e  ``faults_1_7.rst``
fix-signoff-1        2026-12-25  sign-off      +1.183    0         +0.137     n/a       0      28,197     119d25e  ``faults_1_7.rst``
fix-function-2       2026-12-25  function      n/a       n/a       n/a        n/a       n/a    n/a        dc10116  ``faults_1_7.rst``
gating-releases-1    2026-12-25  count         n/a       n/a       n/a        n/a       n/a    n/a        dc10116  ``faults_1_7.rst``
fix-release-1        2026-12-25  sign-off      +1.183    0         +0.137     n/a       0      28,197     dc10116  ``faults_1_7.rst``
fix-signoff-2        2026-12-25  sign-off      +1.183    0         +0.137     n/a       0      28,197     dc10116  ``faults_1_7.rst``
ci-fix-1             2026-12-25  CI            n/a       n/a       n/a        n/a       n/a    n/a        dc10116  ``faults_1_7.rst``
fix-release-2        2026-12-25  sign-off      +1.183    0         +0.137     n/a       0      28,197     c341b48  ``faults_1_7.rst``
fix-signoff-3        2026-12-25  sign-off      +1.183    0         +0.137     n/a       0      28,197     c341b48  ``faults_1_7.rst``
===================  ==========  ============  ========  ========  =========  ========  =====  =========  =======  ================================

Overflow is the number of tracks by which the last global route of the stage
exceeds the router's adjusted capacity, counted on each layer of every gcell
edge and summed. The figures of eco-8 and restart-14, and of the sign-off runs
made on layout eco-8, are restated from the congestion reports and logs of
those runs. In restart-14 the route of the patch left 228 tracks over and that
of the first repair round 59, and the last route, that of the second round,
left none. The other figures are not restated, because the reports of those
runs are gone. The count used before took usage less capacity over all layers
of an edge and could read the markers of an earlier route, so the figures
made with it can be negative or too high. Gating-1 was counted that way and
is not restated.
