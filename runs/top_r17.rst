top_r16 and top_r17: one track a crossing, station gates at the lanes
=====================================================================

Both runs start from ``top_r14``'s synthesis and floorplan (the same inputs;
the files were copied) with ``slice_r5``, and run the flow from global
placement on by hand at 8 threads (12 for detailed routing), as ``make``
runs it. ``top_r16a`` is a trial of the ECO's route on ``top_r14i``'s first
round.

Shared reserved tracks: the station merge (top_r16)
---------------------------------------------------

``top_r14l``'s 72 M6 shorts and the V5 and V6 markers at y = 9.8 to
10.2 um came from the track assignment (``flow/scripts/top_tracks.tcl``),
which merged the crossings in the cone of a station register into one
signal on one track. At AR mid station 4 the stage's control nets put the
east-bound ready of ``u_ar_west_4`` into the cone of ``out_data[0]`` to
``[2]`` and ``[53]``, so five signals shared a track and 7 wires lay on 3
tracks over slices 0 to 3 (``runs/top_r14l.rst``).

The merge now joins two signals at a register only when it passes one
through: exactly two crossing signals in its cone, one of them the
register's output, one wholly west of the register and the other wholly
east. (The register loads through an enable, so its output is in its
input's cone too; a first version that wanted one signal on each side
refused 607 registers, all of them through stations.) Each signal's wires
over each slice are then counted, and the flow stops before global
placement (``FLW-0993``) when a signal would put two wires over one slice.
On ``top_r14``'s floorplan, before global placement (``3_3_place_gp.log``)::

    [WARNING FLW-0996] 4 station registers join crossing signals that do not pass through them; not merged
    [INFO FLW-0990] slice 0: 825 of 950 reserved tracks assigned
    [INFO FLW-0990] slice 1: 834 of 950 reserved tracks assigned
    [INFO FLW-0990] slice 2: 787 of 950 reserved tracks assigned
    [INFO FLW-0990] slice 3: 740 of 950 reserved tracks assigned
    [INFO FLW-0991] 1436 crossing signals, 7216 cells moved onto their tracks

The four registers are ``u_ar_mid_4/out_data[0]``, ``[1]``, ``[2]`` and
``[53]``; the signals went from 1,432 to 1,436 and the tracks over slices 0
to 3 from 821/830/783/736 to 825/834/787/740 (the other slices unchanged).
The stop was seen to fail once on a bad input: the old merge
(``TRACK_STATION_MERGE=any``) on the same floorplan stops there::

    [WARNING FLW-0997] the signal of west_wire_886 has a second wire, channel_1_2_wire_628, over slice 1
    ...
    [ERROR FLW-0993] 16 crossing wires over a slice share their signal's track with another wire

This keeps to the bus plan's rule (one reserved track for each crossing
signal) rather than changing the plan; no signal moved to a lane.

The west edge: station outputs down the pin band (top_r17)
----------------------------------------------------------

On ``top_r14l`` 291 of the 375 sign-off markers within 5 um of the west
edge lay at y = 110 to 120 um, beside the AXI pins of ports 4 and 5. The
cells there are no denser than elsewhere along the edge (per 10 um of
height within 8 um of the edge, 375 to 424 station cells and 71 to 112
hold cells from y = 60 to 130 um, on ``top_r14``'s route). What is
different is the wiring that passes: 195 nets with every pin within 8 um
of the edge run vertically through y = 110 to 120 um over more than
20 um, 89 of them from R west station 6 and 96 from station 7.

The R west stations' registers are first-stage registers and stand at
their AXI pins (station 6 at y = 140 to 143 um, station 7 at 159 to
162 um), while the lanes that carry their data into the slices enter
slice 0 at other heights (66 to 76 um for station 6, 40 to 47 um for
station 7). The gate between register and lane pin (an inverter on QN)
had been put by the global placer in the register's column at the lane's
height, so the register's output ran 70 to 120 um down the first 8 um of
the west block::

    u_r_west_6/out_beat[12]   QN at (2.99, 140.00)
      u_r_west_6/_311_  INVx1 at (1.66, 66.02)  ->  u_slice_0 lane pin at (49.68, 69.4)
    u_r_west_7/out_beat[12]   QN at (2.99, 159.17)
      wire3744 BUFx4f at (3.1, 125.1) -> wire3743 BUFx4f at (3.3, 84.1)
      -> u_r_west_7/_311_ INVx1 at (3.5, 40.1)

Of the 137 registers of each of stations 6 and 7, every one had such a
gate more than 15 um away in height, 92 and 100 of them within 8 um of the
edge (17 of station 0's and 47 of station 1's too).

After global placement each gate between a west station register and a
lane pin of slice 0 that stands more than 10 um west of the slice now goes
beside its lane pin, 2 um west of the slice
(``flow/scripts/top_global_place_post.tcl``, ``FLW-0961``: 641 gates), so
that the long wire runs from the register to the slice and the global
router chooses where it turns. ``top_r17`` is ``top_r16`` with this step,
from global placement on. At global route (``5_1_grt.log`` and the
congestion report, whose edge overflows are summed by region)::

    run        GRT overflow   west block   within 10 um of the west edge   setup / hold estimate
    top_r14    12,025         693          194 (116 at y = 105-125)        -1.9 / -11.0 ps
    top_r16    12,065         586           92 ( 87 at y = 105-125)        -2.1 / -18.6 ps
    top_r17    11,851         494            0                             -14.1 / -1.0 ps

The tree needed 3 hold buffers on ``top_r17`` against 87 on ``top_r16``.

Detailed route (top_r17)
------------------------

``top_r17``'s detailed route (12 threads, the flow's limit of five passes
and its guides-tiles pass, ``5_2_route.log``) against ``top_r14``'s::

    run        passes 0 to 5                                   time      peak
    top_r14    41918, 7032, 6007, 791, 377, 316                77 min    26.8 GB
    top_r17    33977, 6207, 5078, 183, 26, 12                  53 min    26.9 GB

Of ``top_r14``'s 316 violations, 263 lay within 5 um of the west edge,
231 of them at y = 105 to 125 um; of ``top_r17``'s 12, two lie there, and
the rest are spread (three M6 shorts, three M3 spacing, two M5 shorts, one
each on M4, M6 and M7). ``make reserved-use`` on the routed database::

    slice         bus   scan  clock  tracks  of all  overlaps  leaving
    u_slice_0     798      7      7     811   85.8%         1        0
    u_slice_1     750      8      7     764   80.8%         1        0
    u_slice_2     703      8      7     718   76.0%         0        0
    u_slice_3     656      8      7     671   71.0%         0        0
    u_slice_4     609      8      6     623   65.9%         0        0
    u_slice_5     562      8      5     575   60.8%         0        0
    u_slice_6     515      8      5     528   55.9%         0        0
    u_slice_7     517      8      3     529   56.0%         0        1

The 14 shared tracks of ``top_r14`` are down to two, ``west_wire_1712``
and ``west_wire_2495`` on the track at y = 22.480 um over slice 0 and
``channel_1_2_wire_908`` and ``net4296`` at y = 71.632 um over slice 1
(not traced). The net leaving the tracks over slice 7 is the clock
spine's ``clk_spine_7_out``, on M5 at x = 849.6 um.

The ECO's route with the kept wires as routed nets (top_r16a)
-------------------------------------------------------------

The ECO's route holds the kept wires as special wiring, which the router
does not judge for every rule against the new wires (``runs/top_r14l.rst``).
``ECO_KEPT_WIRES=routed`` leaves them ordinary routed nets with their
guides, the router's own incremental mode: its first three passes route
only the nets without a wire, and from the fourth on it repairs every
marker that its checker finds and may rip up a kept net to do so.
``top_r16a`` routed ``top_r14i``'s first round that way (its replayed
database, 249 nets to route, 69,452 kept). The first pass had reached 70%
with 2,249 violations after 12 minutes when the router stopped::

    [ERROR DRT-1231] Pin u_tile_east_7/spare_q\[63\]$_DFF_P_/SE does not have access point

a kept net's pin whose access points lie outside the router's window. The
route step now takes the wire off such a net and starts again, up to
``ECO_ROUTE_ATTEMPTS`` times (``FLW-1130``). The second start was stopped
in its first pass, to free the memory for ``top_r17``'s detailed route.
The route step also gives the held nets their guides back after a held
route, so that a later round can take them as routed nets.

The ECO on top_r17
------------------

``top_r17``'s routed database went through ``make top-eco``'s steps by hand
in its own folder, with one change for the third round's route, which kept
the other nets as ordinary routed nets (``ECO_KEPT_WIRES=routed``, now in
``make top-eco``). The first two rounds held the kept wires as special
wiring, as before, and gave them their guides back after the route
(commit ``8db87b4``).

==========================  ==================  ==================  ======================
step                        round 1             round 2             round 3
==========================  ==================  ==================  ======================
slew pins on extracted      29                  82                  80, 1 after the twins
wires, before
edits replayed              42 cells, 64 nets   7 cells, 14 nets    6 cells, 9 nets
nets routed                 199 (69,804 held)   124 (69,886 held)   119 (69,894 kept as
                                                                    routed nets)
router violations           878, 105, 68, 28,   207, 20, 13, 4, 4,  234, 37, 32, 13, 11,
                            ... 4 ... 3         0                   11, 1 ... 1 (pass 20)
==========================  ==================  ==================  ======================

In the first two rounds the router counts only violations that touch the
nets that it routes. In the third it counts every wire, and its first
pass found 234, the markers that the first two rounds' routes and its own
had left beside held wires. Its passes then repaired them down to one,
a short on M5 between slice 7's edge and the clock spine's
``clk_spine_7_out`` at x = 829.1 um, y = 92.7 um. No DRT-1231 stopped it.
The route took 46 minutes at 12 threads and peaked at 40.3 GB in its
guides-tiles passes, against 26.9 GB for the top's own detailed route: a
second large job beside it would not fit in the machine's 48 GB.

The threshold-voltage stage then found one slew pin before its swaps and
none after them, and changed 157 cells' flavor::

    after    slow setup WNS    14.7 TNS       0.0  hold WNS   24.9 TNS      0.0
    after    fast setup WNS   189.2 TNS       0.0  hold WNS    6.1 TNS      0.0
    after    max slew violations 0

SLVT 15,336 of 61,430 logic cells. The flow's route reports at the three
corners (one corner a session)::

    slow     func   setup WNS     13.5  TNS        0.0  hold WNS    24.9
    slow     shift  setup WNS    224.6  TNS        0.0  hold WNS    24.9
    typical  func   setup WNS    133.5  TNS        0.0  hold WNS    14.9
    fast     func   setup WNS    190.5  TNS        0.0  hold WNS     6.1
    fast     shift  setup WNS    467.0  TNS        0.0  hold WNS     6.1

Sign-off of top_r17
-------------------

A whole sign-off of ``top_r17`` (``signoff run signoff/ege_top.toml
--record -j 8``) was started twice. The first stopped when the machine's
disk filled (the ir, sdc, exceptions, clocks and constrained groups ended
in ERROR with "no space left on device"); its lvs group had found nothing
under the lvs pending row, whose row was then taken out. The second ran
26 groups to their end before it was stopped for ``top_r17f``: every one
passed but routing, among them slack, electrical, ir, clocks, lvs,
gatesim and mutants::

    PASS  lvs          7 of 7 items passed, 548 s
    PASS  ir           2 of 2 items passed, 736 s
    OPEN  routing      5 of 6 items passed, 1110 s
            fail rules/Short/M5: 1 in .../routing/violations.txt: clk_spine_7_out and inst:u_slice_7 at 829.116 92.848 um

Its drc group had not ended. The one routing marker is the router's own
last violation.

The clock spine over slice 7 (top_r17f)
---------------------------------------

``clk_spine_7_out`` runs from the spine buffer in channel 6|7 over slice 7
to the next one in the east block, on an M6 track of the clock band. Its
global route changed gcell rows at x = 851.6 um, inside slice 7, where the
top has only M6 (the slice's abstract covers M1 to M5, the straps take
M7), so the detailed router made the change of track through M5 inside
the slice, at x = 849.6 um on the top's route and x = 829.1 um after the
ECO. Every other spine net crosses its slice on one track (92.368 um for
slice 1, 91.024 for 2, 92.752 for 3 and 5, 92.560 for 6).

A new step after the ECO's third round (``flow/scripts/top_spine_fix.tcl``,
in ``make top-eco``) finds each clock spine net whose M6 wire over a slice
lies on more than one track, takes its wire off, and gives it one M6
guide row across the slice (its driver's row, y = 92.34 to 92.91 um here)
with room on M4 and M5 in the gcells beside the slice; its other M5 and M6
guides over the slice go. The ECO's route step then routes it alone with
every other wire held::

    [INFO FLW-1141] clk_spine_7_out changed M6 tracks over slice(s) 7: wire taken off, 27 guides kept, one M6 row at y = 92.34 to 92.91 um across
    [INFO FLW-1142] 1 clock spine nets to route again
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The threshold-voltage stage on the result made the same 157 swaps with the
same slack as on ``top_r17`` (+14.7 ps setup at SS, +6.1 ps hold at FF, no
slew pin). ``top_r17f`` is that database with its final views and GDS.

``make reserved-use`` on ``top_r17f``'s final database::

    slice         bus   scan  clock  tracks  of all  overlaps  leaving
    u_slice_0     798      7      7     812   85.9%         0        0
    u_slice_1     750      8      7     765   81.0%         0        0
    u_slice_2     703      8      7     718   76.0%         0        0
    u_slice_3     656      8      7     671   71.0%         0        0
    u_slice_4     609      8      6     623   65.9%         0        0
    u_slice_5     562      8      5     575   60.8%         0        0
    u_slice_6     515      8      5     528   55.9%         0        0
    u_slice_7     517      8      3     528   55.9%         0        0

No reserved track is shared and no net leaves the tracks (``top_r14l``:
14 shared, ``top_r17``'s route before the ECO: 2 shared, 1 leaving); the
ECO's third round had cleared the two shared tracks with its other
markers.

Sign-off of top_r17f
--------------------

With the routing, lvs and drc rows gone from ``signoff/pending`` (the list
is empty), a whole sign-off (``signoff run signoff/ege_top.toml --record
-j 8``, working tree at ``1e4a544`` with ``slice_r5``, 41 minutes)::

    PASS  lvs          7 of 7 items passed, 548 s
    PASS  ir           2 of 2 items passed, 752 s
    PASS  routing      6 of 6 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 1379 s
    PASS  drc          3 of 3 items passed, 2335 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ege_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items of note from its report:

- routing: 0 violations, 0 shorts, 0 of 70,013 signal nets open.
- lvs: 0 shorts, 0 of 70,015 nets open, 0 of 3,003 ports without a label
  (asap7 has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, not inside ``ege_slice``).
- drc: 0 violations over the deck's 258 rules. The group ran the deck on
  339 of the die's 1,691 windows (``--seed`` draws others), and it does
  not judge 570,241 markers of 19 rules that, as it notes, stock blocks
  break too. A second draw (``--seed 2``) also passes; see below.
- slack: setup +14.2 ps at SS (``axi_arready[5]`` into
  ``u_ar_west_5/out_data[10]``), hold +6.1 ps at FF.
- electrical: no slew or capacitance pin over at SS, TT or FF (worst slew
  314.2 ps at ``u_r_mid_4/_357_/Y`` at SS, 320 allowed).
- clocks: port registers within 35.5 ps of the mean at SS (44.4 allowed).
- ir: 1.70% on VDD and 1.99% on VSS (2.0% allowed).
- mutants: 29 of 30 and 20 of 20, the survivor the row-queue clock
  inversion proved unobservable by ``make formal-rowq``.
- record: 21 figures written to ``runs/signoff.csv`` (setup 14.2 ps, hold
  6.1 ps, 461.0 mW, 1,213,097 um of wire, 8,940.56 um2 of cells).

The project's checks on ``top_r17f`` in the working tree:

- ``make flat-timing`` with ``slice_r5`` and the coupling between the
  levels: ``FLAT PASS: setup WNS 7.2 ps, hold WNS 3.7 ps over the slow and
  fast corners in func and shift modes`` (worst setup path
  ``u_ar_mid_7/in_ready`` into ``u_slice_7``'s AR queue).
- ``make scan-flush``: every chain of both levels flushes (top: 8 chains
  of 454 to 9,451 flops).
- ``make physical-checks``: utilization, SLVT (top 24.9%, 15,336 of 61,542
  cells; overall 18.6%), channels (11.664 um), reserved tracks of the
  slice, and the summed drop (VDD 0.82 + 1.70 = 2.52%, VSS 0.80 + 1.99 =
  2.79%) pass.
- ``make reserved-use``: see above.
- ``make views views-check`` in the working tree at ``6b65d3d``: both
  levels' hand-off views written and read back (``VIEWS ege_slice PASS``,
  ``VIEWS ege_top PASS``; the GDS holds the slice's 197 cells, placed 8
  times, with none that differ).

``top_r17f`` is the top of record. Picture: ``runs/img/top_route17f.png``.

What was not done
-----------------

- No ``make signoff`` from a clean checkout: ``top_r16``, ``top_r17`` and
  ``top_r17f`` were run stage by stage by hand with the commits' scripts
  (placement to routing at 8 threads, routing at 12, as ``make`` pins
  them), from ``top_r14``'s synthesis and floorplan. ``top_r17``'s ECO
  rounds were run by hand script with the round-3 option that
  ``make top-eco`` now sets; ``top_spine_fix.tcl`` then wrote its database
  only when it found a net, and now always writes it. No release is
  declared after 1.0.
- ``ECO_KEPT_WIRES=routed`` was run once to its end (``top_r17``'s third
  round); the retry after DRT-1231 ran only on ``top_r16a``, whose second
  start was stopped.
- The drc group was run once more alone on another draw of windows
  (``signoff run signoff/ege_top.toml --only drc --seed 2 -j 6``, 41
  minutes): ``PASS drc 3 of 3 items passed``, again on 339 of the 1,691
  windows (568,398 markers of the 19 unjudged rules). The two draws
  together do not cover the die; no further seed was run.
- Global routing still ends with 11,851 overflow; the flow keeps it and the
  detailed router clears it.
- The ECO's third round peaked at 40.3 GB. ``make signoff`` runs steps
  side by side, and nothing checks that no other large step runs beside
  this one.
