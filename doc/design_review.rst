Marettimo-ROP design review
===========================

The plan was reviewed before any design work, with only the requirements and
the plan in hand. Each finding was shown by working a concrete case through
the plan, across ordinary operation, limits and mode changes, and budgets.
Every finding below was fixed in the plan, and no requirement was eased. R1 to
R13 came from the first reading, and R14 to R17 from a second reading of the
fixed plan. The fixes are given as built.

Runs written as ``+test=name`` belong to the top-level bench, and all eleven
of its runs pass on the committed RTL. The channel and pipeline models are the
Murphi models of *Protocol models*, and both finish without an error. Layout
runs are named as in the run table in runs/. A check marked "not yet run" has
no result.

The changes made after the second reading (the RAM port registers that make
the trip from Q0 to the bank write 12 clocks, the P2 word registered per bank
pair, the fill buffer that holds a whole tile, the dirty-line copy for flush
and the redo of a table write cut by a core reset) had a third reading of
their own, R18 to R24 below. It read the RAM wrappers and models, the bank
interface, issue, fill and evict, tag and order, the register core, quad
input, fragment queue, state copy, the slice and the clock gate in full,
against the pipeline, memory, reset and gating sections of the specification
and the reset, L2 channel, tile format and register port sections of the
interface. The lanes, the recompressor, the spine and the arbiters were not
part of it.

R25 is a fault of release 1.0, found by reading the RTL of the fill channel
against the interface after the release, and mended in release 1.1 by an ECO
on the 1.0 top. R26 to R30 came from a reading of that fix by a reviewer who
had no part in it, with the requirements, the interface, the plan's fill
section and the patch in hand. It worked the request held for credits with
strays at each window edge, the earliest legal response, two slices' requests,
core reset and link down with a request waiting, by hand and in a short
simulation of the east end of its own, and read the flush and invalidate case
without finishing it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A fill beat and a P7 write meet on one single-port bank, or on the one
       mask write port. With the L2 answering in 10 to 20 clocks under full
       traffic, about half of the pixel beats and both mask words collide, and
       one write is lost without a trace.
     - high
     - P7 owns every write port. Fill beats wait in a fill buffer and are
       written when P7 does not write their banks, and evict reads take
       issue's read slots.
     - ``+test=random`` (seeds 21 and 22, L2 latency up to 40 clocks).
       ``+test=hazards``. Wrapper assertions on the banks and the mask RAM in
       every run. Pipeline model (``pipeline_ports``).
   * - R2
     - At power-up no wake arrives, so the slice entry gate stays shut through
       reset and the gated flops keep unknown values. The tag RAM is never
       cleared, and the first miss evicts a random dirty line to a random
       tile.
     - high
     - The entry gate is forced open while the slice reset is asserted, and
       inferred gates open under reset. Each slice writes its 64 tags invalid
       before it returns quad credits. The reset length counts the gate.
     - Four-state reset check, passes on the RTL of both levels, not yet run
       on a netlist. ``+test=corners`` (a miss on every line right after
       power-up). ``+test=resets`` (a reset in mid-fill, then that tile
       again).
   * - R3
     - A core reset alone in the middle of a register access. Whether the
       acknowledge is seen depends on the phase of the two clocks, the access
       can be carried out twice, and a stale acknowledge completes the next
       request with wrong data.
     - high
     - The ``clk`` side of the handshake is reset by ``reg_rst_n``
       synchronized into ``clk``, not by ``rst_n``. An access caught by a
       core reset waits and is carried out once after it, and a table write
       whose acknowledge is still crossing back is written again.
     - ``+test=resets`` (a core reset starting in every ``clk`` cycle of a
       read and of a table write). Crossing check at sign-off, not yet run.
   * - R4
     - A core reset alone while evict credits and a fill response are
       outstanding. Credits that come back late overflow the counter or stall
       the channel, and late fill beats land in a line that now waits for
       another tile.
     - high
     - ``l2f_link_up`` and ``l2e_link_up`` fall by the third edge of a core
       reset and rise only after the east end leaves it. The L2 drops its
       pending responses and owed credits while they are low, both sides
       restart at the reset counts, and beats for no open fill are dropped and
       counted.
     - ``+test=resets`` (core reset with fills open and evict credits owed,
       late L2), with the L2 model checking credit bounds and beats for open
       fills only. Channel model (``channels``, ``channels_lines``).
   * - R5
     - A quad with no covered sample misses, takes line 9 for tile T2 and adds
       nothing to its count. The next quad, for T3 on line 9, replaces the
       line while T2 is still filling, and T3's pixels blend onto T2's data.
     - high
     - The distributor drops empty quads, and Q2 drops any that reach it. A
       line is replaced only at a count of zero and with no miss in progress
       in the slice.
     - Pipeline model (``pipeline``, empty quads allowed, and the
       ``replace_while_filling`` variant). ``+test=corners`` (an empty quad to
       T2, then at once a full quad to T3 on the same line).
   * - R6
     - Three quad credits per slice (Q0 and a two-entry buffer) meet a credit
       loop of about 11 clocks to column 3. Tile-ordered traffic, four quads
       of a tile to one slice, then reaches 3.6 pixels per clock instead of
       eight.
     - high
     - A four-entry quad buffer and seven credits per slice. The plan derives
       the loop (13 clocks to column 3) and the six credits it needs.
     - ``+test=workload`` with tile-ordered traffic on both ports, 32.0
       samples per clock against 31.95.
   * - R7
     - With ``sx0`` always first, a newer ``sx0`` quad overtakes an older
       ``sx1`` quad that waits for the same slice, and two fragments to one
       pixel blend in reverse order.
     - high
     - A head quad waits for any older quad of the other port bound for the
       same slice, and ``sx0`` counts as older only between quads that arrived
       at the same edge. The interface states the order between the ports.
     - ``+test=hazards`` (both ports on one pixel in the same clock and in
       pairs), against the model applied in arrival order.
   * - R8
     - With a 3-bit response id, two fills open in one slice and answered out
       of order write tile B into tile A's line.
     - high
     - Ids carry ``{slice, line}`` (9 bits), beats of different responses may
       interleave, and a slice keeps one fill open at most.
     - Channel model (two slices, an L2 that reorders). ``+test=random`` with
       responses reordered and interleaved.
   * - R9
     - A flush or invalidate sent after the drain finds every slice clock
       gated off. The command is never taken, ``rp_ack`` never rises and the
       dirty lines are never written back.
     - high
     - The wake precedes every input that a slice must take (quads, fill
       beats, table writes, commands), the input valids also hold the gate
       open, and a running command counts as busy.
     - ``+test=corners`` (commands after idle gaps of 0 to 46 clocks, on a
       clean block within the plan's bound).
   * - R10
     - The strip above the inner banks is the only east-west passage over
       them (the macros block M1 to M4 and M5 runs north-south). Read, write,
       address and mask traffic needs about 540 wires against about 500 M4
       tracks, and 800 if a whole beat goes to one pair.
     - medium-high
     - The bank pairs split by ``x[0]``, so each beat splits 128/128. The
       ``fd_`` and ``ev_`` data pins split by halves above their pair
       channels, beat 8 carries one mask word in each half, and the strip
       holds no cells or RAMs.
     - Global routing of the placed slice without overflow
       (``slice-layer-adjust-none``, ``slice-route-2``). Not yet run on the
       RTL with the P2 word registered per pair.
   * - R11
     - The plan claimed that the queue hides fill latency for a stream of new
       tiles. Nine beats per fill on a one-beat channel hold the block near
       1.8 pixels per clock, and a workload window that includes the warm-up
       cannot reach 31.95.
     - medium
     - The plan states the bound and that the sustained rate needs resident
       tiles, and the workload run measures only after the last fill.
     - ``+test=newtiles``, 5.27 samples per clock against the bound of about
       7.1. ``+test=workload`` window.
   * - R12
     - P4 with exact /255 rounding takes about 1,226 ps at RVT against
       1,084 ps, 142 ps short, and overlay's ``(As - Cs)(Ad - Cd)`` adds about
       220 ps more.
     - medium
     - Factor selection and operand differences move to P3, the rounding is
       fused into the multiply, and the lanes are planned in LVT, with SLVT
       inside the 35% share if needed. An extra lane stage would take the trip
       past the 12-clock scoreboard assumption, so it was not taken.
     - Trial synthesis, 26,728 cells with one lane and 1.111 ns met by its
       estimate. Routed slice meets sign-off setup at SS (``slice-route-2``)
       on the netlist from before the P2 word was registered per pair.
   * - R13
     - P7 registers that drive SRAM inputs directly give 42 to 51 ps of hold
       at FF against 50 ps plus 8 ps of uncertainty, on about 650 pins per
       slice.
     - low-medium
     - The SRAM clock pins stay sinks of the tree and hold repair buffers
       their inputs. Early taps were tried and made hold worse.
     - ``slice-sram-clock-sink`` (-23.5 ps before repair, 2,145 hold buffers,
       +5 ps after). Sign-off hold met on ``slice-route-2``.
   * - R14
     - Six one-pixel quads at place 0 of different tiles issue in clocks 0 to
       5, so P7 writes bank 0 in clocks 6 to 11. Beats 0, 1 and 2 of a fill
       arrive in clocks 6, 7 and 8, and beat 0 needs bank 0. Beat 2 finds the
       two-beat fill buffer full and, since a fill beat cannot be refused, is
       lost.
     - high
     - The fill buffer keeps all nine beats by beat number, so it holds a
       whole tile. Issue stalls while it holds a beat, P7 keeps priority, and
       one fill is open per slice.
     - ``+test=hazards`` (the six quads, with the first beat swept across
       their writes in 48 steps). Wrapper assertions. Pipeline model with an
       eight-entry buffer in arrival order (``fill_buffer_six`` variant).
   * - R15
     - A register write samples address and data before they arrive. The
       request is synchronized into ``clk`` straight from the pin, while
       address and data may reach the pins up to the 4 ns input delay later,
       so ``clk`` can take them before they settle.
     - high
     - Address, write bit and data are registered in ``reg_clk`` a cycle
       before the request goes on to ``clk`` and held until the handshake
       ends. Their paths into ``clk`` carry a maximum-delay bound.
     - ``+test=state`` with the register inputs arriving at their input
       delay. Crossing check at sign-off, not yet run.
   * - R16
     - A blend-state write overtakes a quad still on the spine. The top sees
       every slice idle while a quad for column 3 sits in the spine
       registers, writes the copies, and the quad blends with the new entry
       although it was accepted before the acknowledge.
     - high
     - The drain waits until the port buffers are empty, every quad credit is
       back and every slice shows idle, and status and credits return through
       the same stages.
     - ``+test=state`` (table writes with quads for the entry on their way to
       column 3, old entry for quads accepted before the acknowledge).
   * - R17
     - The evict credit was used as an ordering guarantee that the interface
       did not state. A slice sends its fill request once its evict credits
       are back, so an L2 that returns a credit before the beat is visible to
       fills answers the refill of that tile with stale data.
     - high
     - The interface states that a credit returns only once every later fill
       sees the beat and that credits return in order, and a flush
       acknowledges only once all of its credits are back.
     - Channel model (data of a refill, and the ``request_before_done``
       variant). ``+test=random`` and ``+test=starve`` with an L2 model that
       makes each evict beat visible 1 to 40 clocks after it arrives, returns
       its credit only then, and asserts that no fill request comes for a
       tile with a beat not yet visible.
   * - R18
     - A table write cut by a core reset is written twice. The redo flag
       clears on the edge after ``op_done``, so in the clock where
       ``op_done`` is high the idle core starts the same write again, and
       ``drain`` falls for one clock between the two. The quad ports open
       for one clock, close, and open for good 103 clocks after reset, past
       the interface's 100.
     - medium
     - The redo starts only outside the clock of ``op_done``. The fault was
       shown by a unit bench of the register core and by a top-level run
       with a 24-clock core reset after an acknowledged write. Those benches
       were not kept and were not run on the fix.
     - ``+test=resets`` passes. The bench does not yet time the ports'
       ready after a reset with a cut write, so a return of this fault would
       pass it.
   * - R19
     - A register-port reset during a core reset that has cut an
       acknowledged table write clears the redo, and the write is lost
       although the requester saw ``rp_ack``.
     - low
     - None. The interface defines each reset alone and not this overlap.
     - Not run.
   * - R20
     - With the port registers, a P7 byte write and a pixel read of another
       byte of the same mask word reach the mask RAM on one edge. The model
       returns the stored bytes. A macro that disturbs the whole word on such
       an edge would corrupt masks in silicon only.
     - medium
     - None in the RTL. It rests on the macro's read-during-write behaviour,
       which the kit's views do not state.
     - Not testable on the models.
   * - R21
     - A Q2 tag write ranks below the flush and clear walks and is dropped if
       a walk is active. Correctness rests on walks starting only in an idle
       slice.
     - low
     - None. An assertion that no tag write meets an active walk would make
       the rule visible.
     - Not run.
   * - R22
     - A fill beat for another line, or one that arrives with no fill open,
       is dropped without a count or an assertion, and a duplicate beat in
       the clock of ``fill_closed_q`` would close the next fill early. None
       can happen under the interface rules.
     - low
     - None. Assertions on both would catch a fault of the top's decode.
     - Not run.
   * - R23
     - Two control registers (``q1_status`` in tag and order,
       ``invalidate_after`` in fill and evict) have no reset. Both are read
       only under a valid bit that is reset.
     - low
     - None. The four-state reset check passes with them.
     - ``make check-xreset-rop_slice``.
   * - R24
     - The skid entry keeps both pair words (256 flops) though only the
       pixel's own pair is read, and ``side_id[2]`` and ``p2_id[0]`` are
       single flops that fan out across the band to both channels.
     - low
     - None. They cost area and repair buffers, not function.
     - Layout runs in runs/.
   * - R25
     - Release 1.0 opens a fill at the east end when the request arrives
       there. With the L2 holding all 8 request credits, slice 2 misses on
       line 5 and its request waits. A stray beat 8 under id 0x085 matches
       the record and closes it, so the nine real beats that follow the
       credit are dropped and counted, slice 2 never leaves its miss, and the
       quad ports and every later table write or command hang. Strays 0 to 7
       in that window enter the slice uncounted, strays 9 to 15 are ignored
       instead of counted, and beats in the two clocks after the arrival are
       taken before the L2 can have seen the request.
     - medium
     - The interface defines the clocks in which a fill is open (*Open
       fills*). The decode matches only fills whose request stood on
       ``l2f_req_valid`` before the clock of the beat, which the waiting bit,
       the request's output registers and a new register of the request that
       the L2 sampled tell apart. The record that keeps the slice awake still
       opens at the arrival. Release 1.1, an ECO on the 1.0 top.
     - ``+test=stray_window`` (fails on the 1.0 RTL, passes on the patched
       RTL and netlists).
   * - R26
     - A second beat 8 under the id of an open fill, in its window, is taken
       and closes the fill before the response's own beat 8, and the fill
       buffer then waits for beats that never come.
     - medium
     - The interface now requires the L2 to send no other beat 0 to 8 under
       the id of an open fill. The block cannot tell such a beat from the
       response's own.
     - Not testable against a conforming L2. The bench's L2 model never
       sends one.
   * - R27
     - ``fill_live`` adds gates ahead of the decode's slice multiplexer, on
       the paths from the pin registers into ``fd_valid`` of slices 3 and 7,
       the fill registers of column 2, ``fill_open`` and the dropped-beat
       pulse.
     - low
     - None in the RTL. The ECO's timing is checked at sign-off.
     - ECO sign-off (setup at SS).
   * - R28
     - ``seen_slice`` has no reset and loads in every clock. It is read only
       under ``seen_valid``, which is reset.
     - low
     - None.
     - ``make check-xreset-rop_top`` on the patched RTL and the ECO netlist.
   * - R29
     - The documents used "open fill" both for the window of *Open fills* and
       for the record from the arrival to beat 8, said in one place that the
       fill channel drops beats while the link is low where it ignores them,
       and gave the plan's window as "two edges after the send" without
       naming the clocks.
     - low
     - The record is now the fill record, the reset section says ignores,
       and the plan names clocks ``n``, ``n+1`` and ``n+2``.
     - Reading of the documents.
   * - R30
     - When the fix was read, the bench had no run that sends a stray under
       a waiting request's id, and the ECO had no sign-off configuration.
     - high
     - ``+test=stray_window`` in the ECO's bench patch, and the ECO's own
       sign-off configuration with a frozen table.
     - ``+test=stray_window``, ECO sign-off.
