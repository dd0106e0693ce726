Unit fences in global placement
===============================

1 Cause
-------

The global route of the committed placement (flow_route_congestion.rst,
run 4) overflowed by 17,625. Of that, 15,060 lay in gcells with no
capacity, over the SRAMs, and 2,501 in the channels. A count of cells by
location showed why. The placer spread the units at its uniform density
of 0.58 over every free site, so u_corr_lane1 stood in two of the lower
channels (4,401 cells at x 1,000 to 1,250 um and 3,468 at x 1,500 to
1,750 um) and both equalizer lanes stood partly in the north band and the
east upper channel. Each such unit's own nets then crossed the SRAM
between its pieces, which the router can only do by overflow:

.. code-block:: text

   overflow in gcells with capacity 0:  horizontal 10,394  vertical 4,666
   overflow in gcells with capacity:    horizontal  2,071  vertical   430
   nets named most often: top 15,677, u_corr_lane1 12,131, u_eq_lane1 3,577, u_solver 3,552

2 Runs
------

The core was made 1.8:1 instead of 2:1 at the same 45%, which raises the
middle channel from 322 to 384 um, and the correlator lanes, the solver
and the equalizer lanes were fenced into the middle channel for global
placement (odb regions with a group each, since the placer reads a
region only through a group). The same was tried at 40% utilization. The
results are listed below.

=====  ================================  ===============  ================  =================================
Run    Setting                           Middle channel   Placer HPWL (m)   Outcome
=====  ================================  ===============  ================  =================================
e1     1.8:1, 45%, fences kept           61.1%            10.46             legalizer failed on 184 cells
e1     fences removed after placement    61.1%            10.46             legalizer failed on 1 cell
e2     1.8:1, 40%, fences removed        53.4%            11.43             legalizer failed on 48 cells
m1     as e1, committed script           61.1%            10.79             legalized with a wider search,
                                                                            setup WNS -28.3 ns before repair
run 4  2:1, 45%, no placer fences        54.4%            2.73              (reference)
=====  ================================  ===============  ================  =================================

The fences did keep the lanes in the middle channel, but the placer's
wirelength rose fourfold once the regions were placed. The longest nets
of m1 were the unfenced cells' own: u_ring and u_sequencer nets spanning
3.4 to 3.6 mm, that is, the placer scattered the top-level cells over
the whole die while the regions were solved. The legalizer's own log
gives the same figure:

.. code-block:: text

   original HPWL        10986490.8 u      (run 4: 2890377.3 u)
   delta HPWL                   11 %      (run 4: 5 %)

The legalizer also keeps every cell that is not a member off a region's
sites. With the fences kept, 184 SRAM capture flops and repair buffers
found no site. With the fences removed after global placement, one
repair buffer (e1) and 48 cells (e2) were still left over within the
default search of 500 sites and 100 rows, so detailed placement now
searches up to 1,000 by 250 um.

3 Result
--------

Placer fences were dropped. The 1.8:1 core, the wider legalizer search
and the repair at global route were kept, and two placements without
fences were made next, at the placer's own density (0.58) and at 0.65,
so that connected cells stay together instead of filling the band and
the lower channels. Their figures are in flow_route_congestion.rst.
