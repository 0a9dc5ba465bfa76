.. ---------------------------------------------------------------
.. run03_first_signoff.rst : first whole sign-off of the base
.. ---------------------------------------------------------------

Run 03: first whole sign-off of the base
========================================

The sign-off command ran every check on the routed base of run 02 (layout
from commit c25abfd). Verdict: SIGNOFF FAIL, 22 checks passed. DRC found no
marker, LVS passed, setup slack was 0.687 ns (func, ss_100C_1v60) and hold
slack 0.099 ns. The report's failing lines are in excerpts/signoff_base_run1.txt.

===============  ===========================================================  =====================================
Check            Finding                                                      Fix
===============  ===========================================================  =====================================
bench            load_ready fell for one cycle before the last beat of a      Registered port: the interface now
                 LOAD (the bench held it to "no back-pressure")               states the one-cycle fall, and the
                                                                              bench holds the RTL to it
coverage,        not run, because the bench failed                            follows the bench
mutants, gatesim
structure        59 randomness bits (255:197) read by nothing                 listed under [[allow]] with the
                                                                              interface's reason
crossings        35 crossings with no [[crossing]] entry                      synchroniser, qualified and reset
                                                                              entries
electrical       test_mode unbuffered: 3.6 ns slew at the clock gates'        the flow lifts the case analysis
                 test enables; 27 ports without a buffer; SRAM address        while it buffers ports and builds the
                 pins over the view's 0.04 ns                                 test_mode tree; SRAM pins under
                                                                              [[timing.macro_pin]]
record           no runs/signoff.csv row                                      written by a run with --record
===============  ===========================================================  =====================================

The IR-drop figure of this run (0.038%) is not a true figure: the power
grid made every met5 strap a supply pin along its whole length, so the
check fed the grid everywhere. The grid now keeps pins only at the strap
ends on the west and east edges (run 05).
