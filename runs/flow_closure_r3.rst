===================================================
Closure run r3: group buffer sizes, to the timing ECO
===================================================

1 Run
=====

Commit ef9a9f0 (r2's flow with the group buffers sized for area,
runs/flow_ring_hold.rst, and the ECO routes' bounds read from the
router's own count) was cloned into an empty folder, its build folder
linked to an empty folder under /var/cache, and ``make signoff
SIGNOFF_ARGS=--record`` was started once. This run is called r3. During
its first 45 minutes trial T7 (5 threads) and one single-thread probe
ran beside it, which slowed the gplace and cts stages. The run was stopped
while the hand-off views and the base's sign-off were running, after
the timing ECO stage and the final GDS. The
hand-off Liberty and SPEF of all three corners had been written. Later the same ``make signoff SIGNOFF_ARGS=--record`` was started
again in the same checkout and build folder: it remade the mode SDCs,
ran the base's sign-off, the project's checks, the mirrored stepping and
its sign-off (Section 4), and redid no layout stage. r3 is therefore not
one uninterrupted run; its layout stages took the times below. The
finish time of each stage below is the time of its output file.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
SRAM views, synthesis                       1.9       1.9
floorplan, macros, pins, taps, grid         0.3       2.2
gplace (T7 beside it)                       16.2      18.4
dplace                                      3.0       21.4
cts (T7 beside it)                          8.3       29.7
groute                                      10.1      39.8
droute (iterations 0 to 9)                  111.5     151.3
extraction, slow and fast                   1.0       152.3
eco (timing ECO and its route)              15.5      167.8
final, GDS                                  1.0       168.8
==========================================  ========  ============

2 Figures
=========

=============================================  ================  ================
Figure                                         r3                r2
=============================================  ================  ================
Tree cells, core_clk                           140 clkbuf_16,    1,418 clkbuf_16,
                                               333 clkbuf_8,     43 clkbuf_8,
                                               1,173 clkbuf_4    205 clkbuf_4
Tree stage sinks after balancing (placement)   2.686-3.074 ns    2.702-3.046 ns
Tree stage, setup / hold at ss after repair    +0.083 / 0.229    +0.069 / 0.219
Hold buffers at the tree stage                 939               908
First / final global route overflow            200 / 264         253 / 225
Antenna diodes at global route                 6,648             7,093
Global route, setup at ss after repair         -1.134 ns         -0.914 ns
Router markers at the end of the droute stage  5,677 (iter. 9)   5,934 (iter. 9)
Droute stage, setup at ss on its guides        -1.134 ns         n/a
Timing ECO: extracted setup / hold at ss       -1.233 / 0.266    -1.384 / 0.105
Timing ECO: after repair, estimated            -0.035 / 0.303    n/a
Timing ECO: cells changed, nets rerouted       372 / 889         340 / 899
Timing ECO: router markers, its iterations     27,969 / 14,036   28,196 / 15,476
                                               / 12,445          / 13,403
=============================================  ================  ================

The placement, tree and global route repeat trial T5 exactly (T5 at 5
threads, r3 at 7). The detailed router's count after each iteration
(DRT-0199) and its time on 14 threads:

=========  ========  =======
Iteration  Markers   Minutes
=========  ========  =======
0          108,639   12.3
1          88,033    10.1
2          81,809    10.7
3          38,924    16.5
4          20,431    12.6
5          14,155    10.5
6          11,193    5.9
7          8,916     5.9
8          6,794     10.1
9          5,677     12.2
=========  ========  =======

The route fell as r2's did and stopped at the ten-iteration bound with
5,677 markers: met1 shorts 3,046, met1 spacing 1,379, met2 shorts 786,
met2 spacing 382; 5,469 in the middle channel, 147 in the band and 61
in the lower row. The 200 x 100 um tiles with the most markers are
x 1,000 to 1,200 um, y 500 to 600 um (1,172, above the mouth between
u_dec0 and u_dec1), x 800 to 1,000 um, y 700 to 800 um (1,130, under
u_smp_o0's pin edge), and x 0 to 200 um, y 400 to 600 um (1,254, the
ring's corner; r2 about 1,770). Its iterations took longer than r2's
(111.5 against 86.2 minutes), with no other job on the machine from
iteration 1 on.

The timing ECO read the droute stage's count (route: the base route
left 5677 markers, the ECO routes up to iteration 2), so it kept r2's
three iterations; its route ended at 12,445 markers, as on r2 above
the base's.

3 Reading
=========

Smaller group buffers took about 20,000 um2 of clock cells out of the
channels and changed little in the route: 4% fewer markers after ten
iterations, fewer in the ring's corner, more above the mouth. The
middle channel's remaining markers do not follow its cell area but the
places where pins crowd (the correlators above the u_dec0/u_dec1 mouth
and the row under the upper SRAMs' pin edge) and the ring's delay
cells. The next attempts are those of runs/flow_ring_hold.rst Section 3
(the ring's hold cells inside the one placement pass) and pin density
at those two places.

4 Sign-off, resumed
===================

The resumed target took 82 minutes: mode SDCs 2.4, the base's sign-off
37 (placement trials TA and TC of runs/flow_ring_corner.rst ran beside
it at 4 threads each), the project's checks and the mirrored stepping
beside it, and the ECO's sign-off 42. Both runs end SIGNOFF OPEN with
the same open classes as r2: routing, antenna, drc, lvs, slack, clocks
and electrical. runs/signoff.csv was written by this run's ``--record``
but is not committed from it (the README's table names the run whose
figures it gives).

=============================================  =================  ================
Figure (sign-off, base unless named)           r3                 r2
=============================================  =================  ================
Router markers                                 11,661             12,773
Kit deck markers                               2,340              2,754
LVS shorts / SRAM edge faults                  413 / 996          458 / 2,114
Antenna nets                                   414                394
Setup at ss (func), worst path                 -3.635 ns,         -8.592 ns,
                                               ring_in_frame to   ring_in_frame to
                                               u_ring/ring_out\_  u_ring/ring_out\_
                                               data[5]            data[4]
Hold, worst corner                             +0.046 ns (ff)     +0.047 ns (ff)
Clock pin slew at tt                           182.8 ps, 35 pins  980.7 ps, 15 pins
Port-register skew at ss                       0.404 ns           0.370 ns
Slew / capacitance pins over at ss             746 / 59           867 / 76
make check-clock (extracted, ss)               3.609 / 0.789 ns   3.915 / 1.101 ns
SRAM clock pins                                2.904-3.435 ns     2.850-3.208 ns
check-floorplan, check-scan, check-reset       pass               pass
Mirrored stepping: cells changed               156                161
Mirrored stepping: router markers, deck        12,143 / 2,423     13,698 / 2,964
Mirrored stepping: output setup at ss          -0.450 ns (1 of    -0.859 ns (2 of
                                               120)               120)
Mirrored stepping: hold / port skew            pass / pass        -1.589 / 1.966
Mirrored stepping: clock pin slew at tt        284.7 ps, 59 pins  2,125.6 ps
=============================================  =================  ================

The 2 KB macros' 991 edge faults are a router wire over the macro: at
the first place named (1,176.65, 954.55 um, inside u_smp_o0's bitcell
array) the final GDS holds a top-level met1 wire of net
u_eq_lane0/net6008 from x 1,172.93 to 1,185.72 um, which the full met1
obstruction over the macro should have kept out (read with KLayout
from the final GDS). The timing ECO stage's route laid it and listed it
among its own markers as a met1 short with u_smp_o0/u_macro and with the
obstruction; the droute stage's marker report has no marker there. The LVS shorts include VPWR with VGND at _06_ (878.37, 779.28 um),
joined through signal wires of the unfinished route.

The project's clock check, with every sink's arrival written out
(one probe, not committed), put 328 sinks over 3.5 ns and 296 under
2.95 ns, the median at 3.18 ns; 278 of the late ones are u_corr_lane1
registers, under the cluster above the u_dec0/u_dec1 mouth.

SRAM read paths at ss, mode func, on r3's extracted slow SPEF (``make
sram-read-paths``'s script, run on r3's build; estimates, the SRAM views
being typical only with the 10% cell derate of mode func):

==========  ===============================  ==========
Macro       Capture register                 Slack (ns)
==========  ===============================  ==========
u_pilot     u_pilot/rd_data[28]              1.463
u_smp_o1    u_smp_o1/rd_data[10]             1.699
u_smp_e1    u_smp_e1/rd_data[27]             3.085
u_dec1      u_dec1/rd_data[7]                3.468
u_smp_e0    u_smp_e0/rd_data[22]             3.737
u_dec0      u_dec0/rd_data[11]               3.934
u_smp_o0    u_smp_o0/rd_data[16]             4.702
==========  ===============================  ==========

