133 MHz grade
=============

The 133 MHz grade (release 1.4) is release 1.3's RTL synthesized at 7.5 ns and
laid out again in release 1.3's footprint, as the flow variant ``grade_133``.
This record gives the runs that built and judged it, in order, with the ones
that were not kept.

Budgets
-------

Before synthesis, release 1.3's final layout was timed at 7.5 ns with the
parasitics of its sign-off run and sign-off's Liberty (Plan of the media-cache
engine, section 133 MHz grade budgets). Every bank loop and both receive reads
stayed positive, and 34 endpoints failed, 32 of them in the merge and the worst
at -0.541 ns from ``bm_req_ready`` into ``u_merge.fetch_sent_q[3]``. A review
of that section against concrete paths found the port budgets short of the
reference register's derate (0.197 ns at the slow corner), three schedules for
the macro clocks, and an RTL fallback that the grade's premise excluded. Rows
G1 to G3 of the design review give the fixes.

Synthesis at 7.5 ns
-------------------

``make grade-133-synth`` reads release 1.3's patched RTL with
``constraints/mce_133_func.sdc`` and the platform's cell Liberty (revision
0.1.3), which sign-off reads. The 120 MHz grade's synthesis read the kit's
revision 0.1.4 at 8.333 ns. ``make grade-133-equivalence`` proves the netlist
equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz (release 1.2's patched synthesis)
     - 133 MHz
   * - standard cells
     - 31,399
     - 31,113
   * - buffers
     - 2,702
     - 1,955
   * - registers
     - 6,155
     - 6,155
   * - cell area
     - 532,623 um2
     - 527,388 um2
   * - worst slack by ideal clocks and fan-out wires
     - -0.823 ns
     - -1.214 ns
   * - starting utilization in the frozen outline
     - 53.2%
     - 53.0%

The worst path of the synthesis runs from the receive FIFO's synchronized write
pointer through its Gray decode, an 11-stage XOR chain, into
``u_merge.drop_count_q[10]``. Placement's repair closed it, so the RTL was not
changed.

Placement
---------

Each attempt is timed by ideal clocks with placement parasitics at the slow
corner, with a trial global route for the overflow (``make
grade-133-place-report``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - WNS (ns)
     - TNS (ns)
     - Overflow (gcell edges)
     - Kept
   * - P1, pins by the pin placer in release 1.3's channels
     - +0.01
     - 0.00
     - 9
     - no, pins moved
   * - P2, pins fixed as release 1.3's final DEF has them
     - +0.01
     - 0.00
     - 8
     - yes

In both the worst paths are the receive macros' reads into their data
registers, which the early ``B_CLK`` of the schedule relieves by about 0.6 ns.
The write half of the loop keeps +2.84 ns and the read half +0.15 ns before
the schedule. The overflow lies on Metal5 above the centre, where every edge
still has free tracks.

P1 reached a routed layout (below) and failed the sign-off command's frozen
check, with 257 pins and 185 places in the pin order changed against release
1.3. The pin placer had ordered the pins of each channel by the new placement.
P2 fixes every signal pin at its layer, place and size from
``flow/pins_release_1_3.tcl``, which ``scripts/pin_places.tcl`` writes from
release 1.3's final DEF, and ``make grade-133-pins`` fails where that file
differs from the DEF.

Clock tree and schedule
-----------------------

The first tree of P1 stopped the flow with ``No tap of the tree suits
u_rx_fifo.u_sram_high.u_macro/B_CLK``. The grade's tree is about 0.2 ns faster
than release 1.3's (mean register arrival 1.70 against 1.88 ns), so taps early
enough for a 0.6 ns offset lie only on its top levels. With the buffer 30 um
under the macro, banks 1 and 3 hung on the clock mux's output and bank 0 on the
first level, each by a wire of 600 to 850 um, and the tree slowed by up to 1
ns, so the last macro found no tap.

.. code-block:: text

   Skew schedule: u_bank1.u_sram.u_macro/A_CLK on _00559_ by sg13g2_buf_8, +0.000 ns from its aim of 1.096 ns
   Skew schedule: u_bank3.u_sram.u_macro/A_CLK on _00559_ by sg13g2_buf_1, +1.070 ns from its aim of 1.046 ns
   Skew schedule: _00559_ arrives at 1.523 ns, 3 loads, 726 um away
   [ERROR FLW-0151] No tap of the tree suits u_rx_fifo.u_sram_high.u_macro/B_CLK, aimed at 1.096 ns.

Under ``SRAM_CLOCK_BUFFER_AT_TAP`` the grade now puts each macro clock buffer
beside its tap's driver, so the tap's net takes only the buffer's input, and
leaves out the clock mux's output as a tap, since even the buffers' inputs on
it delayed every register by 0.35 ns. The six offsets then landed within 0.15
ns of their aims at the tree. Release 1.0's database rebuilds unchanged,
because the setting is off in the 120 MHz grade.

Route
-----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Global route overflow (gcell edges)
     - Router violations
     - Setup before the ECO (ns)
     - Setup after the ECO and diodes (ns)
     - Hold, fast (ns)
     - Kept
   * - P1
     - 8, all with free tracks
     - 0
     - +0.440
     - +0.441
     - +0.074
     - no, pins moved
   * - P2, ECO margin 0.2 ns
     - 14, all with free tracks
     - 0
     - -0.171
     - +0.223
     - +0.071
     - no, replaced by the next
   * - P2, ECO margin 0.3 ns
     -
     -
     -
     -
     -
     - yes

The post-route stages time with sign-off's extraction (``ECO_EXTRACTION =
signoff``), so the slacks in this table are read on the parasitics that sign-off
extracts. With fixed pins the worst path before the ECO ran from
``u_bank0.read_entry_q[54]`` through the commit's compare logic into
``u_ingress.u_completion_skid.spare_data_q[17]``, about 1.5 mm from bank 0 to
the centre. Its register output drove 0.166 pF at a slew of 1.04 ns and a NAND
gate 0.093 pF at 1.67 ns. At its 0.2 ns margin the timing ECO sized up three
cells and stopped at +0.223 ns, so little above sign-off's goal that the grade's
ECO now repairs to 0.3 ns.
