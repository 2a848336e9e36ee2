Slice lane count
================

The plan left the number of blend lanes L open between 1 and 4, to be set
after a trial synthesis so that the slice comes nearest its estimate of
26,000 cells. We synthesized the same slice RTL twice at the slow corner, RVT
and LVT, with clock gates inferred and registers kept, changing only the
default of ``LANES`` in the blend pipeline.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2, macros included)
     - synthesis estimate at 1.111 ns
   * - 1
     - 26,728
     - 8,633
     - 10,110
     - met, 0 ps to spare
   * - 2
     - 31,103
     - 8,954
     - 10,625
     - met, 6 ps to spare

The synthesis report's own lines::

   LANES = 1: [FLOW-040] 26728 cells, 8633 of them registers, area 10109.6; the clock of 1111 ps is met with 0 ps to spare
   LANES = 2: [FLOW-040] 31103 cells, 8954 of them registers, area 10625.1; the clock of 1111 ps is met with 6 ps to spare

One lane is 728 cells from the estimate and two lanes 5,103, so we build
L = 1. A pixel whose covered samples touch k colors now holds P3 for k clocks,
and the block reaches eight pixels per clock on pixels of one color. The
sustained-workload run blends pixels of one color and measured 32.0 samples
per clock.

Both runs used the slice RTL before the slice control was committed, with
the blend pipeline of commit 2882329. The slice RTL of commit 908f21e, with one
lane, the pair registers of the read path and the dirty-line copy,
synthesizes to 28,020 cells in the CI flow.
