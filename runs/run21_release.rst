.. ---------------------------------------------------------------
.. run21_release.rst : release 1.3, spare cells and the metal change
.. ---------------------------------------------------------------

Run 21: release 1.3
===================

Run 21 is the release run of release 1.3: one ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone of commit 60152b0, with
``build/`` a link to an empty folder under ``/var/cache``, 8 threads a
layout session. It built the tile from the RTL to GDS with its spare
cells, the timing ECO and the metal-only change, then the derivative,
signed off the five revisions, ran every own check with its bad inputs at
both sizes and built the hand-off folders, and exited with status 2
after 9,487 s (2 h 38 min), with a peak of 9.9 GB in one process. The one failure was the metal
revision's hand-off constraints check (section 4), so the run does not
close release 1.3.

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

The tile's three revisions were recorded by the run, since the spare
cells change their figures; the derivative's two were signed off without
``--record`` and met the record check against run 19's figures. The
sign-off's frozen check of irsina_ntt-metal against the ECO revision's
DEF passed with no cell added, removed, resized or moved, and 39 nets
routed again: the 38 that the change touched and one neighbour
(``u_controller._084_``).

The own checks passed at both sizes, each bad input failing as expected
(``runs/excerpts/own_checks_run21.txt``). New in this release are the
spare cells' cases, the scan target on the routed netlists, the metal
revision's checks (the GDS below mcon, the patched bench and its planted
faults, the unpatched ECO netlist's equivalence failure with the flag's
four points, shares, scan shift, four-state reset, latency, macro
resets), the bench's stand-in tile with 18 planted faults at each size,
the random-start runs (360 runs, 20 seeds, both sizes) and the
derivative's bank enable count.

2 Release 1.2's tile against release 1.3
----------------------------------------

The table compares the tile of release 1.2 (run 19, the same figures as
run 17) with the three revisions of release 1.3. Slacks are the sign-off's
at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), by mode. The clock
figures are core_clk's in func at ss_100C_1v60 from ``make clock-tree``,
and the power is at tt_025C_1v80 over the sustained workload.

================================  ==========  ==========  ==========  ==========  ==========
Figure                            1.2 base    1.2 ECO     1.3 base    1.3 ECO     1.3 metal
================================  ==========  ==========  ==========  ==========  ==========
Cells, synthesized                24,891      24,891      24,891      24,891      24,845
Cells placed, with spares         -           -           37,322      37,334      37,334
Cells placed, without spares      not kept    not kept    36,454      36,466      36,466
Cell area (um2)                   420,068     420,279     428,307     428,367     428,367
Setup, func (ns)                  0.491       0.105       0.497       0.102       0.101
Setup, shift and capture (ns)     19.135      19.135      19.399      19.399      19.399
Hold, func (ns)                   0.141       0.121       0.103       0.146       0.146
Hold, shift and capture (ns)      0.141       0.121       0.103       0.144       0.144
Clock span (ns)                   0.101       0.398       0.116       0.260       0.260
Largest insertion delay (ns)      3.250       3.547       3.280       3.425       3.425
Clock power (mW)                  9.9         10.3        9.8         10.25       10.25
Total power (mW)                  123.9       127.2       123.9       127.2       127.2
ECO rounds                        -           2           -           2           -
ECO disturbance                   -           0.25%       -           0.036%      0 cells
Spares used / left                -           -           0 / 806     0 / 806     15 / 791
Layers differing from the ECO     -           -           -           -           mcon, met1 to met4, via to via3
================================  ==========  ==========  ==========  ==========  ==========

With the spare cells the base's setup is 0.497 ns (0.491 ns before) and
its hold 0.103 ns (0.141 ns before). The worst hold path is now a load
port input, load_data[82] into u_load_share0.data[46], whose input delay
the constraints fix; the next is 0.189 ns, inside the converter. The tree
and its routed balance were rebuilt around the 868 spare cells, which
took free sites beside the logic. The ECO
needed two rounds again; it now adds 12 buffers and resizes one cell
(0.036%), where release 1.2's added 16, resized 63 and moved 11. Its
margin is 1.9 ps at sign-off, against 5 ps in release 1.2; the round that
met it in the flow (0.1003 ns) was taken once the best-round rule put the
margin first (run 20). The metal change costs 0.5 ps of setup and no hold,
and adds 0.01 mW.

Spare counts exclude the 62 tie cells: each group has 13 spare gates and
flops, 806 in all, of which the metal change used 15 (table in
``doc/integration.rst``, section 11).

3 Mutants
---------

The same mutant survives at every revision: 'load_ready && twiddle_mode'
stuck at 1 in the load engine's twiddle write data (design review, row
M1), survivor 100 of the tile and of irsina_ntt-metal and 101 of
the derivative. The sign-off's mutants for irsina_ntt-metal did not land
in the new logic; the patched bench's eleven hand-planted mutants are in
the README's open items.

4 The failed step
-----------------

The hand-off of the tile built the base's and the ECO revision's folders
and then stopped on the metal revision's:

::

    handoff: build/handoff/checks/sdc/irsina_ntt-metal.func.project.log
    Error: 1398 irsina_ntt-metal is not a verilog module.
    handoff: failed, see build/handoff/checks/sdc/irsina_ntt-metal.func.project.log

The constraints and Liberty checks linked the revision's name, less a
suffix ``-eco``, as the top module. Commit 82de6c6 takes the suffix
``-metal`` off as well, and keys the hand-off README's description by the
level. On that commit ``make handoff handoff-cases`` in the run's own
checkout, from its routed databases, wrote the three folders (17 files
and a manifest each); the Liberty views lie within 20 ps of flat timing at
180 figures (worst 7.9 ps) and the written constraints give the project's
slack within 1 ps at 27 comparisons, and both checks fail on their bad
inputs. The derivative's level ran on after the failure and is reported
above. The clean run that exits with 0 on the fixed commit is open.

5 Not covered
-------------

The core_clk span of irsina_ntt-eco and irsina_ntt-metal is 0.260 ns,
over the 0.25 ns bound (``signoff/pending``, own rows). The bank write
and bank enable checks run in the project's bench runs only. The pictures
``runs/layout.png``, ``runs/spares_metal.png`` and ``runs/clock_tree.png``
were drawn from this run's build.
