Metal-only fix of release 1.6
=============================

Release 1.6 makes a pass whose band read was taken one word early complete with
the new ``CLEAN`` status 5, wired on release 1.5's spares of both grades. This
record gives the runs that built and judged it, in order, with the ones that
were not kept. The figures of the kept runs come from the scripts of commit
``f7d8cd5``.

Plan and review
---------------

The RTL patch (``eco/1_6/rtl.patch``) and the first fix files were written
with the section Metal-only fix of release 1.6 of the Plan of the media-cache
engine, and the stage ran on them once before the review. The review of that
section against the requirements and the Interface of the media-cache engine
then showed seven faults, rows F1 to F7 of the design review. Row F1 changed
the fix: the first form sampled the check only as the status word was taken,
which a stall on ``bm_img`` could delay until the transmit FIFO had drained,
and the review's simulation of the RTL completed such a pass with status 0 and
its extent retired. The flag is now set in any cycle of the merge's status
state in which a word waits with the pointer tops apart, and holds until the
next pass's drop state. The section, the fix files and every run below the
first two stage runs are those of this form.

.. list-table:: The plan's figures, from the fix files and ``scripts/fix_routes.py --ceiling``
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 133 MHz
   * - start DEF, release 1.5's
     - ``075a967a7c84``
     - ``be4b19da1093``
   * - spares taken, in groups
     - 9, in ``g076``, ``g052``, ``g038``
     - 9, in ``g076``, ``g056``, ``g070``
   * - by kind
     - ``xor2_1``, ``nand2_2``, ``nor2_2``, ``mux2_2``, ``sdfrbpq_1`` 1 each; ``a21oi_1``, ``inv_2`` 2 each
     - the same
   * - existing input pins rewired
     - 2 (``_50268_/A2``, ``_43194_/A2``)
     - 2 (``_50432_/B1``, ``_43772_/B2``)
   * - nets touched, existing and new
     - 15 and 9
     - 18 and 9
   * - ceiling on rerouted nets, twice the touched nets
     - 48
     - 54

Synthesis and equivalence
-------------------------

``make release-1-6-synth`` and ``make release-1-6-133-synth`` synthesize the
patched RTL with each grade's script and settings, into 6,156 registers, one
more than release 1.5's RTL (``u_merge.status_step_q``). Sign-off counts 31,620
and 31,160 cells. ``make release-1-6-equivalence`` and
``make release-1-6-133-equivalence`` proved both netlists equal to the patched
RTL (``Verdict: EQUIVALENT (exit 0)``). The placed equivalence of each grade's
rewired database, before its routing and after, proved the fixed layout equal
to the patched RTL with ``scan_en`` at 0.

Stage runs
----------

``make release-1-6`` and ``make release-1-6-133`` ran the stage
(``flow/metal_fix.tcl``) side by side on four threads each, in about two and a
half minutes.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - What it showed
     - What changed after it
   * - 1
     - First form, seven spares a grade: PASS on both, setup +0.295 and +0.289
       ns, 22 and 21 nets rerouted or new, against ceilings of 7,692 and 6,522
       that counted every net near a touched net's pins.
     - The ceiling became twice the touched nets, 40 and 42 (row F7).
   * - 2
     - The same at the new ceilings: PASS on both.
     - The review's row F1 changed the fix to the sticky flag, two more cells
       a grade. The 120 MHz grade's drop-state net ``eco_n224`` already had
       eight loads, so the fix takes its buffered copy ``eco_n223``.
   * - 3
     - Sticky form: PASS on both. The timer warned of 5 and 8 nets without
       parasitics after the fix, which it did not name.
     - The stage reads the timer's list of unannotated nets and fails where
       a touched net is among them. Which nets the warning counts was not
       found out.
   * - 4
     - PASS on both, no touched net without parasitics, kept: final DEFs
       ``79e8a332d4d6`` and ``8c87638d31cc``.
     -

.. list-table:: The kept runs against release 1.5 (stage reports ``6_1_fix.log``, sign-off's extraction)
   :header-rows: 1

   * - Figure
     - 120 MHz, before
     - 120 MHz, after
     - 133 MHz, before
     - 133 MHz, after
   * - setup, ``func``, slow corner
     - +0.295 ns
     - +0.291 ns
     - +0.297 ns
     - +0.289 ns
   * - hold, ``func``, fast corner
     - +0.066 ns
     - +0.066 ns
     - +0.072 ns
     - +0.072 ns
   * - hold, ``shift``, fast corner
     - +0.047 ns
     - +0.047 ns
     - +0.072 ns
     - +0.072 ns
   * - spares used, xor2, nand2, nor2, a21oi, inv, mux2, flop
     - 0
     - 1, 1, 1, 2, 2, 1, 1
     - 0
     - 1, 1, 1, 2, 2, 1, 1
   * - pins cut from their nets, new nets
     -
     - 21, 9
     -
     - 21, 9
   * - existing nets rerouted, new nets, against the ceiling
     -
     - 16, 9, 25 of 48
     -
     - 18, 9, 27 of 54
   * - cells added, removed, moved or changed, fill included
     -
     - 0 of 370,909
     -
     - 0 of 372,483
   * - router and antenna violations, pins over a limit
     -
     - 0, 0, 0
     -
     - 0, 0, 0
   * - the fix flop's leaf, and its sinks
     -
     - ``clknet_leaf_0__00560_``, 7
     -
     - ``clknet_leaf_16__00560_``, 5

Shift hold at 120 MHz reads +0.047 ns in the stage, under its 0.05 ns margin,
before and after alike, where sign-off reads +0.061 ns; the stage fails a slack
under its margin only where the fix takes a picosecond or more of it. The
worst new path at each grade is the status word's zero term through the mux,
+1.575 and +1.393 ns of setup, and the least hold on a new net is +0.280 ns at
120 MHz (``fix_status_step_set``) and +0.395 ns at 133 MHz. The clean build of
``f7d8cd5`` rebuilt both final DEFs byte for byte.

Failure runs
------------

``make release-1-6-faults`` ran the stage on bad inputs, each in a flow variant
of its own, and each stopped on its own check:

.. code-block:: text

   fix: FAIL spare_g076_xor2_1_0 is a spare of group g076, not of g077
   fix: FAIL the input spare_g076_xor2_1_0/A of a taken spare is floating
   fix: FAIL the leaf clknet_leaf_0__00563_ has 9 sinks, over 8
   fix: FAIL after rewiring, the stage added fault_added_fill (sg13g2_fill_1)
   fix: FAIL after rewiring, spare_g076_xor2_1_0 changed from sg13g2_xor2_1 2689920 313740 R0 PLACED to sg13g2_xor2_1 2690400 313740 R0 PLACED
   fix: FAIL func slow setup slack 0.288937 under 0.293
   fix: FAIL 25 nets rerouted or new, over the ceiling of 20

The margin run is the 133 MHz grade's at 0.293 ns, which the start meets and
the fix takes it under, and the ceiling run the 120 MHz grade's at 20.
``make release-1-6-check-faults`` changed copies of the 120 MHz database: the
clock check failed with the fix's flop clocked from a hold net (``0 of the
fix's 1 taken spare flops clocked as registers``), and the floorplan check
with a taken spare's input cut (``1 spare inputs that no tie cell holds``).
The stage's failure paths for antenna and router violations were not given a
bad input.

Bench
-----

The bench patch ``eco/1_6/tb.patch`` adds status 5 to the reference model and
the early-word case, reached through the run ``+test=random +seed=2
+then=stray``. Each case holds a ``BAND_READ``, sends one word at chan_clk edge
k after its core_clk edge, and streams the band from the first legal edge,
once with ``bm_img`` ready and once with it stalled in 80% of cycles. The
120 MHz sign-off bench (``bench/run.test=random,seed=2,then=stray.log`` of its
record run) gave:

.. list-table::
   :header-rows: 1

   * - Zone
     - Window
     - Dropped (status 0, extent retired)
     - Caught (status 5, nothing retired, next pass retires)
     - Next to the window
   * - 100 MHz
     - edges 1 to 5
     - 1 to 4
     - 5 (43.0 and 46.7 ns after the ``BAND_READ``)
     - edges 0 and 6: status 0, retired
   * - 60 MHz
     - edges 1 to 3
     - 1 and 2
     - 3 (47.4 and 49.5 ns)
     - edges 0 and 4: status 0, retired

The 133 MHz sign-off bench, at 7.5 ns, dropped edges 1 to 3 and caught edges 4
and 5 at 100 MHz, and at 60 MHz dropped edges 1 and 2 and caught edge 3 with
``bm_img`` ready, and dropped edge 1 and caught edges 2 and 3 with it stalled.
Every word taken was caught, with nothing retired and the next pass retiring
the extent, and the edges next to the window gave status 0 with the extent
retired. No run breaks the rule at 80 MHz. The first form of the check failed the stalled cases at both periods in
a scratch copy, so the case covers row F1. ``make release-1-6-coverage`` gave
99.1% of lines and 98.1% of branches, and 27 of 30 mutants and 19 of 20 in
control logic caught; the survivors are the four of release 1.5, none in the
new logic. Twelve mutants of the new logic planted by hand all failed. The
bench fault ``tests/cases/release_1_6_fix_removed.patch``, which clears the
flag's set term, fails the stray run (``band read taken one word early, status
0, expected 5``). A channel reset in the 100 ns after a status word, which can
give status 5 (row F3), is not simulated, and the model does not allow it.

Project checks
--------------

``make release-1-6-checks`` and ``make release-1-6-133-checks`` passed every
step: the floorplan check with the nine taken spares as logic (22 of their
inputs on a driven net, the other spares held, 0 cells out of reach with the
taken spares out) and the fix's flop named as a register on no chain, placed
equivalence, scan shift through the eight chains of release 1.5's lengths, the
four-state run of the final netlist, the clock check with the fix's flop on one
clock, the hold share and the schedule.

Sign-off
--------

Whole runs with ``--record``, ``signoff run signoff/mce_release_1_6.toml -j 4
--record`` and the 133 MHz configuration's, folders
``build/signoff/mce_release_1_6_record`` and
``build/signoff/mce_133_release_1_6_record``, side by side on the main build,
each gave SIGNOFF PASS with 31 checks and wrote 19 figures to
``runs/signoff.csv`` (commit ``f7d8cd5``). The 120 MHz run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 499 s
   PASS  frozen       4 of 4 items passed, 586 s
   PASS  bench        16 of 16 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 2373 s
   PASS  slack        39 of 39 items passed, 2452 s
   PASS  lvs          11 of 11 items passed, 2542 s
   PASS  ir           2 of 2 items passed, 3155 s
   PASS  gatesim      24 of 24 items passed, 3402 s
   PASS  rtl          6 of 6 items passed, 3513 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       9 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mce-release-1-6: 31 passed; not applicable: levels, faults, record

The 133 MHz run's:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 878 s
   PASS  slack        39 of 39 items passed
   PASS  goals        12 of 12 items passed, 0 s
   figures: ... period_ns=7.5 setup_slack_ns=0.28956 hold_slack_ns=0.071649 ...
   SIGNOFF PASS mce-133-release-1-6: 31 passed; not applicable: levels, faults, record

The frozen check found no change in base layers, pins, pin order or outline
against release 1.5's final DEF with no exception, and the goals held: cells
added, removed, moved and resized 0, nets rerouted 25 of 48 and 27 of 54.

.. list-table:: The whole runs' figures against release 1.5's
   :header-rows: 1

   * - Figure
     - Release 1.5, 120 MHz
     - Release 1.6, 120 MHz
     - Release 1.5, 133 MHz
     - Release 1.6, 133 MHz
   * - setup slack, ``func``, slow corner
     - +0.292 ns
     - +0.292 ns
     - +0.298 ns
     - +0.290 ns
   * - hold slack, fast corner, ``func`` and ``shift``
     - +0.066 and +0.060 ns
     - +0.066 and +0.061 ns
     - +0.072 and +0.072 ns
     - +0.072 and +0.072 ns
   * - setup slack, ``shift``, slow corner
     - +2.061 ns
     - +2.061 ns
     - +3.942 ns
     - +3.940 ns
   * - power of the workload, typical corner
     - 48.4 mW
     - 48.4 mW
     - 50.9 mW
     - 51.0 mW
   * - static IR drop, VDD and VSS
     - 0.064% and 0.056%
     - 0.064% and 0.056%
     - 0.068% and 0.074%
     - 0.068% and 0.074%
   * - placed cells and their area, fill left out
     - 42,289, 722,599 um2
     - 42,289, 722,599 um2
     - 41,231, 713,360 um2
     - 41,231, 713,360 um2
   * - nets rerouted, against the goal
     - 891 of 1,539
     - 25 of 48
     - 863 of 1,389
     - 27 of 54
   * - synthesized cells of the netlist that equivalence compares
     - 31,399
     - 31,620
     - 31,113
     - 31,160
   * - coverage, lines and branches; mutants caught, all and control
     - 98.9%, 97.9%; 27 of 30, 19 of 20
     - 99.1%, 98.1%; 27 of 30, 19 of 20
     - 98.9%, 97.9%; 27 of 30, 19 of 20
     - 99.1%, 98.1%; 27 of 30, 19 of 20

Power moves by under 0.1 mW: the fix's nine cells switch only at a pass's
status word. The release runs, with the nine bench faults and the record, ran
in the clean build below.

Clean build
-----------

``make signoff`` in a clean clone of commit ``f7d8cd5``, its ``build`` a link
to an empty folder, passed all 19 steps in one piece in 8,362 s (2 hours 19
minutes), beside a CI run for part of the time:

.. code-block:: text

   signoff: PASS layout-1-0 in 144 s
   signoff: PASS layout-1-5 in 305 s
   signoff: PASS layout-1-6 in 140 s
   signoff: PASS layout-1-6-133 in 139 s
   release_checksums: 9 layouts, 0 failed
   signoff: PASS signoff-1-6 in 4713 s
   SIGNOFF PASS mce-release-1-6: 32 passed; not applicable: lock, levels
   SIGNOFF PASS mce-133-release-1-6: 32 passed; not applicable: lock, levels
   signoff: PASS stage-faults in 524 s
   signoff: PASS views-1-6 in 811 s
   signoff: PASS views-1-6-133 in 827 s
   signoff: 8362 s; failed: none

Both release runs passed their nine bench faults (``PASS faults 9 of 9``),
release 1.6's fix taken out among them, and the record (21 of 21 figures
within 2% of ``runs/signoff.csv``). The lock is not applicable in a clone,
which has no locked files beside it. An earlier clean build, of commit
``8347e9d``, rebuilt the same nine layouts to their checksums and was stopped
in its release runs, whose record had no row yet; the rows were committed
(``f7d8cd5``) and the build started again.

CI
--

``.ci/run`` in a clean clone of commit ``c64c0d6`` with an empty ``HOME``
passed its 13 steps in 13 minutes 38 s, the early-word case in 6 s among them,
beside the clean build's release runs.


Hand-off views
--------------

``make views VIEWS_VARIANT=release_1_6 VIEWS_DIR=build/mce/views_1_6`` and the
133 MHz grade's, on the main build, read each view back against the record
runs' folders (``VIEWS_SIGNOFF_release_1_6`` and ``VIEWS_SIGNOFF_release_1_6_133``
set to them), since the release runs' folders that they read by default are
written by ``make signoff``. Each corner's timing model is written in a session
of its own. Every worst slack of each mode and corner met and read back within
0.1 ps of sign-off with the block's constraints, and within 2.0 ps (120 MHz,
setup in ``func`` at the typical corner) and 2.2 ps (133 MHz, hold in ``shift``
at the fast corner) with the hand-off constraints:

.. code-block:: text

   views: sign-off mce-release-1-6 (PASS) judged .../release_1_6/6_final.def, sha256 79e8a332d4d6
   views: func   slow_1p08V_125C  setup     0.2917     0.2917     0.2917    +0.0 ps
   views: shift  fast_1p32V_m40C  hold      0.0605     0.0605     0.0605    -0.0 ps
   views: PASS every worst slack of the views is met and within 10.0 ps of sign-off
   views: sign-off mce-133-release-1-6 (PASS) judged .../release_1_6_133/6_final.def, sha256 8c87638d31cc
   views: func   slow_1p08V_125C  setup     0.2896     0.2896     0.2896    -0.0 ps
   views: shift  fast_1p32V_m40C  hold      0.0719     0.0719     0.0741    -0.0 ps
   views: PASS every worst slack of the views is met and within 10.0 ps of sign-off

