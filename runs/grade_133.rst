133 MHz grade
=============

The 133 MHz grade (release 1.4) is release 1.3's RTL synthesized at 7.5 ns and
laid out again in release 1.3's footprint, as the flow variant ``grade_133``.
This record gives the runs that built and judged it, in order, with the ones
that were not kept.

Budgets
-------

Before synthesis, release 1.3's final layout was timed at 7.5 ns with the
parasitics of its sign-off run and sign-off's Liberty (Plan of the media-cache
engine, section 133 MHz grade budgets). Every bank loop and both receive reads
stayed positive, and 34 endpoints failed, 32 of them in the merge and the worst
at -0.541 ns from ``bm_req_ready`` into ``u_merge.fetch_sent_q[3]``. A review
of that section against concrete paths found the port budgets short of the
reference register's derate (0.197 ns at the slow corner), three schedules for
the macro clocks, and an RTL fallback that the grade's premise excluded. Rows
G1 to G3 of the design review give the fixes.

Synthesis at 7.5 ns
-------------------

``make grade-133-synth`` reads release 1.3's patched RTL with
``constraints/mce_133_func.sdc`` and the platform's cell Liberty (revision
0.1.3), which sign-off reads. The 120 MHz grade's synthesis read the kit's
revision 0.1.4 at 8.333 ns. ``make grade-133-equivalence`` proves the netlist
equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz (release 1.2's patched synthesis)
     - 133 MHz
   * - standard cells
     - 31,399
     - 31,113
   * - buffers
     - 2,702
     - 1,955
   * - registers
     - 6,155
     - 6,155
   * - cell area
     - 532,623 um2
     - 527,388 um2
   * - worst slack by ideal clocks and fan-out wires
     - -0.823 ns
     - -1.214 ns
   * - starting utilization in the frozen outline
     - 53.2%
     - 53.0%

The worst path of the synthesis runs from the receive FIFO's synchronized write
pointer through its Gray decode, an 11-stage XOR chain, into
``u_merge.drop_count_q[10]``. Placement's repair closed it, so the RTL was not
changed.

Placement
---------

Each attempt is timed by ideal clocks with placement parasitics at the slow
corner, with a trial global route for the overflow (``make
grade-133-place-report``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - WNS (ns)
     - TNS (ns)
     - Overflow (gcell edges)
     - Kept
   * - P1, pins by the pin placer in release 1.3's channels
     - +0.01
     - 0.00
     - 9
     - no, pins moved
   * - P2, pins fixed as release 1.3's final DEF has them
     - +0.01
     - 0.00
     - 8
     - yes

In both the worst paths are the receive macros' reads into their data
registers, which the early ``B_CLK`` of the schedule relieves by about 0.6 ns.
The write half of the loop keeps +2.84 ns and the read half +0.15 ns before
the schedule. The overflow lies on Metal5 above the centre, where every edge
still has free tracks.

P1 reached a routed layout (below) and failed the sign-off command's frozen
check, with 257 pins and 185 places in the pin order changed against release
1.3. The pin placer had ordered the pins of each channel by the new placement.
P2 fixes every signal pin at its layer, place and size from
``flow/pins_release_1_3.tcl``, which ``scripts/pin_places.tcl`` writes from
release 1.3's final DEF, and ``make grade-133-pins`` fails where that file
differs from the DEF, as it did on a copy with one pin moved. The pin stage
stops where the file does not place every signal port, as it did on a copy
short of one pin (``FLW-0125 ... places 360 pins, not the 361 signal
ports``).

Clock tree and schedule
-----------------------

The first tree of P1 stopped the flow with ``No tap of the tree suits
u_rx_fifo.u_sram_high.u_macro/B_CLK``. The grade's tree is about 0.2 ns faster
than release 1.3's (mean register arrival 1.70 against 1.88 ns), so taps early
enough for a 0.6 ns offset lie only on its top levels. With the buffer 30 um
under the macro, banks 1 and 3 hung on the clock mux's output and bank 0 on the
first level, each by a wire of 600 to 850 um, and the tree slowed by up to 1
ns, so the last macro found no tap.

.. code-block:: text

   Skew schedule: u_bank1.u_sram.u_macro/A_CLK on _00559_ by sg13g2_buf_8, +0.000 ns from its aim of 1.096 ns
   Skew schedule: u_bank3.u_sram.u_macro/A_CLK on _00559_ by sg13g2_buf_1, +1.070 ns from its aim of 1.046 ns
   Skew schedule: _00559_ arrives at 1.523 ns, 3 loads, 726 um away
   [ERROR FLW-0151] No tap of the tree suits u_rx_fifo.u_sram_high.u_macro/B_CLK, aimed at 1.096 ns.

Under ``SRAM_CLOCK_BUFFER_AT_TAP`` the grade now puts each macro clock buffer
beside its tap's driver, so the tap's net takes only the buffer's input, and
leaves out the clock mux's output as a tap, since even the buffers' inputs on
it delayed every register by 0.35 ns. The six offsets then landed within 0.15
ns of their aims at the tree. Release 1.0's database rebuilds unchanged,
because the setting is off in the 120 MHz grade.

Route
-----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Global route overflow (gcell edges)
     - Router violations
     - Setup before the ECO (ns)
     - Setup after the ECO and diodes (ns)
     - Hold, fast (ns)
     - Kept
   * - P1
     - 8, all with free tracks
     - 0
     - +0.440
     - +0.441
     - +0.074
     - no, pins moved
   * - P2, ECO margin 0.2 ns
     - 14, all with free tracks
     - 0
     - -0.171
     - +0.223
     - +0.071
     - no, replaced by the next
   * - P2, ECO margin 0.3 ns
     - 14, all with free tracks
     - 0
     - -0.171
     - +0.309
     - +0.072
     - yes

The post-route stages time with sign-off's extraction (``ECO_EXTRACTION =
signoff``), so the slacks in this table are read on the parasitics that sign-off
extracts. With fixed pins the worst path before the ECO ran from
``u_bank0.read_entry_q[54]`` through the commit's compare logic into
``u_ingress.u_completion_skid.spare_data_q[17]``, about 1.5 mm from bank 0 to
the centre. Its register output drove 0.166 pF at a slew of 1.04 ns and a NAND
gate 0.093 pF at 1.67 ns. At its 0.2 ns margin the timing ECO sized up three
cells and stopped at +0.223 ns, so little above sign-off's goal that the grade's
ECO now repairs to 0.3 ns.
At 0.3 ns the ECO sized up six cells of that path and its neighbours, routed
13 nets again and read +0.301 ns, and the diode stage, which keeps the same
setup margin, put a diode on the 143 inputs that had none, added 11 hold cells
and read +0.309 ns.

.. code-block:: text

   eco: func  slow   setup  -0.171   +0.301  met
   eco: func  fast   hold   +0.069   +0.069  met
   diodes: 143 diodes and 11 other cells inserted, 0 resized, 0 removed, 165 nets to route again
   diodes: func  slow   setup  +0.301   +0.309  met
   diodes: shift fast   hold   +0.058   +0.072  met

Sign-off
--------

``signoff run signoff/mce_133.toml -j 4 --record``, folder
``build/signoff/mce_133``, on the main build with the layout of commit
``7d4b506`` (final DEF ``4a06ca3e49b6``), took 44 minutes 46 s beside other
runs:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 256 s
   PASS  slack        39 of 39 items passed, 1270 s
   PASS  clocks       13 of 13 items passed, 1528 s
   PASS  lvs          11 of 11 items passed, 1825 s
   PASS  ir           2 of 2 items passed, 2166 s
   PASS  gatesim      24 of 24 items passed, 2472 s
   PASS  mutants      2 of 2 items passed, 2671 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mce-133: 31 passed; not applicable: levels, faults, record

The frozen check found release 1.3's pins, pin order and outline unchanged.
The bench and the gate-level runs of both netlists ran with ``core_clk`` at
7.5 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 120 MHz
     - Release 1.4, 133 MHz
   * - setup slack, ``func``, slow corner
     - +0.292 ns
     - +0.309 ns, ``u_bank0.completion_count_q[0]`` to
       ``u_ingress.u_completion_skid.spare_data_q[32]``
   * - hold slack, fast corner, ``func`` and ``shift``
     - +0.065 and +0.061 ns
     - +0.072 and +0.072 ns
   * - setup slack, ``shift``, slow corner
     - +2.061 ns
     - +3.942 ns
   * - sector interval at 100 and 60 MHz, commit visibility
     - 1,024, 1,024, 5
     - 1,024, 1,024, 5
   * - coverage, lines and branches
     - 98.9% and 97.9%
     - 98.9% and 97.9%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - power of the workload, typical corner
     - 48.4 mW
     - 50.9 mW
   * - static IR drop, VDD and VSS
     - 0.064% and 0.056%
     - 0.068% and 0.074%
   * - standard cells and their area, fill left out
     - 39,967, 691,940 um2
     - 38,909, 682,699 um2

Release run
-----------

``signoff run signoff/mce_133.toml -j 4 --release``, folder
``build/signoff/mce_133_release``, at commit ``f5286c3`` with the same layout,
took 68 minutes 46 s beside two other sign-off runs:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 706 s
   PASS  slack        39 of 39 items passed, 2284 s
   PASS  gatesim      24 of 24 items passed, 2884 s
   PASS  mutants      2 of 2 items passed, 3102 s
   PASS  faults       8 of 8 items passed, 1010 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mce-133: 33 passed; not applicable: levels

The lock check found the grade's limits and the locked bench equal to their
locked copies. The eight bench faults of release 1.3, planted in the grade's
copy of the sources, each failed the bench run it names at 7.5 ns, and the
record check found the whole run's 19 figures again.

Project checks
--------------

``make grade-133-checks`` passed its six steps on the grade's final database.
The floorplan check gave 53.01% starting utilization and found the macros,
keep-outs, pins, layers, scan chains and supplies as planned. Placed
equivalence proved the final netlist equal to the RTL. The scan shift passed
all eight chains (seven of 814 flops and one of 457), and the four-state run
found no unknown control output after reset. ``make check-clocks`` passed its
74 checks with the grade's schedule, insertion delay at most 1.867 ns in
``func`` and 1.938 ns in ``shift``, and skew outside the schedule 0.273 and
0.345 ns at the slow corner, with the six offsets from -0.54 to -0.70 ns. The
hold share is 0.52%, 325 cells.

``make views VIEWS_VARIANT=grade_133 VIEWS_DIR=build/mce/views_133`` wrote
and read back every view. Its worst slacks lie within 0.1 ps of sign-off's
with the block's constraints and within 2.4 ps with the hand-off constraints,
and ``make views-faults`` on the grade saw each of its checks fail on a bad
copy.

``make grade-133-band`` cleaned a whole 65,536-sector band with ``core_clk``
at 7.5 ns in 30 minutes: 1,024 channel cycles a sector, mean and worst, and a
commit visibility of 5 cycles.


Clean builds
------------

Two clean clones, with ``build/`` a fresh folder beside each, judged the
grade and the releases under it.

- ``make signoff`` in a clean clone of commit ``261e207``, the commit that
  added the grade's limits and no other change, passed all 28 of its steps in
  2 hours 49 minutes and gave SIGNOFF PASS in the configurations of releases
  1.0 (30 checks), 1.1 (31), 1.2 (31) and 1.3 (31). Release 1.0's
  ``5_4_eco.odb`` (``54b46c2ef4a7``) and the final DEF of release 1.1
  (``cd0cfeb3a7d8``), 1.2 (``cc272838b8ec``) and 1.3 (``069bec13224e``) have
  their recorded checksums.
- A clean clone of commit ``0455ad9``, which holds every script of the grade,
  rebuilt releases 1.0 to 1.3 and the grade to GDS with ``make gds
  function-eco release-1-3 grade-133`` in 13 minutes 47 s. The four release
  databases have the same recorded checksums, so the grade's changes to the
  shared scripts leave releases 1.0 to 1.3 as they were, and the grade's
  final DEF (``4a06ca3e49b6``) equals the main build's. ``make signoff-133``
  there then passed its six steps in 54 minutes: the pins against release
  1.3's DEF, the layout, the equivalence check, SIGNOFF PASS of
  ``signoff/mce_133.toml`` (31 checks), the schedule report and the project's
  checks. ``make views VIEWS_VARIANT=grade_133`` there wrote and read back
  every view in 7 minutes 44 s. Its ``mce.lef``, ``mce.v``, timing models and
  constraints are byte-equal to the main build's, its SPEF equal but for the
  date line, and its GDS equal by KLayout's layout comparison, with other
  dates in its records.

``.ci/run`` in a clean clone of commit ``7d4b506`` with an empty ``HOME``
passed its 12 steps in 11 minutes 40 s, and in a clean clone of commit
``8140f62`` in 16 minutes 20 s, beside a sign-off run and the views. The grade's synthesis and equivalence
took 14 s, its placement 27 s and its early sign-off 55 s.

Kit's Liberty 0.1.4, a probe
----------------------------

The grade is closed to the platform's cell Liberty, revision 0.1.3, which
sign-off reads. To tell what a chip that times it with the kit's own cell
Liberty (revision 0.1.4) sees, the grade's final database was timed once more,
by hand outside the repository, in sessions of one mode and corner each that
read sign-off's exported database, the corner's SPEF of the sign-off run,
sign-off's SRAM Liberty and the block's own constraints, with propagated
clocks, on-chip variation, and recovery, removal and clock gating checks, in
sign-off's order. With the platform's Liberty the same sessions gave all twelve
of sign-off's figures to 0.1 ps. Then only the cell Liberty changed. This is a
report, not a gate.

.. list-table:: Release 1.4, worst slack with the kit's cell Liberty, ns
   :header-rows: 1

   * - Mode, corner, check
     - Kit's 0.1.4
     - Sign-off (0.1.3)
     - Worst path with 0.1.4
   * - ``func`` slow, setup
     - -0.0311
     - 0.3092
     - ``u_merge.word_q[8]`` to ``u_merge.crc_q[14]``
   * - ``func`` slow, hold
     - 0.1748
     - 0.2109
     - ``u_merge.word_q[9]`` to ``u_tx_fifo.u_sram_low`` pin ``A_DIN[9]``
   * - ``func`` typical, setup
     - 1.7733
     - 1.8574
     - ``bm_cpl_ready`` to ``u_ingress.u_completion_skid.main_data_q[4]``
   * - ``func`` typical, hold
     - 0.0992
     - 0.1417
     - ``scan_in[3]`` to ``u_bank1.read_entry_q[29]/SCD``
   * - ``func`` fast, setup
     - 2.3577
     - 2.4198
     - ``bm_cpl_ready`` to ``u_ingress.u_completion_skid.main_data_q[4]``
   * - ``func`` fast, hold
     - 0.0452
     - 0.0716
     - ``scan_in[3]`` to ``u_bank1.read_entry_q[29]/SCD``
   * - ``shift`` slow, setup
     - 3.8973
     - 3.9424
     - ``core_rst_n`` to ``u_bank2.request_entry_q[12]`` (recovery)
   * - ``shift`` slow, hold
     - 0.1878
     - 0.2454
     - ``scan_in[3]`` to ``u_bank1.read_entry_q[29]/SCD``
   * - ``shift`` typical, setup
     - 6.2613
     - 6.2930
     - ``core_rst_n`` to ``u_bank2.request_entry_q[12]`` (recovery)
   * - ``shift`` typical, hold
     - 0.0863
     - 0.1346
     - ``scan_in[3]`` to ``u_bank1.read_entry_q[29]/SCD``
   * - ``shift`` fast, setup
     - 7.6221
     - 7.6456
     - ``core_rst_n`` to ``u_bank2.request_entry_q[12]`` (recovery)
   * - ``shift`` fast, hold
     - 0.0371
     - 0.0718
     - ``scan_in[3]`` to ``u_bank1.read_entry_q[29]/SCD``

With the kit's revision the grade misses setup in ``func`` at the slow corner
by 0.031 ns, on the merge's CRC update, and a second path of that report
misses by 0.009 ns. How many endpoints fail was not counted. Hold stays met,
with 0.045 and 0.037 ns at the fast corner in ``func`` and ``shift``, under the
stages' margin of 0.05 ns. Release 1.3 read +0.013 ns of setup in the same
probe at 8.333 ns. The slower cells of revision 0.1.4 take 0.34 ns off the
worst setup slack, more than the grade's margin at 0.1.3.
