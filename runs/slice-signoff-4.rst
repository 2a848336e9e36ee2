Second recorded sign-off run of the slice
=========================================

This is the slice's recorded run (``signoff run signoff/rop_slice.toml -j 8
--record``) on commit 7c39c2c, with the layout that the committed flow of that
commit built from an empty build folder at four threads (setup +10.4 ps at SS
and hold +15.1 ps at FF by the flow). The RTL is that of commit 1e6a237. It
took 14 minutes::

   SIGNOFF PASS rop_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The layout differs from that of the first record (*Recorded sign-off run of
the slice*) only in the rows taken out under the closed channel feet. The
flow's settings for the clock tree are the same; the new tree's worst leaf
reads 54.4 ps of slew at TT, where the first record's read 61.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first record
     - this run
   * - setup slack, func, SS (ns)
     - +0.051
     - +0.024
   * - hold slack, FF (ns)
     - +0.0137
     - +0.0125
   * - port register skew, SS (ns, at most 0.0556)
     - 0.0307
     - 0.0253
   * - clock slew at TT (ps, at most 60)
     - 61.6 (14 pins over)
     - 54.4 (0 pins over)
   * - clock latency at SS (ns)
     -
     - 0.324
   * - static drop VDD, VSS (%, at most 1.0)
     - 0.867, 0.716
     - 0.776, 0.907
   * - workload power (mW), of it SRAMs
     - 42.08, 33.27
     - 42.16, 33.25
   * - placed cells, cell area (um2)
     - 36,365, 5,947
     - 35,994, 5,919
   * - routed utilisation (%)
     -
     - 59.8

Lines 100% and branches 99.8% (99.7% and 99.5% by the top's bench alone; the
one branch left is ``rtl/rop_slice.sv:133``), mutants 93.3% of all and 100% of
control (90.0% and 95.0% by the top's bench alone; survivors 3 and 27 as
before), gate-level simulation (22 items), equivalence, RTL comparison (299
of 28,028 points, all products of the blend multipliers, rest on random
cycles, as the command's note says), DRC (0 violations), LVS, routing and
crossings passed.

Excerpts::

   PASS  clocks       10 of 10 items passed
   slew/func/TT: 54.444 ps (at most 60), u_tag_order.refcount[60][4]$_DFFE_PP_/CLK; 0 of 8953 pins over
   port_skew/func/SS/clk: 0.025291 ns (at most 0.05555), u_fill_evict.ev_data[176]$_DFFE_PP_/CLK at 0.3496, mean 0.3243; 0 of 886 port registers over
   drop/VDD: 0.77643 % (at most 1), 5.43 mV at u_fragment_queue.u_queue.u_macro (95.92, 102.48)
   drop/VSS: 0.90671 % (at most 1), 6.35 mV at clkbuf_leaf_125__09604_ (81.648, 32.13)

A tree built to 54 ps in place of 60 (the same commit with that one setting
changed) was also routed, as a margin for the slew limit. The flow read its
setup at +1.8 ps against +10.4 ps, and it was not taken further, since the
committed tree meets the limit with 5.6 ps in hand.
