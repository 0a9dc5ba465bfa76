.. ---------------------------------------------------------------
.. design_review.rst : review findings, fixes and their tests
.. ---------------------------------------------------------------

==========================================
irsina_ntt design review
==========================================

The plan was reviewed before design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. A second reading of the plan added
cases S1 to S5. The findings, their fixes and the test or run that covers
each are listed below. A case whose cover is marked "open" has no passing
test yet.

====  ========================================  ========  ==========================================  ==========================================
Case  Failing case                              Severity  Fix                                         Covered by
====  ========================================  ========  ==========================================  ==========================================
R1    Converter's first product x0[0] AND       high      One operand remasked with 12 fresh bits     open
      x1[0] separates x = 0 from x = 1                    before the first gadget
R2    One command at a time: start to start     high      One queued command, started the cycle      open
      about 306 cycles                                    after the last write
R3    Core reset during the handshake reruns    high      Ring-domain abort flag, request seen low   open
      the command                                         after reset, toggle tag
R4    Core reset in mid-load leaves the         medium    Neighbours share core_rst_n; slot          open
      neighbours out of step                              undefined
R5    Counting out-of-range load shares joins   medium    Per-share reduction by one subtraction     open
      the shares                                          of q, nothing counted
R6    Share check fails a correct converter     medium    Labelling restarts at a product            open
                                                          register's output
R7    Ring reset released in mid-frame parses   medium    Parse nothing until an idle cycle          open
      a frame with no header
R8    STATUS refused while a command runs       medium    STATUS answered from ring copies           open
R9    ECO disturbance counted over all cells    medium    Logic instances only, each round recorded  open
R10   Leaving scan depends on scanned state     low       Resets asserted around test_mode changes;  open
                                                          twiddles reloaded
R11   Cell estimate lacked the mask buffer      low       Masks reduced before buffering; 38,200     open
S1    One-AND majority carry glitches on the    high      see the converter chapter                  open
      true carry
S2    STATUS reply collides with a following    medium    Requests padded to the reply's length,     open
      frame                                               replies written in place
S3    Asynchronous reset assertion can write    medium    Memory control reset synchronously         open
      to another slot
S4    scan_en may change only in reset, so no   medium    scan_en free while test_mode = 1           open
      capture is possible
S5    Core-reset flag reaches ring logic        medium    Flag passes two plain ring flops           open
      unsynchronized
====  ========================================  ========  ==========================================  ==========================================
