run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
slice_p1,ege_slice,placement (OUTSTANDING 32; 95.04 x 190.08 um),-1.0,-1.0,,,,7203,39779,slice_place.rst
slice_p2,ege_slice,placement (OUTSTANDING 16; 90.72 x 181.44 um),3.2,0.0,36.9,,,6820,36450,slice_place.rst
top_p1,ege_top,resizing (ports buffered by the stock step; detailed placement stopped after 10 min),-2754.0,-1932036,,,,11306,51125,top_place.rst
top_p2,ege_top,placement (own port buffers and channel repeaters; no scan flops),4.8,0.0,29.4,,,5834,,top_place.rst
top_p3,ege_top,placement (as top_p2 with scan flops),7.1,0.0,27.0,831101,,6624,,top_place.rst
top_p4,ege_top,placement (make top-place; slice views with scan chains; repair 20% below the slew limit),0.6,0.0,27.3,831146,,6692,46251,top_place.rst
slice_r1,ege_slice,routed (make slice-final at 6783340; sign-off stopped after routing),-11.3,-54.5,27.6,0,0,,,slice_route.rst
slice_r2,ege_slice,routed (make slice-final at 3c1f36a; whole sign-off: rtl ir clocks record failed),5.9,0.0,2.3,0,0,8139,42666,slice_route.rst
top_p5,ege_top,placement (make top-place with the routed slice views; scan stitched; slow and fast corners),0.0,0.0,,,,,,top_cts.rst
top_c1,ege_top,clock tree (project spine; repair at both corners; 11589 hold buffers),2.5,0.0,9.1,,,,,top_cts.rst
top_r1,ege_top,global route (10 rounds; congestion allowed) then final stage without signal wiring,,,,457785,,,,top_route.rst
slice_r3,ege_slice,detailed route (make slice-final at d658e7d; arrays mapped before synthesis; stopped at 13 violations),2.9,0.0,14.6,0,13,,,slice_route.rst
slice_r4,ege_slice,detailed route (make slice-final at 3f68372; row-end M5 pairs and SRAM clock leaves; 20 violations after six passes; rip-up reroute stopped at 28),3.2,0.0,14.9,0,28,,,slice_route.rst
top_r2,ege_top,global route trials on the clock-tree database of top_c1 (repeaters onto reserved tracks; twin without M5 obstruction),,,,22458,,,,top_route.rst
top_r3,ege_top,placement at density 0.60 with reserved tracks after global placement; clock tree; global route 10 rounds,-37.0,,13.2,16874,,,,top_route.rst
top_r4,ege_top,repeaters at both ends of every crossing (7130) fixed on their tracks; clock tree; global route 10 rounds,-6.3,,13.5,16906,,,,top_route.rst
top_r5,ege_top,station registers share their signal's track (1414 signals); global route 10 rounds,-19.9,,14.6,9629,,,,top_route.rst
top_r6,ege_top,repeater pins wholly in their track's gcell; twin without M6 supply straps; global route 10 rounds,-29.4,,14.7,5101,,,,top_route.rst
top_r8,ege_top,tracks near mid-height kept for clocks and one fewer per supply-strap gcell; global route 10 rounds; detailed route 2 passes; GDS merged with slice_r2 (routed timing; slow corner),-146.4,-18967.3,-6.3,9874,11502,,,top_route.rst
slice_r5,ege_slice,routed (slice_r4's tree; tag clock nets on default rules; global and detailed route to 0 in six passes; whole sign-off: SIGNOFF PASS),4.6,0.0,3.7,0,0,6065,42143,slice_route.rst
top_r9,ege_top,west block 49.68 um; die 881.712 x 182.25 um with the core a row inside; clock tree (12432 hold buffers); global route 10 rounds,-4.7,,14.7,9933,,,,top_route.rst
top_r9b,ege_top,as top_r9 with HB delay cells in hold repair (7113 HB4xp67); global route 10 rounds; detailed route 6 passes after two memory kills in the guide-tiles pass; GDS merged with slice_r5 (routed timing; slow corner; partial sign-off),-98.7,-6888.8,-17.7,8180,95,,,top_route.rst
top_r10,ege_top,top_r9b with slice supply pins in pieces and the denser grid (M5 2.7 / M7 5.4 / M8 6.12 / M9 10 um); r9b tree; global route 10 rounds; detailed route 6 passes (routed timing; slow corner),-111.2,-8048.0,-10.4,12642,161,,,top_route.rst
top_r10e,ege_top,ECO on top_r10: repair_design; 6 crossing drivers to BUFx8; setup sizing; hold with HB cells (982 cells changed); every signal wire removed and the top routed again (6 passes); partial sign-off (routed timing; slow corner),-24.8,-266.9,17.2,,238,,,top_route.rst
top_r11,ege_top,RTL 1d1672e (no top clock gates; head table register); scan chains back west; port cells at the pins; tracks at port heights; M6 capacity by gcell row over the slices; tap delays re-derived; detailed route 6 passes; whole sign-off (routed timing; slow corner),-96.3,-45727.2,18.9,9037,1308,,,top_r11.rst
top_r11e,ege_top,ECO on top_r11: hold cells on setup-failing paths to BUFx2; setup and hold repair (772 cells changed); 1460 nets rerouted with the others kept (6 passes); no sign-off (routed timing; slow corner),-112.3,-20691.6,34.8,,1849,,,top_r11.rst
top_r12,ege_top,release run: make signoff from a clean checkout at f660062 (port cells inset and spaced; channel M6 share 0.60; channel taps three buffers shorter; tree repair to 40 ps; input port nets out of hold repair; slice straps held as M6 obstructions in detailed routing); whole sign-off (routed timing; slow corner),-115.4,-29513.5,23.8,12502,813,,,top_r12.rst
top_r12e,ege_top,ECO on top_r12: delay cells stepped down by hold slack (441); setup and hold repair (1182 cells changed); 2388 nets rerouted with the others kept (6 passes); no sign-off (routed timing; slow corner),-34.7,-8539.6,25.9,,2482,,,top_r12.rst
top_r13,ege_top,top_r12's placement at 883e525: crossing guides back on their tracks' gcell rows before detailed routing; unneeded hold cells taken out after the tree; hold cells on setup-failing paths stepped down at global route; one channel tap buffer back; detailed route 6 passes; no sign-off (routed timing; slow corner),-27.8,-5909.5,17.7,12043,324,,,top_r13.rst
top_r14,ege_top,from the floorplan at 0d2f705: top_r13's changes with BUFx8 repeaters and M9 straps centred on the bumps; detailed route 6 passes; whole sign-off (routed timing; slow corner),-67.7,-6397.8,27.4,12025,316,,,top_r13.rst
top_r14v,ege_top,top_r14's routed database through the threshold-voltage stage at 3303179 (164 swaps; no wire changed); sign-off --only parasitics slack electrical: every slack item passes (+10.1 ps setup at SS; +9.3 ps hold at FF); flat setup -37.2 ps (routed timing; slow corner),10.1,0.0,34.5,,316,,,top_r15.rst
top_r15,ege_top,from the floorplan at 4ba3c86: AR west stations in a region of their own for global placement; detailed route 6 passes (3296 markers inside the west block); threshold-voltage stage (398 swaps); no sign-off; region taken out again (routed timing; slow corner),10.5,0.0,22.5,12221,3740,,,top_r15.rst
top_r14e,ege_top,top_r14's routed database through the slew ECO (53 cells new or resized; 235 nets routed with the others held) and the threshold-voltage stage at 3be7709; whole sign-off stopped after routing: slack 36 of 36; 8/14/29 slew pins; 42143 checker markers (routed timing; slow corner),10.1,0.0,24.6,,46,,,top_r15.rst
top_r14f,ege_top,top_r14's routed database through make top-final's steps at 3be7709 (347 swaps written on the extracted database); whole sign-off stopped after routing: slack 36 of 36; 63/51/73 slew pins; 42136 checker markers from the re-encoded wires (routed timing; slow corner),10.1,0.0,24.6,,316,,,top_r15.rst
top_r14g,ege_top,top_r14's routed database through make top-final's steps at 645d805 (347 swaps chosen on an extracted copy and applied to the routed database); whole sign-off: SIGNOFF OPEN with 25 passed (slack 36 of 36); open routing (362 markers) drc lvs (36 shorts) electrical (63/51/73 slew pins); flat setup -15.7 ps (routed timing; slow corner),9.4,0.0,24.6,,316,,,top_r15.rst
top_r14h,ege_top,top_r14's routed database: slew ECO round chosen on an extracted copy and replayed on the routed database with the 145 nets at the router's west-block markers rerouted beside its own (others held); detailed route stopped after 7 of 20 passes at 907 violations; no sign-off,,,,,907,,,top_r14l.rst
top_r14j,ege_top,top_r14's routed database: the same round with the 1613 nets that have a pin at x < 6 um (y = 108 to 121 and 74 to 84 um) rerouted beside its own; detailed route stopped after 7 passes at 1283 violations; no sign-off,,,,,1283,,,top_r14l.rst
top_r14i,ege_top,top_r14's routed database through two slew ECO rounds at a 5% margin (60 and 9 cells; 139 and 21 nets rerouted; 7 scan_in input buffers BUFx4f) and the threshold-voltage stage (290 swaps) at 28daced; whole sign-off: SIGNOFF OPEN with 25 passed; open routing (569 markers) drc (8 items 90 markers) lvs (47 shorts) electrical (0/2/53 slew pins); flat timing met (+5.1 ps setup) (routed timing; slow corner),10.1,0.0,24.6,,569,,,top_r14l.rst
top_r14k,ege_top,top_r14i's first ECO round then a second at a 12% slew margin (101 cells; 206 nets rerouted; router 68 violations); threshold-voltage stage left 56 slew pins (east-block scan enables up to 396 ps at FF); stopped before the GDS; no sign-off (routed timing; slow corner),10.2,0.0,24.6,,68,,,top_r14l.rst
top_r14l,ege_top,top_r14i's two ECO rounds and a third at b460c7e that gives each buffer whose net is over the slew limit a twin for half its loads (3 buffers; 9 nets rerouted) then the threshold-voltage stage (303 swaps); whole sign-off: SIGNOFF FAIL with 25 passed; electrical failed only on its stale pending row (alone after its removal: PASS 13 of 13); open routing (585 markers) drc (8 items 100 markers) lvs (49 shorts); flat timing met (+5.1 ps setup; +5.3 ps hold) (routed timing; slow corner),10.1,0.0,24.6,,585,,,top_r14l.rst
top_r16,ege_top,"from global placement on top_r14's floorplan at c61a063: station merge of through signals only (4 AR bits at u_ar_mid_4 get their own tracks); global route only (hold estimate -18.6 ps), detailed route not run (global-route estimate; slow corner)",-2.1,,,12065,,,,top_r17.rst
top_r16a,ege_top,"top_r14i's first slew ECO round routed with the kept wires as ordinary routed nets (ECO_KEPT_WIRES=routed) at 7ae1040: stopped at DRT-1231 (pin without access point on a kept net) after 12 min, retried once and stopped to free memory; no result",,,,,,,,top_r17.rst
top_r17,ege_top,"top_r16 with the station output gates beside their lane pins on slice 0, from global placement at 097f12e; detailed route 6 passes (12 violations; top_r14: 316); make top-eco's three slew rounds with the third routed against the kept wires as ordinary nets (router 234 -> 1) and the threshold-voltage stage (157 swaps); sign-off stopped after 26 groups: 25 passed, routing 1 marker (clock spine jog through M5 in slice 7), drc not finished (routed timing; slow corner)",14.7,0.0,24.9,11851,1,,,top_r17.rst
top_r17f,ege_top,"top_r17's ECO result with clk_spine_7_out routed again in one M6 row over slice 7 (top_spine_fix.tcl, 0 router violations), the threshold-voltage stage (157 swaps) and final views at 1e4a544; whole sign-off (--record, empty pending list): SIGNOFF PASS with 29 groups passed (routing 0 markers, drc 0 violations on 339 of 1691 windows, lvs 0 shorts, ir 1.70/1.99%); flat timing met (+7.2 ps setup, +3.7 ps hold); scan flush and physical checks pass (routed timing; slow corner)",14.2,0.0,24.9,11851,0,8940.56,61542,top_r17.rst
grt_m060,ege_top,"global route of top_r17's tree alone with the per-layer heat map (make top-grt-probe, the scripts that fd3c272 commits), channels' M6 adjustment 0.60 as in the flow: M6 over capacity in 3,019 channel gcells and 1,507 at the slices' west edges",,,,11851,,,,top_grt_probe.rst
grt_m025,ege_top,"as grt_m060 with TOP_GRT_CHANNEL_M6=0.25: channel gcells over on M6 3,019 -> 1,173, west-edge column 1,910",,,,9001,,,,top_grt_probe.rst
grt_m000,ege_top,"as grt_m060 with TOP_GRT_CHANNEL_M6=0: channel gcells over on M6 780, west-edge column 1,910 (not relieved by the share); no detailed route run",,,,8401,,,,top_grt_probe.rst
rel1_1_slice,ege_slice,"release 1.1: make signoff from a clean checkout of 5ff4084 rebuilt slice_r5 bit for bit (same 6_final.odb); SIGNOFF PASS with 28 groups, and SIGNOFF PASS in signoff run --release",4.6,0.0,3.7,0,0,6065,42143,release_1_1.rst
rel1_1_top,ege_top,"release 1.1: make signoff from a clean checkout of 5ff4084 (4 h 28 min, 13 steps passed) rebuilt top_r17f bit for bit (same 5_route.odb and 6_final.odb); SIGNOFF PASS with 29 groups, flat timing, scan flush, views and physical checks pass; release run SIGNOFF PASS with 29 groups (routed timing; slow corner)",14.2,0.0,24.9,11851,0,8940.56,61542,release_1_1.rst
boundary_skew_r17f,ege_top,"make boundary-skew at 1e22b7c on top_r17f with slice_r5, flat design with the coupled extractions: BOUNDARY SKEW FAIL, 62.4 ps at SS and 51.2 ps at FF (u_slice_4/u_credit to u_slice_3/u_credit through channel 3|4) against 30 ps, every slice boundary over; slices' clk pins 449.9 to 522.1 ps at SS",,,,,,,,release_1_1.rst
top_r18,ege_top,"top_r17f's placement with the slice pins levelled (SLICE_HOP_TRIMS, SLICE_PIN_DELAYS), tap delays 0 2 1 2, leaves resized on the global routes and six clock trims on the routed top, by hand at b1cea2e; boundary skew 27.0 ps SS and 28.1 ps FF on its ECO database; its sign-off did not end and its databases were not kept",9.0,0.0,6.9,11719,0,,,top_r18.rst
top_r19,ege_top,"make signoff from a clean checkout of 2241031 (5 h 25 min, 15 steps passed): the flow of top_r18 by make, same logs where compared; SIGNOFF PASS ege_top with 29 groups and ege_slice with 28; boundary skew PASS 27.0/28.1 ps, scan_en timing and both floorplan checks pass; flat timing FAIL -8.1 ps setup SS, -3.7 ps hold FF (slow corner figures)",9.0,0.0,6.9,11719,0,8935.34,61957,top_r19.rst
boundary_skew_r19,ege_top,"make boundary-skew in make signoff at 2241031 on top_r19 with slice_r5: BOUNDARY SKEW PASS, 27.0 ps at SS and 28.1 ps at FF against 30 ps; slices' clk pins 437.1 to 471.8 ps at SS",,,,,,,,top_r19.rst
top_r20,ege_top,"make signoff on a clean clone of ab9277a (2 h 0 min, 16 steps passed) with top_r19's build at the same path, stages with unchanged stamps reused: top_r19 plus the flat-timing ECO (u_ar_mid_7/_372_ AND3x1 to AND3x4, HB1xp67 after 14 idx_data hold cells, 32 nets routed against the kept wires); SIGNOFF PASS ege_top with 29 groups and ege_slice with 28; FLAT PASS +5.2 ps setup SS, +3.8 ps hold FF; boundary skew PASS 27.0/28.1 ps",9.0,0.0,6.9,11719,0,8936.27,62083,top_r20.rst
flat_timing_r20,ege_top,"make flat-timing in make signoff at ab9277a on top_r20 with slice_r5 (coupled extractions): FLAT PASS, setup +5.2 ps SS func (u_tile_mid_0 into slice 0), hold +3.8 ps FF func (tile_ready[6] into u_tile_east_6), +5.2 ps FF shift; top_r19: -8.1 and -3.7 ps",5.2,0.0,3.8,,,,,top_r20.rst
top_r21,ege_top,"make signoff on a clean clone of d21e7fd (4 h 7 min, 16 steps passed) with top_r20's build at the same path: the spine fix out of make top-eco, the slew ECO and the flat-timing ECO run again in full and repeat top_r20 (same round databases, edit lists, swaps, final netlist, DEF and SPEF); SIGNOFF PASS ege_top with 29 groups and ege_slice with 28; FLAT PASS +5.2 ps setup SS, +3.8 ps hold FF; boundary skew PASS 27.0/28.1 ps",9.0,0.0,6.9,11719,0,8936.27,62083,top_r21.rst
flat_timing_r21,ege_top,"make flat-timing in make signoff at d21e7fd on top_r21 with slice_r5 (coupled extractions): FLAT PASS, setup +5.2 ps SS func (u_tile_mid_0 into slice 0), hold +3.8 ps FF func (tile_ready[6] into u_tile_east_6), +5.2 ps FF shift; the same log as top_r20's",5.2,0.0,3.8,,,,,top_r21.rst
top_r22,ege_top,"make signoff with an empty build/ on a clean clone of 4a006ba (6 h 29 min, 16 steps passed): both levels from the RTL to GDS with the slew ECO and the flat-timing ECO, repeating top_r21 where compared; SIGNOFF PASS ege_top with 29 groups and ege_slice with 28; FLAT PASS +5.2 ps setup SS, +3.8 ps hold FF; boundary skew PASS 27.0/28.1 ps",9.0,0.0,6.9,11719,0,8936.27,62083,top_r22.rst
flat_timing_r22,ege_top,"make flat-timing in make signoff at 4a006ba on top_r22 with the slice it built (coupled extractions): FLAT PASS, setup +5.2 ps SS func, hold +3.8 ps FF func, +5.2 ps FF shift",5.2,0.0,3.8,,,,,top_r22.rst
