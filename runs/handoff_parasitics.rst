Hand-off parasitics
===================

The hand-off views of ``mce`` give the chip a netlist, a SPEF file and a
stand-alone SDC file for each mode at each corner. Their read-back in ``make
views`` must time the block as sign-off times the same database. On release
1.2's views it did not: the read-back read a worst setup slack of -0.203 ns in
``func`` at the slow corner, where the release sign-off run reads +0.191 ns on
the same final DEF (sha256 ``cc272838b8ec``).

This record gives the cause, the change to the views and the new read-back
check, what the views of releases 1.1 and 1.2 would have read with the new
extraction, and the views of release 1.3. Sign-off's figures here come from the
release sign-off run of release 1.2 (``mce-function-eco``, PASS), from the
sign-off run of release 1.1 (``mce-diodes``, PASS) and from a sign-off run of
release 1.3's final DEF (``mce-release-1-3-trial``), read from the
``report.json`` of each run.

Cause
-----

Two differences add up. The views' parasitics were extracted in the layout
tool, from its own routed database, and the read-back timed them with the
kit's newest standard-cell Liberty (revision 0.1.4 in
``libs.ref/sg13g2_stdcell/lib``). Sign-off extracts in OpenROAD from the final
DEF, and times with the standard-cell Liberty of the flow's platform (revision
0.1.3), which is the one the layout flow closed the block with.

The table splits the ``func`` slow-corner setup figure of release 1.2's views.
Each row reads the same netlist and the same hand-off SDC in OpenSTA, so only
the parasitics and the cell Liberty change.

.. list-table:: Worst setup slack, ``func``, slow corner, ns
   :header-rows: 1

   * - Parasitics
     - Kit's Liberty 0.1.4
     - Platform's Liberty 0.1.3
   * - layout tool's extraction (views of release 1.2)
     - -0.203
     - +0.082
   * - sign-off's ``slow_1p08V_125C.spef``
     - -0.097
     - +0.191 (sign-off: +0.1907)

The parasitics account for 0.108 ns of the 0.394 ns, the Liberty for the rest.
The worst path is the same in all four cells and at sign-off, from
``u_merge.beat_q[6]`` to ``u_merge.sectors_left_q[16]``.

Parasitics, net by net
~~~~~~~~~~~~~~~~~~~~~~

Both SPEF files hold the same 40,173 nets, so no net is left unannotated on
either side. The totals at the typical corner (the views' file before any
corner factor, sign-off's file as written):

.. list-table::
   :header-rows: 1

   * - Figure
     - Views (layout tool)
     - Sign-off (OpenROAD)
     - Views with sign-off's via resistances
   * - total capacitance
     - 562.80 pF
     - 554.75 pF
     - 562.80 pF
   * - ground capacitance
     - 225.71 pF
     - 331.22 pF
     - 225.73 pF
   * - coupling capacitance
     - 337.09 pF
     - 223.53 pF
     - 337.06 pF
   * - resistance, sum over nets
     - 2.10 MOhm
     - 8.09 MOhm
     - 8.06 MOhm
   * - net resistance, median ratio to sign-off
     - 0.178
     - 1
     - 0.996
   * - net capacitance, median ratio to sign-off (5th, 95th percentile)
     - 1.056 (0.984, 1.306)
     - 1
     - 1.056 (0.984, 1.306)

The suspects were ruled in or out as follows.

- Rules file. Both sessions read ``IHP_rcx_patterns.rules``. The platform's
  ``rcx_patterns.rules`` is a link to it. Ruled out.
- Via resistance. Ruled in for the resistance. The routed database of the
  layout tool carries the flow's estimate values (``set_layer_rc -via``): 2
  ohm on Via1 to Via4, 0.4 on TopVia1 and 0.22 on TopVia2, a tenth of the tech
  LEF's 20, 4 and 2.2, which sign-off sets before it extracts. Setting
  sign-off's values in the layout tool's session brought the resistance of each
  net to within 0.4% of sign-off's (median), and changed no capacitance.
- Capacitance and coupling. Ruled in, and a property of the layout tool's
  extractor. With the same rules and via resistances it finds 796,414
  coupling capacitors where OpenROAD finds 419,318, puts 60% of the
  capacitance into coupling where OpenROAD puts 40%, and gives 21,585 nets a
  total more than 5% away from sign-off's. Net
  ``u_merge.sectors_left_q[10]`` reads 0.00985 pF at the typical corner
  against sign-off's 0.00889, and ``u_merge.sectors_left_q[0]`` 0.01245 against
  0.01249. The gap is in the short nets: below 2 fF the layout tool reads
  16% more capacitance in sum (13,109 nets), from 5 to 10 fF 5%, and above
  50 fF the two agree within 0.3%. Giving the layout tool OpenROAD's coupling
  threshold (``-coupling_threshold 0.1``) changed no figure. Its other
  extraction options were not tuned, since OpenROAD gives sign-off's file
  exactly.
- Tool. OpenROAD, reading the final DEF with the technology, cell and macro
  LEF as sign-off does, setting the same cut resistances and running the same
  extraction, wrote a typical SPEF that is byte-equal to sign-off's apart from
  the date line.
- Corner treatment. Sign-off writes one extraction and sets the header of the
  slow and fast files to ``*C_UNIT 1.12 PF`` and ``0.88 PF``. The views
  multiply every capacitance by 1.12 and 0.88 and keep ``1 PF``. With OpenROAD's
  extraction scaled the views' way, every worst slack of both modes at all
  three corners, read with the block's own constraints, matched sign-off's to
  0.1 ps. Ruled out.

Timing session
~~~~~~~~~~~~~~

With sign-off's SPEF and the platform's Liberty, the read-back's hand-off
session gave sign-off's worst setup and hold slack in ``func`` at the slow
corner to 0.1 ps, on the same paths. The derates (5% on cell and net delays),
the clock propagation, the recovery checks (the worst setup path in ``shift``
is a recovery check from ``chan_rst_n``) and the clock reconvergence
pessimism removal are the same in both sessions. The one remaining difference
is the reference register of the hand-off SDC, which stands for sign-off's
mean clock arrival. It moves only the port paths, and is discussed under
Before and after.

Fix
---

``flow/views_parasitics.tcl`` now extracts the parasitics in OpenROAD from
the final DEF, read with the platform's technology and cell LEF and the kit's
SRAM LEF. It sets every cut layer's resistance (Cont 22, Via1 to Via4 20,
TopVia1 4, TopVia2 2.2 ohm) and extracts with ``IHP_rcx_patterns.rules``, as
sign-off does. The slow and fast files are the typical one with every
capacitance times 1.12 and 0.88, as before. The layout tool still writes the
abstract and the netlist, in ``flow/views_extract.tcl``, and both stayed byte
for byte the same (``mce.lef``, ``mce.v``).

Liberty
~~~~~~~

The block is signed off with the Liberty that sign-off reads, and every view is
made and read back with the same content. Sign-off's timing sessions read
three files at each corner:

.. list-table::
   :header-rows: 1

   * - Library
     - File that sign-off reads
   * - standard cells
     - the platform's ``sg13g2_stdcell_CORNER.lib``, revision 0.1.3
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - its own copy of the platform's file, byte-equal to the kit's file
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - the kit's file, since the platform has none

The platform's single-port SRAM file differs from the kit's copy in one line,
a ``max_capacitance`` written as the string ``"6.4e-14"`` where the kit's
reads ``0.064``. Its timing tables are the same. Sign-off corrects that value
in its copy, which is then the kit's file, so the views read the kit's two
SRAM files, as the layout flow does.

``VIEWS_LIBRARIES`` in ``flow/views.mk`` names the platform's cell library and the kit's two SRAMs, and
``flow/views_liberty.tcl`` gives each session the file of its corner, found by
process and voltage because the macros' fast view is at -55 °C. Every session
that reads Liberty reads these files: the timing models
(``flow/views_model.tcl``), the choice of reference registers
(``flow/views_sdc.tcl``), the check of the models and abstract
(``flow/views_check.tcl``) and both timing read-backs
(``flow/views_netlist.tcl``, ``flow/views_standalone.tcl``). A session fails
where a library has no file, or more than one, at its corner.

On release 1.2's final database the change left ``mce.lef``, ``mce.v``,
``mce.gds``, ``mce_feed_points.toml`` and the SPEF files as they were (the SPEF
files apart from their date line). The timing models are faster, and the
reference register of ``core_clk`` in ``mce_func.sdc`` is now
``u_bank1.update_entry_q[50]`` where it was ``u_bank1.update_entry_q[59]``.
The models read back as follows at the slow corner (ns):

.. list-table::
   :header-rows: 1

   * - Port, figure
     - Kit's Liberty 0.1.4
     - Platform's Liberty 0.1.3
   * - ``bm_cmd_valid``, setup and hold
     - -0.032, 1.452
     - -0.097, 1.414
   * - ``fmt_rd_data[0]``, setup and hold
     - -0.423, 0.793
     - -0.451, 0.769
   * - ``bm_cmd_ready``, clock to output, late and early
     - 3.731, 3.128
     - 3.701, 3.161
   * - ``fmt_wr_data[0]``, clock to output, late and early
     - 2.019, 1.956
     - 1.996, 1.983

Check
-----

Each read-back session writes its worst setup and hold path, and
``flow/views_signoff.tcl`` compares them with sign-off's figures
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in the
``report.json`` of the sign-off run named by ``VIEWS_SIGNOFF``. By default
that is the folder that the sign-off run of the variant writes:
``build/signoff/mce_release_1_3`` for release 1.3's views,
``build/signoff/mce_function_eco`` for release 1.2's and
``build/signoff/mce_diodes`` for release 1.1's. The check fails when the report
is missing or unreadable, when it did not judge the DEF that the views are made
from (the sha256 in its inputs), when a figure or a worst path is missing, when
the block-constraint session differs from sign-off by more than 10 ps, or when
either session reads a negative slack. The hand-off session is held to the
block-constraint session by the port comparison, within 15 ps.

The views of release 1.3 are the default. Those of release 1.2 were made
and checked with

.. code-block:: text

   make views VIEWS_VARIANT=function_eco VIEWS_DIR=build/mce/views_1_2 VIEWS_THREADS=2 \
       VIEWS_SIGNOFF=build/signoff/mce_function_eco_release \
       -o build/mce/flow/results/ihp-sg13g2/mce/function_eco/6_final.def \
       -o build/mce/flow/results/ihp-sg13g2/mce/function_eco/6_final.gds \
       -o build/mce/flow/results/ihp-sg13g2/mce/function_eco/6_final.odb

Before and after
----------------

Release 1.2's views, worst slack in ns. Before is the read-back of the views
as built for release 1.2 (hand-off constraints). After is ``make views`` with
the new extraction and sign-off's Liberty in every session, with the block's
own constraints and with the hand-off constraints. Sign-off is the release
sign-off run.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Before
     - After, block
     - After, hand-off
     - Sign-off
   * - ``func`` slow, setup
     - -0.2032
     - 0.1907
     - 0.1907
     - 0.1907
   * - ``func`` slow, hold
     - 0.1950
     - 0.2322
     - 0.2322
     - 0.2322
   * - ``func`` typical, setup
     - 1.8871
     - 1.9646
     - 1.9668
     - 1.9646
   * - ``func`` typical, hold
     - 0.1269
     - 0.1430
     - 0.1430
     - 0.1430
   * - ``func`` fast, setup
     - 2.7975
     - 2.8565
     - 2.8557
     - 2.8565
   * - ``func`` fast, hold
     - 0.0652
     - 0.0649
     - 0.0649
     - 0.0649
   * - ``shift`` slow, setup
     - 1.9579
     - 2.0615
     - 2.0615
     - 2.0615
   * - ``shift`` slow, hold
     - 0.1951
     - 0.2448
     - 0.2448
     - 0.2448
   * - ``shift`` typical, setup
     - 5.0486
     - 5.0964
     - 5.0964
     - 5.0964
   * - ``shift`` typical, hold
     - 0.1162
     - 0.1295
     - 0.1295
     - 0.1295
   * - ``shift`` fast, setup
     - 6.8146
     - 6.8282
     - 6.8282
     - 6.8282
   * - ``shift`` fast, hold
     - 0.0606
     - 0.0606
     - 0.0606
     - 0.0606

After the change every worst path is sign-off's own path. Before, three of the
twelve were other paths, and each of them reads more at sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Worst path before
     - Before
     - Sign-off, same endpoint
   * - ``func`` slow, hold
     - ``u_bank3.completion_q[0][99]`` to ``u_sequencer.left_q[3]/SCD``
     - 0.1950
     - 0.2447
   * - ``func`` typical, hold
     - ``u_bank0.request_entry_q[39]`` to ``u_bank1.completion_q[1][137]/SCD``
     - 0.1269
     - 0.1529
   * - ``shift`` typical, setup
     - ``chan_rst_n`` to ``u_rx_fifo.write_gray_q[3]/RESET_B`` (recovery)
     - 5.0486
     - 5.0968

Sign-off's worst paths read lower in the views before, for example
``u_fmt_port.u_read_skid.main_data_q[1]`` to the ``A_DIN[1]`` pin of
``u_rx_fifo.u_sram_high`` at 0.2243 ns against 0.2322 (``func``, slow, hold).

The hand-off constraints differ from the block's own on two port paths only,
``bm_req_ready`` to ``u_merge.fetch_sent_q[3]`` in ``func`` at the typical
(+2.2 ps) and fast (-0.8 ps) corners. The reference register of the hand-off
file (``u_bank1.update_entry_q[50]`` for ``core_clk``) stands for the mean
arrival, which sign-off takes at each corner on its own, and the port
comparison holds that within 15 ps. The new parasitics and Liberty moved the
reference registers, so ``mce_func.sdc`` and ``mce_shift.sdc`` name other
registers than release 1.2's files.

.. code-block:: text

   views: sign-off mce-function-eco (PASS) judged build/mce/flow/results/ihp-sg13g2/mce/function_eco/6_final.def, sha256 cc272838b8ec
   views: func   slow_1p08V_125C  setup     0.1907     0.1907     0.1907    -0.0 ps  setup check, u_merge.beat_q[6]$_DFFE_PP0P_/Q -> u_merge.sectors_left_q[16]$_DFFE_PP0P_/D
   views: func   typ_1p20V_25C    setup     1.9646     1.9646     1.9668    +0.0 ps  setup check, bm_req_ready -> u_merge.fetch_sent_q[3]$_DFFE_PP0P_/D
   views: shift  slow_1p08V_125C  setup     2.0615     2.0615     2.0615    +0.0 ps  recovery check, chan_rst_n -> u_rx_fifo.write_gray_q[3]$_DFF_PP0_/RESET_B
   views: PASS every worst slack of the views is met and within 10.0 ps of sign-off

``make views`` took 6 minutes 38 s on two threads, from an empty
``build/mce/views_1_2``, beside the run of release 1.3's views. ``mce.lef``,
``mce.v``, ``mce.gds`` and ``mce_feed_points.toml`` are byte-equal to release
1.2's. The SPEF files, the SDC files (reference registers) and the timing
models changed.

Earlier releases
----------------

The new extraction was run on the final database of each release, and the
read-back compared with that release's sign-off. The earlier views of release
1.2 are the files as built, read with the hand-off constraints. Those of
release 1.1 were not kept, so they were made again with release 1.2's recipe
(the layout tool's extraction and the kit's Liberty), which is also the recipe
of release 1.1, and read with the block's own constraints. The new columns
are the block-constraint session of ``make views``.

.. list-table:: Worst slack, ns (earlier views, new views, sign-off)
   :header-rows: 1

   * - Mode, corner, check
     - 1.1 earlier
     - 1.1 new
     - 1.1 sign-off
     - 1.2 earlier
     - 1.2 new
     - 1.2 sign-off
   * - ``func`` slow, setup
     - 0.6144
     - 0.7984
     - 0.7984
     - -0.2032
     - 0.1907
     - 0.1907
   * - ``func`` slow, hold
     - 0.1999
     - 0.2158
     - 0.2158
     - 0.1950
     - 0.2322
     - 0.2322
   * - ``func`` typical, setup
     - 2.4463
     - 2.5144
     - 2.5144
     - 1.8871
     - 1.9646
     - 1.9646
   * - ``func`` typical, hold
     - 0.1081
     - 0.1337
     - 0.1337
     - 0.1269
     - 0.1430
     - 0.1430
   * - ``func`` fast, setup
     - 3.1203
     - 3.1698
     - 3.1698
     - 2.7975
     - 2.8565
     - 2.8565
   * - ``func`` fast, hold
     - 0.0576
     - 0.0625
     - 0.0625
     - 0.0652
     - 0.0649
     - 0.0649
   * - ``shift`` slow, setup
     - 2.0676
     - 2.1776
     - 2.1776
     - 1.9579
     - 2.0615
     - 2.0615
   * - ``shift`` slow, hold
     - 0.2030
     - 0.2468
     - 0.2468
     - 0.1951
     - 0.2448
     - 0.2448
   * - ``shift`` typical, setup
     - 5.1095
     - 5.1609
     - 5.1609
     - 5.0486
     - 5.0964
     - 5.0964
   * - ``shift`` typical, hold
     - 0.1175
     - 0.1306
     - 0.1306
     - 0.1162
     - 0.1295
     - 0.1295
   * - ``shift`` fast, setup
     - 6.8485
     - 6.8646
     - 6.8646
     - 6.8146
     - 6.8282
     - 6.8282
   * - ``shift`` fast, hold
     - 0.0611
     - 0.0610
     - 0.0610
     - 0.0606
     - 0.0606
     - 0.0606

The earlier views of both releases were pessimistic against sign-off, most in
setup at the slow corner (0.184 ns for release 1.1, 0.394 ns for release 1.2),
and never optimistic by more than 0.3 ps. The new views of both releases give
sign-off's figures to 0.1 ps with the block's own constraints. For release 1.1
that run was

.. code-block:: text

   make views VIEWS_VARIANT=base VIEWS_DIR=build/mce/views_1_1 VIEWS_THREADS=2 \
       VIEWS_SIGNOFF=build/signoff/release_1_1 \
       -o build/mce/flow/results/ihp-sg13g2/mce/base/6_final.def -o ... -o ...

and it passed in 6 minutes 50 s on two threads.

These are worst slacks inside the block. At the ports the models and the
hand-off constraints' reference registers moved too, and the old views were
not pessimistic everywhere. The port slack files of the read-back
(``ports_handoff_*.tsv``) of release 1.2's views as built and as remade, 359
ports in ``func``, compared port by port:

.. list-table:: Port slack of release 1.2's views, old minus new (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup, most optimistic
     - Setup, most pessimistic
     - Hold, most optimistic
     - Hold, most pessimistic
   * - ``func``, slow
     - +0.046 (``scan_out[3]``)
     - -0.152
     - +0.028
     - -0.105
   * - ``func``, fast
     - +0.058
     - -0.086
     - +0.020 (``bm_req_data[46]``)
     - -0.076
   * - ``shift``, fast
     - +0.052
     - -0.099
     - +0.015 (``bm_req_data[46]``)
     - -0.078

Every port that the old views read optimistic keeps at least 2.4 ns of setup
slack at the slow corner and 0.35 ns of hold slack at the fast corner in the
new views.

Release 1.3
-----------

Release 1.3's views are the default of ``make views``, from the final database
of the flow variant ``release_1_3``. Its clean sign-off run will write
``build/signoff/mce_release_1_3``, which ``make views`` reads by default. That
run did not exist yet, so the views were checked against a sign-off run of the
same final DEF (sha256 ``069bec13224e``), copied into this build as
``build/signoff/r13_layout``. Its verdict is FAIL, on checks other than the
slack figures compared here.

.. code-block:: text

   make views VIEWS_THREADS=2 VIEWS_SIGNOFF=build/signoff/r13_layout \
       -o build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.def \
       -o build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.gds \
       -o build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.odb \
       -o build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.spef

It passed in 6 minutes 34 s on two threads, from an empty ``build/mce/views``.
Every worst path is sign-off's own path, and every block-constraint figure is
within 0.1 ps of sign-off's.

.. list-table:: Release 1.3's views, worst slack, ns
   :header-rows: 1

   * - Mode, corner, check
     - Block constraints
     - Hand-off constraints
     - Sign-off
   * - ``func`` slow, setup
     - 0.2918
     - 0.2920
     - 0.2918
   * - ``func`` slow, hold
     - 0.2322
     - 0.2322
     - 0.2322
   * - ``func`` typical, setup
     - 1.9644
     - 1.9666
     - 1.9644
   * - ``func`` typical, hold
     - 0.1430
     - 0.1430
     - 0.1430
   * - ``func`` fast, setup
     - 2.8564
     - 2.8556
     - 2.8564
   * - ``func`` fast, hold
     - 0.0649
     - 0.0649
     - 0.0649
   * - ``shift`` slow, setup
     - 2.0615
     - 2.0615
     - 2.0615
   * - ``shift`` slow, hold
     - 0.2448
     - 0.2448
     - 0.2448
   * - ``shift`` typical, setup
     - 5.0964
     - 5.0964
     - 5.0964
   * - ``shift`` typical, hold
     - 0.1295
     - 0.1295
     - 0.1295
   * - ``shift`` fast, setup
     - 6.8282
     - 6.8282
     - 6.8282
   * - ``shift`` fast, hold
     - 0.0606
     - 0.0606
     - 0.0606

.. code-block:: text

   views: sign-off mce-release-1-3-trial (FAIL) judged build/mce/flow/results/ihp-sg13g2/mce/release_1_3/6_final.def, sha256 069bec13224e
   views: func   slow_1p08V_125C  setup     0.2918     0.2918     0.2920    +0.0 ps  setup check, bm_req_ready -> u_merge.fetch_sent_q[3]$_DFFE_PP0P_/D
   views: func   fast_1p32V_m40C  hold      0.0649     0.0649     0.0649    -0.0 ps  hold check, u_merge.word_q[3]$_DFFE_PP0P_/Q -> u_tx_fifo.u_sram_high.u_macro/A_DIN[3]
   views: PASS every worst slack of the views is met and within 10.0 ps of sign-off

The abstract, the GDS outline and pins and the feed points are those of
release 1.2. The hand-off SDC names ``u_bank1.update_entry_q[50]`` for
``core_clk`` and ``u_tx_fifo.low_data_q[22]`` for ``chan_clk`` in ``func``,
and ``u_bank1.completion_q[0][66]`` for ``scan_clk`` in ``shift``.

Kit's Liberty 0.1.4, a probe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip that times the block with the kit's own cell Liberty (revision 0.1.4)
sees less margin than sign-off. To tell how much, release 1.3's final
database was timed once with sign-off's method but the kit's cell Liberty.
This is a probe, run by hand outside the repository, and no make target
repeats it. Each session read sign-off's exported database and SPEF of the
corner, sign-off's SRAM Liberty, the block's own constraints with the sign-off
helper, propagated clocks, on-chip variation, and recovery, removal and clock
gating checks, in sign-off's order. Only the cell Liberty changed. With the
platform's Liberty the same sessions gave all twelve of sign-off's figures to
0.1 ps.

.. list-table:: Release 1.3, worst slack with the kit's cell Liberty, ns
   :header-rows: 1

   * - Mode, corner, check
     - Kit's 0.1.4
     - Sign-off (0.1.3)
     - Worst path with 0.1.4
   * - ``func`` slow, setup
     - 0.0126
     - 0.2918
     - ``u_merge.beat_q[5]`` to ``u_merge.drop_count_q[9]``
   * - ``func`` slow, hold
     - 0.2087
     - 0.2322
     - ``u_bank3.completion_q[0][99]`` to ``u_sequencer.left_q[3]/SCD``
   * - ``func`` typical, setup
     - 1.8735
     - 1.9644
     - ``bm_req_ready`` to ``u_merge.fetch_sent_q[3]``
   * - ``func`` typical, hold
     - 0.1188
     - 0.1430
     - ``u_merge.word_q[3]`` to ``u_tx_fifo.u_sram_high`` pin ``A_DIN[3]``
   * - ``func`` fast, setup
     - 2.7832
     - 2.8564
     - ``bm_req_ready`` to ``u_merge.fetch_sent_q[3]``
   * - ``func`` fast, hold
     - 0.0445
     - 0.0649
     - ``u_merge.word_q[3]`` to ``u_tx_fifo.u_sram_high`` pin ``A_DIN[3]``
   * - ``shift`` slow, setup
     - 2.0091
     - 2.0615
     - ``chan_rst_n`` to ``u_rx_fifo.write_gray_q[3]/RESET_B`` (recovery)
   * - ``shift`` slow, hold
     - 0.1956
     - 0.2448
     - ``u_tx_fifo.read_gray_q[8]`` to ``u_tx_fifo.u_read_pointer_sync.stage1_q[8]``
   * - ``shift`` typical, setup
     - 5.0592
     - 5.0964
     - ``chan_rst_n`` to ``u_rx_fifo.write_gray_q[4]/RESET_B`` (recovery)
   * - ``shift`` typical, hold
     - 0.0913
     - 0.1295
     - ``u_tx_fifo.read_gray_q[8]`` to ``u_tx_fifo.u_read_pointer_sync.stage1_q[8]``
   * - ``shift`` fast, setup
     - 6.8013
     - 6.8282
     - ``chan_rst_n`` to ``u_rx_fifo.write_gray_q[4]/RESET_B`` (recovery)
   * - ``shift`` fast, hold
     - 0.0292
     - 0.0606
     - ``u_tx_fifo.read_gray_q[1]`` to ``u_tx_fifo.u_read_pointer_sync.stage1_q[1]``

No endpoint misses. The least margin is in setup at the slow corner in
``func``, 0.013 ns, on a path inside the merge unit that sign-off reads at
more than its worst 0.292 ns, and in hold at the fast corner, 0.045 ns in
``func`` and 0.029 ns in ``shift``. On release 1.2's final database the
read-back with the kit's cell Liberty and sign-off's SPEF had read -0.097 ns
setup in ``func`` at the slow corner, and 0.037 and 0.029 ns hold at the fast
corner in ``func`` and ``shift``.

.. code-block:: text

   Startpoint: u_merge.beat_q[5]$_DFFE_PP0P_
   Endpoint: u_merge.drop_count_q[9]$_DFFE_PP0P_
                9.8703   data arrival time
     -0.2500   10.0315   clock uncertainty
      0.2196   10.2510   clock reconvergence pessimism
     -0.3681    9.8829   library setup time
                0.0126   slack (MET)

Failure runs
------------

The new check was run once on release 1.2's views as built, copied to
``build/mce/views_1_2_check``, with the make target of the check and ``-o``
on every view so that only the read-back ran. It failed on eight of the
twelve figures:

.. code-block:: text

   views: FAIL func slow_1p08V_125C: worst setup slack 0.0822 ns with the views, 0.1907 ns at sign-off, -108.5 ps apart
   views: FAIL func fast_1p32V_m40C: worst hold slack 0.0773 ns with the views, 0.0649 ns at sign-off, 12.3 ps apart
   views: FAIL shift slow_1p08V_125C: worst setup slack 2.0094 ns with the views, 2.0615 ns at sign-off, -52.1 ps apart
   views: FAIL shift fast_1p32V_m40C: worst hold slack 0.0872 ns with the views, 0.0606 ns at sign-off, 26.6 ps apart
   views: FAIL 8 of the comparisons with sign-off failed, tolerance 10.0 ps

That run read the platform's Liberty, so its figures are not the -0.203 ns
of the release 1.2 read-back. Repeating it in ``make views-faults`` would take
a second extraction in the layout tool and twelve timing sessions, so the
failure cases added there are cheaper. ``tests/cases/handoff_views.py`` writes
two bad copies of sign-off's report, and ``flow/views_signoff.tcl`` failed on
both:

.. code-block:: text

   views: FAIL func slow_1p08V_125C: worst setup slack 0.1907 ns with the views, 0.2017 ns at sign-off, -11.0 ps apart
   views: FAIL shift fast_1p32V_m40C: sign-off's report has no figure hold_slack_shift_fast_1p32V_m40C_ns

A case for the Liberty was added: ``liberty_missing`` looks for the two-port
SRAM's Liberty in the platform, which has none, and the hand-off session
stopped before it read the netlist:

.. code-block:: text

   views: FAIL 0 Liberty files of RM_IHPSG13_2P_512x32_c2_bm_bist at slow_1p08V_125C:

``make views-faults`` passed on the views of release 1.2 (40 s) and of release
1.3 (41 s) with the final scripts, every case failing as it should. By hand, outside ``make views-faults``, the check also failed on a missing
report (the default folder, which this build does not have), on a report that
judged another database (release 1.1's with release 1.2's views) and on a
truncated report.

Open points
-----------

- The block is closed to the platform's cell Liberty, revision 0.1.3. With
  the kit's revision 0.1.4 release 1.3 keeps only 0.013 ns of setup margin in
  ``func`` at the slow corner, against the 0.2 ns that release 1.3 restores at
  sign-off. The chip must time the block with 0.1.3.
- Synthesis, the equivalence check and the project's own checks still read the
  kit's Liberty. They are not hand-off views and were left as they are.
- Release 1.3's views were checked against a trial sign-off run of the same
  DEF, whose verdict is FAIL on other checks, because the clean run's folder
  ``build/signoff/mce_release_1_3`` did not exist yet.
- The views need a sign-off run of the same database first. ``make views``
  fails until ``make signoff`` has written its folder, or ``VIEWS_SIGNOFF``
  names another run of the same database.
- Only ``setup_slack`` and ``hold_slack`` of each mode and corner are compared.
  Sign-off's other timing checks (slew, capacitance, pulse width) were not
  compared with the views.
- The reproduction of release 1.1's earlier views used release 1.2's recipe
  and scripts, not a checkout of release 1.1.
- The layout tool's extraction was not tuned to sign-off's, and the cause of
  its larger capacitance on short nets was not traced further.
