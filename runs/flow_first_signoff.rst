First whole sign-off run
========================

1 Run
-----

The layout is run 3 of flow_route_congestion.rst: the flow of commit
41ae85c, with the core sized from the scan netlist's area, global route
overflowing by 30,771. Its detailed route was made with
``DROUTE_END_ITER=2`` and ``DROUTE_ANTENNA_ROUNDS=0`` on the make command
line, so three router iterations and no antenna repair, because the route
could not converge and the aim was a GDS of the full design. The router
ended as follows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 248005.
   [INFO DRT-0199]   Number of violations = 203404.
   [INFO DRT-0199]   Number of violations = 173212.

``make final`` then placed 48,006 decaps and 33,130 fill cells (the
router's checker named no decap) and streamed the GDS (970,100
instances, 147.5 MB). ``make handoff`` wrote the abstract LEF and the
Liberty, SPEF and SDC of both corners. ``signoff run signoff/cce.toml
--record`` ran every check in both modes at all three corners, with the
configuration of commit 0f06a56, in 27 minutes on this machine. The
project's own checks ran on the same layout.

2 Results
---------

The verdict was SIGNOFF FAIL. Twelve checks failed only because their
pending rows no longer had anything under them (gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, power, ir, corners,
parasitics), and record failed the same way before runs/signoff.csv
existed. Those rows are removed. The checks that fail on the layout are
listed below with their figures.

============  =========================================================================
Check         Figure
============  =========================================================================
routing       37,315 router markers, shorts and spacing on met1 to met4 and their cuts
antenna       1,033 nets over the ratio, repair left out
drc           52,990 markers of the kit's deck
lvs           3,390 shorts, and 93,091 wires touching the SRAMs' inner met1
slack         setup -10.773 ns (func, ss), hold -0.404 ns (ss) and -0.168 ns (ff)
clocks        clock pin slew 1,222 ps at tt against 150 ps, on 3,856 of 8,596 pins
electrical    1,778 pins over slew (worst 11.0 ns) and 389 over capacitance at ss
============  =========================================================================

The other checks passed: lock, design, bench, size, coverage (99.2% of
lines, 97.6% of branches), mutants (30 of 30, 19 of 20 in control logic),
gatesim (the bench on the final netlist), equiv, rtl (24 of 25,602 compare
points rest on 20,000 random cycles), structure, crossings (64), placement,
macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions
and goals. The main figures follow.

=================================  ==============================
Figure                             Value
=================================  ==============================
Synthesized cells                  86,844
Placed cells                       93,083
Standard-cell area                 705,218 um2
Core                               2,482.16 x 1,243.04 um
Die                                2,504.38 x 1,264.80 um
Wire length                        4.41 m, 724,932 vias
Power (ss, workload)               134.6 mW, 83.6 mW of it SRAMs
Static IR drop                     0.52% (8.3 mV)
Mean clock arrival, core_clk, ss   4.214 ns
Port skew                          0.875 ns
Shift setup at ss                  +0.033 ns
=================================  ==============================

Power and IR drop rest on the SRAMs' typical views and the 10 mW per
SRAM of the specification, so both are estimates.

The project's own checks on the same layout gave the following results.

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
make check-scan (final.v)              pass, 9 chains (8 x 1,054 and 164 flops), 78 s
make check-reset                       pass, 522 checks, no unknown control output
make check-floorplan (7_gplace)        pass, utilization 44.9%, 9 chains traced
make check-clock (final, slow SPEF)    fail, insertion 5.265 ns and skew 1.488 ns
=====================================  ===================================================

3 Diagnosis
-----------

Every layout failure follows from the global route's overflow. The wires
that the middle channel could not take were detoured and laid over the
SRAMs, where met1 to met4 are blocked. They short to the macros' inner
met1 (the lvs macro items) and to each other, and the long detours break
slew, capacitance, antenna and setup. The clock pin slew comes from the
clock gate stage: each split gate drives its group of up to 24 registers
directly, which keeps the tree shallow but leaves no buffer to sharpen the
edge.

The committed flow has since left cell padding out of global placement,
which took the overflow to 17,625 (run 4), but that layout was not routed.
The next runs must reach a global route without overflow before another
detailed route, and the gate groups must shrink or get a leaf buffer to
meet the 150 ps clock slew.

4 Second run
------------

Run 4 of flow_route_congestion.rst (placement of commit 0f06a56, global
route overflow 17,625) was routed the same way and taken through
``make final``'s stage scripts and a second whole sign-off run, without
``--record``. Its verdict was SIGNOFF FAIL: 22 checks passed, routing,
antenna, drc, lvs, slack, clocks and electrical failed under their pending
rows, and record failed because its figures differ from runs/signoff.csv,
which holds the first run. The main changes against the first run are
listed below.

===================  ==========  ==========
Figure               First run   Second run
===================  ==========  ==========
Setup WNS, ss        -10.773 ns  -6.809 ns
Hold WNS             -0.404 ns   -0.691 ns
Router markers       37,315      37,157
DRC markers          52,990      37,448
Clock pin slew, tt   1,222 ps    1,176 ps
Clock skew (check)   1.422 ns    2.008 ns
Shift setup, ss      +0.033 ns   -0.856 ns
Power                134.6 mW    136.2 mW
IR drop              0.52%       0.52%
===================  ==========  ==========

The pending list keeps the first run's figures, which runs/signoff.csv
records. The project's own checks were not repeated on the second layout.
