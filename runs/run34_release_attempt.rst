.. ---------------------------------------------------------------
.. run34_release_attempt.rst : release run of commit 3934e12, stopped
.. ---------------------------------------------------------------

Run 34: release run of commit 3934e12
=====================================

Run 34 is one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone
of commit 3934e12, with ``build/`` a link to an empty folder under
``/var/cache``, an empty HOME and 77 GB free, recording every level. It
ran two levels side by side, each signing off one revision at a time with
6 threads, from 15:31 to 18:41 UTC, when it was stopped. It did not exit
with 0, so **release 1.5 is not closed by it**.

1 Verdicts
----------

==================  ==========  =====================================================
Revision            Verdict     Checks
==================  ==========  =====================================================
irsina_ntt          PASS        30 passed
irsina_ntt-eco      PASS        31 passed
irsina_ntt-metal    PASS        31 passed
irsina_ntt_b2       FAIL        29 passed; rebuilt: the routed pin view differs from
                                ``views/irsina_ntt_b2.pins`` (the 32 scan ports)
irsina_ntt_b2-eco   stopped     rebuilt failed as above; the run was stopped here
irsina_ntt_f80      PASS        30 passed
irsina_ntt_lp       PASS        30 passed
==================  ==========  =====================================================

The level runs: the low-power part's and the speed grade's exited with 0
(sign-off, correlation, every own check with its bad inputs, hand-off and
hand-off cases). The tile's own checks all passed, and its level exited
with 2 on the hand-off's written-constraints check (below). The
derivative's level was stopped during its ECO revision's sign-off.

The recorded figures of the tile's three revisions, the speed grade and
the low-power part came out equal to their rows in ``runs/signoff.csv``
(runs 32 and 31), so the sign-off rewrote those rows unchanged:

===============================  ==========  ==========  ==========  ==========  ==========
Figure (sign-off)                irsina_ntt  -eco        -metal      _f80        _lp
===============================  ==========  ==========  ==========  ==========  ==========
Period (ns)                      13.889      13.333      13.333      12.500      13.333
Setup, func, ss_100C_1v60 (ns)   0.604       0.110       0.110       0.829       0.403
Hold, ff_n40C_1v95 (ns)          0.050       0.168       0.167       0.127       0.061
Power, workload, tt (mW)         123.63      126.87      126.89      132.94      114.20
ECO disturbance                  -           0.034%      -           -           -
===============================  ==========  ==========  ==========  ==========  ==========

Excerpts: ``excerpts/signoff_base_run34.txt``, ``signoff_eco_run34.txt``,
``signoff_metal_run34.txt``, ``signoff_f80_run34.txt`` and
``signoff_lp_run34.txt``. The pictures ``layout.png``, ``clock_tree.png``,
``spares_metal.png``, ``layout_f80.png`` and ``layout_lp.png`` are drawn
from this run's build folder (``make layout_pictures`` for each level and
``scripts/spare_picture.py`` on the metal revision, 64 groups and 15 used
spares).

2 The derivative's scan ports
-----------------------------

``make signoff`` runs each level in a make of its own. The Makefile set
the scan ports' pin view with ``?=`` and exported it, so the derivative's
make took the tile's view from its caller, placed its 32 scan ports at the
tile's places and failed the pin view check. In the project's build
folder the derivative had been built with its level named on the command
line and had its own view. Commit 0d06316 takes no exported value. The
derivative was then signed off in the project's build folder (run 35).

3 The tile's written constraints
--------------------------------

The hand-off check times each mode in a plain timer twice, with the
project's constraints and with the written ones, and requires the worst
slacks to agree within 1 ps. For the base and the ECO revision, hold at
the slow and typical corners and shift setup at the slow corner differed
by 1.05 to 1.29 ps: the port budgets take the register nearest the mean
clock arrival as their reference, and the writer, reading the routed
database in the layout tool, picked another register than the plain timer
on the hand-off netlist and parasitics. Commit 715bec9 writes the
constraints in the plain timer on the hand-off netlist and parasitics,
with the check's corners in its order. ``make handoff`` and ``make
handoff-cases`` in this run's build folder then exited with 0: 27 slack
comparisons within 1 ps and the constraints as read alike, with the two
slacks equal in every listed digit for irsina_ntt func.

4 Not done
----------

A new release run of the mended commits was not started: run 34's levels
took 3 h 10 min until the derivative's level was stopped, and a whole run
would not have finished within this session.
