.. ---------------------------------------------------------------
.. run27_lp_clock_spacing.rst : the low-power part with its clock structure nets spaced
.. ---------------------------------------------------------------

Run 27: the low-power part's clock structure nets spaced
========================================================

Run 27 is a development run of ``irsina_ntt_lp`` in the project's build
folder, on the build inputs of commit c5abd41: one ``make
DESIGN_NAME=irsina_ntt_lp SIGNOFF_RECORD=--record SIGNOFF_THREADS=8
signoff-level``, which rebuilt the part from synthesis to GDS, signed it
off with its figures recorded in ``runs/signoff.csv``, compared the flow's
slack with the sign-off's, ran the part's own checks and built its
hand-off folder, in 1,785 s.

1 What was open
---------------

Run 26's final build failed the project's clock slew check: ten clock
network pins read 0.2503 to 0.2509 ns at ss_100C_1v60 against the
0.25 ns clock-path limit. They lie on two nets of the clock structure,
read from run 26's routed database with its slow parasitics:

==========================  =================  ====================  =========  ===================
Net                         Driver             Loads                 Wire (pF)  Driver in, out (ns)
==========================  =================  ====================  =========  ===================
clock_region_middle_macros  clkbuf_16          3 (spines and tap)    0.128      0.198, 0.251
clock_branch_north          clkinv_16          7 (roots and gates)   0.179      0.222, 0.243
==========================  =================  ====================  =========  ===================

The middle band's branch, which feeds the SRAM root at the centre column
610 um away, carries 0.146 pF of wire and leaves 0.194 ns at the root's
input; the north trunk carries 0.150 pF. Both drivers are the library's
largest clock cells, so the routed slew repair finds no larger size. In
the tile the same nets carry fewer loads, and its worst pin there reads
0.239 ns.

2 What changed
--------------

The clock structure's own nets (root, trunk, branches, band roots, SRAM
column taps and spines: 42 nets, found by their drivers' names) are
routed in the low-power part with twice the met3 and met4 spacing, a
non-default rule given before global routing (``flow/route.tcl``,
``CLOCK_STRUCTURE_SPACING = 2`` in ``flow/settings_lp.mk``; the other
levels keep 1 and run the same code path as before). The spacing takes
the coupling to the signal wires beside them off these nets, which is
most of their wire capacitance. The rule was judged first on a copy of
run 26's layout folder from placement on, whose routed DEF the
committed build then repeated byte for byte. The router's log warns that
the rule gives no widths, and it takes the layers' own.

3 Results
---------

SIGNOFF PASS of irsina_ntt_lp in func, shift and capture, 30 checks
passed, figures recorded:

==========================================  ==================  ==================
Figure                                      Run 26 (a397636)    Run 27 (c5abd41)
==========================================  ==================  ==================
Setup, func, ss_100C_1v60 (ns)              0.389               0.488
Hold, func, ff_n40C_1v95 (ns)               0.179               0.179
Hold, shift and capture, ff_n40C_1v95 (ns)  0.133               0.144
Power, tt_025C_1v80 (mW)                    113.17              113.12
Clock power (mW)                            10.54               10.44
Cell area, routed (um2)                     425,731             426,065
Static IR drop                              0.32%               0.32%
Clock span, func, ss (ns)                   0.1495              0.157
Largest insertion delay (ns)                3.314               3.331
Gated SRAM pins, largest insertion (ns)     3.314               3.313
Worst clock network pin, ss (ns)            0.2509 (10 over)    0.2413 (0 over)
==========================================  ==================  ==================

The worst clock network pin is now a buffer's input on the converter
gate's tree in the middle band, 0.2413 ns at ss_100C_1v60 and 0.108 ns at
ff_n40C_1v95, in all three modes. The flow's setup slack before the
routed balance rose from 0.341 to 0.368 ns and after it from 0.391 to
0.487 ns; which paths gained was not traced beyond the sign-off's worst
path.

Every own check passed, each bad input failing as expected (55 'failed
as expected' lines), among them the new case of the sign-off's surviving
control mutant 104 (``make bench-mutant-cases``, design review row M2).
The hand-off folder's constraints check gave 9 slack comparisons within
1 ps and its Liberty check 60 figures within 20 ps, worst 7.4 ps.

The sign-off's mutant check still lists control mutant 104 as surviving
its bench (control mutants 95%): the sign-off's bench is built without
the checks bound inside the design, which catch it.
