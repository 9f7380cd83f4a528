.. ============================================================================
.. integration.rst : notes for integration at the chip top
.. ============================================================================

=====================================
SEAFARER-CGW integration notes
=====================================

1. Design
=========

The block ``cgw`` is delivered as one hardened macro of 1,550 x 2,010 um with
eight SRAM macros inside. It connects to the SRIO endpoint on the west edge,
to the coherent interconnect through an ACE-Lite master on the east edge, and
to APB, scan and test control on the south edge. Its signals use met1 to met4,
and met5 carries its supply straps. The ports and everything visible at them
are given in the SEAFARER-CGW interface specification. These notes give what
the chip top must provide and what it can rely on.

The block is not signed off (the README's targets table gives the state). The
views are therefore made from the best routed database, and every figure in
these notes names the run that made it.

2. Views
========

``make handoff`` writes the views listed in the following table under
``build/handoff`` from the release variant's final database (``6_final.odb``
of ``RELEASE_VARIANT`` in ``checks.mk``) after ``make signoff``. They are
generated files and are not kept in the repository.

==========================  ==================================================================
View                        Content
==========================  ==================================================================
cgw.gds                     layout with fill, the SRAM layouts merged in
cgw.lef                     abstract: signal pins, obstructions on li1 and met1 to met4 over the
                            outline except a clearance window at each pin, met5 supply straps
cgw_func_CORNER.lib         timing view of functional mode at CORNER
cgw_shift_CORNER.lib        timing view of scan shift at CORNER
cgw.v                       netlist without fill, decap and tap cells, no supply pins
cgw_pg.v                    netlist with every cell and its supply pins
cgw_CORNER.spef             sign-off's extracted parasitics at CORNER
cgw_func.sdc                constraints of functional mode
cgw_shift.sdc               constraints of scan shift
cgw_scan.txt                scan chains and shift conditions (SEAFARER-CGW test notes)
MANIFEST                    size and SHA-256 of each view, the commit, database and parasitics
==========================  ==================================================================

CORNER is one of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Each timing view
is written by ``write_timing_model`` in an OpenROAD session of its own, with
only its own corner's libraries and the SDC of its own mode loaded. With
several corners in one session the fast view would take the slow corner's
clock-to-output and hide hold misses at the top. The mode is captured by
writing one view per mode, because the two modes differ in their clocks, case
values and port delays (section 6). The top links the view of the mode that it
times.

The views carry the block's own on-chip variation derates (5% on cells and
nets, 10% on the SRAMs, whose only view is typical), so the top sets its
derates on the ``cgw`` instance to 1.0. The views are written without the port
driving cell, which the model would otherwise count into every arc. Every
figure of the views that rests on the SRAM timing is an estimate.

The die is 1,550 x 2,010 um. The SRIO ports and ``clk_link`` are on the west edge,
facing the SRIO endpoint, which is the adjacent neighbour. The ACE-Lite ports and
``clk_core`` are on the east edge, facing the coherent interconnect. The APB and
scan ports, ``test_mode``, ``pclk`` and the three resets are on the south edge.
Signals use met1 to met4. The top may route over the block on met5 only between
the block's own met5 straps.

``make handoff`` checks each view before it writes the manifest, and fails if
any check fails. The checks are listed in the following table.

==============================  ====================================================================
Check                           Requirement
==============================  ====================================================================
scripts/check_gds.py            one top cell ``cgw`` within the outline; four instances of each SRAM,
                                each defined, not empty and of its LEF size; no cell referenced but
                                undefined
scripts/check_lef.py            every signal pin on its edge (section 3) and in the netlist;
                                met1 to met4 obstructed over the outline except each pin's window,
                                no pin under an obstruction; VDD and VSS as met5 straps from the
                                west edge to the east edge, with no obstruction over them
scripts/check_timing_views.py   each view read into an OpenSTA session, linked as the block and timed
                                against its mode's SDC with propagated clocks; every port timed where
                                the flat timing of the writing session times it, and its setup and
                                hold slack within 0.05 ns and a quarter of the clock's mean arrival
                                of the flat slack shifted by that arrival (section 6)
scripts/scan_description.tcl    eight chains, each from ``scan_in[i]`` to its own ``scan_out[i]``,
                                within 10% of one another, a lockup latch at each change of domain,
                                ``scan_out`` gated by ``scan_en``, every scan flop on one chain
scripts/handoff_manifest.py     every view present and not empty
==============================  ====================================================================

The views were tested on the CI variant's database after clock tree
synthesis (``make place-ci`` and ``make cts VARIANT=ci`` at two threads, from
commit 1170003), with
placement estimates of wire parasitics. Every check above passed there except
the manifest, which reported the three SPEF files as absent. The largest
difference between a view and the flat timing was 0.637 ns, at the setup of
``srio_tx_ready`` at ss_100C_1v60, where ``clk_link`` arrives at its
registers 2.880 ns after the port. A view of the wrong corner or the wrong
mode failed the check.

Another database can be handed off for a test with ``HANDOFF_VARIANT``,
``HANDOFF_STAGE`` (for example ``3_place``), ``HANDOFF_GDS`` and
``HANDOFF_SPEF_DIR=none``, which times the views with placement estimates of
wire parasitics. The manifest names the database and the parasitics, and
reports the SPEF files as absent, so such a set is never mistaken for a
release.

3. Pins and edges
=================

Pin sides follow the interfaces, as the following table gives. The positions
are those of the CI variant's floorplan from commit 1170003, made by
``flow/pins.tcl``, and the LEF of the release governs.

=========================================  =====  =====  ===============================
Ports                                      Edge   Layer  Position (um from the south-west)
=========================================  =====  =====  ===============================
srio_rx_*                                  west   met3   y 1,033.8 to 1,477.5
clk_link                                   west   met3   y 1,023.0
srio_tx_*                                  west   met3   y 840.7 to 1,020.5
ace_*                                      east   met3   y 770.0 to 1,100.7
rst_link_n                                 south  met2   x 278.5
apb_*, pclk, rst_apb_n                     south  met2   x 341.0 to 712.8
clk_core, rst_core_n                       south  met2   x 774.3 to 775.4
scan_in, scan_out, scan_en, test_mode      south  met2   x 883.8 to 899.6
=========================================  =====  =====  ===============================

``clk_core`` and ``rst_core_n`` enter under the south directory row's central
gap, the shortest way into the band that holds the core logic. The top may
route over the block on met5 only, between the block's met5 straps, and must
leave met1 to met4 to the block.

4. Clocks
=========

The three clocks come from the chip, and the block has no PLL and divides no
clock. Their sources and periods are given in the following table.

==========  ===================================  ============  ===================
Clock       Source at the chip                   Functional    Scan shift
==========  ===================================  ============  ===================
clk_core    DSP fabric clock                     12.0 ns       40.0 ns test clock
clk_link    SRIO endpoint (4x at 1.25 Gbaud)     16.0 ns       40.0 ns test clock
pclk        APB clock                            40.0 ns       40.0 ns test clock
==========  ===================================  ============  ===================

In functional mode the clocks are mutually asynchronous, and no phase or
frequency relation between them is assumed. Each must run whenever its
domain is out of reset, and all three must run while any reset is asserted
(section 5). An APB access completes only while ``clk_core`` runs, except a
configuration write while the core domain is in reset, which completes at
once.

In scan shift the chip's test controller drives ``clk_core``, ``clk_link`` and
``pclk`` from one 25 MHz test clock. The shift constraints give the three
ports one waveform with no source latency, so every path between the domains
is timed as if the three ports switched together. The top must deliver the
test clock to the three ports with a skew that is smaller than the block's
worst shift-mode hold and setup slack between domains, which the release run
gives (section 10). Chain segments between domains pass through lockup
latches, which give them half a test period of hold margin.

5. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its own clock, so the top may
release a reset at any time. Each reset must be held low for at least 320 ns
(eight ``pclk`` periods) with every clock running, because a core reset
starts a flush handshake with the link domain, and every reset reaches the
other domains through synchronizers that need their clocks. What each reset alone does at the ports is given in the following
table.

============  ====================================================================
Reset         Effect at the ports
============  ====================================================================
rst_link_n    ``srio_rx_ready``, ``srio_rx_rsp_ready`` and ``srio_tx_valid`` fall at once,
              and a packet under way on ``srio_tx`` is cut. Open transactions stay
              open. Responses and interventions that the block owes are sent whole
              after the release, and those that left whole are not sent again. Inbound
              packets taken whole before the reset are served. A packet cut on
              ``srio_rx`` is kept, and its ready rises within four link cycles of
              the release for its remaining beats. If ``rst_core_n`` also fell
              before the release, the packet is discarded, and its remaining beats
              may wait until the readies rise for new packets. The readies rise for
              new packets within 16 link cycles of the release if the core is out
              of reset.
rst_core_n    The ACE-Lite valids fall, and the SRIO readies fall within four link
              cycles, except that the ready of a packet in progress stays high until
              its last beat can have transferred. That packet is dropped. The top
              must apply the same reset to the coherent interconnect, because
              ACE-Lite transactions open at the reset are abandoned by both sides.
              After the release the directory walk takes 512 core cycles and no
              request is accepted until ``RESP_TIMEOUT`` core cycles have passed.
              ``ace_rready`` and ``ace_bready`` are high from the fourth core cycle.
rst_apb_n     Only the APB registers. ``apb_pready`` is low during the reset, and an
              access may start in the first cycle after the release.
============  ====================================================================

Resets asserted together act as each alone, and with all three asserted the
block returns to its power-up state. A request accepted in the cycles before
the SRIO readies fall after a core reset is discarded without an answer, so
the requester must send it again after its own timeout.

``test_mode`` and ``scan_en`` must be held at 0 in functional operation. Both
are constants in the functional constraints, so their transitions are not
timed, and they may change only while the clocks are stopped or the block is
in reset. In scan shift ``test_mode`` and ``scan_en`` are 1 and the three
resets are held high.

6. Port budgets
===============

The budgets of each mode are the input and output delays of its SDC, which
are the specification's limits in ``signoff/cgw.limits.toml``. They are given
in the following table as the external delay that the top may use, from the
clock edge to the port for inputs and from the port to the capturing edge for
outputs.

============================================  ==========  =========  ===========
Ports                                         Clock       func (ns)  shift (ns)
============================================  ==========  =========  ===========
srio_* (inputs and outputs)                   clk_link    6.4        22.0
ace_* (inputs and outputs)                    clk_core    6.0        22.0
apb_*                                         pclk        22.0       22.0
scan_in                                       pclk        22.0       22.0 (clk_core)
scan_out                                      pclk        22.0       22.0
rst_core_n, rst_link_n, rst_apb_n             own clock   0.0 *      case 1
test_mode, scan_en                            pclk        case 0     case 1
============================================  ==========  =========  ===========

\* Resets are bounded by a maximum delay of 12.0 ns from the port with the
hold check cut, since they are asynchronous to every clock.

Every minimum external delay is 0.0 ns, so the top's hold margin at the
ports starts from the block's hold slack. Sign-off times the block with a
``sky130_fd_sc_hd__buf_4`` driving every input and 10 fF on every output. A
heavier load or a weaker driver must be timed at the top, where the views'
tables take the real load and slew.

The budgets count from the mean arrival of the clock at the block's
registers, not from the clock port. The timing views count from the port and
contain the clock insertion delay, so at the top an input may arrive later and
an output is valid later than the budget, each by the insertion delay of its
clock (section 10). The port check of ``make handoff`` compares the views with
the flat timing on exactly this basis.

The views do not time the ports that the constraints hold constant or
that nothing reads: the constant outputs and unread inputs that
``signoff/cgw.toml`` lists, ``scan_en`` and ``test_mode``, and in functional
mode ``scan_in`` and ``scan_out``, in shift the three resets. A view keeps
neither the early and late derates of the clock trees nor the pessimism
removal between them, so its port slacks can differ from the flat timing by
up to about a quarter of the insertion delay. In the test of section 2 the
views' input setup slack was larger than the flat slack shifted by the mean
arrival, by up to 0.637 ns at ss_100C_1v60, so the top must keep that margin
on the block's input setup until the release run measures it again. A view gives the reset ports their
arcs, but the reset bound of 12.0 ns ignores clock latency and is not
comparable between the view and the flat timing.

The ready inputs of channels that the block drives (``srio_tx_ready``,
``srio_tx_rsp_ready``, ``ace_arready``, ``ace_awready``, ``ace_wready``) feed
the load enables of a two-entry output stage without a register, so their
budget holds at the full rate. Every other input is registered first, and
every output comes from a register, except ``scan_out``, which is the AND of
its chain's last element and ``scan_en``.

7. Crossings
============

Every crossing between the clock domains is inside the block, and each is
listed as a crossing in ``signoff/cgw.toml``. The top must guarantee what the
following table gives at each group.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Crossing
     - Scheme
     - The top must guarantee
   * - Pointers of the four header lanes and two data buffers
     - Gray pointers, two-stage synchronizers
     - nothing beyond running clocks; the pointers and the lanes' words are
       bounded by 12.0 ns inside the block in functional mode
   * - Register handshake
     - four-phase levels, held data
     - ``clk_core`` running for an APB access to complete
   * - Link session (``core_open``, ``link_open``, protocol toggle)
     - synchronizers
     - every clock running through each reset
   * - Reset ports and domain-alive resets
     - reset synchronizers
     - assertion at any time, each reset at least 320 ns with every clock
       running
   * - Scan chain segments between domains
     - lockup latches
     - in shift, one test clock on all three ports within the skew of
       section 4

No port is asynchronous to its interface's clock except the three resets.
Every SRIO signal must be synchronous to ``clk_link``, every ACE-Lite signal to
``clk_core``, and every APB signal to ``pclk``.

8. SRIO and ACE-Lite contracts
==============================

8.1 SRIO endpoint
-----------------

Each direction has a ready for each packet class, as the interface
specification gives in section 3.3. Their rules at the top are the following.

* ``srio_rx_ready`` accepts request packets and ``srio_rx_rsp_ready``
  response packets (ftype 13). While ``srio_rx_ready`` is low the endpoint
  must still offer a waiting response, replacing a request whose first beat
  has not transferred, because the block consumes responses without waiting
  for outbound space.
* ``srio_tx_ready`` and ``srio_tx_rsp_ready`` are the endpoint's readies for
  the two classes. A packet may be withdrawn or replaced by one of the other
  class only before its first beat transfers. After that its beats follow up
  to ``eop`` and wait only on their own class's ready.
* A packet with data has four beats and is sent without gaps while its
  class's ready stays high. The header travels on its own 64-bit sideband
  with the first beat.
* The endpoint must deliver the packets of one class from one PE in the
  order sent. Packets of different classes may arrive in either order.
* Across a core reset, ``cgw_link_tx`` finishes a packet in progress through
  ``eop`` from the data held in the outbound buffer. A link reset cuts a
  packet under way on ``srio_tx``, because ``srio_tx_valid`` is low while the
  link domain is in reset. The endpoint must discard a packet cut in this
  way, and the block sends a cut packet again whole once the link side is
  ready. A packet whose ``eop`` transferred before the reset is not sent
  again, so the endpoint must still deliver it, and also the answer that an
  intervention of this kind receives.
  The endpoint must itself end a packet that it has started on ``srio_rx``,
  so the remaining beats of an inbound packet cut by a link reset follow after
  the release. The block keeps such a packet and serves it once, which an
  owner's answer to a recall relies on, because neither side sends it again.
  Across a core reset an interrupted inbound packet is received and dropped
  through ``eop``.

8.2 ACE-Lite interconnect
-------------------------

The block is an ACE-Lite master with 64-bit data, 32-bit addresses and 6-bit
IDs. The interconnect may rely on the following.

* ReadOnce always uses ID 32, so its data must return in request order.
  MakeInvalid and writes use the table entry (0 to 23) as ID.
* ``ace_rready`` and ``ace_bready`` are high outside reset, so R and B beats
  of different IDs may return in any order.
* The fixed fields that are not ports (sizes, bursts, domains, cache and
  protection bits) take the values of the interface specification, section
  5.3, and the top ties them.
* ``rst_core_n`` must also reset the interconnect. The block assumes that
  no R or B beat of a transaction opened before a core reset arrives after
  it.
* A snoop of the local caches for a line must wait behind a local fill to
  that line in the interconnect, as the design specification assumes in
  section 9.3.

9. Power
========

The supplies are ``VDD`` and ``VSS``. Their pins are the met5 straps that
cross the block from the west edge to the east edge at a 27.6 um pitch (72
``VDD`` and 73 ``VSS`` straps in the abstract of the CI variant), and the top
joins them at both edges. The standard cells' ``VPWR`` and ``VPB`` and the
SRAMs' ``vccd1`` connect to ``VDD``, and ``VGND``, ``VNB`` and ``vssd1`` to
``VSS``.

Static IR drop was analysed with the strap ends on both edges as the only
sources, the workload run's activity and the specification's macro powers
(5 mW for each 512x32 SRAM, 4 mW for each 256x32 SRAM). The specification's 3%
limit is shared between the levels, because their drops add, so the top must
hold its own drop to the block's strap ends within 3% less the block's drop
(section 10).

10. Figures for the top
=======================

The following table gives the block's figures. Each row names its run. The
rows from run 09 come from rc5, whose routes hold 184,430 shorts, so they show
what the checks measure on a routed database rather than what the design
reaches. Every one of them is to be replaced by the release run's figure, and
rows marked open have no figure yet.

=================================  ==============================  ============================================
Figure                             Value                           Run
=================================  ==============================  ============================================
Die                                1,550 x 2,010 um, 3.116 mm2     outline fixed at RTL freeze
Cell area (sign-off's figure)      650,466 um2                     run 09 (rc5), ``runs/signoff.csv``
Power, workload run                129.7 mW at tt_025C_1v80        run 09 (rc5), estimate
Static IR drop                     0.191% (VSS), 0.188% (VDD)      run 09 (rc5), estimate
Insertion delay, clk_core          4.555 ns at ss_100C_1v60        run 09 (rc5), own clock report
Insertion delay, clk_link          4.320 ns at ss_100C_1v60        run 09 (rc5), own clock report
Insertion delay, pclk              1.719 ns at ss_100C_1v60        run 09 (rc5), own clock report
Insertion delay at ff_n40C_1v95    open                            release run
Worst port setup and hold slack    open                            release run (``make handoff`` prints them)
Shift-mode slack between domains   open (hold -2.121 ns in rc5)    release run; run 09 (rc5)
=================================  ==============================  ============================================

The insertion delays exceed the specification's 3.5 ns, and the top must not
balance its clocks to them before the release run replaces them.
