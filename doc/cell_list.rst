Cell list
=========

Both levels are built from the ASAP7 7.5-track standard cells in three
threshold flavours, RVT, LVT and SLVT, whose masters end in ``_R``, ``_L`` and
``_SL``. We use a subset of them, the approved list. No step of the flow may
place a cell outside it, and the cell audit checks every netlist of both levels
against it.

Deriving the list
-----------------

``scripts/cell_list.tcl`` writes the list at build time from the libraries
installed with the flow (``$FLOW_HOME/platforms/asap7``), so nothing is kept
by hand and the list follows the installed kit. It reads the NLDM Liberty
files of the AO, INVBUF, OA, SEQ and SIMPLE groups in each flavour at the SS,
TT and FF corners. From each cell it takes the kind (flop, latch, clock gate or
combinational), the edge on which it captures, its pins and the drive in its
name. The multi-bit flops, which have no GDS in the kit, and the
SRAM-threshold flavour are not read.

The script only removes cells. It reads 606 and removes 172 under the rules of
the requirements:

.. list-table::
   :header-rows: 1

   * - rule
     - masters removed
     - cells
   * - drive below x0.5
     - every ``xp33``, ``xp25`` and ``xp2`` cell
     - 105
   * - three three-input terms
     - ``AO333``, ``OA333`` (``AOI333`` and ``OAI333`` exist only as
       ``xp33`` and fall under the drive rule)
     - 12
   * - flops that capture on the falling edge
     - ``DFFLQN``, ``DFFLQ``, ``SDFL``
     - 24
   * - latches that capture on the falling edge
     - ``DHL``, which is transparent high and closes as the clock falls
     - 9
   * - sequential cells in SLVT
     - SLVT flops, ``DLL`` latches and ``ICG`` clock gates
     - 22

The rules are applied in this order and each cell is counted under the first
that removes it. That leaves 434 approved cells: 152 RVT, 152 LVT and 130
SLVT. An approved cell that lacks a view at any of the three corners makes the
script fail.

Two lists narrow the approved one for particular steps:

* Synthesis may not use scan flops, which scan insertion swaps in after the
  floorplan, nor a flop that has no scan twin (``DFFASRHQNx1`` with its set
  and reset, ``DFFHQx4`` with its ``Q`` output). That bars 12 more cells in
  synthesis. The router marks every cell off the approved list dont_use.
* The clock tree is built from RVT and LVT buffers and inverters of drive x2
  and up, 60 cells. SLVT is left out of the clock, as it is for flops and
  clock gates, and so are the ``HB`` delay cells, which are kept for hold
  repair.

Taps, fillers and decaps have a LEF view and no Liberty, so they are not on
the approved list. They are listed apart (30 masters) and the audit passes
them by name. The macros, the four SRAM masters and ``rop_slice`` at the top,
are passed by name as well.

The script writes these files into ``build/cells/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``approved.txt``
     - the approved list
   * - ``dont_use.txt``
     - the removed cells
   * - ``synth_dont_use.txt``
     - the removed cells and those barred in synthesis
   * - ``clock_tree.txt``
     - the cells the tree builder may use
   * - ``physical.txt``
     - taps, fillers and decaps
   * - ``removed.tsv``
     - every removed cell with its flavour, scope and reason

Audit
-----

``scripts/cell_audit.tcl`` reads three netlists of each level and its final
layout:

.. list-table::
   :header-rows: 1

   * - file
     - written
   * - ``build/LEVEL/synth/LEVEL.v``
     - by synthesis
   * - ``build/LEVEL/place.v``
     - by the place stage, after scan insertion, global placement, stitching
       and the first repair
   * - ``build/LEVEL/final/LEVEL.v``
     - by the finish stage, with the clock tree, the hold buffers and every
       later repair
   * - ``build/LEVEL/final/LEVEL.def``
     - by the finish stage, with the fillers

Each netlist is counted by master with its levels of hierarchy multiplied out.
At the top the slice counts as a macro, since its cells belong to the slice's
own audit. ``make check-cells-LEVEL`` runs the audit on all four files and
``make check-slvt-LEVEL`` on the final netlist.

For every file the audit prints a table of cells by family and flavour, on
lines that begin with ``cells: by type``. The family comes from the stem of
the master name:

.. list-table::
   :header-rows: 1

   * - family
     - masters
   * - flop
     - ``DFF``
   * - scan flop
     - ``SDF``
   * - latch
     - ``DLL``, ``DHL``
   * - clock gate
     - ``ICG``
   * - buffer
     - ``BUF``, ``HB``
   * - inverter
     - ``INV``, ``CKINVDC``
   * - logic gate
     - every other kit cell
   * - tie
     - ``TIEHI``, ``TIELO``
   * - tap
     - ``TAPCELL``
   * - filler
     - ``FILLER``, ``DECAP``
   * - macro
     - the SRAM masters and ``rop_slice``

A master that is neither a kit cell nor a macro goes on a row of its own,
``other``, and is off the list. Below each table the audit gives the
flavours of the standard cells without taps, fillers and macros, the SLVT share
of these, and the number of instances off the approved list.

The verdicts are those of the project checks (*Project checks*, Cell list
and SLVT share):

* ``cells_off_list_LEVEL``, the instances off the approved list over all four
  files, must be 0.
* ``clock_cells_off_list_LEVEL``, the buffers and inverters that drive a clock
  net of the final DEF and are not on ``clock_tree.txt``, must be 0.
* ``slvt_share_pct_LEVEL``, the SLVT share of the final netlist, must be at
  most 35%.

The shares of the synthesized and placed netlists are printed but not judged,
because repair adds SLVT cells up to the end of the flow.

Results
-------

The figures below are from the final views of the clean run of commit
c6460c9 (sign-off runs slice-signoff-8 and top-signoff-6).

Cells by family:

.. list-table::
   :header-rows: 1

   * - family
     - slice, synthesized
     - slice, placed
     - slice, final
     - top, synthesized
     - top, placed
     - top, final
   * - flop
     - 8,953
     - 0
     - 0
     - 11,426
     - 12
     - 12
   * - scan flop
     - 0
     - 8,953
     - 8,953
     - 0
     - 11,414
     - 11,414
   * - latch
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
   * - clock gate
     - 672
     - 672
     - 676
     - 966
     - 966
     - 966
   * - buffer
     - 4
     - 2,507
     - 7,543
     - 20
     - 13,482
     - 35,940
   * - inverter
     - 5,204
     - 6,166
     - 6,276
     - 3,610
     - 3,610
     - 3,631
   * - logic gate
     - 13,178
     - 13,178
     - 13,426
     - 6,763
     - 6,763
     - 6,763
   * - tie
     - 2
     - 61
     - 61
     - 1
     - 3
     - 3
   * - tap
     - 0
     - 2,990
     - 2,990
     - 0
     - 7,556
     - 7,556
   * - macro
     - 7
     - 7
     - 7
     - 8
     - 8
     - 8
   * - all
     - 28,020
     - 34,534
     - 39,932
     - 22,794
     - 43,815
     - 66,294

Cells by flavour, without taps, fillers and macros:

.. list-table::
   :header-rows: 1

   * - netlist
     - RVT
     - LVT
     - SLVT
     - SLVT share
     - off the list
   * - slice, synthesized
     - 23,754
     - 4,259
     - 0
     - 0.0%
     - 0
   * - slice, placed
     - 24,074
     - 4,817
     - 2,646
     - 8.4%
     - 0
   * - slice, final
     - 27,815
     - 5,266
     - 3,854
     - 10.4%
     - 0
   * - top, synthesized
     - 22,283
     - 503
     - 0
     - 0.0%
     - 0
   * - top, placed
     - 34,236
     - 795
     - 1,220
     - 3.4%
     - 0
   * - top, final
     - 47,659
     - 6,077
     - 4,994
     - 8.5%
     - 0

The final DEF of each level holds the same cells as its final netlist, and
the fillers besides: 160,183 in the slice and 1,487,956 at the top. Its clock
nets are driven by 308 buffers and inverters in the slice and 420 at the top,
all on the clock-tree list. Every figure passes:
``cells_off_list`` and ``clock_cells_off_list`` are 0 at both levels, and
``slvt_share_pct`` is 10.4 in the slice and 8.5 at the top.

A few things stand out in the tables:

* Scan insertion swaps every flop of the slice. At the top, 12 flops stay
  plain (the two stages of six reset, request and acknowledge synchronizers),
  and one ``DLLx1`` lockup latch is added where a chain passes from the
  ``reg_clk`` flops to the ``clk`` flops.
* Buffers make most of the growth. At the top they go from 20 to 35,940 in
  the final netlist, of which 23,087 are ``BUF`` cells and 12,853 ``HB``
  delay cells.
* No SLVT cell leaves synthesis, which reads RVT and LVT only. The SLVT cells
  come in with repair, in the place stage and after it.
* Most clock gates are LVT in the final netlists (597 of 676 in the slice,
  905 of 966 at the top), where synthesis and placement left them all RVT.
