Plan of the media-cache engine
==============================

Design
------

The media-cache engine ``mce`` keeps the map of host writes that a drive-managed
SMR disk controller has parked in its media-cache zone, and rewrites a dirty
band in place when the firmware asks for it. It sits between the buffer manager
on its north edge and the disk formatter on its south edge. The block is one
flat level in IHP SG13G2, with about 31,000 standard cells and eight SRAM
macros, and it runs at 120 MHz.

The heart of the block is the update loop of the extent map. Every commit reads
one 64-bit entry from a single-port bank, trims or replaces it, and writes it
back into the same macro on the next cycle. The slow-corner access time of the
macro takes most of that cycle, so the floorplan keeps each bank's pipeline
beside its pins, and the clock tree moves slack from the write half of the loop
to the read half with a scheduled offset. The rest of the block streams whole
sectors between the two clock domains through two-port macros.

What you see at the ports, the formats and the order rules are given in the
Interface of the media-cache engine. This plan gives the structure, the
floorplan, the clocking and the budgets that the layout must meet.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 48

   * - Unit
     - Modules
     - Clock
     - Contents
   * - Command ingress
     - ``mce_ingress``
     - core
     - descriptor port, decode, configuration registers, commit sequence
       counter, dispatch to the banks and the sequencer, completion queue
   * - Extent map
     - ``mce_map_bank`` (4)
     - core
     - one read-modify-write pipeline per bank, beside its 512x64
       single-port macro
   * - Cleaning sequencer
     - ``mce_sequencer``, ``mce_sort_window``
     - core
     - pass control, bank scan, sort window, band-read, cache-fetch and cancel
       requests, retirement
   * - Merge datapath
     - ``mce_merge``, ``mce_crc32``
     - core
     - sector substitution, CRC-32 check and regeneration, image and rewrite
       streams
   * - Clock crossing
     - ``mce_cdc_fifo`` (2), ``mce_fmt_port``
     - both
     - receive FIFO (formatter to core) and transmit FIFO (core to formatter),
       each 1,024 words of 32 bits in two 512x32 two-port macros, and the
       formatter port registers

Cells that are not inferred sit behind wrappers. ``mce_sram_sp`` holds
RM_IHPSG13_1P_512x64_c2_bm_bist and ``mce_sram_tp`` holds
RM_IHPSG13_2P_512x32_c2_bm_bist, with port A writing and port B reading. The
wrappers tie the BIST inputs inactive, tie ``A_DLY`` and ``B_DLY`` to 1 as the
kit's datasheet requires, and hold the macro enables low while ``scan_mode`` is
high. Writes are whole words, so the bit masks are tied high. The other
wrappers are ``mce_clock_gate`` (sg13g2_slgcp_1 with its test enable on
``scan_en``), ``mce_clock_mux``, ``mce_sync`` and ``mce_reset_sync``. Clock gates
sit on each bank's pipeline registers and on the merge datapath.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 18 34

   * - Clock
     - Source and edge
     - Period
     - Uncertainty (setup, hold)
     - Clocks
   * - ``core_clk``
     - SoC clock generator, north centre
     - 8.333 ns (120 MHz)
     - 0.25 ns, 0.05 ns
     - everything except the formatter side of the crossings
   * - ``chan_clk``
     - formatter, south centre, 60 to 100 MHz by zone
     - 10.0 ns (fastest zone)
     - 0.30 ns, 0.05 ns
     - formatter port registers and the formatter side of both FIFOs
   * - ``scan_clk``
     - tester, north centre
     - 40.0 ns (25 MHz)
     - 0.25 ns, 0.05 ns
     - all registers, in ``shift`` only

``chan_clk`` is asynchronous to ``core_clk``. Data crosses only through the four
two-port macros, and control only as Gray-coded pointers through two-stage
synchronizers. The two resets cross through synchronizers of their own as flush
requests.

Each of ``core_clk`` and ``chan_clk`` passes an ``mce_clock_mux`` at its root,
next to its pin, which selects ``scan_clk`` while ``scan_mode`` is high. Both
trees then carry the test clock, and no timed path or scan chain runs between
them.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock at both roots
     - Timed
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``chan_clk``
     - yes, at the slow and fast corners
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - yes, at the slow and fast corners

Capture is not a timed mode. Both resets are active low and pass a three-stage
synchronizer in their own domain when they fall and when they rise. While
``scan_mode`` is high each reset synchronizer and flush request is bypassed by
its input port, which the tester holds inactive, so that a shift cannot reset a
register. What a reset of one domain does, and its minimum length, are given in
the section Resets, abort and cancel of the Interface of the media-cache
engine.

Resets
~~~~~~

``mce_reset_sync`` has three registers and no reset of its own. The first two
form a synchronizer that samples the reset port at every rising edge of its
domain's clock, and the third is a copy of the second one edge later. The
synchronized reset, which drives the asynchronous clears of the domain's
logic, is the OR of the second and third, so it falls one edge after the
second stage and rises with it. The two inputs of the OR change at one edge
only for a reset shorter than two periods. The port
registers have no asynchronous reset. They are the registers of the seven skid
buffers (``bm_cmd``, ``bm_cpl``, ``bm_req``, ``bm_fetch``, ``bm_img``,
``fmt_rd`` and ``fmt_wr``), the sweep register that gates ``bm_cmd_ready``, and
the ``fmt_abort`` register. They clear through their data inputs from the port
clear, the inverse of the second stage. The port registers therefore clear at
the edge at which the logic behind them enters reset, and both leave reset at
the same edge. The release takes two edges. In scan mode the port drives the
synchronized reset and the port clear is held low.

On the formatter side the port registers also clear while ``chan_flush`` is
high, at the same edges as the crossing FIFOs, since both flushes are
synchronous. The formatter port's counters reset asynchronously on the channel
reset and clear synchronously on the flush. The merge's two skid buffers sit
behind its clock gate, so the port clear is one of the gate's enable terms, and
the gate passes the edges that clear them.

A reset's assertion thus reaches the outputs only through the port registers'
clock-to-output paths after an edge, which the output budgets time as they
time every output. The port clear is a data path of a full cycle from the
second stage to the port registers and the merge's gate, and the release of
the synchronized reset is timed as recovery and removal. A timing run leaves
preset and clear arcs untimed by default, so ``make release-1-8-reset-ports``
loads each grade's final database at the slow corner with those arcs enabled
and fails if any path runs from a reset or flush synchronizer to a ``bm_*`` or
``fmt_*`` output. ``make release-1-8-reset-ports-fault`` runs the same check
on release 1.7's final database, whose port registers clear asynchronously,
and passes only if the check fails there.

The edges at which each domain enters and leaves reset, and at which its ports
close and open, are tabulated in the section Resets, abort and cancel of the
Interface of the media-cache engine. A domain enters reset at most four of its
periods after its reset falls and leaves it at least one period after the reset
rises. The other domain sees a reset as a flush. Its request is the
synchronized reset, bounded to 5.0 ns, and the flushing side raises the flush
after its second or third edge and clears its FIFO pointers at the next, at
most four of its periods after the request. A reset must last until the
flushing side's pointers are zero, since the domain in reset samples them once
it leaves reset. For a reset of length ``L``, with ``T`` the period of its own
domain and ``U`` that of the other, 4 ``T`` + 5.0 ns + 4 ``U`` must not exceed
``L`` + ``T``. With the core period ``Tc`` and the slowest ``chan_clk``
period ``Tf`` (16.67 ns), the bounds are these.

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - Reset
     - Shortest length
     - 120 MHz
     - 133 MHz
   * - ``core_rst_n``
     - 3 ``Tc`` + 4 ``Tf`` + 5.0 ns
     - 96.7 ns
     - 94.2 ns
   * - ``chan_rst_n``
     - 3 ``Tf`` + 4 ``Tc`` + 5.0 ns
     - 88.3 ns
     - 85.0 ns

Both stay inside the 150 ns minimum, the longer one by 53.3 ns. The minimum
also covers the first stage's own sampling (one period and its setup and hold
window). By the same count a core reset clears the formatter ports at most
4 ``Tc`` + 5.0 ns + 4 ``Tf`` after ``core_rst_n`` falls, 105.0 ns at 120 MHz
and 101.7 ns at 133 MHz.

Floorplan
---------

Outline
~~~~~~~

Starting utilization is defined as the synthesized standard-cell area plus the
macro area, over the core area. The specification sets it at 53%. The outline
is a rectangle of about 4:1, and it is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - 512x64 macro
     - 784.48 x 191.34 um, 150,102 um2
     - SIZE in the kit's LEF of RM_IHPSG13_1P_512x64_c2_bm_bist
   * - 512x32 two-port macro
     - 685.49 x 219.77 um, 150,650 um2
     - SIZE in the kit's LEF of RM_IHPSG13_2P_512x32_c2_bm_bist
   * - Macro area, eight macros
     - 1.203 mm2
     - four of each
   * - Standard-cell area
     - 0.60 mm2
     - estimate, 31,000 cells at about 19.4 um2 each, which the first
       synthesis replaces
   * - Core area at 53%
     - 3.402 mm2
     - (1.203 + 0.60) / 0.53
   * - Core outline
     - 3,688.80 x 922.32 um
     - 7,685 sites of 0.48 um by 244 rows of 3.78 um (CoreSite), ratio 4.00
   * - Free width, north row
     - 550.88 um
     - core width less four 512x64 macros
   * - Free width, south row
     - 946.84 um
     - core width less four 512x32 macros
   * - Height between the rows
     - 511.21 um
     - core height less both macro heights
   * - Cell density in the area the macros leave
     - 27%
     - 0.60 / (3.402 - 1.203)

When the first synthesis gives the real cell area, you recompute the outline
from the same definition and keep the 4:1 ratio. The low cell density outside
the macros is what the definition gives, and it leaves room for the 64-bit
buses, the clock tree and the hold repair.

Macros and pins
~~~~~~~~~~~~~~~

The signal pins of both macros lie on Metal2 along the bottom edge of their LEF.
The four map banks stand in a row along the north edge in orientation R0, so
their pins face south onto the bank pipelines. The four crossing macros stand
along the south edge in orientation MX, mirrored so that their pins face north
onto the merge datapath. The macros block Metal1 to Metal4, so no signal
crosses a macro from north to south.

::

   north edge   bm_req         bm_cmd bm_cpl clocks scan        bm_fetch bm_img
   +--------------------------------------------------------------------------+
   | MAP0 784x191 | west |  MAP1  |   centre 290 um   |  MAP2  | east | MAP3   |
   | pins south   | 127  |        |   ingress, cpl    |        | 134  |        |
   |   bank 0 pipeline   bank 1 pipeline   bank 2 pipeline   bank 3 pipeline  |
   |              sequencer, sort window, merge datapath, CRC                 |
   |              core side of both FIFOs                                     |
   | RX0 685x220 | RX1 |        gap 947 um          | TX0 | TX1 pins north    |
   +--------------------------------------------------------------------------+
   south edge              fmt_rd   chan_clk chan_rst_n   fmt_wr fmt_abort

Counted from the port list in the Interface of the media-cache engine, the
north edge carries 288 pins and the south edge 73. Only the channels between
the banks reach the north edge, so the ``bm_`` pins are placed there, on Metal2
and Metal4 (the vertical layers) at 1.92 um per pin, four tracks of 0.48 um. That
sets the channel widths:

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins
     - Width
   * - west, MAP0 to MAP1
     - ``bm_req`` (66)
     - 127 um
   * - centre, MAP1 to MAP2
     - ``bm_cmd``, ``bm_cpl``, ``core_clk``, ``core_rst_n``, ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]`` (151)
     - 290 um
   * - east, MAP2 to MAP3
     - ``bm_fetch``, ``bm_img`` (70)
     - 134 um

The three widths add up to the free 551 um of the north row, so the outer banks
stand at the west and east core edges. The buffer-manager ports are registered
at the south mouth of their channel.

The receive macros stand in the west half of the south row and the transmit
macros in the east half. The two macros of a pair abut, and each pair stands at
its core edge, which leaves the 947 um gap between the pairs. The formatter
ports, ``chan_clk``, ``chan_rst_n`` and ``scan_out[7]`` enter
through that gap, and the formatter port registers are placed in it. All pins
of a crossing macro face north, so the pointer logic of both sides sits along
the north faces of the macros, the formatter side nearest the gap.

Each macro has a 10 um placement halo, and every gap beside a macro is either
closed or at least 14 um wide, because shorter pieces of row get no tap cells.
You confirm this arrangement at the first placement with the congestion map and
the loop paths, and change it where they show a better one.

Power grid
~~~~~~~~~~

The grid uses Metal1 rails along the rows, Metal5 straps and TopMetal1 straps.
The block's supply pins are its TopMetal1 straps, and the block draws nothing on
TopMetal2, which belongs to the chip. The macros' supply pins lie on Metal4, so
the Metal5 straps cross them over each macro. ``VDD!`` and ``VDDARRAY!`` join
``VDD`` and ``VSS!`` joins ``VSS``. Signals route on Metal1 to Metal5. Static IR
drop is at most 3% per rail, counted from the block's TopMetal1 pins with
the feed points that the Integration notes for the media-cache engine state.

Clock tree and skew schedule
----------------------------

``core_clk`` enters at the north centre, passes its mux, and runs south through
the centre channel into the band between the macro rows, where it branches east
and west along the full 3.7 mm. ``chan_clk`` enters at the south centre and
serves the gap, the write clocks (``A_CLK``) of the receive macros and the read
clocks (``B_CLK``) of the transmit macros. The insertion delay is at most 2.7
ns, and every register outside the schedule, the port registers included, stays
within 0.6 ns of every other.

Skew moves slack between the two halves of a loop but does not add to it. The
clock pins of the four map banks and the core-side read pins (``B_CLK``) of the
two receive macros are taken off the balanced tree and driven from a point
higher in it, so that they are early. This gives time to the read half, takes
it from the write half, which has it to spare, and eases hold into the macro
inputs. If the routed loop needs more, the read registers on a macro's data
pins can be moved late with a leaf buffer. Only these clock pins and the
registers directly on their data pins may carry an offset, each within 1.2 ns
of the nominal latency.

.. list-table:: Planned offsets
   :header-rows: 1

   * - Clock pins
     - Offset
     - Serves
   * - ``A_CLK`` of MAP0 to MAP3
     - 0.6 ns early
     - read half of the update loop, hold on ``A_DIN`` and ``A_ADDR``
   * - ``B_CLK`` of RX0 and RX1
     - 0.6 ns early
     - read half of the receive path into the merge datapath
   * - read registers on ``A_DOUT`` and ``B_DOUT``
     - none planned
     - added only where the routed loop needs it

The skew schedule is kept in the project as a table of each offset with its
clock pin, the paths it serves, and setup and hold slack on both sides at both
corners. A project script compares it with the routed database.

Update loop timing
------------------

The commit pipeline runs from E0 to E5 as the section Commit visibility of the
Interface of the media-cache engine gives it. The loop is E2 to E4. Its read
half runs from the macro clock through the macro to the read register, and its
write half from the read register through the trim and replace logic (sector
compares, the adder for the trimmed media-cache address, the field muxes) to
the macro inputs. The loop has no bypass.

All registers are scan flops after scan insertion, so the flop figures are
those of sg13g2_sdfrbpq_1. The derate is 5% on all delays, late paths up and
early paths down. Macro figures are table points at 0.107 ns clock and data
slew and 10 fF load. Flop constraints are interpolated at 0.107 ns data and
clock slew, and clock-to-Q is the table point at 0.097 ns clock slew and 23.4
fF. The macro figures come from the kit's Liberty at all three corners. The
wire lengths rest on the pin positions of the LEF abstract and are estimates.

Read half
~~~~~~~~~

.. list-table:: Slow corner, before any offset (ns)
   :header-rows: 1
   :widths: 36 12 12 40

   * - Term
     - Map bank
     - Receive FIFO
     - Source
   * - Clock period
     - 8.333
     - 8.333
     - ``core_clk``
   * - Setup uncertainty
     - -0.250
     - -0.250
     - specification
   * - Read register setup
     - -0.342
     - -0.342
     - sg13g2_sdfrbpq_1 ``D``, fall, sg13g2_stdcell_slow_1p08V_125C
   * - Clock to ``A_DOUT`` / ``B_DOUT``
     - -6.481
     - -6.620
     - cell_rise, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C and
       RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C
   * - Derate on the access
     - -0.324
     - -0.331
     - 5%
   * - Wire to the register, up to 100 um
     - -0.053
     - -0.053
     - estimate, 0.05 ns derated
   * - Derate on the unshared clock branches
     - -0.100
     - -0.100
     - estimate, 5% of about 1 ns on each side
   * - Slack
     - 0.783
     - 0.637
     -

The access-time tables span 6.31 to 6.73 ns for the 512x64 macro and 6.45 to
6.86 ns for the two-port macro, so a slow clock edge or a heavy load on
``A_DOUT`` costs up to another 0.25 ns. What is left must also cover the skew
between a macro clock pin and its read register, which may reach 0.6 ns on a
balanced tree. The planned 0.6 ns early clock raises the slack to 1.38 ns on a
bank and 1.24 ns on a receive macro.

Write half
~~~~~~~~~~

.. list-table:: Slow corner, map bank, before any offset (ns)
   :header-rows: 1
   :widths: 40 12 48

   * - Term
     - Value
     - Source
   * - Clock period
     - 8.333
     - ``core_clk``
   * - Setup uncertainty
     - -0.250
     - specification
   * - ``A_DIN`` setup
     - +0.767
     - setup_rising, fall, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
       (the macro's setup is negative)
   * - Read register clock to Q
     - -0.457
     - sg13g2_sdfrbpq_1, 0.435 ns derated
   * - Derate on the unshared clock branches
     - -0.100
     - estimate
   * - Trim and replace logic and the bus to the pins
     - -4.200
     - estimate, about 14 gate levels at 0.28 ns (sg13g2_nand2_1 to
       sg13g2_mux2_1 at 0.174 ns slew and 23.4 fF in the slow Liberty), 4.0 ns
       derated, replaced by the first synthesis
   * - Slack
     - 4.093
     -

After the 0.6 ns early clock the write half keeps about 3.5 ns. The address and
enables of the write come from pipeline registers through one mux, and their
setup (0.45 ns on ``A_MEN``, -0.60 ns on ``A_ADDR``) leaves them far from
critical.

Hold
~~~~

An early macro clock makes hold easier at the macro inputs and harder on the
read data, where the macro launches early into a register on time. The macro's
hold requirement on its inputs is larger at the slow corner than at the fast
one, so both are listed. Required time and arrival are at nominal clocks,
and the slack includes the planned 0.6 ns early macro clock.

.. list-table:: Hold (ns)
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Check
     - Required
     - Shortest arrival
     - Slack with 0.6 ns early
     - Source
   * - ``A_DIN``, slow corner
     - 1.140
     - 0.43
     - -0.11
     - hold 0.990 (rise) from RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C,
       0.05 uncertainty and 0.10 clock derate. Arrival is an estimate (clock
       to Q 0.35 at 5 fF, early-derated, and one mux)
   * - ``A_DIN``, fast corner
     - 0.497
     - 0.20
     - +0.30
     - hold 0.347 (rise) from RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C,
       0.05 uncertainty and 0.10 clock derate. Arrival is an estimate
   * - Read data, fast corner
     - 0.052
     - 2.20
     - +1.55
     - smallest clock-to-``A_DOUT`` entry 2.316, early-derated. Register hold
       -0.098 from sg13g2_stdcell_fast_1p32V_m40C, 0.05 uncertainty and 0.10
       clock derate

Note that the macro's fast Liberty is at -55 °C and the cells' at -40 °C, and
that the Liberty gives one clock-to-``A_DOUT`` arc, which timing uses as both
the earliest and the latest change of the read data.

Offset range
~~~~~~~~~~~~

The early macro clock and a late read register add up against hold on the read
data at the fast corner. From the last row above, their sum may reach 2.15 ns on
a map bank, and 2.18 ns on a receive macro (smallest clock-to-``B_DOUT`` entry
2.353 ns), before hold fails. Each offset stays within the specification's 1.2
ns, and the schedule keeps the sum of the early clock and any late register at
most 1.2 ns, which leaves about 0.95 ns of hold margin on the read data. With the planned 0.6 ns and no late register, the read
half gains 0.6 ns, the write half keeps 3.5 ns, and the slow-corner hold at the
bank inputs needs only about 0.1 ns of repair.

A late read register also receives its scan data from a neighbour on the
nominal tree, so it needs as much delay on its scan path as its offset. Keep
late registers together in their chain to avoid paying that at each of them.

Hold and delay cells
~~~~~~~~~~~~~~~~~~~~

Hold buffers and delay cells stay under 8% of the standard-cell area, which is
48,000 um2 at the estimated 0.60 mm2, or about 2,900 sg13g2_dlygate4sd3_1.
Port A of all four crossing macros is not scheduled. Its 176 data, address and
enable pins need about one such cell each to meet the 0.99 ns slow-corner hold
(0.69 ns per cell at the slow corner), which is 2,900 um2, or 0.5%. The rest of
the share covers register-to-register paths and the port inputs.

Port budgets
------------

Inputs are captured in a register at their port and outputs leave a
register. Budgets count from the mean clock arrival at the block's registers,
because the chip balances both clocks to this block. Ports are driven by
sg13g2_buf_4, outputs load 20 fF, and minimum delays are 0 ns.

.. list-table:: Slow corner (ns)
   :header-rows: 1
   :widths: 22 10 12 14 42

   * - Ports
     - Period
     - Outside
     - Left inside
     - What the left time covers
   * - ``bm_*`` in
     - 8.333
     - 3.8
     - 3.74
     - wire and buffers from the pin to the port register and the register's
       clock offset from the mean arrival, after 0.25 uncertainty, 0.342
       setup and 0.197 of derate on the reference
   * - ``bm_*`` out
     - 8.333
     - 3.8
     - 3.83
     - wire and buffers to the pin and the register's clock offset, after 0.25
       uncertainty and 0.457 clock to Q
   * - ``fmt_*`` in
     - 10.0
     - 4.0
     - 5.22
     - as ``bm_*`` in, after 0.30 uncertainty and 0.136 of derate
   * - ``fmt_*`` out
     - 10.0
     - 4.5
     - 4.74
     - as ``bm_*`` out, after 0.30 uncertainty
   * - any input in ``shift``
     - 40.0
     - 10.0
     - 29.41
     - as ``bm_*`` in
   * - any output in ``shift``
     - 40.0
     - 10.0
     - 29.29
     - as ``bm_*`` out

In ``func`` the ``scan_*`` ports take 3.8 ns in and out, against ``chan_clk``
for chain 7 and ``core_clk`` for the others. The path from a pin
to its register at the channel mouth is about 200 um, so setup at the ports has
several nanoseconds to spare. Hold sets where the port registers' clocks may
sit. At the fast corner an input register whose clock is more than 0.05 ns
later than the mean arrival, or an output register more than 0.14 ns earlier,
needs a delay cell. These limits follow from the register's hold of -0.098 ns
and clock to Q of 0.197 ns (0.187 ns early-derated), with 0.05 ns uncertainty
and no derate on the clock path. Sign-off does derate the clock paths, taking
the reference register's clock early and the capturing register's late in a
hold check, and the reverse in a setup check, so an input loses 2 x 5% of the
mean arrival against these figures (0.197 ns at the slow corner, 0.082 ns at the
fast one). An input register at the mean arrival with no wire would then miss
hold by 0.04 ns, and the pin's wire and input buffer make up for it (release
1.3's worst input hold is +0.137 ns).

133 MHz grade budgets
---------------------

The 133 MHz grade runs ``core_clk`` at 7.5 ns with 0.25 ns of setup and 0.05
ns of hold uncertainty. It keeps release 1.3's outline, pins, macro places and
grid, and release 1.3's RTL. ``chan_clk`` stays at 10 ns, ``scan_clk`` at 40
ns, and the port budgets are those of the section Port budgets. Its functional
constraints, ``constraints/mce_133_func.sdc``, differ from
``constraints/mce_func.sdc`` only in the period.

The figures of this section come from release 1.3's final layout with the
parasitics of its sign-off run, timed at 7.5 ns with sign-off's Liberty, derate
and propagated clocks. Setup is read at the slow corner (1.08 V, 125 °C) and
hold at the fast corner. Timed at 8.333 ns, the same layout gives sign-off's
worst slacks to the picosecond (setup +0.292 ns and hold +0.232 ns at the slow
corner, hold +0.065 ns at the fast one). Hold does not depend on the period, so
the hold figures apply to both grades. An offset is the clock arrival at a
macro pin less the mean arrival at the registers of ``core_clk``, which is
1.970 ns at the slow corner and 0.825 ns at the fast one.

Update loop at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~

The shorter period takes 0.833 ns from each half of the loop. A bank therefore
keeps the sum of its two halves less 1.666 ns, and its offset can only move
that sum between the halves. In every bank the worst write-half path starts at
a read register and ends on ``A_MEN`` or ``A_WEN``, not on ``A_DIN``.

.. list-table:: Update loop setup slack, slow corner (ns)
   :header-rows: 1

   * - Bank
     - Offset, release 1.3
     - Read, 8.333
     - Write, 8.333
     - Read, 7.5
     - Write, 7.5
     - Sum, 7.5
     - Offset for an even split
   * - 0
     - -0.69
     - +1.431
     - +2.577
     - +0.598
     - +1.744
     - 2.342
     - -1.27
   * - 1
     - -0.60
     - +1.434
     - +1.474
     - +0.601
     - +0.641
     - 1.242
     - -0.62
   * - 2
     - -0.57
     - +1.410
     - +1.137
     - +0.577
     - +0.304
     - 0.881
     - -0.43
   * - 3
     - -0.55
     - +1.327
     - +1.625
     - +0.494
     - +0.792
     - 1.286
     - -0.70

Bank 2 has the least to share, 0.881 ns. With release 1.3's offsets every half
stays positive at 7.5 ns, and the tightest is bank 2's write half at +0.304 ns.
The even split moves the offset by half the difference between the two halves.
Bank 0 would need 1.27 ns early for it, past the specification's 1.2 ns, but
its halves already keep +0.598 and +1.744 ns.

Both halves stay at or above the timing ECO's setup margin of 0.2 ns for these
offsets (early): bank 0 from 0.29 to 1.2 ns, bank 1 from 0.20 to 1.04 ns, bank 2
from 0.19 to 0.67 ns and bank 3 from 0.25 to 1.14 ns. The even split is out of
reach for bank 0, whose 1.27 ns is past the limit and whose tap would have to
hang on the root of the tree, about 1.26 mm away, so bank 0 keeps the 120 MHz
grade's aim. The grade aims each bank at the middle of what its own range and
the tree give, as the table below shows. The figures at the aims are estimates
from the measured ones, moved by the change of offset.

.. list-table:: Aims of the macro clocks at 7.5 ns
   :header-rows: 1

   * - Clock pin
     - Aim, early (ns)
     - Read setup, slow (ns)
     - Write setup, slow (ns)
     - Reason
   * - bank 0 ``A_CLK``
     - 0.60
     - +0.51
     - +1.83
     - both halves keep over 0.5 ns, and the even split is out of reach
   * - bank 1 ``A_CLK``
     - 0.60
     - +0.60
     - +0.64
     - the even split
   * - bank 2 ``A_CLK``
     - 0.45
     - +0.46
     - +0.42
     - the even split of the smallest sum, with room for the tap's step
   * - bank 3 ``A_CLK``
     - 0.65
     - +0.59
     - +0.69
     - near the even split of 0.70 ns
   * - RX low and high ``B_CLK``
     - 0.60
     - +0.54, +0.60
     - over 3 ns
     - the 120 MHz grade's aim, see Receive macros below

Release 1.3's taps landed from 0.05 ns late to 0.09 ns early of their aim. The
same error on bank 2 gives 0.36 to 0.54 ns, inside its range of 0.19 to 0.67
ns. The read registers carry no offset, so each sum of early clock and late
register stays within the 1.2 ns of the section Offset range, and hold on the
read data keeps at least 1.8 ns at the fast corner.

At the fast corner the tree runs at about 0.42 of its slow-corner delay (mean
arrival 0.825 against 1.970 ns, and 0.36 to 0.46 for the six scheduled pins),
so a change of offset moves fast-corner hold at the macro inputs by about 0.42
times the slow-corner change. Measured at release 1.3's offsets, that hold
reads +0.106 to +0.234 ns. A bank aimed later than in release 1.3 loses up to
0.05 ns of it (bank 2, 0.12 ns later), which the hold repair after the tree
restores. At the slow corner those inputs keep +0.31 ns or more.

Receive macros
~~~~~~~~~~~~~~

The core-side read of each receive macro holds an access time of about 6.9 ns.
At 7.5 ns and release 1.3's offsets, ``B_DOUT`` reaches ``low_data_q`` with
+0.536 ns and ``high_data_q`` with +0.595 ns. The low macro needs its clock 0.10
ns early for zero slack and 0.30 ns early for the 0.2 ns margin, the high macro
none and 0.19 ns. The read address and enables (``B_ADDR``, ``B_MEN``,
``B_REN``) keep over 3 ns, so an even split would lie far past the 1.2 ns
limit. Both macros keep the present aim.

Merge datapath
~~~~~~~~~~~~~~

At 7.5 ns this layout fails setup at 34 endpoints, with a total of -7.18 ns,
all on ``core_clk``. Of these, 32 are in the merge datapath (21 bits of
``word_q``, 5 of ``drop_count_q``, 4 of ``fetch_sent_q`` and 2 of
``sectors_left_q``) and two are bit 49 of the completion skid buffer, from
``u_bank3.update_valid_q``, at -0.027 and -0.017 ns. These were release 1.3's
worst setup paths at 8.333 ns.

.. list-table:: Worst setup paths, slow corner (ns)
   :header-rows: 1

   * - Start
     - End
     - Slack, 8.333
     - Slack, 7.5
   * - ``bm_req_ready``
     - ``u_merge.fetch_sent_q[3]``
     - +0.292
     - -0.541
   * - ``u_merge.beat_q[5]``
     - ``u_merge.drop_count_q[9]``
     - +0.296
     - -0.537
   * - ``u_rx_fifo.buffer_read_index_q[0]``
     - ``u_merge.word_q[20]``
     - +0.336
     - -0.497
   * - ``u_merge.beat_q[5]``
     - ``u_merge.sectors_left_q[16]``
     - +0.406
     - -0.427

These paths run through release 1.2's patch copy of the ``take`` term. On the
path to ``drop_count_q[9]`` the 31 cells of the patch take 5.05 ns, and the 24
inverters and buffers that release 1.3's repair added take another 1.86 ns. In
this layout the repair can do no more, because release 1.1's cells are locked,
so the grade needs its own synthesis at 7.5 ns. A path between two registers of
the merge then has about 6.4 ns for logic and wire, after 0.25 ns uncertainty,
0.39 ns setup and 0.42 ns clock to Q. The four ``fetch_sent_q`` endpoints are
not of this kind. They start at the port ``bm_req_ready`` and have the port
budget below.

The borrow chains are the risk in that synthesis. ``sectors_left_q`` is
decremented by ``take`` as the borrow into bit 0 of a 17-bit subtraction, and
``drop_count_q`` takes ``rx_pop``, which is formed from the same terms, as the
borrow of an 11-bit one. On the path to ``sectors_left_q[16]`` the borrow
ripples for 3.78 ns after ``take`` is formed. If the new synthesis leaves them
so, the fix is in the RTL, where the late bit selects between the count and its
decrement instead of entering the chain. That change would leave the grade with
other RTL than release 1.3's, so it comes only with a sign-off path report as
its reason, as a patch of its own on a copy of the sources, with a review
before it is written, and with the locked bench, coverage, mutants and bench
faults run on the patched copy.

Ports at 7.5 ns
~~~~~~~~~~~~~~~

.. list-table:: Port paths against the mean arrival (ns)
   :header-rows: 1

   * - Ports
     - Period
     - Outside
     - Left inside
     - Worst setup, slow
     - Worst hold, fast
   * - ``bm_*`` in
     - 7.5
     - 3.8
     - 2.91
     - -0.541 (``bm_req_ready``)
     - +0.137
   * - ``bm_*`` out
     - 7.5
     - 3.8
     - 2.99
     - +0.826 (``bm_req_data[24]``)
     - +0.249
   * - ``fmt_*`` in
     - 10.0
     - 4.0
     - 5.22
     - +3.829 (``fmt_rd_valid``)
     - +0.135
   * - ``fmt_*`` out
     - 10.0
     - 4.5
     - 4.74
     - +4.241 (``fmt_abort``)
     - +0.182

The left time of an input is counted as in the section Port budgets, less the
derate on the reference. The budget counts from one reference register, whose
clock sign-off takes late by 5% in a setup check while it takes the capturing
register's clock early, so an input loses 2 x 5% of the mean arrival (0.197 ns
at 1.970 ns) more than the period, budget, uncertainty and setup. Outputs lose
nothing, since there the reference and the launch are both late.
``bm_req_ready`` is the one input that reaches logic beyond its skid buffer,
because the request transfer also counts the merge's sent fetches
(``fetch_sent_q``). That path takes 3.48 ns from the pin against the 2.91 ns
left, and its slack is -0.541 ns. The pin's wire and input buffer take 0.52 ns
of it, which leaves about 2.4 ns for the logic into ``fetch_sent_q``, where
release 1.3 takes 2.96 ns. Synthesis at 7.5 ns sees this budget through the
input delay. Registering the port instead is not free, because the section
Drop window needs the fetch count to take ``bm_req_ready`` at the same edge as
``bm_req``, so if synthesis and placement leave the path short, the fix is an
RTL patch as above, in which ``bm_req_ready`` only selects between the count and
its increment. The next input, ``bm_cpl_ready`` into the completion skid buffer, keeps
+0.533 ns, and the worst output keeps +0.826 ns. The formatter ports do not
change.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The Gray pointers and the flush requests are bounded to 5.0 ns without clock
latency. The bound keeps bits of one pointer from reaching their first stages a
sending cycle apart, so the spread between its paths must stay under the
shorter period. Its paths take at least 0 ns, so the spread is at most 5.0 ns,
2.5 ns under 7.5 ns, and the bound stays. The tightest pointer
(``u_tx_fifo.read_gray_q[0]``, 0.754 ns with its clock to Q) keeps +3.756 ns
of the bound after the first stage's setup, and the tightest flush request
+2.082 ns. These figures do not depend on the period.

The reset ports are bounded to 5.0 ns from the pin, and ``core_rst_n`` reaches
its synchronizer with +2.909 ns. The synchronized core reset reaches the last
register with +1.546 ns of recovery slack at 7.5 ns (+2.379 ns at 8.333 ns).

Targets that stay
~~~~~~~~~~~~~~~~~

Insertion delay stays at most 2.7 ns, the skew among registers outside the
schedule at most 0.6 ns, the scheduled offsets within 1.2 ns, hold buffers and
delay cells under 8% of standard-cell area, and static IR drop at most 3% per
rail. In this layout the registers' clocks arrive 1.80 to 2.19 ns after the
port at the slow corner.

The outline gives the starting utilization for a synthesized cell area A as
(A + 1,203,010 um2) / (3,613.92 x 903.42 um). The 120 MHz grade starts at 53%,
which is A near 527,000 um2, and each 32,650 um2 of cells adds one point. The
7.5 ns synthesis sets A.

The 7.5 ns synthesis gave A = 527,388 um2, which starts the grade at 53.0%.
Its routed layout kept every half of every bank loop at +0.52 ns or more at the
slow corner and met setup with +0.309 ns at sign-off, on a path from bank 0's
completion count into the completion skid buffer, so no RTL change was needed
(run record 133 MHz grade).

Timing ECO margins
------------------

The flow repairs hold once, after the clock tree, on placement parasitics and
with a margin of 0.1 ns. Whatever the route then does to the narrow hold paths
into the macros is left as it falls, so a timing ECO stage follows detailed
routing. It extracts the routed database with the platform's extraction rules,
scales the capacitance by 1.12 for the slow corner and 0.88 for the fast one as
the views do, and repairs setup and hold in both modes against two margins.
Sign-off and the views read the same route with other extractions and timers, so
the margins must cover the amount by which those read worse than the stage.

.. list-table:: Worst slack of the signed-off route, three readings (ns)
   :header-rows: 1

   * - Mode, corner, check
     - ECO stage, before its repair
     - Sign-off
     - Views read-back
   * - ``func``, slow, setup
     - +0.799
     - +0.798
     - +0.614
   * - ``func``, slow, hold
     - +0.146
     - +0.148
     - +0.132
   * - ``func``, fast, setup
     - +3.189
     - +3.169
     - +3.121
   * - ``func``, fast, hold
     - +0.021
     - +0.031
     - +0.014
   * - ``shift``, slow, setup
     - +2.126
     - +2.180
     - not timed
   * - ``shift``, slow, hold
     - +0.179
     - +0.247
     - not timed
   * - ``shift``, fast, setup
     - +6.876
     - +6.865
     - not timed
   * - ``shift``, fast, hold
     - +0.053
     - +0.050
     - not timed

The stage column is the first timing of the ECO run in the record Timing ECO,
on the start database of that run. The sign-off column is the second run of
the record First full sign-off (``build/signoff/full2``). The views column is
the read-back of ``make views`` on the same database, which times
``func`` at the slow and fast corners and ``shift`` only at the typical one.
The table compares worst slacks, not endpoint by endpoint.

Hold is read lower than the stage reads it by at most 0.014 ns (the views,
``func`` at the slow corner), and setup by at most 0.185 ns (the views, ``func``
at the slow corner). The setup margin is therefore 0.2 ns. The hold margin is
0.05 ns, which is the 0.014 ns of the readings and 0.036 ns for the ECO's own
wires, since the repair times its new cells before they are routed. On the route
after the ECO the views read hold 0.016 ns below the stage (record Timing ECO),
which the margin still covers. Both margins are set beside the stage in
``flow/flow.mk`` (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``). The stage fails
when a slack of its own final timing is under zero, not when it is under a
margin.

Diode stage margins
-------------------

The diode stage follows the timing ECO and puts an antenna diode at every
signal input whose net has none (the Integration notes of the media-cache
engine, section Antennas at the block's edge). Its own sign-off configuration
holds it to a worst hold slack of at least 0.05 ns at the fast corner as
sign-off reads it, the timing ECO's margin. The timing ECO's route fell short
of that reading, since sign-off found +0.049 ns where the ECO stage had
repaired to +0.051 ns.

Compared endpoint by endpoint, at the nine paths into macros in sign-off's
hold report for that corner, sign-off reads hold lower than the stage by up to
0.019 ns. The largest differences are on
the data inputs of ``u_tx_fifo.u_sram_high``, whose launch clock passes the
merge unit's clock gate.

.. list-table:: Hold slack at the fast corner in ``func``, same route (ns)
   :header-rows: 1

   * - Endpoint
     - Diode stage
     - Sign-off
   * - ``u_tx_fifo.u_sram_high`` ``A_DIN[9]``
     - +0.063
     - +0.049
   * - ``u_tx_fifo.u_sram_high`` ``A_DIN[3]``
     - +0.080
     - +0.063
   * - ``u_tx_fifo.u_sram_high`` ``A_DIN[7]``
     - +0.086
     - +0.067
   * - ``u_rx_fifo.u_sram_low`` ``A_ADDR[0]``
     - +0.077
     - +0.078

The table comes from a first run of the stage at a hold margin of 0.06 ns,
timed by the stage's own extraction and by ``signoff run signoff/mce.toml
--only slack`` on the same final database. The stage therefore repairs hold
against 0.07 ns, the goal's 0.05 ns and 0.02 ns for the difference in reading.
Its setup margin is the timing ECO's 0.2 ns. Both are set beside the stage in
``flow/flow.mk`` (``DIODE_HOLD_MARGIN``, ``DIODE_SETUP_MARGIN``).

Each diode is placed on the free sites nearest its pin, by the sum of the
horizontal and vertical distances between the pin's centre and the diode's,
searched in the rows whose middle lies within 40 um of the pin
(``DIODE_ROW_REACH``). That is about ten rows, more than the pin clusters need.

Functional ECO stage
--------------------

Release 1.2 changes the merge and the receive FIFO's read side (section Drop
window) as a functional ECO on release 1.1's final database. The patched RTL is
synthesized by the frozen design's script, and ``scripts/eco_patch.py``
compares that netlist with the database's point by point, with registers,
ports, macro pins and clock gates as the points where the two meet. It writes
the patched netlist's cones behind every point that changed as new cells, and
stops each cone at a net of the database that a SAT sweep proves equal, so the
patch reuses the database's logic wherever it can.

.. list-table:: The patch (run record Functional ECO of release 1.2)
   :header-rows: 1

   * - Figure
     - Value
   * - points compared, and changed
     - 14,877 and 181, all in the merge and the receive FIFO's read side
   * - new registers
     - 22, as ``sg13g2_sdfrbpq_1``
   * - new cells of the patch
     - 848
   * - pins rewired, and nets of the database reused
     - 181 and 393

Each select that the drop state changes, such as the merge's ``take``, gives
every register behind it a copy of its cone, since the patch rewires only the
registers' inputs and never a pin inside the database's logic. That is why the
patch is about twice the 390 cells that synthesis added for the change.

``flow/function_eco.tcl`` places each new cell on the free sites nearest the
centre of the cells that it joins. The merge's rows have no room for the
patch within 60 um of those centres, so the stage searches 150 um
(``FUNCTION_ECO_REACH``), and the farthest cell stands 65 um from its centre.
Where the patch takes a net of the database over the library's fanout limit of
8, a new ``sg13g2_buf_2`` takes the patch's loads and the start loads nearest
them. A new register hangs on the nearest leaf of its clock group, and where
every leaf and the net above it are full, the stage copies the tree's buffers
from the first net with room down to the leaf, so that the register keeps the
tree's depth. A copy above the leaf stands beside the buffer it copies, and the
leaf beside the register.

The stage repairs setup to 0.2 ns and hold to 0.07 ns, the diode stage's
margins (``FUNCTION_ECO_SETUP_MARGIN``, ``FUNCTION_ECO_HOLD_MARGIN``). Its
timing session does not apply sign-off's 5% derate, which matters most where
two clock branches part high in the tree. A new register's branch does that
from its chain neighbour's, and on the first route sign-off read +0.013 ns of
hold on a new register's scan input where the stage read +0.077 ns. Each new
register therefore takes its scan input through a ``sg13g2_dlygate4sd1_1``
(``FUNCTION_ECO_SCAN_DELAY_CELL``). Shift runs at 25 MHz, so the delay costs
nothing there, and sign-off then read +0.061 ns of hold.

Setup repair of release 1.3
---------------------------

Release 1.2's stage stopped its setup repair after two rounds at +0.093 ns by
its own timing, under the 0.2 ns margin, and passed, because it failed only
under zero. Its worst paths run through the patch's copy of the merge's
``take`` term and the borrow chain of ``sectors_left_q`` behind it (run record
Setup margin of the functional ECO). Release 1.3 repairs setup on release
1.2's final database in a stage of its own, ``flow/release_1_3.tcl``, which
writes the flow variant ``release_1_3``.

The stage holds every cell of release 1.1's final database dont_touch and
locked, so the repair can only size, buffer or replace the cells that release
1.2 added. It times both modes at both corners with the functional ECO's
extraction, repairs setup to 0.25 ns and hold to 0.07 ns, routes the changed
nets, and repeats for up to three rounds while a slack is under its margin. The
repair aims 0.05 ns over the 0.2 ns setup margin, since the route of the
changed nets can take some of what the estimate gives. The stage fails where
any mode and corner ends under the setup margin of 0.2 ns or the hold margin
of 0.07 ns (``RELEASE_1_3_SETUP_MARGIN``, ``RELEASE_1_3_HOLD_MARGIN``), and its
configuration holds sign-off's setup slack to 0.2 ns and hold slack to
0.05 ns.

.. list-table:: Worst setup slack in ``func`` at the slow corner (ns)
   :header-rows: 1

   * - Database
     - The stage's extraction
     - Sign-off, and the views since release 1.3
   * - release 1.2's final
     - +0.082
     - +0.191
   * - release 1.3's final
     - +0.252
     - +0.292

The stage reads setup lower than sign-off does, and hold at the fast corner up
to 0.012 ns higher, which the hold margin's 0.02 ns for the difference in
reading covers. The views column of the section Timing ECO margins was read
with the views' earlier extraction, which release 1.3 replaced with sign-off's
(run record Hand-off parasitics).

Spare cells
-----------

Release 1.5 adds spare cells to the final routed database of each grade, so
that a later functional fix can be made on the metal layers alone. A stage of
its own, ``flow/spare_cells.tcl``, runs on release 1.3's final database (120
MHz) and on release 1.4's (133 MHz) and writes the flow variants
``release_1_5`` and ``release_1_5_133``. It places the spares on free sites,
taking out only the fill under them, ties their inputs, routes the new nets,
fills and writes the GDS. The RTL, the bench, every existing cell's place and
size, the clock tree, the pins and their order, the outline, the grid and every
target stay as they are.

The places come from ``scripts/spare_places.py``, which reads this section's
settings (``flow/spare_plan.toml``) and a grade's final DEF and writes the
committed places file of that grade (``flow/spares_120.txt``,
``flow/spares_133.txt``). The figures of this section that do not name a stage
run come from that script on the two final DEFs (release 1.3's ``069bec13224e``,
release 1.4's ``4a06ca3e49b6``).

Mix
~~~

The mix follows the cells that the block's own changes have used, and the fixes
that each unit is likely to need.

- Release 1.2's patch (run record Functional ECO of release 1.2) added 1,233
  cells: 374 inverters in five sizes, 216 buffers (150 ``buf_1``, 49 ``buf_2``,
  12 ``buf_4``, 5 ``buf_8``), 156 ``a22oi_1``, 132 ``o21ai_1``, 58 ``a21oi``,
  71 NOR2 and 49 NAND2 with their B-input kinds, 29 ``xnor2_1`` and 18 ``xor2_1`` of the CRC and
  compare logic, 22 ``sdfrbpq_1`` registers and 22 delay cells for their scan
  inputs.
- Release 1.3's repair sized 12 of those cells one step up: five NOR2 from
  ``nor2_1`` to ``nor2_2`` and seven inverters.
- The timing ECOs inserted hold buffers and delay cells (``buf_1``,
  ``dlygate4sd1_1``) in release 1.0, and sized buffers, an inverter, a NOR3 and
  a NAND2B one step up in release 1.4.
- By unit: the bank pipelines' tag compare and valid terms take XOR/XNOR,
  NAND2/NOR2 and AND-OR gates and a state flop; the merge's CRC update takes
  XOR/XNOR and its word select a MUX2; the crossing FIFOs' core sides take
  pointer compares (XOR/XNOR), flag terms (NAND2/NOR2) and a flop; the ingress
  takes decode terms (AND-OR, OR-AND) and a MUX2. Any fix may need an inverter
  for polarity and a buffer to drive a longer wire to a spare.

.. list-table:: One group
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Why
   * - ``sg13g2_inv_2``
     - 2
     - 14.52
     - the most used kind of the patch and of the repair; the second size,
       since a spare drives a wire to its group
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 1 each
     - 21.77
     - the second size, where release 1.3's repair took the NOR2
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 1 each
     - 19.92
     - AND-OR gates, the patch's second and seventh kinds
   * - ``sg13g2_o21ai_1``
     - 1
     - 9.07
     - the OR-AND gate, the patch's fourth kind
   * - ``sg13g2_mux2_2``
     - 1
     - 19.96
     - word and request selects
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 29.03
     - the CRC update and compares
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - 23.59
     - repowering a net that a fix lengthens, or a new leaf of a clock tree
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
     - a state bit with the block's asynchronous reset, the block's own
       register cell
   * - ``sg13g2_tiehi``
     - 1
     - 7.26
     - a constant 1 for a fix; the group's holding ties give the constant 0
   * - ``sg13g2_tielo``, holding the inputs
     - 4
     - 29.03
     - 30 inputs at the library's fanout limit of 8
   * - the group
     - 18
     - 237.65
     - 14 spares and 4 holding ties

Count
~~~~~

The block has 129 groups (section Distribution): 2,322 cells, 1,806 spares and
516 holding ties, and 30,662 um2 of cells (LEF area). That is 5.8% of the
synthesized 527,326 um2 and 7.4% of release 1.3's 31,399 synthesized cells,
and 4.4% of the standard-cell area that release 1.3's final database places
(691,938 um2 with the tree, repair, ties and diodes). A place in the band has
one to five groups within the band's reach: one where it lies between two
groups at the band's edge, four in the middle of a grid cell. A fix there
therefore finds at least 12 logic spares, among them one XOR2 and one XNOR2,
and one flop, and most places have two to four times that. A fix of one to a
few bits fits anywhere. A wider one, such as a 10-bit compare of the status
word against the transmit FIFO's state for row D1 of the design review, needs
10 XOR2 or XNOR2 and finds four to six within reach of ``u_merge.status_ok_q``
and the CRC registers, so it does not fit there in metal alone.

The starting utilization stays the 53.0% of the synthesized netlist
((527,326 + 1,203,010) um2 of cells and macros over the core of 3,264,922
um2). The final databases place 691,938 um2 (120 MHz) and 682,699 um2 (133
MHz) of standard cells, a final utilization of 58.0% and 57.8%, which the
spares take to 59.0% and 58.7%.

Distribution
~~~~~~~~~~~~

Every cell of a group stands within 65 um (Manhattan) of the group's point, and
the groups' points lie on a grid over each standard-cell region. The regions
are the band between the macro rows' placement halos (y from 251.11 to 701.98
um), cut at x = 350 and 3,230 um, and the six channels between the macros.

.. list-table:: Regions of groups
   :header-rows: 1

   * - Region
     - Box (um)
     - Grid
     - Pitch (um)
     - Reach (um)
   * - the band, where the logic is
     - 350 to 3,230 by 251.11 to 701.98
     - 24 by 4
     - 120 by 112.7
     - 160
   * - the band west and east of it, under the outer banks' read pins
     - 10.08 to 350, 3,230 to 3,624
     - 3 by 4 each
     - 113.3 or 131.3 by 112.7
     - 160
   * - the three south channels, between the crossing macros
     - 270 um wide, 11.34 to 251.11
     - 1 by 2 each
     - by 119.9
     - 250
   * - the three north channels, between the bank macros
     - 138 um wide, 701.98 to 914.76
     - 1 each
     -
     - 250

The band holds 120 groups: the bank pipelines, with bank 0's and bank 3's read
registers under their macros' pins out to x = 11 and 3,614 um, the merge, the
ingress, the sequencer and the crossing FIFOs' core sides (the receive side
from x = 179 to 1,599 um, the transmit side from 2,120 to 3,454 um, 5% to 95%
of their cells). A point of the grid reaches every place of its grid cell
within (120 + 112.7) / 2 = 116.4 um, and 122.0 um in the east strip. The nine
groups of the channels serve the crossing FIFOs' macro sides and the few cells
between the bank macros, at a reach of 250 um.

A group's cells spread around its point as far as the nearest free sites lie.
In the crowded middle the flop, 35 sites wide, finds its nearest free run up to
60 um from its point (release 1.4's group g030 at (1,250, 532.9) um), and
``scripts/spare_places.py`` prints the fill area in a 30 by 30 um window
around each point. The grid's reach and the spread could add up to 181 um in
the band, so the stated reach is not their sum. It is a bound that the placed
spares must meet: the stage and the floorplan check measure every cell's
distance to the nearest spare of each kind and fail above its region's reach.

The reach is stated for every register and logic cell of each unit (ties, fill
and diodes aside): it lies within the reach of its region, Manhattan, of a spare
of each kind. A cell outside every box takes the reach of the nearest one. The
stage checks it on the placed spares and prints the worst reach of each unit.

Holding
~~~~~~~

Every input of a spare is held at 0 through one of its group's four
``sg13g2_tielo`` cells, which each hold at most 8 inputs. Outputs stay open.
The flop's ``CLK``, ``RESET_B``, ``SCE``, ``SCD`` and ``D`` are all held at 0:
with ``RESET_B`` low it is held in reset, so its ``Q`` is 0 from power-up on,
with or without the block's reset, and its clock pin never toggles. The flop is
on no scan chain, so every chain keeps its length. The spare ``sg13g2_tiehi``
has its output open. The hold nets are the only new nets, four a group and 516
in all, of up to 9 pins, each driven by a tie cell's diffusion. The generator holds a group's
inputs in bands from west to east and puts each tie nearest the middle of its
band, so the farthest input stands 45.7 um from its tie at 120 MHz and 38.9 um
at 133 MHz.

Spares are named for what they are: ``spare_gNNN_KIND_I`` for a spare (for
example ``spare_g030_sdfrbpq_1_0``) and ``spare_gNNN_hold_I`` for a holding
tie, whose net is ``spare_gNNN_hold_I_lo``.

Using a spare
~~~~~~~~~~~~~

A metal-only fix cuts each input that it needs from its hold net and wires it
to the fix's signals, and wires the output to its loads. The other inputs of the
spare stay on the hold net, so a NAND2 used as an inverter keeps one input at 0
only if that input is rewired to a constant 1 (the group's ``tiehi``).

A flop used as a state bit takes ``CLK`` from a leaf net of its clock with room.
A leaf has at most 8 sinks (the library's fanout limit and the tree's cluster
size). Release 1.3's tree has 843 leaf nets, 422 of them full, and release
1.4's has 872, 331 full, counted on the final DEFs as the nets that drive a
register clock pin; 747 and 752 of them are driven by a ``buf_4``. The fix
takes the nearest leaf with seven sinks or fewer. Where none is within reach,
a spare ``buf_4`` can start a new leaf from the net above it, which adds that
buffer's delay, about 0.2 ns at the slow corner, to the flop's clock.
``RESET_B`` comes from the nearest net of the block's reset tree for the
flop's clock domain, and ``SCE`` and ``SCD`` stay at 0, so a fix's flop is not
scanned.

.. list-table:: What a spare at the reach adds: the cell's delay with a wire of
   twice the reach (0.173 fF/um) and one input, at 0.3 ns input slew (ns)
   :header-rows: 1

   * - Reach
     - Corner
     - ``inv_2``
     - ``nand2_2``
     - ``nor2_2``
     - ``a21oi_1``
     - ``o21ai_1``
     - ``mux2_2``
     - ``xor2_1``
     - ``buf_2``
     - ``buf_4``
   * - 160 um
     - slow
     - 0.306
     - 0.399
     - 0.449
     - 0.734
     - 0.849
     - 0.468
     - 0.774
     - 0.347
     - 0.322
   * - 160 um
     - fast
     - 0.167
     - 0.220
     - 0.217
     - 0.341
     - 0.404
     - 0.229
     - 0.337
     - 0.172
     - 0.171
   * - 250 um
     - slow
     - 0.383
     - 0.515
     - 0.592
     - 1.017
     - 1.179
     - 0.530
     - 1.056
     - 0.415
     - 0.363
   * - 250 um
     - fast
     - 0.210
     - 0.279
     - 0.281
     - 0.458
     - 0.544
     - 0.255
     - 0.450
     - 0.199
     - 0.191

The figures are OpenSTA's, from the platform's cell Liberty at each corner, for
one cell driving a lumped load. A path with slack S at the slow corner takes a
gate of one kind at the reach if S less that gate's figure is still over the
margin of 0.2 ns. A complex gate or an XOR2 that far away costs 0.73 to 0.85
ns, and a nearer spare or a ``buf_4`` ahead of the wire costs less. At the fast
corner the same figures add to the path's delay, so a gate inserted between two
registers only gains hold slack.

A flop's clock matters both ways. A flop clocked L later than the registers
that feed it loses L of hold slack on the paths into it and gains L of setup
there, and the paths out of it lose L of setup and gain L of hold. A flop on
a leaf of its own clock arrives within its grade's skew outside the schedule
(0.421 ns at 120 MHz and 0.273 ns at 133 MHz in ``func``), and behind a new
leaf from a spare ``buf_4`` about 0.2 ns later at the slow corner. Its wire
also delays the leaf's other sinks: a ``buf_4`` leaf of about 35 fF that takes
a flop at 160 um (55 fF more) is 0.071 ns slower at the slow corner and 0.032
ns at the fast one, and at 250 um 0.106 and 0.046 ns. A fix takes a leaf whose
sinks have that much slack at both corners, or a nearer flop.

Before the spares, the stage reads the setup slack of every register's data
pin, the worst of the scenes, on sign-off's extraction, which gives the start's
worst setup slack to the picosecond of sign-off's (run record Spare cells of
release 1.5).

.. list-table:: Worst setup slack before the spares (ns)
   :header-rows: 1

   * - Registers
     - 120 MHz
     - 133 MHz
   * - every bank's D pins
     - +1.326
     - +0.550
   * - bank 0's read registers (``u_bank0.read_entry_q``)
     - +1.430
     - +0.643
   * - the merge's CRC registers (``u_merge.crc_q``)
     - +1.657
     - +0.481
   * - the merge's status bit (``u_merge.status_ok_q``)
     - +1.845
     - +1.737
   * - the merge's D pins, its worst (``drop_count_q`` at 120 MHz)
     - +0.295
     - +0.481
   * - the ingress's D pins
     - +0.806
     - +0.309

At 120 MHz a gate of any kind at the full reach fits on every bank path, on the
CRC update and on the status bit, with 0.4 ns or more to spare, but not on the
merge's drop count paths. At 133 MHz bank 0's read path takes an inverter, a
NAND2 or a buffer at the full reach, and the CRC update takes no spare at the
full reach within the margin (0.481 less 0.306 ns for an ``inv_2`` leaves
0.175 ns): there a fix needs a spare within about 80 um (0.210 ns for an
``inv_2``) or slack taken from elsewhere, and a larger one new base layers.

A trial fix on the 133 MHz grade's release 1.5 database (``make
release-1-5-trial-fix``, outside the release) drove the data pins of
``u_merge.crc_q[14]`` and ``u_bank0.read_entry_q[0]`` each through the nearest
spare ``buf_4``, 32.9 and 97.6 um away, by rewiring alone. Sign-off's frozen
check with ``base_layers`` found every cell and the fill in place, so only metal
changed. On sign-off's extraction the CRC register lost 0.192 ns of setup and
the read register 0.179 ns, each gained 0.05 ns of hold at the fast corner, and
the block's worst setup slack fell from +0.297 to +0.288 ns (run record Spare
cells of release 1.5). A buffer is the cheapest kind; a gate of the fix's own
logic costs what the table above gives.

Routing and sign-off
~~~~~~~~~~~~~~~~~~~~

The stage routes the hold nets in the routed database, and the router may move
existing wires that block a new pin. A new cell stands on sites where only fill
stood, so its Metal1 is clear, but Metal2 wires over it can cover the access to
its pins. The ceiling on ``nets_rerouted`` is the count of existing nets whose
Metal1 or Metal2 wires, or vias onto them, cross a spare's box, which
``scripts/spare_routes.py`` counts on the start DEF: 1,539 of 40,479 nets at
120 MHz and 1,389 of 39,421 at 133 MHz. Sign-off's ``nets_rerouted`` also
counts the 516 new hold nets, so the stage holds the rerouted and the new nets
together under the ceiling, and each configuration holds ``nets_rerouted`` to
it.

The stage may not repair, and sign-off's hold over 0.05 ns is only 15 ps at
120 MHz and 22 ps at 133 MHz. It therefore times both modes at both corners on
sign-off's extraction before and after, and fails under 0.2 ns of setup or
0.05 ns of hold.

The sign-off configuration of each grade keeps ``logic``, ``pins``,
``pin_order``, ``outline``, ``placement`` and ``clock_tree`` against its grade's
final DEF, with the spares as the only exception, and holds ``cells_moved``,
``cells_resized`` and ``cells_removed`` at 0, setup at 0.2 ns and hold at 0.05
ns. Sign-off does not compare fill cells, so the fill that the spares replace
needs no entry. A spare flop is a register that the RTL does not have, with a
constant clock and an output that nothing reads, and a spare gate has a
constant output that nothing reads. Where a sign-off check cannot take that,
the item stays open as a tool row and the project's own check stands in.

The project's checks set the spares apart. The clock check counts the spare
flops as clock pins on no clock and fails where one is on a clock. The
floorplan check leaves them out of its scan part and checks them in a part of
their own: each listed cell at its place, counts by kind, every input on a tie
cell, no output on a net but a holding tie's, and the reach of every unit. The
hold-share check leaves the spares out of the standard-cell area and also
prints the share with them in.

Metal-only fix of release 1.6
-----------------------------

Release 1.6 closes the data hazard of row D1 of the design review. A word that
the formatter sends on ``fmt_rd`` in the 50 ns after a ``BAND_READ`` can be
taken as the first band word, so the band moves by one word and its last word
is taken as the status word (Interface of the media-cache engine, section Data
outside a pass). The fix makes such a pass fail, and it is wired on release
1.5's spares of both grades with no change to any base layer.

The check
~~~~~~~~~

The formatter sends the status word only after it has written the whole
rewrite. The read side of the transmit FIFO takes each word from the macro
before the formatter can have it, so while a legal status word waits at the
merge the transmit FIFO is empty as the core side sees it. A pass taken one
word early ends instead on its last band word, one word after the merge wrote
its last rewrite word, while that word is still in the FIFO.

Every pass writes whole sectors of 1,024 words, both FIFOs start at 0 after a
reset or a flush, and an aborted pass flushes them. Once the last rewrite word
has left the merge's word register for the FIFO, the write pointer therefore
stands on a multiple of 1,024, and the FIFO holds a word exactly when the top
bits of the write pointer and of the synchronized read pointer differ. The top
bit of a Gray code is the binary one, so the check is one XOR of two existing
registers, ``u_tx_fifo.write_binary_q[10]`` and
``u_tx_fifo.u_read_pointer_sync.stage2_q[10]``, both in the ``core_clk``
domain.

A new flag, ``u_merge.status_step_q``, is set in any cycle in which a word
waits on the receive side with the tops apart, from the cycle in which the last
rewrite word has left the word register on. That is the sector state at the
last sector's CRC beat with the word register empty, where a cached last sector
waits for its fetched CRC beat, and the status state. It holds until the
merge's drop state at the start of the next pass, so a stall on ``bm_img`` or
``bm_fetch``, which can hold the status word back until the FIFO has drained,
does not hide it. The merge takes the status word as good only if it is 0 and
the flag is clear, and a pass whose status word is not good retires nothing.
Where the flag is set, the sequencer reports status 5, band read out of
step, in place of 4. Status 5 is new, and no other status changes.

.. list-table:: What the fix gives, by case
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.5
     - Release 1.6
   * - Legal pass, status word 0
     - status 0, extents retired
     - the same
   * - Legal pass, status word not 0 (failed rewrite)
     - status 4, nothing retired
     - the same
   * - Stray word dropped by the drop window
     - as a legal pass
     - the same
   * - Stray word taken, last band word 0
     - status 0, extents retired, data lost
     - status 5, nothing retired
   * - Stray word taken, last band word not 0
     - status 4, nothing retired
     - status 5, nothing retired
   * - Aborted or cancelled pass, any reset in mid-pass
     - status 1, or discarded by a core reset
     - the same
   * - Empty window
     - status 0, no request
     - the same

A legal pass keeps its outcome because the read pointer comes back well before
its status word can wait at the merge. The last rewrite word leaves the macro
at a ``chan_clk`` edge, and the core sees that within three ``core_clk``
edges. The formatter receives that word at least four ``chan_clk`` edges
later, sends the status word after it, and that word needs another
``chan_clk`` edge and at least five ``core_clk`` edges to reach the merge. The
margin is at least five ``chan_clk`` and two ``core_clk`` cycles: 67 ns at
120 MHz and 65 ns at 133 MHz, with ``chan_clk`` at 100 MHz. A stall of
``fmt_wr`` or of ``bm_img`` only delays the status word further. The argument
rests on the FIFO's two sides alone, so it holds in the sector state too, where
every band word of the last sector has been taken and only the status word can
wait. An aborted
pass never reaches its status state, and a pass with an empty window has none,
so the flag is read only where the status word was seen and not good. A core
reset clears the flag and the sequencer's record of the status word, and the
start of each pass clears that record.

A channel reset asserted in the 100 ns after the later of the status word's
transfer and the pass's last image beat may abort the pass or let it retire
(Interface of the media-cache engine, section Resets, abort and cancel). The
reset empties the transmit FIFO's read side when the formatter side enters
reset, and that pointer can reach the core one edge before the flush does, so
such a reset can also end the pass with status 5. Nothing is then retired.

With ``Tf`` here the ``chan_clk`` period of the zone, the merge takes the
status word at most ``Tf`` + 5.0 ns + 8 ``Tc`` after the later of the two
transfers: the word reaches the receive FIFO at the next ``chan_clk`` edge, its
pointer reaches the first stage within 5.0 ns, and the take comes at the
seventh ``core_clk`` edge after the first that sees the pointer, or the eighth
when that stage resolves late. A channel reset blocks the take no sooner than
2 ``Tf`` + 2 ``Tc`` after it falls, so one later than 5.0 ns + 6 ``Tc`` -
``Tf`` after the later transfer aborts nothing. That is 45.0 ns at 120 MHz and
40.0 ns at 133 MHz, with ``chan_clk`` at 100 MHz, inside the rule's 100 ns.

The formatter side keeps ``fmt_rd`` open at the edges before it enters reset,
so a status word can still transfer after the reset has fallen. A word taken at
the edge at which the side enters reset is lost in the port register. One taken
at the edge before is written into the receive FIFO at that edge, and the reset
clears its pointer at once. One taken two edges before the entry edge is
written one edge before it, and its pointer leads the flush request to the core
by at most ``Tf`` + 5.0 ns. A flush synchronizer that resolves late blocks the
take from its fourth edge, so the merge can take the word only if that lead
exceeds three ``core_clk`` cycles. At the slowest ``chan_clk``, 60 MHz, the
lead is at most 21.7 ns, against 25.0 ns at 120 MHz and 22.5 ns at 133 MHz, and
the pass aborts. When the channel reset's first stage resolves late, a word can
also transfer three edges before the entry edge, its lead grows to 2 ``Tf`` +
5.0 ns (38.3 ns), and the merge can take it. Such a pass retires its extents on
a good status word, as the Interface allows for a status word that transfers
after the reset has fallen.

Which stray words it catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds the ``chan_clk`` edges 1 to 5 after the ``BAND_READ``'s edge
at 100 MHz, 1 to 4 at 80 MHz and 1 to 3 at 60 MHz. A word at one of them is
either counted by the drop window, which loads its count 8 ``core_clk`` cycles
after the ``BAND_READ``, and dropped, or taken as the first band word. At 120
MHz the drop window takes the words at edges 1 to 4 at 100 MHz and 1 and 2 at
60 MHz, and the last edge of the window is taken. At 133 MHz the drop window is
shorter, 60 ns, and edge 4 at 100 MHz and edge 2 at 60 MHz are taken or dropped
with the clocks' phase.

The check does not depend on the edge or the frequency. It catches every pass
taken one or more words early, at every edge of the window and in every zone,
wherever the formatter sends its last band word within three ``chan_clk``
cycles of the one before, as a formatter that streams does. A stall of
``fmt_wr`` keeps the FIFO full and only helps, and a stall of ``bm_img`` or of
a cached last sector's CRC beat on ``bm_fetch`` does not matter, since the
flag is set as soon as the last band word waits after the last rewrite word.
The words next to the window keep release 1.5's outcome: one before the
``BAND_READ``'s edge is dropped, and one at the first legal edge is the first
band word.

These cases are not caught:

* A formatter that holds back its last band word until the rewrite has
  drained. The read pointer comes back no sooner than three ``chan_clk`` and
  one ``core_clk`` cycles after the merge writes its last rewrite word: 38 ns
  at 100 MHz and 58 ns at 60 MHz at 120 MHz, 37.5 ns and 57.5 ns at 133 MHz. A
  pass whose last band word reaches the merge later than that completes as
  release 1.5's did.
* A formatter that sends other words between its band and its status word,
  which breaks the rule that it sends words only in answer to a band read.
  Such a pass is out of step the other way, and the check does not see it.

The logic on the spares
~~~~~~~~~~~~~~~~~~~~~~~

The fix takes nine spares in three groups of each grade, every one a kind that
each group holds. Their other inputs stay on their hold nets, and the flop's
``SCE`` and ``SCD`` stay at 0, so it is on no chain. The mux's ``A1`` stays on
its hold net too, which makes it an AND with an inverted input.

.. list-table:: Spares that the fix takes (``flow/fix_1_6_120.txt``, ``flow/fix_1_6_133.txt``)
   :header-rows: 1
   :widths: 16 20 20 44

   * - Kind
     - 120 MHz
     - 133 MHz
     - Function
   * - ``xor2_1``
     - ``spare_g076_xor2_1_0``
     - ``spare_g076_xor2_1_0``
     - the two pointer tops, beside the FIFO's write side, into ``fix_tx_top_apart``
   * - ``nand2_2``
     - ``spare_g052_nand2_2_0``
     - ``spare_g056_nand2_2_0``
     - a word waiting on the receive side with the tops apart
   * - ``nor2_2``
     - ``spare_g052_nor2_2_0``
     - ``spare_g056_nor2_2_0``
     - that, in the status state: the flag's set term
   * - ``a21oi_1``
     - ``spare_g052_a21oi_1_0``
     - ``spare_g056_a21oi_1_0``
     - the flag held outside the drop state, or set, inverted
   * - ``inv_2``
     - ``spare_g052_inv_2_0``
     - ``spare_g056_inv_2_0``
     - the flag's next state
   * - ``sdfrbpq_1``
     - ``spare_g052_sdfrbpq_1_0``
     - ``spare_g056_sdfrbpq_1_0``
     - the flag, clocked from the merge's gated leaf beside ``status_ok_q`` and reset from that register's reset net
   * - ``mux2_2``
     - ``spare_g052_mux2_2_0``
     - ``spare_g056_mux2_2_0``
     - the merge's zero term of the status word, forced to 0 by the flag's next state, onto the ``a22oi`` that loads ``status_ok_q``
   * - ``a21oi_1``
     - ``spare_g038_a21oi_1_0``
     - ``spare_g070_a21oi_1_0``
     - status bit 0 with the flag where the status word was seen and not good, beside the completion mux
   * - ``inv_2``
     - ``spare_g038_inv_2_0``
     - ``spare_g070_inv_2_0``
     - its inverse, onto the completion mux's status bit 0

The fix cuts the spares' used inputs from their hold nets and rewires two
existing input pins, the ``a22oi`` of ``status_ok_q`` and the completion mux's
bit 54. It makes nine new nets, ``fix_*``. Two are long: the check runs from
the FIFO's write side to the merge, about 730 um at 120 MHz and 620 um at 133
MHz, and the flag from the merge to the completion mux, about 700 um and 600 um
(half perimeters of their pins). The others run within their group or to the
pin that they drive, under 70 um. The clock leaf takes its 7th sink at 120 MHz
(``clknet_leaf_0__00560_``) and its 5th at 133 MHz
(``clknet_leaf_16__00560_``), and the reset nets take their 8th and 7th load.
Every existing net that the fix adds a load to stays within the library's
fanout limit of 8, which is why the 120 MHz grade takes the drop state from
``eco_n223``, a buffered copy of a net that already has eight loads.

The fix adds no crossing. Both pointer tops are registers of the ``core_clk``
domain, the read pointer's through the synchronizer that release 1.1 already
has, and every other signal of the fix is a ``core_clk`` signal of the merge or
the sequencer.

Timing
~~~~~~

Every new path runs from a register to a register in one ``core_clk`` cycle
through at most six of the fix's cells and keeps over 1 ns of setup, so no
path needs a register stage. The stage times both modes at both corners on
sign-off's extraction. Its figures, the worst of the two modes, are these (the
stage's runs in the run record Metal-only fix of release 1.6):

.. list-table:: Slack through the new nets, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - Net
     - 120 MHz setup
     - 120 MHz hold
     - 133 MHz setup
     - 133 MHz hold
   * - ``fix_tx_top_apart``
     - +4.526
     - +0.536
     - +4.155
     - +0.458
   * - ``fix_status_step_set_n``
     - +4.526
     - +0.280
     - +4.155
     - +0.458
   * - ``fix_status_step_set``
     - +4.526
     - +0.280
     - +3.925
     - +0.458
   * - ``fix_status_step_next_n``
     - +3.173
     - +0.280
     - +3.925
     - +0.395
   * - ``fix_status_step_next``
     - +3.173
     - +0.280
     - +3.925
     - +0.395
   * - ``fix_status_step``
     - +5.506
     - +0.425
     - +4.824
     - +0.395
   * - ``fix_status_zero``
     - +1.575
     - +0.417
     - +1.393
     - +0.529
   * - ``fix_status_bit0_n``
     - +4.869
     - +0.600
     - +2.291
     - +0.543
   * - ``fix_status_bit0``
     - +4.869
     - +0.600
     - +2.291
     - +0.543

The worst slack of each grade moves by a few picoseconds of setup, from +0.295
to +0.291 ns at 120 MHz and from +0.297 to +0.289 ns at 133 MHz, at registers
near the rerouted nets. Each grade keeps 0.2 ns of setup and 0.05 ns of hold.
Shift hold at 120 MHz reads +0.047 ns in the stage, before and after alike,
where sign-off reads +0.060 ns (release 1.5's open item). The fix adds no hold
buffer. The hold-share check counts every cell named ``spare_*`` apart, taken
or not, so the nine taken cells stay out of its standard-cell area, a change of
under 0.01% of that area.

Testing the fix's flop
~~~~~~~~~~~~~~~~~~~~~~

The flag's flop is on no chain, and the chains keep release 1.5's lengths. Its
data path is tested by function: the bench's rule-break case sets it and the
following legal pass clears it, on the RTL, on the synthesized and on the
final netlist in sign-off's gate-level runs, and the four-state run starts the
final netlist from X with it in. The floorplan check names it as a register
that no chain reaches. A manufacturing test cannot scan it, so a stuck-at fault
on its data or its output is seen only by a functional test.

Rerouting
~~~~~~~~~

The stage takes the wires off every net that it touches and routes them
again, so it reroutes every touched net in full. The router may also move
neighbours where the touched nets' wires pass. The ceiling on
``nets_rerouted`` allows as many neighbours as touched nets: 24 touched nets
(15 existing, 9 new) give 48 at 120 MHz, and 27 (18 and 9) give 54 at 133 MHz,
as ``scripts/fix_routes.py --ceiling`` counts from the fix file and the start
DEF. Release 1.5's stage moved at most 0.73 existing nets for each new one.

Power recovery of release 1.7
-----------------------------

Release 1.7 is a new build of the 120 MHz grade's base layers with the function
of release 1.6 and less power on the bench's sustained workload. Its RTL is
release 1.2's and release 1.6's patched RTL with clock gates added by the patch
``eco/1_7/rtl.patch``. Outline, pins, pin order, macro places and orientations
and the power grid stay as release 1.3's. The 133 MHz grade stays at release
1.6.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown-1-6`` splits sign-off's power of release 1.6 at 120 MHz
(48.4 mW, typical corner, on the workload's activity of the sign-off run with
``--record``) by group and by unit. The macros take 17.0 mW and the standard
cells 31.4 mW, of which the registers take 19.9 mW and the clock network 7.8
mW.

.. list-table:: Release 1.6 at 120 MHz by group, typical corner (mW)
   :header-rows: 1
   :widths: 40 20

   * - Group
     - Power
   * - clock network: tree buffers, clock gates, clock muxes
     - 7.84
   * - registers
     - 19.88
   * - combinational logic
     - 3.69
   * - eight SRAM macros
     - 16.99
   * - leakage, in the lines above
     - 0.012
   * - total
     - 48.40


Four facts decide the plan.

* A register whose clock runs costs about 5.1 uW at 120 MHz, whether it loads
  or not, and its share of a leaf buffer about 0.8 uW more. A register behind a
  closed gate costs almost nothing. The 2,556 registers of the four map banks
  are gated and together take 0.75 mW; the 1,540 of the sort window are not,
  and take 7.8 mW while they load in 0.01% of the workload's cycles.
* Of the 6,156 logic registers (the 128 spare flops aside), 2,864 (46.5%) sit
  behind one of the five clock gates. The merge's gate is open in 95% of the cycles, since the merge works
  through the whole band.
* The macros' power is their accesses. A write of a receive or transmit macro
  costs 42.3 pJ and a read 36.0 pJ, a clock edge with the port's enable low
  0.3 to 0.5 pJ. Each crossing macro takes 3.9 mW for about 50 million writes
  and 50 million reads a second, the words of the band. The wrappers already
  enable only the macro half that holds the word, and no port is enabled
  without an access.
* Leakage is 0.012 mW at typical, and the breakdown gives it at the slow corner too.

Changes
~~~~~~~

Each new gate is the project's wrapper ``mce_clock_gate`` (``sg13g2_slgcp_1``,
test enable on ``scan_en``), on ``core_clk`` or ``chan_clk`` after its mux.
Its enable is the OR of the load conditions of the registers behind it, so
every such register still loads exactly when it did: the gate adds no cycle
and drops none. The registers keep their own load conditions where these are
narrower than the gate's. Registers that load in every cycle stay on the
ungated clock, and where one shares a process with gated registers it moves to
a process of its own. No synchronizer, Gray pointer, reset synchronizer, clock
mux, SRAM clock pin or register on an SRAM's data pins moves behind a gate.

.. list-table:: Clock gates of release 1.7
   :header-rows: 1
   :widths: 20 30 26 8 16

   * - Gate
     - Registers behind it
     - Enable
     - Registers
     - Estimated saving
   * - ``u_sequencer.u_window.u_clock_gate``
     - every register of the sort window: the 26 entries, ``occupied_q``,
       ``count_q``
     - ``clear | insert_valid``
     - 1,540
     - 9.0 mW
   * - ``u_sequencer.u_pass_gate``
     - ``pending_valid_q``, ``pending_band_q``, ``pending_band_size_q``,
       ``band_q``, ``band_size_q``, ``first_sector_q``, ``sector_count_q``,
       ``crc_failed_q``, ``crc_error_q``
     - ``clean_valid | start | (state_q == SCAN_END) | crc_fail_valid``
     - 127
     - 0.75 mW
   * - ``u_sequencer.u_scan_gate``
     - ``scan_entry_q``
     - ``map_scan_valid[bank]``
     - 64
     - 0.38 mW
   * - ``u_sequencer.u_insert_gate``
     - ``insert_first_q``, ``insert_last_q``, ``insert_address_q``,
       ``insert_sequence_q``
     - ``scan_valid_q``
     - 58
     - 0.34 mW
   * - ``u_sequencer.u_retire_gate``
     - ``retire_slot_q``, ``retire_entry_q``
     - ``state_q == RETIRE``
     - 73
     - 0.4 mW
   * - ``u_ingress.u_local_gate``
     - ``local_head_q``, ``local_tail_q``, ``local_count_q``
     - ``local_go | local_pop``
     - 118
     - 0.7 mW
   * - ``u_rx_fifo.u_buffer_gate[0..3]``, ``u_tx_fifo.u_buffer_gate[0..3]``
     - each entry of the read side's output buffer, ``buffer_q[i]``
     - ``load_valid_q & (buffer_write_index_q == i)``
     - 8 x 32
     - 1.05 mW

The 14 gates put 2,236 more registers behind a gate, 5,100 of the 6,156 logic
registers (82.8%), and the estimate of the saving is 12.6
mW: each register's measured power times the share of cycles with its gate
closed, with its share of the leaf buffers. The gates themselves and their
enable logic add about 0.1 mW. The estimate for release 1.7 is therefore about
35.9 mW, and the plan's figure, which sign-off's goal holds, is 40.0 mW: 17%
under release 1.6, with 4 mW of the estimate left for a new tree and placement.
The savings do not rest on idle time: the workload runs three passes back to
back with commit traffic, the sequencer's and the window's gates open only for
the scan of each pass, and each FIFO buffer gate at most one cycle in four.

Slow-corner leakage must not rise above release 1.6's 55.6 uW (0.0556 mW). The 14
gates add about 0.03 uW of it and their leaf buffers and enable logic a little
more, well inside what a new tree and hold repair move, so the new build's
figure is read by ``make power-breakdown``, which fails where it is higher.

Costs
~~~~~

.. list-table:: Cost of each change
   :header-rows: 1
   :widths: 20 16 64

   * - Change
     - Area
     - Timing and clock
   * - sort window gate
     - 31 um2
     - The enable comes from ``insert_valid_q`` and from ``start``, a decode of
       ``state_q``, ``pending_valid_q``, ``resume_wait_q`` and the flush, a few
       gates deep. A gate's clock arrives ahead of its registers by the delay
       of the tree below it: release 1.6's bank gate, with about 640
       registers, leads its mean register arrival by 1.08 ns at the slow
       corner, and the window's gate, with 1,540, will lead by about 0.9 to
       1.1 ns. The endpoints that these enables reach in release 1.6 have 2.2
       ns or more of setup slack, so about 1.2 ns is left after the lead and
       the gate's setup. An ideal clock hides the lead, so enable slack is
       judged after the tree.
       Hold at the enable is the launch flop's clock-to-Q and logic against a
       gate clock that is early, so it only gains. The gated branch needs a
       tree of about 200 leaf buffers below the gate, which the tree builder
       balances against the free branches.
   * - four sequencer gates
     - 123 um2
     - ``clean_valid`` comes from the ingress's command decode,
       ``map_scan_valid`` from a bank's gated scan register through a 4-way
       select on ``band_q``, which moves behind the pass gate, and
       ``crc_fail_valid`` from the merge's gated register. Release 1.6's
       slack at the registers that these enables load is 2.2 to 2.7 ns.
   * - ingress gate
     - 31 um2
     - ``local_go`` decodes the command skid's output. ``local_pop`` is the
       completion arbiter's grant, which reads the four banks' gated
       completion registers at both ends of the die and the sequencer's pass
       completion: 2.3 ns of slack at ``local_head_q`` in release 1.6.
   * - FIFO output buffer gates
     - 247 um2
     - Registers alone drive the enables. In the transmit FIFO the gates are on
       ``chan_clk``, on chain 7's tree.
   * - all
     - 432 um2, 0.02% of the core
     - Insertion delay rises by the gate's delay on the gated branches, about
       0.15 to 0.25 ns, against release 1.6's 2.16 ns and the limit of 2.7 ns.
       Skew outside the schedule, 0.42 ns in func and 0.56 ns in shift in
       release 1.6, is the risk: the tree builder balances gated against free
       branches coarsely, and the limit is 0.6 ns. The gated registers no
       longer share leaves with free ones, so paths such as the FIFO read data
       into the output buffer, ``insert_*`` into the window, and every scan hop
       between a gated and a free flop now cross between branches; hold and
       the hold share are measured again at the first tree, and shift hold at
       the fast corner (0.061 ns in release 1.6) is the one to watch. The
       scheduled SRAM clocks stay on the free tree, whose taps the schedule
       script takes only from buffer nets.

Weighed and not taken
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Idea
     - Saving
     - Why not in release 1.7
   * - Gates on the skids' parked registers (``spare_data_q`` of the seven
       skids, 353 registers)
     - 2.0 mW
     - The load condition ``accept & ~main_free`` holds ``out_ready``, which
       in the merge and the ingress is deep logic of the next stage, and the
       skid has no ``scan_en``: seven gates and a port in four modules for a
       sixth of the saving. Listed for a later release.
   * - Stricter enables on the skids' output registers and the FIFOs' read
       data registers (``main_data_q``, ``low_data_q``, ``high_data_q``)
     - 2 to 3 mW, with the data toggles that follow
     - These load in every free cycle, valid or not, and follow the bus while
       no beat is there. An enable that loads only valid beats changes what
       they hold between beats, so the equivalence check cannot prove it, and
       the locked bench does not look at data outside a beat. Listed for a
       later release with a test that reads it.
   * - SRAM accesses that the function does not use
     - none found
     - Each crossing macro is enabled only for the half that holds the word,
       and each bank macro only for its sweep, scan and pipeline accesses. The
       words of a substituted sector still pass the receive FIFO, since the
       engine checks every sector's CRC.
   * - A gate on a macro's clock pin
     - at most 0.07 mW a macro
     - An idle edge costs 0.3 to 0.5 pJ against 36 to 42 pJ for an access, and
       a gate between the schedule's clock buffer and the macro would add its
       delay to a scheduled offset.
   * - Clock tree: smaller leaf buffers, larger leaf fanout
     - up to about 1.5 mW
     - Liberty's fanout limit of 8 already binds the leaves, and the 806 leaf
       buffers of release 1.6 (``sg13g2_buf_4``) drive about 7.8 registers
       each. After the gates about two thirds of the leaves are gated, so a
       smaller leaf buffer saves on a third of what it would today, and it
       costs slew and skew on a tree whose shift skew is within 0.05 ns of its
       limit. The macros' six schedule buffers take 0.04 mW. Kept as release
       1.6's settings.
   * - Sizing recovery on paths with slack beyond the stages' margins
     - under 0.5 mW
     - Combinational logic takes 3.7 mW and leakage is negligible at the
       typical corner. Downsizing would move the slow-corner setup figures
       that the stages hold at 0.2 ns for little saving.
   * - Nested gates in the merge (word and CRC registers)
     - about 0.2 mW
     - The merge's gate is open in 95% of the cycles and its word and CRC
       registers load in 42% of them.

Tests and proofs
~~~~~~~~~~~~~~~~

Every change is a clock gate alone, and each enable is exactly the OR of the
load conditions of its registers, so the proof must pass in full with no
point left open. Equivalence is shown in two steps, since the equivalence
checker takes word-level cells on its golden side only: release 1.7's
synthesized netlist is proved equal to release 1.7's RTL with the gates as
cells, and the same netlist equal to release 1.6's patched RTL with each
library clock gate taken as an enable and ``scan_en`` and ``scan_mode`` held
at 0. The second proof is seen to fail once on a netlist whose pass gate
lacks its ``crc_fail_valid`` term. A missed enable corrupts data silently, for instance
the window taking a slot's stale fields, and the locked bench does not reach
every slot, so this proof is the check that no cycle is added or dropped. The locked bench runs unchanged on release 1.7's RTL and on its netlists
in sign-off's gate-level runs, with the 5-cycle commit bound and the 1,024-cycle
sector interval. Coverage and mutants are measured on release 1.7's sources,
and release 1.6's bench faults must still fail. In shift every gate is open,
so the scan chains see a free clock, and the chains are stitched again by the
flow, release 1.6's flag flop among them.

Layout
~~~~~~

The flow variant ``release_1_7`` runs the whole flow on release 1.7's RTL,
synthesized at 8.333 ns, in release 1.3's floorplan: its outline, macros and
grid, and its pins from ``flow/pins_release_1_3.tcl``. The stages are release
1.4's at 120 MHz: scan, placement, the tree with the skew schedule, routing,
the timing ECO at 0.2 ns setup and 0.05 ns hold on sign-off's extraction, the
diode stage on every signal input, and the spare stage with release 1.5's
plan, 129 groups of 18 cells. Each offset of the schedule is derived again on
the new layout and written to release 1.7's schedule file,
``flow/skew_schedule_1_7.csv``. Each run is judged at placement and at global
route, with the estimate of the power beside the timing, the gates' enable
slack and the tree's skew, and a run that does not converge is stopped.

Crossing FIFOs and throughput
-----------------------------

Each FIFO holds 1,024 words of 32 bits in two 512x32 macros, one 4 KiB
sector. Throughput is one sector every 1,024 ``chan_clk`` cycles, back to back.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - From
   * - Sector time at 100 MHz
     - 10.24 us
     - 1,024 ``chan_clk`` cycles
   * - ``core_clk`` cycles in one sector time
     - 1,228.8
     - 10.24 us at 120 MHz
   * - Buffer beats per sector
     - 1,025
     - 1,024 data beats and one CRC beat
   * - Share of core cycles in use
     - 83.4%
     - 1,025 / 1,228.8
   * - Spare core cycles per sector
     - 203.8
     - for stalls on the buffer streams
   * - ``core_clk`` cycles per sector at 60 MHz
     - 2,048
     - slowest zone

The core side moves one word per cycle. For a substituted sector it must drop
each band word in the same cycle as it takes the matching fetched beat, because
taking the two streams one after the other would cost 2,049 cycles, well over
the 1,228.8 available. In steady state the core side is faster than the
formatter, so both FIFOs run nearly empty.

The depth of one sector covers the start of a pass. The band read always begins
at the first window extent, so the first sector of every pass is a substituted
one and waits for the buffer manager's first fetch. Meanwhile the band words of
that sector fill the receive FIFO, which takes 1,024 ``chan_clk`` cycles (10.24
us at 100 MHz, 17.07 us at 60 MHz). A first fetch that arrives within that time
does not stall the band read. The first sector's interval also holds the pointer
synchronizers of both directions, which is why the throughput figure counts
only the intervals after the first sector of a pass.

Drop window
-----------

The receive path from ``fmt_rd`` to the merge holds a word for several cycles
of both clocks, so a word that the formatter sends just before a ``BAND_READ``
is still on its way when the pass starts. The merge decides on the core side
which words of the receive FIFO are dropped, from the FIFO's own synchronized
write pointer. It adds no signal between the clock domains, so data still
crosses only through the two-port macros and control only as Gray pointers.

Between passes the merge pops every word that the receive FIFO presents and
drops it. At ``pass_start`` it enters a drop state, in which it keeps popping
and dropping, and waits for the ``BAND_READ`` to transfer on ``bm_req``. At the
8th ``core_clk`` edge after that transfer it loads a drop count with the number
of words that the read side has seen and not yet popped: the synchronized write
pointer, in binary, less the read pointer, plus the words between the macro
read and the pop, less the word that it pops at that same edge, if any. It
pops and drops that many more, then probes the window and starts the first
sector. The count cuts the FIFO's sequence of addresses at one
address. Every word below it is dropped, and every word from it on is band
data, whichever cycle the merge pops it in. The times at the port follow from
the latency of the path.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step after the word's transfer at ``chan_clk`` edge e0
     - Latest, 60 MHz
     - Earliest, 100 MHz
   * - The read skid's output register holds the word
     - e0
     - e0
   * - The FIFO writes it and steps its Gray write pointer, at the next
       ``chan_clk`` edge
     - e0 + 16.7 ns
     - e0 + 10.0 ns
   * - The first synchronizer stage takes the new pointer (one more
       ``core_clk`` cycle if it goes metastable and settles to the old value)
     - up to 16.7 ns later
     - at the next ``core_clk`` edge
   * - The second stage holds it
     - 8.3 ns later, e0 + 41.7 ns
     - 8.3 ns later

The drop count reads the second stage as it stands after the 7th edge, 58.3 ns
after the ``BAND_READ``. A word transferred up to 16.7 ns after the
``BAND_READ`` at 60 MHz, or 23.3 ns at 100 MHz, is therefore counted and
dropped, and every word sent before the ``BAND_READ`` is counted with at least
16.7 ns to spare. A word reaches the second stage no sooner than one
``chan_clk`` and one ``core_clk`` cycle after its transfer, so it is not
counted when its pointer step comes more than 50 ns after the ``BAND_READ``,
which holds for a transfer more than 40 ns after it at 100 MHz and 33.3 ns at
60 MHz. The port rule of 50 ns (Interface of the media-cache engine, section
Data outside a pass) leaves 10 ns at 100 MHz and 16.7 ns at 60 MHz. These
margins exceed the difference between the two trees' insertion delays and the
ports' input delays about three times.

In the drop state and between passes the merge pops one word per ``core_clk``
cycle, faster than ``chan_clk`` in any zone, so a formatter that streams words
through the whole scan never fills the FIFO and never sees ``fmt_rd_ready`` low
for long. The drop state ends 8 cycles after the ``BAND_READ`` plus one cycle
for each word still in the FIFO. Band words that arrive meanwhile wait in the
FIFO, as they already do while the first sector waits for its fetch, so the
sector interval after the first sector and the 1,024-cycle figure at 60 and
100 MHz do not change. The map banks and the commit path are not touched, so
the 5-cycle commit bound does not change either. The merge enters the drop
state only at ``pass_start``, which comes with the ``BAND_READ``, so a pass
with an empty window never enters it. A flush in the drop state aborts the
pass, as a flush in a sector does. The drop count and the fetch count below
are cleared at every ``pass_start``, and the drop state's registers whenever
the merge is in another state.

The fetch skid and ``bm_req`` are both in the ``core_clk`` domain, so the
boundary on ``bm_fetch`` is exact to the cycle. The merge counts the
``CACHE_FETCH`` transfers of the running pass, from ``pass_start`` on. It
takes a beat for window extent ``e`` only once the count exceeds ``e``, and it
pops and drops every beat that the skid presents while the extent that it
waits for has no transfer yet. The count steps at the edge at which the
``CACHE_FETCH`` transfers, since ``bm_req``'s output register and the count
take ``bm_req_ready`` at the same edge. A beat that transfers at that edge
enters the skid's output register then, and the merge judges it against the
stepped count. It pops every cycle while it drops, so the skid never parks a
beat. A ``CACHE_FETCH`` of an aborted pass leaves ``bm_req`` ahead of the
``CANCEL``, and so before the next ``pass_start``, which clears the count.

Scan
----

The block has full scan. The registers are replaced by scan flops after the
floorplan, and the chains are stitched by location after the first global
placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Tree
     - Registers
     - ``scan_in`` and ``scan_out``
   * - 0 to 6
     - ``core_clk``
     - the core registers, in seven chains of equal length
     - north centre
   * - 7
     - ``chan_clk``
     - the formatter-side registers
     - south gap

No chain crosses between the two trees, and no chain ends on the first stage of
a synchronizer. The clock gates pass the clock while ``scan_en`` is high. The
chain lengths follow from the first synthesis.

Sizing
------

The sort window's depth (``SORT_DEPTH``) is the parameter that moves the size
most. It is planned at 32 and accepted from 16 to 48. Cells are counted at the
first synthesis, and ``SORT_DEPTH`` is then set within that range to come
nearest 31,000 cells. If the design is still further off than the range can
cover, the planned size is corrected rather than the design padded or cut.
