==============================================================
Closure run r6: the core_clk tree balanced on the global route
==============================================================

1 Run
=====

Commit b0fce50 (r5's flow with the core_clk tree balanced again at the
groute stage on the global route's parasitics, runs/flow_clock_groute.rst)
was cloned into an empty folder, its build folder linked to an empty
folder under /var/cache, and ``make signoff SIGNOFF_ARGS=--record`` was
run once, from synthesis to the sign-off of both revisions, without a
stop. This run is called r6. Trials TG5 and TG6 (the groute stage at 8
threads) and the CI script on a clean clone of the same commit (20.7
minutes, pass, with an empty HOME) ran beside its placement, tree and
global route stages; after that r6 ran alone but for single-thread
probes and the routed picture. ``--record`` wrote runs/signoff.csv,
which is committed from this run. The finish time of each stage below is
the time of its output file.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
SRAM views, synthesis                       1.6       1.6
floorplan, macros, pins, taps, grid         0.3       1.9
gplace (CI and trial TG5 beside it)         14.4      16.3
dplace                                      2.5       18.7
cts                                         7.1       25.8
groute (trial TG6 beside it)                14.9      40.8
droute (iterations 0 to 9)                  114.9     155.7
extraction, slow and fast                   1.1       156.8
eco (hold repair and its route)             11.4      168.2
final, GDS                                  1.1       169.3
==========================================  ========  ============

After the final GDS came the hand-off views, the base's sign-off, the
project's checks and the mirrored stepping with its sign-off; the whole
run ended after 228.3 minutes (r5 189.3), within the five-hour bound. The
detailed route took 16 minutes more than r5's with the same placement.

2 Layout figures
================

The tree stage repeats r5's to the last digit (the balancing's lines and
its slack), and the groute stage repeats trial TG5 (8 threads; r6 at 7).

=============================================  ================  ================
Figure                                         r6                r5
=============================================  ================  ================
Tree stage, sinks after balancing (estimates)  2.733-3.050 ns    2.733-3.050 ns
Tree stage, setup / hold at ss after repair    -0.056 / 0.219    -0.056 / 0.219
groute balance, sinks read                     2.777-3.338 ns    none
check-clock on the groute database             3.388 / 0.764 ns  3.584 / 0.915 ns
First / final global route overflow            295 / 175         295 / 274
Antenna diodes at global route                 8,076             8,076
Global route, setup at ss after repair         -0.490 ns         -1.137 ns
Router markers at the end of the droute stage  3,677 (iter. 9)   4,649 (iter. 9)
Timing ECO: extracted setup / hold at ss       -1.600 / 0.112    -0.937 / 0.106
Timing ECO: extracted hold at ff               -0.003            -0.010
Timing ECO: cells changed, nets rerouted       415 / 496         42 / 84
Timing ECO: router markers at its end          6,016             4,786
=============================================  ================  ================

The detailed router's count after each iteration (DRT-0199) and its
time on 14 threads:

=========  ========  =======  ========
Iteration  Markers   Minutes  r5
=========  ========  =======  ========
0          103,500   11.9     104,407
1          79,830    13.8     81,785
2          77,936    13.7     77,286
3          35,419    17.5     34,618
4          16,930    9.2      17,628
5          10,530    7.8      10,927
6          8,397     7.7      8,568
7          6,071     5.4      6,897
8          4,691     9.6      5,405
9          3,677     14.4     4,649
=========  ========  =======  ========

The base route ended lower than any closure run so far (r4 3,966), on
the same placement as r5 and a tree whose sizes the groute stage had
changed. The timing ECO then inserted two hold buffers, but its
legalization moved 413 cells that it had not changed, and the reroute of
their 496 nets over the unfinished route raised the count to 6,016.

3 Sign-off
==========

The base's sign-off ends SIGNOFF FAIL: clocks fails (port-register skew
and clock pin slew, which passed on r5), and routing, antenna, lvs, slack
and electrical stay open.

=============================================  =================  ================
Figure (sign-off, base)                        r6                 r5
=============================================  =================  ================
Router markers                                 5,627              4,454
Router's own short check                       1,461 shorts       957 shorts
Kit deck markers                               1,344              1,179
LVS shorts                                     244                268
Antenna nets                                   379                390
Setup at ss (func), endpoints                  -1.599 ns, 241     -0.943 ns, 153
Port-register skew at ss                       0.581 ns, 7 over   0.317 ns
Clock pin slew at tt                           150.33 ps, 6 pins  148.7 ps
Slew / capacitance pins over at ss             830 / 92           632 / 90
make check-clock (extracted, ss)               3.678 / 1.005 ns   3.734 / 0.932 ns
SRAM clock pins                                3.273-3.487 ns     2.834-3.169 ns
check-floorplan, check-scan, check-reset       pass               pass
=============================================  =================  ================

The mirrored stepping changed 167 cells (r5 161) and its sign-off ends
SIGNOFF OPEN with routing, antenna, drc, lvs, slack, clocks and
electrical open: setup at ss -4.130 ns (r5 -3.113) on r5's path from
u_sym_queue/read_index[0] to u_sym_queue/data[17], port-register skew
0.586 ns and clock pin slew 458.35 ps at tt on 22 pins (r5 0.313 ns and
382.0 ps on 16).

The worst setup path of the base is r5's, from u_eq_lane0/tag_line[219] into the
enable of u_out_format/u_sym_queue/g_entry[10].u_gate/u_cell_region13.
check-clock's latest sink is u_corr_lane1/total_ca_re[3] (3.678 ns) and
its earliest u_eq_lane0/eq_res_i[2] (2.672 ns): the balance that the
groute stage read (2.777 to 3.338 ns) did not hold through the final
global route, the detailed route and the timing ECO's reroute, as trials
TG5 and TG6 had shown for the global route alone. r6 is therefore not
taken: the balance at the groute stage is off again
(CLOCK_BALANCE_AT_GROUTE = 0), the README and signoff/pending keep r5's
figures, and the committed flow builds r5's databases (its tree stage
repeats r5's to the last digit on r6 and trial TC, and with the setting
off the groute stage runs r5's commands).

4 Not done
==========

- The check-clock miss was not read further than its worst sinks; the
  balance's drift between full global routes (runs/flow_clock_groute.rst)
  is the cause that the trials show.
- The kit deck's markers were counted but not read by place (m1.2 979,
  m2.2 269, m1.7 38, m3.2 28, m1.1 15, ct.2 8 and others); r6's
  runs/signoff.csv and routed picture were not committed.
- The timing ECO stage's legalization does not hold unchanged cells in
  place (for example by setting them LOCKED around detailed_placement);
  that was not tried.
- The mirrored stepping still repairs and reroutes over the unfinished
  route.
