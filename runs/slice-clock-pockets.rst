Slice clock tree round the inner banks
======================================

The first tree met its skew limit by the tree builder's own estimate (skew
17 to 28 ps, latency about 350 ps at the slow corner), but global routing
showed clock nets that reach from the centre into a bank channel. The banks
close M1 to M4 to their full height, so such a net runs up the channel,
through the band and down the other side. One leaf net held a gate in the
east channel among gates in the centre, and a gate's own net did the same
with its registers::

   Net clknet_leaf_16__09284_   Wire capacitance: 67.29
     clockgate$_243/CLK ... (140, 3)     driver at (110, 10)
   11   52.59   86.96  147.55  443.75 ^ clockgate$_243/GCLK (ICGx6p67DC_ASAP7_75t_L)
                381.48  114.19  557.94 ^ u_bank_interface.skid_word[93]$_DFFE_PP_/CLK

Registers behind that gate were clocked 650 ps late at the slow corner, with
a 381 ps slew at their pins. Repairing the tree on global routes changed
nothing (the round was taken back), and a tighter cluster diameter (15 and
8 um) did not help either, since the crossing nets were not only leaves.

The fix treats each bank channel as a pocket. Before the tree is built:

* a clock gate whose registers lie in two pockets gets a copy in each but
  the one holding most of them, and a gate outside that pocket moves in;
* the sinks of the entry gate's net inside each channel move behind a tap
  buffer at the channel's top, so the tree gives each channel a branch of
  its own.

.. list-table::
   :header-rows: 1

   * - tree
     - slow latency at global route (ps)
     - fast latency at global route (ps)
   * - stock
     - up to 650 (skid registers)
     - not read
   * - pockets (8 gate copies, 40 gates moved, 84 and 108 sinks behind taps)
     - 336 to 469
     - 174 to 270

The remaining spread comes from gates whose registers are spread along the
top strip. It is read again on the routed slice (see the route record). The
figures above are estimates on global routes, not extraction.
