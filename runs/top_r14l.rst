top_r14h to top_r14l: the slew ECO replayed on the routed database
==================================================================

All runs here start from ``top_r14``'s routed database (commit ``0d2f705``,
``runs/top_r13.rst``) with the RTL and the slice (``slice_r5``) of
``top_r14``. Each went through the ECO steps by hand in a folder of its own,
as ``make top-eco`` runs them, with the scripts of the commit named.

The ECO in three sessions
-------------------------

``top_r14e`` and ``top_r14f`` (``runs/top_r15.rst``) showed that a database
written back after extraction loses the router's minimum-area patches. The
threshold-voltage stage was split for that reason, and the slew ECO
(``flow/scripts/top_eco.tcl``) is now split the same way:

- ``choose`` extracts the routed top, runs ``repair_design`` at the margin
  ``ECO_SLEW_MARGIN`` and the ECO's own sizing steps, legalizes, and writes
  every cell that is new, resized or moved and every net whose pins changed
  to an edit list (``5_eco_1_edits.txt``). It writes no database.
- ``apply`` reads the routed database as it was written by the router,
  makes the same edits with odb calls, checks that every listed net has
  exactly the listed pins, and marks for rerouting the listed nets and the
  nets of the changed cells (their wires are destroyed, guides from an
  incremental global route).
- ``route`` holds every other net's wire as special wiring, routes the
  marked nets, and attaches the held wires again, as before.

A round writes ``ECO_OUTPUT`` from ``ECO_INPUT``, so rounds can follow each
other. A new step in ``choose`` also makes each small top buffer (BUFx2 to
BUFx4) that drives a slice input on a path with less than 110 ps of setup
slack a BUFx4f. Flat timing's last miss on ``top_r14g`` was ``scan_in[3]``
into slice 0, whose input buffer was a BUFx2 before about 45 um of wire.
The first round of ``top_r14i`` found the seven ``scan_in`` input buffers
(``input1335`` to ``input1341``) and nothing else.

Two things went wrong on the way. The first replay counted ``VDD`` and
``VSS`` as changed nets, since a new cell's supply pins join them; supply
nets are now left out of the list, and ``global_connect`` joins the new
cells. In a second round, nets of a cell resized in place got no guide
(24 of 206 on ``top_r14k``), because the route step clears the guides of the
nets that it holds and the incremental global route only redoes nets whose
pins it saw change. When that happens, the apply step now routes the whole
top globally once more.

top_r14h and top_r14j: the west markers cannot be rerouted alone
----------------------------------------------------------------

``top_r14`` ends its detailed route with 316 violations, 282 of the
router's markers in the west block, where the router's next pass would
need more memory than the machine has. With the other wires held, the
ECO's route can afford more passes, so two trials rerouted the nets there
as well, at 12 threads and up to 20 passes:

=============  ===============================================  =========  ======================================
run            nets added to the ECO's own                      nets       violations, passes 1 to 7
=============  ===============================================  =========  ======================================
``top_r14h``   the nets named at each west-block marker          145        4857, 1318, 1225, 1024, 960, 923, 907
``top_r14j``   every net with a pin in x < 6 um at y = 108 to   1,613      5982, 2998, 2766, 1995, 1543, 1353,
               121 um and 74 to 84 um                                      1283
=============  ===============================================  =========  ======================================

Both were stopped after the seventh pass. Each pass took the count down by
a few percent only, far above the 282 markers that the top's own route had
left there: with their neighbours' wires held, the rerouted nets have less
room than the whole route had. The options stay in ``top_eco.tcl``
(``ECO_DRC_REPORT``, ``ECO_REROUTE_WINDOWS``), and ``make top-eco`` uses
neither.

top_r14i: two rounds at 5%
--------------------------

``top_r14i`` ran two rounds at a slew margin of 5%, then the
threshold-voltage stage, the final report and the GDS (commit ``28daced``).

==========================  ==========================  =======================
step                        round 1                     round 2
==========================  ==========================  =======================
slew violations found       65                          22
resized, new buffers        16, 36 (and 7 BUFx4f, 1     2, 7
                            BUFx8)
cells and nets edited       60 cells, 71 nets           9 cells, 13 nets
nets rerouted               139                         21
router violations           1555, 370, 293, 112, 71     652, 215, 165, 96, 88,
                            ... 38 (pass 14) ... 113,   88, 17, 17, 16
                            60, 55 (pass 20)
time, peak memory           28 min at 12 threads,       9 min
                            19.7 GB
==========================  ==========================  =======================

The router's count in round 1 rose again from 38 to 113 at pass 17 and
ended at 55. 33 of the 43 markers in its report lie at x < 10 um and
y = 110 to 120 um, where the first round had made 16 of R station 4's and
6's input registers SDFHx2.

The threshold-voltage stage then read 57 slew pins, all but five of them
scan enables in the east block behind the new buffers (``u_tile_east_3``,
``_4`` and ``_5``, up to 339 ps at FF). The second round had put a BUFx24
on them, whose wires had read 304 ps on the repair's estimate. Whole
sign-off (``signoff run signoff/ege_top.toml --record -j 8``)::

    OPEN  electrical   9 of 13 items passed
      fail slew/func/TT: 2 pins over; worst u_tile_east_4/spare_q[44]$_DFF_P_/SE 0.3201 ns
      fail slew/func/FF: 53 pins over; worst u_tile_east_4/spare_q[44]$_DFF_P_/SE 0.3378 ns
    PASS  slack        36 of 36 items passed
    OPEN  lvs          6 of 7 items passed
      fail shorts: 47 shorts

Every slack item passed (+10.1 ps setup at SS, +9.3 ps hold at FF). The
routing group read 569 markers, drc 8 rule items with 90 markers and lvs
47 shorts (``top_r14g``: 362, 5 items with 21, and 36); see Held wires
below. Flat timing with the coupling between the levels met for the first
time (``make flat-timing`` on ``top_r14i``'s netlist with ``slice_r5``)::

    slow   func   setup      5.1  scan_in[3] -> u_slice_0/u_fetch/fill_r_data[120]$_SDFF_PN0_/SI
    FLAT PASS: setup WNS 5.1 ps, hold WNS 5.3 ps over the slow and fast corners in func and shift modes

The BUFx4f at ``scan_in[3]`` took that path from -15.7 to +5.1 ps.

top_r14k: the second round at 12%
---------------------------------

``top_r14k`` took ``top_r14i``'s first round and ran the second at a slew
margin of 12%, so that the repair would aim under the limit by more than
the routed wires had added. It found 114 slew violations, resized 23 cells
and put in 78 buffers, and 206 nets were rerouted (router: 2474 ... 30 at
pass 17, then 75, 71, 68, 68). The repair rebuilt the east block's
scan-enable trees, and the threshold-voltage stage read 56 slew pins, 42
of them in ``u_tile_east_5`` at up to 396.7 ps. The run was stopped before
its GDS.

top_r14l: loads split between twin buffers
------------------------------------------

The east block's scan-enable nets are long and on the lower metals, so
their slew comes from the wire, and the repair's estimate of a new wire
there came out 11 to 40% short. ``top_r14l`` adds a third round to
``top_r14i``'s two, at a margin of 5%, with a new step ahead of the repair
(``ECO_SPLIT_LOADS = 16``): on the extracted wires, each buffer whose net
has pins over the limit and at least 16 loads gets a twin of the same
size for the northern half of its loads, and each of the two is placed at
the centre of its own loads (``eco_3_choose.log``)::

    before       max slew violations 57, max capacitance violations 0
    [INFO FLW-1127] 5 nets over the slew limit, 3 buffers given a twin for half their loads
    split loads  max slew violations 2, max capacitance violations 0
    [INFO FLW-1103] 6 cells new, resized or moved, 9 nets to reroute

The route of the nine nets ended with 8 violations (4 from pass 12 to 16),
and the threshold-voltage stage found no slew pin before its swaps for
setup and hold::

    before   max slew violations 2
    after    slow setup WNS    10.1 TNS       0.0  hold WNS   24.6
    after    fast setup WNS   192.7 TNS       0.0  hold WNS    9.3
    after    max slew violations 0

303 cells changed flavor; SLVT 15,405 of 61,127 logic cells.

Whole sign-off (``signoff run signoff/ege_top.toml --record -j 8``, working
tree at ``b460c7e`` with ``slice_r5``, 42 minutes)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row ege_top:electrical: remove the row
    PASS  slack        36 of 36 items passed
    OPEN  lvs          6 of 7 items passed
            fail shorts: 49 shorts
    OPEN  routing      4 of 36 items passed
    OPEN  drc          3 of 11 items passed
    SIGNOFF FAIL ege_top (not signed off): 25 passed; failed: electrical; open: routing, drc, lvs

With the electrical row taken out, ``signoff run --only electrical`` reads
``PASS electrical 13 of 13 items passed``.

=======================  ================  ================  ================
group                    ``top_r14g``      ``top_r14i``      ``top_r14l``
=======================  ================  ================  ================
slack (setup / hold)     +9.4 / +9.3 ps    +10.1 / +9.3 ps   +10.1 / +9.3 ps
slew pins (SS/TT/FF)     63 / 51 / 73      0 / 2 / 53        0 / 0 / 0
routing                  362 markers       569 markers       585 markers
lvs                      36 shorts         47 shorts         49 shorts
drc                      5 items, 21       8 items, 90       8 items, 100
ir (VDD / VSS)           1.77% / 1.99%     1.76% / 1.99%     1.76% / 1.99%
flat setup / hold        -15.7 / +5.3 ps   +5.1 / +5.3 ps    +5.1 / +5.3 ps
=======================  ================  ================  ================

The project's checks on ``top_r14l``: every scan chain flushes, SLVT 25.2%
of the top's cells (15,405 of 61,239), channels of 11.664 um, no M6 shape
near a reserved track inside the slice, summed drop 2.58% on VDD and 2.79%
on VSS (``make physical-checks``), and flat timing passes::

    FLAT PASS: setup WNS 5.1 ps, hold WNS 5.3 ps over the slow and fast corners in func and shift modes

``make reserved-use`` gives the same table as on ``top_r14`` (``doc/bus_plan.rst``).
``top_r14l`` is the top of record, and ``make signoff`` now ends the top
with ``make top-eco``. Picture: ``runs/img/top_route14l.png``.

Held wires
----------

The route holds the kept wires as special wiring, and the router does not
judge every rule against special wiring. ``top_r14i``'s routing group
found 569 markers against ``top_r14g``'s 362, while the router had reported
55 and 16 violations in the ECO's own nets. 73 are corner-spacing markers,
which ``top_r14g`` did not have, and 37 of them name a net of the edit lists.
On ``top_r14l`` there are 585 (487 in the west block, 375 of them within
5 um of the west edge; 86 corner-spacing markers; 72 M6 shorts), and 84 name
a net of the three edit lists. The drc group's new corner-to-corner items
(M2.S.6, M3.S.6) are the same markers in the layout deck. A route that
keeps the held nets as ordinary wiring would judge them, but on
``top_r9b`` the router then met about 500,000 violations in its first pass
(``runs/top_eco.rst``), and that was not tried again.

Shared reserved tracks
----------------------

The 72 M6 shorts of ``top_r14`` (63 of them) and the V5 and V6 markers at
y = 9.8 to 10.2 um were traced on ``top_r14``'s databases, without a flow
run. Gcell row 17 (y = 9.690 to 10.260 um) has three reserved tracks over
each slice and no strap, and the track assignment (``top_tracks.tcl``) gave
out exactly three. But one of the three was a group of five crossing
signals. The assignment merges the crossings on both sides of a station
register into one signal when the nets between them have fewer than 8 pins.
At AR mid station 4, ``u_ar_mid_4/out_data[0]`` to ``[2]`` and ``[53]`` reach
``channel_3_4_wire_3121`` (the last hop of the east-bound ready from
``u_ar_west_4``) within three gates before D, through the stage's control
nets, so the ready and ``ar_at_mid_w[168]`` to ``[170]`` and ``[221]``
became one signal on one track. Its 25 repeaters went into row 17, and the
guides kept their wires there: 7 wires on 3 tracks over each of slices 0
to 3. Every other row holds no more wires than its tracks. These signals sit
so low because none of their ends has a height of its own, so their wanted
height is the die's middle, inside the clock band, and only the low rows
were left when their turn came.

The fix is for the next run from the floorplan and is not tried yet: merge
only a signal that passes through the register (one group on the D side
wholly west of it, one on the QN side wholly east, or the reverse), count
wires rather than groups over each slice, and stop before global placement
when a group would put two wires over one slice. It costs four more tracks
over slices 0 to 3, so tracks used over slice 0 would go from 807 to about
811 of 945, and bus nets stay at 798, under the plan's 803. The other 9 M6
short markers, at y = 53.2, 71.6 and 84.1 um, lie in rows within their
capacity and were not traced.

What was not done
-----------------

- No ``make signoff`` from a clean checkout, and no hand-off views of these
  runs; release 1.0 stays ``top_r12``.
- ``top_r14i``, ``top_r14k`` and ``top_r14l`` were run by hand with the
  commits' scripts, not by ``make top-eco``; the placement and route they
  start from are ``top_r14``'s, built at 4 threads by hand. ``top_r14l``'s
  first two rounds are ``top_r14i``'s, run before the apply step's fallback
  to a whole global route and the lock of moved cells in the legalization
  were added; neither acts on those rounds' edits.
- The router's count rose again after pass 16 in every ECO route (38 to 55
  in ``top_r14i``'s first round, 4 to 8 in ``top_r14l``'s third). Fewer
  passes would have left fewer violations; the make target keeps 20, as
  run.
- The pin access beside AR station 5 and R station 4 and the 14 shared
  reserved tracks are as on ``top_r14``. Global routing still starts with
  12,025 overflow.
