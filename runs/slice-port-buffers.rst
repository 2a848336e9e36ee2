Slice port buffers and the slice's timing view
==============================================

``make check-liberty`` holds each level's Liberty views within 5 ps of flat
timing. On the views of the first clean run (commit b5ef5e2) the slice's
failed at every corner: 10.13 ps at SS, 10.29 at TT and 8.64 at FF, on seven
inputs (``bs_data[0,3,4,6,8]``, ``fd_data[128,130]``). *Hand-off views*,
Liberty views against flat timing, gave the analysis of that miss.

Cause
-----

The final DEF of the second clean run (commit 2eaee6f) shows it. Every port
gets a ``BUFx2`` from ``buffer_ports``, but the incremental placement drew
these buffers towards their loads, and hold repair made some of them delay
cells::

   bs_data[6]    pin at (69.420, 116.598)   input3621  HB2xp67_ASAP7_75t_R  at (68.904, 47.790)
   bs_data[0]    pin at (68.556, 116.598)   input3593  HB1xp67_ASAP7_75t_R  at (68.526, 49.950)
   fd_data[128]  pin at (128.748, 116.598)  input3672  HB1xp67_ASAP7_75t_R  at (81.702, 115.830)
   bs_data[1]    pin at (68.700, 116.598)   input3604  BUFx2_ASAP7_75t_R    at (68.094, 113.670)

Output buffers stood up to 97.6 um from their pins (``ev_data[146]``). The
wire between a pin and its far buffer is driven by the top's cell, and the
view counts it as a lumped pin load.

Runs
----

All on the working build at four layout threads, each followed by ``make
handoff`` and ``make check-liberty``. Figures of the Liberty check are the
worst arc error at each corner; skew is ``check-skew``.

.. list-table::
   :header-rows: 1

   * - run (``runs.csv``)
     - change
     - slice view error SS / TT / FF (ps)
     - port-register skew slice / top (ps)
   * - slice-port-inputs
     - input buffers placed at their pins before the incremental placement,
       held (``FIRM``) and kept with their pin's net
     - 5.13 / 4.35 / 3.33, all on ``ev_data`` outputs
     - not run
   * - slice-port-buffers, top-route-15
     - output buffers too: 822 buffers, the farthest 11.6 um from its pin
     - 1.32 / 0.76 / 0.59
     - 44.2 / 36.8
   * - slice-port-trim, top-route-16
     - port-register trim in the slice, and three passes of 8 ps at the
       top's ECO
     - not run
     - 29.9 / 28.2

A first try collected the input buffers after ``repair_design``, which had
resized most of them, and held only 44 of 495. The buffers are now collected
right after ``buffer_ports``.

Skew
----

Holding the buffers changed placement and so the trees. In the slice, the
east channel's pocket came out a tree level deeper: the entry gate drove two
loads where it had driven one, and one more leaf buffer stood ahead of the
pocket's tap. The ``ev_data`` registers there were clocked at 385 ps, against
a mean of 341 ps over the 886 port registers and 350 ps in the second clean
run. In the top, the quad port registers of ``u_quad_port_1`` were 37 ps late
and the evict registers of ``u_spine_3`` 29 ps early.

The slice had no port-register trim; the top trimmed once on the routed
wires. The trim is now one procedure for both levels (*Timing budgets*,
Clocks): each driver whose port registers sit more than the window before the
mean gets a delay buffer, and the mean moves up with each pass. A late group
is brought in only by moving the mean up to it. In the slice the trim on
placement estimates delayed no driver, since the bands appear only on routed
wires; the two passes on the routed wires delayed 39 and 40 drivers. In the
top the three passes delayed 36, 18 and 37.

The slice's 29.9 ps leaves 0.1 ps to the project's 30 ps. The flow's setup
slack in the slice fell from +10.4 ps (second clean run) to +0.2 ps, and the
top's final database counts one wire loop on M1, on the net of a trim buffer
(``clock_retrim_66``), which the flow's wiring check lists.

Clean run of c926ebb
--------------------

``make signoff`` on a fresh clone of c926ebb, with an empty build folder and
four layout threads, built both levels to the same final DEFs as the working
build. Its call of the sign-off command gave ``--record`` and ``--release``
together, which the command refuses::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project checks then ran on that layout and passed, with the figures
above, flat timing of +26.7 ps setup and +15.1 ps hold in ``func``, +147.0 ps
and +15.1 ps in ``shift``, and idle power at 6.26%. The hand-off and the
Liberty check followed and passed: 1.12, 0.62 and 0.47 ps in the slice, 2.79,
1.24 and 1.49 ps at the top (SS, TT, FF). ``signoff run signoff/rop_slice.toml
--record`` on the same clone (slice-signoff-7) failed on one pin::

   FAIL  electrical   11 of 13 items passed, 121 s
         fail slew/func/SS: 1 pins over; worst load_slew9033/A 0.3286 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst load_slew9033/A 0.3286 ns (at most 0.32)
   SIGNOFF FAIL rop_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +36.0 ps and hold +13.8 ps. The pin is the input of a repair
buffer at the south edge (56.5, 0.3), which ``rebuffer5224`` (``BUFx2``,
SLVT) drives over 86 um of M5 from the scan input of
``u_bank_interface.p2_pair_word[0][99]``. The flow's repair on the extracted
wires keeps 20% of each slew limit in hand and did not see it. The figures
of this failed run are not in ``runs/signoff.csv``, which still holds those
of the second clean run. The top's sign-off has not been run on this layout.
