run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
01,1aa5261,synthesis,+0.22 (estimate),,,,,541127,38237,TAPS 3 gave 43848 cells so TAPS set to 2
02,51c763a,synthesis,,,,,,541127,38237,shift groups 47.8/25.8/26.5 percent rebalanced to 34.1/33.7/32.2 percent
03,51c763a,global placement,+0.855,0,,0,,638000,38596,timing-driven placement (-1.1 ns without it)
04,working tree after 51c763a,sign-off (routed),+0.851,,-4.706,0,0,721844,48298,first whole sign-off: 24 checks pass; hold (shift scan-in and bus output) and clock slew and port buffers and structure fail
05,736533d + dd1471d,sign-off (routed + ECO),+0.568,0,+0.053,0,0,731298,49039,one open item: clock-pin slew 216.8 ps on 2 pins at typical
06,e0d0132 (RTL d10be23),sign-off (routed + ECO),+0.533,0,+0.036,0,0,729231,48915,every sign-off check passes; own clock skew check 0.612 ns at slow is open
07,f83128b,"routed, timing checks (ECO)",+0.558,0,+0.045,0,0,,,clock tree delay cells ahead of leaves with direct sinks: skew at slow 0.612 to 0.393 ns
08,f83128b,sign-off (make signoff from a clean checkout),+0.558,0,+0.045,0,0,730926,49027,SIGNOFF PASS on both configurations and every own check passes; figures recorded
09,f737d56,"routed, timing checks (ECO)",+0.546,0,+0.089,0,0,,,capture mode joins the repair scenes: hold with the kit's Liberty 0.1.4 from -0.004 to +0.072 ns
10,f236bbf (record 41b0b86),release (make signoff from a fresh clone; signoff --release),+0.546,0,+0.089,0,0,735788,49607,release 1.0: SIGNOFF PASS with the release bars (30 passed) after the record was renewed from this layout
11,3690b1d (layout of run 10),"views compared; release 1.0 layout timed on the kit's views (view-compare, signoff --only)",+0.260,0,+0.072,0,0,735788,49607,release 1.0 on the kit's Liberty 0.1.4: every timing check passes; the bar for release 1.1
12,fd6c05e,make signoff (layout on the kit's views),+0.517,0,+0.091,0,0,737735,49718,FAIL electrical: SRAM clock pin slew 0.623 ns over 0.595 (leaf at sg13g2_buf_4) and record (1.0 figures); capture setup +1.238 under 1.0's +1.265
12b,fd6c05e (with a slew bound in the clock balance step),"flow through routing (scratch build), stopped before the ECO stage",,,,,,,,"a bound of 0.47 ns on the estimated slew at direct clock sinks left the SRAM leaf at sg13g2_buf_4: the estimate read 0.397 ns where the routed net had 0.623 ns, so the bound was dropped"
13,0623cc7,"flow, ECO and whole sign-off with --record (scratch build)",+0.542,0,+0.087,0,0,736900,49612,SRAM clock leaves keep sg13g2_buf_8: SIGNOFF PASS (29 passed); record written; shift variant and own checks pass
14,7e85e9d,release (make signoff --record from a fresh clone; signoff --release),+0.542,0,+0.087,0,0,736900,49612,release 1.1 on the kit's views: SIGNOFF PASS with the release bars (30 passed); make signoff 29 passed with a record equal to run 13; shift variant and own checks pass
15a,bfdd5e5 (scripts before commit; scratch build with release 1.1's layout),"ECO first stage: change, placement, incremental route",,,,,128,,,"128 violations left by the router, shorts and spacing on TopMetal1 over the capture stack, some on clock trunks; touched nets then kept on Metal2 to Metal5"
15b,bfdd5e5 (scripts before commit; scratch build),"ECO first stage, routed clean",-2.318,,+0.080,0,0,,,"router's extraction: the restart gates sat at the centre of the last-pair net, 270 um from the index flops (0.18 pF nets); 356 fillers renamed by a global refill"
15c,bfdd5e5 (scripts before commit; scratch build),"ECO first stage, cells on filler runs",-1.794,,+0.082,0,0,,,"cells placed on free sites in filler runs (199 fillers taken out, none renamed) but still at the centre of their nets; new cells then placed next to their loads"
15d,bfdd5e5 (scripts before commit; scratch build),"ECO first stage, cells next to their loads; partial sign-off",+0.578,,+0.083,0,0,,,"router's extraction; sign-off's structure, equiv, parasitics and frozen checks stopped on cells and nets of one name, so the cells were renamed"
15e,bfdd5e5 (scripts before commit; scratch build),"ECO both stages, whole ECO sign-off (no record)",+0.542,0,+0.087,0,0,737626,49644,"FAIL frozen (an exception for fillers matched nothing, since the check does not count fill) and record (none yet); 29 passed; cells added 32, moved 0, nets rerouted 101; own scan checks failed on escaped names in the chain file"
15f,bfdd5e5 (scratch build),"equivalence checker on the ECO's final netlist (eleven job settings, a 3000 s budget and named resets among them) and on release 1.1's final netlist",,,,,,,,"each INCONCLUSIVE (exit 2) within 900 s, or refused for its settings: 230 cloned clock gates without partner in the RTL; the ECO's reference netlist proved against the patched RTL in 29 s"
16,ee35b19 (19e1a2f pulled before the ECO's equivalence step),"release 1.2 (make signoff --record from a fresh clone: release 1.1, then the ECO; signoff --release on both configurations)",+0.542,0,+0.087,0,0,737626,49644,"ECO: SIGNOFF PASS (30 passed; --release 31 passed), cells added 32, moved 0, nets rerouted 101, every mode within the targets; release 1.1 part equal to run 14 (29 passed; --release 30 passed); own checks pass on both layouts; the equivalence checker proves the ECO's reference netlist but gives no answer on its final netlist (listed miss)"
17a,7a9e780 (run 16's netlists),"equivalence checker, attempt 1: release 1.2's final netlist against its synthesized netlist, registers paired by name, cloned clock gates allowed",,,,,,,,"no answer (exit 2) in 5 s: the 1175 leaf copies of the clock gates found no partner"
17b,7a9e780 (run 16's netlists),"equivalence checker, attempt 2: final netlists of releases 1.1 and 1.2 against their synthesized netlists, registers paired by name, cloned clock gates allowed, clock gates read as enables",,,,,,,,"proved (exit 0) in 3 s each, 16671 points; the synthesized netlists proved against their RTL in 29 s and 30 s"
17c,7a9e780 (run 16's netlists),"equivalence checker: planted faults in release 1.2's final netlist with attempt 2's job (a NAND2 made an AND2, an XOR2 input moved, a leaf clock gate's enable moved)",,,,,,,,"each found (exit 1) in 3 to 5 s, with the changed cell named"
17d,7a9e780 (release 1.2's final netlist with three spare clusters added by script),"equivalence checker: attempt 2's job on spare cells, then with the setting for unread registers and the resets, controls and reset cycles that it asks for",,,,,,,,"no answer (exit 2) in 9 s, the 3 spare flops without partner; the setting for unread registers refused (exit 4, then exit 3), since the spare flops hold no known value after the reset"
17e,7a9e780 (run 16's netlists and the same spare netlist),"equivalence checker, attempt 3: free registers, clock gates read as enables, against the synthesized netlist",,,,,,,,"no answer (exit 2) after 204 s (release 1.2) and 191 s (spare netlist): no relation between the registers found"
17f,b23cccd (scripts before commit; run 16's build),"spare stage on release 1.2's final database, whole sign-off of release 1.3 without a record",+0.542,0,+0.087,0,0,756367,51141,"108 clusters, 1487 spares, 83 flops, 10 hold pads; every check passes but frozen logic (80 chain splices, listed as a tool row) and the record, which did not exist yet; cells added 1472, moved 0, removed 0, nets rerouted 818; worst cell 147.8 um from a spare gate, worst flop 16.8 um from its clock gate"
17g,b23cccd,"release 1.3 (make signoff --record from a fresh clone: release 1.1, the ECO, the spare stage; signoff --release on release 1.3)",+0.542,0,+0.087,0,0,756367,51141,"spare stage: SIGNOFF OPEN (29 passed, frozen logic open as a tool row), --release SIGNOFF FAIL (30 passed, frozen); goals 15 of 15: cells added 1472, moved 0, removed 0, nets rerouted 818, every mode within 0.004 ns of run 16; releases 1.1 and 1.2 equal to run 16 (28 and 29 passed, lock passed afterwards); own checks pass on all three layouts; equivalence proves the final netlists of releases 1.1 and 1.2, no answer on release 1.3 (listed miss); make signoff 3 h 5 min, exit 2"
18a,a12ccda (on a copy of run 17g's build: releases 1.1 and 1.2 as built there),"release 1.4 spare stage on release 1.2's final database, then the whole sign-off of the spare configuration without a record",+0.542,0,+0.087,0,0,757429,51150,"108 clusters, 1506 spares, 102 flops held in reset (64 near, 38 far, 57 on RUN leaves), 6 clusters without a flop; chain file equal to release 1.2's; SIGNOFF FAIL: 30 checks pass, frozen 8 of 8, goals 14 of 15: capture setup at slow 1.2656 against 1.2664, because the port budgets' reference register moved (design review, row 28); cells added 1398, nets rerouted 507; own checks and the spare, scan and strip faults pass; equivalence of the final netlist without spares proved in 6 s"
18b,68fc3a5,"make signoff from a fresh clone, stopped during release 1.1's sign-off",,,,,,,,"stopped to take the far flops' RUN preference of 2a4c86d into the release run; no figure kept"
18c,2a4c86d (run 18a's build),"spare stage with far flops preferring RUN leaves, then sign-off's parasitics and slack on the final layout",+0.542,0,+0.087,,,,,"one flop on another leaf (58 on RUN); slack 57 of 57; capture setup at slow 1.265649, the reference register another of the same u_gain leaf"
18e,2a4c86d with an experimental leaf filter (not committed),"spare stage with the slack filter split by direction (setup of paths that start at the leaf, hold of paths that end there) and a pass for leaves of the worst setup endpoints, then parasitics and slack",+0.542,0,+0.087,,,,,"experiment: 101 more leaves qualify, five flops move, no cluster centre lies within 80 um of the three worst-setup leaves; capture setup at slow 1.2742 because the reference register changed again (u_capture.g_bank[6].dout[36]); not adopted, as the plan states the filter over all pins"
18d,2a4c86d,"make signoff --record from a fresh clone (release 1.1, the ECO, the spare stage), cut off by a shutdown of the machine during the hand-offs",+0.542,0,+0.087,0,0,757429,51150,"releases 1.1 and 1.2 SIGNOFF PASS (29, 30 passed); spare configuration SIGNOFF OPEN, 29 passed, goals 14 of 15 (capture setup at slow 1.2656 against 1.2664), frozen 8 of 8; own checks and equivalence of release 1.4 passed; make signoff and its --release run did not end, and the build was lost"
18f,dd73c89 (stage inputs equal to 2a4c86d),"release 1.4 (make signoff --record from a fresh clone: release 1.1, the ECO, the spare stage; signoff --release on release 1.4)",+0.542,0,+0.087,0,0,757429,51150,"make signoff exit 0 in 2 h 16 min: releases 1.1 and 1.2 SIGNOFF PASS (29, 30 passed, records unchanged), spare configuration SIGNOFF OPEN with --record (29 passed; goals 14 of 15: capture setup at slow 1.2656 against 1.2664, design review row 28); --release SIGNOFF FAIL (30 passed; failed: goals); frozen 8 of 8, cells added 1398, moved 0, removed 0, resized 0, nets rerouted 507; chain file equal to release 1.2's; own checks, spare, scan and strip faults pass; equivalence of the final netlist without spares proved in 3 s, planted gate refuted"
19a,c40f9f4 with an experimental leaf order (not committed),"spare stage on a copy of run 18f's build with a draft of the arrival-ordered leaf choice (load counted from the distance to the cluster's centre, arrivals from an exploratory session), then parasitics and slack",+0.542,0,+0.087,,,,,"experiment: capture setup at slow 1.284004, reference u_capture.g_bank[5].dout[45]; not kept, as its arrivals did not come from the project's files"
19b,69a5bd2 (on a copy of run 18f's build),"make spare-layout with the committed arrival-ordered leaf choice, then sign-off's parasitics and slack on the final layout",+0.542,0,+0.087,,,,,"102 flops (64 near, 38 far, 58 on RUN), 29 on other leaves than in run 18f; estimated mean move 1.35 ps, measured 1.51 ps (run 18f's layout 1.84 ps); capture setup at slow 1.268727 against 1.2664, reference u_lms.product_qi[17]; slack 57 of 57"
19c,69a5bd2,"make signoff --record from a fresh clone (release 1.1, the ECO, the spare stage with the arrival-ordered leaf choice)",+0.542,0,+0.087,0,0,757429,51150,"releases 1.1 and 1.2 SIGNOFF PASS (29, 30 passed, records unchanged); spare configuration SIGNOFF FAIL, 29 passed: every goal passed (capture setup at slow 1.2687 against 1.2664) but the goals check failed the capture goal's pending row, under which nothing failed; own checks, equivalence and hand-offs passed; make signoff exit 2 in 8,198 s; --release stopped at its start"
19d,a681f92 (stage inputs equal to 69a5bd2 but a comment),"release 1.4 (make signoff --record from a fresh clone: release 1.1, the ECO, the spare stage; signoff --release on release 1.4)",+0.542,0,+0.087,0,0,757429,51150,"make signoff exit 0 in 8,690 s: releases 1.1 and 1.2 SIGNOFF PASS (29, 30 passed, records unchanged), spare configuration SIGNOFF PASS (30 passed; goals 15 of 15, capture setup at slow 1.2687 against 1.2664, reference u_lms.product_qi[17]); frozen 8 of 8, cells added 1398, moved 0, removed 0, resized 0, nets rerouted 509; final DEF equal to run 19c's; mean clock arrival +1.51 ps (run 18f +1.84); own checks, spare, scan and strip faults pass; equivalence of the final netlist without spares proved in 3 s, planted gate refuted; --release SIGNOFF PASS (31 passed, record 21 of 21) in 1,868 s, exit 0"
20a,8496b31 (on run 19d's layout),"release 1.5 metal-only stage, first step: the flop choice (make hold-flop) on release 1.4's final DEF and spare list",,,,,,,,"STOP: none of 102 spare flops sits on a leaf of the CTRL, core response or core handshake gate (58 on RUN-enabled leaves; the two in lite_slave on the command gate, which opens one cycle before the write); no cell or wire touched; list and layout agree on all 102; design review row 35"
20b,a1ce4f0 (patched tree; layouts of run 19d),"release 1.5 without a layout: synthesis of the patched copy, its equivalence, four-state bench, model, planted faults, whole sign-off of fbrx_align_adapt_hold",,,,,,,38717,"38717 cells and 4465 registers after synthesis; synthesized netlist proved against the patched RTL in 27 s; 14 of 14 four-state runs pass; model self-test and 8 cases pass; both planted hold faults caught; SIGNOFF OPEN fbrx_align_adapt_hold: 6 passed (bench 16 of 16, coverage 99.72/99.65%, mutants 30 of 30 and 20 of 20), every layout check open under signoff/pending"
20c,e71a396,"make signoff --record from a fresh clone (releases 1.1, 1.2, 1.4, and release 1.5's flop choice and configuration)",+0.542,0,+0.087,0,0,757429,51150,"make signoff exit 2 in 8,465 s: releases 1.1, 1.2 and 1.4 SIGNOFF PASS (29, 30, 30 passed), records unchanged; release 1.4's final DEF and netlist equal to run 19d's; hold-layout STOP at the flop choice; fbrx_align_adapt_hold SIGNOFF FAIL (3 passed; bench, coverage, mutants and gatesim on the commit's release 1.2 bench, record under a stale pending row)"
20d,e6ba1de (run 20c's build),make signoff-hold --record: release 1.5's part of make signoff on the final commit,,,,,,,38717,"exit 2 in 576 s from the flop choice (STOP); fbrx_align_adapt_hold SIGNOFF OPEN, 6 passed (bench 16 of 16, coverage, mutants), 7 figures recorded; 14 of 14 four-state runs; model and 8 cases pass; planted hold faults caught; reset check passes; synthesized netlist proved in 30 s; flop query, used spare and clock wiring fault runs pass (6, 9, 5)"
20e,3223a29 (run 20c's build),signoff --release on release 1.4's configuration,+0.542,0,+0.087,0,0,757429,51150,"SIGNOFF PASS fbrx_align_spare_cells: 31 passed (release bars, records of run 19d), exit 0 in 2,281 s: release 1.4 stays signed off with the release 1.5 commits in place"
21,30178be,synthesis,,,,,,541617,38281,"LMS repairs (fixed centre tap, turned gain error, rounded step): u_lms 7,100 cells against 7,089, block 38,281 against 38,287 on de5c1cf; simulator passes 7 runs, sign-off bench 16 of 16"
21a,97e5957 (working build),"loop repairs in the model: rounded PI shifts, envelope detector",,,,,,,37812,"case 4: W 438.3337 after 3M cycles at the reset gains (release 1.4 rules 438.1193); 5A 124 and 156 degrees and 5B hold within 0.034 sample; 16 random-phase bring-ups end within 0.0015 sample"
21b,c4d7d1e (working layout of de5c1cf),"shift power window on full chains",,,,,,,,"toggle share 41.3% mean on the old window, 50.00% mean and minimum on the new one; shift power 35.77 to 40.53 mW, drop VDD 0.405 to 0.458%, VSS 0.399 to 0.452%"
22,fc6fb16,"release 1.6: make signoff --record from a fresh clone",+0.473,0,+0.088,0,0,719030,48918,"SIGNOFF PASS fbrx_align: 29 passed, exit 0 in 32 min; shift 38.8 mW, drop 0.431/0.428%; toggle share 50.00%; 357 flops a chain, 34.1/33.8/32.0%; final netlist proved, planted gate refuted; hand-off arcs within 0.021 ns"
22a,fc6fb16 (run 22's build),signoff --release on signoff/fbrx_align.toml,+0.473,0,+0.088,0,0,719030,48918,"SIGNOFF PASS fbrx_align: 30 passed (release bars, record 21 of 21), 23 min: release 1.6 signed off"
23,a62350d,"release 1.6: TopMetal2 straps of a pair 5.0 um apart; make signoff --record from a fresh clone",+0.520,0,+0.088,0,0,718735,48488,"SIGNOFF PASS fbrx_align: 29 passed, exit 0 in 33 min; floorplan check closest TopMetal2 wide-line neighbour 5.00 um (16 pairs at 4.00 um on its planted fault); shift 39.0 mW, drop 0.431/0.430%; toggle share 50.00%; skew slow 0.525 ns; final netlist proved, planted gate refuted; hand-off arcs within 0.021 ns"
23a,a62350d (run 23's build),signoff --release on signoff/fbrx_align.toml,+0.520,0,+0.088,0,0,718735,48488,"SIGNOFF PASS fbrx_align: 30 passed (release bars, record 21 of 21), 19 min: release 1.6 signed off"
