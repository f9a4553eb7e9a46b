# Leadwork-SAO

Leadwork-SAO is the SAO and CCSAO estimation block of our VVC encoder core.
It takes one 128x128 CTU of 4:2:0 10-bit video at a time from the deblocking
filter over a 64-bit AXI4-Stream, collects edge, band and cross-component
statistics in flops and eight SRAMs, and sends the chosen SAO parameters,
CCSAO candidates and their rate-distortion costs to the entropy coder. It is
one flat ASAP7 macro (`sao_top`) on one 1.06 GHz clock, with three CCSAO
candidates.

![Routed layout, run2](runs/sao_routed.png)

The design is **not signed off**. run2 (flow at 18c80be, RTL of 3179a8a) went
through the clock tree, routing (0 router violations), finishing, GDS and
views, and its full `signoff run` misses by a few picoseconds (below); the
open items stand in `signoff/pending`. The activity-gated RTL and the flow
fixes found on the way (scan chains by clock net, HB cells for hold, gated
reset-over-enable registers, ECO on per-corner parasitics) are merged, and
their layout (run4) is routed with 0 router violations; its ECO, GDS and
sign-off run are next.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS with OCV and uncertainty | 943 ps | WNS 0 ps, TNS 0 after placement, ideal clocks | run1, d550199 |
| Cycles per CTU, input always valid | at most 9,000 | 8,531 | bench workload, d550199 |
| Size | about 48,000 cells | 47,280 cells, 3 candidates | run1, d550199 |
| Outline | 3:2 at 56% starting utilization | die 165.46 x 110.16 µm, core 158.98 x 105.84 µm, 56.00% | run1, d550199 |
| SLVT share | at most 28% | 12.0% after placement | run1, d550199 |
| Flops behind clock gates | at least 90% | 96.8% before the clock tree | run1, d550199 |
| Static IR drop per rail | at most 3% | 1.39% (flow estimate at SS, SRAM estimates) | run1, d550199 |
| Idle power | at most 15% of full load | 12.9% (full-load SPEF incomplete, not accepted) | run2, 18c80be |
| Partial-load power | at most 45% of full load | 55.4% (run1 RTL); 44.8% on the run4 synthesized netlist | run1; run4 |
| Setup, hold (extracted, SS) | 0 | -4.4 ps setup on one path, -8.3 ps hold on two | run2, 18c80be |
| Routing, LVS, equivalence | sign-off | router 0 violations; LVS, equiv, crossings pass | run2, 18c80be |
| Outline for freeze (run4 RTL) | 3:2 at 56% | die 165.024 x 110.160 µm, 18,179 µm² (core 158.544 x 105.840 µm) | run4, f0f3160 |

Function, checked by the machine's `signoff` command (`--only
lock,design,bench,mutants` at d550199): the twelve testbench runs pass
bit-exact against the reference model, and the mutants caught are 26 of 30
over all modules and 16 of 20 in control logic (bars 26 and 14). Coverage
of the RTL by the twelve runs is 100% of lines and 99.8% of branches
(`--only coverage` at 4fd484d). All twelve runs also pass on the
synthesized netlist from random and all-ones starts (`--only gatesim`,
runs/gatesim.rst); the routed netlist does not exist yet.

## Closed and open

Closed: specification, reference model, full-size RTL, testbench, constraints
by mode, synthesis, floorplan, power grid, scan stitch and placement at
943 ps, the early sign-off check of the constraints and taps.

Open, each in `signoff/pending` where it has a key:

- Clock tree, hold repair, routing, GDS, views and the full `signoff run`.
- Power at idle and at partial load, and the scan shift and four-state
  simulations of the final netlist.
- Eight surviving mutants, each read as unreachable but not proved
  (runs/mutants.rst). The all-module score has no margin above its bar.
- The locked size limit is twice the planned cell count (`cells-planned`).

## Building and testing

The test command, which CI runs, is `bash .ci/run` (it installs what is
missing and calls `make ci`). It needs, on the machine: the `signoff`
command, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 platform under `$FLOW_HOME`.
`signoff` is the project's sign-off; only SIGNOFF PASS is signed off.

| Command | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make test-model` | runs the model's hand-worked tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth floorplan pdn place` | the flow, one checkpoint per stage under `build/sao/` |
| `make ci-flow` | the flow through global placement with the constraint, grid and floorplan checks |
| `make check-gating` | share of flops behind clock gates |
| `make ci` | everything CI runs |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Where things are

| Path | Contents |
|---|---|
| `doc/` | the plan, the interface specification, integration notes, the review table |
| `rtl/`, `models/` | the RTL and the SRAM simulation models |
| `model/`, `tests/` | the reference model, the case generator and its cases |
| `tb/` | the self-checking testbench |
| `constraints/`, `flow/`, `flow.mk` | SDC by mode and the flow scripts |
| `signoff/` | the sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | the run table and the records of runs that decided something |
