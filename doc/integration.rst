Mistle-EGE integration notes
============================

Mistle-EGE is delivered as one hard block, ``ege_top``, meant to sit as a
strip between the memory controllers on its west side and the compute array on
its east side. It is 881.712 um long and 182.25 um tall, contains eight
placements of the hard slice ``ege_slice`` and is integrated once per HBM
stack. Port names, formats and register maps are given in the interface
specification.


Hand-off views
--------------

``make views`` collects the views of both levels from the routed results
into ``build/views/ege_slice`` and ``build/views/ege_top``, and ``make
views-check`` reads every one of them back. Both run in ``make signoff`` after
the top's final stage. The top's views are taken from
``build/flow/ege_top/results`` unless ``VIEWS_TOP_RESULTS`` names another run.

=========  ======================  ============================================
View       File                    Made from
=========  ======================  ============================================
GDS        ``LEVEL.gds``           the flow's final GDS, which for the top
                                   holds the slice's GDS as well
LEF        ``LEVEL.lef``           pins as placed, obstructions as below
Liberty    ``LEVEL_slow.lib``      the routed level with its extraction, at
           ``LEVEL_typical.lib``   SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
           ``LEVEL_fast.lib``      FF (0.77 V, 0 C), the top with the slice's
                                   Liberty (estimates at SS and FF)
netlist    ``LEVEL.v``             the final netlist, with each slice of the
                                   top as an instance of ``ege_slice``
SPEF       ``LEVEL_slow.spef``     one extraction with the kit's rules, under
           ``LEVEL_typical.spef``  three names
           ``LEVEL_fast.spef``
SDC        ``LEVEL_func.sdc``      the level's SDC as read in that mode on the
           ``LEVEL_shift.sdc``     routed layout
=========  ======================  ============================================

The SRAM models exist at the typical corner only, so every arc that passes
through an SRAM is an estimate at SS and FF. This holds for the slice's
Liberty and, through it, for the top's. The SDC derates the SRAM arcs by 10%
either way to cover the difference. ASAP7 has one set of extraction rules, so
the three SPEF files are hard links of one extraction and carry no RC corner
of their own.

Each Liberty view is written in a session with one corner, from the SDC
without a driving cell and with ``scan_en`` free, so that its arcs do not
include a driver at the clock port and the scan paths keep their arcs. The SDC
files are written by OpenSTA with the mode fixed (``SIGNOFF_MODE`` is ``func``
or ``shift`` in ``constraints/``). Times are in ps and capacitances in fF.
Port delays count from a reference register near the mean clock arrival at
all three corners, so the files hold only for the routed netlist beside them.
The reason for each exception is given in the SDC under ``constraints/``.

The slice's LEF covers M1 to M5 whole. On M6 it covers only the slice's own
two tracks of every triplet, each with a minimum-width obstruction, so the
reserved tracks stay open to the top. A global router that closes every M6
track under an obstruction needs the twin ``ege_slice_grt``, written with the
LEF and without M6 obstructions, as the top's own flow uses it.

The top's LEF describes the whole strip as one block with the slices inside.
Its signal pins are on M4 and M6 at the west and east edges, where they are
placed. Obstructions cover the whole die on M1 to M8. The top routes on M1 to
M7 over all of its area, and M8 holds its grid's straps, which are not pins.
``VDD`` and ``VSS`` are pins on M9 only, as the M9 straps that the bumps land
on, and M9 between those straps is left open.

``make views-check`` fails on a missing or empty view. Each LEF is read with
the kit's technology LEF and each Liberty on its own, and the pins of all four
must agree. Each netlist is linked with the cell and macro views of every
corner, each corner's SPEF is read onto it, and each mode's SDC is read onto
it at SS. No error and no warning may appear, apart from two that the kit's
files give in every multi-corner session (STA-1111 for the added FF library of
the SIMPLE RVT cells, and STA-1140 when the typical SRAM library is read for a
second corner). At no corner may a driver with a load be left without
parasitics. The GDS is read in KLayout, and in the top each of the eight
slices must hold the cells and shapes of the slice's own GDS. ``make
views-check-test`` shows the check failing on a slice set with a Liberty cut
off inside its cell, a SPEF that names a net the netlist lacks, and no shift
SDC.


Pins
----

All pins are on the west and east edges, none on the north or south edge.

=====  =====  ==============================================================
Edge   Pins   Interfaces
=====  =====  ==============================================================
west   1,784  ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``idx_*``,
              the eight ``axi_*`` read ports, ``ring_in_*``, ``scan_en``,
              ``scan_in``, ``scan_out``
east   1,217  the eight ``tile_*`` links, ``ring_out_*``
=====  =====  ==============================================================

Slice i drives AXI port i and tile link i, bits [i*W +: W] of each vector,
and slice 0 is the westmost. Full rate holds while the read latency, from the
AR handshake to the first R beat at the port, is at most 54 cycles on ports 0
to 3 and 52 on ports 4 to 7 (specification, section Outstanding fetches and
staging cover). The compute array must read the eight tile links in turn to
restore the index order.


Clocks and resets
-----------------

``clk`` is the core clock, 888 ps at the slow corner. ``ring_clk`` is 5 ns and
asynchronous to ``clk``. In ``shift`` mode both run at 10 ns. The top's clock
tree feeds channel 3|4 first and gives every slice pin and every group of the
top's registers the same number of buffer hops from there, as the
specification's section Clocks describes. The chip's tree must balance
against the insertion delays below.

All figures are in ps and were read with OpenSTA on each level's final
database with its own SPEF, one corner a session. Inside the slice (run
``slice_r5``, read at commit ``9f9bbb4`` with the corner's cell and SRAM
Liberty) they are nominal arrivals, the mean of the early and late arrival
under the 5% derate, from its ``clk`` and ``ring_clk`` pins to its 7,106
and 53 registers:

======  =========  ==========  =========  ==============  ===============  ==============
Corner  ``clk``    ``clk``     ``clk``    ``ring_clk``    ``ring_clk``     ``ring_clk``
        min        mean        max        min             mean             max
======  =========  ==========  =========  ==============  ===============  ==============
SS      213.2      243.5       272.0      69.0            71.3             74.3
TT      155.8      179.5       199.5      50.7            52.8             55.1
FF      123.9      144.0       160.4      40.6            42.6             44.5
======  =========  ==========  =========  ==============  ===============  ==============

The means are the arrivals that the slice's port budgets count from, and the
slice's sign-off reports the same three. The slice's Liberty views carry
their own range of the ``clk`` tree (183.8 to 256.6 ps slow, 138.1 to 190.6
typical, 112.2 to 154.3 fast).

In the top, from the ``clk`` port to each slice's ``clk`` pin, the figures
are the latest arrivals under the 5% derate, as the flow's route report of
each corner gives them (``route_slow.rpt``, ``route_typical.rpt`` and
``route_fast.rpt``) for run ``top_r22``, ``make signoff`` at commit
``4a006ba``:

=====  =====  =====  =====
Slice  SS     TT     FF
=====  =====  =====  =====
0      437.1  348.2  295.4
1      439.9  343.8  287.5
2      443.3  354.0  301.5
3      454.7  365.6  313.3
4      471.8  373.3  314.7
5      466.3  371.4  315.0
6      452.9  362.7  309.5
7      444.1  353.2  300.0
=====  =====  =====  =====

The same reports put a slice's registers at its pin's arrival plus the
range of the slice view's own tree, and list the top's registers within
12 um of the slice. Only the west block, channels 3|4 and 4|5 and the east
block hold ``clk`` registers of the top, so slices 1, 2 and 6 have none
beside them. At SS:

=====  ====================  =====================
Slice  slice's registers     top's registers beside
=====  ====================  =====================
0      620.9 to 693.7        677.2 to 700.0
1      623.7 to 696.5        \-
2      627.1 to 699.9        \-
3      638.6 to 711.3        712.6 to 722.7
4      655.6 to 728.4        708.1 to 723.3
5      650.1 to 722.9        708.1 to 723.3
6      636.8 to 709.5        \-
7      628.0 to 700.7        688.8 to 705.2
=====  ====================  =====================

``make boundary-skew`` puts the registers that a path through a slice port
joins within 27.0 ps of each other at SS and 28.1 ps at FF (30 ps
allowed). The chip's tree should deliver ``clk`` to the slice pins of the
block with the skew it has at the block's ``clk`` port, since these
arrivals already hold the balance across the boundaries.

The route reports give ``clk`` only. ``ring_clk`` on ``top_r22`` was read
with ``make ring-clk-arrival`` (``scripts/ring_clk_arrival.tcl``) in the
same way (latest arrival under the derate, ``func`` mode, the flow's SPEF
and the slice's Liberty of the corner). The top's 84 ring registers all sit
in the west block.

==========================  =====  =====  =====
Pin or register             SS     TT     FF
==========================  =====  =====  =====
slice 0 ``ring_clk``        442.2  356.8  311.8
slice 1 ``ring_clk``        432.5  347.2  302.2
slice 2 ``ring_clk``        383.2  304.2  262.6
slice 3 ``ring_clk``        348.7  275.2  236.1
slice 4 ``ring_clk``        384.2  302.4  259.0
slice 5 ``ring_clk``        358.8  283.2  243.0
slice 6 ``ring_clk``        397.8  315.3  271.7
slice 7 ``ring_clk``        406.9  324.5  280.9
top's ring registers, min   549.3  402.1  320.5
top's ring registers, max   559.0  410.2  327.5
==========================  =====  =====  =====

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and may be asserted
and released asynchronously, since every level synchronizes them itself.
``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ring_rst_n`` for
at least 4 ``ring_clk`` cycles. Three things must be reset with ``rst_n``: the
AXI interconnect behind the read ports (outstanding reads are abandoned), the
compute array's tile inputs (a tile cut short is not completed), and the ring
host's view of the tables (a core reset clears them). The ring host must send
no frame while ``ring_rst_n`` is low, and the first word after it rises must be
sampled no earlier than the third rising ``ring_clk`` edge.


Ring host
---------

The host drives ``ring_in_*`` and reads ``ring_out_*`` on ``ring_clk``. A frame
is a header and a data word in consecutive cycles, and it comes back on
``ring_out_*`` 9 cycles later with the taken bit set by the node that acted on
it. The master node (hop 0) holds the tables, and slice k is hop k + 1. Writes
to one node must be at least 7 ring cycles apart, header to header. Reads and
writes to other nodes can go in between.

After reset every table is disabled. To program table t:

#. write fields 0, 1 and 2 (the low words of the directory base and row base,
   and the row count),
#. write field 3 with the upper address bytes and enable 1,
#. read the master node's status and check that overrun is 0.

To change a table that is in use, first write field 3 with enable 0.
Sixteen tables take 64 writes, 448 ring cycles or 2.24 us at the minimum
spacing. To rewrite a directory in place, disable the table (or stop its
indices), rewrite the directory in memory, write the invalidate command (data
1 to address 0x00) to hops 1 to 8, read each slice's status until bits 0
(busy) and 2 (invalidate pending) are both 0, and enable the table again. After a core reset the
tables are zero and must be programmed again.


Port budgets
------------

The budget in the interface specification's top port table is the part of the
cycle that the chip may use outside the block. An input may arrive up to that
long after the clock edge at the top's port registers, and an output leaves the
chip that much of the cycle to reach its register. The slice's own budgets,
which only the top sees, are derived in the bus plan. They are 480 ps for the
index stream, 360 ps for the read ports, 400 ps for the tile links, 2.5 ns for
the ring and half the shift period for scan. The views assume a
``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output, and a heavier
load or a weaker driver must be timed by the integrator.


Power
-----

The strip takes VDD and VSS at bump sites on its M9 straps and carries them
down to the slices' supply pins. The top's grid, from the bumps down:

=====  =====================================  ========
Layer  Straps                                 Pitch
=====  =====================================  ========
M9     1.6 um, VDD and VSS in pairs           10 um
M8     2.0 um                                 6.12 um
M7     0.544 um, over the slices and the      5.4 um
       top's own area
M6     0.288 um, the top's own area only      5.4 um
M5     0.12 um, the top's own area only       2.7 um
M1/M2  rails                                  0.54 um
=====  =====================================  ========

The bump sites lie on a 50 um grid with VDD and VSS alternating. A column
stands every 50 um, with VDD at x = 24.2 + 50 i um and VSS 2.0 um east of
it, each on one M9 pair, and along a column the two nets alternate every
50 um. Over the 881.712 um strip that is 36 sites of each net. The top's share
of the drop was computed with its sources there, so the chip must feed the
strip at least that densely.

The slices have no supply connection of their own. Their supply pins are the
minimum-width M6 straps on their own tracks, and the top reaches them with V6
vias from its M7 straps. Each level's drop is taken at the typical corner
(0.70 V) on the activity of the sustained workload, and the two add:

=====  ===========================  ======  ======  =====  ===============================
Level  Measured from                VDD     VSS     Share  Run
=====  ===========================  ======  ======  =====  ===============================
slice  its M6 supply pins           0.82%   0.80%   1.0%   ``slice_r5``, sign-off of the
                                                           release run
top    the bumps, to the slice      1.66%   1.95%   2.0%   ``top_r22``, sign-off in
       pins and the top's cells                            ``make signoff`` at ``4a006ba``
sum                                 2.47%   2.76%   3%     ``make check-ir-sum`` on
                                                           ``top_r22`` at ``4a006ba``
=====  ===========================  ======  ======  =====  ===============================

The slice's row comes from the release run, the whole ``make signoff`` at
commit ``f660062``. The top's row and the sum come from ``top_r22``'s
``make signoff`` at commit ``4a006ba``. On the workload the strip draws
459.2 mW on ``top_r22``, 412.2 mW of it in the eight slices (51.5 mW each,
the slice's own sign-off figure). The solver feeds each site as a 1.6 um
square of the M9 strap under its bump.


Slices in the top
-----------------

The slice's abstract blocks M1 to M5 over the whole slice and, on M6, the
slice's own two tracks of every triplet. Every third M6 track counted from the
slice's origin (y = 0.016 + 0.192 j um in the slice) is reserved for the top,
945 tracks over the slice's 181.44 um. Over a slice the top may place only:

* signal wires on the reserved M6 tracks, one signal on a track,
* its M7 power straps and their V6 vias onto the slice's M6 supply pins.

It places no cell over a slice, routes no signal on M1 to M5 or on M7 there,
and never routes on the slice's own M6 tracks. The routed slice leaves every
reserved track empty, supplies included (``make check-reserved`` on
``slice_r5``: 0 of 8,890 M6 shapes too close).

The bus plan fills at most 85% of the reserved tracks (803) and leaves the
rest for the clock trunks, the resets, ``scan_en`` and the router. On
``top_r22`` (``make reserved-use`` on its final database) slice 0 is the
fullest with 812 tracks (85.9%). Its 798
bus nets stay within the plan's 803, and its 7 scan and 7 clock and reset
nets take it past 85%. The bus plan gives the count over every slice. No reserved track carries two nets
and no net leaves the reserved tracks, so that top keeps to the rules above,
and its sign-off finds no routing marker and no LVS short.

A top wire on a reserved track runs 0.064 um from the slice's lane and strap
tracks on either side. The levels' own sign-off runs extract each level alone
and leave that coupling out. Flat timing includes it, because it
extracts each level again with the other's shapes beside it
(``runs/flat_coupling.rst``). ``make flat-timing`` on ``top_r22`` with
``slice_r5`` (``make signoff`` at ``4a006ba``) ends in FLAT PASS. Setup is
met by +5.2 ps at SS in ``func`` mode (``u_tile_mid_0/in_ready`` into slice
0's tile scale register, through a slice pin), and hold by +3.8 ps at FF
(``tile_ready[6]`` into the east tile station of slice 6) and +5.2 ps in
``shift`` mode. The top's last stage edits the routed top for this check
(``flow/ege_top/flat_eco.txt``), after which slice 7's AR hop from the
west block into channel 3|4 meets setup by 36.4 ps at SS and the
``idx_data`` bits into the index port meet hold by 5.8 ps or more at FF
(read on ``top_r20``, whose layout picture and flat-timing figures
``top_r22`` repeats).


Ties
----

The integrator ties nothing. The constant ``axi_arsize`` (3'b100) and
``axi_arburst`` (INCR) are driven inside the top, slice 7's 49 unused
west-bound lane inputs and its credit input are tied inside it, and no port is
optional in functional use. The read ports have no ARLOCK, ARCACHE, ARPROT,
ARQOS, ARREGION or ARUSER, and the interconnect supplies its defaults for them.
Every read port must be connected to memory and every tile link to the compute
array. The read data path has no backpressure (``axi_rready`` never falls after
reset), and the interconnect must not wait for it.

Where the chip does not use scan, ``scan_en`` and ``scan_in`` are tied low and
``scan_out`` is left open.


Scan
----

Eight chains run from ``scan_in[7:0]`` on the west edge through the slices in
order, then back west through the top's east block, channel stations and west
block to ``scan_out[7:0]``, also on the west edge, beside the read ports. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``ring_clk``, and no chain mixes the two. For shifting, ``scan_en``
is held high, both clocks run at 10 ns and both resets are held high. Every
clock gate is open while ``scan_en`` is high. Capture uses ``func`` mode with
``scan_en`` low. ``make scan-flush`` reports the chain lengths from the final
netlists.


Estimates and open checks
-------------------------

The top of record is ``top_r22`` (``runs/top_r22.rst``) with ``slice_r5``,
built by ``make signoff`` with an empty ``build/`` on a clean checkout of
commit ``4a006ba``. Both levels end in SIGNOFF PASS there (28 and 29
groups). On ``top_r22``
sign-off reports:

* setup met by +9.0 ps at SS and hold by +6.9 ps at FF, in both modes,
* no slew or capacitance pin over its limit at SS, TT or FF,
* no marker of the router's checker, no open net and no LVS short,
* no drc violation on the 339 of 1,691 windows that the deck ran on,
* 1.66% of static drop on VDD and 1.95% on VSS against the top's 2.0%.

Flat timing and the boundary skew (both above), ``scan_en`` at the shift
period, the floorplan of both levels, scan flush, the views and their
read-back, and the physical checks pass in the same run. Figures in these notes come from ``top_r22`` and
``slice_r5`` unless they name another run.

The following rest on estimates or were not checked:

* The SRAM timing views exist at the typical corner only. Every arc through an
  SRAM is an estimate at SS and FF and carries a 10% derate.
* Each SRAM draws its model's power at the workload's activity plus the
  specification's estimate (4 mW per 256x64, 3 mW per 128x64) in both drops.
  In ``slice_r5``'s sign-off that is 7.2 mW for a 256x64 and 9.2 mW for a
  128x64, 32.8 mW of the slice's 51.5 mW. Both parts are estimates. The
  drops are static only, and dynamic drop and electromigration were not
  analysed.
* The clock arrivals and the sign-off timing use each level's own
  extraction. Only flat timing sees the coupling between the levels, and it
  takes it from two extractions, each level beside the other's shapes, not
  from one extraction of the merged layout. The slice's is pessimistic where
  a reserved track stays empty, and OpenSTA grounds every coupling
  capacitor, so no crosstalk was analysed.
* ASAP7 has no LVS deck. Sign-off's lvs group traces the GDS's metal and vias
  to the cells' pins and does not look inside ``ege_slice``.
* The drc group ran the deck on 339 of the die's 1,691 windows in
  ``top_r22``'s sign-off, and it leaves 571,357 markers of 18 rules that
  stock blocks break too unjudged. The other windows were not checked on
  this top.
* The chip's own bump map is not known. The top's drop holds only for sources
  at least as dense as the 50 um grid above.
* The flow's track assignment counts 3 to 63 more crossing signals per
  slice than the routed top carries (825 against 818 over slice 0, 537
  against 534 over slice 7), and the difference has not been traced.
* Five or six bus crossings per slice, and one of the top's scan returns
  under slice 0, run under the slices in the top's 0.384 um strip along the
  south edge, all on M2 (``top_r22``). They were not planned, and ``make
  reserved-use`` counts them but no check fails on them.
* Cell counts are estimates.
