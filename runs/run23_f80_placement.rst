.. ---------------------------------------------------------------
.. run23_f80_placement.rst : first placement of the 80 MHz speed grade
.. ---------------------------------------------------------------

Run 23: first placement of irsina_ntt_f80
=========================================

Run 23 synthesized the released RTL of the tile at 12.5 ns as the speed
grade ``irsina_ntt_f80`` and placed it on the tile's floorplan, with scan
flops stitched and the five clock gates in. It ran on commit 789a96e with
the level's settings, constraints and table scripts not yet committed
(the files listed in section 5). The commands were::

    make synth DESIGN_NAME=irsina_ntt_f80
    make place DESIGN_NAME=irsina_ntt_f80 PNR_THREADS=4
    make check-floorplan DESIGN_NAME=irsina_ntt_f80
    make path-families path-families-cases DESIGN_NAME=irsina_ntt_f80 PNR_THREADS=4

Synthesis took 5 s and the floorplan, placement and timing report 7 s.
No clock tree, routing or sign-off was run.

1 Level and constraints
-----------------------

The speed grade builds in ``build/f80`` from ``flow/settings_f80.mk``,
with the tile's module, file list, core outline (2734.24 x 1822.40 um),
pin order and spare cells. The settings export ``CORE_PERIOD`` (12.5 ns)
and ``CORE_SETUP_UNCERTAINTY`` (0.375 ns), which the functional and flow
constraints read, and the level's sign-off configuration sets both in its
func mode. Without them the constraints give 13.889 and 0.417 ns as
before.

The tile was checked against commit 789a96e in three ways:

- ``make -n`` of 16 of the tile's targets (synthesis, placement, final,
  ECO, metal, hand-off, own checks, CI and sign-off among them) and three
  of the derivative's prints the same commands from an empty build folder.
  Only the Makefile's line numbers in make's own error lines differ, where
  a dry run stops at a stage that needs a built file.
- The functional and flow constraints, read on the tile's netlist and
  written back by the timer, are the same line for line.
- The tile synthesized again with the new constraint files equals release
  1.1's netlist (``make synth tile-netlist``, digest beee12e34c31e427).

2 Synthesis and area
--------------------

Synthesis at 12.5 ns gave 25,268 cells, among them 7,547 registers,
10 macros and 5 clock gates, against 24,901 for the tile synthesized at
13.889 ns in the same way. With every flop counted as its scan twin, the
netlist holds 336,906 um2 of cells, 45.03% of the core with the macros,
where the tile holds 45.04%. The floorplan
check passes at 45% plus its 1% tolerance, so the ceiling is
0.46 x 4,982,879 - 1,907,126 = 384,999 um2 and 48,093 um2 are left for
the speed grade's fixes. Placement added 7,987 cells (49,562 um2) of port
buffers and repair, for 387,676 um2 and 46.05% placed. ``make
check-floorplan`` passed (7,547 scan flops on 16 chains).

The area by unit is given below, in um2 with scan twins. The last group
holds the load and store engines, the load shares and the bank read and
write ports.

==========================  ======  =======
Unit                        Cells   Area
==========================  ======  =======
g_butterfly[*].u_butterfly  11,743  131,192
u_dom_converter             4,766   91,707
g_mask[*].u_mask_reduce     2,254   24,512
u_rand_buffer               1,239   21,170
u_mask_buffer               384     10,090
u_store_share0, share1      1,338   19,924
u_address_unit              626     7,333
u_controller                433     7,141
Write and read crossbars    1,237   10,837
Load, store and bank ports  1,093   12,446
SRAM wrappers and top       145     554
Netlist with scan           25,258  336,906
==========================  ======  =======

3 Placed timing by path family
------------------------------

The families were timed at ss_100C_1v60 in func mode at 12.5 ns with
0.375 ns setup uncertainty, on ideal clocks and placement parasitics, by
``scripts/path_families.tcl`` on ``2_place.odb``. Each family is a list
of routes in ``scripts/path_families.txt``, and the table gives the worst
path of each: its slack, the cells on it (buffers and inverters among
them), the Manhattan distance from its start pin to its end pin, and its
longest net, driver to load. The last row holds every path.

==========================================  ==========  ================  ============  ===========
Family                                      Slack (ns)  Levels (buffers)  Start to end  Longest net
                                                                          (um)          (um)
==========================================  ==========  ================  ============  ===========
Mask buffer to refresh and output register  0.167       18 (2)            75            10
Barrett and Shoup multiply stages           0.246       29 (6)            233           65
Add and subtract mod q                      0.959       23 (1)            278           248
Half-cycle SRAM read (read crossbar)        1.956       10 (7)            2130          952
Write crossbar to the SRAM write port       2.398       22 (8)            1471          474
Share converter (dom_*)                     5.538       15 (4)            1038          658
Port registers (load, store, rand)          2.430       12 (9)            113           109
Controller                                  6.299       12 (7)            802           527
Clock-gate enables                          7.232       15 (10)           1045          472
All paths                                   0.167       18 (2)            75            10
==========================================  ==========  ================  ============  ===========

Every family meets 12.5 ns at placement, and the worst is 0.167 ns. The
locked limits ask 0.100 ns of setup slack at sign-off, which the routed
base must hold without a timing ECO, so these figures do not close the
level.

Two families depend on the built clock tree and must be judged again
after it. The half-cycle read launches at the falling edge of the SRAMs'
clock pins and is captured at the rising edge of the flops, so the
difference of their insertion delays adds to or takes from its 6.25 ns.
Its worst path here ends in the store share's entry register, 2130 um
from the bank, and its worst path into a butterfly input register has
2.455 ns (section 4). The clock-gate enables are captured at the gate,
which the tree clocks earlier than the flops that launch the enable, so
their window shrinks by the difference of the two insertion delays.

4 The worst family
------------------

The worst path runs from the last stage of the mask buffer into the
refresh adder of butterfly 2's share-0 half. Its mask register stands
beside that half, and the path's time goes into the adder's carry ripple
of eleven full adders (about 0.75 ns each at the slow corner)::

    Startpoint: u_mask_buffer.g_stage[3].masks[48]$_DFF_P_
    Endpoint:   g_butterfly[2].u_butterfly.u_share0.first_output[3]$_DFF_P_
     0.781  u_mask_buffer.g_stage[3].masks[48]$_DFF_P_/Q (sdfxtp_1)
     1.446  g_butterfly[2].u_butterfly._4932_/X (and2_4)
     2.168  g_butterfly[2].u_butterfly._4933_/COUT (fa_2)
     ... fa_2 COUT x 9 ...
    10.082  g_butterfly[2].u_butterfly._4947_/SUM (fa_2)
    11.490  g_butterfly[2].u_butterfly.u_share0.first_output[3]$_DFF_P_/D
    12.125  clock core_clk rise, less 0.375 ns uncertainty
    11.658  data required time (setup 0.467 ns)
     0.167  slack (MET)

The same register feeds the share-1 half of the same butterfly over a net
of 308.5 um, and that half has 0.458 ns. These figures, and the read into
the butterfly input registers in section 3, come from a family list run
once outside the project's list, with ``FAMILY_LIST`` naming a file of
these lines::

    share0_half "Mask buffer to share 0 outputs" -from {cells u_mask_buffer.*} -to {pins *.u_share0.first_output*/D *.u_share0.second_output*/D}
    share1_half "Mask buffer to share 1 outputs" -from {cells u_mask_buffer.*} -to {pins *.u_share1.first_output*/D *.u_share1.second_output*/D}
    read_to_butterfly "Bank read to butterfly inputs" -from {cells *.u_macro} -to {pins *.u_share?.a_input*/D *.u_share?.b_input*/D *.twiddle_input*/D *.twiddle_constant_input*/D}

5 Files, failures and what was not checked
------------------------------------------

The run used these uncommitted files: ``Makefile`` (the level switch and
the new include), ``flow/settings_f80.mk``, ``designs/irsina_ntt_f80.json``,
``signoff/irsina_ntt_f80.toml``, the two constraint files,
``tools/tools.mk`` (the settings file as a synthesis input),
``flow/path_families.mk``, ``scripts/path_families.tcl``,
``scripts/path_families.txt``, ``scripts/path_families_table.py`` and the
two bad inputs ``tests/cases/path_family_no_match.txt`` and
``tests/cases/path_family_no_path.txt``. The generator was seen to fail
(exit 1) on both, the first with a pattern that matches no register::

    FAIL family refresh_output: -to pins *.u_share?.refreshed_output*/D matches nothing
    FAIL family refresh_output matches no path
    FAIL family ring_to_converter: route '-from {ports ring_in_valid} -to {pins u_dom_converter.*/D}' matches no path

The sign-off configuration passed the sign-off's validation of its keys,
and no sign-off check was run on it. Hold, the shift and capture modes,
the fast corner, the placed netlist's equivalence and the benches at
12.5 ns were not run. The clock tree, clock slew and hand-off targets
still clear ``CORE_PERIOD`` for their sessions and would time the speed
grade at 13.889 ns, and ``make signoff-level`` still builds and signs off
an ECO revision, whose configuration the level leaves empty. Both must be
mended before the level goes past placement.

Both were mended before run 24 (commit cb64074): those sessions now run at
each revision's own period, and the speed grade's only revision is its
base. Since then the speed grade's file list is ``rtl_f80/files.f``; this
run's figures need ``RTL_LIST=rtl/files.f`` to be made again.
