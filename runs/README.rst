.. ---------------------------------------------------------------
.. README.rst : table of layout and sign-off runs
.. ---------------------------------------------------------------

Runs
====

Every run that decided something is listed below, with a record of its own
in this folder. Slacks are in ns at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold. "Flow" figures are the layout flow's own extracted
timing; "sign-off" figures are the sign-off command's. Overflow is the
number of global-routing edges short of tracks. Area is the standard-cell
area without fill, taps and decap, from the sign-off's placement check
where it ran. Timing through the SRAMs rests on their typical-only view
with a 10% derate and is an estimate.

===  =================================  ============  ==========  =========  =========  ========  =====  ===========  ========
Run  Stage reached                      Period (ns)   WNS         TNS        Hold WNS   Overflow  DRC    Area (um2)   Commit
===  =================================  ============  ==========  =========  =========  ========  =====  ===========  ========
01   placement, ideal clocks            13.889        0.000       0.000      -          -         -      -            6083af0
01   placement, ideal clocks            13.333        -0.465      -5.693     -          -         -      -            6083af0
02   routed base (flow)                 13.889        0.443       0.000      0.010      0         0      -            c25abfd
02   ECO, 2 rounds (flow)               13.333        0.059       0.000      0.039      0         0      -            c25abfd
03   whole sign-off, base               13.889        0.687       0.000      0.099      0         0      403,735      c25abfd
04   ECO, 2 rounds (flow)               13.333        -0.070      -0.070     0.127      0         0      -            49e7a2f
05   routed base (flow)                 13.889        0.521       0.000      0.102      0         0      -            86612ec
05   ECO, 1 round (flow)                13.333        0.010       0.000      0.102      0         0      -            86612ec
05   whole sign-off, base               13.889        0.631       0.000      0.114      0         0      402,783      86612ec
05   whole sign-off, ECO                13.333        0.069       0.000      0.114      0         0      402,904      86612ec
06   whole sign-off, base               13.889        0.581       0.000      -0.011     0         0      400,570      731e101
06   whole sign-off, ECO                13.333        0.093       0.000      -0.011     0         0      400,731      731e101
07   routed base (flow)                 13.889        0.239       0.000      0.137      0         0      -            0ce8b44
07   ECO, 1 round (flow)                13.333        0.045       0.000      0.137      0         0      -            0ce8b44
07   whole sign-off, base: PASS         13.889        0.505       0.000      0.116      0         0      408,604      0ce8b44
07   whole sign-off, ECO: PASS          13.333        0.123       0.000      0.116      0         0      408,708      0ce8b44
09   routed base (flow, new extract)    13.889        0.504       0.000      0.133      0         0      -            7ce9814
09   ECO, 1 round (flow)                13.333        0.018       0.000      0.133      0         0      -            7ce9814
09   sign-off timing, base              13.889        0.505       0.000      0.116      -         -      -            7ce9814
09   sign-off timing, ECO               13.333        0.018       0.000      0.116      -         -      -            7ce9814
10   whole sign-off, base: PASS         13.889        0.505       0.000      0.116      0         0      408,604      606093d
10   whole sign-off, ECO: PASS          13.333        0.018       0.000      0.116      0         0      408,682      606093d
11   whole sign-off, base: PASS         13.889        0.505       0.000      0.116      0         0      408,604      67eec0c
11   whole sign-off, ECO: PASS          13.333        0.018       0.000      0.116      0         0      408,682      67eec0c
12   routed base (flow), build 5        13.889        0.407       0.000      -          0         0      -            737e6fd
13   whole sign-off, base: PASS         13.889        0.408       0.000      0.133      0         0      421,837      abb7f7a
13   whole sign-off, ECO: PASS          13.333        0.109       0.000      0.106      0         0      421,927      abb7f7a
14   whole sign-off, base: PASS         13.889        0.408       0.000      0.133      0         0      421,837      d2f6609
14   whole sign-off, ECO: PASS          13.333        0.109       0.000      0.106      0         0      421,927      d2f6609
15   routed base (flow), build 10       13.889        0.489       0.000      -          0         0      -            9ece273
15   ECO, 1 round (flow), build 10      13.333        0.102       0.000      0.122      0         0      -            9ece273
16   whole sign-off, base: FAIL         13.889        0.491       0.000      0.154      0         0      -            9ece273
16   whole sign-off, ECO: FAIL          13.333        0.103       0.000      0.121      0         0      -            9ece273
17   whole sign-off, base: PASS         13.889        0.491       0.000      0.141      0         0      420,068      839ebae
17   whole sign-off, ECO: PASS          13.333        0.105       0.000      0.121      0         0      420,279      839ebae
18   irsina_ntt_b2 sign-off: FAIL       13.889        1.131       0.000      0.050      0         0      -            f2906ff
18   irsina_ntt_b2 sign-off: PASS       13.889        1.246       0.000      0.050      0         0      311,917      f70aa89
18   irsina_ntt_b2-eco sign-off: PASS   13.333        0.690       0.000      0.153      0         0      312,508      f70aa89
19   whole sign-off, base: PASS         13.889        0.491       0.000      0.141      0         0      420,068      fef2610
19   whole sign-off, ECO: PASS          13.333        0.105       0.000      0.121      0         0      420,279      fef2610
19   irsina_ntt_b2 sign-off: PASS       13.889        1.246       0.000      0.050      0         0      311,917      fef2610
19   irsina_ntt_b2-eco sign-off: PASS   13.333        0.690       0.000      0.153      0         0      312,508      fef2610
20   metal sign-off, first spares (u)   13.333        0.102       0.000      0.148      0         0      427,980      ff8e7aa
20   whole sign-off, base: PASS         13.889        0.497       0.000      0.103      0         0      428,307      56057cf
20   whole sign-off, ECO: record        13.333        0.102       0.000      0.144      0         0      428,367      b741ccc
21   whole sign-off, base: PASS         13.889        0.497       0.000      0.103      0         0      428,307      60152b0
21   whole sign-off, ECO: PASS          13.333        0.102       0.000      0.144      0         0      428,367      60152b0
21   whole sign-off, metal: PASS        13.333        0.101       0.000      0.144      0         0      428,367      60152b0
21   irsina_ntt_b2 sign-off: PASS       13.889        1.246       0.000      0.050      0         0      311,917      60152b0
21   irsina_ntt_b2-eco sign-off: PASS   13.333        0.690       0.000      0.153      0         0      312,508      60152b0
22   whole sign-off, base: PASS         13.889        0.497       0.000      0.103      0         0      428,307      33c1045
22   whole sign-off, ECO: PASS          13.333        0.107       0.000      0.144      0         0      428,391      33c1045
22   whole sign-off, metal: PASS        13.333        0.107       0.000      0.144      0         0      428,391      33c1045
22   irsina_ntt_b2 sign-off: PASS       13.889        1.246       0.000      0.050      0         0      311,917      33c1045
22   irsina_ntt_b2-eco sign-off: PASS   13.333        0.690       0.000      0.153      0         0      312,508      33c1045
23   irsina_ntt_f80 placement (u)       12.500        0.167       0.000      -          -         -      -            789a96e
24   irsina_ntt_f80 placement, copy     12.500        -0.136      -          -          -         -      -            b553adb
24   irsina_ntt_f80 sign-off: PASS      12.500        0.922       0.000      0.090      0         0      425,136      b553adb
25   whole sign-off, base: PASS         13.889        0.497       0.000      0.103      0         0      428,307      f5298d7
25   whole sign-off, ECO: PASS          13.333        0.107       0.000      0.144      0         0      428,391      f5298d7
25   whole sign-off, metal: PASS        13.333        0.107       0.000      0.144      0         0      428,391      f5298d7
25   irsina_ntt_b2 sign-off: PASS       13.889        1.246       0.000      0.050      0         0      311,917      f5298d7
25   irsina_ntt_b2-eco sign-off: PASS   13.333        0.690       0.000      0.153      0         0      312,508      f5298d7
25   irsina_ntt_f80 sign-off: PASS      12.500        0.922       0.000      0.090      0         0      425,136      f5298d7
26   irsina_ntt_lp, build 1 (flow)      13.333        0.329       0.000      0.020      -         0      -            working
26   irsina_ntt_lp, build 3 sign-off    13.333        0.322       0.000      0.079      -         0      -            working
26   irsina_ntt_lp sign-off: record     13.333        0.389       0.000      0.133      -         0      425,731      a397636
27   irsina_ntt_lp sign-off: record     13.333        0.488       0.000      0.144      -         0      426,065      c5abd41
28   release run: stopped (memory)      -             -           -          -          -         -      -            a9a45bd
29   whole sign-off, base: PASS         13.889        0.497       0.000      0.103      0         0      428,307      187d4cd
29   whole sign-off, ECO: PASS          13.333        0.107       0.000      0.144      0         0      428,391      187d4cd
29   whole sign-off, metal: PASS        13.333        0.107       0.000      0.144      0         0      428,391      187d4cd
29   irsina_ntt_b2 sign-off: PASS       13.889        1.246       0.000      0.050      0         0      311,917      187d4cd
29   irsina_ntt_b2-eco: disk full       13.333        -           -          -          -         -      -            187d4cd
29   irsina_ntt_f80 sign-off: PASS      12.500        0.922       0.000      0.090      0         0      425,136      187d4cd
29   irsina_ntt_lp sign-off: record     13.333        0.488       0.000      0.144      0         0      426,065      187d4cd
30   irsina_ntt_lp, build 11, 4 checks  13.333        0.403       0.000      0.061      -         -      -            e47aafd
31   whole sign-off, base: FAIL         13.889        0.678       0.000      0.119      0         0      421,140      e47aafd
31   irsina_ntt_f80 sign-off: record    12.500        0.829       0.000      0.127      0         0      423,778      e47aafd
31   irsina_ntt_lp sign-off: record     13.333        0.403       0.000      0.061      0         0      424,971      e47aafd
32   whole sign-off, base: record       13.889        0.604       0.000      0.050      0         0      422,249      0c77f93
32   whole sign-off, ECO: record        13.333        0.110       0.000      0.168      0         0      422,277      0c77f93
32   whole sign-off, metal: record      13.333        0.110       0.000      0.167      0         0      422,277      0c77f93
32   irsina_ntt_b2 sign-off: FAIL       13.889        0.526       0.000      0.118      0         0      312,707      0c77f93
32   irsina_ntt_b2-eco sign-off: FAIL   13.333        -0.000      -0.000     -          0         0      -            0c77f93
33   b2 base, margin 0.55 (flow)        13.333        1.436       0.000      0.057      -         0      -            3a873ae
33   b2 ECO, floor raised (flow)        13.333        0.129       0.000      0.146      -         0      -            3934e12
34   whole sign-off, base: PASS         13.889        0.604       0.000      0.050      0         0      422,249      3934e12
34   whole sign-off, ECO: PASS          13.333        0.110       0.000      0.168      0         0      422,277      3934e12
34   whole sign-off, metal: PASS        13.333        0.110       0.000      0.167      0         0      422,277      3934e12
34   irsina_ntt_b2 sign-off: FAIL       13.889        0.495       0.000      0.036      0         0      311,320      3934e12
34   irsina_ntt_f80 sign-off: PASS      12.500        0.829       0.000      0.127      0         0      423,778      3934e12
34   irsina_ntt_lp sign-off: PASS       13.333        0.403       0.000      0.061      0         0      424,971      3934e12
35   irsina_ntt_b2 sign-off: record     13.889        0.526       0.000      0.118      0         0      312,710      715bec9
35   irsina_ntt_b2-eco: record          13.333        0.129       0.000      0.163      0         0      312,722      715bec9
===  =================================  ============  ==========  =========  =========  ========  =====  ===========  ========

Records: run01_first_placement.rst, run02_first_route.rst,
run03_first_signoff.rst, run04_eco_near_miss.rst, run05_strap_pins.rst,
run06_shift_hold.rst, run07_signoff.rst, run08_capture.rst,
run09_correlation.rst, run10_release.rst, run11_release.rst,
run12_clock_structure.rst, run13_release_attempt.rst, run14_release.rst,
run15_sram_spine.rst, run16_release_attempt.rst, run17_release.rst,
run18_derivative.rst, run19_release.rst, run20_spares_metal.rst,
run21_release.rst, run22_release.rst, run23_f80_placement.rst,
run24_f80_signoff.rst, run25_release.rst, run26_low_power.rst,
run27_lp_clock_spacing.rst, run28_release_attempt.rst, run29_release.rst,
run30_mended_layouts.rst, run31_release_attempt.rst,
run32_tile_derivative.rst.
Runs 10 and 11 are release 1.0. Runs 13, 14, 16 and 17 are release runs
of release 1.1: run 13's sign-off passed on both revisions but two
bad-input cases of its own checks failed for another reason; run 14
passed with run 12's structure; run 16 failed the sign-off's electrical
check on one data net; run 17, with the SRAM pins' spine of run 15, is
release 1.1. Run 16 failed on both revisions on the electrical check
alone, and its figures are from its reports. The own checks' output of
the release run is in excerpts/own_checks_run17.txt, the clock tree
figures in clock_tree.rst, the clock slew in clock_slew.rst and the
picture of the base's core_clk distribution in clock_tree.png, all from
run 17.
Run 18 took the two-butterfly derivative irsina_ntt_b2 to its first
passing sign-off; its first whole sign-off, on commit f2906ff with the
bench's bank write check not yet committed, failed the design and record
checks. Run 19 is release 1.2: the tile's two revisions, with the same
figures and tables as run 17, and the derivative's two. Its own checks of
both levels are in excerpts/own_checks_run19.txt, the derivative's clock
tree, clock slew and hand-off check tables in clock_tree_b2.rst,
clock_slew_b2.rst, handoff_liberty_check_b2.rst and
handoff_sdc_check_b2.rst, and its pictures in layout_b2.png and
clock_tree_b2.png.
Run 20 built the tile's spare cells and the metal-only change: its first
metal sign-off (on the first spare groups, before the control groups)
failed the electrical check on 31 pins and the bench, coverage, mutant,
gate-level, power and record checks, since the patched bench and the
revision's design file were not final, and ran on scripts not yet
committed (marked u); the later rounds are in its record. Run 21 is
release 1.3: the tile's three revisions, recorded, and the derivative's
two against run 19. Its own checks of both levels are in
excerpts/own_checks_run21.txt, the tile's clock tree, clock slew and
hand-off check tables in clock_tree.rst, clock_slew.rst,
handoff_liberty_check.rst and handoff_sdc_check.rst (replacing run 17's),
the metal change's record, spare report and front-end comparison in
excerpts/metal_record_run21.txt, excerpts/spares_run21.txt and
excerpts/front_end_run21.txt, and its pictures in layout.png,
spares_metal.png and clock_tree.png.
Run 22 (run22_release.rst) is the release run of release 1.3, with the
timing ECO's skew within the clock span bound; its report excerpts are
excerpts/signoff_*_run22.txt and own_checks_run22.txt, the metal change's
record and front-end comparison metal_record_run22.txt and
front_end_run22.txt, and clock_tree.rst, clock_slew.rst and the tile's
hand-off tables are from it.
Run 23 placed the 80 MHz speed grade irsina_ntt_f80 for the first time,
at ideal clocks, on scripts not yet committed (u). Its record holds the
placed timing by path family and the cell area against the outline. Run
24 (run24_f80_signoff.rst) placed the speed grade's own units, with the
mask copy, and took it to a development sign-off (excerpt in
excerpts/signoff_f80_run24.txt, picture in layout_f80.png).
Run 25 (run25_release.rst) is the release run of release 1.4: all six
revisions, the speed grade recorded and the other five against their
records, with the tile's base and ECO revisions set beside the speed
grade; its excerpts are excerpts/signoff_*_run25.txt and
own_checks_run25.txt, the speed grade's hand-off tables
handoff_sdc_check_f80.rst and handoff_liberty_check_f80.rst, and its
picture layout_f80.png is redrawn from it.
Run 26 built the low-power part irsina_ntt_lp in the project's build
folder, five builds judged by the sign-off's power (116.66, 115.32,
113.23, 113.35 and 113.17 mW against the 115 mW goal); builds 1 and 3 ran
on uncommitted working trees whose changes landed in the commits named in
its record, and the final build's inputs are those of commit a397636. Its
record is run26_low_power.rst, its excerpts
excerpts/signoff_lp_run26.txt and own_checks_lp_run26.txt, its power
beside irsina_ntt-eco's power_run26.rst, its measures taken out one at
a time power_measures_run26.rst, the level comparison with
irsina_ntt-eco comparison_run26.rst (with irsina_ntt-eco's sign-off of
this session, excerpts/signoff_eco_run26.txt), and its picture
layout_lp.png.
Run 27 (run27_lp_clock_spacing.rst) rebuilt the low-power part with its
clock structure's nets at twice the spacing, in the project's build
folder on the inputs of commit c5abd41, and recorded its sign-off.
Run 28 (run28_release_attempt.rst), the first release run of release
1.5, ran out of memory with three levels side by side and was stopped.
Run 29 (run29_release.rst) is the release run of release 1.5 on commit
187d4cd: six revisions passed and the low-power part was recorded, but
the disk filled during irsina_ntt_b2-eco's sign-off and the tile's
hand-off checks, so it did not exit with 0; those parts were then run on
their own in its build folder (marked in its record). Its excerpts are
excerpts/signoff_*_run29.txt, its power beside irsina_ntt-eco's
power_run29.rst, and layout_lp.png is redrawn from it.
Run 30 (run30_mended_layouts.rst) laid every level out again on the
mended randomness buffer and count copy in the project's build folder and
took the low-power part's clock network through eleven builds to a
layout within its limits. Run 31 (run31_release_attempt.rst), the release
run of commit e47aafd, signed off and recorded the speed grade and the
low-power part (excerpts/signoff_f80_run31.txt, signoff_lp_run31.txt);
the tile failed the pin view check and its level and the derivative's
were stopped. Run 32 (run32_tile_derivative.rst) signed off the tile's
three revisions in the project's build folder with the scan ports from
the committed pin view and recorded them (excerpts/signoff_*_run32.txt);
both derivative revisions failed. signoff.csv keeps run 19's rows for the
derivative.
Run 33 (run33_derivative_eco.rst) tried the derivative's 75 MHz ECO on
copies of its build folder: a wider base repair margin, not adopted, and
the ECO's raised span floor (commit 3934e12), adopted.
Run 34 (run34_release_attempt.rst), the release run of commit 3934e12,
gave SIGNOFF PASS on the tile's three revisions, the speed grade and the
low-power part with their recorded figures unchanged
(excerpts/signoff_*_run34.txt), but the derivative took the tile's scan
pin view from its caller and failed the pin view check, and the tile's
written-constraints check failed by about 1 ps; both were mended
(0d06316, 715bec9) and the run did not exit with 0. The pictures
layout.png, clock_tree.png, spares_metal.png, layout_f80.png and
layout_lp.png are drawn from its build folder.
Run 35 (run35_derivative.rst) signed off and recorded both revisions of
the derivative on the mended RTL in the project's build folder
(excerpts/signoff_b2_run35.txt, signoff_b2_eco_run35.txt); layout_b2.png
is drawn from it.
The sign-off command's own figures of the last runs are in signoff.csv,
which it writes with --record.
