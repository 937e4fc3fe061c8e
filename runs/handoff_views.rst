Hand-off views
==============

These runs made the hand-off views from a copy of the signed-off build, the
routed database of the run record Hold repair in shift, with

.. code-block:: text

   make views VIEWS_THREADS=3 -o build/mce/flow/results/ihp-sg13g2/mce/base/6_final.def \
                              -o build/mce/flow/results/ihp-sg13g2/mce/base/6_final.gds
   make views-faults VIEWS_THREADS=3 -o ... -o ...
   make views-antenna-trial VIEWS_THREADS=3 -o ... -o ...

from an empty ``build/mce/views``. The sessions ran at three threads in place
of the four that the project pins. The whole of ``make views`` took 8 minutes
52 s, ``make views-faults`` 58 s and ``make views-antenna-trial`` under a second.
A later change of the antenna sums, described below, was followed by
``make views`` once more, which redid the antenna step, the abstract and the
whole read-back in 8 minutes 27 s with the same figures, and by
``make views-faults`` (1 minute 11 s) and ``make views-antenna-trial``.
Nothing of the layout or of the block's own constraints changed, so sign-off
was not run again.

Constraints
-----------

The hand-off constraints used to be copies of the block's own, which source the
sign-off helper for the mean clock arrival, so the chip could not read them.
``flow/views_sdc.tcl`` now reads the final database with all three corners and
their parasitics, reads the block's constraints, and lets the helper name one
register for each clock, the one nearest the mean at every corner. It writes the
same text with each helper call replaced by ``-clock CLOCK -reference_pin``
on that register, the means as a comment, and the clocks propagated.

The read-back times the netlist and its parasitics twice for each mode at
every corner: in OpenROAD with the block's own constraints, and in a
plain OpenSTA session with only the kit's Liberty, the netlist, the parasitics
and the hand-off file. ``scripts/compare_ports.py`` compares the setup and hold
slack through every port that is not a clock source. A first comparison with a
tolerance of 5 ps failed in ``func`` at the slow corner, by 11.4 ps on the hold
slack of the ``bm_cmd_data`` inputs. Sign-off picks the register nearest the
mean at each corner on its own (``u_bank1.completion_q[1][3]`` at slow,
``u_ingress.u_command_skid.main_data_q[46]`` at fast), and the file names
``u_rx_fifo.buffer_q[1][10]`` for both. Their mid arrivals lie 4.2 ps apart at
the slow corner, their early arrivals 11.4 ps. A scratch scan of every
``core_clk`` register at both corners, outside ``make views``, found no register
within 8.0 ps of both picks on both edges, so no single file can do better than
that here. The tolerance is 15 ps.

The first stand-alone session read its constraints inside
``with_output_to_variable`` to catch the timer's warnings. That command runs its
body in a procedure of its own, where the file name was not set, and it hides
the error, so the constraints were never read and no warning was seen. The
session failed later only because the reference register had no clock. It now
captures the messages around a ``catch`` and fails on the error, or on any
warning.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Mean arrival (sign-off helper)
     - Reference register
     - Largest port slack difference
     - Worst setup, hold (hand-off)
   * - ``func``, slow
     - ``core_clk`` 1.915, ``chan_clk`` 1.320 ns
     - +4.2, +0.0 ps
     - 11.4 ps
     - +0.614, +0.132 ns
   * - ``func``, fast
     - ``core_clk`` 0.760, ``chan_clk`` 0.538 ns
     - -2.7, -4.5 ps
     - 5.3 ps
     - +3.124, +0.014 ns
   * - ``func``, typical
     - ``core_clk`` 1.183, ``chan_clk`` 0.823 ns
     - -1.5, -2.4 ps
     - 5.0 ps
     - +2.449, +0.048 ns
   * - ``shift``, slow
     - ``scan_clk`` 1.970 ns
     - -0.3 ps
     - 0.0 ps
     - +2.072, +0.202 ns
   * - ``shift``, fast
     - ``scan_clk`` 0.781 ns
     - -3.4 ps
     - 5.6 ps
     - +6.850, +0.023 ns
   * - ``shift``, typical
     - ``scan_clk`` 1.215 ns
     - -3.3 ps
     - 3.7 ps
     - +5.112, +0.083 ns

The reference register's column is its arrival less the mean. In ``shift`` at
the fast corner the worst hold slack of the design is a port path, so it moves
from +0.029 ns with the block's constraints to +0.023 ns.

Antennas
--------

The layout tool's abstract already carries antenna areas on every signal pin,
so the premise that it has none does not hold for this flow.
``flow/views_antenna.tcl`` lists the cell pins on each pin's net from the
routed database (410 cell pins on the nets of 361 signal pins), and
``scripts/lef_antenna.py`` sums their gate and diffusion areas from the kit's
cell and SRAM LEF, checks the sums against the abstract, adds any that is
missing and fails where one differs. All 361 signal pins agreed, and nothing
was added. A first version took the areas from the database through calls that
only the layout tool's Tcl accepts in that form. It gave the same sums, and was
changed so that the session keeps to OpenROAD's commands. OpenROAD's Tcl gives no access to a pin's antenna areas, so the
read-back writes the libraries back with ``write_lef`` and reads the block's
copy. The partial metal areas and ``ANTENNAMAXAREACAR`` are the layout tool's
and were not derived again.

``make views-antenna-trial`` placed the block alone in an empty top and drew
one straight wire north from each of four pins, on the pin's layer, then ran
OpenROAD's ``check_antennas`` with the hand-off LEF. The check took each pin's
gate area, and the diode's diffusion area where there is one, although the
layout tool tags them with Metal5. It did not add the block's own wire: a
30 um wire into ``bm_cmd_data[63]`` read 32.63, where the block's wire alone
reaches 197.9. A scratch run of the same script on the LEF without antenna
areas found no violation at all.

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   Net: wire_bm_cmd_data[20]
       Layer: Metal2
         Cumulative area ratio:  442.15
         Required ratio:  200.00 (Cumulative area) (VIOLATED)
   Net: wire_bm_cmd_data[63]
       Layer: Metal4
         Cumulative area ratio:   32.63
         Required ratio:  200.00 (Cumulative area)

Read-back lines
---------------

.. code-block:: text

   lef_antenna: 361 signal pins; gate areas checked on 151 and added on 0, diffusion areas checked on 254 and added on 0
   views: func: core_clk budgets from u_rx_fifo.buffer_q[1][10]$_DFFE_PP0P_/CLK, mean arrival 1.913 ns at slow_1p08V_125C, 1.182 ns at typ_1p20V_25C, 0.760 ns at fast_1p32V_m40C
   views: func slow_1p08V_125C: worst setup slack 0.614 ns, worst hold slack 0.132 ns; 359 ports, 716 slacks compared, largest difference 11.4 ps, tolerance 15.0 ps
   views: PASS func slow_1p08V_125C: the hand-off constraints give the block's port slacks
   views: PASS shift fast_1p32V_m40C: the hand-off constraints give the block's port slacks
   views: build/mce/views/mce.gds against build/mce/views/mce.lef: outline 3634.08 x 926.10 um, 361 signal pins and 2 supply pins, 457 pin shapes compared
   views: PASS the layout's outline, pin shapes, layers and labels match the abstract
   views: mce.lef gives a gate area on 151 pins and a diffusion area on 254 pins
   views: PASS the abstract and the models of slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C read back

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - View or check
     - Before
     - After
   * - ``mce_func.sdc``, ``mce_shift.sdc``
     - copies that source the sign-off helper
     - plain SDC, budgets from a reference register, generated from the final
       database
   * - netlist read-back
     - ``func`` slow and fast, ``shift`` typical, with the copies
     - both modes at every corner, with both sets of constraints, every port
       compared
   * - antenna areas in ``mce.lef``
     - written by the layout tool, not checked
     - checked against the database's sums, and read back after ``read_lef``
   * - ``mce.gds``
     - one top cell with both macros
     - also the outline and all 457 pin shapes with their labels against
       ``mce.lef``

Failure runs
------------

``make views-faults`` writes each bad copy with
``tests/cases/handoff_views.py`` and runs the check on it. Every check failed:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - ``pin_moved``: pin ``bm_cmd_valid`` one track east in ``mce.lef``
     - ``scripts/gds_pins.py``
     - fail, 3 differences
   * - ``antenna_changed``: gate area of ``bm_cmd_valid`` halved in the abstract
     - ``scripts/lef_antenna.py``
     - fail, 1 fault
   * - ``antenna_stripped``: every antenna area taken out of ``mce.lef``
     - ``flow/views_check.tcl``
     - fail, every input and output
   * - ``sdc_stale_register``: ``core_clk`` budgets from a register that the
       netlist lacks
     - ``flow/views_standalone.tcl``
     - fail at the first budget line
   * - ``sdc_budget_changed``: 3.6 ns for the first 3.8 ns input budget
     - ``scripts/compare_ports.py``
     - fail, the setup slack of all 102 ``bm_*`` inputs 0.203 ns apart
   * - ``sdc_helper_inline``: one budget that calls the helper inside the command
     - ``flow/views_sdc.tcl``
     - fail, line named

.. code-block:: text

   views: FAIL pin bm_cmd_valid: no pin shape at Metal4 [1778.78, 925.38, 1778.98, 926.1]
   lef_antenna: FAIL pin bm_cmd_valid: ANTENNAGATEAREA 0.0903 in the abstract, 0.1807 um2 in the database
   views: FAIL pin bm_cmd_data[0] of mce.lef has no antenna area for its direction
   views: FAIL sdc_stale_register.sdc: Error 130: sdc_stale_register.sdc line 40, pin  not found.
   views: FAIL sdc_budget_changed: setup slack through bm_cmd_data[0]: 2.9173 ns with the block's constraints, 3.1204 ns with the hand-off
   views: FAIL cannot make this line of build/mce/views_faults/sdc_helper_inline.sdc stand alone: set_input_delay {*}[at_mean_arrival core_clk] -max 3.8 $bm_inputs

Not checked
-----------

- The hand-off constraints were read by OpenSTA alone, not by another timer.
- No chip was built. The antenna trial used straight stand-in wires with no
  driver, and the kit's antenna deck was not run on a merged GDS.
- The layout tool's partial metal, side and cut areas were not derived again.
- The layout check compares pin shapes and labels in the top cell only. The
  obstructions of ``mce.lef`` are not compared with the layout.
- The timing models, the feed points and the skew schedule were made as before
  and not checked further.
