Top clock tree
==============

The top's ``clk`` reaches about 2,900 registers and clock gates in four areas
(west block, channels 3|4 and 4|5, east block) and the eight slices' clk pins,
spread over 867 um. The slices' own trees are 190 to 253 ps long at the slow
corner (their routed view's minimum and maximum clock tree paths), so each
slice's pin must lead the top's registers beside it by about that much.

Trials
------

Each trial ran the tree on the placed top (``3_6_place_repair_timing.odb`` of
run ``top_p5``), read the SDC again with the tree built and reported at the
slow corner with estimated parasitics, before any repair.

===========  ===========================================  ==============  ==============  ========  ========
Run          Tree                                         Slice pins      Area registers  WNS (ps)  Hold (ps)
===========  ===========================================  ==============  ==============  ========  ========
top_cts_a    stock builder on the whole net               745 to 829      405 to 1,310    -1,005    -371
top_cts_s    spine from the pin east, one BUFx24 a hop    64 to 623       271 to 821      -503      -287
top_cts_b0   feed to channel 3|4, chains to both ends,    548 to 568      653 to 797      -745      
             pads of equal hops
top_cts_b4   as b0, with 3, 5 and 4 delay buffers in      548 to 568      773 to 797      -62       -95
             channel 3|4, channel 4|5 and the east block
===========  ===========================================  ==============  ==============  ========  ========

The stock builder balanced the gated and the ungated trees and the slices
with 117 delay buffers and still spread the arrivals over 900 ps. A spine
from the pin loses about 80 ps at every channel (a BUFx24 driving 100 um of
wire), so neighbouring slices would differ by that much. The spine that was
kept (``top_clock_spine.tcl``) feeds ``clk`` to channel 3|4 and runs a chain
to each end, and gives every consumer as many pad hops as it lacks against
the farthest areas. Each pad hop is a BUFx24 and about 100 um of wire, like a
spine hop, so that the pads track the spine across corners. The builder then
grows local trees under one tap buffer an area, under every clock gate and
for ``ring_clk``.

In ``top_cts_b0`` most of the loss was in the reset ports: their input delay
named a reference register, whose clock latency (about 780 ps with the tree)
was counted into the 888 ps assertion budget. The reset ports are now
anchored to their clock without a reference pin, and ``rst_n`` to the east
block has 37 ps left.

Flow run
--------

Run ``top_c1`` is the flow's tree stage with this spine (``make top-cts``),
followed by repair at both corners::

    Clock clk
     905.56 source latency u_tile_mid_2/out_data[14]$_SDFF_PN0_/CLK ^
    -489.97 target latency u_slice_5/clk ^
     398.27 setup skew
    worst slack max -62.65
    worst slack min -125.24
    [INFO RSZ-0046] Found 6394 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11589 hold buffers.
    worst slack max 2.54
    worst slack min 9.12

The setup skew figure pairs a slice's pin with a top register, and a slice's
own registers lie 190 to 253 ps behind its pin. The hold repair added 11,589
buffers, most of the growth of the top's cell count, and its largest miss was
on ``u_slice_0/scan_in[7]`` in the ``ring_clk`` domain, whose stock tree has
150 ps of skew. Whether the registers on both sides of every slice boundary
lie within 30 ps is measured on the routed top by flat timing.
