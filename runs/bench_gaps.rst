Bench gaps of release 1.2
=========================

Release 1.2 left three gaps in its bench (rows S7, S8 and S9 of the design
review): two mutants that release 1.1's bench caught survived, and no run
reached the drop count's decrement. Release 1.3 keeps release 1.2's RTL and
changes only the bench, by ``eco/1_3/tb.patch`` on a copy of its own
(``make release-1-3-sources``, ``build/mce/release_1_3/src/``). The sign-off
configuration ``signoff/mce_release_1_3.toml`` reads that copy and release
1.2's patched synthesis. Every run below was made in a build folder of its own.

Drop count's decrement (row S9)
-------------------------------

The decrement pops a word that the receive FIFO's synchronized write pointer
had counted at the 8th ``core_clk`` edge after the ``BAND_READ`` and that was
still in the read pipeline then. In the RTL the read side pops a word 5
``core_clk`` edges after the second synchronizer stage takes its pointer, and
a word sent before the ``BAND_READ``'s edge reaches that stage by the 3rd edge
after it, so every such word is popped by the 8th edge. ``+test=stray``
already sends a word in the same ``core_clk`` cycle as the ``BAND_READ``
(5.5 ns before it at 100 MHz, 7.1 ns at 60 MHz), and at 60 MHz that word is
popped at the loading edge itself, which is the case of row D2.

A formal model of the receive path (``tests/drop_count.sby``, with the
formatter port, the receive FIFO and the merge of the patched RTL, the SRAM
read data left free, a global step of 1.667 ns and a ``chan_clk`` whose every
half period lasts 3 to 5 steps) checks the question directly. The buffer
manager's and formatter's inputs are free, apart from the port rule: no word
is transferred from the ``BAND_READ``'s edge until 50 ns after it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Task
     - Setting
     - Result
   * - ``rule_cover``
     - the port rule, 60 to 100 MHz with jitter, any phase, 100 steps (20
       ``core_clk`` cycles) from a reset
     - no decrement, as expected (about 9 minutes)
   * - ``reach``
     - the port rule; a word popped at the loading edge with one word counted
     - reached at step 50: a word 1.7 ns before the ``BAND_READ``
   * - ``same_edge``
     - a word allowed at the ``BAND_READ``'s own edge, 60 MHz
     - decrement reached at step 55
   * - ``settle``
     - the port rule, with a first synchronizer stage that may keep its old
       value for one edge
     - decrement reached at step 55: a word 1.7 ns before the ``BAND_READ``

The decrement is therefore out of reach of every input that the interface
allows, in the RTL, and within reach in silicon, where the first stage of the
write pointer's synchronizer can settle late (Plan of the media-cache engine,
section Drop window). It stays in the RTL. The result of ``rule_cover`` is
bounded. A run of the same task to 150 steps had passed step 108 without the
cover after 22 minutes when it was stopped, and unbounded proofs with ABC's
PDR, on the general model and on fixed 60 and 100 MHz zones, had no answer
after 11, 5 and 4.5 minutes and were stopped, so they count for nothing.

The subtraction of row D2 is reached by simulation. A fault that loads the
count without it (``tests/cases/drop_count_counts_popped_word.patch``) makes
the merge drop the first band word of the 60 MHz case with the word one edge
before the ``BAND_READ``. ``make release-1-3-stray`` on a copy with the fault
fails there:

.. code-block:: text

   ERROR: 1065047.7 ns stray: image sector 0x0001 beat 0 is cb1901b4, expected 6146ce13 (pass 49)

The fault is a release fault of the new configuration, and it fails the
sign-off run ``test=random,seed=2,then=stray`` too, where the 60 MHz word is
sent 7.1 ns before the ``BAND_READ``.

Core reset synchronizer (row S8)
--------------------------------

The mutant without the reset of ``u_resets.u_core_reset_sync.stage2_q``
enters a core reset at the first ``core_clk`` edge after ``core_rst_n`` falls
instead of at once. Until that edge the port registers keep their values, so
a transfer at the edge would be accepted in reset. Release 1.2's bench judged
the ports from the second edge of a reset, because the netlist form that the
mutant runs use (Yosys's netlist in Verilator) passes a reset through a gate
only when the model is next evaluated, and a reset asserted shortly before an
edge reaches the port registers only at that edge.

A check at the first edge was tried first. It passed on the RTL but failed
the mutant check's run without a mutant, in ``+test=chan60``, where a core
reset fell 0.8 ns before an edge with no event between:

.. code-block:: text

   ERROR: 509194.9 ns chan60: core reset: cmd_ready 1 fetch_tready 1 cpl_valid 0 req_valid 0 img_tvalid 1

Release 1.3's bench instead reads the core-side ports 2 ns after every core
reset asserts, in a process that waits twice for 1 ns, so that the netlist
form is evaluated in between. In the netlist form every run passed without a
mutant and every run tried failed with the mutant, at its first reset:

.. code-block:: text

   ERROR: 1173.7 ns reset_core: core reset 2.0 ns old: cmd_ready 0 fetch_tready 1 cpl_valid 0 req_valid 0 img_tvalid 0

Over the 12 runs the check judged 107 core resets, 64 of them before their
first ``core_clk`` edge.

Merge word register (row S7)
----------------------------

The mutant without the reset of ``u_merge.word_valid_q`` cannot be told apart
at the ports. A core reset sets the core flush at once, the merge's clock gate
stays open in reset because the fetch skid's ready is low, and the first
``core_clk`` edge in the reset clears the register through the flush. Until
then every output that reads the register is held by the flush or by the
reset. ``tests/word_valid_reset.sby`` compares the merge of the patched RTL
with the mutant's (``tests/cases/merge_word_valid_without_reset.patch``) on
the same free inputs, behind the design's own reset synchronizers and flushes,
with a global step of 0.694 ns and a ``chan_clk`` of 60 to 103 MHz.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Task
     - Setting
     - Result
   * - ``rules``
     - scan mode low, a core reset at the start from any state, resets of
       both domains free after it; every output equal in every step
     - proved by k-induction (depth 40 steps)
   * - ``reach``
     - the same rules; the two word registers differ
     - reached at step 1
   * - ``scan_reset``
     - scan mode free
     - counterexample at step 23: a reset released with scan mode high

The induction holds the two merges' other registers equal, the word
registers equal from the first ``core_clk`` edge of each reset, and the
clock gate latches equal once ``core_clk`` has been low. The mutant still
survives the mutant check, as a mutant with no test, and its reason now
rests on the proof.

Runs
----

The commands ran from the project's root, with at most three threads.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Command
     - Result
     - Time
   * - ``make release-1-3-sources``
     - copy with ``eco/rtl.patch``, ``eco/tb.patch``, ``eco/1_3/tb.patch``
     - 1 s
   * - ``signoff run signoff/mce_release_1_3.toml -j 2 --only
       design,bench,coverage,mutants --out build/signoff/release_1_3_coverage``
     - SIGNOFF PARTIAL, bench 16 of 16, coverage 98.9% lines and 97.9%
       branches, mutants 27 of 30 (bar 26) and 19 of 20 (bar 14)
     - 13 minutes 56 s
   * - the bench's 12 runs in that run
     - all pass
     - 22.5 s of simulation
   * - ``signoff run`` of the configuration with its faults made non-release
       (a copy in the build folder), ``-j 1 --only design,bench,faults``
     - faults 8 of 8: each fault fails its run, ``drop_count_counts_popped_word``
       the run ``test=random,seed=2,then=stray``
     - 38 minutes 35 s
   * - ``make release-1-3-proofs``
     - every one of the seven tasks as expected, exit 0
     - 10 minutes 43 s
   * - ``make release-1-3-four-state CHECK_THREADS=1``
     - PASS on the RTL and on release 1.2's patched synthesis, no unknown
       control output in 591 cycles
     - 2 s
   * - ``make release-1-3-stray BENCH_BUILD_JOBS=1``
     - BENCH PASS, 83 passes, 18 resets in the drop window
     - 7 s
   * - ``make release-1-3-band BENCH_BUILD_JOBS=1``
     - PASS, 65,536 sectors at a mean and worst of 1,024 channel cycles, 26
       window extents merged
     - 28 minutes 43 s

The bench check alone took 4 minutes 8 s with one core (``-j 1``), most of it
the simulator's build, in the faults run above. Release 1.2's figures, for
comparison:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - line and branch coverage
     - 98.9% and 97.9%
     - 98.9% and 97.9%
   * - bench faults
     - 7
     - 8
   * - survivors of the 30
     - 7, 9, 14, 29
     - 7, 9, 29

Not run or open
---------------

- The drop count's decrement is still reached by no simulation, and line and
  branch coverage list it as unreached. Only a bounded cover (20
  ``core_clk`` cycles from a reset) shows it out of reach under the port
  rule; no unbounded proof finished.
- The formal models step in units of 1.667 ns and 0.694 ns, leave the SRAM
  read data and the merge's other inputs free, and start from a reset. The proof of row S7
  compares the merge's outputs, not the block's ports, which follow from them
  since the rest of the block is the same logic.
- The mutant of row S7 still counts as a survivor of the mutant check.
- The covers of ``same_edge`` and ``settle`` reach the decrement but assert
  nothing about what follows it, so the outcome of a decrement (the counted
  word dropped and the first band word merged) is checked by no run.
- Gate-level simulation with the new check of the ports in a core reset ran
  only in the whole sign-off runs of release 1.3 (run record Setup margin of
  the functional ECO), not in these runs.
