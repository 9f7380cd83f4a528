# SEAFARER-CGW

SEAFARER-CGW (`cgw`) is the inbound RapidIO globally-shared-memory coherence
gateway of a space-grade radar DSP. It sits behind the chip's 4x SRIO port,
serves home requests against a sparse 4-way directory of local memory (2,048
entries in four 512x32 SRAMs), serves owner and sharer interventions against the
local caches through a 64-bit ACE-Lite master, and moves granule data between the
link and core clocks in two dual-clock SRAM buffers. It is implemented flat in
sky130hd with OpenROAD-flow-scripts: 24 transaction-table entries, eight SRAM
macros, clk_core 83.3 MHz, clk_link 62.5 MHz, pclk 25 MHz, functional and
scan-shift modes, slow and fast corners.

![rc39, RTL freeze 7 with its detailed route stopped after iteration 5 and filled (run 22, commit 3749194's RTL with the flow of 96c7876; cells grey, macros red, pins green; `flow/picture.tcl`, scaled to half size)](runs/fp_rc39.png)

**Status: not signed off.** RTL freeze 7 (commit 3749194, run 22,
`runs/22_cut_answer.rst`) is the current RTL. A packet in progress on
`srio_rx` when rst_link_n asserts is kept, and the beats that the endpoint
delivers after the release complete it, so an owner's answer to a recall
always completes its entry (interface specification, sections 6.1 and 6.2).
Review cases RV-3, RV-4 and RV-5 are mended, each with tests that fail on
the freeze before; RV-1, RV-6 and RV-8 have directed sweeps that pass; RV-2
and RV-7 are open (known limits below). The function checks pass on freeze 7
(in CI on commit d8725fd: bench 17 of 17, coverage 98.37% of lines and
97.21% of branches, mutants 28 of 30 and 19 of 20). rc39,
freeze 7 with the flow of commit 96c7876, passes its global route (no
overflow, 4.44 m of wire) and the repair on it; its detailed route was
stopped after iteration 5 (28,150 violations), filled and taken through
sign-off and the own checks. On rc39 the netlist simulations (24 of 24), recovery, hold in
func at every corner, crossings, equivalence, structure, placement, macros
and the grid pass. What fails is what the shorts and the missing repair
after the route bring: setup -2.599 ns in func at ss_100C_1v60 (TNS -870.3
ns), hold -0.020 ns in shift at tt_025C_1v80 on one scan path, clock
transition 350.15 ps at tt on 241 of 10,457 clock pins, 904 antenna nets,
transition over the limit on 1,152 pins at ss, clk_core's insertion and
skew (4.706 and 1.587 ns) and clk_link's (3.514 and 0.787 ns) on its SPEF,
7,631 shorts in the router check, 4,103 DRC markers and 183 LVS shorts; the
own hold report counts 467 hold buffers (0.76% of cell area) but fails its
log count, because the global-route repair printed no count. Power is 120.1
mW and the IR drop 0.550% (estimates). The ECO stage has not run on it. The
paragraphs below give the history on freeze 4.

There is still no routed database at RTL freeze
4, so every layout, timing and power figure below that needs one is open or
comes from an earlier run on other RTL. The flow's global route ends without
overflow since run 15 (rc21, rc22, and rc35 of run 16), but no detailed
route has finished: rc21's fell from 74,153 to 15,347 violations in nine
iterations (3 h 41 min at eight threads) and was removing 9% an iteration
when it was stopped, a pace that would need far more than the router's 64
iterations. Run 16 (`runs/16_routability_probes.rst`) found that the
violations follow the global route's met2 to met4 demand, not pin density:
the table padded at legalization routed worse (rc30), and a blockage, a
per-region reserve, a lower density or routability-driven placement each
left the global route with overflow. What limits the route is the table's
wire demand in the cross (the plan's 100 um tiles reach 108% on met2 at x
900 um, y 1,300 um). Until run 18 `make signoff` built rc35, the flow of
commit 4e1e309 (clk_core's clock gates moved to their registers' centroid
before the tree), whose insertion delays meet 3.5 ns by estimate; rc35 has been
built through global routing and part of its detailed route (68,534, 50,138, 48,688, 30,235 and 22,593
violations after iterations 0 to 4 when run 16 was recorded, against rc21's
74,153, 54,139, 52,804, 32,455 and 25,650).

Run 17 (`runs/17_table_ports_and_stopped_route.rst`) took the rest of the
chain for the first time on freeze 4: rc35p is rc35's route stopped after
iteration 5 (19,414 router violations, no post-route repair), taken to GDS
and through sign-off and the project's own checks. On it the netlist
simulations, equivalence, structure, crossings, hold at every corner in
both modes, setup in shift mode, power (114.2 mW, estimate), static IR drop
(0.37% / 0.47%), port skew, the scan shift through all eight chains, the
reset simulation and the hold report pass; what fails is what the shorts and
the missing post-route repair bring (13,131 router markers, 3,209 DRC
markers, 207 LVS shorts, 919 antenna nets, setup -2.128 ns in func at
ss_100C_1v60, transition on 1,270 pins), 14 scan ports without a buffer
(made after the flow buffers the ports), and two items that may come partly
from the detours: SRAM output loads over their 27.56 fF limit and clock
transition (280.53 ps at tt). clk_core's
insertion and skew on the extracted parasitics of this route are 3.717 and
0.755 ns (limits 3.5 and 0.6). The ECO stage's repair on those parasitics
took setup from -1.514 to -0.624 ns in its own view before the run was
stopped (its incremental global route had not ended after 35 minutes).
These are figures of a probe on a route with
shorts, not sign-off figures. Three RTL probes of the table's read ports
(the intervention PE chosen in the entry, one line port, both) passed the
bench but none met the plan's tile budget at global routing; freeze 4
stays, and a fresh build of it repeats rc35 exactly.

Run 18 (`runs/18_clock_slew_and_route.rst`) found the clock slew miss in the
tree itself: by placement estimate 911 of 10,489 clock pins of rc35's tree
were over sign-off's 150 ps at tt. Register clusters of 20 within 70 um and
`flow/leaf_slew.tcl`, which splits every clock leaf over 0.20 ns at the slow
corner, leave 60 (the four buffer macros' clk1 pins, 400 to 750 um from any
leaf, and the registers on their leaves), with insertion and skew still
within limits by estimate. That flow is rc36 (commit 066e434), the variant
that `make signoff` now builds: no overflow at global routing, setup -0.420
ns on 16 endpoints after repair on the global routes. Its detailed route
runs 5 to 13% above rc35's at each iteration (21,960 violations after
iteration 5, 18,647 after iteration 7, when it was stopped). The ECO stage now buffers the scan ports; on rc35p
its repair took setup from -2.128 to -0.624 ns, but its detailed route
aborted in the router's guide processing, so the stage has not yet ended on
any database. rc35's detailed route at fourteen threads repeated
the counts of eight (68,534 and 50,138 after iterations 0 and 1); 59% of
rc35p's router markers lie in the table's compare (x 800 to 1,000 um, y
1,200 to 1,500 um).

Run 19 (`runs/19_compare_hotspot.rst`) located the limit: after iteration 5
of rc36's route, 75% of the router's markers (10,912 of 14,531) lie in four
100 um tiles, x 800 to 1,000 um and y 1,300 to 1,500 um, where the table's
line registers, its line compares and its line read ports sit and the
global route's guides take 103%, 93% and 95% of the raw met2, met3 and met4
tracks. Spreading those cells in global placement (five probes) or
reserving route capacity over them (one) lengthened the wire by 2 to 7% and
left the global route with overflow (82 to 981) each time, so no probe
so far has moved the demand within this floorplan; what would lower it is
fewer wires in the compare (an RTL change, not made). rc36p, rc36's route stopped
after iteration 5 and taken through sign-off's timing and layout groups,
shows run 18's leaf splitting on a routed layout: 101 of 10,441 clock pins
over 150 ps at tt (rc35p: 1,914), worst 278.04 ps; the rest is of the same
kind as rc35p (setup -2.716 ns in func at ss on detoured wires, 7,452
shorted net pairs, clk_core 3.759 / 0.743 ns and clk_link 3.282 / 0.619 ns
insertion and skew on its SPEF). Cut-down runs of the ECO stage on rc35p's
database found the cause of its abort (run 18): the stage did not set the
platform's dont-use list, so its repair took a probe cell, whose output pin
lies on met5 above the top routing layer, as a wire buffer. The stage now
sets the list and `flow/dont_use_check.tcl` stops it if such a cell
remains; on rc36p the fixed stage's router passed its guide processing. The same runs found that the end of its incremental global route
removes the wires of some 9,700 nets besides the 3,359 that the repair
changes; the stage has still not ended on a database.

RTL freeze 7 is at commit 3749194 (`rtl/` unchanged since). Its changes since
run 09, each with its reason and record, are listed in the following table;
freeze 2 (commit 1c26cca) held the first four, freeze 3 (bb5ecf7) the fifth,
freeze 4 (cf9a5a1) the sixth, freeze 5 (cfacc39) the next three, freeze 6
(a937972) the two after them.

| Change | Reason | Record |
|---|---|---|
| The table compares and reads its entries itself; readers get read ports and match vectors in place of the 696-bit entry bus and their own 24-way selections | run 09's route demand (the east region's met2 at 103%) | `runs/10_table_reads.rst` |
| A request with data that is answered RETRY releases its granule at once; only its header waits for response space | the two-home deadlock of specification section 17.4 | `runs/10_granule_resets.rst`, `runs/10_model_two_homes.rst` |
| Each crossing reset joins its own domain's synchronized reset with its synchronized view of the other, after synchronization | overlapping resets (design review section 2) | `runs/10_granule_resets.rst` |
| Each header lane's head register is clocked only for a valid load | head register loads (design review section 2) | `runs/10_granule_resets.rst` |
| Link-side protocol events count only while `link_alive` is high (freeze 3) | a link reset after an odd number of protocol errors set `STATUS.protocol` (design review section 3) | `runs/11_abc_buffers.rst` section 6 |
| The table's entry lines leave through two shared ports, AR with AW and the response with the intervention header, in place of four (freeze 4) | the four line ports carried most of run 11's remaining route demand | `runs/12_line_ports.rst` |
| A joined castout answers its recall, clears an owner that IO_READ_HOME left, and is written after older recall data of its entry (freeze 5) | a held recall deadlocked the line, the next recall after a joined IO_READ_HOME hung, and older data could be written last | `runs/20_link_reset_and_joins.rst` |
| A link reset keeps whole packets in the crossings, holds owed responses and sends a cut one again; the crossing pointer reset is decided on the core side (freeze 5) | responses and answers lost in a link reset left owners that never received the line | `runs/20_link_reset_and_joins.rst` |
| Each alive flag samples the other domain's reset as data; the APB side never leaves ST_ISSUE with its request set (freeze 5) | the flags fell between their readers' edges and could split their readers' state | `runs/20_link_reset_and_joins.rst` |
| A joined entry whose recall was pushed keeps its line busy until the owner answers, and takes that answer without its data (freeze 6) | a recall left in the block took the owner's new copy after the entry closed (review case RV-4) | `runs/21_join_hold_and_lanes.rst` |
| The intervention lane keeps its headers through a link reset, and the table no longer sends interventions again when the link comes up (freeze 6) | a second copy of an answered recall could reach the owner after it took the line again (review case RV-5) | `runs/21_join_hold_and_lanes.rst` |
| The receive side keeps an inbound packet that a link reset cuts, and the beats that follow the release complete it (freeze 7) | an owner's answer cut on `srio_rx` was dropped, and nothing sent it again (review case RV-3) | `runs/22_cut_answer.rst` |

The floorplan is the cross arrangement of run 10e: directory rows at the
north and south edges, each buffer pair split into a column at a side edge
with a link channel across the die, and the logic in the cross between them.
Since run 14 the strips between each buffer column and the directory rows
carry routing only (40 um pockets at the die edges hold the tie cells of the
directory macros' unused port 1), the buffers' port-0 control pins face the
centre, the met4 straps of the grid stand every 325.68 um, and global
placement holds the centre column's east band at half density at a target
density of 0.58 (`runs/14_grid_and_strips.rst`). Since run 15 every macro's
top edge lies 0.2 um below a boundary of the global router's 6.9 um cells,
met3 and met4 keep no global-route reserve, the antennas are left to the
detailed router's repair, and `flow/clock_tune.tcl` shortens the trees after
they are built (`runs/15_first_clean_global_route.rst`). Since run 16
clk_core's clock gates move to the centroid of their registers before the
tree is built (`runs/16_routability_probes.rst` section 5). Since run 21 a
second box at half density holds the mouth of the east channel in global
placement (`runs/21_join_hold_and_lanes.rst` section 3).
The die is 1,550 x 2,010 um, the core 1,546.3 x 2,004.6 um. Synthesis uses the
stock ABC settings (35,875 cells, rc9), and the flow removes ABC's fanout
buffers at the floorplan, so that placement repair buffers every net from its
position (run 11).

## Targets

The following table gives each target of the specification against the latest
measured figure and the run that made it. Figures that involve the SRAM timing
views are estimates, since the views are typical only. Run 09's layout figures
are on rc5, the RTL before freeze 2, with 184,430 shorts, and are kept only
as the last routed measurement. rc8 (run 11) is built from commit 87198a3's
flow on freeze 3. rc9 (run 12) is built from commit e4c60a0 on freeze 4; its
record is `runs/12_line_ports.rst`. rc12 (run 13) is the kept flow of commit
86a0d44 on freeze 4, through the tree and global routing from the placement
of rc11, which equals rc9's; its record is `runs/13_clock_clusters.rst`.
rc19 and rc20 (run 14) are the flows of commits 45cb8c0 and e7045e2 from
rc11's synthesis; rc20, the kept flow, has rc19's placement and tree (the
grid enters neither) and is the variant that `make signoff` builds; their
record is `runs/14_grid_and_strips.rst`. rc21 (run 15) is the flow of
commit 926e6ce from rc11's synthesis, through global routing and an
unfinished detailed route; rc22 is rc21's placement with the tree of commit
e790f17 (`flow/clock_tune.tcl`) and the global route of 8c6471d (no antenna
round); their record is `runs/15_first_clean_global_route.rst`. rc35
(run 16) is rc21's placement with the tree and global route of commit
4e1e309 at four threads; its record, with run 16's routability probes, is
`runs/16_routability_probes.rst`. rc36 (run 18), the variant that `make
signoff` builds since then, is rc35's placement with the tree and global
route of commit 066e434 at four threads and a detailed route at ten that
was stopped; its record is `runs/18_clock_slew_and_route.rst`. rc36p (run
19) is rc36's route stopped after iteration 5, taken to GDS and through
sign-off's timing and layout groups; its record is
`runs/19_compare_hotspot.rst`. rc37 and rc37p (run 20) are RTL freeze 5 on
rc36's flow, rc37p its global route kept with overflow and its detailed
route stopped after iteration 5. rc38 (run 21) is RTL freeze 6 with the
flow of commit 96c7876 through global routing and repair, its detailed
route stopped after iteration 5, filled and taken through sign-off; its
record is `runs/21_join_hold_and_lanes.rst`. rc39 (run 22) is RTL freeze 7
with the same flow, taken the same way; its record is
`runs/22_cut_answer.rst`.
Rows that still name run 11 were not measured again on freeze 4.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Testbench runs on the RTL | all pass | 17 of 17 bench items (the 12 runs and five structural items; the bound and two-gateway benches run under coverage and mutants), 12.5 s of simulation on freeze 7; 17 of 17, 14.2 s, on freeze 6 | `signoff --only bench` in CI on freeze 7 (run 22, commit d8725fd); in CI on freeze 6 (run 21, commit 3370b8e) | met |
| Testbench runs on the netlists (gatesim) | all pass | 24 of 24 netlist items on rc39 (freeze 7, run 22: the stopped route); 24 of 24 netlist items on rc38 (freeze 6, run 21: the stopped route); 23 of 24 on rc37p (freeze 5), whose resets-run failure run 21 traced to the bench; 23 of 24 items on rc37p (freeze 5): the resets run fails on the final netlist from one random start (a response queued before a core and link reset of minimum length is sent); pass on the synthesized and final netlists of rc35p, the stopped-route probe (24 of 25 items, the 25th its pending row); no final netlist of rc36_eco, the release variant since run 18 | sign-off on rc39 (run 22); sign-off on rc38 (run 21); sign-off on rc37p (run 20); sign-off on rc35p (run 17, commit 4e1e309's flow) | met on rc39, the stopped route; open for the release variant |
| Core cycles per request | at most 2.0 | 2.000 over whole 48 ns periods; 2.005 at the link port, kept beside it | bench on freeze 5 (run 20) | met |
| Link cycles per granule, in / out | at most 4.0 | 4.000 / 4.000 | bench on freeze 5 (run 20) | met |
| Line and branch coverage | 90% | 98.37% of lines (1,692 of 1,720), 97.21% of branches (698 of 718) with the extra benches, 98.0% / 96.7% by the design's own bench alone, on freeze 7; 98.37% of lines (1,690 of 1,718), 97.21% of branches (696 of 716) with the extra benches on freeze 6; 98.37% of lines, 97.20% of branches with the extra benches, 98.0% / 96.6% by the design's own bench alone (freeze 5) | `signoff --only coverage` in CI on freeze 7 (run 22, commit d8725fd); `signoff --only coverage` in CI on freeze 6 (run 21, commit 3370b8e); `signoff --only coverage` in CI on freeze 5 (run 20) | met; in CI |
| Mutants | 26 of 30, 17 of 20 in control | 28 of 30 and 19 of 20 on freeze 7 (run 22); survivors 16 (the core reset synchronizer's first stage not reset), 26 (bit 2 of `recall_pe` inverted at its register input) and 108 (`stage2_op == OP_FLUSH_DATA` stuck at 0 in `op_castout` of `cgw_dir_pipe`), the same changes as the survivors answered in `runs/10_bench_revision.rst` section 8 (there numbered 16, 26 and 109; 26's entry was not read off freeze 7's draw, so its answer was not checked again); mutant 0 (entry 10's `recall_sent` load condition inverted) is caught by the conflicts run; freeze 7's draw is not freeze 6's, and its mutant 10 is another change, caught by the link_reset run; 26 of 30 and 18 of 20 on freeze 6 (run 21); survivors 0, 10, 16, 26, 98, 109: 0 (entry 10's `recall_sent` load condition inverted) is new, and the entry-10 case that commit 1ea12b0 adds to the conflicts run fails on it and passes without it (not yet through CI's mutants check), 10 has none possible (`runs/21_join_hold_and_lanes.rst` section 2), 16, 26, 98 and 109 have the answers of `runs/10_bench_revision.rst` section 8; 108 (entry 5's write count) is now caught by the interventions run; 27 of 30 and 17 of 20 on freeze 5; survivors 10, 16, 25, 97, 98, 108, of which 10, 97 and 108 have no test yet (`runs/20_link_reset_and_joins.rst` section 5); the answers for the others in `runs/10_bench_revision.rst` section 8 | `signoff --only mutants` in CI on freeze 7 (run 22, commit d8725fd); `signoff --only mutants` in CI on freeze 6 (run 21, commit 3370b8e); `signoff --only mutants` in CI on freeze 5 (run 20) | met |
| Coherence and reset defects of freeze 4 (joined castouts, responses and answers in a link reset, alive flags) | each test fails on freeze 4 and passes on freeze 5 | review case RV-3 (an owner's answer cut on `srio_rx` by a link reset) mended in freeze 7, its 18 link_reset cases and the three cut CASTOUT cases failing on freeze 6 (`runs/22_cut_answer.rst` section 2); review cases RV-4 and RV-5 of freeze 5 mended in freeze 6, each with a test that fails on freeze 5 (conflicts and link_reset runs); RV-1, RV-6 and RV-8 swept by the overlap and resets runs (`runs/21_join_hold_and_lanes.rst` section 2); conflicts, link_reset and core_reset runs and `scripts/alive_sim.py` (`runs/20_link_reset_and_joins.rst` section 2) | run 22 (freeze 7, commit 3749194); run 21 (freeze 6, commit a937972); run 20 (freeze 5, commit cfacc39) | met; review cases RV-2 and RV-7 open (`doc/design_review.rst` section 4) |
| Link reset after a protocol error | STATUS.protocol only on an error | the `link_reset` run checks STATUS after one, two and three errors and link resets of 64 cycles and 320 ns; fails on freeze 2, passes on freeze 3 | bench on freeze 3 (run 11) | met |
| Fixed latencies (allocate or RETRY in one cycle, directory write within six) | assertion | hold on freezes 2 to 4; each fires on its delayed RTL copy (`scripts/bench_faults.sh` passes on freeze 3 and 4) | runs 10d, 11, 12 | met |
| Two-home deadlock | no hang | the two-gateway bench passes on freeze 2 and hangs on the RTL before it; the two-home model fails the old rule and passes the new | runs 10c, 10d | met |
| Synthesized cells | at most 76,000 | 36,286 at freeze 7; 36,045 at freeze 6; 36,449 at freeze 5; 35,875 | sign-off on rc39 (run 22); sign-off on rc38 (run 21); sign-off on rc37p (run 20); rc9's synthesis (run 12) | met |
| Equivalence, structure, rtl | pass | pass on rc39 (freeze 7); pass on rc38 (freeze 6; 431 of 32,608 compare points on random cycles); pass on rc37p (freeze 5; 431 of 32,473 compare points on random cycles); pass on rc35p (netlist against RTL with scan_en = 0; 431 of 32,563 compare points on random cycles, sign-off's note); no final database of rc36_eco | sign-off on rc39 (run 22); sign-off on rc38 (run 21); sign-off on rc37p (run 20); sign-off on rc35p (run 17) | met on the probe; open for the release variant |
| Starting utilization | 48% (window 46 to 50%) | 44.94% on rc39's `3_3_place_gp` at freeze 7 (run 22); 44.90% on rc38's `3_3_place_gp` at freeze 6 (run 21); 44.94% on the CI variant's `3_3_place_gp` at freeze 5 (run 20); 45.04% on rc21's `3_3_place_gp` (the same on rc19; 45.11% on rc9, 45.59% on rc8); the synthesis buffers that the flow now removes no longer count (46.92% with them, run 10g); the outline is fixed at freeze | own floorplan check on rc39 (run 22); own floorplan check on rc38 (run 21); own floorplan check in CI on commit 9532eea (run 20) and on rc21 (run 15, commit 926e6ce) | open, in `signoff/pending` |
| Floorplan and scan rules | pass | macros at the edges in the orientations of run 14, tops 0.2 um below a route cell boundary, pins on their sides, clk_core on the edge nearest its registers, 8 chains of 1,301 to 1,304 flops, lockups, no segment ending on a first stage | `scripts/check_floorplan.py` on rc21's `3_place` (run 15, commit 926e6ce) | met |
| Routing on met1 to met4 | no overflow, no DRC | freeze 7 (run 22): global route of rc39 without overflow (4.44 m of wire, met1/2/3/4 at 52.6/58.0/47.8/41.4% of tracks); its detailed route 74,859, 57,239, 55,680, 36,071, 30,582 and 28,150 violations after iterations 0 to 5, stopped, 7,631 shorts in sign-off's router check; freeze 6 (run 21): global route of rc38 without overflow (4.43 m of wire, met1/2/3/4 at 51.8/58.9/48.6/39.6% of tracks) after a second partial blockage at the east channel's mouth; its detailed route 76,191, 58,665, 56,410, 38,241, 31,022 and 27,652 violations after iterations 0 to 5, stopped, 9,289 shorts in sign-off's router check; freeze 5 (run 20): global route of rc37 110 overflow (4.50 m of wire), so the flow stops; rc37p, that route kept without repair, 78,857, 60,318, 57,505, 41,786, 36,091 and 33,108 violations after iterations 0 to 5, 11,740 shorts in sign-off's router check; global route: no overflow on rc35 (met1/2/3/4 at 51.7/57.4/46.0/40.4% of tracks, 4.34 m of wire), rc21 and rc22, after 122 on rc20 and 7,880 on rc13; detailed route of rc21: 74,153, 54,139, 52,804, 32,455, 25,650, 21,833, 18,699, 16,953, 15,347 violations after iterations 0 to 8, stopped; rc35's: 68,534, 50,138, 48,688, 30,235, 22,593 after iterations 0 to 4 (run 16), and the same route stopped after iteration 5 at 19,414 (rc35p, run 17: sign-off counts 13,131 router markers and 6,076 shorted net pairs); rc36's (run 18, the kept flow): 72,293, 52,343, 50,825, 33,498, 25,475, 21,960, 19,783, 18,647 after iterations 0 to 7, stopped (5.7% fewer in the last); the RTL probes of run 17 (table read ports) each ended their global route with overflow (45 to 259); the placement probes of run 16 (padding, blockage, region reserve, density 0.56, routability-driven) routed worse or overflowed; run 19: 75% of rc36's markers after iteration 5 in four tiles (x 800 to 1,000, y 1,300 to 1,500 um) whose guides take 103/93/95% of the raw met2/met3/met4 tracks, and five spreads of those cells plus a route reserve over them each overflowed (82 to 981) | rc39 (run 22, commit 3749194 with the flow of 96c7876); rc38 (run 21, commit a937972 with the flow of 96c7876); rc37 and rc37p (run 20, freeze 5); rc21 (run 15, commit 926e6ce), rc35 (run 16, commit 4e1e309), rc36 (runs 18 and 19, commit 066e434) | global route met at freeze 7; detailed route open; also `runs/21_join_hold_and_lanes.rst`; limited by the wire demand of the table's line compare and line read ports |
| Insertion delay | at most 3.5 ns | on rc39 (freeze 7, run 22: detailed route stopped after iteration 5, no repair after it): clk_core 4.706, clk_link 3.514, pclk 3.047 ns at ss_100C_1v60 (1.636, 1.303, 1.131 at ff_n40C_1v95), and by placement estimate on its tree clk_core 3.664, clk_link 3.480 ns; on rc38 (freeze 6, run 21: detailed route stopped after iteration 5, no repair after it): clk_core 3.854, clk_link 3.311, pclk 3.064 ns at ss_100C_1v60 (1.411, 1.231, 1.133 at ff_n40C_1v95); on rc37p (freeze 5, run 20: global route kept with 110 overflow, detailed route stopped after iteration 5, no repair after the tree): clk_core 4.192, clk_link 3.588, pclk 3.235 ns at ss_100C_1v60 (1.472, 1.339, 1.203 at ff_n40C_1v95); on rc36p's extracted parasitics (rc36's route stopped after iteration 5, run 19): clk_core 3.759, clk_link 3.282, pclk 3.033 ns at ss_100C_1v60 (1.327, 1.211, 1.130 at ff_n40C_1v95); on rc35p's extracted parasitics (a route with shorts, run 17): clk_core 3.717, clk_link 3.350, pclk 3.252 ns at ss_100C_1v60 (1.349, 1.248, 1.206 at ff_n40C_1v95); by placement estimate on rc36's tree (run 18, the kept flow): clk_core 3.439, clk_link 3.246, pclk 3.066 ns at ss_100C_1v60, 1.366, 1.311, 1.153 ns at ff_n40C_1v95, in func and shift; by placement estimate: clk_core 3.480, clk_link 3.280, pclk 3.287 ns at ss_100C_1v60 with placement estimates on rc35's tree, in func and shift (rc22: 3.700, 3.501, 3.507; rc21 without `flow/clock_tune.tcl`: 3.910, 3.723, 3.710); 1.417, 1.367, 1.237 ns at ff_n40C_1v95 | own clock report on rc39 with sign-off's SPEF and on its `4_cts` (run 22); own clock report on rc38 with sign-off's SPEF (run 21); own clock report on rc37p with sign-off's SPEF (run 20); own clock report on rc36p's `6_final` with sign-off's SPEF (run 19, commit 066e434's flow) and rc35p's (run 17); estimates on rc36's `4_cts` (run 18, commit 066e434) and rc35's (run 16, commit 4e1e309) | clk_core and clk_link missed on rc39 (4.706 and 3.514 ns), clk_core already on its tree by estimate; pclk met |
| Skew within a domain | at most 0.6 ns | on rc39 (freeze 7, run 22): clk_core 1.587, clk_link 0.787, pclk 0.098 ns at ss_100C_1v60 (0.481, 0.328, 0.033 at ff_n40C_1v95), by placement estimate on its tree 0.732 and 0.768 ns; on rc38 (freeze 6, run 21): clk_core 0.778, clk_link 0.643, pclk 0.128 ns at ss_100C_1v60 (0.311, 0.234, 0.035 at ff_n40C_1v95); on rc37p (freeze 5, run 20: global route kept with 110 overflow, detailed route stopped after iteration 5, no repair after the tree): clk_core 1.063, clk_link 0.809, pclk 0.090 ns at ss_100C_1v60; on rc36p's extracted parasitics (run 19): clk_core 0.743, clk_link 0.619, pclk 0.106 ns at ss_100C_1v60; on rc35p's extracted parasitics: clk_core 0.755, clk_link 0.472, pclk 0.113 ns at ss_100C_1v60; by placement estimate on rc36 (run 18): clk_core 0.515, clk_link 0.546, pclk 0.123 ns at ss_100C_1v60; by placement estimate: clk_core 0.487, clk_link 0.389, pclk 0.123 ns at ss_100C_1v60 with placement estimates on rc35 (rc22: 0.487, 0.440, 0.130; rc24 of run 15 with every clock's gates moved: clk_link 1.206) | own clock report on rc39 (run 22); own clock report on rc38 (run 21); own clock report on rc37p (run 20); own clock report on rc36p's `6_final` (run 19) and rc35p's (run 17) with sign-off's SPEF; estimates on rc36's `4_cts` (run 18) and rc35's (run 16) | clk_core and clk_link missed on rc39 (1.587, 0.787 ns), and by estimate on its tree; met as estimated on freeze 4 |
| Trees within 0.3 ns of each other in shift | 0.3 ns | register medians after balancing clk_core 3.130, clk_link 2.937, pclk 2.932 ns on rc36 (run 18); 3.275, 3.064, 3.141 ns on rc35 (rc22: 3.420, 3.223, 3.348) | `flow/tree_balance.tcl` in rc36's tree step (run 18) | met as estimated |
| Hold buffers | under 8% of cell area | 0.76% (467, 4,674.5 um2, all on paths within one domain, 61 needed at no mode and corner) on rc39's final database with its extracted parasitics (run 22); the report fails its log count there, since the repair on the global routes printed no count (306 counted, 161 by difference); 0.47% (288, 2,882.8 um2, all on paths within one domain, each with a cause, 38 needed at no mode and corner) on rc38's final database with its extracted parasitics (run 21); 0.38% (228, 2,282.2 um2, each with a cause) on rc37p's final database with its extracted parasitics (run 20); 0.33% (199, 1,991.9 um2, all within one domain) on rc36p's final database with its extracted parasitics (run 19); 0.31% (186, 1,861.8 um2, all within one domain) on rc35p's final database with its extracted parasitics (run 17); 0.32% (190, 1,901.8 um2, all within one domain) on rc36's `4_cts` by placement estimate (run 18); 0.29% (170 buffers, 1,701.6 um2, all on paths within one domain) after rc35's tree; 0.25% (151, 1,511.4 um2) after rc22's | own hold report on rc39 (run 22); own hold report on rc38 (run 21); own hold report on rc37p (run 20; its log count read the tree log of rc37, whose databases rc37p copied); own hold report on rc36p's `6_final` (run 19) and rc35p's (run 17) with sign-off's SPEF; rc35's `4_cts` (run 16) | area met on the probes; the report's log count fails on rc39 |
| Setup, ss_100C_1v60 | slack at least 0 | sign-off on rc39 (run 22, repair on the global routes, none after the route): func -2.599 ns (TNS -870.3 ns, 1,184 of 16,811 endpoints), recovery +0.674 ns, shift +13.806 ns; sign-off on rc38 (run 21, repair on the global routes, none after the route): func -1.741 ns (TNS -733.4 ns, 1,448 of 16,811 endpoints), recovery +0.284 ns, shift +13.724 ns; sign-off on rc37p (run 20, no repair after the tree): func -5.182 ns (TNS -2,495 ns, 2,351 endpoints), recovery -0.172 ns; sign-off on rc36p (run 19, no post-route repair, detoured wires): func -2.716 ns (TNS -614.7 ns), shift +14.210 ns; on rc35p (run 17): func -2.128 ns (TNS -557.3 ns), shift +14.321 ns; -0.420 ns on 16 endpoints (`u_core/occupancy[3]`) after repair on rc36's global routes (run 18; -0.019 ns there by placement estimate); -0.253 ns (TNS -549.0 ns, `u_core/occupancy[3]`) after repair on rc35's global routes, the flow's slow-corner view; -0.294 ns on rc22, -0.118 ns on rc21 | sign-off on rc39 (run 22); sign-off on rc38 (run 21); sign-off on rc37p (run 20); sign-off on rc36p (run 19) and rc35p (run 17); rc35 (run 16, commit 4e1e309) | open |
| Hold, every corner | slack at least 0 | sign-off on rc39 (run 22): func passes at every corner (worst +0.040 ns at ff_n40C_1v95); shift -0.020 ns at tt_025C_1v80 on one scan path between table line registers, +0.007 ns at ff; sign-off on rc38 (run 21): every corner passes in both modes (worst func +0.048 ns, shift +0.051 ns at ff_n40C_1v95); sign-off on rc37p (run 20, no hold repair after the tree): func passes at every corner; shift -0.106 ns at ss, -0.095 ns at tt, -0.066 ns at ff on 8, 26 and 33 scan inputs of table registers; sign-off on rc35p (run 17): every corner passes in both modes, worst func +0.038 ns and shift +0.039 ns at ff_n40C_1v95; +0.050 ns after repair on rc35's global routes (the flow's report, run 16); +0.044 ns after rc21's tree and +0.052 ns after repair on its global routes (the flow's reports, run 15); +0.045 ns after rc19's tree (run 14); func +0.047 ns, shift +0.052 ns at ff_n40C_1v95 after rc12's tree (placement estimates, run 13); the scan inputs are now timed against clk_core in the flow's constraints, which repairs run 11's -0.041 ns; shift mode's functional D-pin checks are cut under scan_en (commit 18470e8) | sign-off on rc39 (run 22); sign-off on rc38 (run 21); sign-off on rc37p (run 20); sign-off on rc35p (run 17); rc12's tree (run 13, `scripts/timing_paths.py`) | missed in shift on rc39 by 0.020 ns; open for the release variant |
| DRC, LVS, antennas, electrical, clock slew, port skew | clean | on rc39 (run 22): 904 antenna nets, transition over the limit on 1,152 pins and capacitance on 438 at ss, clock transition 350.15 ps at tt on 241 of 10,457 clock pins, port skew passes (0.343 ns), DRC 4,103 markers, LVS 183 shorts, 7,631 shorts in sign-off's router check, 15 scan ports without a buffer; on rc38 (run 21): 892 antenna nets, transition over the limit on 1,178 pins and capacitance on 431 at ss, clock transition 385.74 ps at tt on 1,013 of 10,457 clock pins, DRC 4,237 markers, LVS 213 shorts, 9,289 shorts in sign-off's router check, 15 scan ports without a buffer; on rc37p (run 20): 892 antenna nets, transition over the limit on 2,717 pins and capacitance on 653 at ss, clock transition 213.59 ps at tt on 80 of 10,412 clock pins, DRC 4,580 markers, LVS 171 shorts, 11,740 shorts in sign-off's router check; on rc35p, the route stopped with shorts (run 17): DRC 3,209, LVS 207 shorts, 919 antenna nets, transition over 1.5 ns on 1,270 pins, 472 pins over 27.56 fF (SRAM outputs the worst), 14 ports without a buffer (the scan ports; the ECO stage buffers them since run 18, not yet run on a routed database), clock transition 280.53 ps at tt (limit 150) on 1,914 clock pins, port skew passes (clk_link 0.276 ns); on rc36p (run 19, the kept tree with its leaves split): clock transition 278.04 ps on 101 of 10,441 clock pins, port skew passes (clk_link 0.363 ns), 12,322 router markers, 852 antenna nets, transition on 1,379 pins and capacitance on 485 at ss; clock pins over 150 ps at tt by placement estimate: 911 on rc35's tree, 60 on rc36's (run 18; the four buffer macros' far clk1 pins up to 0.562 ns); run 09 on rc5: DRC 77,246, 589 LVS shorts | sign-off on rc39 (run 22); sign-off on rc38 (run 21); sign-off on rc37p (run 20); sign-off on rc36p (run 19) and rc35p (run 17); rc36's tree (run 18) | open |
| Power, static IR drop | IR at most 3% | 120.1 mW, drop 0.550% on rc39 (run 22, estimates); 119.0 mW, drop 0.416% on rc38 (run 21, estimates); 119.3 mW, drop 0.520% on rc37p (run 20, estimates); 118.6 mW, drop 0.467% on VDD and 0.454% on VSS on rc36p (run 19, estimates); 114.2 mW, drop 0.37% on VDD and 0.47% on VSS on rc35p with run 14's thinner grid (estimates: a route with shorts, SRAMs at the locked macro powers); 129.7 mW and 0.19% on rc5 (run 09) | sign-off on rc39 (run 22); sign-off on rc38 (run 21); sign-off on rc37p (run 20); sign-off on rc36p (run 19) and rc35p (run 17) | met on the probes (estimates) |
| GDS and hand-off views | written, checked | `make handoff` writes and checks every view; tested on a placed CI database only (`doc/integration.rst`) | handoff scripts | open (no release database) |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed tools below and nothing else.

| Tool | Use |
|---|---|
| `signoff` (1.6d) | sign-off of the block: function, logic, timing, layout, decks; configured in `signoff/cgw.toml` with the locked limits `signoff/cgw.limits.toml` |
| OpenROAD-flow-scripts, OpenROAD, Yosys with `read_slang` | synthesis to GDS (`flow/`) |
| Verilator, Icarus Verilog | testbench, reset and scan simulations |
| rumur (Debian package) | protocol models (`make model`, outside CI) |
| sky130A kit: sky130_fd_sc_hd, sky130_sram_macros | cells and memories, read from `$PDK_ROOT` |


## Test command

CI runs `.ci/run`, which runs `make ci`:

1. `signoff run signoff/cgw.toml --only lock,design,bench,coverage` (the testbench
   on the RTL and its line and branch coverage), then `--only mutants` in a run of
   its own;
2. the flow through global placement with scan chains stitched, then
   `flow/place_checks.tcl` (macros placed, inside the core, on the grid and apart;
   every supply pin connected; the grid whole on the floorplan);
3. `signoff run signoff/cgw.toml --early` on the placed database;
4. `scripts/run_own_checks.sh ci` (utilization, keep-outs, pin sides, macro
   orientations, routing layers, scan chains).

Open items stand in `signoff/pending` with their figures; a check whose every
failing item is listed there reports OPEN (the starting utilization is one). On
this machine, a clean clone of commit d8725fd (run 22, RTL freeze 7 with its
tests and the flow of 96c7876) ran `.ci/run` with only PATH and HOME set and
passed in 105 minutes 16 seconds, at a lowered priority beside rc39's
sign-off: bench 17 of 17 items (12.5 s of simulation), coverage 98.37% of
lines and 97.21% of branches, mutants 28 of 30 and 19 of 20, the placement
checks, the early sign-off and the own checks, with the starting utilization
OPEN as listed (44.94%). The later commits change records, documents, the
texts of `signoff/pending` rows and its own-check row `hold_report_log`,
which CI's own checks do not read. Unloaded, b60100c (run 19) took 36
minutes 40 seconds.

## Known limits of the checks

- On the RTL probe v3 of run 17 (not kept), mutant 21 (bit 3 of a PE
  number inverted in the entry's intervention pick) survived the bench: no
  run checks an intervention's PE number where bit 3 is set. No test was
  written for it; it would be needed before v3 could be frozen.
- Icarus cannot compile the RTL as written (a loop index into a packed array of
  arrays in `cgw_dir_pipe.sv` and `cgw_txn_table.sv`), so the four-state reset
  simulation runs on the RTL as Yosys elaborates it, where an unknown condition
  gives an unknown result rather than the else branch.
- The clock and hold reports have run on freeze 4 with placement
  estimates of wire RC (rc12's and k4's trees, run 13; rc19's, run 14;
  rc21's and rc22's, run 15; rc35's, run 16) and on sign-off's extracted
  parasitics of two routes with shorts (rc35p, run 17; rc36p, run 19). The probes of run 15 (macros
  moved on a saved tree, layer adjustments, clock gates moved, anchors
  spread, tile densities) and run 16's marker and density binning ran from
  scripts outside the repository; run 16's variants ran the flow's own
  stages with the settings that its record names, at four threads. rc13's global
  route of k4's tree ran at four threads, not the flow's eight. The
  sensitivity probes of run 14 (layer adjustments lowered, the grid removed)
  ran from scripts outside the repository and are not repeated by the flow. The scan shift and reset
  simulations on a final netlist, and the own checks on sign-off's
  parasitics, ran on rc35p (run 17), rc36p (run 19), rc37p (run 20) and
  rc38 (run 21) and rc39 (run 22), routes with shorts; before that on rc5 (run 09). Run 19's probe sessions on the ECO
  stage (t1 to t10 in its record) ran from scripts outside the repository
  through the flow's `run` target. Run 17's net tracing of repair buffers and the guides read
  from failed global routes came from scripts outside the repository.
- `runs/signoff.csv` holds the figures of run 09's whole run, written by
  `signoff run --record`, on rc5.
- `make signoff` has not run to its end at freeze 4, 5, 6 or 7. At freeze 7
  its variant rc39 passes the global route and its repair (run 22), and its
  detailed route was stopped after iteration 5 for sign-off, as rc38's at
  freeze 6 (run 21) and the probes before it. At freeze 5 the variant rc37 stopped at the global
  route with 110 overflow (run 20). No detailed route of any freeze has
  finished.
- The review of the freeze-5 change (`doc/design_review.rst` section 4)
  showed eight faults from the documents (RV-1 to RV-8). Freeze 6 mends
  RV-4 and RV-5 and freeze 7 mends RV-3, each with tests that fail on the
  freeze before. RV-1, RV-6 and RV-8 have directed sweeps that pass on
  freezes 6 and 7; the RV-8 sweep's own check of a write or DONE after the
  reset has not been seen to fail, and the RV-1 sweep has no intervention
  from the block in flight. RV-2 and RV-7 have no committed run. The RV-3
  cases cut each answer 2 ns after the edge that takes its beat, not at
  other points of the link cycle, and their checks of `COUNT_STALE`,
  `STATUS`, the rest taken after the release and the cut itself have not
  been seen to fail on a fault of the block (run 22).
- Freeze 6 keeps a joined entry open while any earlier push of its recall
  is unanswered (`recall_sent`). No directed test separates that from the
  narrower rule of `runs/20_rv4_joined_recall.patch`. Since freeze 6 the
  block relies on the endpoint delivering every packet that left whole
  before a link reset, interventions as well as responses, and since
  freeze 7 on the endpoint ending an inbound packet that a link reset cut
  (integration notes, section 8.1).
- Mutant 10 of freeze 6's draw (`pkt_beat != 2'd3` stuck at 1 in the drop
  path of `cgw_link_rx`) has no test: no input that the interface allows
  showed it at the ports (`runs/21_join_hold_and_lanes.rst` section 2);
  freeze 7's draw does not contain it, and whether freeze 7's drop path on
  a core reset lets a test show it was not studied. Mutant 0 (the load
  condition of entry 10's `recall_sent` inverted) is caught by the
  conflicts run's entry-10 case since run 22's CI, but the case's own check
  that it landed on entry 10 has not been seen to fail (section 5 of the
  run 21 record). Mutant 108 (bit 1 of
  entry 5's write count, not entry 11's as runs 10 and 20 name it) is
  caught by the interventions run since run 21.
- `make own-faults` has not run at freeze 5 or 6. Its three new fault cases for
  the alive-flag simulation (`tests/cases/alive_sync_wrong_clock.sed`,
  `status_link_reset_lost.sed`, `apb_pready_unreset.sed`) were each seen to
  fail their own rule of `scripts/alive_sim.py` on freeze 4's RTL through
  the faults mode's functions run by hand, and on freeze 5's RTL applied by
  hand with sed (run 20), not through the target.
- The four-state alive-flag simulation forces the split of
  `cgw_apb_regs` only; the splits of `cgw_core_regs` and
  `cgw_link_tx` are covered only by its check that every flag changes on
  its reader's edge. The link-reset cases of the link_reset and core_reset
  runs use one seed each, and cover IO_READ_HOME and DATA_ONLY, not a
  request with data kept through a link reset.
- Run 18's clock slew counts at tt and the binning of the router's markers
  in runs 18 and 19 came from scripts outside the repository; sign-off's
  clock item ran on rc36p (run 19), a route with shorts, not on a clean
  route of rc36. In the tree step `flow/leaf_slew.tcl` can read a batch of
  splits with the slews from before it in its first rounds (run 18), so it
  runs six rounds and its own last count is not a figure.
- `make eco` (`flow/eco.tcl`, `flow/dont_use_check.tcl`, unchanged since
  commit b60100c) has not run on freeze 5, 6 or 7: rc37 has no routed
  database, and rc37p, rc38 and rc39 were taken to sign-off without it. Its last runs were on rc36p and
  rc35p at commits b60100c and 59eb608 (run 19).
- `make eco` has not ended on any database. On rc35p (run 18) its repair
  ran (setup -2.128 to -0.624 ns, 15 scan ports buffered), its incremental
  global route took about 50 minutes, and the detailed router then aborted
  in its guide processing (signal 6), three times. Run 19 traced the abort
  to a probe cell that the stage's repair took as a wire buffer (the stage
  did not set the platform's dont-use list; it does now, and
  `flow/dont_use_check.tcl` guards it); the stage's whole run with that fix
  has not been made. Its incremental global route also removes the wires
  of some 9,700 nets that the repair did not touch (run 19), so its
  detailed route re-routes about a third of the design.
- The mutants check repeats the extra benches too, and with them CI takes
  longer than the 20 minutes aimed at.
- The model counterexamples in `tests/cases` are written as directed sequences;
  the testbench does not read them (`doc/design_review.rst` names the runs that
  drive each case).

## Patches kept in the tree

The patches below are kept outside the build and CI. Each applies with `git
apply` at the commit given, and none is needed by the current RTL or layout.

| Patch | Content | Applies at | State |
|---|---|---|---|
| `runs/12_one_line_port.patch` | one table line port for all four header streams (run 12 probe) | cf9a5a1 (freeze 4) | not kept |
| `runs/17_table_ports.patch` | the intervention read port and one line port (run 17 probe f5-both) | 0a366cf (freeze 4) | not kept |
| `runs/20_rv4_joined_recall.patch` | the first mend of review case RV-4 and its test (run 20) | cfacc39 (freeze 5) | superseded by freeze 6, which adds `recall_sent` to it |

## Make targets

| Target | Does |
|---|---|
| `make synth floorplan place cts route final` | each flow stage from the saved database of the one before (`VARIANT=` selects the build) |
| `make grt` | the flow's own global route of a tree database, which stops on overflow |
| `make grt-kept` | a global route of a tree database kept with its overflow and without repair (`flow/route_congested.tcl`), for a stopped-route probe; run on rc37p in run 20 |
| `make ci` | the CI test command above |
| `make drt` | detailed route, fill cells and the routed database from a global route that passed (`5_1_grt.odb`); run on rc21 in run 15, on rc30 and rc35 in run 16, on rc35 and rc36 in run 18, on rc38 in run 21 and on rc39 in run 22 (each stopped after iteration 5), none finished |
| `make judge` | global route of a placed database (`VARIANT=`, `CGW_STAGE=` for another saved stage) against the wire budget, with `scripts/route_demand.py` |
| `make eco` | repair on a routed database (`ECO_FROM=`) with sign-off's SPEF, with the platform's dont-use cells kept out and checked (`flow/dont_use_check.tcl`), then the flow's final report and GDS in the variant `ECO_FROM_eco` |
| `make signoff` | the flow of rc39 (RTL freeze 7 with the flow of commit 96c7876) from a clean checkout, sign-off's extraction, `make eco`, `signoff run` on rc39_eco, and every own check on sign-off's parasitics; fails if either fails (its global route passes; its detailed route has not been run to the end, run 22) |
| `make handoff` | GDS, abstract LEF, a Liberty view per mode and corner (each in its own session), netlists with and without fill, taps and power pins, sign-off's SPEF per corner, the SDC of both modes, the scan description and a manifest under `build/handoff`, each checked (`doc/integration.rst`) |
| `make own-signoff`, `make own-faults` | own checks on the final database (since run 19 with no cell of the platform's dont-use list in it), and each own check on its bad input |
| `make model` | the Murphi protocol models (two of them with two homes), the message model at a larger size, and their fault variants, among them the freeze-5 join rule (`JOIN_HOLDS=false`), which must show review case RV-4 (`doc/specification.rst` section 17.3) |
| `python3 scripts/alive_sim.py` | four-state simulation of the alive flags against their readers' clocks (`tb/cgw_alive_tb.sv`), run by the own checks in CI |
| `scripts/bench_faults.sh` | the bound bench checks on their delayed RTL copies |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the derivation of sizes and margins.
- `doc/interface.rst`: ports, packets, coherence behaviour, resets and registers, as verified by the testbench.
- `doc/integration.rst`: notes for the chip top, and the hand-off views.
- `doc/test.rst`: scan chains, shift conditions and the shift simulation.
- `doc/timing.rst`: the worst paths per mode and corner, the exceptions and the hold-buffer tally.
- `doc/design_review.rst`: faults found in the plan, their fixes and covering tests.
- `tb/plan.rst`: the testbench's runs.
- `runs/README.rst`: the table of runs and a record of each run that decided something.
