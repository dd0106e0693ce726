=====================================================
Full rebuild of the committed flow and its congestion
=====================================================

1 Runs
======

The flow was rebuilt from an empty build folder on a new machine with
``make groute`` at commit d5c1f48 plus a final full global route in the
groute stage (x15). The pins stage was then corrected (commit 44f11b4:
bus bits in index order, exact pitches), and the stages from pins on
were rebuilt (x16) and taken on to the detailed route with
``make droute DROUTE_END_ITER=10``. The placement and clock tree trials
below start from x16's detailed placement unless stated otherwise. Every
stage ran with the thread counts of flow/config.mk (7 threads, 11 for the
detailed route); trials ran with 4 threads beside them.

The stage times of x15 and x16 are listed below. x15's clock tree stage
shared the machine with two placement trials.

============  ==========  ==========
Stage         x15 (min)   x16 (min)
============  ==========  ==========
synth         1.3         (x15's)
floorplan     0.2         0.1
gplace        14.0        13.4
dplace        2.6         2.3
cts           13.3        6.1
groute        19.5        19.0
============  ==========  ==========

2 Global route
==============

Both runs overflowed at the first global route, and more after the
repairs, against 277 on run x11 of the older TritonCTS tree and an
earlier placement.

===========================  ==========  ==========
Figure                       x15         x16
===========================  ==========  ==========
First route overflow         4,228       1,087
Final full route overflow    8,582       3,625
Setup at ss before repair    -3.505 ns   -5.952 ns
Setup at ss after repair     -3.379 ns   -2.434 ns
Hold at ss / ff after        -0.531 /    -0.284 /
repair                       -0.390 ns   -0.338 ns
===========================  ==========  ==========

The groute log of x16 gives, for the first route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1030474        512384           49.72%            10 / 10 / 1087

and for the full route after the repairs::

    Total          1030159        534637           51.90%            14 / 14 / 3625

The full route after the repairs replaces the incremental routes'
guides. On x15 the repairs' incremental routes were not reported apart,
so the gain against them is not known; the full route doubled the first
route's overflow on both runs, because the repairs add about 22,000
units of demand in the same tiles.

Of x15's first-route overflow, 4,366 of 5,750 report units lie in the
upper SRAM row's span (y 812 to 1,228 um), 4,592 on edges of zero
capacity over the macros, most between x 1,200 and 1,900 um: the east
part of u_smp_o0, the east upper channel and the west part of u_smp_e1.
The nets in those tiles are mostly the equalizer lanes' own
(u_eq_lane1 1,323, u_eq_lane0 830) and the solver's (549), from cells
that the placer put in the east upper channel and the band, as recorded
for x11.

x16's clock on the global route's parasitics (the clock check's script
with ``estimate_parasitics -global_routing``) gives 4.255 ns insertion
and 1.499 ns skew at ss, against 3.223 ns and 0.399 ns on placement
parasitics after the tree stage. The latest sinks belong to
u_eq_lane1, in the congested tiles.

3 What the tree stage adds
==========================

A global route alone (the first route of the groute stage, nothing
else) was run on x16's detailed placement and on its tree stage's
database. The guides were summed by net class.

=============================  ================  ==============
Figure                         8_dplace          9_cts
=============================  ================  ==============
Overflow                       6                 1,087
Router's wirelength            4.245 m           4.988 m
Clock net guides               0.490 m (418)     0.804 m (3,027)
Scan link net guides           1.091 m           1.197 m
Other signal net guides        5.519 m           6.164 m
Hold delay net guides          n/a               0.038 m (759)
=============================  ================  ==============

The placement itself routes: the tree stage's added wire, 0.31 m of
clock and 0.65 m of signal guides, is what pushes the upper row's span
over its capacity. A second pair of the same probes counted apart the
nets that reach a clock gate's GATE or SCE pin: they grow from 0.015 m
(73 nets) to 0.222 m (208 nets), because the tree stage splits the 73
gates into 1,059 clones at their register groups and the enable and
test enable nets follow every clone. The other signal nets grow from
5.506 m to 5.948 m with the repair's buffers and the detours that the
new overflow causes, which were not told apart.

Two tree-stage variants were run on the same placement and judged by
the same global route.

==================================  ========  ===========  ============  ==============
Tree stage variant                  Overflow  Scan guides  Hold buffers  Setup at ss
                                                                         after repair
==================================  ========  ===========  ============  ==============
Committed (planned tree, restitch)  1,087     1.197 m      902           -0.185 ns
TritonCTS tree of commit 3990795    1,971     1.203 m      n/a           +0.023 ns
Planned tree, no restitch           693       1.163 m      895           -0.159 ns
==================================  ========  ===========  ============  ==============

The planned tree routes better than the tree builder's on this
placement. The restitch by clock leaf cut links across leaves from
5,361 to 1,724, but saved only 7 hold buffers here and raised the
overflow from 693 to 1,087. One run of each was made, so the overflow
difference is not separated from run-to-run variation of the tree
stage.

4 Placement trials
==================

Two placement changes aimed at the centre of the middle channel, where
x11's detailed route left most of its met1 shorts, were judged by
signal pins per 6.9 um tile (the detailed router's pin access) and by a
global route of the detailed placement.

==================================  ==========  ===========  ============  ========
Placement                           HPWL        Centre pins  Centre tiles  Overflow
                                                p75 / p90    over 20 pins
==================================  ==========  ===========  ============  ========
Committed (x16)                     2.557 m     18 / 24      1,399         6
Routability-driven (x17)            2.961 m     18 / 24      1,314         4,339
Centre held to 50% (x18)            3.320 m     10 / 13      2             34,796
==================================  ==========  ===========  ============  ========

The centre is the middle channel between x 600 and 1,700 um. x18 held it
below 50% with a partial blockage during global placement, as the west
end is held. It emptied the dense tiles, but the cells moved into the
channels and the band, and the placer's wire grew by 30%. The
routability mode added 16% of wire and left the dense tiles as they
were. Both were dropped.

5 Macro arrangement
===================

The alternative of one contiguous logic region against the north edge
was worked through on the locked outline before any script was changed.
The core is 2,355.20 by 1,308.32 um, and the seven macros cover
1,710,283 um2 of it (55.5%). The placer counts 694,681 um2 of cells in
1,132,313 um2 of rows (a minimum density of 0.61) before the tree and
the repairs.

- One row of all seven macros along the south edge needs 4,171.7 um of
  width.
- West and east columns of two 2 KB macros each leave 989 um between
  them, and the three 1 KB macros need 1,439 um.
- Two rows at the south, the upper row facing north, keep a channel for
  the lower row's port 0 between them. With a 60 um channel the region
  above is about 405 by 2,355 um (954,000 um2 before halos), so the
  cells alone would fill 73% of it, against the 65% that the placement
  targets and the 68% that routed on these layers.

No arrangement in the locked outline holds the logic in one region at a
routable density, so the logic must use the channels between the
macros, and the traffic across the upper row stays. The arrangement of
the plan is kept.

6 Detailed route
================

x16 went to the detailed route with the full route's overflow of 3,625,
against the rule of starting only at zero, to give a routed database for
the mirrored-stepping ECO and the hand-off views. With 10 iterations
allowed (``make droute DROUTE_END_ITER=10``) each iteration took about
10.5 minutes on 11 threads, and the count fell slowly:

=========  ==========  ============
Iteration  Violations  Elapsed
=========  ==========  ============
0          128,479     10 min 37 s
1          99,159      10 min 17 s
2          94,358      10 min 44 s
=========  ==========  ============

The route was stopped in iteration 3, because ten iterations and the
antenna rounds would not have left time for the stages after it in this
session, and 5% a round does not converge. For the routed database, the
hand-off views and the ECO, the flow was run again from the global route
with one iteration and one antenna round (``make final
DROUTE_END_ITER=1 DROUTE_ANTENNA_ROUNDS=1 ROUTE_CORES=14 NUM_CORES=14``),
so every figure of that database comes from a route that was cut short
on purpose.

The cut route took 40 minutes on 14 threads. The antenna round after
it rerouted the design, and its router's count rose from 99,159 to
230,222 violations:

=====================================  ==============================
Figure of the cut route (x16)          Value
=====================================  ==============================
Router violations, last iteration      230,222
Antenna nets after the round           65 (81 pins)
Wire, met1 / met2 / met3 / met4        1.469 / 1.216 / 0.804 / 0.254 m
Setup / hold at ss, guide parasitics   -0.971 / -1.159 ns
Hold at ff, guide parasitics           -0.643 ns
=====================================  ==============================

The router's marker report (capped at 10,000 markers a type) puts
15,490 of its 20,736 markers in the middle channel, 3,459 in the band
and 1,437 in the upper row's span, and 16,197 on met1, as on x11.

7 Stages after the route
========================

The timing ECO stage (eco) was not run on the cut route: its own
detailed route reroutes every net with a violation, and would have
taken the time of the stages below. final.tcl was run by hand on the
routed database, and the GDS, the hand-off views (one session a
corner) and both mode SDCs were written from its result with the
commands of the Makefile's recipes. The stages downstream of the route
ran without an error, and took minutes each:

====================================  =========================================
Stage or check                        Result on x16's cut route
====================================  =========================================
final (fill, DEF, netlist)            42,906 decaps and 30,783 fill cells
views, slow / typical / fast          setup -1.063 / 2.936 / 4.204 ns,
                                      hold -0.832 / -0.572 / -0.349 ns
check-clock, extracted slow SPEF      insertion 5.004 ns, skew 1.986 ns (fail)
check-scan on final.v                 SCAN SHIFT PASS (nine chains, 59 s)
check-reset                           pass
====================================  =========================================

8 Mirrored-stepping ECO on x16
==============================

The ECO script ran on x16's final database, with the base's extracted
slow and fast SPEF, and the detailed route settings of the cut base
route. It removed 73,689 fill and decap cells, moved the 69 sym_* pins
625.60 um east (x 2,164.39 to 2,289.79 um on met2), and moved 68 port
flops and 94 buffers under them. Its own estimates, in mode func_eco at
ss:

==========================  ==========  ==========  ==========  ==========
Slack (ns)                  all         sym         sym_ready   port
                                        outputs                 flops
==========================  ==========  ==========  ==========  ==========
Base, setup                 -1.540      1.443       -1.540      -0.390
Pins and flops moved        -1.373      3.198       -1.373      0.468
After the local repair      -6.501      -6.501      -1.232      -1.656
==========================  ==========  ==========  ==========  ==========

The repair left 559 cells new or changed and 803 nets to route again.
The figures after the repair are taken before the new cells are
legalized, so the -6.501 ns of the outputs may come from buffers that
are not yet at their places; this was not examined.

The first try stopped at the placement check (DPL-0033): six tie cells
of the SRAM wrappers have antenna diodes of the base's route against
them, inside the tie cells' padding, which the ECO does not move. The
script now clears that padding before the check. The second try routed
the changed nets (188,771 and 169,720 router violations after its two
iterations, the base's faults included) and then stopped in its antenna
round: after the diodes went in, the detailed router refused the guides
(``[ERROR DRT-0352] Input route guides are congested``). The third try
ran with no antenna round (``DROUTE_ANTENNA_ROUNDS=0``).

The third try ended in 29 minutes on 14 threads. Its router left
169,720 violations after two iterations (most of them the base's), and
scripts/eco_count.tcl counted the changes against the base:

===========  ======
Change       Cells
===========  ======
Added        295
Removed      0
Resized      153
Moved        254
Total        559
===========  ======

The sym_* pins stand at x 2,164.53 um (sym_valid) to 2,289.65 um
(sym_user), in their base order. A comparison of the position columns
of the two generated pin tables (doc/pins_base.rst and
doc/pins_eco.rst) shows that no other pin moved.


The ECO revision's sign-off (signoff/cce_eco.toml) passes frozen (the
tree, macros, grid and every pin but the sym_* pins unchanged), equiv,
placement and the other checks that do not read the routing, and fails
on the relocated port flops' clock:

=======================================  ====================================
Item, mode func_eco                      Figure
=======================================  ====================================
Clock pin slew at tt                     6,314.7 ps at u_sym_queue/data[34]
                                         (68 pins over 150 ps)
Port-register skew at ss                 4.460 ns (56 of 162 port registers)
Output setup at ss                       -13.859 ns (sym_data[32])
Setup at ss                              -8.069 ns (117 endpoints)
Hold at ss                               -1.268 ns (184 endpoints)
=======================================  ====================================

The frozen tree keeps every relocated flop on its base leaf, and the
base placed the symbol port flops near their base pins, since the
placement fences are nominal (runs/flow_groute_causes.rst Section 8).
Moved 625 um east, the flops pull their leaf nets across the band: the
clock reaches data[34] at 8.095 ns against a mean of 3.634 ns. The plan
requires the base to place these flops east of their pins, on leaves
of their own, toward the reserved pin site; until the base does so,
the ECO cannot meet its budgets within the frozen tree.

The ECO's LVS found 3,084 shorts (3,097 in the base) and 41,849 places
where a wire touches the inner met1 of a 2 KB SRAM, the first at
(1,066.55, 1,020.61) um inside u_smp_o0, against 5,706 at the macros'
edges in the base. The ECO database keeps the 28 cover obstructions of
the macro stage (seven macros, met1 to met4), so the cause of these
wires was not found in this session.

