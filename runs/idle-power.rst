Idle power of the clean run
===========================

``make check-idle-power`` ran inside the clean run of commit c6460c9 (the
``make signoff`` of slice-signoff-8 and top-signoff-6), on its final views,
with the script that also splits the figure by level. Standard-cell power at
TT (0.7 V, 25 C), the workload window of ``rop_tb +test=workload`` from
2212.6 to 6656.6 ns and the idle window of ``idle_power_tb`` from 1000.0 to
5444.0 ns:

.. list-table::
   :header-rows: 1

   * - level
     - workload (mW)
     - idle (mW)
     - idle share
   * - the top's own cells
     - 13.701
     - 5.914
     - 43.16%
   * - each slice
     - 11.613 to 11.740
     - 0.112
     - 0.95 to 0.96%
   * - the eight slices
     - 93.379
     - 0.895
     - 0.96%
   * - all
     - 107.080
     - 6.809
     - 6.36% (at most 15%)

The top's own cells draw 87% of the idle power, which was not broken down
further. The SRAMs (183.8 mW on the workload and 7.2 mW idle) are left out, and
their power rests on typical-only estimates. *Project checks*, Idle power,
lists what else the figure leaves out.
