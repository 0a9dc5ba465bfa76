.. ---------------------------------------------------------------
.. run17_release.rst : release 1.1
.. ---------------------------------------------------------------

Run 17: release 1.1
===================

Run 17 is the release run of release 1.1, on commit 839ebae: a fresh
clone, build/ a link to an empty folder under /var/cache, and one
command::

    make signoff SIGNOFF_RECORD=--record

It took 40 min 52 s of wall time (started 13:50 UTC) and exited with 0.
Excerpts are in excerpts/signoff_base_run17.txt,
excerpts/signoff_eco_run17.txt and excerpts/own_checks_run17.txt. The
recorded figures in signoff.csv, the clock tree figures in clock_tree.rst,
the clock slew in clock_slew.rst, the hand-off checks in
handoff_liberty_check.rst and handoff_sdc_check.rst, and the pictures
layout.png and clock_tree.png (``make layout_pictures`` in the same
clone after the run) are this run's. The two revisions' sign-off ran
side by side, so their console lines interleave in the log; the sign-off
excerpts list each run's checks from its report.json.

Release 1.1 keeps release 1.0's RTL, synthesized netlist, floorplan,
placed database before the clock tree, pins, macros and power grid. It
replaces the core_clk tree by the structure of the specification's clock
distribution section (run 12, build 5, with the SRAM clock pins on taps
and a spine from run 15, build 10), and derives the ECO revision again
from the new base with a setup margin of 0.100 ns. Run 14 had signed off
an earlier version of release 1.1 (run 12's structure alone), and run 16
this one without the slew repair of commit 839ebae; their records stand.

1 Verdicts
----------

==========  ===============  ======  ==============================
Revision    Verdict          Checks  Not applicable
==========  ===============  ======  ==============================
Base        SIGNOFF PASS     30      frozen, levels, faults, record
ECO         SIGNOFF PASS     31      levels, faults, record
==========  ===============  ======  ==============================

The sign-off's mutant check names one survivor on each revision,
survivor 100 ('load_ready && twiddle_mode' stuck at 1 in the twiddle
write data), which design review row M1 argues. Run 11's survivors 9,
22 and 23 are killed.

2 Release 1.0 against release 1.1
---------------------------------

The table lists run 11 (release 1.0, commit 67eec0c) against run 17.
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
Setup slack, func (ns)           0.505           0.491           0.018           0.105
Hold slack, func (ns)            0.148           0.141           0.148           0.121
Hold slack, shift, capture (ns)  0.116           0.141           0.116           0.121
Clock skew (ns)                  0.558           0.101           0.558           0.397
Insertion min (ns)               3.898           3.149           3.898           3.149
Insertion mean (ns)              4.252           3.199           4.252           3.200
Insertion max (ns)               4.445           3.250           4.445           3.547
Span, max - min (ns)             0.547           0.101           0.547           0.398
Clock buffers                    666             712             666             723
Clock levels, pin to sink        11              14              11              14
Clock power (mW)                 8.7             9.9             9.1             10.3
Total power (mW)                 122.2           123.9           125.4           127.2
ECO rounds                       -               -               1               2
ECO disturbance                  -               -               0.09%           0.25%
ECO cells added, resized, moved  -               -               10, 13, 0       16, 63, 11
Cell area (um2)                  408,604         420,068         408,682         420,279
===============================  ==============  ==============  ==============  ==============

The base's clocks now arrive 1.05 ns earlier on average and within
0.101 ns of each other, against 0.547 ns in release 1.0, and the
sign-off's clock skew fell from 0.558 to 0.101 ns. The largest insertion
delay, 3.250 ns, is within the specification's estimate of 3.6 ns. The
price is 46 more clock cells (26 of them delay cells, most in front of
the SRAM clock pins) and three more levels (every path from the pin to a
band root passes four inverters), 1.2 mW more clock power, and
11,464 um2 (2.8%) more cell area, which the run's reports do not split
between the clock cells and the setup, hold and slew repair that follow
the tree. The base's setup slack is 0.014 ns below release 1.0's. The
two worst paths were read afterwards in the sign-off's slack check, on
release 1.0 rebuilt from commit 67eec0c and on run 17's database: 1.0's
worst path (0.505 ns) ran into a mask generator, and 1.1's (0.491 ns)
runs from the mask buffer's last stage through butterfly 3's refresh
adder. On the same path into butterfly 0 the new tree brings the capture
clock 0.30 ns closer to the launch, but the repair after the tree sized
the mask bit's fan-out and the adder's last gates differently, and the
data path is 0.31 ns longer (12.27 against 11.96 ns), which takes the
14 ps.

The ECO revision holds the 0.100 ns margin with 0.105 ns. Its first
round resized 63 cells, put in 13 (useful-skew buffers among them) and
ended at 0.097 ns in the flow; its second put in two more and resized
one again, and ended at 0.104 ns. The sign-off counts 11 moved cells as well,
which the ECO's own round figures do not (they count cells that moved
while keeping their master, and the legaliser moved cells around the new
ones); the sign-off's disturbance of 0.25% is the one that the table
gives. The skew buffers raise that revision's span to 0.398 ns and its
sign-off clock skew to 0.397 ns, which is the intent of useful skew; the
span bound applies to the base's structure. Hold at ff_n40C_1v95 stays
0.121 ns or more in every mode.

3 Round figures of the ECO
--------------------------

The figures of each round are in build/layout/eco_round_N.txt; those of
run 17 are listed below (func setup at ss_100C_1v60, the worst hold of
the three modes at ff_n40C_1v95, in ns).

=====  =====  =======  =====  =======  ============  ===========  ============  ===========  ===========
Round  Added  Resized  Moved  Share    Setup before  Setup after  Hold before   Hold after   Margin met
=====  =====  =======  =====  =======  ============  ===========  ============  ===========  ===========
1      13     63       0      0.21%    -0.066        0.097        0.122         0.122        no
2      2      1        0      0.22%    0.097         0.104        0.122         0.122        yes
=====  =====  =======  =====  =======  ============  ===========  ============  ===========  ===========

Round 2 resized one cell that round 1 had resized already, so the total
stays at 63. After round 1, the one path under the margin ran from the mask buffer's
last stage to butterfly 3's gated first output register (bit 10), 20
cells and 11.5 ns of logic, and the round's report found it open to
useful skew.

4 Flow against sign-off
-----------------------

``make correlation`` printed the table below.

::

    Revision        Slack                        Flow (ns)   Sign-off (ns)   Difference (ps)
    irsina_ntt      setup, ss_100C_1v60, func        0.490           0.491                 1
    irsina_ntt      hold, ff_n40C_1v95, func         0.137           0.141                 4
    irsina_ntt      hold, ff_n40C_1v95, shift        0.137           0.141                 4
    irsina_ntt-eco  setup, ss_100C_1v60, func        0.104           0.105                 1
    irsina_ntt-eco  hold, ff_n40C_1v95, func         0.122           0.121                -1
    irsina_ntt-eco  hold, ff_n40C_1v95, shift        0.122           0.121                -1

5 Own checks and hand-off
-------------------------

Every own check passed with its bad inputs failing as expected. The
clock tree figures put the gated flops' mean 0.005 ns after the ungated
flops' and the west SRAM clock pins' 0.017 ns after the east ones' at
ss_100C_1v60. The clock slew check found the worst clock-path transition
at 0.240 ns at ss_100C_1v60, on the input of the middle band's first
spine repeater west of its SRAM root, with no pin of 9,024 (base) or
9,046 (ECO) over 0.25 ns. The hand-off folders of both revisions were
built: 18 of 18 constraint comparisons within 1 ps and 120 Liberty
figures within 20 ps (largest 7.6 ps), and both checks failed on their
bad inputs.

6 Not done
----------

The ECO revision's margin is 0.005 ns above 0.100 ns: the ECO stops at
the first round that meets it. Only survivor 100 is left, argued and not
tested. The tree builder's trees (the flops' leaf trees) did not follow
its options steadily (run 15), and the value of the leaf trees' build
transition was chosen among three at the tree stage.
