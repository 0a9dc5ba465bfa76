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
each are listed below. The make targets named in the last column run the
tests, and the bench runs are those of the top-level testbench.

====  ======================================  ========  ======================================  ==============================================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ==============================================
R1    The converter's first product x0[0]     high      One operand remasked with 12 fresh      Probing test of the converter, secrets 0/1,
      AND x1[0] separates x = 0 from x = 1              bits before the first gadget            0/254, 1/3328, 2047/2048 (make probing);
                                                                                                it finds the leak in the unremasked variant,
                                                                                                and the share check fails on that variant
                                                                                                (make check-shares-cases)
R2    One command at a time: about 306        high      One queued command, started the cycle   Bench run workload: 283 cycles start to start
      cycles start to start                             after the last write
R3    A core reset during the handshake       high      Ring-domain abort flag, request seen    Controller unit bench (a reset in each phase,
      reruns the command                                low after reset, toggle tag             both release orders); bench run core_reset
R4    A core reset in mid-load leaves the     medium    Neighbours share core_rst_n, the slot   Bench run core_reset (mid-load and mid-store,
      neighbours out of step                            is undefined                            neighbours reset alongside)
R5    Counting out-of-range load shares       medium    Each share reduced by one subtraction   Bench run load_range; share check on the
      joins the shares                                  of q, nothing counted                   final netlist (make check-shares)
R6    The share check fails a correct         medium    Labelling restarts at a product         Share check passes on the synthesized and
      converter                                         register's output                       final netlists and fails on a joined gate
                                                                                                (make check-shares-cases)
R7    A ring reset released in mid-frame      medium    Nothing parsed before an idle cycle     Controller unit bench and bench run
      parses a frame with no header                                                             ring_reset (release at every byte offset)
R8    STATUS refused while a command runs     medium    STATUS answered from ring copies        Bench run ring (STATUS during a transform,
                                                                                                a load and a store)
R9    ECO disturbance counted over all        medium    Logic instances only, each round        ECO script's round records and the ECO
      cells is too kind                                 recorded                                configuration's goal eco_disturbance_pct
R10   Leaving scan depends on scanned state   low       Resets asserted around test_mode        Scan shift simulation ending with the exit
                                                        changes, twiddles reloaded              sequence and two transforms (make scan-shift)
R11   The cell estimate lacked the mask       low       Masks reduced before buffering          Cell count by unit at the first synthesis
      buffer                                                                                    (specification, section 2)
S1    A one-AND majority carry glitches on    high      Carry written as b ^ (a^b)(b^c), with   Converter chapter, section 3; glitch-extended
      the true carry, and both planned                  operands whose sharings are             probing test, which passes the converter and
      checks pass it                                    independent                             finds the leak in the majority variant
S2    A STATUS reply collides with a frame    medium    Requests padded to their reply's        Controller unit bench and bench run ring
      forwarded one idle cycle later                    length, replies written in place        (STATUS followed by a foreign frame)
S3    Asynchronous reset assertion can        medium    Memory control reset synchronously,     Memory-control reset check on both netlists
      reach address and enable registers at             from a reset synchronized on            (make check-macro-resets), which fails on a
      different times and write another                 assertion too                           read address flop with an asynchronous reset;
      slot                                                                                      the race itself cannot be simulated
S4    scan_en may change only in reset, so    medium    scan_en free while test_mode = 1 and    Load-capture-unload in the scan shift
      no capture is possible                            the resets are released; a capture      simulation (make scan-shift); the
                                                        mode in the constraints                 capture mode is timed and judged in
                                                                                                both sign-off runs with func and shift
S5    The core-reset flag reaches ring        medium    Flag passed through a two-flop reset    Sign-off crossings check of the reset
      logic without a synchronizer                      synchronizer and two plain ring flops   schemes; controller unit bench; top
                                                                                                bench core_reset run, exact ring edges
M1    The twiddle data register loads in      low       No change. The register drives only     Cannot be seen at the ports, so no bench run
      every cycle, not only with load_ready             the twiddle banks' write data, which a  covers it. Bank contents and all outputs are
      in LOAD_TWIDDLE (a mutant of the                  bank takes only in the cycle after a    the same, and only the register's value
      sign-off's mutant check)                          transfer, and the register took that    between writes differs. During a LOAD it would
                                                        beat at the transfer in both versions   hold load_data[31:0], both shares of lane 0,
                                                                                                so the enable is kept for masking (irsina_ntt
                                                                                                interface, section 4.2)
M2    A twiddle bank's write port is          low       No change to the design. Behind its     The sign-off's mutant check of the
      selected at every edge in the                     gate the port is clocked only in a      low-power part lists it as survivor 104
      low-power part (the wrapper's                     twiddle load's cycles and the one       (run 26): its bench is built without the
      ~write_enable stuck at 0, a mutant                after each beat. A trace of the         checks bound inside the design. The
      of the sign-off's mutant check)                   transform case with the mutant in the   project's bench runs catch it in all nine
                                                        first twiddle bank: beats 0 to 3 in     cases (bank write check: address 04 written
                                                        consecutive cycles, then a cycle        twice in one pass; macro clock check: port 0
                                                        without a beat in which the port wrote  clock stopped after a selected edge). make
                                                        address 04 with the data then on its    bench-mutant-cases plants it in that bank
                                                        inputs, before beat 4 wrote it again.   alone (tests/cases/
                                                        The sign-off's bench passed on it, so   lp_twiddle_port_selected.patch) and must
                                                        the repeated writes left every word     fail the bank write check; it runs in CI and
                                                        that a transform reads as loaded        in the own checks
M3    The ring domain's STATUS count copy     low       No change to the design. The fault      make bench-ring-count (tests/unit/top/
      stays 0 after a ring reset while a                moves the count's toggle at each        tb_ring_reset_count.sv), at the ports: four
      transform writes back (the low-power              write, so the ring's copy, emptied by   minimum ring resets in each of eight
      part's address unit offering the cycle            the ring reset, is refilled only        transforms, each followed by the earliest
      count at every write, not at the last             between two layers' write-backs. The    STATUS. All 32 counts read 280 on the RTL;
      alone: a one-line fault that every CI             locked bench judges a STATUS count      with the fault 11 of 32 read 0 at 13.333 ns.
      test passed)                                      only from the twelfth ring edge after   make bench-ring-count-cases plants it
                                                        a ring reset and passes with the fault  (tests/cases/
                                                        in all nine cases                       lp_cycles_valid_every_write.patch) and must
                                                                                                fail; both run in CI and in the low-power
                                                                                                part's own checks. The tile's same line,
                                                                                                planted in a copy of its RTL and run at
                                                                                                13.889 ns, read 0 in 9 of 32
====  ======================================  ========  ======================================  ==============================================

Derivative with two butterflies
===============================

A reading of the plan for irsina_ntt_b2 against the released RTL added
cases D1 to D6, listed below with their fixes and the test or run that
covers each. The derivative's one surviving mutant, 101, is the change of
row M1 in the same load engine, and M1's argument holds for it.

====  ======================================  ========  ======================================  ==============================================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ==============================================
D1    The derivative's generate branches in   high      The derivative has its own top and      make tile-netlist in CI: the tile's netlist
      the shared RTL would change the                   its own versions of the six changed     equals release 1.1's SHA-256, and one swapped
      tile's netlist and so its released                units in files of their own; the        gate is seen to fail it (make
      databases                                         tile's files change only in the         tile-netlist-cases); the record check of both
                                                        elaboration guard, which adds no cell   tile revisions in release run 19
D2    One transform write enable to all four  high      Per-bank write and read enables of the  Bench at 2: every run, exact results and store
      banks: each pair overwrites the other             issued pair (specification, section     shares; the bank write check fails on any word
      pair's words one edge apart                       12.3)                                   written twice in one pass, and a planted
                                                                                                double write is seen to fail at both sizes
                                                                                                (make bench, make bench-cases); the model's
                                                                                                all_bank_writes fault
D3    Twiddle B would need a new mux, and a   medium    Bank A at the issued pair's address;    Bench at 2: exact store shares of the tile's
      beat popped at pair 0 gives pair 1 the            four generators take the beat's two     model, the same at both sizes
      next beat's masks                                 halves, and the beat is released when
                                                        pair 1 issues
D4    A bench bound of 300 and a cycle        medium    Bound 600 at 2, one formula 7 x (I +    Sign-off bench and goals of irsina_ntt_b2:
      formula of 511 that disagrees with                L - 1) + 3 (283 and 507)                507 cycles against 600 (run 19); the model's
      the specification                                                                         cycle checks at both sizes
D5    70 um channels hold only at about       medium    Outline from the derivative's first     Floorplan check (45.00%, 1.5:1) and the first
      0.25 mm2 of cells with scan                       synthesis with scan, channels judged    global route: 2,705 tracks over the adjusted
                                                        at global route                         capacity, none over the real one, no routing
                                                                                                violation (specification, section 12.7; run
                                                                                                18)
D6    Unused reads at two butterflies waste   low       Read enables of the issued pair only,   The sign-off's power on the sustained workload:
      power                                             as in D2                                111.3 mW against the tile's 123.9 mW, 77.8 and
                                                                                                77.7 mW of it in the SRAMs with their assumed
                                                                                                5 mW each (run 19); the bench's bank enable
                                                                                                count at 2 (make bench), which fails on a
                                                                                                planted extra read enable (make
                                                                                                bench-enable-cases)
====  ======================================  ========  ======================================  ==============================================

Spare cells and the metal-only change
=====================================

A reading of the plan for spare cells and the *twiddles loaded* flag in
metal (specification, section 13) against the requirements, the released
RTL and the sign-off's documented checks gave the cases below. They are
numbered S1 to S5 within this section and are not the S rows of the first
table.

====  ======================================  ========  ======================================  ==============================================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ==============================================
S1    The core flag would be clocked by the   high      The flag takes a core_clk leaf with     The sign-off's equivalence and crossings
      ring clock through the test clock mux,            no clock gate; only the synchronizer's  checks on irsina_ntt-metal (the flag's
      sample the one-cycle finish pulse at              two flops take a leaf behind the mux    synchronizer listed); the patched bench's
      40 ns edges and miss it                                                                   twiddles cases (make metal-bench)
S2    The new behaviour behind a top-level    high      The change is a patch in ``eco/``       The sign-off's RTL, equivalence, bench and
      parameter could not be selected in                applied to a copy; irsina_ntt-metal     mutant checks on irsina_ntt-metal; the
      sign-off, and the frozen RTL would be             names the copy and its synthesized      patched bench's twiddles case on the
      edited                                            netlist                                 unpatched ECO netlist, which must fail on
                                                                                                STATUS bit 6 alone (make
                                                                                                metal-trace-unpatched, and on the patched
                                                                                                netlist make metal-trace-cases); make
                                                                                                tile-netlist
S3    The nearest leaf can be gated,          medium    Leaf chosen by query: no clock gate,    The metal stage's record of the leaves chosen;
      delayed or at its transition limit                no delay cell of its own, transition    the clock slew and clock tree tables and the
                                                        at ss within limit after the change     sign-off's hold in every mode on
                                                                                                irsina_ntt-metal
S4    The kit's spare-cell macro cannot be    medium    Groups of the kit's ordinary cells,     Specification, section 13.1; the metal stage
      used                                              tied by tie cells                       uses those cells
S5    An own base-layer check would copy the  medium    ``[frozen]`` with the ECO revision's    The sign-off's frozen check on
      sign-off's and fail on renamed spares             DEF, keeping base_layers, ports, pins,  irsina_ntt-metal; the GDS comparison below
                                                        pin order, outline and met5/via4;       mcon with its drawn-poly bad input (make
                                                        used spares keep their names; the own   check-front-end, check-front-end-cases)
                                                        check compares the GDS below mcon
====  ======================================  ========  ======================================  ==============================================

The 80 MHz speed grade
======================

A reading of the plan for the speed grade irsina_ntt_f80 (specification,
section 14) against the requirements, the released RTL, run 21's timing
and the project's scripts gave the cases below.

====  ======================================  ========  ======================================  ==============================================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ==============================================
F1    The level's name is not its module's,   high      The level's settings name its module,   The speed grade's hand-off folder with its
      and the scripts take one for the other            period and revisions (the base alone    Liberty and constraints checks at 12.5 ns; the
                                                        for irsina_ntt_f80); the hand-off       bad input of a base view written at another
                                                        checks link HANDOFF_MODULE and fail a   level's period (make handoff-cases,
                                                        view whose core_clk period is not the   tests/cases/handoff_sdc_period.py)
                                                        revision's
F2    The shared constraints and synthesis    high      CORE_PERIOD and CORE_SETUP_UNCERTAINTY  make tile-netlist against release 1.1; the
      inputs carry the 72 and 75 MHz values             from the level's settings and the       record checks of the five released revisions
                                                        sign-off's mode variables; the shared   in the release run; the speed grade's
                                                        files default to 13.889 and 0.417 ns;   constraints as the sign-off reads them (sdc
                                                        benches, clock and hand-off sessions    check at 12.5 ns)
                                                        run at the revision's period
F3    The plan's named fix is in the RTL      high      A copy of the mask delay line's last    The placed table by path family before and
      already, the cause lies elsewhere, and            stage for each share half (rtl_f80/),   after the copy (runs 23 and 24, make
      its stop rule is too loose                        cycle-exact with L = 9; every family    path-families); the sign-off's setup with
                                                        tabled from the first placement; RTL    the locked 0.100 ns goal; the locked bench
                                                        work stops at about -0.3 ns placed
F4    A release run with --record would       medium    Records per level: make signoff passes  The record checks of the five released
      rewrite the tile's records                        SIGNOFF_RECORD to the levels of         revisions in release 1.4's run
                                                        RECORD_LEVELS alone, the speed grade
                                                        at release 1.4
F5    The fixed outline bounds the area, and  medium    Cell area with scan at most about       The floorplan check's utilization on the speed
      the plan gave no budget                           385,000 um2 at the floorplan (46% of    grade's netlist with scan; make path-families
                                                        the core), measured at the first        (area against the ceiling)
                                                        synthesis at 12.5 ns; each fix costed
====  ======================================  ========  ======================================  ==============================================

The 75 MHz low-power part
=========================

A reading of the plan for the low-power part irsina_ntt_lp (specification,
section 15) against the requirements, the released repository, the kit's
SRAM views and netlist and the sign-off's documented checks gave the cases
below.

====  ======================================  ========  ======================================  ==============================================
Case  Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ==============================================
L1    A gated macro clock stops low in the    high      Each port's gate is open in every       The macro clock check, bound to every macro
      middle of the macro's access: the                 cycle in which the port is selected     port in the project's own bench runs
      macro registers its chip select on the            and in the cycle after it (enable =     (tb/macro_clock_check.sv); its bad input, a
      rising edge and keeps the wordline on             select or the previous cycle's          gate that follows the select alone (make
      through the low phase, and the kit's              select), so the macro registers its     bench-macro-clock-cases,
      model cannot show it                              deselect before its clock stops; the    tests/cases/lp_gate_select_alone.patch). The
                                                        previous-cycle flops take no reset      check also failed the first bank wrapper,
                                                                                                whose synchronous reset cleared the
                                                                                                previous-cycle select at the edge after a
                                                                                                selected edge
L2    The tile's clock structure would not    medium    Gates whose only load is a macro        The clock tree figures of the low-power part
      build the gated macro pins as planned             clock pin are a class of their own:     (span over every core_clk sink with the gated
                                                        placed beside the pin outside the       macro pins, their insertion against
                                                        macro's halo, fed from the column's     CLOCK_MACRO_GATE_ESTIMATE, clock-path
                                                        tap, balanced as part of the pin's      transition); the path families after the
                                                        sink with its delay cells between       tree and after routing; the record checks
                                                        the gate and the pin and a strong       of the released revisions, whose routed
                                                        cell next to the pin                    databases come out unchanged
L3    The power estimate had no margin        medium    The twiddle bank B measure is dropped;  The sign-off's power on the workload against
                                                        the register gates are chosen from a    the locked 115 mW goal, with the table by
                                                        table of flop count, enable and idle    group and unit beside irsina_ntt-eco's (make
                                                        fraction (make register-groups); the    power-measures, which also takes each
                                                        repairs aim at the 0.100 ns goal        measure out in turn)
                                                        plus a reserve; every measure is
                                                        judged by the sign-off's power
====  ======================================  ========  ======================================  ==============================================
