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

![core_clk distribution of the base](runs/clock_tree.png)

The second picture draws core_clk's distribution in the routed base of
release 1.1, each driver joined by a straight line to its loads, from
red at the west pin through the trunk and branches to the blue leaf
trees (`scripts/clock_picture.py`, run 17).

**Release 1.1.** Release 1.1 replaces both databases of release 1.0. The
base gets a core_clk distribution designed from the floorplan
(`flow/clock_structure.tcl`, specification section 9): inverters from
the pin to each band, the flops' leaf trees under band roots, the SRAM
clock pins on column taps fed by a spine along each band, and a balance
before and after routing on the extracted layout, on release 1.0's
placement, pins, macros and grid. The 75 MHz revision is derived again
from that base by the scripted ECO, which now holds a setup margin of
0.100 ns. The bench kills three more mutants. Release 1.1 is run 17 on
commit 839ebae: one `make signoff` from a clean checkout gave SIGNOFF
PASS on both revisions, the base at 72 MHz with 30 checks and the ECO at
75 MHz with 31, each timing the func, shift and capture modes; every own
check with its bad inputs, the clock tree and clock slew figures, the
flow-to-sign-off correlation and both hand-off folders passed, and the
command exited with 0 (`runs/run17_release.rst`). Later commits add
documents and run records only. Runs 14 and 16 were earlier release runs
of release 1.1 (run 16 failed the electrical check on one data net) and
their records stand. Release 1.0 stays buildable from commit 3b73d07
(run 11 on 67eec0c). The open items are listed at the end.

## Targets and results

The targets are the specification's. Every figure is from run 17 on
commit 839ebae and is the sign-off command's unless the last column
names one of the project's own checks. Runs are recorded in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Base setup, func, ss_100C_1v60 | 13.889 ns, slack >= 0 | 0.491 ns | sign-off, base |
| ECO setup, func, ss_100C_1v60 | 13.333 ns, slack >= 0.100 ns (the ECO's margin) | 0.105 ns | sign-off, ECO |
| Hold, ff_n40C_1v95 | slack >= 0 | base 0.141 ns, ECO 0.121 ns, in all three modes | sign-off |
| Shift and capture setup, ss_100C_1v60 | 50 ns | 19.135 ns slack | sign-off |
| ring_clk | 40 ns, asynchronous | met; crossings listed and checked | sign-off |
| Uncertainty, OCV | 3% setup, 50 ps hold, 5% OCV | in the constraints; sdc check passes in all three modes | sign-off |
| Port budgets | load/store 40%, randomness 50%, ring 35% | sdc and clocks checks pass; port registers within 0.050 ns of the mean | sign-off |
| Transform, start to start | at most 300 cycles | 283 cycles | sign-off bench |
| Butterfly read-to-writeback | at most 10 cycles | 9 cycles | `make check-latency` |
| Converter latency | at most 14 cycles | 14 steps | `make check-latency` |
| Write path to bank pins | one cycle | no register between | `make check-latency` |
| Outline | rectangle 1.5:1, 45% utilization | die 2744.36 x 1833.28 um (5,031,180 um2, goal 5,031,200), core 45.04% at the floorplan | sign-off, `make check-floorplan` |
| Pins | wide ports north, lane-interleaved; ring west/east | as placed, committed in `views/irsina_ntt.pins`, unchanged from release 1.0; rebuilt check passes on both revisions | sign-off |
| Signal and supply layers | met1-met4; met4 and met5 | as routed; the ECO leaves met5 and via4 unchanged | sign-off |
| Static IR drop | 3% per rail, 5 mW a macro | 0.37% base, 0.38% ECO | sign-off |
| DRC, LVS, antennas | clean | clean | sign-off |
| ECO disturbance | at most 3% of logic instances over all rounds | 0.25% (16 added, 63 resized, 11 moved), two rounds | sign-off, `build/layout/eco_round_*.txt` |
| Size | 25,000 cells planned, at most 50,000 | 24,891 synthesized | sign-off |
| Share separation | no cell joins the shares outside DOM products | passes on both netlists | `make check-shares` |
| Flow-to-sign-off correlation | within about 30 ps | setup 1 ps on both revisions; hold 4 ps base, -1 ps ECO | `make correlation` |
| Clock span, base, func, ss_100C_1v60 | all core_clk sinks within 0.25 ns | 0.101 ns (3.149 to 3.250 ns over 7,457 sinks); sign-off clock skew 0.101 ns | `make clock-tree`, sign-off |
| Clock insertion delay, func, ss_100C_1v60 | at most 3.6 ns (the estimate) | 3.250 ns largest, 3.199 ns mean | `make clock-tree` |
| Clock-path transition | 0.25 ns on every clock network pin | worst 0.240 ns at ss_100C_1v60, 0 pins over, both revisions | `make clock-slew`, sign-off electrical |
| Clock tree balance | gated and ungated sinks, macro sides within 0.25 ns | +0.005 ns and +0.017 ns at ss | `make clock-tree` |
| Power, sustained workload | none | 123.9 mW base, 127.2 mW ECO | sign-off |

Timing through the SRAMs rests on their typical-only Liberty view with a
10% derate, and power and IR drop on the 5 mW assumed for each macro, so
every figure on those paths is an estimate.

The ECO revision's clock span is 0.398 ns and its sign-off clock skew
0.397 ns: its useful skew delays the clocks of a few butterfly output
registers, up to 3.547 ns. The span bound applies to the base's
structure.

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
| `make own-checks` | share separation, scan shift through every chain, four-state reset, latencies, memory-control resets, probing test, floorplan, the ECO's frozen grid, macros and clock root, clock tree figures, clock slew, each with its bad inputs |
| `make handoff` | the hand-off folders `build/handoff/irsina_ntt` and `build/handoff/irsina_ntt-eco` with their Liberty and constraints checks (see `doc/integration.rst`) |
| `make final eco` | the base to GDS and its views, then the ECO revision |
| `make clock-tree` / `make clock-slew` | the clock tree figures (insertion delay by sink group, span, balance, skew, network) and the clock slew at every clock network pin of both revisions, in every mode at both corners; written to `build/clock_tree/clock_tree.rst` and `build/clock_slew/clock_slew.rst` |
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
| `flow/` | floorplan, power grid, scan, placement, the clock structure and its balance, routing, hand-off and ECO scripts |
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

One mutant survives the bench in run 17, survivor 100: 'load_ready &&
twiddle_mode' stuck at 1 in the twiddle write data, which makes the
twiddle data register load on every cycle. The banks take that register
only in the cycle after a transfer, when it holds the transferred beat in
both versions, so no port shows the change; the argument is row M1 of
`doc/design_review.rst`. The sign-off's mutant bars pass with it.
Survivors 9, 22 and 23 of run 11 are killed by bench tests added for
release 1.1.

Other weaknesses:

- The ECO revision holds its 0.100 ns margin by 5 ps (0.105 ns): its
  rounds stop at the first that meets it. Its worst paths run from the
  mask buffer to the butterflies' gated output registers, an 11-stage
  ripple that run 04 found nothing left to size on.
- The flops' leaf trees are the tree builder's, whose results did not
  follow its options steadily (`runs/run15_sram_spine.rst`); the leaf
  trees' build transition of 0.22 ns was chosen among three values at the
  tree stage.
- The first-order probing test is statistical, one probe at a time, on a
  generic-gate netlist.
- The Liberty views' delay arcs are nominal while their setup and hold
  arcs hold the tile's 5% derates (see `doc/integration.rst`).
