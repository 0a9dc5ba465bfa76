.. ---------------------------------------------------------------
.. run15_sram_spine.rst : SRAM clock pins on a spine, five builds
.. ---------------------------------------------------------------

Run 15: the SRAM clock pins on taps and a spine
===============================================

Run 14 signed off release 1.1 with the core_clk structure of run 12,
build 5, but with its largest insertion delay 0.174 ns over the
specification's estimate of 3.6 ns and its worst clock-path transition
at 0.2499 ns, within the 0.25 ns limit by under a picosecond. Run 15
looked for the cause on run 14's routed base and built the structure
again five times, each from run 14's placed database through routing,
extraction and the ECO with ``make final eco`` on a development build
(8 threads), followed by ``make clock-tree clock-slew``. The layouts were
not kept.

1 Cause
-------

The clock path to u_coef_share0_bank1's clk1 pin, the latest tree that
had no delay cell and so set the balance's target, passed ten buffers of
the tree builder under the middle band's SRAM root, four of them with a
fanout of one: 2.3 ns for ten pins. The builder's log gave the same for
all three SRAM pin trees: 48 buffers and 9 levels for the middle band's
10 pins, 26 and 7 for the south band's 5, 14 and 4 for the north band's
5. Every other tree was delayed to the middle band's, and the north
band's SRAM pins behind five delay cells each. The worst transition of
run 14, 0.2499 ns, was on an inner net of the same tree: the tree builder
drives its inner nets up to the clock-path limit that it is given on
placement estimates, and the routed wires then end at the limit.

Three options of the tree builder were tried at the tree stage alone
(3_cts, placement estimates), with the balance's target as the figure:
``-distance_between_buffers 600`` (3.982 ns, no change), ``300``
(4.370 ns) and ``-sink_clustering_max_diameter 2000
-sink_clustering_size 10`` (3.660 ns, but the north band's SRAM tree
grew from 1.35 to 2.13 ns). None was kept: the builder's result did not
follow the option in a way that could be designed with.

2 Builds
--------

The figures are those of scripts/clock_tree_figures.tcl (func,
ss_100C_1v60, extracted slow parasitics, midway arrival) and
scripts/clock_slew_check.tcl on each routed base, the base's setup slack
from the flow's routed timing at ss_100C_1v60, and the ECO's rounds and
setup slack from build/layout/eco_round_N.txt.

=====  ===========================================  ======  =======  =================  =====  ====================
Build  Structure                                    Spread  Largest  Worst transition   Base   ECO rounds, setup
                                                    (ns)    (ns)     (ns), pins over    setup  (ns), added/resized
=====  ===========================================  ======  =======  =================  =====  ====================
6      column taps on the band's centre line, each  0.243   3.437    0.376, 16          0.555  2, 0.105, 46/27
       tap driving the next one out, the root
       driving three taps
7      taps driving their pins alone, a spine of    0.248   3.447    0.244, 0           0.489  2, 0.122, 23/14
       repeaters halfway between the taps
8      as 7, long delay cells allowed at the SRAM   0.247   3.449    0.250, 1           0.493  2, 0.117, 19/21
       pins
9      as 8, leaf trees built to 0.22 ns            0.112   3.272    0.247, 0           0.752  1, 0.196, 0/0
10     as 9, a strong buffer next to each SRAM      0.100   3.249    0.240, 0           0.489  1, 0.102, 10/63
       pin, the long delay cells behind it
=====  ===========================================  ======  =======  =================  =====  ====================

Build 6 put a tap at each macro column and let each tap drive its
column's pins and the next tap out; before balancing, the SRAM pins
arrived at 2.01 to 2.70 ns at the tree stage, against 2.85 to 3.98 ns,
and the target fell from 3.982 to 3.468 ns, but a root or tap that drove 1,100 um of
wire gave edges of up to 0.376 ns. Build 7 gave each tap its own pins
alone and ran a spine of repeaters along the band's centre line, one
halfway between each pair of taps, so that no net spans more than half a
column pitch along the band.

In builds 6 and 7 the SRAM pins stayed 0.09 to 0.15 ns early, because
their chains could hold only strong buffers (about 0.2 ns each) and a
cell that carries a pin past the target by more than the balance's step
is not put in. Build 8 let the long delay cells into those chains, and
the tree builder's inner net under the middle band's flop root then
reached 0.2500 ns after routing. Build 9 built the leaf trees to
0.22 ns. The value was chosen among 0.20, 0.22 and 0.23 ns at the tree
stage by the balance's target (3.662, 3.356 and 3.578 ns; the builder's
trees do not follow the value steadily), and the routed spread fell to
0.112 ns. A long delay cell next to an SRAM pin then gave the pin a
0.247 ns edge. Build 10 keeps a strong buffer next to each SRAM pin, with
the long delay cells behind it and new cells going in at the far end of
the chain. Build 10 is the structure kept (commits 928928c and 9ece273):
its spread is 0.100 ns, its largest insertion delay 3.249 ns, within the
estimate, and its worst transition 0.240 ns.

The base's setup slack moved between 0.489 and 0.752 ns from build to
build, and the ECO needed from nothing to 73 cells, with no cause traced
beyond the different clocks that each build gives the same paths.
