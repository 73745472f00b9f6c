run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,area (um2),utilization (%),record
slice-place-1,sf_slice,placed,+40.3,0,+16.7,0.099 (placement),not run,9860,54,placement.rst
top-place-1,snoop_filter,placed,-616.6,-1836100,-0.8,not read,not run,,80,placement.rst
top-place-2,snoop_filter,placed,-309.7,-4718,not read,not read,not run,,,placement.rst
top-place-3,snoop_filter,placed,-88.1,-142.6,not read,not read,not run,,,placement.rst
slice-place-4,sf_slice,placed,+196.5,0,+16.9,0.099 (placement),not run,10062,54.2,placement.rst
top-place-4,snoop_filter,placed,-11.3,-21.2,-7.6,0.099 (placement),not run,157216,81,placement.rst
slice-cts-1,sf_slice,clock tree,not kept,,-215,,not run,,,routing.rst
slice-cts-2,sf_slice,clock tree,+125,0,+9.0,,not run,,,routing.rst
slice-groute-1,sf_slice,global route,+134,0,+10.1,0 (81 edges one track over the derated capacity),not run,,,routing.rst
slice-route-1,sf_slice,detailed route,,,,,6 router violations,,,routing.rst
slice-final-2,sf_slice,GDS and whole sign-off,+146,0,+8.5,0,0,18579,55.6,routing.rst
top-groute-1,snoop_filter,global route,-71.6,-397,+10,0 (181 edges one track over the derated capacity),not run,,,routing.rst
top-route-1,snoop_filter,detailed route (stopped),,,,,6449 router violations,,,routing.rst
slice-final-3,sf_slice,GDS and whole sign-off (SIGNOFF PASS),+146,0,+8.5,0,0,18579,55.6,routing.rst
slice-place-5,sf_slice,placed (flow of 2ecb35a),+186.2,0,-6.3 (ideal clocks),not read,not run,10077,54,placement.rst
top-place-5,snoop_filter,placed (flow of 2ecb35a),+1.0,0,+3.7 (ideal clocks),not read,not run,157189,81,placement.rst
top-groute-2,snoop_filter,global route (flow of 1c1ba86),-3.0,-3.0,+10.1,0 (116 edges one track over the derated capacity),not run,159349,82,routing.rst
top-route-2,snoop_filter,detailed route (flow of 1c1ba86),,,,,0 router violations,,,routing.rst
slice-final-4,sf_slice,GDS and whole sign-off (SIGNOFF FAIL: VSS drop),+109.4,0,+8.2,0,0,18579,55.6,routing.rst
top-final-1,snoop_filter,GDS and whole sign-off (3 DRC rules in the grid vias),+45.6,0,+6.3,0,0 router violations; 3 DRC rules,193640,,routing.rst
slice-final-5,sf_slice,GDS and whole sign-off (SIGNOFF PASS; flow of 211c9a2),+134.5,0,+8.4,0,0,18579,55.8,routing.rst
slice-final-6,sf_slice,GDS and whole sign-off in make signoff (SIGNOFF PASS; flow of 211c9a2),+134.5,0,+8.4,0,0,18579,55.8,routing.rst
top-final-2,snoop_filter,GDS and whole sign-off in make signoff (SIGNOFF PASS; flow of 211c9a2),+41.9,0,+6.4,0,0,193642,82.2,routing.rst
slice-eco-1,sf_slice,kit-update ECO and whole sign-off (SIGNOFF PASS),+130.6,0,+8.8,0,0,18579,56.2,eco.rst
top-eco-1,snoop_filter,kit-update ECO and whole sign-off (SIGNOFF PASS; flow +13.9 ps),+31.0,0,+6.8,0,0,193642,82.3,eco.rst
release-1,both levels and ECOs,make signoff on a clean clone of 1c56403 (four SIGNOFF PASS; figures equal to slice-final-6 top-final-2 slice-eco-1 top-eco-1),+31.0 (top ECO),0,+6.8 (top ECO),0,0,,,eco.rst
release-1.0,both levels and ECOs,make signoff RELEASE=1.0 on a clean clone of e96b318 (four SIGNOFF PASS with the release bars; no figure moved),+31.0 (top ECO),0,+6.8 (top ECO),0,0,,,eco.rst
drc-draws-1,both ECO levels,drc check with seeds 2 to 5 beside the default draw (layouts of b2462bf; 0 markers; 41.0% of the slice and 50.8% of the top covered),,,,,0,,,eco.rst
slice-1.1,sf_slice,routed with the chains ordered on the tree and post-route repair on the sign-off's parasitics; placement routing power and slack checks (record-1.1 at ae346fd),+139.5,0,+9.2,0,not run,18579,54.7,release-1.1.rst
top-1.1,snoop_filter,the same (record-1.1 at ae346fd),+48.1,0,+7.4,0,not run,193642,81.9,release-1.1.rst
slice-eco-1.1,sf_slice,kit-update ECO on the sign-off's parasitics; the same checks (record-1.1 at ae346fd),+127.2,0,+10.1,0,not run,18579,55.2,release-1.1.rst
top-eco-1.1,snoop_filter,kit-update ECO on the sign-off's parasitics; the same checks (record-1.1 at ae346fd),+28.6,0,+9.9,0,not run,193642,82.0,release-1.1.rst
release-1.1,both levels and ECOs,make signoff RELEASE=1.1 on a clean clone of 154b55e (four SIGNOFF PASS with the release bars; every own check passed; 5646 s),+28.6 (top ECO),0,+7.4 (top),0,0,,,release-1.1.rst
drc-draws-1.1,both ECO levels,drc check with seeds 2 to 5 beside the release run's default draw (layouts of ae346fd and 154b55e; 0 markers; 41.5% of the slice and 50.5% of the top covered),,,,,0,,,release-1.1.rst
slice-2.0,sf_slice,routed at 900 MHz on the updated kit with the slot of release 1.1; whole sign-off SIGNOFF PASS (layouts of 5ca578c to 390cfac),+53.9,0,+8.7,0,0,18579,54.9,release-2.0.rst
top-2.0-1,snoop_filter,first routed top at 900 MHz; whole sign-off stopped after its timing for hold of +4.3 ps at FF on scan_in to slice paths (layouts of a0ec4a3),+68.3,0,+4.3,0,not run,193642,,release-2.0.rst
top-2.0-hub,snoop_filter,clock tree stage with a shared hub delay of ten BUFx2 (not taken; 772.3 ps mean clk arrival at SS against 616.6),-76.1,,+7.2,,not run,,,release-2.0.rst
top-2.0,snoop_filter,routed with the port hold fix; whole sign-off SIGNOFF PASS (layouts of 390cfac),+40.7,0,+7.4,0,0,193642,82.0,release-2.0.rst
release-2.0,both levels,make signoff RELEASE=2.0 on a clean clone of 3cc5ab3 (two SIGNOFF PASS with the release bars; every own check passed; 3825 s),+40.7 (top),0,+7.4 (top),0,0,,,release-2.0.rst
drc-draws-2.0,both levels,drc check with seeds 2 to 10 beside the default draw of each whole run (layouts of 390cfac; 0 judged markers; 50.3% of the slice and 70.4% of the top covered),,,,,0,,,release-2.0.rst
base-2.1,both levels,whole sign-off of sf_slice_900 and snoop_filter_900 on the 2.1 base (inputs of 2b1d368); two SIGNOFF PASS,+33.2 (slice) / +50.0 (top),0,+8.4 (slice) / +7.4 (top),0,0,193642,81.75 (top with spares),release-2.1.rst
eco-2.1,both levels,whole sign-off of sf_slice_900_eco and snoop_filter_900_eco (configurations of 9a92a86; frozen base layers held); two SIGNOFF PASS,+32.7 (slice) / +51.5 (top),0,+8.4 (slice) / +7.4 (top),0,0,193642,81.75 (top with spares),release-2.1.rst
release-2.1,both levels,make signoff RELEASE=2.1 on a clean clone of ccc1013 (four SIGNOFF PASS with the release bars: base and ECO of both levels; every own check passed on the base and the ECO layouts; ECO tests passed; 8960 s),+51.5 (top ECO) / +32.7 (slice ECO),0,+7.4 (top) / +8.4 (slice),0,0,193642,81.75 (top with spares),release-2.1.rst
drc-draws-2.1,both levels,drc check seeds 2 to 10 on the ECO slice (every draw passed; 96 of 195 windows and all 10 ECO windows drawn); top seeds 2 to 10 (every draw passed; 1407 of 2006 windows; 23 of 28 ECO windows drawn; 5 never by seed 10),,,,,0,,,release-2.1.rst
bench-2.1-rtl,both levels,bench check of snoop_filter_900 with the locked testbench on the RTL of release 2.1 as handed off (0ab676f with eco/rtl.patch); slice_rate 0.375 and opcode_backlog 0xB2 / 0xDE fail,,,,,,,,release-2.2.rst
signoff-2.2,both levels,make signoff SIGNOFF_JOBS=10 on main from f5e11a1 (two SIGNOFF PASS; figures recorded in 405fc4b; every own check passed),+70.4 (slice) / +49.3 (top),0,+8.2 (slice) / +7.4 (top),0,0,193642,81.76 (top with spares),release-2.2.rst
release-2.2,both levels,make signoff RELEASE=2.2 on a clean clone of 405fc4b (two SIGNOFF PASS with the release bars; every own check passed; hand-off written; 4482 s),+70.4 (slice) / +49.3 (top),0,+8.2 (slice) / +7.4 (top),0,0,193642,81.76 (top with spares),release-2.2.rst
ci-2.2,both levels,.ci/run on a clean clone of 4e2d25b with an empty HOME (5 of 5 steps passed; 1310 s; test command 1026 s),,,,,,,,release-2.2.rst
bench-touch-2.1,sf_slice,bench check of sf_slice_900 with the locked testbench on a copy of 0c7b3d5 with the pseudo-LRU touch term of release 2.1's base; directed (79 errors) binv_stall (45) and exact (7677) fail,,,,,,,,bench-and-mutants.rst
test-serial-2.2,both levels,make test at 0c7b3d5 with the kit update derived (the two levels one after the other then the depth sweep; every part passed; 1486 s of which the depth sweep 13 min),,,,,,,,release-2.2.rst
ci-2.2-parallel,both levels,.ci/run on a clean clone of 355fb97 with an empty HOME (5 of 5 steps passed; 1056 s; test command 545 s),,,,,,,,release-2.2.rst
signoff-2.2-main,both levels,make signoff SIGNOFF_JOBS=10 on main from 355fb97 (two SIGNOFF PASS; figures equal to runs/signoff.csv; every own check passed; hand-off written; 7383 s),+70.4 (slice) / +49.3 (top),0,+8.2 (slice) / +7.4 (top),0,0,193642,81.76 (top with spares),release-2.2.rst
drc-draws-2.2,sf_slice,make drc-draws with seeds 2 to 7 on the slice's final layout of signoff-2.2-main (every draw passed; 89 of 195 windows with the default draw; 2098 s); no further draw of the top,,,,,0,,,release-2.2.rst
ci-2.2-d7556e2,both levels,.ci/run on a clean clone of d7556e2 with an empty HOME (5 of 5 steps passed; 1201 s; test command 649 s with the top on 9 jobs and the slice on 4),,,,,,,,release-2.2.rst
ci-2.2-balanced,both levels,.ci/run on a clean clone of df508b3 with an empty HOME (5 of 5 steps passed; 1093 s; test command 569 s with the top on 8 jobs and the slice on 6),,,,,,,,release-2.2.rst
signoff-2.2-setup,both levels,make signoff SIGNOFF_JOBS=10 on a clean clone of 118fd2d with an empty HOME on a machine without rumur (make setup installed it; two SIGNOFF PASS; figures equal to runs/signoff.csv; 29 of 29 steps passed; model checking 472 s; 4479 s),+70.4 (slice) / +49.3 (top),0,+8.2 (slice) / +7.4 (top),0,0,193642,81.76 (top with spares),release-2.2.rst
ci-2.2-setup,both levels,.ci/run on a clean clone of 65c135c with an empty HOME on a machine without rumur (make setup installed it; 5 of 5 steps passed; 680 s; test command 399 s),,,,,,,,release-2.2.rst
