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

![Routed layout: map banks along the north edge, crossing macros along the south edge](runs/mce_layout.png)

## Targets and results

The figures come from the sign-off run recorded in `runs/first_signoff.rst`,
which gave SIGNOFF PASS on the layout of commit `ffc2f5c`, and from the
project's own checks on the same database, unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup slack, func, slow corner (1.08 V, 125 C) | at least 0 | +0.798 ns | sign-off |
| hold slack, func, fast corner | at least 0 | +0.031 ns | sign-off |
| setup and hold slack, shift | at least 0 | +2.180 and +0.050 ns | sign-off |
| insertion delay | at most 2.7 ns | 2.06 ns func, 2.13 ns shift | `make check-clocks` on the routed database |
| skew outside the schedule, port registers included | at most 0.6 ns | 0.33 ns func, 0.46 ns shift | `make check-clocks` on the routed database |
| scheduled offsets on the six SRAM read clocks | within 1.2 ns of nominal | -0.54 to -0.69 ns slow, -0.20 to -0.28 ns fast | `doc/skew_schedule.rst`, checked by `make check-clocks` |
| hold buffers and delay cells | under 8% of cell area | 0.42% | `make check-hold-share` on the routed database |
| starting utilization | 53% | 53.00% | floorplan of the frozen outline |
| static IR drop per rail, from the chip's feed points | at most 3% | 0.053% VDD, 0.055% VSS | sign-off |
| sector interval at 100 MHz | at most 1,024 cycles | 1,024 | bench `+test=workload` |
| commit visibility | at most 5 cycles | 5 | bench, every run |
| standard cells (an estimate) | about 31,000 | 31,009 synthesized | `runs/sort_depth.rst` |
| DRC, LVS, antennas, router violations | none | none | sign-off |

The block is one flat level, so the sign-off timing above is already flat
timing across the whole design.

## Status

The RTL is frozen at commit `4eb4547`, and the outline at commit `ffc2f5c`:
the die is 3,634.08 x 926.10 um and the core 3,613.92 x 903.42 um, which is
the outline that 53% starting utilization gave for the synthesized cells
(527,326 um2) and the macros (1,203,010 um2). A later RTL change needs a reason
from a report, a review or a failing test.

Closed: every sign-off check passed (SIGNOFF PASS, with `runs/signoff.csv`
recorded, and the function checks again on the final bench), and the project's scan shift, four-state, clock, hold-share and
floorplan checks pass on the same database. `make signoff` from a clean
checkout of commit `a5b6f7a` rebuilt the block to GDS and gave SIGNOFF PASS (30
checks, the record included) and all eight of its steps, in 21 minutes.
`make ci` passes in about nine minutes on four cores.

Open, and not run:

- Three mutants survive, within the bars. One needs more than 16 window
  extents merged in one pass, a band read across more than 16 groups, which
  does not fit the bench's time budget. `make bench-band` cleans a whole band
  outside the sign-off runs and fails on that mutant, as the record Whole-band
  run of the bench in `runs/` shows. One (`~scan_mode` held at 1 in the
  core flush) differs only while `scan_mode` is high and the flush
  synchronizer holds 1, which needs a reset asserted in scan mode or scan mode
  entered before a reset's flush has ended, both of which the interface
  forbids. One (`retire_received_q` without its reset) changes a register that
  is read only in retirement, which a pass reaches only after `start` has
  cleared it. The reasons are in the run record Function gaps after sign-off,
  and neither is proved formally.
- A word that the formatter presents on `fmt_rd` in the last few cycles of a
  scan is merged as band data, where the interface says that it is dropped.
  `make bench-stray` offers such words and fails on the RTL, and stays as a
  listed miss outside the sign-off runs (Design review of the media-cache
  engine, row S5). Only a faulty or late formatter sends a word then.
- The seven bench faults of `signoff/mce.toml` take about 12 minutes, so they
  run at a release only (`--release`).
- The kit's extra DRC rules and its density rules were not run, as at a
  release of a design of over 10,000 cells. The SRAM macros are checked at
  their pins only.
- A completion's extent beats are never split, so a commit whose completion
  meets another completion's beats at the port waits behind them. The bank
  writes the extent at E4 in every case, and such commits count as contended.
- The size check of the sign-off command is the specification's ceiling of
  62,000 cells, twice the planned 31,000, because synthesis settings alone
  move the count by half. The plan of about 31,000 cells holds: synthesis gave
  31,009 (`runs/sort_depth.rst`).
- The protocol models were written after the RTL, and each leaves out parts
  that `model/README.rst` lists.

## Building

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, and the sign-off command
`signoff`, which is the project's sign-off. The synthesis, layout, simulation
and equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). `make model` also needs rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the lock, design, bench, coverage and mutant checks, synthesis and its equivalence, the flow through global placement with its floorplan check, equivalence of the placed scan netlist, the early sign-off, the scan shift and the four-state run |
| `make synth`, `make place`, `make gds` | synthesis, the flow through placement, the flow to GDS |
| `make check-scan`, `make check-four-state`, `make check-clocks`, `make check-hold-share` | the project's own checks of the targets that the sign-off command does not measure |
| `make signoff` | rebuilds the block to GDS from a clean checkout and runs the sign-off command and every project check |
| `make views` | the hand-off views: GDS, LEF with antenna areas, Liberty at three corners, netlist, SPEF, stand-alone SDC and the skew schedule, each read back as the chip loads it |
| `make views-faults` | the read-back checks of the views, each run once on a bad copy of its view, which must fail |
| `make views-antenna-trial` | the chip's antenna check on a few stand-in wires into the block's pins, with the hand-off LEF |
| `make model` | the two protocol models, outside CI |
| `make bench-band` | the bench's whole-band run, outside CI: a 65,536-sector band cleaned under host traffic, in about 33 minutes |

Make `build/` a link to a folder outside the checkout before the first build.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification's plan, with the floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): everything seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): the review table and the test of each finding
- [doc/skew_schedule.rst](doc/skew_schedule.rst): the skew schedule
- [doc/integration.rst](doc/integration.rst): notes for the chip's top-level owner
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something
