.. ---------------------------------------------------------------
.. converter.rst : DOM converter, arithmetic to Boolean shares
.. ---------------------------------------------------------------

==========================================
irsina_ntt DOM converter
==========================================

The DOM converter sits on the store path. It takes four lanes of two
arithmetic shares a step, x = x0 + x1 mod q with x0 and x1 in [0, q - 1],
and returns the same values as two Boolean shares, x = b0 xor b1. It has
four identical lanes (``dom_lane``), one clock gate for the whole unit, and
moves every stage at each clock edge at which ``advance`` is high. Its RTL
is ``rtl/dom_converter.v`` with ``dom_lane``, ``dom_and`` and
``dom_and_first``.

=================  ===========================================================
Property           Value
=================  ===========================================================
Latency            14 steps (localparam ``LATENCY``): data and ``in_valid``
                   sampled at advance edge k are driven on the outputs, with
                   ``out_valid``, from advance edge k + 14
Throughput         one beat of four lanes a step
Gadgets            34 DOM AND gadgets a lane (11 sum carries, 12 difference
                   carries, 11 selects)
Fresh bits         46 a lane and step: 12 remask bits and one a gadget
Registers          746 a lane, 15 for the valid pipeline
Cells              4,811 sky130hd cells for four lanes (Yosys, slow corner)
=================  ===========================================================

1 Algorithm
===========

The converter adds the two shares as Boolean-shared numbers and reduces
the sum once:

* s = x0 + x1, a 13-bit sum of which bits 0 to 11 are kept;
* e = x0 + x1' with x1' = x1 + 2^12 - q = x1 + 767, computed in share 1
  alone. x1' stays below 2^12 because x1 < q;
* the carry of e out of bit 11 is the flag g = (s >= q), and then the low
  12 bits of e are those of s - q;
* the result is s when g = 0 and e when g = 1:
  out = s xor g * t, with t = s xor e.

Folding the subtraction of q into share 1 lets the two carry chains run
side by side, so the flag arrives after 12 gadget stages rather than 25.
Bit 0 needs no select gadget: 767 is odd, so t_0 = 1 and
out_0 = s_0 xor g. No carry into bit 12 of s is needed, because s < q
whenever s is selected.

1.1 Sharing
-----------

The operands of both chains are shared as Boolean values:

=================  ===================================  ==================
Value              Share 0                              Share 1
=================  ===================================  ==================
a = x0             a0 = x0 xor m (remask register)      m
b = x1             0                                    x1
b' = x1'           0                                    x1 + 767
=================  ===================================  ==================

m is 12 fresh bits. Share 0 is remasked in the converter's first register,
so no cone after it holds x0 and m apart (design review, case R1). x1 is a
valid share by itself, being uniform over [0, q - 1] for any x, so b and b'
need no mask of their own. Only share 1 computes x1 + 767.

2 Gadgets
=========

2.1 DOM-independent AND
-----------------------

``dom_and`` computes z = u * v from the sharings (u0, u1) and (v0, v1), one
fresh bit r and a linear offset (f0, f1) that the caller wants added. Each
bracket is a register:

.. code-block:: text

    z0 = [u0 v0 xor f0] xor [u0 v1 xor r]
    z1 = [u1 v1 xor f1] xor [u1 v0 xor r]

so z0 xor z1 = u v xor f0 xor f1. The four registers are named
``share0_product_inner``, ``share0_product_cross``,
``share1_product_inner`` and ``share1_product_cross``. A cross product
register belongs to the domain it is added into. Synthesis must neither
retime nor merge any register whose name holds ``product``: retiming the
cross register backward, or merging it with the inner one, would give a
cone that holds v0 and v1 together. The XOR after the registers is share-0
or share-1 logic only.

``dom_and_first`` is the same gadget for v0 = 0: the share-0 inner product
vanishes and the share-1 cross product is the fresh bit alone, which is
added into the share-1 inner register.

2.2 Carry
---------

The carry into bit i + 1 is the majority of a_i, b_i and c_i, written with
one AND whose operands are independently shared:

.. code-block:: text

    c(i+1) = b_i xor (a_i xor b_i)(b_i xor c_i)

=========  ================================  =================================
Operand    Share 0                           Share 1
=========  ================================  =================================
u = a^b    a0_i (register)                   m_i xor x1_i
v = b^c    c0_i                              x1_i xor c1_i
offset     0                                 x1_i
=========  ================================  =================================

c0_i and c1_i are the result shares of the previous carry gadget, taken
straight from its registers. The difference chain uses the same gadget
with x1' in place of x1. Bit 0 has c_0 = 0 and uses ``dom_and_first``.

2.3 Select
----------

=========  ================================  =================================
Operand    Share 0                           Share 1
=========  ================================  =================================
u = g      carry share 0 out of bit 11       carry share 1 out of bit 11
v = t_i    t0_i (register)                   t1_i (register)
offset     s0_i (register)                   s1_i (register)
=========  ================================  =================================

with s0_i = a0_i xor c0_i, s1_i = m_i xor x1_i xor c1_i,
t0_i = c0_i xor c'0_i and t1_i = x1_i xor x1'_i xor c1_i xor c'1_i, where
c' is the difference chain's carry. The gadget's result is the output bit.

3 Independent operands
======================

A cross product u0 v1 sees, while its inputs settle, every register in the
combinational cone of u0 and of v1 (the glitch-extended probe,
Hardware Masking: Techniques & Security, sections 1 and 2). The cone holds
share-0 registers, share-1 registers and the fresh bit. Each domain's
registers alone are independent of x, so the probe is safe when one
operand's cone holds a fresh mask that occurs nowhere else in the probe.
This is the rule that every gadget here keeps:

=================  =====================================  ==========================================
Cross product      Cone                                   Mask that makes it independent
=================  =====================================  ==========================================
carry, u0 v1       a0_i; x1_i and the previous            m_i in a0_i; the share-1 side holds only
                   gadget's share-1 registers             bits below i of m
carry, u1 v0       m_i, x1_i; the previous gadget's       m_(i-1) in its inner product a0 c0, and
                   share-0 registers                      r_(i-1) in its cross product; neither is
                                                          in share 1's part of the cone
select, g0 t1_i    the last difference gadget's           r of sum carry i - 1 in t1_i; the
                   share-0 registers; t1_i                difference chain never holds it
select, g1 t0_i    the last difference gadget's           r of sum carry i - 1 in t0_i
                   share-1 registers; t0_i
=================  =====================================  ==========================================

One-AND majority. The usual one-AND form c xor (a xor c)(b xor c) puts
c's shares into both operands, so the cone of (a0 xor c0)(b1 xor c1) holds
c0 and c1 together and its glitches depend on the true carry. For x = 0 the
carry into bit 8 is 1 in nearly every sharing, for x = 254 never. The
settled values stay masked by r, so a settled-value test passes it (design
review, case S1). The form above keeps c in v only, and the registered
remask keeps x0 out of every share-1 cone.

Registered sum and toggle bits. A gadget that took s_i straight from the
carry gadget's registers, as a subtraction chained behind the adder would,
holds in one cone the share-0 inner product a0 c0 of carry gadget i - 1 and
the share-1 inner product of its own previous gadget, which depends on
s1_(i-1). Together the two reveal s_(i-1) through glitches. The sum and
toggle bits are therefore registered as they are formed, and the select
takes registers only.

4 Pipeline
==========

Edge k is the k-th advance edge after the one that takes the beat
(edge 0). Stage k is the logic between edges k and k + 1. Bits of the
operands are passed on only as long as a later gadget needs them.

=====  ====================================  ========================  ==============================================
Edge   Sum chain (x0 + x1)                   Difference chain (+767)   Other registers of the lane
=====  ====================================  ========================  ==============================================
0      -                                     -                         a0 = x0 xor m, x1, m (bits 11:0); valid
1      carry gadget 0 (c_1)                  carry gadget 0 (c'_1)     x1' bits 11:1; a0, x1, m bits 11:1; s_0
2      carry gadget 1 (c_2)                  carry gadget 1 (c'_2)     operands 11:2, x1' 11:2; s 1:0, t_1
k      carry gadget k-1 (c_k), 2 <= k <= 11  carry gadget k-1 (c'_k)   operands 11:k, x1' 11:k; s k-1:0, t k-1:1
11     carry gadget 10 (c_11)                carry gadget 10 (c'_11)   operand bit 11; s 10:0, t 10:1
12     -                                     carry gadget 11 (g)       s 11:0, t 11:1
13     -                                     -                         select gadgets 1 to 11; s_0 xor g
14     -                                     -                         output registers b0, b1; out_valid
=====  ====================================  ========================  ==============================================

Each stage holds at most one gadget of each chain. Its longest path is the
x1 + 767 adder of stage 0, or in the carry stages an XOR of the previous
gadget's registers, one XOR, the AND and the fresh-bit XOR.

5 Fresh bits
============

Lane k takes the 49-bit field f = fresh[49k + 48 : 49k] of the step's beat
and uses f[45:0]. f[48:46] are not used. In one step each stage takes its
own bits for the beat it holds, so no bit is used twice on one value.

=====  =====================================  ================================
Edge   Bits of f                              Use
=====  =====================================  ================================
0      f[11:0]                                remask m, bit j of m on bit j
k      f[11 + k], f[22 + k], k = 1 to 11      sum carry k - 1, difference
                                              carry k - 1
12     f[34]                                  difference carry 11
13     f[35 + j - 1], j = 1 to 11             select of bit j
14     -                                      -
=====  =====================================  ================================

6 Registers
===========

Every register of a lane carries ``share0`` or ``share1`` in its name,
by the domain it belongs to. The valid pipeline in ``dom_converter`` is
public. Data registers have no reset. The 132 gadget registers a lane hold
``product`` in their names, and 66 of them are cross-domain products.

=========================================  ======  ==============================
Registers                                  Domain  Bits a lane
=========================================  ======  ==============================
``operand_stage[k].share0_remasked``       0       78
``operand_stage[k].share1_input``,         1       156
``share1_mask``
``biased_stage[k].share1_biased``          1       66
``result_stage[k].share0_sum``,            0       144
``shift.share0_toggle``
``result_stage[k].share1_sum``,            1       144
``shift.share1_toggle``
gadget ``share0_product_*``                0       66
gadget ``share1_product_*``                1       66
``share0_first_bit``, ``share0_output``    0       13
``share1_first_bit``, ``share1_output``    1       13
=========================================  ======  ==============================

7 Verification
==============

7.1 Function
------------

``tests/unit/converter/tb_dom_converter.v`` drives 20,000 steps with random
gaps in ``advance`` (single cycles and runs of up to 20) and in
``in_valid``, and inputs that are half random and half corners: both
shares 0, both q - 1, sums of q - 1, q and q + 1, one share 0, and
q - 1 with any other share. After every advance edge it checks
``out_valid`` against the beat taken 14 steps before, and b0 xor b1
against (x0 + x1) mod q in all four lanes. While ``advance`` is low the
outputs must hold. The bad case ``tests/cases/dom_wrong_bias.patch``
(a bias of 766) fails it.

.. code-block:: text

    python3 tests/unit/converter/run_unit.py
    python3 tests/unit/converter/run_unit.py --simulator verilator --seed 7
    python3 tests/unit/converter/run_unit.py --variant tests/cases/dom_wrong_bias.patch --expect-fail

7.2 Probing
-----------

``tests/probing/probe.py UNIT`` takes a unit (``dom_converter``,
``butterfly``, ``butterfly_inverse``), maps it to generic gates with Yosys,
simulates the gate netlist in Verilator with a stream of random sharings
of one fixed secret, then of a second secret, and records every net at
every cycle. For the converter, lane k holds secret A_k in the first run
and B_k in the second: (0, 1), (0, 254), (1, 3328) and (2047, 2048), with
32,768 sharings each. It compares the two runs:

* settled values: the value of every net;
* glitch-extended probes: for every net, the joint value of all flops and
  inputs in its combinational cone, which covers every cone that feeds a
  cross-domain product register;
* structure: a cone that holds both share-0 and share-1 registers may end
  only in a register named ``product``.

Each comparison is a Pearson chi-square test of the two histograms, with
cells of fewer than 10 samples in both runs pooled. A probe leaks when its
p-value is below 0.001 divided by the number of tests (about 1e-7). A cone
that cannot be tested (more than 24 register inputs, or more than 10 % of
its samples in pooled cells) fails the run. The outputs are checked in the
same runs, so a broken netlist cannot pass. The butterfly is tested on its
settled values only, in both modes.

=========================================  =========================================
Run                                        Result
=========================================  =========================================
converter                                  no leak: 5,280 nets, 4,908 cones, 264
                                           product cones
converter, ``dom_no_remask.patch``         settled values leak (x0[0] AND x1[0]);
                                           140 cones leak
converter, ``dom_majority_carry.patch``    settled values pass; 287 cones leak
converter, ``dom_joined_toggle.patch``     structure fails (share-0 toggle register
                                           fed by share 1)
butterfly, forward and inverse             no leak on 7,411 nets
=========================================  =========================================

.. code-block:: text

    tests/probing/run_probing.sh
    python3 tests/probing/probe.py dom_converter
    python3 tests/probing/probe.py dom_converter --variant tests/cases/dom_majority_carry.patch --expect-leak glitch

The test is statistical. It finds leaks of the size the bad cases show, and
can miss a bias far below 1 % in a single probe. It models one probe at a
time, without transitions between cycles, and probes the generic netlist,
not the mapped one. Synthesis may restructure the logic inside a cone but
not the cones themselves, as long as the product registers are kept.

7.3 Timing
----------

``tests/unit/converter/run_timing.sh`` maps the converter alone to sky130hd
cells at ss_100C_1v60 with Yosys and times it with OpenSTA at 13.333 ns, with
0.417 ns setup uncertainty, ideal clocks and no wires. The shares are given
9 ns of input delay, the control and fresh bits 4 ns.

=========================================  =========================================
Figure                                     Value
=========================================  =========================================
Cells                                      4,811 (2,999 flops, one clock gate)
Worst setup slack, register to register    8.69 ns (x1 + 767 in stage 0)
Worst setup slack, with inputs             3.31 ns (share input to remask register)
Worst hold slack                           0.59 ns
=========================================  =========================================

Setting ``CLOCK_PERIOD=4`` makes the same check fail.
