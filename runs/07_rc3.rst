.. ============================================================================
.. 07_rc3.rst : routing demand, slew limit and the first full pass
.. ============================================================================

======================================================
Run 07 (rc3): routing demand and the first full pass
======================================================

1. Purpose
==========

Runs 04 and 06 stopped in global routing. Run 07 measured why, made the
changes that the measurements justified, and then took the frozen RTL (commit
b8b7e3a) through detailed routing and GDS with the overflow left in, so that
sign-off could run whole. The netlist is run rc2's synthesis, and the outline
is the frozen 1,550 x 2,010 um. Unless a row says otherwise, the figures come
from the probes listed in section 2, which were run by hand on the databases
named there.

2. Routing demand
=================

A global route of rc2's placed database was run at four sets of layer
adjustments, ten congestion iterations each, with congestion allowed. The
following table gives the results. Usage is demand over the capacity left
after the adjustment.

==========================  ==========  ==========  ========  ===========
Adjustment, met1 to met4    Capacity    Demand      Usage     Overflow
==========================  ==========  ==========  ========  ===========
0.45, 0.35, 0.10, 0.10      693,964     707,381     101.9%    176,497
0.20 on each layer          779,867     705,782     90.5%     135,991
0.10 on each layer          875,796     718,547     82.1%     105,957
none                        1,017,618   737,371     72.5%     67,823
==========================  ==========  ==========  ========  ===========

Even with no reserve at all, demand is 72% of the raw tracks of met1 to met4,
and met2 alone is at 90%. The routes total 6.57 m over 1.19 mm2 of core outside
the macros, about 5.5 m per mm2, against roughly 6.8 m per mm2 of tracks once
the met1 rails and the grid are taken out. The overflow therefore does not come
from one hot spot. It is a demand that the free area cannot carry on four
layers.

The placed half-perimeter wire length is 3.52 m. Nets longer than 300 um are
3,512 of 53,411, and they carry 2.30 m of it. Nearly all of them start and end
in one unit, as the following table shows.

=====================  ==========  ============
Unit                   Long nets   Length (m)
=====================  ==========  ============
cgw_txn_table          966         0.63
cgw_resp_builder       452         0.24
cgw_link_tx            288         0.19
cgw_ace_master         225         0.12
cgw_dir_pipe           151         0.09
=====================  ==========  ============

The table's broadcast and select nets span its 24 entries, which is inherent
to a table in flops. The other units are stretched because the placer spreads
them through the channels. North of the band, between and beside the directory
SRAMs, the placement holds 132,000 um2 of cells, and only 20,600 um2 of them
belong to the directory pipeline. The inbound request lane (24,000 um2) lies
wholly in the north-west strip, and parts of the table (27,900 um2) and the
ACE-Lite master (16,100 um2) sit in the directory channel. Their nets cross the
macro rows through the 60 um gaps, and the overflow map shows most of the
overflow there and in the east region.

3. Changes tried
================

3.1 Slew limit
--------------

Placement repair held every net to the SDC's 0.75 ns transition limit and
inserted 6,589 buffers, 104,000 um2 or a fifth of the cell area, 4,334 of them
repeaters on long wires (buf_6 to buf_16). With the cell library's own 1.5 ns
limit it inserted 2,651 buffers for 2.1% more area, and the east region fell
from 65-80% to 57-68% density in 100 um bins. The overflow at 0.1 adjustment
fell only from 105,957 to 101,590, because repeaters take area but add little
wire. Setup after the tree worsened from -0.264 to -0.753 ns. The 1.5 ns limit
was kept, since the router needs the area more than the tree needs the
slack, and repair after routing can take the slack back.

3.2 Routability-driven placement
--------------------------------

With GPL_ROUTABILITY_DRIVEN the placer could not reach its target
(weighted congestion 1.59 after 189 iterations, cells inflated by 40%), and
the wire length rose 15% to 4.04 m. It was not kept.

3.3 Confining the logic south of the directory
-----------------------------------------------

An inclusive region kept every cell but the directory pipeline's south of the
lower directory row. The wire length fell to 3.14 m, but the global placer put
the region's cells over the buffer SRAMs inside the region, with one box and
again with boxes that left the SRAMs out, and detailed placement then failed
(DPL-0017) or crashed (signal 11). It was not kept. A floorplan that gives the
link-side lanes room beside the link channel remains the next step for
routability.

3.4 Trunk rule
--------------

With the double-width rule on all 190 tree nets that drive a tree buffer,
global routing restarted its overflow loop for each net whose rule it demoted
(GRT-0273), about seven minutes a restart, and had demoted 54 after half an
hour. With the rule on the 17 nets within three stages of the ports it still
restarted once a net. The rule is now set on those 17 nets before detailed
routing (flow/trunk_rule.tcl), after global routing.

4. Full pass
============

The pass used rc2's synthesized netlist, unchanged, with the SDC limit of
section 3.1 (its 1_synth.sdc copy edited to 1.5 ns), and ran
``make floorplan place cts route final VARIANT=rc3`` at eight threads. Each
stage read scripts that equal those of commit 000a7ba, which therefore
rebuilds the run (its synthesis too, since the transition limit does not enter
synthesis). The following table gives the
utilization, standard cells and taps over 1,194,084 um2 of core less macros.

=====================  =============  =========================
Database               Utilization    Of the rows
=====================  =============  =========================
3_3_place_gp           48.2%          56.1%
3_place                53.0%          61.6%
4_cts                  56.7%          66.0%
=====================  =============  =========================

After the tree the flow's repair ended at -0.673 ns (setup, slow corner, worst
endpoint u_out_rsp_lane/entry[2][51]) with 123 hold buffers, and at -0.753 ns
after detailed placement. The own hold report (placement estimates) gives all
123 buffers to paths within one domain, 1,231 um2 or 0.19% of cell area, most
of them needed in shift mode at the fast corner. The own clock report with placement estimates gave
the following figures at ss_100C_1v60, in both modes. The fast corner passes.

=========  ============  ===========  ======================================
Clock      Insertion     Skew         Latest sink
=========  ============  ===========  ======================================
clk_core   4.535 ns      1.150 ns     u_core/u_txn_table/entry_to_send[183]
clk_link   3.692 ns      1.127 ns     u_in_req_lane/entry[0][11]
pclk       1.887 ns      0.101 ns     u_apb_regs/request_op[1]
=========  ============  ===========  ======================================

The latest clk_link sink lies in the inbound request lane, which the placer put
in the north-west strip (section 2), about 1,000 um from the clk_link pin.

Global routing took 483 seconds after 442 seconds of pin access and ended with
the overflow allowed, as the following table gives.

=====  ==========  ==========  ========  ==========
Layer  Capacity    Demand      Usage     Overflow
=====  ==========  ==========  ========  ==========
met1   234,598     195,934     83.5%     23,275
met2   258,509     281,604     108.9%    71,267
met3   212,105     153,567     72.4%     8,597
met4   133,341     97,910      73.4%     19,400
Total  838,553     729,015     86.9%     122,539
=====  ==========  ==========  ========  ==========

Antenna checking on the global routes found 1,199 nets and 1,571 pins over the
ratio. A repair round on an earlier attempt of this route inserted 4,065 diodes
for 1,863 violations, and its re-route through the overflow had not ended after
18 minutes, so this pass runs no antenna repair (flow/post_global_route.tcl,
CGW_ANTENNA_ROUNDS). A first detailed route with five iterations reached 20% of
its first iteration in ten minutes and was stopped; the pass then ran one
iteration from the same global route. That iteration reported the following
progress, and was stopped after 2 hours 42 minutes, 40 minutes after it had
reached 90%, so that the session could end between runs. rc3 therefore has no
routed database.

========  =============  ===========
Share     Elapsed        Violations
========  =============  ===========
10%       0:02:08        0
20%       0:10:00        0
30%       0:38:31        301,619
50%       1:17:50        301,619
60%       1:19:52        634,257
80%       1:59:14        919,034
90%       2:01:58        919,034
========  =============  ===========

5. Sign-off on rc3u
===================

Detailed routing of rc3 was slow on the overflowing guides (40% of its first
iteration after 40 minutes, with 301,619 violations; section 4). So that sign-off could run
whole, rc3's databases up to global routing were copied to a variant rc3u and
finished to GDS with the stock SKIP_DETAILED_ROUTE = 1:
``make -C $FLOW_HOME ... FLOW_VARIANT=rc3u SKIP_DETAILED_ROUTE=1 do-5_2_route
do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``. Its layout holds
every cell, the grid and fill, and no signal wire. ``signoff run
signoff/cgw.toml -D results=build/flow/results/sky130hd/cgw/rc3u -j 6`` then ran
whole in 2,059 seconds. The following table gives its verdict for each check.

================================  ==========  ==============================================
Checks                            Verdict     Figure or reason
================================  ==========  ==============================================
lock, design, size, bench         pass        54,216 synthesized cells
coverage, mutants, gatesim        pass        the 11 runs pass on the final netlist too
equiv, crossings                  pass        29 crossing entries, 2,501 crossings
placement, macros, grid, drc      pass        DRC without wires; density not checked
structure                         open        18 constant outputs and 31 unread inputs
                                              not listed (since listed, and passing)
rtl                               open        17 of 10,881 registers differ, all through
                                              five recoded header bits (since listed
                                              under [[retimed]])
routing                           open        58,047 of 58,342 signal nets open
lvs                               open        58,047 opens, every other item passes
antenna, parasitics and every     open        no routed net to extract
timing, power and IR check
goals                             open        core cycles per request 2.005 against 2.0
record                            open        no runs/signoff.csv yet
================================  ==========  ==============================================

The structure and rtl checks passed in a run of their own after the [[allow]]
and [[retimed]] entries. The rtl check notes that 423 of its 32,515 compare
points rest on 20,000 random cycles, and that u_core.u_resp_builder.rsp_head[63],
behind the recoded bits, never changed in those cycles, so that bit is not
compared by the random runs. The
constant outputs are the granule-aligned address bits, the unused burst-length
and snoop bits and the top bit of the write ID. The unread inputs are the upper
half of the APB write data and header fields that the block does not read. The
five RTL registers of the rtl check are ftype bits of the response header, for
which synthesis keeps no flip-flop.

The own checks on rc3u gave the following results. The floorplan and scan rules
pass. The scan shift simulation flushed 2,622 cycles through the 8 chains of
6_final.v (1,300 to 1,303 flops each) with no mismatch. The reset simulation
passed on the RTL as Yosys elaborates it, on the synthesized netlist and on
6_final.v. The clock and hold reports found no
parasitics for a database without wires and failed, which the own-check runner
first counted as open under the clock rows of the pending list; the runner now
counts a report that did not run as a failure.

6. Next fixes
=============

1. Routability. The demand of section 2 needs either more of the die for logic
   or shorter wires. The measures in reach are a floorplan that keeps the
   link-side lanes and the decoder out of the directory rows (a fence that the
   placer honours, or an own placement of those units), and RTL that moves the
   header lanes (115,000 um2 of flops) into SRAM.
2. Detailed routing and antenna repair follow once global routing converges.
3. Clock trees. The clk_link tree's latest sink is in the north-west strip, so
   the same floorplan change serves insertion and skew.
4. Setup. The 1.5 ns slew limit cost 0.49 ns after the tree; repair with
   extracted parasitics after routing is to take it back.
