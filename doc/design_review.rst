Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was fixed before the specification was written. Entries DR-1 to
DR-21 come from the first review, SR-1 to SR-5 from a second review of the
lock, timer and hash rules, and PM-1 to PM-3 from the protocol models (see
the Pimpernel-EXI protocol models document, section "Counterexamples"). The
last column names the testbench run (workload, latency, hotkey, races,
limits, hash, resets, mbist), the protocol model run or the project's own
script that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Entry
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A lookup holding the lock of head H matches a one-shot node and hands
       the lock and the unlink to the engine, while the engine already waits
       for H with an insert of the same key. Neither moves, the reorder
       window fills and ``lkreq_ready`` stays low. A notice output held not
       ready, or an insert waiting for the timer, gives the same hang.
     - serious
     - No lock handover: one-shot nodes are consumed through claim
       registers. An engine job waits for its grant in the holding register
       and enters the engine only with its grant, notice entry, timer request
       entry and (for an insert) free node. Timer micro-jobs need no lock.
     - protocol models lock_claims and lock_retry; races (one-shot match
       against an insert, a delete and an expiry on one head)
   * - DR-2
     - With exclusive lookup locks one key gets one lookup in 8 cycles. Its
       waiting lookups fill the lane's contexts and the in-order response
       window stalls the whole block (125 lookups per kcycle on one key).
     - serious
     - Lookups lock shared and engine jobs exclusive, a waiting writer
       blocks new readers, a refused lookup waits in the lock-wait list
       without a context, and one-shot consumption uses claim registers.
     - workload; hotkey
   * - DR-3
     - ``bist_mode`` rising with traffic in flight lets the collars take
       macros in the middle of an unlink, and falling without a reset leaves
       March backgrounds in the tables (lost expectations or false valid
       ways).
     - serious
     - ``bist_mode`` is static and changes only while the core is in reset,
       so entry and exit both pass through reset and initialization.
     - mbist (entry and exit through core reset, traffic before and after);
       crossing check with ``bist_mode`` declared static
   * - DR-4
     - Initialization wrote only master rows and wheel slots. From all-ones
       memory the second and third inserts get the same node.
     - serious
     - Initialization also writes every node free and threads it onto its
       lane's free list, within the same 256 cycles.
     - resets (random start state); limits (a lane filled right after
       reset)
   * - DR-5
     - Two engines linking nodes into one slot read the same slot head, or
       the sweep follows a head whose node has not been written yet.
     - serious
     - The timer sequencer makes every timer-list edit, one at a time. A
       link swaps the slot head, and the next edit or sweep step waits until
       the engines have written both link fields.
     - protocol models lock_wheel and lock_lanes (two lanes share a slot);
       races (two lanes insert into one slot, timeout 1 just before a tick)
   * - DR-6
     - The sweep decided an expiry on an unlocked read. A node read as due
       can be consumed, deleted or refreshed before the expiry is applied,
       which gives two terminal events for one handle or a broken chain.
     - serious
     - The sweep only proposes. The engine expires a node only if, under
       the lock, it is still live, due and unclaimed, and only the engine
       sends the expired notice.
     - races (consumption, delete and refresh against an expiry in one
       tick); protocol models (one terminal event per handle)
   * - DR-7
     - With singly linked slots, deleted and consumed nodes stay allocated
       until their slot comes round (up to 940 dead nodes at realistic
       rates), and a refresh to an earlier tick expires up to 255 ticks
       late.
     - serious
     - Doubly linked slot lists. A node is freed as soon as it has left its
       chain and its slot, and a refresh moves it in either direction.
     - limits (delete then insert on a full lane, timeouts 1 and 8,191);
       races (shortened refresh)
   * - DR-8
     - A handle freed by an expiry and reused for a new expectation with the
       same action ID passes the action-ID check, so a late delete removes
       the wrong expectation.
     - serious
     - An 8-bit generation in each node, returned by the insert notice and
       checked with the action ID by delete and refresh.
     - limits (stale handles, this sequence replayed)
   * - DR-9
     - About 880 wires a lane would cross node bank B and the master bank on
       M6, 87 to 104% of its usable tracks.
     - serious
     - Channel W1 widened to about 34 um and holding the engine's
       read-modify-write buffer, the write-data builder and a copy of each
       context's compare fields, which leaves about 440 crossing wires.
     - crossing count of run grid-1 (at most 174 nets of a lane cross on M6,
       of 1,312 tracks); global routing of run congestion-6, with the queue
       macros lifted off lane 0's macros, leaves 7 edges over by one track,
       none over a lane's macros but two vertical ones in lane 0's channel
       W1, so overflow is not yet zero (runs record "Global-route overflow
       after repair")
   * - DR-10
     - At 1.4 to 1.7 W/mm2 an M8/M9 mesh with one feed point a bump drops
       2.4 to 2.8%, over the 2% limit.
     - serious
     - Bumps are pads of about 16 um with their feed points spread over the
       straps under them. That alone left 3.32% (run final): the queue
       macros draw 53 W/mm2 through one M5 strap of each net, and the bumps
       sat off centre. Bumps now centred with even margins, M8/M9 straps of
       1.8 um on 6 um, and the queue macros on their own M5 and M7 straps
       (specification, section "Power").
     - sign-off IR check in ``func`` (run grid-1: 0.79% VDD, 1.27% VSS) and
       with the MBIST workload (0.78%, 1.27%)
   * - DR-11
     - The cell budget left out the 17 collars (about 8,000 cells) and the
       buffers for the macros' 50 ps input hold (about 12,500).
     - serious
     - MBIST budgeted at 8,000 cells; SRAM clock pins hung about 80 ps
       early, each through a buffer at the macro, so macro input hold is met
       by skew; estimate corrected to about 57,000 cells. Macro input hold
       is met by skew: no macro input is under the hold margin before
       repair. With the scan chains ordered along the tree the flow and the
       hold ECO added 1,945 hold buffers in the clock rework, inside the
       specification's 2,500, but 2,617 in run release-1, after the port
       buffers were fixed at their pins and the queue macros lifted. With
       RVT buffers on the input ports, run release-2 has 2,047 (1,654 from
       the flow, 393 from the ECO), inside the budget, and ``make
       hold-buffers`` checks it in ``make signoff``.
     - first synthesis run record (63,067 cells); run record Hold endpoints
       by class (hold buffers by class after the tree, at global routing and
       in the ECO); hold buffer counts of runs release-1 and release-2; the
       own check hold-buffers
   * - DR-12
     - A seed write raced an insert that was still in flight.
     - minor
     - A seed write is carried out only with lookups and commands disabled,
       the engines and timer idle and the table empty; otherwise it is
       refused and a status bit is set.
     - limits (seed write refused with traffic and with a live entry)
   * - DR-13
     - A core reset during a register read completed the read with reset
       data.
     - minor
     - The read-data holding register has no reset, and a request held
       across a register-domain reset is carried out again.
     - resets (each reset in each register-clock cycle of a read and a
       write)
   * - DR-14
     - The timing of ``scan_out`` depended on which flop ended each chain.
     - minor
     - Every chain ends on register-domain flops behind a lockup latch,
       never on a synchronizer's first stage.
     - floorplan and scan check script (chain ends); scan shift simulation
   * - DR-15
     - With four ways a row, the first row overflows at about 700 distinct
       keys, and about 82 of 2,048 keys are refused.
     - minor
     - No change to the table. The specification states the capacity in
       keys and defines the row-full and lane-full statuses.
     - limits (a row and a lane filled)
   * - DR-16
     - The gap between the tiers was under the 14 um minimum for a row
       beside a macro.
     - minor
     - The gap is at least 15 um.
     - floorplan check script
   * - DR-17
     - Context occupancy and the reorder window were understated.
     - minor
     - 10 cycles of occupancy at a mean walk of 2; the reorder window's
       size for longer walks is finding RW-2.
     - workload (peak reorder occupancy)
   * - DR-18
     - An own clock trunk with many clock gates gave 84 ps of skew on this
       kit.
     - minor
     - The tree builder gets every gated net, with a skew target under
       60 ps.
     - skew script after clock tree synthesis
   * - DR-19
     - Queue macros placed in a plain row faced each other's pins.
     - minor
     - Two back-to-back pairs with their pins facing outward.
     - floorplan check script
   * - DR-20
     - A collar counting 256 addresses on a 32-word macro wraps and fails a
       good macro.
     - minor
     - Each collar stops at its own macro's last word.
     - mbist (the March passes, and a fault injected into each macro is
       caught)
   * - DR-21
     - The plan stated the lock key in two different ways, so a job and a
       lookup could name different locks for one key.
     - minor
     - Locks are keyed by (row, tag). An engine job reads the tag from the
       master row before it asks for its lock.
     - protocol models (every job names its head before the request and
       checks it after the grant); races
   * - SR-1
     - An insert into a lane with no free node takes its head lock and then
       waits for a node. Every lookup on that head is refused until a node
       is freed, which needs a delete or expiry that may itself wait, so all
       lookups can hang.
     - serious
     - The notice entry and the free node are reserved before the lock is
       asked for. An insert into a full lane is answered lane full at once
       and takes no lock.
     - protocol models (full lane with the notice queue full for a while);
       limits (lane full with lookups on the same head)
   * - SR-2
     - A delete or an expiry removes a one-shot node that a context has
       already claimed, and the claim is never cleared, so the context is
       never freed.
     - serious
     - Delete, refresh and expiry check the claim registers after the grant.
       A claimed node is answered consumed (delete, refresh) or dropped
       (expiry). Only the one-shot unlink removes it, and that job always
       clears the claim.
     - protocol models (claim checks); races (one-shot match against a
       delete and an expiry of the same node)
   * - SR-3
     - A context that has consumed a one-shot node is reused for a new
       lookup while its only claim register is still needed. The new claim
       overwrites the old one and a later lookup consumes the first node a
       second time.
     - serious
     - A context that consumed a node stays allocated, and its credit is not
       returned, until its claim clears. The lock model holds two one-shot
       nodes on two heads of one lane to cover this.
     - protocol models lock_claims and lock_retry; races (two one-shot
       nodes consumed back to back in one lane)
   * - SR-4
     - A timer link that arrives after its slot's sweep has begun, for a
       node whose tick is already due, is not reached by the sweep, and the
       expectation expires 256 ticks late.
     - serious
     - The sequencer proposes the expiry of a due node in the tick of its
       link. The node is put where a sweep of the current tick still reaches
       it, so the sequencer never waits for an engine to do so (PM-1).
     - protocol models (counterexample ce_late_link); races (insert and
       refresh with timeout 1 in each cycle around a tick)
   * - SR-5
     - With two Feistel rounds as planned, keys whose ports differ by a
       multiple of 256 fall into one row under every seed, so chosen keys
       fill a row.
     - serious
     - All lane and row bits are taken from the half computed in the second
       round, and both round functions are keyed and non-linear.
     - hash (structured key sets over many seeds)
   * - PM-1
     - The sweep waits for room in a lane's expiry register, while the
       expiry job in that register waits for a timer request entry that is
       held by a request the sweep's sequencer has not yet taken. Neither
       moves.
     - serious
     - The sequencer never waits for an engine. Edits always come before
       sweep steps, and a sweep step that finds the expiry register full
       stays on its node while edits go on.
     - protocol models (counterexample ce_sequencer_wait); limits (notice
       output held not ready during a tick with many due nodes and deletes
       in one lane)
   * - PM-2
     - In a lock queue where a waiting lookup keeps its place, a lookup
       waiting for a context sits ahead of the one-shot unlink whose claim
       holds that context. With both contexts holding claims the lane hangs.
     - serious
     - A refused lookup keeps no place in the lock order and is retried
       after the engine's release, and unlinks are taken first into the
       engine's holding register.
     - protocol models (counterexample ce_unlink_front, and lock_retry);
       races (two one-shot nodes consumed while an insert and an expiry wait
       on their heads)
   * - PM-3
     - An unlink that must reserve a timer request entry finds it held by
       an expiry job that waits for a lock behind a lookup without a
       context, and the contexts wait for their unlinks.
     - serious
     - The engine's holding register takes unlinks first and reserves
       entries only for the job it holds, and the sequencer always drains
       the timer request queue, so an entry is always freed.
     - protocol models (counterexample ce_unlink_entry, and lock_retry)

ECO 1 review
------------

The plan of release 2.1's change, the long-walk count (LONG_WALKS, made as an
ECO on release 2.0's routed database), was reviewed against the requirements
and the released documents, RTL and sign-off configuration. The last column
names the bench case, check or run record that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Entry
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ECO-1
     - The hash is bijective and a row holds four keys, so 100 keys chosen
       for one row give four inserts and 96 row-full refusals, every chain
       one node long, and a count of 0: the count cannot show a hash flood.
     - serious
     - The count is specified as a monitor of long per-key chains, which
       lower the sustained lookup rate; row-full refusals reach the host in
       the notices (interface, section Long-walk count).
     - bench long_walks: a key's chain grown to nine nodes, counted from
       seven on, and 100 keys on one row, with four inserts, 96 row-full
       notices and a count of 0
   * - ECO-2
     - Cones copied by name land on the dont_touch port nets of
       ``lkrsp_ready`` and ``bist_mode``, beside their buffers: an
       unbuffered port fails sign-off's electrical check, and
       ``lkrsp_ready`` would bypass the RVT input buffer on which the input
       hold budget rests.
     - serious
     - Every port input of a copied cone connects to the output net of that
       port's buffer, and the ECO stage stops if a new cell's input is on a
       port net.
     - sign-off electrical on the ECO layout; ``make eco-layout-cases``
       shows the ECO stage stopping on a cone end joined to the port net
   * - ECO-3
     - A north-strip flop stitched ahead of a lockup latch that lies inside
       the lanes adds two long scan nets and shift paths between taps, and
       hold buffers against the ECO's remaining budget.
     - minor
     - New flops join only the chains whose lockup latch lies in the north
       strip, the fewest added first and then the nearest. In release 2.0
       all 16 lockup latches lie there, beside the register block's
       ``reg_clk`` flops that end the chains.
     - own scan shift check through all 16 chains on the ECO netlist; own
       hold-buffer check on the ECO database
   * - ECO-4
     - "Nearest leaf" can pick a reorder-entry clock gate's output, a queue
       macro's early clock buffer or a ``reg_clk`` leaf, so that counts are
       missed, repeated or clocked outside the port-register window.
     - minor
     - Each new flop takes the clock net of the nearest start register whose
       leaf net reaches ``core_clk`` through buffers and inverters only and
       clocks registers only.
     - sign-off clocks and equivalence on the ECO layout
   * - ECO-5
     - A clear carried out at cycle A and again at cycle B after a
       register-domain reset discards the long responses between them, so
       "a repeated write leaves the same state" is not true of it.
     - minor
     - The interface says that a replayed clear takes effect at its last
       execution and qualifies the idempotence sentence (sections
       Register-domain reset and Long-walk count).
     - bench long_walks: a clear held across a register-domain reset, with
       long responses between the two executions
   * - ECO-6
     - The plan called release 2.0 signed off while its global-route
       overflow stays listed, and six of those eight edges lie in the north
       strip where the new nets route.
     - minor
     - The overflow row carries into the ECO's pending list, and the ECO's
       run record compares the overflow before and after.
     - ECO run record (Long-walk count ECO), section Overflow

Speed grade review
------------------

The plan of release 3.0, a new full layout of release 2.1's function at
1.0 GHz in the same slot (configuration ``exi_1g``), was reviewed against the
requirements, the whole plan and the grade's locked limits beside those of
releases 2.x. The last column names the sign-off check, own check or run
record that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Entry
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SG-1
     - The north output path was measured from the ``core_clk`` port
       (568 ps to ``lkrsp_valid`` at SS) against the 460 ps budget, but the
       budget counts from the mean clock arrival at the registers, so the
       path takes 568 - 376 = 192 ps of it. The early clock branch of 150 to 180 ps
       proposed for the north output registers would take them outside
       sign-off's window of 50 ps around the mean arrival and the skew
       target, fail the output hold at FF, and take the same time from the
       reorder and ready paths into those registers.
     - serious
     - No port register gets an early or late clock. North port registers
       stay on the main tree within the window, and their paths close by
       placement at the pins and by the sizing of port buffers and enable
       trees (specification, section Speed grade: 1.0 GHz).
     - sign-off slack (setup, output_hold) and clocks of ``exi_1g``: all 54
       slack items pass, and the 561 north port registers lie within 10 ps of
       the mean arrival (run ``grade-signoff-1``); release 3.0's sign-off is
       still to run
   * - SG-2
     - The north input and output delays were eased to 380 and 400 ps on the
       assumption that the abutting block's boundary gets faster at 1.0 GHz.
       With its output still arriving at 475 ps and this block using 580 ps
       for its input path, the chip path is 475 + 580 + 40 = 1,095 ps on a
       1,000 ps period, while both blocks pass their own sign-off.
     - serious
     - The delays stay at 475 and 500 ps in the grade's locked limits and its
       constraints, which leaves 485 ps in and 460 ps out.
     - sign-off sdc and slack of ``exi_1g``, which pass with the worst setup
       path a north input at +71.4 ps (run ``grade-signoff-1``); release
       3.0's sign-off is still to run
   * - SG-3
     - The grade's own steps (the port buffers locked at their pins, compare
       register placement, the SRAM lead at 1.0 GHz) written into the
       floorplan, placement and clock scripts would change files that
       release 2.0's build reads, so that make would no longer rebuild the
       routed database on which release 2.1's ECO rests.
     - serious
     - Every script, constraint and settings file that release 2.0's build
       reads stays as at tag v2.1, and the Makefile and CI only gain the
       grade's targets. The grade has its own settings and constraints, and
       scripts of its own for the steps that only it has.
     - a comparison of those files with tag v2.1, and release 2.0's routed
       DEF rebuilt byte for byte, in the run record Release 3.0; to be run in
       release 3.0's sign-off
   * - SG-4
     - The grade's own checks left out the chain balance and the floorplan
       rules. A new layout stitches about 14,500 scan flops afresh into 16
       chains, and chains 46 flops apart (5.1%) miss the target while the
       scan shift simulation still passes.
     - serious
     - Every own check of releases 2.x runs on the grade against its
       targets, the floorplan and scan check among them.
     - every own check on the grade's placed and routed design, which pass
       with 16 chains of 903 to 904 flops (run ``grade-signoff-1``), and the
       floorplan and scan check in CI on its placed design; release 3.0's
       sign-off is still to run
   * - SG-5
     - * No starting utilization or routing headroom was stated for a new
         netlist in the fixed outline.
       * A cycle-for-cycle promise cannot hold at the asynchronous register
         port, whose acknowledge comes sooner in ``reg_clk`` cycles with the
         faster core.
       * Coverage and mutants are measured on the RTL, and release 2.1's
         figures do not cover the grade's RTL.
       * TICK_PERIOD counts core cycles, so at its reset value a tick is 20%
         shorter.
       * The IR estimate scaled the power with the clock alone and left out
         the leakage of the faster cells that the repair adds.
     - minor
     - * The specification states the starting utilization (51.3%) and the
         headroom it leaves.
       * The interface promises the north ports in core cycles and the
         register port its outcomes only.
       * Coverage and mutants run on the grade's RTL.
       * The integration notes tell the host to scale TICK_PERIOD by 1.25
         (1,000 for the reset value's tick).
       * The specification estimates the leakage (0.16 mW) and the IR drop
         with it (1.23% VDD, 1.39% VSS).
     - * the own utilization check on the grade's placed and routed design
       * the bench on the grade's copy, with a 1.0 ns core period and
         ``reg_clk`` at 10 ns: ten of its twelve runs pass, and two fail on
         the bench's idle-wheel check and are listed open (record Closure of
         the 1.0 GHz grade)
       * sign-off coverage and mutants of ``exi_1g``, which cannot run while
         two bench runs fail on the locked bench's idle-wheel check (listed
         open; the grade's RTL is release 2.1's copy file for file, whose
         figures are those of ``exi_eco1``)
       * no test: a rule for the host's software (integration notes, section
         Tick length)
       * sign-off ir of ``exi_1g`` and of its MBIST variant: 1.22% / 1.33%
         and 1.21% / 1.33% (run ``grade-signoff-1``)

       Release 3.0's sign-off is still to run.

A concern that the lock check would not hold the grade's MBIST variant to the
grade's limits was tried and does not hold: a configuration of another name
that includes the grade's locked limits passes the lock check, as
``exi_mbist`` does with those of releases 2.x.

Reorder window review
---------------------

The change of the ingress that separates the 32 queue slots from 64 reorder
places, and the engine's return of a node borrowed by an insert refused row
full, were reviewed against the requirements and the plan before the layout
runs. The reviewer worked the cases through a cycle model of the lanes and the
window.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Entry
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RW-1
     - A consumed one-shot node N is freed and heads the free list. An insert
       for a full row takes N, and the free-list refill then learns the next
       node M, or a timer free pushes a node F. If the refusal restored the
       action ID and consumed mark held for the current head, N would take
       M's or F's identity, and a late delete of N would be answered stale.
     - serious
     - The insert copies N's action ID and consumed mark into registers of
       its own when it takes N, and the refusal writes them back. N keeps
       its generation, since the payload carries the old one and only an
       insert that is carried out advances it.
     - the races run's refused-insert case (delete and refresh of the
       consumed node after a refusal are answered consumed, and the next
       insert gets the handle with the next generation)
   * - RW-2
     - With a mean walk of two drawn from one-node walks and one long walk,
       64 places hold the rate for long walks of up to about 9 to 13 nodes:
       a cycle model gives 998 lookups per 1,000 cycles for seven walks of
       one node to one of nine, 987 for eleven to one of thirteen, 946 for
       fifteen to one of seventeen.
     - minor
     - An in-order window holds a long walk's response for about
       12 + 3 (k - 1) cycles at one lookup a cycle, so no finite window
       covers every mix with a mean of two. The interface specification
       promises the rate for walks of at most nine nodes, and the workload
       runs the bounding mix (seven to one of nine) and geometric walks up
       to nine nodes.
     - the workload run
   * - RW-3
     - The new cells, about 6,500 at synthesis, all go into the north strip,
       whose global route already overflowed by one track on 8 gcell edges.
     - minor
     - A full new layout in the fixed outline, judged at placement and
       global route. The 800 MHz layout takes the grade's soft keep-out at
       the central column's north end; the overflow that remains is listed
       with its figure.
     - the own utilization check; the overflow rows of the pending list
   * - RW-4
     - Slot numbers no longer follow the request order, so a choice by slot
       number would let a younger lookup pass an older one of its lane.
     - minor
     - No change: the pending and lock-wait lists are linked in arrival
       order, and nothing in the lanes or the lock partitions compares slot
       numbers.
     - the races and random runs (lock-wait lists under contention)
