Release 1.3
===========

Release 1.3 is release 1.2's RTL with a setup repair on release 1.2's final
database (run record Setup margin of the functional ECO), hand-off views that
extract and time as sign-off does (run record Hand-off parasitics) and a bench
patch that closes rows S7 and S8 of the design review (run record Bench gaps
of release 1.2). This record gives the runs that judged the release.

Whole run
---------

``signoff run signoff/mce_release_1_3.toml -j 6 --record``, folder
``build/signoff/mce_release_1_3_record``, on the main build at commit
``c0bca74``, took 33 minutes 18 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 316 s
   PASS  slack        39 of 39 items passed, 1043 s
   PASS  gatesim      24 of 24 items passed, 1805 s
   PASS  mutants      2 of 2 items passed, 1988 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mce-release-1-3: 31 passed; not applicable: levels, faults, record

The frozen check found no change of logic, pins, pin order, outline, placement
or clock tree against release 1.2's final DEF, with ``eco_g22`` excepted. The
goals read 0 cells added, 12 resized, 0 removed and 1 moved, 25 nets routed
again, setup slack +0.292 ns and hold slack +0.061 ns. Gate-level simulation of
both netlists passed with the bench's new check of the ports in a core reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, ``func``, slow corner
     - +0.191 ns
     - +0.292 ns
   * - hold slack, fast corner
     - +0.061 ns (``shift``)
     - +0.061 ns (``shift``)
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.9% and 97.9%
     - 98.9% and 97.9%
   * - power of the workload, typical corner
     - 48.4 mW
     - 48.4 mW
   * - static IR drop, VDD and VSS
     - 0.064% and 0.056%
     - 0.064% and 0.056%
   * - standard cell area
     - 691,892 um2
     - 691,940 um2

Project checks
--------------

On release 1.3's final database in the main build, ``make check-clocks``
passed its 74 checks, with insertion delay at most 2.159 ns in ``func`` and
2.218 ns in ``shift``, and skew outside the schedule 0.421 and 0.554 ns at the
slow corner. ``make check-hold-share`` counted 368 hold buffers and delay
cells, 0.49% of the cell area, and ``make check-scan`` shifted through all
eight chains. ``make release-1-3-schedule-report`` with the parasitics of a
sign-off run of the same DEF gave the six scheduled offsets at -0.55 to -0.69
ns slow and -0.20 to -0.28 ns fast, within 0.01 ns of release 1.2's.

``make views`` wrote and read back every view of release 1.3 in 7 minutes
47 s on two threads, and every worst slack of the read-back lies within 0.1 ps
of sign-off's with the block's own constraints.

Release run
-----------

``signoff run signoff/mce_release_1_3.toml -j 8 --release``, folder
``build/signoff/mce_release_1_3_release``, at commit ``8873d16``, which holds
the record rows of the whole run, took 37 minutes 17 s:

.. code-block:: text

   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       8 of 8 items passed, 616 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mce-release-1-3: 33 passed; not applicable: levels

Each of the eight bench faults failed its run on release 1.3's patched copy.
The new fault ``drop_count_counts_popped_word``, which loads the drop count
without row D2's subtraction, failed the stray run:

.. code-block:: text

   drop_count_counts_popped_word pass caught by bench:run/test=random,seed=2,then=stray:
   BENCH FAIL, after: ERROR: 1410225.3 ns stray: image sector 0x0001 beat 0 is 6874c301, expected 817e...

Clean build
-----------

``make signoff`` ran in a clean clone of commit ``ddeea50`` with an empty build
folder, brought to ``c0bca74`` and then to ``8873d16`` before its release 1.3
steps (the commits between add release 1.3's bench patch, configuration,
record rows and documents, and change no input of the earlier steps). It
passed all 28 of its steps in 2 hours 51 minutes:

.. code-block:: text

   SIGNOFF PASS mce: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS mce-diodes: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS mce-function-eco: 31 passed; not applicable: lock, levels, faults
   signoff: PASS release-1-3-layout in 63 s
   SIGNOFF PASS mce-release-1-3: 31 passed; not applicable: lock, levels, faults
   signoff: 10266 s; failed: none
   28 passed, 0 failed

The lock check has nothing to compare in a clone outside the workplace. The
clean build made release 1.0's ``5_4_eco.odb`` (``54b46c2ef4a7``), release
1.1's final DEF (``cd0cfeb3a7d8``) and release 1.2's (``cc272838b8ec``) with
their recorded checksums, and release 1.3's final DEF (``069bec13224e``) equal
to the main build's. ``make views`` in
the same clone at ``8873d16`` then wrote and read back every view of release
1.3 in 6 minutes 16 s against that clone's sign-off run, with ``mce.lef``,
``mce.v`` and the timing models byte-equal to the main build's and the SPEF
files equal but for their date line.

``.ci/run`` in a clean clone of ``8873d16`` with an empty ``HOME`` passed its 9
steps in 11 minutes 58 s, release 1.3's bench among them (127 s).
