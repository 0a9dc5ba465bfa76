.. ---------------------------------------------------------------
.. run25_release.rst : release 1.4, closed
.. ---------------------------------------------------------------

Run 25: release 1.4
===================

Run 25 is the release run of release 1.4: one ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone of commit f5298d7, with
``build/`` a link to an empty folder under ``/var/cache``, 8 threads a
layout session, started with an empty HOME. It built the tile from the RTL
to GDS with its spare cells, the timing ECO and the metal-only change,
then the derivative irsina_ntt_b2, then the speed grade irsina_ntt_f80,
signed off the six revisions, ran every own check with its bad inputs at
all three levels, built and checked the three levels' hand-off folders,
and exited with status 0 after 14,575 s (4 h 03 min), with a peak of
9.9 GB in one process.

After it, ``make level-comparison`` (commit 02a7f6b, which adds the
target and changes no stage input) timed the path families on the three
routed databases in the same build folder and wrote the comparison of
section 3; it rebuilt nothing.

1 Verdicts
----------

All six revisions gave SIGNOFF PASS, each timed in func, shift and
capture mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

==================  ==========  ===============================================
Revision            Verdict     Checks
==================  ==========  ===============================================
irsina_ntt          PASS        31 passed, record against run 22 included
irsina_ntt-eco      PASS        32 passed, record against run 22 included
irsina_ntt-metal    PASS        32 passed, record against run 22 included
irsina_ntt_b2       PASS        31 passed, record against run 19 included
irsina_ntt_b2-eco   PASS        32 passed, record against run 19 included
irsina_ntt_f80      PASS        30 passed; its 14 figures recorded
==================  ==========  ===============================================

Only the speed grade was recorded, as ``RECORD_LEVELS`` sets. Its
recorded figures are those of its development sign-off, run 24, to the
last digit: ``runs/signoff.csv`` came out of the run unchanged, and of the
report's 92 figures only the bench's simulation time differs. The five
released revisions met their record checks; every recorded figure of
theirs is repeated within 0.1%, and their slacks, power and IR drop to the
digits that the table holds (base setup 0.497 ns, ECO 0.107 ns, metal
0.107 ns, derivative 1.246 and 0.690 ns). The metal revision's frozen
check against the ECO revision passed. Check lines are in
``runs/excerpts/signoff_*_run25.txt``.

The routed databases are run 24's and run 22's: the speed grade's routed
DEF is byte for byte that of run 24's build, and so the picture
``runs/layout_f80.png`` is of the same layout, redrawn from this run.

2 Own checks and hand-off
-------------------------

Every own check passed at the three levels, each bad input failing as
expected: 167 'failed as expected' lines
(``runs/excerpts/own_checks_run25.txt``). For the speed grade at 12.5 ns:
floorplan 45.09% with 7,643 scan flops on 16 chains, scan shift through
every chain (longest 512), clock span 0.189 ns and insertion 3.179 ns,
worst clock pin transition 0.242 ns (0 of 9,329 pins over 0.25 ns), 120
unused spare flops off the chains, 180 random-start runs and the stand-in
tile's planted faults. The flow's routed slack and the sign-off's agree
within 0 ps for setup and 9 ps for hold (tile 1 and 5 ps; ECO 1 to
18 ps; derivative 4 and 5 ps).

===============  =====================================  ============================
Level            Constraints check                      Liberty check
===============  =====================================  ============================
irsina_ntt       27 slack comparisons within 1 ps       180 figures within 20 ps,
                                                        worst 7.9 ps
irsina_ntt_b2    18 slack comparisons within 1 ps       120 figures, worst 5.9 ps
irsina_ntt_f80   9 slack comparisons within 1 ps        60 figures, worst 8.7 ps
===============  =====================================  ============================

Each level's bad input of a base view written at another period failed
its constraints check. The speed grade's tables are
``runs/handoff_sdc_check_f80.rst`` and ``runs/handoff_liberty_check_f80.rst``;
the tile's and the derivative's came out equal to the committed ones.
Every Liberty view is written in a session with one corner loaded
(``flow/views.tcl``), so a fast view cannot take the slow corner's
clock-to-output.

3 The tile's 72 and 75 MHz revisions beside the speed grade
-----------------------------------------------------------

The table and the worst-path tables below are the whole output of
``make level-comparison`` (``scripts/level_comparison.py``) with
``COMPARISON_REVISIONS`` naming the tile's base and ECO revisions and the
speed grade, written from the reports of release 1.5's run 29
(``runs/run29_release.rst``), not from run 25's: run 25's reports went
with its build folder, and the table first committed here was cut off
after its figures. Run 29 rebuilt the three revisions from the same
inputs; their sign-off figures repeat run 25's recorded ones (their
record checks passed), and every row of the table equals the one first
committed from run 25, with one row more, the clock gates on core_clk,
which the script has counted since. Setup slacks by path family are the
flow's, on each routed database with its built tree and extracted
parasitics at ss_100C_1v60, the ECO revision's at 13.333 ns; the family
list is ``scripts/path_families.txt``. The routed cell area is the
sign-off's, standard cells without fill, taps and decap, spare cells
included; the floorplan figures are the netlist with scan before any
repair.

=================================================  ==============  ==============  ==============
Figure                                             irsina_ntt      irsina_ntt-eco  irsina_ntt_f80
=================================================  ==============  ==============  ==============
Verdict                                            SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
core_clk period (ns)                               13.889          13.333          12.500
Synthesized cells                                  24,891          24,891          25,316
Placed cells, routed                               37,322          37,333          37,395
Cell area with scan, floorplan (um2)               337,382         337,382         339,496
Utilization, floorplan                             45.04%          45.04%          45.09%
Cell area, routed (um2)                            428,307         428,391         425,136
Utilization, routed                                47.88%          47.88%          47.82%
Setup, Mask buffer to refresh and output register  0.496           0.106           0.922
Setup, Mask buffer to share 0's output registers   1.021           0.465           0.926
Setup, Mask buffer to share 1's output registers   0.496           0.106           0.922
Setup, Barrett and Shoup multiply stages           0.609           0.112           1.001
Setup, Add and subtract mod q                      0.695           0.139           1.013
Setup, Half-cycle SRAM read (read crossbar)        2.426           2.148           2.054
Setup, Write crossbar to the SRAM write port       2.184           1.628           1.840
Setup, Share converter (dom_*)                     5.813           5.257           5.509
Setup, Port registers (load, store, rand)          2.029           1.695           2.460
Setup, Controller                                  6.599           6.043           6.108
Setup, Clock-gate enables                          5.972           5.417           5.521
Setup, All paths                                   0.496           0.106           0.922
Setup, func, ss_100C_1v60 (ns)                     0.497           0.107           0.922
Setup, shift, ss_100C_1v60 (ns)                    19.399          19.399          19.680
Setup, capture, ss_100C_1v60 (ns)                  19.399          19.399          19.680
Hold, func, ff_n40C_1v95 (ns)                      0.103           0.158           0.090
Hold, shift, ff_n40C_1v95 (ns)                     0.103           0.144           0.090
Hold, capture, ff_n40C_1v95 (ns)                   0.103           0.144           0.090
Clock span, func, ss (ns)                          0.1157          0.2465          0.1886
Earliest and latest sink (ns)                      3.165 to 3.280  3.165 to 3.411  2.990 to 3.179
Largest insertion delay (ns)                       3.280           3.411           3.179
Clock gates on core_clk                            5               5               5
Sign-off clock skew (ns)                           0.080           0.214           0.151
Clock tree power (mW)                              9.80            10.24           11.41
Total power, tt_025C_1v80 (mW)                     123.92          127.20          133.24
Static IR drop, worst rail                         0.37%           0.38%           0.40%
=================================================  ==============  ==============  ==============

Path family slacks are in ns at ss_100C_1v60 on each revision's routed database with the
flow's extracted parasitics; every other figure is the sign-off's or the clock tree report's.

Worst setup paths of irsina_ntt, func, ss_100C_1v60, sign-off:

==========  ========  ==========================================  ============================================================
Slack (ns)  Group     Startpoint                                  Endpoint
==========  ========  ==========================================  ============================================================
0.497       core_clk  u_mask_buffer.g_stage[3].masks[0]$_DFF_P_   g_butterfly[0].u_butterfly.u_share1.first_output[10]$_DFF_P_
0.517       core_clk  u_mask_buffer.g_stage[3].masks[72]$_DFF_P_  g_butterfly[3].u_butterfly.u_share1.first_output[10]$_DFF_P_
0.610       core_clk  u_rand_buffer.mask_bits[153]$_DFF_P_        g_mask[6].u_mask_reduce.quotient[11]$_DFF_P_
0.625       core_clk  u_mask_buffer.g_stage[3].masks[24]$_DFF_P_  g_butterfly[1].u_butterfly.u_share1.first_output[10]$_DFF_P_
0.630       core_clk  u_rand_buffer.mask_bits[153]$_DFF_P_        g_mask[6].u_mask_reduce.quotient[12]$_DFF_P_
==========  ========  ==========================================  ============================================================

Worst setup paths of irsina_ntt-eco, func, ss_100C_1v60, sign-off:

==========  ========  ======================================================  ===================================================================
Slack (ns)  Group     Startpoint                                              Endpoint
==========  ========  ======================================================  ===================================================================
0.107       core_clk  u_mask_buffer.g_stage[3].masks[0]$_DFF_P_               g_butterfly[0].u_butterfly.u_share1.first_output[10]$_DFF_P_
0.112       core_clk  u_mask_buffer.g_stage[3].masks[72]$_DFF_P_              g_butterfly[3].u_butterfly.u_share1.first_output[10]$_DFF_P_
0.113       core_clk  g_butterfly[3].u_butterfly.u_share1.operand[2]$_DFF_P_  g_butterfly[3].u_butterfly.u_share1.twiddle_low_partial[12]$_DFF_P_
0.129       core_clk  u_rand_buffer.mask_bits[81]$_DFF_P_                     g_mask[3].u_mask_reduce.quotient[12]$_DFF_P_
0.131       core_clk  u_rand_buffer.mask_bits[81]$_DFF_P_                     g_mask[3].u_mask_reduce.quotient[10]$_DFF_P_
==========  ========  ======================================================  ===================================================================

Worst setup paths of irsina_ntt_f80, func, ss_100C_1v60, sign-off:

==========  ========  =====================================  =============================================================
Slack (ns)  Group     Startpoint                             Endpoint
==========  ========  =====================================  =============================================================
0.922       core_clk  u_mask_buffer.last_share1[84]$_DFF_P_  g_butterfly[3].u_butterfly.u_share1.second_output[10]$_DFF_P_
0.926       core_clk  u_mask_buffer.last_share0[36]$_DFF_P_  g_butterfly[1].u_butterfly.u_share0.second_output[0]$_DFF_P_
0.930       core_clk  u_mask_buffer.last_share0[36]$_DFF_P_  g_butterfly[1].u_butterfly.u_share0.second_output[2]$_DFF_P_
0.959       core_clk  u_mask_buffer.last_share0[36]$_DFF_P_  g_butterfly[1].u_butterfly.u_share0.second_output[7]$_DFF_P_
0.960       core_clk  u_mask_buffer.last_share0[36]$_DFF_P_  g_butterfly[1].u_butterfly.u_share0.second_output[9]$_DFF_P_
==========  ========  =====================================  =============================================================

What the table shows:

- The speed grade gains on the tile's base where the base was limited:
  the mask family goes from 0.496 ns at 13.889 ns to 0.922 ns at 12.5 ns,
  because each share half now takes its masks from its own copy beside it
  (longest net 14 um, against the tile's 332.5 um across the band in the
  ECO revision). The multiply and add-subtract families also read more
  slack than in the base (1.001 and 1.013 ns against 0.609 and
  0.695 ns).
- The families whose paths cross the die (the half-cycle read, the write
  crossbar, the converter, the controller, the clock-gate enables) read
  0.30 to 0.49 ns less than in the base, though period and uncertainty
  together shrink by 1.347 ns; their worst paths are not the same paths
  in the two layouts, and why each lost less was not traced. All keep
  1.8 ns or more.
- Hold is 0.090 ns at ff_n40C_1v95 in the speed grade in every mode,
  against the base's 0.103 ns.
- The speed grade's clock span is 0.189 ns with the earliest sink at
  2.990 ns, under the tile's ECO revision's 0.2465 ns, whose useful skew
  moved its latest sink to 3.411 ns. Its clock tree draws 11.41 mW
  against 9.80 mW, and its total power rises with the clock to 133.24 mW
  (the plan's estimate was about 136 mW).
- The speed grade's routed cell area is 3,171 um2 smaller than the
  tile's base, though its netlist with scan is 2,114 um2 larger (the 96
  mask flops and synthesis differences). It holds 840 spare cells
  against 868; the rest of the difference lies in the flow's repair and
  tree cells and was not broken down.

4 Worst paths after routing
---------------------------

The five worst setup paths of func mode at ss_100C_1v60 of each
revision are the tables at the end of section 3, from run 29's sign-off
reports of the same layouts. In the tile and its ECO revision they run
from the mask delay line's shared last stage to the butterflies' share-1
output registers, then into the mask reduction and, in the ECO revision,
a multiply stage; in the speed grade from the share halves' own mask
copies to the output registers, 0.922 ns and up.

5 Not done here
---------------

The metal revision's spares record and its GDS comparison below mcon ran
again as own checks and passed; their excerpts stay those of run 22,
since the metal database is run 22's. The layout picture of the tile is
run 21's, whose base runs 22 and 25 rebuilt byte for byte.
