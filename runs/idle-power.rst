Idle power of the clean run
===========================

``make check-idle-power`` on the final views of the clean run of commit
b5ef5e2 (*Sign-off of the top from a clean checkout*), with the script that
also splits the figure by level. The activity files are those that the run's
own check had written, so the figure is the run's (5.81%). Standard-cell
power at TT (0.7 V, 25 C), the workload window of ``rop_tb +test=workload``
from 2212.6 to 6656.6 ns and the idle window of ``idle_power_tb`` from 1000.0
to 5444.0 ns:

.. list-table::
   :header-rows: 1

   * - level
     - workload (mW)
     - idle (mW)
     - idle share
   * - the top's own cells
     - 14.290
     - 6.018
     - 42.11%
   * - each slice
     - 13.091 to 13.188
     - 0.115
     - 0.87 to 0.88%
   * - the eight slices
     - 105.089
     - 0.920
     - 0.88%
   * - all
     - 119.379
     - 6.938
     - 5.81% (at most 15%)

The top's own cells draw 87% of the idle power, which was not broken down
further. The SRAMs (184.5 mW on the workload and 7.2 mW idle) are left out, and
their power rests on typical-only estimates. *Project checks*, Idle power,
lists what else the figure leaves out.
