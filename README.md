# mce, the media-cache engine

`mce` is the media-cache and band-rewrite engine of a drive-managed SMR disk
controller. Host writes to shingled bands land in a media-cache zone, and the
engine keeps a map of those cached extents in four 512x64 SRAM banks. When the
firmware cleans a band, the engine reads the band from the disk formatter,
substitutes every sector that has a newer copy in the media cache, checks and
regenerates each sector's CRC-32, and streams the rewrite back, one 4 KiB
sector every 1,024 channel cycles. It is one flat block in IHP SG13G2 with
about 31,000 standard cells, eight SRAM macros, and an SRAM update loop closed
with scheduled clock skew.

The block comes in two grades with one footprint, one function and one set of
ports. Release 1.3 is the 120 MHz grade (`core_clk` at 8.333 ns), built and
judged from commit `8873d16` and tagged `v1.3`. Release 1.4 is the 133 MHz
grade (`core_clk` at 7.5 ns): release 1.3's RTL synthesized at 7.5 ns and laid
out again in release 1.3's outline, with its pins, macros and grid, as the
flow variant `grade_133`, built from commit `7d4b506` and tagged `v1.4`.

Release 1.5 adds spare cells to the base layers of both grades, so that a
later functional fix can be made on the metal layers alone: 129 groups of 18
cells on each grade's final database, placed on sites where only fill stood,
with every input tied and every output open (flow variants `release_1_5` and
`release_1_5_133`, built from commit `7c9741b`, tagged `v1.5`).

Release 1.6 is the first such fix, on both grades. A word that the formatter
sends on `fmt_rd` in the 50 ns after a `BAND_READ` can be taken as the first
band word, and release 1.5 could then rewrite the band one word late and
retire its extents with status 0, losing the host's data without an error
(row D1 of the design review). Release 1.6 completes such a pass with the new
`CLEAN` status 5, band read out of step, and retires nothing. The fix takes
nine spares of each grade and rewires two existing input pins, and it changes
only the metal layers and the netlist: every cell, spare or not, keeps its
master and place, fill included (flow variants `release_1_6` and
`release_1_6_133`). The RTL and bench changes are the patches
`eco/1_6/rtl.patch` and `eco/1_6/tb.patch`, which make applies to a copy.
Release 1.6's figures below come from commit `f7d8cd5`, whose scripts built
the layouts that the main build signed off and that a clean build of the same
commit reproduced byte for byte and signed off in one piece. The release note for the chip's
top-level owner is [doc/release.rst](doc/release.rst), the integration notes
give the new status and the spares that the fix takes and leaves, and the runs
are in the run records Spare cells of release 1.5 (`runs/release_1_5.rst`) and
Metal-only fix of release 1.6 (`runs/release_1_6.rst`).

![Routed layout of release 1.6 at 133 MHz: the nine spares that the fix takes boxed in red and its new wires in blue, map banks along the north edge, crossing macros along the south edge](runs/mce_1_6_133_fix.png)

## Targets and results

Setup is read at the slow corner (1.08 V, 125 C) and hold at the fast corner,
each in the configuration's own sign-off run. Release 1.6's columns come from
the whole sign-off runs with `--record` of `signoff/mce_release_1_6.toml` and
`signoff/mce_133_release_1_6.toml` and from `make release-1-6-checks` and
`make release-1-6-133-checks`, all on the layouts of commit `f7d8cd5`, and
release 1.5's columns from its own runs.

| Target | Limit | Release 1.5, 120 MHz | Release 1.6, 120 MHz | Release 1.5, 133 MHz | Release 1.6, 133 MHz | Run |
|---|---|---|---|---|---|---|
| `core_clk` period | 8.333 ns, 7.5 ns | 8.333 ns | 8.333 ns | 7.5 ns | 7.5 ns | sign-off |
| setup slack, `func` | at least 0 (the stages keep 0.2) | +0.292 ns | +0.292 ns | +0.298 ns | +0.290 ns | sign-off |
| hold slack, `func` | at least 0 (the stages keep 0.05) | +0.066 ns | +0.066 ns | +0.072 ns | +0.072 ns | sign-off |
| setup and hold slack, `shift` | at least 0 | +2.061 and +0.060 ns | +2.061 and +0.061 ns | +3.942 and +0.072 ns | +3.940 and +0.072 ns | sign-off |
| insertion delay | at most 2.7 ns | 2.159 ns func, 2.218 ns shift | 2.161 and 2.219 ns | 1.867 ns func, 1.938 ns shift | 1.867 and 1.938 ns | the clock check of each release's checks |
| skew outside the schedule, port registers included | at most 0.6 ns | 0.421 ns func, 0.554 ns shift | 0.422 and 0.556 ns | 0.273 ns func, 0.345 ns shift | 0.273 and 0.345 ns | as above |
| scheduled offsets on the six SRAM read clocks | within 1.2 ns of nominal | within tolerance, -0.23 to -0.70 ns | within tolerance, -0.23 to -0.70 ns | within tolerance, -0.22 to -0.70 ns | within tolerance, -0.22 to -0.70 ns | `doc/skew_schedule.rst`, checked by the same targets |
| hold buffers and delay cells | under 8% of cell area | 0.49%, 0.47% with the spares | 0.49%, 0.47% with the spares | 0.52%, 0.50% with the spares | 0.52%, 0.50% with the spares | the hold-share check of each release's checks |
| starting utilization | 53% | 53.00% | 53.00% | 53.01% | 53.01% | floorplan check |
| final utilization, cells and macros over the core | | 58.98% | 58.98% | 58.70% | 58.70% | floorplan check, sign-off |
| die area, the outline frozen at the RTL freeze | 3,365,000 to 3,366,000 um2 | 3,365,521 um2 | 3,365,521 um2 | 3,365,521 um2 | 3,365,521 um2 | sign-off |
| static IR drop per rail, from the chip's feed points | at most 3% | 0.064% VDD, 0.056% VSS | 0.064% VDD, 0.056% VSS | 0.068% VDD, 0.074% VSS | 0.068% VDD, 0.074% VSS | sign-off |
| power of the workload, typical corner | | 48.4 mW | 48.4 mW | 50.9 mW | 51.0 mW | sign-off |
| sector interval at 100 MHz and at 60 MHz | at most 1,024 cycles | 1,024 and 1,024 | 1,024 and 1,024 | 1,024 and 1,024 | 1,024 and 1,024 | bench `+test=workload`, `+test=chan60`, at the grade's `core_clk` |
| sector interval over a whole 65,536-sector band | at most 1,024 cycles | release 1.3's RTL, 1,024 mean and worst | not run on release 1.6's RTL | release 1.3's RTL, 1,024 mean and worst | not run on release 1.6's RTL | `make release-1-3-band`, `make grade-133-band` |
| commit visibility | at most 5 cycles | 5 | 5 | 5 | 5 | bench, every run |
| standard cells (an estimate) | about 31,000 | 31,399 synthesized, 2,322 spares added | the same cells; 31,620 in the synthesis that equivalence compares | 31,113 synthesized, 2,322 spares added | the same cells; 31,160 in that synthesis | synthesis, sign-off |
| DRC, LVS, antennas, router violations | none | none | none | none | none | sign-off |
| cells added, moved, resized or removed by the stage | 0 | 0 moved, resized or removed | 0 | 0 moved, resized or removed | 0 | sign-off's frozen check |
| base layers, pins, pin order and outline against release 1.5 | unchanged | | unchanged | | unchanged | sign-off's frozen check |
| nets rerouted, the new nets among them | at most the plan's ceiling | 891 of 1,539 | 25 of 48 | 863 of 1,389 | 27 of 54 | sign-off's frozen check |
| spares taken by a fix | | none | 9 of 1,806, in 3 groups | none | 9 of 1,806, in 3 groups | the fix stage, the floorplan check |
| register and logic cells within reach of a spare of each kind | 160 um in the band, 250 um in the channels | every cell, worst 144.8 um in the band | every cell, with the taken spares out | every cell, worst 157.3 um in the band | every cell, with the taken spares out | the spare and fix stages, the floorplan check |
| hand-off netlist and parasitics against sign-off, worst slack of each mode and corner | within 10 ps | within 0.1 ps with the block's constraints, 2.1 ps with the hand-off constraints | within 0.1 ps with the block's constraints, 2.0 ps with the hand-off constraints | within 0.1 ps with the block's constraints, 2.3 ps with the hand-off constraints | within 0.1 ps with the block's constraints, 2.2 ps with the hand-off constraints | `make views` |
| antenna diode on every signal input's net | every input | 151 of 151 | 151 of 151 | 151 of 151 | 151 of 151 | the diode stage, `make views` |
| stray `fmt_rd` word 1 to 20 `chan_clk` edges before a `BAND_READ`, at 100 and 60 MHz | dropped | dropped, every pass | dropped, every pass | dropped, every pass | dropped, every pass | bench `+test=stray` |
| word inside the 50 ns after a `BAND_READ`, which breaks the port rule | dropped, or the pass fails and retires nothing | not run on release 1.5's RTL; with the fix taken out (a bench fault of release 1.6), the taken word ends with status 0 and its extent retired | dropped at edges 1 to 4 (100 MHz) and 1 and 2 (60 MHz), status 5 and nothing retired at the last edge, with `bm_img` ready or stalled | not run | dropped at edges 1 to 3 (100 MHz) and 1 or 1 and 2 (60 MHz), status 5 and nothing retired at every later edge | bench's early-word case in `+test=random +seed=2 +then=stray` |

The block is one flat level, so the sign-off timing above is already flat
timing across the whole design. The size check of the sign-off command is the
specification's ceiling of 62,000 cells, twice the planned 31,000, because
synthesis settings alone move the count by half.

## Status

The RTL is frozen at commit `4eb4547`, and the outline at commit `ffc2f5c`:
the die is 3,634.08 x 926.10 um and the core 3,613.92 x 903.42 um. Release 1.2
changes the RTL only through `eco/rtl.patch`, which make applies to a copy,
release 1.3 adds only the bench patch `eco/1_3/tb.patch`, releases 1.4
and 1.5 keep release 1.3's RTL and bench, and release 1.6 changes the RTL and
bench only through `eco/1_6/rtl.patch` and `eco/1_6/tb.patch`.

Closed in release 1.6:

- Row D1 of the design review, for the cases that the bench's early-word case
  shows caught: a word inside the 50 ns after a `BAND_READ`, at every
  `chan_clk` edge of the window at 100 and 60 MHz on both grades, with
  `bm_img` ready or stalled in 80% of its cycles, is either dropped or ends
  the pass with status 5 and nothing retired, and the next pass of the band
  retires its extents. The edges next to the window keep release 1.5's
  outcome. The cases listed under Open stay open.
- The plan (Plan of the media-cache engine, section Metal-only fix of release
  1.6) gives the check, the cases that it catches and those that it cannot,
  the logic on the spares by instance and group, the nets cut and made, the
  timing of every new net at both corners, and the ceiling on rerouted nets.
  It was written with the first RTL patch and the stage's first runs, not
  before them. A review against concrete cases then found seven faults, rows
  F1 to F7 of the design review; row F1 (a stall on `bm_img` hid the first
  form of the check) changed the fix before the release's runs.
- The fix stage (`flow/metal_fix.tcl`) rewires only, from the committed fix
  files `flow/fix_1_6_120.txt` and `flow/fix_1_6_133.txt`. On both grades it
  added, removed, moved and changed no cell, fill included, and its setup,
  hold and slew figures on sign-off's extraction kept the margins. Its
  failure paths for a spare outside its stated group, a floating input, a
  leaf over eight sinks, a cell added, a cell moved, a lost margin and nets
  over the ceiling each failed on a bad input (`make release-1-6-faults`).
- The patched RTL synthesized at each grade's period is proved equal to the
  RTL, and each grade's fixed layout is proved equal to the patched RTL by the
  project's placed equivalence.
- Whole sign-off runs of both configurations with `--record` gave SIGNOFF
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
  the database (`make release-1-6-check-faults`).
- The bench on the patched copy passes every run, with the 5-cycle commit
  bound and the 1,024-cycle sector interval, coverage is 99.1% of lines and
  98.1% of branches, the mutants' survivors are release 1.5's four with none
  in the new logic, and a bench fault in each configuration that takes the
  fix out fails the early-word case. `make ci` runs that case alone; in a
  clean clone of commit `c64c0d6` with an empty `HOME` it passed 13 steps in
  13 minutes 38 s.
- `make signoff` passed in one piece in a clean clone of commit `f7d8cd5`: all
  19 steps in 2 hours 19 minutes. It rebuilt the nine layouts of releases 1.0
  to 1.6 to their recorded checksums, release 1.6's two release runs gave
  SIGNOFF PASS (32 checks each, the nine bench faults and the record among
  them; the lock is not applicable in a clone), and both grades' project
  checks, the early-word case, the stage's and the checks' failure runs, and
  both grades' views with their failure runs passed (run record Metal-only fix
  of release 1.6).
- `make views` of both grades, on the main build against the record runs'
  folders (`VIEWS_SIGNOFF_release_1_6=build/signoff/mce_release_1_6_record`
  and the 133 MHz grade's), read every view back within 0.1 ps of sign-off
  with the block's constraints and within 2.0 and 2.2 ps with the hand-off
  constraints, each timing model written in a session of its own.

Open, and not run, in release 1.6:

- A formatter that holds back its last band word until the rewrite has left
  the engine, about three `chan_clk` cycles and one `core_clk` cycle after the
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

Closed in release 1.5:

- The spares were planned before the stage was written (Plan of the
  media-cache engine, section Spare cells): the mix from the cells that the
  block's own changes used, 129 groups of 18 cells (30,662 um2, 5.8% of the
  synthesized area), a grid weighted to the logic with a reach of 160 um in
  the band and 250 um in the channels, how each spare is held and what a
  metal-only fix adds. A review of that section against concrete cases found
  14 faults, rows P1 to P14 of the design review, each fixed in the plan or in
  the checks before the stage ran.
- The spare stage (`flow/spare_cells.tcl`) ran on release 1.3's and release
  1.4's final databases from the committed places files, moved, resized and
  removed no cell, took out only the fill under the spares, and passed its own
  checks of places, ties, reach, routing and timing on sign-off's extraction.
  Its site, floating-input, reach, margin and blocked-route failure paths each
  failed on a bad input (`make release-1-5-faults`).
- Whole sign-off runs of both configurations passed every check but the
  record, which needs the figures of a `--record` run: frozen logic, pins, pin
  order, outline, placement and clock tree with the spares as the only
  exception, equivalence and the RTL check with the spares in, and the goals
  (cells moved, resized and removed 0, nets rerouted 891 and 863 under 1,539
  and 1,389, setup and hold over 0.2 and 0.05 ns). The record runs then gave
  SIGNOFF PASS (31 checks) on both grades, and wrote their figures to
  `runs/signoff.csv`.
- The project's checks pass on both grades' release 1.5 databases: the places
  written again, the floorplan check with its new spare part (now run on the
  routed DEF), placed equivalence, scan shift through eight chains of
  unchanged length, the four-state run of the final netlist, the clock check,
  which sets the spare flops apart, the hold share and the schedule. The spare
  parts of the clock and floorplan checks each failed once on a bad copy of
  the database (`make release-1-5-check-faults`).
- `make signoff` now rebuilds releases 1.0 to 1.4 and fails on any layout off
  its recorded checksum (`flow/release_checksums.txt`), and signs off release
  1.5. `make signoff-earlier` signs off releases 1.0 to 1.4 again, which took
  over three and a half hours in one piece. In a clean clone of commit
  `8983ca9` it rebuilt all seven layouts of releases 1.0 to 1.5 to their
  recorded checksums, the 120 MHz release run gave SIGNOFF PASS (32 checks,
  the eight bench faults and the record among them), and every later step
  passed: the project's checks of both grades, the stage and check failure
  runs, the trial fix and the views. Its 133 MHz release run failed four of
  its bench faults when the machine's disk filled (`No space left on
  device`), so that build is not a pass in one piece. A second clean build, of
  commit `7c9741b` with the disk cleared, rebuilt the seven layouts to their
  checksums again, and both release runs gave SIGNOFF PASS (32 checks each,
  the eight bench faults and the record among them) in 74 minutes, followed by
  both grades' project checks, failure runs, trial fix, views and views'
  failure runs: all 17 steps passed in one piece in 2 hours 15 minutes (run
  record Spare cells of release 1.5).

Open, and not run, in release 1.5:


- The only fix tried with the spares is a trial that drives two data pins
  through spare buffers (`make release-1-5-trial-fix`, metal only by
  sign-off's base-layer check, 0.18 to 0.19 ns of setup each). No fix that
  changes the logic was tried, so what its gates add comes from OpenSTA on one
  cell with a lumped wire (Plan of the media-cache engine, section Spare cells).
- At 133 MHz the merge's CRC update takes no spare at the full reach within
  the margin, only a near one (the trial's buffer at 33 um kept +0.288 ns), and
  a 10-bit compare such as row D1's status check finds too few XOR2 and XNOR2
  within reach of the merge, so such fixes need new base layers.
- At 120 MHz the stage reads `shift` hold at `fmt_wr_data[25]` as +0.047 ns,
  under its 0.05 ns margin, before and after the spares alike, where sign-off
  reads +0.060 ns. The stage times the port with the SDC's output delay, and
  sign-off with its own port budgets.
- The stage's failure paths for a changed start cell, nets over the ceiling
  and antenna violations were not given a bad input.
- The kit's extra DRC rules and density rules were not run on release 1.5, as
  on releases 1.2 to 1.4.

Closed in release 1.4:

- The grade's budgets were derived before synthesis (Plan of the media-cache
  engine, section 133 MHz grade budgets), from release 1.3's layout timed at
  7.5 ns, and a review of them against concrete paths found three faults,
  rows G1 to G3 of the design review, each fixed in the plan.
- Synthesis at 7.5 ns with the platform's cell Liberty gave 31,113 cells and
  527,388 um2, 53.0% starting utilization in the frozen outline, and the
  equivalence check proves it equal to the RTL. No RTL change was needed.
- The layout is the block's own flow with the grade's settings: the pins fixed
  from release 1.3's final DEF (`flow/pins_release_1_3.tcl`), a macro clock
  aim for each bank, the macro clock buffers at their taps, and post-route
  stages that time with sign-off's extraction. The timing ECO repairs to
  0.3 ns and the diode stage puts a diode on the 143 inputs that had none. Its
  stage read +0.309 ns of setup, as sign-off then did.
- A whole run of the grade's configuration (`signoff/mce_133.toml`) gave
  SIGNOFF PASS (31 checks), with release 1.3's pins, pin order and outline
  kept and the bench and gate-level runs at 7.5 ns, and its release run
  SIGNOFF PASS (33 checks, the eight bench faults and the record included).
- `make signoff` in a clean clone of commit `261e207` passed its 28 steps of
  releases 1.0 to 1.3 in 2 hours 49 minutes, with SIGNOFF PASS in their four
  configurations and every database at its recorded checksum. A clean clone
  of commit `0455ad9`, with every script of the grade, rebuilt releases 1.0 to
  1.3 to the same checksums and the grade to the main build's final DEF
  (`4a06ca3e49b6`) in 13 minutes 47 s, and `make signoff-133` there passed its
  six steps in 54 minutes (`runs/grade_133.rst`).
- The project's checks pass on the grade's final database: floorplan, placed
  equivalence, scan shift through all eight chains, the four-state run,
  insertion delay, skew, the schedule against `flow/skew_schedule_133.csv`,
  and the hold share (`make grade-133-checks`).
- The bench at 7.5 ns measures the 5-cycle commit bound and the 1,024-cycle
  interval at 60 and 100 MHz.
- `make ci` with the grade's synthesis, equivalence, placement and early
  sign-off passed in clean clones with an empty `HOME`: 12 steps in 11
  minutes 40 s at commit `7d4b506`, and in 16 minutes 20 s at commit `8140f62`
  beside other runs.

Closed in release 1.3 and before: the record of each release in
[doc/release.rst](doc/release.rst) gives it, with the whole and release
sign-off runs of each configuration and the clean builds that rebuilt every
database with its recorded checksum.

Open, and not run, in release 1.4:

- The grade is closed to the platform's cell Liberty, revision 0.1.3, which
  sign-off reads. A probe with the kit's revision 0.1.4, outside the
  repository, reads -0.031 ns of setup in `func` at the slow corner on the
  merge's CRC update and 0.045 and 0.037 ns of hold at the fast corner in
  `func` and `shift`, so a chip that times the grade with 0.1.4 sees a miss
  (run record 133 MHz grade). How many endpoints fail there was not counted.
- The grade's global route left 14 gcell edges on Metal5 over the derated
  capacity, every one with free tracks, and detailed routing was started with
  them. The router left no violation.
- `make check-clocks` on the grade reads the layout tool's own extraction of
  the final database, as it does for release 1.3. The skew schedule's table
  and the post-route stages read sign-off's.
- Of the grade's new failure paths, `make grade-133-pins` failed on a moved
  pin, the pin stage on a file short of one pin, the post-route stages on a
  wrong extraction rules file, and the views' source checks on copies from
  another variant. The macro clock taps under `SRAM_CLOCK_BUFFER_AT_TAP` were
  not given a bad input.
- The kit's extra DRC rules and density rules were not run on the grade's
  layout, as on releases 1.2 and 1.3.
- The whole-band run was not run on the grade's netlists.
- `make signoff` was not run in one piece at the final commit. Its steps of
  releases 1.0 to 1.3 ran in a clean clone of commit `261e207`, and its
  grade's steps (`make signoff-133`) in a clean clone of commit `0455ad9`,
  where releases 1.0 to 1.3 were rebuilt from scratch to their recorded
  checksums but not signed off again. The commits between change the shared
  scripts only where the grade's settings are set.

Open from earlier releases, and still open:

- The views folder of release 1.3 in the main build held release 1.2's
  `mce.gds`, which `make views -o` had kept, and the read-back of that time
  did not compare the GDS with the variant's. The read-back now fails on such
  a copy, and the integration notes warn about `-o`. Whether the views that
  release 1.3 handed off carried such a copy was not checked.
- Row S9: no simulation reaches the drop count's decrement, and coverage
  lists it as unreached. A formal cover, bounded to 20 core cycles from a
  reset, finds no input that the interface allows that reaches it in the RTL,
  and reaches it where the write pointer synchronizer's first stage settles
  one cycle late, which silicon can do, so the logic stays. The covers do not
  check what follows a decrement, and no unbounded proof finished.
- The mutant of row S7 still counts as a survivor of the mutant check, since
  its proof is outside that check.
- Up to release 1.5, a word that breaks the 50 ns rule on `fmt_rd` can be
  merged, with the outcome that the interface gave then (row D1); release 1.6
  closes that for the cases above. Release 1.2's patch copies each
  cone behind a changed select, 848 cells where synthesis of the change added
  390, and its generator proves reused nets with ABC's SAT sweep rather than
  the project's equivalence tool, which proves the result. Release 1.3 repairs
  the timing of that patch and does not replace it (`runs/setup_margin.rst`).
  The kit's extra DRC rules were not run on the layouts of releases 1.2 and
  1.3.
- The block is closed to the platform's cell Liberty, revision 0.1.3, which
  sign-off reads. With the kit's revision 0.1.4, a probe outside `make views`
  reads release 1.3 at +0.013 ns of setup in `func` at the slow corner and
  +0.029 ns of hold in `shift` at the fast one, met but under the margins.
  Synthesis, the equivalence check, the bench and the project's own checks
  still read the kit's revision.
- The setup repair of release 1.3 times with the functional ECO's extraction,
  which reads setup lower than sign-off and hold at the fast corner up to
  0.012 ns higher. Its antenna, route and frozen-cell failure paths were not
  seen to fail on a bad input.
- Three mutants of release 1.1 survive in releases 1.2 and 1.3 too, within the bars. One needs more than 16 window
  extents merged in one pass, a band read across more than 16 groups, which
  does not fit the bench's time budget. `make bench-band` cleans a whole band
  outside the sign-off runs and fails on that mutant. One (`~scan_mode` held
  at 1 in the core flush) differs only while `scan_mode` is high and the
  flush synchronizer holds 1, which needs a reset asserted in scan mode or
  scan mode entered before a reset's flush has ended, both of which the
  interface forbids. One (`retire_received_q` without its reset) changes a
  register that is read only in retirement, which a pass reaches only after
  `start` has cleared it. The reasons are in the run record Function gaps
  after sign-off, and neither is proved formally.
- Some lines of the bench's model cases M2, M4 and M6 were not seen to fail
  alone, since another check caught each bad copy first. The seven bench
  faults of `signoff/mce.toml` take about 12 minutes, so they run at a
  release only (`--release`).
- The whole-band run was not run on the netlists, which would take 9 to 28
  hours. Its streams never stall, so back-pressure over a whole band is not
  tested.
- The kit's extra DRC rules ran twice under their own configuration,
  and the two parts with the front-end and latch-up rules did not end within
  the sign-off command's 180-minute time-out, so they have no verdict. The
  other four parts and the main deck found no marker (`runs/release_1_0.rst`).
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
  (`runs/placement_by_data_flow.rst`).
- The protocol models were written after the RTL, and each leaves out parts
  that `model/README.rst` lists.
- The diode stage's antenna repair has never run, since the router left no
  antenna violation after the stage, so that part of the stage is not
  exercised. The stage's hold reading was compared with sign-off's at nine
  ends only (Plan of the media-cache engine, section Diode stage margins).
- The timing ECO's margins are set in `flow/flow.mk`, which is not among the
  ECO stage's inputs, so a changed margin alone does not redo that stage. The
  diode stage stamps its settings by content. The ECO's rule is part of
  release 1.0's scripts and was left as it is.

## Building

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, and the sign-off command
`signoff`, which is the project's sign-off. The synthesis, layout, simulation
and equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). `make model` also needs rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the lock, design, bench, coverage and mutant checks, the bench on release 1.3's patched copy, release 1.6's early-word case, synthesis and its equivalence, the flow through global placement with its floorplan check, equivalence of the placed scan netlist, the early sign-off, the scan shift and the four-state run, and the 133 MHz grade's synthesis, equivalence, placement and early sign-off |
| `make synth`, `make place`, `make gds` | synthesis, the flow through placement, the flow to GDS |
| `make check-scan`, `make check-four-state`, `make check-clocks`, `make check-hold-share` | the project's own checks of the targets that the sign-off command does not measure |
| `make signoff` | from a clean checkout, rebuilds releases 1.0 to 1.5 to GDS and fails on a layout off its recorded checksum, builds release 1.6 on both grades and holds it to its checksum, and runs release 1.6's two release sign-off runs, its project checks, failure runs and views |
| `make signoff-1-5` | signs off release 1.5 again, as `make signoff` did up to release 1.5 |
| `make release-1-6-sources`, `make release-1-6-synth`, `make release-1-6-equivalence`, and the same with `-133` | release 1.6's patched copy of the RTL and bench, its synthesis at each grade's period, and its equivalence |
| `make release-1-6`, `make release-1-6-133` | the metal-only fix on release 1.5's final database of each grade, and the variant's final database and GDS |
| `make release-1-6-checks`, `make release-1-6-133-checks` | the project's checks on each grade's release 1.6 database |
| `make release-1-6-faults`, `make release-1-6-check-faults` | the fix stage's failure runs, and the failure runs of the clock and floorplan checks' parts for the fix |
| `make release-1-6-bench`, `make release-1-6-coverage`, `make release-1-6-early-word` | the sign-off bench, coverage and mutant checks on release 1.6's patched copy, and the early-word case alone |
| `make release-1-6-ceiling`, `make release-1-6-133-image` | the plan's ceiling on rerouted nets from the fix file, and the 133 MHz grade's layout with the fix marked |
| `make views VIEWS_VARIANT=release_1_6 VIEWS_DIR=build/mce/views_1_6`, and `release_1_6_133` into `build/mce/views_1_6_133` | release 1.6's hand-off views of each grade, read back against its sign-off run |
| `make signoff-earlier` | signs off releases 1.0 to 1.4 again: their sign-off runs and every project check, as `make signoff` did up to release 1.4 |
| `make release-1-5`, `make release-1-5-133` | the spare stage on release 1.3's or release 1.4's final database, and the variant's final database and GDS |
| `make release-1-5-places`, `make release-1-5-133-places` | writes the grade's places again from its final DEF and `flow/spare_plan.toml`, and fails where the committed places file differs |
| `make release-1-5-checks`, `make release-1-5-133-checks` | the project's checks on each grade's release 1.5 database |
| `make release-1-5-faults`, `make release-1-5-check-faults` | the spare stage's failure runs on bad places files and the checksum comparison on a wrong table, and the failure runs of the clock and floorplan checks' spare parts |
| `make release-1-5-133-image` | the 133 MHz grade's release 1.5 layout with the spare groups marked |
| `make views VIEWS_VARIANT=release_1_5 VIEWS_DIR=build/mce/views_1_5`, and `release_1_5_133` into `build/mce/views_1_5_133` | release 1.5's hand-off views of each grade, read back against its sign-off run |
| `make views` | release 1.3's hand-off views (the 133 MHz grade's with the settings below): GDS, LEF with antenna areas, Liberty at three corners, netlist, SPEF, stand-alone SDC and the skew schedule, each read back as the chip loads it |
| `make views-faults` | the read-back checks of the views, each run once on a bad copy of its view, which must fail |
| `make views-antenna-trial` | the chip's antenna check on a stand-in wire of 1,000 um into each of a few inputs, with the hand-off LEF or the one that `VIEWS_TRIAL_LEF` names, failing on a violation |
| `make model` | the two protocol models, outside CI |
| `make bench-band` | the bench's whole-band run, outside CI: a 65,536-sector band cleaned under host traffic, in about 33 minutes |
| `make bench-stray` | release 1.1's stray-word case on release 1.1's RTL, which fails |
| `make function-eco-sources`, `make function-eco-synth`, `make function-eco-equivalence` | release 1.2's patched copy of the RTL and bench, its synthesis, and its equivalence |
| `make function-eco-bench`, `make function-eco-coverage`, `make function-eco-stray`, `make function-eco-band`, `make function-eco-four-state` | the sign-off bench, coverage and mutant checks, the stray case, the whole-band run and the four-state run on release 1.2's patched copy |
| `make function-eco-patch`, `make function-eco-patch-equivalence` | the functional ECO's patch file from the patched synthesis, and its proof against the patched RTL |
| `make function-eco`, `make function-eco-image`, `make function-eco-faults` | the functional ECO stage and the variant's final database and GDS, its layout picture, and the stage's failure runs |
| `make release-1-3`, `make release-1-3-image`, `make release-1-3-schedule-report` | release 1.3's setup repair on release 1.2's final database and the variant's final database and GDS, its layout picture, and its skew schedule report |
| `make release-1-3-sources`, `make release-1-3-bench`, `make release-1-3-coverage`, `make release-1-3-stray`, `make release-1-3-band`, `make release-1-3-four-state` | release 1.3's patched copy of the RTL and bench, and the bench, coverage and mutant checks, the stray case, the whole-band run and the four-state run on it |
| `make release-1-3-proofs` | the formal cases of review rows S7 and S9 on release 1.3's patched copy, outside CI |
| `make grade-133-sources`, `make grade-133-synth`, `make grade-133-equivalence` | the 133 MHz grade's copy of the design description (release 1.3's RTL and bench with `core_clk` at 7.5 ns), its synthesis at 7.5 ns, and its equivalence |
| `make grade-133`, `make grade-133-place`, `make grade-133-route`, `make grade-133-place-report`, `make grade-133-image`, `make grade-133-schedule-report` | the grade's layout flow (variant `grade_133`) to GDS, through placement or route, its placement timing and congestion, its layout picture and its skew schedule report |
| `make grade-133-pins` | writes the pins of release 1.3's final DEF again and fails where `flow/pins_release_1_3.tcl` differs |
| `make grade-133-checks`, `make grade-133-band`, `make grade-133-bench`, `make grade-133-coverage` | the project's checks on the grade's final database, the whole-band run at 7.5 ns, and the bench, coverage and mutants at 7.5 ns |
| `make signoff-133` | the grade's steps of `make signoff` alone, once releases 1.0 to 1.3 are built |
| `make views VIEWS_VARIANT=grade_133 VIEWS_DIR=build/mce/views_133` | the grade's hand-off views, read back against the grade's sign-off run |

Make `build/` a link to a folder outside the checkout before the first build.
`make signoff` runs release 1.6's two release runs side by side, and each
copies the project for its bench faults: leave 40 GB or more free on the disk.
A clean build of commit `8983ca9` lost four of its bench faults when the disk
filled with 2.5 GB left.
`make views` compares its slacks with the sign-off run of the same final DEF,
which `make signoff` writes, so run it after `make signoff`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification's plan, with the floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): everything seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): the review table and the test of each finding
- [doc/skew_schedule.rst](doc/skew_schedule.rst): the skew schedule of both grades
- [doc/integration.rst](doc/integration.rst): notes for the chip's top-level owner
- [doc/release.rst](doc/release.rst): the release notes of releases 1.6 (a metal-only fix in both grades) to 1.0
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something
