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
   * - placement, read registers free
     - read_registers.rst
     - placement
     - +0.63
     - 0.00
     - not timed
     - 7, trial route
     -
     - 37,333
     - 657,898
   * - placement, read registers under their pins
     - read_registers.rst
     - placement
     - +0.84
     - 0.00
     - not timed
     - 8, trial route
     -
     - 37,103
     - 656,579
   * - first routed layout
     - first_route.rst
     - GDS, sign-off timing
     - +1.002
     - 0.00
     - -0.263, shift
     - 11
     - 0
     - 38,431
     - 677,125
   * - scan clock balance
     - scan_clock_balance.rst
     - GDS, sign-off timing
     - +1.133
     - 0.00
     - -0.005, shift
     - 12
     - 0
     - 38,439
     - 677,203
   * - hold repair in shift
     - shift_hold.rst
     - GDS, sign-off timing
     - +0.638
     - 0.00
     - +0.023
     - 6
     - 0
     - 38,469
     - 677,455
   * - hold repair in shift, taps and sizes searched
     - shift_hold.rst
     - GDS, sign-off timing
     - +0.798
     - 0.00
     - +0.031
     - 11
     - 0
     - 38,561
     - 678,406
   * - first full sign-off
     - first_signoff.rst
     - sign-off, every check
     - +0.798
     - 0.00
     - +0.031
     - 11
     - 0
     - 38,561
     - 678,406
   * - sign-off with the record
     - first_signoff.rst
     - sign-off, every check, SIGNOFF PASS
     - +0.798
     - 0.00
     - +0.031
     - 11
     - 0
     - 38,561
     - 678,406
   * - make signoff, clean checkout
     - first_signoff.rst
     - GDS and sign-off, SIGNOFF PASS
     - +0.798
     - 0.00
     - +0.031
     - 11
     - 0
     - 38,561
     - 678,406
   * - placement by the data flow, not kept
     - placement_by_data_flow.rst
     - global route
     - +1.28
     - 0.00
     - +0.10
     - 3
     -
     - 39,146
     - 683,691
   * - hand-off views, read back
     - handoff_views.rst
     - hand-off views of the signed-off layout
     - +0.614
     -
     - +0.014
     -
     -
     - 38,561
     - 678,406
   * - timing ECO on the signed-off route
     - timing_eco.rst
     - GDS, sign-off timing, frozen, routing, antennas, DRC and LVS
     - +0.798
     - 0.00
     - +0.049
     - 11
     - 0
     - 38,564
     - 678,435
   * - whole-band bench run, RTL
     - band_run.rst
     - simulation of 65,536 sectors, PASS
     -
     -
     -
     -
     -
     -
     -
   * - whole-band bench run, window index mutant
     - band_run.rst
     - simulation, FAIL at sector 33,086
     -
     -
     -
     -
     -
     -
     -
   * - synthesis, assertions added to the frozen RTL
     - function_gaps.rst
     - synthesis
     - -0.665
     - -10.250
     - not timed
     -
     -
     - 31,009
     - 527,074
   * - release 1.0, full and release sign-off, clean clone
     - release_1_0.rst
     - GDS and sign-off, SIGNOFF PASS at release
     - +0.798
     - 0.00
     - +0.049
     - 11
     - 0
     - 38,564
     - 678,435
   * - diode stage at the first hold margin, 0.06 ns
     - input_diodes.rst
     - GDS, sign-off timing, frozen
     - +0.798
     - 0.00
     - +0.049
     - 11
     - 0
     - 38,577
     - 678,529
   * - release 1.1, diode stage at 0.07 ns, full and release sign-off, clean clone
     - input_diodes.rst
     - GDS and sign-off, SIGNOFF PASS at release
     - +0.798
     - 0.00
     - +0.061
     - 11
     - 0
     - 38,583
     - 678,573
   * - functional ECO, first stage run to pass its own checks
     - function_eco.rst
     - GDS, sign-off without the bench checks
     - +0.253
     - 0.00
     - +0.027
     -
     - 0
     - 39,952
     -
   * - functional ECO, port loads on the port buffer, clock copies beside their originals
     - function_eco.rst
     - GDS, sign-off timing
     - +0.333
     - 0.00
     - +0.013
     -
     - 0
     -
     -
   * - release 1.2, functional ECO with scan delay cells, full and release sign-off, clean clone
     - function_eco.rst
     - GDS and sign-off, SIGNOFF PASS
     - +0.191
     - 0.00
     - +0.061
     -
     - 0
     - 39,967
     - 691,892
   * - release 1.2 hand-off views, read back
     - function_eco.rst
     - hand-off views of release 1.2's layout
     - -0.203
     -
     - +0.065
     -
     -
     -
     -
   * - whole band on release 1.2's RTL and bench
     - function_eco.rst
     - bench, 65,536 sectors, interval 1,024
     -
     -
     -
     -
     -
     -
     -
   * - functional ECO from release 1.1, patch from synthesis at a 7.5 ns clock
     - setup_margin.rst
     - final DEF, sign-off slack and electrical
     - +0.133
     - 0.00
     - +0.056
     -
     - 0
     - 39,970
     -
   * - functional ECO from release 1.1, four repair rounds
     - setup_margin.rst
     - final DEF, sign-off slack and electrical
     - +0.258
     - 0.00
     - +0.061
     -
     - 0
     - 39,967
     -
   * - release 1.3, setup repair on release 1.2's final database
     - setup_margin.rst
     - GDS, sign-off frozen, slack and electrical
     - +0.292
     - 0.00
     - +0.061
     -
     - 0
     - 39,967
     -
   * - release 1.2 hand-off views, extracted as sign-off does
     - handoff_parasitics.rst
     - hand-off views of release 1.2's layout
     - +0.191
     -
     - +0.061
     -
     -
     -
     -
   * - release 1.1 hand-off views, extracted as sign-off does
     - handoff_parasitics.rst
     - hand-off views of release 1.1's layout
     - +0.798
     -
     - +0.061
     -
     -
     -
     -
   * - release 1.3, whole and release sign-off, clean clone
     - release_1_3.rst
     - GDS and sign-off, SIGNOFF PASS
     - +0.292
     - 0.00
     - +0.061
     -
     - 0
     - 39,967
     - 691,940
   * - release 1.3 hand-off views, read back against sign-off
     - release_1_3.rst
     - hand-off views of release 1.3's layout
     - +0.292
     -
     - +0.061
     -
     -
     -
     -
   * - whole band on release 1.3's RTL and bench
     - bench_gaps.rst
     - bench, 65,536 sectors, interval 1,024
     -
     -
     -
     -
     -
     -
     -
   * - 133 MHz grade budgets: release 1.3's final layout timed at 7.5 ns
     - grade_133.rst
     - timing of release 1.3's layout
     - -0.541
     - -7.184
     - +0.065
     - -
     - -
     - 39,967
     - 691,940
   * - 133 MHz grade, synthesis at 7.5 ns
     - grade_133.rst
     - synthesis
     - -1.214
     - -143.124
     - not timed
     - -
     - -
     - 31,113
     - 527,388
   * - 133 MHz grade P1, pins by the pin placer, not kept
     - grade_133.rst
     - placement
     - +0.01
     - 0.00
     - -
     - 9
     - -
     - -
     - -
   * - 133 MHz grade P1, routed, macro clock buffers at their taps, not kept (pins moved)
     - grade_133.rst
     - GDS, the diode stage's timing on sign-off's extraction
     - +0.441
     - 0.00
     - +0.074
     - 8
     - 0
     - -
     - -
   * - 133 MHz grade P2, pins from release 1.3
     - grade_133.rst
     - placement
     - +0.01
     - 0.00
     - -
     - 8
     - -
     - -
     - -
   * - 133 MHz grade P2, routed, timing ECO to 0.2 ns, not kept
     - grade_133.rst
     - GDS, the diode stage's timing on sign-off's extraction
     - +0.223
     - 0.00
     - +0.071
     - 14
     - 0
     - -
     - -
   * - 133 MHz grade P2, routed, timing ECO to 0.3 ns, whole sign-off
     - grade_133.rst
     - GDS and sign-off, SIGNOFF PASS
     - +0.309
     - 0.00
     - +0.072
     - 14
     - 0
     - 38,909
     - 682,699
   * - 133 MHz grade, release run
     - grade_133.rst
     - GDS and sign-off, SIGNOFF PASS with the faults and the record
     - +0.309
     - 0.00
     - +0.072
     - 14
     - 0
     - 38,909
     - 682,699
   * - 133 MHz grade hand-off views, read back against sign-off
     - grade_133.rst
     - hand-off views of the grade's layout
     - +0.309
     -
     - +0.072
     -
     -
     -
     -
   * - whole band on the grade's RTL and bench at 7.5 ns
     - grade_133.rst
     - bench, 65,536 sectors, interval 1,024
     -
     -
     -
     -
     -
     -
     -
   * - release 1.5 at 120 MHz, spare stage on release 1.3's final database, whole sign-off
     - release_1_5.rst
     - GDS and sign-off, 31 checks passed, the record not yet written
     - +0.292
     - 0.00
     - +0.060
     - -
     - 0
     - 42,289
     - 722,599
   * - release 1.5 at 133 MHz, spare stage on release 1.4's final database, whole sign-off
     - release_1_5.rst
     - GDS and sign-off, 31 checks passed, the record not yet written
     - +0.298
     - 0.00
     - +0.072
     - -
     - 0
     - 41,231
     - 713,360
   * - release 1.5 at 120 MHz, record run
     - release_1_5.rst
     - GDS and sign-off, SIGNOFF PASS, figures written to runs/signoff.csv
     - +0.292
     - 0.00
     - +0.060
     - -
     - 0
     - 42,289
     - 722,599
   * - release 1.5 at 133 MHz, record run
     - release_1_5.rst
     - GDS and sign-off, SIGNOFF PASS, figures written to runs/signoff.csv
     - +0.298
     - 0.00
     - +0.072
     - -
     - 0
     - 41,231
     - 713,360
   * - release 1.5 at 133 MHz, trial fix through two spare buffers, not a release
     - release_1_5.rst
     - routed, sign-off's frozen check of the base layers passed
     - +0.288
     - 0.00
     - +0.072
     - -
     - 0
     - 41,231
     - 713,360
   * - release 1.5, clean build of 8983ca9, release runs side by side
     - release_1_5.rst
     - 120 MHz SIGNOFF PASS; 133 MHz failed four bench faults on a full disk, not kept
     - +0.292, +0.298
     - 0.00
     - +0.060, +0.072
     - -
     - 0
     - 42,289, 41,231
     - 722,599, 713,360
   * - release 1.5, clean build of 7c9741b, release runs side by side
     - release_1_5.rst
     - GDS and sign-off, SIGNOFF PASS in both, with the faults and the record; make signoff passed in one piece
     - +0.292, +0.298
     - 0.00
     - +0.060, +0.072
     - -
     - 0
     - 42,289, 41,231
     - 722,599, 713,360
   * - release 1.6 at 120 MHz, fix stage, first form of the check, not kept
     - release_1_6.rst
     - routed, the stage's own timing on sign-off's extraction
     - +0.295
     - 0.00
     - +0.047
     - -
     - 0
     - 42,289
     - 722,599
   * - release 1.6 at 133 MHz, fix stage, first form of the check, not kept
     - release_1_6.rst
     - routed, the stage's own timing on sign-off's extraction
     - +0.289
     - 0.00
     - +0.072
     - -
     - 0
     - 41,231
     - 713,360
   * - release 1.6 at 120 MHz, fix stage with the sticky flag, kept
     - release_1_6.rst
     - routed, the stage's own timing on sign-off's extraction
     - +0.291
     - 0.00
     - +0.047
     - -
     - 0
     - 42,289
     - 722,599
   * - release 1.6 at 133 MHz, fix stage with the sticky flag, kept
     - release_1_6.rst
     - routed, the stage's own timing on sign-off's extraction
     - +0.289
     - 0.00
     - +0.072
     - -
     - 0
     - 41,231
     - 713,360
   * - release 1.6 at 120 MHz, whole sign-off with the record
     - release_1_6.rst
     - GDS and sign-off, SIGNOFF PASS, figures written to runs/signoff.csv
     - +0.292
     - 0.00
     - +0.061
     - -
     - 0
     - 42,289
     - 722,599
   * - release 1.6 at 133 MHz, whole sign-off with the record
     - release_1_6.rst
     - GDS and sign-off, SIGNOFF PASS, figures written to runs/signoff.csv
     - +0.290
     - 0.00
     - +0.072
     - -
     - 0
     - 41,231
     - 713,360
   * - release 1.6, clean build of f7d8cd5, release runs side by side
     - release_1_6.rst
     - GDS and sign-off, SIGNOFF PASS in both, with the faults and the record; make signoff passed in one piece
     - +0.292, +0.290
     - 0.00
     - +0.061, +0.072
     - -
     - 0
     - 42,289, 41,231
     - 722,599, 713,360
   * - release 1.7, placement of layout L1
     - release_1_7.rst
     - placement, ideal clocks
     - +0.74
     - 0.00
     - -
     - 1
     - -
     - -
     - -
   * - release 1.7, layout L1 to the spare stage, not kept (scan chain end, shift skew)
     - release_1_7.rst
     - routed, the stages' own timing on sign-off's extraction
     - +0.394
     - 0.00
     - +0.070
     - 1
     - 0
     - -
     - -
   * - release 1.7, placement of layout L2
     - release_1_7.rst
     - placement, ideal clocks
     - +0.84
     - 0.00
     - -
     - 1
     - -
     - -
     - -
   * - release 1.7, layout L2 to the spare stage, kept
     - release_1_7.rst
     - routed, the stages' own timing on sign-off's extraction
     - +0.840
     - 0.00
     - +0.071
     - 1
     - 0
     - 41,284
     - 716,429
   * - release 1.7, whole sign-off with the record
     - release_1_7.rst
     - GDS and sign-off, SIGNOFF PASS, figures written to runs/signoff.csv
     - +0.840
     - 0.00
     - +0.071
     - 1
     - 0
     - 41,284
     - 716,429
   * - release 1.7 and the 133 MHz grade's release 1.6, clean build of e7404de, release runs side by side
     - release_1_7.rst
     - GDS and sign-off, SIGNOFF PASS in both, with the faults and the record
     - +0.840, +0.290
     - 0.00
     - +0.071, +0.072
     - -
     - 0
     - 41,284, 41,231
     - 716,429, 713,360

   * - release 1.8, 133 MHz base with the first RTL form, not kept (the timing ECO moved four cells)
     - release_1_8.rst
     - routed, stopped at the timing ECO on its own check
     - +0.056
     - 0.00
     - +0.012
     - -
     - 0
     - -
     - -
   * - release 1.8, 120 MHz base with the first RTL form, not kept (no tap for the skew schedule)
     - release_1_8.rst
     - clock tree, stopped at the skew schedule
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.8, both grades with the second RTL form, not kept (shift skew 0.731 ns at 133 MHz, then the chan_clk mux copied, bank 1's clock slew)
     - release_1_8.rst
     - routed, the stages' own timing on sign-off's extraction
     - +0.903, +0.478
     - 0.00
     - +0.078, +0.079
     - -
     - 0
     - -
     - -
   * - release 1.8, both grades with the third RTL form, not kept (release one edge late, then a first stage feeding two registers)
     - release_1_8.rst
     - routed, the stages' own timing on sign-off's extraction
     - +0.585, +0.492
     - 0.00
     - +0.072, +0.055
     - -
     - 0
     - -
     - -
   * - release 1.8, both grades, kept, whole sign-off with the record
     - release_1_8.rst
     - GDS and sign-off, SIGNOFF PASS in both, figures written to runs/signoff.csv
     - +0.566, +0.478
     - 0.00
     - +0.071, +0.072
     - -
     - 0
     - 41,861, 41,989
     - 720,847, 719,836
   * - release 1.8, both grades, clean build of 3abd867, release runs side by side
     - release_1_8.rst
     - GDS and sign-off, SIGNOFF PASS in both, with the faults and the record
     - +0.566, +0.478
     - 0.00
     - +0.071, +0.072
     - -
     - 0
     - 41,861, 41,989
     - 720,847, 719,836

Placement rows are timed by ideal clocks with placement parasitics at the slow
corner, and their overflow comes from a trial global route. Routed rows give the
sign-off command's worst setup and hold slack over both modes and the three
corners (``--only slack,electrical,clocks``), the global route's count of gcell
edges over the derated capacity, and the router's violations. Their cells and
area are those of the final database, fill cells left out. A row that ends at
global route gives the flow's own setup slack in ``func`` at the slow corner and
its worst hold slack over both corners, after the repair at global routing, with
the cells and area of that database. The functional ECO's routes are
incremental, and the stage reports no overflow for them. The hand-off row
gives the worst slack of the read-back of ``make views`` in ``func``, setup at
the slow corner and hold at the fast one, on the views' own extraction rather
than sign-off's.

The whole-band rows are bench runs in the simulator, so their timing, layout
and cell columns are empty.

The row with the assertions reads the frozen RTL with two assertions that
synthesis skips, and its netlist is byte-equal to that of the frozen RTL.

The 133 MHz grade's rows time ``core_clk`` at 7.5 ns. Its routed rows that were
not kept give the worst setup slack in ``func`` at the slow corner and the worst
hold slack over both modes at the fast corner as the diode stage read them on
sign-off's extraction, which read the kept layout to the picosecond of
sign-off's figures. Its budget row times release 1.3's final layout with the
parasitics of release 1.3's sign-off run.

The release 1.5 rows give the sign-off command's worst slacks like the other
routed rows. The spare stage routes incrementally and reports no overflow. The
trial fix's row gives its own timing on sign-off's extraction, and its cells
and area are those of the database it rewired.
