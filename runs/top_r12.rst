top_r12: the release run
========================

``top_r12`` is the top that the whole ``make signoff`` run of release 1.0
built from a clean checkout at commit ``f660062``, on the same RTL as
``top_r11`` and with the slice rebuilt in the same run (its database is
bit for bit ``slice_r5``'s). A run of the same scripts in the working tree
reached global route an hour ahead of it with identical databases (the
placement's ``3_3_place_gp.odb`` has the same hash), so the choices below were
judged there before the release's own detailed route began.

Changes from top_r11
--------------------

Each change answers a cause that ``top_r11``'s reports show.

- Input port cells. ``top_r11`` packed each input's buffer and first-stage
  register from the die edge inward, and 873 of its 1,308 route violations
  lay in that first 5 um. The chains now start 0.864 um from the edge, their
  cells stand two sites apart and twelve sites stay free between chains in a
  row (``PORT_CELL_INSET``, ``PORT_CELL_STEP``, ``PORT_CELL_GAP``). The west
  band is 17.2 um deep where the AXI pins are densest.
- M6 share in the channels. ``top_r11``'s 0.25 in the channels doubled the
  detailed router's first-pass shorts and cut-spacing markers against
  ``top_r10`` (0.60). The channels take 0.60 again, the west and east blocks
  keep 0.25, and the gcell rows over the slices keep exactly their reserved
  tracks.
- Tap delays. The registers of channels 3|4 and 4|5 came 60 to 90 ps after
  the slices' registers beside them, so each channel has three delay buffers
  fewer (``TAP_DELAYS = 0 0 4 2 5 1 8 3``).
- Setup margin after the tree. The head table's select read +13.0 ps at the
  tree stage and -96.3 ps routed, so the repair after the tree works to
  40 ps (``TREE_SETUP_MARGIN``).
- Hold repair off the input ports' own nets. A delay cell on an input's own
  net delays every branch of it. The nets are marked do-not-touch in odb
  while the hold repair runs. (Marking them through ``get_nets`` stopped the
  tree stage with STA-0100, since it takes no ports.)
- Slice supply straps as obstructions. ``top_r11``'s router laid crossings on
  the slices' M6 supply straps for tens of micrometres without reporting it
  (``west_wire_1712`` on slice 0's VDD strap at y = 16.656 um from x = 49.9
  to 90.6 um), although the slice's abstract has the straps as pins and
  covers their tracks. Sign-off found 649 such shorts. The top now holds each
  strap as an M6 obstruction of its own while the detailed router runs (544
  straps) and removes them before the database is written.

Placement and clock tree
------------------------

Placement repair left +3.7 ps of setup and +7.0 ps of hold with ideal clocks
(``top_r11``: +0.1 and +6.9). With the 40 ps margin the repair after the tree
worked on 1,273 endpoints (778 in ``top_r11``) and ended at +9.2 ps before
hold repair; the stage's closing figures, on the platform's wire estimates,
were -56.0 ps of setup (TNS -3,463.8) and -19.3 ps of hold against
``top_r11``'s -38.1 ps (TNS -17,062.9) and -13.0 ps.

Clock arrivals by area at the tree stage (slow corner, tree wires estimated
on M5, arrival minus the mean of all top registers, 793.6 ps)::

    area          registers   top_r12 median (range)   top_r11 median (range)
    west            4,817      +3  ( -4 .. +15)          -16  (-22 ..  -9)
    channel 3|4     1,006     -45  (-51 .. -40)          +16  (+10 .. +19)
    channel 4|5     1,182     -43  (-50 .. -39)          +21  (+14 .. +26)
    east            2,362     +32  (+28 .. +39)          +14  (+10 .. +20)

Three buffers took about 60 ps off each channel, more than the two that
would have set them level with the slices' registers.

Global route
------------

::

    global route (10 rounds)             overflow   M6      M5     M7
    top_r11                                 9,037   4,776
    top_r12                                12,502   7,732  2,895  1,298

The channels' 0.60 raised M6's overflow in them, as expected, while the
congestion report's gcells (all layers together) went from 3,596 units to
3,044, and the channels' horizontal overflow, at the next slice's west edge,
from 209 to 446 units a channel to 150 to 359. Setup on the global routes read -79.2 ps
(TNS -5,784.3; ``top_r11``: -73.7 ps, TNS -39,228.2) and hold -8.7 ps.

Detailed route
--------------

Six passes at 12 threads, 89 minutes, 27.6 GB at the peak::

    Number of violations = 82233, 9444, 7849, 1494, 928, 813
    top_r11:               84508, 11413, 9244, 2012, 1471, 1308

The first pass is as ``top_r11``'s (V5 cut spacing 12,622 against 12,965, M5
and M6 shorts 7,718 and 7,690 against 7,944 and 7,672), so the channels' M6
share was not what doubled the first pass of ``top_r11`` against ``top_r10``,
as that record supposed. Of the 813 violations left, 453 lie in the west
block, 349 of them still within 5 um of the west edge (M3 143, M4 78, M2
53, M5 40): moving the port cells in did not clear the pins' own access. The
rest is M6 over the slices and in the channels (244).

The flow's route report (own extraction, one corner a session)::

    slow      func   setup WNS  -115.4  TNS -29513.5  hold WNS  23.8
    typical   func   setup WNS    82.7  TNS      0.0  hold WNS  13.2
    fast      func   setup WNS   156.3  TNS      0.0  hold WNS   5.3

Clock arrivals at the slices' boundaries (slow corner)::

    slice   pin    slice registers (view)   top registers within 12 um
    0       462.8   646.6 .. 719.4          687.3 .. 709.0
    3       487.4   671.2 .. 744.0          720.5 .. 738.1
    4       520.4   704.2 .. 777.0          715.6 .. 738.1
    5       532.2   716.1 .. 788.8          715.6 .. 733.5
    7       469.8   653.7 .. 726.4          727.0 .. 749.5

The channels' registers now fall inside the range of the slices' registers
beside them (``top_r11``: 40 to 60 ps after its middle).

The worst setup path is ``axi_arready[4]`` into the AR station's
``spare_valid_q``. Hold repair, held off the port's own net, put its two
HB4xp67 behind the input buffer and behind the first gate instead (165 and
170 ps at SS), so the path missed by 115.4 ps. Keeping the delay off the
port's net moved it one cell down the path and did not shorten it: the
repair does not keep the setup room that its estimates show.

Whole sign-off (release run)
----------------------------

``make signoff`` from the clean checkout ran its steps side by side in 4 h 5
min (slice flow 51 min, top flow 2 h 19 min, the top's sign-off 56 min)::

    step slice-final: pass   step slice-views: pass   step signoff-slice: pass
    step top-final: pass     step views: pass         step views-check: pass
    step scan-flush: pass    step fourstate: pass     step latency: pass
    step formal: pass        step physical-checks: pass
    failed steps: flat-timing signoff-top

The slice's database came out bit for bit ``slice_r5``'s, and its sign-off
ends in SIGNOFF PASS (28 groups). The top's::

    SIGNOFF FAIL ege_top (not signed off): 22 passed; failed: record;
    open: routing, ir, drc, lvs, slack, electrical

The record group failed only on the recorded setup figure (-115.4 ps against
``top_r11``'s -96.3 ps); ``--only slack --record`` renewed it. The lock group
was not applicable in the clean checkout, which has no lock beside it. The
clocks group passes again (every port register within 44.4 ps, no clock slew
pin over), as do equiv, rtl, levels and gatesim. The open groups::

    slack        setup -115.4 ps at SS (1,239 endpoints, axi_arready[4] to
                 u_ar_west_4/spare_valid_q), output setup -34.7 ps on
                 scan_out[3]; every hold item passes (+5.3 ps at FF)
    electrical   139 slew pins at SS, 3 at TT, 3 at FF
    routing      1,229 markers (top_r11: 1,735); 666 M6 shorts, 78 of them
                 with the slices' supply straps (top_r11: 638)
    lvs          171 shorts (top_r11: 188)
    drc          8 rule items, 45 markers (top_r11: 12 items)
    ir           VSS 2.05% at (5.18, 115.29) beside the west pins, VDD 1.79%

Holding the straps as obstructions took the strap shorts from 638 to 78. The
other 588 M6 shorts are two crossings on one reserved track over a slice (154
such tracks, ``make reserved-use``), which the router reported as 244
violations at most. Flat timing with the coupling between the levels reads
-133.6 ps of setup at SS on ``u_r_west_6/out_beat[54]`` to ``u_r_mid_6``
through the slices' lanes, against -99.8 ps on ``top_r11``: the channels'
registers now come about 60 ps earlier, and this crossing lost that much.
Hold is met in both modes at both corners (+5.2 ps at FF, -3.3 ps on
``top_r11``).

Release runs
------------

``signoff run --release`` on the same build, one level at a time::

    SIGNOFF PASS ege_slice: 28 passed
    SIGNOFF FAIL ege_top (not signed off): 23 passed; failed: routing, ir,
    drc, lvs, slack, electrical

The top's record group passes there on the renewed setup figure, and its
failures are the open groups of the whole run, since the release bars allow
nothing open.

ECO on top_r12 (``top_r12e``)
-----------------------------

The ECO stage with its delay cells stepped down by hold slack (commit
``1bd5ec8``) was run by hand on the release's routed top in a folder of its
own::

    before          slow setup WNS -114.8  TNS -28947.5   fast hold WNS  5.3
    hold cells      slow setup WNS -108.8  TNS -12121.8   fast hold WNS  5.3
    setup sizing    slow setup WNS   10.1  TNS      0.0   fast hold WNS  5.3
    hold            slow setup WNS    3.3  TNS      0.0   fast hold WNS 10.5

441 delay cells stepped down (1,322 steps), and 1,182 cells were new,
resized or moved. Its route of 2,388 nets, with every other wire kept, went::

    Number of violations = 8494, 4042, 3568, 2813, 2681, 2482
    slow      func   setup WNS  -34.7  TNS -8539.6  hold WNS  25.9
    typical   func   setup WNS  112.5  TNS     0.0  hold WNS  13.7
    fast      func   setup WNS  174.9  TNS     0.0  hold WNS   7.6

Setup went from -115.4 to -34.7 ps (``axi_rdata[624]`` into
``u_r_west_4/out_beat[112]``) with hold met, but the route violations from
813 to 2,482. No sign-off was run on it, so it is not the top of record and
the ECO stays out of ``make signoff``.

What was not done
-----------------

- No whole sign-off on ``top_r12e``.
- The channels' tap delays were cut by three buffers where two would have
  kept the west-to-mid crossings; not run again.
- The pins' own access in the first 5 um of the west edge (349 violations)
  and the 154 shared reserved tracks over the slices were found and not
  fixed.
- Zero global-route overflow was not reached (12,502).
