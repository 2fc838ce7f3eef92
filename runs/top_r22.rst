top_r22: make signoff with an empty build/ at the commit of record
==================================================================

``make signoff`` ran on a clean clone of commit ``4a006ba`` with an empty
``build/``, no file's date changed and nothing else large running beside
it, in 6 h 29 min; 16 steps passed and none failed::

    step fourstate: pass (13 s)          step latency: pass (17 s)
    step formal: pass (22 s)             step slice-final: pass (3680 s)
    step slice-views: pass (154 s)       step signoff-slice: pass (820 s)
    step top-eco: pass (16758 s)         step check-floorplan: pass (3 s)
    step views: pass (375 s)             step scan-flush: pass (404 s)
    step views-check: pass (224 s)       step flat-timing: pass (1127 s)
    step boundary-skew: pass (426 s)     step scan-en-timing: pass (567 s)
    step signoff-top: pass (2723 s)      step physical-checks: pass (27 s)
    signoff: 16 passed, 0 failed (23342 s)

No input of the build differs between ``d21e7fd`` (``top_r21``) and
``4a006ba``; the commits between them change documents only. Every stage
ran in this run: the slice from its RTL, the top from its RTL through
placement, the clock tree, the detailed route, the slew ECO, the flavor
swaps and the flat-timing ECO, then the views, both ``signoff run`` steps
and the project's checks.

The build
---------

Where its logs were compared with the run records of ``top_r19`` and
``top_r21``, the build repeats them:

- the slice signs off with ``slice_r5``'s figures: +4.6 ps of setup at SS,
  +3.7 ps of hold at FF, 42,143 placed cells, 0.82% IR drop on VDD;
- the top's placed database (``3_6_place_repair_timing.odb``) has
  ``top_r19``'s md5 (``f4ec27b3``), and the flow assigns 825, 834, 787,
  740, 690, 640, 593 and 537 reserved tracks over slices 0 to 7 and moves
  7,216 repeaters onto their tracks;
- the clock tree's repair inserts 101 hold buffers and leaves -30.5 ps of
  setup and -17.5 ps of hold; global routing starts with 11,719 overflow,
  and the detailed route goes from 34,502 to 15 violations (1 h 4 min at
  12 threads, 28.6 GB at the peak);
- the six clock trims take the same cells to the same arrivals, and the
  slew ECO's rounds write 111, 17 and 19 edits; the third round routes to
  0 violations (1 h 4 min at 12 threads, 43.9 GB at the peak, the largest
  process of the run: 44.9 GB resident at most, as ``time -v`` reports
  it); 188 threshold-voltage swaps follow;
- the flat-timing ECO replays the 43 edits of ``flow/ege_top/flat_eco.txt``
  (15 cells, 28 nets) without a stop at FLW-1151 or FLW-1152 and routes
  them with 43, 2, 1 and 0 violations in the router's passes (41 min at
  12 threads, 26.3 GB at the peak).

The flow's picture of the routed top (``reports/route.png`` of the
flat-timing ECO) is the same file as ``runs/img/top_route20.png``.

Sign-off and checks
-------------------

::

    SIGNOFF PASS ege_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ege_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    FLAT PASS: setup WNS 5.2 ps, hold WNS 3.8 ps over the slow and fast corners in func and shift modes
    BOUNDARY SKEW PASS: every slice boundary within 30 ps at both corners
    SCAN_EN PASS: scan_en meets setup and hold into every SE pin at the shift period, both levels and flat, both corners
    FLOORPLAN PASS: ege_slice ege_top
    SCAN PASS: every chain of ege_slice and ege_top flushes
    IR_SUM PASS VDD 0.82 + 1.66 = 2.47%, VSS 0.80 + 1.95 = 2.76% (slice + top, at most 3% per rail)
    SLVT PASS slice 17.4%, top 24.7%, overall 18.5% (at most 35%), top from 6_final.odb

Figures
-------

=====================================  ==================  ==================
Figure                                 ``top_r21``         ``top_r22``
=====================================  ==================  ==================
flat setup, SS func / shift            +5.2 / +320.1 ps    +5.2 / +320.1 ps
flat setup, FF func / shift            +192.3 / +503.8 ps  +192.3 / +503.8 ps
flat hold, SS func / shift             +18.1 / +18.1 ps    +18.1 / +18.1 ps
flat hold, FF func / shift             +3.8 / +5.2 ps      +3.8 / +5.2 ps
boundary skew SS / FF                  27.0 / 28.1 ps      27.0 / 28.1 ps
top setup at SS (sign-off)             +9.0 ps             +9.0 ps
top hold at FF (sign-off)              +6.9 ps             +6.9 ps
top placed cells                       62,083              62,083
SLVT share of the top                  24.7%               24.7%
IR drop top VDD / VSS                  1.66 / 1.95%        1.66 / 1.95%
power                                  459.2 mW            459.2 mW
drc markers not judged                 571,357 (18 rules)  571,357 (18 rules)
=====================================  ==================  ==================

The top's mutants group caught 29 of 30 (the survivor is the row-queue
clock inversion of design review M1). After the run, on the final top,
``make ring-clk-arrival`` puts the slices' ``ring_clk`` pins at 348.7 to
442.2 ps (SS), 275.2 to 356.8 (TT) and 236.1 to 311.8 (FF) and the top's
84 ring registers at 549.3 to 559.0, 402.1 to 410.2 and 320.5 to 327.5 ps,
and ``make reserved-use`` counts 812, 765, 718, 671, 623, 575, 528 and 528
reserved tracks used over slices 0 to 7 (slice 0 85.9% full, 798 bus
nets), no track with two nets and no net leaving the tracks: the figures
of ``top_r21``.

``signoff run --release`` was not run on this build. The drc group ran the
deck on 339 of the die's 1,691 windows.
