Slice routed end to end
=======================

The first slice to run through every stage: placement, the pocket clock tree
(see *Slice clock tree round the inner banks*), repair on global routes,
detailed routing, fill, extraction, GDS and the timing views. It was routed
with the read mux of *Slice read mux across the bank pairs* still in the RTL,
so setup was known to miss, and the run was made to prove the stages and give
the top its views. Layer adjustments stay off: at global route every layer
was under 41% used with no overflow, while 0.25 on M2 to M5, or 0.5 on M2,
left 4,590 and 5,097 overflowing edges at the foot of the inner banks.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns, SS)
     - hold WNS (ns, FF)
     - note
   * - placement
     - +0.037
     -
     - 0 overflow, 559 and 672 nets across the bands
   * - clock tree and repair
     - +0.038
     - +0.006
     - 2,145 hold buffers, SRAM pins included
   * - global route after repair
     - -0.951
     - +0.005
     - the read mux nets run round the inner banks
   * - routed and extracted
     - -0.491
     - +0.008
     - 35 router markers, all but 3 in the east channel mouth

The router took 815 s and left 35 markers (14 end-of-line keep-outs, 11
shorts, 6 end-of-line spacings, 3 cut spacings, 1 metal spacing), most of them
at x 130 to 160 um, y 70 to 90 um, where the east channel's wires turn into
the band. Extraction ran over the shorts.

Sign-off timing on this layout (``--only timing``) gave::

   fail setup/func/SS: -0.49517 ns ... side_id[0]$_DFFE_PP_/QN to ... p2_word[41]$_DFFE_PP_/D; 147 of 18706 endpoints miss
   fail setup/func/TT: -0.20021 ns ... 5 of 18706 endpoints miss
   fail setup/func/FF: -0.027617 ns ... 2 of 18706 endpoints miss
   fail slew/func/SS: 251 pins over; worst load_slew8308/A 0.7975 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst load_slew9547/Y 40 fF (at most 23.04)
   figures: period_ns=1.111 setup_slack_ns=-0.49517 hold_slack_ns=0.007312

Hold, clocks, port budgets, constraints, exceptions, parasitics and corners
passed. The flow's own figure (-0.491 ns) was within 5 ps of sign-off's. All
147 failing endpoints are ``p2_word``, ``skid_word`` and two ``ev_data``
bits, and the slew faults are the repair buffers of the same nets, which
were placed for straight wires and then routed round the banks.

Second run
----------

The route stage now repairs once more on extracted wires after the detailed
route, with the router held to 900 s a call. On extracted wires the repair
sees where the read mux nets really run, and puts its repeaters there. The
same placement and tree (on the netlist of the committed slice RTL, 26,877
cells) then closed setup:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns, SS)
     - hold WNS (ns, FF)
     - router markers
     - pins over a slew limit
   * - routed, first run
     - -0.491
     - +0.008
     - 35
     - 251
   * - first round of the repair on extracted wires
     - -0.264
     - +0.007
     -
     - 382 at or over
   * - routed, repaired and routed again (46 rounds)
     - +0.001
     - +0.007
     - 0
     - 29 at or over

Sign-off timing on the second layout::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 49 pins over; worst _35349_/A1 0.6004 ns (at most 0.32), load_slew7675/A 0.5675 ns (at most 0.32)
   figures: period_ns=1.111 setup_slack_ns=0.001387 hold_slack_ns=0.00708

Clocks, port budgets, constraints, exceptions, parasitics and corners passed
again. The route stage took 12 minutes in all. Left open: 49 pins over the
320 ps slew limit at SS (32 at FF), on nets that cross the band, where no
row can hold a repeater. The repair's last rounds mended none of them. The
read mux still crosses the banks and should move into P3 as the read mux
record says; setup now passes by 1.4 ps only.

Third run
---------

The RTL then registered the P2 word per bank pair beside its banks, and the
pair select moved behind those registers. The words no longer cross a bank
in front of a register, but the bank select (``side_id``) and the P2 enable
still fan out from the centre to both channels, so global routes still read
badly before the last repair.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns, SS)
     - hold WNS (ns, FF)
     - note
   * - placement
     - +0.012
     -
     - 575 and 505 nets across the bands
   * - global route after repair
     - -0.703
     - +0.008
     - ``side_id[2]`` to ``p2_pair_word[0]``
   * - routed, repaired on extracted wires (9 rounds kept)
     - +0.004
     - +0.008
     - 2 router markers, 192 limit pins

Sign-off timing::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   1 of 13 items passed
           fail slew/func/SS: 187 pins over; worst load_slew8814/A 0.9445 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 90.151 ps (at most 60), u_bank_interface.p2_pair_word[1][114]$_DFFE_PP_/CLK; 1 of 8953 pins over
   figures: period_ns=1.111 setup_slack_ns=0.018311 hold_slack_ns=0.007695

The route stage took 531 s. The slew faults are the subject of *Slice slew
faults round the banks*. The one slow clock pin was not looked into.
