.. ---------------------------------------------------------------
.. run24_f80_signoff.rst : the 80 MHz speed grade to sign-off
.. ---------------------------------------------------------------

Run 24: irsina_ntt_f80 signed off at 80 MHz (development)
=========================================================

Run 24 took the speed grade irsina_ntt_f80 from its own units
(``rtl_f80/``) at 12.5 ns through the tile's floorplan, scan, spare-cell,
clock structure and routing scripts to GDS, and signed it off in the
project's build folder on commit b553adb, 4 threads a layout session and
8 for the sign-off. The commands were::

    make final DESIGN_NAME=irsina_ntt_f80
    make signoff-base DESIGN_NAME=irsina_ntt_f80 SIGNOFF_RECORD=--record
    make own-checks DESIGN_NAME=irsina_ntt_f80
    make handoff handoff-cases correlation DESIGN_NAME=irsina_ntt_f80
    make path-families path-families-routed layout_pictures DESIGN_NAME=irsina_ntt_f80

It is a development run, not the release run of release 1.4, which must
still be made from a clean checkout with the other five revisions.

1 Verdict and figures
---------------------

SIGNOFF PASS irsina_ntt_f80: 30 checks passed; frozen (nothing frozen),
levels, faults and record (recorded by this run) not applicable. Its
figures were recorded into ``runs/signoff.csv``. The check lines are in
``runs/excerpts/signoff_f80_run24.txt``.

==================================  ==============  ===========================
Figure                              irsina_ntt_f80  Bound
==================================  ==============  ===========================
core_clk, func                      12.5 ns         80 MHz, uncertainty 0.375 ns
Setup, func, ss_100C_1v60           0.922 ns        at least 0.100 ns (goal)
Setup, shift and capture, ss        19.680 ns       at least 0
Hold, func, ff_n40C_1v95            0.090 ns        at least 0
Hold, shift and capture, ff         0.090 ns        at least 0
Synthesized cells                   25,316          at most 50,000
Cell area with scan, floorplan      339,496 um2     about 385,000 um2 (46%)
Utilization at the floorplan        45.09%          45%, the check's 1% over
Spare cells                         840 in 60       the tile's rules
                                    groups          (reach 221.2 um)
Clock span, func, ss                0.189 ns        0.25 ns
Largest insertion delay, func, ss   3.179 ns        3.6 ns (the estimate)
Worst clock network transition      0.242 ns        0.25 ns
Power at tt_025C_1v80               133.24 mW       none (plan about 136 mW)
Clock tree power                    11.41 mW        none
Static IR drop, worst rail          0.40%           3%
Transform, start to start           283 cycles      at most 300
==================================  ==============  ===========================

The worst setup path after routing is still the mask family, now from one
of the copies: ``u_mask_buffer.last_share1[84]`` to
``g_butterfly[3].u_butterfly.u_share1.second_output[10]``, 0.922 ns. The
flow's own routed figure was the same, 0.922 ns.

2 The mask copy (F3)
--------------------

Run 23 placed the released RTL at 12.5 ns. There one register of the mask
delay line's last stage fed both share halves of a butterfly, and the
share 1 half took its masks over a net of 308.5 um across the middle band.
In ``rtl_f80/`` the last stage is held twice, ``last_share0`` and
``last_share1``, each feeding its half; every other stage, edge and
latency is the tile's. The copy costs 96 scan flops, 2,590 um2 with their
scan twins (cell area with scan 336,906 um2 in run 23, 339,496 um2 here,
synthesis differences included). The placed mask family after the copy,
by ``make path-families``:

=========================================  ==========  ======  ===========
Family                                     Slack (ns)  Levels  Longest net
=========================================  ==========  ======  ===========
Mask buffer to refresh and output register 0.356       23      10.6 um
Mask buffer to share 0's output registers  0.654       19      9.4 um
Mask buffer to share 1's output registers  0.356       23      10.6 um
Barrett and Shoup multiply stages          -0.136      26      42.1 um
All paths                                  -0.136      26      42.1 um
=========================================  ==========  ======  ===========

No mask net crosses the band now. The worst placed family is a multiply
stage at -0.136 ns, inside the stop rule of about -0.3 ns placed, so no
other RTL or floorplan change was made; after the tree and routing it had
positive slack, and every family was above the 0.100 ns margin.

The same families on the routed database, with the built clock tree and
the flow's extracted parasitics at ss_100C_1v60 (``make
path-families-routed``), judge again the two that depend on the tree:
the half-cycle read has 2.054 ns and the clock-gate enables 5.521 ns.

==========================================  ==========  ======  ============  ===========
Family                                      Slack (ns)  Levels  Start to end  Longest net
==========================================  ==========  ======  ============  ===========
Mask buffer to refresh and output register  0.922       25      42 um         14 um
Mask buffer to share 0's output registers   0.926       20      37 um         11 um
Mask buffer to share 1's output registers   0.922       25      42 um         14 um
Barrett and Shoup multiply stages           1.001       27      105 um        17 um
Add and subtract mod q                      1.013       25      391 um        323 um
Half-cycle SRAM read (read crossbar)        2.054       7       2266 um       699 um
Write crossbar to the SRAM write port       1.840       25      3051 um       562 um
Share converter (dom_*)                     5.509       16      732 um        538 um
Port registers (load, store, rand)          2.460       11      51 um         73 um
Controller                                  6.108       18      2078 um       559 um
Clock-gate enables                          5.521       10      125 um        919 um
==========================================  ==========  ======  ============  ===========

3 Fixes on the way
------------------

Four sign-off or own-check failures of the first routed builds were
fixed at their causes, each in the flow for every level:

- The scan ports moved under their chains' ends, so 32 of the speed
  grade's pins stood elsewhere than the tile's and the rebuilt check
  failed. A level may now keep another level's pin view
  (``SCAN_PIN_VIEW``); the speed grade's equals ``views/irsina_ntt.pins``.
- Its placement put the controller, and with it the test clock mux,
  880 um from the clock pins: ring_clk's edge reached 0.68 ns at the mux.
  The mux goes beside the root at the pins (``CLOCK_MUX_AT_PIN``, as in
  the derivative).
- The converter's clock gate drove 0.261 ns after routing. The route
  stage now takes a stronger size for a clock driver over the 0.25 ns
  limit, or lighter loads where it is the largest: 0.222 ns.
- A repair buffer's routed net reached 0.818 ns against 0.75 ns, which the
  sign-off's electrical check failed. The route stage now extracts once
  more after its last repairs and repairs the slews on the extracted wires
  where a cell pin is over its limit (three pins here).

The tile's routed database, rebuilt with all four, is byte for byte that
of release 1.3's run 22.

4 Own checks and hand-off
-------------------------

Every own check passed on the speed grade's netlists at 12.5 ns, each bad
input failing as expected: shares, scan shift through 16 chains (7,643
flops, longest 512), scan target, four-state reset, latencies,
memory-control resets, probing (its butterfly bench gives each share
half's mask ports the same bits), floorplan and spares (45.09%),
clock tree and clock slew, the bench's stand-in tile with its 18 faults
at 12.5 ns, and the random starts (180 runs, 20 seeds, with its bad
input). One fault's expected text had assumed the tile's clock: the
kept-queue fault reads queue 2 at 12.5 ns where it read 1 at 13.889 ns,
and its expected text now takes any nonzero queue. The sign-off's
mutants leave the tile's one survivor (100, ``load_ready &&
twiddle_mode`` stuck at 1), argued in design review row M1.

The hand-off folder ``build/f80/handoff/irsina_ntt_f80`` was built at
12.5 ns with the cell name ``irsina_ntt``. Its constraints check gave 9
slack comparisons within 1 ps, and its Liberty check 60 figures within the
20 ps tolerance, the worst 8.7 ps. The bad input of a base view written at
another level's period (13.889 ns) failed the constraints check as it
must. The flow's routed slack and the sign-off's agree within 0 ps for
setup and 9 ps for hold (``make correlation``).

5 Not done here
---------------

The release run of release 1.4 (one clean ``make signoff`` with the
speed grade recorded and the five released revisions against their
records) was not run. The layout picture is ``runs/layout_f80.png``.
