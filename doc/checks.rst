Project checks
==============

Sign-off judges each level's timing, the workload's power, the static drop,
equivalence and the layout. Project scripts measure the targets that it
leaves: utilization at the floorplan, the cell list and the SLVT share, scan
shift, reset from an unknown state, the share of gated flops, idle power,
clock skew and insertion delay, and timing across the hierarchy. Two more
keep records straight: the cells of each level by kind, and the bump sources
of the top against its layout. Each one has a make target, prints its
figures as ``FIGURE name value`` and then ``PASS`` or ``FAIL``, and exits
non-zero on a miss. A missing input, a report that cannot be read, a crash or
a time-out is a fail. The timing and power analyses run in the router
(``CHECK_PNR``), with the timer that the flow uses, and every case under Cases
was run again there.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - limit
   * - ``check-utilization-rop_slice``
     - ``floorplan_utilization_pct_rop_slice``
     - 53 to 55
   * - ``check-cells-LEVEL``
     - ``cells_off_list_LEVEL``, ``clock_cells_off_list_LEVEL``
     - 0
   * - ``check-slvt-LEVEL``
     - ``slvt_share_pct_LEVEL``
     - at most 35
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
   * - ``check-kinds-LEVEL``
     - cells by kind and by unit, no figure
     - no cell of an unknown kind
   * - ``check-bumps``
     - none
     - the sources file equal to the bumps of the final layout

The targets live in ``mk/checks.mk``, and ``make checks`` runs them all. They
read each level's final netlist, DEF and SPEF from ``build/LEVEL/final/`` and
the slice abstract from ``build/rop_slice/views/``. The cell audit also reads
the synthesized netlists, and the utilization check the slice's floorplan
DEF. The top is always read with the slice netlist under it. Every input has a
make variable (``CELL_NETLISTS_LEVEL``, ``SKEW_DEF_LEVEL``, ``FLAT_TOP_SPEF``
and so on), and the final views as a group are set by ``FINAL_NETLIST_LEVEL``,
``FINAL_DEF_LEVEL``, ``FINAL_SPEF_LEVEL`` and ``FINAL_SLICE_LEF``, so the
checks can be pointed at another build, an earlier stage or a case in
``tests/cases/``. Logs and reports go to ``CHECKS_DIR`` (``build/checks/``).

Netlists are simulated with the kit's cell models and cell timing off, in four
states. The kit ships RVT models only, so the LVT and SLVT cells are the same
models under the LVT and SLVT names. The SRAMs use the project's models in
``model/macros/``.

Utilization at the floorplan
----------------------------

``scripts/utilization.tcl`` reads the slice's floorplan DEF
(``build/rop_slice/floorplan.def``), which holds the synthesized netlist
before scan insertion, placement and repair. It adds the area of the standard
cells, with every plain flop counted as the scan flop that replaces it (and
the inverter that ``DFFHQx4`` needs), to the macro area, and divides the sum by
the core area. Taps, end caps, fillers and decaps are left out.

The figure must lie within 1 point of the 54% of *Marettimo-ROP plan*. The
floorplan rounds the die height to 2.16 um and the width to 0.432 um, which
moves the core area of a slice near 175 x 117 um by up to 1.9%, or 1 point at
54%.

The check does not cover the growth through placement and repair, which
``check-floorplan-rop_slice`` bounds at 3 points on the placed slice, nor the
3:2 outline. The top has no utilization target, since its outline follows
from the slices and the channels between them.

Cell list
---------

``scripts/cell_audit.tcl`` counts the instances of each netlist by master,
with the levels of hierarchy multiplied out, and looks every master up in the
approved list that ``scripts/cell_list.tcl`` writes to ``build/cells/``
(*Cell list* gives the rules and the latest counts). Each level's
synthesized, placed and final netlists are read, so the scan flops, the clock
tree, the hold buffers and every repair cell are audited along with the cells
of synthesis. The placed netlist (``build/LEVEL/place.v``, variable
``PLACED_NETLIST_LEVEL``) is the place stage's, after scan insertion. Macros
(the four SRAM masters and, at the top, ``rop_slice``) and the physical cells
(taps, fillers and decaps) are passed by name.

The final DEF is read as well. Every buffer or inverter that drives a net
marked ``USE CLOCK`` must be on ``clock_tree.txt``, which holds the RVT and
LVT buffers and inverters of drive x2 and up. A layout in which no buffer
drives a clock net fails, because then the tree was not found.

For every file the script prints a table on lines that begin with
``cells: by type``. It counts the cells by family (flop, scan flop, latch,
clock gate, buffer, inverter, logic gate, tie, tap, filler and macro) and by
flavour (R, L and SL), then gives the SLVT share and the instances off the
approved list of that file. The family is taken from the master's name, and a
master that is neither a kit cell nor a macro is counted as ``other``.

``cells_off_list_LEVEL`` counts the instances off the approved list over all
files read, and ``clock_cells_off_list_LEVEL`` the tree cells off the
clock-tree list. Both must be 0. A clock net that the DEF does not mark is not
checked against the clock-tree list.

SLVT share
----------

``check-slvt-LEVEL`` runs the same script on the level's final netlist and
counts the SLVT instances among its standard cells, by instance and not by
area, with macros and physical cells left out. At the top the slices' cells
belong to the slice's count. The share must be at most 35%. The synthesized
and placed netlists are not judged, since repair adds SLVT cells up to the
end of the flow, but ``check-cells-LEVEL`` prints their shares.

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
within 0.1 ns of the bench's, which prints its times to that step.

In the same session and from the same two files, the script also gives the
power of each level. Before the table it names the corner (TT) and the window
of each file: the workload's starts at the RTL run's ``window_start_ns``
(``POWER_WORKLOAD_START_NS``, read from ``window.txt``), the idle one at
``IDLE_START_NS`` (1000 ns), and each is as long as its file's duration. The
rows are:

.. list-table::
   :header-rows: 1

   * - row
     - cells
   * - ``top``
     - the top's own standard cells
   * - ``u_slice_0`` to ``u_slice_7``
     - the standard cells of one slice, its SRAMs left out
   * - ``slices``
     - the eight slices together
   * - ``all``
     - the whole top, as in ``idle_power_pct``

Each row gives the workload and idle power in mW and the idle share. The
slices are found by their master. The check fails if the power report leaves
out a cell of a level, or if the levels do not add up to the whole top within
0.1%. Only ``idle_power_pct`` is judged.

The figure leaves out:

* the SRAMs, whose power is printed beside the standard cells but not counted.
  Their views are typical-only estimates.
* every corner but the typical one (0.7 V, 25 C). Leakage, the largest idle
  share at 100 C, is taken at 25 C.
* glitches, since the simulation has no delays.
* the switching of nets driven straight from a top input port, the clock's
  root net among them, since no cell of the design drives them. The clock's
  path to the top's clock port lies outside the design altogether.
* taps, fillers and decaps, which have no power views. The taps are read as
  empty boxes, and the fillers and decaps are not in the netlists.
* idle after traffic, since the idle window follows a reset.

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
mode with every clock propagated. The slices are found by their master,
because the top's clock trim buffers carry a slice's name too. The script
reports setup and hold at SS and FF between registers, with the worst path of
each and where it lies (inside a slice, across a slice edge or in the top),
and the worst path through a slice pin. It fails on negative slack or on a
driver without parasitics whose net has a load. The five worst paths of each
check go to ``build/checks/flat/``.

Paths from a top input or to a top output are printed but not judged.
Sign-off of the top times them, with the slice's timing view for the scan
ports that run straight into a slice. Their budgets count from the mean clock
arrival at the top's own registers, but in a flat session the SDC's helper
takes the mean over every register, those inside the slices included, so the
budgets here count from another edge.

Each mode runs in a separate session. The SDC takes its port budgets from
the mean clock arrival (``at_mean_arrival``), which finds a reference register
only in a session defined by corners. In a session of several modes it falls
back to the ideal clock edge. The SRAM views are typical
only, so their timing is an estimate at both corners.

The top's layout must be routed against the views of the same slice layout
that is read here. A top routed against older views has its clock trim and its
pin wiring fitted to those, and the difference shows at the slice edge.

Cases
-----

Each check fails on its case in ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - check
     - case
     - what is wrong
     - fails with
   * - utilization
     - ``utilization_bad_slice.def``
     - an outline sized at 54% without the area that scan flops add
     - ``floorplan_utilization_pct_rop_slice 67.6``
   * - cell list
     - ``cell_audit_bad.v``, ``clock_tree_bad.def``
     - removed cells and an unknown macro, and an SLVT buffer and a delay
       cell on clock nets
     - ``cells_off_list_rop_slice 6``, ``clock_cells_off_list_rop_slice 2``
   * - cell list, placed netlist
     - ``cell_audit_bad_scan.v`` as ``PLACED_NETLIST_rop_slice``, on a
       finished build
     - an SLVT scan flop, a falling-edge scan flop and a high-transparent
       lockup latch
     - ``cells_off_list_rop_slice 3``
   * - SLVT share
     - ``slvt_share_bad.v``
     - three SLVT cells of seven, all on the list
     - ``slvt_share_pct_rop_slice 42.9``
   * - scan shift
     - ``scan_shift_bad.v``
     - a chain behind a clock gate whose test pin is tied low
     - ``scan_chains_failing 1``
   * - reset from all X
     - ``reset_xcheck_bad.v``
     - an entry gate that opens only on a registered wake
     - ``xreset_unknown_outputs_netlist 2``
   * - gated share
     - ``gated_share_bad.v``
     - one flop of four behind a gate
     - ``gated_flop_pct_rop_slice 25.00``
   * - skew
     - ``clock_skew_bad.def``, ``clock_skew_bad.sdc``
     - one port register behind six buffers
     - ``port_register_skew_ps_rop_slice 77.3``
   * - flat timing
     - ``flat_slice.v``, ``hier_top.v``, their SPEF, ``hier_top.sdc``
     - two registers in a row inside each slice, on a 20 ps clock
     - ``flat_setup_slack_ps_func -80.2``
   * - idle power
     - ``hier_slice.v``, ``hier_top.v``, their SPEF, ``hier_top.sdc`` and
       ``hier_activity.saif`` for both windows, which start at 0
       (``POWER_WORKLOAD_START_NS=0 IDLE_START_NS=0``)
     - idle power equal to the workload's
     - ``idle_power_pct 100.00``
   * - cells by kind
     - ``cell_kinds_unknown.def``
     - a buffer with a name that no step of the flow gives
     - ``instances of no known kind: 1``
   * - bump sources
     - ``top_sources_stale.toml``
     - sign-off's bump sources with one bump moved a strap away from the layout's
     - ``tests/cases/top_sources_stale.toml differs from the M9 straps``

Each case is run by pointing the check's variables at it, for example

.. code-block:: sh

   make check-gating-rop_slice GATING_NETLISTS_rop_slice=tests/cases/gated_share_bad.v
   make check-cells-rop_slice CELL_NETLISTS_rop_slice=tests/cases/cell_audit_bad.v \
       CELL_DEF_rop_slice=tests/cases/clock_tree_bad.def
   make check-flat-timing-func FLAT_SLICE_NETLIST=tests/cases/flat_slice.v \
       FLAT_SLICE_SPEF=tests/cases/flat_slice.spef FLAT_TOP_NETLIST=tests/cases/hier_top.v \
       FLAT_TOP_SPEF=tests/cases/hier_top.spef FLAT_SDC_func=tests/cases/hier_top.sdc

   make check-kinds-rop_top FINAL_DEF_rop_top=tests/cases/cell_kinds_unknown.def
   make check-bumps BUMP_SOURCES=tests/cases/top_sources_stale.toml

and each prints its figure or its fault and ``FAIL``. The skew case also needs
``SKEW_SDC_rop_slice=tests/cases/clock_skew_bad.sdc`` and an empty
``SKEW_SPEF_rop_slice``. The idle-power case sets ``POWER_NETLISTS``, both
SPEF, ``POWER_SDC``, both activity files and both scopes (``hier_tb/dut``).

Cells by kind
-------------

``scripts/cell_kinds.tcl`` reads a level's final DEF and counts its
instances by kind: logic from synthesis, gates remapped by repair, the gates
and leaf buffers of a functional ECO (``eco1_cell_*``, ``eco1_leaf_*``), ties,
flops, lockup latches, clock gates, clock-tree buffers, hold buffers,
repeaters, port buffers, taps, fillers, decaps and macros. The kind follows
from the master and from the name that synthesis or the flow step gave the
instance. A buffer or inverter that drives a net marked ``USE CLOCK`` counts
with the clock tree, whatever its name. An instance of no known kind fails
the check, so a new step of the flow that names its cells otherwise must be
added to the script. With ``--netlist`` it counts a synthesized netlist by
unit, flops and other cells apart. Only flops and kept cells carry their unit
in the flat netlist, so every other cell joins the unit of most of its loads,
or of its drivers where it has none.

Bump sources of the top
-----------------------

Sign-off feeds the top's grid at the bump pads that
``signoff/rop_top.sources.toml`` lists (*Floorplan*, Supply bumps).
``scripts/bump_grid.py`` writes that file from the final DEF. ``check-bumps``
writes it again from the current layout and fails if the committed file
differs, or if a pad has no M9 strap of its net beneath it.
