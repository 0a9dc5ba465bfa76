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

**Release 1.0.** Both revisions give SIGNOFF PASS from the machine's
sign-off command in one `make signoff` from a clean checkout of commit
67eec0c (run 11): the base at 72 MHz with 30 checks and the ECO at 75 MHz
with 31, each timing the func, shift and capture modes. The project's own
checks, the clock tree figures, the flow-to-sign-off correlation and the
hand-off folders of both revisions were built and passed in the same run,
and `make signoff` exited with 0. Run 10, on commit 606093d, had passed
every check with the same figures but failed its correlation step on a
log name, which 67eec0c fixes. Later commits add the README, the
documents and the run records only. One item of the project's own stays
open in `signoff/pending`, and the weaknesses listed under Open items
below stand.

## Targets and results

The targets are the specification's. Every figure is from run 11 on
commit 67eec0c and is the sign-off command's unless the last column
names one of the project's own checks. Runs are recorded in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Base setup, func, ss_100C_1v60 | 13.889 ns, slack >= 0 | 0.505 ns | sign-off, base |
| ECO setup, func, ss_100C_1v60 | 13.333 ns, slack >= 0 | 0.018 ns | sign-off, ECO |
| Hold, ff_n40C_1v95 | slack >= 0 | func 0.148 ns, shift and capture 0.116 ns (both revisions) | sign-off |
| Shift and capture setup, ss_100C_1v60 | 50 ns | 19.715 ns slack | sign-off |
| ring_clk | 40 ns, asynchronous | met; crossings listed and checked | sign-off |
| Uncertainty, OCV | 3% setup, 50 ps hold, 5% OCV | in the constraints; sdc check passes in all three modes | sign-off |
| Port budgets | load/store 40%, randomness 50%, ring 35% | sdc and clocks checks pass; port registers within 0.360 ns of the mean | sign-off |
| Transform, start to start | at most 300 cycles | 283 cycles | sign-off bench |
| Butterfly read-to-writeback | at most 10 cycles | 9 cycles | `make check-latency` |
| Converter latency | at most 14 cycles | 14 steps | `make check-latency` |
| Write path to bank pins | one cycle | no register between | `make check-latency` |
| Outline | rectangle 1.5:1, 45% utilization | die 2744.36 x 1833.28 um (5,031,180 um2, goal 5,031,200), core 45.02% at the floorplan | sign-off, `make check-floorplan` |
| Pins | wide ports north, lane-interleaved; ring west/east | as placed, committed in `views/irsina_ntt.pins`; rebuilt check passes on both revisions | sign-off |
| Signal and supply layers | met1-met4; met4 and met5 | as routed; the ECO leaves met5 and via4 unchanged | sign-off |
| Static IR drop | 3% per rail, 5 mW a macro | 0.37% base, 0.38% ECO | sign-off |
| DRC, LVS, antennas | clean | clean | sign-off |
| ECO disturbance | at most 3% of logic instances | 0.09% (10 added, 13 resized, 8 moved), one round | sign-off |
| Size | 25,000 cells planned, at most 50,000 | 24,891 synthesized | sign-off |
| Share separation | no cell joins the shares outside DOM products | passes on both netlists | `make check-shares` |
| Flow-to-sign-off correlation | within about 30 ps | setup 1 ps base, 0 ps ECO | `make correlation` |
| Clock tree balance | gated and ungated sinks, macro sides within 0.25 ns | -0.046 ns and -0.103 ns at ss | `make clock-tree` |
| Power, sustained workload | none | 122.2 mW base, 125.4 mW ECO | sign-off |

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
| `make signoff` | rebuilds both revisions to GDS, runs the sign-off command on each, compares the flow's slack with the sign-off's, runs the own checks and builds the hand-off; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make own-checks` | share separation, scan shift through every chain, four-state reset, latencies, memory-control resets, probing test, floorplan, the ECO's frozen grid, macros and clock root, clock tree figures, each with its bad inputs |
| `make handoff` | the hand-off folders `build/handoff/irsina_ntt` and `build/handoff/irsina_ntt-eco` with their Liberty and constraints checks (see `doc/integration.rst`) |
| `make final eco` | the base to GDS and its views, then the ECO revision |
| `make bench` / `make bench-events` | the top-level bench in Verilator / in the event-driven simulator |

Build outputs go to `build/` (a link to a cache folder is fine); nothing
built is committed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, place and route, the
event-driven simulator and the equivalence checker are the tools named in
`tools/README.rst`, which also gives their versions and where their options
live; nothing outside `tools/` names them. Open tools do the rest: Yosys,
OpenROAD (pictures and the parasitic extraction, which the router's own
extractor did not match, see `runs/run09_correlation.rst`), OpenSTA (the
hand-off checks), Verilator, Icarus Verilog, KLayout, Magic and Netgen,
with the sky130A kit in `$PDK_ROOT` and Python 3 with NumPy.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file; `rtl/files.f` lists them in order |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and its checks; it writes `tests/cases/` |
| `constraints/` | SDC by mode (func, shift, capture) and for the layout flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, hand-off and ECO scripts |
| `tools/` | the tool layer: make include, synthesis and equivalence scripts, hooks |
| `signoff/` | sign-off configurations of both revisions, the locked limits and `pending` |
| `views/` | the pin order as placed, generated by `flow/finish.tcl` and compared by the sign-off |
| `scripts/` | the own checks, the clock tree and correlation reports, the hand-off checks |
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

`signoff/pending` lists the one open item of the project's own:
`NUM_BUTTERFLIES = 2` is not built, and the top level stops elaboration
for any value but 4.

Two mutants survive the bench, because they change nothing that the ports
show: a mask bit stuck at 1 (the recombined values stay right) and the
twiddle capture register loading on every cycle (only power, and share
data in a public register between beats). The sign-off's mutant bars pass
with them. The first-order probing test is statistical, one probe at a
time, on a generic-gate netlist. The ECO revision's setup slack of
0.018 ns is thin: its repair stops at the first result that meets
zero. The clock tree's flops spread over 0.55 ns at ss_100C_1v60 (the
sign-off's clock skew is 0.558 ns), more than the tree builder's 0.25 ns
target, and the ECO's worst path loses about 0.49 ns to that spread; it
was measured and not reduced (`runs/run10_release.rst`, section 4, which
run 11 repeats). The
Liberty views' delay arcs are nominal while their setup and hold arcs
hold the tile's 5% derates (see `doc/integration.rst`).
