Function gaps after sign-off
============================

This record covers the two mutants that survived the sign-off mutant check,
two assertions added to the RTL for decisions of the protocol models, a new
bench case, and bad inputs that make the newest bench checks fail. Every run
below was made in the build folder of this worktree, on the RTL and bench of
this change.

Mutant survivors
----------------

Neither survivor can be told apart from the design at the ports with the
stimulus that the Interface of the media-cache engine allows, so no bench test
was added for them. Both stay on the open list of the README.

Survivor 92, ``u_sequencer.retire_received_q`` without its reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant cuts the asynchronous reset of the counter of retirement answers, so
the counter keeps its value through a core reset (in the mutant check it also
powers up at all ones). The counter is read in one place only, the exit
condition of the ``RETIRE`` state. After a core reset the sequencer is in
``CANCEL``, and the only way into ``RETIRE`` runs through ``IDLE``, ``start``,
``SCAN``, ``SCAN_END``, ``BAND_READ``, ``FETCH`` and ``REWRITE``. The cycle of
``start`` loads the counter with zero in both designs, and from then on both
count the same ``retire_done`` pulses of the same bank. A ``retire_done``
pulse between the reset and ``start`` cannot come, because every bank is reset
by the same synchronized reset and a bank reports a retirement only for a
retirement request, which the sequencer sends only in ``RETIRE``. The two
designs therefore agree at every port for every input sequence, legal or not.

The case that the task suggested was tried in the sense that the bench already
has it: ``run_reset_in_retirement`` resets the core 0 to 22 cycles into
retirement and then runs new passes, in ``+test=reset_core`` and
``+test=reset_both``. The mutant survived every run of the sign-off mutant
check. No formal proof of the argument above was run.

Survivor 9, ``~scan_mode`` stuck at 1 in ``u_resets.core_flush``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant makes ``core_flush`` equal to the output of its synchronizer,
``core_flush_sync``, also while ``scan_mode`` is high. It differs from the
design only while ``scan_mode`` is 1 and ``core_flush_sync`` is 1.

- With ``scan_mode`` low, which the interface requires in functional
  operation, ``~scan_mode`` is 1 in both designs and they are the same logic.
- ``core_flush_sync`` is 1 from the assertion of either reset until two
  ``core_clk`` edges after both synchronized resets are high again. While
  ``scan_mode`` is high both resets must be held high, and the reset
  synchronizers pass the ports, so the synchronizer's input is
  ``~chan_rst_n``, which is 0, and it clears within two ``scan_clk`` edges.
- To meet ``core_flush_sync`` at 1 with ``scan_mode`` high, a reset would have
  to be asserted in scan mode, or ``scan_mode`` would have to rise before the
  flush of a reset had ended. The interface forbids both, since each reset is
  applied and released with ``scan_mode`` low and the flush requests act only
  then.
- A shift that loads a 1 into the synchronizer exists only in the netlist
  after scan insertion. The RTL has no chains (``scan_out`` is tied to 0), and
  there the gate is what keeps the flush low in capture.

Note that ``run_scan_reset`` in ``+test=reset_both`` asserts both resets with
``scan_mode`` high, which the interface now forbids. It releases them four
``scan_clk`` edges before ``scan_mode`` falls, so the synchronizer has cleared
and the mutant survives that run too.

Assertions in the RTL
---------------------

Two decisions of the protocol models are met by the timing of the RTL and not
by its construction (rows M4 and M5 of the Design review of the media-cache
engine). Each is now an immediate assertion at the end of ``rtl/mce.sv``,
inside one ```ifndef SYNTHESIS`` block. The RTL is frozen, and this change is
made because it adds only assertions and the counters they read, which
simulation alone sees, and leaves the netlist byte-equal. No existing line
moved.

.. list-table::
   :header-rows: 1

   * - Decision
     - Assertion
   * - M4: a ``BAND_READ`` is sent without waiting for an empty receive FIFO,
       since the scan of 512 slots drains what an aborted pass left
     - when the sequencer hands a ``BAND_READ`` to the request port, no word
       is in the formatter port's read register, in the receive FIFO or in its
       output buffer
   * - M5: the scan waits only for its bank's request register and pipeline,
       not for the port register, which relies on the free order of a commit
       accepted between a ``CLEAN`` and its ``BAND_READ``
     - when a bank's scan reads slot 0, every ``COMMIT`` and ``LOOKUP`` of
       that bank accepted on ``bm_cmd`` before the pass's ``CLEAN`` has passed
       E4, and the scan runs in the bank of that ``CLEAN``

Synthesis defines ``SYNTHESIS``, and so does the Yosys front end of the
sign-off mutant check, so neither reads the block. Verilator does not define
it, and evaluates immediate assertions without ``--assert``. A failed
assertion calls ``$error``, which stops the run and fails it.

The netlist did not change. ``make synth`` before the change and after its
final edit gave byte-equal ``build/mce/synth/mce.v`` (``cmp``), the same cell
counts (31,009 standard cells, 6,133 registers, 527,074 um2) and, for an
earlier edit of the same block, the same log apart from peak memory. The
netlists are kept in ``build/checks/synth_before`` and
``build/checks/synth_final``.

Each assertion was seen to fire once on a bad copy of the RTL, built and run
with the bench's Verilator options:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Bad input
     - Run
     - Result
   * - receive path empty at the ``BAND_READ``
     - ``tests/cases/merge_keeps_words.patch``: the merge no longer takes
       words between passes
     - ``+test=reset_chan``, ``+test=random +seed=1``
     - fires at the first ``BAND_READ`` after words arrived
   * - descriptors before the ``CLEAN`` written at the scan
     - ``tests/cases/scan_passes_request.patch``: the scan starts with a
       request waiting in the request register, which then issues after the
       scan
     - ``+test=order`` with the new case below
     - fires in the new case

.. code-block:: text

   %Error: mce.sv:430: Assertion failed in mce_tb.dut: mce: BAND_READ of band 0e08 sector 0000 sent while the receive FIFO holds a word
   %Error: mce.sv:515: Assertion failed in mce_tb.dut: mce: scan of bank 2 starts with 1 of its descriptors accepted before the CLEAN not written back

A commit before the CLEAN that waits in its bank
------------------------------------------------

``scan_passes_request.patch`` first passed ``+test=order``, ``+test=random``
with seeds 1 and 2, ``+test=pressure`` and ``+test=saturate``, and the second
assertion did not fire: no run of the bench had a descriptor accepted before a
``CLEAN`` still waiting in its bank when the scan was asked for. Two other
bad copies that start the scan early (``scan_skips_pipeline`` and
``scan_without_wait``, kept under ``build/checks/fire/patches``) failed the
bench only through lost commits after the ``CLEAN``, and the assertion held,
since a commit leaves the pipeline within four cycles.

The new case ``run_clean_behind_waiting_commit`` runs at the end of
``+test=order``. With ``bm_cpl_ready`` low, four one-beat completions fill the
completion port and the bank's queue, a commit of the cleaned band waits in
the request register behind them, and its ``CLEAN`` passes into the pending
register at once. The case checks that ``bm_cmd_ready`` is high again, so that
the ``CLEAN`` has really passed the commit, then opens the port and expects the
pass to complete with status 0 and one extent retired. It adds 27 us of
simulated time to the run. On the bad copy it fails through the reference
model as well, without the assertions (built with ``-DSYNTHESIS``):

.. code-block:: text

   ERROR: 826578.6 ns model: pass 36 band 0x3c52: requests match no map state between its CLEAN and its first request (1 states, read 0x0000000000000000, 0 fetches)
   ERROR: 826578.6 ns model: pass 36: 0 CACHE_FETCH requests for 1 window extents

The newest bench checks on bad inputs
-------------------------------------

Each bad copy below was built without the assertions, so that the bench's own
checks speak first, and run on the one run that holds the check.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Bad input
     - Run
     - First errors
   * - M2
     - no extent beat first after a core reset
     - ``bank_queue_kept_across_reset.patch``: a core reset keeps a bank's
       completion queue
     - ``+test=reset_core``
     - ``first completion beat after a core reset is extent beat 8000000000000000``
   * - M2
     - lookups miss after the reset, one ``CANCEL``, pending ``CLEAN`` lost
     - ``port_kept_across_reset`` and ``pending_kept_across_reset``: a core
       reset keeps the port register, or the pending ``CLEAN``
     - ``+test=reset_core``
     - the reference model fails first (``completion ... out of order``,
       ``CLEAN completion ... with no pass of its band running``); the case's
       own lines were not reached
   * - M5
     - a commit at the scan's start is in the map or in the pass
     - ``scan_wait_takes_requests.patch``: the bank keeps taking requests
       while its scan waits
     - ``+test=order``
     - ``commit 3 cycles after the completion port opened is neither in the map
       nor in the pass``, then ``pass under commits to its bank did not
       complete within 4000 cycles``
   * - M5
     - ``BAND_READ`` within 530 cycles of the ``CLEAN``
     - ``band_read_late.patch``: ten cycles more in ``SCAN_END``
     - ``+test=order``
     - ``BAND_READ 535 cycles after the CLEAN, bound 530``
   * - M5
     - ``bm_cmd_ready`` low for at most 5 cycles after the scan
     - ``bank_takes_one_request.patch``: one request in E1 to E4 at a time
     - ``+test=order``
     - ``bm_cmd_ready low for 6 cycles after the scan, bound 5``
   * - M6
     - ``CLEAN`` completion within 56 cycles of the status word
     - ``retirement_without_turn.patch``: the port register always wins over
       a waiting retirement
     - ``+test=order``
     - ``pass under commits to its bank did not complete within 4000 cycles``,
       ``CLEAN completion 423 cycles after the status word, bound 56``
   * - M6
     - at least four commits meet the retirement
     - ``request_waits_for_pipeline``: a request issues only with E2 to E4
       empty
     - ``+test=order``
     - ``only 3 commits met the retirement``
   * - M4
     - the pass after an aborted stream is clean
     - ``merge_keeps_words.patch``, ``scan_keeps_words`` (the FIFO is not
       drained during a scan), and a bench copy whose formatter ignores the
       ``CANCEL``
     - ``+test=reset_chan``
     - the first two fail at the run's first pass (``image sector 0x0002 beat
       0 is ...``), before the case; the third passes

On the real RTL the order run measures 525 cycles against the bound of 530, 5
cycles against the bound of 5 and 29 cycles against the bound of 56.

Seven of these bad inputs are ``[[fault]]`` entries of ``signoff/mce.toml``,
with patches under ``tests/cases/``, so that each full sign-off plants them
again: ``merge_keeps_words``, ``scan_passes_request``,
``bank_queue_kept_across_reset``, ``scan_wait_takes_requests``,
``band_read_late``, ``bank_takes_one_request`` and
``retirement_without_turn``. Each names the run that must fail. In the
first faults run these runs failed, against a clean copy whose sixteen items
passed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
   * - ``merge_keeps_words``
     - ``random`` with seeds 1 and 2, ``chan60``, ``reset_core``,
       ``reset_chan``, ``window``, each through the first assertion
   * - ``scan_passes_request``
     - ``order`` alone, through the second assertion in the new case
   * - ``bank_queue_kept_across_reset``
     - ``chan60``, ``reset_core``, ``reset_both``
   * - ``scan_wait_takes_requests``
     - ``random`` with seeds 1 and 2, ``order``, ``saturate``
   * - ``band_read_late``
     - ``order`` alone, on the bound of 530 cycles
   * - ``bank_takes_one_request``
     - ``random`` with seed 2 (watchdog), ``order``
   * - ``retirement_without_turn``
     - ``order``, ``saturate``

The faults check plants each fault in a copy of the project, builds its bench
and runs all twelve runs, and took 748 s and 702 s at three jobs on a machine
that other work loaded (load average about 11). That adds more than half to the 21
minutes of ``make signoff``. The entries stay in ``signoff/mce.toml``, and
the cost is listed as open.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run folder
     - Command
     - Result
   * - ``build/signoff/checks_bench``
     - ``signoff run signoff/mce.toml -j 3 --only design,bench``, with the
       assertions, before the new case
     - PASS, design 14 of 14, bench 16 of 16 in 115 s;
       ``sector_chan_cycles`` 1,024, ``commit_visible_cycles`` 5,
       ``sector_chan_cycles_60mhz`` 1,024
   * - ``build/signoff/checks_bench2``
     - the same, with the new case in ``+test=order``
     - PASS, design 14 of 14, bench 16 of 16 in 111 s, the same figures; the
       twelve runs took 27.2 s of wall time together, under the budget of 40 s
   * - ``build/signoff/checks_faults_first_names``
     - ``signoff run signoff/mce.toml -j 3 --only faults``, with the entries
       naming their runs as ``bench:test=order``
     - FAIL, 0 of 7, in 748 s: every fault failed its bench, but an item of
       the bench check is named ``run/test=order``, so no named item matched
   * - ``build/signoff/checks_faults``
     - the same, with ``bench:run/test=order`` and the like
     - PASS, faults 7 of 7 in 702 s

What failed or was not run
--------------------------

- The M4 case was not seen to fail in its own run. Every bad copy that leaves
  words in the receive path fails ``+test=reset_chan`` at its first pass, and
  a formatter that ignores the ``CANCEL`` did not make the next pass fail. The
  first assertion covers the decision itself.
- The M2 lines for the ``CANCEL`` count and the lost pending ``CLEAN``, and
  the M6 limit of 400 cycles, were not seen to fail themselves.
- A word that the formatter presents on ``fmt_rd`` in the last few cycles
  of a scan, which the Interface of the media-cache engine (section Data
  outside a pass) says is dropped, is still in the receive path when the pass
  starts, and the merge takes it as band data. This was found by reasoning and
  then run: ``make bench-stray`` (``+test=stray``) offers one stray word at
  every second cycle from 500 to 530 core cycles after the ``CLEAN``, and
  fails on the RTL at 510 cycles, where the first assertion fires:

  .. code-block:: text

     156500.0 ns stray: stray word 510 cycles after the CLEAN done
     [160925373] %Error: mce.sv:429: Assertion failed in mce_tb.dut: mce: BAND_READ of band 4c00 sector 03ff sent while the receive FIFO holds a word
     bench-stray: FAIL, exit 1

  The RTL is not changed for it in this release. The case stays as a listed
  miss outside the sign-off runs, and the README lists it as open.
- The coverage, mutant and gate-level checks were not run with the
  assertions and the new case, and neither were the lock check and the
  equivalence check of the new netlist (it is byte-equal to the old one).
