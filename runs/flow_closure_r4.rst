===========================================
Closure run r4: the ring's corner, sign-off
===========================================

1 Run
=====

Commit 11ac2c6 (r3's flow with the ring's corner held to 0.25 at global
placement, runs/flow_ring_corner.rst trial TA) was cloned into an empty
folder, its build folder linked to an empty folder under /var/cache, and
``make signoff SIGNOFF_ARGS=--record`` was run once, from synthesis to
the sign-off of both revisions, without a stop. This run is called r4.
During its gplace and dplace stages the CI script ran beside it on a
clean clone (7 threads), which slowed them; after that it ran alone but
for single-thread probes and the routed picture. ``--record`` wrote
runs/signoff.csv, which is committed from this run. The finish time of
each stage below is the time of its output file.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
SRAM views, synthesis                       2.5       2.5
floorplan, macros, pins, taps, grid         0.4       2.9
gplace (CI beside it)                       18.1      21.0
dplace (CI beside it)                       2.6       23.7
cts                                         8.5       32.2
groute                                      8.6       40.7
droute (iterations 0 to 9)                  108.8     149.6
extraction, slow and fast                   1.1       150.6
eco (timing ECO and its route)              11.9      162.6
final, GDS                                  0.9       163.5
hand-off views and mode SDCs                5.3       168.8
base sign-off (beside the next row)         27.3      196.1
project checks and ECO (pins, repair,       16.8      185.6
route, fill, GDS, extraction, count)
ECO sign-off                                31.4      227.5
==========================================  ========  ============

2 Layout figures
================

The placement, tree and global route repeat trial TA exactly (TA at 4
threads, r4 at 7).

=============================================  ================  ================
Figure                                         r4                r3
=============================================  ================  ================
Tree stage, setup / hold at ss after repair    +0.047 / 0.214    +0.083 / 0.229
Hold buffers at the tree stage                 929               939
First / final global route overflow            269 / 203         200 / 264
Antenna diodes at global route                 8,014             6,648
Global route, setup at ss after repair         -3.395 ns         -1.134 ns
Router markers at the end of the droute stage  3,966 (iter. 9)   5,677 (iter. 9)
Timing ECO: extracted setup / hold at ss       -2.841 / 0.120    -1.233 / 0.266
Timing ECO: after repair, estimated            -0.379 / 0.136    -0.035 / 0.303
Timing ECO: cells changed, nets rerouted       398 / 1,028       372 / 889
Timing ECO: router markers, its iterations     23,239 / 9,580    27,969 / 14,036
                                               / 8,658           / 12,445
=============================================  ================  ================

The detailed router's count after each iteration (DRT-0199) and its
time on 14 threads:

=========  ========  =======  ========
Iteration  Markers   Minutes  r3
=========  ========  =======  ========
0          104,813   11.1     108,639
1          81,612    12.5     88,033
2          78,209    12.1     81,809
3          33,726    15.7     38,924
4          16,697    9.4      20,431
5          10,425    7.5      14,155
6          7,476     6.1      11,193
7          6,206     6.4      8,916
8          5,094     9.2      6,794
9          3,966     15.3     5,677
=========  ========  =======  ========

The route fell faster than r3's at every iteration and stopped at the
ten-iteration bound with 3,966 markers (met1 shorts 2,111, met1 spacing
1,182, met2 shorts 359, met2 spacing 249). The ring's corner (x 0 to
160 um, y 400 to 560 um) holds none of them (r3: 962 of its records).
What is left stands in the other two clusters of r3: 1,274 records in
x 750 to 1,050 um, y 600 to 812 um (u_solver, under u_smp_o0's west
end; r3 1,139) and 1,483 in x 1,000 to 1,300 um, y 400 to 650 um
(above the u_dec0/u_dec1 mouth; r3 1,252). The last iteration took 15.3
minutes with about 3 of its 14 threads busy (50 minutes of CPU), the
mark of a route held by a few regions.

The timing ECO read the droute stage's count and kept three iterations;
its route ended at 8,658 markers, again above the base's. Its extracted
setup before repair was worse than r3's (-2.841 against -1.233 ns).

3 Sign-off
==========

The base's sign-off ends SIGNOFF OPEN with the open classes of r2 and
r3: routing, antenna, drc, lvs, slack, clocks and electrical.

=============================================  =================  ================
Figure (sign-off, base)                        r4                 r3
=============================================  =================  ================
Router markers                                 8,092              11,661
Kit deck markers                               1,869              2,340
LVS shorts / SRAM edge faults                  435 / 2            413 / 996
Antenna nets                                   427                414
Setup at ss (func), endpoints                  -17.375 ns, 84     -3.635 ns, 22
Setup at tt (func)                             -3.630 ns, 46      pass
Hold, worst corner                             +0.043 ns (ff)     +0.046 ns (ff)
Clock pin slew at tt                           177.6 ps, 16 pins  182.8 ps, 35 pins
Port-register skew at ss                       0.361 ns           0.404 ns
Slew / capacitance pins over at ss             438 / 63           746 / 59
Placed cells, cell area                        100,306,           99,265,
                                               719,270 um2        718,911 um2
Power at ss (workload), static drop            128.2 mW, 0.47%    128.1 mW, 0.46%
make check-clock (extracted, ss)               3.624 / 0.736 ns   3.609 / 0.789 ns
SRAM clock pins                                2.978-3.452 ns     2.904-3.435 ns
check-floorplan, check-scan, check-reset       pass               pass
=============================================  =================  ================

check-floorplan passes with its listed miss (the 68 symbol port flops
west of the symbol pins' east end). The worst setup path runs from
u_eq_lane0/strong_re[8] through wire10051 (a clkbuf_1 that repair put
on the net) to u_eq_lane0/rebuild_x_re[17]: wire10051 drives 1,272 fF
at 23.2 ns of slew at ss, 16.0 ns of the path's delay, against a
capacitance limit of 81.5 fF. Its net lies in the unfinished route;
where its wire runs was not read. The latest core_clk sinks are
u_corr_lane1 registers (3.624 ns), under the cluster above the
u_dec0/u_dec1 mouth.

SRAM read paths at ss, mode func, on r4's extracted slow SPEF (the committed script of ``make
sram-read-paths``, run on r4's build; estimates, the SRAM views being
typical only with the 10% cell derate of mode func):

==========  ===============================  ==========
Macro       Capture register                 Slack (ns)
==========  ===============================  ==========
u_smp_o1    u_smp_o1/rd_data[11]             1.481
u_pilot     u_pilot/rd_data[22]              2.388
u_dec0      u_dec0/rd_data[17]               2.539
u_smp_e1    u_smp_e1/rd_data[31]             3.283
u_smp_e0    u_smp_e0/rd_data[28]             3.805
u_dec1      u_dec1/rd_data[1]                3.972
u_smp_o0    u_smp_o0/rd_data[8]              4.053
==========  ===============================  ==========

4 Mirrored stepping
===================

The mirrored stepping (``make eco-mirror``) changed 171 cells (limit
1,500) and its sign-off ends SIGNOFF OPEN with the same open classes;
frozen and equiv pass. The whole target took 3 hours 47.5 minutes
(227.5 minutes), within the five hours that the closure plan allows.

=============================================  =================  ================
Figure (sign-off, cce_eco)                     r4                 r3
=============================================  =================  ================
Router markers / kit deck markers              8,634 / 1,955      12,143 / 2,423
Setup at ss (func_eco)                         -17.399 ns, 100    -3.635 ns, 35
Symbol outputs' setup at ss                    +1.746 ns          -0.450 ns
Hold, worst corner                             +0.039 ns (ff)     +0.046 ns (ff)
Port-register skew at ss                       0.361 ns           0.400 ns
Clock pin slew at tt                           248.6 ps, 49 pins  284.7 ps, 59 pins
Antenna nets                                   475                457
LVS shorts / SRAM edge faults                  486 / 2            448 / 996
=============================================  =================  ================

5 Not done
==========

- No detailed route converged; every layout figure above comes from a
  route stopped after ten iterations at 3,966 markers and from ECO
  routes of three iterations over it.
- The cause of the two remaining clusters was not found: neither is
  denser in cells or pins than parts of the channel that routed clean,
  and the global route reports no overflow there.
- The timing ECO's route still restarts the router's iterations over the
  whole unfinished route; bounding it to the changed nets' regions was
  not tried.
- ``make handoff-eco`` and ``make pin-tables`` were not run on r4's
  build.

