Second clean run, both levels
=============================

A fresh clone of commit 2eaee6f with an empty build folder, and ``make
signoff FLOW_THREADS=4 SIGNOFF_CORES=11 CHECK_THREADS=4
SIGNOFF_FLAGS=--record``: both levels to GDS, the command on the slice and
then on the top, both recorded, and ``make -k checks`` on the same final
views. The RTL is that of commit 1e6a237. The run took 1 hour 47 minutes and
ended with status 0::

   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The commit differs from that of the first clean run (*Sign-off of the top
from a clean checkout*) only in the top's ECO stage, which trims the
port-register clocks once more on the routed wires. It delayed two clock
drivers. The slice came out as before, and its figures equal those of
*Sign-off of the slice from a clean checkout*.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - first clean run
     - this run
   * - top setup slack, func and shift, SS (ns)
     - 0 or more
     - +0.0716, +0.2200
     - +0.0713, +0.2199
   * - top hold slack, FF (ns)
     - 0 or more
     - +0.0151
     - +0.0152
   * - top port register skew, sign-off, SS (ns)
     - 0.0556
     - 0.0274
     - 0.0285
   * - top port register skew, project check (ps)
     - 30
     - **34.1**
     - 18.7
   * - top clock slew at TT (ps)
     - 60
     - 44.4
     - 44.4
   * - top static drop VDD, VSS (%)
     - 2.0
     - 1.726, 1.678
     - 1.726, 1.678
   * - top workload power (mW)
     -
     - 349.2
     - 349.2
   * - top placed cells
     -
     - 64,671
     - 64,816
   * - flat timing, func setup and hold (ps)
     - 0 or more
     - +10.4, +15.1
     - +10.4, +15.1
   * - flat timing, shift setup and hold (ps)
     - 0 or more
     - +196.8, +15.1
     - +196.5, +15.1
   * - idle power (%)
     - 15
     - 5.81
     - 5.81

Every other project check passed as in the first clean run: utilization
54.8%, 0 cells off the list at both levels, SLVT 10.5% and 7.9%, 36 chains
shifting, no unknown control output after reset, gated flops 99.98% and
95.80%, slice skew 19.8 ps, slice clock pins 2.4 ps apart, and the bump
sources equal to the layout's.

Excerpts::

   setup/func/SS: 0.071293 ns (at least 0), sx0_quad[135] to u_quad_port_0.entry_covered[1]$_DFFE_PP_/D
   hold/func/FF: 0.015161 ns (at least 0), u_spine_2.hold_beat[1][1][53]$_DFFE_PP_/QN to u_spine_2.hold_beat[1][0][51]$_DFFE_PP_/SI
   port_skew/func/SS/clk: 0.028515 ns (at most 0.05555), u_spine_3.evict_out_tile[21]$_DFFE_PP_/CLK at 0.9229, mean 0.8944; 0 of 1334 port registers over
   drop/VDD: 1.7256 % (at most 2), 12.1 mV at u_slice_2 (491.974, 58.73)
   drop/VSS: 1.6784 % (at most 2), 11.7 mV at u_slice_6 (491.614, 225.858)
   skew: slow  clk       1337 port registers, insertion 869.2 ps (855.5 to 887.9), 18.7 ps from the mean
   FIGURE port_register_skew_ps_rop_top 18.7

The hand-off checks that came after this commit (the audit of the placed
netlist, idle power by level, ``make handoff`` and ``make check-liberty``)
were not part of this run.
