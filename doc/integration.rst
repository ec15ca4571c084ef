Pimpernel-EXI integration notes
===============================

Pimpernel-EXI is delivered as a flat hard block for the session border
controller's top level. This document lists what chip integration receives,
how the block is connected and what its figures rest on.

Hand-off views
--------------

``make signoff`` builds the routed design from a clean checkout, signs it
off and ends with ``make handoff``, which writes every view of that design
into ``build/exi/handoff/``. The parasitics are the flow's one extraction,
since ASAP7 has a single set of extraction rules. The timing views leave out
the exceptions that end on ``bist_done``, ``bist_fail`` and ``scan_out``,
which the timing-model writer drops, so those outputs read tighter at the
chip level than they are. The mode constraints source the sign-off command's
helper for port budgets and need it where they are read.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``exi_top.gds``
   * - abstract
     - ``exi_top.lef``
   * - timing, one file a corner
     - ``exi_top_<corner>.lib``
   * - flat netlist
     - ``exi_top.v``
   * - extracted parasitics, one file a corner
     - ``exi_top_<corner>.spef``
   * - constraints, one file a mode
     - ``exi_top_func.sdc``, ``exi_top_mbist.sdc``, ``exi_top_shift.sdc``
   * - pin order
     - the pin order document

The timing views are written in one session a corner, from constraints
without the ports' driving cells, so that the fast view carries the fast
clock-to-output.

Connection
----------

The north edge abuts the packet parser and session manager. Every north port
is registered inside the block, with 475 ps of the 1,250 ps cycle left to the
neighbour on inputs and 500 ps on outputs. The pins follow the neighbour's bit
order, recorded in the pin order document. The west edge carries the clocks,
resets, register port, scan and BIST pins, in the north strip and the gap
between the lane tiers.

``core_clk`` and ``reg_clk`` are asynchronous. Both resets are synchronized
inside the block; their minimum lengths are given in the interface document.
``bist_mode`` is static and may change only while ``core_rst_n`` is low.
``scan_out`` is launched by ``reg_clk`` in every mode.

Supplies are VDD and VSS only. The block's M8/M9 mesh expects the chip's bumps
as pads of about 16 um, each rail's pads on a 50 um grid and the two rails
offset by 25 um in both directions. Signals use M1 to M7; M8 and M9 carry only
power.

What the MBIST covers
---------------------

The MBIST runs March C- with solid data backgrounds over every word and every
bit of all 17 macros at once, on ``core_clk`` at speed. It detects stuck-at,
transition and address-decoder faults, and inversion, idempotent and state
coupling faults between words. It does not detect data retention faults,
coupling between bits of one word, which needs other data backgrounds, or
faults that show only when both ports of a queue macro are used in one cycle.
A pass or fail bit for each
macro is read through the register port (BIST_FAIL), and ``bist_done`` and
``bist_fail`` show the result at the west edge. The March takes 2,582 core
cycles against a limit of 12,000.

Estimates
---------

The SRAM macros are abstract models: their Liberty views are typical only and
their power is a fixed figure a macro at one access a clock (node bank 4 mW,
master 2.5 mW, timer and queue 1 mW each). The IR-drop figures, in
functional mode and at full MBIST activity, and the MBIST cycle count rest on
these models and are estimates. The IR limit of 2% a rail is this block's
whole budget; a chip level that adds its own drop must share the limit out
between the levels.
