Whole-band run of the bench
===========================

No run of the sign-off set cleans a band to its end across many groups, so a
mutant that holds bit 4 of the merge's window index at 0
(``window_index_q <= window_index_q + 6'd1`` in ``mce_merge``) survives the
sign-off mutant check. It shows only once a pass merges more than 16 window
extents. The bench therefore has a test of its own for this, ``+test=band``,
which ``make bench-band`` runs in the simulator, outside the twelve sign-off
runs and outside CI.

The test
--------

The test commits one extent into every second group of band ``0x6B58``, 32
extents of 1 to 256 sectors, with the one in group 0 starting at sector 0.
``BAND_SIZE`` is 65,536, so the ``BAND_READ`` covers the whole band. The
window keeps the 26 lowest extents (groups 0 to 50) and leaves 6 in the map.
During the pass, random commits and lookups go to six bands in all four banks,
one of them in the band's own bank, about one every 110 core cycles. Every
2,048 rewritten sectors one more descriptor goes to the band itself: a
one-sector commit over the start of a window extent (8 of them, so those 8
extents are not retired), a new extent in an odd group (8), or a lookup of a
window or left extent. The bench's own checks apply throughout: every
rewrite word, image beat and CRC beat against the reference model's merged
sector, and every completion against the model's map and bank order.

The run fails when the bench reports an error or a time-out, when the
simulator exits non-zero or runs past ``BAND_WALL_LIMIT`` (3 hours), when the
last verdict is not ``BENCH PASS``, or when a band figure is missing or fewer
than 65,536 sectors were rewritten. Each of these was seen to fail it: the
mutant below (bench errors), the two short netlist runs (the bench's limit and
missing figures), a missing program (status 127) and a wall limit of 5 s
(status 124). The bench's time limit of a run is lifted
for this test alone by ``+limit_us=760000``, which the make target passes. The
sector interval is taken between consecutive ``fmt_wr_last`` beats after the
first sector, as ``sector_chan_cycles`` is in the section Throughput of the
Interface of the media-cache engine, and the mean spans the whole band.

Runs
----

Each run was made from the project's root with one simulation thread, in its
own folder under ``build/bench/``. ``band_rtl_first`` and a first mutant run
were made before the make target gained ``stdbuf -oL``.
``band_rtl`` and ``band_window_index_bit4`` repeated them with the target as
it stands. The two RTL logs are identical line for line, and the mutant failed
at the same beat both times.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Seed
     - Simulated
     - Wall time
     - Result
   * - ``band_rtl_first``
     - ``make bench-band``, before ``stdbuf -oL``
     - 1
     - 671.102 ms
     - 1,979 s
     - PASS
   * - ``band_rtl``
     - ``make bench-band``
     - 1
     - 671.102 ms
     - 2,067 s
     - PASS
   * - ``band_rtl_seed2``
     - ``make bench-band BAND_RUN=rtl_seed2 BAND_SEED=2``
     - 2
     - 671.104 ms
     - 2,062 s
     - PASS
   * - ``band_window_index_bit4``
     - ``make bench-band BAND_RUN=window_index_bit4
       BAND_PATCH=tests/cases/merge_window_index_bit4.patch``
     - 1
     - 338.811 ms
     - 1,148 s
     - FAIL at sector ``0x813E``, as it should
   * - ``band_final_short``
     - ``make bench-band BAND_RUN=final_short BAND_LIMIT_US=2000
       BENCH_BUILD_JOBS=1 BAND_NETLIST=.../6_final.v``
     - 1
     - 2.000 ms
     - 303 s
     - FAIL at its 2 ms limit, as set, and no other error
   * - ``band_synth_short``
     - the same with ``BAND_RUN=synth_short`` and the synthesized netlist
     - 1
     - 2.000 ms
     - 130 s
     - FAIL at its 2 ms limit, as set, and no other error

Figures of the two seeds:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``band_rtl``
     - ``band_rtl_seed2``
   * - sectors read, merged and rewritten
     - 65,536
     - 65,536
   * - sector interval, mean (channel cycles)
     - 1,024.000
     - 1,024.000
   * - sector interval, worst (channel cycles)
     - 1,024
     - 1,024
   * - groups with a cached extent
     - 32
     - 32
   * - window extents, merged at the rewrite port
     - 26 of 26, window index 0 to 25
     - 26 of 26, window index 0 to 25
   * - extents retired, left in the map
     - 18, 6
     - 18, 6
   * - cleaning passes
     - 1
     - 1
   * - commits and lookups accepted during the pass
     - 435,548 and 291,160
     - 436,321 and 291,012
   * - sectors fetched from the cache
     - 3,021
     - 3,670
   * - ``commit_visible_cycles``, ``commit_contended_cycles``
     - 5, 10
     - 5, 10

The lines that ``band_rtl`` printed at the end:

.. code-block:: text

   671098628.7 ns band: 65536 sectors rewritten, 26 window extents merged, worst interval 1024
   671098638.7 ns band: status word 00000000 of pass 0 sent
   671099421.2 ns band: CLEAN completion band 0x6b58 status 0 window 26 retired 18 left 6
   671101246.3 ns band: 435548 commits and 291160 lookups accepted during the pass
   671102471.4 ns band: 726828 completions, 435595 commits, 291230 lookups (6825 hits), 435060 evicted extents
   671102471.4 ns band: 1 passes, 0 busy, 0 aborted, 0 retirements in either order
   671102471.4 ns band: 65536 sectors rewritten, 65536 image sectors, 3021 fetched, 1 resets, 1 cancels, 1 stray words taken
   BENCH PASS
   bench-band: simulated 671.102 ms in 2067 s of wall time
   bench-band: PASS

In both seeds the retired count of 18 is the 26 window extents less the 8 that
a commit overlapped during the pass, and the model accepted it.

The mutant
----------

``tests/cases/merge_window_index_bit4.patch`` applies the mutant to a copy of
the RTL in the run's folder. The first 16 window extents merged as on the RTL.
The 17th extent (group 32) starts at sector ``0x813E``, and there the merge
took the band's words in place of the fetched copy. The bench stopped after
three errors:

.. code-block:: text

   335554308.7 ns band: 32768 sectors rewritten, 16 window extents merged, worst interval 1024
   ERROR: 338810498.5 ns band: image sector 0x813e beat 0 is e782ff2c, expected 6a726640 (pass 0)
   ERROR: 338810506.8 ns band: image sector 0x813e beat 1 is 4eb7a4c2, expected 77d5c75b (pass 0)
   ERROR: 338810515.2 ns band: image sector 0x813e beat 2 is e46e24fe, expected 4f89c071 (pass 0)
   bench-band: FAIL 4 error lines, verdict BENCH FAIL, no figure band_sectors, ...

The run is not part of the sign-off set, so the mutant stays a survivor of the
sign-off mutant check.

The sign-off runs
-----------------

The new test and its plusarg leave the twelve runs of ``design.json`` as they
were. After the change, ``signoff run signoff/mce.toml -j 2 --only
design,bench --out build/signoff/long_bench`` passed, with the workload's
1,024 and 5 of the README's table:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 126 s
   figures: bench_sector_chan_cycles=1024 bench_commit_visible_cycles=5 bench_commit_contended_cycles=500 bench_sector_chan_cycles_60mhz=1024 bench_commit_pair_cycles=6 bench_bubble_sector_chan_cycles=1025

Coverage, mutants and the gate-level runs of the sign-off command were not run
on the changed bench.

Netlists
--------

A whole band was not run on a netlist, because it would take about a day on
the final netlist. You can run one with ``BAND_NETLIST`` set to the netlist's
path, which is read in place, and ``BAND_WALL_LIMIT`` raised above the
estimate below. Cell models come from the slow Liberty through Yosys, and
``tests/clock_gate_model.v`` stands in for the clock gate, whose Liberty has no
function. The two short runs stopped at 2 ms by their limit, after the same 194
rewritten sectors, 2,194 completions and 1,317 commits as the RTL, with no
check failing on the way. From their wall time, and from their ratio to the
RTL's 8 s for the same 2 ms (a short run of ``+test=band`` with
``BAND_LIMIT_US=2000``, whose folder was not kept), a whole band would take
about 22 to 28 hours on
the final netlist and 9 to 12 hours on the synthesized one.

Not run
-------

- A whole band on either netlist, estimated above.
- Stalls on the streams. The streams never stall in this test, which the
  sector figure needs, so back-pressure over a whole band is not tested.
- The window index itself is not observed. The count of merged extents and
  the highest window position come from the model's window at the rewrite
  port, and a wrong merge shows as a wrong word there.
- Both seeds clean the same band with the same 32 groups, and differ only in
  the extents' offsets and lengths and in the traffic.
