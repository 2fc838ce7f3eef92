Flat timing with the coupling between the levels
================================================

Over a slice the top routes only on the reserved M6 tracks, and every such
track lies one M6 pitch (0.064 um) from the slice's own lane and strap tracks
on both sides. Each level used to be extracted alone. The slice saw its
reserved tracks empty, and the top saw nothing beside or under its wires over
the slices, because the extractor reads no instance obstruction. With all
1,890 M6 rectangles taken out of the slice abstract, the top's extraction of
``top_r10`` wrote a SPEF identical to the flow's but for its date. ``make
flat-timing`` therefore missed the coupling between the levels on the
crossing buses and on the clock spine, which runs over the slices on the same
tracks.

Method
------

A merged flat extraction would need every slice net copied into the top's
database eight times. We extract each level again with the other's shapes
beside it instead, which OpenRCX and the platform's rules handle as they
stand:

* The slice (``extract_slice.tcl``) gets one minimum-width M6 wire on each of
  its 945 reserved tracks, die edge to die edge, on VSS. The extractor takes
  a supply wire as ground, so every slice net gets its coupling to the track
  as grounded capacitance. The tracks are filled whether the top uses them or
  not, so the one slice SPEF holds for all eight placements, and it is
  pessimistic where a track stays empty.
* The top (``extract_top.tcl``) gets the routed slice's M5 and M6 shapes,
  wires, straps and via enclosures (31,905 and 7,698 of them), copied into
  each of the eight instances as supply wires. Slice VDD shapes go on VDD and
  all others on VSS.

Both SPEFs are written as the flow's final report writes its own, and
``flat_timing.tcl`` reads them as before, the slice's under every instance.
The extractor keeps coupling above 0.1 fF as coupling capacitors, but a
coupling form buys nothing here, since OpenSTA grounds every coupling
capacitor when it reads a SPEF and has no crosstalk analysis. A merged
extraction read by OpenSTA would give each net the same load as the split one
does, apart from the filled tracks.

The layers copied into the top were chosen by what they add to the 5,146 top
nets with at least 1 um of M6 over a slice:

=====================  ==============  ========
Slice layers copied    wire cap (pF)   change
=====================  ==============  ========
none (flow's SPEF)     67.76
M6                     94.55           +39.5%
M5, M6                 96.41           +42.3%
M4, M5, M6             96.90           +43.0%
=====================  ==============  ========

M5 lies right under the crossings, so it stays in, and M4 adds 0.7% more at
three times the shapes. The tool's lines for the two extractions::

    fill: 945 reserved M6 tracks of 90.72 um, pitch 0.192 um
    [INFO RCX-0045] Extract 43006 nets, 384168 rsegs, 384168 caps, 520699 ccs
    slice shapes: M5 31905, M6 7698
    copies: 39603 shapes in each of 8 slice instances
    [INFO RCX-0045] Extract 66921 nets, 615363 rsegs, 615363 caps, 949257 ccs

The slice alone gave 529,380 coupling capacitors, and 520,699 with the
tracks filled, since the fill now shields the wires on either side of a
reserved track from each other.

Capacitance
-----------

Both runs use ``top_r10`` and ``slice_r5``. The run without coupling is
``make flat-timing FLAT_COUPLING=0`` and gives the same figures as the flat
timing of record. Wire capacitance as the extractor gave it:

=====================================  =========  =========  =======
Nets                                   before pF  after pF   change
=====================================  =========  =========  =======
top, at least 1 um of M6 over a slice  67.78      96.43      +42.3%
slice lanes, ``thru_*`` (1,686 nets)   8.47       12.37      +46.1%
slice clock nets, ``*clk*`` (944)      4.68       4.74       +1.4%
other slice nets (40,375)              36.00      36.72      +2.0%
=====================================  =========  =========  =======

A lane across the slice went from about 9.7 to 18.3 fF, and the most a top
net gained was 152% of its old figure. A net over a slice whose neighbouring
slice tracks are empty gains almost nothing. The wires of the worst setup
path (tile link 1 from its mid station to the east block) run at y = 174.7 um
in the slice, where the slice has no M6 at all, and each gained under 0.5 fF.

Timing
------

Slack in ps at both corners and in both modes, before and after adding the
coupling:

===========  ==============  ==============  ==============  ==============
Corner mode  setup WNS       hold WNS        cross setup     cross hold
===========  ==============  ==============  ==============  ==============
slow func    -107.0 / -89.8  -27.0 / -19.5   -52.6 / -55.4   -15.5 / -19.5
slow shift   190.2 / 168.3   -27.0 / -19.5   197.8 / 180.8   -15.5 / -19.5
fast func    172.5 / 176.0   -22.6 / -16.1   311.5 / 316.1   -22.6 / -16.1
fast shift   466.6 / 453.5   -22.6 / -16.1   473.1 / 464.7   -22.6 / -16.1
===========  ==============  ==============  ==============  ==============

Setup TNS at the slow corner in func mode went from -9,022.7 to -9,289.2 ps,
and hold TNS at the fast corner from -357.2 to -408.4 ps. The failing
endpoints lose more in total while the worst ones gain.

On the nets over the slices the stage delay (latest input of the driver to
latest load) grew by 11.8 ps on average at the slow corner (median 13.1, 90th
percentile 23.5, at most 39.5 ps on ``west_wire_1762``) and by 6.8 ps on
average at the fast corner (at most 34.1 ps). The worst paths along them::

    slow func setup   -107.0 -> -89.8  u_tile_mid_1/out_data[102] -> u_tile_east_1/out_data[102]
    slow func hold      -2.8 ->   0.5  u_slice_3/u_decomp/tile_data[99] -> u_tile_mid_3/spare_q[99]
    fast func setup    184.9 -> 198.3  u_tile_mid_1/out_data[102] -> u_tile_east_1/out_data[102]
    fast func hold     -11.7 ->  -9.9  u_slice_3/u_decomp/tile_data[99] -> u_tile_mid_3/spare_q[99]

The worst setup path got better although its data arrived 48.8 ps later.
Of that, 45.4 ps came from a later launch clock, while its capture clock came
61.9 ps later. Its own wires hardly changed, as said above. The clock spine
did.

Clock spine
-----------

The spine's buffers drive 90 to 181 um of M6 over the slices, and those
wires gained up to 14.8 fF each (``clk_spine_3_out``, 20.5 to 35.3 fF).
Each spine stage became 4 to 13 ps slower at the slow corner and 2.5 to 11
ps slower at the fast one. The rising edge of ``clk`` at each slice's clock
pin (the first cell inputs behind it), latest arrival, in ps:

=========  ======================  ======================
Slice      slow: before / after    fast: before / after
=========  ======================  ======================
u_slice_0  534.5 / 598.9 (+64.4)   373.5 / 419.6 (+46.1)
u_slice_1  540.0 / 601.6 (+61.6)   381.3 / 424.8 (+43.5)
u_slice_2  540.3 / 598.0 (+57.7)   382.3 / 423.7 (+41.4)
u_slice_3  557.9 / 605.1 (+47.2)   398.4 / 431.3 (+32.9)
u_slice_4  589.4 / 627.2 (+37.8)   423.3 / 449.7 (+26.4)
u_slice_5  564.2 / 609.9 (+45.7)   400.7 / 432.9 (+32.2)
u_slice_6  538.5 / 594.4 (+55.9)   379.2 / 419.0 (+39.8)
u_slice_7  531.7 / 595.1 (+63.4)   370.8 / 415.9 (+45.1)
=========  ======================  ======================

Slice 4 gained least and the end slices most, so the spread over the eight
pins fell from 57.7 to 32.8 ps at the slow corner. The top's own registers
hang on the same spine. The two of the worst setup path, at the mid station
of tile link 1 and in the east block, moved by 45.4 and 61.9 ps. The tree was balanced against an extraction
without this coupling, so the 30 ps between registers on both sides of a
slice boundary has to be measured again on this extraction.

Runs and cost
-------------

Each run was ``make flat-timing FLAT_BUILD=build/h_flat
FLAT_TOP_RESULTS=build/flow_t10/ege_top/results``, once as it stands and
once with ``FLAT_COUPLING=0``, on 4 threads:

=====================================  ========  ===========
Step                                   time      peak memory
=====================================  ========  ===========
slice extraction, tracks filled        13 s      0.3 GB
top extraction with the slice shapes   1 min     1.1 GB
list of nets over the slices           7 s       0.5 GB
one sta session (corner and mode)      5 min     5.6 GB
whole ``make flat-timing``             21 min    5.6 GB
=====================================  ========  ===========

``make flat-timing-test`` scales the filled slice SPEF by four and still
fails as it should.

What this does not cover
------------------------

* No merged layout was extracted. Each level sees the other's shapes as
  ground, and the slice sees every reserved track filled.
* Crosstalk is not analysed. OpenSTA grounds coupling with a factor of one,
  so a neighbour switching the other way (more delay) or the same way (less,
  which matters for hold) is not seen, nor is noise.
* The slice does not see the top's M7 straps above it, and the top does not
  see the slice's M1 to M4 or anything inside its cells.
* ASAP7 has one set of extraction rules, so both corners use the same
  parasitics, as in the flow.
* The slice's own sign-off still extracts it alone, so the lanes there are
  timed with about half their capacitance. In flat timing they are not.
* The figures are those of ``top_r10``. The top of record will change, and
  the run has to be made again on it.
