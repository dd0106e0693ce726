===============================================================
Closure run r5: pin-access padding and a hold-only timing ECO
===============================================================

1 Run
=====

Commit 50eba5a (r4's flow with one free site at each side of sixteen
complex masters at every legalization, and a timing ECO that repairs
hold only on a route that ended with markers, runs/flow_route_cut.rst)
was cloned into an empty folder, its build folder linked to an empty
folder under /var/cache, and ``make signoff SIGNOFF_ARGS=--record`` was
run once, from synthesis to the sign-off of both revisions, without a
stop. This run is called r5. The CI script ran beside its gplace and
dplace stages on a clean clone of the same commit (21 minutes, pass);
after that r5 ran alone but for single-thread probes and the routed
picture. ``--record`` wrote runs/signoff.csv, which is committed from
this run. The finish time of each stage below is the time of its output
file.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
SRAM views, synthesis                       2.1       2.1
floorplan, macros, pins, taps, grid         0.4       2.5
gplace (CI beside it)                       15.3      17.8
dplace (CI beside it)                       2.4       20.3
cts                                         5.8       26.1
groute                                      8.5       34.6
droute (iterations 0 to 9)                  98.8      133.3
extraction, slow and fast                   1.4       134.7
eco (hold repair and its route)             5.4       140.1
final, GDS                                  0.8       140.9
hand-off views and mode SDCs                4.6       145.5
base sign-off (beside the next row)         22.3      167.7
project checks and ECO (pins, repair,       14.3      159.8
route, fill, GDS, extraction, count)
ECO sign-off                                29.5      189.3
==========================================  ========  ============

2 Layout figures
================

The placement, tree and global route repeat trial TP exactly (TP at 4
threads, r5 at 7).

=============================================  ================  ================
Figure                                         r5                r4
=============================================  ================  ================
Tree stage, sinks after balancing (estimates)  2.705-3.050 ns    2.738-3.082 ns
Tree stage, setup / hold at ss after repair    -0.056 / 0.219    +0.047 / 0.214
First / final global route overflow            295 / 274         269 / 203
Antenna diodes at global route                 8,076             8,014
Global route, setup at ss after repair         -1.137 ns         -3.395 ns
Router markers at the end of the droute stage  4,649 (iter. 9)   3,966 (iter. 9)
Timing ECO: extracted setup / hold at ss       -0.937 / 0.106    -2.841 / 0.120
Timing ECO: extracted hold at ff               -0.010            +0.012
Timing ECO: repair                             hold only         slew, cap,
                                                                 setup, hold
Timing ECO: cells changed, nets rerouted       42 / 84           398 / 1,028
Timing ECO: router markers, its iterations     4,823 / 4,761     23,239 / 9,580
                                               / 4,786           / 8,658
=============================================  ================  ================

The detailed router's count after each iteration (DRT-0199) and its
time on 14 threads:

=========  ========  =======  ========
Iteration  Markers   Minutes  r4
=========  ========  =======  ========
0          104,407   7.8      104,813
1          81,785    9.1      81,612
2          77,286    12.3     78,209
3          34,618    16.3     33,726
4          17,628    9.8      16,697
5          10,927    6.6      10,425
6          8,568     5.0      7,476
7          6,897     3.7      6,206
8          5,405     6.7      5,094
9          4,649     18.2     3,966
=========  ========  =======  ========

The padding did not help the route: from iteration 3 on each count lies
a little above r4's, and the last iteration again ran 18 minutes on a
few threads. The markers stand where r4's stood, in the middle of the
channel (1,337 records in x 750 to 1,050 um, y 600 to 812 um, r4 1,274;
1,618 in x 1,000 to 1,300 um, y 400 to 650 um, r4 1,483; 1,692
elsewhere, r4 1,209; 2 in the ring's corner). That is the capacity
reading of runs/flow_route_cut.rst: the cells were not the main cause.

The timing ECO changed 42 cells (one hold buffer, one delay cell that
its hold fallback put at u_eq_lane0/capture_pilot_b[1]/SCD, where the
repair had left -0.013 ns at ff, and 40 cells that the stage's
legalization moved) and routed 84 nets in three iterations over the
unfinished route, which kept its count (4,649 to 4,786) where r4's
repair had doubled it.

3 Sign-off
==========

The base's sign-off ends SIGNOFF FAIL with routing, antenna, drc, lvs,
slack and electrical open, and clocks failed by its pending row alone:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 216 s
           fail pending/*: nothing fails under the pending row cce:clocks: remove the row

That row (r4's clock pin slew) has been removed from signoff/pending,
so that check now passes on r5's figures.

=============================================  ================  ================
Figure (sign-off, base)                        r5                r4
=============================================  ================  ================
Router markers                                 4,454             8,092
Router's own short check                       957 shorts        n/a
Kit deck markers                               1,179             1,869
LVS shorts / SRAM edge faults                  268 / 0           435 / 2
Antenna nets                                   390               427
Setup at ss (func), endpoints                  -0.943 ns, 153    -17.375 ns, 84
Setup at tt (func)                             +2.848 ns         -3.630 ns
Hold, worst corner                             +0.039 ns (ff)    +0.043 ns (ff)
Clock pin slew at tt                           148.7 ps, pass    177.6 ps, 16 pins
Port-register skew at ss                       0.317 ns          0.361 ns
Slew / capacitance pins over at ss             632 / 90          438 / 63
Placed cells, cell area                        100,297,          100,306,
                                               716,855 um2       719,270 um2
Power at ss (workload), static drop            128.0 mW, 0.46%   128.2 mW, 0.47%
make check-clock (extracted, ss)               3.734 / 0.932 ns  3.624 / 0.736 ns
SRAM clock pins                                2.834-3.169 ns    2.978-3.452 ns
check-floorplan, check-scan, check-reset       pass              pass
=============================================  ================  ================

check-floorplan passes with its listed miss (the 68 symbol port flops
west of the symbol pins' east end). The worst setup path runs from
u_eq_lane0/tag_line[219] through the symbol queue's write enable and
three wire buffers (wire8400 to wire8402) into the enable of
u_out_format/u_sym_queue/g_entry[10].u_gate/u_cell_region13, a clock
gating check whose clock arrives at 2.09 ns against the launch's 3.15
ns. check-clock got worse although the tree stage's estimates did not.
The latest sinks, u_eq_lane0/capture_pilot_b[1] (3.734 ns) and the
u_sequencer/dec_word registers, hang below clock_trunk_6, whose net the
groute stage's antenna repair loaded with 55 diodes (none at the tree
stage). On the extracted SPEF it carries 0.595 pF at 0.894 ns of slew,
and its tap, clock_tap_28, a clkbuf_4 after the tree's balancing, then
takes 0.810 ns. The earliest sink, u_eq_lane1/rebuild_x_re[13] (2.801
ns), hangs below clock_trunk_13 at 0.322 pF. Over the whole tree, 39
clock nets carry 197 diodes on r5 and 32 carry 121 on r4 (one probe of
each final database), so the antenna repair on clock nets is a cause of
the insertion and skew misses that the tree stage cannot see.

SRAM read paths at ss, mode func, on r5's extracted slow SPEF (``make
sram-read-paths`` on r5's build; estimates, the SRAM views being typical
only with the 10% cell derate of mode func):

==========  ===============================  ==========  ==========
Macro       Capture register                 Slack (ns)  r4 (ns)
==========  ===============================  ==========  ==========
u_smp_o1    u_smp_o1/rd_data[20]             0.591       1.481
u_pilot     u_pilot/rd_data[25]              2.613       2.388
u_dec0      u_dec0/rd_data[24]               3.176       2.539
u_smp_e1    u_smp_e1/rd_data[31]             3.485       3.283
u_smp_e0    u_smp_e0/rd_data[28]             3.651       3.805
u_smp_o0    u_smp_o0/rd_data[8]              3.950       4.053
u_dec1      u_dec1/rd_data[1]                4.025       3.972
==========  ===============================  ==========  ==========

4 Mirrored stepping
===================

The mirrored stepping changed 161 cells (18 added, 68 resized, 126
moved; limit 1,500) and its sign-off ends SIGNOFF OPEN with routing,
antenna, drc, lvs, slack, clocks and electrical open; frozen and equiv
pass.

=============================================  =================  ================
Figure (sign-off, cce_eco)                     r5                 r4
=============================================  =================  ================
Router markers / kit deck markers              4,925 / 1,270      8,634 / 1,955
Setup at ss (func_eco)                         -3.113 ns, 180     -17.399 ns, 100
Symbol outputs' setup at ss                    +1.439 ns          +1.746 ns
Hold, worst corner                             +0.039 ns (ff)     +0.039 ns (ff)
Port-register skew at ss                       0.313 ns           0.361 ns
Clock pin slew at tt                           382.0 ps, 16 pins  248.6 ps, 49 pins
Antenna nets                                   438                475
LVS shorts                                     330                486
=============================================  =================  ================

Its worst setup path runs from u_out_format/u_sym_queue/read_index[0] to
u_sym_queue/data[17], whose input slew is 7.7 ns at ss after the
stepping's own route over the unfinished base, and its clock slew misses
sit on the symbol queue's leaf nets.

5 Not done
==========

- No detailed route converged; every layout figure above comes from a
  route stopped after ten iterations at 4,649 markers.
- The mirrored stepping still repairs and reroutes its nets over the
  unfinished route; it was not held to the timing ECO's rule.
- The clock nets were not kept out of the groute stage's diode repair,
  nor was the trunk routed so that its antenna ratio holds without
  diodes.
- ``make handoff-eco`` (6.1 minutes) and ``make pin-tables`` were run
  on r5's build after the run; the pin tables came out unchanged. The
  views were not read further.
