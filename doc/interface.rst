.. ---------------------------------------------------------------
.. interface.rst : ports, ring commands and transfer rules
.. ---------------------------------------------------------------

=======================================
irsina_ntt interface
=======================================

irsina_ntt is a two-share arithmetic-masked NTT tile for ML-KEM (q = 3329).
It loads shared polynomials over the load port, runs forward and inverse
transforms in place, and returns polynomials as Boolean shares over the
store port. Commands arrive over the control ring. This document gives what
is seen at the ports and in the ring-visible registers, with the outcome of
every case in which requests meet on one address or resource.

The speed grade irsina_ntt_f80 behaves as irsina_ntt at the ports, cycle
for cycle, with core_clk at up to 80 MHz, and the low-power part
irsina_ntt_lp does the same at up to 75 MHz. Everything below holds for
both unchanged but for the clock frequency.

1 Ports
=======

The ports are listed below by interface. All inputs are sampled and all
outputs are driven by registers at the boundary, except the clocks, the
resets and the static test inputs. store_ready also drives the load enables
of the store output and skid registers, so that a beat taken is never
repeated. rand_valid likewise reaches the rand_ready register, which counts
a beat taken at the same edge. In the RTL scan_out is tied low and scan_in
and scan_en are not read. The layout flow stitches the chains to them.

================  ===  =====  =========  ===========================================
Port              Dir  Width  Clock      Function
================  ===  =====  =========  ===========================================
core_clk          in   1      -          core clock, 72 MHz (75 MHz in the ECO and metal revisions and irsina_ntt_lp, 80 MHz in irsina_ntt_f80)
core_rst_n        in   1      async      core reset, low active
load_valid        in   1      core_clk   load beat offered
load_ready        out  1      core_clk   load beat taken
load_data         in   96     core_clk   four lanes of two arithmetic shares
store_valid       out  1      core_clk   store beat offered
store_ready       in   1      core_clk   store beat taken
store_data        out  96     core_clk   four lanes of two Boolean shares
rand_valid        in   1      core_clk   randomness beat offered
rand_ready        out  1      core_clk   randomness beat taken
rand_data         in   256    core_clk   fresh random bits
ring_clk          in   1      -          control ring clock, 25 MHz
ring_rst_n        in   1      async      ring reset, low active
ring_in_valid     in   1      ring_clk   ring byte present
ring_in_data      in   8      ring_clk   ring byte
ring_out_valid    out  1      ring_clk   ring byte present
ring_out_data     out  8      ring_clk   ring byte
test_mode         in   1      static     test mode
scan_en           in   1      static     scan shift enable
scan_in           in   16     core_clk   scan chain inputs
scan_out          out  16     core_clk   scan chain outputs
================  ===  =====  =========  ===========================================

1.1 Valid/ready transfers
-------------------------

Load, store and randomness use the same handshake. A beat transfers at a
rising core_clk edge at which valid and ready are both high. Once valid is
high, the sender holds it and the data until the beat transfers. Ready may
rise and fall at any time and does not wait for valid.

1.2 Lanes
---------

Load and store beats hold four 24-bit lanes. Bus bit 24k + i is bit i of
lane k. A lane holds share 0 in bits [11:0] and share 1 in bits [23:12].
Beat j of a polynomial carries coefficients 4j to 4j + 3 in lanes 0 to 3.

On the load port a lane holds two arithmetic shares, x = x0 + x1 mod q. A
share of q or more (up to 4095) is reduced by one subtraction of q in its
own share datapath. Nothing records that the reduction happened.

On the store port a lane holds two Boolean shares, x = b0 xor b1, with x in
[0, q - 1].

The randomness port gives 256 bits a beat. Section 7 lists which bits each
consumer takes.

2 Clocks and resets
===================

core_clk and ring_clk are asynchronous to each other. Each clock has its own
reset, asserted asynchronously and released through a two-flop synchronizer
in its own domain.

===========  ============  ==============================================
Reset        Min. length   Clocks that must run while it is asserted
===========  ============  ==============================================
core_rst_n   160 ns        core_clk and ring_clk
ring_rst_n   160 ns        ring_clk
===========  ============  ==============================================

The minimum core reset is four ring periods. It covers the four core_clk
edges that the synchronous reset of the memory control needs (section 2.1), the ring-domain
abort flag (section 4.3), which reaches the ring logic at the second
ring_clk edge, and the fall of a pending ring request as seen by the core. The
minimum ring reset is four ring periods, for the reset synchronizer and the
two-stage ring forwarding path. Outside the cases that this table leaves
free, both clocks run without a stop, except that ring_clk is not used in
test mode (section 10).

2.1 Core reset
--------------

While the core reset is asserted:

* load_ready, rand_ready and store_valid are low, so no beat transfers;
* the randomness buffer is emptied;
* the running and the queued command are aborted;
* the ring node refuses commands and records the abort (section 4.3).

The registers that drive the memory macros' address, data, write enable and
chip select pins, and the command and address control ahead of them, are
reset synchronously by a copy of core_rst_n that is synchronized on
assertion as well as on release. They stop at the third core_clk edge after
the fall of core_rst_n (the fourth if the fall meets an edge), and until
then they keep issuing the accesses that the running command would issue. A core reset therefore never writes a slot or
a twiddle word that the running command does not write. Because
asynchronous reset assertion can reach the address and enable registers at
different times, this rule keeps a reset in mid-transform from damaging
another slot.

After the core reset ends, the contents of the slot that a command was
writing are undefined. Other slots and the twiddle banks keep their
contents, except that a LOAD_TWIDDLE that was cut leaves the twiddle banks
undefined. The core reset clears the twiddles-loaded flag (section 3.4).
The load source and the message decoder share core_rst_n with the tile, so
a cut polynomial transfer ends on all sides.

2.2 Ring reset
--------------

While the ring reset is asserted, ring_out_valid is low and ring input is
ignored. A ring reset alone does not touch the core: a running command
finishes and a queued one runs. The ring node's sticky flags are cleared,
and so is its copy of the twiddles-loaded flag, which follows the core
again before a reply can be formed (section 3.4).
After the release the ring node parses and forwards nothing until it has
seen one ring cycle with ring_in_valid low, so that a frame cut by the reset
is dropped whole. A command still crossing when the ring reset asserts runs
only if the core has already taken it. Nothing records whether such a
command ran, and after the release only STATUS busy and queue show it,
while the core still holds it.

3 Control ring
==============

3.1 Frames and forwarding
-------------------------

The ring carries bytes at one a ring_clk cycle. A frame is a run of
consecutive valid bytes. Frames are separated by at least one idle cycle.
Byte 0 of a frame is its header: bit 7 is the reply flag and bits 6:0 the
node number. This tile is node 0x21 (parameter NODE_ID).

Every byte passes two register stages: a byte sampled on ring_in at ring
edge t is driven on ring_out from edge t + 1 until edge t + 2, and
ring_out_valid follows ring_in_valid with the same delay. A frame whose
header is not 0x21 (another node, or any reply) is forwarded unchanged. A
frame whose header is 0x21 is a request for this tile. The tile overwrites
its bytes in place with the reply, with the same delay, so a reply is
exactly as long as its request and never collides with a frame behind it.
The requester pads each request with filler bytes (any value) to its full
length.

3.2 Requests and replies
------------------------

A request frame has the layout below. Bytes past the listed length are
forwarded unchanged.

=================  ======  ==========================  ============================================
Request            Length  Request bytes 1..n          Reply bytes 0..n
=================  ======  ==========================  ============================================
LOAD slot          4       0x01, slot, filler          0xA1, 0x01, slot, result
LOAD_TWIDDLE       4       0x02, 0x00, filler          0xA1, 0x02, 0x00, result
NTT slot           4       0x03, slot, filler          0xA1, 0x03, slot, result
INTT slot          4       0x04, slot, filler          0xA1, 0x04, slot, result
STORE slot         4       0x05, slot, filler          0xA1, 0x05, slot, result
STATUS             6       0x06, filler x4             0xA1, 0x06, flags, queue, count[15:8], count[7:0]
=================  ======  ==========================  ============================================

The reply header is 0xA1 (the request header with bit 7 set). Byte 1 and
byte 2 are echoed. The command is decided when byte 3 is sampled. A request
frame that ends before byte 3 is not executed, and a STATUS frame that ends
early gives a shortened reply.

=======  =================================================================
Result   Meaning
=======  =================================================================
0x01     accepted: the command will run unless a ring reset cuts its
         crossing (section 2.2)
0x02     refused: the queue is full, or the previous command is still
         crossing to the core
0x03     refused: the core is in reset, or its reset has not yet been seen
         to end
0x04     refused: unknown opcode, slot above 7, or a LOAD_TWIDDLE argument
         other than 0
=======  =================================================================

Results are checked in the order 0x04, 0x03, 0x02. A refused command sets
the flag refused (0x02, 0x03) or bad (0x04).

3.3 STATUS
----------

STATUS is answered by the ring node at any time, from ring-domain copies of
the core's state, and never counts as a command. The reply's bytes are:

=========  ====  ===========================================================
Byte       Bit   Meaning
=========  ====  ===========================================================
flags      0     busy: the core holds at least one command
flags      1     full: the core holds two commands (one running, one queued)
flags      2     refused: a command was refused for 0x02 or 0x03 (sticky)
flags      3     aborted: a core reset aborted or refused commands (sticky)
flags      4     bad: a request had result 0x04 (sticky)
flags      5     in reset: the core is in reset now
flags      6     twiddles loaded: a LOAD_TWIDDLE has finished since the last
                 core reset, and none has started since (section 3.4)
flags      7     0
queue      1:0   commands held by the core: 0, 1 or 2
queue      7:2   0
count      15:0  core cycles of the last finished NTT or INTT, from its first
                 group issue to the capture of its last write. Past 16
                 bits it saturates at 0xFFFF. It reads 0 after a core
                 reset, and a ring reset alone keeps it
=========  ====  ===========================================================

The sticky flags are cleared when the flags byte of a STATUS reply that
carries them is driven on ring_out. The copies lag the core by up to three
ring cycles, and the cycle count by up to five. Both count bytes of a reply
come from one value of the copy, so a reply formed during a core reset
carries either the old count or 0.

3.4 Twiddles loaded
-------------------

Flags bit 6 is the twiddles-loaded flag of the revision irsina_ntt-metal.
In the revisions irsina_ntt, irsina_ntt-eco, irsina_ntt_b2 and
irsina_ntt_b2-eco, the speed grade irsina_ntt_f80 and the low-power part
irsina_ntt_lp it reads 0. The flag is a core_clk register of the load
engine, and it changes only as listed below.

* It rises at the second core_clk edge after the edge at which the 256th
  beat of a LOAD_TWIDDLE transfers, one edge after that beat is written to
  the twiddle banks. This is the edge at which the command leaves the
  core's count.
* It falls at the core_clk edge at which load_ready rises for the first
  beat of a LOAD_TWIDDLE. The load engine takes the command one edge
  earlier, so the flag still reads 1 in the command's first cycle and 0
  from its second.
* It falls when core_rst_n falls, without waiting for a clock edge, and
  stays 0 after the release until a LOAD_TWIDDLE finishes.

LOAD, NTT, INTT and STORE leave the flag as it is, and so does a ring
reset. A core reset that falls after the 256th beat transfers but before
the flag rises cancels the rise, so the flag stays 0, although the banks
may hold the whole table. Section 2.1 counts such banks as undefined.

The ring node reads the flag through a two-flop synchronizer of its own,
which only the ring reset clears. A flags byte is formed at the ring edge
that drives it on ring_out, one edge after byte 2 of the request is
sampled (section 3.1), and it carries the flag as the synchronizer sampled
it two ring edges earlier. A change of the flag therefore shows in every
flags byte formed from the third ring edge after it, and in none formed
at the first two. An edge that meets the change may count on either side
of it. A flags byte formed three ring cycles or more after the last change
carries the core's value.

After a ring reset the ring node takes no request before the fourth ring
edge after ring_rst_n rises. It leaves reset at the second edge and must
sample ring_in_valid low at the third, so the earliest flags byte is formed
at the seventh edge. The synchronizer copies the core's flag again from the
third edge on, so that byte already carries it. After a core reset alone
the ring keeps running, and a flags byte can be formed at any ring edge,
the first after core_rst_n rises included.

The first flags byte after each kind of reset is given below for resets of
the minimum length (section 2). Bit 5 follows the rule of section 4.3. A
flags byte formed from the third ring edge after core_rst_n falls to the
fourth after it rises carries 1.

=========================================  ===============================  =====  ===========
Reset                                      First flags byte, at ring edge   Bit 5  Bit 6
=========================================  ===============================  =====  ===========
core_rst_n alone                           first after core_rst_n rises     1      0
ring_rst_n alone, the core running         seventh after ring_rst_n rises   0      core's flag
both, released together                    seventh after the release        0      0
both, ring_rst_n first by 240 ns or more   first after core_rst_n rises     1      0
both, core_rst_n first                     seventh after ring_rst_n rises   0      0
=========================================  ===============================  =====  ===========

The flag is 0 from the second cycle of a LOAD_TWIDDLE, and a core reset
that cuts the command keeps it at 0. STATUS reads 0 from the third ring
edge after that cycle or after the fall of core_rst_n, whichever comes
first, through the reset and after it, until a later LOAD_TWIDDLE has run
to its end.

4 Commands
==========

4.1 Queue
---------

The core holds at most two commands: one running and one queued. A command
crosses from the ring node to the core through a request/acknowledge
handshake (section 4.3). The ring node accepts a command when all of the
following hold, and refuses it otherwise:

* the opcode and argument are legal;
* the core is not in reset, as the ring sees it;
* the previous command has finished crossing (its four-phase handshake is
  back at rest);
* the core holds fewer than two commands, as the ring sees it.

At the rated clocks the handshake comes back to rest at the eighth or ninth
ring edge after the edge that sampled byte 3 of the previous accepted
command (section 3.2), so a command decided from the ninth edge on is not
refused for the crossing.

Commands run in the order accepted. The queued command starts at the first
core_clk edge after the running command finishes (section 4.2), so a queued
transform starts without waiting for the ring. After a STORE it starts at
the second edge, because the store engine registers the transfer of the
last beat one edge late. The ring's copy of the command count lags the
core by up to three ring cycles. It can therefore refuse a command for a
queue that has just emptied, but never accepts one for a full queue,
because the count rises with the acknowledge, and the crossing comes to rest
only after the acknowledge has fallen again.

Counted from the finish of the running command, a queued LOAD or
LOAD_TWIDDLE raises load_ready at the third core_clk edge, and a queued
STORE first raises store_valid at the 21st edge when neither randomness nor
store_ready holds it up. After a STORE each comes one edge later, at the
fourth and the 22nd edge.

4.2 Commands
------------

============  ============  ==============================================
Command       Uses          Finishes when
============  ============  ==============================================
LOAD s        load port,    the 64th beat's words are written to slot s
              bank port 0
LOAD_TWIDDLE  load port,    the 256th beat's word is written to both
              twiddle       twiddle banks
              port 0
NTT s         banks,        the last write of layer 7 is captured
              twiddles,
              randomness
INTT s        as NTT        as NTT
STORE s       bank port 1,  the 64th beat has transferred on the store port
              randomness,
              store port
============  ============  ==============================================

LOAD s takes 64 beats (section 1.2) and writes beat j's lanes 0 and 1 to
word 2j and lanes 2 and 3 to word 2j + 1 of slot s, after the load share
reduction. LOAD_TWIDDLE takes 256 beats, and beat i's load_data[31:0] is
written to word i of both twiddle banks (section 8). These bits are public
twiddle data, captured in a register of their own that loads only during
LOAD_TWIDDLE. The other 64 bits of a
twiddle beat are ignored. load_ready is high only while a LOAD or
LOAD_TWIDDLE runs and beats remain.

NTT s runs the FIPS 203 NTT (Algorithm 9) on slot s in place. INTT s runs
FIPS 203 NTT^-1 (Algorithm 10), including the factor 3303. Each output
coefficient is refreshed with a fresh mask. STORE s returns slot s as
Boolean shares, beat j carrying coefficients 4j to 4j + 3 in order.

4.3 Core reset and the command crossing
---------------------------------------

The crossing is a four-phase request/acknowledge handshake through two-flop
synchronizers. The ring node raises the request with the opcode, the slot
and a toggle tag, and holds them until it sees the acknowledge. The core
acknowledges with the tag echoed, and the ring node takes an acknowledge
only when the echoed tag equals its own. After its reset the core accepts a
request only once it has seen the request low.

A core reset sets a flag in the ring domain. The flag passes four ring_clk
flops before any ring logic reads it. The first two form a reset
synchronizer that core_rst_n clears asynchronously, and the other two are
plain flops, so every ring register sees one consistent value. While the
flag is set the ring node drops its request, refuses commands with result
0x03, and sets the sticky flag aborted if the core held a command, a
command was crossing or a command was refused with 0x03.

The flag is seen by the ring logic from the second ring edge after
core_rst_n falls until the fourth ring edge after core_rst_n rises, where
it clears. A command whose byte 3 is sampled at any edge from the second
after the fall to the third after the rise is therefore refused with 0x03,
and one sampled at the fourth edge after the rise is decided by the queue
and the crossing alone. When the core held a command or one was crossing,
aborted is set at the third ring edge after core_rst_n falls, so the first
flags byte formed from the fourth edge on carries it. An edge that meets a
change of core_rst_n may count on either side of it.

5 Load port
===========

A LOAD or LOAD_TWIDDLE beat is written to the banks in the cycle after it
transfers. load_ready is registered and treats every cycle as a possible
transfer, so it can fall for one cycle before the last beat of a command,
and rises again if that beat has not transferred.
Between commands load_ready is low and load_valid is ignored.

6 Store port
============

STORE s reads two words a share each cycle and passes them through the DOM
converter, which turns arithmetic shares into Boolean shares. The store
port's valid and data come from registers. When store_ready is low, the
store pipeline stops and holds every beat in flight, and none is lost or
repeated. The converter also stops in any cycle in which no randomness beat
is held, because each step of the converter consumes one beat. The steps
that drain the converter take beats too, so a STORE takes 64 + 14 = 78
beats.

7 Randomness
============

The tile holds up to two beats in a buffer behind the port. rand_ready is
high while the buffer has room and low while it holds two beats, between
commands too. Each consumer takes whole beats from the buffer. Bits that a
consumer does not use are dropped with the beat.

7.1 Transform
-------------

Each issued group of a transform takes one beat. Bits [24k + 23 : 24k],
k = 0..7, are reduced mod q to the mask of output k of the group, where
butterfly j (0..3) produces outputs 2j (first output) and 2j + 1 (second
output). The mask is added to share 0 of its output and subtracted from
share 1. In the first group of a layer, bits [196:192] set the layer's
start index. Bits [255:197] are not used. A group is issued only with its
beat in hand, so a stop of the randomness port pauses issue but never
stalls a group between read and write-back.

7.2 Store
---------

Each step of the store pipeline takes one beat. Lane k of the DOM
converter takes bits [49k + 45 : 49k], and the converter chapter (irsina_ntt
DOM converter, section 5) lists which stage takes each of them. Bits
[49k + 48 : 49k + 46] and [255:196] are not used.

8 Memory map
============

Each share has four coefficient banks, and each bank has 256 words. A
polynomial fills one slot: 128 words a share, eight slots in all. Word w
(0 to 127) holds coefficient 2w in bits [11:0] and coefficient 2w + 1 in
bits [27:16]. The other bits are written as 0.

=================  ================================================
Item               Rule
=================  ================================================
bank of word w     {parity of w[1], w[3], w[5] ; parity of w[0], w[2], w[4], w[6]}
address of word w  {slot[2:0], w[6:2]}
=================  ================================================

The two twiddle banks hold the same 256 words. Word k (1 to 127) holds the
forward twiddle zeta^BitRev7(k), and word 128 + k the inverse twiddle
zeta^BitRev7(k) / 2 mod q, with zeta = 17. A word holds the twiddle w in bits
[11:0] and the reduction constant floor(w * 2^16 / q) in bits [31:16]. Words
0 and 128 are not read by a transform. After power-up or a scan session the
twiddle banks must be loaded with LOAD_TWIDDLE before a transform.

9 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

===========================================  ====================================================
Case                                         Outcome
===========================================  ====================================================
read and write on one bank address           Never issued. Commands run one at a time, and in a
                                             transform the next layer's first read reaches the
                                             banks one cycle after the last write of the layer
                                             is captured.
command with the queue full                  Refused with result 0x02, flag refused set.
command while the previous one crosses       Refused with result 0x02, flag refused set. The
                                             requester retries.
STATUS during a command                      Answered from ring-domain copies, never refused.
STATUS while another frame follows            The reply fills the request's own length, so the
one idle cycle later                         following frame is forwarded untouched.
ring frames during a ring reset              Dropped, including the rest of the frame that was
                                             cut, until an idle cycle is seen.
load or store cut by a core reset            The transfer ends, the slot is undefined, and the
                                             neighbours are reset by the same core_rst_n.
randomness stops in mid-transform            Issue pauses. Groups in flight complete. The
                                             transform takes longer, and its result is the same.
randomness stops in mid-store                The store pipeline stops, and no beat is lost.
store back-pressure                          The store pipeline stops, and no beat is lost.
load shares of q or more                     Each share is reduced by one subtraction of q.
two commands on one slot                     Run in the order accepted.
load_valid while no LOAD runs                Ignored (load_ready is low).
===========================================  ====================================================

10 Test mode
============

test_mode and scan_en are held by the tester. test_mode changes only while
both resets are asserted. With test_mode = 1 the reset synchronizers are
bypassed, the clock gates are forced on, and the ring domain is clocked from
core_clk through the test clock mux, and the ring-domain core-reset flag
follows core_rst_n directly. scan_en may change at any time while
test_mode = 1 and the resets are released, so that a pattern can be
shifted in, captured and shifted out. The tile leaves test mode from reset,
and the twiddle banks are loaded again after any scan session.

11 Two-butterfly build
======================

irsina_ntt_b2 is the tile built with two butterflies. Its ports, ring
commands, replies, resets, memory map and test mode are those of sections
1 to 10. Its parameter NUM_BUTTERFLIES takes the value 2 only, and any
other value stops elaboration. For the same inputs at every port,
randomness beats included, it writes the same words to the banks and drives
the same store beats as irsina_ntt. Only the timing of a transform differs,
as given below. LOAD, LOAD_TWIDDLE and STORE take the cycles that they take
in the tile.

11.1 Randomness in a transform
------------------------------

Each group of a transform takes one beat, 224 beats a transform, with the
bits of section 7.1. The tile issues a group in one cycle. irsina_ntt_b2
issues it over two consecutive cycles, one word pair a cycle, and takes the
beat from the buffer in the second cycle. A transform therefore takes at
most one beat every two cycles. Issue waits only for the beat of a group's
first cycle, and the second cycle always follows, so a stop of the
randomness port pauses issue between groups and never inside one.

The masks of a beat go to the outputs of its group as in the tile. They are
listed below by word, where word pair 0 holds the two words of the group
whose neighbour bit n is 0, and the top word of a pair is the one whose
partner bit m is 0.

=========  =========  ======  ===========
Bits       Word pair  Word    Coefficient
=========  =========  ======  ===========
[23:0]     0          top     low
[47:24]    0          bottom  low
[71:48]    0          top     high
[95:72]    0          bottom  high
[119:96]   1          top     low
[143:120]  1          bottom  low
[167:144]  1          top     high
[191:168]  1          bottom  high
=========  =========  ======  ===========

The low coefficient of word w is coefficient 2w, in bits [11:0] of the
word, and the high coefficient is 2w + 1, in bits [27:16] (section 8).

11.2 Transform timing
---------------------

A layer issues 64 word pairs, one a cycle. The next layer's first word pair
is launched at the edge that captures the last write of the layer, as in
the tile. The read-to-writeback latency of a word pair is 9 cycles. The figures
below hold while the randomness port has a beat whenever one is needed.

====================================  ==========  =============
Figure                                irsina_ntt  irsina_ntt_b2
====================================  ==========  =============
Word pairs issued a cycle             2           1
Cycles a layer                        40          72
STATUS count                          280         504
Start to start of queued transforms   283         507
Bound on start to start               300         600
Randomness beats a transform          224         224
====================================  ==========  =============

The STATUS count runs from a transform's first issue to the capture of its
last write, as in section 3.3, and grows by the cycles in which issue waits
for a beat. A queued transform is issued three cycles after the capture of
the running transform's last write.
