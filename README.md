# Leadwork-SAO

Leadwork-SAO is the SAO and CCSAO estimation block of our VVC encoder core.
It takes one 128x128 CTU of 4:2:0 10-bit video at a time from the deblocking
filter over a 64-bit AXI4-Stream, collects edge, band and cross-component
statistics in flops and eight SRAMs, and sends the chosen SAO parameters,
CCSAO candidates and their rate-distortion costs to the entropy coder. It is
one flat ASAP7 macro (`sao_top`) on one 1.06 GHz clock, with three CCSAO
candidates.

![Routed layout, run14 (3a6b689, the release run of 1.1)](runs/sao_routed.png)

Release 1.1 is commit 4569aa6. It lowers the clock network's power: the
full load at TT falls from 14.707 to 12.938 mW (12.0%), with every check of
the sign-off command passing under the release bars. run14 built commit
3a6b689 from an empty build folder with `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`, and the command failed it only because the six
rows of `signoff/pending` had nothing left under them. Commit 36038ba
empties that list, and 4569aa6 writes run14's figures to
`runs/signoff.csv` (`signoff run --record`); neither changes an input of
the flow. `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` of a fresh
clone of 4569aa6, on run14's build folder, where no stage's inputs changed
by content, ended `SIGNOFF PASS sao: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults` under the release bars, with every own
script and self-test passing (runs/run14.rst).

Release 1.0 is commit 2dc875e (run12, runs/run12.rst), signed off in the
same way from an empty build folder.

## Targets and results

All figures are from run14 (release commit 4569aa6, the flow of 3a6b689): the
sign-off command's, or those of `make signoff`'s own scripts on the final
netlist. Release 1.0's figures (run12, 2dc875e) stand beside the power and
margin rows.

| Target | Specification | Release 1.1 (run14) | Release 1.0 (run12) |
|---|---|---|---|
| Full-load power, TT | at most 13.2 mW (release 1.1) | 12.938 mW | 14.707 mW |
| Idle power | at most 15% of full load | 6.5% (0.840 mW) | 5.9% (0.863 mW) |
| Partial-load power | at most 45% of full load, aim 43% | 44.7% (5.789 mW) | 43.7% (6.426 mW) |
| Clock at SS with OCV and uncertainty | 943 ps | setup +18.1 ps (SS), hold +1.1 ps (FF), extracted | setup +12.3 ps, hold +4.3 ps |
| Hold at FF | at least 0, aim +5 ps | +1.1 ps (missed aim) | +4.3 ps |
| Clock-pin slew at TT | at most 60 ps | 43.7 ps | 45.1 ps |
| Port skew at SS | at most 47.15 ps | 31.6 ps | 35.5 ps |
| Static IR drop per rail | at most 3% | 1.41% (VSS), 1.04% (VDD) | 1.49%, 1.35% |
| SLVT share | at most 28% | 13.4% of 51,568 cells | 13.4% of 52,871 |
| Cycles per CTU, input always valid | at most 9,000 | 8,531 | |
| Size | about 48,000 cells | 47,246 synthesized, 44,924 logic cells, 51,568 placed | |
| Utilization | 56% at the start | 55.99% at the start, 59.04% final | |
| Flops behind clock gates | at least 90% | 98.9% (9,968 of 10,080) | |
| Clock insertion, skew (SS) | | 385.1 to 540.5 ps at the flops, skew 155.4 ps; register files 373.9 to 429.0 ps | |
| Routing, DRC, LVS, equivalence, RTL | sign-off | pass, 0 router violations | |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 99.8%; 27 of 30, 15 of 20 | |
| Scan shift, eight chains | every chain shifts | 8 of 8, 1,260 flops each | |
| Control outputs known after reset | four-state | pass | |

The worst setup path (SS) and hold path (FF) of the function mode, from the
command's reports on run14, are in runs/run14_setup_path.txt and
runs/run14_hold_path.txt.

Power is that of the standard cells at TT from the testbench's own
activity on the routed netlist with its SPEF (`make power`). The register
files have placeholder power tables and are left out of the shares. With
them added at their estimated 8.1 mW, the estimates are 21.04 mW at full
load, 42.5% idle and 66.0% partial.

Release 1.1 keeps release 1.0's RTL (3d659b0), outline and modes. Its
clock tree splits each clock net into H-tree regions of up to 40 sinks with
BUFx8 branches, then splits every leaf whose register clock pins are slow
on the placement estimate (138 buffers). Hold at FF is thinner than in
1.0 (+1.1 against +4.3 ps), on the paths from the `scan_in` ports to the
first register of their chains. The ECO adds cells only when hold misses,
and run14's ECO read +1.4 ps, so the +5 ps aim was not pursued there. The
partial-load share (44.7%) is within its limit but above the 43% aim,
since the power came off gated branches. The clock power by branch, the
tree trials and the reviews of the clock section are in
runs/clock_power.rst, runs/run14.rst and doc/design_review.rst (cases D1 to
D7 and E1 to E10).

The die is 165.240 x 110.160 µm (18,203 µm²) with a core of 158.760 x
105.840 µm, set at RTL freeze from a 3:2 core and 56% starting
utilization. The requirements plan nine macros. With three CCSAO
candidates the design has eight register files, and the outline holds
those eight.

## Closed and open

Closed: specification, reference model, full-size RTL, testbench,
coverage, mutants, constraints by mode, the flow from synthesis to GDS with
scan, clock tree with its leaf split, latency-balancing chains, ECO,
port-skew stage and views, and every check of the sign-off command on
run14 under the release bars. Scan shift, reset four-state, power, SLVT
share, gated flops and the read-back of the integration views pass. Each
finding of the plan's reviews has its test or run (doc/design_review.rst),
except where that table says "not done".

Open, though no check misses:

- Hold at FF is +1.1 ps, against +4.3 ps in release 1.0 and the +5 ps
  aim, and the chip's flat timing has to keep it (doc/integration.rst).
- The partial-load share is 44.7%, within 45% but above the 43% aim. Only
  power taken off the ungated root would lower it (runs/clock_power.rst).
- The mutant scores are one above each bar. The eight survivors are the
  same in every run, and seven of them are proved equivalent by our own
  proofs (`make equiv`); the command's own proofs decide within a minute,
  so how many it replaces can vary (runs/mutants.rst).
- Detailed routing takes about 1.4 hours on this machine at eight threads
  (5,078 s in run14). Giving M2 and M3 more room in global routing (0.5 and
  0.3, run13) took the first-pass markers from 17,929 to 15,504 (15,718 in
  run14), still mostly M2 end-of-line and recheck markers; the cause is at
  the pins, not in M2's global demand. The ECOs of run13 and run14 made no
  new cells and did not meet DRT-1231, so the stop on run12's
  ``outer_cost[15]`` SE pin was not looked into further.
- The tree stage's hold repair stopped short (RSZ-0064) on a scan hop in
  one trial even in a session of its own; the global-route stage mended it
  there, but the cause is not known (runs/run14.rst).

The ECO stage reads the routed database with parasitics extracted in a
session of its own, since extraction drops the router's patches and a route
after it ripped up every net. It repairs setup and hold by threshold swaps,
which change no wire, and reads the routed SPEF again after each round.
Only when setup or hold still miss, judged with scan_en held as in each
sign-off mode, does it add cells and route the touched nets in one
incremental pass and passes near the markers. `flow/eco.sh` retries it when
the router stops on a pin without an access point (DRT-1231), with that
pin's net routed again. The port-skew stage then swaps clock buffers above
the latest port registers to a faster threshold flavour, which also
changes no wire, until every port register is within 40 ps of the mean
clock arrival (runs/run12.rst).

The views for chip integration (GDS, the LEF abstract with its M9 supply
pins, Liberty at SS, FF and TT, netlists with and without physical cells,
SPEF by corner and one SDC per mode) are built by `make views` and read
back by `make views-check`, which passed on run14. doc/integration.rst
gives the integration notes.

## Building and testing

The test command, which CI runs, is `bash .ci/run` (it installs what is
missing and calls `make ci`). It needs, on the machine: the `signoff`
command, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 platform under `$FLOW_HOME`.
`signoff` is the project's sign-off; only SIGNOFF PASS is signed off.
`make ci` runs its function checks (ten cores) and the flow through
global placement (four) side by side. A run of `.ci/run` from a fresh clone
of 3528b9f with an empty HOME passed in 551 s.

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
changes. On this machine at eight threads (`NUM_CORES=8`), the flow takes about
35 minutes to global route, 1.4 hours and 20 GB in detailed routing and
5 minutes in the ECO when it adds no cells (run14), and `signoff run` with
the own scripts about 30 minutes; results repeat exactly at a fixed thread
count.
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
