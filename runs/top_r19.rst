top_r19: make signoff from a clean checkout with the levelled clock tree
========================================================================

``make signoff`` ran whole on a clean clone of commit ``2241031`` with an
empty ``build/``, its steps side by side, in 5 h 25 min::

    step slice-final: pass (3923 s)      step slice-views: pass (226 s)
    step signoff-slice: pass (877 s)     step top-eco: pass (12670 s)
    step check-floorplan: pass (4 s)     step views: pass (439 s)
    step scan-flush: pass (455 s)        step views-check: pass (246 s)
    step flat-timing: FAIL (1272 s)      step boundary-skew: pass (425 s)
    step scan-en-timing: pass (557 s)    step signoff-top: pass (2685 s)
    step physical-checks: pass (24 s)    step fourstate: pass
    step latency: pass                   step formal: pass
    signoff: 15 passed, 1 failed (19528 s)

The top is the flow of ``top_r18`` (``runs/top_r18.rst``) built by ``make``:
the slice pins levelled in the tree, the leaves resized on the global
routes and the six trims of ``CLOCK_TRIM`` on the routed top. The slice
rebuilt as ``slice_r5``. The top's placement is ``top_r17f``'s (same
``3_6_place_repair_timing.odb``, md5 ``f4ec27b3``), and every line that was
compared with ``top_r18``'s logs is the same: the tree's pads and its repair
(-30.5 ps setup, -17.5 ps hold, 101 hold buffers), the leaf levelling, the
detailed route (34,502 to 15 violations, 62 min at 12 threads, 28.8 GB at
the peak), the six trims with their cells and arrivals, the third ECO round
(0 violations) and the 188 threshold-voltage swaps. The spine fix found no
clock spine net to route again. The layout is
``runs/img/top_route19.png``.

Sign-off
--------

::

    SIGNOFF PASS ege_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ege_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock group is not applicable outside the project's folder, as in
release 1.1. ``runs/signoff.csv`` now holds the top's figures of this run.

==============================  ==================  ==================
Figure                          ``top_r17f``        ``top_r19``
==============================  ==================  ==================
setup at SS (sign-off)          +14.2 ps            +9.0 ps
hold at FF (sign-off)           +6.1 ps             +6.9 ps
slice ``clk`` pins at SS        449.9 to 522.1 ps   437.1 to 471.8 ps
boundary skew SS / FF           62.4 / 51.2 ps      27.0 / 28.1 ps
flat setup / hold               +7.2 / +3.7 ps      -8.1 / -3.7 ps
SLVT share of the top           24.9%               24.7% (15,343)
IR drop top VDD / VSS           1.70 / 1.99%        1.66 / 1.95%
power                           461.0 mW            459.2 mW
==============================  ==================  ==================

The route reports of the final top (``route_slow.rpt``, ``route_fast.rpt``)::

    slow  func   setup WNS      9.0  TNS        0.0  hold WNS    22.3
    fast  func   setup WNS    188.3  TNS        0.0  hold WNS     6.9

Hold at FF after the trims is +6.9 ps in sign-off and in the route report.
Two of the six trimmed cells are SLVT (``clk_tap_0`` and
``clk_slice_pad_3_2``), because the trim takes any threshold voltage.

Project checks
--------------

::

    BOUNDARY SKEW PASS: every slice boundary within 30 ps at both corners (27.0 ps SS, 28.1 ps FF)
    SCAN_EN PASS: slice setup 2765.8 / hold 26.7 ps, top 295.9 / 43.6 ps, flat 120.8 / 32.6 ps (worst of SS and FF)
    FLOORPLAN PASS: ege_slice ege_top
    IR_SUM PASS VDD 0.82 + 1.66 = 2.47%, VSS 0.80 + 1.95 = 2.76%
    SLVT PASS slice 17.4%, top 24.7%, overall 18.5% (at most 35%)
    FLAT FAIL: slow func setup WNS -8.1 ps; slow func crossing setup WNS -8.1 ps;
      fast func hold WNS -3.7 ps; fast shift hold WNS -1.8 ps

The scan_en run times 7,145 flop and 99 clock-gate SE pins in the slice,
9,435 flop SE pins and the eight slices' ``scan_en`` pins at the top, and
66,595 flop and 792 clock-gate SE pins flat. The top's floorplan check ran
on its placed database for the first time since the floorplan was redone,
and passes every item.

Flat timing fails
-----------------

The levelled tree closes the boundary skew but costs flat timing its
margin. Setup fails by 8.1 ps at SS on the AR lane of slice 7 from the west
block into channel 3|4 (``u_ar_west_7/in_ready`` to ``u_ar_mid_7/out_data``,
TNS -65.6 ps), a west-to-mid hop through the slices' lanes. Hold fails by 3.7 ps at FF
from ``idx_data`` into ``u_index_port/port_entry_q`` in the west block
(TNS -33.9 ps in func, -1.8 ps in shift). Both levels' own sign-off meets
setup and hold on their own extractions; the misses appear only with the
coupling between the levels. The paths' clock arrivals against
``top_r17f``'s were not compared, so the share of the trims in these misses
is not known. No fix was tried in this run: it needs a
scripted ECO on the routed top (a hold cell on the index inputs, a faster
driver on the AR west-to-mid hop) followed by the whole sign-off again.
The miss stands in ``signoff/pending``.

Not run on this build
---------------------

``make ring-clk-arrival`` and ``make reserved-use`` were not run on this
build, so the integration notes keep ``top_r17f``'s ``ring_clk`` arrivals
and reserved-track figures. ``signoff run --release`` was not run.
