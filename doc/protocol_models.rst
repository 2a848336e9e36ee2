Protocol models
===============

Two Murphi models check the fill and evict protocol and the tag and ordering
rules of the slice at the smallest sizes at which requests collide. ``model/protocol/channels.m``
treats the L2 channels as messages between slices, the top and an L2.
``model/protocol/pipeline.m`` steps one slice clock by clock with all its
tables. We check them with Rumur (Debian package ``rumur``, 2025.02.02), which
writes a C verifier that is compiled with ``-O2 -mcx16`` and run on four threads.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make model``
     - builds and runs both models in both configurations into ``build/model``,
       and fails on an error, a deadlock or a run longer than 300 s
   * - ``make model-variants``
     - runs each counterexample below again, and fails if a variant no longer
       finds its fault
   * - ``make model-clean``
     - removes ``build/model``

Neither target runs in CI, and both need ``rumur`` and a C compiler on the
path. A configuration differs from the file only in its
constants, which the make fragment edits. Idle fields (empty stages, invalid
lines, unused queue entries and message fields) are undefined, so that states
differ only in what matters.

Channel model
-------------

The model holds the slices, the top and the L2 as separate actors:

* each slice has its lines, one evict engine, its slot credits and its count of
  evict beats without ``ev_done``;
* the top has a one-entry fill request register per slice, the request and evict
  credit counters, a slot buffer per slice, and the queue of senders that routes
  each ``l2e_credit`` back as ``ev_done``;
* the L2 answers any open request next, beat by beat, so responses reorder across
  ids and their beats interleave. It writes an evict beat on arrival and returns
  evict credits in arrival order;
* core resets at any point, with the link rules below.

A message that its receiver does not expect stops the search: a fill beat for a
line with no open fill or out of order, a credit beyond the reset count, an
``ev_done`` with nothing outstanding, or a request or evict beat beyond the L2's
credits. The other checks are:

* ownership, where a fill beat may only land in the line that asked for its tile;
* data, where every fill beat must equal the last value the block wrote to that
  beat. Tile contents are one version bit per beat, flipped by every write;
* both credit loops conserve their credits while the link is up;
* from every state, every miss and command can complete (a liveness property,
  which also covers deadlock).

Resets are counted, so after the last one every state must drain without help.

.. list-table:: Channel configurations
   :header-rows: 1

   * - configuration
     - slices
     - lines, tiles per slice
     - credits (request, evict, slot)
     - resets
     - messages in flight each way
   * - ``channels``
     - 2
     - 1, 2
     - 1, 2, 1
     - 1
     - none (delivered at once)
   * - ``channels_lines``
     - 1
     - 2, 3
     - 1, 2, 2
     - 2
     - 1

Both use two beats a tile (the second stands for the mask beat), flush and
invalidate, and at most one open fill per slice.

Left out:

* the spine's latencies and the 8:1 arbiters' order (any order is explored);
* beats 1 to 7, and the full credit counts of 8 and 16;
* two slices with two lines each, which did not finish in five minutes;
* the L2 reordering its own writes, and a check at the L2 that evict beats of one
  tile arrive in beat order;
* the slice pipeline, so that a hit is one atomic write of the tile.

Pipeline model
--------------

One rule firing is one clock. It holds Q0, a quad buffer, Q1 (tag read), Q2
(compare, victim check, reference count), P0, the fragment queue, P2 to P7 and
the P3 hold, and the tables: tag words (valid, dirty, tile), reference counts,
filling and evicting flags, the scoreboard over P2 to P7, the miss and evict
engine, and the fill buffer. The plan's stalls are modelled and nothing else:
the scoreboard hold, the line-ready check, the bank slot check against P7, the
issue stall while the fill buffer holds a beat, and the P3 hold of
``ceil(k/LANES)`` clocks that stalls P1 and P2. Quads may have no covered
sample, and fill beats arrive in any clock after the request.

Each clock checks that no bank port has two users and that the mask write port
has one writer at most. Every issue checks that the pixel reads its own tile's
word and sees the write of the fragment before it, every P7 write checks the
tag, and fill-buffer occupancy must stay within 8. A drained run starts over, so
that a state with no way out is a deadlock.

.. list-table:: Pipeline configurations
   :header-rows: 1

   * - configuration
     - traffic
     - lines, tiles
     - queue, quad buffer
   * - ``pipeline``
     - three quads of two pixels (banks 0 and 1), empty quads allowed
     - 2, 4 (tiles 0 and 2 share line 0)
     - 2, 1
   * - ``pipeline_ports``
     - a pixel of a resident line in bank 0 or 2 in any clock, and misses with
       a clean or dirty victim at any time
     - 1 filled line
     - 1, 1

Both use nine beats a fill and an evict, eight fill buffer entries, two evict
slot credits and a P3 hold of 1 or 2 clocks (``LANES`` of 2). Only beat 0
carries tracked data.

Left out:

* reset, flush and invalidate (the channel model has them), the register port
  and the blend-state table;
* the quad credit loop latency and the extra clock of the fragment queue RAM
  against its bypass;
* pixels 2 to 15 of a tile, more than three quads a run, and pixels of other
  lines in the first configuration;
* the L2 side of evict beats, as a slot credit and its ``ev_done`` return
  together, and the evicted data reaches the L2 at the read;
* the P2 skid entry of the RTL. The RTL has one lane, so a pixel holds P3 for
  up to four clocks, and only the occupancy run used a hold of 4.

Results
-------

Measured from a clean build folder on the shared 15-core machine, four threads
each. Times vary with the load of the machine (the first configuration took
81 s in an earlier run).

.. list-table::
   :header-rows: 1

   * - configuration
     - state
     - states
     - time
     - result
   * - ``channels``
     - 170 bits
     - 5,285,290
     - 88 s
     - no error
   * - ``channels_lines``
     - 170 bits
     - 1,541,544
     - 15 s
     - no error
   * - ``pipeline``
     - 312 bits
     - 2,828,889
     - 35 s
     - no error
   * - ``pipeline_ports``
     - 273 bits
     - 177,120
     - 13 s
     - no error

What the models showed:

* The fill and evict protocol holds with reordered, interleaved responses and a
  core reset in any state, given the link rules below. No fill beat ever reaches
  a line without an open fill, so ``DROPPED_FILL_BEATS`` stays 0 while the L2
  keeps those rules.
* A core reset during a write-back can leave the tile in the L2 with some beats
  new and some old (found with an extra invariant in a run by hand). The
  reference model of the bench must expect either value for each beat of such a
  tile.
* With two fills open per slice, the one-entry request register at the top
  overflows when the second request arrives before the first has gone. With a
  two-entry register the channels still hold (1,724,104 states, no error), so the
  limit of one open fill comes from that register and the fill buffer.
* The plan leaves a gap between Q2 and Q1. Q2 writes the tag word on a miss, and
  the quad behind it in Q1 may already hold the old word, so it compares against
  a stale tag. The tag RAM has one port, so Q1 cannot read in that clock anyway.
* After issue stalls, P7 empties within six clocks only when no pixel holds P3.
  Worked out by hand, with ``LANES`` of 2 the last write can come eight clocks
  after the first stalled clock, and twelve with ``LANES`` of 1. The fill buffer
  still fits in the model: the
  highest occupancy is 7 for a hold of 2 and also for a hold of 4 (328,032
  states), and 6 entries overflow.
* Either rule against the empty-quad case is enough alone in the model: the
  replacement wait with empty quads reaching the slice, or the top's drop with
  only the reference count (1,550,805 states, no error).

Decisions for the specification
-------------------------------

The plan and the interface leave these open. The models assume each of them,
and the specification must state them.

* The top sends no fill request and no evict beat while its link is low.
* The L2 must see the link low, stop sending, and drop its pending responses and
  owed credits before the link rises. Nothing may be in flight in either
  direction when the link rises.
* The top records the sender of an evict beat in a queue as deep as the evict
  credits, at the moment the beat leaves for the L2, and pops one entry for every
  ``l2e_credit``. Recording it when the slice hands the beat over would route
  ``ev_done`` wrongly once the arbiter reorders beats of two slices (not run as a
  variant).
* A slice has one evict engine. A line starts evicting only when no other line
  of the slice evicts, and a flush evicts its dirty lines one at a time.
* Q2 writes the tag word on a miss (valid, the new tile, dirty if the quad covers
  a sample) and on a covered hit to a clean line (dirty). No other stage writes
  it in normal running.
* A tag write at Q2 takes the tag port for its clock, and the quad in Q1 must
  then compare against the word written. The model makes that quad read its tag
  word again in a later clock. Forwarding the written word to a Q1 quad of the
  same index should give the same compare, but it was not modelled.
* Q2 holds a missing quad until the miss engine is free, the victim's count is
  zero, and the victim is neither filling nor evicting. The models free the
  miss engine once the fill request has gone, so the next victim may be evicted
  while that fill is open. The RTL frees it only when the fill closes, so it
  allows fewer orders than the models.
* The reference count rises at Q2 by the covered pixels and falls at the P7
  write. The filling flag falls when the second mask word of the fill is written.
  The evicting flag falls after the last evict read.
* Write ports go to P7 first, then to the fill buffer (a pixel beat needs one
  bank of each pair, the mask beat the mask port for two clocks). The model
  writes its beats in order from eight entries. The RTL keeps all nine beats by
  number and writes the lowest one whose banks P7 leaves free. An evict read comes next and takes the whole issue clock.
  Issue comes last.
* An evict read is made only while a slot credit is free, and beat 8 takes its
  credit at the first of its two mask reads.

Reset rules assumed by the models
---------------------------------

.. note::

   * A core reset clears every slice, the top's request registers, slot buffers
     and sender queue, and sets the request, evict and slot credits to their
     reset counts.
   * The link falls with the reset. While it is low the top ignores every beat
     and credit that arrives, and sends nothing.
   * On seeing the link low, the L2 drops its pending responses and the credits
     that it owes, and ignores requests and evict beats until the link rises.
     Evict beats that it had received stay written.
   * The link rises only after that, with nothing in flight either way. Both
     sides then start from the reset counts.
   * A second reset may come while the link is still low.
   * The pipeline model starts after the tag clear, with every line invalid.

Counterexamples as bench cases
------------------------------

``make model-variants`` finds each of these again.

.. list-table::
   :header-rows: 1

   * - variant
     - what breaks
     - bench case to add
   * - ``two_open_fills``
     - Two misses on two lines of one slice send two fill requests, and the second
       finds the top's request register full.
     - Two misses to one slice on different indices, with ``l2f_req_credit``
       held back. Assert at most one open fill per slice and that no request is
       lost or repeated.
   * - ``link_rises_early``
     - A fill request is on its way when the core is reset. The link rises
       before it arrives, so the L2 takes it after the restart, and the two sides
       together hold one request credit more than the reset count.
     - Core reset in the clock after ``l2f_req_valid``, with an L2 model that
       delays requests. The L2 model asserts that nothing from before the reset
       arrives after the link rises, and credits stay within 8 and 16.
   * - ``send_while_down``
     - A slice misses right after a reset and the top sends the request while
       the link is low. The L2 drops it, the credit is gone and the fill never
       comes.
     - Quads that miss in the first clocks the ports accept after a reset. The
       L2 model asserts that no request or evict beat arrives while the link is
       low, and every fill completes.
   * - ``request_before_done``
     - A dirty tile T0 is evicted for T1 while its last beat still waits at the
       top. When T0 is asked for again, the L2 returns old data.
     - Dirty T0 evicted for T1 on the same index, ``l2e_credit`` held back, then
       T0 touched again. Check T0 against the reference, and assert that a slice
       sends no request while any of its evict beats lacks its credit.
   * - ``replace_while_filling``
     - T0 is resident and dirty. An empty quad to T2 takes the line and starts
       the evict and fill. A quad to T0 then takes the line back while T2 fills,
       because the empty quad added nothing to the count. T2's beats land under
       T0's tag and T0's pixel reads them.
     - Empty quad to T2, then at once a quad to T0 on the same index, with T0
       dirty and a slow L2. Check every pixel of T0, and assert in the slice
       that no miss replaces a line that is filling or evicting.
   * - ``no_tag_reread``
     - A quad to T0 misses, a quad to T2 on the same index waits in Q2 for T0's
       pixels, and a second quad to T0 reads the tag in Q1 meanwhile. T2's miss
       writes the tag and the T0 quad compares against the old word.
     - Three quads back to back to one slice (T0, T2, T0) on one index, with a
       slow L2. Check every pixel against the reference, and assert that the tag
       word compared at Q2 equals the tag RAM word.
   * - ``no_scoreboard``
     - Two fragments to one pixel of a missing tile wait together for the fill
       and then issue in consecutive clocks, and the second reads the word before
       the first writes it.
     - Two quads to the same pixel of a tile that misses, so that both fragments
       wait at the queue head and leave together. Check the pixel against the
       reference applied in arrival order.
   * - ``fill_buffer_six``
     - With 6 entries, seven beats arrive back to back while P7 drains pixels
       that took two clocks in P3.
     - Pixels of three or four colours in banks 0 and 1 just before the first
       fill beat, then the other eight beats in consecutive clocks. Assert that
       occupancy never exceeds 8, and record the highest value (7 expected).
