Sign-off of the grade with the new idle-wheel check (run grade-signoff-2)
=========================================================================

Run grade-signoff-2 signed off the grade's working build at commit 462bcd5's
sources with the keep-out at the column's north end (run ``keepout-1``, record
Keep-out at the column's north end): the grade's layout to GDS, sign-off's
parasitics, the hold ECO on them (``make grade-eco``), then
``signoff run signoff/exi_1g.toml --record`` on 8 threads (38 minutes), and
after the pending rows were removed ``signoff run signoff/exi_1g_mbist.toml
--record`` on the same layout (38 minutes). It is
a working-build run, not release 3.1: that needs ``make signoff`` from a clean
checkout, which has not run.

Verdict
-------

The bench with the idle-wheel check bounded by the register reads' windows
(record Testbench runs, section Idle-wheel check) passes all twelve runs on
the grade's RTL and on its synthesized and routed netlists, and coverage and
mutants run in full. The run still ended in SIGNOFF FAIL, because the four
rows that had listed those items in ``signoff/pending`` now had nothing
failing under them::

  FAIL  coverage     3 of 4 items passed, 867 s
          fail pending/*: nothing fails under the pending row exi_1g*:coverage: remove the row
  FAIL  bench        16 of 18 items passed, 1038 s
          fail pending/run/test=races_timer: nothing fails under the pending row ...: remove the row
          fail pending/run/test=random: nothing fails under the pending row ...: remove the row
  FAIL  gatesim      24 of 26 items passed, 1862 s
  SIGNOFF FAIL exi_1g (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; ...

The rows were removed after the run (commit "The grade's bench, gate-level,
coverage and mutant rows leave the pending list"). Every other check passed:
lock, design, size, structure, placement, grid, equivalence, LVS,
crossings, RTL, parasitics, electrical, slack, corners, power, macros,
routing, IR, exceptions, clocks, constrained, sdc, DRC and goals. The MBIST configuration, run after the removal on the same layout, gives::

  SIGNOFF PASS exi_1g_mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``exi_1g`` itself has not been run since the removal, and neither
configuration has been signed off from a clean checkout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-signoff-1
     - grade-signoff-2
   * - setup at SS, func / mbist / shift
     - +71.4 / +71.4 / +749.0 ps
     - +107.0 / +107.0 / +782.2 ps
   * - hold at FF / SS
     - +17.8 / +47.2 ps
     - +18.0 / +48.2 ps
   * - north port registers from their mean arrival, SS
     - 10.2 ps
     - 14.4 ps
   * - sign-off clock skew
     - 51.3 ps
     - 47.6 ps
   * - power, functional workload at TT
     - 141.7 mW
     - 141.0 mW (leakage 2.29 mW)
   * - static IR drop VDD / VSS, ``func``
     - 1.22% / 1.33%
     - 1.34% / 1.40%
   * - wire length
     - 1,059,670 um
     - 1,068,047 um
   * - placed cells, utilization
     - 74,695, 53.2%
     - 74,379, 53.2%
   * - testbench runs, RTL and netlists
     - 10 of 12 (``races_timer``, ``random`` failed)
     - 12 of 12
   * - coverage, lines / branches
     - not measured
     - 98.9% / 98.3%
   * - mutants caught, all / control
     - not measured
     - 27 of 30 (one more proved equivalent) / 20 of 20
   * - DRC
     - 0
     - 0

The worst paths are those of release 3.0's grade, with more slack: setup
from ``ntf_ready`` into ``u_cmd.ntf_data`` in ``func`` and ``mbist`` at every
corner, hold at FF from ``u_timer.wheel_wdata[3]`` to the scan input of
``u_timer.cursor[3]``, and at SS and TT between two ``u_cmd.command``
registers on the scan path. ``--record`` wrote the run's figures into
``runs/signoff.csv``. The IR drop rose by 0.1 point on VSS, still within the
2% limit, with the worst points at macro clock pins beside the queue banks.

The three surviving mutants are the reg_block port state at line 158, queue
2's ``ram_ce`` and bit 9 of the engine's due-compare constant, all three
survivors of run mutants-c. Mutants-c's fourth survivor, bit 6 of the
walker's unlink tag, is now caught by the races run.

Own checks
----------

``make grade-checks`` on the routed netlist of this run, after the hold ECO,
against the grade's targets::

  PASS scan shift: 16 chains of 903 to 904 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS slvt share: 3544 of 74379 cells SLVT (4.8%), limit 28%
  PASS utilization: 53.2% (cells 11400, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.2 points since
  PASS clock tree: skew 39 ps, mean insertion 368 ps at SS
  PASS hold buffers from the flow: 1573, at most 2500
  PASS hold buffers from the eco: 261, at most 500

The floorplan and scan check passes on the placed design (run keepout-1).
The hand-off views were not made in this run.
