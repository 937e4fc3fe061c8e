Scan clock balance
==================

This run repeated the first routed layout with ``flow/scan_clock.tcl`` added
after the skew schedule, on the same netlist (``09b12c3691d6fca1``) and
constraints, through ``make cts grt route final gds`` and the same sign-off
command.

Fix
---

After the tree is built, the script measures each tree from its mux output to
the mean of its flops, and finds the ``core_clk`` tree 0.568 ns longer. It
gives the ``chan_clk`` mux a scan clock branch of its own: a ``sg13g2_buf_8``
halfway down from the port buffer, which becomes a ``sg13g2_buf_8`` too, and a
cell beside the mux. For that cell it tries a buffer and the three delay cells,
timing the scan clock at both mux inputs with a clock of its own that it then
deletes, and keeps the one that brings the trees level.

.. code-block:: text

   Scan clock: the core_clk tree is 0.568 ns longer than the chan_clk tree
   Scan clock: sg13g2_dlygate4sd1_1 beside the chan_clk mux, the trees -0.018 ns apart in shift

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First routed layout
     - Scan clock balance
   * - hold slack, shift, slow (ns)
     - -0.263, 21 endpoints
     - +0.098
   * - hold slack, shift, fast (ns)
     - -0.133, 22 endpoints
     - -0.005, 5 endpoints
   * - output hold, shift (ns)
     - -0.059, 28 to 34 ports
     - met
   * - mean clock arrival in shift, slow (ns)
     - 2.642
     - 2.067
   * - port register skew, shift, slow (ns)
     - 0.568
     - 0.230
   * - setup slack (ns)
     - +1.002
     - +1.133
   * - hold slack, func, fast (ns)
     - +0.039
     - +0.032
   * - gcell edges over capacity
     - 11
     - 12
   * - router violations
     - 0
     - 0
   * - standard cells
     - 38,431, 677,125 um2
     - 38,439, 677,203 um2

The five remaining endpoints are again the transmit FIFO's read pointer into
its first synchronizer stages, at the fast corner:

.. code-block:: text

   0.7484 ^ u_tx_fifo.read_gray_q[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   0.8906 v u_tx_fifo.u_read_pointer_sync.stage1_q[1]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   0.9489 ^ u_tx_fifo.u_read_pointer_sync.stage1_q[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   -0.0050   slack (VIOLATED)

With the trees level on the mean, the capturing flop still sits on a late leaf
of the ``core_clk`` tree, 0.2 ns after the launching one, and the pointer runs
straight from one to the other. Only a hold repair that sees shift mode mends
it, which the record Hold repair in shift describes.

The clock check of the project (``scripts/check_clocks.tcl`` with
``flow/skew_schedule.csv``, run on ``6_final.odb`` with the flow's extraction)
passed all 74 of its checks. Its figure for the skew outside the schedule in
shift at the slow corner was 0.577 ns of the 0.6 ns allowed, set by the
transmit macro's ``B_CLK`` at 1.664 ns against a ``core_clk`` flop at 2.241 ns.
