.. ---------------------------------------------------------------
.. run22_release.rst : release 1.3, closed
.. ---------------------------------------------------------------

Run 22: release 1.3
===================

Run 22 is the release run of release 1.3: one ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone of commit 33c1045, with
``build/`` a link to an empty folder under ``/var/cache``, 8 threads a
layout session. It built the tile from the RTL to GDS with its spare
cells, the timing ECO and the metal-only change, then the derivative,
signed off the five revisions, ran every own check with its bad inputs at
both sizes and built the hand-off folders of both levels, and exited with
status 0 after 10,725 s (2 h 59 min), with a peak of 9.9 GB in one process.

Commit 33c1045 holds, against run 21's 60152b0, the hand-off checks' fix of
82de6c6 (the revision's top module is its name less -eco or -metal), the
timing ECO's useful skew within the clock span bound, and the decided
trace of the unpatched ECO netlist in place of the undecided equivalence
run.

1 Verdicts
----------

All five revisions gave SIGNOFF PASS, each timed in func, shift and
capture mode.

==================  ==========  ===========================================
Revision            Verdict     Checks
==================  ==========  ===========================================
irsina_ntt          PASS        30 passed; its figures recorded
irsina_ntt-eco      PASS        31 passed; its figures recorded
irsina_ntt-metal    PASS        31 passed; its figures recorded
irsina_ntt_b2       PASS        31 passed, record against run 19 included
irsina_ntt_b2-eco   PASS        32 passed, record against run 19 included
==================  ==========  ===========================================

The tile's three revisions were recorded: the base's figures are run 21's
(its routed database is the same), and the ECO and metal revisions moved
with the new ECO. The derivative's two met the record check against run
19's figures. The sign-off's frozen check of irsina_ntt-metal against the
ECO revision's DEF passed with no cell added, removed, resized or moved
and 39 nets routed again, as in run 21. Excerpts of the five reports are
in ``runs/excerpts/signoff_*_run22.txt``.

The own checks passed at both sizes, each bad input failing as expected
(``runs/excerpts/own_checks_run22.txt``), and both levels' hand-off
folders were built and checked: the tile's constraints check gave 27
slack comparisons within 1 ps and its Liberty check 180 figures within
20 ps (worst 7.9 ps).

2 The timing ECO within the span bound
--------------------------------------

Each round reads the earliest core_clk sink from its input, an SRAM clock
pin at 3.1646 ns, and holds every delayed sink within 0.25 ns of it, less
0.010 ns for a leaf not yet routed (cap 3.4047 ns) and 0.003 ns for a
buffer sized again on its routed leaf (3.4116 ns). Both rounds, as the
ECO stage recorded them:

==============================  ===================  ===================
Figure                          Round 1              Round 2
==============================  ===================  ===================
Setup, func, ss, before         -0.060 ns            0.099 ns
Useful skew                     8 flops: 6 behind a  one buffer sized
                                clkbuf_1, 2 behind   again, buf_2 to
                                a buf_2              buf_4 (3.4032 to
                                                     3.4102 ns)
Data-path repair                2 cells resized      none
Sizing of near-miss paths       10 cells on the      none
                                mask reduction's
                                path into
                                g_mask[1].quotient
Hold buffers                    3                    none
Setup, func, ss, after          0.099 ns             0.106 ns
Hold, ff, func / shift, capt.   0.158 / 0.143 ns     0.158 / 0.143 ns
Span after (latest sink)        0.2412 ns            0.2465 ns
Margin met                      no                   yes
==============================  ===================  ===================

The rule took three builds on run 21's base before the release run,
each judged by the ECO stage's own extracted timing. The first capped
each delayed sink 0.015 ns short of the bound and chose clkbuf_2 or
clkbuf_1: span 0.2363 ns but setup 0.084 ns. The second took the reserve
to 0.010 ns, from the 3 to 7 ps that the first build's new leaves read
late once routed, and added the sizing pass over the near-miss paths:
span 0.2404 ns, setup 0.099 ns, one butterfly register 1 ps short, whose
path no single size change improved. The third added buf_2 and buf_4,
whose delays lie between the clock buffers', and the second round's
sizing of a skew buffer on its routed leaf, which is the rule above.

Round 2 is the result. The sign-off's disturbance is 0.077% of the frozen
logic cells (11 added, 13 resized, 4 moved), against 0.036% in run 21 and
the 3% limit. Of the skew buffers, one butterfly register sits behind a
buf_4 and another behind a buf_2, the kit's data buffers, since the clock
buffers step from about 0.19 to 0.22 ns in front of one flop.

3 The tile's three revisions
----------------------------

Slacks are the sign-off's at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold);
the clock figures are core_clk's in func at ss_100C_1v60 from ``make
clock-tree``; power is at tt_025C_1v80 over the sustained workload.

================================  ==========  ==============  ================
Figure                            irsina_ntt  irsina_ntt-eco  irsina_ntt-metal
================================  ==========  ==============  ================
Period                            13.889 ns   13.333 ns       13.333 ns
Setup, func                       0.497 ns    0.107 ns        0.107 ns
Hold, worst mode                  0.103 ns    0.144 ns        0.144 ns
Clock span (earliest to latest)   0.1157 ns   0.2465 ns       0.2467 ns
Earliest sink                     3.1646 ns   3.1646 ns       3.1646 ns
Latest sink (largest insertion)   3.2803 ns   3.4111 ns       3.4113 ns
Sign-off clock skew               0.080 ns    0.214 ns        0.214 ns
Power                             123.92 mW   127.20 mW       127.21 mW
Clock tree power                  9.80 mW     10.24 mW        10.25 mW
Static IR drop, worst rail        0.37%       0.38%           0.38%
================================  ==========  ==============  ================

Run 21's ECO and metal revisions had a span of 0.260 ns (latest sink
3.425 ns) and setup of 0.102 and 0.101 ns. The metal revision's setup is
0.1066 ns against the ECO revision's 0.1071 ns.

4 The metal revision
--------------------

The metal stage chose the same spares, leaves and chain places as in run
21: 15 of the 806 unused spares, three scan flops (the flag and the
synchronizer's two stages), 2 NAND2, 4 NOR2, 3 AND2, 1 OR2 and 2 MUX2. Its
record, with the spares left by type and region, is in
``runs/excerpts/metal_record_run22.txt``; the GDS comparison below mcon
found no layer changed (``runs/excerpts/front_end_run22.txt``).

The unpatched ECO netlist's difference from the patched RTL is shown by
the patched bench's twiddles case on it, in the event-driven simulator
from X: the case ran to its end and failed, and all 40 failures that the
bench prints (of 96) are STATUS bit 6 reading 0 where 1 is expected. The
same case on the metal revision's netlist passed, so the check failed on
it as it must.

5 Flow against sign-off
-----------------------

================  ==============================  =========  ===========  ==========
Revision          Slack                           Flow (ns)  Sign-off     Difference
================  ==============================  =========  ===========  ==========
irsina_ntt        setup, ss_100C_1v60, func       0.496      0.497        1 ps
irsina_ntt        hold, ff_n40C_1v95, func        0.098      0.103        5 ps
irsina_ntt-eco    setup, ss_100C_1v60, func       0.106      0.107        1 ps
irsina_ntt-eco    hold, ff_n40C_1v95, func        0.140      0.158        18 ps
irsina_ntt-eco    hold, ff_n40C_1v95, shift       0.140      0.144        4 ps
================  ==============================  =========  ===========  ==========
