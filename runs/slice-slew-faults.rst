Slice slew faults round the banks
=================================

With the P2 word registered beside each pair, sign-off slack passed on the
routed slice, but 187 pins stayed over the 320 ps slew limit at SS, and two
outputs over their capacitance limit::

   fail slew/func/SS: 187 pins over; worst load_slew8814/A 0.9445 ns (at most 0.32)
   fail capacitance/func/SS: 2 pins over; worst load_slew8788/Y 37.76 fF (at most 23.04)
   fail slew/func/TT: 90.151 ps (at most 60), u_bank_interface.p2_pair_word[1][114]$_DFFE_PP_/CLK

The nets behind them run from the centre into a channel or back, round an
inner bank, with a small driver at one end. After placement 660 signal nets
had their driver in one pocket and loads in another (236 centre to west
channel, 203 centre to east, 144 west to centre, 175 east to centre).

We tried a repeater near the top of each far pocket for the loads there, so
that the way round the bank is cut in two where rows can hold a cell. The
first try also cut clock nets before the tree was built and broke hold
(-0.283 ns at global route). The second left clock nets to the tree builder
and put in 749 repeaters.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at global route (ns)
     - setup WNS routed (ns)
     - hold WNS routed (ns)
     - router markers
     - pins at or over a limit, routed
   * - no repeaters
     - -0.703
     - +0.004
     - +0.008
     - 2
     - 196
   * - repeaters at the pocket tops
     - -0.627
     - -0.006
     - +0.005
     - 12
     - 145

The repeaters took a quarter of the limit faults away, but the routed slice
then missed setup by 6 ps and left ten more router markers, most of them at
the channel tops where the repeaters stand. We kept the slice without them.
The slew faults stay open. Two cures are not tried: rows for repeaters in the
bands, which the floorplan keeps free, and a copy of the select and enable
registers in each channel, which is an RTL change.

Repair rounds on global routes
------------------------------

Legalising the repair's buffers sends some of their nets round a bank again,
so we tried two more rounds of slew and load repair on new global routes
before the detailed route. Each round put in about 400 buffers and made new
faults about as fast as it mended old ones.

.. list-table::
   :header-rows: 1

   * - run
     - limit pins at global route
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - one repair
     - 504
     - -0.703
     - -28.3
     - +0.008
   * - two more rounds
     - 341
     - -0.528
     - -64.9
     - -0.019

The detailed router then started at 16,588 violations and stood at 6,554
after eight minutes, so we stopped the run and went back to one repair.
