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

Inputs are captured in a register at their port, and every output leaves a
register except ``bm_cmd_ready``, which is the AND of two ``core_clk``
registers. Both, like every other port register, are cleared by a reset at a
clock edge, so every output changes only after an edge of its clock. The
budgets are the share of the cycle that the chip's side may use. They count
from the mean clock arrival at the block's registers, so the chip must balance
each clock to that mean arrival (see the table at the end). The hand-off
constraints name a register that stands for that mean. Ports are timed as
driven by sg13g2_buf_4 and loaded by 20 fF, and the minimum delays are 0 ns. An
input must therefore not change before the clock edge at the mean arrival, and
a driver weaker than sg13g2_buf_4 or a load above 20 fF needs the budgets
redone.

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
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[6:0]``
     - ``scan_clk``
     - north, centre channel
     - 10 ns
     - 10 ns
   * - test, chain 7
     - ``scan_out[7]``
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
     - 120 MHz, or 133 MHz in the 133 MHz grade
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

Formatter words and fetched beats
---------------------------------

From release 1.2 the block drops every word on ``fmt_rd`` that the formatter
transfers before the ``core_clk`` edge at which a ``BAND_READ`` transfers on
``bm_req``, and takes every word transferred more than 50 ns after that edge as
band data. The chip must keep ``fmt_rd`` quiet in those 50 ns: the buffer
manager and the formatter start the answer to a ``BAND_READ`` no sooner than
50 ns after its transfer, and the formatter sends words only in answer to a
band read. At 100 MHz the first band word may come at the 6th ``chan_clk``
edge after the transfer, and at 60 MHz at the 4th. A word sent in the 50 ns is
either dropped or taken as the first band word, and the section Data outside a
pass of the Interface of the media-cache engine gives what follows. On
``bm_fetch`` the block takes a beat only once the ``CACHE_FETCH`` of its extent
has transferred, counting a beat sent in the same cycle, and drops any other.

Resets
------

``core_rst_n`` and ``chan_rst_n`` are active low and asynchronous to both
clocks. In ``func`` each reaches only the first stage of its own synchronizer,
so it has no setup or hold requirement. A reset takes effect only at the edges
of its own domain's clock that the section Resets, abort and cancel of the
Interface of the media-cache engine gives, from the third rising edge after it
falls. The port registers are cleared at that edge through their data inputs,
so a reset changes the outputs as an edge does, within their output budgets. A
domain whose clock is stopped does not enter reset. Each reset must stay low
for at least 150 ns with both clocks running. Keep ``chan_clk`` running
whenever either reset is low. It may stop only while no pass runs and both
resets are high. At power-up the ``bm_*`` and ``fmt_*`` outputs are unknown
until the third rising edge of their clock with the reset low, so start both
clocks with both resets low.

A reset of either domain alone flushes both crossing FIFOs and aborts a running
cleaning pass, and the formatter must then end its band read and rewrite while
``fmt_abort`` is high. A channel reset asserted more than 100 ns after the
later of the status word's transfer on ``fmt_rd`` and the transfer of the
pass's last image beat on ``bm_img`` aborts nothing, and the pass retires its
extents. After ``scan_mode`` returns low, apply both resets for their minimum
length before any functional transfer. After a core reset the block clears its map, which takes
512 ``core_clk`` cycles (4.27 us at 120 MHz, 3.84 us at 133 MHz) with
``bm_cmd_ready`` low. After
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
     - ``scan_in[7]`` on the north edge, ``scan_out[7]`` on the south edge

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

``make views`` builds these files into ``build/mce/views/`` from the final
database of release 1.3's variant of the layout flow (``release_1_3``), and
reads each of them back. When a layout stage is out of date, make runs the
flow first. To make the views from the routed database at hand without running
the flow again, give make the flow's final files as old files:

.. code-block:: text

   make views -o build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.def \
              -o build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.gds \
              -o build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.odb

Note that ``-o`` also keeps make from copying a newer GDS, abstract or
constraint file into a views folder that holds an older one. Start from an
empty views folder when you use it. The read-back fails where ``mce.gds``,
the skew schedule or a hand-off constraint file does not come from the
variant's own files.

The views of release 1.2 come from the functional ECO's variant and those of
release 1.1 from the base variant. Write each to a folder of its own, so that
make does not take one release's files for another's:

.. code-block:: text

   make views VIEWS_VARIANT=function_eco VIEWS_DIR=build/mce/views_1_2
   make views VIEWS_VARIANT=base VIEWS_DIR=build/mce/views_1_1

The read-back compares its slacks with a sign-off run of the same final DEF,
``build/signoff/mce_release_1_3`` for release 1.3. Name another run of that
DEF with ``VIEWS_SIGNOFF``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``mce.gds``
     - the routed layout with the standard cells and the SRAM macros merged in
   * - ``mce.lef``
     - the abstract: outline, signal pins on the north and south edges with
       their antenna areas, supply pins on TopMetal1, and obstructions over the
       whole outline on Metal1 to TopMetal1
   * - ``mce_slow_1p08V_125C.lib``, ``mce_typ_1p20V_25C.lib``,
       ``mce_fast_1p32V_m40C.lib``
     - the block's timing model in ``func`` at each corner, the fast one with
       the cells at -40 °C and the macros at -55 °C
   * - ``mce.v``
     - the routed Verilog netlist, with the scan chains stitched and the
       antenna diodes, without fill cells
   * - ``mce_slow_1p08V_125C.spef``, ``mce_typ_1p20V_25C.spef``,
       ``mce_fast_1p32V_m40C.spef``
     - the extracted parasitics of the routed block at each corner
   * - ``mce_func.sdc``, ``mce_shift.sdc``
     - the constraints of ``func`` and ``shift`` for the routed block, in plain
       SDC, with every port budget counted from a named reference register.
       Their first lines name the script and the database that wrote them.
   * - ``mce_skew_schedule.rst``, ``mce_skew_schedule.csv``
     - the Skew schedule of the media-cache engine, and the offsets and
       tolerances that the flow builds it from
   * - ``mce_feed_points.toml``
     - the points where the chip's TopMetal2 straps land on the block's supply
       pins

The 133 MHz grade
~~~~~~~~~~~~~~~~~

The 133 MHz grade (release 1.4) runs ``core_clk`` at 7.5 ns and is a drop-in
for release 1.3's footprint. Its outline, pins and their order, macro places
and orientations, power grid and feed points are release 1.3's, and so are its
ports, function, modes, port budgets and every other target. Its layout
inside the outline is its own: release 1.3's RTL synthesized at 7.5 ns and
placed, clocked and routed again. ``make views`` builds its views into a folder
of their own, with the same file names:

.. code-block:: text

   make views VIEWS_VARIANT=grade_133 VIEWS_DIR=build/mce/views_133

Its read-back compares with the grade's sign-off run,
``build/signoff/mce_133``. What differs between the two grades' views:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - In the 133 MHz grade
   * - ``mce_func.sdc``
     - ``core_clk`` at 7.5 ns. The port budgets in nanoseconds are the same
       (3.8 ns for ``bm_*``, 4.0 and 4.5 ns for ``fmt_*`` against
       ``chan_clk`` at 10 ns), counted from another reference register
       (``u_sequencer.u_window.address_q[23][5]`` for ``core_clk`` and
       ``u_rx_fifo.write_binary_q[0]`` for ``chan_clk``).
   * - ``mce_shift.sdc``
     - the same clock and budgets, with ``u_rx_fifo.low_data_q[26]`` as the
       reference register of ``scan_clk``
   * - ``mce_*.lib``
     - other arcs, since the netlist and tree are the grade's. A timing model
       carries no period, so the chip takes the grade from the constraints it
       reads, and the two grades' models must not be mixed.
   * - ``mce.v``, ``mce_*.spef``, ``mce.gds``
     - the grade's netlist, parasitics and layout
   * - ``mce.lef``
     - the same outline, pins and obstructions, with the grade's antenna
       areas. Every signal input has a diode on its net in both grades.
   * - ``mce_skew_schedule.rst``, ``mce_skew_schedule.csv``
     - the grade's offsets and tolerances (``flow/skew_schedule_133.csv``),
       which the Skew schedule of the media-cache engine gives in its section
       The 133 MHz grade
   * - ``mce_feed_points.toml``
     - the same 240 points on each rail

In ``func`` the grade's ``core_clk`` reaches its registers at a mean of
1.809 ns at the slow corner, 1.144 ns at typical and 0.761 ns at fast, and
``chan_clk`` at 1.112, 0.709 and 0.479 ns. In ``shift``, ``scan_clk`` reaches
them at 1.882, 1.192 and 0.797 ns. The constraint sessions of the grade's
``make views`` print these means. Chains 0 to 6 hold 814 flops each and chain
7 holds 457.

Spare cells of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds spare cells to both grades, so that a later functional fix
can be made on the metal layers alone. Release 1.5 at 120 MHz is release 1.3's
final layout with the spares, and release 1.5 at 133 MHz is release 1.4's.
Every other cell, the clock tree, the pins and their order, the outline, the
grid, the feed points, the ports and every budget stay as they were, so the
spares change nothing that the chip connects to. ``make views`` builds each
grade's views into a folder of its own:

.. code-block:: text

   make views VIEWS_VARIANT=release_1_5 VIEWS_DIR=build/mce/views_1_5
   make views VIEWS_VARIANT=release_1_5_133 VIEWS_DIR=build/mce/views_1_5_133

Their read-backs compare with the sign-off runs ``build/signoff/mce_release_1_5``
and ``build/signoff/mce_133_release_1_5``.

The netlist of the views (``mce.v``) lists the 2,322 spare cells and their 516
hold nets, and the GDS holds them. Your LVS of the chip must take release 1.5's
netlist with release 1.5's GDS: the netlist of release 1.3 or 1.4 does not
match it.

Where the spares are
^^^^^^^^^^^^^^^^^^^^

The spares stand in 129 groups. Each group's cells lie within 65 um of its
point, on sites where only fill stood. The points, in um from the die's lower
left corner:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - x
     - y
   * - the band between the macro rows, 96 groups
     - 410 to 3,170 in steps of 120
     - 307.47, 420.19, 532.90, 645.62
   * - west of the band, 12 groups
     - 66.73, 180.04, 293.35
     - as the band
   * - east of the band, 12 groups
     - 3,295.67, 3,427.00, 3,558.33
     - as the band
   * - the south channels, between the crossing macros, 6 groups
     - 840.75, 1,816.83, 2,792.90
     - 71.28, 191.17
   * - the north channels, between the bank macros, 3 groups
     - 873.68, 1,816.64, 2,759.84
     - 808.37

Every register and logic cell lies within 160 um (Manhattan) of a spare of each
kind in the band and beside it, and within 250 um in the channels. The places
files ``flow/spares_120.txt`` and ``flow/spares_133.txt`` give every spare's
name, cell, place, group and hold net, and ``runs/mce_1_5_133_spares.png``
shows the groups of the 133 MHz grade.

What a group holds
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cell
     - Count
     - Name in group ``gNNN``
   * - ``sg13g2_inv_2``
     - 2
     - ``spare_gNNN_inv_2_0``, ``spare_gNNN_inv_2_1``
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 1 each
     - ``spare_gNNN_nand2_2_0``, ``spare_gNNN_nor2_2_0``
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - ``spare_gNNN_a21oi_1_0`` and so on
   * - ``sg13g2_mux2_2``
     - 1
     - ``spare_gNNN_mux2_2_0``
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - ``spare_gNNN_xor2_1_0``, ``spare_gNNN_xnor2_1_0``
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - ``spare_gNNN_buf_2_0``, ``spare_gNNN_buf_4_0``
   * - ``sg13g2_sdfrbpq_1``, a scan flop with reset
     - 1
     - ``spare_gNNN_sdfrbpq_1_0``
   * - ``sg13g2_tiehi``, a constant 1 for a fix
     - 1
     - ``spare_gNNN_tiehi_0``
   * - ``sg13g2_tielo``, holding the spares' inputs
     - 4
     - ``spare_gNNN_hold_0`` to ``spare_gNNN_hold_3``, nets ``spare_gNNN_hold_I_lo``

Every input of a spare is held at 0 by one of the group's four ``sg13g2_tielo``
cells, at most eight inputs each, and every output is open. The flop's
``CLK``, ``RESET_B``, ``SCE``, ``SCD`` and ``D`` are all at 0, so it stays in
reset with ``Q`` at 0 from power-up on. It is on no scan chain, and the chains
keep their lengths: 811, 824, 814, 817, 811, 811, 810 and 457 flops at 120
MHz, and 814 on chains 0 to 6 and 457 on chain 7 at 133 MHz.

Using a spare in a metal-only fix
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Cut each input that the fix needs from its hold net and wire it to the fix's
  signals, and wire the output to its loads. An input that the fix leaves at 0
  can stay on the hold net; one that must be 1 goes to the group's ``tiehi``.
- For the flop, take ``CLK`` from the nearest leaf net of its clock with seven
  sinks or fewer (a leaf has at most eight), and ``RESET_B`` from the nearest
  net of the reset tree of that clock's domain. ``SCE`` and ``SCD`` stay at 0,
  so the fix's flop is not scanned. Where no leaf with room is near, a spare
  ``buf_4`` can start a new leaf from the net above, about 0.2 ns later at the
  slow corner.
- Time the fix with its wires. One spare at 160 um with its wire there and back
  adds 0.31 ns (``inv_2``) to 0.85 ns (``o21ai_1``) at the slow corner, and a
  flop's wire on a ``buf_4`` leaf delays the leaf's other sinks by up to 0.07
  ns. The Plan of the media-cache engine, section Spare cells, gives the
  figures for every kind at both corners, and where each grade has room: at
  133 MHz the merge's CRC update takes no spare at the full reach.

Metal-only fix of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 fixes the data hazard of a word that the formatter sends in the
50 ns after a ``BAND_READ`` (Interface of the media-cache engine, section Data
outside a pass). A pass whose band read was taken one word early now completes
with the new ``CLEAN`` status 5, band read out of step, and retires nothing,
where release 1.5 could complete it with status 0 and retire its extents.
Firmware that sees status 5 runs the pass again; every other status keeps its
meaning. A channel reset in the 100 ns after the later of a status word's
transfer and the pass's last image beat can also give status 5, with nothing
retired.

Only the metal layers and the netlist change from release 1.5. Every cell,
spare or not, keeps its master and place, fill included, and the pins, their
order, the outline, the grid, the feed points, the ports and every budget stay
as they were. ``make views`` builds each grade's views:

.. code-block:: text

   make views VIEWS_VARIANT=release_1_6 VIEWS_DIR=build/mce/views_1_6
   make views VIEWS_VARIANT=release_1_6_133 VIEWS_DIR=build/mce/views_1_6_133

Your LVS of the chip must take release 1.6's netlist with release 1.6's GDS.

The fix takes nine spares of each grade, in three groups, and makes nine new
nets named ``fix_*``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - 120 MHz
     - 133 MHz
   * - beside the transmit FIFO's write side
     - ``g076``: ``xor2_1``
     - ``g076``: ``xor2_1``
   * - beside the merge's status register
     - ``g052``: ``nand2_2``, ``nor2_2``, ``a21oi_1``, ``inv_2_0``, ``mux2_2``, ``sdfrbpq_1``
     - ``g056``: the same kinds
   * - beside the completion mux
     - ``g038``: ``a21oi_1``, ``inv_2_0``
     - ``g070``: ``a21oi_1``, ``inv_2_0``

The files ``flow/fix_1_6_120.txt`` and ``flow/fix_1_6_133.txt`` list every pin
that the fix wires. The other 2,313 spares of each grade stay as release 1.5
holds them, 128 or 129 of each kind, with 256 ``inv_2`` and 127 ``a21oi_1``;
the groups that the fix used keep their other cells. The fix's flop is a
register that no scan chain reaches, so a manufacturing scan test does not
cover it, and the chains keep release 1.5's lengths. ``runs/mce_1_6_133_fix.png``
marks the taken spares and the new wires of the 133 MHz grade.

Release 1.7 at 120 MHz
~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 is a new build of the 120 MHz grade with 14 more clock gates for
lower power. It keeps release 1.6's footprint, pins, pin order, outline,
macro places, grid, feed points, ports, budgets and function, ``CLEAN``
status 5 included, and changes every mask layer: every standard cell, the
clock tree and the wires are new. The 133 MHz grade stays at release 1.6.
``make views`` builds release 1.7's views:

.. code-block:: text

   make views VIEWS_VARIANT=release_1_7 VIEWS_DIR=build/mce/views_1_7

Take all of them together: the netlist for your LVS, the GDS, the LEF, the
Liberty at three corners, the SPEF and the hand-off constraints. The mean clock
arrival that the port budgets count from moves, to 1.762 ns for ``core_clk``
at the slow corner in sign-off's reading (release 1.6: 1.970 ns), so balance
your clocks to release 1.7's hand-off constraints, not to earlier figures.

The power of each grade on the bench's sustained workload, at the typical
corner, with leakage at the slow corner (1.08 V, 125 C), from ``make
power-breakdown-1-7`` and ``make power-breakdown-1-6-133`` on the activity and
parasitics of each release's sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 120 MHz, release 1.7 (mW)
     - 133 MHz, release 1.6 (mW)
     - 120 MHz, release 1.6 (mW)
   * - clock network
     - 4.480
     - 8.858
     - 7.843
   * - registers
     - 9.080
     - 21.754
     - 19.783
   * - combinational logic
     - 2.839
     - 3.067
     - 3.688
   * - eight SRAM macros
     - 16.977
     - 17.171
     - 16.977
   * - total
     - 33.376
     - 50.851
     - 48.292
   * - sign-off's ``power_mw``
     - 33.49
     - 50.96
     - 48.40
   * - leakage, typical
     - 0.0116
     - 0.0115
     - 0.0116
   * - leakage, slow corner
     - 0.0557
     - 0.0549
     - 0.0556

The breakdown reads the kit's SRAM Liberty, whose read-data arcs keep 896 pins
from their workload activity, so its totals lie 0.2 to 0.3% under sign-off's.
Each map bank macro leaks 2.6 uW and each crossing macro 1.9 uW at the slow
corner.

Release 1.7 carries release 1.5's spare plan on its own layout: 2,322 cells in
129 groups, 129 each of ``a21oi_1``, ``a22oi_1``, ``buf_2``, ``buf_4``,
``mux2_2``, ``nand2_2``, ``nor2_2``, ``o21ai_1``, ``sdfrbpq_1``, ``xnor2_1``
and ``xor2_1``, 258 ``inv_2``, and the 129 ``tiehi`` and 516 ``tielo`` cells
that hold their inputs. None is taken. Their places are new
(``flow/spares_1_7.txt``), and every register and logic cell is within reach of
a spare of each kind. Release 1.6's fix is in the RTL, so its flop
``u_merge.status_step_q`` is an ordinary register on a scan chain.

Release 1.8 of both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 is a new build of both grades with three port repairs, and
otherwise release 1.7's function at 120 MHz and release 1.6's at 133 MHz. A
channel reset aborts nothing only when asserted more than 100 ns after the
later of the status word's transfer and the pass's last image beat; earlier
releases behave the same, and their notes counted from the status word alone.
It keeps the footprint, pins, pin order, outline, macro places, grid, feed
points, ports and budgets, and changes every mask layer of both grades.
``make views`` builds each grade's views:

.. code-block:: text

   make views VIEWS_VARIANT=release_1_8 VIEWS_DIR=build/mce/views_1_8
   make views VIEWS_VARIANT=release_1_8_133 VIEWS_DIR=build/mce/views_1_8_133

Take all of them together, and balance your clocks to release 1.8's hand-off
constraints: in sign-off's reading ``core_clk`` reaches its registers at a mean
of 1.856 ns at the slow corner at 120 MHz and 1.707 ns at 133 MHz. At
120 MHz the six SRAM read clocks keep new offsets (``mce_skew_schedule.csv`` of
the views, from ``flow/skew_schedule_1_8.csv``); the 133 MHz grade keeps its
schedule.

The resets act only at the edges of their own domain's clock. Check your reset
sequencing against the table of edges in the section Resets, abort and cancel
of the Interface of the media-cache engine: the ports close from the fourth
rising edge after a reset falls, and a core reset reaches the formatter ports
through the flush at most four ``core_clk`` cycles, 5 ns and four ``chan_clk``
cycles after ``core_rst_n`` falls. Keep both clocks running while either reset
is low, and hold each reset low for at least 150 ns.

Each grade carries release 1.5's spare plan on its own layout, 2,322 cells in
129 groups, none taken, with new places (``flow/spares_1_8.txt`` and
``flow/spares_1_8_133.txt``). Power on the bench's sustained workload at the
typical corner is 33.73 mW at 120 MHz and 51.21 mW at 133 MHz in sign-off's
reading.

Loading the views
~~~~~~~~~~~~~~~~~

The block is signed off with the standard-cell Liberty of the layout flow's
platform, revision 0.1.3, and the views are made and read back with the same
files. The kit's own copy in ``libs.ref`` is revision 0.1.4, whose cells are
slower. Time the block with revision 0.1.3, or expect less margin (the run
record Hand-off parasitics gives the figures with 0.1.4).

At the chip you place the block from ``mce.lef``, read after the kit's
technology and cell LEF, and time it from the Liberty of the block at the
corner of the session, beside the cells of that corner:

.. code-block:: tcl

   set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
   set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
   read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
   read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
   read_lef mce.lef
   read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty mce_slow_1p08V_125C.lib

To time the block alone as it was signed off, you need nothing of the project
but the views. Read the Liberty of one corner for the cells and both SRAM
macros, then the netlist, its parasitics and the constraints of one mode. The
cells' Liberty is the platform's and the macros' the kit's. The macros' fast
Liberty is at -55 °C, so the fast corner reads ``..._fast_1p32V_m55C.lib`` for
them.

.. code-block:: tcl

   read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog mce.v
   link_design mce
   read_spef mce_slow_1p08V_125C.spef
   read_sdc mce_func.sdc
   report_checks -path_delay min_max

Load one corner in each session, as sign-off does.

Constraints
~~~~~~~~~~~

The block's own constraints count every port budget from the mean clock
arrival at its registers, through a helper of the sign-off command that the
chip does not have. The hand-off constraints are the same text with that
helper replaced by a reference register. Every input and output delay names the
clock pin of the register whose arrival lies nearest the mean at all three
corners (``-reference_pin``), so the budgets follow the clock tree at whichever
corner you time. The comment above the budgets gives each clock's mean arrival
at each corner and the register that stands for it. The written reason of every
exception is kept, and the file ends by propagating the clocks.
``flow/views_sdc.tcl`` writes both files from the final database, so a new
layout gets new reference registers.

Sign-off picks the register nearest the mean at each corner on its own. A file
that names one register for every corner therefore gives port slacks that can
differ from the block's own by the difference of the two registers' early or
late arrival. ``make views`` times the netlist and its parasitics with both
sets of constraints at every corner in both modes and fails where a port slack
differs by more than 15 ps. On the layout of release 1.3 the largest
difference is 4.0 ps, in ``func`` at the slow corner (the run record Release
1.3). On the layout of release 1.1 it was 11.8 ps, in ``func`` at the slow corner (the run record Antenna
diodes at the inputs). On release 1.0 it was 11.4 ps, on the hold slack of
``bm_cmd_data`` inputs at the slow corner (the run record Hand-off views).

The constraints use OpenSTA's port filter (``-filter "direction == input"``).
A timer that names the directions ``in`` and ``out`` needs those lines
changed.

Antennas at the block's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal input of the block has an antenna diode (``sg13g2_antennanp``)
on its net. On 107 inputs, the clock inputs ``core_clk``, ``chan_clk`` and
``scan_clk`` among them, the diode stands in the row nearest the pin, 13 to
19 um from it. The other 44 inputs keep the diode that the block's own antenna
repair placed beside the input's gate, which protects that gate from the chip's
wire as well. Every signal pin of
``mce.lef`` carries the antenna areas of the block's side of its net. Inputs
give the gate area that the pin's net reaches inside the block
(``ANTENNAGATEAREA``) and the diffusion area of the diode
(``ANTENNADIFFAREA``), and outputs give the diffusion area of their driver.
Each pin also gives the metal, side and cut areas of the block's wire on each
layer (``ANTENNAPARTIALMETALAREA`` and the like), and each input the largest
cumulative ratio that the block's wire reaches (``ANTENNAMAXAREACAR``). The
layout tool writes these figures into the abstract. ``make views`` sums the
gate and diffusion areas again from the routed database and the kit's cell
LEF, adds any figure that is missing and stops where one differs by more than
0.0001 um2. Its read-back fails where an input has no diffusion area.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Figure
   * - inputs
     - 151
     - gate area 0.109 to 1.724 um2, one to six gates, and the diode's
       diffusion area of 2.015 um2
   * - outputs
     - 210
     - diffusion area 0.707 to 0.709 um2, no gate inside the block

With the diode, the kit's cumulative rule on Metal1 to TopMetal2
(``ANTENNACUMDIFFAREARATIO`` in the technology LEF) allows a ratio of 40,308
at every input, where a gate without diffusion is held to 200. The rule's table
runs from 3,200 at 0.16 um2 to 2,000,000 at 100 um2, which gives 40,308 at the
diode's 2.0154 um2. The block's own wire already takes the pin's
``ANTENNAMAXAREACAR`` of that ratio, so the metal area that the chip's wire may
add to a pin is

.. code-block:: text

   (40,308 - ANTENNAMAXAREACAR) x ANTENNAGATEAREA

The ratio is cumulative, so the chip's wire on all its layers counts against
this area. ``make views`` works the area out for every
input from ``mce.lef`` and the kit's technology LEF (``scripts/chip_wires.py``),
writes it with the longest wire of minimum width on each layer to
``build/mce/views/logs/chip_wires.tsv``, and prints the shortest of these
lengths on each layer. Metal2 to Metal5 have the same minimum width and the
same rule, so the length is the same on each. A wider wire must be shorter in
proportion to its width.

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum width
     - Longest chip wire that every input takes
     - Input that sets it
   * - Metal2, Metal3, Metal4, Metal5
     - 0.20 um
     - 21,724 um
     - ``bm_fetch_tdata[4]``, with a gate area of 0.1092 um2 and an
       ``ANTENNAMAXAREACAR`` of 520.0

You must still close the antenna rule on the chip's side of each pin:

- Run the chip's antenna check (``check_antennas``) with this LEF, so that
  the chip's wire into each pin is judged against the gate and diffusion area
  behind it. The block's inner nets passed the block's own antenna check, and
  its figures cover only what lies inside its outline.
- Keep each wire into a pin within the length above, or within the area that
  ``chip_wires.tsv`` gives for that pin. OpenROAD's check reads the gate and
  diffusion areas of the pins, but not their partial metal areas or
  ``ANTENNAMAXAREACAR``, so its ratio covers the chip's wire alone and it
  passes a wire up to the full 40,308. The block's share is at most 1,023.4
  (``scan_in[4]``).
- Note that the layout tool tags each gate and diffusion area with the highest
  layer that the pin's net uses inside the block (mostly Metal5), not with the
  pin's own layer. OpenROAD's check applies them to the chip's wires on the
  pin's layer all the same.
- The kit's antenna rule deck, run on the merged GDS, credits a driver that
  only a higher metal joins, so it can pass a fault across a block's edge. It
  does not replace the checks above.

``make views-antenna-trial`` places the block in an empty top, draws a
straight wire of 1,000 um on the pin's own layer from each of a few inputs away
from the block (north from a north pin, south from a south pin), and runs
``check_antennas`` with the hand-off LEF, or with the abstract that
``VIEWS_TRIAL_LEF`` names. It prints the ratio and the limit that the check
read for every wire, and fails where a wire violates the rule or where the
report gives no figure for a wire. The ratio read is the wire's area beyond the
block's edge, width times length, over the pin's gate area, which is what
``scripts/chip_wires.py`` assumes (0.20 x 1,000 / 0.1807 = 1,106.8 for a data
input). The table gives what it read on the release 1.0 abstract, in which
none of these inputs had a diode, and on the release 1.1 abstract (the run
record Antenna diodes at the inputs).

.. list-table::
   :header-rows: 1

   * - Pin
     - Chip wire
     - Ratio and limit read, release 1.0
     - Ratio and limit read, release 1.1
   * - ``bm_cmd_data[10]``
     - 1,000 um north on Metal4
     - 1,106.81 against 200, violated
     - 1,106.81 against 40,308
   * - ``bm_cmd_data[20]``
     - 1,000 um north on Metal2
     - 1,106.81 against 200, violated
     - 1,106.81 against 40,308
   * - ``bm_cmd_data[63]``
     - 1,000 um north on Metal4
     - 1,106.81 against 200, violated
     - 1,106.81 against 40,308
   * - ``fmt_rd_data[0]``
     - 1,000 um south on Metal4
     - 1,106.81 against 200, violated
     - 1,106.81 against 40,308
   * - ``scan_in[0]``
     - 1,000 um north on Metal2
     - 1,106.81 against 200, violated
     - 1,106.81 against 40,308
   * - ``core_clk``
     - 1,000 um north on Metal2
     - 275.71 against 200, violated
     - 275.71 against 40,308

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own, with only that corner's
libraries and parasitics loaded, since a model written with several corners
loaded gets the slow corner's clock to output. The session reads the
functional constraints without their ``set_driving_cell`` line, because the
model would otherwise count the clock port's driver into every arc. The models
leave out the block's clock uncertainty, and their setup and hold carry the
block's 5% derate while their clock to output does not, so the top applies its
own uncertainty and derate as for any cell. The last point was seen by writing
the slow model once more without the derate lines, outside ``make views``.

The typical parasitics are OpenROAD's extraction of the final DEF with the
kit's nominal rules and the kit's cut resistances, as sign-off extracts. The
slow and fast files are the same extraction with every capacitance times 1.12
and 0.88, which are the max and min RC that sign-off times with. The read-back
of ``make views`` fails where its worst setup or hold slack of a mode and
corner is more than 10 ps from sign-off's figure for the same DEF. On release
1.3's final database it reads +0.292 ns setup at the slow corner and +0.065 ns
hold at the fast corner in ``func``, as sign-off does (the run record Hand-off
parasitics).

Read-back
~~~~~~~~~

``make views`` reads every view back before it passes. A short KLayout script
(``scripts/gds_pins.py``) compares ``mce.gds`` with ``mce.lef``: the outline
on the kit's boundary layer against the abstract's size, and every pin
rectangle of the abstract against a pin shape on the same layer, with the pin's
label on it, and no pin shape beyond them. The abstract is read into OpenROAD
with the kit's LEF, and its antenna areas are read back from the database. The
netlist and its parasitics are timed in OpenROAD with the block's own
constraints, which use the sign-off helper, and in a plain OpenSTA session with
only the Liberty, the netlist, the parasitics and the hand-off constraints,
in which any warning fails. Both write the slack through every
port that is not a clock source, and the two are compared.

The read-back also puts the three models and the abstract under a small top and
times a few ports from the edge at the block's clock pins, with inputs at zero
slew and outputs loaded by 20 fF. The table gives its figures at the slow and
fast corners. Setup and hold are those the model asks at the pin, and clock to
output is the arrival at the port.

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Slow (ns)
     - Fast (ns)
   * - ``bm_cmd_valid``
     - setup, hold
     - -0.097, 1.412
     - -0.040, 0.563
   * - ``bm_cmd_data[0]``
     - setup, hold
     - -0.937, 1.371
     - -0.384, 0.557
   * - ``fmt_rd_data[0]``
     - setup, hold
     - -0.452, 0.769
     - -0.218, 0.348
   * - ``bm_cmd_ready``
     - clock to output, late and early
     - 3.701, 3.159
     - 1.435, 1.246
   * - ``bm_cpl_data[0]``
     - clock to output, late and early
     - 3.372, 3.250
     - 1.296, 1.253
   * - ``fmt_wr_data[0]``
     - clock to output, late and early
     - 1.996, 1.983
     - 0.853, 0.848

The figures are those of release 1.3's models, which read the parasitics and
cell Liberty that sign-off reads. Release 1.2's models read the layout tool's
extraction and the kit's cell Liberty, and gave, for example, a late clock
to output of 3.731 ns at ``bm_cmd_ready`` at the slow corner (run record
Hand-off parasitics).
The diode stage of release 1.1 put a hold buffer before ``fmt_wr_data[0]``
and some other ``fmt_wr_data`` outputs, so their clock to output is about
0.09 ns later at the slow corner than in release 1.0.

Figures that follow the layout
------------------------------

Each line names the run that made it. The layout is the final database of
release 1.3, the flow variant ``release_1_3`` (the run record Release 1.3),
from which ``make views`` made the views. Release 1.2's functional ECO added
1,233 cells, 22 of them scan registers, and release 1.3 sized 12 of them. No
cell or pin of release 1.0 moved, so the outline and pins are those of release
1.0 and three chains are longer than release 1.1's. The mean arrivals below
are read on the views' new parasitics and cell Liberty, and are up to 0.07 ns
later than release 1.2's views gave.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Value
   * - Die outline and core origin
     - The die runs from (0, 0) to (3634.08, 926.10) um, and the core from
       (10.08, 11.34) to (3624.00, 914.76) um, which is 3,613.92 x 903.42 um.
       The floorplan log of the routed layout gives both, and the abstract of
       ``make views`` has the same outline.
   * - Pin positions
     - The LEF of ``make views`` gives every pin's rectangle. The table Pin
       positions below sums them up by interface.
   * - Mean insertion delay of ``core_clk``, ``chan_clk`` and ``scan_clk``
     - In ``func``, with the port drivers of the constraints, ``core_clk``
       reaches its registers at a mean of 1.969 ns at the slow corner,
       1.244 ns at typical and 0.825 ns at fast, and ``chan_clk`` at 1.361,
       0.869 and 0.585 ns. In ``shift``, ``scan_clk`` reaches them at 2.022,
       1.276 and 0.850 ns. Each mean is taken midway between early and late
       arrival, from the clock port to the rising-edge registers, without the
       macros and clock gates. The constraint sessions of ``make views``
       print them and write them into the hand-off constraints, and the port
       budgets count from them. The timing model sessions, which leave out the
       clock port's driver, print 1.908, 1.209 and 0.806 ns for ``core_clk``
       and 1.309, 0.839 and 0.568 ns for ``chan_clk``.
   * - Feed point coordinates on both rails
     - The chip's TopMetal2 straps at y = 93, 273, 453, 633 and 813 um cross
       the block's 3 um TopMetal1 straps at 240 points on each rail. The
       ``VDD`` straps lie at x = 61.48 + 75.6 k um and the ``VSS`` straps at
       x = 23.68 + 75.6 k um, for k = 0 to 47. ``make views`` writes the list
       to ``mce_feed_points.toml`` from the final DEF, and it is the same as
       the list that sign-off reads.
   * - Scan chain lengths
     - Chain 0 holds 811 flops, chain 1 824, chain 2 814, chain 3 817,
       chains 4 and 5 811 each, chain 6 810 and chain 7 457, which is 6,155
       in all. The netlist read-back of ``make views``
       traces them in ``mce.v`` from each ``scan_in`` to its ``scan_out``.
   * - Make target and folder of the hand-off views
     - ``make views`` writes the views to ``build/mce/views/`` and its logs
       to ``build/mce/views/logs/``. A whole run on the final database of
       release 1.3 took 7 minutes 47 s at two threads (the run record Release
       1.3). It compares its slacks with the sign-off run of the same final
       DEF, so run it after ``make signoff``.
       ``make views-faults`` runs each read-back check once on a bad copy of
       its view, and every one must fail.

Pin positions
-------------

Every signal pin is 0.20 x 0.72 um on Metal2 or Metal4 and touches the die
edge. The north pins are centred at y = 925.74 um and the south pins at
y = 0.36 um. The x ranges are those of the pin centres in the LEF of
``make views``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - x (um)
   * - ``bm_req_*``
     - north
     - 911.52 to 942.24
   * - ``bm_cmd_*``
     - north
     - 1,747.68 to 1,778.40
   * - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``scan_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[6:0]``
     - north
     - 1,797.60 to 1,836.00
   * - ``bm_cpl_*``
     - north
     - 1,838.88 to 1,869.60
   * - ``bm_fetch_*``
     - north
     - 2,691.36 to 2,707.68
   * - ``bm_img_*``
     - north
     - 2,707.68 to 2,724.00
   * - ``fmt_rd_*``
     - south
     - 883.68 to 954.72
   * - ``chan_clk``, ``fmt_abort``
     - south
     - 1,681.44
   * - ``chan_rst_n``, ``scan_out[7]``
     - south
     - 1,943.52 and 1,949.28
   * - ``fmt_wr_*``
     - south
     - 2,755.68 to 2,887.20

Note that ``scan_in[7]`` lies on the north edge beside the other scan inputs,
so chain 7 starts at the north centre and ends in the south gap.
