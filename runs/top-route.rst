Top routed on the slice views
=============================

The top ran through every stage on the abstract and the three timing views
of the routed slice. The clock is the stock tree of the tree builder, not the
H-tree to four column taps that the clock plan describes. It balances the
top's own registers against the slices' clock pins, whose insertion delay it
takes from the slice's slow view (344 to 413 ps at SS). Its per-corner spread
and the flat timing across the hierarchy are still to be read.

Scan ports and the slices' scan outputs were the only paths that missed at
placement, and they missed by most. In ``func`` the scan ports keep their
400 ps budget, so a scan output of a column 3 slice crosses about 600 um of
spine to the west edge within 1,111 - 400 ps::

   Startpoint: u_slice_3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[16] (output port clocked by clk)
                           -322.93   slack (VIOLATED)

Repair on global routes and on extracted wires closed them with repeaters
along the spine.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns, SS)
     - hold WNS (ns, FF)
     - overflow
     - router markers
   * - placement
     - -0.323
     -
     - 0
     -
   * - clock tree and repair
     - -0.101
     - +0.005
     -
     -
   * - global route after repair
     - -0.083
     - +0.006
     - 0
     -
   * - routed, repaired on extracted wires
     - +0.030
     - +0.007
     - 0
     - 0

The stages took 1, 1, 19, 20, 53 and 123 s (floorplan to finish). Fill puts
about a million fillers in the spine and the end bands, which makes the DEF
195 MB and the GDS 242 MB. The final netlist leaves the fillers out.

Third run
---------

On the views of the slice with its P2 word registered per pair, the same
flow left the scan ports short at the end::

   Startpoint: scan_in[17] (input port clocked by clk)
   Endpoint: u_slice_3 (rising edge-triggered flip-flop clocked by clk)
    35.88    0.60  929.60 ^ u_spine_0.hold_beat[1][1][264]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                        400.00 1329.60 v input external delay
    24.72    1.81 1520.38 ^ u_slice_3/clk (rop_slice)
                        100.35 1593.72   library setup time
                               -50.56   slack (VIOLATED)

The input budget counts from the mean clock arrival at the top's registers,
which the stock tree puts near 930 ps at SS (latency 511 to 996 ps over all
sinks, fifteen levels of BUFx12 along the spine). The slice's own registers
take the clock at about 410 ps at its pin plus its 350 to 413 ps of
insertion, so the top's registers stand about 170 ps after the slices', and
every path from a top port into a slice loses that much. Rounds of repair
that go on for any gain did not move it.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns, SS)
     - setup TNS (ns)
     - hold WNS (ns, FF)
     - router markers
   * - second run (slice of the second slice record)
     - +0.030
     - 0
     - +0.007
     - 0
   * - third run (slice with the P2 word per pair)
     - -0.051
     - -0.342
     - +0.009
     - 0, and one wiring loop

All 20 failing endpoints are scan ports and slice scan pins of columns 2 and
3.

Fourth run: slice clock trim
----------------------------

Behind the stock tree, each slice clock pin now gets clock-tree buffers
(BUFx4) in front, placed at the pin, until the slice's registers (the pin's
arrival plus the view's insertion delay, 437 ps at SS) meet the mean arrival
at the top's own registers within 10 ps. The spine registers and the slice
registers then count from one arrival, as the clock plan wants of the
H-tree::

   clock: u_slice_0 gets 3 trim buffers, registers at 980.3 ps against a mean of 970.4 ps
   clock: u_slice_3 gets 2 trim buffers, registers at 965.1 ps against a mean of 970.4 ps
   clock: u_slice_7 gets 2 trim buffers, registers at 960.4 ps against a mean of 970.4 ps

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns, SS)
     - setup TNS (ns)
     - hold WNS (ns, FF)
     - router markers
   * - stock tree alone
     - -0.051
     - -0.342
     - +0.009
     - 0, and one wiring loop
   * - stock tree and slice clock trim (17 buffers)
     - +0.023
     - 0
     - +0.008
     - 0

The tree itself stays deep: about 970 ps to the top's registers at SS. The
H-tree of the plan would shorten it and the idle clock power with it.

Not run: sign-off of the top, flat timing of the top with its eight slices,
and the top's own skew and latency per corner. The top's figures count the
slices by their timing views, so paths inside a slice are left to the
slice's own reports.
