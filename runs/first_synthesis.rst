First synthesis and window sizing
=================================

The first synthesis read the 17 RTL files that ``design.json`` lists, with
``SORT_DEPTH`` at its default of 32, through ``make synth`` (the synthesis tool and version of ``tools/README.rst``,
``tools/synth.tcl``, slow corner, functional constraints at 8.333 ns on
``core_clk`` and 10.0 ns on ``chan_clk``). The RTL was not yet committed and
changed while these runs were made, so each figure below names the RTL state
that it read by its hash, the first 12 digits of what
``sha256sum rtl/*.sv | sha256sum`` printed. The figures that stand are those of
state ``e9cc4c5d8d84``.

The run reported 31,800 standard cells (2,111 of them buffers), 6,484
registers and 8 macros. Its own layout estimate met 8.333 ns with 0.04 ns to
spare, with the latest path from ``u_bank1.read_entry_q`` to the bank's
completion queue. The worst endpoint by ideal clocks was
``u_merge.sectors_left_q[16]`` at -0.88 ns. The synthesis log lines are kept in
``tools/README.rst``.

The layout estimate of synthesis meets the clock, and its latest path is the
write half of a bank's update loop, from the read register to the completion
queue. The report by ideal clocks and fan-out wires, before any repair, has its
worst path in the sector counter of the merge datapath at -0.88 ns.

.. list-table::
   :header-rows: 1

   * - Figure (state e9cc4c5d8d84)
     - Value
   * - standard cells
     - 31,800
   * - buffers
     - 2,111
   * - tie cells
     - 2
   * - cells without buffers and ties
     - 29,687
   * - registers
     - 6,484
   * - standard-cell area
     - 550,785 um2
   * - standard-cell area without buffers
     - 530,894 um2

Window sizing
-------------

``make sizing`` synthesized the same RTL with ``-G SORT_DEPTH=16`` and
``-G SORT_DEPTH=48``. Between them a window entry costs 327 standard cells,
60 registers and 5,507 um2. A straight line from 16 to 48 does not pass
through the count at 32, so the same rule built the depths from 24 to 32 too
(``make build/mce/synth/sort_depth_N/mce.v``). All of these runs were made in
one make call, with the RTL hash equal before and after it.

.. list-table::
   :header-rows: 1

   * - SORT_DEPTH
     - Standard cells
     - Registers
     - Area (um2)
     - Layout estimate of synthesis
   * - 16
     - 27,070
     - 5,524
     - 465,876
     - met by 0.03 ns
   * - 24
     - 29,982
     - 6,004
     - 510,830
     - met by 0.004 ns
   * - 26
     - 30,843
     - 6,124
     - 524,873
     - met by 0.05 ns
   * - 27
     - 31,228
     - 6,184
     - 530,413
     - met by 0.02 ns
   * - 28
     - 31,702
     - 6,244
     - 536,106
     - met by 0.000 ns
   * - 29
     - 32,557
     - 6,304
     - 545,470
     - met by 0.03 ns
   * - 30
     - 32,455
     - 6,364
     - 548,249
     - met by 0.04 ns
   * - 31
     - 32,737
     - 6,424
     - 552,656
     - met by 0.02 ns
   * - 32
     - 31,800
     - 6,484
     - 550,785
     - met by 0.04 ns
   * - 48
     - 37,541
     - 7,444
     - 642,088
     - met by 0.006 ns

Registers and area grow evenly with the depth, but the cell count does not:
depths 29 to 31 all take more cells than 32. Each new parameter value
builds the logic anew, so counts a few hundred cells apart do not rank two
depths. Of these runs SORT_DEPTH 26 comes nearest 31,000, with 30,843 cells,
and 32 is 2.6% above.

The first pass of these runs failed to give one answer. It ran while the RTL
was still being edited, so its runs did not all read the same RTL. The runs
were repeated on state ``2bc99b9d1daf`` and again on ``e9cc4c5d8d84``, and
SORT_DEPTH 26 came nearest 31,000 on both.

.. list-table::
   :header-rows: 1

   * - SORT_DEPTH
     - Cells, first pass
     - Cells, state 2bc99b9d1daf
     - Cells, state e9cc4c5d8d84
   * - 16
     - 26,911
     - 27,056
     - 27,070
   * - 26
     - 30,952
     - 30,952
     - 30,843
   * - 32
     - 31,743
     - 31,821
     - 31,800
   * - 48
     - 37,372
     - 37,468
     - 37,541

Checks of this netlist
----------------------

``make equivalence`` proved the netlist of the main run on state ``e9cc4c5d8d84``
equal to the RTL, with the eight macros compared at their pins. The
equivalence checker's own verdict line is kept in ``tools/README.rst``.

It compared 210 outputs, 2,384 macro pins and 6,489 stored bits on each side in
11 s. State ``2bc99b9d1daf`` had also passed. On a state between the two, which
was not hashed, the same job ended without an answer, with 2,478
registers of the netlist left without a partner and the advice to name the
resets. The next RTL state passed without that, so the job still names no
reset and compares from every power-up state.

``make early`` ran the sign-off's early checks on the same netlist, in both
modes and at three corners, and ended ``SIGNOFF PARTIAL`` with lock, sdc,
constrained and exceptions passed. It counted 12 exceptions over 13,076
endpoints. Nearly all of those are reset pins, which the bound on the two reset
ports reaches in shift mode through the synchronizer bypass.

Not checked
-----------

Hold was not timed in synthesis. An OpenSTA session on this netlist with the
functional constraints and ideal clocks showed hold misses of up to 0.70 ns
into the data pins of the SRAM macros, whose hold requirement is near 1 ns at
the slow corner. Those are for the layout. The reset and flush nets are not
buffered by synthesis, so their bounds cannot be judged on this netlist.

In shift mode every register runs on ``scan_clk``, and the Gray pointer and
flush paths into the first synchronizer stages are then timed between the
``core_clk`` and ``chan_clk`` trees. Their hold is cut in the functional
constraints that the layout flow repairs with, so it is first seen in the
sign-off's shift-mode hold check.

The testbench did not exist yet, so ``make bench`` was not run.
