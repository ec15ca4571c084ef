Power grid sized from the queue macros' current (grid-1)
=========================================================

Run ``final`` failed the static IR check with 3.32% on VDD and 2.87% on VSS,
worst at ``u_ingress.u_queue1.u_ram``. Its voltage file showed that the drop
was local: the average drop was 1.5 mV, the cells beside the queue macros sat
at 9 mV, and the four queue macros at 18 to 23 mV. The power run gives each
queue macro 5.4 mW (its two ports clocked every cycle in the Liberty view plus
the specification's 1 mW), 7.8 mA on 102 um2, more than twenty times the
current density of a node bank. The solver feeds each of the macro's 12 M4 pin
strips at the macro's centre, and on a 6 um macro the 5.4 um M5 pitch left one
strap of each net with two V4 cuts a strip. The largest currents of the whole
net ran through those cuts and the M5 to M6 vias above them. Separately, the
bumps started 25 and 50 um from the die's south-west corner, so no VDD bump
stood above y = 183 um.

Cause and fix
-------------

* Bumps: both rails on one 25 um grid centred on the die, VDD and VSS
  alternating, 50 um pitch per rail with even margins (VDD 7 x 4, VSS 6 x 5).
  Alone, on the old grid, this took the drop only from 3.32% to 3.19%,
  because the macros' own connections dominated.
* Queue macros: their own grid, M5 straps of 0.408 um on 1.2 um and M7 straps
  of 0.544 um on 2 um, joined to M4, M6 and M8, with a halo of 0.2 um so that
  the rows beside them keep their vias up (with a 2 um halo, pdngen removed
  the M2 to M5 vias of the row above each macro). V4 cuts of VDD over queue 1
  went from 22 to 385, V5 from 6 to 105, V6 from none to 252.
* M8 and M9: 1.8 um straps on a 6 um pitch instead of 1.6 um on 8 um; they
  carry no signals.

The strap sizes are derived in the specification, section "Power". The grid
variants were compared by the solver that sign-off uses, run on the routed
database of ``final`` with the grid generated again and the power of its
sign-off run, before the flow was run: M5 straps alone over the queue macros
gave 1.71% / 2.01%, with the M8 and M9 change 1.30% / 1.64%, with the queue
macros' M7 straps 0.81% / 1.28%.

Results
-------

The layout was rebuilt with the new grid (``make final``, flow at commit
e799cd7) and run through sign-off's parasitics, slack, power, IR and
electrical checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - final
     - grid-1
   * - IR drop VDD / VSS
     - 3.32% / 2.87%
     - 0.79% / 1.27%
   * - IR drop VDD / VSS, full MBIST activity
     - 3.31% / 2.86%
     - 0.78% / 1.27%
   * - worst instance VDD / VSS
     - u_queue1 / u_queue1
     - u_queue1 / u_queue2
   * - power (functional workload)
     - 113.6 mW
     - 113.3 mW (macros 94.7 mW)
   * - setup slack, SS, func and mbist / shift
     - +131 / +683 ps
     - +137 / +674 ps
   * - hold slack, FF, before the hold ECO
     - not run
     - +3.6 ps (shift), +5.8 ps (func)
   * - global-route overflow after repair
     - 38 gcell edges
     - 10 gcell edges (13 before repair)

::

  PASS  slack        54 of 54 items passed, 648 s
  PASS  power        4 of 4 items passed, 663 s
  FAIL  ir           2 of 3 items passed, 1001 s
        fail pending/*: nothing fails under the pending row exi:ir: remove the row
        note: static, with ideal supplies: VDD at the 648 points of power.sources; VSS at the 720 points of power.sources
  OPEN  electrical   18 of 19 items passed, 641 s
        fail port_buffers: 2 ports meet logic with no buffer or pad between: cmd_data[222], cmd_data[225]

The MBIST variant (``signoff/exi_mbist.toml --only power,ir``) passed as well,
at 113.1 mW. The ``exi:ir`` and ``exi_mbist:ir`` pending rows were removed. The electrical item is the port
buffering, fixed separately. The IR figures rest on abstract, typical-only
SRAM models and are estimates.

.. image:: grid_1.png
   :width: 900
