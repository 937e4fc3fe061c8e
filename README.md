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
ports. The current releases are release 1.7 of the 120 MHz grade (`core_clk`
at 8.333 ns) and release 1.6 of the 133 MHz grade (`core_clk` at 7.5 ns).
Release 1.7 builds the 120 MHz grade's base layers again with 14 new clock
gates for lower power, and keeps release 1.6's function and footprint. The
release note, [doc/release.rst](doc/release.rst), describes every release from
1.0 on, with what each one closed and left open.

![The middle of release 1.7's routed layout, about 850 by 410 um between bank 1 and the receive FIFO's macros: the standard cells in their rows, the new clock gates boxed in red and two older gates in yellow](runs/mce_1_7_gates.png)

## Targets and results

Setup is read at the slow corner (1.08 V, 125 C) and hold at the fast corner,
each in the configuration's own sign-off run.

| Target | Limit | Release 1.7, 120 MHz | Release 1.6, 133 MHz | Run |
|---|---|---|---|---|
| `core_clk` period | 8.333 ns, 7.5 ns | 8.333 ns | 7.5 ns | sign-off |
| setup slack, `func` | at least 0 (the stages keep 0.2) | +0.840 ns | +0.290 ns | sign-off |
| hold slack, `func` | at least 0 (the stages keep 0.05) | +0.071 ns | +0.072 ns | sign-off |
| setup and hold slack, `shift` | at least 0 | +3.113 and +0.074 ns | +3.940 and +0.072 ns | sign-off |
| insertion delay | at most 2.7 ns | 1.871 ns func, 2.018 ns shift | 1.867 ns func, 1.938 ns shift | the clock check of each release's checks |
| skew outside the schedule, port registers included | at most 0.6 ns | 0.258 ns func, 0.411 ns shift | 0.273 ns func, 0.345 ns shift | as above |
| scheduled offsets on the six SRAM read clocks | within 1.2 ns of nominal | within tolerance, derived again: -0.55 to -0.80 ns | within tolerance, -0.22 to -0.70 ns | `doc/skew_schedule.rst`, checked by the same targets |
| hold buffers and delay cells | under 8% of cell area | 0.65%, 0.62% with the spares | 0.52%, 0.50% with the spares | the hold-share check of each release's checks |
| starting utilization | 53% | 53.01% | 53.01% | floorplan check |
| final utilization, cells and macros over the core | | 58.79% | 58.70% | floorplan check, sign-off |
| die area, the outline frozen at the RTL freeze | 3,365,000 to 3,366,000 um2 | 3,365,521 um2 | 3,365,521 um2 | sign-off |
| static IR drop per rail, from the chip's feed points | at most 3% | 0.056% VDD, 0.064% VSS | 0.068% VDD, 0.074% VSS | sign-off |
| power of the workload, typical corner | at most 43.5 mW at 120 MHz (10% under release 1.6), 40.0 mW by the plan | 33.5 mW (33.49), 30.8% under release 1.6 | 51.0 mW | sign-off |
| slow-corner leakage | no higher than release 1.6's 55.591 uW at 120 MHz | 55.676 uW, 0.085 uW over: missed, open | 54.9 uW | the power breakdown |
| clock gates | | 19: 14 new on the sort window, the sequencer, the ingress and both FIFOs' output buffers | 5, on the four map banks and the merge | the final database, the power breakdown |
| registers behind a clock gate | | 5,100 of 6,156 | 2,864 of 6,156 | the power breakdown |
| sector interval at 100 MHz and at 60 MHz | at most 1,024 cycles | 1,024 and 1,024 | 1,024 and 1,024 | bench `+test=workload`, `+test=chan60`, at the grade's `core_clk` |
| sector interval over a whole 65,536-sector band | at most 1,024 cycles | not run on release 1.7's RTL | not run on release 1.6's RTL | the bench's whole-band run |
| commit visibility | at most 5 cycles | 5 | 5 | bench, every run |
| standard cells (an estimate) | about 31,000 | 31,096 synthesized and 2,322 spares; 41,284 placed | 31,113 synthesized and 2,322 spares, as release 1.5, and 31,160 in the synthesis that equivalence compares | synthesis, sign-off |
| spares | release 1.5's plan, 129 groups of 18 cells | 129 groups of 18 cells on release 1.7's own layout, none taken | 129 groups of 18 cells, 9 taken by the fix | the spare stage, the floorplan check |
| register and logic cells within reach of a spare of each kind | 160 um in the band, 250 um in the channels | every cell, worst 201.8 um in the channels | every cell, with the taken spares out | the spare and fix stages, the floorplan check |
| DRC, LVS, antennas, router violations | none | none | none | sign-off |
| hand-off netlist and parasitics against sign-off, worst slack of each mode and corner | within 10 ps | within 0.1 ps with the block's constraints, 2.6 ps with the hand-off constraints | within 0.1 ps with the block's constraints, 2.2 ps with the hand-off constraints | `make views` |
| antenna diode on every signal input's net | every input | 151 of 151, 134 of them from the diode stage | 151 of 151 | the diode stage, `make views` |
| stray `fmt_rd` word 1 to 20 `chan_clk` edges before a `BAND_READ`, at 100 and 60 MHz | dropped | dropped, every pass | dropped, every pass | bench `+test=stray` |
| word inside the 50 ns after a `BAND_READ`, which breaks the port rule | dropped, or the pass fails and retires nothing | dropped at edges 1 to 4 (100 MHz) and 1 and 2 (60 MHz), status 5 and nothing retired at the last edge, with `bm_img` ready or stalled, as release 1.6 at 120 MHz | dropped at edges 1 to 3 (100 MHz) and 1 or 1 and 2 (60 MHz), status 5 and nothing retired at every later edge | bench's early-word case in `+test=random +seed=2 +then=stray` |

Release 1.7's figures come from the layout that the scripts of commit `e7404de` build
(final DEF `5a9bf2c2f456`), read by the whole sign-off run with `--record` of
`signoff/mce_release_1_7.toml`, by `make release-1-7-checks`, `make
release-1-7-early-word`, `make power-breakdown-1-6` and `make power-breakdown-1-7`,
and by `make views` (run record Power recovery of release 1.7). A clean build
of that commit rebuilt every layout to its checksum, and its release runs of
release 1.7 and of the 133 MHz grade's release 1.6 gave SIGNOFF PASS (32
checks each, the nine bench faults and the record among them). Its `make
signoff` ran all 21 steps in one piece in 3 hours 9 minutes; 20 passed, and
`power` failed on the slow-corner leakage below. Release 1.6's come from
the layout of commit `f7d8cd5`, read by the whole sign-off run with `--record`
of `signoff/mce_133_release_1_6.toml`, by `make release-1-6-133-checks` and by
`make power-breakdown-1-6-133`. The release note holds the table of releases
1.5 and 1.6 on both grades.

The block is one flat level, so the sign-off timing above is already flat
timing across the whole design. The size check of the sign-off command is the
specification's ceiling of 62,000 cells, twice the planned 31,000, because
synthesis settings alone move the count by half.

## Open now

Release 1.6 at 133 MHz gave SIGNOFF PASS in its release run and in a clean
build of `make signoff`. These items stay open for it, and the release note
gives each one in full under the release named.

- A formatter that holds back its last band word until the rewrite has left
  the engine, or sends other words between its band and its status word, is
  not caught (release 1.6).
- The fix's flop is on no scan chain, so only a functional test sees its
  stuck-at faults (release 1.6).
- A channel reset in the 100 ns after a status word can give status 5 with
  nothing retired. This is not simulated (release 1.6, row F3).
- No run breaks the port rule at 80 MHz (release 1.6).
- The whole-band run was not run on release 1.6's RTL or on any netlist
  (releases 1.6 and 1.4).
- The kit's extra DRC rules and density rules were not run on release 1.6.
  Earlier runs of the extra rules left two parts without a verdict
  (releases 1.6 and earlier).
- Some failure paths had no bad input: the fix stage's antenna and router
  paths, three of the spare stage's paths and the grade's macro clock taps
  (releases 1.4 to 1.6).
- With the kit's cell Liberty, revision 0.1.4, a probe of the grade's layout
  read -0.031 ns of setup in `func`. Sign-off reads the platform's revision
  0.1.3 (release 1.4).
- The merge's CRC update and a 10-bit compare find too few spares within reach
  at 133 MHz, so such fixes need new base layers (release 1.5).
- Four mutants survive, the drop count's decrement (row S9) is reached by no
  simulation, and some bench checks were not seen to fail alone (release 1.6,
  Open from earlier releases).

Release 1.7 at 120 MHz:

- Slow-corner leakage is 55.676 uW, 0.085 uW (0.15%) over release 1.6's
  55.591 uW, against the target of no rise. The 14 gates and the buffers of
  their branches leak 0.6 uW more and the logic 0.6 uW less.
  `make power-breakdown-1-7` fails on it, and so does that step of
  `make signoff`. One trial of a leakage recovery by sizing stopped on the
  timing ECO's own check and was not pursued.
- The gated equivalence's failure run ends with no answer (exit 2), not with a
  counterexample: the bad input differs only past a reset's sweep and a pass.
- Gates on the skids' parked registers and stricter enables on the skids' and
  FIFOs' data registers, 2 to 5 mW more, were weighed and not taken; the last
  need a test that reads data outside a beat, for a later release, since the
  bench is locked.
- The whole-band run, the kit's extra DRC rules and density rules were not
  run on release 1.7. The items of release 1.6 on the formatter's words, on a
  channel reset after a status word and on 80 MHz stay open, since release
  1.7 keeps its function.
- The order of work slipped twice: the breakdown script was finished while
  the plan was written, and release 1.7's make rules, sign-off configuration
  and gated equivalence job were written while the review ran (run record
  Power recovery of release 1.7).

## Building

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, and the sign-off command
`signoff`, which is the project's sign-off. The synthesis, layout, simulation
and equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). `make model` also needs rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the lock, design, bench, coverage and mutant checks, the bench on release 1.3's patched copy, release 1.6's early-word case, release 1.0's synthesis and its equivalence, flow through global placement with its floorplan check, placed equivalence, early sign-off, scan shift and four-state run, release 1.7's bench, early-word case, synthesis with its two equivalence proofs and flow through placement with the placed equivalence, and the 133 MHz grade's synthesis, equivalence, placement and early sign-off |
| `make signoff` | from a clean checkout, rebuilds releases 1.0 to 1.6 to GDS and fails on a layout off its recorded checksum, builds release 1.7 and holds it to its checksums, and runs release 1.7's release sign-off beside the 133 MHz grade's release 1.6 run, both grades' project checks, release 1.7's proofs, early-word case, power breakdown, failure runs and views, and the 133 MHz grade's views |
| `make signoff-1-6` | signs off release 1.6 again on both grades, as `make signoff` did up to release 1.6 |
| `make synth`, `make place`, `make gds` | synthesis, the flow through placement, the flow to GDS |
| `make check-scan`, `make check-four-state`, `make check-clocks`, `make check-hold-share` | the project's own checks of the targets that the sign-off command does not measure |
| `make model` | the two protocol models, outside CI |
| `make release-1-7-sources`, `make release-1-7-synth`, `make release-1-7-equivalence` | release 1.7's patched copy of the RTL and bench, its synthesis at 8.333 ns, and its equivalence |
| `make release-1-7-gated-equivalence`, `make release-1-7-gated-fault` | release 1.7's netlist proved equal to release 1.6's patched RTL with the clock gates as enables, and that proof's failure run on a copy whose pass gate lacks one enable term |
| `make release-1-7-bench`, `make release-1-7-coverage` | the sign-off bench, coverage and mutant checks on release 1.7's patched copy |
| `make release-1-7-base` | the whole flow to GDS on release 1.7's netlist, in release 1.3's floorplan with its macros, grid and pins (variant `release_1_7_base`) |
| `make release-1-7` | release 1.5's spare plan on that final database, and the variant's final database and GDS (variant `release_1_7`) |
| `make release-1-7-checks` | the project's checks on release 1.7's database |
| `make views VIEWS_VARIANT=release_1_7 VIEWS_DIR=build/mce/views_1_7` | release 1.7's hand-off views: GDS, LEF with antenna areas, Liberty at three corners, netlist, SPEF, stand-alone SDC and the skew schedule, each read back as the chip loads it and against its sign-off run |
| `make release-1-6-sources`, `make release-1-6-synth`, `make release-1-6-equivalence`, and the same with `-133` | release 1.6's patched copy of the RTL and bench, its synthesis at each grade's period, and its equivalence |
| `make release-1-6`, `make release-1-6-133` | the metal-only fix on release 1.5's final database of each grade, and the variant's final database and GDS |
| `make release-1-6-checks`, `make release-1-6-133-checks` | the project's checks on each grade's release 1.6 database |
| `make release-1-6-faults`, `make release-1-6-check-faults` | the fix stage's failure runs, and the failure runs of the clock and floorplan checks' parts for the fix |
| `make release-1-6-bench`, `make release-1-6-coverage`, `make release-1-6-early-word` | the sign-off bench, coverage and mutant checks on release 1.6's patched copy, and the early-word case alone |
| `make release-1-6-ceiling`, `make release-1-6-133-image` | the plan's ceiling on rerouted nets from the fix file, and the 133 MHz grade's layout with the fix marked |
| `make views VIEWS_VARIANT=release_1_6 VIEWS_DIR=build/mce/views_1_6`, and `release_1_6_133` into `build/mce/views_1_6_133` | release 1.6's hand-off views of each grade, read back against its sign-off run |
| `make views-faults` | the read-back checks of the views, each run once on a bad copy of its view, which must fail |
| `make power-breakdown-1-7`, `make power-breakdown-1-6`, `make power-breakdown-1-6-133` | sign-off's power of the release's final database by group and by unit at the typical corner, with leakage at the slow corner, on the workload of its sign-off run with `--record` |
| the targets of releases 1.0 to 1.5 | the table Make targets of earlier releases in [doc/release.rst](doc/release.rst) |

Make `build/` a link to a folder outside the checkout before the first build.
`make signoff` runs release 1.7's and the 133 MHz grade's release runs side by side, and each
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
- [doc/release.rst](doc/release.rst): the release notes of releases 1.7 (power recovery at 120 MHz) to 1.0
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something
