Setup margin of the functional ECO
==================================

Release 1.2's functional ECO ended at +0.093 ns of setup slack in ``func`` at
the slow corner by its own timing, under the 0.2 ns margin of the section
Timing ECO margins of the Plan of the media-cache engine, and sign-off read
+0.191 ns on the same database. Release 1.3 restores the margin with a setup
repair on release 1.2's final database (``flow/release_1_3.tcl``, flow variant
``release_1_3``, ``make release-1-3``). It sizes up 12 cells that release 1.2
added and changes no cell of release 1.1.

Cause
-----

The worst paths of release 1.2 at the slow corner, from sign-off's report of
the release run (``timing/func/slow_1p08V_125C/setup.rpt``), all run through
the copy of the merge's ``take`` term that the patch inserted:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Where the time goes
   * - ``u_merge.beat_q[6]`` to ``u_merge.sectors_left_q[16]``
     - +0.191
     - the new ``take`` term, then a 17-bit borrow chain with ``take`` at its
       carry-in, then long nets with the repair's inverter pairs
   * - ``u_merge.beat_q[6]`` to ``u_merge.drop_count_q[10]``
     - +0.238
     - the same ``take`` logic, then ``rx_ready`` about 1,100 um west to the
       receive side through three inverter pairs, then the drop count's
       decrement
   * - ``bm_req_ready`` to ``u_merge.fetch_sent_q[3]``
     - +0.292
     - the port buffer's net spans 571 um, and ``eco_g640``
       (``sg13g2_nand2_1``) drives a 397 um net in 0.818 ns

The first path, by segment:

.. list-table::
   :header-rows: 1

   * - Segment
     - Cells
     - Delay (ns)
   * - ``beat_q > MID_BEAT``
     - ``eco_g22`` to ``eco_g16``, 5
     - 1.046
   * - ``fetch_extent`` and ``fetch_sent_q > fetch_extent``
     - ``eco_g34`` to ``eco_g24``, 6
     - 1.117
   * - the rest of ``take``
     - ``eco_g12``, ``eco_g11``
     - 0.237
   * - inverter pairs and a buffer of release 1.2's repair
     - 9 cells, on nets up to 192 um
     - 0.788
   * - borrow chain of ``sectors_left_q - take``
     - ``eco_g149`` to ``eco_g173``, 19
     - 3.443
   * - last bit and the enable
     - ``eco_g176``, ``eco_g175``
     - 0.384

On release 1.1's final database the same endpoint had +2.048 ns by sign-off's
extraction: ``take`` arrived at 4.42 ns and its borrow chain, with nets of 3
to 21 um, took 3.06 ns. In release 1.2, ``take`` arrives 1.39 ns later
because of the new ``fetch_taken`` term, and the copied chain is 0.38 ns slower,
since its nets are 6 to 41 um long. The patch's ``take`` gates
(``eco_g12``, ``eco_g11``) are placed at x = 2185 to 2200 um, at the centroid
of their pins across the merge, and the chain at x = 1977 to 2077 um, so
release 1.2's repair buffered those nets. The fan-out buffers that the stage put
on reused nets are on none of these paths. The farthest cell from its anchor
(64.86 um, ``u_merge.fetch_sent_q[2]``) is not on them either.

The repair of release 1.2's stage stopped for a reason of its own. In its
first round it estimated +0.276 ns, and the route of its 337 buffers gave
-0.097 ns. The second round estimated +0.210 ns and the route gave +0.093 ns.
Its two rounds were then spent, and the stage failed only below zero, so it
passed under its margin:

.. code-block:: text

   final |  0 |  75 | 337 | 0 | 1 | +0.2% | 0.276 | 0.0 | 0 | u_merge.sectors_left_q\[16\]$_DFFE_PP0P_/D
   function_eco: route2, func slow: worst setup slack -0.097 ns
   final |  0 |   9 |   0 | 0 | 0 | +0.0% | 0.210 | 0.0 | 0 | u_merge.sectors_left_q\[16\]$_DFFE_PP0P_/D
   function_eco: route3, func slow: worst setup slack +0.093 ns

The fix
-------

The stage reads release 1.2's final database (DEF ``cc272838b8ec``, which it
checks), times both modes at both corners with the functional ECO's
extraction, and repairs setup to 0.25 ns and hold to 0.07 ns. Every cell of
release 1.1's final database is dont_touch and locked, so the repair can only
size, buffer or replace the cells that release 1.2 added. Unchanged cells stay
locked while the placer legalizes the new sizes. The stage then routes the
changed nets again, repairs antennas, times a fresh extraction, and repeats
for up to three rounds while a check is under its margin. It fills the rows,
checks the route, lists every added, resized, moved and removed cell, and fails
where a cell of release 1.1 changed, where a pin goes over a limit that the
start met, or where any mode and corner ends under its setup or hold margin.

One round served. The repair sized 12 cells up: ``eco_g22``, ``eco_g33``,
``eco_g139``, ``eco_g146``, ``eco_g147``, ``eco_g148``, ``eco_g154`` and the
inverters ``rebuffer14108``, ``rebuffer14159``, ``rebuffer14206``,
``rebuffer14229`` and ``rebuffer14250``. ``eco_g22`` no longer fitted its
site and moved one row down, 1.9 um to the right.

.. code-block:: text

   release_1_3: 0 cells added, 12 resized, 1 moved, 0 removed; 27 nets routed again
   release_1_3: no design rule violation in .../release_1_3/6_1_release_1_3_drc_check.rpt
   release_1_3: PASS, wrote .../release_1_3/6_1_fill.odb in 32 s

The final DEF is ``069bec13224e`` on each of three runs.

.. list-table:: Worst slack by the stage's own timing, ns
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func`` slow
     - +0.082
     - +0.252
     - +0.229
     - +0.229
   * - ``func`` fast
     - +2.866
     - +2.866
     - +0.077
     - +0.077
   * - ``shift`` slow
     - +2.013
     - +2.013
     - +0.229
     - +0.229
   * - ``shift`` fast
     - +6.841
     - +6.841
     - +0.073
     - +0.073

The stage reads release 1.2's final database at +0.082 ns, where release
1.2's stage read +0.093 ns on its own last extraction before the final stages.

Candidates
----------

Each candidate ran as a flow variant and was judged by the stage's own timing
and by sign-off's extraction (OpenROAD's ``extract_parasitics`` with the kit's
rules, the via resistances of sign-off's parasitics script, capacitance times
1.12 at the slow corner and 0.88 at the fast one, one mode and corner a
session). That method read release 1.2's final database at +0.1907 ns, as
sign-off did. ``signoff run --only slack,electrical`` then confirmed each
result.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Cells
     - Stage setup
     - Sign-off setup
     - Sign-off hold, ``func`` and ``shift`` fast
   * - ``s13_try1``, kept as ``release_1_3``
     - setup repair on release 1.2's final database
     - 0 added, 12 resized, 1 moved
     - +0.252
     - +0.292 (``fetch_sent_q[3]``)
     - +0.065, +0.061
   * - ``s13_try2``
     - release 1.2's stage from release 1.1, with a patch from synthesis of
       the patched RTL at a 7.5 ns clock (829 patch cells)
     - 1,236 added to release 1.1
     - +0.112
     - +0.133 (``word_q[17]``)
     - +0.062, +0.057
   * - ``s13_try3``
     - release 1.2's stage and patch from release 1.1, with four repair
       rounds in place of two
     - 1,233 added to release 1.1
     - +0.208
     - +0.258 (``drop_count_q[9]``)
     - +0.065, +0.061

``s13_try2`` missed the margin: the faster synthesis moved the worst path to
``word_q[17]`` and its repairs added 364 cells. ``s13_try3`` met the margin
with the same 1,233 cells as release 1.2, since its third round only sized 7
cells, but with 0.034 ns less sign-off slack than ``release_1_3``. It also lays
the whole ECO again on release 1.1 and routes 1,890 nets, where ``release_1_3``
keeps release 1.2's signed-off layout and routes 27. ``release_1_3`` was kept.

Registering the ``take`` term in the RTL was not tried, since the layout fix
met both margins without a change to the RTL or the bench.

Sign-off
--------

``signoff run`` on ``release_1_3`` with the release's files and frozen table,
``--only frozen,slack,electrical,goals``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 114 s
           note: placement: frozen.except allows 1 changes
   PASS  electrical   19 of 19 items passed, 172 s
   PASS  slack        39 of 39 items passed, 173 s
   ERROR goals        6 of 10 items passed, 0 s
   figures: period_ns=8.333 setup_slack_ns=0.29184 hold_slack_ns=0.060577

The goals of the stage passed: cells_added 0, cells_resized 12, cells_removed
0, cells_moved 1 and nets_rerouted 25. The four that failed are the bench and
outline figures of the specification's limits, which this run did not measure.
The frozen check of the logic passed, so the netlist differs from release 1.2's
in cell sizes only.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, ``func``, slow corner
     - +0.191 ns
     - +0.292 ns
   * - hold slack, fast corner, ``func`` and ``shift``
     - +0.065 and +0.061 ns
     - +0.065 and +0.061 ns
   * - setup slack, ``shift``, slow corner
     - +2.061 ns
     - +2.061 ns
   * - standard cells
     - 39,967
     - 39,967
   * - design area by the flow's final report
     - 1,894,903 um2
     - 1,894,948 um2

The stage's own checks
----------------------

Two bad inputs were seen to fail, each with make's exit code 2:

- ``RELEASE_1_3_SETUP_MARGIN=1.0`` ran all three rounds and stopped:
  ``release_1_3: FAIL func slow setup slack 0.252035 under 1.0``.
- ``RELEASE_1_3_START_CHECKSUM=000000000000`` stopped before reading the
  database: ``release_1_3: FAIL the start DEF hashes to cc272838b8ec, not to
  release 1.2's 000000000000``.

Not run or not checked
----------------------

- The whole and release sign-off runs of release 1.3 and the project's checks
  on its final database were made afterwards, and are in the run record
  Release 1.3. The stage does not trace the scan chains, and ``make check-scan``
  shifted through all eight on its final database.
- The stage's own timing keeps the functional ECO's extraction, which reads
  this path 0.11 ns lower than sign-off and hold at the fast corner up to
  0.012 ns higher. Its margins were derived for that extraction.
- The stage's checks for antennas, design rule violations, unrouted nets, a
  changed cell of release 1.1, pins over a limit and an untimed mode were not
  seen to fail.
- The variants ``s13_try2`` and ``s13_try3`` were not taken to GDS.
- A patch made only of the change's own logic, placed beside its loads, was
  not built. ``s13_try2`` tried only its synthesis side.
