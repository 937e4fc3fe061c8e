Choice of the sort window depth
===============================

The first synthesis counted the cells of the whole block, and ``SORT_DEPTH``
was then set within its accepted range of 16 to 48 to come nearest the planned
31,000 cells. The three runs below read the RTL of commit ``f2143c7`` with the
synthesis script of ``tools/``, each with ``SORT_DEPTH`` given on the command
line, into ``build/sizing/``.

.. list-table::
   :header-rows: 1

   * - SORT_DEPTH
     - Standard cells
     - Buffers
     - Registers
     - Area with macros (um2)
     - Worst slack, ideal clocks (ns)
   * - 26
     - 31,009
     - 2,456
     - 6,133
     - 1,730,084
     - -0.55
   * - 27
     - 31,769
     - 2,606
     - 6,193
     - 1,737,555
     - -0.68
   * - 32
     - 31,855
     - 2,184
     - 6,493
     - 1,754,464
     - -0.67

``SORT_DEPTH`` is therefore 26, whose count lies 9 cells from the plan. Each
window entry costs about 60 registers, and the count moves by a few hundred
cells from run to run through buffering, so depths 27 to 32 fall close
together. The earlier sizing of ``first_synthesis.rst`` read an older RTL state
and also found 26 nearest. The worst endpoints by ideal clocks are the
completion queues of the banks, which placement met (``first_placement.rst``).
