Top ECO on the routed top
=========================

The ECO stage (``make top-eco``) repairs slew, setup and hold on the
extracted routed top and then routes the nets that the repair touched. On
``top_r10`` the repair is the same in every run below. It changes 982 cells
(124 sized and 41 buffers from the slew repair, 6 crossing drivers to BUFx8,
275 sizings for setup, 558 HB delay cells for hold) and ends at +3.3 ps of
setup at SS and +15.0 ps of hold at FF by its own reckoning. Until now the
route after it removed every signal wire and routed the whole top again
(``top_r10e``). This record covers the change to an incremental route, and a
shift-mode hold that the flow's route report showed on ``top_r10e`` and
sign-off did not.

Why the kept wires failed
-------------------------

Two earlier tries of this ECO, on ``top_r9b`` (766 cells changed), kept the
wires of the untouched nets. Both found about 500,000 violations once the
first batch of the router's first pass had ended, where a whole reroute
found about 5,000::

    database   nets routed         kept nets' guides   track assignment   after 20% of pass 0
    top_r9b    2,548               kept                479,431 wires      499,085
    top_r9b    2,671               removed             35,809 wires       497,763
    top_r9b    every net           -                   475,115 wires      4,852
    top_r10    every net (r10e)    -                   483,190 wires      5,949

Removing the kept nets' guides took them out of track assignment but left the
count where it was, so the guides were not the cause. Nor were the fillers,
which the repair removes before it edits and the route step places after
routing, and a few hundred changed cells cannot give half a million
violations.

The cause is the way the router treats wiring that it reads from the
database. In a new session every net with a wire counts as initially routed,
and in its first three passes the router works only on the nets without one.
A kept net is then neither routed nor entered as an obstacle in the cost
grid, which is filled from fixed objects (pins, blockages, special nets), so
the new routes were laid straight across the kept wires. From the fourth pass
on the router may rip up kept nets that still have guides, which is how the
first try turned into a near-full reroute. This is our reading of the
router's incremental mode in its source, and the second line of the table
below confirms it.

The fix holds the kept wiring as fixed shapes for the route. In the route
session every kept net becomes a special net whose wire shapes are copied
into special wiring, its own wire is detached and its guides go. The router
keeps clear of those shapes and never moves them, and it carries far less.
After the route each net gets its own wire back. All 59,847 kept wires of the
last run below came out of the route step identical to the ones that went in.

The first full run routed to the end and then stopped while writing its
result::

    [INFO DRT-0198] Complete detail routing.
    [ERROR DRT-0300] Preferred access point is not found

The router takes the access points stored in the database without their link
to it, and the held nets' pins kept those points. The route step now clears
every stored point (173,448 preferred points and 456 master patterns on
``top_r10``) before the route, so that the router works out the ones that it
needs, as it would from a DEF. The next run wrote its result.

The incremental route
---------------------

Three routes of the same repaired ``top_r10``, six passes each::

    route                         nets routed   wires kept   violations by pass                       detailed route      peak
    whole top (top_r10e)          66,921        0            45400 6441 4614 519 364 238              84.7 min, 11 thr.   24.3 GB
    touched nets only             2,009         65,511       5739 2150 1877 1446 1279 1190            31.0 min, 8 thr.    12.5 GB
    touched, beside and over      7,673         59,847       20663 5897 4939 2363 1771 1703           60.8 min, 8 thr.    16.6 GB

The touched nets are the 1,899 nets that are new, whose pins changed, or that
reach a new, resized or moved cell (2,009 with the 110 nets of one pin that
have no wire anyway). The first pass of the incremental route ended with a
tenth of the whole reroute's violations, but the later passes, which can only
move the new routes, cleared far fewer. Of the 1,190 left by the second route,
758 lay between a routed net and a kept one, and 252 of the 359 kept nets in
them had a wire over a changed cell. The third route therefore also freed the
signal nets whose wires cross a changed cell or that reach a cell abutting
one (5,664 more). That took the routed-to-kept violations from 758 to 294 but
raised those among routed nets from 308 to 1,254, and the total to 1,703. The
stage keeps the second route's rule (touched nets only), which left fewer
violations in half the time.

The router's count leaves out violations between two kept wires, since both
are fixed for it. Of ``top_r10``'s 161 violations, 146 lie between kept nets
and stay as they were. Against the whole reroute's 238, the touched-nets
route therefore ends at about 1,190 + 146. It is an ECO in run time and
memory, but not yet in route quality.

The route reports of the third route, read with the fix below::

    slow     func   setup WNS  -30.5  TNS  -439.0  hold WNS  21.2
    slow     shift  setup WNS  184.1  TNS     0.0  hold WNS  21.2
    typical  func   setup WNS   88.3  TNS     0.0  hold WNS  13.3
    fast     func   setup WNS  157.7  TNS     0.0  hold WNS   6.4
    fast     shift  setup WNS  463.8  TNS     0.0  hold WNS   6.4

``top_r10e`` read -24.8 ps of setup at SS (TNS -266.9) and +0.7 ps of hold at
FF, so the incremental route lost 5.7 ps of setup and gained 5.7 ps of hold
at FF. The antenna check found no violation.

The shift hold in the route report
----------------------------------

On ``top_r10e`` the flow's route report read -30.6 ps of hold in shift at FF,
while sign-off's timing group passed every hold item (+0.8 ps at FF in
shift, ``u_slice_4`` into ``u_ar_mid_4/out_data[15]``). Sign-off is right.

The flow's path runs from ``idx_data[4]`` to
``u_index_port/port_entry_q[4]``. Its input delay is launched from the
register that ``at_mean_arrival`` picks as nearest the mean clock arrival,
and the two picked different registers::

    flow report    448.4 v input external delay   u_r_west_6/out_beat[130]/CLK
                   -30.6   slack (VIOLATED)
    sign-off                                      u_tile_east_1/out_data[123]/CLK
    flow, fixed    486.2 v input external delay   u_tile_east_1/out_data[123]/CLK
                     7.1   slack (MET)

The kit's ICG views give the clock arc the condition ``ENA + !ENA * SE``.
With ``scan_en`` held at 1 by shift's case analysis, the timer passes no clock
edge through a gate, so in the report's shift session 6,608 of the top's
9,459 register clock pins had no clock arrival. Those registers went
untimed, and the mean, taken over the ungated registers alone, fell on a
register clocked 37.8 ps earlier. Sign-off's run-time copy of the sequential
views differs from the kit's in exactly those condition lines, and it times
the gated registers.
The other usual suspects were checked and match: one corner a session, the
SPEF read once for that corner, the same driving cell on the inputs, and func
read before shift in one session gives the same -30.6 ps as shift alone.

Read from a run-time copy of the sequential views without the condition, the
route report on ``top_r10e`` gave
``fast shift setup WNS 464.0 TNS 0.0 hold WNS 0.8``, sign-off's figure, from
the flow's own extraction. That copy was taken back out of the report: the
project copies none of the kit's files, and since the stations load through
enables (commit ``1d1672e``) the top has no clock gate left, so the report
reads the kit's views as they are and meets no such gate in shift.

Flat timing's -27.0 ps in shift is another case. It ran on ``top_r10`` before
the ECO, its worst shift path is ``scan_in[7]`` into
``u_ring_master/held_data[17]`` on ``ring_clk``, and its port reference is a
register inside a slice, since it sees every slice register. It holds the
scan flops' SE at 1 and leaves the clock gates free, so it does not have this
fault. The shift rows of the earlier route reports in the record of the top's
routing do have it; their func rows do not.

What was not checked
--------------------

- No sign-off run was made on either incremental route (routing, drc, lvs,
  timing and the rest), so the LVS shorts and sign-off markers are not known.
  The timing above is the flow's own report.
- The stage as committed (touched nets only, with the stored access points
  cleared) was not run from end to end. Its route was run to the end and
  failed only in writing (DRT-0300), and the clearing that fixed that was run
  in the third route, whose reports are the ones above.
- ``make top-eco`` itself was not run, since it works in the shared ECO folder
  and copies its views over the top's. Its steps were run one by one in a
  folder of their own, with ``slice_r5``'s views and the committed SDC.
- During the third route the free memory that ``free`` shows fell to 2.3 GB,
  with 19 GB still available from the page cache, and the route was left to
  run.
- The shift fix was checked at FF on ``top_r10e`` only.

Delay cells stepped down by hold slack (``top_r11x``)
-----------------------------------------------------

On ``top_r11e`` the hold repair put HB4xp67 cells back on the paths whose
delay cells the ECO had turned into plain buffers, and the routed result
missed setup by 112.3 ps. The stage now steps each delay cell on a path that
misses setup down the ladder HB4xp67, HB3xp67, HB2xp67, BUFx2 of its Vt, and
stops at the last size that keeps 5 ps of hold slack at its pin at every
corner (or the slack it had, if less). The hold repair that follows holds
the input ports' own nets out, as after the tree.

Run by hand on ``top_r11``'s routed database in a folder of its own
(``top_r11x``, commit ``1bd5ec8``), the repair went::

    before          slow setup WNS  -98.1  TNS -48721.4   fast hold WNS  1.5
    hold cells      slow setup WNS  -80.7  TNS  -7740.1   fast hold WNS  1.5
    setup sizing    slow setup WNS  -16.4  TNS    -16.4   fast hold WNS  1.5
    hold            slow setup WNS  -16.4  TNS  -2067.2   fast hold WNS  7.9

65 cells stepped down (192 steps, nearly all of them to BUFx2), and fast hold
did not move, so none of those cells had been needed for hold. The touched
nets were routed again in six passes, and the route report reads::

    Number of violations = 10416, 4758, 4430, 2681, 2267, 2072
    slow      func   setup WNS  -44.9  TNS -14115.4  hold WNS  34.8
    fast      func   setup WNS  180.3  TNS      0.0  hold WNS   9.9

Setup went from -96.3 ps (``top_r11``) and -112.3 ps (``top_r11e``) to -44.9
ps, the worst path again the head table's select into ``u_resolve``, and hold
stayed met at every corner. The incremental route left 2,072 violations
against ``top_r11``'s 1,308, so the result was not signed off and is not a
top of record.
