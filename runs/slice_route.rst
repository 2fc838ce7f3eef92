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
