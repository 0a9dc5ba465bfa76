.. ---------------------------------------------------------------
.. run14_release.rst : release 1.1
.. ---------------------------------------------------------------

Run 14: release 1.1 with run 12's structure
===========================================

Run 17 (run17_release.rst) replaced this run as release 1.1's run, after
run 15 rebuilt the SRAM clock pins' trees. The files in this folder that
are named below as this run's (signoff.csv, clock_tree.rst,
clock_slew.rst, the hand-off checks and the pictures) now hold run 17's
figures; this run's excerpts stay under excerpts/ with run14 in their
names, and its figures below stand as recorded.

Run 14 is the release run of release 1.1, on commit d2f6609: a fresh
clone, build/ a link to an empty folder under /var/cache, and one
command::

    make signoff SIGNOFF_RECORD=--record

It took 44 min 34 s of wall time (started 11:38 UTC) and exited with
0. Excerpts are in excerpts/signoff_base_run14.txt,
excerpts/signoff_eco_run14.txt and excerpts/own_checks_run14.txt. The
recorded figures in signoff.csv, the clock tree figures in clock_tree.rst,
the clock slew in clock_slew.rst, the hand-off checks in
handoff_liberty_check.rst and handoff_sdc_check.rst, and the pictures
layout.png and clock_tree.png are this run's. The two revisions'
sign-off ran side by side, so their console lines interleave in the log;
the sign-off excerpts list each run's checks from its report.json.
clock_tree.png was drawn by scripts/clock_picture.py (commit 0485b47)
from run 14's routed base.

Release 1.1 keeps release 1.0's RTL, synthesized netlist, floorplan,
placed database before the clock tree, pins, macros and power grid. It replaces the core_clk tree by the structure of
the specification's clock distribution section (run 12), and derives the
ECO revision again from the new base with a setup margin of 0.100 ns.

1 Verdicts
----------

==========  ===============  ======  ==============================
Revision    Verdict          Checks  Not applicable
==========  ===============  ======  ==============================
Base        SIGNOFF PASS     30      frozen, levels, faults, record
ECO         SIGNOFF PASS     31      levels, faults, record
==========  ===============  ======  ==============================

Every figure of both sign-off reports, run times aside, equals run 13's.
The sign-off's mutant check names one survivor on each revision,
survivor 100 ('load_ready && twiddle_mode' stuck at 1 in the twiddle
write data), which design review row M1 argues. Run 11's survivors 9,
22 and 23 are killed.

2 Release 1.0 against release 1.1
---------------------------------

The table lists run 11 (release 1.0, commit 67eec0c) against run 14.
Setup is at ss_100C_1v60 in func, hold at ff_n40C_1v95, both from the
sign-off. Clock skew is the sign-off's. Insertion delay is core_clk's
arrival at its 7,457 flop and SRAM clock pins at ss_100C_1v60 in func,
from the clock tree figures (make clock-tree); the mean is taken over
all those sinks. Clock buffers count the clock buffers, inverters and
delay cells of core_clk's network, without the five clock gates, by the
same script; run 11 did not count them, so its figures were taken by
that script on a rebuild of commit 3b73d07 (make final eco), whose
routed setup slack (0.504 ns base, 0.018 ns ECO in the flow) and
insertion delays equal run 11's. Power is the sign-off's at
tt_025C_1v80 over the bench's workload.

===============================  ==============  ==============  ==============  ==============
Figure                           1.0 base        1.1 base        1.0 ECO         1.1 ECO
===============================  ==============  ==============  ==============  ==============
Period (ns)                      13.889          13.889          13.333          13.333
Setup slack, func (ns)           0.505           0.408           0.018           0.109
Hold slack, func (ns)            0.148           0.183           0.148           0.106
Hold slack, shift, capture (ns)  0.116           0.133           0.116           0.106
Clock skew (ns)                  0.558           0.201           0.558           0.493
Insertion min (ns)               3.898           3.561           3.898           3.561
Insertion mean (ns)              4.252           3.672           4.252           3.672
Insertion max (ns)               4.445           3.774           4.445           4.063
Span, max - min (ns)             0.547           0.213           0.547           0.502
Clock buffers                    666             747             666             765
Clock levels, pin to sink        11              15              11              16
Clock power (mW)                 8.7             10.2            9.1             10.7
Total power (mW)                 122.2           124.4           125.4           127.7
ECO rounds                       -               -               1               2
ECO disturbance                  -               -               0.09%           0.05%
ECO cells added, resized, moved  -               -               10, 13, 0       18, 0, 0
Cell area (um2)                  408,604         421,837         408,682         421,927
===============================  ==============  ==============  ==============  ==============

The base's clocks now arrive 0.58 ns earlier on average and within
0.213 ns of each other, against 0.547 ns in release 1.0, and the
sign-off's clock skew fell from 0.558 to 0.201 ns. The largest insertion
delay, 3.774 ns, misses the specification's estimate of 3.6 ns by
0.174 ns (signoff/pending, row clock_insertion; run 12 gives the cause).
The price is 81 more clock cells and four more levels (every path from
the pin to a band root passes four inverters, and the leaf trees under
the SRAM pins are deep), 1.5 mW more clock power, and 13,233 um2 (3.2%)
more cell area, which the run's reports do not split between the clock
cells and the setup, hold and slew repair that follow the tree. The
base's setup slack fell from 0.505 to 0.408 ns; the cause was not
traced.

The ECO revision now holds the 0.100 ns margin with 0.109 ns. Its first
round ended at 0.010 ns, its second at 0.107 ns in the flow; both used
useful skew alone, with 18 clock buffers in front of 15 registers, and
resized and moved nothing. The skew buffers raise that revision's span
to 0.502 ns and its sign-off clock skew to 0.493 ns: both are the intent
of useful skew, and the span bound applies to the base's structure.
Hold at ff_n40C_1v95 stays 0.106 ns or more in every mode.

3 Round figures of the ECO
--------------------------

The figures of each round are in build/layout/eco_round_N.txt; those of
run 14 are listed below (func setup at ss_100C_1v60, the worst hold of
the three modes at ff_n40C_1v95, in ns).

=====  =====  =======  =====  =======  ============  ===========  ============  ===========  ===========
Round  Added  Resized  Moved  Share    Setup before  Setup after  Hold before   Hold after   Margin met
=====  =====  =======  =====  =======  ============  ===========  ============  ===========  ===========
1      15     0        0      0.04%    -0.149        0.010        0.132         0.132        no
2      3      0        0      0.05%    0.010         0.107        0.132         0.106        yes
=====  =====  =======  =====  =======  ============  ===========  ============  ===========  ===========

After round 1, three paths lay under the margin, all from the mask
buffer's last stage to a butterfly's gated first output register (bit
10), 19 or 20 cells and 11.3 to 11.5 ns of logic; the round's report
found each open to useful skew, and round 2 delayed those three
registers' clocks once more.

4 Flow against sign-off
-----------------------

``make correlation`` printed the table below.

::

    Revision        Slack                        Flow (ns)   Sign-off (ns)   Difference (ps)
    irsina_ntt      setup, ss_100C_1v60, func        0.407           0.408                 1
    irsina_ntt      hold, ff_n40C_1v95, func         0.138           0.183                45
    irsina_ntt      hold, ff_n40C_1v95, shift        0.138           0.133                -5
    irsina_ntt-eco  setup, ss_100C_1v60, func        0.107           0.109                 2
    irsina_ntt-eco  hold, ff_n40C_1v95, func         0.106           0.106                -0
    irsina_ntt-eco  hold, ff_n40C_1v95, shift        0.106           0.106                -0

The flow gives one hold figure over all modes, whose worst paths are
shift paths; the sign-off's func hold of the base leaves them out, hence
the 45 ps there. Against the sign-off's shift hold the flow is 5 ps
pessimistic on the base and equal on the ECO revision.

5 Own checks and hand-off
-------------------------

Every own check passed with its bad inputs failing as expected,
including the two cases that run 13 had stopped on. The clock slew check
found the worst clock-path transition at 0.2499 ns at ss_100C_1v60, on
the input of a leaf buffer under the middle band's SRAM root, with no pin
of 9,094 (base) or 9,130 (ECO) over 0.25 ns; the margin is under a
picosecond. The hand-off folders of both revisions were built: 18 of 18
constraint comparisons within 1 ps and 120 Liberty figures within 20 ps
(largest 11.7 ps), and both checks failed on their bad inputs.

6 Not done
----------

The insertion delay estimate is missed (section 2). The ECO revision's
margin rests on useful skew at three registers that take two buffers in
series; no path was resized. Only survivor 100 is left, argued and not
tested.
