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
resident. A quad goes
to slice ``{tile_y[0], tile_x[1:0]}``, so any 4x2 block of tiles touches every
slice once. The sustained-workload run measures 31.95 samples per clock or
more on such traffic (see Verification).

New tiles are bounded by the fill channel. A fill is nine beats on a channel
that carries one beat per clock, which limits the block to one new tile every
nine clocks. A stream of tiles that are touched once each runs at no more than
16/9, about 1.8 pixels per clock (7.1 samples per clock), for the whole block.
Two effects lower that figure further:

* Each slice keeps at most one fill open, and a fill takes about the L2
  latency plus 25 clocks from the miss to its last write. Eight slices keep
  the channel busy only while the L2 answers within about 45 clocks.
* A dirty victim is written back, and all evict credits of the slice must be
  back, before the fill request goes out.

The fragment queue does not hide fill latency. The sustained rate needs
resident tiles, and the sustained-workload run measures only after the last
fill.

Units
-----

A slice contains the following units, listed in the order of its pipeline.

.. list-table::
   :header-rows: 1

   * - unit
     - stages
     - contains
   * - input
     - Q0
     - quad input register, four-entry quad buffer
   * - tag and ordering
     - Q1, Q2, P1
     - tag RAM, line state registers, victim check, scoreboard
   * - fragment queue
     - P0, P1
     - quad split, 32-entry queue with its state-index array, issue
   * - decompressor
     - P2, P3
     - mask RAM, four color banks, blend-state copy, bank-side read registers
   * - blend lanes
     - P4, P5
     - L lanes with the standard and advanced equations
   * - recompressor
     - P6
     - merge of equal results, canonical pixel word and mask byte
   * - bank write
     - P7
     - write registers beside the banks
   * - fill and evict engines
     -
     - fill buffer, fill request, evict reads and beats
   * - control
     -
     - clock entry gate, reset register, tag clear, commands, status

P3 to P6 form the blend pipeline ``rop_blend_pipe`` (see Blend pipeline
boundary).

The top contains the following units, from west to east.

.. list-table::
   :header-rows: 1

   * - unit
     - contains
   * - quad ports
     - pin registers, a two-quad buffer per port, registered ready
   * - distributor
     - arrival order, quad credit counters, removal of empty quads
   * - blend-state table
     - 16 entries of two words, broadcast to the slice copies
   * - register port
     - ``reg_clk`` side, ``clk`` side of the handshake, drain and command
       controller, reset synchronizers
   * - spine
     - one register stage per slice column for each signal that runs
       east or west, wake decode, evict slots
   * - east end
     - fill-request and evict arbiters, L2 credit counters, fill-beat decode,
       link registers

Slice pipeline
--------------

A stage is named by its registers. They load at the start of the stage's
clock, and we count edges from the one that loads Q0 (edge 0).

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - registers hold
     - work in the clock
   * - Q0
     - 0
     - quad and valid, beside the ``qd_`` pins
     - into the quad buffer, or on to Q1 when the buffer is empty
   * - Q1
     - 1
     - quad and its line ``{tile_y[3:1], tile_x[4:2]}``
     - tag RAM read, latched at this edge
   * - Q2
     - 2
     - quad and the tag word
     - compare, hit or miss, victim check, reference count up by the covered
       pixels, tag write
   * - P0
     - 3
     - quad and its line
     - one covered pixel a clock, in place order, into the fragment queue or
       straight to issue when the queue is empty
   * - P1
     - 4
     - issued pixel: color, coverage, place, line, state index
     - banks and mask RAM read, latched at this edge
   * - P2
     - 5
     - pixel, its blend-state entry, and beside the RAMs the pixel word and
       mask word
     - route to the centre, decompress
   * - P3
     - 6
     - pixel word, mask byte, touched colors
     - factor selection and operand differences for the first L colors
   * - P4
     - 7
     - lane operands
     - products, rounding fused into the multiply
   * - P5
     - 8
     - lane products
     - sums, equations, clamp, write mask
   * - P6
     - 9
     - results
     - recompress into a new pixel word and mask byte
   * - P7
     - 10
     - pixel word, mask byte, bank and addresses, beside the RAMs
     - bank and mask write, latched at edge 11

From the Q0 register to the bank write is 11 clocks, one inside the 12 that
the scoreboard is sized for (below).

Issue runs in the clock before P1, on the head of the fragment queue or on the
pixel that P0 passes straight through. A pixel issues when:

* the scoreboard holds nothing for it,
* its line is ready (valid, not waiting for a fill),
* P7 does not write its bank at that edge, and no evict read takes the slot,
* the fill buffer is empty, and
* P1 and P2 will both move on at this edge and at the next.

The last condition matters because the RAM outputs hold a read for one clock
only, so a pixel that enters P1 must enter P2 at the following edge. P1 and P2
stand still while P3 holds a pixel of more than L colors. The slice knows for
how long from the remaining count in P3 and from the mask byte and coverage of
the pixel in P2.

Read-modify-write distance. The banks latch a pixel's read at edge 4 and its
write at edge 11, seven edges apart, and P1 to P7 is six clocks. The bank of a
pixel is its place in its quad (``{y[0], x[0]}``) and P0 hands out a quad's
pixels in place order. In a stream of full quads the pixel whose write is
latched at an edge was therefore issued seven pixels before the one whose read
is latched there. Seven is not a multiple of four, so the two always use
different banks, and a full-quad stream never needs a read and a write of one
bank in one clock. Partial quads, pixels of more than L colors, and fill and
evict traffic break the pattern, and then issue waits for the bank slot.

Scoreboard. A pixel must not read its word while an earlier fragment to the
same pixel lies between its own read and write. When the head's read would be
latched, those earlier pixels stand in P1 to P6, and a seventh in P7 is
written at that same edge. The scoreboard compares the head's id
``{line, p}`` with the ids of P1 to P7 and holds it while one matches. P3 to
P6 come from the blend pipeline's ``stage_id``. The P7 entry is also covered
by the bank rule, and we keep it so that correctness does not rest on that
rule. With no bypass, two fragments to one pixel issue at least seven clocks
apart.

The requirements size the scoreboard for a read-modify-write of at most 12
clocks from the slice input register to the bank write, without contention.
Our pipeline takes 11, of which four (Q0 to P0) come before the read, and the
scoreboard spans the other seven. A pixel of more than L colors spends one more
clock in P3, which makes its own trip 12. P1 and P2 stall with it, and no entry
is added. An extra lane stage would make the trip 12 clocks and 13 for such
pixels, past the assumption, and the lanes therefore keep two stages.

Lines and misses
----------------

The tag RAM is direct-mapped with 64 lines. A tag word holds valid, dirty and
the 26-bit tile address. The state that changes every clock stays in
registers beside it:

* a reference count per line (6 bits), the pixels that have passed Q2 and not
  yet been written by P7,
* the one miss that the slice has in progress (its line, victim tile and
  phase).

Q2 handles a quad as follows.

* Hit. The count goes up by the quad's covered pixels. A clean line is
  marked dirty with a tag write.
* Miss. Q2 waits until the line's count is zero and no other miss is in
  progress in the slice. It then writes the tag with valid, dirty and the new
  tile, raises the count and starts the miss. The line is dirty from the
  start, because every quad that reaches a slice covers a sample.

A slice handles one miss at a time. A second miss waits in Q2 until the first
one's fill has closed. Pixels behind a filling line wait at the queue head
anyway, which makes the rule cheap, and it keeps one fill open per slice.
Replacing a line only at count zero and with no miss in progress means two
tiles never share a line while pixels or beats of the first are in flight.

The tag RAM has one port. A tag write from Q2 takes it for one clock, and the
quad behind does not load Q1 at that edge. The quad already in Q1 read its
tag word before the write, so when both name the same line it must not use
that word. It either reads again or takes the written word.

After a reset the slice writes all 64 tag words invalid (64 clocks) and only
then returns its quad credits. Invalidate writes the 64 words the same way.
Flush reads each tag, evicts each dirty line and writes it back clean.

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
     - scan shift enable, test mode (opens every clock gate and takes resets from the pins)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, stitched after placement; ``scan_out`` is tied low in RTL
   * - ``qd_valid``, ``qd_quad``
     - in
     - 1, 176
     - a quad in the top-level format; only sent against a quad credit
   * - ``sts_qcredit``
     - out
     - 1
     - one quad credit back, one clock per credit
   * - ``fq_valid``, ``fq_tile``, ``fq_line``
     - out
     - 1, 26, 6
     - fill request, one clock; at most one fill open per slice, so the top
       always takes it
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
     - one evict slot credit back; two slots at reset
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
     - command, one clock: [0] flush, [1] invalidate; only sent to an idle slice
   * - ``sts_idle``
     - out
     - 1
     - no quad, pixel, open fill, unsent or uncredited evict beat, or command
   * - ``sts_cmd_done``
     - out
     - 1
     - the command has finished, one clock

Quad credits. Each slice grants 7 quad credits: the Q0 register, the four-entry
quad buffer, Q1 and Q2. A credit returns when a quad moves from Q2 into P0, and
after a reset the slice returns its 7 credits once its 64 tag words are written
invalid. The top counts credits per slice and sends a quad only against one.

Clock entry. The slice's entry gate opens at an edge when ``ctl_wake`` was high
at the edge before, when the slice is busy, or while the slice reset is
asserted. ``test_mode`` opens it too.

Fill. A fill opens when the slice sends ``fq_valid`` and closes when beat 8 has
been written. Beats land in an eight-beat fill buffer. While it holds a beat,
issue stalls, so that P7 empties within six clocks. The buffer then writes one
pixel beat a clock, one half into a bank of each pair, and beat 8 into the mask
RAM in two clocks. Beats arrive at most one a clock, so eight entries hold
every beat that arrives while the pixels issued before the first beat pass P7
(see Fills and evicts). P7 keeps priority on every write port.

Evict. A miss on a dirty victim reads its nine beats through issue's read
slots, sends them against slot credits, and sends the fill request only once
every evict beat of the slice has its ``ev_done``. A flush evicts every dirty
line this way and signals ``sts_cmd_done`` once every ``ev_done`` is in.

Blend lanes. L = 1 lane (see Throughput). A pixel touching k colors holds P3
for ceil(k/L) clocks, which stalls only P1 and P2.

Blend pipeline boundary
-----------------------

The blend pipeline (``rop_blend_pipe``) holds P3 to P6. It takes a pixel from
the P2 registers and leaves its result in the P6 registers, from which the P7
write registers beside the banks are loaded.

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
     - P3 takes the pixel at this edge; low while P3 holds a pixel of more
       than two touched colors, and driven from P3's own registers only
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

After P3 nothing stalls, so a pixel accepted by P3 reaches P6 after a fixed
number of clocks, counted from its last clock in P3. The number of lanes is the
parameter ``LANES`` (1 to 4, 1 by default).

Fills and evicts
----------------

This section sizes the Fill and Evict rules under Slice ports.

Fill buffer. A fill beat is never refused and P7 keeps every write port, so a
beat may have to wait. In the worst case beat 0 enters the buffer at edge a,
and a pixel that issued at that same edge (decided before the beat was there)
writes beat 0's bank. It reaches P7 six clocks later, and its write is latched
at edge a + 7. Issue has stopped in the meantime, and beat 0 is written at
edge a + 8. By
then beats 1 to 7 have entered behind it at one a clock, so the buffer holds
eight beats, and beat 8 takes the entry that beat 0 frees. From there the
buffer writes one pixel beat a clock with nothing more to come, because the
slice has only one fill open, and beat 8's two mask clocks come last. Eight
entries are therefore exactly enough.

Six one-pixel quads at place 0 of six different tiles show why the buffer is
needed at all. They issue in clocks 0 to 5, so P7 writes bank 0 in clocks 6 to
11. Beats 0, 1 and 2 of a fill that arrive in clocks 6, 7 and 8 all wait, and
beat 0 needs bank 0, so a buffer of two beats would lose beat 2.

The buffer writes beat b (0 to 7) into banks ``2*b[1]`` and ``2*b[1]+1`` at
address ``{line, b[2], b[0]}``, the low half into the west pair and the high
half into the east pair. Beat 8 goes into mask words ``{line, 0}`` and
``{line, 1}``. The fill closes after the second mask write, and the line is
then ready for issue.

Evict reads use the same addresses. Beat b reads both banks in one clock, and
beat 8 reads the two mask words in two clocks on the mask RAM's read port.
Each read takes a clock in which issue stands aside and P7 writes neither
bank. The engine reads a beat only when it holds a slot credit and its output
register is free. An evict therefore needs no more than one beat of storage in
the slice.

Ordering. The slice counts its evict beats that have no ``ev_done`` yet, and it
sends a fill request only while that count is zero. The L2 returns a beat's
credit only once every later fill request sees the beat, so a tile that was
written back is never filled stale. A flush finishes only at a count of zero,
so its acknowledge also means that the L2 holds all the lines it wrote back.
The top gives each returned L2 credit to its slice from a list of slice numbers
kept in send order, which is correct only because the L2 returns credits in
order.

Credit loop
-----------

The distributor sends a quad to a slice only against one of that slice's seven
credits, and those credits must cover the loop from the distributor to the
slice and back. For column 3, counting from the edge at which the distributor
sends (edge 0):

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - quad in the distributor's output register
   * - 1 to 4
     - spine registers of columns 0 to 3
   * - 5
     - slice Q0
   * - 6, 7
     - Q1, Q2 (the quad buffer is passed when empty)
   * - 8
     - quad into P0, ``sts_qcredit`` register set
   * - 9 to 12
     - return registers of columns 3 to 0
   * - 13
     - credit counter, which can send on it at this edge

The loop R is therefore 13 clocks for column 3 and 7 for column 0. The part F
from the send to P0 is 8 clocks for column 3.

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
shares the queue's pointers.

Each macro sits behind its own wrapper, and the wrapper asserts that its ports
never see two writers, or a read and a write of a single-port RAM, in one
clock. The kit ships no usable simulation model for ``fakeram7_64x28`` or the
two register files, and the project writes them.

The mask RAM can be read and written at one address in one clock, when P7
writes one pixel's byte and issue reads the word for another pixel. The reader
uses only its own byte, which the scoreboard keeps from being written in that
clock, so the RAM must return stored data in the bytes that are not written.
The simulation model returns random data in a byte that is read and written
in the same clock, and the wrapper asserts that the reader never uses such a
byte, so any use of one shows in the bench.

The macros have a typical view only. Their timing carries a 10% derate at all
corners, and the figures that rest on them (slack on SRAM paths, SRAM power)
are estimates.

Top level
---------

Ports and distributor. Each quad port has a pin register and a two-quad buffer,
so that ready can be driven from a register. The distributor drops quads with
no covered sample and sends the others east on two buses, at most one quad a
clock to any slice. It serves the older of the two waiting quads first, and
``sx0`` first only between quads that arrived at the same edge. A younger quad
passes an older one only when they go to different slices. Both buses have the
same stages, which keeps the quads for one slice in the order in which they
were sent. The credit counters start at zero after a reset and count up as the
slices return their credits.

Spine. Each column stage has one register for each signal that runs past it.
East run the two quad buses, table writes and commands, evict beats and fill
requests. West run the fill beats and the slices' returns (quad credits, idle,
command done, evict slot credits and done). A slice's credits and its idle bit
return through the same stages, so the top never sees a credit that is newer
than the idle bit beside it. Each stage also decodes ``ctl_wake`` for its two
slices, high while the stage before it or the stage itself holds a transfer
for them.

Evict beats share one eastward bus. Each slice owns two evict slots in its
column stage. The east end's evict arbiter grants one beat a clock, round robin
over the slices that hold one, and only while it holds an L2 evict credit. The
grant runs west to column 0 and turns back east as an empty slot named for the
slice, and the column that holds the beat fills the slot as it passes. Every
grant thus returns to the east end after the same number of clocks. Beats never
meet in a spine register, and the spine needs no ready. A slot returns
``ev_credit`` when its beat leaves, and the slice gets ``ev_done`` when the L2
returns that beat's credit.

Fill requests wait in a one-entry holder per slice in its column stage, which
is always free because a slice has one fill open at most. A held request joins
the eastward merge in a clock when none passes from further west. The east end
keeps one waiting request per slice and sends them round robin against the L2
request credits.

The east end registers fill beats at the pins and decodes slice and line from
``l2f_rsp_id``. It records each slice's open fill when its request leaves and
closes it with beat 8, and it drops a beat whose id names no open fill. Each
dropped beat sends a pulse west to ``DROPPED_FILL_BEATS``, which sits with the
register port.

Table writes and commands. The drain and command controller sits at the west
end on the core reset. For a write to ``BLEND_STATE0`` or ``BLEND_STATE1`` it:

#. closes both quad ports,
#. waits until the port buffers and the distributor are empty, all 56 credits
   are back and every slice shows idle,
#. writes the entry and broadcasts the word to the slice copies,
#. reopens the ports and acknowledges.

Quads sent after the broadcast follow it through the same spine stages, so no
quad can reach a slice before its copy is written. A command runs the same
drain, broadcasts ``ctl_cmd`` and acknowledges when all eight ``sts_cmd_done``
pulses are in. A write of 0 to ``COMMAND`` does nothing and is acknowledged at
once, without a drain. After a register-port reset the controller may still be
finishing a write or command, and a new table write or command waits until it
is idle. Reads are answered at once.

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
(``rop_reset_sync``) in its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - taken from
     - resets
   * - west core
     - ``rst_n`` through the west synchronizer
     - quad ports, distributor, blend-state table, drain and command
       controller, spine column registers
   * - slice
     - west core reset through one register per spine column and the
       slice reset register
     - the slice
   * - east core
     - ``rst_n`` through the east synchronizer, held until the column 3
       reset register releases
     - arbiters, L2 credit counters, fill decode, link registers
   * - register side
     - ``reg_rst_n`` through its ``reg_clk`` synchronizer
     - ``reg_clk`` side of the register port
   * - handshake
     - ``reg_rst_n`` through a ``clk`` synchronizer
     - request synchronizer, handshake state, acknowledge and read-data hold
       on ``clk``

The quad-port ready registers also take ``rst_n`` straight from the pin, so
that ready falls at the first edge that samples it low, as the interface asks.
They are the only flops that sample a reset pin without a synchronizer.

Core reset length. We count from the first ``clk`` edge that samples ``rst_n``
low (edge 1). The west synchronizer is low at edge 2, the column registers at
edges 3 to 6, and the slice reset register of column 3 at edge 7. The entry
gate's enable register is forced on at edge 8, and the gated flops take their
reset at edge 9, the flops behind inferred gates included. Assertion and
release travel the same path, so with one more clock for a sample lost at the
pin, ten clocks of ``rst_n`` put every flop of the block into reset at one
common edge. *Marettimo-ROP interface* asks for 24. The other 14 leave room for
reset stages that timing closure may add in the slices or on the spine, without
a change at the ports.

Register reset length. The ``reg_clk`` side takes its reset at the third
``reg_clk`` edge at the latest, after two synchronizer edges and a sample that
may be lost at the pin. The handshake copy follows the pin within three ``clk``
edges (3.3 ns), both in and out. A fourth ``reg_clk`` cycle keeps the ``clk``
side in reset until after the ``reg_clk`` side has entered it, so both sides
are in reset together for a full cycle. That gives the four ``reg_clk`` cycles
of the interface.

After a core reset the quad ports open once every slice has cleared its tags
and returned its credits. Column 3 leaves reset seven clocks after the first
edge that samples ``rst_n`` high, clears for 64 clocks, returns seven credits
one a clock, and the credits need five more clocks to reach the counter. Ready
rises about 85 clocks after that edge.

A reset of one domain alone acts as follows.

* Core reset alone. The handshake is not reset. It holds the access in
  progress and starts it again once the west core reset has ended, so a read
  returns post-reset state and a table write lands on the reset table. The
  links stay low until the east end leaves reset, and both sides of each L2
  channel restart at the reset credit counts.
* Register reset alone. Both sides of the handshake reset and the access is
  dropped. The drain and command controller runs on the core reset. A drain
  that has started therefore finishes, and the next table write or command
  waits for it.

No port takes a transfer while the logic behind it is in reset. The quad ports
hold ready low, the fill channel ignores beats while its link is low, and the
handshake honors a request only while neither of its two resets is asserted.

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
     - held from the edge that took the request until ``rp_ack`` falls, and
       sampled only after the synchronized request
   * - acknowledge register
     - ``reg_clk``
     - two-flop synchronizer
   * - read-data hold register
     - ``reg_clk``
     - loaded before the acknowledge rises and held until it falls, captured
       into ``rp_rdata`` with ``rp_ack``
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
pin, opened as Clock entry under Slice ports gives. Its enable register sits
beside it on the ungated clock and is clocked from the gate's own point in the
tree. The enable path thus stays local and does not race the slice's insertion
delay.

The slice's busy term also covers each output pulse register that is still
set (``sts_qcredit``, ``sts_cmd_done``, ``fq_valid``, ``ev_valid``). Otherwise
the gate could close on a pulse that is high, and the pulse would repeat when
the gate next opens.

Inside the slice the pipeline, the bank interface, the fill buffer and the
blend-state copy sit behind gates inferred from their load enables, which are
also open under reset. The top gates each spine stage by its valid bits and
the table and port buffers by their load enables. At least 95% of flops must
be behind a gate at each level. The only ungated flops in a slice are the
wake and reset input registers and the enable register.

Scan
----

There are 36 chains, four in each slice and four at the top, mapped to
``scan_in`` and ``scan_out`` as the interface gives. Each chain holds flops of
one clock only. The slice is all ``clk``, and at the top one chain holds the
``reg_clk`` flops and three hold ``clk``. No chain ends on the first stage of a
synchronizer, so a flop that captures an asynchronous signal never drives a
scan output.

Flops are swapped to scan flops after the floorplan and the chains are stitched
by location after the first global placement. ``test_mode`` opens all clock
gates and bypasses the reset synchronizers and reset registers, so that each
flop takes its reset from ``rst_n`` or ``reg_rst_n`` at the pins. A slice chain
holds about 2,000 flops and a top ``clk`` chain about 4,000, which shift in 40
us at 10 ns.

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
from the routed netlist with its parasitics at the setup corner (SS, 0.63 V,
100 C). The workload figure uses the activity of the sustained-workload window
and the idle figure the activity of an idle window that starts once the entry
gates have closed, at least 20 clocks after the last transfer, with both
resets high and no register access.

In the idle window only the clock tree up to the slice gates, the ungated
flops and leakage remain. Leakage is the largest share at 100 C. Each SLVT cell
adds to it, which ties this target to the SLVT share.

Sizes
-----

The requirements estimate 26,000 cells per slice and 14,000 at the top, about
222,000 placed instances with the eight slices and 40,000 unique. Our flop
counts, before the first synthesis:

.. list-table::
   :header-rows: 1

   * - slice
     - flops
     - top
     - flops
   * - pin registers
     - 820
     - quad ports
     - 1,060
   * - quad buffer, Q1, Q2
     - 1,090
     - quad buses on the spine
     - 1,800
   * - line state
     - 400
     - fill beats on the spine
     - 1,350
   * - queue, P0, P1
     - 380
     - evict beats and slots
     - 6,010
   * - P2 to P7
     - 1,800
     - fill requests
     - 440
   * - blend-state copy
     - 980
     - blend-state table and broadcast
     - 1,130
   * - fill buffer
     - 2,060
     - east end and returns
     - 300
   * - evict engine and control
     - 390
     - register port
     - 180
   * - total
     - about 7,900
     - total
     - about 12,300

The slice fits its estimate. At the top the sixteen evict slots alone take
about 4,600 flops, so the 14,000-cell estimate is tight and the first
synthesis decides. The lane count L may then move between 1 and 4 to bring the
slice nearest 26,000 cells. With one lane, pixels of two colors take two clocks
and the eight-pixel rate holds only for pixels of one color.

Verification
------------

The reference model (SystemVerilog) is written from the interface and this
plan before the RTL. It takes quads in arrival order, keeps each tile in
compressed form, and answers fills and register reads. The top-level bench is
written from the specification by someone other than the RTL's author. It
checks each evicted tile and register read against the model, and the
slice is tested where it stands in the top. The runs are:

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - passes when
   * - ``+test=workload``
     - tile-ordered full quads on both ports over resident tiles, pixels of at
       most two colors, one blend state, then an idle window
     - ``FIGURE samples_per_clock`` is at least 31.95, counted as covered
       samples accepted on both ports over at least 4,000 clocks that start
       after the last fill beat is written. The run also writes the activity
       for power.
   * - ``+test=modes``
     - every factor, standard and advanced equation, write mask and constant
       color, blend disabled
     - all tiles match the model
   * - ``+test=random``
     - random quads with misses, table writes and commands, L2 latency swept
       from 1 to 40 clocks, responses reordered and interleaved
     - all tiles and reads match the model
   * - ``+test=newtiles``
     - a stream of tiles touched once each, with an L2 that answers at once
     - the figure is recorded against the bound of about 7.1 samples per
       clock, with no pass bar
   * - ``+test=hazards``
     - fragments to one pixel from both ports into one slice with ``sx1``
       held a clock, repeats in consecutive issue slots, fill beats landing
       while P7 writes their banks
     - all pixels match the model applied in arrival order
   * - ``+test=starve``
     - the L2 holds back request and evict credits for long stretches
     - nothing is lost, and no fill request passes an uncredited evict
   * - ``+test=state``
     - table writes and commands while quads are on the spine, the register
       inputs arriving at their input delay in random clock phase
     - quads accepted before the acknowledge use the old entry and later
       ones the new
   * - ``+test=resets``
     - each reset alone and both together at the minimum length, from a
       random start state, in mid-traffic, at every ``clk`` cycle of a
       register access, with credits and a fill outstanding, then an access
       in the first cycle after the reset
     - no transfer is taken in reset, each ``rp_ack`` answers one request,
       credit counters stay in bounds, beats arrive only for open fills
   * - ``+test=corners``
     - an empty quad followed at once by a quad to another tile on the same
       line, commands after the gates close and in the first clock after,
       beats with no open fill, unmapped addresses, a zero command
     - all tiles and reads match the model, commands finish within their
       bound

The tag and ordering rules and the fill and evict protocol are model-checked
(``make model``) before their RTL, in a channel model and a pipeline model
whose sizes and omissions are given in *Protocol models*. Each counterexample
they find becomes a bench case.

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

Sign-off runs per level on ``rop_slice`` and ``rop_top`` against the locked
limits.
