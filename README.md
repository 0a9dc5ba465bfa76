# irsina-ntt

irsina-ntt is a two-share arithmetic-masked number-theoretic-transform tile
for ML-KEM (q = 3329) in a root-of-trust chip. It loads shared polynomials,
runs the FIPS 203 forward and inverse transforms in place with four masked
radix-2 butterflies, refreshes every output with a fresh mask, and stores
polynomials as Boolean shares through a pipelined DOM converter. It is one
flat hardened level, `irsina_ntt`, in sky130hd with ten
sky130_sram_1kbyte_1rw1r_32x256_8 macros: eight coefficient banks and two
twiddle banks. The base revision is built for 72 MHz; the ECO revision
moves it to 75 MHz by a scripted timing ECO on the base's routed database.

![routed layout](runs/layout.png)

**Status: not signed off.** The base and ECO layouts pass the sign-off's
timing, DRC and LVS, but the whole sign-off has not yet given SIGNOFF PASS
on one run; the open items are listed in `signoff/pending` and below.

## Targets and results

The targets are the specification's. Figures come from the runs named, on
the commit named; the runs are recorded in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Transform, start to start | at most 300 cycles | 283 cycles | bench workload, 4d24c05 |
| Butterfly read-to-writeback | at most 10 cycles | 9 cycles | `make check-latency`, fd1b4b6 |
| Converter latency | at most 14 cycles | 14 steps | `make check-latency`, fd1b4b6 |
| Write path, butterfly register to bank pins | one cycle | 0 registers between | `make check-latency`, fd1b4b6 |
| Cells (planned) | about 36,000 | 24,720 synthesized (planned size corrected to 25,000) | synthesis, 86612ec |
| Base setup, ss_100C_1v60, 13.889 ns | slack >= 0 | 0.521 ns (flow, extracted) | run 05, 86612ec |
| Base hold, ff_n40C_1v95 | slack >= 0 | 0.102 ns (flow, extracted) | run 05, 86612ec |
| ECO setup, ss_100C_1v60, 13.333 ns | slack >= 0 | 0.010 ns (flow, extracted) | run 05, 86612ec |
| ECO disturbance | at most 3% of logic instances | 0.15% (one round) | run 05, 86612ec |
| Outline | rectangle 1.5:1, 45% utilization | 2734.24 x 1822.40 um core, 45.02% | run 05, 86612ec |
| Pins | load, store, randomness north, lane-interleaved | as placed, checked | `make check-floorplan`, 86612ec |
| Signal layers | met1 to met4 | met1 to met4 | run 03 |
| Static IR drop | 3% per rail | pending (run 06) | - |
| DRC, LVS | clean | clean on the run-02 layout | run 03, c25abfd |

Figures marked "flow" are the layout flow's own extracted timing; the
sign-off command's figures for the same layout are in `runs/`. Timing
through the SRAMs rests on their typical-only Liberty view with a 10%
derate, so every figure on those paths is an estimate.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's checks, the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis and placement with their stage checks,
the equivalence proof of the placed netlist, the sign-off's early check of
the placed layout, and the floorplan and scan target check with its bad
inputs.

Everything else:

| Command | What it does |
|---|---|
| `make signoff` | rebuilds both revisions to GDS, runs the sign-off command on each, then the own checks |
| `make own-checks` | share separation, scan shift through every chain, four-state reset, latencies, memory-control resets, probing test, floorplan |
| `make final eco` | the base to GDS and hand-off views, then the ECO revision |
| `make bench` / `make bench-events` | the top-level bench in Verilator / in the event-driven simulator |

Build outputs go to `build/` (a link to a cache folder is fine); nothing
built is committed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, place and route, the
event-driven simulator and the equivalence checker are the tools named in
`tools/README.rst`, which also gives their versions and where their options
live; nothing outside `tools/` names them. Open tools do the rest: Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Magic and Netgen,
with the sky130A kit in `$PDK_ROOT` and Python 3 with NumPy.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file; `rtl/files.f` lists them in order |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and its checks; it writes `tests/cases/` |
| `constraints/` | SDC by mode (func, shift) and for the layout flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, hand-off and ECO scripts |
| `tools/` | the tool layer: make include, synthesis and equivalence scripts, hooks |
| `signoff/` | sign-off configurations of both revisions, the locked limits and `pending` |
| `scripts/` | the own checks |
| `tests/` | unit benches, probing test, scan, four-state and latency benches, bad inputs in `tests/cases/` |
| `doc/` | specification, interface, DOM converter, design review, integration notes |
| `runs/` | the run table, a record of each run that decided something, report excerpts and pictures |

## RTL freeze

The RTL was frozen at commit 86612ec. The outline from the frozen netlist
with scan is fixed in `flow/flow.mk`. From then on an RTL change needs a
reason from a report, a review or a failing test. One change has followed:

| Commit | Change | Reason |
|---|---|---|
| a4a39ac | the synchronous reset chain samples the release stage of the reset synchronizer, not its first stage | sign-off crossings check: a reset synchronizer's first stage fed two flops |

## Open items

See `signoff/pending` for each miss with its figure. Beyond those:

- `NUM_BUTTERFLIES = 2` is not built; the top level stops elaboration for
  any value but 4.
- A capture timing mode (test_mode = 1, scan_en = 0) is not constrained or
  signed off; load-capture-unload is simulated on the routed netlist.
- Mutants that change only internal share distributions (a mask bit, a
  randomness buffer entry) or only power (an enable of the twiddle capture
  register) survive the bench, which sees recombined values only.
