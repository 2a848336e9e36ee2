Marettimo-ROP release 1.1
=========================

Release 1.1 is release 1.0 with one functional ECO on its top: a fill now
opens only with its request on ``l2f_req_valid``, so a stray beat under the
id of a waiting request is dropped and counted and can no longer close the
fill and hang the block (*Marettimo-ROP interface*, Open fills;
*Marettimo-ROP design review*, R25). The slice is the 1.0 slice, layout and
views. The top is the final layout of release 1.0 with the patch placed and
routed on it, every released cell in place.

Release 1.1 was signed off and released in one fresh clone of commit
3a593fc with an empty build folder, at four layout threads:

* ``make signoff SIGNOFF_FLAGS=--record`` built the 1.0 slice and top and
  the ECO to GDS and gave ``SIGNOFF PASS`` at all three levels: the slice
  (slice-signoff-10), the 1.0 top (top-signoff-8) and the ECO
  (top-eco1-signoff-2). Their figures equal those in ``runs/signoff.csv`` to
  the last digit; the slice and the 1.0 top are those of release 1.0, and
  the 1.0 top's DEF is that of release 1.0 byte for byte. It then passed
  every project check, the hand-off and the Liberty check on the layout that
  release 1.1 hands off, the ECO's top with the 1.0 slice.
* ``signoff run --release`` then passed for the slice (29 checks, beside the
  make's run of the 1.0 top) and for the ECO (31 checks, alone), each in a run
  of its own on the make's layouts. The 1.0 top's ``--release`` run on that
  clone was still running at this commit; the 1.0 top's layout is byte for
  byte that of top-signoff-7, whose ``--release`` run passed.

The layout is that first built and signed off at commit 64b156b
(top-eco1-signoff-1); its final DEFs are unchanged byte for byte. Two
earlier runs of the make did not pass at the ECO level: at commit b1ccaf9
its ECO sign-off was killed by the out-of-memory killer, and that layout,
signed off later, failed parasitics on nine nets of the new registers, named
with raw brackets (mended in 64b156b); at commit b59cd3f the three sign-offs
side by side were killed again, so the make now runs the slice beside the
1.0 top and then the ECO alone. The run table, ``runs/runs.csv``, lists
them.

The RTL of release 1.1 is that of commit 1e6a237 with
``eco/rop_top_eco1.rtl.patch``, and its bench is that of release 1.0 with
``eco/rop_top_eco1.tb.patch``. The released ``rtl/`` and ``tb/`` stay as
they were, so ``make`` still builds the 1.0 layouts byte for byte.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - deliverable
     - where
   * - RTL and bench of release 1.0, and the ECO's patches to them
     - ``rtl/``, ``tb/``, ``model/``; ``eco/``, applied to a copy by
       ``make eco1-src``
   * - the ECO's layout scripts: the cone patch, its edits of the routed
       top, and the place, route and repair of the patch
     - ``scripts/eco_patch.py``, ``flow/rop_top_eco1/``, ``mk/eco.mk``, with
       the tool-specific parts in ``tools/``
   * - sign-off configurations: slice, 1.0 top, and the ECO with its frozen
       table and goals
     - ``signoff/``
   * - the interface with the window of an open fill, the plan, the design
       review with R25 to R30, and the integration notes
     - ``doc/``
   * - the ECO's run record
     - *ECO 1: fills open with their request*, in ``runs/``
   * - hand-off views of the 1.1 top and the 1.0 slice: GDS, LEF, Liberty at
       SS, TT and FF, netlist, SPEF, SDC of each mode, bump map and manifest
     - built by ``make handoff`` (``make eco1-handoff`` for release 1.1) into
       ``build/handoff/``; never committed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice (slice-signoff-10)
     - top (top-eco1-signoff-2)
   * - setup slack at SS, ``func`` and ``shift``
     - +35.7 ps, +8.92 ns
     - +37.7 ps, +162.5 ps
   * - hold slack at FF
     - +13.8 ps
     - +15.0 ps
   * - port skew and clock slew (sign-off)
     - 47.3 ps, 42.2 ps
     - 26.1 ps, 40.8 ps
   * - static drop, VDD and VSS
     - 0.776%, 0.672%
     - 1.678%, 1.633%
   * - power on the sustained workload, TT
     - 41.00 mW
     - 339.5 mW
   * - outline
     - 174.96 x 116.64 um
     - 792.288 x 284.580 um, as in release 1.0
   * - the ECO against the 1.0 top
     -
     - 154 cells added, 82 removed, none resized or moved, 354 nets rerouted; frozen and its seven goals pass
   * - flat timing of the whole block, ``func`` and ``shift``
     -
     - setup +26.6 ps and +143.1 ps, hold +15.0 ps in both; +27.4 ps on the
       ECO's path into ``u_slice_3`` (``check-flat-timing``)
   * - port-register skew (``check-skew``)
     - 22.9 ps
     - 21.9 ps
   * - SLVT share (``check-slvt``)
     - 10.4%
     - 8.5%
   * - idle power against the workload's, whole block (``check-idle-power``)
     -
     - 6.36%
   * - Liberty view against flat timing, worst arc at SS, TT and FF
       (``check-liberty``)
     - 1.18, 0.62, 0.53 ps
     - 2.58, 1.28, 1.41 ps

The bench holds 32.0 samples a clock on resident tiles and 5.27 on tiles
touched once (top-eco1-signoff-2), and ``+test=stray_window`` passes on the
patched RTL and on both netlists.

Not run, and open
-----------------

- Dynamic drop, current density and package resistance are not analysed.
- The SRAMs have typical views only, so their timing and power are
  estimates.
- No mode times capture (``test_mode`` high, ``scan_en`` low).
- Six of the top's pins lie outside the 60 um band around the spine that
  *Floorplan*, Top pins, asks for.
- Two slice mutants and one of the top's survive (*Coverage in the bench
  runs, and the mutant survivors*).
- ``+test=stray_window`` runs at one seed in sign-off, with an ideal L2;
  seeds 1 to 400 pass outside sign-off, but the seed only moves its rounds by
  a few clocks (*ECO 1: fills open with their request*, Not checked). The
  interface's rule that an L2 sends no second beat 0 to 8 under an open id
  cannot be tested against a conforming L2 (R26).
