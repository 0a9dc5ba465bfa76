.. ---------------------------------------------------------------
.. run09_correlation.rst : flow timing against sign-off timing
.. ---------------------------------------------------------------

Run 09: flow-to-sign-off correlation
====================================

Run 07's routed base read 0.239 ns of setup slack in the flow and 0.505 ns
in the sign-off, and its ECO 0.045 ns against 0.123 ns. The ECO rounds are
steered by the flow's figures, so they repaired paths for a quarter of a
nanosecond that the sign-off never saw.

1 Cause
-------

The worst setup endpoint is the same in both timers
(``g_mask[2].u_mask_reduce.quotient[10]``). It was timed again on the
run-07 database with ``scripts/correlate.tcl`` in the layout tool, one
corner a session as the sign-off does it, swapping one input at a time.

=========================================  ==============
Session                                    Setup slack
=========================================  ==============
Flow SDC without drivers, flow SPEF        0.2389 ns
Functional SDC with drivers, flow SPEF     0.2389 ns
Functional SDC, sign-off SPEF              0.5045 ns
Flow SDC without drivers, sign-off SPEF    0.5045 ns
Sign-off's own report                      0.5051 ns
=========================================  ==============

The constraints, derates (5% on cells and nets, 10% on the SRAM's typical
view), uncertainty (0.417 ns), propagated clocks and reconvergence
pessimism removal are the same in both, and the driving cells move launch
and capture alike. The whole gap is in the parasitics. The stages of that
path with each SPEF are listed below, in ns.

=================================  ==============  ==============
Stage                              Flow SPEF       Sign-off SPEF
=================================  ==============  ==============
Launch clock at the register       4.459           4.538
Clock to Q                         0.754           0.718
Data, Q to D                       11.927          11.700
Capture clock at the register      4.012           4.084
Uncertainty                        0.417           0.417
Reconvergence pessimism credit     0.350           0.358
Setup time                         0.456           0.454
Slack                              0.239           0.505
=================================  ==============  ==============

Both SPEFs were extracted with the kit's maximum-RC rules from its calibre
decks. Extracting the routed DEF again with those rules in each tool
showed the difference: the router's own extractor gives a median net
capacitance 21.7% above the open extractor that the sign-off runs
(OpenRCX), and a resistance 3.0% below. The platform's technology LEF
gives the cut layers no resistance, which the sign-off sets from the kit's
nominal technology LEF (mcon 9.30, via 4.50, via2 and via3 3.41,
via4 0.38 ohm); that moved the median net resistance by 0.25% only.

2 Fix
-----

The hand-off stage (``flow/finish.tcl``) now writes the routed DEF and
has the open extractor read it (``flow/extract.tcl``), with the kit's cut
resistances, for the slow, fast and typical SPEF. The flow's final timing,
the Liberty views and every ECO round read those files. The tool split is
described in the tool layer's README.

3 Result
--------

The table below compares the flow's final report with the sign-off's on
the same layouts, before the fix (run 07) and after it. The base layout is
unchanged, and the ECO was built again from it.

========================  ===========  ===========  ===========  ===========
Revision, figure          Flow before  Sign-off     Flow after   Sign-off
                                       before                    after
========================  ===========  ===========  ===========  ===========
Base, setup, ss (ns)      0.239        0.505        0.504        0.505
Base, hold, ff (ns)       0.137        0.148        0.133        0.148
ECO, setup, ss (ns)       0.045        0.123        0.018        0.018
ECO disturbance           0.17%        0.17%        0.07%        -
ECO cells                 38 resized,               13 resized,
                          11 added,                 10 added,
                          1 skew buffer             none
========================  ===========  ===========  ===========  ===========

Setup now agrees within 1 ps on both revisions. The flow's hold figure is
taken with its own constraints, which leave scan_en free, so it lies
between the sign-off's functional (0.148 ns) and shift (0.116 ns) figures;
both of those are met. The ECO no longer needs the useful-skew clock
buffer of runs 04 to 07, and touches 23 cells in one round. Its setup slack
of 18 ps is thin: the round's repair stops at the first figure that meets
zero in both timers. The sign-off figures after the fix come from
``signoff run --only slack,frozen,rebuilt,sdc,crossings,clocks,electrical``
on each revision, which passed; the whole runs follow in the next record.

``make correlation`` prints this comparison for both revisions after every
``make signoff``.
