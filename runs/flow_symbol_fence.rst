=====================================================
Symbol port flop fence, gate groups and the ECO stages
=====================================================

1 Why
=====

On run x16 the mirrored-stepping ECO moved the 68 symbol port flops
625 um east to the new pins. The frozen tree kept them on their base
leaves, whose nets then stretched across the band: 6.3 ns of clock pin
slew at tt and -13.859 ns of output setup at ss in func_eco
(runs/flow_full_rebuild.rst Section 8). The base was meant to place these
flops east of the symbol pins, but its fence was a region that the global
placer does not hold, and 59 of the 68 flops stood west of the pins.
This record gives the trials that tried to make the fence real, the
change to the ECO that followed, and the first runs of the timing ECO
stage and of the changed ECO script.

2 Trials
========

Every trial started from x16's power grid database (flow of commit
e058e13 with the changes named below), ran the committed stage scripts
with 7 threads each, two trials side by side, and was judged by the
first global route of the groute stage (the tree stage's output, nothing
repaired at global route yet). x16's own first route overflowed by 1,087,
and the same placement without the scan restitch by 693
(runs/flow_full_rebuild.rst Section 3).

==========================================  ================================  ==============
Trial                                       Outcome                           First route
                                                                              overflow
==========================================  ================================  ==============
t1a: flops in a placement group during      GPL-0305 (placer diverged)        n/a
global placement
t1: group made after global placement,      all 68 flops in the fence;        113,438
flops moved into it, no restitch            legalization displacement 305k
                                            um against 212k
t2: t1 plus the sample and output fences    DPL-0036 on 25 port buffers and   n/a
as placement groups                         tie cells
t3: flops moved into an ordinary region     all 68 flops in the fence;        12,080
after global placement, no restitch         displacement 216k um
t4: t3 with GATE_SINKS_MAX = 48             968 gates against 991             11,881
==========================================  ================================  ==============

t1a. The placer counts every fixed cell of the core against each
group's region::

    [INFO GPL-0015] Region area:                 13530.000 um^2
    [INFO GPL-0017] Fixed instances area:        82390.269 um^2
    [INFO GPL-0019] Utilization:                    -2.353 %

The 82,390 um2 are the taps of the whole core, so the 13,530 um2 fence
came out at negative utilization, its overflow stayed at 1.1669 for 500
iterations, and the placer stopped with GPL-0305. The larger sample and
output regions of t2 placed with the same miscount, because their areas
exceed it.

t1. Made after global placement, the group is exclusive in the detailed
placer: the cells of other units that stood inside the fence were pushed
out, the first legalization moved cells 305,215 um in all (x16: 211,552),
cells of u_eq_lane0 in the band's east end moved by 150 to 180 um, and
the first global route overflowed by 113,438 with 67.7% of the tracks in
demand (x16: 49.7%), most of it over the east upper macro and in the top
row of tiles of the band.

t2. The detailed placer keeps every cell that is not in a group out of
the group's region, so the port buffers of the smp_* inputs and the tie
cells of the upper SRAM wrappers, which stand in the band, found no site::

    [INFO DPL-0034] Detailed placement failed on the following 25 instances:
    [INFO DPL-0035]  input9661
    ...
    [ERROR DPL-0036] Detailed placement failed.

t3. With the flops moved into an ordinary region the legalization was
close to x16's (215,892 um of displacement, 2.547 m legalized wire
against 2.527 m), and the tree stage's repair ended at -0.040 ns of setup
at ss. The global route, however, overflowed by 12,080. Of the congestion
report's 11,864 units, 10,375 lie in the upper row's span and 10,536 on
tiles of zero capacity, most over the east upper macro (x 1,600 to
2,200 um). The nets on those tiles are band
nets that cross the fence's west edge: the symbol queue's select and
data nets (18-pin nets spanning x 1,275 to 1,895 um), and u_eq_lane0's
nets between the band's east end and its west. The band is 82 um of rows
high, and the flops' data, select, scan and clock wires that now cross
it at x 1,664 um fill its horizontal tracks, so the router detours over
the macro. The global placer had put most of the flops next to the queue
that feeds them (up to 650 um west of the fence), which is where they
route.

t4. Halving the gate clones' count with 48 sinks a gate changed the
overflow by 2% (11,881 against 12,080), so the gates' enable wires are
not what fills the upper row's span here. The setting stays at 24.

3 Decision
==========

The fence stays nominal (gplace.tcl, a region that only names the flops
for the tree stage), and the scan restitch stays off. The flops are
where the placer puts them, next to the symbol queue, and the tree stage
still gives them leaves of their own. The plan's placement of these
flops east of the pins is missed and listed in signoff/pending
(symbol_flops); the floorplan check prints the miss.

The mirrored-stepping ECO no longer moves the flops. Only the buffers
between a flop and its pin move under the new pins, and repair buffers
the longer output nets, so every flop stays on its base leaf at its base
place.

4 The ECO script with the flops kept
====================================

eco/mirror.tcl was run on x16's final database and SPEF (its detailed
route cut to one iteration for this test, 4 threads). The first try
stopped in repair_design::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_out_format/u_sym_queue/place4090/X' and net
    'u_out_format/u_sym_queue/net4089' at grid (1141950, 1307550):
    found route to 6 pins, expected 7

The net is a kept flop's data input, which carries six diodes of x16's
antenna round that its global route did not reach. The repair was
therefore limited to the relocated buffers' nets; the flops' data and
clock nets keep their base wires and parasitics. The second try ran
through; its symbol slack at ss in func_eco, now taken after the changed
cells were legalized and their nets routed globally:

============================  =========  ==========  =========  ===========
Slack at ss (ns)              all        sym         sym_ready  port flops
                                         outputs
============================  =========  ==========  =========  ===========
Base (x16)                    -1.540     1.443       -1.540     -0.390
Pins moved, buffers moved     -1.373     3.198       -1.373     0.468
Repaired and legalized        -1.105     2.444       -0.914     0.450
============================  =========  ==========  =========  ===========

94 buffers moved, 245 cells were new or changed (559 when the flops
moved too) and 370 nets were routed again. The worst figures of the
whole design and of sym_ready are the base's own paths.

5 The timing ECO stage
======================

The eco stage (flow/eco.tcl) had never been run. It was run on x16's cut
route with the extracted slow and fast SPEF, with the detailed route cut
to iterations 0 and 1 and no antenna round, on 6 threads beside the
trials. It ran to the end in 18 minutes:

===============================================  ======================
Figure                                           Value
===============================================  ======================
Extracted setup / hold at ss before              -1.105 / -0.832 ns
Extracted hold at ff before                      -0.349 ns
Repaired, changed nets estimated, ss setup/hold  0.051 / 0.125 ns
Repaired, changed nets estimated, ff hold        0.052 ns
Delay cells for hold misses left by repair       0
Cells new or changed / nets routed again         589 / 1,272
Router violations after iterations 0 and 1       141,276 / 130,746
===============================================  ======================

The slack after repair is the script's estimate with the changed nets on
global route parasitics, not an extraction of the new route.

6 Not done
==========

- Neither trial t3 nor t4 was routed in detail; their figures are first
  global routes.
- Placing each flop east of its own pin only, rather than east of the
  whole bus, was not tried.
- The full groute stage of t3 ran on after its first route; its figures
  are not used here.
