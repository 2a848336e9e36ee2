Slew margin at the ECO, and a trim that can take back its buffers
=================================================================

The slice of commit c926ebb failed sign-off on one pin, ``load_slew9033/A``
at 0.3286 ns against 0.32 ns at SS (slice-signoff-7, *Slice port buffers and
the slice's timing view*). These runs found why and mended it, and in doing
so found a fault in the port-register trim of both levels.

Slew
----

The final database of c926ebb, extracted with the platform's rules in the
router and timed at SS, reads that pin at 0.3107 ns; sign-off's own
extraction reads 0.3286 ns. The ECO asks for 20% of each slew limit in hand,
but the router's repair on extracted wires calls its slew and load repair
only where a limit is broken: every round of that ECO logged no pin over a
limit, so no repair ran. With the limit at 0.256 ns, 104 pins of that
database were over it, the worst at 0.3149 ns.

The ECO now sets the design's slew limit to the cells' 320 ps less the
margin before it repairs, and the final stage reads the constraints again
without it. In the slice the first round then found 150 slew violations and
five rounds left none; no pin of the final database is over 0.256 ns in the
router's extraction. ``signoff run --only electrical,slack,clocks`` on that
slice passed every slew and capacitance item and slack, with setup +36.3 ps
and hold +13.8 ps; its one failure was the pending row, which had nothing
left to cover and was removed. On the slice of slice-retrim-3 the same run
passed electrical (13 of 13 items) and slack, setup +35.7 ps and hold
+13.8 ps.

Trim
----

The top routed against the new slice views read 37.4 ps of port-register
skew (``check-skew``, limit 30 ps). The late registers were the quad port
entries of ``u_quad_port_1`` behind ``clockgate$_489`` and evict registers of
``u_spine_3`` behind ``clockgate$_164``, each behind a ``clock_retrim``
buffer of the ECO: a group a few ps more than the 8 ps window early had
taken a ``BUFx4`` of about 57 ps at SS and ended 37 ps late.

The trim (*Timing budgets*, Clocks) now times each group again with its new
buffer and takes the buffer back where the group ends more than 20 ps after
the new mean; such a driver is not tried again. A first form of that took
the top to 21.9 ps. A third pass on the slice's routed wires took the slice
from 29.9 to 22.9 ps, but the new slice views changed the top's tree, and
there more passes chased the mean up away from groups that no buffer could
help: 29.8 ps after three passes, 44.2 ps after five. The trim now also takes
a whole pass back, and stops, where the pass leaves the worst register
further from the mean than before.

All runs on the working build at four layout threads, figures from the
flow's final report and ``check-skew``:

.. list-table::
   :header-rows: 1

   * - run (``runs.csv``)
     - change
     - port-register skew slice / top (ps)
   * - slice-slew-margin, top-route-17
     - slew limit less the margin at the ECO
     - 29.9 / 37.4
   * - top-route-18
     - a trimmed group over 20 ps late takes its buffer back
     - 29.9 / 21.9
   * - slice-retrim-3, top-route-19
     - three passes on the slice's routed wires
     - 22.9 / 29.8
   * - top-route-20
     - five passes on the top's routed wires
     - 22.9 / 44.2
   * - slice-trim-guard, top-route-21
     - a pass that widens the spread is taken back and ends the trim (commit
       c6460c9)
     - 22.9 / 21.9

In the last run the slice's trim on routed wires delayed 39, 40 and 1
drivers; the top's tree trim took its only pass back (24.9 to 26.5 ps on
estimates), and its trim on routed wires delayed 41 drivers, took 2 back, and
took its second pass back (21.2 to 23.6 ps). The flow's final setup slack is
+1.2 ps in the slice and +59.1 ps at the top, hold +15.0 and +16.1 ps, with
no router marker, antenna or wiring fault at either level.
