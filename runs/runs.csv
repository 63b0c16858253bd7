run,date,source,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cells,area_um2,note
r01,2026-12-25,permutation core alone,synthesis,1,0,,,,46554,5350,SBOX_UNITS=2; N=1 35624 cells; N=3 54599 cells
r02,2026-12-25,RTL before the timing fixes (commit cc545f2 with later edits to the scoreboard),placement,-188.7,-95.9,17.2,,,120706,28297,first full-size placement; 109487 cells from synthesis
r03,2026-12-25,commit d16fc63,placement,26.4,0.0,19.4,,,123675,29234,placed and repaired; SLVT 11.2%; perm region peak 60.9%
r03,2026-12-25,commit d16fc63,clock tree,17.5,0.0,5.4,,,129269,29957,hold +20.7 ps at SS and +5.4 ps at FF; SLVT 11.6%; perm region peak 65.7%
r04,2026-12-25,commit 299f976,clock tree,15.6,0.0,6.3,,,129562,,hold +20.2 ps at SS and +6.3 ps at FF; stacks one above the other; lane network padded
r04,2026-12-25,commit 299f976,global route,-25.9,-0.647,-20.3,0,,,,estimate; after repair and a second global route: 1 gcell edge over, setup -20.3 ps, hold FF -17.9 ps
r04,2026-12-25,commit 299f976,detailed route,17.2,0.0,3.8,1,0,131812,,extracted in the flow; 0 router and 0 antenna violations; wire 1574597 um; 887659 fillers
r05,2026-12-25,commit 299f976,sign-off,29.0,0.0,1.9,,0,131812,,whole signoff run of r04's layout: slack and electrical pass at SS and FF in both modes; fails crossings (reset copies), lvs wells (fixed in 9193a42) and ir (17.23% on VDD)
r06,2026-12-26,RTL of commit c64b3e3 with the grid of commit ab5075b,detailed route,11.7,0.0,-8.1,4,0,,,extracted in the flow; hold missed at FF on scan paths; 2 gcells over at global route and 4 after repair
r06,2026-12-26,same layout,sign-off (ir grid drc lvs routing),,,,,0,,,IR 1.93% VDD and 1.81% VSS at 100 mW; grid drc lvs routing pass; crossings and structure pass
r07,2026-12-26,commit 91235fc,clock tree,13.0,0.0,6.4,,,127894,,hold +15.2 ps at SS; SLVT 11.9%; lane region peak 62.0%
r07,2026-12-26,commit 91235fc,detailed route,0.3,0.0,1.7,0,0,,,extracted in the flow; no gcell over at either global route
r07,2026-12-26,commit 91235fc,ECO,8.2,0.0,7.3,0,0,,,1129 hold buffers for a 5 ps margin; hold +26.4 ps at SS
r07,2026-12-26,commit 91235fc,sign-off,15.3,0.0,7.1,,0,131597,18358,whole signoff run: SIGNOFF PASS; IR 1.98% worst rail; 101.6 mW
r08,2026-12-26,commit f6c5876 from the placement of r07,clock tree,26.9,0.0,7.8,,,126097,,chains stitched again in clock tree order; 1174 hold buffers at this stage (r07: 3153)
r08,2026-12-26,commit f6c5876 from the placement of r07,detailed route,3.3,0.0,7.0,0,0,,,extracted in the flow; no gcell over at either global route
r08,2026-12-26,commit f6c5876 from the placement of r07,ECO,3.1,0.0,9.8,0,0,,,188 hold buffers added; 1931 in all (r07: 6491); 44 on shift paths
r08,2026-12-26,commit f6c5876 from the placement of r07,sign-off,23.5,0.0,9.8,,,,,signoff --only slack and electrical passed; hold +33.4 ps at SS
r09,2026-12-26,r08 with clock_tree_synthesis -max_skew 30,ECO,14.1,0.0,10.5,0,0,,,not taken: core_clk latency 598 ps (r08 419); 2848 hold buffers
r10,2026-12-26,commit 05c65f5 (clean build),sign-off,,,,0,,,,stopped: equiv failed on 39 registers behind a shared buffer at old chain ends
r11,2026-12-26,commit 379ea06 (clean build),ECO,17.7,0.0,10.1,0,0,,,flow extraction; 1906 hold buffers (45 on shift paths)
r11,2026-12-26,commit 379ea06 (clean build),sign-off,21.8,0.0,10.9,,0,127203,18089,whole signoff run: SIGNOFF PASS (lock N/A outside the project folder); IR 1.96% worst rail; 102.0 mW; own and view checks pass
r12,2026-12-26,commit a6dc53b (clean build; release 1.0),sign-off,21.8,0.0,10.9,,0,127203,18089,signoff --release: SIGNOFF PASS with lock and record; own and view checks pass; same final DEF as r11
r13,2026-12-26,release 1.0 (sign-off output of run r12),power breakdown,,,,,,127203,18089,instances 72.0 mW plus the 30.0 mW SRAM allowance; SRAM clock pins 25.3 mW with the macros used in under 1% of cycles
r14,2026-12-26,commit f28293b (clean build; SRAM clock gates),ECO,6.8,0.0,11.1,1,0,,,flow extraction; 2144 hold buffers; one lane network gcell over capacity after the repaired global route
r14,2026-12-26,commit f28293b (clean build; SRAM clock gates),sign-off,13.5,0.0,10.9,,0,128646,18046,signoff --record: SIGNOFF PASS; 78.6 mW; IR 2.24% worst rail; own checks failed at the clock gate check (fixed in b4e2616) and the target check (lane overflow; fixed in 19e2a13)
r15,2026-12-26,commit 6c2d4e7 (clean build; first release commit of 1.1, replaced by d74975c),sign-off,18.0,0.0,11.1,0,0,,,signoff --release stopped after electrical failed: 19 scan enable pins at up to 339 ps against 320 ps after the gcell spreading; fixed in 99a54ab
r16,2026-12-26,commit d74975c (clean build; release 1.1),sign-off,17.2,0.0,11.1,0,0,128334,18018,signoff --release: SIGNOFF PASS with lock and record; 78.5 mW; IR 2.25% worst rail; own and view checks pass
r17,2026-12-26,SRAM wrappers of commit d74975c against a6dc53b,wrapper proof,,,,,,,,make wrapper-equiv: both wrappers proved equal to their 1.0 wrappers and to the 1.1 RTL with the macro models built in (four jobs exit 0)
r19,2026-12-26,work tree after 6e6afc5 (unit clusters by the unit's part of the floorplan; trial),ECO,9.4,0.0,10.7,2,0,,,flow timing; target check failed: lane network peak 87.1% (the second sequencer's cluster in the lane network) and 2 gcells over capacity; not taken
r20,2026-12-26,work tree after 6e6afc5 (intake and node port clusters east of the fence, walker and scoreboard west; trial),ECO,2.0,0.0,11.0,0,0,,,flow timing; target check failed: lane network peak 75.0% at grid cluster e4; 3938 hold buffers; not taken
r18,2026-12-26,commit 6e6afc5 (clean checkout; spare cells),sign-off,17.5,0.0,10.3,0,0,,18309,signoff --record: SIGNOFF FAIL on equiv (43 spare flops behind buffered scan links undecided); 75.1 mW; IR 1.94% worst rail; own checks pass; view check failed on scan_out[15] (cfg chain ended on a spare flop); fixed in run r21
r21,2026-12-26,work tree after e2554e5 (spare flops at the end of the scan order; four trials),ECO,18.1,0.0,9.1,0,0,,,flow timing; signoff --only equiv: PASS; earlier trials (spares beside a functional flop of their tree net; links set dont_touch) left hold buffers or clock-stage hold misses on the spare links
r22,2026-12-26,commit b4d4fdb (clean build; release 1.2),sign-off,27.3,0.0,8.9,0,0,130905,18289,signoff --release: SIGNOFF PASS with lock and record; 74.9 mW; IR 1.95% worst rail; 1292 spare cells in 68 clusters; own and view checks pass
r23,2026-12-26,work tree after 09f3597 (release 1.3 FULL change on 23 spares; then 25),ECO,27.3,0.0,10.5,0,0,130905,,signoff --only equiv (before routing) and equiv/structure/frozen/slack: PASS; 43 nets rerouted; own checks pass; view check failed on s_axi_araddr hold model (+3.92 ps); fixed with the regs cluster's two buffers on the read term
r24,2026-12-26,work tree after 524e882 (release 1.3 change; 25 spares; 45 nets),sign-off,27.3,0.0,10.4,0,0,130905,18289,signoff --record: SIGNOFF FAIL on electrical (slew of three long nets up to 0.511 ns); 74.94 mW; IR 1.95%; fixed with spare repeaters and two more read-term buffers (32 spares; 56 nets); final layout: equiv/frozen/electrical/slack PASS; views pass
r25,2026-12-27,commit f09c491 (clean build; release 1.3),sign-off,27.3,0.0,10.4,0,0,130905,18289,signoff --release: smu_eco1 SIGNOFF PASS (30 checks; frozen; 56 nets rerouted; 0 cells changed); 74.94 mW; IR 1.95%; 1.2 sign-off stopped by the kernel for memory when both ran side by side and run again alone: SIGNOFF PASS with the record check; own and view checks of both layouts pass
r26,2026-12-27,commit 8277ba2 (release 1.3 RTL with FULL written in; clocks at 833 and 1666 ps),final,8.5,0.0,11.5,0,0,128795,,trial at 833 ps before any fix: 2149 endpoints below zero at global placement (loop 1243 at -196.1; lane sum 5 at -30.0); none after placement repair; flow eco +14.0 ps; signoff --only slack/electrical PASS (+8.5 ps setup; +11.5 ps hold); cells from the clock stage
r27,2026-12-27,commit 73c48f4 (prefix add_mod; drain skid loads on every push),final,9.3,0.0,9.1,0,0,128342,,signoff --only slack/electrical PASS (+9.3 ps setup SS; +9.1 ps hold FF); flow eco +6.0 ps; drain_ready +76.5 ps and lane sum +108.8 ps (r26: +20.4 and +42.3); 111884 cells synthesized; cells from the clock stage
r28,2026-12-27,commit 91cd2a5 (layout of r27 rebuilt at eight threads),sign-off,9.3,0.0,9.1,0,0,129976,18281,signoff --record: SIGNOFF PASS (28 checks; goals 8 of 8 with the period goals); 78.01 mW; IR 2.16% VSS / 1.68% VDD; SLVT 15.1%; lane network peak 74.5%; 2797 hold buffers; own and view checks pass; LEF and pin lists equal to 1.3's
r29,2026-12-27,commit b11e67e (clean build; release 2.0),sign-off,9.3,0.0,9.1,0,0,129976,18281,signoff --release: SIGNOFF PASS with lock and record (29 checks; goals 8 of 8); final DEF and LEF equal to r28's; 78.01 mW; IR 2.16% worst rail; own and view checks pass; make exited 0
r30,2026-12-27,commit 1f74e78 (sources of release 2.0 at b11e67e; clean build),power,6.0,0.0,9.4,0,0,129976,,2.0 baseline for release 2.1: signoff --only power 78.014 mW (equal to r28); instances 48.0 mW; ungated registers by load condition: rare 6444 (9.1 mW); every cycle by design 1024 (1.5 mW); often 2289 (4.4 mW); wns and hold from the flow on the ECO database
r31,2026-12-27,commit d502846 (31 register group gates; spares and flow of 2.0),final,0.8,0.0,7.6,3,0,132434,,first gated netlist: signoff --only power 63.656 mW at its own workload (r30 78.014); worst new enable +44.2 ps at the clock stage and +41.4 ps on the ECO database; lane network peak 66.4% but 3 gcells overflow beside spare cluster d5; wns and hold from the flow; cells from the final DEF
r32,2026-12-27,trials of the spare room search off the lane bins (A: release 2.0 RTL; B and C: commit d502846),final,9.8,0.0,9.1,1,0,133873,,A: lane peak 81.9% in a bin without spares; B: lane bins rejected: 78.0% with clusters d4 seq0 seq1 in one bin and 1 gcell over capacity (flow eco -3.5 ps); C: neighbour bins rejected too: 79.9% in the same bin (flow eco +9.8 ps and hold +9.1 ps shown); cells of B
r33,2026-12-27,commit 770a62e (release 2.1 sources; spare search with cluster spacing),sign-off,7.4,0.0,11.0,0,0,133816,18703,signoff --record: SIGNOFF PASS (28 checks; goals 8 of 8 with power at most 70.0 mW); 63.26 mW; IR 2.79% VSS / 2.67% VDD; clock power 10.39 mW; lane network peak 68.0%; same final DEF as the four-thread trial
r34,2026-12-27,commit 762f015 (clean build; release 2.1),sign-off,7.4,0.0,11.0,0,0,133816,18703,signoff --release: SIGNOFF PASS with lock and record (29 checks; goals 8 of 8); final DEF equal to r33's; 63.26 mW; IR 2.79% worst rail; own and view checks pass; make exited 0
r35,2026-12-27,commit 762f015 (release 2.1 layout; clock stage and ECO database read),analysis,7.4,0.0,11.0,0,0,133816,18703,core_clk latency by clock gate group at SS/TT/FF: skew 56.7/54.9/52.9 ps at the clock stage and 108.6/92.1/81.9 ps on the ECO database (these scripts); late groups are spread groups whose gates and leaves the fence pushes to its edges; hold buffers 4986 with 2192 on intake queue to slot and sequencer group 3 to forward entry paths; worst 15 um window of clock tree cells 1.114 mW; wns and hold from r33
r36,2026-12-27,commit 762f015 (release 2.1 layout; goals of 2.2),sign-off (clocks slack ir goals),7.4,0.0,11.0,0,0,133816,18703,new goals fail on 2.1: clock_skew_ns 0.0978 (worst of every mode and corner; FF 79.2 ps); port_skew_ns 0.0376; ir_drop_pct 2.79; setup goals pass; hold buffer target fails at 4986 and on three bad reports
r37,2026-12-27,trials of the clock stage on the 2.1 sources (A to F),eco,4.1,0.0,9.0,0,0,,,fence lifted for the tree build: skew after routing 81.9 ps at SS (2.1: 108.6 by the same script) with 1164 tree buffers; double-width rule 68.8 ps; gates held where placement put them 61.6 ps and 4260 hold buffers (trial E shown); sink clusters of 15 um no gain; a 30 ps skew bound gave 22 levels and 758 to 803 ps; str0 read nets of 532 to 582 ps wire in trials A C F
r38,2026-12-27,trial E with early gated groups delayed in the ECO stage,final,4.3,0.0,9.0,0,0,,,5 delay cells above gates (bridge; dirty group summaries; three SRAM gates); skew 59.2/48.0/45.0 ps at SS/TT/FF by the flow's extraction; SRAM clock pins -1.5 to +12.6 ps of the registers' mean; 4294 hold buffers; worst gate enable +15.4 ps; clock power at the clock stage 5.13 mW (2.1: 10.27)
r39,2026-12-27,r38 with the route stage's hold margin at -0.5 ps,final,3.5,0.0,8.2,0,0,,,route stage no longer pads 2208 narrow hold ends; 2896 hold buffers (1121 port inputs; 1367 functional); skew 62.4/47.5/42.9 ps; 10 delay cells; worst gate enable +42.2 ps; moving late gates up a tree level tried and dropped (66.4 ps; 3107 buffers)
r40,2026-12-27,commit 4c7bee6 (layout of r39),sign-off,9.2,0.0,7.7,0,0,131352,18468,signoff --record: SIGNOFF FAIL on one goal (port_skew_ns 29.2 ps against 25); clock skew 55.6 ps; IR 1.12%; power 58.06 mW; clock power 5.01 mW; 2896 hold buffers; own checks views and view check pass; LEF and pin lists equal 2.1s
r41,2026-12-27,r40 with one delay cell in front of five early ungated leaves,sign-off (clocks slack),9.2,0.0,7.7,0,0,,,signoff --only clocks,slack: SIGNOFF PARTIAL with both passed; port register spread 17.5 ps (r40: 29.2); clock skew 47.1 ps (r40: 55.6); 2886 hold buffers; power IR goals and record not run on this layout
r42,2026-12-28,layout of commit bb8eb94 rebuilt; shift mode with scan_en timed,eco,,,,,,,,scan_en setup +1101.7 ps at SS (1519.0 ps inside the block) and hold +10.6 ps at FF; before: no path from scan_en timed in either mode; shift WNS 2440.7 to 1101.7 ps; no repair needed
r43,2026-12-28,sources of commit 833b6f2 (drain register; walk step counter; scan_en timed in shift),sign-off,1.9,0.0,6.9,0,0,133445,18622,signoff --record: SIGNOFF FAIL on slew (one SRAM data net 320.6 ps against 320) and three goals (clock skew 60.7 ps; port register spread 35.0 ps in shift and 25.8 ps functional; setup +1.9 ps from drain_ready); 4751 hold buffers against 3000; power 57.68 mW; IR 1.10%; own checks views and view check pass except the hold buffer target
r44,2026-12-28,commit 8f44b46 (r43 layout with the slew stage; one BUFx2 made BUFx3),sign-off,1.9,0.0,6.9,0,0,133445,18622,signoff --record: SIGNOFF OPEN with only the goals open (clock skew 60.7 ps; port register spread 35.0 ps; setup +1.9 ps); electrical passes; figures equal to r43; own checks views and view check pass except the hold buffer target (4751)
r45,2026-12-28,sources of commit 2780dc7 (drain register without its reset term),eco,-88.9,-0.502,3.1,0,0,,,flow only: structure SRAM 0 read nets routed in short pieces (391 vias on 243 um); setup -88.9 ps from u_str0 rd_out[17] to the walker; drain_ready +8.6 ps in the flow
r46,2026-12-28,sources of commit 9b52313 (r45 with detoured nets routed again and the hold ends of the slew stage),sign-off (clocks slack),10.8,0.0,10.6,0,0,133928,,signoff --only slack: PASS (setup +10.8 ps SS; hold +10.6 ps FF); --only clocks on the layout before the slew stage's one delay cell: PASS with clock skew 72.0 ps and port register spread 44.4 ps shift / 28.1 ps functional (goals not run); 4138 hold buffers; own checks views and view check pass except the hold buffer target; power IR DRC LVS electrical and goals not run on this layout
r47,2026-12-28,commit 4333681 (layout of commit 9b52313; clean checkout),sign-off,10.8,0.0,10.6,0,0,133928,18664,signoff --record: SIGNOFF OPEN with only two goals open (clock skew 72.0 ps; port register spread 44.4 ps in shift); setup goal passes at +10.8 ps; power 57.94 mW; clock power 4.86 mW; IR 1.11%; DRC and LVS clean; final DEF equals r46s; own checks views and view check pass except the hold buffer target (4138)
r48,2026-12-28,scripts of commit 69255e9 on 4333681 (the tree balanced by gate moves and leaf sizes; clean checkout),sign-off,8.1,0.0,5.2,0,0,133555,18655,trials 1 to 6 on the flow then signoff --record: SIGNOFF FAIL on the goals alone (port register spread 31.7 ps in shift; the clock skew goal passed at 55.5 ps and its pending row had nothing under it); power 57.82 mW; clock power 4.71 mW; IR 1.10%; clock pin slew 59.7 ps against 60; own checks views and view check pass except the hold buffer target (4033)
