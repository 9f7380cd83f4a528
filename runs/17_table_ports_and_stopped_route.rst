.. ============================================================================
.. 17_table_ports_and_stopped_route.rst : run 17, table ports and a stopped route
.. ============================================================================

=======================================================
Run 17: table read ports at the source, a stopped route
=======================================================

Commits: RTL freeze 4 (``cf9a5a1``) and the kept flow of ``4e1e309``
(run 16) for the routed probe and the baseline; the RTL probes are the
patches named in section 2, on the same flow. Every build in sections 2
and 3 ran the project's own targets from synthesis (``make synth floorplan
place cts grt VARIANT=... ORFS_ARGS="NUM_CORES=4"``) in a checkout of its
own, four threads each, side by side.

1. The question
===============

Run 16 left one next step for the detailed route: lower the table's wire
demand where it is made, in the RTL, and judge the result against the plan's
100 um tile budget before any detailed route. Two figures pointed at where.
``scripts/route_demand.py`` on rc35's guides, with every repair buffer's net
traced back to the net it buffers (a script outside the repository), gives
the wire inside the compare's box (x 800 to 1,000 um, y 1,200 to 1,500 um,
0.575 m of guide) as: the entry line registers' outputs 18.1%, the compare's
XOR outputs 10.1%, the response builder's line pick 9.2%, the ACE-Lite
master's line pick 8.7%, the entries' gated payload clocks 8.3%, the request
line 6.0%. In the south hot row (x 700 to 1,000 um, y 500 to 800 um, 0.751 m)
the intervention state leads: ``entry_to_send`` 11.0%, ``pending`` 6.3%, the
intervention pick ``int_entry`` 4.0%, the sent-PE broadcast ``int_sent_pe``
3.0%. Run 11's ablation had already put the to-send vectors at half of the
overflow then left.

2. RTL probes
=============

Three probes, each in a checkout of its own:

- v1, intervention PE in the entry: each entry names the lowest PE that it
  still owes an intervention (a 16-bit priority pick inside the entry), the
  intervention read port returns that PE number (4 bits) and whether any is
  left, in place of the 16-bit mask, and the entry that sent clears its own
  bit, so the 16-bit ``int_sent_pe`` broadcast to every entry goes. The
  entries' state and its update are the same in every cycle as in freeze 4
  (by construction; no formal equivalence check between the two RTLs was
  run).
- v2, one line port: ``runs/12_one_line_port.patch`` (run 12), one port for
  the ACE-Lite master and the response builder, the master by a registered
  yield.
- v3, both (``runs/17_table_ports.patch``).

Bench and coverage (``signoff run --only lock,design,bench,coverage``) on
each: 17 of 17 bench items, 97.9% lines and 96.6% branches by the design's
own bench, core cycles per request 2.000 (2.005 at the link port), as on
freeze 4. Mutants on v3: 24 of 30 (the bar is 85%), 17 of 20 in control;
survivors 6 (``u_dir_pipe.inject_armed`` inverted), 7, 11, 16, 21 (bit 3 of
the PE constant inverted in v3's new priority pick) and 26. Survivor 21 shows
a bench weakness: no run checks the PE number of an intervention to a PE
whose number has bit 3 set against a wrong one. It would need a better test
before v3 could be frozen; none was written in this run.

Synthesis by unit (``scripts/unit_area.py``):

==============  =========  ===========  ===========  ============
Probe           Cells      Area um2     Table cells  Table um2
==============  =========  ===========  ===========  ============
freeze 4        37,386     465,121      17,660       165,549
v1              37,423     463,587      17,638       164,504
v2              36,971     462,674      17,366       162,934
v3              37,040     461,322      17,408       162,034
==============  =========  ===========  ===========  ============

The table's ports: 382 input and 297 output bits on freeze 4, 342 and 259 on
v3.

Global route of each (the flow's global route, which stops on overflow; the
guides of a failed route were read from its saved database with a script
outside the repository):

==============  =========  ========  ==========  ========================  ===========
Build           Overflow   Wire (m)  Guide (m)   100 um tiles > 90%        Setup after
                                                 (met2 / met3 / met4)      tree (ns)
==============  =========  ========  ==========  ========================  ===========
v0 (freeze 4)   0          4.345     4.397       22 / 9 / 8                -0.384
v1              228        4.557     4.564       32 / 10 / 4               -0.699
v2              45         4.426     4.434       29 / 9 / 11               -0.657
v3              259        4.237     4.244       20 / 4 / 7                -0.728
==============  =========  ========  ==========  ========================  ===========

v0 is freeze 4 built the same way in this run: it repeats rc35 exactly (the
same setup after the tree, 0 overflow, 4,344,826 um of wire, 38,152 routed
nets), so ``make signoff``'s variant rebuilds from the committed files.

Reading: v3 has the least guide (3.5% under freeze 4) and the fewest full
tiles on met2 and met3, and its line array is much lighter (its tiles at 66
to 76% of met2 tracks, against 92 to 107% on rc35). But each probe's
placement is a different arrangement, not a perturbation: the line
registers' centroid moved from x 882, y 1,380 um (rc35) to x 1,131, y
1,009 um (v3), into the mouth of the east arm, and other units moved by up
to 850 um (the outbound intervention lane from y 796 to 1,652 um). v3's
overflow lies where its line array landed, x 1,000 to 1,200 um, y 800 to
1,200 um (met2 116%, met3 122% at x 1,100, y 900 um), and v1's in the same
mouth. A single placement of each probe cannot separate the RTL's effect
from the placement's spread, and none meets the plan's budget (no 100 um
tile above 90%). None is kept; freeze 4 stays. Setup after the tree is also
0.27 to 0.34 ns worse on each probe than on freeze 4 (each probe's own worst
paths were not read in this run).

3. A stopped route through sign-off (rc35p)
===========================================

No detailed route of freeze 4 can finish within a working session (run 16),
so the downstream checks had never run on freeze 4. rc35p is rc35's global
route (the kept flow, the same databases) with the detailed route stopped
after iteration 5 and without the router's antenna rounds:
``make drt VARIANT=rc35p ORFS_ARGS="NUM_CORES=8
DETAILED_ROUTE_END_ITERATION=5 MAX_REPAIR_ANTENNAS_ITER_DRT="``, then
``make final VARIANT=rc35p``. Both settings are probe settings on the
command line; the kept flow does not set them. The route repeats rc35's at
eight threads: 68,534, 50,138, 48,688, 30,235, 22,593 and 19,414 violations
after iterations 0 to 5 (2 h 0 min). The ECO stage (``make eco``) was not
run: on a route with shorts its detailed route would try to repair them
for up to 64 iterations.

Sign-off ran on rc35p's final database in two runs of its own
(``signoff run signoff/cgw.toml --only gatesim,size,logic,timing,layout -j 9
-D results=build/flow/results/sky130hd/cgw/rc35p --out build/signoff/p17``
and ``--only decks -j 5 --out build/signoff/p17_decks``), then
``scripts/run_own_checks.sh signoff`` with sign-off's extracted SPEF. The
items that pass are reported by sign-off as a failure of their row in
``signoff/pending`` ("nothing fails under the pending row"), since the rows
are written for ``make signoff``'s variant rc35_eco, which has no final
database; those rows stay, with the probe's figure added.

Passed on rc35p (figures from sign-off's report of that run):

- gatesim: the bench's runs on the synthesized and the final netlist pass
  (24 of 25 items, the 25th the pending row).
- equiv and rtl: netlist against RTL passes (with scan_en = 0; 431 of
  32,563 compare points rest on 20,000 random cycles, sign-off's note).
- size (35,867 cells synthesized), structure, crossings, placement, macros,
  grid, corners, parasitics, sdc, constrained, exceptions.
- Hold at every corner in both modes: func +0.282 / +0.095 / +0.038 ns at
  ss / tt / ff, shift +0.265 / +0.087 / +0.039 ns.
- Setup in shift mode at every corner (+14.321 ns at ss) and in func at tt
  (+2.368 ns) and ff (+3.334 ns).
- Port skew within 0.5 ns in func at every corner (clk_core 0.177 ns,
  clk_link 0.276 ns, pclk 0.023 ns at ss; run 09 had clk_link at 0.813).
- Power 114.2 mW (the workload run, func, tt_025C_1v80; an estimate, since
  the SRAMs' power rests on the locked macro powers); static IR drop 0.37%
  on VDD and 0.47% on VSS (limit 3%), the first measurement of the thinner
  grid of run 14.
- Own checks: scan shift through all eight chains of ``6_final.v`` (2,624
  cycles, no mismatch), the four-state reset simulation on the elaborated
  RTL, the synthesized and the final netlist, floorplan and scan rules
  (utilization open as listed), hold report 186 buffers, 1,861.8 um2,
  0.31% of cell area, all on paths within one domain. The hold report
  failed at first on its log count because rc35p's log folder held only its
  own route log; with rc35's tree and global-route logs copied in beside it
  it passed.

Not met on rc35p:

- routing: sign-off's router check counts 13,131 markers (shorts 6,628 /
  1,976 / 238 / 55 on met1 to met4, spacing 2,895 / 1,096 / 166 / 2, cuts
  and holes 75) and 6,076 shorted net pairs; no open net.
- drc: 3,209 KLayout markers (m1.2 spacing 2,058 the most). lvs: 207
  shorts, every other LVS item passes.
- antenna: 919 nets (the router's antenna rounds were off), worst ratio
  814.7 on a table net.
- slack: setup -2.128 ns in func at ss_100C_1v60, 1,040 of 16,792
  endpoints, TNS -557.3 ns. The worst path runs from
  ``u_core/u_txn_table/entry_valid[20]`` through an inv_1 driving 124.8 fF,
  a nor3_2 driving 67.1 fF (1.77 ns transition) and a nand4_1 driving
  57.8 fF to ``u_core/u_ace_master/release_request_valid_q``: cells sized
  for the global route's estimates drive the detoured wires of the
  unconverged route. Post-route repair (the ECO stage) did not run.
- electrical: transition over 1.5 ns on 1,270 pins at ss (worst 2.376 ns, a
  table payload clock gate's input), capacitance over the SRAM output pins'
  27.56 fF on 472 pins (worst 95.4 fF at a directory SRAM's ``dout0[22]``);
  and 14 ports meet logic without a buffer: read from rc35p's final
  database, ``scan_in[1]`` to ``scan_in[4]``, ``scan_in[6]`` and
  ``scan_in[7]`` drive their chain's first scan flop directly (``scan_in[0]``
  and ``scan_in[5]`` have a hold and a repair buffer), and the eight
  ``scan_out`` ports are driven by their ``and2_1`` gates. The scan ports
  are made by ``flow/scan_stitch.tcl`` after the flow buffers the ports, so
  they get no port buffer; the fix (a buffer at each scan port when the
  chains are stitched) changes the flow and was not made in this run. The
  unbuffered ports do not come from the shorts. The SRAM output loads were
  within the limit on the global route's estimates (repair at global
  routing buffered 242 capacitance violations), so they may come partly
  from the detours; a buffer at each SRAM output would remove the
  question.
- clocks (sign-off): clock transition 280.53 ps at tt_025C_1v80 on 1,914
  of 10,441 clock pins (limit 150 ps; run 09: 256.87). Own clock report on
  the extracted SPEF: clk_core 3.717 ns insertion and 0.755 ns skew at
  ss_100C_1v60 (limit 3.5 / 0.6; by placement estimate 3.480 / 0.487), its
  latest sink a table line register behind a payload clock gate;
  clk_link 3.350 / 0.472 ns, pclk 3.252 / 0.113 ns; all three within the
  limits at ff_n40C_1v95 (1.349 / 0.281, 1.248 / 0.167, 1.206 / 0.043).

Worst paths (sign-off's reports of the run, ``timing/MODE/CORNER``)::

  func  ss_100C_1v60  setup  -2.128  u_core/u_txn_table/entry_valid[20]/Q -> u_core/u_ace_master/release_request_valid_q/D
  shift ss_100C_1v60  setup +14.321  scan_in[6] -> u_core/u_txn_table/entry_lock_way[5]/SCD
  func  ff_n40C_1v95  hold   +0.038  srio_rx_header[12] -> u_link_rx/rx_header_q[12]/D
  shift ff_n40C_1v95  hold   +0.039  u_in_rsp_lane/read_data[56]/Q -> u_core/u_txn_table/g_entry[14].tid_q[7]/SCD

Every figure in this section rests on a route with shorts and without
post-route repair, and the timing and clock figures on the typical-only
SRAM views where a path touches an SRAM: they are estimates of what a clean
route would give, not sign-off figures.

Post-route repair on rc35p (probe, stopped): ``make eco ECO_FROM=rc35p
ECO_SPEF=build/signoff/p17/parasitics ORFS_ARGS="NUM_CORES=8
ECO_ROUTE_ITERATIONS=1"`` ran ``flow/eco.tcl`` on sign-off's extracted
parasitics of rc35p. Its repair found 567 transition and 264 capacitance
violations (341 buffers inserted, 500 cells resized), then took setup from
-1.514 ns (TNS -752.8 ns, 994 endpoints, the repair's own view) to
-0.624 ns (TNS -599.2 ns, 70 endpoints) with 390 cells resized, 14 buffers
and 47 clones, and hold needed 19 buffers. The incremental global route of
the 3,337 changed nets had not ended after 35 minutes and the run was
stopped, so no repaired database exists and sign-off did not see the
repair. The figures are the repair's log, on a route with shorts.

4. What this changes
====================

- The chain from route to sign-off runs end to end on freeze 4: the logic,
  netlist simulation, power, drop, hold, scan and reset checks pass on a
  routed database, so what stands between freeze 4 and sign-off is the
  detailed route and what follows from it (shorts, antennas, post-route
  repair, which took setup from -1.514 to -0.624 ns in its own view before
  it was stopped), plus the unbuffered scan ports, which do not come from the
  shorts; the SRAM output loads, the clock transition and clk_core's
  insertion may come partly from the detours.
- The table's wire demand: the probes of section 2 lower the guide by up to
  3.5% but move the table's arrangement; none meets the tile budget.

5. Open
=======

- Detailed routing (the table's demand in the cross); with it DRC, LVS,
  antennas and the post-route repair of setup, transition and capacitance.
- SRAM output pin loads (472 pins over 27.56 fF on rc35p), 14 ports
  without buffers, clock transition at tt.
- clk_core insertion and skew on extracted parasitics (3.717 / 0.755 ns on
  rc35p).
- v3's bench weakness (survivor 21), should v3 be taken up.
- Starting utilization 45.04%.

6. Continuous integration
=========================

This run changes no script, so CI was not run again in full (section 7 of
run 16); the steps that read ``signoff/pending`` were run in a clean clone
of the record's commit (see the runs table).
