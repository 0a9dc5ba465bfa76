.. ---------------------------------------------------------------
.. run02_first_route.rst : first clock tree, route, GDS and ECO
.. ---------------------------------------------------------------

Run 02: first routed base and ECO
=================================

The placed database of run 01 went through the clock tree, global and
detailed routing, the hand-off views, the GDS merge and two ECO rounds at
13.333 ns. The whole flow took about four minutes on 8 threads.

=====================  ==============  ==============
Point                  Setup WNS (ns)  Hold WNS (ns)
=====================  ==============  ==============
Clock tree, slow       0.717           0.389
Clock tree, fast       4.951           0.150
Routed, slow           0.443           0.176
Routed, fast           5.079           0.010
ECO at 13.333, slow    0.059           0.275
ECO at 13.333, fast    4.801           0.039
=====================  ==============  ==============

The router finished with 0 violations and global routing left no edge short
of tracks. The ECO resized or added 0.48% of the frozen logic cells. The
flow's own constraints then left test_mode free, so the ring flops were
also clocked by core_clk through the test clock mux, and the ring inputs
(14 ns outside) were held to the one-period crossing bound: -4.5 ns on
paths that no mode has. The flow file now holds test_mode at 0 (676cace).
