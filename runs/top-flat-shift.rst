Flat timing in shift: router against the open timer
===================================================

The flat check (``scripts/flat_timing.tcl``) reads the top with its eight
slices as one netlist, both final netlists and SPEF, and the SS and FF corners
in one session a mode. In shift the router read +168.7 ps of setup, while the
open timer had read +859 ps on an earlier layout, on other paths. We ran the
unchanged script in both on the layout of commit 77233f9 (the router 21 s,
OpenSTA 3.6 min in shift and 12.8 min in func) and compared the same paths
with ``report_checks -format full_clock_expanded``, ``report_edges`` and
``report_net``.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - router
     - open timer
   * - shift SS setup
     - +168.7, ``u_reg_port.address[3]`` to ``u_reg_core.read_data[19]/D``
     - +851.0, ``u_reg_core.ack`` to ``u_reg_port.u_ack_sync.sync_stage1/D``
   * - shift FF hold
     - +15.1, ``u_slice_2/u_quad_input.buffer_quad[3][137]`` to ``[0][137]/SI``
     - +17.7, ``u_handshake_reset_sync.sync_stage1`` to ``sync_stage2/D``
   * - func SS setup
     - +10.4, ``u_fill_evict.capture_beat[1]`` to ``ev_data[222]/D``
     - +10.2, the same path
   * - func FF hold
     - +15.1, ``buffer_quad[3][137]`` to ``[0][137]/SI``
     - +10.9, ``u_recompress.p6_word[117]`` to ``p6_word[87]/SI`` (router +15.75)

On the final layout of the clean run of commit b5ef5e2 the same two runs
read alike: the router +196.8 ps (``u_reg_port.address[6]`` to
``u_reg_core.read_data[5]/D``), the open timer +796.1 ps
(``u_reg_port.request`` to ``u_reg_core.u_request_sync.sync_stage1/D``, an
ungated register). On each other's worst paths the two agree to about 2 ps where both time them
(``ack`` to the synchronizer: 850.99 against 851.02 ps). On the router's worst
shift path the open timer prints "No paths found".

Why they differ
---------------

* **Clock gates in shift.** Each ASAP7 clock gate has an unconditional CLK to
  GCLK arc and two conditional falling arcs, one of them on
  ``ENA + !ENA*SE``. With ``test_mode`` holding SE at 1 that condition is
  true, and the open timer then disables the unconditional arc, so only the
  falling edge reaches the gated registers::

     router      CLK -> GCLK combinational   ^ -> ^ 18.19:20.22:9.96:10.67
     open timer  CLK -> GCLK combinational   Disabled by constant

  82,555 of the 83,051 registers sit behind a gate, so in shift the open
  timer timed only the 496 ungated ones, with no warning (``check_setup
  -no_clock`` is silent, because the falling edge still arrives). The router
  passes the rising edge. Sign-off's shift run passes it too and read
  +190.1 ps on the same ``address[3]`` path with its own extraction. With the
  condition removed from a copy of the register libraries, the open timer
  read +168.8 ps, within 0.1 ps of the router.
* **No wires at FF in the open timer.** The script reads each SPEF once,
  without a corner. The router annotates both corners, while the open timer
  gives the wires to the first corner only, and its annotation report looks at
  that corner alone. ``clk`` reads 0.1077 fF of wire at FF in the router and
  0 in the open timer. This accounts for every FF difference, such as the
  func hold path above.
* **Joined inputs.** The router times the inputs of a gate that carry one
  signal as switching together, about 5 ps slower a gate. This makes the
  router the more pessimistic of the two.
* **D pins in shift.** Both timers, and sign-off, keep the setup check on D of
  the scan flops while ``scan_en`` is 1. The shift worst (+168.7 ps) is a
  functional crossing into D under the 1111 ps bound, which a scan flop
  ignores in shift. It adds only pessimism.

The router's figures are the ones to judge by, and the check runs there. The
open timer's shift figures come from a session in which nearly every register
had lost its rising clock edge, and should not be quoted. A guard in the
check against a corner without wires, and reading the clock gates as the
router does, would let the script run in either timer. Neither was added, so
the check is valid in the router only.
