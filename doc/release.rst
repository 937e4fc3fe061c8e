Releases of the media-cache engine
==================================

The media-cache engine ``mce`` is handed to the controller's top-level owner as
one hardened block in IHP SG13G2: 3,634.08 x 926.10 um, eight SRAM macros and
about 31,000 standard cells, with its supply on TopMetal1 and its signal pins
on the north and south edges. It comes in two grades with one footprint.
Release 1.3 is the 120 MHz grade and release 1.4 the 133 MHz grade, release
1.5 adds spare cells to both, and release 1.6 fixes a data hazard of the band
read on those spares, in the metal layers alone. Release 1.7 builds the
120 MHz grade's base layers again with clock gates for lower power, and the
133 MHz grade stays at release 1.6. Release 1.8 repairs three port faults in
both grades and builds both again. Releases 1.2, 1.1 and 1.0 stay described
below by their own commits.

The RTL is frozen at commit ``4eb4547``, and the outline at commit ``ffc2f5c``.
The die is 3,634.08 x 926.10 um and the core 3,613.92 x 903.42 um. Release 1.2
changes the RTL only through ``eco/rtl.patch``, which make applies to a copy,
release 1.3 adds only the bench patch ``eco/1_3/tb.patch``, releases 1.4 and
1.5 keep release 1.3's RTL and bench, and release 1.6 changes the RTL and bench
only through ``eco/1_6/rtl.patch`` and ``eco/1_6/tb.patch``. Release 1.7 adds
its clock gates through ``eco/1_7/rtl.patch`` and changes no test. Release 1.8
changes the RTL of both grades through ``eco/1_8/rtl.patch`` and the bench
through ``eco/1_8/tb.patch``.

Release 1.8 of the media-cache engine, port repairs in both grades
------------------------------------------------------------------

Release 1.8 repairs three faults at the ports of both grades and changes
nothing else. A ``RESUME`` accepted on ``bm_cmd`` at or before the edge at
which the ``CANCEL`` transfers on ``bm_req`` no longer starts the pending pass.
A band read taken one word early fails with status 5 also when its cached last
sector's fetched beats come slowly. A reset's assertion changes the ports only
at a rising edge of their clock, so a beat on offer transfers whole or not at
all. One RTL patch (``eco/1_8/rtl.patch``) carries the three repairs, over
release 1.7's patched RTL at 120 MHz and over release 1.6's at 133 MHz, and the
bench patch ``eco/1_8/tb.patch`` adds a test of each. Both grades are laid out
again in release 1.3's floorplan, with its macros, grid, pins and feed points,
as the flow variants ``release_1_8_base`` and ``release_1_8_133_base``, with
release 1.5's spare plan on them as ``release_1_8`` and ``release_1_8_133``.
The figures below come from the layouts of commit ``1460ba6``, which the
later commits build unchanged.

What changes
~~~~~~~~~~~~

* Function at the ports, as the Interface of the media-cache engine states it
  in its sections Resets, abort and cancel and Data outside a pass: the
  ``RESUME`` rule, status 5 for a band read taken one word early whatever the
  fetch timing, and the reset edges. A domain enters reset at the third rising
  edge of its clock after its reset falls (fourth when the fall comes within
  the first edge's setup and hold window) and leaves it at the second after
  the reset rises, and its ports close and open at the edges that the
  Interface tabulates. The minimum reset length stays 150 ns, and both clocks
  must run while a reset is low. A channel reset aborts nothing only when
  asserted more than 100 ns after the later of the status word's transfer and
  the pass's last image beat; earlier releases behave the same, and their
  notes counted from the status word alone.
* Every mask layer of both grades is new: every standard cell, the clock tree
  and the wires. Outline, pins, pin order, macro places and orientations, grid
  and feed points are release 1.7's. The hand-off views, the netlist for your
  LVS and the timing models are new, and the mean clock arrivals that the port
  budgets count from move: take them from release 1.8's hand-off constraints.
* The 120 MHz grade's skew schedule is derived again on its tree
  (``flow/skew_schedule_1_8.csv``, -0.55 to -0.65 ns); the 133 MHz grade keeps
  its schedule.
* The 133 MHz grade has release 1.6's fix in its RTL, so its flag flop
  ``u_merge.status_step_q`` is an ordinary register on a scan chain, and no
  spare is taken on either grade.
* Timing and power in sign-off's reading: at 120 MHz setup +0.566 ns and hold
  +0.071 ns (release 1.7: +0.840 and +0.071 ns) and 33.73 mW on the workload
  (33.49 mW); at 133 MHz setup +0.478 ns and hold +0.072 ns (release 1.6:
  +0.290 and +0.072 ns) and 51.21 mW (50.96 mW). The repairs add about 700
  cells: 31,827 and 31,808 synthesized, against 31,096 and 31,160.

Sign-off
~~~~~~~~

Whole runs of ``signoff/mce_release_1_8.toml`` and
``signoff/mce_133_release_1_8.toml`` with ``--record`` on the main build gave
SIGNOFF PASS (31 checks each): release 1.7's pins, pin order and outline kept,
equivalence with each grade's synthesized netlist, the locked bench with the
new tests on the RTL and in the gate-level runs of both netlists, coverage
and mutants, crossings with the reset synchronizers' new form
(``signoff/mce_block_1_8.toml``), DRC, LVS, antennas and router violations
clean, and IR drop under 0.08% on both rails. A clean build of commit
``3abd867`` rebuilt release 1.7 and both grades of release 1.8 to their
recorded checksums (4 minutes 52 s), and its ``make signoff`` passed all 16
steps in one piece in 63 minutes: both release runs gave SIGNOFF PASS (32
checks each, the 13 bench faults failing their runs and the record matching),
with both grades' project checks, the reset check's failure run, the repairs'
tests and their failure runs, the early-word cases, and both grades' views
read back, with their failure runs (run record Port repairs of release 1.8).

Closed in release 1.8
~~~~~~~~~~~~~~~~~~~~~

* ``RESUME`` is judged against the ``CANCEL``'s transfer: each descriptor
  carries one bit of a count of ``CANCEL`` transfers from its acceptance, and
  the sequencer ignores a ``RESUME`` while its ``CANCEL`` waits in the request
  skid. ``+test=resume`` covers both cases of the fault, a ``RESUME`` at the
  ``CANCEL``'s own edge and one edge after it (row E1).
* A band read taken one word early fails whatever the timing of the cached
  last sector's beats: the out-of-step flag is set from the cycle in which the
  last rewrite word has left the merge's word register. ``+test=early_cached``
  covers every sector cached and an uncached sector ahead, at 100 and 80 MHz,
  with a last band word of 0 and not 0 (row E2).
* A reset changes the ports only at a clock edge: the port registers clear
  through their data inputs at the edge at which the logic behind them enters
  reset, no asynchronous clear reaches an output (``make
  release-1-8-reset-ports``, which fails on all 202 outputs of release 1.7),
  and the bench checks at every edge that no output changed between edges and
  that the ports are closed in reset (rows E3 and E4). Release 1.3's bench
  rule, which read the outputs 2 ns into a reset with no edge between, is
  replaced by that rule.
* Each new test fails on release 1.7's and release 1.6's RTL on its own check,
  and each of the four planted faults of the repairs is caught by its test.
* Every run of the locked bench passes on both grades' RTL and netlists: 16 of
  16, commit visibility 5 cycles, sector interval 1,024 cycles at 100 and
  60 MHz. Coverage is 99.1% of lines and 98.6% and 98.4% of branches, mutants
  27 of 30 and 19 of 20 on each grade.
* Release 1.6's early-word cases run at the 133 MHz grade's own period
  (``make release-1-8-133-early-word``).
* The drop count's decrement (row S9), which no simulation of earlier
  releases reached, is covered by release 1.8's bench runs on both grades.
* Both layouts pass every project check (``make release-1-8-checks``, ``make
  release-1-8-133-checks``), and the 133 MHz grade's flag flop of release 1.6
  is on a scan chain.
* ``make ci`` covers release 1.8's RTL and flow through placement on both
  grades: 16 steps in 24 minutes 32 s in a clean clone of commit ``08f32d4``
  with an empty ``HOME``, beside two sign-off runs.

Open in release 1.8
~~~~~~~~~~~~~~~~~~~

* The locked bench's model waits for a scan's window that its requests
  cannot settle and withholds the band data meanwhile (row E7). A form of the
  repair that released the resets one edge later than the earlier releases
  moved every run after a reset, and two random runs met such a window and
  stopped on their watchdogs. The release keeps the earlier reset release.
* The reset's assertion into the logic behind the ports is an untimed path:
  registers without a reset and the SRAM enables see the clears at the next
  edge. The ports are unaffected; after a core reset the map is swept and
  after either reset the FIFOs are flushed, so no run shows an effect.
* A ``CLEAN`` accepted in the edges between the fall of ``chan_rst_n`` and the
  core's flush can start a pass that the flush aborts (row E8), as the
  Interface allows.
* The later of the status word and the last image beat, from which the
  Interface counts a channel reset's 100 ns, rests on the review's reasoning
  and is not simulated (row E5); row F3 of release 1.6 stays open.
* Power and slow-corner leakage were not broken down on release 1.8, which
  changes no power feature; sign-off's figures are above.
* Not run on release 1.8: the whole-band run, the kit's extra DRC rules and
  its density rules, and a probe with the kit's newer cell Liberty.
* Release 1.6's items on the formatter's words (a last band word held back,
  other words between band and status) stay open. Its item on 80 MHz is
  narrowed: ``+test=early_cached`` breaks the port rule at 80 MHz on both
  grades.

Release 1.7 of the media-cache engine, power recovery at 120 MHz
----------------------------------------------------------------

Release 1.7 is a new build of the 120 MHz grade's base layers with the
function of release 1.6 and less power. It keeps release 1.6's footprint,
pins, pin order, ports, budgets and function, ``CLEAN`` status 5 included,
and changes every mask layer. Its RTL is release 1.6's patched RTL with 14
more clock gates (``eco/1_7/rtl.patch``), laid out again in release 1.3's
floorplan, with its macros, grid and feed points, as the flow variants
``release_1_7_base`` and ``release_1_7`` (release 1.5's spare plan on the
former's final database). The 133 MHz grade stays at release 1.6. The figures
below come from commit ``e7404de``.

What changes
~~~~~~~~~~~~

* Power on the bench's sustained workload: 33.49 mW at the typical corner,
  where release 1.6 drew 48.40 mW (-30.8%), against the plan's goal of 40.0 mW
  and the target of 43.5 mW. The SRAM macros draw what they did (16.99 mW);
  the registers go from 19.88 to 9.17 mW and the clock network from 7.84 to
  4.48 mW.
* 5,100 of the 6,156 registers sit behind a clock gate, against 2,864: the
  sort window, the sequencer's pass, scan-entry, insert and retire registers,
  the ingress's local queue, and each entry of both FIFOs' output buffers.
  Each gate's enable is the OR of its registers' load conditions, so no
  register loads in another cycle than before. The gates are the project's
  wrapper on ``sg13g2_slgcp_1`` with the test enable on ``scan_en``, and every
  gate is open in shift.
* The scan chains are stitched again: eight chains of 815, 814 (six) and 457
  flops, release 1.6's flag flop ``u_merge.status_step_q`` among them, so a
  manufacturing scan test now reaches it. No chain ends on a flop of a macro's
  data pins.
* Timing: setup +0.840 ns and hold +0.071 ns (``func``) and +0.074 ns
  (``shift``), insertion delay 1.871 and 2.018 ns, skew outside the schedule
  0.258 and 0.411 ns, and the schedule's six offsets derived again
  (``flow/skew_schedule_1_7.csv``, -0.55 to -0.80 ns).
* Every cell name and place changes, so the hand-off views, the netlist for
  your LVS and the timing models are all new, and the mean clock arrivals that
  the port budgets count from move (1.762 ns for ``core_clk`` at the slow
  corner, against 1.969 ns): take them from release 1.7's hand-off
  constraints.

Sign-off
~~~~~~~~

The whole run of ``signoff/mce_release_1_7.toml`` with ``--record`` on the
main build gave SIGNOFF PASS (31 checks): release 1.6's pins, pin order and
outline kept, equivalence with release 1.7's synthesized netlist, the gate-level
runs of both netlists, DRC, LVS, antennas and router violations clean, IR drop
0.056% on ``VDD`` and 0.064% on ``VSS``, and the goals ``power_mw`` at most 40.0
(33.49), setup at least 0.2 ns (+0.840) and hold at least 0.05 ns (+0.071).
A clean build of commit ``e7404de`` rebuilt releases 1.0 to 1.7 to their
recorded checksums, and its release runs of ``signoff/mce_release_1_7.toml``
and ``signoff/mce_133_release_1_6.toml`` gave SIGNOFF PASS (32 checks each),
release 1.6's nine bench faults failing their runs on release 1.7's sources and
the record matching the whole run's figures. The build's ``make signoff`` ran
all 21 steps in one piece in 3 hours 9 minutes: 20 passed, and ``power`` failed
on the open leakage item below.


Targets and results of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table that the README gave while release 1.7 was the current release of the
120 MHz grade, beside release 1.6 of the 133 MHz grade, with the figures of
commits ``e7404de`` and ``f7d8cd5``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Target
     - Limit
     - Release 1.7, 120 MHz
     - Release 1.6, 133 MHz
     - Run
   * - ``core_clk`` period
     - 8.333 ns, 7.5 ns
     - 8.333 ns
     - 7.5 ns
     - sign-off
   * - setup slack, ``func``
     - at least 0 (the stages keep 0.2)
     - +0.840 ns
     - +0.290 ns
     - sign-off
   * - hold slack, ``func``
     - at least 0 (the stages keep 0.05)
     - +0.071 ns
     - +0.072 ns
     - sign-off
   * - setup and hold slack, ``shift``
     - at least 0
     - +3.113 and +0.074 ns
     - +3.940 and +0.072 ns
     - sign-off
   * - insertion delay
     - at most 2.7 ns
     - 1.871 ns func, 2.018 ns shift
     - 1.867 ns func, 1.938 ns shift
     - the clock check of each release's checks
   * - skew outside the schedule, port registers included
     - at most 0.6 ns
     - 0.258 ns func, 0.411 ns shift
     - 0.273 ns func, 0.345 ns shift
     - as above
   * - scheduled offsets on the six SRAM read clocks
     - within 1.2 ns of nominal
     - within tolerance, derived again: -0.55 to -0.80 ns
     - within tolerance, -0.22 to -0.70 ns
     - ``doc/skew_schedule.rst``, checked by the same targets
   * - hold buffers and delay cells
     - under 8% of cell area
     - 0.65%, 0.62% with the spares
     - 0.52%, 0.50% with the spares
     - the hold-share check of each release's checks
   * - starting utilization
     - 53%
     - 53.01%
     - 53.01%
     - floorplan check
   * - final utilization, cells and macros over the core
     - 
     - 58.79%
     - 58.70%
     - floorplan check, sign-off
   * - die area, the outline frozen at the RTL freeze
     - 3,365,000 to 3,366,000 um2
     - 3,365,521 um2
     - 3,365,521 um2
     - sign-off
   * - static IR drop per rail, from the chip's feed points
     - at most 3%
     - 0.056% VDD, 0.064% VSS
     - 0.068% VDD, 0.074% VSS
     - sign-off
   * - power of the workload, typical corner
     - at most 43.5 mW at 120 MHz (10% under release 1.6), 40.0 mW by the plan
     - 33.5 mW (33.49), 30.8% under release 1.6
     - 51.0 mW
     - sign-off
   * - slow-corner leakage
     - no higher than release 1.6's 55.591 uW at 120 MHz
     - 55.676 uW, 0.085 uW over: missed, open
     - 54.9 uW
     - the power breakdown
   * - clock gates
     - 
     - 19: 14 new on the sort window, the sequencer, the ingress and both FIFOs' output buffers
     - 5, on the four map banks and the merge
     - the final database, the power breakdown
   * - registers behind a clock gate
     - 
     - 5,100 of 6,156
     - 2,864 of 6,156
     - the power breakdown
   * - sector interval at 100 MHz and at 60 MHz
     - at most 1,024 cycles
     - 1,024 and 1,024
     - 1,024 and 1,024
     - bench ``+test=workload``, ``+test=chan60``, at the grade's ``core_clk``
   * - sector interval over a whole 65,536-sector band
     - at most 1,024 cycles
     - not run on release 1.7's RTL
     - not run on release 1.6's RTL
     - the bench's whole-band run
   * - commit visibility
     - at most 5 cycles
     - 5
     - 5
     - bench, every run
   * - standard cells (an estimate)
     - about 31,000
     - 31,096 synthesized and 2,322 spares; 41,284 placed
     - 31,113 synthesized and 2,322 spares, as release 1.5, and 31,160 in the synthesis that equivalence compares
     - synthesis, sign-off
   * - spares
     - release 1.5's plan, 129 groups of 18 cells
     - 129 groups of 18 cells on release 1.7's own layout, none taken
     - 129 groups of 18 cells, 9 taken by the fix
     - the spare stage, the floorplan check
   * - register and logic cells within reach of a spare of each kind
     - 160 um in the band, 250 um in the channels
     - every cell, worst 201.8 um in the channels
     - every cell, with the taken spares out
     - the spare and fix stages, the floorplan check
   * - DRC, LVS, antennas, router violations
     - none
     - none
     - none
     - sign-off
   * - hand-off netlist and parasitics against sign-off, worst slack of each mode and corner
     - within 10 ps
     - within 0.1 ps with the block's constraints, 2.6 ps with the hand-off constraints
     - within 0.1 ps with the block's constraints, 2.2 ps with the hand-off constraints
     - ``make views``
   * - antenna diode on every signal input's net
     - every input
     - 151 of 151, 134 of them from the diode stage
     - 151 of 151
     - the diode stage, ``make views``
   * - stray ``fmt_rd`` word 1 to 20 ``chan_clk`` edges before a ``BAND_READ``, at 100 and 60 MHz
     - dropped
     - dropped, every pass
     - dropped, every pass
     - bench ``+test=stray``
   * - word inside the 50 ns after a ``BAND_READ``, which breaks the port rule
     - dropped, or the pass fails and retires nothing
     - dropped at edges 1 to 4 (100 MHz) and 1 and 2 (60 MHz), status 5 and nothing retired at the last edge, with ``bm_img`` ready or stalled, as release 1.6 at 120 MHz
     - dropped at edges 1 to 3 (100 MHz) and 1 or 1 and 2 (60 MHz), status 5 and nothing retired at every later edge
     - bench's early-word case in ``+test=random +seed=2 +then=stray``

Closed in release 1.7
~~~~~~~~~~~~~~~~~~~~~

* Measure first: ``make power-breakdown`` splits any release's final database
  by group and by unit on its sign-off run's activity and parasitics, within
  0.3% of sign-off's ``power_mw``, and fails without an activity file
  (``make power-breakdown-fault``).
* Plan and review: the plan section Power recovery of release 1.7 gives each
  change with its breakdown line, saving and cost, and the ideas weighed and
  not taken. A review found rows P1 to P7 of the design review, and the plan
  was changed for each before any RTL.
* Power: 33.49 mW on the workload, 30.8% under release 1.6's 48.40 mW.
* The 14 gates are proved to be gates alone: release 1.7's netlist is equal
  to its RTL, and to release 1.6's patched RTL with the gates as enables, with
  no point left open (``make release-1-7-gated-equivalence``).
* The locked bench passes unchanged on release 1.7's RTL (16 runs, commit
  visibility 5 cycles, sector interval 1,024 cycles at 100 and 60 MHz) and on
  its synthesized and final netlists in sign-off's gate-level runs. Coverage is
  99.1% of lines and 98.2% of branches, mutants 27 of 30 and 19 of 20, the
  survivors release 1.5's four, none in the new logic. The early-word case
  drops and catches at the same edges as release 1.6 at 120 MHz.
* The whole flow in release 1.3's floorplan: macros' places and orientations
  and the grid line for line as release 1.3's, pins, order and outline as
  release 1.6's, spares of release 1.5's plan within reach, the schedule
  derived again, and every project check passing (``make release-1-7-checks``).
* Release 1.6's flag flop is on a scan chain.
* The hand-off views read back within 0.1 ps of sign-off with the block's
  constraints and 2.6 ps with the hand-off constraints.
* ``make ci`` covers release 1.7's RTL and its flow through placement: 18
  steps in 19 minutes 52 s in a clean clone of commit ``fa4dac2`` with an
  empty ``HOME``.

Open in release 1.7
~~~~~~~~~~~~~~~~~~~

* Slow-corner leakage reads 55.676 uW, 0.085 uW (0.15%) over release 1.6's
  55.591 uW, against the target of no rise. The clock network leaks 0.6 uW
  more (1,137 cells against 1,042: the 14 gates and their branches' buffers)
  and the logic 0.6 uW less. ``make power-breakdown-1-7`` fails on it, and so
  does that step of ``make signoff``. One trial of leakage recovery by sizing
  in the timing ECO, outside the repository, stopped on the ECO's own check
  (a cell that it did not change moved) and was not pursued.
* The gated equivalence's failure run, a pass gate without its
  ``crc_fail_valid`` term, ends with no answer (``INCONCLUSIVE``, exit 2), so
  the proof fails on it but names no counterexample. The difference shows only
  after a reset's 512-cycle sweep and a pass, and a run that named the reset
  ran out of its budget after 1,283 s.
* Weighed and not taken, for a later release: gates on the seven skids'
  parked registers (about 2.0 mW) and stricter enables on the skids' output
  registers and the FIFOs' read data registers (2 to 3 mW). The last change
  what those registers hold between beats, so the equivalence check cannot
  prove them and they need a test that reads data outside a beat, which the
  locked bench does not have.
* Power at placement and global route was judged by the plan's estimate, not
  measured: sign-off's activity needs the final netlist.
* Sign-off judges power at the typical corner only; the slow-corner leakage
  figures are the project's breakdown.
* The whole-band run, the kit's extra DRC rules and its density rules were not
  run on release 1.7.
* Release 1.6's items on the formatter's words (a last band word held back,
  other words between band and status), on a channel reset in the 100 ns after
  a status word (row F3) and on 80 MHz stay open, since release 1.7 keeps its
  function.
* Order of work: the breakdown script was finished while the plan was being
  written, from figures that the plan had read in sign-off's own power table,
  and the make rules of release 1.7's sources, its sign-off configuration and
  the gated equivalence job were written while the review ran. No RTL or flow
  stage changed before the review ended.

Release 1.6 of the media-cache engine, a metal-only fix in both grades
----------------------------------------------------------------------

Release 1.6 makes a pass whose band read was taken one word early fail instead
of retiring its extents. A word that the formatter sends in the 50 ns after a
``BAND_READ`` can be taken as the first band word. Release 1.5 then rewrote
the band one word late and, if the last band word was 0, completed the pass
with status 0 and retired its extents, so the host's data in that band was
lost without an error (row D1 of the Design review of the media-cache
engine). Release 1.6 completes such a pass with the new ``CLEAN`` status 5,
band read out of step, and retires nothing; the firmware runs the pass again. Every other outcome stays release 1.5's, but for a channel
reset in the 100 ns after a status word, which may now also give status 5 with
nothing retired (Interface of the media-cache engine, sections Data outside a
pass and Resets, abort and cancel).

Release 1.6 at 120 MHz is release 1.5's 120 MHz layout with the fix, and
release 1.6 at 133 MHz is release 1.5's 133 MHz layout with it. Only the metal
layers and the netlist change: every cell, spare or not, keeps its master and
place, fill included, and the pins, their order, the outline, the grid, the
feed points, the ports and every budget stay as they were. The layouts are the
flow variants ``release_1_6`` and ``release_1_6_133``. They come from the
scripts of commit ``f7d8cd5``, which built the layouts that the main build
signed off and that a clean build of the same commit reproduced byte for byte,
and their sign-off configurations are ``signoff/mce_release_1_6.toml`` and
``signoff/mce_133_release_1_6.toml``, with each grade's locked limits. The RTL and bench changes are the patches
``eco/1_6/rtl.patch`` and ``eco/1_6/tb.patch``.

The fix takes nine spares of each grade, in three groups, and rewires two
existing input pins. The groups are an XOR of the transmit FIFO's pointer tops
beside its write side, a flag and its logic beside the merge's status
register, and the status bit beside the completion mux. The Integration notes of the media-cache engine, section Metal-only fix of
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

Targets and results of releases 1.5 and 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is read at the slow corner (1.08 V, 125 C) and hold at the fast corner,
each in the configuration's own sign-off run. Release 1.6's columns come from
the whole sign-off runs with ``--record`` of ``signoff/mce_release_1_6.toml`` and
``signoff/mce_133_release_1_6.toml`` and from ``make release-1-6-checks`` and
``make release-1-6-133-checks``, all on the layouts of commit ``f7d8cd5``, and
release 1.5's columns from its own runs.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - Target
     - Limit
     - Release 1.5, 120 MHz
     - Release 1.6, 120 MHz
     - Release 1.5, 133 MHz
     - Release 1.6, 133 MHz
     - Run
   * - ``core_clk`` period
     - 8.333 ns, 7.5 ns
     - 8.333 ns
     - 8.333 ns
     - 7.5 ns
     - 7.5 ns
     - sign-off
   * - setup slack, ``func``
     - at least 0 (the stages keep 0.2)
     - +0.292 ns
     - +0.292 ns
     - +0.298 ns
     - +0.290 ns
     - sign-off
   * - hold slack, ``func``
     - at least 0 (the stages keep 0.05)
     - +0.066 ns
     - +0.066 ns
     - +0.072 ns
     - +0.072 ns
     - sign-off
   * - setup and hold slack, ``shift``
     - at least 0
     - +2.061 and +0.060 ns
     - +2.061 and +0.061 ns
     - +3.942 and +0.072 ns
     - +3.940 and +0.072 ns
     - sign-off
   * - insertion delay
     - at most 2.7 ns
     - 2.159 ns func, 2.218 ns shift
     - 2.161 and 2.219 ns
     - 1.867 ns func, 1.938 ns shift
     - 1.867 and 1.938 ns
     - the clock check of each release's checks
   * - skew outside the schedule, port registers included
     - at most 0.6 ns
     - 0.421 ns func, 0.554 ns shift
     - 0.422 and 0.556 ns
     - 0.273 ns func, 0.345 ns shift
     - 0.273 and 0.345 ns
     - as above
   * - scheduled offsets on the six SRAM read clocks
     - within 1.2 ns of nominal
     - within tolerance, -0.23 to -0.70 ns
     - within tolerance, -0.23 to -0.70 ns
     - within tolerance, -0.22 to -0.70 ns
     - within tolerance, -0.22 to -0.70 ns
     - ``doc/skew_schedule.rst``, checked by the same targets
   * - hold buffers and delay cells
     - under 8% of cell area
     - 0.49%, 0.47% with the spares
     - 0.49%, 0.47% with the spares
     - 0.52%, 0.50% with the spares
     - 0.52%, 0.50% with the spares
     - the hold-share check of each release's checks
   * - starting utilization
     - 53%
     - 53.00%
     - 53.00%
     - 53.01%
     - 53.01%
     - floorplan check
   * - final utilization, cells and macros over the core
     -
     - 58.98%
     - 58.98%
     - 58.70%
     - 58.70%
     - floorplan check, sign-off
   * - die area, the outline frozen at the RTL freeze
     - 3,365,000 to 3,366,000 um2
     - 3,365,521 um2
     - 3,365,521 um2
     - 3,365,521 um2
     - 3,365,521 um2
     - sign-off
   * - static IR drop per rail, from the chip's feed points
     - at most 3%
     - 0.064% VDD, 0.056% VSS
     - 0.064% VDD, 0.056% VSS
     - 0.068% VDD, 0.074% VSS
     - 0.068% VDD, 0.074% VSS
     - sign-off
   * - power of the workload, typical corner
     -
     - 48.4 mW
     - 48.4 mW
     - 50.9 mW
     - 51.0 mW
     - sign-off
   * - sector interval at 100 MHz and at 60 MHz
     - at most 1,024 cycles
     - 1,024 and 1,024
     - 1,024 and 1,024
     - 1,024 and 1,024
     - 1,024 and 1,024
     - bench ``+test=workload``, ``+test=chan60``, at the grade's ``core_clk``
   * - sector interval over a whole 65,536-sector band
     - at most 1,024 cycles
     - release 1.3's RTL, 1,024 mean and worst
     - not run on release 1.6's RTL
     - release 1.3's RTL, 1,024 mean and worst
     - not run on release 1.6's RTL
     - ``make release-1-3-band``, ``make grade-133-band``
   * - commit visibility
     - at most 5 cycles
     - 5
     - 5
     - 5
     - 5
     - bench, every run
   * - standard cells (an estimate)
     - about 31,000
     - 31,399 synthesized, 2,322 spares added
     - the same cells; 31,620 in the synthesis that equivalence compares
     - 31,113 synthesized, 2,322 spares added
     - the same cells; 31,160 in that synthesis
     - synthesis, sign-off
   * - DRC, LVS, antennas, router violations
     - none
     - none
     - none
     - none
     - none
     - sign-off
   * - cells added, moved, resized or removed by the stage
     - 0
     - 0 moved, resized or removed
     - 0
     - 0 moved, resized or removed
     - 0
     - sign-off's frozen check
   * - base layers, pins, pin order and outline against release 1.5
     - unchanged
     -
     - unchanged
     -
     - unchanged
     - sign-off's frozen check
   * - nets rerouted, the new nets among them
     - at most the plan's ceiling
     - 891 of 1,539
     - 25 of 48
     - 863 of 1,389
     - 27 of 54
     - sign-off's frozen check
   * - spares taken by a fix
     -
     - none
     - 9 of 1,806, in 3 groups
     - none
     - 9 of 1,806, in 3 groups
     - the fix stage, the floorplan check
   * - register and logic cells within reach of a spare of each kind
     - 160 um in the band, 250 um in the channels
     - every cell, worst 144.8 um in the band
     - every cell, with the taken spares out
     - every cell, worst 157.3 um in the band
     - every cell, with the taken spares out
     - the spare and fix stages, the floorplan check
   * - hand-off netlist and parasitics against sign-off, worst slack of each mode and corner
     - within 10 ps
     - within 0.1 ps with the block's constraints, 2.1 ps with the hand-off constraints
     - within 0.1 ps with the block's constraints, 2.0 ps with the hand-off constraints
     - within 0.1 ps with the block's constraints, 2.3 ps with the hand-off constraints
     - within 0.1 ps with the block's constraints, 2.2 ps with the hand-off constraints
     - ``make views``
   * - antenna diode on every signal input's net
     - every input
     - 151 of 151
     - 151 of 151
     - 151 of 151
     - 151 of 151
     - the diode stage, ``make views``
   * - stray ``fmt_rd`` word 1 to 20 ``chan_clk`` edges before a ``BAND_READ``, at 100 and 60 MHz
     - dropped
     - dropped, every pass
     - dropped, every pass
     - dropped, every pass
     - dropped, every pass
     - bench ``+test=stray``
   * - word inside the 50 ns after a ``BAND_READ``, which breaks the port rule
     - dropped, or the pass fails and retires nothing
     - not run on release 1.5's RTL; with the fix taken out (a bench fault of release 1.6), the taken word ends with status 0 and its extent retired
     - dropped at edges 1 to 4 (100 MHz) and 1 and 2 (60 MHz), status 5 and nothing retired at the last edge, with ``bm_img`` ready or stalled
     - not run
     - dropped at edges 1 to 3 (100 MHz) and 1 or 1 and 2 (60 MHz), status 5 and nothing retired at every later edge
     - bench's early-word case in ``+test=random +seed=2 +then=stray``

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

Closed in release 1.6
~~~~~~~~~~~~~~~~~~~~~

- Row D1 of the design review, for the cases that the bench's early-word case
  shows caught: a word inside the 50 ns after a ``BAND_READ``, at every
  ``chan_clk`` edge of the window at 100 and 60 MHz on both grades, with
  ``bm_img`` ready or stalled in 80% of its cycles, is either dropped or ends
  the pass with status 5 and nothing retired, and the next pass of the band
  retires its extents. The edges next to the window keep release 1.5's
  outcome. The cases listed under Open and not run below stay open.
- The plan (Plan of the media-cache engine, section Metal-only fix of release
  1.6) gives the check, the cases that it catches and those that it cannot,
  the logic on the spares by instance and group, the nets cut and made, the
  timing of every new net at both corners, and the ceiling on rerouted nets.
  It was written with the first RTL patch and the stage's first runs, not
  before them. A review against concrete cases then found seven faults, rows
  F1 to F7 of the design review; row F1 (a stall on ``bm_img`` hid the first
  form of the check) changed the fix before the release's runs.
- The fix stage (``flow/metal_fix.tcl``) rewires only, from the committed fix
  files ``flow/fix_1_6_120.txt`` and ``flow/fix_1_6_133.txt``. On both grades it
  added, removed, moved and changed no cell, fill included, and its setup,
  hold and slew figures on sign-off's extraction kept the margins. Its
  failure paths for a spare outside its stated group, a floating input, a
  leaf over eight sinks, a cell added, a cell moved, a lost margin and nets
  over the ceiling each failed on a bad input (``make release-1-6-faults``).
- The patched RTL synthesized at each grade's period is proved equal to the
  RTL, and each grade's fixed layout is proved equal to the patched RTL by the
  project's placed equivalence.
- Whole sign-off runs of both configurations with ``--record`` gave SIGNOFF
  PASS (31 checks each): base layers, pins, pin order and outline unchanged
  against release 1.5's final DEF with no exception, equivalence with the
  resynthesized patched RTL, cells added, removed, moved and resized 0, nets
  rerouted 25 and 27 under the plan's 48 and 54, setup over 0.2 ns and hold
  over 0.05 ns.
- The project's checks pass on both grades' release 1.6 databases: the
  floorplan check with the fix's spares as logic and the rest held, placed
  equivalence, scan shift through eight chains of release 1.5's lengths, the
  four-state run of the final netlist with the fix's flop, the clock check
  with that flop on one leaf, the hold share and the schedule. The fix's
  parts of the clock and floorplan checks each failed once on a bad copy of
  the database (``make release-1-6-check-faults``).
- The bench on the patched copy passes every run, with the 5-cycle commit
  bound and the 1,024-cycle sector interval, coverage is 99.1% of lines and
  98.1% of branches, the mutants' survivors are release 1.5's four with none
  in the new logic, and a bench fault in each configuration that takes the
  fix out fails the early-word case. ``make ci`` runs that case alone; in a
  clean clone of commit ``c64c0d6`` with an empty ``HOME`` it passed 13 steps in
  13 minutes 38 s.
- ``make signoff`` passed in one piece in a clean clone of commit ``f7d8cd5``: all
  19 steps in 2 hours 19 minutes. It rebuilt the nine layouts of releases 1.0
  to 1.6 to their recorded checksums, release 1.6's two release runs gave
  SIGNOFF PASS (32 checks each, the nine bench faults and the record among
  them; the lock is not applicable in a clone), and both grades' project
  checks, the early-word case, the stage's and the checks' failure runs, and
  both grades' views with their failure runs passed (run record Metal-only fix
  of release 1.6).
- ``make views`` of both grades, on the main build against the record runs'
  folders (``VIEWS_SIGNOFF_release_1_6=build/signoff/mce_release_1_6_record``
  and the 133 MHz grade's), read every view back within 0.1 ps of sign-off
  with the block's constraints and within 2.0 and 2.2 ps with the hand-off
  constraints, each timing model written in a session of its own.

Open and not run
~~~~~~~~~~~~~~~~

Each grade keeps the open items of releases 1.5 and before. These are release
1.6's own:

- A formatter that holds back its last band word until the rewrite has left
  the engine, about three ``chan_clk`` cycles and one ``core_clk`` cycle after the
  last rewrite word, and one that sends other words between its band and its
  status word, are not caught, and such a pass completes as in release 1.5.
- The fix's flop is on no scan chain, so a manufacturing scan test does not
  reach it; its stuck-at faults are seen only by a functional test.
- A channel reset in the 100 ns after a status word can give status 5 with
  nothing retired (row F3). That was found by reasoning, is not simulated, and
  the bench's model does not allow it.
- No run breaks the port rule at 80 MHz.
- The stage's failure paths for antenna and router violations had no bad
  input.
- The whole-band run was not run on release 1.6's RTL, and the kit's extra DRC
  and density rules were not run on release 1.6.

Open from earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~

These items of earlier releases are still open in release 1.6.

- The views folder of release 1.3 in the main build held release 1.2's
  ``mce.gds``, which ``make views -o`` had kept, and the read-back of that time
  did not compare the GDS with the variant's. The read-back now fails on such
  a copy, and the integration notes warn about ``-o``. Whether the views that
  release 1.3 handed off carried such a copy was not checked.
- Row S9: no simulation reaches the drop count's decrement, and coverage
  lists it as unreached. A formal cover, bounded to 20 core cycles from a
  reset, finds no input that the interface allows that reaches it in the RTL,
  and reaches it where the write pointer synchronizer's first stage settles
  one cycle late, which silicon can do, so the logic stays. The covers do not
  check what follows a decrement, and no unbounded proof finished.
- The mutant of row S7 still counts as a survivor of the mutant check, since
  its proof is outside that check.
- Up to release 1.5, a word that breaks the 50 ns rule on ``fmt_rd`` can be
  merged, with the outcome that the interface gave then (row D1); release 1.6
  closes that for the cases under Closed in
  release 1.6 above. Release 1.2's patch copies each
  cone behind a changed select, 848 cells where synthesis of the change added
  390, and its generator proves reused nets with ABC's SAT sweep rather than
  the project's equivalence tool, which proves the result. Release 1.3 repairs
  the timing of that patch and does not replace it (run record Setup margin of
  the functional ECO).
  The kit's extra DRC rules were not run on the layouts of releases 1.2 and
  1.3.
- The block is closed to the platform's cell Liberty, revision 0.1.3, which
  sign-off reads. With the kit's revision 0.1.4, a probe outside ``make views``
  reads release 1.3 at +0.013 ns of setup in ``func`` at the slow corner and
  +0.029 ns of hold in ``shift`` at the fast one, met but under the margins.
  Synthesis, the equivalence check, the bench and the project's own checks
  still read the kit's revision.
- The setup repair of release 1.3 times with the functional ECO's extraction,
  which reads setup lower than sign-off and hold at the fast corner up to
  0.012 ns higher. Its antenna, route and frozen-cell failure paths were not
  seen to fail on a bad input.
- Three mutants of release 1.1 survive in releases 1.2 and 1.3 too, within the
  bars. One needs more than 16 window extents merged in one pass, a band read across more than 16 groups, which
  does not fit the bench's time budget. ``make bench-band`` cleans a whole band
  outside the sign-off runs and fails on that mutant. One (``~scan_mode`` held
  at 1 in the core flush) differs only while ``scan_mode`` is high and the
  flush synchronizer holds 1, which needs a reset asserted in scan mode or
  scan mode entered before a reset's flush has ended, both of which the
  interface forbids. One (``retire_received_q`` without its reset) changes a
  register that is read only in retirement, which a pass reaches only after
  ``start`` has cleared it. The reasons are in the run record Function gaps
  after sign-off, and neither is proved formally.
- Some lines of the bench's model cases M2, M4 and M6 were not seen to fail
  alone, since another check caught each bad copy first. The seven bench
  faults of ``signoff/mce.toml`` take about 12 minutes, so they run at a
  release only (``--release``).
- The whole-band run was not run on the netlists, which would take 9 to 28
  hours. Its streams never stall, so back-pressure over a whole band is not
  tested.
- The kit's extra DRC rules ran twice under their own configuration,
  and the two parts with the front-end and latch-up rules did not end within
  the sign-off command's 180-minute time-out, so they have no verdict. The
  other four parts and the main deck found no marker (run record Release 1.0).
  A third run, on the layout of release 1.1 with three times the time-out,
  had spent 4 hours 29 minutes in the extra rules' part without an end when
  this release was recorded. The kit's density rules were
  not run, and the block has no metal fill of its own. The SRAM macros are
  checked at their pins only.
- A completion's extent beats are never split, so a commit whose completion
  meets another completion's beats at the port waits behind them. The bank
  writes the extent at E4 in every case, and such commits count as contended.
- The hand-off constraints name one reference register for every corner, so
  their port slacks differ from the block's own by up to 4.0 ps in release 1.3
  (10.1 ps in release 1.2, 11.8 ps in release 1.1).
- Placing each bank's pipeline under its macro cut the global-route overflow
  from 11 edges to 3 but lengthened the wire by 17%, and was not kept
  (run record Placement by the data flow).
- The protocol models were written after the RTL, and each leaves out parts
  that the page Protocol models (``model/README.rst``)
  lists.
- The diode stage's antenna repair has never run, since the router left no
  antenna violation after the stage, so that part of the stage is not
  exercised. The stage's hold reading was compared with sign-off's at nine
  ends only (Plan of the media-cache engine, section Diode stage margins).
- The timing ECO's margins are set in ``flow/flow.mk``, which is not among the
  ECO stage's inputs, so a changed margin alone does not redo that stage. The
  diode stage stamps its settings by content. The ECO's rule is part of
  release 1.0's scripts and was left as it is.

Release 1.5 of the media-cache engine, spare cells in both grades
-----------------------------------------------------------------

Release 1.5 adds spare cells to the base layers of both grades, so that a small
functional fix found after the masks are made can be made on the metal layers
alone. Release 1.5 at 120 MHz is release 1.3's final layout with the spares,
and release 1.5 at 133 MHz is release 1.4's. The RTL, the bench, the function,
every existing cell's place and size, the clock tree, the pins and their order,
the outline, the power grid and feed points, and every target stay as they
were. The layouts are the flow variants ``release_1_5`` and ``release_1_5_133``, built
from the scripts of commit ``7c9741b`` and tagged ``v1.5``, and their sign-off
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

Closed in release 1.5
~~~~~~~~~~~~~~~~~~~~~

- The spares were planned before the stage was written (Plan of the
  media-cache engine, section Spare cells): the mix from the cells that the
  block's own changes used, 129 groups of 18 cells (30,662 um2, 5.8% of the
  synthesized area), a grid weighted to the logic with a reach of 160 um in
  the band and 250 um in the channels, how each spare is held and what a
  metal-only fix adds. A review of that section against concrete cases found
  14 faults, rows P1 to P14 of the design review, each fixed in the plan or in
  the checks before the stage ran.
- The spare stage (``flow/spare_cells.tcl``) ran on release 1.3's and release
  1.4's final databases from the committed places files, moved, resized and
  removed no cell, took out only the fill under the spares, and passed its own
  checks of places, ties, reach, routing and timing on sign-off's extraction.
  Its site, floating-input, reach, margin and blocked-route failure paths each
  failed on a bad input (``make release-1-5-faults``).
- Whole sign-off runs of both configurations passed every check but the
  record, which needs the figures of a ``--record`` run: frozen logic, pins, pin
  order, outline, placement and clock tree with the spares as the only
  exception, equivalence and the RTL check with the spares in, and the goals
  (cells moved, resized and removed 0, nets rerouted 891 and 863 under 1,539
  and 1,389, setup and hold over 0.2 and 0.05 ns). The record runs then gave
  SIGNOFF PASS (31 checks) on both grades, and wrote their figures to
  ``runs/signoff.csv``.
- The project's checks pass on both grades' release 1.5 databases: the places
  written again, the floorplan check with its new spare part (now run on the
  routed DEF), placed equivalence, scan shift through eight chains of
  unchanged length, the four-state run of the final netlist, the clock check,
  which sets the spare flops apart, the hold share and the schedule. The spare
  parts of the clock and floorplan checks each failed once on a bad copy of
  the database (``make release-1-5-check-faults``).
- ``make signoff`` now rebuilds releases 1.0 to 1.4 and fails on any layout off
  its recorded checksum (``flow/release_checksums.txt``), and signs off release
  1.5. ``make signoff-earlier`` signs off releases 1.0 to 1.4 again, which took
  over three and a half hours in one piece. In a clean clone of commit
  ``8983ca9`` it rebuilt all seven layouts of releases 1.0 to 1.5 to their
  recorded checksums, the 120 MHz release run gave SIGNOFF PASS (32 checks,
  the eight bench faults and the record among them), and every later step
  passed: the project's checks of both grades, the stage and check failure
  runs, the trial fix and the views. Its 133 MHz release run failed four of
  its bench faults when the machine's disk filled (``No space left on
  device``), so that build is not a pass in one piece. A second clean build, of
  commit ``7c9741b`` with the disk cleared, rebuilt the seven layouts to their
  checksums again, and both release runs gave SIGNOFF PASS (32 checks each,
  the eight bench faults and the record among them) in 74 minutes, followed by
  both grades' project checks, failure runs, trial fix, views and views'
  failure runs: all 17 steps passed in one piece in 2 hours 15 minutes (run
  record Spare cells of release 1.5).

Open and not run
~~~~~~~~~~~~~~~~

Release 1.5 changes no RTL, and each grade keeps the open items of the
release that it builds on, release 1.3 or 1.4 below. These are its own:

- The only fix tried with the spares is a trial on the 133 MHz database that
  drives two data pins through spare buffers (``make release-1-5-trial-fix``,
  metal only by sign-off's base-layer check, 0.18 to 0.19 ns of setup each).
  No fix that changes the logic was tried, so what its gates add comes from
  OpenSTA on one cell with a lumped wire (Plan of the media-cache engine,
  section Spare cells).
- At 133 MHz the merge's CRC update takes no spare at the full reach within
  the margin, only a near one (the trial's buffer at 33 um kept +0.288 ns), and
  a 10-bit compare such as row D1's status check finds too few XOR2 and XNOR2
  within reach of the merge, so such fixes need new base layers (Plan of the
  media-cache engine, section Spare cells).
- At 120 MHz the stage reads ``shift`` hold at the fast corner at
  ``fmt_wr_data[25]`` as +0.047 ns, under its 0.05 ns margin, before and after
  the spares alike, where sign-off reads the same database at +0.060 ns. The
  stage times the port with the SDC's output delay, and sign-off with its own
  port budgets.
- The stage's failure paths for a changed start cell, rerouted nets over the
  ceiling and antenna violations were not given a bad input. The site,
  floating-input, reach, margin and blocked-route paths were.
- The kit's extra DRC rules and density rules were not run on release 1.5, as
  on releases 1.2 to 1.4.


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
hold to 0.05 ns. Its layout was built from commit ``7d4b506``, tagged ``v1.4``.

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

Closed in release 1.4
~~~~~~~~~~~~~~~~~~~~~

- The grade's budgets were derived before synthesis (Plan of the media-cache
  engine, section 133 MHz grade budgets), from release 1.3's layout timed at
  7.5 ns, and a review of them against concrete paths found three faults,
  rows G1 to G3 of the design review, each fixed in the plan.
- Synthesis at 7.5 ns with the platform's cell Liberty gave 31,113 cells and
  527,388 um2, 53.0% starting utilization in the frozen outline, and the
  equivalence check proves it equal to the RTL. No RTL change was needed.
- The layout is the block's own flow with the grade's settings: the pins fixed
  from release 1.3's final DEF (``flow/pins_release_1_3.tcl``), a macro clock
  aim for each bank, the macro clock buffers at their taps, and post-route
  stages that time with sign-off's extraction. The timing ECO repairs to
  0.3 ns and the diode stage puts a diode on the 143 inputs that had none. Its
  stage read +0.309 ns of setup, as sign-off then did.
- A whole run of the grade's configuration (``signoff/mce_133.toml``) gave
  SIGNOFF PASS (31 checks), with release 1.3's pins, pin order and outline
  kept and the bench and gate-level runs at 7.5 ns, and its release run
  SIGNOFF PASS (33 checks, the eight bench faults and the record included).
- ``make signoff`` in a clean clone of commit ``261e207`` passed its 28 steps of
  releases 1.0 to 1.3 in 2 hours 49 minutes, with SIGNOFF PASS in their four
  configurations and every database at its recorded checksum. A clean clone
  of commit ``0455ad9``, with every script of the grade, rebuilt releases 1.0 to
  1.3 to the same checksums and the grade to the main build's final DEF
  (``4a06ca3e49b6``) in 13 minutes 47 s, and ``make signoff-133`` there passed its
  six steps in 54 minutes (run record 133 MHz grade).
- The project's checks pass on the grade's final database: floorplan, placed
  equivalence, scan shift through all eight chains, the four-state run,
  insertion delay, skew, the schedule against ``flow/skew_schedule_133.csv``,
  and the hold share (``make grade-133-checks``).
- The bench at 7.5 ns measures the 5-cycle commit bound and the 1,024-cycle
  interval at 60 and 100 MHz.
- ``make ci`` with the grade's synthesis, equivalence, placement and early
  sign-off passed in clean clones with an empty ``HOME``: 12 steps in 11
  minutes 40 s at commit ``7d4b506``, and in 16 minutes 20 s at commit ``8140f62``
  beside other runs.

Open and not run
~~~~~~~~~~~~~~~~

Release 1.4 changes no RTL, so the open items of releases 1.0 to 1.3 below
stand for it too. These are its own:

- The grade is closed to the platform's cell Liberty, revision 0.1.3, which
  sign-off reads. A probe with the kit's revision 0.1.4, outside the
  repository, reads -0.031 ns of setup in ``func`` at the slow corner on the
  merge's CRC update and 0.045 and 0.037 ns of hold at the fast corner in
  ``func`` and ``shift``, so a chip that times the grade with 0.1.4 sees a miss
  (run record 133 MHz grade). How many endpoints fail there was not counted.
  Time the grade with the platform's revision 0.1.3, which sign-off reads, or
  expect that miss.
- The grade's global route left 14 gcell edges on Metal5 over the derated
  capacity, every one with free tracks, and detailed routing was started with
  them. The router left no violation.
- ``make check-clocks`` on the grade reads the layout tool's own extraction of
  the final database, as it does for release 1.3. The skew schedule's table
  and the post-route stages read sign-off's.
- Of the grade's new failure paths, ``make grade-133-pins`` failed on a moved
  pin, the pin stage on a file short of one pin, the post-route stages on a
  wrong extraction rules file, and the views' source checks on copies from
  another variant. The macro clock taps under ``SRAM_CLOCK_BUFFER_AT_TAP`` were
  not given a bad input.
- The kit's extra DRC rules and density rules were not run on the grade's
  layout, as on releases 1.2 and 1.3.
- The whole-band run was not run on the grade's netlists.
- ``make signoff`` was not run in one piece at the final commit. Its steps of
  releases 1.0 to 1.3 ran in a clean clone of commit ``261e207``, and its
  grade's steps (``make signoff-133``) in a clean clone of commit ``0455ad9``,
  where releases 1.0 to 1.3 were rebuilt from scratch to their recorded
  checksums but not signed off again. The commits between change the shared
  scripts only where the grade's settings are set.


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
setup slack of at least 0.2 ns. The release is commit ``8873d16``, tagged
``v1.3``, and every hand-off file is made from it by ``make views`` after ``make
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

Each item below stands with its figure and reason.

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

Make targets of earlier releases
--------------------------------

The README lists the targets of the current release. These are the targets of
releases 1.0 to 1.7, which run at commit ``a60e614``. Its ``make signoff``
rebuilds releases 1.0 to 1.7 to their recorded checksums and signs off release
1.7 and the 133 MHz grade's release 1.6; here it is ``make signoff-1-7``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - What it does
   * - ``make signoff-1-6``
     - signs off release 1.6 again on both grades, as ``make signoff`` did up to release 1.6
   * - ``make release-1-7-sources``, ``make release-1-7-synth``, ``make release-1-7-equivalence``
     - release 1.7's patched copy of the RTL and bench, its synthesis at 8.333 ns, and its equivalence
   * - ``make release-1-7-gated-equivalence``, ``make release-1-7-gated-fault``
     - release 1.7's netlist proved equal to release 1.6's patched RTL with the clock gates as enables, and that proof's failure run on a copy whose pass gate lacks one enable term
   * - ``make release-1-7-bench``, ``make release-1-7-coverage``
     - the sign-off bench, coverage and mutant checks on release 1.7's patched copy
   * - ``make release-1-7-base``
     - the whole flow to GDS on release 1.7's netlist, in release 1.3's floorplan with its macros, grid and pins (variant ``release_1_7_base``)
   * - ``make release-1-7``
     - release 1.5's spare plan on that final database, and the variant's final database and GDS (variant ``release_1_7``)
   * - ``make release-1-7-checks``
     - the project's checks on release 1.7's database
   * - ``make views VIEWS_VARIANT=release_1_7 VIEWS_DIR=build/mce/views_1_7``
     - release 1.7's hand-off views: GDS, LEF with antenna areas, Liberty at three corners, netlist, SPEF, stand-alone SDC and the skew schedule, each read back as the chip loads it and against its sign-off run
   * - ``make release-1-6-sources``, ``make release-1-6-synth``, ``make release-1-6-equivalence``, and the same with ``-133``
     - release 1.6's patched copy of the RTL and bench, its synthesis at each grade's period, and its equivalence
   * - ``make release-1-6``, ``make release-1-6-133``
     - the metal-only fix on release 1.5's final database of each grade, and the variant's final database and GDS
   * - ``make release-1-6-checks``, ``make release-1-6-133-checks``
     - the project's checks on each grade's release 1.6 database
   * - ``make release-1-6-faults``, ``make release-1-6-check-faults``
     - the fix stage's failure runs, and the failure runs of the clock and floorplan checks' parts for the fix
   * - ``make release-1-6-bench``, ``make release-1-6-coverage``, ``make release-1-6-early-word``
     - the sign-off bench, coverage and mutant checks on release 1.6's patched copy, and the early-word case alone
   * - ``make release-1-6-ceiling``, ``make release-1-6-133-image``
     - the plan's ceiling on rerouted nets from the fix file, and the 133 MHz grade's layout with the fix marked
   * - ``make views VIEWS_VARIANT=release_1_6 VIEWS_DIR=build/mce/views_1_6``, and ``release_1_6_133`` into ``build/mce/views_1_6_133``
     - release 1.6's hand-off views of each grade, read back against its sign-off run
   * - ``make power-breakdown-1-7``, ``make power-breakdown-1-6``, ``make power-breakdown-1-6-133``
     - sign-off's power of the release's final database by group and by unit at the typical corner, with leakage at the slow corner, on the workload of its sign-off run with ``--record``
   * - ``make signoff-1-5``
     - signs off release 1.5 again, as ``make signoff`` did up to release 1.5
   * - ``make signoff-earlier``
     - signs off releases 1.0 to 1.4 again: their sign-off runs and every project check, as ``make signoff`` did up to release 1.4
   * - ``make release-1-5``, ``make release-1-5-133``
     - the spare stage on release 1.3's or release 1.4's final database, and the variant's final database and GDS
   * - ``make release-1-5-places``, ``make release-1-5-133-places``
     - writes the grade's places again from its final DEF and ``flow/spare_plan.toml``, and fails where the committed places file differs
   * - ``make release-1-5-checks``, ``make release-1-5-133-checks``
     - the project's checks on each grade's release 1.5 database
   * - ``make release-1-5-faults``, ``make release-1-5-check-faults``
     - the spare stage's failure runs on bad places files and the checksum comparison on a wrong table, and the failure runs of the clock and floorplan checks' spare parts
   * - ``make release-1-5-133-image``
     - the 133 MHz grade's release 1.5 layout with the spare groups marked
   * - ``make views VIEWS_VARIANT=release_1_5 VIEWS_DIR=build/mce/views_1_5``, and ``release_1_5_133`` into ``build/mce/views_1_5_133``
     - release 1.5's hand-off views of each grade, read back against its sign-off run
   * - ``make views``
     - release 1.3's hand-off views (the 133 MHz grade's with the settings below): GDS, LEF with antenna areas, Liberty at three corners, netlist, SPEF, stand-alone SDC and the skew schedule, each read back as the chip loads it
   * - ``make views-antenna-trial``
     - the chip's antenna check on a stand-in wire of 1,000 um into each of a few inputs, with the hand-off LEF or the one that ``VIEWS_TRIAL_LEF`` names, failing on a violation
   * - ``make bench-band``
     - the bench's whole-band run, outside CI: a 65,536-sector band cleaned under host traffic, in about 33 minutes
   * - ``make bench-stray``
     - release 1.1's stray-word case on release 1.1's RTL, which fails
   * - ``make function-eco-sources``, ``make function-eco-synth``, ``make function-eco-equivalence``
     - release 1.2's patched copy of the RTL and bench, its synthesis, and its equivalence
   * - ``make function-eco-bench``, ``make function-eco-coverage``, ``make function-eco-stray``, ``make function-eco-band``, ``make function-eco-four-state``
     - the sign-off bench, coverage and mutant checks, the stray case, the whole-band run and the four-state run on release 1.2's patched copy
   * - ``make function-eco-patch``, ``make function-eco-patch-equivalence``
     - the functional ECO's patch file from the patched synthesis, and its proof against the patched RTL
   * - ``make function-eco``, ``make function-eco-image``, ``make function-eco-faults``
     - the functional ECO stage and the variant's final database and GDS, its layout picture, and the stage's failure runs
   * - ``make release-1-3``, ``make release-1-3-image``, ``make release-1-3-schedule-report``
     - release 1.3's setup repair on release 1.2's final database and the variant's final database and GDS, its layout picture, and its skew schedule report
   * - ``make release-1-3-sources``, ``make release-1-3-bench``, ``make release-1-3-coverage``, ``make release-1-3-stray``, ``make release-1-3-band``, ``make release-1-3-four-state``
     - release 1.3's patched copy of the RTL and bench, and the bench, coverage and mutant checks, the stray case, the whole-band run and the four-state run on it
   * - ``make release-1-3-proofs``
     - the formal cases of review rows S7 and S9 on release 1.3's patched copy, outside CI
   * - ``make grade-133-sources``, ``make grade-133-synth``, ``make grade-133-equivalence``
     - the 133 MHz grade's copy of the design description (release 1.3's RTL and bench with ``core_clk`` at 7.5 ns), its synthesis at 7.5 ns, and its equivalence
   * - ``make grade-133``, ``make grade-133-place``, ``make grade-133-route``, ``make grade-133-place-report``, ``make grade-133-image``, ``make grade-133-schedule-report``
     - the grade's layout flow (variant ``grade_133``) to GDS, through placement or route, its placement timing and congestion, its layout picture and its skew schedule report
   * - ``make grade-133-pins``
     - writes the pins of release 1.3's final DEF again and fails where ``flow/pins_release_1_3.tcl`` differs
   * - ``make grade-133-checks``, ``make grade-133-band``, ``make grade-133-bench``, ``make grade-133-coverage``
     - the project's checks on the grade's final database, the whole-band run at 7.5 ns, and the bench, coverage and mutants at 7.5 ns
   * - ``make signoff-133``
     - the grade's steps of ``make signoff`` alone, once releases 1.0 to 1.3 are built
   * - ``make views VIEWS_VARIANT=grade_133 VIEWS_DIR=build/mce/views_133``
     - the grade's hand-off views, read back against the grade's sign-off run
