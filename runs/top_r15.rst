top_r14v to top_r14f: threshold-voltage ECO, AR stations off the pins
======================================================================

``top_r14v`` is ``top_r14``'s routed database with the new threshold-voltage
stage in place of the platform's fill copy. ``top_r15`` is a new run from the
floorplan with the AR west stations kept on the slice side of the west block.
``top_r14e`` is ``top_r14`` after the slew ECO and the threshold-voltage
stage, and ``top_r14f`` is ``top_r14`` through ``make top-final``'s steps as
committed, the threshold-voltage stage with its boundary rounds. All use the
RTL and the slice (``slice_r5``) of ``top_r14``.

top_r14v: setup and hold by threshold voltage
---------------------------------------------

Every ASAP7 cell has the same outline and pins in its R, L and SL flavors,
so a swap between them changes no placement and no wire. The new stage
(``top_vt_eco.tcl`` with the procedures in ``top_vt_swap.tcl``) extracts the
routed top, reads the project's SDC with the port budgets on the built tree,
and then:

- for each endpoint that misses setup by less than the 10 ps margin, steps
  up to two cells of its path one flavor faster, the slowest stages first,
  in rounds until none is left;
- then does the same for the paths through the slices' pins until they
  keep 110 ps (added after ``top_r14v``, see below);
- steps the drivers of the nets over the slew limit one flavor faster;
- steps cells of the paths that keep less than 5 ps of hold one flavor
  slower where their outputs keep 12 ps of setup slack.

A swap whose outputs then lose the other check's margin, and lose slack
against before, is taken back. The platform's fill step only copies the
routed database on ASAP7, so the stage writes ``6_1_fill.odb`` in its
place, and the final report and GDS follow from it.

The stage first read the SDC that the flow writes after routing. There the
same database read a TNS of -1.4 ns at SS where sign-off read -6.4 ns, so
the stage reads the project's SDC instead, as sign-off does, and its
figures before the swaps equal sign-off's on ``top_r14``. On
``top_r14``'s database (``6_1_vt_swap.log``)::

    before   slow setup WNS   -67.7 TNS   -6394.5  hold WNS   27.4
    before   fast setup WNS   183.9 TNS       0.0  hold WNS   -0.8
    setup round 1: 695 paths, 121 cells a step faster; WNS -14.8 TNS -40.3
    setup round 2: 4 paths, 5 cells a step faster; WNS 9.1 TNS 0.0
    setup round 3: 1 paths, 2 cells a step faster; WNS 10.1 TNS 0.0
    slew round 1: 34 drivers, 32 a step faster; 103 slew pins left
    slew round 2: 15 drivers, 5 a step faster; 96 slew pins left
    hold round 1: 3 paths, 6 cells a step slower; hold WNS 9.3
    after    slow setup WNS    10.1 TNS       0.0  hold WNS   34.5
    after    fast setup WNS   192.9 TNS       0.0  hold WNS    9.3

164 cells changed flavor (122 R to L, 29 L to SL, 7 R to SL, 6 L to R), 86
of them HB4xp67 delay cells on the head table's select and the AXI input
chains, 23 scan flops, 27 BUFx2. SLVT cells went from 15,254 to 15,277 of
61,081. The hold miss was the capture of ``low_addr_q[17]`` into
``dir_addr_q[17]`` in ``u_resolve``, whose NOR2x1 was already R: the
launching and capturing flops went from L to R.

``signoff run --only parasitics,slack,electrical`` on the result (the
working tree at ``46d1e4d``)::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row ege_top:slack: remove the row
    figures: setup_slack_ns=0.010096 hold_slack_ns=0.009263
    OPEN  electrical   slew/func: 63 pins over at SS, 51 at TT, 73 at FF

So every setup and hold item passes at sign-off with +10.1 ps and +9.3 ps
(``top_r14``: -67.7 ps and -0.8 ps), and the slew pins fell from 141, 63 and
74. The slew pins left are the scan enable of the east block (91 SE pins on
one BUFx24 behind 78 um of M2 to M4, 366 ps at FF) and the west pins' input
registers, whose SDFHx1 drives its lane inverter and the next flop's SI
about 30 um away (427 ps). Neither is a driver's flavor.

The slew ECO on top_r14
-----------------------

The ECO stage (``top_eco.tcl``) now repairs slew alone, at a 5% margin on
the extracted wires, and routes only the nets that it touched, every other
wire held. Two trials on ``top_r14``'s database in folders of their own:

========================================  ========  ==========  =============
trial                                     new or    nets to     slew pins
                                          resized   reroute     left (flow)
========================================  ========  ==========  =============
repair_design, scan flops held at SDFHx1  52        102         31
repair_design, scan flops free to x4      53        125         8
========================================  ========  ==========  =============

The first trial's route took 18 minutes at 4 threads, 10.7 GB, and its own
nets went through 1,502, 309, 210, 63, 59 and 59 violations; 41 router
markers were left, 30 of them within 5 um of the west edge. The second
repair was not routed on ``top_r14``.

Flat timing and the paths through the slices
--------------------------------------------

``make flat-timing`` on ``top_r14v`` with ``slice_r5`` (coupled extraction)
read -37.2 ps of setup at SS in func (``top_r14``: -91.1 ps, TNS -216.1
against -8,094.4 ps) and met hold at FF (+5.3 ps). The worst path is still
the R stations' west-to-mid hop, ``u_r_west_6/out_beat[24]`` to
``u_r_mid_6``, and the top's own timing gives the same path +66.3 ps: the
slices' Liberty views time the lanes 103.5 ps more kindly than flat timing
with the coupling between the levels. The second is ``scan_in[3]`` into
slice 0's chain, +39.0 ps at the top and -29.7 ps flat. The stage therefore
swaps the paths through the slices' pins on to 110 ps of setup slack, after
the ordinary rounds. On ``top_r14``'s database that took 197 more cells
(SLVT 15,445 of 61,081) and left 8 such paths below 110 ps with no cell left
to step.

In the same trial ``sta::worst_slack`` read -3,526 ps after the second of
these rounds while every path that ``report_checks`` gave met setup; the
stage's figures are now summed from ``find_timing_paths``.

top_r15: the AR west stations on the slice side
-----------------------------------------------

On ``top_r14`` global placement had put AR west stations 4 and 5 against
their AXI pins (cells within 5 um of the edge: 194 and 219 of 371) and the
other six 40 to 46 um in. An AR station takes its request from the slice
side and sends it to the pins, so either end suits it, and the 184 route
markers at y = 115 to 120 um stood among these two stations' cells and the
R stations' input registers. ``top_r15`` (commit ``4ba3c86`` with
``top_r14``'s synthesis, from the floorplan, 8 threads to global route)
gives the AR stations a region from x = 20.3 um for global placement only
and hands their cells back to the west block's region before legalization,
since the detailed placer stops on a region nested in another (DPL-0017).

All eight stations then stood at x = 39 to 46 um, and no marker was left
within 5 um of the west edge. But the router jammed inside the block::

    global route   overflow 12,221 (M6 7,758, M5 2,606, M7 1,154),
                   setup -20.9 ps, hold -12.1 ps
    detailed route Number of violations = 47477, 12878, 11242, 4715,
                   3970, 3740 (101 minutes at 12 threads)

=====================================  =============  ===========
router markers                         ``top_r14``    ``top_r15``
=====================================  =============  ===========
within 5 um of the west edge           227            0
rest of the west block                 14             3,296
over the slices                        2              4
channels                               25             25
=====================================  =============  ===========

2,917 of the 3,296 lie at x = 35 to 45 um and y = 100 to 120 um, where
stations 4 and 5 now met ``u_resolve``, the tables and ``u_steer``: the
markers' sources there are cells of ``u_resolve`` 1,632 times,
``u_ar_west_*`` 1,333, ``u_tables`` 809 and ``u_steer`` 355. The region was taken out again (commit
``e22caba``), and ``top_r15`` is not a top of record. Its routed database
went through the threshold-voltage stage as well (-58.5 to +10.5 ps of
setup, hold +5.7 ps, 398 swaps), which shows the stage on a second
placement. Picture: ``runs/img/top_route15.png``.

top_r14e: slew ECO and threshold voltage on top_r14
---------------------------------------------------

``top_r14e`` is ``top_r14``'s routed database through ``make top-eco``'s
steps, run by hand in a folder of their own at commit ``3be7709``: the
slew repair, the route of the nets that it touched, then the
threshold-voltage stage, the final report and the GDS.

Repair (``eco_repair.log``)::

    [INFO RSZ-0034] Found 65 slew violations.
    [INFO RSZ-0039] Resized 16 instances.
    [INFO RSZ-0038] Inserted 36 buffers in 65 nets.
    [INFO FLW-1103] 53 cells new, resized or moved, 125 nets to reroute

The route held 69,466 nets' wires as 1,343,186 special shapes and routed
235 nets in 11 minutes at 8 threads::

    Number of violations = 1602, 311, 239, 79, 46, 46

38 markers in the routed nets' own report, 37 of them in the west block.
The threshold-voltage stage then read (``6_1_vt_swap.log``)::

    before   slow setup WNS   -71.9 TNS   -6362.1  hold WNS   27.5
    before   fast setup WNS   184.0 TNS       0.0  hold WNS   -0.6
    before   max slew violations 40
    after    slow setup WNS    10.1 TNS       0.0  hold WNS   24.6
    after    fast setup WNS   192.9 TNS       0.0  hold WNS    9.3
    after    max slew violations 29

297 cells changed flavor; SLVT 15,409 of 61,117 logic cells (25.2%). The 29
slew pins left are scan enables in ``u_tile_east_3`` behind the ECO's own
new buffers, whose routed wires came out longer than the repair's estimate
(up to 351.5 ps), and four inputs in ``u_r_west_2`` (332.1 ps).

A whole sign-off of ``top_r14e`` was started (``--record -j 8``) and
stopped after 28 minutes, once its routing group had reported: 42,143
markers of the router's checker against ``top_r14``'s 362, 22,041 of them
in the channels, 18,457 in the west block and 1,572 in the east block, far
more than the 235 nets that the ECO routed could carry::

    23,625 Min Area/M2    4,374 Min Area/M5   4,148 Corner Spacing/M3
     3,050 Min Area/M4    2,785 Corner Spacing/M4
     2,260 Min Area/M3      779 Corner Spacing/M2

By then every slack item had passed (36 of 36), electrical had 8, 14 and 29
slew pins at SS, TT and FF, and lvs 52 shorts (``top_r14``: 36) with four
M2 wires of the database missing from the GDS, all on nets that the ECO
routed (``net7717`` at 9.114, 93.267 um among them). Flat timing with the
coupling between the levels read -15.7 ps of setup at SS on one endpoint
and met hold; every scan chain flushed. The route step holds every kept
net's wire as special wiring and attaches the wire again afterwards, and
the minimum-area and corner markers say that the restored wires no longer
meet those rules where the router had met them. ``top_r14f`` below shows
that the extraction before the repair, not the route, does this. The ECO
stays out of ``make signoff``, and ``top_r14e`` is not a top of record.

top_r14f: the extraction re-encodes the wires
---------------------------------------------

``top_r14f`` is ``top_r14``'s routed database through ``make top-final``'s
steps at commit ``3be7709``, where the threshold-voltage stage wrote the
database that it had extracted. It changed no wire and no placement, only
347 cells' flavors, and yet its whole sign-off (stopped after the routing
group, 36 minutes) read 42,136 checker markers, as many as ``top_r14e``,
and lvs found four M2 wires of the database missing from the GDS
(``net7717`` at 9.114, 93.267 um among them; ``top_r14``'s lvs had passed
that item). The final DEF shows why. ``top_r14`` writes ``net7717`` as::

    + ROUTED M2 ( 9117 93267 0 ) ( 9120 * )
      NEW M2 ( 9120 93267 ) ( 9369 * )
      ...
      NEW M2 ( 9369 93735 ) RECT ( -23 -9 0 9 )  ;

and ``top_r14f`` as one path without the ``RECT``::

    + ROUTED M1 ( 9369 93735 ) VIA12 VIA23 ( * 93267 ) VIA23 ( 9120 * ) ( 9117 * 0 ) ;

The extraction reorders each net's wire in the database, and written back
that way the router's minimum-area patches are gone. The stage now runs in
two sessions: it chooses the swaps on an extracted copy and writes them to
``6_1_vt_swaps.txt``, and a second session applies them to the routed
database as read. The ECO's repair step extracts and writes its database
in the same way, which explains ``top_r14e``'s markers and likely the route
violations that every earlier ECO added (``top_r12e``: 813 to 2,482); it
was not changed in this session.


top_r14g: the top of record
---------------------------

``top_r14g`` is ``top_r14``'s routed database through ``make top-final``'s
steps at commit ``645d805``: the same 347 swaps as ``top_r14f``, chosen on
an extracted copy and applied to the routed database as read. Its final
DEF writes every wire as ``top_r14`` does. Whole sign-off (``signoff run
signoff/ege_top.toml --record -j 8``, working tree at ``645d805`` with
``slice_r5``)::

    SIGNOFF OPEN ege_top (not signed off): 25 passed; open: routing, drc,
    lvs, electrical

=======================  ================  ================
group                    ``top_r14``       ``top_r14g``
=======================  ================  ================
slack                    -67.7 / -0.8 ps   +9.4 / +9.3 ps
electrical (SS/TT/FF)    141 / 63 / 74     63 / 51 / 73
routing                  362 markers       362 markers
lvs                      36 shorts         36 shorts
drc                      5 items, 21       5 items, 21
ir (VDD / VSS)           1.77% / 1.99%     1.77% / 1.99%
=======================  ================  ================

The project's checks on it: every scan chain flushes (``make scan-flush``),
SLVT 25.2% of the top's cells (15,445 of 61,193) and channels of 11.664 um
pass (``make check-slvt``, ``make check-channels``), and the summed drop
passes (``make check-ir-sum``: VDD 0.82 + 1.77 = 2.58%, VSS 0.80 + 1.99 =
2.79%). Flat timing with the coupling between the levels (``scripts/flat_timing/run.sh``
on ``top_r14g``'s netlist with ``top_r14``'s coupled extraction, whose wires
are the same) reads -15.7 ps of setup at SS in func on one endpoint,
``scan_in[3]`` into slice 0's chain (+39.0 ps in the top's own view), and
+5.3 ps of hold at FF; shift meets setup by 196.6 ps. The R stations'
west-to-mid hops, -91.1 ps on ``top_r14``, now meet.

What was not done
-----------------

- No ``make signoff`` from a clean checkout on these commits, and no hand-off
  views of ``top_r14g``; release 1.0 stays ``top_r12``.
- The slew ECO's repair step still extracts and writes the same database,
  so its route cannot be judged until that is split as the
  threshold-voltage stage now is.
- The pin access beside AR station 5 and R station 4 and the 14 shared
  reserved tracks at y = 9.8 to 10.2 um are as on ``top_r14``.
- The flavor swaps cannot fix the two slew classes left (the west pins'
  input registers and the east block's scan enable); both need new cells.
