.. ============================================================================
.. 22_cut_answer.rst : run 22, RTL freeze 7 and its layout
.. ============================================================================

==========================================================
Run 22: inbound packets kept through a link reset, rc39
==========================================================

Commits: RTL freeze 7 (``3749194``, ``rtl/`` unchanged since) with the flow
of ``96c7876``, built as rc39 by ``make synth floorplan place cts grt
VARIANT=rc39 ORFS_ARGS="NUM_CORES=8"``. Bench changes after the freeze touch
``tb/`` only.

1. The fault and its mend
=========================

Review case RV-3 (``doc/design_review.rst`` section 4) was open at freeze 6.
An owner's DATA_ONLY answering one of the block's recalls can be cut on
``srio_rx`` by rst_link_n after one, two or three beats. In freeze 6 the
packet state of ``cgw_link_rx`` and the inbound buffer's granule admission
took the link reset two edges after it asserted, so the beats that the
endpoint delivered after the release found no packet open and were ignored.
Since freeze 6 the table does not send a recall again after a link reset,
and no PE sends an answer again, so the entry waited for good, the line
stayed busy and the owner's data was lost. Every DATA_ONLY answer to a
READ_OWNER, READ_TO_OWN_OWNER, IO_READ_OWNER or eviction recall can be cut in
this way, and so can any other inbound packet.

Freeze 7 keeps an inbound packet through a link reset alone. The port
registers and packet state of ``cgw_link_rx`` and the inbound buffer's
granule admission take the crossing reset (both domains in reset) in place
of the sampled link reset. After the release the ready of the cut packet's
class rises first, held by ``follow_need``, and new packets still wait for
``link_open``. The follow path no longer tests ``link_open``; a core reset
marks the packet under way as dropped through ``eop`` while ``core_alive`` is
low, because the inbound lanes and the granule are flushed then. Nothing on
the transmit side changes, so the RV-5 rule (no intervention sent again
after a link reset) stands. The interface specification (sections 6.1 and
6.2), the specification (7.2, 8.1, 17) and the integration notes (5, 8.1)
state the new rule.

2. Tests
========

The link_reset run gained the following cases. The owner's DATA_ONLY to
each recall is cut by rst_link_n 2 ns after the edge that takes its beat 1, 2
or 3, and the bench's endpoint delivers the rest after the release: READ_HOME
(READ_OWNER), READ_TO_OWN_HOME, DKILL_HOME and FLUSH (READ_TO_OWN_OWNER),
IO_READ_HOME (IO_READ_OWNER), and an eviction recall, brought about by a
fifth line requested in a set of four owned lines (18 cases). Each case
checks that the rest of the answer is taken after the release and that the
reset did cut it, that the requester is answered as the bench's model gives
(DATA_ONLY with the owner's data, or DONE), that memory holds the owner's
data, that exactly one intervention was sent, that ``COUNT_STALE`` is
unchanged, ``STATUS`` reads link_reset alone and ``OCCUPANCY`` is 0, and that
another PE's request to the line is then served within 20 us. The cut
CASTOUT case of ``requests_across_link_reset`` expected the freeze-6 rule
(the cut packet dropped and sent again); it now cuts a CASTOUT after one,
two and three beats and expects it to be served once, with one DONE,
``COUNT_REQUESTS`` up by one and its granule in memory. The case of
``runs/21_rv3_cut_answer.patch`` (READ_TO_OWN_HOME cut after two beats) is
one of the 18, so the patch is removed.

The bench's loss allowance was narrowed: a link reset alone loses no
request, so the link_reset run, which has no core reset, allows no loss, and
the other runs allow loss only to a core reset. That exposed a fault of the
bench's ``srio_rx`` driver. It judged a beat taken half a cycle before the
edge, so a link reset falling in the second half of that cycle, which lowers
the readies at once, left a beat counted that the block never took (seen as
a lost DKILL_SHARER on freeze 7, seed 8). The driver now judges the beat 5
ps before the edge, as the ``srio_tx`` monitor does. This changes the driver
for every run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - link_reset run, seed 8
     - RTL freeze 6 (``a937972``)
     - RTL freeze 7 (``3749194``)
   * - cut CASTOUT, 3 cases
     - 3 fail ("not answered within 12.0 us after the endpoint finished it")
     - pass
   * - cut recall answers, 18 cases
     - 18 fail (15 requesters not answered within 12 us, ``OCCUPANCY`` 1
       to 18, the later request answered RETRY 18 times, memory without
       the owner's data in the 3 eviction cases)
     - pass
   * - whole run
     - 57 checks fail (the same on seeds 1 to 13)
     - pass, 1.2 s of simulation

On freeze 7 every other run at its own seed passed on the quick bench build
(workload, home, interventions, conflicts, evict, throttle, registers,
core_reset, apb_reset, resets, overlap), with link_reset on seeds 1 to 16
and resets, overlap and core_reset on seeds 1 to 6. ``signoff run --only
design,bench -j 3`` on the bench branch passed 14 of 14 design items and 17
of 17 bench items. On freeze 5 (``cfacc39``), which sent a recall again
after a link reset, the check of a single intervention failed ("2
interventions sent for one recall").

Not seen to fail on a fault of the block: the checks of ``COUNT_STALE``, of
``STATUS``, that the rest of the answer is taken after the release and that
the reset cut it. The narrowed loss rule has caught only the driver fault;
the run's mid-traffic requests are single-beat packets, which a link reset
cannot cut. Each case cuts 2 ns after the edge; the reset is not stepped
through the link cycle.

3. Layout of freeze 7
=====================

rc39 built freeze 7 with the flow of run 21 at eight threads through the
global route (34 minutes), then ``make drt`` with
``DETAILED_ROUTE_END_ITERATION=5`` and no antenna rounds at twelve threads,
and ``make final``. Its figures are given in the following table beside
rc38's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - rc39 (freeze 7)
     - rc38 (freeze 6, run 21)
   * - synthesized area (Yosys), of it the table
     - 2,377,785 / 171,119 um2
     - 2,377,237 / 170,607 um2
   * - setup after the tree, ss_100C_1v60 (estimate)
     - -0.258 ns, 285 endpoints (``u_core/occupancy[3]``)
     - -0.674 ns, 469 endpoints
   * - hold buffers after the tree / after global-route repair
     - 306 / 161 (by difference, see section 4)
     - 221 / 67
   * - global route overflow, wire
     - 0, 4,439,004 um (met1 to met4 52.6, 58.0, 47.8, 41.4%)
     - 0, 4,428,461 um
   * - setup after repair on the global routes (estimate)
     - -0.556 ns (``u_core/occupancy[3]``)
     - -0.538 ns
   * - detailed-route violations after iterations 0 to 5
     - 74,859, 57,239, 55,680, 36,071, 30,582, 28,150
     - 76,191, 58,665, 56,410, 38,241, 31,022, 27,652

The global route repair on rc39 ended with "Unable to repair all hold checks
within margin" (RSZ-0064) and printed no count of the hold buffers that it
had inserted. The detailed route took 1 h 38 min at twelve threads, and
``make final`` about 3 minutes. The route was stopped, as in runs 17, 19, 20 and
21, and its layout has shorts.

4. Sign-off on rc39
===================

``signoff run signoff/cgw.toml --only lock,timing,layout,decks,logic,goals
-j 8 -D results=build/flow/results/sky130hd/cgw/rc39 --out
build/signoff/p22`` and ``--only gatesim -j 5`` in a run of its own took
rc39's final database, and the project's own checks ran on its extracted
parasitics (``VARIANT=rc39 SPEF_MAX=... SPEF_MIN=...
scripts/run_own_checks.sh signoff``). The function checks ran in CI
(section 5). The figures are those of a route with shorts and no repair
after the route, and are given in the following table beside rc38's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - rc39 (freeze 7)
     - rc38 (freeze 6, run 21)
   * - setup, func, ss_100C_1v60
     - -2.599 ns, 1,184 of 16,811 endpoints, TNS -870.3 ns
       (``u_core/u_decoder/request_line[5]`` to
       ``u_core/u_txn_table/entry_join_tid[114]``)
     - -1.741 ns, 1,448 endpoints, TNS -733.4 ns
   * - recovery, hold
     - recovery +0.674 ns at ss; hold passes in func (+0.040 ns at
       ff_n40C_1v95) and misses in shift at tt_025C_1v80 by 0.020 ns on
       one scan path (``g_entry[23].line_q[3]`` to ``g_entry[21].line_q[3]``,
       +0.007 ns at ff)
     - pass (recovery +0.284 ns; hold +0.048 ns func, +0.051 ns shift)
   * - clock transition at tt_025C_1v80
     - 350.15 ps on 241 of 10,457 clock pins
     - 385.74 ps on 1,013 of 10,457
   * - transition / capacitance at ss
     - 1,152 pins (worst 2.826 ns) / 438 pins
     - 1,178 / 431 pins
   * - antenna
     - 904 nets
     - 892 nets
   * - router-check shorts / DRC markers / LVS shorts
     - 7,631 / 4,103 / 183
     - 9,289 / 4,237 / 213
   * - netlist simulations
     - 24 of 24
     - 24 of 24
   * - crossings, equivalence, rtl, structure, size, placement, macros,
       grid, parasitics, corners, sdc, constrained, exceptions
     - pass (each reports only that its pending row, written for the release
       variant, has nothing under it)
     - pass
   * - power / static IR drop (estimates)
     - 120.1 mW / 0.550% (9.89 mV, VSS)
     - 119.0 mW / 0.416%
   * - synthesized cells, wire, cell area
     - 36,286, 3.51 m, 614,355 um2
     - 36,045, 3.52 m, 607,829 um2

The kit's DRC deck found 4,103 markers (m1.2 2,390, m2.2 1,060, m1.7 285,
m3.2 171, ct.2 104, m2.7 53 and 40 of six other rules), and sign-off's
router check failed 14 of its 20 items. Setup in shift is +13.806 ns at
ss_100C_1v60. The 15 scan ports still meet logic without a buffer, because
the ECO stage that buffers them did not run. The goals check found no bench
figures, since the function groups were not in these runs.

Of the own checks on rc39's extracted parasitics, the clock report failed
on clk_core's insertion and skew (4.706 and 1.587 ns at ss_100C_1v60, the
latest sink a table line register) and clk_link's (3.514 and 0.787 ns),
with pclk at 3.047 and 0.098 ns and every clock within limits at
ff_n40C_1v95 (clk_core 1.636 and 0.481 ns). rc39's tree misses already by
placement estimate: on ``4_cts`` the same report gives clk_core 3.664 and
0.732 ns and clk_link 3.480 and 0.768 ns at ss_100C_1v60, where rc38's tree
gave 3.491 and 0.525 ns and 3.182 and 0.513 ns. The flow and its settings
are those of rc38, so the tree step's outcome changed with the placement of
the new netlist (among other things ``flow/clock_tune.tcl`` bypassed a delay
buffer whose registers sat at 3.636 ns against the median of 3.428 ns); the
cause was not traced further in this run. The hold report counted 467 hold
buffers (4,674.5 um2, 0.76% of the cell area, all on paths within one
domain, 61 needed at no mode and corner), and failed its log count: the
logs give 306 (the tree's), because the repair on the global routes ended
with RSZ-0064 and printed no RSZ-0032 count, so its 161 are known only by
difference. The scan shift through the eight chains and the reset
simulation passed on rc39's final netlist, ``alive_sim`` and the dont-use
check passed, and the floorplan rules were OPEN on the starting utilization
alone (44.94%). The script ended with ``OWN_CHECKS signoff FAIL:
clock_report hold_report``.

5. CI and what is open
======================

A clean clone of ``d8725fd`` (freeze 7 with the bench of the link_reset
cases) ran ``.ci/run`` with only PATH and HOME set, at a lowered priority
beside rc39's sign-off, and passed in 105 min 16 s. Its function checks
gave 17 of 17 bench items with 12.5 s of simulation, 98.37% of lines (1,692
of 1,720) and 97.21% of branches (698 of 718), 98.0% and 96.7% by the
design's own bench alone, and mutants 28 of 30 over all modules and 19 of 20
in control logic. Freeze 7's draw differs from freeze 6's. The survivors
are 16 (the core reset synchronizer's first stage not reset), 26 (bit 2 of
``recall_pe`` inverted at a register input) and 108 (``stage2_op ==
OP_FLUSH_DATA`` stuck at 0 in ``op_castout``), the same changes as the
survivors answered in ``runs/10_bench_revision.rst`` section 8 (there 16, 26
and 109); the entry of mutant 26 was not read off this draw, so its answer
was not checked again. Mutant 0 (entry 10's ``recall_sent`` load condition
inverted, which survived run 21's CI) is caught by the conflicts run, and
this draw's mutant 10 (the data path's ``pkt_beat != 2'd3`` stuck at 1 in
``cgw_link_rx``, which loses every packet with data) by the link_reset run.
The placement checks, the early sign-off and the own checks passed, with the
starting utilization OPEN as listed (44.94%).

The following stay open:

* RV-2 and RV-7 of the review (``doc/design_review.rst`` section 4).
* The RV-3 cases cut each answer 2 ns after the edge that takes its beat and
  do not step the reset through the link cycle; their checks of
  ``COUNT_STALE``, ``STATUS``, the rest taken after the release and the cut
  itself have not been seen to fail on a fault of the block. The narrowed
  loss rule has caught only the bench's own driver fault. No check times
  the rise of the cut packet's ready after the release against the four
  link cycles that the interface specification (section 6.2) gives.
* The RV-8 sweep's own check of a write or DONE after the core reset, and the
  entry-10 case's check of the recall's tid, have not been seen to fail, and
  the RV-1 sweep keeps no intervention from the block in flight.
* The detailed route, and with it DRC, LVS, antennas, setup, the shift hold
  miss, clock slew, the electrical items and the scan port buffers. The ECO
  stage did not run on rc39.
* clk_core's and clk_link's insertion and skew, missed on rc39's tree by
  placement estimate and on its route; the cause in the tree step was not
  traced.
* The hold report's log count on rc39 (161 buffers of the global-route
  repair known only by difference).
* The starting utilization (44.94% against the window of 46 to 50%).
