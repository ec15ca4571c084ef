# Pimpernel-EXI

Pimpernel-EXI is the media-pinhole expectation index of a session border
controller. The host installs up to 2,048 expectations (keyed by the local
address index, port and protocol, with a remote address and port that may be
wildcarded), and the packet parser asks one lookup per core clock whether a
remote endpoint may use a pinhole. It is built flat in ASAP7 at 800 MHz with
17 SRAM macros, memory BIST and scan.

![Routed layout of Pimpernel-EXI, release 2.0](runs/release_small.png)

## Targets and results

Every figure below comes from run `release-2` (record `runs/release_2.rst`):
`make signoff` from a clean checkout of commit 17846c3 with `build/` empty,
whose RTL is frozen at commit ca29b80, with the full sign-off runs of
`signoff/exi.toml` and of its MBIST variant and the project's own checks on the
routed netlist. Release 2.0 (tag `v2.0`) adds documents and run records to
17846c3.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, all three modes, SS 0.63 V 100 C with OCV | met | func +190 ps, mbist +190 ps, shift +726 ps | run release-2, sign-off slack |
| Hold at SS and FF | met | +17.5 ps (FF), +47.0 ps (SS) | run release-2, sign-off slack |
| Lookup latency to a decision at the first node | at most 13 cycles | 11 | bench `latency` |
| Latency per further node | at most 3 cycles | 3 | bench `latency` |
| Sustained lookups, mean walk of two | at least 990 per 1,000 cycles | 1,000 | bench `workload` |
| Single-key rate at depth 2 | 400 per 1,000 cycles (specification) | 454 | bench `hotkey` |
| Command port, back to back | 250 invalid, at least 110 inserts per 1,000 cycles (specification) | 250, 118 | bench `latency,commands` |
| SLVT share of cells | at most 28% | 4.0% | own check, run release-2 |
| Starting utilization | 52% | 52.0% at the floorplan, 53.2% routed | run release-2 |
| Static IR drop per rail, func | at most 2% | 0.98% VDD, 1.11% VSS (estimate) | run release-2, sign-off ir |
| Static IR drop per rail, full MBIST | at most 2% | 0.98% VDD, 1.10% VSS (estimate) | run release-2, `signoff/exi_mbist.toml` |
| MBIST March of all 17 macros | at most 12,000 cycles | 2,582, fault in each macro caught; passes on the routed netlist | bench `mbist`, sign-off gatesim |
| Scan chains | 16, lengths within 5% | 16 of 901 to 902 flops, flushed through every chain on the routed netlist | own checks, run release-2 |
| Clock skew / insertion, SS | under 60 ps / 390 ps (specification) | 55 ps / 376 ps (sign-off); 46 ps / 399 ps (own check) | run release-2 |
| Hold buffers | at most 2,000 from the flow and 500 from the ECO (specification) | 1,654 (767 after the tree, 887 at global routing) and 393 | own check, run release-2 |
| Global-route overflow after repair | none | 8 gcell edges, each by one track, none over a lane's macros (7 in run congestion-6) | run release-2 |
| Cells at synthesis / placed | about 50,000 estimated | 62,252 / 75,854 | run release-2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 98.9% and 98.3% | sign-off coverage |
| DRC, LVS, routing | clean | clean | run release-2 |

**Sign-off.** `make signoff` from a clean checkout of release 2.0 gives
SIGNOFF PASS for `exi` and for its MBIST variant (`signoff/exi_mbist.toml`),
and the project's own checks pass on the routed netlist: the scan shift
through all 16 chains, the four-state run after reset, the SLVT share and
utilization, the clock insertion and skew, and the hold-buffer budget.
**The design is not signed off on every target:** one figure that the
specification sets and that no check measures is missed and stands in
`signoff/pending` with its cause and attempts: the global-route overflow after
repair (8 gcell edges, each over by one track, with a clean detailed route).
`signoff run signoff/exi.toml --release` on the same layout also gives
SIGNOFF PASS. The IR and MBIST figures rest on abstract, typical-only SRAM
models and are estimates.

Pimpernel-EXI is one flat level (`exi`), so flat timing across a hierarchy
does not apply.

## RTL freeze

The RTL is frozen at commit ca29b80 (the last RTL change, made so that every
tool reads the engine's way writes alike). The outline is fixed from the
starting utilization of 52%: a scan-netlist cell area of 10,728 um2 and
28,722 um2 of macros give a die and core of 325.890 x 232.740 um
(75,846 um2, 1.40:1, long edge north). The north pin order is recorded in
`doc/pin_order.rst`. Later RTL changes need a reason from a report, a review
or a failing test.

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
| `make ci` | the test command, which CI runs: testbench, coverage and mutants through the sign-off command, synthesis and placement, equivalence of the placed netlist, early sign-off of the placed design, the floorplan and scan check and its bad inputs |
| `make synth` | synthesis to `build/exi/synth/exi_top.v` |
| `make place` | the layout through global placement |
| `make signoff` | the whole layout, the hold ECO, every sign-off check of the block and of its MBIST variant, the own checks and the hand-off views (72 minutes on 8 threads, run release-2) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the routed design into `build/exi/handoff/` |
| `make checks` | the own checks: scan shift through every chain, four-state run after reset, SLVT share and utilization, clock insertion and skew, hold buffers by class against their budget |
| `make model` | the protocol models, outside CI |

`build/` may be a link to a folder outside the checkout; a clean checkout
makes it.
