.. ---------------------------------------------------------------
.. run32_tile_derivative.rst : tile and derivative signed off again
.. ---------------------------------------------------------------

Run 32: the tile and the derivative with their committed scan ports
===================================================================

After run 31, commit fc02ca9 places every level's scan ports from its
committed pin view. The tile's and the derivative's levels were laid out
again and signed off in the project's build folder with ``make
signoff-level SIGNOFF_RECORD=--record`` (6 threads, one revision at a
time), on the inputs of commit 0c77f93; both routed pin views equal the
committed ones. This is not a release run.

1 Verdicts
----------

==================  ==========  =====================================================
Revision            Verdict     Checks
==================  ==========  =====================================================
irsina_ntt          PASS        30 passed; figures recorded
irsina_ntt-eco      PASS        31 passed; figures recorded
irsina_ntt-metal    PASS        31 passed; figures recorded
irsina_ntt_b2       FAIL        29 passed; antenna: net717 on met4 into
                                u_twiddle_a.u_macro/din0[24], side-area ratio
                                1459.20 against 400
irsina_ntt_b2-eco   FAIL        29 passed; antenna as above; slack: setup
                                -0.000252 ns at ss_100C_1v60, from
                                u_mask_buffer.g_stage[3].masks[24] to
                                g_butterfly[1]'s share 1 first_output[10]
==================  ==========  =====================================================

===============================  ============  ============  ============
Figure (sign-off)                irsina_ntt    -eco          -metal
===============================  ============  ============  ============
Period                           13.889 ns     13.333 ns     13.333 ns
Setup, func, ss_100C_1v60        0.604 ns      0.110 ns      0.110 ns
Hold, func, ff_n40C_1v95         0.050 ns      0.177 ns      0.177 ns
Hold, shift and capture          0.050 ns      0.168 ns      0.167 ns
Shift and capture setup          19.515 ns     19.515 ns     19.515 ns
Power, workload, tt              123.63 mW     126.87 mW     126.89 mW
Static IR drop                   0.37%         0.38%         0.38%
ECO disturbance                  -             0.034%        -
Synthesized cells                24,728        24,728        24,697
===============================  ============  ============  ============

The base holds 0.047 ns at 75 MHz before the ECO in the flow's
extraction; one round added one cell, resized nine and moved two
(0.034% of the logic cells), and reads 0.109 ns (flow) and 0.110 ns
(sign-off). The metal change used 15 spares from four groups (the flag's four
cells in group 47 beside the load engine, nine in group 57 beside the ring
node, one each in groups 01 and 12), touched 40 nets and routed
4 more again; its worst touched pin reads 0.697 ns against 0.75 ns. The
flow's slack lies within 1 ps of the sign-off's for setup and 5 ps for
the base's hold; for the ECO revision's hold the flow reads 72 ps (func)
and 63 ps (shift) less, the same flow-pessimistic gap as listed before.

The spare stage placed 64 groups of 896 cells (2.75% of 32,597 logic
cells), the farthest logic cell 225.9 um and the farthest control
register 101.4 um from a group. The base's and the ECO revision's
core_clk sinks span 0.150 ns (3.224 to 3.375 ns over 7,457 sinks), and
the worst clock network pin of both reads 0.239 ns at ss_100C_1v60 (own
clock tree and clock slew checks); the metal revision's were not read.

2 The derivative
----------------

The router's own antenna check read the derivative's routed database as
clean; OpenROAD's check_antennas, which the sign-off runs, on the same
routed DEF finds the one net above, and on the tile's and the low-power
part's routed DEFs none. Commit 7939369 makes the routing stage run
OpenROAD's check on its result and put a diode beside each pin reported.
On a copy of the derivative's build its first round placed one diode and
the second found no pin over. The derivative was not laid out and signed
off again with it before this landing, and its ECO revision misses setup
by 0.25 ps and the specification's 0.100 ns ECO margin by 0.100 ns (the
base at 75 MHz read -0.030 ns before the ECO; run 19 read 0.690 ns on the
RTL before the mend). Neither derivative revision is signed off.

3 What was not run
------------------

The tile's own checks and hand-off were still running when this record
was written; their outcome is not part of it. The derivative's own checks
were not run after its sign-off failed. Check lines of the tile's three
revisions are in ``runs/excerpts/signoff_*_run32.txt``.
