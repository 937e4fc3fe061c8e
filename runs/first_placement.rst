First placement
===============

The layout flow ran through global and detailed placement with ``make place
place-def place-report place-check place-image``, from ``flow/flow.mk`` with
``flow/config.mk``, at eight threads. ``PNR_EXE`` was given on the make
command line until ``tools/tools.mk`` named the place-and-route tool. The
netlist was a copy of ``build/mce/synth/mce.v`` taken while synthesis was still
being rerun, passed as ``FLOW_NETLIST``, so that every run below read the same
one:

.. code-block:: text

   8d361d941d559923c411369b6092e340f9a257e242b5ac3d8486c66fe8418d90  mce.v (31,889 cells, 6,484 registers)
   05e275e657372ce06c3d7826406b4a6cf7655b589b02e6d125188c6a8b501a2e  constraints/mce_func.sdc

Two runs of the whole flow on this netlist gave the same placement and the same
figures. Timing is at the slow corner with ideal clocks, the 5% derate of the
constraints and the scan flops in place.

Floorplan
---------

``flow/floorplan.tcl`` sizes the core from the cell and macro area that it
finds in the netlist, at 53% and a height of a quarter of the width, on whole
sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cell area (LEF sizes)
     - 551,353 um2
   * - macro area
     - 1,203,010 um2
   * - core
     - 3,633.60 x 910.98 um, 3.3101 mm2
   * - die
     - 3,653.76 x 933.66 um
   * - utilization at the floorplan
     - 53.00%
   * - map banks, north row at y = 729.54 um
     - 165.23 um apart, R0
   * - crossing macros, south row at y = 11.34 um
     - 297.21 um apart, MX
   * - halos
     - 10 um at the sides, 20 um on the pin side
   * - utilization after placement
     - 57.2% (690,544 um2 of cells)

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
   * - ``bm_req_*`` (66)
     - north, between banks 0 and 1
     - 804.56 to 949.52
   * - ``bm_cmd_*`` (66)
     - north, centre channel, west part
     - 1,754.00 to 1,804.72
   * - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``scan_*`` but ``scan_out[7]`` (20)
     - north, centre
     - 1,806.72 to 1,846.72
   * - ``bm_cpl_*`` (66)
     - north, centre channel, east part
     - 1,848.72 to 1,899.44
   * - ``bm_fetch_*``, ``bm_img_*`` (70)
     - north, between banks 2 and 3
     - 2,703.92 to 2,848.88
   * - ``fmt_rd_*`` (34)
     - south, between the receive macros
     - 705.57 to 982.64
   * - ``chan_clk``, ``chan_rst_n``, ``fmt_abort``, ``scan_out[7]``
     - south, centre gap
     - 1,688.13 to 1,965.20
   * - ``fmt_wr_*`` (35)
     - south, between the transmit macros
     - 2,670.69 to 2,947.76

The grid has Metal1 rails, TopMetal1 straps of 3 um at a pitch of 75.6 um that
are the block's supply pins (96 shapes), and Metal5 straps of 2 um at a pitch
of 20 um over each SRAM that cross its Metal4 pins. Nothing is drawn on TopMetal2. Both
supply nets passed ``check_power_grid``.

Scan
----

All 6,484 flops were rebuilt as scan flops after the floorplan, and stitched
after the first global placement into eight chains. 48 first stages of
synchronizers were each chained directly ahead of their second stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Length between flops (um)
   * - 0 to 6
     - ``core_clk``
     - 862 or 863
     - 17,127 to 19,758
   * - 7
     - ``chan_clk``
     - 448
     - 12,436

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup slack (ns)
   * - all, placement parasitics
     - +0.72 (TNS 0)
   * - all, global-route parasitics
     - +0.72 (TNS 0)
   * - ``core_clk``: receive macro ``B_DOUT`` to ``u_rx_fifo.low_data_q``
     - +0.72
   * - ``chan_clk``: transmit macro ``B_DOUT`` to ``u_tx_fifo.low_data_q``
     - +2.45
   * - read half of the update loop (``u_bank1`` ``A_DOUT[0]`` to ``read_entry_q[0]``)
     - +0.86
   * - into a bank's ``A_DIN`` (``u_bank0.update_retire_q`` to ``A_DIN[44]``)
     - +3.09, +4.00 from global routes

.. code-block:: text

   6.92 ^ u_rx_fifo.u_sram_low.u_macro/B_DOUT[13] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   7.04 ^ rebuffer9993/X (sg13g2_buf_8)
   7.04 ^ u_rx_fifo.low_data_q[13]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   7.76   data required time
   0.72   slack (MET)

The worst paths are the macros' access times, 6.8 to 6.9 ns of the 8.33 ns
period, into registers within about 30 um of the pins. The worst hold slack by
ideal clocks is -0.53 ns, into ``A_DIN`` of the crossing macros, whose hold
requirement is near 0.9 ns. Hold is repaired after the clock tree.

A trial global route (``place-report``, not a flow stage) ended with one gcell
edge over its capacity by one track, all with free tracks on the layer, and
3,858,827 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          383680         60257           15.71%             0 /  0 /  0
   Metal3          465933        112766           24.20%             1 /  0 /  1
   Metal4          380912         82336           21.62%             0 /  0 /  0
   Metal5          645148        158106           24.51%             0 /  0 /  0
   Total          1875673        413465           22.04%             1 /  0 /  1

No blockage was put in the channels between the map banks. The routes show no
crowding there, and the placement fills them with the port registers of the
buffer-manager interfaces.

Findings
--------

**Outline rounding.** On the first netlist (31,821 cells), sizing width and
height each from the target and rounding both gave 52.91%. The height is now
rounded to whole rows first and the width taken from the area, which leaves an
error of one site.

.. list-table::
   :header-rows: 1

   * - Sizing
     - Core (um)
     - Utilization
   * - width and height each rounded
     - 3,637.92 x 910.98
     - 52.91%
   * - height rounded, width from the area
     - 3,632.16 x 910.98
     - 53.00%

**Timing-driven placement.** The odb scan scripts work with timing-driven
placement. A trial from the same floorplan with ``GPL_TIMING_DRIVEN=0`` was
clearly worse, so it stays on.

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS, placement parasitics (ns)
     - WNS, global routes (ns)
     - Read half (ns)
     - Overflowed gcell edges
   * - timing-driven
     - +0.72
     - +0.72
     - +0.86
     - 1
   * - not timing-driven
     - -1.56 (TNS -32.9)
     - -0.16 (TNS -1.2)
     - +0.15
     - 14

**Buffers on the SRAM outputs.** The repairs inside timing-driven placement left
a buffer or an inverter pair on 94 of the 512 SRAM data outputs, although each
drives one register a few tens of microns away. On the worst path the buffer
costs 0.12 ns: with it taken out in a trial session, the path went from +0.72
to +0.84 ns. A trial that took the plain buffers out before ``repair_design``
gained only 0.03 ns, because the inverter pairs then bound, and was not kept.
The repair after the clock tree, which times these paths with real clocks and
may take buffers out, is the place for it.

**Bank pipelines toward the centre.** The plan puts each bank's update pipeline
beside its macro. The read registers are there (``u_bank0.read_entry_q`` at x =
23 to 805 um, under its macro), but the request, update and completion
registers of every bank are pulled toward the ingress at the north centre
(those of ``u_bank0`` at x = 1,500 to 2,100 um), since most of their
connections lead there. The paths into the data inputs of bank 0 thus run
about 1.5 mm, through chains of buffers, and still meet with +3.09 ns.
The gated clock of each bank will span from its macro to the centre.

The read register also starts the completion of a commit or lookup, which is
registered in ``u_ingress.u_completion_skid`` at the north centre one cycle
later. From bank 0 that path had +0.92 ns, from the other banks about +2 ns.
Clocking the read registers late, which the skew schedule allows, takes from
it.

**Read registers off the macro.** On the next netlist from synthesis
(``526a471549205106...``, 31,800 cells) the placer moved some read registers of
bank 3 about 600 um from their pins, toward that completion path. A buffer for
the wire's load then sat in the read half, which fell to +0.35 ns and was the
worst path, with the completion paths at +0.79 ns or more. A trial that held
each bank's ``read_entry_q`` in a strip 60 um tall under its macro (an inclusive
region, from the same pin placement) gave +0.55 ns, with the completion paths at
+1.04 ns or more, but 15 gcell edges overflowed against 2. The strip keeps the
registers near the macro but not under their own pins, so the wires run along
the strip instead. It was not kept: placing each read register under its own
pin is the next candidate.

Floorplan check
---------------

``make place-check`` runs ``scripts/check_floorplan.tcl`` on ``3_place.def``
and passed all 41 checks. On a copy of the DEF with three faults put in (pin
``bm_cmd_data[5]`` moved to the south edge, ``u_bank1`` mirrored to ``FS``, one
flop moved into the halo below ``u_bank0``) it failed six and exited 1:

.. code-block:: text

   check_floorplan: FAIL macros: u_bank1.u_sram.u_macro MX FIRM on the north edge, inside 1, flush 1
   check_floorplan: FAIL keepouts: u_bank0.u_sram.u_macro: halo 10 um, 20 um on the pin side, blockage 1, 1 cells inside
   check_floorplan: FAIL pins: north 268 south 73 centre 20; misplaced: 1 {bm_cmd_data[5] at 400.0 um on Metal2}
   check_floorplan: FAIL legality: check_placement found faults: DPL-0033
   check_floorplan: FAIL supplies: VDD grid is not whole: PSM-0069
   check_floorplan: FAIL supplies: VSS grid is not whole: PSM-0069
   check_floorplan: 41 checks, 6 failed

Run with ``MAX_ROUTING_LAYER=TopMetal1`` on the good DEF, it failed the
settings check alone.

``signoff run signoff/mce.toml --early`` on the same ``3_place.def`` ended
``SIGNOFF PARTIAL`` with lock, sdc, constrained and exceptions passed, over
39,843 timed endpoints.

The picture ``mce_place.png`` is made by ``make place-image``: the placed DEF
drawn by OpenROAD's ``save_image`` (``flow/place_image.tcl``), reduced to eight
colours by ImageMagick.

Not run or not checked
----------------------

The clock tree, routing and every later stage were not run, so hold, clock
skew, the skew schedule, IR drop and DRC are not judged here. ``scan_en`` has no
buffer tree yet. Timing in shift mode was not reported. The global route is a
trial on the placement and is not kept.
