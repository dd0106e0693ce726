================================================
Closure run r2: density limits and a ten-iteration route
================================================

1 Run
=====

Commit 5bd33b4 (the placement density limits of
runs/flow_density_limits.rst and a detailed route of up to ten
iterations) was cloned into an empty folder, its build folder linked to
an empty folder under /var/cache, and ``make signoff
SIGNOFF_ARGS=--record`` was run once. During its first 30 minutes a
detailed route trial (8 threads, tB) ran beside it; after that it ran
alone but for short single-thread probes. ``--record`` wrote
runs/signoff.csv, which is committed from this run. This run is called
r2 in the records. ``make handoff-eco`` and ``make pin-tables`` were run
after it on the same build.

The whole target took 3 hours 0.5 minutes (10,830 s), within the five
hours that the closure plan allows. The finish time of each stage below
is the time of its output file.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
SRAM views, synthesis                       1.4       1.4
floorplan, macros, pins, taps, grid         0.2       1.6
gplace (scan flops, placement, chains)      13.3      14.9
dplace                                      2.1       17.0
cts                                         5.8       22.8
groute                                      7.5       30.4
droute (iterations 0 to 9)                  86.2      116.5
extraction, slow and fast                   0.9       117.5
eco (timing ECO and its route)              12.4      129.9
final, GDS                                  0.8       130.7
hand-off views and mode SDCs                4.7       135.4
base sign-off (beside the next row)         24.5      159.9
project checks and ECO (pins, repair,       17.0      152.4
route, fill, GDS, extraction, count)
ECO sign-off                                20.7      180.5
==========================================  ========  ============

2 Layout figures
================

=============================================  ================  ================
Figure                                         r2                r1
=============================================  ================  ================
Tree stage, setup / hold at ss after repair    +0.069 / 0.219    -0.159 / 0.160
First global route overflow                    253 (47.75%)      693 (49.26%)
Antenna diodes at global route                 7,093             7,435
Final global route overflow                    225 (49.35%)      3,521 (51.91%)
Global route, setup at ss after repair         -0.914 ns         -3.418 ns
Router markers at the end of the droute stage  5,934 (iter. 9)   98,131 (iter. 1)
Antenna nets after the droute stage            369               n/a
Timing ECO: extracted setup / hold at ss       -1.384 / 0.105    -5.119 / -0.761
Timing ECO: cells changed, nets rerouted       340 / 899         616 / 1,449
Timing ECO: router markers, its iterations     28,196 / 15,476   113,134 /
                                               / 13,403          102,264
Fill                                           43,731 decaps,    42,981 decaps,
                                               31,208 fill       30,888 fill
=============================================  ================  ================

The placement, tree and global route repeat trial tB exactly (tB ran at
5 threads, r2 at 7). The detailed router's count after each iteration
(DRT-0199) and the iteration's time on 14 threads:

=========  ========  =======
Iteration  Markers   Minutes
=========  ========  =======
0          112,091   7.4
1          87,544    7.7
2          83,201    7.6
3          40,063    12.1
4          23,265    8.4
5          15,862    6.5
6          11,405    5.6
7          9,076     4.5
8          7,135     9.1
9          5,934     13.7
=========  ========  =======

The route fell steadily but had not converged by its tenth iteration,
so it stopped there, as the closure plan requires, and no antenna round
ran (``route: 5934 markers left, no antenna round on an unfinished
route``). Its last two iterations took longer again, as the router's
effort gathered in a few regions.

3 Where the markers stand
=========================

The droute stage's last marker report holds 5,934 markers, 5,651 in the
middle channel, 251 in the band and 32 in the lower row: met1 shorts
3,157, met1 spacing 1,558, met2 shorts 625 and met2 spacing 474. The
25 x 25 um squares with the most markers, and the cells around them
on the groute stage's database:

===============================  =======  =====================================
Place (um)                       Markers  Content
===============================  =======  =====================================
x 25 to 125, y 450 to 550        1,684    the ring's corner at the west end,
                                          86.4% dense: u_ring 5,430 um2, hold
                                          buffers 779, diodes 666 of 10,064 um2
                                          of rows; 795 pins per 1,000 um2
x 1,050 to 1,100, y 475 to 600   759      above the mouth between u_dec0 and
                                          u_dec1: 57.3% dense but 791 pins per
                                          1,000 um2, mostly u_corr_lane1
x 900 to 1,125, y 700 to 750     589      u_solver, 65.9% dense
===============================  =======  =====================================

The west end is held to 45% over 300 x 370 um, but the ring packs its
corner beside the ring pins, so the limit's average hides an 86% corner.
The middle channel as a whole stands at 64.6% (x 400 to 900 um,
y 500 to 700 um, 681 pins per 1,000 um2).

4 Base sign-off
===============

``signoff run signoff/cce.toml --record``: SIGNOFF OPEN, 21 checks pass,
open routing, antenna, drc, lvs, slack, clocks and electrical, all listed
in signoff/pending. The lock check was not applicable in the clone (no
locked files beside it).

=============================  ================================  ====================
Item                           r2                                r1
=============================  ================================  ====================
Setup at ss, func              -8.592 ns, 41 endpoints           -6.590 ns, 75
Setup at tt / ff, func         +2.317 / +4.171 ns                n/a
Hold at ss / tt / ff           +0.222 / +0.093 / +0.047 ns       -0.028 ns at tt
Port-register skew at ss       0.268 ns core_clk, 0.370 ring     1.058 ns
Clock pin slew at tt           980.7 ps on 15 of 8,596 pins      175.6 ps on 8
Router markers                 12,773                            36,795
Kit DRC markers                2,754                             21,206
LVS                            458 shorts, 2,114 wires touching  3,495 shorts, 13,723
                               an SRAM's inner met1
Antenna                        394 nets                          403 nets
Slew / capacitance at ss       867 / 76 pins over                936 / 58
Static IR drop                 0.47% (7.5 mV, estimate)          0.51%
Power at ss, workload          132.7 mW (estimate)               133.2 mW
Wire                           3.808 m                           n/a
=============================  ================================  ====================

The worst setup path starts at the input ring_in_frame and ends at
u_ring/ring_out_data[4] (ring_clk, 50 ns): u_ring/_793_, a nand4_1 in
the ring's corner, drives 457 fF at 13.4 ns of slew at ss, 10.1 ns of
delay, on a net of the unfinished corner. The same corner holds the
clock pin slew miss (u_ring_cdc/pilot_wdata[11], 980.7 ps at tt) and the
latest core_clk sink of check-clock.

The project's checks on the same layout: check-floorplan passes (the
symbol flop item prints its listed miss: 68 of 68 west of x 1,664.2 um),
check-scan passes (nine chains, 107 s), check-reset passes (522 checks),
and check-clock fails: insertion 3.915 ns and skew 1.101 ns over 8,439
core_clk sinks at ss on the extracted slow SPEF (r1: 5.081 and 2.044 ns),
SRAM clock pins 2.850 to 3.208 ns, latest sink u_ring_cdc/pilot_wdata[11]
and then u_corr_lane0/s2_last at 3.643 ns, earliest 2.814 ns in
u_eq_lane0.

The timing ECO stage started from 5,934 markers and its three iterations
left 13,403: its reroute of 899 nets began again from the router's first
iteration over the unfinished route, and three iterations did not bring
it back. The sign-off counts 12,773 router markers on the final
database.

5 Mirrored-stepping ECO
=======================

``make eco-mirror`` moved the 69 sym_* pins 625.60 um east and the 72
buffers between the symbol flops and the pins under them, kept the 68
flops in place, repaired the buffers' nets and routed 287 nets again
(three iterations: 18,260, 14,479 and 14,373 markers over the whole
design). scripts/eco_count.tcl counted 161 changed cells against the
limit of 1,500 (20 added, 70 resized, 122 moved, none removed; each cell
counted once).

``signoff run signoff/cce_eco.toml --record``: SIGNOFF OPEN, 22 checks
pass (frozen, equiv, placement and power among them), open routing,
antenna, drc, lvs, slack, clocks and electrical, each in signoff/pending.

=============================  ======================================  ==================
Item, mode func_eco            r2                                      r1
=============================  ======================================  ==================
Output setup at ss             -0.859 ns (2 of 120, sym_data[1])       -10.474 ns (5)
Setup at ss                    -8.593 ns (the base's ring path)        -6.769 ns
Hold at ss / tt / ff           -1.589 / -1.017 / -0.622 ns, 2          -0.045 ns at tt
                               endpoints (u_sym_queue/data[5]/SCD)
Port-register skew at ss       1.966 ns (2 of 162)                     1.075 ns (39)
Clock pin slew at tt           2,125.6 ps on 17 pins                   219.4 ps on 8
Router markers / kit DRC       13,698 / 2,964                          36,531 / 26,101
LVS                            490 shorts, 2,525 wires touching an     3,477 shorts,
                               SRAM's inner met1                       28,835
Antenna                        440 nets                                446 nets
=============================  ======================================  ==================

The outputs now miss by 0.859 ns rather than 10.474 ns, since the
band's east half is no longer full and the output nets do not detour.
The hold, skew and clock slew misses all sit on u_sym_queue/data[5],
whose clock pin slew is 2.1 ns after the ECO's route: a fault of that
route on its leaf net, not a change of the tree.

6 Views
=======

``make handoff`` ran inside ``make signoff``. ``make handoff-eco`` and
``make pin-tables`` were run after it on the same build: both ended
without error, the mirrored stepping's hand-off set was written into
build/eco/views_out, and the generated pin tables equal the committed
doc/pins_base.rst and doc/pins_eco.rst.

7 Not done
==========

- No detailed route converged. Every layout figure above comes from a
  route stopped after ten iterations at 5,934 markers, and from ECO
  routes of three iterations over it.
- The ring's corner at the west end (86% dense) and the pin-dense mouth
  between u_dec0 and u_dec1 hold most of the remaining markers; no
  local limit or cell padding was tried there in this run.
- The timing ECO's route restarts the router's iterations over the whole
  unfinished route and raised its markers from 5,934 to 13,403; bounding
  it to the changed nets' regions was not tried.
- SRAM read path slacks were not reported from this run.
