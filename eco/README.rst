Functional ECO patches
======================

Release 1.2 changes the function of release 1.1 by an ECO on release 1.1's
routed database. The RTL in ``rtl/``, the testbench in ``tb/`` and
``design.json`` stay exactly as release 1.1 has them, so that make still
rebuilds release 1.1's database from them. Every change to the RTL, the
testbench or the bench runs is a patch in this folder, and make applies the
patches to a copy.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Changes
   * - ``rtl.patch``
     - the RTL in ``rtl/``
   * - ``tb.patch``
     - the testbench and reference model in ``tb/``, and the bench runs in
       ``design.json``

Patched copy
------------

``make function-eco-sources`` copies ``design.json``, ``rtl/`` and ``tb/`` to
``build/mce/function_eco/src/`` and applies every ``eco/*.patch`` there with
``patch -p1``, in the order of their names. Patches name their files from the
project's root (``a/rtl/mce_merge.sv``). A hunk must match its context exactly,
because a hunk placed by fuzz can land on the wrong line, so a patch that does
not apply cleanly stops make. Offsets are accepted.

make then writes ``build/mce/function_eco/design.json``, the ECO's design
description, from the patched copy of ``design.json``. Every RTL, model and
bench path in it points into the copy. The clocks, resets, specification,
model, macros and flow settings must stay those of release 1.1, and the file
lists and the bench are the only parts that a patch may change. The sign-off
configuration ``signoff/mce_function_eco.toml`` reads this description.

The copy is stamped by the content of ``design.json``, ``rtl/``, ``tb/``, the
patches and ``scripts/eco_design.py``, so make redoes it only when one of them
changes.

Bench runs
----------

The ECO's bench runs are the ``plusargs`` of the patched ``design.json``. The
sign-off command allows twelve runs at most and release 1.1 already has
twelve, so a new run (``+test=stray``) must take the place of one of them or
be run by one of them, and the bench patch says which.

Faults
------

The bench faults of ``signoff/mce.toml`` run on the patched copy too. Each
fault's patch is planted in ``rtl/`` of a copy of the project, and
``make function-eco-sources`` then applies the ECO's patches over it. A fault
patch and an ECO patch must therefore not change the same lines.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make function-eco-sources``
     - the patched copy and the ECO's design description
   * - ``make function-eco-synth``
     - synthesis of the patched RTL into
       ``build/mce/function_eco/synth/mce.v``, with the script and settings
       of ``make synth``
   * - ``make function-eco-equivalence``
     - equivalence of that netlist and the patched RTL
   * - ``make function-eco-bench``
     - the sign-off command's design and bench checks on the patched copy
   * - ``make function-eco-coverage``
     - the design, bench, coverage and mutant checks on the patched copy
   * - ``make function-eco-stray``
     - the stray word case of ``make bench-stray`` on the patched copy
   * - ``make function-eco-band``
     - the whole-band run of ``make bench-band`` on the patched copy
   * - ``make function-eco-four-state``
     - the four-state reset run on the patched RTL and its netlist

Release 1.3
-----------

Release 1.3 keeps the RTL of release 1.2 and changes only the testbench. Its
patches stand in ``eco/1_3/``, so that release 1.2's copy, which takes every
``eco/*.patch``, does not change. ``make release-1-3-sources`` copies
``design.json``, ``rtl/`` and ``tb/`` to ``build/mce/release_1_3/src/``,
applies every ``eco/*.patch`` as release 1.2's copy does, then every
``eco/1_3/*.patch`` in the order of their names, and writes
``build/mce/release_1_3/design.json``. A bench fault planted in ``eco/``
therefore reaches both copies.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Changes
   * - ``1_3/tb.patch``
     - the testbench in ``tb/``, over release 1.2's ``tb.patch``

The sign-off configuration ``signoff/mce_release_1_3.toml`` reads the copy's
design description, with release 1.2's patched synthesis as its netlist. The
targets ``release-1-3-bench``, ``release-1-3-coverage``, ``release-1-3-stray``,
``release-1-3-band`` and ``release-1-3-four-state`` run release 1.2's checks
on the copy, and ``release-1-3-proofs`` runs the formal checks of the drop
count and of the merge's word register (``tests/drop_count.sby``,
``tests/word_valid_reset.sby``).
