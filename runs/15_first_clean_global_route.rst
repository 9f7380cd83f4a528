.. ============================================================================
.. 15_first_clean_global_route.rst : run 15, global route without overflow
.. ============================================================================

===============================================================
Run 15: macro edges on the route grid, and the first routed rc
===============================================================

Commits: RTL freeze 4 (``cf9a5a1``) throughout, with the synthesis of rc11
(run 13) copied into each variant. Flow changes: macro top edges 0.2 um
below a global-route cell boundary (``188d026``); no route reserve on met3
and met4 (``c463c26``); one antenna repair round at global routing
(``926e6ce``); ``flow/clock_tune.tcl`` after the tree (``75354ba`` and
``e790f17``). rc21 is the flow of ``926e6ce``: ``make floorplan place cts
grt drt VARIANT=rc21`` at the flow's eight threads. rc22 is rc21's placement
with the tree built again by the flow of ``e790f17``. The probes below ran from scripts outside the
repository on rc20's or rc21's saved stages; they are evidence for the
changes, not part of the flow.

1. Where rc20's overflow lay
============================

rc20 (run 14, the kept flow of ``e7045e2``) left 122 overflow after its
global route. Two kinds:

- Ten of its fifteen overflowing gcells in the router's 2D report had
  capacity 0 and usage 1, each a single net to a macro pin on a top face:
  nine read-data pins of ``u_out_buf/u_sram_high`` (``dout_high[4]``,
  ``[5]``, ``[9]``, ``[21]``, ``[26]``, ``[31]``), one of
  ``u_in_buf/u_sram_high`` and one net at ``u_out_buf/u_sram_low``'s top
  face. The floorplan put every macro's top edge 0.8 um above a multiple of
  6.9 um, and the router's cells are 6.9 um squares from the die origin: the
  macro's obstruction reached 0.8 um into the cell above the face, where the
  router routes the pin from, and left that cell no capacity.
- The rest of the 122 is the router's layer assignment on met3 (50) and met4
  (60), in gcells where the 2D route fitted, while met3 and met4 stood at 53%
  and 45% of their tracks.

Probes on rc20's tree (the flow's global route with congestion allowed, four
threads, the buffer macros moved in y on the saved tree):

==========  ========================================  ========  ===========  ==========
Probe       Change on rc20's tree                     Overflow  met1/2/3/4   Pin cells
                                                                             of cap. 0
==========  ========================================  ========  ===========  ==========
rc20        none (the flow's run)                     122       2/10/50/60   10
dn10        buffers 1.0 um down (tops 0.2 below)      163       1/1/56/105   1
dn08        buffers 0.8 um down (tops on the line)    152       2/3/59/88    5
up26        buffers 2.6 um up                         106       7/2/40/57    2
c24         dn10, clock nets on met2 to met4          57        1/4/52/0     -
a00         dn10, met3 and met4 adjustment 0.0        0         0/0/0/0      0
==========  ========================================  ========  ===========  ==========

The layer assignment's overflow moves by tens between probes that change
nothing near it, so the totals of dn10, dn08 and up26 differ by noise; the
zero-capacity pin cells are the figure that the macro position decides.

2. Changes
==========

- ``flow/regions.tcl``: every macro top edge 0.2 um below a 6.9 um
  boundary (the directory rows at 2,000.8 and 420.7 um, the buffers at
  1,538.5 and 862.3 um; 1 um lower than in run 14).
- ``flow/global_route.tcl``: met3 and met4 get no capacity reserve (0.05
  before); met1 0.20 and met2 0.15 as before. The cells' pins lie on li1 and
  met1, and only the macros' pins are on met3 and met4. Run 14 set aside a
  uniform lowering of every layer's adjustment as a setting; this change
  touches only the two layers without cell pins, and the detailed route of
  rc21 is its check (section 4).
- ``flow/config.mk``: one antenna repair round at global routing
  (``CGW_ANTENNA_ROUNDS`` 1, was 5). rc21's first global route passed
  without overflow, and in the repair that follows it the first round put
  4,044 diodes and left 348 of 1,236 violations; the second round's
  detailed placement failed on 12 cells, ten of them wire repair buffers
  (DPL-0036), which stopped the stage. What is left goes to the repair
  after detailed routing.
- ``flow/clock_tune.tcl`` (section 5).

3. rc21: global route
=====================

The flow's global route of rc21 (eight threads) ended without overflow:
met1/2/3/4 at 52.0/57.2/46.4/40.7% of their tracks, 4,356,742 um of wire
(4,466,597 um for rc20). Repair on the global routes' parasitics then ran:
setup WNS -0.118 ns and TNS -561.2 ns after repair at the flow's
slow-corner view (-0.434 ns before it), 13 hold buffers, and the
incremental routes after each repair kept zero overflow. After the tree,
with placement estimates, setup was -0.258 ns and hold +0.044 ns.

4. rc21: detailed route
=======================

``make drt VARIANT=rc21`` (eight threads, the router's default 64
iterations) started from rc21's ``5_1_grt.odb`` at 05:48 and was watched by
``scripts/drt_watch.py``, which stops a route whose count does not fall from
the third iteration on. Counts after each iteration (the router's
``DRT-0199``):

=========  ==========  =========================
Iteration  Violations  Read by the watch (UTC)
=========  ==========  =========================
0          74,153      06:08:06
1          54,139      06:31:06
2          52,804      06:48:06
3          32,455      07:24:06
4          25,650      07:52:06
5          21,833      08:13:06
6          18,699      08:30:06
7          16,953      08:53:06
8          15,347      09:27:06
=========  ==========  =========================

Iteration 2's 52,804 were mostly on met1 (33,419 shorts and 6,372 spacing
violations) and met2 (8,819 shorts, 1,526 spacing); met3 had 1,902 and met4
625. The router's report of iteration 5 (``5_route_drc.rpt-5.rpt``; the
router counted 21,833 at the end of that iteration, the report holds
14,725 markers: met1 6,843 shorts and 2,945 spacing, met2 2,507 and 1,469,
met3 666, met4 199) was binned into 50 um tiles by a script outside the
repository; the 20 fullest tiles hold 73% of the markers:

- 6,900 in the table's upper half, x 800 to 1,000 um, y 1,300 to 1,500 um.
  That box holds 2,800 cells (24,386 um2 of 40,000 um2, 61% with taps), 83%
  of the area ``u_txn_table``; its most common cells are xor2 (431), a22oi,
  nand2, nor4 and nand4, the address compare of every entry against the
  incoming request, with the request's address bits fanned out to all 24
  entries. Pin density, not the tile's cell area, is what the router met
  there.
- 1,439 in one tile at the south strip's mouth beside the outbound buffers
  (x 1,000 to 1,050 um, y 450 to 500 um), 92% full with the directory
  pipeline's capture logic and 91 of the antenna round's diodes; 400 to 475
  in each of the other three strip mouths.
- 671 in the table's middle (x 850, y 950).

A density map of rc21's ``3_place`` (cell area over row area in 50 um
tiles, the same kind of script) puts the fullest rows at the strip mouths
(87 to 101%, where the target density is 0.58); the table's upper half is
not among the fullest tiles by area. The next steps are padding or a lower
density for the table's compare cells, the strip mouths kept below full,
and no antenna diodes before detailed routing (rc22 and the kept flow).

rc22's detailed route (``make drt VARIANT=rc22``, the kept flow, without
antenna diodes before routing) was started at 08:20 beside rc21's, also at
eight threads: 70,487, 50,087 and 47,469 violations after iterations 0 to
2 (rc21: 74,153, 54,139, 52,804), not finished either.

The route had not finished when run 15 was recorded, so rc21 has no routed
database: DRC, LVS, antennas, extraction, sign-off timing, clocks on
extracted parasitics, power, IR drop and every check on a final database
are still not measured.

5. Clock trees
==============

rc21's tree, by the project's clock report with placement estimates at
ss_100C_1v60: clk_core 3.910 ns insertion and 0.658 ns skew, clk_link 3.723
/ 0.458 ns, pclk 3.710 / 0.132 ns (all under 1.59 ns at ff_n40C_1v95).
rc20 had 3.766 / 0.493, 3.710 / 0.441, 3.521 / 0.134 ns. Read on rc20's and
rc21's trees:

- clk_core's register tree (6,097 registers) and its gated branches (1,198
  registers behind 24 clock gates) each span about 0.45 ns: on rc21's tree
  after tuning, the gated registers arrive between 3.25 and 3.68 ns, the
  others between 3.21 and 3.70 ns.
- The register tree starts behind two cells that add delay only: the
  builder's delay buffer on the trunk from the east clock pin
  (``delaybuf_3_clk_core``, 0.42 ns), and the register tree's own root
  buffer, whose one load is the next buffer 8 um away
  (``clkbuf_regs_0_clk_core``, 0.26 ns). Without the delay buffer the
  register tree would arrive between 2.89 and 3.38 ns, but the gated
  branches would not move, and the skew would grow to 0.81 ns.
- Each clock gate drives about 0.1 pF to its branch's first buffer, with a
  0.48 ns slope; the gate takes 0.61 ns and the buffer after it 0.50 ns.
- clk_link and pclk are delayed at the root to lie within 0.28 ns of
  clk_core's register median in shift mode (``flow/tree_balance.tcl``), so
  their insertion follows clk_core's.

``flow/clock_tune.tcl`` (sourced by ``post_cts.tcl`` before the shift-mode
balance) removes chained buffers, tries each delay buffer kept, resized or
removed (with the gate leaves kept and with them removed) and splits the
latest leaf, keeping each change only if the latest sink then arrives
earlier with the skew at most 0.5 ns. On rc21's tree (probe tune3) it took
clk_core from 3.910 to 3.700 ns and 0.658 to 0.487 ns skew, and clk_link from
3.302 to 3.072 ns before the shift balance. Removing the gate leaves made the
gated branches later on clk_core (the gates then share a longer net) and was
not kept there. rc22 is that tree.

The project's clock report on rc22's tree (placement estimates, SRAM clock
pins on the typical-only views) at ss_100C_1v60:

==========  =========  ========  ====================================
Clock       Insertion  Skew      Latest sink
            (ns)       (ns)
==========  =========  ========  ====================================
clk_core    3.700      0.487     a register of ``u_ace_master``
clk_link    3.501      0.440     a register of ``u_in_req_lane``
pclk        3.507      0.130     a register of ``u_apb_regs``
==========  =========  ========  ====================================

All three are under 1.52 ns at ff_n40C_1v95. Skew now meets 0.6 ns on all
three by estimate (rc21's clk_core did not); insertion still misses 3.5 ns,
clk_link and pclk by 1 and 7 ps, since the shift-mode balance holds them
within 0.28 ns of clk_core's register median (3.420 ns).

A further probe on rc22's tree (``gatemove``, outside the repository)
moved the 29 clock gates whose branch starts more than 50 um away beside
their branch's first buffer, and each gate-only leaf to its gates'
centroid: the gated branches then arrived early (clk_core skew 0.957 ns,
latest 3.811 ns), and the delay buffers' choices brought it to 3.618 ns
with 0.729 ns of skew. Not kept. Moving the gates after the tree undoes the
builder's balance.

The same move before the tree was then tried as probe rc24: rc21's
placement, and each of the 32 clock gates moved to the centroid of the
registers it clocks in ``pre_cts.tcl`` (a working-copy change, not
committed; ``CGW_GATE_PLACE=centroid``), then the flow's tree step with
``clock_tune.tcl``. The project's clock report on rc24's ``4_cts``
(placement estimates) at ss_100C_1v60:

==========  =========  ========  ==========================================
Clock       Insertion  Skew      Latest sink
            (ns)       (ns)
==========  =========  ========  ==========================================
clk_core    3.480      0.487     a register of ``u_txn_table``
clk_link    3.242      1.206     ``u_out_buf/u_sram_low`` port-1 clock pin
pclk        3.238      0.070     a register of ``u_apb_regs``
==========  =========  ========  ==========================================

clk_core meets 3.5 ns by estimate for the first time (3.910 ns on rc21's
tree before tuning, 3.700 on rc22's), and the shift balance then holds
pclk and clk_link under it too. clk_link's skew fails instead: its lane
head gates moved with their registers, its tree starts earlier, and the
outbound buffer's port-1 clock pin (on the die-edge side, 776 um from the
nearest leaf buffer on rc24's tree) is now 1.2 ns behind the earliest
register. Setup after the tree
was -0.384 ns (rc22: -0.258 ns). The next step is the gate move for
clk_core only, or clk_link's SRAM pin on a leaf of its own at its face.

6. Other probes
===============

- Anchor spread (``flow/sram_anchors.tcl`` changed in a working copy only):
  the 110 of 128 directory capture registers whose anchor fell in a strip
  were spread over blocks of six rows, 20 um apart, instead of one point at
  the strip's inner edge. rc23 (floorplan and placement only) had the same
  full tiles at the strip mouths (x 500 um, y 400 um: 109% against rc21's
  101% by the same script), so the anchors' single point is not what fills
  them. Not kept.
- rc22's global route (the flow of ``e790f17``, with one antenna round)
  also ended without overflow, but the incremental route after the antenna
  round's 4,078 diodes stopped on congestion (GRT-0232). The round was
  taken out (``8c6471d``), and rc22's global route was run again from its
  tree: no overflow again (met1/2/3/4 at 51.7/57.2/46.5/40.6% of tracks), setup
  -0.294 ns (TNS -557.2 ns) after repair on the global routes' parasitics,
  hold +0.050 ns with 27 hold buffers added there, and 884 nets (1,202
  pins) over the antenna rule on the global routes, for the detailed
  router's repair. rc22's tree adds 151 hold buffers (1,511.4 um2, 0.25% of
  the cell area, all within one domain; the project's hold report on
  ``4_cts``, placement estimates).

7. What is open after run 15
============================

- Detailed routing of a clean global route: the route of rc21 had not
  converged when run 15 was recorded (section 4); its violations gather in the
  table's address compare and at the strip mouths. The next steps are
  padding or a lower density for the table's compare cells, the strip
  mouths kept below full, and a route of rc22 (the flow that ``make
  signoff`` now builds, without antenna diodes before routing).
- Clock insertion: 3.700 / 3.501 / 3.507 ns by estimate on rc22, the kept
  flow; probe rc24 (gates at their registers' centroid before the tree)
  brought all three under 3.5 ns but left clk_link's skew at 1.206 ns
  (section 5).
- Setup after repair at global routing: -0.118 ns on rc21 with 561 ns of
  TNS, on the global routes' parasitics.
- IR drop of the grid with met4 straps every 325.68 um: not measured (needs
  a routed database).
