run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,commit_or_state,note
cta_elig_backend_1,cta_elig,cts_tree,-166.1,-15192.7,-68.8,,,,96d6756 with the flow uncommitted,clock-gate enables of the candidate registers after the tree; worst slack before repair
cta_slice_backend_1.1,cta_slice,cts,,,,,,,96d6756 with the flow uncommitted,hold repair stopped at the buffer cap (RSZ-0060) after 4489 buffers; port and SRAM input paths
cta_slice_backend_1.2,cta_slice,cts,-57.1,-429.5,4.0,,,,96d6756 with the flow uncommitted,hold met with HB4xp67; its delay at SS broke setup on bf_rd_data and cfg inputs
cta_slice_backend_1.3,cta_slice,cts,6.3,0.0,0.7,,,4912.6,96d6756 with the flow uncommitted,setup repaired again after hold with the hold buffers kept; 5411 HB4xp67 (11.1% of cell area)
cta_slice_backend_2,cta_slice,global_route,-552.0,-502103.8,-79.3,6596,,,96d6756 with the flow uncommitted,adjustment 0.05 and 3 extra iterations; 6104 overflows at 0.10 after 5; horizontal demand of the egress bus on M2 and M4
cta_top_1,cta_top,place,19.6,0,5.9,,,6400,ab73f6c + working tree,partition synthesis settings; scan flops; port buffers; SS ideal clocks; scan_in/out[24] constraint error fixed after
cta_top_2a,cta_top,global route,0,0,11.7,3014,,6400,ab73f6c + working tree,pins in pipeline bands; chains in 2.7 um bands; worst cut 2588 of 3530 tracks
cta_top_2b,cta_top,global route,,,,19719,,6400,ab73f6c + working tree,pipeline bands closed up at u_elig and stations in a region (rejected); worst cut 3049
cta_top_2c,cta_top,global route,0,0,10.5,482,,6390,ab73f6c + working tree,west pins ordered by bit (kept); worst cut 1620 of 3530 tracks
cta_elig_backend_2,cta_elig,cts,-120.9,-20853.8,-1.7,,,3561.9,96d6756 with the flow uncommitted,claim-stage paths and candidate clock gates stall the repair; 1382 hold cells (4.0% of cell area)
cta_elig_backend_3,cta_elig,global_route,-341.6,-143054.0,-25.4,5261,,,96d6756 with the flow uncommitted,adjustment 0.05; overflow on M2 in the middle third while M4 is a third used and M5 7%
cta_slice_backend_3,cta_slice,detailed_route,,,,6596,39280,,96d6756 with the flow uncommitted,stopped in the first pass of the detailed router at 60% (40 minutes on 4 threads)
cta_elig_backend_4,cta_elig,detailed_route,,,,5261,10721,,96d6756 with the flow uncommitted,stopped in the first pass at 40% (10 minutes on 4 threads) to try the graded reserve
cta_elig_backend_5,cta_elig,detailed_route,-319.3,-154715.8,-32.6,13191,14963,,d41d20e,timing at global route; graded reserve 0.5/0.2/0.1/0.1 on 8 threads; worse than the flat 0.05 at 40% of the first pass; flat reserve restored; runs 1.1 to 1.3 of the slice are in record cta_slice_backend_1 and runs 4 and 5 of cta_elig in cta_elig_backend_3
cta_top_3,cta_top,cts,-262.4,-133497.5,-109.3,,,,ab73f6c + working tree,H-tree taps 229.3-240.1 ps SS (spread 10.8) and 149.6-160.2 FF (10.7); own tree 290-384 ps from its tap; partition views are run-time copies of the placed abstracts
cta_top_4,cta_top,cts repair,-93.0,-11026.0,-29.3,,,,ab73f6c + working tree,scan links by clock net; ingress port buffers as HB4xp67; setup repair stopped after 20 passes on the station select (ct_hungry to ct_data); hold repair at its 10% cap
cta_top_5,cta_top,global route,,,,open,,,d41d20e + working tree,stopped in extra pass 25 of 30 after 32 min; overflow not cleared; no detailed route
cta_slice_backend_4a,cta_slice,global_place probe,,,,11007,,,a1532f6 + working tree,SRAM row inset from the east edge and the egress register in a column at its pins; 9522 of the overflow over the SRAMs
cta_slice_backend_4b,cta_slice,global_place probe,,,,8411,,,a1532f6 + working tree,landing bus on the north edge above its SRAMs; the egress bus still crosses the east half
cta_slice_backend_4c,cta_slice,global_place probe,,,,219,,,a1532f6 + working tree,landing bus with the returns and the egress bus on the north edge above their SRAMs (kept)
cta_slice_backend_4d,cta_slice,global_route,-161.2,-67088.2,-29.1,0,,,a1532f6 + working tree,floorplan C; the landing clock gate's enable from ct_valid misses by 161 ps
cta_slice_backend_4e,cta_slice,global_route,-13.5,-109.9,-17.3,0,,4573.0,a1532f6 + working tree,gate enable ct_ready; chains restitched by leaf (hold buffers 5.92%); repair at global route
cta_elig_backend_6a,cta_elig,global_route,,,,240,,,40df14b + working tree,SRAMs at the east end without the band blockage; overflow over the first SRAM
cta_elig_backend_6b,cta_elig,global_route,,,,,,,40df14b + working tree,incremental global route under repair stopped with GRT-0229
cta_elig_backend_6c,cta_elig,global_route,-57.7,-1412.6,-3.2,0,,,40df14b + working tree,soft blockage over the band; repair on the first routes and a second whole global route
cta_top_6,cta_top,global route,-45.9,-284.6,-11.5,534,,7217.6,a1532f6 + working tree,copied placed views with run-time tree copies (placed_view.py); hold repair at its cap (4367 HB4xp67); 10 capped passes in 653 s; overflow over u_slice0 and the north margin from the buffer returns' port buffers
cta_top_7,cta_top,global route,-125.5,-1347.0,10.0,500,,7465.1,a1532f6 + working tree,return port buffers in their slices' channels; buffers at partition outputs (placed WNS -165.5 to -67.9); chains stitched again by leaf after the tree; a hold buffer on ig3_cell_valid broke the slot-gate enables
cta_top_8,cta_top,global route,-14.2,-36.8,10.0,0,,7467.3,a1532f6 + working tree,timing after the tree; every return cell in line with its slice pin; M7 reserve 0.15; 0 overflow after 10+10 passes (783 s); -74.9 ps after repair at global route; the whole route after repair stopped at 35 min
cta_top_9,cta_top,detailed route,,,,0,,,a1532f6 + working tree,trial on run 8's route before repair; pin access 19 min on 2 threads; first pass at 10% after 19.5 min; stopped
cta_slice_backend_5a,cta_slice,global_route,-34.1,-2753.0,-5.0,0,,,9e12c6d + working tree (the functional constraints of ec07075),floorplan C rebuilt from synthesis; repair on whole routes
cta_slice_backend_5b,cta_slice,detailed_route,,,,0,5,,9e12c6d + working tree,12 passes on 5 threads; stopped in fill with DPL-0050 (first flavour's fillers only) before writing its database
cta_slice_backend_5c,cta_slice,final,-83.8,-27039.5,-5.6,0,3,,detailed route and final with the scripts of ae75fb6 on run 5a,detailed route again on 8 threads (99 min); final from the routed database without the ECO stage; views SS TT FF and GDS written
cta_slice_backend_6a,cta_slice,eco,-1.8,-1.8,0.1,0,3,,cc5813b on run 5c's route,"818 threshold-flavour swaps on the flow's extraction; sign-off run 1: -4.7 ps setup SS on a cfg input, -0.6 ps hold shift FF, 8,577 M2 minimum-area markers (patches dropped by the ECO session's extraction)"
cta_slice_backend_6,cta_slice,eco,4.2,0.0,0.1,0,3,,3e6ad29 on run 5c's route,"swaps on the sign-off run's parasitics, extraction in its own session; sign-off run 2: slack passes, one short at g_merge[3], 19 scan-input slews, 3 unbuffered inputs"
cta_slice_backend_7,cta_slice,global_route,,,,5,,,c566c52 with the changed RTL,"rebuild from synthesis (26,398 cells); overflow at the topmost west-edge pins of g_merge[3] and g_merge[4]; stopped by the flow"
cta_slice_backend_7b,cta_slice,global_route,-84.8,-56975.2,,10,,,c138815,SRAM row raised 0.15 um to a routing-cell boundary; same overflow cells; offset withdrawn
cta_elig_backend_7a,cta_elig,global_route,-44.7,-1289.2,6.2,0,,,cc5813b + settings of a00a747 with 0.15 on every layer,"outline 46.44 um (50%), padding 1 site; M2 53%, M5 8%; a detailed route trial reached 5,236 markers at 30% of its first pass and was stopped"
cta_elig_backend_7b,cta_elig,global_route,,,,not removed,,,cc5813b + M2 0.5 M3 0.3,stopped after 35 min of extra passes
cta_elig_backend_7c,cta_elig,detailed_route,-42.4,-811.3,4.0,0,17855,,a00a747,"M2 0.3 M3 0.2; first pass 17,855 markers, second pass 15,118 at half its tiles; stopped"
cta_elig_backend_8,cta_elig,global_route,,,,not removed,,,a00a747,"outline 54.27 um (42%); placed +27.7 ps, tree +5.7 ps SS and +4.0 ps FF; 156 extra passes in 45 min; capacity-zero cells at the SRAMs' edges"
cta_elig_backend_8b,cta_elig,global_route,0.0,0.0,3.0,3,,,7351cd6,0.15 on every layer; -95.1 ps before repair; detailed route started with 3 one-track overflows
cta_elig_backend_8c,cta_elig,detailed_route,,,,3,23029,,7351cd6,"first pass on run 8b's global routes, 26.4 min on 8 threads, 272,371 um of wire; stopped; settings back to run 7's"
cta_top_10a,cta_top,place,-116.3,-5536.9,11.0,,,,1793c9f + working tree,routed cta_slice views and cta_elig floorplan abstract (46.44 um); strips flush east (die 248.292 x 331.290); egress nets unbuffered (2722 cells removed); ideal clocks
cta_top_10b,cta_top,cts repair,-206.3,-115755.4,10.0,,,7837.0,1793c9f + working tree,16 slot gates cloned into 144; own tree 287.5-369.5 ps; taps 9.7 SS / 27.1 FF (top end buffer BUFx2); 2889 hold buffers (3.76%); worst u_slice3/ct_sb[14]
cta_top_10c,cta_top,global route,,,,194644,,,1793c9f + working tree,10 passes in 2698 s; M6 161024; 35032 markers 85% over u_slice0; stopped before repair; no detailed route
cta_top_11a,cta_top,place,-190.8,-15787.1,10.4,,,,1793c9f + working tree,trial north margin 16 um (die 248.292 x 343.980); egress ports channel-first; 0-pass probe 31596 markers against 40507
cta_top_11b,cta_top,cts repair,-234.0,-131586.6,10.0,,,7748.1,1793c9f + working tree,taps 9.2 / 26.7 ps; own tree 299.8-365.0 ps; 2093 hold buffers (2.76%)
cta_top_11c,cta_top,global route,-625.3,-205359.6,-14.0,102505,,,1793c9f + working tree,10 passes in 2507 s without repair (TOP_GRT_REPAIR=0); M6 76969 M4 21903 M7 1348; 14344 markers; set aside
cta_slice_backend_8a,cta_slice,global_route,-216.3,,-97.3,1,,,e70004d + flow of db789b5 with M4 at 0.15,"SRAM corners held free, M4 kept out of the SRAM edge strips, input buffers, slew margin 25%; first route 0 overflow (-402.1 ps SS before repair); after repair one M4 track over at 82.1 48.5 um; stopped"
cta_slice_backend_8b,cta_slice,global_route,-156.9,-76300.0,-16.2,0,,,db789b5,"M4 at 0.10; 0 overflow before and after repair; worst paths landing_sideband -> u_release.request, 20 SLVT stages"
cta_slice_backend_8c,cta_slice,detailed_route,-202.2,-122600.0,-4.1,0,196,,db789b5,"6 threads, 13,324 s; markers per pass 21021 7654 6793 2248 1311 931 758 620 536 459 356 255, closing pass 196"
cta_slice_backend_8d,cta_slice,eco,-144.2,-56300.0,-4.1,0,196,4917.0,db789b5,"596 flavour swaps; sign-off run 3: rtl and gatesim pass, setup -144.2 ps SS, 196 markers, 67 shorts, 73 egress registers late on the tree"
cta_elig_backend_9a,cta_elig,global_route,-29.1,-530.0,-1.8,0,,,450aae5,"AND-OR gates of five and more inputs barred in synthesis (24,583 cells, +0.5% area); tree -25.3 ps SS; M2/M3/M4/M5 55.8/41.6/46.5/8.6%"
cta_elig_backend_9p,cta_elig,detailed_route,-42.4,-811.3,4.0,0,17855,3480.1,a00a747 (run 7c's global routes),"first pass alone with the marker report, 3 threads, 48 min; 8,965 markers at x 22-54 um (port state); OA33x2 2.51, AO221x1 2.65, OA222x2 2.12 markers a cell against 0.05 to 0.20 on INVx1, NAND2x1, XNOR2x2"
cta_elig_backend_9b,cta_elig,detailed_route,,,,0,1200,,450aae5,"4 threads; passes 12,621 (32.9 min), 4,102 (61.5 min), 3,896 (51 min), 1,200 (50 min), 1,009 at 70% of the fifth; running at the record"
cta_top_12a,cta_top,cts repair,-219.0,-226161.0,9.9,,,,4ac897f + working tree,"egress ports on rows over the whole slice and channel; station selects without repeaters, one BUFx12f driver each; soft blockages over channels and margin for global placement; taps 9.2/26.7 ps; own tree 310.9-363.6 ps"
cta_top_12b,cta_top,global route,-243.7,-122443.0,-1.2,12586,,8259.6,4ac897f + working tree,"M2 at 10% in the channels east of the column's first 20 um, M6 and M7 without reserve; first route 14,392 (M6 14,008) in 1,371 s; after repair 12,586 (M6 12,163); set aside"
cta_top_13,cta_top,global route,-370.1,-330483.0,-21.3,20456,,,4ac897f + working tree,"station drivers held on their rows (FIRM through improve_placement); 10 passes without repair 20,456 (M6 20,179); rows dropped"
cta_top_14a,cta_top,place,-215.5,-89666.8,11.5,,,,0109d40 + working tree,each station select drives its pin through a BUFx12f beside it; no repeaters to the pin
cta_top_14b,cta_top,cts repair,-293.7,-275372.4,9.6,,,,0109d40 + working tree,taps 9.2 / 26.7 ps; own tree 314.8-362.7 ps
cta_top_14c,cta_top,global route,-302.7,-173312.6,-2.0,15021,,7776.0,0109d40 + working tree,"first route 13,469 (M6 13,081) in 2,032 s, setup -320.4 before repair; after repair 15,021 (M6 14,459, M4 383, M7 153), 304 markers; set aside; 1,954 hold buffers (2.56%)"
cta_slice_backend_9a,cta_slice,global route,-35.2,-1104.7,-17.5,0,,,3b6219b,"sideband SRAM and pins at the west end, north-east corner blockages, egress clock gate per bank; outline from the new netlist (die 62.64 um); first route -114.7 ps; 2 threads; not routed"
cta_slice_backend_9b,cta_slice,place,24.9,0.0,-0.3,,,,7deddd6,"outline of the freeze (core 58.05 um, die 62.37 um, 56.2%)"
cta_slice_backend_9b,cta_slice,cts,2.1,0.0,7.4,,,,7deddd6,"insertion SS 338.9 / 354.4 / 386.4 ps, skew 47.5 ps; clock gates on the macro tree (14 sinks)"
cta_slice_backend_9b,cta_slice,global route,-32.6,-1606.0,-1.2,0,,,7deddd6,first route -114.6 ps (run 8: -408.7); 169 hold buffers; worst bf_rd_data[208] to return_data; 2 threads; not routed
cta_top_15,cta_top,detailed route,,,,15021,3686,,c7e2c71,"run 14's set-aside global route (M6 14,459 over) through passes 0 to 2 on 6 threads: 38,852 / 5,339 / 3,686 markers, M6 6,699 / 227 / 83; 91% of the rest in the west column, mostly M2, 61% on AO221x1 and AO222x2; the LVT-only fill stopped with DPL-0050 and ran again with all flavours"
cta_elig_backend_10,cta_elig,detailed route,,,,0,1200,,c7e2c71,"run 9's global route again on 8 threads: 12,621 / 4,102 / 3,896 / 1,200 markers after passes 0 to 3, as in run 9; stopped in pass 4 (901 at 80%, half an hour a pass on a few tiles)"
cta_elig_backend_10b,cta_elig,final,4.3,0.0,-4.7,0,1200,3500.1,2f10bb0,"run 9's global route, passes 0 to 3 (DROUTE_END_ITER=3) on 8 threads in 96 min; ECO +11.2 ps SS after swaps; insertion 281.8-336.8 ps SS; sign-off run 1: 20 checks pass, routing, lvs (61 shorts), drc, slack (hold -3.6 / -9.3 ps FF), electrical, gatesim, mutants (70%) and record fail"
cta_slice_backend_9c,cta_slice,detailed route,,,,0,3674,,2f10bb0,"run 9b's global route, passes 0 to 2 of a route bounded to four (6 threads, shared): 16,044 / 4,070 / 3,674 markers against run 8's 21,021 / 7,654 / 6,793; stopped in pass 3"
cta_top_15b,cta_top,sign-off (partial),-429.4,,-4.7,,3257,,fc01223,"sign-off command without drc, lvs, gatesim, rtl, function checks; stopped after 65 min in the timing audits: setup -429.4 / -182.2 / -46.6 ps SS/TT/FF, hold -4.7 ps FF, IR 6.82%, 129 slews, 2,180 unbuffered egress outputs"
cta_top_16,cta_top,place,-173.9,-17843.8,,,,,0bea876,"the broadcast station ends in a register: 30,968 cells after synthesis; ideal-clock setup at placement -173.9 ps on buffer returns into u_slice3 (510 endpoints, the slice's own insertion counted against an ideal top clock); the station path +534.1 ps; the tree step stopped after 105 min inside the timing engine's endpoint search"
cta_slice_backend_9d,cta_slice,final,5.4,0.0,1.2,0,12,4841.5,94f2602,"run 9b's global route, 17 passes on 6 threads in 2 h 35 min: 16,044 / 4,070 / 3,674 / 499 / 236 / 106 / 31 / 25 / 25 / 12 markers; ECO by flavour -93.4 to +5.4 ps SS; shift hold -19.9 ps FF; insertion 341.8-401.4 ps SS"
cta_slice_signoff_4,cta_slice,sign-off,,,-10.4,,12,4841.5,7b93a29,"whole run on run 9d: 21 pass (setup every corner, port skew, clocks, drc, gatesim, rtl, bench, coverage, mutants); fail routing (12 markers, 1 short), lvs (80 n-wells without a tap above the SRAM corners, 1 short), hold -4.3 / -10.4 ps FF, 36 slews, record"
cta_elig_backend_11,cta_elig,global route,-39.5,-3604.3,6.7,0,,,de27f61,"input buffers and a 25% slew margin, 3 threads, partition RTL of a87b72f: no electrical violation at global route; stopped in detailed route when the count changed"
cta_slice_signoff_5,cta_slice,sign-off,,,-10.4,,12,4841.5,7b93a29,"whole run on run 9d with the corner rows filled: OPEN, 23 pass (drc and clocks now too, n-wells reach taps); open in pending: routing (12 markers, 1 short), lvs (1 short), hold -4.3 / -10.4 ps FF, 36 slews, record"
cta_elig_backend_12,cta_elig,final,8.9,0.0,1.4,0,768,,ead6be0,"13-bit count, input buffers, 25% slew margin, 6 threads: no electrical violation at global route (setup -34.9 ps SS, hold +2.5 ps FF); 12,904 / 4,366 / 4,020 / 1,497 / 768 markers after passes 0 to 4 in 3 h 8 min, 695 of them at x 30 to 50 um; ECO +8.7 ps SS; shift hold +1.4 ps FF"
cta_elig_signoff_2,cta_elig,sign-off,8.9,,1.4,,768,3549.4,ead6be0,"whole run on run 12: 22 pass (setup and hold every corner and mode, electrical, gatesim, mutants, clocks, rtl, bench, coverage); fail routing (768 markers, 176 shorts), drc (5 rules beside them), lvs (57 shorted nets), record"
cta_top_17a,cta_top,global route,-188.6,,-17.4,2758,,,0ce54c5 with the flow uncommitted,"registered station, grid 10.8 um, egress port buffers not held: tree -65.1 / +9.5 ps after repair, tap spread 9.7 / 26.4 ps SS / FF; overflow 2,695 first, 2,758 after repair; stage 2,494 s"
cta_top_17b,cta_top,global route,-141.9,,-13.1,1511,,,0ce54c5 with the flow uncommitted,"straps 5.4 um on M6 and M7, egress buffers held above their slice pins (FIRM): placement -2.7 ps, tree -9.0 / +9.6 ps, tap spread 9.6 / 26.3 ps; overflow 1,445 first, 1,511 after repair (M2 210, M4 488, M6 441, M7 340); bounded detailed route killed for memory (exit 137)"
cta_slice_backend_10,cta_slice,eco,5.4,,1.2,0,12,,0ce54c5 with the flow uncommitted,"run 9d repeated with the shift constraints' 20 ps on cfg_eg_speed and rst_n; ECO with new cells: 18 slew buffers, 22 delay cells; its detailed route stopped three times on DRT-1231 at eg_sb[26]/SI; no ECO database"
cta_slice_backend_11,cta_slice,final,7.1,0.0,6.1,0,12,4844.9,0be8d02,"run 10 on the current machine (6 threads): route as run 9d (12 markers, 3,518 s); ECO 1,397 swaps, 18 slew buffers, 22 delay cells; its route stopped once on DRT-1231 at an untouched flop's SI pin and ended in the second attempt (356 / 134 / 128 / 12 markers); flow's own shift hold -7.0 ps FF"
cta_slice_signoff_6,cta_slice,sign-off,8.6,,2.4,,12,4844.9,0be8d02,"whole run on run 11: OPEN, 25 pass (slack and electrical in both modes now too); open: routing (12 markers, 1 short), lvs (1 short), record; run 6a before it failed sdc on the shift budget of cfg_eg_speed and rst_n"
cta_elig_backend_14,cta_elig,final,8.9,0.0,1.4,0,6,3549.4,the commit that adds this row (ECO of 0be8d02 with the swaps-only rule),"run 12's flow with seventeen passes, 6 threads: 12,904 / 4,366 / 4,020 / 1,497 / 768 ... 107 / 68 / 68 / 6 markers in 14,003 s (run 13 on the previous machine: the same); ECO delay cells' route stopped at 385 / 354 / 354 markers, ECO by flavour alone (341 swaps)"
cta_elig_signoff_3,cta_elig,sign-off,8.9,,1.4,,6,3549.4,the commit that adds this row,"whole run on run 14: OPEN, 24 pass; open: routing (6 markers, 2 M2 shorts), drc (one V4 spacing), lvs (2 shorted pairs), record; run 3a before it failed only on 20 pending rows of run 12's markers"
cta_top_19,cta_top,route,-128.4,,-5.1,2186,599,,b561661,"abstracts obstructed over their outlines, routed slice view, 6 threads: tree -158.9 ps SS, tap spread 14.3 / 31.6 ps; global route 2,028 / 2,186 overflow; bounded detailed route 30,966 / 4,563 / 2,733 / 685 / 599 markers (479 in the north margin, 3 in the west column), 1 h 23 min, 28.6 GB; GDS merged with slice 11 and cta_elig 14"
cta_elig_backend_15,cta_elig,repair,8.9,,1.4,0,6,3549.4,the commit that adds this row,"run 14's database through the repair stage, 6 threads: round 1 (8 nets of the 6 markers) routed the whole partition from the guides, 755 / 451 / 384 / 58 / 51 / 47 / 47 markers, pass 7 at 20 after 31 minutes; stopped after two hours; cta_elig keeps the ECO's database (REPAIR_ROUNDS 0)"
cta_top_20,cta_top,global_route,-249.3,-17694.9,-2.4,1220,,,the commit that adds this row,"north margin 28 um with all of u_slice0's egress ports in it, PDN halo 0.3 um, rail check; slice 11 and cta_elig 14 routed views, 4 threads: die 88,491 um2, tap spread 31.3 / 38.1 ps, overflow 1,259 / 1,220 (flow's count 893, channels and margin 294 against 1,148); not routed further"
cta_slice_backend_12,cta_slice,final,4.1,0.0,6.1,0,2,4844.4,the commit that adds this row,"keep-out two tracks above each SRAM's read clock pin, 6 threads: route 15,972 ... 23 / 2 markers (2,953 s), the nine SRAM clock markers gone; ECO 1,747 swaps, 18 slew buffers, 32 delay cells; its route stopped four times on DRT-1231 under the old rule, then ran whole from the guides (9 passes, 2 markers); repair's route stopped on DRT-1231; flow's shift hold -7.6 ps FF"
cta_slice_signoff_7,cta_slice,sign-off,4.1,,-0.4,,2,4844.4,the commit that adds this row,"whole run on run 12, 8 cores: FAIL, 24 pass; failed: routing (a pending row of run 11's markers), slack (hold -0.4 ps FF, ct_data[417]); open: lvs (net3333 to VDD), record"
cta_top_signoff_2,cta_top,sign-off,-161.1,,-3.0,,53,9410.7,0d2419f,"whole run on run 19 with slice 11 and cta_elig 14, 3 cores, 2 h 30 min: FAIL, 19 pass; failed: macros (abstract copies), routing (tiles out of memory; 185 shorts), drc (41 at u_slice0's north edge, 12 M6.W.3 in the west column), lvs (89 shorts, 2,721 wells), slack, clocks, electrical (758 slews), record; open: ir (VDD 4.15%, VSS 30.6%), levels, goals"
cta_slice_backend_12b,cta_slice,eco_signoff,4.9,0.0,5.9,0,17,,the commit that adds this row,"ECO round on sign-off run 7's SPEF: 10 swaps, 2 delay cells; incremental route stopped on DRT-1231, whole route 16,220 ... 17 / 17 markers (10 shorts) against 2; rejected, the build back at run 12; the ECO now keeps the swapped database whenever markers rise"
cta_slice_signoff_8,cta_slice,sign-off,4.1,,-0.4,,2,4844.4,the commit that adds this row,"whole run on run 12 (after 12b was set aside), 12 cores, pending list rewritten from run 7: OPEN, 24 pass; open: routing (net3333 short), lvs, slack (hold -0.4 ps FF), record"
cta_top_21,cta_top,global_route,-55.4,-1105.2,-7.5,932,,,49758a9,"committed floorplan, 8 threads: buffer returns in stages of at most 130 um, port buffers held through improve_placement (placement -7.6 ps against -188.5), tap-balance trials without wire estimates (149 s), tree hold repair with the nets into held cells held (2,351 buffers), slew repair with a 30% margin (544 buffers); flow's count 625 (channels and margin 172); tap spread 13.7 / 30.9 ps"
cta_top_21,cta_top,final,-125.7,-19747.6,0.5,932,118,9580.8,the commit that adds this row,"bounded route on 12 threads, 5 passes: 25,338 ... 175 / 118 markers (38 min, 31.1 GB peak); ECO 1,367 flavour swaps (-148.0 to -125.7 ps SS), no hold swap; worst path u_slice3/ct_hungry[2] to u_broadcast3.ct_data[382]; 43 slews at SS; the flow's final timing with the SDC after the parasitics"
cta_top_signoff_3,cta_top,sign-off,-125.7,,0.5,,118,9580.8,49758a9,"--only slack electrical clocks routing lvs ir macros on run 21, 6 cores: FAIL (routing, slack and clocks outside run 2's pending list); macros pass; setup -125.7 ps SS on 417 endpoints (station path from ct_hungry), every hold and output item met, port skew met, clock slew 83.5 ps TT at 6 pins, 43 slews SS, 118 markers, 10 shorts, 2,721 wells, IR 4.15% VDD / 3.69% VSS"
cta_slice_backend_13,cta_slice,final,4.1,0.0,6.1,0,2,4844.4,the commit that adds this row,"run 12 built again on a new machine from commit 9dde930, 6 threads: every stage gives run 12's figures (2 markers, the net3333 short); 1 h 51 min from synthesis to picture"
cta_slice_signoff_9,cta_slice,sign-off,4.1,,-0.4,,2,4844.4,the commit that adds this row,"whole run on run 13 (run 12 built again), 3 cores, about 20 minutes: OPEN, 24 pass, run 8's figures; open: routing (net3333 short), lvs, slack (hold -0.4 ps FF), record"
cta_top_22,cta_top,global_route,-75.1,-332.0,-4.4,937,,,the commit that adds this row,"each broadcast station's grant logic (86 to 90 cells) set beside its slice's station pins and held through global placement; slice run 13 routed views, cta_elig placed views, 6 threads: placement -0.7 ps, tree -33.6 ps, 12 endpoints failing at global route (run 21: 115), none a station register; worst the buffer returns into u_slice3; flow's count 569"
cta_elig_backend_16,cta_elig,final,8.9,0.0,1.4,0,6,3549.4,the commit that adds this row,"run 14 built again on a new machine from commit 9dde930, 6 threads: every stage gives run 14's figures (6 markers); detailed route 12,539 s; 3 h 58 min from synthesis to picture"
cta_elig_signoff_4,cta_elig,sign-off,8.9,,1.4,,6,3549.4,the commit that adds this row,"whole run on run 16 (run 14 built again), 6 cores: OPEN, 24 pass, run 3's findings; open: routing, drc, lvs, record"
cta_top_22,cta_top,route,,,,937,137,,the commit that adds this row,"bounded detailed route of run 22's global route, 9 threads, 46 min: 25,950 ... 2,095 / 180 / 137 markers (run 21: 118); the ECO, GDS and final timing on the final views were not run before the session ended"
cta_top_22,cta_top,final,-81.6,-878.9,-0.4,937,137,9626.3,the commit that adds this row,"ECO by flavour on the final views of both partitions (1,666 swaps, -142.2 to -80.4 ps), GDS and final timing, 4 threads, 15 min; 47 endpoints failing at SS: sideband returns into u_slice3, slot clock-gate enables from ig3_cell_valid, station landing registers"
cta_top_signoff_4,cta_top,sign-off,-81.6,,-0.4,,139,9626.3,the commit that adds this row,"whole run on run 22, 6 cores, 1 h 17 min: FAIL, 20 pass; failed routing (139 markers, 101 at u_slice1's east end), drc (M6.W.3 20; two pending rows to remove), slack, clocks (port skew 54.6 ps SS, clock slew 60.7 ps TT), record; open ir, lvs, electrical, levels, goals"
cta_top_23,cta_top,global_route,-106.4,-405.3,3.4,965,,,the commit that adds this row,"valid and credit pins in the middle of the west edge (slot clock gates off the failing list), -critical_nets_percentage 2 (returns into u_slice3 worse, -106.4 ps; taken out again), hold margin 10 ps; not routed"
cta_top_24,cta_top,global_route,-72.0,-251.2,6.1,830,,,41284ce,"valid and credit pins in the middle of the west edge, port tracks 0.08 um from the straps, hold margin 10 ps; 14 endpoints failing at SS, no slot clock gate; flow's count 591"
cta_top_24,cta_top,final,-87.1,-2898.0,-2.9,830,94,,the commit that adds this row,"bounded detailed route (94 markers against 137, none beside the straps), ECO by flavour (2,283 swaps, -135.0 to -87.1 ps); 116 endpoints at SS, worst u_broadcast3's landing registers; hold -2.9 ps FF at u_input0 slot 3 data inputs; no sign-off run, run 22 stays the record"
cta_slice_backend_14,cta_slice,final,0.8,0.0,4.7,0,2,,the commit that adds this row,"the ECO mends hold to 10 ps (102 delay cells, 32 in run 13); 6 threads on a new machine: route passes 12,327 ... 2 (run 13: 15,972 ... 2), net3333's short again; shift hold -15.6 ps FF in the flow's own figures"
cta_slice_signoff_10,cta_slice,sign-off,4.0,,-5.5,,2,4848.5,the commit that adds this row,"whole run on run 14, 3 cores, 23 min: OPEN, 24 pass; ct_data[417] met, scan_in[0] to speed[3]/SI -5.5 ps FF (left by the ECO: two delay cells did not fit 74.9 ps of setup); open: routing, lvs (net3333), slack, record"
cta_top_25,cta_top,global_route,-45.3,-279.6,3.5,964,,,the commit that adds this row,"committed flow on the partitions' placed views, 4 threads: 21 endpoints failing at SS, all station landing registers; flow's count 611"
cta_top_25,cta_top,final,-72.7,-538.2,0.7,964,104,,the commit that adds this row,"bounded route, 9 threads, 1 h 0 min (25,830 ... 156 / 104 markers, 82 at u_slice1's east end); ECO by flavour on slice run 14's final and cta_elig's placed views (1,895 swaps, -162.6 to -73.0 ps); 29 endpoints (24 landing registers, 5 returns); sizing stage tried and stopped (DRT-1231, then 7,605 markers half way through its first pass); no GDS or sign-off"
cta_elig_backend_18,cta_elig,global_route,-69.3,-1562.6,4.7,0,,,the commit that adds this row,"RTL of 1edcce6 (terms at the candidate, 28,020 cells, die 192.996 x 49.95 um); first route stopped on 3 overflows after 10 rip-up passes, 40 passes cleared them; detailed route 19,846 / 8,534 / 8,686 / 4,082 ... markers, not ended at this commit"
cta_slice_backend_15,cta_slice,global_route,-66.7,-2614.1,-29.5,0,,,the commit that adds this row,"RTL of 24656ed (urgency release, prefetch limit, in-step lead, 27,102 cells); worst paths into u_prefetch.pending and u_release.request, hold on notice_length at FF; detailed route 19,210 / 6,511 ... markers, not ended at this commit"
cta_top_26,cta_top,global_route,-45.3,-279.6,3.5,964,,,the commit that adds this row,"run 25's flow again, 4 threads: the same figures"
cta_top_26_skew,cta_top,global_route,-10.1,-36.9,6.3,903,,,the commit that adds this row,"TOP_SKEW=1 from the same tree database: all 36 landing bands one BUFx6f later (14.6 ps SS, 8.9 ps FF); 7 endpoints (4 landing registers, 3 buffer returns); not routed in detail"
cta_top_27,cta_top,global_route,-40.7,-158.1,3.7,600,,,the commit that adds this row,"TOP_SKEW=1 (35 of 36 bands a buffer later) on cta_elig run 19's and slice run 16's placed views, 4 threads; 14 endpoints (buffer returns into u_slice3, landing registers of u_broadcast0 and u_broadcast3); not routed in detail"
cta_slice_backend_16,cta_slice,global_route,-62.5,-1091.0,-15.6,0,,,an uncommitted intermediate RTL,"rotation alone among every ready port at one credit, return limit two, in step once the window was asked; 27,404 cells; stopped after the first detailed pass (16,101 markers), the RTL having failed the bench's one-credit and short-packet rates"
cta_slice_backend_17,cta_slice,global_route,-51.6,-1745.0,-22.8,0,,,the commit that adds this row,"RTL of 1eca91e (28,227 cells) in the freeze's outline; placer fill 86.3% of the free area; detailed route 24,408 / 10,023 / 9,261 markers, stopped"
cta_elig_backend_19,cta_elig,global_route,-35.4,-551.7,6.7,0,,,the commit that adds this row,"RTL of 1edcce6; band above the SRAMs 6.48 um (placer fill 72.7%); 9 threads from the route on"
cta_elig_backend_19,cta_elig,final,8.2,0.0,5.0,0,1794,,the commit that adds this row,"detailed route bounded at six passes (18,501 ... 1,794 markers, 2 h 52 min on 9 threads); ECO 733 flavour swaps, no new cells; shift hold -5.8 ps FF; hold buffers 1.21%"
cta_slice_backend_18,cta_slice,global_route,-36.6,-939.1,-7.7,0,,,the commit that adds this row,"RTL of 1eca91e, core 61.83 um (placer fill 77.8%); detailed route 15,595 / 2,815 / 2,350 / 74 ... markers"
cta_elig_backend_20,cta_elig,place,4.4,0.0,-0.3,,,,the commit that adds this row,"core 51.84 um (44.0%); global route did not end in an hour; five-pass diagnosis: overflow 1236 (M2 68.9%, M4 57.6%), at the first SRAM's west channel; outline not kept"
cta_slice_backend_18,cta_slice,final,-72.8,-222.9,5.8,0,9,5129.67,the commit that adds this row,"ECO again with the flow of 0018b11: second attempt routed to 9 markers, 284 delay cells kept; repair round stopped, REPAIR_ROUNDS=0; setup lost to the slew split on the SRAM read address; hold buffers 6.33% on final"
cta_slice_backend_19,cta_slice,global_route,-9.6,-20.4,-7.3,0,,,the commit that adds this row,"RTL of 4a3a707 (28,693 cells); -77.6 before the new setup repair rounds"
cta_slice_backend_19,cta_slice,final,8.5,0.0,8.1,0,10,5168.48,the commit that adds this row,"seventeen passes to 11 markers; ECO 710 swaps, no slew split, 106 delay cells routed on the second attempt to 10 markers; shift hold +9.2 FF; hold buffers 5.88%"
