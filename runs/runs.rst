Runs
====

Every run that decided something, in order. WNS and TNS are setup slack of
``core_clk``, hold the worst hold slack, both from sign-off where it ran and
from the flow's own estimate otherwise (marked est.). Overflow counts global
routing gcells over capacity after repair, DRC the detailed router's
violations. Area is the placed design with macros, or the cell area where
marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area
     - Record
   * - first synthesis
     - synthesis
     - +3 est.
     - 0 est.
     -
     -
     -
     - 8,998 um2 of cells
     - first_synthesis
   * - cts-1
     - clock tree
     - +2 est.
     - 0 est.
     - -29.7 est., 16,467 hold buffers
     -
     -
     -
     - clock_tree
   * - cts-2
     - clock tree
     - -22 est.
     - -1,397 est.
     - +9.6 est., 4,614 hold buffers
     -
     -
     -
     - clock_tree
   * - cts-3
     - clock tree
     - +2 est.
     - 0 est.
     - +10.0 est., 6,091 hold buffers
     -
     -
     -
     - clock_tree
   * - route-1 (cts-4)
     - GDS, sign-off slack and electrical
     - +151
     - 0
     - -214 (shift), -4 (func, FF)
     - 18
     - 10
     - 41,611 um2, 55%
     - route_1
   * - route-2
     - GDS
     -
     -
     -
     - 32 before repair
     - 2
     -
     - route_1
   * - route-3
     - GDS, sign-off slack, electrical and routing
     - +155
     - 0
     - -20 (shift, FF)
     - 12
     - 0
     - 41,995 um2, 55%
     - route_3
   * - route-3 with the hold ECO
     - GDS, full sign-off (FAIL)
     - +158
     - 0
     - +15.6
     - 
     - 0
     - 13,232 um2 of cells, 75,848 um2 core
     - route_3
   * - final (RTL freeze, hold ECO)
     - GDS, full sign-off
     - +131
     - 0
     - +17.7 (FF)
     - 38
     - 0
     - 75,848 um2 core, 55.0%
     - final
   * - grid-1 (power grid, no hold ECO)
     - GDS, sign-off slack, power, IR, electrical
     - +137
     - 0
     - +3.6 (shift, FF)
     - 10
     - 0
     - 75,848 um2 core
     - grid_1
   * - congestion-1 (density 0.40)
     - global route
     -
     -
     -
     - 11
     -
     -
     - congestion
   * - congestion-2 (density 0.35)
     - global route
     -
     -
     -
     - 11
     -
     -
     - congestion
   * - congestion-3 (queue channel)
     - global route
     -
     -
     -
     - 41
     -
     -
     - congestion
   * - congestion-4 (M5 on 10.8 um)
     - global route
     -
     -
     -
     - 18
     -
     -
     - congestion
   * - congestion-5 (lookup pins 60%)
     - global route
     -
     -
     -
     - 10
     -
     -
     - congestion
   * - clock rework, margin 0 (tolerance, SRAM delay)
     - GDS, sign-off slack
     - +111
     - 0
     - +17.6 (FF), 1,750 hold buffers
     -
     - 0
     -
     - clock_tree, hold_classes
   * - clock rework, margin 120 (kept)
     - GDS, hold ECO
     - +166 est.
     - 0 est.
     - +18.0 est. (FF), 1,945 hold buffers
     -
     - 0
     - 74,603 cells, 11,559 um2
     - clock_tree, hold_classes
   * - congestion-6 (queue macros 14 um up, kept)
     - global route
     -
     -
     -
     - 7
     -
     -
     - congestion
   * - release-1 (make signoff, clean checkout)
     - GDS, full sign-off PASS, MBIST variant, own checks, hand-off
     - +190
     - 0
     - +17.6 (FF), 2,617 hold buffers
     - 7
     - 0
     - 75,848 um2 core, 53.2%, 76,025 cells
     - release_1
   * - release-2 (RVT input port buffers; make signoff, clean checkout)
     - GDS, full sign-off PASS, MBIST variant, own checks, hand-off
     - +190
     - 0
     - +17.5 (FF), 2,047 hold buffers
     - 8
     - 0
     - 75,848 um2 core, 53.2%, 75,854 cells
     - release_2, hold_classes
   * - eco-long-walks (long-walk count as an ECO on release 2.0; working build)
     - ECO stage, GDS, full sign-off PASS of exi_eco1 and its MBIST variant,
       own checks on the ECO netlist
     - +159
     - 0
     - +14.1 (FF), 2,050 hold buffers
     - 8 (release 2.0's; the ECO's route adds none)
     - 0
     - 75,848 um2 core, 53.3%, 76,107 cells (416 added, 163 removed)
     - eco_long_walks
   * - release-2.1 (make signoff, clean checkout: release 2.0 and the ECO)
     - GDS, full sign-off PASS of exi, exi_mbist, exi_eco1 and
       exi_eco1_mbist, own checks on both netlists, hand-off from the ECO
     - +159
     - 0
     - +14.1 (FF), 2,050 hold buffers
     - 8
     - 0
     - 75,848 um2 core, 53.3%, 76,107 cells
     - release_2_1, eco_long_walks
   * - grade-synth-1, grade-synth-2 (1.0 GHz grade; the second bounds the long-walk loop)
     - synthesis
     - +3 est.
     - 0 est.
     -
     -
     -
     - 62,000 and 62,044 cells, 10,207 um2 as scan netlist
     - grade_closure
   * - grade-place-1 to grade-place-3 (1.0 GHz grade; setup repair at placement, scan_en budget)
     - placement
     - -188.7, -50.4, +63.1 est.
     - -148.0, -27.1, 0 ns est.
     -
     -
     -
     - 52.6%
     - grade_closure
   * - compare-60 (kept), bands-50 (dropped), grade-route-1
     - global route
     - +71.1, +61.3, +51.6 est.
     - 0 est.
     - +28.4, +25.1, +26.8 est. (macro inputs)
     - 13, 12, 11
     -
     -
     - grade_closure
   * - grade-final-1, grade-final-2 (1.0 GHz grade, before the hold ECO)
     - GDS
     - +65.1, +69.8 est.
     - 0 est.
     - +3.9, +7.9 est.
     - 13, 21
     - 0
     -
     - grade_closure
   * - grade-signoff-1 (1.0 GHz grade, working build: hold ECO, sign-off of exi_1g and exi_1g_mbist, own checks, hand-off)
     - GDS, full sign-off (bench, gate-level runs, coverage and mutants open), own checks, hand-off
     - +71.4
     - 0
     - +17.8 (FF), 2,341 hold buffers
     - 21
     - 0
     - 75,848 um2 core, 53.2%, 74,695 cells
     - grade_signoff_1
   * - release-3.0 (make signoff, clean checkout: releases 2.0, 2.1 and the 1.0 GHz grade)
     - GDS, full sign-off PASS of exi, exi_mbist, exi_eco1 and exi_eco1_mbist,
       OPEN of exi_1g and exi_1g_mbist (bench, gate-level runs, coverage,
       mutants), own checks on three netlists, hand-off of 2.1 and the grade
     - +71.4
     - 0
     - +17.8 (FF), 2,341 hold buffers
     - 21
     - 0
     - 75,848 um2 core, 53.2%, 74,695 cells
     - release_3, grade_signoff_1
   * - grade-final-3 (1.0 GHz grade of tag v3.0 rebuilt in the working build, before the hold ECO)
     - GDS
     - +69.8 est.
     - 0 est.
     - +7.9 est.
     - 21
     - 0
     - 52.6% placed
     - grade_keepout
   * - keepout-1 (soft keep-out at the central column's north end, kept)
     - GDS
     - +87.4 est. (+76.9 at global route)
     - 0 est.
     - +14.2 est.
     - 18
     - 0
     - 52.6% placed
     - grade_keepout
   * - grade-leakage-1 (leakage by group of grade-final-3's routed netlist at TT)
     - report
     -
     -
     -
     -
     -
     - 2.28 mW leakage, 2.19 mW of it in the macros
     - grade_leakage
   * - grade-signoff-2 (1.0 GHz grade with the keep-out and the new idle-wheel check, working build: hold ECO, full sign-off of exi_1g)
     - GDS, full sign-off: every check passes, the four stale pending rows fail (removed after the run)
     - +107.0
     - 0
     - +18.0 (FF)
     - 18
     - 0
     - 75,848 um2 core, 53.2%, 74,379 cells
     - grade_signoff_2
   * - random-seeds-1 (random at seeds 1 to 40 and both clock rates on release 2.0's RTL, in both simulators, outside sign-off)
     - simulation
     -
     -
     -
     -
     -
     - 54 and 48 of 80 pass; 80 and 80 with a model copy that follows the design
     - bench
   * - release-3.1 (make signoff, clean checkout of c2952e7: releases 2.0, 2.1 and the 1.0 GHz grade; then --release of exi_1g)
     - GDS, full sign-off PASS of exi, exi_mbist, exi_eco1, exi_eco1_mbist,
       exi_1g and exi_1g_mbist, release run PASS of exi_1g, own checks on
       three netlists, hand-off of 2.1 and the grade
     - +107.0
     - 0
     - +18.0 (FF), 1,834 hold buffers
     - 18
     - 0
     - 75,848 um2 core, 53.2%, 74,379 cells
     - release_3_1, grade_signoff_2
   * - bench-traces-1 (the twelve bench runs of release 2.0 and of release 2.1's copy at 1.25 ns with +trace_draws, in both simulators, outside sign-off)
     - simulation
     -
     -
     -
     -
     -
     - stimulus identical in 4 of 24 runs
     - bench
   * - bench-traces-2 (the same, with the draws for a call's arguments ordered and the shuffles from the bench's generator)
     - simulation
     -
     -
     -
     -
     -
     - stimulus identical in 24 of 24 runs
     - bench
   * - consume-probe-1 (make consume-probe: the bench with a probe of claims, unlinks and frees, the twelve runs, random at seeds 1 to 40 and seven directed hold-back cases, 800 MHz, outside sign-off)
     - simulation
     -
     -
     -
     -
     -
     - at most 206 / 207 / 510 cycles from a match to the count's mark, the chain's unlink and the free; an unlink held back 38,337 cycles by consumptions in lower walk contexts
     - bench
   * - random-seeds-2 (make random-seeds at commit efc6e95: random at seeds 1 to 40, both clocks, both simulators, releases 2.0 and 2.1 and the grade, with the new reference model)
     - simulation
     -
     -
     -
     -
     -
     - 480 of 480 pass; the same stimulus in both simulators at 240 of 240 seeds
     - bench
   * - mutants-model-1 (lock, design, bench, coverage and mutants of exi, exi_eco1 and exi_1g at commit bd4407f: the new reference model, random at seeds 1 to 32)
     - simulation
     -
     -
     -
     -
     -
     - coverage 98.9% / 98.3% in all three; mutants 27, 27 and 26 of 30, 20 of 20 in control
     - bench
   * - mutants-model-2 (the same at commit 2b2bf2a: the races run's idle-block depth case and consuming stream)
     - simulation
     -
     -
     -
     -
     -
     - coverage 98.9% / 98.3% in all three; mutants 27 of 30 in each, 20 of 20 in control; the lane 1 unlink-tag mutant caught
     - bench
   * - random-seeds-3 (make random-seeds on the bench with the races run's directed cases)
     - simulation
     -
     -
     -
     -
     -
     - 480 of 480 pass; the same stimulus in both simulators at 240 of 240 seeds
     - bench
   * - bench-traces-5 (make bench-traces on the bench as committed with the races run's directed cases and random at seeds 1 to 32 in two runs, 1.25 ns)
     - simulation
     -
     -
     -
     -
     -
     - stimulus identical in 24 of 24 runs
     - bench
   * - random-seeds-4 (make random-seeds JOBS=4 in a clean checkout of 54a68ca, the bench of release 3.2)
     - simulation
     -
     -
     -
     -
     -
     - 480 of 480 pass; the same stimulus in both simulators at 240 of 240 seeds
     - release_3_2
   * - release-3.2-1 (make signoff, clean checkout of 54a68ca; stopped after the sign-off of exi)
     - GDS of releases 2.0 and the grade, hold ECO and full sign-off of exi: FAIL in record only
     - +190.0
     - 0
     - +17.5 (FF)
     - 8
     - 0
     - the sign-off record held release 3.1's bench figures (peak reorder 28 for 32, refreshes 34 for 35, five new figures)
     - release_3_2
   * - release-3.2 (make signoff, clean checkout of 4474946: releases 2.0, 2.1 and the 1.0 GHz grade; --release of exi_1g in a second clean checkout on the same layout)
     - GDS, full sign-off PASS of exi, exi_mbist, exi_eco1, exi_eco1_mbist,
       exi_1g and exi_1g_mbist, release run PASS of exi_1g, own checks on
       three netlists, hand-off of 2.1 and the grade
     - +107.0
     - 0
     - +18.0 (FF), 1,834 hold buffers
     - 18
     - 0
     - 75,848 um2 core, 53.2%, 74,379 cells; DEFs byte for byte those of v3.1
     - release_3_2
   * - window-800-1 (800 MHz layout of the RTL with the queue slot pool and 64-place reorder buffer, working build, 4 threads, no keep-out; the build's logs were lost with the machine)
     - GDS, before the hold ECO
     - +164.8 est.
     - 0 est.
     - -5 est. (FF)
     - 104
     - 0
     - 54.1% at the floorplan check; the north strip's cells spread into the gap above the upper tier
     - release_3_3
   * - window-800-2 (the same with the grade's soft keep-out at the central column's north end, working build, 4 threads; logs lost with the machine)
     - GDS, sign-off's slack check only, before the hold ECO
     - +197.6
     - 0
     - +3.7
     - 38
     - 0
     - keep-out kept (commit fac128d)
     - release_3_3
   * - window-1g-1 (the 1.0 GHz grade of the same RTL, working build, 4 threads; logs lost with the machine)
     - GDS, sign-off's slack and electrical checks only, before the hold ECO
     - +85.6
     - 0
     - +14.0
     - 29
     - 0
     - 
     - release_3_3
   * - bench-mixes-1 (the bench of f6827f7 on the RTL of 79ef918, workload and races, the simulator, seed 1)
     - simulation
     -
     -
     -
     -
     -
     - workload 999, 974 and 859 lookups per 1,000 cycles (uniform, geometric, bimodal) and the row-full case's delete and refresh answered stale: both runs fail, as they must
     - bench
   * - bench-mixes-2 (the same bench on the RTL of 8a439f0, the twelve runs)
     - simulation
     -
     -
     -
     -
     -
     - 12 of 12 pass; workload 1,000, 1,000 and 999, peak 64 outstanding
     - bench
   * - bench-ready-mutant-1 (the workload on a scratch ingress whose ready falls at 17 free queue slots)
     - simulation
     -
     -
     -
     -
     -
     - fails the new ready check, as it must
     - bench
   * - release-3.3-1 (make signoff in the working checkout at 681dfa0 with build/ empty, --record; stopped in exi_mbist)
     - GDS of both layouts, hold ECO and full sign-off of exi: PASS
     - +197.6
     - 0
     - +17.5 (FF)
     - 39
     - 0
     - stopped because CI's grade bench failed random at seed 17 (+seeds=16) on the reference model's refresh race, fixed in 562afce
     - release_3_3
   * - random-seeds-5 (make random-seeds at seeds 1 to 40 with the model of 562afce, rtl/ and the grade's copy, JOBS=6)
     - simulation
     -
     -
     -
     -
     -
     - 320 of 320 pass; the same stimulus in both simulators at 160 of 160 seeds
     - release_3_3
   * - workload-seeds-1 (the workload at seeds 2, 3 and 4 on the RTL and bench of 499ef80, the simulator)
     - simulation
     -
     -
     -
     -
     -
     - 3 of 3 pass; bimodal 1,000, 998 and 999, geometric 1,000, uniform 1,000; peak 54 to 64 outstanding
     - release_3_3
   * - release-3.3 (make signoff SIGNOFF_FLAGS=--record, clean checkout of 499ef80: the 800 MHz layout and the 1.0 GHz grade from rtl/; --release of exi_1g in a second clean checkout on the same layout)
     - GDS of both, full sign-off PASS of exi, exi_mbist, exi_1g and exi_1g_mbist, release run PASS of exi_1g, own checks and hand-off of both
     - +197.6 (exi), +19.9 (exi_1g)
     - 0
     - +17.5 and +17.6 (FF); 2,137 and 1,973 hold buffers
     - 39 and 29
     - 0
     - 75,848 um2 core, 54.9% in both, 83,089 and 83,048 cells
     - release_3_3
