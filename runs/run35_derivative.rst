.. ---------------------------------------------------------------
.. run35_derivative.rst : the derivative signed off on the mended RTL
.. ---------------------------------------------------------------

Run 35: the derivative on the mended RTL
========================================

The derivative's level was signed off in the project's build folder with
``make DESIGN_NAME=irsina_ntt_b2 signoff-level SIGNOFF_RECORD=--record
SIGNOFF_THREADS=6 SIGNOFF_REVISION_JOBS=1`` on the inputs of commit
715bec9: the mended RTL, the routing stage's antenna check, the ECO's
raised span floor and the derivative's own scan pin view. The routed base
was the one built before, whose stages' inputs matched by content; the
ECO stage ran again with the new ECO script and repeated run 33's round
cell for cell. This is not a release run.

1 Verdicts
----------

==================  ==========  =====================================================
Revision            Verdict     Checks
==================  ==========  =====================================================
irsina_ntt_b2       PASS        30 passed; figures recorded
irsina_ntt_b2-eco   PASS        31 passed; figures recorded
==================  ==========  =====================================================

===============================  ===============  ========================================
Figure (sign-off)                irsina_ntt_b2    irsina_ntt_b2-eco
===============================  ===============  ========================================
Period                           13.889 ns        13.333 ns
Setup, func, ss_100C_1v60        0.526 ns         0.129 ns
Hold, ff_n40C_1v95, all modes    0.118 ns         0.163 ns
Shift and capture setup          18.589 ns        18.589 ns
core_clk span (sign-off skew)    0.167 ns         0.230 ns
Power, workload, tt              111.50 mW        114.02 mW
Static IR drop                   0.34%            0.35%
ECO disturbance                  -                0.099% (11 added, 12 resized, 3 moved)
Synthesized cells                17,276           17,276
===============================  ===============  ========================================

The antenna check that failed in run 32 passes on both revisions, with
the diode that the routing stage placed. The ECO round gave share 1's
second_output[10] and first_output[10] of butterfly 1 a clkbuf_1 each in
front of their clock pins, the second after six north-band leaf buffers
were sized down to raise the span's floor by 9.6 ps (run 33 gives the
steps); the same round's data-path and hold repair resized and added
the other cells. The flow read
0.129 ns and 0.146 ns (func hold), the sign-off 0.129 ns and 0.163 ns.

The flow's slack against the sign-off's (``build/b2/correlation.txt``):
setup 0 ps on both revisions; hold 61 ps (base) and 52 ps (ECO) under
the sign-off's, the flow being the pessimistic side, as listed for the
tile.

Excerpts: ``excerpts/signoff_b2_run35.txt`` and
``excerpts/signoff_b2_eco_run35.txt``. The picture ``layout_b2.png`` is
drawn from this build (``make DESIGN_NAME=irsina_ntt_b2
layout_pictures``).

2 Own checks and hand-off
-------------------------

The level's make exited with 0: the flow-to-sign-off correlation, every
own check with its bad inputs (46 lines of the log read 'failed as expected'), the
hand-off folders ``build/b2/handoff/irsina_ntt_b2`` and
``irsina_ntt_b2-eco`` with their Liberty and written-constraints checks,
and the hand-off cases. Figures read from the checks' outputs:

- floorplan: 45.00% utilization, macro rows at 224.30 and 1128.20 um,
  channels 70.50 um;
- clock tree, func, ss_100C_1v60: core_clk span 0.1673 ns on the base and
  0.2307 ns on the ECO revision (bound 0.250 ns), largest insertion
  3.3315 ns and 3.4054 ns (estimate 3.600 ns);
- clock-path transition on the ECO revision: worst 0.228 ns at
  ss_100C_1v60 (limit 0.250 ns), no pin over, in all three modes.
