.. ---------------------------------------------------------------
.. run30_mended_layouts.rst : development builds of the mended RTL
.. ---------------------------------------------------------------

Run 30: development builds of the mended RTL
============================================

Commit 2ddcbee mends the randomness buffer (rand_ready from the occupancy
after the edge) and the ring-domain count copy (hold before the clear of a
core reset). Both change every level's synthesized netlist, so every level
was laid out again in the project's build folder, at 8 threads as the
release runs do, and the stages' own checks were read before a release run.
The builds ran on the commits from 2ddcbee to e47aafd, and the low-power
part's trial builds with settings given on make's command line in folders
of their own; the settings that were kept are committed.

1 The tile, the derivative and the speed grade
----------------------------------------------

The tile synthesizes to 24,738 cells (24,901 before). Its base, routed for
72 MHz, already holds 0.120 ns of setup at 75 MHz in the flow's
extraction, so the ECO stage's first round met the 0.100 ns margin on its
input and changed nothing: the ECO revision's routed DEF equals the
base's. The derivative's and the speed grade's layouts and the tile's clock
tree and clock slew checks passed on the first build.

The metal stage stopped on the first build:

::

    touched nets 40, worst pin slew 1.461 ns at ss at spare_g01_nor2_1/B (limit 0.75 ns)
    Error: metal_eco.tcl, 141 metal: timing missed in transition

The spares' choice by the centroid of each existing net's pins had put the
flag's hold gate (group 01) 270 um from its set gate (group 48), and the
nor2_1 between them drove that wire. The choice now costs each spare by
the distance to the nearest pin of each net that it reads and to each
chosen cell that it joins, and repeats until no cell moves (commit
f88ba46, four passes). The flag's four cells then share group 48 beside
the load engine; the worst touched pin reads 0.705 ns, and the sign-off's
electrical check of the metal revision passed (28 of 28 items).

The sign-off's bench, coverage and mutant checks of the tile and the
low-power part were run on the development builds: both passed, with the
same single survivors as run 29 (100 in the tile, 104 in the low-power
part).

2 The low-power part's clock network
------------------------------------

The low-power part's first build on the mended RTL left nine clock
network pins over the 0.25 ns clock-path limit at ss_100C_1v60 (own clock
slew check). The builds that followed, each from the same placement
unless noted, are listed below; every change answers the cause that the
build before it showed.

=====  ==============================================  ==========================================================
No.    Change                                          Result at ss_100C_1v60
=====  ==============================================  ==========================================================
1      none (mended RTL)                               9 pins over, 0.4165 ns at the north branch's loads: a
                                                       balance round had routed the spaced branch again, and it
                                                       went down to met2 for 344 um; a single twiddle data flop
                                                       in the middle band 757 um from its repeater, 0.3085 ns
2      branch routed again alone, in a session         spaced rule kept 0.422 ns (met2 281 um); rule dropped
       of its own                                      0.281 ns (met3 and met4); rule on met3 only 0.295 ns
3      rule dropped on every net routed again, roots   pull 0: 10 pins, 0.315 ns (branch); pull 0.25: 28 pins,
       pulled 0, 0.25, 0.5 of the way to the channel   0.870 ns (a stray net of 2,717 um); pull 0.5: 3 pins,
                                                       0.278 ns (the twiddle data flop's repeater)
4      pull 0.5, strays through two repeaters          16 pins, 0.345 ns (delay chains), branch 0.287 ns
5      outer bands behind a repeater, delay cells      clock slew within the limit (0.242 ns), but the strays'
       of two strengths for the repair                 trees set the balance's target: insertion 5.10 ns
6      strays' one repeater halfway through the        without the outer repeater the branch 0.2576 ns; with
       channel                                         it, share 1's capture gate 0.2507 ns
7      repair to 0.24 ns                               the same gate 0.2520 ns, no size helps
8      share 1's load capture ungated (new             clock within the limits (0.229 ns, span 0.185 ns,
       placement)                                      gated SRAM pins 3.492 ns); sign-off: two repair nets
                                                       3.5 mm round the macro row, 1.919 ns, setup -0.177 ns
9      slew check repeated on its own result           the same net 1.90 ns after three rounds
10     strays' repeater back at the gate's mouth,      SRAM clock pin at 4.226 ns, span 0.545 ns
       spacing rule kept
11     the same at the default spacing                 all own clock checks pass; sign-off slack, electrical,
                                                       power and clocks pass
=====  ==============================================  ==========================================================

Build 11 is commit e47aafd. Its figures:

===============================  ==========================
Figure                           Build 11
===============================  ==========================
Worst clock network pin          0.231 ns, none over
core_clk span, func              0.209 ns over 7,573 sinks
Largest insertion                3.585 ns (bound 3.6 ns)
Gated SRAM clock pins            3.497 ns (estimate 3.60)
Setup, sign-off, func            0.403 ns
Hold, sign-off                   0.061 ns
Power, sign-off                  114.20 mW (goal 115 mW)
===============================  ==========================

The gated SRAM pins' estimate moved from 3.45 to 3.60 ns for the outer
bands' repeater stage, after build 8 read 3.492 ns, so it was not set
ahead of the tree. Insertion keeps 15 ps under its bound and power
0.80 mW under its goal. The repeater of a stray group halfway through the
channel (builds 6 to 9) was taken out again; the two repeaters of build 4
never were committed.

3 What was not run
------------------

The development builds were judged by the flow's stage checks, the own
clock tree and clock slew checks and the sign-off groups named above; the
whole sign-off of every revision is run 31's.
