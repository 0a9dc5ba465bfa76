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
The base layers carry 62 groups of spare cells, and a third revision,
`irsina_ntt-metal`, adds a status flag (*twiddles loaded*) to the 75 MHz
database in metal only, from those spares (specification section 13). A
derivative, `irsina_ntt_b2`, is the same tile with two butterflies and no
spare cells: the same ports, macros, clocks and modes in a smaller
outline, with a transform of 507 cycles instead of 283, laid out and
signed off in the base and ECO revisions (specification section 12). A
speed grade, `irsina_ntt_f80`, is the tile at 80 MHz as a drop-in part for
`irsina_ntt` and `irsina_ntt-eco`: the same module name, ports, pins,
outline, macros and behaviour at the ports, with its own copies of three
units (specification section 14). A low-power part, `irsina_ntt_lp`, is
the tile at 75 MHz within 115 mW as a drop-in part for the same two
revisions: each SRAM port's clock stands behind a gate of its own, register
groups that hold their value for long stretches stand behind gates, and
the layout's repairs change only the paths that fail their margin
(specification section 15).

![routed layout](runs/layout.png)

![spare groups and the spares used by the metal change](runs/spares_metal.png)

![core_clk distribution of the base](runs/clock_tree.png)

![routed layout of irsina_ntt_b2](runs/layout_b2.png)

![routed layout of irsina_ntt_f80](runs/layout_f80.png)

![routed layout of irsina_ntt_lp](runs/layout_lp.png)

The first, second, third, fifth and sixth pictures are drawn from the
build folder of release run 34 (commit 3934e12), whose tile, speed grade
and low-power part are the signed-off layouts of the mended RTL; the
fourth is the derivative's routed base of run 35. The second marks the
spare groups of the routed metal revision in blue and the fifteen spares
that its change used in red, over the logic cells in grey and the SRAMs
(`scripts/spare_picture.py`). The third draws core_clk's distribution in
the routed base, each driver joined by a straight line to its loads,
from red at the west pin through the trunk and branches to the blue leaf
trees (`scripts/clock_picture.py`).

**Release 1.3.** Release 1.3 puts spare cells into the tile's base layers
and makes the first late change in metal. A stage between placement and
the clock tree (`flow/spares.tcl`) places groups of the kit's ordinary
cells, with every input tied and every output open, so that every logic
cell lies within 250 um of a group and every control register within
120 um. Both tile revisions were rebuilt with them under every rule of
release 1.1. The change, STATUS flags bit 6, is a patch in `eco/` applied
to a copy of the RTL and bench; a scripted stage (`flow/metal_eco.tcl`)
wires it from the nearest unused spares on the ECO revision's routed
database, clocks and stitches its flops, routes the touched nets again and
adds, removes, moves and resizes no cell. The timing ECO keeps its useful
skew within the clock span bound (specification section 9), and the
unpatched ECO netlist's difference from the patched RTL is shown by a
decided trace. Release 1.3 is run 22 on commit 33c1045: one `make signoff
SIGNOFF_RECORD=--record` from a clean checkout gave SIGNOFF PASS on all
five revisions, the tile's three recorded and the derivative's two against
run 19's figures, ran every own check with its bad inputs at both sizes,
built and checked both levels' hand-off folders, and exited with 0
(`runs/run22_release.rst`). Run 21 on 60152b0 had stopped with status 2 on
the metal revision's hand-off check.

**Release 1.4.** Release 1.4 adds the speed grade `irsina_ntt_f80`, the
tile signed off at 80 MHz with its own copy of the mask delay line's last
stage for each share half (specification section 14). Release 1.4 is run
25 on commit f5298d7: one `make signoff SIGNOFF_RECORD=--record` from a
clean checkout gave SIGNOFF PASS on all six revisions, recorded the speed
grade alone (setup 0.922 ns against the 0.100 ns goal), judged the five
released revisions against their rows (all met their record checks), ran
every own check with its bad inputs at all three levels, built and checked
every hand-off folder, and exited with 0 (`runs/run25_release.rst`, with
the tile's base and ECO revisions set beside the speed grade).

**Release 1.5 (open).** Release 1.5 adds the low-power part
`irsina_ntt_lp`, the tile at 75 MHz within 115 mW (specification section
15), and mends two faults that every level carried at its ports: with one
beat held and rand_valid low, rand_ready fell every other cycle
(interface section 7), and a STATUS reply formed across a core reset
could carry the old count's high byte with a low byte of 0 (interface
section 3.3). The mend (commit 2ddcbee, listed under RTL freeze) changes
every synthesized netlist, so every level was laid out again (run 30).
Every revision of every level now has SIGNOFF PASS on the mended RTL:
the tile's three, the speed grade and the low-power part in release run
34 on commit 3934e12, with figures equal to their recorded rows of runs
32 and 31, and the derivative's two in run 35 in the project's build
folder, after its ECO learned to raise the clock span's floor (run 33).
Release 1.5 is still not closed, since no single clean `make signoff`
has exited with 0: in run 34 the derivative took the tile's scan pin
view from the calling make (mended in 0d06316) and the tile's
written-constraints check failed by about 1 ps (mended in 715bec9, and
then passed on run 34's build folder); a new release run did not fit in
the session (`runs/run34_release_attempt.rst`, `runs/run35_derivative.rst`).

**Earlier releases.** Release 1.2 (run 19, commit fef2610) added the
derivative irsina_ntt_b2. Release 1.1 (run 17, commit 839ebae) replaced
both databases of release 1.0 with a core_clk distribution designed from
the floorplan (`flow/clock_structure.tcl`, specification section 9);
release 1.0 is run 11 on 67eec0c. The open items are listed at the end.

## Targets and results

The targets are the specification's. Every figure of the tile is from
run 32 in the project's build folder on the inputs of commit 0c77f93
(`runs/run32_tile_derivative.rst`), the mended RTL with its committed
scan ports, recorded in `runs/signoff.csv`; release run 34 on commit
3934e12 rebuilt the tile from a clean checkout and the sign-off gave the
same recorded figures (`runs/run34_release_attempt.rst`). A figure is
the sign-off command's unless the last column names one of the project's
own checks. Run 34 ran every own check of the tile, and all passed; the
rows marked run 22 give figures that were not read again from its logs.
Runs are recorded in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Base setup, func, ss_100C_1v60 | 13.889 ns, slack >= 0 | 0.604 ns | sign-off, base |
| ECO setup, func, ss_100C_1v60 | 13.333 ns, slack >= 0.100 ns (the ECO's margin) | 0.110 ns | sign-off, ECO |
| Metal revision setup, func, ss_100C_1v60 | 13.333 ns, the ECO's 0.100 ns margin held | 0.110 ns | sign-off, metal |
| Hold, ff_n40C_1v95 | slack >= 0 | base 0.050 ns in all three modes; ECO 0.177 ns func, 0.168 ns shift and capture; metal 0.177 and 0.167 ns | sign-off |
| Shift and capture setup, ss_100C_1v60 | 50 ns | 19.515 ns slack | sign-off |
| ring_clk | 40 ns, asynchronous | met; crossings listed and checked, the metal revision's new synchronizer included | sign-off |
| Uncertainty, OCV | 3% setup, 50 ps hold, 5% OCV | in the constraints; sdc check passes in all three modes | sign-off |
| Transform, start to start | at most 300 cycles | 283 cycles | sign-off bench |
| Butterfly read-to-writeback, converter, write path | 10 cycles, 14 cycles, one cycle | 9, 14 steps, no register between (run 22) | `make check-latency` |
| Outline | rectangle 1.5:1, 45% utilization | die 2744.36 x 1833.28 um (5,031,180 um2); 46.05% placed, 46.21% with spares | sign-off, `spares.txt` |
| Pins | wide ports north, lane-interleaved; ring west/east | as committed in `views/irsina_ntt.pins`, unchanged from release 1.0, the scan ports placed from it; rebuilt check passes on all three revisions | sign-off |
| Static IR drop | 3% per rail, 5 mW a macro | 0.37% base, 0.38% ECO and metal | sign-off |
| DRC, LVS, antennas | clean | clean | sign-off |
| ECO disturbance | at most 3% of logic instances over all rounds, spares left out | 0.034% (1 added, 9 resized, 2 moved), one round | sign-off, `build/layout/eco_round_1.txt` |
| Spare cells | about 2%; every logic cell within 250 um of a group | 64 groups, 896 cells (2.75% of 32,597 logic cells); farthest logic cell 225.9 um, farthest control register 101.4 um | `build/layout/spares.txt` |
| Metal revision: base layers | every cell in place, fill included; met5, via4, pins, outline kept | frozen check passes (0 cells added, removed, resized or moved; 40 nets touched, 4 more routed again); 15 spares used | sign-off, `build/layout/metal_rerouted.txt` |
| Metal revision: function | the patched RTL; bit 6 exact within the lag | equivalence and RTL checks pass against the patched copy | sign-off |
| Size | 25,000 cells planned, at most 50,000 | 24,728 synthesized (24,697 patched) | sign-off |
| Flow-to-sign-off correlation | within about 30 ps | setup 1 ps base and ECO; hold 5 ps base, 63 to 72 ps ECO (flow pessimistic) | `make correlation` |
| Clock span, func, ss_100C_1v60 | all core_clk sinks within 0.25 ns | 0.150 ns base and ECO (3.224 to 3.375 ns over 7,457 sinks) | `make clock-tree` |
| Clock insertion delay, func, ss_100C_1v60 | at most 3.6 ns (the estimate) | 3.375 ns largest | `make clock-tree` |
| Clock-path transition | 0.25 ns on every clock network pin | worst 0.239 ns at ss_100C_1v60, 0 pins over, base and ECO | `make clock-slew`, sign-off electrical |
| Power, sustained workload | none | 123.63 mW base, 126.87 mW ECO, 126.89 mW metal; clock network 9.97 and 10.41 mW | sign-off |

Timing through the SRAMs rests on their typical-only Liberty view with a
10% derate, and power and IR drop on the 5 mW assumed for each macro, so
every figure on those paths is an estimate.

### The derivative irsina_ntt_b2

The derivative's targets are the tile's, with the transform bound of 600
cycles and at most 36,000 cells. Both revisions are signed off on the
mended RTL in run 35 (`runs/run35_derivative.rst`): `make signoff-level
SIGNOFF_RECORD=--record` in the project's build folder on the inputs of
commit 715bec9, recorded in `runs/signoff.csv`. It is not a release run.
The level's make exited with 0 there: every own check with its bad
inputs, the hand-off folders with their checks and the hand-off cases
passed.
The ECO's round raised the span's floor to give share 1's
first_output[10] of butterfly 1 its delay buffer (specification section
9, run 33).

| Target | Specification | Measured (run 35) | Source |
|---|---|---|---|
| Base setup, func, ss_100C_1v60 | 13.889 ns, slack >= 0 | 0.526 ns | sign-off, irsina_ntt_b2 |
| ECO setup, func, ss_100C_1v60 | 13.333 ns, slack >= 0.100 ns (the ECO's margin) | 0.129 ns | sign-off, irsina_ntt_b2-eco |
| Hold, ff_n40C_1v95 | slack >= 0 | base 0.118 ns, ECO 0.163 ns, all three modes | sign-off |
| ECO disturbance | at most 3% of logic instances over all rounds | 0.099% (11 added, 12 resized, 3 moved), one round | sign-off |
| Clock span, func, ss_100C_1v60 | all core_clk sinks within 0.25 ns | 0.167 ns base, 0.231 ns ECO; largest insertion 3.332 and 3.405 ns (estimate 3.6 ns) | sign-off, `make clock-tree` |
| Clock-path transition | 0.25 ns | worst 0.228 ns on the ECO revision, 0 pins over | `make clock-slew` |
| Transform, start to start | at most 600 cycles | 507 cycles | sign-off bench and goals |
| Outline | 1.5:1, 45% from its own netlist with scan | die 2691.00 x 1797.92 um (4,838,203 um2, goal 4,838,210), 45.00% at the floorplan, channels 70.5 um | sign-off, `make check-floorplan` |
| Pins | the tile's, on its own outline | equal to `views/irsina_ntt_b2.pins`, the scan ports placed from it | sign-off rebuilt |
| Static IR drop | 3% | 0.34% base, 0.35% ECO | sign-off |
| Size | about 18,000 cells planned, at most 36,000 | 17,276 synthesized | sign-off |
| Power, sustained workload | none | 111.50 mW base, 114.02 mW ECO | sign-off |

### The speed grade irsina_ntt_f80

The speed grade's targets are the tile's at 12.5 ns with a setup margin of
0.100 ns and no timing ECO behind it. Every figure is from release run 31
on commit e47aafd (`runs/run31_release_attempt.rst`), the mended RTL,
recorded in `runs/signoff.csv`, and is the sign-off command's unless the
last column names an own check. Its own checks with their bad inputs and
its hand-off checks passed in that run. Release run 34 on commit 3934e12
gave the same recorded figures, and its level exited with 0 there.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | 12.5 ns, slack >= 0.100 ns (goal) | 0.829 ns | sign-off, irsina_ntt_f80 |
| Shift and capture setup | 50 ns | 19.539 ns slack | sign-off |
| Hold, ff_n40C_1v95 | slack >= 0 | 0.158 ns func, 0.127 ns shift and capture | sign-off |
| Transform, start to start | at most 300 cycles, the tile's behaviour | 283 cycles, the locked bench unchanged | sign-off bench |
| Pins, outline | the tile's | pin view equal to `views/irsina_ntt.pins`, die 2744.36 x 1833.28 um | sign-off rebuilt and goals |
| Utilization with scan | about 46% at the floorplan | 45.08% | `make check-floorplan` |
| Size | at most 50,000 cells | 25,377 synthesized | sign-off |
| Clock span and insertion, func, ss | 0.25 ns; 3.6 ns | 0.143 ns; 3.328 ns | `make clock-tree` |
| Clock-path transition | 0.25 ns | worst 0.226 ns | `make clock-slew` |
| Static IR drop | 3% | 0.40% | sign-off |
| Power, sustained workload | none (plan about 136 mW) | 132.94 mW, clock network 11.01 mW | sign-off |
| Hand-off views at 12.5 ns, cell `irsina_ntt` | written constraints within 1 ps, Liberty within 20 ps | passed | `make handoff` |
| Function | the RTL | the synthesized netlist proved equal to the RTL (scan held off); the routed netlist proved equal to the synthesized one; the locked bench, gate-level runs and mutants pass | `make equiv` (CI), sign-off |

### The low-power part irsina_ntt_lp

The low-power part's targets are the tile's at 13.333 ns with a setup
margin of 0.100 ns, no timing ECO behind it, and at most 115 mW at tt on
the sign-off's workload run. Every figure is from release run 31 on
commit e47aafd (`runs/run31_release_attempt.rst`), which repeated its
development build of run 30 byte for byte and recorded it, and is the
sign-off command's unless the last column names one of the project's own
checks. Its hand-off checks and its own checks passed in that run but
one: the scan target check's off-chain bad input could not be built,
since chain 6 began with a flop without a reset; its generator was mended
after the run (0c77f93). Release run 34 on commit 3934e12 gave the same
recorded figures and ran the whole level again, every own check with its
bad inputs and the hand-off checks included, and the level exited with 0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | 13.333 ns, slack >= 0.100 ns (goal) | 0.403 ns | sign-off, irsina_ntt_lp |
| Power, sustained workload, tt_025C_1v80 | at most 115 mW (goal) | 114.20 mW; SRAMs 67.77 mW (Liberty and the 5 mW assumed), clock network 11.30 mW | sign-off |
| Shift and capture setup | 50 ns | 18.436 ns slack | sign-off |
| Hold, ff_n40C_1v95 | slack >= 0 | 0.154 ns func, 0.061 ns shift and capture | sign-off |
| Transform, start to start | at most 300 cycles, the tile's behaviour | 283 cycles, the locked bench unchanged | sign-off bench |
| Pins, outline | the tile's | pin view equal to `views/irsina_ntt.pins`, die 2744.36 x 1833.28 um | sign-off rebuilt and goals |
| Utilization with scan | at most 46% at the floorplan | 44.98% | `make check-floorplan` |
| Size | at most 50,000 cells | 24,257 synthesized | sign-off |
| Clock span and insertion, func, ss | 0.25 ns; 3.6 ns; gated SRAM pins 3.60 ns (estimate) | 0.209 ns; 3.585 ns; 3.497 ns | `make clock-tree` |
| Clock-path transition | 0.25 ns at every pin of the clock network | worst 0.231 ns at ss_100C_1v60, 0 pins over | `make clock-slew`, sign-off electrical |
| Static IR drop | 3% | 0.33% | sign-off |
| Macro clocks | a port's clock stops only after a deselected edge | no stop in the nine bench cases or the 180 random-start runs; the gate that follows the select alone fails in the bench and from three random starts | `make bench`, `make random-start`, `make bench-macro-clock-cases random-start-clock-cases` |
| Function | the RTL | the synthesized netlist proved equal to the RTL (scan held off, in CI); the routed netlist proved equal to the synthesized one; the locked bench, gate-level runs and mutants pass; one control mutant survives the sign-off's bench and is caught by the project's bench runs (design review row M2) | sign-off, `make equiv`, `make bench-mutant-cases` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

For the tile it runs the reference model's checks at both sizes, the
sign-off command's lock, design, bench, coverage and mutant checks, the
unit benches of the controller and of both randomness buffers with their
planted faults, the comparison of the tile's synthesized netlist with its
reference digest and its bad input, synthesis and placement with their stage checks, the
equivalence proofs of the synthesized and the placed netlist against the
RTL, the sign-off's early check of the placed layout, and the floorplan
and scan target check with its bad inputs. For the metal revision it
builds the patched copy of the RTL and bench and runs the sign-off
command's lock, design and bench checks on it, and for the derivative the
same three. For the speed grade it runs the same three, the proof of its
synthesized netlist against its RTL and the comparison of that netlist
with its reference digest, and for the low-power part the same three, the
proof, its own bench with the bank write and macro clock checks bound,
and its cases (the macro gate that follows the select alone, in the
bench and from random starts, and the sign-off's surviving control
mutant planted in a twiddle bank), and the ring reset count bench at the
ports with its planted fault (the address unit offering the transform
cycle count at every write). The bank write and enable checks of
the bench with their bad inputs, and every other check, run in `make
signoff`.

Each command below builds the tile; with `DESIGN_NAME=irsina_ntt_b2` it
builds the derivative instead, in `build/b2/`, and with
`DESIGN_NAME=irsina_ntt_f80` the 80 MHz speed grade, in `build/f80/`, and
with `DESIGN_NAME=irsina_ntt_lp` the low-power part, in `build/lp/`, each of
whose one revision is its base.

Everything else:

| Command | What it does |
|---|---|
| `make signoff` | stops at once with less than 45 GB free under `build/` (`SIGNOFF_FREE_GB`), then for the four levels, two side by side (`SIGNOFF_LEVEL_JOBS`), the tile's first, each in its own build folder with its log in `build/signoff_LEVEL.log` and signing off one revision at a time: rebuilds every revision to GDS (the tile's three, the derivative's two, the speed grade's and the low-power part's one), runs the sign-off command on each, compares the flow's slack with the sign-off's, runs the own checks and builds the hand-off; `SIGNOFF_RECORD=--record` renews the rows of `runs/signoff.csv` of the levels in `RECORD_LEVELS` alone (by default all four, since the mended RTL moved every layout), and every other revision is judged against its rows |
| `make own-checks` | share separation, scan shift through every chain, scan target on the routed netlists, four-state reset, latencies, memory-control resets, probing test, floorplan, the ECO's frozen grid, macros and clock root, clock tree figures, clock slew, the bench's stand-in tile with its planted faults, each with its bad inputs; for the tile also the spare cells' cases, the metal revision's checks (GDS below mcon, patched bench, the unpatched ECO netlist failing the patched bench's twiddles case on STATUS bit 6 alone, shares, scan, four-state, latency, macro resets) and the random-start runs of both sizes; for the derivative the bank enable count; for the speed grade the spare cells' cases and its own random-start runs, all at 12.5 ns; for the low-power part the spare cells' cases, its random-start runs, its macro clock and mutant cases and the ring reset count bench with its case (`make bench-macro-clock-cases bench-mutant-cases random-start-clock-cases bench-ring-count bench-ring-count-cases`), at 13.333 ns |
| `make handoff` | the hand-off folders `build/handoff/irsina_ntt`, `irsina_ntt-eco` and `irsina_ntt-metal` with their Liberty and constraints checks (see `doc/integration.rst`); for the speed grade `build/f80/handoff/irsina_ntt_f80` |
| `make final eco metal` | the base to GDS and its views (spare cells from the `spares` stage on), then the ECO revision, then the metal-only change |
| `make metal-sources metal-synth metal-bench` | the patched copy of the RTL and bench (`eco/twiddles_loaded.patch`), its synthesized netlist and its bench |
| `make random-start` | every bench case from random register values, 20 seeds, both sizes, with the bank write and macro clock checks bound |
| `make clock-tree` / `make clock-slew` | the clock tree figures (insertion delay by sink group, span, balance, skew, network) and the clock slew at every clock network pin of every revision, in every mode at both corners; written to `build/clock_tree/clock_tree.rst` and `build/clock_slew/clock_slew.rst` |
| `make bench` / `make bench-events` | the top-level bench, with the bank write check, in Verilator / in the event-driven simulator |
| `make bench-cases` | the bank write check on a planted double write |
| `make bench-ring-count` / `make bench-ring-count-cases` | the STATUS count read at the ports right after ring resets during eight transforms, each read with the earliest STATUS that the node takes, in the event-driven simulator (`tests/unit/top/tb_ring_reset_count.sv`); the case plants the low-power part's address unit offering the count at every write, which must fail it (design review row M3) |
| `make path-families` / `make path-families-cases` | the placed setup timing by path family and the cell area with scan against the outline's 46% ceiling (`scripts/path_families.txt`), written to `build/path_families/path_families.rst`; the cases are family lists that must fail; `make path-families-routed` times the same families on the routed base with its tree and extracted parasitics |
| `make level-comparison` | after `make signoff`: the path families on the routed base and ECO revision of the tile (`make path-families-eco` times the ECO revision at 13.333 ns), the speed grade and the low-power part, then one table of irsina_ntt-eco beside the low-power part with the worst setup paths of each, written to `build/level_comparison.rst` (`scripts/level_comparison.py`), with its bad input; `COMPARISON_REVISIONS` names other revisions, as release 1.4's table did |
| `make tile-netlist` | the tile's synthesized netlist against its reference digest (`make tile-netlist-reference` writes the digest from commit 2ddcbee, the mended randomness buffer and count copy; releases 1.1 to 1.4 held commit 839ebae's); `make DESIGN_NAME=irsina_ntt_f80 f80-netlist` the speed grade's against its own from the same commit (release 1.4 held f5298d7's) |
| `make unit-benches` | the controller's unit bench (STATUS, crossing and reset cases, among them a STATUS with a minimum core reset falling at each ring edge of the reply) and the randomness buffer's on the tile's and the low-power part's copies, each with its planted faults (`tests/unit/`) |
| `make power-comparison` | after `make signoff`: the power of irsina_ntt-eco beside the low-power part's by group, unit and SRAM port (`scripts/power_table.py`), written to `build/power_comparison.rst`, with eight bad folders that must fail |
| `make power-measures` | the low-power part with each measure taken out in turn (macro gates held open, register gates turned back into load enables, the layout without the power flow), each built to GDS under `build/lp_measures/` and judged by the sign-off's power |
| `make register-groups` | every register group's idle edges in the workload run, on the speed grade's units (`tb/register_group_count.sv`) |
| `make path-families-cts` | the path families after the tree and its repair, on placement estimates |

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
| `rtl_f80/` | the speed grade's own units (mask delay line, butterfly, top), each keeping its module name, and `rtl_f80/files.f`, its file list with the tile's other units |
| `rtl_lp/` | the low-power part's own units (bank wrapper, gated register groups, address unit, top) and `rtl_lp/files.f`, its file list with the speed grade's and the tile's other units |
| `tb/` | the self-checking top-level testbench of both sizes (`IRSINA_NTT_B2` selects the derivative), its bank write and macro clock checks, and the register groups' idle count |
| `model/` | the reference model and its checks; it writes `tests/cases/` |
| `constraints/` | SDC by mode (func, shift, capture) and for the layout flow |
| `flow/` | floorplan, power grid, scan, placement, the clock structure and its balance, routing, hand-off and ECO scripts; `settings_b2.mk`, `settings_f80.mk` and `settings_lp.mk` hold the derivative's, the speed grade's and the low-power part's own settings; `power_measures.mk` the power measures |
| `tools/` | the tool layer: make includes, synthesis and equivalence scripts, hooks |
| `eco/` | the metal revision's RTL and bench change as one patch, and its make include |
| `designs/` | the design files of the ECO, metal and derivative revisions, the speed grade and the low-power part |
| `signoff/` | sign-off configurations of the seven revisions, the locked limits of the four levels and `pending` |
| `views/` | the pin order as placed of each level, generated by `flow/finish.tcl` and compared by the sign-off, and the reference digests of the tile's and the speed grade's synthesized netlists |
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
| 08734f1 | STATUS flags bit 6, *twiddles loaded*, as a patch in `eco/` applied to a copy of the RTL and bench for the metal revision only; `rtl/` keeps the released files | the specification change of interface section 3.4, made in metal as `irsina_ntt-metal` |
| 2ddcbee | the randomness buffer (`rtl/rand_buffer.v`, `rtl_lp/rand_buffer.v`) forms the next rand_ready from the occupancy after the edge, counting rand_ready & rand_valid as the transfer; the ring-domain count copy (`rtl/status_copy.v`) takes the hold between a STATUS reply's two count bytes before the clear of a core reset. Every level and revision was laid out again | interface section 7: with one beat held and rand_valid low, rand_ready fell every other cycle; interface section 3.3: a core reset whose flag reached the ring at the edge forming count[15:8] gave the old high byte with a low byte of 0. Both seen at the ports of every level; the unit benches' cases fail before the change (`make unit-benches`) |

The derivative's RTL was frozen at commit f2906ff, and its outline is
fixed in `flow/settings_b2.mk`.

## Open items

Release 1.4 is closed (run 25). Release 1.5 is open: every revision has
SIGNOFF PASS on the mended RTL (run 34 for the tile, the speed grade and
the low-power part, run 35 for the derivative), but no single clean
`make signoff` has exited with 0. `signoff/pending` holds no row.

- No release run of commit 715bec9 or later has been made. The two
  faults of run 34 are mended: the derivative's scan pin view (0d06316,
  after which the derivative was built and signed off on its own, in the
  project's build folder, run 35) and the tile's written constraints
  (715bec9, then `make handoff` and `make handoff-cases` passed on run
  34's build folder). The derivative's level under `make signoff`, with
  the tile's level beside it, has not been run with the mend.
- The derivative's ECO holds its 0.100 ns margin by 29 ps (0.129 ns at
  sign-off), by raising the span's floor 9.6 ps on six north-band leaves;
  the span reads 0.230 ns against the 0.25 ns bound. Its base, rebuilt
  from a clean checkout with the wrong scan ports in run 34, read
  -0.061 ns at 75 MHz and its ECO 0.080 ns, short of the margin, with
  the floor raise refused (0.135 ns needed against the 0.020 ns limit):
  the derivative's 75 MHz margin depends on its placement.
- The low-power part keeps 15 ps under the 3.6 ns insertion bound and
  0.80 mW under its 115 mW goal; the gated SRAM pins' estimate (3.60 ns)
  was set after the build that first had the outer repeaters read
  3.492 ns. Share 1's load capture registers lost their gate on this
  layout (specification section 15.4).
- The flow's routed hold figure lies 63 to 72 ps under the tile ECO
  revision's sign-off hold (run 32) and 52 to 61 ps under the
  derivative's (run 35), against the specification's
  correlation of about 30 ps; the flow is the pessimistic side, and which
  path sets its figure was not read.
- rand_ready is low for the first core_clk edge after the core reset's
  release, although the buffer is empty; the interface does not name
  that cycle. load_ready keeps its allowed one-cycle fall.
- The locked bench judges a STATUS count only from the twelfth ring edge
  after a ring reset, so it, and the sign-off's bench and mutant checks
  that run it, pass an address unit that offers the cycle count at every
  write; the ring reset count bench catches that fault (design review row
  M3). That bench instantiates `irsina_ntt`, so it does not run on the
  derivative, and make runs it on the low-power part alone. Run outside
  make on the tile at 13.889 ns and on the speed grade at 12.5 ns, it
  passed, and the tile's same fault read 0 in 9 of its 32 counts.
- The STATUS sweep of the controller bench requires the old count or 0
  and both to occur, not the exact edge at which the reply changes.
- `make signoff` runs two levels side by side, each signing off one
  revision at a time, and stops at once with less than 45 GB free. The
  derivative's level starts only when another ends: run 34 had taken
  3 h 10 min when it was stopped in the derivative's ECO revision, so a
  whole release run takes over four hours.

Earlier items:

One mutant survives the bench of every revision in runs 22, 24 and 25:
'load_ready && twiddle_mode' stuck at 1 in the load engine's twiddle write
data, which makes the twiddle data register load on every cycle (survivor
100 of the tile, of irsina_ntt-metal and of the speed grade, 101 of the
derivative). The banks take that
register only in the cycle after a transfer, when it holds the transferred
beat in both versions, so no port shows the change; the argument is row
M1 of `doc/design_review.rst`. The sign-off's mutant bars pass with it.
The mutants that the sign-off drew for irsina_ntt-metal missed the new
logic; eleven planted by hand on the flag and its synchronizer were all
caught by the patched bench but one, the synchronizer without its ring
reset, which no port can show: the first reply after a ring reset is
formed at the seventh ring edge, and the copy follows the core from the
third.

Other weaknesses:

- The tile's 75 MHz revisions hold the 0.100 ns margin by 10 ps at
  sign-off (0.110 ns, run 32); the flow's own extraction reads 1 ps less.
  The ECO's one round on this layout put no buffer in front of a flop.
- No core_clk leaf of the tile is free of delay cells: every ungated
  register sits behind a delay cell that balances its region. The metal
  stage therefore takes a leaf whose delay cells are exactly those of the
  flag's launching registers (specification, section 13.3), where the
  plan asked for none at all.
- The spare groups hold 896 cells, 2.75% of the logic cells (run 32),
  where the plan expected about 2% (about 500 cells): the 250 um reach over the
  sparse periphery took 49 groups and the control registers' 100 um reach
  5 more in run 22's layout.
- The speed grade's placement put the controller 880 um from the clock
  pins, so its test clock mux stands beside the root at the pins, as in
  the derivative; its spare groups hold 854 cells (2.59%, run 31). Its
  setup slack is 0.829 ns (run 31);
  no margin was spent to make it smaller or faster.
- The sign-off's comparison of the RTL with the synthesized netlist
  leaves about 300 compare points of the butterflies' multiply partial
  products (308 of 23,319 in the tile, 310 of 23,607 in the speed grade,
  307 of 23,687 in the low-power part) on 20,000 random cycles rather
  than a proof. The project's own equivalence run proves the synthesized
  netlist equal to the RTL with scan held off (`make equiv`, all three
  levels in CI), and the sign-off's
  equivalence check proves the routed netlist equal to the synthesized
  one, so together they cover those points; with scan_en = 1 the
  netlists are judged by the scan checks alone.
- The unpatched ECO netlist's difference from the patched RTL is shown by
  the patched bench's twiddles case on it (`make metal-trace-unpatched`):
  the bench prints its first 40 failures, all STATUS bit 6, and counts
  the rest (96 in all), so the other 56 are not read one by one.
- The random-start runs use the simulator's two-state random start, which
  it labels a trial feature; its draws differ from Verilator's.
- The bench's bank write and bank enable checks are bound inside the
  design, which the sign-off's bench may not do, so they run in the
  project's bench runs (`make bench`, the own checks) and not in the
  sign-off's bench, gate-level or mutant runs; the enable check runs in
  Verilator only.
- The bench takes every ring cycle of a core reset as setting the aborted
  flag, where the RTL sets it only while its count copy shows a command,
  so a STATUS formed inside a core reset of more than about five ring
  cycles with no command refused would be mispredicted; no bench case
  forms one.
- The share check classes a used spare flop by its name, so a metal change
  that put share data into a spare flop would fail the check's name rule.
- The derivative's base holds hold by 0.050 ns at ff_n40C_1v95 in shift
  and capture mode; its ECO round brings this to 0.153 ns.
- The flops' leaf trees are the tree builder's, whose results did not
  follow its options steadily (`runs/run15_sram_spine.rst`); the leaf
  trees' build transition of 0.22 ns was chosen among three values at the
  tree stage. The derivative's north and south roots stand a quarter of
  the way towards the branch channel, a value chosen among two on routed
  builds (`runs/run18_derivative.rst`).
- No own check shows that the two word pairs of a group at two
  butterflies take different mask bits; the bench's exact store shares
  cover it.
- The probing test runs per unit; the derivative uses the tile's
  converter and butterfly unchanged, so its probing runs repeat the
  tile's. The first-order probing test is statistical, one probe at a
  time, on a generic-gate netlist.
- The Liberty views' delay arcs are nominal while their setup and hold
  arcs hold the tile's 5% derates (see `doc/integration.rst`).
