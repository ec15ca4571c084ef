# Pimpernel-EXI

Pimpernel-EXI is the media-pinhole expectation index of a session border
controller: it holds up to 2,048 expectations and answers one lookup per core
clock. It is built flat in ASAP7 at 800 MHz, with 17 SRAM macros, memory BIST
and scan. The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`.

## Targets and results

| Target | Limit | Measured |
| --- | --- | --- |
| core clock | 1.25 ns | not yet signed off |
| cells at synthesis | about 57,000 planned | 63,067 (first full synthesis, `runs/first_synthesis.rst`) |
| SLVT share | at most 28% | 0.1% at synthesis |
| placed netlist equal to the RTL | proved | proved, with scan stitched |

The design is not signed off. Open items are listed in `tb/pending`.

## Building

| Command | What it does |
| --- | --- |
| `make synth` | synthesis to `build/exi/synth/exi_top.v` |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make place` | the layout flow through global placement |
| `make equivalence` | the placed netlist against the RTL |
| `make ci` | the CI checks, as `.ci/run` runs them |
| `make signoff` | everything to GDS and the full sign-off run |
| `make model` | the protocol models, outside CI |

The test command is `make ci`. Constraints are in `constraints/`, one file a
mode (`func`, `mbist`, `shift`) and `flow.sdc` for synthesis and layout. The
tools that run each step, and their versions, are listed in `tools/README.rst`.
