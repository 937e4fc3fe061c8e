Power recovery of release 1.7
=============================

Release 1.7 is a new build of the 120 MHz grade's base layers from release 1.6's
patched RTL with 14 more clock gates (``eco/1_7/rtl.patch``), in release 1.3's
floorplan. This record gives the runs that built and judged it, in order, with
the ones that were not kept. The figures of the kept runs come from the
scripts of commit ``e7404de``, whose clean build rebuilt them.

Order of work
-------------

The breakdown of release 1.6 was measured first, then the plan section Power
recovery of release 1.7 of the Plan of the media-cache engine was written and
reviewed (rows P1 to P7 of the design review), and only then the RTL patch and
the layout. Two parts slipped. The breakdown script was finished while the plan
was written, from figures that the plan had already read in sign-off's own
power table of release 1.6, and its tables agree with them. The make rules of
release 1.7's sources, the sign-off configuration and the gated equivalence job
were written while the review ran, and changed no RTL and no flow stage.

Measure
-------

``make power-breakdown-1-6`` and ``make power-breakdown-1-6-133`` split
release 1.6's power on the activity and parasitics of its sign-off runs with
``--record``. Their totals read 48.29 and 50.85 mW against sign-off's 48.40
and 50.96 mW (-0.23% and -0.22%). The difference is the kit's SRAM Liberty,
whose read-data arcs keep the timer from taking the activity of 896 pins; with
those arcs made combinational, as sign-off's own copy of the Liberty has them,
a trial outside the repository read every group to 0.000 mW of sign-off's.
``make power-breakdown-fault`` runs the breakdown without an activity file,
which fails (``power-breakdown: FAIL cannot read input ...activity.tcl``).

.. list-table:: Release 1.6 at 120 MHz by group, typical corner, with leakage at the slow corner too (``make power-breakdown-1-6``)
   :header-rows: 1

   * - Group
     - Power (mW)
     - Leakage, typical (uW)
     - Leakage, slow (uW)
   * - clock network: tree buffers, clock gates, clock muxes
     - 7.843
     - 0.5
     - 2.4
   * - registers
     - 19.783
     - 4.3
     - 19.3
   * - combinational logic
     - 3.688
     - 3.9
     - 15.8
   * - SRAM macros: ``u_bank0`` to ``u_bank3``
     - 0.309, 0.324, 0.426, 0.328
     - 0.4 each
     - 2.6 each
   * - SRAM macros: ``u_rx_fifo`` high and low, ``u_tx_fifo`` high and low
     - 3.899, 3.899, 3.896, 3.896
     - 0.3 each
     - 1.9 each
   * - leakage, in the lines above
     - 0.012
     - 11.6
     - 55.6
   * - total
     - 48.292
     - 11.6
     - 55.591

The unit table and the load share come from the same run. Of the 6,156 logic
registers, 2,864 (46.5%) sit behind one of the five gates; the sort window's
1,540 load in 0.00% of the cycles and take 10.6 mW with their share of the tree.

Plan and review
---------------

The plan section weighed gates on the ungated registers of the sort window,
the sequencer, the ingress and the FIFOs' read sides, SRAM accesses, idle
buses, the clock tree and sizing recovery, and took 13 gates with an estimated
saving of 12.7 mW. The review of it against concrete cases found seven faults,
rows P1 to P7. Row P2 split the sequencer's scan gate in two, so that a mutant
of either enable term shows at every slot, and the plan has 14 gates. Row P3
made the gated equivalence a proof that must pass in full.

RTL
---

``eco/1_7/rtl.patch`` adds the 14 gates behind the project's wrapper, with
``scan_en`` on each test enable, and moves the registers that load in every
cycle (``scan_start_q``, ``scan_valid_q``, ``insert_valid_q``, ``beyond_q``,
``scan_done_q``, ``retire_valid_q``, ``retire_sent_q``, ``scan_slot_q``) to
processes of their own on the free clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make release-1-7-synth``
     - 31,096 cells, 1,866 buffers, 6,156 registers, 19 clock gates, 527,492
       um2 (release 1.6's synthesis: 31,620 cells, 532,759 um2)
   * - ``make release-1-7-equivalence``
     - ``Verdict: EQUIVALENT (exit 0)``, the netlist against release 1.7's RTL
   * - ``make release-1-7-gated-equivalence``
     - ``Verdict: EQUIVALENT (exit 0)``, the netlist against release 1.6's
       patched RTL with each library clock gate as an enable, ``scan_en`` and
       ``scan_mode`` at 0, no point left open
   * - ``make release-1-7-gated-fault``
     - the pass gate without its ``crc_fail_valid`` term: ``Verdict:
       INCONCLUSIVE (exit 2)``, so the proof fails, but with no counterexample.
       The difference shows only after a reset's 512-cycle sweep and a pass,
       deeper than the checker's search; a trial that named the reset ran out
       of its budget after 1,283 s with the same verdict
   * - ``make release-1-7-bench``
     - 16 of 16 runs passed on the locked bench: commit visibility 5 cycles,
       sector interval 1,024 cycles at 100 and 60 MHz
   * - ``make release-1-7-coverage``
     - lines 99.1%, branches 98.2%, mutants 27 of 30 and 19 of 20 caught; the
       survivors are release 1.5's four, and the one mutant drawn in the new
       logic (a gate's test enable held at 0) was proved equivalent

Layout
------

Each attempt ran the whole flow of ``make release-1-7-base`` (about ten
minutes to the final database) and the spare stage of ``make release-1-7``
(two and a half minutes), and was judged at placement and global route before
it went on. The power at those stages is the plan's estimate, since sign-off's
activity needs the final netlist; each kept layout was then measured by
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Attempt
     - What it showed
     - What changed after it
   * - L1
     - Placement: setup +0.74 ns by ideal clocks, 1 gcell edge over. Tree:
       ``core_clk`` mean 2.016 ns, spread 0.300 ns. Global route: setup
       +1.15 ns, hold +0.10 ns. After the ECO and diode stages, on sign-off's
       extraction: setup +0.394 ns, hold +0.080 ns ``func`` and +0.070 ns
       ``shift``. The project's checks failed twice: chain 5 ended on
       ``u_bank2.read_entry_q[24]``, which holds the macro's unknown read
       data, so ``scan_out[5]`` was unknown in the four-state run, and shift
       skew read 0.623 ns against 0.6 ns, from a chain-side macro clock 0.43
       ns under the mean to the sort window's registers 0.19 ns over it, with
       the trees left 0.10 ns apart in shift.
     - The scan stitch keeps the 384 flops on macro data pins off the chain
       ends, and the scan clock's balance may size its halfway repeater
       (``SCAN_CLOCK_REPEATERS``, set for release 1.7 only). Releases 1.0 and
       1.4 rebuilt to the same placement and tree databases in trial variants
       (``3_1_place_gp_skip_io`` and ``4_1_cts`` sha1 unchanged). Sign-off's
       record run on L1 was stopped.
   * - L2
     - Placement: setup +0.84 ns, 1 edge over. Tree: mean 1.787 ns, spread
       0.161 ns, the trees +0.015 ns apart in shift with a ``buf_1`` beside
       the mux. Global route: setup +1.29 ns, hold +0.10 ns. ECO and diodes:
       setup +0.840 ns, hold +0.071 ns ``func`` and +0.076 ns ``shift``, 134
       diodes and 9 hold cells. The spare stage placed 2,322 cells and kept
       every figure. Every project check passed but the schedule, whose
       bank 0 pin landed at -0.803 ns against -0.6 +- 0.2 ns.
     - The schedule's offsets were derived again on this layout
       (``flow/skew_schedule_1_7.csv``). Built again under the kept variant
       names, the base DEF (``56bc1e5850dd``) and the final DEF
       (``5a9bf2c2f456``) came out byte for byte the same. Kept.

Sign-off
--------

``signoff run signoff/mce_release_1_7.toml -j 4 --record``, folder
``build/signoff/mce_release_1_7_record``, on the main build with the kept
layout, took 61 minutes beside the project's checks and a CI run:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 734 s
   PASS  slack        39 of 39 items passed, 890 s
   PASS  power        4 of 4 items passed, 2067 s
   PASS  ir           2 of 2 items passed, 2854 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mce-release-1-7: 31 passed; not applicable: levels, faults, record

The frozen check found release 1.6's pins, pin order and outline unchanged.
The goals held ``power_mw`` at 33.49 against 40.0, setup at +0.840 ns against
0.2 and hold at +0.071 ns against 0.05. The gate-level runs of the synthesized
and the final netlist passed every bench run from three random starts and from
all ones, the 5-cycle commit bound and the 1,024-cycle interval among them.
Against release 1.3's final DEF, the macros' places and orientations and the
power grid's special nets are the same, line for line.

Release 1.7 beside release 1.6
------------------------------

Power figures are sign-off's (the runs with ``--record`` of
``signoff/mce_release_1_6.toml`` and ``signoff/mce_release_1_7.toml``), slow
leakage the breakdown's (``make power-breakdown-1-6``, ``make
power-breakdown-1-7``), clock figures the project's clock check, the rest
sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6, 120 MHz
     - Release 1.7, 120 MHz
   * - ``power_mw``, the workload at the typical corner
     - 48.40 mW
     - 33.49 mW (-30.8%)
   * - clock network
     - 7.84 mW
     - 4.48 mW
   * - registers
     - 19.88 mW
     - 9.17 mW
   * - combinational logic
     - 3.69 mW
     - 2.84 mW
   * - SRAM macros
     - 16.99 mW
     - 16.99 mW
   * - leakage, typical
     - 11.6 uW
     - 11.6 uW
   * - leakage, slow corner
     - 55.591 uW
     - 55.676 uW, 0.085 uW over
   * - setup, ``func``, slow corner
     - +0.292 ns
     - +0.840 ns
   * - hold, fast corner, ``func`` and ``shift``
     - +0.066 and +0.061 ns
     - +0.071 and +0.074 ns
   * - cell area, fill left out
     - 722,599 um2
     - 716,429 um2
   * - cells, fill left out
     - 42,289
     - 41,284
   * - clock gates
     - 5
     - 19
   * - registers behind a clock gate
     - 2,864 of 6,156 (46.5%)
     - 5,100 of 6,156 (82.9%)
   * - hold buffers and delay cells
     - 0.49% of the cell area
     - 0.65%
   * - insertion delay, ``func`` and ``shift``, slow corner
     - 2.161 and 2.219 ns
     - 1.871 and 2.018 ns
   * - skew outside the schedule, ``func`` and ``shift``
     - 0.422 and 0.556 ns
     - 0.258 and 0.411 ns

.. list-table:: By unit, typical corner (mW), with each unit's registers behind a gate
   :header-rows: 1

   * - Unit
     - Release 1.6
     - Release 1.7
     - Gated, 1.6 and 1.7
   * - sort window, ``u_sequencer.u_window``
     - 10.611
     - 0.010
     - 0% and 100%
   * - sequencer, the window aside
     - 3.503
     - 1.469
     - 0% and 62.6%
   * - ingress
     - 3.708
     - 3.041
     - 0.2% and 28.4%
   * - receive FIFO, macros in
     - 10.203
     - 9.973
     - 0% and 50.6%
   * - transmit FIFO, macros in
     - 10.014
     - 9.585
     - 0% and 50.6%
   * - merge, its CRC register in
     - 3.997
     - 2.894
     - 100% both
   * - map banks 0 to 3
     - 0.990, 0.737, 1.023, 0.802
     - 0.857, 0.833, 0.968, 0.806
     - 97.6% both
   * - formatter port
     - 1.403
     - 1.494
     - 0% both
   * - synchronizers
     - 0.599
     - 0.753
     - 0% both
   * - resets and clock muxes
     - 0.085
     - 0.092
     -

The saving is 14.9 mW against the plan's estimate of 12.6 mW. The sort window
alone saved 10.6 mW, against 9.0 mW estimated, since its registers' share of
the tree went with them. The merge and the banks also read less, by about 1.1
and 0.1 mW, without a change of their own: their share of the new tree's
upper levels is smaller, and the wires are 5% shorter. The formatter port and
the synchronizers read a little more, on the new tree's leaves. No saving rests
on an idle part of the workload: it runs three passes back to back with commit
traffic.

Slow-corner leakage is 0.085 uW (0.15%) over release 1.6's, against the
plan's bound of no rise. The clock network leaks 0.6 uW more (1,137 cells
against 1,042: the 14 gates and the buffers of their branches), the registers
0.1 uW more, and the logic 0.6 uW less. ``make power-breakdown-1-7`` fails on
it (``slow-corner leakage 55.676 uW is over the bound of 55.591 uW``), and it
is open. Without the spares the base layout leaks 54.358 uW, so closing it
takes 0.086 uW out of the base. A leakage recovery by sizing, which the plan
weighed and did not take, was tried once outside the repository: the timing
ECO with ``repair_timing -recover_power 100`` and 0.3 ns of setup kept, in a
variant of its own. The ECO's own check stopped it, since the recovery moved a
cell that it did not change (``eco: FAIL _36668_ moved``), and it was not
pursued; the layout would have to be built and signed off again.

Project checks
--------------

``make release-1-7-checks`` passed every step on the kept layout: the places
written again, the floorplan check (starting utilization 53.01%, macros,
pins, layers, 2,322 spares on their places, every register and logic cell
within reach of a spare of each kind, worst 201.8 um in the channels), placed
equivalence, scan shift through eight chains of 815, 814 (six) and 457 flops,
the four-state run, the clock check against ``flow/skew_schedule_1_7.csv``,
the hold share (0.65%, 0.62% with the spares) and the schedule report.
``make release-1-7-gate-report`` read the 14 new gates' enables at setup
+3.29 ns or more at the slow corner and hold +0.377 ns or more at the fast one,
and each gate's clock 0.49 to 0.93 ns ahead of its registers.

Views
-----

``make views VIEWS_VARIANT=release_1_7 VIEWS_DIR=build/mce/views_1_7`` with
``VIEWS_SIGNOFF_release_1_7=build/signoff/mce_release_1_7_record`` built
release 1.7's views in 17 minutes, each corner's timing model in a session of
its own, and read them back. Every worst slack of each mode and corner lies
within 0.1 ps of sign-off with the block's constraints and within 2.6 ps with
the hand-off constraints (``func`` fast setup, +3.1698 against +3.1672 ns),
the port slacks of the block's and the hand-off constraints within 2.6 ps of
each other, and every signal input has an antenna diode on its net (151 of
151). Its first run stopped at the last copy check, since
``doc/skew_schedule.rst`` had changed after the views copied it; the second
run copied it again and passed.

CI
--

``.ci/run`` in a clean clone of commit ``fa4dac2``, with an empty ``HOME``,
passed 18 steps in 19 minutes 52 s, release 1.7's bench, early-word case,
synthesis with both proofs, placement and placed equivalence among them.

Clean build
-----------

A clean clone of commit ``5d052bc`` stopped ``make signoff`` at its
``layout-1-7`` step, since the spare stage found no base variant; commit
``e7404de`` builds the base first. A clean clone of ``e7404de``, with an empty
build folder, then rebuilt the eleven layouts of releases 1.0 to 1.7 to their
recorded checksums in 53 minutes, release 1.7's two among them
(``56bc1e5850dd`` and ``5a9bf2c2f456``, as the main build's), and both
proofs passed. Its release runs, side by side in 96 minutes, gave:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 1904 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mce-release-1-7: 32 passed; not applicable: lock, levels
   SIGNOFF PASS mce-133-release-1-6: 32 passed; not applicable: lock, levels

Release 1.6's nine bench faults, planted under release 1.7's patches, each
failed their run. Then both grades' project checks, the early-word case, the
gated proof's failure run (``INCONCLUSIVE``, as on the main build), the power
breakdown's failure run, both grades' views and the views' failure runs
passed. ``make signoff`` ran all 21 steps in one piece in 3 hours 9 minutes
(11,314 s) and ended with one step failed, ``power``, on the open leakage
item:

.. code-block:: text

   power-breakdown: FAIL slow-corner leakage 55.676 uW is over the bound of 55.591 uW
   signoff: 11314 s; failed: power
   20 passed, 1 failed

