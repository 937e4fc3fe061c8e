Timing ECO
==========

The flow now has a timing ECO stage after detailed routing (``flow/eco.tcl``,
log ``5_4_eco.log``). It ran on a copy of the signed-off build of the record
First full sign-off, with the netlist ``09b12c3691d6fca1`` and the constraints
of that record, and nothing before detailed routing was made again.

Cause and fix
-------------

The flow repairs hold once, after the clock tree, on placement parasitics and
with a margin of 0.1 ns. What the route then did to the shortest paths was
left as it fell. Sign-off read the signed-off route with +0.031 ns of hold at the
fast corner in ``func``, and the views' read-back with +0.014 ns, at address
and data inputs of the crossing macros.

The stage reads ``5_3_fillcell.odb`` and writes ``5_3_fillcell.def`` as the
start of the ECO's own sign-off configuration (``signoff/mce_eco.toml``). It
extracts the route with the platform's extraction rules, scales the capacitance
to each corner as the views do, and times ``func`` and ``shift`` at the slow and
fast corners in one session. It then takes the fill out, repairs setup and hold
against the margins that the section Timing ECO margins of the Plan of the
media-cache engine derives (0.2 ns and 0.05 ns), and legalizes the new and
resized cells with every other cell locked. It destroys the wires of each net
whose pins changed, routes those nets again through the incremental global route
and the router, places the fill again, checks the route and times both modes on
a fresh extraction. It writes ``5_4_eco.odb``, which becomes the flow's
``5_route.odb``, so the final stages, the GDS and the views are made from it. It
fails on an unrouted net, an antenna or design rule violation, a cell that moved
without a change, a mode and corner with no timed path, or any slack under zero.

Three ends were under the hold margin at the fast corner in ``func``. The repair
put one hold cell before each, and the router routed six nets again:

.. code-block:: text

   eco: inserted hold13931 (sg13g2_dlygate4sd1_1)
   eco: inserted hold13932 (sg13g2_buf_1)
   eco: inserted hold13933 (sg13g2_buf_1)
   eco: 3 cells inserted, 0 resized, 0 removed, 6 nets to route again
   eco: no design rule violation in .../reports/ihp-sg13g2/mce/base/5_4_eco_drc_check.rpt
   eco: func  fast   hold   +0.021   +0.051  met
   eco: PASS, wrote .../results/ihp-sg13g2/mce/base/5_4_eco.odb

The three ends were ``A_DIN[28]`` and ``A_ADDR[0]`` of ``u_rx_fifo.u_sram_high``
and ``B_ADDR[5]`` of ``u_tx_fifo.u_sram_low`` (+0.02, +0.04 and +0.04 ns). Setup
had 0.8 ns at the slow corner, over its margin, so setup repair changed nothing.

The first run of the stage let the hold repair pad the ends that met the margin
narrowly too, which took 173 buffers and 11 resized cells for the same three
ends and raised the worst hold to +0.100 ns. That is far more than the three
misses need, and every cell of it is routed on a signed-off layout, so the
repair now pads only the ends under the margin. The option and both repair
tables are in the section Timing ECO of the Layout log excerpts.

Before and after
----------------

Sign-off slack, before from ``build/signoff/full2`` of the record First full
sign-off, after from ``signoff run signoff/mce.toml -j 4 --only
slack,electrical,parasitics,clocks --out build/signoff/eco_timing``:

.. list-table:: Sign-off slack (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``, slow
     - +0.798
     - +0.798
     - +0.148
     - +0.216
   * - ``func``, fast
     - +3.169
     - +3.169
     - +0.031
     - +0.049
   * - ``shift``, slow
     - +2.180
     - +2.180
     - +0.247
     - +0.247
   * - ``shift``, fast
     - +6.865
     - +6.865
     - +0.050
     - +0.050

The stage's own timing, from the same run:

.. list-table:: ECO stage slack (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``, slow
     - +0.799
     - +0.799
     - +0.146
     - +0.218
   * - ``func``, fast
     - +3.189
     - +3.189
     - +0.021
     - +0.051
   * - ``shift``, slow
     - +2.126
     - +2.126
     - +0.179
     - +0.179
   * - ``shift``, fast
     - +6.876
     - +6.876
     - +0.053
     - +0.053

``shift`` at the fast corner was not repaired, since the stage read it at
+0.053 ns, over the margin. Sign-off reads it at +0.050 ns, the 0.003 ns of the
section Timing ECO margins. The hold at the fast corner in ``func`` ended at
+0.051 ns both in the repair's estimate and after the route and a fresh
extraction, so the ECO's own wires cost none of the margin.

Sign-off lines
--------------

Timing on the final layout, ``build/signoff/eco_timing``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 255 s
   PASS  slack        39 of 39 items passed, 256 s
   PASS  clocks       13 of 13 items passed, 407 s
   figures: period_ns=8.333 setup_slack_ns=0.79846 hold_slack_ns=0.048564

The ECO's own configuration, as ``signoff run signoff/mce_eco.toml -j 4 --only
frozen,slack,goals --out build/signoff/eco_frozen``, so that its goals had the
hold figure to judge:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 152 s
   PASS  slack        39 of 39 items passed, 226 s
   ERROR goals        3 of 7 items passed, 0 s

The frozen items logic, pins, outline, clock tree and placement each had 0
changes, with the figures cells_added 3, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 7. The router moved one net beside the six that
the stage routed again. The three goals of the ECO passed (cells_removed and
cells_moved 0, hold_slack_ns 0.048564 against at least 0.035). The four goals
of the specification's limits failed as unmeasured, since the bench and
placement checks were not in the run. An earlier run of the frozen check alone
failed on an exception for the fill cells, which matched no change because the
placement check does not compare fill, and the exception was taken out.

Routing and antennas, ``signoff run signoff/mce.toml -j 4 --only routing,antenna
--out build/signoff/eco_routing``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 82 s
   PASS  routing      6 of 6 items passed, 282 s

The rest of the layout checks, ``signoff run signoff/mce.toml -j 4 --only
placement,macros,grid,drc,lvs --out build/signoff/eco_layout``:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 52 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  macros       11 of 11 items passed, 130 s
   PASS  drc          3 of 3 items passed, 1258 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 1676 s

Project checks
--------------

On ``6_final.odb`` after the ECO, each with ``-o`` on ``5_3_fillcell.odb`` as
the last section says. The figures before are those of the last run of the
record Hold repair in shift, and for the views those of ``make views`` on the
signed-off build:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``make check-clocks`` with ``6_final.spef``
     - 74 checks passed
     - 74 checks passed
   * - scheduled offsets, slow corner (ns)
     - -0.59 to -0.69
     - -0.59 to -0.69
   * - skew outside the schedule, ``shift``, slow (ns)
     - 0.459
     - 0.459
   * - largest insertion delay (ns)
     - 2.13 (``shift``, slow)
     - 2.13 (``shift``, slow)
   * - ``make check-hold-share``
     - 324 cells, 2,879 um2, 0.42%
     - 327 cells, 2,908 um2, 0.43%
   * - views' read-back, ``func``, fast, worst hold (ns)
     - +0.014
     - +0.035
   * - views' read-back, ``func``, slow, worst setup and hold (ns)
     - +0.614 and +0.132
     - +0.614 and +0.200

``make schedule-report``, once with the flow's extraction and once with
``SCHEDULE_SPEF_DIR`` at the parasitics of ``build/signoff/eco_timing``, gave
the offsets of the Skew schedule of the media-cache engine to within 0.01 ns.
Of its slacks, only the write hold at the fast corner moved by more than 0.01
ns: 0.03 to 0.07 ns at ``u_rx_fifo.u_sram_high.u_macro/A_CLK`` and 0.05 to
0.09 ns at ``u_tx_fifo.u_sram_low.u_macro/B_CLK``, the two macros that took the
hold cells.

``make check-scan SCAN_DATABASE=.../6_final.odb`` shifted the pattern through
all eight chains with no wrong bit. ``make equivalence-placed
PLACED_DATABASE=.../6_final.odb`` proved the final netlist, with ``scan_en`` at
0 and the scan outputs taken off, equal to the RTL. The checker left out the
340,433 fill cells and let off 44 cells that only load a net. Neither check is
in the record Hold repair in shift, so they have no figure before.

After the ECO the views read hold at +0.035 ns where the stage reads +0.051 ns,
0.016 ns lower, a little more than the 0.014 ns of the start database that the
margin was derived from.

The stage's own checks
----------------------

Three of the stage's checks were seen to fail on a bad input, each run with
``make flow-run RUN_SCRIPT=$PWD/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco`` and the
ECO settings on the command line:

- A hold margin of -0.05 ns (``ECO_HOLD_MARGIN=-0.05``) stopped the stage at
  once, with make's exit code 2:
  ``eco: FAIL the hold margin must be a time of at least 0 ns, not '-0.05'``.
- ``tests/cases/eco_blocked_route.tcl``, applied to a copy of
  ``5_3_fillcell.odb`` and run with ``FLOW_WORK=build/checks/eco_blocked``,
  blocks Metal2 to Metal5 round the first macro input under the margin. The
  stage placed the same three cells, and then stopped, exit code 2:
  ``eco: FAIL 330 design rule violations after routing`` and
  ``eco: FAIL design rule violations; wrote .../5_4_eco_failed.odb``.
- The functional constraints with ``core_clk`` at 6.8 ns (a copy made by
  ``sed 's/-period 8.333/-period 6.8/'`` in ``build/checks/eco_slow_clock``,
  given as ``FUNC_SDC_FILE``) left setup under zero after the repair, exit code 2:
  ``eco: func  slow   setup  -0.734   -0.186  FAIL``.
- ``tests/cases/eco_unrouted_net.tcl`` takes the wires and guides off one net
  (``u_merge.abort_done_q``). The stage stopped at its first extraction, which
  refuses an open net, with exit code 2, before any repair. The stage's own
  check for unrouted nets after routing was therefore not seen to fire.

Run times
---------

On four threads the stage took 55 s, and the final stages and the GDS 40 s. The
stage, the final stages and the GDS together took 75 to 91 s on three later
runs, after changes to the script that kept its steps, and each gave the same
``5_4_eco.odb`` and ``6_final.def`` byte for byte. ``make views`` took 138 s,
and 178 s again on the last database. Sign-off took 410 s for slack, electrical,
parasitics and clocks, 229 s for frozen, slack and goals, 284 s for routing and
antenna, and 1,680 s for placement, macros, grid, DRC and LVS.

Not run or not checked
----------------------

- No whole sign-off run was made on the ECO layout. Of its checks, IR drop,
  power, sign-off's equivalence and RTL comparison, gate-level simulation,
  crossings, structure, sdc, constrained, exceptions and corners were not run on
  it. The project's own equivalence check of the final netlist passed (above).
  As at the signed-off layout, the kit's extra DRC rules and density rules were
  not run, and the macros were checked at their pins only.
- ``runs/signoff.csv`` still holds the figures of the signed-off layout. The
  hold figure moved from 0.031 to 0.049 ns, so the record check of a whole
  sign-off run will fail until the file is written again with ``--record``.
- The tables of the Skew schedule of the media-cache engine and the README's
  targets still show the layout before the ECO.
- The stage times the slow and fast corners only, and the margins rest on the
  worst slack of each mode and corner, not on a comparison endpoint by endpoint.
- The stage's checks for unrouted nets, antenna violations, an unreadable
  design rule report, a moved cell and a mode and corner with no timed path
  were not seen to fire.
- The copied build's input stamp holds the text of ``flow/config.mk`` from
  before the outline was frozen (commit ``29184ee``), and the checkout's files
  are newer than the copy. A plain ``make final gds`` would therefore have
  started the layout again from the netlist, so every make call of this record
  had ``-o build/mce/flow/results/ihp-sg13g2/mce/base/5_3_fillcell.odb``, and
  only the ECO, the final stages, the GDS and the views ran.
