Third recorded sign-off run of the top
======================================

This is the top's recorded run (``signoff run signoff/rop_top.toml -j 11
--record``) on commit 33fc547, with the top layout that the flow of that
commit built at four threads on the slice views of *Second recorded sign-off
run of the slice*, whose whole run stood beside it. The RTL is that of commit
1e6a237. It took 52 minutes::

   SIGNOFF OPEN rop_top (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

Three changes separate its layout from the second record's.

* The top's port registers sat in two bands about 30 ps apart, and the skew
  check read 31.8 ps from the mean against 30 ps. The clock stage now delays
  each clock driver whose port registers come more than 12 ps before their
  mean (54 drivers in two passes), and the check reads 22.5 ps.
* That moved the mean arrival about 20 ps later, and a run on that layout
  alone missed setup by 2.4 ps on a scan input into the far slice
  (``scan_in[33]`` to ``u_slice_7/scan_in[1]``), where the router read
  +6.6 ps. The top's ECO now repairs with 15 ps of setup margin, which took
  the router's figure to +10.9 ps and sign-off's to +0.27 ps.
* The drop check now feeds the grid from bumps on a 50 um grid per rail, and
  the M8 and M9 mesh went from 1.6 um on a 10.8 pitch to 2.0 um on 7.2 (see
  *Floorplan*).

.. list-table::
   :header-rows: 1

   * - figure
     - second record
     - this run
   * - setup slack, SS (ns)
     - +0.0006
     - +0.0003
   * - hold slack, FF (ns)
     - +0.0116
     - +0.0155
   * - port register skew, clk, SS (ns, at most 0.0556)
     - 0.0360
     - 0.0236
   * - clock slew at TT (ps, at most 60)
     - 34.5
     - 36.1
   * - placed cells at the top, cells in all levels
     - 62,562
     - 62,856, 246,796
   * - port register skew by the project check (ps, at most 30)
     - 31.8
     - 22.5
   * - top static drop by the project check, VDD and VSS (%, at most 2.0)
     - 1.24 and 1.39 (whole M9 straps as feeds)
     - 1.457 and 1.729 (bumps)

Excerpts::

   setup/func/SS: 0.000272 ns (at least 0), scan_in[34] to u_slice_7/scan_in[2]
   output_setup/func/SS: 0.088328 ns (at least 0), u_slice_6/scan_out[3] to scan_out[31]
   hold/func/SS: 0.043042 ns (at least 0), u_slice_6/ev_data[154] to u_spine_2.hold_beat[1][0][154]$_DFFE_PP_/D
   port_skew/func/SS/clk: 0.023617 ns (at most 0.05555), u_fill_arbiter.l2f_req_tile[2]$_DFFE_PP_/CLK at 0.9057, mean 0.8821; 0 of 1334 port registers over
   error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

Gate-level simulation, coverage (99.4% of lines and branches), mutants (100%
of all, 95% of control), equivalence, RTL comparison, crossings, grid,
macros, routing, DRC and LVS passed, and the level check passed on the
slice's record. Power and static drop stop on the locked SRAM power entries
as before, with the bump sources now listed in the configuration.

The scan inputs into the far slices hold the smallest margin of both levels,
a quarter of a picosecond at SS. In the table, the second record's skew was
read on its layout by the open timer, and its drop by the router's analysis
with default activity and the whole length of each M9 strap as a feed. This
run's project figures come from ``make checks`` on its layout, in the router.
