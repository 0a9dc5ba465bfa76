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
A derivative, `irsina_ntt_b2`, is the same tile with two butterflies: the
same ports, macros, clocks and modes in a smaller outline, with a
transform of 507 cycles instead of 283, laid out and signed off in the
same two revisions (specification section 12).

![routed layout](runs/layout.png)

![core_clk distribution of the base](runs/clock_tree.png)

![routed layout of irsina_ntt_b2](runs/layout_b2.png)

The second picture draws core_clk's distribution in the routed base of
release 1.1, each driver joined by a straight line to its loads, from
red at the west pin through the trunk and branches to the blue leaf
trees (`scripts/clock_picture.py`, run 17). The third is the routed base
of the derivative irsina_ntt_b2, of the same layout as run 19.

**Release 1.2.** Release 1.2 adds the two-butterfly derivative
`irsina_ntt_b2` beside the unchanged tile. Its RTL is a top level of its
own with derivative versions of the address unit (a group issued over two
cycles), the read and write ports (per-bank enables), the crossbars and
the mask buffer; the tile's synthesized netlist stays byte-equal to
release 1.1's, which CI checks. Its layout is the tile's scripts on an
outline computed from its own netlist, with a settings file of its own
(`flow/settings_b2.mk`). Release 1.2 is run 19 on commit fef2610: one
`make signoff SIGNOFF_RECORD=--record` from a clean checkout gave SIGNOFF
PASS on all four revisions, the tile's two with the record check against
run 17's figures, ran every own check with its bad inputs at both sizes,
built the four hand-off folders and exited with 0
(`runs/run19_release.rst`). Later commits add documents and run records
only. The tile's databases are release 1.1's: run 19 rebuilt them to
the recorded figures, and the tile's table below is from run 17.

**Release 1.1.** Release 1.1 replaced both databases of release 1.0 with
a core_clk distribution designed from the floorplan
(`flow/clock_structure.tcl`, specification section 9) and derived the
75 MHz revision again with a setup margin of 0.100 ns. It is run 17 on
commit 839ebae (`runs/run17_release.rst`); runs 14 and 16 were earlier
release runs of it. Release 1.0 stays buildable from commit 3b73d07 (run
11 on 67eec0c). The open items are listed at the end.

## Targets and results

The targets are the specification's. Every figure of the tile is from
run 17 on commit 839ebae, which run 19 repeated to the last digit, and is
the sign-off command's unless the last column names one of the project's
own checks. Runs are recorded in `runs/`.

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

### The derivative irsina_ntt_b2

The derivative's targets are the tile's, with the transform bound of 600
cycles and at most 36,000 cells. Every figure is from run 19 on commit
fef2610 and is the sign-off command's unless the last column names an
own check.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Base setup, func, ss_100C_1v60 | 13.889 ns, slack >= 0 | 1.246 ns | sign-off, irsina_ntt_b2 |
| ECO setup, func, ss_100C_1v60 | 13.333 ns, slack >= 0.100 ns | 0.690 ns | sign-off, irsina_ntt_b2-eco |
| Hold, ff_n40C_1v95 | slack >= 0 | base 0.050 ns, ECO 0.153 ns, all three modes | sign-off |
| Transform, start to start | at most 600 cycles | 507 cycles | sign-off bench and goals |
| Butterfly read-to-writeback, converter, write path | 10 cycles, 14 cycles, one cycle | 9, 14, no register between | `make DESIGN_NAME=irsina_ntt_b2 check-latency` |
| Outline | 1.5:1, 45% from its own netlist with scan | die 2691.00 x 1797.92 um (4,838,203 um2, goal 4,838,210), 45.00% at the floorplan, channels 70.5 um | sign-off, `make check-floorplan` |
| Pins | the tile's edges, layers and interleaved order | as placed, committed in `views/irsina_ntt_b2.pins`; rebuilt check passes on both revisions | sign-off |
| Static IR drop | 3% per rail | 0.34% base, 0.35% ECO | sign-off |
| DRC, LVS, antennas | clean | clean | sign-off |
| ECO disturbance | at most 3% | 0.82% (148 added, 61 resized, 4 moved), one round; the base already met 75 MHz and the round repaired hold | sign-off |
| Size | about 18,000 cells planned, at most 36,000 | 17,301 synthesized | sign-off |
| Clock span, func, ss_100C_1v60 | all core_clk sinks within 0.25 ns | 0.172 ns (3.090 to 3.262 ns over 6,024 sinks); sign-off clock skew 0.151 ns | `make clock-tree`, sign-off |
| Clock insertion delay | at most 3.6 ns (its estimate) | 3.262 ns largest | `make clock-tree` |
| Clock-path transition | 0.25 ns | worst 0.228 ns | `make clock-slew`, sign-off electrical |
| Power, sustained workload | none | 111.3 mW base, 113.8 mW ECO | sign-off |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

For the tile it runs the reference model's checks at both sizes, the
sign-off command's lock, design, bench, coverage and mutant checks, the
comparison of the tile's synthesized netlist with release 1.1's and its
bad input, synthesis and placement with their stage checks, the
equivalence proof of the placed netlist, the sign-off's early check of the
placed layout, and the floorplan and scan target check with its bad
inputs. For the derivative it runs the sign-off command's lock, design and
bench checks. The bank write check of the bench and its bad input, and
every other check of the derivative, run in `make signoff`.

Each command below builds the tile; with `DESIGN_NAME=irsina_ntt_b2` it
builds the derivative instead, in `build/b2/`.

Everything else:

| Command | What it does |
|---|---|
| `make signoff` | for both levels: rebuilds both revisions to GDS, runs the sign-off command on each, compares the flow's slack with the sign-off's, runs the own checks and builds the hand-off; `SIGNOFF_RECORD=--record` renews the derivative's rows of `runs/signoff.csv` (the tile's are never recorded again) |
| `make own-checks` | share separation, scan shift through every chain, four-state reset, latencies, memory-control resets, probing test, floorplan, the ECO's frozen grid, macros and clock root, clock tree figures, clock slew, each with its bad inputs |
| `make handoff` | the hand-off folders `build/handoff/irsina_ntt` and `build/handoff/irsina_ntt-eco` with their Liberty and constraints checks (see `doc/integration.rst`) |
| `make final eco` | the base to GDS and its views, then the ECO revision |
| `make clock-tree` / `make clock-slew` | the clock tree figures (insertion delay by sink group, span, balance, skew, network) and the clock slew at every clock network pin of both revisions, in every mode at both corners; written to `build/clock_tree/clock_tree.rst` and `build/clock_slew/clock_slew.rst` |
| `make bench` / `make bench-events` | the top-level bench, with the bank write check, in Verilator / in the event-driven simulator |
| `make bench-cases` | the bank write check on a planted double write |
| `make tile-netlist` | the tile's synthesized netlist against release 1.1's digest (`make tile-netlist-reference` writes the digest from commit 839ebae) |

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
| `rtl/` | the RTL, one module a file; `rtl/files.f` lists the tile's in order and `rtl/files_b2.f` the derivative's, whose own units carry the suffix `_b2` |
| `tb/` | the self-checking top-level testbench of both sizes (`IRSINA_NTT_B2` selects the derivative) and its bank write check |
| `model/` | the reference model and its checks; it writes `tests/cases/` |
| `constraints/` | SDC by mode (func, shift, capture) and for the layout flow |
| `flow/` | floorplan, power grid, scan, placement, the clock structure and its balance, routing, hand-off and ECO scripts; `settings_b2.mk` holds the derivative's own settings |
| `tools/` | the tool layer: make include, synthesis and equivalence scripts, hooks |
| `signoff/` | sign-off configurations of the four revisions, the locked limits of both levels and `pending` |
| `views/` | the pin order as placed of each level, generated by `flow/finish.tcl` and compared by the sign-off, and the digest of the tile's release 1.1 netlist |
| `scripts/` | the own checks, the clock tree and correlation reports, the hand-off checks |
| `tests/` | unit benches, probing test, scan, four-state and latency benches, bad inputs in `tests/cases/` |
| `doc/` | specification, interface, DOM converter, design review, integration notes |
| `runs/` | the run table, a record of each run that decided something, report excerpts and pictures |

## RTL freeze

The tile's RTL was frozen at commit 86612ec. The outline from the frozen
netlist with scan is fixed in `flow/flow.mk`. From then on an RTL change
needs a reason from a report, a review or a failing test. The changes
that followed are listed below.

| Commit | Change | Reason |
|---|---|---|
| a4a39ac | the synchronous reset chain samples the release stage of the reset synchronizer, not its first stage | sign-off crossings check: a reset synchronizer's first stage fed two flops |
| f2906ff | the derivative irsina_ntt_b2 in files of its own; the tile's elaboration guard takes 2 and 4 and names irsina_ntt_b2 for 2, with the tile's netlist unchanged | the open item num_butterflies_2 of `signoff/pending` |

The derivative's RTL was frozen at commit f2906ff, and its outline is
fixed in `flow/settings_b2.mk`.

## Open items

`signoff/pending` is empty: the derivative closed its one item.

One mutant survives the bench at each size in run 19: survivor 100 of the
tile and survivor 101 of the derivative are the same change, 'load_ready
&& twiddle_mode' stuck at 1 in the load engine's twiddle write data,
which makes the twiddle data register load on every cycle. The banks take
that register only in the cycle after a transfer, when it holds the
transferred beat in both versions, so no port shows the change; the
argument is row M1 of `doc/design_review.rst`, and the load engine is the
same at both sizes. The sign-off's mutant bars pass with it at both sizes.

Other weaknesses:

- The tile's ECO revision holds its 0.100 ns margin by 5 ps (0.105 ns):
  its rounds stop at the first that meets it. Its worst paths run from the
  mask buffer to the butterflies' gated output registers, an 11-stage
  ripple that run 04 found nothing left to size on.
- The derivative's base holds hold by 0.050 ns at ff_n40C_1v95 in shift
  and capture mode; its ECO round brings this to 0.153 ns.
- The flops' leaf trees are the tree builder's, whose results did not
  follow its options steadily (`runs/run15_sram_spine.rst`); the leaf
  trees' build transition of 0.22 ns was chosen among three values at the
  tree stage. The derivative's north and south roots stand a quarter of
  the way towards the branch channel, a value chosen among two on routed
  builds (`runs/run18_derivative.rst`).
- The bench's bank write check is bound inside the design, which the
  sign-off's bench may not do, so it runs in the project's bench runs
  (`make bench`, `make bench-events`, the own checks) and not in the
  sign-off's bench, gate-level or mutant runs.
- No own check shows that the two word pairs of a group at two
  butterflies take different mask bits; the bench's exact store shares
  cover it.
- No test counts the banks that the derivative's RTL enables a cycle
  (design review, row D6); the model checks its schedule, and the bench
  checks the results and the bank writes.
- The probing test runs per unit; the derivative uses the tile's
  converter and butterfly unchanged, so its probing runs repeat the
  tile's.
- The bench's stand-in tile with planted faults (`tests/cases/tb_fault_tile.sv`)
  is out of date: its clean build fails 8 of the 9 runs of the current
  bench, so its fault runs show nothing.
- From a random start state in Verilator (`+verilator+rand+reset+2`),
  seeds 7, 9 and 12 fail 6 of 8 cases at both sizes, seeds 7 and 9 also
  with release 1.1's bench. The likely cause is two-state simulation: the
  converter's valid flags sit behind an asynchronous reset that starts
  low and never sees an edge. Four-state runs with random register
  values in the event-driven simulator passed on the seeds tried (3, 7
  and 9 on three cases), and the sign-off's gate-level runs from random
  starts pass.
- The first-order probing test is statistical, one probe at a time, on a
  generic-gate netlist.
- The Liberty views' delay arcs are nominal while their setup and hold
  arcs hold the tile's 5% derates (see `doc/integration.rst`).
