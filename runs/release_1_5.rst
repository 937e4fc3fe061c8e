Spare cells of release 1.5
==========================

Release 1.5 adds spare cells to both grades' final routed databases: release
1.3's at 120 MHz and release 1.4's at 133 MHz. This record gives the runs that
built and judged it, in order, with the ones that were not kept.

Plan and review
---------------

The section Spare cells of the Plan of the media-cache engine was written
first, with its figures from ``scripts/spare_places.py`` on the two final DEFs.
A review of that section against the requirements, before the stage was
written, showed 14 faults (rows P1 to P14 of the design review). Four of them
changed what was built: the strips beside the outer macros got 3 by 4 groups
at the band's reach in place of 2 by 2 at 250 um (row P7), the holding ties
moved to the middle of their inputs (P12), and the clock, floorplan and hold
share checks learnt to set the spares apart (P2, P3, P14).

.. list-table:: The places, from ``make release-1-5-places`` and ``make release-1-5-133-places``
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 133 MHz
   * - start DEF
     - release 1.3's, ``069bec13224e``
     - release 1.4's, ``4a06ca3e49b6``
   * - groups, cells
     - 129, 2,322
     - 129, 2,322
   * - spare area (LEF)
     - 30,661.5 um2
     - 30,661.5 um2
   * - free area in a 30 by 30 um window round a point, least and median
     - 38 and 450 um2
     - 193 and 469 um2
   * - windows with less free area than a group's 238 um2
     - 19
     - 8
   * - farthest cell from its group's point
     - 50.06 um
     - 60.13 um
   * - farthest input from its holding tie
     - 45.7 um
     - 38.9 um
   * - nets crossing a spare on Metal1 or Metal2, the ceiling
     - 1,539 of 40,479
     - 1,389 of 39,421

The last two rows come from short scripts on the places files and from
``scripts/spare_routes.py`` on the start DEFs. The first plan, with 113 groups
and 2 by 2 groups at 250 um beside the outer macros, was replaced after the
review and never routed.

Stage runs
----------

``make release-1-5-final`` and ``make release-1-5-133-final`` ran the stage
(``flow/spare_cells.tcl``) side by side on four threads each.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - What it showed
     - What changed after it
   * - 1
     - The 120 MHz rule stopped before the stage: release 1.3's results hold no
       synthesized netlist for the floorplan check to read. The 133 MHz stage
       failed every place as off the sites, since the layout tool names the
       row orientation R0 where the places file says N.
     - The rule copies the netlist of the grade's synthesis (release 1.0's or
       the grade's), and the stage maps DEF orientations to the tool's.
   * - 2, 3
     - Stopped by hand for the review's new grid.
     - 129 groups.
   * - 4
     - Every group in the channels off the sites: three row segments share a
       y there, and the stage kept one.
     - The stage keeps every segment of a row's y.
   * - 5
     - The tool refuses to connect a pin of a dont_touch cell.
     - The spares are set dont_touch after their ties.
   * - 6
     - A name clash in the stage's own report.
     - Renamed.
   * - 7
     - 133 MHz: PASS, kept. 120 MHz: failed on ``shift`` hold at the fast
       corner, +0.047 ns under the margin of 0.05 ns, before and after the
       spares alike, at ``fmt_wr_data[25]``.
     - The stage fails under a margin only where the spares take a picosecond
       or more of that slack. Sign-off reads this database's hold at +0.061 ns
       in ``shift`` (run record Release 1.3): the stage times the port with the
       SDC's output delay, and sign-off with its own port budgets.
   * - 8
     - 120 MHz: a rounding of the same slack failed the new test.
     - The test compares slacks to the picosecond.
   * - 9
     - 120 MHz: PASS, kept.
     -

The 133 MHz stage ran again after the last change, in a variant of its own,
and wrote a final DEF byte-equal to the kept one (``be4b19da1093``).

.. list-table:: The kept runs (stage reports ``6_1_spares.log``)
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 133 MHz
   * - fill cells taken out under the spares
     - 8,869
     - 8,874
   * - cells added, start cells moved, resized or removed
     - 2,322, 0, 0, 0
     - 2,322, 0, 0, 0
   * - new nets, existing nets rerouted, ceiling on both together
     - 516, 375, 1,539
     - 516, 347, 1,389
   * - antenna and router violations
     - 0 and 0
     - 0 and 0
   * - pins over a slew, capacitance or fanout limit, before and after
     - 0 and 0
     - 0 and 0
   * - time of the stage
     - 125 s
     - 121 s
   * - final DEF
     - ``075a967a7c84``
     - ``be4b19da1093``

.. list-table:: Worst slack on sign-off's extraction, before and after the spares (ns)
   :header-rows: 1

   * - Mode, corner, check
     - 120 MHz before
     - 120 MHz after
     - 133 MHz before
     - 133 MHz after
   * - ``func`` slow setup
     - +0.295
     - +0.295
     - +0.309
     - +0.297
   * - ``func`` slow hold
     - +0.233
     - +0.233
     - +0.211
     - +0.211
   * - ``func`` fast setup
     - +2.857
     - +2.857
     - +2.421
     - +2.420
   * - ``func`` fast hold
     - +0.065
     - +0.066
     - +0.072
     - +0.072
   * - ``shift`` slow setup
     - +2.065
     - +2.065
     - +3.945
     - +3.945
   * - ``shift`` slow hold
     - +0.227
     - +0.227
     - +0.247
     - +0.247
   * - ``shift`` fast setup
     - +6.829
     - +6.829
     - +7.646
     - +7.646
   * - ``shift`` fast hold
     - +0.047
     - +0.047
     - +0.072
     - +0.072

At 133 MHz the worst setup path, into
``u_ingress.u_completion_skid.spare_data_q[32]`` (a register of the RTL, not a
spare), lost 12 ps to the coupling of rerouted wires. The stage's worst D-pin
slacks by unit before the spares, which the plan's table takes, are in its
report.

.. list-table:: Cells, area and utilization (the floorplan check's spare part)
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 133 MHz
   * - starting utilization, synthesized cells and macros over the core
     - 53.0% (the floorplan check reads release 1.0's synthesis)
     - 53.01%
   * - final utilization without and with the spares
     - 58.04% and 58.98%
     - 57.76% and 58.70%
   * - spare area
     - 30,662 um2
     - 30,662 um2
   * - worst reach in the band, by unit
     - 144.8 um (the merge)
     - 157.3 um (the transmit FIFO)
   * - worst reach anywhere
     - 200.0 um, in a channel
     - 198.7 um, in a channel
   * - cells over their region's reach
     - 0
     - 0

Failure runs
------------

``make release-1-5-faults`` ran the stage on three bad places files from
``tests/cases/spare_places_faults.py``, each in a variant of its own, the 133
MHz grade's stage with a setup margin of 0.3 ns, which its start meets and the
spares take it under, and the checksum comparison on a table with one wrong
checksum, and the 120 MHz stage on a start database with Metal2 to Metal5
blocked over group g040 (``tests/cases/spare_blocked_route.tcl``) beside the real
DEF that the checksum reads. Each failed on its own check (the margin and
blocked-route runs were added after commit ``8983ca9`` and ran on the main
build):

.. code-block:: text

   release_checksums: FAIL release 1.5: release_1_5_133/6_final.def is be4b19da1093, recorded 000000000000
   spares: FAIL the site at (809.28, 442.26) um for spare_g000_sdfrbpq_1_0 is taken by u_bank0.access_entry_q\[0\]$_DFFE_PP0P_
   spares: FAIL the spare input spare_g064_a22oi_1_0/A2 is floating: no tie cell holds it
   spares: FAIL out of reach: u_bank0.read_entry_q\[0\]$_DFF_PP0_ (u_bank0) 442.7 um from a sg13g2_sdfrbpq_1, over 160 um
   spares: FAIL func slow setup slack 0.297133 under 0.3; wrote .../fault_spares_margin/6_1_spares_failed.odb
   spares: FAIL the design has unrouted or open nets after detailed routing
   spares: FAIL 1681 design rule violations after routing, see .../fault_spares_blocked_route/6_1_spares_drc_check.rpt

``make release-1-5-check-faults`` put a spare flop's clock on a leaf of
``core_clk`` and took a spare input off its hold net, on copies of the 120 MHz
database:

.. code-block:: text

   check_clocks: FAIL func slow: 1 spare flops on a clock {spare_g040_sdfrbpq_1_0/CLK (core_clk)}
   check_floorplan: FAIL spares: 1 spare inputs that no tie cell holds spare_g040_nand2_2_0/B

The stage's other failure paths (a start cell changed, rerouted nets over the
ceiling, antenna violations) were not given a bad input.

Project checks
--------------

``make release-1-5-checks`` and ``make release-1-5-133-checks`` passed all eight
steps each: the places written again equal the committed files, the floorplan
check (46 checks on each grade, now run on the routed DEF), placed equivalence with
the spares in, scan shift through all eight chains with their lengths unchanged,
the four-state run of the RTL and of the final layout's netlist, the clock
check, the hold share and the skew schedule report.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 133 MHz
   * - insertion delay, ``func`` and ``shift``, slow corner
     - 2.159 and 2.218 ns
     - 1.867 and 1.938 ns
   * - skew outside the schedule, ``func`` and ``shift``, slow corner
     - 0.421 and 0.554 ns
     - 0.273 and 0.345 ns
   * - hold buffers and delay cells, without and with the spares in the area
     - 0.49% and 0.47%, 368 cells
     - 0.52% and 0.50%, 325 cells
   * - scan chains
     - 811, 824, 814, 817, 811, 811, 810, 457 flops
     - 814 on chains 0 to 6, 457 on chain 7

Trial fix
---------

``make release-1-5-trial-fix`` (``tests/cases/spare_trial_fix.tcl``) rewired,
on a copy of the 133 MHz grade's release 1.5 database in the variant
``trial_1_5_133``, the data pin of two registers at the plan's worst points
through the nearest spare ``buf_4``. The buffer's input left its hold net for
the pin's old net, so the function stays. The router took the changed nets with
no violation or antenna fault, and
``signoff run signoff/mce_133_trial_fix.toml --only frozen`` held the trial's DEF
to the start's base layers:

.. code-block:: text

   trial: u_merge.crc_q[14]$_DFFE_PP1P_/D now through spare_g080_buf_4_0, 32.9 um away
   trial: u_bank0.read_entry_q[0]$_DFF_PP0_/D now through spare_g099_buf_4_0, 97.6 um away
   trial: pin                                   check  before    after
   trial: u_merge.crc_q[14]$_DFFE_PP1P_/D        setup  +0.480   +0.288
   trial: u_merge.crc_q[14]$_DFFE_PP1P_/D        hold   +0.322   +0.377
   trial: u_bank0.read_entry_q[0]$_DFF_PP0_/D    setup  +0.651   +0.472
   trial: u_bank0.read_entry_q[0]$_DFF_PP0_/D    hold   +1.976   +2.029
   trial: worst func  slow setup  +0.297   +0.288
   PASS  frozen       4 of 4 items passed, 131 s

Setup is read at the slow corner and hold at the fast one, in ``func``, on
sign-off's extraction. The first run of the trial read the block's worst slacks
from one path group only, and was run again.

Sign-off
--------

Whole runs, ``signoff run signoff/mce_release_1_5.toml -j 4`` and
``signoff run signoff/mce_133_release_1_5.toml -j 4``, folders
``build/signoff/mce_release_1_5`` and ``build/signoff/mce_133_release_1_5``,
side by side on the main build with the kept layouts, took 54 and 53 minutes.
Each passed 31 checks and failed only the record, since ``runs/signoff.csv``
had no row for the new configurations yet:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 235 s
           note: logic: frozen.except allows 129 changes
           note: clock_tree: frozen.except allows 129 changes
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  slack        39 of 39 items passed, 1694 s
   PASS  lvs          11 of 11 items passed, 2463 s
   PASS  drc          3 of 3 items passed, 2556 s
   PASS  ir           2 of 2 items passed, 2841 s
   PASS  gatesim      24 of 24 items passed, 2986 s
   PASS  rtl          6 of 6 items passed, 3038 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mce-release-1-5: run once with --record, and commit it
   SIGNOFF FAIL mce-release-1-5 (not signed off): 31 passed; failed: record; not applicable: levels, faults

The 133 MHz run's lines are the same but for their times. The fill cells that
the spares replace take no exception: a probe of the 133 MHz configuration with
``FILLER_*`` listed as well, ``--only frozen``, failed with ``fail listed: 1
frozen.except names that match no change: FILLER_*``, since sign-off does not
compare fill cells. The frozen check
found no change in logic, pins, pin order, outline, placement or clock tree
once the ``spare_*`` exception is taken, and that the exception matches
changes. The equivalence check with the synthesized netlist and the RTL check
passed with the spares in, and no entry was needed under ``[[allow]]``: the
structure check found no constant output or unread input to list.

.. list-table:: The whole runs' figures
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.5, 120 MHz
     - Release 1.4
     - Release 1.5, 133 MHz
   * - setup slack, ``func``, slow corner
     - +0.292 ns
     - +0.292 ns
     - +0.309 ns
     - +0.298 ns
   * - hold slack, fast corner, ``func`` and ``shift``
     - +0.065 and +0.061 ns
     - +0.066 and +0.060 ns
     - +0.072 and +0.072 ns
     - +0.072 and +0.072 ns
   * - setup slack, ``shift``, slow corner
     - +2.061 ns
     - +2.061 ns
     - +3.942 ns
     - +3.942 ns
   * - power of the workload, typical corner
     - 48.4 mW
     - 48.4 mW
     - 50.9 mW
     - 50.9 mW
   * - static IR drop, VDD and VSS
     - 0.064% and 0.056%
     - 0.064% and 0.056%
     - 0.068% and 0.074%
     - 0.068% and 0.074%
   * - placed cells and their area, fill left out
     - 39,967, 691,940 um2
     - 42,289, 722,599 um2
     - 38,909, 682,699 um2
     - 41,231, 713,360 um2
   * - utilization, cells and macros over the core
     -
     - 58.98%
     -
     - 58.70%
   * - frozen check: cells added, moved, resized, removed
     -
     - 2,193, 0, 0, 0
     -
     - 2,193, 0, 0, 0
   * - nets rerouted, with the 516 new nets, against the goal
     -
     - 891, at most 1,539
     -
     - 863, at most 1,389
   * - coverage, lines and branches; mutants caught, all and control
     - 98.9%, 97.9%; 27 of 30, 19 of 20
     - 98.9%, 97.9%; 27 of 30, 19 of 20
     - 98.9%, 97.9%; 27 of 30, 19 of 20
     - 98.9%, 97.9%; 27 of 30, 19 of 20

Record runs, ``signoff run ... -j 4 --record``, folders
``build/signoff/mce_release_1_5_record`` and
``build/signoff/mce_133_release_1_5_record``, on the same layouts side by side,
took 55 and 54 minutes and wrote each configuration's 19 figures to
``runs/signoff.csv`` (commit ``8983ca9``):

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mce-release-1-5: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS mce-133-release-1-5: 31 passed; not applicable: levels, faults, record

Sign-off counts 2,193 of the 2,322 spares as added cells, 129 fewer than the
stage, one for each group; which kind it leaves out was not looked up.

Hand-off views
--------------

``make views VIEWS_VARIANT=release_1_5 VIEWS_DIR=build/mce/views_1_5`` and the
133 MHz grade's into ``build/mce/views_1_5_133``, on the main build against the
record runs' reports (``VIEWS_SIGNOFF`` set to their folders), read every view
back. The netlist lists the 2,322 spares and the 516 hold nets and leaves out
fill only. Every worst slack of each mode and corner is within 0.1 ps of
sign-off with the block's constraints, and within 2.1 ps (120 MHz) and 2.3 ps
(133 MHz) with the hand-off constraints:

.. code-block:: text

   views: sign-off mce-133-release-1-5 (PASS) judged build/mce/flow/results/ihp-sg13g2/mce/release_1_5_133/6_final.def, sha256 be4b19da1093
   views: mode   corner           check   sign-off      block   hand-off     diff
   views: func   slow_1p08V_125C  setup     0.2977     0.2977     0.2977    +0.0 ps
   views: func   fast_1p32V_m40C  hold      0.0716     0.0716     0.0716    +0.0 ps
   views: shift  fast_1p32V_m40C  hold      0.0719     0.0719     0.0742    +0.0 ps
   views: PASS every worst slack of the views is met and within 10.0 ps of sign-off

``make views-faults`` of both grades passed in the clean build of ``8983ca9``:
each check of the read-back failed on its bad copy (a moved pin, changed and
stripped antenna areas, a missing diode, stale and changed constraints, a
helper line, sign-off's figure moved by 11 ps or missing, a missing Liberty).
A case with the hand-off constraints' worst hold slack at -0.005 ns was added
after that build and, on the main build's 133 MHz views, failed as it should:

.. code-block:: text

   views: FAIL func fast_1p32V_m40C: worst hold slack -0.0050 ns with the hand-off constraints

The read-back's check that every copy in the folder comes from its own
variant was seen to fail on a copy from another variant in release 1.4 (run
record 133 MHz grade), and runs in every read-back.

Before the views, make ran both stages again in the main build, since their
script had changed after the kept runs, and they wrote the same final DEFs
(``075a967a7c84`` and ``be4b19da1093``).

Clean builds
------------

``make signoff`` ran in a clean clone of commit ``8983ca9``, with ``build/`` a
link to an empty folder. It rebuilt releases 1.0 to 1.4 and both grades'
release 1.5 layouts, and every one of the seven layouts had its recorded
checksum (``flow/release_checksums.txt``):

.. code-block:: text

   signoff: PASS layout-1-0 in 189 s
   signoff: PASS layout-1-2 in 210 s
   signoff: PASS layout-1-3 in 78 s
   signoff: PASS layout-1-4 in 382 s
   signoff: PASS layout-1-5 in 155 s
   signoff: PASS layout-1-5-133 in 162 s
   release_checksums: PASS release 1.5: release_1_5/6_final.def is 075a967a7c84
   release_checksums: PASS release 1.5: release_1_5_133/6_final.def is be4b19da1093
   release_checksums: 7 layouts, 0 failed
   signoff: PASS checksums in 2 s

Its release runs of both configurations ran side by side. The 120 MHz run gave
SIGNOFF PASS (32 checks, the eight bench faults and the record among them; the
lock not applicable, since a clone has no locked copies beside it). The 133 MHz
run passed 31 checks and failed four of its eight bench faults, whose bench
builds stopped with ``No space left on device``: the machine's disk had filled
with both runs' copies of the project and older build folders. The step failed
after 68 minutes, and this clean build does not count as one piece. The disk
was cleared of old clones and build folders, and ``make signoff`` ran again in a
fresh clone.

The second clean build, ``make signoff`` in a fresh clone of commit
``7c9741b`` with 76 GB free, rebuilt the seven layouts to their checksums
again, and both release runs, side by side, gave SIGNOFF PASS with 32 checks
each, the eight bench faults and the record among them, in 74 minutes:

.. code-block:: text

   signoff: PASS layout-1-0 in 157 s
   signoff: PASS layout-1-2 in 207 s
   signoff: PASS layout-1-3 in 68 s
   signoff: PASS layout-1-4 in 419 s
   signoff: PASS layout-1-5 in 185 s
   signoff: PASS layout-1-5-133 in 180 s
   signoff: PASS checksums in 3 s
   signoff: PASS signoff-1-5 in 4446 s
   signoff: PASS checks-1-5 in 65 s
   signoff: PASS checks-1-5-133 in 59 s

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 978 s
   PASS  slack        39 of 39 items passed, 1248 s
   PASS  lvs          11 of 11 items passed, 1540 s
   PASS  drc          3 of 3 items passed, 2274 s
   PASS  gatesim      24 of 24 items passed, 3164 s
   PASS  faults       8 of 8 items passed, 1042 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mce-133-release-1-5: 32 passed; not applicable: lock, levels
   SIGNOFF PASS mce-release-1-5: 32 passed; not applicable: lock, levels

The lock is not applicable in a clone, which has no locked copies beside it;
the whole runs on the main checkout compared it and passed. The build's later
steps passed too, and the whole ``make signoff`` passed in one piece, 17 steps
in 2 hours 15 minutes 16 s:

.. code-block:: text

   signoff: PASS stage-faults in 344 s
   signoff: PASS check-faults in 18 s
   signoff: PASS trial-fix in 247 s
   signoff: PASS views-1-5 in 868 s
   signoff: PASS views-1-5-133 in 762 s
   signoff: PASS views-faults-1-5 in 45 s
   signoff: PASS views-faults-1-5-133 in 42 s
   signoff: 8115 s; failed: none
   17 passed, 0 failed

The margin and blocked-route failure runs and the views' negative-slack case
came after ``7c9741b`` and are not among these steps.

