run,netlist,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,placement overflow,DRC count,std-cell area um2,record
fp-1,first netlist with the real ports and macros,floorplan (failed supply check),,,,,,,floorplan_notch_rails.rst
place-1,first RTL,placement,0.130,0.000,0.018,,,13720,place_complete_rtl.rst
place-2,complete RTL,placement,0.124,0.000,0.018,0.099,,12804,place_complete_rtl.rst
place-3,"complete RTL, scan ports timed, macro derates 10%",placement,0.138,0.000,0.018,0.099,,12543,place_complete_rtl.rst
place-4,"complete RTL, write table depth 48",placement,0.096,0.000,0.017,0.098,,12328,place_complete_rtl.rst
route-1,first netlist (65049 cells),finish with GDS (router violations left),0.031,0.000,0.003,,878,14336,backend_01_first_route.rst
route-2,"complete RTL, write table depth 64",detailed route stopped (global route overflow after repairs),0.026,0.000,0.011,,1881,13396,backend_02_channel_overflow.rst
place-5,"complete RTL, depth 48, pins wholly inside the die",placement,0.117,0.000,0.018,0.099,,12181,place_complete_rtl.rst
route-4,"complete RTL, depth 48 (placement of place-4)",finish with GDS; first complete sign-off run,0.085,0.000,0.014,0,843,12443,signoff_route4.rst
route-5,"complete RTL, depth 48 (placement of place-5)",finish with GDS; partial sign-off,0.045,0.000,0.012,0,1405,12475,backend_03_slew_ports_macro_window.rst
route-6,"complete RTL, depth 48 (placement of place-5)",finish with GDS; partial sign-off,0.041,0.000,0.015,0,1410,12605,backend_03_slew_ports_macro_window.rst
route-7,"complete RTL, depth 48 (placement of place-5)",finish with GDS; partial sign-off,0.032,0.000,0.014,0,2164,12747,backend_03_slew_ports_macro_window.rst
route-8,"complete RTL, depth 48 (placement of place-5)",detailed route stopped (global route overflow after repairs),-0.034,,0.011,,,,backend_03_slew_ports_macro_window.rst
route-9,"complete RTL, depth 48 (placement of place-5)",finish with GDS,0.061,0.000,0.012,0,2452,12736,backend_03_slew_ports_macro_window.rst
place-6,"RTL 8b3e45c, clock mux from library cells",placement (routability-driven),0.062,0.000,0.017,,,12147,backend_04_bank_channels.rst
route-10,"RTL 8b3e45c (placement of place-6)",global route stopped (overflow after repairs at bank 2),,,,,,,backend_04_bank_channels.rst
place-7,"RTL 8b3e45c, a region per bank channel",placement (dropped),-1.054,-59.498,0.023,,,12332,backend_04_bank_channels.rst
place-8,"RTL 8b3e45c, soft blockages over the bank channels",placement,0.104,0.000,0.015,,,,backend_04_bank_channels.rst
route-11,"RTL 8b3e45c (placement of place-8)",detailed route (macro clock feeds late),0.043,,0.002,,0,,backend_04_bank_channels.rst
route-12,"RTL 8b3e45c (placement of place-8)",finish with GDS,0.134,0.000,0.011,,0,,backend_04_bank_channels.rst
route-13,"RTL 8b3e45c (placement of place-8)",ECO stopped (router held at one log macro pin),,,,,3,,backend_04_bank_channels.rst
place-9,"RTL 8b3e45c, log macro moved 2.2 um east",placement,0.085,0.000,0.022,,,12500,backend_04_bank_channels.rst
route-14,"RTL 8b3e45c (placement of place-9)",finish with GDS,0.059,0.000,0.009,,0,,backend_04_bank_channels.rst
route-15,"RTL 8b3e45c (placement of place-9), clean checkout of a397cd8",full sign-off (FAIL: ring_clk port buffer; other fails were stale open-item rows),0.050,0.000,0.010,,0,12638,signoff_route15.rst
route-16,"RTL 8b3e45c (placement of place-9), tree without gate copies",finish with GDS (not kept),0.044,0.000,0.009,,3,,backend_04_bank_channels.rst
route-17,"RTL 8b3e45c, tree without gate copies, macro feeds at the tap, M5 off the macro pin columns, two ECO rounds",finish with GDS; sign-off slack and electrical on the working build,0.079,0.000,0.010,,0,,backend_06_clock_mux_macro_feeds.rst
tree-1,"RTL 8b3e45c, feed window judged with the pins' own arrival (latest over both modes)",tree stage (stopped: two macro pins trailing),,,,,,,backend_06_clock_mux_macro_feeds.rst
tree-2,"RTL 8b3e45c, tree without gate copies, BUFx2 delays at the tap driving the wire to the macro buffer at the pin",tree stage (stopped: banks 5 and 6 trailing by up to 32 ps),,,,,,,backend_06_clock_mux_macro_feeds.rst
tree-3,"RTL 8b3e45c, feed chains moved with each tap up the tree",tree stage (stopped: bank 7 trailing by 106 ps),,,,,,,backend_06_clock_mux_macro_feeds.rst
tree-4,"RTL 8b3e45c, ring mux copies merged, the log's read clock fed from the ring root",tree stage (stopped: log read clock trailing by 32 ps),,,,,,,backend_06_clock_mux_macro_feeds.rst
route-18,"RTL 8b3e45c, mux copies merged, feed chains left in place when moved up the tree",finish with GDS,0.028,0.000,0.008,,0,,backend_06_clock_mux_macro_feeds.rst
tree-5,"RTL 8b3e45c, feed chains moved beside the branch they leave",tree stage (stopped: bank 7 high 54 ps behind),,,,,,,backend_06_clock_mux_macro_feeds.rst
tree-6,"RTL 8b3e45c, feeds outside the window chosen again, BUFx2 delays at the tap (three variants of the rounds)",tree stage (stopped or abandoned: bank 4 low 11 ps behind),,,,,,,backend_06_clock_mux_macro_feeds.rst
route-19,"RTL 8b3e45c, clean checkout of 8afe98a (mux copies merged, feeds fed again before hold repair, BUFx12 delays at the tap)",full sign-off (FAIL: hold at FF -6.7 ps; own clock tree check fails on skew and trailing macros),0.039,0.000,-0.007,,0,12759,signoff_route19.rst
route-20,"RTL 8b3e45c, route-19's routed database through the ECO with 10 ps of hold margin (working build)",sign-off slack only (PASS 36 of 36),0.039,0.000,0.012,,0,,backend_06_clock_mux_macro_feeds.rst
route-21,"RTL 8b3e45c, clock gates moved up the tree, macro feeds 20 to 40 ps at SS and 10 ps at FF (working build)",finish and sign-off slack only (own clock tree check fails: skew 81.5 ps; slack fails only on two stale pending rows),0.050,0.000,0.012,,,12971,backend_07_clock_gates_fast_window.rst
tree-7,"RTL 8b3e45c, as route-21 with macro feeds 18 to 30 ps at SS and 10 ps at FF",tree stage (stopped: prior high and bank 4 outside the window),,,,,,,backend_07_clock_gates_fast_window.rst
route-22,"RTL 8b3e45c, as route-21 with macro feeds 12 to 30 ps at SS and 8 ps at FF (working build, commit 9104c4f)",finish (own clock tree check passes: skew 76.4 ps; flow extraction),0.083,0.000,0.013,,,12738,backend_07_clock_gates_fast_window.rst
route-23,"RTL 8b3e45c, clean checkout of 9104c4f (layout equal to route-22)",full sign-off (PASS; own clock tree check fails on core skew 82.2 ps at SS),0.096,0.000,0.013,,0,12738,signoff_route23.rst
tree-8,"RTL 8b3e45c, as route-22 with far leaves below clock gates given a driver of their own (working build)",tree stage (stopped: estimated core skew 85.1 ps at SS against 71.2 for route-22),,,,,,,backend_07_clock_gates_fast_window.rst
route-24,"RTL 8b3e45c, as route-22 with clock gates of 32 registers or more moved to their registers' centroid before the tree (working build, branch commit 304eabc)",routing (stopped: core skew 77.2/67.3/66.1 ps with the flow's extraction against 75.3/62.8/56.4 for route-22),,,,,,,backend_07_clock_gates_fast_window.rst
route-25,"RTL 8b3e45c, clean checkout of 304eabc",tree stage (stopped with route-24),,,,,,,backend_07_clock_gates_fast_window.rst
route-26,"RTL 8b3e45c, route-23's routed database through an ECO that gives late clock leaves a driver of their own (working build, not committed)",finish (own clock tree check fails: skew 136.9 ps at SS with the flow's extraction),0.083,0.000,0.013,,,,backend_07_clock_gates_fast_window.rst
route-27,"RTL 8b3e45c, as route-26 with the late leaves of each driver moved together to one copy of it (working build, not committed)",finish (own clock tree check fails: skew 87.0 ps at SS with the flow's extraction against 76.4 for route-23),0.083,0.000,0.013,,,,backend_07_clock_gates_fast_window.rst
route-28,"RTL 8b3e45c, as route-27 with each copy placed among the leaves that it takes (working build, not committed)",finish (own clock tree check fails: skew 144.7 ps at SS with the flow's extraction),0.083,0.000,0.013,,,,backend_07_clock_gates_fast_window.rst
route-29,"RTL 8b3e45c, route-23's routed database through the ECO with its Vt step for clock gates and macro feeds (working build, commit 9acb811)",finish and partial sign-off (parasitics/slack/clocks/electrical/equiv pass; own clock tree check passes: skew 66.6 ps at SS with sign-off's extraction),0.083,0.000,0.013,,,12738,backend_08_clock_vt_eco.rst
route-30,"RTL 8b3e45c, clean checkout of c4d3ed4",full sign-off (PASS; own checks 5 of 5; core skew 66.6/57.2/52.1 ps),0.096,0.000,0.013,,0,12738,signoff_route30.rst
route-31,"RTL 8b3e45c, clean checkout of c4d3ed4 (repeat of route-30 on the next day)",full sign-off (PASS; own checks 5 of 5; runs/signoff.csv equal to route-30's),0.096,0.000,0.013,,0,12738,signoff_route30.rst
regress-1,"RTL 8b3e45c, bench of 0409ed6, seeds 1 to 100 of the twelve tests (make regress)",bench regression (1200 of 1200 runs pass; 1184 with the bench of 5aead06),,,,,,,bench_regress.rst
eco-1,"release 1.2 draft RTL (compare on the skid write enable) laid into release 1.1's final database, cones matched by name (working build)",ECO round (setup missed),-0.573,-22.969,0.013,,,,eco_release_1_2.rst
eco-2,"release 1.2 RTL with the compare a cycle ahead, new cells at the centre of their connections (working build)",ECO routing (775 markers inside the die),,,,,775,,eco_release_1_2.rst
eco-3,"as eco-2, new cells spread by incremental global placement (working build)",ECO round (setup missed),-0.041,-0.399,0.013,,0,,eco_release_1_2.rst
eco-4,"as eco-3, one-beat flag from the tap (working build)",finish and partial sign-off (equiv fails: 4375 registers; patch check fails: 632 pins),0.011,0.000,0.013,,0,,eco_release_1_2.rst
eco-5,"final RTL, cones from layout nets of equal simulated value (working build)",finish and partial sign-off (equiv fails: 3803 registers),0.009,0.000,0.013,,0,,eco_release_1_2.rst
eco-6,"final RTL, cones built whole, registers matched by value (working build)",finish and partial sign-off (equiv and rtl fail on alloc_null),0.011,0.000,0.013,,0,,eco_release_1_2.rst
eco-7,"final RTL, cones built gate for gate (working build)",finish (patch check passes),0.015,0.000,0.013,,0,,eco_release_1_2.rst
eco-8,"final RTL, new registers past the fullest leaf (64) on a leaf buffer of their own (working build)",finish and own clock tree check (core skew 73.1 ps at SS on the flow's extraction; a new leaf of 70),0.007,0.000,0.013,,0,,eco_release_1_2.rst
eco-9,"final RTL, new leaves of at most 64 registers (working build)",finish and partial sign-off (frozen equiv clocks pass; clock slew 49.988 ps at TT),0.004,0.000,0.013,,0,,eco_release_1_2.rst
regress-2,"release 1.2 patched sources, bench of 67e8605, seeds 1 to 100 of the twelve runs",bench regression (1199 of 1200; errors+wburst seed 24 fails on a legal drop of a W burst record),,,,,,,bench_regress.rst
regress-3,"release 1.2 patched sources, bench of 0685d94, seeds 1 to 100 of the twelve runs",bench regression (1200 of 1200),,,,,,,bench_regress.rst
route-32,"release 1.2: RTL 8b3e45c with eco/release_1_2.patch as a functional ECO of release 1.1, clean checkout of 67e8605",full sign-off (FAIL on clocks: clock slew 70.0 ps at TT; own checks 4 of 5: core skew 81.2 ps at SS; frozen/equiv/rtl pass),0.040,0.000,0.013,,0,13012,signoff_route32.rst
route-33,"release 1.2 with the ECO's own clock leaves, clean checkout of 2320e77",full sign-off (FAIL only on two pending rows under which nothing failed; clock slew 49.988 ps at TT; own checks 5 of 5),0.031,0.000,0.012,,0,13011,signoff_route33.rst
route-34,"release 1.2, clean checkout of 73ef531",stopped after sign-off ERROR on mutants (the bench script could not be executed: Text file busy); lock to frozen passed,,,,,,,signoff_route34.rst
route-35,"release 1.2, clean checkout of 73ef531",full sign-off (SIGNOFF PASS 29 passed; frozen judged; own checks 5 of 5; views read back),0.031,0.000,0.012,,0,13011,signoff_route35.rst
base-1,"release 1.2 folded into rtl/ (commit 051ecc1), ungated macros, the flow as it stood, outline sized from the netlist (383.832 x 240.840 um)","finish, second ECO round and finish by hand after the first round stopped on FF hold -20.09 ps; partial sign-off (parasitics, power, slack, clocks, placement pass; own clock tree check fails, core skew 91.6 ps)",0.089,0.000,0.012,,7,12924,release_1_3_baseline.rst
hold-1,"base-1 placement, route stage estimates with the extraction rules (working build)",ECO round 1 (stopped: unfinished net at the route time limit and unparsed dead-end markers),0.079,0.000,0.009,,,,release_1_3_hold_buffers.rst
hold-2,"base-1 placement, hold repair without padding and route estimates with the rules (branch hold-fix)",ECO round 2 (stopped: slew misses 11/6/5 at SS/TT/FF and 65 markers; hold buffers 1.22% after round 1),0.094,0.000,0.006,,65,,release_1_3_hold_buffers.rst
gate-1,"RTL b5a51a6 with gated macros, gate in place of the feed buffer (branch gating, working build)",finish (own clock tree check passes on the flow's extraction),0.056,0.000,0.013,,4,,release_1_3_macro_gates.rst
gate-2,"as gate-1, macro gates to LVT or RVT at the tree stage where a pin leads by over 30 ps",tree stage and route (continued as gate-3),,,,,,,release_1_3_macro_gates.rst
gate-3,"gate-2's route, ECO takes a slow gate back to a faster twin",finish (own clock tree check passes; core skew 55.0 ps at SS on the flow's extraction; hold buffers 3.62%),0.082,0.000,0.010,,0,,release_1_3_macro_gates.rst
vt-1,"base-1 first ECO round, Vt by slack (working build)",Vt step (stopped: 20 ends under 40 ps),0.024,,,,,,release_1_3_vt_by_slack.rst
vt-2,"base-1 first ECO round, Vt by slack with database names, then ECO round 2 by hand",ECO round 2 (stopped: one slew miss at SS),0.043,0.000,0.013,,7,,release_1_3_vt_by_slack.rst
int-1,"commit ba8e446: gated macros and fail output, hold fix, power reports",ECO round 1 (stopped: 460 dead-end markers unparsed; setup -29.7 ps at route),-0.030,-0.051,0.003,,532,,release_1_3_macro_gates.rst
route-36,"commit 9b77510: gated macros and fail output, hold fix, Vt by slack, 8 threads, clean worktree",ECO round 2 (stopped: setup -55.8 ps at func SS; hold -16.0 ps func FF and -24.6 ps shift FF; slew 20/10/8 pins at SS/TT/FF; 121 markers),-0.056,-0.552,-0.025,,121,,release_1_3_closing.rst
route-37,"as route-36 without the hold fix (branch nohold, commit 859a367), 8 threads, clean worktree",ECO round 2 (stopped: slew 7/2/2 pins at SS/TT/FF; setup +27.1 ps at func SS; 54 markers),0.027,0.000,0.013,,54,,release_1_3_closing.rst
route-36r,"route-36 again (commit 1566b3b, same RTL and flow), 8 threads",ECO round 2 (stopped: slew 23/11/9 pins at SS/TT/FF; hold -18.7 ps shift FF; 1008 markers),0.024,0.000,-0.019,,1008,,release_1_3_repairs.rst
route-38,"RTL of route-36; slew and setup on layer estimates and hold on the rules at global route (from route-36r's tree)",ECO round 2 (stopped: slew 6/3/2 pins at SS/TT/FF; 43 markers; setup +18.3 ps; hold FF +9.0 ps),0.018,0.000,0.009,,43,,release_1_3_repairs.rst
eco-t1,"route-38's Vt step output, last ECO round with the slew passes","ECO round 2 (slew 3/2/1 after the round and 0/0/0 after one slew pass; 51 markers; the process ended without a message after it, cause not found)",0.018,0.000,0.008,,51,,release_1_3_repairs.rst
route-39,"repaired RTL (commit 0928a5a), corner keep-out west of the corner only",ECO round 1 (stopped by hand: 732 markers; slew 30/15/10 pins at SS/TT/FF),0.023,0.000,0.009,,732,,release_1_3_repairs.rst
route-40,"repaired RTL, keep-out on both sides of the inside corner (content of commit 82487a8)","finish with GDS (ECO round 1: 0 markers, 0 slew pins, setup +42.9 ps; round 2: 0 markers, 0 slew pins, setup +41.7 ps, hold FF +10.1 ps)",0.042,0.000,0.010,,0,,release_1_3_repairs.rst
eco-t2,"route-40's ECO database (5_eco), a first ECO round with the draft of commit 267fe63: port buffers beside their pins, feed moves with several gates allowed onto one net","ECO round 1 (trial; 14 ports buffered and 6 feeds moved, 4 of them onto one leaf net; 0 markers; clock tree check on its extraction: core skew 83.2 ps at SS and banks 4, 5 and 7 trailing by up to 13.7 ps at FF)",0.025,0.000,0.010,,0,,signoff_route41.rst
route-41,"RTL of commit e344942 (fail FIFO storage packed), flow of commits 267fe63 and b012048 (port buffers beside their pins, feed moves, feed stage)","finish with GDS (ECO round 1: 2 feeds moved, 15 ports buffered, 0 markers, setup +76.6 ps; last round: 0 markers, 0 slew pins, setup +27.0 ps, hold FF +10.1 ps; feed stage: 1 delay buffer; sign-off: SIGNOFF PASS, setup +58.1 ps, hold FF +4.1 ps)",0.027,0.000,0.010,,0,13682.2,signoff_route41.rst
