.. ============================================================================
.. specification.rst : SEAFARER-CGW design specification
.. ============================================================================

====================================
SEAFARER-CGW design specification
====================================

1. Design
=========

SEAFARER-CGW (``cgw``) is the home-side RapidIO globally-shared-memory
coherence gateway behind the chip's 4x SRIO port, built in sky130hd as one flat
block. Packets arrive from the SRIO endpoint on ``clk_link``. Headers and
granule data cross into ``clk_core``, where a transaction table and a 4-way
directory serve home requests for a 128 MB window of local memory and serve
interventions against the local caches. Local memory and the caches are
reached through a 64-bit ACE-Lite master. Answers leave through the same
endpoint. Configuration and status registers sit behind APB on ``pclk``.

The ports, packets, registers and every behaviour visible at the ports are
given in the SEAFARER-CGW interface specification, which this document does
not repeat. This document gives the internal structure, the rules that the
RTL follows, the physical plan and the derivation of the main sizes.

The one sizing parameter is ``TABLE_DEPTH``, the number of transaction table
entries. It is planned at 32 and allowed from 24 to 40. It is set once from
the first synthesis count and then left alone.

2. Units and sizes
==================

The RTL is one module per file, every name prefixed ``cgw_``. SRAMs, clock
gates, synchronizers and reset synchronizers sit behind the wrappers
``cgw_sram_512x32``, ``cgw_sram_256x32``, ``cgw_clock_gate``, ``cgw_sync`` and
``cgw_reset_sync``. The units and their planned sizes are listed in the
following table. Instance counts are estimates until trial synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 10 50 12

   * - Unit
     - Domain
     - Function
     - Instances
   * - cgw_txn_table
     - core
     - TABLE_DEPTH entries in flops, address match, allocate or RETRY, per-line order
     - 15,000
   * - cgw_dir_pipe
     - core
     - directory read-modify-write on four 512x32 SRAMs, tag compare, parity,
       bypass, victim choice, initialization walk
     - 3,500
   * - cgw_decoder
     - core
     - header decode, class split into home request, intervention and response
     - 1,200
   * - cgw_ace_master
     - core
     - AR, R, AW, W and B channels, IDs from table entries
     - 2,500
   * - cgw_resp_builder
     - core
     - DONE, DATA_ONLY, RETRY and intervention fan-out
     - 3,000
   * - cgw_hdr_fifo (four)
     - both
     - header lanes in flops with Gray pointers
     - 3,000
   * - cgw_data_buffer (two)
     - both
     - two 256x32 SRAMs each, 64 granule slots, Gray pointers
     - 800
   * - cgw_link_rx, cgw_link_tx
     - link
     - port registers, packet framing, buffer writes and reads
     - 3,500
   * - cgw_core_regs, cgw_apb_regs
     - core, pclk
     - configuration copy, status, counters, APB handshakes
     - 3,000
   * - wrappers and scan
     - all
     - clock gates, synchronizers, lockup latches
     - 2,500

The four header lanes are sized as follows: inbound request lane 8 headers,
inbound response lane 8, outbound response lane 8 and outbound intervention
lane 16. Section 16 derives these depths.

3. Clocks and modes
===================

The three clocks arrive on ports and are mutually asynchronous in functional
mode. The block has no PLL and divides no clock. Their figures are given in
the following table.

==========  ==========  ===================  ===========  ==================================
Clock       Period      Setup uncertainty    Hold         Contents
==========  ==========  ===================  ===========  ==================================
clk_core    12.0 ns     0.36 ns              0.05 ns      decoder, table, directory, ACE-Lite,
                                                          response builder, core side of lanes
clk_link    16.0 ns     0.48 ns              0.05 ns      link receive and transmit, link side
                                                          of lanes and buffers
pclk        40.0 ns     1.20 ns              0.05 ns      APB registers
==========  ==========  ===================  ===========  ==================================

Two modes are signed off. In ``func`` the clocks are asynchronous, ``scan_en``
and ``test_mode`` are 0, and every path between domains is bounded by a
maximum delay of 12.0 ns with its hold check removed. In ``shift`` the three
clock ports carry one 25 MHz test clock, so each port gets a 40.0 ns clock with
no clock groups, ``scan_en`` and ``test_mode`` are 1 and the resets are held
inactive. Chain segments between domains are then timed paths.

4. Core pipeline
================

4.1 Stages
----------

The core accepts one request every two core cycles. Stages are counted from
the cycle in which the decoder pops a header from the inbound request lane.
That pop is the acceptance point for every fixed latency, because a latency
counted from a link-domain event would vary with the phase of the clocks.
Edge n ends cycle n-1. The stages are given in the following table.

=======  ======  =====================================================================
Stage    Cycle   Work
=======  ======  =====================================================================
D, M     0       header in the decode register, fields decoded, address compared
                 with every open entry, allocate or RETRY registered at edge 1
R        0       set index presented to port 0 of the four directory SRAMs,
                 sampled at edge 1 (a read slot)
C        1, 2    read data valid after the falling edge in cycle 1 and registered at
                 edge 2, then tags, state and parity checked, the previous request's
                 write merged from the bypass, victim and next state chosen and
                 registered at edge 3
W        3       entry written through port 0, sampled at edge 4 (a write slot)
=======  ======  =====================================================================

Reads are sampled at odd edges and writes at even edges, so a read and a write
never meet at one edge and W is always three edges after R. A header that
arrives in a cycle whose R would miss a read slot waits one cycle, so an
accepted home request reaches a written directory entry within five core
cycles. Port 1 of every directory SRAM is tied inactive.

4.2 Bypass
----------

Request n+1 samples its set at edge 3, one edge before request n writes it at
edge 4. Stage C of request n+1 therefore takes request n's write from a
one-deep bypass register holding the set, the way, the new entry and the line
that the write displaced. Request n+2 samples its set at edge 5, after
request n's write, and takes request n+1's write from the bypass. One register
is enough at one request every two cycles.

4.3 Eviction spare and RETRY exits
----------------------------------

Stage M allocates a request that may install a directory entry (READ_HOME,
READ_TO_OWN_HOME and DKILL_HOME) only while two entries are free beyond the
intervention reserve of section 9.2. It takes the second entry at once as a
spare. Stage C either turns the spare into the eviction entry of the victim
line or frees it. Because the spare is taken at M, stage C never waits for an
entry, which the fixed slot schedule could not allow.

Stage C answers RETRY and frees both entries in two cases:

* its line is the line displaced by the write in the bypass register, because
  the eviction entry of that line did not yet exist when the request passed M
  (the request was matched in the same cycle that the victim was chosen);
* its set is full and every way holds a line with an open entry.

A RETRY from stage C writes nothing and leaves the bypass register unchanged.

4.4 Table read ports
--------------------

The transaction table keeps every entry field inside itself. Stage M compares
the decode register's line with every entry there, and the other units see an
entry only through the ports below. Each entry raises one bit in each work
vector (read_request, inval_request, write_request, done_ready, data_ready,
join_ready and int_request), and each reader chooses from these. A reader
presents its choice as a one-hot pick and receives, in the same cycle, only
the fields that it uses. The pick qualified by the reader's strobe also marks
the entry granted or sent. The ports are given in the following table.

============  ================  ========================  ==========================================  ==========================
Port          Reader            Select                    Returns                                     Strobe
============  ================  ========================  ==========================================  ==========================
Locked ways   cgw_dir_pipe      lock_set[8:0], the set    locked_way[3:0], the ways of that set held  none
                                in stage C1               by open entries
AR            cgw_ace_master    ar_pick                   ar_pick_line[26:0]                          ar_push
Write         cgw_ace_master    write_pick                write_pick_line[26:0], write_pick_slot      write_start
                                                          (the slot of recall data that waits
                                                          for its write, else the joined
                                                          castout's)
Response      cgw_resp_builder  choice_entry,             choice_pe and choice_tid (the joined        rsp_push
                                choice_join               castout's with choice_join), choice_line
Intervention  cgw_resp_builder  int_entry                 int_mask (PEs still to send), int_type,     int_push, with int_sent_pe
                                                          int_sec_pe, int_gen, int_line
Occupancy     cgw_core          none                      open_entries[5:0]                           none
Completions   cgw_ace_master    entry number of a read,   none                                        read_done_valid,
                                an invalidation or a                                                  inval_done_valid,
                                write (write ID)                                                      write_done_valid
============  ================  ========================  ==========================================  ==========================

The four selections of an entry's line serve the AR channel, the AW channel,
the response lane and the intervention lane, which can each move in the same
cycle, so none of them is shared.

5. Directory entry format
=========================

The directory holds 2,048 entries in four 512x32 SRAMs, one SRAM per way, all
addressed by granule address bits [8:0]. The window is granule address bits
[28:22], so the tag is bits [21:9]. The fields of one 32-bit word are given in
the following table.

=======  ========  ======================================================
Bits     Field     Meaning
=======  ========  ======================================================
[15:0]   mask      sharers in state S, the single owner in state M
[28:16]  tag       granule address bits [21:9]
[30:29]  state     00 invalid, 01 shared, 10 modified, 11 unused (read as invalid)
[31]     parity    even parity over bits [30:0]
=======  ========  ======================================================

A word read with a parity error is taken as invalid and counted. After a core
reset a walk writes every word of all four SRAMs to invalid with good parity,
one set every core cycle, before the decoder accepts a request.

6. Headers and transaction IDs
==============================

Header layout and codes are those of the interface specification, section 3.
Interventions carry ``tid`` = {generation[2:0], entry[4:0]}. Each entry keeps a
3-bit generation count, advanced at every allocation of that entry, so an
answer that outlives its entry matches no open entry and generation and is
dropped as stale. Home requests and interventions from remote PEs keep their
own ``tid``, which the answer echoes. On ACE-Lite, every ReadOnce uses ID 32 so
that read data returns in slot order, and MakeInvalid and writes use the entry
number. These formats hold for TABLE_DEPTH up to 32 (section 16.1).

7. Crossings and flush rules
============================

7.1 Header lanes and data buffers
---------------------------------

Headers cross in ``cgw_hdr_fifo``, a flop FIFO with Gray pointers and two-stage
synchronizers on both pointers. Each direction has a request lane and a
response lane, so a response never waits behind a request. The decoder always
consumes inbound responses, and consuming one never waits for outbound space.
``cgw_link_tx`` chooses between the classes freely, but sends a waiting
intervention after at most four responses.

Each data buffer is two 256x32 SRAMs side by side, 64 bits wide and 256 words
deep, which is 64 granules of four beats. The inbound buffer is written on
port 0 by ``clk_link`` and read on port 1 by ``clk_core``. The outbound buffer
is written on port 0 by ``clk_core`` and read on port 1 by ``clk_link`` and
holds response data only. Slots form a circular queue with Gray-coded granule
pointers. A header with data enters its lane only after its granule is
readable, and the core releases inbound slots in any order, one per cycle. The
core reserves an outbound slot before it issues the ReadOnce that fills it.

7.2 Flush
---------

The Gray pointers of a crossing and their synchronizers are reset only while
both of its domains are in reset. The core side decides this from its own
reset and ``link_alive``, and holds the decision for at least four core
cycles. The link side resets its pointers only while its own reset and that
decision are both asserted. The link side is open for the core (``link_up``)
while the core has seen ``link_open`` from ``cgw_link_rx``, ``link_alive`` is
high and its own side is open (``core_open``, set once its crossing pointers
are out of reset).

A link reset alone flushes no data. Whole headers and granules stay in their
crossings in both directions, and the core takes no header from an inbound
lane while ``link_alive`` is low. ``cgw_link_rx`` keeps its port registers
and packet state, and the inbound buffer its write side, through a link reset
alone (they take the crossing reset). A packet whose last beat was taken
before the reset therefore reaches its lane and its slot whole. A packet that
the reset cuts stays open, the ready of its class rises first after the
release, and the beats that the endpoint then delivers complete it, so an
owner's answer cut by the reset still completes its recall. The core queues no
response while ``link_up`` is low, so a response chosen meanwhile waits in its
table entry. ``cgw_link_tx`` commits a response's lane entry and releases its
granule only after the packet's ``eop`` has transferred. After the reset it
starts again from the lane's commit pointer and the buffer's release pointer,
so a response cut by the reset is sent again whole. The intervention lane is
kept in the same way, so an intervention cut by the reset or still queued is
sent whole once the link side is ready, and one whose ``eop`` transferred
before the reset is not sent again. The table sends no intervention a second
time, because a second copy of a recall could reach its owner after the owner
had taken the line again in a new entry.

A core reset alone starts a flush on the link side. ``cgw_link_tx`` first
finishes a packet in progress through ``eop``, the link side then sets its
pointers to the core side's synchronized pointers, so that every crossing is
empty, and the core side accepts transfers again only after the flush
handshake reports done.

8. Resets
=========

8.1 Each reset alone
--------------------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage ``cgw_reset_sync``. In test mode the synchronizer output
follows the port. A unit that needs the reset of another domain gets it through
a synchronizer of its own in its clock, which samples the other domain's
synchronized reset as data, so that it changes only on its own clock's edge,
when the reset asserts as when it releases. Two resets are combined only after
both are synchronized to the clock of the flip-flops that they reset (section
18), so that the release of one reset as the other asserts cannot make a pulse
shorter than a flip-flop's minimum reset width. What each reset alone does is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - rst_link_n
     - Link receive and transmit return to idle. The reset cuts a packet
       under way on ``srio_tx``. ``cgw_link_rx`` keeps an inbound packet in
       progress, and its remaining beats after the release complete it. Whole
       headers and granules stay in the crossings (section 7.2), so a response
       cut or still queued is sent again whole and every inbound packet is
       served once. The
       intervention lane is kept in the same way, and no intervention whose
       ``eop`` transferred is sent again. Open table entries stay open.
       ``STATUS.link_reset`` is set on every fall of ``link_alive``.
   * - rst_core_n
     - The table, the directory pipeline, the decoder, the response builder
       and the ACE-Lite master return to idle after the ACE-Lite bursts already
       issued have finished. Every crossing flushes, after ``cgw_link_tx`` has
       finished a packet in progress through ``eop``. The directory walk clears
       every entry. No request or intervention is accepted until
       ``RESP_TIMEOUT`` core cycles have passed and the walk has ended, and
       inbound responses in that time are dropped as stale. The configuration
       is copied again from the APB registers, and counters and STATUS clear.
   * - rst_apb_n
     - Only the APB registers and the APB side of their handshakes. The core
       keeps its configuration copy and counters.

A header is popped from a lane only when its last beat has been transferred
on the link side, so a packet cut by a reset is never half in a lane.

8.2 Minimum length
------------------

Each reset must be held low for at least 320 ns, eight ``pclk`` periods, with
every clock running. That length covers the longest chain of events that a
reset must clear: its own two-stage reset synchronizer in the slowest clock
(2 x 40 ns), a flush request carried through a two-stage synchronizer into the
other domain and its acknowledge carried back (up to 4 x 40 ns when the other
domain is the APB domain), and the registers at each end (2 x 40 ns). In the
faster domains the same 320 ns is 26 core cycles and 20 link cycles. The
four-phase APB handshakes return to idle within the same bound. The completion
of issued ACE-Lite bursts and of an outbound packet through ``eop`` is not
covered by the minimum length, because both depend on the far side's readies.
The reset takes effect at the end of that completion instead.

9. Coherence rules
==================

9.1 Order and busy lines
------------------------

A line is busy from the acceptance of a request or intervention for it until
its response has been queued, and while an eviction of it is open. A new
request for a busy line is answered RETRY, with one exception. A CASTOUT or
FLUSH with data from the recorded owner of a line under recall joins the
recall's entry and takes no entry of its own. The join clears the entry's wait
for the owner, because the castout is the owner's answer. If the recall has
been pushed for sending before the join, the entry still sends both responses,
but stays valid and keeps the line busy until the owner answers that recall
(``recall_in_flight`` in ``cgw_txn_table``). A push counts even when a link
reset or a RETRY has queued the recall again, so the entry then sends it again
and waits. The answer is consumed and its granule discarded. The castout's
granule supplies the recall's data and is written to memory at once, after any
recall data of the same entry that is still waiting for its write, and then
releases its inbound slot. Its DONE follows the recall's response. The castout
also passes through the directory pipeline without an entry, and at stage C it
writes the line to I if the directory still records its sender as the owner,
which is the case only after IO_READ_HOME. Responses for one line therefore
leave in allocation order.

9.2 Rules decided after review
------------------------------

The following rules were decided for the second set of review cases (R2-1 to
R2-6 of the design review record).

* Outbound response space. A request reserves outbound response space at the
  pop only when its answer is an immediate RETRY. An allocated entry holds its
  finished answer until the response lane has room. Interventions, once
  accepted, always complete, because they depend only on the local ACE-Lite
  port.
* Granules and RETRY. No inbound granule waits for outbound space. While the
  RETRY queue has no room for another answer, headers stay in the inbound
  request lane, but the granule of every request with data among them is
  released at once and that request is answered RETRY when it is popped. Only
  the request class waits for response space, so a full inbound buffer never
  holds off the responses of a peer gateway.
* Readies per class. Each SRIO direction has a ready for the request class and
  a ready for the response class (``srio_rx_ready`` and ``srio_rx_rsp_ready``,
  ``srio_tx_ready`` and ``srio_tx_rsp_ready``). A packet may be withdrawn or
  replaced by one of the other class only before its first beat transfers.
* Intervention share. At most four responses are sent before a waiting
  intervention.
* Link reset during an eviction. Open entries stay open across a link reset.
  An eviction recall that left whole is not sent again, and the owner's answer,
  whether still in the endpoint or cut on ``srio_rx`` by the reset, completes
  the entry with the beats that the endpoint delivers after the release. A recall
  cut by the reset or still queued is sent whole after the release.
* Core reset and late answers. No request is accepted until ``RESP_TIMEOUT``
  core cycles after a core reset and the 512-cycle walk. Responses that arrive
  meanwhile are dropped as stale.
* Core reset and SRIO packets. ``cgw_link_tx`` finishes the packet in progress
  through ``eop`` from the retained SRAM data before it flushes, and
  ``cgw_link_rx`` receives and drops an interrupted inbound packet through
  ``eop``.

9.3 Rules the protocol models force
-----------------------------------

The protocol models of section 17 found the first three cases below, and the
two-home model reproduces the fourth, which the first full pass brought up.
Both gateway models reproduce the fifth, a defect of RTL freeze 4.
Their rules are part of this specification.

* Recall answered DONE. A recall (READ_OWNER, READ_TO_OWN_OWNER or
  IO_READ_OWNER) answered DONE by the recorded owner means that the owner's
  CASTOUT or FLUSH with data is in flight on the request class and may arrive
  later than the DONE. The entry waits for that castout to join before it
  reads memory and answers. Without this rule the reader receives stale memory
  and the castout is later dropped as coming from a non-owner.
* Intervention reserve. Home requests leave one table entry free for
  interventions, so a home request is allocated only while at least two
  entries are free (three for a request that takes an eviction spare). With
  two homes that are each other's sharers, tables full of home requests
  otherwise answer each other's interventions with RETRY forever.
* Requests in flight at a remote PE. A PE that has a request in flight for a
  line must defer an intervention for that line until its own answer has
  arrived, because the intervention may overtake the DATA_ONLY on the other
  class. The block's own behaviour is unchanged. Its ACE-Lite snoops wait in
  the interconnect behind a local fill to the same line, and the testbench's
  PE models follow the same rule.
* Granule of a retried request. A request with data that is answered RETRY
  releases its granule in the cycle in which RETRY is chosen, whether or not
  outbound response space is free. Only its header may wait for response
  space, which stalls the inbound request lane alone, and the granules of the
  requests with data behind it are released as well (section 9.2). If the granule waited with its
  header, two gateways that are each other's sharers could each hold a full
  inbound buffer, and with it the other's responses, while waiting for
  outbound space that only those responses would free.
* Castout joined to a recall. A CASTOUT is a home request, so its owner may
  hold back a recall of the line while the castout is in flight. The join
  therefore counts as the owner's answer (section 9.1). Otherwise the joined
  castout's DONE waits for the recall's response, the response for the
  owner's answer, and the owner for its castout's DONE. A recall already sent
  keeps the line busy until the owner answers it, because it could otherwise
  reach the owner after that PE had taken the line again (section 17.3).

10. Throughput and latency
==========================

The sustained rates and their limits are defined in the interface
specification, section 8: at most 2.0 core cycles per request, 4.0 link cycles
per inbound granule and 4.0 link cycles per outbound granule. The testbench
prints them as ``FIGURE core_cycles_per_request``,
``FIGURE link_cycles_per_granule_in`` and ``FIGURE link_cycles_per_granule_out``.
Latency is counted in core cycles from the pop: the allocate-or-RETRY decision
is registered at edge 1, and a home request's directory entry is written at
edge 4, or edge 5 when the pop waited for a read slot.

The ready inputs of channels that the block drives (``srio_tx_ready``,
``srio_tx_rsp_ready``, ``ace_arready``, ``ace_awready`` and ``ace_wready``)
drive only the load enables of a two-entry output stage. A registered ready
would allow one beat every two cycles and halve every streaming rate. All other
inputs are registered before any logic.

11. Registers
=============

The register map, reset values and configuration timing are those of the
interface specification, section 7. The core keeps its own copy of CTRL,
WINDOW and RESP_TIMEOUT, updated through four-phase handshakes whose idle
level is their reset value on both sides. Held data is not reset, and a side
starts a transfer only after its synchronizer shows the other side idle.

12. Floorplan
=============

12.1 Outline
------------

The die is portrait, 1,550 um wide and 2,010 um high (aspect 1.30), with a
core of 1,546.3 x 2,004.6 um. The outline was derived at RTL freeze (section
16.5) and is fixed from then on. Utilization is standard-cell area, taps
included, over core area less macro area, measured on the scan-inserted placed
database before clock tree synthesis. The sign-off figure that counts macros
is a different quantity.

12.2 Macros
-----------

The macro area is 1.90 mm2: four 683.1 x 416.5 um directory SRAMs and four
479.8 x 397.5 um buffer SRAMs. Each macro has pins on every face, and the pin
table is generated from the LEF. Data pins (din, dout, wmask) are met4 on the
south face for port 0 and the north face for port 1. Clock, chip select, write
enable and most address pins are met3 on the west face for port 0 and the
east face for port 1, and some port-1 address bits of the 256x32 sit on its
south face. Orientations R0, MX, MY and R180 are allowed. Every macro keeps a
10 um halo and sits on the manufacturing grid with its top edge 0.2 um below a
multiple of the 6.9 um met5 pitch, which is also the global router's cell, so
that the cell above a top face is free of the macro (run 15). Channels between
macros that carry only
routing get soft placement blockages.

12.3 Regions
------------

Every macro stands against a die edge, with its outer faces within 4.6 um of
the core edge. That gap lies inside the halo, so no row remains behind a
macro, and it leaves the router a few tracks to the pins on the outer faces.
The standard cells fill one contiguous region in the shape of a cross. The
directory macros are 683.1 um wide, so two of them take 1,366 um of the
1,546 um core width and can only stand at the north and south edges, and a
buffer pair at a side edge is 480 um deep. The buffer pairs therefore stand
as a column at each side edge, with a wide link channel across the die
between the halves of each column (arrangement ``cross``, the default of
``CGW_FLOORPLAN``). Run 10 measured it against the same columns with a
narrow channel (``ring``) and one 2x2 buffer block at the west edge
(``block``), both kept selectable. The regions are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Region
     - Size
     - Contents
   * - D0 (MY), D1 (R0)
     - 416.5 um high
     - directory SRAMs in the north corners, data faces south, port-0
       control faces in a 170.7 um central gap
   * - north strip
     - 45.8 um high
     - the north ways' data pins and the inbound pair's core read pins,
       mostly routing
   * - inbound column (west)
     - 479.8 um wide
     - u_in_buf high half (R0) above the link channel and low half (MX)
       below it, link write faces in the channel with their control pins at
       its west end, core read faces to the strips and the centre
   * - link channel
     - 278.7 um high, full width
     - cgw_link_rx and cgw_link_tx at the SRIO pins in its west mouth, the
       outbound pair's core write path and the ACE-Lite master at the
       ACE-Lite pins in its east mouth
   * - outbound column (east)
     - 479.8 um wide
     - u_out_buf high half (MY) and low half (R180), core write faces in the
       channel with their control pins at its east end, link read control
       turned to the centre
   * - centre
     - 557.3 um wide
     - the table, the response builder, the decoder and the directory
       pipeline, between the two columns from strip to strip
   * - south strip
     - 44.1 um high
     - the south ways' data pins and the inbound pair's core read pins,
       mostly routing
   * - D2 (R180), D3 (MX)
     - 416.5 um high
     - directory SRAMs in the south corners, data faces north, the APB
       registers in their central gap

The floorplan script computes every region from the core and macro sizes
that it reads from the database, and stops if a strip beside the buffer
columns falls below four halos. On the netlist before the table's read ports
the fullest tile of the centre, where the table and its readers sit, needs
152% of its met2 tracks, and global routing overflows (run 10).

12.4 Pins
---------

Pin sides follow the interfaces: SRIO and ``clk_link`` on the west edge,
ACE-Lite and ``clk_core`` on the east edge, and APB, scan, ``pclk``, the
resets, ``test_mode`` and ``scan_en`` on the south edge. Pins stand only where
no macro face lies behind the edge. The SRIO pins fill the link channel's west
mouth, outbound below its middle and inbound above it, with ``clk_link`` at
the middle. The ACE-Lite pins fill the east mouth: read data below
``clk_core`` at the middle, write data above it, the address channels above
the data and the write response below. ``clk_core`` enters on the edge nearest
the centroid of its registers, which the floorplan check measures on the
placed database. APB, scan and the resets use the south row's central gap,
with ``pclk`` among the APB pins. Signal pins use met3 on the west and east
edges and met2 on the south edge, one track apart.

13. Clocking
============

Each clock has its own tree from its port, and the SRAM clock pins sit on the
register tree of their domain rather than on a separate macro tree. The loads
are given in the following table.

==========  ==========  ===========================================================
Clock       Registers   Macro clock pins
==========  ==========  ===========================================================
clk_core    6,000       8: four directory SRAMs, inbound buffer read port, outbound
                        buffer write port
clk_link    1,200       4: inbound buffer write port, outbound buffer read port
pclk        300         none
==========  ==========  ===========================================================

Insertion delay must be at most 3.5 ns and skew within a domain at most 0.6 ns,
both including the macro clock pins. The project's own script measures both,
because the sign-off figures count registers only. Clock trunks use a
double-width, double-spacing rule. Clock gates are ``cgw_clock_gate``
(sky130_fd_sc_hd__sdlclkp with its test enable on ``scan_en``).

14. Power grid
==============

The grid uses met4 vertical and met5 horizontal straps over the met1 rails.
Met5 crosses every macro and joins its met4 ring. Signals use met1 to met4. The
block's supply pins are the met5 straps at the east and west edges, and those
points are the sources of the static IR-drop analysis. Each 512x32 macro is
counted at 5 mW and each 256x32 macro at 4 mW, 36 mW for the eight. Static drop
is at most 3% of the supply on each rail (48 mV at 1.60 V), which is this
block's share of the chip's budget.

15. Scan
========

Full scan uses the kit's scan flops in 8 chains balanced within 10%, stitched
by placement inside each domain. Each chain visits its domains in the order
core, link, APB, with a sky130_fd_sc_hd__dlxtn_1 lockup latch at every change
of domain, so a segment between domains has half a test period of hold
margin. No chain ends on the first stage of a synchronizer. ``scan_out`` is 0
while ``scan_en`` is 0. Hold buffers must stay under 8% of standard-cell area
over all modes and corners, and the hold report tallies their area by cause
(paths between domains in shift, macro pins, paths within one domain) for each
mode and corner.

16. Derivation of sizes and margins
===================================

16.1 Table entries
------------------

At one request every two core cycles, an entry that stays open for T core
cycles needs T / 2 entries to keep the rate. A request without intervention
stays open for the directory update (five cycles) and, for a read, the
ReadOnce of its granule and the queueing of its DATA_ONLY. With an ACE-Lite
read latency of up to 40 core cycles (an assumption about the interconnect)
that is about 48 cycles, so 24 entries are the floor for the stated rate and
32 leave a third in hand for evictions, spares and the intervention reserve.
Requests that wait on remote PEs are bounded by the link round trip instead
and are not part of the rate. Forty entries would need a 6-bit entry field,
which the interface's ``tid`` format ({generation[2:0], entry[4:0]}) and ACE-Lite
ID 32 for ReadOnce do not allow, so TABLE_DEPTH above 32 needs those formats
changed first.

16.2 Header lanes
-----------------

A header lane must cover the pointer round trip of its crossing at the rate of
its traffic. A pointer update takes one register and two synchronizer stages
in the receiving clock and the same back, about 3 x 12 ns + 3 x 16 ns = 84 ns,
or six link cycles, plus the pop decision. Eight headers cover that at one
header per link cycle, so the inbound lanes and the outbound response lane hold
8. The outbound intervention lane holds 16, one full fan-out of DKILL_SHARER to
15 sharers plus one recall.

16.3 Granule slots
------------------

Each buffer holds 64 granules, fixed by the two 256x32 macros. At one granule
every four link cycles (64 ns) the crossing round trip of 84 ns needs two
slots. An outbound slot is held from ReadOnce issue through the ACE-Lite read,
the crossing and four link beats, about 0.6 us, which is ten slots. The
remaining slots let the endpoint hold ``srio_tx_rsp_ready`` low for about
3 us without stopping the core, and let the inbound buffer absorb 4 us of
CASTOUT traffic while the ACE-Lite write port is busy.

16.4 Core period
----------------

At the slow corner a 12.0 ns cycle loses 0.36 ns to uncertainty, 0.60 ns to
5% OCV and about 0.2 ns to the scan multiplexer, which leaves 10.84 ns for
clock-to-output, logic and setup. The binding paths are the one-cycle match
and allocate (a 29-bit compare against every entry, the OR, the decision and
the entry write enables) and the directory compare and next state. SRAM read
data arrives about 6.5 ns into its cycle on the typical-only model with a 10%
derate, which leaves about 5 ns for the parity check, the tag compare and the
bypass merge of each way before the stage C register. This is an estimate,
because it rests on the typical-only SRAM model. Those 5 ns hold only if each
way's logic and registers sit at its own SRAM's data face, since the directory
rows are about 1,100 um apart and a repeated wire costs about 2 ns per mm at
the slow corner. The placement script holds those registers at their pins while
the global placer runs. ACE-Lite inputs keep about 5 ns to their first register.

16.5 Outline at 48%
-------------------

The planned 1,460 x 1,960 um outline is 2.862 mm2, which leaves 0.961 mm2
beside 1.901 mm2 of macros, and could not hold 48% once the netlist was known
(runs 01 and 02). At RTL freeze the scan-inserted, globally placed netlist held
575,645 um2 of standard cells and taps. At 48% that needs 1.199 mm2 beside the
macros, so the core must be about 3.10 mm2.

The width is held near the directory rows (two 683.1 um macros, the central gap
and the outer strips), and the height follows. The die of 1,550 x 2,010 um gives
a core of 1,546.3 x 2,004.6 um, 3.095 mm2 as the floorplan check measures it,
and 1.194 mm2 beside the macros, on which the netlist measures 48.2%. The
aspect ratio is 1.30, within the limit of 1.5. Figures that rest on the SRAM
LEF sizes are exact, and timing figures that rest on the typical-only SRAM
models are estimates.

The area beside the macros includes their 10 um halos and the tap cells, which
the global placer counts as fixed. With every macro against a die edge, the
halo on the outer faces lies mostly outside the core, so the placer sees
1.042 mm2 of free area, and the movable cells with its pin-density allowance fill 57% of
it (run 10). The split directory of rc5 left 0.970 mm2 and 61%. On met1 to
met4 that density still leaves too few tracks in the centre, where the
transaction table and its readers sit, and global routing overflows on the
netlist before the table's read ports (run 10).

17. Protocol models
===================

17.1 Models
-----------

Three Murphi models are checked with rumur. The message and pipeline models
were checked before the table and directory RTL were written, and the
two-home model after the first full pass. ``make model`` runs all three and
then runs the message model at a larger size and each fault variant listed
below, which must be caught with its expected error. The figures in the
following table come from runs with four threads (run 20), except where the
thread count is given.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Model
     - Size
     - States
     - Time
   * - message model
     - two gateways, each the home of one line and a cache of the other's,
       one remote PE, 2 table entries (1 reserved), lanes, endpoint queues and
       inbound buffer of depth 1, 2 home requests per PE
     - 1,896,201
     - 140 s (two threads)
   * - pipeline model
     - one set of 2 ways, 5 lines, 4 table entries, stages per core cycle
     - 3,404,082
     - 128 to 131 s
   * - two-home model
     - two gateways connected link to link, each the home of one line and a
       cache of the other's, one remote PE that sends IO_READ_HOME, FLUSH and
       castouts of other lines to either home, 2 table entries (1 reserved),
       lanes of depth 1, one inbound granule slot, 2 home requests per cache
     - 2,106,093
     - 100 s (two threads)

The message model checks single writer, that every copy and every reader get
the last written value, that memory is current when no PE owns a line, that
answers for one line leave in allocation order, that no message arrives where
its state does not expect it, and that the gateways can always return to idle
(which covers deadlock and endless retry). The pipeline model checks that the
directory seen by stage C, after the bypass, agrees with the copies that
remote PEs hold, that no line is in two ways, that only one entry per line can
answer, that no read and write meet at one edge, and that stage C never lacks
an entry or a way.

The two-home model checks that no message arrives where its state does not
expect it, that every held granule slot belongs to a packet in a lane, that
the home records the peer's copy whenever the line is not busy, and that the
gateways can always return to idle. Its cover properties must be reached:
both homes waiting to send a chosen RETRY, a retried castout behind an answer
to the peer gateway, both inbound buffers full, a castout joining a recall,
and a line held after both responses for a recall sent before its join.

17.2 What the models leave out
------------------------------

In both gateway models a remote PE whose CASTOUT is in flight may hold back
an intervention for that line until the castout's DONE, or answer it at once,
and a joined castout counts as the owner's answer (section 9.1). A recall
that was sent before the join keeps the line busy until the owner answers it.
With that rule turned off (``JOIN_HOLDS``), the recall is stale, and a flag on
it stands for the generation check of its ``tid``, which never wraps in the
models. The models hold the line only for a recall whose copy is still on its
way, while the RTL counts any earlier push of the recall (section 9.1), which
adds at most one more recall and its answer.

The message model leaves out IO_READ_HOME, DKILL_HOME and FLUSH, sharers that
drop a line silently, eviction (the pipeline model covers it), resets and
generation bits, parity, and the order between responses and interventions in
``cgw_link_tx`` (either may go first, which includes the four-response rule).
Its single line per home cannot reach a table full of entries for other lines
of the same home, which the two-home model adds. The pipeline model uses two
ways for four, carries no sharer masks or data, completes entries at any
time, and leaves out parity and the initialization walk.

The two-home model carries no data values, which the message model checks,
and leaves out READ_OWNER, DKILL_HOME, sharers that drop a line silently,
eviction, resets and parity. PE 2 holds no copies, and its castouts of other
lines stand for the traffic of every other line of a home: they are never
busy, and each takes an entry. An answer to a PE that finds the outbound
response lane empty reaches the PE in the same step, so the overtaking case
of section 9.3 is left to the message model. With one line per home, at most
one answer to the peer gateway is in flight from each home. The earlier
granule rule therefore deadlocks in the model only with one inbound slot. With
two slots the model finds no deadlock under either rule, because filling the
circular queue behind a waiting granule needs a second answer to the peer
(run 10).

17.3 Findings
-------------

Each fault variant below is a design rule turned off. Each is caught, and
its counterexample is a directed case under ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Variant
     - Error found
     - Case
   * - no displaced-line RETRY
     - a line held remotely is missing from the directory (DR-1)
     - dr1_victim_next_slot
   * - no bypass
     - a line held remotely is missing from the directory (DR-4)
     - dr4_bypass_previous_write
   * - write four edges after read
     - directory read and write in one edge (DR-4)
     - dr4_write_slot
   * - spare counted at M but taken at C
     - no table entry for the eviction (DR-3 a)
     - dr3_eviction_spare
   * - no RETRY for a set with every way busy
     - stage C has no way to replace (DR-3 b)
     - dr3_full_set_all_busy
   * - castout does not join the recall
     - the gateways can no longer return to idle (DR-5)
     - dr5_castout_joins_recall
   * - recall answered DONE does not wait for the castout
     - memory is not current, the reader gets stale data (new)
     - m1_recall_done_before_castout
   * - remote PE answers an intervention while its request is in flight
     - a recall reaches a sharer (new, rule for remote PEs)
     - m2_intervention_overtakes_fill
   * - one entry, no intervention reserve
     - the gateways can no longer return to idle (new)
     - m3_tables_full_of_home_requests
   * - granule of a retried request waits with its header
     - deadlock: each gateway holds a granule for a RETRY that waits behind
       an answer to the other, whose full buffer holds that answer off (PF-4)
     - m4_retried_granule_holds_buffer
   * - joined castout does not answer the recall (RTL freeze 4)
     - deadlock in the message and two-home models: the joined castout's
       DONE waits for the recall's response, which waits for the owner, who
       waits for its castout's DONE
     - m5_owner_holds_recall_behind_castout
   * - joined castout leaves the owner of IO_READ_HOME recorded (RTL freeze
       4), with a second request for PE 2
     - deadlock in the two-home model: the next recall goes to a PE that
       holds nothing and waits for a castout
     - m6_joined_io_read_keeps_owner
   * - joined castout frees the line while a recall sent before the join is
       unanswered (RTL freeze 5, RV-4), with a third request for PE 2
     - a stale recall reaches a new owner, which gives up its new copy
     - m7_stale_recall_reaches_new_owner

``make model`` also runs the message model with a third home request for the
remote PE, as a larger size that must find nothing. At that size the proof
that the gateways can always return to idle does not finish within the time
limit, so it is turned off there (``IDLE_CHECK``), and deadlock detection and
the invariants remain. With the rule of section 9.1 it finds no error in
11,760,533 states (226 s with three threads).

17.4 Decisions made while modelling
-----------------------------------

The models needed the following choices, which this specification adopts.

* Stage C chooses its victim from the table as it stood at the start of the
  cycle. An allocation made at M in the same cycle is not seen, which is the
  DR-1 case, and the displaced-line RETRY covers it.
* A request that is retried at stage C before its directory write never
  answers, so a request entry and the eviction entry of its line may exist
  together for two cycles. Only one of them can answer.
* The displaced-line RETRY applies while the bypass register holds the
  displacing write, even if the eviction has already ended. This costs a
  RETRY, never an error.
* A DONE from the recorded owner to a recall makes the entry wait for the
  owner's castout (section 9.3). The testbench's PE models must send that
  castout, and never drop a modified line silently.

One case lay outside the models' reach and is decided by the rule for
granules and RETRY of section 9.2. Two gateways each held a request with data
at the head of the inbound request lane, waiting for room to answer it RETRY,
while its granule held the head of the inbound buffer's circular queue. Each
full inbound buffer then held ``srio_rx_rsp_ready`` low at the other's
outbound response lane, and neither could drain. Under the rule, a request
with data that is answered RETRY releases its granule in the cycle that RETRY
is chosen, and only its header waits for response space.

* The inbound readies come from registers and cannot tell whether the next
  packet carries data, so each class's ready needs free granule slots for
  every packet, as ``cgw_link_rx`` builds them. A full inbound buffer
  therefore stops interventions and answers without data too.
* Inbound slots form a circular queue. A released slot is written again only
  once every older slot has been released, so one granule that waits can stop
  the whole buffer.
* The two gateways are connected link to link, as in a testbench with two
  instances. A packet leaves one gateway's outbound lane only while the
  other's ready for its class is high.
* The model releases only the granule of the request at the head of the
  lane, a narrower rule than the RTL's, which releases the granules of every
  request with data in the lane while the RETRY queue is full (section 9.2).
  Under the model's rule a granule behind a waiting RETRY header still waits
  on that header. A count
  shows that at full size this cannot fill the buffer. While the header waits
  no request is popped and no entry opens, so the granules that can arrive
  are those of at most seven requests behind it and one DATA_ONLY for each
  open entry, at most 7 + 24 = 31 of the 64 slots. The model reaches this
  case only with a lane deeper than the buffer. With lanes of 2 and one slot
  it found no stuck state and no failed invariant, in a run without the
  liveness check (run 10).

18. Implementation decisions
============================

The RTL settles the points below, which the sections above leave open. Each was
chosen for timing or for a simpler proof of order, and none changes what is
seen at the ports beyond the latencies that doc/interface.rst allows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Point
     - Decision
   * - Header pop
     - Headers are popped only in write-slot cycles into a decode register, and
       stage M runs in the next cycle, so a directory write lands on the fifth
       edge after the pop. The lane heads are registered on the read side, and
       a per-lane flag holds last cycle's answer to whether the head's granule
       is readable.
   * - Entry choice
     - A request takes the lowest free index and the eviction spare the
       highest, both chosen a cycle early. The generation advances each time
       an entry is loaded.
   * - Room rule
     - The free-entry counts of doc/interface.rst section 4.2 are registered
       a cycle ahead, and so is the room for an immediate RETRY (a four-deep
       queue that counts every request between decode and stage C).
   * - Victim choice
     - An invalid or parity-failed way first, else a rotating preferred way if
       no open entry holds it, else the lowest way that no open entry holds.
   * - Slot release
     - Inbound granule slots are released by registered requests, one cycle
       after the decision.
   * - Crossing resets
     - Each domain sees its peer's synchronized reset through a two-stage
       synchronizer of its own without a reset (``link_alive``,
       ``core_alive``), which samples it as data, so the view moves only on
       its own clock's edge and the domain's own reset never moves it. The
       crossing pointers are reset by ``cgw_reset_join``, which samples the
       OR of two resets through two more stages without a reset. On the core
       side it joins the core reset with ``link_alive`` and holds its output
       low for three more core cycles, so that ``clk_link`` samples it on two
       edges or more. On the link side it joins the link reset with the core
       side's output. It asserts and releases on clock edges only. In test
       mode it follows the domain's own reset port. A third
       ``cgw_reset_join`` of the link reset alone resets ``cgw_link_rx`` and
       the inbound buffer's write side two ``clk_link`` edges after the
       reset asserts, while the readies take the reset at once.
   * - Requests without RETRY room
     - The decoder counts, from the request lane's commit pointer, the
       headers that its look pointer has passed and those whose granules are
       released. Without room it advances only the look pointer, one header
       per write slot, and releases each granule through stage M's release
       port. With room again it rewinds the look pointer and pops as usual. A
       popped header whose granule was released goes to the RETRY queue
       without a match, or is dropped if malformed.
   * - Lane heads
     - The head register of each header lane is clocked through a clock gate
       that opens only for a load that will be valid. It never samples a slot
       that the write side may be writing, and holds the last valid header
       while ``read_valid`` is low.
   * - Inbound readiness
     - A new packet needs three free entries in its lane and, with data, four
       free granule slots, because the readies are registered two beats ahead.
   * - Malformed packets
     - A packet with data whose ``eop`` is not on its fourth beat, a one-beat
       packet with more beats, or a new ``sop`` inside a packet is dropped and
       counted as a protocol error.
   * - Transmit order
     - Responses queued while an intervention is blocked are limited to four,
       so that no more than four leave ahead of it once both readies are high.
   * - Configuration writes
     - Each write names the fields that it changes, so an APB reset followed
       by a CTRL write changes only ``home_pe`` in the core. After a core reset
       the APB side sends every field again.
   * - Configuration clocks
     - The gated clocks of the configuration registers also open while their
       reset is asserted, so the reset values load on clock edges.

