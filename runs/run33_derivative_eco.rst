.. ---------------------------------------------------------------
.. run33_derivative_eco.rst : the derivative's 75 MHz ECO, three trials
.. ---------------------------------------------------------------

Run 33: the derivative's 75 MHz ECO
===================================

Run 32 left irsina_ntt_b2-eco 0.25 ps short of setup at sign-off. Run 33
is three layout trials on copies of the derivative's build folder, whose
routed base was laid out with the routing stage's antenna check on the
inputs of commit 3a873ae. They are flow figures, not sign-off figures;
nothing here was signed off, and the release run that followed (run 34)
rebuilt and signed off the derivative from a clean checkout.

1 The limiting path
-------------------

At 13.333 ns the base reads -0.030 ns at second_output[10] and -0.021 ns
at first_output[10] of share 1 in butterfly 1, both at the end of a path
from the mask buffer's stage 3 (masks[24]) through a nand2_4 and an
eleven-stage ripple of fa_2 carries (about 0.76 ns each) to an fa_1 sum:
11.43 ns of data path. The capturing flops stand behind butterfly 1's
clock gate, so the 5% derate of the constraints costs about 0.25 ns on
some 2.5 ns of clock path that launch and capture do not share. Every
cell on the path was tried in place at every size of its family; none
gains. The ECO's round of run 32 gave second_output[10] a clkbuf_1 in
front of its clock pin and refused first_output[10], whose buffer would
have brought its clock to 3.4073 ns against the span cap of 3.4042 ns
(the earliest sink at 3.1642 ns, plus the 0.25 ns bound, less the
0.010 ns reserve).

2 A wider repair margin in the base (not adopted)
-------------------------------------------------

The base was rebuilt from the clock-tree stage with the base's setup
repair margin raised from 0.05 ns to 0.55 ns and, in a second copy, to
0.62 ns, about the 0.556 ns between the two periods.

=============================  =============  =============
Figure (flow)                  margin 0.55    margin 0.62
=============================  =============  =============
Base setup at 13.889 ns        1.992 ns       -
Base setup at 13.333 ns        1.436 ns       1.398 ns
Base hold, func, fast          0.057 ns       0.048 ns
ECO round: cells changed       none           5 resized, 9 added (hold)
=============================  =============  =============

At both margins the base's repair rebuilt the eleven-stage carry chain
into o21bai and inverter pairs, 4.4 ns shorter, which the ECO may not do
(the frozen logic allows sizes, buffers, inverter pairs, cloned gates and
swapped like pins). The base would then meet 75 MHz by itself: at 0.55 ns
the ECO changed nothing and its DEF is byte for byte the base's, which the
sign-off's frozen check refuses, as it did for the tile in run 31. The
derivative's base keeps the tile's margin, so that the ECO, as for the
tile, is what moves it to 75 MHz.

3 Raising the span's floor in the ECO (adopted, commit 3934e12)
---------------------------------------------------------------

The ECO round now raises the floor of the core_clk span when the bound
holds a flop back by a few picoseconds (specification section 9). On a
copy of the derivative's routed base, one round:

- put a clkbuf_1 in front of share 1's second_output[10] (3.2373 to
  3.3967 ns) and refused first_output[10] as before;
- sized the leaf buffers of north-band leaves 4 to 8 (62 sinks at 3.164
  to 3.167 ns, rand_buffer entries and the share loads' data registers)
  from clkbuf_8 to clkbuf_4, after which leaf 3 read 3.1517 ns, and in a
  second pass leaf 3 (9 sinks) from clkbuf_16 to clkbuf_8;
- gave first_output[10] its clkbuf_1 under the raised cap of 3.4138 ns
  (3.2405 to 3.4073 ns).

=============================  ============  ============
Figure (flow, 13.333 ns)       before        after
=============================  ============  ============
Setup, func, slow              -0.030 ns     0.129 ns
Hold, func, fast               0.093 ns      0.146 ns
Hold, shift and capture, fast  0.118 ns      0.163 ns
core_clk span                  0.1673 ns     0.2307 ns (bound 0.25)
Cells resized / added          -             12 / 11
Disturbance                    -             0.09% (limit 3%)
=============================  ============  ============

The round met the 0.100 ns margin and ended. The tile's ECO round refuses
no flop, so the new step does not run there and its result is unchanged.
