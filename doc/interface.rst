.. ============================================================================
.. interface.rst : ports, packets and registers of cgw
.. ============================================================================

==========================================
SEAFARER-CGW interface specification
==========================================

1. Design
=========

The block ``cgw`` is the home-side RapidIO globally-shared-memory (GSM)
coherence gateway behind the chip's 4x SRIO port. It receives logical-layer
packets from the SRIO endpoint on ``clk_link``, serves home requests against a
sparse 4-way directory of local memory, serves interventions against the local
caches through a 64-bit ACE-Lite master on ``clk_core``, and answers over the
same endpoint. Configuration and status registers sit behind APB on ``pclk``.

This document gives everything that can be seen at the ports and registers.
A testbench can be written from it alone. Internal structure is in the
SEAFARER-CGW design specification.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clocks and resets are listed in the following table. The three clocks are
mutually asynchronous in functional mode.

==============  =====  =========================================================
Port            Dir    Description
==============  =====  =========================================================
clk_core        in     core clock, 83.3 MHz (12.0 ns)
clk_link        in     link clock, 62.5 MHz (16.0 ns)
pclk            in     APB clock, 25 MHz (40.0 ns)
rst_core_n      in     core domain reset, active low, asynchronous assertion
rst_link_n      in     link domain reset, active low, asynchronous assertion
rst_apb_n       in     APB domain reset, active low, asynchronous assertion
test_mode       in     0 in functional mode; 1 in scan test
scan_en         in     0 in functional mode; 1 in scan shift
scan_in[7:0]    in     scan chain inputs, unused in functional mode
scan_out[7:0]   out    scan chain outputs, 0 whenever scan_en is 0
==============  =====  =========================================================

2.2 SRIO inbound (clk_link, west edge)
--------------------------------------

Packets arrive from the endpoint as beats of 64 bits. The header travels on
its own sideband with the first beat. A beat transfers on a rising edge of
``clk_link`` when ``srio_rx_valid`` is high and the ready of the packet's
class is high.

==================  =====  =====================================================
Port                Dir    Description
==================  =====  =====================================================
srio_rx_valid       in     beat valid
srio_rx_ready       out    the block accepts a beat of the request class
srio_rx_rsp_ready   out    the block accepts a beat of the response class
srio_rx_sop         in     first beat of a packet; the header is valid
srio_rx_eop         in     last beat of a packet
srio_rx_header      in     64-bit packet header, read only on the first beat
srio_rx_data        in     64-bit data beat
==================  =====  =====================================================

2.3 SRIO outbound (clk_link, west edge)
---------------------------------------

The outbound port has the same form. ``srio_tx_ready`` is the endpoint's
ready for the request class and ``srio_tx_rsp_ready`` its ready for the
response class.

==================  =====  =====================================================
Port                Dir    Description
==================  =====  =====================================================
srio_tx_valid       out    beat valid
srio_tx_ready       in     the endpoint accepts a beat of the request class
srio_tx_rsp_ready   in     the endpoint accepts a beat of the response class
srio_tx_sop         out    first beat of a packet; the header is valid
srio_tx_eop         out    last beat of a packet
srio_tx_header      out    64-bit packet header, valid on the first beat
srio_tx_data        out    64-bit data beat
==================  =====  =====================================================

2.4 ACE-Lite master (clk_core, east edge)
-----------------------------------------

The ACE-Lite master reaches local memory and the local caches. Data is 64 bits
and addresses 32 bits. Fields that never change are not ports; their values
are given in section 5.3.

===============  =====  ========================================================
Port             Dir    Description
===============  =====  ========================================================
ace_arvalid      out    read address valid
ace_arready      in     read address ready
ace_araddr       out    [31:0] byte address, granule aligned
ace_arid         out    [5:0] read ID
ace_arlen        out    [7:0] burst length minus one (3 or 0)
ace_arsnoop      out    [3:0] ReadOnce (0000) or MakeInvalid (1101)
ace_rvalid       in     read data valid
ace_rready       out    read data ready
ace_rdata        in     [63:0] read data
ace_rid          in     [5:0] read ID
ace_rresp        in     [1:0] read response (OKAY 00)
ace_rlast        in     last read beat
ace_awvalid      out    write address valid
ace_awready      in     write address ready
ace_awaddr       out    [31:0] byte address, granule aligned
ace_awid         out    [5:0] write ID
ace_wvalid       out    write data valid
ace_wready       in     write data ready
ace_wdata        out    [63:0] write data
ace_wlast        out    last write beat
ace_bvalid       in     write response valid
ace_bready       out    write response ready
ace_bid          in     [5:0] write response ID
ace_bresp        in     [1:0] write response (OKAY 00)
===============  =====  ========================================================

2.5 APB slave (pclk, south edge)
--------------------------------

The APB slave follows the AMBA APB protocol (APB3 signals).

===============  =====  ========================================================
Port             Dir    Description
===============  =====  ========================================================
apb_psel         in     select
apb_penable      in     enable (access phase)
apb_pwrite       in     write
apb_paddr        in     [11:0] byte address, word aligned
apb_pwdata       in     [31:0] write data
apb_prdata       out    [31:0] read data
apb_pready       out    transfer done
apb_pslverr      out    error: the address is not mapped
apb_irq          out    interrupt, level, high while an enabled status bit is set
===============  =====  ========================================================

3. Packets
==========

3.1 Header
----------

Every request, intervention and response header fits one 64-bit word. The
layout is given in the following table. Reserved fields are sent as 0 and
ignored on receipt.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
[63:60]    ftype      packet class (table 3.2)
[59:56]    ttype      transaction type, or response status
[55:52]    src_pe     processing element that sends the packet
[51:48]    dst_pe     processing element that receives the packet
[47:44]    sec_pe     interventions: the requester that caused them; else 0
[43:36]    tid        transaction ID; a response echoes the ID it answers
[35:29]    reserved
[28:0]     address    granule (32-byte line) address; also sent in responses
=========  =========  ==========================================================

The block's own processing element number is ``CTRL.home_pe``. Headers that
the block sends carry it in ``src_pe``. The block does not check ``dst_pe`` of
inbound packets; the endpoint routes them.

3.2 Transaction types
---------------------

The codes follow the GSM transaction names. A packet with data has four beats
(one 32-byte granule, beat k holding bytes 8k to 8k+7 of the line); every
other packet has one beat.

=====  =====  ===================  =========  =====================================
ftype  ttype  Name                 Data       Class
=====  =====  ===================  =========  =====================================
2      0      READ_HOME            no         request (home request)
2      1      READ_TO_OWN_HOME     no         request (home request)
2      2      IO_READ_HOME         no         request (home request)
2      3      DKILL_HOME           no         request (home request)
2      9      FLUSH                no         request (home request)
5      0      CASTOUT              granule    request (home request)
5      1      FLUSH                granule    request (home request)
1      0      READ_OWNER           no         request (intervention)
1      1      READ_TO_OWN_OWNER    no         request (intervention)
1      2      IO_READ_OWNER        no         request (intervention)
2      11     DKILL_SHARER         no         request (intervention)
13     0      DONE                 no         response
13     2      DATA_ONLY            granule    response
13     3      RETRY                no         response
=====  =====  ===================  =========  =====================================

Any other ftype or ttype is a protocol error. Such a packet is dropped
through its ``eop``, whatever its length, ``STATUS.protocol`` is set and
nothing is sent.

3.3 Beats, classes and readiness
--------------------------------

The rules below hold in both directions, with the block and the endpoint
swapping roles.

* A packet's class is the response class for ftype 13, else the request class.
* A beat transfers on a rising edge of ``clk_link`` when valid is high and the
  ready of the packet's class is high. The other class's ready has no effect.
  A beat that waits for its ready keeps its header and data.
* Before its first beat has transferred, a packet may be withdrawn (valid
  falls) or replaced by a packet of the other class. Once its first beat has
  transferred, its remaining beats follow in order up to ``eop`` and valid
  stays high until the last beat transfers, waiting only on its own class's
  ready.
* The sender of a packet with data presents its four beats without gaps
  whenever the ready of its class stays high.
* The endpoint delivers the packets of one class from one PE in the order
  sent. Packets of different classes may arrive in either order.

Because each class has its own ready, a response is never held behind a
request that the other side cannot take. The block chooses between the
classes freely, except that while an intervention waits, at most four
responses are sent before it, provided that ``srio_tx_ready`` is high when its
turn comes.

The block's ready outputs come from registers. ``srio_rx_ready`` is low while
the inbound request lane or the inbound data buffer cannot take a whole
packet; ``srio_rx_rsp_ready`` likewise for the inbound response lane and the
data buffer. Both are low while the link domain is in reset or flushing
(section 6).

4. Coherence behaviour
======================

4.1 Local memory and the directory
----------------------------------

The block is the home of a 128 MB window of local memory, the granules whose
address bits [28:22] equal ``WINDOW.base``. The directory records, for each
line of the window that a remote processing element may hold, a state and a
16-bit sharer mask indexed by processing element number:

* I: no remote copy.
* S: the PEs in the mask hold read-only copies.
* M: the single PE in the mask owns the line and may hold it modified.

A line with no directory entry is in state I. The directory holds 2,048
entries, 512 sets of four ways, indexed by address bits [8:0]. When a
request needs an entry in a full set, another line of that set is evicted
(section 4.5); which line is evicted is not specified.

All data movement uses local memory through the ACE-Lite port: data that an
owner returns is written to memory, and data that a requester receives is read
from memory after that write has completed (B received).

4.2 Home requests
-----------------

A home request is accepted only if its address lies in the window, no open
transaction uses its line (section 4.4) and the table has room. Otherwise it
is answered with RETRY and changes nothing.

A CASTOUT or FLUSH with data may also be answered RETRY, with no other effect,
while the outbound response class is backed up and the block holds RETRY
answers that it cannot yet send. The block then takes the granule of every
such request at once and keeps only its header, so that its inbound data
buffer never waits for the outbound response class. This RETRY takes
precedence over the join of section 4.4.

The table holds 24 entries. Room is judged on the entries free when the
request is matched, as the following table gives. A home request leaves one
entry for interventions, so that two homes whose tables fill with home
requests can still answer each other's interventions. A request that may
install a directory entry keeps one more for the eviction that it may cause.

=============================================  ==============================
Request                                        Free entries needed
=============================================  ==============================
READ_OWNER, READ_TO_OWN_OWNER, IO_READ_OWNER,  1
DKILL_SHARER
IO_READ_HOME, CASTOUT, FLUSH                   2
READ_HOME, READ_TO_OWN_HOME, DKILL_HOME        3
=============================================  ==============================

An accepted home request from
requester R is served as below; P is the recorded owner, and "sharers" are
the PEs in the mask other than R.

=====================  ======  ============================================  ==========================
Request                State   Actions                                       Final state, response
=====================  ======  ============================================  ==========================
READ_HOME              I, S    read memory                                   S, mask + R; DATA_ONLY
READ_HOME              M (P)   READ_OWNER to P, write P's data, read memory  S, {P, R}; DATA_ONLY
READ_TO_OWN_HOME       I       read memory                                   M (R); DATA_ONLY
READ_TO_OWN_HOME       S       DKILL_SHARER to each sharer, read memory      M (R); DATA_ONLY
READ_TO_OWN_HOME       M (P)   READ_TO_OWN_OWNER to P, write, read memory    M (R); DATA_ONLY
IO_READ_HOME           I, S    read memory                                   unchanged; DATA_ONLY
IO_READ_HOME           M (P)   IO_READ_OWNER to P, write, read memory        unchanged; DATA_ONLY
DKILL_HOME             I, S    DKILL_SHARER to each sharer                   M (R); DONE
DKILL_HOME             M (P)   READ_TO_OWN_OWNER to P, write P's data        M (R); DONE
CASTOUT, FLUSH (data)  M (R)   write the granule to memory                   I; DONE
FLUSH (no data)        S       DKILL_SHARER to each sharer                   I; DONE
FLUSH (no data)        M (P)   READ_TO_OWN_OWNER to P, write P's data        I; DONE
FLUSH (no data)        I       none                                          I; DONE
=====================  ======  ============================================  ==========================

A CASTOUT or FLUSH with data that joins a recall of the M (P) rows changes
the final state as section 4.4 gives.

The cases that the table leaves out are protocol errors. Each sets
``STATUS.protocol`` and is then served as follows: a request of the M (P)
rows from P itself is served as the I rows, as is READ_HOME or IO_READ_HOME
from R when R is the owner; a CASTOUT or FLUSH with data from a PE that is
not the owner drops its granule and is answered DONE with no other change.
IO_READ_HOME from the owner leaves M (R).

Interventions carry ``tid`` = {generation[2:0], entry[4:0]} of the table entry
that sends them, ``sec_pe`` = R (``CTRL.home_pe`` for an eviction, which has
no requester) and the line's address. A sharer answers
DKILL_SHARER with DONE; an owner answers READ_OWNER, READ_TO_OWN_OWNER and
IO_READ_OWNER with DATA_ONLY. A PE that no longer holds the line answers any
intervention with DONE, and a PE that holds the line in S answers READ_OWNER
with DONE. An owner gives up a modified line only by CASTOUT or
FLUSH with data, never silently, so a recall answered by DONE in place of data
means that the owner's castout is on its way. The owner's DONE travels in the
response class and can overtake that castout, so the entry waits until the
castout has joined it (section 4.4) and takes the data from it.

The block assumes that a remote PE holds back an intervention for a line while
its own request for that line is in flight, and answers it once the response
has arrived. Otherwise an intervention could overtake the DATA_ONLY that it
refers to.

The response to R is sent only after every intervention of the transaction
has been answered and memory has been written and, for DATA_ONLY, read.

4.3 Interventions to the local caches
-------------------------------------

A remote home sends interventions only for lines outside the window, which
the local caches may hold, and a PE has at most one request open for a line.
Interventions are accepted under the same rule as home requests (a busy line
or a full table answers RETRY) and served through ACE-Lite as follows. The
response goes to the intervention's ``src_pe`` with its ``tid``, after the
last ACE-Lite transaction has completed.

==================  =================================================  ==========
Intervention        ACE-Lite transactions, in order                    Response
==================  =================================================  ==========
READ_OWNER          ReadOnce                                           DATA_ONLY
READ_TO_OWN_OWNER   ReadOnce, then MakeInvalid after the data returns  DATA_ONLY
IO_READ_OWNER       ReadOnce                                           DATA_ONLY
DKILL_SHARER        MakeInvalid                                        DONE
==================  =================================================  ==========

4.4 Order on one line
---------------------

A line is busy from the acceptance of a request or intervention for it until
its response has been queued for sending, and while an eviction of it is open.
A new request or intervention for a busy line is answered RETRY, with one
exception: a CASTOUT or FLUSH with data from the recorded owner of a line
whose eviction or READ_TO_OWN_OWNER, READ_OWNER or IO_READ_OWNER recall is
open joins that transaction. The join counts as the owner's answer to the
recall, so the entry no longer waits for the owner, and an intervention to the
owner that the block has not yet queued for the port is not sent. The
castout's granule supplies the recall's data and is written to memory at once,
after any granule that the owner returned to the recall before the join, so
memory ends with the castout's data. Its DONE is sent after the recall's
response (for an eviction, once the eviction's writes are done). Responses for
one line therefore leave in the order in which the block accepted their
requests.

If the block queued the recall for the port before the join, the line stays
busy after both responses until the owner answers that recall. The answer is
consumed without counting as stale, and the granule of a DATA_ONLY answer is
discarded, because it is older than the castout's. An answer of RETRY makes
the block send the recall again, as does a link reset (section 6.1), and the
line stays busy until the owner answers DONE or DATA_ONLY. Otherwise the
recall could reach the owner after it had taken the line again, and the
owner would give up its new copy with no record at the home.

The line's final state after a joined castout is given in the following
table. P is the owner that cast the line out and R the requester.

=============================  ===========
Transaction joined             Final state
=============================  ===========
READ_HOME of M (P)             S, {P, R}
READ_TO_OWN_HOME of M (P)      M (R)
DKILL_HOME of M (P)            M (R)
IO_READ_HOME of M (P)          I
FLUSH (no data) of M (P)       I
Eviction of M (P)              I
=============================  ===========

Responses for different lines may leave in any order. Two requests for one
line that arrive back to back are accepted or retried in arrival order: the
second sees the first's allocation. RETRY keeps no order between the
requesters of a busy line, so one requester can be retried for as long as
others keep the line busy.

4.5 Eviction
------------

When a request needs a directory entry in a set whose four ways all hold
lines in state S or M, the block replaces a way whose line has no open
transaction and opens an eviction for the displaced (victim) line. The
eviction sends DKILL_SHARER to each sharer, or READ_TO_OWN_OWNER to the owner
and writes the returned granule to memory. No response goes to the requester
for the eviction itself. The victim line is busy until every intervention of
the eviction has been answered and its data written.

A request that would evict is answered RETRY when fewer than three table
entries are free (section 4.2), when every way of the full set has an open transaction, or when its
line is the victim of an eviction chosen in the previous two core cycles.

4.6 Inbound responses
---------------------

An inbound DONE or DATA_ONLY is matched by its ``tid`` against the open
entries. A response that matches no open entry and generation, or that comes
from a PE from which the entry expects no answer, is dropped: its granule is
discarded, ``COUNT_STALE`` increments and ``STATUS.stale`` is set. An inbound
RETRY answering one of the block's interventions makes the block send the same
intervention again. An inbound RETRY that matches no open entry and
generation is dropped in the same way (``COUNT_STALE``, ``STATUS.stale``).
Inbound responses are always consumed; they never wait for
outbound space.

4.7 Parity
----------

Each directory entry carries even parity. An entry read with a parity error
is taken as invalid (state I); ``COUNT_PARITY`` increments and
``STATUS.parity`` is set. ``CTRL.inject_parity`` makes the next directory
write store inverted parity, and then clears itself, so that the next read of
that entry shows the error.

5. ACE-Lite use
===============

5.1 Transactions
----------------

The address of granule g is ``{g[26:0], 5'b0}``. Granule reads are ReadOnce
bursts of four beats (``ace_arlen`` = 3). Invalidation is MakeInvalid
(``ace_arlen`` = 0, one R beat). Writes are WriteUnique bursts of four beats
of a whole granule.

5.2 IDs and order
-----------------

Every ReadOnce uses ``ace_arid`` = 32, so read data returns in request order.
MakeInvalid uses ``ace_arid`` = the table entry (0 to 23). Writes use
``ace_awid`` = the table entry. The block accepts R and B beats whenever they
come (``ace_rready`` and ``ace_bready`` are high outside reset), and allows
the interconnect to return different IDs in any order.

5.3 Fixed fields
----------------

The following table gives the values of the ACE-Lite fields that are not
ports.

=============================  ==============================================
Field                          Value
=============================  ==============================================
ARSIZE, AWSIZE                 3 (8 bytes)
ARBURST, AWBURST               INCR
AWLEN                          3
AWSNOOP                        WriteUnique (000)
ARDOMAIN, AWDOMAIN             inner shareable (01)
ARCACHE, AWCACHE               0011
ARPROT, AWPROT                 000
ARBAR, AWBAR                   00
WSTRB                          all ones
=============================  ==============================================

A non-OKAY ``ace_rresp`` or ``ace_bresp`` sets ``STATUS.protocol``; the
transaction otherwise completes as if it were OKAY.

6. Resets
=========

6.1 Reset rules
---------------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its own clock. Each reset must be held low
for at least 320 ns (eight ``pclk`` periods) with every clock running. A port
accepts no transfer while the logic behind it is in reset, and its outputs
then hold their idle values: ``srio_rx_ready``, ``srio_rx_rsp_ready``,
``srio_tx_valid``, ``ace_arvalid``, ``ace_awvalid``, ``ace_wvalid`` and
``apb_pready`` are low.

The effect of each reset alone is given in the following table. Resets
together act as each alone; with all three asserted together the block returns
to its power-up state.

===========  ======================================================================
Reset        Effect
===========  ======================================================================
rst_link_n   Link receive and transmit return to idle. The reset cuts a packet
             under way on ``srio_tx`` (``srio_tx_valid`` is low during the
             reset), and the endpoint discards it. Every response that the block
             owes, whether queued or cut in this way, is sent whole once the link
             side is ready. A packet in progress on ``srio_rx`` is kept, and the
             beats that the endpoint delivers after the release complete it.
             Every inbound packet, whole or cut in this way, is served once.
             Open table entries stay open. An
             intervention cut by the reset or still queued is sent whole once the
             link side is ready, and one whose last beat transferred before the
             reset is not sent again. ``STATUS.link_reset`` is set.
rst_core_n   The table, the directory pipeline and the ACE-Lite master return to
             idle. The same reset is applied to the coherent interconnect, so
             ACE-Lite transactions open at the reset are abandoned by both sides
             and no R or B beat of them follows. Headers and granules in flight
             between the domains are discarded. A packet that the link side has
             already taken from its lane is still sent whole. The directory is
             cleared to I by a 512-cycle walk. It then records no remote copy,
             so the system must invalidate the remote copies of the window's
             lines with the core reset. Data modified there is lost. After the
             reset, no request or intervention is accepted until
             ``RESP_TIMEOUT`` core cycles have passed (and the walk has ended).
             Requests that arrive in that time wait in the inbound request
             lane, and inbound responses are dropped as stale. The
             configuration is copied again from the APB registers. Counters and
             STATUS are cleared.
rst_apb_n    Only the APB registers and the APB side of their handshakes. The core
             keeps its configuration copy and its counters; after the reset the APB
             registers read their reset values until written.
===========  ======================================================================

6.2 Access around a reset
-------------------------

A reset reaches the other domains through synchronizers. ``srio_rx_ready`` and
``srio_rx_rsp_ready`` fall at once when ``rst_link_n`` falls, and within four
link cycles when ``rst_core_n`` falls, except that the ready of a packet in
progress stays high until its last beat can have transferred. That packet is
dropped. After ``rst_core_n`` falls, a packet accepted before they fall, and
every header and granule between the domains, is discarded without an answer,
so a request accepted in those cycles must be sent again by its requester
after its own timeout. ``rst_link_n`` discards no inbound packet. The endpoint
must deliver the remaining beats of a packet that the reset cut, and they
complete it, unless a core reset came before its ``eop`` (then it is discarded
as above).

After ``rst_link_n`` rises, the ready of the class of a packet cut by the
reset rises within four link cycles, and stays high until its last beat can
have transferred. If ``rst_core_n`` also fell before the release, the packet
is discarded, and its remaining beats may wait until the readies rise for new
packets. Both readies rise for new packets within 16 link cycles provided the
core is out of reset. A beat offered in the first cycle in which its ready is
high is accepted. After ``rst_core_n`` rises, ``ace_rready`` and
``ace_bready`` are high from the fourth core cycle (the reset synchronizer
takes two), before any request can have been issued. After ``rst_apb_n``
rises, an APB access may start in the first cycle; it completes when
``apb_pready`` rises.

7. Registers
============

7.1 Register map
----------------

The registers are 32 bits wide and listed in the following table. An access
to an address that is not listed completes with ``apb_pslverr`` high and reads
0. Writes to read-only registers are ignored without error. Every access
completes within 32 ``pclk`` cycles while the core clock runs.

========  ===============  ======  ==========  =====================================
Address   Name             Access  Reset       Fields
========  ===============  ======  ==========  =====================================
0x000     ID               RO      0x43475701  block identifier
0x004     CTRL             RW      0x00000000  [3:0] home_pe, [8] inject_parity (self-clearing, reads 0)
0x008     WINDOW           RW      0x00000000  [6:0] base, address bits [28:22]
0x00C     RESP_TIMEOUT     RW      0x00000400  [15:0] core cycles
0x010     STATUS           W1C     0x00000000  [0] link_reset, [1] parity, [2] protocol, [3] stale
0x014     IRQ_ENABLE       RW      0x00000000  [3:0] enables for STATUS[3:0]
0x018     COUNT_REQUESTS   RO      0           requests and interventions not answered RETRY,
                                               joined castouts included
0x01C     COUNT_RETRY      RO      0           RETRY responses sent
0x020     COUNT_STALE      RO      0           inbound responses dropped
0x024     COUNT_PARITY     RO      0           directory parity errors
0x028     OCCUPANCY        RO      0           [5:0] open table entries
========  ===============  ======  ==========  =====================================

Counters are 32 bits and wrap. ``apb_irq`` is high while ``STATUS &
IRQ_ENABLE`` is not zero, and follows a change of either within eight ``pclk``
cycles. ``WINDOW`` may be changed only while no remote PE holds a line of the
window, because the directory tag leaves out the window bits.

7.2 Configuration timing
------------------------

A write to CTRL, WINDOW, RESP_TIMEOUT or STATUS completes (``apb_pready``)
only after the core domain holds the new value, so a request that arrives
after the write completes sees it. While the core domain is in reset, such a
write completes without waiting for the core, as fast as a read of ID, and
the core takes the value when it leaves reset; reads of STATUS,
counters and OCCUPANCY then return 0.

8. Throughput and latency
=========================

The following table gives the sustained rates, measured at the ports with
every ready held high and ACE-Lite answering without wait states.

==================================  ===========================================  ======
Figure                              Definition                                   Limit
==================================  ===========================================  ======
core_cycles_per_request             core cycles between requests accepted, over  2.0
                                    a run of requests that need no intervention
                                    and no data (DKILL_HOME to lines in
                                    state I)
link_cycles_per_granule_in          link cycles per inbound granule, over a run  4.0
                                    of CASTOUT packets
link_cycles_per_granule_out         link cycles per outbound granule, over a     4.0
                                    run of READ_HOME to lines in state I,
                                    offered so that none is answered RETRY
==================================  ===========================================  ======

A request is accepted when its header is popped from the inbound request lane.
Its address is compared with every open entry and it is allocated or answered
RETRY in that cycle, so that the next request sees the allocation. A home
request's directory entry is written within five core cycles of acceptance,
with no other request in the pipeline.
