run,commit,stage reached,setup WNS ps,TNS ps,hold WNS ps,overflow,DRC,cell area um2,cells,note
synth-4lane,3eeed53,synthesis,,,,,,,106330,four lanes: lane count record
synth-2lane,0531d4a,synthesis,,,,,,,76901,two lanes chosen
place-2lane,3b81904,placement with timing repair,13.7,0,0.8 (fast),0.0967 (global placement),,42493 over the L,76901 synthesized,slow-corner setup and fast-corner hold with ideal clocks
route-1,7b67e06,GDS and full sign-off,-205.6,,-1.9 (fast),8283 (global route),4,,103999 logic,flow SPEF in openroad; sign-off setup func SS -201 ps
route-2,2faff1f,GDS,-116.0,,-6.4 (fast),,4,,99233 logic,chains walked again by clock leaf
route-3,2faff1f,GDS,-221.5,,-14.6 (fast),,4,,100890 logic,clock gates split and pclk delayed
place-3,2faff1f,global route failed,,,,30 % of die over capacity,,,,SRAM register strips; dropped
route-4,4ef01da,GDS and full sign-off,-158.4,,+3.0 (fast),8064 (global route),4,,99981 logic,sign-off setup func SS -154 ps
route-5,3e59487,GDS and full sign-off,-86.7,,+2.6 (fast),,4,15566 cells,98577 logic,release run of this pass
route-flag,fa548d9,GDS,,,,,4,,,in-range flag-row store with the route-5 scripts; equivalence proofs of the routed netlist
gather-base,fa548d9,GDS,-164.7,,-11.0 (fast),6214 (global route),4,,,reference for the gather trials
gather-parts,not committed,global route,-191.7 (global route),,,14139 (global route),,,,each bank hands the lanes one part of its word a cycle; not taken
gather-parts-read,not committed,global route,-129.0 (global route),,,8592 (global route),,,,parts for reads only; not taken
gate-1,a717425,GDS and sign-off timing,-110.2 (sign-off),,-11.8 (sign-off fast),15602 (global route),4,,,coarse clock gates split like fine ones; idle 4.4 % and 40 % load 43.0 % of sustained
gate-2,ee01a95,GDS,,,,,75,,,output slot select in nine copies; routing faults
route-6,72038d1,GDS,-175.3,,+10.1 (fast),9290 (global route),0,43745,,outline at 62 % of routed area; macros 0.072 um apart; ECO stage with both modes
route-7,72038d1,GDS,-214.5,,+10.1 (fast),9070 (global route),0,44235,,SRAM chains rebuilt from higher taps
place-4,not committed,global route stopped,,,,629338 (global route),,,,lanes and red write-back registers held in regions; dropped
route-11,3d33bb7,GDS,-155.3,,+10.1 (fast),8856 (global route),,44741,,SRAM taps within 100 um; slew and load margins of 30 % and 20 %
route-12,a9c8751,GDS,-224.8,,+2.3 (fast),8418 (global route),,45052,,coarse gates and two-slot output stage merged; coarse gates split by the flow
route-13,f55abf1,GDS and sign-off timing,-144.7 (flow); -87.2 (sign-off),,+10.3 (flow); -9.2 (sign-off fast),925 (global route),0,44267,,corner above the backward field kept clear; coarse gates left whole
route-14,not committed,GDS,-107.7,,+10.6 (fast),3287 (global route),0,44301,,output slot select held with the slots at the pins; overflow worse; not taken
eco-13,not committed,ECO,-131.5,,+10.3 (fast),,26 faults,,,long wires split before the routed repair on route-13; routing faults; not taken
release-1.0,ac00f74,GDS and full sign-off,-87.2 (sign-off),,-9.2 (sign-off fast),925 (global route),0,16052,104765 cells,make signoff from a clean clone; layout identical to route-13
eco-release,2446351,ECO,-88.2 (flow),,+10.5 (flow),,,,,ECO with exact extraction ahead of the constraints and a limits mode on release-1.0's database before its ECO; 215 pins over limits before and 0 after; not finished or signed off
slew-1,59b9226,GDS and sign-off timing,-90.5 (flow); -92.0 (sign-off),-2660 (sign-off),+9.9 (flow); +8.1 (sign-off fast),1489 (global route),0,,,scan-enable tree before the clock tree; standard-cell area 3.4 % over the release's by the finish report; 0 pins over slew and load limits; port_buffers failed on two inputs
slew-2,a2fd36a,GDS and sign-off timing,-98.4 (flow); -103.3 (sign-off),-13640 (sign-off),+10.4 (flow); +8.6 (sign-off fast),1541 (global route),0,,,displaced scan-enable leaves split; standard-cell area 1.8 % over the release's by the finish report; electrical passed; 418 lane endpoints miss setup
slew-3,not committed,GDS and sign-off timing,-114.2 (flow); -118.9 (sign-off),-5267 (sign-off),+10.6 (flow); +7.0 (sign-off fast),1252 (global route),0,,,7ddc4c2 with the scan-enable tree built again after the clock tree (one line in post_cts.tcl); electrical passed; standard-cell area 2.1 % over the release's by the finish report; 233 lane endpoints miss setup
route-15,75c42aa,GDS and sign-off timing,-171.8 (flow); -105.7 (sign-off),,+10.6 (flow); met (sign-off fast),,,,,port gate copies and port registers moved after the tree towards the port mean; port registers -49 to +58 ps about the mean at the slow corner with sign-off's parasitics; 176 slew pins; s_flow_tvalid without port buffer
route-16,not committed,GDS,,,,,,,,tree built and timed on M3's resistance and port registers in gate copies of their own; port registers -54 to +41 ps (own extraction); gradient leaves 25 um from their registers
route-17,not committed,global route,,,,8250 (global route),,,,every west-edge stream pin at an even pitch; stopped at global route
route-18,c3f935b,detailed route,,,,162 (global route),,,,gradient pins spread over the south 50 um of the west edge; gradient pin registers +1 to +11 ps; all port registers -76 to +72 ps (own extraction)
route-19,ad52ee0,GDS and sign-off timing,+5.5 (flow); met (sign-off),,+10.4 (flow); met (sign-off fast),472 (global route),,,,with the scan-enable tree and the exact ECO extraction at 6 threads; sign-off slack passed; 3 test-enable pins over slew; port registers -50 to +55 ps; clock slew 99.6 ps at the slow corner (own extraction)
route-20,not committed,GDS,-44.8 (flow),,+9.9 (flow),1895 (global route),,,,tree with a slew aim of 30 ps and leaves of 16 flops within 20 um; port registers -33 to +32 ps; clock pins 30 um from the pin registers across the macros
route-21,not committed,GDS,-37.6 (flow),,+10.3 (flow),2751 (global route),,45074,,leaves of port gates placed at their registers without joining the strip's group; the legaliser put them back; utilization 63.6 %
route-22,not committed,GDS and sign-off timing,-98.2 (flow); -92.3 (sign-off),,+10.1 (flow); +7.9 (sign-off fast),1870 (global route),,44846,,leaves of port gates placed in the strip's group; port registers -27 to +20 ps and their clock slew 45 ps at the slow corner (own extraction); 598 lane and outlier endpoints miss setup
route-23,02ceccd,GDS,-78.4 (flow),,+10.3 (flow),735 (global route),,44811,,"as route-22 with the earlier tree aim (45 ps and 24 flops within 30 um); port registers -53 to +62 ps; the ECO stopped on its area price with 21,000 um2 free"
route-24,not committed,GDS,-88.9 (flow),,+3.1 (flow),8375 (global route),,44926,,"outline grown to 81,600 um2 (CELL_AREA_GROWTH 1.205) with the ECO's area price lowered; macro columns moved and global routing overflowed; port registers -65 to +100 ps; not taken"
route-25,af19b14,GDS and sign-off timing,-80.7 (flow); -74.0 (sign-off),,+10.2 (flow); met (sign-off fast),975 (global route),,45022,,as route-22 with the ECO's area price lowered; electrical passed; 472 lane endpoints miss setup; g_grad[1] clocked 25 ps after its input registers at the fast corner with 633 hold buffers on its inputs; utilization 63.5 %
route-26,not committed,GDS,-96.3 (flow),,+10.9 (flow),2444 (global route),,44947,,"SRAM chains tapped at the latest net within 100 um, outline grown to 81,600 um2; port registers -64 to +103 ps; not taken"
route-27,a1ebae7,GDS and sign-off timing,-33.8 (flow); -33.0 (sign-off),,+10.2 (flow); met (sign-off fast),1263 (global route),0,44754,,SRAM chains tapped at the latest net within 100 um at the release outline; electrical passed; port registers -29 to +26 ps at the slow corner and clock slew 66 ps on one port register at the typical corner (own extraction); every SRAM leads; utilization 63.1 %
release-1.1,a1ebae7,GDS and full sign-off,-33.0 (sign-off),,+8.7 (sign-off fast),1263 (global route),0,16539,108224 cells,make signoff from a clean clone; layout byte-identical to route-27; SIGNOFF OPEN with slack and clocks open; own checks check-place clock-report and utilization failed
eco-1,not committed,ECO on route-27's routed database,-33.8 (flow),,+10.2 (flow),,,,,the ECO as committed at 4 threads; round 2 undone; the ECO cannot make up the time
eco-2,not committed,ECO on route-27's routed database,-33.9 (flow),,+10.2 (flow),,,,,as eco-1 with the repair at high effort; no gain
eco-3,not committed,ECO on route-27's routed database,-33.8 (flow),,+10.2 (flow),,,,,as eco-1 with a routed tree repair that may spend 20 ps of skew and two more rounds; rounds undone
route-28,530c9fe,GDS and sign-off timing,+0.7 (flow); +4.3 (sign-off),,+10.1 (flow); +8.8 (sign-off),14540 (global route),0,44509,,synthesis at the clock that sign-off times (debd1ec); output stage in a 35 um band; scan leaves latest first; box capped at 81685 um2; utilization 61.9 %; 8 chain heads 39 to 68 ps after the port mean at the slow corner (sign-off clocks open)
route-29,not committed,GDS,-35.5 (flow),,+11.1 (flow),4229 (global route),0,44448,,as route-28 with the netlist built at the constraints' derate (high effort); not taken
route-30,not committed,GDS,-57.0 (flow),,+12.0 (flow),13299 (global route),0,44591,,as route-28 with chains begun and ended on the leaves nearest the port mean; port registers -18 to +18 ps at the tree but setup lost after it; not taken
eco-4,not committed,ECO on route-28's routed database,+0.7 (flow),,+10.1 (flow),,,,,scan ends swapped with the first repeater towards scan_out moved; that repeater also drove an SRAM write enable: routed netlist NOT-EQUIVALENT and gate-level workload failed; not taken
eco-5,not committed,ECO on route-28's routed database,-531.4 (flow),,+10.1 (flow),,,,,scan ends swapped with only the port buffer's input moved: 200 um of unbuffered wire to scan_out; not taken
route-31,0bab7a9,GDS and sign-off timing,+0.3 (flow); +1.1 (sign-off),,+10.1 (flow),14540 (global route),0,44514,,route-28 with the chain ends swapped in the ECO (48 ends); routed netlist equivalent; sign-off slack electrical power and routing passed; own route check read -0.0 ps; superseded by route-32
route-32,0b4a7f4,GDS and sign-off subset,+4.1 (flow); +4.8 (sign-off),,+10.1 (flow); +9.1 (sign-off fast),14540 (global route),0,44514,102527 cells,route-31 with the ECO's last rounds aiming at 5 ps; sign-off size placement electrical slack power routing gatesim exceptions constrained and clocks passed (port skew 33.3 ps at the slow corner against 37); utilization 61.9 %; every own check passed; recorded into runs/signoff.csv
release-1.2,d1d66d0,GDS and full sign-off,+4.8 (sign-off),,+9.1 (sign-off fast),14540 (global route),0,16299,102527 cells,make signoff from a clean clone; layout byte-identical to route-32; SIGNOFF PASS with 29 checks passed; every own check passed
synth-x4,31b6403,synthesis,,,,,,16456,105739,four lanes with the synthesis settings of release 1.2; estimate met by 1 ps; lane-count trial 106330
x4-1,64e358e,placement,-40.7 (own placement check),,,1159 (global route of the placement; 108 with the per-layer capacity),,,,first placement; growth 1.197 of release 1.2; stock layer adjustment; box 316.872 x 288.900 um
x4-2,0a962b9,GDS and sign-off subset,+6.4 (flow); +6.0 (own); +3.9 (sign-off),,+11.8 (own fast); +11.3 (sign-off fast),509 (global route),0,21237,138173 cells,first routed layout; per-layer capacity; cells 21237 um2 taps 346 um2 macros 27898 um2; box 316.872 x 288.900 um; utilization 61.4 %; hold buffers 15204 (11.0 %); sign-off slack electrical and clocks passed
x4-3a,0a962b9 with growth 1.172,GDS,-10.0 (flow); -10.8 (own),,+10.2 (own fast),327 (global route),0,21528,142392 cells,box 313.956 um; worst the gather's coarse clock-gate enable; utilization 62.4 %; hold buffers 19675 (13.8 %)
x4-3b,x4-3a with synthesis late derate 1.15,GDS,-196.2 (own),,+10.5 (own fast),266 (global route),0,,,107441 synthesized cells; box 314.928 um; scan outputs and an SRAM input missed after the ECO; not pursued
x4-3c,x4-3a from its clock tree with ECO area price 30,GDS,-22.5 (flow); -22.0 (own),,+10.2 (own fast),274 (global route),0,,141493 cells,the clock tree read the chain list that x4-3a's ECO had rewritten (fixed by 274208a); utilization 62.3 %; hold buffers 18329 (13.0 %)
x4-3d,0a962b9 with growth 1.180 and ECO area price 30,GDS,-41.9 (flow and own),,+10.1 (own fast),246 (global route),0,21018,136125 cells,stream input registers clocked 72 to 94 ps before the port reference; utilization 61.5 %; hold buffers 13546 (10.0 %)
x4-4,0a962b9 with growth 1.173,GDS,-8.2 (flow); -8.4 (own),,+10.2 (own fast),785 (global route),0,,140355 cells,box 314.064 um; utilization 62.2 %; hold buffers 17891 (12.7 %)
x4-5,0a962b9 with growth 1.190,GDS,+6.3 (flow); +3.8 (own),,+10.6 (own fast),203 (global route),0,,137723 cells,box 316.008 um; utilization 61.7 %; hold buffers 14539 (10.56 %); placement check -60.5 ps
x4-6,x4-4 with hold margin 5,GDS,+0.7 (flow); +1.4 (own),,+8.7 (own fast),759 (global route),0,,137552 cells,utilization 61.9 %; hold buffers 14980 (10.9 %) against 17891 with margin 10
x4-7,x4-5 with hold margin 5,GDS,+4.8 (flow); +6.2 (own),,+6.3 (own fast),218 (global route),0,20923,134227 cells,utilization 61.2 %; hold buffers 11315 (8.4 %)
x4-8,x4-7 with growth 1.157,GDS,+5.9 (flow); +5.7 (own),,+7.5 (own fast),281 (global route),0,21074,136059 cells,box 312.174 x 288.900 um; utilization 62.1 %; hold buffers 13410 (9.9 %); placement check -45.5 ps; densest channel 53 %; clock report passed at three corners
x4-9,x4-8 with growth 1.160,GDS,-91.3 (flow),,+6.8 (flow fast),534 (global route),0,,,box 312.552 um; run beside x4-8; the ECO ended 91 ps short; not pursued
x4-signoff-1,a2cd8bf,GDS and full sign-off,+5.9 (sign-off),,+6.4 (sign-off fast),281 (global route),0,21074,136059 cells,make x4-signoff from a clean clone; layout byte-identical to x4-8; SIGNOFF FAIL with 27 checks passed; clocks failed on port skew 45.4 ps at the slow corner (44 of 1024 over) and record on a missing row; every own check passed but the listed placement-stage setup; 6791 s
x4-10,x4-8 flow with gate copies cut at gaps over 20 um and port balancing about the mean of all clk sinks,GDS,,,,,0,,,after the tree port registers -50.1 to +61.8 ps about the sinks' mean with 5 moves; single scan-end gates and scan ends in large gates not movable; not pursued
x4-11,x4-10 with any move that narrows the spread kept,GDS,-17.6 (flow ECO),,+8.0 (flow ECO),,0,,,394 moves; routed port registers -25.5 to +62.0 ps (flow SPEF); two scan ends alone below their gates 62 and 37 ps late; not pursued
x4-12,x4-11 with such gates moved whole,clock tree,,,,,,,,port registers -27.2 to +52.7 ps after the tree; moves refused at the 50 ps clock-slew bound; stopped in the ECO
x4-13,x4-12 with a clock-slew bound of 65 ps for moves,GDS,-111.6 (flow ECO),,+7.7 (flow ECO),,0,,,routed port registers -20.6 to +19.6 ps; setup lost on an input path whose port buffer was legalised 35 um from its pin and on lane 3 (-40 ps); the tree-stage changes were dropped
x4-14,x4-8 through routing; ECO moves port clock pins towards the sinks' mean (planned at once; tolerance 15 ps),GDS,-11.8 (flow ECO),,+7.4 (flow ECO),281 (global route),0,,,37 moves; ten gates moved onto one leaf left the four already on it up to 59.5 ps late
x4-15,x4-14 with each move timed again by estimate (tolerance 25 ps; 3 nets tried),GDS,+0.2 (own),,+7.5 (own fast),281 (global route),0,,,11 moves; routed port registers -22.0 to +27.0 ps (flow SPEF); the final repair ended 14.7 ps short in its own measure with its second round undone
x4-16,x4-15 with four final repair rounds,GDS,+0.2 (own),,+7.5 (own fast),281 (global route),0,,,worst setup on the stream input registers moved 42 ps earlier that kept their hold buffers
x4-17,x4-16 moving each item least within the tolerance (5 nets tried),GDS,+3.6 (own),,+7.5 (own fast),281 (global route),0,,,DEF MD5 2f391af468a078ab5933ce35047586b4; 11 moves; routed port registers -22.0 to +27.0 ps about the sinks' mean (flow SPEF); the flow of commit ab72c1e
release-2.0-two-lane,526b4ea,GDS and full sign-off,+4.8 (sign-off),,+9.1 (sign-off fast),14540 (global route),0,16299,102527 cells,make signoff from a clean clone; layout byte-identical to release 1.2 (route-32); SIGNOFF PASS with 29 checks; every own check passed; 6028 s
release-2.0-x4,17da730,GDS and full sign-off,+3.7 (sign-off),,+6.4 (sign-off fast),281 (global route),0,21073,136072 cells,make x4-signoff from a clean clone; layout byte-identical to x4-17; port skew 26.6 ps; SIGNOFF FAIL with 28 checks passed and record failed for want of the bench figures in runs/signoff.csv; every own check passed; 7404 s
release-2.0-x4-signoff,0415503,full sign-off on the build of release-2.0-x4,+3.7 (sign-off),,+6.4 (sign-off fast),281 (global route),0,21073,136072 cells,whole signoff run -j 10 in the release clone brought to 0415503 after the bench figures were recorded; SIGNOFF PASS with 29 checks; 2037 s
config-two-lane,93344cb,CONFIG register change on the released final database,+3.95 (own),,+10.14 (own),,0,,102537 cells,10 cells added and none moved; 24 nets of the change and 3 neighbours routed again; no repair; largest clk arrival change 1.06 ps; DEF MD5 ebfc06a2f0f6e6d5c9cfde9a3f0cf36a
config-x4,93344cb,CONFIG register change on the released final database,+4.74 (own),,+7.46 (own),,0,,136083 cells,11 cells added and none moved; 26 nets routed again; no repair; largest clk arrival change 0.26 ps
release-2.1-two-lane,2cbf84a,GDS and full sign-off of the change,+4.8 (sign-off),,+9.1 (sign-off fast),14540 (global route of the release build),0,16300,102537 cells,make config-signoff from a clean clone; released DEF byte-identical to release 2.0; change DEF equal to config-two-lane; SIGNOFF PASS with 30 checks including frozen; every own check passed; 5175 s
release-2.1-x4,ba8d64e,GDS and full sign-off of the change,+3.7 (sign-off),,+6.4 (sign-off fast),281 (global route of the release build),0,21074,136064 cells,make x4-config-signoff from a clean clone; released DEF byte-identical to x4-17; change DEF equal to config-x4; SIGNOFF PASS with 30 checks including frozen; every own check passed; whole sign-off run waited for the two-lane one; 5741 s
ci-2.1,064cdbb,CI (make ci-all) with the register change,,,,,,,,clean clone with HOME empty; 4 of 4 passed in 1734 s; two lanes 1236 s and its change at 1332 s; four lanes 1625 s and its change at 1733 s
rb-1,working tree,revision B layout trial: release 2.1 flow with the hold margin 5 and the per-layer adjustments at the floorplan,-135.3 (ECO),,+5.2 (ECO),146,0,,101453 cells,two lanes at 6 threads; 10188 hold buffers (10.0 %)
rb-1x4,working tree,revision B layout trial: release 2.1 flow on the folded RTL,-83.4 (ECO),,+5.3 (ECO),6800,0,,135857 cells,four lanes at 5 threads; 10847 hold buffers (8.0 %)
rb-2,working tree,revision B layout trial: setup alone asked of the repair after the clock tree,-19.2 (ECO),,+5.3 (ECO),,0,,101625 cells,two lanes; 10001 hold buffers (9.8 %)
rb-3,working tree,revision B layout trial: rb-2 with the kit's delay cells free,+4.8 (ECO),,+5.1 (ECO),119,0,,98176 cells,two lanes; 6398 hold buffers (6.5 %); placement check -14.8 ps
rb-3x4,working tree,revision B layout trial: rb-3's flow at four lanes,-19.6 (ECO),,+5.3 (ECO),5916,,,130836 cells,four lanes at 5 threads; 5653 hold buffers (4.3 %)
rb-4,working tree,revision B layout trial: rb-3 with hold repaired after the clock tree as before,+4.5 (ECO),,+5.5 (ECO),,,,99990 cells,two lanes; 8079 hold buffers (8.1 %)
rb-5,working tree,revision B layout trial: rb-3 with the adjustments set for global routing alone,-99.9 (ECO),,+5.4 (ECO),112,,,97973 cells,two lanes; 6782 hold buffers (6.9 %); coarse gate enable from the core reset synchroniser missed
rb-6,working tree,revision B layout trial: rb-5 at 8 threads,,,,,,,,stopped after the clock tree: identical to rb-5 up to there
rb-7,working tree,revision B layout trial: delay cells for the hold repair at global routing alone,,,,,,,,stopped at global routing with 9318 hold buffers inserted
rb-8,working tree,revision B layout trial: spare clusters; area priced at 10; scan branch rule 5 ps,+8.3 (ECO),,+6.1 (ECO),149,0,,97596 cells,two lanes at 8 threads; 5520 hold buffers (5.7 %); utilization 61.2 % of release 2.1's L
rb-8x4,working tree,revision B layout trial: rb-8's flow with the derivative's adjustments at the floorplan,-94.6 (ECO),,+5.2 (ECO),4982,,,132207 cells,four lanes at 7 threads; 6461 hold buffers (4.9 %); utilization 61.6 %; placement check -1.5 ps
rb-9x4,working tree,revision B layout trial: adjustments for global routing alone; SRAMs 50 ps ahead; branch rule 10 ps,+3.5 (ECO),,+5.5 (ECO),3755,,,130821 cells,four lanes; 4733 hold buffers (3.6 %); outline derived from the growth (312.768 um)
rb-10,a3a922f,revision B layout: the two-lane outline derived again (279.234 um),+2.2 (ECO) +4.4 (own) -9.0 (sign-off),,+5.5 (ECO) +0.3 (sign-off),86,0,,97654 cells,two lanes at 8 threads; 5340 hold buffers (5.47 %); sign-off slack missed on scan_in[11] to its chain head
rb-10x4,working tree,revision B layout: the derivative keeps release 2.1's width (312.174 um),-0.1 (ECO) -0.9 (own),,+8.2 (ECO),51,0,,133212 cells,four lanes at 7 threads; 8043 hold buffers (6.04 %); placement check +17.3 ps; coarse gate enable missed
rb-11x4,working tree,revision B layout trial: the core reset synchroniser's last stage clocked one net up the tree,-34.8 (ECO),,+8.1 (ECO),,,,,stopped after the ECO
rb-12x4,3698f1d,revision B layout: rb-10x4 with the coarse gates in SLVT and the ECO's last rounds for any gain,+6.0 (ECO) +5.8 (own) -13.0 (sign-off),,+8.2 (ECO) +8.2 (sign-off),51,0,,133112 cells,four lanes at 7 threads; 7943 hold buffers (5.97 %); utilization 61.7 %; sign-off slack missed on scan_in[12] to its chain head
rb-13,a68363d,revision B working layout: rb-10 with 25 ps kept in hand on the scan ports in the ECO,+0.6 (ECO) +4.6 (own) +2.2 (sign-off),,+5.5 (ECO) +0.3 (sign-off),86,0,,97654 cells,two lanes at 8 threads; 5340 hold buffers (5.47 %); sign-off --only slack passed; the release run's layout
rb-13x4,a68363d,revision B working layout: rb-12x4 with 25 ps kept in hand on the scan ports in the ECO,+6.1 (ECO) +6.1 (own) +6.4 (sign-off),,+8.2 (ECO) +8.2 (sign-off),51,0,,133117 cells,four lanes at 7 threads; 7947 hold buffers (5.97 %); sign-off --only slack passed; the release run's layout
release-B1-two-lane,f3f55ab,GDS and full sign-off,+0.6 (ECO) +4.6 (own) +2.2 (sign-off),,+5.5 (ECO) +0.3 (sign-off),86,0,,97654 cells,make signoff from a clean clone with build/ and HOME empty; layout equal to rb-13 (ECO and own checks read the same figures); SIGNOFF FAIL: clocks port_skew/func/SS/clk 39.6 ps against 37.0 (u_grad_in.pin_data[4]; 22 of 1021 port registers over); every other sign-off check and every own check passed; exit 2; 5096 s
release-B1-x4,f3f55ab,GDS and full sign-off,+6.1 (ECO) +6.1 (own) +6.4 (sign-off),,+8.2 (ECO) +8.2 (sign-off),51,0,,133117 cells,make x4-signoff from a clean clone with build/ and HOME empty; layout equal to rb-13x4; SIGNOFF PASS with 29 checks; own check clock-report failed: g_grad[1] clocked 4.5 ps after its input registers at the fast corner; exit 2; 7952 s (its whole sign-off run waited for the two-lane one)
rb-14,working tree,revision B layout: rb-13 with the port-register clock moves of the ECO (as at four lanes) and four final repair rounds,+1.3 (ECO) +0.6 (own) +3.9 (sign-off),,+5.5 (ECO) +0.3 (sign-off),86,0,,97658 cells,two lanes at 8 threads; 5340 hold buffers (5.47 %); sign-off --only slack and clocks passed: port skew 31.2 ps at the slow corner (u_grad_in.pin_data[112])
rb-14x4,working tree,revision B layout trial: rb-13x4 with a far tap for an SRAM clock that no tree net within 100 um serves (g_grad[1] from clknet_2_1_0 206 um off through 4 buffers),-14.7 (ECO) -15.5 (own),,+6.2 (ECO),,0,,,four lanes at 7 threads; make x4-clock-report passed (g_grad[1] 84.3 ps ahead at the fast corner); the changed tree moved four port registers in the ECO and the input-port paths of u_flow_in and u_grad_in missed setup; not kept
release-3.0-two-lane,31139c2,GDS and full sign-off,+1.3 (ECO) +0.6 (own) +3.9 (sign-off),,+5.5 (ECO) +0.3 (sign-off fast shift),86,0,15779,97658 cells,make signoff from a clean clone with build/ and HOME empty; final DEF equal to rb-14 (MD5 13f01fbc); SIGNOFF PASS with 29 checks; every own check passed; port skew 31.2 ps; exit 0; 6053 s
ci-3.0,31139c2,CI (make ci-all),,,,,,,,clean clone with HOME empty; 2 of 2 passed in 2715 s (two lanes 2173 s; four lanes 2715 s); run at nice 10 beside the whole sign-off run of release-3.0-two-lane; final DEFs equal to the release runs' by MD5
release-3.0-x4,31139c2,GDS and full sign-off,+6.1 (ECO) +6.1 (own) +6.4 (sign-off),,+8.2 (ECO) +8.2 (sign-off),51,0,,133117 cells,make x4-signoff from a clean clone with build/ and HOME empty; final DEF equal to ci-3.0's (MD5 4ed6d5ad); SIGNOFF PASS with 29 checks; own check clock-report failed on g_grad[1] (4.5 ps after its input registers at the fast corner); every other own check passed; exit 2; 9026 s (its whole sign-off run waited for the two-lane one)
r31-1,working tree,release 3.1 layout: the RTL of f909f4d (busy_status),,,,471,0,,,two lanes at 8 threads; own route check setup +4.3 ps hold +5.5 ps (functional slow) and shift hold +10.2 ps (fast); sign-off --only slack and clocks passed: setup +9.6 ps and hold +4.7 ps (shift fast) and port skew 32.9 ps; final DEF equal to release-3.1-two-lane's
r31-1x4,working tree,release 3.1 layout trial: the RTL of f909f4d at four lanes,-10.8 (ECO) -1.7 (own) -2.8 (sign-off),,+8.6 (ECO),,0,,,four lanes at 7 threads; g_grad[1] 47.8 ps ahead at the fast corner; the ECO's last rounds read s_flow_tready at -9.3 ps where sign-off read +54.2 ps and took back their repairs; sign-off setup failed on four endpoints; not kept
r31-2x4,working tree,release 3.1 ECO trial: the ECO's last rounds in a session of their own,-9.3 (ECO) -3.1 (own),,+8.6 (ECO),,0,,,same phantom on s_flow_tready; not kept
r31-3x4,working tree,release 3.1 ECO trial: output setup left out of the ECO's last rounds,+5.4 (ECO) -52.2 (own),,+8.4 (ECO),,0,,,registers met but scan_out[21] -52.2 ps and scan_out[8] -44.0 ps in the own route check; not kept
r31-4x4,working tree,release 3.1 layout: the ECO times the clk outputs 40 ps looser (ECO_OUTPUT_RELIEF),+4.2 (ECO) +4.2 (own) +0.3 (sign-off),,+7.6 (ECO) +7.6 (sign-off),98,0,,,four lanes at 7 threads; outputs +44 ps or more in the own route check; sign-off --only slack passed and clocks failed: port skew 37.7 ps at the slow corner (u_grad_in.pin_data[96]) with 18 of 1024 over; final DEF equal to release-3.1-x4's
r31-5x4,working tree,release 3.1 ECO trial: port-register clock moves within 100 um in place of 60 (PORT_ECO_REACH),+4.4 (own) +6.5 (sign-off),,+7.6 (own) +6.5 (sign-off),,0,,,the ECO foresaw port registers within 35.0 ps of the mean; sign-off --only slack passed and clocks failed: port skew 38.5 ps at the slow corner (u_grad_in.pin_data[96]) with 34 of 1024 over; not kept
release-3.1-two-lane,34db699,GDS and full sign-off,+4.3 (own) +9.6 (sign-off),,+5.5 (own) +4.7 (sign-off fast shift),471,0,15711,96813 cells,make signoff from a clean clone with build/ and HOME empty; final DEF equal to r31-1 (MD5 5bf9763f); every own check passed; SIGNOFF FAIL on record alone (excepted endpoints 4288 against 4286 recorded) with 28 checks passed; port skew 32.9 ps; 3847 hold buffers (3.97 %); exit 2; 7846 s
release-3.1-x4,34db699,GDS and full sign-off,+4.2 (own) +0.3 (sign-off),,+7.6 (own) +7.6 (sign-off fast),98,0,20780,133682 cells,make x4-signoff from a clean clone with build/ and HOME empty; final DEF equal to r31-4x4 (MD5 f1ef1d28); every own check passed (g_grad[1] 47.8 ps ahead); SIGNOFF FAIL on clocks (port skew 37.7 ps at the slow corner with 18 of 1024 over) and record (excepted endpoints 4554 against 4532) with 27 checks passed; 7195 hold buffers (5.38 %); exit 2; 11564 s (its whole sign-off run waited for the two-lane one)
r32-1x4,working tree,release 3.2 ECO trial: port-register clock moves in up to three passes on routed wires (PORT_ECO_PASSES),+0.6 (own) -0.8 (sign-off),,+7.9 (own) +2.7 (sign-off fast),,0,,,pass 2 moved u_icg_copy494 (read +39.2 ps) and u_icg_copy495; signoff --only slack and clocks: setup -0.8 ps on s_flow_tuser[0] to u_flow_in.ready_q; port skew 33.4 ps at the slow corner with 0 of 1024 over; not kept
r32-2x4,working tree,release 3.2 ECO trial: passes and port registers early of the mean with short input setup moved to later nets within 1 ps of the need,,,,,,,,u_flow_in.ready_q found no net; the rule moved u_icg_copy493 back 33 ps after the moves towards the mean and pass 3 moved it again; stopped in its finishing stages; not kept
r32-3x4,working tree,release 3.2 ECO trial: passes and port registers early of the mean with under 10 ps of input setup clocked later within half the tolerance past the mean (release configuration),+7.1 (ECO),,+7.6 (ECO),,,,,ready_q and two gradient-ingress registers clocked 17 to 19 ps later; worst port register +39.3 ps in the ECO's scale (flow extraction); kept as the release configuration
r32-4x4,working tree,release 3.2 ECO trial: registers of a gate further than 32 ps from the mean moved below their gate,,,,,,,,split u_icg_copy494's registers by 33 ps before pass 2 moved the gate; stopped during the ECO; not kept
release-3.2-two-lane-1b4d1fe,1b4d1fe,GDS and full sign-off,+9.6 (sign-off),,+4.7 (sign-off fast shift),471,0,15711,96813 cells,make signoff from a clean clone with build/ and HOME empty; final DEF equal to release 3.1's (MD5 5bf9763f); every own check passed; SIGNOFF PASS with 29 checks passed; exit 0; 7242 s
release-3.2-two-lane,bbbae1b,GDS and full sign-off,+4.3 (own) +9.6 (sign-off),,+5.5 (own) +4.7 (sign-off fast shift),471,0,15711,96813 cells,make signoff from a clean clone with build/ and HOME empty; final DEF equal to release 3.1's (MD5 5bf9763f); every own check passed; SIGNOFF PASS with 29 checks passed; port skew 32.9 ps; 3847 hold buffers (3.97 %); exit 0; 7368 s
release-3.2-x4,bbbae1b,GDS and full sign-off,+5.3 (own) +6.9 (sign-off),,+7.6 (own) +7.6 (sign-off fast),98,0,20778,133681 cells,make x4-signoff from a clean clone with build/ and HOME empty; final DEF equal to r32-3x4 (MD5 dc0210e0); every own check passed (g_grad[1] 47.8 ps ahead); SIGNOFF PASS with 29 checks passed; port skew 33.9 ps at the slow corner (u_out.slot0_data_q[62]); 7194 hold buffers (5.38 %); exit 0; 10779 s (its whole sign-off run waited for the two-lane one)
release-3.2-two-lane-9b31a8e,9b31a8e,GDS and full sign-off,+9.6 (sign-off),,+4.7 (sign-off fast shift),471,0,15711,96813 cells,make signoff from a clean clone with build/ and HOME empty; final DEF equal to release 3.1's (MD5 5bf9763f); every own check passed; scan-sim on the routed netlist 32 of 32 chains and its self-test passed; SIGNOFF PASS with 29 checks passed; exit 0; 4686 s
release-3.2-x4-9b31a8e,9b31a8e,GDS and full sign-off,+6.9 (sign-off),,+7.6 (sign-off fast),98,0,20778,133681 cells,make x4-signoff from a clean clone with build/ and HOME empty; final DEF equal to release-3.2-x4's (MD5 dc0210e0); every own check passed; scan-sim on the routed netlist 32 of 32 chains and its self-test passed; SIGNOFF PASS with 29 checks passed; port skew 33.9 ps; exit 0; 6902 s
