===========================================================
Closure run r8: a relay for the east half of the clock tree
===========================================================

1 Cause on r7
=============

Closure run r7 (runs/flow_closure_r7.rst) laid out the mended RTL with
the clock pins over the west upper channel. Its tree balanced within
2.813 to 3.252 ns on placement parasitics, but the routed layout read
4.508 ns of insertion and 1.667 ns of skew over all core_clk sinks and
0.861 ns of port-register skew at ss (r5: 3.734, 0.932 and 0.317 ns).
Each trunk and tap of r7's tree was timed again on its own databases,
with the global route's parasitics (10_groute.odb) and with the extracted
slow SPEF of the final database:

==================================  ================  ================
Figure, r7                          Global route      Extracted, ss
==================================  ================  ================
Sinks, whole tree                   2.655-4.156 ns    2.840-4.508 ns
Sinks below clock_trunk_14          3.891-4.156 ns    4.223-4.508 ns
Sinks below clock_trunk_13          3.632-3.979 ns    3.791-4.100 ns
Input of the east lower trunks      1.024 ns          1.176 ns
==================================  ================  ================

The late half of the tree hung on two nets that ran from the pin (x 816
um) to the east, and the router took both round the crowded north band,
down the west upper channel and along the middle channel:
core_clk_root_east_net, from the root to the east half's lower trunk
drivers at the foot of the east upper channel, 2,422 um routed for
1,313 um between its pins (0.589 pF on the slow SPEF), and
clock_trunk_14_net, from the pin to clock_tap_26 (x 1,668 um) and
clock_tap_27 (x 2,098 um) in the band, 3,371 um for 1,326 um (met3 1,485
um, met4 1,882 um; 0.756 pF at 1.155 ns of slew). The tree stage had
timed both as straight wires. The other 14 root and trunk nets routed
within 1.43 times their pins' span (half of them within 1.03), as a
multi-pin net does. clock_trunk_13, slowed to clkbuf_4 at the tree stage
as an early branch, drove 775 um of routed wire at 0.889 ns of slew. The
global route already showed all of this, so the trials below were judged
at the groute stage.

2 Trials
========

Each trial ran the cts and groute stages on r7's detailed placement (its
8_dplace.odb; synthesis at the later commits gives the same netlist byte
for byte) and was timed on the global route's parasitics by the same
probe. The probe's port registers are those that the sample, symbol and
record ports reach through logic alone (146 registers); the sign-off
takes its own set (162 on r7), so the probe's figure compares the trials
with each other and not with the limit.

=======  ==========================================  ==============  =============  ==========  ===========
Trial    Change on r7's flow                         Sinks at        Port regs,     Setup at    Overflow,
                                                     groute          worst from     ss          first /
                                                                     mean                       final
=======  ==========================================  ==============  =============  ==========  ===========
r7       none                                        2.655-4.156 ns  0.770 ns       -0.920 ns   112 / 166
CR1      relay at the east channel's head, trunk     2.605-3.486 ns  0.334 ns       -0.765 ns   74 / 119
         drivers no smaller than clkbuf_8
CR2      CR1, and the tree balanced again on the     2.595-3.803 ns  0.531 ns       -1.027 ns   74 / 95
         first global route
CR3      CR1 with CLOCK_WINDOW 0.15 ns               n/a             n/a            n/a         n/a
=======  ==========================================  ==============  =============  ==========  ===========

In CR1 the relay, a clkbuf_16 at the head of the east upper channel in
the band, drives the east half's lower trunk drivers straight down that
channel and the drivers of the band taps beyond it, so no tree net runs
from the pin across the band to the east. Its trunks' sinks read 2.950
to 3.332 ns on the global route, and the latest sinks of the tree, 3.486
ns, are now below the band trunk at the pin. CR2 balanced on the first
global route, which the final route after the repairs moved again, as
on r6, and ended later. CR3 was stopped at the tree stage, which read
2.745 to 3.335 ns against CR1's 2.785 to 3.297 ns: a narrower window gave the balancing nothing
more to slow: the earliest sinks already stand at the ends of their
ladders. CR1 is the committed flow (commit 12938b7).

Two trials ran the mirrored stepping on r7's own base database:

=======  ==========================================  =================  ========================
Trial    Change                                      Router markers     Markers inside u_smp_e1
=======  ==========================================  =================  ========================
r7       three iterations                            6,920              1,043
MR1      global-route capacity 0 over every macro    6,812              1,022
         on met1 to met4
MR2      iterations up to 9                          4,551 after 5,     627 after 5
                                                     3,827 after 7
=======  ==========================================  =================  ========================

The moved symbol nets run from the symbol flops, west of the upper row's
east macro u_smp_e1, to the new pins over its east end. The band above
u_smp_e1 is their only way, and its entry, the band's height at the
macro's west edge, already carries 195 of the base's routed nets at x
1,690 um, 80 of them u_eq_lane1's, 24 u_solver's and 24 the record
FIFO's: the placer put 986 u_eq_lane1 and 678 u_eq_lane0 cells in the
band over u_smp_e1. The ECO's global route sent 28 nets through the
macro instead (guides on met1 and met2 over it), so its detailed route
left wires on the macro's own metal. MR1 took nothing off those guides,
since the obstructions already leave no capacity there and the route
overflows regardless. MR2's later iterations take wires off the macro
but leave hundreds of markers there; it was stopped during iteration 8
to free the cores for r8. r8 built its mirrored stepping with its route
up to iteration 5 over an unfinished base route
(MIRROR_DROUTE_UNFINISHED_END_ITER, commit cc80bf9); Section 6 gives
why the bound went back to three iterations after it. Keeping the
equalizer lanes out of the band over u_smp_e1, a placement change, was
not tried.

3 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran once in a clean checkout of
commit 9d9c690, whose build folder held the synthesis and placement
databases of r7 with their content stamps. Synthesis ran again and wrote
the same netlist, so floorplan to detailed placement were kept, and the
run built everything from the tree stage on. Commit cc80bf9, which
changes only the mirrored stepping's route bound (eco/mirror.tcl,
eco/mirror.mk and a new setting in flow/config.mk, no input of a base
stage), was checked out in the same folder during the base's detailed
route, before the mirrored stepping began. No CI or other layout ran
beside the detailed route; a CI rehearsal ran on one core. The finish
time of each stage is that of its log.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
synthesis (same netlist), stages to         0.0       0.0
placement kept
cts                                         7.7       7.7
groute                                      10.9      18.6
droute (iterations 0 to 9)                  154.3     172.9
extraction, slow and fast                   2.0       174.9
eco (hold repair and its route)             6.7       181.6
final, GDS                                  1.4       183.0
hand-off views and mode SDCs                7.6       190.6
base sign-off (beside the next row)         37.0      227.6
project checks and ECO (pins, repair,       45.0      235.6
route, fill, GDS, extraction, count)
ECO sign-off                                40.7      276.0
==========================================  ========  ============


check-scan failed inside the run on a missing chain list
(build/flow/reports/scan_chains.txt), which the placement stage writes
and which the reused build folder did not hold. It was copied from r7's
build, where the same placement stage wrote it, and ``make check-scan``
then passed on r8's final netlist (all nine chains, 280 s).

4 Layout figures
================

=============================================  ================  ================  ================
Figure                                         r8                r7                r5
=============================================  ================  ================  ================
Tree stage, sinks after balancing (estimates)  2.785-3.297 ns    2.813-3.252 ns    2.705-3.050 ns
Tree stage, setup / hold at ss after repair    +0.031 / 0.290    +0.033 / 0.178    -0.056 / 0.219
First / final global route overflow            74 / 119          112 / 166         295 / 274
Antenna diodes at global route                 8,635             8,353             8,076
Global route, setup at ss after repair         -0.765 ns         -0.920 ns         -1.137 ns
Router markers at the end of the droute stage  5,352 (iter. 9)   4,906 (iter. 9)   4,649 (iter. 9)
Timing ECO: extracted setup / hold at ss       -2.514 / 0.094    -1.039 / 0.015    -0.937 / 0.106
Timing ECO: cells changed, nets rerouted       24 / 48           37 / 74           42 / 84
Timing ECO: router markers after its route     5,374             5,008             4,786
=============================================  ================  ================  ================

=========  ========  =======  ========  ========
Iteration  r8        Minutes  r7        r5
=========  ========  =======  ========  ========
0          110,301   12.9     111,064   104,407
1          85,045    13.8     89,018    81,785
2          82,019    13.6     83,448    77,286
3          39,800    19.6     38,054    34,618
4          21,964    15.7     20,830    17,628
5          14,375    12.2     13,975    10,927
6          10,454    9.4      10,104    8,568
7          8,303     8.1      7,901     6,897
8          6,639     17.5     6,374     5,405
9          5,352     27.5     4,906     4,649
=========  ========  =======  ========  ========

The global route overflowed less than r7's and r5's, and its setup was
better, but the detailed route ran 3 to 9% above r7's from iteration 3
on and stopped at 5,352 markers, 5,113 of them in the middle of the middle
channel (x 600 to 1,600 um, y 400 to 800 um). Its detours gave u_solver/net4493, a buf_12 net of 13 loads,
4,367 um of wire (1,909 um on met1) and 4.2 ns of slew at its far pins,
which is now the worst setup path.

5 Sign-off
==========

The base's sign-off ends SIGNOFF OPEN: routing, antenna, drc, lvs, slack
and electrical are open under rows of signoff/pending, and the other 22
checks pass, clocks among them (16 of 16 items).

=============================================  ================  ================  ================
Figure (sign-off, base)                        r8                r7                r5
=============================================  ================  ================  ================
Router markers                                 5,030             4,700             4,454
Router's own short check                       1,084 shorts      1,021 shorts      957 shorts
Kit deck markers                               1,350             1,351             1,179
LVS shorts                                     249               275               268
Antenna nets                                   405               404               390
Setup at ss (func), endpoints                  -2.518 ns, 47     -1.046 ns, 56     -0.943 ns, 153
Setup at tt (func)                             +3.257 ns         +3.263 ns         +2.848 ns
Hold, worst corner                             +0.050 ns (ff)    +0.038 ns (ff)    +0.039 ns (ff)
Clock pin slew at tt                           146.0 ps, pass    149.5 ps, pass    148.7 ps, pass
Port-register skew at ss                       0.446 ns, pass    0.861 ns          0.317 ns
Slew / capacitance pins over at ss             628 / 81          752 / 80          632 / 90
Cell area                                      722,273 um2       724,041 um2       716,855 um2
Power at ss (workload), static drop            128.2 mW, 0.47%   128.6 mW, 0.47%   128.0 mW, 0.46%
make check-clock (extracted, ss)               3.837 / 1.050 ns  4.508 / 1.667 ns  3.734 / 0.932 ns
SRAM clock pins                                3.034-3.446 ns    2.967-3.553 ns    2.834-3.169 ns
check-floorplan, check-scan, check-reset       pass              pass, pass, fail  pass
=============================================  ================  ================  ================

The port-register skew's earliest register is u_eq_lane1/tag_line[183]
at 2.774 ns against a mean of 3.219 ns; at tt and ff it reads 0.268 and
0.167 ns. check-clock's latest sinks, u_sequencer/s1_word[2] and the
u_eq_lane0 registers at 3.837 ns, hang below clock_tap_6, a clkbuf_4 in
the middle channel that the tree stage slowed as an early branch and
that drives 512 sinks at 0.628 ns of slew on the extracted SPEF; below
the relay the latest sinks read 3.598 ns. The earliest sink is
u_eq_lane1/tag_line[6] at 2.787 ns.

The worst setup path runs from u_solver/step[0] to u_solver/ha_re[8]:
its last net, u_solver/net4493 from the buf_12 u_solver/place4494 to 13
loads, has 4,367 um of routed wire (met1 1,909, met2 1,250, met3 946,
met4 262 um), 0.806 pF, 2.22 ns of wire delay and 4.2 ns of slew at
u_solver/ha_re[8]/D. The timing ECO found the same -2.514 ns on the
extracted route and, held to hold repair on an unfinished route, left it.
The figures of coverage and mutants include the skid-buffer bench
(99.4% of lines, 98.2% of branches, 30 of 30 and 20 of 20 mutants).

6 Mirrored stepping
===================

The mirrored stepping changed 186 cells (62 added, 51 resized, 107
moved; limit 1,500; r7 181) and rerouted 299 nets, and its route, up to
iteration 5 over the base's unfinished route, ended at 4,291 markers
(11,258, 6,853, 6,595, 5,317, 4,669, 4,291). Its sign-off ends SIGNOFF
FAIL. Two items failed that no row of signoff/pending named: the symbol
outputs' setup at ss, and the pending row for the clock pin slew, under
which nothing failed any more (the row is now removed). frozen and
equiv pass.

=============================================  =================  =================  ================
Figure (sign-off, cce_eco)                     r8                 r7                 r5
=============================================  =================  =================  ================
Router markers / kit deck markers              4,070 / 1,166      6,558 / 1,580      4,925 / 1,270
Setup at ss (func_eco), endpoints              -2.553 ns, 71      -1.498 ns, 86      -3.113 ns, 180
Symbol outputs' setup at ss                    -0.224 ns, 2       +0.151 ns          +1.439 ns
Hold, worst corner                             +0.049 ns (ff)     +0.028 ns (ff)     +0.039 ns (ff)
Port-register skew at ss                       0.434 ns, pass     0.912 ns           0.313 ns
Clock pin slew at tt                           146.0 ps, pass     160.9 ps, 17 pins  382.0 ps, 16 pins
Antenna nets                                   441                442                438
LVS shorts / SRAM edge faults                  208 / 796          350 / 250          330 / 0
=============================================  =================  =================  ================

Its worst setup path is the base's, into u_solver over the detoured
net. The symbol outputs miss by 0.224 ns at sym_data[35] (2 of 120
endpoints), where r7 passed by 0.151 ns; the moved symbol nets' routes
were not read further. Its route, six iterations here, left 796 faults where wires touch the inner met1 of u_smp_e1 at the macro's edge, against r7's 250 after three iterations: the later iterations moved wires off the inside of the macro (trial MR2) onto its edge. The flow's bound over an unfinished base route is set back to three iterations by the commit after cc80bf9, which has not been laid out.

7 Not done
==========

- No detailed route converged; every layout figure above comes from a
  route stopped after ten iterations.
- No stage balances the tree on the routed layout: clock_tap_6, a
  clkbuf_4, gives the latest sinks (3.837 ns), and resizing it after the
  route was not tried.
- The equalizer lanes' cells in the band over u_smp_e1 were not kept
  out by the placement, which would free the entry that the mirrored
  stepping's symbol nets need.
- The symbol outputs' setup miss in func_eco and u_solver/net4493's
  detour were found by the sign-off and not repaired.
