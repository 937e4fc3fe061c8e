Runs
====

Each row is one run of a make target. Synthesis slack is by ideal clocks, with
wires by fan-out and before any repair, at the slow corner. The synthesis rows
read RTL state ``e9cc4c5d8d84``, which the record explains. Synthesis does not
time hold, and overflow and DRC belong to routed runs. Area is that of the
standard cells, without the eight SRAM macros. The record of a run that decided
something is named in the second column.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Standard cells
     - Area (um2)
   * - synthesis, SORT_DEPTH 32
     - first_synthesis.rst
     - synthesis
     - -0.882
     - -20.684
     - not timed
     -
     -
     - 31,800
     - 550,785
   * - sizing, SORT_DEPTH 16
     - first_synthesis.rst
     - synthesis
     - -0.792
     - -18.071
     - not timed
     -
     -
     - 27,070
     - 465,876
   * - sizing, SORT_DEPTH 26
     - first_synthesis.rst
     - synthesis
     - -0.789
     - -12.301
     - not timed
     -
     -
     - 30,843
     - 524,873
   * - sizing, SORT_DEPTH 48
     - first_synthesis.rst
     - synthesis
     - -0.666
     - -5.806
     - not timed
     -
     -
     - 37,541
     - 642,088
