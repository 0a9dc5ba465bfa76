.. ---------------------------------------------------------------
.. run07_signoff.rst : fourth sign-off, both revisions pass
.. ---------------------------------------------------------------

Run 07: SIGNOFF PASS on both revisions
======================================

The layout of commit 0ce8b44 (shift-mode hold repair after the tree,
test_mode's net repaired on the global routes) was built with
``make final eco`` and judged by the sign-off command with ``--record``.
Both revisions gave SIGNOFF PASS: 29 checks on the base and 30 on the ECO
(frozen included). Excerpts: excerpts/signoff_base_run4.txt and
excerpts/signoff_eco_run3.txt; the recorded figures are in signoff.csv.

The figures below are the sign-off command's, at ss_100C_1v60 with maximum
RC for setup and ff_n40C_1v95 with minimum RC for hold.

=================================  ============  ============
Figure                             Base          ECO
=================================  ============  ============
Period (ns)                        13.889        13.333
Setup slack, func (ns)             0.505         0.123
Hold slack, func (ns)              0.148         0.148
Hold slack, shift (ns)             0.116         0.116
Setup slack, shift (ns)            19.715        19.715
Clock-pin slew at typical (ps)     97.8          97.8
Port registers from mean (ns)      0.360         0.360
Static IR drop                     0.37%         0.38%
Power, workload (mW)               122.2         125.4
Cell area (um2)                    408,604       408,708
DRC markers, router violations     0, 0          0, 0
ECO: added, resized, moved         -             11, 38, 11
ECO disturbance                    -             0.17%
=================================  ============  ============

The ECO took one round. Sizing left one endpoint short, and the useful-skew
step mended it with one clock buffer in front of
g_butterfly[0].u_butterfly.u_share1.first_output[10]'s clock pin; the clock
root did not change. Timing through the SRAMs rests on their typical-only
view with a 10% derate, and power and IR drop on their 5 mW each, so those
figures are estimates.
