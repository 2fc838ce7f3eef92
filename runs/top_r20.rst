top_r20: the flat-timing ECO on the routed top, make signoff
===========================================================

``make signoff`` ran on a clean clone of commit ``ab9277a`` in 2 h 0 min,
16 steps passed and none failed::

    step slice-final: pass (1 s)         step slice-views: pass (0 s)
    step signoff-slice: pass (1283 s)    step top-eco: pass (4040 s)
    step check-floorplan: pass (4 s)     step views: pass (524 s)
    step scan-flush: pass (610 s)        step views-check: pass (305 s)
    step flat-timing: pass (1608 s)      step boundary-skew: pass (484 s)
    step scan-en-timing: pass (666 s)    step signoff-top: pass (3170 s)
    step physical-checks: pass (29 s)    step fourstate: pass (16 s)
    step latency: pass (25 s)            step formal: pass (39 s)
    signoff: 16 passed, 0 failed (7240 s)

The clone's ``build/`` was a copy of ``top_r19``'s build (``make signoff`` at
``2241031``, ``runs/top_r19.rst``), at the same path, so the flow's stages
whose stamps (a hash of each stage's input files and of the stamp before)
were unchanged were taken from that build: the slice (``slice_r5``) and the
top up to the end of its slew ECO, the clock trims and the flavor swaps.
Only the new stage, the flat-timing ECO, ran in the flow; every check and
both ``signoff run`` steps ran in full. Slice placement also depends on the
date of ``flow/scripts/scan_stitch.tcl``, which the clone gives today's
date, so that file was given its last commit's date before the run (its
content is the same in both commits). No run with an empty ``build/`` was
made at this commit; from ``top_r19``'s 5 h 25 min and this stage's 67 min
it would take about 6 h 30 min.

The ECO
-------

``make top-eco`` now ends with ``flow/scripts/top_flat_eco.tcl`` on the
routed, swapped top (``6_1_fill.odb`` of the slew ECO), with the edits of
``flow/ege_top/flat_eco.txt``, replayed and routed by ``top_eco.tcl``:

- ``u_ar_mid_7/_372_``, an AND3x1 that selects the ten data bits of slice
  7's AR mid station behind the west station's ready (nine loads, 22.8 fF,
  190.7 ps of slew at SS on ``top_r19``), becomes AND3x4 (SLVT, as it was);
- each of the 14 ``idx_data`` bits with under 5 ps of flat hold at FF gets
  an HB1xp67 (RVT) after its hold cell, before the AND2 in front of
  ``u_index_port/port_entry_q``. Those paths had 92 to 99 ps of flat setup
  slack at SS.

43 edits (15 cells, 28 nets), no other cell moved, 32 nets routed again
against the 70,412 kept wires as ordinary nets (``ECO_KEPT_WIRES=routed``):
43, 2, 1 and 0 violations in the router's passes, 49 min at 12 threads,
26.5 GB at the peak, no antenna violation. The layout is
``runs/img/top_route20.png``.

Figures
-------

=====================================  ==================  ==================
Figure                                 ``top_r19``         ``top_r20``
=====================================  ==================  ==================
flat setup, SS func                    -8.1 ps             +5.2 ps
flat setup, SS shift                   +320.1 ps           +320.1 ps
flat setup, FF func                    +191.9 ps           +192.3 ps
flat setup, FF shift                   +503.8 ps           +503.8 ps
flat hold, SS func                     +18.1 ps            +18.1 ps
flat hold, SS shift                    +18.1 ps            +18.1 ps
flat hold, FF func                     -3.7 ps             +3.8 ps
flat hold, FF shift                    -1.8 ps             +5.2 ps
boundary skew SS / FF                  27.0 / 28.1 ps      27.0 / 28.1 ps
top setup at SS (sign-off)             +9.0 ps             +9.0 ps
top hold at FF (sign-off)              +6.9 ps             +6.9 ps
top placed cells                       62,069              62,083
SLVT share of the top                  24.7% (15,343)      24.7% (15,343)
IR drop top VDD / VSS                  1.66 / 1.95%        1.66 / 1.95%
power                                  459.2 mW            459.2 mW
=====================================  ==================  ==================

The AR hop of slice 7 (``u_ar_west_7/in_ready`` to ``u_ar_mid_7/out_data``)
now has +36.4 ps of flat setup at SS, and the least flat hold at FF into
the index port's entry register is +5.8 ps, on ``idx_data[35]``, which the
ECO left alone (read in an sta session on this run's netlists and coupled
extractions). The worst flat paths are now ``u_tile_mid_0/in_ready`` into
slice 0's tile scale register (+5.2 ps setup at SS) and ``tile_ready[6]``
into ``u_tile_east_6`` (+3.8 ps hold at FF). The top's own worst paths did
not change: the route reports of the final top give setup +9.0 ps at SS and
hold +6.9 ps at FF, as sign-off does.

Sign-off and checks
-------------------

::

    SIGNOFF PASS ege_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ege_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    FLAT PASS: setup WNS 5.2 ps, hold WNS 3.8 ps over the slow and fast corners in func and shift modes
    BOUNDARY SKEW PASS: every slice boundary within 30 ps at both corners (27.0 ps SS, 28.1 ps FF)
    SCAN_EN PASS: slice 2765.8 / 26.7 ps, top 295.9 / 43.6 ps, flat 124.0 / 33.0 ps (worst of SS and FF)
    FLOORPLAN PASS: ege_slice ege_top
    SCAN PASS: every chain of ege_slice and ege_top flushes
    IR_SUM PASS VDD 0.82 + 1.66 = 2.47%, VSS 0.80 + 1.95 = 2.76%
    SLVT PASS slice 17.4%, top 24.7%, overall 18.5% (at most 35%)

The top's mutants group caught 29 of 30 and 20 of 20, as on ``top_r19``.
The drc group ran the deck on 339 of the die's 1,691 windows.
``runs/signoff.csv`` holds the top's figures of this run.

On the final top, after the run:

- ``make ring-clk-arrival``: the slices' ``ring_clk`` pins at 348.7 to
  442.2 ps (SS), 275.2 to 356.8 (TT) and 236.1 to 311.8 (FF); the top's 84
  ring registers at 549.3 to 559.0, 402.1 to 410.2 and 320.5 to 327.5 ps.
- ``make reserved-use``: 812, 765, 718, 671, 623, 575, 528 and 528 reserved
  tracks used over slices 0 to 7 (slice 0 85.9%, 798 bus nets), no track
  with two nets and no net leaving the tracks.

``signoff run --release`` was not run on this build.
