.. ---------------------------------------------------------------
.. run20_spares_metal.rst : spare cells and the first metal change
.. ---------------------------------------------------------------

Run 20: spare cells and the metal-only change
=============================================

Run 20 is the set of builds that took the tile's spare cells and the
*twiddles loaded* flag from the first script to a passing sign-off, before
release 1.3 (run 21). Every build rebuilt the tile from its placed
database in ``build/layout`` with 8 threads a layout session; the sign-off
runs were ``signoff run`` on each configuration with its own output folder,
without ``--record``. The derivative was rebuilt once from its netlist to
compare its databases with release 1.2's.

1 Rounds
--------

The rounds below are in order. Each names what was seen, its cause and
the fix that went into the next build.

======  =====================================  ===========================================  ==========================================
Round   Build                                  Seen                                         Cause and fix
======  =====================================  ===========================================  ==========================================
1       Spares by density per 250 um region,   91 groups, 1,274 cells (3.9%)                Sparse periphery cells (port buffers)
        then a group at each cell out of                                                    each drew a group of their own; reach
        reach                                                                               was made the first step, on a grid of
                                                                                            candidate points
2       Reach first, then splits of the        57 groups, 798 cells (2.4%), farthest        Base SIGNOFF PASS but for the record
        busiest groups                         cell 221.7 um; base 0.492 ns, ECO            check (excepted endpoints 2,168 against
                                               0.10179 ns at sign-off                       2,164), which the release records anew
3       Metal change on round 2                Electrical check of irsina_ntt-metal: 31     The nearest group to the ring node lay
                                               pins over 0.75 ns, worst 1.151 ns at the     245 um away; its weak flops drove the
                                               spare AND2 inputs, 0.91 ns on                branches. Control registers were given a
                                               stage_position[1]                            group within 100 um (5 more groups)
4       Round 3's spares, ECO again            ECO round 1 at 0.0998 ns and round 2 at      The ECO kept round 1: the records' three
                                               0.1003 ns in the flow; the metal stage       decimals made both read 0.100. The best
                                               stopped at 0.0998 ns under its floor         round now meets the margin first
5       Round 4 with the best-round fix        ECO round 2 taken (0.1003 ns flow,           Base SIGNOFF PASS (record included);
                                               0.10186 ns sign-off); metal setup            ECO only the record check, as expected;
                                               0.0998 ns, within 2 ps of the ECO            see section 2
======  =====================================  ===========================================  ==========================================

The metal stage's floor was also changed in round 4: it first held the
flow's own setup figure to 0.100 ns, which the flow's extraction reads
about 2 ps below the sign-off's (0.0998 against 0.1018 ns on the same
database). It now stops if a mode loses more than 2 ps against the ECO
revision, or if the first mode falls below the margin where the ECO
revision held it; the sign-off judges the margin.

2 Results of round 5
--------------------

The sign-off runs of round 5 are given below. The record check of the
tile compares with release 1.1's rows, which release 1.3 replaces.

=================  ===================================================  ==================================================
Revision           Verdict                                              Figures
=================  ===================================================  ==================================================
irsina_ntt         SIGNOFF PASS, 31 passed                              setup 0.497 ns, hold 0.103 ns, 123.9 mW
irsina_ntt-eco     FAIL on the record check alone (disturbance 0.036%   setup 0.102 ns, hold 0.144 ns, 127.2 mW
                   against 0.246% recorded)
=================  ===================================================  ==================================================

The derivative, rebuilt from its netlist with the new scripts
(``SPARE_CELLS = 0``), gave routed databases with the same DEF checksums
as release 1.2's for both revisions.
