Placement by the data flow
==========================

This run held each map bank's pipeline under its macro, and the logic of each
crossing FIFO above its pair of macros, through both global placements. The
ingress, the sequencer, the merge datapath and the formatter port stayed free.
It read netlist ``09b12c3691d6fca1`` and ``constraints/mce_func.sdc``
``05e275e657372ce0`` from the floorplan of the signed-off layout, and ran
``make grt NUM_CORES=4``, which redid every stage from the first global
placement to global routing. It was judged there against the signed-off run.
The change was not kept.

A change of ``flow/config.mk`` restamps the flow's inputs and restarts the flow
from synthesis, so the floorplan was held with make's ``-o`` option on
``2_floorplan.odb``. The signed-off stages, run again at four threads in the
same way, gave databases with the same checksums after the first and second
global placements, legalization, the tree and global routing, so the thread
count does not bias the comparison.

Cause
-----

The placement picture of the signed-off run (``mce_place.png``) shows the
standard cells in the middle three fifths of the width. The cells of each bank
stood near the centre, not under their macro: the median x of bank 0's cells
was 805 um (macro at 10 to 795 um) and of bank 3's 1,786 um (macro at 2,839 to
3,624 um). The write-back and read buses of the outer banks therefore ran over
1,000 um, and global routing ended with 11 gcell edges over the derated
capacity, the tightest gcell at 102% at the mouth of the centre channel
(1,771 to 1,800 um, 706 to 734 um).

Attempt
-------

Registers, clock gates and macros keep their hierarchical names in the flat
netlist (``u_bank0.update_entry_q[43]``), and logic cells do not
(``_25657_``). A logic cell was given to a unit when every register, macro and
port in its fan-in and fan-out cones belongs to that unit. The cones run through
logic alone and stop at clock, reset and scan pins. Logic between two units
stays free.

.. list-table:: Cells of each unit, from ``2_floorplan.odb``
   :header-rows: 1

   * - Unit
     - Cells of its own
     - Area (um2)
     - Region
   * - each map bank
     - 2,358 to 2,381
     - 56,237 to 56,548
     - under its macro, 784.48 um wide, 38 or 39 rows
   * - receive FIFO
     - 705
     - 22,421
     - above both receive macros, 1,661.33 um wide, 8 rows
   * - transmit FIFO
     - 704
     - 22,450
     - above both transmit macros, 1,661.33 um wide, 8 rows
   * - sequencer
     - 10,030
     - 201,805
     - free
   * - ingress, merge, formatter port
     - 600, 916, 169
     - 27,581, 25,119, 10,005
     - free

Each region was a box of whole rows on the pin side of its macros, from the edge
of their keep-out, and as deep as the unit's area needs at a density of 0.5,
which leaves the placer's target of 0.65 some room. The regions were of type
``INCLUSIVE`` and were made before the first global placement
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``), so that the scan chains are stitched on the
same arrangement.

.. code-block:: text

   Unit regions: bank0     x 10.08 to 794.56, y 551.88 to 699.30 um, 39 rows, 2381 cells at 49%
   Unit regions: bank3     x 2839.20 to 3623.68, y 551.88 to 699.30 um, 39 rows, 2380 cells at 49%
   Unit regions: receive   x 10.08 to 1671.41, y 253.26 to 283.50 um, 8 rows, 705 cells at 45%
   Unit regions: 6 released after global placement

In a trial session on the floorplan, the placer kept every other cell out of a
region of type ``INCLUSIVE`` or ``SUGGESTED`` alike: the free area of the top
level fell by the area of the regions, both types gave the same placement, and
legalization moved ten buffers that had been put inside bank 0's region to
just below its lower edge. Clock and repair buffers, which join no group, would
thus be pushed out of the regions. The regions were therefore dropped after the
second global placement (``POST_GLOBAL_PLACE_TCL``), and legalization, the clock
tree and the repairs placed their cells freely. The read registers stayed under their pins
(384 placed and held), and ``make place-check`` passed all 40 checks on the new
placement.

Before and after
----------------

The figures are at the slow corner. Placement figures come from ``make
place-report`` with ideal clocks, and the others from the flow's own reports
(``4_1_cts.log`` after the tree and its repair, ``5_1_grt.log`` after the repair
at global routing).

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off run
     - Unit regions
   * - wire length after the second global placement (um)
     - 2,842,840
     - 3,692,105
   * - setup slack, placement parasitics (ns)
     - +0.84 (TNS 0)
     - +0.35 (TNS 0)
   * - setup slack, trial global route (ns)
     - +0.84
     - +0.23
   * - read half and write half of the update loop, placement (ns)
     - +0.98, +2.91
     - +0.98, +4.75
   * - setup and hold slack after the tree (ns)
     - +1.29, +0.10
     - +1.28, +0.10
   * - ``core_clk`` late arrival after the tree, mean and spread (ns)
     - 1.976, 0.236
     - 1.845, 0.232
   * - ``chan_clk`` late arrival after the tree, mean and spread (ns)
     - 1.424, 0.052
     - 1.327, 0.054
   * - gcell edges over the derated capacity, global route
     - 11
     - 3
   * - tightest gcell, global route
     - 102%, mouth of the centre channel
     - 97%, at x = 1,944 um, y = 302 um
   * - Metal3 and Metal5 usage, global route
     - 26.5%, 25.2%
     - 36.3%, 31.9%
   * - wire length, global route (um)
     - 3,985,892
     - 4,677,864 (+17.4%)
   * - setup slack and TNS, global route (ns)
     - +1.30, 0
     - +1.28, 0
   * - hold slack, global route (ns)
     - +0.10
     - +0.10
   * - ``core_clk`` late arrival at global route, mean and spread (ns)
     - 1.992, 0.278
     - 2.096, 0.229
   * - ``chan_clk`` late arrival at global route, mean and spread (ns)
     - 1.471, 0.066
     - 1.334, 0.136
   * - offsets of the six early macro clock pins, global route (ns)
     - -0.52 to -0.70
     - -0.51 to -0.75
   * - hold buffers and delay cells, global route
     - 324, 0.42%
     - 333, 0.57%
   * - antenna violations found at global route
     - 43
     - 13
   * - standard cells and area after placement (um2)
     - 37,103, 656,579
     - 38,194, 665,722
   * - standard cells and area at global route (um2)
     - 38,561, 678,406
     - 39,146, 683,691

The worst path at placement runs from bank 0 (``u_bank0.update_retire_q``) to
``u_ingress.u_completion_skid.main_data_q[9]``, and at global route it ends in
the same completion skid (+1.28 ns), where the signed-off run's worst path is
the read half of bank 3 (+1.30 ns). The three edges left over capacity lie just
below the region of bank 1 (x = 1,037 and 1,411 um, y = 504 to 547 um), where
the buses to the centre run east and west.

The placer's and the router's own lines for both runs are in the Layout log
excerpts of the tools folder.

Where the wire went
-------------------

The half-perimeter wire length of the placed nets of 2 to 40 pins, sorted by
the units around each net in the same way as the cells, was measured in a
session on both ``3_place.odb`` files. That session's script is not part of the
project.

.. list-table:: Half-perimeter wire length after placement (um)
   :header-rows: 1

   * - Nets
     - Signed-off run
     - Unit regions
   * - inside one bank
     - 470,502
     - 423,236
   * - between one bank and the centre
     - 426,675
     - 764,990
   * - shared by several banks
     - 581,422
     - 758,763
   * - inside the sequencer
     - 370,643
     - 455,495
   * - touching a crossing FIFO
     - 439,660
     - 483,238
   * - other
     - 447,936
     - 465,485
   * - total
     - 2,736,838
     - 3,351,207

A bank's port to the centre is wider than its port to its macro. The dispatch
entry (64 bits and a 9-bit slot) and the retire entry (64 and 9) are shared by
all four banks, and each bank has its own 64-bit scan and completion buses,
against 64 write-data, 9 address and 64 read-data bits at the macro. With the
pipeline beside the centre, the placer had chosen the fewer long wires. The
regions saved 47,000 um inside the banks and cost 516,000 um on the buses
between the banks and the centre.

Decision
--------

The change is not kept. The overflow fell from 11 edges to 3 and the centre
channel's mouth is no longer the tightest place, but the wire grew by 17% at
global routing, the slack at placement fell by 0.5 ns, and the cell area grew by
0.8%, while setup and hold after the tree and at global routing were no better.
The signed-off run's overflow lay within free tracks and routed without
violations. ``flow/config.mk`` and ``flow/flow.mk`` stay as they were, and the
region scripts are not in the project. Both pictures were made by ``make
place-image``: ``mce_place.png`` again from the signed-off placement, since the
copy in the repository came from an earlier placement, and
``mce_place_unit_regions.png`` from the attempt.

A candidate that this run suggests, and did not try, is a region for the
macro side of each bank alone (the update stage, the write-back logic and the
read registers), with the request stage and the completion queue left free.

Not run or not checked
----------------------

Detailed routing, the final stages, the GDS, the sign-off command and ``make
check-clocks`` were not run on the attempt, since it was not better at global
routing. Timing in shift mode was not read, and the fast-corner hold figures
are the flow's own, from the repair session. Only one region density (0.5) was
run. The equivalence of the placed scan netlist was not checked, and the scan
chains of the attempt were not simulated.
