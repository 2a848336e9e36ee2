Second recorded sign-off run of the top
=======================================

This is the top's recorded run (``signoff run signoff/rop_top.toml -j 12
--record``) on commit 1711be4. The top layout is the one that the committed
flow built at four threads on the slice views of *Second recorded sign-off run
of the slice*, whose whole run stood beside it. The RTL is that of commit
1e6a237. It took about 50 minutes::

   SIGNOFF OPEN rop_top (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

Gate-level simulation now passes from every start (three random starts and
all ones, on the synthesized and the final netlist), since the bench holds the
design's assertions off until the first core reset has been released. The
level check passes on the slice's record. Power and static drop still stop on
the locked SRAM power entries, as in the first run, and their rows start with
``tool:``.

.. list-table::
   :header-rows: 1

   * - figure
     - first record
     - this run
   * - setup slack, SS (ns)
     - +0.0509
     - +0.0006
   * - hold slack, FF (ns)
     - +0.0136
     - +0.0116
   * - port register skew, clk, SS (ns, at most 0.0556)
     -
     - 0.0360
   * - clock slew at TT (ps, at most 60)
     -
     - 34.5
   * - synthesized cells, placed cells
     - 22,743, 62,421
     - 22,758, 62,562
   * - DRC violations, router violations
     - 0, 0
     - 0, 0

The worst setup path is a scan input's budget into a far slice, in the
functional mode::

   setup/func/SS: 0.000599 ns (at least 0), scan_in[16] to u_slice_3/scan_in[0]
   hold/func/SS: 0.039812 ns (at least 0), sx0_quad[16] to u_quad_port_0.entry_quad[1][16]$_DFFE_PP_/D
   port_skew/func/SS/clk: 0.036011 ns (at most 0.05555), u_spine_3.fill_out_data[62]$_DFFE_PP_/CLK at 0.8451, mean 0.8811; 0 of 1334 port registers over
   levels: rop_slice: build/signoff/rop_slice/report.json says PASS
   error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

Coverage 99.4% of lines and branches, mutants 100% of all and 95% of control
(survivor 97, beats numbered above 8, as before), equivalence with the
synthesized netlist and the RTL (11,427 registers), crossings, structure,
grid, macros, routing, DRC and LVS passed. The 0.6 ps on the scan input is
the smallest margin of both levels.
