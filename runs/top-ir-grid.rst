Static drop of the top grid
===========================

With the corrected limits, sign-off judged the top's power and static drop for
the first time. We ran ``signoff run signoff/rop_top.toml --only
levels,power,ir -j 4`` on the layout of *Third recorded sign-off run of the
top* (commit 33fc547), with the slice record of that run beside it. Power
passed, with every slice at the 42.16 mW of its own run and 348.98 mW in all.
The drop did not::

   FAIL  ir           0 of 2 items passed, 945 s
         fail drop/VDD: 6.9921 % (at most 2), 48.9 mV at u_slice_6 (491.974, 225.849)
         fail drop/VSS: 6.9886 % (at most 2), 48.9 mV at u_slice_6 (491.614, 225.858)

The project's own check had read 1.457% and 1.729% on the same layout. The
run records of the top had also noted that OpenROAD's grid analysis read 20 to
42 mV at the slices where the router's analysis read 3 to 9 mV.

Why the two analyses differ
---------------------------

Sign-off's drop step is a Tcl script for OpenROAD, which it writes into
``ir/NET.tcl``: it sets the kit's resistances (M5 0.463 ohm a square, V5 11.8
ohm a cut), each instance's power, and the sources as 2 um squares on M9. We
ran that same script in the router, with only the database read from the DEF
and the router's name for the power command. Same grid, same sources, same
powers and resistances::

   openroad  Worstcase IR drop: 4.89e-02 V   Percentage drop  : 6.99 %   Number of resistors: 2213644
   router    Worstcase IR drop: 1.16e-02 V   Percentage drop  : 1.65 %   Number of resistors: 688333

So the difference lies in how the two solvers model the grid, and the current
files show where. A slice's VDD pins are 18 straps of 0.12 um on M5, each
116 um long, and the top's M6 straps cross them every 10.8 um. OpenROAD joins
each pin's whole current (3.3 mA) at one node at the pin's mid-height, and the
current runs along the strap to the two nearest crossings. In the mirrored
upper row these lie 4.8 and 6.0 um away::

   M5,486.9550,225.8480,M5,486.9550,230.6160,1.832e-03
   M5,486.9550,219.8160,M5,486.9550,225.8480,1.531e-03
   M5,486.9550,230.6160,M6,486.9550,230.6160,1.626e-03

The router spreads the same current over every crossing of the pin, about
0.31 mA at each, and almost nothing flows along the strap::

   M5,486.9550,219.8160,M6,486.9550,219.8160,3.204e-04
   M5,486.9550,230.6160,M6,486.9550,230.6160,3.136e-04
   M5,486.9550,219.8160,M5,486.9550,230.6160,2.596e-06

With 3.9 ohm a micron on the 0.12 um strap, OpenROAD's model puts about
35 mV into the slice's own pins in the upper row and 11 mV in the lower row,
where the nearest crossing is 0.9 um from the mid-height. That is the factor
of five. In the layout the slice's current enters its pins along their whole
length, so the router's model is the nearer one, but sign-off's figure is the
one that counts, and its model is the one the grid has to satisfy.

Where the drop lies
-------------------

We took the sign-off script and took away one group of resistances at a time
(set to 1e-4 ohm), on the same layout, VDD:

.. list-table::
   :header-rows: 1

   * - sources and resistances
     - drop
   * - sign-off's sources, one 2 um square for each bump
     - 6.99%
   * - each bump as a 16 um pad on the M9 straps beneath it
     - 6.31%
   * - pads, M8, M9 and their vias without resistance
     - 6.10%
   * - pads, M7 to M9 and V6 up without resistance
     - 5.89%
   * - pads, M6 to M9 and V5 up without resistance
     - 4.91%

The slice pins' own M5 carried three quarters of the drop, and nothing above
M6 could mend that. A V5 must span the width of its M6 strap, so a crossing
with a 0.12 um pin holds two cuts however wide the strap is. The cure had to
be more crossings, and one near each pin's mid-height.

Attempts
--------

Each was judged with sign-off's own script, with the grid rebuilt in the
same session from the candidate power-grid commands, on the same placed and
routed layout:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - finding
   * - as built, one source point a bump
     - 6.99%
     - 6.99%
     - slice pins' M5
   * - 16 um pads
     - 6.31%
     - 6.37%
     - slice pins' M5
   * - pads, and the core M6 at a pitch of 5.4, placed to cross near the pins'
       mid-height in both rows
     - 2.57%
     - 4.18%
     - the new M6 offset left the bottom rail of the spine's first row without
       a strap (29 mV there)
   * - pads, the core M6 as built, and M6 over the slices in the slices' own
       grid, the two nets alternating every 0.576 and crossing within 0.42 um
       of the mid-height
     - 1.73%
     - 13.39%
     - the slices' grid halo cut the core M5 straps short of the rails that
       border the slices (94 mV on one of them)
   * - as above, with M7 at a pitch of 5.4 over the slices as well
     - 1.23%
     - 13.39%
     - same rail fault
   * - as above without the M7 straps, and no halo in the slices' grid
     - 1.73%
     - 1.68%
     - none

The last grid went into the flow. With no halo at all, the router left 176
cut-spacing markers on V6, all on the one core M7 strap that straddles the
east edge of the two eastmost slices, where the slices' grid and the core
grid each dropped vias onto it 2 nm apart. With the placement halo kept at
the slices' sides and none above and below, the flow's layout routed with no
marker.

Sign-off on that layout
-----------------------

We rebuilt the top with this grid and ran the whole sign-off on it, with the
slice of the second slice record beside it (a check run, not recorded)::

   PASS  grid         7 of 7 items passed, 696 s
   PASS  drc          3 of 3 items passed, 2278 s
   PASS  ir           2 of 2 items passed, 3420 s
         note: static, with ideal supplies: VDD at the 1944 points of power.sources; VSS at the 1485 points of power.sources

   VDD  Worstcase IR drop: 1.21e-02 V   Percentage drop  : 1.73 %
   VSS  Worstcase IR drop: 1.17e-02 V   Percentage drop  : 1.68 %

.. list-table::
   :header-rows: 1

   * - figure
     - grid of the third top record
     - this grid
   * - sign-off drop, VDD and VSS (%, at most 2.0)
     - 6.99 and 6.99
     - 1.73 and 1.68
   * - with the slice's own drop, VDD and VSS (%, at most 3.0)
     - 7.77 and 7.90
     - 2.51 and 2.59

The same run failed ``crossings``: the scan inputs then had a false setup
path in ``func``, and sign-off took them for asynchronous inputs into the
slices. The constraints now time them against the shift period with a
multicycle path instead, and ``crossings`` passed on that alone
(``--only crossings``). Current density, package resistance and dynamic drop
were not analysed.

The clean run of commit b5ef5e2, with the multicycle paths, read 1.726%
(VDD) and 1.678% (VSS) on its own layout (*Sign-off of the top from a clean
checkout*).
