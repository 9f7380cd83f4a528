.. ============================================================================
.. README.rst : table of runs
.. ============================================================================

=================
SEAFARER-CGW runs
=================

Each run is listed in the following table with the commit whose RTL and scripts
it used, the furthest stage it reached and its main figures. WNS and TNS are
setup at ss_100C_1v60 on clk_core unless noted, hold is the worst hold slack at
ff_n40C_1v95, and area is standard-cell area including taps. A dash marks a
figure that the run did not reach. Figures that rest on the SRAM timing views are
estimates, since those views are typical only.

========  ========  =============  ==========  =========  ========  =========  ===========  =========  ===============================
Run       Commit    Stage reached  WNS (ns)    TNS (ns)   Hold      Overflow   DRC          Area um2   Record
========  ========  =============  ==========  =========  ========  =========  ===========  =========  ===============================
01        9dd54ce   synthesis      -           -          -         -          -            497,000    01_trial_synthesis.rst
02        7a0a97e   global place   -4.93       -7,277     -         -          -            726,239    02_first_placement.rst
03        (tree)    global route   -0.754      -          +0.050    no conv.   -            679,423    03_clock_tree_and_congestion.rst
04        5557ccc   global route   -1.257      -567.6     +0.050    no conv.   -            731,331    04_rc1.rst
05        33af70b   tree           -0.345      -          +0.050    -          -            -          05_clock_tree_rework.rst
06        b8b7e3a   global route   -0.264      -          +0.050    no conv.   -            735,627    06_rc2.rst
07        000a7ba   global route   -0.753      -          +0.050    122,539    -            676,902    07_rc3.rst
08a       14255c1   detailed rte.  -0.960      -          +0.050    52,299     426,900      669,586    08_split_directory.rst
08b       34ea11c   global route   -0.074      -          +0.050    66,808     -            667,724    08_split_directory.rst
09        480afbb   GDS, signoff   -4.526      -6,091     -0.850    66,808     77,246       650,466    09_routed_rc5.rst
09r6      0805a17   GDS            -           -          -         66,727     531,090 (r)  -          09_routed_rc5.rst
10a       5a8c796   synthesis      -           -          -         -          -            -          10_table_reads.rst
10b       82ea763   RTL bench      -           -          -         -          -            -          10_granule_resets.rst
10d       c6844fa   RTL bench      -           -          -         -          -            -          10_bench_revision.rst
10e       341a918   tree           -0.639      -          +0.051    50,984     -            618,863    10_floorplan.rst
10f       94ef4e4   global route   -3.922 (p)  -          -         41,413     -            560,311    10_revised_netlist.rst
10g       e75990a   tree           -0.551      -          +0.050    41,413     -            560,311    10_revised_netlist.rst
11        87198a3   global route   -3.913 (p)  -          -         10,973     -            -          11_abc_buffers.rst
11rc8     87198a3   global route   -0.332      -          +0.049    22,268     -            591,928    11_abc_buffers.rst
12        e4c60a0   global route   -           -          -         3,037 (j)  -            -          12_line_ports.rst
12rc9     e4c60a0   global route   -0.382      -          +0.047    8,832      -            582,053    12_line_ports.rst
13        0b5f51a   global route   -           -          -         3,666 (j)  -            -          13_clock_clusters.rst
13rc11    b066036   global route   -0.356      -          +0.052    8,705      -            582,053    13_clock_clusters.rst
13rc12    86a0d44   global route   -0.408      -          +0.047    8,050      -            582,053    13_clock_clusters.rst
13rc13    0060033   global route   -0.410      -          +0.049    7,880      -            582,053    13_clock_clusters.rst
14rc17    430c507   global route   -0.179      -          +0.050    242        -            581,839    14_grid_and_strips.rst
14rc19    45cb8c0   global route   -0.477      -          +0.045    181        -            584,001    14_grid_and_strips.rst
14rc20    e7045e2   global route   -0.477      -          +0.045    122        -            584,001    14_grid_and_strips.rst
15rc21    926e6ce   detailed rte.  -0.118 (g)  -561.2     +0.052    0          15,347 (r)   583,859    15_first_clean_global_route.rst
15rc22    8c6471d   global route   -0.294 (g)  -557.2     +0.050    0          -            583,859    15_first_clean_global_route.rst
16rc26    8054c63   global route   -           -          -         1,161      -            -          16_routability_probes.rst
16rc27    8054c63   global route   -           -          -         1,420      -            -          16_routability_probes.rst
16rc30    8054c63   detailed rte.  -0.455 (g)  -554.2     +0.051    0          60,247 (r)   583,859    16_routability_probes.rst
16rc31    8054c63   global route   -           -          -         2,327      -            583,859    16_routability_probes.rst
16rc32    8054c63   global route   -           -          -         136        -            -          16_routability_probes.rst
16rc34    8054c63   global route   -           -          -         52         -            -          16_routability_probes.rst
16rc35    4e1e309   detailed rte.  -0.253 (g)  -549.0     +0.050    0          22,593 (r)   583,859    16_routability_probes.rst
17v0      4e1e309   global route   -0.384 (t)  -          +0.046    0          -            583,859    17_table_ports_and_stopped_route.rst
17v1      patch     global route   -0.699 (t)  -          +0.050    228        -            -          17_table_ports_and_stopped_route.rst
17v2      patch     global route   -0.657 (t)  -          +0.050    45         -            -          17_table_ports_and_stopped_route.rst
17v3      patch     global route   -0.728 (t)  -          +0.051    259        -            -          17_table_ports_and_stopped_route.rst
17rc35p   4e1e309   GDS, signoff   -2.128 (s)  -557.3     +0.038    0          3,209 (s)    598,291    17_table_ports_and_stopped_route.rst
18rc35    4e1e309   detailed rte.  -0.253 (g)  -549.0     +0.050    0          50,138 (r)   583,859    18_clock_slew_and_route.rst
18c20     066e434   global route   -0.167 (g)  -542.7     +0.051    0          -            583,859    18_clock_slew_and_route.rst
18c16     066e434   tree           -1.012 (t)  -          +0.051    -          -            583,859    18_clock_slew_and_route.rst
18c20m    probe     tree           -0.984 (t)  -          +0.050    -          -            583,859    18_clock_slew_and_route.rst
18c20s    probe     global route   -0.384 (g)  -544.6     +0.051    0          -            583,859    18_clock_slew_and_route.rst
18r35s    probe     tree           -0.188 (t)  -          +0.050    -          -            583,859    18_clock_slew_and_route.rst
18c20t    066e434   tree           -0.984 (t)  -          +0.049    -          -            583,859    18_clock_slew_and_route.rst
18rc36    066e434   detailed rte.  -0.420 (g)  -543.7     +0.050    0          18,647 (r)   583,859    18_clock_slew_and_route.rst
19h4      probe     global route   -0.428 (t)  -          +0.051    99         -            584,552    19_compare_hotspot.rst
19h5      probe     global route   -0.598 (t)  -          +0.050    82         -            584,398    19_compare_hotspot.rst
19h1      probe     global route   -0.819 (t)  -          +0.050    126        -            584,182    19_compare_hotspot.rst
19h3      probe     global route   -0.940 (t)  -          +0.050    849        -            585,889    19_compare_hotspot.rst
19h2      probe     global route   -0.591 (t)  -          +0.050    429        -            584,886    19_compare_hotspot.rst
19g36a    probe     global route   -0.419 (t)  -          +0.050    981        -            583,859    19_compare_hotspot.rst
19rc36p   066e434   GDS, signoff   -2.716 (s)  -614.7     +0.024    0          21,960 (r)   606,489    19_compare_hotspot.rst
20rc37    cfacc39   global route   -0.380 (t)  -553.7     +0.050    110        -            584,448    20_link_reset_and_joins.rst
20rc37p   9532eea   GDS, signoff   -5.182 (s)  -2,495     -0.066    110        33,108 (r)   603,485    20_link_reset_and_joins.rst
21rc38b   probe     global route   -0.608 (g)  -          +0.050    0          -            -          21_join_hold_and_lanes.rst
21rc38    a937972   GDS, signoff   -1.741 (s)  -733.4     +0.048    0          27,652 (r)   607,829    21_join_hold_and_lanes.rst
22rc39    3749194   GDS, signoff   -2.599 (s)  -870.3     +0.007    0          28,150 (r)   614,355    22_cut_answer.rst
========  ========  =============  ==========  =========  ========  =========  ===========  =========  ===============================

Run 15 changes only the flow after synthesis, on rc11's synthesis of freeze
4: macro top edges 0.2 um below a global-route cell boundary, no route
reserve on met3 and met4, no antenna round at global routing, and
``flow/clock_tune.tcl`` after the tree. Row 15rc21 is the flow of
``926e6ce`` (one antenna round) through global routing, its setup and TNS
after repair on the global routes' parasitics (g) and the hold slack after
that repair; its detailed route did not finish when run 15 was recorded, and its
DRC column gives the router's count after its last finished iteration (r),
not a deck's. Row 15rc22 is rc21's placement with the tree of ``e790f17``
and the global route of ``8c6471d``. Area is cells with taps on ``3_place``
(583,859 um2 against rc19's 584,001).

Run 16 probes the detailed route's limit on rc11's synthesis of freeze 4,
each variant from rc22's saved stages with the settings its record names.
Rows 16rc26 to 16rc34 are the variants whose global route ended with
overflow (the figure is the router's final total; their placements differ
from rc22's); 16rc30 is the table padded by two sites at legalization,
whose detailed route was stopped after iteration 1 (r). Row 16rc35 is
rc22's placement with clk_core's clock gates moved to their registers'
centroid before the tree, the flow that ``make signoff`` builds since
``4e1e309``; its DRC column is the router's count after its last finished
iteration when run 16 was recorded (r). Setup and hold are after repair on
the global routes' parasitics (g); area is cells with taps on ``3_place``:
rc31 and rc35 use rc22's, and rc30's legalization moves its cells without
adding any.

Run 17 builds freeze 4 and three RTL probes of the table's read ports from
synthesis with the kept flow of ``4e1e309``, four threads each. Row 17v0 is
freeze 4 (it repeats rc35 exactly); rows 17v1 to 17v3 are the probe
patches named in the record (v3 is ``runs/17_table_ports.patch``), each
ending in the flow's global route with overflow. Their setup and hold are
the flow's figures after the tree (t), with placement estimates. Row
17rc35p is rc35's global route with the detailed route stopped after
iteration 5 (19,414 router violations) and no post-route repair, taken to
GDS and through sign-off's gatesim, logic, timing, layout and deck groups:
WNS, TNS (func, ss_100C_1v60), hold (func, ff_n40C_1v95), the KLayout DRC
count (s) and the cell area are sign-off's figures on that layout, which
has 6,076 shorted net pairs, so they are not the design's reachable timing.

Run 18 works on the clock tree's slew from rc35's placement (``3_place``,
which a build from synthesis repeats), four threads each. Row 18rc35 is
rc35's detailed route at fourteen threads, stopped in iteration 2 (its
counts equal run 17's at eight threads; DRC gives iteration 1's). Rows
18c20 to 18c20t are tree probes (setup after the tree (t) or after repair
on the global routes (g)); "probe" marks settings that no commit holds
(c20m buffered the far macro pins at their leaf buffer, c20s and r35s split
leaves in four rounds). Row 18rc36 is the kept flow of ``066e434``
(clusters of 20 within 70 um, leaves split for slew), the variant that
``make signoff`` builds; its DRC column is the router's count after its
last finished iteration. Area is cells with taps on ``3_place``, which the
tree probes share.

Run 21 builds RTL freeze 6 (``a937972``) with the flow of ``96c7876``, which
adds a second partial blockage at the east channel's mouth. Row 21rc38b is
that blockage on rc37's saved floorplan (freeze 5) through global routing at
four threads: WNS is the repair's own figure on the global routes (g), and
no area was read. Row 21rc38 is ``make synth floorplan place cts grt``, then
``make drt`` stopped after iteration 5 (DRC gives the router's count then)
and ``make final``, taken through sign-off: WNS and TNS (func,
ss_100C_1v60) and hold (func, ff_n40C_1v95) are sign-off's figures on a
layout with shorts, and area is sign-off's cell area.

Run 20 builds RTL freeze 5 (``cfacc39``) with rc36's flow. Row 20rc37 is
``make synth floorplan place cts grt``: WNS and TNS are the tree step's (t),
and its global route ended with the overflow given, which stops the flow.
Row 20rc37p is rc37's tree with that global route kept by ``make grt-kept``
(commit ``4d7db62``, in ``9532eea``), no repair on the global routes, the
detailed route stopped after iteration 5 (DRC gives the router's count
then), taken to GDS and through sign-off: WNS and TNS (func,
ss_100C_1v60) and hold (shift, ff_n40C_1v95) are sign-off's figures on a
layout with shorts, and area is the standard-cell area of the own hold
report on its final database. Area of row 20rc37 is cells with taps on
``3_place``.

Run 19 reads where rc36's route stands and probes spreading the table's
compare, on the flow of ``066e434`` with the settings its record names
("probe": no commit holds them). Rows 19h1 to 19h5 start from rc36's saved
floorplan with a second partial blockage over the compare in global
placement; row 19g36a is rc36's tree with a global-route reserve over it.
Setup and hold are the tree step's figures (t), placement estimates (for
19g36a, rc36's tree); each global route ended with the overflow given, so
none was repaired on global routes or routed in detail. Area is cells with
taps on each probe's ``3_place``. Row 19rc36p is rc36's global route with
the detailed route stopped after iteration 5 (DRC gives the router's count
then) and no post-route repair, taken to GDS and through sign-off's timing
and layout groups: WNS and TNS (func, ss_100C_1v60), hold (shift,
ff_n40C_1v95) and area are sign-off's figures on a layout with 7,452
shorted net pairs.

Run 14 changes only the flow after synthesis, on rc11's synthesis of freeze
4: the met4 straps every 325.68 um in place of 27.14 um, the strips behind
the buffer columns kept for routing, the buffers' port-0 control turned to
the centre, the centre column's east band at half density in global
placement and a target density of 0.58. Row 14rc17 ran the flow of
``430c507`` with the grid at 162.84 um and the band set on the command line;
row 14rc19 the flow of ``45cb8c0`` and row 14rc20 the kept flow of
``e7045e2`` (met4 straps every 325.68 um), on rc19's placement and tree. The record gives the intermediate
variants (rc14o 2,801, rc14 1,449, rc15 817, rc16 467 overflow) and the
clock and hold reports of rc19.

Run 13's first row is a probe RTL (each table entry naming its own next
intervention target), judged with ``make judge`` on its placement (rc10) and
reverted. Row 13rc11 is freeze 4 built from synthesis with the kept flow of
``dcbc9a8`` (clock gates clustered), and row 13rc12 the kept flow of
``86a0d44`` (register sinks clustered in up to 30 within 100 um, and the
builder's late delay buffers bypassed) from rc11's placement, and row 13rc13
the flow's global route, at four threads, of probe k4's tree (the kept flow
of ``0060033``, which also buffers early registers). Both give
setup and hold after the tree with placement estimates, the flow's own
global route overflow and cells with taps on ``3_place``. The record gives
the router's spread over iteration counts and the placement and clock
probes of the run.

Run 12 is RTL freeze 4 (two shared line ports of the table) with the
flow's constraints timing the scan inputs against clk_core. Its row 12 gives
``make judge`` on rc9's placement, marked (j); row 12rc9 is the kept flow at
eight threads: setup and hold after the tree with placement estimates, the
flow's own global route overflow (6,014 of it over the macros), and cells
with taps on ``3_place``. The probes of the run (one line port, table
padding, clock-gate clustering) are in its record.

Run 11 is the probe of the synthesis buffers on rc7's netlist (variant rb,
four threads) with the overflow of ``make judge``; the record gives the
other probes of that run, all with more overflow. Run 11rc8 is the kept flow
on RTL freeze 3 at eight threads. Its setup and hold are after the tree and
its repair with placement estimates, its overflow is the flow's own global
route with pin access (``make judge`` on its placement gave 8,462), and its
area is cells and taps on ``3_place``.

Run 10a synthesized the design with its hierarchy kept, before and after the
table reads moved into read ports of the table, with ``scripts/unit_area.py``
at the typical corner and without scan. Its cell and area figures per unit
are in its record and compare only with each other, so the area column has
none.

Run 10d is a revision of the testbench, run on the RTL alone, so it has no
layout figures. Its record gives the runs that failed on the RTL before
run 10b.

Run 09 is rc5 taken through the initial pass of detailed routing (542,685
router violations), fill and GDS, with the whole sign-off run on it. Its WNS,
TNS, hold (shift mode, ff_n40C_1v95), DRC count and area are sign-off's
figures on that layout, which has 184,430 shorts, so they are not the design's
reachable timing. Its rows in ``runs/signoff.csv`` were written by ``signoff
run --record``. Run 09r6 is rc6, the same flow with the scan stitch fix of
commit 0805a17, taken to GDS to check that fix; its DRC figure, marked (r), is
the router's count after the initial pass, and only the crossings check ran
on it.

Run 10b changed the RTL (granules and RETRY, crossing resets, lane heads) and
ran only the testbench on it, so no figure of its row comes from a layout.

Run 10c checks the protocol models only, so it has no row in the table
(record ``10_model_two_homes.rst``).

Run 10e placed one synthesis of the RTL before runs 10a and 10b on five
floorplans and judged each at global routing with ``make judge``. Its row is
the chosen cross arrangement: WNS and hold are the flow's figures after the
tree, the overflow is the judge's global route of ``3_place`` and the area is
on ``3_place``.

Run 10f synthesized the revised RTL with the stock settings and judged
placements at global routing. Its WNS, marked (p), is the ring's at placement
before any repair, its overflow that of the cross at density 0.62 (pE), and
its area is pE's cell and tap area on ``3_3_place_gp``.

Run 10g is rc7, the release variant rebuilt from the landed files through the
tree, with the judge's overflow of its placement; WNS and hold are the flow's
figures after the tree with placement estimates.

Runs 08a (rc4) and 08b (rc5) are on the split directory. WNS is the flow's
figure after the tree, and rc4's DRC count is the router's own at the end of
its first iteration; its second iteration was stopped, so rc4 has no routed
database. rc5's placement is from commit bcd1625, and its one-iteration detailed
route (commit 34ea11c) was stopped at 70% with 575,803 violations.

Run 07 routes through its overflow. Its detailed route was stopped at 90% of
the first iteration, and its variant rc3u, finished to GDS without detailed
routing, carries the first whole sign-off run (record 07).

Run 03 used the working tree between commits 4fc28c0 and 116e56c (record 03
explains), so it names no commit. Run 02 was at TABLE_DEPTH 32 in the planned
outline; later runs are at 24. Up to run 08, hold is the slack that the flow's repair
reached with placement estimates, not a signed-off figure. Until run 08 no run
had finished an iteration of detailed routing, and until run 09 none had a
routed database.

The own checks were each seen to fail on their bad inputs in ``tests/cases``
(``make own-faults``). ``flow/place_checks.tcl`` was seen to fail on a real bad
input: the grid check on the floorplan while its tie cells sat unplaced on each
other (PSM-0069), and the supply check on a placement whose repair buffers were
not yet connected (25,344 pins). Both led to fixes in the flow.
The extended scan_ends rule of ``scripts/check_floorplan.tcl`` was seen to
fail on a real bad input as well: rc5's placement, where a synchronizer's
first stage ends chain 7's link segment (record 09).
