First sign-off run of the slice
===============================

The first whole ``signoff run`` of ``rop_slice``, on the slice RTL of commit
908f21e (one lane, read word by pair, dirty-line copy), synthesized at 07:28
and routed at 07:38 by the layout flow as it stood in the working tree after
commit 908f21e (clock tree round the inner banks, repair on extracted wires).
The netlist, DEF and GDS were copied aside before the run, so that the flow
could go on, and the run read that copy. It took 26 minutes on four cores.

::

   SIGNOFF FAIL rop_slice (not signed off): 22 passed; failed: gatesim, routing, ir, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.018 ns (func, SS)
   * - hold slack, worst mode and corner
     - +0.008 ns (FF)
   * - clock latency, skew at port registers
     - 332 ps, 20 ps
   * - synthesized cells, placed cells
     - 28,013, 36,548 (taps, fill and repair included)
   * - die
     - 174.96 x 116.64 um, 60.0% utilisation
   * - power on the workload, leakage
     - 42.2 mW, 0.94 mW
   * - static IR drop
     - 1.24% VDD, 1.21% VSS (slice share 1.0%)
   * - router markers, DRC markers
     - 2, 0
   * - lines and branches covered
     - 99.7%, 99.5%
   * - mutants caught (all, control)
     - 90%, 90%

What failed, from the report:

* ``gatesim``: every run fails at cycles 2 and 3 with ``fill request id 085
  does not match tile 3025b83``. From a random start state the top's fill
  request register holds a random value until the reset reaches it, and the
  bench judges the L2 outputs from the first clock. The same runs then compare
  all their pixels without a mismatch. The bench must judge no output before
  the reset has acted, so this is a fault of the bench.
* ``routing``: two M4 spacing markers beside the mask RAM at (83.4, 6.4) um.
* ``ir``: ``drop/VDD: 1.2436 % (at most 1), 8.7 mV at u_tag_order.u_tag.u_macro``.
  The tag RAM sits under the north pins, farthest from the M5 straps' feed in
  its corner of the grid.
* ``clocks``: one register (``u_bank_interface.p2_pair_word[1][114]``) sees a
  90 ps clock slew at TT against 60 ps.
* ``electrical``: 187 pins over the 320 ps slew limit at SS and two over the
  capacitance limit, all on ``load_slew`` buffers of the repair on extracted
  wires and the hold buffers behind them.
* ``record``: no figures are recorded yet in ``runs/signoff.csv``.

Everything else passed: lock, placement, size, grid, structure, design, equiv,
lvs, crossings, parasitics, slack in both modes at SS, TT and FF, corners,
bench, power, coverage, exceptions, constrained, sdc, rtl (300 of 28,028
points on random cycles), macros, drc and mutants. The survivors of the
slice's own draw (numbers 3, 17, 27, 104 and 111) have no better test yet.

Gate-level runs again
---------------------

Once the bench's L2 model judged outputs only after the reset had acted
(commit 2e87186), ``--only gatesim`` on the same netlists passed::

   FAIL  gatesim      22 of 23 items passed, 427 s
           fail pending/*: nothing fails under the pending row rop_slice:gatesim: remove the row

Every run passed on the synthesized and the final netlist from three random
starts and from all ones, and the pending row was removed.
