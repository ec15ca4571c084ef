# Pimpernel-EXI

Pimpernel-EXI is the media-pinhole expectation index of a session border
controller. The host installs up to 2,048 expectations (keyed by the local
address index, port and protocol, with a remote address and port that may be
wildcarded), and the packet parser asks one lookup per core clock whether a
remote endpoint may use a pinhole. It is built flat in ASAP7 at 800 MHz with
17 SRAM macros, memory BIST and scan.

![Routed layout of Pimpernel-EXI](runs/final_small.png)

## Targets and results

Figures come from the RTL frozen at commit ca29b80, with the testbench of
commit 99d8582, and from the layout rebuilt from it with the flow of commit
17ee9b8 (run `final`, record `runs/final.rst`), signed off by
`signoff run signoff/exi.toml`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup, all three modes, SS 0.63 V 100 C with OCV | met | func and mbist +131 ps, shift +683 ps | run final, sign-off slack |
| Hold at SS and FF | met | +17.7 ps (FF), +38.0 ps (SS) | run final, sign-off slack |
| Lookup latency to a decision at the first node | at most 13 cycles | 11 | bench `latency` |
| Latency per further node | at most 3 cycles | 3 | bench `latency` |
| Sustained lookups, mean walk of two | at least 990 per 1,000 cycles | 1,000 | bench `workload` |
| Single-key rate at depth 2 | 400 per 1,000 cycles (specification) | 454 | bench `hotkey` |
| SLVT share of cells | at most 28% | 1.9% | own check, run final |
| Starting utilization | 52% | 52.0% at the floorplan, 55.0% routed | run final |
| Static IR drop per rail, func | at most 2% | 3.32% VDD, 2.87% VSS (estimate) | run final, sign-off ir |
| Static IR drop per rail, full MBIST | at most 2% | 3.31% VDD, 2.86% VSS (estimate) | run final, `signoff/exi_mbist.toml` |
| MBIST March of all 17 macros | at most 12,000 cycles | 2,582, fault in each macro caught | bench `mbist` |
| Scan chains | 16, lengths within 5% | 16 of 992 flops, flushed by the scan shift simulation of the placed netlist | own checks |
| Clock skew / insertion, SS | under 60 ps / about 300 ps | 49 ps / 460 ps | run final, sign-off clocks |
| Cells at synthesis | about 50,000 estimated | 62,252 | run final |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | CI, sign-off mutants |
| Coverage | 90% of lines and branches | 98.9% and 98.3% | sign-off coverage |
| DRC, LVS, routing | clean | clean | run final |

**The design is not signed off.** The last full run ends SIGNOFF FAIL: the
electrical check failed without a pending row, and five checks failed only
because their old pending rows had nothing left under them, which were then
removed. The items still open stand in `signoff/pending` with their figures
and causes:
the IR drop in functional mode (3.3%), two command-port inputs without a port
buffer, the IR drop at full MBIST activity (3.3%), the clock
insertion delay and the hold-buffer count. The IR figures rest on abstract
SRAM models and are estimates.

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
| `runs/runs.rst` | the table of layout runs, with a record of each |

## Building

The tools that the project needs are the sign-off command `signoff`, which is
the project's sign-off and judges every check, and the synthesis, place and
route, simulation and equivalence tools named in `tools/README.rst`, with
their versions and the step each runs. OpenROAD-flow-scripts, Yosys,
Verilator, KLayout and the ASAP7 platform come from the machine; `make model`
also needs Debian's `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command, which CI runs: testbench, coverage and mutants through the sign-off command, synthesis and placement, equivalence of the placed netlist, early sign-off of the placed design, the floorplan and scan check and its bad inputs |
| `make synth` | synthesis to `build/exi/synth/exi_top.v` |
| `make place` | the layout through global placement |
| `make signoff` | the whole layout, the hold ECO, every sign-off check, IR at full MBIST activity, the own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the routed design into `build/exi/handoff/` |
| `make checks` | the own checks: scan shift through every chain, four-state run after reset, SLVT share and utilization, clock insertion and skew |
| `make model` | the protocol models, outside CI |

`build/` may be a link to a folder outside the checkout; a clean checkout
makes it.
