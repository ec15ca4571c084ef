Release 3.1 (release-3.1)
=========================

Release 3.1 is ``make signoff`` from a clean checkout of commit c2952e7,
cloned beside the project's own folder with ``build/`` linked to an empty
folder, on 8 threads, in 266 minutes (16:25 to 20:51, with the release run
below beside it for its last 85 minutes). It builds release 2.0's flow and the
1.0 GHz grade's flow to GDS side by side, release 2.0's hold ECO and its
sign-off (``signoff/exi.toml``, ``signoff/exi_mbist.toml``) and own checks,
the long-walk ECO and its sign-off (``signoff/exi_eco1.toml``,
``signoff/exi_eco1_mbist.toml``), own checks and hand-off views, then the
grade's hold ECO on sign-off's parasitics, its sign-off
(``signoff/exi_1g.toml``, ``signoff/exi_1g_mbist.toml``), own checks and
hand-off views. Every run compared the locked limits, and ``make signoff``
ended without an error.

**The grade is signed off.** All six configurations give SIGNOFF PASS, each
with its lock check passing::

  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS exi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS exi_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS exi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS exi_eco1_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS exi_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS exi_1g_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/exi_1g.toml --release -j 4 --out
build/signoff/exi_1g-release`` ran in the same checkout on the same layout,
started once the grade's hold ECO had written its routed design, beside the
release's own sign-off of the grade::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        54 of 54 items passed, 1188 s
  PASS  bench        16 of 16 items passed, 1272 s
  PASS  coverage     3 of 3 items passed, 2189 s
  PASS  gatesim      24 of 24 items passed, 2874 s
  PASS  drc          3 of 3 items passed, 4193 s
  PASS  mutants      2 of 2 items passed, 4207 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set. Every other
check (size, structure, placement, design, grid, equiv, lvs, crossings, rtl,
parasitics, electrical, corners, power, macros, ir, routing, constrained,
exceptions, clocks, sdc, goals) passed as well.

.. image:: release_3_1.png
   :width: 900

The grade's layout
------------------

The grade's routed DEF is byte for byte the one signed off in the working
build (run ``grade-signoff-2``, record Sign-off of the grade with the new
idle-wheel check), the layout with the keep-out at the central column's north
end::

  721a184c50dc99b248e60bf46c4f6346d9a38011136cb8da053b2775ae0a94f6  exi_1g/flow/results/asap7/exi/base/6_final.def

Sign-off figures of ``exi_1g`` in this run: setup +107.0 ps in ``func`` and
``mbist`` and +782.2 ps in ``shift`` at SS, hold +18.0 ps at FF and +48.2 ps
at SS, north port registers within 14.4 ps of their mean clock arrival at SS,
clock skew of the timed paths 47.6 ps, 141.0 mW on the functional workload
(leakage 2.29 mW), static IR drop 1.34% on VDD and 1.40% on VSS (``func``), 1,068,047 um of
wire, 74,379 placed cells at 53.2% utilization, no router or DRC violation.
The record check held every figure within 2% of ``runs/signoff.csv``.

Own checks on the grade's routed netlist and its hand-off views in
``build/exi_1g/handoff/``::

  PASS scan shift: 16 chains of 903 to 904 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS slvt share: 3544 of 74379 cells SLVT (4.8%), limit 28%
  PASS utilization: 53.2% (cells 11400, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.2 points since
  PASS clock tree: skew 39 ps, mean insertion 368 ps at SS
  PASS hold buffers from the flow: 1573, at most 2500
  PASS hold buffers from the eco: 261, at most 500
  PASS bump map: VDD 28 bumps, VSS 30 bumps, ...
  PASS pin order: 616 signal pins, the four north buses in their field layout, ...
  PASS corner views: every clock-to-output arc is faster in the fast view
  core_clk to lkrsp_valid: 553.9 ps slow, 322.5 ps fast (least load)

The worst setup and hold path of each mode at each corner, from this run's
sign-off of ``signoff/exi_1g.toml``:

.. include:: release_3_1_paths.rst

Releases 2.0 and 2.1 are unchanged
----------------------------------

Every file that release 2.0's build and release 2.1's ECO read, as they stand
at tag v2.1 (125 files: ``design.json``, ``rtl/``, ``tb/``, ``models/``,
``constraints/``, ``flow/``, ``scripts/``, ``tools/``, ``eco/``, ``tests/``,
the five sign-off configurations of releases 2.x and ``signoff/pending``), was
compared with the release's commit::

  $ git diff --stat v2.1 c2952e7 -- <those 125 files>
   eco/eco.mk              |  16 +++++
   eco/long_walks/tb.patch | 143 ++++++++++++++++++++++++++++++-----
   signoff/pending         |   1 +
   tb/exi_tb_tests.svh     | 176 +++++++++++++++++++++++++++++++++++++++++++++---
   tools/README.rst        |  16 +++++

``eco/eco.mk`` and ``tb.patch`` carry the saturation test of release 3.0,
``signoff/pending`` gains the grade's overflow row, which names only
``exi_1g`` and ``exi_1g_mbist``, ``tools/README.rst`` is documentation, and
``tb/exi_tb_tests.svh`` is the bench's new idle-wheel check (next section),
which releases 2.0 and 2.1 pass. Release 2.0's and 2.1's routed DEFs are byte
for byte those of tag v2.1 and release 3.0::

  59ffc370cfc4675a52de22b5b0a8ae3740410be3121ce44f5762f940b9d68881  exi/flow/results/asap7/exi/base/6_final.def
  e8cd2b681acabad36f2a9151ace9498007ad6d18dba6b3cd9534eab3bf824524  exi/flow/results/asap7/exi/eco1/6_final.def

Own checks on release 2.0's routed netlist give release 2.1's and 3.0's
figures (16 chains of 901 to 902 flops, four-state RTL and netlist with 4,003
checks, SLVT 4.0%, utilization 53.2%, skew 46 ps and insertion 399 ps, 1,654
and 393 hold buffers), as do those on the ECO's (903 to 904 flops, SLVT 4.0%,
53.3%, 45 ps and 400 ps, 1,654 and 396 hold buffers, pin order, bump map,
corner views with ``core_clk`` to ``lkrsp_valid`` at 568.3 ps slow and 328.1
ps fast). Release 2.1's hand-off views are in ``build/exi/handoff/``.

The bench against release 3.0
-----------------------------

``git diff v3.0 c2952e7 -- tb`` changes one file, ``tb/exi_tb_tests.svh``
(168 lines added, 8 removed, commits d8ffa97 and 462bcd5). The reference
model, the bench top and packages and the scan and four-state benches are as
they were, and the lock check compared them in every run. In summary:

- ``wheel_read`` reads WHEEL_TIME and takes the core cycles at which the
  register request rose and its acknowledge was seen.
- ``check_wheel_steps`` bounds an idle wheel's steps between two reads by
  floor((r2 - a1) / P) - 1 and ceil((a2 - r1) / P) + 1, with no other margin;
  ``wheel_progress`` uses it in place of the fixed window of 2 below and 4
  above.
- ``wait_wheel_drained`` waits before each idle-wheel check until the wheel
  is within one tick of the model's bound, and fails after (ticks behind + 1)
  x 512 cycles.
- ``tick_backlog``, in races_timer after the longest timeout's insert, builds
  a backlog of at least 20 ticks at a period of 16 with 48 nodes due behind a
  held and stalled notice port, then checks one expired notice for each node
  and that no tick was lost.
- races_timer and random call the drain wait before their idle-wheel checks
  and before the period write of 100.

The record Testbench runs, section Idle-wheel check, gives the derivation, the
ranges at both clocks and the runs that saw the check fail on bad designs.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines / branches
     - Mutants, all / control
     - Survivors
   * - ``exi``
     - 98.9% / 98.3%
     - 26 of 30 (one more equivalent) / 20 of 20
     - register port fields taken outside the idle state
       (``exi_reg_block.sv`` line 156), queue 2's read enable held high, bit
       6 of lane 1's one-shot unlink tag held high, bit 9 of lane 3's due
       compare constant inverted
   * - ``exi_eco1``
     - 98.9% / 98.3%
     - 26 of 30 (one more equivalent) / 20 of 20
     - the same four (port fields at line 158 of the patched copy)
   * - ``exi_1g``
     - 98.9% / 98.3%
     - 27 of 30 (one more equivalent) / 20 of 20
     - the same as ``exi_eco1`` less the unlink tag, which the grade's bench
       catches

These are the survivors of the earlier runs, whose reasons the record
Testbench runs, section Mutants, gives; no new survivor appeared.

Open
----

- Global-route overflow stays listed in ``signoff/pending``: 8 gcell edges in
  releases 2.x and 18 in the grade, each by one track with a clean detailed
  route (records Global-route overflow after repair and Keep-out at the column's
  north end).
- The random run fails at other seeds than the sign-off's in both simulators
  because the locked reference model takes a one-shot consumption as
  happening at its response; the design does what the interface
  specification now states (record Testbench runs, section Random seeds).
- Later commits up to the tag change only records, the README and the
  interface specification's text, which no build step reads but the pin
  order check's port tables, which they leave as they were.
