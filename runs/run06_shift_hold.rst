.. ---------------------------------------------------------------
.. run06_shift_hold.rst : third sign-off, shift hold and test_mode slew
.. ---------------------------------------------------------------

Run 06: third sign-off, shift-mode hold and test_mode's slew
============================================================

The layout of commit 731e101 (RTL with the reset synchronizer change)
passed 26 sign-off checks on the base and 27 on the ECO. Base setup slack
was 0.581 ns at 13.889 ns and ECO setup slack 0.093 ns at 13.333 ns, with
a disturbance of 0.26%. Three checks failed on both revisions (excerpts in
excerpts/signoff_base_run3.txt and excerpts/signoff_eco_run2.txt)::

    fail hold/shift/ff_n40C_1v95: -0.011136 ns, u_controller.u_command_request.request_slot[0]
         to u_controller.u_sequencer.g_command_sync[3].u_sync.first_stage; 6 of 15532 endpoints miss
    fail slew/func/ss_100C_1v60: 8 pins over; worst u_dom_converter.u_clock_gate.u_cell/SCE 1.698 ns (at most 0.75)
    fail qualified/u_controller.u_status_hold.cycles_held: ... no select, enable or clock gate ...

Diagnosis. In shift mode the ring domain runs on core_clk through the test
clock mux, so the crossing flops' inputs have same-clock hold checks that
the flow, repairing against functional constraints that keep the two clocks
apart, never saw. test_mode's net sits behind the flow constraints' case
analysis, which hides it from every repair after placement, so routing
left its slew at the clock gates' test enables where the global routes put
it. The held cycle count passes a synchronizer a bit, which is the
synchronizer scheme and not the qualified one.

Fix (commits 7569330 and 0ce8b44). The held cycle count is listed with the
synchronizers. A stage after the tree repairs hold against the shift
mode's own constraints with 0.2 ns in hand, and routing repairs
test_mode's net once more with its case analysis lifted. A first attempt
that moved the case analysis from test_mode to the mux's select pin freed
test_mode's paths to the reset bypass and the scan outputs, which then
failed setup by 2.7 ns against their port budget, so it was dropped.

===========================  ===============  ==============
Figure                       Run 06 layout    Rebuilt layout
===========================  ===============  ==============
Shift hold, ff (ns)          -0.011           see run 07
test_mode slew at SCE (ns)   1.698            under 0.75
Base setup, sign-off (ns)    0.581            0.505
Base hold, sign-off (ns)     -0.011           0.116
ECO setup, flow (ns)         0.054            0.045
ECO disturbance              0.26%            0.14%
===========================  ===============  ==============

The rebuilt layout's ECO needed, for the first time, the useful-skew step:
one delay buffer in front of g_butterfly[0].u_butterfly.u_share1.
first_output[10]'s clock pin.
