.. ============================================================================
.. 09_routed_rc5.rst : wire demand, rc5 routed and signed off whole
.. ============================================================================

=====================================================
Run 09 (rc5): wire demand, first routed database
=====================================================

1. Purpose
==========

Runs 07 and 08 stopped detailed routing before its first iteration ended, so
the block had no routed database and the whole sign-off run stood on a layout
without wires. Run 09 measured where the global routes ask for more tracks
than the die has, took rc5 through the initial pass of detailed routing to a
routed database, fill and GDS, and ran ``signoff`` whole on it. The netlist,
floorplan, placement, tree and global routes are rc5's of run 08, unchanged.

2. Wire demand
==============

``scripts/route_demand.py`` sums the global-route guides per 100 um tile and
layer and gives each sum as a share of every track in the tile (no allowance
for pins, vias or the power grid). The following table gives rc5's guides for
the east region (x 1,000 to 1,550 um, y 500 to 1,500 um), where the
transaction table, the response builder and the ACE-Lite master are placed,
and the same figures for a global route of rc5's placement with the probe
settings of run 08 (0.1 adjustment, five congestion iterations).

=====  ========================  ========================
Layer  rc5 global route          rc5 placement, probe
=====  ========================  ========================
met1   0.951 m, 54%              0.951 m, 54%
met2   1.348 m, 103%             1.281 m, 98%
met3   0.669 m, 76%              0.618 m, 70%
met4   0.512 m, 79%              0.473 m, 73%
=====  ========================  ========================

The single tiles of met2 there reach 100% to 167% of their tracks. Vertical
demand (met2 and met4) in rc5's guides is 95% of every vertical track in the
region, against 61% horizontally (met1 and met3), since the region is 507 um wide and 1,108 um
tall. The region's guides belong to the transaction table (34%), the response
builder (14%), the core's own nets between units (14%), top-level repair
nets (11%), the directory pipeline (8%) and the ACE-Lite master (8%). The
probe's overflow is 49,861 (met2 31,553), and the flow's global route, at the
committed adjustments, 66,808.

By net name, the table's own nets hold 1.47 m of the 7.25 m of guides, and the
table's entry lines (24 entries of 29 bits, read by four units) hold another
0.29 m. The global placer sees 0.970 mm2 free beside the macros, their halos
and the taps, and fills 60.4% of it (``GPL-1004`` gives a minimum feasible
density of 0.61). No placement setting can therefore lower the region's
density without raising it elsewhere, where the bands and the central gaps
already use 60% to 90% of their met2 tracks.

3. Detailed route
=================

rc5's global routes (``5_1_grt.odb`` of run 08) were taken through detailed
routing at seven threads with ``DETAILED_ROUTE_END_ITERATION = 0``, so that
the router stops after its initial pass, then through filler placement. The
pass took 101 minutes and ended as the following lines of the router give.
It reached the same count as run 08's pass at eight threads.

::

    [INFO DRT-0199]   Number of violations = 542685.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    205      0      8      0    728      0    203      0
    Metal Spacing        0      0  22829      0  27399      0  15821      0   3272
    Short                0     10 204994   1372 148481   2754  72778   1120  21843
    Total wire length = 4856400 um.
    Total number of vias = 602030.

The router's report keeps the first 10,000 violations of each kind. Of those
36,451, 45% lie in the east region, and most of the rest lie in the band
below the outbound buffers and at the mouths of the central gaps, which are
the tiles that section 2 finds fullest. The detailed route therefore follows
the guides' demand, and more iterations would not end without more tracks or
less wire. No antenna repair was run.

4. Finish and GDS
=================

Filler placement added 73,935 cells, and ``make final`` wrote
``6_final.odb``, the final netlist and DEF, and the GDS, which KLayout merged
with the SRAMs' layouts in 23 seconds with every LEF cell matched. This is the
block's first routed database and its first GDS with signal wires.

5. Sign-off on rc5
==================

``signoff run signoff/cgw.toml -j 14 --record`` ran whole on rc5, in both
modes and at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, in 2,549 seconds, and
wrote ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL. The following table
gives each check.

================================  ==========  ==============================================
Checks                            Verdict     Figure or reason
================================  ==========  ==============================================
lock, design, size, bench,        pass        54,216 synthesized cells; the 16 bench items
coverage, mutants, gatesim,                   and 22 gate-level items pass
equiv, rtl, structure
placement, macros, grid           pass
parasitics, corners, sdc,         pass        each failed only because its pending row of
constrained, exceptions, power,               run 07 was no longer needed; the rows are
ir                                            removed. Power 129.7 mW at tt_025C_1v80 on the
                                              workload run; static drop 0.191% (VSS) and
                                              0.188% (VDD) against 3%
crossings                         fail        u_in_buf/u_release_sync/stage1[4] ends chain
                                              7's link segment and feeds its lockup latch
routing                           open        184,430 shorts, 36,185 router violations
drc                               fail        77,246 violations, all of wiring rules
lvs                               open        589 shorts, 89,009 wires on the SRAMs' met1
antenna                           open        1,054 nets over the ratio
slack                             open        setup -4.526 ns, shift-mode hold -2.121 ns
clocks                            open        clk_link port skew 0.813 ns, clock slew
electrical                        open        10,459 slew and 1,451 capacitance misses
goals                             open        core cycles per request 2.005 against 2.0
record                            pass        written by this run (its pending row removed)
================================  ==========  ==============================================

The timing, clock and electrical figures are extracted from a layout with
shorts, so they show that the checks run on a routed database, not what the
design would reach. The static drop, the power (whose SRAM figures rest on the
macro powers of the configuration) and the parasitics are estimates for the
same reason.

The crossings failure is a real fault of the scan stitch, which run 07's rc3u
did not show: the stitch kept a synchronizer's first stage off the end of a
chain but not off the end of a domain segment, where the lockup latch is its
second load. The own scan_ends rule had the same gap. Commit 0805a17 fixes the
stitch and extends the rule to segment ends. The extended rule fails on rc5's
placement for this flop and passes on a placement with the fixed stitch
(variant rc6, to ``3_place``). rc6 was then taken from the tree to GDS with
the committed flow at eight threads (global routing overflow 66,727, the
initial detailed-route pass 531,090 violations), and ``signoff run --only
crossings`` on it passed all 32 items. rc5 itself keeps the fault, and its row
stands in ``signoff/pending``. The release variant stays rc5, since the whole
run was made on it.

The own checks ran on rc5's routed database with sign-off's parasitics
(``scripts/run_own_checks.sh signoff``). The scan shift simulation flushed
2,622 cycles through the eight chains of ``6_final.v`` (1,300 to 1,303 flops)
with no mismatch, and the reset simulation passed on the elaborated RTL, the
synthesized netlist and ``6_final.v``. The hold report classified all 229 hold
buffers (2,292 um2, 0.35% of cell area, all on paths within one domain). The
clock report failed at ss_100C_1v60, as the following table gives, and passed
at ff_n40C_1v95. The floorplan and scan rules failed only on scan_ends
(section 5).

=========  ===========  =========  ==============================================
Clock      Insertion    Skew       Latest sink
=========  ===========  =========  ==============================================
clk_core   4.555 ns     0.832 ns   u_out_rsp_lane/u_commit_sync/stage1[0]
clk_link   4.320 ns     1.251 ns   u_link_tx/skid_data[34]
pclk       1.719 ns     0.036 ns   u_apb_regs/request_value[17]
=========  ===========  =========  ==============================================

The extracted insertion delays are 0.4 to 0.9 ns above the tree's placement
estimates (clk_core 4.140 ns, clk_link 3.456 ns). They rest on routes with
shorts, and how much of the rise the shorts cause was not measured.

6. Next fixes
=============

1. Wire demand. The east region needs about a third less vertical wire, or
   more vertical tracks, before detailed routing can converge on met1 to met4.
   The outline is fixed and no placement setting frees area (section 2), so
   the measures left are in the RTL: read the table's entries through muxed
   read ports and compare addresses inside the table, in place of the 696-bit
   entry-line bus that four units read and select from, and lower the table's
   flop area (99,100 um2 of its 176,429 um2). Each needs a report as its
   reason, which this record gives, and is judged at global routing with
   ``scripts/route_demand.py``.
2. Scan. The next release takes the stitch of commit 0805a17, which cleared
   the crossings failure on rc6.
3. Antenna and timing repair with extracted parasitics follow once detailed
   routing converges. Until then, slack, clock and electrical figures on the
   shorted routes are not worth repairing.
