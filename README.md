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

**Status.** Both revisions give SIGNOFF PASS from the machine's sign-off
command on the layout of commit 0ce8b44 (run 07): the base at 72 MHz with
29 checks, the ECO at 75 MHz with 30, and the project's own checks pass on
that layout. `make signoff`, which rebuilds everything and runs all of this
in one go, has been run in its parts (layout, each sign-off run, own
checks) and not end to end from a clean checkout. Three items of the
project's own stay open in `signoff/pending`.

## Targets and results

The targets are the specification's. The figures are the sign-off
command's unless the run column names another check; runs are recorded in
`runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Base setup, func, ss_100C_1v60 | 13.889 ns, slack >= 0 | 0.505 ns | run 07, 0ce8b44 |
| ECO setup, func, ss_100C_1v60 | 13.333 ns, slack >= 0 | 0.123 ns | run 07, 0ce8b44 |
| Hold, ff_n40C_1v95 (func, shift) | slack >= 0 | 0.148 ns, 0.116 ns (both revisions) | run 07, 0ce8b44 |
| Shift mode setup | 50 ns | 19.715 ns slack | run 07, 0ce8b44 |
| ring_clk | 40 ns, asynchronous | met; crossings listed and checked | run 07, 0ce8b44 |
| Uncertainty, OCV | 3% setup, 50 ps hold, 5% OCV | in the constraints; sdc check passes | run 07, 0ce8b44 |
| Port budgets | load/store 40%, randomness 50%, ring 35% | sdc and clocks checks pass; port registers within 0.360 ns of the mean | run 07, 0ce8b44 |
| Transform, start to start | at most 300 cycles | 283 cycles | bench workload, run 07 |
| Butterfly read-to-writeback | at most 10 cycles | 9 cycles | `make check-latency`, 0ce8b44 |
| Converter latency | at most 14 cycles | 14 steps | `make check-latency`, 0ce8b44 |
| Write path to bank pins | one cycle | no register between | `make check-latency`, 0ce8b44 |
| Outline | rectangle 1.5:1, 45% utilization | 2734.24 x 1822.40 um core, 45.02% at the floorplan | `make check-floorplan`, 0ce8b44 |
| Pins | wide ports north, lane-interleaved; ring west/east | as placed (`build/layout/final.pins`) | `make check-floorplan`, 0ce8b44 |
| Signal and supply layers | met1-met4; met4 and met5 | as routed; routing check passes | run 07, 0ce8b44 |
| Static IR drop | 3% per rail, 5 mW a macro | 0.37% base, 0.38% ECO | run 07, 0ce8b44 |
| DRC, LVS, antennas | clean | clean | run 07, 0ce8b44 |
| ECO disturbance | at most 3% of logic instances | 0.17% (11 added, 38 resized, 11 moved), one round | run 07, 0ce8b44 |
| Size | about 36,000 cells planned | 24,891 synthesized; plan corrected to 25,000 | run 07, 0ce8b44 |
| Share separation | no cell joins the shares outside DOM products | passes on both netlists | `make check-shares`, 0ce8b44 |

Timing through the SRAMs rests on their typical-only Liberty view with a
10% derate, and power and IR drop on the 5 mW assumed for each macro, so
every figure on those paths is an estimate.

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
| `make own-checks` | share separation, scan shift through every chain, four-state reset, latencies, memory-control resets, probing test, floorplan, capture-mode timing |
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

`signoff/pending` lists the project's own open items:

- the locked cell count (72,000) states twice the plan's 36,000;
- the scan capture mode (test_mode = 1, scan_en = 0) has no targets in the
  specification's limits, so the sign-off cannot judge its constraints;
  `make capture-timing` times it with the sign-off's slack, electrical and
  crossings checks, which pass on the run-07 layout, and load-capture-unload
  is simulated on the routed netlist;
- `NUM_BUTTERFLIES = 2` is not built; the top level stops elaboration for
  any value but 4.

Two mutants survive the bench, because they change nothing that the ports
show: a mask bit stuck at 1 (the recombined values stay right) and the
twiddle capture register loading on every cycle (only power, and share
data in a public register between beats). The sign-off's mutant bars pass
with them. The first-order probing test is statistical, one probe at a
time, on a generic-gate netlist.
