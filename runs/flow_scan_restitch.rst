Scan Chains Restitched by Clock Leaf
====================================

1 Cause
-------

The hold repair after global route left its last misses on scan links
(Q of one flop to SCD of the next) between registers on far-apart clock
leaves. The chains are stitched by location after global placement,
before the tree exists, so neighbours in a chain often hang on different
leaves, and the arrival difference between two leaves lands on a path
with no logic.

2 Fix
-----

flow/scan_restitch.tcl runs in the clock tree stage after the symbol
port flops have their own leaves and before the stage's repair. It traces
each chain from its SCD connections, keeps its members, its length, its
ports and the position of every sym_* port flop, and reorders the rest so
that a chain visits the clock leaves in a short path and the flops of a
leaf one after another. It drops the delay cells that an earlier repair
left on the old links, never ends a chain on a synchronizer's first
stage, and rewrites the chain list that check-scan reads. It stops with
an error on a chain it cannot trace: with the SCD pin of one flop of
chain 3 disconnected, it reported "scan: SCD of
u_corr_lane1/total_cb_re[8]$_DFF_P_ is driven by 'none' of 'NULL'" and
wrote no database.

3 Results
---------

The figures below were read on x10's clock tree database in mode shift
at ff on placement parasitics. "Stripped" is that database with the
delay cells taken off every scan link, as the links stand before repair,
and the restitch ran on it.

=====================================  ==========  ===========  ============
Figure                                 As built    Stripped     Restitched
=====================================  ==========  ===========  ============
Links across clock leaves              5,504       5,504        1,612
core_clk worst hold on a link (ns)     +0.048      -0.186       -0.155
core_clk links below 0 (TNS, ns)       0           66 (-3.72)   20 (-0.94)
ring_clk worst hold (ns), links < 0    +0.107, 0   -1.295, 163  -1.295, 163
Q to SCD wire, half-perimeter (mm)     144.8       144.8        170.4
=====================================  ==========  ===========  ============

The whole clock tree stage with and without the restitch, from the
flow's detailed placement database, gave 5,772 and 2,059 links across
leaves, 702 and 621 hold endpoints before repair (fast TNS -468.7 and
-438.3 ns), and 990 and 939 hold buffers. After its repair every scan
link met hold at ff in both runs (0.047 and 0.046 ns). The scan shift
simulation (tests/scan_shift/run.sh) passed on all nine chains of three
netlists written from restitched databases.

4 Not done
----------

The order takes no account of which leaf is clocked later, so the 20
core links that still miss before repair all cross leaves. The ring
chain gains nothing: shift mode's 1.5 ns hold uncertainty on ring_clk
needs about 1.3 ns of delay on every link whatever the order. The
scan wire grows by about 18%, most of it in the two chains that hold the
sym_* flops, whose fixed positions cut them into short stretches. Hold
after global route was not measured with the restitch.
