Slice SRAM clocks: early taps against hold buffers
==================================================

The SRAM inputs need 50 ps of hold at every corner, and their port registers
sit right beside the pins. We tried clocking the SRAMs early, as the clock
plan allowed, and compared it with keeping their clock pins as ordinary sinks
of the tree and buffering the inputs. All three runs used the same placement,
both corners loaded, and the SDC read again behind the tree.

Early taps were made by taking the SRAM clock pins off the clock before the
tree was built and putting each back on the tree net that clocks the gate of
its own port registers (one run), or one buffer level higher (a second run).
Both made hold worse, not better. The nets we could tap run far from the
macro clock pins, and the wire to the pin cost more than the level saved.
With one level up, the clock reached bank 3 after a 121 ps wire at the fast
corner::

   28.27  140.73 ^ clkbuf_4_13__f__09284_/Y (BUFx12_ASAP7_75t_R)
  121.09  261.82 ^ u_bank_interface.g_bank[3].u_bank.u_macro/clk (fakeram_256x128)
         -80.25   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - worst SRAM hold before repair (ps, FF)
     - SRAM pins under 0
     - hold buffers (margin 5 ps)
   * - tap at the port registers' gate
     - -47.9
     - not counted
     - 2,646 (at a 10 ps margin)
   * - tap one level higher
     - -80.3
     - 546
     - 2,975
   * - sink of the tree, as the flops
     - -23.5
     - 520
     - 2,145

We keep the SRAM clock pins as sinks of the tree and let hold repair buffer
their inputs. The channels beside the banks hold those buffers. The hold
report on the SRAM pins at the fast corner is written after the tree as
``reports/clock_sram_hold.rpt``, with the state before repair beside it.

On the routed slice the SRAM inputs hold by +20.9 ps at the fast corner
after extraction, with none under zero (``reports/final_sram_hold.rpt``).

Not checked: whether a dedicated clock buffer at each macro pin, fed from an
upper tree level, would clock the SRAMs early enough to matter. It would need
its own balancing against the port registers.
