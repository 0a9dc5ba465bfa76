.. ---------------------------------------------------------------
.. run16_release_attempt.rst : release run of run 15's structure
.. ---------------------------------------------------------------

Run 16: release run of the SRAM spine, failed
=============================================

Run 16 was the release run of run 15's structure (build 10), on commit
9ece273: a fresh clone, build/ a link to an empty folder under
/var/cache, and ``make signoff SIGNOFF_RECORD=--record``, started at
13:17 UTC.

Both sign-off runs failed one check, electrical, with 25 of its 28 items
passed: in func, shift and capture at ss_100C_1v60, two pins of one data
net were over the 0.75 ns transition limit, load_slew9205/A at 0.7568 ns
and hold14017/X at 0.7566 ns. The net is driven by a hold buffer that the
routing stage's last hold repair had put in after its last slew repair.
The flow's own routed report (build/layout/final.slow.log, max slew) had
listed the same two pins. Every other check passed on both revisions, and
the sign-off's figures were: setup slack 0.491 ns (base) and 0.103 ns
(ECO), hold 0.154 and 0.121 ns, clock skew 0.100 and 0.276 ns, power
123.9 and 127.2 mW. The run was stopped during its own checks, once the
sign-off verdicts were in.

Commit 839ebae repairs slews once more after that hold repair. On a
development build from run 14's placed database the two pins were no
longer over the limit in the flow's report, and no pin outside the SRAMs'
own 0.04 ns view limit (which the sign-off replaces by the constraints'
limit for the listed macro pins) was over it, on either revision; the
clock figures were as in run 15, build 10 (spread 0.101 ns, largest
insertion 3.250 ns, worst clock-path transition 0.240 ns). Run 17 repeats
the release run on 839ebae.
