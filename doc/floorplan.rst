Floorplan
=========

The slice is laid out once and placed eight times in the top. Both floorplans
follow the data flow: the slice keeps its four colour banks on the south edge
as two facing pairs and brings every pin to the north edge, and the top turns
two rows of four slices towards a spine that carries the quad, fill and evict
buses from the west and east ends. Macros, pins and slices are found by query
(master name, wrapper hierarchy, slice number), so the scripts follow the
netlist. All sizes below are in microns.

Slice outline
-------------

The outline is sized from the netlist at every floorplan run. We take the area
of the standard cells with every flop counted as its scan twin (SDFH in place
of DFFHQN), add the macro area, and divide by the starting utilization of 54%.
The die is a 3:2 rectangle, long side north. The core is inset from the die by
0.216 west and east, 0.27 south and 0.54 north, so that no supply shape
touches the die edge and the north pins never meet a strap. The height is
rounded to 2.16 (eight rows and 45 M4 tracks) and the width to 0.432 (sites
and the M3, M4 and M5 tracks).

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - four ``fakeram_256x128`` (16.72 x 84)
     - 5,618
   * - ``fakeregfile_128x64`` (8.36 x 33.6)
     - 281
   * - ``fakeregfile_32x46`` (6.08 x 16.8)
     - 102
   * - ``fakeram7_64x28`` (14.63 x 6)
     - 88
   * - standard cells, 26,000 with scan flops (plan estimate)
     - 3,700
   * - core at 54%
     - 18,128

At the plan's estimate this gives a die of 165.456 x 110.16 and a core of
165.024 x 109.35 (54.2%). The cell area of the synthesized netlist replaces
the estimate, and the outline moves with it until the RTL is frozen. A trial
synthesis of the slice RTL had 4,661 um2 of cells with scan flops and gave a
die of 178.416 x 118.8.

Banks and channels
------------------

The banks stand upright on the south edge of the core. Banks 0 and 2 hold the
pixels with ``x[0] = 0`` and form the west pair, banks 1 and 3 the east pair.
The SRAM pins are all on the left edge on M4, so the west bank of each pair is
mirrored (MY) and the east bank is upright (R0). The pins of both banks then
open onto the channel between them, which holds the port registers (address,
enables and write word) of both banks. The outer banks are flush with the west
and east core edges, so no short rows are left beside them. The banks stand
0.018 above the core edge, where their pins fall on the M4 tracks.

The channel width comes from the wires that must leave it northwards, since
M2 and M4 are closed by the banks on both sides and every east-west wire of
the pair runs through the band:

* the pair's registered read word (P2) to the centre: 128;
* the P7 write word from the centre: 128;
* fill words from the fill buffer above: 128;
* addresses, enables and the mask traffic: about 30.

That is about 410 wires on M3 and M5, which give 48.6 tracks per micron. We
plan them at half the tracks, which leaves the other half to the port
registers, the hold buffers that the SRAM inputs will need and the straps, so
the channel needs 410 / (48.6 x 0.5) = 17. We keep 21.6 (50 width steps),
which the read mux of the first RTL needed (540 wires) and the trial
placement below confirmed.
Between the 1.08 macro halos that leaves 19.44 of rows. Each channel row has a
tap at both ends, so the tap distance rule holds in it. A trial placement with
15.12 channels overflowed at the channel mouths (about 200 gcell edges short
of tracks, all at the top of the channels), and one with 21.6 and the mouth
keep-out below had none.

Routing band
------------

The strip above each inner bank (banks 2 and 1), from the top of the bank to
the top of the core and 1.08 wider than the bank on each side, is the only
east-west passage over the banks below M5. It is a hard placement blockage
with no rows, so it holds no cells, taps or RAMs, and M1 to M4 are free there.
Its foot is widened over the mouth of the pair channel for 12 above the bank
tops, where the channel's wires turn into the band.

At the plan's outline the band is 25 high, which gives about 520 M4 and 690
M2 tracks against about 540 wires of one pair. On the trial slice (34 high)
608 and 612 nets crossed the two bands by global routing, against 1,650 M2 and
M4 tracks each.

Two pairs of M4 supply bars cross each band (see `Power grid`_). The rows
under them are left out over the full core width in strips of 1.08, so the
bars meet no rails.

Centre and north strip
----------------------

The centre, between the inner banks, holds the blend lanes, the decompressor
and the recompressor. The mask RAM (``fakeregfile_128x64``) stands on the
south edge on the centre line, upright. The tag RAM (``fakeram7_64x28``,
mirrored) and the queue RAM (``fakeregfile_32x46``, upright) sit either side
of the centre line, 10.8 apart with their pins facing each other, and 5.4
below the top of the core, so that the quad input registers lie between them
and the pins. The fill and evict engines have no fence. They are drawn to
their pins, above the outer banks and beside the channel mouths.

Slice pins
----------

Every pin is on the north edge on M5, at least three tracks (0.144) apart. The
groups run west to east in the order of the units below them.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - place
   * - west data
     - ``fd_data[127:0]`` and ``ev_data[127:0]``, bit by bit
     - centred on the west channel
   * - fill control
     - ``fq_*``, ``fd_valid``, ``fd_line``, ``fd_beat``
     - between the west data and the centre
   * - quad, west half
     - ``bs_*``, ``ctl_*``, ``qd_valid``, ``qd_quad[87:0]``
     - west of the centre line
   * - clock
     - ``clk``
     - on the centre line
   * - quad, east half
     - ``qd_quad[175:88]``, ``sts_*``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - east of the centre line
   * - evict control
     - ``ev_valid``, ``ev_tile``, ``ev_beat``, ``ev_credit``, ``ev_done``
     - between the centre and the east data
   * - east data
     - ``fd_data[255:128]`` and ``ev_data[255:128]``, bit by bit
     - centred on the east channel

The halves of each beat stay with their pair (``x[0] = 0`` in the low half),
so no data bit crosses the band to reach its bank. Mask words arrive in the low
64 bits of each half and go to the centre. The clock pin on the centre line
keeps its place in the mirrored row of the top.

Every pin but ``clk`` has a buffer of its own, placed beside the pin before the second
placement and held there as it is, with the net between them. No buffer stands more than
12 from its pin, so the top's cells see one short wire and one buffer at each slice pin,
as the slice's timing view assumes (*Hand-off views*, Liberty views against flat
timing).

Scan
----

Every plain flop is replaced by its scan twin after the floorplan, under the
same name. After a first global placement the flops are cut into four vertical
stripes of equal count, and each chain runs south through the west half of
its stripe and back north through the east half, so that both ends lie near
the north pins. The chains are balanced to one flop and are placed again once
stitched. SDFH has only a QN output, so each flop inverts the chain.

Top outline
-----------

Slice ``n`` stands in column ``n % 4`` from the west and row ``n / 4``. Row 0
is upright below the spine and row 1 is mirrored about the x axis above it, so
both rows turn their pin edge to the spine. The top outline follows from the
slice abstract:

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - slice channel
     - 10.368
     - routing and the supply grid only, at most 12
   * - end band
     - 30.24
     - quad-port, register-port and L2 registers, distributor, arbiters
   * - spine
     - 50.22
     - about 1,100 horizontal signals
   * - core inset
     - 0.432 west and east, 0.54 south and north
     - supply shapes off the die edge, slices on the M5 pitch
   * - die
     - 754.272 x 271.62
     - at the plan's slice outline

The spine carries the two quad buses east (354), the fill beat west (about
270), the evict beat and fill requests east through the merge (about 320),
the blend-state broadcast (38) and the per-slice credits, wake, commands and
status (about 80), about 1,100 signals in all. M4 and M6 give 36.5 tracks per
micron, and we plan them at 60% to leave room for the M6 straps, the spine
registers' pin access and the detailed router, so the spine needs
1,100 / (36.5 x 0.6) = 50 of height. M2 serves the spine's own cells. A trial
placement of the top from a trial synthesis of its RTL and the abstract of
the trial slice (die 806.112 x 288.9) had at most 1,170 nets crossing the
spine at any column, against 3,225 M2, M4 and M6 tracks, and no global
routing overflow.

The rows in the channels between slices would be under 14 wide and get no
taps, so the channels are left without rows and carry wires only. The top's
cells sit in the spine and the end bands.

Top pins
--------

The quad ports (``sx0_*``, ``sx1_*``), the register port (``rp_*``), the
resets, ``reg_clk``, ``test_mode`` and the scan ports are on the west edge,
the L2 channels (``l2f_*``, ``l2e_*``) on the east edge, all on M4 and M6,
four tracks apart and within 60 of the spine. ``clk`` enters on the west edge
on the centre line of the spine, where the clock trunk starts.

The top's own four chains are stitched as in the slice, but cut by height, so
that each chain runs east from the west edge and back. Synchronizer stages
stay out of the chains. The register port's ``reg_clk`` flops start chain 0,
and a lockup latch that is open while ``reg_clk`` is low passes it on to the
``clk`` flops.

Power grid
----------

The slice has M1 and M2 rails on the rows and M5 straps, which are its supply
pins.

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - rails, 0.018
     - rails, 0.018, in the spine and end bands
   * - M4
     - two bar pairs across the bands, 0.12
     - none
   * - M5
     - straps 0.12, VDD and VSS 0.36 apart, pitch 10.8 (supply pins)
     - straps 0.12, pitch 10.8, outside the slices
   * - M6
     - none
     - straps 0.288, pitch 10.8, outside the slices, and 0.288 at a pitch of
       1.152 over the slices
   * - M7
     - none
     - straps 0.544, pitch 10.8, over the whole die
   * - M8, M9
     - none
     - mesh 2.0, pitch 7.2 (supply pins under the bumps)

The SRAMs carry their supply as M4 stripes across their width. The slice M5
straps that cross an SRAM drop onto those stripes, and the straps over the
inner banks reach the rest of the grid through the band bars. In the top, the
M6 straps drop onto the slice M5 pins with V5 wherever they cross. The V6 cuts
are spaced at 0.078 and the V8 cuts at 0.114, since the default spacing breaks
the via rules of those layers.

Over the slices the top routes almost nothing on M6 (3 mm of its 213 mm in
the routed layout), so M6 is dense there: straps of the two nets alternate
every 0.576. A V5 must span the M6 strap's width, so a crossing with a 0.12
slice pin holds two cuts whatever the strap's width, and the crossings have
to be many. Sign-off's drop analysis joins each slice pin's current at the
pin's mid-height (58.19 above the slice's lower edge, 58.45 in the mirrored
row), so the straps are placed to put a crossing of each net within 0.42 of
it. The slices' grid keeps the placement halo at its sides and none above and
below, so that the core M5 straps still reach the rails of the rows that
border the slices.

Supply bumps
------------

The package feeds the top through bumps on a 50 grid for each supply, VDD at
(25, 25) and VSS at (50, 50) plus multiples of 50 (96 and 75 bumps). Each bump
lands on a square pad of 16, which joins every M9 strap of its net beneath it
(two or three at the 7.2 pitch) along the pad's whole height.
``scripts/bump_grid.py`` writes the pads into sign-off's power sources
(``signoff/rop_top.sources.toml``) as points every 2 along each such strap.

The static drop is shared as 1.0% for the slice from its M5 pins and 2.0% for
the top from the bumps, both of the typical supply (0.7 V) at which sign-off
analyses it. In the slice, a rail runs at most 5.4 from a strap of its own
supply. Sign-off read 0.78% (VDD) and 0.67% (VSS) on the routed slice of
release 1.0 (slice-signoff-8).

Checks
------

A script holds every placed layout and the flow's settings to these rules. It
fails on any miss:

* slice outline 3:2 within 1%, and utilization (cells and macros over the
  core) within 3 points of 54%;
* macros in R0 or MY in the slice and slices in R0 or MX in the top, all
  fixed;
* bank order MY, R0, MY, R0 from the west, each channel at its set width, and
  the outer banks flush with the core;
* no cell in the routing bands;
* every slice pin on the north edge on M5, every top pin on its edge at or
  below M7;
* supply shapes at or below M5 in the slice;
* signal and clock layers at or below M5 in the slice and M7 in the top;
* slice channels at most 12 and the spine at its set height;
* four chains from ``scan_in`` to ``scan_out`` that differ by at most one
  flop, with every scan flop in a chain and no plain flop left but the
  synchronizer stages.
