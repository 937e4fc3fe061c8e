Functional ECO of release 1.2
=============================

Release 1.1 merged a word that the formatter presents on ``fmt_rd`` in about the
last ten core cycles of a scan. The word is still in the receive path when the
``BAND_READ`` leaves ``bm_req``, and the merge took it as band data, where the
Interface of the media-cache engine (section Data outside a pass) drops it
(Design review of the media-cache engine, row S5). Release 1.2 fixes it as a
functional ECO on release 1.1's final database: the RTL and bench changes are
patches in ``eco/``, and ``flow/function_eco.tcl`` inserts the patched logic into
the routed design.

The fix
-------

The interface now gives the boundary exactly. Words transferred on ``fmt_rd``
before the ``core_clk`` edge of the ``BAND_READ``'s transfer are dropped, and
words transferred more than 50 ns after it are band data, with a rule on the
port that no word comes in between. A beat on ``bm_fetch`` belongs to a fetch
only from the cycle of that extent's ``CACHE_FETCH`` on. The Plan of the
media-cache engine (section Drop window) derives the 8-cycle count and the
50 ns from the receive path's latency at 60 and 100 MHz. A review of that plan
against the requirements and the interface alone found the six faults of rows
D1 to D6, and the interface and plan were fixed before the RTL patch was
written.

``eco/rtl.patch`` adds a drop state to the merge. From ``pass_start`` it pops
and drops every receive-FIFO word, waits for the ``BAND_READ``'s transfer, and
at the 8th ``core_clk`` edge after it loads the number of words that the read
side has seen and not popped, less any popped at that edge. It drops that many
more and then starts the pass. The receive FIFO gives that number from its
synchronized write pointer, so no signal crosses that did not before. The merge
also counts the pass's ``CACHE_FETCH`` transfers and takes a fetched beat only
for an extent that has one. Synthesis of the patched RTL gives 31,399 cells
(release 1.1: 31,009) and 6,155 registers (6,133), and the equivalence check proves it equal
to the patched RTL.

``eco/tb.patch`` makes the bench's formatter keep the 50 ns rule and adds the
case ``+test=stray``. It holds each ``BAND_READ`` in ``bm_req`` so that one
stray word transfers exactly 1 to 20 ``chan_clk`` edges before it, at 100 and
at 60 MHz, with the first band word at the earliest legal edge. It also streams
strays through a whole scan, sends them between passes, after a ``CANCEL``,
around each reset in the drop window, and sends stray fetch beats around held
``CACHE_FETCH`` requests. It runs after the second random seed in the sign-off
run ``test=random,seed=2,then=stray``, since the bench allows twelve runs.

.. code-block:: text

   strays dropped: 40 fmt_rd words 1 to 20 chan_clk edges before a BAND_READ, 3098 in streams,
     176 between passes, 288 after a CANCEL, 288 after its RESUME, 215 bm_fetch beats;
     0 strays in steps that failed

On release 1.1's RTL the same case fails at its first pass
(``make function-eco-stray FUNCTION_ECO_PATCHES=eco/tb.patch``):

.. code-block:: text

   9004.9 ns stray: BAND_READ band 0x6905 from 0x0000, 2 sectors
   ERROR: 19372.4 ns stray: image sector 0x0001 beat 0 is 76dd8fc7, expected d53779e4 (pass 0)
   bench-stray: FAIL

The patch
---------

``scripts/eco_patch.py`` compares the netlist of release 1.1's final database,
with ``scan_en`` held at 0, and the patched synthesis at every register,
port, macro pin and clock gate. Random patterns find most of the changed
points, and a SAT sweep proves the rest and every net that the patch reuses.

.. code-block:: text

   eco_patch: 4096 patterns: 135 points differ; the sweep of the other 14698 and of 66231
     candidate nets (22215 proved, 980 disproved, 0 undecided node pairs) leaves 46 points apart
   eco_patch: check: the patched database against the patched netlist, 4096 fresh patterns and
     a sweep of 14877 points (22572 proved, 874 disproved, 0 undecided node pairs): 0 differ
   eco_patch: 14877 points compared, 181 changed:
   eco_patch: 22 new registers:
   eco_patch: 848 cells added: ...
   eco_patch: 848 nets added, 181 pins rewired, 393 nets of the start database reused:

Random patterns alone missed 46 changed points, those that differ only in rare
states of the merge's counters, and would have reused nets that the sweep then
disproved. The equivalence check proves the start netlist with the patch applied equal to the
patched RTL (``make function-eco-patch-equivalence``, exit 0).

The layout stage
----------------

The stage starts from release 1.1's final database (DEF ``cd0cfeb3a7d8``) and
writes the flow variant ``function_eco``, from which the flow's final stages
make ``6_final`` and the GDS. Its first runs each stopped on one of its checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Stop and change
   * - 1
     - No free site within 60 um for ``u_merge.fetch_sent_q[1]``. The reach is
       now 150 um.
   * - 2
     - Every copy of two reused nets had 8 loads. A full copy is now split by a
       buffer that takes its load nearest the new pin.
   * - 3
     - No clock leaf near the new drop-count registers had room, nor the net
       above it. The stage now copies the tree's buffers from the first net
       with room down to a new leaf.
   * - 4
     - 13 reused nets went over 8 loads. A buffer now takes the patch's loads
       and the nearest start loads.
   * - 5
     - The stage passed, but sign-off found the patch loading the input port
       ``bm_fetch_tvalid`` directly, a hold slack of +0.027 ns at the scan input
       of ``u_merge.drop_count_q[3]``, and ``make check-clocks`` a shift skew of
       0.626 ns. Patch loads on a port now move to its buffer, and clock copies
       above the leaf stand beside the buffer they copy.
   * - 6
     - Skew 0.569 ns, but sign-off read +0.013 ns of hold at the scan input of
       ``u_merge.drop_count_q[9]``, where the stage read +0.077 ns. A
       ``set_timing_derate`` in the stage changed none of its readings. Each new
       register now takes its scan input through a delay cell.
   * - 7
     - The result below.

.. code-block:: text

   function_eco: 8 start chains traced from scan_in to scan_out, lengths 811 811 811 811 811 811 810 457
   function_eco: the farthest new cell stands 64.86 um from its anchor
   function_eco: 1233 cells added in all, 896 of the patch and the stage, 337 by the repairs; 1890 nets routed again
   function_eco: PASS, wrote .../results/ihp-sg13g2/mce/function_eco/6_1_fill.odb in 86 s

The 896 cells are the patch's 848, 22 scan delay cells, 22 fan-out buffers and
4 clock buffers. The 22 registers joined chains 1, 2 and 3, which now hold 824,
814 and 817 flops. The router found no antenna violation after the routes.

.. list-table:: Worst slack by the stage's own timing, ns
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func`` slow
     - +0.799
     - +0.093
     - +0.218
     - +0.229
   * - ``func`` fast
     - +3.190
     - +2.868
     - +0.077
     - +0.077
   * - ``shift`` slow
     - +2.123
     - +2.013
     - +0.237
     - +0.229
   * - ``shift`` fast
     - +6.875
     - +6.841
     - +0.073
     - +0.073

Setup now binds in the new logic, from ``u_merge.beat_q`` to
``u_merge.sectors_left_q[16]``, whose cone the patch copied for the new
``take``.

Sign-off
--------

A whole run of the ECO's configuration with ``--record``
(``signoff run signoff/mce_function_eco.toml --record``, folder
``build/signoff/mce_function_eco_record``) gave SIGNOFF PASS on commit
``55d577a``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 280 s
   PASS  bench        16 of 16 items passed, 522 s
   PASS  slack        39 of 39 items passed, 550 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  coverage     3 of 3 items passed, 1037 s
   PASS  lvs          11 of 11 items passed, 1302 s
   PASS  gatesim      24 of 24 items passed, 1662 s
   PASS  rtl          6 of 6 items passed, 1690 s
   PASS  mutants      2 of 2 items passed, 1837 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mce-function-eco: 31 passed; not applicable: levels, faults, record

.. list-table:: Sign-off figures, release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, ``func``, slow corner
     - +0.798 ns
     - +0.191 ns (``u_merge.beat_q[6]`` to ``u_merge.sectors_left_q[16]``)
   * - hold slack, fast corner, ``func`` and ``shift``
     - +0.063 and +0.061 ns
     - +0.065 and +0.061 ns
   * - setup slack, ``shift``, slow corner
     - +2.178 ns
     - +2.061 ns
   * - cells added, removed, moved by the last stage
     - 19, 0, 0 (diode stage)
     - 1,233, 0, 0
   * - placed cells, standard-cell area
     - 38,734, 678,573 um2
     - 39,967, 691,892 um2
   * - power of the workload, typical corner
     - 47.4 mW
     - 48.4 mW
   * - static IR drop, VDD and VSS
     - 0.053% and 0.055%
     - 0.064% and 0.056%
   * - line and branch coverage
     - 99.0% and 97.8%
     - 98.9% and 97.9%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 19 of 20

The project's checks on the final database in the main build: ``make
check-clocks`` passed its 74 checks, with insertion delay at most 2.218 ns
(``scan_clk``), skew outside the schedule 0.421 ns in ``func`` and 0.554 ns in
``shift`` at the slow corner, both at ``u_merge.drop_count_q[6]`` behind the
copied clock buffers, and the six scheduled offsets at -0.59 to -0.70 ns slow
and -0.23 to -0.29 ns fast. ``make check-hold-share`` counted 368 hold buffers
and delay cells, 0.49% of the cell area. ``make check-scan`` shifted through
all eight chains at their new lengths. ``make function-eco-patch-equivalence``
and ``make function-eco-four-state`` passed, and ``make function-eco-band``
cleaned a 65,536-sector band with a mean and worst interval of 1,024 channel
cycles in 1,690 s.

The mutant check holds at its bar. Two mutants that release 1.1's bench caught
survive (rows S7 and S8 of the design review), and no run reaches the drop
count's decrement (row S9).

The release run (``signoff run signoff/mce_function_eco.toml --release``,
folder ``build/signoff/mce_function_eco_release``, commit ``620c276``) gave
SIGNOFF PASS in 45 minutes 18 s, with the seven bench faults and the record:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 834 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mce-function-eco: 33 passed; not applicable: levels

Each fault failed its run on the patched copy. ``merge_keeps_words`` now fails
the stray run, where ``fmt_rd_ready`` stays low for more than 8 cycles under a
stray word. It no longer fails ``+test=reset_chan``, since the drop window
drops the words that it leaves, and ``rtl.patch`` changes the lines around its
own, so it is planted as an ECO patch of its own.

``make signoff`` ran in a clean clone of commit ``55d577a`` with an empty build
folder, brought to ``620c276`` before its ECO sign-off step (the commits between
add documents and the record rows that the ECO configuration's record check
reads), and passed all 20 of its steps in 1 hour 57 minutes:

.. code-block:: text

   SIGNOFF PASS mce: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS mce-diodes: 31 passed; not applicable: lock, levels, faults
   signoff: PASS function-eco-layout in 169 s
   signoff: PASS function-eco-patch-equivalence in 16 s
   SIGNOFF PASS mce-function-eco: 31 passed; not applicable: lock, levels, faults
   signoff: 7007 s; failed: none
   20 passed, 0 failed

The lock check has nothing to compare in a clone outside the workplace, so it
is not applicable there. The clean build made release 1.0's ``5_4_eco.odb``
(``54b46c2ef4a7``) and release 1.1's final DEF (``cd0cfeb3a7d8``) with their
recorded checksums, and release 1.2's final DEF (``cc272838b8ec``) equal to the
main build's. ``make views`` in the same clone wrote and read back every view
of release 1.2 in 7 minutes 5 s, with ``mce.lef`` and ``mce.v`` byte-equal to
the main build's. ``.ci/run`` in a clean clone of ``f175ab4`` with an empty
``HOME`` passed its 9 steps in 10 minutes 24 s, the bench on the patched copy
among them (106 s).

Not run
-------

- No run reaches the drop count's decrement (row S9 of the design review),
  and no run puts a word in the 50 ns after a ``BAND_READ``, so the outcome of
  a word that breaks the port rule is reasoned, not simulated.
- The stage's checks that a full net can be split and that a loaded port has a
  buffer, added after its first runs, have not been seen to fail on a bad input.
- The patch generator's sweep uses ABC's SAT sweep, not the project's
  equivalence tool. Its result is proved by the equivalence check before the layout, and the
  final netlist by sign-off.
- ``make views`` wrote and read back every view, with port slacks within
  10.1 ps of the block's own, but its own extraction reads a worst setup
  slack of -0.203 ns in ``func`` at the slow corner, where sign-off reads
  +0.191 ns (release 1.1: +0.614 and +0.798 ns). The path was not reported,
  and the stage's setup repair ended at +0.093 ns by its own timing, under its
  0.2 ns margin. This is open.
- The whole-band run was not run on the netlists, the kit's extra DRC rules and
  density rules were not run on release 1.2's layout, and the shift mode's
  slacks at the scheduled clock pins are not listed.
- The zone of ``chan_clk`` changes between passes inside ``+test=stray``, with
  the channel in reset. The interface says nothing about a zone change, and
  the bench does no more than that.
