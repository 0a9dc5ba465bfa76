.. ---------------------------------------------------------------
.. run05_strap_pins.rst : grid fed at the strap ends, second sign-off
.. ---------------------------------------------------------------

Run 05: grid fed at the strap ends, second sign-off
===================================================

The power grid made each met5 strap a supply pin along its whole length,
so run 03's drop (0.038%) described a grid fed everywhere. The grid now
keeps only the 1.6 um end pieces of each strap as pins, 134 a net, on the
west and east edges where the chip grid joins the tile. The same run built
the ports' buffers and the scan outputs' gates inside placement's
test_mode window and added the useful-skew step to the ECO.

The flow met 13.889 ns with 0.521 ns of setup slack and 0.102 ns of hold,
and one ECO round met 13.333 ns with 0.010 ns, after resizing 27 and
adding 22 of 33,705 logic instances (0.15%); no clock pin needed a skew
buffer.

The sign-off command then ran on both revisions (commit 86612ec), with 27
checks passing on each. It read 0.631 ns of setup slack on the base at
13.889 ns and 0.069 ns on the ECO at 13.333 ns, 0.114 ns of hold on both,
an ECO disturbance of 0.17% (22 added, 27 resized, 8 moved), no DRC marker,
and a worst static drop of 0.37% (6.7 mV) fed from the strap ends, against
the 3% limit. Excerpts: excerpts/signoff_base_run2.txt and
excerpts/signoff_eco_run1.txt. Every check passed but these:

======================  ==================================================  =====================================
Check                   Finding                                             Fix (commit a4a39ac)
======================  ==================================================  =====================================
crossings (both)        reset synchronizer's first stage fed two flops;     the synchronous chain samples the
                        command word listed as qualified, but each bit      release stage; command word listed
                        passes its own synchronizer                         with the synchronizers
electrical (base)       test_mode's tree: 0.92 ns slew at the clock         25% slew margin at placement, where
                        gates' test enables (limit 0.75)                    its case analysis is lifted
frozen (ECO)            8 resized cells moved by one site in                placement left out of [frozen];
                        legalization                                        moves count in the disturbance
======================  ==================================================  =====================================
