# Leadwork-SAO

Leadwork-SAO is the SAO and CCSAO estimation block of our VVC encoder core.
It takes one 128x128 CTU of 4:2:0 10-bit video at a time from the deblocking
filter over a 64-bit AXI4-Stream, collects edge, band and cross-component
statistics in flops and eight SRAMs, and sends the chosen SAO parameters,
CCSAO candidates and their rate-distortion costs to the entropy coder. It is
one flat ASAP7 macro (`sao_top`) on one 1.06 GHz clock, with three CCSAO
candidates.

![Routed layout, run16 (903ceee, the release run of 1.2)](runs/sao_routed.png)

Release 1.2 is commit 903ceee, built as run16 by one `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` from a fresh clone with an empty build
folder. Its clock tree follows the gating and is balanced at the gates. The
command failed that run only on the two pending rows for clock-pin slew,
since nothing failed under them any more, and every own script passed. The
pending list was then emptied (commit 6d23922, no flow input changed), and
`signoff run --release` of that commit on run16's build folder ended
`SIGNOFF PASS sao: 29 passed`. The flops are clocked 322.7 to 391.9 ps after the pin at SS
(69.2 ps of skew, against 385.1 to 540.5 ps and 155.4 ps in 1.1), hold is
+7.9 ps at FF and +8.8 ps at SS in both modes, and full-load power is
12.283 mW with the partial load at 44.7% (runs/run16.rst). Release 1.1
(commit 4569aa6, run14) was the last release before it.

Release 1.0 is commit 2dc875e (run12, runs/run12.rst), signed off from an
empty build folder like 1.1 and 1.2.

## Targets and results

All figures of 1.2 are from run16: the sign-off command's, or those of
`make signoff`'s own scripts on the final netlist. run16 built commit
903ceee with `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` from an
empty build folder. Release 1.1's figures (run14, 4569aa6) and 1.0's
(run12, 2dc875e) stand beside them.

| Target | Specification or aim | Release 1.2 (run16) | Release 1.1 (run14) | Release 1.0 (run12) |
|---|---|---|---|---|
| Full-load power, TT | at most 12.938 mW (release 1.2) | 12.283 mW | 12.938 mW | 14.707 mW |
| Idle power | at most 15% of full load | 6.4% (0.790 mW) | 6.5% (0.840 mW) | 5.9% (0.863 mW) |
| Partial-load power | at most 45% of full load, aim 43% | 44.7% (5.494 mW) | 44.7% (5.789 mW) | 43.7% (6.426 mW) |
| Setup at SS, with OCV and uncertainty | 943 ps; 1.2: no thinner than +12.3 ps | +17.1 ps | +18.1 ps | +12.3 ps |
| Hold at FF and SS, both modes | at least 0; 1.2: at least +5.0 ps | +7.9 ps (FF), +8.8 ps (SS) | +1.1 ps (FF), +3.1 ps (SS) | +4.3 ps (FF) |
| Clock-pin slew at TT | at most 60 ps; 1.2: at most 45.1 ps | 44.3 ps | 43.7 ps | 45.1 ps |
| Latest flop clock arrival at SS | 1.2: at most 450 ps, aim 400 ps | 391.9 ps | 540.5 ps | 512 ps |
| Skew over the flops at SS | 1.2: at most 100 ps, aim 70 ps | 69.2 ps (44.0 ps at FF) | 155.4 ps | 138 ps |
| Register files against the flops' window | within it | 322.4 to 361.6 ps at SS against 322.7 to 391.9 (0.3 ps early); 177.6 to 199.0 at FF against 174.3 to 218.3 | 373.9 to 429.0 ps | |
| Hold cells | 1.2: fewer than 1.1 | 1,393 | 1,692 | |
| Port skew at SS | at most 47.15 ps; 1.2: at most 35.5 ps | 27.7 ps | 31.6 ps | 35.5 ps |
| Static IR drop per rail | at most 3% | 1.60% (VSS), 1.04% (VDD) | 1.41%, 1.04% | 1.49%, 1.35% |
| SLVT share | at most 28% | 13.3% of 51,057 cells | 13.4% of 51,568 | 13.4% of 52,871 |
| Cycles per CTU, input always valid | at most 9,000 | 8,531 | 8,531 | |
| Size | about 48,000 cells | 47,246 synthesized, 51,057 placed | 47,246, 51,568 | |
| Utilization | 56% at the start | 55.99% at the start, 58.61% final | 55.99%, 59.04% | |
| Flops behind clock gates | at least 90% | 98.9% (9,968 of 10,080) | 98.9% | |
| Routing, DRC, LVS, equivalence, RTL | sign-off | pass, 0 router violations | pass | pass |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass | 100%, 99.8%; 27 of 30, 15 of 20 | |
| Scan shift, eight chains | every chain shifts | 8 of 8, 1,260 flops each | 8 of 8, 1,260 flops each | |
| Control outputs known after reset | four-state | pass | pass | |

The worst setup path (SS) and hold path (FF) of the function mode, from the
command's reports on run16, are in runs/run16_setup_path.txt and
runs/run16_hold_path.txt.

Power is that of the standard cells at TT from the testbench's own
activity on the routed netlist with its SPEF (`make power`). The register
files have placeholder power tables and are left out of the shares.

Release 1.2 keeps the RTL (3d659b0), outline and modes of 1.0 and 1.1. Its
fine clock gates stand at the middle of their registers and drive them
directly or through one level of leaves; the tree builder builds only the
trunk, the shallow sinks of `clk` behind one buffer, the coarse gates' nets
and the larger fine nets, with no dummy loads; a leaf is split when it is
slow on the estimate or reaches a register beyond 40 µm; and the branches
are balanced first by smaller buffers above the fine gates on early
branches, then by pads of HB delay cells at the input of each gate or
buffer, one tree level a round, from the root down (doc/plan.rst, Clocking
and reset). The ECO keeps hold 8 ps above zero. The trials and the record
of run16 are in runs/run16.rst, with the sixth review of the clock section
in doc/design_review.rst (G1 to G11).

The die is 165.240 x 110.160 µm (18,203 µm²) with a core of 158.760 x
105.840 µm, set at RTL freeze from a 3:2 core and 56% starting
utilization. The requirements plan nine macros. With three CCSAO
candidates the design has eight register files, and the outline holds
those eight.

## Closed and open

Closed: specification, reference model, full-size RTL, testbench,
coverage, mutants, constraints by mode, the flow from synthesis to GDS with
scan, clock tree with its gates at their registers, leaf split by slew and
reach, latency balance at the gates, ECO, port-skew stage and views. Each finding of the
plan's reviews has its test or run (doc/design_review.rst), except where
that table says "not done".

Open:

- The size steps of the balance are judged right after each swap, while
  the timer has dropped the buffer's estimated parasitics, so the root
  buffer went from BUFx12f to BUFx4f and the latest registers stand up to
  22 ps past the pads' target. Judging each step on a fresh estimate
  (trial gt10i, branch `gt10i`) kept them on target with the same power at
  global route and is not in 1.2 (runs/run16.rst).
- The register files' earliest clock pin is 0.3 ps ahead of the earliest
  flop at SS, and inside the flops' window at FF.
- The partial-load share meets its limit (44.7%) but not the 43% aim.
- The mutant scores are one above each bar. The eight survivors are the
  same in every run, and seven of them are proved equivalent by our own
  proofs (`make equiv`, runs/mutants.rst).
- Review cases F1 (a fine gate too large for one leaf level still sets the
  balance target), G1 (the sixteenth balance round still added pads), G3,
  G4, G5, G8 and G11 have no change yet (doc/design_review.rst).

The ECO stage reads the routed database with parasitics extracted in a
session of its own, since extraction drops the router's patches and a route
after it ripped up every net. It repairs setup and hold by threshold swaps,
which change no wire, and reads the routed SPEF again after each round.
Where setup misses or hold is within 8 ps of a miss, judged with scan_en
held as in each sign-off mode, it adds cells and routes the touched nets in
one incremental pass and passes near the markers. `flow/eco.sh` retries it
when the router stops on a pin without an access point (DRT-1231), with
that pin's net routed again. The port-skew stage then swaps clock buffers
above the latest port registers to a faster threshold flavour, which also
changes no wire, until every port register is within 40 ps of the mean
clock arrival (runs/run12.rst).

The views for chip integration (GDS, the LEF abstract with its M9 supply
pins, Liberty at SS, FF and TT, netlists with and without physical cells,
SPEF by corner and one SDC per mode) are built by `make views` and read
back by `make views-check`. doc/integration.rst gives the integration
notes.

## Building and testing

The test command, which CI runs, is `bash .ci/run` (it installs what is
missing and calls `make ci`). It needs, on the machine: the `signoff`
command, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 platform under `$FLOW_HOME`.
`signoff` is the project's sign-off; only SIGNOFF PASS is signed off.
`make ci` runs its function checks (ten cores) and the flow through
global placement (four) side by side. A run of `.ci/run` from a fresh clone
of 903ceee with an empty HOME passed in 891 s, beside two flow runs.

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
| `make clock-tables` | clock arrival by gate level and coarse gate, the stages of each, hold cells by branch pair |
| `make tree-estimate` | power estimate of a tree-stage or global-route database before routing |
| `make views-check` | the integration views read back in plain OpenSTA and against the database |
| `make ci-flow` | the flow through global placement with the constraint, grid and floorplan checks |
| `make ci` | everything CI runs |
| `make equiv`, `make equiv-selftest` | equivalence proofs of mutants that no port-level test reaches, and the copies they must refute |

Each own script has a `-selftest` target that feeds it a bad input and
expects it to fail. A stage runs again when the content of its inputs
changes. On this machine at eight threads (`NUM_CORES=8`), the flow takes
about 35 minutes from synthesis to global route, 43 minutes and 20 GB in
detailed routing and 53 minutes and 23 GB, with two tries, in the ECO
(run16), and `signoff run` with the own scripts about 35 minutes; results
repeat exactly at a fixed thread count.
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
