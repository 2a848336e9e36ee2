Marettimo-ROP integration
=========================

Marettimo-ROP is the 4x MSAA color backend of one quarter of the GPU, built on
ASAP7 for 900 MHz, and the GPU places four of these blocks. Each block
(``rop_top``) holds eight placements of the hardened slice ``rop_slice``, with
56 SRAM macros in all, and around them the quad ports, the distributor, the
spine, the L2 arbiters and the register port. These notes give what the GPU
needs to place, feed and time the block. The ports, registers and protocols
are fixed in *Marettimo-ROP interface*, and we do not repeat them here.

Release 1.1
-----------

Release 1.1 is an ECO on the final layout of release 1.0 that makes a fill
open only with its request (*Marettimo-ROP interface*, Open fills). A beat
that stands on the pins in the request's own clock or earlier, under the id
of a request that is waiting for an L2 request credit or standing on
``l2f_req_valid``, is now dropped and counted in ``DROPPED_FILL_BEATS``, and
a stray beat 8 there no longer closes the fill. An L2 that answers no
earlier than the clock after it samples the request, as the interface asks,
sees the same block as in release 1.0.

* Ports, pins, pin order, outline and the power grid are those of release
  1.0, which the ECO's sign-off holds in its frozen table. The bump map is
  unchanged.
* The clock tree is that of release 1.0 with four new registers on a leaf
  net of the east end. The top's chain from ``scan_in[3]`` to
  ``scan_out[3]`` holds them and is 2,858 flops long, four more than in
  release 1.0.
* The top's GDS, netlist, SPEF, LEF, Liberty views and SDCs are those of the
  ECO, and the slice's are those of release 1.0. The ECO adds loads only
  at the east end, and the budgets of *Port budgets* hold.

Outline and pins
----------------

The block is 792.288 x 284.580 um (225,469 um2, top-signoff-6). The outline is
frozen, and sign-off caps the die area at 225,500 um2. The slices stand in two
rows of four, the upper row mirrored, on either side of a west-east spine
whose centre line lies 142.29 um above the south edge. The quad ports, the
register port, both clocks, both resets and the test ports are on the west
edge, and the L2 channels are on the east edge, all on M4 and M6 (*Floorplan*,
Top pins). The north and south edges carry no pins. The supplies come in from
above on M9 (see Supply).

In the layout of top-signoff-6 the west pins lie between 115.4 and
173.8 um above the south edge and the east pins between 109.0 and 174.5 um.
Six pins stand apart, ``scan_in[2:0]`` and ``rp_addr[1:0]`` near 227 um and
``scan_in[3]`` at 57.3 um. Only ``clk`` is fixed, at 142.284 um on M4. The
router places every other pin, so its position and its layer can change from
one layout to the next, and the abstract of the hand-off gives each pin as
placed (*Hand-off views*, Abstract of the top). The layers below are those of
the layout of top-signoff-6, and the budgets are those of the top's
SDC of each mode.

.. list-table::
   :header-rows: 1

   * - interface
     - port
     - dir
     - bits
     - edge
     - layer
     - clock
     - func (ps)
     - shift (ps)
   * - quad ports
     - ``sx0_valid``, ``sx0_quad``, ``sx1_valid``, ``sx1_quad``
     - in
     - 1, 176
     - west
     - M4, M6
     - ``clk``
     - 400
     - 400
   * -
     - ``sx0_ready``, ``sx1_ready``
     - out
     - 1
     - west
     - M4, M6
     - ``clk``
     - 400
     - 400
   * - L2 fill channel
     - ``l2f_req_valid``, ``l2f_req_tile``, ``l2f_req_id``, ``l2f_link_up``
     - out
     - 1, 26, 9, 1
     - east
     - M4, M6
     - ``clk``
     - 450
     - 450
   * -
     - ``l2f_req_credit``, ``l2f_rsp_valid``, ``l2f_rsp_id``,
       ``l2f_rsp_beat``, ``l2f_rsp_data``
     - in
     - 1, 1, 9, 4, 256
     - east
     - M4, M6
     - ``clk``
     - 450
     - 450
   * - L2 evict channel
     - ``l2e_valid``, ``l2e_tile``, ``l2e_beat``, ``l2e_data``,
       ``l2e_link_up``
     - out
     - 1, 26, 4, 256, 1
     - east
     - M4, M6
     - ``clk``
     - 450
     - 450
   * -
     - ``l2e_credit``
     - in
     - 1
     - east
     - M4
     - ``clk``
     - 450
     - 450
   * - register port
     - ``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``
     - in
     - 1, 1, 12, 32
     - west
     - M4, M6
     - ``reg_clk``
     - 4000
     - 4000
   * -
     - ``rp_ack``, ``rp_rdata``
     - out
     - 1, 32
     - west
     - M4, M6
     - ``reg_clk``
     - 4000
     - 4000
   * - clocks
     - ``clk``
     - in
     - 1
     - west
     - M4
     -
     - period 1111
     - period 10000
   * -
     - ``reg_clk``
     - in
     - 1
     - west
     - M6
     -
     - period 10000
     - period 10000
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - in
     - 1
     - west
     - M4
     - none
     - at most 1111 inside, no hold
     - at most 10000 inside, no hold
   * - test ports
     - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - M4, M6
     - none
     - held at 0
     - held at 1
   * -
     - ``scan_in[0]``
     - in
     - 1
     - west
     - M6
     - ``reg_clk``
     - 400, setup over ten periods
     - 400
   * -
     - ``scan_in[35:1]``
     - in
     - 35
     - west
     - M4, M6
     - ``clk``
     - 400, setup over ten periods
     - 400
   * -
     - ``scan_out[35:0]``
     - out
     - 36
     - west
     - M4, M6
     - ``clk``
     - 400
     - 400
   * - supplies
     - ``VDD``, ``VSS``
     - inout
     -
     - top face
     - M9
     -
     -
     -

Metal over the block
--------------------

The block takes every metal layer over its whole outline. Sign-off holds its
signals to M7 and its supply to M9. The supply grid has rails on M1 and M2 in
the top's rows, straps on M5 outside the slices, M6 straps that are dense over
the slices (the two nets alternate every 0.576 um there), M7 straps over the
whole die and a mesh on M8 and M9 (*Floorplan*, Power grid).

Nothing from M1 to M9 is left to the GPU inside the outline, and the top's
abstract blocks every metal and cut layer up to M9 over it. GPU signals must
route around the block, and only the bumps land on it, above M9. The GPU's
own M8 and M9 grid stops at the block's edge. The block's mesh is fed by its
own bumps, and its drop figures assume no other feed.

Supply
------

``VDD`` and ``VSS`` have no pins on the edges. The block's supply pins are the
M9 straps of its mesh, 110 for each net, 2.0 um wide and running the height
of the die. M8 runs east-west and M9 north-south, each 2.0 um wide at a
pitch of 7.2 um for each net, so straps of the two nets alternate every 3.6 um
(top-signoff-6).

The package feeds each net from bumps on a 50 um grid. In block coordinates
``VDD`` bumps stand at (25, 25) and ``VSS`` bumps at (50, 50), each plus
multiples of 50 um, which gives 96 and 75 bumps. Every bump lands on a 16 um
square pad that joins the two or three M9 straps of its net beneath it over
the pad's whole height (*Floorplan*, Supply bumps). Sign-off feeds the grid at
these pads and nowhere else. The GPU's bump map must put each block's bumps
at these points, with the block placed in R0. Another orientation moves the
pads against the straps, and then the bump sources must be written again and
the drop analysed again.

Static drop is at most 3% of 0.63 V (18.9 mV) per rail, counted from the
bumps, and the drops of the two levels add. The slice has 1.0% (6.3 mV) from
its M5 supply pins and the top 2.0% (12.6 mV) from the bumps to those pins.
The package and the bumps themselves lie outside this budget. Sign-off states
the drop as a share of the 0.7 V typical supply at which it analyses, so its
limits of 1.0% and 2.0% stand for 7 mV and 14 mV. We give the figures in mV
against the shares of 0.63 V, with sign-off's percentage beside them.

.. list-table::
   :header-rows: 1

   * - level and grid
     - share
     - VDD
     - VSS
     - source
   * - slice, from its M5 pins
     - 6.3 mV
     - 5.43 mV (0.776%)
     - 4.70 mV (0.672%)
     - slice-signoff-8
   * - top, from the bumps to the slice pins
     - 12.6 mV
     - 11.7 mV (1.678%)
     - 11.4 mV (1.633%)
     - top-signoff-6

The two levels add to 17.1 mV on ``VDD`` and 16.1 mV on ``VSS`` against
18.9 mV. Sign-off's power step gives 339.5 mW for the block on the sustained
workload, with each slice at the 41.00 mW of slice-signoff-8 (top-signoff-6).

Clocks
------

``clk`` runs at 1.111 ns (900 MHz) in functional mode and at 10 ns in scan
shift. ``reg_clk`` runs at 10 ns (100 MHz) in both modes and is asynchronous to
``clk``. Both enter on the west edge, ``clk`` on the spine's centre line where
the trunk starts. Every flop is rising-edge. On ``reg_clk`` are only the
register port's pin registers, its acknowledge synchronizer, its read-data
capture and its own reset synchronizer.

The top's tree is balanced at its port registers, and every port budget counts
from the mean clock arrival at those registers. The GPU's tree should
therefore treat each block's ``clk`` and ``reg_clk`` pins as sinks with the
insertion delay below, so that the registers on the GPU's side of a port are
balanced against the block's port registers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``reg_clk``
     - source
   * - mean arrival at the port registers, SS
     - 834.7 ps
     - 131.9 ps
     - top-signoff-6
   * - the same, TT and FF
     - 606.4 and 475.2 ps
     - 92.1 and 70.1 ps
     - top-signoff-6
   * - largest distance of a port register from that mean, SS
     - 26.2 ps
     - 8.9 ps
     - top-signoff-6
   * - slice's own tree behind its clock pin, SS
     - 332 ps
     -
     - slice-signoff-8

The project's skew check, which takes each arrival midway between early and
late, reads 21.9 ps on the same layout against its own 30 ps.

Port budgets
------------

The budgets in the pin table are the specification's (*Timing budgets*, Top
ports). An input delay is the time after the edge at the block's port
registers by which the GPU must have the signal at the pin. An output delay is
the part of the period that the GPU's side of the path may use. Every minimum
delay is 0. Both modes were closed with a ``BUFx4_ASAP7_75t_R`` driving every
input and 10 fF on every output, with 27 ps of setup and 8 ps of hold
uncertainty and a 5% derate, at SS (0.63 V, 100 C) for setup and FF for hold.

The ``shift`` mode keeps the functional figures against the 10 ns period. Two
things differ between the modes.

* In ``func`` the scan inputs are timed for setup against ten core periods,
  the shift period, with hold at the launch edge. With ``scan_en`` low no
  register reads them.
* ``rst_n`` and ``reg_rst_n`` are bounded from the pin to one core period in
  ``func`` and to one shift period in ``shift``, with no hold check. Neither
  has an input delay, since both are asynchronous at the pin.

Resets
------

Both resets are asynchronous at the pins and enter through two-flop
synchronizers in the clock of the flops that they reset. Both clocks must run
while either reset is asserted. The lengths come from *Marettimo-ROP
interface*, Clocks and resets, and the edges after release from *Marettimo-ROP
plan*, Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - low for at least
     - seen at the ports
   * - ``rst_n``
     - 24 ``clk`` cycles
     - ``sx0_ready``, ``sx1_ready`` and both links fall by the third ``clk``
       edge that samples it low. After release the links rise at the tenth
       edge and the quad ports open within 100 cycles (84 to 85 by the RTL),
       or later while a table write or command that waited through the
       reset runs (*Marettimo-ROP plan*, Resets).
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - an access in progress is dropped without ``rp_ack``

At power-up we expect this sequence:

#. Hold ``scan_en`` and ``test_mode`` low and both resets low, and start both
   clocks.
#. Release each reset once it has been low for its minimum with both clocks
   running. The order does not matter.
#. Send quads once ``sx0_ready`` and ``sx1_ready`` are high and L2 traffic once
   the links are up. The register port answers once both resets are
   released.

While a link is low the block ignores fill beats and L2 credits. The L2 must
drop its pending responses and the credits it owes, have nothing in flight
when the link rises, and start again at 8 request credits and 16 evict beat
credits. A core reset that cuts a write-back can leave that tile in the L2
with some beats new and some old. Where the L2's copy matters, stop the quads
and run a flush before the reset.

Register port
-------------

The register port is the block's only clock crossing. At the pins every
``rp_*`` signal belongs to ``reg_clk`` alone, and the GPU needs no relation
between ``reg_clk`` and ``clk``. The requester raises ``rp_req`` with
``rp_write``, ``rp_addr`` and ``rp_wdata`` set, holds all four until ``rp_ack``
rises, then lowers ``rp_req`` and waits for ``rp_ack`` to fall. The address and
data may arrive up to the input delay after the edge at which ``rp_req`` rises,
since they are taken one ``reg_clk`` cycle before the request moves on.
``rp_rdata`` is valid while ``rp_ack`` is high.

Inside the block the request, the acknowledge and a copy of ``reg_rst_n`` cross
through two-flop synchronizers. The address, write data and read data stay in
registers while the handshake crosses and are sampled only behind the
synchronized request or acknowledge. Each direction is bounded to one ``clk``
period (1111 ps) without a hold check. No clock group is declared, so the bound
stays timed. A chip-level run that reads the block flat must keep it, and a
clock group between ``clk`` and ``reg_clk`` in the GPU's constraints would
drop it.

Reads are answered without a drain, in the time that *Marettimo-ROP
interface*, Register port, gives. A write to the blend-state table or to
``COMMAND`` closes both quad ports and drains the block before it is carried
out, so quads stall for its length. On an idle block with no dirty line a flush
or an invalidate is acknowledged within 200 ``clk`` cycles plus six
``reg_clk`` cycles of ``rp_req`` rising (*Marettimo-ROP plan*, Top level).

Throughput
----------

A block sustains 32 samples (eight pixels) a clock, and the four blocks give
115.2 G samples/s at 900 MHz (*Marettimo-ROP plan*, Throughput). Full rate
needs all of the following:

* full quads on both ports in every clock,
* traffic spread over all eight slices. A quad goes to slice
  ``{tile_y[0], tile_x[1:0]}``, so any 4x2 block of tiles touches every slice
  once,
* pixels whose covered samples touch one stored color. A pixel of k colors
  holds its slice for k clocks,
* tiles that are already resident.

Each port serves its quads in order, so a slice that waits holds back the
quads behind it on that port.

New tiles are bounded by the fill channel, which carries one beat a clock. A
fill is nine beats, so the block takes at most one new tile every nine clocks,
about 1.8 pixels or 7.1 samples a clock for tiles that are touched once. Each
slice keeps one miss open, a fill takes the L2's latency plus about 25 clocks
from the miss to its last write, and a dirty victim must have the credits of
all its evict beats back before the fill request goes out. The L2's latency
and the time it takes to return credits therefore lower this rate directly.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
     - source
   * - samples a clock, resident tiles (``+test=workload``)
     - 31.95 or more
     - 32.0
     - top-signoff-6
   * - samples a clock, tiles touched once (``+test=newtiles``, traffic in
       *Marettimo-ROP plan*, Throughput)
     - bound of about 7.1
     - 5.27
     - top-signoff-6

The L2 must return evict credits as *Marettimo-ROP interface*, Credits, asks.
The block hands each returned credit to the slice at the head of its send
order, so credits out of order would be given to the wrong slice.

Test mode and scan
------------------

In ``shift`` both ``scan_en`` and ``test_mode`` are high, and the chains shift
at 10 ns (100 MHz). ``test_mode`` opens every clock gate and takes each flop's
reset straight from ``rst_n`` or ``reg_rst_n``, past the synchronizers and
reset registers, so the tester holds both resets steady while it shifts. The
synchronizer stages are plain flops outside the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in``, ``scan_out``
     - flops each
     - lockup latches
   * - top
     - ``[3:0]``
     - 2,853 or 2,854
     - one, in chain 0
   * - slice ``n`` (0 to 7)
     - ``[4n+7:4n+4]``
     - 2,238 or 2,239
     - none

Chain lengths, the lockup latch and the 12 synchronizer flops of the top are
those of top-signoff-6. Chain 0 starts with the
register port's 78 ``reg_clk`` flops, then passes the lockup latch, which is
open while ``reg_clk`` is low, into ``clk`` flops. For this reason
``scan_in[0]`` is timed on ``reg_clk``. Drive both clocks from one 10 ns shift
clock, as the scan check does. A full load of the longest chain takes
28.5 us. Every scan flop inverts (``SDFH`` has ``QN``
only), so a chain returns its pattern inverted when it holds an odd number of
inversions. All 36 chains shift a pattern unchanged on the views of
top-signoff-6 (``check-scan``).

Known weaknesses and open items
-------------------------------

* Release 1.0 opens a fill at the east end when its request arrives there,
  not when the request is sent. With the request waiting for an L2 request
  credit, a stray beat 8 under its id closes the fill, the real beats are
  then dropped and counted, and the block hangs: the slice stays in its miss,
  the quad ports stall and ``rp_ack`` never rises for a later table write or
  command. Strays numbered 0 to 7 in that window enter the slice uncounted,
  and strays numbered 9 to 15 are ignored instead of counted. An L2 that sends
  no beat under an id before it has sampled that id's request never meets it.
  Release 1.1 mends it (see *Release 1.1*).
* Sign-off judges the drop as a share of 0.7 V, not of 0.63 V. In mV both
  levels stay inside their shares of 0.63 V, and the margin in all is 1.8 mV
  on ``VDD`` and 2.8 mV on ``VSS``.
* Only the static drop from the bumps inward is analysed. The package and
  dynamic drop are not.
* No mode times capture (``test_mode`` high, ``scan_en`` low), and the scan
  check covers shift alone.
* The SRAMs have a typical view only, with a 10% derate at every corner, so
  slack on SRAM paths and SRAM power are estimates. The mask RAM is assumed to
  keep the unwritten bytes of a word that is read and written in one clock,
  which the kit's views do not state (*Marettimo-ROP design review*, R20).
* A register reset that overlaps a core reset can lose a table write that was
  already acknowledged (*Marettimo-ROP design review*, R19). Write the blend
  state again after such a pair of resets.
* Tiles touched once reach 5.27 of the 7.1 samples a clock that the fill
  channel allows. The share of each cause has not been measured, and the
  fragment queue does not hide fill latency.
* Pin positions other than ``clk`` are placed by the router, and six pins lie
  outside the band of 60 um around the spine that *Floorplan*, Top pins, asks
  for.
* Three mutants survive. Slice mutants 3 and 27 are argued equivalent at the
  slice's pins, and top mutant 97 changes fill beats numbered above 8, which
  no port shows.
