run,level,stage reached,WNS ns,TNS ns,hold ns,grt overflow tracks,DRC count,area um2,description
synth-1,rfu_bank,synthesis,-0.0403,-0.4433,,,,4126.7,first synthesis at SS; ideal clocks; worst path the age read word
synth-1,rfu_frontend,synthesis,-0.0226,-0.1089,,,,6528.0,first synthesis at SS; ideal clocks; worst path the first CRC half
synth-1,rfu_top,synthesis,-0.0166,-0.0392,,,,883.0,first synthesis at SS; top logic alone; worst path the conflict and drop counters
trial-1,rfu_bank,place,0.0553,0,-0.0015,,,4538,trial placement; ideal clocks; 54.5% at the floorplan
trial-1,rfu_bank,final,0.0229,0,0.0111,1 track,0,4672,trial through routing; tree and repair at both corners
trial-1,rfu_frontend,place,0.0392,0,-0.0123,,,6928,trial placement; ideal clocks; 52.9% at the floorplan
trial-1,rfu_frontend,final,0.0397,0,0.0055,47 tracks,0,7034,trial through routing; tree and repair at both corners
trial-1,rfu_top,place,-0.0388,-0.0388,0.0080,,,,trial placement on interim partition abstracts; only miss scan_en into u_frontend
trial-1,rfu_top,grt,-0.0778,-0.3345,-0.0456,0,,,global route on interim abstracts; no overflow around the keep-out
bench-2,rfu_top,bench,,,,,,,bench after the survivor tests; coverage 616/616 lines and 207/207 branches; mutants 27/30 and 18/20
bank-signoff-1,rfu_bank,final,0.0308,0,0.0109,5 tracks,0,4672,"whole sign-off of the first routed bank, failed on static drop at the register files (1.27%) and an unbuffered scan_out"
bank-signoff-2,rfu_bank,final,0.0700,0,0.0111,5 tracks,0,4650,"whole sign-off after M5 straps over the macros and a scan_out buffer, passed"
frontend-signoff-1,rfu_frontend,final,0.1243,0,0.0102,82 tracks,0,7059,"whole sign-off of the routed front end, failed only on the reserved descriptor bits 383:300 unread"
frontend-signoff-2,rfu_frontend,final,0.1243,0,0.0102,82 tracks,0,7059,"whole sign-off with the reserved descriptor bits listed as unread, passed"
top-1,rfu_top,place,0.0125,0,0.0100,,,,placement on the partitions' final views; ideal clocks; floorplan check passes
top-1,rfu_top,cts,0.0575,0,0.0024,,,,tree balanced to the views' insertion; top branch delayed by three BUFx2 for desc_* hold into the front end
top-1,rfu_top,grt,0.0636,0,0.0022,0,,,no overflow; 87% at the busiest spot by the east result registers
top-1,rfu_top,final,0.1081,0,0.0024,,0,1470.1,routed M2 to M7 with fill; front end on the M6 track grid and M6 straps kept clear of its pins
top-1,rfu_top,signoff,0.1108,0,0.0035,0,107,1448.1,whole sign-off FAIL on M7.W.2 (0.96 um M7 straps) and record; IR 2.41%; other misses pending
top-1b,rfu_top,final,0.0914,0,0.0061,0,,1448.1,M7 straps back to 0.544 um on 5.4 um; signoff --only power ir routing slack grid; IR 2.69% VDD; deck not rerun
top-2,rfu_bank,signoff,0.0700,0,0.0111,,0,4650,rebuilt from synthesis; whole sign-off PASS on the GDS that the top merges
top-2,rfu_frontend,signoff,0.1243,0,0.0102,,0,7059,rebuilt from synthesis; whole sign-off PASS on the GDS that the top merges
top-2,rfu_top,signoff,0.1097,0,0.0096,0,0,59880,"whole sign-off after the RTL change for the tied bits; open: IR drop 2.69%, descriptor port buffers; flat FF hold -1.1 ps on desc_data"
top-3,rfu_bank,signoff,0.0700,0,0.0111,,0,4650,rebuilt by the make include's change; whole sign-off PASS
top-3,rfu_frontend,signoff,0.0061,0,0.0061,,0,7157,descriptor minimum input delay -60 ps; whole sign-off PASS
top-3,rfu_top,signoff,0.0880,0,0.0104,0,0,59880,"whole sign-off OPEN (IR drop 2.69%, descriptor port buffers); flat FF hold -3.7 ps from scan_in[0]"
top-4a,rfu_top,floorplan,,,,,,60855,"first layout with the port buffer strip; pin placement stopped: 31 clock, reset and scan pins, 20 places in the 3 um channel at every second M5 track"
top-4b,rfu_top,final,,,,14 tracks,16,60855,"strip, dense M7 over the partitions, 0.576 um bank pins; --only power,ir,routing: IR 1.56% VDD, 0.79% VSS; 16 router violations where M6 straps ran along the banks' pin edges"
top-4c,rfu_top,final,,,,14 tracks,0,60855,"M6 straps 1.5 um clear of the banks' pin edges; --only power,ir,routing: IR 1.56% VDD, 0.79% VSS, routing clean; front end's power not yet in"
top-4,rfu_bank,signoff,0.0325,0,0.0098,4 tracks,0,4649,"0.576 um M6 supply pins; whole sign-off: every check passes, record fails on the changed figures"
top-4,rfu_frontend,signoff,0.0685,0,0.0096,41 tracks,0,7103,"descriptor minimum input delay -20 ps; whole sign-off: every check passes, record fails on the changed figures"
top-4,rfu_top,signoff,0.1238,0,0.0093,18 tracks,0,60855,"top inputs 20 ps early in the flow; whole sign-off: every check passes; IR 1.56% VDD, 0.79% VSS; fails only on two pending rows under which nothing failed (removed since), levels and record; own checks PASS"
release-1.0,rfu_bank,signoff,0.0325,0,0.0098,4 tracks,0,4649,"make signoff from a clean checkout of 168f0c9, --record: SIGNOFF PASS; release bars PASS"
release-1.0,rfu_frontend,signoff,0.0685,0,0.0096,41 tracks,0,7103,"make signoff from a clean checkout of 168f0c9, --record: SIGNOFF PASS; release bars PASS"
release-1.0,rfu_top,signoff,0.1238,0,0.0093,18 tracks,0,60855,"make signoff from a clean checkout of 168f0c9, --record: SIGNOFF PASS; release bars PASS; own checks PASS; make handoff"
eco-1,rfu_bank,signoff,0.0325,0,0.0098,not reported (incremental),0,4658,"error index ECO on the routed 1.0 bank: 69 cells added, none moved or removed, 114 nets rerouted; whole sign-off of rfu_bank_error_index: every check passes but record (no row yet)"
eco-1,rfu_top,signoff,0.1238,0,0.0093,18 tracks (1.0 layout),0,60855,"top with four changed banks, --only logic,layout,timing,project: frozen passes (no change); power, ir, levels and goals wait for the bank's whole run"
release-1.1,rfu_bank,signoff,0.0325,0,0.0098,not reported (incremental),0,4658,"make signoff from a clean checkout of d515b3d, --record: rfu_bank_error_index SIGNOFF PASS; frozen 69 added, 0 moved, 0 removed, 114 rerouted"
release-1.1,rfu_frontend,signoff,0.0685,0,0.0096,41 tracks,0,7103,"make signoff from a clean checkout of d515b3d, --record: SIGNOFF PASS (the 1.0 configuration, unchanged)"
release-1.1,rfu_top,signoff,0.1238,0,0.0093,18 tracks,0,60855,"make signoff from a clean checkout of d515b3d, --record: rfu_top_error_index SIGNOFF PASS; own checks PASS on the 1.1 layouts; release 1.0 hashes equal before and after"
spares-1,rfu_bank,signoff,0.0324,0,0.0098,not reported (incremental),0,4714,"spare cells by the first rule (legalizer spread at the k-medians centres): 429 added, 93 nets rerouted (goal 99), distance 12.10 um; frozen clock_tree failed on the spare flops until listed under except"
spares-1,rfu_frontend,signoff,0.0687,0,0.0097,not reported (incremental),0,7130,"spare cells by the first rule: 208 added, 67 nets rerouted against the goal of 48 (FAIL), distance 13.47 um"
spares-2,rfu_bank,signoff,0.0326,0,0.0098,not reported (incremental),0,4714,"spare cells in free row segments: 429 added, none moved, removed or resized, 63 nets rerouted, distance 14.96 um; signoff --record: SIGNOFF PASS"
spares-2,rfu_frontend,signoff,0.0683,0,0.0097,not reported (incremental),0,7130,"spare cells in free row segments: 208 added, 42 nets rerouted, distance 15.01 um; signoff --record: SIGNOFF PASS"
spares-2,rfu_top,signoff,0.1239,0,0.0093,not reported (incremental),0,60855,"18 clusters in the corridor: 234 added, 38 nets rerouted, distance 24.62 um; signoff --record: SIGNOFF PASS; own checks of release 1.2 PASS"
release-1.2,rfu_bank,signoff,0.0326,0,0.0098,not reported (incremental),0,4714,"make signoff --release from a clean checkout of 919d1d5: rfu_bank_spare_cells SIGNOFF PASS; frozen 429 added, 0 moved, 0 removed, 0 resized, 63 rerouted"
release-1.2,rfu_frontend,signoff,0.0683,0,0.0097,not reported (incremental),0,7130,"make signoff --release from a clean checkout of 919d1d5: rfu_frontend_spare_cells SIGNOFF PASS; frozen 208 added, 42 rerouted"
release-1.2,rfu_top,signoff,0.1239,0,0.0093,not reported (incremental),0,60855,"make signoff --release from a clean checkout of 919d1d5: rfu_top_spare_cells SIGNOFF PASS; 234 added, 38 rerouted; own checks PASS on the 1.2 layouts; release 1.0 and 1.1 hashes equal before and after"
error-source-1,rfu_bank,signoff,0.0326,0,0.0098,not reported (incremental),0,4714,"bit 29 of register 11 from 7 spares of the 1.2 bank, metal and vias only: 0 added, moved, removed or resized, 18 rerouted, masks V1 to V5 and M2 to M6; signoff --record: SIGNOFF PASS"
error-source-1,rfu_top,signoff,0.1239,0,0.0093,not reported (incremental),0,60855,"the 1.2 top with the 1.3 bank's views and GDS, nothing rerouted; signoff --record: SIGNOFF PASS; own checks of release 1.3 PASS"
release-1.3,rfu_bank,signoff,0.0326,0,0.0098,not reported (incremental),0,4714,"make signoff --release from a clean checkout of 70e6e65: rfu_bank_error_source SIGNOFF PASS; frozen 0 added, moved, removed or resized, 18 rerouted; masks V1 to V5 and M2 to M6 only"
release-1.3,rfu_frontend,signoff,0.0683,0,0.0097,not reported (incremental),0,7130,"make signoff --release from a clean checkout of 70e6e65: rfu_frontend_spare_cells (the 1.2 front end) SIGNOFF PASS"
release-1.3,rfu_top,signoff,0.1239,0,0.0093,not reported (incremental),0,60855,"make signoff --release from a clean checkout of 70e6e65: rfu_top_error_source SIGNOFF PASS, nothing rerouted; own checks PASS on the 1.3 layouts; 1.0, 1.1 and 1.2 hashes equal before and after"
grade-1,rfu_bank,signoff,0.0102,0,0.0100,,0,4642,"1.1 GHz grade, unchanged flow at 909 ps, six threads: every check but the record passed; worst B1 to B2 injection mask path; flow's worst 400 endpoints but one on scan_en"
grade-1,rfu_frontend,signoff,0.0486,0,0.0049,,0,7088,"1.1 GHz grade, unchanged flow with the new descriptor budget: every check but the record passed; hold +4.9 ps at desc_valid"
grade-1,rfu_top,grt,,,,41% of the die over capacity,,46554,"global-route design repair added 12,917 buffers against crosstalk on nets into and over the partitions; GRT-0232"
grade-1,rfu_top,signoff,0.0609,0,0.0107,,,46625,"design repair left out of the global-route step, timing repair before detailed routing: timing and IR passed, frozen failed on 282 moved result pins; stopped before DRC and mutants"
grade-2,rfu_bank,final,-0.0030,,0.0098,,,4673,"scratch, three threads: setup margin 20 ps alone; flow's worst scan_en to the member table's write enable"
grade-2,rfu_bank,final,0.0760,,0.0108,,,4619,"scratch, four threads: setup margin 20 ps and scan_en with the clock in the flow constraints"
grade-2,rfu_bank,signoff,0.1051,0,0.0098,,0,,"in place after synthesis again: timing of the whole sign-off run; stopped after it"
grade-2,rfu_frontend,signoff,0.0572,0,0.0123,,0,,"in place, hold margin 20 ps: timing of the whole sign-off run; stopped after it"
grade-2,rfu_top,final,-0.0339,,0.0096,,,46665,"pins kept from 1.3: flow's worst scan_out[2] behind the front end's scan_out[0] (review G-3)"
grade-3,rfu_bank,signoff,0.0612,0,0.0106,4 tracks,0,4626,"scan ports budgeted from the chip's pins, scan_en free in shift: every check but the record passed; then signoff --record: SIGNOFF PASS"
grade-3,rfu_frontend,signoff,0.0595,0,0.0100,67 tracks,0,7092,"as the bank: every check but the record passed; then signoff --record: SIGNOFF PASS"
grade-3,rfu_top,signoff,0.0423,0,0.0107,12 tracks,0,46650,"every check but the record and the partitions' verdicts passed; IR 1.72% VDD, 0.87% VSS, 262.6 mW; frozen ports, pins and outline equal to 1.3"
release-1.4,rfu_bank,signoff,0.0612,0,0.0106,4 tracks,0,4626,"make signoff --release from a clean checkout of d69a699: rfu_bank_1100mhz SIGNOFF PASS; DEFs equal to run grade-3's"
release-1.4,rfu_frontend,signoff,0.0595,0,0.0100,67 tracks,0,7092,"make signoff --release from a clean checkout of d69a699: rfu_frontend_1100mhz SIGNOFF PASS"
release-1.4,rfu_top,signoff,0.0423,0,0.0107,12 tracks,0,46650,"make signoff --release from a clean checkout of d69a699: rfu_top_1100mhz SIGNOFF PASS; own checks PASS; 1.0 to 1.2 hashes equal; hand-off of 40 files"
sram-gating-1,rfu_frontend,signoff,0.0893,0,0.0048,40 tracks,0,7004,"1.0 GHz part, first front end: every check but the record passed; hold +4.8 ps at desc_valid, under the plan's +8 ps; laid out again with a hold margin of 20 ps"
sram-gating-1,rfu_bank,signoff,0.0962,0,0.0088,1 tracks,0,4676,"1.0 GHz part, first layout: SIGNOFF PASS with --record; 31.48 mW; own flat timing failed the clock-pin slew at SS at the SRAM gates"
sram-gating-1,rfu_frontend,signoff,0.0865,0,0.0118,41 tracks,0,7041,"1.0 GHz part, second front end with a hold margin of 20 ps: SIGNOFF PASS with --record; 20.40 mW; own flat timing failed the clock-pin slew at SS at the SRAM gates"
sram-gating-1,rfu_top,signoff,0.0541,0,0.0106,9 tracks,0,46566,"1.0 GHz part, first layout: SIGNOFF PASS with --record; 151.39 mW; own flat timing failed the clock-pin slew at SS at the SRAM gates"
sram-gating-1,rfu_bank,signoff,0.0421,0,0.0111,3 tracks,0,4643,"1.1 GHz part, first layout: SIGNOFF PASS with --record; 34.48 mW; own flat timing failed the clock-pin slew at SS at the SRAM gates"
sram-gating-1,rfu_frontend,signoff,0.0579,0,0.0133,120 tracks,0,7054,"1.1 GHz part, first layout: SIGNOFF PASS with --record; 22.48 mW; own flat timing failed the clock-pin slew at SS at the SRAM gates"
sram-gating-1,rfu_top,signoff,0.0819,0,0.0091,9 tracks,0,46556,"1.1 GHz part, first layout: SIGNOFF PASS with --record; 165.99 mW; own flat timing failed the clock-pin slew at SS at the SRAM gates"
sram-gating-2,rfu_bank,signoff,0.0966,0,0.0116,7 tracks,0,4675,"1.0 GHz part, a clock buffer for each group of SRAM gates: SIGNOFF PASS with --record; 31.49 mW"
sram-gating-2,rfu_frontend,signoff,0.0873,0,0.0073,32 tracks,0,7035,"1.0 GHz part, a clock buffer for each group of SRAM gates: SIGNOFF PASS with --record; 20.40 mW"
sram-gating-2,rfu_top,signoff,0.1073,0,0.0140,6 tracks,0,46578,"1.0 GHz part, a clock buffer for each group of SRAM gates: SIGNOFF PASS with --record; 151.53 mW"
sram-gating-2,rfu_bank,signoff,0.0506,0,0.0107,1 tracks,0,4658,"1.1 GHz part, a clock buffer for each group of SRAM gates: SIGNOFF PASS with --record; 34.54 mW"
sram-gating-2,rfu_frontend,signoff,0.0582,0,0.0154,80 tracks,0,7039,"1.1 GHz part, a clock buffer for each group of SRAM gates: SIGNOFF PASS with --record; 22.43 mW"
sram-gating-2,rfu_top,signoff,0.0456,0,0.0074,7 tracks,0,46572,"1.1 GHz part, a clock buffer for each group of SRAM gates: SIGNOFF PASS with --record; 166.24 mW"
release-1.5,rfu_bank,signoff,0.0966,0,0.0116,7 tracks,0,4675,"make signoff --release from a clean checkout of 34f607d: rfu_bank_sram_gating SIGNOFF PASS; 31.49 mW"
release-1.5,rfu_frontend,signoff,0.0873,0,0.0073,32 tracks,0,7035,"make signoff --release from a clean checkout of 34f607d: rfu_frontend_sram_gating SIGNOFF PASS; 20.40 mW"
release-1.5,rfu_top,signoff,0.1073,0,0.0140,6 tracks,0,46578,"make signoff --release from a clean checkout of 34f607d: rfu_top_sram_gating SIGNOFF PASS; 151.53 mW; own checks PASS; 1.0 to 1.2 hashes equal; hand-off of 40 files"
release-1.5,rfu_bank,signoff,0.0506,0,0.0107,1 tracks,0,4658,"make signoff --release from a clean checkout of 34f607d: rfu_bank_1100mhz_sram_gating SIGNOFF PASS; 34.54 mW"
release-1.5,rfu_frontend,signoff,0.0582,0,0.0154,80 tracks,0,7039,"make signoff --release from a clean checkout of 34f607d: rfu_frontend_1100mhz_sram_gating SIGNOFF PASS; 22.43 mW"
release-1.5,rfu_top,signoff,0.0456,0,0.0074,7 tracks,0,46572,"make signoff --release from a clean checkout of 34f607d: rfu_top_1100mhz_sram_gating SIGNOFF PASS; 166.24 mW; own checks PASS; 1.0 to 1.2 hashes equal; hand-off of 40 files"
hold-recovery-2,rfu_bank,route,,,,,,,"first bank of 1.6 (scan order after the tree): 298 hold buffers (759 in 1.5); 3,255 of 3,405 chain neighbours on one clock net (1,073)"
hold-recovery-2,rfu_frontend,route,,,,,,,"front end with the descriptor at 0 ps: 1,036 hold buffers; at -10 ps after review H-1: 1,285 (1,760 in 1.5); early-capture trial 1,234, not kept"
hold-recovery-3,rfu_top,route,,,,,,,"the top's clk port net: five layouts of its wire, best 67.2 ps at the port and 69.2 ps at the root input at SS (flow parasitics); over 60 ps in every one"
hold-recovery-4,rfu_top,route,,,,,,,"top's tree balance: flow constraints without the clock-path limit, repair at 55 ps; 1.1 GHz front end without the limit and scan margin, flat setup -10.3 to +51.3 ps"
release-1.6,rfu_bank,signoff,0.0802,0,0.0134,,0,18952,"clean checkout of e7499e7: rfu_bank_hold_recovery SIGNOFF PASS with the release bars; 31.41 mW; 309 hold buffers"
release-1.6,rfu_frontend,signoff,0.0800,0,0.0145,,0,9024,"clean checkout of e7499e7: rfu_frontend_hold_recovery SIGNOFF PASS with the release bars; 20.30 mW; 1,296 hold buffers"
release-1.6,rfu_top,signoff,0.0954,0,0.0128,,0,7962,"clean checkout of e7499e7: rfu_top_hold_recovery SIGNOFF PASS with the release bars; 151.00 mW; 439 hold buffers; own checks fail on the clk port (85.0 ps)"
release-1.6,rfu_bank,signoff,0.0298,0,0.0103,,0,18651,"clean checkout of e7499e7: rfu_bank_1100mhz_hold_recovery SIGNOFF PASS with the release bars; 34.51 mW; 270 hold buffers"
release-1.6,rfu_frontend,signoff,0.0415,0,0.0147,,0,9009,"a21b82f in the same checkout: rfu_frontend_1100mhz_hold_recovery SIGNOFF PASS with the release bars; 22.43 mW; 1,268 hold buffers"
release-1.6,rfu_top,signoff,0.0792,0,0.0092,,0,7720,"a21b82f in the same checkout: rfu_top_1100mhz_hold_recovery SIGNOFF PASS with the release bars; 165.99 mW; 266 hold buffers; own checks fail on the clk port (94.1 ps) and port register window (+46.2 ps)"
clock-pin-1,rfu_top,route,0.0759,0,0.0115,,0,,"first layout, 1.0 GHz top: clock pin row in the floorplan, buffer after the tree; every clock pin under 60 ps (port 22.8 ps at SS) but flat port register window +51.9 ps (limit 50) and floorplan check failed on the row's taps; not kept"
clock-pin-1,rfu_top,route,0.0665,0,0.0072,,0,,"first layout, 1.1 GHz top: as above; flat port register window +49.9 ps (limit 45.5), top hold +7.2 ps at FF; not kept"
clock-pin-1,rfu_top,signoff,0.0450,0,0.0133,,0,1285.65,"b3e69e4, 1.0 GHz top: row, taps, BUFx12f and supply added after the tree; rfu_top_hold_recovery SIGNOFF PASS (--record, then --release); clk port 22.8 ps and root input 29.0 ps at SS; 450 hold buffers; own checks pass"
clock-pin-1,rfu_top,signoff,0.0652,0,0.0102,,0,1264.12,"b3e69e4, 1.1 GHz top: as above; rfu_top_1100mhz_hold_recovery SIGNOFF PASS (--record, then --release); clk port 22.9 ps and root input 32.3 ps at SS; 281 hold buffers; own checks fail on the port register window (+46.1 ps)"
