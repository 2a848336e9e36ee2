Top at global placement
=======================

The CI clone of commit e1d8abf placed the top after the slice, with the
slice's abstract from its floorplan and no timing view of the slice, so paths
into and out of the slices were not timed. Timing is at SS with placement
parasitics and ideal clocks.

::

   setup_wns_ps 3.8
   setup_tns_ps 0.0
   spine_column_1_nets 1152 of 3225 tracks on M2, M4, M6
   spine_column_2_nets 1137 of 3225 tracks on M2, M4, M6
   global_route_overflow_markers 0

The spine carries at most 1,152 nets across a column against 3,225 tracks,
so the 50 um spine of the plan has room to spare. The routed tops, timed on
the slice's views, are recorded in *Top routed on the slice views*.
