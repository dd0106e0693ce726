==========================
Narrow segment-loop buses
==========================

1 Cause and change
==================

At x = 1,100 um the nets that crossed the middle channel on closure run
r4 were mostly the units' own, and the placer stretched the solver from x
58 to 1,459 um (run record 'The two clusters left after r4: the channel's
centre cut'). Two buses pulled it there: each correlator lane drained
eight 24-bit totals into the solver's holding register in one cycle, and
the solver sent each 98-bit weight set to both equalizer lanes in one
cycle. Both now travel in beats (specification Section 4.8), and the
symbol queue's push, which ended r5's worst setup path at the queue's
clock gates, is registered beside the queue. The change follows the RTL
freeze for the reason given in the second freeze of the run record 'RTL
Freeze'.

The nets between the units change as listed below. Counts are distinct
nets, as read from the RTL.

=====================================  ============  ============
Bus                                    Release 1.0   Release 1.1
=====================================  ============  ============
Drain, two lanes to the solver         379           110
Weight sets, solver to both lanes      100           52
=====================================  ============  ============

2 Checks
========

The testbench was run unchanged (signoff run signoff/cce.toml --only
design,bench): all 16 runs pass and the workload gives 3,276 cycles a
burst, as before. For a cycle-by-cycle comparison a copy of the
testbench, not committed, printed smp_ready, every symbol and record
transfer with its data and the ring output in every cycle. Its output
from every one of the 12 bench runs was identical for release 1.0 and
this RTL, over 1,138,564 core_clk cycles in all, so no port changes in
value or cycle. The comparison was repeated after each of the three RTL
commits.

The solver's new assertions were each seen to fail once on a changed
copy of the RTL, running the workload and lengths cases:

=============================================  =====================================================
Change to a copy of the RTL                    Result
=============================================  =====================================================
Result send held 13 more edges (loop 61)       pass, all beats and records bit exact
Result send held 14 more edges (loop 62)       assertion: bank 0 loaded 62 edges after its drain
The same, with the assertion removed           workload fails bit exactness (1,586 errors)
Pass loads delayed 4 edges (bank 0 at 7)       pass
Pass loads delayed 5 edges (bank 0 at 8)       assertion: bank 0 loaded 8 edges after pass_load
One drain register set per lane                assertion on test=lengths: set overwritten while read
=============================================  =====================================================

Coverage and mutants (signoff run --only coverage,mutants) pass: lines
99.3% and branches 97.8%, none of the missed points in the new code;
mutants 30 of 30 and control mutants 19 of 20, the survivor being the
known cfg_valid inversion in u_ring_cdc.

3 Size
======

The figures below are from the flow's synthesis and floorplan stage of
commit b734d75 against release 1.0's (commit f41a42d's RTL).

==========================================  =============  =============
Figure                                      Release 1.0    Release 1.1
==========================================  =============  =============
Synthesized cells, macros aside             86,844         87,834
Flip-flops                                  8,586          8,861
Clock gates                                 67             72
Standard-cell area                          560,176 um2    569,661 um2
The same, flops at their scan twin's area   616,790 um2    628,263 um2
Utilization outside the macros              45.0%          45.8%
Die (um)                                    2,376.96 x     2,376.96 x
                                            1,330.08       1,330.08
==========================================  =============  =============

The second drain set of each lane adds 194 flops, and each equalizer
lane's load register 49. The solver lost 144 holding-register flops and
79 weight-send flops. The floorplan stage now keeps the outline of the
RTL freeze instead of sizing the core from the netlist, which had grown
the die to 2,388.92 x 1,338.24 um.

4 Not covered
=============

- No locked bench case has a last segment of 3 to 7 words (134 to 142
  symbols), where a drain meets the third or fourth read beat or a solve
  start. The assertions watch those cycles, but no run reaches them.
- The read is a round trip in one cycle (the solver's beat registers,
  the lanes' select, the lane sum and the holding or working registers).
  Its timing is read at placement, not here.
