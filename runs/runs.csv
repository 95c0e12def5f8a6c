run,date,level,stage,commit,sad_elements,wns_ns,tns_ns,hold_ns,overflow,drc,utilization_pct,cell_area_um2,note
part-place-1,2026-12-23,hacc_partition,place,e982cc9,13,0.233,0.000,-0.518,,,53.3,166708,slow corner; ideal clocks; hold before any repair
top-place-1,2026-12-23,hacc,place,e982cc9,13,-0.047,-0.088,-0.600,,,53.4,470452,slow corner; ideal clocks; worst path intensity_valid to u_intensity_in.ready
part-route-a,2026-12-23,hacc_partition,final,81151a4,13,0.718,0.000,0.030,756,0,54.0,176924,first route; sign-off slack 0.716/0.022; electrical fails on 3 SRAM outputs and 2 scan ports
part-route-b,2026-12-23,hacc_partition,final,425ff03,13,0.786,0.000,-0.019,1021,0,,,scan port buffers and CAP_MARGIN 20; hold into bank A lo misses after extraction
part-hold30,2026-12-23,hacc_partition,route,425ff03,13,0.791,0.000,0.136,1004,0,55.8,202144,HOLD_SLACK_MARGIN 0.3; 1957 hold buffers; not kept
part-hold20,2026-12-23,hacc_partition,route,425ff03,13,0.798,0.000,0.056,991,0,55.0,190564,HOLD_SLACK_MARGIN 0.2; 1260 hold buffers; not kept
part-sramhold,2026-12-23,hacc_partition,final,425ff03,13,0.799,0.000,0.080,782,0,54.3,180280,hold uncertainty 0.20 at the SRAM clocks in the flow; 424 hold buffers; sign-off slack 0.803/0.068 and electrical pass
part-buf400,2026-12-23,hacc_partition,final,e557b15,13,0.767,0.000,0.100,795,0,54.1,177457,CTS_BUF_DISTANCE 400; 404 clock buffers in place of 618; sign-off slack 0.755/0.087 and electrical pass
part-rootpin,2026-12-23,hacc_partition,cts,e557b15,13,,,,,,,,root gate fixed at the clk pin; latency 2.03 to 2.71 ns in place of 1.48 to 2.17; 814 clock buffers; not kept
part-skew15,2026-12-23,hacc_partition,cts,e557b15,13,0.396,0.000,0.104,,,,,max_skew 0.15; latency 2.80 to 2.86 ns; not kept
top-cts-1,2026-12-23,hacc,cts,425ff03,13,-1.703,-6.352,0.091,,,,,routed partition views; latency 1.31 to 4.30 ns; 1501 clock buffers; only rst_n recovery fails
top-buf400,2026-12-23,hacc,cts,e557b15,13,-1.275,-4.307,0.284,,,,,CTS_BUF_DISTANCE 400; register mean 3.98 ns; 1065 clock buffers; hold at the slow corner only
top-grt-1,2026-12-23,hacc,grt,7db9aff,13,-0.696,-6.104,0.096,462,,,,1767 hold buffers; hist_out outputs and rst_n fail
top-skew30,2026-12-23,hacc,grt,7db9aff,13,-0.448,-2.892,0.101,,,,,max_skew 0.3; register mean 3.32 ns
top-skew15,2026-12-23,hacc,grt,7db9aff,13,-0.488,-2.069,0.102,,,,,max_skew 0.15; register mean 3.48 ns; 471 hold chains on hist_out_data
top-lat,2026-12-23,hacc,grt,7db9aff,13,-0.781,-5.946,0.100,,,,,reset synchronizers at the rst_n pin and partition latency step; register mean 3.70 ns
top-lat05,2026-12-23,hacc,grt,7db9aff,13,-0.647,-4.085,0.063,,,,,HOLD_SLACK_MARGIN 0.05; still 478 hold chains on hist_out_data; not kept
part-outhold,2026-12-23,hacc_partition,final,7db9aff,13,0.688,0.000,0.101,945,0,54.2,179531,hist_out_data -min -0.2 in the partition constraints; 448 hold buffers; sign-off slack 0.663/0.099 and electrical pass; the delivered partition
top-lat2,2026-12-23,hacc,grt,7db9aff,13,-0.062,-0.247,0.103,307,,,,with the new partition views; 70 hold chains on hist_out_data; only rst_n fails
top-lat3,2026-12-23,hacc,grt,7db9aff,13,-0.314,-1.255,0.091,,,,,max_skew 0.3 with the new views; register mean 3.56 ns; not kept
top-route-1,2026-12-23,hacc,final,7db9aff,13,-0.013,-0.051,0.093,307,0,53.7,506932,first routed top; sign-off fails rst_n recovery by 0.21 and rst_n to the reset bypass by 1.95; hist_in_valid without a port buffer
top-route-2,2026-12-23,hacc,final,7db9aff,13,0.094,0.000,0.079,,,53.7,,reset bypass at the rst_n pin and port buffers kept; sign-off misses only rst_n recovery by 0.065; electrical pass
top-route-3,2026-12-23,hacc,final,7db9aff,13,0.525,0.000,0.085,300,0,53.7,501137,CTS_BUF_DISTANCE 600; register mean 2.96 ns; sign-off slack 0.359/0.096; channels 30.24 um fail the floorplan check
top-route-4,2026-12-23,hacc,final,7db9aff,13,0.379,0.000,0.065,19,0,53.7,498630,partitions stepped down to the site grid; channels 29.76 um; sign-off slack 0.203/0.069 and electrical pass; the delivered top then
part-nwell,2026-12-23,hacc_partition,final,b9810b6,13,0.776,0.000,0.084,728,0,54.0,176775,B lo kept 1.8 um or more below A hi (HACC_BANK_SPACE); 5.22 um between them in place of 1.44; sign-off drc NW.b1 260 to 0 and drc pass; sign-off slack 0.729/0.105 and electrical pass; the delivered partition
top-nwell,2026-12-23,hacc,final,b9810b6,13,0.497,0.000,0.088,13,0,53.7,496728,new top netlist on the part-nwell views; whole-die GDS; sign-off slack 0.358/0.078 and electrical pass; NW.b1 not run by sign-off at the top; the delivered top then
top-diode-in,2026-12-23,hacc,final,e6b498c,13,,,,15,0,53.7,,diodes at the 516 partition inputs before global routing; 2296538 um of wire; sign-off antenna pass; slack not run; not kept
top-antenna,2026-12-23,hacc,final,e6b498c,13,0.446,0.000,0.079,3,0,53.8,501171,diodes at the partition inputs and the 546 gates they drive (1062 in all); sign-off antenna 1 net to 0; sign-off slack 0.366/0.064 and electrical pass; 2402510 um of wire; 3 gcell edges over their free tracks after global routing; the delivered top then
top-grid,2026-12-23,hacc,final,aa7b443,13,0.450,0.000,,15,0,,,TopMetal2 straps 24 um in place of 6; clock_enable high in reset; TopMetal1 12 um tried first and stopped global routing (GRT-0116); the delivered top then
top-tm1,2026-12-23,hacc,grt,049719e,13,,,,2739,,53.5,,top macros moved clear of the TopMetal1 straps (TM1.a sliver); global routing stopped in the strip below the partitions (GRT-0116); not kept
top-strip,2026-12-23,hacc,final,049719e,13,0.400,0.000,,11,0,54.0,,histogram port buffers fixed above their pins; 8 threads; sign-off slack 0.280/0.072 and electrical and clocks pass; the delivered top
rel-clean-part,2026-12-23,hacc_partition,final,d42067d,13,,,,,0,54.0,176775,make signoff SIGNOFF_FLAGS=--release from a clean checkout; final DEF equal to run part-nwell byte for byte; sign-off slack 0.729/0.105 at the release bars
rel-clean-top,2026-12-23,hacc,final,d42067d,13,,,,,0,53.8,510129,same run; final DEF equal to run top-strip byte for byte; sign-off slack 0.280/0.072 at the release bars
part-spare1,2026-12-23,hacc_partition,final,a2def2b,13,,,,,0,54.9,189850,45 spare groups on their nearest flop's clock; 13067 decap cells before detailed routing; whole sign-off passes but record; slack 0.766/0.088
part-decapfill,2026-12-23,hacc_partition,final,e7d5e98,13,,,,,0,,,decap as fill after routing and none before; 48807 decap cells; deck clean including M1.b
top-spare1,2026-12-23,hacc,final,e7d5e98,13,,,,,0,,,112 spare groups on their nearest flop's clock; rst_n recovery -0.530 at slow; layout checks pass
top-spare2,2026-12-24,hacc,final,0d9eb7d,13,,,,,0,,542150,spares on the root clocks and tree of buf_8/buf_16 with root-clocked partition spares; whole sign-off passes but levels; slack 0.148/0.046; idle cells 17.2% of full load
top-nospare,2026-12-24,hacc,final,2eb8fb9,13,,,,,,,,no spares at either level; per-corner views; rst_n 0.064; hold 0.061
top-sparse,2026-12-24,hacc,final,2eb8fb9,13,,,,,,,,trial grid at 360 um and reach 400 um (57 groups); mean clock arrival 3.09 ns; slack 0.197/0.022; not kept
top-trial,2026-12-24,hacc,final,0d9eb7d,13,,,,,,,,groups only where a trial placement put logic (50); slack 0.008/0.041; repair and clock buffers up to 946 um from a group; not kept
part-spare5,2026-12-24,hacc_partition,final,2a90b08,13,,,,,,54.9,189850,delivered partition; same layout as part-spare1; slack 0.766/0.088
top-spare5,2026-12-24,hacc,final,2a90b08,13,,,,,,53.7,,delivered top; spares on the root clocks; slack 0.092/0.079; idle cells 14.1% of full load
rel11,2026-12-24,hacc_partition,release,60bdfb5,13,0.766,0.000,0.088,,0,54.9,189850,clean make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS (30 checks)
rel11,2026-12-24,hacc,release,60bdfb5,13,0.092,0.000,0.079,,0,54.1,547780,same run; every check passed but record (power recorded without the bench's activity); SIGNOFF FAIL
rel12,2026-12-24,hacc_partition,release,768d061,13,0.766,0.000,0.088,,0,54.9,189850,clean make signoff SIGNOFF_FLAGS=--release; SIGNOFF PASS (30 checks); layout equal to rel11 and part-spare5
rel12,2026-12-24,hacc,release,768d061,13,0.092,0.000,0.079,,0,54.1,547780,same run; SIGNOFF PASS (31 checks); layout equal to rel11 and top-spare5; 81 min for both levels and the own checks
eco-route,2026-12-24,hacc_eco,eco,ff49ac0,13,,,,,0,54.1,,make eco-final: 45 nets routed by splicing on Metal1 to Metal3 with Via1 and Via2; 0 cells added; 0 antenna and router DRC faults in the changed region; 74 s
eco-rec,2026-12-24,hacc_eco,signoff,9f20e3d,13,0.092,0.000,0.079,,0,54.1,547780,whole sign-off with --record; SIGNOFF PASS (31 checks); frozen 15 of 15; nets_rerouted 45; 50 min 42 s
pb12,2026-12-24,hacc_eco,power,57fc16f,13,,,,,,,,release 1.2 rebuilt; power check 236.63 mW and idle 14.1%; breakdown by class in the run record Power recovery for release 1.3
part-g1,2026-12-24,hacc_partition,final,7e71281,13,0.755,0.000,0.082,,,,,spare gates of 12 groups on gated branches; sign-off power 52.25 mW; mean clock arrival later than release 1.2
part-g2,2026-12-24,hacc_partition,final,7e71281,13,0.586,0.000,0.029,,,,,spare gates on the root gate's net; sign-off power 52.12 mW; not kept
part-g3,2026-12-24,hacc_partition,final,7e71281,13,0.720,0.000,0.083,,,,,tree of buf_2 and buf_4 only; 51.20 mW; latest arrival 2.87 ns; not kept
part-g5,2026-12-24,hacc_partition,final,7e71281,13,0.625,0.000,0.089,,,,,spare gates off the tree builder and off chain ends; 51.68 mW; not kept
part-g6,2026-12-24,hacc_partition,final,7e71281,13,0.689,0.000,0.046,,,,,root gate's net and inverter tree; 51.12 mW; mean arrival 2.406 ns; not kept
part-g7,2026-12-24,hacc_partition,final,0eab634,13,0.602,0.000,0.063,,,,,six groups a gate; 51.31 mW; mean arrival 2.167 ns (release 1.2 2.109); the head's layout
top-g7,2026-12-24,hacc,final,0eab634,13,-0.261,,0.015,,,,,on part-g7; top's own 28.63 mW; block 233.87 mW; idle 11.7% by the power check (run pg7); rst_n recovery fails
top-d1000,2026-12-24,hacc,final,0eab634,13,-0.070,,0.059,,,,,CTS_BUF_DISTANCE 1000; rst_n recovery still fails; not kept
top-b4,2026-12-24,hacc,final,0eab634,13,-0.272,,-0.109,,,,,buf_4 among the tree's cells; 27.48 mW; spare scan hold misses; not kept
top-d1000b4,2026-12-24,hacc,final,0eab634,13,-0.579,,0.007,,,,,1000 um and buf_4; 27.18 mW; not kept
part-g8,2026-12-24,hacc_partition,final,03ec11b,13,0.871,0.000,0.070,,,,,a moved spare gate stands beside its new net; 51.29 mW; mean arrival 2.109 ns as release 1.2; latest 2.172 ns
top-g8,2026-12-24,hacc,final,03ec11b,13,-0.508,,-0.058,,,,,on part-g8; 28.55 mW; the top's own registers at a mean of 3.86 ns; rst_n recovery and a spare scan hold fail
top-noins,2026-12-24,hacc,final,1e9e738,13,0.286,0.000,0.046,,,,,top tree ignores the sinks' insertion delays; rst_n passes; clocks fails (port registers up to 1.39 ns before the mean); 28.33 mW; not kept
top-bal,2026-12-24,hacc,final,32543a3,13,-0.004,,0.076,,,,,on part-g8; the top's spare gates left in the tree builder's balance; registers at a mean of 3.19 ns in the flow; 28.75 mW; the head's top
top-d1000s,2026-12-24,hacc,final,ad0c30d,13,0.204,0.000,0.074,,,,,as top-bal with CTS_BUF_DISTANCE 1000; every top slack met; clocks pass; 28.62 mW; block 233.79 mW; idle 11.6% by the power check; the head's top
pf-head,2026-12-24,hacc,final,c156529,13,,,,,,,,register ranking on the head's layouts (part-g8 with top-d1000s): the top's weight table 0.64 mW and counters 0.56 mW and motion write buffer 0.64 mW take 1.84 of the top's 2.94 mW of flop power at idle; a partition's read bank's SRAM data inputs toggle with the write data (0.51 mW a macro)
part-t24,2026-12-24,hacc_partition,final,ef3bed1,13,0.745,0.000,0.083,,,,,as part-g8 with a clock tree of inv_2 and inv_4 only; 51.07 mW; mean clock arrival at slow 2.219 ns; later than release 1.2's 2.109 ns; not kept
part-bi1,2026-12-24,hacc_partition,final,091ad01,13,0.831,0.000,0.075,,,,,each bank's SRAM data inputs see the write data only while it is written; 50.05 mW; mean clock arrival at slow 1.901 ns
top-cg1,2026-12-24,hacc,final,091ad01,13,0.090,0.000,0.059,,,,,top's weight table counters and motion write buffer behind clock gates; on part-g8; own power 25.91 mW; idle 8.05 of 90.33 mW (8.9%) by the power check; rst_n recovery +0.090 ns
part-bi2,2026-12-25,hacc_partition,final,091ad01,13,0.685,0.000,0.078,,,,,as part-bi1 with a spare gate that finds no early enough net moved to the earliest net with room; 50.04 mW; mean clock arrival at slow 1.928 ns; latest spare flop 2.111 ns (2.697 ns in part-bi1); setup on rst_n to hist_out_data
top-cg2,2026-12-25,hacc,final,091ad01,13,0.241,0.000,0.080,,,,,top-cg1's RTL on part-bi2; own power 25.89 mW; block 226.06 mW by sign-off's figures; every top slack met; clocks pass
eco13,2026-12-24,hacc,eco,d71b743,13,,,,,,,,ECO rehearsal on top-d1000s: spare_gate_03 (17 flops; 22 tree cells) moved to its tiehi on Metal1 to Metal3; frozen 15/15; electrical 19/19; parasitics and clocks pass; cells_added 1 (the tiehi); 2 nets rerouted
eco13-pw,2026-12-24,hacc,power,d71b743,13,,,,,,,,one spare region on at a time on eco13's netlist: top spare_gate_03 +0.451 mW at full load and idle (largest of 9); largest partition region +0.123 mW a partition instance
eco13-clk,2026-12-24,hacc,eco,d71b743,13,,,,,,,,spare_gate_03's flops at a mean of 3.041 ns (slow) and 1.291 ns (fast) against 3.044 and 1.282 ns at the 653 clk registers within 250 um
eco13-goals,2026-12-24,hacc,eco,922e508,13,,,,,,,,frozen 15/15 again; the change's five goals pass (cells_added exactly 1; nets_rerouted 2); the locked goals have no figure in a partial run
top-bi1,2026-12-24,hacc,final,091ad01,13,-0.342,,,,,,,top-cg1's RTL on part-bi1: the partition view's latest arrival 2.462 ns (a spare region left deep in the tree) put the top's registers at a mean of 3.67 ns; rst_n recovery -0.342 ns and the reset bypass -0.134 ns; not kept
top-cg3,2026-12-25,hacc,final,8131890,13,0.239,0.000,0.067,,,,,top-cg2 with the table and counter gates open during reset; on part-bi2; own power 25.37 mW; hold on hwdata[3] at the AHB port; every top slack met; the release candidate
pb13,2026-12-25,hacc,power,8131890,13,,,,,,,,power check and breakdown on part-bi2 with top-cg3: block 222.89 mW; idle 7.60 of 88.83 mW standard cells (8.5%); matching 8.4%; top tree 6.12 mW full load and 2.69 mW idle; top flops 9.93 and 1.08 mW
part-rec13,2026-12-25,hacc_partition,signoff,8131890,13,0.685,0.000,0.078,,,,,whole sign-off of part-bi2 with --record: SIGNOFF PASS 29 items; 50.04 mW; 20 figures written to runs/signoff.csv
eco13f,2026-12-25,hacc,eco,8131890,13,,,,,,,,ECO rehearsal on top-cg3: spare_gate_03 to its tiehi; frozen 15/15; electrical 19/19; parasitics and clocks pass; region adds 0.485 mW at full load and idle; largest partition region 0.129 mW an instance; region's arrival 0.025 ns before the registers around it at slow
top-rec13,2026-12-25,hacc,signoff,8131890,13,0.239,0.000,0.067,,,,,whole sign-off of top-cg3 with --record: 29 checks pass; the routing check's rule search had not finished after 30 minutes beside the own checks and the ECO power session (ERROR); 225.53 mW with the partitions; 21 figures written to runs/signoff.csv
handoff13,2026-12-25,hacc,handoff,93b64f0,13,,,,,,,,hand-off 1.3 on part-bi2 and top-cg3: check-handoff passes on both levels; LEFs equal to release 1.2's in outline pins and obstructions; antenna data differs at 163 top and 221 partition pins; check-handoff-fails passes
rel14,2026-12-25,both,signoff,dbb617d,13,0.239,0.000,0.067,,,,,make signoff --release on a clean clone: partition SIGNOFF PASS (30 checks; record 22 of 22); top SIGNOFF FAIL with 30 checks passed (record 23 of 23) and routing ERROR (31 rule markers in the west half; the east half timed out after 30 minutes)
rt13,2026-12-25,hacc,diagnosis,dbb617d,13,,,,,,,,routing check markers of rel14 in scratch sessions of the router's checker on rel14's database and wires: the 31 west and 16 east markers all show again at 37 um tiles in 20 um boxes and none at 46.3 or 29.1 um; with the flow's own grid none; each checked one a via parted from its wire at a tile's edge; the check failed by its 30-minute time-out
rel15,2026-12-25,both,signoff,b095afc,13,0.239,0.000,0.067,,,,,make signoff --release on a clean clone of b095afc (patience 3 at the top): SIGNOFF PASS hacc_partition (30 checks; record 22 of 22) and hacc (31 checks; record 23 of 23; routing 7545 s); own checks all pass; exit 0 after 162 min 18 s
ecof13,2026-12-25,hacc,eco,b095afc,13,,,,,,,,make eco-rehearsal-fails on the rehearsal of the release top (eco13f): every check of the rehearsal failed on its bad input
hb13,2026-12-25,hacc,handoff,b095afc,13,,,,,,,,make handoff-budgets on part-bi2 and top-cg3: exit 2; beyond 0.05 ns hist_in_valid and rst_n as in release 1.2 and intensity_data[0] [2] [26] [29] [35] from port wires of up to 1713 um (0.349 pF at intensity_data[35])
ant13,2026-12-25,hacc,antenna,592f28f,13,,,,,,,,make check-antenna-strict on the merged GDS of top-cg3: 0 markers on 31 rules in 55 min; check-antenna-strict-fails fails on its bad inputs as it must
top-int1,2026-12-25,hacc,final,b0a8f65,13,0.418,0.000,0.032,19 tracks on 18 edges,0,,,top-cg3 with the 64 intensity_data buffers at their pins (at most 29 um); the same byte for byte in two build folders; hold on A_BIST_ADDR[1] of frame 1's SRAM at fast whose wire the flow's estimates overstated; 226.15 mW with the partitions
own-int1,2026-12-25,hacc,checks,b0a8f65,13,0.501,0.000,0.032,,,,,make own-checks on part-bi2 and top-int1: all pass; flat setup +0.501 hold +0.032 ns; idle 7.78 of 89.44 mW (8.7%); matching 8.6%; 75883 placed cells; IR budget 0.260% and 0.338%; reach 142.23 and 245.67 um
handoff-int1,2026-12-25,hacc,handoff,b0a8f65,13,,,,,,,,make handoff check-handoff check-handoff-fails handoff-budgets on part-bi2 and top-int1: check-handoff passes with each LEF's outline and pins equal to release 1.2's; check-handoff-fails passes; handoff-budgets exits 2 with only hist_in_valid and rst_n beyond 0.05 ns as in release 1.2; no top input at 0.10 pF or more
ant-int1,2026-12-25,hacc,antenna,1ccdbd3,13,,,,,,,,make check-antenna-strict on the merged GDS of top-int1: 0 markers on 31 rules; a first try with ANTENNA_DIR given relative stopped as ERROR (KLayout wrote the report under the GDS folder) and the paths were made absolute
top-rec-int1,2026-12-25,hacc,signoff,b0a8f65,13,0.418,0.000,0.032,,,,,whole sign-off of top-int1 with --record: 29 checks pass (routing 8499 s; IR 0.277% and 0.240%); SIGNOFF FAIL on levels alone since the partition run read (part-rec13) predates dbb617d's change of rtl/hacc_regs.sv; 21 figures written to runs/signoff.csv; 226.15 mW
eco-int1,2026-12-25,hacc,eco,1ccdbd3,13,,,,,,,,ECO rehearsal on top-int1: spare_gate_03 to its tiehi; frozen 15/15; electrical 19/19; parasitics and clocks pass; region adds 0.467 mW at full load; largest partition region 0.129 mW an instance
old-pf,2026-12-25,hacc,bench,79cb75e,13,,,,,,,,test=faults of 79cb75e's bench on the RTL of 1463391 (before the mend): each of the nine groups fails with the fault's outcome; hacc_request_reset_tb fails with the request still high after a core reset
top-pf1,2026-12-25,hacc,final,5d9cceb,13,0.142,0.000,0.003,0,0,54,,top laid out again on the mended RTL (19979 cells after synthesis); on the partition rebuilt from its unchanged sources; setup on rst_n into the hclk synchronizer; hold on frame 1's A_BIST_ADDR[1] at fast
t-pf1,2026-12-25,hacc,signoff,5d9cceb,13,0.142,0.000,0.003,,,,,signoff --only crossings structure constrained exceptions slack electrical on top-pf1: all pass; the rst_n crossing into the hclk synchronizer's data input passes the crossings check under scheme reset
fn-pf1,2026-12-25,hacc,bench,79cb75e,13,,,,,,,,signoff --only lock design bench on the mended RTL: pass; twelve runs (arith with faults) take 42 s in the sign-off simulator
part-pf1,2026-12-25,hacc_partition,signoff,3a36ab4,13,0.685,0.000,0.078,,,,,whole sign-off of the partition (unchanged layout; bench of the mended top): SIGNOFF PASS 30 checks; record 22 of 22; 50.041 mW
eco-pf1,2026-12-25,hacc,eco,3a36ab4,13,,,,,,,,ECO rehearsal on top-pf1: spare_gate_03 to its tiehi on Metal1 to Metal3; route check 0 failed; frozen 15/15; electrical 19/19; parasitics and clocks pass (goals of a partial run have no locked figure)
ci16,2026-12-25,both,ci,3a36ab4,13,,,,,,,,CI rehearsal on a clean clone (empty HOME; CI=true; SIGNOFF_CORES=6 beside the top's sign-off): .ci/run passed in 12 min 45 s; top mutants 29/30 and 18/20 with survivors 13 100 110
top-rec-pf1,2026-12-25,hacc,signoff,3a36ab4,13,0.142,0.000,0.003,,0,,548339,whole sign-off of top-pf1 with --record: SIGNOFF PASS 30 checks; levels and goals pass; routing 4514 s with no marker; 226.53 mW; IR 0.384% VDD 0.263% VSS; coverage 99.8/99.3; 21 figures written to runs/signoff.csv
own-pf1,2026-12-25,both,checks,583fa7f,13,0.179,0.000,0.003,,,,,make own-checks on part-pf1 and top-rec-pf1 outputs: all pass; flat setup +0.179 hold +0.003 ns; idle 7.92 of 89.83 mW (8.8%); matching 8.7%; 76627 placed cells; IR budget 0.260% and 0.338%; reach 142.23/245.67 um; request-at-reset bench on the final netlists passes
handoff-pf1,2026-12-25,both,handoff,583fa7f,13,,,,,,,,make handoff check-handoff check-handoff-fails: pass (LEF outline and pins equal to release 1.2's; top antenna data differs at 166 pins); handoff-budgets lists rst_n and hist_in_valid hold as before and intensity_first setup and intensity_valid hold where the models are 0.4 to 0.9 ns more pessimistic (the path into the matching's abandon logic)
eco-pf1-pw,2026-12-25,hacc,power,583fa7f,13,,,,,,,,eco-rehearsal-power and -arrival on eco-pf1: spare_gate_03 adds 0.454 mW; largest partition region 0.129 mW an instance; region mean arrival -0.007 ns (slow) and -0.022 ns (fast) from the 682 registers around it
ecof-pf1,2026-12-25,hacc,eco,583fa7f,13,,,,,,,,make eco-rehearsal-fails on the rehearsal of top-pf1: every check failed on its bad input
ci17,2026-12-25,both,ci,6554a91,13,,,,,,,,CI rehearsal on a clean clone (empty HOME; CI=true; SIGNOFF_CORES=6 beside the release run): .ci/run passed in 13 min 41 s
ant-pf1,2026-12-25,hacc,antenna,6554a91,13,,,,,,,,make check-antenna-strict on the merged GDS of top-pf1: 0 markers on 31 rules in 41 min
rel16,2026-12-25,both,signoff,6554a91,13,0.142,0.000,0.003,,0,,,make signoff --release on a clean clone: SIGNOFF PASS hacc_partition (30 checks; record 22 of 22) and hacc (31 checks; record 23 of 23; routing 4930 s); every own check passed; 104 min 35 s; both final DEF equal to part-pf1 and top-pf1 byte for byte
fn31,2026-12-26,hacc,bench,d6b0b17,13,,,,,,,,signoff --only lock design bench with the arming case: pass (16 of 16); test=arith,faults walltime 4.6 s
sim31,2026-12-26,hacc,bench,d6b0b17,13,,,,,,,,four-state simulator seed 1: all twelve bench runs pass on the RTL with the arming case; test=arith,faults alone 6.7 s with its compile
mut31-old,2026-12-26,hacc,bench,c6f661c,13,,,,,,,,four-state simulator seed 1: all twelve bench runs of c6f661c pass with rtl/hacc_sequencer.sv line 98 changed to idle_count <= '1 (the arming count left full while disabled)
mut31,2026-12-26,hacc,bench,d6b0b17,13,,,,,,,,test=arith,faults with the same change: fails at nine points of the arming case (enable offsets 2 to 8; BIST-end offsets 7 and 8); the other cases pass
part-rec31,2026-12-26,hacc_partition,signoff,d6b0b17,13,0.685,0.000,0.078,,,,,whole sign-off of the partition with --record (bench with the arming case; layout rebuilt from the committed sources): SIGNOFF PASS 29 checks; 50.041 mW; runs/signoff.csv unchanged
ci18,2026-12-26,both,ci,f7ba3bf,13,,,,,,,,CI rehearsal on a clean clone (empty HOME; CI=true; SIGNOFF_CORES=4 beside the top's sign-off): .ci/run passed in 14 min 15 s; top mutants 29/30 and 18/20 with survivors 13 100 110
top-rec31,2026-12-26,hacc,signoff,d6b0b17,13,0.142,0.000,0.003,,0,,548339,whole sign-off with --record (bench with the arming case; layout rebuilt from the committed sources): SIGNOFF PASS 30 checks; levels and goals pass; routing 4531 s; 226.53 mW; IR 0.384% VDD 0.263% VSS; coverage 99.8/99.3; mutants 29/30 and 18/20 (survivors 13 100 110); runs/signoff.csv unchanged
