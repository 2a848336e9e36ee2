Sign-off of the top from a clean checkout
=========================================

This is the clean run: a fresh clone of commit b5ef5e2 with an empty build
folder and ``make signoff FLOW_THREADS=4 SIGNOFF_CORES=11 CHECK_THREADS=4
SIGNOFF_FLAGS=--record``. Make built the slice and its views, then the top,
ran the command on the slice (*Sign-off of the slice from a clean checkout*)
and on the top, both with ``--record``, and ended with ``make -k checks``. The
RTL is that of commit 1e6a237. The top's flow took about 5 minutes, its
sign-off 71, and the whole run 2 hours::

   SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Four changes separate this layout from that of *Third recorded sign-off run
of the top*:

* The scan inputs are timed in ``func`` against the shift period (*Timing
  budgets*, Top ports), so the scan path into the far slice no longer sets the
  top's setup margin. Repair no longer strings SLVT repeaters along it.
* Each bump is a 16 um pad on the M9 straps beneath it, and M6 is dense over
  the slices (*Static drop of the top grid*). The command judged the top's
  power and drop for the first time.
* The clock stage's port-register trim and the skew check share one query of
  the port registers.
* Both levels share one route stage; the slice came out unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - third record
     - this run
   * - setup slack, func, SS (ns)
     - 0 or more
     - +0.0003
     - +0.0716
   * - setup slack, shift, SS (ns)
     - 0 or more
     -
     - +0.2200
   * - hold slack, FF (ns)
     - 0 or more
     - +0.0155
     - +0.0151
   * - port register skew, clk, SS (ns)
     - 0.0556
     - 0.0236
     - 0.0274
   * - clock slew at TT (ps)
     - 60
     - 36.1
     - 44.4
   * - static drop VDD, VSS (%)
     - 2.0
     - not run
     - 1.726, 1.678
   * - workload power (mW)
     -
     - not run
     - 349.2
   * - die area (um2)
     - 225,500
     - 225,469
     - 225,469
   * - placed cells at the top, cells in all levels
     - 28,000 synthesized
     - 62,856, 246,796
     - 64,671, 246,796
   * - lines and branches covered (%)
     - 90
     - 99.4, 99.4
     - 99.4, 99.4
   * - mutants killed, all and control (%)
     - 85, 70
     - 100, 95
     - 100, 95

Excerpts::

   setup/func/SS: 0.071577 ns (at least 0), sx0_quad[135] to u_quad_port_0.entry_covered[1]$_DFFE_PP_/D
   setup/shift/SS: 0.22005 ns (at least 0), u_reg_port.address[6]$_DFFE_PP_/QN to u_reg_core.read_data[4]$_DFFE_PP_/D
   hold/func/FF: 0.015053 ns (at least 0), u_spine_2.hold_beat[1][0][9]$_DFFE_PP_/QN to u_spine_2.hold_beat[1][1][2]$_DFFE_PP_/SI
   port_skew/func/SS/clk: 0.0274 ns (at most 0.05555), u_spine_3.evict_out_data[226]$_DFFE_PP_/CLK at 0.9217, mean 0.8943; 0 of 1334 port registers over
   drop/VDD: 1.7256 % (at most 2), 12.1 mV at u_slice_2 (491.974, 58.73)
   drop/VSS: 1.6784 % (at most 2), 11.7 mV at u_slice_6 (491.614, 225.858)
   power: 349.2 mW on the run test=workload, mode func, corner TT
   levels: /var/cache/marettimo/cleanbuild/signoff/rop_slice/report.json says PASS

With the slice's own drop the rails read 2.50% (VDD) and 2.59% (VSS) of the
3% in all. The worst setup path in ``func`` is now a quad port input into
its first register.

Project checks
--------------

``make -k checks`` then ran every project check on the final views of this
run. All passed but one:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - utilization, cells, SLVT, kinds, scan, reset, gating
     - as in the README
     - met
   * - flat timing, func, SS setup and FF hold (ps)
     - +10.4, +15.1
     - 0 or more
   * - flat timing, shift, SS setup and FF hold (ps)
     - +196.8, +15.1
     - 0 or more
   * - idle power (%)
     - 5.81 (6.94 mW against 119.38 mW)
     - 15
   * - bump sources
     - equal to the layout's
     - equal
   * - port register skew, slice (ps)
     - 19.8
     - 30
   * - port register skew, top (ps)
     - **34.1**
     - 30

::

   skew: slow  clk       1337 port registers, insertion 868.8 ps (834.6 to 888.0), 34.1 ps from the mean
   FIGURE port_register_skew_ps_rop_top 34.1
   FAIL

Sign-off's own bound on the same registers passed (27.4 ps against 55.6).
The two differ in what they time: the check takes each register's arrival
midway between early and late, and sign-off its own arrival. The project's
30 ps is the check's, so the run did not close.

The early registers were the twelve ``u_spine_3.fill_out_data[92]`` to
``[103]`` behind one clock gate, 31 ps before the mean. The clock stage trims
the port-register clocks on placement estimates, and its second pass still
delayed 33 drivers, so the trim had not settled, and routing moved this
group back. Three changes were tried on this layout, each from the clock
stage on and each judged by the same check:

.. list-table::
   :header-rows: 1

   * - change
     - skew (ps)
     - finding
   * - four trim passes in the clock stage in place of two
     - 32.3
     - the early side closed, and registers of column 0's spine behind three
       gates came out 32 ps late
   * - a third pass on the routed wires in the ECO stage, window 15 ps
     - 32.8
     - it ran without wires: the router's extraction reaches timing only
       through a SPEF, so the pass saw a mean of 553 ps and delayed the wrong
       twelve drivers
   * - the same pass with the extraction read back as a SPEF
     - 18.7
     - two drivers delayed, setup +76.7 ps and hold +15.6 ps by the flow, no
       router marker

The last one is committed (2eaee6f). It was judged on the top's layout with
the skew check alone, and is not part of this run.
