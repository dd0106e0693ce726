Floorplan check on a damaged database
=====================================

1 Run
-----

The floorplan check must fail on a bad input. A copy of a globally placed
database was damaged in a scratch folder outside the repository: u_smp_e0
was turned to R0 (port-0 control pins toward the west core edge), u_smp_o0
was mirrored to MX (port 0 toward the north band), sym_data[5] was moved to
the west edge, est_data[31] was put into the reserved east end of the north
edge, and the routing setting was raised to met5. The check was run as
``make check-floorplan`` runs it, with ``MAX_ROUTING_LAYER=met5``.

2 Output
--------

.. code-block:: text

   FAIL  orientation: u_smp_e0/u_macro has its port-0 control pins facing the west core edge
   FAIL  orientation: u_smp_o0/u_macro (MX) has port 0 facing north, not the middle channel
   ok    keep-out: no row within 8 um of a macro or in a tie-off gap
   FAIL  pins: est_data[31] at x 2300.2 lies in the reserved east 300 um of the north edge
   FAIL  pins: sym_data[5] is on the west edge, not the north
   FAIL  layers: signals are set to met1 to met5, not met1 to met4
   ok    density: middle channel 47.2% (at most 65%)
   check_floorplan: 5 failures

The exit status was 1. Every planted fault was reported. An earlier attempt
that turned the macro with ``setOrient`` alone also moved its origin, and
the check then reported the overlap, the channel of -556.1 um and the rows
inside the keep-out as well.

3 Not exercised
---------------

The utilization, density and scan items were not driven to failure on this
copy. They were seen to fail on the unplaced power grid database, where
2,667 plain flops were reported before ``scan_replace``.

4 Symbol port flops
-------------------

The symbol port flop item was added with the placement group that fences
those flops. It was first run on the detailed placement of run x16, built
before the group, whose symbol fence was a region that the global placer
does not hold. The item failed there as it must:

.. code-block:: text

   FAIL  symbol flops: u_out_format/u_sym_queue/data\[0\]$_DFF_P_ behind sym_data[0] at (1331.6, 1314.3), not east of x 1664.2 in the band above y 1229.0
   ...
   FAIL  symbol flops: 54 more outside the band east of the symbol pins

59 of the 68 flops stood west of the east end of the symbol pins.
