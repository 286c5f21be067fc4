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
views_a,48bd3bf,lanes8 9b35e2862b06cc77,eco,2.4,not read,9.8,not read,not read,not read,not read,hand-off views and read-back on the database of route_c; flat slack of the views in sta (setup at SS, hold at FF); test top within 3.9 ps of flat; SPEF nominal at both corners
