Marettimo-ROP plan
==================

Marettimo-ROP is the 4x MSAA color backend of one quarter of the GPU. The top
level ``rop_top`` takes quads from shader export on two ports, hands each quad
to one of eight placements of the hardened slice ``rop_slice`` by its tile, and
exchanges compressed tiles with the L2. Each slice keeps 64 tiles of 4x4 pixels
in its own SRAMs and blends one pixel per clock through a read-modify-write
pipeline. What is seen at the ports and registers, and the blend arithmetic,
are fixed in *Marettimo-ROP interface* and are not repeated here.

Throughput
----------

We size the block from the fill-rate target.

* A slice blends one pixel, four samples, per clock. The GPU carries four
  blocks of eight slices, and 32 slices at 900 MHz give 115.2 G samples/s
  against the 115 G target.
* Per block that is 32 samples, or eight pixels, per clock. The two quad ports
  carry four pixels each. Ports and slices are matched, with no slack on
  either side.
* A pixel whose covered samples touch k of its stored colors holds the lanes
  for ceil(k/L) clocks. L was planned at 2 and was set after the trial
  synthesis of the slice, to the value that brings the slice nearest its
  estimate of 26,000 cells: the same RTL gave 31,103 cells with two lanes and
  26,728 with one, both meeting 1.111 ns by the synthesis estimate. We build
  L = 1, so a pixel of one color takes one clock and a pixel of k colors takes
  k clocks. The block sustains eight pixels per clock on pixels of one color.

Full rate therefore needs full quads, traffic spread over all eight slices,
pixels whose covered samples touch one color, and tiles that are already
resident. A quad goes to slice ``{tile_y[0], tile_x[1:0]}``, so any 4x2 block
of tiles touches every slice once. On such traffic ``+test=workload``
measures 32.0 samples per clock against the goal of 31.95 (see Verification).

New tiles are bounded by the fill channel. A fill is nine beats on a channel
that carries one beat per clock, which limits the block to one new tile every
nine clocks. A stream of tiles that are touched once each runs at no more than
16/9, about 1.8 pixels per clock (7.1 samples per clock), for the whole block.
``+test=newtiles`` measures 5.27 samples per clock on tiles that are each new.
They come in 4x2 blocks, eight blocks across and two down to an area of
32 x 4 tiles on 16 lines of each slice, and then the same in the area 32 tiles
further along x, so every tile misses and from the 129th on its victim is dirty.
Port 0 takes the tiles of even ``tile_x`` and port 1 the odd ones, each tile as
its four full quads back to back with one color a pixel. The L2 puts a
response's first beat and the request credit on the pins in the clock after
the request, without interleaving, and each evict credit in the clock after
its beat. The figure counts the covered samples accepted on both ports over
3,000 clocks from the 400th clock of the test. Several effects keep it below
the bound:

* Each slice keeps one miss open. A fill takes about the L2 latency plus
  25 clocks from the miss to its last write, and a later miss waits at Q2
  until it closes, which also holds the quads behind it.
* A dirty victim is written back, and every evict beat of the slice must have
  its L2 credit back, before the fill request goes out.
* Each quad port serves its quads in order, so a slice that waits for credits
  holds back the quads behind it on that port.

We have not measured the share of each. The fragment queue does not hide fill
latency, and the sustained-workload run measures only after the last fill.

Units
-----

A slice contains the following units, listed in the order of its pipeline.

.. list-table::
   :header-rows: 1

   * - unit
     - stages
     - contains
   * - quad input
     - Q0
     - quad input register, four-entry quad buffer
   * - tag and ordering
     - Q1, Q2
     - tag RAM and its port register, reference counts, copy of the dirty
       bits, tag walks, quad credits
   * - fragment queue
     - P0, P1
     - quad split, 32-word queue RAM with its state-index array, five staging
       registers
   * - issue
     - P1
     - scoreboard, line and bank checks, read slots for pixels and evicts
   * - bank interface
     - P2, P7
     - four color banks and the mask RAM behind their port registers, the P2
       registers by bank pair, fill input register and fill buffer
   * - blend pipeline
     - P3 to P6
     - decompressor, L lanes with the standard and advanced equations,
       recompressor
   * - fill and evict
     -
     - miss engine, fill request, evict reads and beats, slot credits,
       commands
   * - blend-state copy
     -
     - 16 entries of two words
   * - control
     -
     - clock entry gate, reset register, status

The top contains the following units, from west to east.

.. list-table::
   :header-rows: 1

   * - unit
     - contains
   * - quad ports
     - a two-entry buffer of pin registers per port, registered ready
   * - distributor
     - arrival order, quad credit counters, removal of empty quads, wake
   * - blend-state table
     - 16 entries of two words
   * - register port
     - ``reg_clk`` side, ``clk`` side of the handshake, drain and command
       controller, ``STATUS`` and ``DROPPED_FILL_BEATS``
   * - reset synchronizers
     - core reset at the west and east ends, register reset in each clock
   * - spine
     - one stage per slice column with its reset register, the registers of
       every signal that runs east or west, evict holding, fill-request
       holders, wake
   * - east end
     - link control, fill-request arbiter with the open-fill record, fill-beat
       decode, evict arbiter with the send order, L2 credit counters

Slice pipeline
--------------

A stage is named by its registers. They load at the edge given in the table,
and we count edges from the one that loads Q0 (edge 0) for a quad that waits
nowhere. The SRAMs are driven from port registers beside their pins, so every
read or write is latched by the macro one edge after its port register loads.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - registers hold
     - work in the clock that follows
   * - Q0
     - 0
     - quad and valid, beside the ``qd_`` pins, and the quad's tag index in
       the tag port register
     - into the quad buffer, or on to Q1 when the buffer is empty
   * - Q1
     - 1
     - quad, its tag word read at this edge
     - tag writes made since the read are applied to the word
   * - Q2
     - 2
     - quad and its tag word
     - compare, hit or miss, replacement check, reference count up by the
       covered pixels, tag write, quad credit back
   * - P0
     - 3
     - quad and its line
     - one covered pixel a clock, in place order, into the fragment queue or
       straight into the staging registers when the queue is empty
   * - P1
     - 4
     - queue head in the first staging register, its bank and mask read in the
       RAM port registers
     - issue
   * - P2 side
     - 5
     - issued pixel beside the RAMs, whose read is latched at this edge
     - each pair picks its bank word by ``y[0]``
   * - P2
     - 6
     - pixel, its blend-state entry and mask byte, and its word in the
       register of its bank pair beside that pair (or all of these in the
       skid entry)
     - choice between the pairs by ``x[0]`` in front of P3
   * - P3
     - 7
     - pixel word, mask byte, touched colors
     - factor selection and operand differences for the colors of this pass
   * - P4
     - 8
     - lane operands
     - products, rounding fused into the multiply
   * - P5
     - 9
     - lane products
     - sums, equations, clamp, write mask
   * - P6
     - 10
     - results
     - recompress into a new pixel word and mask byte
   * - P7
     - 11
     - pixel word, mask byte and addresses in the bank and mask port
       registers, and a copy of the pixel id
     - bank and mask write, latched at edge 12

From the Q0 register to the bank write is 12 clocks with nothing waiting.

Issue. A pixel's reads are armed in the clock before it becomes the head, so
that the RAM port registers load with P1 at edge 4 and the macros read at
edge 5. They are armed when:

* its line is not the line of the miss in progress,
* the fill buffer and the ``fd_`` input register hold no beat,
* no P7 or fill write takes the port register of the pixel's bank at the
  same edge, and
* no evict read takes the slot, since an evict read goes first.

In the clock after P1 loads, the head issues into P2 side when its reads
were armed, the scoreboard holds nothing for it, its line is still ready, and
P2 with its skid entry has room for it. A read that is armed but not used is
dropped, and the head is armed again.

The next read can replace a RAM output after one clock, so the word must be
taken into P2 at the edge after the read. P3 holds a pixel of more than L
colors for ceil(k/L) clocks and drives ``p2_ready`` from a register, so P2
stands still while P3 holds. The skid entry takes the word that arrives
meanwhile, and issue waits while P2 and the skid entry could both be full.

Read-modify-write distance. The banks latch a pixel's read at edge t (5) and
its write at edge t + 7 (12). The bank of a pixel is its place in its quad
(``{y[0], x[0]}``), and P0 hands out a quad's pixels in place order. In a
stream of full quads the pixel whose write is latched at an edge was therefore
issued seven pixels before the one whose read is latched there. Seven is not a
multiple of four, so the two always use different banks, and a full-quad stream
never needs a read and a write of one bank in one clock. Partial quads, pixels
of more than L colors, and fill and evict traffic break the pattern, and then
the bank check at issue holds the pixel.

Scoreboard. A pixel must not read its word while an earlier fragment to the
same pixel lies between its own read and write. The scoreboard compares the
head's id ``{line, p}`` with the ids in P2 side, P2, the skid entry, P3 to P6
(the blend pipeline's ``stage_id``) and the P7 copy, which is every stage from
the read to the write, and holds the head while one matches. The P7 entry is
also covered by the bank check, and we keep it so that correctness does not
rest on that check. With no bypass, two fragments to one pixel are read at
least eight clocks apart.

The requirements size the scoreboard for a read-modify-write of at most 12
clocks from the slice input register to the bank write, without contention.
Our pipeline takes exactly 12, five before the read and seven after it. A
pixel of k > L colors spends ceil(k/L) - 1 more clocks in P3, up to three with
one lane. P2 and issue stall with it, so no stage holds a pixel that the
scoreboard does not see. Any further stage on this path would take the trip
past the assumption, so the lanes keep two stages.

Lines and misses
----------------

The tag RAM is direct-mapped with 64 lines, and a tile takes the line that
*Marettimo-ROP interface*, Quad ports, gives. A tag word holds valid, dirty and
the 26-bit tile address. The state that changes every clock stays in
registers beside it:

* a reference count per line (6 bits), the pixels that have passed Q2 and not
  yet been written by P7, at most about 50,
* a copy of the dirty bit of every tag, written with every tag write,
* the one miss that the slice has in progress (its line, new tile and phase).

Q2 handles a quad as follows.

* Empty. A quad with no covered sample leaves Q2 and returns its credit,
  without a tag write or a count.
* Hit. The count goes up by the quad's covered pixels as the quad enters P0.
  A clean line is marked dirty with a tag write at the same time.
* Miss. Q2 waits until the line's count is zero and no miss is in progress in
  the slice. It then writes the tag with valid, dirty and the new tile, raises
  the count and starts the miss. The line is dirty from the start, because
  only a quad that covers a sample gets this far.

A slice handles one miss at a time. A later miss waits in Q2 until the fill
of the one before has closed, and the quads behind it wait with it. Pixels
behind a filling line wait at the queue head anyway, which makes the rule
cheap. Replacing a line only at count zero and with no miss in progress means
two tiles never share a line while pixels or beats of the first are in flight,
so no line is ever filling or evicting when it is replaced.

The tag RAM has one port, shared in this order: the tag walks, a tag write
from Q2, a read again for the quad in Q1, and the read for the next quad. A
quad that moves into Q1 without its read in the port register reads again in
a later clock. *Protocol models* found that a quad in Q1 can hold a tag word
that a write from Q2 has since replaced. The slice therefore applies to the
Q1 word every tag write made after its read, taken from the port register or
from the decision in Q2. The pipeline model checks the read again, and the
forwarding is not modelled.

After a reset the slice writes all 64 tag words invalid (64 clocks) and only
then returns its quad credits. Invalidate writes the 64 words the same way.
Flush reads the tag of each line that the dirty copy marks, hands the line to
the evict engine, which takes one line at a time, and writes the tag back
clean. A flush of a slice with no dirty line takes 64 clocks. A command of 11
runs the flush and then the invalidate with one ``sts_cmd_done``, and a command
of 00 is answered with ``sts_cmd_done`` at once.

Slice ports
-----------

Every slice input is captured in a register next to its pin, and every output
is driven from a register, so no path crosses the slice combinationally. All
ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - content
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and the slice reset, active low, already synchronized in the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode (opens every clock gate and takes resets
       from the pins)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, stitched after placement (``scan_out`` is tied low in RTL)
   * - ``qd_valid``, ``qd_quad``
     - in
     - 1, 176
     - a quad in the top-level format, only sent against a quad credit
   * - ``sts_qcredit``
     - out
     - 1
     - one quad credit back, one clock per credit
   * - ``fq_valid``, ``fq_tile``, ``fq_line``
     - out
     - 1, 26, 6
     - fill request, one clock. A slice has one fill open at most, so the top
       always takes it.
   * - ``fd_valid``, ``fd_line``, ``fd_beat``, ``fd_data``
     - in
     - 1, 6, 4, 256
     - fill beat for the open fill, beats 0 to 8 in order, at most one a clock
   * - ``ev_valid``, ``ev_tile``, ``ev_beat``, ``ev_data``
     - out
     - 1, 26, 4, 256
     - evict beat, sent only against an evict slot credit
   * - ``ev_credit``
     - in
     - 1
     - one evict slot credit back, two slots at reset
   * - ``ev_done``
     - in
     - 1
     - one of this slice's evict beats has its L2 credit back
   * - ``bs_valid``, ``bs_index``, ``bs_word``, ``bs_data``
     - in
     - 1, 4, 1, 32
     - write of one word of the slice's blend-state copy
   * - ``ctl_wake``
     - in
     - 1
     - high from at least one edge before any input transfer above or command
       until that transfer has been sampled
   * - ``ctl_cmd_valid``, ``ctl_cmd``
     - in
     - 1, 2
     - command, one clock, only sent to an idle slice: [0] flush, [1]
       invalidate
   * - ``sts_idle``
     - out
     - 1
     - no quad, pixel, miss, fill beat, evict beat without its slot credit or
       ``ev_done``, blend-state write, command or output pulse in the slice
   * - ``sts_cmd_done``
     - out
     - 1
     - the command has finished, one clock

Quad credits. Each slice grants 7 quad credits: the Q0 register, the
four-entry quad buffer, Q1 and Q2. Q0 holds its quad while the buffer is full.
A credit returns when a quad leaves Q2, into P0 or dropped, and after a reset
the slice returns its 7 credits, one a clock, once its 64 tag words are
written invalid. The top counts credits per slice and sends a quad only
against one.

Blend pipeline
--------------

The blend pipeline (``rop_blend_pipe``) holds P3 to P6. It takes a pixel from
the P2 registers and leaves its result in the P6 registers, from which the P7
port registers beside the banks are loaded.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - content
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock (the slice's gated clock) and synchronous reset
   * - ``p2_valid``
     - in
     - 1
     - a pixel stands in the P2 registers
   * - ``p2_ready``
     - out
     - 1
     - P3 takes the pixel at this edge. Driven from a register in P3, it is
       low in every pass but the last of a pixel of more than ``LANES``
       touched colors.
   * - ``p2_color``, ``p2_coverage``, ``p2_id``
     - in
     - 32, 4, 10
     - source color, coverage, pixel id ``{line, p}``
   * - ``p2_word``, ``p2_mask``
     - in
     - 128, 8
     - the pixel word and mask byte read for the pixel
   * - ``p2_state``
     - in
     - 64
     - the pixel's blend-state entry, ``{word1, word0}``
   * - ``stage_valid``, ``stage_id``
     - out
     - 4, 40
     - valid bits and pixel ids of P3, P4, P5, P6 (P3 in bit 0 and ``[9:0]``),
       for the scoreboard
   * - ``p6_valid``, ``p6_id``, ``p6_word``, ``p6_mask``
     - out
     - 1, 10, 128, 8
     - the result: the new pixel word and mask byte, in canonical form

The number of lanes is the parameter ``LANES`` (1 to 4, 1 by default). P3
deals the touched colors of a pixel to the lanes, ``LANES`` a pass, and holds
the pixel for ceil(k/``LANES``) clocks. After P3 nothing stalls, and
``p6_valid`` rises three clocks after the pixel's last clock in P3.

Each lane channel needs at most three products. Since
``m(a, 255 - b) = a - m(a, b)`` for every pair, the term ``X`` of the advanced
equations equals ``S.c + D.c - m(S.c, D.a) - m(D.c, S.a)``, and darken,
lighten and difference need only those two products. The /255 rounding is
fused into the multiply as ``(a*b*257 + 32896) >> 16``, which equals
``m(a, b)`` for every pair, so no rounding adder follows the product.

Fills and evicts
----------------

Fill. A fill opens when the slice sends ``fq_valid`` and closes once all nine
beats are written. The fill buffer keeps the beats by beat number, eight
256-bit pixel beats and the two 64-bit mask words of beat 8, so it holds a
whole tile and cannot overflow however long the writes wait. P7 keeps the
first claim on every write port. A pixel beat is written in a clock in which
P7 writes neither bank of its row, a mask word in a clock in which P7 writes
no mask byte, and of the pixel beats that can go, the lowest goes first. The
line is ready for issue once the fill has closed.

No pixel read is armed while a beat waits, so that P7 drains and pixel writes
cannot hold the fill off for ever. P7 empties within six clocks of the stall
only when no pixel holds P3 (*Protocol models*), and with one lane the last
pixel write can come twelve clocks after the first stalled clock. The buffer
does not depend on that time.

Beat b (0 to 7) goes into banks ``2*b[1]`` and ``2*b[1]+1`` at address
``{line, b[2], b[0]}``, the low half into the west pair and the high half
into the east pair. Beat 8 goes into mask words ``{line, 0}`` and
``{line, 1}``.

Evict. A miss on a dirty victim reads the victim's nine beats through issue's
read slots and sends them against slot credits. Beat b reads both banks of
its row in one clock, and beat 8 reads the two mask words in two clocks on the
mask RAM's read port. A bank read waits for a clock in which neither P7 nor
the fill buffer writes its banks, and every evict read takes the whole issue
slot. The engine reads a beat only while it holds a slot credit, and beat 8
takes its credit at its first mask read. A flush evicts every dirty line this
way, one line at a time.

Ordering. The slice counts its evict beats that have no ``ev_done`` yet, and a
miss with a dirty victim sends its fill request only once that count is zero.
A miss with a clean victim finds the count at zero, because every earlier
evict settled before its own fill request or flush ended. The L2 returns a
beat's credit only once every later fill request sees the beat, so a tile
that was written back is never filled stale. A flush ends only at a count of
zero with both slot credits back, so its acknowledge also means that the L2
holds all the lines it wrote back. The top gives each returned L2 credit to
its slice from a list of slice numbers kept in send order, which is correct
only because the L2 returns credits in order.

Credit loop
-----------

The distributor sends a quad to a slice only against one of that slice's seven
credits, and those credits must cover the loop from the distributor to the
slice and back. For column 3, counting from the edge at which the quad leaves
the port buffer and the credit is taken (edge 0):

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - quad in the column 0 spine register, credit count down
   * - 1 to 3
     - spine registers of columns 1 to 3
   * - 4
     - slice Q0
   * - 5, 6
     - Q1, Q2 (the quad buffer is passed when empty)
   * - 7
     - quad into P0, ``sts_qcredit`` register set
   * - 8 to 11
     - return registers of columns 3 to 0
   * - 12
     - credit count up
   * - 13
     - the next quad can leave on that credit

The loop R is therefore 2c + 7 clocks for column c (7, 9, 11 and 13), and the
part F from the send to P0 is c + 4 clocks.

Tile-ordered traffic sends a slice the four quads of one tile in four
consecutive clocks, and at full rate the next tile for that slice follows 16
clocks later. Number a slice's quads q. P0 takes quad q at clock 4q, and its
credit can be spent again R - F clocks later. The first quad of tile k must
leave F clocks before P0 takes it at clock 16k, so the last of the four leaves
at 16k - F + 3. The credits still out at that moment belong to those four quads
and to every earlier quad with 4q + R - F > 16k - F + 3, so a slice needs

``C = 3 + ceil((R - 3) / 4)``

For R = 13 that is 6. We grant 7, which equals the slice's quad storage (Q0,
the four-entry buffer, Q1 and Q2), and the distributor cannot overrun a slice.
Seven credits cover a loop of up to 19 clocks, which leaves room for a register
added to the return path during timing closure.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per slice
     - ports
     - address
     - word
   * - fragment queue
     - ``fakeregfile_32x46``
     - 1
     - 1R1W
     - queue pointer
     - color 32, coverage 4, place 4, line 6
   * - tag
     - ``fakeram7_64x28``
     - 1
     - 1RW
     - line
     - valid, dirty, tile 26
   * - fragment mask
     - ``fakeregfile_128x64``
     - 1
     - 1R1W, byte write mask
     - ``{line, p[3]}``
     - mask bytes of eight pixels, pixel ``p`` in byte ``p[2:0]``
   * - color planes
     - ``fakeram_256x128``
     - 4
     - 1RW
     - ``{line, y[1], x[1]}``
     - one pixel word, bank ``{y[0], x[0]}``

The eight slices hold 56 macros, about 6,090 um2 per slice. The banks form two
pairs by ``x[0]``, banks 0 and 2 in the west pair and 1 and 3 in the east
pair. The state index of a queued pixel rides in a 32 x 4 register array that
shares the queue's pointers, and the five staging registers carry it with the
pixel.

Each macro sits behind its own wrapper. The bank and mask wrappers assert
that no write port sees two writers in one clock, the bank wrapper that no
read meets a write, and the queue wrapper that no read meets a write of the
same word. The tag RAM is driven from a single port register. The kit ships
no usable simulation model for ``fakeram7_64x28`` or the two register files,
and the project writes them.

The mask RAM is read and written at one word in one clock when P7 writes one
pixel's byte and issue reads the word for another pixel of the same eight. The
reader uses only its own byte. A pixel's byte is written only together with
its bank, so the bank check at issue keeps the reader's byte from being
written in that clock. The RAM must then return the stored data in the bytes
that are not written. The macro's typical-only view says nothing about a read
and a write of one word in one clock, so this is an assumption about the
macro, not a property that we have checked. The simulation model returns
random data in a byte that is read and written in the same clock, and the
wrapper asserts that the bytes never overlap.

The macros have a typical view only. Their timing carries a 10% derate at all
corners, and the figures that rest on them (slack on SRAM paths, SRAM power)
are estimates.

Top level
---------

Ports and distributor. Each quad port captures quads into a two-entry buffer
of pin registers, and its ready register is high while at most one entry will
be held. The distributor drops quads with no covered sample without spending a
credit and sends the others east on two buses. A head quad waits while an
older quad of the other port is bound for the same slice, and between quads
that arrived at the same edge ``sx0`` counts as older. A younger quad
therefore passes an older one only when they go to different slices, and no
slice gets two quads at one edge. Both buses have the same stages, which keeps
the quads for one slice in the order in which they were sent. The credit
counters start at zero after a reset and count up as the slices return their
credits, and the ports open once every counter is full.

Spine. Each column stage has one register for each signal that runs past it.
East run the reset chain, the two quad buses, table writes and commands, the
wake of the west end, the evict slots, the arrival bits of evict beats and the
fill-request merge. West run the fill beats, the evict grants and done
pulses, the wake of the east end, and the slices' returns (quad credits, idle
and command done), with the dropped-beat pulse and the link state. A slice's
credits and its idle bit return through the same stages, so the top never
sees a credit that is newer than the idle bit beside it.

Wake. Each column stage registers ``ctl_wake`` for its two slices. It is high
while the west end wakes the slice (a quad for it in a port buffer, any of its
credits out, or a drain running), while the east end holds a fill record for it,
or while the column holds evict beats of the slice without their ``ev_done``.

Evict beats share one eastward bus. The slice's two slot credits stand for a
holding of two beats per slice in its column stage. The east end's evict
arbiter grants one beat a clock, round robin over the slices that hold one,
and only while the link is up and it holds an L2 evict credit. The grant runs
west to column 0 and turns back east as an empty slot named for the slice, and
the column that holds the beat fills the slot as it passes and returns
``ev_credit``. Every beat thus reaches the east end after the same number of
clocks, beats never meet in a spine register, and the spine needs no ready.
The east end records the slice of each beat as it leaves on ``l2e_valid``, in a
queue as deep as the evict credits, and each ``l2e_credit`` sends ``ev_done`` to
the slice at its head.

Fill requests wait in a one-entry holder per slice in its column stage. A held
request joins the eastward merge in a clock when none passes from further
west. The east end keeps one waiting request per slice and sends them round
robin while the link is up and it holds an L2 request credit. A slice keeps
one fill open because of these holders and its fill buffer. *Protocol models*
showed that a second open fill can find the holder still full.

The east end registers fill beats at the pins and decodes slice and line from
``l2f_rsp_id``. It records each slice's fill, with its line, when the request
reaches the east end, and this fill record keeps the slice awake until
beat 8 is taken. The fill opens for beats only with the send. If the request
stands on ``l2f_req_valid`` in clock ``n``, the pin registers take the fill's
first beat at the edge that ends clock ``n+1`` and the decode matches it in
clock ``n+2``. A beat that stood on the pins in clock ``n`` or before is
dropped. The waiting bit, the request's own output registers, and a one-bit
register with the slice number of the request that the L2 sampled at the last
edge tell these clocks apart, since a slice has only one fill. Beat 8, taken, closes
the record, and a beat whose id names no open fill is dropped
(*Marettimo-ROP interface*, Open fills). Each dropped beat sends a pulse west
to ``DROPPED_FILL_BEATS``, which sits with the register port. Release 1.0
opened the fill for beats when the request arrived, so that a stray beat
under the id of a waiting request was taken (*Marettimo-ROP design review*,
R25).

Table writes and commands. The drain and command controller sits at the west
end on the core reset. For a write to ``BLEND_STATE0`` or ``BLEND_STATE1`` it:

#. closes both quad ports,
#. waits until the port buffers are empty, all 56 credits are back and every
   slice shows idle,
#. writes the entry and broadcasts the word to the slice copies,
#. waits five clocks, enough for the word to pass the four column registers
   and the slice's input register into every copy,
#. reopens the ports and acknowledges.

A command runs the same drain, broadcasts ``ctl_cmd`` and acknowledges when all
eight ``sts_cmd_done`` pulses are in. A write of 0 to ``COMMAND`` does nothing
and is acknowledged at once, without a drain. After a register-port reset the
controller may still be finishing a write or command, and a new table write or
command waits until it is idle. Reads are answered without a drain, in the
time that *Marettimo-ROP interface*, Register port, gives.

On an idle block with no dirty line, an invalidate or a flush is acknowledged
within 200 ``clk`` cycles plus six ``reg_clk`` cycles of ``rp_req`` rising. A
flush with dirty lines also waits for their evicts and credits.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - sinks
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - all flops but the ``reg_clk`` side of the register port
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - register-port pin registers, acknowledge synchronizer, read-data
       capture, its own reset synchronizer

In ``func`` both ``scan_en`` and ``test_mode`` are low. In ``shift`` both are
high and the scan chains shift at 10 ns. Every slice port is on ``clk``. The
top's clock enters on the west edge and reaches the slices and spine columns
through a balanced tree, which *Floorplan* derives together with the slice's
insertion delay.

Resets
------

Both resets are synchronous at the flops, because no ASAP7 scan flop has an
asynchronous reset. Each enters through a two-flop synchronizer
(``rop_reset_sync``) in the clock of the flops that it resets.

.. list-table::
   :header-rows: 1

   * - reset
     - taken from
     - resets
   * - west core
     - ``rst_n`` through the west synchronizer
     - quad ports, distributor, blend-state table, drain and command
       controller, ``DROPPED_FILL_BEATS``
   * - column
     - west core reset through one register per spine column
     - that column's spine stage
   * - slice
     - its column's reset through the slice reset register
     - the slice
   * - east core
     - ``rst_n`` through the east synchronizer for entry, and for release also
       the column 3 reset through one more register
     - link registers, arbiters, L2 credit counters, open-fill record, send
       order
   * - register side
     - ``reg_rst_n`` through its ``reg_clk`` synchronizer
     - ``reg_clk`` side of the register port
   * - handshake
     - ``reg_rst_n`` through a ``clk`` synchronizer
     - request synchronizer, handshake state, acknowledge and the record of a
       table write to redo, on ``clk``

Core reset length. We count from the first ``clk`` edge that samples ``rst_n``
low (edge 1). The west and east synchronizers are low at edge 2, so the quad
ready registers and the link registers fall at edge 3. The column registers
are low at edges 3 to 6 and the slice reset register of column 3 at edge 7.
The entry gate's enable register is forced on at edge 8, and the gated flops
take their reset at edge 9, the flops behind inferred gates included.
Assertion and release travel the same path, so with one more clock for a
sample lost at the pin, ten clocks of ``rst_n`` put every flop of the block
into reset at one common edge. *Marettimo-ROP interface* asks for 24. The other
14 leave room for reset stages that timing closure may add in the slices or on
the spine, without a change at the ports.

Register reset length. The ``reg_clk`` side takes its reset at the third
``reg_clk`` edge at the latest, after two synchronizer edges and a sample that
may be lost at the pin. The handshake copy follows the pin within three ``clk``
edges (3.3 ns), both in and out. A fourth ``reg_clk`` cycle keeps the ``clk``
side in reset until after the ``reg_clk`` side has entered it, so both sides
are in reset together for a full cycle. That gives the four ``reg_clk`` cycles
of the interface.

Leaving a core reset. Now edge 1 is the first edge that samples ``rst_n``
high. The east end leaves reset at edge 7, once the reset has passed column 3,
and the links rise three edges later, at edge 10. Column 3's slices leave reset
at edge 7, clear their tags for 64 clocks, return seven credits at edges 72 to
78, and the credits reach the counter five clocks later. The ports open at
edge 84, and ready rises at edge 85, 84 to 85 clocks after ``rst_n`` rises. A
table write that is written again after the reset (below) keeps the ports shut
for its drain, its write and its five-clock wait, about seven clocks more. A
flush or an invalidate that waited through the reset keeps them shut for its
drain, its walk of 64 clocks and the return of ``sts_cmd_done``, so ready rises
at about edge 165, and at about edge 231 for a command of 11, which runs both
walks. These edges are read from the RTL. The interface allows 100 clocks for
the tag clear and the credit return, and no requirement bounds the time of a
command that waited.

A reset of one domain alone acts as follows.

* Core reset alone. The handshake is not reset. It holds the access in
  progress and starts it again once the west core reset has ended, so a read
  returns post-reset state and a table write lands on the reset table. It also
  holds an acknowledged table write until the ``clk`` side sees the request
  fall, and a core reset that finds the write there marks it to be written
  again once the core is up; later requests wait until it is. *Marettimo-ROP
  interface*, Clocks and resets, gives which table writes this keeps. The links
  stay low until the east end leaves reset, and both sides of each L2 channel
  restart at the reset credit counts.
* Register reset alone. Both sides of the handshake reset and the access is
  dropped. The drain and command controller runs on the core reset. A drain
  that has started therefore finishes, and the next table write or command
  waits for it.

A core reset during a write-back can leave the tile in the L2 with some beats
new and some old (*Protocol models*). After a core reset the bench's
reference model takes the L2 model's contents as they stand, so either value
of each beat passes.

No port takes a transfer while the logic behind it is in reset. The quad ports
hold ready low, the east end ignores fill beats and credits and sends nothing
while its link is low, and the handshake honors a request only while neither
of its two resets is asserted.

Clock crossings
---------------

Only the register port crosses between ``clk`` and ``reg_clk``, and only
through these paths.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - crossing
   * - ``rp_req`` register
     - ``clk``
     - two-flop synchronizer, raised one ``reg_clk`` cycle after the edge that
       took the request
   * - ``rp_write``, ``rp_addr``, ``rp_wdata`` registers
     - ``clk``
     - loaded at the edge that took the request and held until the handshake
       has ended, sampled only after the synchronized request
   * - acknowledge register
     - ``reg_clk``
     - two-flop synchronizer
   * - read-data hold register
     - ``reg_clk``
     - loaded no later than the edge that raises the acknowledge and held
       until the next request, captured into ``rp_rdata`` with ``rp_ack``
   * - ``reg_rst_n`` pin
     - ``clk``
     - two-flop synchronizer, resets the ``clk`` side of the handshake

The address, data and read-data paths carry the maximum-delay bound of *Timing
budgets*. The address and data settle a full ``reg_clk`` cycle before the
request leaves its register, far more than that bound, so they are stable when
``clk`` samples them. The same holds for read data against the acknowledge.
``STATUS`` and ``DROPPED_FILL_BEATS`` are read through the hold register and
never cross on their own.

Clock gating
------------

Every slice has an integrated clock gate (``rop_clock_gate``) at its clock
pin. Its enable register sits beside it on the ungated clock and is clocked
from the gate's own point in the tree, so the enable path stays local and does
not race the slice's insertion delay. The register loads the OR of:

* the slice reset, so that reset reaches every gated flop,
* ``ctl_wake``,
* the input valids (``qd_valid``, ``fd_valid``, ``bs_valid``,
  ``ctl_cmd_valid``) and ``ev_credit`` and ``ev_done``, so that a transfer
  sampled in the clock in which the wake falls still finds the gate open a
  clock later,
* the slice's busy term.

``test_mode`` opens the gate too. The busy term also covers each output pulse
register that is still set (``sts_qcredit``, ``sts_cmd_done``, ``fq_valid``,
``ev_valid``). Otherwise the gate could close on a pulse that is high, and the
pulse would repeat when the gate next opens.

Inside the slice the pipeline, the bank interface, the fill buffer and the
blend-state copy sit behind gates inferred from their load enables, which are
also open under reset. The top gates each spine stage by its valid bits and
the table and port buffers by their load enables. At least 95% of flops must
be behind a gate at each level. The only ungated flops in a slice are the
reset register and the enable register.

Scan
----

There are 36 chains, four in each slice and four at the top, mapped to
``scan_in`` and ``scan_out`` as the interface gives. Flops are swapped to scan
flops after the floorplan, and the chains are stitched by location after the
first global placement and balanced to one flop. Flops of a second clock
(``reg_clk`` at the top) end the first chains behind a lockup latch, and
synchronizer stages stay plain flops outside the chains, so a flop that
captures an asynchronous signal never drives a scan output.

``test_mode`` opens all clock gates and bypasses the reset synchronizers and
reset registers, so that each flop takes its reset from ``rst_n`` or
``reg_rst_n`` at the pins. A slice chain holds about 2,200 flops and a top
chain about 2,900, which shift in 29 us at 10 ns.

Floorplan and power
-------------------

The floorplan and the power grid are derived in *Floorplan* and the port
budgets in *Timing budgets*. They work to these targets.

* The slice is a 3:2 rectangle at 54% starting utilization, with every pin on
  one long edge, routing on M1 to M5 and macros in R0 or MY.
* The top holds two rows of four slices, the upper row mirrored, facing a
  west-east spine. Quad and register ports are on the west edge and the L2
  channels on the east edge. Channels between slices are at most 12 um.
  Signals route up to M7, and M8 and M9 carry power.

Static IR drop is at most 3% of 0.63 V (18.9 mV) per rail, and the two levels'
drops add. We give the slice 1.0% (6.3 mV) from its M5 supply pins and the top
2.0% (12.6 mV) from the bumps to those pins, because the top grid carries the
current of all eight slices. SRAM power counts 3 mW for each 256x128 and 1 mW
for each other macro, which is 15 mW per slice and 120 mW for the block.

Cell list
---------

A script derives the list from the installed Liberty files at build time and
only removes cells. It removes:

* cells with a drive below x0.5 (xp33, xp25, xp2),
* AOI333 and OAI333, and also AO333 and OA333, which hold the same three-high
  stacks,
* negative-edge flops (DFFL, SDFL),
* SLVT flops and clock gates.

Clock-tree buffers and inverters come from a separate list without SLVT.
Our own scripts audit each netlist against the list, the clock tree and hold
buffers included, and count SLVT cells at each level against 35%. The lanes
are planned in LVT, and SLVT should be needed only on a few paths.

Idle power
----------

Standard-cell power with the clock running and no fragments must be at most
15% of the standard-cell power of the sustained workload. Both figures come
from the routed netlist with its parasitics. The workload figure uses the
activity of the window of ``+test=workload``, and the idle figure that of an
idle window of the same length after a reset, with both resets high and no
quads, L2 traffic or register access. *Project checks* gives the procedure.

In the idle window only the clock tree up to the slice gates, the ungated
flops and leakage remain. Leakage is the largest share at 100 C. Each SLVT cell
adds to it, which ties this target to the SLVT share.

Sizes
-----

The requirements estimate 26,000 cells per slice and 14,000 at the top, about
222,000 placed instances with the eight slices and 40,000 unique. The slice's
trial synthesis gave 26,728 cells with one lane (see Throughput), and the
netlist routed in run ``slice-route-2`` had 26,877. The SRAM clock runs
(``slice-sram-clock-sink``) counted 8,633 flops in the slice.

The synthesized netlists measure as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - slice, synthesized cells
     - 26,000
     - 28,013
   * - top, synthesized cells
     - 14,000
     - 22,758
   * - unique, the top and one slice
     - 40,000
     - 50,771
   * - all levels
     - about 222,000
     - 246,796

The figure for all levels is the one that sign-off reports. It adds the top's
cells to eight times the slice's, each without the buffers and ties of
synthesis (22,740 + 8 x 28,007). The placed cells of all levels, taps and
fillers aside, come to 352,623 (64,671 + 8 x 35,994).

The top's flops match the count from its RTL (11,426 against about 11,500),
so the difference lies in the other cells, 11,332 where the estimate left
about 2,500. The spine holds 8,757 of them, of which 4,247 are select cells
(OAI22, OAI221 and OA332), 3,082 are inverters and 756 are clock gates. Each
column selects, bit by bit, one of the two quad buses for each of its slices
(176 bits) and merges a held evict beat of either slice into the passing beat
(286 bits). The register core adds a 32-way select to read the blend table
(1,025 cells beside its 110 flops). No logic was added or cut to fit the
estimate. The slice grew from the 26,728 cells of its trial synthesis (run
``slice-lanes-1``) with the RTL changes after that run, among them the pair
registers of the read path and the dirty-line copy.

The netlists are flat, and only flops and a few kept cells carry their unit
in their names. ``scripts/cell_kinds.tcl --netlist`` counts every other cell
with the unit of most of its loads, or of its drivers where it drives only
ports and macros. A unit of logic alone, such as the fill decoder, is thus
counted with its neighbours.

.. list-table::
   :header-rows: 1

   * - slice unit
     - instance
     - flops
     - other cells
   * - quad input
     - ``u_quad_input``
     - 888
     - 288
   * - tag and ordering
     - ``u_tag_order``
     - 940
     - 2,809
   * - fragment queue
     - ``u_fragment_queue``
     - 616
     - 1,296
   * - issue
     - ``u_issue``
     - 11
     - 3
   * - bank interface
     - ``u_bank_interface``
     - 3,852
     - 5,877
   * - blend pipeline
     - ``u_blend_pipe``
     - 1,206
     - 6,754
   * - fill and evict
     - ``u_fill_evict``
     - 423
     - 886
   * - blend-state copy
     - ``u_state_copy``
     - 1,014
     - 1,110
   * - control
     - ``u_entry_gate`` and the slice's own registers
     - 3
     - 36
   * - none
     - a tie cell with no load
     - 0
     - 1
   * - total
     -
     - 8,953
     - 19,060

.. list-table::
   :header-rows: 1

   * - top unit
     - instances
     - flops
     - other cells
   * - quad ports
     - ``u_quad_port_0``, ``u_quad_port_1``
     - 726
     - 202
   * - distributor
     - ``u_distributor``
     - 25
     - 168
   * - blend-state table
     - ``u_blend_table``
     - 1,008
     - 274
   * - register port
     - ``u_reg_port``, ``u_reg_core``
     - 190
     - 1,104
   * - reset synchronizers
     - ``u_core_reset_sync`` and three more
     - 8
     - 16
   * - spine
     - ``u_spine_0`` to ``u_spine_3``
     - 9,052
     - 8,757
   * - east end, link control
     - ``u_link_control``
     - 5
     - 9
   * - east end, fill-request arbiter and fill-beat decode
     - ``u_fill_arbiter``
     - 321
     - 540
   * - east end, evict arbiter
     - ``u_evict_arbiter``
     - 91
     - 262
   * - total
     -
     - 11,426
     - 11,332

The final layouts of the clean run of commit b5ef5e2 (*Sign-off of the top
from a clean checkout*) hold the cells below, counted by
``scripts/cell_kinds.tcl`` on each level's final DEF. A cell's kind follows
from its master and from the name that synthesis or the layout command gave
it.

.. list-table::
   :header-rows: 1

   * - kind
     - slice
     - top
   * - logic from synthesis
     - 17,731
     - 10,343
   * - gates remapped by repair (``remap*``)
     - 552
     - 9
   * - tie cells
     - 61
     - 3
   * - flops, scan flops included
     - 8,953
     - 11,426
   * - lockup latches
     - 0
     - 1
   * - clock gates
     - 676
     - 966
   * - clock tree buffers
     - 255
     - 503
   * - hold buffers
     - 3,528
     - 12,825
   * - repeaters (``rebuffer*``, ``load_slew*``, ``max_length*``, ``wire*``)
     - 3,416
     - 27,893
   * - port buffers
     - 822
     - 702
   * - placed cells
     - 35,994
     - 64,671
   * - tap cells
     - 2,990
     - 7,556
   * - fillers
     - 153,871
     - 1,472,794
   * - decaps
     - 0
     - 0
   * - macros
     - 7 SRAMs
     - 8 slices
   * - all components of the DEF
     - 192,862
     - 1,545,029

The placed cells are what sign-off counts as ``placed_cells``, every cell in
the rows that has a signal pin, so taps, fillers and macros are left out. Of
the top's 22,758 synthesized cells 22,738 remain as logic, ties, flops and
clock gates, since repair removed 20. The layout added the other 41,933
placed cells, mostly repeaters (27,893) and hold buffers (12,825). In the
earlier layout of commit 77233f9, placement added 13,313 repeaters, the clock
stage the tree and the first 2,934 hold buffers, and the repair on global
routes and on extracted wires the rest.

Of the slice's 28,013 synthesized cells 27,358 remain, since repair removed
655 gates and added 552 remapped ones. The clock stage copied four clock
gates into the bank pockets. The five buffers that the slice's clock-net
repair adds after global routing are named like repeaters (``wire*``), but
they drive clock nets and count with the tree.

Verification
------------

The reference model (SystemVerilog) is written from the interface and this
plan before the RTL. It takes quads in arrival order, keeps each tile in
compressed form, and answers fills and register reads. The top-level bench is
written from the specification by someone other than the RTL's author. It
checks each evicted tile and register read against the model, and the slice
is tested where it stands in the top. The wrapper assertions hold in every
run. The runs are:

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - passes when
   * - ``+test=workload``
     - tile-ordered full quads over 128 resident tiles, port 0 for the even
       slices and port 1 for the odd ones, pixels of one color, one blend
       state, then an idle window
     - ``FIGURE samples_per_clock`` is at least 31.95, counted as covered
       samples accepted on both ports over 4,000 clocks that start 200 clocks
       after the last fill has closed. The run also prints the window and
       writes the activity for power.
   * - ``+test=modes``
     - every factor and equation code, write masks, constant colors, blend
       disabled, pixels of one to four colors
     - all tiles match the model
   * - ``+test=random`` (seeds 21 and 22)
     - full-rate tile traffic with misses, then random quads with table
       writes, commands and ``STATUS`` reads. The L2 answers in 1 to 40 clocks
       (20 to 40 with seed 22), out of order and interleaved.
     - all tiles and reads match the model
   * - ``+test=newtiles``
     - a stream of tiles touched once each, with the order, ports and L2 given
       under Throughput
     - ``FIGURE new_tile_samples_per_clock`` is recorded against the bound of
       about 7.1, with no pass bar
   * - ``+test=singles``
     - one-pixel quads aimed at one slice at a time, every slice in turn
     - each slice takes 7/(7 + 2c) quads a clock within 2%, c its column, as
       its seven credits and its credit loop allow
   * - ``+test=hazards``
     - fragments to one pixel from both ports in one clock and from one port
       back to back, with order-dependent blends, evicts of the hazard tile,
       and one-pixel quads writing bank 0 while a fill arrives, its first beat
       swept across those writes in 48 steps
     - all pixels match the model applied in arrival order
   * - ``+test=starve``
     - the L2 holds back request and evict credits for long stretches
     - nothing is lost, and no fill request passes an uncredited evict
   * - ``+test=state``
     - table writes while quads for that entry are on their way to column 3,
       commands and ``STATUS`` reads, the register inputs arriving at their
       input delay
     - quads accepted before the acknowledge use the old entry and later
       ones the new
   * - ``+test=resets``
     - each reset at its minimum length: core reset with fills open and
       evict credits owed, core reset in mid-fill and then the same tile,
       register reset in a table write and in a read, each followed by a read
       in the first cycle after it, both resets together in mid-traffic, and a
       core reset starting in every clock of a read and of a table write
     - no transfer is taken in reset, each ``rp_ack`` answers one request,
       credit counters stay in bounds, beats arrive only for open fills
   * - ``+test=corners``
     - misses on all 64 lines of a slice right after power-up, an empty quad
       followed at once by quads to another tile on the same line, commands
       after idle gaps of 0 to 46 clocks, a zero command, unmapped addresses,
       beats with no open fill, beats numbered 9 to 15 under the id of an
       open fill
     - all tiles and reads match the model, commands on a clean block finish
       within their bound, ``DROPPED_FILL_BEATS`` counts the stray beats
   * - ``+test=stray_window`` (release 1.1)
     - with the L2 holding all eight request credits, one slice's request
       waits while strays numbered 0, 8 and 12 go out under its id, then the
       credits return and strays stand on the pins in the request's clock
       ``n`` and after its beat 8 (``m+1``), the first beat in ``n+1``, beats
       above 8 inside the window and a beat of the same slice under another
       line; once for each slice and twice with two slices waiting
     - the L2 model judges each beat by *Open fills* at the pins, and
       ``DROPPED_FILL_BEATS`` matches its count of dropped beats, the fill
       is taken, every tile matches the model, and a table write and a flush
       after each round are acknowledged

All eleven runs of release 1.0 pass on the committed RTL and bench, with the
figures given under Throughput. Release 1.1's bench is the same with
``+test=stray_window`` and an L2 model that judges every beat it sends by the
window at the pins, as patches in ``eco/``; all twelve runs pass on its
patched RTL, and ``+test=stray_window`` fails on the RTL of release 1.0
(*ECO 1: fills open with their request*, in runs/).

The tag and ordering rules and the fill and evict protocol are model-checked
(``make model``) in a channel model and a pipeline model, whose sizes,
omissions and results are given in *Protocol models*. Both finish without an
error. The pipeline model keeps the fill buffer as eight entries in arrival
order, with two lanes, and frees the miss engine once the fill request has
gone. The RTL keeps the beats by number, has one lane and frees the engine
only when the fill closes. *Protocol models* lists a bench case for each
counterexample that the models found.

Our own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - scan shift
     - a pattern shifts through all 36 chains of the netlist unchanged
   * - four-state reset
     - starting from all unknown with the gates closed, no control output is
       unknown after reset at its minimum length
   * - flat timing
     - the top and its eight slices timed flat with parasitics meet setup and
       hold in every mode
   * - cell audit
     - no instance in any netlist lies outside the list
   * - SLVT share
     - at most 35% of cells at each level
   * - gated share
     - at least 95% of flops behind a gate at each level
   * - idle power
     - at most 15% of the workload figure
   * - floorplan and scan targets
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers as above

The slice also has a bench of its own at its pins (``tb/rop_slice_tb.sv``,
runs ``traffic``, ``pixels`` and ``resets``), against the same model. It
checks ``sts_idle`` against the work held in the slice and the outputs while
the entry gate is shut, which no port of the top shows. It counts towards the
slice's coverage and mutants.

The four-state reset check runs on the RTL and on the final netlists of both
levels. Sign-off runs per level on ``rop_slice`` and ``rop_top`` against the
locked limits, and its results are kept in ``runs/signoff.csv``.

RTL freeze
----------

The RTL is frozen at commit 1e6a237: the files under ``rtl/`` and the design
description as they stand there. Both levels' recorded sign-off runs and
layouts are built from it. A later change to the RTL needs a reason from a
sign-off or project-check report, from a review finding, or from a failing
bench run, and that reason goes into its commit message and into this section.

The top's gate-level runs had stopped in their first clocks on assertions in
the slice's RTL (the queue and RAM wrappers, the bank interface), which stands
for the hardened slice in those runs. Those assertions are gated by the
slice's synchronized reset, which in the first clocks after a random or
all-ones start still holds the power-up value of the top's synchronizers. The
bench, not the RTL, was changed: it turns the design's assertions off until
the first core reset has been applied and released, since no state is defined
before it.
