==========================================================================
Closure run r9: routed tree sizing, continued route, guides off the macros
==========================================================================

1 What r8 left
==============

Closure run r8 (runs/flow_closure_r8.rst) passed the port-register skew
in both revisions but left three figures worse than closure run r5's,
each with its cause found on r8's own databases:

- make check-clock read 3.837 ns of insertion and 1.050 ns of skew (r5
  3.734 and 0.932). The tree was balanced on placement parasitics only,
  and no stage timed it again on the routed wires: the latest sinks hung
  below clock_tap_6, a clkbuf_4 at 0.628 ns of slew, and below
  clock_tap_30, a clkbuf_8 whose net to three leaf buffers ran 779 um
  between its pins at 1.021 ns of slew.
- Setup at ss read -2.518 ns (r5 -0.943): the unfinished route took
  u_solver/net4493 over 4,367 um to 4.2 ns of slew, and the timing ECO,
  held to hold repair on an unfinished route, left it.
- The mirrored stepping's LVS read 796 faults where wires touch the inner
  met1 of u_smp_e1 (r5 none). Its global route, which counts the base's
  guides, reads the band over u_smp_e1 as full and sent 11 rerouted nets
  over the macro (guides on met1 to met3 more than 5 um inside it), and
  the detailed route followed the guides onto the macro's metal: 236 of
  its markers stood inside u_smp_e1.

Its base route stopped at 5,352 markers and the timing ECO's route at
5,374 after three iterations that changed the count little.

2 Changes
=========

Commit 6dd333f:

- The eco stage sizes the core_clk tree again on the extracted slow
  parasitics (flow/clock_routed.tcl): one trunk driver, tap or leaf
  buffer a round, on the way to the latest sink one size faster or on
  the way to the earliest one size slower, kept when it lowers twice the
  mean of the 50 latest sinks less the earliest and leaves the latest
  sink no later. A swap keeps the extracted wire and changes only the
  pins, so each trial is timed on the routed wires.
- The eco stage routes again every net of a failing setup path at ss
  whose load pin sees more than 1.5 ns of slew (the cells' limit at ss),
  with the changed cells' nets.
- Over an unfinished base route, the timing ECO's detailed route runs to
  iteration 9 instead of 2 (ECO_DROUTE_UNFINISHED_END_ITER), so that its
  iterations 3 to 9 take up the base's markers again: the closure plan's
  continued route.
- The mirrored stepping gives each rerouted net whose guides reach more
  than half a gcell into a macro new guides: met1 at each pin, met2 from
  the pin, or from the nearest column whose way crosses no macro, to a
  row of the band over the macros, and met1 and met3 along that row. The
  rows are dealt out in turn over the band's height.

3 Trials
========

Each ran on closure run r8's own databases (its 11_droute.odb, extracted
SPEF and final.odb), in folders of their own.

=======  ================================================  ==========================================================
Trial    Change                                            Result
=======  ================================================  ==========================================================
CS1      clock_tap_6 and clock_tap_8 set to clkbuf_16 by   sinks 2.787-3.778 ns at ss (r8 2.787-3.836): the latest
         hand, timed on r8's extracted slow SPEF           sinks move to clock_tap_30's branch
CS2      the sizing step with the latest sink alone as     clock_tap_6 to clkbuf_8 and clock_tap_30 to clkbuf_16,
         its cost                                          then no single swap helped: 2.787-3.735 ns, two
                                                           branches within 6 ps of each other
CS3      the sizing step with the mean of the 50 latest    clock_trunk_6 and clock_trunk_5 to clkbuf_16: 2.801-3.641
         sinks (committed)                                 ns, port registers within 0.274 ns of their mean (probe)
T1       the eco stage with the route bound alone raised   stopped while its route was being set up, to free the
                                                           cores for T2
T2       the eco stage of commit 6dd333f                   14 cells changed, 30 nets routed again, 3,147 markers;
                                                           its database is r9's
MR3      mirrored stepping, global-route capacity 0 on     26 rerouted nets with guides more than 20 um inside
         met1 to met4 at the band's entry (x 1,660 to      u_smp_e1, against 4 in r8: the global route crossed the
         1,710 um)                                         macro rather than go round; stopped after its global route
MR4      mirrored stepping, band guides from each pin's    41 nets redrawn, 29 kept: the test, 0.7 um inside a macro,
         own column                                        caught gcells at the macro's edge
MR5      MR4 with the half-gcell test                      12 redrawn, 5 kept: their pins stand in the middle
                                                           channel under the macros (the repair's wire buffers)
MR6      MR5 with a pin below the band leaving by the      17 redrawn, 0 kept; route of three iterations on 6
         nearest column that crosses no macro              threads beside T2: 11,860, 7,137 and 7,002 markers,
         (committed)                                       none inside a macro (r8: 236 inside u_smp_e1) and 7 at
                                                           its edge; ``signoff run --only lvs`` on its GDS: no SRAM
                                                           edge fault, 0 opens, 297 shorts
=======  ================================================  ==========================================================

The probe of CS1 to CS3 timed every sink of the tree on r8's extracted
slow SPEF, as make check-clock does, and its port registers are those
that the sample, symbol and record ports reach through logic alone (146
registers; the sign-off takes its own set of 162). In T2 the eco stage
picked u_solver/net4493 (4.646 ns of slew at u_solver/ha_re[8]), net9244
(1.865 ns at a u_sym_queue clock gate's SCE) and u_eq_lane0/net4365
(2.354 ns) for a new route. Its detailed route took 5,885, 5,426, 5,405,
4,982, 4,417, 4,084, 3,786, 3,635, 3,533 and 3,147 markers after
iterations 0 to 9, 7 to 8 minutes an iteration from iteration 3 on, and
20 and 26 minutes for iterations 8 and 9, part of which ran beside MR6's
route and LVS. The stage took 93 minutes in all.

4 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran once in a clean checkout of
commit 6dd333f whose build folder held r8's build stages up to the
detailed route and T2's eco stage, each with its content stamp. T2 ran
the eco stage in a checkout of commit a1edbfa with 6dd333f's flow
changes applied (the same eco.tcl, clock_routed.tcl,
clock_balance.tcl, setup.tcl and settings), so its stamp matched and
the stage was kept. Synthesis ran again and wrote the same netlist, so
floorplan to detailed route were kept as well. A CI rehearsal ran on one
core beside it.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
synthesis (same netlist), stages to eco     2.7       2.7
kept
final, GDS                                  1.7       4.4
hand-off views and mode SDCs                10.7      15.1
base sign-off (beside the next row)         42.3      57.4
project checks and ECO (pins, repair,       31.9      47.0
route, fill, GDS, extraction, count)
ECO sign-off (after the base's)             41.2      98.6
==========================================  ========  ============

After the run, the mirrored stepping was run again on r9's base at
commit 340d347 (trial MR7, Section 7): 25.6 minutes for the stepping and
its GDS, extraction and count, and 40.2 for its sign-off. r9's own
mirrored stepping was then put back in the build folder, and ``make
handoff-eco`` and ``make pin-tables`` ran on it at commit 189c02d, whose
mirrored stepping is 6dd333f's: the mirrored stepping's hand-off set
was written into build/eco/views_out, and the pin tables came out
unchanged.

5 Layout figures
================

=============================================  ================  ================  ================
Figure                                         r9                r8                r5
=============================================  ================  ================  ================
Router markers at the end of the droute stage  5,352 (r8's)      5,352 (iter. 9)   4,649 (iter. 9)
Timing ECO: extracted setup / hold at ss       -2.514 / 0.094    -2.514 / 0.094    -0.937 / 0.106
Timing ECO: clock buffers sized                2                 none              none
Timing ECO: cells changed, nets rerouted       14 / 30           24 / 48           42 / 84
Timing ECO: route iterations, markers after    10, 3,147         3, 5,374          3, 4,786
=============================================  ================  ================  ================

6 Sign-off, base
================

The base's sign-off ends SIGNOFF OPEN: routing, antenna, drc, lvs, slack
and electrical are open under rows of signoff/pending, and the other 22
checks pass, clocks among them (16 of 16 items).

=============================================  ================  ================  ================
Figure (sign-off, base)                        r9                r8                r5
=============================================  ================  ================  ================
Router markers                                 2,953             5,030             4,454
Router's own short check                       657 shorts        1,084 shorts      957 shorts
Kit deck markers                               827               1,350             1,179
LVS shorts                                     194               249               268
Antenna nets                                   406               405               390
Setup at ss (func), endpoints                  -2.310 ns, 28     -2.518 ns, 47     -0.943 ns, 153
Setup at tt (func)                             +3.257 ns         +3.257 ns         +2.848 ns
Hold, worst corner                             +0.051 ns (ff)    +0.050 ns (ff)    +0.039 ns (ff)
Clock pin slew at tt                           146.0 ps, pass    146.0 ps, pass    148.7 ps, pass
Port-register skew at ss                       0.382 ns, pass    0.446 ns, pass    0.317 ns
Slew / capacitance pins over at ss             628 / 83          628 / 81          632 / 90
Cell area                                      722,175 um2       722,273 um2       716,855 um2
Power at ss (workload), static drop            128.2 mW, 0.47%   128.2 mW, 0.47%   128.0 mW, 0.46%
make check-clock (extracted, ss)               3.641 / 0.840 ns  3.837 / 1.050 ns  3.734 / 0.932 ns
SRAM clock pins                                3.044-3.249 ns    3.034-3.446 ns    2.834-3.169 ns
check-floorplan, check-scan, check-reset       pass              pass              pass
=============================================  ================  ================  ================

check-clock's latest sinks are u_out_format/u_sym_queue registers in the
north band below clock_trunk_12, a clkbuf_8 at the pin, at 3.641 ns;
the sizing step found no further swap that lowered its cost without
making the latest sink later, and stopped there. The earliest sink is u_eq_lane1/tag_line[6] at 2.801
ns. The port-register skew's earliest register is u_eq_lane1/tag_line[183]
at 2.787 ns against a mean of 3.169 ns; at tt and ff it reads 0.238 and
0.149 ns.

The worst setup path still runs from u_solver/step[0] into u_solver's
weight registers over u_solver/net4493, now to weight_re[8]: the new
route gave the net 0.811 pF (r8 0.806 pF) and 4.25 ns of slew at its far
pin, so routing it again did not shorten it. The net is a buf_12 that
drives 13 loads spread over 1,288 um; buffering it needs a repair that
the eco stage does not run over an unfinished route. The antenna count
rose by one; no antenna round runs on an unfinished route.

7 Mirrored stepping
===================

r9's mirrored stepping ran at commit 6dd333f inside ``make signoff``. It
changed 192 cells (68 added, 52 resized, 108 moved; limit 1,500; r8 186)
and rerouted 305 nets; 14 of them got guides along the band, and one,
net10865, kept its own, since a band guide would have crossed a macro
(its guides reached 4 um into u_pilot's east edge). Its route of three
iterations went 9,858, 4,585 and 4,476 markers, none inside a macro and
7 at u_smp_e1's edge, and LVS read no SRAM edge fault. Its sign-off
ended SIGNOFF FAIL on the symbol outputs' setup, which no row of
signoff/pending names, since r5 met it: -6.650 ns at ss and -2.285 ns at
tt at sym_data[37]. That path runs from its flop at x 497 um in the band
through a chain of the ECO's repair buffers that zig-zags between the
band and the middle channel, and one link of it, net10874 between
wire10886 (x 828 um, in the band) and wire10885 (x 1,618 um, in the east
upper channel), had global-route guides from the die's south-west corner
to its east edge: 0.933 pF, 6.72 ns, and 8.58 ns of slew at wire10885/A.
Its guides reached no macro, so they were kept. frozen and equiv pass.

Trial MR7 (commit 340d347) redrew as well every rerouted net whose
guides reach more than 50 um beyond its pins' bounding box, and counted a
pin in the gcell row at a macro's top edge as in the band. It ran once on
r9's base (run r9m: ``make eco-mirror`` and ``signoff run
signoff/cce_eco.toml --record`` in r9's checkout and build folder, r9's
own results kept aside). 76 nets got new guides, 71 of them for a
detour, and one kept its own. The symbol outputs' miss fell to -1.479 ns
at ss (2 endpoints) and passed at tt, but the new guides along the band's
rows crowded the band: the route went 16,465, 9,193 and 8,797 markers
(4,334 of them in the band, against 1,074 on r9), and the sign-off read
8,259 router markers, 1,498 kit deck markers, 2,437 shorts in the
router's check and 429 antenna nets; its LVS read no SRAM edge fault and 221 shorts. Since its route
and deck counts stand above r5's, while r9's stand below them on every
count, commit 189c02d reverts it, and r9's mirrored stepping is the
hand-off.

=============================================  =================  =================  =================  ================
Figure (sign-off, cce_eco)                     r9                 MR7 (r9m)          r8                 r5
=============================================  =================  =================  =================  ================
Router markers / kit deck markers              4,196 / 989        8,259 / 1,498      4,070 / 1,166      4,925 / 1,270
Router's own short check                       1,107              2,437              860                n/a
Setup at ss (func_eco), endpoints              -2.323 ns, 51      -2.350 ns, 52      -2.553 ns, 71      -3.113 ns, 180
Symbol outputs' setup at ss / tt               -6.650 / -2.285    -1.479 / pass      -0.224 / pass      +1.439 / pass
Hold, worst corner                             +0.051 ns (ff)     +0.051 ns (ff)     +0.049 ns (ff)     +0.039 ns (ff)
Port-register skew at ss                       0.380 ns, pass     0.368 ns, pass     0.434 ns, pass     0.313 ns
Clock pin slew at tt                           146.1 ps, pass     147.3 ps, pass     146.0 ps, pass     382.0 ps, 16 pins
Antenna nets                                   430                429                441                438
LVS shorts / SRAM edge faults                  258 / 0            221 / 0            208 / 796          330 / 0
=============================================  =================  =================  =================  ================

8 Not done
==========

- No detailed route converged: the base's stopped after ten iterations
  and the timing ECO stage's continuation after ten more, at 3,147
  markers, still falling. The two together took about 250 minutes, over
  the closure plan's budget of 200, and ``make signoff`` from an empty
  folder would now take about six hours by the stage times of r8 and
  T2; that was not measured.
- u_solver/net4493 was routed again with no gain; buffering it, or any
  repair of setup over an unfinished route, was not tried.
- The tree sizing stops where two branches end within a few picoseconds
  of each other (clock_trunk_12 and the branches beside it); moving or
  adding tree buffers after the route was not tried.
- The antenna count, 406, stays above r5's 390: no antenna round runs
  on an unfinished route.
- The repair of the mirrored stepping places its buffers along the first
  global route of the moved nets, which zig-zags between the band and the
  middle channel; placing them along the band instead was not tried.
- Keeping the equalizer lanes out of the band over u_smp_e1, a change of
  the base's placement that would give the moved symbol nets room, was
  not tried.
