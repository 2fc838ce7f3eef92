top_r18: the clock tree levelled across the slice boundaries
=============================================================

The specification (section Clocks) puts the registers on both sides of
every slice boundary within 30 ps. ``make boundary-skew`` on ``top_r17f``
read 62.4 ps at SS and 51.2 ps at FF, every boundary over
(``runs/release_1_1.rst``). This run rebuilds the top from the clock tree
on, with ``top_r17f``'s placement (the same ``3_6_place_repair_timing.odb``,
md5 ``f4ec27b3``), at 8 threads (12 for detailed routing), as ``make`` runs
it, in ``/var/cache/ege-build/flow_t18``.

Where the skew came from
------------------------

``make boundary-skew BOUNDARY_SKEW_DUMP=1`` writes, for every data port of
every slice, the registers that launch into it and capture from it with
their clock arrivals on the flat design. ``scripts/flat_timing/skew_plan.py``
groups them into clock domains (each slice's own registers, relative to its
pin; the top's west block, channel 3|4, channel 4|5 and east block) and
gives each ordered pair of domains its skew range. On ``top_r17f`` (pre-ECO
``5_route.odb`` of run ``top_r17``; the ECO leaves the clock as it is, and
the check reads the same 62.4 ps there)::

    largest skew now -62.4 ps (slow, S4 -> S3)
    smallest largest skew over all shifts 31.2 ps, for instance with E -1.2 M34 -12.3
      M45 +1.6 S0 +0.0 S1 -10.4 S2 +1.6 S3 +1.6 S4 -29.6 S5 -9.9 S6 +1.6 S7 +1.6 W +1.6

Two causes, then:

* The slices' pins. Slice 4 hangs on four pad hops in channel 3|4 and slice
  5 on three in channel 4|5. Their pad wires before the last carry 18.6 to
  23.0 fF of wire capacitance against 5.3 to 13.4 fF for the pads in the
  other channels (the flow's SPEF of ``top_r17f``), so the pins came at 522.1 and 490.7 ps at SS against
  449.9 to 464.1 ps. On the global routes of ``top_r17`` the same pins lay
  within 533.2 to 546.9 ps (estimated wires), so the loss is in the detailed
  routes of those two channels, which hold the stations.
* The areas' own spread. No shift of whole domains brings the largest skew
  under 31.2 ps, because the pairs from the west block into slice 0 span
  62.4 ps by themselves: the west block's registers spread over 672.1 to
  710.8 ps at SS (route report measure). They are late in a band at y = 60
  to 125 um, whose branches of the builder's tree are routed longer
  (``clknet_1_1_0_clk_tap_0_out`` 28.7 fF against 18.4 fF for its sibling,
  each to eight buffers over the same span). The same band showed 32.5 ps
  on ``top_r17``'s global routes and 25.3 ps, with no band, on the tree's
  placement estimates.

The changes
-----------

* ``flow/scripts/top_clock_spine.tcl``: ``SLICE_PIN_DELAYS`` (area,
  buffers) puts BUFx4 delay buffers between a slice's pad chain and its
  pin, so that a pin moves by less than a pad hop (about 28 ps a buffer
  against 46 to 77 ps a pad hop). ``flow/ege_top/config.mk``: slices 1, 4
  and 5 one pad hop fewer and one delay buffer each (about -12, -49 and -33
  ps at SS from ``top_r17f``'s hop delays), and channel 3|4, channel 4|5 and
  the east block one tap delay fewer (about -28 ps each). With a model of
  the leaf levelling below (each area's spread scaled by 0.47 about its
  upper quartile), ``skew_plan.py`` put the largest skew at 25.3 ps for
  these steps; among the whole-buffer steps tried it was the smallest.
* ``flow/scripts/top_clock_leaves.tcl``, called in the global-route stage
  right after the routes: each area's leaf buffers take, one at a time,
  the buffer of any drive and of low or regular threshold voltage (no wider
  than the leaf's own cell) that brings the leaf's registers closest to
  the upper quartile of the area's leaf arrivals, with their slew under
  60 ps, in two passes (a smaller leaf loads its parent less and moves its
  siblings). Only masters change; no net, wire or placement moves.

A hold repair on the global routes after the levelling was tried and taken
out: the resizer stops with ``EST-0104 inconsistent parasitics state`` once
cells have been swapped through the timer in that session, and the hold it
would have repaired (-9.4 ps on the global routes, inputs of the index
port's table at FF) is of the size that ``top_r17`` had at the same point
(-11.6 ps on its ``5_1_grt.odb`` with the same estimate) and that the
ECO's threshold-voltage swaps closed there.

Global route
------------

The tree stage (``4_1_cts.log``) reports the pads and delays as asked::

    [INFO FLW-1143] clk slice u_slice_1: 0 pad hops and 1 delay buffers
    [INFO FLW-1143] clk slice u_slice_4: 3 pad hops and 1 delay buffers
    [INFO FLW-1143] clk slice u_slice_5: 2 pad hops and 1 delay buffers
    [INFO FLW-0991] clk area 4: 1006 sinks on clk_tap_4_out after 4 pad hops and 2 delay buffers, ...

and its repair ends at -30.5 ps of setup and -17.5 ps of hold on the
placement estimates (``top_r17``: -33.1 and -15.3 ps), with 101 hold
buffers against 3.

The global-route stage (``5_1_grt.log``), leaf arrivals at SS on the
global routes::

    clock leaves under clk_tap_4, pass 2: 36 of 57 changed towards 726.7 ps, leaf arrivals 719.1 to 729.6 ps before, 724.1 to 729.1 ps after
    clock leaves under clk_tap_0, pass 2: 56 of 340 changed towards 779.8 ps, leaf arrivals 758.2 to 788.7 ps before, 765.9 to 782.6 ps after
    clock leaves under clk_tap_5, pass 2: 35 of 65 changed towards 746.4 ps, leaf arrivals 739.0 to 751.7 ps before, 743.3 to 748.4 ps after
    clock leaves under clk_tap_8, pass 2: 30 of 148 changed towards 780.0 ps, leaf arrivals 761.8 to 799.9 ps before, 768.5 to 782.5 ps after

The west block's leaves went from 30.5 to 16.7 ps and the east block's
from 38.1 to 14.0 ps. Setup on the global routes moved from -28.6 to
-42.7 ps with the levelling and ended the stage at -5.7 ps after the hold
cells stepped down (``top_r17``: -14.1 ps); hold ended at -9.4 ps. The
overflow is 11,719 (M6 7,734, M5 2,434, M7 1,044, M3 478), against
11,851 on ``top_r17``: the levelling does not move it.

Detailed route: 34,502, 6,835, 5,612, 240, 19 and 15 violations after its
passes (``top_r17``: 33,977 to 12), 53 min 34 s at 12 threads, 28.4 GB at
the peak.

The routed top before its ECO
-----------------------------

``make boundary-skew BOUNDARY_SKEW_DUMP=1`` on ``5_route.odb`` (netlist
written from it, coupled top extraction, the slice's coupled SPEF of
release 1.1)::

    BOUNDARY SKEW FAIL: slow: u_slice_0 west -30.8 ps over 30 ps; ... u_slice_3 east -30.8 ps over 30 ps;
      fast: u_slice_1 east -31.5 ps over 30 ps; u_slice_2 west -31.5 ps over 30 ps;
      u_slice_3 east -31.7 ps over 30 ps; u_slice_4 west -31.7 ps over 30 ps

From 62.4 to 30.8 ps at SS and from 51.2 to 31.7 ps at FF. The largest
pair at SS is a lane through slices 0 to 3, ``u_r_west_7/out_beat[20]``
(789.6 ps) to ``u_r_mid_7/out_beat[20]`` (758.8 ps); at FF it is slice 3
into slice 4. The slices' pins now lie within 515.9 to 532.2 ps at SS on
the flat design (``top_r17f``: 530.4 to 578.4 ps).

``skew_plan.py`` on these pairs: 23.0 ps is the least that any shift of
whole domains gives, 24.6 ps with no domain more than 4 ps earlier (an
earlier cell is a faster buffer in the same place, a step of a few ps).
W -4, channel 3|4 +6, slices 1 and 4 +6, slices 2 and 3 -4 ps gives 25.2
ps. ``flow/scripts/top_clock_trim.tcl`` (``CLOCK_TRIM`` in the config,
run by ``make top-eco`` before the slew ECO, and routed by the ECO's own
replay and route of the changed cells' nets) chose on the extracted
routed top::

    clock trim W: clk_tap_0 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, 465.3 -> 461.5 ps at clk_tap_0/Y (asked -4.0)
    clock trim M34: clk_tap_4 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, 560.8 -> 567.3 ps at clk_tap_4/Y (asked +6.0)
    clock trim S1: clk_slice_delay_1_0 BUFx4_ASAP7_75t_L -> BUFx3_ASAP7_75t_R, 433.7 -> 438.8 ps at u_slice_1/clk (asked +6.0)
    clock trim S4: clk_slice_delay_4_0 BUFx4_ASAP7_75t_L -> BUFx3_ASAP7_75t_R, 464.8 -> 471.0 ps at u_slice_4/clk (asked +6.0)
    clock trim S2: clk_slice_pad_2_1 BUFx24_ASAP7_75t_L -> BUFx10_ASAP7_75t_L, 446.0 -> 442.6 ps at u_slice_2/clk (asked -4.0)
    clock trim S3: clk_slice_pad_3_2 BUFx24_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL, 456.4 -> 452.1 ps at u_slice_3/clk (asked -4.0)

With the shifts that it reached, ``skew_plan.py`` predicts 25.8 ps (fast,
slice 1 to channel 4|5).

The ECO and the final stage
---------------------------

The trim's six cells were replayed and their nets routed again (``5_clk``),
then the three slew rounds ran as on ``top_r17`` (before the first:
setup -60.9 ps at SS, hold +7.2 ps at FF, 107 slew pins; ``top_r17``:
-60.7 ps, -4.3 ps, 29 pins). The third round's route ended with 0
violations. The spine step found no clock spine net to move, and its route
step, which was written to route nothing in that case, stopped in the
router with ``DRT-0626 Guide loading failed`` (no guides at all); the step
now skips the router when no net to route has a guide (``FLW-1147``) and
the rest of the stage ran again from there. The threshold-voltage ECO then
changed 188 cells (SLVT 15,343 of 61,957 logic cells) and left setup at
+10.1 ps at SS and hold at +6.9 ps at FF on its own extraction.

The final route reports (``route_slow.rpt``, ``route_fast.rpt``)::

    slow  func   setup WNS      9.0  TNS        0.0  hold WNS    22.3
    slow  shift  setup WNS    337.4  TNS        0.0  hold WNS    22.3
    fast  func   setup WNS    188.3  TNS        0.0  hold WNS     6.9
    fast  shift  setup WNS    512.9  TNS        0.0  hold WNS     6.9

with the slices' ``clk`` pins at 437.1 to 471.8 ps at SS (``top_r17f``:
449.9 to 522.1 ps).

Boundary skew on the ECO's database (``5_eco.odb``, whose clock the
threshold-voltage swaps leave as it is), with the check's pass line
repaired (it formatted ``abs()`` as text, so a corner within the limit
ended in a Tcl error and failed; that line had never run before)::

    PASS slow: largest |skew| 27.0 ps, limit 30 ps
    PASS fast: largest |skew| 28.1 ps, limit 30 ps
    BOUNDARY SKEW PASS: every slice boundary within 30 ps at both corners

What did not run
----------------

The boundary skew on the final database, the whole sign-off, flat timing,
scan flush and the physical checks of ``top_r18`` were started at commit
``b1cea2e`` but did not end before the session that ran them stopped, and
the run's databases were not kept. The figures above are therefore the
only ones of this run. ``make signoff`` from a clean checkout of commit
``2241031`` builds the same flow from synthesis, with the trims above in
``CLOCK_TRIM``, and its record (``runs/top_r19.rst``) holds the figures of
record.
