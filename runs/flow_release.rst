==========================================
Release run: make signoff from a clean checkout
==========================================

1 Run
=====

Commit 160483f was cloned into an empty folder, its build folder linked
to an empty folder under /var/cache, and ``make signoff
SIGNOFF_ARGS=--record`` was run once. During its first 20 minutes a CI
rehearsal (7 threads) and the end of an ECO script test (4 threads) ran
beside it; after that it ran alone. It built the base from synthesis
to GDS (timing ECO stage included), wrote the base's hand-off views, ran
the base's sign-off beside the project's checks and the mirrored-stepping
ECO, and then the ECO's sign-off. ``--record`` wrote runs/signoff.csv,
which is committed from this run. Thread counts were those of
flow/config.mk (7 for the stages, 14 for the routing stages). This run is
called r1 in the records.

The whole target took 1 hour 59 minutes, within the five hours that the
closure plan allows. The finish time of each stage below is the time of
its output file.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
SRAM views, synthesis                       1.2       1.2
floorplan, macros, pins, taps, grid         0.2       1.4
gplace (scan flops, placement, chains)      11.1      12.5
dplace                                      1.6       14.1
cts                                         5.3       19.5
groute                                      12.1      31.5
droute (iterations 0 and 1)                 18.2      49.7
extraction, slow and fast                   0.8       50.5
eco (timing ECO and its route)              9.2       59.7
final, GDS                                  0.8       60.5
hand-off views and mode SDCs                4.5       65.0
base sign-off (beside the next rows)        24.0      88.6
project checks and ECO (pins, repair,       18.4      83.4
route, fill, GDS, extraction, count)
ECO sign-off                                30.6      119.2
==========================================  ========  ============

2 Layout figures
================

=============================================  ==========================
Figure                                         r1
=============================================  ==========================
Tree stage, setup / hold at ss after repair    -0.159 / 0.160 ns
First global route overflow                    693 (49.26% of tracks)
Final global route overflow                    3,521 (51.91%)
Global route, setup at ss after repair         -3.418 ns
Router violations, iterations 0 and 1          126,397 / 98,131
Timing ECO: extracted setup / hold at ss       -5.119 / -0.761 ns
Timing ECO: cells changed, nets rerouted       616 / 1,449
Timing ECO: router violations, its 2 passes    113,134 / 102,264
Fill                                           42,981 decaps, 30,888 fill
=============================================  ==========================

The first global route repeats the trial without restitch of run x16
(693), so the tree stage and the placement are those of x16 but for the
scan chains. The repairs at global route and the final full route raise
the overflow to 3,521 (x16: 3,625), and the route does not converge in
two iterations.

3 Base sign-off
===============

``signoff run signoff/cce.toml --record``: SIGNOFF OPEN, 21 checks pass,
open routing, antenna, drc, lvs, slack, clocks and electrical, all listed
in signoff/pending. The lock check was not applicable in the clone (no
locked files beside it); it passes in the working tree.

=============================  ==============================================
Item                           r1
=============================  ==============================================
Setup at ss, func              -6.590 ns, 75 endpoints
Hold at tt / ff                -0.028 / -0.026 ns (7 / 2 endpoints)
Clock pin slew at tt           175.6 ps on 8 of 8,596 pins
Port-register skew at ss       1.058 ns (38 of 162 port registers)
Router markers                 36,795 (met1 shorts 14,555, met1 spacing 13,305)
Kit DRC markers                21,206
LVS                            3,495 shorts, 13,723 wires touching a 2 KB
                               SRAM's inner met1
Antenna                        403 nets
Slew / capacitance at ss       936 / 58 pins over
Static IR drop                 0.51% (8.2 mV)
Power at ss, workload          133.2 mW (estimate)
=============================  ==============================================

The worst setup path starts at u_sequencer/st_ad[6] and reaches both
correlator lanes through wire10717, a clkbuf_1 that repair placed for a
long wire and that now drives 0.53 pF at 9.75 ns of slew at ss after the
timing ECO's reroute. The next 74 endpoints are on the same net. wire10717 stands at
(852.8, 606.6) um in the middle channel and drives net10707 down into the
lower channel between u_dec0 and u_dec1 (u_corr_lane1/place6536 at
1,059.4, 299.2 um) and to place6539 below it: 3,236 um of route guides for
a span of about 510 um, a detour through that channel's congestion. The
timing ECO stage repairs on the extracted wires and then routes its
changed nets again, so a net that detours in that route is not repaired
again.

The project's checks on the same layout: check-floorplan passes (the
symbol flop item prints its listed miss), check-scan passes (nine chains,
86 s), check-reset passes (522 checks), and check-clock fails: insertion
5.081 ns and skew 2.044 ns over 8,439 core_clk sinks at ss on the
extracted slow SPEF, SRAM clock pins 3.095 to 4.217 ns.

4 Mirrored-stepping ECO
=======================

``make eco-mirror`` ran eco/mirror.tcl on the base's final database with
the base's slow and fast hand-off SPEF. It moved the 69 sym_* pins east
and the 94 buffers between the symbol flops and the pins under them, kept
the 68 flops in place, repaired the buffers' nets, and routed 363 nets
again. scripts/eco_count.tcl counted 236 changed cells against the limit
of 1,500 (96 added, 70 resized, 139 moved, none removed; each cell is
counted once). Its own slack at ss in func_eco, estimated on global
routes for the changed nets:

============================  =========  ==========  =========  ===========
Slack at ss (ns)              all        sym         sym_ready  port flops
                                         outputs
============================  =========  ==========  =========  ===========
Pins and buffers moved        -6.588     3.737       -1.485     0.193
Repaired and legalized        -6.588     2.471       -0.633     0.224
============================  =========  ==========  =========  ===========

``signoff run signoff/cce_eco.toml --record``: SIGNOFF OPEN, 22 checks
pass (frozen, equiv, placement and power among them), open routing,
antenna, drc, lvs, slack, clocks and electrical, each in signoff/pending.

=============================  ==============================================
Item, mode func_eco            r1
=============================  ==============================================
Output setup at ss / tt / ff   -10.474 / -4.466 / -1.128 ns (sym_data[6];
                               5, 2 and 1 of 120 outputs)
Setup at ss                    -6.769 ns (the base's wire10717 path)
Hold at tt / ff                -0.045 / -0.024 ns
Clock pin slew at tt           219.4 ps on 8 of 8,596 pins
Port-register skew at ss       1.075 ns (39 of 162)
Router markers / kit DRC       36,531 / 26,101
LVS                            3,477 shorts, 28,835 wires touching a 2 KB
                               SRAM's inner met1
Antenna                        446 nets
=============================  ==============================================

The relocated buffers keep the flops on their leaves, and the clock pin
slew and port-register skew stay near the base's. The outputs miss
because the flops stand where the base's placer put them, next to the
symbol queue, 1,000 to 1,400 um west of the new pins: their output nets
cross the band, whose horizontal tracks are full, and the route detours.
u_sym_queue/data[38] (x 869 um) drives 1,302 fF at ss, and its net has
10 mm of route guides for a span of 0.8 mm. The global-route estimate
after repair (+2.471 ns) did not foresee this.

Both wire counts touching the SRAMs' inner met1 come from router wires
that cross a macro's cover: on r1's base GDS the first one
(1,188.66, 924.29 um) is a 580 um met1 wire of the top cell at y 924.3 um
over u_smp_o0, left by the cut route.

5 Release bars and the views of the mirrored stepping
====================================================

``signoff run signoff/cce.toml --release`` and ``signoff run
signoff/cce_eco.toml --release`` were run on r1's build after ``make
signoff``, side by side, each into a folder of its own. With nothing
allowed open, both end SIGNOFF FAIL (exit 1): the base passes 22 checks
(record among them, against the runs/signoff.csv that r1 wrote) and the
mirrored stepping 23, and both fail routing, antenna, drc, lvs, slack,
clocks and electrical, the rows of signoff/pending. Release 1.0 is
therefore not signed off.

``make handoff-eco`` and ``make pin-tables`` were run on the same build
after ``make signoff`` (they are not part of it). They wrote the mirrored
stepping's hand-off set into build/eco/views_out, and the generated pin
tables equal the committed doc/pins_base.rst and doc/pins_eco.rst.

6 Not done
==========

- No detailed route converged; every layout figure above comes from a
  route cut after two iterations by the committed bound.
- The timing ECO stage's figures after its route were not extracted
  apart from the sign-off run.
