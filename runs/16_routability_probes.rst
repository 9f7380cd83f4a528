.. ============================================================================
.. 16_routability_probes.rst : run 16, what limits the detailed route
.. ============================================================================

========================================================
Run 16: padding, blockage and reserve against the router
========================================================

Commits: RTL freeze 4 (``cf9a5a1``) and rc11's synthesis throughout. Every
variant starts from rc22's saved stages (the kept flow of ``0994a44``,
run 15): its synthesis and floorplan for a new placement, or its global
placement and resize where only the legalization changes. The probe settings
``CGW_UNIT_PADDING`` (``flow/padding.tcl``) and ``CGW_REGION_ADJUSTMENT``
(``flow/global_route.tcl``) landed in ``8054c63``, off in the kept flow; the
other settings are the flow's own variables. Each variant ran the flow's
stages through ``make -C $FLOW_HOME ... FLOW_VARIANT=rcNN do-place do-cts
do-grt`` at four threads, and its detailed route through ``make drt`` at
eight. The kept placement stays rc22's; ``make signoff``'s variant becomes
rc35 (section 5).

1. The question
===============

rc21's detailed route (run 15) fell from 74,153 violations after iteration 0
to 15,347 after iteration 8, in 3 h 41 min at eight threads (21.5, 23.1,
16.7, 35.7, 28.7, 20.6, 16.7, 23.4 and 34.4 min per iteration). From
iteration 5 on each iteration removed 9% to 15% of the rest; at 9% an
iteration, 15,347 needs about 78 more iterations to reach ten, more than the
router's 64 and about 30 h at the same pace. The router's report after
iteration 5 puts 73% of its markers in twenty 50 um tiles: the table's
address compare (x 800 to 1,000 um, y 1,300 to 1,500 um, about 6,900
markers), the south strip mouth at x 1,000 um, y 450 um (1,439) and a few
tiles of the table's centre column. These are the tiles where the global
route's met1 demand is highest: ``scripts/route_demand.py --tile 50`` on
rc22's guides gives the compare's tiles 60% to 82% of met1's full track
count, the block's highest. Two causes were possible:
pin density (cells abutting, their pin accesses shorting on met1) or wire
demand (guides asking more of met1 and met2 than the router can realize).
The probes below separate them.

The marker tiles against rc21's global-route guides (percent of each
layer's full track count in the 50 um tile, ``scripts/route_demand.py
--tile 50``; markers from the router's iteration-5 report, binned by their
centres with a script outside the repository):

============  =======  ====  ====  ====  ====
Tile (um)     Markers  met1  met2  met3  met4
============  =======  ====  ====  ====  ====
1,000 / 450   1,439    57    104   106   96
800 / 1,350   895      61    97    96    92
800 / 1,300   786      69    111   99    99
850 / 950     671      51    94    97    89
850 / 1,350   667      60    101   98    95
800 / 1,400   636      61    87    91    71
950 / 1,400   627      56    93    65    92
850 / 1,300   569      64    112   100   106
============  =======  ====  ====  ====  ====

Every one of the twenty fullest marker tiles has its met2 guides at 87% of
the tracks or more, and most have met3 or met4 above 90%; met1 stands at 51%
to 79% there. rc22's guides put 161 of the block's 50 um tiles above 80% on met2. At the
plan's 100 um tiles, rc22's guides (4.40 m, within the planning budget of
5.0 m) put 21 tiles above 90% of their tracks on met2, 8 on met3 and 8 on
met4, the fullest at 108%, 102% and 110% (x 900 um, y 1,300 um for met2 and
met4): the plan's second budget item, no 100 um tile above 90%, is missed
where the router fails.

2. Variants
===========

- rc25a: every cell padded, 2 sites in global and 1 in detailed placement.
  Legalization failed (DPL-0036) on 9 registers of ``u_link_tx`` in the
  anchored west link strip.
- rc25: every cell padded 1 site in both. Legalization failed (DPL-0036) on
  2 ``u_link_tx`` registers.
- rc27a: every cell padded 1 site in detailed placement, routability-driven
  global placement. Legalization failed (DPL-0036) on ``u_link_tx``
  registers.
- rc26: every cell padded 1 site in detailed placement, and a partial
  blockage at 40% over the compare (x 780 to 1,020 um, y 1,280 to 1,520 um)
  during global placement. Global route: 1,161 overflow, 4.85 m of wire.
- rc27: the table's cells padded 1 site, the same blockage. Global route:
  1,420 overflow, 4.65 m.
- rc28: the table, directory pipeline, response builder and ACE-Lite master
  padded 1 site, the same blockage. The placement check failed (DPL-0033,
  padding of 3 cells).
- rc29: the table padded 1 site on rc22's global placement. Global route
  without overflow (met1/2/3/4 at 52.1/57.7/46.8/41.0%, 4.39 m); the
  legalization after the repair on the global routes then failed (DPL-0036)
  on one repair buffer, ``wire4248``, with the padding on, and again with it
  off at that step (a working-copy change of ``flow/global_route.tcl``,
  not kept).
- rc30: the table padded 2 sites on rc22's global placement. Global route
  without overflow, 4.48 m; setup -0.455 ns (TNS -554.2 ns) and hold
  +0.051 ns after the repair; detailed route in section 3.
- rc31: rc22's tree with a met1 reserve of 0.45 over the table (x 650 to
  1,050 um, y 450 to 1,550 um). Global route: 2,327 overflow (met2 901, met4
  683), 4.57 m.

The link strips hold the port registers anchored beside their pins, so a
padding that applies to every cell leaves them no room within the
legalizer's reach (500 sites, 100 rows). The blockage over the compare
pushed its cells out along the table and lengthened the wires that reach
them; the met1 reserve moved the table's met1 demand to met2 to met4, which
had no room for it. Neither reached a detailed route.

3. rc30: detailed route with the table padded
=============================================

=========  ===========  ===========  ===========  ========================
Iteration  rc30         rc22         rc21         rc30 met1 shorts
=========  ===========  ===========  ===========  ========================
0          77,448       70,487       74,153       36,865 (rc21: 36,810)
1          60,247       50,087       54,139       -
=========  ===========  ===========  ===========  ========================

With two empty sites beside every table cell (rc30), the met1 shorts after
iteration 0 stayed where rc21's were (36,865 against 36,810) and the total
rose by 10% over rc22; the padding lengthened the table by spreading it
(4.48 m of global-route wire against 4.36 m). The route was stopped after
iteration 1 at 12:57 (router log ``5_2_route.tmp.log`` of rc30, counts read
by ``scripts/drt_watch.py``). Pin density is therefore not what limits the
route: the violations follow the global route's met2 to met4 demand, and
the block has no layer with room to take demand off them (rc31). Run 15's
reading of the compare tiles (pin density rather than cell area) does not
hold.

4. Placement spread
===================

- rc32 (target density 0.52) and rc33 (0.55): the global placer set both to
  0.56 (GPL-0302, ``Target density 0.5200 is too low for the available free
  area. Automatically adjusting to uniform density 0.5600``): at 0.58 the
  cross is already within two points of a uniform spread, and the table
  cannot be thinned by the target density. rc33 was stopped as a
  duplicate. rc32's global route: 136 overflow, 4.57 m.
- rc34: routability-driven global placement (``GPL_ROUTABILITY_DRIVEN=1``,
  no padding). Global route: 52 overflow, 4.62 m.

Every placement that differs from rc22's (rc26, rc27, rc31, rc32, rc34)
ended its global route with overflow: the floorplan's cross leaves the
route with no spare track at its fullest tiles.

5. Clock gates of clk_core at their registers' centroid (rc35, kept)
====================================================================

rc35 is rc22's placement with the tree built again after
``flow/pre_cts.tcl`` moved clk_core's 28 clock gates to the centroid of the
registers each clocks (``CGW_GATE_PLACE=centroid CGW_GATE_CLOCKS=clk_core``,
commit ``4e1e309``), at four threads. Run 15's probe rc24 moved the gates
of all three clocks and left clk_link's skew at 1.206 ns (its SRAM port-1
clock pin 776 um from a leaf); clk_link's two gates and pclk's two now
stay where the placer put them. Own clock report on ``4_cts`` (placement
estimates; the SRAM clock-pin figures rest on the typical-only views):

========  ===================  ===================  ==========================
Clock     rc35 insertion/skew  rc22 insertion/skew  ff_n40C_1v95 (rc35)
========  ===================  ===================  ==========================
clk_core  3.480 / 0.487 ns     3.700 / 0.487 ns     1.417 / 0.243 ns
clk_link  3.280 / 0.389 ns     3.501 / 0.440 ns     1.367 / 0.206 ns
pclk      3.287 / 0.123 ns     3.507 / 0.130 ns     1.237 / 0.051 ns
========  ===================  ===================  ==========================

The report passes in func and shift at both corners (``CLOCK_REPORT
PASS``). Register medians after ``flow/tree_balance.tcl``: clk_core 3.275,
clk_link 3.064, pclk 3.141 ns (within 0.211 ns; rc22 3.420 / 3.223 /
3.348). Own hold report: 170 hold buffers, 1,701.6 um2 (0.29% of the cell
area), all on paths within one domain (163 needed at ff in func).

rc35's global route: no overflow (met1/2/3/4 at 51.7/57.4/46.0/40.4% of
tracks), 4.34 m of wire; after repair setup -0.253 ns (TNS -549.0 ns,
endpoint ``u_core/occupancy[3]``) and hold +0.050 ns, against rc22's
-0.294 ns and +0.050 ns. make signoff now builds rc35 (``checks.mk``
``ROUTED_VARIANT``, ``signoff/cgw.toml`` results ``rc35_eco``).

6. rc35: detailed route
=======================

``make drt VARIANT=rc35`` at eight threads from 14:10, with
``scripts/drt_watch.py`` following its log (counts as the watch read them, UTC):

=========  ==========  ======  ===========  ===========
Iteration  rc35        Read    rc22         rc21
=========  ==========  ======  ===========  ===========
0          68,534      14:27   70,487       74,153
1          50,138      14:43   50,087       54,139
2          48,688      14:58   47,469       52,804
3          30,235      15:29   -            32,455
4          22,593      15:51   -            25,650
=========  ==========  ======  ===========  ===========

Iteration 1 left met1 31,963 shorts and 6,315 spacing violations, met2
7,882 and 1,473, met3 1,446 and 348, met4 498 shorts. rc35 follows rc22's
course within 3% to iteration 2 and rc21's within 12% at iterations 3 and 4: the
tree's change does not touch the route's demand. The
route was still running when run 16 was recorded; its counts stand as
recorded.

7. What run 16 leaves
=====================

Three attempts on the placement side against the router (section 2: padding
at legalization, a partial blockage over the compare, a met1 reserve over
the table) and two on the spread (section 4: a lower target density,
routability-driven placement) each missed: one routed worse, the others did
not reach a detailed route. The kept placement stays rc22's, and the kept
tree is rc35's. With the router's pace on rc21 (section 1), a detailed route
of this netlist on this floorplan does not end within a session, so there is
no routed database for sign-off. What limits it is the table's wire demand
in the cross: the address compare of every entry against the request, with
the request's address fanned out to all 24 entries, and the centre
column's vertical layers (met2 and met4) above 90% of their tracks at the
plan's 100 um tiles. On rc35's guides the six 100 um tiles of x 800 to
1,000 um, y 1,200 to 1,500 um hold met2 at 99%, met4 at 91% and met3 at 82%
of their full track count, 72% of that wire on ``u_txn_table``'s own nets
(``scripts/route_demand.py --tile 100 --region 800 1200 1000 1500``), and
the tiles at y 700 um reach 103% on met2 and 102% on met4. The next attempt has to lower that demand at its
source, in the table's compare and read structure (an RTL change, with the
bench, coverage, mutants and equivalence again) or in a floorplan that gives
the table a wider column, and to be judged against the plan's 100 um tile
budget before a detailed route is started.

The probe settings that landed in ``8054c63`` and ``4e1e309`` stop on a bad
value, each seen once: ``CGW_UNIT_PADDING`` naming no cell ("padding: no
cell under u_core/no_such_unit"), ``CGW_REGION_ADJUSTMENT`` with five
fields, and ``CGW_GATE_CLOCKS`` naming ``clk_fast``.
