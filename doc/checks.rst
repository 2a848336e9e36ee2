Project checks
==============

Sign-off judges each level's timing, the workload's power, equivalence and the
layout. Six project scripts measure the targets that it leaves: scan shift,
reset from an unknown state, the share of gated flops, idle power, clock skew
and insertion delay, and timing across the hierarchy. Each one has a make
target, prints its figures as ``FIGURE name value`` and then ``PASS`` or
``FAIL``, and exits non-zero on a miss. A missing input, a report that cannot
be read, a crash or a time-out is a fail.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - limit
   * - ``check-scan-LEVEL``
     - ``scan_chains_failing``
     - 0
   * - ``check-xreset-LEVEL``
     - ``xreset_unknown_outputs_rtl``, ``xreset_unknown_outputs_netlist``
     - 0
   * - ``check-gating-LEVEL``
     - ``gated_flop_pct_LEVEL``
     - at least 95
   * - ``check-idle-power``
     - ``idle_power_pct``
     - at most 15
   * - ``check-skew-LEVEL``
     - ``port_register_skew_ps_LEVEL``, ``slice_clock_pin_skew_ps`` (top)
     - at most 30
   * - ``check-flat-timing``
     - ``flat_setup_slack_ps_MODE``, ``flat_hold_slack_ps_MODE``
     - not negative

The targets live in ``mk/checks.mk``, and ``make checks`` runs them all. They
read each level's final netlist, DEF and SPEF from ``build/LEVEL/final/`` and
the slice abstract from ``build/rop_slice/views/``. The top is always read with
the slice netlist under it. Every input has a make variable
(``SCAN_NETLISTS_LEVEL``, ``SKEW_DEF_LEVEL``, ``FLAT_TOP_SPEF`` and so on), so a
check can be pointed at an earlier stage or at a case in ``tests/cases/``.
Logs and reports go to ``build/checks/``.

Netlists are simulated with the kit's cell models and cell timing off, in four
states. The kit ships RVT models only, so the LVT and SLVT cells are the same
models under the LVT and SLVT names. The SRAMs use the project's models in
``model/macros/``.

Scan shift
----------

``scripts/scan_shift.tcl`` traces every chain of the netlist back from its
``scan_out`` through buffers, inverters and lockup latches, and from each scan
flop's ``SI`` to the flop before it, until it reaches a port. The chain must
start at the ``scan_in`` of the same index, and any other cell on the way is a
fail. Every ASAP7 scan flop inverts, since ``SDFH`` has ``QN`` only, and the
trace counts the inversions of each chain.

The testbench (``scripts/scan_shift_tb.sv``) then holds ``scan_en`` and
``test_mode`` high, runs both clocks on one 10 ns shift clock and shifts a
random pattern into every chain. Since all flops start unknown, each
``scan_out`` must stay X for exactly its chain length minus one edge and then
return the pattern, inverted when the chain has an odd number of inversions,
for 96 bits.

It leaves out capture and the shift timing, which sign-off checks in the
``shift`` mode, and it does not check that every scan flop is on a chain (the
floorplan check does).

Reset from all X
----------------

The testbench (``scripts/reset_xcheck.sv``) starts the level with every flop
and latch unknown and every clock gate closed. The gate models in
``build/checks/cells/icg_closed.v`` hold their latch at 0 until the clock is
first low, and the clocks start high, so a gate opens only if its enable is
known to be high under reset, as at power-up with no wake (*Marettimo-ROP
design review*, R2).
Both resets are asserted from the start for the minimum of *Marettimo-ROP
interface*, Clocks and resets, and released. Every other input is held
inactive.

For the 200 core clocks that follow, these outputs must never be X or Z:

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
   * - ``rop_top``
     - ``sx0_ready``, ``sx1_ready``, ``l2f_req_valid``, ``l2e_valid``,
       ``l2f_link_up``, ``l2e_link_up``, ``rp_ack``
   * - ``rop_slice``
     - ``sts_qcredit``, ``sts_idle``, ``sts_cmd_done``, ``fq_valid``,
       ``ev_valid``

The RTL runs first, then the netlist. Data buses are not watched, and the SRAM
models start with random contents rather than X.

Share of gated flops
--------------------

``scripts/gated_share.tcl`` follows each flop's clock pin back through buffers
and inverters to the output of a clock gate or to a clock port, and counts the
flops behind a gate. At the top, flops inside the slices are left to the
slice's count. The check says nothing about whether the gates close when
idle, which the idle power shows.

Idle power
----------

Idle power is standard-cell power with the clock running and no fragments.
It must be at most 15% of the standard-cell power of the sustained workload.
Both figures come from one procedure, run twice:

* the bench's workload run on the RTL gives its measured window
  (``window_start_ns`` to ``window_end_ns``);
* the same run on the final netlist records activity over exactly that window
  and is stopped at its end, and it must print the same window;
* ``tests/idle_power_tb.sv`` resets the top, waits until both quad ports are
  ready and both links are up, and then records an idle window of the same
  length, with no quads, no L2 traffic and no register access;
* ``scripts/idle_power.tcl`` reads both netlists with their SPEF and the
  functional SDC at the typical corner, as sign-off's power does, and reports
  power for each activity file. Standard-cell power is the total less the
  macros and pads, and each file must give activity to at least 95% of the
  pins.

The simulator leaves library cells out of its activity file, so the netlist
runs of this check use copies of the kit models as plain modules without
timing (``build/checks/cells/activity_cells.v``). The timing engine does not
undo the escapes in names that hold brackets and ``$``, so they are removed
from both files before they are read. The recorded windows start and end
within 0.1 ns of the bench's, which prints its times to that step. The
simulation has no delays, so glitches are not counted. The idle window follows
a reset, not a stretch of traffic.

Skew and insertion delay
------------------------

``scripts/clock_skew.tcl`` times the level's database after the clock tree
(the final DEF with its SPEF, or a tree DEF with parasitics estimated from the
placement) at the SS and FF corners. Port registers are those that a path from
an input port ends at or a path to an output port starts from, the clock
ports, ``scan_en`` and ``test_mode`` aside. Each register's clock arrival is
taken midway between early and late. For each clock and corner the script
reports the mean (the insertion delay) and the largest distance from the mean,
which must be at most the 30 ps that *Timing budgets*, Slice ports, allows. At
the top, the clock arrival at the eight slice clock pins must also agree within
30 ps.

Sign-off also bounds the spread at port registers, so there this figure is
for the record. The balance between the top's registers and the registers
inside the slices is judged by flat timing.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads both final netlists, links the top with the
slice netlist in all eight places, reads the top's SPEF and the slice's SPEF
under each of ``u_slice_0`` to ``u_slice_7``, and reads the top's SDC of one
mode with every clock propagated. It reports setup and hold at SS and FF, and
fails on negative slack or on a driver without parasitics whose net has a
load. The five worst paths of each check go to ``build/checks/flat/``.

Each mode runs in a separate session. The SDC takes its port budgets from
the mean clock arrival (``at_mean_arrival``), which finds a reference register
only in a session defined by corners. In a session of several modes it falls
back to the ideal clock edge. The SRAM views are typical
only, so their timing is an estimate at both corners.

Cases
-----

Each check fails on its case in ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - check
     - case
     - what is wrong
   * - scan shift
     - ``scan_shift_bad.v``
     - a chain behind a clock gate whose test pin is tied low
   * - reset from all X
     - ``reset_xcheck_bad.v``
     - an entry gate that opens only on a registered wake
   * - gated share
     - ``gated_share_bad.v``
     - one flop of four behind a gate
   * - skew
     - ``clock_skew_bad.def``, ``clock_skew_bad.sdc``
     - one port register behind six buffers
   * - flat timing
     - ``hier_slice.v``, ``hier_top.v``, their SPEF, ``hier_top.sdc``
     - a 20 ps clock
   * - idle power
     - the same design and ``hier_activity.saif`` for both windows
     - idle power equal to the workload's

For example, ``make check-gating-rop_slice
GATING_NETLISTS_rop_slice=tests/cases/gated_share_bad.v`` prints
``FIGURE gated_flop_pct_rop_slice 25.00`` and ``FAIL``.
