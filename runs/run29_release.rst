.. ---------------------------------------------------------------
.. run29_release.rst : release run of release 1.5, ended by a full disk
.. ---------------------------------------------------------------

Run 29: release run of release 1.5
==================================

Run 29 is one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone
of commit 187d4cd, with ``build/`` a link to an empty folder under
``/var/cache`` and an empty HOME, and no other run beside it. It ran two
levels side by side, each signing off one revision at a time with 6
threads: the tile's level in one slot, the low-power part, the speed
grade and the derivative in turn in the other. After 2 h 00 min the
machine's disk filled (the run's build folder held about 35 GB, and the
project's build folder, run 28's and a CI run's were still on the disk), while
irsina_ntt_b2-eco was being signed off and the tile's hand-off checks
were being written. Both ended in errors, and the run did not exit with
0, so **release 1.5 is not closed by it**.

After the disk had been freed (the folders of run 28 and the CI run
removed, 41 GB free), the two unfinished parts were run on their own in
the same build folder, on the same commit, with nothing rebuilt (section
2). Those runs are not part of one ``make signoff``; they show that the
two revisions and folders that the full disk stopped pass as well.

1 Verdicts
----------

==================  ==========  =====================================================
Revision            Verdict     Checks
==================  ==========  =====================================================
irsina_ntt          PASS        31 passed, record against run 22 included
irsina_ntt-eco      PASS        32 passed, record against run 22 included
irsina_ntt-metal    PASS        32 passed, record against run 22 included
irsina_ntt_b2       PASS        31 passed, record against run 19 included
irsina_ntt_b2-eco   error       the disk filled during its sign-off (bench,
                                coverage, DRC, LVS, routing and frozen checks
                                could not write); signed off again on its own,
                                see section 2
irsina_ntt_f80      PASS        31 passed, record against run 25 included
irsina_ntt_lp       PASS        30 passed; its 14 figures recorded
==================  ==========  =====================================================

The low-power part's recorded figures are those of its development run
27 to the last digit (setup 0.488 ns, hold 0.144 ns, power 113.12 mW,
24,312 cells); ``runs/signoff.csv`` came out of the run unchanged. Every
released revision that was signed off met its record check, with its
slacks, power and IR drop repeated to the digits that the table holds
(base setup 0.497 ns, ECO 0.107 ns, metal 0.107 ns, derivative base
1.246 ns, speed grade 0.922 ns). The routed DEFs of the tile's base, ECO
and metal revisions, of the speed grade and of the low-power part are
byte for byte those in the project's build folder, the low-power part's
being run 27's. Check lines are in ``runs/excerpts/signoff_*_run29.txt``.

2 Own checks, hand-off and what was run again
---------------------------------------------

Within the run, every own check of the tile (both sizes' random-start
runs, the metal revision's checks and the spare cells' cases among
them), of the speed grade and of the low-power part passed, each bad
input failing as expected (65, 52 and 58 'failed as expected' lines).
The speed grade's and the low-power part's hand-off folders were built
and checked: 9 slack comparisons within 1 ps each, and 60 Liberty
figures within 20 ps, worst 8.7 ps and 7.4 ps. The flow's routed slack
and the sign-off's agree within 2 ps for setup. For hold the flow's
figure (0.124 ns), timed with the flow constraints, in which scan_en is
free, lies 20 ps under the low-power part's shift mode and 55 ps under
its func mode, which holds scan_en at 0; which path sets the flow's
figure was not read (tile 5 ps, ECO 4 and 18 ps, speed grade 9 ps).

The derivative's level stopped at irsina_ntt_b2-eco's sign-off, so its
own checks and hand-off did not run, and the tile's hand-off checks
could not write their files. In the same build folder, after the disk
was freed:

- ``make DESIGN_NAME=irsina_ntt_b2 SIGNOFF_THREADS=8 signoff-eco``:
  SIGNOFF PASS of irsina_ntt_b2-eco, 32 checks passed, its record check
  against run 19 included (setup 0.690 ns, hold 0.153 ns;
  ``runs/excerpts/signoff_b2_eco_run29.txt``).
- ``make -k DESIGN_NAME=irsina_ntt_b2 own-checks``: every own check of
  the derivative passed, each bad input failing as expected (46 lines).
- ``make DESIGN_NAME=irsina_ntt_b2 correlation``: setup within 4 ps;
  hold 5 ps in the base and 60 ps in the ECO revision, whose flow figure
  (0.093 ns, scan_en free) lies under the sign-off's 0.153 ns in both
  modes. Which path sets the flow's figure was not read.
- The tile's and the derivative's hand-off folders, whose files the full
  disk had cut short, were removed and built again (``make -j3 handoff
  handoff-cases`` at each level): the tile's 27 slack comparisons within
  1 ps and 180 Liberty figures within 20 ps, worst 7.9 ps; the
  derivative's 18 within 1 ps and 120 within 20 ps, worst 5.9 ps; every
  bad input of the hand-off checks failed as expected.

Nothing was rebuilt: every layout stage found its inputs unchanged.

3 irsina_ntt-eco beside the low-power part
------------------------------------------

Written by ``make level-comparison`` and ``make power-comparison`` from
this run's reports (the latter's whole output is
``runs/power_run29.rst``: power by group, unit and SRAM port, the macro
ports' duty and clock edges, the clock network's cells). Setup slacks by
path family are the flow's, on each routed database with its built tree
and extracted parasitics at ss_100C_1v60, both at 13.333 ns; the family
list is ``scripts/path_families.txt``.

.. The tables below are the whole output of scripts/level_comparison.py
.. (make level-comparison) from run 29's reports; not edited.

=================================================  ==============  ==============
Figure                                             irsina_ntt-eco  irsina_ntt_lp
=================================================  ==============  ==============
Verdict                                            SIGNOFF PASS    SIGNOFF PASS
core_clk period (ns)                               13.333          13.333
Synthesized cells                                  24,891          24,312
Placed cells, routed                               37,333          37,419
Cell area with scan, floorplan (um2)               337,382         333,467
Utilization, floorplan                             45.04%          44.97%
Cell area, routed (um2)                            428,391         426,065
Utilization, routed                                47.88%          47.83%
Setup, Mask buffer to refresh and output register  0.106           0.486
Setup, Mask buffer to share 0's output registers   0.465           0.486
Setup, Mask buffer to share 1's output registers   0.106           0.526
Setup, Barrett and Shoup multiply stages           0.112           0.506
Setup, Add and subtract mod q                      0.139           0.661
Setup, Half-cycle SRAM read (read crossbar)        2.148           1.427
Setup, Write crossbar to the SRAM write port       1.628           1.735
Setup, Share converter (dom_*)                     5.257           4.356
Setup, Port registers (load, store, rand)          1.695           1.349
Setup, Controller                                  6.043           6.121
Setup, Clock-gate enables                          5.417           3.106
Setup, All paths                                   0.106           0.486
Setup, func, ss_100C_1v60 (ns)                     0.107           0.488
Setup, shift, ss_100C_1v60 (ns)                    19.399          18.662
Setup, capture, ss_100C_1v60 (ns)                  19.399          18.662
Hold, func, ff_n40C_1v95 (ns)                      0.158           0.179
Hold, shift, ff_n40C_1v95 (ns)                     0.144           0.144
Hold, capture, ff_n40C_1v95 (ns)                   0.144           0.144
Clock span, func, ss (ns)                          0.2465          0.1572
Earliest and latest sink (ns)                      3.165 to 3.411  3.174 to 3.331
Largest insertion delay (ns)                       3.411           3.331
Clock gates on core_clk                            5               41
Sign-off clock skew (ns)                           0.214           0.157
Clock tree power (mW)                              10.24           10.44
Total power, tt_025C_1v80 (mW)                     127.20          113.12
Static IR drop, worst rail                         0.38%           0.32%
=================================================  ==============  ==============

Path family slacks are in ns at ss_100C_1v60 on each revision's routed database with the
flow's extracted parasitics; every other figure is the sign-off's or the clock tree report's.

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

Worst setup paths of irsina_ntt_lp, func, ss_100C_1v60, sign-off:

==========  ========  =======================================================  =====================================================================
Slack (ns)  Group     Startpoint                                               Endpoint
==========  ========  =======================================================  =====================================================================
0.488       core_clk  u_mask_buffer.last_share0[72]$_DFF_P_                    g_butterfly[3].u_butterfly.u_share0.first_output[3]$_DFF_P_
0.507       core_clk  g_butterfly[2].u_butterfly.u_share0.operand[3]$_DFF_P_   g_butterfly[2].u_butterfly.u_share0.twiddle_low_partial[12]$_DFF_P_
0.511       core_clk  g_butterfly[2].u_butterfly.u_share0.operand[10]$_DFF_P_  g_butterfly[2].u_butterfly.u_share0.constant_high_partial[21]$_DFF_P_
0.528       core_clk  u_mask_buffer.last_share1[24]$_DFF_P_                    g_butterfly[1].u_butterfly.u_share1.first_output[10]$_DFF_P_
0.550       core_clk  g_butterfly[0].u_butterfly.u_share1.operand[2]$_DFF_P_   g_butterfly[0].u_butterfly.u_share1.twiddle_low_partial[12]$_DFF_P_
==========  ========  =======================================================  =====================================================================

Power by group at tt_025C_1v80 on the workload run (mW, from
``runs/power_run29.rst``):

========================================  ==============  =============  =======
Group                                     irsina_ntt-eco  irsina_ntt_lp   change
========================================  ==============  =============  =======
SRAM macros, assumed                              50.000         50.000   +0.000
SRAM macros (Liberty)                             28.949         17.791  -11.158
Clock network (tree, gates, mux, delays)          10.243         10.442   +0.199
Sequential (flip-flops, latches)                  17.155         15.530   -1.625
Combinational                                     20.850         19.353   -1.497
Total, sign-off figure                           127.198        113.115  -14.083
========================================  ==============  =============  =======

The SRAM ports of the low-power part take 100.18 M clock edges a second
at the coefficient banks' write ports and 104.75 M at their read ports,
against 149.76 M at every port of irsina_ntt-eco, which clocks every
port on every core_clk edge; the ports' selected duty is the same in
both (0.622 and 0.639 at the coefficient banks, 0.017 and 0.589 at the
twiddle banks).

What the table shows:

- The low-power part draws 14.08 mW less, 11.16 mW of it at the SRAMs'
  clock pins, 1.63 mW in the flip-flops behind the register gates and
  1.50 mW in the logic. Its clock network draws 0.20 mW more: 41 gates on
  core_clk against 5, and the macro gates' delay cells.
- Every path family keeps at least 0.486 ns at 13.333 ns. The mask,
  multiply and add-subtract families, which limit irsina_ntt-eco at 0.106
  to 0.139 ns, read 0.486 to 0.661 ns: the part takes the speed grade's
  units, whose share halves each have their own copy of the mask delay
  line's last stage. The half-cycle read, the converter, the port
  registers and the clock-gate enables read 0.35 to 2.31 ns less than in
  irsina_ntt-eco; the part has 36 clock gates more, whose enables join
  the last family. Why each of these families lost what it did was not
  traced.
- The clock span is 0.157 ns with the latest sink at 3.331 ns, against
  the ECO revision's 0.2465 ns from its useful skew; the gated SRAM pins
  arrive by 3.313 ns, within their 3.45 ns estimate.

4 Worst paths after routing
---------------------------

The five worst setup paths of func mode at ss_100C_1v60 of each revision
are the tables at the end of section 3, from this run's sign-off reports.
In the low-power part they run from the share halves' mask copies to
the butterflies' output registers and through the multiply's partial
products, from 0.488 ns; in irsina_ntt-eco from the shared last stage of
the mask delay line, from 0.107 ns.

The comparison of release 1.4's record (``runs/run25_release.rst``,
section 3) was written again from this run's reports of the tile's base
and ECO revisions and the speed grade, with its worst-path tables, which
had been cut off there.

5 Layout
--------

``runs/layout_lp.png`` is redrawn from this run's routed DEF of the
low-power part, which is run 27's byte for byte.

6 Not done here
---------------

No clean ``make signoff`` of all seven revisions exited with 0: release
1.5 stays open until one does, with the disk holding at least the run's
build folder, about 40 GB, free before it starts.
