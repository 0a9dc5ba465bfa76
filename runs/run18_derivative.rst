.. ---------------------------------------------------------------
.. run18_derivative.rst : first layouts of the two-butterfly derivative
.. ---------------------------------------------------------------

Run 18: first layouts of irsina_ntt_b2
======================================

Run 18 took the two-butterfly derivative from its first synthesis to two
passing sign-offs on development builds (``make DESIGN_NAME=irsina_ntt_b2``,
8 threads a layout session), with the tile's scripts and the
derivative's own settings file. The layouts were rebuilt at each step and
not kept. The last step is the sign-off on commit f70aa89 whose figures
were recorded in ``runs/signoff.csv``.

1 Outline and channels
----------------------

The first synthesis with all ten macros gave 17,311 cells and
248,875 um2 with scan twins, so the outline at 45% and 1.5:1 is a core of
2,680.88 um by 1,787.04 um with channels of 70.50 um, as the plan
estimated. An earlier netlist that lacked twiddle bank B (nothing reads
its data, and synthesis removed it) gave channels of 40.1 um and stopped
the floorplan on its 60 um rule; the bank is now kept.

Placement met 13.889 and 13.333 ns at ideal clocks. A global route of the
placed database without a tree put 3,151 tracks over the adjusted
capacity on 1,214 tile edges, none over the real capacity, 141% of what
detailed routing fills at the tightest tile. Most of it lay on met2 in
the channel east of twiddle bank A at the north macro row, on nets of
the converter, store buffers and write crossbar. The flow's global route
after the tree gave 2,705 tracks on 1,617 edges and 111% at the tightest
tile (the tile: 1,603 tracks, 105%), two edges after the repair, and
detailed routing ended with no violation. The outline was fixed.

2 Clock structure
-----------------

=====  ==============================================  ====================================
Build  Change                                          Result
=====  ==============================================  ====================================
1      the tile's structure                            target of the balance 4.146 ns at
                                                       the tree stage; core_clk's edge
                                                       0.81 ns at the pin
2      test clock mux entry inverter at the pin        target 3.504 ns; routed, 2 pins over
                                                       0.25 ns, ring_clk 0.507 ns at the
                                                       mux's A0
3      the mux moved beside the root at the pins       3 pins over 0.25 ns routed, on the
                                                       north branch (0.266 ns)
4      north and south roots pulled halfway to the     4 pins over, on the converter gate's
       branch channel                                  output (0.266 ns)
5      pulled a quarter of the way                     worst clock pin 0.228 ns, none over
=====  ==============================================  ====================================

The cause of build 1 was the controller's place: the tile's sits beside
the clock pins, and the derivative's about 900 um away, so the pin drove
the long wire to the test clock mux on the same net as the root. Build 5
is the structure of the release (``CLOCK_MUX_AT_PIN`` and
``CLOCK_OUTER_ROOT_PULL`` 0.25 in ``flow/settings_b2.mk``, specification
section 12.8).

3 Sign-off
----------

The first whole sign-off of both revisions (build 2) failed two checks:
the design check, because the bench's bank write check was bound inside
the design, and the record check, which had no rows for the derivative.
The project's clock slew check failed on build 2's two pins, which is what
led to builds 3 to 5.
The bank write check now stands in a file of its own that the project's
bench runs build. On build 5 both revisions passed with ``--record``.

==========================================  ============  ============
Figure                                      Base          ECO
==========================================  ============  ============
Setup, func, ss_100C_1v60 (ns)              1.246         0.690
Hold, ff_n40C_1v95 (ns)                     0.050         0.153
ECO round, added and resized                -             148, 61
Disturbance                                 -             0.82%
Power (mW)                                  111.3         113.8
==========================================  ============  ============

The derivative meets 75 MHz before the ECO (0.686 ns in the flow), so its
one round only repairs hold, which was 0.050 ns at ff_n40C_1v95 in shift
and capture mode.
