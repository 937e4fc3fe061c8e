Hold repair in shift
====================

These runs closed the last sign-off misses of the layout, on the same netlist
(``09b12c3691d6fca1``) and constraints as the record Scan clock balance, through
``make cts grt route final gds`` at eight threads and ``signoff run
signoff/mce.toml -j 4 --only slack,electrical,clocks --out build/signoff/timing``
on ``6_final.def``.

Cause and fix
-------------

The functional constraints cut hold on the Gray pointers and flush requests into
the first synchronizer stages, since the two clocks keep no phase. In shift both
trees run on ``scan_clk`` and those paths are timed, but the flow repairs hold
with the functional constraints alone, so it never saw them. The flow now has a
step of its own after the tree (``flow/shift_hold.tcl``, log
``4_2_shift_hold.log``). It loads ``4_1_cts.odb``, replaces the functional
constraints with ``constraints/mce_shift.sdc`` (``set_mode shift``), repairs hold
with the margin of 0.1 ns, legalizes and writes ``4_cts.odb``, from which global
routing starts. The step keeps every cell at its size, since no functional setup
path is timed in it.

A first version ran the same commands inside the tree step's session and went
back to the functional constraints with ``set_mode func``. The new mode then had
no corner, so the rest of the step timed nothing, and its clock report read the
``chan_clk`` flops at 2.0 ns. It was replaced by the separate step before it
reached routing.

In the first run with the step, the repair found 61 endpoints under the margin at
placement parasitics, inserted 41 hold buffers and turned 20 output buffers of
``fmt_wr_data`` into delay cells. Sign-off then passed in both modes, with setup
slack down to +0.638 ns on ``u_bank1.completion_count_q[0]`` to the completion
skid, where a ``sg13g2_nand4_1`` drove 77 fF in 1.27 ns. The flow had read that
path with +1.33 ns at global routing and +0.97 ns after extraction, so it was a
difference between the global and the detailed routes. A rerun with
``-skip_size_down`` on the repair gave the same database and the same figures.

The last run searched the taps of the skew schedule together with the buffer
sizes (see the section How the flow builds it of the Skew schedule of the
media-cache engine), which brought the offsets nearer 0.6 ns and the tree's
spread down, and with it the setup slack up.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Scan clock balance
     - Shift step
     - Shift step, taps and sizes searched
   * - setup slack (ns)
     - +1.133
     - +0.638
     - +0.798
   * - hold slack, func (ns)
     - +0.032 (fast)
     - +0.023 (fast)
     - +0.031 (fast)
   * - hold slack, shift (ns)
     - -0.005 (fast), 5 endpoints
     - +0.057 (fast)
     - +0.050 (fast)
   * - mean clock arrival, shift, slow (ns)
     - 2.067
     - 2.073
     - 2.019
   * - clock skew figure (ns)
     - 0.420
     - 0.414
     - 0.286
   * - port register skew, shift, slow (ns)
     - 0.230
     - 0.220
     - 0.183
   * - clock slew at register pins, typical (ps)
     - 56.3
     - 56.1
     - 56.4
   * - scheduled offsets, slow, project check (ns)
     - -0.62 to -0.78
     - -0.62 to -0.78
     - -0.59 to -0.69
   * - skew outside the schedule, shift, slow, project check (ns)
     - 0.577
     - 0.583
     - 0.459
   * - largest insertion delay, project check (ns)
     - 2.24 (shift, slow)
     - 2.26 (shift, slow)
     - 2.13 (shift, slow)
   * - hold buffers and delay cells, project check
     - 299 cells, 0.44%
     - 337 cells, 3,304 um2, 0.49%
     - 324 cells, 2,879 um2, 0.42%
   * - gcell edges over capacity, flow
     - 12
     - 6
     - 11
   * - router violations, flow
     - 0
     - 0
     - 0
   * - standard cells, flow
     - 38,439, 677,203 um2
     - 38,469, 677,455 um2
     - 38,561, 678,406 um2

The project check figures come from ``scripts/check_clocks.tcl`` with
``flow/skew_schedule.csv`` and from ``scripts/check_hold_share.tcl``, run on
``6_final.odb`` with the flow's own extraction (``make -f Makefile -f
scripts/checks.mk check-clocks check-hold-share`` with the work folder's
``CLOCK_DIR``). The hold share of the scan clock balance run comes from the
flow's clock report, since that check was not run on it. All 74 clock checks
passed on the last two runs.

Sign-off lines of the last run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 294 s
   PASS  slack        39 of 39 items passed, 295 s
   PASS  clocks       13 of 13 items passed, 479 s
   figures: period_ns=8.333 setup_slack_ns=0.79846 hold_slack_ns=0.031172

Not run or not checked
----------------------

The full sign-off (routing, antenna, grid, IR drop, DRC, LVS and the rest) was
not run on these layouts. The global routes ended with single tracks over the
derated capacity near the centre channel, all with free tracks, and detailed
routing left no violation. No ECO stage was needed, since nothing in slack,
electrical or clocks failed. The setup slack lost between global routing and
sign-off (+1.33 to +0.80 ns) was not repaired on the routed database.
