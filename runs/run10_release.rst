.. ---------------------------------------------------------------
.. run10_release.rst : release run, one make signoff from a clean clone
.. ---------------------------------------------------------------

Run 10: release 1.0
===================

Commit 606093d was cloned into an empty folder, with build/ a link
to an empty folder under /var/cache, and built and judged with one
command::

    make signoff SIGNOFF_RECORD=--record

It synthesized the RTL, laid out the base to GDS, ran the ECO on the
routed base, ran the sign-off command on both revisions with --record,
compared the flow's slack with the sign-off's, ran the own checks with
the clock tree figures, and built and checked the hand-off folders. The
command took 2 h 13 min of wall time (started 00:28 UTC) and exited with
2, because one step failed (section 3); every check passed. Excerpts are in excerpts/signoff_base_run10.txt,
excerpts/signoff_eco_run10.txt and excerpts/own_checks_run10.txt, the
recorded figures in signoff.csv, the clock tree figures in
clock_tree.rst, and the hand-off checks in handoff_liberty_check.rst and
handoff_sdc_check.rst.

1 Verdicts
----------

==========  ===============  ======  ==============================
Revision    Verdict          Checks  Not applicable
==========  ===============  ======  ==============================
Base        SIGNOFF PASS     30      frozen, levels, faults, record
ECO         SIGNOFF PASS     31      levels, faults, record
==========  ===============  ======  ==============================

"record" is not applicable because this run wrote runs/signoff.csv rather
than comparing with it.

2 Figures
---------

The sign-off's figures of both revisions are listed below. Setup is at
ss_100C_1v60 with maximum RC, hold at ff_n40C_1v95 with minimum RC.

==================================  ============  ============
Figure                              Base          ECO
==================================  ============  ============
Period (ns)                         13.889        13.333
Setup slack, func (ns)              0.505         0.018
Hold slack, func (ns)               0.148         0.148
Hold slack, shift and capture (ns)  0.116         0.116
Setup slack, shift and capture      19.715        19.715
Clock skew (ns)                     0.558         0.558
Port registers from mean (ns)       0.360         0.360
Static IR drop                      0.37%         0.38%
Power, workload (mW)                122.2         125.4
Cell area (um2)                     408,604       408,682
Die area (um2)                      5,031,180     5,031,180
ECO disturbance                     -             0.09%
==================================  ============  ============

3 Flow against sign-off
-----------------------

The run's correlation step failed before it compared anything: it looked
for the ECO's final timing logs as eco.slow.log and eco.fast.log, which the
ECO stage did not write beside its views. Commit 67eec0c has the ECO
stage copy them. The same comparison was then made on this run's build
with the last ECO round's logs, which are the ones copied since:

::

    Revision        Slack                        Flow (ns)   Sign-off (ns)   Difference (ps)
    irsina_ntt      setup, ss_100C_1v60, func        0.504           0.505                 1
    irsina_ntt      hold, ff_n40C_1v95, func         0.133           0.148                15
    irsina_ntt      hold, ff_n40C_1v95, shift        0.133           0.116               -17
    irsina_ntt-eco  setup, ss_100C_1v60, func        0.018           0.018                 0
    irsina_ntt-eco  hold, ff_n40C_1v95, func         0.133           0.148                15
    irsina_ntt-eco  hold, ff_n40C_1v95, shift        0.133           0.116               -17


4 Clock tree
------------

``make clock-tree`` timed both revisions in every mode at both corners.
The gated flops' mean insertion delay lies 0.046 ns before the ungated
flops' at ss_100C_1v60 and 0.018 ns at ff_n40C_1v95, and the west SRAM
clock pins' mean 0.103 ns and 0.040 ns before the east ones'. Both are
within the tree's skew bound of 0.25 ns, so the tree's build was not
changed. The two revisions' figures differ by less than 1 ps.

The spread inside the ungated flops is wider than that bound: 3.898 to
4.445 ns at ss_100C_1v60, against the sign-off's clock skew of 0.558 ns.
The earliest sinks are the read port's bank address flops and the
south-west SRAM clock pins on one branch of the root's second level, and
the latest include the mask buffer. The ECO's worst path runs from the
mask buffer (launch at 4.66 ns with the late derate) to a butterfly's
gated output register (capture at 4.03 ns with the early derate), so it
loses about 0.49 ns to the tree after the reconvergence credit. That
spread stays as it is in this release.

5 Own checks and hand-off
-------------------------

Every own check passed, each with its bad inputs failing as expected:
model, floorplan and scan targets, share separation, latencies, memory
control resets, four-state reset, scan shift with load-capture-unload,
probing, the ECO's frozen grid, macros and clock root, and the clock tree
figures. The frozen-base comparison was then extended to three bad inputs
(a moved macro, a shortened met4 strap, a resized clock root) in commit
571984a, and ``make eco-frozen-cases`` of that commit was run on
this run's ECO database, where it stopped on all three.

The hand-off folders of both revisions were built. Their flat constraints
gave the same worst slack as the project's in all 18 mode and corner
cases, and the Liberty views' port arcs lay within 20 ps of flat timing
(120 figures, largest difference 8.4 ps). Both checks failed as
expected on their bad inputs.

6 Not checked
-------------

Paths through the SRAMs rest on their typical-only view, and their power
on the 5 mW added for each. The probing test is statistical. The clock
spread of section 4 was measured and not reduced.
