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
from the clock-tree database of ``top_c1`` with no signal wiring. Its sign-off
run lists every failure, the unrouted nets first.
