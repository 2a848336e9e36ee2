Sign-off of the slice from a clean checkout
===========================================

This is the slice's part of the clean run: a fresh clone of commit b5ef5e2
with an empty build folder, and ``make signoff FLOW_THREADS=4
SIGNOFF_CORES=11 CHECK_THREADS=4 SIGNOFF_FLAGS=--record``, which builds both
levels to GDS, runs the command on the slice and then on the top, and ends
with the project checks (*Sign-off of the top from a clean checkout*). The
RTL is that of commit 1e6a237. The slice's flow took about 9 minutes and its
sign-off 15::

   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow changed since *Second recorded sign-off run of the slice* only in
that both levels now share one route stage. The slice's final DEF, LEF and
Liberty came out byte for byte as before, and every figure that the command
records equals that run's. The one check more than in that run is the goal
on the die area, which the corrected limits added.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - this run
   * - setup slack, SS, func and shift (ns)
     - 0 or more
     - +0.0244, +8.913
   * - hold slack, FF (ns)
     - 0 or more
     - +0.0125
   * - port register skew, SS (ns)
     - 0.0556
     - 0.0253
   * - clock slew at TT (ps)
     - 60
     - 54.4
   * - static drop VDD, VSS (%)
     - 1.0
     - 0.776, 0.907
   * - die area (um2)
     - 20,410
     - 20,407
   * - workload power, of it SRAMs (mW)
     -
     - 42.16, 33.25
   * - placed cells, synthesized cells
     - 52,000 synthesized
     - 35,994, 28,013
   * - lines and branches covered (%)
     - 90
     - 100, 99.8
   * - mutants killed, all and control (%)
     - 85, 70
     - 93.3, 100

Excerpts::

   drop/VDD: 0.77643 % (at most 1), 5.43 mV at u_fragment_queue.u_queue.u_macro (95.92, 102.48)
   drop/VSS: 0.90671 % (at most 1), 6.35 mV at clkbuf_leaf_125__09604_ (81.648, 32.13)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
