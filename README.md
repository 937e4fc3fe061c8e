# mce, the media-cache engine

`mce` is the media-cache and band-rewrite engine of a drive-managed SMR disk
controller. Host writes to shingled bands land in a media-cache zone, and the
engine keeps a map of those cached extents in four 512x64 SRAM banks. When the
firmware cleans a band, the engine reads the band from the disk formatter,
substitutes every sector that has a newer copy in the media cache, checks and
regenerates each sector's CRC-32, and streams the rewrite back, one 4 KiB
sector every 1,024 channel cycles. It is one flat block in IHP SG13G2 at
120 MHz, with about 31,000 standard cells, eight SRAM macros, and an SRAM update
loop closed with scheduled clock skew.

This is release 1.3 of the block, built and judged from commit `8873d16`. The
commits after it add only records and documents.
Release 1.3 keeps release 1.2's ports and function. It restores the setup
margin that release 1.2's functional ECO gave away, with a setup repair on
release 1.2's final database (`flow/release_1_3.tcl`, flow variant
`release_1_3`) that sizes up 12 cells of that ECO and changes no cell of
release 1.1. Its hand-off views now extract their parasitics and read the cell
Liberty as sign-off does, and their read-back fails where its slack is more
than 10 ps from sign-off's. Its bench, a patch of its own in `eco/1_3/`,
checks the ports during a core reset. The figures below come from the runs
that the run records Setup margin of the functional ECO
(`runs/setup_margin.rst`), Hand-off parasitics (`runs/handoff_parasitics.rst`),
Bench gaps of release 1.2 (`runs/bench_gaps.rst`) and Release 1.3
(`runs/release_1_3.rst`) name. Release 1.2 (tag `v1.2`) was built and judged
from commit `620c276` (`runs/function_eco.rst`), release 1.1 (tag `v1.1`) from
commit `bd70dc9` (`runs/input_diodes.rst`), and release 1.0 (tag `v1.0`) from
commit `84d4612` (`runs/release_1_0.rst`). The release note for the chip's
top-level owner is [doc/release.rst](doc/release.rst).

Release 1.2 drops a word that the disk formatter sends on `fmt_rd` before a
`BAND_READ` leaves `bm_req`, and a `bm_fetch` beat that comes before the
`CACHE_FETCH` of its extent. It is a functional ECO on release 1.1's final
database: the RTL and bench changes are patches in `eco/` that make applies to
a copy, so `make` still builds release 1.0's and release 1.1's databases, and
a scripted stage (`flow/function_eco.tcl`) inserts the patched logic into the
routed design as the flow variant `function_eco`. The port gained one rule: no
word on `fmt_rd` in the 50 ns after a `BAND_READ`'s transfer.

![Routed layout of release 1.3: map banks along the north edge, crossing macros along the south edge](runs/mce_release_1_3_layout.png)

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| setup slack, func, slow corner (1.08 V, 125 C) | at least 0 (the ECO stages keep 0.2) | +0.292 ns | sign-off |
| hold slack, func, fast corner | at least 0 | +0.065 ns | sign-off |
| setup and hold slack, shift | at least 0 | +2.061 and +0.061 ns | sign-off |
| insertion delay | at most 2.7 ns | 2.159 ns func, 2.218 ns shift | `make check-clocks` on the routed database |
| skew outside the schedule, port registers included | at most 0.6 ns | 0.421 ns func, 0.554 ns shift | `make check-clocks` on the routed database |
| scheduled offsets on the six SRAM read clocks | within 1.2 ns of nominal | -0.55 to -0.69 ns slow, -0.20 to -0.28 ns fast | `doc/skew_schedule.rst`, checked by `make check-clocks` |
| hold buffers and delay cells | under 8% of cell area | 0.49%, 368 cells | `make check-hold-share` on the routed database |
| starting utilization | 53% | 53.00% | floorplan of the frozen outline |
| die area, the outline frozen at the RTL freeze | 3,365,000 to 3,366,000 um2 | 3,365,521 um2 | sign-off |
| static IR drop per rail, from the chip's feed points | at most 3% | 0.064% VDD, 0.056% VSS | sign-off |
| sector interval at 100 MHz and at 60 MHz | at most 1,024 cycles | 1,024 and 1,024 | bench `+test=workload`, `+test=chan60` |
| sector interval over a whole 65,536-sector band | at most 1,024 cycles | 1,024 mean and worst | `make release-1-3-band`, on release 1.3's RTL and bench |
| commit visibility | at most 5 cycles | 5 | bench, every run |
| standard cells (an estimate) | about 31,000 | 31,399 synthesized from the RTL of releases 1.2 and 1.3 (31,009 from release 1.1's) | `runs/sort_depth.rst`, `make function-eco-synth` |
| DRC, LVS, antennas, router violations | none | none | sign-off |
| hand-off netlist and parasitics against sign-off, worst slack of each mode and corner | within 10 ps | within 0.1 ps with the block's constraints, 2.2 ps with the hand-off constraints | `make views` |
| antenna diode on every signal input's net | every input | 151 of 151, each with a diffusion area in `mce.lef` | the diode stage, `make views` |
| chip wire of minimum width that every input takes | | 21,724 um | `make views` (`scripts/chip_wires.py`) |
| power of the workload, typical corner | | 48.4 mW | sign-off |
| stray `fmt_rd` word 1 to 20 `chan_clk` edges before a `BAND_READ`, at 100 and 60 MHz | dropped | dropped, every pass | bench `+test=stray` |

The block is one flat level, so the sign-off timing above is already flat
timing across the whole design. The size check of the sign-off command is the
specification's ceiling of 62,000 cells, twice the planned 31,000, because
synthesis settings alone move the count by half. The plan of about 31,000
cells holds: synthesis of release 1.2's RTL gave 31,399, and sign-off counts
28,695 without buffers and ties.

## Status

The RTL is frozen at commit `4eb4547`, and the outline at commit `ffc2f5c`:
the die is 3,634.08 x 926.10 um and the core 3,613.92 x 903.42 um, which is
the outline that 53% starting utilization gave for the synthesized cells
(527,326 um2) and the macros (1,203,010 um2). Since the freeze the RTL has
gained two assertions that only simulation reads, and its netlist is
byte-equal (`runs/function_gaps.rst`). Release 1.2 changes the RTL only
through `eco/rtl.patch`, which make applies to a copy, and release 1.3 keeps
that RTL and adds only the bench patch `eco/1_3/tb.patch`.

Closed:

- Release 1.3: the setup repair on release 1.2's final database sizes up 12
  cells that release 1.2's ECO added, moves one of them to the next site and
  routes 27 nets again. It ends at +0.252 ns by its own timing and fails under
  its 0.2 ns setup or 0.07 ns hold margin, which an impossible margin showed
  (`runs/setup_margin.rst`). A whole run of release 1.3's configuration
  (`signoff/mce_release_1_3.toml`) gave SIGNOFF PASS (31 checks) and its
  release run SIGNOFF PASS (33 checks, the eight bench faults and the record
  included), with logic, pins, pin order, outline, placement and clock tree
  held to release 1.2's final database. `make signoff` in a clean clone
  rebuilt the databases of releases 1.0, 1.1 and 1.2 with their recorded
  checksums and release 1.3's equal to the main build's, gave SIGNOFF PASS in
  all four configurations and passed all 28 of its steps in 2 hours 51
  minutes, and `make views` there wrote and read back every view of release
  1.3 (`runs/release_1_3.rst`).
- Release 1.3's hand-off views: the parasitics are extracted from the final
  DEF with the kit's cut resistances as sign-off extracts, and every view is
  made and read with the Liberty that sign-off reads. On release 1.3's final
  database the read-back gives sign-off's worst setup and hold slack of every
  mode and corner to 0.1 ps, and it fails beyond 10 ps or below zero. It
  failed on release 1.2's views as built, which read -0.203 ns of setup in
  `func` at the slow corner where sign-off read +0.191 ns
  (`runs/handoff_parasitics.rst`). This closes the views item of release 1.2.
- Review row S8: the bench checks the core-side ports 2 ns into every core
  reset and catches the mutant without the reset synchronizer's second-stage
  reset, so the mutant check ends at 27 of 30, above its bar of 26. Row S7: a
  proof under the interface's reset rules shows that the mutant without the
  merge word register's reset gives the merge's outputs unchanged
  (`make release-1-3-proofs`, `runs/bench_gaps.rst`).
- Release 1.2: the drop window (Plan of the media-cache engine, section Drop
  window) drops every `fmt_rd` word sent before a `BAND_READ`'s transfer and
  every `bm_fetch` beat sent before its `CACHE_FETCH`, which closes rows S5
  and S6 of the design review. The fix was reviewed before the RTL patch, and
  rows D1 to D6 hold the faults that the review showed. A whole run of the
  ECO's configuration (`signoff/mce_function_eco.toml`) gave SIGNOFF PASS (31
  checks) and its release run SIGNOFF PASS (33 checks, the seven bench faults
  and the record included), with pins, pin order, outline, placement and clock
  tree held to release 1.1's final database and no cell moved or removed.
  `make signoff` in a clean clone rebuilt release 1.0's and release 1.1's
  databases with their recorded checksums, applied the ECO, gave SIGNOFF PASS
  in all three configurations and passed all 20 of its steps in 1 hour 57
  minutes, and `make views` there wrote and read back every view of release
  1.2 (`runs/function_eco.rst`).
- The patched RTL passes the bench (12 runs, `+test=stray` among them),
  coverage (98.9% lines, 97.9% branches), mutants (26 of 30 and 19 of 20),
  gate-level simulation of both netlists, the four-state run and a whole
  65,536-sector band at 1,024 cycles a sector. The new `+test=stray` fails on
  release 1.1's RTL. The equivalence check proves the patched synthesis and the patched
  start netlist equal to the patched RTL, and sign-off proves the final
  netlist equal to both.
- Release 1.1: the diode stage puts a diode at each of the 107 signal inputs
  that had none, and its own configuration (`signoff/mce_diodes.toml`) gave
  SIGNOFF PASS in a whole run (31 checks) and in the release run (33 checks,
  the seven bench faults and the record included),
  with logic, pins, pin order, outline, clock tree and placement unchanged
  since release 1.0's routed database. `make signoff` in a clean clone of
  commit `93ecd0e` rebuilt the block to GDS in 3 minutes 7 s, with release
  1.0's routed database on the way (the same checksum), gave SIGNOFF PASS in
  the block's configuration (31 checks) and in the diode stage's (32 checks),
  and passed all 11 of its steps, in 79 minutes (`runs/input_diodes.rst`).
- The hand-off abstract gives a diffusion area on every signal input, and the
  read-back of `make views` fails where one has none. It failed on release
  1.0's abstract. A 1,000 um chip wire into each of six inputs that had no
  diode passes the chip's antenna check with the new abstract, and failed with
  the old one.
- Release 1.0: the release run of the sign-off command gave SIGNOFF PASS
  (32 checks, the seven bench faults and the record included), and `make
  signoff` in a clean clone of commit `84d4612` gave SIGNOFF PASS (31 checks)
  and all nine of its steps (`runs/release_1_0.rst`).
- The timing ECO after detailed routing adds three hold cells before the
  crossing macros' inputs, and its own configuration holds it to the route
  before it, with logic, pins, outline, clock tree and placement unchanged
  (`runs/timing_eco.rst`). It passes on the final database of release 1.1 too.
- The hand-off views stand alone: plain SDC with a reference register for
  each clock's mean arrival, an abstract whose antenna areas are checked
  against the routed database, and a read-back of the package as the chip
  loads it (`runs/handoff_views.rst`).
- The project's scan shift, four-state, clock, hold-share, placed-equivalence
  and floorplan checks pass on the final databases of releases 1.1, 1.2 and
  1.3. `make ci` passes in a clean clone with an empty `HOME`: 9 steps in 11
  minutes 58 s.
- A whole 65,536-sector band was cleaned on the RTL under host traffic, and
  the run fails on the surviving window-index mutant (`runs/band_run.rst`).

Open, and not run:

- Row S9: no simulation reaches the drop count's decrement, and coverage
  lists it as unreached. A formal cover, bounded to 20 core cycles from a
  reset, finds no input that the interface allows that reaches it in the RTL,
  and reaches it where the write pointer synchronizer's first stage settles
  one cycle late, which silicon can do, so the logic stays. The covers do not
  check what follows a decrement, and no unbounded proof finished.
- The mutant of row S7 still counts as a survivor of the mutant check, since
  its proof is outside that check.
- A word that breaks the 50 ns rule on `fmt_rd` can still be merged, with the
  outcome that the interface gives (row D1). Release 1.2's patch copies each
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
| `make ci` | the test command, which `.ci/run` calls: the lock, design, bench, coverage and mutant checks, the bench on release 1.3's patched copy, synthesis and its equivalence, the flow through global placement with its floorplan check, equivalence of the placed scan netlist, the early sign-off, the scan shift and the four-state run |
| `make synth`, `make place`, `make gds` | synthesis, the flow through placement, the flow to GDS |
| `make check-scan`, `make check-four-state`, `make check-clocks`, `make check-hold-share` | the project's own checks of the targets that the sign-off command does not measure |
| `make signoff` | rebuilds the block to GDS from a clean checkout and runs the sign-off command and every project check |
| `make views` | release 1.3's hand-off views: GDS, LEF with antenna areas, Liberty at three corners, netlist, SPEF, stand-alone SDC and the skew schedule, each read back as the chip loads it |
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

Make `build/` a link to a folder outside the checkout before the first build.
`make views` compares its slacks with the sign-off run of the same final DEF,
which `make signoff` writes, so run it after `make signoff`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification's plan, with the floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): everything seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): the review table and the test of each finding
- [doc/skew_schedule.rst](doc/skew_schedule.rst): the skew schedule
- [doc/integration.rst](doc/integration.rst): notes for the chip's top-level owner
- [doc/release.rst](doc/release.rst): the release notes of releases 1.2, 1.1 and 1.0
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something
