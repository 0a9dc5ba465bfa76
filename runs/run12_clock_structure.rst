.. ---------------------------------------------------------------
.. run12_clock_structure.rst : core_clk distribution, five builds
.. ---------------------------------------------------------------

Run 12: core_clk distribution designed from the floorplan
=========================================================

Release 1.0 built core_clk with one call of the tree builder. Its single
flops arrived from 3.898 to 4.445 ns at ss_100C_1v60, the sign-off read a
clock skew of 0.558 ns, and the clock gates sat five levels down a tree
that was eleven levels deep. The specification's clock distribution
section was written before the first build of this run, with an insertion
delay estimate of at most 3.6 ns, the tree's skew bound of 0.25 ns and a
clock-path transition limit of 0.25 ns in every mode's constraints.

Four structures were built on one placed database, each through routing
and extraction with ``make final``. That placement had read the new
clock-path limit in its constraints, and it differed from release 1.0's:
its scan pins, which follow their chains, had moved. The kept structure
was then built again on release 1.0's own placement (build 5), whose pins
the release keeps. The figures below are those of
scripts/clock_tree_figures.tcl (func, ss_100C_1v60, extracted slow
parasitics, midway arrival) and scripts/clock_slew_check.tcl on each
routed layout; the layouts were not kept.

=====  ===========================================  =========  ==========  ============  ==========
Build  Structure                                    Spread     Largest     Clock pins    Base setup
                                                    (ns)       (ns)        over 0.25 ns  (ns)
=====  ===========================================  =========  ==========  ============  ==========
1      clkbuf_16 trunk to a hub, three band roots   0.618      4.529       16            0.383
       with the gates beside them, leaf trees,
       delay cells on placement estimates
2      clkinv_16 trunk and branches, separate leaf  0.410      3.730       5             0.719
       trees for flops and SRAM clock pins
3      as 2, with the converter's flops in the      0.326      3.621       7             0.737
       middle band on trees of their own
4      as 3, balanced again after routing on the    0.241      3.581       0             0.851
       extracted layout, each SRAM pin on its own,
       swaps timed in place, hold repaired after
5      as 4 on release 1.0's placement, with the    0.213      3.774       0             0.407
       branch inverters placed to split their
       wires evenly
=====  ===========================================  =========  ==========  ============  ==========

Build 1 kept the tree builder's buffers for the trunk. A clkbuf_16 takes
0.42 to 0.48 ns a stage at ss_100C_1v60, and its edge reached 0.30 ns on
the 860 um from the split point to the channel. The converter's gate
drove 2,999 flops across the north band and into the middle band, and
that tree alone took 2.5 ns.

Build 2 replaced the trunk and branches by clkinv_16, which take 0.19 to
0.26 ns a stage at the same loads, with four inverters on every path. The
middle band's tree had been eight levels deep, because its ten SRAM clock
pins lie 2.3 mm apart along the macro edges; with the SRAM pins on a tree
of their own the flops' tree fell to 1.4 ns. The root still drove the
test clock mux and three trunk inputs (0.28 ns edges), and the trees,
balanced on placement estimates, spread by 0.41 ns once extracted: the
estimates missed the detours of the SRAM pins' long wires by up to
0.15 ns.

Build 3 took the 63 converter flops that the placer put in the middle band
off the gate's tree. Their tree, fed through a buffer beside the gate,
had a 0.34 ns edge on the 820 um into the channel.

Build 4 moved that feed's repeater to the channel mouth, gave the test
clock mux its own inverters from the pin, and put a clkinv_4 in front of
the root so that the pin's driver sees a small load. After detailed
routing the layout is extracted at both corners in up to four rounds and
the delay cells at the branch points are moved, each SRAM clock pin on
its own; size swaps of a delay cell, a root or a gate are timed in place
before one is kept. The first version of this step let a root buffer
shrink to clkbuf_4 and left a 0.67 ns edge, and one that moved the
clocks after hold repair left fast hold at -8 ps; the step now keeps the
edges it drives within 0.20 ns and repairs hold once more after its last
round. Build 4 met both targets.

Build 5 is build 4's structure on release 1.0's placement, which the
release keeps with its pins (the placement now reads its constraints
without the clock-path limit, which means nothing for ideal clocks). With
the branch inverters half way up the macro row, the north branch's input
edge reached 0.2534 ns; they now stand where the wire from the trunk and
the wire on to the band root are of equal length. The span of 0.213 ns
meets the skew bound, but the largest insertion delay, 3.774 ns, is
0.17 ns over the estimate. The latest trees are the north band's SRAM
clock pins (clk0 at x = 34 to 2,289 um along the macro edges, 3.93 ns
late arrival on average) and the converter's 16 flops west in the middle
band (3.94 ns), and every other tree is delayed to them. The estimate had
allowed 1.0 to 1.33 ns for a leaf tree; the north SRAM pins' tree, 2.3 mm
long, takes about 2 ns. The worst clock edge, 0.2499 ns on that tree, is
within the limit by less than a picosecond. Build 5 is the structure
kept (flow/clock_structure.tcl, flow/clock_balance.tcl and the clock
balance rounds in flow/route.tcl); the miss of the estimate stays open in
signoff/pending.

The figures of the release build, on its own clean checkout, are in the
release run's record and in clock_tree.rst.
