Hand-off views
==============

The GPU places four ``rop_top`` blocks, and each of them holds eight
placements of ``rop_slice``, so both levels go to chip integration as
hardened blocks. ``make handoff`` writes the views of both levels from their
final databases into ``build/handoff/``, one folder a level, with a
manifest. ``make check-liberty`` then holds each level's Liberty view against
flat timing of the final netlists. Views are never committed.

.. code-block:: sh

   make handoff HANDOFF_RUN=top-eco1-signoff-1
   make check-liberty

Release 1.1 hands off the top of its ECO (``build/rop_top_eco1/final``) with
the slice of release 1.0. ``HANDOFF_BUILD_rop_top=build/rop_top`` hands off
the top of release 1.0 instead. ``make eco1-handoff`` runs both commands with
the ECO's files named in full, as ``make signoff`` does.

The hand-off runs no flow stage. It reads the final database, DEF, GDS,
netlist and SPEF of each level, the slice views of ``make views-rop_slice``
and the bump sources of the top, and it stops on a missing input or on a
slice view older than the slice's final layout. ``HANDOFF_RUN`` names the
sign-off run whose layout is handed off and is ``unrecorded`` by default. The
views are written into ``build/handoff.new/``, which takes the place of
``build/handoff/`` only once the manifest is written. On four threads the
hand-off took 27 s and the check 62 s.

Views of the slice
------------------

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - how it is made
   * - ``rop_slice.gds``
     - layout with fill, the kit's SRAMs as empty cells
     - finish stage, copied
   * - ``rop_slice.lef``
     - abstract, 174.96 x 116.64, signal pins on M5 at the north edge, VDD and
       VSS as the M5 straps, M1 to M5 and the implants blocked
     - ``make views-rop_slice``, copied, the file that the top was laid out with
   * - ``rop_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing view of one corner each
     - ``make views-rop_slice``, one corner a session, from the functional SDC
       without its driving cells, copied
   * - ``rop_slice.v``
     - final netlist without fill cells
     - finish stage, copied
   * - ``rop_slice.spef``
     - parasitics for SS, TT and FF alike
     - finish stage, copied
   * - ``rop_slice.func.sdc``, ``rop_slice.shift.sdc``
     - constraints of each mode
     - ``flow/handoff/constraints.tcl``

Views of the top
----------------

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - how it is made
   * - ``rop_top.gds``
     - layout with the slice layouts merged in, and fill
     - finish stage, copied
   * - ``rop_top.lef``
     - abstract, 792.288 x 284.58, described below
     - ``flow/handoff/top_views.tcl`` with the slow view
   * - ``rop_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing view of one corner each
     - ``flow/handoff/top_views.tcl``, one corner a session, from the
       functional SDC without its driving cells, with the slices timed by their
       own view of that corner
   * - ``rop_top.v``
     - final netlist without fill cells, slices as instances of ``rop_slice``
     - finish stage, copied
   * - ``rop_top.spef``
     - parasitics of the top's own nets for SS, TT and FF alike
     - finish stage, copied
   * - ``rop_top.func.sdc``, ``rop_top.shift.sdc``
     - constraints of each mode
     - ``flow/handoff/constraints.tcl``
   * - ``rop_top.bumps.csv``
     - supply bump map
     - ``scripts/bump_grid.py --map``

The kit has one RC set, so each level has one SPEF and it serves every
corner. The manifest says so rather than listing three copies. A flat reading
takes the top's SPEF and the slice's SPEF under each of ``u_slice_0`` to
``u_slice_7``.

Each SDC is written in its own session from the final database, with the
final SPEF read first and every clock propagated, so that the port budgets
count from the mean clock arrival of the extracted tree. The written file
names the register that stands for that arrival (``-reference_pin``). It
holds the 5% derates, and the slice's also the 10% derates of its SRAMs.

Abstract of the top
-------------------

The router's abstract writer, with blocking of occupied layers, blocks every
layer that the top uses over the whole outline (M1 to M9 and the implants),
keeps each pin as placed, and gives VDD and VSS as their M9 straps,
2 um wide and 7.2 um apart within a net. It leaves out the cut layers, so the
hand-off adds V1 to V8, the cuts between two blocked metals, as blocked too.
No tool can then drop a via into the top below M9.

The script checks the abstract against the layout and stops on a difference:

- 1,110 signal pins, each with the layout's shape, on M4 or M6 at the west
  edge (513) or the east edge (597)
- VDD and VSS on M9 alone, with the layout's shapes
- every metal up to M9 blocked

The slice's abstract is handed over as the top was built with it. It blocks
no cut layer, and its cuts V1 to V4 lie under its blocked metals.

Bump map
--------

LEF has no place for bumps, so the top's supply bumps go in a CSV file with
one row a pad: ``net``, ``x_um``, ``y_um`` (pad centre from the top's lower
left corner), ``pad_um`` (square pad), ``layer`` and ``feed_points``. The
pads come from ``scripts/bump_grid.py`` on the final DEF, on a 50 um grid a
net, VDD from (25, 25) and VSS from (50, 50), each 16 um square on M9. The script checks
them against ``signoff/rop_top.sources.toml`` point for point, so that the
map holds exactly the pads that sign-off feeds the grid from. The clean run
has 171 pads, 96 VDD and 75 VSS.

Manifest
--------

``manifest.txt`` starts with the commit (``git rev-parse HEAD``), whether the
tree was clean, the run, the corners and the bump map, and lists every view
with its size in bytes, its SHA-256 and the corners it serves. On the clean
run it began so, the one modified path being ``runs/signoff.csv``, which the
recorded sign-off runs had just written:

.. code-block:: text

   design    Marettimo-ROP, rop_slice and rop_top
   commit    c6460c95ebf2d4ba5d1e0d00925950cb428c2011
   tree      modified (1 paths)
   run       top-signoff-6
   corners   ss tt ff, one Liberty file a corner, and one SPEF a level for all three, since the kit has one RC set
   bumps     rop_top/rop_top.bumps.csv: 171 pads of 16 um on M9 (96 VDD, 75 VSS), centres in um from the top's lower left corner

Liberty views against flat timing
---------------------------------

A Liberty arc is a table over the clock and data slews (and the load, for an
output), and flat timing gives one number at one operating point. We do not
read the tables ourselves. The timer reads them where the block stands, and
we compare slack. Each level is timed twice in the router, once by its
Liberty view and once flat from both final netlists and SPEFs, with all else
the same. For every port arc, rising and falling, the check takes the worst
slack through the pin, setup and hold at an input and late and early
clock-to-output at an output. The error is the slack by the view less the
flat slack, and it must lie within 5 ps at SS, TT and FF. A positive error
at a hold or early arc is optimistic.

.. list-table::
   :header-rows: 1

   * - level
     - timed by its view
     - timed flat
     - surroundings
   * - slice
     - top netlist and SPEF, slice view in all eight places
     - both netlists, slice SPEF under each instance
     - the top, with the top's functional SDC less its exceptions, since the
       slice's views come from the slice's own SDC, which has none
   * - top
     - its view in a shell netlist with the same ports
     - both netlists, slice SPEF under each instance
     - the top's ports, with the functional SDC as the views were written (no
       driving cells) less its max delays, which the view writer ignores, and
       a port delay of 0 after each clock that a port's arcs name

The SDC is read without ``::clock_tree_built``, so that port delays count
from the clock edge in both sessions. Because the surroundings are the same,
the slack difference is the view's error at that operating point, and it
includes the view's pin capacitance, which sets the delay of the driver in
front of a pin. For a slice input the check also prints how much later the
top's driver switches with the view, which tells pin load from table.

An arc timed in one session only does not match, and a Liberty arc that no
instance times is not checked. Either fails, as do a missing file, a line of
the point files or the Liberty view that cannot be read, and a session that
crashes. Clock pins are left out, since their arcs are minimum pulse
width, minimum period and insertion delay, not port arcs. The scripts are
``scripts/liberty_timing.tcl`` (one session), ``scripts/liberty_check.tcl``
(the comparison) and ``scripts/liberty_arcs.tcl`` (the Liberty reader). Each
level and corner leaves a report of every arc, worst first, in
``build/checks/liberty/``.

The setup and hold arcs of the views already hold our 5% derates, but the
clock-to-output arcs and the insertion delays do not. The check times the
views with the SDC's derates applied, as the top's flow does. In one trial
with the slice view's derate set to 1.0, its late clock-to-output arcs came
out up to 33 ps early. Whoever times these views must apply the derates of the
handed-off SDC.

Results
~~~~~~~

``make handoff`` and ``make check-liberty`` ran inside the clean run of
commit c6460c9 (the ``make signoff`` of slice-signoff-8 and top-signoff-6),
on its final layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - value (ps)
     - worst arc
   * - ``liberty_arc_error_ps_rop_slice_ss``
     - 1.18
     - ``u_slice_4/ev_valid`` late, fall
   * - ``liberty_arc_error_ps_rop_slice_tt``
     - 0.62
     - ``u_slice_4/ev_valid`` late, rise
   * - ``liberty_arc_error_ps_rop_slice_ff``
     - 0.53
     - ``u_slice_4/ev_valid`` late, fall
   * - ``liberty_arc_error_ps_rop_top_ss``
     - 2.58
     - ``scan_out[4]`` late, fall
   * - ``liberty_arc_error_ps_rop_top_tt``
     - 1.28
     - ``scan_out[4]`` late, fall
   * - ``liberty_arc_error_ps_rop_top_ff``
     - 1.41
     - ``scan_out[23]`` late, fall

Both levels pass at every corner. All 822 port buffers of the slice stand
within 11.6 um of their pins (*Floorplan*, Slice pins).

On the views of the first clean run (commit b5ef5e2) the slice's views had
failed at every corner, by up to 10.13 ps at SS, 10.29 at TT and 8.64 at
FF, on seven inputs (``bs_data[0]``, ``[3]``, ``[4]``, ``[6]`` and ``[8]``,
``fd_data[128]`` and ``[130]``). The top's driver switched 5.0 to 9.7 ps
later with the view than flat. The first cell of each of these inputs was a
hold buffer 48 to 69 um from its pin, and the view lumped the net into a pin
capacitance of 10.5 to 15.7 fF, where the median input had 1.5 fF. Flat, the
wire's resistance shields much of that capacitance from the top's driver, so
the view was pessimistic for setup and optimistic for hold at these pins.
Holding the buffers at their pins mended it (*Floorplan*, Slice pins).

The check fails on a bad view. We raise every entry of the setup tables of
``sx0_valid`` in the top's SS view by 20 ps and time that copy:

.. code-block:: sh

   mkdir -p build/checks/cases
   perl -pe '$pin = $1 if /^\s*pin\("(.*)"\)/; $arc = 0 if /^\s*timing\(\)/;
     $arc = 1 if $pin eq "sx0_valid" && /timing_type : setup_rising/;
     s/-?[\d.]+/sprintf("%g", $&+20)/ge if $arc && /^ (values\(|")/' \
     build/handoff/rop_top/rop_top_ss.lib > build/checks/cases/rop_top_ss_sx0_valid.lib
   make check-liberty CHECKS_DIR=build/checks/cases LIBERTY_LEVELS=rop_top LIBERTY_CORNERS=ss \
     LIBERTY_VIEW_rop_top_ss=build/checks/cases/rop_top_ss_sx0_valid.lib

.. code-block:: text

   liberty: rop_top ss 4412 arcs at the ports, 2 over 5 ps, 0 unmatched, 0 Liberty arcs timed nowhere, 0 untimed in both views, clock pins clk reg_clk left out
   liberty: rop_top ss worst sx0_valid setup rise: slack 1346.91 ps by the Liberty view, 1366.91 ps flat
   FIGURE liberty_arc_error_ps_rop_top_ss 20.00
   liberty: rop_top ss fails
   FAIL

What the views leave out
------------------------

- The Liberty views are of the functional mode. Scan enable and test mode
  have no arcs, and shift is timed from the shift SDC and the netlists only.
- The Liberty views hold no power tables and no noise or current-source data.
- Pin capacitance is one lumped value a pin. With the slice's port buffers
  at their pins this is one short wire and one buffer input.
- The top's view leaves out the max delays on ``rst_n`` and ``reg_rst_n`` and
  the bounds between ``clk`` and ``reg_clk``, which the view writer ignores
  or cannot hold. The resets have plain setup arcs to their clocks. The
  handed-off SDC keeps these constraints.
- The abstracts carry no antenna areas on their pins.
- The kit's SRAMs have no layout, so both GDS files hold them as empty
  cells, and their timing comes from a typical view with 10% derates.
- There is one RC set, so no SPEF of a high or low RC corner.
