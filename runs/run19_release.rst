.. ---------------------------------------------------------------
.. run19_release.rst : release 1.2, the tile and its derivative
.. ---------------------------------------------------------------

Run 19: release 1.2
===================

Run 19 is the release run of release 1.2: one ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone of commit fef2610, with
``build/`` a link to an empty folder under ``/var/cache``, 8 threads a
layout session. It built both levels from the RTL to GDS, one after the
other, signed off the four revisions, ran every own check with its bad
inputs at both sizes, built the four hand-off folders and exited with 0
after 4,766 s (79 minutes), with a peak of 9.9 GB in one process.

1 Verdicts
----------

All four revisions gave SIGNOFF PASS, each timed in func, shift and
capture mode.

=================  ==========  ===========================================
Revision           Verdict     Checks
=================  ==========  ===========================================
irsina_ntt         PASS        31 passed, record against run 17 included
irsina_ntt-eco     PASS        32 passed, record against run 17 included
irsina_ntt_b2      PASS        30 passed; its figures recorded
irsina_ntt_b2-eco  PASS        31 passed; its figures recorded
=================  ==========  ===========================================

The tile's two revisions were signed off without ``--record`` and met the
record check against the figures of run 17 in ``runs/signoff.csv``. Their
figures are run 17's to the last digit (setup 0.491166 and 0.104787 ns,
hold 0.141115 and 0.121472 ns, cell area 420,067.9 and 420,279.3 um2), and
their clock tree, clock slew and hand-off check tables equal those of run
17, so the committed tables stand for both runs. The derivative's figures
were recorded by the run and equal those of run 18's last build, whose
routed databases had the same DEF checksums.

The own checks of ``make signoff`` passed at both sizes, each bad input
failing as expected: the bench and its bank write check with the planted
double write, the floorplan and scan targets, share separation, latency,
memory-control resets, four-state reset, scan shift, probing, the ECO's
frozen base, clock tree and clock slew. The excerpts are in
``runs/excerpts/*_run19.txt``.

2 The tile against the derivative
---------------------------------

The table compares the two levels, each revision as signed off in run 19.
Slacks are at ss_100C_1v60 (setup, func) and ff_n40C_1v95 (hold, worst
mode). The clock figures are core_clk's in func at ss_100C_1v60 from
``make clock-tree``, and the power is at tt_025C_1v80 over each level's
workload.

===============================  ==============  ==============  ==============  ==============
Figure                           irsina_ntt      irsina_ntt-eco  irsina_ntt_b2   irsina_ntt_b2-eco
===============================  ==============  ==============  ==============  ==============
Period (ns)                      13.889          13.333          13.889          13.333
Cells, synthesized               24,891          24,891          17,301          17,301
Cell area (um2)                  420,068         420,279         311,917         312,508
Die area (um2)                   5,031,180       5,031,180       4,838,203       4,838,203
Setup slack (ns)                 0.491           0.105           1.246           0.690
Hold slack (ns)                  0.141           0.121           0.050           0.153
Clock span (ns)                  0.101           0.398           0.172           0.172
Largest insertion delay (ns)     3.250           3.547           3.262           3.262
Clock power (mW)                 9.9             10.3            7.5             7.9
Total power (mW)                 123.9           127.2           111.3           113.8
Transform, start to start        283             283             507             507
ECO rounds                       -               2               -               1
ECO disturbance                  -               0.25%           -               0.82%
===============================  ==============  ==============  ==============  ==============

The derivative has 30% fewer cells and 26% less cell area, and its die
is 4% smaller, since the ten macros take most of it. Its setup slack at
72 MHz is 1.246 ns, on a path from the address unit's mask half select
through a mask generator; the mask buffer to butterfly paths that bind
the tile have more slack than that here. It meets
75 MHz before its ECO (0.686 ns in the flow), and its one ECO round added
148 hold buffers and resized 61 cells to take hold in shift and capture
mode from 0.050 to 0.153 ns. Its power is 10% below the tile's, most of
it in the SRAM figure, which holds the 5 mW a macro that the
specification assumes. The transform takes 507 cycles against the bound
of 600.

3 Mutants
---------

One mutant survives at each size, and it is the same change: survivor 100
of the tile and survivor 101 of the derivative, 'load_ready &&
twiddle_mode' stuck at 1 in the load engine's twiddle write data (design
review, row M1). Both levels pass the sign-off's mutant bars, the
derivative's with 100% of all mutants and 95% of control mutants caught.

4 Not covered
-------------

The bank write check runs in the project's bench runs only, since the
sign-off's bench may not be bound inside the design. The sign-off's
gate-level and mutant runs use the bench without it. The pictures
``runs/layout_b2.png`` and ``runs/clock_tree_b2.png`` were drawn by
``make DESIGN_NAME=irsina_ntt_b2 layout_pictures`` on the development
build of the same commit's layout, whose final and ECO DEF files have the
same checksums as run 19's; the release run draws no picture.
