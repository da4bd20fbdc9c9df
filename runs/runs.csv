run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
02,2026-12-20,4dd15a4,tau_tile,place,-0.03,-0.03,0.03,,,349851,25050,registered column number; placement as committed; flow edits committed later in ff96cd7
02,2026-12-20,4dd15a4,tau_tile,grt,-4.26,-154.81,,22,,349851,25050,same placement; Metal3 adjustment 0.5; 4.2 mm detours; flow edits committed later in ff96cd7
02,2026-12-20,4dd15a4,tau_tile,grt,-0.41,-3.67,,0,,349851,25050,same placement; Metal3 adjustment 0.15; flow edits committed later in ff96cd7
03,2026-12-20,4dd15a4,tau_tile,place,0.03,0.00,0.05,,,350194,25067,gate clocks 0.6 ns early at placement; slew margin 60%; flow edits committed later in ff96cd7
03,2026-12-20,4dd15a4,tau_tile,cts,-0.06,-0.10,0.02,,,389035,26390,balanced levels; 259 hold buffers; column register 0.17 ns late; flow edits committed later in ff96cd7
03,2026-12-20,4dd15a4,tau_tile,grt,-0.14,-0.61,0.01,0,,389768,26460,first global-route stage; utilization 55.0%; flow edits committed later in ff96cd7
03,2026-12-20,4dd15a4,tau_tile,route,,,,0,6,389768,26460,detailed routing stopped at 52 min in iteration 10 with 6 violations; filler included; flow edits committed later in ff96cd7
04,2026-12-20,ff96cd7,tau_tile,place,-0.01,-0.09,0.05,,,350878,25156,core 850.56 x 850.50 um; gate clocks 0.7 ns early
04,2026-12-20,ff96cd7,tau_tile,cts,-0.02,-0.05,0.02,,,389866,26489,column register trimmed by one delay buffer; 269 hold buffers
04,2026-12-20,ff96cd7,tau_tile,grt,-0.13,-0.20,0.02,0,,390559,26555,utilization 54.0%; 46 diodes
05,2026-12-20,1f50567,tau_block,place,0.64,0.00,-0.22,,,250166,14176,ingress beside the banks; routability mode; 17 min
05,2026-12-20,1f50567,tau_block,place,0.49,0.00,-0.33,,,249119,14143,ingress beside the banks; plain placement; 6 min
05,2026-12-20,1f50567,tau_block,place,-0.01,-0.01,-0.32,,,249317,14136,ties beside their pins; repair before legalization
05,2026-12-20,1f50567,tau_block,place,0.81,0.00,-0.41,,,248373,14018,committed flow; 99.91 um channels; repair after legalization; hold on ideal clocks
06,2026-12-20,,tau_block,grt,,,,20630,,,,trial placement of a netlist from before the n+3 BIST read; ingress level with the banks; 2 iterations
06,2026-12-20,1f50567,tau_block,grt,,,,12228,,250166,14176,ingress beside the banks; routability mode; 2 iterations
06,2026-12-20,1f50567,tau_block,grt,,,,16020,,249119,14143,ingress beside the banks; 2 iterations
06,2026-12-20,1f50567,tau_block,grt,,,,11662,,,,blockages beside the banks; 120 um channels; 2 iterations
06,2026-12-20,1f50567,tau_block,grt,,,,20142,,246007,13929,blockages; 100 um channels; ties left to the placer; 2 iterations
06,2026-12-20,1f50567,tau_block,grt,,,,2456,,249317,14136,ties beside their pins; 120 um channels; 2 iterations
06,2026-12-20,1f50567,tau_block,grt,,,,2956,,247134,13934,ties beside their pins; 100 um channels; 2 iterations
06,2026-12-20,1f50567,tau_block,grt,-1.73,-9.52,,879,,248373,14018,committed flow; 30 iterations; no repair on the routes
05,2026-12-20,1f50567,tau_block,grt,0.35,,,879,,,,repair estimate on the unrepaired routes; incremental reroute stopped after 45 min
07,2026-12-20,1f50567,tau_tile,grt,-0.01,-0.01,0.03,0,,396680,26837,run 04's tree routed again; nets split at 400 um with 313 buffers; cell utilization 54.8%; 16 diodes
07,2026-12-20,1f50567,tau_tile,route,,,,0,4,396680,26837,stopped at about 70 min in iteration 20; 4 Metal2 spacing markers at one gated clock root net
07,2026-12-20,1f50567,tau_tile,route,,,,0,4,396680,26837,marked nets rerouted twice; same 4 markers; the clock net's double-spacing rule is the cause
08,2026-12-20,7b14b98,tau_block,place,0.78,0.00,-0.30,,,250913,14364,margin south of the south bank open; scan_enable buffered; read gates beside B_CLK; hold on ideal clocks; flow edits committed later
08,2026-12-20,7b14b98,tau_block,cts,-0.11,-0.21,0.03,,,287445,15974,macro clock pins hung after the tree; 681 hold buffers; tile latency 0 from the placed views; flow edits committed later
08,2026-12-20,7b14b98,tau_block,grt,-0.07,-0.09,-0.11,758,,304625,18426,Metal3 at 70%; 5 iterations and two full routes in 8 min; 2135 diodes; 223 more hold buffers; flow edits committed later
08,2026-12-20,7b14b98,tau_block,route,0.16,0.00,-0.23,,16,304625,18426,8 iterations in 20 min; extracted SPEF; hold misses at the SRAM A-side inputs (-0.07 at fast); ALLOW_ROUTE_MARKERS=1; flow edits committed later
09,2026-12-21,4babe39,tau_block,grt,-0.18,-0.27,-0.08,708,,,,run 08's tree; open strips of the tiles' outlines obstructed (90); 402 hold buffers; 0 antenna violations; flow edits committed later
09,2026-12-21,4babe39,tau_block,route,0.53,0.00,-0.25,,3,,,8 iterations in 14 min; no marker over a tile; 3 Metal5 shorts over SRAMs; nominal extraction; ALLOW_ROUTE_MARKERS=1; flow edits committed later
09,2026-12-21,4babe39,tau_block,eco,0.24,0.00,-0.02,,2,,,extraction scaled 1.12 slow and 0.88 fast; 112 hold buffers; block routed again twice; 70 diodes; 9 antenna nets and 2 Metal5 shorts left; hold +0.13 slow; flow edits committed later
10,2026-12-21,b22fff9,tau_tile,route,,,,,4,396691,26839,20 iterations in 85 min and three antenna rounds (2 diodes; two rounds needless); same 4 Metal2 markers at one gated clock root; route report unannotated
10,2026-12-21,b262ae8,tau_tile,eco,-0.080,,-0.022,,4,396691,26839,extracted and scaled 1.12 slow and 0.88 fast before repair; stopped on DRT-1010 when routing the repaired tile in a new session
10,2026-12-21,aacbc62,tau_tile,final,,,,,4,396691,26839,TILE_FINAL_FROM=route; 398700 sites filled; GDS streamed; views written one corner a session
10,2026-12-21,4c9b2b8,tau_tile,signoff,-0.017,-0.017,0.007,,0,396690,26839,"whole sign-off run on the tile of run 10 without its ECO; FAIL on gatesim, parasitics, slack, electrical, record; IR 0.12%; 22 min"
11,2026-12-21,c7bcb61,tau_block,cts,0.09,0.00,0.03,,,,,run 10's routed tile views; tile latency 1.710 slow and 0.752 fast; 908 hold buffers
11,2026-12-21,c7bcb61,tau_block,grt,0.12,0.00,-0.11,650,,,,164 hold buffers; 1966 diodes at the tiles' pins and 167 more
11,2026-12-21,c7bcb61,tau_block,route,0.47,0.00,-0.40,,6,,,8 iterations; nominal extraction; 8 threads
11,2026-12-21,c7bcb61,tau_block,eco,-0.176,-1.299,-0.028,,12,,,hold-only repair then two whole-block routes; hold +0.036 slow; 9 antenna nets
11,2026-12-21,13604de,tau_block,signoff,-0.042,,-0.194,,6,309950,,first whole sign-off of the block; 21 groups pass incl. drc and lvs; removal miss in shift mode; 45 min
12,2026-12-21,1fd7e04,tau_tile,grt,-0.14,,,0,,,,ports buffered; 5.5 ns configuration budget; stopped and rerun with 4.5 ns
12,2026-12-21,dfafd88,tau_tile,place,0.44,0.00,0.09,,,353567,,290 input and 35 output buffers; core 857.76 x 858.06 um
12,2026-12-21,dfafd88,tau_tile,cts,0.04,0.00,0.02,,,392039,,no clock spacing rule; 260 hold buffers
12,2026-12-21,dfafd88,tau_tile,grt,0.09,0.00,0.05,0,,399034,,two setup passes with 0.1 ns margin; hold margin 0.05; utilization 54.2%
12,2026-12-21,dfafd88,tau_tile,route,-0.037,-0.037,0.023,,0,399034,,0 markers in 24 min; one diode; extracted and scaled
12,2026-12-21,75fcdc3,tau_tile,eco,0.13,0.00,0.03,,0,399065,26947,1 gate upsized and 1 hold buffer; whole tile routed twice from guides in 55 min
12,2026-12-21,75fcdc3,tau_tile,signoff,0.124,,0.068,,0,399065,26947,whole sign-off on the ECO tile in its own folder; open only parasitics (net4856) and record
13,2026-12-21,2c0a8aa,tau_tile,signoff,-0.032,-0.032,0.049,,0,399039,26945,make signoff with TILE_FINAL_FROM=route; open: slack and parasitics; 25 min
13,2026-12-21,2c0a8aa,tau_block,cts,-0.01,-0.01,0.03,,,,,tile latency 1.785 slow and 0.782 fast; 19 late leaves moved
13,2026-12-21,2c0a8aa,tau_block,grt,-0.43,-0.96,-0.36,697,,,,setup and hold repair stopped short
13,2026-12-21,2c0a8aa,tau_block,route,-0.54,-1.02,-0.26,,7,,,8 iterations; nominal extraction
13,2026-12-21,2c0a8aa,tau_block,eco,-0.268,-1.015,0.028,,14,,,378 cells; two whole-block routes; 13 antenna nets
14,2026-12-21,95069dd,tau_tile,eco,0.13,0.00,0.03,,0,399065,26947,clean make signoff; same tile as run 12 through its ECO
14,2026-12-21,95069dd,tau_tile,signoff,0.124,,0.068,,0,399065,26947,open only parasitics (net4856) and a stale pending row
14,2026-12-21,95069dd,tau_block,grt,-0.06,-0.06,-0.14,683,,,,12 late leaves moved at the tree stage
14,2026-12-21,95069dd,tau_block,route,-0.23,-0.23,-0.34,,8,,,nominal extraction
14,2026-12-21,95069dd,tau_block,eco,0.082,0.000,-0.021,,14,,,399 cells; two whole-block routes; 16 antenna nets
14,2026-12-21,95069dd,tau_block,signoff,0.107,,0.007,,6,,,22 groups pass; open routing antenna clocks electrical levels
15,2026-12-21,f8fe18d,tau_tile,signoff,0.124,,0.068,,0,399065,26947,run 14's ECO tile finished with the split-net repair; SIGNOFF PASS
15,2026-12-21,f8fe18d,tau_block,grt,-0.18,-2.36,-0.21,687,,,,17 leaves driven again on global routes
15,2026-12-21,f8fe18d,tau_block,route,0.13,0.00,-0.49,,2,,,nominal extraction
15,2026-12-21,f8fe18d,tau_block,eco,0.105,0.000,-0.009,,4,,,321 cells; electrical round of 15 cells; three antenna rounds leave 9 nets
15,2026-12-21,f8fe18d,tau_block,signoff,0.155,,0.037,,0,,,23 groups pass; open antenna (9 nets) and clocks (port skew 0.556 ns; slew 195 ps)
16,2026-12-21,d70849e,tau_tile,eco,0.18,0.00,0.04,,0,,,incremental ECO on run 15's route; 8 nets rerouted in 11 min on 4 threads; sign-off setup +0.171 hold +0.070 (timing routing antenna groups)
16,2026-12-21,0eeb313,tau_block,grt,-0.03,,-0.03,704,,,,gates placed among their registers and hung on the free tree; trial on run 15's placement
16,2026-12-21,0eeb313,tau_block,route,-0.38,,-0.37,,1,,,same trial; scaled extraction; clock slew 79 ps at typical; port skew 0.432 ns
16,2026-12-21,a821cc9,tau_block,grt,-0.40,-3.63,-0.28,0,,,,Metal5 closed over the SRAMs; TopMetal1 pitch 75.6 um; trial on run 15's views
16,2026-12-21,a821cc9,tau_block,route,-0.09,,-0.25,,0,,,same trial; nominal extraction; 30 antenna nets
16,2026-12-21,44e465a,tau_block,eco,0.104,0.000,-0.023,,6,,,incremental ECO on run 15's route; 24 min on 4 threads; antenna 43 to 0 in one round; sign-off setup +0.154 hold +0.059 and 1 Metal5 short
16,2026-12-21,8209fe2,tau_tile,route,0.06,,0.03,,0,,,combined build from synthesis; sign-off's library; the ECO found nothing to mend
16,2026-12-21,8209fe2,tau_block,grt,-0.06,,-0.08,0,,,,combined build; 6374 diodes before the last global route
16,2026-12-21,8209fe2,tau_block,route,-0.16,,-0.22,,0,,,combined build; nominal extraction; 0 antenna nets
16,2026-12-21,8209fe2,tau_block,eco,,,,,,,,combined build; 853 buffers for fanout counted with the diodes; legalization failed (DPL-0036)
16,2026-12-21,546762a,tau_block,grt,-0.40,,-0.26,0,,,,combined build without the diodes; worst path reset synchronizer to a writer's address register (recovery)
16,2026-12-21,546762a,tau_block,route,-0.00,,-0.24,,0,,,combined build without the diodes; nominal extraction; 30 antenna nets
16,2026-12-21,546762a,tau_block,eco,-0.311,-1.633,-0.196,,,,,combined build; 90 electrical and 32 hold buffers; legalization failed on hold8763 (DPL-0036)
17,2026-12-21,ec531f1,tau_tile,grt,-0.08,-0.48,0.05,0,,,,make signoff from an empty build folder
17,2026-12-21,ec531f1,tau_tile,route,0.06,0.00,0.03,,0,,,
17,2026-12-21,ec531f1,tau_tile,signoff,0.066,0.000,0.037,,0,757361,26681,SIGNOFF PASS; release bars PASS
17,2026-12-21,ec531f1,tau_block,grt,0.07,0.00,-0.06,0,,,,long register clock wires split at the tree stage
17,2026-12-21,ec531f1,tau_block,route,-0.06,-1.33,-0.29,,0,,,nominal extraction; 21 antenna nets
17,2026-12-21,ec531f1,tau_block,eco,-0.157,-4.632,0.002,,0,,,347 cells; antenna 76 to 0 nets in two rounds; legalized
17,2026-12-21,ec531f1,tau_block,signoff,-0.135,-3.304,-0.180,,0,7777197,19216,SIGNOFF FAIL on slack (capture from u_sram6; input hold; rst_n removal) and clocks (port skew 0.578 ns)
16,2026-12-21,13986b7,tau_block,eco,0.123,0.000,0.015,,0,,,combined build's ECO again with the 450 um legalization reach; antenna 53 to 0 nets in three rounds
16,2026-12-21,13986b7,tau_block,signoff,0.126,0.000,0.015,,,7777197,19195,combined build; layout and timing groups only; one clock pin at 179 ps; port skew 0.465 ns
19,2026-12-22,10e7e47,tau_tile,signoff,0.066,0.000,0.037,,0,757361,26681,new machine; same figures as run 17; SIGNOFF PASS
19,2026-12-22,10e7e47,tau_block,route,0.04,0.00,-0.20,,0,,,nominal extraction; 23 antenna nets; run stopped here
19,2026-12-22,10e7e47,tau_block,eco,0.421,0.000,0.051,,0,,,trial of the ECO passes on run 19's route; three passes; antenna 55 to 0 nets
19,2026-12-22,10e7e47,tau_block,signoff,0.421,0.000,0.052,,,,,trial; timing group only; slack pass; port skew 0.607 ns at output_valid
19,2026-12-22,10e7e47,tau_block,route,-0.44,-0.44,-0.47,0,0,,,trial of lone registers on a neighbour's leaf; output_valid 0.178 ns before the mean
19,2026-12-22,10e7e47,tau_block,eco,0.033,0.000,0.053,,0,,,same trial with setup in the ECO's passes; two passes
19,2026-12-22,10e7e47,tau_block,signoff,0.033,0.000,0.053,,,,,same trial; timing group only; slack and clocks pass; port skew 0.497 ns
20,2026-12-22,7bf9261,tau_tile,signoff,0.066,0.000,0.037,,0,757361,26681,SIGNOFF PASS; --release PASS
20,2026-12-22,7bf9261,tau_block,place,0.54,0.00,-0.50,,,,,ideal clocks
20,2026-12-22,7bf9261,tau_block,cts,0.07,0.00,0.03,,,,,2 lone registers on a neighbour's leaf; 1 buffered
20,2026-12-22,7bf9261,tau_block,grt,0.29,0.00,-0.16,0,,,,two clock rounds
20,2026-12-22,7bf9261,tau_block,route,-0.44,-0.44,-0.47,,0,,,nominal extraction; 19 antenna nets
20,2026-12-22,7bf9261,tau_block,eco,0.033,0.000,0.053,,0,,,312 cells then 12; two passes; antenna 68 to 0 nets
20,2026-12-22,7bf9261,tau_block,signoff,0.033,0.000,0.053,,0,7777197,18942,SIGNOFF PASS (30 checks); --release PASS; clock_insertion 0.636 ns fails
20,2026-12-22,7bf9261,tau_block,eco,0.233,0.000,0.051,,0,,,trial of clock trims in the ECO on run 20's route; 18 tile buffers and 3 register buffers; three passes
20,2026-12-22,7bf9261,tau_block,signoff,0.233,0.000,0.051,,,,,same trial; timing group only; port skew 0.355 ns; clock_insertion 0.355 ns passes
21,2026-12-22,a1b42ac,tau_tile,signoff,0.066,0.000,0.037,,0,757361,26681,SIGNOFF PASS; --release PASS; release 1.0
21,2026-12-22,a1b42ac,tau_block,eco,0.233,0.000,0.051,,0,,,three passes; 18 tile clock buffers and 3 register buffers; antenna 68 to 0 nets
21,2026-12-22,a1b42ac,tau_block,signoff,0.233,0.000,0.051,,0,7777197,19009,SIGNOFF PASS (30 checks); --release PASS (31); every own script passes; release 1.0
22,2026-12-22,9e6ee78,tau_block,signoff,0.233,0.000,0.051,,0,7777197,19009,release 1.0 rebuilt on this machine; SIGNOFF PASS both levels; every figure equals run 21
22,2026-12-22,82a986f,tau_block,signoff,0.201,0.000,0.031,,0,,,trial with Metal5 straps and reset tree; drc FAIL (24 M5.b notches); every other check and own script passes
23,2026-12-22,111eabe,tau_block,signoff,0.200,0.000,0.031,,0,,,drc FAIL (48 TV1.a and TV1.b); tile SIGNOFF PASS; every own script passes
24,2026-12-22,f174ef4,tau_tile,signoff,0.066,0.000,0.037,,0,757361,26681,SIGNOFF PASS; --release PASS; release 1.1
24,2026-12-22,f174ef4,tau_block,signoff,0.200,0.000,0.031,,0,7777197,19062,SIGNOFF PASS (30 checks); --release PASS (31); every own script passes; release 1.1
25,2026-12-22,34eb293,tau_block,signoff,0.200,0.000,0.031,,0,7777197,19062,SIGNOFF PASS; release 1.1 rebuilt with run 24's figures; tile SIGNOFF PASS
25,2026-12-22,34eb293,tau_block_eco,signoff,0.200,0.000,0.032,,0,7777197,19069,FAIL: design; bench; coverage; mutants; gatesim; power; ir; goals for want of the patched bench copy; frozen and equiv pass
26,2026-12-22,3e683ae,tau_tile,signoff,0.066,0.000,0.037,,0,757361,26681,SIGNOFF PASS; as run 24
26,2026-12-22,3e683ae,tau_block,signoff,0.200,0.000,0.031,,0,7777197,19062,SIGNOFF PASS (30 checks); release 1.1's top as run 24
26,2026-12-22,3e683ae,tau_block_eco,signoff,0.200,0.000,0.032,,0,7777197,19069,SIGNOFF PASS (31 checks); --release PASS (32); ECO 19 added 12 removed 0 moved 45 nets rerouted; every own script passes; release 1.2
27,2026-12-23,a2d2d29,tau_tile,signoff,0.066,0.000,0.037,,0,757361,26681,SIGNOFF PASS (28 checks) with capture mode; as run 26; --release not finished (machine shut down)
27,2026-12-23,a2d2d29,tau_block,signoff,0.200,0.000,0.031,,0,7777197,19062,SIGNOFF PASS (30 checks) with capture mode; as run 26
27,2026-12-23,a2d2d29,tau_block_eco,signoff,0.200,0.000,0.032,,0,7777197,19069,SIGNOFF PASS (31 checks) with capture mode; every own script passes; --release not finished (machine shut down)
28,2026-12-23,4f763e9,tau_tile,signoff,0.066,0.000,0.037,,0,757361,26681,SIGNOFF PASS (28 checks) with capture mode; --release PASS (29); as run 27
28,2026-12-23,4f763e9,tau_block,signoff,0.200,0.000,0.031,,0,7777197,19062,SIGNOFF PASS (30 checks) with capture mode; as run 27
28,2026-12-23,4f763e9,tau_block_eco,signoff,0.200,0.000,0.032,,0,7777197,19069,SIGNOFF PASS (31 checks) with capture mode; --release PASS (32); every own script passes; release 1.3
29,2026-12-23,a40769b,tau_tile,signoff,0.041,0.000,0.035,,0,757361,26449,SIGNOFF PASS (29 checks); first spare base; ties shared; cells without fill
29,2026-12-23,a40769b,tau_block,signoff,0.144,0.000,0.050,,0,7777197,,SIGNOFF FAIL: electrical (select_clk root fanout 16) and record (new layout); metal-only trial frozen/routing/antenna PASS
30,2026-12-23,f551ef8,tau_tile,signoff,0.041,0.000,0.035,,0,757361,26449,SIGNOFF PASS (28 checks); --release PASS (29); release 1.4; cells without fill
30,2026-12-23,f551ef8,tau_block,signoff,0.086,0.000,0.051,,0,7777197,16975,SIGNOFF PASS (30 checks); --release PASS (31); own checks: clock_insertion failed on spare flops (fixed; passes on the same databases) and view check 0.6-0.7 ps over on four cand_data edges (open); cells without fill
31,2026-12-23,659be79,tau_tile,signoff,0.041,0.000,0.035,,0,757361,26449,SIGNOFF PASS (28 checks); --release PASS (29); same layout as run 30; cells without fill
31,2026-12-23,659be79,tau_block,signoff,0.228,0.000,0.031,,0,7777197,,SIGNOFF PASS (30 checks); --release PASS (31); cand_data registers at their pins, view check passes; own checks: clock_insertion 0.592 ns at slow against 0.5 (u_tile5 late), so 1.4 is not cut
32,2026-12-23,7716017,tau_tile,signoff,0.041,0.000,0.035,,0,757361,26449,SIGNOFF PASS (28 checks); --release PASS (29); same figures as runs 30 and 31; release 1.4; cells without fill
32,2026-12-23,7716017,tau_block,signoff,0.228,0.000,0.051,,0,7777197,16931,SIGNOFF PASS (30 checks); --release PASS (31); ECO brings the east tiles' clock pins forward; every own check passes (clock insertion 0.384 ns at slow); release 1.4; cells without fill
33,2026-12-24,4cea600,tau_block_eco,eco,0.248,0.000,0.054,,0,7777197,16931,forcing ECO on run 32's top (release 1.4); 60 spares used; 116 nets routed and 37 neighbours moved; 0 markers and 0 antenna nets after three spare diodes; sign-off PASS in frozen, slack, electrical, clocks, routing and antenna, and in a full run but for the record group; eco/forcing.tcl finished before the commit
34,2026-12-24,bbb2595,tau_tile,signoff,0.041,0.000,0.035,,0,757361,26449,SIGNOFF PASS (28 checks); --release PASS (29); same figures as run 32
34,2026-12-24,bbb2595,tau_block,signoff,0.228,0.000,0.051,,0,7777197,16931,SIGNOFF PASS (30 checks); the base top; final DEF equal to run 32's
34,2026-12-24,bbb2595,tau_block_eco,signoff,0.248,0.000,0.054,,0,7777197,16931,SIGNOFF PASS (31 checks); --release PASS (32); release 1.5; forcing ECO with 0 cells added or moved and 153 nets rerouted; scan run passes and fails on release 1.4 and on the or2 copy; every own check passes
35,2026-12-24,71fe8e7,tau_block,grt,-0.64,,-0.08,210,,,,first layout of the mended RTL; ten congestion iterations left eight nets straight across SRAMs
35,2026-12-24,71fe8e7,tau_block,route,,,,,107,,,96 Metal4 shorts over u_sram6 and u_sram7 after 8 iterations; stopped
35,2026-12-24,4131b42,tau_block,grt,-0.60,,-0.11,0,,,,same build from cts; last global route with 50 congestion iterations and Metal4 blocked over the SRAMs
36,2026-12-24,4131b42,tau_tile,signoff,0.041,0.000,0.035,,0,757361,26449,release attempt in a fresh clone; SIGNOFF PASS (28 checks)
36,2026-12-24,4131b42,tau_block,signoff,,,-0.004,,,7777197,,release attempt; electrical (two SRAM data pins' slew) and slack (hold -0.004 ns at slow) failed; stopped during drc
37,2026-12-24,86f096e,tau_tile,signoff,0.041,0.000,0.035,,0,757361,26449,working build; SIGNOFF PASS (29 checks with the record of run 34)
37,2026-12-24,86f096e,tau_block,signoff,0.120,0.000,0.045,,0,7777197,17333,working build with the hold stage; SIGNOFF PASS (30 checks, figures recorded); every own check passes; not a release run
38,2026-12-25,1c4b021,tau_tile,signoff,0.041,0.000,0.035,,0,757361,26449,release 1.6 run in a fresh clone; SIGNOFF PASS (28 checks); --release PASS (29)
38,2026-12-25,1c4b021,tau_block,signoff,0.120,0.000,0.045,,0,7777197,17333,release 1.6; SIGNOFF PASS (30 checks); --release PASS (31); repeats run 37; every own check and the scan run pass
39,2026-12-25,fcb1979,tau_block,signoff,0.105,0.000,0.048,,0,7777197,17340,working build with antenna areas in the tile's abstract; SIGNOFF PASS (31 checks with the record of run 37); every own check passes; stricter antenna deck 226.7 at u_tile0 row_data[149]; not a release run
40,2026-12-26,1c536c8,tau_tile,signoff,0.131,0.000,0.028,,0,757361,26736,working build; diode beside each of the 294 cells that tile inputs drive; SIGNOFF PASS (29 checks)
40,2026-12-26,1c536c8,tau_block,signoff,0.260,0.000,-0.061,0,0,7777197,,working build; diodes at tile inputs and 2496 SRAM inputs; SIGNOFF FAIL on fanout 15 and hold and port skew 0.588 ns and record; stricter antenna deck 326.7 at u_tile4 row_data[121]
41,2026-12-26,7630bf1,tau_block,signoff,0.394,0.000,0.024,0,0,7777197,19899,working build; no diode claimed on the tile pins; hold stage within the fanout; SIGNOFF FAIL on clock slew 201.41 ps; stricter antenna deck 229.4 at u_sram3
42,2026-12-26,95037a9,tau_block,hold,0.394,0.000,-0.000,,,,,working build stopped after the hold stage; chains beside their taps left a scan hop at -0.000 ns at fast
43,2026-12-26,49ea095,tau_tile,signoff,0.131,0.000,0.028,,0,757361,26736,working build; same tile as run 40; SIGNOFF PASS (28 checks and the record written)
43,2026-12-26,49ea095,tau_block,signoff,0.394,0.000,0.024,0,0,7777197,19899,working build; hold misses listed again after the clock moves; SIGNOFF FAIL on clock slew 161.39 ps at one pin (pending); stricter antenna deck 229.4 at u_sram3 (pending)
44,2026-12-26,54758c1,tau_block,signoff,0.383,0.000,0.024,,0,7777197,,hold and final stages of 54758c1 on run 43 ECO database in a copy of the build folder; clocks failed only on a stale pending row and passed 20 of 20 when run again; stricter antenna deck 229.4 at u_sram3 (pending); own scripts not run
