.. ---------------------------------------------------------------
.. run04_eco_near_miss.rst : ECO near miss and useful skew
.. ---------------------------------------------------------------

Run 04: ECO near miss at 75 MHz
===============================

With every port buffered and the test_mode tree built (commit 49e7a2f), the
routed base met 13.889 ns (setup 0.444 ns slow, hold 0.068 ns fast), but
both ECO rounds stopped 0.070 ns short at 13.333 ns on one endpoint::

    Startpoint: u_mask_buffer.g_stage[3].masks[12]$_DFF_P_   clock arrival 4.26 ns
    Endpoint:   g_butterfly[0].u_butterfly.u_share1.second_output[10]$_DFF_P_
                clock arrival 3.87 ns, through the butterfly's clock gate
    11 x fa_2 ripple, 16.54 ns arrival, 16.47 ns required: slack -0.07

Sizing had nothing left on the ripple (RSZ-0062), and the launch clock ran
0.39 ns later than the capture clock behind the gate. Three changes were
tried, one at a time, on the same base:

=======================================  ==========  ============
ECO change                               WNS (ns)    Disturbance
=======================================  ==========  ============
few cells a round (as run 02)            -0.070      0.43%
all repair moves, area worth more        (stopped)   8.47%
one clock-pin delay buffer, misplaced    -0.176      0.43%
=======================================  ==========  ============

Freeing every repair move reached the slack only by disturbing 8.47% of the
frozen cells, far over the 3% limit, so the ECO keeps the few-cells mode.
The useful-skew step (a delay buffer in front of the capture flop's clock
pin, where the flop's own launched paths keep 0.5 ns) is the cause-directed
fix, but its first try placed the buffer at a location in database units
instead of microns, which left a 2.5 ns clock slew. The ECO script now
converts the location, and the [frozen] table no longer freezes the clock
tree's leaves; the script itself fails if the clock root changes.

The same run showed scan_out slews of 2.0 ns: the new AND gates that hold
scan_out low outside test mode sit behind test_mode's case analysis, so the
port buffering skipped them. Placement now buffers the ports inside the
same window in which the case analysis is lifted.
