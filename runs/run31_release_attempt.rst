.. ---------------------------------------------------------------
.. run31_release_attempt.rst : release run of the mended RTL, stopped
.. ---------------------------------------------------------------

Run 31: release run of the mended RTL
=====================================

Run 31 is one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone
of commit e47aafd, with ``build/`` a link to an empty folder under
``/var/cache``, an empty HOME and 94 GB free, recording every level. It
ran two levels side by side, each signing off one revision at a time with
6 threads. It did not exit with 0, so **release 1.5 is not closed by it**.

1 Verdicts
----------

==================  ==========  =====================================================
Revision            Verdict     Checks
==================  ==========  =====================================================
irsina_ntt          FAIL        29 passed; rebuilt: the routed pin view differs from
                                ``views/irsina_ntt.pins`` (the 32 scan ports)
irsina_ntt-eco      stopped     rebuilt failed as above; frozen: error, "frozen.start
                                is the final layout itself", since the ECO stage's
                                round met the margin on its input and changed nothing
irsina_ntt-metal    not run     the tile's part was stopped
irsina_ntt_b2       not run     stopped at its start: its built pin view differs from
                                ``views/irsina_ntt_b2.pins`` in the same way
irsina_ntt_b2-eco   not run     as above
irsina_ntt_f80      PASS        30 passed; its figures recorded
irsina_ntt_lp       PASS        30 passed; its figures recorded
==================  ==========  =====================================================

The tile and the derivative placed each scan port at the x of its chain's
end flop. The mended RTL moved the placement, so the chains ended
elsewhere, and the 32 scan ports of each level moved along the south edge
(66 lines of the pin view differ); every other pin stayed. The speed
grade and the low-power part already took their scan ports from the
tile's committed view. Commit fc02ca9 makes every level do so, which
changes the tile's and the derivative's placement once more; they were
laid out and signed off again in run 32.

With the scan ports where the placement put them, the tile's base held
0.120 ns at 75 MHz in the flow's extraction, so its ECO round changed
nothing and the ECO revision's database was the base's, which the
sign-off's frozen check refuses as an ECO. Run 32's base, with the
committed scan ports, needed the ECO (0.047 ns before it).

2 The speed grade and the low-power part
----------------------------------------

Both levels' routed DEFs equal their development builds of run 30 byte for
byte (the low-power part's build 11). Their own checks, with every bad
input, and their hand-off folders passed within the run.

===============================  =================  =================
Figure (sign-off)                irsina_ntt_f80     irsina_ntt_lp
===============================  =================  =================
Period                           12.500 ns          13.333 ns
Setup, func, ss_100C_1v60        0.829 ns           0.403 ns
Hold, ff_n40C_1v95               0.127 ns           0.061 ns
Hold, func                       0.158 ns           0.154 ns
Shift and capture setup          19.539 ns          18.436 ns
Power, workload, tt              132.94 mW          114.20 mW
Clock network power              11.01 mW           11.30 mW
Synthesized cells                25,377             24,257
Cell area                        423,778 um2        424,971 um2
Static IR drop                   0.40%              0.33%
Clock skew (sign-off)            0.143 ns           0.208 ns
===============================  =================  =================

The speed grade's setup fell from 0.922 ns (run 25) to 0.829 ns and the
low-power part's from 0.488 ns (run 29) to 0.403 ns; both hold the
0.100 ns goal. The low-power part's power rose from 113.12 mW to
114.20 mW, 0.80 mW under its 115 mW goal, with share 1's load capture no
longer gated and the outer bands' repeaters (run 30). Check lines are in
``runs/excerpts/signoff_f80_run31.txt`` and
``runs/excerpts/signoff_lp_run31.txt``.

3 What was stopped
------------------

The tile's level was stopped by hand once its base had failed the pin
view check and its ECO revision the frozen check, and the derivative's
level at its start, since its pin view would fail the same way. The make
run then ended with a non-zero status. Nothing of the tile or the
derivative from this run is used elsewhere.
