Releases of the media-cache engine
==================================

The media-cache engine ``mce`` is handed to the controller's top-level owner as
one hardened block in IHP SG13G2: 3,634.08 x 926.10 um, eight SRAM macros and
about 31,000 standard cells, with its supply on TopMetal1 and its signal pins
on the north and south edges. It comes in two grades with one footprint.
Release 1.3 is the 120 MHz grade and release 1.4 the 133 MHz grade, release
1.5 adds spare cells to both, and release 1.6 fixes a data hazard of the band
read on those spares, in the metal layers alone. Releases 1.2, 1.1 and 1.0 stay
described below by their own commits.

Release 1.6 of the media-cache engine, a metal-only fix in both grades
----------------------------------------------------------------------

Release 1.6 makes a pass whose band read was taken one word early fail instead
of retiring its extents. A word that the formatter sends in the 50 ns after a
``BAND_READ`` can be taken as the first band word. Release 1.5 then rewrote
the band one word late and, if the last band word was 0, completed the pass
with status 0 and retired its extents, so the host's data in that band was
lost without an error. Release 1.6 completes such a pass with the new
``CLEAN`` status 5, band read out of step, and retires nothing; the firmware
runs the pass again. Every other outcome stays release 1.5's, but for a channel
reset in the 100 ns after a status word, which may now also give status 5 with
nothing retired (Interface of the media-cache engine, sections Data outside a
pass and Resets, abort and cancel).

Release 1.6 at 120 MHz is release 1.5's 120 MHz layout with the fix, and
release 1.6 at 133 MHz is release 1.5's 133 MHz layout with it. Only the metal
layers and the netlist change: every cell, spare or not, keeps its master and
place, fill included, and the pins, their order, the outline, the grid, the
feed points, the ports and every budget stay as they were. The layouts come
from the scripts of commit ``f7d8cd5``, and their sign-off configurations are
``signoff/mce_release_1_6.toml`` and ``signoff/mce_133_release_1_6.toml``,
with each grade's locked limits. The RTL and bench changes are the patches
``eco/1_6/rtl.patch`` and ``eco/1_6/tb.patch``.

The fix takes nine spares of each grade, in three groups: an XOR of the
transmit FIFO's pointer tops beside its write side, a flag and its logic
beside the merge's status register, and the status bit beside the completion
mux. The Integration notes of the media-cache engine, section Metal-only fix of
release 1.6, name them and the spares that remain, and the Plan of the
media-cache engine, section Metal-only fix of release 1.6, gives the check,
the cases that it catches and those that it cannot.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz, release 1.5 to 1.6
     - 133 MHz, release 1.5 to 1.6
   * - spares taken, and left
     - 9, 2,313
     - 9, 2,313
   * - cells added, removed, moved or resized
     - 0
     - 0
   * - nets rerouted, new nets among them, against the ceiling
     - 25 of 48
     - 27 of 54
   * - setup slack, ``func``, slow corner (sign-off)
     - +0.292 ns, as release 1.5
     - +0.290 ns, from +0.298 ns
   * - hold slack, fast corner (sign-off)
     - +0.066 ns in ``func`` and +0.061 ns in ``shift``
     - +0.072 ns in both modes, as release 1.5
   * - power of the workload, typical corner
     - 48.4 mW, as release 1.5
     - 51.0 mW, from 50.9 mW
   * - static IR drop, VDD and VSS
     - 0.064% and 0.056%, as release 1.5
     - 0.068% and 0.074%, as release 1.5
   * - final DEF
     - ``79e8a332d4d6``
     - ``8c87638d31cc``

The views change in their netlist and GDS. ``mce.v`` carries the fix's nine
new nets, so the chip's LVS must take release 1.6's netlist with its GDS. The
LEF, the timing models and the constraints keep release 1.5's pins and
budgets, and the fix reaches no port but through the completion's status.

Sign-off
~~~~~~~~

Whole runs of both configurations with ``--record``, on the main build, gave
SIGNOFF PASS with 31 checks each. The frozen check found no change in base
layers, pins, pin order or outline against release 1.5's final DEF, with no
exception; equivalence with the synthesis of the patched RTL at each grade's
period and the RTL check passed; DRC, LVS, antennas and routing are clean; and
the goals held (cells added, removed, moved and resized 0, rerouted nets under
the plan's ceiling, setup over 0.2 ns and hold over 0.05 ns). The bench's
early-word case breaks the 50 ns rule at every edge of the window at 100 and
60 MHz, with ``bm_img`` ready and stalled: every word taken ends with status 5
and nothing retired, and the next pass of the band retires its extent (run
record Metal-only fix of release 1.6). A clean build of commit ``f7d8cd5``
passed ``make signoff`` in one piece, 19 steps in 2 hours 19 minutes: every
layout of releases 1.0 to 1.6 at its recorded checksum, release 1.6's release
runs SIGNOFF PASS with 32 checks each (the nine bench faults and the record
among them), the project's checks, the failure runs, and both grades' views,
which read back within 0.1 ps of sign-off with the block's constraints and
within 2.0 and 2.2 ps with the hand-off constraints.

Open and not run
~~~~~~~~~~~~~~~~

Each grade keeps the open items of releases 1.5 and before. These are release
1.6's own:

- A formatter that holds back its last band word until the rewrite has left the
  engine, about three ``chan_clk`` cycles and one ``core_clk`` cycle after the
  last rewrite word, and one that sends other words between its band and its
  status word, are not caught.
- The fix's flop is on no scan chain, so a manufacturing scan test does not
  reach it; its stuck-at faults are seen only by a functional test.
- The status 5 that a channel reset in the 100 ns after the status word can
  give was found by reasoning and is not simulated, and the bench's model does
  not allow it.
- The stage's failure paths for antenna and router violations had no bad input.
- The kit's extra DRC rules and density rules were not run on release 1.6.

Release 1.5 of the media-cache engine, spare cells in both grades
-----------------------------------------------------------------

Release 1.5 adds spare cells to the base layers of both grades, so that a small
functional fix found after the masks are made can be made on the metal layers
alone. Release 1.5 at 120 MHz is release 1.3's final layout with the spares,
and release 1.5 at 133 MHz is release 1.4's. The RTL, the bench, the function,
every existing cell's place and size, the clock tree, the pins and their order,
the outline, the power grid and feed points, and every target stay as they
were. The layouts come from the scripts of commit ``7c9741b``, and their sign-off
configurations are ``signoff/mce_release_1_5.toml`` and
``signoff/mce_133_release_1_5.toml``, with each grade's locked limits.

A stage of its own (``flow/spare_cells.tcl``) puts 129 groups of 18 cells on
each grade's final database, on sites where only fill stood, from the committed
places files ``flow/spares_120.txt`` and ``flow/spares_133.txt``. It ties every
input, routes the new nets and only what the router must move, fills, and
times both modes at both corners on sign-off's extraction before and after. The
Plan of the media-cache engine, section Spare cells, derives the mix, the count
and the grid, and the Integration notes of the media-cache engine, section
Spare cells of release 1.5, give where the groups stand, what each holds and how
a metal-only fix uses them.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz, release 1.3 to 1.5
     - 133 MHz, release 1.4 to 1.5
   * - spare cells, and their area
     - 2,322, 30,662 um2
     - 2,322, 30,662 um2
   * - of which holding ties, and new nets
     - 516, 516
     - 516, 516
   * - final utilization, cells and macros over the core
     - 58.04% to 58.98%
     - 57.76% to 58.70%
   * - start cells moved, resized or removed
     - 0
     - 0
   * - existing nets rerouted, and sign-off's count with the 516 new nets, against the ceiling
     - 375, 891 of 1,539
     - 347, 863 of 1,389
   * - setup slack, ``func``, slow corner (sign-off)
     - +0.292 ns, as release 1.3
     - +0.298 ns, from release 1.4's +0.309 ns
   * - hold slack, fast corner (sign-off)
     - +0.066 ns in ``func`` and +0.060 ns in ``shift``, from +0.065 and +0.061 ns
     - +0.072 ns in both modes
   * - power of the workload, typical corner
     - 48.4 mW, as release 1.3
     - 50.9 mW, as release 1.4
   * - static IR drop, VDD and VSS
     - 0.064% and 0.056%, as release 1.3
     - 0.068% and 0.074%, as release 1.4
   * - final DEF
     - ``075a967a7c84``
     - ``be4b19da1093``

The views carry the spares. ``mce.v`` lists them and their hold nets, and
``mce.gds`` holds them, so the chip's LVS must take release 1.5's netlist with
its GDS. The LEF, the timing models and the constraints keep release 1.3's and
1.4's pins and budgets, and the spares reach no port.

Sign-off
~~~~~~~~

The whole and record runs of both configurations, on the main build, gave
SIGNOFF PASS with 31 checks each: the frozen check found no change in logic,
pins, pin order, outline, placement or clock tree once the spares are excepted,
and no start cell moved, changed size or went; equivalence and the RTL check
passed with the spares in; DRC, LVS, antennas and routing are clean. The release
run of the 120 MHz configuration in a clean build gave SIGNOFF PASS with 32
checks, the eight bench faults and the record among them. The 133 MHz release
run of that build passed every check but its bench faults, four of which
stopped on a full disk. A second clean build, of commit ``7c9741b``, gave
SIGNOFF PASS in the release runs of both configurations, with 32 checks each,
the eight bench faults and the record among them, and its ``make signoff``
passed all 17 steps in one piece (run record Spare cells of release 1.5). Both grades' views read back within 0.1 ps of sign-off with the block's
constraints, and within 2.1 and 2.3 ps with the hand-off constraints.

Open and not run
~~~~~~~~~~~~~~~~

Release 1.5 changes no RTL, and each grade keeps the open items of its
release above. These are its own:

- The only fix tried with the spares is a trial on the 133 MHz database that
  drives two data pins through spare buffers, metal only by sign-off's
  base-layer check, for 0.18 to 0.19 ns of setup each. No fix that changes the
  logic was tried, so the plan's figures for its gates come from OpenSTA on one
  cell with a lumped wire load.
- At 133 MHz the merge's CRC update takes no spare at the full reach within the
  margin, and a 10-bit compare such as the status-word check of row D1 finds
  too few XOR2 and XNOR2 within reach of the merge (Plan of the media-cache
  engine, section Spare cells).
- At 120 MHz the stage reads ``shift`` hold at the fast corner as +0.047 ns at
  ``fmt_wr_data[25]``, before and after the spares, where sign-off reads the
  same database at +0.060 ns. The stage times that port with the SDC's output
  delay and sign-off with its own port budgets.
- The stage's failure paths for a changed start cell, rerouted nets over the
  ceiling and antenna violations were not given a bad input. The site,
  floating-input, reach, margin and blocked-route paths were.
- The kit's extra DRC rules and density rules were not run on release 1.5.


Release 1.4 of the media-cache engine, the 133 MHz grade
--------------------------------------------------------

Release 1.4 runs ``core_clk`` at 7.5 ns with 0.25 ns of setup and 0.05 ns of
hold uncertainty, and is a drop-in for release 1.3's footprint. Its outline,
pins and pin order, macro places and orientations, power grid and feed points,
ports, function, modes, port budgets and every other target are release
1.3's. ``chan_clk`` stays at 60 to 100 MHz and ``scan_clk`` at 25 MHz, and the
buffer-manager budget stays 3.8 ns in and out. The limits of the grade are
``signoff/mce_133.limits.toml``.

The grade is release 1.3's RTL synthesized at 7.5 ns with the platform's cell
Liberty, which sign-off reads, and laid out again by the block's own flow as
the variant ``grade_133``: the floorplan and macros of release 1.3, its pins
fixed from release 1.3's final DEF, placement, the clock tree with a macro
clock aim for each bank, route, the timing ECO and the diode stage timed with
sign-off's extraction, fill and GDS. The RTL was not changed. Its sign-off
configuration is ``signoff/mce_133.toml``, which keeps release 1.3's pins, pin
order and outline against release 1.3's final DEF and holds setup to 0.2 ns and
hold to 0.05 ns. Its layout was built from commit ``7d4b506``.

What differs from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3, 120 MHz
     - Release 1.4, 133 MHz
   * - ``core_clk`` period
     - 8.333 ns
     - 7.5 ns
   * - setup slack, ``func``, slow corner
     - +0.292 ns
     - +0.309 ns
   * - hold slack at the fast corner, ``func`` and ``shift``
     - +0.065 and +0.061 ns
     - +0.072 and +0.072 ns
   * - mean ``core_clk`` arrival at the registers, slow corner
     - 1.969 ns
     - 1.809 ns
   * - scheduled offsets, slow corner
     - -0.55 to -0.69 ns
     - -0.53 to -0.70 ns
   * - standard cells synthesized
     - 31,399
     - 31,113
   * - hold buffers and delay cells
     - 368, 0.49%
     - 325, 0.52%
   * - power of the workload, typical corner
     - 48.4 mW
     - 50.9 mW
   * - static IR drop, VDD and VSS
     - 0.064% and 0.056%
     - 0.068% and 0.074%

The hand-off views have the same files and names. The constraints carry
``core_clk`` at 7.5 ns, and the timing models, netlist, parasitics and GDS are
the grade's own, so never mix the two grades' views. The section The 133 MHz
grade of the Integration notes for the media-cache engine lists what differs,
and the Skew schedule of the media-cache engine gives the grade's offsets with
slack on both sides at both corners.

Sign-off
~~~~~~~~

The release run of the grade's configuration (``signoff run
signoff/mce_133.toml --release``) gave SIGNOFF PASS, with 33 checks passed,
the eight bench faults and the record among them, and the levels check not
applicable. In ``func`` setup slack is +0.309 ns at the slow corner and hold
slack +0.072 ns at the fast one, and in ``shift`` +3.942 and +0.072 ns. DRC,
LVS, antennas and routing are clean, the static IR drop is at most 0.074%, and
the workload draws 50.9 mW at the typical corner. The bench and the gate-level
runs of both netlists run with ``core_clk`` at 7.5 ns, cover 98.9% of the lines
and 97.9% of the branches, and catch 27 of 30 and 19 of 20 mutants. The frozen
check holds the grade to release 1.3's pins, pin order and outline. The
project's checks pass on the grade's final database, and ``make views`` reads
every view back within 0.1 ps of sign-off with the block's constraints (run
record 133 MHz grade).

Open and not run
~~~~~~~~~~~~~~~~

Release 1.4 changes no RTL, so the open items of releases 1.0 to 1.3 below
stand for it too. These are its own:

- With the kit's cell Liberty, revision 0.1.4, a probe of the grade reads
  -0.031 ns of setup in ``func`` at the slow corner, on the merge's CRC update,
  and 0.045 and 0.037 ns of hold at the fast corner. Time the grade with the
  platform's revision 0.1.3, which sign-off reads, or expect that miss.
- The grade's global route left 14 gcell edges over the derated capacity on
  Metal5, each with free tracks, and the router left no violation.
- The kit's extra DRC rules and density rules were not run on the grade.
- The whole-band run was not run on the grade's netlists.


Release 1.3 of the media-cache engine
-------------------------------------

Release 1.3 changes neither the ports nor the function of release 1.2. It
corrects the hand-off parasitics and timing models, which read the block
slower than sign-off did, and it restores the setup margin that release 1.2's
functional ECO gave away. It also closes gaps of release 1.2's bench.

The layout is a setup repair on release 1.2's final database
(``flow/release_1_3.tcl``, flow variant ``release_1_3``). It sizes up 12 cells
that release 1.2's ECO added, moves one of them to the next free site, routes
27 nets again, and changes no cell of release 1.1. Its sign-off configuration
(``signoff/mce_release_1_3.toml``) holds it to release 1.2's final database
with logic, pins, pin order, outline, placement and clock tree kept, and to a
setup slack of at least 0.2 ns. The release is commit ``8873d16``, and
every hand-off file is made from it by ``make views`` after ``make
release-1-3``.

The hand-off parasitics
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's views were not the parasitics and cells that sign-off timed.
``mce.v`` with ``mce_slow_1p08V_125C.spef`` read a worst setup slack of
-0.203 ns in ``func`` where sign-off read +0.191 ns on the same database. Two
causes added up (run record Hand-off parasitics):

- The views extracted the parasitics in the layout tool's session. Its database
  keeps the flow's estimate via resistances, a tenth of the kit's, and its
  extractor gives more capacitance on short nets, so the median net had 0.18
  of sign-off's resistance and 21,585 of 40,173 nets had a total capacitance
  more than 5% away. This cost 0.108 ns on the worst path.
- The read-back and the timing models read the kit's cell Liberty, revision
  0.1.4, where the layout flow and sign-off read the platform's revision
  0.1.3, whose cells are faster. This cost 0.286 ns.

Release 1.3's views extract in OpenROAD from the final DEF with the kit's cut
resistances, as sign-off does, and make and read every view with the Liberty
that sign-off reads: the platform's cells and the kit's SRAMs. The read-back of
``make views`` fails where a worst setup or hold slack of a mode and corner is
negative or more than 10 ps from sign-off's figure for the same DEF.

.. list-table:: Worst slack of the hand-off netlist and parasitics against sign-off (ns)
   :header-rows: 1

   * - Mode, corner, check
     - Release 1.2, views as built
     - Release 1.2, new views
     - Release 1.3, new views
     - Release 1.3, sign-off
   * - ``func``, slow, setup
     - -0.203
     - +0.191
     - +0.292
     - +0.292
   * - ``func``, fast, hold
     - +0.065
     - +0.065
     - +0.065
     - +0.065
   * - ``shift``, slow, setup
     - +1.958
     - +2.061
     - +2.061
     - +2.061
   * - ``shift``, fast, hold
     - +0.061
     - +0.061
     - +0.061
     - +0.061

Inside the block, the views of releases 1.0 to 1.2 were pessimistic: the new
extraction reads exactly sign-off's figures on release 1.1's final database,
where its views read +0.614 ns of setup against sign-off's +0.798 ns, and no
worst slack of a mode and corner was optimistic by more than 0.3 ps. At the
ports the old views were mixed, since the models and the reference registers
of the hand-off constraints moved too. Compared port by port with the new
views of release 1.2, the old ones read up to 0.058 ns more setup slack and
up to 0.020 ns more hold slack at the fast corner (``bm_req_data[46]``), and
up to 0.16 ns less elsewhere. Every
port that the old views read optimistic keeps at least 2.4 ns of setup and
0.35 ns of hold slack in the new views. If you closed the chip on release
1.2's models, time it again with release 1.3's.

Time the block with the platform's cell Liberty, revision 0.1.3, which sign-off
reads. With the kit's revision 0.1.4, release 1.3 reads +0.013 ns of setup in
``func`` at the slow corner and +0.044 and +0.029 ns of hold at the fast corner
in ``func`` and ``shift``, met, but under the block's margins. That reading is
a probe outside ``make views`` (run record Hand-off parasitics).

What moved
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, ``func``, slow corner
     - +0.191 ns
     - +0.292 ns, at ``bm_req_ready`` to ``u_merge.fetch_sent_q[3]``
   * - hold slack at the fast corner, ``func`` and ``shift``
     - +0.065 and +0.061 ns
     - +0.065 and +0.061 ns
   * - cells of the final database, fill left out
     - 39,967
     - 39,967, 12 of them larger
   * - power of the workload, typical corner
     - 48.4 mW
     - 48.4 mW
   * - static IR drop, VDD and VSS
     - 0.064% and 0.056%
     - 0.064% and 0.056%
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

The clock tree, the skew schedule, the scan chains, pins, die and core are
those of release 1.2, so a tester's patterns for release 1.2 still apply. The
5-cycle commit bound and the 1,024-cycle sector interval at 60 and 100 MHz and
over a whole 65,536-sector band hold on release 1.3's bench.

Sign-off
~~~~~~~~

The release run of release 1.3's configuration (``signoff run
signoff/mce_release_1_3.toml --release``) gave SIGNOFF PASS, with 33 checks
passed, the eight bench faults and the record among them, and the levels check
not applicable. In ``func`` setup slack is +0.292 ns at the slow corner and
hold slack +0.065 ns at the fast one, and in ``shift`` +2.061 and +0.061 ns.
DRC, LVS, antennas and routing are clean, the static IR drop is at most
0.064%, and the workload draws 48.4 mW at the typical corner. The bench covers
98.9% of the lines and 97.9% of the branches, and catches 27 of 30 and 19 of
20 mutants. The frozen check holds the layout to release 1.2's final database,
with logic, pins, pin order, outline, placement and clock tree unchanged, the
one moved cell excepted. ``make signoff`` in a clean clone rebuilt the
databases of releases 1.0, 1.1 and 1.2 with their recorded checksums and
release 1.3's equal to the main build's, gave SIGNOFF PASS in all four
configurations, and passed all 28 of its steps. ``make views`` in the same
clone wrote and read back every view of release 1.3 against that sign-off run
(run record Release 1.3).

Open and not run
~~~~~~~~~~~~~~~~

Release 1.3 closes row S8 of the Design review of the media-cache engine and
the views item of release 1.2, and gives row S7 a proof. The other open items
of releases 1.0 to 1.2 below stand, and these are new or changed:

- The drop count's decrement is still reached by no simulation (row S9). No
  input that the interface allows reaches it in the RTL, by a formal cover
  bounded to 20 core cycles from a reset, and a first synchronizer stage that
  settles one cycle late does, which silicon can do. The logic therefore
  stays. The covers do not check what follows a decrement.
- The mutant of row S7 still counts as a survivor of the mutant check, since
  the proof that it gives the merge's outputs unchanged is outside that check.
- Synthesis, the equivalence check, the bench and the project's own checks
  still read the kit's cell Liberty, revision 0.1.4.
- The setup repair times with the functional ECO's extraction, which reads
  setup lower than sign-off and hold at the fast corner up to 0.012 ns higher.

Release 1.2 of the media-cache engine
-------------------------------------

Release 1.2 changes the block's function. Release 1.1 merged a word that the
formatter presents on ``fmt_rd`` in about the last ten core cycles of a scan as
band data, where the Interface of the media-cache engine drops it, so a late or
faulty formatter could write a foreign word into a rewritten band. Release 1.2
drops every word that the formatter transfers before the ``BAND_READ`` leaves
``bm_req``, and every ``bm_fetch`` beat that comes before the ``CACHE_FETCH`` of
its extent. The release also corrects the bench's scan-mode reset case.

The change is a functional ECO on release 1.1's final database. The RTL and the
bench of release 1.1 stay as they are, and the changes to them are patches in
``eco/`` that make applies to a copy. ``flow/function_eco.tcl`` inserts the
patched logic into the routed design as 1,233 new cells, moves and removes none,
and writes the flow variant ``function_eco``, from which ``make views`` writes
the hand-off files. Its own sign-off configuration,
``signoff/mce_function_eco.toml``, holds it to release 1.1's final database
with pins, pin order, outline, placement and clock tree kept, the new registers
and their clock buffers excepted. The release is commit ``620c276``, and every hand-off file is made from it by
``make views`` after ``make function-eco``.

What changes at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.1
     - Release 1.2
   * - a word on ``fmt_rd`` before a ``BAND_READ``'s transfer on ``bm_req``
     - dropped, except one that arrives in about the last 83 ns before the
       transfer, which is merged as band data
     - dropped
   * - the first band word after a ``BAND_READ``
     - any time after the transfer
     - more than 50 ns after the transfer: at the 6th ``chan_clk`` edge or
       later at 100 MHz, the 4th at 60 MHz. A word sent earlier is dropped or
       taken as the first band word.
   * - a ``bm_fetch`` beat before the ``CACHE_FETCH`` of its extent
     - taken as fetched data once the pass has started
     - dropped; a beat sent in the cycle of the ``CACHE_FETCH`` belongs to it
   * - a channel reset just after the status word
     - aborts nothing "after the status word has arrived", with no time given
     - aborts nothing when asserted more than 100 ns after the status word's
       transfer
   * - after ``scan_mode`` returns low
     - no reset required
     - both resets for their minimum length before any functional transfer

The formatter sends words only for a band read, and the buffer manager relays
each ``BAND_READ`` to it, so a chip that works that way meets the 50 ns rule
without a change. The section Formatter words and fetched beats of the
Integration notes of the media-cache engine gives the rules to the chip.

What moved
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, ``func``, slow corner
     - +0.798 ns
     - +0.191 ns, in the new logic of the merge
   * - hold slack at the fast corner, ``func`` and ``shift``
     - +0.063 and +0.061 ns
     - +0.065 and +0.061 ns
   * - cells of the final database, fill left out
     - 38,734
     - 39,967
   * - registers, 22 of them new, and scan chain lengths
     - 6,133; 811, 811, 811, 811, 811, 811, 810 and 457
     - 6,155; 811, 824, 814, 817, 811, 811, 810 and 457
   * - skew outside the schedule, ``func`` and ``shift``, slow corner
     - 0.328 and 0.459 ns
     - 0.421 and 0.554 ns, at a new register
   * - power of the workload, typical corner
     - 47.4 mW
     - 48.4 mW
   * - static IR drop, VDD and VSS
     - 0.053% and 0.055%
     - 0.064% and 0.056%

Every other figure holds: die and core, pins, the skew schedule (no offset moved
by more than 0.01 ns), the 5-cycle commit bound and the 1,024-cycle sector
interval at 60 and 100 MHz, and over a whole 65,536-sector band. The scan
chains take the new registers, so a tester's patterns for release 1.1 must be
generated again.

Sign-off
~~~~~~~~

The release run of the ECO's configuration (``signoff run
signoff/mce_function_eco.toml --release``) gave SIGNOFF PASS, with 33 checks
passed, the seven bench faults and the record among them, and the levels check
not applicable. In ``func`` setup slack is +0.191 ns at the slow corner and hold
slack +0.065 ns at the fast one, and in ``shift`` +2.061 and +0.061 ns. DRC,
LVS, antennas and routing are clean, the static IR drop is at most 0.064%, and
the workload draws 48.4 mW at the typical corner. The bench covers 98.9% of the
lines and 97.9% of the branches, and catches 26 of 30 and 19 of 20 mutants. The
frozen check holds the layout to release 1.1's final database: pins, pin order,
outline and placement unchanged, no cell removed or moved, and the clock tree
unchanged but for the 22 new registers and 4 clock buffers that it lists.
``make signoff`` in a clean clone rebuilt release 1.0's routed database and
release 1.1's final database with their recorded checksums, applied the
functional ECO, gave SIGNOFF PASS in the block's configuration, the diode
stage's and the ECO's (30, 31 and 31 checks), and passed all 20 of its steps.
``make views`` in the same clone wrote and read back every view of release 1.2
(run record Functional ECO of release 1.2).

Open and not run
~~~~~~~~~~~~~~~~

Release 1.2 closes rows S5 and S6 of the Design review of the media-cache
engine. The other open items of releases 1.0 and 1.1 below stand. Release 1.2
adds these:

- Two mutants that release 1.1's bench caught survive (rows S7 and S8), and the
  mutant check holds exactly at its bar, 26 of 30.
- No run reaches the drop count's decrement, the path for words that the read
  side has seen and not popped when the count is loaded (row S9), so the fix
  of row D2 is not exercised by simulation.
- A word that breaks the 50 ns rule can still be merged, with the outcome that
  the interface gives (row D1). A check of the status word that would report
  such a pass as failed was not added.
- The ECO's patch copies every cone behind a changed select, 848 cells where
  synthesis of the change added 390. The patch generator proves the nets that
  it reuses with ABC's SAT sweep and not with the project's equivalence tool,
  which then proves the whole result.
- The kit's extra DRC rules and density rules were not run on release 1.2's
  layout.
- On the views' own extraction, ``mce.v`` with ``mce_slow_1p08V_125C.spef``
  reads a worst setup slack of -0.203 ns in ``func``, where sign-off reads
  +0.191 ns (release 1.1: +0.614 and +0.798 ns). If you time the block flat
  from its parasitics, expect that miss inside the block, most likely on the
  merge's new path, which the ECO stage left at +0.093 ns by its own timing,
  under its 0.2 ns margin.

Release 1.1 of the media-cache engine
-------------------------------------

Release 1.1 puts an antenna diode on the net of each signal input that had
none. Release 1.0's abstract gave 107 of the 151 signal inputs, the clock
inputs among them, no diffusion area, so the chip's antenna check held the
chip's wire into them to a ratio of 200 and did not see that the block's own
wire already took up to 197.9 of it. Each of those inputs now has the kit's
diode ``sg13g2_antennanp`` in the row nearest its pin, 13.1 to 19.3 um from it,
and the chip's check allows a ratio of 40,308 at every input.

The change is an ECO on release 1.0's routed database. The RTL, the
constraints and the layout scripts up to that database are those of release
1.0, and a clean build makes it again with the same checksum. A stage of its
own (``flow/input_diodes.tcl``) then adds the diodes and 19 hold buffers,
routes the 145 changed nets again, and moves, sizes and removes no cell. Its
sign-off configuration (``signoff/mce_diodes.toml``) holds it to the database
that it starts from, with logic, pins, pin order, outline, clock tree and
placement unchanged. The release is commit ``bd70dc9``, and every
hand-off file is made from it by ``make views`` after ``make gds``.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Item
     - Release 1.0
     - Release 1.1
   * - inputs with a diode on their net
     - 44 of 151, each beside the input's gate
     - 151 of 151, the 107 new ones in the row nearest the pin
   * - diffusion area of the inputs in ``mce.lef``
     - on 44 inputs
     - on every input, 2.0154 um2
   * - limit of the chip's antenna check at an input
     - 200 on 107 inputs
     - 40,308 on every input
   * - longest chip wire of minimum width that every input takes
     - 1.9 um (``bm_cmd_data[63]``)
     - 21,724 um (``bm_fetch_tdata[4]``)
   * - cells of the final database, fill left out
     - 38,608
     - 38,734 (107 diodes and 19 hold buffers more)
   * - hold slack at the fast corner, ``func`` and ``shift``
     - +0.049 and +0.050 ns
     - +0.063 and +0.061 ns
   * - clock to output of ``fmt_wr_data[0]`` at the slow corner, late
     - 1.881 ns
     - 1.976 ns, behind a hold buffer
   * - mean arrival of ``core_clk``, ``chan_clk`` and ``scan_clk`` at the slow
       corner
     - 1.913, 1.317 and 1.969 ns
     - 1.916, 1.321 and 1.972 ns

Every other figure of release 1.0 holds within its last digit or two: setup
slack, die area, IR drop, power, coverage, mutants and the bench's throughput.
The read-back of ``make views`` now also fails where an input of ``mce.lef``
has no diffusion area, and ``make views-antenna-trial`` draws a 1,000 um wire
into six inputs and fails where the chip's check finds a violation.

Exit criteria
~~~~~~~~~~~~~

Each criterion of the requirements holds on one clean build: a clone of commit
``93ecd0e`` into an empty folder, built by ``make signoff``, then brought to
``bd70dc9``, which changes only the skew schedule's page, and built by
``make views`` (run record Antenna diodes at the inputs).

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Criterion
     - Figure
     - Run
   * - The skew schedule matches the routed database, and every offset is
       within its limit
     - the six scheduled clock pins, each found in the routed database, at
       -0.57 to -0.69 ns at the slow corner and -0.22 to -0.29 ns at the fast
       one in both modes, within 0.2 ns of their aims (-0.60 and -0.26 ns) and
       within the limit of 1.2 ns. Insertion delay is at most 2.13 ns, and the
       skew of the other clock pins at most 0.46 ns.
     - ``make check-clocks`` in ``make signoff``, 74 checks
   * - Hold-buffer share, measured on the routed design, under 8%
     - 346 hold buffers and delay cells, 0.45% of the standard-cell area
     - ``make check-hold-share`` in ``make signoff``
   * - The 5-cycle commit bound and the sector throughput, measured by the
       testbench
     - a commit is visible to lookups 5 cycles after it is accepted, and a
       4 KiB sector leaves every 1,024 channel cycles at 100 MHz and at
       60 MHz. The whole-band run of release 1.0 stands, since the RTL is the
       same.
     - the sign-off bench in every configuration
   * - Sign-off passes
     - SIGNOFF PASS in the release run (33 checks), and in the clean clone in
       the block's configuration (31 checks) and the diode stage's (32
       checks), with every project check of ``make signoff`` passing
     - ``make signoff``, and ``signoff run signoff/mce_diodes.toml --release``
   * - Hand-off of GDS, abstract, timing model, constraints and skew schedule
     - every view read back: the GDS against the abstract, the abstract with
       the models and with a diffusion area on every input, and the netlist
       and parasitics with the block's own and the hand-off constraints in
       both modes at every corner, port slacks within 11.8 ps of each other
       against a tolerance of 15 ps
     - ``make views``
   * - Every signal input has an antenna diode, and the abstract says so
     - 151 of 151 inputs with a diffusion area of 2.0154 um2 in ``mce.lef``,
       and six 1,000 um chip wires pass the chip's antenna check
     - ``make views``, ``make views-antenna-trial``

Sign-off
~~~~~~~~

The release run of the diode stage's configuration (``signoff run
signoff/mce_diodes.toml --release``) gave SIGNOFF PASS, with 33 checks passed,
the seven bench faults and the record among them, and the levels check not
applicable. That configuration includes the block's own and adds the frozen
table and the stage's goals. In ``func`` setup slack is +0.798 ns at the slow
corner and hold slack +0.063 ns at the fast one, and in ``shift`` +2.178 and
+0.061 ns. DRC, LVS, antennas and routing are clean, the static IR drop is
0.055% from the feed points, and the workload draws 47.4 mW at the typical
corner. The bench covers 99.0% of the lines and 97.8% of the branches, and
catches 93.3% and 95.0% of the mutants. As in release 1.0, the command left
the kit's extra DRC rules out, and it does not check density. ``make signoff`` in the clean clone gave SIGNOFF PASS in the block's
configuration and in the diode stage's, and passed the timing ECO's own
configuration, whose frozen check now compares the final database with the
route before the timing ECO, diodes and all.

Open and not run
~~~~~~~~~~~~~~~~

The open items of release 1.0 below stand as they were, with their figures,
and this release closes none of them. The stray word on ``fmt_rd`` is a change
of function and is left to a later release. Release 1.1 adds these:

- The diode stage's antenna repair did not run, since the router's check found
  no violation after the stage, so that part of the stage has not been
  exercised.
- The stage's reading of hold was compared with sign-off's at nine ends only
  (section Diode stage margins of the Plan of the media-cache engine).
- The kit's extra DRC rules were run again on the layout of release 1.1 with
  three times the sign-off command's time-out (``signoff run
  signoff/mce_extra_rules.toml --only drc``). The main deck's parts ended,
  and their report files hold no marker. The part with the extra rules, the kit's full deck run flat
  on one core, had run for 4 hours 29 minutes of its 9 when this release was
  recorded, so the extra rules still have no verdict.

What the chip must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's list below holds, with two changes. The mean arrivals from which
the hand-off constraints count their budgets are those of the table above and
of the constraints themselves. For antennas, run your check with ``mce.lef``:
every input carries a diode's diffusion area, and a chip wire of minimum width
up to 21,724 um long into any input keeps the cumulative rule with the block's
own share counted. The Integration notes of the media-cache engine (section
Antennas at the block's edge) give the rule and the area for each pin. You no
longer need to add the block's share by hand or place diodes at the pins.

Release 1.0 of the media-cache engine
-------------------------------------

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
