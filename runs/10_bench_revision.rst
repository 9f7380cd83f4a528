.. ============================================================================
.. 10_bench_revision.rst : testbench revision for the plan's revision
.. ============================================================================

======================================================
Run 10d: testbench revision, two gateways and resets
======================================================

1. Purpose
==========

The plan's revision after the first full pass changes three things that the
testbench must judge: a request answered RETRY releases its granule at once,
each crossing reset is synchronized in its destination domain before resets
are combined, and the table's readers use its own read ports while the two
fixed latencies keep their assertions. This run adds the tests for those
rules and runs them on the RTL as it stands (commit 1170003's RTL), where the
first two rules are not yet met. The test plan, ``tb/plan.rst``, gives every
run and check.

2. What was added
=================

The changes are listed in the following table.

===============================  ==============================================================
Addition                         Where
===============================  ==============================================================
two-gateway bench                ``tb/cgw_pair_tb.sv``, ``tb/cgw_pair_node.sv``, extra bench
                                 ``cgw_pair_tb`` (plan section 7)
overlapping resets               run test=overlap,seed=12 of the main bench (plan section 2)
eviction recall across a link    run test=link_reset,seed=8 of the main bench
reset
acceptance rate                  ``FIGURE core_cycles_per_request`` over whole 48 ns periods,
                                 the earlier figure kept as ``..._at_link_port``, and the pop
                                 count of the bound bench (plan section 5)
fixed latencies, lane reads,     ``tb/cgw_latency_bind.sv``, ``tb/cgw_reset_bind.sv``, run in
reset pulse width                an extra bench of ``cgw_tb`` (plan section 6)
delayed RTL copies               ``tests/cases/latency_match_late.sed``,
                                 ``latency_write_late.sed``, ``lane_next_without_valid.sed``,
                                 run by ``scripts/bench_faults.sh``
===============================  ==============================================================

Sign-off's design check counts every ``bind`` in the main bench as reaching
inside the design (``bench/inside: 11 places where the bench reaches inside
the design``), so the bound checks run in an extra bench, which sign-off uses
for coverage and mutants. The main bench stays at the ports.

Sign-off runs extra benches for coverage and mutants only, not in its bench
check, and a failing extra run stops coverage from measuring at all. With the
two-gateway bench in ``signoff/cgw.toml`` the coverage check ended in an
error:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 1304 s
           error run: run seed=1 of cgw_pair_tb does not pass: BENCH FAIL 94075.100 ns: 60 us after the passage opened: node A answered 0 of 24 requests

The two runs that fail on the RTL as it stands, the two-gateway run and the
bound bench's overlap run, are therefore configured in
``signoff/cgw_fixes.toml``, which includes ``signoff/cgw.toml`` and adds them,
and are listed in ``signoff/pending`` under that name. They join
``signoff/cgw.toml`` once the RTL passes them. Sign-off keeps one list of open
items (``SIGNOFF ERROR: there are two lists of open items, tb/pending and
signoff/pending; keep one``), so the rows stand in ``signoff/pending``.

3. Two gateways on the RTL as it stands
=======================================

``cgw_pair_tb`` hangs as section 17.4 of the specification describes. Both
blocks present their answer to the other block's recall, and both response
readies stay low while each inbound buffer is full behind a castout that
waits for RETRY space. The run's own report at the end of its 60 us window:

.. code-block:: text

   BENCH FAIL 94075.100 ns: 60 us after the passage opened: node A answered 0 of 24 requests
   BENCH FAIL 94075.100 ns: 60 us after the passage opened: node B answered 0 of 24 requests
   hang: node A srio_rx_ready 0 srio_rx_rsp_ready 0, presents d2 src 6 dst 11 tid 40 addr d400205, OCCUPANCY 4, COUNT_STALE 55, 0 of 24 answered
   hang: node B srio_rx_ready 0 srio_rx_rsp_ready 0, presents d2 src 11 dst 6 tid 40 addr 8400205, OCCUPANCY 4, COUNT_STALE 55, 0 of 24 answered
   BENCH FAIL 95508.700 ns: two-home deadlock: each gateway's oldest outbound answer waits for the other's srio_rx_rsp_ready

Each block took 55 of the 72 late DATA_ONLY responses before its buffer was
full. A first version of the endpoint held one response of each block in the
passage between them. That one free place was enough to let one RETRY out,
one castout pop and its granule go, and the deadlock broke. The passage now
takes a response only while the far block's ready is high, as an endpoint
whose buffers toward that block are full would. With that first version the
run passed all its checks (``COUNT_STALE`` 72, ``OCCUPANCY`` 0 on both
blocks), which is the only time its passing path has run.

4. Overlapping resets
=====================

In the main bench the overlap run passes: after each of the 96 events the
readies rise, a home request and an intervention are served, and
``OCCUPANCY`` is 0. In the bound bench the same run stops at the first event
with rst_core_n and rst_link_n overlapping:

.. code-block:: text

   [45142000] %Error: cgw_reset_bind.sv:23: Assertion failed in cgw_tb.dut.u_cross_core_reset.u_input_width: reset: 0.100 ns low pulse on rst_n at cgw_tb.dut.u_cross_core_reset.u_input_width, below 0.372 ns

Run to its end with the error limit raised, it reports the same 0.1 ns pulse
at both crossing reset synchronizers for each of the 16 events that overlap
rst_core_n and rst_link_n, and nothing else.

5. Delayed copies
=================

``scripts/bench_faults.sh`` built the bound bench on each delayed copy and
saw each check fire. The reset assertion case was added with the mutant
survivors of section 7.

.. code-block:: text

   [22612000] %Error: cgw_latency_bind.sv:72: Assertion failed in cgw_tb.dut.u_core.u_latency_check: latency: request for 19956531 two cycles after its line was allocated was not answered RETRY
   [22253000] %Error: cgw_latency_bind.sv:108: Assertion failed in cgw_tb.dut.u_core.u_latency_check: latency: no directory write to set 0da within 6 core cycles of its pop
   [4228000] %Error: cgw_latency_bind.sv:156: Assertion failed in cgw_tb.dut.u_out_rsp_lane.u_lane_check: lane: cgw_tb.dut.u_out_rsp_lane.u_lane_check advanced while its head was not valid
   [48289000] %Error: cgw_reset_bind.sv:38: Assertion failed in cgw_tb.dut.u_core_reset.u_assert_check: reset: cgw_tb.dut.u_core_reset.u_assert_check output did not follow its input low
   BENCH_FAULTS PASS

On the RTL as it stands neither latency check fires in the workload,
conflicts, evict, home and link_reset runs. The conflicts run meets the
allocation rule four times, and the directory write rule checked 857 writes
in the workload run.

6. Figures
==========

The following table gives the workload run's figures before and after.

==========================================  ==========  ==========
Figure                                      Before      After
==========================================  ==========  ==========
core_cycles_per_request                     2.005       2.000
core_cycles_per_request_at_link_port        -           2.005
core_cycles_per_request_at_acceptance       -           2.000
link_cycles_per_granule_in                  4.000       4.000
link_cycles_per_granule_out                 4.000       4.000
==========================================  ==========  ==========

The block accepts a request every two core cycles over the window. The 2.005
of earlier runs came from a span of 143 intervals, whose ends differ by one
link cycle of phase.

7. Coverage and mutants
=======================

``signoff run signoff/cgw.toml --only design,coverage -j 1`` (the bound bench
with workload and conflicts as its extra bench) passed with 98.2% of lines
(1,676 of 1,706) and 97.0% of branches (686 of 707), the same as the main
bench alone. ``signoff run signoff/cgw.toml --only mutants -j 2`` passed with
26 of 30 mutants caught over all modules and 17 of 20 in control logic (two
more proved equivalent). The survivors and the answer to each are given in
the following table.

======  ===================================================  ==================================================
Mutant  Change                                               Answer
======  ===================================================  ==================================================
4       ``direct`` of cgw_link_tx stuck at 0: packets        none written: every one-beat packet then takes the
        without data never skip the empty read stages        read stages, which adds link cycles of latency but
                                                             keeps the order and the rates, and the interface
                                                             specification bounds neither
8       cgw_link_rx ``protocol_toggle`` not reset            none possible: the core ignores the toggle until
                                                             the link has been up three cycles and then only
                                                             counts its changes
14      stage 2 of the link-side crossing reset              reset assertion check (plan section 6), seen to
        synchronizer not reset                               fail on ``reset_sync_late_assert.sed``; sign-off
                                                             simulates mutants flat, so the bound check cannot
                                                             reach the mutant, and the reset asserts one link
                                                             cycle late with no effect at the ports
25      bit 2 of ``recall_pe`` inverted at its register      none possible: with no load the inverted bit flips
        input                                                every cycle, and the field is read only at stage
                                                             M, in read slots, where it always holds its loaded
                                                             value
98      an entry freed before its joined castout's DONE      conflicts run: a castout joined to a recall while
        is sent                                              14 DONE responses wait behind a full response
                                                             lane; on the mutant the castout is never answered
                                                             (``join behind waiting responses: ... its joined
                                                             CASTOUT never answered``)
99      cgw_link_rx ``rx_eop_q`` not reset                   none possible: it is read only with
                                                             ``rx_valid_q``, which is reset
109     bit 1 of entry 11's outstanding-write count stuck    none written: two writes of one entry are
        at 0                                                 outstanding only when an owner both answers a
                                                             recall with data and casts the line out, which
                                                             the protocol does not allow (plan section 8)
======  ===================================================  ==================================================

The new conflicts case was first run on the mutated netlist that sign-off
built for mutant 98 (its ``+signoff_mutant=98``) and failed as shown. With it
committed, ``signoff run signoff/cgw.toml --only design,bench,coverage -j 1``
passed again (12 of 12 runs, 26 s of simulation, 98.2% lines, 97.0%
branches), and ``--only mutants -j 2`` caught 26 of 30 over all modules and
18 of 20 in control logic, mutant 98 among them. The other survivors are
those of the table.

8. Mutants on the integrated RTL
================================

On the integrated RTL (commit a468efa) ``signoff run signoff/cgw.toml --only
mutants -j 6`` caught 25 of 30 mutants over all modules, one short of the bar
of 26, and 17 of 20 in control logic. Each survivor was repeated on sign-off's
mutated netlist with its ``+signoff_mutant`` number, and the new tests were
tried there before the check was run again. The survivors and the answer to
each are given in the following table.

======  ===================================================  ==================================================
Mutant  Change                                               Answer
======  ===================================================  ==================================================
4       ``direct`` of cgw_link_tx stuck at 0                 workload run: the rates are now judged against
                                                             the limits of the interface specification,
                                                             section 8. One-beat responses then take the read
                                                             stages and the run measures 3.737 core cycles
                                                             per request against 2.0
7       cgw_link_rx ``protocol_toggle`` not reset            none passing: its only effect at the ports is
                                                             that a link reset after an odd number of
                                                             link-side protocol errors no longer sets
                                                             ``STATUS.protocol``, which the RTL as it stands
                                                             sets without cause (section 9)
11      the inbound request lane's ``read_flush`` stuck at   core_reset run, no catch: four requests wait in
        0 in the head's valid (``read_flush ||               the lane during the walk after a core reset and
        read_rewind``)                                       a link reset must flush them. On a copy of the
                                                             RTL with the flush removed from the lane, the
                                                             requests were read and answered after the walk
                                                             (eight failures). The drawn mutant keeps only the
                                                             pointer moves, so the head stays valid for one
                                                             more core cycle at the start of a flush. A pop
                                                             in that cycle differs from a legal pop in the
                                                             cycle before only by its timing, which the ports
                                                             do not give
16      stage 1 of the core reset synchronizer not reset     reset release check (plan section 6), seen to
                                                             fail on ``reset_sync_early_release.sed``. The
                                                             core then leaves reset one cycle early, which no
                                                             port rule fixes to the cycle, and the bound check
                                                             does not reach the flat mutants
26      bit 2 of entry 16's ``recall_pe`` inverted at its    none possible: with no load the bit flips every
        register input                                       cycle, and it is read only by the join match at
                                                             stage M, an odd number of cycles after its load,
                                                             where it holds the loaded value. Recall batches
                                                             1 and 3 join castouts on entry 16
98      cgw_link_rx ``rx_eop_q`` not reset                   none possible: it is read only with
                                                             ``rx_valid_q``, which is reset
108     bit 1 of entry 11's outstanding-write count stuck    none written: two writes of one entry are
        at 0                                                 outstanding only when an owner both answers a
                                                             recall with data and casts the line out, which
                                                             the protocol does not allow (plan section 8)
109     ``stage2_op == OP_FLUSH_DATA`` stuck at 0 in         none possible: ``op_castout`` is read only in
        ``op_castout`` of cgw_dir_pipe                       ``c_recall``, together with a non-zero
                                                             intervention mask, which CASTOUT and FLUSH with
                                                             data never set. The term changes no output, and
                                                             sign-off's proof did not decide within its limit
======  ===================================================  ==================================================

With the new tests committed (commit 04e0902),
``signoff run signoff/cgw.toml --only design,bench,coverage -j 2`` passed: 12
of 12 runs, 19.5 s of simulation, 98.3% of lines (1,707 of 1,737) and 96.9% of
branches (697 of 719). ``signoff run signoff/cgw.toml --only mutants -j 4``
passed with the counts of the following table.

=================  ==========  ==========  =====
Draw               Before      After       Bar
=================  ==========  ==========  =====
all modules        25 of 30    26 of 30    26
control logic      17 of 20    17 of 20    14
=================  ==========  ==========  =====

Mutant 4 is caught by the workload run. Mutants 7, 11, 16, 26, 98, 108 and 109
survive for the reasons of the table above. The bound release check and the
lane flush case were each seen to fail on a changed copy of the RTL
(``reset: cgw_tb.dut.u_core_reset.u_release_check output released on clock
edge 1 after its input rose`` in test=core_reset,seed=9), and both pass on the
RTL as it stands. The lane flush case lengthens the core_reset run from 224 us
to 249 us of simulated time.

9. Link reset after a protocol error
====================================

A probe run (not part of the bench) sent one or two undefined packets, cleared
``STATUS``, reset the link alone for 320 ns and read ``STATUS`` once the link
was up again. No packet arrived between the clear and the read.

.. code-block:: text

   probe7 round 0 errors 1 after link reset STATUS 5
   probe7 round 1 errors 2 after link reset STATUS 1
   probe7 round 2 errors 1 after link reset STATUS 5
   probe7 round 3 errors 2 after link reset STATUS 1

After an odd number of errors the link reset clears ``protocol_toggle``, and
the core counts that change as an error. The core keeps counting toggle
changes for three core cycles after ``link_alive`` falls, and the cleared
toggle reaches it through its two-stage synchronizer within two. ``STATUS.protocol`` is then set with no protocol error. On mutant 7
the same probe read 1 in every round. A test of this rule would fail on the
RTL as it stands, so it is not in the bench, and the fault is open. RTL
freeze 3 fixes it, and the ``link_reset`` run now tests the rule
(``runs/11_abc_buffers.rst`` section 6).

10. On the revised RTL
======================

On the RTL of runs 10a and 10b (integration commit 1c26cca) every run
passes, the two-gateway bench and the bound overlap run included:
``signoff run signoff/cgw_fixes.toml --only design,bench`` gave 17 of 17 bench
items, with ``FIGURE core_cycles_per_request 2.000``. Both runs therefore
moved into ``signoff/cgw.toml`` and ``signoff/cgw_fixes.toml`` was removed.
``scripts/bench_faults.sh`` on the same RTL saw each bound check fire on its
delayed copy.

11. Open
========

The passing path of the two-gateway run has been seen only on RTL freeze 2
(section 10). Of the survivors of section 8, mutant 11 has no test that
reaches it at the ports, and the fault of section 9 has no test in the
bench, since a failing run stops the mutants check; it stood in
``signoff/pending`` until RTL freeze 3 fixed it (section 9). Only the new case of ``scripts/bench_faults.sh`` was
built and run for the last revision, after the whole script had passed on
freeze 2 (section 10). Gate-level simulation was not run for this revision.
