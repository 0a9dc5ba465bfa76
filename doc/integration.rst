.. ---------------------------------------------------------------
.. integration.rst : notes for chip integration of the tile
.. ---------------------------------------------------------------

==========================================
irsina_ntt integration notes
==========================================

The tile is one hardened block, ``irsina_ntt``, delivered in three
revisions of the same pins and outline: the base at 72 MHz, the ECO
revision at 75 MHz and, from release 1.3, the metal revision at 75 MHz,
which adds one status flag in metal only (section 11). Every figure below
names the run that made it, and the runs are recorded in the repository's
``runs/`` folder. The tile's databases are those of release 1.3, run 22,
which carry spare cells in their base layers (its base is run 21's byte
for byte). Where a figure below names run 17 (release 1.1, commit
839ebae), it is of the same netlist, pins, outline, grid and clock
structure without the spare cells, and run 22's own figure is given in
section 11 or in its run record. Section 10 gives the two-butterfly
derivative, irsina_ntt_b2, added in release 1.2, section 12 the 80 MHz
speed grade irsina_ntt_f80 of release 1.4, and section 13 the 75 MHz
low-power part irsina_ntt_lp.

1 Views
=======

``make handoff`` builds one folder a revision from the routed layouts:
``build/handoff/irsina_ntt`` (base, 13.889 ns),
``build/handoff/irsina_ntt-eco`` (ECO, 13.333 ns) and
``build/handoff/irsina_ntt-metal`` (metal, 13.333 ns). Each folder reads on
its own, with the kit's cell and SRAM libraries, and holds the files
below. ``MANIFEST.txt`` lists them with their sums, and the folder's
``README.rst`` names the commit and the sign-off report they come from.

==============================  ================================================
File                            Contents
==============================  ================================================
``REV.gds``                     layout merged with the kit's cell and SRAM layouts
``REV.lef``                     abstract: outline, pins, obstructions on li1 to met5
``REV.v``, ``REV.pg.v``         netlist without and with supplies (fill, taps and
                                decap only in the second)
``REV.CORNER.spef``             parasitics at ss_100C_1v60 (maximum RC),
                                ff_n40C_1v95 (minimum RC) and tt_025C_1v80 (nominal)
``REV.CORNER.lib``              timing views at the same corners, each written in a
                                session with that corner alone
``REV.MODE.sdc``                constraints of func, shift and capture with every
                                value written out, from a plain timer's session on
                                ``REV.v`` and the three parasitics files
``signoff/``                    the sign-off configuration that passed, with the
                                files it includes
==============================  ================================================

The written constraints were read in a plain timer with the folder's files
and gave the same worst setup and hold slack as the project's constraints
in every mode at every corner, on every revision. The port budgets'
reference register is the one nearest the mean clock arrival; the
constraints are written in the same kind of session as that check, since
a session on the routed database had picked another register, about 1 ps
away, for the tile's base and ECO revision (run 34). The Liberty views were
compared with flat timing of the same revision for setup and hold at
load_data[0], rand_data[0] and ring_in_data[0] and for clock-to-output at
store_data[0] and ring_out_data[0], rising and falling: every figure lies
within the tolerance of 20 ps, and the largest difference was 7.9 ps
(run 22; 7.6 ps in run 17). The views' delay arcs are nominal, while their setup and hold
arcs already hold the tile's 5% derates, so the chip must apply its own
derates to the delay arcs only.

The pin order as placed is committed as ``views/irsina_ntt.pins`` (edge,
position along it in um, layer, pin) and is the same for every revision.
The sign-off compares it with the layout of each run.

2 Outline and layers
====================

The outline is fixed for every revision. Coordinates are in um from the
tile's origin, the lower-left corner of the die, in orientation N.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Die                         2744.36 x 1833.28 (5.031 mm2)
Core                        2734.24 x 1822.40, lower-left at (5.06, 5.44)
Signal and clock routing    met1 to met4
Power grid                  met1 rails, met4 straps, met5 straps
Pins                        met2 on the north and south edges,
                            met3 on the west and east edges
==========================  ==========================================

The met5 straps cross the whole tile from west to east, so met5 is taken
everywhere over the tile, and chip wiring may cross it only above met5.
The LEF obstructs li1 to met5 over the whole core, apart from the pins.

Pins stand on the edges as listed below. The load and store ports face the
abutted neighbour on the north edge, their four lanes interleaved bit by
bit.

=======  =====  =====  ================================================
Edge     Layer  Pins   Signals
=======  =====  =====  ================================================
north    met2   454    load, store and randomness ports
south    met2   32     scan_in and scan_out
west     met3   15     core_clk, ring_clk, both resets, ring input,
                       test_mode, scan_en
east     met3   9      ring output
=======  =====  =====  ================================================

3 Supplies
==========

The tile has one supply, VPWR and VGND at 1.8 V. The SRAMs' vccd1 and
vssd1 are joined to them inside the tile. Both nets have pins on met5 at
the west and east ends of the met5 straps.

==========  =====  ================  ====================================
Net         Layer  Pins a side       Centres (y, um)
==========  =====  ================  ====================================
VGND        met5   67 west, 67 east  19.04 + 27.2 k, k = 0 to 66
VPWR        met5   67 west, 67 east  32.64 + 27.2 k, k = 0 to 66
==========  =====  ================  ====================================

Each strap is 1.6 um wide, and the two nets alternate every 13.6 um. The
chip grid must join every strap end on both sides, on met5 or from a met6
or pad layer above where the chip has one. The sign-off fed the grid at
these pins alone, with 5 mW for each SRAM and the rest from the
workload's activity, and found a static drop of 0.37% on the base
and 0.38% on the ECO revision (run 17). The specification allows 3% a
rail up to the cells, so at least 2.62% of the supply voltage is
left for the chip's grid up to the tile's edge.

4 Clocks and port budgets
=========================

core_clk and ring_clk enter on the west edge and are asynchronous to each
other. Their insertion delay at the registers that face the ports is given
below, in ns, from the clock tree figures of run 17 in functional mode.
"In" registers capture from an input, "out" registers launch to an output.
The two revisions differ by less than 1 ps at these registers: the
ECO's useful skew delays only internal registers.

=========  =========  ======  ======  ======  ======
Clock      Registers  ss min  ss max  ff min  ff max
=========  =========  ======  ======  ======  ======
core_clk   in         3.149   3.222   1.171   1.228
core_clk   out        3.161   3.216   1.207   1.228
ring_clk   in         1.584   1.588   0.591   0.593
ring_clk   out        1.583   1.588   0.591   0.593
=========  =========  ======  ======  ======  ======

In release 1.0 the core_clk port registers arrived at 3.898 to 4.435 ns
at ss_100C_1v60 and 1.441 to 1.632 ns at ff_n40C_1v95: a chip tree
balanced to release 1.0 must be balanced again, about 1.0 ns earlier at
the slow corner.

Every pin of the tile's clock network is held to a transition of 0.25 ns
at every corner, by ``set_max_transition -clock_path`` in each mode's
constraints, which the hand-off constraints carry. The chip's clock
nets that drive core_clk and ring_clk should keep to the same limit at
the pins; in run 17 the pins' own transition was 0.150 ns at ss_100C_1v60
with the driving cell of the constraints. The tile's worst clock-path
transition is 0.239 ns at ss_100C_1v60 on all three revisions (run 22;
0.240 ns in run 17).

The port budgets below are the outside share of each period. They count
from the tile's mean clock arrival at its registers, so the abutted
neighbour and the chip's tree must balance their own clocks to the
insertion delays above. Inputs are taken as driven by a buf_4 and outputs
as loaded with the capacitance given.

===========================  =============  ========================  ==========
Ports                        Clock          Outside budget            Load (pF)
===========================  =============  ========================  ==========
load_valid, load_data        core_clk       40%: 5.56 ns / 5.33 ns    -
load_ready                   core_clk       40%                       0.010
store_ready                  core_clk       40%                       -
store_valid, store_data      core_clk       40%                       0.010
rand_valid, rand_data        core_clk       50%: 6.94 ns / 6.67 ns    -
rand_ready                   core_clk       50%                       0.020
ring_in_valid, ring_in_data  ring_clk       35% of 40 ns: 14 ns       -
ring_out_valid,              ring_clk       35%                       0.020
ring_out_data
scan_in, scan_out            core_clk       40% of 50 ns in shift     0.010
===========================  =============  ========================  ==========

The hold budget is 0 ns on every port: an input may change at the tile's
mean clock arrival and no earlier.

5 Power
=======

The table gives the power of each revision at tt_025C_1v80 from run 17,
averaged over the workload that the sign-off takes from the testbench's
switching activity (212 us of loads, transforms and stores).

==================  ============  ============
Figure              Base          ECO
==================  ============  ============
Total (mW)          123.9         127.2
SRAMs (mW)          77.7          79.0
Clock tree (mW)     9.9           10.3
Leakage (mW)        0.10          0.10
==================  ============  ============

The SRAM figure is what their typical view gives for the workload's
accesses, plus 5 mW for each of the ten macros that the specification
assumes, because the kit gives no complete power figure for them. Their
timing rests on the same typical-only view with a 10% derate each way.
Every figure on a path through them is an estimate.

6 Randomness
============

The randomness port gives 256 bits a beat. A transform group takes one
beat and uses its bits 191:0 for eight 24-bit masks, and bits 196:192 for
the start index in a layer's first group. A transform issues 32 groups a
layer over 7 layers, so it takes 224 beats, at most one a cycle. A STORE
takes 78 beats, one for each step of the converter, which uses 46 bits of
each 49-bit lane in bits 195:0. The interface document, section 7, gives
every bit.

The tile buffers two beats. If rand_valid stays low, a transform stops
issuing groups, and groups in flight complete; a store stops its pipeline
and holds every value in flight. No beat is lost, and the result is the
same as without the stall. The transform time of 283 cycles holds only
with a beat offered every cycle.

7 Resets and boot
=================

Each domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer in its own domain.

===========  ============  ==============================================
Reset        Min. length   Clocks that must run while it is asserted
===========  ============  ==============================================
core_rst_n   160 ns        core_clk and ring_clk
ring_rst_n   160 ns        ring_clk
===========  ============  ==============================================

A core reset ends any command and any polynomial transfer, and never
writes a memory slot. The load source and the message
decoder share core_rst_n with the tile, so a transfer ends on all three
sides at once.

The twiddle banks are not initialized by reset. The boot code must send
LOAD_TWIDDLE with the 256 twiddle words before the first transform, and
again after any scan session. The words are given in the interface
document, section 8.

8 Test
======

Every flop is on one of 16 scan chains, from scan_in[k] to scan_out[k].
A chain holds share-0 flops only, share-1 flops only or public flops only.

=========  ======  =============
Class      Chains  Flops a chain
=========  ======  =============
share 0    5       480
share 1    6       496
public     4       515 or 516
ring       1       110
=========  ======  =============

test_mode and scan_en are tied low in functional use. test_mode changes
only while both resets are asserted. With test_mode = 1 the reset
synchronizers are bypassed, the clock gates are forced on and the ring
domain is clocked from core_clk, so the whole tile shifts and captures on
core_clk. scan_en may change at any time while test_mode = 1 and the
resets are released: scan_en = 1 shifts, and one core_clk pulse with
scan_en = 0 captures. Shift and capture are timed at 50 ns. Outside test
mode every scan_out is held low. Test mode is left from reset, and
LOAD_TWIDDLE must follow.

9 Open items and estimates
==========================

The items below stay open in this release.

* One mutant of the RTL survives the testbench in run 17, because no port
  shows it: the twiddle data register loading on every cycle and not only
  with load_ready in LOAD_TWIDDLE. The banks take the register only in the
  cycle after a transfer, when it holds the same beat either way (design
  review, row M1).
* The first-order probing test is statistical, one probe at a time, on a
  generic-gate netlist.
* Timing through the SRAMs and their power (5 mW each) are estimates.
* The ECO revision's setup slack at ss_100C_1v60 is 0.105 ns (run 17), of
  which 0.100 ns is the margin that its ECO holds, on top of the
  0.417 ns of uncertainty already allowed.

10 Two-butterfly derivative
===========================

``irsina_ntt_b2`` is the tile at two butterflies: the same ports,
commands, modes, supplies, constraints and macros, in a smaller outline,
with a transform of 507 cycles. It is delivered like the tile in two
revisions, the base at 72 MHz and the ECO revision at 75 MHz, with the
hand-off folders ``build/b2/handoff/irsina_ntt_b2`` and
``build/b2/handoff/irsina_ntt_b2-eco`` (``make DESIGN_NAME=irsina_ntt_b2
handoff``), which hold the same files and passed the same Liberty and
constraints checks as the tile's. The figures below are from run 19, the
release run of release 1.2, on the RTL before the mend of release 1.5,
unless they name run 35, which signed off both revisions on the mended
RTL; the tables were not read again from run 35's views.

The outline is fixed for both revisions, in orientation N with the origin
at the die's lower-left corner.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Die                         2691.00 x 1797.92 (4.838 mm2)
Core                        2680.88 x 1787.04, lower-left at (5.06, 5.44)
Signal and clock routing    met1 to met4
Power grid                  met1 rails, met4 straps, met5 straps
==========================  ==========================================

The pins keep the tile's edges, layers, counts and interleaved order
(section 2), at positions of their own on the smaller outline. The order
as placed is committed as ``views/irsina_ntt_b2.pins`` and compared by
the sign-off on both revisions. The supply pins are on met5 at both ends
of the straps: VGND at 19.04 + 27.2 k um (k = 0 to 65) and VPWR at
32.64 + 27.2 k um (k = 0 to 64), 66 and 65 a side. The sign-off found a
static drop of 0.34% on the base and 0.35% on the ECO revision, fed at
these pins alone.

The insertion delay at the registers that face the ports is given below,
in ns, in functional mode (run 19). In run 19 the ECO revision differed
by at most 1 ps, as its round changed no clock cell. Run 35's ECO round
sized down six leaf buffers of the north band, whose sinks include load
port registers, and moved them about 20 to 65 ps later at
ss_100C_1v60; the sign-off's port skew figure reads 0.078 ns on the ECO
revision and 0.079 ns on the base.

=========  =========  ======  ======  ======  ======
Clock      Registers  ss min  ss max  ff min  ff max
=========  =========  ======  ======  ======  ======
core_clk   in         3.119   3.227   1.161   1.238
core_clk   out        3.164   3.206   1.195   1.233
ring_clk   in         1.701   1.706   0.634   0.637
ring_clk   out        1.705   1.706   0.636   0.637
=========  =========  ======  ======  ======  ======

These lie within 0.05 ns of the tile's at the core_clk port registers, and
ring_clk arrives about 0.12 ns later than in the tile at ss_100C_1v60,
since the derivative's test clock mux stands at the pins and drives a
longer tree. The clock network keeps the tile's transition limit of
0.25 ns at every pin, and its worst clock-path transition is 0.228 ns at
ss_100C_1v60. The port budgets are the tile's (section 4).

The derivative's power at tt_025C_1v80 over its workload (336 us of
loads, transforms and stores) is given below.

==================  ============  ============
Figure              Base          ECO
==================  ============  ============
Total (mW)          111.3         113.8
SRAMs (mW)          77.8          78.9
Clock tree (mW)     7.5           7.9
Leakage (mW)        0.10          0.10
==================  ============  ============

The SRAM figure holds the 5 mW a macro that the specification assumes, as
the tile's does, so the difference from the tile lies in the logic.

A transform takes 507 cycles start to start on the sustained workload
(the tile 283), and STATUS reports 504 for it. It takes one randomness
beat a group, as the tile does, but at most one beat every two cycles, so
a randomness source that keeps the tile busy keeps the derivative busy
at half the rate. A STORE and its converter run as in the tile. The
interface document, section 11, gives every difference at the ports.

11 Metal revision irsina_ntt-metal
==================================

``irsina_ntt-metal`` is the ECO revision with the *twiddles loaded* flag
added in metal only (specification, section 13). Its hand-off folder,
``build/handoff/irsina_ntt-metal``, holds the same views and checks as the
other revisions' (section 1), at 13.333 ns.

At the ports only STATUS flags bit 6 changes: it is the flag in this
revision and 0 in the two others (interface, section 3.4). The pins, their
order, the outline, the power grid and the abstract's obstructions are the
ECO revision's. Every cell keeps its master and place, fill included, so
the layers below mcon are unchanged; the GDS comparison found no
difference on any of them. The masks to be made again are those of the
layers that changed: mcon, met1, via, met2, via2, met3, via3 and met4.
met5 and via4, which carry only the power straps, are unchanged.

Fifteen spare cells were used, listed below by type, and the rest stay
for later changes. The used cells keep their spare names
(``spare_g57_*``, ``spare_g58_*``, ``spare_g60_and2``, ``spare_g60_mux2``).

=========  ====  ====
Type       Used  Left
=========  ====  ====
Scan flop  3     121
NAND2      2     122
NOR2       4     120
AND2       3     59
OR2        1     61
MUX2       2     60
XOR2       0     62
Inverter   0     124
Buffer     0     62
=========  ====  ====

The flag's flop is clocked from a core_clk leaf of the middle region and
the synchronizer's two flops from a ring-domain leaf of the controller;
three flops more on those leaves move the mean insertion delay at the
sinks by at most 2 ps (ring_clk at ss_100C_1v60) and core_clk's by under
1 ps. The timing and power of the
three revisions from their sign-off runs are given below (release 1.3,
run 22); the metal revision's differ from the ECO revision's by the
flag's few cells and wires.

==============================  ==========  ==============  ================
Figure                          irsina_ntt  irsina_ntt-eco  irsina_ntt-metal
==============================  ==========  ==============  ================
Period                          13.889 ns   13.333 ns       13.333 ns
Setup, func, ss_100C_1v60       0.497 ns    0.107 ns        0.107 ns
Hold, ff_n40C_1v95, worst mode  0.103 ns    0.144 ns        0.144 ns
Power at tt_025C_1v80           123.92 mW   127.20 mW       127.21 mW
Clock tree power                9.80 mW     10.24 mW        10.25 mW
Static IR drop, worst rail      0.37%       0.38%           0.38%
==============================  ==========  ==============  ================

The test structure holds three flops more: the flag on public chain 6
(516 flops) and the synchronizer on the ring chain (112 flops). A tester's
patterns for the ECO revision must be regenerated for these two chains.

12 The 80 MHz speed grade irsina_ntt_f80
========================================

``irsina_ntt_f80`` is the tile signed off at 80 MHz (specification,
section 14), a drop-in part for ``irsina_ntt`` and ``irsina_ntt-eco`` in a
chip that needs more transforms a second. Its hand-off folder,
``build/f80/handoff/irsina_ntt_f80``, holds the same views and checks as
the other revisions' (section 1), written at 12.5 ns, and every view
keeps the cell name ``irsina_ntt``.

What does not change for the chip: the pins, their edges, layers and
order (its pin view equals ``views/irsina_ntt.pins``, which the sign-off's
rebuilt check compares), the outline, the supply pins and grid, the
macros, the modes, ring_clk at 25 MHz, scan shift and capture at 20 MHz,
and the behaviour at the ports, cycle for cycle: a transform takes 283
cycles, and STATUS flags bit 6 reads 0, as in the tile. It therefore does
not replace ``irsina_ntt-metal``.

What changes: core_clk may run at up to 80 MHz, with the port budgets as
the same fractions of 12.5 ns (5.0 ns outside for load and store, 6.25 ns
for randomness), and its own timing views, parasitics and netlist, since
its mask delay line, butterflies and top are its own (``rtl_f80/``) and
it was laid out again on the tile's floorplan. A chip takes either part's
views, never both: the cell name is the same.

Its written constraints gave the same slack as the project's within 1 ps
in every mode and corner, and its Liberty views were within 8.7 ps of flat
timing. The figures below are from release 1.4's run 25, which repeated
its development sign-off of run 24 to the last digit.

==============================  ===============  ==================
Figure                          irsina_ntt_f80   irsina_ntt (run 25)
==============================  ===============  ==================
Period                          12.5 ns          13.889 ns
Setup, func, ss_100C_1v60       0.922 ns         0.497 ns
Hold, ff_n40C_1v95, worst mode  0.090 ns         0.103 ns
Power at tt_025C_1v80           133.24 mW        123.92 mW
Clock tree power                11.41 mW         9.80 mW
Static IR drop, worst rail      0.40%            0.37%
Clock span, func, ss            0.189 ns         0.116 ns
Largest insertion delay, ss     3.179 ns         3.280 ns
==============================  ===============  ==================

13 The 75 MHz low-power part irsina_ntt_lp
==========================================

``irsina_ntt_lp`` is the tile signed off at 75 MHz within 115 mW at tt on
the sustained workload (specification, section 15), a drop-in part for
``irsina_ntt`` and ``irsina_ntt-eco`` in a chip whose power budget for the
tile is 115 mW. Its hand-off folder, ``build/lp/handoff/irsina_ntt_lp``,
holds the same views and checks as the other revisions' (section 1),
written at 13.333 ns, and every view keeps the cell name ``irsina_ntt``.

What does not change for the chip: the pins, their edges, layers and
order (its pin view equals ``views/irsina_ntt.pins``), the outline, the
supply pins and grid, the macros, the modes, ring_clk at 25 MHz, scan
shift and capture at 20 MHz, the port budgets as fractions of the period,
and the behaviour at the ports, cycle for cycle, with STATUS flags bit 6
reading 0. It therefore does not replace ``irsina_ntt-metal``.

What changes: the power it draws, and its own timing views, parasitics and
netlist. Each SRAM port's clock stands behind a gate of its own, and
register groups that hold their value for long stretches stand behind
gates too, so the part's clock network differs from the tile's inside the
block, not at its clock pin. A chip takes one part's views, never two: the
cell name is the same.

The chip's power budget for the tile takes the figures below, the
sign-off's at tt_025C_1v80 on the sustained workload at 75 MHz, from
release 1.5's run 29 (``runs/power_run29.rst`` gives them by unit and
SRAM port). Each SRAM macro counts 5 mW of assumed power on top of its
typical view.

==============================  ===============  ================
Group                           irsina_ntt_lp    irsina_ntt-eco
==============================  ===============  ================
SRAM macros, assumed            50.00 mW         50.00 mW
SRAM macros, typical view       17.79 mW         28.95 mW
Clock network                   10.44 mW         10.24 mW
Flip-flops                      15.53 mW         17.16 mW
Combinational cells             19.35 mW         20.85 mW
Total                           113.12 mW        127.20 mW
==============================  ===============  ================

Its written constraints gave the same slack as the project's within 1 ps
in every comparison, and its Liberty views were within 7.4 ps of flat
timing. Its setup slack at ss_100C_1v60 is 0.488 ns at 13.333 ns and its
hold slack at ff_n40C_1v95 0.144 ns (shift and capture) and 0.179 ns
(func).
