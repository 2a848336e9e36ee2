Marettimo-ROP release 1.0
=========================

Release 1.0 is the layout that one ``make signoff`` built from a fresh clone
of commit c6460c9 with an empty build folder, at four layout threads. Its
sign-off runs were slice-signoff-8 and top-signoff-6, made with ``signoff run
--record``, and ``signoff run --release`` then passed at both levels on the
same layouts with nothing pending. The RTL is that of commit 1e6a237
(*Marettimo-ROP plan*, RTL freeze).

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - deliverable
     - where
   * - RTL, one module per file, and the SRAM, clock-gate and synchronizer
       wrappers
     - ``rtl/``, SRAM models in ``model/macros/``
   * - testbenches, the reference model and the protocol models
     - ``tb/``, ``model/``; inputs of the project checks in ``tests/``
   * - constraints for ``func`` and ``shift`` at both levels
     - ``constraints/``
   * - synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and ECO scripts
     - ``flow/``, ``mk/``, ``scripts/`` and the ``Makefile``, with the
       tool-specific parts in ``tools/``
   * - sign-off configuration and the locked limits
     - ``signoff/``
   * - the plan, interface, floorplan, timing budgets, project checks, cell
       list, hand-off views and integration notes
     - ``doc/``
   * - records of the runs that decided something
     - ``runs/``, figures in ``runs/runs.csv`` and ``runs/signoff.csv``
   * - hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF,
       netlist, SPEF, SDC of each mode, bump map and manifest
     - built by ``make handoff`` into ``build/handoff/`` (*Hand-off views*);
       never committed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
     - run
   * - setup slack at SS, ``func`` and ``shift``
     - +35.7 ps, +8.92 ns
     - +50.2 ps, +162.5 ps
     - slice-signoff-8, top-signoff-6
   * - hold slack at FF
     - +13.8 ps
     - +15.0 ps
     - slice-signoff-8, top-signoff-6
   * - port skew and clock slew (sign-off)
     - 47.3 ps, 42.2 ps
     - 26.2 ps, 40.8 ps
     - slice-signoff-8, top-signoff-6
   * - static drop, VDD and VSS
     - 0.776%, 0.672%
     - 1.678%, 1.633%
     - slice-signoff-8, top-signoff-6
   * - power on the sustained workload, TT
     - 41.00 mW
     - 339.5 mW
     - slice-signoff-8, top-signoff-6
   * - outline
     - 174.96 x 116.64 um
     - 792.288 x 284.580 um
     - slice-signoff-8, top-signoff-6
   * - cells, synthesized and placed
     - 28,013 and 36,935
     - 22,786 and 58,730
     - slice-signoff-8, top-signoff-6
   * - flat timing of the whole block, ``func`` and ``shift``
     -
     - setup +26.6 ps and +143.1 ps, hold +15.0 ps in both
     - ``check-flat-timing``
   * - port-register skew (project check)
     - 22.9 ps
     - 21.9 ps
     - ``check-skew``
   * - SLVT share
     - 10.4%
     - 8.5%
     - ``check-slvt``
   * - idle power against the workload's, whole block
     -
     - 6.36%
     - ``check-idle-power``
   * - Liberty view against flat timing, worst arc at SS, TT and FF
     - 1.18, 0.62, 0.53 ps
     - 2.58, 1.28, 1.41 ps
     - ``check-liberty``

The bench holds 32.0 samples a clock on resident tiles and 5.27 on tiles
touched once (top-signoff-6).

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
