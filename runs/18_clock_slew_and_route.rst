.. ============================================================================
.. 18_clock_slew_and_route.rst : run 18, clock slew at the leaves, rc36's route
.. ============================================================================

=================================================
Run 18: clock slew at the leaves, rc36's route
=================================================

Commits: RTL freeze 4 (``cf9a5a1``); the flow of ``4e1e309`` for rc35's
route at fourteen threads, and the flow of this run's commit for the tree
probes and rc36. Every tree probe started from rc35's saved placement
(``3_place``, which a build of freeze 4 from synthesis repeats exactly, run
17) and ran the project's own targets, ``make cts grt VARIANT=...
ORFS_ARGS="NUM_CORES=4 ..."`` with the settings that each row names, four
threads each, side by side. The slew counts and the marker binning below
came from scripts outside the repository; insertion and skew are the
project's clock report (``scripts/clock_report.py``) with placement
estimates, and hold buffers its hold report.

1. The detailed router repeats across thread counts
===================================================

rc35's detailed route (``make drt VARIANT=rc35``, the kept flow of run 16)
was started again at fourteen threads in place of eight. Its iterations 0
and 1 ended at 68,534 and 50,138 violations, the counts of rc35p's route at
eight threads (run 17), in 10 min 20 s and 11 min 16 s against 15 min 49 s
and 15 min 35 s. The route was stopped during iteration 2, since its first
six iterations were already known (run 17) and the remaining ones could not
end within the session at about ten minutes each.

2. Where the router's markers stand
===================================

The router's report of rc35p (after iteration 5, 14,406 markers: met1 7,355
shorts and 3,015 spacing, met2 2,166 and 1,142, met3 543, met4 108, cut
spacing 61) binned into 100 um tiles: 8,439 markers (59%) lie in the box x
800 to 1,000 um, y 1,200 to 1,500 um, the table's compare (run 16 section
1), and the rest mainly at the strip mouths (613 at x 1,000 um, y 400 um;
453 and 449 at the north directory row's pins) and in the south of the
centre column (733 at x 800 um, y 600 um). The six tiles of the box hold
1,472 to 2,278 signal pins each (the 85 logic tiles: mean 1,584); three
tiles of the south column hold more (2,327 to 2,508) with 57 to 733
markers. Pin count alone does not order the tiles, which agrees with run
16's reading (the global route's met2 to met4 demand in the compare, rc30's
padding routing worse).

3. Clock slew at tt_025C_1v80
=============================

Sign-off's clock item failed on rc35p at 280.53 ps against 150 ps at
tt_025C_1v80 on 1,914 of 10,441 clock pins (run 17). By placement estimate
on rc35's saved tree, 911 of 10,489 register and macro clock pins are over
150 ps at tt, so the cause is the tree, not the stopped route's detours:

- 431 on clk_core's register leaves (up to 30 sinks within 100 um on one
  clkbuf_16, fed with 0.12 to 0.14 ns at the leaf buffer's input);
- 411 on the table's gated payload leaves: an entry's registers spread over
  up to 300 x 600 um, four leaves of 8 to 15 each spanning up to 300 um;
- 69 on clk_link's register leaves;
- the four buffer macros' clk1 pins at 0.28 to 0.36 ns, hung on leaves 400
  to 750 um away (their outer faces open onto the west and east corridors,
  where no register sits, ``flow/post_cts.tcl``).

At the slow corner a clock pin's slew was 1.43 to 1.53 times its tt slew on
the same tree, and tt 150 ps stood at 0.226 ns.

==========  =====================================  ==========  ======================  ======================  =========
Probe       Tree settings                          Pins over   clk_core ins. / skew    clk_link ins. / skew    Setup
==========  =====================================  ==========  ======================  ======================  =========
rc35        clusters of 30 within 100 um           911         3.480 / 0.487           3.280 / 0.389           -0.384
c20         clusters of 20 within 70 um            472         3.401 / 0.477           3.246 / 0.546           -0.253
c16         clusters of 16 within 60 um            478         3.400 / 0.464           3.197 / 0.455           -1.012
c20m        c20, far macro pins buffered at leaf   416         3.593 / 0.669           3.494 / 0.794           -0.984
c20s        c20, leaves split, four rounds         61          3.439 / 0.515           3.246 / 0.546           -0.237
r35s        rc35, leaves split, four rounds        499         3.589 / 0.596           3.565 / 0.458           -0.188
c20t        c20s, six rounds, far pins buffered    41          3.644 / 0.860           3.502 / 0.802           -0.984
c20u        c20s, six rounds (rc36, kept)          60          3.439 / 0.515           3.246 / 0.546           -0.419
==========  =====================================  ==========  ======================  ======================  =========

Pins over: register and macro clock pins over 150 ps at tt_025C_1v80 by
placement estimate. Insertion and skew: ss_100C_1v60 by placement estimate,
func and shift alike (pclk 3.064 to 3.066 / 0.121 to 0.123 ns on the c20 and c16 probes, 3.287 /
0.123 on rc35). Setup: WNS at ss_100C_1v60 after the tree step's repair, the
flow's report (rc35: after the tree, run 17's v0).

- Smaller clusters (c20) halve the register leaves' misses and shorten the
  trees (pclk 3.287 -> 3.066 ns) but leave the gated payload leaves, which
  the builder does not cluster. 16 within 60 um (c16) gave no fewer.
- ``flow/leaf_slew.tcl`` splits each clock leaf whose worst sink is over
  0.20 ns at the slow corner: the half of its sinks away from its buffer
  goes to a new clkbuf_16 from the same parent net, and a split that does
  not lower the leaf's worst slew is undone. On c20's clusters (c20s, c20u)
  it takes the misses to 60; on rc35's (r35s) it added 177 buffers and
  pushed both large trees over 3.5 ns.
- In the tree step the first rounds read a batch of splits with the slews
  from before it (c20s and c20u: 1 of 59 splits kept in round 0, then 57 of
  57 in round 3), while the same steps in a session of their own read the
  new slews at once; invalidating every delay as well (c20u) did not change
  the rounds. Six rounds (c20u) end with 129 leaf buffers; the counts above
  are from fresh sessions of the saved trees.
- A buffer of its own for each far macro pin, at the leaf buffer (c20m) or
  at the pin (c20t), made those pins arrive 0.15 to 0.57 ns away from their
  register medians, since every tree net near them is a leaf: insertion and
  skew then fail. Not kept (probe setting ``CGW_MACRO_CLOCK_BUFFER``). A
  third form (c20v, working copy only, stopped after this step) chose the
  buffer's input among the tree nets of every level by the arrival that a
  first trial predicted: the pins still landed 0.21 to 0.32 ns from their
  register medians, since the run from an upper-level net is longer again.
  What limits these four pins is the floorplan: each buffer macro's port-1
  face, with its clock pin, opens onto a corridor 400 to 750 um from the
  nearest register.

Kept: c20u as rc36, the flow of this run's commit (clusters of 20 within
70 um, ``CGW_CLOCK_SLEW_LIMIT = 0.20``). On rc36's saved tree: insertion and
skew pass at both corners in both modes (clk_core 3.439 / 0.515, clk_link
3.246 / 0.546, pclk 3.066 / 0.123 ns at ss_100C_1v60; 1.366 / 0.193, 1.311 /
0.223, 1.153 / 0.051 at ff_n40C_1v95), register medians after balancing
3.130, 2.937 and 2.932 ns (within 0.198 ns in shift), hold report 190
buffers, 1,901.8 um2, 0.32% of 601,145 um2 (all within one domain). The 60
remaining pins over 150 ps are the four far clk1 pins (up to 0.562 ns),
registers on their leaves, and payload leaves behind the gates' slow
trunks (up to 0.172 ns).

rc36's global route: no overflow, 4,376,414 um of wire (rc35: 4,344,826),
38,427 routed nets; setup after repair on the global routes' parasitics
-0.420 ns on 16 endpoints (``u_core/occupancy[3]``; rc35: -0.253 ns on 28),
hold +0.050 ns. With placement estimates on the same databases the worst
setup is -0.019 ns on rc36 and -0.024 ns on rc35, so the difference is in
the global routes of a few nets, which the ECO stage repairs on extracted
parasitics. This is more than the 0.3 ns at which the closure plan starts a
detailed route; rc36's route was started all the same, since the
setup misses are few and the route is the open question.

4. rc36's detailed route
========================

``make drt VARIANT=rc36 ORFS_ARGS="NUM_CORES=10"`` from rc36's
``5_1_grt.odb``.

Counts after each iteration (the router's ``DRT-0199``), beside rc35's at
eight threads (run 16) and fourteen (iterations 0 and 1, section 1):

=========  ===========  ===========  ===========
Iteration  rc36         rc35         rc21
=========  ===========  ===========  ===========
0          72,293       68,534       74,153
1          52,343       50,138       54,139
2          50,825       48,688       52,804
3          33,498       30,235       32,455
4          25,475       22,593       25,650
5          21,960       19,414       21,833
6          19,783       -            18,699
7          18,647       -            16,953
=========  ===========  ===========  ===========

rc36's route runs 5 to 13% above rc35's at each iteration: the tree's 129
leaf buffers and smaller clusters add clock nets in the same centre (rc36's
global route 4.376 m against 4.345 m). Its iterations took 14 to 29 minutes
at ten threads. It was stopped at 03:32 UTC during iteration 8, after 2 h 37
min: iteration 7 removed 5.7% of the violations, and at that pace the
router's 64 iterations would end near 700 violations after some 14 more
hours. Like rc21's (run 15), the route falls ever more slowly; what limits
it is unchanged (section 2 and run 16).

5. The ECO stage on rc35p
=========================

Sign-off found 14 ports without a buffer on rc35p (run 17): the scan ports,
made by ``flow/scan_stitch.tcl`` after the flow buffered the ports. The ECO
stage (``flow/eco.tcl``) now gives each scan port whose net does not meet a
single buffer a buf_4 beside its pin before repair, and the changed nets are
routed again with the rest. The procedure was first run on rc35's
``5_1_grt.odb`` in a session of its own: 15 of the 16 scan ports buffered
on the first call, none on the second.

The stage's slack summary printed -0.000 and 0.000 ns on rc35p in run 17
(``sta::worst_slack_cmd``), while repair's own table read -1.514 ns; it now
uses the report commands. ``make eco ECO_FROM=rc35p`` with sign-off's SPEF
of run 17, one route iteration and no antenna round
(``ECO_ROUTE_ITERATIONS=1 ECO_ANTENNA_ROUNDS=0``), four threads, twice:

- before repair: setup -2.128 ns (TNS -557.2 ns), hold +0.027 ns at the
  stage's slow and fast views, the same setup as sign-off's on rc35p;
- scan ports: 15 buffered;
- repair_design: 566 slew and 264 capacitance violations, 500 cells
  resized, 337 buffers in 562 nets; repair_timing: setup -0.624 ns (TNS
  -11.7 ns, 70 endpoints), 19 hold buffers, hold +0.050 ns; legalized
  with unchanged cells locked; 3,359 nets to route again;
- the incremental global route took about 50 minutes each time;
- the detailed router then aborted in its guide processing (signal 6 in
  ``GuideProcessor::genGuides``, a vector index out of range), the first
  time without the flow's routing layers and capacity, the second time
  with them (``flow/global_route.tcl`` now sourced by the stage).

A third run with the scan port buffers left out (probe setting
``ECO_SCAN_PORT_BUFFERS=0``: 3,337 nets to route again) aborted at the same
place after the same incremental route, so the new port nets are not the
cause. The ECO stage has not yet ended on any database; on a route with
14,406 markers the stage's route is not its intended use, and a clean route
is still needed to judge it.

6. Open
=======

No detailed route of freeze 4 has finished, so every layout check, the
clocks on extracted parasitics, post-route setup, transition and
capacitance stay open (``signoff/pending``). The four far clk1 pins keep
the clock slew item open on rc36 by estimate.
