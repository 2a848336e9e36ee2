Slice at global placement
=========================

The CI flow of commit e1d8abf took the slice from a clean checkout through
synthesis, floorplan, power grid, scan swap and stitching, global placement
and a global route used as a judge. The RTL is that of commit 908f21e: one
blend lane, the P2 read word registered per bank pair, and the copy of the
dirty bits. Timing is at SS with placement parasitics, ideal clocks, 5%
derates and 27 ps of setup uncertainty.

::

   die_um 174.960 x 116.640
   utilization_pct 55.7
   setup_wns_ps 55.3
   setup_tns_ps 0.0
   band_0_nets 499 of 1545 tracks on M2, M4
   band_1_nets 481 of 1545 tracks on M2, M4
   global_route_overflow_markers 0

The worst paths are the lane products of P4, from the source color register
into the fused multiply and rounding, with 55 to 98 ps of slack. The
recompress stage (P5 sums into the P6 word and mask) follows at 95 ps, and
the P6 to P7 write registers beside bank 3 at 75 ps. The lanes are in LVT
and RVT with no SLVT flops.

Each band over the inner banks carries about 490 nets against 1,545 tracks on
M2 and M4, and global routing found no overflow. Before the read word was
registered by pair, the same cut carried 559 and 672 nets, and the read mux
missed setup by up to 1.8 ns once routed (see *Slice read mux across the
bank pairs*).

.. list-table::
   :header-rows: 1

   * - slice RTL
     - setup WNS at placement (ps)
     - band nets
     - overflow
   * - 9840709, 4:1 read mux in the centre
     - +37
     - 559, 672
     - 0
   * - 908f21e, one lane, read word by pair
     - +55
     - 499, 481
     - 0

Nothing here was routed in detail; the routed runs are recorded separately.
