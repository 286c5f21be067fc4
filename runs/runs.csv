run,commit,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
place_a,5cb5ded,lanes8 ba3d79003205cb7a,place,-274.9,-56682.9,-2.4,not routed,not routed,16015.6,55.2,first full netlist; RVT scan flops; no setup repair at placement
place_b,uncommitted after 5cb5ded,lanes8 ba3d79003205cb7a,place,-249.7,-99516.3,-7.5,not routed,not routed,not kept,not kept,LVT scan twins; outline frozen
place_c,uncommitted after 5cb5ded,lanes8 ba3d79003205cb7a,place,-219.2,-219.2,-7.5,not routed,not routed,15906.2,55.0,setup repair with SLVT free; failed the SLVT limit at 30.2%
place_d,uncommitted after 5cb5ded,lanes8 ba3d79003205cb7a,place,-235.6,-57309.1,-7.5,not routed,not routed,16069.8,55.3,setup repair without SLVT; SLVT 7.9%
place_e,uncommitted after 5cb5ded,lanes8 ba3d79003205cb7a,place,-235.6,-57309.1,-7.5,not routed,not routed,not kept,not kept,second pass with SLVT on failing paths only; changed nothing
place_f,9f5507a,lanes8 ba3d79003205cb7a,place,-210.2,-685.1,-7.5,not routed,not routed,16094.2,55.3,second pass with SLVT for every end within reach; SLVT 23.5%
place_g,bdfffa4,lanes8 ba3d79003205cb7a,place,-210.2,-685.1,-7.5,not routed,not routed,16094.2,55.3,settings of place_f with the repair hook in tools; same figures
place_h,af2d662 with uncommitted RTL edits,lanes8 8b99c2b2f49cffce,place,-237.8,-237.8,-6.0,not routed,not routed,16946.3,57.3,later RTL (97158 cells) in the frozen outline; only rst_n to s_map_tready fails; SLVT 13.1%
cts_g,af2d662,lanes8 ba3d79003205cb7a,cts,-256.0,-23879.2,not read,not routed,not routed,not read,not read,clock tree on place_g with 4458 hold buffers; figures from the stage report; not analysed
place_i,b1e537b,lanes8 858848f473326713,place,-16.7,-73.6,-7.7,not routed,not routed,15948,55.0,registered s_map_tready and the folded fit (95711 cells); worst path rst_n to u_transform.issue_count; SLVT 14.4%
place_j,f6db541,lanes8 ca633e28100e8f0d,place,12.2,0.0,7.6,not routed,not routed,not read,54.9,CI run on a clean clone (8 threads) after m_feat_tlast gained its reset (95792 cells); every endpoint met; SLVT 15.4%
cts_a,8a00b92,lanes8 858848f473326713,cts,-75.8,-20210.5,0.9,not routed,not routed,24818,56.0,stock tree from the port with RVT buffers; insertion 400-443 ps at SS; 8445 hold buffers; rst_n to clock gate enables fail
cts_e,f380e9c,lanes8 after f5d9751,cts,4.1,0.0,10.0,not routed,not routed,24744,56.7,SLVT tree behind a three-buffer trunk; SRAM clocks on own buffers from the register tree; lite_clk 4 delay buffers; 4251 hold buffers
route_a,9cd3bfd,lanes8 after f5d9751,final,18.4,0.0,-35.8,0,0,25327,57.2,sign-off slack electrical routing clocks (build/signoff/route_a); scan_en hold -35.8 ps in shift mode and unbuffered port; 49 slew pins over 320 ps; trunk rule written as taper
ir_b,246bb51,lanes8 ca633e28100e8f0d,route,11.3,0.0,10.1,0,0,25327,57,grid of 246bb51; check-ir VDD 57.83 mV and VSS 99.21 mV on 4_cts; slack is the estimate after repair at global routing; not finished
ir_f,3545c10 (1dd5ad2 on main),lanes8 ca633e28100e8f0d,final,19.4,0.0,4.1,0,0,25374,57,new grid; check-ir VDD 19.58 mV and VSS 22.85 mV on 4_cts and 19.35 mV and 22.31 mV on 6_final (ir_g); sign-off grid and routing pass; sign-off drc fails on one V0.M1.AUX.3 marker between two cells
full_a,246bb51,lanes8 ca633e28100e8f0d,final,18.4,0.0,-35.8,0,1,16714,57.1,whole sign-off on the rebuild of route_a; fails size structure crossings slack electrical drc record (runs/signoff_whole.rst)
route_b,2acbcbc,lanes8 ca633e28100e8f0d,eco,18.5,0.0,9.5,0,1,17089,57.6,scan_en free in layout; 20% slew margin; ECO 1043 hold buffers; whole sign-off full_b fails rtl and drc (V0.M1.AUX.3 from M1 router jumpers)
route_c,2e165e0,lanes8 9b35e2862b06cc77,eco,12.3,0.0,9.6,0,0,17161,58.2,signals from M2; rebuilt grid; RTL without reads past array ends; whole sign-off full_c fails only rtl (tool); check-ir VDD 4.40% VSS 3.96%
ir_p,29232d7,lanes8 9b35e2862b06cc77,eco,12.3,0.0,9.6,0,0,17161,58.2,layout of route_c unchanged; check-ir at the workload's activity per phase PASS VDD 6.17 mV (0.88%) VSS 5.31 mV (0.76%); uniform 0.1 sensitivity VDD 4.40% VSS 3.96% (runs/ir_workload.rst)
ir_q,29232d7,lanes8 9b35e2862b06cc77,eco,12.3,0.0,9.6,0,0,17161,58.2,sign-off --only ir and power on the layout of route_c; ir VDD 1.85 mV (0.26%) VSS 1.76 mV (0.25%) fed over all M7 pins; power 89.35 mW
ir_r,29232d7,lanes8 9b35e2862b06cc77,eco,not a layout,not a layout,not a layout,not a layout,not a layout,not a layout,not a layout,check-ir on bad inputs: VSS M7 straps cut between x 70 and 176 um FAIL VSS 16.84 mV (2.41%); clock-tree database with the final SAIF FAIL 6411 pins without activity
views_a,48bd3bf,lanes8 9b35e2862b06cc77,eco,2.4,not read,9.8,not read,not read,not read,not read,hand-off views and read-back on the database of route_c; flat slack of the views in sta (setup at SS and hold at FF); test top within 3.9 ps of flat; SPEF nominal at both corners
corr_a,aae16f6,lanes8 9b35e2862b06cc77,eco,11.91,0.0,26.64,0,0,17161,58.2,route_c's final DEF timed at SS in one session: +0.95 ps on the flow's own extraction and +11.91 ps on sign-off's; the flow's extraction reads 11.4% more capacitance (runs/correlation.rst)
rtl_diag,aae16f6,lanes8 9b35e2862b06cc77,eco,not timed,not timed,not timed,0,0,17161,58.2,sign-off rtl check alone on route_c: fails as in full_c on 338 registers after its optimised reading (runs/rtl_check.rst)
rtl_2_floorplan,aae16f6,lanes8 9b35e2862b06cc77,floorplan,not timed,not timed,not timed,not routed,not routed,not read,not read,sign-off rtl check on route_c's floorplan DEF: passes
rtl_3_place,aae16f6,lanes8 9b35e2862b06cc77,place,not timed,not timed,not timed,not routed,not routed,not read,not read,sign-off rtl check on route_c's placed DEF: passes
rtl_4_cts,aae16f6,lanes8 9b35e2862b06cc77,cts,not timed,not timed,not timed,not routed,not routed,not read,not read,sign-off rtl check on route_c's clock tree database: fails as the final layout; its repair rebuilt 471 cones of logic
rtl_5_1_grt,aae16f6,lanes8 9b35e2862b06cc77,route,not timed,not timed,not timed,not read,not routed,not read,not read,sign-off rtl check on route_c's global route database: fails as the final layout
rtl_patience3,aae16f6,lanes8 9b35e2862b06cc77,eco,not timed,not timed,not timed,0,0,17161,58.2,sign-off rtl check on route_c with patience = 3: fails as without
rep_f5_t4,f5d9751,lanes8 ca633e28100e8f0d,place,12.2,0.0,not read,not routed,not routed,not read,not read,clean clone at 4 threads; 3_place.def equal byte for byte to rep_f5_t8 (runs/repeatability.rst)
rep_f5_t8,f5d9751,lanes8 ca633e28100e8f0d,place,12.2,0.0,not read,not routed,not routed,not read,not read,clean clone at 8 threads; same figures as CI's place_j
rep_head,aae16f6,lanes8 9b35e2862b06cc77,eco,0.95,0.0,9.82,0,0,17161,58.2,second folder; final DEF equal byte for byte to route_c's; slack on the flow's own extraction
flow_a,uncommitted after b4ea052,lanes8 9b35e2862b06cc77,eco,-61.52,not read,2.35,0,0,not read,not read,no cone rebuilt in any repair and no SLVT in the first clock tree pass or on the global routes; slack on the sign-off extraction; dropped
flow_b,uncommitted after b4ea052,lanes8 9b35e2862b06cc77,eco,-21.27,not read,4.59,0,0,not read,not read,no SLVT in the first clock tree pass or on the global routes; SLVT 10.3% before the ECO; ECO repaired on wire estimates; dropped
flow_c,uncommitted after b4ea052,lanes8 9b35e2862b06cc77,eco,-25.73,not read,1.84,0,0,not read,not read,flow_b and no cone rebuilt after placement; its layout passes the sign-off rtl check (run rtl_c); dropped for timing
flow_c2,uncommitted after b4ea052,lanes8 9b35e2862b06cc77,eco,-14.09,not read,6.31,0,0,not read,not read,no cone rebuilt after placement; -14.12 ps before the ECO stage; ECO repaired on wire estimates and saw nothing
flow_d,uncommitted after b4ea052,lanes8 9b35e2862b06cc77,eco,11.87,0.0,8.15,0,0,not read,not read,route_c's flow with the ECO on the sign-off extraction; the router's power recovery changed no cell (run vt_a)
flow_e,uncommitted after fb18061,lanes8 9b35e2862b06cc77,eco,2.29,0.0,10.32,0,0,not read,not read,no cone rebuilt after placement; Vt recovery (11267 cells to LVT) and ECO repair on the sign-off extraction; SLVT 8.1%; kept
flow_f,uncommitted after fb18061,lanes8 9b35e2862b06cc77,eco,1.97,0.0,10.32,0,0,not read,not read,flow_e with an ECO setup margin of 8 ps; worst end rst_n to issue_count; dropped
vt_b,uncommitted after b4ea052,lanes8 9b35e2862b06cc77,eco,10.01,0.0,not read,0,0,not read,not read,flow/vt_recover.tcl alone on the routed database of flow_d: 14647 of 20849 SLVT cells to LVT in 163 s
full_d,7304fca,lanes8 9b35e2862b06cc77,eco,1.6,0.0,10.7,0,0,16979.6,57.7,release 1.0: make signoff in a clean clone at 8 threads; SIGNOFF PASS with 28 checks passed; SLVT 8.1%; check-ir VDD 0.87% and VSS 0.76% (runs/signoff_release.rst)
rep2,7304fca,lanes8 9b35e2862b06cc77,eco,2.29,0.0,10.32,0,0,16979.6,57.7,second clean clone in another folder; final DEF equal byte for byte to full_d's; slack from the ECO report on the sign-off extraction; the project's checks pass
views_b,7304fca,lanes8 9b35e2862b06cc77,eco,1.4,not read,10.6,not read,not read,not read,not read,views read back on the layout of full_d: LEF and GDS pass; fails on the SS functional model's minimum period (912.7 ps) and on the scan inputs' setup (9 and 6 ps under flat) (runs/views_readback.rst)
views_c,uncommitted after 7304fca,lanes8 9b35e2862b06cc77,eco,3.0,not read,not read,not read,not read,not read,not read,timing models written by OpenROAD's timer from the final DEF: no minimum period arc; port groups of the test top off the flat block by up to 95 ps; dropped
views_diag,uncommitted after ee9fd8b,lanes8 9b35e2862b06cc77,eco,3.0,not read,not read,not read,not read,not read,not read,both timers on the layout of full_d with the SS functional model's constraints: the router's timer adds a joint-input term of 10.8 to 12.8 ps on three MAJx2 arcs under the case analysis; per-port model against flat up to 8.9 ps on inputs with long wires inside the pin (runs/views_models.rst)
views_j0,uncommitted after ee9fd8b,lanes8 9b35e2862b06cc77,eco,1.4,not read,10.6,not read,not read,not read,not read,func models written with the joint-input term off on the layout of full_d: minimum period slack +3.0 ps at SS; scan inputs' setup still 8.9 and 5.8 ps under flat
flow_g,uncommitted before e90a661,lanes8 9b35e2862b06cc77,eco,6.37,0.0,11.58,0,0,not read,not read,input ports' first cells at their pins before the tree; setup repair then put new first cells 75 to 89 um inside scan_in[8] to scan_in[10]; slack from the ECO report; superseded by 9fafbad
views_d,uncommitted before e90a661,lanes8 9b35e2862b06cc77,eco,6.2,not read,11.6,not read,not read,not read,not read,views read back on flow_g: every port group within 3.1 ps and minimum period slack +9.4 ps at SS; fails only against full_d's sign-off figure (6.2 against 1.6 ps); scan_in[9] alone 6.0 ps off per port
mut_attempt_9,uncommitted after ee9fd8b,RTL,proof,not read,not read,not read,not read,not read,not read,not read,mutant 9: induction proof that no record stands at stage 12 in the match pass's own stall (m9_core, 55 s); the same with the output buffer stall timed out at 1200 s; still stands (runs/mutant_attempts_fit.rst)
mut_attempt_18,uncommitted after ee9fd8b,RTL,proof,not read,not read,not read,not read,not read,not read,not read,mutant 18: norm11 proved equal unless 0 < max abs(N v) < 2^15; the bounded check that this never holds timed out at step 39 of 46; still stands
mut_attempt_22,uncommitted after ee9fd8b,RTL,proof,not read,not read,not read,not read,not read,not read,not read,mutant 22: fit matrix proved equal under the covariance bound (225 s); the bounded check of the bound timed out at step 17 of 24; still stands
mut_attempt_91,84975b4,RTL,proof,not read,not read,not read,not read,not read,not read,not read,mutant 91: three induction jobs and their false claims (6 of 6 as expected in 764 s); equivalent at the match subsystem's outputs under stated assumptions (runs/mutant_attempts_match.rst)
mut_attempt_108,84975b4,RTL,proof,not read,not read,not read,not read,not read,not read,not read,mutant 108: two induction jobs and their false claims (4 of 4 as expected in 48 s); equivalent at the match subsystem's outputs under stated assumptions
full_e,9fafbad,lanes8 9b35e2862b06cc77,eco,8.6,0.0,11.7,0,0,17089.9,58.0,release 1.1: make signoff in a clean clone at 8 threads in 114 minutes; SIGNOFF PASS with 28 checks passed; input ports' first cells at their pins; SLVT 7.4%; check-ir VDD 0.87% and VSS 0.76% (runs/signoff_release.rst section 5)
views_e,9fafbad,lanes8 9b35e2862b06cc77,eco,10.0,not read,11.7,not read,not read,not read,not read,views read back on the layout of full_e: pass; every port group within 0.6 ps of the flat block; SS functional minimum period slack +10.0 ps; model area 46171.944 um2 (runs/views_models.rst)
eco1_a,uncommitted after 08f9b88,lanes8 2f22326e240cf218,eco1,not read,not read,not read,0,872,not read,not read,ECO 1 first run: new cells at the mean place of their connections; 872 router violations at x 80 to 100 and y 30 to 50 um where the read multiplexer's cone heaped (runs/eco1.rst)
eco1_b,uncommitted after 08f9b88,lanes8 2f22326e240cf218,eco1,-4.8,not read,8.1,0,0,not read,not read,ECO 1: new cells spread by the placer among locked release cells; routed clean; selector path slowed by new loads on a release net
eco1_c,uncommitted after 08f9b88,lanes8 2f22326e240cf218,eco1,-26.5,not read,12.6,0,0,not read,not read,ECO 1: repair before routing with the release's extraction kept; scan_en paths short; 2120 hold buffers
eco1_d,uncommitted after 08f9b88,lanes8 2f22326e240cf218,eco1,not reached,not reached,not reached,not reached,not reached,not read,not read,ECO 1: repair stage on the extracted layout added; stopped at check_placement (fill put back over a resized cell)
eco1_e,uncommitted after 08f9b88,lanes8 2f22326e240cf218,eco1,-8.6,not read,12.6,0,0,not read,not read,ECO 1: hold repair at 10 ps put 2121 hold buffers into release logic for one endpoint at 9.36 ps; accumulator ring paths short
eco1_f,uncommitted after 08f9b88,lanes8 2f22326e240cf218,eco1,-3.3,not read,8.8,0,0,not read,not read,ECO 1: hold repaired below 5 ps; 80 same-footprint SLVT swaps on release paths; 6.3 ps lost in routing after repair
eco1_g,0c0e9a3,lanes8 2f22326e240cf218,eco1,8.9,0.0,7.0,0,0,not read,not read,ECO 1: setup repaired and swapped to a 10 ps margin; sign-off structure found 13 combinational loops through ECO buffers
eco1_h,c7013f9,lanes8 2f22326e240cf218,eco1,9.1,0.0,7.6,0,0,not read,not read,ECO 1: moved loads kept off the ECO's own buffers; sign-off frozen and structure pass; sign-off slack +9.4 ps SS and +5.9 ps FF (partial run dev_b)
full_f,0c0e9a3,lanes8 9b35e2862b06cc77,eco,8.6,0.0,11.7,0,0,17089.9,58.0,release 1.1 rebuilt in a clean clone by make signoff-release at 8 threads in 110 minutes: final DEF byte-identical to full_e's (sha256 eb7b6769db06bacc); SIGNOFF PASS with 29 checks; every project check passed
ci12,4ff92a1,lanes8 9b35e2862b06cc77,place,not read,not read,not read,not read,not read,not read,not read,.ci/run on a clean clone with an empty HOME: 8 passed and 0 failed in 15 minutes; the ECO copy's lock design and bench checks passed (bench 16 of 16)
full_g,a127a20,lanes8 2f22326e240cf218,eco1,9.4,0.0,7.8,0,0,17145.5,not read,release 1.2 ECO 1 in the clone of full_f by make signoff ECO1_SIGNOFF_FLAGS=--record (release run skipped by its stamp); SIGNOFF FAIL for yangqin_lom_eco1: 27 passed; clocks failed (91.9 ps clock slew at TT on the 32 counter flops behind a BUFx2 leaf) and rtl failed (338 registers differ in random runs through unpaired fit and transform registers); every project check passed; the equivalence check proved the final netlist equivalent (runs/eco1.rst)
views_g,a127a20,lanes8 2f22326e240cf218,eco1,9.7,not read,7.8,not read,not read,not read,not read,ECO 1 views read back on the layout of full_g: pass; every port group within 5 ps of the flat block; flat block within 3 ps of sign-off
eco1_i,9347554,lanes8 2f22326e240cf218,eco1,6.7,0.0,7.6,0,0,not read,not read,ECO 1 with the leaf buffer sized for slew (BUFx4f) in the working build; partial sign-off dev_c passed frozen structure parasitics electrical slack and clocks (clock slew 52.8 ps); every project check passed; no whole sign-off run
full_h,a2a151e,lanes8 2f22326e240cf218,eco1,6.7,0.0,7.6,0,0,17145.8,not read,release 1.2 ECO 1 with the BUFx4f leaf in the clone of full_f by make signoff ECO1_SIGNOFF_FLAGS=--record (release run skipped by its stamp); ECO DEF byte-identical to eco1_i's; SIGNOFF FAIL for yangqin_lom_eco1: 27 passed; every clock item passed and only the stale open row of the slew miss failed; rtl open; every project check passed; clk skew 54.8 ps at SS with the counter flops 12 ps ahead of the release's spread (runs/eco1.rst)
rtl_a,a2a151e,lanes8 2f22326e240cf218,eco1,not read,not read,not read,not read,not read,not read,not read,sign-off rtl check alone on eco1_i's layout with every time-out doubled (patience 2): fails as full_h in 1712 s; the optimised reading began 22 minutes in
rtl_synth,e48949c,lanes8 2f22326e240cf218,synth,not read,not read,not read,not read,not read,not read,not read,sign-off rtl check alone with the copy's synthesized netlist (a DEF written from it without placement) as the final netlist: fails as full_h
rtl_seed2,e48949c,lanes8 2f22326e240cf218,eco1,not read,not read,not read,not read,not read,not read,not read,sign-off rtl check alone on eco1_i's layout with --seed 2: pass; 18069 registers proved and 1686 points on 20000 random cycles
rtl_seed3,e48949c,lanes8 2f22326e240cf218,eco1,not read,not read,not read,not read,not read,not read,not read,sign-off rtl check alone on eco1_i's layout with --seed 3: fails as full_h
rtl_seed4,e48949c,lanes8 2f22326e240cf218,eco1,not read,not read,not read,not read,not read,not read,not read,sign-off rtl check alone on eco1_i's layout with --seed 4: fails as full_h
views_h,a2a151e,lanes8 2f22326e240cf218,eco1,6.1,not read,7.4,not read,not read,not read,not read,ECO 1 views read back on the layout of full_h: pass; every port group within 5 ps of the flat block; flat block within 3 ps of sign-off
ci14,6b335f8,lanes8 9b35e2862b06cc77,place,not read,not read,not read,not read,not read,not read,not read,.ci/run on a clean clone with an empty HOME: 8 passed and 0 failed in about 15 minutes; the ECO copy's bench with the exact lite reset cancel check passed (16 of 16)
full_i,6b335f8,lanes8 2f22326e240cf218,eco1,not read,not read,not read,not read,not read,not read,not read,whole ECO sign-off on the layout of full_h with the new bench and open list; stopped after about 20 minutes when the R13 fix landed; no verdict
eco1_j,ff683ad,lanes8 2f22326e240cf218,eco1,6.3,0.0,6.3,0,0,not read,not read,ECO 1 with an LVT BUFx2 driver ahead of the BUFx4f leaf buffer in the working build; counter flops at 292 to 295 ps inside the release's 287 to 316 ps (stage estimate); check-clock-tree clk 314.8 ps / 45.0 ps at SS
full_j,ff683ad,lanes8 2f22326e240cf218,eco1,6.6,0.0,6.6,0,0,17145.1,not read,release 1.2 ECO 1 in the clone of full_f by make signoff ECO1_SIGNOFF_FLAGS=--record (release run skipped by its stamp); ECO DEF byte-identical to eco1_j's; SIGNOFF OPEN for yangqin_lom_eco1: 28 passed and rtl open under its tool row; every project check passed (runs/eco1.rst)
views_j,ff683ad,lanes8 2f22326e240cf218,eco1,6.6,not read,6.3,not read,not read,not read,not read,ECO 1 views read back on the layout of full_j: pass; every port group within 5 ps of the flat block; flat block within 3 ps of full_j's recorded sign-off figures (comparison step run again after full_j recorded)
compact_p0,uncommitted after 6f1f944,lanes8 2f22326e240cf218,place,-19.0,-19.0,-8.3,not read,not read,not read,not read,compact derivative first placement with 14.0 um channels: floorplan check failed its channels item (13.95 and 13.97 um) since macro positions round down to the site grid; the setting became 14.05 um
compact_a,uncommitted after 6f1f944,lanes8 2f22326e240cf218,eco,8.8,0.0,11.3,0,0,not read,not read,compact derivative first whole layout (8 threads): global route 51 tracks over the adjusted capacity on 49 edges and none over the real tracks; detailed route 0 violations; ECO stage start +8.9 ps setup and +7.5 ps hold on the sign-off extraction (runs/compact.rst)
compact_b,7a84d7b,lanes8 2f22326e240cf218,eco,8.8,0.0,11.3,0,0,17755,66.9,compact derivative flow again after a key change: final DEF byte-identical to compact_a's (sha256 b98b7fc19d08a021); every project check passed on it (make compact-checks); views read back with every port group within 1.4 ps of the flat block
compact_dev_a,7a84d7b,lanes8 2f22326e240cf218,eco,8.8,0.0,11.1,0,0,17755,not read,partial sign-off on compact_b's layout: 18 checks passed (timing and layout groups); drc and lvs found no GDS during its merge; goals found no bench figure as the bench was not in the run
compact_dev_b,7a84d7b,lanes8 2f22326e240cf218,eco,not read,not read,not read,not read,not read,not read,not read,partial sign-off on compact_b's layout with its GDS: lvs power and ir passed; drc as recorded in runs/compact.rst
digest_probe,252fdf2,lanes8 9b35e2862b06cc77,eco,not read,not read,not read,not read,not read,not read,not read,make check-digests on a copy of release 1.1's rebuilt final DEF: OK; after one comment line was added to the copy: FAILED and make exit 2
rtl_rel_default,uncommitted after 6f1f944,lanes8 9b35e2862b06cc77,eco,not timed,not timed,not timed,not read,not read,not read,not read,sign-off rtl check alone on release 1.1's final layout (full_e's DEF sha256 eb7b6769db06bacc) with the default draw: pass in 808 s; 18038 of 19723 registers proved and 1685 of 60157 points on 20000 random cycles with 0 differences; no optimised reading (runs/rtl_check.rst section 5)
rtl_rel_seed2,uncommitted after 6f1f944,lanes8 9b35e2862b06cc77,eco,not timed,not timed,not timed,not read,not read,not read,not read,sign-off rtl check alone on release 1.1's final layout with --seed 2: pass in 806 s; 18037 of 19723 registers proved and 1686 of 60157 points on 20000 random cycles with 0 differences; no optimised reading
rtl_rel_seed3,uncommitted after 6f1f944,lanes8 9b35e2862b06cc77,eco,not timed,not timed,not timed,not read,not read,not read,not read,sign-off rtl check alone on release 1.1's final layout with --seed 3: fail in 952 s; 338 of 19090 registers differ after the optimised reading; 640 RTL and 624 netlist registers without partner; the same lists as ECO 1's failing runs
rtl_rel_seed4,uncommitted after 6f1f944,lanes8 9b35e2862b06cc77,eco,not timed,not timed,not timed,not read,not read,not read,not read,sign-off rtl check alone on release 1.1's final layout with --seed 4: fail in 946 s; 338 of 19090 registers differ after the optimised reading; 640 RTL and 624 netlist registers without partner
rtl_snap,uncommitted after 6f1f944,lanes8 2f22326e240cf218,synth,not timed,not timed,not timed,not routed,not routed,not read,not read,sign-off rtl check alone with the default draw on ECO 1's synthesized netlist as an unplaced DEF; folder copied every 20 s: fail in 634 s; 338 of 19123 registers differ; 640 and 624 without partner; the first reading leaves 1289 points open and proves a 338-point step just before the optimised reading
rtl_snap_fine,uncommitted after 6f1f944,lanes8 2f22326e240cf218,synth,not timed,not timed,not timed,not routed,not routed,not read,not read,rtl_snap repeated with the folder copied every second: fail in 616 s as rtl_snap; no list of the first reading's points appears before the change
rtl_part_counter,uncommitted after 6f1f944,lanes8 bd96724bc44e9815,synth,not timed,not timed,not timed,not routed,not routed,not read,not read,sign-off rtl check alone with the default draw on the stall counter part of ECO 1 alone (copy tied off and count unread; counter flops removed by synthesis) as an unplaced DEF: pass in 912 s; 18037 of 19723 registers proved and 1686 points on random cycles
rtl_part_mux,uncommitted after 6f1f944,lanes8 b4432d85bc33be98,synth,not timed,not timed,not timed,not routed,not routed,not read,not read,sign-off rtl check alone with the default draw on the read multiplexer part of ECO 1 alone (count tied to 0; netlist byte-identical to the release's synthesized netlist) as an unplaced DEF: fail in 912 s; 338 of 19090 registers differ; 640 and 624 without partner
rtl_part_copy,uncommitted after 6f1f944,lanes8 7144621cba9e546a,synth,not timed,not timed,not timed,not routed,not routed,not read,not read,sign-off rtl check alone with the default draw on the stall count copy part of ECO 1 alone (copy unread) as an unplaced DEF: fail in 763 s; 338 of 19090 registers differ; 640 and 624 without partner
rtl_release_synth,uncommitted after 6f1f944,lanes8 9b35e2862b06cc77,synth,not timed,not timed,not timed,not routed,not routed,not read,not read,control: sign-off rtl check alone with the default draw on release 1.1's RTL synthesized again (netlist byte-identical to the release's and to rtl_part_mux's) as an unplaced DEF: pass in 768 s; 18044 of 19723 registers proved and 1679 points on random cycles
full_k,6f1f944,lanes8 9b35e2862b06cc77,eco,8.6,0.0,11.7,0,0,17089.9,58.0,release 1.1 rebuilt on this machine by make signoff in a clean clone at 8 threads (its checks and the ECO part from 36af924's make files): final DEF byte-identical to full_e's (sha256 eb7b6769db06bacc); SIGNOFF PASS with 29 checks in 36 minutes; every project check passed
full_l,36af924,lanes8 2f22326e240cf218,eco1,6.6,0.0,6.6,0,0,17145.1,not read,ECO 1 rebuilt in the clone of full_k: final DEF byte-identical to full_j's (sha256 58c380c3891572a7); SIGNOFF OPEN for yangqin_lom_eco1 with 29 passed and rtl open; frozen 0 moved 1260 added 827 removed 773 resized 5626 rerouted; every project check passed
ci16,3452f06,lanes8 9b35e2862b06cc77,place,not read,not read,not read,not read,not read,not read,not read,.ci/run on a clean clone with an empty HOME at 4 threads: 11 passed and 0 failed; the compact derivative's placement floorplan check and early sign-off passed
compact_dev_rtl,uncommitted after 3452f06,lanes8 2f22326e240cf218,eco,not read,not read,not read,not read,not read,not read,not read,sign-off rtl check alone on compact_b's layout with the default draw: fails in 766 s as ECO 1's (338 registers differ; 640 RTL and 624 netlist registers without a partner)
compact_dev_rtl_seed2,uncommitted after f5e5ada,lanes8 2f22326e240cf218,eco,not read,not read,not read,not read,not read,not read,not read,sign-off rtl check alone on compact_b's layout with --seed 2: pass in 533 s; 18074 of 19756 registers proved and 1682 of 60256 points on random cycles with 0 differences
ci17,2ab2d81,lanes8 9b35e2862b06cc77,place,not read,not read,not read,not read,not read,not read,not read,.ci/run on a clean clone with an empty HOME at 4 threads beside the sign-off run full_m: 11 passed and 0 failed in 33 minutes
full_m,ffbe00a,lanes8 2f22326e240cf218,eco1,6.6,0.0,6.6,0,0,17145.1,not read,make signoff THREADS=8 COMPACT_SIGNOFF_FLAGS=--record in the clone of full_k (release run skipped by its stamp): ECO 1 run again after the open list changed; final DEF byte-identical to full_j's; SIGNOFF OPEN for yangqin_lom_eco1 with 29 passed and rtl open; every project check passed; make check-digests OK for both final DEF
full_n,ffbe00a,lanes8 2f22326e240cf218,compact,8.8,0.0,11.1,0,0,17755.2,71.0,compact derivative in the same call as full_m: final DEF byte-identical to compact_b's (sha256 b98b7fc19d08a021); SIGNOFF OPEN for yangqin_lom_compact with 27 passed and rtl open under its tool row (record not applicable at its first recording); every project check passed; figures written to runs/signoff.csv
views_n,ffbe00a,lanes8 2f22326e240cf218,compact,8.8,not read,10.9,not read,not read,not read,not read,compact derivative views read back on the layout of full_n after it recorded: pass; every port group within 1.4 ps of the flat block; flat block within 3 ps of the recorded sign-off figures
ci18,22379ad,lanes8 9b35e2862b06cc77,place,not read,not read,not read,not read,not read,not read,not read,.ci/run on a clean clone with an empty HOME at 8 threads: 11 passed and 0 failed in 895 s (15 minutes)
rtl_retry_eco1,ffbe00a,lanes8 2f22326e240cf218,eco1,not read,not read,not read,not read,not read,not read,not read,sign-off rtl check alone under sign-off version 1.6d on full_m's ECO 1 layout: fails as before on the same 338 registers through 640 RTL and 624 netlist registers without a partner; the 'tool:' row stays
base_a,ae5edd8,lanes8 2f22326e240cf218,compact,9.9,0.0,10.1,46 edges by 47 tracks over adjusted capacity,0,17294.8,69.8,compact base with 77 spare clusters (1617 cells 202.2 um2) laid out in the working build at 8 threads; whole sign-off run FAIL on the record check alone (the recorded figures were release 1.3's); rtl passes under 1.6d; every project check passed incl. the spare items (29 and 7); final DEF sha256 8dad8454e3485579
eco2_a,dce4840 before commit,lanes8 2f22326e240cf218,eco2,-15.5,not read,10.7,not read,0,not read,not read,first ECO 2 stage with the flow's incremental routing on every layer: 47 touched nets took M5 and M6
eco2_f,dce4840 before commit,lanes8 2f22326e240cf218,eco2,-172.2,not read,10.7,not read,0,not read,not read,touched nets routed alone with every other net held as special wiring and spliced back: 0 violations and no untouched net changed; decode gates far from their nets
eco2_k,dce4840 before commit,lanes8 2f22326e240cf218,eco2,-3.6,not read,10.7,not read,0,not read,not read,decodes among the 40 nets nearest a cluster; read path through a NAND2x1 decode net loaded to 18 fF
eco2_m,dce4840,lanes8 2f22326e240cf218,eco2,6.2,not read,10.7,not read,0,not read,not read,decodes from cells of size x1 or larger with 150 ps of slack; frozen 13 of 13 and 63 nets rerouted; the sign-off equivalence check failed IRQ_STATUS and IRQ_ENABLE bit 4 on a wrong lite reset tap
eco2_n,e9ffaf1,lanes8 2f22326e240cf218,eco2,5.8,not read,10.7,not read,0,not read,not read,lite reset from its port's buffer tree: sign-off equivalence passes and the final netlist is proved equal to the patched RTL; every ECO 2 project check passed (floorplan and spares 29 and 7, scan, clock tree, SLVT, stall, IR, reset)
full_o,dce4840,lanes8 9b35e2862b06cc77,eco,8.6,0.0,11.7,0,0,not read,not read,release 1.1 rebuilt in a clean clone (build empty) at 8 threads by make signoff-release eco1-signoff check-digests: SIGNOFF PASS for yangqin_lom with 29 checks; every project check passed; final DEF matches its recorded digest
full_p,dce4840,lanes8 2f22326e240cf218,eco1,6.6,0.0,6.6,0,0,not read,not read,ECO 1 in the same call: SIGNOFF OPEN for yangqin_lom_eco1 with 29 passed and rtl open under its 'tool:' row; every project check passed; final DEF matches its recorded digest
eco2_bench_a,f5027e5,not synthesized,eco2,not read,not read,not read,not read,not read,not read,not read,make eco2-bench in the working build: lock 2 of 2, design 14 of 14, bench 16 of 16 on ECO 2's patched copy, 7.486 cycles per feature
full_q,e9ffaf1,lanes8 2f22326e240cf218,compact,9.9,0.0,10.1,46 edges by 47 tracks over adjusted capacity,0,17294.8,69.8,compact base rebuilt in a clean clone at 8 threads by make -k signoff-compact compact-check-digest signoff-compact-eco2 with figures recorded: final DEF byte-identical to base_a's (digest OK); SIGNOFF PASS for yangqin_lom_compact with 28 checks; every project check passed
full_r,e9ffaf1,lanes8 2f22326e240cf218,eco2,6.1,0.0,10.1,not read,0,17294.8,69.8,ECO 2 in the same call: final DEF byte-identical to eco2_n's; SIGNOFF PASS for yangqin_lom_compact_eco2 with 29 checks; frozen 13 of 13 with M5 to M7 and V4 to V6 held; 0 cells added removed resized or moved; 63 nets rerouted; figures recorded
views_base_a,1fe668c,lanes8 2f22326e240cf218,compact,9.9,not read,10.1,not read,not read,not read,not read,make compact-views-readback on base_a's layout after full_q recorded: pass; every port group within 5 ps of the flat block; flat block equal to the recorded sign-off figures
views_eco2_n,2db0426,lanes8 2f22326e240cf218,eco2,6.1,not read,10.1,not read,not read,not read,not read,make eco2-views-readback on eco2_n's layout after full_r recorded: pass; every port group within 5 ps of the flat block; flat block equal to the recorded sign-off figures
ci19,4bd2a57,lanes8 9b35e2862b06cc77,place,not read,not read,not read,not read,not read,not read,not read,.ci/run on a clean clone with an empty HOME at 8 threads beside the end of the release run: 13 passed and 0 failed in 18 minutes (benches of the release and of ECO 1's and ECO 2's copies; the compact base through placement with its spares; the spare probes)
eco2_trace_b,23d081c,lanes8 2f22326e240cf218,eco2,6.1,not read,not read,not read,not read,not read,not read,flow/trace_path.tcl and flow/trace_path.py on the final layouts of full_q and full_r at SS with their sign-off extraction: ECO 2's worst path ring[0] to ring[167] of multiplier 4 at +10.57 ps in the base and +6.07 ps in ECO 2; the INVx1 driving _021568_ takes 2.4 ps more (0.8 ps more at the next stage) from 0.39 fF of coupling to the touched decode nets net2912 and _062956_ rerouted on the M4 tracks either side; the launch clock leaf 0.68 ps more; no untouched net's wiring changed; an expected effect and no fault (ECO 2 run record section 7)
trial_a,fda2ef5,lanes8 ECO 2 copy at 833.333 ps,cts,-109.3,-46036.7,not read,not routed,not routed,not read,56.0,1.2 GHz grade trial: ECO 2 copy synthesized at 833.333 ps in the release floorplan with spares; placed -69.5 ps and -20840.8 ps with 1112 endpoints below 0; after the tree 1549 below 0; rst_n -109.3 ps; m_feat_tready -23.2 ps; s_axil_ inputs +72.9 ps
synth_b,uncommitted after fda2ef5,lanes8 ECO 2 copy at 833.333 ps,synth,not timed,not timed,not timed,not routed,not routed,not read,not read,synthesis at high effort: the medium build stood and the high one rated 7.2% worse; estimate -88.0 ps as medium; not kept
retime_c,uncommitted after fda2ef5,lanes8 ECO 2 copy at 833.333 ps,synth,not timed,not timed,not timed,not routed,not routed,not read,not read,retiming of fit accumulator lanes merge and selector with unreset registers free: no move paid (RETIME-002); not kept
fast_b,877e5f0,lanes8 with the reset split,cts,-35.5,-874.3,not read,not routed,not routed,not read,not read,reset split and late m_feat_tready (grades/fast/rtl.patch) and the reset copy beside rst_n: placed -24.0 ps and -111.3 ps; after the tree 39 endpoints below 0 (37 in the power iteration); rst_n +9.5 ps; m_feat_tready +21.7 ps; s_axil_ inputs +12.1 ps
fast_c,71a568b,lanes8 with the first match-side patch,cts,-154.2,-5588.7,not read,not routed,not routed,not read,not read,first match-side patch (lane squares merge sums products and ring split): placed -61.8 ps with 135 endpoints below 0; after the tree 337 below 0 with the merge at -154.2 ps and the ring at -104.4 ps; the patch was cut down
fast_e,55be912,lanes8 with the reset split and the match-side patch,eco,-15.4,-905.8,9.6,not read,0,not read,not read,segmented accumulator ring and registered transform operands: placed +3.0 ps; after the tree -50.7 ps with 1610 endpoints below 0; after the ECO stage -15.4 ps at SS with 119 of 131 failing endpoints in the power iteration
fit_t3,a8c7307,lanes8 with the fit stages,cts,-28.7,not read,not read,not routed,not routed,not read,not read,fit stages of 9 cycles (PASS_CYCLES up to 89 over the slot sum; 7.495 cycles per feature): power iteration -26.1 ps and covariance -28.7 ps after the tree; 6% more cells; taken out in fd4f36e
fast_f,2cb0fc2 with 9d6db78,lanes8 with the reset split and the match-side patch,cts,-30.5,-42.2,not read,not routed,not routed,not read,not read,repair priced for speed (area per period 20) in the grade's placement hook: placed +0.4 ps; after the tree 2 endpoints below 0 (accumulator ring bit 41 at -30.5 ps)
full_s,fd4f36e,lanes8 98949 cells,eco,9.3,0.0,11.5,4 edges by 4 tracks over adjusted capacity,0,18216.2,60.5,1.2 GHz grade in clean clone r15 at 8 threads (make signoff-chain-fast with --record): placed as fast_f; global route -0.2 ps; SIGNOFF PASS with 27 checks; every project check passed; final netlist equivalent; final DEF sha256 52e690602f0744f8
full_t,ebf9dba,lanes8 9b35e2862b06cc77,eco,8.6,0.0,11.7,not read,0,17089.9,58.0,release 1.1 rebuilt by make signoff in clean clone r15 at 8 threads: SIGNOFF PASS with 28 checks (lock not applicable in the clone); every project check passed; final DEF matches its digest
full_u,ebf9dba,lanes8 2f22326e240cf218,eco1,6.6,0.0,6.6,not read,0,17145.1,58.1,ECO 1 in the same call: SIGNOFF OPEN with 28 passed and rtl open under its tool row; every project check passed; final DEF matches its digest
full_v,877e5f0,lanes8 2f22326e240cf218,compact,9.9,0.0,10.1,not read,0,17294.8,69.8,compact base rebuilt in clone r15 after the spare insertion fix keyed it anew: final DEF matches its digest; the sign-off run of the first call was killed for memory and that of the second stopped on a full disk; make signoff-compact: SIGNOFF PASS with 28 checks; every project check passed
full_w,fd4f36e,lanes8 2f22326e240cf218,eco2,6.1,0.0,10.1,not read,0,17294.8,69.8,ECO 2 in clone r15 by make signoff-compact-eco2 (the first two runs were killed for memory): SIGNOFF PASS; every project check passed
full_x,2d6c7d4,not synthesized,signoff,not read,not read,not read,not read,not read,not read,not read,last make signoff in clone r15: every level passed with its inputs by its stamp (full_t full_u full_v full_w full_s) and every recorded digest matched (release 1.1 ECO 1 compact base and grade)
mut_d,98c8bb6,not synthesized,rtl,not read,not read,not read,not read,not read,not read,not read,mutants of the reset patch's lines (tests/fast/mutants.py): 65 mutants; 33 killed; 3 argued equivalent; 29 survive (each moves one register between rst_n and its copy; seen only with a reset of one clk edge); the script exits 1
rep_s,2d6c7d4,lanes8 98949 cells,eco,not read,not read,not read,not read,not read,not read,not read,the grade's flow built a second time in clone r15 at 8 threads: placed +0.4 ps as fast_f and full_s; final DEF matches the recorded digest byte for byte
views_s,2d6c7d4,lanes8 98949 cells,eco,9.3,not read,11.5,not read,not read,not read,not read,the grade's views read back on rep_s's layout: pass; every port group of the test top within 5 ps of the flat block in 4 runs; flat block equal to the sign-off figures (+9.3 ps setup at SS and +11.5 ps hold at FF)
ci20,2d6c7d4,lanes8 9b35e2862b06cc77,place,not read,not read,not read,not read,not read,not read,not read,.ci/run on a clean clone with an empty HOME at 8 threads beside the grade's rebuild rep_s: 19 passed and 0 failed in 30 minutes (the grade's bench placement floorplan check early sign-off and spare probes added)
fast_g,579b630,lanes8 9dbb066fd35313ae,eco,8.7,0.0,11.6,not read,0,not read,60,the grade laid out again from ECO 3's sources (99222 synthesized cells) with unchanged scripts and settings in the working build at 8 threads: flow estimate setup +8.74 ps at SS and hold +11.61 ps at FF after the ECO repair; its final DEF digest is the recorded one
mut_e,5f0fc10,not synthesized,rtl,not read,not read,not read,not read,not read,not read,not read,tests/fast/mutants.py on the grade's copy with ECO 3's bench: 65 mutants; 33 killed; 3 argued equivalent; 29 survive as in mut_d (the start refusal cases check the refused start ERROR and readies only); the script exits 1
start_a,5f441e5,not synthesized,rtl,not read,not read,not read,not read,not read,not read,not read,ECO 3's testbench patch on ECO 2's copy without the RTL fix: core_reset fails with one message for each of the 27 starts taken at a core reset's first lite edge (each ran); regs fails on the ID
start_b,5f441e5,not synthesized,rtl,not read,not read,not read,not read,not read,not read,not read,the same runs on ECO 3's copy and on the grade's copy: regs and core_reset pass; 27 of 27 starts refused; 12 copies with one line of the fix changed all fail
eco3_bench_a,5f441e5,not synthesized,eco3,not read,not read,not read,not read,not read,not read,not read,signoff run --only lock design bench on ECO 3's copy: lock 2 of 2; design 14 of 14; bench 16 of 16; a first attempt with the cases as a 13th run failed the design check's limit of 12 runs so the cases joined core_reset
eco3_a,uncommitted after dd99c51,lanes8 2f22326e240cf218,eco3,not read,not read,not read,not read,not read,not read,not read,ECO 3's plan on ECO 2's layout stopped: the irq register's D net runs on M5 and M6
eco3_b,uncommitted after dd99c51,lanes8 2f22326e240cf218,eco3,2.4,not read,10.7,not read,0,not read,not read,whole stage: 23 slew misses; a toggle tap on a net from an INVxp33 took 265 ps on a lite_clk to clk path
eco3_c,uncommitted after dd99c51,lanes8 2f22326e240cf218,eco3,-11.2,not read,10.7,not read,0,not read,not read,weak taps buffered: lite_rst_n to irq misses through the toggles' D nets; the start detection from D was also wrong for clock-gated toggles
eco3_d,uncommitted after dd99c51,lanes8 2f22326e240cf218,eco3,5.8,not read,10.7,not read,0,not read,not read,CTRL write from the clock gate enable's product term: no slew or load miss; equivalence check eco3_eq_a NOT-EQUIVALENT at s_axil_rdata[0] (ID left at 0x4C4F4D02)
eco3_e,0210cee,lanes8 2f22326e240cf218,eco3,5.8,not read,10.7,not read,0,not read,not read,read data bit 0 moved back to its pre-ECO 2 net: setup +5.77 ps (ECO 2's worst path) hold +10.73 ps; 33 gates and 1 flop on spares; 73 nets touched all on M1 to M4; final netlist equivalent to ECO 3's RTL (eco3_eq_b)
r16_fast,a9fef8b,lanes8 9dbb066fd35313ae,signoff,9.0,0.0,11.6,not read,0,18082.5,60.2,release 1.6 make signoff in clean clone r16 at 8 threads: the grade's layout rebuilt byte for byte (digest OK); SIGNOFF FAIL for yangqin_lom_fast with 26 passed and rtl failed (338 registers through 640 unpaired RTL registers as in ECO 1's row); every project check passed with the final netlist equivalent; power 98.5 mW; IR 0.89% and 0.80%
r16_eco3,a9fef8b,lanes8 2f22326e240cf218,signoff,6.1,0.0,10.1,not read,0,17294.8,69.8,release 1.6 clone r16 by make signoff-compact-eco3 after the chains' first two sign-off runs were killed for memory: final DEF equal to eco3_e's; SIGNOFF FAIL for yangqin_lom_compact_eco3 with rtl failed alone (343 registers; 644 RTL registers unpaired incl. the four on spare flops); frozen 13 of 13; 0 cells changed; 73 nets rerouted; every project check passed with the final netlist equivalent; IR 0.52% and 0.78%
r16_killed,a9fef8b,not synthesized,signoff,not read,not read,not read,not read,not read,not read,not read,the release's and the compact base's sign-off runs of release 1.6's make signoff killed for memory with two sign-off runs beside the chains' checks; the release and compact chains were stopped; make signoff now runs one sign-off at a time
rtl_retry_eco1c,a9fef8b,lanes8 2f22326e240cf218,rtl,not read,not read,not read,not read,not read,not read,not read,ECO 1's rtl check alone under sign-off 1.6d on the working build's rebuilt ECO 1 layout (digest OK): open; the same 338 registers through 640 and 624 unpaired registers
rtl_fast_seed2,edf510b,lanes8 9dbb066fd35313ae,rtl,not read,not read,not read,not read,not read,not read,not read,the grade's rtl check alone with seed 2 on the working build's identical layout: fail; the same 338 registers and 640 and 787 unpaired
rtl_eco3_seed2,edf510b,lanes8 2f22326e240cf218,rtl,not read,not read,not read,not read,not read,not read,not read,ECO 3's rtl check alone with seed 2 on the working build's identical layout: fail; 344 registers and 643 and 741 unpaired
r16b_fast,ebc9db8,lanes8 9dbb066fd35313ae,signoff,9.0,0.0,11.6,not read,0,18082.5,60.2,make signoff-chain-fast in clone r16 after the grade's 'tool:' row: SIGNOFF OPEN for yangqin_lom_fast with 26 passed and rtl open; every project check passed; digest OK
ci21,5d9832c,lanes8 9b35e2862b06cc77,place,not read,not read,not read,not read,not read,not read,not read,.ci/run on a clean clone with an empty HOME at 8 threads beside ECO 3's sign-off run r16b_eco3: 20 passed and 0 failed in 34 minutes (ECO 3's bench added after ECO 2's)
views_g,5d9832c,lanes8 9dbb066fd35313ae,eco,9.0,not read,11.6,not read,not read,not read,not read,make fast-views-readback on the working build's release 1.6 layout of the grade (identical to r16_fast's): pass; every port group of the test top within 5 ps of the flat block in 4 runs; flat block within 3 ps of sign-off; SS setup m_feat_tready +10.7 s_axil_ inputs +30.8 rst_n +38.3 ps
r16b_eco3,ebc9db8,lanes8 2f22326e240cf218,signoff,6.1,0.0,10.1,not read,0,17294.8,69.8,make signoff-compact-eco3 in clone r16 after ECO 3's 'tool:' row: SIGNOFF OPEN for yangqin_lom_compact_eco3 with 27 passed and rtl open; frozen 13 of 13
round_mut_a,b6feca8,lanes8 99ae69f2f1111a49,synth,-227.0,-192447.1,not timed,not routed,not routed,not read,not read,make synth with a copy of the rounding module whose high clamp is inverted at line 37 beside make synth of the design's files (key 9b35e2862b06cc77): byte-identical netlists (sha256 9c15f893...); no output of the block can show the fault
round_a,6b728db,none,unit,not timed,not timed,not timed,not routed,not routed,not read,not read,make -C tests/unit/round check verilator: 306130 values in six parameter sets pass in the simulator and in Verilator; self-test: all four faulty copies fail (inverted high clamp: 294780 mismatches)
ci22,4c8c6b2,lanes8 9b35e2862b06cc77,place,not read,not read,not read,not read,not read,not read,not read,.ci/run on a clean clone with an empty HOME at 8 threads alone on the machine: 21 passed and 0 failed in 23 minutes (the rounding harness step added)
