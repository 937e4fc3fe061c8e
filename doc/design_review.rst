Design review of the media-cache engine
=======================================

The plan was reviewed against the requirements before design work began. Each
row below gives a fault with the case that shows it, its severity, the change
that the plan and the Interface of the media-cache engine now carry or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusarg, and every run named here passes on the RTL of the commit that
the README names. Release 1.2's runs are those of its patched RTL and bench
(``eco/``), and ``make bench-stray`` on release 1.1's RTL fails, as row S5
says. Release 1.3's runs add its bench patch (``eco/1_3/``) on the same
RTL, and the 133 MHz grade's runs are release 1.3's with ``core_clk`` at
7.5 ns. A row marked planned names a check that has not run yet.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The map macros power up with random content. The first commit reads a
       stale entry with its valid bit set and evicts an extent that did not
       exist, and a later pass merges a random cache address into a band. In
       four-state simulation ``bm_cpl_valid`` goes unknown.
     - serious
     - After every core reset the four banks are swept in parallel with
       invalid entries, and ``bm_cmd_ready`` stays low until the sweep ends.
     - ``make check-four-state`` (X-filled macros, a commit in the first
       accepted cycle), and ``+test=reset_core`` and ``+test=reset_both`` from
       a random start state with an access in the first cycle after each reset
   * - R2
     - A pass that told old from new extents by their 10-bit sequence tags
       took an extent 1,018 commits older than the snapshot for a new one, left
       it uncounted and reported the band clean. Over 1,024 commits during one
       scan the tags wrapped and a new commit could be retired. Commits every
       second cycle could also starve the scan.
     - serious
     - The scan owns its bank from an empty pipeline until it has read all 512
       slots, so everything it reads predates the snapshot and no tag is
       compared. Retirement still needs the exact entry that the scan read.
     - ``+test=saturate`` (an extent aged by 1,018 commits, then a clean under
       commits that saturate its own bank and the others), and the message
       model of ``make model`` with a small sequence tag
   * - R3
     - The first entry layout needed 69 bits, and its slot hash let two groups
       of one band share a slot with equal offsets, so a lookup of sector 2,050
       could return the cache address of sector 5,122.
     - serious
     - The slot is ``band[10:2] ^ {group, 3'b000}`` and the tag
       ``{band[15:11], group}``, a one-to-one mapping, and the entry is 64 bits.
     - ``+test=random`` (every group of one band and of bands that share its
       slots, against the reference model), ``+test=window`` (a full window
       of extents in 40 groups, whose pass is aborted after a few sectors),
       and ``make bench-band`` outside CI (a pass over 32 groups to its end)
   * - R4
     - A commit with a 10-bit length took 66 bits and two beats. Its read then
       started a cycle late and the commit became visible after 6 cycles.
     - serious
     - The length field is 8 bits (length less one, at most 256 sectors), so a
       commit fits one 64-bit beat.
     - ``+test=order`` (commit and lookup of one slot back to back),
       ``+test=random`` (commits of 256 sectors, and commits across a group that
       complete with status 1)
   * - R5
     - A second ``CLEAN`` waiting in the in-order descriptor path held every
       commit and lookup behind it for a whole pass, 0.67 s for a full band at
       100 MHz and 1.12 s at 60 MHz.
     - serious
     - A one-entry pending register takes the second ``CLEAN`` off the path,
       and a third completes at once with status 2.
     - ``+test=order`` (``CLEAN``, ``CLEAN``, ``COMMIT``, ``LOOKUP`` back to
       back during a pass)
   * - R6
     - After a core reset alone the formatter kept sending the old band, and
       its words became the first sector of the next band. After a channel
       reset alone the merge waited for the rest of a sector forever, with the
       image packet open and no completion.
     - serious
     - A reset of either domain aborts the pass. The core side closes the image
       packet with ``tlast`` and an inverted CRC, retires nothing and posts an
       aborted completion. The formatter side raises ``fmt_abort`` until its
       flush is done.
     - ``+test=reset_core``, ``+test=reset_chan`` and ``+test=reset_both``
       (each reset swept over 24 phases of a band read, then further passes,
       with every rewrite word and image beat checked against the model)
   * - R7
     - In a shift, a 0 that reached the second stage of the core reset
       synchronizer reset all core registers.
     - serious
     - While ``scan_mode`` is high, each reset synchronizer and flush request
       is bypassed by its input port, which the tester holds inactive.
     - ``make check-scan``, a scan shift simulation through all eight chains
       with a 0011 pattern
   * - R8
     - A visibility figure taken from lookups read 1 whatever the real
       latency, because a lookup right behind a commit waits in the bank. Over
       all traffic, two commits two cycles apart made the second one visible
       after 6 cycles.
     - minor
     - ``commit_visible_cycles`` counts from a commit's acceptance to the
       transfer of its completion, for commits that are not contended, as the
       section Commit visibility of the Interface of the media-cache engine
       defines it. Contended commits get a figure of their own.
     - every run prints ``commit_visible_cycles`` (5) and
       ``commit_contended_cycles``; ``+test=order`` prints
       ``commit_pair_cycles`` (6) for pairs two cycles apart
   * - R9
     - A mean over 64 sectors came to about 1,025.5 channel cycles because the
       first sector waits for the synchronizers and the first fetch, while the
       steady interval is 1,024.
     - minor
     - ``sector_chan_cycles`` is the longest interval between consecutive
       ``fmt_wr_last`` beats after the first sector of a pass, with stream
       models that do not stall.
     - ``+test=workload`` shows 1,024, ``+test=bubble`` with one stall in
       every sector shows 1,025
   * - R10
     - With both offsets at 1.2 ns, an early macro clock and a late read
       register add to 2.4 ns, more than the fast-corner access time of about
       2.3 ns, and hold fails on the read data.
     - minor
     - The schedule keeps the sum of the two at most 1.2 ns, as the section
       Offset range of the Plan of the media-cache engine derives, and lists
       fast-corner hold on each read path.
     - sign-off hold at the fast corner, and ``make check-clocks``, which
       compares the skew schedule with the routed database
   * - R11
     - The plan did not split the IR-drop limit with the chip, although the
       drops of two levels add. Holding the block to 1.5% from its feed points
       was proposed.
     - not adopted
     - The block is one level. Its 3% per rail counts from its own TopMetal1
       pins to its cells, and the chip's drop down to those pins is the chip's
       budget, as the Integration notes for the media-cache engine say. Feed points are where the chip's
       TopMetal2 straps land, never whole straps.
     - sign-off IR-drop check on both rails from those feed points (planned)

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Settlement
     - Covered by
   * - C1
     - Extents were retired once the last rewrite word had left the block,
       before the formatter had put it on the disk. A failed write then lost
       the only copy.
     - serious
     - The formatter sends a status word on ``fmt_rd`` after the rewrite.
       Nothing is retired without a status of 0, and nothing after an abort.
     - ``+test=pressure`` (a failing status word), ``+test=reset_chan``
       (a channel reset swept across the status word), ``+test=random`` with
       seed 2 (random fetch faults)
   * - C2
     - A ``COMMIT`` carries no age, so the firmware recommitting an evicted
       extent could overwrite newer host data of the same sectors.
     - serious
     - A firmware rule in the interface. Before recommitting an evicted extent
       it holds, or serving a host read from it, the firmware trims it by every
       commit accepted after the one that evicted it. The testbench's firmware
       model follows that rule.
     - the firmware model of the bench, which checks every host read against
       the map and its own trimmed list of evicted extents in ``+test=random``
   * - C3
     - After a reset, the next pass could take band words and fetch beats that
       the aborted pass had requested.
     - serious
     - After every core reset and every abort the engine sends ``CANCEL`` on
       ``bm_req``, and no pass starts until the firmware sends ``RESUME``. Data
       that arrives while none is expected is dropped.
     - ``+test=reset_core`` and ``+test=reset_chan`` (the buffer manager and
       formatter models keep sending until the ``CANCEL``), and
       ``+test=random`` (unrequested fetch beats and band words during a
       scan)
   * - C4
     - A ``CONFIG`` of ``BAND_SIZE`` behind a pending ``CLEAN`` changed the size
       of the band that the pass then read and rewrote.
     - serious
     - Each ``CLEAN`` copies ``BAND_SIZE`` when it is accepted.
     - ``+test=order`` (``BAND_SIZE`` changed behind a pending ``CLEAN``)

Protocol models
---------------

The two models of ``make model`` found these cases. Each settlement stands in
the Interface of the media-cache engine or was already in the RTL, and each
case is a bench test.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Settlement
     - Covered by
   * - M1
     - A media-cache address freed during a pass is reused, and after 1,024
       commits a new commit of the same sectors at that address carries the
       scanned sequence tag, so retirement clears newer data.
     - serious
     - A firmware rule: an address freed while a ``CLEAN`` is outstanding is
       not written again until that ``CLEAN`` completes.
     - ``+test=saturate`` (the hazard shown at the ports, and the variant at
       another address)
   * - M2
     - A core reset drops commits whose completion was not yet sent, and the
       map that only the engine held.
     - serious
     - The interface states what a core reset discards, and the firmware
       rebuilds the map from its own copy after ``RESUME``.
     - ``+test=reset_core`` (a reset with a header or an extent beat held and
       a ``CLEAN`` pending)
   * - M3
     - A pass that starts during a channel reset sends its ``BAND_READ`` to a
       formatter that has ended its reads, and hangs.
     - serious
     - No pass starts while the formatter side is in reset or flushing. The
       RTL already held the pass.
     - ``+test=reset_chan`` (a reset of 2,000 core cycles with a ``CLEAN``
       sent during it and in its release cycle)
   * - M4
     - A word of an aborted band read enters the next pass.
     - serious
     - The firmware sends ``RESUME`` only when no data of the cancelled
       requests can arrive, and the engine drops data while none is expected.
       The model's stricter fix, a ``BAND_READ`` only after the receive FIFO
       has drained, is not in the RTL; the 512-cycle scan drains it in
       practice.
     - ``+test=reset_chan`` (a formatter that streams until the ``CANCEL``)
   * - M5
     - A commit accepted as a pending pass becomes ready to scan is missed by
       the scan, or commits every cycle keep the scan from starting.
     - minor
     - The order is free for a commit between the ``CLEAN`` and its
       ``BAND_READ``, and either way its extent is kept. The bank stops taking
       requests while a scan waits, so the scan always starts.
     - ``+test=order`` (the commit swept over the scan's start, and a clean
       under commits every cycle)
   * - M6
     - Descriptors every cycle keep a retirement out of the bank, and the pass
       never completes.
     - minor
     - A waiting retirement takes every second load of the request register.
       The RTL already did so.
     - ``+test=order`` (retirement under back-to-back traffic, completion
       within 56 cycles of the status word)

Checks after sign-off
---------------------

These rows come from the surviving mutants of the sign-off mutant check, from
the two model decisions that the RTL meets by timing, and from bad inputs run
against the newest bench checks.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - A mutant that holds bit 4 of the merge's window index at 0 in its
       increment survives the sign-off mutant check. It changes the output
       only once more than 16 window extents are merged in one pass, and no
       run of the sign-off set reads a band across more than 16 groups within
       its time budget.
     - minor
     - No RTL change. A whole-band run of the bench cleans a 65,536-sector
       band with extents in 32 groups, a full window of 26 and host traffic,
       and fails at the 17th window extent with the mutant applied. It takes
       about 33 minutes, so it runs outside the sign-off set and CI, and the
       mutant stays a survivor of the sign-off mutant check.
     - ``make bench-band`` (``+test=band``), on the RTL and with
       ``tests/cases/merge_window_index_bit4.patch``, as the record
       Whole-band run of the bench shows
   * - S1
     - The mutant that removes the reset of ``u_sequencer.retire_received_q``
       survives every bench run.
     - none
     - No input tells it apart. The counter is read only to leave ``RETIRE``,
       which is reached from a reset only through ``start``, and ``start``
       loads it with zero in both designs. No bank answers a retirement
       before that, since banks and sequencer share one reset.
     - reasoning only; ``+test=reset_core`` and ``+test=reset_both`` reset the
       core during retirement and then run passes
   * - S2
     - The mutant that holds ``~scan_mode`` at 1 in ``u_resets.core_flush``
       survives every bench run.
     - none
     - It differs only while ``scan_mode`` is high and the flush synchronizer
       holds 1. That needs a reset asserted in scan mode, or scan mode entered
       before a reset's flush has ended, and the interface forbids both. In
       the RTL no shift can load the synchronizer.
     - reasoning only
   * - S3
     - A scan that started with a request still waiting in its bank's request
       register, and issued it after the scan, passed five bench runs: no run
       had a commit accepted before a ``CLEAN`` still in its bank when the
       scan was asked for.
     - minor
     - A case in ``+test=order`` holds ``bm_cpl_ready`` low until a commit
       waits in the request register and its ``CLEAN`` is pending, and expects
       the pass to retire it.
     - ``+test=order``, and the fault ``scan_passes_request`` of the sign-off
       configuration
   * - S4
     - The decisions of M4 and M5 hold by the timing of the RTL: a
       ``BAND_READ`` does not wait for an empty receive FIFO, and a scan does
       not wait for the port register.
     - minor
     - Two assertions in the RTL, read by simulation only, check that the
       receive path is empty at each ``BAND_READ`` and that every descriptor
       of the bank accepted before the ``CLEAN`` has passed E4 when the scan
       reads slot 0. The netlist is byte-equal with and without them. In
       release 1.2 the drop window makes M4 hold by construction, and the
       first assertion checks instead that every word that the port took
       before the ``BAND_READ`` is popped before the band data starts.
     - every bench run, and the faults ``merge_keeps_words`` and
       ``scan_passes_request``
   * - S5
     - A word presented on ``fmt_rd`` in the last few cycles of a scan is
       still in the receive path when the pass starts, and the merge takes it
       as band data, although the section Data outside a pass of the Interface
       of the media-cache engine says that it is dropped. Found by reasoning,
       then seen: a stray word offered 510 core cycles after the ``CLEAN``
       was still in the receive FIFO at the ``BAND_READ``.
     - major
     - Release 1.2 drops every word that the receive FIFO has seen 8 cycles
       after the ``BAND_READ``'s transfer (Plan of the media-cache engine,
       section Drop window), by an RTL patch and a functional ECO, and the
       interface gives the exact boundary and a 50 ns rule on the port. A
       stray ``bm_fetch`` beat before its ``CACHE_FETCH`` was taken the same
       way, and is dropped too.
     - ``+test=stray`` of release 1.2's bench, in the sign-off run
       ``test=random,seed=2,then=stray``, passes on the patched RTL and fails
       on release 1.1's RTL (``make bench-stray`` and
       ``make function-eco-stray``, run record Functional ECO of release 1.2)
   * - S6
     - The scan-mode case of ``+test=reset_both`` asserts and releases both
       resets with ``scan_mode`` high, which the interface now forbids, so it
       tests a sequence that the firmware and tester never apply.
     - minor
     - Release 1.2's bench applies and releases both resets with
       ``scan_mode`` low, raises ``scan_mode`` only with both resets held
       high, and resets both domains again after it, as the interface now
       requires (row D6).
     - ``+test=reset_both`` of release 1.2's bench
   * - S7
     - Release 1.2's mutant that drops the reset of ``u_merge.word_valid_q``
       survives the sign-off mutant check. Release 1.1's scan-mode case of
       ``+test=reset_both`` caught it, by resetting with ``scan_mode`` high.
     - minor
     - None needed, since no input that the interface allows tells the mutant
       from the design. A core reset raises the core flush at once, and the
       first ``core_clk`` edge in the reset clears the mutant's register
       through the flush, before any output reads it. A proof of release 1.3
       holds both merges to equal outputs in every step, under the reset
       rules (scan mode low, a core reset from any state at the start, any
       later resets of both domains). With scan mode free it finds a
       difference: a reset released in scan mode.
     - ``make release-1-3-proofs``, tasks ``rules`` (proved by
       k-induction) and ``scan_reset`` (counterexample) of
       ``tests/word_valid_reset.sby``; the mutant check still counts the
       mutant as a survivor
   * - S8
     - Release 1.2's mutant that drops the reset of the core reset
       synchronizer's second stage survives. It delays the core reset by
       one edge, and the bench judges the ports from a reset's second edge,
       since the mutant runs' netlist form clears a port register only at
       the first. Release 1.1's bench caught it only through a race that
       release 1.2's bench removed.
     - minor
     - Release 1.3's bench checks the core-side ports 2 ns into every core
       reset. The mutant keeps them at their old values until the first
       ``core_clk`` edge, which the check precedes in most resets. The wait is split in two time steps, since the netlist
       forms pass a reset through a gate only when next evaluated.
     - every bench run (107 core resets over the 12 runs, 64 of them
       checked before their first edge); release 1.3's mutant check
       catches the mutant in ``+test=bubble`` and counts 27 of 30
   * - S9
     - No run reaches the drop count's decrement (``mce_merge.sv``, the
       branch that pops a counted word after the count is loaded), so in
       every run each stray word had been popped when the count was loaded.
       By reasoning, the bench's ``BAND_READ`` transfers too long after the
       stray word for a word to be seen and not yet popped at the 8th edge,
       since the RTL's synchronizers take no extra cycle in simulation. The
       fix of row D2 is therefore not exercised by simulation.
     - major
     - No input that the interface allows reaches the decrement in the RTL,
       so no bench case can. ``+test=stray`` already sends the word in the
       same ``core_clk`` cycle as the ``BAND_READ``'s transfer, 5.5 ns
       before it at 100 MHz and 7.1 ns at 60 MHz. The RTL's synchronizer
       takes the new write pointer at the first ``core_clk`` edge after the
       pointer step, so the word reaches the second stage by the 3rd edge
       after the transfer and is popped by the 8th, and the count loads as
       0 (at 60 MHz, by the subtraction of row D2). A formal cover of the
       receive path finds no decrement within 20 ``core_clk`` cycles of a
       reset under the port rule, for any phase of a ``chan_clk`` of 60 to
       100 MHz with jitter. It reaches the decrement only with a word at the
       ``BAND_READ``'s own edge at exactly 60 MHz, which the rule forbids, or
       with a first synchronizer stage that settles one cycle late, which
       silicon can do (Plan of the media-cache engine, section Drop window).
       The decrement is therefore kept. No unbounded proof finished, and the
       covers do not check what follows a decrement.
     - ``make release-1-3-proofs``, tasks ``rule_cover``, ``same_edge`` and
       ``settle`` of ``tests/drop_count.sby``; line and branch coverage
       still list the branch as unreached

Review of the drop window
-------------------------

Release 1.2 fixes row S5 with a drop window in the merge (Plan of the
media-cache engine, section Drop window). Before the RTL change, the fix was
reviewed against the requirements and the interface alone. The review worked
single stray words at every ``chan_clk`` edge from 20 cycles before the
``BAND_READ`` to 50 ns after it at 60, 75, 80 and 100 MHz, the earliest legal
first band word, a continuous stray stream, strays between passes and after a
``CANCEL``, a ``BAND_READ`` held in ``bm_req``, each reset and both in each
interval of the window, the commit bound, the sector interval, the first
sector's FIFO depth and stray ``bm_fetch`` beats, and recomputed the plan's
figures. These rows are the faults that it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The formatter cannot see the ``BAND_READ``'s edge, so a word that it
       sends on its own can land in the 50 ns after it. At 60 MHz a word at
       the 3rd edge, 37.5 ns after, is taken as the first band word, the band
       moves by one word and its last word is taken as the status word.
     - major
     - The interface states that the rule binds every word, that the
       formatter sends words only for a band read, and the exact outcome of a
       word that breaks the rule. Release 1.6 adds the check of the transmit
       FIFO's state while the status word waits, on the spares of both grades:
       such a pass completes with status 5 and retires nothing (Plan of the
       media-cache engine, section Metal-only fix of release 1.6, which lists
       the cases that stay uncaught).
     - ``+test=stray`` sends no word in the 50 ns of its own passes and
       merges the earliest legal first word in every pass. From release 1.6,
       the early-word case of ``+test=random +seed=2 +then=stray`` breaks the
       rule at every edge of the window at 100 and 60 MHz, with ``bm_img``
       ready and stalled, and fails the bench on a taken word that retires.
   * - D2
     - Read as written, the plan's drop count also counts the word that the
       drop state pops at the 8th edge, so a legal stray word then costs the
       first band word, and the pass waits for good.
     - major
     - The plan subtracts the word popped at the loading edge, and the RTL
       loads the count that way.
     - ``+test=stray``: at 60 MHz the stray word one ``chan_clk`` edge
       before the ``BAND_READ`` is popped at the loading edge. The fault
       ``drop_count_counts_popped_word`` of release 1.3's configuration
       loses the first band word there and fails the stray run. The
       decrement itself is reached by no run (row S9).
   * - D3
     - The plan did not say when the drop state and the fetch count are
       cleared. A ``CACHE_FETCH`` that leaves ``bm_req`` after an abort could
       leave the fetch count at 1, and the next pass would take a stray beat
       as its first fetched beat.
     - minor
     - Both are cleared at every ``pass_start``, which no request of an
       aborted pass can follow, since its ``CANCEL`` comes first. The drop
       state is entered only at ``pass_start``, so a pass with an empty
       window never enters it.
     - ``+test=stray``, an abort with a ``CACHE_FETCH`` held in ``bm_req``
       and stray beats in the next pass's scan
   * - D4
     - The plan did not give the edge at which the fetch count steps, so the
       rule that a beat sent with its ``CACHE_FETCH`` belongs to it rested on
       latencies it did not state.
     - minor
     - The plan states that the count and ``bm_req``'s output register take
       ``bm_req_ready`` at the same edge.
     - ``+test=stray``, the first beat of each of two extents sent in the
       cycle of its ``CACHE_FETCH``
   * - D5
     - "A channel reset after the status word has arrived" had no time at the
       port. A reset one ``chan_clk`` cycle after the status word aborts the
       pass.
     - minor
     - The interface now gives 100 ns after the status word's transfer, with
       either outcome allowed before it. The merge takes the status word by
       83 ns after its transfer at 60 MHz.
     - ``+test=reset_chan``, a channel reset swept across the status word
       and judged by the 100 ns rule
   * - D6
     - Nothing required a reset after ``scan_mode`` returns low, so a shift
       could leave the drop state loaded with no pass running.
     - minor
     - The interface requires both resets after ``scan_mode`` returns low.
     - ``+test=reset_both``, whose scan-mode case resets both domains after
       ``scan_mode`` falls

Layout and hand-off after sign-off
----------------------------------

These rows come from the signed-off layout and its hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - Hold was repaired only after the clock tree, on placement parasitics,
       so what routing left was chance: +0.031 ns at the fast corner in
       ``func`` at sign-off, +0.014 ns in the views.
     - minor
     - A timing ECO stage after detailed routing repairs setup and hold on
       the extracted route against margins that the Plan of the media-cache
       engine derives (section Timing ECO margins). Sign-off hold is now
       +0.049 ns.
     - ``flow/eco.tcl`` in ``make route``, ``signoff/mce_eco.toml``, the run
       record Timing ECO
   * - L2
     - The standard cells sit in the middle three fifths of the width, and
       global routing overflowed at the mouth of the centre channel.
     - minor
     - None: unit regions under each bank cut the overflow from 11 edges to 3
       but lengthened the wire by 17% and gained no slack, so the placement
       stays. The overflow routes without a violation.
     - the run record Placement by the data flow
   * - L3
     - The hand-off constraints sourced the sign-off command's helper for the
       mean clock arrival, which the chip does not have.
     - major
     - ``make views`` writes plain SDC with a reference register for each
       clock's mean arrival, from the routed database, and compares its port
       slacks with the block's own at every corner in both modes.
     - ``make views``, ``make views-faults``, the run record Hand-off views
   * - L4
     - The abstract's antenna areas were not checked, and the chip's antenna
       check does not read the block's own share of a pin's ratio.
     - minor
     - ``make views`` sums the gate and diffusion areas of every pin again and
       holds the abstract to them, and the Integration notes of the
       media-cache engine said what the chip must add at each pin. Row L6
       takes the place of that request in release 1.1.
     - ``make views``, ``make views-antenna-trial``
   * - L5
     - The kit's extra DRC rules had never run on the layout.
     - minor
     - Run under a configuration of their own, twice. The main deck and four
       of six parts of the extra rules found no marker, and the front-end and
       latch-up parts did not end within the 180-minute time-out. The
       configuration now gives them three times as long.
     - open, the run record Release 1.0
   * - L6
     - 107 of the 151 signal inputs had no diode, so the chip's antenna check,
       which reads no partial metal area, held them to a ratio of 200 for the
       chip's wire alone while the block's wire already took up to 197.9 of
       it. A 1,000 um chip wire failed that check on every such input.
     - major
     - Release 1.1 puts a diode at each of them in the row nearest the pin, by
       a stage on release 1.0's routed database with its own sign-off
       configuration, and the read-back of the views fails on an input
       without a diffusion area.
     - ``signoff/mce_diodes.toml``, ``make views``, ``make views-antenna-trial``,
       the run record Antenna diodes at the inputs

Review of the 133 MHz grade's budgets
-------------------------------------

The section 133 MHz grade budgets of the Plan of the media-cache engine was
reviewed against the requirements before the grade's synthesis, with its paths
timed again on release 1.3's final layout at 7.5 ns. Rows G1 to G3 hold the
faults that the review showed. The loop sums, the receive macros' read half,
the fast-corner scaling of the offsets, the crossings' bound, recovery and
removal, the clock-gate enables, the clock targets, the throughput in core
cycles and the drop window at 7.5 ns were found to hold.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The port budgets left out the derate on the reference register. Sign-off
       takes that register's clock late and the capturing register's early in
       a setup check, so an input has 0.197 ns less than the plan counted,
       2.91 ns inside at 7.5 ns and not 3.11. ``bm_req_ready`` into
       ``u_merge.fetch_sent_q[3]`` takes 3.48 ns and fails by 0.541 ns, and the
       four ``fetch_sent_q`` endpoints had been counted among the merge's
       register paths with 6.4 ns.
     - serious
     - The sections Port budgets and 133 MHz grade budgets count the derate at
       both corners, and the ``fetch_sent_q`` endpoints have the port budget
       of about 2.4 ns for their logic. Synthesis at 7.5 ns sees it through
       the input delay. If it is still short after placement, the fix is an RTL
       patch in which ``bm_req_ready`` selects between the count and its
       increment, with its own review.
     - the grade's synthesis and placement, the run record 133 MHz grade
       (``runs/grade_133.rst``), and the setup slack of ``signoff/mce_133.toml``
   * - G2
     - The section gave three schedules for the macro clocks: even splits of
       -1.10, -0.62, -0.43 and -0.70 ns, one aim of 0.5 ns for every bank, and
       the flow's 0.6 ns. Bank 0 at -1.10 ns has no tap within reach below the
       tree's root, about 1.26 mm away, and 0.6 ns with release 1.3's landing
       error puts bank 2 at 0.69 ns, past its range of 0.19 to 0.67 ns.
     - minor
     - One aim for each bank, the same in the plan and in the flow's
       ``GRADE_133_CLOCK_EARLY``: 0.60, 0.60, 0.45 and 0.65 ns for banks 0 to 3,
       and 0.60 ns for the receive macros, whose read half needs at least 0.30
       ns.
     - ``make grade-133-checks`` (check-clocks against
       ``flow/skew_schedule_133.csv``), the grade's table in the Skew schedule
       of the media-cache engine
   * - G3
     - The section says that the grade keeps release 1.3's RTL and also names
       an RTL change of the borrow chains as the fallback of the merge.
     - minor
     - The fallback is stated as an RTL patch on a copy of the sources, with a
       sign-off path report as its reason, a review before it is written, and
       the locked bench, coverage, mutants and bench faults on the patched
       copy. The grade keeps release 1.3's RTL unless that patch is needed.
     - the run record 133 MHz grade

Review of the spare cells
-------------------------

The section Spare cells of the Plan of the media-cache engine was reviewed
against the requirements before the stage was written. The review placed the
spares of both grades with ``scripts/spare_places.py``, timed each grade's final
layout with its own constraints and derate on the flow's final extraction, and
worked a fix of the size that row D1's open item needs at bank 0's pipeline and
at the merge's CRC update. Rows P1 to P14 hold the faults that it showed. The
group's mix and area, the count and utilization, the reach of every cell on the
first grid, the diffusion of a tie cell's output on the hold nets (0.299 um2,
over the rule's 0.16), the spare flop's output at 0 from time zero with its
reset held, the scan chains' lengths, Metal1 and Via1 clear over every spare,
and no leaf over eight sinks were found to hold.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The section's slack figures came from a timing session that no run
       holds, on the flow's extraction without the derate. With the grade's
       derate on the same extraction the CRC registers read +1.183 ns at 120
       MHz and +0.059 ns at 133 MHz, not 1.757 and 0.553, so the section's
       verdict on where a fix fits rested on figures that no run gives.
     - serious
     - The section takes its figures from the stage's own timing on sign-off's
       extraction, which reads the start's worst setup slack to the picosecond
       of sign-off's (the CRC registers +1.657 and +0.481 ns), and states per
       grade where a fix fits.
     - the stage's report before the spares (run record Spare cells of
       release 1.5)
   * - P2
     - The clock check fails every clock pin without exactly one clock, and
       the 113 spare flops hold their clock pin at 0.
     - serious
     - ``scripts/check_clocks.tcl`` sets the spare flops apart, counts them,
       and fails where one is on a clock.
     - the clock checks of both grades' release 1.5 databases, and their
       failure run on a spare flop put on a leaf
   * - P3
     - The floorplan check's scan part counts every scan flop, so with the
       spares it reads 6,155 of 6,268 flops on the chains and fails, and it has
       no check of the spares themselves.
     - serious
     - The scan part leaves the spare flops to a new spare part, which checks
       each listed cell at its place, counts by kind, every input held by a
       tie cell, no output on a net, and the reach of every unit.
     - the floorplan check of both grades' release 1.5 databases, and its
       failure run on a spare input left floating
   * - P4
     - The section leaves sign-off's equivalence, RTL and structure checks open
       for registers that the RTL lacks, with a constant clock, and for 1,582
       gates whose outputs are constant and unread.
     - serious
     - Each configuration lists what these checks report on the spares, with
       its reason, or holds a tool row where a check cannot take them; the
       project's placed equivalence and the floorplan check's spare part stand
       beside them.
     - the sign-off runs of both grades' release 1.5
   * - P5
     - "Two to five groups within reach" is false: at the band's edge between
       two groups a cell has one group, and 176 cells at 120 MHz have one
       group point within 160 um.
     - major
     - The section says one to five, and what one group gives a fix.
     - the floorplan check's reach by unit
   * - P6
     - The grid's 116.4 um and the 65 um spread add to 181.4 um, over the
       stated 160 um, and outside the band to over 250 um, so the reach is not
       derived.
     - minor
     - The section states the reach as a bound that the placed spares must
       meet, measured by the stage and the floorplan check, which fail above
       it.
     - the stage and the floorplan check
   * - P7
     - Bank 0's read registers stand out to x = 11 um (``u_bank0.read_entry_q[0]``
       at (20.4, 697.4) um) in the west strip, which had four groups at a
       reach of 250 um, where only an inverter or buffer keeps 0.2 ns at 133
       MHz.
     - major
     - The strips beside the outer macros hold 3 by 4 groups each at the
       band's reach of 160 um, 129 groups in all.
     - the stage's reach by unit on both grades
   * - P8
     - The section does not say what size of fix it provisions for. A 10-bit
       compare for row D1 needs 10 XOR2 or XNOR2 and finds four to six within
       reach of ``u_merge.status_ok_q``.
     - major
     - The section states what a fix finds at the least and that such a
       compare does not fit in metal alone there. The mix is kept.
     - the section Spare cells, Count
   * - P9
     - The section has the hold effect of a late flop clock the wrong way
       round, and leaves out that a spare flop's wire on a leaf delays the
       leaf's other sinks.
     - major
     - A flop clocked L later loses L of hold on the paths into it and L of
       setup on the paths out of it. The section gives the leaf's added
       delay at both corners.
     - the section Spare cells, Using a spare, and the trial fix of
       ``make release-1-5-trial-fix``
   * - P10
     - The ceiling on ``nets_rerouted`` was not a number, and the stage set it
       for itself. The router can also move wires along the hold nets outside
       the spares' boxes.
     - major
     - The section and both configurations give the ceiling as a number from
       the start DEFs, and the stage fails above it.
     - the stage, and the goal of both configurations
   * - P11
     - Sign-off's hold room over 0.05 ns is 15 ps at 120 MHz and 22 ps at 133
       MHz, and the stage may not repair. On the flow's extraction setup is
       already under 0.2 ns at both grades.
     - major
     - The stage times both modes at both corners on sign-off's extraction
       before and after, and fails under 0.2 ns of setup or 0.05 ns of hold.
     - the stage's slack table
   * - P12
     - Two hold nets spanned 74.4 um at 120 MHz, since the ties stood last and
       took their loads in the order of the mix.
     - minor
     - The generator holds the inputs in bands from west to east and puts each
       tie nearest the middle of its band: the farthest load stands 45.7 um
       from its tie at 120 MHz and 38.9 um at 133 MHz.
     - ``make release-1-5-places``, ``make release-1-5-133-places``
   * - P13
     - The leaf counts were 840 with 421 full; the layouts have 843 leaf nets
       with 422 full at 120 MHz and 872 with 331 full at 133 MHz.
     - minor
     - The section gives both grades' counts.
     - the section Spare cells, Using a spare
   * - P14
     - The hold-share check would count the spares in the standard-cell area.
     - minor
     - The check leaves the spares out of the area and prints the share with
       them in as well.
     - the hold-share checks of both grades' release 1.5 databases

Review of the metal-only fix
----------------------------

The section Metal-only fix of release 1.6 of the Plan of the media-cache engine
was reviewed against the requirements and the Interface of the media-cache
engine after the first RTL patch and the first runs of the stage, and before
the release's sign-off runs. The review worked each case by the cycle counts of
the RTL and simulated the patched RTL with the bench's rule-break case at 8.333
and 7.5 ns, and with copies of the bench that throttle or hold ``bm_img``. Rows
F1 to F7 hold the faults that it showed. The fix was changed for row F1, and
the section, the fix files and the stage's runs are those of the changed fix.
The window edges that the drop window takes, the edges next to the window, the
margin of a legal status word at both grades (with the status word at the same
edge as the last ``fmt_wr`` transfer, ``fmt_wr`` stalls, and passes of 1 and
65,536 sectors), the write pointer on a multiple of 1,024 at every status word,
resets alone and together in mid-pass, the flag read only where the status word
was seen and not good, the fix's paths at the 133 MHz grade's slow corner, and
the wiring of both fix files were found to hold.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The first fix sampled the check as the merge took the status word, and
       that take waits for the last sector's CRC beat to leave on ``bm_img``
       (for a cached last sector, also for its CRC beat on ``bm_fetch``). The
       transmit FIFO drains meanwhile. With a word taken at the window's last
       edge and a last band word of 0, the pass completed with status 0 and
       retired its extent when the buffer manager took one image beat in 5
       ``core_clk`` cycles at 100 and 120 MHz, or held ``bm_img_tready`` low
       for 120 ns from the last rewrite word.
     - major
     - The flag is set in any cycle of the status state in which a word waits
       with the pointer tops apart, and holds until the next pass's drop
       state. The status word is good only with the flag clear. The spares
       take it with three more cells (a ``nand2``, a ``nor2`` and an
       ``a21oi``), and the mux that forces the zero term moves onto the
       flag's next state.
     - the bench's rule-break case with ``bm_img`` throttled and held at the
       end of the pass (run record Metal-only fix of release 1.6)
   * - F2
     - The interface still gave the ``CLEAN`` statuses as 0 to 4 and the old
       outcome of a pass taken one word early, while the bench's model
       expects status 5.
     - major
     - The interface gives status 5 in the header fields of ``CLEAN``, in
       step 6 of a pass and in Data outside a pass, with the case that is not
       caught.
     - the bench's rule-break case and ``+test=random +seed=2 +then=stray``
   * - F3
     - A channel reset in the 100 ns after the status word's transfer resets
       the transmit FIFO's read pointer at once, and the pointer can reach the
       core one edge before the flush, so a legal pass can end with status 5.
     - minor
     - Nothing is retired. The interface states status 5 as a third outcome
       of a channel reset in those 100 ns.
     - not simulated: a simulation without delays never splits the two
       synchronizers
   * - F4
     - The section cited a title that no document has.
     - minor
     - It cites the Interface of the media-cache engine.
     - the section
   * - F5
     - The slack table left out three new nets, and the drain times and the
       legal margin were the 120 MHz grade's alone.
     - minor
     - The table gives every new net, and the section gives both grades'
       figures.
     - the stage's slack table of both grades
   * - F6
     - The floorplan check's scan part counted every ``spare_*`` flop apart,
       so the fix's flop, a register on no chain, was named by no check.
     - minor
     - The scan part reads the fix file and names the fix's flops as
       registers that no chain reaches. The flop stays unscanned, an open
       item of the release.
     - the floorplan checks of both grades' release 1.6 databases
   * - F7
     - The first stage runs had ceilings of 7,692 and 6,522 nets, from a
       count that took every net near a touched net's pins, so the stage's
       ceiling check could not fail. No failure run covered that check.
     - minor
     - The ceiling counts the touched nets twice, 48 and 54 for the changed
       fix, and a failure run at a ceiling of 20 on the 120 MHz grade must
       fail.
     - ``make release-1-6-faults``

Review of the power recovery
----------------------------

The section Power recovery of release 1.7 of the Plan of the media-cache engine
was reviewed against the requirements and the Interface of the media-cache
engine before any RTL or flow change of the release. The review worked each
gate through release 1.6's patched RTL and read release 1.6's sign-off reports
of the run with ``--record`` (power by instance, slack by endpoint, the bank
gate's clock arrival) and the kit's Liberty. It ran no design tool. Rows P1 to
P7 hold the faults that it showed; the plan was changed for each before the
RTL was written. It found these cases to hold: no gate sits between the
schedule's clock buffer and an SRAM clock pin or on a register of an SRAM's
data pins; every gate opens in shift, and no chain has a fixed length; every
gated register resets asynchronously and none is cleared by a flush; no Gray
pointer or synchronizer is gated and every enable is of its own domain; the
gates add and drop no cycle, so the commit bound and the sector interval
cannot move; the gates' enables have margin for hold at the fast corner; the
savings hold in the workload's back-to-back passes; and each enable covers
every load condition of its registers, with the registers that load in every
cycle left ungated in processes of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The plan gave a gate's clock 0.3 to 0.5 ns ahead of its registers. In
       release 1.6 the bank gate's clock leads its mean register arrival by
       1.08 ns at the slow corner, and the window's gate will lead by about
       1 ns. The plan also put ``local_pop`` inside the ingress, where it
       reads the banks' gated completion registers. A missed enable corrupts
       data without a sign.
     - minor
     - The plan gives the lead and the sources of the enables, and the
       endpoints' slack in release 1.6 (2.2 ns or more). Enable slack is
       judged after the tree, where the lead is real.
     - ``make release-1-7-gate-report`` (new gates' enables at +3.29 ns of
       setup or more, leads of 0.49 to 0.93 ns) and sign-off's slack check
   * - P2
     - One scan gate with the enable ``map_scan_valid[bank] | scan_valid_q``
       over ``scan_entry_q`` and ``insert_*``: a mutant that holds one term at
       0 keeps a slot's stale fields only at slot 0 or slot 511 of a scan, and
       the locked bench's bands do not use slot 511, so the mutant can
       survive and release 1.7 changes no test.
     - serious
     - The gate is split in two, ``scan_entry_q`` behind
       ``map_scan_valid[bank]`` and ``insert_*`` behind ``scan_valid_q``, so
       that each enable equals its registers' load condition and a mutant
       shows at every slot. The plan has 14 gates.
     - sign-off's mutants on release 1.7's sources; the gated equivalence
       proof
   * - P3
     - The plan let the equivalence check leave points unproven if they were
       listed. That check is the only proof that no cycle is added or
       dropped, and the locked bench misses cases such as P2's.
     - serious
     - The proof must pass in full. It is seen to fail once on a netlist
       whose pass gate lacks its ``crc_fail_valid`` term.
     - ``make release-1-7-gated-equivalence`` and its failure run
   * - P4
     - The leakage target gave no figure for release 1.6 at the slow corner
       and no check, and the gates' share of it is far inside what a new
       tree and hold repair move.
     - minor
     - The plan gives release 1.6's figure from the breakdown, and
       ``make power-breakdown`` fails where the new build's slow-corner
       leakage is higher.
     - ``make power-breakdown`` on release 1.7, with its bound
   * - P5
     - The FIFO buffer gates' saving was given as 1.25 mW, where the
       measured power and the entries' load rate give at most 1.05 mW, and
       the ingress gate's as 0.6 mW, where it is about 0.7 mW.
     - minor
     - The plan's table has the corrected figures; the total stands.
     - the breakdown of release 1.7 beside release 1.6's
   * - P6
     - The plan said that no gate moves a hold path. The gated registers no
       longer share leaves with free ones, so paths such as the FIFO read
       data into the output buffer and scan hops between gated and free flops
       now cross between branches, and shift hold at the fast corner was
       0.061 ns in release 1.6.
     - minor
     - The claim is gone; hold, shift hold and the hold share are measured
       again at the first tree.
     - the hold-share check and sign-off's hold in both modes
   * - P7
     - The counts disagreed: 14 gates in the text and 13 in the table, 2,234
       registers against the table's 2,236, and the 6,284 registers counted
       the 129 spare flops.
     - minor
     - The counts are corrected (14 gates, 2,236 more registers behind a
       gate, 5,100 of the 6,156 logic registers, the 128 spare flops aside).
     - the plan's tables

Review of the port repairs of release 1.8
-----------------------------------------

Release 1.8 repairs three port faults of both grades with one RTL patch (rows
E1 to E3). The review worked each repair through the patched RTL of both
grades by its cycle counts, at every order of the events that meet in it, and
reports the cases below. It ran the four-state run on the patched RTL and on
the synthesized netlists of both grades (all four pass), the same bench with
its first six edges printed, and a timing run of the synchronized resets'
assertion with the preset and clear arcs enabled on release 1.3's routed
database and on the 133 MHz grade's base layout. These runs used the form of
the reset repair that row E4 describes, in which the port registers cleared
through their clear pins. It ran no test of the release's bench patch, which
did not exist yet.

These cases were found to hold. A ``RESUME`` accepted before the edge at which
the ``CANCEL`` enters the request skid, between that edge and its transfer, or
at the transfer's own edge, does nothing in every order of its take from the
command skid, including a take in the cycle before the transfer and at it, and
one accepted after the transfer ends the wait. Back-pressure on ``bm_req`` or
``bm_cpl`` only stretches those intervals. After a core reset the count, the
command skid and the wait are cleared, and a ``RESUME`` accepted after the sweep
while the ``CANCEL`` waits does nothing. An abort by a channel reset in every
state of a pass, and a second abort, follow the same rules. One bit of count is
enough, because a second ``CANCEL`` needs a pass that only a ``RESUME`` accepted
after the first can start, and that ``RESUME`` waits in the in-order command
skid behind every older one. Every register of the repair is on the free clock
in the 120 MHz grade. The out-of-step flag is set at the first cycle after the
last rewrite word has left for the transmit FIFO, with every sector cached and
with an uncached sector ahead of a cached last one, with one fetched beat in
five cycles, at 100 and 80 MHz. With a fast fetch or an uncached last sector
the new term is never true and the check is release 1.6's. Back-pressure on
``fmt_wr`` or ``bm_img`` only delays the term. A legal status word is never
flagged, since the read pointer is back at least 67 ns (120 MHz) or 65 ns
(133 MHz) before it can wait, whatever the merge's state, and in that state
every band word of the last sector has been taken. A formatter that holds back
its last band word until the rewrite has drained stays the one case that is not
caught. With the final synchronizer a reset of either domain needs at
most 96.7 ns (a core reset at 120 MHz with ``chan_clk`` at 60 MHz, see the
section Resets of the Plan of the media-cache engine), inside the 150 ns
minimum. A status word that the formatter side refuses in reset, or takes at
the edge at which it enters reset, ends in an aborted pass. One taken at an
earlier edge after the reset has fallen can let the pass retire when the
synchronizer's first stage resolves late, so the Interface counts it among the
cases that may end either way (section The check of the Plan of the
media-cache engine). The reset bypass in scan mode is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - After an abort the ``CANCEL`` waited on ``bm_req`` with
       ``bm_req_ready`` low while a ``RESUME`` was accepted. The sequencer
       had started its wait when the ``CANCEL`` entered its request skid, so
       the ``RESUME`` freed it, and the pending pass's ``BAND_READ`` followed
       the ``CANCEL`` with no ``RESUME`` after it. The same happened after a
       core reset, and to a ``RESUME`` accepted before the abort that waited
       behind 15 ``LOOKUP`` descriptors while ``bm_cpl_ready`` was low.
     - serious
     - Each descriptor carries one bit of a count of ``CANCEL`` transfers from
       its acceptance, and a ``RESUME`` acts only if no ``CANCEL`` has
       transferred since. The sequencer ignores a ``RESUME`` while its
       ``CANCEL`` waits in the request skid.
     - ``+test=resume``, after ``+test=saturate``: both cases, a ``RESUME``
       at the ``CANCEL``'s own edge and one edge after it, 13 to 16
       ``LOOKUP`` descriptors ahead; fails on release 1.7's and 1.6's RTL.
       Faults ``release_1_8_resume_epoch_ignored`` and
       ``release_1_8_cancel_queue_ignored``
   * - E2
     - A band read taken one word early, with every sector cached and the
       fetched beats one in five cycles, completed with status 0 and retired
       its extent although the formatter reported a failed rewrite. The flag
       was set only in the status state, which waits for the last fetched CRC
       beat, and by then the transmit FIFO had drained.
     - serious
     - The flag is also set in the sector state at the last sector's CRC beat
       once the word register is empty, which is when the last rewrite word
       has been written.
     - ``+test=early_cached``, after ``+test=bubble``: 24 passes, every
       sector cached and an uncached sector first, at 100 and 80 MHz, last
       band word 0 and not 0, CRC beat held 0 to 24 cycles; fails on release
       1.7's and 1.6's RTL. Fault ``release_1_8_status_step_late``
   * - E3
     - ``core_rst_n`` fell a few hundred picoseconds before the buffer
       manager's edge while a completion was on offer. The reset cleared
       ``bm_cpl_valid`` and the data registers at once, each at its own time,
       so the buffer manager could take a beat with some bits cleared. Every
       output of both domains could change between edges in this way.
     - serious
     - Each reset synchronizer samples the reset at every rising edge of its
       domain's clock in two stages with no asynchronous clear. The OR of the
       second stage and a copy of it one edge later resets the domain's logic
       at the third (fourth) edge after the reset falls and releases it at the
       second (third) after it rises. The port registers clear through their data
       inputs from the second stage at the edge at which the logic enters
       reset, so a beat on offer then transfers whole and every output changes
       only after an edge. The clock must run while the reset is low.
     - ``+test=reset_ports``, after ``+test=window``: each domain's reset
       0.3 ns, half a period and a period less 0.3 ns after an edge with
       every output stream stalled; the bench's port rule at every edge of
       every run; fails on release 1.7's and 1.6's RTL. Fault
       ``release_1_8_reset_one_stage``. The four-state run on both grades
   * - E4
     - With the port registers cleared through their clear pins from a
       two-stage synchronizer, the assertion ran from the second stage through
       the reset tree and the clear arcs of the port registers to the outputs,
       and no timing run timed it, since sign-off leaves preset and clear arcs
       untimed. With the arcs enabled, release 1.3's database misses the
       ``bm_*`` output budget by 1.699 ns at ``bm_req_data[22]`` (76 of 166
       outputs) and the ``fmt_*`` budget by 1.497 ns (all 36), and the 133
       MHz grade's base layout misses by 2.265 ns at ``bm_img_tdata[20]``
       (165 of 166) and by 1.517 ns on ``fmt_*``. The reset tree takes 3.3 ns
       and 4.2 ns from the second stage. A beat on offer could then still be
       torn, at the edge after the domain enters reset. A core reset's flush
       to the formatter side misses by 0.130 ns on release 1.3.
     - serious
     - The port registers have no asynchronous reset. They clear through
       their data inputs from the inverse of the second stage, at the edge at
       which the synchronized reset takes the logic behind them, and on the
       formatter side also from the flush. No asynchronous clear reaches an
       output, so a reset changes each output on its clock-to-output path,
       which the output budgets time.
     - ``make release-1-8-reset-ports``, which times preset and clear arcs on
       each grade's final database and fails on any path from a reset or
       flush synchronizer through an asynchronous clear to a ``bm_*`` or
       ``fmt_*`` output. It finds none on either grade's release 1.8
       database and all 202 outputs on release 1.7's (``make
       release-1-8-reset-ports-fault``).
   * - E5
     - A channel reset asserted 500 ns after a legal status word's transfer
       aborted the pass when the last sector was cached and its CRC beat came
       1 us late on ``bm_fetch``, or when ``bm_img_tready`` was held low at
       the end of the pass. The merge takes the status word only once the
       last CRC beat has left its word register, against the rule that such a
       reset aborts nothing.
     - minor
     - The rule counts the 100 ns from the later of the status word's
       transfer and the transfer of the pass's last image beat on ``bm_img``.
       Nothing is retired by such an abort, and the extents stay in the map.
     - not simulated
   * - E6
     - With the clock running from power-up and the reset low, every control
       output was unknown until the second rising edge of its clock, and
       ``fmt_abort`` was low at the first ``chan_clk`` edge, while the
       Interface had it high throughout a reset. With a stopped clock the
       domain does not enter reset at all.
     - minor
     - The Interface gives the edges at which each port closes and opens,
       states that the outputs are unknown until the third rising edge of
       their clock with the reset low, and asks for both clocks to start with
       both resets low and to run while a reset is low. The Integration notes
       repeat the power-up rule.
     - no test; seen in a copy of the four-state bench that prints its first
       six edges
   * - E7
     - A first form that released each domain at the third edge after its
       reset rose, one edge later than the earlier releases, moved every run
       after a reset by a cycle. On the 120 MHz grade the locked bench's
       ``+test=random +seed=1`` and ``+seed=2`` runs then met a scan whose
       requests fit four map states with different extents. The model waits
       to settle such a window before it sends the band data, so both runs
       stopped on their watchdogs under the sign-off simulator.
     - minor
     - The release stays at the second edge, as in the earlier releases. The
       model's wait on a window that the requests cannot settle stays in the
       locked bench, listed as open.
     - the sign-off bench of both grades, 16 of 16
   * - E8
     - A ``CLEAN`` accepted in the few edges between the fall of
       ``chan_rst_n`` and the core's flush can start a pass, which the flush
       then aborts with status 1 and a ``CANCEL``.
     - minor
     - None. No pass starts once the formatter side is in reset or flushing,
       as the Interface states. The bench's long channel reset waits for
       ``fmt_abort`` before it sends descriptors.
     - ``+test=reset_chan`` at 133 MHz
