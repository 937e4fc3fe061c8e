Antenna diodes at the inputs
============================

Release 1.0 handed the chip an abstract on which 107 of the 151 signal inputs
had no diffusion area, since their nets had no diode inside the block. The
chip's antenna check (OpenROAD's ``check_antennas``) reads only a pin's gate
and diffusion areas, so it held those inputs to a cumulative ratio of 200 for
the chip's wire alone, while the block's own wire already reached up to 197.9
of it (``bm_cmd_data[63]``). By the abstract's figures a chip wire of minimum
width into ``bm_cmd_data[63]`` could then be 1.9 um long and stay within the
rule in the merged layout, and a 1,000 um trial wire failed the chip's check
on each of the six such inputs tried.

Fix
---

A new stage, ``flow/input_diodes.tcl`` (log ``5_5_diodes.log``), runs on the
timing ECO's database ``5_4_eco.odb``, which is release 1.0's routed design. It
writes ``5_4_eco.def`` as the start of its own sign-off configuration
(``signoff/mce_diodes.toml``), extracts and times both modes at both corners,
and takes the fill out. It then puts the kit's diode ``sg13g2_antennanp`` on
every signal input whose net has none, on the free sites nearest the pin,
repairs hold against the margin that the section Diode stage margins of the
Plan of the media-cache engine derives (0.07 ns), and legalizes the new cells
with every start cell locked. It destroys the wires of the changed nets,
routes them again, checks antennas, fills, checks the routing and times both
modes again on a fresh extraction. Its database goes on as the flow's
``5_route.odb``, so the final stages, the GDS and the views are made from it.

The 44 inputs with a diode keep it. That diode stands beside the input's gate,
170 to 850 um from the pin, where the block's antenna repair put it, and it
protects that gate from the chip's wire as well.

The stage placed 85 diodes in the row nearest their pin and 22 in the next
row, 13.1 to 19.3 um from the pin's centre (median 15.5 um), and legalization
moved none of them:

.. code-block:: text

   diodes: 151 signal inputs, 44 with a diode on their net, 107 without
   diodes: input_diode_0 on bm_cmd_data[10], in row ROW_238_3 at (1747.68, 910.98) um, 13.59 um from the pin
   diodes: input_diode_61 on chan_clk, in row ROW_0_3 at (1681.44, 11.34) um, 13.59 um from the pin
   diodes: input_diode_63 on core_clk, in row ROW_238_3 at (1798.08, 910.98) um, 14.07 um from the pin
   diodes: input_diode_99 on scan_clk, in row ROW_238_3 at (1799.52, 910.98) um, 15.51 um from the pin
   diodes: the farthest diode stands 19.29 um from its pin
   diodes: 107 diodes and 19 other cells inserted, 0 resized, 0 removed, 145 nets to route again
   diodes: no antenna violation after 0 rounds of repair
   diodes: no design rule violation in .../reports/ihp-sg13g2/mce/base/5_5_diodes_drc_check.rpt
   diodes: func  fast   hold   +0.051   +0.077  met
   diodes: shift fast   hold   +0.053   +0.073  met
   diodes: PASS, wrote .../results/ihp-sg13g2/mce/base/5_5_diodes.odb

The 19 other cells are hold buffers (``sg13g2_buf_1``) for the 18 ends that
the stage read under 0.07 ns at the fast corner, among them inputs of the
crossing macros, a scan data input in ``shift`` and ``fmt_wr_data`` outputs. The first run of the stage took 34 s
under make.

A first run at a hold margin of 0.06 ns added 13 hold buffers and ended at
+0.063 ns by the stage's timing, but sign-off read +0.049 ns, under the goal of
0.05 ns, at ``A_DIN[9]`` of ``u_tx_fifo.u_sram_high``. Sign-off read that end
0.014 ns lower than the stage, and nearby ends up to 0.019 ns lower, so the
margin was raised to 0.07 ns. The comparison is in the section Diode stage
margins of the Plan of the media-cache engine.

Before and after
----------------

Sign-off figures, before from the release run of release 1.0
(``build/signoff/release``), after from the whole run of the stage's
configuration with ``--record`` (``build/signoff/diodes_record``):

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, ``func``, slow
     - +0.798 ns
     - +0.798 ns
   * - hold slack, ``func``, fast
     - +0.049 ns
     - +0.063 ns
   * - setup slack, ``shift``, slow
     - +2.180 ns
     - +2.178 ns
   * - hold slack, ``shift``, fast
     - +0.050 ns
     - +0.061 ns
   * - placed cells, fill left out
     - 38,608
     - 38,734
   * - standard-cell area
     - 678,675 um2
     - 679,395 um2
   * - wire length
     - 3,139,526 um
     - 3,140,056 um
   * - power of the workload, typical corner
     - 47.43 mW
     - 47.43 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.053% and 0.055%
     - 0.053% and 0.055%

The worst hold slack is now in ``shift`` at the fast corner (+0.061 ns), where
the stage read +0.073 ns.

The stage's own timing of the same runs:

.. list-table:: Diode stage slack (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``, slow
     - +0.799
     - +0.799
     - +0.218
     - +0.218
   * - ``func``, fast
     - +3.189
     - +3.190
     - +0.051
     - +0.077
   * - ``shift``, slow
     - +2.126
     - +2.123
     - +0.179
     - +0.237
   * - ``shift``, fast
     - +6.876
     - +6.875
     - +0.053
     - +0.073

Antenna figures of the hand-off abstract, before from the release 1.0 views and
after from ``make views`` on the new final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - inputs with a diffusion area in ``mce.lef``
     - 44 of 151
     - 151 of 151
   * - limit that the chip's check applies at ``bm_cmd_data[63]``
     - 200
     - 40,308
   * - block's own ratio at ``bm_cmd_data[63]`` (``ANTENNAMAXAREACAR``)
     - 197.9
     - 18.9
   * - longest chip wire of minimum width into every input, by the abstract
     - 1.9 um (``bm_cmd_data[63]``)
     - 21,724 um (``bm_fetch_tdata[4]``)
   * - 1,000 um trial wires that the chip's check passes
     - 0 of 6
     - 6 of 6

The release 1.0 figure of the fourth row was worked out by hand from its
abstract, since ``scripts/chip_wires.py`` stops on an input without a
diffusion area. The trial, ``make views-antenna-trial`` on each abstract
(``VIEWS_TRIAL_LEF`` for release 1.0's):

.. code-block:: text

   views: pin                layer     length        ratio      limit  result
   views: bm_cmd_data[20]    Metal2   1000 um      1106.81     200.00  violated
   views: core_clk           Metal2   1000 um       275.71     200.00  violated
   views: FAIL 6 of 6 trial wires violate the antenna rule

   views: bm_cmd_data[20]    Metal2   1000 um      1106.81   40308.00  pass
   views: core_clk           Metal2   1000 um       275.71   40308.00  pass
   views: PASS every trial wire of 1000 um meets the antenna rule at its pin

The read-back of ``make views`` on the release 1.0 abstract, run by hand with
``VIEWS_LEF``, fails as it should:

.. code-block:: text

   views: FAIL 107 inputs of mce.lef have no diffusion area: bm_cmd_data[10], bm_cmd_data[17], bm_cmd_data[18], bm_cmd_data[19], bm_cmd_data[20], bm_cmd_data[22]

Sign-off lines
--------------

The whole run of the stage's configuration with ``--record``, ``signoff run
signoff/mce_diodes.toml -j 4 --record --out build/signoff/diodes_record``, in
35 min 50 s:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 364 s
   PASS  antenna      1 of 1 items passed, 732 s
   PASS  routing      6 of 6 items passed, 1025 s
   PASS  slack        39 of 39 items passed, 1224 s
   PASS  drc          3 of 3 items passed, 1761 s
   PASS  lvs          11 of 11 items passed, 1836 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mce-diodes: 31 passed; not applicable: levels, faults, record

The frozen items logic, pins, pin order, outline, clock tree and placement each
had 0 changes, with cells_added 19, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 153, which is the 145 nets that the stage
routed again and 8 that the router moved beside them. The sign-off command counts the hold
buffers but not the diodes, which it takes as cells without logic, as it takes
fill and tap cells. Its goals passed: cells_added 19 against at most 19,
cells_removed and cells_moved 0, and hold_slack_ns 0.061 against at least
0.05.

The release run, ``signoff run signoff/mce_diodes.toml --release -j 4 --out
build/signoff/release_1_1``, on commit ``687a452``, whose build inputs are
those of the release commit, in 42 min 55 s:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 305 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       7 of 7 items passed, 497 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mce-diodes: 33 passed; not applicable: levels

The block's own configuration then failed its record check in a clean build,
on ``excepted_endpoints`` (12,382 against the 12,374 of release 1.0), since its
rows in ``runs/signoff.csv`` were still those of release 1.0. ``signoff run
signoff/mce.toml --record --only slack,placement,power,routing,constrained,exceptions``
wrote the seven figures that had moved, in 9 min 41 s.

``make signoff`` in a clean clone of commit ``93ecd0e``, with an empty build
folder, in 79 min:

.. code-block:: text

   signoff: PASS layout in 187 s
   SIGNOFF PASS mce: 31 passed; not applicable: frozen, levels, faults
   signoff: PASS signoff in 2060 s
   signoff: PASS eco in 281 s
   SIGNOFF PASS mce-diodes: 32 passed; not applicable: levels, faults
   signoff: PASS diodes in 2177 s
   signoff: 4739 s; failed: none
   11 passed, 0 failed

The clean build wrote ``5_4_eco.odb`` with the checksum of release 1.0's
(``54b46c2ef4a7``), so the flow still builds release 1.0's routed database, and
a final DEF with the checksum of the main build's (``cd0cfeb3a7d8``). A first
clean clone, of commit ``8217010``, was stopped after its block configuration
failed the record check, described above. The second clone was then brought to
commit ``bd70dc9``, the release commit, which changes only the skew schedule's
page, a hand-off view that no sign-off check reads, and ``make views`` ran in
it.

Project checks
--------------

Each ran in ``make signoff`` of the clean clone, on the final database of
release 1.1. The figures before are those of release 1.0's clean build.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - ``make check-clocks`` with ``6_final.spef``
     - 74 checks passed
     - 74 checks passed; insertion at most 2.065 ns in ``func`` and 2.130 ns
       in ``shift``, skew outside the schedule 0.328 and 0.459 ns
   * - ``make check-hold-share``
     - 327 cells, 0.43%
     - 346 cells, 0.45%, of 678,573 um2 in 38,583 standard cells
   * - ``make check-scan`` on ``6_final.odb``
     - 8 chains shift
     - 8 chains shift, 0 bits wrong
   * - ``make equivalence-placed`` on ``6_final.odb``
     - run on ``3_place.odb`` only
     - equivalent, with the 151 diodes, which drive nothing, left out of the
       comparison
   * - ``make schedule-report``
     - six offsets, slacks on both sides
     - the same within 0.01 ns, with the parasitics of the release run
   * - ``make check-four-state``, ``make place-check``
     - pass
     - pass
   * - ``make views``
     - pass, 8 min 21 s
     - pass. In the main build a whole run took 8 min 34 s. In the clean
       clone a first run was stopped to take the changed skew schedule
       page, and the second passed in 5 min 42 s, with the same abstract
       byte for byte

The layout picture ``runs/mce_layout.png`` was drawn again from the final DEF
with ``make layout-image``.

Failure runs
------------

The stage was run twice on bad settings, outside the flow's targets, and
failed both times:

.. code-block:: text

   make .../5_5_diodes.odb DIODE_ROW_REACH=2
   diodes: FAIL no free place within 2 um of the rows for bm_cmd_data[10]
   make .../5_5_diodes.odb DIODE_HOLD_MARGIN=-0.01
   diodes: FAIL the hold margin must be a time of at least 0 ns, not '-0.01'

Not run or not seen
-------------------

- The stage's antenna repair did not run, since the check after routing found
  no violation, so that part of the stage has not been exercised.
- The stage's failures on a moved start cell, an unrouted net, a design rule
  violation, an input left without a diode and a slack under zero were not
  seen, since no run gave them a bad input.
- The stage and sign-off were compared at nine hold ends, not at every end.
- The kit's extra DRC rules ran again on this layout, under
  ``signoff/mce_extra_rules.toml`` with three times the time-out. The main
  deck's parts ended in about 30 minutes with no marker in their report
  files, and the part with the extra rules
  had run for 4 hours 29 minutes when this record was written, with no
  verdict.
- The kit's density rules were not run, as in release 1.0.
