.. ============================================================================
.. timing.rst : modes, corners, exceptions and worst paths of the block
.. ============================================================================

=====================================
SEAFARER-CGW timing notes
=====================================

1. Design
=========

The block is timed flat, with the SRAM macros by their Liberty views, in two
modes and at three corners. Functional mode (``constraints/cgw_func.sdc``)
has three asynchronous clocks and bounds every path between them. Scan shift
(``constraints/cgw_shift.sdc``) drives all three clock ports from one 40.0 ns
test clock and times every path between the domains. Sign-off reads these two
files alone. The flow reads ``constraints/cgw_flow.sdc``, which is the
functional file with ``scan_en`` left free, so that both legs of every scan
multiplexer get hold repair. Sign-off times setup and hold in both modes at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The clocks are given in the
following table.

==========  ===============  ===============  ===========  ===========
Clock       func period      shift period     Setup unc.   Hold unc.
==========  ===============  ===============  ===========  ===========
clk_core    12.0 ns          40.0 ns          0.36 ns      0.05 ns
clk_link    16.0 ns          40.0 ns          0.48 ns      0.05 ns
pclk        40.0 ns          40.0 ns          1.20 ns      0.05 ns
==========  ===============  ===============  ===========  ===========

In shift every clock takes 1.20 ns of setup uncertainty. Cells and nets are
derated by 5% (0.95 early, 1.05 late) and the SRAMs by 10% (section 5). Port
budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off command's SDC helper), and the
SEAFARER-CGW integration notes give them per mode.

2. Worst paths
==============

The following table gives the worst setup and hold slack of each mode and
corner. Its figures are those of run 22 on rc39, RTL freeze 7 with repair on
its global routes and a detailed route stopped after five iterations, and
are to be replaced by the release run's. Recovery and removal pass at every
corner (+0.674 ns recovery at ss_100C_1v60).

======  =============  ===================  ===================================
Mode    Corner         Setup slack          Hold slack
======  =============  ===================  ===================================
func    ss_100C_1v60   -2.599 ns (run 22)   +0.162 ns (run 22)
func    tt_025C_1v80   +2.400 ns (run 22)   +0.038 ns (run 22)
func    ff_n40C_1v95   +3.422 ns (run 22)   +0.040 ns (run 22)
shift   ss_100C_1v60   +13.806 ns (run 22)  +0.054 ns (run 22)
shift   tt_025C_1v80   +15.236 ns (run 22)  -0.020 ns (run 22)
shift   ff_n40C_1v95   +15.835 ns (run 22)  +0.007 ns (run 22)
======  =============  ===================  ===================================

The functional setup miss runs from the decoder's request line
(``u_core/u_decoder/request_line[5]``) to a table entry's join enable
(``u_core/u_txn_table/entry_join_tid[114]``) on a route with shorts and no
repair after it, and 1,184 of 16,811 endpoints miss (TNS -870.3 ns). The
shift hold miss is one scan path between two table line registers
(``g_entry[23].line_q[3]`` to ``g_entry[21].line_q[3]``) on the same route.
On rc38 (run 21, freeze 6, the same kind of route) func setup was -1.741 ns
at ss_100C_1v60 and every hold item passed.

Sign-off writes the paths of each mode and corner under
``build/signoff/cgw/timing/MODE/CORNER/``, and its figures
``setup_slack_MODE_CORNER_ns`` in ``report.json``. The table is filled from the
release database with the project's own sessions, which read sign-off's
parasitics and print the worst paths of every mode and corner with their
start and end points and clocks::

    python3 scripts/timing_paths.py --odb build/flow/results/sky130hd/cgw/rc5/6_final.odb \
        --spef-dir build/signoff/cgw/parasitics --count 5

Without ``--spef-dir`` it times the database with placement estimates.

In shift mode the D and DE checks of every scan flop are cut
(section 3). Before that cut, run 09 timed the functional crossings between
domains against the one test clock and missed hold by -2.121 ns at
ss_100C_1v60 (``u_apb_regs/request`` to
``u_core_regs/u_request_sync/stage1``). With ``scan_en`` at 1 those D pins
are not selected, but the timer does not carry the case value through the
scan flop's internal multiplexer. Since the cut every shift-mode hold item
passes (run 19).

3. Exceptions
=============

Every exception of the two sign-off modes and of the flow is listed in the
following table with its reason. None is a multicycle path. Every false path
of the sign-off modes cuts hold only, and the setup of its paths stays bounded
by a maximum delay. The flow's two cuts on ``scan_en`` and ``scan_in`` are not
read by sign-off.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - func
     - ``scan_en`` is low in functional operation, so every scan multiplexer
       selects D.
   * - ``set_disable_timing -from CLK -to SCD`` on the scan flop cells
     - func
     - The timer does not carry the case value through the scan flop's
       internal multiplexer, and with ``scan_en`` low no scan input reaches a
       register.
   * - ``set_case_analysis 0`` on ``test_mode``
     - func
     - The reset synchronizers work from their own stages in functional
       operation.
   * - ``set_max_delay 12.0 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``clk_core`` and ``clk_link``, both
       ways
     - func
     - Gray pointers, synchronizers and handshakes cross between asynchronous
       clocks. The bound is one core period, and hold has no meaning.
   * - The same between ``clk_core`` and ``pclk``, both ways
     - func
     - Four-phase register handshakes with held data, bounded by one core
       period.
   * - ``set_max_delay 12.0`` and ``set_false_path -hold`` from the three
       reset ports
     - func
     - Resets assert asynchronously and release through reset synchronizers.
   * - ``set_case_analysis 1`` on ``scan_en``, ``test_mode`` and the three
       resets
     - shift
     - The shift conditions (SEAFARER-CGW test notes, section 2).
   * - ``set_disable_timing -from CLK -to D`` on the scan flop cells and
       ``-from CLK -to DE`` on the ``sedf`` cells
     - shift
     - With ``scan_en`` high every scan flop takes SCD, but the timer does
       not carry the case value through the flop's internal multiplexer.
       Without the cut the functional crossings between domains are timed
       for hold against the one test clock (run 09, -2.121 ns).
   * - ``set_max_transition 1.5`` on the design
     - all
     - The SRAM address and mask pins carry a 0.04 ns limit that no cell
       meets, so every pin is held to the cell library's own 1.5 ns. A
       0.75 ns limit cost 6,589 repair buffers (run 07). Sign-off lists the
       same pins under ``[[timing.macro_pin]]``.
   * - ``set_false_path -from scan_en``
     - flow only
     - ``scan_en`` is left free so that both legs of every scan multiplexer
       are timed, and its own transitions are not.
   * - ``set_false_path -setup -from scan_in*``
     - flow only
     - Scan inputs are signed off at the test clock in shift. Under the
       functional clocks their 22 ns budget meets the 12 ns crossing bound,
       which no placement can meet and which means nothing.

No path runs between ``clk_link`` and ``pclk`` in functional mode, so that
pair has no bound of its own. On the CI variant's tree OpenSTA found no path
between them in either direction, for setup or hold.

4. Hold buffers
===============

``scripts/hold_report.py`` finds every hold buffer that the flow inserted
(named ``hold<N>`` by the resizer), times its worst hold path in each mode
and corner on sign-off's parasitics, and puts it under the cause that needs it
most: a macro pin at either end, a path between domains in shift, or a path
within one domain. Run 09 found the tally given in the following table on
rc5.

===========================  ========  ==========  ===================
Cause                        Buffers   Area        Run
===========================  ========  ==========  ===================
paths between domains        0         0 um2       run 09 (rc5)
macro pins                   0         0 um2       run 09 (rc5)
paths within one domain      229       2,292 um2   run 09 (rc5)
all causes                   229       2,292 um2   run 09 (rc5)
===========================  ========  ==========  ===================

The total is 0.35% of the standard-cell area against the specification's 8%.
The report also gives the tally of each mode and corner, and the release
run's replaces this table. It runs in ``make own-signoff``, or alone as
follows::

    python3 scripts/hold_report.py --odb build/flow/results/sky130hd/cgw/rc5/6_final.odb \
        --spef-max build/signoff/cgw/parasitics/ss_100C_1v60.spef \
        --spef-min build/signoff/cgw/parasitics/ff_n40C_1v95.spef \
        --logs build/flow/logs/sky130hd/cgw/rc5

The flow repairs hold against ``cgw_flow.sdc``, in which paths between
domains have no hold check, so the shift-mode misses between domains of run 09
got no hold buffers from the flow.

5. SRAM views
=============

The kit gives the two SRAM macros one Liberty view each, at typical process,
1.8 V and 25 C. The block uses that view at every corner. The flow and the
hand-off sessions read a run-time copy (``flow/views.py``) without the 0.04 ns
transition limit on the address and mask pins, and sign-off lists those pins
under ``[[timing.macro_pin]]``. To cover the missing corners
the SDC derates the SRAM cells by 10% (0.90 early, 1.10 late), twice the 5%
of the other cells.

Every figure that rests on the SRAM timing is therefore an estimate. This
covers the directory read path into stage C (read data about 6.5 ns into the
cycle with the derate, design specification section 16.4), the buffer read
ports, hold at the SRAM input pins at ff_n40C_1v95, and the port timing of
the hand-off views wherever a port path passes through a macro. No silicon
or characterised corner data checks the derate.
