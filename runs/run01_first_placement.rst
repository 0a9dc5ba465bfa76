.. ---------------------------------------------------------------
.. run01_first_placement.rst : first placement of the full netlist
.. ---------------------------------------------------------------

Run 01: first placement at 72 MHz
=================================

The first synthesis of the full RTL (24,720 cells, 7,546 flops) was placed
on the planned floorplan with scan flops swapped in and stitched, at commit
6083af0 with the constraints of 676cace. The outline came out at
2734.24 um x 1822.40 um (45.02% at 1.5:1).

Setup at the slow corner with ideal clocks met 13.889 ns with no slack to
spare and missed 13.333 ns by 0.465 ns. The worst path at both periods runs
from the mask pipeline into a butterfly's refresh stage, where synthesis
built the mod-q addition as a ripple of full adders (about 0.9 ns each at
the slow corner)::

    Startpoint: u_mask_buffer.g_stage[3].masks[85]$_DFF_P_
    Endpoint:   g_butterfly[3].u_butterfly.u_share1.second_output[10]$_DFF_P_
    ... fa_2 COUT x 11 ...
    slack 0.09 (MET) at 13.889 ns, ideal clocks

The trial placement's bar (WNS no worse than 5% of the period, -0.69 ns at
13.889 ns) was met. The RTL was left as it is, because the stage is one
modular addition, and the clock tree and repair were expected to close it
(they did, run 02).

==============  ==========  ==========
Period          WNS (ns)    TNS (ns)
==============  ==========  ==========
13.889 ns       0.000       0.000
13.333 ns       -0.465      -5.693
==============  ==========  ==========
