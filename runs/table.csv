run,netlist,stage_reached,wns_func_ns,wns_mbist_ns,tns_func_ns,hold_ns,overflow,drc,utilization_pct,cell_area_um2,record
grid_memory_straps,working-tree synthesis,grid (failed),,,,,not routed,not run,,,grid_memory_straps.rst
scan_chain_heads_1,working-tree synthesis,placement,-32.19,-32.19,-64.77,-0.16,not routed,not run,50.9,867441,scan_chain_heads.rst
scan_chain_heads_2,working-tree synthesis,placement,-41.92,-41.92,-41.92,-0.16,not routed,not run,50.9,866918,scan_chain_heads.rst
place_first,build/synth netlist,placement,-41.67,-41.67,-41.67,-0.16,not routed,not run,50.9,868250,place_first.rst
place_scan_in_gate,build/synth netlist,placement,0.91,0.91,0.00,-0.15,not routed,not run,51.0,,scan_chain_heads.rst
clock_trees_first,build/synth netlist,route (router extraction),-0.56,-0.56,-0.56,-0.03,2267,0,52.3,,clock_trees.rst
reset_tree_chain,build/synth netlist,clock tree (estimated),-1.37,-1.37,-17.79,0.10,not routed,not run,52.3,,reset_tree.rst
route_layers_final,build/synth netlist,route (global),1.05,1.05,0.00,-0.23,0,0,52.3,,route_layers.rst
routed_router_extraction,build/synth netlist,final (router extraction),-0.46,-0.46,-0.46,0.09,0,0,52.3,953478,routed_extraction.rst
routed_final,build/synth netlist,final after ECO,1.10,1.10,0.00,0.08,0,0,52.3,953478,routed_final.rst
routed_rebuild,build/synth netlist (row serializer with constant slices),final after ECO,1.12,1.12,0.00,0.07,0,0,,,route_layers.rst
gds_fill_placed,build/synth netlist,GDS of the placed database with row fillers (density failed),,,,,not routed,density M5.k,,,gds_fill.rst
gds_fill_routed,build/synth netlist,GDS of clock_trees_first with seal ring and fill,-0.56,-0.56,-0.56,-0.03,2267,0 (Pad.fR and memory pin grid noted),52.3,,gds_fill.rst
signoff_1,build/synth netlist,whole sign-off run (SIGNOFF FAIL in crossings routing electrical and record),1.11,1.11,0.00,0.06,0,0,52.3,951669,signoff_1.rst
routed_scan_fix,build/synth netlist (lockup stitching fix),final after ECO,0.99,0.99,0.00,0.07,0,0,,,signoff_1.rst
signoff_2,make signoff from a clean checkout (commit 940e546),whole make signoff: GDS and whole sign-off run (SIGNOFF FAIL in record; open mutants routing electrical),1.00,1.00,0.00,0.06,0,0,52.3,950644,signoff_2.rst
release_check,make signoff layout of signoff_2 (commit eec56fd),sign-off run with the release bars (SIGNOFF FAIL in mutants routing electrical),1.00,1.00,0.00,0.06,0,0,52.3,950644,release_check.rst
closure_layout,build/synth netlist (8 pF three-state load; commit f930db9),final after ECO with signoff --only electrical slack routing (FAIL in electrical: reset mux 342.4 fF),1.01,1.01,0.00,0.09,0,0,not run,not run,reset_tree.rst
closure_root,build/synth netlist (reset root buffer; commit 8bbda5f),final after ECO with signoff --only electrical slack antenna (pass; scan_shift setup +0.97),1.03,1.03,0.00,0.08,0,0,not run,not run,reset_tree.rst
bench_mutants,RTL with own SRAM models (branch merged in commit 1930861),signoff --only bench coverage mutants: own bench 26 of 30 mutants (pass),not run,not run,not run,not run,not routed,not run,not run,not run,bench_mutants.rst
bench_blind_spots,RTL (branch merged in commit 605b78b),signoff --only bench coverage: 10 runs pass in 27.8 s; 13 planted-fault copies fail,not run,not run,not run,not run,not routed,not run,not run,not run,bench_blind_spots.rst
bist_netlist,final netlist of closure_root,make bist-sim: IDCODE BYPASS and nine macros pass; stuck cells found at u_samp2 679 and u_perm 179,not run,not run,not run,not run,0,0,not run,not run,bist_netlist.rst
handoff_folder,final database of closure_root,make handoff: 16 files checked with manifest,not run,not run,not run,not run,0,0,not run,not run,handoff_folder.rst
signoff_rehearsal,make signoff from a clean checkout (commit eca892d),whole make signoff (SIGNOFF OPEN in routing; 27 passed; lock not compared),1.03,1.03,0.00,0.08,0,0,52.3,951370,release_1_0.rst
signoff_3,make signoff from a clean checkout of the release commit (7044b38),whole make signoff (SIGNOFF OPEN in routing; 28 passed),1.03,1.03,0.00,0.08,0,0,52.3,951370,release_1_0.rst
drc_extra,GDS of closure_root (same as signoff_3),kit extra DRC rule set in 4 parts: 3 ended (0 mandatory markers; Pad.kR 576 and Pad.d1R 63 recommended); part 3 lost for memory,not run,not run,not run,not run,0,639 recommended,not run,not run,drc_extra.rst
release_1_0,make signoff build of signoff_3 (commit 7044b38),sign-off run with the release bars (SIGNOFF FAIL in routing only; 29 passed; record 18 of 18),1.03,1.03,0.00,0.08,0,0,52.3,951370,release_1_0.rst
eco1_rehearsal,1.1 ECO database of the working build (same DEF as release_1_1),whole sign-off run of the 1.1 configuration with the extra DRC rules (SIGNOFF FAIL in routing and record; 29 passed; 863 DRC rules clean),1.03,1.03,0.00,0.08,0,0,52.3,951393,release_1_1.rst
signoff_4,make signoff from a clean checkout of 13589e9 (1.0 configuration),whole sign-off run of 1.0 (SIGNOFF OPEN in routing; 28 passed),1.03,1.03,0.00,0.08,0,0,52.3,951370,release_1_1.rst
eco1_record,make signoff build of 13589e9 (1.1 ECO database),--record --only run of the checks with main figures (SIGNOFF PARTIAL; 8 passed; routing open),1.03,1.03,0.00,0.08,0,not run,52.3,951393,release_1_1.rst
release_1_1,make signoff build of 13589e9 (1.1 ECO database),sign-off run with the release bars (SIGNOFF FAIL in routing only; 30 passed; record 18 of 18),1.03,1.03,0.00,0.08,0,0,52.3,951393,release_1_1.rst
signoff_eco1,make signoff from a clean checkout of 13589e9 (1.1 configuration),whole sign-off run of 1.1 with the extra DRC rules (SIGNOFF OPEN in routing; 29 passed; 863 DRC rules clean),1.03,1.03,0.00,0.08,0,0,52.3,951393,release_1_1.rst
signoff_eco2,make signoff from a clean checkout of dee3450 (1.2 configuration),whole sign-off run of 1.2 with the extra DRC rules and scan_en timed in capture (SIGNOFF OPEN in routing; 29 passed; 863 DRC rules clean),1.03,1.03,0.00,0.08,0,0,52.3,951426,release_1_2.rst
release_1_2,make signoff build of dee3450 (1.2 ECO database),sign-off run with the release bars (SIGNOFF FAIL in routing only; 30 passed; record 18 of 18),1.03,1.03,0.00,0.08,0,0,52.3,951426,release_1_2.rst
signoff_1_3,make signoff from a clean checkout of 8698ae4 (1.2 configuration; timed runs by hand at 42b6248),whole sign-off run of 1.2 with the extra DRC rules beside the 1.3 test program runs (SIGNOFF OPEN in routing; 29 passed; DRC clean),1.03,1.03,0.00,0.08,0,0,52.3,951426,release_1_3.rst
release_1_3,make signoff build of 8698ae4 (1.2 ECO database),sign-off run with the release bars (SIGNOFF FAIL in routing only; 30 passed; record 18 of 18),1.03,1.03,0.00,0.08,0,0,52.3,951426,release_1_3.rst
record_2_0,working build of 95ced2d (2.0 final DEF 440d4b84...),--record --only run of the checks with main figures (SIGNOFF PARTIAL; 6 passed; routing open),1.14,1.14,0.00,0.07,0,not run,52.9,988730,release_2_0.rst
release_2_0,make signoff build of 95ced2d in a clean clone (2.0),sign-off run with the release bars (SIGNOFF FAIL; 25 passed; failed mutants routing parasitics electrical record),1.14,1.14,0.00,0.07,0,0,52.9,988730,release_2_0.rst
signoff_2_0,make signoff from a clean checkout of 95ced2d (2.0),whole sign-off run of 2.0 with the extra DRC rules (SIGNOFF FAIL; 26 passed; failed parasitics electrical; routing open; DRC clean),1.14,1.14,0.00,0.07,0,0,52.9,988730,release_2_0.rst
signoff_2_0_mends,make signoff from a clean checkout of c0397d6 (2.0 with the three mends),whole sign-off run with the extra DRC rules (SIGNOFF FAIL; 27 passed; failed parasitics; routing open; DRC clean),1.08,1.08,0.00,0.08,0,0,52.9,988746,mends_2_0.rst
signoff_2_0_links,make signoff from a clean checkout of b316b1e (2.0 with the revision links as regular wiring),whole sign-off run with the extra DRC rules (SIGNOFF OPEN in routing; 27 passed; parasitics passed; DRC clean),1.08,1.08,0.00,0.08,0,0,52.9,988746,revision_links.rst
wide_space_2_0,working-tree build of 920f4b8 (core ring 5 um apart),own wide-line DRC script on the final GDS (old GDS 2 TM2.bR markers; new GDS none),,,,,not measured,0 (own script only),,,wide_space.rst
wide_space_slack,working-tree build of 920f4b8,signoff --only slack and electrical (SIGNOFF PARTIAL; 2 passed; worst setup +0.943 ns over all modes),,,,0.08,not measured,not run,,,wide_space.rst
signoff_2_0_ring,make signoff from a clean checkout of 1d4932c (core ring 5 um apart),whole sign-off run with the extra DRC rules and the own wide-line script (SIGNOFF OPEN in routing; 27 passed; DRC and own/wide_space clean),1.08,1.08,0.00,0.08,0,0,52.9,988770,ring_signoff.rst
