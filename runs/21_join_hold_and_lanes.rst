.. ============================================================================
.. 21_join_hold_and_lanes.rst : run 21, RTL freeze 6 and its layout
.. ============================================================================

=================================================================
Run 21: joined recalls held, intervention lane kept, layout rc38
=================================================================

Commits: RTL freeze 6 (``a937972``, ``rtl/`` unchanged since) with the flow
of ``96c7876``, built as rc38 by ``make synth floorplan place cts grt
VARIANT=rc38 ORFS_ARGS="NUM_CORES=8"``. The flow change was judged first on
freeze 5 as rc38b. Bench changes after the freeze touch ``tb/`` only.

1. Faults of freeze 5 and their mends
=====================================

Two faults that the document review of run 20 had listed (RV-4 and RV-5,
``doc/design_review.rst`` section 4) are mended in freeze 6.

RV-4 was opened by freeze 5's joined-castout mend. A castout that joined a
recall still waiting in the outbound intervention lane closed the entry, the
owner took the line again in a new entry, and the stale recall then took its
new copy, whose answer was dropped. A joined entry now records whether its
recall was ever pushed (``recall_sent``). If it was and the owner has not
answered, the entry still sends its response and the castout's DONE, but
keeps the line busy (``recall_in_flight``) until the owner's answer arrives,
and takes that answer without its data. A recall that was never pushed is
not sent at all. The protocol models carry the same rule (switch
``JOIN_HOLDS``), and the message model's larger size, which failed on
purpose in run 20, now passes.

RV-5 predates freeze 5. After a link reset the table sent every unanswered
intervention again, although the owner's answer could already be whole in
the inbound lane or in the endpoint, and a recall in the response builder's
output stage went out as well. A second copy could reach the owner after it
had taken the line again. The intervention lane now keeps its headers
through a link reset, as the response lane did in freeze 5, and
``cgw_link_tx`` commits an intervention only after its ``eop``, so an
intervention is sent again only if it never left whole. The resend on the
rise of ``link_up`` is removed from ``cgw_txn_table`` and ``cgw_core``.
The interface specification (section 6.1), the specification (sections 7.2,
8.1 and 9.2) and the integration notes (sections 5 and 8.1) state the rule,
and the integration notes require the endpoint to deliver a packet that left
whole before the reset. Freeze 5 already relied on that for responses.

The netlist failure of run 20 (resets run, seed 11, third random start) was
traced on rc37p's final netlist and is a fault of the bench, not of the
block. PE 14's READ_HOME was queued at the port before a core and a link
reset, offered during them and taken only after the release, and every
crossing pointer had been reset with both domains in reset. The block served
it after the walk and ``RESP_TIMEOUT``, and the bench had marked it as issued
before the reset. The bench now abandons a request at a core reset only if
its first beat was taken, and the resets run holds a request at the port
across a core reset, alone and with a link reset, and expects it to be
answered once. RV-1 itself has no committed run.

2. Tests
========

The following table gives the tests added or changed for freeze 6 and what
they gave on freeze 5 and on freeze 6.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Test
     - Freeze 5 (``cfacc39``)
     - Freeze 6 (``a937972``)
   * - conflicts run: FLUSH recall held by a low srio_tx_ready, joined by the
       owner's castout, then READ_TO_OWN_HOME from the owner
     - the owner served while the recall waited, COUNT_STALE +1, the owner's
       data lost
     - passes
   * - conflicts run: the 48 held-recall cases and the castout ahead of the
       owner's DATA_ONLY, checks brought to the rule (the answer taken
       without a write and not counted stale, the FLUSH probe sent after it)
     - fail under the new checks
     - pass
   * - link_reset run: the owner's DATA_ONLY held in the endpoint across a
       link reset, srio_tx_ready low until the owner has the line again
     - a second recall after the answer was used, the owner's new copy lost
     - passes
   * - link_reset run: DR-8 and R2-4 checks brought to the rule (an
       intervention that left whole sent once, no stale answer)
     - intervention sent twice, COUNT_STALE +1
     - pass
   * - resets run: a READ_HOME held at the port across a core reset, alone
       and with a link reset
     - passes the block; the old bench bookkeeping failed it (4 checks)
     - passes
   * - interventions run: recall data and a joined castout on table entries
       5 and 11, writes held
     - passes (no fault); fails on a scratch copy with bit 1 of entry 11's
       write count held at 0
     - passes
   * - ``runs/21_rv3_cut_answer.patch``: an owner's DATA_ONLY cut on srio_rx
       after two beats (RV-3)
     - requester not answered in 36 us
     - same, a listed miss

The RV-3 case checks a proposed rule, since the interface specification
(section 6.1) drops an inbound packet cut by a link reset, so the committed
bench leaves it out. RV-3 stays open.

Three review cases that no committed run exercised now have directed sweeps
that pass on freeze 6. Each sweep was seen to fail on a scratch copy of the
RTL with a fault switched on from the start of the sweep (not kept):

* RV-1, overlap run: rst_core_n asserted 0 to 98 ns after rst_link_n is
  released, and the mirror order, in 7 ns steps (30 events), with reads and
  interventions to the local caches in flight, and an exact READ_HOME and
  DKILL_SHARER served after each event. With the link side resetting its
  crossing pointers on its own reset alone, the mirror order replayed
  responses (52 failures).
* RV-6, resets run: rst_link_n falling 0.5 to 32.5 ns after the edge that
  takes a response's ``eop`` (33 steps), each response received exactly
  once. With the end-of-packet record cleared by a link reset alone, 16 of
  the 33 steps sent a DONE twice.
* RV-8, resets run: rst_core_n falling from 6 ns before to 64 ns after the
  edge that takes the ``eop`` of an owner's CASTOUT (21 steps), with no write
  of the line and no late DONE afterwards and a READ_HOME served after each
  reset. With the inbound request lane kept through a core reset, the
  castout's header waited without its granule and blocked the lane. That
  failure came through the bench's time-out, and the sweep's own check of a
  write or DONE after the reset has not been seen to fail.

RV-1's sweep keeps no intervention from the block or inbound answer in
flight, so it covers one direction of intervention traffic only.

The full bench on freeze 6 (``signoff run --only design,bench -j 3`` before
the review sweeps and the entry 5 and 11 case were merged) passed 17 of 17
items, and the bound and two-gateway benches (``tb/cgw_latency_bind.sv``,
``tb/cgw_reset_bind.sv``, ``tb/cgw_pair_tb.sv``) passed workload, conflicts,
overlap and the pair run on the merged bench of ``e347b11``. ``make model``
on freeze 6's rule passed as a whole at four threads: the message, pipeline
and two-home models (1,896,201, 3,404,082 and 2,106,093 states), the message
model at its larger size (11,760,533 states, now without the liveness check,
which had exceeded the time limit there), and all fourteen fault variants
caught, among them the freeze-5 join rule (``JOIN_HOLDS=false``) with "stale
recall reached a new owner".

Mutant 108 of run 20 is bit 1 of entry 5's outstanding-write count, not
entry 11's as runs 10 and 20 give it: the 11 is the bit's place in the
flattened count vector. The interventions run now holds recall data and a
joined castout on entries 5 and 11 with the writes held. The case failed on
a scratch copy with bit 1 of entry 11's count held at 0 (the requester's
ReadOnce issued before both writes completed); sign-off's own mutant was
not built against the entry-5 case in this run. Mutant 10 (``pkt_beat !=
2'd3`` stuck at 1 in ``cgw_link_rx``) differs only for a data packet of
four beats that is dropped while ``link_open`` is low, which only a core
reset brings about. After a sop the ready stays high and the sender must
keep valid high (interface specification, section 3.3), so the ``eop``
comes within four link cycles, inside the minimum core reset, while the
core side ignores the event toggle until four cycles after its reset ends.
No input that the interface allows shows it at the ports, so it has no
test.

3. Layout of freeze 6
=====================

All of rc37's 110 overflow at freeze 5 lay on horizontal tiles of 11 to 22
tracks at the mouth of the east channel (x 1,055 to 1,097 um, y 855 to 1,118
um), just east of the outbound buffers' halo, where cells packed beside the
band that run 14's partial blockage holds at half density. A second box at
half density over that mouth (x 1,053 to 1,150 um, y 863 to 1,142 um) was
judged first on freeze 5 as rc38b, from rc37's saved floorplan at four
threads: its global route had no overflow and 4.41 m of wire against 4.50
m, and the flow keeps it (``flow/config.mk``, commit ``96c7876``).

rc38 built freeze 6 with that flow at eight threads through the global
route (35 minutes on a loaded machine), then ``make drt`` with
``DETAILED_ROUTE_END_ITERATION=5`` and no antenna rounds, and ``make final``
at twelve threads (2 h 8 min). Its figures are given in the following table
beside rc37p's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - rc38 (freeze 6)
     - rc37 / rc37p (freeze 5, run 20)
   * - synthesized area (Yosys), of it the table
     - 2,377,237 / 170,607 um2
     - 2,378,620 / 172,136 um2
   * - setup after the tree, ss_100C_1v60 (estimate)
     - -0.674 ns, 469 endpoints (a table payload clock gate)
     - -0.380 ns, 447 endpoints
   * - hold buffers after the tree / after global-route repair
     - 221 / 67
     - 228 / no repair
   * - global route overflow, wire
     - 0, 4,428,461 um (met1 to met4 51.8, 58.9, 48.6, 39.6%)
     - 110, 4,501,994 um
   * - setup after repair on the global routes (estimate)
     - -0.538 ns (``u_core/occupancy[3]``)
     - no repair
   * - detailed-route violations after iterations 0 to 5
     - 76,191, 58,665, 56,410, 38,241, 31,022, 27,652
     - 78,857, 60,318, 57,505, 41,786, 36,091, 33,108

The detailed route was stopped, as in runs 17, 19 and 20, and its layout
has shorts. ``make signoff`` builds the same variant and runs the router to
its end, which no run has done.

4. Sign-off on rc38
===================

``signoff run signoff/cgw.toml --only lock,timing,layout,decks,logic,goals
-j 9 -D results=build/flow/results/sky130hd/cgw/rc38 --out
build/signoff/p21`` and ``--only gatesim -j 5`` in a run of its own took
rc38's final database, and the project's own checks ran on its extracted
parasitics (``VARIANT=rc38 SPEF_MAX=... SPEF_MIN=...
scripts/run_own_checks.sh signoff``). The function checks ran in CI
(section 5). The figures are those of a route with shorts and no repair
after the route, and are given in the following table beside rc37p's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - rc38 (freeze 6)
     - rc37p (freeze 5, run 20)
   * - setup, func, ss_100C_1v60
     - -1.741 ns, 1,448 of 16,811 endpoints, TNS -733.4 ns
       (``u_core/u_decoder/request_line[1]`` to
       ``u_core/u_txn_table/entry_join_tid[23]``)
     - -5.182 ns, TNS -2,495 ns
   * - recovery, hold
     - pass (recovery +0.284 ns at ss; hold +0.048 ns func, +0.051 ns
       shift at ff_n40C_1v95)
     - recovery -0.172 ns; hold in shift -0.106 ns at ss
   * - clock transition at tt_025C_1v80
     - 385.74 ps on 1,013 of 10,457 clock pins
     - 213.59 ps on 80 of 10,412
   * - transition / capacitance at ss
     - 1,178 pins (worst 2.282 ns) / 431 pins
     - 2,717 / 653 pins
   * - antenna
     - 892 nets
     - 892 nets
   * - router-check shorts / DRC markers / LVS shorts
     - 9,289 / 4,237 / 213
     - 11,740 / 4,580 / 171
   * - netlist simulations
     - 24 of 24 netlist items pass
     - 23 of 24
   * - crossings, equivalence, rtl, structure, size, placement, macros,
       grid, parasitics, corners, sdc, constrained, exceptions
     - pass (each reports only that its pending row, written for the release
       variant, has nothing under it)
     - pass
   * - power / static IR drop (estimates)
     - 119.0 mW / 0.416% (7.48 mV)
     - 119.3 mW / 0.520%
   * - synthesized cells, wire, cell area
     - 36,045, 3.52 m, 607,829 um2
     - 36,449, 3.53 m, 603,485 um2

The kit's DRC deck found 4,237 markers (m1.2 2,627, m2.2 1,012, m1.7 264,
m3.2 137, ct.2 87, m2.7 79 and 31 of eight other rules), and the RTL match
passed with 431 of 32,608 compare points on 20,000 random cycles (sign-off's
note). Setup in shift is +13.724 ns at ss_100C_1v60. The clock transition
miss grew from 80 to 1,013 pins, with the worst on a table line register;
the shorts on the clock nets of the table's payload gates (sign-off's router
check lists them) were not traced to it in this run. The 15 scan ports still
meet logic without a buffer, because the ECO stage that buffers them did
not run. The goals check found no bench figures, since the function groups
were not in these runs.

Of the own checks on rc38's extracted parasitics, the clock report failed
on clk_core's insertion and skew (3.854 and 0.778 ns at ss_100C_1v60) and
clk_link's skew (0.643 ns, insertion 3.311 ns), with pclk at 3.064 and
0.128 ns and every clock within limits at ff_n40C_1v95 (clk_core 1.411 and
0.311 ns). The hold report passed: 288 buffers, 2,882.8 um2, 0.47% of the
cell area, every one on a path within one domain and 38 needed at no mode
and corner. The scan shift through the eight chains and the reset simulation
passed on rc38's final netlist, ``alive_sim`` and the dont-use check passed,
and the floorplan rules were OPEN on the starting utilization alone
(44.90%). The script ended with ``OWN_CHECKS signoff FAIL: clock_report``.

5. CI and what is open
======================

A clean clone of ``3370b8e`` ran ``.ci/run`` with only PATH and HOME set and
passed in 105 min 18 s, at a lowered priority beside rc38's detailed route
and sign-off. Its function checks gave 17 of 17 bench items with 14.2 s of
simulation, 98.37% of lines (1,690 of 1,718) and 97.21% of branches (696 of
716), and mutants 26 of 30 over all modules and 18 of 20 in control logic.
The survivors are 0, 10, 16, 26, 98 and 109. Mutant 108 of run 20 is now
caught by the interventions run. Mutants 16, 26, 98 and 109 keep the
answers of ``runs/10_bench_revision.rst`` section 8, and mutant 10 the
answer of section 2. Mutant 0 is new: the load condition of entry 10's
``recall_sent`` inverted, which clears the flag in every cycle without a
load, so that a recall pushed before its join is forgotten. Only a join on
entry 10 of a recall pushed earlier shows it. The conflicts run now runs
its queued-recall case a second time on entry 10, with entries 0 to 9 filled
first by castouts held behind low AW and W (commit ``a0388b4``). Built
against sign-off's mutated netlist of this CI run, the conflicts run failed
four checks with ``+signoff_mutant=0``, the first "the owner's
READ_TO_OWN_HOME answered DATA_ONLY while the recall to it waited in the
block", and passed with no mutant. The case's own check that its recall
left with tid 10 has not been seen to fail. With the case (commit ``1ea12b0``),
``signoff run --only design,bench -j 3`` passed 17 of 17 items in its work
tree. A clean-clone CI run of ``1ea12b0`` passed the bench (17 of 17 items)
and had not finished its other checks when this record was written, so the
mutant counts above are those of ``3370b8e``.

The following stay open:

* RV-2, RV-3 and RV-7 of the review (``doc/design_review.rst`` section 4).
  RV-3's case is kept in ``runs/21_rv3_cut_answer.patch`` and fails on
  freezes 5 and 6.
* The RV-8 sweep's own check of a write or DONE after the core reset has not
  been seen to fail, and the RV-1 sweep keeps no intervention from the
  block in flight.
* The entry-10 case's check of the recall's tid has not been seen to fail.
* The detailed route, and with it DRC, LVS, antennas, setup, clock slew,
  clk_core's insertion and skew, clk_link's skew and the electrical items.
  The ECO stage did not run on rc38.
* The starting utilization (44.90% against the window of 46 to 50%).
