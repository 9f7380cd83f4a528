.. ============================================================================
.. 20_link_reset_and_joins.rst : run 20, RTL freeze 5 and its layout
.. ============================================================================

=================================================================
Run 20: joined castouts, link resets and the alive flags
=================================================================

Commits: RTL freeze 5 (``cfacc39``, ``rtl/`` unchanged since) with rc36's
flow, built as rc37 by ``make synth floorplan place cts grt VARIANT=rc37
ORFS_ARGS="NUM_CORES=8"``. Its global route overflowed, so the probe rc37p
took rc37's tree through ``make grt-kept`` (new in ``4d7db62``), ``make drt``
with ``DETAILED_ROUTE_END_ITERATION=5`` and ``make final`` at fourteen threads,
and then through sign-off and the project's own checks. The directed
simulations named as scratch in section 1 were made while the RTL was
changed and are not kept; the tests that the repository keeps are named in
section 2.

1. Defects of freeze 4 and their mends
======================================

Six defects of freeze 4 lost data or hung a line or the register interface
with input that the interface specification allows. Each was mended at its
cause.

A castout that joined an IO_READ_HOME recall left its sender recorded as the
owner, because the IO_READ_HOME row writes no directory entry and a joined
castout never entered the directory pipeline. The next recall of the line
went to a PE that held nothing and waited for a castout. A joined castout now
passes down the pipeline without an entry and at stage C writes I if the
directory still records its sender as the owner (``cgw_dir_pipe``).

A join set ``joined`` but left the owner's bit in ``pending``, so an owner
that held back its recall while its own CASTOUT was in flight deadlocked the
line: the joined castout's DONE waited for the recall's response, the
response for the owner, and the owner for its castout's DONE. The join now
counts as the owner's answer, ``pending`` and ``entry_to_send`` are masked by
``joined``, and a later answer from the owner is dropped as stale
(``cgw_txn_table``).

The owner's recall data could be written after its joined castout, because
``write_pick_slot`` took the joined castout's slot first and the owner's
answer after a join was still taken. The table now writes the recall data
that waits first, and the answer after a join is stale (``cgw_txn_table``).

A response chosen while the link side was down was taken and dropped
(``out_rsp_ready`` was high while ``link_up`` was low), responses queued
before a link reset were flushed, and a response cut at the port was never
sent again, so the directory could record an owner that never received the
line. Responses now wait in the table while the link side is down, the
outbound response lane and buffer keep their contents through a link reset,
and ``cgw_link_tx`` starts again from the lane's commit pointer, so a cut
response is sent again whole.

An owner's answer whose last beat the block had taken was discarded by a
link reset, because the core side flushed the inbound lanes and buffer on
``!link_alive``. A link reset alone now flushes no inbound packet taken
whole. ``cgw_link_rx`` and the inbound buffer's write side take the link
reset two edges late, so the last beat still reaches its lane and slot.

Each alive flag was cleared asynchronously by the other domain's reset and
fed D inputs of flip-flops that this reset does not clear, so two of them
could take opposite sides of its fall. ``cgw_apb_regs`` could return to
``ST_IDLE`` with ``request`` set and then hang every access until an APB
reset. Each flag now samples the other domain's synchronized reset as data,
``request`` is cleared in ``ST_IDLE``, and the crossing pointer reset is
decided on the core side and followed on the link side. That last change
came from a fault that a scratch sweep found after the flags were moved:
with the link-reset flushes gone, the two sides' own reset joins could
reset the link side's pointers alone, and earlier responses were sent again.

2. Tests
========

The following table gives the tests that the repository keeps for each
defect and what they gave on freeze 4 and on freeze 5.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Test
     - Freeze 4 (``59eb608``)
     - Freeze 5 (``cfacc39``)
   * - conflicts run: castout joined to IO_READ_HOME, then READ_HOME
     - PE 4's READ_HOME not answered in 20 us after READ_OWNER to PE 12
     - passes
   * - conflicts run: owner holds its recall behind its castout (READ_HOME, READ_TO_OWN_HOME, DKILL_HOME, FLUSH; castout 0 to 11 link cycles after the request)
     - all 48 cases unanswered after 20 us
     - passes; the owner's later DONE counted stale
   * - conflicts run: recall data, then a joined castout, writes held
     - writes v2 then v1, memory ends v1
     - writes v1 then v2, memory ends v2
   * - conflicts run: joined castout, then the owner's held DATA_ONLY
     - DATA_ONLY v1 written, memory ends v1, no stale count
     - one write, memory ends v2, stale count +1
   * - link_reset run: DATA_ONLY queued behind a low srio_tx_rsp_ready, and one cut after beat 1, 2 or 3
     - no DATA_ONLY within the requester's timeout; the later READ_HOME not answered in 36 us
     - sent once and whole; the later READ_HOME completes
   * - link_reset run: owner's answer taken 0, 3 and 6 link cycles before rst_link_n
     - recall sent again after its answer was taken; requester not answered
     - answer used, no second recall
   * - link_reset run: resets in mid-traffic, whole requests kept
     - 10 requests served on ACE-Lite and never answered
     - passes
   * - core_reset run: four requests in the lane at a link reset
     - never answered, COUNT_REQUESTS 0
     - each served once
   * - alive_sim: forced split of cgw_apb_regs at a core reset
     - no apb_pready in 32 pclk cycles
     - passes
   * - alive_sim: each flag changes on its reader's edge
     - 16 of 38 changes between edges, 1 to 20.5 ns after the reader's edge
     - passes (46 checks)

Each freeze-4 column was read from the run of the current bench on a copy of
freeze 4's RTL, with the other new cases switched off in scratch copies of
the bench to tell the defects apart. The conflicts run of freeze 4 stops at
the bench's limit of 60 failures. The bound bench (``tb/cgw_latency_bind.sv``)
now lets a joined castout write the directory once, since its pipeline pass
may clear an owner. The remote PE models of the conflicts and link_reset runs
hold back an intervention for a line while their own request for it is in
flight (interface specification, section 4.2). Before the change the twelve
runs took 10.2 s of Verilator time, after it 9.8 s (core_reset's engineer's
count on a loaded machine; sign-off's own figure is in section 4).

3. Layout of freeze 5
=====================

Freeze 5 was synthesized and built through the tree with rc36's flow at
eight threads (27 min 49 s) as rc37. A fresh build of freeze 4 with the same
flow on this machine (four threads, 31 min 42 s) repeated rc36's global route
exactly (4,376,414 um of wire, no overflow), so the differences below are
freeze 5's. Standard-cell area with taps on ``3_place`` is 584,448 um2
against 583,859. After the tree, setup at the slow corner was -0.380 ns on
447 endpoints (TNS -553.7 ns), the worst at the outbound intervention lane's
entry enables, against -0.367 ns on 37 endpoints for rc36; hold was repaired
to +0.050 ns with 228 buffers (rc36: 190).

The global route did not close (the flow's log)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            228702        116077           50.75%             1 /  0 /  9
  met2            293421        175240           59.72%             0 /  1 /  1
  met3            252384        127576           50.55%             2 /  1 / 58
  met4            183832         74110           40.31%             1 /  3 / 42
  Total           958339        493003           51.44%             4 /  5 / 110
  [INFO GRT-0018] Total wirelength: 4501994 um
  [ERROR GRT-0116] Global routing finished with congestion.

The stock stage keeps no routes when its global route overflows, either when
it stops or when it writes its database on failure
(``GENERATE_ARTIFACTS_ON_FAILURE``, whose database the detailed router then
refused for want of routes), and with ``-allow_congestion`` its incremental
routes after repair still stop on the overflow (one such run was stopped
after 26 minutes in its first incremental route). ``make grt-kept``
(``flow/route_congested.tcl``) therefore routes the tree with the flow's
layer settings and ``-allow_congestion`` and saves the routes without
repair: setup -2.741 ns (TNS -1,177.7 ns) and hold -0.022 ns by global-route
estimate. Its detailed route, stopped after iteration 5 as in run 19, gave
the following counts.

=========  ======  ======  ======  ======  ======  ======
Variant    it. 0   it. 1   it. 2   it. 3   it. 4   it. 5
=========  ======  ======  ======  ======  ======  ======
rc36       72,293  52,343  50,825  33,498  25,475  21,960
rc37p      78,857  60,318  57,505  41,786  36,091  33,108
=========  ======  ======  ======  ======  ======  ======

The guides (``scripts/route_demand.py`` on rc37p's ``route.guide``) show the
table's demand in two places now. In the box of run 19 (x 800 to 1,000 um,
y 1,300 to 1,500 um) they take 102%, 84% and 85% of the raw met2, met3 and
met4 tracks (rc36: 103%, 93%, 95%). The worst tiles are now at x 900 um,
y 500 um (met2 112%, met3 108%) and y 700 um (met4 104%), and in the box x
800 to 1,000 um, y 400 to 800 um the table holds 61% of the guide length.
The router's markers were not binned for this run.

4. Sign-off on rc37p
====================

``signoff run signoff/cgw.toml --only lock,timing,layout,decks,logic,goals
-j 9 -D results=build/flow/results/sky130hd/cgw/rc37p --out build/signoff/p20``
and ``--only gatesim -j 5`` in a run of its own took rc37p's final database
(the route of section 3, filled, no repair on the global routes or after the
route), and the project's own checks ran on its extracted parasitics
(``VARIANT=rc37p ... scripts/run_own_checks.sh signoff``). Its figures are
those of a route with shorts and no repair, not of a clean route. The
function checks ran in CI (section 5). The figures are given in the
following table beside rc36p's (run 19, freeze 4).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - rc37p (freeze 5)
     - rc36p (freeze 4, run 19)
   * - detailed-route violations after iteration 5
     - 33,108
     - 21,960
   * - setup, func, ss_100C_1v60
     - -5.182 ns, 2,351 of 16,766 endpoints, TNS -2,495 ns
       (``u_core/u_decoder/request_line[6]`` to
       ``u_core/u_txn_table/entry_valid[5]``)
     - -2.716 ns, TNS -614.7 ns
   * - recovery, func, ss_100C_1v60
     - -0.172 ns on 117 endpoints (``u_core_reset/stage2`` to ACE-Lite master
       resets)
     - passes
   * - hold
     - func passes; shift -0.106 ns at ss, -0.095 ns at tt, -0.066 ns at
       ff (8, 26 and 33 scan inputs of table registers)
     - every item passes (worst +0.024 ns)
   * - clock transition at tt_025C_1v80
     - 213.59 ps on 80 of 10,412 clock pins
     - 278.04 ps on 101 of 10,441
   * - transition / capacitance at ss
     - 2,717 pins (worst 5.778 ns) / 653 pins
     - 1,379 / 485 pins
   * - antenna
     - 892 nets
     - 852 nets
   * - own clock report, ss_100C_1v60
     - clk_core 4.192 ns insertion, 1.063 ns skew; clk_link 3.588 / 0.809;
       pclk 3.235 / 0.090 (ff: 1.472 / 0.345, 1.339 / 0.294, 1.203 / 0.032)
     - clk_core 3.759 / 0.743, clk_link 3.282 / 0.619, pclk 3.033 / 0.106
   * - hold buffers (own report)
     - 228, 2,282.2 um2, 0.38% of cell area, all on paths within one domain
       (54 needed at no mode and corner); the check first failed its log
       count, because rc37p's log folder lacked the tree log of rc37 whose
       databases it copied, and passed with that log copied in
     - 199, 1,991.9 um2, 0.33%
   * - crossings, equivalence, structure, size, placement, macros, grid,
       parasitics, corners, sdc, constrained, exceptions
     - pass (each reports only that its pending row, written for the release
       variant, has nothing under it)
     - pass
   * - DRC markers / LVS shorts / router-check shorts
     - 4,580 / 171 / 11,740
     - not run in run 19 (rc35p, run 17: 3,209 / 207)
   * - power / static IR drop (estimates)
     - 119.3 mW / 0.520%
     - 118.6 mW / 0.467%
   * - netlist simulations
     - 23 of 24 (the resets run fails on the final netlist from one random
       start, below)
     - not run

In the same runs the kit's DRC deck found 4,580 markers (m1.2 2,888,
m2.2 1,000, m1.7 360) and LVS 171 shorts, the router check counted 11,740
shorts, and the RTL match passed (431 of 32,473 compare points on random
cycles, sign-off's note). Power on the workload run is 119.3 mW and the
static IR drop 0.520% (9.37 mV), both estimates. Setup in shift is +13.476
ns at ss_100C_1v60. The goals check found no bench figures, since the
function groups were not in these runs.

Of the own checks, the scan shift through the eight chains and the reset
simulation passed on rc37p's final netlist, ``alive_sim`` and the dont-use
check passed, the floorplan rules were OPEN on the utilization alone, the
clock report failed on the insertion and skew of the table above, and the
hold report passed once the tree log was copied in.

The netlist simulations passed 23 of 24 items. On the final netlist the
resets run (seed 11) failed from the third random start::

  BENCH FAIL 39562.420 ns: response DATA_ONLY src 6 dst 14 sec 0 tid 0c
  addr 1b0a4e69 to a request issued before a core reset, after: note
  31934.725 ns: minimum-length reset core 1 link 1 apb 0 at offset 4.30 ns

After a core and a link reset together at their minimum length, a response
queued before them was sent. The RTL runs of the same seed pass. The
failure fits review fault RV-1 (section 5), a crossing pointer reset that
the core side decides and the link side misses, but it was not traced in
this run. Run 21 traced it to the bench, not the block
(``runs/21_join_hold_and_lanes.rst`` section 1).

5. Review of the change and what is open
========================================

A review of the change from the documents alone (``doc/design_review.rst``
section 4) showed eight faults, RV-1 to RV-8, none of them driven by a
committed run. RV-4 is opened by the joined-castout mend: a castout that
joins a recall still waiting in the outbound intervention lane closes the
entry, the owner takes the line again, and the stale recall then takes its
new copy, whose answer is dropped. Before the mend the same input
deadlocked. The message model with a third request for the remote PE finds
the same case ("stale recall reached a new owner"), so ``make model`` now
fails its larger size on purpose (``tests/cases/m7_stale_recall_reaches_new_owner.txt``).
A mend that keeps the line busy until the owner has answered a recall
already pushed, and a conflicts-run case for it, are kept in
``runs/20_rv4_joined_recall.patch``. The mend passed scratch directed
simulations of the case; the case fails on freeze 5 as it should. Applied
together to a copy of freeze 5, ``signoff run --only design,bench`` passed
eleven runs, and the conflicts run failed one older check: a FLUSH probe sent
as soon as a joined castout's DONE arrives is answered RETRY, because under
the patch's rule the line stays busy until the owner's answer arrives. The
patch is therefore not yet a passing change, and freeze 5 does not hold it.

The protocol models were brought to the rule of freeze 5 (section 17 of the
specification): the frozen rule deadlocks both gateway models, and the
IO_READ_HOME case needs a second request from the remote PE to show.

CI on the freeze-5 commit (a clean clone of ``9532eea`` running
``.ci/run`` with only PATH and HOME set, 88 min 51 s at a lowered priority
beside rc37p's detailed route) passed. Its function checks gave 17 of 17 bench items, 11.5 s of simulation, 98.37% of
lines and 97.20% of branches with the extra benches (98.0% and 96.6% by the
design's own bench), and mutants 27 of 30 over all modules and 17 of 20 in
control logic. The survivors are 10, 16 and 25, and 97, 98 and 108. Mutants
16, 25 (bit 2 of ``recall_pe``), 98 and 108 are the survivors of freeze 4
under the same or a new number, with the answers of
``runs/10_bench_revision.rst`` section 8, except that two writes of one
entry are now outstanding in the conflicts run, so 108's answer no longer
holds and it needs a test. Mutant 97 (an entry freed before its joined
castout's DONE is sent, caught on freeze 4 by the conflicts run) and mutant
10 (``pkt_beat != 2'd3`` stuck at 1 in ``cgw_link_rx``'s protocol event)
are new survivors. No better test was written for 97, 10 or 108 in this
run; they stay open.
