run,design,stage_reached,core_wns_ns,core_tns_ns,fab_wns_ns,fab_tns_ns,hold_ff_ideal_ns,gpl_overflow,drc,cells_synth,utilization_pct,result
r001-scratch-place,scratch top,placement,-0.960,-8.39,0.000,0.00,0.13,0.099,n/a,29663,48.7,gate failed: supply pins of new tie cells open
r002-scratch-gate-dangling,scratch top,placement,-0.960,-8.39,0.000,0.00,0.13,0.099,n/a,29663,48.7,gate failed: 6 unconstrained ends on load-less buffers
r003-scratch-read-registers,scratch top,placement,-0.866,-1.96,0.000,0.00,0.03,0.099,n/a,29796,48.1,check_placed failed then passed after fix
r004-scratch-equivalence-early,scratch top,placement,-0.866,-1.96,0.000,0.00,0.03,0.099,n/a,29796,48.1,equivalence exit 0; early PARTIAL with 5 checks passed
r005-real-place,mcdi RTL,placement,-0.032,-0.03,0.000,0.00,0.06,0.100,n/a,30417,48.5,gate clean; check_placed met after two fixes
r006-real-density,mcdi RTL,placement,0.696,0.00,3.654,0.00,0.06,0.099,n/a,30829,48.5,density 0.45; routing estimate top 5% 1.002 from 1.068
r007-real-checks,mcdi RTL,placement,0.394,0.00,3.749,0.00,0.06,0.100,n/a,34264,48.7,equivalence exit 0; early PARTIAL 5 passed; crossings 10 of 10
r008-real-equivalence-split,mcdi RTL,placement,0.308,0.00,3.410,0.00,0.06,0.100,n/a,34653,48.7,equivalence in two jobs: 14 s and 1.5 s; both exit 0
r009-real-ir-estimate,mcdi RTL,placement,0.308,0.00,3.410,0.00,0.06,0.100,n/a,34653,48.7,static drop 0.37% per rail at 71 mW
r101-route-first,mcdi RTL,detailed route,0.976,0.00,n/a,n/a,0.092,0.099,0 (router),30811,49.3,trees and routing clean; core WNS and hold are the worst of both clocks with built trees; routing reserve dropped
r102-signoff-port-buffers,mcdi RTL,sign-off,1.304,0.00,3.215,0.00,0.099,n/a,not read,34586,49.5,sign-off FAIL: electrical port_buffers (223 ports); hold with built trees
r103-signoff-npc,mcdi RTL,sign-off,0.652,0.00,3.413,0.00,0.095,0.099,0,34653,49.1,sign-off FAIL on mutants (stale pending row) and record only; drc and lvs clean; hold with built trees
r104-clock-slew-aim,mcdi RTL,sign-off (clocks slack electrical),0.485,0.00,3.312,0.00,0.108,0.099,0 (router),34653,49.1,clock-pin slew 134.6 ps at tt (was 147.4); setup slack 0.412 ns; hold with built trees
r105-signoff-record,mcdi RTL,sign-off (whole),0.485,0.00,3.312,0.00,0.117,0.099,0,34653,49.1,SIGNOFF PASS with 29 checks; sign-off setup slack 0.412 ns and hold 0.117 ns; figures recorded in runs/signoff.csv
r106-clean-checkout-gds,mcdi RTL,sign-off (stopped in drc),0.485,0.00,3.312,0.00,0.117,0.099,not read,34653,49.1,first make signoff from a clean checkout: lvs FAIL gds/cells (SRAM LEFs missed by the GDS merge with a relative build folder); 25 other checks passed
r107-clean-signoff-base,mcdi RTL,sign-off (whole),1.103,0.00,3.736,0.00,0.111,0.099,0,34653,49.3,make signoff from a clean checkout of 8d9ca11: SIGNOFF PASS with 28 checks; setup 1.014 ns and hold 0.103 ns at sign-off; global route with 20/20/10% reserve and no edge over
r108-clean-signoff-both,mcdi RTL and its ECO,sign-off (whole; both revisions),1.103,0.00,3.736,0.00,0.111,0.099,0,34653,49.3,make signoff from a clean checkout of 2b61019: SIGNOFF PASS for mcdi (28 checks) and mcdi_eco (29 checks); ECO 348 added 106 resized 0.09% moved; proved equivalent
r109-clean-signoff-lock,mcdi RTL,sign-off (whole; base only),1.103,0.00,3.736,0.00,0.111,0.099,0,34653,49.3,make signoff from a clean checkout of ce5aa7e beside the locked folder: lock FAIL (the speed grade's locked limits were not in the commit) and 28 other checks passed; the hand-off views read back equal to sign-off
r110-speed-measure,mcdi_100 (released RTL at 10.0 ns),route (router's extraction),0.489,0.00,3.591,0.00,0.094,0.099,n/a,36503,49.3,no failing end at placement (+0.308 ns); after the trees the fabric reset's copy missed its crossing bound (-1.196 ns) and one global-route edge went over the reserve
r111-speed-flow,mcdi_100 (released RTL at 10.0 ns),sign-off (in parts),0.264,0.00,3.830,0.00,0.063,0.099,not run,36503,49.5,reset copy at its pin and density 0.285: 0 edges over; sign-off setup 0.309 ns and hold 0.071 ns; bench misses 2 runs on the locked bench's race at 10.0 ns
r112-release-1.1,mcdi RTL with its ECO and mcdi_100,sign-off (whole; three revisions) and views,1.103,0.00,3.736,0.00,0.111,0.099,0,34653,49.3,make signoff of b085de9 beside the locked folder: SIGNOFF PASS mcdi (29 checks) and mcdi_eco (30) with the lock check; mcdi_100 OPEN (25 passed; bench race in tb/pending) at setup 0.309 ns hold 0.071 ns; views of all three read back within 4 ps of sign-off
r113-release-1.1.1,mcdi RTL with its ECO and mcdi_100,sign-off (whole; three revisions) and views,1.103,0.00,3.736,0.00,0.111,0.099,0,34653,49.3,make signoff of 34a6b63 beside the locked folder with the mended bench: SIGNOFF PASS mcdi (29 checks) mcdi_eco (30) and mcdi_100 (29); speed grade bench 12/12 and gate level 24/24; other figures as r112
r201-spare-signoff,mcdi RTL with spare cells (mcdi_spare),sign-off (whole),0.255,0.00,3.541,0.00,0.103,0.099,0,34653,49.3,SIGNOFF PASS mcdi_spare with 29 checks after port nets were held during hold repair (first run failed electrical on vec_data[19]); 98 modules 833 spares 1.74% farthest point 148.1 um; +24525 um2 and +2.29 mW against mcdi_eco of r112
r202-meco-eco,mcdi_meco (patched RTL as a metal-only ECO on mcdi_spare),sign-off (whole),0.368,0.00,3.602,0.00,n/a,n/a,0,34627,49.8,SIGNOFF PASS mcdi_meco with 30 checks; 15 spares of modules 53 to 60 and one pin reconnected and 31 nets routed again on met1 to met3 (attempt 3 of 3); masks changed mcon met1 via met2 via2 met3; equivalence proved (exit 0); cone setup +2.147 ns at ss and hold +0.444 ns at ff
r203-release-1.2,mcdi_spare and mcdi_meco,sign-off (whole; two revisions),0.255,0.00,3.541,0.00,n/a,n/a,0,34653,49.3,make signoff-config CONFIG=mcdi_spare and make signoff-meco of 17e7d30 beside the locked folder: SIGNOFF PASS mcdi_spare (29 checks) and mcdi_meco (30); layouts byte-equal to r201 and r202; meco-timing log path fixed at 35bc581
r204-release-1.2.1,all five revisions (mcdi mcdi_eco mcdi_100 mcdi_spare mcdi_meco),sign-off (whole; five revisions) and views,1.103,0.00,3.736,0.00,0.111,0.099,0,34653,49.3,make signoff of f0e8446 beside the locked folder in 8470 s: SIGNOFF PASS mcdi (29 checks) mcdi_eco (30) mcdi_100 (29) mcdi_spare (29) mcdi_meco (30); layouts equal to builds of 34a6b63 and 17e7d30; views of all five read back within 3.7 ps of sign-off (15.3 ps at tt for the fab_rst_n recovery of mcdi_spare and mcdi_meco)
r301-lp-port-gates,mcdi_lp with SRAM port clock gates (design_lp.json),routed; power only,0.992,0.00,3.440,0.00,0.101,n/a,0,34570,n/a,power_mw 105.48 against 125.93 for mcdi_spare (goal 105.0); SRAM Liberty 30.78 to 9.36 mW; not signed off
r302-lp-banks,mcdi_lp with SRAM port and bank clock gates (129 gates),sign-off (whole),0.454,0.00,n/a,n/a,0.070,n/a,1,31489,49.5,SIGNOFF FAIL mcdi_lp: 28 passed and drc failed on one npc.2 notch beside a flipped and2_0; power_mw 93.32; and2_0 then padded on both sides for mcdi_lp
r303-lp-signoff,mcdi_lp with SRAM port and bank clock gates (129 gates),sign-off (whole) and views,0.287,0.00,n/a,n/a,0.074,n/a,0,31489,49.5,SIGNOFF PASS mcdi_lp with 29 checks and every own check; power_mw 93.24 (goal 105.0; mcdi_spare 125.93); developer build; views made and read back but the comparison with sign-off fails func ss setup by 7.4 ps (limit 5)
p002-lp-sizing,mcdi_lp r303 layout with downsizing estimated (not written),power estimate only,0.269,0.00,n/a,n/a,0.075,n/a,n/a,31489,n/a,3193 cells resized at a 0.2 ns margin; 93.24 to 92.67 mW estimated on r303 wires; not adopted
r304-release-1.3,all six revisions (mcdi mcdi_eco mcdi_100 mcdi_spare mcdi_meco mcdi_lp),sign-off (whole; six revisions) and views,0.287,0.00,n/a,n/a,0.074,n/a,0,31489,49.5,"make signoff of a72d527 beside the locked folder in 10621 s: SIGNOFF PASS mcdi (29 checks) mcdi_eco (30) mcdi_100 (29) mcdi_spare (29) mcdi_meco (30) mcdi_lp (29; power_mw 93.24, goal 105.0); figures in this row are mcdi_lp's; five released layouts equal to a build of f0e8446 (r204); views of all six read back within 0.5 ps of sign-off"
r401-compact-open-channels,mcdi_compact trial: outer channels open to placement,routed (trial),0.279,0.00,n/a,n/a,0.057,n/a,0,31489,64.0,"global route 1855 gcell edges over the reserve (2076 after repair), nearly all vertical in the south strips; channels blocked again"
r402-compact-channels-blocked,mcdi_compact trials: channels blocked; AHB-Lite outputs over gap 2; density 0.34,routed (three trials),0.219,0.00,n/a,n/a,0.073,n/a,0,31489,64.0,"56/35 edges with outputs over gap 1 (14 in north gap 1); 24/23 over gap 2; 30/34 at density 0.34; figures of the gap-2 run"
r403-compact-passthrough,mcdi_compact trials: one pass-through column a stage; stage places; density 0.40 and 0.44,routed (four trials),0.839,0.00,n/a,n/a,0.065,n/a,0,31489,64.0,"19/16 edges with one column; 24/22 with stages at 0.25/0.80; 36/21 and 192/293 at 0.40 and 0.44; figures of the one-column run"
r404-compact-band-height,mcdi_compact trials: bands of 508 to 604 um,routed (six trials),0.827,0.00,n/a,n/a,0.059,n/a,0,31489,64.0,"taller and shorter bands than 562.6 um left 7 to 82 edges; base channels kept"
r405-compact-routability,mcdi_compact trials: placer routability aim; pass-through bit order; stagger; spread; clock layers,routed (eighteen trials),0.776,0.00,3.145,0.00,0.075,n/a,0,31489,64.0,"routability aim 90%, bits in order over 500 um, clock nets on met4-met5: route stage 1/1 edge, check-reserve 0; figures of the taken settings"
r406-compact-signoff,mcdi_compact (smaller slot),sign-off (whole) and views,0.293,0.00,n/a,n/a,0.016,n/a,0,31489,63.6,"SIGNOFF PASS mcdi_compact 29 checks after tie nets were split (first run failed electrical: 1.487 ns on a tie net); power_mw 93.19; die 4188319 um2; own checks pass but check-reserve: 1 edge over (pending); four released layouts byte-equal to r304"
r407-compact-ties-before-placement,mcdi_compact attempt 1: tie cells split ahead of global placement,routed,0.279,0.00,3.615,0.00,0.074,0.0995,0,31489,64.8,"check-reserve 4 edges (r406: 1); route stage 2/1; skew 0.630 and clock transition 0.708 ns at max RC fail"
r408-compact-routability-rounds,mcdi_compact attempt 2: routability passes from twice the overflow,routed,0.800,0.00,3.413,0.00,0.088,0.0997,0,31489,64.9,"check-reserve 0 edges; sign-off recovery/shift/ss -0.732 ns (reset bypass net of 22 buffers) and clock transition 0.724 ns at max RC fail; not taken"
r409-compact-clock-layers,mcdi_compact: r408 with clock nets on met3 to met5 (taken),routed,0.672,0.00,3.631,0.00,0.067,0.0991,0,31489,65.0,"check-reserve 3 edges (pending); skew 0.488 and transition 0.472 ns at max RC; sign-off timing and electrical pass (setup 0.552, hold 0.058)"
r410-compact-steeper-swelling,mcdi_compact attempt 3: swelling coefficient 3 on r409,routed,0.219,0.00,3.352,0.00,0.060,0.0982,0,31489,65.1,"check-reserve 4 edges; shift_ss -0.127 ns on global routes; not taken"
r411-release-1.4.1,all seven revisions (release 1.4.1),sign-off (whole) and views of all seven,0.552,0.00,n/a,n/a,0.058,n/a,0,31489,63.7,"make signoff at 1659ac7 in a clean clone (10205 s, exit 0): SIGNOFF PASS for mcdi_compact, mcdi, mcdi_eco, mcdi_100, mcdi_spare, mcdi_meco, mcdi_lp, lock check passing in each; own checks pass but mcdi_compact check-reserve (3 edges, pending); six released layouts byte-equal to r304; views at dcab83e read back within 0.5 ps; figures are mcdi_compact's"
r412-clock-check-extraction,all seven revisions (release 1.4.1 layouts),clock checks only,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"clock check on OpenROAD extraction: core skew ss mcdi 0.366, mcdi_eco 0.378, mcdi_100 0.470, mcdi_spare and mcdi_meco 0.442, mcdi_lp 0.596 (was 0.493), mcdi_compact 0.487, all pass; check-clocks-bad cut case fails the skew on all seven (3.36 to 4.40 ns)"
r413-compact-eco-cone,mcdi_compact_eco: the change's sources and spares on mcdi_compact's final layout,cone search only,n/a,n/a,n/a,n/a,n/a,n/a,n/a,31489,n/a,"no net carries the popped backward winner (every forced bit is one); 0 of 23 released drivers with a spare gate within 50 um (53.0 to 116.5 um); 2 core_clk spare flops within 150 um of the 4 queue gates; change made as an all-layer ECO"
r414-compact-eco,mcdi_compact_eco: all-layer ECO on mcdi_compact's final layout (developer build),routed and signed off,0.555,0.00,n/a,n/a,0.057,n/a,0,31340,64.7,"27 cells added, 0 moved or removed, 91 nets with new wires; sign-off 30 passed, record failed for want of a --record row; own checks pass but check-reserve 4 edges (pending); cone timing setup +6.748, hold +0.165 ns"
r415-release-1.5,all eight revisions (release 1.5),stopped in mcdi_eco's sign-off (disk full),0.555,0.00,n/a,n/a,0.056,n/a,0,31340,64.7,"make signoff at a52a4b5 in a clean clone: SIGNOFF PASS for mcdi_compact, mcdi_compact_eco and mcdi with the lock check, own checks pass but the slot revisions' reserve (3 and 4 edges, pending); mcdi_eco's ECO rebuilt byte-equal, its sign-off stopped by a full disk after 6832 s; views of the three read back within 0.5 ps, mcdi_compact_eco's abstract equal to mcdi_compact's; figures are mcdi_compact_eco's"
r416-status-return,RTL of every revision: status return across a core reset,RTL checks only,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"status testbench 736 cases: release 1.4.1's RTL 49 wrong (k 0 to 4 after the last transfer), this RTL 0; with the fabric-reset part 868 cases, 0 wrong, survivor 20 copy fails; reset-crossing check 12 violations on release 1.4.1's RTL, 0 on this RTL (mcdi and mcdi_lp); four-state bench 12 of 12 at 13.333 and 10.0 ns and on design_lp.json; sign-off lock, design, bench, coverage, mutants pass (new survivor 20)"
r418-interface-figures,mcdi RTL: figures of the interface specification,RTL measurements only,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"cycles a block at full rate: 1x1 247, 2x1 229, 90x60 107.25, 90x72 107.24, 282-size sweep only 1x1 over 231; interpolator 57 cycles a block with the search idle, 57 to 69 while it runs; coupled sinks never deadlock, up to +7.3%; STATUS latencies in fab_clk edges (done and BLOCKS 3 after the last transfer, busy 2 after the core leaves idle, START refused from edge 3 after core_rst_n falls)"
r417-release-1.5,all eight revisions (release 1.5) with the status return of r416,sign-off (whole) and views of all eight,0.510,0.00,n/a,n/a,0.107,n/a,0,34590,49.2,"layouts in four rounds (fixes: fab_running register, shift reset bound 16 ns, route slew margin 10%, split ties for mcdi_100 and the spare family, repair on extracted wires for mcdi_compact, and2_0 padding for mcdi_meco); make signoff's recipe lines in a clean clone: SIGNOFF PASS for all eight with the lock check (mcdi_meco on its second layout after npc.2 on the first); own checks pass but mcdi_compact core skew 0.682 ns and reserve 74 edges, mcdi_compact_eco reserve 3, mcdi_spare reserve 1 (pending); views of all eight read back within 0.5 ps, handoff-bad 7 of 7 on each; at 685f652 no stage reran; figures are mcdi's"
r419-compact-clock-tree,mcdi_compact and mcdi_compact_eco (release 1.5.1): clock tree from sink clusters of at most 100 um,sign-off (whole) of both and their views,0.731,0.00,n/a,n/a,0.069,n/a,0,31379,65.0,"core skew with the SRAM clock pins at ss 0.682 to 0.490 ns (mcdi_compact) and 0.570 to 0.555 ns (mcdi_compact_eco); SIGNOFF PASS for both with the lock check; reserve 100 edges over (was 74) and 2 (was 3), pending; tried and not kept: tree skew limit 0.4 ns (same tree), larger SRAM clock drivers and gates (later), gates moved up the tree or given own taps (estimates), clusters of 200 um (0.518 ns, 115 edges), scan chains walked by clock leaf (hold share 3.18 to 1.41%, 267 edges); other six revisions' tree stages wrote DEFs equal to release 1.5's; crossing testbench 168 cases, 0 wrong, release 1.4.1's RTL 10 wrong; figures are mcdi_compact's"
r420-interface-sentences,"mcdi RTL: START to busy at 100 MHz, test_mode against the core reset, lead of one output stream",RTL measurements only,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"busy rises 8 or 9 fab_clk edges after the START at 100 MHz (9 to 11 at 75 MHz); with test_mode at 1 a START at edge 1 or 2 after core_rst_n rises is refused in 32 of 32 phases, as with test_mode at 0; with the pixel sink held the vector stream runs on by 4 words (or to the field end), with the vector sink held the pixel stream by 1 block or 2 where the second ends a row (156 cases)"
r421-release-1.5.1-signoff,all eight revisions (release 1.5.1) in one make signoff at 10f9311,sign-off (whole) of all eight and their views,0.510,0.00,n/a,n/a,0.107,n/a,0,34590,49.2,"one make signoff in a clean clone, 14,049 s, exit 0: SIGNOFF PASS for all eight with the lock check; own checks pass but the reserve (mcdi_compact 100 edges, mcdi_compact_eco 2, pending); every final DEF and netlist equal to r417 and r419, no mask changed; views read back within 0.5 ps, handoff-bad 7 of 7 on each (mcdi_meco after its layout was made again with its own settings); route-stage global route of mcdi_compact 120 edges over before hold repair, 143 after; figures are mcdi's"
r422-late-samples,mcdi RTL: STATUS and BLOCKS with the crossing's synchronizers sampling late,RTL testbench only,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"1518 cases and 9576 checks pass with late samples (112 to 537 on each of 8 synchronizers, random seeds 1 and 2 and each synchronizer always late; seeds 3 to 14 by hand also pass) and 9710 without; every latency within the STATUS table plus one edge a late sample, no outcome outside the interface; release 1.4.1's status return fails 1051 of 1380 cases, and a copy without ~done_event in the field abort passes without late samples and fails with them (done and abort together), which the status and crossing testbenches pass"
r423-interpolator-overlap-figures,mcdi RTL: figures of the interface specification with the interpolator's loads overlapping the send,RTL measurements only,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"cycles a block at full rate: 1x1 234 (was 247), 2x1 210 (229), 90x60 107.24 (107.25), 90x72 107.24 (38 cycles less); 282-size sweep 13 or 38 cycles less a field, only 1x1 over 231; interpolator 32 cycles a block with the search idle (was 57), 32 to 40 while it runs (57 to 69); a vector sink that waits for the pairs costs no throughput (was up to 7.3%); STATUS, reset, test_mode, lead and first fetch beat figures equal at 75 and 100 MHz; 64 runs pass on this RTL and on 6911d18"
r424-interpolator-overlap,"mcdi RTL: interpolator loads overlapping the send, line by line",function checks and layouts of all eight through GDS (before the release run),0.844,0.00,3.594,0.00,0.108,n/a,0,34560,49.4,"four-state bench 12 of 12 with the line assertions; sign-off function checks pass, mutants mcdi 27 of 30 and 17 of 20 (was 26 and 16), mcdi_lp 26 of 30 and 19 of 20; line assertions proved by k-induction (depth 6) with two covers reached and a faulty copy failed; reserve with the new RTL mcdi 1, mcdi_100 10, mcdi_spare 0, mcdi_meco 1, mcdi_lp 0, mcdi_compact 20, mcdi_compact_eco 11 edges over; with the pass-through stages staggered by 30 um mcdi 0, mcdi_100 0, mcdi_spare 0, mcdi_meco 3, mcdi_lp 1; figures are mcdi's staggered layout at the route stage"
r425-release-1.6-signoff,all eight revisions (release 1.6) in one make signoff at ba4b93c,sign-off (whole) of all eight and their views,0.923,0.00,n/a,n/a,0.102,n/a,0,34552,49.2,"one make signoff in a clean clone, 15,281 s, exit 0: SIGNOFF PASS for all eight with the lock check (an earlier start at 75b9616 failed mcdi_compact on electrical, one net at 1.216 ns, mended by repeated route repair); own checks pass but the reserve (mcdi_compact 20 edges, mcdi_compact_eco 11, mcdi_meco 3, mcdi_lp 1, pending; mcdi, mcdi_eco, mcdi_100 and mcdi_spare 0); mutants mcdi 27 of 30 and 17 of 20, slot and power revisions 26 of 30 and 19 of 20; mcdi_lp 93.3 mW; views read back within 0.6 ps, handoff-bad 7 of 7 on seven revisions and 6 of 7 on mcdi_spare (joint_inputs not detectable there); figures are mcdi's"
