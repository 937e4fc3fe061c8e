Release 1.0
===========

Release 1.0 was built and judged from commit ``84d4612``, which holds the
timing ECO stage, the stand-alone hand-off views, the whole-band bench run and
the RTL assertions. Its layout is the routed design of the run record Timing
ECO: a rebuild from synthesis in the main build, and another in a clean clone,
both wrote a final DEF with the same checksum as that run
(``fafed554c523``). The commit that follows it records the sign-off figures
(``runs/signoff.csv``), and the later ones add only records and documents.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - Run
     - Command
     - Verdict
     - Time
   * - full sign-off of the release layout, started on commit ``5a88576``
     - ``signoff run signoff/mce.toml -j 4 --out build/signoff/eco_full``
     - SIGNOFF PASS, 30 checks
     - 45 min 35 s
   * - record of the figures that the ECO moved
     - ``signoff run signoff/mce.toml --record --only slack,placement,power -j 8``
     - 3 passed, 7 figures written
     - 5 min 41 s
   * - release run
     - ``signoff run signoff/mce.toml --release -j 6 --out build/signoff/release``
     - SIGNOFF PASS, 32 checks
     - 47 min 45 s
   * - ``make signoff`` in a clean clone of ``84d4612``
     - layout to GDS, the sign-off command, the ECO's configuration and every
       project check
     - SIGNOFF PASS, 31 checks, and 9 of 9 steps
     - 59 min 18 s, the layout 3 min 57 s
   * - ``make views`` in the same clone
     - every hand-off view, read back
     - PASS
     - 8 min 21 s
   * - ``.ci/run`` in a clean clone, with an empty ``HOME``
     - ``make ci``
     - 8 passed, 0 failed
     - 17 min 6 s, beside the release run
   * - the kit's extra DRC rules on the release layout
     - ``signoff run signoff/mce_extra_rules.toml --only drc -j 4``
     - ERROR, time-out in two parts
     - 3 h 10 min
   * - the kit's extra DRC rules on the layout before the ECO
     - the same, on the layout of commit ``ffc2f5c``
     - ERROR, time-out in two parts
     - 3 h 10 min
   * - whole-band bench run, with the two assertions
     - ``make bench-band BAND_RUN=release``
     - PASS, 65,536 sectors, interval 1,024 mean and worst, 26 window
       extents merged
     - 35 min 38 s
   * - stray word on ``fmt_rd`` late in a scan
     - ``make bench-stray``
     - FAIL, a listed miss
     - under 1 min

The first full run started before the bench's newest cases and the RTL
assertions were committed, and the bench files changed in the checkout while it
ran, so it counts as a run of the layout alone. The release run and the clean
clone judged the content of commit ``84d4612`` whole.

The release run's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2202 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2217 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 636 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mce: 32 passed; not applicable: frozen, levels

Figures
-------

The figures of the release run, in ns where not stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.798 / +2.513 / +3.169
   * - hold slack, func, slow / typical / fast
     - +0.216 / +0.130 / +0.049
   * - setup slack, shift, slow / typical / fast
     - +2.180 / +5.162 / +6.865
   * - hold slack, shift, slow / typical / fast
     - +0.247 / +0.118 / +0.050
   * - mean clock arrival of ``core_clk`` and ``chan_clk``, func, slow
     - 1.960 and 1.351
   * - port register skew, func, slow, ``core_clk`` and ``chan_clk``
     - 0.091 and 0.030
   * - clock slew at register pins, typical (ps)
     - 56
   * - static IR drop, VDD and VSS (%)
     - 0.053 and 0.055
   * - power of the workload, typical corner (mW)
     - 47.4, of which 17.0 in the macros
   * - lines and branches covered (%)
     - 99.0 (807 of 815) and 97.8 (394 of 403)
   * - mutants caught, all and control (%)
     - 93.3 and 95.0, the survivors those of the earlier runs
   * - bench faults caught
     - 7 of 7
   * - router violations, DRC markers, LVS faults, antenna violations
     - 0, 0, 0, 0
   * - die and core area (um2)
     - 3,365,521 and 3,264,888
   * - wire length (um)
     - 3,139,526

The project's checks in ``make signoff`` in the clean clone:

.. code-block:: text

   signoff: PASS layout in 237 s
   signoff: PASS signoff in 2931 s
   signoff: PASS eco in 361 s
   signoff: PASS floorplan in 6 s
   signoff: PASS equivalence-placed in 6 s
   signoff: PASS scan in 5 s
   signoff: PASS four-state in 1 s
   signoff: PASS clocks in 9 s
   signoff: PASS hold-share in 2 s
   check_clocks: PASS func slow: core_clk insertion delay from port core_clk at most 2.061 ns over 5684 pins (u_sequencer.retire_entry_q[24]$_DFFE_PP0P_/CLK), limit 2.7 ns
   check_clocks: PASS func slow: core_clk skew 0.328 ns over 5678 pins outside the schedule, mean register latency 1.965 ns, earliest u_tx_fifo.u_sram_high.u_macro/A_CLK 1.732, latest u_sequencer.retire_entry_q[24]$_DFFE_PP0P_/CLK 2.061, limit 0.6 ns
   check_clocks: PASS shift slow: scan_clk skew 0.459 ns over 6139 pins outside the schedule, mean register latency 2.017 ns, earliest u_rx_fifo.u_sram_high.u_macro/A_CLK 1.667, latest u_sequencer.retire_entry_q[24]$_DFFE_PP0P_/CLK 2.126, limit 0.6 ns
   check_clocks: 74 checks, 0 failed
   check_hold_share: PASS 327 hold buffers and delay cells, 2908 um2 of 678435 um2 in 38564 standard cells, 0.43%, limit under 8.0%

The ECO's own configuration, in the same run:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 262 s
   PASS  slack        39 of 39 items passed, 357 s
   PASS  goals        8 of 8 items passed, 0 s

``make views`` in the clean clone read every view back. Its abstract,
netlist, constraints, Liberty and feed points have the same checksums as those
of the main build. The port slacks of the hand-off constraints lay within
11.4 ps of the block's own (``func`` at the slow corner), and within 5.6 ps
at every other corner and mode:

.. code-block:: text

   views: PASS shift fast_1p32V_m40C: the hand-off constraints give the block's port slacks
   views: PASS the layout's outline, pin shapes, layers and labels match the abstract
   views: PASS the abstract and the models of slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C read back

The kit's extra DRC rules
-------------------------

The sign-off command leaves the kit's extra rules out of a release of over
10,000 cells, so they ran under their own configuration
(``signoff/mce_extra_rules.toml``), once on the layout before the ECO from the
start of the work and once on the release layout. In both runs the main deck and
four of the six parts of the extra rules finished with no marker, each in 9 to
23 minutes. The part with the front-end rules (``NW`` to ``pSD``) and the part
with the latch-up rules ``LU.c`` and ``LU.c1`` each run on one core, and had
not finished when the command's time-out of 180 minutes stopped them.

The run on the release layout:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11402 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff/extra_rules_release/drc/extra4.log
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF FAIL mce_extra_rules (not signed off): 0 passed; failed: drc

The reports of the parts that finished (the main deck's front end, back end and
wells, and extra parts 1, 2, 3 and 5) hold no item in either run.

A check that does not finish is not a pass, so the extra rules stay open. The
configuration now sets ``patience = 3``, which gives those two parts nine
hours, for a later run.

What was not run
----------------

The kit's density rules were not run, and the block has no metal fill. The
whole-band bench run was not run on a netlist. ``make views-antenna-trial`` was not repeated on
the release layout. ``make views-faults`` was, in the main build, and each of its
six bad inputs failed its check again.
