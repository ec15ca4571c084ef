Sign-off of the 1.0 GHz grade on the working build
===================================================

Run grade-signoff-1 signed off the routed database of run grade-final-2
(record "Closure of the 1.0 GHz grade") in the working build, at commit
4b13213's sources: sign-off's parasitics, the hold ECO on them
(``make grade-eco``), then ``signoff run signoff/exi_1g.toml --record`` and
``signoff run signoff/exi_1g_mbist.toml --record``, side by side at 4
threads each, the own checks (``make grade-checks``), the worst paths and the
hand-off views (``make grade-handoff``). It is not the release run: release
3.0's ``make signoff`` from a clean checkout has not run yet.

.. image:: grade_final.png
   :alt: routed layout of the 1.0 GHz grade

Verdict
-------

Both runs end in SIGNOFF FAIL at the time they ran, on the bench, the
gate-level runs, coverage and mutants. All four failures have one cause, the
locked bench's idle-wheel check in the runs ``races_timer`` and ``random``
(record "Closure of the 1.0 GHz grade", section on the bench). Coverage and
mutants need every bench run to pass, so they report an error and measure
nothing::

  OPEN  bench        14 of 16 items passed, 1456 s
  FAIL  gatesim      20 of 24 items passed, 2857 s
  ERROR coverage     1 of 2 items passed, 1458 s
          error run: run test=races_timer of exi_tb does not pass: BENCH FAIL: 1 errors, ...
  ERROR mutants      0 of 1 items passed, 1910 s
  SIGNOFF FAIL exi_1g (not signed off): 24 passed; failed: coverage, mutants, gatesim; open: bench; ...

The gate-level failures are the same two runs, at the same cycle and with the
same wheel times as on RTL. The four items are now rows of
``signoff/pending``, so the next run of either configuration ends in
SIGNOFF OPEN, not PASS. The grade's RTL is release 2.1's patched copy, file
for file (``diff -r`` of the two copies is empty), so its coverage and
mutants are those of ``exi_eco1``: 98.9% of lines and 98.3% of branches, and
26 of 30 and 20 of 20 mutants caught (run mutants-c). Every other check
passes in both runs: lock, design, size, structure, placement, grid,
equivalence, LVS, crossings, RTL, power, parasitics, electrical, slack,
corners, IR, macros, routing, DRC, clocks, sdc, constrained and exceptions.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``exi_1g``
     - ``exi_1g_mbist``
   * - setup at SS, func / mbist / shift
     - +71.4 / +71.4 / +749.0 ps
     - the same
   * - hold at FF / SS
     - +17.8 / +47.2 ps
     - the same
   * - power (workload at TT)
     - 141.7 mW (``workload``), 117.8 mW of it in the macros
     - 141.4 mW (``mbist``)
   * - static IR drop, VDD / VSS
     - 1.22% / 1.33% (8.51 / 9.34 mV, at the queue macros)
     - 1.21% / 1.33%
   * - north port registers from the mean clock arrival at SS
     - 10.2 ps (window 50 ps), 561 registers
     - the same
   * - clock skew of the timed paths at SS
     - 51.3 ps
     - the same
   * - cells at synthesis / placed
     - 62,027 / 74,695
     - the same
   * - utilization
     - 53.2%
     - the same

The specification's estimate of power and IR (1.25 times release 2.1's
switching, with the leakage of the faster cells) was 142.1 mW and 1.23% /
1.39%. The worst setup path is a north input, ``lkrsp_ready`` into the
reorder window's ``used`` bits, at +71.4 ps of its 485 ps budget::

  0.4750    0.8921 ^ input external delay
  0.0012    0.8933 ^ lkrsp_ready (in)
  0.0388    0.9321 ^ input619/Y (BUFx2_ASAP7_75t_R)
  ...
  0.0000    1.2217 v u_ingress.used[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
            0.0714   slack (MET)

.. list-table:: Worst paths, from sign-off's reports of ``exi_1g``
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack
     - Startpoint
     - Endpoint
   * - func, mbist
     - SS
     - setup
     - +71.4 ps
     - ``lkrsp_ready``
     - ``u_ingress.used[5]``
   * - func, mbist, shift
     - SS
     - hold
     - +47.2 ps
     - ``u_regs.long_walks[11]``
     - ``u_regs.long_walks[13]``
   * - func, mbist
     - FF
     - setup
     - +254.6 ps
     - ``lkrsp_ready``
     - ``u_ingress.used[5]``
   * - func, mbist, shift
     - FF
     - hold
     - +17.8 ps
     - ``u_lane2.u_walker.data_ctx_q[1]``
     - ``u_lane2.u_walker.read_ctx_q[0]``
   * - shift
     - SS
     - setup
     - +749.0 ps
     - ``core_rst_n``
     - ``u_regs.u_core_reset_sync.stage[0]``
   * - shift
     - FF
     - setup
     - +946.2 ps
     - ``core_rst_n``
     - ``u_regs.u_core_reset_sync.stage[0]``

The hold ECO on sign-off's parasitics found 18 endpoints in shift and added
384 hold buffers, within its budget of 500.

Own checks
----------

``make grade-checks`` on the routed netlist, with the grade's targets::

  PASS scan shift: 16 chains of 903 to 904 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, ... no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, ... no unknown control output
  PASS slvt share: 4048 of 74695 cells SLVT (5.4%), limit 28%
  PASS utilization: 53.2% (cells 11401, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.2 points since
  SS core_clk 14393 registers: insertion 391 to 430 ps, mean 409 ps, skew 39 ps
  SS macros      17 clock pins: 63 to 100 ps ahead of the mean register arrival
  PASS clock tree: skew 39 ps, mean insertion 409 ps at SS
  PASS hold buffers from the flow: 1957, at most 2500
  PASS hold buffers from the eco: 384, at most 500

The floorplan and scan check passed on the placed design of the same run::

  pass utilization: die 325.890 x 232.740 um, cells and macros 52.6% of the core (start 52%)
  pass pins: 116 west, north strip or tier gap, 284 north, east half, 216 north, west half
  pass scan chains: 16 chains of 903 to 904 flops, 14458 of 14458 scan flops
  floorplan check: all rules pass
 ``make grade-handoff`` wrote the views to ``build/exi_1g/handoff`` with the
grade's func and mbist constraints. The pin order and bump map there equal
the committed ones, each constraint file reads alone, and every
clock-to-output arc is faster in the fast view::

  PASS pin order: 616 signal pins, the four north buses in their field layout, ...
  PASS bump map: VDD 28 bumps, VSS 30 bumps, ...
  core_clk to lkrsp_valid: 581.8 ps slow, 340.2 ps fast (least load)
 The skew target of the
specification (under 50 ps) is the own check's register skew, 39 ps;
sign-off's 51.3 ps is the worst skew of a timed path, macros included.
