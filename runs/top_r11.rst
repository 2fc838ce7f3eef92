top_r11: the top without clock gates
=====================================

``top_r11`` is the first top built from the RTL of commit ``1d1672e``, in
which the stations and table registers load through enables instead of clock
gates and the index port registers the head's table fields. It also carries
four flow changes made for the same run: the scan chains come back west
through the top's own flops, each input's buffer and first-stage register
stand at its pin, crossings with a port take a track at the port's height, and
the M7 straps run the die's full height. The slice is ``slice_r5``, unchanged.

Synthesis and placement
-----------------------

Synthesis gives 42,973 cells (``top_r10``: 38,815) and no clock gate at the
top level. The table registers grow most (3,840 to 10,067 cells), since each
of their 1,808 flops now has an and-or cell in front of it.

At global placement 3,581 port cells (each input's buffer, and its reset gate
and register where it has them) are fixed beside their pins and freed again for legalization
afterwards, since repair resizes them. Fixed through legalization, an upsized
buffer overlapped its neighbour (``DPL-0033`` in a scratch run). The
reserved-track assignment gives each chain's way back its own tracks, eight
more a slice (830 of 950 over slice 1 against 826 in ``top_r10``). Every chain
of the placed top flushes (``scripts/scan/run.sh`` on a netlist written from
the scratch run's global placement: 8 chains of 454 to 9,450 flops). Setup
after the placement's repair is +0.1 ps and hold +6.9 ps with ideal clocks.

Clock tree
----------

With the gates gone, every register of an area hangs on its tap, and the
tree stage shows each area's registers within about 20 ps of each other. The
delay buffers per area had been set for gated banks, so the first tree left
the areas apart (arrival minus the mean of all top registers, slow corner,
placement parasitics, tree wires estimated on M5 as the flow does)::

    area          registers   first tree (ps)     second tree (ps)
                              median (range)      median (range)
    west            4,817     -15  (-24 ..  -2)   -16  (-22 ..  -9)
    channel 3|4     1,006     -49  (-57 .. -42)   +16  (+10 .. +19)
    channel 4|5     1,182     +36  (+28 .. +45)   +21  (+14 .. +26)
    east            2,362     +32  (+26 .. +40)   +14  (+10 .. +20)

(The first tree's column is from the platform's wire estimate; the second's
from the M5 one, whose mean is 812 ps.) The second tree has two more delay
buffers in channel 3|4 and one fewer in channel 4|5 and the east block
(``TAP_DELAYS = 0 0 4 5 5 4 8 3``). Every top register is then within
48 ps of every other at the slow corner and within 25 ps at the fast one,
against 135 ps across the east block's port registers alone in ``top_r10``.
The slice pins arrive at 554 to 575 ps.

The repair after the tree leaves -38.1 ps of setup and -13.0 ps of hold. The
setup misses are input paths: the ready inputs of the tile and AR stations
(``tile_ready``, ``axi_arready``) into the stations' load enables, which now
fan out to 146 and 54 and-or cells. Hold repair put an HB4xp67 on the port's
net itself (112 ps at SS) and another behind the first gate, because a short
branch of the same input needed about 60 ps at the fast corner, and the long
branch to the load enables then misses setup::

    axi_arready[4] (in)                               1147.1
    hold6316/Y (HB4xp67_ASAP7_75t_R)        114.9     1262.0
    input117/Y (BUFx2_ASAP7_75t_L)           37.6     1299.7
    u_ar_west_4/_378_/Y (NOR2x1_ASAP7_75t_SL) 20.9    1320.6
    u_ar_west_4/hold6317/Y (HB4xp67_ASAP7_75t_R) 107.1 1427.7
    ...
    u_ar_west_4/spare_q[27]/D                          1583.4   slack -66.5

The hold requirement comes from the port budgets: an input's minimum delay
counts from the reference register's clock, which the derate makes early,
against a capture clock that it makes late. The delay belongs on the short
branches only; that was not built in this run.

Global route
------------

The first global routes on ``top_r11``'s trees used one flat adjustment of
0.60 on M6, as before. The congestion report put most of the M6 overflow in
one or two gcell rows a slice, each with a capacity of 2 and three crossings
on their reserved tracks: the flat share gave some rows fewer tracks than
they hold reserved ones. The same share cut M6 in the top's own areas, where
the west and east blocks overflowed at mid-height. M6 now takes its capacity
region by region: each gcell row wholly over a slice keeps exactly its
reserved tracks (one fewer where a slice supply strap lies in it), and the
top's own areas keep the platform's 0.25. A region's adjustment applies to
what the layer's adjustment left, so the layer's own is 0::

    global route (10 rounds)                         overflow   of it on M6
    top_r10                                            12,642     7,276
    top_r10's synthesis, tracks at port heights        12,484     7,268
    top_r11, first tree, flat 0.60                     12,778     7,309
    top_r11, regions compounded with the layer's       54,035     5,511
    top_r11, regions alone                              9,197     4,908
    top_r11, regions on whole gcells only               9,037     4,776

The last is routed. Tracks at the ports' heights alone (second row, on
``top_r10``'s synthesis) moved the congestion from the east block's middle
(1,433 to 1,042 units) into slice 0's and slice 3's rows, but did not change
the total. What is left after the regions: every channel's gcell column at
the next slice's west edge (capacity 1, where the slice's M6 pins stand, 209
to 446 units a channel), the west block (534 horizontal, 200 vertical) and
the east block (574 vertical); nothing over the slices but 28 units over
slice 6. Zero overflow was not reached, and detailed routing was started
with this.

Detailed route
--------------

Six passes at 12 threads, as in ``top_r10`` (``DETAILED_ROUTE_END_ITERATION =
5``), 88 minutes, 26.7 GB at the peak::

    Number of violations = 84508, 11413, 9244, 2012, 1471, 1308
    top_r10:               44311,  5819, 4160,  513,  206,  161

The first pass found twice ``top_r10``'s count, most of the rise in V5 cut
spacing (12,965 against 5,393) and in shorts and end-of-line keep-outs on M5
and M6 (7,944 and 7,672 shorts against 3,569 and 3,681). With 0.25 on M6 in
the top's own areas instead of 0.60, the global router put more wires on M6 in
the channels, where the repeaters' pins, the grid's M6 straps and their vias
leave less room than the share says. Of the 1,308 violations left, 873 lie in
the first 5 um of the west block: the port cells now stand in a band along
the west edge beside 1,784 pins, and their pin access on M2 to M5 jams there
(M3 294, M4 250, M5 190). The port cells want a band a few micrometres in
from the edge, with room between them, and the channels' M6 a share nearer
the old one; neither was built in this run::

    where          violations
    west block          1,016  (873 within 5 um of the edge)
    channels              187
    over slices           102
    east block              3

The flow's route report (its own extraction, one corner a session)::

    slow      func   setup WNS  -96.3  TNS -45727.2  hold WNS  18.9
              shift  setup WNS  192.4  TNS      0.0  hold WNS  18.9
    typical   func   setup WNS   79.2  TNS      0.0  hold WNS   7.0
    fast      func   setup WNS  165.0  TNS      0.0  hold WNS   1.5
              shift  setup WNS  458.6  TNS      0.0  hold WNS   1.5

Hold is met at every corner in both modes. The worst setup path is new: the
head table register drives the table select of all 16 tables through BUFx2
cells across the west block (163 and 132 ps stages), into ``u_resolve``'s
read registers (-96.3 ps). The table registers grew from 3,840 to 10,067
cells, so the select fans out much farther than before, and no repair ran
after global routing.

Clock arrivals at the slices' boundaries (slow corner)::

    slice   pin    slice registers (view)   top registers within 12 um
    0       493.5   677.4 .. 750.1          726.9 .. 737.9
    3       519.1   703.0 .. 775.7          827.7 .. 838.8
    4       540.7   724.5 .. 797.3          819.7 .. 838.8
    5       542.5   726.4 .. 799.1          819.7 .. 836.0
    7       494.9   678.7 .. 751.4          755.7 .. 772.5

The top's registers in channels 3|4 and 4|5 come 40 to 60 ps after the
middle of the slices' range: the tap delays were set against the mean of
the top's own registers, not against the slices' registers beside them.
Every chain of the routed top flushes (``make scan-flush``: 8 chains of 454
to 9,451 flops).

Whole sign-off
--------------

``signoff run signoff/ege_top.toml --record -j 8`` on ``top_r11`` (commit
``2f9d377``, 49 minutes)::

    SIGNOFF FAIL ege_top (not signed off): 19 passed; failed: equiv, rtl, ir,
    clocks, levels; open: routing, drc, lvs, slack, electrical

Three of the failures are fixes: equiv, rtl and clocks fail only on their
pending rows, which nothing under them fails any more, and the rows are
removed::

    FAIL  equiv   fail pending/macros: nothing fails under the pending row
                  ege_top:equiv:macros: remove the row
    FAIL  rtl     fail pending/macros: nothing fails under the pending row
                  ege_top:rtl:macros: remove the row
    FAIL  clocks  fail pending/*: nothing fails under the pending row
                  ege_top:clocks: remove the row

So the slices' ``scan_in`` pins are connected as the RTL connects them, the
port registers sit within the 44.4 ps window and every clock pin is within
the slew limit at every corner. ``levels`` failed because the slice's sign-off
report predates the top-level RTL files that both configurations list; the
slice's whole sign-off was run again at the same commit (SIGNOFF PASS, 29
groups), after which ``--only levels`` passes on the top. The rest::

    ir           VSS 2.07% (at most 2.0%), at clkbuf_leaf_82_clk_tap_0_out on
                 the west edge (0.97, 126.63); VDD 1.83%
    slack        setup -96.3 ps at SS (1,231 endpoints), output setup -9.8 ps
                 on scan_out[5]; every hold item passes
    electrical   125 slew pins at SS (u_r_west_1/_363_/A 461.0 ps), 9 at TT,
                 7 at FF
    routing      1,735 markers in 33 of 37 rule items; 638 M6 shorts of
                 crossing wires with the slices' supply straps
    lvs          188 shorts, no open
    drc          12 rule items, every marker within 5.2 um of the west edge
                 between y = 108 and 116 um

The M7 bend markers of ``top_r10`` are gone. The drop at the west edge rose
with the clocked registers and the port cells packed there; it is the next
grid fix (a strap nearer the edge), not made in this run.

===========================  ==========  ==========
Figure                       top_r10     top_r11
===========================  ==========  ==========
setup at SS (ps)             -111.2      -96.3
hold at FF (ps)              -19.7       +1.5, every hold item passes
port registers from mean     79.0        within 44.4 (passes)
clock slew pins over         11          0
slice scan_in pins rewired   22          0
global-route overflow        12,642      9,037
route violations left        161         1,308
router's checker markers     305         1,735
LVS shorts                   71          188
drc rule items               5           12
IR drop VDD / VSS (%)        1.63/1.91   1.83/2.07
===========================  ==========  ==========

ECO on ``top_r11``
------------------

The ECO stage (``flow/scripts/top_eco.tcl``, run by hand as ``make top-eco``
runs it, in a folder of its own) now first turns hold cells on paths that
miss setup into plain buffers. Its first try removed them and stopped the
incremental router (``GRT-0703``). In the second, 65 cells became BUFx2 and
the repair went::

    before          slow setup WNS  -98.1  TNS -48721.4   fast hold WNS   1.5
    hold cells out  slow setup WNS  -80.7  TNS  -7725.2   fast hold WNS -10.9
    setup           slow setup WNS  -16.4  TNS    -16.4   fast hold WNS -10.9
    hold            slow setup WNS  -16.4  TNS  -2259.5   fast hold WNS   7.9

772 cells were new, resized or moved, and 1,460 nets were routed again with
the others kept (six passes, 29 minutes, 14.1 GB)::

    Number of violations = 10526, 4560, 3995, 2658, 2051, 1849

Its route report reads -112.3 ps of setup at SS (TNS -20,691.6) and +34.8 ps
of hold. Hold repair put two HB4xp67 cells (142 and 128 ps) back on the
``axi_arready[4]`` branch into ``u_ar_west_4/out_valid``, which needs only
about 30 ps at the fast corner: the repair inserts the strongest delay cell
first. With more route violations than ``top_r11`` and a worse WNS, the
result (``top_r11e``) is not the top of record and had no sign-off run.

What was not done
-----------------

Zero global-route overflow was not reached, and the detailed router was
started with 9,037. The crossings were not pre-routed as M6 wires, the
reserved-track fill over the busiest slice is 830 of 950 (above the plan's
85%), and the M6 shorts of crossings with the slices' supply straps were not
traced. The boundary registers of channels 3|4 and 4|5 are 40 to 60 ps off
their slices. No picture of a zero-overflow congestion map exists to commit.
