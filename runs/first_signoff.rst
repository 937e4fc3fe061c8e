First full sign-off
===================

The sign-off command ran every check on the routed design of the run Hold
repair in shift (``shift_hold.rst``), with the configuration of commit
``8aca46e`` (crossings, scan insertion and the 240 feed points per rail),
as ``signoff run signoff/mce.toml -j 8 --out build/signoff/full1``. It took
28 minutes. Every check passed except ``record``, which failed because
``runs/signoff.csv`` did not exist yet.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 240 points of power.sources
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mce: run once with --record, and commit it
   SIGNOFF FAIL mce (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow (ns)
     - +0.798
   * - hold slack, func, fast (ns)
     - +0.031
   * - setup and hold slack, shift (ns)
     - +2.180 and +0.050
   * - clock latency and skew (ns)
     - 2.019 and 0.286
   * - port register skew (ns)
     - 0.183
   * - clock slew at register pins, typical (ps)
     - 56
   * - IR drop, VDD and VSS (%)
     - 0.053 and 0.055
   * - power of the workload (mW)
     - 47.4, of which 17.0 in the macros
   * - lines and branches covered (%)
     - 99.0 and 97.7
   * - mutants caught, all and control (%)
     - 93.3 and 95.0
   * - router violations, DRC markers
     - 0 and 0

What was not run: the kit's extra DRC rules and its density rules, both left out
as at a release of a design over 10,000 cells, and the inside of the SRAM
macros, which the decks take as the kit's black boxes. Three mutants survive
(``mce_resets.sv`` line 63, ``mce_merge.sv`` line 335 and ``mce_sequencer.sv``
line 481), within the bars. The IR drop is low because the TopMetal1 straps
stand 75.6 um apart over Metal1 rails and the chip's straps are taken every
180 um, which puts a feed point within about 120 um of every cell.

Second run, with the record
---------------------------

The same configuration ran again as ``signoff run signoff/mce.toml -j 8 --record
--out build/signoff/full2``, which wrote the main figures to
``runs/signoff.csv`` (the sign-off command generates that file). Every figure
equalled the first run's, and the verdict was:

.. code-block:: text

   SIGNOFF PASS mce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Function checks on the final bench
----------------------------------

The bench then gained a test for each case that the protocol models found
(commit ``653f226``). The function group ran again on it as ``signoff run
signoff/mce.toml -j 8 --only function --out build/signoff/final_function``:
design, bench, coverage, gatesim and mutants passed, with the same figures and
the same three survivors. The layout checks do not read the bench, and the
workload run that gives the power is unchanged.

From a clean checkout
---------------------

``make signoff SIGNOFF_CORES=8`` in a fresh clone of commit ``a5b6f7a`` synthesized the
RTL, ran the flow to GDS, ran the sign-off command and then every project check.
It took 21 minutes:

.. code-block:: text

   SIGNOFF PASS mce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: 1248 s; failed: none
   8 passed, 0 failed
