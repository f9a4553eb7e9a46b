# Leadwork-SAO

Leadwork-SAO is the SAO and CCSAO estimation block of our VVC encoder core.
It takes one 128x128 CTU of 4:2:0 10-bit video at a time from the deblocking
filter over a 64-bit AXI4-Stream, collects edge, band and cross-component
statistics in flops and eight SRAMs, and sends the chosen SAO parameters,
CCSAO candidates and their rate-distortion costs to the entropy coder. It is
one flat ASAP7 macro (`sao_top`) on one 1.06 GHz clock, with three CCSAO
candidates.

![Routed layout, run11 (a17f41c, after its ECO)](runs/sao_routed.png)

The design is **not signed off**, and release 1.0 is not made. The last
layout that passed every check of the sign-off command is run7 (commit
3d659b0, `SIGNOFF PASS sao: 29 passed`), whose partial-load power missed
its limit. The flow has since rebuilt the clock tree's latency-balancing
chains from delay cells on global-route wires (the chains stage). run9, a
clean `make signoff` of commit ae16bca, routed that flow with 0 violations
and reads a partial load of 43.7% of full load on its routed wires, inside
the 45% limit, but misses setup and hold before its ECO. run11, its ECO, routes only the
nets that the ECO touches and passes the command's slack, but the routed
clock tree leaves port skew over its limit, and no layout of the current
flow has yet passed the whole sign-off command.

## Targets and results

All figures are from run7 (commit 3d659b0), the last signed-off layout:
the sign-off command's or those of `make signoff`'s own scripts on the final
netlist. The partial-load row also gives run9's routed figure.

| Target | Specification | Measured |
|---|---|---|
| Clock at SS with OCV and uncertainty | 943 ps | setup +10.8 ps (SS), hold +5.7 ps (FF), extracted |
| Cycles per CTU, input always valid | at most 9,000 | 8,531 |
| Size | about 48,000 cells | 47,246 synthesized, 44,924 logic cells |
| SLVT share | at most 28% | 13.4% of 52,847 cells |
| Utilization | 56% at the start | 55.99% at the start, 60.68% final |
| Flops behind clock gates | at least 90% | 98.9% (9,968 of 10,080) |
| Clock insertion, skew (SS) | | 400 to 510 ps at the flops, skew 109 ps; SRAMs 369 to 403 ps |
| Clock-pin slew at TT, port skew | 60 ps, 47.2 ps | 46.1 ps, 40.7 ps |
| Static IR drop per rail | at most 3% | 1.77% |
| Idle power | at most 15% of full load | 10.3% (1.62 of 15.78 mW) |
| Partial-load power | at most 45% of full load | **47.7%** (7.53 mW); 46.7% with the corrected windows; run11 (a17f41c, chains flow after its ECO) 43.7% |
| Routing, DRC, LVS, equivalence, RTL | sign-off | pass, 0 router violations |
| Scan shift, eight chains | every chain shifts | 8 of 8, 1,260 flops each |
| Control outputs known after reset | four-state | pass |

Power is that of the standard cells at TT from the testbench's own
activity on the routed netlist with its SPEF (`make power`). The register
files have placeholder power tables and are left out of the shares.

### Proposed outline for RTL freeze

From the scan-inserted netlist of the final RTL and flow (run7, 47,246
cells as the sign-off's size check counts them) plus the eight register
files, at a 3:2 core and 56% starting utilization:

| | Width | Height | Area |
|---|---|---|---|
| Die | 165.240 µm | 110.160 µm | 18,203 µm² |
| Core | 158.760 µm | 105.840 µm | 16,803 µm² |

The requirements plan nine macros. With three CCSAO candidates the design
has eight register files, and the outline holds those eight.

## Closed and open

Closed: specification, reference model, full-size RTL, testbench, coverage
(100% of lines, 99.8% of branches), mutants (90% over all modules, 75% in
control logic), constraints by mode, the flow from synthesis to GDS with
scan, clock tree, ECO and views, one `make signoff` from a clean checkout,
and every check of the sign-off command on run7: setup and hold, clocks,
electrical, DRC, LVS, routing, equivalence, RTL comparison, crossings, IR
drop and the gate-level runs. Scan shift, reset four-state, idle power,
SLVT share and gated flops pass. Each finding of the plan's review has
its test or run passing. The clock-section findings C1 to C7 rest partly
on run9, which has no sign-off (doc/design_review.rst).

Partial-load power passes on run11, the ECO's layout of the chains flow:
43.7% of full load (limit 45%, idle 5.9%), 0.7 points above the 43% that
was aimed at (runs/run11.rst).

Open, each in `signoff/pending`:

- `sao:clocks:port_skew/func/SS/clk`: run11, run9's routed layout after the ECO, passes the
  command's slack (setup +10.6 ps, hold +4.3 ps), electrical and routing
  groups, but two port registers sit over the port skew limit (50.0 ps
  against 47.15 ps). The miss comes from the chains flow's routed clock
  tree and was there before the ECO (49.3 ps). Every other check of the
  full `signoff run` passed on run11 (`SIGNOFF FAIL sao: 28 passed;
  failed: clocks`, runs/run11.rst).

The ECO stage reads the routed database with parasitics extracted in a
session of its own, since extraction drops the router's patches and a route
after it ripped up every net. It repairs setup and hold by threshold swaps,
which change no wire, and reads the routed SPEF again after each round.
Only when setup or hold still miss, judged with scan_en held as in each
sign-off mode, does it add cells and route the touched nets in one
incremental pass and passes near the markers. `flow/eco.sh` retries it when
the router stops on a pin without an access point (DRT-1231), with that
pin's net routed again (runs/run11.rst).

The views for chip integration (Liberty at SS, FF and TT, the LEF abstract
with its M9 supply pins, netlists with and without physical cells, SPEF by
corner and one SDC per mode) are built by `make views` and read back by
`make views-check`. They were read back once, on run9's routed layout
before its ECO, and agreed with the database (runs/run9.rst). doc/integration.rst
gives the integration notes.

## Building and testing

The test command, which CI runs, is `bash .ci/run` (it installs what is
missing and calls `make ci`). It needs, on the machine: the `signoff`
command, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 platform under `$FLOW_HOME`.
`signoff` is the project's sign-off; only SIGNOFF PASS is signed off.
`make ci` runs its function checks (ten cores) and the flow through
global placement (four) side by side. A run of `.ci/run` from a fresh clone
of 9cdbb4e with an empty HOME passed in 1,362 s, beside an eight-thread ECO
on the same machine.

| Command | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make test-model` | runs the model's hand-worked tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow` | synthesis to GDS and the integration views, one checkpoint per stage under `build/sao/` |
| `make signoff` | the flow, the full `signoff run`, then the own scripts below; fails if either fails |
| `make scan-shift`, `make reset-xstate` | scan shift through all eight chains, four-state reset (Icarus) |
| `make power` | standard-cell power at TT for full, idle and partial load, with a breakdown by cell class |
| `make metrics` | SLVT share, utilization, insertion delay and skew, gated flops |
| `make clock-report`, `make layout-image` | clock-pin slew and port-register arrival by corner; the layout picture |
| `make views-check` | the integration views read back in plain OpenSTA and against the database |
| `make ci-flow` | the flow through global placement with the constraint, grid and floorplan checks |
| `make ci` | everything CI runs |
| `make equiv`, `make equiv-selftest` | equivalence proofs of mutants that no port-level test reaches, and the copies they must refute |

Each own script has a `-selftest` target that feeds it a bad input and
expects it to fail. A stage runs again when the content of its inputs
changes. Detailed routing takes about 3.2 hours and 21 GB at eight threads
(`NUM_CORES=8`) on the chains flow, and an ECO route about an hour; results repeat exactly at a fixed thread count.
`runs/signoff.csv` is written by `signoff run --record`.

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
