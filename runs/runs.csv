run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
bnk-place-7,imc_bnk,ef28d74,placed,72.2,0.0,,449,,18457,29208,bnk_place_floorplan.rst
sch-place-1,imc_sch,c1f37b5,detailed placement,-483.8,-452899,,,,,57156,sch_place_timing.rst
sch-place-2,imc_sch,a34f2f7,placed,-2.4,-13.0,-0.02,106,,,48621,sch_place_timing.rst
top-place-1,imc_top,a34f2f7,placed,36.6,0.0,0.1,4745,,5687,41938,top_place_floorplan.rst
bnk-synth-depth2,imc_bnk,55a44a6,synthesis,,,,,,16613,23447,bnk_stage_depth.rst
bnk-synth-depth3,imc_bnk,a34f2f7,synthesis,,,,,,17189,25919,bnk_stage_depth.rst
bnk-grt-1,imc_bnk,1d13c5b,global route,-2.1,-2.1,-6.2,0,,19218,41149,bnk_cts_grt.rst
bnk-route-1,imc_bnk,1d13c5b,routed and signed off (FAIL),-41.7,-406.3,-22.9,0,0,19067,35933,bnk_route_signoff.rst
bnk-flow-3,imc_bnk,c5a9245,global route (FAIL),,,,8572,,,,partitions_outline_grid.rst
bnk-grt-probe,imc_bnk,7750c9f,global route (3 iterations),,,,3310,,,,partitions_outline_grid.rst
bnk-next,imc_bnk,d0100be,global route,,,,795,,,,partitions_outline_grid.rst
sch-place-3,imc_sch,972b001,placed,-4.8,-59.3,,137,,,,partitions_outline_grid.rst
top-place-6,imc_top,d0100be,placed,-2.9,-3.3,,4711,,,,partitions_outline_grid.rst
sch-cts-8,imc_sch,1dc89c0,clock tree (FAIL: detailed placement),-93.4,-18246.5,-849,,,,60837,partitions_outline_grid.rst
bnk-flow-5,imc_bnk,dca4b8d,global route (detailed route not reached),-2.0,,1.5,795,,,,partitions_outline_grid.rst
sch-cts-probe,imc_sch,49ed008,clock tree without repair (trial),-278.0,-144910.6,-44.7,,,,,tree_from_repaired_placement.rst
sch-cts-10,imc_sch,6424d71,clock tree,-32.5,-1372.0,8.8,,,,,tree_from_repaired_placement.rst
bnk-flow-7,imc_bnk,f19b684,global route (stopped in repair),-30.2,-53.0,-0.2,811,,,,tree_from_repaired_placement.rst
bnk-br,imc_bnk,f19b684,global route (dropped),-75.2,-1943.1,10.1,3071,,,,tree_from_repaired_placement.rst
top-place-7,imc_top,1c798dc,placed (placed partition views),,,,0,,,,tree_from_repaired_placement.rst
bnk-route-9,imc_bnk,a81962f,routed and signed off (FAIL),-175.1,-28491,-35.3,811,0,5780,,tree_from_repaired_placement.rst
bnk-eco-8,imc_bnk,37fbc8f,ECO repair on extracted parasitics and routed again (final report),-149.8,-30577,-56.7,860,0,,,routed_eco_top_tree.rst
sch-route-14,imc_sch,a81962f,detailed route (stopped after nine passes),,,,6,2573,,,routed_eco_top_tree.rst
top-place-8,imc_top,82c85d6,placed; tree stopped in hold repair (RSZ-0060),0.0,0.0,-237.5,,,,,routed_eco_top_tree.rst
top-place-9,imc_top,95cc277,placed; tree without hold repair; global route,-438.9,-50435,-387.1,0,,,,routed_eco_top_tree.rst
top-route-9,imc_top,95cc277,detailed route (stopped after three passes),,,,0,9469,,,routed_eco_top_tree.rst
bnk-flow-10,imc_bnk,6db1b30,routed and signed off without the ECO (OPEN),-243.8,-84340,-33.9,742,0,5758,37824,grid_corners_gates.rst
sch-flow-15,imc_sch,1c196c4,routed at the ten-pass limit and signed off (FAIL),-244.6,-48643,-71.4,0,378,7437,54676,grid_corners_gates.rst
top-trial-10,imc_top,1c196c4,global route on the partitions' tree-stage views (trial),-418.8,-54682,-178.5,0,,,37385,grid_corners_gates.rst
top-flow-11,imc_top,1c196c4,global route on the partitions' routed views,-483.1,-56679,-155.2,0,,,38048,grid_corners_gates.rst
bnk-eco-10,imc_bnk,1c196c4,ECO on bnk-flow-10 routed again (flow's final report; not signed off),-198.6,-49726,-29.6,831,0,,,grid_corners_gates.rst
bnk-eco-10,imc_bnk,1c196c4,ECO routed again and signed off (OPEN),-198.6,-53690,-29.0,831,0,,,routed_top_flat.rst
bnk-chan-1,imc_bnk,0645a6c,global route with the memory channels blocked (scratch; all six channels),-93.1,-4679,-4.2,0,,,,bnk_channel_blockages.rst
top-route-12,imc_top,0645a6c,detailed route on top-flow-11 stopped at pass 30 (1768 violations at the BNK row outer header pins),,,,,1768,,,routed_top_flat.rst
top-route-13,imc_top,41aac8c,top-flow-11 routed with a five-pass limit and taken to GDS (sign-off stopped),,,,0,2401,,,routed_top_flat.rst
top-flow-13,imc_top,f799386,from the floorplan with the row on the M6 grid and the clock trunks; routed and signed off,-189.9,-29150,-93.1,0,4,,,routed_top_flat.rst
sch-eco-16,imc_sch,b89c0c4,ECO repair on sch-flow-15 (extracted parasitics; its route again stopped),-89.9,-3043,10.0,,,,,routed_top_flat.rst
top-flow-13b,imc_top,6ce63df,top-flow-13's route through the net-name and abutment-wire stages to GDS; signed off in full,-209.1,-29670,-35.7,0,4,,,top_signoff_names.rst
flat-15,whole,6ce63df,flat timing of top-flow-13b with bnk-eco-10 and sch-flow-15 (func and shift at SS and FF),-345.6,-279765,-71.4,,,,,top_signoff_names.rst
flat-16,whole,7dc9177,flat timing mode shift at SS after rst_n took the test inputs' delay there,7702.3,0,,,,,,top_signoff_names.rst
bnk-flow-11,imc_bnk,6ce63df,from synthesis with header pins clear of the M6 straps and the channel blockages; ECO and route again,-164.3,-7335,,0,0,,,top_signoff_names.rst
ir-centred-1,imc_top,7dc9177,drop analysis alone on top-flow-13b with the bump rows centred (scratch; VDD 3.94%; VSS 3.52%),,,,,,,,top_signoff_names.rst
bnk-tree-12,imc_bnk,5a98693,tree stage on bnk-flow-11's placement rebuilt (reference; insertion 492.3 ps; 7684 hold buffers),-93.0,-15840,9.6,,,,39405,clock_trees.rst
bnk-tree-12a,imc_bnk,64250d2,tree stage with gate copies for register groups of 120 um (CLOCK_GATE_GROUP_SPAN=120; trial; enables missed),-257.4,-41223,-3.8,,,,39253,clock_trees.rst
bnk-tree-12b,imc_bnk,64250d2,tree stage with scan chains in leaf order and the memory lead at FF (4706 hold buffers),-59.6,-5048,17.7,,,,36407,clock_trees.rst
bnk-tree-12c,imc_bnk,64250d2,tree stage with gate copies for register groups of 250 um and leaf order (trial),-177.8,-1552,15.9,,,,37448,clock_trees.rst
bnk-flow-13,imc_bnk,1a72833,from synthesis on the RTL after P1 and P2 (allocated-bit clear gated by the lookup) to global route; 12487 overflow; not routed,-247.2,-59778,-83.1,12487,,,,clock_trees.rst
sch-tree-16,imc_sch,64250d2,tree stage with scan chains in leaf order on the RTL before the credit change (2302 hold buffers),-19.6,-577,9.1,,,,54152,clock_trees.rst
sch-flow-17,imc_sch,1a72833,from synthesis on the RTL after P1 to global route (tree -16.6 ps; 2136 hold buffers),-286.8,-30370,-9.3,0,,,54621,stage_correlation.rst
sch-grt-17b,imc_sch,e1974ad,sch-flow-17's tree routed globally with the critical tenth of the nets on low-resistance layers,-57.4,-7631,3.6,0,,,,stage_correlation.rst
bnk-flow-14,imc_bnk,f9d737c,from synthesis on the RTL after P1 and P2 (set wins) to global route (tree -46.4 ps; 4163 hold buffers),-127.0,-6222,-24.0,72,,,36609,stage_correlation.rst
bnk-grt-14b,imc_bnk,e1974ad,bnk-flow-14's tree routed globally with the critical tenth of the nets on low-resistance layers,-87.4,-4701,-18.7,72,,,,stage_correlation.rst
bnk-flow-14,imc_bnk,f9d737c,ECO and route again to GDS; signed off with --record (FAIL: gatesim; routing and DRC clean),-110.8,-4262,,0,0,,,bnk_flow_14.rst
sch-route-17,imc_sch,e1974ad,detailed route of sch-flow-17 on the low-resistance-layer guides (6 threads) stopped at landing in its second pass; 52291 violations after the first (56302 in sch-flow-15),,,,0,52291,,,stage_correlation.rst
bnk-flow-15,imc_bnk,06c0a49,from synthesis on the RTL with one write index per bank to global route (tree 3637 hold buffers; insertion 512.5 ps mean),-14.7,-125,-3.4,0,,,37070,routed_eco_vt.rst
bnk-flow-15,imc_bnk,06c0a49,detailed route (8 threads; 37.4 min) extracted before any ECO,-83.7,-8879,-2.0,,0,,,routed_eco_vt.rst
bnk-flow-15,imc_bnk,b85b6ed,route-again ECO in two rounds to its final report (discarded),-228.4,-32952,,0,0,,,routed_eco_vt.rst
bnk-flow-15,imc_bnk,7e64e16,threshold voltage ECO on the routed block (582 swaps) to GDS; signed off with --record,-29.0,-622,-7.3,,0,,,routed_eco_vt.rst
sch-route-17,imc_sch,e1974ad,detailed route of sch-flow-17 at its ten-pass limit (10 threads; 1 h 20 min; 22.8 GB) extracted,-106.2,-27500,3.9,0,77,,,routed_eco_vt.rst
sch-flow-17,imc_sch,b85b6ed,route-again ECO (24-pass route from 52816 to 0 violations) to its final report; signed off with --record,-140.0,-40375,,0,0,,,routed_eco_vt.rst
sch-flow-17,imc_sch,7e64e16,threshold voltage ECO on the block routed again (1979 swaps) to GDS; signed off with --record,-96.6,-10982,-7.0,0,0,,,routed_eco_vt.rst
sch-flow-17,imc_sch,a5711c8,threshold voltage ECO with its hold pass (1984 swaps) to GDS; signed off with --record,-96.6,-10982,-2.5,0,0,,,routed_eco_vt.rst
top-flow-14,imc_top,6729e06,on the views of bnk-flow-15 and sch-flow-17 to global route (8095 hold buffers after the tree; worst test_mode into u_reg_front.reg_rdata; not analysed),-499.2,-86712,-41.1,0,,,,routed_eco_vt.rst
top-flow-14,imc_top,65bd494,detailed route at 4 threads (14525 to 0 violations; 2 h 0 min; 16.8 GB) to GDS; signed off with --record (SIGNOFF FAIL: 21 passed),-179.7,-16300,-11.4,0,0,,,top_flow_14.rst
flat-17,whole,73f7d09,flat timing of top-flow-14 with bnk-flow-15 and sch-flow-17 (func and shift at SS and FF),-462.2,-43997,-11.4,,,,,top_flow_14.rst
top-t15,imc_top,6df94cd,scratch from top-flow-14's placement: flow-only test_mode bound and dsc_ready input buffers at their pins to global route (12655 hold buffers; lanes -108.1 with constraints read again),-108.1,-12507,-39.8,0,,,57980,top_flow_14.rst
top-t16,imc_top,6df94cd,scratch from top-flow-14's placement: hold margin 12 ps and 0.32 ns slew limit to global route (3497 hold buffers after the tree; lanes -54.3 with constraints read again; worst the flow-only test_mode paths),-305.8,,-47.0,0,,,53848,top_flow_14.rst
top-t17,imc_top,6df94cd,scratch from top-flow-14's floorplan: t16 with the flow-only test_mode bound and scan output buffers to global route (7600 hold buffers after the tree; flow mode),-209.9,,-15.6,0,,,54066,top_flow_14.rst
bnk-eco-buffer-1,imc_bnk,6df94cd,scratch repair with new cells on bnk-flow-15's routed block and incremental route (292 cells; stopped by DRT-1231 in the first detailed pass),,,5.1,,,,,top_flow_14.rst
top-flow-15,imc_top,2e7f3a1,from synthesis with the slew limit and the 12 ps hold margin to global route at 4 threads (3294 hold buffers after the tree; lanes -52.1 and u_hdr_west -40.9 with constraints read again; worst the flow-only test_mode paths; not routed),-279.3,-35976,-57.7,0,,,54197,top_flow_14.rst
bnk-eco-vt-2,imc_bnk,b560caf,scratch threshold voltage ECO on bnk-flow-15's routed block with the launching register a hold candidate (584 swaps; 2 port registers slowed; not applied),-29.0,-622,-1.4,,,,,closure_attempts.rst
bnk-flow-15,imc_bnk,517bff0,signed off again with --record on the same database (SIGNOFF OPEN: 25 passed; ir slack and electrical open; figures unchanged),,,,,,,,closure_attempts.rst
bnk-flow-15,imc_bnk,517bff0,signed off with --release on the same database (SIGNOFF FAIL on its open rows alone: 26 passed; mutants pass by the top bench),,,,,,,,closure_attempts.rst
sch-flow-17,imc_sch,517bff0,signed off with --release on the same database (SIGNOFF FAIL on its open rows alone: 25 passed; mutants pass by the top bench),,,,,,,,closure_attempts.rst
top-flow-15,imc_top,e13ba3c,detailed route at 4 threads (13962 to 2 violations at its 64-pass limit; 2 h 37 min; 20.8 GB) to GDS; signed off with --record (SIGNOFF FAIL: 23 passed; routing and crossings failed),-83.4,-16040,-27.4,0,2,,,top_flow_15.rst
top-resume-15,imc_top,e13ba3c,further detailed routing passes on top-flow-15's routed block (route_resume.tcl; a new first pass over the block stopped on DRT-1231 and restarted; stopped after 45 min),,,,,,,,top_flow_15.rst
flat-18,whole,e13ba3c,flat timing of top-flow-15 with bnk-flow-15 and sch-flow-17 (func and shift at SS and FF),-106.9,-27463,-27.4,,,,,top_flow_15.rst
top-flow-15,imc_top,e13ba3c,signed off with --release on the same database (SIGNOFF FAIL: 24 passed; crossings and routing failed as at its recorded sign-off and the open rows fail),,,,,,,,top_flow_15.rst
clock-rc-fit-15,imc_top,c8b34d3,register clock arrivals of top-flow-15's routed netlist estimated with five clock wire figures against its sign-off extraction (M5: mean +44.5 ps and 42.4 ps at the 95th percentile; 21 ohm/um and 0.100 fF/um: -6.5 and 16.7),,,,,,,,top_flow_16.rst
clock-rc-fit-bnk-15,imc_bnk,c8b34d3,the same on bnk-flow-15 (M5: mean -18.2 ps and 16.8 ps at the 95th percentile; 24 ohm/um and 0.205 fF/um from its extraction: +16.7 and 12.7; not applied),,,,,,,,top_flow_16.rst
top-flow-16,imc_top,c8b34d3,tree and global route at 4 threads on top-flow-15's placement with the clock wires estimated at 21 ohm/um and 0.100 fF/um (3595 hold buffers after the tree; worst the flow-only scan_en paths into reg_clk),-528.3,-81317,-71.6,0,,,53485,top_flow_16.rst
top-flow-16,imc_top,c8b34d3,detailed route at 4 threads (14099 to 2 violations at the clock pin under its double-spacing rule; 1 h 49 min; 16.8 GB) to GDS; signed off with --record (SIGNOFF OPEN: 26 passed; ir slack electrical and levels open; port-register skew and routing pass),-92.3,-16640,-23.6,0,2,,,top_flow_16.rst
bnk-flow-16,imc_bnk,16cff30,make signoff from synthesis to GDS with the threshold voltage ECO (8 threads; 126 min; 3637 hold buffers after the tree; detailed route 48 min and 20.9 GB); signed off (FAIL on the record alone: mode shift now times scan_en) and recorded with --only timing,-34.0,-1204,-0.6,0,0,,37070,layout_16.rst
sch-flow-18,imc_sch,6f4b81f,make signoff from synthesis on the new allocation round to global route (4 threads; 2188 hold buffers after the tree; 55400 cells),-348.5,-121166,-9.9,4,,,55400,layout_16.rst
bnk-flow-17,imc_bnk,d868145,make signoff from synthesis to GDS beside SCH's flow (8 threads; 185 min; as bnk-flow-16: 3637 hold buffers and detailed route to 0); signed off at efb0f6b (SIGNOFF OPEN: 26 passed; ir slack and electrical open),-34.0,-1204,-0.6,0,0,,37070,layout_17.rst
sch-flow-19,imc_sch,d868145,make signoff from synthesis beside BNK's flow on BNK's pin abstract (6 threads) to global route with the critical tenth (tree -160.1 ps after 300 repair rounds; 2188 hold buffers); as sch-flow-18; its detailed route stopped after the first pass (61472 violations),-348.5,-121166,-9.9,4,,,55400,layout_17.rst
sch-grt-19b,imc_sch,efb0f6b,sch-flow-19's tree routed globally with the critical third of the nets on low-resistance layers (trial at 2 threads; the flow's setting since),-302.6,-124038,-6.9,1,,,,layout_17.rst
sch-flow-20,imc_sch,19ba190,from synthesis to global route (8 threads to placement and 10 from the tree; setup repair after the tree capped at 30 rounds: 582 s and -155.3 ps; 2189 hold buffers) and detailed route stopped in its fourth pass (24157 violations after three at about 40 min each),-315.3,-107334,-2.1,7,24157,,55351,layout_18.rst
sch-grt-20b,imc_sch,19ba190,sch-flow-20's tree routed globally then setup repair on global-route parasitics (60 rounds; 43 min) and incremental route (33 min) (trial at 3 threads; not taken into the flow),-282.4,-97628,-2.1,,,,,layout_18.rst
sch-cts-20c,imc_sch,19ba190,sch-flow-20's placement with leaf clusters of at most 12 registers within 25 um to global route (trial at 4 threads; 2244 hold buffers; not taken into the flow),-309.9,-123752,-22.7,8,,,55538,layout_18.rst
sch-flow-21,imc_sch,6bf2016,from synthesis to global route with every write-port register fixed beside its pin for global placement (8 threads to placement and 10 from the tree; placed -113.4 ps; 2263 hold buffers) and ten detailed-route passes (2 h 51 min; 183 violations left; antenna rounds not finished in the record),-170.9,-74372,-2.3,0,183,,56118,layout_19.rst
sch-place-21b,imc_sch,6bf2016,sch-flow-21's floorplan placed with only the 2048 write-data registers fixed at their pins (trial at 4 threads; not taken into the flow),-125.6,-41937,,,,,,layout_19.rst
sch-cts-22a,imc_sch,395e599,sch-flow-21's placement with the stock tree before repair (trial at 2 threads),-161.3,-56400,-52.8,,,,,layout_20.rst
sch-cts-22b,imc_sch,395e599,sch-flow-21's placement with -balance_levels before repair (trial at 2 threads; the same tree as sch-cts-22a),-161.3,-56400,-52.8,,,,,layout_20.rst
sch-cts-22c,imc_sch,395e599,sch-flow-21's placement with tree buffers every 30 um before repair (trial at 2 threads),-146.3,-59500,-40.2,,,,,layout_20.rst
sch-cts-22d,imc_sch,395e599,sch-flow-21's placement with tree buffers every 30 um and leaf clusters of at most 12 sinks within 20 um before repair (trial at 2 threads; taken into the flow),-135.9,-54700,-43.6,,,,,layout_20.rst
sch-cts-22e,imc_sch,395e599,sch-flow-21's placement with tree buffers every 50 um before repair (trial at 2 threads),-166.1,-57000,-45.0,,,,,layout_20.rst
bnk-flow-18,imc_bnk,395e599,from synthesis to GDS again on a new machine (4 threads; 3637 hold buffers; detailed route 0 violations in 1 h 47 min; threshold voltage ECO of 584 cells; signed off at 7e46e63: OPEN with 26 passed; setup -37.3 ps on 118 endpoints; hold -1.4 ps on 3),-37.3,-1330,-1.4,0,0,,,layout_20.rst
sch-flow-22,imc_sch,792dec5,from synthesis to GDS on a new machine with the tree of sch-cts-22d (8 threads to placement and 10 from the tree; placed -113.4 ps; 2255 hold buffers; global route -155.9 ps and TNS -65.1 ns with no overflow; 11 detailed-route passes in 2 h 7 min to 99 violations; no ECO; final report on extracted parasitics; the round before the displacement rules),-212.0,-102302,0.3,0,99,,56282,layout_20.rst
sch-place-23b,imc_sch,6e20007,sch-flow-23's netlist placed at 8 threads (trial; the same figures as at 4 threads),-159.9,-72078,,,,,,layout_20.rst
sch-flow-23,imc_sch,6e20007,the displacement rules in sch-flow-22's flow (4 threads; placed -159.9 ps; 2165 hold buffers; -185.5 ps after the tree's repair; global route stopped after 60 extra rounds with about 600 overflowed gcells),-185.5,-48338,,619,,,,layout_20.rst
bnk-flow-19,imc_bnk,a0d80f8,from synthesis to GDS again on a new machine (4 threads; the global route and final report of bnk-flow-18; detailed route 0 violations; final -29.0 ps after the threshold voltage ECO; not signed off again),-29.0,-622,,0,0,,,layout_21.rst
sch-flow-24,imc_sch,fd86021,the mended round in sch-flow-22's flow to the global route (6 threads; placed -159.1 ps with 2 overflowed edges in the trial route; 2260 hold buffers; -175.4 ps after the tree's repair; global route converged after 13 extra rounds with 735216 um and hold +1.7 ps; not routed),-216.9,-109849,1.7,0,,,57966,layout_21.rst
sch-flow-25,imc_sch,208f04a,step 4 off the mover's path in sch-flow-22's flow to the global route (6 threads; placed -65.7 ps with TNS -13.8 ns and 4 overflowed edges in the trial route; 2188 hold buffers; -95.6 ps after the tree's repair; global route did not converge at the north-east corner after 59 extra rounds; not routed),-160.9,-58179,-6.0,2783,,,,layout_21.rst
sch-flow-26,imc_sch,e0a011e,sch-flow-25's netlist with each write register holding three times its width for global placement (6 threads to the global route and 10 from there; placed -70.5 ps with TNS -11.8 ns; north-east corner at 77.5% of cell area against 87.7%; 2157 hold buffers; -96.6 ps after the tree's repair; global route -110.7 ps with TNS -37.9 ns and hold +8.3 ps after 12 extra rounds; 11 detailed-route passes in 1 h 24 min to 102 violations; no ECO; final report on extracted parasitics with 72 slew violations),-187.8,-72089,0.6,0,102,,,layout_21.rst
