run,commit,level,stage reached,WNS,TNS,hold,overflow,DRC count,area
tile_place_depth8_first,uncommitted,tile,detailed placement,-14.3 ps,-14.3 ps,-8.5 ps,-,-,-
tile_place_depth8,uncommitted,tile,detailed placement,+5.6 ps,0 ps,+20.9 ps,-,-,3361.2 um2
tile_place_depth9_m5_312,uncommitted,tile,detailed placement,+11.4 ps,0 ps,+18.1 ps,-,-,-
tile_place_depth9,uncommitted,tile,detailed placement,+6.2 ps,0 ps,+19.4 ps,-,-,3794.2 um2
tile_ci_bad_constraints,uncommitted,tile,global placement (stopped by the flow checks),-,-,-,-,-,-
tile_ci_stray_macro,uncommitted,tile,global placement (stopped by the flow checks),-,-,-,-,-,-
band_trial,uncommitted,band,detailed route,+99.2 ps,0 ps,+43.9 ps,0,0,1746.6 um2
top_place_provisional_views,uncommitted,top,detailed placement,+38.6 ps,0 ps,+35.8 ps,-,-,-
top_place_ports_moved,uncommitted,top,detailed placement,+167.3 ps,0 ps,+26.3 ps,-,-,-
top_place,uncommitted,top,detailed placement,+86.4 ps,0 ps,+31.3 ps,-,-,1807.1 um2
tile_cts_rc100,uncommitted,tile,clock tree,+20.2 ps,0 ps,+10.0 ps,-,-,3914.7 um2
tile_grt_rc100,uncommitted,tile,global route (edges over capacity),-,-,-,29,-,-
tile_grt_rc090,uncommitted,tile,global route (edges over capacity),-,-,-,22,-,-
tile_grt_rc085,uncommitted,tile,global route (edges over capacity),-,-,-,8,-,-
tile_grt_rc080,uncommitted,tile,global route (edges over capacity),-,-,-,1,-,-
tile_grt_rc075,uncommitted,tile,global route (edges over capacity),-,-,-,1,-,-
tile_grt_rc070,uncommitted,tile,global route (edges over capacity),-,-,-,2,-,-
tile_grt_stale_reference,uncommitted,tile,global route,-5.2 ps,-8.2 ps,+8.5 ps,0,-,-
tile_route,uncommitted,tile,GDS and sign-off (mutants fail),+36.3 ps,0 ps,+8.7 ps,0,0,3972.4 um2
top_place_m6_tracks,uncommitted,top,detailed placement,+179.4 ps,0 ps,+25.9 ps,-,-,1827.7 um2
top_cts_first,uncommitted,top,clock tree,+8.1 ps,0 ps,+7.3 ps,-,-,-
top_cts_sram_buffers,uncommitted,top,clock tree,+19.2 ps,0 ps,+10.1 ps,-,-,1969.3 um2
top_grt_m6_off_track,uncommitted,top,global route (no access to 4942 M6 tile pins),-,-,-,-,-,-
top_route_trial,uncommitted,top,GDS (tile LEF with M6 pins moved by hand),+139.3 ps,0 ps,+7.5 ps,0,0,2480.5 um2
top_route,uncommitted,top,GDS and sign-off (structure; crossings; levels; record fail),+140.6 ps,0 ps,+9.8 ps,0,0,2462.5 um2
tile_m6_tracks,uncommitted,tile,GDS and sign-off,+37.6 ps,0 ps,+9.4 ps,0,0,3968.4 um2
ci_clone,uncommitted,tile,detailed placement in CI (early sign-off of both levels passes),+1.3 ps,0 ps,+4.0 ps,-,-,3799.3 um2
flat_timing_names,405ed36,both,flat timing on the flow's extraction (hold inside the tiles met),+25.2 ps,0 ps,+9.8 ps,-,-,-
signoff_clean_tile,16007a4,tile,GDS and sign-off from a clean make signoff (SIGNOFF PASS),+37.6 ps,0 ps,+9.4 ps,0,0,3968.4 um2
signoff_clean_top,16007a4,top,GDS and sign-off from a clean make signoff (SIGNOFF PASS),+62.5 ps,0 ps,+8.5 ps,0,0,2353.9 um2
release_1.0_tile,1b324c5,tile,GDS and sign-off under the release bars from a clean make release (SIGNOFF PASS),+37.6 ps,0 ps,+9.4 ps,0,0,3968.4 um2
release_1.0_top,1b324c5,top,GDS and sign-off under the release bars from a clean make release (SIGNOFF PASS),+62.5 ps,0 ps,+8.5 ps,0,0,2353.9 um2
eco_trial_tile,uncommitted,tile,ECO stage at 20 ps hold uncertainty then GDS and the sign-off routing and timing groups (PARTIAL with 9 passed),+29.9 ps,0 ps,+17.1 ps,-,0,4039.0 um2
release_1.1_tile,c7ab350,tile,GDS through the ECO stage and sign-off under the release bars from a clean make release (SIGNOFF PASS),+37.6 ps,0 ps,+9.4 ps,0,0,3968.4 um2
release_1.1_top,c7ab350,top,GDS through the ECO stage and sign-off under the release bars from a clean make release (SIGNOFF PASS),+62.5 ps,0 ps,+8.5 ps,0,0,2353.9 um2
release_1.2_first_tile,834af25,tile,GDS through the threshold-voltage and ECO stages at 20 ps margin and whole sign-off from a clean make release (SIGNOFF PASS),+16.3 ps,0 ps,+4.6 ps,0,0,3942.4 um2
release_1.2_first_top,834af25,top,GDS and whole sign-off from a clean make release (FAIL: tile clock pins' minimum period by 15.4 ps and port skew; run stopped; slacks from the ECO stage's timing),+44.5 ps,0 ps,+2.0 ps,0,-,-
signoff_1.2_tile,cceaa6a,tile,GDS through the threshold-voltage and ECO stages and whole sign-off in make signoff (SIGNOFF PASS) and under the release bars (SIGNOFF PASS),+31.5 ps,0 ps,+4.6 ps,0,0,3942.4 um2
signoff_1.2_top,cceaa6a,top,GDS through the threshold-voltage and ECO stages and whole sign-off in make signoff (SIGNOFF PASS),+66.4 ps,0 ps,+2.3 ps,0,0,1905.6 um2
signoff_1.2_top_release,cceaa6a,top,sign-off under the release bars on the make signoff build (SIGNOFF PASS) then make handoff with every read back,+66.4 ps,0 ps,+2.3 ps,0,0,1905.6 um2
release_1.2_tile,98323cb,tile,GDS through the threshold-voltage and ECO stages and whole sign-off from a fresh clone in make release (SIGNOFF PASS) and under the release bars (SIGNOFF PASS),+31.5 ps,0 ps,+4.6 ps,0,0,3942.4 um2
release_1.2_top,98323cb,top,GDS through the threshold-voltage and ECO stages and whole sign-off from a fresh clone in make release (SIGNOFF PASS) and under the release bars (SIGNOFF PASS) then make handoff with every read back,+66.4 ps,0 ps,+2.3 ps,0,0,1905.6 um2
eco_agree_1.2,98323cb,tile and top,ECO stage timing on the release 1.2 layouts against the release's sign-off runs (24 of 24 figures within 0.1 ps at each level; both passed through unchanged),+31.5 / +66.4 ps,0 ps,+4.6 / +2.3 ps,-,-,-
spares_tile,303ef1c+spares,tile,GDS with 20 spare islands through the threshold-voltage and ECO stages and sign-off of equiv rtl structure gatesim and timing (12 of 12 checks passed),+25.6 ps,0 ps,+6.4 ps,-,0,-
spares_top,303ef1c+spares,top,GDS with 29 spare islands through the threshold-voltage and ECO stages and sign-off of timing (8 of 8 checks passed),+36.1 ps,0 ps,+4.8 ps,-,0,-
repair_scenes_tile,303ef1c+repair,tile,GDS and final DEF from the placement of 1.2 with the repairs on resolved SS and FF scenes; sign-off timing only (PASS),+16.6 ps,0 ps,+6.2 ps,0,-,-
repair_scenes_top,303ef1c+repair,top,final DEF from the placement of 1.2 on the tile views of 1.2 with the repairs on resolved SS and FF scenes; sign-off timing only (PASS),+32.7 ps,0 ps,+0.2 ps,0,-,-
metal_trial_tile,303ef1c+spares+trial,tile,metal-only change on two spare cells of the routed tile with spares to GDS and the frozen equiv routing and timing checks of sign-off (11 passed),+25.6 ps,0 ps,+6.4 ps,-,0,-
integration_1.3_tile,a978f39,tile,GDS through the threshold-voltage and ECO stages and whole sign-off from a fresh clone (SIGNOFF PASS 29 passed); one gcell edge into the routing reserve,+12.6 ps,0 ps,+7.8 ps,0,0,3964.2 um2
integration_1.3_top,a978f39,top,GDS through the threshold-voltage and ECO stages (445 hold buffers) and whole sign-off from a fresh clone (SIGNOFF PASS 30 passed); check-flat-timing fails at -7.8 ps flat setup by the router's timer,+29.9 ps,0 ps,+12.7 ps,0,0,1946.8 um2
release_1.3_tile,eac9ba2,tile,GDS through the threshold-voltage and ECO stages and whole sign-off from a fresh clone in make release (SIGNOFF PASS 29) and under the release bars (SIGNOFF PASS 30),+12.6 ps,0 ps,+7.8 ps,0,0,3964.2 um2
release_1.3_top,eac9ba2,top,GDS through the threshold-voltage and ECO stages and whole sign-off from a fresh clone in make release (SIGNOFF PASS 30) and under the release bars (SIGNOFF PASS 31) then make handoff with every read back,+29.9 ps,0 ps,+12.7 ps,0,0,1946.8 um2
metal_trial_tile_1.3,eac9ba2,tile,metal-only change on two spare cells of the release 1.3 run's routed tile to GDS and the frozen equiv routing and timing checks of sign-off (11 passed; 6 nets rerouted),+12.6 ps,0 ps,+7.8 ps,-,0,-
tile_aims_attempt2,eac9ba2+spare clocks+vt timing,tile,GDS from the release's placement with the spare flops on gated leaves; sign-off stopped after its power group (0.601 mW; 312 ECO hold buffers),+4.0 ps,0 ps,+7.5 ps,0,-,-
tile_aims_attempt3,24a137d,tile,GDS from the floorplan and whole sign-off without --record (29 passed; record fails on the 1.2 figures; 0.615 mW; 30276 placed cells),+11.6 ps,0 ps,+6.0 ps,0,0,3917.5 um2
tile_aims_attempt3_top,24a137d,top,final DEF on attempt 3's tile views; sign-off timing power routing equiv structure placement only (13 passed; 603 ECO hold buffers),+23.1 ps,0 ps,+13.4 ps,0,-,2013.6 um2
reset_repair_tile,0969bfa,tile,GDS from an empty build folder (layout at 194a879) and whole sign-off with --record (SIGNOFF PASS 29; 0.707 mW; 30452 placed cells),+12.1 ps,0 ps,+7.3 ps,0,0,3926.0 um2
reset_repair_top,0969bfa,top,GDS on the repaired tile's views and whole sign-off with --record (SIGNOFF PASS 30; every own check passed; flat setup +0.0 ps; 446 ECO hold buffers),+24.4 ps,0 ps,+10.6 ps,0,0,2091.1 um2
stream_repair_top_first,ef0459e,top,GDS of the mended RTL; sign-off slack and electrical only (+9.0 ps at SS at the top alone on a stream port path; 762 ECO cells),+9.0 ps,0 ps,+12.7 ps,0,-,-
stream_repair_top_second,be3392f,top,GDS with the stream port paths built for 100 ps less and the top's VT stage at 50 ps; whole sign-off fails clocks (stream registers 71.6 ps ahead of the mean arrival),+59.8 ps,0 ps,+12.4 ps,0,-,-
stream_repair_tile,be3392f,tile,reset repair's GDS (sources unchanged) and whole sign-off with --record (SIGNOFF PASS 29; 0.707 mW),+12.1 ps,0 ps,+7.3 ps,0,0,3926.0 um2
stream_repair_top,826f076,top,GDS from the floorplan with the stream gates one level above their leaves and whole sign-off with --record (SIGNOFF PASS 30; every own check passed; flat setup +16.2 ps; 398 ECO hold buffers; top-spares fails),+52.0 ps,0 ps,+11.5 ps,0,0,2208.4 um2
