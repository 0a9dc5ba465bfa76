.. ---------------------------------------------------------------
.. integration.rst : notes for chip integration of the tile
.. ---------------------------------------------------------------

==========================================
irsina_ntt integration notes
==========================================

1 Views
=======

The tile is delivered as one hardened block in two revisions, built by
``make final eco``. Each revision has the views listed below, under
``build/layout/final.*`` (base, 72 MHz) and ``build/layout/eco.*`` (ECO,
75 MHz).

==============  =============================================================
View            Contents
==============  =============================================================
``.gds``        layout merged with the kit's cell and SRAM layouts
``.def``        routed database in DEF, with fill
``.lef``        abstract of the tile
``.v``          netlist without fill, taps and decap; ``.pg.v`` with supplies
``.sdc``        constraints of the layout, with the port budgets as timed
``.*.spef``     parasitics at maximum, minimum and nominal RC
``.*.lib``      timing views at the slow, fast and typical corners, each
                written in a session of its own
``.pins``       pin order as placed: edge, position, pin and layer
==============  =============================================================

2 Connections
=============

The supplies VPWR and VGND enter on met5 pins at the west and east ends of
the met5 straps. The chip grid must join them there. The macros' vccd1 and
vssd1 are joined to the same nets inside the tile. The tile's own static
drop is held to the specification's 3% per rail with 5 mW for each macro,
so the chip grid's drop up to the tile's edge adds to it, and the chip's
budget must leave room for both.

Load and store sit against the abutted neighbour on the north edge, in its
pin order, which interleaves the four lanes bit by bit. The load source and
the message decoder share core_rst_n with the tile, so a core reset ends a
polynomial transfer on all three sides at once.

3 Clocks and resets
===================

core_clk enters on the west edge and ring_clk beside it. Both are
asynchronous to each other. The resets are asynchronous inputs with the
minimum lengths of the interface (160 ns each, with the clocks running).
test_mode and scan_en are static in functional use and tied low.

4 After power-up and after scan
===============================

The twiddle banks are not initialized by the tile. The boot code must send
LOAD_TWIDDLE with the 256 twiddle words before the first transform, and
again after any scan session. The words are given in the interface
document, section 8.

5 Test
======

The tile has 16 scan chains from scan_in[k] to scan_out[k], stitched by
location, each holding share-0, share-1 or public flops only. The chains
and their lengths are written to ``build/layout/scan_chains.txt``. Outside
test mode every scan_out is held low. Test mode is entered and left only
while both resets are asserted.
