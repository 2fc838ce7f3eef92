top_r21: the top's ECO stages without the spine fix, make signoff
=================================================================

``make signoff`` ran on a clean clone of commit ``d21e7fd`` in 4 h 7 min,
16 steps passed and none failed::

    step slice-final: pass (1 s)         step slice-views: pass (1 s)
    step signoff-slice: pass (919 s)     step top-eco: pass (11600 s)
    step check-floorplan: pass (3 s)     step views: pass (424 s)
    step scan-flush: pass (485 s)        step views-check: pass (272 s)
    step flat-timing: pass (1372 s)      step boundary-skew: pass (535 s)
    step scan-en-timing: pass (727 s)    step signoff-top: pass (3218 s)
    step physical-checks: pass (24 s)    step fourstate: pass (18 s)
    step latency: pass (22 s)            step formal: pass (36 s)
    signoff: 16 passed, 0 failed (14844 s)

The commit takes the spine fix (``flow/scripts/top_spine_fix.tcl``) out of
``make top-eco``, so the flavor swaps read the slew ECO's third round
(``5_eco.odb``) directly. The spine fix had found no clock spine net to
route again on ``top_r19``'s slew ECO and changed nothing, so the script
stays in the tree, outside the build and CI. The commit also gives both
ECO choose sessions one edit-list writer (``top_eco_edits.tcl``) and both
ECO folders one make macro for a round (``eco_round``).

The clone's ``build/`` was a copy of ``top_r20``'s, at the same path. The
slice (``slice_r5``) and the top up to its routed database (``5_route.odb``)
were taken from that build by their stamps, and they go back to
``top_r19``'s ``make signoff`` with an empty ``build/`` at ``2241031``. The
new stamps of the slew ECO and the flat-timing ECO ran both stages again
in full, and every check and both ``signoff run`` steps ran in full. Slice
placement also depends on the date of ``flow/scripts/scan_stitch.tcl``, so
that file was given its last commit's date before the run. No run with an
empty ``build/`` was made at this commit.

Same layout as before
---------------------

The slew ECO repeated ``top_r20``'s byte for byte. The clock trim's
database (``5_clk.odb``), the databases of the three rounds (``5_eco_1``,
``5_eco_2``, ``5_eco``), their four edit lists and the list of 188 flavor
swaps have the same md5 as in ``top_r20``'s build. The swapped database
(``6_1_fill.odb``) and the stage's GDS differ in bytes, since
``top_r20``'s were written from the spine fix's copy of ``5_eco.odb``, but
the stage's final DEF (date lines aside), netlist and route reports are the
same. The flat-timing ECO then wrote the same 43 edits (15 cells, 28 nets)
and routed them against the kept wires as ordinary nets, with 43, 2, 1 and
0 violations in the router's passes (44 min 46 s at 12 threads, 26.4 GB at
the peak).
The final top's netlist has the same md5 as ``top_r20``'s, its DEF and
SPEF are the same apart from their date lines, and the route reports are
the same, so ``top_r21`` is ``top_r20``'s layout.

Figures
-------

Before is ``top_r19`` (``runs/top_r19.rst``), the top before the
flat-timing ECO. After is this run.

=====================================  ==================  ==================
Figure                                 ``top_r19``         ``top_r21``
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

The logs of flat timing, the boundary skew and scan flush are the same as
``top_r20``'s apart from their times. The top's mutants group caught 29 of
30 and 20 of 20. The slew ECO's third route peaked at 44.5 GB at 12
threads, the largest process of the run (45.6 GB resident at most, as
``time -v`` reports it), which leaves little room on this 48 GB machine.

On the final top, after the run, ``make ring-clk-arrival`` and ``make
reserved-use`` print the same figures as on ``top_r20``:

- the slices' ``ring_clk`` pins at 348.7 to 442.2 ps (SS), 275.2 to 356.8
  (TT) and 236.1 to 311.8 (FF), and the top's 84 ring registers at 549.3
  to 559.0, 402.1 to 410.2 and 320.5 to 327.5 ps,
- 812, 765, 718, 671, 623, 575, 528 and 528 reserved tracks used over
  slices 0 to 7 (slice 0 85.9% full, 798 bus nets), no track with two nets
  and no net leaving the tracks.

``signoff run --release`` was not run on this build. The drc group ran the
deck on 339 of the die's 1,691 windows. The flow's picture of the routed
top (``reports/route.png``) is the same file as ``top_r20``'s,
``runs/img/top_route20.png``.
