Slice read mux across the bank pairs
====================================

The slice placed with +37 ps of setup slack, but on global routes the worst
path missed by 1.8 ns. Every failing path of size runs from the bank select
register ``u_bank_interface.side_id`` through the word mux to ``p2_word`` or
``skid_word``::

     1   43.03  560.25  251.26 1269.87 ^ remap5365/Y (AO22x1_ASAP7_75t_L)      at (24.8, 0.5)
     1   64.66  432.06  244.49 1514.36 ^ rebuffer4865/Y (BUFx2_ASAP7_75t_L)    at (67.1, 0.8)
     1   61.87 1396.60  962.51 2476.88 v _43676_/Y (AOI221x1_ASAP7_75t_R)     at (137.6, 0.5)
                               -1829.59   slack (VIOLATED)

The RTL selects the P2 word from all four banks in one mux
(``side_word = bank_data[{side_id[2], side_id[0]}]`` in
``rop_bank_interface``), so the P2 and skid registers take words from both
pairs in the same clock. The synthesized mux chains a gate in the west
channel, one in the east channel and one beside the register. The placer's
estimates do not see that a wire between a channel and the centre must climb
to the band and come back down, about 170 um, so it lays the chain along the
foot of the banks and every bit crosses an inner bank twice.

What we tried:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - overflow
     - note
   * - no guidance, placement estimate
     - +0.037
     - 0
     - 559 and 672 nets cross the two bands
   * - same, repair on global routes
     - +0.019
     - 0
     - 613 buffers, before the routes are made again
   * - same, after repair and a new global route
     - -0.951
     - 0
     - the repair's new nets run round the banks too
   * - same, with only the touched nets routed again
     - -0.967
     - 0
     - no better, and the router left 1,010 violations in the east channel mouth
   * - mux cone in regions (pair-only cells in their channel, the rest and the registers at the top of the centre)
     - -0.012 at placement
     - 2,254 markers
     - global route fails: 1,102 nets must leave the east channel across 1,060 tracks

Only 128 cells of the 780 in the cone take words from one pair alone, so the
regions put about 512 bank bits across the channel mouths, more than they
carry with the port, fill and evict traffic. We dropped the regions and route
the slice without them.

This is an RTL matter. The plan keeps the P2 word registers beside the RAMs
and gives the route to the centre a full clock (P2 to P3). With a registered
word per pair in each channel and the pair select moved into P3, each channel
sends 128 read bits through its band once and the path has a clock of its
own. Until the RTL does that, the slice misses setup by about 0.95 ns on
these paths, and the blend operand registers behind them (P3) miss by up to
0.13 ns.

After the RTL change
--------------------

With the P2 word registered per pair, the routed slice met setup (see *Slice
routed end to end*), yet the placer still put the east pair's P2 registers in
the centre, at the foot of the banks (``p2_pair_word[1]`` at x 81 to 108 um,
y 0 to 6 um), so the bank words still ran round the inner bank before their
register. We tried regions that hold every cell and register that one pair's
banks alone reach (896 in each channel: the pair's word mux, P2, skid and
evict registers) inside that pair's channel.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at global route (ns)
     - hold WNS at global route (ns)
     - limit pins at global route
   * - no regions
     - -0.703
     - +0.008
     - 504
   * - pair regions
     - -0.710
     - -0.452
     - 2,883

The channels then hold too much: 1,347 repair buffers went in and hold broke
badly. We kept the slice without regions. The registers beside the banks
remain a placement question for the floorplan.
