.. ============================================================================
.. 11_abc_buffers.rst : synthesis buffers and the table's wiring
.. ============================================================================

=====================================================
Run 11: synthesis buffers and the table's wiring
=====================================================

1. Purpose
==========

Run 10f left 41,413 overflow at ``make judge`` on the cross floorplan, with
77% of the guides in the fullest tiles on the transaction table's own nets.
Run 11 looked for the cause inside those nets before any further change of
the RTL. It measured where the table's wire goes, tried four placement
arrangements of the table, measured what each part of the table costs in
cells, and found that the fanout buffers of synthesis account for more of
the wiring than any part of the table's logic.

Every probe started from the synthesized netlist of rc7 (run 10g), on the
cross floorplan at placement density 0.62, at four threads, and was judged
with ``make judge`` (global route of ``3_place`` at the flow's layer
adjustments, ten congestion iterations). Section 5 gives rc8, the kept
result, built from the committed files at the flow's eight threads.

2. Where the table's wire goes
==============================

On rc7's placement the table's 20,397 nets have 1.35 m of half-perimeter
wire, 0.71 m of it in nets of 200 to 600 um. The registers of one entry lie
over the whole table (entry 0 at x 805 to 997 um and y 446 to 1,529 um for
its tenth to ninetieth percentile), so every net that serves one entry
crosses the table. The longest of these are each entry's payload clock
(44 registers over 820 to 1,055 um), its join load enable (20 registers over
700 to 990 um) and the fanout trees that synthesis built for them. Of the
table's 19,927 cells, 1,808 are buffers that ABC inserted (``buf_1`` and
``clkbuf_1``), 2,928 in the whole design.

3. Probes
=========

The following table gives each probe's figures. Guides are metres on met1 to
met4, and the worst tile is the fullest 100 um tile of each layer as a share
of its full track count (``scripts/route_demand.py``).

==========================================================  ========  =======  =========================
Probe                                                       Overflow  Guides   Worst tile met1/2/3/4 (%)
==========================================================  ========  =======  =========================
rc7 as built (run 10g)                                      41,413    5.312    102 / 173 / 131 / 104
fa: table fenced in the column centre, 557 x 575 um         66,506    5.319    110 / 196 / 143 / 122
fb: table fenced in a cross of the column and the channel   86,676    5.550    135 / 218 / 139 / 138
fc: table fenced in the whole column, 557 x 1,143 um        66,242    5.924    100 / 174 / 134 / 112
fd: 40% partial blockage over the whole column              72,154    6.170    108 / 147 / 146 / 108
sa: table registers held in an entry array, entries along x 84,385    5.567    121 / 175 / 131 / 115
sb: the same array in rc7's table area, entries along y     147,631   6.589    117 / 215 / 150 / 117
r1: table read ports as multiplexers on the entry number    43,439    5.569    95 / 161 / 121 / 106
rb: synthesis buffers removed at the floorplan              10,973    4.571    84 / 129 / 113 / 98
rb with placement density 0.70                              12,528    4.406    88 / 140 / 115 / 104
rb with placement density 0.55                              14,382    4.897    82 / 119 / 110 / 98
==========================================================  ========  =======  =========================

The fences (``flow/table_region.tcl``) hold the table's cells in a region
during global placement only, and the partial blockage
(``flow/partial_blockage.tcl``) lowers the placer's density over the
column; both are removed before repair and legalization. A compact table
packs its own nets into fewer tracks, and a fence of the whole column pushes
the other units into the channel and lengthens their nets, so each was
worse than the free placement. The entry arrays (``flow/table_array.tcl``)
hold each entry's 132 registers in a stripe of their own, in one field
order, while the placer runs. The logic between the registers then has to
reach both an entry's stripe and a field's row, and the wire grew. Probe r1
(RTL copy, not kept) turned each reader's one-hot pick into an entry number
inside the table and selected by multiplexer: the table grew from 19,927 to
24,625 cells and the overflow rose. These probes stay in the flow behind
their variables, off unless set.

Synthesis of the table alone (Yosys and ABC at tt_025C_1v80, no scan) gave
the cost of its parts by removing each from a copy of the RTL:

=========================================  ======  ===========
Table variant                              Cells   Area (um2)
=========================================  ======  ===========
as frozen                                  18,487  171,816
four read ports removed                    14,385  125,005
to-send vectors removed                    15,435  145,165
line compare removed                       17,971  165,310
spare load of the victim line removed      17,966  176,011
to-send kept as a sent vector              18,033  168,019
=========================================  ======  ===========

The read ports take 22% of the table's cells and the to-send vectors 16%.
Holding sent bits in place of to-send bits saves 2%, so no RTL change was
made from this table.

4. Cause and fix
================

ABC buffers every high fanout during synthesis, before any position is known,
and the flow keeps those buffers through placement. Their trees join
registers of different entries in an order that has nothing to do with
where the registers land, so each tree crosses the table several times. The
flow's ``REMOVE_ABC_BUFFERS`` takes them out at the floorplan, and
placement repair buffers the nets again from their positions. On the same
netlist this took the table's half-perimeter wire from 1.35 m to 0.90 m and
its share of the guides from 44% to 36%, the overflow from 41,413 to
10,973, and the fullest met2 tile from 173% to 129%. Setup at placement improved from
-4.207 to -3.913 ns.

The flow lists the variable as deprecated. ``flow/scan_replace.tcl`` stops
the floorplan if any synthesis buffer is left, and was seen to stop (2,928
buffers) on rc7's netlist with the variable off.

Placement density was checked on each side of the kept 0.62 and both sides
were worse (table above).

5. rc8
======

rc8 is the kept flow from the committed files at eight threads, on RTL
freeze 3 (the protocol-status fix of commit bb5ecf7, one gate in
``cgw_core_regs``). Its figures are given in the following table.

=============================  ===========================
Item                           rc8
=============================  ===========================
Cells after synthesis          37,590
Overflow at make judge         8,462
Guides at make judge           4.587 m
Worst tile met1/2/3/4          87 / 122 / 115 / 98%
Utilization                    49.6% of the core less macros
Setup at placement (ss)        -3.902 ns
=============================  ===========================
