Release 1.0 of the media-cache engine
=====================================

Release 1.0 hands the media-cache engine ``mce`` to the controller's top-level
owner as one hardened block in IHP SG13G2 at 120 MHz: 3,634.08 x 926.10 um,
eight SRAM macros and about 31,000 standard cells, with its supply on
TopMetal1 and its signal pins on the north and south edges. The release is
commit ``84d4612`` of this repository. Every hand-off file below is made from
that commit by ``make views``, after ``make gds``, with nothing but the kit,
the flow and the tools that ``tools/README.rst`` lists. The later commits up to
the tag ``v1.0`` add only records and documents, and a longer time-out in the
configuration of the kit's extra DRC rules.

Hand-off files
--------------

``make views`` writes the files to ``build/mce/views/`` and reads each one back
as the chip loads it. The Integration notes of the media-cache engine say how
to load them and what each figure in them means.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - What it is
   * - ``mce.gds``
     - the layout, with both SRAM macros merged in, one top cell ``mce``
   * - ``mce.lef``
     - the abstract: outline, pins with their antenna areas, supply pins on
       TopMetal1, obstructions on Metal1 to TopMetal1
   * - ``mce_slow_1p08V_125C.lib``, ``mce_typ_1p20V_25C.lib``,
       ``mce_fast_1p32V_m40C.lib``
     - the timing models, each written in a session of its own corner
   * - ``mce.v``, ``mce_slow_1p08V_125C.spef``, ``mce_typ_1p20V_25C.spef``,
       ``mce_fast_1p32V_m40C.spef``
     - the routed netlist without fill cells, and its parasitics at each corner
   * - ``mce_func.sdc``, ``mce_shift.sdc``
     - the constraints of both modes in plain SDC, with every port budget
       counted from a named reference register, written from the routed
       database
   * - ``mce_skew_schedule.rst``, ``mce_skew_schedule.csv``
     - the skew schedule: each offset with its clock pin, the paths it serves,
       its reason, and the slack on both sides at both corners
   * - ``mce_feed_points.toml``
     - the points where the chip's TopMetal2 straps land on the block's supply
       straps, which sign-off used as the sources of its IR-drop analysis

Exit criteria
-------------

Each criterion of the requirements holds on one clean build: a clone of commit
``84d4612`` into an empty folder, built by ``make signoff`` and ``make views``
(run record Release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Criterion
     - Figure
     - Run
   * - The skew schedule matches the routed database, and every offset is
       within its limit
     - the six scheduled clock pins, each found in the routed database, at
       -0.59 to -0.69 ns at the slow corner and -0.22 to -0.29 ns at the fast
       one in both modes, within 0.2 ns of their aims (-0.60 and -0.26 ns) and
       within the limit of 1.2 ns. Insertion delay is at most 2.13 ns, and the
       skew of the other clock pins at most 0.46 ns.
     - ``make check-clocks`` in ``make signoff``, 74 checks
   * - Hold-buffer share, measured on the routed design, under 8%
     - 327 hold buffers and delay cells, 0.43% of the standard-cell area
     - ``make check-hold-share`` in ``make signoff``
   * - The 5-cycle commit bound and the sector throughput, measured by the
       testbench
     - a commit is visible to lookups 5 cycles after it is accepted, and a
       4 KiB sector leaves every 1,024 channel cycles at 100 MHz and at
       60 MHz. Over a whole 65,536-sector band the interval was 1,024 cycles,
       mean and worst.
     - the sign-off bench, and ``make bench-band`` (run record Whole-band run
       of the bench)
   * - Sign-off passes
     - SIGNOFF PASS in the release run (32 checks) and in the clean clone (31 checks), with every project check of ``make signoff`` passing
     - ``make signoff``, and ``signoff run signoff/mce.toml --release``
   * - Hand-off of GDS, abstract, timing model, constraints and skew schedule
     - every view read back: the GDS against the abstract, the abstract with
       the models, and the netlist and parasitics with the block's own and the
       hand-off constraints in both modes at every corner, port slacks within
       15 ps of each other
     - ``make views``

Sign-off
--------

The release run of the sign-off command (``signoff run signoff/mce.toml
--release``) gave SIGNOFF PASS, with 32 checks passed and the frozen and levels
checks not applicable. In ``func`` setup slack is +0.798 ns at the slow corner
and hold slack +0.049 ns at the fast one, and in ``shift`` +2.180 and
+0.050 ns. DRC, LVS, antennas and routing are clean, the static IR drop is
0.055% from the feed points, and the workload draws 47.4 mW at the typical
corner. The bench covers 99.0% of the lines and 97.8% of the branches, catches
93.3% and 95.0% of the mutants, and fails on each of the seven bench faults.
As at every release of over 10,000 cells, the command left the kit's extra DRC
rules out, and it does not check density. ``make signoff`` in the clean clone
gave SIGNOFF PASS too, and passed the timing ECO's own configuration, whose
frozen check finds logic, pins, outline, clock tree and placement unchanged
since the route before the ECO.

Open and not run
----------------

Each item below stands in the README too, with the record that gives it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - A stray word on ``fmt_rd`` late in a scan
     - A word that the formatter presents in about the last ten cycles of a
       scan is merged as band data, where the Interface of the media-cache
       engine (section Data outside a pass) says that it is dropped.
       ``make bench-stray`` offers such a word at every second cycle from 500
       to 530 cycles after the ``CLEAN`` and fails at 510. The formatter sends
       words only for a band read, so only a faulty or late formatter meets
       it. The RTL is not changed in this release.
   * - Three surviving mutants
     - 28 of 30 and 19 of 20 mutants are caught, above the bars of 85% and
       70%. The survivor in the merge's window index is caught by the
       whole-band run, outside the sign-off bench. The survivors in the reset
       block and the sequencer differ only under stimulus that the interface
       forbids or at no port, by reasoning that is not proved formally.
   * - Bench checks not seen to fail alone
     - The check of the receive path after a cancel (model case M4) and some
       lines of cases M2 and M6 were never the first check to fail on a bad
       input, since another check caught every bad copy first.
   * - Netlist runs of the whole band
     - Estimated at 9 to 12 hours on the synthesized netlist and 22 to 28
       hours on the final one, from 2 ms runs of each, and not run. The
       sign-off bench runs on both netlists.
   * - Density rules
     - The kit's density rules were not run. The block has no metal fill of
       its own, which the chip's fill step adds.
   * - Extra DRC rules
     - Run twice under their own configuration
       (``signoff/mce_extra_rules.toml``). The main deck and four of the six
       parts found no marker. The parts with the front-end rules and the
       latch-up rules ``LU.c`` and ``LU.c1`` did not end within the sign-off
       command's 180-minute time-out, so they have no verdict. The
       configuration now gives them three times as long.
   * - Scan-mode reset case of the bench
     - ``+test=reset_both`` asserts and releases both resets with
       ``scan_mode`` high, which the interface forbids. The case passes.
   * - Completion beats
     - A completion's extent beats are never split, so a commit whose
       completion meets another completion's beats waits behind them and
       counts as contended.
   * - Placement by the data flow
     - Regions that held each bank's pipeline under its macro cut the
       global-route overflow from 11 edges to 3 but lengthened the wire by
       17%, and were not kept (run record Placement by the data flow).
   * - Port slacks of the hand-off constraints
     - One reference register stands for the mean arrival at every corner, so
       port slacks differ from the block's own by up to 11.4 ps.

What the chip must provide
--------------------------

Clock balance
   You must balance ``core_clk``, ``chan_clk`` and ``scan_clk`` at the block's
   pins so that the block's registers see each clock at the chip's own mean
   arrival. The hand-off constraints count every port budget from the
   registers that stand for the mean: ``core_clk`` arrives at its registers
   1.913 ns after its pin at the slow corner and 0.760 ns at the fast one,
   ``chan_clk`` at 1.317 and 0.538 ns, and ``scan_clk`` at 1.969 and
   0.781 ns.

Supply
   The block's supply pins are TopMetal1 straps across its full height. Your
   TopMetal2 straps at y = 93, 273, 453, 633 and 813 um land on them at the
   240 points per rail of ``mce_feed_points.toml``, the sources from which
   sign-off read a static drop of 0.055%. Straps at another pitch need the
   drop judged again. Keep the kit's TopMetal2 spacing (TM2.bR) over the
   block.

Antennas
   Run your antenna check with ``mce.lef``, whose pins carry the block's gate
   and diffusion areas, and add the block's own share: the block's wire into
   ``bm_cmd_data[63]`` already reaches a cumulative ratio of 197.9 against
   the limit of 200. Put a diode beside each pin where your wire is long.

Scan and resets
   ``scan_mode`` is static and selects ``scan_clk`` at both clock roots. Hold
   it low in functional use, and never assert a reset while it is high. Each
   reset must stay low for at least 150 ns with both clocks running. After a
   reset the firmware must send ``RESUME`` before the next pass.
