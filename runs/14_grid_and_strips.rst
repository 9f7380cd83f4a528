.. ============================================================================
.. 14_grid_and_strips.rst : run 14, the global route's overflow taken apart
.. ============================================================================

=========================================================
Run 14: power grid, side strips and buffer faces
=========================================================

Commits: RTL freeze 4 (``cf9a5a1``) throughout, the synthesis of rc11 (run
13) copied into each variant, so that every row below differs from rc13 only
in the flow after synthesis. Flow changes landed at ``430c507`` (grid at
108.56 um, side strips, buffer faces, ``make drt``) and in the commit that
the commits after it: grid at 162.84 um, the east band at half density and
target density 0.58 (``45cb8c0``, the flow that rc19 ran), then the grid at
325.68 um (``e7045e2``, the flow that rc20 ran, the kept flow). Each variant ran ``make
floorplan place cts grt VARIANT=...`` at the flow's eight threads, except
rc14o (four threads), with the settings that differ from the kept flow given
on the command line (``CGW_M4_PITCH``, ``CGW_PARTIAL_BLOCKAGE``,
``PLACE_DENSITY``). GRT-only variants (rc17i, rc17c, rc19c) are copies of a
variant's results with ``make grt`` run again. Probes a05, a10 and the
grid-free route ran a global route with congestion allowed, at four threads
on rc13's ``4_cts.odb``, from scripts outside the repository; they are
sensitivity figures only and are not repeated by the flow.

1. Where rc13's overflow lay
============================

rc13's congestion report (the flow's global route of the kept tree of run
13, 7,880 overflow) was read gcell by gcell:

- 5,460 of the overflow lies in gcells of zero capacity over the macros, on
  235 nets; 1,887 in gcells with tracks.
- The nets over the macros are of three kinds. Nets from the east channel
  to cells in the strips between the buffer column and the directory rows
  (``u_ace_master/net2135``: a pin at y 1,083 um in the channel and one at
  y 1,557 um in the strip, out_high between them). Nets to the buffer
  macros' port-0 control pins (chip select, write enable, address bits 1
  to 7), which the floorplan turned to the die edge, where 4.9 um separate
  the macro from the core edge: ``u_out_buf/net2329`` (addr0[3] of both
  outbound macros, at x 1,542.8 um) crossed 138 gcells of macro. And nets of
  the centre column's east edge that took the diagonal over a macro corner
  instead of the congested column.
- The router's resource table gives the grid's cost. With the power grid
  removed from rc13's tree (a probe: ``pdngen -ripup`` and no new grid),
  the gcell capacity rose from 224,531 / 256,657 / 213,554 / 132,228 tracks
  on met1 / met2 / met3 / met4 to 234,173 / 291,199 / 228,723 / 158,530
  (met2 +13.5%, met4 +20%), and the route's overflow fell to 1,767. The
  met4 straps stood every 27.14 um, each with a via stack from the met1
  rails at every row, and each stack blocks met2 and met3 tracks beside it.
- Sensitivity on the same tree: layer adjustments 0.05 lower on every layer
  gave 1,326 overflow, 0.10 lower 441. Neither is used: they show how far
  the route stood from zero, not a setting.

2. Variants
===========

==========  ================================================  ========  =================  ========  =========
Variant     Flow after synthesis                              Overflow  met1/2/3/4         Wire (m)  Setup
                                                                                                     (ns, CTS)
==========  ================================================  ========  =================  ========  =========
rc13        run 13's kept flow (grid 27.14 um)                7,880     1,244/4,112/       4.97      -0.410
                                                                        903/1,621
rc14o       grid 108.56 um                                    2,801     593/1,502/         -         -
                                                                        320/386
rc14        grid 108.56, side strips routing only             1,449     224/545/361/319    -         -0.825
rc15        rc14, buffers' port-0 control to the centre       817       74/228/260/255     -         -
rc16        rc15, grid 162.84 um                              467       21/73/222/151      -         -0.600
rc17        rc16, east band at half density in global         242       2/6/96/138         -         -0.179
            placement
rc17i       rc17's tree, 50 congestion iterations             244       3/7/96/138         -         -0.179
rc17c       rc17's tree, clock nets on met2-met4              106       0/10/90/6          -         -0.179
rc18        rc16, band x 800-1,053 um at half density         3,170     559/2,135/         -         -0.484
                                                                        248/228
rc19        rc17, target density 0.58                         181       8/15/87/71         -         -0.477
rc19c       rc19's tree, clock nets on met2-met4              84        9/9/65/1           -         -0.477
rc20        rc19, grid 325.68 um (kept flow)                  122       2/10/50/60         -         -0.477
rc20c       rc20's tree, clock nets on met2-met4              68        3/7/53/5           -         -0.477
==========  ================================================  ========  =================  ========  =========

Setup is the worst slack at ss_100C_1v60 after the tree, from the flow's
own report (placement estimates). rc14o's and rc15's setup were not read. The
wire column is empty since a failed global route prints no wire length.
rc19's guides were not written (the route failed), so the 5.0 m planning
budget was not measured on it.

3. Fixes and their causes
=========================

- Grid (``flow/pdn.tcl``): met4 straps every 325.68 um in place of 27.14.
  A rail then runs at most 163 um to a strap of its net; at about 80 mW/mm2
  of standard-cell power (1.5 times that in the centre column) the drop
  along a 0.48 um met1 rail fed from both ends is under 1 mV, 0.05% of the
  supply. Static IR drop is judged by sign-off on
  the routed database; it has not been measured on this grid.
- Side strips (``flow/macros.tcl``, ``flow/tapcell.tcl``): the strips
  between each buffer column and the directory rows lie behind the buffer
  macros as seen from the centre. Hard blockages and cut rows keep them for
  routing only, with a 40 um pocket at each die edge for the tie cells of
  the directory macros' unused port 1. The directory's capture registers,
  held beside their SRAM pins during global placement, are held at the
  blockage's inner edge (``flow/sram_anchors.tcl``); 110 of 128 moved.
- Buffer faces (``flow/macros.tcl``, roles in ``scripts/check_floorplan.tcl``):
  port 0's control pins (nine, 28 to 171 um along the face) face the
  centre; port 1's three face address bits (68 to 83 um from the channel)
  and its chip select (beside the strip) face the die edge.
- East band (``flow/config.mk``, ``CGW_PARTIAL_BLOCKAGE``): rc15's overflow
  lay in a band along the centre column's east edge, x 900 to 1,100 um,
  y 650 to 1,350 um, and the table's nets made up most of it. Global
  placement keeps x 930 to 1,053 um, y 650 to 1,350 um at 50% density; the
  blockage is removed before legalization.

4. What is left
===============

In rc17 the router's two-dimensional congestion report lists 11 gcells (9
of them at the outbound and inbound buffers' read-data pins on the north
faces, where a met4 pin meets the gcell beside the macro edge), but the
layer assignment leaves 96 on met3 and 138 on met4. With clock nets allowed
on met2 (rc17c) met4 falls to 6 and met3 stays at 90. The segments of
rc17c's route (``grt::write_segments``) show 178 met3 gcell edges at 10 or
11 tracks, most in the middle of the centre column (x 800 to 900 um, y 400
to 1,500 um) and at the east channel's mouth, where the router counts 9 or
10 met3 tracks a gcell.

rc20 (the kept flow: rc19's placement and tree, since the grid enters
neither; setup and hold after the tree read the same) leaves 122: met3 50
and met4 60 by layer assignment, and a two-dimensional report of 15 gcells,
most at the buffers' read-data pins. rc19 left 181: met3 87 and met4 71 by layer assignment,
and a two-dimensional report of 33 gcells, 11 of them at the buffers'
read-data pins (``dout_high``), six on one ACE-Lite master net
(``net2258``) over a macro corner at the east channel's mouth, the rest in
the centre column's east band.

Not kept: 50 congestion iterations change nothing (rc17i). Clock nets on
met2 (rc17c 106, rc19c 84, rc20c 68; met4 falls to a few, met3 stays) would put clock wire on a layer of about five
times met3's resistance a micron while the trees already miss 3.5 ns by
estimate (section 5); not taken without a tree built for it, and neither
reached zero. A wider band (rc18, x 800 to 1,053 um) pushed the table into
the column's west half and overflowed met2 (3,170).

The router's CUGR mode (``global_route -use_cugr``, variant rc19g on rc19's
tree) reported 24,767 nets and 65,454 of wire overflow after its maze stage
(it counts five routing layers, li1 among them), and ``global_route`` did not
stop on that overflow as it does with GRT-0116; the flow went on to repair
and was stopped by hand. It is not used, and a route that it passes is not
taken as free of overflow.

5. Clock trees and hold on rc19
===============================

``scripts/clock_report.py`` on rc19's ``4_cts.odb`` (placement estimates,
macro clock pins on the typical-only views) at ss_100C_1v60, both modes:

========  ==============  ==============  ===============  ==============================================
Clock     Insertion (ns)  Skew (ns)       run 13 (k4)      Latest sink
========  ==============  ==============  ===============  ==============================================
clk_core  3.766           0.493           3.552 / 0.447    ``u_out_buf/stage_data[7]``
clk_link  3.710           0.441           3.220 / 0.342    ``u_out_buf/u_sram_low/u_macro/clk1``
pclk      3.521           0.134           3.275 / 0.143    ``u_apb_regs/request_value[1]``
========  ==============  ==============  ===============  ==============================================

All pass at ff_n40C_1v95 (1.544, 1.533 and 1.325 ns; skew 0.248, 0.278,
0.042 ns). rc17's tree read 3.924 / 3.941 / 3.760 ns. The buffer faces turned
port 1's clock pin (clk1 of the outbound buffer, on clk_link) to the die
edge: the flow's tree step reports it 778 um from its leaf buffer, and it is
clk_link's latest sink. pclk follows, since the tree step balances the three
trees in shift mode (``flow/tree_balance.tcl``). Insertion over 3.5 ns on
all three clocks is open: the next step is a leaf of its own for each
buffer macro's clock pin at its face.

rc20's ``4_cts.odb`` gives the same figures to the picosecond in both
reports, as its placement and tree are rc19's.

``scripts/hold_report.py`` on the same database: 299 hold buffers,
2,992.9 um2, 0.50% of the standard-cell area, all for paths within one
domain (195 needed at ff_n40C_1v95 in func, 113 in shift, 1 at ss in
shift); HOLD_REPORT PASS. The flow's report after the tree gives setup
-0.477 ns and hold +0.045 ns.

6. Utilization
==============

``scripts/check_floorplan.py`` on rc19: every floorplan and scan rule passes
on ``3_place`` (orientations of the new buffer faces included); the starting
utilization on ``3_3_place_gp`` is 45.04% against the window 46 to 50%
(45.11% on rc9), open as before. The layout picture of rc19's placement is
``fp_rc19.png`` (``flow/picture.tcl``, scaled to half size): the side
strips are empty but for the tie pockets at the die edges, and the east band
shows at lower density.

.. image:: fp_rc19.png
