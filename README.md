# Leadwork-SAO

Leadwork-SAO is the SAO and CCSAO estimation block of our VVC encoder core.
It takes one 128x128 CTU of 4:2:0 10-bit video at a time from the deblocking
filter over a 64-bit AXI4-Stream, collects edge, band and cross-component
statistics in flops and eight SRAMs, and sends the chosen SAO parameters,
CCSAO candidates and their rate-distortion costs to the entropy coder. It is
one flat ASAP7 macro (`sao_top`) on one 1.06 GHz clock, with three CCSAO
candidates.

![Routed layout, run17 (the release run of 1.3; the same layout as run16)](runs/sao_routed.png)

Release 1.3 is commit 9f06da7. Its flow (834c64f) was built as run17 by
`make gds NUM_CORES=8` from a fresh clone with an empty build folder, and
its views and checks by `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`
of 7d7f50d on the same folder. It is **not signed off**: the sign-off
command passes (`signoff run --release` of 9f06da7 on run17's build
folder ended `SIGNOFF PASS sao: 29 passed`), but `make power` reads the partial load
at 45.4% of full load with the testbench's default activity, against the
45% limit. That miss stands in `signoff/pending` with its cause.

The shift mode now times `scan_en` with its 3 ns budget at the 10 ns
shift clock (setup +4.586 ns at SS, hold +9.2 ps at FF), and the shift-mode
Liberty views carry its arcs. The layout is run16's, cell for cell, so the
other figures equal release 1.2's. run19 built c7eea91, which adds the RTL
scan-output bench, from an empty build folder: the same cell count, wire length and slacks, `signoff run
--release` ended `SIGNOFF PASS`, and `make power` missed the partial load
at 45.4% as before (runs/run19.rst). Releases 1.2 (903ceee, run16), 1.1
(4569aa6, run14) and 1.0 (2dc875e, run12) came before it.

## Targets and results

All figures of 1.3 are from run17: the sign-off command's, or those of
`make signoff`'s own scripts on the final netlist (runs/run17.rst).
Release 1.2's figures (run16) and 1.1's (run14) stand beside them.

| Target | Specification or aim | Release 1.3 (run17) | Release 1.2 (run16) | Release 1.1 (run14) |
|---|---|---|---|---|
| Full-load power, TT | at most 12.938 mW (release 1.2) | 12.283 mW | 12.283 mW | 12.938 mW |
| Idle power | at most 15% of full load | 6.4% (0.790 mW) | 6.4% (0.790 mW) | 6.5% (0.840 mW) |
| Partial-load power, lines zeroed between beats (testbench default) | at most 45% of full load, aim 43% | **45.4% (5.577 mW), missed** | not measured | not measured |
| Partial-load power, lines held between beats (assumed) | figure only | 44.7% (5.494 mW) | 44.7% (5.494 mW) | 44.7% (5.789 mW) |
| Setup at SS, with OCV and uncertainty | 943 ps; no thinner than +12.3 ps | +17.1 ps (estimate: register-file arc) | +17.1 ps (estimate) | +18.1 ps |
| `scan_en` in shift mode, 3 ns budget | setup and hold at SS and FF | setup +4.586 ns (SS), +5.276 ns (FF); hold +26.8 ps (SS), +9.2 ps (FF) | not timed | not timed |
| Hold at FF and SS, both modes | at least 0; at least +5.0 ps | +7.9 ps (FF), +8.8 ps (SS) | +7.9 ps (FF), +8.8 ps (SS) | +1.1 ps (FF), +3.1 ps (SS) |
| Clock-pin slew at TT | at most 60 ps; at most 45.1 ps | 44.3 ps | 44.3 ps | 43.7 ps |
| Latest flop clock arrival at SS | at most 450 ps, aim 400 ps | 391.9 ps | 391.9 ps | 540.5 ps |
| Skew over the flops at SS | at most 100 ps, aim 70 ps | 69.2 ps (44.0 ps at FF) | 69.2 ps | 155.4 ps |
| Register files against the flops' window | within it | 322.4 to 361.6 ps at SS against 322.7 to 391.9 (0.3 ps early); 177.6 to 199.0 at FF against 174.3 to 218.3 | the same | 373.9 to 429.0 ps |
| Hold cells | fewer than 1.1 | 1,393 | 1,393 | 1,692 |
| Port skew at SS | at most 47.15 ps; at most 35.5 ps | 27.7 ps | 27.7 ps | 31.6 ps |
| Static IR drop per rail | at most 3% | 1.60% (VSS), 1.04% (VDD) | 1.60%, 1.04% | 1.41%, 1.04% |
| SLVT share | at most 28% | 13.3% of 51,057 cells | 13.3% | 13.4% of 51,568 |
| Cycles per CTU, input always valid | at most 9,000 | 8,531 | 8,531 | 8,531 |
| Size | about 48,000 cells planned | 47,246 synthesized (44,924 counted by the command, buffers and ties aside), 51,057 placed | 47,246, 51,057 | 47,246, 51,568 |
| Utilization | 56% at the start | 55.99% at the start, 58.61% final | 55.99%, 58.61% | 55.99%, 59.04% |
| Flops behind clock gates | at least 90% | 98.9% (9,968 of 10,080) | 98.9% | 98.9% |
| Routing, DRC, LVS, equivalence, RTL | sign-off | pass, 0 router violations | pass | pass |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass | pass | 100%, 99.8%; 27 of 30, 15 of 20 |
| Scan shift, eight chains | every chain shifts | 8 of 8, 1,260 flops each | 8 of 8 | 8 of 8 |
| Control outputs known after reset | four-state | pass | pass | pass |

The worst setup path (SS) and hold path (FF) of the function mode, from the
command's reports, are in runs/run16_setup_path.txt and
runs/run16_hold_path.txt; run17's reports give the same paths line for
line.

The setup figure is an estimate. Its worst path starts at the clock pin of
lane 2's CCSAO register file and ends in its bank's sum register, the
forwarded-accumulate loop, and the register file's read arc of 239.8 ps is
its typical-only view (218 ps) times the 1.10 derate. The loop still closes
as long as that read takes at most 256.9 ps at SS, 1.18 times its typical
view.

Power is that of the standard cells at TT from the testbench's own
activity on the routed netlist with its SPEF (`make power`). The
testbench drives TDATA, TUSER and TLAST to zero between beats by default,
which is the judged figure. The held-lines figure assumes that the source
keeps the last beat on those lines, which AXI4-Stream does not require.
The register files have placeholder power tables and are left out of the
shares.

Release 1.3 keeps the RTL (3d659b0), outline, clock tree and layout of
1.2. Its fine clock gates stand at the middle of their registers and drive
them directly or through one level of leaves; the tree builder builds only
the trunk, the shallow sinks of `clk` behind one buffer, the coarse gates'
nets and the larger fine nets, with no dummy loads; a leaf is split when it
is slow on the estimate or reaches a register beyond 40 µm; and the branches
are balanced first by smaller buffers above the fine gates on early
branches, then by pads of HB delay cells at the input of each gate or
buffer, one tree level a round, from the root down (doc/plan.rst, Clocking
and reset). The ECO keeps hold 8 ps above zero. The records of the tree are
in runs/run16.rst, with the sixth review of the clock section in
doc/design_review.rst (G1 to G11).

The die is 165.240 x 110.160 µm (18,203 µm²) with a core of 158.760 x
105.840 µm, set at RTL freeze from a 3:2 core and 56% starting
utilization. The requirements plan nine macros. With three CCSAO
candidates the design has eight register files, and the outline holds
those eight.

## Closed and open

Closed: specification, reference model, full-size RTL, testbench,
coverage, mutants, constraints by mode (with `scan_en` timed in shift
mode), the flow from synthesis to GDS with scan, clock tree with its gates
at their registers, leaf split by slew and reach, latency balance at the
gates, ECO, port-skew stage and views in both modes. Each finding of the
plan's reviews has its test or run (doc/design_review.rst), except where
that table says "not done".

Open:

- The partial load reads 45.4% of full load with the testbench's default
  activity between beats, over the 45% limit (44.7% with the lines held).
  Each of the 66 data, user and last lines crosses four BUFx2 hold cells
  and its input buffer before the input register, and zeroed lines switch
  them about twice as often at half rate (runs/run17.rst). The aim of 43%
  is not met either way.
- The size steps of the balance are judged right after each swap, while
  the timer has dropped the buffer's estimated parasitics, so the root
  buffer went from BUFx12f to BUFx4f and the latest registers stand up to
  22 ps past the pads' target. Judging each step on a fresh estimate
  (trial gt10i, branch `gt10i`) kept them on target with the same power at
  global route and is not in the flow (runs/run16.rst).
- The register files' earliest clock pin is 0.3 ps ahead of the earliest
  flop at SS, and inside the flops' window at FF.
- At a release the command judges coverage and mutants by the design's
  own bench alone, which can't see the RTL's tied `scan_out`, so a fault
  there shows in `make ci` and in runs without `--release`, not in the
  release run itself.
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
at 0 and free as in the two sign-off modes, it adds cells and routes the touched nets in
one incremental pass and passes near the markers. `flow/eco.sh` retries it
when the router stops on a pin without an access point (DRT-1231), with
that pin's net routed again. The port-skew stage then swaps clock buffers
above the latest port registers to a faster threshold flavour, which also
changes no wire, until every port register is within 40 ps of the mean
clock arrival (runs/run12.rst).

The views for chip integration (GDS, the LEF abstract with its M9 supply
pins, Liberty at SS, FF and TT in each mode, netlists with and without physical cells,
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
of 5df0a1e with an empty HOME passed in 1,260 s.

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

The sign-off configuration adds one bench of its own, `tests/scan_tie_tb.sv`,
for the RTL alone: the RTL has no scan chains, and the bench checks that
`scan_out` is 0 in every cycle, through two resets and random traffic,
while `scan_in` changes at random. The main bench can't check this, since
it also runs on the layout netlist, where the stitched chains drive
`scan_out`. The command counts the added bench in coverage and mutants,
so it runs in `make ci`, but not at a release.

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
| `model/`, `tests/` | the reference model, the case generator and its cases, the RTL's scan-output bench |
| `tb/` | the self-checking testbench |
| `constraints/`, `flow/`, `flow.mk` | SDC by mode and the flow scripts |
| `signoff/` | the sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | the run table and the records of runs that decided something |
