Read registers under their pins
===============================

Every register fed straight from a macro data output (the E3 registers
``read_entry_q`` of the four map banks, ``low_data_q`` and ``high_data_q`` of
both crossing FIFOs) now stands under its own pin. The runs below read netlist
``09b12c3691d6fca1`` (31,009 cells, 6,133 registers) and
``constraints/mce_func.sdc`` ``05e275e657372ce0``, through ``make place
place-report`` at four threads, each in a work folder of its own.

Cause
-----

A read register has one connection on its D side, the macro pin, and many on
its Q side: the trim and replace logic of the bank and the completion path to
``u_ingress.u_completion_skid`` at the north centre. Timing-driven global
placement weighs the Q side as the late one and pulls the register away from
the pin. The repairs inside placement then put a buffer or an inverter pair on
the longer ``A_DOUT`` net, inside the read half of the update loop. On this
netlist the registers stayed within 60 um of their pins, but 172 of the 384 data
outputs carried a buffer. On an earlier netlist the placer moved some of bank
3's read registers about 600 um, as the first placement record shows.

Fix
---

``flow/read_registers.tcl`` runs before global placement
(``PRE_GLOBAL_PLACE_TCL``). For every data output of every macro it follows the
net through buffers to the one register it feeds, and stops the run
(FLW-0140) if it finds none or more than one. Each register is put at its pin's
x position in one of the two rows just outside the macro's keep-out on the pin
side, neighbours alternating between the rows, since the pins stand 11.24 um
apart and a scan flop is 16.8 to 19.2 um wide. The registers stay ``FIRM``
through the rest of the flow.

.. code-block:: text

   Read registers: 64 under u_bank0.u_sram.u_macro, rows at 703.08 and 699.30 um
   Read registers: 32 under u_rx_fifo.u_sram_high.u_macro, rows at 253.26 and 257.04 um
   Read registers: 384 placed and held

Before and after
----------------

Slacks are at the slow corner with ideal clocks and placement parasitics, from
``flow/place_report.tcl``. Distances are from pin to load, Manhattan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the constraint
     - With it
   * - worst setup slack, all paths (ns)
     - +0.63 (``u_bank0.update_fresh_q`` to the completion skid)
     - +0.84 (receive macro ``B_DOUT``)
   * - read half of the update loop (ns)
     - +0.84
     - +0.98
   * - receive macro ``B_DOUT`` to ``u_rx_fifo.high_data_q`` (ns)
     - +0.72
     - +0.84
   * - transmit macro ``B_DOUT`` to ``u_tx_fifo.low_data_q`` (ns)
     - +2.32
     - +2.45
   * - data outputs with a buffer on their net
     - 172 of 384
     - 0
   * - farthest load from its pin, map banks (um)
     - 36.6 to 45.8
     - 35.3
   * - gcell edges over capacity in the trial global route
     - 7
     - 8

The trial routes of both placements end with single tracks over the derated
capacity near the mouth of the centre channel, all with free tracks.
``make place-check`` was not run on these two work folders.
