Layout at RTL freeze and its full sign-off
==========================================

The layout of route-3 and its full sign-off run (commit 17ee9b8) had been made
from a synthesis netlist older than the RTL: equivalence with the synthesized
netlist failed on 7,848 registers, the RTL check on 7,122, and the gate-level
hotkey, races and random runs failed on behaviour that the RTL had since
fixed. The IR check read 8.6% because the configuration named no power
sources and the grid was fed over its M8 pin shapes alone.

Run ``final`` rebuilt everything from a clean checkout of the frozen RTL
(commit ca29b80 for the RTL, the flow of commit 17ee9b8): ``make synth final``,
``signoff run --only parasitics``, ``make eco`` with those parasitics, then
``signoff run signoff/exi.toml --record``. The configuration now takes the
bump pads of ``flow/power_sources.toml`` as sources and allows the 16 scan
lockup latches and the unread ``scan_mode`` pin.

.. image:: final.png
   :width: 900

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 with hold ECO
     - final
   * - setup slack, SS, func and mbist
     - +158 ps
     - +131 ps
   * - setup slack, SS, shift
     - met
     - +683 ps
   * - hold slack, worst corner (FF)
     - +15.6 ps
     - +17.7 ps
   * - clock skew / mean latency (sign-off)
     - not recorded
     - 49 ps / 460 ps
   * - global-route overflow after repair
     - 12 gcells
     - 38 gcell edges
   * - detailed-route violations
     - 0
     - 0
   * - hold buffers of the ECO
     - 3,514
     - 3,149
   * - placed cells, cell area, utilization
     - 93,476 cells
     - 92,079 cells, 12,801 um2, 55.0%
   * - SLVT share
     - not measured
     - 1.9% (own check)
   * - power in func (workload run)
     - 114.3 mW
     - 113.6 mW
   * - IR drop VDD / VSS
     - 8.6% / 8.2% (no sources)
     - 3.32% / 2.87%

Sign-off report
---------------

::

  PASS  slack        54 of 54 items passed
  PASS  clocks       24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.321 % (at most 2), 23.2 mV at u_ingress.u_queue1.u_ram (82.15, 191.904)
        fail drop/VSS: 2.8651 % (at most 2), 20.1 mV at u_ingress.u_queue1.u_ram (82.15, 191.136)
  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 2 ports meet logic with no buffer or pad between: cmd_data[222], cmd_data[225]
  SIGNOFF FAIL exi (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, electrical, record; open: ir

gatesim, equiv, rtl, structure and record failed only on their old pending
rows ("nothing fails under the pending row"): every item under them passed,
and the rows were removed after the run, so the same layout now reads OPEN
on ``electrical`` and ``ir``.

Diagnosis and next steps
------------------------

* Two bits of the command port's timeout field feed an AO22 cell of the new
  netlist directly, while the flow's port buffering gave every other input
  its buffer. Why these two were passed over was not found in this run. An ECO
  stage that buffers unbuffered inputs on the routed database is the fix; it
  was not run.
* The worst drop sits at the queue macros, which stand in the north strip on
  top of lane 0's macros, far from the nearest pad centres along the strip.
  The M5/M6 straps over the north strip and the pads' position relative to
  the strip are where to look; the grid was not changed in this run.
* The IR check at full MBIST activity (``signoff/exi_mbist.toml --only
  power,ir``) on this layout read 3.31% on VDD and 2.86% on VSS at the same
  queue macro. The macros' power is a fixed figure in both modes, so the
  variant differs from the functional run only in cell activity.
* Clock latency is 460 ps against the plan's 300 ps. Hold repair after the
  tree and the ECO's 3,149 buffers (mostly scan paths in ``shift``) show that
  the plan's aim of few hold buffers (design review DR-11) is not met.
