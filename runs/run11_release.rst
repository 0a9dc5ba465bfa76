.. ---------------------------------------------------------------
.. run11_release.rst : release run repeated with the correlation fix
.. ---------------------------------------------------------------

Run 11: release 1.0, repeated
=============================

Run 10 passed every check but ended with exit 2, because its correlation
step looked for ECO timing logs that the ECO stage did not write. Commit
67eec0c has the ECO stage copy them beside its views, and commit 571984a
had extended the ECO's frozen-base bad inputs to three. Run 11 repeats
the release run on commit 67eec0c in the same way: a fresh clone, build/
a link to an empty folder under /var/cache, and one command::

    make signoff SIGNOFF_RECORD=--record

It took 2 h 2 min of wall time (started 02:36 UTC) and exited with
0. Excerpts are in excerpts/signoff_base_run11.txt,
excerpts/signoff_eco_run11.txt and excerpts/own_checks_run11.txt. The
recorded figures in signoff.csv, the clock tree figures in clock_tree.rst
and the hand-off checks in handoff_liberty_check.rst and
handoff_sdc_check.rst are this run's.

1 Verdicts and figures
----------------------

==========  ===============  ======  ==============================
Revision    Verdict          Checks  Not applicable
==========  ===============  ======  ==============================
Base        SIGNOFF PASS     30      frozen, levels, faults, record
ECO         SIGNOFF PASS     31      levels, faults, record
==========  ===============  ======  ==============================

Every figure of both sign-off reports (92 on the base, 98 on the ECO, run
times aside) equals run 10's, and so does signoff.csv, so the figure table
of run10_release.rst, section 2, holds for this run: setup slack 0.505 ns
(base, 13.889 ns) and 0.018 ns (ECO, 13.333 ns), hold 0.148 ns in func and
0.116 ns in shift and capture, IR drop 0.37% and 0.38%, ECO disturbance
0.09%.

2 Flow against sign-off
-----------------------

``make correlation`` printed the table below.

::

    Revision        Slack                        Flow (ns)   Sign-off (ns)   Difference (ps)
    irsina_ntt      setup, ss_100C_1v60, func        0.504           0.505                 1
    irsina_ntt      hold, ff_n40C_1v95, func         0.133           0.148                15
    irsina_ntt      hold, ff_n40C_1v95, shift        0.133           0.116               -17
    irsina_ntt-eco  setup, ss_100C_1v60, func        0.018           0.018                 0
    irsina_ntt-eco  hold, ff_n40C_1v95, func         0.133           0.148                15
    irsina_ntt-eco  hold, ff_n40C_1v95, shift        0.133           0.116               -17

3 Own checks and hand-off
-------------------------

Every own check passed, each with its bad inputs failing as expected, the
ECO's frozen-base comparison now on all three (a moved macro, a shortened
met4 strap, a resized clock root). The clock tree figures equal run 10's.
The hand-off folders of both revisions were built, with the same checks
as in run 10: 18 of 18 constraint comparisons within 1 ps and 120 Liberty
figures within 20 ps (largest 8.4 ps), and both checks failed on their
bad inputs.

The analysis of run 10 (clock tree spread, ECO worst path, what was not
checked) stands for this run.
