=====================================================
core_clk tree balanced again on the global route
=====================================================

1 Cause, read on closure run r5
===============================

Closure run r5 (commit 50eba5a) measured 3.734 ns of insertion and
0.932 ns of skew over the 8,439 core_clk sinks at ss on its extracted
SPEF (make check-clock), against 3.5 and 0.6 ns. Its tree stage had
balanced the sinks to 2.733 to 3.050 ns on placement parasitics. The
same check run on r5's groute database with the global route's
parasitics read 3.584 and 0.915 ns, so the miss is already there after
the global route, and a trial can be judged at that stage.

The latest sinks hang below clock_trunk_6, whose only load is
clock_tap_28 at (1,078, 242) um in the channel between u_dec0 and u_dec1,
1,070 um below the trunk drivers at the core_clk pin. The upper row's
middle macro stands between the two, so the route takes the wire through
an upper channel and the middle channel, and the groute stage's antenna
repair put 55 diodes on it. The table compares the trunk nets of r5 on
placement parasitics at the tree stage (9_cts.odb) and on the extracted
SPEF of the route (11_droute.odb), read with report_net at ss.

=====================  ======  ===============  ===============  ========
Net                    Loads   Tree stage wire  Routed wire      Diodes
                                  (pF)             (pF)
=====================  ======  ===============  ===============  ========
clock_trunk_6_net      1 tap   0.262            0.537            55
clock_trunk_14_net     1 tap   0.333            0.365            50
clock_trunk_1_net      1 tap   0.370            0.409            22
clock_trunk_8_net      1 tap   0.272            0.301            11
clock_trunk_10_net     2 taps  0.233            0.287            16
clock_trunk_18_net     1 tap   0.361            0.397            0
=====================  ======  ===============  ===============  ========

On the routed SPEF the path to the latest sink,
u_eq_lane0/capture_pilot_b[1], takes 0.729 ns in clock_trunk_6 (0.595 pF,
0.894 ns of slew), 0.194 ns in its wire and 0.810 ns in clock_tap_28,
which the tree stage had slowed to a clkbuf_4 because its sinks were
early on placement parasitics. The tree stage balances on wires that go
straight from the pin to each tap; the route does not.

2 Change
========

The balancing by sizing moved from flow/cts.tcl into
flow/clock_balance.tcl, unchanged, so that the cts stage and the groute
stage share it (trial TC ran the cts stage from r5's detailed placement
and printed the same balancing lines as r5, to the last digit). With
CLOCK_BALANCE_AT_GROUTE the groute stage finds the tree's cells by
their names, sets the trunk drivers, taps and leaves back to clkbuf_16
and the stand-ins to REGISTER_DELAY_CELL, and balances the tree again on
the global route's parasitics, antenna diodes included.

3 Trials
========

Each trial ran the groute stage at 8 threads from r5's tree-stage
database (9_cts.odb). The check is scripts/check_clock.tcl's measure on
the written database with the global route's parasitics; setup and hold
are the stage's last lines (flow SDC, worse corner for hold).

TG balanced right after the antenna repair, before the timing repairs
and the final global route. TG2 added the clock gates as a level of
their own (sdlclkp_4, _2 and _1) and a third pass. TG3 balanced on the
final global route and then routed the changed cells incrementally.
TG4 balanced on the final global route and then routed the design again
in full. TG5 is the committed order: the balance after the antenna
repair, the design routed again in full, then the timing repairs and the
final route. TG6 is TG5 with a second balance, from the first sizes
again, on the final route, and one more full route after it. The
balanced range is the last one that a balance read (TG6: its second),
and the hold column is the fast corner's.

=============================  ==============  ==============  ===========  ==========  ==========  ========
Run                            Balanced range  Insertion (ns)  Skew (ns)    Setup ss    Hold ff     Overflow
                               (ns)                                         (ns)        (ns)
=============================  ==============  ==============  ===========  ==========  ==========  ========
r5 (tree stage balance only)   n/a             3.584           0.915        -1.137      -0.033      274
TG                             2.777-3.338     3.400           0.607        -0.574      +0.001      257
TG2                            2.771-3.338     3.502           0.816        -0.289      -0.070      243
TG3                            2.781-3.315     3.318           0.963        -1.087      -0.138      274
TG4                            2.781-3.315     3.388           0.598        -1.091      -0.113      207
TG5 (committed)                2.777-3.338     3.388           0.764        -0.490      -0.002      175
TG6                            2.798-3.322     3.557           0.746        -0.912      -0.039      252
=============================  ==============  ==============  ===========  ==========  ==========  ========

In TG and TG2 the repairs and the final route that followed the balance
moved the sinks again: in TG2 the earliest came to 2.686 ns in the symbol
queue's registers in the north band. The gates as a level gave no
earlier latest or later earliest sink. In TG3 some of the tree's nets had
no guides after the incremental route (clock_tap_27 drove its five leaves
through 0.011 pF), which the check read as early sinks down to 2.355 ns.

TG4's balance and its full route that followed kept the range within
0.07 ns of what the balance read, but its timing repairs had run on the
tree before the balance: setup at ss came out at -1.091 ns and hold at
-0.148 ns (ss) and -0.113 ns (ff), to be left to the timing ECO stage.
TG5 keeps TG's order with TG4's full route after the balance, so that the
repairs see a balanced tree on routes that all have guides. Its repairs
and final route took the earliest sinks to 2.624 ns, again in the symbol
queue's registers in the north band, as in TG2. In TG6 the full route
after the second balance alone moved the latest sink from 3.322 to
3.557 ns.

The six trials read the same balance to within 0.03 ns, and then, on the
route that the stage writes, 3.388 to 3.557 ns of insertion and 0.598 to
0.816 ns of skew (TG3 aside, whose nets without guides read early). The global route takes the tree's long wires on other
paths from one full route to the next, even over the same netlist
(TG6), so a balance read on one route holds on the next only to about
0.2 ns. TG5's order was committed (b0fce50), since it gives the best setup of
the orders whose every net keeps its guides, and closure run r6 built it
from a clean checkout (runs/flow_closure_r6.rst). On r6's routed and
extracted layout the tree read 3.678 ns of insertion and 1.005 ns of
skew (r5 3.734 and 0.932), setup at ss -1.599 ns (r5 -0.943) and
port-register skew 0.581 ns (r5 0.317), so the setting
CLOCK_BALANCE_AT_GROUTE is off again, and the code stays for a tree
whose wires hold their paths. Holding the tree's wires to the paths that
the balance reads, for example by routing the tree's nets first and
keeping their guides, was not tried.

4 Trial TD: density limit over the centre
=========================================

Trial TD ran the gplace stage onward at 4 threads from r5's power grid
database with one more density limit, 50% over x 750 to 1,300 um of the
middle channel (MIDDLE_LIMIT_BOXES), to see whether fewer cells there
leave the detailed router more room. The middle channel read 53.7% at
the gplace stage (r5 56.4%), the tree stage balanced its sinks to 2.705
to 3.109 ns and ended at -0.487 ns of setup at ss (r5 -0.056). Its groute
stage stopped inside the antenna repair, whose legalization left two
u_ring registers without a site (DPL-0034, DPL-0036). The trial was not
continued; its route is not known.

5 Not done
==========

- No trial was routed in detail; closure run r6 is the change's
  detailed route and extraction.
- Clock nets still take part in the groute stage's antenna repair; the
  diodes on the trunk nets are in the parasitics that the balance reads,
  but they were not kept off.
- The antenna repair's legalization can fail when the placement beside
  the ring's pins changes (trial TD). The flow has no guard for it.
