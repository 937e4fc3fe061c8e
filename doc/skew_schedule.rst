Skew schedule of the media-cache engine
=======================================

The ``core_clk`` tree is balanced over every register of the block, the port
registers included. Six SRAM clock pins are not: the clock pins (``A_CLK``) of
the four map banks and the core-side read clocks (``B_CLK``) of the two receive
macros are driven from a point higher in the tree, so that they arrive about
0.6 ns before the registers. The early clock gives time to the read half of each
loop, which holds the macro's access time, and takes it from the write half,
which has time to spare. It also eases hold into the macro inputs. No register
carries an offset. The read registers on ``A_DOUT`` and ``B_DOUT`` stay on the
balanced tree, so the sum of early clock and late register that the section
Offset range of the Plan of the media-cache engine bounds is the early clock
alone.

How the flow builds it
----------------------

``flow/clock_tree.tcl`` finds the read clock pins of the macros on ``core_clk``
by query and takes them off their net before the tree is built, so that the tree
builder balances the registers alone. After the tree, ``flow/skew_schedule.tcl``
gives each pin a buffer of its own, 30 um from the macro's pin edge under the
pin. The aim is ``SRAM_CLOCK_EARLY`` (0.6 ns) before the mean register arrival at
the slow corner. The script times the pin with a ``sg13g2_buf_4`` on every
ungated net of the tree that lies within 1,000 um, has fewer than eight loads and
whose driver arrives between 0.7 and 0.05 ns before the aim. On the four nets
that come nearest it then tries each size of buffer, and keeps the net and size
on which the pin arrives nearest the aim. The taps are chosen twice, the second time with all six buffers loading
the tree. After the first timing repair the sizes are chosen again, and the
buffers and their nets are held by ``set_dont_touch``.

You print the figures of the tables below with ``make schedule-report``, which
reads the final database and, with ``SCHEDULE_SPEF_DIR`` set, the parasitics of
a sign-off run. An offset is the pin's arrival less the mean arrival of the
flops of its clock, both taken midway between early and late at one corner.

Schedule
--------

The figures come from the final routed design of release 1.3, with the
parasitics of a sign-off run of its configuration (``make
release-1-3-schedule-report`` with ``SCHEDULE_SPEF_DIR`` set to that run's
parasitics). Release 1.2's functional ECO hung 22 new registers on the merge's
gated tree behind four new buffers and left the rest of the tree as it was,
and release 1.3's setup repair sized logic cells only. No scheduled offset
moved by more than 0.01 ns from release 1.1's figures.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 28 28

   * - Clock pin
     - Offset, slow (ns)
     - Offset, fast (ns)
     - Paths it serves
     - Reason
   * - ``u_bank0.u_sram.u_macro/A_CLK``
     - -0.69
     - -0.28
     - ``A_DOUT`` to ``u_bank0.read_entry_q`` (read half); the update and slot
       registers to ``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_WEN`` (write half)
     - The read half starts with the macro's access time of 6.4 to 6.7 ns, the
       write half has over a nanosecond to spare, and the macro's hold of up
       to 1 ns at its inputs gets the offset as margin.
   * - ``u_bank1.u_sram.u_macro/A_CLK``
     - -0.60
     - -0.28
     - as bank 0, for ``u_bank1``
     - as bank 0
   * - ``u_bank2.u_sram.u_macro/A_CLK``
     - -0.57
     - -0.21
     - as bank 0, for ``u_bank2``
     - as bank 0
   * - ``u_bank3.u_sram.u_macro/A_CLK``
     - -0.55
     - -0.20
     - as bank 0, for ``u_bank3``
     - as bank 0
   * - ``u_rx_fifo.u_sram_low.u_macro/B_CLK``
     - -0.64
     - -0.27
     - ``B_DOUT`` to ``u_rx_fifo.low_data_q``; the core side's read address and
       enables to ``B_ADDR``, ``B_MEN``, ``B_REN``
     - The read data holds an access time of about 6.9 ns in the 8.333 ns
       cycle, and the read address has several nanoseconds to spare.
   * - ``u_rx_fifo.u_sram_high.u_macro/B_CLK``
     - -0.59
     - -0.28
     - as the low macro, for ``high_data_q``
     - as the low macro

Every offset lies within the specification's 1.2 ns of the nominal latency. The
taps and sizes come in steps, so the offsets at the slow corner spread from 0.55
to 0.69 ns around the aim of 0.6 ns. At the fast corner the tree is
faster and every offset shrinks with it.

Slack on both sides
-------------------

The read side is the paths that the macro launches through its data outputs.
The write side is the paths that end at the macro's inputs of the same port,
captured by that clock. Slacks are in ns, from the same run as the schedule.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Read setup, slow
     - Read setup, fast
     - Read hold, slow
     - Read hold, fast
     - Write setup, slow
     - Write setup, fast
     - Write hold, slow
     - Write hold, fast
   * - bank 0 ``A_CLK``
     - 1.43
     - 5.65
     - 5.53
     - 1.98
     - 2.58
     - 6.05
     - 0.31
     - 0.11
   * - bank 1 ``A_CLK``
     - 1.43
     - 5.70
     - 5.50
     - 1.92
     - 1.48
     - 5.68
     - 0.31
     - 0.13
   * - bank 2 ``A_CLK``
     - 1.41
     - 5.61
     - 5.56
     - 2.02
     - 1.18
     - 5.65
     - 0.84
     - 0.23
   * - bank 3 ``A_CLK``
     - 1.33
     - 5.60
     - 5.61
     - 2.02
     - 1.65
     - 5.76
     - 0.73
     - 0.23
   * - receive low ``B_CLK``
     - 1.37
     - 5.65
     - 5.61
     - 2.00
     - 4.56
     - 6.75
     - 0.50
     - 0.17
   * - receive high ``B_CLK``
     - 1.43
     - 5.67
     - 5.58
     - 1.98
     - 3.92
     - 6.55
     - 0.52
     - 0.18

The read hold at the slow corner is the macro's access time, since its Liberty
gives one arc from the clock to the read data for both the earliest and the
latest change. At the fast corner the read data keeps at least 1.92 ns of hold,
which is the margin that the early clock leaves of the access time of about
2.3 ns.

Clock pins outside the schedule
-------------------------------

The other six macro clock pins are sinks of the balanced trees. The tree builder
puts them a little ahead of the registers. Their offsets count as skew among the
pins outside the schedule, which stays within 0.6 ns.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Clock
     - Offset, slow (ns)
     - Offset, fast (ns)
     - Write setup, slow
     - Write hold, slow
     - Write hold, fast
   * - receive low ``A_CLK``
     - ``chan_clk``
     - -0.19
     - -0.08
     - 7.63
     - 0.35
     - 0.08
   * - receive high ``A_CLK``
     - ``chan_clk``
     - -0.19
     - -0.08
     - 7.48
     - 0.23
     - 0.09
   * - transmit low ``A_CLK``
     - ``core_clk``
     - -0.18
     - -0.05
     - 4.33
     - 0.44
     - 0.11
   * - transmit high ``A_CLK``
     - ``core_clk``
     - -0.19
     - -0.07
     - 4.67
     - 0.29
     - 0.07
   * - transmit low ``B_CLK``
     - ``chan_clk``
     - -0.04
     - -0.03
     - 7.51
     - 0.30
     - 0.08
   * - transmit high ``B_CLK``
     - ``chan_clk``
     - -0.20
     - -0.08
     - 7.22
     - 0.37
     - 0.10

The transmit macros' ``B_CLK`` launch the read data into the formatter side,
with read setup of 2.44 and 2.62 ns at the slow corner and read hold of at
least 2.20 ns at the fast corner.

The 133 MHz grade
-----------------

The 133 MHz grade (release 1.4) builds the same schedule on its own tree, with
``core_clk`` at 7.5 ns. Its tree is about 0.2 ns faster than release 1.3's, so
the only taps early enough lie on its top levels. A buffer 30 um under the
macro would hang a long wire on such a net and slow every register below it,
so in this grade each macro clock buffer stands beside its tap's driver and
drives the wire to the macro, and the clock mux's output is never a tap
(``SRAM_CLOCK_BUFFER_AT_TAP``). Each bank has an aim of its own, from the
section 133 MHz grade budgets of the Plan of the media-cache engine, and
``flow/skew_schedule_133.csv`` holds the aims and tolerances that ``make
grade-133-checks`` compares with the routed database.

The figures come from the grade's final routed design with the parasitics of
its sign-off run (``make grade-133-schedule-report`` with ``SCHEDULE_SPEF_DIR``
set to that run's parasitics). Slacks are in ns and read at 7.5 ns.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Aim (ns)
     - Offset, slow (ns)
     - Offset, fast (ns)
     - Read setup, slow
     - Read setup, fast
     - Read hold, slow
     - Read hold, fast
     - Write setup, slow
     - Write setup, fast
     - Write hold, slow
     - Write hold, fast
   * - bank 0 ``A_CLK``
     - -0.60
     - -0.60
     - -0.24
     - 0.64
     - 4.86
     - 5.52
     - 1.96
     - 0.59
     - 4.82
     - 0.83
     - 0.28
   * - bank 1 ``A_CLK``
     - -0.60
     - -0.60
     - -0.26
     - 0.60
     - 4.83
     - 5.52
     - 1.98
     - 1.48
     - 5.00
     - 0.33
     - 0.10
   * - bank 2 ``A_CLK``
     - -0.45
     - -0.53
     - -0.23
     - 0.55
     - 4.82
     - 5.61
     - 2.00
     - 1.22
     - 5.08
     - 0.46
     - 0.16
   * - bank 3 ``A_CLK``
     - -0.65
     - -0.70
     - -0.28
     - 0.71
     - 4.88
     - 5.47
     - 1.95
     - 1.03
     - 5.02
     - 0.33
     - 0.11
   * - receive low ``B_CLK``
     - -0.60
     - -0.61
     - -0.25
     - 0.53
     - 4.82
     - 5.65
     - 2.00
     - 4.07
     - 6.04
     - 0.93
     - 0.29
   * - receive high ``B_CLK``
     - -0.60
     - -0.63
     - -0.27
     - 0.53
     - 4.81
     - 5.61
     - 1.99
     - 3.32
     - 5.79
     - 0.32
     - 0.10

Every offset lies within the specification's 1.2 ns and within 0.1 ns of its
aim. The tightest half of any loop is the receive high macro's read, +0.53 ns
at the slow corner, and both halves of every bank keep over 0.5 ns. The read
data keeps at least 1.95 ns of hold at the fast corner. The other six macro
clock pins are sinks of the balanced trees, from 0.12 to 0.21 ns ahead of the
registers at the slow corner, with write setup of at least 3.10 ns and write
hold of at least 0.07 ns at the fast corner.

Release 1.8
-----------

Release 1.8 builds the trees of both grades again. At 120 MHz each offset was
derived again on the final layout and written to ``flow/skew_schedule_1_8.csv``,
which the grade's clock check and views read, as release 1.7 did. The figures
below come from ``make release-1-8-schedule-report`` on the flow's extraction
of the final database. The 133 MHz grade keeps ``flow/skew_schedule_133.csv``,
and its pins land at -0.441 to -0.671 ns, inside the tolerances.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Clock pin
     - Scheduled (ns)
     - Offset, slow (ns)
     - Offset, fast (ns)
     - Read half, setup (ns)
     - Write half, setup (ns)
     - Read half, hold (ns)
     - Write half, hold (ns)
   * - ``u_bank0.u_sram.u_macro/A_CLK``
     - -0.55
     - -0.556
     - -0.235
     - +1.437
     - +1.642
     - +1.990
     - +0.306
   * - ``u_bank1.u_sram.u_macro/A_CLK``
     - -0.55
     - -0.556
     - -0.250
     - +1.493
     - +1.282
     - +1.954
     - +0.149
   * - ``u_bank2.u_sram.u_macro/A_CLK``
     - -0.60
     - -0.581
     - -0.240
     - +1.435
     - +1.900
     - +1.988
     - +0.085
   * - ``u_bank3.u_sram.u_macro/A_CLK``
     - -0.60
     - -0.576
     - -0.240
     - +1.613
     - +2.012
     - +1.944
     - +0.117
   * - ``u_rx_fifo.u_sram_low.u_macro/B_CLK``
     - -0.65
     - -0.661
     - -0.250
     - +1.398
     - +3.996
     - +2.009
     - +0.448
   * - ``u_rx_fifo.u_sram_high.u_macro/B_CLK``
     - -0.60
     - -0.581
     - -0.250
     - +1.337
     - +5.119
     - +2.023
     - +0.131

Release 1.7
-----------

Release 1.7 builds the 120 MHz grade's tree again, with 14 more clock gates,
so each offset was derived again on its final layout and written to
``flow/skew_schedule_1_7.csv``, which its clock check and its views read. The
flow aims every pin 0.6 ns early as before; the schedule takes each offset as
it landed, with a tolerance of 0.2 ns. The figures below come from ``make
release-1-7-schedule-report`` with ``SCHEDULE_SPEF_DIR`` set to the
parasitics of release 1.7's sign-off run with ``--record``. Offsets are taken
midway between early and late arrival, so they differ from the clock check's
by up to 0.03 ns. Setup is read at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Clock pin
     - Scheduled (ns)
     - Offset, slow (ns)
     - Offset, fast (ns)
     - Read half, setup (ns)
     - Write half, setup (ns)
     - Read half, hold (ns)
     - Write half, hold (ns)
   * - ``u_bank0.u_sram.u_macro/A_CLK``
     - -0.80
     - -0.785
     - -0.337
     - +1.762
     - +1.164
     - +1.857
     - +0.406
   * - ``u_bank1.u_sram.u_macro/A_CLK``
     - -0.55
     - -0.540
     - -0.227
     - +1.458
     - +0.873
     - +1.998
     - +0.126
   * - ``u_bank2.u_sram.u_macro/A_CLK``
     - -0.65
     - -0.600
     - -0.262
     - +1.494
     - +2.214
     - +1.967
     - +0.085
   * - ``u_bank3.u_sram.u_macro/A_CLK``
     - -0.60
     - -0.550
     - -0.217
     - +1.419
     - +1.528
     - +1.990
     - +0.108
   * - ``u_rx_fifo.u_sram_low.u_macro/B_CLK``
     - -0.55
     - -0.525
     - -0.227
     - +1.357
     - +4.477
     - +2.036
     - +0.441
   * - ``u_rx_fifo.u_sram_high.u_macro/B_CLK``
     - -0.65
     - -0.615
     - -0.252
     - +1.317
     - +4.241
     - +2.034
     - +0.237

The paths of each pin are those of the release 1.3 table above. Every offset
lies within 1.2 ns of the nominal latency with its tolerance, the least setup
margin is bank 1's write half (+0.873 ns) and the least hold margin bank 2's
write half (+0.085 ns), and the tree's mean register arrival is 1.760 ns at
the slow corner and 0.757 ns at the fast one, where sign-off read release
1.6's at 1.970 and 0.826 ns.

What is not covered
-------------------

The slacks come from ``flow/schedule_report.tcl`` in the place-and-route tool,
on the sign-off run's extracted parasitics and the functional constraints. The
shift mode's slacks at these pins are not listed. The fast corner uses the
macros' fast Liberty at -55 C with the cells' at -40 C, as the plan notes.
