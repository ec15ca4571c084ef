# Pimpernel-EXI

Pimpernel-EXI is the media-pinhole expectation index of a session border
controller. The host installs up to 2,048 expectations (keyed by the local
address index, port and protocol, with a remote address and port that may be
wildcarded), and the packet parser asks one lookup per core clock whether a
remote endpoint may use a pinhole. It is built flat in ASAP7 with 17 SRAM
macros, memory BIST and scan, at 800 MHz (configuration `exi`) and, as the
1.0 GHz grade, at 1.0 GHz in the same slot (configuration `exi_1g`). Both are
full layouts of the RTL in `rtl/`. The current release is 3.3.

![Routed layout of Pimpernel-EXI at 800 MHz, release 3.3 (run release-3.3)](runs/release_3_3.png)

## Targets and results

### Release 3.3, the lookup-rate and refused-insert mends (signed off)

Release 3.3 changes the RTL for two defects that the bench now shows, and
lays both configurations out again from `rtl/`:

- The sustained lookup rate held only for walks of one to three nodes. A
  lookup kept one of the 32 queue slots from its acceptance until its
  response left, so behind a walk of nine nodes acceptance stopped: geometric
  walks gave 974 and seven walks of one node to one of nine 859 lookups per
  1,000 cycles (run bench-mixes-1). The ingress now takes the 32 queue slots
  from a free pool and gives each back when its walk's decision returns, and
  the in-order reorder window has 64 places (commit 8a439f0). The interface
  specification promises the rate for walks of at most nine nodes, the
  longest that a 64-place in-order window covers at one lookup a cycle.
- An insert refused row full gave its borrowed free node back with the
  refused insert's action ID and without the consumed mark, so a delete or
  refresh of a consumed one-shot node was answered stale. The engine now
  keeps the action ID and consumed mark of the free-list head and puts them
  back on a refusal.
- The bench's workload measures three mixes with a mean walk of two nodes,
  a lookup every cycle on keys of all four lanes: `uniform` (chains of three,
  depth 1 to 3), `geometric` (depth 1, then one deeper with probability 1/2,
  at most 9) and `bimodal` (7 in 8 at depth 1, 1 in 8 at depth 9), on 48 keys
  of nine nodes for the last two. `bench_lookups_per_kcycle` is the lowest of
  the three. The races run checks the row-full case after a consumption, and
  the bench holds `lkreq_ready` high below 32 outstanding lookups. Both new
  tests fail on release 3.2's RTL and pass on release 3.3's (record Testbench
  runs, section Rate mixes and the refused insert).
- The 800 MHz layout takes the grade's soft keep-out at the central column's
  north end, since the new cells of the north strip spread into the gap above
  the upper tier (commit fac128d).

The figures come from run `release-3.3` (record Release 3.3): `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 499ef80 with `build/`
empty, on 8 threads, in 216 minutes. It gives SIGNOFF PASS for `exi`,
`exi_mbist`, `exi_1g` and `exi_1g_mbist`, each with its lock check, and
`signoff run signoff/exi_1g.toml --release` gives SIGNOFF PASS with the
release flag on the same layout, rebuilt byte for byte in a second clean
checkout (at commit 58a7b47, which adds the recorded figures), with the
record check comparing all 40 figures. The commits after 499ef80 change documents and records only, and
`runs/signoff.csv`, which that run wrote.

| Target | Limit | 800 MHz (`exi`) | 1.0 GHz grade (`exi_1g`) | Source |
| --- | --- | --- | --- | --- |
| Setup, SS with OCV, func / mbist / shift | met | +197.6 / +197.6 / +754.9 ps | +19.9 / +19.9 / +772.3 ps | sign-off slack |
| Hold, FF / SS | met | +17.5 / +52.3 ps | +17.6 / +43.6 ps | sign-off slack |
| Sustained lookups, mean walk of two, lowest of the mixes uniform, geometric and bimodal | at least 990 per 1,000 cycles | 999 (1,000, 1,000, 999; peak 64 outstanding) | 999 (1,000, 1,000, 999; peak 64 outstanding) | bench `workload` |
| Lookup latency, first node / per further node | at most 13 / 3 cycles | 11 / 3 | 11 / 3 | bench `latency` |
| Single-key rate at depth 2 | 400 per 1,000 cycles (specification) | 454 | 454 | bench `hotkey` |
| Command port, back to back | 250 invalid, at least 110 inserts per 1,000 cycles (specification) | 250, 118 | 250, 118 | bench `latency,commands` |
| Testbench runs | all 12 pass | 12, on RTL and on the synthesized and routed netlists, random at seeds 1 to 32 | 12, on RTL and on the synthesized and routed netlists, random at seeds 1 to 32 | sign-off bench and gatesim |
| North port registers from the mean clock arrival, SS | within 62.5 ps | 6.5 ps | 17.3 ps (within 50 ps) | sign-off clocks |
| Static IR drop per rail, func (estimate) | at most 2% | 1.00% VDD, 1.07% VSS | 1.25% VDD, 1.34% VSS | sign-off ir |
| Static IR drop per rail, full MBIST (estimate) | at most 2% | 1.00% VDD, 1.07% VSS | 1.24% VDD, 1.33% VSS | sign-off ir of the MBIST configurations |
| Power, functional workload, TT | | 114.8 mW, 2.32 mW of it leakage | 142.8 mW, 2.30 mW of it leakage | sign-off power |
| MBIST March of all 17 macros | at most 12,000 cycles | 2,582, passes on the routed netlist | 2,582, passes on the routed netlist | bench `mbist`, sign-off gatesim |
| SLVT share of cells | at most 28% | 4.3% | 4.0% | own check |
| Utilization, routed | 52% at the start (specification) | 54.9% | 54.9% | own check |
| Scan chains | 16, lengths within 5% | 16 of 997 to 998 flops, flushed through every chain on the routed netlist | the same | own check |
| Clock skew / mean insertion, SS (own check) | under 60 ps (50 ps on the grade) / 390 ps within 60 ps (specification) | 42 ps / 391 ps | 40 ps / 384 ps | own check; sign-off's clock skew of the timed paths 53.1 ps and 43.0 ps |
| Hold buffers, flow / hold ECO | at most 2,000 (2,500 on the grade) / 500 | 1,778 / 359 | 1,560 / 413 | own check |
| Global-route overflow after repair | none | 39 gcell edges, by one or two tracks, detailed route clean (listed open) | 29, by one track, detailed route clean (listed open) | flow's global route |
| Cells at synthesis / placed | about 50,000 estimated | 68,459 / 83,089 | 68,784 / 83,048 | sign-off size and placement |
| Mutants caught | 85% of all, 70% in control | 26 of 30 (86.7%, one more proved equivalent), 20 of 20 | 26 of 30 (one more proved equivalent), 20 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 98.9% and 98.4% | 98.9% and 98.4% | sign-off coverage |
| DRC, LVS, routing, equivalence | clean | clean | clean | sign-off |

The grade's setup margin is +19.9 ps, against +107.0 ps in release 3.2: its
worst path now runs from the north input `lkrsp_ready`, which its budget puts
475 ps after the clock, through the outstanding count that the new ready rule
reads (`u_ingress.used`); at 800 MHz the same path has more than 197 ps.

**What stays open.**

- The global-route overflow after repair, which the specification sets and
  no check measures, stands in `signoff/pending` for both layouts: 39 gcell
  edges at 800 MHz (8 in release 2.0's layout) and 29 on the grade (18 in
  release 3.1's), all with a clean detailed route. The new ingress cells
  spread into the band above the upper tier where the east lanes' nets cross
  to the north strip; without the keep-out the 800 MHz layout had 104 (run
  window-800-1).
- The rate is promised, and measured, for walks of at most nine nodes. The
  bimodal mix fills the 64-place window at its peak (999 at seed 1, 998 to
  1,000 at seeds 2 to 4, run workload-seeds-1); a mix with longer walks, such
  as fifteen walks of one node to one of seventeen, falls below 990 in a
  cycle model (design review, finding RW-2).
- Four mutants survive in each configuration (record Testbench runs, section
  Mutants): the register port fields taken outside the idle state, queue 2's
  read enable held high, bit 9 of lane 3's due compare, and, new with the
  64-place window, the clock inverted at the clock gate of reorder place 56,
  which captures the same value half a cycle earlier and so changes nothing
  that a simulation sampling at the rising edge can see.
- Finding consume_stream, listed in `signoff/pending`: a stream of lookups
  that consume one-shot nodes in lower walk contexts of one lane holds a
  waiting unlink back, and with it the lane's commands and expiries; the RTL
  is left as it is, since this release changes only the two mends above.
- The IR and MBIST figures rest on abstract, typical-only SRAM models and are
  estimates. The model's upper bounds are loose under streams of
  consumptions, as in release 3.2.

Layouts of earlier releases are no longer built by `make`: release 2.0's
frozen build and the long-walk ECO (`exi_eco1`) left the build (section
ECOs), and the grade of releases 3.0 to 3.2 had release 2.1's RTL. Their
figures below stand as the records of those releases. Their tags were made in
earlier clones and are not in this repository; each section and run record
names the commit that its sign-off run checked out.

### Release 3.2, the bench and the specification (signed off)

Release 3.2 (tag `v3.2`) changes the bench and the interface specification
only: no RTL, constraint, layout script or setting changes, and its three
routed DEFs are byte for byte those of release 3.1. Its figures come from run
`release-3.2` (record Release 3.2): `make signoff` from a clean checkout of
commit 4474946 with `build/` empty gives SIGNOFF PASS for `exi`,
`exi_mbist`, `exi_eco1`, `exi_eco1_mbist`, `exi_1g` and `exi_1g_mbist`, each
with its lock check, and `signoff run signoff/exi_1g.toml --release` on the
same layout (built again in a second clean checkout of the commit, its DEF
and netlist byte for byte the same) gives SIGNOFF PASS with the release flag,
in 227 minutes in all. The layout figures of
releases 2.0, 2.1 and 3.1 below stand unchanged. What changed (record
Testbench runs, sections Stimulus in two simulators, Reference model and
consumption timing, Random seeds, Depth after a consumption and Hold-back by
consuming lookups):

- The interface specification's section Consumption timing gives, in core
  cycles at both clock rates, how long after its match a consumed one-shot
  node may count in LIVE_COUNT, be compared and keep its handle (1,667 and
  3,264 cycles with chains of one node), derived from the engines'
  arbitration and the timer's queues. The integration notes tell the
  abutting blocks that a consuming response can leave after its handle was
  taken by a new insert, and that the action ID tells the two apart.
- The reference model follows it: a consumption happens at the match, not at
  the response, and LIVE_COUNT is checked exactly at quiet points in six of
  the runs. Four scratch designs (a consumed node never unlinked, a claimed
  node matched twice, a delete after a consumption answered ok, an unlink
  held back past the bound) each fail the bench.
- One seed gives the same stimulus in the simulator and in Verilator, after
  the bench's drive, reset and draw races were fixed at their causes (24 of
  24 bench runs of releases 2.0 and 2.1, run bench-traces-5).
- The sign-off runs random at seeds 1 to 32 (two runs of 16) in every
  configuration, CI at seeds 101 to 104. The races run ends with an idle-lane
  depth case, which catches the lane 1 unlink-tag mutant, and a stream of
  160 consuming lookups that shows finding consume_stream at the ports.
- The bench's figures moved with its new stimulus, and `runs/signoff.csv`
  was renewed by the sign-off's `--record` (commit 4474946): lookups 999 per
  1,000 cycles (1,000 before), peak reorder 32, and the consuming stream
  holds an insert 4,434 cycles at 800 MHz and 4,389 at 1.0 GHz.

`make random-seeds` (run random-seeds-4, on the release's bench) runs random
at seeds 1 to 40, at both clocks, in both simulators, on the three copies of
the RTL; the two simulators drew the same stimulus at 240 of 240 seeds:

| RTL | Simulator | 800 MHz | 1.0 GHz |
| --- | --- | --- | --- |
| release 2.0 | the simulator | 40 of 40 | 40 of 40 |
| release 2.0 | Verilator | 40 of 40 | 40 of 40 |
| release 2.1's copy | the simulator | 40 of 40 | 40 of 40 |
| release 2.1's copy | Verilator | 40 of 40 | 40 of 40 |
| the grade's copy | the simulator | 40 of 40 | 40 of 40 |
| the grade's copy | Verilator | 40 of 40 | 40 of 40 |

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Testbench runs, every configuration | all 12 pass | 12, on RTL and on the synthesized and routed netlists, random at seeds 1 to 32 | sign-off bench and gatesim, run release-3.2 |
| Sustained lookups, mean walk of two | at least 990 per 1,000 cycles | 999 | bench `workload`, run release-3.2 |
| Lookup latency to a decision at the first node / per further node | at most 13 / 3 cycles | 11 / 3 | bench `latency`, run release-3.2 |
| Mutants caught, `exi`, `exi_eco1` and `exi_1g` | 26 of 30, 14 of 20 in control | 27 of 30 (one more equivalent), 20 of 20 in each | sign-off mutants, run release-3.2 |
| Coverage, `exi`, `exi_eco1` and `exi_1g` | 90% of lines and branches | 98.9% of lines and 98.3% of branches in each | sign-off coverage, run release-3.2 |

**What stays open.** A finding of the design, listed in `signoff/pending`
(row consume_stream) and stated in the specification: a stream of lookups
that consume one-shot nodes in lower walk contexts of one lane holds a
waiting unlink back, and with it the lane's commands and expiries, as long as
the lane has one-shot nodes (38,337 cycles in run consume-probe-1); the RTL is
left as it is. The model's upper bounds are loose under streams of
consumptions, so outside the quiet points the bench catches only an unlink
held back by thousands of cycles, and the model lets deleted and expired nodes
count in a walk's depth for 600 cycles after their notice, wider than the
specification. Three mutants survive in each configuration (register port
state, queue 2's read enable, bit 9 of lane 3's due compare; record Testbench
runs, section Mutants). The global-route overflow rows and the estimates of
release 3.1 stand as below.

### Release 3.1, the 1.0 GHz grade (signed off)

Release 3.1 (tag `v3.1`) signs off the grade: a full layout of release 2.1's
function with `core_clk` at 1.0 GHz in release 2.x's outline, macro places,
pins, pin order, bump map and M8/M9 grid (configurations `exi_1g` and
`exi_1g_mbist`), whose RTL is release 2.1's patched copy, file for file. The
figures below come from run `release-3.1` (record Release 3.1), the
overflow's from run keepout-1 on the same placement:
`make signoff` from a clean checkout of commit c2952e7 with `build/` empty,
which gives SIGNOFF PASS for `exi`, `exi_mbist`, `exi_eco1`,
`exi_eco1_mbist`, `exi_1g` and `exi_1g_mbist`, each with its lock check, and
`signoff run signoff/exi_1g.toml --release` on the same layout, which also
gives SIGNOFF PASS. Release 2.0's and 2.1's routed DEFs are byte for byte
those of tag v2.1. Since release 3.0 the bench's idle-wheel check is bounded by
the register reads' own windows and waits for a tick backlog to drain, with a
backlog case in `races_timer` (record Testbench runs, section Idle-wheel
check), and the grade's placement keeps cells out of the gap between the
upper tier and the queue banks at the central column (record
Keep-out at the column's north end). The grade's hand-off views are in
`build/exi_1g/handoff/`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, all three modes, SS with OCV | met | func +107.0 ps, mbist +107.0 ps, shift +782.2 ps | sign-off slack of `exi_1g`, run release-3.1 |
| Hold at SS and FF | met | +18.0 ps (FF), +48.2 ps (SS) | sign-off slack of `exi_1g`, run release-3.1 |
| North port registers from the mean clock arrival, SS | within 50 ps | 14.4 ps | sign-off clocks of `exi_1g`, run release-3.1 |
| Lookup latency to a decision at the first node | at most 13 cycles | 11 | bench `latency`, run release-3.1 |
| Latency per further node | at most 3 cycles | 3 | bench `latency`, run release-3.1 |
| Sustained lookups, mean walk of two | at least 990 per 1,000 cycles | 1,000 | bench `workload`, run release-3.1 |
| Testbench runs on the grade's copy | all 12 pass | 12, on RTL and on the synthesized and routed netlists | sign-off bench and gatesim of `exi_1g`, run release-3.1 |
| SLVT share of cells | at most 28% | 4.8% | own check, run release-3.1 |
| Utilization | 51.3% at the start (specification) | 53.2% routed | own check, run release-3.1 |
| Static IR drop per rail, func | at most 2% | 1.34% VDD, 1.40% VSS (estimate) | sign-off ir of `exi_1g`, run release-3.1 |
| Power, functional workload | about 142 mW (specification's estimate) | 141.0 mW, 2.29 mW of it leakage | sign-off power of `exi_1g`, run release-3.1 |
| MBIST March of all 17 macros | at most 12,000 cycles | 2,582, passes on the routed netlist | bench `mbist`, sign-off gatesim, run release-3.1 |
| Scan chains | 16, lengths within 5% | 16 of 903 to 904 flops, flushed through every chain on the routed netlist | own check, run release-3.1 |
| Clock skew / insertion, SS | under 50 ps / 390 ps within 60 ps (specification) | 39 ps / 368 ps (own check, the skew that the target bounds); sign-off's clock skew of the timed paths, which no target bounds, 47.6 ps | run release-3.1 |
| Hold buffers | at most 2,500 from the flow and 500 from the hold ECO (specification) | 1,573 and 261 | own check, run release-3.1 |
| Global-route overflow after repair | none | 18 gcell edges, each by one track, detailed route clean (listed open with three attempts) | run keepout-1 |
| Cells at synthesis / placed | | 62,027 / 74,379 | run release-3.1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 (one more equivalent), 20 of 20 | sign-off mutants of `exi_1g`, run release-3.1 |
| Coverage | 90% of lines and branches | 98.9% and 98.3% | sign-off coverage of `exi_1g`, run release-3.1 |
| DRC, LVS, routing | clean | clean | run release-3.1 |

**What stays open.** The global-route overflow after repair, which the
specification sets and no check measures, stands in `signoff/pending` for
both layouts: 18 gcell edges of the grade and 8 of releases 2.x, each over by
one track, with a clean detailed route. The IR and MBIST figures rest on
abstract, typical-only SRAM models and are estimates. The random run fails at
seeds other than the sign-off's in both simulators, because the locked
reference model takes a one-shot consumption as happening at its response
while the design unlinks the node later, as the interface specification now
states (run random-seeds-1, record Testbench runs, section Random seeds); the
model's fix waited for the specification's bench and landed in release 3.2. Three mutants survive on the
grade, with their reasons in the record Testbench runs,
section Mutants.

### Release 3.0, the 1.0 GHz grade laid out (not signed off)

Release 3.0 (tag `v3.0`, run `release-3.0`, record Release 3.0,
`make signoff` from a clean checkout of commit 52675ed) laid the grade out
with setup +71.4 ps at SS and hold +17.8 ps at FF, and gave SIGNOFF OPEN for
`exi_1g` and `exi_1g_mbist`: the bench's idle-wheel check, whose tolerance did
not hold at a clock ratio of 10 and after a tick backlog, failed `races_timer`
and `random` on the grade, so the bench, gate-level runs, coverage and mutants
stood open. Its figures are in the record Sign-off of the 1.0 GHz grade on the
working build (run grade-signoff-1).

### Release 2.1 (signed off)

Release 2.1 (tag `v2.1`) is release 2.0's routed layout with one functional
ECO, the long-walk count (register LONG_WALKS at 0x0c). Every figure below
comes from run `release-2.1` (record `runs/release_2_1.rst`): `make signoff`
from a clean checkout of commit 01ad2ea with `build/` empty, which builds
release 2.0 from its frozen RTL and scripts, signs it off, applies the ECO
(record `runs/eco_long_walks.rst`) and signs that off, with the project's own
checks on the ECO's routed netlist. Release 2.0's figures are in
`runs/release_2.rst`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, all three modes, SS 0.63 V 100 C with OCV | met | func +158.6 ps, mbist +158.6 ps, shift +727.2 ps | run release-2.1, sign-off slack of `exi_eco1` |
| Hold at SS and FF | met | +14.1 ps (FF), +47.0 ps (SS) | run release-2.1, sign-off slack of `exi_eco1` |
| Lookup latency to a decision at the first node | at most 13 cycles | 11 | bench `latency`, run release-2.1 |
| Latency per further node | at most 3 cycles | 3 | bench `latency`, run release-2.1 |
| Sustained lookups, mean walk of two | at least 990 per 1,000 cycles | 1,000 | bench `workload`, run release-2.1 |
| Single-key rate at depth 2 | 400 per 1,000 cycles (specification) | 454 | bench `hotkey`, run release-2.1 |
| Command port, back to back | 250 invalid, at least 110 inserts per 1,000 cycles (specification) | 250, 118 | bench `latency,commands`, run release-2.1 |
| SLVT share of cells | at most 28% | 4.0% | own check, run release-2.1 |
| Starting utilization | 52% | 52.0% at the floorplan, 53.3% after the ECO | own check, run release-2.1 |
| Static IR drop per rail, func | at most 2% | 0.98% VDD, 1.11% VSS (estimate) | run release-2.1, sign-off ir of `exi_eco1` |
| Static IR drop per rail, full MBIST | at most 2% | 0.98% VDD, 1.10% VSS (estimate) | run release-2.1, `signoff/exi_eco1_mbist.toml` |
| MBIST March of all 17 macros | at most 12,000 cycles | 2,582, fault in each macro caught; passes on the routed netlist | bench `mbist`, sign-off gatesim, run release-2.1 |
| Scan chains | 16, lengths within 5% | 16 of 903 to 904 flops, flushed through every chain on the ECO's routed netlist | own check, run release-2.1 |
| Clock skew / insertion, SS | under 60 ps / 390 ps (specification) | 55 ps / 376 ps (sign-off); 45 ps / 400 ps (own check) | run release-2.1 |
| Hold buffers | at most 2,000 from the flow and 500 from the ECOs (specification) | 1,654 and 396 (393 from the hold ECO, 3 from the long-walk ECO) | own check, run release-2.1 |
| Global-route overflow after repair | none | 8 gcell edges, each by one track, none over a lane's macros: release 2.0's, which the ECO keeps and adds none to | runs release-2.1 and eco-long-walks |
| ECO: start cells moved / cells added | 0 / at most 784, twice the patch's 392 synthesized cells | 0 / 416 (163 removed, 0 resized) | run release-2.1, sign-off frozen and goals of `exi_eco1` |
| Cells at synthesis / placed | about 50,000 estimated | 61,965 / 76,107 | run release-2.1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off mutants of `exi_eco1`, run release-2.1 |
| Coverage | 90% of lines and branches | 98.9% and 98.3% | sign-off coverage of `exi_eco1`, run release-2.1 |
| DRC, LVS, routing | clean | clean | run release-2.1 |

**Sign-off.** `make signoff` from a clean checkout of commit 01ad2ea gives
SIGNOFF PASS for `exi` and its MBIST variant (release 2.0) and for `exi_eco1`
and its MBIST variant (release 2.1), and the project's own checks pass on both
routed netlists: the scan shift through all 16 chains, the four-state run
after reset, the SLVT share and utilization, the clock insertion and skew, and
the hold-buffer budget. `signoff run signoff/exi_eco1.toml --release` on the
same layout also gives SIGNOFF PASS. **The design is not signed off on every
target:** one figure that the specification sets and that no check measures
is missed and stands in `signoff/pending` with its cause and attempts: the
global-route overflow after repair (8 gcell edges of release 2.0, each over
by one track, with a clean detailed route; the ECO adds none). The IR and
MBIST figures rest on abstract, typical-only SRAM models and are estimates.
The count's saturation at all ones is tested on RTL only, by
`make eco-saturation` under a top of its own that sets the count, since the
sign-off bench may not reach inside the design (run saturation-1,
`runs/bench.rst`); no netlist run reaches it. One mutant of the lane 1 unlink
stays alive because the interface leaves its effect unobservable
(`runs/bench.rst`).

Pimpernel-EXI is one flat level (`exi`), so flat timing across a hierarchy
does not apply.

## RTL changes

The RTL was frozen at commit ca29b80 for releases 2.0 to 3.2. The outline is
fixed from the starting utilization of 52%: a scan-netlist cell area of
10,728 um2 and 28,722 um2 of macros give a die and core of 325.890 x
232.740 um (75,846 um2, 1.40:1, long edge north). The north pin order is
recorded in `doc/pin_order.rst`. An RTL change needs a reason from a report,
a review or a failing test: commit 79ef918 took the long-walk count into
`rtl/`, and commit 8a439f0 made release 3.3's two mends for the failing
workload and races runs. The outline, pins and grid stay; with the new cells
both routed layouts are at 54.9% utilization (run release-3.3).

## ECOs

Releases 2.1 to 3.2 carried the long-walk count (register LONG_WALKS at 0x0c)
as an ECO on release 2.0's routed database: the patches in `eco/long_walks/`
applied to a copy, whose cones `flow/eco_patch.tcl` copied into release 2.0's
final database, signed off by `signoff/exi_eco1.toml` (with a `[frozen]` table
and its own goals) and `signoff/exi_eco1_mbist.toml`. Since commit 79ef918
`rtl/` and `tb/` hold the count, and both layouts are built in full from them.
The ECO's files (`eco/eco.mk`, `eco/long_walks/`, `flow/eco_patch.tcl`,
`scripts/eco_*.py` and the two configurations) stay in the tree outside the
build, and run at commit 4962ba4 (release 3.2). The hold ECO on sign-off's parasitics
(`make eco`, `make grade-eco`) remains a stage of each layout.

## Documents

| Document | Content |
| --- | --- |
| `doc/spec.rst` | the specification: function, clocks and modes, budgets, memories, floorplan, power, clock tree, test |
| `doc/interface.rst` | every port and register, reset effects, capacity, rates, outcomes of concurrent requests |
| `doc/microarchitecture.rst` | units, their interfaces, the lock and timer rules, MBIST |
| `doc/models.rst` | the protocol models, what they check and leave out, their counterexamples |
| `doc/design_review.rst` | the review table and the test or run that covers each finding |
| `doc/integration.rst` | hand-off views, connection, what the MBIST covers, estimates |
| `doc/pin_order.rst` | the recorded pin order (generated) |
| `doc/bump_map.rst` | the bump map of each rail (generated) |
| `runs/runs.rst` | the table of layout runs, with a record of each |

## Building

The tools that the project needs are the sign-off command `signoff`, which is
the project's sign-off and judges every check, and the synthesis, place and
route, simulation and equivalence tools named in `tools/README.rst`, with
their versions and the step each runs. OpenROAD-flow-scripts, OpenROAD and
OpenSTA, Yosys, Verilator, KLayout and the ASAP7 platform come from the
machine; `make model` also needs Debian's `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command, which CI runs: testbench, coverage and mutants through the sign-off command, the long-walk count's saturation test on `rtl/`, the lock, design and bench checks of the grade's copy with its saturation test, random at seeds 101 to 104 at both clock rates on `rtl/` and the grade's copy in the simulator and in Verilator, synthesis and placement of the 800 MHz layout and of the grade side by side, equivalence of the 800 MHz placed netlist, early sign-off and the floorplan and scan check of both placed designs, and the floorplan check's bad inputs |
| `make synth` | synthesis to `build/exi/synth/exi_top.v` |
| `make place` | the layout through global placement |
| `make signoff` | both syntheses, the 800 MHz layout beside the grade's, the 800 MHz hold ECO, every sign-off check of `exi` and of `exi_mbist`, the own checks on its routed netlist, its worst paths and its hand-off views; then the grade's hold ECO, sign-off of `exi_1g` and `exi_1g_mbist`, its own checks and hand-off views; `SIGNOFF_FLAGS=--record` has each full run write its figures into `runs/signoff.csv` |
| `make grade-source`, `make grade-synth`, `make grade-place`, `make grade-final` | the grade's copy (`rtl/`, `tb/` and `design.json` with a 1.0 ns core period, and the patches of `grade/patches/`), its synthesis, placement with its floorplan and scan check, and the layout to GDS (`grade/grade.mk`, settings in `flow/exi_1g/`, constraints in `constraints/exi_1g/`) |
| `make grade-eco`, `make grade-checks`, `make grade-handoff` | the grade's hold ECO on sign-off's parasitics, its own checks against its targets, and its hand-off views into `build/exi_1g/handoff/` |
| `make grade-timing`, `make grade-congestion-map` | setup at the slow corner of any stage with the violations by unit, and the routing demand map with the overflowed gcells |
| `make saturation`, `make grade-saturation` | the long-walk count's saturation test on `rtl/` at 1.25 ns and on the grade's copy at 1.0 ns |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of a signed-off routed design into `build/exi/handoff/` |
| `make checks` | the own checks: scan shift through every chain, four-state run after reset, SLVT share and utilization, clock insertion and skew, hold buffers by class against their budget |
| `make model` | the protocol models, outside CI |
| `make random-seeds` | random at seeds 1 to 40 (SEEDS), at 1.25 and 1.0 ns, in the simulator and in Verilator, on `rtl/` and the grade's copy (RTLS), 320 runs; fails on any failed run or on draws that differ between the two simulators, outside CI (CI runs seeds 101 to 104) |
| `make bench-traces` | the stimulus of every bench run of `rtl/` at 1.25 ns and of the grade's copy at 1.0 ns in both simulators, compared line by line, outside CI |
| `make consume-probe` | the bench with a probe of each consumption's claim, unlink and free, the twelve runs, random at seeds 1 to 40 and seven directed hold-back cases, against the interface specification's bounds, outside CI (about 10 minutes) |

`build/` may be a link to a folder outside the checkout; a clean checkout
makes it.
