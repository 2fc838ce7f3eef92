Mistle-EGE bus plan
===================

Every read port enters on the west edge and every tile link leaves on the east
edge, so the buses of a slice pass over the slices between it and its edge.
Over slice k the read and AR buses of the slices east of it and the tiles of
the slices west of it go by. The top may cross a slice only on the reserved M6
tracks, and what does not fit there goes through the slice on feedthrough
lanes. The request bus, credits, ring and scan do not cross any slice, because
they are chained through the slices' own pins.


Crossing signals
----------------

Per slice the buses that reach the edges are:

=========  ==========================================  ===========  ===========
Bus        Signals                                     East-bound   West-bound
=========  ==========================================  ===========  ===========
R          ``axi_rvalid``, ``rid``, ``rdata``,         138          1
           ``rresp``, ``rlast``, and ``axi_rready``
AR         ``axi_arvalid``, ``arid``, ``araddr``,      1            55
           ``arlen``, and ``axi_arready``
tile       ``tile_valid``, ``data``, ``scale``,        147          1
           ``poison``, ``last``, and ``tile_ready``
=========  ==========================================  ===========  ===========

The top carries each slice's east-bound R signals and ``axi_arready`` as one
bundle of 139 bits, its west-bound AR signals and ``axi_rready`` as one bundle
of 56 bits, and its tile as one bundle of 147 bits with ``tile_ready`` on its
own. A slice east of k sends 139 signals east and 56 west over slice k, and a
slice west of k sends 147 east and 1 west. Over slice k that is

* east-bound: 139(7 - k) + 147k,
* west-bound: 56(7 - k) + k.

Over slice 0 this gives 973 + 392 = 1,365 signals, the most of any position.


Lane count
----------

Slice 0 also has the fewest spare tracks to offer. One M6 triplet is 0.192 um,
so a slice of height h has h / 0.192 reserved tracks. We derive the lanes at
the slice's height of 181.44 um, which gives 945 reserved tracks. We fill at
most 85% of them with buses, 803 tracks, and keep the other 142 for the clock
spine, ``ring_clk``, both resets, ``scan_en`` and the router's detours. Over
slice 0, 1,365 - 803 = 562 signals must go through the slice, and the slice
master has that many lanes.

How the lanes are split between the two directions matters only where a
direction has fewer signals than lanes. East-bound traffic grows towards the
east and west-bound traffic shrinks, so slice 7 sets the limit. With only 7
west-bound signals over it, it must carry at least 1,029 - 803 = 226 east-bound
ones on lanes. Any split with at least 226 east-bound lanes therefore keeps
every position within 803 tracks. We give the west-bound direction 56 lanes,
one AR bundle, so that one AR bundle can pass a slice on lanes whole, and the
east-bound direction the other 506. These are ``LANES_W`` = 56 and
``LANES_E`` = 506 in ``ege_pkg``. Over slice 0 the top then routes
973 - 506 = 467 east-bound and 392 - 56 = 336 west-bound signals on M6, 803 in
all.


Lane assignment
---------------

A signal keeps its lane number along the whole strip, so the lane pins of two
placements line up across every channel. East-bound, the R bundle of slice j
crosses slices 0 to j-1 and the tile bundle of slice j-1 crosses slices j to
7. The two never share a slice, so each such pair shares one set of lanes.
The pairs are given lanes in order from slice 7's pair, each bundle from its
bit 0 (``rdata[0]`` or ``tile_data[0]``), and a tile bundle uses at most 139
lanes, as many as an R bundle.

===============  ==============================  ==============================
East lanes       R bundle, over slices           tile bundle, over slices
===============  ==============================  ==============================
0 to 138         slice 7, over 0 to 6            slice 6, over 7
139 to 277       slice 6, over 0 to 5            slice 5, over 6 and 7
278 to 416       slice 5, over 0 to 4            slice 4, over 5 to 7
417 to 505       slice 4 bits 0 to 88, over 0    slice 3 bits 0 to 88, over 4
                 to 3                            to 7
===============  ==============================  ==============================

The rest goes over the slices on M6: the R bundles of slices 1 to 3, bits 89
to 138 of slice 4's R bundle, the tiles of slices 0 to 2, bits 89 to 146 of
slice 3's tile, and bits 139 to 146 (``tile_scale[15:11]``, ``tile_poison``,
``tile_last`` and ``tile_valid``) of the tiles of slices 4 to 6.

West-bound, lanes 0 to 55 carry slice 7's AR bundle over slices 0 to 6. Over
slice 7, lanes 0 to 6 carry ``tile_ready`` of slices 6 down to 0 (slice m on
lane 6 - m), and the top ties the inputs of lanes 7 to 55 (``thru_w_in`` on
slice 7's east edge). Every other AR bundle and every other ``tile_ready``
crossing goes over the slices on M6.


Use per slice position
----------------------

With this assignment every east-bound lane is used in every position and every
west-bound lane in slices 0 to 6. At each channel the 139 east-bound R signals
of one slice end and the 147 signals of one tile begin, so the east-bound M6
count grows by 8 a slice.

=====  ==========  ==========  ==========  ==========  ====  ====  ======  ======
Slice  East-bound  West-bound  East lanes  West lanes  M6 E  M6 W  M6 in   of 945
                                                                   all
=====  ==========  ==========  ==========  ==========  ====  ====  ======  ======
0      973         392         506         56          467   336   803     85.0%
1      981         337         506         56          475   281   756     80.0%
2      989         282         506         56          483   226   709     75.0%
3      997         227         506         56          491   171   662     70.1%
4      1,005       172         506         56          499   116   615     65.1%
5      1,013       117         506         56          507   61    568     60.1%
6      1,021       62          506         56          515   6     521     55.1%
7      1,029       7           506         7           523   0     523     55.3%
=====  ==========  ==========  ==========  ==========  ====  ====  ======  ======

Slice 0 uses all 562 lanes and 803 reserved tracks. Slice 7 leaves 49
west-bound lanes free.


Layers and lanes
----------------

Over a slice the top routes on the reserved M6 tracks only. In its own area and
in the channels it uses M1 to M7, and it changes layer and places repeaters in
the channels. M7 over the slices carries power only.

Inside the slice each lane is an M6 wire on the first track of a triplet (y =
0.080 + 0.192j um from the slice origin), with an input buffer (BUFx8) at its
west or east pin and an output buffer (BUFx6f) at the other, fixed in the rows
nearest the pins, and no register. Its two pins sit on that track on the west
and east edges. The 562 lanes take the middle 562 of the triplets, which leaves
191 below and 192 above, and the 56 west-bound lanes are spread evenly among
the east-bound ones. After global routing each lane's route guides are
replaced by a via stack at each buffer pin and one M6 run between them.
Without this the router took 371 of the 562 lanes down to M4 in run
``slice_r1``, and the worst lane took 110 ps, over its budget. Lanes also
cross over the SRAMs, which block only M1 to M4. The slice's functional pins
are on M4 in the band between the SRAM rows.

Two placements of a lane meet across a channel at the same height, so a signal
that stays on lanes needs only a short M6 jumper in the channel and no
repeater. A signal on a reserved track gets a repeater (BUFx8) in every
channel it crosses and in the area at each end of each crossing, so every top
wire over a slice runs between two repeaters and no unbuffered top segment is
longer than one slice pitch (102.384 um). A signal that moves between a lane
and a reserved track does so in a channel, through that channel's repeater.
The routed top of record, run ``top_r22``, has 7,216 repeaters, each a
BUFx8, which takes 48 to 65 ps for a slice hop at SS routed (run
``top_r14``, commit ``0d2f705``). Each wire between two repeaters keeps to
its track's gcell row in detailed routing: the router's guides of a wire
that global routing moved to another row are replaced by one M6 run along
its own row (``flow/scripts/top_guides.tcl``).

Each signal keeps one reserved track over its whole run, and a station
register passes its signal on at the same height, so a signal crosses every
slice in a straight M6 line and turns only where it meets its pins. The flow
gives out the tracks before global placement, nearest first to the height of
the signal's pins, and fixes each repeater on a row whose pins lie in its
track's gcell of the global router (0.57 um, three reserved tracks). The
tracks within 3 um of mid-height stay free for the clock trunks, and every
gcell that holds one of the slice's M6 supply straps gives up one track to
the top's vias onto it.


Reserved tracks on the routed top
---------------------------------

``make reserved-use`` (``scripts/physical/reserved_use.tcl``) counts the
top's wiring over each slice on a routed database. A net counts over a slice
when it has a wire at least 1 um inside the slice's west and east edges, so
that the pin access at the edges is left out. A track counts as used when
such a wire lies on it, centred and at minimum width. Each net is sorted by
what it carries. A clock or reset net leads back through buffers to
``clk``, ``ring_clk``, one of the two resets or ``scan_en``, and a scan net
is one of the top's own chains on its way back west, which leads forward to
a single scan input. Every other net is a bus net. The table is its run on
the final database of the top of record, run ``top_r22``
(``runs/top_r22.rst``, ``make signoff`` at commit ``4a006ba``). Overlaps
count the tracks on which two nets overlap over the slice, each a short,
and leaving counts the nets that leave the reserved tracks there.

=====  ========  =========  =====  ==========  ======  ======  ========  =======  =========
Slice  Planned   Bus nets   Scan   Clock and   Tracks  of 945  Overlaps  Leaving  Nets in
       on M6     on tracks  nets   reset nets  used                               the strip
=====  ========  =========  =====  ==========  ======  ======  ========  =======  =========
0      803       798        7      7           812     85.9%   0         0        6
1      756       750        8      7           765     81.0%   0         0        6
2      709       703        8      7           718     76.0%   0         0        6
3      662       656        8      7           671     71.0%   0         0        6
4      615       609        8      6           623     65.9%   0         0        6
5      568       562        8      5           575     60.8%   0         0        6
6      521       515        8      5           528     55.9%   0         0        6
7      523       517        8      3           528     55.9%   0         0        6
=====  ========  =========  =====  ==========  ======  ======  ========  =======  =========

The bus nets stay within the plan's 85% at every position (798 of 803 over
slice 0, 84.4% of the tracks). With the top's own scan returns and clock and
reset nets, slice 0's tracks are 85.9% full, 9 tracks over the 85%. The bus
nets on the tracks fall 5 or 6 short of the plan at each position because
the router took that many crossings through the top's own 0.384 um strip
between the die's south edge and the slices, on M2 (for example
``channel_5_6_wire_4446`` under slice 6). The strip belongs to the top, so
the wires are legal, but a slice-long M2 run is slow and was not planned.

The top's eight scan chains also cross every slice on their way back west,
one net a chain, on the reserved tracks (one of them in the strip under
slice 0). ``clk`` crosses slices 0 to 3 on
two nets, its feed to channel 3|4 and the chain back to the west block, and
the ``ring_clk`` tree crosses slices 0 to 4 on two nets. Slice 7 sees only
``clk``, ``rst_n`` and ``scan_en``.

The flow's own assignment reports 825, 834, 787, 740, 690, 640, 593 and
537 signals over slices 0 to 7 (counted over the top's 950 tracks before
global placement, message FLW-0990, in the build of ``top_r22``). That is
3 to 63 more than the routed top carries across each slice, counting every
net in the table and the strip, and the difference has not been traced.

The assignment merges the crossings on both sides of a station register
into one signal only where the register passes one signal through, and the
flow stops before global placement (``FLW-0993``) when a signal would put
two wires over one slice.


Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 30 30

   * - Bus
     - Width
     - Direction
     - Route and layers
     - Stations and repeaters
   * - R
     - 138 + 1 per slice
     - east, ``axi_rready`` west
     - west block to the slice, lanes and reserved M6 over slices, M1 to M7
       in the channels
     - plain register at the west port, a second one in channel 3|4 for
       slices 4 to 7, repeaters in the channels
   * - AR
     - 55 + 1 per slice
     - west, ``axi_arready`` east
     - as R
     - two-entry stage with registered ready at the west port, a second one
       in channel 3|4 for slices 4 to 7, repeaters in the channels
   * - tile
     - 147 + 1 per slice
     - east, ``tile_ready`` west
     - slice to the east block, lanes and reserved M6 over slices, M1 to M7
       in the channels
     - two-entry stage with registered ready at the east port, a second one
       in channel 4|5 for slices 0 to 3, repeaters in the channels
   * - request
     - 170
     - east
     - chained through the slices, M4 pins, across each channel
     - one register in the top and one in each slice, no repeaters
   * - credit
     - 8, 7 between slices
     - west
     - chained, as request
     - one register in each slice, counters in the top
   * - ring
     - 33
     - east
     - chained, as request
     - one register in every node, on ``ring_clk``
   * - scan
     - 8 chains
     - east
     - chained, as request
     - none
   * - clocks, resets and ``scan_en``
     - 5 nets
     - east
     - reserved M6 over the slices, branches in the channels to each slice's
       west pins
     - ``clk`` spine fed to channel 3|4 with one buffer an area and equal
       hops to every consumer, plain ``ring_clk`` tree, resets and
       ``scan_en`` buffered in each channel

``axi_rready`` at a top port is the slice's ``axi_rready`` through as many
registers as its R data passes. The clocks, resets and ``scan_en`` use the
reserved tracks that the buses leave free, at least 142 over every slice.

The ``clk`` spine does not run from the west pin to the east end. Such a
spine loses a buffer hop's delay at every channel, so two neighbouring slices
would be clocked a hop apart. Instead the pin feeds the middle of the strip,
channel 3|4, and two chains run from there to the two ends. Every slice pin
and every group of the top's registers then gets a pad of extra buffers in
its own area, enough to put it four hops from channel 3|4. The specification
gives the structure and its delays in section "Clocks", and the integration
notes give the insertion delays measured on the routed top.


Slice port budgets
------------------

The slice is closed on its own, so each of its ports has a budget, the part
of the cycle used outside the slice. As at the top's ports it is counted from
the mean clock arrival at the slice's registers. An input may arrive up to
its budget after the clock edge, and an output must leave its budget of the
cycle to the logic outside. The minimum is 0 everywhere. Each budget is what
the path outside the slice needs, and the slice keeps the rest of the cycle
less the 27 ps of setup uncertainty.

The request bus and the credit chain run from the registers of one slice
straight to those of the next, across a channel and with no register in the
top. With an output budget of 520 ps a slice keeps 888 - 27 - 520 = 341 ps
from its register to the pin, and with an input budget of 400 ps it keeps
888 - 27 - 400 = 461 ps from the pin to its register. Each budget is then the
neighbour's own part plus 29 ps for the wire across the channel and 30 ps for
the clock skew allowed between the two slices:

* input: 341 + 29 + 30 = 400 ps,
* output: 461 + 29 + 30 = 520 ps.

The ring is built the same way on its 5 ns clock (2,373 or 2,473 ps for the
neighbour, 97 ps of wire and 30 ps of skew), which gives 2,500 and 2,600 ps.

A station path runs between a slice pin and a station register in the top.
The longest one on M6 is slice 0's tile to its station in channel 4|5, which
crosses slices 1 to 4 with a repeater in each channel, about 410 um. Such a
hop gets 360 ps, the same as the top's AXI ports, for the station's clock to
output or setup time, the repeaters, the M6 wire and 30 ps of skew, and the
slice keeps 501 ps. The top times these hops against the slice's timing
views. On ``top_r22`` every hop to or from a slice pin, and every hop
between two stations of the top that crosses slices, closes at sign-off,
where the whole top meets setup by 9.0 ps at SS and hold by 6.9 ps at FF,
and in flat timing with the coupling between the levels (+5.2 ps setup at
SS and +3.8 ps hold at FF, ``make signoff`` at commit ``4a006ba``).

A lane has no register. Its input and output budgets of 380 ps leave
888 - 27 - 380 - 380 = 101 ps from pin to pin for the two lane buffers and
90.72 um of M6. The longest paths on lanes cross three slices: the R and AR
bundles of slice 7 between channel 3|4 and the slice, and the tile of slice 4
to the east port. They take 3 x 101 = 303 ps of the 360 ps that the station
hop has, which leaves 57 ps for the station register and the channel jumpers.

Scan ports get half the shift period (5 ns), and in ``func`` mode half of the
888 ps. The resets are asynchronous. Their assertion must reach the reset
synchronizers within one cycle of their own clock, with the clock latency
ignored, and removal and hold are not timed.

The table gives every port group with its budgets as set in
``constraints/ege_slice.sdc`` and in the slice's sign-off configuration
(``signoff/ege_slice.toml``), and the worst slack that run ``slice_r5`` met
against them at sign-off (commit ``bda52c6``): setup at SS, the worse of the
two modes, and hold at FF, where the two modes agree. All figures are in ps.
An output group's slack is that of its worst port. An input group's is the
worst among the registers whose worst path starts at one of its ports, so an
input whose paths are all beaten by a path from inside does not show.

.. list-table:: Slice port budgets and slack at sign-off (``slice_r5``)
   :header-rows: 1
   :widths: 16 26 9 9 22 9 9

   * - Group
     - Ports
     - Input
     - Output
     - Derivation
     - Setup slack in / out
     - Hold slack in / out
   * - request bus
     - ``req_in_*`` and ``req_out_*``, 170 each
     - 400
     - 520
     - neighbour's 341 or 461, channel wire 29, skew 30
     - +161.6 / +118.7
     - +11.1 / +45.9
   * - credit chain
     - ``crd_in`` (7), ``crd_out`` (8)
     - 400
     - 520
     - as the request bus
     - +269.7 / +147.1
     - +18.6 / +65.4
   * - AXI AR
     - ``axi_arready`` in, ``axi_arvalid``, ``arid``, ``araddr``, ``arlen``
       out (55)
     - 360
     - 360
     - station hop of up to 410 um, skew 30
     - +96.4 / +337.6
     - +28.9 / +49.2
   * - AXI R
     - ``axi_rvalid``, ``rid``, ``rdata``, ``rresp``, ``rlast`` in (138),
       ``axi_rready`` out
     - 360
     - 360
     - as AR
     - +161.3 / +361.3
     - +17.0 / +55.8
   * - tile link
     - ``tile_ready`` in, ``tile_valid``, ``data``, ``scale``, ``poison``,
       ``last`` out (147)
     - 360
     - 360
     - as AR
     - +88.7 / +313.4
     - +21.0 / +48.7
   * - east lanes
     - ``thru_e_in``, ``thru_e_out``, 506 each
     - 380
     - 380
     - 101 across the slice
     - +5.7
     - +27.3
   * - west lanes
     - ``thru_w_in``, ``thru_w_out``, 56 each
     - 380
     - 380
     - 101 across the slice
     - +4.6
     - +28.1
   * - ring
     - ``ring_in_*``, ``ring_out_*``, 33 each, on ``ring_clk``
     - 2,500
     - 2,600
     - neighbour's 2,373 or 2,473, wire 97, skew 30
     - +2,028.8 / +2,109.1
     - +12.1 / +52.7
   * - scan, chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 5,000
     - 5,000
     - half the shift period (444 in ``func``)
     - +202.3 / +236.0 (``func``)
     - +5.5 / +45.1
   * - scan, chain 7
     - ``scan_in[7]``, ``scan_out[7]``, on ``ring_clk``
     - 5,000
     - 5,000
     - half the shift period (2,500 in ``func``)
     - +2,346.2 / +2,305.7 (``func``)
     - +23.4 / +68.2
   * - scan enable
     - ``scan_en``
     - 5,000
     - \-
     - half the shift period
     - not timed
     - not timed
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - 888, 5,000
     - \-
     - one cycle of the own clock to the synchronizers
     - +620.5, +4,920.4 (recovery)
     - not timed
   * - clocks
     - ``clk``, ``ring_clk``
     - \-
     - \-
     - \-
     - \-
     - \-

``scan_en`` is held constant by case analysis in both modes, so sign-off times
no path from it. Five AR outputs are constant in the slice
(``axi_araddr[3:0]``, because rows are read in 16-byte beats, and
``axi_arid[4]``) and have no timed path, and ``axi_rresp[0]`` is not read. The
lanes have the smallest setup slack of the slice, 4.6 ps at
``thru_w_out[54]``. These figures come from the sign-off's own timing records
of ``slice_r5`` and were read at commit ``9f9bbb4``.


Latency per slice
-----------------

The R, AR and tile columns count station registers between the top's port and
the slice's pins. The request column counts the register stages from the top's
request register to slice k's own stage, the credit column the stages from
slice k's credit to the top's counter, and the ring column the ring cycles from
``ring_in`` to the node of slice k.

=====  =====  ======  ========  ============  =======  ======  ====
Slice  R in   AR out  tile out  R in + tile   request  credit  ring
=====  =====  ======  ========  ============  =======  ======  ====
0      1      1       2         3             1        1       1
1      1      1       2         3             2        2       2
2      1      1       2         3             3        3       3
3      1      1       2         3             4        4       4
4      2      2       1         3             5        5       5
5      2      2       1         3             6        6       6
6      2      2       1         3             7        7       7
7      2      2       1         3             8        8       8
=====  =====  ======  ========  ============  =======  ======  ====

Each of the R and tile paths is within the 4 cycles allowed, and their sum is
3 for every slice. A word takes 9 ring cycles from ``ring_in`` to ``ring_out``.

``make latency`` (``scripts/latency/run.sh``) measures these in Icarus on the
RTL with all eight slices fetching real rows. It times every beat between the
top's port and the slice's pins, with ``axi_arready`` and ``tile_ready`` held
high, and fails when a slice's R or tile figure is above 4 cycles or when two
slices have different sums. The table is its run at commit ``9f9bbb4``, whose
RTL is that of the freeze (``450c89d``), and it ended in ``LATENCY PASS``.
Each slice saw 36 R beats (slice 7 saw 40) and 32 tile beats, and
``idx_ready`` was high from edge 3.

=====  ==========  ============  ==========  ==========  ==============  ===============
Slice  R, cycles   tile, cycles  R + tile    AR, cycles  ``axi_rready``  first credit
                                                         at the port     at the top
=====  ==========  ============  ==========  ==========  ==============  ===============
0      1           2             3           1           edge 4          edge 7
1      1           2             3           1           edge 4          edge 8
2      1           2             3           1           edge 4          edge 9
3      1           2             3           1           edge 4          edge 10
4      2           1             3           2           edge 5          edge 11
5      2           1             3           2           edge 5          edge 12
6      2           1             3           2           edge 5          edge 13
7      2           1             3           2           edge 5          edge 14
=====  ==========  ============  ==========  ==========  ==============  ===============

Every beat of a slice took the same number of cycles on each path. An edge
column gives the rising ``clk`` edge after ``rst_n`` rises from which the
signal is high, and the first credit is counted where it leaves slice 0's
``crd_out``. The top-level testbench will give the same figures from its own
runs.
