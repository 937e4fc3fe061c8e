Integration notes for the media-cache engine
============================================

The media-cache engine ``mce`` is one hardened block in IHP SG13G2. It is a
rectangle of about 4:1 that sits between the buffer manager to the north and
the disk formatter to the south, with the buffer-manager ports on its north
edge and the formatter ports on its south edge. It contains eight SRAM macros
and about 31,000 standard cells, routes its signals on Metal1 to Metal5, and
takes its supply on TopMetal1. Nothing of the block lies on TopMetal2, which is
left to the chip. What the ports carry is given in the Interface of the
media-cache engine. The floorplan and the budgets below are derived in the Plan
of the media-cache engine.

Ports
-----

Inputs are captured in a register at their port and outputs leave a
register. The budgets are the share of the cycle that the chip's side may use.
They count from the mean clock arrival at the block's registers, so the chip
must balance each clock to that mean arrival (see the table at the end). Ports
are timed as driven by sg13g2_buf_4 and loaded by 20 fF, and the minimum delays
are 0 ns. An input must therefore not change before the clock edge at the mean
arrival, and a driver weaker than sg13g2_buf_4 or a load above 20 fF needs the
budgets redone.

.. list-table::
   :header-rows: 1
   :widths: 16 32 10 20 11 11

   * - Interface
     - Ports
     - Clock
     - Edge
     - Input delay
     - Output delay
   * - descriptors
     - ``bm_cmd_valid``, ``bm_cmd_ready``, ``bm_cmd_data[63:0]``
     - ``core_clk``
     - north, centre channel
     - 3.8 ns
     - 3.8 ns
   * - completions
     - ``bm_cpl_valid``, ``bm_cpl_ready``, ``bm_cpl_data[63:0]``
     - ``core_clk``
     - north, centre channel
     - 3.8 ns
     - 3.8 ns
   * - requests
     - ``bm_req_valid``, ``bm_req_ready``, ``bm_req_data[63:0]``
     - ``core_clk``
     - north, west channel
     - 3.8 ns
     - 3.8 ns
   * - cached sectors
     - ``bm_fetch_tvalid``, ``bm_fetch_tready``, ``bm_fetch_tdata[31:0]``,
       ``bm_fetch_tlast``
     - ``core_clk``
     - north, east channel
     - 3.8 ns
     - 3.8 ns
   * - merged image
     - ``bm_img_tvalid``, ``bm_img_tready``, ``bm_img_tdata[31:0]``,
       ``bm_img_tlast``
     - ``core_clk``
     - north, east channel
     - 3.8 ns
     - 3.8 ns
   * - band read
     - ``fmt_rd_valid``, ``fmt_rd_ready``, ``fmt_rd_data[31:0]``
     - ``chan_clk``
     - south gap, west side
     - 4.0 ns
     - 4.5 ns
   * - rewrite and abort
     - ``fmt_wr_valid``, ``fmt_wr_ready``, ``fmt_wr_data[31:0]``,
       ``fmt_wr_last``, ``fmt_abort``
     - ``chan_clk``
     - south gap, east side
     - 4.0 ns
     - 4.5 ns
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``scan_clk``
     - north, centre channel
     - 10 ns
     - 10 ns
   * - test, chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``scan_clk``
     - south gap
     - 10 ns
     - 10 ns
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``scan_clk``
     -
     - north, centre channel
     -
     -
   * - clocks and resets
     - ``chan_clk``, ``chan_rst_n``
     -
     - south gap
     -
     -

The ``fmt_*`` budgets hold against ``chan_clk`` at 100 MHz, the fastest zone.
The test budgets are those of ``shift``, in which every timed port has 10 ns in
and out of the 40 ns period. In ``func`` the ``scan_*`` ports are held low and
timed with 3.8 ns in and out, against ``chan_clk`` for chain 7 and against
``core_clk`` for the others. The signal
pins lie on Metal2 and Metal4, and their positions are in the block's LEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 120 MHz
     - main clock, from the SoC clock generator
   * - ``chan_clk``
     - 60 to 100 MHz, set by zone
     - asynchronous to ``core_clk``, from the formatter
   * - ``scan_clk``
     - 25 MHz
     - used only while ``scan_mode`` is high

Each of ``core_clk`` and ``chan_clk`` passes a clock mux at its root, next to
its pin, which selects ``scan_clk`` while ``scan_mode`` is high. The block's
insertion delay is at most 2.7 ns. The skew schedule moves the clock pins of
six SRAM macros early, by at most 1.2 ns, and the other registers, the port
registers included, stay within 0.6 ns of each other. ``chan_clk`` must stay
free of glitches when the formatter changes zone, because both crossing FIFOs
run on it.

Resets
------

``core_rst_n`` and ``chan_rst_n`` are active low. They may be asserted at any
time without regard to a clock, and each is released inside the block through a
synchronizer in its own domain, so they have no timing budget. Each must stay
low for at least 150 ns with both clocks running, as the section Resets, abort
and cancel of the Interface of the media-cache engine requires. Keep
``chan_clk`` running whenever either reset is low.

A reset of either domain alone flushes both crossing FIFOs and aborts a running
cleaning pass, and the formatter must then end its band read and rewrite while
``fmt_abort`` is high. After a core reset the block clears its map, which takes
512 ``core_clk`` cycles (4.27 us at 120 MHz) with ``bm_cmd_ready`` low. After
every core reset and every abort the block sends one ``CANCEL`` on ``bm_req``,
and starts no pass until the firmware sends ``RESUME``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Both clock roots
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``chan_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``

``scan_mode`` is static. It selects ``scan_clk`` at both clock roots, bypasses
each reset synchronizer and flush request with its input port, and holds the
macro enables low. The tester must therefore hold both resets high while it
shifts. ``scan_en`` is the shift enable, timed against ``scan_clk``, and it
opens the clock gates while high. Capture is not a timed mode, and the SRAM
macros are neither in a chain nor testable from the block's pins, since their
BIST inputs are tied inactive.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Pins
   * - 0 to 6
     - ``core_clk`` registers, in seven chains of equal length
     - ``scan_in[6:0]``, ``scan_out[6:0]``, north edge
   * - 7
     - ``chan_clk`` registers
     - ``scan_in[7]``, ``scan_out[7]``, south edge

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal, with the
macros' array supply on ``VDD``. Its supply pins are its TopMetal1 straps,
which run north to south across the whole height. The chip's TopMetal2 straps
land on them, and each crossing is a feed point. The block's static IR drop is
at most 3% per rail, counted from its TopMetal1 pins to its cells, and
sign-off judges it with those feed points as sources rather than whole straps.
The drop in the chip's grid down to the block's pins is the chip's budget.

The block draws nothing on TopMetal2. The chip's straps over it must keep the
kit's TopMetal2 spacing rule (TM2.bR), which asks for 5 um between lines where
one is wider than 5 um and they run side by side for more than 50 um.

Hand-off views
--------------

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - the routed layout with the standard cells and the SRAM macros merged in
   * - LEF
     - the abstract: outline, signal pins on the north and south edges, supply
       pins on TopMetal1, and obstructions on Metal1 to TopMetal1
   * - Liberty
     - the block's timing model at the slow corner (1.08 V, 125 °C) and the
       fast corner (1.32 V, -40 °C for the cells, -55 °C for the macros)
   * - netlist
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the constraints of ``func`` and ``shift``
   * - skew schedule
     - each scheduled offset with its clock pin, the paths it serves, and setup
       and hold slack on both sides at both corners

Figures that follow the layout
------------------------------

These figures are not known before the first layout. Each line names the run
that makes it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Value
   * - Die outline and core origin
     - **To be filled** from the first floorplan run. The planned core is
       3,688.80 x 922.32 um.
   * - Pin positions
     - **To be filled** from the LEF of the first floorplan run.
   * - Mean insertion delay of ``core_clk`` and of ``chan_clk``
     - **To be filled** from the first clock-tree run.
   * - Feed point coordinates on both rails
     - **To be filled** from the first power-grid run.
   * - Scan chain lengths
     - **To be filled** from the first scan insertion run.
   * - Make target and folder of the hand-off views
     - **To be filled** when the target is in the Makefile.
