Port repairs of release 1.8
===========================

Release 1.8 repairs three port faults of both grades with one RTL patch
(``eco/1_8/rtl.patch``) over each grade's latest copy: release 1.7's at
120 MHz and release 1.6's at 133 MHz. Each grade was laid out again by the
whole flow in release 1.3's floorplan, with release 1.5's spare plan on the
result. This record gives the runs that decided the repair and the layouts, in
order, with the ones that were not kept. The kept figures come from the scripts
of commit ``1460ba6``, which the later commits build unchanged.

The three faults
----------------

- A ``RESUME`` accepted while the ``CANCEL`` of an abort or a core reset
  waited on ``bm_req`` freed the sequencer. It had started its wait when the
  ``CANCEL`` entered the request skid, and the ingress pulsed ``resume`` only
  when the ``CONFIG`` left the command skid, which back-pressure on ``bm_cpl``
  can delay past the ``CANCEL``'s transfer. Each descriptor now carries one bit
  of a count of ``CANCEL`` transfers from its acceptance, and the sequencer
  ignores a ``RESUME`` while its ``CANCEL`` waits.
- A band read taken one word early, with a cached last sector whose fetched
  beats came one core cycle in five, completed with status 0 and retired its
  extent. The out-of-step flag was set only in the merge's status state, which
  waits for the last fetched CRC beat, and by then the transmit FIFO had
  drained. The flag is now also set from the cycle in which the last rewrite
  word has left the word register.
- A reset's assertion cleared the port registers through their clear pins at
  any time, so a neighbour could take a beat with some bits already cleared.
  The reset synchronizer now samples both edges of the reset, and the port
  registers clear through their data inputs at the edge at which the logic
  behind them enters reset.

``make release-1-8-repairs-on-1-7`` and ``make release-1-8-133-repairs-on-1-6``
run the three new tests on today's RTL, where each fails on its own check:

.. code-block:: text

   abort, CANCEL held 10 cycles: RESUME accepted -12 cycles from the CANCEL's edge, pending pass of band 0x6e15 started
   band 0x6405, sectors 0 and 1 cached, early word at edge 5, last band word 0: status 0 with 1 extents retired
   core logic entered reset at core_clk edge 0 of the assertion, not edge 3 or 4

The first form of the reset repair
----------------------------------

The first form synchronized the assertion in two stages and kept the port
registers' asynchronous clears. The review of the repairs (rows E3 and E4 of
the design review) timed its assertion with the preset and clear arcs enabled,
which sign-off leaves untimed. From the second stage through the reset tree
and the port registers' clear arcs, release 1.3's database missed the
``bm_*`` output budget by 1.699 ns at ``bm_req_data[22]`` and the ``fmt_*``
budget by 1.497 ns, and the 133 MHz grade's base layout by 2.265 and 1.517 ns.
The reset tree alone takes 3.3 to 4.2 ns. A beat could still be torn, one edge
later. The kept form clears every port register through its data input from
the second stage, at the edge at which the synchronized reset takes the logic,
and
``make release-1-8-reset-ports`` shows that no reset or flush synchronizer
reaches an output through an asynchronous pin:

.. code-block:: text

   release 1.7:  check_reset_ports: FAIL a reset or flush synchronizer reaches 202 outputs through asynchronous pins
                 check_reset_ports: fmt_wr_data[24] reached from u_resets.u_chan_reset_sync.stage2_q$_DFF_PN0_, slack -3.086 ns
   release 1.8:  check_reset_ports: PASS no reset or flush synchronizer reaches a bm_ or fmt_ output

A second form released the logic at the third edge after the reset rose, one
edge later than the earlier releases. Every run after a reset then moved by a
cycle, and on the 120 MHz grade the locked bench's ``+test=random +seed=1`` and
``+seed=2`` stopped on their watchdogs in the sign-off simulator (14 of 16
items). A monitor showed the pass of band ``0xc70f`` waiting after its
``CACHE_FETCH``: the model held four candidate windows that the requests fit
but whose extents differ, and withheld the band data until it could settle
them (row E7). A third form released at the second edge, as release 1.7 does,
with a register that sampled the OR of the first two stages; both sign-off
benches passed 16 of 16, but sign-off's crossing check failed it, since the
first stage then fed two registers (``stage 1 of 2 ... must feed one flip-flop
of its own clock and nothing else``), which could resolve a metastable first
stage apart. The kept form takes the OR of the second stage and a copy of it
one edge later: the first stage feeds the second alone, the logic enters reset
at the third edge and leaves it at the second, and ``signoff/mce_block_1_8.toml``
lists both registers as the source of the flush crossing.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - What happened
     - What followed
   * - 133 MHz, first base
     - The timing ECO stopped on its own check: its sizing had pushed four
       neighbours of cells that lacked room aside by a site (``eco: FAIL 4
       unchanged cells moved``). Sizing alone, with buffering off, moved one.
     - ``ECO_LOCK_CELLS=1`` locks every placed cell through both post-route
       repairs; the same start reached +0.407 ns and +0.052 ns with no cell
       moved.
   * - 120 MHz, first base
     - The skew schedule found no tap for the receive FIFO's high half
       (``FLW-0151``): the bank buffers' wires on the tree's root had slowed
       it past every aim.
     - The RTL changed before a cause was needed; the next tree had taps.
   * - 133 MHz, second base
     - Shift skew 0.731 ns at the slow corner against the clock check's
       0.6 ns. The tree builder had copied the ``chan_clk`` mux, and the scan
       clock balance rewired one copy, so half of the ``chan_clk`` registers
       took ``scan_clk`` undelayed.
     - ``flow/scan_clock.tcl`` feeds every copy from the delayed branch
       (0.532 ns after).
   * - 133 MHz, third base
     - Sign-off's electrical check: the ``chan_clk`` port met two cells with
       no buffer (the mux and its copy), and bank 1's clock pin read 0.613 ns
       of slew against the macro's 0.595 ns behind a ``buf_1`` that hit its
       aim.
     - ``CTS_KEEP_GATES=1`` keeps the clock network's gates whole, and
       ``SRAM_CLOCK_MAX_SLEW=0.45`` makes the schedule prefer sizes whose
       estimated pin slew keeps within 0.45 ns. Both set for both grades.
   * - both, fourth and fifth bases
     - Passed every project check with the second and third RTL forms of the
       reset repair (above), which were not kept.
     - Both grades built again from the kept RTL.
   * - both, kept
     - 120 MHz: base ``5386904d95f3``, final ``16249cf3cade``. 133 MHz: base
       ``023ad7f4545b``, final ``6a53cba3ad5c``.
     - At 120 MHz the macro clock pins landed 0.55 to 0.72 ns early at the
       slow corner, outside release 1.7's schedule for bank 0, so
       ``flow/skew_schedule_1_8.csv`` takes the offsets as they landed
       (-0.556 to -0.661 ns). The 133 MHz grade keeps its schedule.

The floorplan check failed on every release 1.8 layout at first: the first
stage of each reset synchronizer has the port as its only startpoint, which
the timer reports as an unconstrained endpoint though ``set_max_delay 5.0``
bounds it. The check now counts such an endpoint as constrained and names its
slack (+4.3 ns at 120 MHz); with the bound taken out of a copy of the
constraints the same endpoints fail.

Sign-off
--------

.. list-table:: Before and after, sign-off's whole runs with ``--record``
   :header-rows: 1

   * - Figure
     - 120 MHz, release 1.7
     - 120 MHz, release 1.8
     - 133 MHz, release 1.6
     - 133 MHz, release 1.8
   * - setup slack, ``func``
     - +0.840 ns
     - +0.566 ns
     - +0.290 ns
     - +0.478 ns
   * - hold slack
     - +0.071 ns
     - +0.071 ns
     - +0.072 ns
     - +0.072 ns
   * - power on the workload, typical
     - 33.49 mW
     - 33.73 mW
     - 50.96 mW
     - 51.21 mW
   * - synthesized cells
     - 31,096
     - 31,827
     - 31,160
     - 31,808
   * - cell area
     - 716,429 um2
     - 720,847 um2
     - 713,360 um2
     - 719,836 um2
   * - IR drop, worse rail
     - 0.064%
     - 0.062%
     - 0.074%
     - 0.073%

.. code-block:: text

   SIGNOFF PASS mce-release-1-8: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS mce-133-release-1-8: 31 passed; not applicable: levels, faults, record
   PASS  crossings    6 of 6 items passed
   PASS  mutants      all pass 90 % (at least 85), 27 of 30 caught; control pass 95 % (at least 70), 19 of 20 caught
   PASS  ir           drop/VDD 0.058917 % (at most 3); drop/VSS 0.0615 % (at most 3)

Each grade's survivors are the four of earlier releases (``u_merge.word_valid_q``
never reset, ``~scan_mode`` stuck at 1 in ``core_flush``, a bit of
``u_merge.window_index_q``, ``u_sequencer.retire_received_q`` never reset),
none in the logic that release 1.8 changes; the mutant that holds the
sequencer's new wait condition at 0 hangs ``+test=pressure`` and counts as
caught. A first clean build, of commit ``1460ba6``, was stopped when the views' rule
was found to copy the default schedule (below). A clean build of ``fbf427a``
rebuilt every layout to its checksum in 377 s and ran each step of ``make
signoff``:

.. code-block:: text

   signoff: PASS layouts in 377 s
   signoff: PASS checksums in 2 s
   signoff: PASS synthesis in 18 s
   signoff: FAIL signoff-1-8, exit 1, in 2889 s
   signoff: PASS checks-1-8 in 35 s
   signoff: PASS checks-1-8-133 in 36 s
   signoff: PASS reset-ports-fault in 1 s
   signoff: PASS repairs in 8 s
   signoff: PASS repairs-old-rtl in 6 s
   signoff: PASS repairs-faults in 8 s
   signoff: PASS early-word in 8 s
   SIGNOFF PASS mce-release-1-8: 32 passed; not applicable: lock, levels
   SIGNOFF FAIL mce-133-release-1-8 (not signed off): 31 passed; failed: frozen; not applicable: lock, levels
   error run: frozen.start: there is no file build/mce/flow/results/ihp-sg13g2/mce/release_1_6_133/6_final.def

Both release runs' faults (13 of 13) and records (21 of 21) passed. The 133 MHz
configuration froze against release 1.6's 133 MHz DEF, which only the main
build had; commit ``3abd867`` freezes it against release 1.7's final DEF, as
the 120 MHz grade is, and the check passes there on the main build (3 of 3
items). The build was stopped before its views. A clean build of ``3abd867``
then ran:

.. code-block:: text

   signoff: PASS layouts in 292 s
   signoff: PASS checksums in 1 s
   signoff: PASS synthesis in 11 s
   signoff: PASS signoff-1-8 in 2525 s
   signoff: PASS checks-1-8 in 31 s
   signoff: PASS checks-1-8-133 in 31 s
   signoff: PASS reset-ports-fault in 2 s
   signoff: PASS repairs in 7 s
   signoff: PASS repairs-old-rtl in 6 s
   signoff: PASS repairs-faults in 8 s
   signoff: PASS early-word in 7 s
   SIGNOFF PASS mce-release-1-8: 32 passed; not applicable: lock, levels
   SIGNOFF PASS mce-133-release-1-8: 32 passed; not applicable: lock, levels

.. code-block:: text

   signoff: PASS views-1-8 in 389 s
   signoff: PASS views-1-8-133 in 410 s
   signoff: PASS views-faults-1-8 in 23 s
   signoff: PASS views-faults-1-8-133 in 24 s
   16 passed, 0 failed
   real	63m4.416s

``make signoff`` passed in one piece.

What was not run or stays open
------------------------------

- The locked bench's model withholds the band data while it cannot settle a
  scan's window (row E7), so a change of timing after a reset can stop a
  locked run; the kept reset release avoids the two runs that met it.
- The reset's assertion into the logic behind the ports stays untimed;
  registers without a reset and the SRAM enables see the clears at the next
  edge. No run shows an effect.
- Not run: the whole-band run, the kit's extra DRC and density rules, and a
  power breakdown.
- ``make views`` of both grades read every worst slack back within 0.1 ps of
  the runs with ``--record`` with the block's constraints and within 2.4 ps
  (120 MHz) and 2.2 ps (133 MHz) with the hand-off constraints. Its first run
  failed its own copy check, since the schedule's copy took the default
  schedule; the rule was mended (commit ``fbf427a``).
- The order of work slipped: the first layouts ran while the bench and the
  review were written, and two of the RTL's three reset forms were laid out
  before their faults were found, by the review and by sign-off.
