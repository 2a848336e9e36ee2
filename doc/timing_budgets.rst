Timing budgets
==============

Both levels are constrained at the slow corner (SS, 0.63 V, 100 C) for setup and at the
fast corner for hold. Each level has one SDC for each mode, ``func`` and ``shift``, in
``constraints/``. The files are in ps and fF, as the ASAP7 views are.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - func
     - shift
     - uncertainty (setup, hold)
   * - ``clk``
     - top and slice
     - 1111 ps
     - 10000 ps
     - 27 ps, 8 ps
   * - ``reg_clk``
     - top
     - 10000 ps
     - 10000 ps
     - 27 ps, 8 ps

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Cell and
net delays carry a 5% derate, early and late. The SRAM and register-file macros of the
slice have a typical view only, so their cell delays carry 10% instead.

Port delays count from the mean clock arrival at the level's own registers, so we write
them with ``at_mean_arrival``. Before the clock tree is built this is the ideal clock.

Each port register may differ from that mean by 30 ps. The flows of both levels trim the
tree towards it, after the tree is built and again on the routed wires: each clock driver
whose port registers lie more than a window before the mean gets a delay buffer at its
clock input, and the mean moves up with every pass. A buffer adds 30 to 60 ps, so each
group is timed again with it, and the buffer is taken back where the group would end more
than 20 ps after the new mean. The window is 8 ps in the slice and in the top's trim on
routed wires, and 12 ps at the top's tree. A late group is brought in only by moving the
mean up to it. ``check-skew`` judges the result on the final layout.

Top ports
---------

The budgets of the top's ports are the specification's. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``sx0_*``, ``sx1_*``
     - ``clk``
     - 400 ps
   * - ``l2f_*``, ``l2e_*``
     - ``clk``
     - 450 ps
   * - ``rp_*``
     - ``reg_clk``
     - 4000 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 400 ps

The requirements give functional mode and scan shift at 100 MHz, and no budget for the
scan ports, so theirs is our own. They stand on the west edge beside the quad ports and
take their 400 ps, timed in ``shift`` against the 10 ns period.

In ``func`` the scan outputs keep that budget, but setup from the scan inputs is timed
against ten core periods, the shift period (``set_multicycle_path -setup 9``, with
``-hold 8`` so that hold stays at the launch edge). With ``scan_en`` at 0 every flop that
a scan input reaches takes D, and the equivalence checks of both levels, which hold
``scan_en`` and ``test_mode`` at 0, find no register whose next state reads a scan input.
A false path would serve as well, but sign-off then takes the scan inputs for asynchronous
inputs and asks for a crossing scheme. Before this, the worst setup path of the top was a
scan input into a slice in the far column: 400 ps of budget, about 310 ps of repeated wire
across 700 um and the slice's own 108 ps from its pin, +0.3 ps at SS in ``func``. A flop
at the head of each chain near its slice would have added cells that serve no function,
and the wire in ``shift`` has more than 9 ns to spare. The shift files keep the same port
figures as ``func``.

Slice ports
-----------

Every slice input is captured in a register beside its pin, and every output leaves from
one, so a path across a slice pin runs from a spine register of the top to a slice
register, or back. We give 60% of the period to the top and 40% to the slice:

* input delay and output delay at the slice are 667 ps (0.6 x 1111 ps), minimum 0;
* inside the slice, a pin to its register or a register to its pin has
  1111 - 667 - 27 = 417 ps.

The outside part is the larger one because it holds the long wire. A spine register sits
in the 50 um spine at its column, and the slice pins are spread along the 164 um edge that
faces it, so the route is up to about 200 um, on M4 and M5. At SS an RVT ``DFFHQNx1``
gives its output after 65 ps, and a ``BUFx4`` driving 10 fF takes 55 ps. With two
repeaters on the route, the 30 ps that port registers may differ from the mean clock
arrival, and the AND-OR merge of the evict and fill-request buses in front of the spine
register, the outside path is near 300 ps against 667 ps. Inside, a pin buffer and at most
20 um of wire to a register with 28 ps of setup take about 100 ps against 417 ps.

A minimum of 0 makes the slice hold its inputs against data that changes at its own mean
clock edge. Real data leaves a spine register 29 ps after its edge at FF, and the top
balances that edge against the slice's insertion delay, so 0 is the safe end. The top
times the slice's real hold requirement from the slice's timing view.

The same figures hold in ``shift``. The slice's configuration gives them to sign-off as its
own port limits.

Crossings and resets
--------------------

The register port is the only crossing between ``reg_clk`` and ``clk``. The request, the
acknowledge and the copy of ``reg_rst_n`` pass two-flop synchronizers, and the address,
write data and read data stay stable while the handshake crosses. Each direction is
bounded with ``set_max_delay -ignore_clock_latency`` of one ``clk`` period, 1111 ps, and
its hold check is removed. No clock group or full false path is used, so the bound is
still timed.

``rst_n`` and ``reg_rst_n`` arrive without a clock and enter through synchronizers. In
``func`` they are bounded to 1111 ps with no hold check. In ``shift``, where ``test_mode``
takes the resets straight from the pins to every flop and the tester holds them, the bound
is one shift period, 10000 ps.

Test mode
---------

In ``func`` both ``scan_en`` and ``test_mode`` are held at 0 by case analysis. In ``shift``
both are held at 1, so every scan flop takes ``SI`` and every clock gate is open. The
clock gates that synthesis infers come with their test pin tied low, so scan insertion
must connect each of them to ``test_mode``, or shift would stop at a closed gate.
