.. ---------------------------------------------------------------
.. run13_release_attempt.rst : first release run of release 1.1
.. ---------------------------------------------------------------

Run 13: release 1.1, first attempt
==================================

Run 13 was the first release run of release 1.1, on commit abb7f7a: a
fresh clone, build/ a link to an empty folder under /var/cache, and one
command::

    make signoff SIGNOFF_RECORD=--record

It took 44 min 37 s of wall time (started 10:33 UTC) and exited with 2.

Both sign-off runs passed: SIGNOFF PASS on the base with 30 checks and on
the ECO revision with 31. The correlation step, the hand-off folders with
their checks, and every own check but two passed. The two that failed
were bad-input cases that failed for another reason than the one they
exist to show, which the checks count as a failure:

==========================  ===================================================
Case                        Why it failed
==========================  ===================================================
eco_frozen_root             The case resizes the cell on core_clk's net to
                            spoil the frozen clock root. Release 1.1's root
                            cells are dont_touch, like the whole clock
                            network, and the first of them is a clkinv_2,
                            which the case tried to swap for a clkbuf_8: the
                            database refused the swap (ODB-0368) before the
                            frozen-base comparison ran.
clock_slew_tight_limit      The case tightens the clock-path limit to 0.01 ns
                            with a sed script anchored at the start of the
                            line. Since commit f48e303 the limit stands
                            indented inside the guard that keeps it from
                            placement, so the script changed nothing and the
                            case's own test of its input stopped it.
==========================  ===================================================

Commit d2f6609 mends both cases. The root case clears the cell's
dont_touch and swaps it for another drive strength of its own function
(clkinv_2 to clkinv_16); the limit case matches the indented line. Both
were run on run 13's build and failed as expected: the root case with
"spoiled root: base only: root core_clk clock_mux_entry
sky130_fd_sc_hd__clkinv_2", the limit case with 9,094 clock network pins
over 0.010 ns. Neither change touches the design, the flow or the
constraints, so run 14 repeats the release run on d2f6609 and its layouts
should equal run 13's.

Run 13's figures are those of run 14 (run14_release.rst), which
compares them.
