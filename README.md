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
ports. The current release of both is release 1.8: the 120 MHz grade
(`core_clk` at 8.333 ns) from release 1.7's RTL and the 133 MHz grade
(`core_clk` at 7.5 ns) from release 1.6's, each with the same three port
repairs and laid out again in release 1.3's floorplan with release 1.5's spare
plan. A `RESUME` now counts only if it was accepted after the `CANCEL`'s
transfer, a band read taken one word early fails also when its cached last
sector's beats come slowly, and a reset changes the ports only at a clock edge.
The release note, [doc/release.rst](doc/release.rst), describes every release
from 1.0 on, with what each one closed and left open.

![Release 1.8's routed layout at 120 MHz, 3,634 by 926 um: the eight SRAM macros in green above and below the standard cells, and release 1.5's 129 spare groups boxed in red](runs/mce_1_8_spares.png)

## Targets and results

Setup is read at the slow corner (1.08 V, 125 C) and hold at the fast corner,
each in the configuration's own sign-off run.

| Target | Limit | Release 1.8, 120 MHz | Release 1.8, 133 MHz | Run |
|---|---|---|---|---|
| `core_clk` period | 8.333 ns, 7.5 ns | 8.333 ns | 7.5 ns | sign-off |
| setup slack, `func` | at least 0 (the stages keep 0.2, 0.3 at 133 MHz) | +0.566 ns | +0.478 ns | sign-off |
| hold slack, `func` | at least 0 (the stages keep 0.05) | +0.071 ns | +0.072 ns | sign-off |
| setup and hold slack, `shift` | at least 0 | +3.654 and +0.071 ns | +2.413 and +0.079 ns | sign-off |
| insertion delay | at most 2.7 ns | 1.859 ns func, 1.972 ns shift | 1.692 ns func, 1.687 ns shift | the clock check of each grade's checks |
| skew outside the schedule, port registers included | at most 0.6 ns | 0.428 ns func, 0.516 ns shift | 0.365 ns func, 0.417 ns shift | as above |
| scheduled offsets on the six SRAM read clocks | within 1.2 ns of nominal | derived again on the new tree: -0.55 to -0.65 ns, landed -0.556 to -0.661 ns | the grade's schedule, landed -0.441 to -0.671 ns | `flow/skew_schedule_1_8.csv`, `flow/skew_schedule_133.csv`, checked by the same targets |
| hold buffers and delay cells | under 8% of cell area | 0.52%, 0.50% with the spares | 0.38%, 0.37% with the spares | the hold-share check of each grade's checks |
| starting utilization | 53% | 53.22% | 53.19% | floorplan check |
| final utilization, cells and macros over the core | | 58.93% | 58.89% | floorplan check, sign-off |
| die area, the outline frozen at the RTL freeze | 3,365,000 to 3,366,000 um2 | 3,365,521 um2 | 3,365,521 um2 | sign-off |
| static IR drop per rail, from the chip's feed points | at most 3% | 0.059% VDD, 0.062% VSS | 0.073% VDD, 0.064% VSS | sign-off |
| power of the workload, typical corner | at most 43.5 mW at 120 MHz (release 1.7's target), 40.0 mW by the plan | 33.7 mW (33.73) | 51.2 mW (51.21) | sign-off |
| sector interval at 100 MHz and at 60 MHz | at most 1,024 cycles | 1,024 and 1,024 | 1,024 and 1,024 | bench `+test=workload`, `+test=chan60`, at the grade's `core_clk` |
| sector interval over a whole 65,536-sector band | at most 1,024 cycles | not run on release 1.8 | not run on release 1.8 | the bench's whole-band run |
| commit visibility | at most 5 cycles | 5 | 5 | bench, every run |
| standard cells (an estimate) | about 31,000 | 31,827 synthesized and 2,322 spares; 41,861 placed | 31,808 synthesized and 2,322 spares; 41,989 placed | synthesis, sign-off |
| spares | release 1.5's plan, 129 groups of 18 cells | 129 groups on release 1.8's own layout, none taken | 129 groups on release 1.8's own layout, none taken | the spare stage, the floorplan check |
| register and logic cells within reach of a spare of each kind | 160 um in the band, 250 um in the channels | every cell, worst 197.4 um in the channels | every cell, worst 187.0 um in the channels | the spare stage, the floorplan check |
| DRC, LVS, antennas, router violations | none | none | none | sign-off |
| no reset or flush synchronizer reaching a `bm_` or `fmt_` output through an asynchronous pin | none | none (release 1.7: all 202 outputs) | none | `make release-1-8-reset-ports` |
| `RESUME` accepted at or before the `CANCEL`'s transfer | does nothing | does nothing in every case of the test | as at 120 MHz | bench `+test=resume` |
| word inside the 50 ns after a `BAND_READ` with a cached last sector and slow fetched beats, at 100 and 80 MHz | dropped, or the pass fails and retires nothing | every taken word gives status 5 or 4 and retires nothing | as at 120 MHz | bench `+test=early_cached` |
| a reset between two clock edges with beats stalled on every output stream | no output changes between edges, no port transfers while in reset | entered at edge 3, no transfer after it | as at 120 MHz | bench `+test=reset_ports` and the port rule in every run |
| hand-off netlist and parasitics against sign-off, worst slack of each mode and corner | within 10 ps | within 0.1 ps with the block's constraints, 2.4 ps with the hand-off constraints | within 0.1 ps with the block's constraints, 2.2 ps with the hand-off constraints | `make views`, against the runs with `--record` |
| line and branch coverage, mutants caught | at least 90%, 90%, 85% and 70% | 99.1%, 98.6%, 27 of 30 and 19 of 20 | 99.1%, 98.4%, 27 of 30 and 19 of 20 | sign-off |

Release 1.8's figures come from the layouts that the scripts of commit `1460ba6`
build (final DEFs `16249cf3cade` at 120 MHz and `6a53cba3ad5c` at 133 MHz),
read by the whole sign-off runs with `--record` of
`signoff/mce_release_1_8.toml` and `signoff/mce_133_release_1_8.toml` (SIGNOFF
PASS, 31 checks each), by `make release-1-8-checks` and `make
release-1-8-133-checks`, by `make release-1-8-repairs` and its failure runs,
and by `make views` against those runs (run record Port repairs of release
1.8). A clean build of commit `3abd867` rebuilt every layout to its
checksum, and its `make signoff` passed all 16 steps in one piece in 63
minutes: both release runs gave SIGNOFF PASS (32 checks each, the 13 bench
faults of each failing their runs and the record matching), with both grades'
checks, the reset check's failure run, the repairs' tests and their failure
runs, the early-word cases, and both grades' views with their failure runs.
The release note holds the tables of releases 1.7 and 1.6.

The block is one flat level, so the sign-off timing above is already flat
timing across the whole design. The size check of the sign-off command is the
specification's ceiling of 62,000 cells, twice the planned 31,000, because
synthesis settings alone move the count by half.

## Open now

Release 1.8 of both grades is signed off: SIGNOFF PASS in the release runs of
a clean build of commit `3abd867`, whose `make signoff` passed in one piece.
These items stay open, and the release note gives each one in full.

- A formatter that holds back its last band word until the rewrite has left
  the engine, or sends other words between its band and its status word, is
  not caught (release 1.6).
- A channel reset in the 100 ns after the later of the status word and the
  pass's last image beat can give status 5 with nothing retired. This is not
  simulated (release 1.6, row F3), and the later of the two, which the
  Interface counts from, rests on the review's reasoning (row E5).
- The locked bench's model waits for a scan's window that the requests cannot
  settle, and withholds the band data meanwhile, so a run that meets one stops
  on its watchdog (row E7). The release keeps the earlier releases' reset
  release, on which the locked runs pass.
- The reset's assertion into the logic behind the ports is untimed: registers
  without a reset and the SRAM enables see the clears at the next edge. The
  ports are not affected, and the map is swept and the FIFOs flushed after a
  reset, so no run shows an effect.
- The whole-band run, the kit's extra DRC rules and its density rules were not
  run on release 1.8.
- Four mutants survive on each grade, the four of earlier releases, none in
  the logic that release 1.8 changes (releases 1.5 to 1.7).
- Some failure paths of the spare stage and the grade's macro clock taps had
  no bad input (releases 1.4 and 1.5).
- Power and slow-corner leakage were not measured by the breakdown on release
  1.8; sign-off reads 33.73 mW at 120 MHz (release 1.7: 33.49 mW) and
  51.21 mW at 133 MHz (release 1.6: 50.96 mW). Release 1.7's leakage item
  stays open for release 1.7.

## Building

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, and the sign-off command
`signoff`, which is the project's sign-off. The synthesis, layout, simulation
and equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). `make model` also needs rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: release 1.8's lock, design, bench, coverage and mutant checks at 120 MHz, the bench at 133 MHz, the repairs' tests, release 1.6's early-word cases, both grades' synthesis with its equivalence, and at 120 MHz the flow through placement with its floorplan check, placed equivalence, early sign-off, scan shift and four-state run, and at 133 MHz placement, floorplan check, placed equivalence and early sign-off |
| `make signoff` | from a clean checkout, builds release 1.7 at 120 MHz, whose final DEF holds the outline and pins that release 1.8 keeps, and both grades of release 1.8, holds them to their recorded checksums, and runs both release sign-off runs side by side, both grades' project checks with the reset check's failure run, the repairs' tests with their failure runs on the earlier RTL and on planted faults, the early-word cases, and both grades' views with their failure runs |
| `make synth`, `make place`, `make gds` | synthesis, the flow through placement, the flow to GDS, of the frozen RTL in `rtl/` (release 1.1) |
| `make check-scan`, `make check-four-state`, `make check-clocks`, `make check-hold-share` | the project's own checks of the targets that the sign-off command does not measure |
| `make model` | the two protocol models, outside CI |
| `make release-1-8-sources`, `make release-1-8-synth`, `make release-1-8-equivalence`, and the same with `-133` | each grade's patched copy of the RTL and bench, its synthesis at the grade's period, and its equivalence |
| `make release-1-8-bench`, `make release-1-8-coverage`, and the same with `-133` | the sign-off bench, coverage and mutant checks on each grade's copy |
| `make release-1-8-repairs`, `make release-1-8-133-repairs` | the tests of the three repairs alone on each grade's copy |
| `make release-1-8-repairs-on-1-7`, `make release-1-8-133-repairs-on-1-6`, `make release-1-8-repairs-faults` | the same tests on release 1.7's and 1.6's RTL, and on the four planted faults, where each must fail on its own check |
| `make release-1-8-early-word`, `make release-1-8-133-early-word` | release 1.6's early-word cases at each grade's period |
| `make release-1-8-base`, `make release-1-8-133-base` | the whole flow to GDS on each grade's netlist in release 1.3's floorplan (variants `release_1_8_base`, `release_1_8_133_base`) |
| `make release-1-8`, `make release-1-8-133` | release 1.5's spare plan on that final database, and the variant's final database and GDS (variants `release_1_8`, `release_1_8_133`) |
| `make release-1-8-checks`, `make release-1-8-133-checks` | the project's checks on each grade's database, the reset check among them |
| `make release-1-8-reset-ports`, `make release-1-8-reset-ports-fault` | the check that no reset or flush synchronizer reaches a `bm_` or `fmt_` output through an asynchronous pin, on release 1.8's database and, where it must fail, on release 1.7's |
| `make release-1-8-checksums` | the checksums of releases 1.7 and 1.8 against `flow/release_checksums.txt` |
| `make views VIEWS_VARIANT=release_1_8 VIEWS_DIR=build/mce/views_1_8`, and `release_1_8_133` into `build/mce/views_1_8_133` | each grade's hand-off views: GDS, LEF with antenna areas, Liberty at three corners, netlist, SPEF, stand-alone SDC and the skew schedule, each read back as the chip loads it and against its sign-off run |
| `make views-faults` | the read-back checks of the views, each run once on a bad copy of its view, which must fail |
| the targets of releases 1.0 to 1.7 | the table Make targets of earlier releases in [doc/release.rst](doc/release.rst); they run at commit `a60e614`, whose `make signoff` rebuilds releases 1.0 to 1.7 to their checksums |

Make `build/` a link to a folder outside the checkout before the first build.
`make signoff` runs both grades' release runs side by side, and each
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
- [doc/release.rst](doc/release.rst): the release notes of releases 1.8 (port repairs in both grades) to 1.0
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something
