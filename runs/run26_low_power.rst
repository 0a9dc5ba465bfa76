.. ---------------------------------------------------------------
.. run26_low_power.rst : the low-power part's builds and sign-off
.. ---------------------------------------------------------------

Run 26: the low-power part irsina_ntt_lp
========================================

Run 26 builds the low-power part (specification, section 15) in the
project's build folder, one build an attempt, each judged by the
sign-off's power check on the workload run (``signoff run
signoff/irsina_ntt_lp.toml --only power`` with its own ``--out``) and its
table by group and unit beside irsina_ntt-eco's (``scripts/power_table.py``).
The starting point is irsina_ntt-eco's sign-off power at 13.333 ns,
127.198 mW, measured again this run from the tile's routed ECO database.

1 Attempts
----------

The table below gives each build's power and the flow's routed setup
slack at ss_100C_1v60.

=====  ================================================  ==========  ==========
Build  What changed                                      Power (mW)  Setup (ns)
=====  ================================================  ==========  ==========
1      macro gates (sdlclkp_1), randomness entries and   116.662     0.329
       twiddle data behind gates, the power flow
2      mask bits and mask reduction gated on the mask    115.322     0.495
       line's in-flight enable, sdlclkp_2 macro gates,
       hold and slew margins of 0.10 ns and 15%
3      delay cells between each macro gate and its pin,  113.227     0.320
       share 1's load capture and store entries gated
4      the north band's gates of at most 200 flops on a  113.35      0.394
       buffer of their own
=====  ================================================  ==========  ==========

Build 1 drew 10.5 mW less than irsina_ntt-eco, nearly all in the SRAMs
(28.95 to 17.79 mW). Build 2's gates on the mask line took the mask
reduction from 2.61 to 2.01 mW and the electrical repair buffers from
1.57 to 1.11 mW. In build 2 the 75 delay cells that balanced the gated
SRAM pins stood in front of the gates and drew 0.75 mW at the full clock
rate; build 3 puts them between gate and pin. Build 3 met the 115 mW goal
with 1.77 mW to spare, and its whole sign-off passed every check but the
record, which the part's first recorded run writes (setup 0.322 ns, hold
0.079 ns, power 113.23 mW). The project's clock slew check then found the
north branch's net at 0.278 ns at 17 pins, over the 0.25 ns limit: the
north band holds fourteen gates and eleven of their delay cells on that
net. Build 4's buffer for the small gates made the randomness entries'
trees the band's latest, so that the routed balance took every tree
0.14 ns later; the span over all sinks came to 0.294 ns and the latest
gated SRAM pin to 3.454 ns, over its estimate of 3.450 ns. The final
build keeps only gates of at most 60 flops behind that buffer.

The final build (build 5 below) keeps only gates of at most 60 flops
behind the north band's buffer.

=====  ================================================  ==========  ==========
Build  What changed                                      Power (mW)  Setup (ns)
=====  ================================================  ==========  ==========
5      the north band's gates of at most 60 flops on a   113.17      0.389
       buffer of their own (final)
=====  ================================================  ==========  ==========

2 Final build
-------------

The final build's recorded sign-off (``make DESIGN_NAME=irsina_ntt_lp
signoff-base SIGNOFF_RECORD=--record``, build inputs of commit a397636)
gave SIGNOFF PASS with 30 checks passed, and wrote the part's row to
``signoff.csv``. Its figures:

==================================  ===============================
Figure                              irsina_ntt_lp, run 26
==================================  ===============================
Setup, func, ss_100C_1v60           0.389 ns
Setup, shift and capture, ss        18.675 ns
Hold, ff_n40C_1v95                  0.179 ns func, 0.133 ns shift
                                    and capture
Power at tt_025C_1v80               113.17 mW (127.20 mW in
                                    irsina_ntt-eco)
SRAM macros, Liberty and assumed    17.79 and 50.00 mW
Clock network                       10.54 mW
Static IR drop, worst rail          0.32%
Sign-off clock skew                 0.149 ns
Synthesized cells, registers        24,312, 7,663
Cell area with scan, floorplan      333,467 um2 (44.97%)
Cell area routed, utilization       425,731 um2, 47.83%
==================================  ===============================

The project's clock tree figures (``make clock-tree``) give a span of
0.1495 ns over all 7,573 core_clk sinks at ss_100C_1v60, the latest sink
at 3.314 ns against the 3.6 ns estimate, and the latest gated SRAM pin at
3.314 ns against its 3.45 ns estimate. The clock slew check fails: 10
clock network pins read 0.2503 to 0.2509 ns at ss against 0.25 ns, on the
middle band's SRAM root net and the north branch's net. The routed slew
repair found no larger size for their drivers, which are the kit's
largest. Every other own check passed, with its 51 bad inputs failing as
expected (``excerpts/own_checks_lp_run26.txt``). The hand-off folder's
constraints gave the same slack as the project's within 1 ps in all 9
comparisons, and its Liberty views were within 8.5 ps of flat timing in
60 figures.

The path families by stage, setup slack in ns at ss_100C_1v60:

==========================================  =======  ==========  =======
Family                                      Placed   After tree  Routed
==========================================  =======  ==========  =======
Mask buffer to refresh and output register  0.145    0.544       0.500
Barrett and Shoup multiply stages           0.230    0.383       0.389
Add and subtract mod q                      0.583    0.630       0.486
Half-cycle SRAM read (read crossbar)        1.775    1.407       1.441
Write crossbar to the SRAM write port       2.314    2.034       1.731
Port registers (load, store, rand)          1.756    1.279       1.189
Clock-gate enables                          6.003    2.452       3.169
All paths                                   0.145    0.383       0.389
==========================================  =======  ==========  =======

Placed is with ideal clocks; after the tree and routed are with the built
tree, on placement estimates and on the flow's extraction. The clock-gate
enables lose 3.5 ns to the built tree because the SRAM gates' clocks are
taken early, in front of their delay cells. The speed grade's multiply
family, -0.136 ns placed and +1.001 ns routed, reads +1.003 ns after its
tree (``make DESIGN_NAME=irsina_ntt_f80 path-families-cts``): its gain
came from the repair after the tree, which sized 10,403 cells (7,651 up),
and not from the tree or the routing. The low-power part's repairs change
failing paths alone, and its multiply family gains 0.16 ns from placement
to routing.

One mutant survives the sign-off's control draw: ``~write_enable`` stuck
at 0 in a twiddle bank's wrapper (survivor 104), which selects the write
port at every edge. Behind its gate the port is clocked only in the
cycles of a twiddle load and the one after each beat, so the mutant adds
one write after each beat, to the next beat's address, which that beat
overwrites, and one after the last beat. Why the last one shows at no
port was not traced, and no better test was written for it in this run;
it stays open (row M2 of the design review).

3 Measures taken out
--------------------

Each measure was taken out of the final build in turn (``make
power-measures``, which builds each variant to GDS and runs the sign-off's
power on it; ``power_measures_run26.rst`` has the tables by group and
unit).

============================================  ==========  ========
Variant                                       Power (mW)  Measure
============================================  ==========  ========
final build                                   113.17      -
macro gates held open                         124.87      -11.70
register gates turned back into enables       116.85      -3.68
layout without the power flow                 114.36      -1.19
============================================  ==========  ========

The register gates gain more than the 2 mW that their table foretold
(about 2.5 mW at the flops' clock pins for the groups gated): without
them the flops draw 1.88 mW more, the clock tree's buffers 0.93 mW more
and the logic 1.01 mW more, where the gated registers' hold multiplexers
come back. An earlier try of this variant, on build 3, held the register
gates open instead, which changed the function (the gated registers
load only behind them) and failed the workload; the variant now turns
them back into load enables (``scripts/ungate_registers.py``).

4 Layout trials that failed
---------------------------

* Placement without the placer's own buffering
  (``-keep_resize_below_overflow 0``) left no rebuffer cells, but spread
  the flops so far that the north band's plain flop tree grew from five
  levels to eight and every tree came out 0.5 ns later. The placer keeps
  its buffering.
* Gates whose registers the placer spread over two clock bands get a tree
  of their own through a channel. After routing such trees came out up to
  0.45 ns later than the others, set the routed balance's target, and in
  one build drove it from 4.28 to 5.13 ns over four rounds. Moving those
  flops into the gate's band after global placement left the global
  routing with 2,879 to 3,665 edges over capacity, and one build ended
  with 37 routing violations and 107 antenna nets. The gates whose
  registers cross a macro row were taken out instead (share 0's load
  capture and store entries, the read port's addresses, the mask delay
  line), and the store skid and output registers keep their enables
  because they load on store_ready, an input.
* The repair after the tree in the layout tool's default mode sized 8,096
  cells and took setup from -0.127 to +1.121 ns; the power flow repairs
  only failing paths.
* The recovery stage's ``repair_timing -recover_power`` was taken back by
  the tool in the first builds, which it judged by area and slack, and
  removed 1,892 buffers and put in 2,024 in build 3.
