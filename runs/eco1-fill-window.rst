ECO 1: fills open with their request
====================================

Release 1.0 opened a fill at the east end when the slice's request arrived
there, not when the request went out on ``l2f_req_valid``. With the L2
holding all eight request credits, a stray beat 8 under the waiting request's
id closed the fill, the real beats that followed the credit were dropped and
counted, and the block hung (*Marettimo-ROP design review*, R25). Release
1.1 mends it as an all-layer ECO on the final database of the 1.0 top. The
slice is the 1.0 slice, layout and views.

The fix
-------

*Marettimo-ROP interface* now defines the open window at the ports (*Open
fills*): for a request on ``l2f_req_valid`` in clock ``n``, beats on the pins
in clocks ``n+1`` to ``m`` are the fill's, where ``m`` is the clock of its
taken beat 8. The RTL change in ``eco/rop_top_eco1.rtl.patch`` keeps the
fill record (``fill_open``, arrival to beat 8), which keeps the slice awake,
and gives the decode ``fill_live`` instead:

* ``fill_open[s]`` and not waiting, not on ``l2f_req_valid``, and not the
  request that the L2 sampled at the last edge;
* the last is two new registers, ``seen_valid`` and ``seen_slice[2:0]``,
  loaded from the request's output registers.

Test
----

``+test=stray_window`` (``eco/rop_top_eco1.tb.patch``) was written from the
interface by someone who did not write the RTL change. Its L2 model judges
every beat it drives by the window at the pins, and the expected
``DROPPED_FILL_BEATS`` is its count of dropped beats. On the 1.0 RTL with the
patched bench it fails, at seed 81::

   ERROR cycle 4258: read of 00c gave 00000001, expected 00000003 under mask ffffffff
   ERROR cycle 4501: read of 00c gave 00000012, expected 00000009 under mask ffffffff
   ERROR cycle 13511: write of dec482c5 to 128 not acknowledged (outcome 2)
   ERROR cycle 22521: write of 051c7ae5 to 12c not acknowledged (outcome 2)
   ERROR cycle 31531: write of 00000001 to 008 not acknowledged (outcome 2)
   ERROR cycle 40541: read of 004 not acknowledged (outcome 2)
   ERROR cycle 90544: quads not taken within 50000 clocks
   ERROR cycle 90644: L2 holds 0 request credits where all 8 were to be held
   ERROR cycle 140644: quads not taken within 50000 clocks
   ERROR cycle 149794: read of 00c not acknowledged (outcome 2)
   BENCH FAIL: 10 errors in test stray_window

The 1.0 block took the strays 0 and 8, closed the fill early, dropped the
real beats and hung slice 0; every error from cycle 13511 on follows from
that. The eleven released runs pass on 1.0 with the patched bench, and their
output is line for line that of the released bench. On the patched RTL all
twelve runs pass, in the simulator and in the sign-off's bench check.

Metal-only or all layers
------------------------

A metal-only change was not possible, for two reasons:

* The window needs a register of the request that the L2 sampled at the last
  edge. No register of the 1.0 netlist holds it, and the layout has no spare
  cells.
* The term ``send & grant[s]`` that clears ``waiting[s]`` is not a net of the
  final netlist. Each ``waiting[s]`` takes its next state from one
  ``OAI221xp5`` (``_30747_`` for slice 2) that folds the waiting bit, the send,
  the grant and the arrival into one gate. Opening the record there would
  also still take a beat that stood on the pins in the clock before the
  request.

So the ECO places new cells, and leaves every released cell where it was.

The patch
---------

The patched RTL is synthesized as the top is (``make eco1-synth``). The
equivalence checker, comparing the released and the patched synthesized
netlists in mode ``settled``, lists the 12 points that differ:
``fill_open[0..7]`` (data), ``fd_valid`` of ``u_slice_3`` and ``u_slice_7``,
``u_spine_2.fill_loaded`` and ``u_spine_3.drop_out``. The four new registers
have no partner. ``scripts/eco_patch.py`` then takes the patched netlist's
cone of each of these 16 endpoints and writes it as edits of the routed
database (``build/rop_top_eco1/patch/edits.tcl``):

.. list-table::
   :header-rows: 1

   * - part
     - count
   * - gates of the cones
     - 86
   * - new registers (``SDFHx1``), clocked and scan-enabled as
       ``fill_open[0]``, put into its chain just ahead of it
     - 4
   * - leaf buffers (``BUFx2``), one beside the driver of each released net
       that the cones read
     - 47
   * - cone leaves on nets of the layout that the solver proved equal
     - 23
   * - nets alike on 16,384 random patterns but proved different
     - 5
   * - released gates left with no load and removed
     - 82

A cone stops at registers, macro pins, ports, the RTL's instantiated reset
bypass cells and at nets of the layout that the SAT solver proves equal to
the cone's net. An earlier run stopped at nets whose values on the random
patterns matched, and sign-off's equivalence check then failed
``fill_open[1,2,4,6,7]``: each slice's ``fill_close`` differs from the
released one only for a beat 8 on the line of a waiting request, which the
patterns met for three slices out of eight. The leaf buffers keep every
released driver at one small new load, so that the repair can size and
buffer the new wires without touching a released cell.
``u_spine_3.done_out_slice[2:0]`` lose their clock gate in the patched
synthesis and take a multiplexer instead. The checker passes them (clock
gates stand for enables), so their released gate and logic stay.

Layout
------

The patch stage (``flow/rop_top_eco1/patch.tcl``) reads the final database of
the 1.0 top, applies the edits, sweeps the dead gates, locks every released
cell, places the new cells from the mean of their pins and routes the changed
nets to the end. It then repairs on extracted wires with every released cell
held (dont_touch and locked), no cell moves, no clones and no hold padding,
with the released ECO's margins. The finish stage is the top's own.

.. list-table::
   :header-rows: 1

   * - after
     - setup at SS (ps)
     - hold at FF (ps)
   * - routing the edit, before repair
     - -418.7
     - +15.6
   * - repair (17 buffers, new cells resized)
     - +27.4
     - +16.1
   * - final stage of the 1.0 top, for comparison
     - +59.1
     - +16.1

The worst setup path now runs from ``u_spine_3.fill_out_slice[2]`` through
the new decode into ``fd_valid`` of ``u_slice_3``, as the review expected
(R27).

Earlier runs of the same stage, in the order tried:

* cones down to ports and registers only: the copy of the east end's reset
  bypass read ``rst_n`` at the west edge, -904 ps;
* cones compared by structure: 3,864 endpoints differed, since synthesis
  reorders and resizes logic that the patch does not touch;
* no released cell held in the repair: 513 hold buffers padded released ends
  and five released cells moved;

* every released cell held but not locked: the repair's legaliser moved two
  ``NAND2`` cells by 54 nm, and sign-off's frozen placement failed on them;
* the four new registers named with raw brackets, where the released ones
  have them escaped in the database: sign-off's parasitics check found nine
  nets on them without full parasitics (``_00670_``,
  ``clknet_leaf_49_clock_spine_3_net``, ``eco1_net_17`` and six more), since
  the DEF, the netlist and the SPEF named them apart.

Sign-off
--------

top-eco1-signoff-1 is ``signoff run --record`` of the ECO at commit 64b156b,
in the clone of an earlier run of ``make signoff`` (*Marettimo-ROP release
1.1*). The release's own run of the make, on a clean clone of commit 3a593fc,
gave the same layout byte for byte and the same figures in
top-eco1-signoff-2. Its frozen table
(``signoff/rop_top_eco1.frozen.toml``, written by ``scripts/eco_frozen.py``
from the patch stage's summary, with ``make check-eco1-frozen`` holding it to
the summary) excepts the four new registers from the clock tree and the 82
removed gates from the placement, each with its reason::

   PASS  equiv        6 of 6 items passed, 285 s
   PASS  frozen       7 of 7 items passed, 358 s
           note: clock_tree: frozen.except allows 4 changes
           note: placement: frozen.except allows 82 changes
   PASS  parasitics   3 of 3 items passed, 1232 s
   PASS  slack        36 of 36 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 2555 s
   PASS  ir           2 of 2 items passed, 3471 s
   PASS  routing      6 of 6 items passed, 3806 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rop_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The release run (``--release``, alone at twelve threads, on the layout of
top-eco1-signoff-2 in the clean clone of 3a593fc) compared its figures with
that record::

   PASS  frozen       7 of 7 items passed, 348 s
   PASS  drc          3 of 3 items passed, 2266 s
   PASS  routing      6 of 6 items passed, 4257 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rop_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top-signoff-6)
     - release 1.1 (top-eco1-signoff-1)
   * - setup slack at SS, ``func`` and ``shift``
     - +50.2 ps, +162.5 ps
     - +37.7 ps, +162.5 ps
   * - hold slack at FF
     - +15.0 ps
     - +15.0 ps
   * - port skew, clock slew
     - 26.2 ps, 40.8 ps
     - 26.1 ps, 40.8 ps
   * - static drop, VDD and VSS
     - 1.678%, 1.633%
     - 1.678%, 1.633%
   * - power on the workload, TT (leakage)
     - 339.534 mW (0.0950 mW)
     - 339.542 mW (0.0950 mW)
   * - placed cells, standard-cell area
     - 58,730, 8,502.3 um2
     - 58,802, 8,506.6 um2
   * - wire length, vias
     - 1,000,862 um, 541,975
     - 1,004,045 um, 543,451
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 154, 82, 0, 0; 354

The project checks on the release 1.1 layout (``make eco1-checks``) gave flat
timing ``func`` setup +26.6 ps inside the slices and +27.4 ps on the ECO's
path from ``u_spine_3.fill_out_slice[2]`` into ``u_slice_3``, hold +15.0 ps,
36 scan chains with the top's chain 3 four flops longer (2,858), 95.77% of the
top's flops behind clock gates (95.80% in release 1.0, the four new registers
having no gate), port-register skew 21.9 ps and idle power 6.36% (unchanged).

Bad inputs
----------

Each check that the ECO adds was seen to fail once:

* ``make check-eco1-frozen`` with one swept gate renamed in the patch
  summary: ``frozen: signoff/rop_top_eco1.frozen.toml differs from the patch
  stage's summary``, FAIL;
* ``scripts/eco_patch.py`` with ``tests/cases/eco_points_unknown.txt`` as its
  points: ``checker point u_fill_arbiter.no_such_register:data is no endpoint
  of the patched netlist``, exit 1;
* the points script on the checker's report of mode ``strict``, which gave no
  answer because the new registers have no partner: ``the check ended
  INCONCLUSIVE``, exit 1;
* ``check-kinds-rop_top`` on the first ECO layout, before the kind of the
  patch's cells was added: 124 instances of no known kind, FAIL.

Not checked
-----------

* In sign-off ``+test=stray_window`` runs at seed 81 only, with an ideal L2
  and no other traffic in the window. Outside sign-off, the simulator ran it
  at commit b59cd3f on the patched RTL and bench at seeds 1 to 400: all pass.
  On the 1.0 RTL with the patched bench it ran seeds 1 to 100: all fail, each
  with the 10 errors above, a few clocks apart and with other write data.
  The seed moves the rounds by a few clocks only, while the order of the
  strays and their beat numbers are fixed, so the sweep adds little beyond
  seed 81. In the two-slice rounds only the later request's
  clock ``n`` is asserted, and a second beat 0 to 8 under an open id inside
  the window, which the interface now forbids, is not sent.
* The bench reads ``DROPPED_FILL_BEATS`` before the credits return and at the
  end of each round, so two opposite miscounts inside a round would cancel.
* The interface gives no bound on how long a miss takes to reach the east
  end, and the test allows 120 clocks.
