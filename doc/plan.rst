Marettimo-ROP plan
==================

.. This file is being written. The sections below fix what the units share.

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
pixel beat a clock into the two banks of its pair, and beat 8 into the mask RAM
in two clocks. Beats arrive at most one a clock, so eight entries hold the six
clocks of P7 writes plus the two mask clocks. P7 keeps priority on every write
port.

Evict. A miss on a dirty victim reads its nine beats through issue's read
slots, sends them against slot credits, and sends the fill request only once
every evict beat of the slice has its ``ev_done``. A flush evicts every dirty
line this way and signals ``sts_cmd_done`` once every ``ev_done`` is in.

Blend lanes. L = 2 lanes. A pixel touching k colors holds P3 for ceil(k/2)
clocks, which stalls only P1 and P2.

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
parameter ``LANES`` (1 to 4, 2 by default).
