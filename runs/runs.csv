run,date,commit,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,cell area um2,record
size-6-7-8,2026-12-25,7ca18c2,synthesis,,,,,,444093 / 498179 / 550684,sizing.rst
place-1,2026-12-25,7ca18c2,placement,+0.022,0,+0.127,5 (trial route),,,placement.rst
place-2,2026-12-25,2b03131,placement,+0.946,0,+0.130,,,683563,placement.rst
route-1,2026-12-25,2b03131,global route (stopped),+0.139,0,+0.151,2 after repair,,,routing.rst
route-2,2026-12-25,687c061 with met2 at 0.2 (not kept),global route (stopped),,,,64,,,routing.rst
route-3,2026-12-25,c717dc1,detailed route (stopped),+0.267 (clk paths),0,+0.146,0,,,routing.rst and netlist_checks.rst
route-4,2026-12-25,8d9ef2d,GDS,+0.701,0,+0.097,0,0,700737,signoff_base.rst
closure-1,2026-12-25,3d32f1c,closure round and GDS,pass (45 of 45),0,pass,0,709 router / DRC,701010,signoff_base.rst
closure-2,2026-12-25,52d69cf,sign-off OPEN,+0.741,0,+0.072,0,0,702137,signoff_base.rst
cts-1,2026-12-25,8d9ef2d,clock tree (route-4's tree),+0.463,0,+0.150,,,,clock.rst
cts-2,2026-12-25,ce430e2,clock tree (SRAM clock pins on bank leaves),+0.708,0,+0.117,,,,clock.rst
cts-3,2026-12-25,ce430e2 with CLOCK_TRUNK=1,clock tree (trunk; not kept),+0.022,0,+0.110,,,,clock.rst
closure-3,2026-12-25,664362d,closure round on route-4 (not kept),+0.519 (flow),0,+0.054 (flow),0,,,closure.rst
closure-4,2026-12-25,a147b42,closure round on route-4,+0.643,0,+0.070,0,,,closure.rst
clean-1,2026-12-25,664362d then 447d5bd,make signoff from a clean checkout: sign-off FAIL on a stale pending row (electrical passed),+0.516,0,+0.101,0,0,701953,signoff_clean.rst
clean-3,2026-12-25,447d5bd (pending from c63aecd),make signoff from a clean checkout: SIGNOFF OPEN (28 passed; mutants open),+0.516,0,+0.101,0,0,701953,signoff_clean.rst
clean-4,2026-12-25,8149bd4 then d0dc233,make signoff from a clean checkout: SIGNOFF OPEN (28 passed; mutants open),+0.516,0,+0.101,0,0,701953,signoff_clean.rst
eco-1,2026-12-26,d0dc233,make eco and make signoff-eco on clean-4's closed base: SIGNOFF FAIL (mutants; electrical on the unbuffered event nets),+0.517,0,+0.104,,0,704033,eco.rst
eco-2,2026-12-26,56e4212,make eco and make signoff-eco on clean-4's closed base: SIGNOFF FAIL on mutants alone (29 passed; row not yet pending),+0.521,0,+0.104,,0,704493,eco.rst
rel-1 base,2026-12-26,1547d90,release 1.0: make signoff-base and make release-base from a clean checkout: SIGNOFF OPEN (28 passed; mutants open); release bars FAIL on mutants alone,+0.516,0,+0.101,0,0,701953,release.rst
rel-1 ECO,2026-12-26,1547d90,release 1.0: make signoff-eco and make release-eco in the same checkout: SIGNOFF OPEN (29 passed; mutants open); release bars FAIL on mutants alone,+0.521,0,+0.104,,0,704493,release.rst
rel-2 base,2026-12-26,1fe4b05,release 1.1: make signoff (base) and make release-base from a clean checkout: SIGNOFF OPEN (28 passed; mutants open); release bars FAIL on mutants alone,+0.487,0,+0.103,0,0,701936,release_1_1.rst
rel-2 ECO,2026-12-26,1fe4b05,release 1.1: make signoff (ECO revision) and make release-eco in the same checkout: SIGNOFF OPEN (29 passed; mutants open); release bars FAIL on mutants alone,+0.488,0,+0.104,,0,704478,release_1_1.rst
spares-1 base,2026-12-26,2af5858,base with 379 spare cells and kept event registers: make signoff-base with --record: SIGNOFF OPEN (28 passed; mutants open),+0.561,0,+0.065,0,0,706349,spares.rst
spares-1 flight,2026-12-26,5e4807b,flight stepping on spares-1's base: make flight and its sign-off: SIGNOFF FAIL (28 passed; antenna 4 nets; mutants and record failed); li1 changed,+0.560,0,+0.066,,0,706349,spares.rst
spares-2,2026-12-27,057d904,base with buf_8 repeater pairs through closure (not signed off); make flight: 0 antenna nets but 2 met1 spacing violations (failed),+0.511 (own extraction),,+0.116,,2,,spares.rst
rel-3 base,2026-12-27,1ad5d60,release 1.2: make closure and make signoff-base with --record from a clean clone: SIGNOFF OPEN (28 passed; mutants open); make release-base at eef553b: release bars FAIL on mutants alone,+0.550,0,+0.104,,0,705881,release_1_2.rst
rel-3 ECO,2026-12-27,1ad5d60,release 1.2: make signoff-eco stopped in ECO 1's detailed routing (violations held at 2 in the preview run on the same base); no ECO database,,,,,,,release_1_2.rst
rel-3 flight,2026-12-27,35d9078,release 1.2: make flight (three rounds) and make signoff-flight with --record: SIGNOFF OPEN (29 passed; mutants open); make release-flight: release bars FAIL on mutants alone; at eef553b the sign-off had failed parasitics on two nets,+0.549,0,+0.104,,0,705881,release_1_2.rst
rel-4 base,2026-12-27,6d80e79,release 1.3: make closure from a clean clone and make signoff-base with --record at 0609f0f: SIGNOFF OPEN (28 passed; mutants open); make release-base: release bars FAIL on mutants alone,+0.414,0,+0.099,,0,706698,release_1_3.rst
rel-4 flight,2026-12-27,0609f0f,release 1.3: make flight failed (round 1: seven li1 via faults; round 2: no event-chain plan within 600 um stretches); no stepping,,,,,,,release_1_3.rst
rel-4 flight-2,2026-12-27,5427443,release 1.3: make flight (two rounds; round 1 left one via under a held wire at a repeater's output; round 2 routed that cell with its pins clipped: 0 violations; 0 antenna nets) and make signoff-flight with --record at d94485b: SIGNOFF OPEN (29 passed; mutants open); make release-flight: release bars FAIL on mutants alone,+0.413,0,+0.099,,0,706698,release_1_3.rst
rel-4 ECO,2026-12-27,fb5f745,release 1.3: make eco (ECO 1 191 cells and ECO 2 15 cells; both rounds route clean) and make signoff-eco with --record: ECO 1 proof passes; SIGNOFF OPEN (29 passed; mutants open); eco_cells 239; make release-eco: release bars FAIL on mutants alone,+0.421,0,+0.093,,0,708904,release_1_3.rst
rel-4 flight-3,2026-12-27,2cfbf2d,release 1.3: make flight again after a comment change of its script: the same routed DEF and database byte for byte; compare_gds finds no layer changed,+0.413,0,+0.099,,0,706698,release_1_3.rst
rel-4 signoff,2026-12-28,5014ed0,release 1.3: make signoff as one command in rel-4's clone with every stage kept: SIGNOFF OPEN for the base (28 passed) and the ECO revision and the flight stepping (29 passed); mutants open in each; 8559 s,+0.413,0,+0.093,,0,706698,release_1_3.rst
rel-5 base,2026-12-28,6e992ba,release 1.4: make closure from a clean clone at 6e992ba (8854 s); make signoff-base at 62575ea failed electrical (slew of record/_233_ 1.522 ns against 1.486) and was stopped,,,,,0,,release_1_4.rst
rel-5 fix,2026-12-28,585b7fe,release 1.4: make closure's new fix step sized record/_233_ up (855 s; the forms at 17832ff 9eea38a and 38a82ff did not serve and were stopped) and make signoff-base with --record: SIGNOFF OPEN (28 passed; mutants open),+0.367,0,+0.120,,0,706272,release_1_4.rst
rel-5 flight,2026-12-28,585b7fe,release 1.4: make flight on the fixed base (one round; 0 violations; 0 antenna nets) and make signoff-flight with --record and the exceptions of 4ac5098: SIGNOFF OPEN (29 passed; mutants open),+0.367,0,+0.120,,0,706272,release_1_4.rst
rel-5 ECO,2026-12-28,585b7fe,release 1.4: make eco on the fixed base stopped in ECO 1's round with one met1 short to VDD left after three retries; ECO 2 not run; no sign-off,,,,,1,,release_1_4.rst
rel-5 ECO 2,2026-12-28,8e8e179,release 1.4: make eco on the fixed base finished (12666 s; 8 threads): ECO 1 (186 patch cells) kept its met1 short of select/_06178_ to VDD through three clearing tries (the router's count 1 after each); ECO 2 (16 cells) routed to 0 router violations; the round's report +0.493 / +0.106 ns; no sign-off,+0.493,,+0.106,,1 (ECO 1),,release_1_4.rst
