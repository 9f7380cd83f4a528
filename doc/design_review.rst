.. ============================================================================
.. design_review.rst : faults found in the plan and how each is covered
.. ============================================================================

=============================
SEAFARER-CGW design review
=============================

1. Faults
=========

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Every fault below was
shown with a failing case and the plan was then fixed. Cases DR-1 to DR-11
come from the first review and R2-1 to R2-6 from a second review of the
crossing, reset and flow-control rules. M-1 to M-3 were found by the protocol
models, DR-12 by the routing runs, DR-13 by working a case that the
message model is too small to reach, and PF-4 by the first full pass, after
which the two-home model reproduced it. RV-1 to RV-8 come from the review of
the link-reset and joined-castout change (section 4). Model checks run with ``make model``, and runs are those of the
top-level testbench (``tb/plan.rst``). The case files in ``tests/cases`` describe
each model counterexample as a directed sequence; the testbench does not read
them, and a run is named only where it drives that case. The faults are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Request n misses a full set and chooses victim V, owned by a remote PE,
       in the same cycle in which request n+1 for V passes the match. V's
       eviction entry does not exist yet, n+1 finds V absent through the
       bypass, reads stale memory and is recorded as owner.
     - high
     - The bypass register carries the displaced line, and stage C answers
       RETRY and frees its entries when its line equals it.
     - Pipeline model, variant without the displaced-line RETRY. Run
       conflicts (a request to the victim line in the next slot).
   * - DR-2
     - With registered ready inputs the block cannot present beat 1 before it
       knows that beat 0 was taken, giving 8.0 link cycles per outbound
       granule, 6.0 inbound and 2.67 core cycles per request.
     - high
     - The readies of channels the block drives feed only the load enables of
       a two-entry output stage. Every other input is registered first.
     - Run workload and its three FIGURE lines against the limits.
   * - DR-3
     - (a) Two requests that may evict pass the match with three entries
       free, the first eviction takes the last entry and the second finds
       none. (b) Every way of a full set has an open entry and a fifth line
       misses. Stage C stalls in both, the decoder stops and the answers that
       would free entries queue behind it.
     - high
     - Stage M takes the eviction spare at allocation. Stage C answers RETRY
       and frees both entries when no way can be replaced.
     - Pipeline model, variants with the spare taken at C and without the
       full-set RETRY. Run evict (a one-set stride with every way open and
       two evicting requests back to back).
   * - DR-4
     - The first stage table wrote four cycles after the read, in a read slot,
       so request n+2 read in n's write slot or needed two pending writes.
     - high
     - Read at edge 1, write at edge 4, W three edges after R, one-deep
       bypass, pop to written entry within five cycles.
     - Pipeline model, variants with the write at edge 5 and without the
       bypass. The bound bench checks every directory write against its pop
       (six core edges at most, ``tb/plan.rst`` section 6).
   * - DR-5
     - A CASTOUT crossing the recall of its own line waits for an entry. It
       holds its inbound slot behind up to 63 granules, or gets RETRY forever
       with the table full, and the recall never closes.
     - high
     - The owner's CASTOUT or FLUSH with data joins the recall's entry, its
       granule is written at once, and only its DONE waits.
     - Message model, variant without the join. Run conflicts (a castout
       crossing a recall and an eviction with the table full).
   * - DR-6
     - One in-order queue per direction lets a DKILL_SHARER at the head of one
       gateway's queue and a full queue at the other gateway block the DONEs
       that would close both tables.
     - high
     - A request lane and a response lane each way, responses always
       consumed, response lane served first.
     - Message model (two homes that are each other's sharers, split lanes,
       liveness). Run throttle (both outbound readies throttled under mixed
       traffic).
   * - DR-7
     - A reset of one side alone makes a Gray pointer jump, so the other side
       replays old headers or a cut ACE-Lite burst hangs the interconnect.
     - high
     - Pointers reset only with both sides in reset. A one-sided reset starts
       a flush, and the reset side accepts transfers only after it.
     - Runs link_reset, core_reset and resets (each reset alone in
       mid-traffic, resets of minimum length stepped through the phases of a
       transfer, an access in the first cycle after release).
   * - DR-8
     - After a link reset closes entry 3, its reuse sends ID 3 again, and an
       old DONE is counted as the new transaction's invalidation.
     - high
     - IDs carry a generation count. Unmatched responses are dropped and
       counted, with their granule released.
     - Runs interventions (stale and wrong-PE answers) and link_reset
       (old answers replayed after the reset).
   * - DR-9
     - An APB reset alone clears a toggle handshake's request side, and the
       core sees a new request and writes 0 to configuration address 0.
     - medium
     - Four-phase handshakes with idle reset levels, held data not reset,
       start only after seeing the other side idle.
     - Run apb_reset (rst_apb_n at each pclk cycle of a CTRL write, an access
       in the first cycle after it).
   * - DR-10
     - Macro pins sit on every face, so the first floorplan gave D2's port 0
       13.8 um of space, could not reach csb1 from the tie strip and put
       foreign-domain pins into shared gaps.
     - high
     - Pin table generated from the LEF, chosen orientations, 60 um central
       gaps for port-0 faces, 15 um strips for port-1 ties, internal gaps in
       buffer pairs.
     - Floorplan script's pin table and the CI floorplan check. Global
       routing of runs 03 and 04 does not converge, so routability is open.
   * - DR-11
     - The region stack was 1,953 um in a 1,900 um outline, and utilization
       was undefined while the sign-off figure counts macros.
     - high
     - Outline about 1,460 x 1,960 um from the trial synthesis area at 48%,
       utilization defined without macros and measured by the project's own
       script.
     - Run 01 and the CI floorplan check (47.97% on the 1,550 x 2,010 um
       outline).
   * - DR-12
     - With all four directory SRAMs under the north edge, the placer fills
       the directory channel and the strips beside the SRAMs with table and
       ACE-Lite logic, and their routes to the logic below cross the
       directory rows through 60 um gaps. Global routing overflows there by
       up to 2,000 per 100 um tile, 122,539 in all (run 07).
     - high
     - Directory split into a north and a south row with their data faces
       turned to the band between them, and the buffer block moved into the
       band against the west corridor.
     - Run 08 (the same netlist at 0.1 layer adjustment: overflow 101,590
       before, 37,339 after). Routing is still open (PF-1).
   * - DR-13
     - Two homes each hold a request with data at the head of the inbound
       request lane, waiting for room to answer it RETRY while its granule
       holds the head of the inbound buffer. Each full inbound buffer holds
       the other's response ready low, and neither drains.
     - high
     - Without RETRY room, the granule of every request with data in the lane
       is released at once and the request is answered RETRY at its pop. Only
       headers wait for response space.
     - The two-gateway bench ``cgw_pair_tb`` (run 10d), which hangs on the
       RTL before the fix and passes on RTL freeze 2, and the two-home model
       (run 10c).
   * - R2-1
     - Two homes deadlock when every open request holds outbound response
       space reserved at the pop.
     - high
     - Response space is reserved at the pop only for an immediate RETRY. An
       allocated entry holds its finished answer until the lane has room.
       Accepted interventions always complete.
     - Message model (liveness with full lanes and tables). Run throttle.
   * - R2-2
     - With one ready per SRIO direction, a stalled request blocks the
       responses behind it.
     - high
     - A ready per class each way, and a packet may change class only before
       its first beat.
     - Message model (per-class endpoint queues). Run throttle (inbound
       packets withdrawn and replaced before their first beat).
   * - R2-3
     - Strict response priority starves interventions when responses arrive
       at the full granule rate.
     - medium
     - At most four responses before a waiting intervention.
     - Run throttle (at most four responses ahead of a waiting intervention
       once both readies rise). The message model lets either lane go first
       and does not check starvation.
   * - R2-4
     - A link reset during an eviction closes the entry and loses the only
       copy of the recalled line.
     - high
     - Entries stay open across a link reset. Since RTL freeze 6 the
       intervention lane keeps its headers through the reset, so an
       intervention is sent again only if it never left whole (RV-5).
     - Run link_reset (an intervention that left whole before the reset is
       sent once, and an eviction recall whose owner's answer is held across
       a link reset is completed by that answer with no stale answer).
   * - R2-5
     - After a core reset, a late response matches a new transaction with the
       same entry and generation.
     - high
     - No request is accepted until RESP_TIMEOUT core cycles after the reset
       and the walk. Responses meanwhile are dropped as stale.
     - Run core_reset (answers to the old entries counted stale, no request
       served before RESP_TIMEOUT and the walk).
   * - R2-6
     - A core reset alone cuts an SRIO packet in either direction.
     - high
     - cgw_link_tx finishes the packet through eop from the SRAM data.
       cgw_link_rx receives and drops an interrupted packet. A header leaves
       its lane only when its last beat has transferred.
     - Runs core_reset and resets apply rst_core_n in mid-traffic. A reset in
       each beat of a packet is not driven deliberately.
   * - M-1
     - A recall answered DONE by the owner completes from memory before the
       owner's CASTOUT arrives on the other class, and the reader gets stale
       data.
     - high
     - The entry waits for the owner's castout to join before it reads
       memory.
     - Message model, variant without the wait. No kept directed run.
   * - M-2
     - A recall reaches a PE whose DATA_ONLY is still in flight, which then
       installs a copy that the home no longer records.
     - high
     - A PE with a request in flight defers interventions for that line. The
       block is unchanged, and the bench's PE models follow the rule.
     - Message model, variant without the deferral. The testbench's PE
       models follow the rule.
   * - M-3
     - Two homes whose tables are full of home requests answer each other's
       interventions with RETRY forever.
     - high
     - Home requests leave one entry to interventions.
     - Message model, variant with one entry and no reserve. Run conflicts
       (an intervention takes the last entry that home requests leave).
   * - PF-4
     - Each of two gateways holds a request with data at the head of its
       inbound request lane, to be answered RETRY but waiting for outbound
       response space, and its granule at the head of the inbound buffer.
       Each full buffer holds off the responses of the other, and neither
       drains.
     - high
     - The granule is released in the cycle in which RETRY is chosen, and
       only the request header waits for response space.
     - Two-home model, variant with the earlier rule (deadlock), run 10c.
       The two-gateway bench ``cgw_pair_tb`` hangs on the RTL before the fix
       and passes on RTL freeze 2 (run 10d).
   * - PF-1
     - No wire budget for four signal layers beside the macros: run 09 asked
       for 7.25 m of guides, 103% of the east region's met2.
     - high
     - Wire budget judged at global routing (``make judge``,
       ``scripts/route_demand.py``), every macro at a die edge (cross
       floorplan), fewer cells, synthesis buffers removed.
     - Runs 10e, 10f and 11. Open: the flow's global route of rc8 leaves
       22,268 overflow (8,462 and 4.59 m of guides at ``make judge``), the
       table's own nets filling the centre column.
   * - PF-2
     - Every table reader selected from the whole entry bus.
     - high
     - Read ports and the locked-way compare inside the table.
     - Run 10a (bench unchanged, the table's output bits 2,372 to 353) and the
       latency checks of run 10d.
   * - PF-3
     - clk_core entered on the south edge, far from its registers.
     - medium
     - clk_core on the east edge, nearest its registers' centroid, and the
       shift-mode trees balanced behind their roots.
     - Own floorplan check (clock_edge) and clock report on run 10f's tree.

2. Weaknesses found while listing the crossings
===============================================

Listing the block's crossings for sign-off brought up the following two
points, both fixed in run 10b. The sign-off check judges structure only, so
each is covered by the testbench as described.

The reset synchronizers of the crossings took the OR of the rst_core_n and
rst_link_n ports. When one reset was released just as the other was
asserted, the pulse that reached them could be shorter than a flip-flop's
minimum reset pulse. Each domain now joins its own synchronized reset with
its synchronized view of the other reset, through two stages of its own, so
the crossing reset changes only on clock edges. Run overlap releases each
reset as another is asserted, 0.1 ns apart, at each eighth of a cycle of
either clock, and the bound bench's pulse width rule checks every reset
synchronizer (run 10d).

The head register of each header lane loaded from the entry array in every
cycle, also while the write side was writing the slot that it read, and
such a load was discarded only because head_valid stayed low. The head is
now clocked only for a load that will be valid, so read_data holds the last
valid header while read_valid is low and never a slot in the middle of a
write. Its users in ``cgw``, ``cgw_core`` and ``cgw_link_tx`` still act only
with read_valid, as they did, and the bound bench checks at every lane that
its reader advances only on a valid head (run 10d).

3. Fault found by a probe run
=============================

After an odd number of link-side protocol errors, a link reset set
``STATUS.protocol`` although no new error arrived: the core counted toggle
changes for three core cycles after ``link_alive`` fell, and the cleared
toggle reached it within two (run 10d, record section 9). RTL freeze 3 gates
the event with ``link_alive`` itself, and the ``link_reset`` run of the bench
checks the rule after one, two and three errors; it fails on freeze 2 and
passes on freeze 3 (run 11, record section 6).

4. Review of the link-reset and joined-castout change
=====================================================

The change that keeps whole packets through a link reset, samples each alive
flag as data, decides the crossing pointer reset on the core side and lets a
joined castout answer its recall was reviewed in the same way, from the
requirements and the documents alone. The faults below were shown by cases
worked on the documents, not by simulation. Where the RTL already covers a
case, the evidence named is a directed simulation made during the change,
which the repository does not keep. RTL freeze 6 mends RV-4 and RV-5, and
freeze 7 mends RV-3. The faults are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - rst_core_n falls up to about 68 ns after rst_link_n rises.
       ``link_alive`` is still low, so the core side resets its crossing
       pointers, while the link side's own reset has already ended and its
       pointers are kept. The core-reset flush may copy pointer values that
       have not yet passed the synchronizers.
     - high
     - Open. A directed sweep during the change (one reset released and the
       other asserted 300 ns before to 80 ns after, both orders, with
       responses in flight) replayed nothing. Proposed: the link side
       acknowledges the pointer reset, and the core resets its pointers only
       on that acknowledgement.
     - Run overlap asserts rst_core_n 0 to 98 ns after rst_link_n is
       released, and the mirror order, in steps of 7 ns (30 events), while
       reads and interventions to the local caches are in flight, and
       serves an exact request and intervention after each event. It passes
       on RTL freeze 6. It fails, with responses replayed in the mirror
       order, when the link side resets its crossing pointers on its own
       reset alone. No intervention of the block and no inbound answer is in
       flight in the sweep. The failure of the resets run (seed 11, third
       random start) in the netlist simulation of rc37p's final netlist
       (run 20) is not this case. Its READ_HOME was queued at the port
       before a core and link reset, taken after the release and answered
       correctly, and the resets run now holds such a request at the port
       across both resets.
   * - RV-2
     - rst_link_n asserts during a core-side flush that waits for
       ``srio_tx_rsp_ready`` at beat 1 of a DATA_ONLY, after the core has
       left reset. The flush could be lost and old responses sent.
     - high
     - Open. In the RTL the flush state of ``cgw_link_tx`` is reset only by
       a reset of both domains and clears only when a flush ends, which is
       meant to carry the flush through the link reset.
     - No committed run.
   * - RV-3
     - A DATA_ONLY answering a recall is cut on ``srio_rx`` by rst_link_n.
       The block drops the packet, and neither the owner nor the table sends
       anything again, so the entry waits for good, the line stays busy and
       the owner's data is lost.
     - high
     - Mended in RTL freeze 7. ``cgw_link_rx`` keeps its packet state, and
       the inbound buffer its write side, through a link reset alone, and
       the beats that the endpoint delivers after the release complete the
       packet (interface specification, sections 6.1 and 6.2). The ready of
       the cut packet's class rises first after the release.
     - Run link_reset cuts the owner's DATA_ONLY after one, two and three
       beats for each recall (READ_OWNER, READ_TO_OWN_OWNER from
       READ_TO_OWN_HOME, DKILL_HOME and FLUSH, IO_READ_OWNER, and an
       eviction recall), 18 cases, and a CASTOUT after one, two and three
       beats. Each checks the requester's answer, memory, a single
       intervention, OCCUPANCY and a later request to the line. They fail
       on RTL freeze 6 and pass on freeze 7.
   * - RV-4
     - A castout joins a recall whose intervention still waits in the
       outbound intervention lane (``srio_tx_ready`` low). The entry closes,
       the owner takes the line again in a new entry, and then receives the
       stale recall and answers it from its new copy. That answer is dropped
       as stale, the directory records M (P) with no copy at P, and the data
       is lost. The joined-castout mend of defect 2 opened this case; before
       it the entry deadlocked instead.
     - high
     - Mended in RTL freeze 6. A joined entry whose recall was pushed
       at least once sends its response and the castout's DONE at once, but
       keeps the line busy until the owner answers that recall, and discards
       that answer's data (interface specification, section 4.4).
     - queued_recall_joined_castout in the conflicts run, which fails on
       freeze 5 and passes on freeze 6, and the message model at its larger size
       (specification, section 17.3).
   * - RV-5
     - After a link reset the table sends an unanswered intervention again
       while the owner's answer is already whole in the inbound response
       lane or still in the endpoint. The duplicate can reach the owner
       after it has taken the line again, with the same loss as RV-4.
     - high
     - Mended in RTL freeze 6. The intervention lane keeps its headers
       through a link reset, as the response lane does. ``cgw_link_tx`` commits an intervention only
       after its ``eop`` has transferred and starts again from the commit
       pointer, so only an intervention that never left whole is sent
       again. The table no longer sends interventions again when
       ``link_up`` rises.
     - Run link_reset (a recall answered from the endpoint after a link
       reset, with srio_tx_ready held low until the owner has taken the
       line again). It fails on RTL freeze 5 and passes on freeze 6.
   * - RV-6
     - The ``eop`` of a response transfers on the edge just before
       rst_link_n falls, its commit is lost and the response is sent twice.
     - medium
     - Covered by the RTL: the end-of-packet record of ``cgw_link_tx`` and
       the outbound buffer's release marks are reset only with both domains.
       A directed sweep of 0.5 to 33 ns after an ``eop`` sent each response
       once.
     - Run resets steps rst_link_n 0.5 to 32.5 ns after the edge that
       takes a response's ``eop`` (33 steps of 1 ns, DONE and DATA_ONLY).
       Each response arrives exactly once on RTL freeze 6. With the
       end-of-packet record cleared by the link reset, 16 of the 33 steps
       send a DONE twice.
   * - RV-7
     - The readies and ``srio_tx_valid`` fall asynchronously with
       rst_link_n, so a beat near the falling edge can be counted as
       transferred by one side only.
     - medium
     - Open. Required of the top: the endpoint's own link logic is reset by
       the same rst_link_n.
     - None.
   * - RV-8
     - The core-reset flush can copy the inbound pointers between a
       packet's ``eop`` and its header push, leaving a header without its
       granule or a packet served that should be discarded.
     - medium
     - Open.
     - Run resets asserts rst_core_n 6 ns before to 64 ns after the edge
       that takes the ``eop`` of an owner's CASTOUT (21 steps of 3.5 ns).
       On RTL freeze 6 no write of the line and no DONE follows the reset,
       and a READ_HOME after each reset is served. With the inbound request
       lane kept through a core reset, the castout's header waits without
       its granule and blocks the lane, so the requests behind it are never
       answered.

The review also listed places where the documents were silent or disagreed.
The integration notes' reset table, ``link_up``, the outbound class choice
and the length of the crossing reset decision were corrected with the
change. Still open are the flush handshake's definition and its behaviour
under a link reset, the number of link edges from an inbound ``eop`` to its
header push, the slot order that a restart from the outbound buffer's release
pointer assumes, and whether the endpoint may lose packets across
rst_link_n. The protocol models do not cover the link-reset
rules.

