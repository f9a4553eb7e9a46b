# Leadwork-SAO

Leadwork-SAO is the SAO and CCSAO estimation block of our VVC encoder core.
It takes one 128x128 CTU of 4:2:0 10-bit video at a time from the deblocking
filter over a 64-bit AXI4-Stream, collects edge, band and cross-component
statistics in flops and eight SRAMs, and sends the chosen SAO parameters,
CCSAO candidates and their rate-distortion costs to the entropy coder. It is
one flat ASAP7 macro (`sao_top`) on one 1.06 GHz clock, with three CCSAO
candidates.

![Routed layout, run15 (5a46ece, the release run of 1.2)](runs/sao_routed.png)

Release 1.1 (commit 4569aa6, run14) is the last release that is signed off.
Release 1.2 is the clock tree that follows the gating, built by commit
5a46ece as run15 and recorded by the commits after it. It is not signed
off: the command ended
`SIGNOFF FAIL sao (not signed off): 28 passed; failed: clocks`, on one
register clock pin at 68.6 ps against the 60 ps limit at TT in both modes,
and `make power` reads the partial load at 45.3% of full load against its
45% limit. Both stand in `signoff/pending` with their cause. Every other
check of the command passed under the release bars, and the insertion, skew
and hold targets of 1.2 were met: the flops are clocked 353.9 to 398.1 ps after the
pin at SS (44.2 ps of skew, against 385.1 to 540.5 ps and 155.4 ps in 1.1),
and hold is +7.8 ps at FF and +16.7 ps at SS in both modes. The register
files sit 19 ps ahead of the flops' window at SS (runs/run15.rst).

Release 1.0 is commit 2dc875e (run12, runs/run12.rst), signed off from an
empty build folder like 1.1.

## Targets and results

All figures of 1.2 are from run15: the sign-off command's, or those of
`make signoff`'s own scripts on the final netlist. run15 built commit
5a46ece with `make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release`, from run14's
placement (its stages up to placement have the same inputs by content, so
they were copied from a rebuild of run14 rather than run again). Release
1.1's figures (run14, 4569aa6) and 1.0's (run12, 2dc875e) stand beside
them.

| Target | Specification or aim | Release 1.2 (run15) | Release 1.1 (run14) | Release 1.0 (run12) |
|---|---|---|---|---|
| Full-load power, TT | at most 12.938 mW (release 1.2) | 13.046 mW (missed) | 12.938 mW | 14.707 mW |
| Idle power | at most 15% of full load | 7.4% (0.969 mW) | 6.5% (0.840 mW) | 5.9% (0.863 mW) |
| Partial-load power | at most 45% of full load, aim 43% | 45.3% (5.913 mW), over the limit | 44.7% (5.789 mW) | 43.7% (6.426 mW) |
| Setup at SS, with OCV and uncertainty | 943 ps; 1.2: no thinner than +12.3 ps | +16.2 ps | +18.1 ps | +12.3 ps |
| Hold at FF and SS, both modes | at least 0; 1.2: at least +5.0 ps | +7.8 ps (FF), +16.7 ps (SS) | +1.1 ps (FF), +3.1 ps (SS) | +4.3 ps (FF) |
| Clock-pin slew at TT | at most 60 ps; 1.2: at most 45.1 ps | 68.6 ps on one pin, over the limit | 43.7 ps | 45.1 ps |
| Latest flop clock arrival at SS | 1.2: at most 450 ps, aim 400 ps | 398.1 ps | 540.5 ps | 512 ps |
| Skew over the flops at SS | 1.2: at most 100 ps, aim 70 ps | 44.2 ps (32.5 ps at FF) | 155.4 ps | 138 ps |
| Register files against the flops' window | within it | 335.2 to 375.1 ps at SS against 353.9 to 398.1 (19 ps early); 193.7 to 215.7 at FF against 192.8 to 225.3 | 373.9 to 429.0 ps | |
| Hold cells | 1.2: fewer than 1.1 | 1,437 | 1,692 | |
| Port skew at SS | at most 47.15 ps; 1.2: at most 35.5 ps | 19.1 ps | 31.6 ps | 35.5 ps |
| Static IR drop per rail | at most 3% | 1.48% (VSS), 1.18% (VDD) | 1.41%, 1.04% | 1.49%, 1.35% |
| SLVT share | at most 28% | 13.3% of 51,356 cells | 13.4% of 51,568 | 13.4% of 52,871 |
| Cycles per CTU, input always valid | at most 9,000 | 8,531 | 8,531 | |
| Size | about 48,000 cells | 47,246 synthesized, 51,356 placed | 47,246, 51,568 | |
| Utilization | 56% at the start | 55.99% at the start, 58.94% final | 55.99%, 59.04% | |
| Flops behind clock gates | at least 90% | 98.9% (9,968 of 10,080) | 98.9% | |
| Routing, DRC, LVS, equivalence, RTL | sign-off | pass, 0 router violations | pass | pass |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass | 100%, 99.8%; 27 of 30, 15 of 20 | |
| Scan shift, eight chains | every chain shifts | 8 of 8, 1,260 flops each | 8 of 8, 1,260 flops each | |
| Control outputs known after reset | four-state | pass | pass | |

The worst setup path (SS) and hold path (FF) of the function mode, from the
command's reports on run15, are in runs/run15_setup_path.txt and
runs/run15_hold_path.txt.

Power is that of the standard cells at TT from the testbench's own
activity on the routed netlist with its SPEF (`make power`). The register
files have placeholder power tables and are left out of the shares.

Release 1.2 keeps the RTL (3d659b0), outline and modes of 1.0 and 1.1. Its
fine clock gates stand at the middle of their registers and drive them
directly or through one level of leaves; the tree builder builds only the
trunk, the shallow sinks of `clk` behind one buffer, the coarse gates' nets
and the larger fine nets; and the branches are balanced by pads of HB delay
cells at the input of each gate or buffer, from the root down, instead of
the tree builder's chains at the root (doc/plan.rst, Clocking and reset).
The ECO keeps hold 8 ps above zero. Where the insertion delay of 1.1 went,
the trials of two kinds and the record of run15 are in runs/run15.rst, with
the fifth review of the clock section in doc/design_review.rst (F1 to F14).

The die is 165.240 x 110.160 µm (18,203 µm²) with a core of 158.760 x
105.840 µm, set at RTL freeze from a 3:2 core and 56% starting
utilization. The requirements plan nine macros. With three CCSAO
candidates the design has eight register files, and the outline holds
those eight.

## Closed and open

Closed: specification, reference model, full-size RTL, testbench,
coverage, mutants, constraints by mode, the flow from synthesis to GDS with
scan, clock tree with its gates at their registers, leaf split and latency
balance at the gates, ECO, port-skew stage and views. Each finding of the
plan's reviews has its test or run (doc/design_review.rst), except where
that table says "not done".

Open:

- One register clock pin at 68.6 ps at TT (limit 60 ps), at the far end
  of a leaf under the fine gate `u_ingest._1444_`, whose 127 registers
  spread over 141 µm. The leaf split judged it before the latency balance
  padded and legalized the tree (runs/run15.rst).
- The partial-load share is 45.3%, over its 45% limit, and full load
  13.046 mW, 0.8% over 1.1's. The tree takes power off the fine gates'
  trees, which switch mostly at full load, and puts pads and a BUFx12f trunk
  on the ungated root; every tree of this kind read 45.2% to 46.7%.
- The register files sit up to 19 ps ahead of the earliest flop at SS,
  inside the flops' window at FF only.
- The mutant scores are one above each bar. The eight survivors are the
  same in every run, and seven of them are proved equivalent by our own
  proofs (`make equiv`, runs/mutants.rst).
- Review cases E3 and E10 (a report of buffers for each original leaf, a
  planted single-load leaf) and F1 (a fine gate too large for one leaf level
  sets the balance target) have no test or change yet
  (doc/design_review.rst).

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
of 5a46ece with an empty HOME passed in 781 s, beside two flow runs.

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
changes. On this machine at seven threads (`NUM_CORES=7`), the flow takes
about 30 minutes from synthesis to global route, 44 minutes and 20 GB in
detailed routing and 43 minutes, with two tries, in the ECO (run15), and `signoff run` with the own
scripts about 30 minutes; results repeat exactly at a fixed thread count.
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
