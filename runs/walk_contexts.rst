Choice of WALK_CONTEXTS
=======================

``WALK_CONTEXTS`` is set nearest 50,000 cells among the settings from 3 to 6
that meet the throughput target of 990 lookups per 1,000 cycles. Every context
adds one compare-field copy, a claim register and a state machine to each
lane, so the cell count rises with the setting and the smallest setting that
meets the target is the one nearest 50,000.

The workload run of the testbench was built with ``WALK_CONTEXTS`` = 3 in a
copy of the package (the bench cannot override parameters) and with the
committed value of 4, on the RTL of commit 364c6e6.

.. list-table::
   :header-rows: 1

   * - WALK_CONTEXTS
     - lookups per 1,000 cycles
     - peak reorder occupancy
     - cells at synthesis
   * - 3
     - 975 (misses 990)
     - 32
     - not synthesized
   * - 4
     - 1,000
     - 31
     - 63,067 (first synthesis)

With three contexts each lane can serve 0.3 lookups a cycle at a mean walk of
two nodes against an offered 0.25, and bursts of one lane fill the 32-slot
reorder window often enough to stall the port for 2.5% of the cycles. Four
contexts is therefore the setting; 5 and 6 only add cells. The first synthesis
at 4 is 63,067 cells, 26% over the 50,000 estimate of the requirements and 11%
over the plan's 57,000 (see the first synthesis record).

The hotkey run's promise is ``WALK_CONTEXTS`` lookups per ``7 + 3 (d - 1)``
cycles, so at 3 contexts it was not judged.
