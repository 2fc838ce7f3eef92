Top routing
===========

Over a slice the top may route only on the reserved M6 tracks, a third of
M6, and the bus plan fills 803 of the 945 over slice 0. The first pass did not
get the top through global routing, and its final stage was taken from the
clock-tree database with no signal wiring, so that the sign-off run lists the
rest.

The slice abstract
------------------

A trial global route of the placed top (``top_p4``) overflowed by 830,550,
nearly all on M2 and M4 over the slices. The router saw no horizontal
capacity there. Trials with other M6 obstructions in the slice LEF gave the
same overflow to the unit, and without any M6 obstruction it fell to 102,338::

    slice LEF M6 obstructions                 total overflow (3 rounds)
    one 0.096 um rectangle a triplet          830,550
    the same, DESIGNRULEWIDTH 0.032           830,550
    two 0.032 um rectangles a triplet         830,550
    the same, each 1 or 2 nm narrower         830,550
    none on M6                                102,338
    none on any layer                         0

The global router closes every track under a macro's obstruction, whatever
its shape, so the slice LEF now carries minimum-width obstructions on the lane
and strap tracks for the detailed router, and the top routes globally over a
twin master without M6 obstructions, with M6 kept to 40% of its tracks.
Swapping the masters crashed the timer until the twin had timing views of its
own (signal 11 in ``equivCellsArcs``).

Global routing with the twin
----------------------------

With 30 rounds the overflow, counted on the 2D grid, went from 27,399 at the
fifth round to 21,914 at the tenth and back up to 30,847 at the fifteenth,
over the slices almost entirely. The router also gave up one clock net's
non-default rule at a time and reran its ten rounds for each, eight passes in
40 minutes. With ten rounds, no non-default rules and congestion allowed, the
layer assignment put what M6 could not hold onto M2 and M4 over the slices,
where the slice covers them::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              648177        484378           74.73%             3 /  1 / 283296
    M4              681840        362553           53.17%             4 /  1 / 154363
    M6              625026        492826           78.85%             3 /  0 / 15849
    Total          3881091       2208757           56.91%            11 / 18 / 457785
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 16,707 overflowing gcell edges, 14,428 are horizontal over the slices.
The flow's incremental pass after global routing does not allow congestion
and stopped there.

Cause and next step
-------------------

A channel is 11.664 um wide, the slice gives the top no vertical resource at
all, and every signal must reach its reserved track in the channel before the
slice. The bus plan's 85% use of the reserved tracks leaves the global router,
which works on gcells of about nine M6 tracks, too little slack to find
those tracks by negotiation. The plan gives every signal a fixed lane or
track, so the next pass draws the crossings as fixed M6 wires from that
assignment and leaves the router only the channels and the top's own areas.

The first pass
--------------

Run ``top_r1`` took the final stage (fill, GDS with the slice's GDS merged)
from the clock-tree database of ``top_c1`` with no signal wiring.

.. image:: img/top_final1.png
   :width: 700

Its whole sign-off run (``signoff run signoff/ege_top.toml -j 4``, 70 minutes,
with the GDS and views of ``slice_r2``) passed 8 groups, placement, size,
design, bench, coverage and mutants among them, and failed 22::

    ERROR parasitics   extraction found no routed net (and so slack, clocks, electrical, sdc,
                       constrained, corners, exceptions, power and ir)
    FAIL  routing      opens: 67982 of 68092 signal nets open
    FAIL  lvs          shorts: 1 shorts: VDD to VSS; opens: 67983 of 68094 nets open
    FAIL  grid         connected/VSS: 159 pins and shapes are cut off: PHY_EDGE_ROW_0_1_Left_1343/VSS, ...
    FAIL  drc          rule/M7.AUX.3: 1 of 'M7 may not bend' at (444.66, 177.57) in ege_top
    FAIL  macros       lef/ege_slice: 2 differences from the LEF that the layout was made with: pin VSS, pin VDD
    FAIL  equiv        macros: 22 of 7416 macro inputs differ from the synthesised netlist: u_slice_5/scan_in[0], ...
    FAIL  rtl          macros: the same 22 slice scan_in pins
    FAIL  structure    40 constant outputs and 54 unread inputs not listed
    FAIL  crossings    80 crossings with no entry (the slices' constant address bits); the raw resets reach the slices' pins
    FAIL  gatesim      0 of 24: ege_req_tap.sv:68: Assertion failed in ege_tb.dut.u_u_slice_5.u_req_tap
    FAIL  levels       ege_slice: build/signoff/ege_slice/report.json says FAIL
    ERROR record       runs/signoff.csv has no row for ege_top

Three of these were fixed after the run and checked again with ``--only``.
The AXI size and burst outputs are constant and the index lanes' bits 37 to
63 are reserved, so they are allowed with their reasons. The slices' constant
address and ID bits and the raw resets into the slices' pins are listed as
crossings. The gate-level bench failed at the first clock edge under a
random initial state: the resets started low, so a reset synchronizer that
powered up released saw no edge and kept its state until that edge, where a
slice's assertion sampled it. The bench now drops both resets just after time
0, and ``--only gatesim`` passed 24 of 24. The rest stand in
``signoff/pending``.
