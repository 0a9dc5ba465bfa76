.. ---------------------------------------------------------------
.. run28_release_attempt.rst : first release run of release 1.5, stopped
.. ---------------------------------------------------------------

Run 28: first release run of release 1.5, stopped
=================================================

Run 28 was one ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone
of commit a9a45bd, with ``build/`` a link to an empty folder under
``/var/cache`` and an empty HOME. It ran three levels side by side
(``SIGNOFF_LEVEL_JOBS = 3``), each level signing off two revisions at a
time with 4 threads each; a CI run of the same commit ran beside it at
the lowest priority. It was stopped after 65 minutes, with the
low-power part not yet started, because it could no longer pass.

1 What happened
---------------

The machine's 47 GB ran out while five sign-off runs and the CI run were
going. The kernel killed two Python sessions of 6.0 and 6.8 GB, one of
them irsina_ntt-eco's sign-off run, and three router sessions of the
sign-off's routing check, of 7.7 to 8.6 GB each. The routing check of
three sign-offs then ended in an error, not a verdict. The stop then
ended the tile's own checks midway, among them a latency case whose
bench build it cut off.

=================  ======================================================
Revision           Verdict
=================  ======================================================
irsina_ntt         SIGNOFF FAIL: routing (the router exited with -9),
                   30 checks passed
irsina_ntt_b2      SIGNOFF PASS, 31 checks passed
irsina_ntt_b2-eco  SIGNOFF FAIL: routing (the router exited with -9),
                   31 checks passed
irsina_ntt_f80     SIGNOFF FAIL: routing (the router exited with -9),
                   30 checks passed, its record check included
irsina_ntt-eco     no verdict: the kernel killed its sign-off run
                   (exit 137)
irsina_ntt-metal   no verdict: stopped in its sign-off run
irsina_ntt_lp      not started
=================  ======================================================

No check failed on the design itself. A sign-off's routing check holds
two router sessions of about 8 GB each.

2 What it showed
----------------

The layouts had been built before the memory ran out. The routed DEFs of
the tile's base, its ECO revision, the derivative's base and the speed
grade came out byte for byte equal to those in the project's build
folder, which are the layouts of the released runs: the route script's
new rule for the low-power part's clock nets leaves the other levels'
routing unchanged.

The CI run of the same commit passed (``ci: all checks passed``, 2,336 s
beside the release run).

3 What changed
--------------

``make signoff`` now runs two levels side by side, each signing off one
revision at a time with 6 threads (``SIGNOFF_LEVEL_JOBS = 2``,
``SIGNOFF_LEVEL_REVISION_JOBS = 1``, ``SIGNOFF_LEVEL_THREADS = 6``), the
tile's level first and the others in the second slot (commit 187d4cd), so
that at most two sign-off runs share the machine, as in release 1.4's run
25, whose tile level signed off two revisions side by side. The release
run is made again with no other run beside it (run 29).
