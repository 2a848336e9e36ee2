Marettimo-ROP interface
=======================

Marettimo-ROP is the 4x MSAA color backend of one quarter of the GPU. It takes
quads from shader export on two ports, blends every covered sample into a
render-target tile held in one of eight slices, and exchanges compressed tiles
with the L2 over a fill channel and an evict channel. A register port on its own
clock changes the blend-state table and runs flush and invalidate.

This note gives what is seen at the ports and registers, with the arithmetic of
the blend, so that a testbench and a reference model can be written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - content
   * - ``clk``
     - in
     - core clock, 1.111 ns (900 MHz) in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - core reset, active low, sampled by ``clk``
   * - ``reg_clk``
     - in
     - register-port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - register-port reset, active low, sampled by ``reg_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - scan shift enable and test mode, both low in functional mode
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - scan chains: ``[3:0]`` the top's own, ``[4n+7:4n+4]`` those of slice ``n``

Both clocks must run while a reset is asserted. The minimum lengths are:

* ``rst_n`` low for at least 24 ``clk`` cycles. This covers the two-flop
  synchronizer, one register per spine column, the slice reset register and the
  slice clock-entry gate, which opens under reset.
* ``reg_rst_n`` low for at least 4 ``reg_clk`` cycles. This covers its
  synchronizer in ``reg_clk`` and the copy synchronized into ``clk``.

A core reset alone:

* clears every slice (all lines invalid, no pixel in flight), the blend-state
  table to its reset value, the quad credits and both L2 credit counters;
* drops quads in flight; a quad that was accepted before the reset is lost;
* drives ``sx0_ready`` and ``sx1_ready`` low no later than the third rising
  edge of ``clk`` that samples ``rst_n`` low, and keeps them low until every
  slice has cleared its 64 tags and returned its quad credits, which takes at
  most 100 ``clk`` cycles after ``rst_n`` rises, and then while a table write
  or command that waited through the reset runs;
* drives ``l2f_link_up`` and ``l2e_link_up`` low (see the L2 channels);
* leaves a register access in progress waiting. It is carried out exactly once
  after the core leaves reset, and ``rp_ack`` follows. A table write whose
  ``rp_req`` is still high when ``rst_n`` falls, acknowledged or not, is applied
  to the table after the reset, and the requests that follow wait until it is.
  A table write whose ``rp_req`` has fallen may be lost with the rest of the
  table;
* may leave a tile whose write-back it cut with some beats new and some old in
  the L2.

A register-port reset alone:

* resets the ``reg_clk`` side of the port and the ``clk`` side of the handshake,
  which is reset by a synchronized copy of ``reg_rst_n``;
* drops an access in progress. A write whose table update has not started is
  not applied. A table write or command whose drain has started completes in the
  core, without an acknowledge. Until ``STATUS[1]`` reads 0 again, a read of
  that entry returns the old or the new value, and a later table write or
  command waits for it;
* leaves quads, pixels, lines and the L2 channels untouched.

No port accepts a transfer while the logic behind it is in reset: the quad ports
hold ready low, the fill channel ignores beats while ``l2f_link_up`` is low, and no
register request is honored while either side of the handshake is in reset.

Quad ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - content
   * - ``sx0_valid``, ``sx1_valid``
     - in
     - 1
     - quad valid
   * - ``sx0_ready``, ``sx1_ready``
     - out
     - 1
     - the port takes a quad at this edge, driven from a register
   * - ``sx0_quad``, ``sx1_quad``
     - in
     - 176
     - the quad, below

A quad is transferred at a rising edge of ``clk`` where valid and ready are both
high. Valid must not depend on ready. The quad word is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[32i+31:32i]``
     - color of pixel ``i`` (``i`` = 0 to 3), premultiplied RGBA8: R in ``[7:0]``,
       G in ``[15:8]``, B in ``[23:16]``, A in ``[31:24]``
   * - ``[128+4i+3:128+4i]``
     - coverage of pixel ``i``, one bit a sample
   * - ``[157:144]``
     - quad x (``qx``)
   * - ``[171:158]``
     - quad y (``qy``)
   * - ``[175:172]``
     - blend-state index

Pixel ``i`` of a quad lies at ``x = {qx, i[0]}``, ``y = {qy, i[1]}``. Its tile is
``tile_x = x[15:2]`` and ``tile_y = y[15:2]``, of which the low 13 bits form the
tile address ``{tile_y[12:0], tile_x[12:0]}``. Its place in the tile is
``p = {y[1:0], x[1:0]}``. A quad goes to slice ``{tile_y[0], tile_x[1:0]}``.
Its line in that slice is ``{tile_y[3:1], tile_x[4:2]}``, so any window of
32 x 16 tiles fits in the block.

Order. Quads are blended in the order in which they were accepted. Between two
quads accepted at the same edge, ``sx0`` comes first. Two fragments to one pixel
therefore blend in this order, whichever ports they came on. A quad with no
covered sample is accepted and discarded.

L2 channels
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - content
   * - ``l2f_req_valid``
     - out
     - 1
     - fill request, one clock per request
   * - ``l2f_req_tile``
     - out
     - 26
     - tile address ``{tile_y[12:0], tile_x[12:0]}``
   * - ``l2f_req_id``
     - out
     - 9
     - ``{slice[2:0], line[5:0]}``, returned with the response
   * - ``l2f_req_credit``
     - in
     - 1
     - returns one request credit
   * - ``l2f_rsp_valid``
     - in
     - 1
     - fill beat, never refused
   * - ``l2f_rsp_id``, ``l2f_rsp_beat``, ``l2f_rsp_data``
     - in
     - 9, 4, 256
     - the request's id, the beat number, the beat
   * - ``l2e_valid``
     - out
     - 1
     - evict beat
   * - ``l2e_tile``, ``l2e_beat``, ``l2e_data``
     - out
     - 26, 4, 256
     - tile address, beat number, beat
   * - ``l2e_credit``
     - in
     - 1
     - returns one evict beat credit
   * - ``l2f_link_up``, ``l2e_link_up``
     - out
     - 1
     - the channel's east end is out of reset

Tile format. A tile travels as nine beats. Beat ``b`` = 0 to 7 holds the pixel
words of ``p = 2b`` in ``[127:0]`` and ``p = 2b+1`` in ``[255:128]``. Beat 8
holds mask word 0 (pixels 0 to 7) in ``[63:0]`` and mask word 1 (pixels 8 to 15)
in ``[191:128]``; its other bits are zero when sent and ignored when received.
Pixel ``p`` has the byte ``[8(p mod 8)+7 : 8(p mod 8)]`` of its mask word. A
pixel word holds four RGBA8 colors, color ``k`` in ``[32k+31:32k]``, and a mask
byte holds the color index of sample ``s`` in bits ``[2s+1:2s]``.

Credits. The block starts with 8 request credits and 16 evict beat credits. It
sends a request or a beat only while it holds a credit, and the L2 returns one
credit per ``l2f_req_credit`` or ``l2e_credit`` pulse. The L2 returns an evict
beat's credit once the beat is written where every later fill request sees it,
not before, and without waiting for later beats or requests. It returns evict
credits in the order in which the beats were sent.

Fill. The L2 answers each request with nine beats, in beat order, under the
request's id. Beats of different responses may interleave, and responses may
come in any order and after any delay. Each slice has at most one fill open. A
beat whose id names no open fill is dropped and counted in
``DROPPED_FILL_BEATS``. A beat numbered 9 to 15 under the id of an open fill
is ignored and not counted.

Open fills. Clocks are counted at the ports: clock ``n`` is the clock period
that ends at a rising edge of ``clk``, at which the block and the L2 sample
what stands on the pins in it. A fill opens with its request. If
``l2f_req_valid`` is high in clock ``n``, the L2 samples the request at the
edge that ends clock ``n``, and the fill under its id is open for the beats
that stand on the pins (``l2f_rsp_valid`` high) in clock ``n+1`` and every
later clock, up to and including clock ``m``, the clock of the beat 8 that
the block takes under that id. The earliest legal beat of a response is
therefore in clock ``n+1``. Under the id of a slice whose request is waiting
at the east end or stands on ``l2f_req_valid``, a beat:

.. list-table::
   :header-rows: 1

   * - beat on the pins in clock
     - beat numbered 0 to 8
     - beat numbered 9 to 15
   * - ``n`` or earlier (request waiting, or on ``l2f_req_valid``)
     - dropped and counted
     - dropped and counted
   * - ``n+1`` to ``m``
     - taken (beat 8 in clock ``m`` closes the fill)
     - ignored, not counted
   * - ``m+1`` or later, until the next request's clock ``n+1``
     - dropped and counted
     - dropped and counted

A beat of the same slice under another line, or while the slice has no
request, names no open fill and is dropped and counted in every clock. Only a
taken beat 8 closes a fill, so no beat before clock ``n+1`` can close it.
From clock ``n+1`` to ``m`` every beat numbered 0 to 8 under the fill's id is
taken as a beat of its response, so the L2 must send no other such beat under
that id in those clocks: a second beat 8 there would close the fill before its
own beats arrive. While
``l2f_link_up`` is low the beats are ignored, as *Link* says, and no request
is sent. A core reset clears a request that is waiting at the east end with
the rest of the block, so its fill never opens. Requests of different slices go out
at most one a clock, and each fill's clocks count from its own request.

Evict. A tile is written back as beats 0 to 8 in order, each carrying the tile
address. Beats of different tiles may interleave. A slice that evicts a tile
sends the fill request for the line's new tile only after every evict beat that
it has sent has its credit back, so a fill never overtakes the write-back of the
same tile.

Link. ``l2f_link_up`` and ``l2e_link_up`` fall no later than the third rising
edge of ``clk`` that samples ``rst_n`` low, and rise three edges after the
synchronized core reset ends at the east end. While a link is low the block
ignores ``l2f_rsp_valid``, ``l2f_req_credit`` and ``l2e_credit``, and the L2 must
drop its pending responses and the credits that it owes. The L2 must have
stopped sending and dropped what it owes before the link rises, so nothing is
in flight in either direction when it does. When a link rises, both sides
restart at the reset credit counts.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - content
   * - ``rp_req``
     - in
     - 1
     - request, four-phase
   * - ``rp_write``
     - in
     - 1
     - write when high
   * - ``rp_addr``
     - in
     - 12
     - byte address, bits ``[1:0]`` ignored
   * - ``rp_wdata``
     - in
     - 32
     - write data
   * - ``rp_ack``
     - out
     - 1
     - acknowledge, driven from a ``reg_clk`` register
   * - ``rp_rdata``
     - out
     - 32
     - read data, valid while ``rp_ack`` is high

The requester raises ``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata``
set up, and holds all four until ``rp_ack`` rises. It then lowers ``rp_req`` and
waits for ``rp_ack`` to fall before the next request. All four inputs are
sampled by ``reg_clk``, and the address and data are taken into ``reg_clk``
registers one cycle before the request is passed on to ``clk``, so they may
arrive up to the input delay after the edge at which ``rp_req`` rises.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - read
     - 0x524F5031
   * - 0x004
     - ``STATUS``
     - read
     - [0] busy (a quad held at the top or any slice not idle), [1] a command
       or table write running, [2] ``l2f_link_up``, [3] ``l2e_link_up``,
       [31:4] zero
   * - 0x008
     - ``COMMAND``
     - write
     - [0] flush, [1] invalidate; both set runs flush then invalidate. A write
       of 0 is acknowledged without a drain. Bits [31:2] ignored. Reads 0.
   * - 0x00C
     - ``DROPPED_FILL_BEATS``
     - read
     - fill beats dropped since the core reset, 16 bits, saturating
   * - 0x100 + 8e
     - ``BLEND_STATE0[e]``
     - read, write
     - entry ``e`` = 0 to 15, word 0
   * - 0x104 + 8e
     - ``BLEND_STATE1[e]``
     - read, write
     - entry ``e``, word 1: constant color, RGBA8

Other addresses read 0 and ignore writes, and are acknowledged. Writes to
``ID``, ``STATUS`` and ``DROPPED_FILL_BEATS`` are ignored and acknowledged.

A write to ``BLEND_STATE0`` or ``BLEND_STATE1`` closes both quad ports, waits
until no quad is held at the top and every slice is idle with all its quad
credits returned, writes the entry and every slice's copy, reopens the ports and
then acknowledges. Quads accepted before the ports close blend with the old
value. The ports reopen only once every copy is written, so quads accepted
after they reopen, and every quad accepted after the acknowledge, blend with
the new one. A write to ``COMMAND`` runs
the same drain, then the command in every slice, and acknowledges when every
slice has finished. The ports stay closed until every slice has finished, so
the command covers the quads accepted before they close. They reopen before
``rp_ack`` rises, and quads accepted from then on are not covered. A flush
writes back every dirty line and marks it clean, and it finishes only once the
credit of every beat that it sent is back. An invalidate marks every line
invalid and drops dirty data. Reads are answered without a drain. At the clock
periods of functional mode, with ``reg_rst_n`` high for at least three
``reg_clk`` cycles before ``rp_req`` rises, a read, a write of 0 to
``COMMAND`` and a write to any address other than ``COMMAND`` and the
blend-state table raise ``rp_ack`` within eight ``reg_clk`` cycles of
``rp_req`` rising, unless a core reset, or a table write written again after
one, holds them.

.. list-table:: Blend-state word 0
   :header-rows: 1

   * - bits
     - field
     - reset
   * - [0]
     - blend enable
     - 0
   * - [4:1]
     - source color factor
     - 0
   * - [8:5]
     - destination color factor
     - 0
   * - [12:9]
     - source alpha factor
     - 0
   * - [16:13]
     - destination alpha factor
     - 0
   * - [20:17]
     - color equation
     - 0
   * - [24:21]
     - alpha equation
     - 0
   * - [28:25]
     - write mask: R, G, B, A from bit 25
     - 0xF
   * - [31:29]
     - zero
     - 0

Word 1 resets to 0. Bits [31:29] of word 0 are written as zero.

Blend
-----

Each covered sample of a pixel is blended with the stored color of that sample.
Colors are premultiplied RGBA8. The source ``S`` is the pixel's color, the
destination ``D`` is the color that the sample's index selects in the pixel
word, and ``K`` is the entry's constant color. All arithmetic is on integers.

The product of two 8-bit values is rounded as ``m(a, b) = (t + ((t >> 8))) >> 8``
with ``t = a*b + 128``, which equals ``round(a*b/255)`` for every pair. ``sat(x)``
clamps ``x`` to 0 to 255 and ``pos(x)`` is ``max(x, 0)``.

With blend disabled, the result is ``S``. With blend enabled and a color
equation below 8, each channel ``c`` of R, G, B uses the color factors and the
color equation, and A uses the alpha factors and the alpha equation:

.. list-table:: Factors
   :header-rows: 1

   * - code
     - factor
     - value for R, G, B
     - value for A
   * - 0
     - zero
     - 0
     - 0
   * - 1
     - one
     - 255
     - 255
   * - 2
     - source color
     - ``S.c``
     - ``S.a``
   * - 3
     - one minus source color
     - ``255 - S.c``
     - ``255 - S.a``
   * - 4
     - destination color
     - ``D.c``
     - ``D.a``
   * - 5
     - one minus destination color
     - ``255 - D.c``
     - ``255 - D.a``
   * - 6
     - source alpha
     - ``S.a``
     - ``S.a``
   * - 7
     - one minus source alpha
     - ``255 - S.a``
     - ``255 - S.a``
   * - 8
     - destination alpha
     - ``D.a``
     - ``D.a``
   * - 9
     - one minus destination alpha
     - ``255 - D.a``
     - ``255 - D.a``
   * - 10
     - constant color
     - ``K.c``
     - ``K.a``
   * - 11
     - one minus constant color
     - ``255 - K.c``
     - ``255 - K.a``
   * - 12
     - constant alpha
     - ``K.a``
     - ``K.a``
   * - 13
     - one minus constant alpha
     - ``255 - K.a``
     - ``255 - K.a``
   * - 14
     - source alpha saturate
     - ``min(S.a, 255 - D.a)``
     - 255
   * - 15
     - reserved, as zero
     - 0
     - 0

With ``s = m(S.c, F_src)`` and ``d = m(D.c, F_dst)``:

.. list-table:: Standard equations
   :header-rows: 1

   * - code
     - equation
     - result
   * - 0
     - add
     - ``sat(s + d)``
   * - 1
     - subtract
     - ``sat(s - d)``
   * - 2
     - reverse subtract
     - ``sat(d - s)``
   * - 3
     - min
     - ``min(S.c, D.c)``, factors unused
   * - 4
     - max
     - ``max(S.c, D.c)``, factors unused
   * - 5 to 7
     - reserved, as add
     - ``sat(s + d)``

An alpha equation of 8 or above, under a color equation below 8, acts as add.

A color equation of 8 or above selects an advanced equation for R, G and B, and
A becomes ``sat(S.a + D.a - m(S.a, D.a))``. Factors and the alpha equation are
then unused. With ``X = m(S.c, 255 - D.a) + m(D.c, 255 - S.a)``,
``P = m(S.c, D.c)`` and ``Q = m(S.a, D.a) - 2*m(pos(D.a - D.c), pos(S.a - S.c))``:

.. list-table:: Advanced equations, per channel c of R, G, B
   :header-rows: 1

   * - code
     - equation
     - result
   * - 8
     - multiply
     - ``sat(P + X)``
   * - 9
     - screen
     - ``sat(S.c + D.c - P)``
   * - 10
     - overlay
     - ``sat(2*P + X)`` if ``2*D.c <= D.a``, else ``sat(Q + X)``
   * - 11
     - darken
     - ``sat(min(m(S.c, D.a), m(D.c, S.a)) + X)``
   * - 12
     - lighten
     - ``sat(max(m(S.c, D.a), m(D.c, S.a)) + X)``
   * - 13
     - hard light
     - ``sat(2*P + X)`` if ``2*S.c <= S.a``, else ``sat(Q + X)``
   * - 14
     - difference
     - ``sat(S.c + D.c - 2*min(m(S.c, D.a), m(D.c, S.a)))``
   * - 15
     - exclusion
     - ``sat(S.c + D.c - 2*P)``

Each intermediate sum is computed at full width, and only the final value is
clamped. The write mask then keeps ``D.c`` for every channel whose mask bit is
0, with blending enabled or disabled. The result replaces the sample's color. Samples that are not covered keep
their color.

Compression. After the blend, the pixel is written in canonical form: sample 0
takes index 0, and each later sample takes the index of the first earlier sample
with an equal color, or else the next unused index. Unused color slots are
written as zero. A pixel that no covered sample touches is not written, so a
pixel word from the L2 keeps its own encoding until a fragment touches it.
Mask bytes and pixel words of a tile never touched since its fill are evicted as
they were filled.
