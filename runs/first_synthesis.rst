First full synthesis
====================

The first synthesis of the whole RTL, with every unit present, at the slow
corner against ``constraints/flow.sdc`` (``make synth``). Registers are kept
as written, flip-flops map to ``DFFHQN`` for the scan swap, and LVT, RVT and
SLVT cells are all allowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - cells
     - about 57,000
     - 63,067
   * - registers
     - about 15,000
     - 15,872
   * - standard-cell area
     - about 9,200 um2
     - 9,527 um2 (37,720 with the macros, which their Liberty gives as 28,192)
   * - SLVT share
     - at most 28%
     - 0.1% (56 cells)
   * - slack by the layout estimate
     - 0
     - 3 ps met at 1,250 ps

Cells by unit
-------------

Counts are from ``cells_by_unit.txt`` beside the netlist. Each lane holds its
master and node wrappers with their collars, the walker, the engine and its
lock partition. The timer holds its wheel wrapper and the sequencer's queues.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Cells
     - Registers
   * - ``u_ingress``
     - 9,000
     - 9,838
     - 2,442
   * - ``u_cmd``
     - 3,000
     - 2,186
     - 605
   * - ``u_lane0``
     - 8,000 and a quarter of the lock table
     - 11,340
     - 2,902
   * - ``u_lane1``
     - 8,000 and a quarter of the lock table
     - 11,377
     - 2,902
   * - ``u_lane2``
     - 8,000 and a quarter of the lock table
     - 11,338
     - 2,902
   * - ``u_lane3``
     - 8,000 and a quarter of the lock table
     - 11,432
     - 2,902
   * - ``u_timer``
     - 1,500
     - 3,179
     - 782
   * - ``u_regs``
     - 1,500
     - 946
     - 273
   * - ``u_bist`` and its six distribution pipes
     - 8,000 with the collars
     - 444
     - 162
   * - top-level glue
     -
     - 987
     - 0
   * - total
     - 57,000
     - 63,067
     - 15,872

The 17 collars sit inside the macro wrappers of the lanes, the timer and the
ingress, 3,278 cells in all, so MBIST with its controller and pipes comes to
about 3,700 cells against the 8,000 planned. The lanes are 40% over
their budget: each walker is about 4,150 cells with 1,686 registers and each
engine about 3,400 with 855, of which the notice queue is some 600. The
timer is twice its budget, mostly its four request queues (about 345 cells
each). The total is 11% over the plan and well inside the 1.5 times
100,000 cells that sign-off allows at synthesis.

The top-level glue is mostly inverters (799 INVx1) that restore the stored
polarity of ``DFFHQN`` outputs where they leave a module.

What was not checked
--------------------

The slack of 3 ps is synthesis's own estimate of the layout. Timed with ideal
clocks and wires by fan-out alone, before repair, the worst path misses by
133 ps (``results.txt``), from a walker's prefix registers to its credit
count. Placement and repair decide it.
