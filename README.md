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

The second picture marks the spare groups of the routed metal revision
in blue and the fifteen spares that its change used in red, over the
logic cells in grey and the SRAMs (`scripts/spare_picture.py`, run 21).
The third draws core_clk's distribution in the routed base, each driver
joined by a straight line to its loads, from red at the west pin through
the trunk and branches to the blue leaf trees (`scripts/clock_picture.py`,
run 21, whose base run 22 rebuilt byte for byte). The fourth is the
routed base of the derivative irsina_ntt_b2, of the same layout as runs
19, 21, 22 and 25, and the fifth the routed speed grade irsina_ntt_f80 of
run 25, whose layout is run 24's byte for byte. The sixth is the routed
low-power part of run 29, whose layout is run 27's byte for byte.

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
15). Its release run, run 29 on commit 187d4cd, one `make signoff
SIGNOFF_RECORD=--record` from a clean checkout, recorded the low-power
part (setup 0.488 ns against the 0.100 ns goal, 113.12 mW against the
115 mW goal, the figures of its development run 27 to the last digit)
and gave SIGNOFF PASS on six of the seven revisions, each released one
meeting its record check, but the machine's disk filled while
irsina_ntt_b2-eco was being signed off and the tile's hand-off checks
were being written, so those two ended in errors and the run did not
exit with 0. Both were then run on their own in the same build folder
(`runs/run29_release.rst`). Release 1.5 is not closed: it needs one
clean `make signoff` that exits with 0. Run 28, the first release run,
ran out of memory with three levels side by side and was stopped.

**Earlier releases.** Release 1.2 (run 19, commit fef2610) added the
derivative irsina_ntt_b2. Release 1.1 (run 17, commit 839ebae) replaced
both databases of release 1.0 with a core_clk distribution designed from
the floorplan (`flow/clock_structure.tcl`, specification section 9);
release 1.0 is run 11 on 67eec0c. The open items are listed at the end.

## Targets and results

The targets are the specification's. Every figure of the tile is from
run 22 on commit 33c1045, which release 1.4's run 25 and release 1.5's
run 29 repeated (the record check of all three revisions passed), and is the sign-off
command's unless the last column names one of the project's own checks.
Runs are recorded in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Base setup, func, ss_100C_1v60 | 13.889 ns, slack >= 0 | 0.497 ns | sign-off, base |
| ECO setup, func, ss_100C_1v60 | 13.333 ns, slack >= 0.100 ns (the ECO's margin) | 0.107 ns | sign-off, ECO |
| Metal revision setup, func, ss_100C_1v60 | 13.333 ns, the ECO's 0.100 ns margin held | 0.107 ns | sign-off, metal |
| Hold, ff_n40C_1v95 | slack >= 0 | base 0.103 ns, ECO 0.144 ns, metal 0.144 ns, in all three modes | sign-off |
| Shift and capture setup, ss_100C_1v60 | 50 ns | 19.399 ns slack | sign-off |
| ring_clk | 40 ns, asynchronous | met; crossings listed and checked, the metal revision's new synchronizer included | sign-off |
| Uncertainty, OCV | 3% setup, 50 ps hold, 5% OCV | in the constraints; sdc check passes in all three modes | sign-off |
| Port budgets | load/store 40%, randomness 50%, ring 35% | sdc and clocks checks pass; port registers within 0.050 ns of the mean | sign-off |
| Transform, start to start | at most 300 cycles | 283 cycles | sign-off bench |
| Butterfly read-to-writeback | at most 10 cycles | 9 cycles | `make check-latency` |
| Converter latency | at most 14 cycles | 14 steps | `make check-latency` |
| Write path to bank pins | one cycle | no register between | `make check-latency` |
| Outline | rectangle 1.5:1, 45% utilization | die 2744.36 x 1833.28 um (5,031,180 um2, goal 5,031,200), core 45.04% at the floorplan over the functional netlist with scan; 46.06% placed, 46.22% with spares | sign-off, `make check-floorplan`, `spares.txt` |
| Pins | wide ports north, lane-interleaved; ring west/east | as placed, committed in `views/irsina_ntt.pins`, unchanged from release 1.0; rebuilt check passes on all three revisions | sign-off |
| Signal and supply layers | met1-met4; met4 and met5 | as routed; the ECO and the metal change leave met5 and via4 unchanged | sign-off |
| Static IR drop | 3% per rail, 5 mW a macro | 0.37% base, 0.38% ECO and metal | sign-off |
| DRC, LVS, antennas | clean | clean | sign-off |
| ECO disturbance | at most 3% of logic instances over all rounds, spares left out | 0.077% (11 added, 13 resized, 4 moved), two rounds | sign-off, `build/layout/eco_round_*.txt` |
| Spare cells | about 2%; every logic cell within 250 um of a group | 62 groups, 868 cells (2.65% of 32,705 logic cells); farthest logic cell 215.9 um, farthest control register 104.8 um | `build/layout/spares.txt` |
| Metal revision: base layers | every cell in place, fill included; met5, via4, pins, outline kept | frozen check passes (0 cells added, removed, resized or moved; 39 nets routed again, 38 of them touched) | sign-off, `build/layout/metal_rerouted.txt` |
| Metal revision: layers below mcon | unchanged | no layer differs; mcon, met1 to met4 and via to via3 changed | `make check-front-end` |
| Metal revision: function | the patched RTL; bit 6 exact within the lag | equivalence and RTL checks pass against the patched copy; patched bench 10 of 10; the unpatched ECO netlist fails the patched twiddles case on STATUS bit 6 alone, the metal netlist passes it | sign-off, `make metal-bench`, `make metal-trace-unpatched` |
| Size | 25,000 cells planned, at most 50,000 | 24,891 synthesized (24,845 patched) | sign-off |
| Share separation | no cell joins the shares outside DOM products | passes on all netlists, unused spares left out | `make check-shares` |
| Flow-to-sign-off correlation | within about 30 ps | setup 1 ps base, 1 ps ECO; hold 5 ps base, 4 to 18 ps ECO (the metal revision is not in the comparison) | `make correlation` |
| Clock span, func, ss_100C_1v60 | all core_clk sinks within 0.25 ns | base 0.116 ns (3.165 to 3.280 ns over 7,457 sinks); ECO 0.2465 ns and metal 0.2467 ns (3.165 to 3.411 ns) | `make clock-tree` |
| Clock insertion delay, func, ss_100C_1v60 | at most 3.6 ns (the estimate) | 3.280 ns largest in the base, 3.411 ns in the ECO and metal revisions | `make clock-tree` |
| Clock-path transition | 0.25 ns on every clock network pin | worst 0.239 ns at ss_100C_1v60, 0 pins over, all three revisions | `make clock-slew`, sign-off electrical |
| Power, sustained workload | none | 123.9 mW base, 127.2 mW ECO and metal; clock tree 9.8 and 10.2 mW | sign-off |

Timing through the SRAMs rests on their typical-only Liberty view with a
10% derate, and power and IR drop on the 5 mW assumed for each macro, so
every figure on those paths is an estimate.

### The derivative irsina_ntt_b2

The derivative's targets are the tile's, with the transform bound of 600
cycles and at most 36,000 cells. Every figure is from run 19 on commit
fef2610, which runs 21 and 22 repeated to the last digit (the record check
against run 19 passed on both revisions), and is the sign-off command's unless the
last column names an own check.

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

### The speed grade irsina_ntt_f80

The speed grade's targets are the tile's at 12.5 ns with a setup margin of
0.100 ns and no timing ECO behind it. Every figure is from release 1.4's
run 25 on commit f5298d7 (`runs/run25_release.rst`), which repeated its
development sign-off of run 24 to the last digit, and is the sign-off
command's unless the last column names an own check.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | 12.5 ns, slack >= 0.100 ns (goal) | 0.922 ns | sign-off, irsina_ntt_f80 |
| Shift and capture setup | 50 ns | 19.680 ns slack | sign-off |
| Hold, ff_n40C_1v95 | slack >= 0 | 0.090 ns in all three modes | sign-off |
| Transform, start to start | at most 300 cycles, the tile's behaviour | 283 cycles, the locked bench unchanged | sign-off bench |
| Pins, outline | the tile's | pin view equal to `views/irsina_ntt.pins`, die 2744.36 x 1833.28 um | sign-off rebuilt and goals |
| Cell area with scan | about 385,000 um2 at the floorplan (46%) | 339,496 um2, 45.09% | `make path-families`, `make check-floorplan` |
| Size | at most 50,000 cells | 25,316 synthesized | sign-off |
| Clock span and insertion, func, ss | 0.25 ns; 3.6 ns | 0.189 ns; 3.179 ns | `make clock-tree` |
| Clock-path transition | 0.25 ns | worst 0.242 ns | `make clock-slew` |
| Static IR drop | 3% | 0.40% | sign-off |
| Power, sustained workload | none (plan about 136 mW) | 133.24 mW, clock tree 11.41 mW | sign-off |
| Hand-off views at 12.5 ns, cell `irsina_ntt` | written constraints within 1 ps, Liberty within 20 ps | 9 slack comparisons within 1 ps; 60 Liberty figures, worst 8.7 ps | `make handoff` (`runs/handoff_*_f80.rst`) |
| Function | the RTL | the synthesized netlist proved equal to the RTL (scan held off); the routed netlist proved equal to the synthesized one; the locked bench, gate-level runs and mutants pass | `make equiv` (CI), sign-off |

### The low-power part irsina_ntt_lp

The low-power part's targets are the tile's at 13.333 ns with a setup
margin of 0.100 ns, no timing ECO behind it, and at most 115 mW at tt on
the sign-off's workload run. Every figure is from release 1.5's run 29 on
commit 187d4cd (`runs/run29_release.rst`), which repeated its development
sign-off of run 27 to the last digit, and is the sign-off command's unless
the last column names an own check.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | 13.333 ns, slack >= 0.100 ns (goal) | 0.488 ns | sign-off, irsina_ntt_lp |
| Power, sustained workload, tt_025C_1v80 | at most 115 mW (goal) | 113.12 mW (irsina_ntt-eco 127.20 mW); SRAMs 17.79 mW Liberty and 50 mW assumed, clock network 10.44 mW | sign-off (`runs/power_run29.rst`) |
| Shift and capture setup | 50 ns | 18.662 ns slack | sign-off |
| Hold, ff_n40C_1v95 | slack >= 0 | 0.179 ns func, 0.144 ns shift and capture | sign-off |
| Transform, start to start | at most 300 cycles, the tile's behaviour | 283 cycles, the locked bench unchanged | sign-off bench |
| Pins, outline | the tile's | pin view equal to `views/irsina_ntt.pins`, die 2744.36 x 1833.28 um | sign-off rebuilt and goals |
| Cell area with scan | at most 46% at the floorplan | 333,467 um2, 44.97% | `make path-families`, `make check-floorplan` |
| Size | at most 50,000 cells | 24,312 synthesized | sign-off |
| Clock span and insertion, func, ss | 0.25 ns; 3.6 ns; gated SRAM pins 3.45 ns | 0.157 ns; 3.331 ns; 3.313 ns | `make clock-tree` |
| Clock-path transition | 0.25 ns at every pin of the clock network | worst 0.241 ns at ss_100C_1v60, 0 pins over; the clock structure's nets at twice the spacing | `make clock-slew`, sign-off electrical |
| Clock-pin transition, tt | 0.15 ns | 0.098 ns | sign-off |
| Static IR drop | 3% | 0.32% | sign-off |
| Macro clocks | a port's clock stops only after a deselected edge | no stop in the nine bench cases or the 180 random-start runs; the gate that follows the select alone fails in the bench and from three random starts | `make bench`, `make random-start`, `make bench-macro-clock-cases random-start-clock-cases` |
| Hand-off views at 13.333 ns, cell `irsina_ntt` | written constraints within 1 ps, Liberty within 20 ps | 9 slack comparisons within 1 ps; 60 Liberty figures, worst 7.4 ps | `make handoff` |
| Function | the RTL | the synthesized netlist proved equal to the RTL (scan held off, in CI); the routed netlist proved equal to the synthesized one; the locked bench, gate-level runs and mutants pass; one control mutant survives the sign-off's bench and is caught by the project's bench runs (design review row M2) | sign-off, `make equiv`, `make bench-mutant-cases` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

For the tile it runs the reference model's checks at both sizes, the
sign-off command's lock, design, bench, coverage and mutant checks, the
comparison of the tile's synthesized netlist with release 1.1's and its
bad input, synthesis and placement with their stage checks, the
equivalence proofs of the synthesized and the placed netlist against the
RTL, the sign-off's early check of the placed layout, and the floorplan
and scan target check with its bad inputs. For the metal revision it
builds the patched copy of the RTL and bench and runs the sign-off
command's lock, design and bench checks on it, and for the derivative the
same three. For the speed grade it runs the same three, the proof of its
synthesized netlist against its RTL and the comparison of that netlist
with release 1.4's, and for the low-power part the same three, the
proof, its own bench with the bank write and macro clock checks bound,
and its cases (the macro gate that follows the select alone, in the
bench and from random starts, and the sign-off's surviving control
mutant planted in a twiddle bank). The bank write and enable checks of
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
| `make signoff` | for the four levels, two side by side (`SIGNOFF_LEVEL_JOBS`), the tile's first, each in its own build folder with its log in `build/signoff_LEVEL.log` and signing off one revision at a time: rebuilds every revision to GDS (the tile's three, the derivative's two, the speed grade's and the low-power part's one), runs the sign-off command on each, compares the flow's slack with the sign-off's, runs the own checks and builds the hand-off; `SIGNOFF_RECORD=--record` renews the rows of `runs/signoff.csv` of the levels in `RECORD_LEVELS` alone (by default the low-power part's), and every other revision is judged against its rows |
| `make own-checks` | share separation, scan shift through every chain, scan target on the routed netlists, four-state reset, latencies, memory-control resets, probing test, floorplan, the ECO's frozen grid, macros and clock root, clock tree figures, clock slew, the bench's stand-in tile with its planted faults, each with its bad inputs; for the tile also the spare cells' cases, the metal revision's checks (GDS below mcon, patched bench, the unpatched ECO netlist failing the patched bench's twiddles case on STATUS bit 6 alone, shares, scan, four-state, latency, macro resets) and the random-start runs of both sizes; for the derivative the bank enable count; for the speed grade the spare cells' cases and its own random-start runs, all at 12.5 ns; for the low-power part the spare cells' cases, its random-start runs and its macro clock and mutant cases (`make bench-macro-clock-cases bench-mutant-cases random-start-clock-cases`), at 13.333 ns |
| `make handoff` | the hand-off folders `build/handoff/irsina_ntt`, `irsina_ntt-eco` and `irsina_ntt-metal` with their Liberty and constraints checks (see `doc/integration.rst`); for the speed grade `build/f80/handoff/irsina_ntt_f80` |
| `make final eco metal` | the base to GDS and its views (spare cells from the `spares` stage on), then the ECO revision, then the metal-only change |
| `make metal-sources metal-synth metal-bench` | the patched copy of the RTL and bench (`eco/twiddles_loaded.patch`), its synthesized netlist and its bench |
| `make random-start` | every bench case from random register values, 20 seeds, both sizes, with the bank write and macro clock checks bound |
| `make clock-tree` / `make clock-slew` | the clock tree figures (insertion delay by sink group, span, balance, skew, network) and the clock slew at every clock network pin of every revision, in every mode at both corners; written to `build/clock_tree/clock_tree.rst` and `build/clock_slew/clock_slew.rst` |
| `make bench` / `make bench-events` | the top-level bench, with the bank write check, in Verilator / in the event-driven simulator |
| `make bench-cases` | the bank write check on a planted double write |
| `make path-families` / `make path-families-cases` | the placed setup timing by path family and the cell area with scan against the outline's 46% ceiling (`scripts/path_families.txt`), written to `build/path_families/path_families.rst`; the cases are family lists that must fail; `make path-families-routed` times the same families on the routed base with its tree and extracted parasitics |
| `make level-comparison` | after `make signoff`: the path families on the routed base and ECO revision of the tile (`make path-families-eco` times the ECO revision at 13.333 ns), the speed grade and the low-power part, then one table of irsina_ntt-eco beside the low-power part with the worst setup paths of each, written to `build/level_comparison.rst` (`scripts/level_comparison.py`), with its bad input; `COMPARISON_REVISIONS` names other revisions, as release 1.4's table did |
| `make tile-netlist` | the tile's synthesized netlist against release 1.1's digest (`make tile-netlist-reference` writes the digest from commit 839ebae); `make DESIGN_NAME=irsina_ntt_f80 f80-netlist` the speed grade's against release 1.4's (commit f5298d7) |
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
| `views/` | the pin order as placed of each level, generated by `flow/finish.tcl` and compared by the sign-off, and the digests of the tile's release 1.1 netlist and the speed grade's release 1.4 netlist |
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

The derivative's RTL was frozen at commit f2906ff, and its outline is
fixed in `flow/settings_b2.mk`.

## Open items

Release 1.4 is closed (run 25). Release 1.5 is open: its release run
(run 29) recorded the low-power part and gave SIGNOFF PASS on six of the
seven revisions, but a full disk ended irsina_ntt_b2-eco's sign-off and
the tile's hand-off checks in errors, so the run did not exit with 0; a
clean `make signoff` with at least 45 GB free is still to be made.
`signoff/pending` holds no row.

Open items and weaknesses of the low-power part:

- The speed grade's units' own cost at 75 MHz is not isolated by the
  sign-off; the other measures are (macro gates -11.70 mW, register gates
  -3.68 mW, power flow -1.19 mW, `runs/power_measures_run26.rst`, on run
  26's final build, before the clock structure's nets were spaced).
- Share 0's load capture and store entries, the read port's addresses and
  the mask delay line keep their enables: their registers lie across the
  north macro row in the placed tile, and gated, their trees came out up
  to 0.45 ns late after routing. The gates are chosen per instance from
  that placement (parameter GATED), so a different placement could leave
  a gated group across a row again; the clock structure then builds a
  tree of its own for it, as for the converter.
- The macro gates are sdlclkp_2, one size above the kit's smallest, which
  drove a pin at 0.152 ns at tt in a trial build.
- The gated SRAM pins' insertion estimate (3.45 ns) was committed after
  trial trees, not before the first tree.
- The clock structure's nets keep twice the met3 and met4 spacing by a
  rule that states no widths; the router takes the layers' own and says
  so in its log. The worst clock network pin keeps 8.7 ps under the
  0.25 ns limit at ss_100C_1v60.
- The macro clock check runs in the project's own bench and random-start
  runs; the sign-off's bench, gate-level and mutant runs and the
  four-state runs do not build it in. Its rule rests on the kit's SRAM
  netlist (chip select registered on the rising edge, wordline enabled in
  the low phase), which no simulation here shows. The bank wrapper whose
  reset cleared the previous-cycle select, which the check caught during
  development, has no bad input of its own.
- One control mutant survives the sign-off's mutant check of the
  low-power part: a twiddle bank's `~write_enable` stuck at 0 (survivor
  104, row M2 of `doc/design_review.rst`). The sign-off's bench is built
  without the checks bound inside the design; the project's bench runs
  catch it in all nine cases, and `make bench-mutant-cases` plants it and
  must fail the bank write check. What the repeated write after a load's
  last beat does was not traced, because the check ends the run at its
  first failure.
- The recovery stage's power recovery was taken back by the layout tool
  in the first builds, which it judged by area and slack; the gain of
  the power flow comes mostly from repairs that change failing paths
  alone.
- The flow's routed hold figure, timed with scan_en free, lies 55 ps
  under the low-power part's func-mode sign-off hold (20 ps under its
  shift mode) and 60 ps under irsina_ntt_b2-eco's in both modes (run
  29), against the specification's correlation of about 30 ps; the flow
  is the pessimistic side, and which path sets its figure was not read.
- `make signoff` runs two levels side by side, each signing off one
  revision at a time: with three levels and two revisions each, the
  machine's memory ran out in the sign-off's routing check (run 28). A
  whole run's build folder takes about 40 GB; run 29 began with less
  free and filled the disk. Nothing in the flow checks the free space
  before it starts.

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

- The 75 MHz revisions hold the 0.100 ns margin by 7.1 ps
  (irsina_ntt-eco, 0.107 ns) and 6.6 ps (irsina_ntt-metal, 0.107 ns) at
  sign-off in run 22; the flow's own extraction reads about 1 ps less.
  The worst paths run from the mask buffer to the butterflies' output
  registers and the mask reduction, as in release 1.1.
- The timing ECO's useful skew keeps every core_clk sink within 0.25 ns
  of the earliest, but by only 3.5 ps in the ECO revision (span
  0.2465 ns) and 3.3 ps in the metal revision (0.2467 ns, `make
  clock-tree`, run 22). To hold the margin inside that bound, one butterfly register
  sits behind a buf_4 and another behind a buf_2, the kit's data buffers,
  whose delays fall between those of its clock buffers (specification,
  section 9); the clock tree table counts them as other cells.
- No core_clk leaf of the tile is free of delay cells: every ungated
  register sits behind a delay cell that balances its region. The metal
  stage therefore takes a leaf whose delay cells are exactly those of the
  flag's launching registers (specification, section 13.3), where the
  plan asked for none at all.
- The spare groups hold 868 cells, 2.65% of the logic cells, where the
  plan expected about 2% (about 500 cells): the 250 um reach over the
  sparse periphery alone takes 49 groups, and the control registers' 100 um
  reach 5 more.
- The speed grade's placement put the controller 880 um from the clock
  pins, so its test clock mux stands beside the root at the pins, as in
  the derivative; its spare groups hold 840 cells (2.55%). Its worst
  path, from a mask copy to a butterfly output register, has 0.922 ns;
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
