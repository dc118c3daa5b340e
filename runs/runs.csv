run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct
01_synthesis_sizing,2026-12-25,uncommitted,synth STROBE_SLOTS=4,n/a,n/a,n/a,n/a,n/a,664859,n/a
01_synthesis_sizing,2026-12-25,uncommitted,synth STROBE_SLOTS=8,n/a,n/a,n/a,n/a,n/a,709590,n/a
01_synthesis_sizing,2026-12-25,uncommitted,synth STROBE_SLOTS=16,n/a,n/a,n/a,n/a,n/a,800760,n/a
02_trial_placement_failed,2026-12-25,uncommitted,detailed placement failed (DPL-0036),n/a,n/a,n/a,n/a,n/a,n/a,n/a
03_trial_placement,2026-12-25,uncommitted,place,-1.259,-255.569,-0.411,0.0996,n/a,875775,47.44
04_trial_placement_region_resets,2026-12-25,uncommitted,place,-0.175,-0.350,-0.422,0.0985,n/a,877645,47.50
05_trial_placement_slots4,2026-12-25,uncommitted,place STROBE_SLOTS=4 with setup repair,0.000,0.000,-0.400,0.193,n/a,828711,47.42
06_scan_and_clock_tree,2026-12-25,uncommitted,cts with hold repair (func and shift),0.000,0.000,0.029,n/a,n/a,895826,n/a
07_route_and_signoff,2026-12-25,uncommitted,route run A (signoff),0.000,0.000,0.015,0,0,896500,n/a
07_route_and_signoff,2026-12-25,uncommitted,route run B (signoff timing),0.000,0.000,0.016,0,n/a,896912,49.93
07_route_and_signoff,2026-12-25,uncommitted,route run C (signoff),0.000,0.000,0.015,0,0,898162,49.98
08_frozen_height,2026-12-25,see record,final at DIE_HEIGHT=604.80 (signoff PASS),0.000,0.000,0.002,0,0,898661,51.86
09_mutant_answers,2026-12-25,2ad02b3,function checks and proofs (no layout),n/a,n/a,n/a,n/a,n/a,n/a,n/a
10_keep_outs_and_hold,2026-12-25,5bfa3b5,final and signoff (stopped in DRC),0.000,0.000,0.013,0,n/a,884329,51.99
11_signoff_open_stubs,2026-12-25,9b25f50,make signoff (FAIL: 3 open ECO stubs),0.000,0.000,0.013,0,n/a,884711,52.01
12_clean_signoff,2026-12-25,c7c0ff9,make signoff (SIGNOFF PASS; check-all stopped on check-pins),0.000,0.000,0.013,0,0,884711,52.01
13_eco_layout,2026-12-25,see record,ECO run A routed (signoff quick FAIL: electrical),0.000,0.000,0.013,n/a,n/a,889038,n/a
13_eco_layout,2026-12-25,see record,ECO run B routed (signoff quick FAIL: slack; electrical),-0.090,-0.090,0.013,n/a,n/a,889599,n/a
13_eco_layout,2026-12-25,see record,ECO run C final (signoff quick PARTIAL: 8 groups pass),0.000,0.000,0.013,n/a,n/a,889727,n/a
14_base_signoff,2026-12-25,3c40c5c,make signoff (SIGNOFF PASS; check-all OPEN: check-aspect),0.000,0.000,0.013,0,0,884711,52.01
15_release,2026-12-25,c5345be,make signoff base (SIGNOFF PASS; check-all OPEN: check-aspect; --release PASS),0.000,0.000,0.013,0,0,884711,52.01
15_release,2026-12-25,c5345be,make signoff ECO (SIGNOFF PASS; check-all OPEN: check-aspect),0.000,0.000,0.013,0,0,889727,52.18
16_parasitic_corners,2026-12-26,c260d3e,final at sign-off's corners (signoff --only timing PARTIAL: 8 groups pass; placement gate would fail),0.000,0.000,0.052,0,n/a,906237,52.84
17_balanced_base,2026-12-26,4100495,final base (SIGNOFF PASS: 29 passed),0.000,0.000,0.026,0,0,896234,52.44
17_balanced_base,2026-12-26,4100495,ECO on run 17 twice (byte-identical; signoff without drc and lvs PARTIAL: 28 passed),0.000,0.000,0.025,n/a,n/a,901450,52.64
18_release,2026-12-26,1b8c9ab,make signoff base (SIGNOFF PASS; check-all OPEN: check-aspect; --release PASS),0.000,0.000,0.026,0,0,896234,52.44
18_release,2026-12-26,1b8c9ab,make signoff ECO (SIGNOFF PASS; check-all OPEN: check-aspect; --release PASS),0.000,0.000,0.025,0,0,901450,52.64
19_gated_trial,2026-12-26,db502f6,final at DIE_HEIGHT=585.9 (sign-off --only timing PARTIAL: 8 timing groups pass),0.000,0.000,0.031,0,0,842778,52.03
20_gated_current,2026-12-26,26d83ae,final at DIE_HEIGHT=555.66 (sign-off --only timing: electrical FAIL on 4 clock buffers with fanout 16),0.000,0.000,0.023,0,0,780359,52.27
20_gated_current,2026-12-26,1966b12,final at DIE_HEIGHT=555.66 from the tree (sign-off --only timing PARTIAL: 8 timing groups pass),0.000,0.000,0.024,0,0,780510,52.28
21_gated_candidate,2026-12-26,2518fd0,make signoff stopped 14 min in: proofs held all three make jobs and the base flow waited,n/a,n/a,n/a,n/a,n/a,n/a,n/a
21_gated_candidate,2026-12-26,2518fd0,base final at DIE_HEIGHT=559.44 (sign-off --record FAIL: gatesim on the listed regreset run; open: bench coverage mutants; check-all OPEN: check-aspect),0.000,0.000,0.025,0,0,782393,52.00
21_gated_candidate,2026-12-26,2518fd0,ECO final on run 21's base (sign-off --record FAIL: gatesim on the listed regreset run; open: bench coverage mutants; 577 cells added),0.000,0.000,0.027,0,0,787154,n/a
21_gated_candidate,2026-12-26,ed6d820,base rerun from the post-route repair on a copy of run 21 (fanout_buffer_0 splits place14757; 0 drivers over the fanout limit; sign-off not run),0.000,0.000,0.025,0,n/a,782407,52.00
21_gated_candidate,2026-12-26,ed6d820,ECO rerun from its patch on that base (577 cells added; 0 drivers over the fanout limit; sign-off not run),0.000,0.000,0.024,0,n/a,786871,n/a
22_eco_drive,2026-12-26,2322632,ECO final repeated on run 21's base with the unchanged flow (every database equal to run 21's),0.000,0.000,0.027,0,0,n/a,n/a
22_eco_drive,2026-12-26,uncommitted,ECO final on run 21's base with setup repair to 0.45 ns (trial; worst path a base grant path at 0.549 ns; 579 cells added),0.000,0.000,0.024,0,0,n/a,n/a
22_eco_drive,2026-12-26,ff010c8,ECO final on run 21's base with setup repair to 0.6 ns (sign-off --only frozen goals timing and --only placement routing antenna: PASS except goals ERROR on two figures of checks not run; 582 cells added; two builds equal),0.000,0.000,0.024,0,0,787197,n/a
23_revised_bench,2026-12-26,4a3de35,base from synthesis with the fanout split after the antenna repair (sign-off --record FAIL: lock on the revised bench file alone; check-all OPEN: check-aspect),0.000,0.000,0.025,0,0,782407,52.00
23_revised_bench,2026-12-26,3a47fa9,ECO with setup repair to 0.6 ns on that base (sign-off --record FAIL: lock on the revised bench file alone; 582 cells added; eco-check-all OPEN: check-aspect),0.000,0.000,0.024,0,0,786931,52.19
24_release,2026-12-26,c905f89,make signoff base (SIGNOFF PASS; check-all OPEN: check-aspect; --release PASS; final database equal to run 23's),0.000,0.000,0.025,0,0,782407,52.00
24_release,2026-12-26,c905f89,make signoff ECO (SIGNOFF PASS; eco-check-all OPEN: check-aspect; --release PASS; 582 cells added; final database equal to run 23's),0.000,0.000,0.024,0,0,786931,52.19
25_write_rule,2026-12-26,fd3ae62,proofs region_unit_write_rule on the base and ECO regions (proof and eco_proof PASS by k-induction in one step; bad cases fail at steps 25 and 11; make proofs-mutants proofs-mutants-bad from a fresh clone on two cores in 127.6 s; make signoff-proofs from a fresh clone exit 0 in 2797 s; CI on fb38961 905 s; layout not rebuilt),n/a,n/a,n/a,n/a,n/a,n/a,n/a
26_slots_recount,2026-12-26,87398c1,synth STROBE_SLOTS=4 (release 1.2 RTL; 27250 logic cells),n/a,n/a,n/a,n/a,n/a,568057,n/a
26_slots_recount,2026-12-26,87398c1,synth STROBE_SLOTS=8 (release 1.2 RTL; 30111 logic cells; nearest 31000),n/a,n/a,n/a,n/a,n/a,608953,n/a
26_slots_recount,2026-12-26,87398c1,synth STROBE_SLOTS=16 (release 1.2 RTL; 35809 logic cells),n/a,n/a,n/a,n/a,n/a,696816,n/a
27_slots8_candidate,2026-12-27,b29d35f,place STROBE_SLOTS=8 at 589.68 um (central fence 55.7%; region 2 logic 32.2%; largest legalization move 16.9 um),0.000,0.000,-0.419,n/a,n/a,767322,48.70
27_slots8_candidate,2026-12-27,b29d35f,global route (0 overflow),0.075,n/a,0.053,0,n/a,n/a,n/a
27_slots8_candidate,2026-12-27,b29d35f,signoff base --record (FAIL: lock listed; electrical 6 pins over slew limit; check-all OPEN: check-aspect),0.164,0.000,0.023,0,0,836382,51.44
27_slots8_candidate,2026-12-27,b29d35f,signoff ECO --record (FAIL: lock listed; slack setup -0.636 ns at 4 endpoints; 645 cells added),-0.636,n/a,0.031,0,0,n/a,n/a
27_slots8_candidate,2026-12-27,b29d35f,eco-check-all (OPEN: check-aspect; correlation within 5 ps),-0.636,n/a,0.031,0,0,842357,51.68
28_port_mend_585,2026-12-27,163369b,place (585.90 um; placed setup at slow),-0.135,-0.882,n/a,n/a,n/a,n/a,n/a
28_port_mend_585,2026-12-27,163369b,cts (24 rebuffer cells in chains removed),-0.161,n/a,0.042,n/a,n/a,n/a,n/a
28_port_mend_585,2026-12-27,163369b,global route after repair,0.032,n/a,0.056,0,n/a,n/a,n/a
28_port_mend_585,2026-12-27,a57f14e,signoff base --record (PASS; check-all OPEN: check-aspect),0.164,0.000,0.021,0,0,838173,51.85
28_port_mend_585,2026-12-27,8ac54e9,signoff ECO --record (PASS; 607 cells added, 13 moved; eco-check-all OPEN: check-aspect),0.096,0.000,0.022,0,0,843636,52.06
