First routed layout
===================

The first run through the clock tree, the skew schedule, routing and the final
stages read netlist ``09b12c3691d6fca1`` (31,009 cells, 6,133 registers) with
``constraints/mce_func.sdc`` ``05e275e657372ce0``, through ``make cts grt route
final gds`` at eight threads. It was followed by ``signoff run signoff/mce.toml
-j 4 --only slack,electrical,clocks --out build/signoff/timing`` on
``6_final.def``.

Clock tree and schedule
-----------------------

The six read clock pins of the macros on ``core_clk`` were taken off before the
tree was built, and the tree builder ran with clusters of 8 and a skew bound of
0.25 ns, with cells of the ``sg13g2_buf`` family alone. By its own count the
``core_clk`` tree reached its registers in 1.57 to 1.82 ns and the ``chan_clk``
tree in 1.16 to 1.38 ns, with the largest slew at a register of 85 ps (the log
lines are in the Layout log excerpts of the tools folder). The schedule then
hung each pin on its own buffer:

.. code-block:: text

   Skew schedule: core_clk registers at 1.883 ns before the schedule
   Skew schedule: u_bank0.u_sram.u_macro/A_CLK by sg13g2_buf_4 from clknet_leaf_2__00559_, arrives 1.365 ns, -0.633 ns from nominal 1.999 ns
   Skew schedule: u_bank3.u_sram.u_macro/A_CLK by sg13g2_buf_4 from clknet_2_2__f__00559_, arrives 1.259 ns, -0.739 ns from nominal 1.999 ns
   Skew schedule: u_rx_fifo.u_sram_low.u_macro/B_CLK by sg13g2_buf_1 from clknet_3_0_0__00559_, arrives 1.404 ns, -0.594 ns from nominal 1.999 ns

Loading the taps moved the mean register arrival from 1.883 to 1.998 ns and the
spread of the ``core_clk`` flops from 0.18 to 0.29 ns (late arrivals at the slow
corner, placement parasitics). The repair on the built tree then met setup with
+1.34 ns and hold with the margin of 0.1 ns, with 102 hold buffers. The
repairs' cures against switching neighbours stayed small (17 nets at global
routing), so they were left on.

``scan_en`` reached its 6,138 loads (the scan flops and the five clock gates)
through a buffer tree of 1,145 nets with at most eight loads each, 14 levels
deep, which the placement's repairs built. No script of its own was added for
it, and sign-off's electrical check passed on it in both modes.

Global and detailed routing
---------------------------

The global route ended with 11 gcell edges one track over the derated capacity,
all with free tracks. They stood in two columns near x = 1,720 um and x = 2,175
um between y = 525 and 720 um, where the bank pipelines' wires converge on the
centre, and the tightest gcell (1,771 to 1,800 um, 691 to 720 um) at the mouth of
the centre channel was filled to 102% of what detailed routing can use.

A trial with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, in place of the flat 0.3, gave 35 such edges and was dropped. The route
went on with the flat 0.3, since timing had met with +1.31 ns and the overflow
lay within free tracks. Detailed routing went from 406 violations in its first
iteration to none in its seventh, and cured 220 antenna violations with 228
jumpers and one diode.

Sign-off timing
---------------

``electrical`` (19 of 19) and ``clocks`` (13 of 13) passed. ``slack`` failed in
shift mode alone:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.2627 ns (at least 0), u_tx_fifo.read_gray_q[8]$_DFF_PP0_/Q to u_tx_fifo.u_read_pointer_sync.stage1_q[8]$_DFF_PP0_/D; 21 of 12266 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -0.058874 ns (at least 0), u_fmt_port.u_write_skid.main_data_q[21]$_DFFE_PN0P_/Q to fmt_wr_data[21]; 28 of 210 endpoints miss
   port_skew/shift/slow_1p08V_125C/scan_clk pass 0.56784 ns (at most 1.2), u_fmt_port.u_write_skid.main_data_q[16]$_DFFE_PN0P_/CLK at 2.074, mean 2.642

In shift both trees run on ``scan_clk``. The ``chan_clk`` tree was 0.57 ns
shorter than the ``core_clk`` tree, and the scan clock reached the ``chan_clk``
mux through 550 um of wire behind a ``sg13g2_buf_1`` at the port, which made
both mux inputs slow. The formatter-side registers therefore clocked 0.57 ns
before the mean, so their outputs broke hold at the ports, and the Gray pointers
that cross into the ``core_clk`` side broke hold at the first synchronizer
stages, whose hold the functional constraints cut. The slow port buffer also
put the mean shift latency at 2.64 ns, close to the limit of 2.7 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, sign-off (ns)
     - +1.002 (func, slow)
   * - hold slack, func, sign-off (ns)
     - +0.039 (fast)
   * - hold slack, shift, sign-off (ns)
     - -0.263 (slow), -0.133 (fast)
   * - mean clock arrival in shift, slow corner (ns)
     - 2.642
   * - clock slew at register pins, typical corner (ps)
     - 55.3
   * - standard cells
     - 38,431, 677,125 um2
   * - router violations
     - 0

The fix, a scan clock branch of its own that brings the two trees level in
shift, is in the record Scan clock balance.
