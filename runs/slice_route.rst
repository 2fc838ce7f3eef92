Slice routing
=============

Run ``slice_r1`` took the placed slice of ``slice_p2`` through scan stitching,
the clock tree, global and detailed routing, fill and GDS (``make
slice-final`` at commit 6783340, 8 threads), and then through a sign-off run
that stopped after its ``routing`` group. The layout is below.

.. image:: img/slice_route1.png
   :width: 300

Global routing first overflowed on M6. The reserved-track blockages made the
router write off the lane and strap tracks beside them (M6 capacity 85,004
against 191,022 without them), so the blockages are lifted for global routing
and put back before detailed routing. Global routing then had no overflow and
M6 was used to 21%. Detailed routing took 2 h 35 min and 19 GB. It began with
17,436 violations after the first pass and ended clean after 10 passes.

The routed slice at each corner, from the flow's own report
(``slice_back_report.tcl``, extracted parasitics)::

    ege_slice routed, slow corner, extracted parasitics (ps)
    func   setup WNS    -11.3  TNS      -54.5  hold WNS    27.6
    shift  setup WNS    631.0  TNS        0.0  hold WNS    23.3
    clock slew 81.4 at u_staging/written[86]$_SDFFE_PN0P_/CLK
    ege_slice routed, fast corner, extracted parasitics (ps)
    func   setup WNS     23.9  TNS        0.0  hold WNS     7.0
    0 signal shapes on or beside a reserved M6 track

Sign-off failed in six groups::

    FAIL  grid         connected/VSS: 68 pins and shapes are cut off: PHY_EDGE_ROW_0_2_Left_508/VSS, ...
    FAIL  structure    constant_output: axi_araddr[0..3], axi_arid[4]; unread_input: axi_rresp[0]
    FAIL  electrical   slew/func/SS: 23 pins over; worst u_decomp/_11236_/B1 0.3415 ns (at most 0.32)
    FAIL  slack        output_setup/func/SS: -0.011335 ns, thru_e_in[296] to thru_e_out[296]; 10 of 979 endpoints miss
    FAIL  lvs          opens: VSS (PHY_EDGE_ROW_0_2_Left_508/VSS on M1 at 10.422 0.000 um does not reach port VSS)
    FAIL  clocks       slew/func/TT: 60.029 ps (at most 60), u_staging/written[86]$_SDFFE_PN0P_/CLK
    FAIL  ir           drop/VDD: 2.8264 % (at most 1), 19.8 mV at u_staging/u_rf_low/u_rf

Causes and fixes
----------------

The lowest VSS rail lay on the die edge, where pdngen drops its vias
(PDN-0195, 14 warnings), so the first row's VSS was cut off. The core now
starts one row above the die, and the SRAMs are placed in the database
directly, since ``place_macro`` refuses a macro below the core. A floorplan
with this change had no PDN-0195.

A staging half was fed from one M5 strap, because the core straps stop at the
SRAM halo. The SRAM grid now has M5 straps of its own at 2.16 um, and the M6
strap script reaches them: four straps of each net over a staging half, with
176 V4 vias against 44.

The lane misses are wiring. Global routing took 371 of the 562 lanes onto M4
(thru_e_in_296_lane runs 89 um on M4 after a 13 um drop from its M6 track), so
the lane took 110 ps against its 101 ps budget. Each lane's guides are now
replaced after global routing by a stack at each buffer and one M6 run, as
the bus plan has it.

The 23 slew misses in ``u_decomp`` grew from the estimates to the routed
wires, and repair now aims 20% below the slew and capacitance limits. The
clock-pin slew (0.029 ps over at typical) gets smaller sink clusters (16 sinks
and 40 um, against the builder's 20 and 50). The constant and unread AXI bits
are in the design (16-byte beats, IDs below 16 or from 32, and only rresp[1]
read) and are now allowed with their reasons.

These changes are in commit 3c1f36a and run as ``slice_r2``. A second,
whole sign-off run of ``slice_r1`` (``signoff run signoff/ege_slice.toml -j
4``, 28 minutes) added one more failing group, ``rtl``, which is taken up
below with ``slice_r3``.

Second routing
--------------

Run ``slice_r2`` is ``make slice-final`` at commit 3c1f36a on 6 threads. The
lanes now lie on M6, global routing had no overflow, and detailed routing took
1 h 41 min (17.5 GB) from 13,901 violations after the first pass to none
after the eighth.

.. image:: img/slice_route2.png
   :width: 300

::

    ege_slice routed, slow corner, extracted parasitics (ps)
    func   setup WNS      5.9  TNS        0.0  hold WNS    29.5
    ege_slice routed, fast corner, extracted parasitics (ps)
    func   setup WNS     41.8  TNS        0.0  hold WNS     2.3
    0 signal shapes on or beside a reserved M6 track

The whole sign-off run passed 24 groups, the grid, LVS, structure, slack and
electrical ones among them, and failed four::

    FAIL  ir      drop/VDD: 1.0641 % (at most 1), 7.45 mV at clkbuf_leaf_142_clk_regs (79.542, 31.86)
    FAIL  clocks  slew/func/TT: 64.317 ps (at most 60), u_fetch/fill_r_data[3]$_SDFF_PN0_/CLK; 8 of 7191 pins over
    FAIL  rtl     registers: 421 of 7154 registers' next states differ from the RTL: u_decomp.block_width, ...
    FAIL  record  runs/signoff.csv has no row for ege_slice

The SRAM straps took the worst drop from 2.8% to 1.06%, now at a clock
buffer beside the staging half in the south-east corner, where the core
straps stop at the SRAM halo. The smaller clock clusters did not cure the
clock-pin slew at typical: eight pins of one leaf are over, the worst by 4.3
ps. Both stay open.

================  ===========  ===========
Figure            slice_r1     slice_r2
================  ===========  ===========
Setup WNS, SS     -11.3 ps     +5.9 ps
Hold WNS, FF      +7.0 ps      +2.3 ps
Lanes on M6       191 of 562   562 of 562
Worst VDD drop    2.83%        1.06%
VSS in one piece  no           yes
Clock-pin slew    60.03 ps     64.32 ps
Detailed route    2 h 35 min   1 h 41 min
Cells (no fill)   not kept     44,877 (42,666 placed cells by sign-off)
================  ===========  ===========

The ``rtl`` group pairs every register of the final netlist with the RTL.
Two memory passes of synthesis defeated it: ``opt_mem_widen`` merged the five
words of ``read_limit`` into one 20-bit word named after word 0, and
``memory_dff`` moved the CRC residue ROM's select register into the ROM's
read port, leaving 32 flops with no partner. A test synthesis that maps
arrays and ROMs to flops before those passes (``slice_synth_memories.tcl``)
passed ``--only rtl`` against the unchanged RTL, for 355 more cells (36,805
at synthesis). A four-state simulation of ``ege_decomp`` against its
synthesized netlist over 80,000 cycles showed no difference, so the failure
was in the pairing, not in the logic. This fix is in commit d658e7d and runs
as ``slice_r3``.

Third routing
-------------

Run ``slice_r3`` is ``make slice-final`` at commit d658e7d: the synthesis that
maps arrays and ROMs first (36,805 cells) with every change of ``slice_r2``.
Global routing had no overflow, and after the tree the slice was at +2.9 ps
setup and +14.6 ps hold. Detailed routing went from 15,760 violations after
the first pass to 13 after the sixth and stayed at 13 through the next pass of
20 minutes, and the run was stopped after 2 h 38 min to leave the machine to
the sign-off and CI runs. It has no GDS, so the slice's sign-off figures and
its ``rtl`` row stay those of ``slice_r2``.

Fourth routing
--------------

Run ``slice_r4`` is ``make slice-final slice-views`` at commit 3f68372 on 6
threads, in a build folder of its own, with fixes for the two physical
failures of ``slice_r2``. Synthesis is that of ``slice_r3`` (36,805 cells).

The worst drop of ``slice_r2`` was not in the SRAM. Its worst
cells all sat in rows 116 and 117, just west of the south-east staging half's
halo, and the drop fell from 1.06% at the row end (x = 80.3 um) to 0.71% two
microns west of it::

    7.45 mV 1.064%  clkbuf_leaf_142_clk_regs  79.542 31.86
    7.40 mV 1.057%  FILLER_117_1485           80.217 31.86
    6.71 mV 0.959%  FILLER_117_1455           79.164 31.86
    5.00 mV 0.714%  FILLER_117_1433           77.976 31.86

The core M5 straps are cut at the halo, so the rows beside that SRAM end
about 4.2 um past the last strap pair (x = 75.84 to 76.15 um), and their M1
and M2 rails hang from one side. The leaf buffer at the end of that rail
drove the staging half's two clock pins as well as 16 flops. On the west side
the same rows end 0.7 um from a pair. ``slice_pdn.tcl`` now gives every row
end beside an SRAM halo that lies more than half a pitch (2.7 um) from a pair
a pair of its own, just inside the row. That adds two pairs, at x = 79.89 um
beside the south-east staging half and at x = 18.76 um beside the north-west
directory bank::

    [INFO FLW-0932] M5 pair at 18.820 um beside u_lookup/u_bank0/u_ram, 3.18 um of rail before
    [INFO FLW-0932] M5 pair at 79.948 um beside u_staging/u_rf_low/u_rf, 4.15 um of rail before

Nothing changes on M6, so the reserved and lane tracks stay as they were.

The clock-pin slew came from the same SRAM hook-up. After the tree,
``slice_back_cts_post.tcl`` hung each SRAM's clock pins on the nearest
register leaf. The leaf that got the south-west staging half
(``clkbuf_leaf_236_clk_regs``) then drove two SRAM pins 14.8 um away and 16
flops spread over 30 um, and every pin over 60 ps at typical was on it. Timed
again on the routed database (typical libraries, the flow's SPEF)::

    64.3 u_fetch/fill_r_data[3]$_SDFF_PN0_/CLK <- clkbuf_leaf_236_clk_regs/Y
    60.4 u_staging/u_rf_high/u_rf/rclk          <- clkbuf_leaf_236_clk_regs/Y
    69.9 clkbuf_leaf_11_clk/A                    <- clkbuf_1_1__f_clk/Y

The last line is a trunk net. Sign-off does not count the tree's buffer inputs
among its 7,191 clock pins, but the flow's own report does. Each SRAM now gets
a BUFx12 leaf of its own at the end of the row beside its clock pins, driven
from the net that drives the nearest register leaf, so it sits at the same
depth as the flops. A tree net that is still over its target at the slow
corner on placement estimates is split afterwards: a twin of its driver takes
the half of its pins away from the driver. The targets are 70 ps at a clock
pin and 50 ps at a buffer input. Against the routed figures of ``slice_r2``
the estimates were close at the leaves (88.8 estimated, 88.4 routed at the
slow corner, 64.3 at typical) and 13 ps low on the trunk, so the targets
come to about 51 and 55 ps at typical. On this run's tree::

    [INFO FLW-0973] u_staging/u_rf_high/u_rf clock pins on clkbuf_sram_2, beside clkbuf_leaf_231_clk_regs (16.6 um away)
    [INFO FLW-0973] u_staging/u_rf_low/u_rf clock pins on clkbuf_sram_3, beside clkbuf_leaf_145_clk_regs (6.3 um away)
    [INFO FLW-0974] clkbuf_1_0__f_clk split at 71.6 ps: 5 of 9 pins to clkbuf_split_0

A first try of the hook stopped at once, because the flow clears
``MACRO_ROWS_HALO_X`` before the tree stage. The buffer's place now comes from
the rows themselves. After the tree and its repair the slice was at +3.2 ps
setup and +14.9 ps hold with estimated parasitics, and global routing had no
overflow (M6 at 16%, 309 hold buffers, -5.0 ps setup on its estimates before
the detailed route).

Detailed routing did not finish. The router went from 15,805 violations after
the first pass to 20 after the sixth, in 1 h 48 min. Eight of the 20 involved
the roots of the tag clock gates (``clknet_0_u_lookup/u_tags/...tag_clk``),
as the 13 of ``slice_r3`` did, and nine a supply rail::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_lookup\/u_tags\/g_set\[24\].g_way\[0\].tag_clk net:u_lookup/u_tags/_1363_
    violation type: Metal Spacing
        srcs: net:clknet_0_u_lookup\/u_tags\/g_set\[18\].g_way\[1\].tag_clk net:VSS

The hook then ripped up the 16 nets named and called the router again. That
was a mistake in the plan. The router does not take the call as an ECO: it
redid pin access and went through the whole design again, 15.6 minutes for
its first pass alone, with 371 violations after it, then 76, 44, 29 and 29.
Its stubborn-tile pass was still at 28 after 17 minutes when the run was
stopped, 3 h 14 min into the routing stage, because a second rip-up round
would have run past the time left. The run has no routed database, no GDS
and no views, and was not signed off.

What the run does show is the clock tree. Timed at typical on the global
routes (``estimate_parasitics -global_routing``), which read 5 to 7% above
the routed figures in ``slice_r2``::

    slice_r2  73.5 clkbuf_leaf_11_clk/A, 69.0 u_fetch/fill_r_data[3]$_SDFF_PN0_/CLK; 31 of 8,040 tree pins over 55 ps
    slice_r4  38.9 u_lookup/u_tags/g_set[25].g_way[1].entry[10]$_DFF_P_/CLK; 0 of 8,005 over 55 ps

Part of that comes from the tree itself, which the builder shaped differently
on this placement, so the routed figure must still be measured. The new grid
was checked only for its shapes (both pairs drawn, 812 via shapes on the VDD one at
x = 80.1 um). Its drop needs the routed slice and sign-off's activity, since
a vectorless run of the flow's own analysis put the worst drop on the CRC
logic in both runs, where sign-off had found 0.16%.

================================  ===========  ======================
Figure                            slice_r2     slice_r4
================================  ===========  ======================
Setup WNS, SS, after the tree     +3.2 ps      +3.2 ps (estimated)
Hold WNS, after the tree          +14.5 ps     +14.9 ps (estimated)
Global-route overflow             0            0
Worst tree pin, TT, global route  73.5 ps      38.9 ps
Worst clock pin, TT, routed       64.3 ps      not routed
Worst VDD drop (sign-off)         1.06%        not run
Violations after six passes       5            20
Detailed route                    1 h 41 min   stopped after 3 h 14 min
================================  ===========  ======================

Two changes follow, and neither has run yet. The rip-up hook is gone, since
a second call of the router costs about as much as the first, and the router
has its stock number of passes back. The 128 tag clock nets (the 64 gates'
outputs and the roots below them) lose the tree builder's non-default rule
before global routing (``slice_back_grt_pre.tcl``), because their doubled
spacing is where ``slice_r3`` and this run stalled.

Fifth routing
-------------

Run ``slice_r5`` takes the slice flow at commit 5841efd (the same slice
scripts as commit cf7223c) from the clock-tree database of ``slice_r4``,
whose stages before global routing have not changed since (the one later
edit to the tree hook is a comment), in a build folder of its own on 6
threads: global route, detailed route with the router's stock passes, fill,
final stage, GDS, the route report a corner a session, and the views a corner
a session. The global-route hook now takes the tag clock nets off the tree
builder's non-default rule::

    [INFO FLW-0975] 945 reserved M6 track blockages lifted for global routing
    [INFO FLW-0936] 128 tag clock nets on default rules
    [INFO FLW-0976] 945 reserved M6 track blockages restored
    [INFO FLW-0979] 562 lanes guided onto M6

Global routing had no overflow (5 min 46 s). Detailed routing was clean after
six passes, in 43 min 30 s and 16.6 GB::

    [INFO DRT-0199]   Number of violations = 13586.
    [INFO DRT-0199]   Number of violations = 1845.
    [INFO DRT-0199]   Number of violations = 1411.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

So the tag clock nets' doubled spacing was what had held ``slice_r3`` and
``slice_r4`` at 13 and 20 violations. The route report (extracted parasitics,
one corner a session)::

    slow     func  setup WNS  4.6  hold WNS 19.5   clock slew 49.7 at u_staging/u_rf_low/u_rf/rclk
    typical  func  setup WNS 30.6  hold WNS 12.8   clock slew 35.4 at u_staging/u_rf_low/u_rf/rclk
    fast     func  setup WNS 43.6  hold WNS  3.7   clock slew 32.1
    0 signal shapes on or beside a reserved M6 track

The views keep the LEF abstract and the global-routing twin of ``slice_r2``
byte for byte (same floorplan, pins and obstructions); the Liberty views give
a clock insertion of 183.8 to 256.6 ps at the slow corner (193.0 to 269.6 in
``slice_r2``) and 112.2 to 154.3 ps at the fast corner (117.1 to 169.4).
``slice_r5`` is the slice of record from here on: the top's later stages read
its views and merge its GDS.

.. image:: img/slice_route5.png
   :width: 240

Its whole sign-off run (``signoff run signoff/ege_slice.toml -j 5 --record``,
17 minutes) failed only on four rows of ``signoff/pending`` under which
nothing fails any more::

    SIGNOFF FAIL ege_slice (not signed off): 24 passed; failed: rtl, ir, clocks
      fail pending/*: nothing fails under the pending row ege_slice:rtl: remove the row
      fail pending/drop/VDD: nothing fails under the pending row ege_slice:ir:drop/VDD: remove the row
      fail pending/slew/func/TT, pending/slew/shift/TT (the same, clocks)

Every register now pairs in the equivalence checks, both rails are under the
slice's 1% share and every clock pin is under 60 ps at typical. The rows were
removed and the run repeated (``signoff run signoff/ege_slice.toml -j 4
--record`` at commit 9238f9e, 21 minutes)::

    SIGNOFF PASS ege_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

================================  ===========  ===========
Figure (sign-off)                 slice_r2     slice_r5
================================  ===========  ===========
Setup WNS, SS (output path)       +5.9 ps      +4.6 ps
Setup WNS, SS (internal)                       +33.3 ps
Hold WNS, FF                      +2.3 ps      +3.7 ps
Worst VDD / VSS drop              1.06 / 0.88% 0.82 / 0.80%
Worst clock pin, TT               64.3 ps      31.9 ps
Port-register skew, SS, clk                    18.9 ps (at most 44.4)
Unpaired registers (rtl, equiv)   421          0
Power (sign-off workload)         51.7 mW      51.5 mW
Cells at synthesis                36,446       36,801
Wire length                       303,367 um   297,259 um
================================  ===========  ===========
