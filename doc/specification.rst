.. ---------------------------------------------------------------
.. specification.rst : irsina_ntt datasheet and implementation plan
.. ---------------------------------------------------------------

==========================================
irsina_ntt specification
==========================================

1 Overview
==========

irsina_ntt is a number-theoretic-transform tile for ML-KEM in a
root-of-trust chip. Every coefficient (mod q = 3329) is held as two
arithmetic shares, x = x0 + x1 mod q. The tile loads shared polynomials,
runs the FIPS 203 forward transform (Cooley-Tukey) or inverse transform
(Gentleman-Sande) in place, and stores polynomials as Boolean shares
(x = b0 xor b1) for the message decoder downstream. No share-0 value is
combined with a share-1 value outside a registered cross-domain product of
the DOM converter.

The tile is one flat hardened level, ``irsina_ntt``, in sky130hd with ten
sky130_sram_1kbyte_1rw1r_32x256_8 macros. It has no hardened partitions,
so there is no hierarchy to time flat. The base revision signs off at
72 MHz. The ECO revision is a second sign-off configuration of the same
level at 75 MHz, built by a script on the base's routed database. A third
configuration, ``irsina_ntt-metal``, adds the *twiddles loaded* flag to the
ECO revision in metal only, from spare cells that the base layers carry
(section 13).

The ports, commands and transfer rules are in the interface document
(irsina_ntt interface). The DOM converter is described in its own chapter
(irsina_ntt DOM converter).

1.1 Targets
-----------

The targets are the specification's and are listed below.

=====================================  ============================================
Target                                 Value
=====================================  ============================================
Corners                                ss_100C_1v60 max RC (setup, hold);
                                       ff_n40C_1v95 min RC (hold); 5% OCV
core_clk, func                         13.889 ns (72 MHz) base, 13.333 ns (75 MHz) ECO
ring_clk, func                         40 ns (25 MHz), asynchronous
core_clk, shift and capture            50 ns (20 MHz)
Uncertainty                            setup 3% of period, hold 50 ps
Load and store port delay              40% of the core period
Randomness port delay                  50% of the core period
Ring port delay                        35% of the ring period
Transform, start to start              300 core cycles at most
Butterfly read-to-writeback            10 cycles at most
Converter latency                      14 cycles at most
Outline                                rectangle, 1.5:1, 45% utilization
Signal layers                          met1 to met4
Supply layers                          met4 and met5
Static IR drop                         3% per rail, 5 mW per SRAM macro
ECO disturbance                        3% of logic instances over all rounds
=====================================  ============================================

2 Units
=======

The units and their sizes are listed below. The sizing parameter is
``NUM_BUTTERFLIES``. Butterflies work in pairs, because one pair consumes
one word pair a cycle, so its legal values are 2 and 4. The tile,
irsina_ntt, is the build at 4 and is described here. The build at 2
(600-cycle bound) issues a group over two cycles and is a top level of its
own, irsina_ntt_b2 (section 12).

The planned column is the plan's estimate. The measured column is the
first synthesis of the full RTL (before scan, at 13.889 ns, slow corner),
counted by top-level instance.

==========================  =========  =====================================  =======  ========
Unit                        Instances  Function                               Planned  Measured
==========================  =========  =====================================  =======  ========
Butterfly                   4          Two share datapaths with Shoup          18,400    11,314
                                       (Barrett) multiply, add/subtract,
                                       halving, mask refresh, clock gate
Mask generator and buffer   8          24 random bits mod q, carried with       4,300     2,520
                                       the group to the refresh stage
Read crossbar and port      2          Bank port 1 to butterflies and store     1,600       641
Write crossbar and port     2          Butterflies and load to bank port 0      1,800       840
Address unit                1          Layer and group walk, addresses,           600       622
                                       twiddle addresses, layer barrier
DOM converter               4 lanes    Arithmetic to Boolean shares, clock      8,400     4,766
                                       gate
Port interfaces             1          Registered load, store, randomness       2,000     3,382
                                       ports, load share reduction, store
                                       engine, randomness buffer
Controller                  1          Ring node, command queue, crossing,      1,100       432
                                       reset synchronizers, test clock mux
Memory wrappers and top     11         Macro pin ties, top-level glue               -       203
Total                                                                          38,200    24,720
==========================  =========  =====================================  =======  ========

The measured size is 35% under the plan at the largest legal butterfly
count, mostly because synthesis maps the butterflies and the converter in
about 60% of the cells that the plan assumed. The planned size of the tile
is therefore corrected to 25,000 cells. Scan adds no cells but enlarges
every flop (7,546 of them), and layout adds port buffers, the clock trees,
repair buffers, taps and fill.

3 Transform
===========

3.1 Words, groups and layers
----------------------------

A polynomial is 128 words a share, two coefficients a word (interface,
section 8). Layer l (0 to 6 forward) has word partner bit m = 6 - l, and
the inverse runs m = 0 to 6. A word pair is two words that differ in bit m,
and it carries two radix-2 butterflies, one on the low and one on the high
coefficients. A group is two word pairs: the four words that differ only in
bit m and in the neighbour bit n (n = m + 1, or n = 5 at m = 6). Group g's
words carry the five bits of g, lowest first, in the word bits other than m
and n. The bank map puts the four words of every group in four different
banks at every layer and start index, so a group is read and written in one
cycle. The reference model checks this exhaustively.

Each layer issues its 32 groups one a cycle, in the order
g = (s + i) mod 32, where s is a random start index drawn for the layer.
The forward butterfly computes (a + wb, a - wb). The inverse butterfly
computes ((a + b)/2, w'(b - a)) with w' = w/2 mod q stored in the twiddle
banks. Halving is linear mod q, so each share is halved on its own, and
the seven halvings give the factor 3303 = 128^-1 of FIPS 203 without an
eighth pass.

3.2 Pipeline
------------

The group pipeline is given below. Edge k is the rising edge at the end of
cycle k.

=====  ==================================================================
Cycle  Stage
=====  ==================================================================
0      Address registers launch bank and twiddle addresses (edge 0)
1      Banks capture the address (edge 1). Data appears after the falling
       edge and passes the read crossbar into the butterfly input
       register within half a cycle (edge 2)
2-5    Shoup multiply: w*b and c*b in parallel, quotient times q,
       correction (edges 3 to 6). In inverse mode the add, subtract and
       halve come first, with operands steered at cycle 2
6      Add and subtract mod q (edge 7)
7      Mask refresh, output register (edge 8)
8      Write crossbar to bank pins, banks capture the write (edge 9)
=====  ==================================================================

The read-to-writeback latency L, from the address launch to the write
capture, is 9 cycles (limit 10).

3.3 Throughput
--------------

Within a layer every word is read once and written once, in place. The
next layer issues its first read only after the last write of the current
layer has been captured, so a read never meets a write to one address.
The next layer's first address is launched at the edge that captures the
last write, and the banks take it one edge later. A layer then takes
32 + L - 1 = 40 cycles, and a transform 7 x 40 = 280 cycles from its first
group issue to its last write, plus a start overhead of three cycles. The sequencer holds one queued command and starts
it in the cycle after the running transform's last write, so the command
turnaround over the 25 MHz ring (about 14 core cycles) is hidden. The
bound of 300 cycles is counted from one transform's first group issue to
the next one's, on the sustained workload.

4 Memories
==========

All ten macros are sky130_sram_1kbyte_1rw1r_32x256_8 behind one wrapper.
Port 0 (read-write, used only to write) has its pins on the macro's bottom
edge, and port 1 (read-only) on its top edge. Only a typical Liberty view
exists, so timing through the macros carries a 10% derate, and every
figure that depends on it is an estimate.

================================  =========================  =========================
Macros                            Port 1 (read)              Port 0 (write)
================================  =========================  =========================
4 share-0 and 4 share-1 banks     transform and store reads  transform and load writes
Twiddle banks A and B             A: word pair 0, B: word    LOAD_TWIDDLE only
                                  pair 1, to both shares
================================  =========================  =========================

5 Randomness
============

A transform group takes one 256-bit beat: 8 masks of 24 bits, each reduced
mod q to 12 bits (statistical distance from uniform 4.0e-5, below 2^-14),
and 5 bits of start index in a layer's first group. The masks travel with
the group to the refresh stage, so a group is issued only with its masks in
hand and never stalls between read and write-back. A store step takes one
beat for the converter's 196 fresh bits. The exact bits are given in the
interface document, section 7, and in the converter chapter.

6 Clocks, resets and modes
==========================

The clock and mode names below are those of the constraints and of the
sign-off configuration.

=======  ===============================  =================================  ========================
Mode     core_clk                         ring_clk                           Case analysis
=======  ===============================  =================================  ========================
func     13.889 ns base, 13.333 ns ECO    40 ns, asynchronous to core_clk    test_mode = 0,
                                                                             scan_en = 0
shift    50 ns                            not used: the ring domain is       test_mode = 1,
                                          clocked from core_clk through      scan_en = 1
                                          the test clock mux
capture  50 ns                            not used, as in shift              test_mode = 1,
                                                                             scan_en = 0
=======  ===============================  =================================  ========================

Setup uncertainty is 3% of each period (0.417 ns at 72 MHz, 1.2 ns for
ring_clk, 1.5 ns in shift and capture) and hold uncertainty 50 ps. The ECO keeps the
base's 0.417 ns, which is 17 ps above 3% of 13.333 ns, because both
revisions share the locked limits.

Each domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer. The registers that drive the macros' pins, and the
control ahead of them, take a copy of the core reset that is synchronized
on assertion too. The resets' minimum lengths and their effects are given in
the interface document, section 2. The command and status crossings are
described in its section 4.3.

All flops are scanned in 16 chains. A chain holds share-0 flops only,
share-1 flops only, or public flops only, so that no scan mux joins the
shares. In test mode the reset synchronizers are bypassed and the clock
gates' test enables are forced on.

7 Timing budgets
================

Each port is registered at the boundary, so the inside path is a wire and
one buffer chain. Two inputs go further: store_ready drives the load
enables of the store output and skid registers, and rand_valid passes a
few gates into the randomness buffer's full flags and its rand_ready
register. The outside budgets are the specification's: 40% of the
core period for load and store (5.56 ns at 72 MHz, 5.33 ns at 75 MHz), 50%
for randomness (6.94 ns and 6.67 ns), 35% of 40 ns for the ring ports
(14 ns), and in shift and capture modes the same fractions of 50 ns, with
40% for scan_in and scan_out. The resets are asynchronous inputs bounded by a
maximum delay into their synchronizers.

The half-cycle read leaves 6.94 - 0.42 (uncertainty) - 0.45 (typical macro
access, derated) - 0.2 (setup) = 5.9 ns at 72 MHz for the read crossbar
and its wire, and 5.6 ns at 75 MHz. The read crossbar is a two-level mux
with its select registered a cycle ahead. The write path has a whole cycle
from the butterfly output register through the write crossbar to the bank
pins. Every pipeline stage is planned for 75 MHz, so that the ECO only
repairs what placement and routing move. The base is synthesized and
repaired at its own 72 MHz clock.

8 Floorplan
===========

Utilization is the area of standard cells and macros over the core area,
as the floorplanner counts it. The ten macros are 479.78 um x 397.5 um each,
1.907 mm2 in all. The frozen netlist, with every flop counted as its scan
twin, has 0.336 mm2 of cells, so 45% gives a core of
(0.336 + 1.907) / 0.45 = 4.983 mm2. The outline is fixed from it at RTL
freeze as listed below.

==================  =====================  ===================
Item                Width x height (um)    Area (mm2)
==================  =====================  ===================
Core                2734.24 x 1822.40      4.983
Die                 2744.36 x 1833.28      5.031
Macro rows          5 x 479.78 wide        2 rows of 397.5
Channels            83.7 wide              4 a row
North band          274 high               above the north row
Middle band         527 high               between the rows
South band          226 high               below the south row
==================  =====================  ===================

The core's aspect ratio is 1.500 and its utilization 45.02%. With the
outer columns flush with the core edges, the four channels between the
five columns share 2734.24 - 5 x 479.78 = 335 um, 83.7 um each, above
the 60 um that the buses need.

The macros stand in two rows of five, share 0 on the west and share 1 on the
east, so that each share's datapath sits beside its own banks.

==============  ========================  ========================
Column          North row (MX)            South row (R0)
==============  ========================  ========================
0, 1            share-0 banks 0, 1        share-0 banks 2, 3
2               twiddle bank A            twiddle bank B
3, 4            share-1 banks 0, 1        share-1 banks 2, 3
==============  ========================  ========================

Both rows face their read ports into the middle band between them, where
the read crossbar, the butterflies and the converter sit. The write ports
face the north band (ports, interfaces, north-row writes) and the south
band (south-row writes, scan pins). The write crossbar reaches them through
the channels between macro columns, at least 60 um wide. The outer columns
are flush with the west and east core edges, so that no short row goes
without taps. Signals route on met1 to met4, and the macros block met1 to
met4, so every bus crosses the macro field through the channels.

The power grid uses met1 rails, met4 vertical straps and met5 horizontal
straps, with met5 straps over each macro joined to its met4 vccd1 and
vssd1 pins. The supplies enter on met5 pins at the west and east edges. The
core_clk tree starts at its west-edge pin and balances the macros' clock
pins with the flops. The ring_clk tree serves the ring node beside the west
edge.

9 Clock distribution
====================

core_clk enters at its west-edge pin, level with the middle band, and
reaches 7,437 flops, the 20 SRAM clock pins (clk0 of each macro faces the
north or south band, clk1 the middle band), five clock gates (one for
each butterfly and one for the converter, 5,059 flops behind them) and, through
the test clock mux, the 110 flops of the ring domain in test mode. Most
flops sit in the middle band (butterflies, address unit, read port,
controller) and in the north band (converter, randomness and store
buffers), so the distribution is built from the floorplan as listed below.
The script that builds it finds every object by query: the port, the
macro rows and channels, the sinks on the port's net and the cells on the
clock path.

=================  ==========================================================
Level              Cells and places
=================  ==========================================================
Root               a clkinv_4 at the west pin that spares the pin's driver,
                   then a clkinv_16, which drives the trunk alone
Trunk              three clkinv_16 side by side on the middle band's centre
                   line, 45% of the way to the core's centre, one for each
                   band
Branches           a clkinv_16 for each band: the middle band's halfway to
                   its root, the north and south bands' in the channel west
                   of twiddle bank A, half way up the macro row
Band roots         on each band's centre line at the mean x of its sinks,
                   gated flops included: a clkbuf_16 for the flops' leaf
                   tree, with the clock gates of that band beside it on the
                   branch's net, so that a gate's enable check sees the
                   branch's latency and not a leaf's
SRAM clock pins    a clkbuf_16 root for each band's SRAM clock pins at its
                   middle macro column on the band's centre line; a tap on
                   the centre line at each macro column drives that
                   column's pins (two in the middle band, one in the north
                   and south bands), and a spine of repeaters halfway
                   between the taps runs outwards from the root, each
                   driving the tap beyond it and the next repeater
Stray flops        flops of a gate that lie in another band (63 of the
                   converter's in the middle band) get a clkbuf_16 beside
                   the gate, a repeater at the mouth of the nearest channel
                   and a leaf tree of their own
Leaf trees         built by the tree builder under each band's flop root,
                   each gate, each stray root and the test clock mux, to a
                   clock-path transition of 0.22 ns
Test clock mux     takes core_clk from the pin through two clkinv_2, so that
                   the ring domain in test mode is balanced with the rest
=================  ==========================================================

Every path from the pin to a band root passes four inverters, so the
trunk runs at an inverter's delay, about half a clkbuf_16's at the same
load. The leaf trees are balanced twice to one latency. When the trees
are built, the latest tree without delay cells sets the target, and the
others get delay cells (clkbuf and clkdlybuf4s cells) at their roots, or
a smaller gate or root buffer, from placement estimates. After detailed
routing, the layout is extracted at both corners as the sign-off does, in
up to four rounds, and the delay cells are moved again, each SRAM clock pin
on its own; every size swap is timed in place before it is kept, and
leaves the edges that it drives within 0.20 ns. Hold is repaired once
more after the last round, and slews after that. The delay cells are
named ``clock_delay_`` and sit at the branch points and the SRAM clock pins. At an SRAM clock pin the
cell next to the pin is a strong buffer (clkbuf_4 to clkbuf_16), and the
long delay cells stand behind it. Only the ECO's useful skew puts a delay
buffer in front of a single flop.

The ECO's useful skew stays inside the same bound on the core_clk span as
the tree: every sink within 0.25 ns of the earliest at ss_100C_1v60 in
func. Each round reads the earliest sink from its input (an SRAM clock pin
at 3.165 ns) and lets a delayed flop's clock arrive up to 0.010 ns short of
the bound, since the new leaf is not yet routed when the arrival is read; a
round after it may size that buffer again on its routed leaf, up to
0.003 ns short. A flop takes the buffer of clkbuf_1, clkbuf_2, buf_2 and
buf_4 that delays it most within the bound: the clock buffers alone step
from about 0.19 to 0.22 ns in front of one flop, and the two data buffers
fill that step on a leaf of one rising-edge sink. What the bound leaves
open is closed in the same round by data-path repair and by trying the
other drive strengths of each cell on the near-miss paths, the launching
and capturing registers included, each kept only if it gains.

Where the bound holds a flop back by a few picoseconds, the round may
raise the span's floor instead: the leaf buffers that drive every sink
under the needed floor are sized down within the clkbuf family, one step
at a time, until their sinks come that much later, and the flop is then
tried again under the cap of the raised floor. The floor moves by at most
0.020 ns over the round's earliest sink. The raise is taken only if each
of those leaf buffers drives flop clock pins alone, every path launched by
those flops keeps the 0.5 ns skew reserve, none of their sinks passes the
span's latest sink, and the port registers stay within 3% of the period
from the flops' mean arrival; otherwise every size goes back. A sized leaf
loads its parent less and moves its neighbours, so the floor is read again
and raised again, at most three times. The derivative's ECO is the one
that needs it: the span bound held share 1's first_output[10] of butterfly
1 back by 3.1 ps (3.4073 ns against a cap of 3.4042 ns), five leaves of
the north band at 3.164 to 3.166 ns were sized from clkbuf_8 to clkbuf_4
and, a pass later, one from clkbuf_16 to clkbuf_8, and the flop then took
its clkbuf_1. On a copy of the derivative's routed database (run 33) the round
went from -0.030 to +0.129 ns with the span at 0.231 ns and hold at
0.146 ns (fast corner, func).

The SRAM clock pins' spine replaced a tree builder's tree over the same
pins, which was up to ten single buffers deep over pins 2.2 mm apart and
set the latency of every other tree through the balance. No net of the
spine spans more than half a column pitch along the band (about 560 um
of wire with the next repeater), within what a clkbuf_16 drives inside the
clock-path transition limit. The tree builder drives its inner nets up to
the transition that it is given on placement estimates, so the leaf trees
are built to 0.22 ns, 0.03 ns inside the limit, for the detours of
routing.

The insertion delay at ss_100C_1v60 is estimated from the stage delays of
the release 1.0 tree, measured with extracted parasitics: 0.48 ns from the
pin through the root buffer, 0.42 ns for a clkbuf_16 stage with 700 um of
met3 or met4 wire, and 0.33 ns for a leaf level. The path to the north band
is the longest.

==================================  ===========  =============
Part of the path to a north sink    Stages       ns
==================================  ===========  =============
Pin and root buffer                 1            0.48
Trunk, 1,370 um to the hub          2            0.84
Branch, 750 um to the channel and   2            0.82
490 um to the band
Leaf tree, up to 1,350 um along     3 or 4       1.00 to 1.33
the band
Estimate                                         3.1 to 3.5
==================================  ===========  =============

The insertion delay must stay at or below 3.6 ns at ss_100C_1v60 in func,
and the earliest and latest core_clk arrivals over all flop clock pins,
gated and ungated, and the 20 SRAM clock pins must lie within 0.25 ns,
the tree's skew bound.

Every pin of the clock network is held to a transition of 0.25 ns by
``set_max_transition -clock_path`` in each mode's constraints. The limit is a third of the data
paths' 0.75 ns. It lets a clkbuf_16 drive about 700 um of trunk at
ss_100C_1v60, where a limit of 0.15 ns would allow about 400 um and add
two stages (0.8 ns) to the longest path, and with them 0.08 ns of
on-chip-variation pessimism at a 5% derate on each side.

The estimate above was written before the first build, from clkbuf_16
stages. The built trunk uses inverters and the estimate stands as the
bound.

Four transition values act on the clock network. Each is one setting or
constraint, read where the table below gives.

=======  ==============================  ==========================================  ==================================
Value    Setting                         Meaning                                     Read by
=======  ==============================  ==========================================  ==================================
0.25 ns  ``set_max_transition``          Limit on every pin of the clock network     every repair after the tree,
         ``-clock_path`` in the ports'   in every mode                               ``make clock-slew`` and the
         constraints                                                                 sign-off
0.22 ns  ``CLOCK_BUILD_SLEW``            The same limit, set tighter only while      ``flow/clock_structure.tcl``;
                                         the leaf trees are built, for the detours   ``flow/cts.tcl`` reads the
                                         of routing                                  constraints again after the tree
0.15 ns  ``CLOCK_MAX_SLEW``              The tree builder's own slew target for      the tree builder's options in
                                         the nets that it builds                     ``flow/clock_structure.tcl``
0.15 ns  ``CLOCK_PIN_SLEW``              The sign-off's bar on register clock-pin    the report of ``flow/views.tcl``
                                         transition at the typical corner            at the typical corner
=======  ==============================  ==========================================  ==================================

A swap in the balance steps must also leave the edges that it drives
within 0.20 ns (``CLOCK_BALANCE_SLEW``).

10 Scan
=======

Every flop is a scan flop on one of 16 chains, stitched by location after a
first global placement. A chain holds share-0 flops only, share-1 flops
only, or public flops only, so that no scan mux joins the shares, and the
ring-domain flops have a chain of their own. No chain ends on a
synchronizer's first stage. Outside test mode an AND gate with test_mode
holds each scan_out low. The chains of the signed-off layout are listed
below.

=========  ======  =============
Class      Chains  Flops a chain
=========  ======  =============
share 0    5       480
share 1    6       496
public     4       515 or 516
ring       1       110
=========  ======  =============

The full-scan target counts the functional flops. Unused spare flops
(section 13) have no function and stand outside the chains. In
``irsina_ntt-metal`` the three used spare flops are on chains: the flag on
public chain 6 (516 flops) and the synchronizer's pair on the ring chain
(112 flops).

11 Checks outside the sign-off
==============================

The sign-off command judges function, logic, timing, layout and the decks.
The checks that it does not make are the project's own, run by
``make own-checks`` and listed below with their limits.

=============================  ==============================================
Check                          Limit
=============================  ==============================================
Share separation               no cell joins share 0 and share 1 outside a
                               registered DOM product; each product has a
                               fresh bit and at most one unremasked share
First-order probing            no net of the butterfly or the converter,
                               and no glitch-extended probe of a product,
                               differs in distribution between two secrets
Latencies                      butterfly read-to-writeback at most 10
                               cycles, converter at most 14 steps, no
                               register between a butterfly output and the
                               bank pins
Memory-control resets          no register behind a macro's address, enable
                               or mask pin has an asynchronous reset
Four-state reset               no control output unknown after the resets
Scan shift                     every chain shifts at its listed length;
                               load-capture-unload; the exit sequence
                               followed by correct transforms
Floorplan and scan targets     utilization, aspect ratio, macro order and
                               orientation, channels, pin edges and order,
                               chain classes, routing layers
ECO frozen base                every ECO round keeps the base's met4 straps,
                               macro places and orientations and clock root
                               (checked by the ECO stage itself)
Clock tree figures             a report: insertion delay by sink group with
                               the earliest and latest sink, the largest
                               skews, the span over all core_clk sinks
                               against the skew bound of 0.25 ns and the
                               largest insertion delay against the
                               estimate of 3.6 ns (section 9), and the
                               clock network's cells and levels
Clock slew                     every pin of the clock network at or below
                               the constraints' clock-path transition limit
                               (0.25 ns), every revision, every mode, both
                               corners
Scan target                    every functional flop of the routed netlists
                               on its listed chain, traced through the
                               netlist; unused spare flops on none, used
                               ones on a chain
Front-end layers               the GDS of irsina_ntt-metal equal to that of
                               irsina_ntt-eco below mcon, by geometry,
                               layer by layer; the layers that differ are
                               the masks to be made again
Patched RTL                    the patched bench on the patched copy; the
                               patched bench's twiddles case on the
                               unpatched ECO netlist, failing on STATUS bit
                               6 alone, and passing on the metal netlist
Random start                   every bench case from random register
                               values at 20 seeds, both sizes
Stand-in tile                  a behavioural tile passes every bench case,
                               and each planted fault fails the case that
                               it targets
Bank enables (derivative)      0 or 2 banks read and written a cycle in
                               each share, the issued pair's, on the
                               schedule of section 12.3
=============================  ==============================================

``make signoff`` also compares the flow's final slack with the sign-off's
(``make correlation``) and builds the hand-off folders, whose written
constraints must give the project's worst slack within 1 ps and whose
Liberty views must lie within 20 ps of flat timing at the ports
(``make handoff``).

The tile is one flat level, so there is no hierarchy to time flat.

12 Two-butterfly build
======================

irsina_ntt_b2 is the tile at ``NUM_BUTTERFLIES`` = 2. It has the ports,
parameters, commands, macros and bank map of irsina_ntt, and for the same
port inputs, randomness beats included, it writes the same words and puts
out the same store shares. Only the cycle timing differs. It is a top level
of its own, with the file list ``rtl/files_b2.f``, because the netlist of
irsina_ntt at 4 must not change.

Both top levels take 2 and 4 as legal values and stop elaboration on any
other. irsina_ntt stops at 2 and irsina_ntt_b2 at 4, each by naming a
module that does not exist and that points to the other top level.

The units that differ from the tile's are in files of their own, with the
suffix ``_b2`` on the module name: address unit, read and write port, read
and write crossbar and mask buffer. Every other unit, and the instance name
of every unit that both top levels have, is the tile's.

12.1 Units
----------

The units of the build at 2 are listed below. The planned column is the
tile's measured size (section 2) less two butterflies of 2,828 cells and
four mask generators of 315 cells. The measured column is the first
synthesis of irsina_ntt_b2 by the tile's synthesis script and constraints
(before scan, at 13.889 ns, slow corner), counted by top-level instance.

==========================  =========  =====================================  =======  ========
Unit                        Instances  Function                               Planned  Measured
==========================  =========  =====================================  =======  ========
Butterfly                   2          As in the tile, one word pair a          5,658     5,575
                                       cycle
Mask generator and buffer   4          24 random bits mod q for the issued      1,260     1,276
                                       word pair, carried to the refresh
                                       stage
Read crossbar and port      2          Bank port 1 of two banks to the            641       352
                                       butterflies and store
Write crossbar and port     2          Butterflies and load to bank port 0,       840       594
                                       enables by bank
Address unit                1          Layer and group walk, word pair            622       657
                                       issue, addresses, twiddle address,
                                       layer barrier
DOM converter               4 lanes    As in the tile                           4,766     4,762
Port interfaces             1          As in the tile                           3,382     3,409
Controller                  1          As in the tile                             432       438
Memory wrappers and top     11         Macro pin ties, top-level glue             203       248
Total                                                                          17,804    17,311
==========================  =========  =====================================  =======  ========

The measured total is 17,311 cells, 3% under the plan. The plan kept the
crossbars at the tile's size, but each read crossbar now selects two words
instead of four, and each write crossbar chooses one of two words for a
bank instead of one of four. The top-level glue holds the select between
the two halves of the mask bits (96 AND-OR cells). The current netlists,
from the same script, have 24,738 cells for the tile (section 2 gives its
first synthesis) and 17,286 for the derivative, which is 7,452 cells
smaller.

12.2 Issue
----------

A group is issued over two consecutive cycles, word pair 0 first. Word
pair 0 holds the two words of the group whose neighbour bit n is 0, and
word pair 1 the two whose bit n is 1. In each issue cycle the address unit
launches the two bank addresses of one word pair, in each share, and its
twiddle address. Butterfly 0 takes the pair's low coefficients and
butterfly 1 its high coefficients. Word pair p therefore does exactly what
butterflies 2p and 2p + 1 of the tile do, with the same words, twiddle and
masks.

Word pair 0 issues only with the group's randomness beat in hand and with
the layer barrier clear, as a group does in the tile. Word pair 1 issues
in the next cycle without any condition, so a stall of the randomness port
never splits a group.

The pipeline of one word pair is given below, with edges counted as in
section 3.2 from the pair's issue. Word pair 1 runs one cycle behind word
pair 0, so the two pairs of a group never occupy one stage.

=====  ==================================================================
Cycle  Stage
=====  ==================================================================
0      Address registers launch the pair's two bank addresses, its bank
       read enables and its twiddle address to bank A. The mask bits
       register takes the beat (edge 0)
1      The pair's two banks in each share and twiddle bank A capture the
       address (edge 1). Data passes the read crossbar into the butterfly
       input register (edge 2). The mask generators take the pair's mask
       bits (edge 1)
2-5    Shoup multiply (edges 3 to 6). In inverse mode the add, subtract
       and halve come first, with operands steered at cycle 2. The masks
       leave the generators at edge 3
6      Add and subtract mod q (edge 7). The masks leave the mask buffer
       (edge 7)
7      Mask refresh, output register (edge 8)
8      Write crossbar to the pins of the pair's two banks, which capture
       the write (edge 9)
=====  ==================================================================

The read-to-writeback latency L is 9 cycles for each pair, as in the tile.

12.3 Bank enables
-----------------

In a transform every cycle reads two banks in each share and writes two
banks in each share. The read enables of an issue cycle are those of the
banks that hold the issued pair's words, and the write enables of a
write-back cycle are those of the banks that hold the pair written back.
The tile's transform write enable goes to all four banks at once. At 2 the
two pairs of a group are written back one edge apart, and a write to all
four banks would overwrite each pair's words with the other pair's results
at the other pair's addresses. Each bank is therefore written only in the
cycle of its own pair. Load, store and twiddle loading drive the enables
as in the tile.

12.4 Masks and randomness
-------------------------

The build has four mask generators, g_mask[0] to g_mask[3]. A group's beat
must be at the head of the randomness buffer when word pair 0 issues. It
stays at the head for one more cycle and is popped when word pair 1
issues, so both pairs read the same beat. The mask bits register behind
the buffer takes the head at every edge, and a register loaded at the same
edge selects which half of it feeds the generators. The assignment is
listed below.

================  ===========================  ===========================  ================
Issue edge of     Generator k takes            Butterfly j refreshes        Tile butterflies
================  ===========================  ===========================  ================
word pair 0       bits [24k + 23 : 24k]        first output with mask 2j,   0 and 1
                                               second with mask 2j + 1
word pair 1       bits [24k + 119 : 24k + 96]  as for word pair 0           2 and 3
================  ===========================  ===========================  ================

The mask buffer delays the masks by four edges, as in the tile, so the
butterflies sample each pair's masks at that pair's edge 8. The start index
of a layer is taken from bits [196:192] of the beat at the head when the
layer's first word pair 0 issues. A transform takes one beat a group, as
the tile does, but at most one beat every two cycles.

12.5 Twiddles
-------------

Twiddle bank A is read in every issue cycle at the issued pair's twiddle
address. For word pair 0 this is the address that the tile reads from bank
A, and for word pair 1 the address that the tile reads from bank B. The
two banks hold the same words, so the twiddle values are the tile's. Both
butterflies take the pair's twiddle. Bank B is written by LOAD_TWIDDLE as
in the tile, and its read port is held deselected. Because nothing reads
bank B, its read data wire carries a keep attribute, so that synthesis does
not remove the macro and the netlist holds all ten macros.

12.6 Throughput
---------------

A layer issues its 32 groups as 64 word pairs, one a cycle, in the group
order of section 3.1. The layer barrier is the tile's. The next layer's
first word pair is launched at the edge that captures the last write of
the layer, and a layer takes its issue cycles plus L - 1.

One formula gives the transform length at both sizes. With I issue cycles
a layer, the last write of a transform is captured 7 x (I + L - 1) cycles
after its first issue, which is the cycle count that STATUS reports. The
done signal is registered at that edge, the sequencer starts the queued
command at the next edge, and the address unit issues in the cycle after
that. A transform on the sustained workload then takes 7 x (I + L - 1) + 3
cycles start to start, as listed below.

=====================================  ==========  ==========
Figure                                 4           2
=====================================  ==========  ==========
Issue cycles a layer (I)               32          64
Layer, I + L - 1                       40          72
STATUS count, 7 x (I + L - 1)          280         504
Start to start, 7 x (I + L - 1) + 3    283         507
Bound, start to start                  300         600
=====================================  ==========  ==========

12.7 Floorplan
--------------

The outline is computed as the tile's is (section 8), from the netlist of
irsina_ntt_b2 with every flop counted as its scan twin. Its first
synthesis gives 248,729 um2 of cells and 1.907 mm2 of macros, so at 45%
utilization and 1.5:1 the core is 2,680.88 um by 1,787.04 um (die
2,691.00 um by 1,797.92 um). The ten macros keep the tile's columns, rows,
orientations and pin edges, which leaves channels of 70.50 um between the
columns (83.7 um in the tile) and the macro rows at 224.30 um and
1,128.20 um. The pins keep the tile's edges and interleaved order, spread
over the shorter edges. The outline is fixed in the derivative's settings
at its RTL freeze.

The channels were judged at global route on this outline, with the tile's
layer adjustments. The table below compares the first global route of
the derivative with the tile's.

==========================================  ============  ============
Figure at the first global route            irsina_ntt    irsina_ntt_b2
==========================================  ============  ============
Channel width (um)                          83.7          70.5
Tile edges over the adjusted capacity       1,081         1,617
Tracks over the adjusted capacity           1,603         2,705
Edges over the real capacity                0             0
Tightest tile, share of what routing fills  105%          111%
==========================================  ============  ============

The excess lies mostly on met2 in the channel east of twiddle bank A, at
the north macro row. The nets there join the converter, store and
randomness logic of the north band to the butterflies and crossbars of
the middle band, and they are the same buses as in the tile. Every edge
keeps free tracks, two edges stay over the adjusted capacity after the
repair on global routes, and detailed routing ends with no violation, so
the outline and the 60 um channel rule stand.

12.8 Clock distribution
-----------------------

The clock distribution is the tile's (section 9), built by the same
script on the derivative's floorplan. It reaches 6,004 flops, the 20 SRAM
clock pins, three clock gates (4,029 flops behind them) and, in test
mode, the 110 flops of the ring domain. The outline is 2% narrower and
lower than the tile's, so the trunk, branch and leaf distances of the
tile's estimate shrink by 2%, and the leaf trees keep three or four
levels for the north band's 4,000 or so flops. The stage delays of
section 9 then give the estimate below.

==================================  ===========  =============
Part of the path to a north sink    Stages       ns
==================================  ===========  =============
Pin and root buffer                 1            0.48
Trunk, 1,340 um to the hub          2            0.84
Branch, 735 um to the channel and   2            0.81
480 um to the band
Leaf tree, up to 1,320 um along     3 or 4       1.00 to 1.33
the band
Estimate                                         3.1 to 3.5
==================================  ===========  =============

The insertion delay must stay at or below 3.6 ns at ss_100C_1v60 in func,
and the core_clk arrivals at every flop clock pin and the 20 SRAM clock
pins must lie within 0.25 ns, with the tile's clock-path transition limit
of 0.25 ns.

Two settings of the derivative's own change the structure, because its
placement differs from the tile's. The controller, and with it the test
clock mux, is placed about 900 um from the clock pins, where the tile's
sits beside them. The wire from the pin made core_clk's edge at the pin
0.81 ns slow and added 0.64 ns to every sink, and ring_clk reached the mux
at 0.51 ns. The mux is therefore moved beside the root at the pins
(``CLOCK_MUX_AT_PIN``) and drives the ring domain's tree from there. The
north branch's wire to the north band's root reached 0.266 ns once routed,
so the north and south roots stand a quarter of the way from their sinks'
mean x towards the branch channel (``CLOCK_OUTER_ROOT_PULL``), which left
the worst clock pin at 0.228 ns.

13 Spare cells and the metal-only change
========================================

The tile carries spare cells in its base layers, so that a late functional
change can be made in metal alone, with every cell left where it is. The
first such change, the *twiddles loaded* flag (interface, section 3.3), is
the revision ``irsina_ntt-metal``. The derivative has no spare cells.

13.1 Spare groups
-----------------

Spares come in groups of the kit's ordinary cells, listed below. The kit's
own spare-cell macro is not used, because it ties its gates inside the cell
and offers no pins that a metal change could join.

===========  ==================================  =====
Kind         Cell                                Count
===========  ==================================  =====
Scan flop    sky130_fd_sc_hd__sdfrtp_1           2
NAND2        sky130_fd_sc_hd__nand2_1            2
NOR2         sky130_fd_sc_hd__nor2_1             2
AND2         sky130_fd_sc_hd__and2_1             1
OR2          sky130_fd_sc_hd__or2_1              1
XOR2         sky130_fd_sc_hd__xor2_1             1
MUX2         sky130_fd_sc_hd__mux2_1             1
Inverter     sky130_fd_sc_hd__inv_1              2
Buffer       sky130_fd_sc_hd__buf_2              1
Tie          sky130_fd_sc_hd__conb_1             1
===========  ==================================  =====

Every input of a group, the flops' clock and reset pins included, is tied
to the low output of the group's tie cell, and every output is left open,
so spares load no clock tree and never toggle. A flop held in reset reads
0. Spare instances are named ``spare_gNN_<kind>``; the own checks of
section 11 recognize them by the prefix. Gates are held against the
repairs (dont_touch); flops are not, since a held flop stops the tree
builder.

13.2 Placement and count
------------------------

Groups are created after placement and before the clock tree
(``flow/spares.tcl``), as fixed instances in the free sites nearest to
their chosen points, with the placement of every other cell held. The
points come from the placed logic cells, binned at 20 um, in three steps:

1. Reach. Candidate points on a 40 um grid off the macros are taken in
   turn by the number of logic cells that they bring within 215 um, until
   every cell is covered, so that every logic cell lies within 250 um of a
   group once the groups are legalized.
2. Density. While the groups number fewer than 2% of the logic cells
   divided by the group size, or one group serves more than three times
   the average number of cells, the busiest group is split in two along
   the longer side of its cells.
3. Control. Every register of the controller, the load and store engines
   and the address unit is brought within 100 um of a group, since late
   changes land most often there and their flops are weak. On the first
   build, branches of 245 um from ring-node flops to the nearest group
   took those nets to 0.91 ns against the 0.75 ns transition limit.

The figures of the signed-off base are given below (``spares.txt`` of the
layout, runs 21 and 22, release 1.3).

=====================================  ===================
Figure                                 Value
=====================================  ===================
Groups (reach, density, control)       62 (49, 8, 5)
Spare cells                            868, 2.65% of 32,705 logic cells
Spare area                             7,835 um2, 0.16% of the core
Farthest logic cell from a group       215.9 um (limit 250 um); 303.3 um
                                       Manhattan
Mean distance                          77.9 um
Farthest control register              104.8 um (limit 120 um)
Largest group extent                   68.5 um; flop pair at most 57.0 um
                                       apart
Placed utilization                     46.06% without spares, 46.22% with
=====================================  ===================

Utilization stays the figure of section 8 over the functional netlist
with scan (45.04% at the floorplan); the placed figures include the
repair buffers. The outline, pins, grid, macros and clock structure are
unchanged.

Regions of 250 um by 250 um hold groups as their logic requires, as
given below.

=======================  =======  ===========  ======
Logic cells in region    Regions  Logic cells  Groups
=======================  =======  ===========  ======
Under 100                47       1,731        30
100 to 499               10       2,840        8
500 to 1,499             11       10,197       9
1,500 and more           8        17,937       15
=======================  =======  ===========  ======

Unused spare flops have no function and stand outside the scan chains
(section 10). The timing ECO counts no spare in its disturbance, neither
among the changed instances nor among the frozen netlist's.

13.3 The metal-only change
--------------------------

``irsina_ntt-metal`` is made by a scripted stage (``flow/metal_eco.tcl``,
with the change in ``flow/settings_metal.tcl``) on the routed database of
``irsina_ntt-eco``. The change is the patched RTL's, written in the
spares' types and proved equal to the patched copy's synthesized netlist
by the sign-off's equivalence check. The flag register takes
(done | flag) & ~running while the load engine's twiddle_mode is set and
holds otherwise, from two NOR2 and a MUX2. Bit 6 of the ring reply is the
synchronized flag ANDed with own_frame, opcode_known, opcode 6 and stage
position 2, from two NAND2, two NOR2, three AND2 and a MUX2, and ORed into
the old input of out_data[6].

For each cell in turn the stage picks the unused spare of its type nearest
to the pins of the nets that it joins, and the synchronizer's two flops as
a pair of one group. It then rewires the pins, ties each used flop's reset
to its domain's reset net (the core's at the load engine, the ring's at the
ring node) and its clock to a leaf found by query:

* the flag takes a core_clk leaf, and the synchronizer a leaf of the ring
  domain's clock behind the test clock mux;
* the leaf's path to the root holds no clock gate and no delay cell of its
  own. Every ungated core_clk register of the tile sits behind a delay
  cell that balances its whole region (``clock_delay_*``, section 9), so
  the only delay cells allowed are those on the path of the domain's
  reference register (the load engine's done flop, the ring node's
  out_data[6]), which the new flop's neighbours share with it;
* the leaf is the one with a sink nearest to the flop whose worst
  transition at ss_100C_1v60 is at most 0.20 ns before the change, so the
  new sink leaves it within the 0.25 ns clock-path limit.

Used flops are stitched by metal into the nearest chain of their class,
the flag in front of the nearest public flop and the synchronizer's pair,
first stage then second, in front of the nearest ring flop, so no chain
ends on a first stage. The touched nets' wires are taken up and routed
again incrementally, with every other wire in place. No cell is added,
removed, moved or resized, which the sign-off's base-layer check shows.
The stage then extracts the result and stops if any mode loses more than
2 ps of setup slack against the ECO revision, if the first mode falls
below the ECO's margin where the revision held it, if hold goes negative,
or if any pin of a touched net exceeds the 0.75 ns transition limit.

The signed-off builds (runs 21 and 22) chose a core_clk leaf of the middle region
for the flag (23 sinks, 0.128 ns at ss before the change) and a ring leaf
of the controller for the synchronizer (19 sinks, 0.125 ns); after the
change their worst clock pins read 0.133 and 0.136 ns. The flag went in
front of u_load_engine.running on public chain 6, 11 um away, and the pair
in front of the ring chain's toggle synchronizer, 5 um away. One net
besides the 38 touched ones was routed again (u_controller._084_). The
stage's record, with the spares left per type and region, is kept with
the run (``runs/excerpts/metal_record_run21.txt``).

14 The 80 MHz speed grade
=========================

The speed grade irsina_ntt_f80 is the tile signed off at 80 MHz, as a
drop-in part for irsina_ntt and irsina_ntt-eco in a chip that needs more
transforms a second. It is a level of its own whose top module is
irsina_ntt, and its one revision is its base: it has no timing ECO and no
metal revision. STATUS bit 6 reads 0 in it, so it does not replace
irsina_ntt-metal (interface, section 3.4).

14.1 What stays and what changes
--------------------------------

The module name, every port with its edge, layer and pin order
(``views/irsina_ntt.pins``), the die outline (2744.36 x 1833.28 um) and its
die-area goal, the ten macros with their bank map, the supply pins and
grid, the modes, ring_clk at 25 MHz, scan shift and capture at 20 MHz,
the port budgets as fractions of the period, the routing layers, the IR
drop limit, the latencies (L = 9, the converter's 14 steps, the one-cycle
write path) and the DOM rules are the tile's. The behaviour at the ports
is the same cycle by cycle: a transform takes 283 cycles, 280 unstalled in
the STATUS count, and the top-level bench runs on the speed grade
unchanged. A butterfly stage more would make that count 287, so no fix
adds one. The converter's glitch registers are neither retimed nor
merged.

=====================================  =====================================
Figure                                 irsina_ntt_f80
=====================================  =====================================
core_clk, func                         12.5 ns (80 MHz)
Setup uncertainty, core_clk            0.375 ns (3%), hold 50 ps
Load and store outside budget          5.0 ns (40%)
Randomness outside budget              6.25 ns (50%)
Setup slack at sign-off                at least 0.100 ns, held by the routed
                                       database alone
Cells                                  at most 50,000
Standard-cell area with scan           at most about 385,000 um2 at the
                                       floorplan (46% of the core)
=====================================  =====================================

The period and the uncertainty reach synthesis, the layout flow, the
constraints, the project's own benches and layout checks and the hand-off
views from the speed grade's own settings and the sign-off's mode
variables. The shared constraint files default to 13.889 ns and 0.417 ns,
so the tile's netlist and the released revisions do not move.

14.2 Timing budget
------------------

Run 21's base needs 12.975 ns on its worst path (0.497 ns of slack at
13.889 ns with 0.417 ns of uncertainty). At 80 MHz with the margin the
worst path may take 12.5 - 0.375 - 0.100 = 12.025 ns, so about 0.95 ns
must come out of the worst family: from the mask buffer's last stage
through the refresh adder into a butterfly's gated output register. The
masks are already reduced three edges after issue and the buffer's last
four stages hold no logic. The path is long because one mask register
feeds both share halves of a butterfly, which stand in the west and the
east of the middle band. A copy of the last mask stage for each share
half, placed beside it, removes that crossing and keeps the ports
cycle-exact (about 96 more scan flops).

The half-cycle read leaves 6.25 - 0.375 - 0.45 - 0.2 = 5.2 ns for the read
crossbar and its wire at 80 MHz, against 5.6 ns at 75 MHz. It and the
clock-gate enables depend on the built tree, so both are judged from the
first placement and again after the tree.

Every other family (Barrett multiply stages, add and subtract mod q, the
write path across the macro field, the converter, the port registers, the
controller) is tabled by its worst placed slack, logic levels, distance
crossed and area from the first placement at 12.5 ns. A family that
misses is fixed at its cause: in placement or sizing where those caused
it, in the RTL where its logic depth or its fan-out across the floorplan
did, and only by changes that keep the ports cycle-exact. The speed
grade's changed units are files of their own under a folder of their own,
each keeping its module name, named by the speed grade's file list and
design file; ``rtl/`` is not touched.

The tile gained about 0.4 ns from placement with ideal clocks to routing
(run 01 against run 17), so RTL and floorplan work stops when placed setup
slack at ss_100C_1v60 is about -0.3 ns or better; then the clock tree,
routing and sign-off follow. If 80 MHz is missed after three different,
well-founded attempts, the best period and the family that limits it are
recorded and the item stays open.

14.3 Area, clock and power
--------------------------

The core holds 1.907 mm2 of macros and about 337,000 um2 of cells with
scan in the tile (45.04%). The floorplan check allows 46%, so the speed
grade's netlist with scan may add about 48,000 um2, 385,000 um2 in all,
measured at its first synthesis at 12.5 ns; every fix is chosen by its
area cost against that budget and its cost is recorded.

The speed grade takes the tile's floorplan, grid, scan, spare-cell and
clock structure scripts. Its tree is the tile's in structure, so its
insertion delay is estimated from the same stage delays as in section 9:
3.1 to 3.5 ns at ss_100C_1v60, within the same bound of 3.6 ns, with every
core_clk sink within 0.25 ns of the earliest and every clock network pin
within 0.25 ns of transition at every corner and mode.

Power rises with the frequency to about 136 mW at tt on the sustained
workload, of which the SRAMs' 78 mW are estimates, and the static drop
stays under 3%.

15 The 75 MHz low-power part
============================

The low-power part irsina_ntt_lp is the tile at 75 MHz for a chip whose
power budget for the tile is 115 mW, which irsina_ntt-eco exceeds. It is a
drop-in replacement for irsina_ntt and irsina_ntt-eco, a level of its own
whose top module is irsina_ntt, and its one revision is its base. STATUS
bit 6 reads 0 in it, so it does not replace irsina_ntt-metal (interface,
section 3.4).

15.1 What stays and what changes
--------------------------------

Everything that section 14.1 lists as staying stays: the module name, the
ports with their edges, layers and pin order as placed
(``views/irsina_ntt.pins``), the die outline, the ten macros and their bank
map, the grid, the modes and their clocks, the port budgets as fractions
of the period, the latencies, the DOM rules and the behaviour at the ports
cycle by cycle. The locked top-level bench runs on it unchanged (283
cycles, STATUS count 280). The part starts from the speed grade's units,
the mask copy for each share half included, which leaves setup slack at
75 MHz to spend on power.

=====================================  =====================================
Figure                                 irsina_ntt_lp
=====================================  =====================================
core_clk, func                         13.333 ns (75 MHz)
Setup uncertainty, core_clk            0.400 ns (3%), hold 50 ps
Setup slack at sign-off                at least 0.100 ns, without a timing
                                       ECO
Power at tt_025C_1v80                  at most 115 mW on the sign-off's
                                       workload run, each SRAM macro's
                                       assumed 5 mW included
Standard-cell area with scan           at most 46% of the core at the
                                       floorplan
=====================================  =====================================

The changed units are files of their own in ``rtl_lp/`` under their own
module names, named by ``rtl_lp/files.f`` and ``designs/irsina_ntt_lp.json``.
The low-power part changes no file of ``rtl/`` or ``rtl_f80/``, and the
tile's and the speed grade's synthesized netlists must keep their reference
digests (make tile-netlist, make f80-netlist).

15.2 Where the power is
-----------------------

The starting point is the sign-off's power of irsina_ntt-eco on the
workload run at 13.333 ns, 127.2 mW, with its per-instance power summed by
group (``scripts/power_table.py``).

================================  =========
Group                             mW
================================  =========
SRAM macros, assumed              50.000
SRAM macros, typical view         28.949
Clock network                     10.243
Flip-flops                        17.155
Combinational cells               20.850
Total                             127.198
================================  =========

The SRAM view charges the same energy on every edge of a port's clock pin,
whatever its chip select says, about 1.45 mW a port. Every port of
irsina_ntt-eco is clocked on every core_clk edge, while in the workload
run a coefficient bank's write port is selected at 62.3% of the edges, its
read port at 64.0%, a twiddle bank's read port at 58.9% and its write port
at 1.7% (the single twiddle load). Of the flops' 15 mW of internal power
about 12.8 mW is drawn at their clock pins (about 3 uW a flop at 75 MHz),
whether their data changes or not.

The budget by measure is given below, each measure judged by the
sign-off's power with the measure taken out of the part's final build
(make power-measures, run 26).

==========================================  ===========  ==================
Measure                                     Plan (mW)    Sign-off (mW)
==========================================  ===========  ==================
Speed grade's units at 75 MHz               +0.8         not isolated
Macro clock gates with the extra edge       -11          -11.70
Register gates                              -2           -3.68
Power flow and recovery                     -1 to -2     -1.19
Total, from irsina_ntt-eco's 127.20         112 to 115   113.17
==========================================  ===========  ==================

15.3 Macro clock gates
----------------------

Each macro port's clock pin stands behind a clock gate of its own in the
bank wrapper (``rtl_lp/sram_bank.v``), a latch-based gate with a test
enable. It is sdlclkp_2, one size above the kit's smallest: in a trial
build sdlclkp_1 drove the pin at 0.152 ns at tt, over the sign-off's
0.150 ns bar on clock-pin transition. The macro registers its chip select
on the rising edge and keeps the port's wordline, sense and write enables
on through the clock's low phase, so a clock that stopped low after a
selected edge would leave the port active. The rule is therefore:

* A port's clock stops only after an edge at which the port is
  deselected. Its gate is open in every cycle in which the port is
  selected and in the cycle after it (enable = select or the previous
  cycle's select). The previous-cycle flop takes no reset, since a reset
  that cleared it at the edge after a selected edge would close the gate
  too early.
* Test mode forces every gate open through its test enable, as it does
  the butterfly gates, so scan shift and capture see the tile's macros.
* Each gate stands beside its pin on that port's edge of the macro,
  outside the halo, and is balanced as part of the pin's sink.

The macro clock check (``tb/macro_clock_check.sv``) is bound to every
macro port in the project's own bench runs and fails a run in which a
port's clock does not rise at the core_clk edge after a selected edge.
In the workload run the extra edges add 7% to a coefficient write port's
edges, 9% to a read port's and 3% to a twiddle read port's.

15.4 Register gates
-------------------

Register groups of at least 32 flops that hold their value for at least a
fifth of the workload run stand behind the tile's gate wrapper, enabled by
their own load condition. The table below gives the groups from the
workload run on the speed grade's units before any gate (make
register-groups, 15,201 core_clk edges), with the flops' clock-pin power
at about 3 uW each (2.98 uW for a store skid flop that is never loaded, in
irsina_ntt-eco's per-instance power).

==============================================  ======  =====================================  =======  ==========
Group                                           Flops   Enable                                 Idle     Gated
==============================================  ======  =====================================  =======  ==========
Randomness entries (two)                        2x197   rand_ready with the entry's tail bit   64.4%    yes
Mask bits and mask reduction                    600     a group issued or in flight in the     28.2%    yes
                                                        first seven stages
Mask delay line                                 480     the same                               28.2%    no
Twiddle load data                               32      load_ready and twiddle mode            98.3%    yes
Load capture registers, share 0 and share 1     2x48    capture                                91.6%    no
Store entries, share 0 and share 1              6x48    capture into the entry                 96.6%    share 1
Store skid and output registers                 4x48    skid_load, output_load                 90-100%  no
Read port addresses                             56      issue of a transform or a store        30.7%    no
==============================================  ======  =====================================  =======  ==========

A gate's registers must lie in one clock band. Where the placer spreads
them across a macro row, the clock structure gives the far ones a tree of
their own through a channel, and such trees came out up to 0.45 ns later
than the others after routing, where they set the routed balance's target
and pushed every other tree later. Moving those registers into the gate's
band congested the channels. Share 0's load capture and store entries,
the read port's addresses and the mask delay line lie across the north
macro row in the placed tile, so they keep their enables; the load and
store units choose by a parameter per instance (GATED). Share 1's load
capture registers keep theirs too: on the layout of the mended randomness
buffer and count copy, 12 of the 48 lay in the middle band, and the gate
and the buffer that fed their tree through the channel were left at
0.252 ns, over the clock-path limit, with no size that helped. The store skid
and output registers load on store_ready, an input, and a gate there
would move the store port's input budget onto the gate's early clock. The
mask line's enable comes from the address unit's stage valids, so
positions that hold no issued group keep stale masks, which no butterfly
samples; the ports stay cycle-exact.

15.5 Power in the layout
------------------------

The tile's repair after the tree sizes the whole design for slack: in the
speed grade it resized 10,403 cells, 7,651 of them up, which took the
multiply family from -0.136 ns placed to +1.003 ns after the tree (path
families after the tree, make path-families-cts) and held to +1.001 ns
routed. The 0.4 ns that section 14.2's stop rule took from the tile's
records is that repair, not the tree or the routing. The low-power part
gives it up: its repairs change only the cells of failing paths and aim at
the 0.100 ns goal plus 0.050 ns for the flow's correlation with the
sign-off (``SETUP_MARGIN``), placement and repair give the slack beyond
their target to power, and a recovery stage after the tree
(``flow/recover.tcl``) takes cells to smaller sizes and repair buffers out
where every path keeps 0.250 ns on placement estimates, then repairs
slew, capacitance, fanout and hold again. The hold and slew repairs keep
0.10 ns and 15% in hand instead of the tile's 0.15 ns and 25%, since each
of their buffers toggles with its data. For it, placed slack at
ss_100C_1v60 with ideal clocks must be about 0 or better before the tree.

15.6 Clock structure
--------------------

The low-power part takes the tile's clock structure scripts, with the
additions below. A band's gates of at most 60 flops share a buffer of their own
beside them (``CLOCK_GATE_DRIVER``): the north band holds fourteen gates,
which with their delay cells left the branch's edge at 0.278 ns after
routing. Gates whose only load is a macro clock pin are a class of their
own. Such a gate hangs on its macro column's tap in place of the pin and
stands beside the pin. The balance measures the pin and puts its delay
cells between the gate and the pin, with a strong cell next to the pin, so
that they stop with the pin's clock; in front of the gate they had drawn
0.75 mW in a trial build. The gated pins land on the flops' mean arrival
within the balance step and the pins' spread, so their insertion delay is
estimated from it (``CLOCK_MACRO_GATE_ESTIMATE``): 3.45 ns at ss_100C_1v60
on a mean of about 3.2 ns, and 3.60 ns with the outer bands' repeater
below. Every core_clk
sink, the gated macro pins included, lies within 0.25 ns of the earliest,
and every clock network pin within 0.25 ns of transition. The tile has no
such gates, so its routed databases do not change.

The north and south bands' loads hang on a clkbuf_16 at the channel's
mouth on the band's side (``CLOCK_OUTER_REPEATER``), so the branch's wire
through the macro row carries one load, and those bands' roots stand
halfway from their sinks' mean x towards the branch channel
(``CLOCK_OUTER_ROOT_PULL``). On the layout of the mended randomness buffer
and count copy, whose north band's sinks lie further east, the north
branch had carried 0.205 pF over 1,080 um from a root at the sinks' mean
x, and its far pins saw 0.28 ns at ss_100C_1v60 even on met3 and met4.
The added stage moves the outer bands' trees, and with them the balance's
target, later by about one clkbuf_16 (0.15 ns). The routed clock slew repair works to 0.24 ns
(``CLOCK_SLEW_LIMIT``) and may take a delay cell to the stronger cell of
the same delay (``CLOCK_SLEW_SIZES``): placed apart, a clkdlybuf4s50_1
drove 72 um to the next cell of its chain at 0.266 ns. Like every level,
the part runs the routed slew check and its repair again on each routed
result, up to three times.

The structure's own nets keep the default spacing. Runs 27 to 29 routed
them at twice the met3 and met4 spacing (``CLOCK_STRUCTURE_SPACING``),
when the middle band's SRAM root and the north branch, each 600 to 850 um
of wire, had left ten clock pins at up to 0.2509 ns at the default
spacing (run 26). On the mended layout the spaced nets crowded the branch
channel: two repair nets routed again there went 3.5 mm round the macro
row (1.9 ns at their loads), and in another build the balance left an
SRAM clock pin at 4.23 ns. A spaced net that the flow routes again gives
up the rule, because after the signal wires the channels have no met4
tracks left at twice the spacing (the north branch went down to met2 for
340 um, 0.42 ns at its far pins).
