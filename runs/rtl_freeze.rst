RTL Freeze
==========

1 Freeze
--------

The RTL is frozen at the files that design.json lists, as last changed by
commit 024562e. The runs that decided the freeze are the first whole
sign-off run (flow_first_signoff.rst) and the global route of the
committed floorplan (run x4 of flow_route_congestion.rst). Neither called
for an RTL change:

- The routing misses of the first sign-off run came from global route
  overflow, which the floorplan, placement density and the partial
  blockage at the west end brought from 30,771 to 178 with the same
  netlist.
- The worst setup path on the global route of run x4 (-3.801 ns at
  ss_100C_1v60, u_eq_lane1/decision[0] to u_eq_lane1/rebuild_fix_re[16])
  has 1.267 ns of slack on placement parasitics. Its loss is in one
  placement buffer, u_eq_lane1/place5833, whose net reads 0.235 pF on
  placement parasitics and 1.068 pF on the global route's, so it is a
  wiring and repair matter, not logic depth.
- The crossings, structure and rtl checks of the sign-off command pass on
  the synthesized netlist (flow_first_signoff.rst).

After this freeze an RTL change needs a reason from a report, a review
finding or a failing test, written in its commit and in a record here.

2 Figures
---------

The figures below come from the flow's synthesis of the frozen RTL
(``make synth``) and from the floorplan stage of run x4
(``make floorplan`` with the committed settings), whose log gives:

.. code-block:: text

   floorplan: scan twins add 56614 um2, starting area 616790 um2
   floorplan: core 2355.20 x 1308.32 um, die 2376.96 x 1330.08 um
   floorplan: utilization 45.0% of the area outside the macros

==========================================  =========================================
Figure                                      Value
==========================================  =========================================
LANES                                       2 (one sample word of two symbols a cycle)
Synthesized cells                           86,844 (sign-off size, synth_cells)
Synthesized standard-cell area              560,176 um2
The same, flops at their scan twin's area   616,790 um2
SRAM macro footprints                       1,710,292 um2 (seven macros)
Core outline                                2,355.20 x 1,308.32 um (1.80:1, long side north)
Core area outside the macros                1,371,064 um2
Utilization outside the macros              45.0% (616,790 / 1,371,064)
Die outline                                 2,376.96 x 1,330.08 um, 10 um margin
Die area                                    3,161,547 um2
==========================================  =========================================

The core is 1.8:1 rather than 2:1. The lower SRAM row needs 2,324 um of
width with its channels; a 2:1 core of the same area is 2,482 um wide and
puts the extra width into vertical channels that hold little logic, while
1.8:1 gives the middle channel 370 um of height instead of 322 um
(doc/plan.rst Section 9). The die area at this outline is a sign-off goal
in signoff/cce.toml (die_area_um2 at most 3,161,548 um2).

3 Not checked
-------------

The cell count is 2.4 times the plan's estimate of 36,000. The sign-off
size check counts 84,221 logic cells (buffers and ties aside) against its
72,000 planned and passes under its bar of 108,000 (first sign-off run).
The reasons per unit are in synth_lanes.rst; no RTL change to reduce the
count is made at this freeze. The outline figures are those of the
floorplan stage; no layout at this outline has yet been signed off.

4 Second freeze
---------------

The RTL is frozen again at commit ca222c0, after the change of the
run record 'Narrow segment-loop buses'. Its reason is the cut through the
middle channel of the run record 'The two clusters left after r4: the
channel's centre cut': the nets that cross the channel's centre are mostly
the units' own, because the correlator lanes' drains and the solver's
weight sets pulled the solver across it. The change narrows both buses and
registers the symbol queue's push beside the queue. Every port gives the
same values in the same cycles as at the first freeze in every testbench
run, and the outline of the first freeze is kept.

==========================================  =========================================
Figure                                      Value
==========================================  =========================================
Synthesized cells, macros aside             87,834 (first freeze 86,844)
Synthesized standard-cell area              569,661 um2 (560,176)
The same, flops at their scan twin's area   628,263 um2 (616,790)
Utilization outside the macros              45.8% (45.0%)
Core and die outline                        unchanged
==========================================  =========================================

After this freeze an RTL change again needs a reason from a report, a
review finding or a failing test.

5 Third freeze
--------------

The RTL is frozen a third time at commit 5a3cd35. The narrow buses of
the second freeze are taken out, since every global route with them
overflowed more than with release 1.0's transfers (run record 'Unit
spread and the middle channel's centre'), while the symbol queue's
registered push stays. Three defects found at the ports are mended at
their causes: a push and a pop of the skid buffer in one cycle lost a
burst, the framing and length events of symbols held in the skid buffer
waited for a burst buffer, and a core reset at a pilot write edge could
move the pilot macro's controls inside its window. Commit cc55214 then
judges the pilot memory wrapper's conflict assertion only out of reset,
which changes no synthesized logic. The sample-port testbench, the pilot
write check and the skid-buffer bench fail on the RTL before the mends
and pass on this one, and the locked bench passes unchanged.

==========================================  =========================================
Figure                                      Value
==========================================  =========================================
Synthesized cells                           87,060 (first freeze 86,844)
Synthesized standard-cell area              557,038 um2 (560,176)
Utilization outside the macros              44.8% (45.0%)
Core and die outline                        unchanged
==========================================  =========================================

The figures come from closure run r7 (runs/flow_closure_r7.rst).
